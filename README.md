# kinabalu-proto

FPGA prototype of the line-extraction subsystem of a laser-triangulation profile-sensor ASIC,
on one Lattice LFE5U-85F, speed grade 8, CABGA756.

The design receives 2,048 x 128 frames of 10-bit pixels from the sensor head over 16 LVDS lanes
at 480 Mb/s, stores them in four x32 SDR SDRAM channels at 133.33 MHz, and runs a Steger-style
ridge detector at 55 MHz and four pixels a clock: seven-tap Gaussian-derivative Hessian,
eigen-direction by CORDIC, subpixel offset along the normal, and a ranking of up to four peaks per
column against the previous profile. Each 16 KiB profile leaves as 16 UDP datagrams over gigabit
RGMII. Registers sit behind a 60 MHz USB FIFO bridge.

The core is written as the ASIC team would write it, on generic SRAM, clock-gate and
clock-divider cells (`rtl/cells/asic`), and the FPGA wrappers (`rtl/cells/fpga`) map them to block
RAM and clock enables.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, generic cells, sensor receiver, frame bridge, SDRAM channels, core, profile output, host access, top level |
| `sim/ecp5/` | behavioural models of the ECP5 I/O primitives and PLL, for simulation only |
| `model/` | bit-exact NumPy model of the core, float64 reference, frame generator, datagram encoder |
| `tb/` | unit testbenches, verification models and the top-level testbench |
| `formal/murphi/` | Murphi models of the frame ring and the bridge's commit pipeline (`make model`) |
| `constraints/` | pin, bank and clock tables and the generated LPF |
| `flow/`, `scripts/` | synthesis and place-and-route scripts, checks |
| `doc/` | specification, interface, pin plan, clocks and resets, interface timing budgets (sensor link, SDRAM, RGMII, USB FIFO), review table |
| `runs/` | records of the runs that decided something |
| `tests/cases/` | generated test vectors (`model/gen_cases.py`) |

## Build and test

The test command is

    make test

It lints the RTL with Verilator, runs the model's pytest suite, the unit testbenches and the
top-level testbench, synthesizes the whole design with Yosys for the LFE5U-85F and packs it with
nextpnr-ecp5, checks the LPF against the pin, bank and clock tables, checks in the netlist that
every derivative multiplier takes its kernel from its own lane's registers, checks that no kept copy flop was merged into its original, and runs the
planted-fault check. `.ci/run` installs what it needs and calls it. The tools used are Yosys 0.69 with
`read_slang`, nextpnr-ecp5 and ecppack (Project Trellis), Verilator 5.046 and Python 3 with NumPy
and pytest.

Outside CI:

| Command | Does |
|---|---|
| `make pnr` | full-size place and route on the committed seed, 4 (`--placer static`, the multipliers and the peak-list block RAM bound by `flow/floorplan.py`, router1; in run Y the four seeds took 35 to 66 minutes of routing after 7 to 11 minutes of annealing), with the report summary, the routed crossing check, the I/O register check and the placement picture; it exits non-zero while a clock, a crossing or an I/O register fails |
| `make seeds` | seeds 1 to 4 side by side |
| `make release` | the four seeds and the bitstream pack |
| `make model` | the Murphi models of the frame ring and the bridge's commit pipeline, fifteen runs of at most five minutes each (rumur from apt) |
| `make full-frame` | the full-frame top-level tests at ROWS 128, side by side: capture of 409 frames and replay through the last slot, 16 link-loss cases, live latency over nine profiles (about 75 minutes on five cores, `runs/top_full_frame.md`) |
| `tb/top/planted_port_fault.sh` | plants a port that accepts in reset in a copy of the design and passes only if the port reset check fires (about 4 minutes) |
| `make io-registers-test` | the I/O register check on its fixture |
| `make coverage` | Verilator line coverage of `rtl/` over every simulated check of `tests/checks.txt`, in a clean copy of the tree, per unit and per file with the uncovered lines (`build/coverage/`, 45 to 65 minutes on three cores, `runs/coverage.md`) |
| `python3 model/accuracy.py` | the accuracy run |

`build/` is a scratch folder. Stages are redone when the content of their inputs changes.

## Status

