# Top level at full frame size

The top-level testbench (`tb/top/tb_top.sv`) with the whole design at COLS 2048 and ROWS 128,
the FPGA cell wrappers, Verilator 5.046, outside CI. The full-frame tests are in
`tb/top/tb_top_full.svh` and run side by side with

```
make full-frame                       # FULL_JOBS=5 simulations at a time, FULL_TIMEOUT=18000 s each
ROWS=128 tb/top/run.sh <test>         # one of them, as make full-frame starts it
```

With the receiver's per-lane copies (fd72c9a, review row D28) `make full-frame` passes all 18
tests with the same figures (section "Receiver copies, fd72c9a"). With the line width and the
three repairs of review rows D25 to D27 (716de7c, whose RTL is that of
205d42f) `make full-frame` passed all 18 tests (section "Line width with the repairs, 716de7c"),
as it did on the width RTL alone (section "Line width, 9963174"). On Release 1.0 (d488905) `make full-frame` passed all 18 tests from a clean checkout, and the
replay of the whole store passed with all 409 slots and with 128 (section "Release 1.0, d488905" and "Replay of the whole store through the host registers" below). The
sections after it keep the history: `make full-frame` at 7735dec passed all 18 tests in 75
minutes (`full-frame: 18 of 18 passed`), with the figures below.

## Receiver copies, fd72c9a

`make full-frame` (five at a time) on a clean clone of fd72c9a, beside the release run of the same
commit (run AH), the whole-store replay and the top-level lists, at a load of 6 to 21:
`full-frame: 18 of 18 passed`, exit 0 after 4,050 s. The figures are those of 716de7c to the
tenth of a microsecond: 409 frames committed at 2,604.2 frames/s, 4.68 us after their last pixel;
replay at 839.2 frames/s from slot 0 and through the last slot, 15 profiles equal to the model
with widths (`tb_top_full_capture_replay`, 3,936 s); live latency 1,736.3 us to the 24th datagram
(`tb_top_full_latency`, 861 s); recovery 988.2 to 988.3 us for the clock and swap losses, 574.7 to
579.3 us for the decode losses and 554.7 to 559.3 us for the pair losses (190 to 307 s each).

## Line width with the repairs, 716de7c

`make full-frame` (five at a time) on a clean clone of 716de7c, whose RTL, head model and tests
are those of 205d42f with the row-end word in the head model, beside the four seeds of run AG,
the whole-store replay and the unit runs, at a load of 7 to 16: `full-frame: 18 of 18 passed`,
exit 0 after 4,509 s. The figures are those of 9963174 to the tenth of a microsecond:

| Test | Result | Figure | Wall |
|---|---|---|---|
| `tb_top_full_capture_replay` | pass | 409 frames committed at 2,604.2 frames/s, 4.68 us after their last pixel, every slot checked; replay at 839.2 frames/s from slot 0 and through the last slot, 15 profiles equal to the model with widths | 4,385 s |
| `tb_top_full_latency` | pass | live latency 1,736.3 us over the committed frames, last pixel to the 24th datagram, against 2 ms | 940 s |
| `tb_top_full_loss_clock_0` to `_3`, `_swap_0` to `_3` | pass | recovery 988.2 to 988.3 us against 1 ms | 261 to 385 s |
| `tb_top_full_loss_decode_0` to `_3`, `_pair_0` to `_3` | pass | recovery 554.7 to 579.3 us | 242 to 317 s |

## Line width, 9963174

`make full-frame FULL_JOBS=8` on a clean clone of 9963174 with the top-level test files and
cases of 3c57f5b put in (each file compared with the committed one), beside three
place-and-route runs, two CI runs and the test lists, at a load of 4 to 35:
`full-frame: 18 of 18 passed`, exit 0 after 8,649 s. Every profile is in version 2 (24
datagrams), and each one received is compared with the model in its positions and its widths.

| Test | Result | Figure | Wall |
|---|---|---|---|
| `tb_top_full_capture_replay` | pass | 409 frames committed at 2,604.2 frames/s, 4.68 us after their last pixel; 409 slots checked with no wrong pixel; replay at 839.2 frames/s from slot 0 and through the last slot; 15 profiles equal to the model with widths | 8,458 s |
| `tb_top_full_latency` | pass | live latency 1,736.3 us over the committed frames to the end of the 24th datagram, against 2 ms and the specification's derived 1,746.4 us; 9 profiles of 24 datagrams | 1,542 s |
| `tb_top_full_loss_clock_0` to `_3` | pass | recovery 988.2 to 988.3 us against 1 ms | 437 to 517 s |
| `tb_top_full_loss_swap_0` to `_3` | pass | recovery 988.2 to 988.3 us | 436 to 606 s |
| `tb_top_full_loss_decode_0` to `_3` | pass | recovery 574.7 to 579.3 us | 378 to 478 s |
| `tb_top_full_loss_pair_0` to `_3` | pass | recovery 554.7 to 559.3 us | 366 to 614 s |

```
commits 4.68 to 4.68 us after their frame's last pixel, 2604.2 frames/s over the capture
store after the capture: 409 slots checked, 0 with wrong pixels
replayed slots in order: 0 1 2 3 4 401 402 403 404 405 406 407 408 0 1
replay in all: 15 profiles, spacing 1191.6 to 1191.6 us, mean 1191.58 us (839.2 frames/s)
15 profiles match the model (15 with widths, 0 of positions only), case frames [0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 0, 1]
PASS tb_top_full_capture_replay
- Verilator: $finish at 176ms; walltime 8431.502 s; speed 21.372 us/s
live latency of the committed frames 1736.3 to 1736.3 us
```

