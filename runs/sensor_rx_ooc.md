# sensor_rx out-of-context timing

Out of context, nextpnr cannot pack the PHY primitives, because a DELAYF must sit on a top-level
pad:

```
ERROR: DELAYF 'phy.g_lane[9].delay' must be connected directly to top level input or output
ERROR: Packing design failed.
```

We therefore timed the fabric behind the PHY alone (`sensor_link`, gearboxes onward) at 160 MHz
for `sensor_clk`, and `link_monitor` at 178 MHz for `mem_clk`. The 240 MHz edge clock only exists
inside the PHY, so it was not timed here. It must be constrained in the top-level run, together
with the IDDRX2F and DELAYF placement in bank 7.

Commands (nextpnr 1 seed at a time, seeds 1 and 2 for `sensor_link`):

```
yosys -p "read_slang rtl/pkg/kinabalu_pkg.sv rtl/sensor/sensor_gearbox.sv rtl/sensor/sensor_deskew.sv \
  rtl/sensor/sensor_aligner.sv rtl/sensor/sensor_decoder.sv rtl/sensor/sensor_link.sv --top sensor_link; \
  synth_ecp5 -nowidelut -top sensor_link -json build/sensor/ooc/sensor_link.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/sensor/ooc/sensor_link.json --out-of-context \
  --placer static --freq 160 --seed 1 --report build/sensor/ooc/report_link.json --log build/sensor/ooc/pnr_link.log
yosys -p "read_slang rtl/cells/common/sync_bits.sv rtl/sensor/link_monitor.sv --top link_monitor; \
  synth_ecp5 -nowidelut -top link_monitor -json build/sensor/ooc/link_monitor.json"
nextpnr-ecp5 ... --json build/sensor/ooc/link_monitor.json --out-of-context --placer static --freq 178 --seed 1 ...
```

The whole `sensor_rx`, PHY included, was synthesized with the primitives read as blackboxes from
the Yosys ECP5 cell library (`read_slang $(yosys-config --datdir)/ecp5/cells_bb.v ...`). It maps to
1 ECLKSYNCB, 1 CLKDIVF, 17 DELAYF and 17 IDDRX2F on top of the fabric below.

## Results

| Unit | Clock | Aim | Fmax seed 1 | Fmax seed 2 | LUT4 | CCU2C | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|
| `sensor_link` | `sensor_clk` | 160 MHz | 177.94 MHz | 177.71 MHz | 4,594 | 395 | 3,589 | 0 | 0 |
| `link_monitor` | `mem_clk` | 178 MHz | 320.51 MHz | not run | 35 | 16 | 45 | 0 | 0 |

After placement `sensor_link` uses 5,830 TRELLIS_COMB (LUT4 plus the carry cells) and 3,589
TRELLIS_FF.

```
Info: Max frequency for clock 'sensor_clk': 177.94 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'clk': 320.51 MHz (PASS at 178.00 MHz)
```

## Closing sensor_clk

The first version reached 104 MHz. Three kinds of path were too long. The decoder compared the
frame word and 16 data words against constants and fed the result into the enables of the 160-bit
group register. The aligner computed the next tap targets, including the half-bit offset from the
edge, in the same clock as it recorded the edge. The slot lock and the tap mover used wide compares
(17 x 7-bit tap equality, one-hot tests over 16 lanes) straight into the state register.

Slots arrive at most every other clock and the deskew outputs hold for two clocks, so most of the
fixes spend that spare clock. The deskew stage now tags each word as training once, on entry, and
registers the frame word as five code flags. The decoder checks a slot in the clock it arrives and
applies it in the next one, and the pixel register loads on every slot whatever the check says. The
aligner splits its evaluation into a clock that records the edge and a clock that plans the next
point, registers the tap compare, the one-hot lock test and the parked tap, and acts on the slot
search result a clock later. The phase strobes of the slot timing are now flops.

