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
| modes_ring_follows | 4,590,312 | 24,930,630 | 82 s | no error |
| modes_live_waits | 8,033,632 | 38,789,998 | 147 s | no error |
| link_loss | 8,865,516 | 48,789,314 | 167 s | no error |
| core_reset | 2,299,840 | 13,114,892 | 43 s | no error |
| mem_reset | 345,724 | 1,793,280 | 6 s | no error |
| ring_fault_no_entry_trim | 6,218 | 24,833 | 0 s | caught "reader picks a live slot committed before live was entered" |

These are from one run of `make model` end to end with the rule-8 check below (all sixteen runs
of both models in sequence, two threads each, 1,307 s in all, load 14 to 16), each printing PASS.
The commit pipeline has its own model, described in the last section.

## Rule 8: stale live slots on entering live

The model checked ownership and order but not the age of what the reader plays, so it passed a
bridge whose reader, back in live, picked a slot committed before the change, since the writer
trimmed the live queue only at its next frame start. The top level showed it with a change to idle
just after a stored frame's start and back to live 2.5 ms later: the old frame left 3.2 ms after its
last pixel. The model now marks every queued live slot that the reader does not hold as stale when
the host sets live, and the reader asserts that it never picks a stale slot. With
`ENTRY_TRIM=false` (the trim only at the writer's frame start, as before the fix) the
modes_ring_follows configuration fails at once; with the trim in the host's mode change, which is
what the RTL now does in the clock `cfg_q` turns live, every configuration passes. Idle mode is in
modes_ring_follows, and a change out of live and back with no frame start between is one of its
paths.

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

# Commit pipeline model

`formal/murphi/commit_pipeline.m` steps the bridge's commit pipeline one `mem_clk` edge at a time.
A single `clock` rule computes every combinational signal from the current state and writes each
register's next value into a copy, as the RTL's `always_ff` blocks do. Its parameters are the inputs
of that clock: whether the link offers a frame start, whether each channel executes its head command,
and whether the core takes the output group. An input that cannot change the next state (an offer
that the input slice cannot take, a step of a channel with no command, or the core's ready while
nothing waits for it) is held at one value, so that no clock is expanded twice. Host writes (mode,
`capture_keep`) and link loss are separate rules, so they land between any two edges.

The model was first written against the files of 08:40 to 08:42, which is where the counterexample
came from. It then followed `rtl/bridge` as it stood at 08:54 and at commit 7fbbca1, where the pick
acts a clock after its decision, each port has its two slices and the channel its own command queue,
`wack` passes the extra flop, the frame-start decision takes five clocks with registered slot tests,
the ring update uses the registered capture start (`start_q`) and decision (`take_q`,
`take_slot_q`), and leaving capture clears `capture_started` at once. It then followed the bridge
RTL of commit c2b0898, which changed four things:

- Each channel's `closed` is registered at the centre (`closed_seen`) before the four are combined,
  and the registered flag is masked in the commit clock and the one after, so a slot commits a clock
  later than before.
- Each write queue releases its end marker on its own copy of `commit_q`
  (`g_channel[c].release_copy`).
- The reader moves its chunk on `took_command`, a clock after the arbiter's take, and offers nothing
  while `took_command` is set. `issue_ok` no longer has the `!(issue && cmd_taken)` term.
- The arbiter refuses a read in the clock after a read take (`read_just_taken`).

The model keeps one flop for `commit_q` and the four `release_copy` flops, and one for the reader's
`took_command` and the arbiter's `read_just_taken`, because each group loads the same value on every
clock. The reader's credit also counts each command and each word a clock late (`took_command`,
`took_word`), which the RTL already did at 7fbbca1.

The model now follows the bridge RTL of commit 2685182 register by register for the parts it
models. Three commits changed the bridge after c2b0898:

- b9bf450 takes the decision clock from a flop. `decide_ready` is loaded in W_DECIDE when
  `decide_step` is 3 or more, `cfg_moved` is clear, the frame start is at the head of the input
  slice, the link is up and `decide` is low, and `decide` becomes `decide_ready && !cfg_moved &&
  link_up`. The model has the flop. The same commit counts dropped frames from a registered event
  (`drop_now`), and the status counters are not in the model.
- a8bc030 offers a read straight from the issue flop (`cmd_valid = issue`). The issue flops clear
  themselves in the abort clock instead, because that clock is known one clock ahead
  (`out_in_reset && !reset_q`).
