# frame_bridge out-of-context timing

The bridge was synthesized with `yosys` (`read_slang` of the package, the FPGA `gen_sram_1r1w` and
`rtl/bridge/files.f`, then `synth_ecp5 -nowidelut -top frame_bridge`) and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 178 --seed 1`.
The target is 178 MHz, a third above `mem_clk` (133.33 MHz). COLS = 2048 and ROWS = 128.

## Runs

| Run | Change | LUT4 | FF | EBR | MULT18X18D | Fmax `clk` |
|---|---|---|---|---|---|---|
| 1 | first version | 2,884 | 2,753 | 6 | 0 | 77.7 MHz |
| 2 | ring arithmetic of the frame start registered one clock ahead | 2,949 | 2,787 | 6 | 0 | 110.1 MHz |
| 3 | replay and live pick prepared one clock ahead | 3,015 | 2,811 | 6 | 0 | 119.5 MHz |

In run 1 the critical path went from `captured` through the live ring base, the slot adder and the
slot compares into `take` and `in_ready`. A frame start comes once every 385 us, so we moved the ring
arithmetic into a register one clock before the decision (state `W_DECIDE`). The decision is
skipped for a clock when `captured` or the mode changed meanwhile.

In run 2 the path went from `replay_next` through the loop wrap and the compare with `captured`
into `pick`, which fans out to the reader's slot registers, its chunk counters and the metadata
memory address. The pick is now prepared a clock ahead in the same way and dropped when the ring
state it was based on has moved.

```
run 1: ERROR: Max frequency for clock 'clk': 77.68 MHz (FAIL at 178.00 MHz)
run 2: ERROR: Max frequency for clock 'clk': 110.06 MHz (FAIL at 178.00 MHz)
run 3: ERROR: Max frequency for clock 'clk': 119.50 MHz (FAIL at 178.00 MHz)
```

The six EBR are the four write queues (512 x 34) and the metadata memory (512 x 53, two blocks).
The estimate for the bridge was 2,000 LUTs and 4 EBR. It is exceeded because the four 160-bit
staging registers, the unpacker and the per-channel read credits were not in it.

## Not met or not checked

178 MHz is not met. Run 3 reaches 119.5 MHz, which is below even `mem_clk`, and its critical path
was not analysed before the work stopped. The next candidates are the reader's per-channel read address (slot times 40 plus
the chunk) and the writer's 160-bit stage fan-out to the four queues, which the floorplan will also
pull toward the four channel corners. Only seed 1 was run.