| Step | Change | Fmax seed 1 |
|---|---|---|
| 1 | first version | 104.22 MHz |
| 2 | code flags and training tags in the deskew stage, pixels loaded on every slot | 113.53 MHz |
| 3 | aligner evaluation split from planning | 130.01 MHz |
| 4 | slot-lock one-hot test registered | 131.35 MHz |
| 5 | tap compare registered | 136.57 MHz |
| 6 | decoder counter compares registered | 143.37 MHz |
| 7 | decoder checks and applies a slot in two clocks | 142.71 MHz |
| 8 | slot search result acted on a clock later | 175.90 MHz |
| 9 | area pass (see below) | 158.55 MHz |
| 10 | parked tap registered, planning waits a clock for it | 160.75 MHz (seed 2 150.85 MHz) |
| 11 | slot timing strobes registered | 177.94 MHz (seed 2 177.71 MHz) |

## Area

The area pass replaced the ten 20-bit boundary compares in each gearbox by a periodicity test and
a falling-edge search, wrote the boundary shifter as four binary stages, tagged training words once
per lane instead of once per tap, and built the fine-search taps by concatenation. That took the
fabric from 5,291 LUT4 and 412 CCU2C to 4,594 LUT4 and 395 CCU2C.

This is still about twice the 2,500 LUTs estimated for the receiver. Per lane the gearbox costs 132
LUT4 (85 of them in the boundary shifter) and the aligner about 87 LUT4, and these grow with the
17 lanes. The estimate was not met and is recorded here as it stands.

## Not checked

- The PHY primitives and the 240 MHz edge clock, which need the top-level pin placement.
- Hold times, which out-of-context runs do not report for the I/O.
- `link_monitor` on a second seed.

## Centring the lanes in the eye

The aligner now parks each lane in the middle of the eye after the first edge (specification,
Alignment). The bookkeeping for the eye's opening and closing, the closing pass and the new parking
rule cost about 2,150 cells, and the first version lost 15 MHz. Its worst paths ran from the
sequencer state through the decode of the evaluation step into the enables of several hundred
per-lane registers, with 1.4 to 2.0 ns hops on the last net. The reading compares are now
registered in a clock of their own (`ST_COMPARE`), the evaluation and planning strobes are decoded
a clock ahead and kept per lane (`keep`, so that synthesis does not merge the copies), and the
gearboxes get one load strobe each instead of one shared flop.

Same commands as above, at the commit of this change:

| Step | Change | Fmax seed 1 | Fmax seed 2 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| before | first-edge rule (f9cbb18, same tools) | 177.94 MHz | not rerun | 5,830 | 3,589 |
| 12 | centring, first version | 163.16 MHz | 160.03 MHz | 8,122 | 4,083 |
| 13 | reading compares registered, evaluation in a second clock of `ST_EVAL` | 161.16 MHz | 132.57 MHz | 8,078 | 4,134 |
| 14 | eye updates on per-lane strobes, evaluation in `ST_COMPARE` and `ST_EVAL` | 167.31 MHz | 158.55 MHz | 7,963 | 4,141 |
| 15 | one load strobe per gearbox | 154.42 MHz | 168.72 MHz | 7,983 | 4,141 |
| 16 | edge updates on per-lane strobes too | 160.69 MHz | 156.49 MHz | 7,984 | 4,142 |

Step 13 made things worse because the evaluation now tested a 9-bit timer compare as well as the
state, in the decode that fans out to the per-lane enables. The figures of steps 14 to 16 move by
about 10 MHz between seeds with the same netlist size, so the last steps show placement noise as
much as a gain. With step 16 seed 1 meets the 160 MHz aim and seed 2 misses it by 2.2%. Seed 2's
worst path runs from the decoder's state into the gearbox and aligner enables, routing 5.0 ns of
6.4 ns. The full design was not placed and routed with this change.

## Planning paths of the aligner