- eb2af6d gives each write queue a three-entry head buffer. The queue memory is read whenever the
  buffer has room for the word in flight and the new one (`mem_rd = stored_any && !(buffered == 3
  || (buffered == 2 && head_pending))`), and a word lands at `fill_index = buffered - pop`. The model
  has the new read enable and the buffer of three, and it checks that no word lands in a full head
  buffer (`write queue head buffer overflow`, the bench assertion's name).

The decision flop is an exact re-timing of the old decode, so the model would not need it. It adds
no states, though, because it is set exactly when the writer is in W_DECIDE with the count at 4, so
the model has it and asserts every clock that `decide` equals the decode (`decision clock differs
from its decode`). The argument runs both ways. If `decide_ready` is set at clock t, then at t-1 the
writer was in W_DECIDE with the frame start at the slice head, the link up, `cfg_moved` clear and
`decide` low. The writer therefore stays in W_DECIDE, `decide_step` goes from 3 to 4 or stays at 4,
and the slice keeps its head, because in W_DECIDE only `decide && !take_q` pops it and it is cleared
only while the link is down. So at t the writer is in W_DECIDE with `decide_step` at 4 and
`sof_seen` set. Conversely, the writer is in W_DECIDE with `decide_step` at 4 at clock t only if at
t-1 it was in W_DECIDE with the count at 3 or 4 and `cfg_moved` clear, because W_IDLE enters with
the count at 0 and a move clears it. It stayed only if `sof_seen && link_up` held and `decide` was
low, and those are the terms that load `decide_ready`. Both are 0 out of reset. With `!cfg_moved &&
link_up` applied to both, `decide` equals the old decode on every clock. The bridge testbench
asserts the same every clock (`decision clock differs from its decode` in
`tb/bridge/tb_frame_bridge.sv`). In the planted fault `commit_fault_cfg_moved` only the `decide`
term is dropped, and the flop keeps its own `!cfg_moved`, so the fault is the old decode without its
gate, as before.

The read offer of a8bc030 is an exact re-timing too, and the model does not show it. `aborting` at
clock t is `out_in_reset && !reset_q` at t-1, so the new issue flop is the old one with
`!aborting` of its own clock applied, which is exactly the old `cmd_valid = issue && !aborting`.
`issue` drives nothing but `cmd_valid`, so every arbiter sees the same offer on every clock. The
model has no core reset, so `aborting` is never set in it and both forms are the `issue <=
issue_ok` it already had. The bench asserts that no read is offered in the abort clock (`read
offered in the abort clock`).

For the head buffer the model keeps each queue as one list of entries, oldest first, with `buffered`
and `head_pending` counting the entries in the buffer and the one in flight from the memory, so the
buffer's three registers are the first entries of the list. `stored_any` then equals, on every
clock, whether any entry is left behind those. The queue's `level`, which takes each pop a clock
late and so can hold off a push near a full queue, is now in the model too (`popped`). It was left
out before. A group is now two queue words, pushed on consecutive clocks as the RTL pushes its five.
With one-word groups the stage pushes at most every other clock, the memory read keeps up, and the
room test cannot matter. In a trial of the uncommitted model with one-word groups, the planted fault
that leaves out the word in flight ran without an error (54,633 states, two link losses, channels
together). With two words it is caught in the live configuration.

The bridge testbench also asserts that no commit happens while a queue is not closed, and the model
now checks the same at the commit (`commit while a queue is not closed`). `tb/bridge/run.sh` at
0d40232 (the RTL of 2685182) passed all fifteen scenarios with the four new assertions active.

| File | Modelled at | Change since c2b0898 |
|---|---|---|
| frame_bridge.sv | 2685182 | `decide_ready` (in the model), `drop_now` (status counter, not in the model) |
| bridge_write_queue.sv | 2685182 | three-entry head buffer, `mem_rd` from flops, `fill_index` |
| bridge_reader.sv | 2685182 | `cmd_valid = issue`, issue flops cleared in the abort clock (no abort in the model) |
| bridge_cmd_arbiter.sv | 2685182 | none |
| bridge_skid.sv | 2685182 | none |
| sdram_channel.sv | not modelled | none |

Besides the scaling described below, five RTL details are not in the model. The capture room test
is combinational in the model, where the RTL registers it (`capture_room`, stable for the whole
decision). The pointer buffers in front of the writer and the reader and the unpacker's word buffer
are left out, so the model's unpacker takes words straight from the channel's read buffer. The core
reset is left out and with it the reader's abort path, so the issue flops' clear in the abort clock
is never exercised. The status counters, `drop_now` among them, are left out. The SDRAM channel's
own read credit is not modelled either. The model's channel executes a read on any clock the
environment picks, and its two-word read buffer is checked for overrun, so the bridge's credit
alone must keep it from overrunning. The credit that c2b0898 returns a clock late (`rf_pop_q`) can
only hold a read back, which the environment already does when the channels step independently,
so the model needs nothing for it. In the RTL every word that the channel's credit still counts is
also counted by the reader's, and both credits are 512 words, so we expect the late return never to
stall a read there either. The model does not check this.

## What is in the model

| Part | Registers |
|---|---|
| Configuration | `cfg_q`, `cfg_prev`, `cfg_moved` (mode and `capture_keep`) |
| Frame start decision | `decide_step` (five clocks), `decide_ready`, `base_q`, `prep_mode`, `prep_entering`, `prep_base_ok`, `prep_base`, `prep_wp`, `prep_slot`, the registered slot tests (one `slot_busy` bit for held, queued, pending and ring full), `capture_start`, `start_q`, `take_q`, `take_slot_q` |
| Writer | `writer_state`, `writer_slot`, `frame_mode`, `writer_group`, `group_first`, `group_last`, `end_abandon`, `writer_mode` (only whether it is live), `live_phase`, staging bus |
| Commit record | `pending_valid`, `pending_slot`, `pending_mode`, `closed_seen` (a bit a channel), `commit_q` (also each queue's `release_copy`) |
| Ring | `captured`, `capture_started`, `capture_next`, `live_queue`, `live_count_queued`, `live_held`, `live_base`, `live_base_valid`, `live_wp`, `reader_mode`, `replay_next` |
| Pick register | `pick_ready`, `pick_slot`, `pick_captured`, `pick_replay_next`, `pick_queued`, `pick_held`, and the pick that acts a clock after its decision (`pick`, `pick_target`) |
| Write queue, per channel | stage register and `stage_left`, queue entries, `popped` (the lagged `level`), `buffered` (up to three), `head_pending`, `row`, `row_words`, `cmd_pending`, `outstanding`, `wack_seen`, `closed` |
| Arbiter and port slices | `cmd_valid`, command, `last_write`, `read_just_taken` (the reader's `took_command`), the bridge-end and channel-end slices (each an output entry and a spare, `in_ready = !spare_valid`) |
| Channel | its own four-entry command queue, whose head executes on a clock the environment picks, `wack` one clock later and the `wack` flop at the channel end of the port, read words in a two-word buffer |
| Reader | `frame_valid`, `frame_slot`, `frame_mode`, read address, `issue` (also `cmd_valid`), `took_command`, `took_word`, `chunk_end`, `outstanding`, `assemble_group`, `assemble_done`, `packed_valid`, `packed_first`, `packed_last`, output register |

Stalls and bypasses are the RTL's own: `freeze` holds commits and pick decisions during the decision,
a pick decision is held off in the clock in which a pick acts, the reader's mode does not change while
a pick is in flight, leaving capture clears `capture_started` at once, `cfg_moved` restarts the
decision, a second normal end marker waits for the commit while an abandoned one passes, a channel's
`closed` reaches the commit a clock late and is masked in the commit clock and the one after, queues
release their end markers on `commit_q`, a full queue stalls the staging bus and its level sees a pop
a clock late, the queue memory is read only while the head buffer has room for the word in flight
and the new one, the arbiter alternates
and refuses a read in the clock after a read take, the reader offers no read while `took_command` is
set, the read credit holds off issue, and a pick is dropped when `pick_stale` is set.

## Checks

| Check | Kind | Where |
|---|---|---|
| writer opens a slot the reader holds, or the slot waiting to commit, or a slot outside the ring | ownership | decision clock |
| live opens a slot of the held capture | ownership | decision clock |
| write into a held slot, write into a committed slot | ownership | clock in which the channel executes the write |
| commit before every channel wrote the frame, commit while a queue is not closed | data | commit clock |
| reader picks an uncommitted slot, reader starts an uncommitted slot, stale data reaches the unpacker, read word of another slot, replay starts a slot without a captured frame | data | pick, unpacker, first output group |
| live frame out of commit order, capture commits out of order | order | first output group, commit clock |
| wack without an outstanding write, read buffer overrun, write queue head buffer overflow, live queue overflow, sof inside a frame, eof outside a frame | unexpected event | where it happens |
| decision clock differs from its decode | re-timing | every clock |
| commit completes, write queues drain, reader drains | deadlock | liveness, from every state |

The data check uses a checker bit per channel and slot, set when that channel executes a write of
the frame that currently owns the slot. When the writer opens a slot, the bit is cleared and every
write still on its way to that slot (start markers in the queues, the drain's row, the arbiter and
the slice) is marked stale, so the words of an abandoned frame can never count for the next one.
The order check keeps a list of committed live frames. A live frame must be in the list when it
starts, and older entries are then dropped, because entering live skips stale frames on purpose.

## What we had to decide

- A frame is two groups, one a channel. A group is two words in the write queue, pushed on
  consecutive clocks (five in the RTL), and one word on the read side. Each queue then issues one
  write command a frame and the reader one read a channel, so the 512-word row threshold and the
  half-row chunks never come into play. Two words are the fewest that let the head buffer's room
  test matter.
- The read credit is scaled to one word, so two words can be outstanding and the channel's read
  buffer holds two. A read that would overrun it is an error.
- The queue holds four entries, one channel's share of a frame (start marker, two words, end
  marker), so the staging bus stalls when a frame waits for its commit with more behind it. The live
  ring has two slots and takes every second frame, as in the frame ring model.
- Write data is always accepted by the channel, so the write data slice is left out. The channel takes
  a command from the slice and completes it in the same clock, on a clock the environment chooses.
- Deadlock is a liveness property. The clock rule is always enabled, so Rumur's `stuck` detection
  cannot fire.
- Idle fields are undefined: the prep registers outside live, `capture_next` outside a capture,
  `replay_next` outside replay, the pick register when `pick_ready` is clear, `take_slot_q` when
  `take_q` is clear, `decide_step` outside a decision, the read address once its read is taken, the
  live ring position (`live_base`, `live_base_valid`, `live_wp`) while the writer is not in live,
  empty queue, slice and bus entries, the group marks outside a frame, and the checker bits of slots
  that are neither committed nor being written. Without this a first version ran past five minutes
  at 2.45 million states.
- The decision registers (`cfg_moved`, `base_q`, the prep registers, `slot_busy`, `capture_start`,
  `start_q`, `take_q` and `take_slot_q`) are held at their reset values while the writer is not
  deciding. The writer and the ring act on them only in the fifth clock of a decision, and no path
  from them to that clock is longer than four flops, so the values they hold then were computed
  during the decision. Their values outside a decision never reach it, and keeping them only
  multiplied the states.
- Only whether `writer_mode` is live reaches the decision (`prep_entering` and the live write
  pointer), so the model keeps that one bit.

## Counterexample

In the 08:41 version the decision took three clocks and `decide` did not look at `cfg_moved`.
Because `cfg_moved` is itself a flop behind `cfg_q` and `cfg_prev`, it rises one clock after
`prep_mode` has already changed. In that clock `decide` could fire with `prep_mode` of the new mode
and `take_q`, `take_slot_q` computed for the old one. The trace below comes from the model as it then
stood, with the gate taken out (37,758 states, 4 s), and the 08:41 version fails the same way one clock
sooner. A live frame is committed to slot 0 and queued, and the next frame start is decided while
`cfg_q.mode` is capture:

| Clock | Signals |
|---|---|
| D-3 | `writer_state` W_DECIDE, `decide_step` 0, `live_count_queued` 1 (slot 0), `capture_started` 0, reader holds nothing, `take` 1 for capture because `capture_start` is 1 |
| D-2 | `take_q` 1, `take_slot_q` 0. Host writes mode live |
| D-1 | `cfg_q.mode` live, `prep_mode` still capture |
| D | `prep_mode` live, `cfg_moved` 1, `decide` 1 with `take_q` 1. `writer_slot` becomes 0 with `frame_mode` live, while `pick_ready` holds slot 0 |
| D+1 | `freeze` drops, the reader picks slot 0, and the writer loads the start marker for slot 0 |

The reader then reads slot 0 while the new frame overwrites it. With a capture of one held
(`capture_keep` set) and the mode changed from capture to live the same way, the writer opened slot 0
of the held capture as a live frame (`live opens a slot of the held capture`, 23,528 states). The
08:54 version gates `decide` with `!cfg_moved` and adds a clock for `base_q`, which closes this. We
keep the old behaviour as the planted fault `commit_fault_cfg_moved` (`CFG_MOVED_GATE` false).

| Top-level test | Case |
|---|---|
| tb_top_decide_cfg_race_live | live frame committed in slot 0 while the mode is held in capture, then live so that `cfg_q.mode` turns live in the clock before `decide`; rule 8 has dropped slot 0 by then, and the writer must not act on the stale decision |
| tb_top_decide_cfg_race_capture | capture of one held with `capture_keep` set, one idle frame start, then capture and live written the same way; slot 0 must still hold the captured frame at the next replay |

## A second finding

In the 08:54 version the ring update acted on the combinational `take` in the decision clock, while
the writer acted on `take_q` from the clock before. A release of the reader's head during the freeze
made `take` 1 while `take_q` was 0. With an assertion that the two agree, the live run failed at
36,765 states. The writer dropped the frame and counted it, but `live_wp` advanced and, with a
released capture below the ring, `captured` was cleared although no live frame was written into it. Ownership, data and
order still held, so the model does not keep this assertion. The ring update has since used `take_q`
and `take_slot_q`, so the two halves agree.

## Configurations and what they leave out

No single run finishes within five minutes, so the pipeline model runs in five configurations.
Rumur's liveness pass after the search is the slow part for the larger ones, because it runs on one
thread and expands every state whose liveness is still open. That is why two of them make both
channels execute on the same clocks, and the two link-loss runs bound the number of losses.

| Configuration | Environment | Left out |
|---|---|---|
| commit_live | live, `capture_keep` toggled, idle clocks between frames, channels independent | capture, replay, link loss |
| commit_live_capture | live and capture, capture of one held, frames back to back, channels together | replay, `capture_keep` cleared, link loss, channel skew |
| commit_capture_replay | capture of two and looping replay, `capture_keep` set, frames back to back, channels independent | live, `capture_keep` cleared, link loss |
| commit_link_loss | live, `capture_keep` set, up to five link losses, frames back to back, channels together | capture, replay, channel skew, a sixth loss |
| commit_link_loss_skew | live, `capture_keep` set, up to three link losses, frames back to back, channels independent | capture, replay, a fourth loss |

A loss can come between any two clocks, and the link then stays down for any number of clocks. Each
further loss allowed roughly doubles the link-loss run, and with no bound the search passed 9.3
million states in 366 s and was stopped (before the decision registers were held, see below). One
loss is already enough for a write of the abandoned frame to be on its way when its slot is opened
again, which is the case the data check's stale marking is for. With the channels together:

| Losses allowed | States | Rules fired | Time |
|---|---|---|---|
| 1 | 14,427 | 21,355 | 1 s |
| 2 | 48,589 | 79,211 | 4 s |
| 3 | 112,829 | 198,979 | 10 s |
| 4 | 222,768 | 426,037 | 23 s |
| 5 | 404,799 | 833,155 | 40 s |
| 6 | 704,165 | 1,537,869 | 89 s |
| 7 | 1,193,620 | 2,726,065 | 165 s |

These runs are at adbee16, five from `make model` and the others alone. We take five, which leaves
room under the limit on a loaded machine. At 0d40232, with two-word groups, five losses give
601,881 states in 67 s, and three losses with the channels independent 355,719 states in 58 s.

Every run leaves out idle mode, the core reset and the reader's abort path, the mem reset, the
metadata memory and header, the status counters and `live_wait`, abort groups and early frame starts
(the link returns at a frame start), a change of `capture_count`, replay without looping, and core
stalls (the core takes a group every clock). Those are covered by the frame ring model or the
testbenches.

## Planted faults

Each planted fault runs in the live environment (`MODES_OFF=13`, `capture_keep` set) except
`commit_fault_cfg_moved`, which also allows capture with one frame held. The state counts are from
`make model` at 0d40232.

| Run | Change | Caught by |
|---|---|---|
| commit_fault_no_ack | `closed` ignores `outstanding`, so a queue closes before its wacks (`NO_ACK_WAIT`) | `commit before every channel wrote the frame`, 116 states |
| commit_fault_cfg_moved | `decide` ignores `cfg_moved` (`CFG_MOVED_GATE` false) | `live opens a slot of the held capture`, 70,615 states |
| commit_fault_closed_mask | `closed_seen` is not masked in the commit clock and the one after (`CLOSED_MASK` false) | `commit before every channel wrote the frame`, 1,525 states |
| commit_fault_read_again | the arbiter may take a read in the clock after a read take (`READ_TAKE_GATE` false) | `read word of another slot`, 7,510 states |
| commit_fault_flight_room | the queue memory is read whenever the head buffer is not full, `mem_rd = stored_any && buffered != 3` (`FLIGHT_ROOM` false) | `write queue head buffer overflow`, 1,398 states |

The unmasked `closed_seen` does allow a wrong commit in the model's environment. Slot 0 commits in
clock C while the writer waits in W_END with the next live frame (slot 1), whose words are still in
the queues. In C+1 the queues drop slot 0's end markers on `commit_q`, and the writer loads slot 1's
end marker because `pending_valid` has fallen. In C+2 `pending_valid` is set for slot 1, and without
the mask `closed_seen` still holds the queues' `closed` from C+1, so slot 1 commits while its start
markers are at the queue heads. With the mask `closed_seen` is clear in C+1 and C+2, and it rises
again only from slot 1's own `closed`. Without the arbiter's gate, the read that the reader still
offers in the clock after its take is taken a second time, and the unpacker later takes the extra
word as part of the next frame.

The room test fails like this. Slot 0's end marker waits at the head of channel 0's queue for its
commit, because the channel has not yet executed the write. Behind it come the start marker and the
two words of the next live frame (slot 1). In clock X the buffer holds the end marker and the start
marker, the first word is in flight and the second is still in the memory. Without the in-flight
term the memory is read again, so in X+1 the buffer holds three entries, the second word is in
flight and nothing is popped, and the word lands at `fill_index` 3. With the RTL's test the read
waits in X, and the second word is read once the end marker leaves.

## Results of the first pipeline model

`formal/murphi/run.sh` was run end to end (eleven runs, two threads each). The first four runs of the
pipeline model passed. `commit_link_loss`, with the channels independent, finished its search at
about 1.24 million states in 150 s but did not finish the liveness pass by 300 s, so the run failed
and `run.sh` exited 1. With the channels stepping together it passes, and it was run again alone
(`run.sh 'commit_link_loss|commit_fault'`) together with the two planted faults.

```
PASS commit_live_capture:  (174 s)
PASS commit_capture_replay:  (197 s)
FAIL commit_link_loss: over 300 s
PASS commit_link_loss: 897912 states, 3819115 rules fired (148 s)
PASS commit_fault_cfg_moved: caught "invariant "live queue holds committed slots" failed" (37758 states, 282789 rules fired, 4 s)
```

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| modes_ring_follows | 4,737,984 | 25,774,694 | 100 s | no error |
| modes_live_waits | 8,711,344 | 42,277,778 | 181 s | no error |
| link_loss | 8,740,452 | 48,139,598 | 184 s | no error |
| core_reset | 1,981,680 | 11,246,508 | 45 s | no error |
| mem_reset | 346,812 | 1,801,048 | 7 s | no error |
| commit_live | 147,192 | 1,324,840 | 70 s | no error |
| commit_live_capture | 880,909 | 4,168,058 | 174 s | no error |
| commit_capture_replay | 463,977 | 3,928,796 | 197 s | no error |
| commit_link_loss, channels independent | about 1,240,000 | | over 300 s | liveness pass unfinished |
| commit_link_loss | 897,912 | 3,819,115 | 148 s | no error |
| commit_fault_no_ack | 89 | 639 | 0 s | fault caught |
| commit_fault_cfg_moved | 37,758 | 282,789 | 4 s | fault caught |

The state counts in the `run.sh` output of the end-to-end run are blank, because the script read
the line after "State Space Explored", which is empty. It now reads the one after that, and the
figures above for that run come from the logs. Idle mode is in none of the pipeline runs, and a
change of `capture_keep` meets capture only in the frame ring model.

## Results at 7fbbca1

The pipeline model was brought up to the RTL of 7fbbca1 (see the start of this part) and run with
`MODEL_LIMIT=1500 formal/murphi/run.sh <pattern>`, two threads each, one configuration after the
other. Carrying the command path as built (two slices and the channel queue) and the registered
slot tests makes the runs larger, so the limit was raised from 300 s to 1,500 s for these runs.

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| commit_live | 167,292 | 1,505,766 | 141 s | no error |
| commit_live_capture | 898,030 | 4,295,340 | 285 s | no error |
| commit_capture_replay | 844,130 | 7,294,756 | 507 s | no error |
| commit_fault_no_ack | 104 | 763 | 0 s | fault caught |
| commit_fault_cfg_moved | 71,101 | 575,094 | 8 s | fault caught (`live opens a slot of the held capture`) |
| commit_link_loss | more than 6,480,000 | | stopped after 527 s of search | not finished |

The `cfg_moved` fault now shows first as a live write into the held capture rather than as an
uncommitted slot in the live queue. Both are the race's symptoms described above, and `run.sh`
accepts either. A first run before that change printed FAIL for the other message (78,159 states);
the row is the run after it, `run.sh commit_fault_cfg_moved`. commit_link_loss was still searching
at 6.48 million states (the earlier model finished at 897,912) when it was stopped to free the
cores, so the link-loss configuration is unchecked for the new RTL and counts as failed. A first form of the model that kept the old two-entry channel buffer and only deepened it
to four (before the review asked for the slices as built) passed commit_live (131,688 states) and
commit_live_capture (949,497 states) and ran past 300 s on commit_capture_replay.

The frame ring model was changed too (a mode write other than capture ends the capture run), but
its five configurations were not run again at 7fbbca1. Their results above are for the model
before that change.

## `make model` at 14ccc3b

`make model` with the default limit of 300 s, at commit 14ccc3b (the bridge RTL of 7fbbca1 and the
models of the previous section), on a machine shared with four place-and-route runs and several
simulations:

| Run | States | Time | Result |
|---|---|---|---|
| modes_ring_follows | 4,651,648 | 185 s | no error |
| modes_live_waits | 8,078,764 | 228 s | no error |
| link_loss | 8,800,716 | 171 s | no error |
| core_reset | 1,981,680 | 41 s | no error |
| mem_reset | 346,812 | 5 s | no error |
| commit_live | 167,292 | 100 s | no error |
| commit_live_capture | 898,030 | 167 s | no error |
| commit_capture_replay | | over 300 s | failed (limit) |
| commit_link_loss | | over 300 s | failed (limit) |
| commit_fault_no_ack | 104 | 0 s | fault caught |
| commit_fault_cfg_moved | 73,169 | 10 s | fault caught |

The frame ring model's five configurations now pass with the change that ends a capture run on
a mode write. Two commit-pipeline configurations ran past five minutes once the command path was
modelled as built, so `make model` exited non-zero. They are cut down in the next section.

## Cutting the pipeline model down at c2b0898

Adding the RTL of c2b0898 made the pipeline runs larger again. commit_live grew from 167,292 to
198,268 states and took 129 s alone, and commit_capture_replay and commit_link_loss had already run
past 300 s at 14ccc3b. Most of the time went into Rumur's liveness pass, which runs on one thread
and expands every open state again, so we cut both the states and the clocks expanded from each
state. No check was dropped, and the limit stays at 300 s.

1. Clock inputs that cannot change the next state are held at one value, and more idle fields are
   undefined (`decide_step` outside a decision, the read address once its read is taken, the live
   ring position outside live). commit_live kept its 198,268 states but fired 575,330 rules instead
   of 1,784,550 and took 35 s. commit_capture_replay passed with 1,095,258 states in 169 s, while
   commit_link_loss was past 9.3 million states at 366 s and was stopped.
2. The decision registers are held at their reset values outside a decision, and `writer_mode` is
   kept as one bit. commit_capture_replay came down to 690,180 states in 119 s.
3. Link losses are bounded, five with the channels together and three in a new configuration with
   the channels independent.

The figures of the steps come from single runs of the uncommitted model while it was being changed,
two runs side by side. The table compares the committed models.

| Run | 14ccc3b (RTL of 7fbbca1) | adbee16 (RTL of c2b0898) |
|---|---|---|
| commit_live | 167,292 states, 100 s | 158,168 states, 24 s |
| commit_live_capture | 898,030 states, 167 s | 479,660 states, 39 s |
| commit_capture_replay | over 300 s | 690,180 states, 106 s |
| commit_link_loss | over 300 s (losses unbounded) | 404,799 states, 40 s (five losses) |
| commit_link_loss_skew | not a configuration | 281,017 states, 32 s (three losses) |

The model found no counterexample in the RTL of c2b0898. Each of the four planted faults is
caught, among them the new `closed_seen` mask and the arbiter's read take gate.

## `make model` at adbee16

`formal/murphi/run.sh` was run end to end at commit adbee16 (fifteen runs, two threads each, one
after the other) on a machine shared with other simulations, with a load average between about 6
and 23. It took 1,340 s including the builds, printed PASS for every run and exited 0. The frame
ring model is unchanged since 14ccc3b.

```
PASS modes_live_waits: 8078764 states, 39081414 rules fired (171 s)
PASS commit_capture_replay: 690180 states, 2226647 rules fired (106 s)
PASS commit_link_loss: 404799 states, 833155 rules fired (40 s)
PASS commit_fault_closed_mask: caught "commit before every channel wrote the frame" (2527 states, 4149 rules fired, 0 s)
```

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| modes_ring_follows | 4,651,648 | 25,331,294 | 97 s | no error |
| modes_live_waits | 8,078,764 | 39,081,414 | 171 s | no error |
| link_loss | 8,800,716 | 48,466,724 | 173 s | no error |
| core_reset | 1,981,680 | 11,246,508 | 45 s | no error |
| mem_reset | 346,812 | 1,801,048 | 8 s | no error |
| commit_live | 158,168 | 433,360 | 24 s | no error |
| commit_live_capture | 479,660 | 1,076,447 | 39 s | no error |
| commit_capture_replay | 690,180 | 2,226,647 | 106 s | no error |
| commit_link_loss | 404,799 | 833,155 | 40 s | no error |
| commit_link_loss_skew | 281,017 | 585,381 | 32 s | no error |
| commit_fault_no_ack | 104 | 124 | 0 s | fault caught |
| commit_fault_cfg_moved | 65,925 | 157,610 | 1 s | fault caught (`live opens a slot of the held capture`) |
| commit_fault_closed_mask | 2,527 | 4,149 | 0 s | fault caught |
| commit_fault_read_again | 8,109 | 18,901 | 1 s | fault caught |

The state counts of the planted faults vary from run to run, because the two threads reach the
error in a different order. A run of only the pipeline configurations just before gave 1,535 states for
commit_fault_closed_mask and 58,952 for commit_fault_cfg_moved. The slowest runs are still the
frame ring's modes_live_waits and link_loss, at 171 s and 173 s here and up to 228 s in earlier
records under load. The claim that the SDRAM channel's late credit return never stalls a read in the
RTL is not checked by either model.

## `make model` at 0d40232

`formal/murphi/run.sh` was run end to end at commit 0d40232, the model of the bridge RTL of 2685182
(fifteen runs, two threads each, one after the other, `MODEL_LIMIT` 300). The machine was shared
with other work, whose load average read 18 at the start and 13 a few minutes in. It took 1,424 s
including the builds, printed PASS for every run and exited 0. The frame ring model is unchanged
since 14ccc3b. The bridge testbench (`tb/bridge/run.sh`) ran alongside it on the same commit and
passed all fifteen scenarios.

```
PASS commit_live_capture: 1008536 states, 2363631 rules fired (94 s)
PASS commit_capture_replay: 698188 states, 2249919 rules fired (101 s)
PASS commit_link_loss: 601881 states, 1223298 rules fired (67 s)
PASS commit_fault_flight_room: caught "write queue head buffer overflow" (1398 states, 1981 rules fired, 0 s)
```

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| modes_ring_follows | 4,651,648 | 25,331,294 | 95 s | no error |
| modes_live_waits | 8,078,764 | 39,081,414 | 156 s | no error |
| link_loss | 8,800,716 | 48,466,724 | 156 s | no error |
| core_reset | 1,981,680 | 11,246,508 | 37 s | no error |
| mem_reset | 346,812 | 1,801,048 | 5 s | no error |
| commit_live | 169,232 | 471,872 | 21 s | no error |
| commit_live_capture | 1,008,536 | 2,363,631 | 94 s | no error |
| commit_capture_replay | 698,188 | 2,249,919 | 101 s | no error |
| commit_link_loss | 601,881 | 1,223,298 | 67 s | no error |
| commit_link_loss_skew | 355,719 | 736,939 | 58 s | no error |
| commit_fault_no_ack | 116 | 138 | 0 s | fault caught |
| commit_fault_cfg_moved | 70,615 | 171,794 | 1 s | fault caught (`live opens a slot of the held capture`) |
| commit_fault_closed_mask | 1,525 | 2,362 | 0 s | fault caught |
| commit_fault_read_again | 7,510 | 15,725 | 0 s | fault caught |
| commit_fault_flight_room | 1,398 | 1,981 | 0 s | fault caught |

The pipeline runs grew with the two-word groups and the third head entry, most of all
commit_live_capture, where the channels step together and a frame fills a queue. The slowest runs
are still the frame ring's modes_live_waits and link_loss, at 156 s each.

| Run | adbee16 (RTL of c2b0898) | 0d40232 (RTL of 2685182) |
|---|---|---|
| commit_live | 158,168 states, 24 s | 169,232 states, 21 s |
| commit_live_capture | 479,660 states, 39 s | 1,008,536 states, 94 s |
| commit_capture_replay | 690,180 states, 106 s | 698,188 states, 101 s |
| commit_link_loss | 404,799 states, 40 s | 601,881 states, 67 s |
| commit_link_loss_skew | 281,017 states, 32 s | 355,719 states, 58 s |

Single runs of the uncommitted model while it was being changed, two side by side, gave 692,036
states in 121 s for commit_capture_replay and 586,794 states in 88 s for commit_link_loss before
the lagged queue level was added, and 698,188 states in 123 s and 601,881 states in 92 s after it.

The model found no counterexample in the RTL of 2685182. Not checked by the model are the issue
flops' clear in the abort clock (there is no core reset in the model, and only the bench's
assertion covers it), the `drop_now` counter path, and, as before, the claim that the SDRAM
channel's late credit return never stalls a read in the RTL.
