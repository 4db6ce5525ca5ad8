# frame_bridge out-of-context timing

The bridge was synthesized with `yosys` (`read_slang` of the package, `rtl/cells/common.f`,
`rtl/cells/fpga.f` and `rtl/bridge/files.f`, then `synth_ecp5 -nowidelut -top frame_bridge`) and
placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--placer static --freq 178`, seeds 1 and 2 side by side from run 4 on. The target is 178 MHz, a
third above `mem_clk` (133.33 MHz). COLS = 2048 and ROWS = 128. LUT4, FF and EBR are the cell counts
of the synthesized netlist, and CCU2C carry cells are not in the LUT4 figure.

## Runs

| Run | Change | LUT4 | FF | EBR | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|
| 1 | first version | 2,884 | 2,753 | 6 | 0 | 77.7 MHz | |
| 2 | ring arithmetic of the frame start registered one clock ahead | 2,949 | 2,787 | 6 | 0 | 110.1 MHz | |
| 3 | replay and live pick prepared one clock ahead | 3,015 | 2,811 | 6 | 0 | 119.5 MHz | 121.7 MHz |
| 4 | port slices, staging bus, decision and read issue from flops | 3,807 | 4,431 | 6 | 0 | 128.0 MHz | 121.0 MHz |
| 5 | write queue read enable without the level arithmetic | 3,792 | 4,435 | 6 | 0 | 122.0 MHz | 125.1 MHz |
| 6 | abort from a flop, unpacker waits on the packed flop | 3,802 | 4,435 | 6 | 0 | 140.6 MHz | 137.8 MHz |
| 7 | live base registered a clock earlier, one compare for the replay wrap | 3,778 | 4,444 | 6 | 0 | 135.9 MHz | 138.5 MHz |
| 8 | run 7 again (f9cbb18), current tools | 3,564 | 4,017 | 6 | 0 | 144.0 MHz | 142.0 MHz |
| 9 | core reset registered, pick decided a clock ahead, channel-end port slices, discard flag from flops | 3,982 | 4,780 | 6 | 0 | 146.5 MHz | 154.7 MHz |
| 10 | credit count takes its late terms from flops, capture count registered | 4,084 | 4,789 | 6 | 0 | 148.5 MHz | 137.6 MHz |
| 11 | pointer buffers for the input group and the read data | 3,904 | 4,819 | 6 | 0 | 166.2 MHz | 153.9 MHz |
| 12 | slot tests registered (five-clock decision), bus data loads whenever the bus is empty | 3,899 | 4,826 | 6 | 0 | 153.4 MHz | 154.6 MHz |
| 13 | word buffer in front of the unpacker | 3,966 | 4,901 | 6 | 0 | 152.1 MHz | 143.6 MHz |
| 14 | write queue level takes pops a clock late, bridge fixes for capture restart and gap count | 3,971 | 4,906 | 6 | 0 | 162.2 MHz | 158.0 MHz |
| 15 | each channel's closed flag registered at the centre, per-queue commit copies, read takes seen a clock late (c2b0898) | 3,974 | 4,917 | 6 | 0 | 143.0 MHz | 147.7 MHz |
| 16 | decision clock from a flop, dropped frames counted from a registered event (b9bf450) | 3,966 | 4,919 | 6 | 0 | 158.1 MHz | 166.2 MHz |
| 17 | read offers straight from the issue flops (a8bc030) | 3,963 | 4,919 | 6 | 0 | 155.5 MHz | 161.6 MHz |
| 18 | three-entry write queue head buffer, memory read from flops (eb2af6d) | 3,966 | 5,055 | 6 | 0 | 154.8 MHz | 171.3 MHz |
| 18' | RTL of 8acae85 (as run 18 plus the reader's read buffers), this machine's tools | 4,159 | 5,335 | 6 | 0 | 167.1 MHz | 159.6 MHz |
| 19 | registered `abort_started`, live queue entries decoded before the release mux, input slice marks from a registered head copy (ba11fcf) | 4,153 | 5,339 | 6 | 0 | 169.4 MHz | 163.7 MHz |
| 20 | kept copies of `discard_none` and `chunk_end` for the read offers, a take counted through `took_command` and `took_seen` (1409585) | 4,217 | 5,348 | 6 | 0 | 173.3 MHz | 171.2 MHz |

Run 14 is the committed RTL, with 413 CCU2C cells. Runs 1 to 7 were made with an
earlier build of the tools; run 8 repeats run 7's RTL with the tools of runs 9 to 14, and it is the
"before" figure for them. Runs 9 to 14 were made from the working tree between f9cbb18 and 7fbbca1
with the commands above. Every run from 4 on passed `tb/bridge/run.sh` (ten scenarios, zero
bubbles toward the core in `capture_replay`) before it was placed.

```
run 3: ERROR: Max frequency for clock 'clk': 119.50 MHz (FAIL at 178.00 MHz)
run 6: ERROR: Max frequency for clock 'clk': 140.59 MHz (FAIL at 178.00 MHz)
run 7: ERROR: Max frequency for clock 'clk': 135.92 MHz (FAIL at 178.00 MHz)   seed 1
run 7: ERROR: Max frequency for clock 'clk': 138.54 MHz (FAIL at 178.00 MHz)   seed 2
```

## Causes and fixes

In run 1 the critical path went from `captured` through the live ring base, the slot adder and the
slot compares into `take` and `in_ready`. In run 2 it went from `replay_next` through the loop wrap
and the compare with `captured` into `pick`. Both were moved a clock ahead (`W_DECIDE` and the pick
preparation) and checked for staleness by comparing copies of the ring state.

Run 3 ended in the write queue. The queue's `closed` fed the commit, the commit fed every queue's
pop, and the pop fed the read enable through a 3-bit compare and on into the level counters, so one
path ran across all four channels. The routing share was 6.5 ns of 8.4 ns:

```
clk-to-q  0.40  0.40 Source g_channel[3].arbiter.free_..._TRELLIS_FF_Q.Q
routing   1.09  4.72 Net ... (58,30) -> (58,42)   g_channel[3] -> g_channel[2]
routing   0.93  8.37 Net g_channel[0].write_queue.mem_rd (54,47) -> (46,48)
1.84 ns logic, 6.53 ns routing
```

For run 4 we took every handshake off the ports and the queues off each other:

- Each channel port has a two-entry slice (`bridge_skid`) on the command, the write data and the
  read data, so the channel side sees flops only, and so do the sensor FIFO input and the core FIFO
  output.
- The writer loads a registered staging bus (`bus_valid`, `bus_kind`, `bus_data`), and each queue
  takes its group or marker from it. The bus is loaded only when it is empty, which gives a group
  every two clocks against one every 2.8 clocks from the link.
- The queue's `closed` is a flop, and the commit reaches the queues a clock later (`commit_q`).
- The frame-start decision now takes a fixed number of clocks in `W_DECIDE`, with `take` and the slot
  registered. Commits and picks are held off while the writer is in `W_DECIDE`, so the ring can only
  lose slots under a decision in flight (a release or an abort). That can only turn a store into a
  drop, never open a held slot. A change of the registered configuration restarts the count.
- The configuration is registered once at the input (`cfg_q`), as are `&ch_ready` and each `wack`.
- The reader keeps the read row of each channel in a register (`read_row`), loaded with slot times 40
  at the pick and stepped every second chunk, offers each read command from a flop, and keeps the
  discard count's zero test as a flop computed from its next value.

Runs 4 and 5 then ended in the queue's read enable, which still went through the 3-bit compare and
the `row_words` zero test. Both became flops or plain gates in run 5, and in run 6 the core FIFO
reset was taken through a flop before the abort, whose adders (discard plus outstanding) had been on
the critical path. The unpacker now takes a group's fifth word only when the packed register is
empty, which keeps the five clocks a group and takes the output handshake off its enable.

Run 7 split the live ring base into its own clock and folded the replay wrap and the ready test
into one compare. It made no difference beyond the spread between seeds. Its two worst paths are:

```
seed 1: reader_mode -> pick (4 levels) -> live_held update      1.84 ns logic, 5.52 ns routing, 7.36 ns
seed 2: input slice valid -> data_cut, bus_free, group_ready -> input slice enables
                                                                 1.65 ns logic, 5.56 ns routing, 7.22 ns
