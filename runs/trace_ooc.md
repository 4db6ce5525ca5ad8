# Out-of-context timing of the trace with the register file

We placed and routed `regfile` and `trace` joined as at the top level, through the harness
`tb/host/trace_ooc.sv`, at 73 MHz for `core_clk` (55 MHz plus a third). Both units are in the
core domain, so one clock covers the whole harness. The probe, the events and the request
port are harness inputs.

```
yosys -p "read_slang rtl/pkg/kinabalu_pkg.sv -f rtl/cells/common.f -f rtl/cells/fpga.f -f rtl/host/files.f \
  tb/host/trace_ooc.sv --top trace_ooc; \
  synth_ecp5 -nowidelut -top trace_ooc -json build/trace_ooc/trace_ooc.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/trace_ooc/trace_ooc.json \
  --out-of-context --placer static --freq 73 --seed 1 \
  --report build/trace_ooc/report_s1.json --log build/trace_ooc/pnr_s1.log
```

Seed 2 is the same command with `--seed 2`. The trace alone was synthesized with the same
`synth_ecp5` options and top `trace`, without place and route, to separate its share.

## Result

The first run was made before stop cleared the trigger fields of `TRACE_STATUS`. Making stop
share the clearing path of arm added about 60 LUT4 in the regfile and trace harness and did not
move the critical path. The figures of the committed version are in the right-hand columns.

| Figure | First version, seed 1 | First version, seed 2 | Trace alone (synthesis) | Regfile and trace, seed 1 | Regfile and trace, seed 2 |
|---|---|---|---|---|---|
| LUT4 (Yosys) | 1,387 | 1,387 | 671 | 1,449 | 1,449 |
| TRELLIS_FF | 1,317 | 1,317 | 768 | 1,317 | 1,317 |
| CCU2C | 52 | 52 | 36 | 52 | 52 |
| DP16KD | 29 | 29 | 29 | 29 | 29 |
| MULT18X18D | 0 | 0 | 0 | 0 | 0 |
| Fmax `core_clk` (target 73 MHz) | 97.61 MHz | 95.17 MHz | | 95.39 MHz | 95.82 MHz |

```
Info: 	              DP16KD:      29/    208    13%
Info: 	          TRELLIS_FF:    1317/  83640     1%
Info: 	        TRELLIS_COMB:    1583/  83640     1%
Info:   clk-to-q  4.26  4.26 Source core_trace.ring.mem.0.7.DOB2
Info: 5.70 ns logic, 4.78 ns routing
Info: Max frequency for clock 'core_clk': 95.39 MHz (PASS at 73.00 MHz)
```

The ring of 2,048 x 256 bits maps to 29 DP16KD in their 2,048 x 9 mode (261 bits, 5 unused),
inside the 34 block RAMs that the estimate gives the trace and host bridge. The bridge uses
none, so 5 are left.

On both seeds the critical path starts at a block RAM data output, which has 4.26 ns
clock-to-out because the output register of the DP16KD is not used, and runs through the
trace window multiplexer and the register read multiplexer to `rsp_data`. It leaves 3.2 ns of
the 13.7 ns period on the worst seed. If the full chip spreads the 29 block RAMs further, the
next step is a register after the ring's read data. It adds one clock between an index change
and valid window data, and the register file takes at least four clocks from one answer to the
next, so the host would not see it.

## Not checked here

The probe and event inputs are harness ports, so the paths from the core signals to the
first probe register are timed only in the full-chip run, where they cross the die from the
convolution lanes and the solver. nextpnr-ecp5 reports no hold figure in this mode. Only
seeds 1 and 2 were run.
