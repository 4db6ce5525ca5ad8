# Line coverage of the RTL

We measure Verilator line coverage of `rtl/` over the simulated checks of `tests/checks.txt`:
the unit testbenches, the core reference cases and the top-level tests, each run as CI runs it.
The command is

```
make coverage                      # scripts/coverage.py --jobs 3
```

It copies the working tree into `build/coverage/tree`, so the coverage builds never meet the CI
builds in `build/`, and runs `scripts/run_checks.py` there on every check except lint, the model
tests, synthesis, the constraint and crossing checks and the planted faults (`NOT_SIMULATED` in the
script). A `verilator` placed first on `PATH` (`scripts/coverage_bin/verilator`) adds
`--coverage-line` to every `--binary` build and puts a launcher in place of the executable, which
gives each run its own data file, because the runs of one executable share a working directory.
No `run.sh` changes, and a test added to the manifest is measured without further work. The data
files are merged with `verilator_coverage --write` and only points in `rtl/` count. Time-outs
are four times those of the manifest.

The command exits non-zero when a check fails (a listed known miss is still allowed), when a
simulation run ends without writing its data (the launcher lists it in `data/missing.txt`) and is
not the one run that must fail (`EXPECTED_NO_DATA`, below), when
a check that is not a top-level build leaves no data, or when an exclusion no longer matches its
source line. `--only` runs a subset and marks the figures partial. `--report-only` merges and
reports the data of the last run again.

Note that `run_checks.py` starts each check in its own session, so stopping `coverage.py` leaves
the running checks behind, and their process groups must be stopped as well. The time-outs inside
the `run.sh` scripts (120 s a bridge scenario, 300 s a core case) are not scaled, and they held in
these runs.

Toggle coverage was left off. It is not the target, and it adds a point per signal bit to the
four top-level builds, which already take about 290 s each with line coverage on three cores.
`--coverage-max-width` only limits toggle points, so it does not matter here.

## Receiver copies, ca89d82

`make coverage` from a clean clone of ca89d82, whose RTL is that of fd72c9a (the receiver's
per-lane copies, review row D28) apart from a header comment, on three jobs beside the whole-store
replay and a CI run: exit 0 after 2,841 s, every check passed apart from the listed known miss,
and every exclusion still matched its line.

```
| total | 3373 | 3337 | 98.9%, meets the 90% target | 97.9% |
| total without the 15 excluded lines | 3358 | 3335 | 99.3% | |
coverage: 36 uncovered lines in build/coverage/uncovered.txt, tables in build/coverage/summary.md
```

The sensor unit has 659 lines, 644 covered (97.7%); the other units are as at 436de68 below. The
same 23 lines outside the exclusions stay uncovered, the aligner's 12 among them: the slot-search
failures, the search cap and the last parking arm. The change adds seven lines to the sensor unit,
all covered.

## Line width with the three repairs, 436de68

`make coverage` from a clean clone of 436de68, whose RTL is that of 205d42f (the line width and
review rows D25 to D27), on three jobs beside run AG's seeds, the whole-store replay, the
top-level lists and a CI run. The checks took 2,497 s, and every check passed apart from the
listed known miss, but the report stopped: coverage had not been run since the line width, and
nine exclusions no longer matched their lines, which the width and bridge changes had moved by
2 to 43 lines. Each was moved to the line that reads the same text (the nearest one where the text
appears twice), the range lengths kept, and `--report-only` on the same data gave:

```
| total | 3366 | 3330 | 98.9%, meets the 90% target | 97.9% |
| total without the 15 excluded lines | 3351 | 3328 | 99.3% | |
coverage: 36 uncovered lines in build/coverage/uncovered.txt, tables in build/coverage/summary.md
```

| Unit | Lines | Covered | Line coverage | Points reached |
|---|---|---|---|---|
| sensor | 652 | 637 | 97.7% | 98.1% |
| bridge | 757 | 747 | 98.7% | 96.9% |
| sdram | 252 | 252 | 100.0% | 100.0% |
| core | 930 | 923 | 99.2% | 98.2% |
| eth | 210 | 209 | 99.5% | 98.2% |
| host | 375 | 372 | 99.2% | 98.1% |
| cells | 152 | 152 | 100.0% | 95.3% |
| top | 38 | 38 | 100.0% | 100.0% |