The latency is release 1.0's 1,665.4 us plus eight width datagrams of 8.85 us each. The capture
and recovery figures are those of release 1.0, since the width changes nothing ahead of the core.
The capture and replay ran 57% longer in wall time than at release 1.0 (8,458 s against
5,402 s), on a busier machine and with the wider core. Not run here: version 1 at full size, and
the whole-store replay (`make full-replay`) on the width RTL.

## Release 1.0, d488905

`make full-frame` from a clean checkout of d488905, five simulations at a time, beside the
release's place and route, coverage, the top-level lists and two replays of the store (load 11 to
19, falling to 3): `full-frame: 18 of 18 passed`, exit 0 after 5,541 s.

| Test | Result | Figure | Wall |
|---|---|---|---|
| `tb_top_full_capture_replay` | pass | 409 frames committed at 2,604.2 frames/s, 4.68 us after their last pixel; 409 slots checked with no wrong pixel; replay at 839.2 frames/s from slot 0 and through the last slot, 15 frames at the core input equal to their slot's case frame | 5,402 s |
| `tb_top_full_latency` | pass | live latency 1,665.3 to 1,665.4 us over the committed frames, against 2 ms | 1,064 s |
| `tb_top_full_loss_clock_0` to `_3` | pass | recovery 988.2 to 988.3 us against 1 ms | 319 to 406 s |
| `tb_top_full_loss_swap_0` to `_3` | pass | recovery 988.2 to 988.3 us | 312 to 379 s |
| `tb_top_full_loss_decode_0` to `_3` | pass | recovery 574.7 to 579.3 us | 285 to 353 s |
| `tb_top_full_loss_pair_0` to `_3` | pass | recovery 554.7 to 559.3 us | 286 to 381 s |

```
commits 4.68 to 4.68 us after their frame's last pixel, 2604.2 frames/s over the capture
store after the capture: 409 slots checked, 0 with wrong pixels
replayed slots in order: 0 1 2 3 4 401 402 403 404 405 406 407 408 0 1
replay: 15 frames at the core input checked against their slot's case frame, 0 bad
replay in all: 15 profiles, spacing 1191.6 to 1191.6 us, mean 1191.58 us (839.2 frames/s)
PASS tb_top_full_capture_replay
- Verilator: $finish at 176ms; walltime 5387.532 s; speed 34.049 us/s
```

The figures are those of a598a28, whose RTL is the release's. The replay test of the whole store
ran on its own on d488905 (section "Replay of the whole store through the host registers").

The case is `tests/cases/top_sequence_rows128` (`python3 tb/top/gen_top_case.py 128`). The RTL is
that of 6d051db and the testbench that of 9f31153 unless the text says otherwise. Later commits
change the testbench's comments and its planted faults only. The runs shared the
machine with other work at a load of 18 to 23 on 15 cores, so a simulation got 50% to 90% of a
core, and CPU times are given where the wall time would mislead.

## Simulation speed

One short run, `tb/top/run.sh tb_top_live_basic` at ROWS 16 (3 ms simulated), on each build:

| Build | Build time (2 jobs) | Run, wall | Run, CPU |
|---|---|---|---|
| `-O1`, one thread (as before) | 178 s | 152.6 s | 152.3 s |
| `OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2` | 261 s | 149.4 s | 149.3 s |
| `--threads 2`, `-O1` | 163 s | 210.5 s | 420.7 s |
| `--threads 2`, `-O2` | 263 s | 199.4 s | 392.0 s |

`-O2` gives a speed-up of 1.02, within the noise of the shared machine, and two threads give 0.72
to 0.77 while taking two cores, so the build stays at `-O1` on one thread. `run.sh` now takes `OPTIMIZE` and `VFLAGS` for
such trials (`OPTIMIZE="OPT_FAST=-O2 ..." VFLAGS="--threads 2" tb/top/run.sh ...`).

A profile of the capture run (perf) puts 40% to 45% of the time in Verilator's trigger evaluation
and coroutine scheduler. Each lane of the sensor head model changes at its own instant, because of
its skew, so the link alone gives up to 18 evaluation points a bit period. The capture test
therefore runs the head without lane skew, which about doubled its speed. The first capture run,
with skewed lanes, had filled the SDRAM models with about 16 frames after 515 s of CPU time when
it was stopped, and the run without skew captured 32 frames in 535 s. The link-loss tests keep
the skewed lanes.

## Capture of the whole store and replay

`tb_top_full_capture_replay` (9f31153, 6,683 s wall, 5,845 s CPU, 176 ms simulated, 1.65 GB)
brings the link up and captures 409 frames with `capture_keep` set while the head sends frames
back to back, one every 384.0 us (2,604 frames/s, above the required 2,600). The checks are:

- `MEM_STATE` shows 409 frames captured and the capture held, 409 commits came in the capture,
  and `MEM_FRAMES_DROPPED` and `MEM_GAPS` did not move;
- the committed frames are the consecutive head frames 0 to 408, each committed before the next
  one ended, at a mean rate above 2,600 frames/s;
