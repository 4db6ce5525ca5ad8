# Release runs

The release runs of main with the line width (205d42f, and fd72c9a with the receiver's per-lane
copies) fail their rule on `mem_clk`; release 1.0 (d488905) passed. All are below, newest first.

Release 1.0 is d488905. Its design files (`rtl/`, `flow/`, `constraints/`, `sim/`) are those of
63ef385, and its RTL is run Y's (a598a28) apart from two comments.

## `make release` on fd72c9a, the receiver's per-lane copies (run AH)

`make release` on a clean clone of fd72c9a with `build/` empty, started 19:46:06 and finished
21:05:11 UTC, exit 2 after 4,745 s, beside the full-frame tests, the whole-store replay, the
top-level lists and, for its last 22 minutes, a second release run of an aligner variant that was
stopped unfinished (load 6 to 21). fd72c9a gives each receiver lane registered copies of the
aligner's `pass`, `point` and `plan_entry` and of the slot strobes (review row D28). Main's later
commits change no RTL file but the header comment of `list_bank_ctrl`.

| Stage | Wall time (s) | Exit |
|---|---|---|
| synth | 249 | 0 |
| kept_copies | 3 | 0 |
| four_state | 251 | 0 |
| netlist_smoke | 429 | 2 |
| pnr_seed3 | 4,308 | 2 |
| pnr_seed4 | 4,386 | 2 |
| pnr_seed1 | 4,481 | 2 |
| pnr_seed2 | 4,489 | 2 |
| seed_table | 0 | 1 |
| bitstream | 4 | 0 |

```
release: FAIL (committed seed 4 not clean, 0 of 4 seeds clean)
```

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|---|
| `sensor_sclk` | 120.00 | 124.66 (+3.9%) | 130.48 (+8.7%) | 124.86 (+4.0%) | 121.27 (+1.1%) |
| `mem_clk` | 133.33 | **124.16 (-6.9%)** | **126.79 (-4.9%)** | **112.78 (-15.4%)** | **120.55 (-9.6%)** |
| `core_clk` | 55.00 | 64.61 (+17.5%) | 72.38 (+31.6%) | 69.66 (+26.7%) | 69.86 (+27.0%) |
| `eth_clk` | 125.00 | 132.01 (+5.6%) | 152.53 (+22.0%) | 146.33 (+17.1%) | 131.82 (+5.5%) |
| `eth_rx_clk` | 125.00 | 293.51 | 248.32 | 240.27 | 253.23 |
| `host_clk` | 60.00 | 144.63 | 121.24 | 125.93 | 128.04 |
| `clk_ref_25` | 25.00 | 230.15 | 252.84 | 227.07 | 257.20 |
| Hold violations | | 0 | 0 | 0 | 0 |
| Crossings | | 67 of 67 | 67 of 67 | 67 of 67 | 67 of 67 |
| I/O registers | | 265 of 265 | 265 of 265 | 265 of 265 | 265 of 265 |
| Sensor pairs terminated | | 18 of 18 | 18 of 18 | 18 of 18 | 18 of 18 |

`sensor_sclk` now meets 120 MHz on every seed, and every seed misses only `mem_clk`, so the rule
still fails. The seeds annealed for 364 to 594 s and routed in 3,201 to 3,537 s of router1. The
kept-copy check found 1,024 kept flops, none without a twin; synthesis gave netlist SHA-256
c8b81431... The four-state run passed on both cell sets with the configuration's initial values,
and the strict run is the listed miss on the same 19 signals. The netlist smoke stage stopped at
the Verilator build: the live re-entry test added in b76be8e reads three bridge names that the
netlist's bridge view did not declare, so the smoke test had not built since that commit. With
the stand-ins added (ca89d82), `make netlist-smoke` on a clean clone of ca89d82 passed in 1,526 s:
both DP16KD models agree in 10 configurations, the width ROMs read back 4,100 times, and
`tb_top_live_basic` on the synthesized ROWS 16 netlist gives 4 profiles with widths equal to the
model's. CI now runs `scripts/check_netlist_view.py` (`netlist_view`), which resolves each of the
115 `dut.` names of the top-level bench in the netlist top's stand-ins; on the view of 825d12d it
fails with the same three names, and its pytest plants a missing name, a missing view level and an
empty bench. The bitstream of seed 4 was packed (1,793,258 bytes) but does not meet the release rule.
The worst paths of each seed are in the place-and-route record, run AH.

## `make release` on 205d42f, the line width with the three repairs

`make release` on a clean clone of 205d42f with `build/` empty, started 11:56:28 and finished
14:11:08 UTC, exit 2 after 8,080 s, beside the full-frame tests, the whole-store replay, coverage,
the top-level lists and two CI runs (load 7 to 16). The RTL of main's later commits differs from
205d42f only in comments (d34795d), and the netlist smoke test and the tests changed after it.

