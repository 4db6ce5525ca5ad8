# Out-of-context timing of profile_tx

We placed and routed `profile_stream`, which is `profile_tx` without its six ODDRX1F pad cells.
nextpnr cannot place an ODDRX1F out of context, because its output must reach a top-level pad,
so the pads are checked only in the full-chip run. The targets are a third above the domain
clocks: 73 MHz for `core_clk` (55 MHz) and 167 MHz for `eth_clk` (125 MHz).

```
yosys -p "read_slang rtl/pkg/kinabalu_pkg.sv rtl/cells/common/sync_bits.sv rtl/cells/common/reset_sync.sv \
  rtl/cells/common/fifo_reset_side.sv rtl/cells/fpga/gen_sram_dc.sv rtl/eth/profile_buffer.sv \
  rtl/eth/profile_mac.sv rtl/eth/profile_stream.sv --top profile_stream; \
  synth_ecp5 -nowidelut -top profile_stream -json build/profile_tx/profile_stream.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/profile_tx/profile_stream.json \
  --out-of-context --placer static --pre-pack build/profile_tx/clocks.py --seed 1 \
  --report build/profile_tx/report_s1.json --log build/profile_tx/pnr_s1.log
```

The clocks are given in a pre-pack script (`ctx.addClock("core_clk", 73)`,
`ctx.addClock("eth_clk", 167)`) because an LPF with FREQUENCY lines makes nextpnr ask for a
location on every port of an out-of-context design.

## First run

The first build passed on seed 1 by only 1.5 MHz after routing, and the placer's estimate had
been 158 MHz.

```
Info: Max frequency for clock  'eth_clk': 168.46 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 223.76 MHz (PASS at 73.00 MHz)
Info:   clk-to-q  4.26  4.26 Source buffer.store.mem.0.5.DOB3
Info:    routing  1.38  5.64 Net rd_data[23] (35,46) -> (47,47)
```

The path starts at the block RAM data output, which has no output register and takes 4.26 ns,
and then goes through the byte multiplexer into the data shift register. Every column is read
at least eight clocks before it is loaded, so we added one register (`column_word`) behind the
block RAM output at no cost in throughput. The path now ends at that register.

## Result of the first change

| Figure | First run, seed 1 | Retimed, seed 1 | Retimed, seed 2 |
|---|---|---|---|
| LUT4 (Yosys) | 794 | 795 | 795 |
| TRELLIS_FF | 1,018 | 1,082 | 1,082 |
| CCU2C | 98 | 98 | 98 |
| DP16KD | 16 | 16 | 16 |
| TRELLIS_DPR16X4 | 15 | 15 | 15 |
| MULT18X18D | 0 | 0 | 0 |
| Fmax `eth_clk` (target 167 MHz) | 168.46 MHz | 192.05 MHz | 185.19 MHz |
| Fmax `core_clk` (target 73 MHz) | 223.76 MHz | 220.56 MHz | 213.08 MHz |

```
Info: Max frequency for clock  'eth_clk': 192.05 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 220.56 MHz (PASS at 73.00 MHz)
Info:   clk-to-q  4.26  4.26 Source buffer.store.mem.0.11.DOB2
Info:    routing  0.94  5.21 Net rd_data[46] (60,46) -> (56,43)
```

The 16 DP16KD hold the two 16 KiB profile halves (4,096 x 64 bits). The distributed RAM holds
the two frame headers beside them. The unit estimate was 3,500 LUTs and 20 EBR.

## Second change: registers beside the block RAM

In the full-size routed design (`runs/full_pnr.md`, commit 4f04a47) `eth_clk` met by 0.31 ns on
seed 1 and missed by 0.06 ns on seed 3. On seed 3 the path was the block RAM output into
`column_word` in the MAC, 8.06 ns against 8.00 ns: the 4.26 ns clock-to-output of a DP16KD without
its output register, then a long route to a flop placed beside the MAC. On seed 1 the worst path
ran from the buffer's reset synchronizer through the MAC's `cut` test into the read enable of all
16 blocks (7.69 ns). Out of context neither shows, because the unit is small and placed tightly.

We made three changes, none of which moves a datagram byte.

- `profile_buffer` registers the read request (`rd_en` and the address) and the read data, each
  one stage, so the block RAM's output and its enable each end at a flop of their own. A column
  now reaches `column_word` four clocks after `rd_en`, and the MAC reads each column eight clocks
  before it loads it.
- The MAC's header and data shift registers and the FCS take no reset and no longer test `cut`.
  A cut frame sends nothing more and the next frame loads them before use, so the buffer reset is
  out of their enables, which reach about 560 flops.
- The load of the header (at the end of the gap) and of the first column (at the end of the
  header) are decoded from the count one clock early, into one flop each. Before this, the
  enable of the 464-bit header register was five LUT levels of count and state decode (5.46 ns
  on seed 1 with the first two changes only).