We ran the commands above again at 2685182, with seeds 1 to 4 side by side, to see where the
centring aligner loses its margin. Seed 2 misses the 160 MHz aim at 157.06 MHz. The netlist is not
the one of step 16, because the clock-alive toggle and the statistics reset of `sensor_link` changed
since then. On all four seeds the worst path runs from the edge and eye registers (`edge_tap`,
`open_tap`, `close_tap`) through the adder and priority select of the parking rule into `center`.
Yosys renames the nets, so we traced the end points through the cells' `src` attributes. Seed 2 at
2685182:

```
clk-to-q  0.40  0.40 Source aligner.next_edge_tap_..._TRELLIS_FF_CE_2.Q        (edge bookkeeping)
logic     0.33  2.16 Source $nextpnr_CCU2C_305$CCU2_COMB0.F                     (parking adder)
routing   0.81  4.01 Net aligner.next_edge_found_..._LUT4_C_Z[2] (77,35) -> (77,32)
setup     0.00  6.37 Source aligner.next_edge_tap_..._TRELLIS_FF_Q.DI          (center)
2.03 ns logic, 4.33 ns routing
```

In the closing pass only the closing edge still moves, so the opening and first-edge terms of the
parking rule (`eye_open`, `eye_base` as the opening tap less 2, and the `fallback` choice for one
edge or none) are now registered a clock early. The planning clock is left with one 8-bit adder and
a 2:1 select.

That exposed two more kinds of path. The first-edge updates decoded `pass` and `point` into all 17
lanes, with a 1.86 ns hop on seed 4 of step 17. They now use the per-lane evaluation strobes, which
is safe because `pass` and `point` hold from `ST_COMPARE` through `ST_EVAL`. The planning clock
decoded the state, the 9-bit timer and the pass into the enables of the 119 target and 68
word-boundary flops. The next targets (including the parking tap, which replaces `center`) are now
computed in the first clock of `ST_PLAN` into `next_target` and loaded in the second clock on the
per-lane strobes `target_load` and `word_load`. The strobes carry the search cap and `enable`, so
they are high in exactly the clock in which the sequencer leaves `ST_PLAN`. For this the 14-bit cap
compare became the flag `search_last`, set from the count's next value, which also takes the compare
off the state register. Last, a flop set in `ST_EVAL` (`plan_entry`) marks the first planning clock,
so the strobes no longer decode the timer.

The ports keep their cycle timing. tb/sensor/aligner_checks.sv is bound into every aligner in the
sensor unit testbench and the eye testbench. At every clock it compares `search_last` with the
count, `plan_entry` with the first clock of `ST_PLAN` and the evaluation strobes with the pass and
point decode, and it compares `target` and `offset` with a model that loads them from one-clock-old
registers as the old sequencer did. A planted change that decoded `eval_fine` a clock late (from
`ST_EVAL`) gave 112 check failures in tb_aligner_eye, whose parking checks all still passed, and 154
in `sensor_rx`. It was not committed. We also ran the aligner of 2685182 in lockstep with the new
one in a local harness, not committed, comparing every port at every clock. There were no mismatches
in tb_aligner_eye, in the three `sensor_rx` runs of tb/sensor/run.sh, or in eight tb_aligner_eye
runs with search limits of 46 to 49 and 582 to 585 clocks, which put the cap into `ST_MOVE`,
`ST_MEASURE`, `ST_COMPARE`, `ST_EVAL` and `ST_PLAN`. In the committed tests (the three `sensor_rx`
runs and tb_aligner_eye) the cap is never reached.