```

## Runs 8 to 14

In the full design `mem_clk` failed on the path from the core FIFO's reset synchronizer through the
reader's `can_pick`, the pick and its stale test to a load near channel 3, and on seed 3 on the
reader's discard chain. Out of context, run 8 ended in the pick (`live_held` through four LUT
levels into the ring update, 6.94 ns with 5.47 ns of routing) and in the input slice enables
(a queue's `stage_ready` through `load_start` and `group_ready` into the 164-bit slice, 7.04 ns
with 5.57 ns of routing).

```
run 8, seed 1: clk-to-q 0.40 Source live_held_TRELLIS_FF_Q.Q ... 1.48 ns logic, 5.47 ns routing
run 8, seed 2: clk-to-q 0.40 Source g_channel[0].write_queue.push_..._TRELLIS_FF_DI.Q ... 1.48 ns logic, 5.57 ns routing
```

Each run then took the worst path of the one before:

- Run 9 registers the core FIFO's in-reset flag, decides the pick in one clock and applies it in the
  next (`pick_go`, `pick`, `pick_target`), gives each port a `bridge_port` at the channel end, and
  forms `discard_none` from flops (`discard == 0`, or `discard == 1` with a word dropped). The
  worst path moved to the reader's credit count, where the command taken and the word taken went
  through the arbiter and the unpacker into a 10-bit add.
- Run 10 adds both terms to the credit a clock late from flops. A read is not offered in the clock
  after a command was taken, so the count is never low when it is read, and an abort adds the two
  late terms to its discard sum. The capture count clamp became a register. The paths then ended
  in slice enables: the unpacker's take into the read slice, and `group_ready` into the input slice.
- Run 11 replaces those two slices by `bridge_buffer`, a two-entry buffer whose read side moves
  only a pointer, so a deep ready drives two flops instead of 64 or 328.
- Run 12 registers the writer's slot tests (held, queued, pending, ring full, capture start) in a
  clock of their own, which makes the frame-start decision five clocks, and loads the 160-bit
  staging bus data whenever the bus is empty, leaving only `bus_valid` to the writer's decode.
- Run 13 puts a two-entry word buffer between the channels and the assembly, fetched five words a
  channel in turn, so the assembly enables see flops only.
- Run 14 takes the write queue's `level` decrement a clock late (`popped`), which only holds off a
  push near a full queue.

```
run 14: ERROR: Max frequency for clock 'clk': 162.21 MHz (FAIL at 178.00 MHz)   seed 1
run 14: ERROR: Max frequency for clock 'clk': 157.95 MHz (FAIL at 178.00 MHz)   seed 2
seed 1: cfg_q -> writer input valid -> live_count_queued update (7 LUT levels)   1.65 ns logic, 4.51 ns routing
seed 2: abort, core_in_reset -> live_count_queued update (6 LUT levels)          1.48 ns logic, 4.86 ns routing
```

Every run from 9 on passed `tb/bridge/run.sh` before it was placed, with no bubble toward the core in
`capture_replay`. Run 11 first failed every scenario: the testbench's channel and FIFO models popped
their queues with blocking calls inside the clocked block, so the bridge could sample the next word
in the same edge. The models now copy their outputs from the queues with nonblocking assignments at
the end of each clock, which is what registered outputs would do, and the scenarios pass.

## Extra latency

The bridge behaves as before at its ports, with a few more clocks in each direction. A group takes
two more clocks to reach its queue, a command and a write word two more clocks to the channel, a
read word two more clocks and the word buffer to the assembly, and a core group one more clock to
the FIFO. `wack` and `ready` pass one more flop, so a slot commits two clocks after its last
`wack`. The bridge sees a core FIFO reset a clock later and leaves it a clock later, which the FIFO
allows because it refuses writes while in reset. A pick takes effect a clock after its decision,
and no pick is decided during the five clocks of a frame-start decision. A read command is offered
at most every third clock on a channel, against one every 256 words needed.

## Runs 15 to 18

Runs 15 to 18 serve the full design, where the four write queues, arbiters and port slices sit
near their channels at the corners and only the centre is shared (`runs/full_pnr.md`, runs L and
M). Out of context the whole bridge is placed in one cluster, so these runs show whether the
centre got slower, not what the full design gains. Each run passed `tb/bridge/run.sh` (15
scenarios) first, and the bridge bench gained assertions for each re-timing: the registered
decision clock equals its decode, no commit happens while a queue is not closed, no read is offered
in the abort clock, and no word lands in a full head buffer. Each assertion was seen to fail on a
planted change (the decision count one clock early, `closed_seen` forced high, the abort gate
replaced by an offer in the abort clock, and the head buffer's room test without the word in
flight); the planted changes are not committed.

Run 15 ended in the frame-start decode (writer state, decision count and the input slice's head)
feeding the live queue update and the dropped-frame counter's enable, 6.99 and 6.77 ns. Run 16 took
the decision clock from a flop and the counter from a registered event; its seed 2 then ended in
the reader's abort gate in front of every arbiter, 6.02 ns, which run 17 moved into the issue flops.
Runs 17 and 18 end in the live queue update behind the abort and the core FIFO's reset (6.43 and
6.46 ns), and run 18's seed 2 in the write queue's block RAM output into its head buffer (4.26 ns
clock to output, 5.84 ns in all).

```
run 18 seed 1: ERROR: Max frequency for clock 'clk': 154.75 MHz (FAIL at 178.00 MHz)
run 18 seed 2: ERROR: Max frequency for clock 'clk': 171.29 MHz (FAIL at 178.00 MHz)
```

## Run 19

The machine was replaced before run 19 and its yosys build maps the same RTL to about 190 more
LUT4 and 280 more flops than the one of runs 9 to 18, so run 18' places the RTL of 8acae85 again
with the new tools as the before figure. Its seed 2 ends in the path run 18 and the routed design
named: the core FIFO's in-reset flop through the reader's abort into the live queue's enables
(6.27 ns, 4.97 ns of routing). Run 19 registers `abort_started` in the reader from the terms that
make the abort a clock ahead, forms each live queue entry's write select with and without a pop from
flops so that the release meets them in the last multiplexer, and gives the input slice a registered
copy of its head group's marks (`out_head` of `bridge_buffer`), so the writer's frame-start decode no
longer runs through the slice's read multiplexer. tb/bridge/run.sh checks `abort_started` and the
head copy against the expressions they stand for at every clock; each check failed on a planted
change (the abort a clock late: 10 errors in two scenarios; the head copy not following a pop: 22
errors and a time-out), and the plants were not committed.

Neither seed of run 19 ends in the abort or the frame-start decode any more. Seed 1 ends in channel
0's write queue memory output into its head buffer (4.26 ns clock to output of the block RAM, 5.90 ns
in all), seed 2 in channel 1's write acknowledge through the queue's pop into the head buffer's
enables (6.11 ns, 4.63 ns of routing).

```
run 18' seed 1: ERROR: Max frequency for clock 'clk': 167.14 MHz (FAIL at 178.00 MHz)
run 18' seed 2: ERROR: Max frequency for clock 'clk': 159.57 MHz (FAIL at 178.00 MHz)
run 19 seed 1:  ERROR: Max frequency for clock 'clk': 169.41 MHz (FAIL at 178.00 MHz)
run 19 seed 2:  ERROR: Max frequency for clock 'clk': 163.69 MHz (FAIL at 178.00 MHz)
```

Run 20 takes the reader flops that the routed runs O and P found placed at a channel end
(`runs/full_pnr.md`): the read offers use kept copies of `discard_none` and `chunk_end`, and a read
take reaches the credit count through two flops. Both seeds rise, to the best figures of all runs;
seed 1 ends in channel 2's write queue memory output into its head buffer (5.77 ns, 4.26 ns of it
the block RAM's clock to output), seed 2 in channel 0's write queue push flag into the enable of the
writer's registered slot (5.85 ns, 4.37 ns of routing).

```
run 20 seed 1: ERROR: Max frequency for clock 'clk': 173.31 MHz (FAIL at 178.00 MHz)
run 20 seed 2: ERROR: Max frequency for clock 'clk': 171.17 MHz (FAIL at 178.00 MHz)
```

## Run 21: credit buffer on the read path

The reader's `rdata_near` buffers became credit-controlled buffers (b426205, `runs/full_pnr.md`
run T), and then `discard_none` and its offer copy became two kept flops (a4826fe). Out of
context the bridge has no corners, so the change shows here only as cost. Same commands as
before, on 102b425 (b426205 in brackets):

| Run | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| 20 (1409585) | 173.31 MHz | 171.17 MHz | write queue block RAM output, push flag into the slot register |
| 21 (102b425) | 168.18 MHz | 164.31 MHz | `commit` through the frame mode into `queued_hit` and `wp_now`, six LUTs, 4.5 ns of routing |
| (b426205) | (162.92 MHz) | (170.24 MHz) | (write queue pop decode into a clock enable; write queue block RAM output) |

No worst path of either build runs through the credit buffers or the fetch. Between runs 20 and
21 only the read data buffers and the reader changed (`git diff 1409585 102b425 -- rtl/bridge`),
so the commit path's logic is the same as in run 20, where it was not the worst; we take the loss
as placement spread on a larger netlist. That was not checked further.

```
run 21 seed 1: ERROR: Max frequency for clock 'clk': 168.18 MHz (FAIL at 178.00 MHz)
run 21 seed 2: ERROR: Max frequency for clock 'clk': 164.31 MHz (FAIL at 178.00 MHz)
```

## Runs 22 and 23: per-queue fetch gates, core FIFO reset fixes

Same commands on 1c3d315 (each receive queue pops on its own fetch and drop gates, four-entry
word buffer) and on b26bbe8 (adds the frame start at the core FIFO, the frame-open flag and the
wait for the receive queues, review rows D22 and D23):

| Run | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| 22 (1c3d315) | 172.98 MHz | 161.13 MHz | write queue block RAM output into its head buffer; `aborting` through the assembly into a reader clock enable, five LUTs |
| 23 (b26bbe8) | 160.41 MHz | 149.75 MHz | write queue 0: head buffer through the drain's pop into the head buffer's enables, six LUTs; `aborting` through the assembly and the output into `queued_hit`'s enable, five LUTs |
| 24 (157d720) | 164.39 MHz | 165.32 MHz | `aborting` into `queued_hit`, 4.79 ns of routing; write queue 1's pop into its head buffer's enable, 4.57 ns of routing |

The reader's new terms add one AND to the assembly's word take (`primed`), which is on the seed 2
path of run 23. The write queue path of seed 1 is the one named below, and its logic did not
change. Seed-to-seed spread on one netlist was up to 17 MHz in earlier runs, and we did not run
more seeds to separate the two effects. In the full design `mem_clk` is met on three seeds of run
Y with this reader (`runs/full_pnr.md`).

```
run 23 seed 1: ERROR: Max frequency for clock 'clk': 160.41 MHz (FAIL at 178.00 MHz)
run 23 seed 2: ERROR: Max frequency for clock 'clk': 149.75 MHz (FAIL at 178.00 MHz)
```

Run 24 adds the live queue's trim in the clock the mode turns live (`enter_live`, one more term
in the select of the queue count, review row D25), synthesized from the working tree at
d34795d, whose bridge is that of 157d720. Neither seed's worst path passes through the new term.

```
run 24 seed 1: ERROR: Max frequency for clock 'clk': 164.39 MHz (FAIL at 178.00 MHz)
run 24 seed 2: ERROR: Max frequency for clock 'clk': 165.32 MHz (FAIL at 178.00 MHz)
```

## Not met or not checked

178 MHz is not met. The current RTL (run 24) gives 164.4 and 165.3 MHz; the best figures of all
runs are those of run 20, 173.3 and 171.2 MHz. The seeds differ by up to 17 MHz on one
netlist, and about three quarters of every remaining path is routing. The remaining paths no
longer run from one unit into another across the bridge, and since run 19 no longer through the
abort into the live queue. They end in the write queues: the block RAM's unregistered output
(4.26 ns clock to output) into the head buffer, and the write acknowledge through the pop into the
head buffer's enables. Using the block RAM's output register would take a clock of read latency
that the queue's look-ahead does not yet cover.

The yosys mapping of `gen_sram_1r1w` adds a read-during-write bypass (a registered write address
compare and a multiplexer behind the EBR output) to each queue and the metadata memory, although
the cell contract forbids a read and a write of one address in one clock. Those bypasses are in
every run above up to run 18; the netlist of run 19 was not examined for them.

Only seeds 1 and 2 were run.
