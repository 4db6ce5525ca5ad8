# Full-size place and route

The whole design at full frame size (COLS 2048, ROWS 128), synthesized with
`synth_ecp5 -nowidelut` and placed and routed with nextpnr-ecp5 0.11.1 on the LFE5U-85F,
speed grade 8, CABGA756, with the committed LPF and no allow-fail or allow-unconstrained
option.

```
make pnr SEED=1        # flow/synth.sh, then flow/pnr.sh: --placer static --seed 1
                       # --pre-place flow/floorplan.py, router1
make seeds             # seeds 1 to 4 side by side
```

## Result

Main with the line width and the repairs of review rows D25 to D27 (205d42f, run AG below) routes
on all four seeds with the lane-quarter floorplan, now the default, but misses `mem_clk` on every
seed (115.54 to 126.53 MHz against 133.33) and `sensor_sclk` on three (98.98 to 113.97 MHz against
120), so `make release` fails its rule. Crossings, I/O registers, hold and the sensor termination
pass on every seed.

Release 1.0 (d488905) has run Y's netlist (a598a28, SHA-256 f709f05b...) and floorplan, the
multipliers and the peak lists bound. `make release` on a clean checkout of d488905 repeated run Y
seed for seed, with the same placement and routing checksums, as the runs on 79abe44 and 63ef385
had (`runs/release.md`): seeds 1, 3 and the committed seed 4 meet every clock with hold clean,
with the routed crossing check (65 groups) and the I/O register check (265 pins) passing, and
seed 2 misses `mem_clk` by 0.024 ns.
`mem_clk` keeps 4.1 to 4.9% on the three seeds, below the 5% aim, and `eth_clk` 0.15% on seed 3.
Runs Z to AD tried to raise both and routed worse, and are recorded below.

| Seed | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|
| 1 | 127.10 | 138.83 | 77.56 | 134.35 | none | 65 of 65 | 265 of 265 |
| 2 | 132.35 | **132.91** | 73.80 | 126.25 | none | 65 of 65 | 265 of 265 |
| 3 | 130.33 | 139.82 | 78.74 | 125.19 | none | 65 of 65 | 265 of 265 |
| 4 (committed) | 128.06 | 139.28 | 80.01 | 139.78 | none | 65 of 65 | 265 of 265 |

The sections after this one are the history of the flow, oldest first. The first figures below
come from `make seeds` at commit 4f04a47. The netlist of that commit (SHA-256 b19645a5...) is
byte for byte the one the exploratory runs D to G used, which were made from the RTL of fe9d4f2
with the same synthesis script; 4f04a47 changes only the place-and-route flow.

## First routed result

On the first netlist that routed, the design placed and routed completely on seeds 1 and 3; seeds
2 and 4 were still routing after an hour and were stopped. On the committed seed 1 every clock but `mem_clk` meets its
constraint, and nextpnr reports no hold violation.

Seed 1, routed (`build/pnr/seed1/summary.md`, written by `scripts/pnr_report.py`):

| Clock | Constraint (MHz) | Achieved (MHz) | Slack (ns) | Result |
|---|---|---|---|---|
| `sensor_sclk` | 120.00 | 149.90 | 1.66 | met |
| `mem_clk` | 133.33 | 111.71 | -1.45 | **missed** |
| `core_clk` | 55.00 | 68.62 | 3.61 | met |
| `eth_clk` | 125.00 | 130.11 | 0.31 | met |
| `eth_rx_clk` | 125.00 | 396.35 | 5.48 | met |
| `host_clk` | 60.00 | 166.86 | 10.67 | met |
| `clk_ref_25` | 25.00 | 256.61 | 36.10 | met |

`sensor_eclk` (240 MHz), `mem_sdclk` and `eth_txc_clk` have no register-to-register path
in the fabric: the edge clock only drives the IDDRX2F and the CLKDIVF, and the other two are
forwarded through ODDRX1F. nextpnr prints its hold-violation count only when it is not zero;
the routed reports of seeds 1 and 3 have none.

Seeds 1 to 4 (`make seeds`, run side by side):

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossing check |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 297 s | routed in 1,763 s | 149.90 | **111.71** | 68.62 | 130.11 | 396.35 | 166.86 | 256.61 | none | 59 pass, 19 fail |
| 2 | 479 s | stopped after 3,671 s, 139,447 overused of 230,916 at the start | | | | | | | | | |
| 3 | 211 s | routed in 2,785 s | 148.06 | **110.41** | 68.51 | **124.10** | 377.93 | 159.85 | 305.90 | none | 59 pass, 19 fail |
| 4 | 351 s | stopped after 3,807 s, 135,920 overused of 231,275 at the start | | | | | | | | | |

Fmax in MHz, missed figures in bold. Seed 1 repeats run E4 exactly (same placement and routing
checksums, 0x361f8f15 and 0x83f33b4a); its router time differs (1,763 against 1,942 s) only with
the load of the machine. Seeds 2 and 4 started routing with the same overuse as the others (about 231,000 wires) but
cleared it several times slower: after an hour they still had 136,000 to 139,000, where seed 1 had
finished in 29 minutes. At their rate they needed hours more, and they were stopped to land this
record. Seed 3 misses `eth_clk` by 0.06 ns (the profile buffer's read data into the MAC's
column word, 8.06 ns against 8.00 ns) and `mem_clk` on the bridge reader's discard chain (9.06 ns).
In seed 3 the same 19 crossing groups fail, 17 of them also over the 8.33 ns period bound; the
worst reset path to an IDDRX2F is 9.46 ns against 10.09 ns to the CLKDIVF.

Run time of seed 1 alone (run E4, the same placement and routing) on this machine, one core:
46 min 55 s wall in all, of which 399 s simulated-annealing refinement and 1,942 s routing;
packing, the static placer's analytic phase, timing and writing take the other 8 minutes.
2.1 GB resident. Router1 started with 231,801 overused wires and
reached none after 515,682 arc routes:

```
Info:       1000 |      650        349 |  650   349 |    231801|      13.46      13.46|
Info:     240000 |    43393     194692 |  101   899 |    107458|       1.82     571.81|
Info:     420000 |    87749     323730 |  327   673 |     31129|       5.85    1318.54|
Info:     515682 |   119589     384948 |   25   527 |         0|       1.77    1941.60|
Info: Routing complete.
Info: Router1 time 1941.60s
```

## Utilization against the estimate

Seed 1, from the nextpnr log (seed 3 uses the same cells).

| Resource | Used | Device | Share | Estimate |
|---|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 51,038 | 83,640 | 61% | 48,800 LUTs |
| TRELLIS_FF | 44,761 | 83,640 | 54% | |
| DP16KD | 144 | 208 | 69% | 134 |
| MULT18X18D | 113 | 156 | 72% | 116 (requirements), 112 (plan) |
| TRELLIS_IO | 278 (296 balls with the LVDS complements) | 365 | 76% | about 295 |
| IOLOGIC, SIOLOGIC | 148, 104 | 224, 141 | 66%, 74% | |
| EHXPLLL | 3 | 4 | | 3 |
| global clocks (DCCA) | 9 | 56 | | 9 |

The multipliers are the Hessian lanes' 108 (27 a pixel), one per peak lane for r_nn n_y and one
in the solver for the score. The block RAM is over the estimate because a list entry is 59 bits,
not 48 (16 blocks a peak lane instead of 12), the bridge uses 6 instead of 4 and the SDRAM
channels use 1,024-word write FIFOs.

## Worst paths

From the routed timing report of seed 1.

- `mem_clk`, 8.95 ns against 7.50 ns, **missed**. From the core FIFO's write-side reset
  synchronizer through the bridge's reset test, slot take and slot pick to a clock enable in
  channel 3's write queue: nine LUT levels, 1.65 ns of logic and 7.30 ns of routing. The longest
  hop, 2.95 ns, crosses from the pick at tile (68,18) to channel 3's queue at (102,40). This is
  the bridge's slot pick that misses its out-of-context aim (136 to 141 MHz alone,
  `runs/frame_bridge_ooc.md`), made longer by the distance to the lower-right channel.
  ```
  Info:   clk-to-q  0.40  0.40 Source core_fifo.wr_side.far_req_sync_TRELLIS_FF_Q.Q
  Info:    routing  0.79  2.85 Net core_fifo_wr_in_reset (77,25) -> (75,21)
  Info:    routing  2.95  8.19 Net bridge.live_held_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C[3] (68,18) -> (102,40)
  Info: 1.65 ns logic, 7.30 ns routing
  ERROR: Max frequency for clock                  '$glbnet$mem_clk': 111.71 MHz (FAIL at 133.33 MHz)
  ```
- `eth_clk`, 7.69 ns against 8.00 ns: from the profile buffer's release synchronizer into its
  read-enable logic.
- `core_clk`, 14.57 ns against 18.18 ns: the Hessian front's input-reset and hold decode (15 LUT
  and carry levels) into the write enable of lane 0's line buffer, whose last hop is 2.44 ns.
- `sensor_sclk`, 6.67 ns against 8.33 ns: the aligner's candidate index into its one-hot select.

## Crossing check on the full design

`scripts/check_crossings.py build/pnr/seed1` found 78 crossing groups and 24 block RAMs with
their two ports on different clocks (no fabric path). 59 groups pass: 42 synchronizers, every
Gray bus within its spread bound (the largest spread 1.18 ns), 7 reset synchronizers, 7
handshake bundles and 3 storage reads. **19 fail**, all for one cause: the sensor PHY reset
`phy_rst` is `!por_done`, a four-LUT decode of the power-on counter on `clk_ref_25`, and it
clears the 17 IDDRX2F (`lands on IOLOGIC.LSR`) and the receiver's clock-alive toggle and
statistics (`asynchronous reset from another domain`) without a synchronizer on `sensor_sclk`:

```
FAIL  unmatched clk_ref_25 -> sensor_sclk  sensor.link.stat  65 bits  max 6.55 ns (limit 8.33)  4 LUT levels  from por_count  [asynchronous reset from another domain]
FAIL  unmatched clk_ref_25 -> sensor_sclk  sensor_frame$tr_io$IOL  1 bit  max 8.08 ns (limit 8.33)  4 LUT levels  from por_count  [lands on IOLOGIC.LSR]
crossings: 59 passed, 19 failed
```