The 23 uncovered lines outside the exclusions are the reader's pick in the clock its frame
finishes (7), the capture count of 0 (2), the aligner (12) and the PHY start-up sequencer's
default arm (2). The aligner's are its slot-search failures, a lost candidate and eight runs
without a decision, which no test reaches now that the row-end word decides the first run, its
search cap, and the last arm of the parking fallback (`fallback` of 0). The moved lines read the same text as before, but their reasons were not derived again against
the width RTL; the committed exclusion file matches 436de68 apart from the decoder's `default`, which a
comment of d34795d moved down by one line.

## Release 1.0, d488905

`make coverage` (`PYTHON=/usr/bin/python3`) from a clean checkout of d488905, the release
commit, on three jobs beside the release's place and route, the full-frame tests, the top-level
lists and two replays of the store (load 11 to 19). It exited 0 after 2,228 s. The checks took
2,227 s, 183 simulation runs, and every check passed apart from the listed known miss
(`tb_top_capture_replay_rows32`, review row D1).

```
coverage: no data from sensor_units: build/sensor/tb_wrong_order/tb_sensor_rx  (exit 1), as expected: the run releases the PHY reset with the edge clock running and must fail (sensor_rx_wrong_order)
| total | 3078 | 3043 | 98.9%, meets the 90% target | 98.0% |
| total without the 15 excluded lines | 3063 | 3041 | 99.3% | |
coverage: 35 uncovered lines in build/coverage/uncovered.txt, tables in build/coverage/summary.md
make coverage exit 0 after 2228 s
```

The unit table is that of the 5319649 run below, figure for figure, and the 22 uncovered lines
outside the exclusions fall in the same places: the reader's pick in the clock its frame finishes
(7), the capture count of 0 (2), the aligner (11) and the PHY start-up sequencer's default arm
(2). The two lists of lines were not compared file to file. Every unit is at 97.8% or more
against 90%.

Until d488905 the report ended in FAIL on every run, because `sensor_rx_wrong_order` stops with
`$fatal` before Verilator writes its data. `EXPECTED_NO_DATA` in `scripts/coverage.py` now names
that run by its check and executable and prints why it has no data; it is taken only with a
failing exit, and any other run without data still fails the report. The lines only that run
reaches count as uncovered, so the figures stay a lower bound. `model/tests/test_coverage_missing.py`
holds the rule, and it failed with the check's name left out of the match. The data of a clean
run of 79abe44 (the same RTL, 3,043 of 3,078 lines) re-reported with the new rule gave exit 0,
and exit 1 with a second, made-up run added to `missing.txt`.

## Release run, 5319649

`make coverage` from a clean checkout of 5319649, whose `rtl/` is that of the release (the
release commit adds only the netlist smoke test under `tb/netlist`), on three jobs beside the
release's place and route and the full-frame tests (load 17 to 24). The checks took 3,404 s and
every one passed apart from the listed known miss, 183 simulation runs in all. The report then
stopped on two faults of the script's own lists, which were mended and the report made again from
the same data with `--report-only`: the exclusion of the writer's default arm named line 466 of
`frame_bridge.sv`, which is line 467 since e370c90, and the two kept-copy checks, which simulate
nothing, were not in `NOT_SIMULATED`.

| Unit | Lines | Covered | Line coverage |
|---|---|---|---|
| sensor | 645 | 631 | 97.8% |
| bridge | 748 | 738 | 98.7% |
| sdram | 252 | 252 | 100.0% |
| core | 694 | 687 | 99.0% |
| eth | 193 | 192 | 99.5% |
| host | 371 | 368 | 99.2% |
| cells | 140 | 140 | 100.0% |
| top | 35 | 35 | 100.0% |
| total | 3,078 | 3,043 | 98.9% |
| total without the 15 excluded lines | 3,063 | 3,041 | 99.3% |

