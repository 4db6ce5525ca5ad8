# kinabalu-proto

FPGA prototype of the line-extraction subsystem of a laser-triangulation profile-sensor ASIC,
on one Lattice LFE5U-85F, speed grade 8, CABGA756.

The design receives 2,048 x 128 frames of 10-bit pixels from the sensor head over 16 LVDS lanes
at 480 Mb/s, stores them in four x32 SDR SDRAM channels at 133.33 MHz, and runs a Steger-style
ridge detector at 55 MHz and four pixels a clock: seven-tap Gaussian-derivative Hessian,
eigen-direction by CORDIC, subpixel offset along the normal, a ranking of up to four peaks per
column against the previous profile, and an 8-bit line width per peak from the eigenvalues. Each
profile leaves over gigabit RGMII as 16 UDP datagrams of positions (16 KiB) followed by 8
datagrams of widths (8 KiB). `PROFILE_FORMAT` selects version 1, the 16 position datagrams of
release 1.0 alone, for each profile. Registers sit behind a 60 MHz USB FIFO bridge.

The core is written as the ASIC team would write it, on generic SRAM, clock-gate and
clock-divider cells (`rtl/cells/asic`), and the FPGA wrappers (`rtl/cells/fpga`) map them to block
RAM and clock enables.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, generic cells, sensor receiver, frame bridge, SDRAM channels, core, profile output, host access, top level |
| `sim/ecp5/` | behavioural models of the ECP5 I/O primitives and PLL, for simulation only |
| `model/` | bit-exact NumPy model of the core, float64 reference, frame generator, datagram encoder |
| `tb/` | unit testbenches, verification models, the top-level testbench, the netlist smoke test (`tb/netlist`) and the four-state run (`tb/four_state`) |
| `formal/murphi/` | Murphi models of the frame ring and the bridge's commit pipeline (`make model`) |
| `constraints/` | pin, bank and clock tables and the generated LPF |
| `flow/`, `scripts/` | synthesis, floorplan and place-and-route scripts, checks, the release run |
| `doc/` | specification, interface, pin plan, clocks and resets, floorplan, interface timing budgets (sensor link, SDRAM, RGMII, USB FIFO), four-state run, review table |
| `runs/` | records of the runs that decided something |
| `tests/cases/` | generated test vectors (`model/gen_cases.py`) and the scheduler's test manifests |

## Build and test

The test command is

    make test

It lints the RTL with Verilator, runs the model's pytest suite, the unit testbenches and the
top-level testbench, synthesizes the whole design with Yosys for the LFE5U-85F and packs it with
nextpnr-ecp5, checks the LPF against the pin, bank and clock tables and the sensor pairs'
termination, checks in the netlist that
every derivative multiplier takes its kernel from its own lane's registers and that no kept copy
flop was merged into its original, checks that every name the top-level bench reads inside the
design has a stand-in in the netlist smoke test's top, and runs the planted-fault check. `tests/checks.txt` lists the
checks, each with the checks it waits for, and `scripts/run_checks.py` starts each one as soon as
those have ended and prints its wall time and the CPU time of its whole process tree. `.ci/run` installs what it needs and calls it. The tools used are Yosys 0.69
with `read_slang`, nextpnr-ecp5 and ecppack (Project Trellis), Verilator 5.046, Icarus Verilog 13
and Python 3 with NumPy and pytest.

Outside CI:

