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
| `make pnr` | full-size place and route on the committed seed, 4 (`--placer static`, multiplier floorplan, router1, 53 to 66 minutes in run N; in runs S to V a routed seed took 30 to 81 minutes of routing, and most seeds had not finished after 59 to 107 minutes), with the report summary, the routed crossing check, the I/O register check and the placement picture; it exits non-zero while a clock, a crossing or an I/O register fails |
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

Test results come from `make test` through `.ci/run` on a clean clone of commit 4dfa330 with an
empty HOME: 69 checks passed, none failed, one known miss, in 27 min 2 s on this machine's 15 cores, beside place-and-route jobs. Later commits change only the documentation and the run records, which CI
does not run. Place-and-route figures come from `make seeds` runs N to W (`runs/full_pnr.md`). Run
N (8acae85) is the last whose four seeds all routed, and its seed 4 met every clock. Runs O to W
follow the RTL changes since; run W has the RTL of the current commit. No seed of runs O to V that
finished routing met `mem_clk`; in run W the committed seed 4 meets every clock and seed 1 misses
`mem_clk` (126.98 MHz). Other
figures name the run record in `runs/` that holds their command and report lines.

| Area | State | Figures, run |
|---|---|---|
| Accuracy, fixed point against float64 | met | 0.0031 px RMS against 0.05 px, 1,008 full-size frames on two generator seeds not used for tuning (`runs/accuracy.md`) |
| True line ranked first in reflection columns | met | 98.82% against 98% on the same untuned seeds (98.41% and 99.21%; 99.36% on the tuning seed); one half-run of 252 frames gives 97.67% (`runs/accuracy.md`) |
| Core against the model, bit for bit | met | all nine core cases, hessian front and line core, plain, stalled, cut-off and saturating input (`core_ref_*`, `core_front_units`, `core_back_units`) |
| Top level against the model, bit for bit | met in CI, one test outside CI fails | 30 top-level checks in CI at 16, 32 and 40 rows (one a listed known miss): live mode, replay, stalls, lane errors, link loss, clock drift, each domain reset alone in mid-traffic, host and PHY clock stops, a 100 Mb/s PHY, ring cases, the review's commit-pipeline races, the sensor FIFO overflow, registers, a whole trace record, and link loss by a stopped clock and a head swap. The whole 16-row and 40-row lists of `tb/top/run.sh` (48 tests, CI's among them) were run at ffa630f, whose RTL is that of 8acae85: 46 pass, `tb_top_registers_domains` fails (known issue 10), and `tb_top_live_wait` ran into the 900 s default time-out and passed when run again with a 3,600 s one (2,088 s) |
| Full frame size (ROWS 128) | met at b426205 | `make full-frame` at b426205, with the credit buffers on the read path: 18 of 18 pass, 409 frames captured at 2,604.2 frames/s with every slot checked, replay at 839.2 frames/s through the last slot, 16 link-loss cases recovering in 554.7 to 988.3 us against 1 ms, live latency 1,665.3 us against 2 ms (`runs/top_full_frame.md`). The reader changes after it (a4826fe, b217705, 4dfa330) and the SDRAM channel of 102b425 were not run at full size. Earlier, 18 of 18 `make full-frame` tests passed on the RTL of 6d051db: 409 frames captured at 2,604 frames/s, every slot equal to its frame; replay at 839.2 frames/s through the last slot; 16 link-loss cases, recovery at most 988.3 us against 1 ms with 215 us of head training; live latency 1,665.2 us against 2 ms (`runs/top_full_frame.md`). On 1b2a6c9, whose bridge, FIFO and MAC are those of 8acae85, the stopped-clock and head-swap cases in position 0 recover in 988.3 us and the live latency is 1,665.3 us; the capture of the whole store had checked 384 of 409 frames without an error when this was written, and was not finished |
| Host registers and trace at the top level | met | every register against its reset value and field rules, unmapped addresses, back-to-back commands, RXF# and TXE# withdrawn mid-command; 2,048-sample records compared bit for bit with the testbench's own probe record, re-arm, short pre-trigger and core reset during a capture (`runs/top_registers_trace.md`) |
| No transfer while in reset, first clock after each reset | met | port reset checks bound to every port between domains in every top-level test, both cell sets; a transfer in the first clock after each domain's reset ends (`tb_top_first_cycle_<domain>`); the planted port fault fires, run again on the RTL of 8acae85 (`runs/port_reset_checks.md`) |
| ASIC cell models against FPGA wrappers | met | identical profile streams at the top level in CI for live mode, link loss, a core reset and capture, live and replay, and in the core unit tests; the new registered dual-clock SRAM cell in `profile_store_tb` on both cell sets (`runs/top_ring_tests.md`, `runs/profile_tx_ooc.md`) |
| Line coverage of `rtl/` over the CI tests | met at e370c90, not re-run | 98.7% of 2,912 lines against 90% on the merged design of e370c90, 99.2% outside 18 lines excluded with their reasons (`make coverage`, `runs/coverage.md`); not run on the current RTL |
| Frame ring and commit pipeline model check | met | all fifteen `make model` runs pass within five minutes at 0d40232, five planted faults caught; the commit-pipeline model follows the bridge RTL of 2685182, with link loss bounded to five losses (three with the channels stepping apart) (`runs/murphi.md`) |
| Constraint check and planted faults | met | every port located with its I/O standard and every clock with its frequency; four planted faults caught, one in the LPF (`lpf_check`, `planted_faults`) |
| Out-of-context timing, a third above each clock | not met for the bridge | see the table below |
| Full-size place and route | met at 8acae85; since then at most two seeds of four per run routed | Run U seed 3: 65% of the logic cells (54,098), 58% of the flops (48,136), 69% of the block RAM (144), 72% of the multipliers. Run N (8acae85): all four seeds routed, in 34 to 46 minutes of routing. Runs Q and R, with the sensor FIFO's registered read, went into heavy congestion on every seed; run W routed seeds 1 and 4 in 36 and 40 minutes, with seeds 2 and 3 still routing when this was written; runs S to V routed one or two seeds each, in 30 to 81 minutes of routing, and the other ten seeds were stopped after 59 to 107 minutes, six of them with 148,000 to 190,000 wires still overused. ecppack packs a routed seed into a bitstream, not loaded into a device (`runs/full_pnr.md`) |
| Routed timing, every clock | met on the committed seed of the current RTL (run W seed 4), not yet on a second seed | run N seed 4 (8acae85): `mem_clk` 137.70 MHz against 133.33, `sensor_sclk` 120.51 against 120, `eth_clk` 136.56 against 125, `core_clk` 82.54 against 55, no hold violation. Of the later runs, every seed that routed meets every clock but `mem_clk`, with `eth_clk` at 135.45 to 146.97 MHz and `sensor_sclk` at 123.92 to 136.91 MHz: `mem_clk` 128.72 and 96.37 MHz (run O), 133.28 MHz (run P, 0.003 ns short), 116.41 and 117.00 MHz (run S), 104.94 and 92.51 MHz (run T, an offer copy merged by synthesis), 133.12 MHz (run U seed 3, 0.012 ns short), 102.23 MHz (run V seed 4); run W (4dfa330, the current RTL): seed 4, the committed seed, meets every clock with hold clean (`mem_clk` 141.54, `sensor_sclk` 128.52, `eth_clk` 152.60, `core_clk` 72.26 MHz), seed 1 misses `mem_clk` at 126.98 MHz, seeds 2 and 3 had not finished routing when this was written (`runs/full_pnr.md`) |
| Routed crossing check, full design | met | every routed seed of runs J to V: 65 or 66 crossing groups pass, none fail (`runs/full_pnr.md`, review row D10) |
| I/O registers in their I/O cells | met | 265 of 265 budgeted pins on every routed seed of runs J to V (`scripts/check_io_registers.py`, `runs/io_registers.md`) |
| Interface timing budgets | written | sensor link, SDRAM, RGMII and USB FIFO, each with its assumed figures marked (`doc/*_budget.rst`) |
| CI run time | 27 min 2 s beside place-and-route jobs (22 min 31 s on an idle machine at 2b8bb11) | clean clone of 4dfa330 |