The RTL argues that the release is safe because the CLKDIVF holds `sensor_sclk` while `phy_rst`
is high, so no `sensor_sclk` edge can meet a register still leaving reset. That holds only if
the release reaches every IDDRX2F and flop before it reaches the CLKDIVF. In seed 1 the divider's
reset path is 8.89 ns (nextpnr's path report, `clk_ref_25` to `sensor.phy.eclk_divider.RST`)
against at most 8.08 ns to an IDDRX2F by the crossing check's estimate, so the order holds here
by about 0.8 ns, but nothing in the flow constrains it. The check is right to fail it. The fix is
to give these registers a release on `sensor_sclk` (a reset synchronizer for the toggle and
statistics) and to drive the IDDRX2F and CLKDIVF resets from one register with a start-up
sequence, then run the check again.

## Placement

![placement](full_pnr_placement.png)

Seed 4 of run Y (above, a598a28 with the list blocks bound), the committed seed, which meets
every clock. Colours: Hessian front orange, peak lanes and solver pink, sensor receiver amber, frame
bridge dark blue, SDRAM channels light blue, profile output green, trace yellow, host bridge and
register file grey. Y runs down; the white rows are the DSP rows (tile rows 10, 34 and 58) and
the block RAM rows (22, 46, 70 and 82). The Hessian lanes fill the middle and lower part of the
die around DSP rows 34 and 58, and the peak lanes, bound to block RAM rows 70 and 82, spread
along the bottom. The sensor receiver
fills the upper left. The frame bridge spreads across the upper middle between the sensor
receiver and the host logic, with arms toward the channels at the edges, and its receive queues
sit in that band.

## Runs that decided the flow

| Run | Netlist | Placer, floorplan, router | Routing | Result |
|---|---|---|---|---|
| A | 4aec262 | static, none, router1, seed 1 | 231,333 overused at the start, 48,684 after 144 min, stopped | no routed design |
| A2 | 4aec262 | static, none, router1, seed 2 | 106,318 overused after 143 min, stopped | no routed design |
| B | fb0189b | static, none, `--no-route`, seed 1 | not run | placement picture, placer estimate |
| C | fb0189b | static, none, router1, seed 1 | 77,120 overused after 99 min, stopped | no routed design |
| D | b19645a5 | static, none, router2 (3 threads), seed 1 | 77,279, 47,943, 32,836, 25,165, 21,100, 19,322, 18,219, 17,831 at iterations 1 to 8, stopped | no routed design |
| E1 | b19645a5 | static, multipliers, router2, seed 1 | fell to 5,734 at iteration 13, then rose to 8,557 at iteration 24, stopped | no routed design |
| E2 | b19645a5 | static, multipliers, router2, seed 2 | 27,915 at iteration 4, stopped to free a core | no routed design |
| E3 | b19645a5 | static, multipliers, router2, seed 3 | fell to 5,894 at iteration 20, then rose to 6,735 at iteration 24, stopped | no routed design |
| E4 | b19645a5 | static, multipliers, router1, seed 1 | none left after 1,942 s | **routed**; `mem_clk` 111.71 MHz missed, all other clocks met |
| F1 | b19645a5 | static, multipliers and peak-list RAM, router2, seed 1 | fell to 424 at iteration 38, then rose to 1,704 at iteration 78, stopped | no routed design |
| F3 | b19645a5 | static, multipliers and peak-list RAM, router2, seed 3 | fell to 461 at iteration 39, then rose to 2,018 at iteration 67, stopped | no routed design |
| F1r | b19645a5 | static, multipliers and peak-list RAM, router1, seed 1 | none left after 1,351 s | routed; `eth_clk` 114.27, `core_clk` 55.39, `mem_clk` 109.13 MHz |
| F3r | b19645a5 | static, multipliers and peak-list RAM, router1, seed 3 | none left after 1,406 s | routed; `eth_clk` 115.73, `core_clk` 58.56, `mem_clk` 103.56 MHz |
| G1 to G4 | b19645a5 (4f04a47) | static, multipliers, router1, seeds 1 to 4 | G1 and G3 routed, G2 and G4 stopped after an hour (seed table) | the committed flow; G1 repeats E4 exactly |

Runs A to C are from earlier netlists; their details stand in the history of this file. D to G
are on the netlist of 4f04a47.

**Cause (runs A to D).** Left to itself the placer scatters each Hessian lane's 27 multipliers
along the whole width of DSP rows 34 and 58 (49 multipliers in row 34, 52 in row 58 and 12 in row 10,
each lane's spread over the full die width), so every lane's operand and product buses cross the
die on top of the lanes' adder trees. That count and router2's heat map come from an earlier run
with the same settings and the heat map on, whose placer estimate and overuse figures run D
repeats exactly; the heat map put the congestion on the DSP rows and the block RAM row between
them. Router2 stalled near 18,000 overused wires, as it had on an earlier netlist.

**Fix (run E).** `flow/floorplan.py`, run by `--pre-place`, binds lane j's multipliers to the
j-th quarter of rows 34 and 58 (13 sites a row; vertical products first), 104 of the 108; each
lane's last product and the five back-end multipliers are left to the placer. The placer's
`core_clk` estimate rose from 52.8 to 62.6 MHz, router2's least overuse fell to a third of run D's,
and router1 finished.

**What was left (E1 heat map).** At router2's iteration 4 of run E1 the congestion map summed
to 36,824: the peak lanes' nets 11,731, the derivative lanes' 8,023, the rest of the Hessian front
4,188 (the coefficient broadcast `g0` to `g2` 1,551 of it), the eigen lanes' 3,145, and the clock-gate
enable copies 294 for the four derivative lanes and 136 for the three eigen-lane copies. At iteration 17 the congestion summed to
12,380, of which 7,737 on the peak lanes' nets (`list_rd_data` 2,127, `write_list` 747,
`merge_list` 584, `next_pending` 442), whose 64 list blocks the placer had put in block RAM row
46 between the two DSP rows. Binding each peak lane's 16 blocks to one half of rows 70 or 82
(run F) cut that iteration's total to 2,788 (peak lanes 1,329) and router1's time by about 30%,
but timing got worse: `eth_clk` missed (114 and 116 MHz) and `core_clk` fell to 55.4 and 58.6 MHz.
On seed 1 the worst paths were the same kinds as in run E4, longer: the Hessian front's hold
decode into lane 0's line buffer (18.06 ns) and the profile output's checksum enable behind the
buffer's request synchronizer (8.75 ns). The committed flow binds the multipliers only.

**Router2.** In runs E and F router2 cleared overuse quickly for 13 to 39 iterations and then
diverged, the overuse climbing again from one iteration to the next; run D was stopped at
iteration 8, when its overuse fell by 2% an iteration. Router1, slower at first, kept falling to
zero on the same placements, so the flow uses router1.

## Run H: core and eth fixes

After the records above, the intake decode of the Hessian front, the tap multiplexers, the
kernel copies and the profile buffer's read path were changed (`runs/hessian_front_ooc.md`,
`runs/profile_tx_ooc.md`). We placed and routed the RTL of b5c561a with the committed flow, seeds 1
and 2 side by side, while other jobs shared the machine.

```
make synth && make pnr SEED=1 & make pnr SEED=2      # RTL of b5c561a, flow of 4f04a47
```

Seed 1 routed. Every clock but `mem_clk` meets with at least 15% slack, and the two clocks that
were short of margin gained most:

| Clock | Constraint (MHz) | Run G1 (4f04a47) | Run H1 (b5c561a) | Slack H1 (ns) |
|---|---|---|---|---|
| `sensor_sclk` | 120.00 | 149.90 | 142.29 | 1.31 |
| `mem_clk` | 133.33 | **111.71** | **111.96** | -1.43 |
| `core_clk` | 55.00 | 68.62 | 82.62 | 6.08 |
| `eth_clk` | 125.00 | 130.11 | 150.74 | 1.37 |
| `eth_rx_clk` | 125.00 | 396.35 | 320.92 | 4.88 |
| `host_clk` | 60.00 | 166.86 | 182.68 | 11.19 |
| `clk_ref_25` | 25.00 | 256.61 | 379.94 | 37.37 |

There is no hold violation, and the crossing check gives the same result as before: 59 groups
pass and 19 fail, all from `por_count` into `sensor_sclk` (the sensor PHY reset). The design uses
50,382 logic cells (51,038 before) and 45,224 flops (44,761 before: 384 more in the Hessian front,
which has the kernel copies, and 79 more in the profile output).

The worst `core_clk` path is now the trace ring's block RAM output into the register file's
response data (12.10 ns, 3.13 ns of it one route from (26,22) to (79,32)), outside the Hessian
front. The worst `eth_clk` path runs from the MAC's count decode through the buffer's reset test
into the enable of the dropped-profile counter (6.63 ns, eight LUT levels). The profile buffer's
read data no longer appear.

```
Info:   clk-to-q  4.26  4.26 Source core_trace.ring.mem.0.4.DOB7
Info:    routing  3.13  7.39 Net core_trace.sample_out[45] (26,22) -> (79,32)
Info: Max frequency for clock                 '$glbnet$core_clk': 82.62 MHz (PASS at 55.00 MHz)
Info:      setup  0.00  6.63 Source profile_out.stream.mac.profiles_dropped_TRELLIS_FF_Q_15.CE
Info: Max frequency for clock                  '$glbnet$eth_clk': 150.74 MHz (PASS at 125.00 MHz)
```

Routing did not get easier. Router1 started with 228,844 overused wires and needed 523,804 arc
routes (515,682 in run G1), with about the same overuse on the way (101,400 at 240,000 arcs
against 107,458, 31,823 at 420,000 against 31,129). It took 2,490 s against 1,942 s, on a busier
machine. The kernel broadcast was 4% of the heat map of run E1, and the copies that remove it do
not show in these figures. Most of the congestion stays with the peak lanes' list nets and the
derivative lanes' own operand and product buses.

Seed 2 did not finish. We stopped it after 3,625 s of routing with 99,784 overused wires left at
346,000 arc routes (run G2 had 139,447 left after 3,671 s). Its routing started with 229,337
overused wires, about as many as before. In its last 1,000 s it cleared about 8,300, so it would
probably not have finished within two hours. Seeds 3 and 4 were not run, so the aim that every seed from 1 to 4 routes within two hours
is not met, and `eth_clk` on seed 3, where it missed before, is not checked.

## Bridge pipeline and port bands, seed 1 (not finished)

The RTL of 7fbbca1 (pick decided a clock ahead, channel-end port slices, registered core reset and
slot tests) was synthesized with `make synth` and placed and routed with `flow/pnr.sh
build/pnr/seed1 1` and the floorplan of 02e186e, which adds a band for each port's channel-end
flops. The pre-place step bound the multipliers as before and constrained 91 flops a channel:

```
floorplan: 104 multipliers bound in rows (34, 58)
floorplan: channel a port, 91 flops in (27,1)-(40,6), top edge
floorplan: channel b port, 91 flops in (88,1)-(101,6), top edge
floorplan: channel c port, 91 flops in (1,60)-(6,73), left edge
floorplan: channel d port, 91 flops in (120,60)-(125,73), right edge
```

Two earlier starts of the same run were stopped in placement. The first bound every cell whose
name began with the port's path, and the second every flop, which also caught bridge logic that
yosys names after a port net it reads (`port.ready_LUT4_D_Z_...`). Out of context with only the
bands applied (`FLOORPLAN=ports`), that first form pulled a LUT of the commit decode into channel
a's band and the bridge's worst path crossed the die twice (10.03 ns, 8.74 ns of it routing). The
committed form binds only flops named after the port's own registers. Its out-of-context check
placed 132 of 136 such flops inside their bands and four single flops (`wack`, `ready`) one or two
tiles outside, so the static placer treats the band as a strong preference rather than a wall.

SA refinement took 447 s. The post-placement estimates of this run are 82.24 MHz for `mem_clk`,
67.17 MHz for `eth_clk` and 106.88 MHz for `sensor_sclk`; they are estimates before routing and
are not compared with the routed figures above. Router1 was given 234,977 arcs. It had 149,130
overused wires after 202,000 arc routes (1,012 s) and 118,991 after 294,000 (1,998 s), where the
4f04a47 run had 107,458 after 240,000 (571 s) and finished at 515,682 (1,942 s) on a less loaded
machine. The run was stopped there, still routing, so there is no routed `mem_clk` figure for the
new RTL, and seed 3 was not started.

```
Info:     202000 |    46018     155930 |  306   686 |    149130|       5.76    1012.29|
Info:     294000 |    72615     220167 |  367   633 |    118991|      24.58    1997.77|
```

## Run J: every change merged, port bands, `make seeds` at 51bfba6

All the timing and start-up changes together: the pipelined bridge with its port slices and
bands, the core and profile-output fixes of run H, the sensor PHY start-up sequence, the USB
pins registered in their I/O cells and the centring aligner. `make seeds` at 51bfba6 (netlist
SHA-256 ddb6ca5c...), the four seeds side by side on a machine shared with simulations.

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | none | stopped in strict legalisation after 27 min | | | | | | | | | | |
| 2 | | stopped after 2,900 s of routing, about 155,000 overused | | | | | | | | | | |
| 3 | 504 s | routed in 2,138 s | 136.35 | **103.70** | 73.34 | 134.83 | 386.10 | 157.46 | 236.02 | none | 65 pass, 0 fail | 265 of 265 |
| 4 | 476 s | routed in 2,109 s | 134.48 | **114.89** | 74.92 | **120.02** | 374.39 | 162.47 | 239.81 | none | 65 pass, 0 fail | 265 of 265 |