`tb/eth/run.sh` passes with both cell sets, including the datagram against the model's encoder,
and so does the top-level `tb_top_live_basic`.

```
yosys ... (as above, at commit b5c561a)
nextpnr-ecp5 ... --out-of-context --placer static --pre-pack build/profile_tx/clocks.py --seed 1 (and 2)
Info: Max frequency for clock  'eth_clk': 197.08 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 214.04 MHz (PASS at 73.00 MHz)
Info:   clk-to-q  4.26  4.26 Source buffer.store.mem.0.12.DOB2
Info:    routing  0.81  5.07 Net buffer.store_rd_data[50] (71,46) -> (72,48)
Info:      setup  0.00  5.07 Source buffer.rd_data_TRELLIS_FF_Q_51.M
```

| `profile_stream` | Before (f9cbb18), seed 1 | Before, seed 2 | After (b5c561a), seed 1 | After, seed 2 |
|---|---|---|---|---|
| LUT4 (Yosys) | 795 | 795 | 644 | 644 |
| TRELLIS_FF | 1,082 | 1,082 | 1,161 | 1,161 |
| TRELLIS_COMB (nextpnr) | 1,131 | 1,131 | 980 | 980 |
| DP16KD | 16 | 16 | 16 | 16 |
| Fmax `eth_clk` (target 167 MHz) | 192.05 MHz | 185.19 MHz | 197.08 MHz | 194.97 MHz |
| Fmax `core_clk` (target 73 MHz) | 220.56 MHz | 213.08 MHz | 214.04 MHz | 238.83 MHz |
| Worst `eth_clk` path | block RAM to `column_word` | state and count decode into a flop enable | block RAM to its capture flop | block RAM to its capture flop |

The "before" column was run again at f9cbb18 with the same commands and gave the figures of the
first change exactly. On both seeds the worst `eth_clk` path is now the block RAM output into the
flop beside it (5.07 and 5.13 ns), which is the DP16KD's clock-to-output plus one short route and
the floor for a block RAM read without the output register. An intermediate netlist with only the
first two changes gave 183.25 and 198.65 MHz; its seed 1 path was the header enable decode.

## Third change: the block RAM output register

The second change did not settle `eth_clk` in the full-size design. On seed 3 of run K
(`runs/full_pnr.md`) it missed at 110.22 MHz, again from the block RAM into the flop that
captures its read data, which the placer had put at the other side of the die:

```
Info:   clk-to-q  4.26  4.26 Source profile_out.stream.buffer.store.mem.0.10.DOB1
Info:    routing  4.81  9.07 Net profile_out.stream.buffer.store_rd_data[41] (91,46) -> (8,20)
Info:                          Sink profile_out.stream.buffer.rd_data_TRELLIS_FF_Q_10.M
```

The 4.26 ns is the DP16KD without its output register. Yosys 0.69 cannot give us the register
by inference. Its ECP5 block RAM map sets `REGMODE_A` and `REGMODE_B` to `NOREG` on every
inferred block, and its memory mapper has no rule that moves a following flop into the block.
So we added a cell, `gen_sram_dc_registered`, with the ports of `gen_sram_dc` and a read latency
of two clocks. The FPGA wrapper instantiates the DP16KD blocks itself with `REGMODE_B = "OUTREG"`,
`CEB` on `rd_en` and `OCEB` tied high, and the ASIC model reads into a word register and then
into `rd_data`. The profile buffer uses it and keeps its own `rd_data` flop behind it, so the
long hop now runs from the block's output register to a fabric flop with no logic between.
`rd_data` follows `rd_en` by four clocks and `column_word` by five. The MAC reads each column
eight clocks before it loads it, so three clocks are still spare and no datagram byte moves.

We ran the commands above at c2b0898 (before) and at 9b61a31 (after), seeds 1 and 2. For the
second run the yosys file list has `rtl/cells/fpga/DP16KD.sv rtl/cells/fpga/gen_sram_dc_registered.sv`
in place of `rtl/cells/fpga/gen_sram_dc.sv`. nextpnr also wrote an SDF file
(`--sdf build/profile_tx/routed_sN.sdf`), which leaves the result unchanged, and the block RAM
paths below are its clock-to-output plus the route into `rd_data`. Every DP16KD of the profile
buffer now has its output register in the synthesized netlist (none had it before), and its
clock-to-output falls from 4.26 to 0.72 ns:

```
$ grep -c '"REGMODE_B": "OUTREG"' build/profile_tx/profile_stream.json
16
$ grep -m1 'IOPATH CLKB DOB' build/profile_tx/routed_s1.sdf
        (IOPATH CLKB DOB9 (679:698:718) (679:698:718))
```

