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

Run 7 is the committed RTL. Every run from 4 on passed `tb/bridge/run.sh` (ten scenarios, zero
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

## Extra latency

The bridge behaves as before at its ports, with a few more clocks in each direction. A group takes
two more clocks to reach its queue, a command and a write word one more clock to the channel, a read
word one more clock to the unpacker and a core group one more clock to the FIFO. A slot commits one
clock after its last `wack`, held off for the four clocks of a frame-start decision, and a pick can
wait for the same four clocks.

## Not met or not checked

178 MHz is not met, and neither is 150 MHz. The best figure is 140.6 MHz (run 6, seed 1), and the
committed RTL gives 135.9 and 138.5 MHz. About three quarters of every remaining path is routing,
with five or six levels of logic that fan out widely: the pick (over a hundred flops), the input
slice enables (two 164-bit registers) and the unpacker's word take (about 300 flops). The next steps are a registered
pick strobe validated by a ring-event flag instead of the state compares, and a one-group-deep
register between the input slice and the writer so that `group_ready` no longer depends on the
writer's state.

The yosys mapping of `gen_sram_1r1w` adds a read-during-write bypass (a registered write address
compare and a multiplexer behind the EBR output) to each queue and the metadata memory, although
the cell contract forbids a read and a write of one address in one clock. Those bypasses are in
every run above.

Only seeds 1 and 2 were run. The full device with the four channel corners was not placed, so the
port slices are checked for function but not yet for distance.