Out-of-context results (nextpnr-ecp5 `--out-of-context --placer static`, seeds as listed):

| Unit | Aim | Fmax | LUT4 + CCU2C cells | EBR | MULT18X18D | Record |
|---|---|---|---|---|---|---|
| `hessian_front` (4 deriv + 4 eigen lanes) | 73 MHz | 89.2 / 84.3 MHz | 25,173 | 8 | 108 | `runs/hessian_front_ooc.md` |
| `peak_lane` x4 + `solve_rank` | 73 MHz | 101.9 MHz | 8,722 | 66 | 5 | `runs/line_core_back_ooc.md` |
| `sensor_link` (fabric behind the PHY) | 160 MHz | 171.85 / 171.20 / 171.20 / 171.70 MHz (5be65ee) | 6,081 + 687 | 0 | 0 | `runs/sensor_rx_ooc.md` |
| `frame_bridge` | 178 MHz | 168.2 / 164.3 MHz (102b425); best 173.3 / 171.2 MHz (1409585) | 4,517 + 413 | 6 | 0 | `runs/frame_bridge_ooc.md` |
| `sdram_channel` | 178 MHz | 194.4 / 196.5 / 195.2 / 197.1 MHz (102b425) | 658 + 82 | 3 | 0 | `runs/sdram_ooc.md` |
| `profile_tx` stream | 167 MHz (eth), 73 MHz (core) | 204.2 / 209.3, 189.6 / 216.7 MHz (ba11fcf) | 647 | 16 | 0 | `runs/profile_tx_ooc.md` |
| `host_bridge` + `regfile` | 80 MHz (host), 73 MHz (core) | 176.7 / 168.2, 153.3 / 153.8 MHz (before the USB pins moved into their I/O cells) | 1,136 | 0 | 0 | `runs/host_ooc.md` |
| `regfile` + `trace` | 73 MHz | 95.4 / 95.8 MHz | 1,449 | 29 | 0 | `runs/trace_ooc.md` |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. **Only the committed seed of the current RTL meets every clock**: the release asks for the committed seed and one other. Run N (8acae85) met every clock on seed 4 only. Since then every routed seed of runs O to V met every clock but `mem_clk`. Runs O to S took the causes that their worst paths named (the reader's abort into the live queue, the input slice's frame-start decode, the MAC's cut behind the buffer reset, the aligner's strobes, reader flops placed at a channel end, the sensor FIFO's block RAM output). Run S's misses (116.41 and 117.00 MHz) came from the reader's fetch popping buffers beside the channels. Runs T to V made those buffers credit-controlled with their receive queues at the reader (review row D20), found and fixed an offer copy that synthesis had merged into its original (D21, now checked in CI), and made the fetch select one-hot. Their `mem_clk` figures were 104.94 and 92.51 MHz (run T, the merged copy), 133.12 MHz (run U seed 3, 0.012 ns short, across receive queues), and 102.23 MHz (run V seed 4, logic shared by `discard_none` and its offer copy placed at a channel end). Run W (4dfa330, the current RTL) takes the offer copy a clock late. Its seed 4, the committed seed, meets every clock with hold clean, crossings and I/O registers passing (`mem_clk` 141.54 MHz); seed 1 misses `mem_clk` at 126.98 MHz on the fetch (`fetch_open`'s terms into a receive count), and seeds 2 and 3 had not finished routing when this was written. A second seed meeting every clock, as the release asks, is therefore still missing. The committed seed is still 4, chosen after run N. Causes, fixes and excerpts are in `runs/full_pnr.md`, runs O to W.
2. **Slack below the 5% aim**: in run N seed 4 kept 0.4% on `sensor_sclk` and 3% on `mem_clk`. On the routed seeds of runs O to W every clock but `mem_clk` keeps more than 5% except `sensor_sclk` on seed 1 of run S (3.3%); on run W seed 4 `mem_clk` keeps 6.2%.
3. **Routing congestion and routing time**: runs Q (660c9cf) and R (1409585), with the sensor FIFO's registered read (review row D18), went into heavy congestion on all eight seeds and were stopped after 45 to 70 minutes of routing with 82,763 to 180,009 wires still overused. The sensor FIFO is back on the plain read since run S. Runs S to V each routed only one or two seeds, in 30 to 81 minutes of routing. The other ten seeds were stopped after 59 to 107 minutes, six of them with 148,509 to 190,296 wires still overused, so the aim of every seed routed within two hours is not met; these runs shared the machine with CI and simulations at loads up to 21 on 15 cores, and no run on an idle machine was made. Earlier, seed 4 of run L and seed 1 of run M also did not finish. The peak lanes' list nets carried most of the congestion when it was last measured (`runs/full_pnr.md`, runs E and H); runs S to V did not measure it. Binding the port flops to fixed sites made nextpnr abort in its annealing refinement and was not committed.
4. **The frame bridge misses its out-of-context aim**: 168.2 and 164.3 MHz on seeds 1 and 2 at 102b425 against 178 MHz (run 21 of `runs/frame_bridge_ooc.md`); the best of twenty-one runs is 173.3 and 171.2 MHz (run 20), each run on the worst path of the one before. The remaining paths are the commit into the live queue's slot test (six LUTs), the write queue's block RAM output into its head buffer (4.26 ns of clock to output) and a write queue's push flag into the writer's slot register. The credit buffers on the read path add 432 flops and no worst path.
5. **The `host_bridge` out-of-context harness no longer places**, because the USB registers now need their pads. The SDRAM channel meets its out-of-context aim again on all four seeds at 102b425 (194.4 to 197.1 MHz, `runs/sdram_ooc.md`); its pinned harness was not run with that RTL.
6. **Utilization is above the estimate**: 53,489 logic cells against 48,800 LUTs (run N), 144 EBR against 134. The receiver is about three times its 2,500-LUT estimate (per-lane boundary shifters, search and eye bookkeeping), the Hessian lanes 11% over, and the list entries are 59 bits instead of 48 (review row D2).
7. **Short frames**: back-to-back frames of 32 rows or fewer drop a profile by design, because the solver needs 16,384 core clocks a frame plus its pipeline (review row D1). `tb_top_capture_replay_rows32` fails for this reason and is kept as a listed known miss. Full-size frames have 49,000 clocks of margin.
8. **Release checks not yet run or not complete**: `make full-frame` passed 18 of 18 at b426205; the reader changes after it (a4826fe, b217705, 4dfa330) and the SDRAM channel of 102b425 were checked by the unit benches and CI only, not at full size. Line coverage was not measured again. The replay at full size reaches the last slot through one testbench write of the reader's next slot, so a replay counting from slot 0 to 408 on its own was not run. The smoke test on the synthesized netlist and the four-state Icarus run were not run (Icarus 13 does not parse several SystemVerilog constructs the RTL uses, such as `inside` and named assignment patterns). The bitstream has not been loaded into a device.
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
    - no bridge scenario reaches a read take in the clock before an abort, the one case in which the cleared `took_seen` matters, so that clear rests on reasoning and on a check that never fired (review row D19); the MAC's start in the first clock of a buffer reset is reached once, by a swept core reset in `profile_tx_tb`;
    - the kept-copy check asks a copy to have the same inputs as its original, so it would also fail on a copy written with its own, equivalent expression (it fails on run S's netlist, whose copy was a separate flop); it covers the bridge, the Hessian front, the aligner and the link only;
    - the kept per-lane and per-channel copy flops are written out as small processes in five places (aligner, link, reader, bridge, Hessian front) rather than as one shared cell.
12. **Not built**: the 8-bit line width per peak planned for a later release.
