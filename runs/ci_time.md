# CI time

The aim is `make test` (`.ci/run`) within 20 minutes on a clean clone, with every check kept.
`scripts/run_checks.py` prints each check's wall time and the CPU time of its whole process tree
(from `wait4`), and the sum over all checks.

## Where the time goes, 3a8fd2f

`.ci/run` on a clean clone of 3a8fd2f, empty HOME, idle machine of 15 cores, `JOBS=12`: 1,794 s,
25,150 CPU seconds (419 CPU minutes), so no schedule on 15 cores could finish in under 28 minutes.
Wall time summed over the checks: 20,068 s, of it 9,635 s in 78 top-level simulations (2,378 s
of them the six `*_cells` pairs), 2,942 s in the four top-level testbench builds and 7,491 s in
the rest.

`perf record` of `tb_top_live_basic` on the FPGA cells (259 CPU s, 3 ms simulated, 12.3 us/s):

```
30.01%  Vtb_top___024root___eval_triggers_vec__act
11.48%  VlTriggerScheduler::resume
 7.48%  VlTriggerScheduler::moveToResumeQueue
 6.15%  Vtb_top___024root___eval_act__0
 3.98%  Vtb_top___024root___timing_resume
```

The generated model has 326 triggers and 140 trigger schedulers, and computes every trigger and
visits every scheduler in each evaluation. Counted with uprobes over the first 300 us of the test:
1,957,764 time steps (6.5 a nanosecond), 8,269,801 trigger evaluations and 4,109,534 resume
passes. Of the schedulers, 82 were `wait` statements of the test tasks: Verilator inlines a task
at every call, so `wait (head.frames_started > started)` alone was 20 schedulers, in every test,
whether it runs that task or not. Eighteen more were the sensor head model's lanes, each waiting
on its own slot count. The time steps themselves are mostly the sensor link: 17 lanes at
480 Mb/s with skews of their own, each transition again after its `DELAYF` delay.

## Change 1, 82bad2a: waits on events

Each wait on a counter of the head model, the RGMII and USB models or the testbench now loops on
an event that fires after every change of that counter (`TB_WAIT_HEAD`, `TB_WAIT_EVENT` in
`tb/top/tb_top.sv`), which resumes in the same time step as the change did. The lanes of the head
model wait on one slot event. Schedulers 140 to 68. The time steps and trigger evaluations are
the same in number (8,269,801 in 300 us), but each is cheaper.

| Binary | `tb_top_live_basic`, CPU s | Received profiles |
|---|---|---|
| before (testbench of 3a8fd2f, same RTL) | 234.0 | |
| after | 181.3 | identical files (`diff -r` of the dumps) |

Both ran side by side on a loaded machine, so the 234 s is not the 259 s of the idle profile.

`core_ref` cases of one unit, cell set and frame size share one build, under a lock, with a stamp
of the sources' content: 26 builds become 10.

Tried and not taken:

- `DELAYF` with a forked process per change instead of its queue and wake-up event: 236 CPU s
  against 188 s for the same test, so the fork costs more than the extra evaluation it saves.
  Reverted.
- Verilator `--output-groups 0` and `24` for the testbench build: 1,046 and 920 user CPU seconds
  against about 800 with the default (the build's job count), on a loaded machine. Not taken.

## Change 2, 69a6c3f and after: builds and clean copies

The three `core_back` parts share their builds by cell set and frame size. The planted faults
take the result of each check of the same run as the clean copy's result
(`--clean-results build/checks`), where that result is newer than every source file of the tree;
otherwise they run the clean copy as before. A result file that says `exit 1` made F05 a miss,
and a source file touched after the check made the run fall back to its own clean copy. In the
CI run on 69a6c3f the wrapper's own log beside the tree was newer than the results, so the four
clean copies still ran; the guard looks at the source folders only since the commit after it.
The top-level builds get 1,200 s, since two CI runs beside place-and-route runs took them past
900 s.

## CI runs

| Commit | Machine | Jobs | Result | Wall | CPU s, sum of the checks |
|---|---|---|---|---|---|
| 3a8fd2f | idle, 15 cores | 12 | 82 passed, 1 known miss, 1 time-out (`crossings_check` at 900 s) | 1,794 s | 25,150 (`time`) |
| 92dccbf | idle machine | 12 | passed | 1,829 s | not measured |
| 82bad2a | three place-and-route runs beside | 8 | 83 passed, 1 known miss | 2,137 s | 19,363 |
| 69a6c3f | three place-and-route runs beside | 12 | 83 passed, 1 known miss | 1,663 s | 19,375 |
| 1f75b14 | two place-and-route runs beside | 12 | 83 passed, 1 known miss; the planted faults took all four clean copies from the run | 1,699 s | 21,477 |

On 69a6c3f the largest were the planted faults (1,476 CPU s), the four top-level builds (929 to
979 each), `crossings_check` (895), the `core_back` parts (1,809 together), synthesis and pack
(695), and the top-level simulations (7,092 together). CPU time grows with the load of the
machine, so the builds read higher here than on an idle machine.

The sums differ by a tenth between runs of the same checks: on 1f75b14 the top-level simulations
summed to 9,136 CPU s against 7,092 on 69a6c3f, with the machine loaded differently, so a
difference of that size between two runs says nothing by itself.

## Where it stands

19,375 to 21,477 CPU seconds on 15 cores is 21.5 to 23.9 minutes with a perfect schedule, so the 20-minute aim is
still missed, by less than before. The top-level simulations are still the largest part, and
their cost is now the number of time steps, most of them the sensor lanes' transitions and their
delayed copies. Cutting those without weakening the stimulus means changing the `DELAYF` model
or the lane model; making the lanes' skews equal would cut them most and would also stop
exercising the aligner's per-lane taps in every test that is not about the link, so it was not
done.

## 9b07c7c and 436de68, a later machine

`.ci/run` on clean clones with an empty HOME (`JOBS=12`), on a machine of the
same kind that replaced the earlier one, beside the four seeds of run AG, the whole-store replay,
the full-frame tests and, for the second, coverage (load 7 to 16):

| Commit | Checks | Wall | CPU s summed over the checks |
|---|---|---|---|
| 9b07c7c | 84 passed, 1 failed (`tb_top_decide_cfg_race_live`, fixed in 627140c), 1 known miss | 765 s | 8,478 |
| 436de68 | 85 passed, 1 known miss | 884 s | 8,849 |
| b30883a, idle machine | 85 passed, 1 known miss | 1,047 s | 14,547 |
| 3a2620f, idle machine | 85 passed, 1 known miss | 1,133 s | |
| 160c817, beside coverage and the whole-store replay | 85 passed, 1 known miss | 990 s | 10,831 |
| d6bbac7, beside the whole-store replay, with `netlist_view` | 86 passed, 1 known miss | 791 s | 10,415 |

The checks are those above plus four new ones (`tb_top_live_reenter`, `tb_top_link_edge_column`,
the bridge's re-entry scenarios and the sensor edge-column bench), and they cost under half the CPU
time they took on the earlier machine, so the difference is the machine and not the checks. The
CI run that landed 7b934e4 took 1,211 s. The run on b30883a had the machine to itself (load
below 1 at its start) and still summed more CPU time than the two loaded runs; we did not find
out why, so the sums here vary by more than the tenth seen on the earlier machine.

The run on 160c817 (the receiver's per-lane copies, run AH) shared the machine with `make coverage`
(three jobs) and the whole-store replay (load 4 to 15 during it). The CPU figure of the 3a2620f run
was not recorded. The CI run that landed 3a2620f took 1,221 s.