| Step | Change | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|---|
| before | step 16 with the current `sensor_link` | 2685182 | 171.20 | **157.06** | 169.49 | 170.91 | 7,969 | 4,142 |
| 17 | parking terms a clock early | not committed | 161.97 | 178.70 | 175.96 | **155.30** | 8,029 | 4,380 |
| 18 | first edge on the evaluation strobes, cap flag, word-load strobe | not committed | stopped in routing | 169.72 | 169.18 | 173.76 | 8,026 | 4,382 |
| 19 | targets prepared in the first planning clock | not committed | 174.95 | 171.79 | 180.86 | 178.19 | 8,133 | 4,399 |
| 19 | the same, word load on the shared planning term | a7b7920 | 165.81 | 163.80 | 170.42 | 168.80 | 8,111 | 4,399 |
| 20 | `plan_entry` flop | ab4d098 | 178.38 | 168.78 | 166.61 | 178.13 | 8,132 | 4,400 |

Figures are Fmax for `sensor_clk` in MHz against the 160 MHz aim. Seed 1 of step 18 was stopped
after 9 minutes of routing on a loaded machine and gave no figure. The two rows of step 19 show that
nearly the same netlist moves by up to 10 MHz between placements, as in steps 14 to 16. At ab4d098
every seed meets the aim, the weakest (seed 3) with 4.1% to spare. Its worst path now runs from
`pass` and `point` through the choice of the next target into `next_target`:

```
clk-to-q  0.40  0.40 Source aligner.word_load_..._TRELLIS_FF_DI.Q            (sequencer)
routing   1.71  4.21 Net aligner.target_load_..._LUT4_C_Z_LU... (72,52) -> (83,49)
setup     0.00  6.00 Source delay_direction_..._TRELLIS_FF_Q.DI               (next_target)
1.48 ns logic, 4.53 ns routing
```

At ab4d098 tb/sensor/run.sh, tb/sensor/run_aligner.sh and scripts/lint.sh pass, and so do
tb_top_live_basic, tb_top_full_loss_clock_1, tb_top_full_loss_swap_0, tb_top_lane_errors and
tb_top_clock_drift (tb/top/run.sh at 16 rows). The full design was not placed and routed with this
change, so the routed `sensor_sclk` margin is still open. The top-level testbench does not load the
re-timing checks.

## Strobe copies that synthesis had merged

