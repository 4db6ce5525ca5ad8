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

## Line width

With the line width each peak lane gains the width unit `peak_width`, its two table ROMs and
the hold stages that carry the early pending decision to the list insert. We placed and routed
the units again out of context with the same flow at the full frame size, now aiming at
73.3 MHz (55 MHz plus a third). The source was the working tree on top of d262b11. For release
1.0 we synthesized the `git show d488905:` sources in a separate folder with the same Yosys, so
the two sides of the table below compare like for like. The release 1.0 rows differ from the
figures above, which were taken earlier, and we have not traced the difference.

```
yosys -p "read_slang rtl/pkg/kinabalu_pkg.sv -f rtl/cells/fpga.f -f rtl/core/back.f --top <unit>; \
  synth_ecp5 -nowidelut -top <unit> -json <dir>/<unit>.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json <dir>/<unit>.json \
  --out-of-context --placer static --freq 73.3 --seed <seed> --report <dir>/report.json --log <dir>/pnr.log
```

Yosys is run from the repository root, because the ROMs load `rtl/core/width_log.mem` and
`rtl/core/width_fit.mem` by that path. `solve_rank` again replaces `--freq` with a `--pre-pack`
script that adds `clk` and `div_clk` at 73.3 MHz.

| Unit | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D | Fmax `clk`, seed 1 |
|---|---|---|---|---|---|---|
| `peak_lane`, release 1.0 | 1,338 | 150 | 1,170 | 16 | 1 | 112.74 MHz |
| `peak_lane` | 1,910 | 445 | 3,592 | 23 | 6 | 98.12 MHz |
| `peak_width` alone | 594 | 293 | 834 | 3 | 5 | 110.30 MHz |
| `solve_rank`, release 1.0 | 1,572 | 215 | 1,486 | 2 | 1 | |
| `solve_rank` | 1,746 | 207 | 1,763 | 2 | 1 | 117.97 MHz (`div_clk`) |
| `core_back`, release 1.0 | 6,417 | 776 | 6,322 | 66 | 5 | |
| `core_back` | 8,850 | 1,943 | 16,254 | 94 | 25 | see below |

`core_back` grows by 2,433 LUT4 (38%), 1,167 CCU2C, 9,932 flip-flops, 28 DP16KD and 20
multipliers. Counting a CCU2C as two LUT sites, the lanes and the solver grow from 7,969 to
12,736 sites (60%), well over the tenth that the requirements estimate. The block RAMs match
the specification's memory table, 23 a lane. Most of the new flip-flops are in the lanes. Each
lane has 834 in the width unit and about 1,500 in the eleven hold stages, because the 137-bit
pending decision waits there for the width while the list word is read late, so that only the
width and not the 271-bit list word is delayed. The five multipliers of a width unit are
`|n_y|^2`, the interpolation step, the predicted near share, `Q a2` and `w2 x 5679`. The whole
design (`flow/synth.sh`) now synthesizes to 34,063 LUT4, 10,616 CCU2C, 58,923 TRELLIS_FF,
180 DP16KD and 133 MULT18X18D, against 44,761 flip-flops, 144 DP16KD and 113 multipliers in the
release 1.0 place-and-route record.

| `core_back` seed | Fmax `clk` | Worst path |
|---|---|---|
| 1 | 89.09 MHz | lane 0 `index_pn_zero` through c6 and the row base into the fit ROM address |
| 2 | 91.24 MHz | lane 0 `share_step` through the Q sum into the `Q a2` multiplier |
| 3 | 87.50 MHz | lane 0 `index_pn_zero` into the fit ROM address, as on seed 1 |

```
seed 1  Info: Max frequency for clock 'clk': 89.09 MHz (PASS at 73.30 MHz)
seed 2  Info: Max frequency for clock 'clk': 91.24 MHz (PASS at 73.30 MHz)
seed 3  Info: Max frequency for clock 'clk': 87.50 MHz (PASS at 73.30 MHz)
seed 1  Info: 3.65 ns logic, 7.57 ns routing
```

On seeds 1 and 3 the fit ROM sat about 50 tiles from the lane logic that addresses it, which is
most of the 7.6 to 7.9 ns of routing. The floorplan binds each lane's ROMs next to its pending
word, and on the synthesized full design the script bound all 92 of them, but the effect on
timing has not been shown.

## Width unit latency

The first width unit had a latency of 17 and two more multipliers, because Yosys gave the
constant products `fit_row x 81` and `WIDTH_MISFIT_TOL x Fs` a MULT18X18D each. Both are now
built from shifts. We then cut the latency to 13 by removing the mantissa register in front
of the LOG ROM, by folding the Q sum into the stage of the `Q a2` multiplier and the `w2` clamp
into the stage of the `w2 x 5679` multiplier, and by taking the square root in three stages
of four, three and three steps. The c6 division keeps two steps a stage and finishes one stage
later, in the stage that forms the fit address. Each stage saved removes about 170 flip-flops
a lane.

The first `core_back` run at latency 13 reached 82.68 MHz on seed 2. Its worst path went from
`variance` through a 20-bit subtract and compare into the `w2 x 5679` multiplier. The clamp now
compares `s^2` with the constant and takes `s^2 - 256` from bits 13:8 alone, which gave the
figures above. On seed 3 the shorter unit is 6.4 MHz slower than the latency 17 one, because
c6 now finishes in the stage that addresses the fit ROM.

| `core_back` | Latency 17 | Latency 13, first | Latency 13 |
|---|---|---|---|
| TRELLIS_FF | 18,942 | 16,254 | 16,254 |
| LUT4 | 9,036 | 8,857 | 8,850 |
| Fmax `clk`, seed 2 | | 82.68 MHz | 91.24 MHz |
| Fmax `clk`, seed 3 | 93.90 MHz | | 87.50 MHz |

## Not checked here

Hold was not examined, and the units were not placed with the floorplan. Seeds 1 and 2 of the
latency 17 run and seeds 1 and 3 of the first latency 13 run were stopped when the RTL changed,
so the latency columns share only one seed each. The release 1.0 `solve_rank` was synthesized
but not placed again here. The release 1.0 `core_back` run on seed 1 (placer estimate
95.89 MHz) was stopped after 45 minutes in routing with 5,801 wires still overused, so its row
has no Fmax. The full design with the width datapath has not been placed and routed.