The sensor PHY start-up sequence clears the crossing check: every group passes on both routed
seeds, against 19 failures before. The I/O register check passes on every budgeted pin.

Seed 1 never left the static placer. Its log stops at `Strict legalising 54597 cells...`, where
seeds 2 to 4 spent seconds, and the process ran at full load for 27 minutes with no output until
it was stopped. The strict legaliser searches around a cell's current location for a legal site
inside its region, and a cell whose global position lies far from its region may never find one;
the port bands are the only region constraints in the flow. Seed 2 routed as slowly as in runs G
and H.

`mem_clk` is no better than before the pipeline (103.70 and 114.89 MHz against 111.71 in run G1).
The paths the pipeline targeted are gone, and the worst ones now cross between the channels:

```
seed 3: g_channel[3].arbiter.write_taken (96,50) -> 3.41 ns -> g_channel[1] arbiter carry chain
        -> 2.56 ns -> reader output data ... 9.64 ns, 8.17 ns of it routing
seed 4: g_channel[0].write_queue.pop (68,19) -> 3.59 ns -> commit decode (114,47)
        -> g_channel[3].write_queue read ... 8.7 ns
```

Each of these combines one channel's state with another channel's through the bridge's central
logic (the commit that waits for all four write queues, the reader that collects from four read
slices), so a signal crosses half the die and back in one clock. The port slices sit beside the
pins as intended, but the central logic between them is still one clock wide. The next step is to
register each channel's status at the centre before it is combined, and the commit and pick
results again before they fan out to the four channels. `eth_clk` misses on seed 4 by 0.33 ns between the profile buffer's block RAM and the flop that
run H added to capture its read data: 4.26 ns of clock-to-output and 4.07 ns of routing, because
the placer put the flop far from the block RAM. The block RAM's own output register
(`REGMODE_B` of the DP16KD) would take that hop out of the fabric.

## Run K: the multipliers only, `make seeds` at 9bdc306

The same design (with the profile buffer's reset fix of 9bdc306), placed with the multiplier
binding alone (`FLOORPLAN=multipliers make seeds`, the committed default since 4b3e3d1), side by
side with CI, coverage and full-frame simulations at a load of 20 to 25 on 15 cores.

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 303 s | routed in 6,494 s | 140.94 | **117.03** | 78.25 | 134.37 | 340.60 | 150.83 | 229.31 | none | 65 pass, 0 fail | 265 of 265 |
| 2 | | first run stopped by mistake after 611 s of routing; run again alone, stopped after 1,777 s with 174,957 overused to free cores | | | | | | | | | | |
| 3 | 497 s | routed in 6,264 s | 125.99 | **97.39** | 80.71 | **110.22** | 378.21 | 155.98 | 172.15 | none | 65 pass, 0 fail | 265 of 265 |
| 4 | 444 s | routed in 4,479 s | 125.19 | **91.25** | 75.90 | **120.05** | 402.09 | 143.31 | 217.01 | none | 65 pass, 0 fail | 265 of 265 |

Seeds 1 and 3 routed in 108 and 104 minutes under that load, inside two hours. On the committed
seed 1 every clock but `mem_clk` meets (117.03 MHz, the best figure of both runs); seed 3 also
misses `eth_clk`. Without the bands seed 4 loses 23.6 MHz of `mem_clk` against run J (91.25
against 114.89), so the bands do help once the placer keeps them, though seed 1 without them
beats both seeds of run J. The routing took twice as long, but under a heavier
load than run J. The committed floorplan still leaves the bands out, because with them the
committed seed never got through placement; binding the port flops to fixed sites instead of a
region would keep the gain without the legaliser's search, and is the next step for the flow.

## Run L: cross-channel paths registered, `make seeds` at b9bf450

The worst `mem_clk` paths of run K combined one channel's state with another's through the
bridge's centre. Three changes took them apart (c2b0898, b9bf450):

- each channel's `closed` flag is registered at the centre before the commit combines the four,
  and each write queue gets its own copy of the commit flop (`release_copy`, kept apart by
  `keep`), so the commit no longer reaches from one corner into another queue's pop;
- the reader sees an arbiter's read take only through `took_command`, a clock late, and the
  arbiter refuses the offer still standing in the clock after a take;
- the SDRAM channel returns read credit from a flop (`rf_pop_q`), which took the read buffer's
  head out of the credit adder (4.16 ns of routing inside channel c on run K seed 1);
- the frame-start decision clock comes from a flop (`decide_ready`) and the dropped-frame count
  takes a registered event, after the out-of-context bridge showed those decodes at 7 ns.

`make seeds` at b9bf450 (netlist SHA-256 73fca092...), multipliers bound, on a machine shared
with a CI run and the model checks (load 7 to 12 on 15 cores).

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 476 s | routed in 2,530 s | 132.50 | **109.27** | 76.95 | **117.27** | 311.82 | 163.35 | 239.92 | none | 65 pass, 0 fail | 265 of 265 |
| 2 | 378 s | routed in 4,235 s | 121.17 | **102.73** | 77.36 | 126.10 | 230.95 | 145.20 | 271.37 | none | 65 pass, 0 fail | 265 of 265 |
| 3 | 593 s | routed in 1,794 s | 131.70 | **111.94** | 80.04 | 142.33 | 339.33 | 154.80 | 267.09 | none | 65 pass, 0 fail | 265 of 265 |
| 4 | 467 s | stopped after 2,533 s with 155,553 overused wires | | | | | | | | | | |

The cross-channel paths are gone from the top of the list. On all three routed seeds the worst
`mem_clk` path now stays inside one write queue: the drain's pop fed the queue memory's read
enable, and the read enable fed the stored-word counter, ten logic levels with the queue spread
over 20 tiles.

```
seed 3: g_channel[3].write_queue head flop (68,48) -> wdata_slice.in_valid -> pop (87,47)
        -> 1.34 ns -> mem_rd (67,48) -> stored counter carry chain ... 8.93 ns, 7.50 allowed
seed 1: g_channel[1].write_queue, the same path (73,12) -> (96,12) -> (71,14) ... 9.15 ns
seed 2: g_channel[3].write_queue, the same path (48,74) -> (84,75) -> (45,73) ... 9.73 ns
```

Seed 2 also keeps only 1% of slack on `sensor_sclk` (121.17 MHz): its worst path runs through the
aligner's state and delay decode, eight logic levels with 4.7 ns of routing.

`eth_clk` misses on seed 1 and keeps 0.06 ns on seed 2, on the profile buffer's block RAM output
as before; this netlist predates the output-register fix (9b61a31). Seed 4 routed far slower than the others from the
start (155,609 overused wires at 217,000 arcs, where seeds 1 and 3 had 64,000 and 42,000 at
374,000 and 364,000) and was stopped to free its core for run M.

Binding the port flops to fixed sites instead of the bands was tried before run L, on run K's
netlist with `--no-route`: one port flop a slice, on the first flop site of each slice of the band,
nearest the pins first (91 flops a channel). The static placer finished its strict legalisation,
and nextpnr then aborted in the simulated-annealing refinement:

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

The likely cause is that the packer pairs a flop with the LUT that feeds it, and a bound flop
breaks that pair. The binding was not committed, and the runs below leave the port flops to the
placer.

## Run M: write queue read from flops, profile buffer output register, `make seeds` at eb2af6d

On top of run L: the write queue's three-entry head buffer (eb2af6d), the read offers straight
from the reader's issue flops (a8bc030), and the profile buffer read through the DP16KD output
register (9b61a31, `runs/profile_tx_ooc.md`). `make seeds` at eb2af6d (netlist SHA-256
edaa2f6e...), multipliers bound, beside the model checks, an out-of-context sensor run and a CI
run (load 7 to 22 on 15 cores).

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 489 s | stopped after 8,820 s of routing with 16,042 overused wires | | | | | | | | | | |
| 2 | 328 s | routed in 3,410 s | 128.80 | **131.08** | 80.12 | 125.45 | 413.56 | 162.21 | 207.81 | none | 65 pass, 0 fail | 265 of 265 |
| 3 | 418 s | routed in 3,220 s | 136.30 | **130.17** | 81.39 | 134.93 | 390.32 | 146.80 | 229.20 | none | 65 pass, 0 fail | 265 of 265 |
| 4 | 296 s | routed in 1,053 s | 133.85 | **125.61** | 72.95 | 129.45 | 369.00 | 150.35 | 235.68 | none | 65 pass, 0 fail | 265 of 265 |

`mem_clk` rose by 19 to 34 MHz on every seed against run K, and the write queue is no longer on
the worst path. Three new paths decide the remaining 2 to 6%:

```
seeds 2 and 3: core_fifo read pointer synchronizer (79,16) -> ten-bit full compare -> wr_ready
               -> bridge core output slice -> enables of its data flops, 7.63 and 7.68 ns
seed 4:        read slice of channel b (99,21) -> 2.01 ns -> reader fetch (72,25) -> 2.14 ns
               -> read slice of channel d's pop (107,29), 7.96 ns
```

The first is the core FIFO's write side: its full flag was a combinational compare of the
synchronized read pointer. The second is the reader collecting from four read slices that the
placer put beside their channels, so a pop decision crossed the die and came back in one clock.
`eth_clk` meets on all three routed seeds, by 0.03 ns on seed 2, where the path now runs from the
profile buffer's ready (a gray compare behind its reset handshake) into the MAC's start decode and
the enables of the registers it loads (7.97 ns); on seeds 3 and 4 it ends in the dropped-profile
counter's enable. The block RAM output is off every routed seed's worst `eth_clk` path.

Fixes for run N: a registered full flag in the async FIFO (ea9e2e8), a second read buffer per
channel beside the reader (`rdata_near`, ba2b55e), and in the MAC a registered ready and a
registered dropped-profile event (ba2b55e, 1b2a6c9).

## Run N: core FIFO full flag, read buffers beside the reader, MAC start from flops, `make seeds` at 8acae85

On top of run M: the async FIFO's registered full flag (ea9e2e8), the second read buffer per
channel beside the reader (`rdata_near`, ba2b55e), the MAC's registered ready and dropped-profile
event (ba2b55e, 1b2a6c9), and the aligner's planning paths split (ab4d098,
`runs/sensor_rx_ooc.md`). `make seeds` at 8acae85 (netlist SHA-256 b1211844...), multipliers
bound, beside full-frame and top-level simulations (load 3 to 16 on 15 cores). The RTL, flow and
constraints of every later commit are the same as at 8acae85.

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 361 s | routed in 2,691 s | 131.41 | **126.39** | 72.06 | 136.52 | 283.53 | 160.57 | 182.72 | none | 65 pass, 0 fail | 265 of 265 |
| 2 | 355 s | routed in 2,290 s | 137.61 | **131.49** | 77.38 | 130.29 | 453.31 | 160.03 | 204.79 | none | 65 pass, 0 fail | 265 of 265 |
| 3 | 510 s | routed in 2,776 s | 126.14 | **133.26** | 75.51 | **117.14** | 303.31 | 162.79 | 235.07 | none | 65 pass, 0 fail | 265 of 265 |
| 4 | 503 s | routed in 2,061 s | 120.51 | 137.70 | 82.54 | 136.56 | 383.88 | 146.91 | 264.69 | none | 65 pass, 0 fail | 265 of 265 |

All four seeds routed, each in under 47 minutes of routing and 53 to 66 minutes in all. Seed 4
meets every clock with no hold violation, and is now the committed seed (`SEED ?= 4` in the
Makefile). Seed 3 misses `mem_clk` by 0.004 ns and `eth_clk` by 0.54 ns, and seeds 1 and 2
miss `mem_clk` by 5.2% and 1.4%. Seed 4 keeps only 0.4% of slack on `sensor_sclk` and 3% on
`mem_clk`, against the aim of 5% on every clock.

