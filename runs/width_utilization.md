# Utilization by unit with the line width

We synthesized the whole design (`make synth`, `flow/synth.sh`) on clean checkouts of d488905
(release 1.0) and 9963174 (the line width), one beside the other on the same tools, and counted
each netlist by unit with `scripts/utilization_by_unit.py --log build/synth/yosys.log`. Both runs
passed the script's check against Yosys's own totals. A CCU2C counts as two LUT sites.

| Unit | LUT sites, 1.0 | LUT sites, widths | Flops, 1.0 | Flops, widths | DP16KD, 1.0 | DP16KD, widths | MULT18X18D, 1.0 | MULT18X18D, widths |
|---|---|---|---|---|---|---|---|---|
| Sensor receiver | 7,417 | 7,418 | 4,362 | 4,362 | 0 | 0 | 0 | 0 |
| Link monitor, sensor FIFO guard | 70 | 74 | 49 | 51 | 0 | 0 | 0 | 0 |
| Sensor FIFO | 407 | 397 | 576 | 573 | 5 | 5 | 0 | 0 |
| Frame bridge | 5,289 | 5,276 | 5,556 | 5,552 | 6 | 6 | 0 | 0 |
| SDRAM channel a | 723 | 736 | 700 | 702 | 3 | 3 | 0 | 0 |
| SDRAM channel b | 739 | 736 | 702 | 700 | 3 | 3 | 0 | 0 |
| SDRAM channel c | 727 | 731 | 696 | 702 | 3 | 3 | 0 | 0 |
| SDRAM channel d | 725 | 740 | 701 | 702 | 3 | 3 | 0 | 0 |
| Core FIFO | 303 | 296 | 426 | 418 | 3 | 3 | 0 | 0 |
| Hessian front | 22,673 | 22,765 | 23,726 | 23,875 | 8 | 8 | 108 | 108 |
| Peak lanes and solver | 7,601 | 13,688 | 6,520 | 16,704 | 66 | 94 | 5 | 25 |
| Line core, own logic | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 |
| Trace | 35 | 49 | 534 | 537 | 28 | 28 | 0 | 0 |
| Profile output | 903 | 969 | 1,149 | 1,234 | 16 | 24 | 0 | 0 |
| PHY receive status | 15 | 15 | 13 | 10 | 0 | 0 | 0 | 0 |
| Host bridge, USB pads | 507 | 510 | 631 | 631 | 0 | 0 | 0 | 0 |
| Register file | 1,171 | 475 | 862 | 596 | 0 | 0 | 0 | 0 |
| Domain links | 493 | 630 | 1,416 | 1,473 | 0 | 0 | 0 | 0 |
| Clocks, resets, top level | 117 | 114 | 99 | 101 | 0 | 0 | 0 | 0 |
| Total | 49,915 | 55,619 | 48,734 | 58,923 | 144 | 180 | 113 | 133 |

The requirements expect the width to grow the candidate lanes and the formatter by under a tenth.
The formatter (`profile_out`) grows by 7.3% in LUT sites and 7.4% in flops, inside the tenth, but
its block RAM grows by half (16 to 24), because the buffer halves widen from 64 to 96 bits. The
peak lanes and the solver grow by 80% in LUT sites (7,601 to 13,688), 156% in flops (6,520 to
16,704), 42% in block RAM (66 to 94) and from 5 to 25 multipliers. Out of context
(`runs/line_core_back_ooc.md`) a lane gains 1,162 LUT sites and 2,422 flops, and the width unit
alone takes 1,180 sites and 834 flops. Most of the other new flops are the hold stages that keep
the 137-bit pending decision until the width is ready. The whole design grows by 11.4% in LUT sites, 20.9% in flops,
25% in block RAM (180 of 208) and 18% in multipliers (133 of 156).

The block RAM figures are the specification's memory table exactly (design review W5). The LUT
and flop growth of the lanes is a missed estimate and is listed in the README's known issues.

The register file reads 1,171 LUT sites in release 1.0 and 475 with the widths, although its RTL
changed in 17 lines, and the domain links grow by 137. Yosys names each cell after a net it
drives or reads, so the split between neighbouring units is good to a few hundred cells
(`doc/floorplan.rst`). We have not traced this difference. The totals are exact.

```
release 1.0  Total | 30,653 LUT4 | 9,469 CCU2C | 54 DPR16X4 | 49,915 sites | 48,734 flops | 144 DP16KD | 113 MULT18X18D
widths       Total | 34,063 LUT4 | 10,616 CCU2C | 54 DPR16X4 | 55,619 sites | 58,923 flops | 180 DP16KD | 133 MULT18X18D
```

Not run here: the packed and routed counts of the width design, which nextpnr changes by its
carry feed cells and constant drivers.