Every unit is above the 90% target. The report still ends in FAIL for the reason given under
e370c90 below: `sensor_rx_wrong_order` must fail and stops before Verilator writes its data, so
the figures are a lower bound. The 22 uncovered lines outside the exclusions are
the reader's pick in the clock its frame finishes (7), the capture count of 0 (2), the
aligner's fallback clear, slot-search failures and search cap (11) and the PHY start-up
sequencer's default arm (2).

## How lines are counted

Verilator gives block points for statement lists and branch points for each side of an `if`,
`case` and `?:`, with the lines each point covers. A line is covered when any point that lists it
was reached in any run, summed over instances and parameter sets. Verilator also adds a point for
the untaken side of an `if` without `else`, which lists no line. It is left out of the line figure
and kept in the second figure, the share of all points reached. Continuous assignments get no
points, so purely structural files (`sensor_rx`, `sensor_phy`, `profile_tx`, `rgmii_tx`,
`profile_stream`, `sdram_port`, `pll_set`, the FPGA clock gate) and the packages have no lines
to count. `pulse_sync` is not used by the design. Code in a generate branch that no build
elaborates is not seen at all.

## Results

Before is the current main at 6b47f95, run from f244ad5 (main plus the first version of the
script), one whole run of 46 checks: 45 passed and `tb_top_capture_replay_rows32` was the listed
known miss. The checks took 3,746 s (62 minutes) with `--jobs 3` on three cores, beside other work
on the machine. The four top-level builds take about 290 s each and the top-level tests 130 to
400 s each. That first version read the paths of the core testbenches wrongly, so the figures below
were made again from the same data with `--report-only` and the present script.

After adds the tests of this branch. The checks that this branch changed or added (`host_units`,
`host_capture_count_field`, `sensor_units`, `bridge_units`, `core_ref_saturate`,
`core_back_units`) were run again with `--only`, `bridge_units` at 0396de3, `sensor_units` at
258b70e and the others at 2f59fed, whose testbenches are the same. Their data replaced the same
checks' data of the run on main. The RTL and every other testbench are the same at both commits.
The integrator's run of `make coverage` on the final main gives the whole figure in one run.

The last column is one whole `make coverage` run at 3095b02, which has every test of this branch
but `decide_window`: 48 checks, 46 passed and two listed known misses
(`host_capture_count_field`, `tb_top_capture_replay_rows32`), exit 0, 2,654 s (44 minutes) on
three cores. It gives the same 2,701 covered lines as the composed figure at that commit, and the
bridge column lacks only the four lines that `decide_window` adds.

| Unit | Lines | Before | After | Whole run at 3095b02 |
|---|---|---|---|---|
| sensor | 571 | 94.4% | 97.4% | 97.4% |
| bridge | 551 | 97.1% | 98.5% | 97.8% |
| sdram | 230 | 100.0% | 100.0% | 100.0% |
| core | 691 | 98.4% | 99.0% | 99.0% |
| eth | 171 | 99.4% | 99.4% | 99.4% |
| host | 370 | 96.5% | 99.2% | 99.2% |
| cells | 126 | 97.6% | 97.6% | 97.6% |
| top | 32 | 100.0% | 100.0% | 100.0% |
| total | 2,742 | 97.2% | 98.7% | 98.5% |
| total, 18 lines excluded | 2,724 | 97.8% | 99.2% | 99.1% |
| points reached | | 95.8% | 97.8% | 97.7% |

Both meet the 90% target. The per-file tables and the uncovered lines of a run are in
`build/coverage/summary.md` and `build/coverage/uncovered.txt`:

```
rtl/bridge/bridge_reader.sv:292: if (head_done && pick) begin
rtl/cells/common/async_fifo.sv:133: (excluded) else begin
rtl/sensor/sensor_aligner.sv:505: if (slot_lost) begin
rtl/sensor/sensor_aligner.sv:534: search_time == 14'(SEARCH_LIMIT)) begin
```

## Uncovered lines by cause

Of the 76 lines uncovered on main, 37 remain, 16 of them excluded:

