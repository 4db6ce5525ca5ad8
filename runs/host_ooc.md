# Out-of-context timing of host_bridge and regfile

We placed and routed the two units joined as at the top level, through the harness
`tb/host/host_ooc.sv`. The targets are a third above the domain clocks: 80 MHz for `host_clk`
(60 MHz) and 73 MHz for `core_clk` (55 MHz). The domain links are not in the harness, because
their far sides belong to other clocks.

```
yosys -p "read_slang rtl/pkg/kinabalu_pkg.sv -f rtl/cells/common.f -f rtl/cells/fpga.f -f rtl/host/files.f \
  tb/host/host_ooc.sv --top host_ooc; \
  synth_ecp5 -nowidelut -top host_ooc -json build/host_ooc/host_ooc.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/host_ooc/host_ooc.json \
  --out-of-context --placer static --pre-pack build/host_ooc/clocks.py --seed 1 \
  --report build/host_ooc/report_s1.json --log build/host_ooc/pnr_s1.log
```

The pre-pack script sets `ctx.addClock("host_clk", 80)` and `ctx.addClock("core_clk", 73)`.

## First attempts

The first synthesis stopped in slang, because `async_fifo` then used `rd_gray` before declaring
it. We ran once with `--allow-use-before-declare` (host 191.42 MHz, core 147.91 MHz on seed 1)
and again without it once the cell had been corrected, and the figures below are from the
corrected cell.

The first harness passed `usb_data` as an inout, and nextpnr stopped with
`ERROR: cell type '$_TBUF_' is unsupported`. Out of context there is no I/O cell to take the
tristate, so `host_bridge` now has separate `usb_data_in`, `usb_data_out` and `usb_data_oe`
ports, and the top level holds the one tristate assignment. The synthesized logic is
otherwise the same.

## Result

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| LUT4 (Yosys) | 1,136 | 1,136 |
| TRELLIS_FF | 1,170 | 1,170 |
| CCU2C | 40 | 40 |
| TRELLIS_DPR16X4 | 24 | 24 |
| DP16KD | 0 | 0 |
| MULT18X18D | 0 | 0 |
| Fmax `host_clk` (target 80 MHz) | 176.74 MHz | 168.24 MHz |
| Fmax `core_clk` (target 73 MHz) | 153.28 MHz | 153.75 MHz |

```
Info: Max frequency for clock 'core_clk': 153.28 MHz (PASS at 73.00 MHz)
Info: Max frequency for clock 'host_clk': 176.74 MHz (PASS at 80.00 MHz)
Info:                          Sink registers.rsp_data_TRELLIS_FF_Q_19.DI
Info:      setup  0.00  6.52 Source registers.rsp_data_TRELLIS_FF_Q_19.DI
Info: 1.48 ns logic, 5.05 ns routing
```

The `core_clk` path is the register read multiplexer from the address register to the response
data register, which has twice the margin it needs. The `host_clk` path runs from the receive
byte queue through the parser to the enable of the discard counter. The FIFOs are small enough for distributed RAM, so the units use
no block RAM.

## Not checked here

The USB FIFO pad timing (FT232H output delay against the `usb_clk` edge) belongs to the
interface budget and the full-chip run. The crossings inside the two async FIFOs and the
counter bundle are reported by nextpnr as ordinary paths and are bounded by the crossing-delay
check of the full-chip flow. The trace is not built, so its 34 EBR share of the host estimate
is not used.
