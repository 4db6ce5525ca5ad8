# SDRAM channel, out-of-context timing

The aim is 178 MHz, a third above the 133.33 MHz `mem_clk`. nextpnr cannot place the I/O registers,
the ODDRX1F or the BB buffers of `sdram_io` out of context ("IOLOGIC functionality ... can only be
used with pin-constrained PIO"), so the out-of-context figure is for `sdram_channel` alone. To see the
pad logic at all we also placed `sdram_port` inside a small harness (`tb/sdram/sdram_port_harness.sv`)
with the channel A pins of `constraints/kinabalu.lpf`, the clock on AD32 and the user side fed from a
shift register.

Commands (from `build/sdram`, `R` = repository root):

```
yosys -p "read_slang $R/rtl/cells/fpga/gen_sram_1r1w.sv $R/rtl/sdram/sdram_channel.sv --top sdram_channel;
          synth_ecp5 -nowidelut -top sdram_channel -json sdram_channel.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json sdram_channel.json --out-of-context \
  --placer static --freq 178 --seed N --report report_channel_sN.json --log pnr_channel_sN.log

yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v;
          read_slang <cells> <rtl/sdram/files.f> $R/tb/sdram/sdram_port_harness.sv --top sdram_port_harness;
          synth_ecp5 -nowidelut -top sdram_port_harness -json harness.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json harness.json --lpf harness.lpf \
  --placer static --seed N --log pnr_harness_sN.log
```

`harness.lpf` is the channel A part of `constraints/kinabalu.lpf` with the `sdram_a_` prefix removed,
plus `FREQUENCY PORT` lines of 178 MHz for `clk` and `sdclk`. read_slang needs the ECP5 cell library
read first so that it knows the primitives of `sdram_io`.

## First run and fixes

The first version chose each SDRAM command from the queue head read out of distributed RAM, compared
the open row, checked the FIFO level and timing counters and updated the bank state, all in one cycle.
That reached 84.5 MHz. We moved the queue head and the next entry into registers and registered every
flag that the choice needs one cycle ahead (row hit, may start, may precharge or activate) from state
only. After any command that changes bank state or the queue head, one cycle passes without a decision,
so a stale flag is never used. Every limit is compared less one, which keeps the data rate. The FIFO
level and read-credit sums are formed before the decision, which then only selects. This cost about
0.3% of efficiency in the pattern test (0.968 before, 0.965 after).

```
before:  Info: Max frequency for clock 'clk': 87.94 MHz (FAIL at 178.00 MHz)
after:   Info: Max frequency for clock 'clk': 177.46 MHz (FAIL at 178.00 MHz)   (seed 3, placer)
         ERROR: Max frequency for clock 'clk': 174.25 MHz (FAIL at 178.00 MHz)  (seed 3, routed)
         Info:     Total LUT4s:       885/83640     1%
         Info:      Total DFFs:       619/83640     0%
         Info: 	              DP16KD:       3/    208     1%
```

## Results

| Run | LUT4 | FF | EBR | MULT18X18D | Fmax `clk` (seeds 1 / 2 / 3 / 4) |
|---|---|---|---|---|---|
| First version, `sdram_channel` out of context | 833 | 459 | 3 | 0 | 84.5 MHz (seed 1) |
| Final, `sdram_channel` out of context | 885 | 619 | 3 | 0 | 169.8 / 171.4 / 174.3 / 166.3 MHz |
| Final, `sdram_port` in the pinned harness | 891 | 929 | 3 | 0 | 143.5 / 133.6 MHz (seeds 1 and 2) |

All 119 pad registers were packed into I/O cells in the harness run (56 SIOLOGIC on the top edge, one
per SDRAM pin, and 61 TRELLIS_IO), so every output, every DQ output enable and every read capture sits
in the pad. The harness FF count includes its 72-bit stimulus and 37-bit sample registers.

## Re-run and select fix (1eba71f)

With the tools used for the bridge runs of the same day, the final RTL above (f9cbb18) gave 180.4
and 182.1 MHz on seeds 1 and 2 but 175.6 and 175.1 MHz on seeds 3 and 4, all with the command choice
on the path: a decision flag, the encoded `cmd`, `cmd_bank` and then the bank state enables or the
command queue's shift, six LUT levels with about 4.2 ns of routing.

```
f9cbb18, seed 3: Source ..._CE.Q -> busy_zero_next -> cmd[0] -> cmd_bank -> bank state CE
                 1.48 ns logic, 4.22 ns routing   ERROR: Max frequency for clock 'clk': 175.59 MHz
```

Two changes took the encoded command off the state updates. The bank state, the timing ages, the
refresh and init steps and the read pipe now use one-hot selects formed from the registered flags
(`sel_next`, `sel_data`, `sel_head`, `sel_refresh_precharge`, `sel_refresh` and three init selects),
so a bank's enable is two LUT levels from the flags. The encoded `cmd` only drives the pin-side
registers. The command queue's write position is decoded from the registered count (`count_is`),
so the late pop only selects between two positions. `tb/sdram/run.sh` random, both board corners,
pattern, paced and reset pass, and the pattern test still gives 0.965 (515 MB/s).

| Run | LUT4 | FF | EBR | Fmax seed 1 | Fmax seed 2 | Fmax seed 3 | Fmax seed 4 |
|---|---|---|---|---|---|---|---|
| f9cbb18, re-run | 618 | 468 | 3 | 180.4 MHz | 182.1 MHz | 175.6 MHz | 175.1 MHz |
| one-hot selects only | 609 | 468 | 3 | 173.8 MHz | | 182.4 MHz | 183.7 MHz |
| selects and queue position (1eba71f) | 609 | 468 | 3 | 179.2 MHz | 189.8 MHz | | |

LUT4 and FF are the synthesized netlist's counts (87 CCU2C cells besides). The figures are the routed
ones (`ERROR:` or final `Info:` line of `Max frequency for clock 'clk'`). Seed 1 of 1eba71f now ends
in the read credit (`rdata_ready` into `rd_credit`, 10-bit carry chain) and seed 2 in the same
credit from the queue head's length, 1.29 ns logic and 3.97 ns routing.

```
1eba71f: Info: Max frequency for clock 'clk': 179.21 MHz (PASS at 178.00 MHz)   seed 1
1eba71f: Info: Max frequency for clock 'clk': 189.75 MHz (PASS at 178.00 MHz)   seed 2
```

Seeds 3 and 4 of 1eba71f and the pinned harness were not run again.

## Read credit from a flop (c2b0898)

In the full design (run K, seed 1) the worst `mem_clk` path ran inside channel c, from the read
buffer's head flop through `rf_pop` into the credit adder, with 4.16 ns of routing between the two
(`runs/full_pnr.md`). The credit now takes each word a clock late from `rf_pop_q`. A late return can
only hold a read back. Out of context, the same commands on seeds 1 to 4, before (0d51608) and after
(c2b0898), with the tools of run L:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 0d51608 | 179.21 MHz | 189.75 MHz | 187.72 MHz | 180.54 MHz |
| c2b0898 | 176.27 MHz | 169.61 MHz | 189.86 MHz | 173.82 MHz |

Three of four seeds now miss the 178 MHz aim by up to 5%, so the change costs out of context what
it gains in the full design. The worst paths after it are not in the credit. They run from
`ready` and the decision flags through the bank decode into the command address and the command
queue's enable, six logic levels:

```
c2b0898 seed 2: settle_next flop (70,49) -> bank_active decode -> cmd register CE (70,44), 5.90 ns
c2b0898 seed 1: ready (68,42) -> bank_active decode -> cmd_address -> io_addr flop DI, 5.67 ns
```

In runs L and M the channel was not on the worst `mem_clk` path of any routed seed.

## Registered bank decode and FIFO full flag

The same commands reproduced the c2b0898 figures exactly. All four worst paths ran through the
command choice. The selects took `ready`, `refresh_go_q`, `free_q` and the decision flags in
priority order, and the bank decode then compared `next.bank` and `head.bank` with each bank. Seed 1
ran from `ready` through this decode into `cmd_address` and the `io_addr` flop, and seed 2 from
`free_q` into a bank's clock enable. Seeds 3 and 4 ran from the `init_step` compares through
`refresh_now` into the enable of the `busy` counter. Each path had six or seven LUTs and 3.6 to
4.4 ns of routing.

We now take the bank decode a clock early. The channel registers per-bank activate and precharge
flags for the head and the next command (`head_bank_activate_q`, `next_bank_precharge_q` and the
others), their OR over the banks and the head's write bank. They are formed from the same state as
`next_prep_q` and `data_ok_q`, so the cycle without a decision after a bank or queue change covers
them too. Two properties of the design shorten the selects further. `free_q` implies `ready` and no
refresh, and a head that needs an ACTIVE or PRECHARGE never has `data_ok_q`. A bank's enable is
then one LUT from flops, the command code is an AND of masks over exclusive selects, and `free_q`
drives the last mux of `cmd_address`. The init steps get registered decodes of `init_step`
(`step_wait_q` to `step_done_q`). The next two paths were carry chains. `can_start` now compares a
single level, selected by `head.write`, with `head.len`. The write FIFO's full flag `wf_full_q` is
decoded from the next count, which removes the compare from the loop that runs from `wf_stored`
through `wdata_ready` and `wf_push` back to the counter. Without that flag, seed 2 had moved between
188.3 and 176.3 MHz on two builds of the same logic, ending in this loop.

The channel behaves the same at its ports, cycle for cycle. The port testbench rebuilds the
c2b0898 command choice from the channel's flags. At every clock it compares the command, bank,
address, bank enables, `issue_data`, `refresh_now`, `init_mode` and `state_command` with that
choice, and it compares each new flag with the expression it replaces. The step flags are checked
against `init_step`, `wf_full_q` against `wf_stored`, and the bank flags against the prepare terms
and banks of the previous clock. We planted three faults in scratch copies and each one failed the
random test. The first dropped the head-bank term from the next command's activate flag. It failed
at 213.8 us and also stalled the traffic. The other two set the write-bank flag for reads and the full flag one word early, and
only the new checks saw them. All five `tb/sdram/run.sh` runs pass with the c2b0898 counts (pattern
49,152 words in 50,933 cycles, 0.965, 515 MB/s).

| Run | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| c2b0898 | 614 | 87 | 469 | 176.27 MHz | 169.61 MHz | 189.86 MHz | 173.82 MHz |
| bank decode, `can_start` and init steps, not committed | 646 | 82 | 495 | 184.23 MHz | 188.32 MHz | 193.65 MHz | 186.08 MHz |
| the same, step flags in their own block, not committed | 641 | 82 | 495 | 180.64 MHz | 176.27 MHz | 193.20 MHz | 188.57 MHz |
| with `wf_full_q` (102b425) | 658 | 82 | 496 | 194.36 MHz | 196.46 MHz | 195.16 MHz | 197.12 MHz |

```
c2b0898 seed 2:  ERROR: Max frequency for clock 'clk': 169.61 MHz (FAIL at 178.00 MHz)
wf_full_q seed 2: Info: Max frequency for clock 'clk': 196.46 MHz (PASS at 178.00 MHz)
wf_full_q seed 1: write_buffer.mem.0.0.DOB15 -> io_dq_out_TRELLIS_FF_Q_16.M, 4.26 ns logic, 0.88 ns routing
```

The aim is now met on all four seeds by 9% or more. Seeds 1, 2 and 4 end at the write buffer's
block RAM output, which has 4.26 ns clock to output, into `io_dq_out`. That limits this structure
to about 195 MHz unless the RAM's output register is used. Seed 3 ends in the next command's row
compare into a bank flag, with five LUTs and 3.83 ns of routing. The pinned harness and the full
design were not run with this RTL.

## What failed or was not checked

The figures in this paragraph are for the RTL before 1eba71f, with the earlier tools. The 178 MHz
aim was missed by 2 to 7% out of context on all four seeds (an earlier build of the same structure
reached 180.1 MHz on seed 4). Every seed stays 25% or more above the
133.33 MHz clock. The worst paths run from the decision flags through the command choice to the queue
shift and to the FIFO level counters.

In the pinned harness the clock enters on AD32, a corner away from the top-edge SDRAM pins, and the
placer spreads the channel across the die. The worst path then has two 2 ns routes from the command
choice into the queue shift, and seed 2 only just passes 133.33 MHz. The placement in the full design
(clock from the PLL, channel logic next to its pins) has not been run, so this figure is for the
harness only and shows that the queue shift is the next thing to pipeline.

`rdata` comes straight from the read FIFO block RAM output, which shows 4.1 ns clock to output at
speed grade 8 in these reports. A user of the port should register it before any logic. External I/O
timing is not checked by nextpnr; it is covered by the interface budget in doc/sdram_budget.rst.