| `profile_stream` | Before (c2b0898), seed 1 | Before, seed 2 | After (9b61a31), seed 1 | After, seed 2 |
|---|---|---|---|---|
| LUT4 (Yosys) | 649 | 649 | 646 | 646 |
| TRELLIS_FF | 1,161 | 1,161 | 1,161 | 1,161 |
| TRELLIS_COMB (nextpnr) | 985 | 985 | 982 | 982 |
| DP16KD | 16 | 16 | 16 | 16 |
| Fmax `eth_clk` (target 167 MHz) | 190.80 MHz | 198.33 MHz | 202.92 MHz | 191.90 MHz |
| Fmax `core_clk` (target 73 MHz) | 219.83 MHz | 213.77 MHz | 199.44 MHz | 208.68 MHz |
| Worst block RAM to `rd_data` | 5.18 ns | 5.04 ns | 1.60 ns | 1.75 ns |
| Worst `eth_clk` path | count decode into a `stat` enable (5.24 ns) | block RAM to its capture flop (5.04 ns) | IPv4 checksum adder (4.93 ns) | count and state decode into a flop (5.21 ns) |

The block RAM paths are now 0.72 ns of clock-to-output and at most 1.03 ns of route, so they
have left the top of the list on both seeds. The `eth_clk` figure itself moves with the placement
of the MAC logic (seed 2 fell by 6.4 MHz on a path that the change does not touch) and stays above
the target. The worst `core_clk` path is the buffer's write enable into the blocks on both seeds
(5.01 and 4.79 ns, against 4.55 and 4.68 ns before into the header RAM and the blocks), with more
than 2.5 times the target left. The enable reaches only `WEA` of the 16 blocks, with `CEA` tied
high as in the inferred mapping. Taken alone, the seed 3 route of run K would
become 0.72 + 4.81 = 5.53 ns against 8 ns, but the full-size design has not been placed and
routed again, so whether `eth_clk` now meets on seeds 3 and 4 is still open.

At 9b61a31 `scripts/lint.sh`, `make pack` (16 of the design's 144 DP16KD have `REGMODE_B`
`OUTREG`, all in the profile buffer) and `tb/eth/run.sh` pass. The latter includes a new
`profile_store_tb`, which reads the cell at random on both cell sets at the buffer's geometry and
at the x18 and x9 block widths, and fails when the output register is off or two data pins are
swapped. The DP16KD model first lost the last column of a profile in `eth_link_tb`, because
Verilator makes the testbench's non-blocking assignments in an initial block blocking, and the
model sampled them in a different order from the buffer's flops. Both eth testbenches now drive
the profile inputs on the falling edge. `tb_top_live_basic` passes on both cell sets with
identical profiles, and so do `tb_top_reset_eth_alone` and `tb_top_phy_100m`. The rest of the
CI list, coverage and the full-size run were not repeated.

## Not checked here

The six ODDRX1F cells and the forwarded TXC are timed only in the full-chip run, where the
RGMII output budget also belongs. The DP16KD simulation model (`rtl/cells/fpga/DP16KD.sv`) is
ours, written from the pin mapping that yosys uses for inferred blocks, and it covers only the
modes of `gen_sram_dc_registered`. The output register has not been checked against a vendor
model or on a board. nextpnr reports the crossings between `core_clk` and
`eth_clk` (the reset handshake, the publish counts, the frame header and the dual-clock RAM)
as ordinary paths of about 1.5 ns. They are bounded by the crossing-delay check of the
full-chip flow and not here.

## Registered start and drop events in the MAC (1b2a6c9)

In the full design (run M, `runs/full_pnr.md`) the remaining `eth_clk` paths ran from the
buffer's `ready`, a gray compare behind its reset handshake, into the MAC's start decode and the
enables of the registers it loads (7.97 ns on seed 2), and into the dropped-profile counter's
enable. The MAC now counts a dropped profile from a registered event (ba2b55e) and starts on a
registered `ready` (1b2a6c9), skipping the two clocks after a release and testing the buffer
reset directly. `profile_tx_tb` asserts that every start has the buffer's own `ready` and fails
when the second clock after a release is not skipped. The same out-of-context commands at
8acae85, whose eth files are those of 1b2a6c9:

| | Seed 1 | Seed 2 |
|---|---|---|
| Fmax `eth_clk` (target 167 MHz) | 188.25 MHz | 193.35 MHz |
| Fmax `core_clk` (target 73 MHz) | 202.47 MHz | 177.56 MHz |
| LUT4, TRELLIS_FF (Yosys) | 644, 1,164 | 644, 1,164 |

## MAC takes the buffer reset a clock late (ba11fcf)