| Command | Does |
|---|---|
| `make release` | from a clean checkout with `build/` empty: synthesis, the kept-copy check, the four seeds side by side with their report summaries, routed crossing, I/O register and sensor termination checks and placement pictures, the netlist smoke test, the four-state run, the four-seed table and the bitstream; it fails unless the committed seed (4) and one other meet every clock with hold clean (`runs/release.md`) |
| `make pnr`, `make seeds` | place and route on the committed seed, or on seeds 1 to 4 side by side (`--placer static`, the multipliers, the peak lanes' block RAM a quarter row a lane and the profile buffer bound by `flow/floorplan.py`, `doc/floorplan.rst`) |
| `make netlist-smoke` | the top-level smoke test on the synthesized netlist, with Yosys's installed ECP5 cell models, after a clock-by-clock comparison of the two DP16KD models and a read of both width ROMs through the netlist's DP16KD model |
| `make four-state` | the RTL elaborated by Yosys and run in Icarus with X and Z through the power-on sequence, both cell sets (`doc/four_state.rst`) |
| `make full-frame` | the full-frame top-level tests at ROWS 128, side by side: capture of 409 frames and replay through the last slot, 16 link-loss cases, live latency (`runs/top_full_frame.md`) |
| `make full-replay` | the looping replay of the whole store, slot 0 to 408, through the host registers alone (3.7 hours on one core at fd72c9a; `REPLAY_TIMEOUT` in seconds) |
| `make coverage` | Verilator line coverage of `rtl/` over every simulated check of `tests/checks.txt`, per unit and per file with the uncovered lines (`runs/coverage.md`) |
| `make model` | the Murphi models of the frame ring and the bridge's commit pipeline (rumur from apt) |
| `tb/top/planted_port_fault.sh` | plants a port that accepts in reset and passes only if the port reset check fires |
| `python3 model/accuracy.py` | the accuracy run |

`build/` is a scratch folder. Stages are redone when the content of their inputs changes.

## Release 1.0

Release 1.0 is commit d488905. Its RTL is that of a598a28, the RTL of run Y, apart from two
comments, and its synthesized netlist is the same file (SHA-256 f709f05b...). Its floorplan is run
Y's, the multipliers and the peak lists bound. Every release check below ran from a clean checkout
of d488905, on a machine shared among them. Main has since gained the line width and four
repairs, which are not yet a release (see Status).

| Check | Result | Record |
|---|---|---|
| `make release` | pass, exit 0 after 2,754 s: the same netlist, and the four seeds repeat run Y with the same placement and routing checksums; seeds 1, 3 and the committed seed 4 meet every clock with hold clean, seed 2 misses `mem_clk` at 132.91 MHz (0.024 ns); crossings 65 of 65 and I/O registers 265 of 265 on every seed; bitstream packed | `runs/release.md` |
| Netlist smoke test | passes: `tb_top_live_basic` on the mapped netlist gives 4 profiles equal to the model's; the two DP16KD models agree clock by clock in 10 configurations; fails with one LUT's INIT inverted | `runs/release.md` |
| Four-state run | passes on both cell sets with the configuration's five initial values loaded; the strict run with none is a listed miss on 19 signals behind the clock-alive counters | `runs/release.md`, `doc/four_state.rst` |
| `make full-frame` | 18 of 18 pass, exit 0 after 5,541 s: 409 frames captured at 2,604.2 frames/s with every slot checked, replay at 839.2 frames/s through the last slot; 16 link-loss cases recover in 554.7 to 988.3 us against 1 ms; live latency 1,665.3 to 1,665.4 us against 2 ms | `runs/top_full_frame.md` |
| Whole-store replay | `make full-replay` passes, 16,677 s: slot 0 to 408 and the wrap, 410 frame periods of exactly 65,536 core clocks, 839.23 frames/s, no bubble, every frame equal to its slot and 410 profiles equal to the model's; the run's time-out was held by hand past its 16,200 s, and 128 slots also pass | `runs/top_full_frame.md` |
| `make coverage` | exit 0 after 2,228 s: 98.9% of 3,078 lines against 90%, every unit at 97.8% or more, 99.3% outside 15 excluded lines | `runs/coverage.md` |
| Top-level lists at 16 and 40 rows | 48 of 48 pass with a 3,600 s time-out each, in 3,199 s three at a time (41 at 16 rows, among them the first-clock test of every domain, the trace and register cases, ring relocation and the live wait; 7 replay tests at 40 rows) | this table |
| CI | `.ci/run` on a clean clone of d488905 with an empty HOME: 69 passed, 0 failed, 1 known miss, in 640 s beside three simulations; on 79abe44, whose checks are the same but for one model test, the CI run on a clean checkout passed in 908 s on an idle machine | |

## Status

The status is that of main, which is release 1.0 with the line width and four repairs (design
review rows D25 to D28): entering live again drops stale live slots in the clock the mode
changes, the assumed head sends a row-end word in the first blanking slot after each row so that
the link aligns whatever the pixels, the sensor LVDS pairs are terminated on chip, and each
receiver lane takes registered copies of the aligner's sequencer state and of the slot strobes.
The RTL and constraints are those of fd72c9a apart from a header comment in `list_bank_ctrl`, and
the release run of fd72c9a is run AH. Figures name the run or commit that made them, and every
run record is in `runs/`. Rows not yet run on this RTL keep their earlier figures and say so.

| Area | State | Figures, run |
|---|---|---|
| Accuracy, fixed point against float64 | met | 0.0031 px RMS against 0.05 px, 1,008 full-size frames on two generator seeds not used for tuning, repeated with the width unit at d262b11 with every position and rank bit for bit that of the release 1.0 model (504 of 504 frames on each seed) (`runs/accuracy.md`) |
| Line width, fixed point against float64 | met | 0.0432 px RMS against 0.125 px over 79,534 true-line columns of 2 to 8 px FWHM on generator seed 65537, not used to choose the tables or thresholds (0.0303 px without speckle); only 20.1% of true-line columns get a width with speckle, and the error against the true width is listed in the known issues (`runs/accuracy.md`, d262b11) |
| True line ranked first in reflection columns | met | 98.82% against 98% on the same untuned seeds (98.41% and 99.21%); one half-run of 252 frames gives 97.67% (`runs/accuracy.md`) |
| Core against the model, bit for bit | met | all core cases with widths, hessian front and line core, plain, stalled, cut-off and saturating input, widths at the frame edges and under saturation (`core_ref_*`, `core_front_units`, `core_back_units`, `core_back_cases`, `core_back_smoke`); the width unit against model vectors for every code-0 rule, and peak-lane cases for merged candidates, an entry on the last row and a cut or reset frame with an entry pending (`core_width_unit`, `lane_widths`, `lane_cut_abort`, `lane_cut_reset`) |
| Top level against the model, bit for bit | met in CI | positions, widths, datagram counts and versions: 38 top-level checks in CI at 16, 32 and 40 rows (one a listed known miss), and the whole lists of `tb/top/run.sh` at 825d12d (RTL of fd72c9a), 48 of 48 at 16 rows and 8 of 8 at 40 rows with a 3,600 s time-out each, in 2,360 s three at a time; the RGMII receiver model checks every width datagram and is seen to fail on seven planted faults (`rgmii_rx_model`) |
| Live entered again (ring rule 8) | met in CI | no stale live frame played: a frame committed in idle and live entered 1.7 ms later gives profiles F, F+4, G, G+4, G+8 with every live profile within 2 ms of its last pixel (`tb_top_live_reenter`); in the bridge bench the idle write swept clock by clock from 60 ns before to 700 ns after a stored frame's start, and idle and back with no frame start between, with every live pick checked against the time live was entered (`bridge_units`); the frame ring model checks that the reader never picks a stale slot and fails without the trim (`runs/murphi.md`, review row D25) |
| Link start-up with any pixel content | met in CI | 0x3E0 in pixel column 0 or 2047 of every row, lane skews up to 10 bit periods either way: link up 153 to 159 us and the first whole frame within 302 us of the head's clock start, against 1 ms (`sensor_rx_columns` in `sensor_units`, six skew seeds; `tb_top_link_edge_column`); both never brought the link up before the row-end word (review row D26) |
| Sensor pair termination | met | `DIFFRESISTOR=100` on all 18 sensor pairs in the LPF (`lpf_check` fails on a pair without it) and in the routed bitstream config of every seed of run AH, 18 of 18 (`scripts/check_termination.py`, review row D27) |
| Line width at the top level | met in CI | `PROFILE_FORMAT` switched inside a profile in live and in replay, each profile whole in one format with 16 or 24 datagrams; kernels programmed away from their reset values set `CORE_STATE[0]` and give code 0, and written back restore the widths; a slanted line with widths, a saturated line with code 0 where clipped, and version 1 giving release 1.0's bytes; the probe's width field checked on every core clock in the width tests |
| Full frame size (ROWS 128) with widths | met | all 18 full-frame tests at fd72c9a, every profile in version 2 and compared with its widths: 409 frames captured at 2,604.2 frames/s, replay at 839.2 frames/s through the last slot, recovery within 554.7 to 988.3 us, live latency 1,736.3 us to the 24th datagram against 2 ms, in 4,050 s (`runs/top_full_frame.md`); the whole-store replay passes at fd72c9a, slot 0 to 408 and the wrap, 410 frame periods of exactly 65,536 core clocks, 839.23 frames/s, no bubble, 410 profiles with widths equal to the model's, in 13,254 s |
| Host registers and trace at the top level | met | every register against its reset value and field rules, unmapped addresses, back-to-back commands, RXF# and TXE# withdrawn mid-command, a mem reset that keeps `HOST_ERRORS` (review row D24); 2,048-sample records compared bit for bit with the testbench's probe record (`runs/top_registers_trace.md`) |
| No transfer while in reset, first clock after each reset | met | port reset checks bound to every port between domains in every top-level test, both cell sets; a transfer in the first clock after each domain's reset ends (`runs/port_reset_checks.md`) |
| ASIC cell models against FPGA wrappers | met | identical profile streams, headers and widths included, at the top level in CI for live mode, link loss, a core reset, capture, live and replay, and the slanted line (`*_cells` checks, `runs/top_ring_tests.md`) |
| Line coverage of `rtl/` | met | 98.9% of 3,373 lines against 90% at ca89d82 (RTL of fd72c9a), every unit at 97.7% or more, 99.3% outside 15 excluded lines (`runs/coverage.md`) |
| Four-state run | met | both cell sets pass with the configuration's initial values loaded, in the release run of fd72c9a (run AH); the strict run is the listed miss on the same 19 signals (`doc/four_state.rst`) |
| Netlist smoke test | met | `tb_top_live_basic` on the synthesized ROWS 16 width netlist gives 4 profiles with widths equal to the model's, after both width ROMs read back through the netlist's DP16KD model (4,100 reads), `make netlist-smoke` on a clean clone of ca89d82 in 1,526 s (`runs/release.md`, run AH) |
| Full-size place and route | met at release 1.0; the width RTL routes on every seed | the release run of fd72c9a (run AH) routes all four seeds with the lane-quarter floorplan, the default, in 3,201 to 3,537 s of routing after 364 to 594 s of annealing, using 60,754 LUT4 (72.6%), 58,647 flops, 180 block RAMs (86.5%) and 133 multipliers (85.3%) (`runs/release.md`, `runs/full_pnr.md`); the release netlist routes on all four seeds in 1,132 to 1,658 s of routing after 195 to 368 s of annealing, with a core for each seed (`make seeds` at d488905, load 2 to 8), and within 1,774 s of routing in the release run beside the other release checks; seed 4 uses 54,131 LUT sites (65%), 48,229 flops (58%), 144 block RAMs (69%) and 113 multipliers (72%) (`runs/release.md`, utilization by unit in `doc/floorplan.rst`) |
| Routed timing, every clock | met at release 1.0 on the committed seed and two others, below the 5% aim on `mem_clk`; on the width RTL met on every seed but for `mem_clk` | run AH meets `sensor_sclk` on all four seeds (121.27 MHz on the committed seed 4, 124.66 to 130.48 on seeds 1 to 3, against 120), `core_clk` at 64.61 to 72.38 and `eth_clk` at 131.82 to 152.53, hold clean on all four, and misses `mem_clk` on all four (112.78 to 126.79 MHz against 133.33), so `make release` fails its rule (known issue 12); release 1.0 seed 4 (committed): `mem_clk` 139.28 MHz against 133.33, `sensor_sclk` 128.06 against 120, `eth_clk` 139.78 against 125, `core_clk` 80.01 against 55; seed 2 misses `mem_clk` by 0.024 ns (`runs/release.md`) |
| Routed crossing check and I/O registers | met on the routed seeds | 67 of 67 crossing groups and 265 of 265 budgeted pins with every register in its I/O cell on every seed of run AH, with all 18 sensor pairs terminated in each bitstream config; 65 of 65 and 265 of 265 on every seed of release 1.0 (`runs/release.md`, review row D10) |
| Frame ring and commit pipeline model check | met | all sixteen `make model` runs pass within five minutes, 1,307 s in all, six planted faults caught, one of them the ring without rule 8's trim at the change to live; the commit-pipeline model follows the bridge RTL of 2685182 (`runs/murphi.md`) |
| Constraint check and planted faults | met | every port located with its I/O standard, every sensor pair with its termination and every clock with its frequency; eight planted faults caught, one in the LPF, two in the width unit and two in the datagram builder (`lpf_check`, `planted_faults`) |
| CI (`make test`, 87 checks) | passes; within the 20-minute aim in the runs below, 11 s and 21 s over it in the last two landing runs | on a clean clone of 436de68 with an empty HOME, beside three place-and-route runs, the whole-store replay, the full-frame tests and coverage: 85 passed, 1 known miss, 884 s and 8,849 CPU seconds summed over the checks; on a clean clone of b30883a on the idle machine, 85 passed, 1 known miss, 1,047 s and 14,547 CPU seconds; on a clean clone of 160c817 beside coverage and the whole-store replay, 85 passed, 1 known miss, 990 s and 10,831 CPU seconds; on a clean clone of d6bbac7 with the new `netlist_view` beside the replay, 86 passed, 1 known miss, 791 s and 10,415 CPU seconds; the landing CIs of 7b934e4 and 3a2620f took 1,211 s and 1,221 s (`runs/ci_time.md`, known issue 11) |
| Interface timing budgets | written | sensor link, SDRAM, RGMII and USB FIFO, each with its assumed figures marked (`doc/*_budget.rst`) |
| Out-of-context timing, a third above each clock | not met for the bridge | see the table below |

Out-of-context results (nextpnr-ecp5 `--out-of-context --placer static`, seeds as listed):

| Unit | Aim | Fmax | LUT4 + CCU2C cells | EBR | MULT18X18D | Record |
|---|---|---|---|---|---|---|
| `hessian_front` (4 deriv + 4 eigen lanes) | 73 MHz | 89.2 / 84.3 MHz | 25,173 | 8 | 108 | `runs/hessian_front_ooc.md` |
| `peak_lane` x4 + `solve_rank` (`core_back`) with widths | 73.3 MHz | 89.09 / 91.24 / 87.50 MHz (535d61f) | 8,850 + 1,943 | 94 | 25 | `runs/line_core_back_ooc.md` |
| `sensor_link` (fabric behind the PHY) | 160 MHz | 184.33 / 186.99 / 175.22 / 186.43 MHz (fd72c9a, with the per-lane copies) | 7,746 placed LUT4 | 0 | 0 | `runs/sensor_rx_ooc.md` |
| `frame_bridge` | 178 MHz | 164.4 / 165.3 MHz (run 24, the bridge of 157d720); 160.4 / 149.8 MHz with release 1.0's bridge (b26bbe8); best 173.3 / 171.2 MHz (1409585) | 4,517 + 413 | 6 | 0 | `runs/frame_bridge_ooc.md` |
| `sdram_channel` | 178 MHz | 194.4 / 196.5 / 195.2 / 197.1 MHz (102b425) | 658 + 82 | 3 | 0 | `runs/sdram_ooc.md` |
| `profile_tx` stream with widths | 167 MHz (eth), 73 MHz (core) | 189.83 / 197.90 / 188.43, 177.02 / 194.51 / 178.35 MHz (3bdaf37) | 716 + 105 | 24 | 0 | `runs/profile_tx_ooc.md` |
| `host_bridge` + `regfile`, USB registers in their pads | 80 MHz (host), 73 MHz (core) | 126.58 / 131.42, 142.35 / 137.74 MHz (d4fc33f) | 1,177 | 0 | 0 | `runs/host_ooc.md` |
| `regfile` + `trace` | 73 MHz | 95.4 / 95.8 MHz | 1,449 | 29 | 0 | `runs/trace_ooc.md` |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason and the record that
holds the detail.

1. **`mem_clk` keeps less than the 5% aim, and one seed of four misses it**: the release netlist keeps 4.1%, 4.9% and 4.5% on seeds 1, 3 and 4 and misses by 0.024 ns on seed 2 (run Y, repeated by the release run). Runs Z to AD took the worst paths one family at a time (core FIFO full flag, SDRAM buffer enables, write queue head decode, input slice, state ends) and every one of them routed worse, so they were taken out (`runs/full_pnr.md`, runs Y to AD and "What comes next").
2. **`eth_clk` keeps 0.15% on seed 3**, on the MAC's count compare into its sequencer, with the MAC spread along block RAM row 46 after the profile buffer. Binding the profile buffer next to the RGMII pins raised `eth_clk` to 143 to 164 MHz on three seeds of run AA, but it is not in the release floorplan because those runs missed `mem_clk` (`doc/floorplan.rst`).
3. **The frame bridge misses its out-of-context aim**: 164.4 and 165.3 MHz against 178 MHz with the live-entry trim (run 24 of `runs/frame_bridge_ooc.md`), 160.4 and 149.8 MHz with release 1.0's bridge; the best run reached 173.3 and 171.2 MHz.
4. **Utilization is above the estimate**: release 1.0 used 54,131 LUT sites against 48,800 and 144 block RAMs against 134, mostly in the receiver (three times its estimate) and the wider list entries (review row D2, `doc/floorplan.rst` for the table by unit); with the width, run AH uses 60,754 LUT4 (72.6%), 58,647 flops, 180 block RAMs and 133 multipliers.
5. **Short frames**: back-to-back frames of 32 rows or fewer drop a profile by design (review row D1), so `tb_top_capture_replay_rows32` fails and is a listed known miss.
6. **The strict four-state run is a listed miss**: the power-on counter and the clock-alive counters of the host, PHY receive and sensor clocks have a power-up value and no reset, so with no initial values 19 watched signals stay unknown. The configuration loads them on the FPGA, but an ASIC would need them reset. The run also showed that without a button press the button synchronizer leaves the power-on count unknown, and that the SDRAM bank and address pins are unknown while a channel's queue is empty, which no command reads (`doc/four_state.rst`).
7. **What the netlist smoke test leaves out**: it synthesizes with the testbench's short frames and waits, so its netlist is not the release netlist byte for byte; Yosys 0.69 installs DP16KD and MULT18X18D only as blackboxes, so both models it uses were written here, and the project's DP16KD model is still unchecked against a vendor model or a device (its INITVAL loading, x18 only, is checked against the width ROMs' files through Yosys's own mapping, not against the device); the port reset checks and the tests that read internal signals do not run on the netlist, whose stand-ins declare only the internal names that the bench reads; `netlist_view` in CI fails when a test reads a name without a stand-in, which had stopped the netlist build of run AH (`runs/release.md`, runs AG and AH).
8. **Model-check limits**: the frame-ring model checks link loss, core reset and mem reset each alone, and the age of a played live frame only as rule 8's "queued when live was entered"; the commit-pipeline model leaves out core and mem resets, metadata, abort groups, idle mode, the read buffers beside the reader, the core FIFO and the SDRAM channel's late read credit, and bounds link loss to five losses. The later re-timings are covered by bench assertions only (`runs/murphi.md`).
9. **The bitstream has not been loaded into a device**, and the interface figures (DELAYF tap delay, eye width, jitter, SDRAM board delays, most RGMII and USB FIFO figures) are assumed. On them the RGMII transmit skew is 0.1 ns outside the plain RGMII window at the PHY, which must be strapped with transmit delay off and receive delay on (`doc/rgmii_budget.rst`).
10. **Weaknesses found by reading and probing**:
    - a stopped-clock or head-swap loss also costs the head's first frame after its training, and recovery after a head swap with 215 us of training is 988.3 us, 11.7 us inside 1 ms (`runs/top_full_frame.md`);
    - the reflection-first share is 97.67% on one half-run of 252 frames, although above 98% over each whole untuned seed (`runs/accuracy.md`);
    - the mem-reset tests pass only while the SDRAM model's refresh check falls in a favourable phase, because refresh stops during a mem reset, and SDRAM contents are lost on a mem reset (review row D3);
    - no committed test reaches the aligner's search cap (`runs/sensor_rx_ooc.md`), and removing the async FIFO's reset-handshake ordering passes `async_fifo_tb`, since the hazard it guards is physical;
    - the USB FIFO bridge writes a byte every other clock, so a trace record takes 5.2 ms to read;
    - the reader's rules for a core FIFO reset around a frame end (review row D23) are swept in the bridge testbench only, and the cleared `took_seen` of review row D19 is reached by no scenario;
    - 23 RTL lines are reached by no test: the bridge reader's pick in the clock its frame finishes, the capture count of 0, the aligner's slot-search failures (which the row-end word leaves to a broken link only), its search cap and one parking arm, and the PHY start-up sequencer's default arm, at ca89d82 (`runs/coverage.md`);
    - the kept-copy check covers the bridge, the Hessian front, the aligner and the link only, and the kept copies are written out as small processes in five places rather than one shared cell;
    - the row-end word is part of the assumed head format: a head that sends 0x3E0 in every blanking slot never brings the link up, so a real head must be checked against the specification's Sensor-head link table, and the simulated skews chose slot delays 1 to 3 only, so the deskew lines' ends (0 and 4) are not reached (`doc/sensor_link_budget.rst`);
    - a live frame of the earlier period that commits after the change to live is played if the reader is free before the writer's next frame start, and a change out of live and back with no frame start between does not restart the one-in-four count (ring rules 5 and 8).
11. **CI time is near the 20-minute aim and depends on the machine.** On the present machine the CI runs of 9b07c7c and 436de68 took 765 s and 884 s, with 8,478 and 8,849 CPU seconds summed over the checks, beside the place-and-route, full-frame, replay and coverage runs, and the run of b30883a on the idle machine 1,047 s with 14,547 CPU seconds; the landing CIs of 7b934e4 and 3a2620f took 1,211 s and 1,221 s, over the aim. On the earlier machine the checks summed to 19,375 and 21,477 CPU seconds at 69a6c3f and 1f75b14 (25,150 at 3a8fd2f), which 15 cores could not finish in under 21.5 minutes, and those CI runs took 1,663 s and 1,699 s. Waits on events instead of a trigger per inlined wait cut `tb_top_live_basic` from 234 to 181 CPU seconds, and shared builds and clean-copy results cut the rest. The top-level simulations (7,092 CPU s) are now bound by the number of time steps, most of them the 17 sensor lanes' transitions and their `DELAYF` copies; equal lane skews would cut them but stop exercising the aligner's per-lane taps, so that was not done (`runs/ci_time.md`).
12. **The width netlist misses `mem_clk` on every routed seed, so `make release` fails its rule.** The release run of fd72c9a (run AH) routes all four seeds in 3,201 to 3,537 s and meets every other clock on all four, `sensor_sclk` with 1.1% to spare on the committed seed 4 and 3.9 to 8.7% on seeds 1 to 3, but `mem_clk` reaches only 112.78 to 126.79 MHz against 133.33, so no seed is clean. The `mem_clk` paths are the mem domain's reset net (one synchronizer flop through an inverter onto the reset of 6,356 flops) reaching a channel at the far corner of the die on seeds 2 and 4, flops inside channel d on seed 1 and inside write queue 3 on seed 3; a reset synchronizer per channel and the registering of item 2's families in `runs/full_pnr.md` are the next changes. The remaining `sensor_sclk` paths are the AND of the 17 lanes' `at_target` flags into the aligner's sequencer (seeds 1 to 3) and the aligner's `enable` from the configuration link into every lane (seed 4) (`runs/full_pnr.md`, runs AG and AH).
13. **The line width grows the peak lanes far beyond the requirements' estimate of a tenth**: the peak lanes and the solver grow from 7,601 to 13,688 LUT sites (80%) and from 6,520 to 16,704 flops, and use 94 block RAMs and 25 multipliers against 66 and 5; the formatter grows by 7.3% in LUT sites but by half in block RAM (16 to 24). The device now needs 180 of 208 block RAMs and 133 of 156 multipliers (`runs/width_utilization.md`, design review W5).
14. **Widths against the true line width under speckle**: the fixed point is within 0.0432 px RMS of the float64 reference (target 0.125 px), but with the release 1.0 speckle both read wide lines far too narrow (2.07 px RMS against the true FWHM, 7 to 8 px lines reading 5 px narrow) and give only 20.1% of true-line columns a width; without speckle the error is 0.196 px RMS and 62.7% get a width (`runs/accuracy.md`). The requirements set no figure against the true width.
15. **Width spread over the row phase at 8 px**: a line sliding over one row spreads by 0 to 3 codes up to 6 px FWHM but by 6 to 7 codes at 8 px, in the float64 reference as much as in the fixed point, so design review W1 is met up to 6 px only. Steep wide lines get no width (38.9% of columns at 60 to 75 degrees, speckle off) and clipped lines never do (`runs/accuracy.md`).
16. **Width weaknesses found by reading and probing**:
    - rule 7's guard for a fit value at the table's saturation code is never reached, by real input or by a test vector, because the largest `FIT_Q` in the present table is 196,516;
    - the misfit tolerance was chosen on one reflection geometry (1.5 times brighter, 3 and 4 rows below), and the width run uses the generator's point-sampled sections, which also built the fit table, so the error against the true width is a lower bound;
    - the solver's `RANK_WEIGHT` handling for back-to-back short frames was corrected while the solver was widened, and no test covers the release 1.0 fault;
    - planted faults F07 and F08 were drawn from the whole datagram builder and fell on the IP identification and the transmit error, so no planted fault sits in a line that only the width datagrams use (`doc/planted_faults.rst`).

