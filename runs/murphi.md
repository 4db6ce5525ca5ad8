# Frame ring model checks

The frame ring of `frame_bridge` is modelled in `formal/murphi/frame_ring.m` and checked with
Rumur v2025.02.02 (`make model`, which runs `formal/murphi/run.sh`). The verifier is compiled with
`cc -O2 -mcx16 ... -lpthread` and runs on two threads with deadlock detection set to `stuck`.
The model has two channels, three slots, a live ring of two that takes every second frame, link
loss, all four modes with looping replay, `capture_keep` toggled by the host at any time, and a
reset of the mem or core domain alone. It checks ownership (no slot opened while the reader holds
it, no live write into a held capture), data (the reader takes only committed slots, and every word
it reads was written by the frame that owns the slot), order (live in commit order, replay in slot
order), that a pending core tail always has a frame behind it, write and read accounting (a wack or
read word that nothing expects is an error), and a liveness property that the bridge settles once
the environment stops, unless it is replaying in a loop.

## Cutting the model down

The first complete model ran past five minutes (18 million states at 290 s, still growing). Three
changes brought it down without losing a property: a per-word "fresh" bit replaced frame
identities, frames the writer does not take pass in one step, and wacks reach the writer in the
step in which the channel writes. It still did not finish with link loss and both resets in one
run, so it now runs in five configurations, each under five minutes. What each leaves out is
listed below and in the specification.

| Configuration | Environment | Left out |
|---|---|---|
| modes_ring_follows | every mode, capture of 1, loop on | link loss, resets |
| modes_live_waits | capture of 3 (live waits), loop off | idle, link loss, resets |
| link_loss | link loss, capture of 1 | replay, resets |
| core_reset | core reset, held capture of 2, loop on | capture mode, link loss, mem reset |
| mem_reset | mem reset, held capture of 2, loop on | capture mode, link loss, core reset |

## Counterexamples

Two counterexamples were found in the design, and both are fixed in the model and the RTL.

1. A capture frame was still waiting for its commit when the mode changed to live with
   `capture_keep` clear. Live wrote slot 0 and gave up the capture, and the pending frame then
   committed past its end (`capture commits out of order`, 348,960 states, 9 s). Fix: live stores
   nothing while a capture frame waits for its commit.
2. With a capture of one held, live frames queued in slots 1 and 2. Clearing `capture_keep` moved
   the ring to slot 0, whose slot was free, so a third frame was queued into a ring of two
   (`live queue overflow`, 3,296,383 states, 57 s). Fix: the writer checks the ring occupancy,
   including the frame waiting to commit, as well as the slot.

One further failure was a fault in the model itself (an invariant indexed the live queue by the
reader's position instead of the live position) and was corrected there.

## Results

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| modes_ring_follows | 4,737,984 | 25,774,694 | 110 s | no error |
| link_loss | 8,740,452 | 48,139,598 | 201 s | no error |
| modes_live_waits | 8,711,344 | 42,277,778 | 187 s | no error |
| core_reset | 1,981,680 | 11,246,508 | 46 s | no error |
| mem_reset | 346,812 | 1,801,048 | 8 s | no error |

The last three rows come from a later run of `make model` end to end (all five configurations
in sequence, two threads each, 530 s in all), which printed PASS for each. The first two rows are
from single runs before it; the end-to-end run gave 104 s and 185 s for them. A second model of the commit pipeline (the
four queues closing a slot, the pending commit record and the writer's check of it, cycle by cycle)
was not written. That pipeline is covered only by the unit testbench, whose assertions check that a
capture commits in slot order and that no write command reaches a slot the reader holds.

An earlier form of the live-waits run (idle included, loop on) was stopped at the five-minute limit
without an error, which is why idle is left out of it now.

## Tests from the counterexamples and the review

Each counterexample and each ring case of the design review becomes a top-level test. The unit
testbench (`tb/bridge/run.sh`) runs the same scenarios as `tb_frame_bridge_<case>`, except
mem_reset_after_row (the core half is not in the unit bench) and live_wait (407 captured frames
take too long there).

| Top-level test | Case |
|---|---|
| tb_top_capture_commit_live | counterexample 1: capture with `capture_keep` clear, live while the last capture frame commits |
| tb_top_ring_relocation | counterexample 2: capture of one held, core stalled until four live frames wait, then `capture_keep` cleared |
| tb_top_replay_to_idle | looping replay changed to idle just after a frame's last group, the held frame follows with flush |
| tb_top_mem_reset_after_row | mem reset one row into the frame after a whole frame in looping replay, the whole frame's profile leaves |
| tb_top_live_recovery | link loss in each of the four live frame positions, the first whole frame after recovery is stored |
| tb_top_replay_to_capture | looping replay of two, then capture of three, capture frames consecutive and no held slot written |
| tb_top_capture_live_replay | capture, live, replay in that order, replay plays the capture |
| tb_top_live_wait | capture of 407 held, live waits with `live_wait` until `capture_keep` is cleared |
| tb_top_core_reset | core reset in mid-replay, the started frame is dropped and the next arrives whole |
| tb_top_mem_reset | mem reset in mid-live, configuration sent again, live resumes |