```
seed 4: Info: Max frequency for clock '$glbnet$mem_clk': 137.70 MHz (PASS at 133.33 MHz)
seed 4: Info: Max frequency for clock '$glbnet$eth_clk': 136.56 MHz (PASS at 125.00 MHz)
seed 4: Info: Max frequency for clock '$glbnet$sensor_sclk': 120.51 MHz (PASS at 120.00 MHz)
seed 3: ERROR: Max frequency for clock '$glbnet$mem_clk': 133.26 MHz (FAIL at 133.33 MHz)
```

The worst paths that remain are all inside one unit and close to the centre:

```
seeds 1 and 3: reader.aborting (84,19) -> abort_started -> live queue pop and count
               -> live queue entries, 7.91 and 7.50 ns, nine logic levels
seed 2:        bridge input slice head (49,11) -> frame start decode -> group_ready
               -> input slice pop -> its count flops, 7.61 ns
seed 3 eth:    profile buffer reset handshake (80,21) -> buffer_in_reset -> MAC cut
               -> rd_en and the datagram enables (113,21), 8.54 ns, 5.5 ns of routing
seed 4 sensor: aligner word_load and plan_fine decode, 8.30 ns
```

The live queue path is the one the bridge's out-of-context runs 17 and 18 already showed: the
abort, a release and a commit are folded into one count in the clock they happen. The reader
knows the abort a clock ahead, and `abort_started` can be registered from the same terms. The
input slice path folds the writer's state into the slice's pop, and the eth path feeds the
buffer's reset handshake into the MAC's cut in the clock it happens.

## Run O: abort and frame-start decode registered, MAC reset a clock late, `make seeds` at ba11fcf

On top of run N: `abort_started` registered in the reader, the live queue's entries decoded from
flops before the release, the input slice's marks from a registered head copy
(`runs/frame_bridge_ooc.md`, run 19), and the MAC's cut and start taken from a registered buffer
reset, with the buffer ignoring a read in its first reset clock. `make seeds` at ba11fcf (netlist
SHA-256 07072860...), beside unit tests, CI and out-of-context runs (load 4 to 16 on 15 cores).

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 474 s | routed in 2,758 s | 130.57 | **128.72** | 70.48 | 135.45 | 327.01 | 140.65 | 238.10 | none | 65 pass, 0 fail | 265 of 265 |
| 2 | | stopped after 4,348 s, 43,039 wires overused | | | | | | | | | | |
| 3 | 370 s | routed in 2,651 s | 136.91 | **96.37** | 78.60 | 139.06 | 364.17 | 159.97 | 269.32 | none | 65 pass, 0 fail | 265 of 265 |
| 4 | | stopped after 4,534 s, 20,024 wires overused | | | | | | | | | | |

`eth_clk` now keeps 8% and 11% on the two routed seeds, against 0.54 ns short on seed 3 of run N,
and `sensor_sclk` 8.8% and 14%. `mem_clk` got worse. Seeds 2 and 4 were stopped by hand once the
two routed seeds had shown the causes below, to free the cores for the next run; their placer
estimates for `mem_clk` were 85.48 and 89.65 MHz.

```
seed 3: ERROR: Max frequency for clock '$glbnet$mem_clk': 96.37 MHz (FAIL at 133.33 MHz)
clk-to-q  0.40  0.40 Source bridge.g_channel[1].arbiter.read_taken_..._TRELLIS_FF_Q.Q   (reader, discard_none of channel 1)
routing   4.13  4.52 Net ... (43,83) -> (83,38)
...
setup     0.00 10.38 Source ..._TRELLIS_FF_Q.DI                                      (g_channel[2].rdata_near count)
1.65 ns logic, 8.72 ns routing
seed 1: ERROR: Max frequency for clock '$glbnet$mem_clk': 128.72 MHz (FAIL at 133.33 MHz)
clk-to-q  4.10  4.10 Source sensor_fifo.storage.mem.0.4.DOA11
routing   3.37  7.47 Net sensor_fifo.mem_rd_data[155] (69,46) -> (26,23)
setup     0.00  7.77 Source sensor_fifo.head_TRELLIS_FF_Q_155.DI
4.28 ns logic, 3.49 ns routing
```

**Causes.** Seed 3: the reader's `discard_none` of channel 1 (traced through the cell's source line
and the inputs of the first LUT, the fetch select) was placed beside channel 1's arbiter, because it
also feeds that channel's read offer, which ends there. The fetch at the centre then starts 4.13 ns
away. Seed 1: the sensor FIFO's unregistered block RAM output (4.10 ns clock to output) runs to its
head register, which the placer put beside the bridge's input slice. Reading the netlist also showed
that synthesis had merged every 17-bit replicated strobe vector of the sensor aligner and link into
one flop each (`runs/sensor_rx_ooc.md`, step 21).

**Fixes, for run Q.** The read offers take kept copies of `discard_none` and `chunk_end`
(1414cfd, 660c9cf), so the flops that the fetch and the pick use no longer also feed the offers at
the channel ends; the sensor FIFO reads through the block RAM's output register with a three-entry
output queue (bfc9689); the aligner and link strobes are one kept flop per lane (5be65ee).

## Run P: strobe copies in the sensor aligner, `make seeds` at 6fbd4c3

Run O's RTL with one kept strobe flop per lane in the aligner and the link (5be65ee), started
before run O had finished. `make seeds` at 6fbd4c3 (netlist SHA-256 599607da...), beside runs O
and Q and CI (load up to 16 on 15 cores).

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 493 s | routed in 1,764 s | 130.14 | **133.28** | 80.35 | 140.98 | 385.21 | 141.04 | 222.52 | none | 65 pass, 0 fail | 265 of 265 |
| 2 | | stopped after 3,294 s, 177,335 wires overused | | | | | | | | | | |
| 3 | | stopped after 3,572 s, 179,882 wires overused | | | | | | | | | | |
| 4 | | stopped after 3,634 s, 101,911 wires overused | | | | | | | | | | |

Seed 1 misses `mem_clk` by 0.003 ns; every other clock meets, `eth_clk` with 11% and
`sensor_sclk` with 8.5% to spare. Seeds 2 to 4 were stopped by hand to free the cores for runs Q
and R; the machine was running 12 to 14 place-and-route jobs and CI at the time, so their routing
times say little about the netlist.

```
seed 1: ERROR: Max frequency for clock '$glbnet$mem_clk': 133.28 MHz (FAIL at 133.33 MHz)
clk-to-q  0.40  0.40 Source bridge.g_channel[2].arbiter.read_taken_TRELLIS_FF_DI.Q     (took_command of channel 2)
routing   4.04  4.43 Net ... (14,47) -> (69,14)
logic     ...       took_command ? took_length : 0, then the 10-bit credit adder
setup     0.00  7.50 Source ..._TRELLIS_FF_Q_1.DI                                      (outstanding)
1.58 ns logic, 5.92 ns routing
```

**Cause and fix.** The reader's `took_command` takes its input from the arbiter at the channel
end and feeds the credit adder at the reader; the placer put it at the channel end. The take now
crosses through two flops, `took_command` and `took_seen`, and the credit and the chunk move on with
the second (e9f49f8).

## Run Q: offer copies, sensor FIFO registered read, `make seeds` at 660c9cf

Run P's RTL with the read offers' copies of `discard_none` and `chunk_end` and the sensor FIFO's
registered read. `make seeds` at 660c9cf (netlist SHA-256 aa23f282...), beside runs P and R and CI
(load up to 24 on 15 cores). SA refinement took 714 to 877 s, against 361 to 510 s in run N.
All four seeds were stopped by hand after 2,700 to 2,850 s of routing, with 82,763 to 164,574
wires still overused, so that run R, which adds the two-flop take, could run alone. At the same
count of routed arcs seed 1 had a third more overused wires than seed 1 of run O (162,082 against
121,380 at 250,000 arcs). The placer's `mem_clk` estimates were 81.96, 88.67, 86.35 and 101.37 MHz.

## Run R: read take through two flops, `make seeds` at 1409585

Run Q's RTL with the reader's two-flop read take (e9f49f8, with the declaration order fixed in
1409585 after read_slang refused a forward reference that Verilator's lint had accepted; the first
start of this run stopped in synthesis on it). `make seeds` at 1409585 (netlist SHA-256
02d571b2...), with run Q stopped and full-frame simulations beside it (load about 9 on 15 cores).
SA refinement took 377 to 494 s.

| Seed | Routing when stopped | Overused wires | Arcs routed | Placer estimate for `mem_clk` |
|---|---|---|---|---|
| 1 | 4,207 s | 118,833 | 440,000 | 80.73 MHz |
| 2 | 4,144 s | 158,775 | 410,000 | 85.89 MHz |
| 3 | 4,076 s | 172,055 | 390,000 | 87.37 MHz |
| 4 | 4,089 s | 134,951 | 373,000 | 89.71 MHz |

Every seed went into the congested state. At 300,000 routed arcs the four seeds had 151,928 to
180,009 overused wires, against 91,935 to 132,685 in run O. The seeds were stopped by hand once
run S, started beside them, was converging clearly faster.

```
seed 1 after 4,207 s: Info: 440000 | 101338 337045 | 335 634 | 118833 | 20.65 4206.86
```

## Run S: sensor FIFO back on the plain read, `make seeds` at dca71e8

Run R's RTL with the sensor FIFO on the plain read again (the registered form stays in the cell),
to test whether the registered read causes the congestion of runs Q and R. `make seeds` at dca71e8
(netlist SHA-256 364a17a6..., 144 block RAMs), started beside run R (load about 9 on 15 cores).
Its RTL is the RTL of main from fe8da4c on. SA refinement took 389 to 604 s.

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 389 s | routed in 3,865 s | 123.92 | **116.41** | 76.53 | 146.97 | 291.29 | 149.50 | 253.74 | none | 66 pass, 0 fail | 265 of 265 |
| 2 | 604 s | stopped after 3,892 s, 52,639 wires overused | | | | | | | | | | |
| 3 | 400 s | routed in 2,213 s | 127.96 | **117.00** | 79.58 | 146.89 | 381.53 | 156.01 | 220.22 | none | 66 pass, 0 fail | 265 of 265 |
| 4 | 484 s | stopped after 4,006 s, 56,078 wires overused | | | | | | | | | | |

At 300,000 routed arcs the seeds had about 107,000 to 151,000 overused wires, against 151,928 to
180,009 in run R and 91,935 to 132,685 in run O, and seeds 3 and 1 routed in 37 and 64 minutes. So the sensor
FIFO's registered read (five more block RAMs and a 164-bit three-entry queue) is the most likely
cause of the congestion of runs Q and R; it is not proven, since one netlist pair on four seeds is
all there is.

Seeds 2 and 4 were stopped by hand for lack of time, still converging. Seeds 1 and 3 meet
every clock but `mem_clk`, with 17% on `eth_clk` and 3.3% and 6.6% on `sensor_sclk`. Seed 1's
`mem_clk` path runs from the bridge's registered core FIFO reset into the reader's credit (8.59 ns,
6.76 ns of routing). Seed 3's
path runs from the reader's state of channel 0 through the fetch into channel 1's
`rdata_near` count, 8.55 ns with 6.89 ns of routing: `rdata_near` of channel 1 sits at (103,23),
beside its channel rather than beside the reader, so the fetch, which looks at all four channels'
buffers and pops one in the same clock, spans the die.

```
seed 1: ERROR: Max frequency for clock '$glbnet$mem_clk': 116.41 MHz (FAIL at 133.33 MHz)
seed 3: ERROR: Max frequency for clock '$glbnet$mem_clk': 117.00 MHz (FAIL at 133.33 MHz)
routing   0.55  7.00 Net bridge.g_channel[1].rdata_near.count_next_..._LUT4_Z_D[2] (101,24) -> (103,23)
setup     0.00  8.55 Source bridge.g_channel[1].rdata_near.count_next_LUT4_D_Z_TRELLIS_FF_DI.DI
1.65 ns logic, 6.89 ns routing
```

## Run T: credit buffers on the read path, `make seeds` at b426205