Reading the synthesized full netlist of run O (`runs/full_pnr.md`) showed that every bit of the
replicated strobe vectors (`eval_first`, `eval_coarse`, `eval_fine`, `eval_close`, `plan_fine`,
`plan_close`, `word_load` and the link's `pair_load_lane`, each 17 bits with `keep` on the vector)
is driven by one and the same flop: yosys merges flops with the same input, and `keep` on the
signal does not stop it. Flops with `keep` on their own process survive (the Hessian front's
`advance_copy` and the bridge's `release_copy` are four flops each). The earlier steps wrote the
strobes the same way, so the per-lane strobes they describe were most likely one flop each there
too (only the run O netlist was read), fanning out to all 17 lanes; that is the path of routed
seed 4 of run N (`word_load` and `plan_fine` into the lane registers, 8.30 ns).
Step 21 gives each lane its copy in a process of its own with `keep`; the decode of each strobe
stays shared, and its one output net now ends in 17 flop inputs instead of several hundred
enables.

| Step | Change | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|---|---|
| 20 | `plan_entry` flop, this machine's tools | 8acae85 | 178.38 | 168.78 | 166.61 | 174.73 | 5,968 | 4,400 |
| 21 | one flop per lane and strobe, each with `keep` on its process | this change | 171.85 | 171.20 | 171.20 | 171.70 | 6,081 | 4,528 |

Same commands as above, seeds 1 to 4 side by side; LUT4 and FF are the synthesized cell counts
(the table above counts TRELLIS_COMB after placement, which adds the 687 carry cells' halves).
The lowest seed rises from 166.61 to 171.20 MHz and the spread between seeds shrinks from 11.8 to
0.7 MHz; the best seed is lower. The worst path of all four seeds now runs from the sequencer
through the choice of the next target into `delay_direction`, 5.8 ns with 4.1 ns of routing. After
the change tb/sensor/run.sh, tb/sensor/run_aligner.sh (with the re-timing checks bound in, which
compare the whole 17-bit strobe vectors) and scripts/lint.sh pass.

## Row-end word in the deskew

Step 22 adds the row-end word (review row D26): the deskew stage tags each incoming word as the
training word and as the row-end word, and selects per slot, from a flop, which tag the aligner and
the decoder see. Same commands, seeds 1 to 4 side by side, from the working tree at d34795d:

| Step | Change | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|---|---|
| 22 | row-end word tagged and selected in the deskew | 75494ac | 177.12 | 166.56 | 174.28 | 179.69 | 7,579 | 4,609 |

Every seed meets 160 MHz. The worst paths of seeds 2 and 3 are the aligner's, from the target
logic into `delay_direction` through a carry chain, 6.00 and 5.74 ns, the family of step 21, and
the deskew's new flops are on no reported path. The lowest seed falls from 171.20 to 166.56 MHz
on a netlist whose aligner is unchanged. The LUT4 figure here is the placed count
(`Total LUT4s`), not the synthesized one of the table above. In the full design of run AG seed 1
the same aligner path misses `sensor_sclk` (`runs/full_pnr.md`).


## Per-lane copies of the sequencer's pass and point

In the full layout of run AG the worst `sensor_sclk` path of seeds 1 to 3 ran from the aligner's
sequencer through one shared decode of `pass` and `point` (and the `next_point` adder) into every
lane's `next_target`, with three long hops across the spread lanes (`runs/full_pnr.md`). Step 23
gives each lane a kept copy of `pass`, `point` and `plan_entry`, a clock old, from which it decodes
its target and its edge bookkeeping; each lane's move pulse reads only its own `at_target` flag,
so the 17-lane AND that decides the end of a move no longer fans back out to the lanes; and the
gearboxes' word select and the deskew lines' shift enable, which reaches about a thousand flops,
take per-lane kept copies like the pair load. Same commands, seeds 1 to 4 side by side, from the
working tree of fd72c9a:

| Step | Change | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|---|---|
| 23 | per-lane copies of `pass`, `point` and `plan_entry`, own-lane move pulse, per-lane slot strobes | fd72c9a | 184.33 | 186.99 | 175.22 | 186.43 | 7,746 | 4,756 |

Every seed meets 160 MHz, the lowest rising from 166.56 to 175.22 MHz. The worst paths are now
the decoder's frame-lane checks (seeds 3 and 4, `apply` and `sof_flag`), the slot search's
candidate index (seed 1) and the `delay_direction` compare (seed 2). The copies add 147 flops.

The bound re-timing check (`tb/sensor/aligner_checks.sv`) compares every lane's copies with the
sequencer in each clock of ST_EVAL and the first two clocks of ST_PLAN, where they are read, and
checks that every move pulse is low when the next is decided. Three planted faults, each run once
through `tb/sensor/run_aligner.sh` and not committed, fail it: copies loaded only in ST_LOAD
(plan_entry differs at the first plan clock), `pass` and `point` copied only in the clock that
leaves ST_PLAN, so one point behind (`copies pass 0 point 0 ... the sequencer has 0 1`), and the
move pulse not cleared at step 2 (`move pulses 1ffff already high`). With the change,
`tb/sensor/run.sh` (every receiver bench, with the check bound), `tb/sensor/run_aligner.sh` and
`scripts/lint.sh` pass, and the kept-copy check passes on the full netlist (1,024 kept flops, none
without a twin).

An attempt to reproduce the full layout's spread out of context, each gearbox held in a 11 x 7
tile region beside its pin row, gave 159.59, 178.51 and 164.50 MHz on seeds 1 to 3 for the RTL of
3a2620f, far from run AG's 98.98 to 113.97 MHz, so it was dropped: in the full layout the aligner's
cells spread over tiles 2 to 59 in x and 2 to 66 in y (run AG seed 1), far beyond the gearboxes.
With the change the static placer's legaliser did not finish these regions within 5 minutes.