| Cause | Lines | After |
|---|---|---|
| register writes the host bench never made (`G1_2`, `G1_3`, `THRESH`, `NYMIN`, `RANK_WEIGHT`, the MAC and IP registers, `ETH_CONTROL`) | 10 | covered by the register sweep in `host_tb` |
| saturations that the reset kernels never reach, as the specification notes for the derivative passes | 4 | covered by the case `core_saturate` |
| receiver disabled in mid-frame (`rx_enable` cleared): the aligner's stop and the decoder's abort group | 10 | covered |
| word alignment without a stable reading, and the restart after a failed attempt | 7 | covered by the open data pair at start-up |
| slot search with no candidate left or eight runs without a decision, and the 16,000-clock cap on the delay search | 11 | not covered |
| parking rules for an eye that starts late in the tap range | 3 | not covered |
| `MEM_CAPTURE_COUNT` above the ring at the bridge | 2 | covered by `capture_full` |
| core reset while the reader holds two replay slots | 2 | covered by `core_reset_ahead` |
| configuration moved or link lost during the writer's four-clock decision (`frame_bridge.sv` 336 to 342) | 4 | covered by `decide_window` |
| the reader's pick in the clock its head finishes (`bridge_reader.sv` 292 to 298) | 7 | not covered |
| `default` arms that no state reaches | 6 | excluded |
| limits that cannot be reached (`eigen_lane.sv` 197) and the two-held branch of the FIFO output queue | 4 | excluded |
| if and else of the rounding functions, which Verilator does not count | 6 | excluded |

The function branches were checked on a small module: a function that returns from an `if` and
its `else` gets zero counts on both points, while the `?:` points on the `else` line count. Every
rounded result passes one of the two branches, and the outputs match the model bit
for bit, so we exclude those lines and do not count them as missed.

`decide_window` reaches the writer's decision lines, but two planted faults there (the decision
ignoring a moved configuration, and the writer staying in its decision when the frame start is
lost) still pass it, because the design's other guards hold in that scenario. It is not the race
of the commit-pipeline model, whose top-level tests (`tb_top_decide_cfg_race_live` and `_capture`)
are still not written. The reader's pick in the clock its head finishes and the slot-search
failures (a data lane that shows the training word at no delay, or at two delays for eight
blanking runs, which the link source cannot yet produce) are the next tests to write, 21 lines in
all.

## Tests added

| Check | What it adds | Seen to fail |
|---|---|---|
| `host_units` (`host_tb`) | every RW register written with all ones, zero and a pattern, read back through its field width, sign extension for the taps, and the copies in the core and each domain; a write to each read-only register refused with its value unchanged | `RANK_WEIGHT` stored as 7 bits fails with `write 001c of 5a3c96e1: ... value 00000061, expected 000000e1` |
| `host_capture_count_field` | `MEM_CAPTURE_COUNT` writes of 0, 1, 409, 410, 511, 0x200 and 0x5A3C96E1 | fails on the design, listed in `tests/known_misses.txt` |
| `core_ref_saturate` | model case with taps of +-(2^17 - 1) and alternating signs on edge, checker, stripe, dot and noise frames | the vertical saturation turned into a wrap fails at frame 0, row 0, column 0 |
| `core_back_units` | runs the new case through its loop over `tests/cases/core_*` | (as `core_ref_saturate`, not run separately) |
| `sensor_units` (`sensor_rx`) | `rx_enable` cleared in mid-frame: one abort group, link down, no frame until set again; a new head with one data pair open: no alignment for 400 us, link up once the pair works | aligner with `!enable` ignored fails the first; aligner that stays in its fail state fails the second |
| `bridge_units` | `capture_full`: capture count 511 stores 409 held frames, live waits and drops, replay plays all 409 in slot order; `core_reset_ahead`: replay resumes at the first slot not started; `decide_window`: `MEM_MODE` written and the link lost in the decision clocks | a clamp to 408 fails `capture_full`; resuming one slot later fails `core_reset_ahead`; `decide_window` was not seen to fail (above) |

The failing runs were made on a copy of the tree under `/tmp` with the one RTL line changed.

Without coverage, with `scripts/run_checks.py --jobs 3` on three busy cores at 258b70e, the new
CI lines took 67 s (`host_capture_count_field`, a fresh build) and about 75 s
(`core_ref_saturate`, measured by hand, because the manifest run reused its build). The changed
checks took 64 s (`bridge_units` before `decide_window`, the two scenarios add about 25 s), 394 s
(`sensor_units`, about 10 s more simulation), 371 s (`host_units`) and 456 s (`core_back_units`,
two more runs of a 128 x 16 case). `decide_window` adds under a second of simulation.