Run S's RTL with each channel's `rdata_near` made a credit-controlled buffer whose receive queue
sits with the reader (review row D20), `discard_none` and its offer copy on one next-state signal,
and `took_seen_length` removed. `make seeds` at b426205 (432 more flops than run S), beside a
`make full-frame` and out-of-context runs (load 5 to 14 on 15 cores).

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 313 s | routed in 4,834 s | 127.37 | **104.94** | 75.31 | 138.62 | 327.65 | 144.78 | 208.94 | none | 65 pass, 0 fail | 265 of 265 |
| 2 | 269 s | routed in 1,823 s | 132.70 | **92.51** | 78.14 | 146.39 | 320.10 | 148.21 | 216.31 | none | 65 pass, 0 fail | 265 of 265 |
| 3 | 353 s | stopped after 6,395 s, 27,712 wires overused at 782,000 arcs | | | | | | | | | | |
| 4 | 392 s | stopped after 3,564 s, 171,106 wires overused at 320,000 arcs | | | | | | | | | | |

Both routed seeds end in the fetch again, and worse than run S. Seed 2 starts at a flop placed at
(37,72), a long way from the reader, and reaches the receive queue of channel 0 at (71,19):

```
seed 2: ERROR: Max frequency for clock '$glbnet$mem_clk': 92.51 MHz (FAIL at 133.33 MHz)
clk-to-q  0.40  0.40 Source bridge.g_channel[2].rdata_near.pop_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q.Q   (bridge_reader.sv, the offer copy)
routing   4.28  4.68 Net ... (37,72) -> (100,38)
...
setup     0.00 10.81 Source ..._TRELLIS_FF.DI                                                    (rdata_near receive count)
1.65 ns logic, 9.15 ns routing
```

**Cause.** The source line of that flop is the kept offer copy of `discard_none`. With both flops
driven by one next-state signal and `keep` on the copy alone, synthesis merged `discard_none`
into the copy: the netlist has four flops for the eight, and the one flop serves both the offers at
the channel ends and the fetch. That is the fault the copies were made to avoid (run O seed 3).
No simulation can see it. Seed 1 ends on the same merged flop (104.94 MHz). The receive queues
themselves were placed toward the reader: their control flops lie at x 67 to 115, y 19 to 40 on
seed 2, with the reader's flops around (94,14).

**Fix, for run U.** `discard_none` has a kept process of its own (a4826fe), and
`scripts/check_kept_copies.py` fails if a kept copy has no twin with the same inputs. It runs in
CI on the synthesized netlist and before `make seeds`. On run T's netlist it reports the four
lone copies and fails. It also fails on run S's netlist, where the copy was a separate flop but
written with its own expression, so the check asks for copies written with the same inputs as
their originals.

Seed 4 was stopped once seed 2 had shown the merge, to free a core for run U, and seed 3 once run U was well under way.

## Run U: offer copy kept apart, SDRAM bank decode registered, `make seeds` at 102b425

Run T's RTL with `discard_none` kept apart from its offer copy (a4826fe; the kept-copy check
passes on this netlist) and the SDRAM channel's registered bank decode (102b425,
`runs/sdram_ooc.md`). `make seeds` at 102b425 (netlist SHA-256 64615e1c...), beside run T's last
two seeds, CI and out-of-context runs (load 6 to 21 on 15 cores).

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 435 s | stopped after 4,040 s, 174,033 wires overused at 311,000 arcs | | | | | | | | | | |
| 2 | 486 s | stopped after 4,002 s, 177,430 wires overused at 254,000 arcs | | | | | | | | | | |
| 3 | 352 s | routed in 2,411 s | 129.18 | **133.12** | 74.18 | 137.32 | 323.10 | 138.62 | 198.93 | none | 65 pass, 0 fail | 265 of 265 |
| 4 | 425 s | stopped after 6,125 s, 89,528 wires overused at 481,000 arcs | | | | | | | | | | |

Seed 3 misses `mem_clk` by 0.012 ns, every other clock meets (`eth_clk` 9.9%, `sensor_sclk`
7.6%). The path is still the fetch, but now across receive queues: channel 1's receive queue
valid at (57,28) runs through the fetch channel's multiplexer in the reader (74,25) into channel
3's pop and count at (99,28), eight LUTs and 5.68 ns of routing. The queues sit toward the reader
but spread over 40 columns, and the select multiplexer makes every queue's pop depend on every
queue's valid.

```
seed 3: ERROR: Max frequency for clock '$glbnet$mem_clk': 133.12 MHz (FAIL at 133.33 MHz)
clk-to-q  0.40  0.40 Source bridge.g_channel[1].rdata_near.pop_..._TRELLIS_FF_Q.Q   (bridge_credit_buffer.sv, receive side)
routing   1.76  2.15 Net ... (57,28) -> (74,25)
routing   1.23  4.70 Net bridge.reader.discard_none_next (74,25) -> (98,26)
setup     0.00  7.51 Source ..._TRELLIS_FF.DI                                        (channel 3 receive count)
1.84 ns logic, 5.68 ns routing
```

**Fix, for run V.** The fetch channel is also held one-hot, and each channel's take is formed
from its own select bit, `discard_none`, its own valid and the shared `fetch_open`, so no queue's
pop depends on another queue (b217705).

Seeds 1 and 2 were in the congested state (about 175,000 wires overused after 67 minutes of
routing, against 31,119 for seed 3 at 1,723 s) and were stopped to free cores for run V. Seed 4
was still converging when it was stopped for the same reason after 102 minutes of routing.

## Run V: one-hot fetch select, `make seeds` at b217705

Run U's RTL with the one-hot fetch select (b217705). `make seeds` at b217705 (netlist SHA-256
55680b3e...), beside run U's last seeds and two CI runs (load 4 to 21 on 15 cores).

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 529 s | stopped after 4,686 s, 148,509 wires overused at 348,000 arcs | | | | | | | | | | |
| 2 | 493 s | stopped after 4,800 s, 190,296 wires overused at 284,000 arcs | | | | | | | | | | |
| 3 | 383 s | stopped after 4,895 s, 158,560 wires overused at 344,000 arcs | | | | | | | | | | |
| 4 | 337 s | routed in 4,811 s | 129.43 | **102.23** | 75.18 | 141.54 | 282.73 | 149.48 | 204.92 | none | 66 pass, 0 fail | 265 of 265 |

Seed 4's path no longer crosses from one receive queue to another. It runs from channel 1's
receive queue at (51,26) to logic at (20,78) and back to `discard_none` of channel 1 at (51,29),
with 8.67 ns of routing in three LUTs:

```
seed 4: ERROR: Max frequency for clock '$glbnet$mem_clk': 102.23 MHz (FAIL at 133.33 MHz)
clk-to-q  0.40  0.40 Source bridge.g_channel[1].rdata_near.pop_..._TRELLIS_FF_Q.Q   (receive queue valid)
routing   3.71  4.86 Net bridge.g_channel[1].rdata_near.pop (51,29) -> (20,78)
routing   3.75  9.78 Net bridge.reader.discard_none_next[2] (20,78) -> (51,29)
setup     0.00  9.78 Source ..._TRELLIS_FF_Q.DI                                       (discard_none, bridge_reader.sv)
1.12 ns logic, 8.67 ns routing
```

**Cause and fix.** Since a4826fe `discard_none` and its exact offer copy were two kept flops on
one next-state signal, so the logic that forms it (the drop of a word, the discard count tests)
served both, and the placer put it beside the copy at the channel end. The offers now take
`discard_none` a clock late through a plain flop behind it (4dfa330), which is safe because it
falls only in an abort. Seeds 1 to 3 were in the congested state after 78 to 82 minutes of
routing and were stopped when seed 4 had shown the cause.

## Run W: late offer copy, `make seeds` at 4dfa330

Run V's RTL with the offer copy of `discard_none` a clock late (4dfa330, the RTL of main).
`make seeds` at 4dfa330 (netlist SHA-256 e4d8a9b1..., the kept-copy check passing: 888 kept
flops, each with its twin), beside CI (load up to 23 on 15 cores, then about 4).

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 697 s | routed in 2,157 s | 130.92 | **126.98** | 77.69 | 156.37 | 344.59 | 160.59 | 231.00 | none | 66 pass, 0 fail | 265 of 265 |
| 2 | | stopped at the end of the run, 181,556 wires overused at 281,000 arcs after 2,325 s; run again alone, stopped after 2,632 s with 182,871 at 266,000 arcs | | | | | | | | | | |
| 3 | | stopped at the end of the run, 125,209 wires overused at 371,000 arcs after 2,283 s; run again alone, stopped after 2,574 s with 132,088 at 348,000 arcs | | | | | | | | | | |
| 4 | 650 s | routed in 2,373 s | 128.52 | 141.54 | 72.26 | 152.60 | 398.09 | 150.22 | 251.00 | none | 66 pass, 0 fail | 265 of 265 |

Seed 4, the committed seed, meets every clock with hold clean (`pnr: 7 of 7 clocks met, 0 hold
violations`), the first routed seed to do so since run N: `mem_clk` keeps 6.2%, `sensor_sclk`
7.1%, `eth_clk` 22%. Seed 1 misses `mem_clk` on the fetch, from the registered core FIFO reset
through `fetch_open` into channel 3's receive count, eight LUTs and 6.04 ns of routing:

```
seed 4: Info: Max frequency for clock '$glbnet$mem_clk': 141.54 MHz (PASS at 133.33 MHz)
seed 1: ERROR: Max frequency for clock '$glbnet$mem_clk': 126.98 MHz (FAIL at 133.33 MHz)
clk-to-q  0.40  0.40 Source bridge.core_in_reset_TRELLIS_FF_Q.Q                  (frame_bridge.sv, core FIFO reset, registered)
routing   1.23  4.40 Net ... (74,20) -> (90,21)
setup     0.00  7.88 Source bridge.reader.g_issue_copies[3].discard_flag_...DI      (channel 3 receive queue count)
1.84 ns logic, 6.04 ns routing
```

The release asks for a second seed of the four to meet every clock, which this run has not given:
seed 1 misses by 0.38 ns, and seeds 2 and 3 did not finish. To see whether the load had held
them back, seeds 2 and 3 were routed again from the same netlist on a machine at a load of 3 to
13. They went the same way (table), so these two placements are congested in themselves.

## Run X: per-queue fetch and drop gates, `make seeds` at 1c3d315

Each receive queue pops on a fetch gate and a drop gate of its own, flops formed a clock ahead
(review row D22), with a four-entry word buffer. Same floorplan as before (multipliers only).
The machine ran runs X and XL side by side, the full-frame tests and, for the first 40 minutes,
two seeds of run W (load 13 to 29).

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 324 s | routed in 3,809 s | 128.55 | **129.22** | 78.51 | 135.10 | 279.49 | 143.99 | 243.90 | none | 65 pass, 0 fail | 265 of 265 |
| 2 | 473 s | stopped after 2,500 s, 192,780 wires overused at 220,000 arcs | | | | | | | | | | |
| 3 | 441 s | stopped after 2,531 s, 96,545 wires overused at 442,000 arcs | | | | | | | | | | |
| 4 | 465 s | routed in 2,678 s | 128.88 | **130.77** | 77.29 | 135.50 | 317.76 | 149.84 | 229.36 | none | 65 pass, 0 fail | 265 of 265 |

No worst path pops a queue across the reader any more. Seed 1 ends in the word buffer's write
enable, from a fetch gate through the OR of the four takes into 128 entry flops (five LUTs, 6.45
ns of routing); seed 4 in a fetch gate's next value, from `aborting` through `discard_none_next`
(four LUTs, 6.71 ns of routing). Both are flop-to-flop paths that the placer stretched across
the reader. The crossing check now lists the mem reset's three bits as one group (65 groups, 66
before); the bits checked are the same.