In run N the routed `eth_clk` of seed 3 missed on the buffer's reset handshake (`in_reset` of the
eth side) into the MAC's cut and on into the read enable and the sequencer's enables, 8.54 ns with
5.5 ns of routing. The MAC now registers the buffer's reset and cuts on the flop; its start no
longer tests the reset, since its registered `ready` is clear whenever the registered reset is set.
A profile started in the first reset clock is cut in its gap and counted dropped, and the buffer
ignores a column read in that clock. `profile_tx_tb` sweeps a core reset across a profile's start
so that one reset lands in the MAC's start clock, and checks that such a start is cut. The same
out-of-context commands (with `rtl/cells/fpga/DP16KD.sv rtl/cells/fpga/gen_sram_dc_registered.sv`)
on this machine's tools, at the eth files of ba11fcf:

| | Seed 1 | Seed 2 |
|---|---|---|
| Fmax `eth_clk` (target 167 MHz) | 204.21 MHz | 209.29 MHz |
| Fmax `core_clk` (target 73 MHz) | 189.61 MHz | 216.73 MHz |
| LUT4, TRELLIS_FF (Yosys) | 647, 1,165 | 647, 1,165 |

The 8acae85 figures above came from the earlier tools, so the two rows are not a like-for-like
before and after. Routed in the full design, `eth_clk` met on every seed of runs O and P that
finished (135.45 to 140.98 MHz, `runs/full_pnr.md`).

## Widths in the buffer and the width datagrams (release 1.1)

The buffer halves now hold 2,048 x 96 bits (four positions and four widths a column) with the
format bit of each half beside its header, and the MAC sends the COLS/256 width datagrams after
the position datagrams of a version 2 profile. A width column lasts four bytes instead of eight,
so the MAC reads it two columns ahead. We ran the commands above on the working tree on top of
de1f872 and on `git show d488905:` copies of the same files (release 1.0), seeds 1 to 3 side by
side, in `/var/cache/kinabalu-build/profile_tx_ooc`. The file list is
`rtl/pkg/kinabalu_pkg.sv rtl/cells/common/sync_bits.sv rtl/cells/common/reset_sync.sv
rtl/cells/common/fifo_reset_side.sv rtl/cells/fpga/DP16KD.sv rtl/cells/fpga/gen_sram_dc_registered.sv
rtl/eth/profile_buffer.sv rtl/eth/profile_mac.sv rtl/eth/profile_stream.sv`, and the pre-pack
script asks for 73.3 MHz on `core_clk` and 166.7 MHz on `eth_clk`.

```
Info: Max frequency for clock  'eth_clk': 189.83 MHz (PASS at 166.72 MHz)
Info: Max frequency for clock 'core_clk': 177.02 MHz (PASS at 73.30 MHz)
Info:      setup  0.13  5.65 Source buffer.store.block[20].ram.WEA
```

| `profile_stream` | Release 1.0 (d488905) | With widths | Growth |
|---|---|---|---|
| LUT4 (Yosys) | 647 | 716 | +69 (+10.7%) |
| TRELLIS_FF | 1,165 | 1,250 | +85 (+7.3%) |
| CCU2C | 98 | 105 | +7 |
| TRELLIS_COMB (nextpnr) | 983 | 1,074 | +91 (+9.3%) |
| DP16KD | 16 | 24 | +8 (+50%) |
| TRELLIS_DPR16X4 | 15 | 15 | 0 |

| Fmax | Release 1.0, seeds 1, 2, 3 | With widths, seeds 1, 2, 3 |
|---|---|---|
| `eth_clk` (target 166.7 MHz) | 182.15, 209.29, 193.65 MHz | 189.83, 197.90, 188.43 MHz |
| `core_clk` (target 73.3 MHz) | 200.08, 216.73, 226.65 MHz | 177.02, 194.51, 178.35 MHz |

Every DP16KD has `REGMODE_B` `OUTREG` in both netlists (16 and 24). The worst `eth_clk` path
with widths runs from the MAC's byte count through the compare of the read enable into the read
index on seeds 1 and 3 (5.27 and 5.31 ns), and through the sequencer's next-state decode back
into one of its own flops on seed 2 (5.05 ns). Release 1.0 had the same kinds of path (4.78 to
5.49 ns), plus the IPv4 checksum adder on seed 3. The worst `core_clk` path is the buffer's write
enable into `WEA` of the blocks on every seed, 5.14 to 5.65 ns against 4.41 to 5.00 ns, because
the enable now reaches 24 blocks. Every seed meets both targets, `eth_clk` by 13% or more.

The formatter's LUTs grow by 10.7%, a little over the tenth that the requirements estimate, and
by 2% of the unit estimate of 3,500 LUTs. Its block RAM grows by half, as the specification
records in its memory table. Not run here: the RGMII pads, the full-chip place and route with the
24 blocks bound next to the RGMII pins, and a fourth seed.