| Stage | Wall time (s) | Exit |
|---|---|---|
| synth | 291 | 0 |
| kept_copies | 4 | 0 |
| four_state | 391 | 0 |
| netlist_smoke | 1,667 | 2 |
| pnr_seed1 | 5,318 | 2 |
| pnr_seed3 | 6,803 | 2 |
| pnr_seed2 | 7,154 | 2 |
| pnr_seed4 | 7,781 | 2 |
| seed_table | 0 | 1 |
| bitstream | 4 | 0 |

```
release: FAIL (committed seed 4 not clean, 0 of 4 seeds clean)
```

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|---|
| `sensor_sclk` | 120.00 | **107.93 (-10.1%)** | **98.98 (-17.5%)** | **113.97 (-5.0%)** | 123.76 (+3.1%) |
| `mem_clk` | 133.33 | **126.53 (-5.1%)** | **122.85 (-7.9%)** | **125.33 (-6.0%)** | **115.54 (-13.3%)** |
| `core_clk` | 55.00 | 70.22 (+27.7%) | 72.23 (+31.3%) | 65.50 (+19.1%) | 72.95 (+32.6%) |
| `eth_clk` | 125.00 | 139.31 (+11.4%) | 140.86 (+12.7%) | 145.50 (+16.4%) | 135.63 (+8.5%) |
| `eth_rx_clk` | 125.00 | 322.48 | 290.70 | 326.37 | 331.35 |
| `host_clk` | 60.00 | 139.49 | 142.69 | 142.63 | 144.13 |
| `clk_ref_25` | 25.00 | 253.55 | 255.43 | 230.10 | 213.77 |
| Hold violations | | 0 | 0 | 0 | 0 |
| Crossings | | 67 of 67 | 67 of 67 | 67 of 67 | 67 of 67 |
| I/O registers | | 265 of 265 | 265 of 265 | 265 of 265 | 265 of 265 |
| Sensor pairs terminated | | 18 of 18 | 18 of 18 | 18 of 18 | 18 of 18 |

The seeds annealed for 512 to 716 s and routed in 3,300 to 6,414 s. The termination row comes
from `scripts/check_termination.py` run by hand on each seed's config after the release, because
205d42f's `make pnr` did not yet call it (ea9444d added it). The four-state run passed on both
cell sets with the strict run the listed miss. The netlist smoke test stopped at the width unit's
ROMs, which the netlist's DP16KD model could not load; with INITVAL loading (27496d8),
`make netlist-smoke` on a clean clone of 27496d8 passed in 1,845 s. The bitstream of seed 4 was
packed (1,795,015 bytes) but does not meet the release rule. The worst paths of each seed are in
the place-and-route record, run AG.

## `make release` on d488905

`make release` on a clean checkout of d488905 with `build/` empty, started 22:45:37 and finished
23:31:31 UTC, exit 0 after 2,754 s. It shared the machine with the full-frame tests, coverage,
the top-level lists and two replays of the store (load 11 to 19, 3 at the end). The stage table
(`build/release/stages.md`):

| Stage | Wall time (s) | Exit |
|---|---|---|
| synth | 193 | 0 |
| kept_copies | 2 | 0 |
| four_state | 132 | 0 |
| netlist_smoke | 1,385 | 0 |
| pnr_seed3 | 1,872 | 0 |
| pnr_seed4 | 2,105 | 0 |
| pnr_seed2 | 2,261 | 2 |
| pnr_seed1 | 2,557 | 0 |
| seed_table | 0 | 0 |
| bitstream | 2 | 0 |

```
release: pass (committed seed 4 clean, 3 of 4 seeds clean)
release: pass
make release exit 0 after 2754 s
```

The seeds, the netlist smoke test and the four-state run ran side by side after synthesis. The
seeds annealed for 216 to 386 s and routed in 1,264 to 1,774 s (router1). Seed 2 exits 2 because
it misses `mem_clk`; the seed table applies the release rule, the committed seed and one other
clean, and passes. Synthesis gave the netlist of run Y (SHA-256 f709f05b...), and every seed
repeated run Y with the same placement and routing checksums:

| Seed | Placement checksum | Routing checksum |
|---|---|---|
| 1 | 0x259f719f | 0x06c8c350 |
| 2 | 0x13456154 | 0x5c8d92d9 |
| 3 | 0xdc5d9db9 | 0x35266139 |
| 4 (committed) | 0xd4a5ae80 | 0x94b8de53 |

The four-seed table (`build/release/seeds.md`, Fmax in MHz and margin over the constraint):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|---|
| `sensor_sclk` | 120.00 | 127.10 (+5.9%) | 132.35 (+10.3%) | 130.33 (+8.6%) | 128.06 (+6.7%) |
| `mem_clk` | 133.33 | 138.83 (+4.1%) | **132.91 (-0.3%)** | 139.82 (+4.9%) | 139.28 (+4.5%) |
| `core_clk` | 55.00 | 77.56 (+41.0%) | 73.80 (+34.2%) | 78.74 (+43.2%) | 80.01 (+45.5%) |
| `eth_clk` | 125.00 | 134.35 (+7.5%) | 126.25 (+1.0%) | 125.19 (+0.2%) | 139.78 (+11.8%) |
| `eth_rx_clk` | 125.00 | 349.90 | 368.87 | 322.27 | 413.91 |
| `host_clk` | 60.00 | 125.94 | 142.57 | 144.74 | 151.13 |
| `clk_ref_25` | 25.00 | 265.32 | 241.20 | 240.79 | 225.33 |
| Hold violations | | 0 | 0 | 0 | 0 |
| Crossings | | 65 of 65 | 65 of 65 | 65 of 65 | 65 of 65 |
| I/O registers | | 265 of 265 | 265 of 265 | 265 of 265 | 265 of 265 |