Test results come from `make test` through `.ci/run` on a clean clone of commit 2b68bda with an
empty HOME: 69 checks passed, none failed, one known miss, in 24 min 29 s. Later commits change only the documentation and the run records, which
CI does not run. Place-and-route figures come from `make seeds` run Y (`runs/full_pnr.md`), made at
a598a28 with the peak-list block RAM bound. The RTL of main is that of a598a28 (a fresh synthesis
gives the same netlist, SHA-256 f709f05b...), and binding the list blocks is the floorplan's
default since b26bbe8, so `make seeds` on main repeats run Y. All four seeds routed; seeds 1, 3
and the committed seed 4 meet every clock with hold clean, seed 2 misses `mem_clk` by 0.024 ns.
Other figures name the run record in `runs/` that holds their command and report lines.

| Area | State | Figures, run |
|---|---|---|
| Accuracy, fixed point against float64 | met | 0.0031 px RMS against 0.05 px, 1,008 full-size frames on two generator seeds not used for tuning (`runs/accuracy.md`) |
| True line ranked first in reflection columns | met | 98.82% against 98% on the same untuned seeds (98.41% and 99.21%; 99.36% on the tuning seed); one half-run of 252 frames gives 97.67% (`runs/accuracy.md`) |
| Core against the model, bit for bit | met | all nine core cases, hessian front and line core, plain, stalled, cut-off and saturating input (`core_ref_*`, `core_front_units`, `core_back_units`) |
| Top level against the model, bit for bit | met in CI, one test outside CI fails | 30 top-level checks in CI at 16, 32 and 40 rows (one a listed known miss): live mode, replay, stalls, lane errors, link loss, clock drift, each domain reset alone in mid-traffic, host and PHY clock stops, a 100 Mb/s PHY, ring cases, the review's commit-pipeline races, the sensor FIFO overflow, registers, a whole trace record, and link loss by a stopped clock and a head swap. The whole 16-row and 40-row lists of `tb/top/run.sh` (48 tests, CI's among them) were run at ffa630f, whose RTL is that of 8acae85: 46 pass, `tb_top_registers_domains` fails (known issue 10), and `tb_top_live_wait` ran into the 900 s default time-out and passed when run again with a 3,600 s one (2,088 s) |
| Full frame size (ROWS 128) | met at a598a28, the current RTL | `make full-frame` at a598a28: 18 of 18 pass, 409 frames captured at 2,604.2 frames/s with every slot checked, replay at 839.2 frames/s through the last slot, 16 link-loss cases recovering in 554.7 to 988.3 us against 1 ms, live latency 1,665.4 us against 2 ms (`runs/top_full_frame.md`) |
| Host registers and trace at the top level | met | every register against its reset value and field rules, unmapped addresses, back-to-back commands, RXF# and TXE# withdrawn mid-command; 2,048-sample records compared bit for bit with the testbench's own probe record, re-arm, short pre-trigger and core reset during a capture (`runs/top_registers_trace.md`) |
| No transfer while in reset, first clock after each reset | met | port reset checks bound to every port between domains in every top-level test, both cell sets; a transfer in the first clock after each domain's reset ends (`tb_top_first_cycle_<domain>`); the planted port fault fires, run again on the RTL of 8acae85 (`runs/port_reset_checks.md`) |
| ASIC cell models against FPGA wrappers | met | identical profile streams at the top level in CI for live mode, link loss, a core reset and capture, live and replay, and in the core unit tests; the new registered dual-clock SRAM cell in `profile_store_tb` on both cell sets (`runs/top_ring_tests.md`, `runs/profile_tx_ooc.md`) |
| Line coverage of `rtl/` over the CI tests | met at e370c90, not re-run | 98.7% of 2,912 lines against 90% on the merged design of e370c90, 99.2% outside 18 lines excluded with their reasons (`make coverage`, `runs/coverage.md`); not run on the current RTL |
| Frame ring and commit pipeline model check | met | all fifteen `make model` runs pass within five minutes at 0d40232, five planted faults caught; the commit-pipeline model follows the bridge RTL of 2685182, with link loss bounded to five losses (three with the channels stepping apart) (`runs/murphi.md`) |
| Constraint check and planted faults | met | every port located with its I/O standard and every clock with its frequency; four planted faults caught, one in the LPF (`lpf_check`, `planted_faults`) |
| Out-of-context timing, a third above each clock | not met for the bridge | see the table below |
| Full-size place and route | met: all four seeds of run Y routed | Run Y (a598a28, list blocks bound): all four seeds routed in 35 to 66 minutes of routing, on a machine shared with CI and the full-frame tests (load 7 to 34); seed 4 uses 54,131 LUTs (65%), 48,229 flops (58%), 144 block RAMs (69%) and 113 multipliers (72%). With the multipliers bound alone (run X) two seeds of four still had 97,000 and 193,000 wires overused after 41 minutes; runs Z and ZB routed all eight seeds in 31 to 44 minutes. ecppack packs a routed seed into a bitstream, not loaded into a device (`runs/full_pnr.md`) |
| Routed timing, every clock | met on the committed seed and two others | run Y: seed 4 (committed) `mem_clk` 139.28 MHz against 133.33, `sensor_sclk` 128.06 against 120, `eth_clk` 139.78 against 125, `core_clk` 80.01 against 55; seed 1 `mem_clk` 138.83, `eth_clk` 134.35; seed 3 `mem_clk` 139.82, `eth_clk` 125.19; seed 2 misses `mem_clk` at 132.91 MHz (an SDRAM write buffer placed 90 columns from its channel); no hold violation on any seed. Runs Z and ZB, with a MAC change and then also the SDRAM buffers bound, missed `mem_clk` on all eight seeds and were taken out (`runs/full_pnr.md`) |
| Routed crossing check, full design | met | every routed seed of runs J to ZB: 65 or 66 crossing groups pass, none fail (runs X to ZB list the mem reset's three bits as one group) (`runs/full_pnr.md`, review row D10) |
| I/O registers in their I/O cells | met | 265 of 265 budgeted pins on every routed seed of runs J to ZB (`scripts/check_io_registers.py`, `runs/io_registers.md`) |
| Interface timing budgets | written | sensor link, SDRAM, RGMII and USB FIFO, each with its assumed figures marked (`doc/*_budget.rst`) |
| CI run time | 24 min 29 s on an otherwise idle machine (22 min 31 s at 2b8bb11) | clean clone of 2b68bda: 69 checks passed, none failed, one known miss |

Out-of-context results (nextpnr-ecp5 `--out-of-context --placer static`, seeds as listed):

| Unit | Aim | Fmax | LUT4 + CCU2C cells | EBR | MULT18X18D | Record |
|---|---|---|---|---|---|---|
| `hessian_front` (4 deriv + 4 eigen lanes) | 73 MHz | 89.2 / 84.3 MHz | 25,173 | 8 | 108 | `runs/hessian_front_ooc.md` |
| `peak_lane` x4 + `solve_rank` | 73 MHz | 101.9 MHz | 8,722 | 66 | 5 | `runs/line_core_back_ooc.md` |
| `sensor_link` (fabric behind the PHY) | 160 MHz | 171.85 / 171.20 / 171.20 / 171.70 MHz (5be65ee) | 6,081 + 687 | 0 | 0 | `runs/sensor_rx_ooc.md` |
| `frame_bridge` | 178 MHz | 160.4 / 149.8 MHz (b26bbe8, whose bridge is that of a598a28); best 173.3 / 171.2 MHz (1409585) | 4,517 + 413 | 6 | 0 | `runs/frame_bridge_ooc.md` |
| `sdram_channel` | 178 MHz | 194.4 / 196.5 / 195.2 / 197.1 MHz (102b425) | 658 + 82 | 3 | 0 | `runs/sdram_ooc.md` |
| `profile_tx` stream | 167 MHz (eth), 73 MHz (core) | 204.2 / 209.3, 189.6 / 216.7 MHz (ba11fcf) | 647 | 16 | 0 | `runs/profile_tx_ooc.md` |
| `host_bridge` + `regfile` | 80 MHz (host), 73 MHz (core) | 176.7 / 168.2, 153.3 / 153.8 MHz (before the USB pins moved into their I/O cells) | 1,136 | 0 | 0 | `runs/host_ooc.md` |
| `regfile` + `trace` | 73 MHz | 95.4 / 95.8 MHz | 1,449 | 29 | 0 | `runs/trace_ooc.md` |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. **One seed of four misses `mem_clk`, and the mem domain keeps little margin**: in run Y (a598a28, the current RTL and floorplan) seeds 1, 3 and the committed seed 4 meet every clock, which meets the release's rule of the committed seed and one other, but seed 2 misses `mem_clk` at 132.91 MHz (0.024 ns short) because the placer put SDRAM channel d's write buffer 90 columns from its channel. The same netlist with a change in the MAC alone (run Z) and with the SDRAM buffers also bound (run ZB) missed `mem_clk` on all eight seeds (117.58 to 132.66 MHz), mostly on the core FIFO's full flag (ten LUTs), so the result turns on placement. Runs O to W had taken the worst paths of the reader one by one (review rows D16 to D21), and run X made each receive queue pop on flops of its own (D22). Causes, fixes and excerpts are in `runs/full_pnr.md`, runs O to ZB, with the next steps.
2. **Slack below the 5% aim**: on run Y `mem_clk` keeps 4.1% (seed 1), 4.9% (seed 3) and 4.5% (seed 4), and `eth_clk` keeps 0.15% on seed 3, on the MAC's byte-count compare into its sequencer; run XL seed 4 missed `eth_clk` on that path by 0.005 ns. Setting the MAC's state ends from a flop a clock ahead (run Z) moved the path without a gain and was taken out. Every other clock keeps more than 5% on every seed of run Y.
3. **Routing time and load**: run Y routed all four seeds within 66 minutes of routing and about 11 minutes of annealing, inside the two-hour aim, but on a machine shared with CI and the full-frame tests (load 7 to 34; CI slowed routing by up to twenty times while it ran), so no figure from an idle machine exists. With the multipliers bound alone (run X), two seeds of four still had 97,000 and 193,000 wires overused after 41 minutes, and seeds 2 and 3 of run W went the same way when routed again at a low load. Binding each peak lane's list blocks to block RAM rows 70 and 82 is what made every seed of runs XL, Y, Z and ZB route. Binding the port flops to fixed sites made nextpnr abort in its annealing refinement and was not committed.
4. **The frame bridge misses its out-of-context aim**: 160.4 and 149.8 MHz on seeds 1 and 2 with the current reader (run 23 of `runs/frame_bridge_ooc.md`, b26bbe8) against 178 MHz; the best of twenty-three runs is 173.3 and 171.2 MHz (run 20). The remaining paths are a write queue's pop into its head buffer's enables (six LUTs), the reader's abort through the assembly and the output into the live queue's slot test, and the write queue's block RAM output into its head buffer. Seed spread on one netlist is up to 17 MHz and was not separated from the reader's added term.
5. **The `host_bridge` out-of-context harness no longer places**, because the USB registers now need their pads. The SDRAM channel meets its out-of-context aim again on all four seeds at 102b425 (194.4 to 197.1 MHz, `runs/sdram_ooc.md`); its pinned harness was not run with that RTL.
6. **Utilization is above the estimate**: 53,489 logic cells against 48,800 LUTs (run N), 144 EBR against 134. The receiver is about three times its 2,500-LUT estimate (per-lane boundary shifters, search and eye bookkeeping), the Hessian lanes 11% over, and the list entries are 59 bits instead of 48 (review row D2).
7. **Short frames**: back-to-back frames of 32 rows or fewer drop a profile by design, because the solver needs 16,384 core clocks a frame plus its pipeline (review row D1). `tb_top_capture_replay_rows32` fails for this reason and is kept as a listed known miss. Full-size frames have 49,000 clocks of margin.
8. **Release checks not yet run or not complete**: `make full-frame` passed 18 of 18 at a598a28, the current RTL. Line coverage was not measured again. The replay at full size reaches the last slot through one testbench write of the reader's next slot, so a replay counting from slot 0 to 408 on its own was not run. The smoke test on the synthesized netlist and the four-state Icarus run were not run (Icarus 13 does not parse several SystemVerilog constructs the RTL uses, such as `inside` and named assignment patterns). The bitstream has not been loaded into a device.
9. **Model-check limits**: the frame-ring model checks link loss, core reset and mem reset each alone, never together; the commit-pipeline model leaves out core and mem resets, metadata, abort groups and idle mode, bounds link loss to five losses (three with the channels stepping apart), and does not model the read buffers beside the reader (`rdata_near`, now credit-controlled), the core FIFO or the SDRAM channel's late read credit. The issue flops clearing in the abort clock, the registered dropped-frame count, the registered `abort_started`, the input slice's head copy, the offer copies (`discard_none` a clock late), the two-flop read take, the credit buffers and the one-hot fetch select are covered only by bench assertions (`runs/murphi.md`, review rows D21 and earlier).
10. **A top-level test outside CI fails**: `tb_top_registers_domains` expects a mem reset to clear `HOST_ERRORS`, as if the mem reset also reset the host domain. The reset plan (`doc/clocks_resets.rst`, Resets) resets the host domain only at power-on and when its clock stops, and the RTL follows it, so the test reads 2 where it expects 0. It fails the same way at 0d51608, before this round of changes. The other tests run by hand (the trace re-arm, short pre-trigger, settings and core-reset cases, the count-field test, four first-clock tests, ring relocation, the live wait, the weakness tests for `SENSOR_STATE`, the mem reset beside the PHY receive domain, the gap count and the replay-to-capture change, `tb_top_live_recovery`, `tb_top_mode_change_held_slot` and `tb_top_capture_live_replay`) pass at ffa630f, the live wait with a longer time-out than the default 900 s. `tb/top/planted_port_fault.sh` and `make full-frame` are also run by hand.
11. **Known weaknesses found by reading and probing**:
    - a stopped-clock or head-swap loss also costs the head's first frame after its training, because that frame starts before the link is up, and a loss late in a frame can cost the next frame in the same way; the specification's recovery rule allows it, but it is more than "only the partial frame" read literally (`runs/top_full_frame.md`);
    - recovery after a stopped clock or a head swap with 215 us of training is 988.3 us, 11.7 us inside 1 ms;
    - the reflection-first share varies with the scenes drawn: over all 504 frames of each untuned seed it is above 98%, but one half-run of 252 frames gives 97.67% (`runs/accuracy.md`);
    - the mem-reset tests pass only while the SDRAM model's refresh check falls in a favourable phase, because refresh stops during a mem reset (review row D3); SDRAM contents are lost on a mem reset;
    - the DP16KD simulation model (`rtl/cells/fpga/DP16KD.sv`) was written here from the primitive's pin list and covers only the modes the registered SRAM cell uses; its output register has not been checked against a vendor model or a device;
    - no committed test reaches the aligner's search cap, so the cap terms of the re-timed planning strobes are covered only by lockstep runs against the earlier aligner that are not in the repository (`runs/sensor_rx_ooc.md`);
    - the async FIFO's reset-handshake ordering guards a physical hazard that an RTL simulation cannot show, so removing it passes `async_fifo_tb`;
    - the sensor interface figures (DELAYF tap delay, eye width, jitter), the SDRAM board figures and most RGMII and USB FIFO figures are assumed and have not been measured; on the assumed figures the RGMII transmit skew is 0.1 ns outside the plain RGMII window at the PHY, `eth_txc` stays at 125 MHz while the PHY runs at 100 Mb/s, and the PHY must be strapped with transmit delay off and receive delay on (`doc/rgmii_budget.rst`);
    - the USB FIFO bridge writes a byte every other clock since its pins are registered in their I/O cells, so a trace record takes 5.2 ms to read;
    - 21 RTL lines were reached by no test at e370c90: the bridge reader's pick in the clock its current frame finishes, the aligner's slot-search failures and search cap, and three parking rules (`runs/coverage.md`);
    - the reader's rules for a core FIFO reset around a frame end (a frame starts when its first group is in the core FIFO, an abort counts the frame open there, and a head picked into an empty reader waits for every receive queue to fill once, review row D23) are checked by `core_reset_phase` and `core_reset_sweep` in the bridge testbench only; at the top level a core reset also returns `MEM_MODE` to idle, and no top-level test sweeps the reset's phase;
    - no bridge scenario reaches a read take in the clock before an abort, the one case in which the cleared `took_seen` matters, so that clear rests on reasoning and on a check that never fired (review row D19); the MAC's start in the first clock of a buffer reset is reached once, by a swept core reset in `profile_tx_tb`;
    - the kept-copy check asks a copy to have the same inputs as its original, so it would also fail on a copy written with its own, equivalent expression (it fails on run S's netlist, whose copy was a separate flop); it covers the bridge, the Hessian front, the aligner and the link only;
    - the kept per-lane and per-channel copy flops are written out as small processes in five places (aligner, link, reader, bridge, Hessian front) rather than as one shared cell.
12. **Not built**: the 8-bit line width per peak planned for a later release.