```
seed 1: clk-to-q 0.40 0.40 Source bridge.reader.fetch_take_LUT4_Z_3_D_TRELLIS_FF_Q.Q   (fetch_go)
        setup    0.00 7.74 Source bridge.reader.word_buffer.entry_TRELLIS_FF_Q_81.CE
seed 4: clk-to-q 0.40 0.40 Source bridge.reader.aborting_TRELLIS_FF_Q.Q
        setup    0.00 7.65 Source bridge.reader.fetch_take_LUT4_Z_3_D_TRELLIS_FF_Q_1.DI  (fetch_go)
```

## Run XL: the peak lanes' list blocks bound, `make seeds` at 1c3d315

Run X's netlist with `FLOORPLAN="multipliers lists"`, which also binds each peak lane's 16 list
blocks to one half of block RAM row 70 or 82 (`flow/floorplan.py`). Runs E1 and H had put most
of the routing congestion on the peak lanes' list nets, and run F had bound them before, which
then cost `eth_clk` and `core_clk` on paths that were re-timed later. Run alongside run X.

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 327 s | routed in 2,851 s | 128.77 | 140.98 | 76.11 | 135.37 | 316.86 | 148.21 | 204.37 | none | 65 pass, 0 fail | 265 of 265 |
| 2 | 446 s | routed in 3,396 s | 126.94 | 137.53 | 73.82 | 129.95 | 286.86 | 138.26 | 197.16 | none | 65 pass, 0 fail | 265 of 265 |
| 3 | 476 s | routed in 2,397 s | 128.24 | 134.84 | 75.15 | 126.45 | 345.42 | 158.23 | 218.20 | none | 65 pass, 0 fail | 265 of 265 |
| 4 | 497 s | routed in 2,851 s | 120.69 | 137.02 | 74.05 | **124.91** | 284.74 | 144.01 | 217.01 | none | 65 pass, 0 fail | 265 of 265 |

All four seeds routed, in 40 to 57 minutes of routing under a load of 13 to 29, and seeds 1 to 3
meet every clock. After 1,570 to 1,750 s of routing the four seeds had 29,479 to 70,243 wires overused
against 48,453 to 196,886 in run X at the same time. Seed 4 misses `eth_clk` by 0.005 ns, and seed 3 meets it by
0.09 ns, both on the same path of the MAC: from the byte count through its 11-bit compare into
the sequencer's state, eight LUTs with 5.9 to 6.0 ns of routing, the logic spread over 18 rows.

```
seed 4: ERROR: Max frequency for clock '$glbnet$eth_clk': 124.91 MHz (FAIL at 125.00 MHz)
        clk-to-q 0.40 0.40 Source profile_out.stream.mac.data_due_LUT4_C_D_LUT4_C_A_TRELLIS_FF_Q_2.Q  (profile_mac.sv, sequencer)
        routing  1.43 4.91 Net ... (107,42) -> (109,24)
        setup    0.00 8.01 Source profile_out.rx_link_ok_LUT4_C_A_TRELLIS_FF_Q.DI                   (sequencer state)
        2.02 ns logic, 5.99 ns routing
```

Binding the list blocks is the default from b26bbe8 on. 86ea87b set the MAC's state ends from a
flop a clock ahead, and run Z took it out again.

## Run Y: core FIFO reset fixes, list blocks bound, `make seeds` at a598a28

a598a28 adds the reader's fixes for core FIFO resets around a frame end (review row D23) to run
XL's RTL: two flops at the core FIFO, a frame-open flag and a four-bit wait for the receive
queues. `make seeds` with `FLOORPLAN="multipliers lists"` (netlist SHA-256 f709f05b..., kept-copy
check 888 of 888), beside CI and the full-frame tests for part of the time (load 7 to 34).

| Seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 577 s | routed in 3,927 s | 127.10 | 138.83 | 77.56 | 134.35 | 349.90 | 125.94 | 265.32 | none | 65 pass, 0 fail | 265 of 265 |
| 2 | 508 s | routed in 3,365 s | 132.35 | **132.91** | 73.80 | 126.25 | 368.87 | 142.57 | 241.20 | none | 65 pass, 0 fail | 265 of 265 |
| 3 | 411 s | routed in 2,127 s | 130.33 | 139.82 | 78.74 | 125.19 | 322.27 | 144.74 | 240.79 | none | 65 pass, 0 fail | 265 of 265 |
| 4 | 640 s | routed in 2,622 s | 128.06 | 139.28 | 80.01 | 139.78 | 413.91 | 151.13 | 225.33 | none | 65 pass, 0 fail | 265 of 265 |

All four seeds routed, within 66 minutes of routing, and seeds 1, 3 and 4 meet every clock with
hold clean (`pnr: 7 of 7 clocks met, 0 hold violations`). Seed 1 and 2 routed in the clocks when
CI shared the machine, and their routing slowed by up to twenty times then. Seed 3 keeps only
0.15% on `eth_clk`, on run XL's MAC path. Seed 2 misses `mem_clk` by 0.024 ns inside SDRAM
channel d: the placer put the channel's write buffer blocks at column 19, 90 columns from the
channel, and the buffer's read enable crosses the die:

```
seed 2: ERROR: Max frequency for clock '$glbnet$mem_clk': 132.91 MHz (FAIL at 133.33 MHz)
        clk-to-q 0.40 0.40 Source channel_d.channel.wf_rd_en_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_B_TRELLIS_FF_Q.Q
        routing  3.74 7.27 Net channel_d.channel.wf_push_LUT4_Z_D[2] (109,45) -> (19,46)
        setup    0.26 7.52 Source channel_d.channel.write_buffer.mem.0.0.CEB
        1.37 ns logic, 6.15 ns routing
```

On seed 4 the same blocks sit at columns 96 and 102. 8fbb2e9 bound each channel's three buffer
blocks to the free block RAM sites nearest its pins (run ZB), which did not help, and was taken
out again.

## Run Z: the MAC's state ends from a flop, `make seeds` at b26bbe8

b26bbe8 adds to run Y's RTL the MAC's state-end flag, set a clock ahead from the byte count
(run XL's `eth_clk` path), and makes the list binding the default. Run ZB is the same netlist
(SHA-256 7208c191... for both) with each SDRAM channel's three buffer blocks also bound to the
free block RAM sites nearest its pins (8fbb2e9), for run Y seed 2's miss. Both ran side by side,
with the full-frame tests (load 7 to 18).

| Run, seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` | `eth_rx_clk` | `host_clk` | `clk_ref_25` |
|---|---|---|---|---|---|---|---|---|---|
| Z1 | 432 s | routed in 2,485 s | 139.45 | **132.66** | 76.82 | 125.44 | 366.70 | 132.47 | 199.20 |
| Z2 | 438 s | routed in 2,536 s | 136.52 | **120.18** | 75.20 | 163.43 | 331.79 | 141.58 | 216.83 |
| Z3 | 496 s | routed in 2,139 s | 135.39 | **126.89** | 74.39 | 143.70 | 330.14 | 133.67 | 220.12 |
| Z4 | 314 s | routed in 1,868 s | 132.01 | **132.47** | 73.92 | 126.18 | 382.56 | 144.61 | 201.94 |
| ZB1 | 402 s | routed in 2,247 s | 123.17 | **132.43** | 74.99 | 137.78 | 369.69 | 140.06 | 227.22 |
| ZB2 | 385 s | routed in 2,208 s | 124.66 | **129.74** | 81.80 | 126.63 | 329.92 | 146.67 | 252.21 |
| ZB3 | 384 s | routed in 2,171 s | 139.82 | **117.58** | 77.83 | 126.12 | 369.69 | 144.30 | 261.99 |
| ZB4 | 339 s | routed in 2,617 s | 145.94 | **129.55** | 77.56 | 130.45 | 268.82 | 146.54 | 235.85 |

Every seed of both runs routed, in 31 to 44 minutes, hold clean, crossings 65 of 65 and I/O
registers 265 of 265, and every seed missed `mem_clk`. Z2, Z3, Z4 and ZB3 end in the core FIFO's
registered full flag, from its reset handshake through the push and the next Gray pointer into
the full compare, ten LUTs within a few tiles (2.19 ns of logic, 5.35 to 6.31 ns of routing). Z1
ends in channel d's read FIFO enable, ZB1 in write queue 0's pop into its head buffer enables,
ZB2 in the link state into the sensor FIFO's reset handshake. `eth_clk` did not gain either: Z4
keeps 0.9% on a new MAC path (state through `in_frame` into the datagram count's enable).

```
Z4: ERROR: Max frequency for clock '$glbnet$mem_clk': 132.47 MHz (FAIL at 133.33 MHz)
    clk-to-q 0.40 0.40 Source core_fifo.wr_side.req_TRELLIS_FF_Q.Q
    setup    0.00 7.55 Source core_fifo.wr_full_TRELLIS_FF_Q.DI
    2.19 ns logic, 5.35 ns routing
```

The MAC change touched only `eth_clk` logic, so the `mem_clk` losses are placement differences on
a changed netlist, which shows how little margin the mem domain keeps. Both changes were taken out
again (2b68bda), so main has run Y's RTL (a598a28, the same netlist SHA-256 f709f05b... from a
fresh synthesis) and run Y's floorplan, now the default. Runs Z and ZB were not repeated with
other seeds.

## Runs AA and AB: flags from flops ahead of the late pops, buffer blocks bound, `make seeds` at 7f27f2a

7f27f2a takes the fixes that the runs up to ZB named. The async FIFO's full flag compares both
the write pointer and the pointer plus one (a new flop) with the read pointer, so the push only
selects. The SDRAM channel's write and read buffers keep their stored-word flags in flops. The
write queue keeps its head entry's kind decoded in flops. `bridge_buffer` forms every flag for
both outcomes of the consumer's pop. The MAC takes its state ends from a flop set a clock ahead
(as in run Z) and feeds the FCS from the shift registers directly. Run AA also binds each SDRAM
channel's buffer blocks and the profile buffer's 16 blocks to the free block RAM sites nearest
their pins; run AB is the same netlist with only the multipliers and lists bound. Both ran side by
side, with top-level tests and helpers' simulations (load 14 to 28).

| Run, seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` |
|---|---|---|---|---|---|---|
| AA1 | 613 s | routed in 2,701 s | 130.57 | **120.47** | 82.39 | 143.39 |
| AA2 | 574 s | routed in 2,705 s | 125.75 | **128.35** | 81.11 | 128.92 |
| AA3 | 559 s | routed in 2,632 s | 128.98 | 135.91 | 83.58 | 164.15 |
| AA4 | 705 s | routed in 2,498 s | 122.65 | **125.06** | 78.11 | 159.41 |
| AB1 | 587 s | routed in 2,704 s | 120.21 | **127.45** | 76.21 | 140.27 |
| AB2 | 768 s | routed in 2,217 s | 131.03 | 135.34 | 74.84 | 128.62 |
| AB3 | 632 s | routed in 2,961 s | 129.28 | **131.87** | 76.69 | 140.49 |
| AB4 | 684 s | routed in 2,583 s | 125.80 | **132.87** | 72.75 | 137.65 |

Every seed routed with hold clean, crossings 65 of 65 and I/O registers 265 of 265, and only AA3
and AB2 meet every clock, so both runs are worse than run Y for `mem_clk`. The new head-kind flags
of the write queue did it: they put the queue block RAM's output, 4.26 ns after the clock, through
up to three LUTs, and that path is the worst `mem_clk` path of six seeds of eight (AA1, AA3 and
AB1 to AB4, 7.36 to 8.30 ns). None of the paths that ended runs Y to ZB (core FIFO full flag, SDRAM buffer
enable, write queue pop into the head buffer) came back. AA2 ends in the mem reset into channel d's
input registers (7.79 ns), AA4 in the input slice's loop through the writer's decode, now with
2.06 and 1.70 ns hops between the slice beside the sensor FIFO and the writer.

```
AA1: ERROR: Max frequency for clock '$glbnet$mem_clk': 120.47 MHz (FAIL at 133.33 MHz)
     clk-to-q 4.26 4.26 Source bridge.g_channel[2].write_queue.queue_ram.mem.0.0.DOB15
     routing  1.79 6.05 Net bridge.g_channel[2].write_queue.mem_q[33] (26,46) -> (25,54)
     setup    0.00 8.30 Source bridge.g_channel[2].write_queue.pop_LUT4_Z_C_LUT4_Z_C_TRELLIS_FF_Q.DI
```

The profile buffer binding is what lifted `eth_clk`: with the 16 blocks next to the RGMII pins the
MAC no longer spreads along block RAM row 46, and AA keeps 3.1 to 31.3% (143 to 164 MHz on three
seeds) against 2.9 to 12.4% for AB. The SDRAM buffer binding shows no effect of its own. 3e7ee7a
puts the write queue back to a598a28's decode, keeps the other changes and the profile binding,
and leaves the SDRAM buffers to the placer.

## Runs AC and AD: the write queue back to its decode, profile buffer bound, `make seeds` at 3e7ee7a

3e7ee7a is 7f27f2a with the write queue's head-kind flags taken out again. Run AC binds the
multipliers, the lists and the profile buffer; run AD also binds the SDRAM buffers. Both ran side
by side with the full-frame tests, coverage and helpers' simulations (load 16 to 24).

| Run, seed | SA refinement | Routing | `sensor_sclk` | `mem_clk` | `core_clk` | `eth_clk` |
|---|---|---|---|---|---|---|
| AC1 | 485 s | routed in 2,364 s | 123.12 | **124.12** | 76.72 | 138.20 |
| AC2 | 402 s | routed in 2,552 s | 129.63 | **118.64** | 74.18 | **124.89** |
| AC3 | 514 s | routed in 2,191 s | 125.20 | **132.43** | 77.05 | 151.01 |
| AC4 | 463 s | routed in 2,383 s | **119.55** | **125.02** | 77.29 | 129.89 |
| AD1 | 506 s | routed in 1,939 s | **118.05** | **117.67** | 85.14 | 139.18 |
| AD2 | 426 s | routed in 2,370 s | 121.08 | 133.98 | 79.83 | 145.03 |
| AD3 | 325 s | routed in 2,522 s | 131.42 | **132.19** | 78.14 | 147.93 |
| AD4 | 410 s | routed in 2,455 s | 123.47 | **129.72** | 78.97 | 133.32 |

Every seed routed, hold clean, and only AD2 meets every clock. The `mem_clk` paths are spread
over four families, none new: a write queue's pop into its head buffer enables (AC1, AD1, AD2,
AD4, 7.46 to 8.50 ns, the path that the head-kind flags had been meant to cut), the mem reset into
channel d's input registers (AC3, AD3, 7.55 and 7.56 ns), the sensor FIFO's reset handshake into
its output entries (AC4) and channel b's settle flag into the write buffer push (AC2, 8.43 ns).
With the profile buffer bound `eth_clk` keeps 3.9 to 20.8% on seven of the eight seeds, but AC2
misses it by 0.01 ns on the MAC's state through its sequencer into the register ahead of TX_CTL.