A clean checkout of 79abe44, whose files differ from d488905 only in the coverage report's
script and its test, gave the same stage results, the same checksums and `release: pass`, exit 0
after 3,452 s. That was the first run with the seeds left to the seed table.

## Routing time with a core for each seed

`make seeds` on a clean checkout of d488905 after the release runs, with one simulation beside
it (load 2 to 8 on 15 cores, so each seed had a core), exit 0 after 2,481 s with synthesis. Every
seed gave the checksums above again.

| Seed | Annealing (s) | Routing, router1 (s) | In the release run (s) |
|---|---|---|---|
| 1 | 349 | 1,658 | 386 / 1,774 |
| 2 | 273 | 1,439 | 292 / 1,576 |
| 3 | 195 | 1,132 | 216 / 1,264 |
| 4 | 368 | 1,254 | 371 / 1,331 |

With a core each, routing took 19 to 28 minutes. The release run, beside the other release checks
at a load of 11 to 19, routed 1.06 to 1.12 times as long. The twenty-fold slowing recorded in
`runs/full_pnr.md` was seen in the clocks when CI shared the machine with run Y, whose runs saw a
load of 7 to 34.

## `make release` on 63ef385

`make release` on a clean checkout of 63ef385 with `build/` empty, started 18:02:36 and finished
19:22:01 UTC (4,765 s), on a machine shared with the full-frame tests, coverage and the top-level
lists (load 15 to 24). Every stage ran, with the same checksums and the four-seed table above. The
stage table (`build/release/stages.md`):

| Stage | Wall time (s) | Exit |
|---|---|---|
| synth | 319 | 0 |
| kept_copies | 4 | 0 |
| four_state | 325 | 0 |
| netlist_smoke | 2,146 | 0 |
| pnr_seed3 | 2,945 | 0 |
| pnr_seed4 | 3,342 | 0 |
| pnr_seed2 | 3,543 | 2 |
| pnr_seed1 | 4,435 | 0 |
| seed_table | 1 | 0 |
| bitstream | 6 | 0 |

```
release: pass (committed seed 4 clean, 3 of 4 seeds clean)
release: FAIL
```

The seed table passed the release rule, but the script then exited 1: it also counted seed 2's
own exit status, which is non-zero by design when a clock misses, as a failed stage. The fix
(f09d87a) leaves the seeds to the seed table (`scripts/release.sh`, the line after `wait`). On
that run's stage table the fixed check passes, and on the same table with the four-state stage's
exit set to 1 it fails.

## The netlist runs and the bitstream (d488905)

The netlist smoke test and the four-state run gave these lines on d488905, and the same on 79abe44 and 63ef385:

```
PASS dp16kd_compare: 10 configurations, 20000 port B reads each, identical
PASS netlist_smoke: tb_top_live_basic on the netlist, 4 profiles equal to the model's
PASS four_state asic configured: no X or Z on any watched signal from 8022 to 48022 ns
KNOWN MISS four_state asic strict: 19 watched signals, resets or clocks failed from 6859 to 46859 ns
PASS four_state fpga configured: no X or Z on any watched signal from 8022 to 48022 ns
KNOWN MISS four_state fpga strict: 19 watched signals, resets or clocks failed from 6859 to 46859 ns
```

The netlist smoke test synthesizes with the testbench's short frames and waits (ROWS 16, the
short power-on and SDRAM waits), so its netlist comes from the same RTL and flow but is not the
release netlist itself. Yosys 0.69 installs DP16KD and MULT18X18D only as blackboxes, so the
netlist run uses models written under `tb/netlist`, and the DP16KD check is between two models
written here, not against a vendor model. With the installed blackbox no frame reached the core.
The port reset checks and every test that reads internal signals are not run on the netlist.
`tb/netlist/plant_lut_fault.sh` inverts one LUT of the solver and the test fails with 2,047 wrong
positions in the first profile.

The four-state strict run, with no initial value at all, keeps the clock-alive counters of the
host, PHY receive and sensor clocks unknown, because they have only a power-up value, and 19
watched signals follow them (`doc/four_state.rst`). The configured run loads the five flops that
the configuration initializes and passes on both cell sets.

The bitstream of seed 4 is `build/pnr/seed4/kinabalu_top.bit` (1,557,317 bytes, SHA-256
4af1eda2...). It was not loaded into a device.
