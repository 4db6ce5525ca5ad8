# Full-size place and route

The whole design at full frame size (COLS 2048, ROWS 128), synthesized with
`synth_ecp5 -nowidelut` and placed and routed with nextpnr-ecp5 on the LFE5U-85F,
speed grade 8, CABGA756, with the committed LPF and no allow-fail or allow-unconstrained
option.

```
make pnr SEED=1        # flow/synth.sh, then flow/pnr.sh: --placer static --seed 1
```

## Runs

| Run | Netlist | Placer, router | Placement | Routing | Result |
|---|---|---|---|---|---|
| A | 4aec262 | static, router1, seed 1 | about 21 min, SA refinement 496 s | not converged: 231,333 overused wires at the start, 137,732 after 29 min, 87,568 after 67 min, 57,845 after 111 min, 48,684 after 144 min, when the run was stopped | no routed design, no timing |
| A2 | 4aec262 | static, router1, seed 2 | about 21 min, SA refinement 539 s | not converged: 106,318 overused after 143 min | no routed design |
| B | fb0189b | static, seed 1, `--no-route` | 14 min | not run | placement picture, placer timing estimate |
| C | fb0189b | static, router1, seed 1 | about 13 min, SA refinement 512 s | not converged: 101,784 overused after 66 min, 77,120 after 99 min | no routed design |

Before these, a trial of an earlier netlist (frame bridge not yet written, read-write bypass logic
behind every block RAM) ran router1 for 90 minutes, stopped by its time-out with about 59,000 wires
still overused, and router2 on the same netlist stalled near 18,000 overused wires from its
seventh iteration on. The block RAM bypass was removed (about 50 LUTs and 80 flops a block) before
run A.

## Utilization against the estimate

From the nextpnr log of run B (the synthesis of run A differs by the per-lane enable copies
only).

| Resource | Used | Device | Share | Estimate |
|---|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 51,061 | 83,640 | 61% | 48,800 LUTs |
| TRELLIS_FF | 44,761 | 83,640 | 53% | |
| DP16KD | 144 | 208 | 69% | 134 |
| MULT18X18D | 113 | 156 | 72% | 116 (requirements), 112 (plan) |
| TRELLIS_IO | 278 (296 balls with the LVDS complements) | 365 | 76% | about 295 |
| EHXPLLL | 3 | 4 | | 3 |
| global clocks (DCCA) | 9 | 56 | | 9 |

The multipliers are the lanes' 108 (27 a pixel), one per peak lane for r_nn n_y and one in the
solver for the score. The block RAM is over the estimate because a list entry is 59 bits, not
48 (16 a peak lane instead of 12), the bridge uses 6 instead of 4 and the SDRAM channels use
1,024-word write FIFOs.

## Placement

![placement](full_pnr_placement.png)

Colours: Hessian front orange, peak lanes and solver pink, sensor receiver amber, frame bridge
dark blue, SDRAM channels light blue, profile output green, trace yellow, host bridge and
register file grey. The Hessian front fills most of the lower two thirds of the die, along the
three DSP rows. The picture is of run B's placement (`--no-route`, same settings as run C).

The placer's timing estimate for run B:

```
Info: Max frequency for clock              '$glbnet$sensor_sclk': 144.13 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock    '$glbnet$usb_clk$TRELLIS_IO_IN': 145.33 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock    '$glbnet$eth_rxc$TRELLIS_IO_IN': 265.39 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$eth_clk': 89.76 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$core_clk': 50.82 MHz (FAIL at 55.00 MHz)
Info: Max frequency for clock '$glbnet$clk_ref_25$TRELLIS_IO_IN': 273.82 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock                  '$glbnet$mem_clk': 81.92 MHz (FAIL at 133.33 MHz)
```

## Routing congestion

The first full routing (run A) converged slowly. After 90 minutes about 59,000 wires were
still overused. A run with router2 and its heat map on the same placement showed where:

- By position, the congestion sits on the rows of the three DSP rows and the block RAM row
  between them (tile rows 33 to 38, 45 to 48 and 55 to 62), where the Hessian lanes' 108
  multipliers and their adder trees are placed.
- By net, the worst was `core.u_front.advance` (congestion 797, against 199 for the next): the
  clock-gate enable of all eight Hessian lanes, one net to about 23,000 flop enables. The
  requirements name this hazard: in the core the converted clock gates become high-fanout
  enables.

Excerpts. Router1 progress of run A (iterations, overused wires, seconds):

```
Info:       1000 |      422        577 |  422   577 |    231333|      19.31      19.31|
Info:     200000 |    34844     165155 |   20   980 |    164509|       2.79    1026.71|
Info:     400000 |    78889     319810 |  155   845 |    111122|      10.79    2677.36|
Info:     600000 |   134831     460763 |  369   631 |     68122|      22.25    5886.02|
Info:     651000 |   151197     494210 |  142   858 |     57845|       8.04    6679.20|
Info:     723000 |   174575     542078 |  396   588 |     48684|      11.34    8616.16|
```

Router2 heat map by net, third iteration, on run A's netlist (net, congestion):

```
core.u_front.advance,797
host_alive_sync.stage_TRELLIS_FF_DI_Q_LUT4_C_D_LUT4_D_Z,199
core.u_back.g_lane[0].u_lane.gated_en,151
core.u_front.stage0_taps[3],88
```

The same map by position sums to 71,916, with its peaks in tile rows 33 to 38 (DSP row),
45 to 48 (block RAM row) and 55 to 62 (DSP row).

The fix in commit fb0189b gives each lane its own advance flop and its own tap-select
register (kept apart with `keep`), so no enable net spans more than one lane. The core
unit and reference tests pass unchanged.

## Result

No run finished routing before it was stopped, so there is no routed Fmax, no hold figure, no
crossing check on the full design and no bitstream. The bar of one full-size place and route is
not met. What the runs do show:

- The whole design fits: 61% of the logic cells, 53% of the flops, 69% of the block RAM and 72%
  of the multipliers, with all 278 ports placed on their balls and every clock constrained.
- The placer's estimate misses `mem_clk` (81.9 against 133.33 MHz) and `eth_clk` (89.8 against
  125 MHz) by a wide margin and `core_clk` (50.8 against 55 MHz) narrowly. In run A's placement
  `core_clk` was estimated at 56.1 MHz. The placer's estimate has been pessimistic on the units
  timed alone, but the mem domain also misses out of context (the frame bridge at 136 to 141 MHz
  against a 178 MHz aim), so `mem_clk` will fail when routed.
- Routing is limited by congestion on the DSP rows. The router cleared about 3,800 overused wires a minute in
  its first ten minutes about 800 a minute after 100 minutes, and about 280 a minute
  after 140 minutes.

## What comes next

1. Reduce the wiring into the DSP rows: sum each kernel's products in the DSP blocks (MULT18X18D
   into ALU54B cascades, 78 of which are unused) instead of fabric adder trees, and halve the
   eigen lanes' pipeline by taking two CORDIC iterations a stage, which 55 MHz allows.
2. Pipeline the mem domain toward the four SDRAM corners (a register slice at the channel end of
   every bridge port) and the bridge's slot pick, then time `mem_clk` again.
3. Give the full route its own time: at run A's last rate the 48,684 remaining wires need
   about three more hours with router1, and the rate was still falling.