Runs AA to AD route worse than run Y on the committed seed and one other, which is the release
rule, so 5319649 puts `rtl/` back to a598a28 (two comments differ, the netlist does not) and the
floorplan default back to the multipliers and the lists. The profile and SDRAM buffer bindings
stay as the optional parts `profile` and `buffers` of `flow/floorplan.py`.

## Run AE: the line width, first try

Run AE placed and routed the width RTL of 9963174 with the release flow (`make synth`, then
`make pnr` on seeds 1, 2 and 4 side by side, floorplan `multipliers lists`, which now binds 92
lane blocks), on a clean checkout. The netlist has 34,063 LUT4, 10,616 CCU2C, 58,923 flops, 180
block RAMs and 133 multipliers, and packs to 60,493 TRELLIS_COMB (72%) and 58,418 TRELLIS_FF
(69%). The machine was shared with two long simulations, the four-state run and a CI run, at a
load of 4 to 35.

| Seed | SA refinement | Placer estimate `mem_clk` / `sensor_sclk` / `eth_clk` / `core_clk` (MHz) | Routing when stopped |
|---|---|---|---|
| 1 | 679 s | 81.47 / 71.06 / 117.83 / 53.39 | 85,561 wires overused at 836,000 arcs, after 12,035 s |
| 2 | 950 s | 86.60 / 81.09 / 98.90 / 56.75 | 30,050 overused at 960,000 arcs, after 11,849 s |
| 4 | 1,268 s | 87.24 / 80.17 / 109.06 / 51.40 | 51,198 overused at 912,000 arcs, after 11,480 s |

```
Info:     912000 |   260764     642741 |  305   685 |     51198|      21.36   11480.25|
Info: 	              DP16KD:     180/    208    86%
Info: 	          MULT18X18D:     133/    156    85%
```

All three were stopped after more than three hours of routing, to free the machine for the test
runs. None routed, so this run gives no timing. The release netlist routed in 1,132 to 1,658 s.
The placer's `mem_clk` estimates are in the range of earlier runs that routed, so we read the
cause as routing demand rather than the placement of the memory side. Router1 still had 30,000
to 86,000 wires overused, and on seed 4 the overuse had fallen only from 82,704 to 51,198 over
the last 96 minutes. The likely causes, not yet separated, are the 9,932 new flops of the lanes' hold
stages and width units in block RAM rows 70 and 82, whose half rows are now 23 of 26 sites
full, and the wider list and pending words. The next runs must take these one at a time, with
the congestion map, on an idle machine.

## Run AF: where the width netlist congests, `multipliers lists profile` and a lane-quarter floorplan

Run AF placed the same width netlist as run AE (9963174) on a clean checkout, one core a run,
beside CI runs (load 4 to 33), to find where the routing demand lies rather than to route it.
Every run was stopped; none routed. "Overused" is nextpnr's count of wires with more than one net
at the last progress line before the stop.

| Run | Seed | Floorplan | Placer, router | Placement | Last progress line |
|---|---|---|---|---|---|
| af1nl | 1 | multipliers | static, router1 | SA 1,434 s | 156,425 overused at 270,000 arcs |
| af1r2 | 1 | multipliers lists | static, router2 | SA 1,035 s | iteration 9: 36,593 overused |
| af2r2 | 2 | multipliers lists | static, router2 | SA 1,490 s | iteration 12: 26,520 overused |
| af1r2p, g1 | 1 | multipliers lists profile | static, router2 | SA 1,411 s | iteration 12: 20,671 overused, flat from iteration 9 (20,816) |
| g2 | 1 | multipliers lists profile | HeAP, density 0.7, router1 | SA 1,621 s | 144,800 overused at 313,000 arcs |
| g3 | 1 | multipliers lists profile | HeAP, density 0.7, router2 | SA 1,686 s | iteration 9: 25,083 overused |
| q1 | 1 | multipliers quarters profile | static, router1 | SA 1,196 s | **routed** after 9,479 s of routing: `mem_clk` 124.22 MHz against 133.33 (missed by 0.55 ns), `sensor_sclk` 120.92, `eth_clk` 131.58, `core_clk` 72.59, 0 hold violations |
| q2 | 2 | multipliers quarters profile | static, router1 | SA 1,155 s | 29,748 overused at 925,000 arcs after 10,023 s, stopped unfinished |
| q3 | 1 | multipliers quarters profile | static, router2 | SA 1,333 s | iteration 10: 18,084 overused, iteration 15: 22,360 |

For comparison, run AE's seeds stood at 138,069 to 161,543 overused at 374,000 arcs of router1.
Router2 falls fast and then stalls at about 20,000, as it stalled on release 1.0 without the
multipliers bound. Lower placement density (HeAP at 0.7) does not help, and without the list
blocks bound router1 is worse, as in run XL.

Run g1 wrote router2's congestion heatmaps (`--router2-heatmap`), summarized by
`scripts/heatmap_summary.py`, iteration 2:

```
iteration 2: overuse 128805 over 128 x 97 tiles
tile rows y with the most overuse: 81 (2760), 71 (2684), 72 (2572), 83 (2487), 80 (2479), 69 (2382), 35 (2281), 70 (2219)
nets grouped to depth 3, share of 146276:
   32.4%  core.u_back.g_lane[]
   16.2%  core.u_front.g_deriv[]
   13.4%  core.u_front.g_eigen[]
nets grouped to depth 5, share of 146276:
    7.2%  core.u_back.g_lane[].u_lane.list_rd_data[]
    6.4%  core.u_back.g_lane[].u_lane.u_width
    3.8%  core.u_front.g_deriv[].u_deriv.horz_product[][]
    3.8%  core.u_back.g_lane[].u_lane.write_list[]
    2.8%  core.u_back.g_lane[].u_lane.solve_rd_en[]
    2.7%  core.u_back.g_lane[].u_lane.hold[]
```

The overuse sits in the tile rows of block RAM rows 70 and 82 and the rows next to them, where
the four peak lanes keep their 92 list, pending and table blocks, and a third of it is on the
peak lanes' own nets: the two list banks' read data into the insert, the written list back to
both banks, the solver's read enable into every list block, the hold stages that carry the
decision beside the width unit, and the width unit itself. The front's rows (DSP row 34) come
next, as they did on release 1.0, which routed.

The part `quarters` of `flow/floorplan.py` (not the default) puts lane j's blocks in the j-th
quarter of both rows, list bank 0 and the pending word in row 70 and the tables and list bank 1
in row 82, as the derivative lanes take the j-th quarter of the DSP rows. It shortened the
annealed wire length on seed 1 (693,478 against 725,971 at SA iteration 25) and lowered the
overuse by a tenth to a sixth at the same point of routing (router1 123,985 and 133,319 at
374,000 arcs against run AE's 138,069 to 161,543; router2 18,084 at iteration 10 against
20,477), which is not enough.

The remaining cause is the lanes' wiring within their rows: each
lane's list entry grew with the width, and the list is read from two banks, merged and written
back to both every clock in the same few tiles, beside the width unit and the 13 hold stages of
the whole decision. The next step is in the RTL, with the congestion map of each try:
the hold stages carrying only what the write stage needs (or kept in a small memory rather than
flops), the list read and write through one bank's width rather than two, and the solver's read
enable registered per bank near its blocks.

## Run AG: the release run of the line width with the three repairs, `make release` at 205d42f

`make release` on a clean clone of 205d42f, whose RTL is the width RTL of run AF with the three
repairs of review rows D25 to D27 (the live queue trimmed when the mode turns live, the row-end
word in the sensor deskew, `DIFFRESISTOR=100` on the sensor pairs), and whose default floorplan is
`multipliers quarters profile`, the floorplan of run AF's routed seed. The four seeds ran side by
side after synthesis (291 s, netlist SHA-256 bde26504...), beside the full-frame tests, the
whole-store replay, the netlist smoke test, coverage and two CI runs (load 7 to 16).

| Seed | Placement (SA) | Routing | Result |
|---|---|---|---|
| 1 | 716 s | routed, router1 3,300 s | `mem_clk` 126.53 MHz (**-0.40 ns**), `sensor_sclk` 107.93 MHz (**-0.93 ns**), `core_clk` 70.22, `eth_clk` 139.31, no hold violation, crossings 67 of 67, I/O registers 265 of 265, 18 of 18 sensor pairs with `DIFFRESISTOR 100` in the bitstream config |
| 2 | 512 s | routed, router1 5,904 s | `mem_clk` 122.85 MHz (**-0.64 ns**), `sensor_sclk` 98.98 MHz (**-1.77 ns**), `core_clk` 72.23, `eth_clk` 140.86, no hold violation, crossings 67 of 67, I/O registers 265 of 265, 18 of 18 sensor pairs terminated |
| 3 | 535 s | routed, router1 5,519 s | `mem_clk` 125.33 MHz (**-0.48 ns**), `sensor_sclk` 113.97 MHz (**-0.44 ns**), `core_clk` 65.50, `eth_clk` 145.50, no hold violation, crossings 67 of 67, I/O registers 265 of 265, 18 of 18 sensor pairs terminated |
| 4 (committed) | 600 s | routed, router1 6,414 s | `mem_clk` 115.54 MHz (**-1.15 ns**), `sensor_sclk` 123.76, `core_clk` 72.95, `eth_clk` 135.63, no hold violation, crossings 67 of 67, I/O registers 265 of 265, 18 of 18 sensor pairs terminated; bitstream packed |

