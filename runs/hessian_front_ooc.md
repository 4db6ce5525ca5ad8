# Out-of-context timing of the Hessian front

We placed and routed `hessian_front` with its four `deriv_lane` and four `eigen_lane` instances at the full frame size, COLS 2048 and ROWS 128, using the FPGA cell wrappers. The target is 73 MHz, a third above the 55 MHz `core_clk`. In the wrappers every clock gate becomes a clock enable on `clk`, so all paths are timed as single cycles and no multicycle or false path is assumed.

```
yosys -p "read_slang rtl/pkg/kinabalu_pkg.sv rtl/cells/fpga/gen_sram_1r1w.sv rtl/cells/fpga/gen_clock_gate.sv \
  $(cat rtl/core/front.f) --top hessian_front; \
  synth_ecp5 -nowidelut -top hessian_front -json build/hessian_front/hessian_front.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/hessian_front/hessian_front.json \
  --out-of-context --placer static --freq 73 --seed 1 \
  --report build/hessian_front/report.json --log build/hessian_front/pnr.log
```

## First run: size

The first netlist used 37,986 logic cells, against about 23,200 estimated for the eight lanes. Each CORDIC step was written as `if (y >= 0) x + d else x - d`, and Yosys built that as two carry chains and a multiplexer per bit. The saturations compared full-width values with constants, which also became carry chains. We stopped this run during placement.

We now form each CORDIC add or subtract on one carry chain, inverting the operand and passing the carry-in through a padding bit below the LSB. Saturation checks that the bits above the target width are copies of the sign. Round-half-up adds the bit below the cut after the shift, which needs a short incrementer instead of a full-width adder. The rotating unit vector starts at 19,898 and grows by the CORDIC gain to about 32,770, so it is kept in 18 bits, which give the same results as 24. One `eigen_lane` went from 2,039 CCU2C and 2,267 LUT4 to 1,123 CCU2C and 1,635 LUT4.

## Second and third runs: intake path

With the smaller lanes the design failed at 68.78 MHz. The path ran from the intake handshake through the `in_row - 3` subtraction and the tap-select clamp, which was written with 32-bit integer compares, into `stage0_taps`.

```
Info:   clk-to-q  0.40  0.40 Source kill_LUT4_Z_A_TRELLIS_FF_Q.Q
Info:      logic  0.18  9.44 Source step_row_LUT4_Z_2.F
Info:    routing  0.82  10.26 Net step_row[6] (74,67) -> (74,69)
ERROR: Max frequency for clock 'clk': 68.78 MHz (FAIL at 73.00 MHz)
```

The tap selection became a set of compares that cap the distance to the frame edge at three rows. In the same change `in_ready` stopped depending on `in_valid` and `in_data`. An sof that cuts a frame while a flush is still due is now parked in a one-group register rather than left in the FIFO. The third run passed at 75.90 MHz, but its worst path still went through the output-row subtraction. For the fourth run we compute the tap selects for the input row and for the tail row from registers, and the handshake only selects between them.

| `hessian_front` | First | Second | Third | Fourth (final) |
|---|---|---|---|---|
| TRELLIS_COMB | 37,986 | 26,084 | 25,684 | 25,703 |
| TRELLIS_FF | 23,556 | 23,212 | 23,314 | 23,314 |
| Fmax `clk`, seed 1 | stopped | 68.78 MHz (fail) | 75.90 MHz | 81.92 MHz |
| Worst path | | handshake to tap selects | handshake to tap selects | handshake to line buffer write enable |

## Result

| Figure | Value |
|---|---|
| LUT4 (Yosys) | 9,133 |
| CCU2C (Yosys) | 7,017 |
| TRELLIS_COMB (nextpnr, LUT4 plus carry halves) | 25,703 of 83,640 |
| TRELLIS_FF | 23,314 |
| DP16KD | 8 (two per lane line buffer, 60 bits by 512) |
| MULT18X18D | 108 (27 a lane: 10 vertical, 17 horizontal) |
| TRELLIS_RAMW | 16 (the two-entry frame header store) |
| Fmax `clk`, seed 1 | 81.92 MHz |
| Fmax `clk`, seed 2 | 86.40 MHz |

```
Info: 	          MULT18X18D:     108/    156    69%
Info: 	        TRELLIS_COMB:   25703/  83640    30%
Info:   clk-to-q  0.40  0.40 Source in_valid_LUT4_B_C_LUT4_C_Z_TRELLIS_FF_CE.Q
Info:      setup  0.20  12.21 Source g_deriv[1].u_deriv.u_line_buffer.mem.0.0.ADA1
Info: 2.58 ns logic, 9.63 ns routing
Info: Max frequency for clock 'clk': 81.92 MHz (PASS at 73.00 MHz)
```

The two products by 39,797 in each `eigen_lane` are built from shifts and adds (5 * 2^13 + 5 - 73 * 2^4) over two register stages, so they use no MULT18X18D. The remaining worst path runs from the intake handshake through the start-of-frame group select and the same-address guard of the line buffers to the write enables of the eight block RAMs, and most of it is routing.

## Open points

The lanes take 25,703 logic cells, about 11% more than the 23,200 in the estimate (3,000 for a derivative lane and 2,800 for an eigen lane). The derivative lane is about 2,000 cells and the eigen lane about 3,900, of which the 24 unrolled CORDIC stages take most. Hold timing was not examined, and the out-of-context run places the lanes freely rather than along the DSP rows of the floorplan.