## The command's own failures

A clone of this branch with three planted checks in `tests/coverage_checks.txt`, run with
`scripts/coverage.py --only selftest_fail selftest_nothing selftest_timeout`, exited 1:

```
FAIL selftest_fail (exit 1, 13 s), log .../selftest_fail.log
coverage: FAIL, the figures above are not the whole design's
  a check failed (run_checks.py above)
  1 simulation runs wrote no coverage data:
    selftest_timeout: build/cells/async_fifo_tb_fpga/obj/sim  (exit 143)
  selftest_nothing: no coverage data (a check that simulates nothing belongs in NOT_SIMULATED)
```

`selftest_fail` is the FIFO bench followed by `false`, `selftest_timeout` runs the FIFO
simulation under a 10 ms `timeout` and then exits 0, and `selftest_nothing` is `true`. An
exclusion moved one line down made `--report-only` exit 1 with
`tests/coverage_exclusions.txt:11: rtl/host/regfile.sv:224 no longer reads 'default: step <= WAIT;'`.

## Design against the documents

`MEM_CAPTURE_COUNT` limits the whole written word, not the field [8:0]. The register map says that
bits outside a field are ignored on write, so 0x200 should store 1 (field 0) and 0x5A3C96E1 should
store 225. The design stores 409 for both:

```
MEM_CAPTURE_COUNT write 00000200: status 20 value 00000199, expected 00000001
MEM_CAPTURE_COUNT write 5a3c96e1: status 20 value 00000199, expected 000000e1
FAIL host_capture_count_field: 4 errors
```

Either the regfile limits the field or the register map says that the limit applies to the whole
word. The check stays in CI as a listed known miss.

## Not run or not checked

- The after figure is composed from runs as described above. The whole run at 3095b02 does not
  have `decide_window`.
- The run-time cost of coverage on the CI machine was not measured; the times above are from three
  cores beside other work.
- Generate branches that no build elaborates do not appear in the data, so their lines are in
  neither the covered nor the uncovered count.
- The ROWS 128 top-level runs and the three long top-level tests outside CI are not part of the
  command.

## Run on the merged design, e370c90

`scripts/coverage.py --jobs 4` at e370c90, after the bridge pipeline, the PHY start-up sequence,
the core changes and every test branch were merged, on a machine shared with place-and-route,
CI and full-frame runs (2,157 s). The run failed twice for reasons outside the RTL, both fixed
in the commit that follows it, and the data were then reported again with `--report-only`:
the new `kernel_copies` check reads the synthesized netlist and simulates nothing, so it now
joins the checks the command skips; and the exclusions of `frame_bridge.sv`, `profile_mac.sv`,
`regfile.sv` and `deriv_lane.sv` had moved with their lines, so they now name the new lines.

| Unit | Lines | Covered | Line coverage |
|---|---|---|---|
| sensor | 632 | 617 | 97.6% |
| bridge | 635 | 625 | 98.4% |
| sdram | 239 | 239 | 100.0% |
| core | 694 | 687 | 99.0% |
| eth | 180 | 179 | 99.4% |
| host | 371 | 368 | 99.2% |
| cells | 126 | 123 | 97.6% |
| top | 35 | 35 | 100.0% |
| total | 2,912 | 2,873 | 98.7% |
| total without the 18 excluded lines | 2,894 | 2,871 | 99.2% |

The report still ends in FAIL, because one run wrote no data: `sensor_rx_wrong_order`, the
receiver run that releases the PHY reset with the edge clock running and must fail. It stops
before Verilator writes its coverage, so the lines only it reaches are counted as missed, and
the figures are a lower bound. The 23 uncovered lines outside the exclusions are the aligner's slot-search failures and search cap (12), the bridge reader's pick in
the clock its frame finishes (7), the bridge's capture count of 0 (2, unreachable since the
register file stores a field of 0 as 1) and the default arm of the PHY start-up sequencer (2).