All four seeds routed, in 3,300 to 6,414 s of router1, where run AF routed one seed of two in
9,479 s, and none meets every clock, so `make release` ends in FAIL ("committed seed 4 not clean,
0 of 4 seeds clean") after 8,080 s. Every seed meets `core_clk`, `eth_clk` and the slower clocks,
with no hold violation, every crossing group and every budgeted I/O register in place, and the
termination on all 18 sensor pairs.

The worst paths, read from each seed's `nextpnr.log` (cell names traced to RTL lines through the
`src` attributes of `routed.json`):

| Seed | `sensor_sclk` | `mem_clk` |
|---|---|---|
| 1 | aligner sequencer flop at (28,16) into a lane's `next_target` at (5,45), 9.27 ns, 7.61 ns routing | sensor FIFO read enable from the read side at (51,9) through five LUTs into the block RAM's `CEB` at (10,22), 7.90 ns, 6.17 ns routing |
| 2 | the same aligner family, 10.10 ns, 8.34 ns routing | the mem reset: the `mem_reset` synchronizer's output flop at (68,11) through one inverter onto the `LSR` of 6,356 mem-domain flops, here channel c's precharge flag at (2,92) (reset removal), 8.14 ns, 7.28 ns routing |
| 3 | the same aligner family, 8.77 ns, 7.01 ns routing | the same mem reset net at (68,8) into channel d's settle flag at (119,6), 7.98 ns, 7.12 ns routing |
| 4 | met (8.08 ns, the same family) | write queue 3's pop through its `wack` into its head buffer's enable, 8.65 ns, 7.00 ns routing (the release 1.0 family of runs Z to AD) |

The aligner path starts at the sequencer (`sensor_aligner.sv` line 424, `pass` and `point`) and
ends in `next_target` (line 378) of a lane placed down the left edge; the aligner met 166.6 to
179.7 MHz out of context (`runs/sensor_rx_ooc.md`), so the miss is the spread of the 17 lanes'
logic beside their pins, tile rows 16 to 48. Two of the `mem_clk` paths are the mem domain's
reset net reaching a channel at the far corner of the die. (These two rows first read the source
flop's cell name, which Yosys derives from a neighbouring net, as the link monitor's `link_state`;
the `src` attribute of the flop in `routed.json` and the net's 6,356 `LSR` loads show the
`reset_sync` of `mem_rst_n`.)

```
Info: Max frequency for clock '$glbnet$sensor_sclk': 107.93 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock '$glbnet$mem_clk': 126.53 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock '$glbnet$core_clk': 70.22 MHz (PASS at 55.00 MHz)
Info: Max frequency for clock '$glbnet$eth_clk': 139.31 MHz (PASS at 125.00 MHz)
crossings: 67 passed, 0 failed
io_registers: 265 of 265 budgeted pins have every register in the I/O cell
PASS check_termination: 18 LVDS pairs with DIFFRESISTOR 100
```

The placement picture of seed 1 of run AG (replaced in `runs/` by run AH's below), in the colours
of the placement section above: the peak lanes (pink) fill the
lower third around block RAM rows 70 and 82, lane by lane in quarters, the Hessian front (orange)
the middle, and the sensor receiver (amber) and the frame bridge (dark blue) share the upper left
and middle, with the receiver reaching down the left edge to tile row 48.

The netlist smoke test of the release run stopped at the first width-table block, because the
netlist's DP16KD model took no initial contents. With INITVAL loaded in the x18 form (27496d8,
checked by `rom_check` on both width ROMs), `make netlist-smoke` on a clean clone of 27496d8
passes: `tb_top_live_basic` on the synthesized ROWS 16 netlist gives 4 profiles with widths equal
to the model's.

## Run AH: per-lane copies in the receiver, `make release` at fd72c9a

Cause, from run AG: the `sensor_sclk` path of seeds 1 to 3 ran from the aligner's sequencer
through one shared decode of `pass` and `point` (and the `next_point` adder) into every lane's
`next_target`, three long hops across the lanes spread beside the pins. Fix (fd72c9a, review row
D28): each lane keeps registered copies of `pass`, `point` and `plan_entry` and decodes its target
and its edge bookkeeping from them; each lane's move pulse reads only its own `at_target`; the
gearboxes' word select and the deskew lines' shift enable take per-lane copies like the pair load.
Out of context `sensor_link` went from 166.56 to 179.69 MHz to 175.22 to 186.99 MHz on four seeds
(`runs/sensor_rx_ooc.md`, step 23).

`make release` on a clean clone of fd72c9a, same floorplan and flow as run AG (`runs/release.md`):

| Seed | Placement (SA) | Routing | Result |
|---|---|---|---|
| 1 | 524 s | routed, router1 3,388 s | `sensor_sclk` 124.66 MHz, `mem_clk` 124.16 MHz (**-0.55 ns**), `core_clk` 64.61, `eth_clk` 132.01, no hold violation, crossings 67 of 67, I/O registers 265 of 265, 18 of 18 sensor pairs terminated |
| 2 | 364 s | routed, router1 3,537 s | `sensor_sclk` 130.48 MHz, `mem_clk` 126.79 MHz (**-0.39 ns**), `core_clk` 72.38, `eth_clk` 152.53, no hold violation, crossings 67 of 67, I/O registers 265 of 265, 18 of 18 terminated |
| 3 | 489 s | routed, router1 3,254 s | `sensor_sclk` 124.86 MHz, `mem_clk` 112.78 MHz (**-1.37 ns**), `core_clk` 69.66, `eth_clk` 146.33, no hold violation, crossings 67 of 67, I/O registers 265 of 265, 18 of 18 terminated |
| 4 (committed) | 594 s | routed, router1 3,201 s | `sensor_sclk` 121.27 MHz, `mem_clk` 120.55 MHz (**-0.80 ns**), `core_clk` 69.86, `eth_clk` 131.82, no hold violation, crossings 67 of 67, I/O registers 265 of 265, 18 of 18 terminated; bitstream packed |

`sensor_sclk` meets 120 MHz on all four seeds, where run AG met it on seed 4 only, and every seed
routes in under an hour of router1 (run AG: 3,300 to 6,414 s). `mem_clk` stays the one miss on
every seed; its best seed is 126.79 MHz (run AG: 126.53). The placer's estimates after annealing
were 86.76 to 97.34 MHz for `sensor_sclk` against run AG's 79.03 to 88.53.

Worst paths, read from each seed's `nextpnr.log`, with the source and sink flops traced to RTL
lines through the `src` attributes of `routed.json`:

| Seed | `sensor_sclk` | `mem_clk` |
|---|---|---|
| 1 | a lane's `at_target` flop (`sensor_aligner.sv` line 199) at (61,35) through the 17-lane AND into the sequencer (line 456) at (34,25), 8.02 ns, 6.37 ns routing | inside channel d, from one channel flop (`sdram_channel.sv` line 450) at (124,47) to another at (122,47), 8.05 ns, 6.40 ns routing |
| 2 | the same `at_target` family, (3,63) to (4,42), 7.66 ns, 6.01 ns routing | the mem reset net, from the `mem_reset` synchronizer at (54,8) through its inverter to the `LSR` of a channel c flop at (2,88), 7.89 ns, 7.03 ns routing |
| 3 | the same `at_target` family, (53,30) to (23,18), 8.00 ns, 6.35 ns routing | inside write queue 3 (`bridge_write_queue.sv` line 101), (63,45) to (61,50), 8.87 ns, 7.39 ns routing, the family of item 2 |
| 4 | the sensor domain's copy of `rx_enable` (`domain_link.sv` line 66) at (66,7) through `plan_first` and `word_load_d` into a lane's word-load copy at (16,9), 8.25 ns, 7.31 ns routing | the mem reset net, from the synchronizer at (82,12) to the `LSR` of a channel c flop at (2,89), 8.29 ns, 7.43 ns routing |

No path of any seed passes the decode of `pass` and `point`. What is left in `sensor_sclk` is
two single signals still gathered or fanned out across the lanes: the AND of the 17 `at_target`
flags into the sequencer, and the aligner's `enable` from the configuration link.

```
Info: Max frequency for clock '$glbnet$sensor_sclk': 121.27 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock '$glbnet$mem_clk': 120.55 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock '$glbnet$core_clk': 69.86 MHz (PASS at 55.00 MHz)
Info: Max frequency for clock '$glbnet$eth_clk': 131.82 MHz (PASS at 125.00 MHz)
crossings: 67 passed, 0 failed
io_registers: 265 of 265 budgeted pins have every register in the I/O cell
PASS check_termination: 18 LVDS pairs with DIFFRESISTOR 100
```

![placement, run AH seed 4](full_pnr_placement_ah.png)

Seed 4 of run AH, the committed seed, in the colours of the placement section above: the peak
lanes (pink) fill the lower third, the Hessian front (orange) the middle, and the sensor receiver
(amber) and the frame bridge (dark blue) the upper left and middle.

A second release run, with the lanes' `done` and `at_target` ANDs ending in flops (ST_MEASURE and
each move a clock longer; `sensor_units` and `sensor_aligner_eye` passed on it), was started 22
minutes before run AH ended and stopped after synthesis and 20 minutes of placement, once run AH
had met `sensor_sclk` on every seed. It is not in main and gave no timing figure.

## What comes next

0. Run AH (fd72c9a) meets `sensor_sclk` on all four seeds, with 1.1 to 8.7% to spare. Its worst
   `sensor_sclk` paths are the 17-lane AND of `at_target` into the sequencer (seeds 1 to 3), which
   a flop at the AND would take off the sequencer at the cost of a clock per move, and the aligner's
   `enable` from the configuration link into every lane's plan and word-load strobes (seed 4),
   which a registered copy in the aligner would shorten. `mem_clk` misses on all four seeds: the
   mem reset net (the `mem_reset` synchronizer's one flop through an inverter onto the `LSR` of
   6,356 flops) into a far channel on seeds 2 and 4 of run AH and 2 and 3 of run AG, which needs a
   reset synchronizer per channel, channel d's own flops (seed 1) and the write queue (seed 3),
   the family of item 2. Run AF's item follows.
1. The width netlist routes on one seed of two with the `quarters` floorplan and misses `mem_clk` by 0.55 ns (run AF). The peak lanes' list read, insert and write
   path, the hold stages and the width unit carry a third of the overuse in block RAM rows 70 and
   82, so the next change is to the lanes' RTL (run AF), measured each time with
   `--router2-heatmap` and `scripts/heatmap_summary.py` before a full router1 run. The items below
   are from release 1.0 and apply once the width netlist routes.
2. `mem_clk` margin. Run Y keeps 4.1 to 4.9% on three seeds and misses on the fourth, and every
   RTL change of runs Z to AD moved the worst path rather than removing it. The families seen on
   the 28 seeds of runs Y to AD are a write queue's pop into its head buffer enables, the core
   FIFO's full flag, the SDRAM buffer enables, the input slice's loop through the writer's decode,
   the mem reset's fan-out into channel d's input registers, and channel b's settle flag. Each is
   six to ten LUTs or one long hop, so the next step is to register them all in one change and
   to add the profile binding (which alone lifted `eth_clk` to 143 to 164 MHz on three seeds of
   run AA), rather than one path a round. The head-kind flags must not read the queue block RAM's
   output through logic (run AA).
3. `eth_clk` margin: run Y seed 3 keeps 0.15% on the MAC's count compare into the sequencer. With
   the profile buffer bound next to the RGMII pins (runs AA and AC) the MAC stays compact.
4. The sensor FIFO's block RAM output (run O seed 1, review row D18) did not reach the worst path
   of any seed of runs S to AD.