- every slot was compared with the case frames when it committed, and after the capture every
  slot 0 to 408 is compared, pixel by pixel, with the case frame of exactly its head frame;
- no profile leaves during the capture.

```
        157625866709 capture done, MEM_STATE 01990f25, 409 frames committed
head frames 0 to 408 captured, one every 384.00 us
commits 4.65 to 4.65 us after their frame's last pixel, 2604.2 frames/s over the capture
store after the capture: 409 slots checked, 0 with wrong pixels
```

Then a looping replay starts, with the head sending training only. Playing from slot 0 to the
last slot would take 409 frame times of the core (487 ms simulated, about four and a half hours
at this run's speed), so after four profiles the testbench deposits 401 into the reader's next
replay slot (`replay_next`) once.
This is the only step that does not go through the host registers. The reader, which already held
slot 4, then plays 401 to 408 and wraps to slot 0. Each frame at the core input is compared with
the case frame of its slot (`hdr.slot`), the slots must follow one another, and the profiles must
be at least 839 frames/s apart on average.

```
replayed slots in order: 0 1 2 3 4 401 402 403 404 405 406 407 408 0 1
replay: 15 frames at the core input checked against their slot's case frame, 0 bad
replay from slot 0: 4 profiles, spacing 1191.6 to 1191.6 us, mean 1191.58 us (839.2 frames/s)
replay through the last slot: 11 profiles, spacing 1191.6 to 1191.6 us, mean 1191.58 us (839.2 frames/s)
replay in all: 15 profiles, spacing 1191.6 to 1191.6 us, mean 1191.58 us (839.2 frames/s)
frame store: 409 slots checked, 0 with wrong pixels
PASS tb_top_full_capture_replay
15 profiles match the model, case frames [0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 0, 1]
```

Fifteen consecutive frames, slots 401 to 408 and the wrap among them, leave exactly 65,536 core
clocks (1,191.6 us) apart, which is the specification's 839.2 frames/s.

## Link loss

`tb_top_full_loss_<kind>_<position>` brings the link up, enters live mode with frames back to back
(2,604 frames/s, no blanking rows) and waits for the first committed frame. That frame is position
0, and the frames after it are positions 1 to 3, so the loss is placed half-way down (row 64) of
the frame in the chosen position, position 0 being the next stored frame. The kinds are:

| Kind | Loss | Pairs good again |
|---|---|---|
| `clock` | head clock stopped for 20 us, then a restart with 215 us of training | at the restart |
| `decode` | two frame-lane words with the MSB flipped (not a control code), clock running | after the second word |
| `pair` | data lane 5 held low for 20 us | when the lane returns |
| `swap` | head off for 50 us, a new head with every word lane 3.125 ns (1.5 bit periods) later against the clock, 215 us of training | when the new head's clock starts |

The shift of the swapped head moves each lane's sampling point by half a bit and its word boundary
by one or two bits, so neither the old taps nor the old boundaries fit. The 215 us of training is
the end of the start-up window in the link table. Each test checks that:

- the link goes down and comes up again, and `MEM_GAPS` rises by exactly one;
- no frame commits between the loss and `link_up`, and the first commit after the loss is of the
  first head frame that started after `link_up` (rule 5), never the partial frame;
- recovery, from the moment the pairs are good again to that commit, is within 1 ms;
- the profiles of all frames committed before the loss arrive without `flags[0]`, the first
  profile after the loss has `flags[0]` set and `gaps` one higher, and the next stored frame
  (four head frames on, `seq` 4 higher) has `flags[0]` clear;
- every committed frame leaves as a profile, every committed slot and every core input frame holds
  exactly a case frame, and `check_profiles.py` finds each profile equal to the model's with the
  previous profile's ranks.

| Kind | Position | Pairs good to `link_up` | Recovery | Frames lost | `flags` | `MEM_FRAMES_DROPPED` | Result | Wall |
|---|---|---|---|---|---|---|---|---|
| `clock` | 0 | 219.2 us | 988.3 us | partial + 1 sent before `link_up` | 03 | +1 | pass | 737 s |
| `clock` | 1 | 219.2 us | 988.2 us | partial + 1 sent before `link_up` | 01 | +0 | pass | 431 s |
| `clock` | 2 | 219.2 us | 988.3 us | partial + 1 sent before `link_up` | 01 | +0 | pass | 716 s |
| `clock` | 3 | 219.2 us | 988.3 us | partial + 1 sent before `link_up` | 01 | +0 | pass | 779 s |
| `decode` | 0 | 53.2 us | 579.3 us | partial | 03 | +1 | pass | 795 s |
| `decode` | 1 | 53.8 us | 574.0 us | partial | 01 | +0 | pass | 559 s |
| `decode` | 2 | 53.2 us | 579.3 us | partial | 01 | +0 | pass | 606 s |
| `decode` | 3 | 53.2 us | 579.3 us | partial | 01 | +0 | pass | 667 s |
| `pair` | 0 | 42.2 us | 559.3 us | partial | 03 | +1 | pass | 727 s |
| `pair` | 1 | 42.9 us | 554.0 us | partial | 01 | +0 | pass | 565 s |
| `pair` | 2 | 42.2 us | 559.3 us | partial | 01 | +0 | pass | 513 s |
| `pair` | 3 | 42.2 us | 559.3 us | partial | 01 | +0 | pass | 547 s |
| `swap` | 0 | 219.2 us | 988.3 us | partial + 1 sent before `link_up` | 03 | +1 | pass | 723 s |
| `swap` | 1 | 219.2 us | 988.2 us | partial + 1 sent before `link_up` | 01 | +0 | pass | 547 s |
| `swap` | 2 | 219.2 us | 988.3 us | partial + 1 sent before `link_up` | 01 | +0 | pass | 761 s |
| `swap` | 3 | 219.2 us | 988.3 us | partial + 1 sent before `link_up` | 01 | +0 | pass | 795 s |

The runs of `clock_2`, `clock_3` and `decode_0` were started by `make full-frame` on a build
made a few minutes before 9f31153, whose loss test and models are the same.

Recovery is 988.3 us after a stopped clock or a head swap, 11.7 us inside the limit and 5.7 us
under the 994 us that the specification derives for a head that trains for 215 us. In both cases
the head's first frame after its training is lost as well, because the slot search needs its
first data row and the frame started before the link was up, as the specification's recovery
table describes. A decode loss or a lost pair half-way down costs only the partial frame. The
first wave of `clock_0` and `clock_1`, with the model's usual 150 us of training, gave 922.2 and
922.3 us (passes, both in the before-and-after table below).

Half-way down, a decode loss or a lost pair leaves the link up long before the next frame
starts. The slowest case for a head that keeps running is a link that comes up just after a
frame start, so that frame is lost as well and the one after it is stored. Two runs of dd1770b
place the loss at row 111, 51 us before the end of the frame
(`ROWS=128 PLUSARGS=+loss_row=111 tb/top/run.sh tb_top_full_loss_decode_1`, and `_pair_1`):

| Kind | Position | Pairs good to `link_up` | Recovery | Frames lost | `flags` | Result | Wall |
|---|---|---|---|---|---|---|---|
| `decode` | 1 | 53.8 us | 817.0 us | partial + 1 started 3.9 us before `link_up` | 01 | pass | 285 s |
| `pair` | 1 | 42.9 us | 797.0 us | partial + 1 started 12.9 us before `link_up` | 01 | pass | 274 s |

Both are under the 853.9 us that the specification derives for a head kept running, which
assumes the longest alignment of 75 us.

## Live latency

`tb_top_full_latency` sends 36 frames back to back in live mode, each case frame four times, and
takes nine profiles (`seq` 0 to 32 in steps of four). The check of `check_live_latency` measures
each profile from the first copy of its case frame, an upper bound whichever copy was stored, and
the test also measures it exactly from the committed frame.

```
live latency at most 1665.2 us and at least 513.2 us, last pixel to last datagram
live latency of the committed frames 1665.2 to 1665.2 us
9 profiles match the model, case frames [0, 1, 2, 3, 0, 1, 2, 3, 0]
PASS tb_top_full_latency
- Verilator: $finish at 17ms; walltime 1240.814 s; speed 17.685 us/s
- Verilator: cpu 954.141 s on 1 threads; allocated 30 MB
```

All nine are 1,665.2 us against the 2 ms limit and the specification's derived 1,675.6 us. The
stored frame is always the first copy, so the bound and the exact figure agree. This run is of
7258a2a. The first run, started by `make full-frame` before the loss test took its final form,
gave the same figures in 2,086 s of wall time.

## Short frames

The same tests run at ROWS 16 (`ROWS=16 tb/top/run.sh <test>`, 9f31153 and 7258a2a, which differ
only in the capture test). All sixteen link-loss tests and the latency test pass. The figures
are smaller because a 16-row frame with its 17 blanking rows takes 99 us: recovery is 367.2 us
after a stopped clock or a swap, 225.1 to 225.3 us after a decode loss and 205.2 to 205.3 us
after a lost pair, and the latency is 622.5 to 622.6 us.

| Test at ROWS 16 | Simulated | CPU time | CI candidate |
|---|---|---|---|
| each `tb_top_full_loss_*` | 2 ms | 80 to 130 s | yes, about 2 minutes each |
| `tb_top_full_latency` | 6 ms | 352 s | no, about 6 minutes |
| `tb_top_full_capture_replay` | | | no, see below |

The capture test does not fit at short heights. At ROWS 16 the core drops replayed profiles of
back-to-back short frames by design, and the run fails its order check (`slot 8 replayed after
slot 10`, because the reader has already played slot 10 when the testbench moves it back to slot
8). At ROWS 40 the whole store takes 49 ms of simulation, about half an hour at the speed of
the run below. A run with
`PLUSARGS="+capture_frames=16"` at ROWS 40 (7258a2a) passes and exercises the same steps, the
jump to slot 8 and the wrap included, in 268 s of CPU time, but it is not a capture of the whole
store and is over the three minutes a CI check may take.

## Checks seen to fail

| Planted fault | Command | Result |
|---|---|---|
| the swapped head trains for 1 ms instead of 215 us | `ROWS=16 PLUSARGS=+plant_long_training tb/top/run.sh tb_top_full_loss_swap_0` | `FAIL tb_top_full_loss_swap_0: recovery took 1153.2 us, over 1 ms` |
| one SDRAM word of the last captured slot overwritten after the capture | `ROWS=40 PLUSARGS="+capture_frames=16 +plant_store_error" tb/top/run.sh tb_top_full_capture_replay` | `slot 15: 4 wrong pixels`, `FAIL tb_top_full_capture_replay: 1 captured slots hold wrong pixels` |
| replay order broken (the ROWS 16 run above, at 9f31153, where the planted word still fell past the end of a short frame and changed nothing) | `ROWS=16 PLUSARGS="+capture_frames=16 +plant_store_error" tb/top/run.sh tb_top_full_capture_replay` | `store after the capture: 16 slots checked, 0 with wrong pixels`, `FAIL tb_top_full_capture_replay: slot 8 replayed after slot 10` |

The gap-flag, seq and profile-count checks of the loss tests and the replay-rate check were not
seen to fail on a planted fault.

## Before and after

| Figure at ROWS 128 | Before (5e32afd) | Now |
|---|---|---|
| Capture | 4 frames | 409 frames at 2,604 frames/s, every slot checked, none dropped |
| Replay rate | 4 frames, 1,191 to 1,192 us apart | 15 frames through slots 401 to 408 and the wrap, 1,191.6 us apart (839.2 frames/s) |
| Live latency, 2 ms limit | 4 profiles, at most 1,665.2 us | 9 profiles, 1,665.2 us each |
| Link-loss recovery, 1 ms limit | not run | 16 cases pass, at most 988.3 us (stopped clock or swap, 215 us training) |
| Stopped clock, positions 0 and 1 | not run | 922.2 and 922.3 us with 150 us training, 988.3 and 988.2 us with 215 us |
| Capture run speed | | about 16 frames in 515 s of CPU time with skewed lanes, 32 frames in 535 s without |

## Not run or not checked

- The replay from slot 0 to slot 408 through the host registers alone. The jump of the reader is a
  testbench deposit, so the reader's own count from 0 to 401 is not run at full size.
- The loss at other rows than 64 and 111, and the late placement for the other positions and for
  a stopped clock or a swap (whose recovery does not depend on where the loss falls, because the
  head starts its frames afresh after its training).
- A head whose clock runs at another rate than the model's, or a swap that also changes the skew
  spread rather than shifting every lane alike.
- A clean checkout. `make full-frame` ran at 7735dec in the working tree and passed all 18 tests
  (`full-frame: 18 of 18 passed`) with the same figures as above, in 75 minutes on a quieter
  machine (capture 4,465 s, latency 905 s, loss tests 208 to 427 s). A first run of the target
  was stopped after its first wave so that the capture could restart without lane skew.
- The full-frame tests on the ASIC cell set.

## Earlier runs

`tb_top_live_basic` (16 frames, 4 profiles, 474 s) and `tb_top_capture_replay` (4 frames, 498 s)
passed at ROWS 128 on the RTL of 4f04a47 with
`ROWS=128 TEST_TIMEOUT=7200 tb/top/run.sh tb_top_live_basic tb_top_capture_replay`. Their latency
check was changed then to report an upper bound from the first copy of each case frame (at most
1,665.2 us) and a lower bound from the last copy (at least 360.2 us), and it was seen to fail at
ROWS 16 with the limit set to 0.1 ms (`live latency up to 622.6 us`).

`ROWS=128 TEST_TIMEOUT=7200 tb/top/compare_cells.sh tb_top_live_basic` ran `tb_top_live_basic` on
the ASIC cell models (build 214 s, run 565 s) and on the FPGA wrappers (449 s):
`PASS tb_top_cells_match: 4 profiles of tb_top_live_basic identical`.

## Spot check on the final RTL

The results above are for the RTL of 6d051db. After the bridge pipeline, the sensor PHY start-up
sequence, the core changes and the profile buffer's reset fix were merged, three of the tests ran
again at ROWS 128 on the RTL of bfbcea6 (`ROWS=128 TEST_TIMEOUT=7200 tb/top/run.sh <test>`, side
by side on a loaded machine):

| Test | Result | Figure | Wall |
|---|---|---|---|
| `tb_top_full_loss_clock_0` | pass | recovery 988.3 us, first profile after the loss `seq` 5, `gaps` 1, `flags` 03 | 677 s |
| `tb_top_full_loss_swap_0` | pass | recovery 988.3 us, the same profile sequence | 676 s |
| `tb_top_full_latency` | pass | live latency 1,665.2 to 1,665.3 us over the committed frames | 1,386 s |

The capture of the whole store and the other fourteen link-loss cases were not run again on the
final RTL.

## Spot check after the timing changes

The bridge, the async FIFO and the MAC changed again for timing (runs L to N of
`runs/full_pnr.md`). On 1b2a6c9, whose bridge, FIFO and MAC RTL is that of 8acae85, four tests
were started at ROWS 128 side by side with the place-and-route runs
(`ROWS=128 TEST_TIMEOUT=18000 tb/top/run.sh <test>`):

| Test | Result | Figure | Wall |
|---|---|---|---|
| `tb_top_full_loss_clock_0` | pass | recovery 988.3 us, pairs good to the commit of head frame 6 | 838 s |
| `tb_top_full_loss_swap_0` | pass | recovery 988.3 us, the same | 824 s |
| `tb_top_full_latency` | pass | live latency 1,665.3 us over the committed frames | 1,701 s |
| `tb_top_full_capture_replay` | not finished | 384 of 409 frames captured and checked at their commit, none with wrong pixels, when this was written | |

```
live latency of the committed frames 1665.3 to 1665.3 us
recovery 988.3 us, pairs good to the commit of head frame 6 (partial frame 4)
148005750040 384 frames captured, 384 slots checked at commit, 0 with wrong pixels
```

The capture of the whole store, the replay through the last slot and the other fourteen
link-loss cases have not been run to the end on this RTL.

## Spot check after run R's changes

The bridge (registered `abort_started`, the input slice's head copy, the offer copies and the
two-flop read take), the sensor FIFO's registered read and the MAC's late buffer reset changed
for timing (runs O to R of `runs/full_pnr.md`). On b66c29d, whose RTL is that of 1409585, five
tests ran at ROWS 128 side by side with the place-and-route runs
(`ROWS=128 TEST_TIMEOUT=7200 tb/top/run.sh <test>`, five at a time):

| Test | Result | Figure | Wall |
|---|---|---|---|
| `tb_top_full_latency` | pass | live latency 1,665.3 us over the committed frames | 1,486 s |
| `tb_top_full_loss_clock_0` | pass | recovery 988.3 us, pairs good to the commit of head frame 6 | 599 s |
| `tb_top_full_loss_swap_0` | pass | recovery 988.3 us, the same | 600 s |
| `tb_top_full_loss_decode_0` | pass | recovery 579.3 us, pairs good to the commit of head frame 5 | 557 s |
| `tb_top_full_loss_pair_0` | pass | recovery 559.4 us, the same | 592 s |

```
live latency of the committed frames 1665.3 to 1665.3 us
recovery 988.3 us, pairs good to the commit of head frame 6 (partial frame 4)
recovery 579.3 us, pairs good to the commit of head frame 5 (partial frame 4)
```

The capture of the whole store with the replay through the last slot and the other twelve
link-loss cases were not run on this RTL.

## `make full-frame` on the credit buffer

The reader's `rdata_near` buffers became credit-controlled buffers with four-entry receive queues
(b426205, run T of `runs/full_pnr.md`), which adds a clock to every read word's path. `make
full-frame FULL_JOBS=5` ran at b426205 beside place-and-route runs and passed all 18 tests
(`full-frame: 18 of 18 passed`, 2 h 22 min). The reader changes of a4826fe
keep the same logic in another flop arrangement, and the SDRAM channel of 102b425 compares equal,
clock for clock, with the one simulated here in its port testbench; neither was run at full size.

| Test | Result | Figure | Wall |
|---|---|---|---|
| `tb_top_full_latency` | pass | live latency 1,665.3 us over the committed frames | 1,571 s |
| `tb_top_full_loss_clock_0` to `_3` | pass | recovery 988.2 to 988.3 us | 501 to 593 s |
| `tb_top_full_loss_swap_0` to `_3` | pass | recovery 988.2 to 988.3 us | 462 to 518 s |
| `tb_top_full_loss_decode_0` to `_3` | pass | recovery 574.7 to 579.3 us | 397 to 517 s |
| `tb_top_full_loss_pair_0` to `_3` | pass | recovery 554.7 to 559.3 us | 389 to 575 s |
| `tb_top_full_capture_replay` | pass | 409 frames captured at 2,604.2 frames/s, 409 slots checked with no wrong pixel; replay 839.2 frames/s through the last slot | 8,371 s |

```
live latency of the committed frames 1665.3 to 1665.3 us
recovery 988.3 us, pairs good to the commit of head frame 6 (partial frame 4)
recovery 554.7 us, pairs good to the commit of head frame 2 (partial frame 1)
```

The figures are within 0.7 us of those of 6d051db's full run. The decode and pair cases in
position 1 recover 0.7 us later (574.7 and 554.7 us against 574.0 and 554.0 us), and the live
latency is 0.1 us longer. Every limit is kept.

## Run at a598a28

`make full-frame` with `FULL_JOBS=3` at a598a28, the RTL of main since 2b68bda (per-queue fetch
gates, a frame started at the core FIFO, the wait for the receive queues after an empty reader),
beside place-and-route runs and CI at a load of 7 to 34: `full-frame: 18 of 18 passed`. The whole
store's capture and replay took 10,109 s of wall time.

| Test | Figure |
|---|---|
| `tb_top_full_capture_replay` | 409 frames committed at 2,604.2 frames/s, every slot checked; replay at 839.2 frames/s from slot 0 and through the last slot, 15 frames at the core input equal to their slot's case frame |
| 16 link-loss tests | recovery 554.7 to 988.3 us against 1 ms |
| `tb_top_full_latency` | live latency 1,665.3 to 1,665.4 us over the committed frames, against 2 ms; the wait for the receive queues adds about 0.1 us to b426205's 1,665.3 us |

## Release run, 5319649 and f0976e3

`make full-frame` from a clean checkout of 5319649, whose RTL is the release's, five simulations
at a time beside the release's place and route and coverage (load 15 to 24). 17 of the 18 tests
passed with the figures of a598a28:

| Test | Figures |
|---|---|
| 16 link-loss tests | recovery 554.7 to 988.3 us against 1 ms, every pair good to its commit |
| `tb_top_full_latency` | live latency 1,665.3 to 1,665.4 us over the committed frames, against 2 ms |

`tb_top_full_capture_replay` stopped at time 0:

```
FAIL tb_top_full_capture_replay: no result line (%Error: tb/top/tb_top_replay_store.svh:252: Null pointer dereferenced Aborting... ) (0 s)
```

The new whole-store test forced `replay_next` from its task's automatic `count`. A force keeps
evaluating its right-hand side, and the capture-and-replay test forces the same signal, so
Verilator evaluated the other task's variable while that task was not running. f0976e3 forces a
module-level copy instead, and the capture-and-replay test was started again on a clean checkout
of f0976e3 on its own. When this record was written it had captured 256 of the 409
frames in 98.8 ms of simulated time, every slot checked at its commit with 0 wrong pixels, and
had not reached its replay, so the test has no result on the release yet. It passed at a598a28,
whose RTL is the release's.

## Replay of the whole store through the host registers

`tb_top_full_replay_store` (`tb/top/tb_top_replay_store.svh`) plays the frame store from slot 0
to the last slot and back to slot 0 with no testbench write into the design. It brings the link
up, captures the store from the head with frames back to back and `capture_keep` and
`replay_loop` set, and then writes `MEM_MODE` to replay. From there on its only inputs are host
register accesses and the head's training.

We fill the store by a capture because replay plays the frames counted in `MEM_STATE[24:16]`, and
only a capture sets that count. Writing the SDRAM models directly would leave the count at zero,
and setting it would be a write of RTL state. The head sends the four case frames in turn, so slot
s holds case frame (f + s) mod 4, where f is the head frame that slot 0 took, and slots s and
s + 4 hold the same pixels. A frame read from the wrong slot is therefore caught by the read check
below rather than by the pixel check.

| Check | Passes when |
|---|---|
| Order | frame i at the core input carries slot i mod N, for N slots and then slots 0 and 1, and its `seq` is that of slot 0 plus its slot |
| SDRAM reads | each channel reads every slot whole and in address order, the slots in replay order and at least N + 1 of them, and no write command is issued |
| Rate | the mean frame period, counted in core clocks from each frame's first core group to the next frame's first, gives 839 frames/s or more, and the worst frame is reported |
| No bubble | from the first group of slot 0 to the first group after the wrap, the core input takes a group on every core clock, inside frames and between them (specification, rate table, and review row R5) |
| Content | each frame has 65,536 core groups, equals its slot's case frame pixel for pixel, and has the plain and position-weighted pixel sums of its slot, taken from the SDRAM models after the capture |
| Profiles | N + 1 profiles arrive in replay mode with `seq` following the slots and a mean spacing within 839 frames/s, and each equals the model's (`check_profiles.py`) |
| Counters | `CORE_FRAMES_ABORTED`, `CORE_PROFILES_DROPPED` and `PROFILE_BUFFER_DROPPED` read 0, and `MEM_FRAMES_DROPPED` does not move |

N is 409 unless `+store_slots=N` asks for fewer. The whole store takes 4.6 hours (16,677 s at d488905) on one
core, so the test has a target of its own instead of a place in `make full-frame`:

```
make full-replay                                                          # 409 slots, REPLAY_TIMEOUT=72000 s
ROWS=128 PLUSARGS=+store_slots=16 tb/top/run.sh tb_top_full_replay_store   # 16 slots
```

### Short runs

The 16-slot run on the release RTL (the working tree at f0976e3, no change under `rtl/`), 2,040 s
of wall time beside other runs, 28 ms simulated:

```
SDRAM reads: 17, 17, 17 and 17 whole slots in order on channels a to d
replayed slots at the core input: 0 to 15, then 0 and 1
core input: 17 frame periods, 65536 to 65536 core clocks, mean 65536.00 clocks
replay over the store: mean 1191.576 us a frame (839.23 frames/s), worst frame slot 0 at 1191.576 us
bubbles at the core input: 0 inside frames, 0 between frames (0 without valid, 0 without ready)
replayed frames: 17 checked, 0 with wrong pixels, 0 with sums unlike their slot, 0 of wrong length
17 profiles match the model, case frames [0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0]
PASS tb_top_full_replay_store
```

Every frame takes exactly 65,536 core clocks, four pixels a clock with no bubble, which is the
specification's 839.2 frames/s at 55 MHz. A 32-slot run on the RTL of eb5013a passed with the same
figures over 33 frame periods (2,496 s).

The checks were seen to fail, each on a 16-slot run at 6bc9ce7 with a planted fault:

| Plant | Result |
|---|---|
| `+plant_bubble` (the core's ready held low for one clock mid-replay) | `FAIL tb_top_full_replay_store: 1 clocks without a group at the core input, the first at 8566.469 us` |
| `+plant_store_word` (one SDRAM word of the last slot overwritten after the capture) | `FAIL tb_top_full_replay_store: slot 15: 3 pixels differ from case frame 3` |
| `+plant_slot_jump` (the reader's next slot forced to slot N - 4 once) | `FAIL tb_top_full_replay_store: channel 0: read at word 0 of slot 12, expected word 0 of slot 2` |
| `+replay_rate_limit=839.3` | `FAIL tb_top_full_replay_store: replay at 839.23 frames/s, under 839.3` |

The slot jump in the form of f0976e3, which forces a module-level copy of the slot, was run again
on the release RTL (the working tree at c7780bd) and failed in the same way, with `frame 2 of the
replay is slot 12, expected 2` from the order check and 15 profiles reported out of sequence.

### 128 slots on the release

`ROWS=128 TEST_TIMEOUT=16200 PLUSARGS=+store_slots=128 tb/top/run.sh tb_top_full_replay_store`
on a clean checkout of d488905, beside the release runs: pass, 5,861 s with the build, 204 ms
simulated at 37.9 us/s.

```
128 frames captured
capture done, MEM_STATE 00800f25
SDRAM reads: 129, 129, 129 and 129 whole slots in order on channels a to d
replayed slots at the core input: 0 to 127, then 0 and 1
core input: 129 frame periods, 65536 to 65536 core clocks, mean 65536.00 clocks
replay over the store: mean 1191.576 us a frame (839.23 frames/s), worst frame slot 0 at 1191.576 us
bubbles at the core input: 0 inside frames, 0 between frames (0 without valid, 0 without ready)
replayed frames: 129 checked, 0 with wrong pixels, 0 with sums unlike their slot, 0 of wrong length
replay over the store: 129 profiles, spacing 1191.6 to 1191.6 us, mean 1191.58 us (839.2 frames/s)
PASS tb_top_full_replay_store
129 profiles match the model, case frames [0, 1, 2, 3, 0, 1, ...]
```

### 409 slots on the release

`make full-replay REPLAY_TIMEOUT=16200` on a clean checkout of d488905, started 22:15 UTC beside
the release runs: pass, `make full-replay exit 0 after 16677 s`, 647 ms simulated at 40.4 us/s
(16,013 s of CPU).

```
157653818401 capture done, MEM_STATE 01990f25
157653818401 store after the capture: 409 slots summed, 0 differ from their case frame
615689801774 384 frames replayed, 0 bubbles
SDRAM reads: 410, 410, 410 and 410 whole slots in order on channels a to d
replayed slots at the core input: 0 to 408, then 0 and 1
core input: 410 frame periods, 65536 to 65536 core clocks, mean 65536.00 clocks
replay over the store: mean 1191.576 us a frame (839.23 frames/s), worst frame slot 0 at 1191.576 us
bubbles at the core input: 0 inside frames, 0 between frames (0 without valid, 0 without ready)
replayed frames: 410 checked, 0 with wrong pixels, 0 with sums unlike their slot, 0 of wrong length
replay over the store: 410 profiles, spacing 1191.6 to 1191.6 us, mean 1191.58 us (839.2 frames/s)
frame store: 409 slots checked, 0 with wrong pixels
core input: 410 frames checked, 0 with wrong pixels
PASS tb_top_full_replay_store
- Verilator: $finish at 647ms; walltime 16232.314 s; speed 40.384 us/s
410 profiles match the model, case frames [0, 1, 2, 3, 0, 1, ...]
PASS tb_top_full_replay_store (16480 s)
```

Every one of the 410 frame periods, slot 0 to slot 408 and the wrap to slot 0, takes exactly
65,536 core clocks with no bubble: 839.23 frames/s over the whole store (review row R5).

The time-out of 16,200 s was set too short for the simulator's speed, so at 23:56 UTC, when the
run's last progress line read `32 frames replayed, 0 bubbles`, the `timeout` process was stopped (SIGSTOP) and the simulation left
running. A watcher continued it (SIGCONT) at 02:49:27, when the simulation had ended, and
`run.sh` then took the result line and ran the profile check as always. The simulation itself
ran for 16,232 s, past the 16,200 s that it was given; the Makefile's default, 72,000 s, covers
it.

### 409 slots with the receiver copies

`make full-replay` on a clean clone of fd72c9a (review row D28), started 19:50 UTC beside run AH,
the full-frame tests, the top-level lists, coverage and two CI runs: pass, exit 0 after 13,254 s,
647 ms simulated at 50.0 us/s, inside the default time-out. The figures are those of 205d42f:

```
157653818401 store after the capture: 409 slots summed, 0 differ from their case frame
SDRAM reads: 410, 410, 410 and 410 whole slots in order on channels a to d
replayed slots at the core input: 0 to 408, then 0 and 1
core input: 410 frame periods, 65536 to 65536 core clocks, mean 65536.00 clocks
replay over the store: mean 1191.576 us a frame (839.23 frames/s), worst frame slot 0 at 1191.576 us
bubbles at the core input: 0 inside frames, 0 between frames (0 without valid, 0 without ready)
replayed frames: 410 checked, 0 with wrong pixels, 0 with sums unlike their slot, 0 of wrong length
410 profiles match the model (410 with widths, 0 of positions only)
PASS tb_top_full_replay_store (13084 s)
```

### 409 slots on the line width with the repairs

`make full-replay` on a clean clone of 205d42f (the RTL of main apart from comments), started
11:53 UTC beside run AG, the full-frame tests, coverage, the top-level lists and CI runs: pass,
exit 0 after 14,129 s, 647 ms simulated at 47.2 us/s (13,703 s of CPU), inside the default
time-out. Every profile is in version 2 with its widths.

```
157653818401 store after the capture: 409 slots summed, 0 differ from their case frame
SDRAM reads: 410, 410, 410 and 410 whole slots in order on channels a to d
replayed slots at the core input: 0 to 408, then 0 and 1
core input: 410 frame periods, 65536 to 65536 core clocks, mean 65536.00 clocks
replay over the store: mean 1191.576 us a frame (839.23 frames/s), worst frame slot 0 at 1191.576 us
bubbles at the core input: 0 inside frames, 0 between frames (0 without valid, 0 without ready)
replayed frames: 410 checked, 0 with wrong pixels, 0 with sums unlike their slot, 0 of wrong length
410 profiles match the model (410 with widths, 0 of positions only)
PASS tb_top_full_replay_store (13978 s)
```

