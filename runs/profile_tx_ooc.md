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

## Result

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

## Not checked here

The six ODDRX1F cells and the forwarded TXC are timed only in the full-chip run, where the
RGMII output budget also belongs. nextpnr reports the crossings between `core_clk` and
`eth_clk` (the reset handshake, the publish counts, the frame header and the dual-clock RAM)
as ordinary paths of about 1.5 ns. They are bounded by the crossing-delay check of the
full-chip flow and not here.
