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

## What failed or was not checked

The 178 MHz aim is missed by 2 to 7% out of context on all four seeds of the final RTL (an earlier
build of the same structure reached 180.1 MHz on seed 4). Every seed stays 25% or more above the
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
