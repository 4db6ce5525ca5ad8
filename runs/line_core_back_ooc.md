# Out-of-context timing of the peak lanes and solver

We placed and routed `peak_lane`, `solve_rank` and `core_back` (the four lanes, the bank
control and the solver on the divided clock) at the full frame size, COLS 2048 and ROWS 128,
with the FPGA cell wrappers. The target is 73 MHz, a third above the 55 MHz `core_clk`. In the
FPGA wrapper `div_clk` is `core_clk` with a phase enable, so every solver path is timed as a
single cycle at 73 MHz and no multicycle path is assumed.

```
yosys -p "read_slang rtl/pkg/kinabalu_pkg.sv -f rtl/cells/fpga.f -f rtl/core/back.f --top <unit>; \
  synth_ecp5 -nowidelut -top <unit> -json build/core_back/ooc_<unit>/<unit>.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/core_back/ooc_<unit>/<unit>.json \
  --out-of-context --placer static --freq 73 --seed 1 \
  --report build/core_back/ooc_<unit>/report.json --log build/core_back/ooc_<unit>/pnr.log
```

`solve_rank` alone has separate `clk` and `div_clk` ports, so its run replaces `--freq 73` with
`--pre-pack clocks.py`, which holds `ctx.addClock("clk", 73)` and `ctx.addClock("div_clk", 73)`.

## First run of core_back

The units passed on their own, but `core_back` failed at 60.86 MHz. The solver took the list
word straight from the lane block RAMs and passed it through the bank, lane and slot
multiplexers into the divider set-up in the same cycle. Out of context the list came from input
ports, so the delay was hidden. Together, the 4.26 ns output delay of the DP16KD and the route
across four lanes' RAMs used most of the period.

```
Info:   clk-to-q  4.26  4.26 Source g_lane[2].u_lane.g_bank[1].u_list.mem.0.5.DOB12
Info:                          Sink u_solve.divide_state[0]_TRELLIS_FF_Q_79.DI
Info: 6.91 ns logic, 9.52 ns routing
ERROR: Max frequency for clock 'clk': 60.86 MHz (FAIL at 73.00 MHz)
```

We now register the selected lane's list word (`select_list`) on the slot-0 divided edge. The
read is issued one divided clock earlier, so the data is already there and the latency does not
change. The unit tests ran again afterwards and passed.

| `core_back` | Before | After |
|---|---|---|
| Fmax `clk` | 60.86 MHz (fail) | 101.91 MHz |
| TRELLIS_FF | 9,536 | 9,775 |
| Critical path | lane RAM to divider set-up | lane merge stage to `write_list` |

## Result

| Figure | `peak_lane` | `solve_rank` | `core_back` |
|---|---|---|---|
| LUT4 (Yosys) | 1,907 | 1,602 | 8,722 |
| TRELLIS_FF | 2,022 | 1,531 | 9,775 |
| CCU2C | 150 | 215 | 776 |
| DP16KD | 16 | 2 | 66 |
| MULT18X18D | 1 | 1 | 5 |
| Fmax `clk` (target 73 MHz) | 110.07 MHz | 371.33 MHz | 101.91 MHz |
| Fmax `div_clk` (target 73 MHz) | | 119.30 MHz | same net as `clk` |

```
peak_lane   Info: Max frequency for clock 'clk': 110.07 MHz (PASS at 73.00 MHz)
solve_rank  Info: Max frequency for clock 'div_clk': 119.30 MHz (PASS at 73.00 MHz)
core_back   Info: Max frequency for clock 'clk': 101.91 MHz (PASS at 73.00 MHz)
core_back   Info: 	              DP16KD:      66/    208    31%
```

The lane's worst path is the list insert in the merge stage, from `merge_pending` through the
four strength compares to `write_list`. In the solver it is the slot multiplexer and the
divisor compare in the select stage.

## Memory and multipliers

Each lane keeps COLS/4 = 512 columns. A list word holds four 59-bit entries and a 3-bit count
(239 bits), which takes 7 DP16KD in the 512 x 36 mode, and the lane has two banks. The pending
entry with its valid bit (60 bits) takes 2 more, so a lane has 16 and the four lanes 64. The
solver's `yprev` memory (2048 x 16) takes 2, giving 66. The unit estimate of 48 + 4 assumed a
48-bit entry, but `peak_entry_t` is 59 bits. There is one MULT18X18D per lane for `lam * ny` and
one in the solver for `rank_weight * distance`.

The lanes hold three copies of a column state in their pipeline (test, merge and write
stages), which is most of their 2,022 flip-flops. Reading the RAMs a stage later and merging
straight from their outputs would save about 600 flip-flops per lane, at the cost of the RAM
output delay in the merge path. We have not done this.

## Not checked here

Only seed 1 was run, and hold was not examined. `line_core` with `hessian_front` synthesized
(17,567 LUT4, 33,143 TRELLIS_FF, 74 DP16KD, 113 MULT18X18D), but its place and route was stopped
in routing after 40 minutes with 130,000 wires still overused. The placer's estimate was
64.82 MHz against 73 MHz, so `line_core` is not yet shown to meet its target, and its
critical path is not known.
