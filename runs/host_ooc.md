# Out-of-context timing of host_bridge and regfile

We placed and routed the two units joined as at the top level, through the harness
`tb/host/host_ooc.sv`. The targets are a third above the domain clocks: 80 MHz for `host_clk`
(60 MHz) and 73 MHz for `core_clk` (55 MHz). The domain links are not in the harness, because
their far sides belong to other clocks.

```
yosys -p "read_slang rtl/pkg/kinabalu_pkg.sv -f rtl/cells/common.f -f rtl/cells/fpga.f -f rtl/host/files.f \
  tb/host/host_ooc.sv --top host_ooc; \
  synth_ecp5 -nowidelut -top host_ooc -json build/host_ooc/host_ooc.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/host_ooc/host_ooc.json \
  --out-of-context --placer static --pre-pack build/host_ooc/clocks.py --seed 1 \
  --report build/host_ooc/report_s1.json --log build/host_ooc/pnr_s1.log
```

The pre-pack script sets `ctx.addClock("host_clk", 80)` and `ctx.addClock("core_clk", 73)`.

## First attempts

The first synthesis stopped in slang, because `async_fifo` then used `rd_gray` before declaring
it. We ran once with `--allow-use-before-declare` (host 191.42 MHz, core 147.91 MHz on seed 1)
and again without it once the cell had been corrected, and the figures below are from the
corrected cell.

The first harness passed `usb_data` as an inout, and nextpnr stopped with
`ERROR: cell type '$_TBUF_' is unsupported`. Out of context there is no I/O cell to take the
tristate, so `host_bridge` now has separate `usb_data_in`, `usb_data_out` and `usb_data_oe`
ports, and the top level holds the one tristate assignment. The synthesized logic is
otherwise the same.

## Result

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| LUT4 (Yosys) | 1,136 | 1,136 |
| TRELLIS_FF | 1,170 | 1,170 |
| CCU2C | 40 | 40 |
| TRELLIS_DPR16X4 | 24 | 24 |
| DP16KD | 0 | 0 |
| MULT18X18D | 0 | 0 |
| Fmax `host_clk` (target 80 MHz) | 176.74 MHz | 168.24 MHz |
| Fmax `core_clk` (target 73 MHz) | 153.28 MHz | 153.75 MHz |

```
Info: Max frequency for clock 'core_clk': 153.28 MHz (PASS at 73.00 MHz)
Info: Max frequency for clock 'host_clk': 176.74 MHz (PASS at 80.00 MHz)
Info:                          Sink registers.rsp_data_TRELLIS_FF_Q_19.DI
Info:      setup  0.00  6.52 Source registers.rsp_data_TRELLIS_FF_Q_19.DI
Info: 1.48 ns logic, 5.05 ns routing
```

The `core_clk` path is the register read multiplexer from the address register to the response
data register, which has twice the margin it needs. The `host_clk` path runs from the receive
byte queue through the parser to the enable of the discard counter. The FIFOs are small enough for distributed RAM, so the units use
no block RAM.

## Not checked here

The USB FIFO pad timing (FT232H output delay against the `usb_clk` edge) belongs to the
interface budget and the full-chip run. The crossings inside the two async FIFOs and the
counter bundle are reported by nextpnr as ordinary paths and are bounded by the crossing-delay
check of the full-chip flow. The trace is not built, so its 34 EBR share of the host estimate
is not used.

## With the USB pads, after the pins moved into their I/O cells

Since every USB FIFO pin is registered in its I/O cell, `host_bridge` holds OFS1P3BX, OFS1P3DX
and IFS1P3DX cells and a DELAYG on each input. Out of context nextpnr inserts no I/O buffers,
so the old harness stopped in the packer:

```
ERROR: DELAYG 'bridge.txe_delay' must be connected directly to top level input or output
```

With pads but without sites it stopped one step later, because I/O logic needs a located pin:

```
ERROR: IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with pin-constrained PIO (while processing 'bridge.txe_delay').
```

Passing the LPF with `--lpf` does not help, because nextpnr then wants every other harness port
located (`ERROR: IO 'sensor_stat[64]' is unconstrained in LPF`), and we do not use the
allow-unconstrained option. The harness had also lost step with the register file, which gained
the `sensor_overflows` input with the sensor FIFO overflow count.

The harness now carries the 14 pads as the top level has them (a BB per data pin, IB for RXF# and
TXE#, OB for RD#, WR#, OE# and SIWU#), and `sensor_overflows` is a harness input. The pre-pack
script `tb/host/host_ooc_pins.py` sets the clock targets, reads the LOCATE and IOBUF lines of
`constraints/kinabalu.lpf` and puts each pad's site and I/O settings on it, matched through its
port net. It stops if a pad has no site or I/O type, or if it finds other than 14 pads. With the
`usb_txe_n` LOCATE line deleted in a copy of the LPF it stopped as it should
(`RuntimeError: pad txe_pad on usb_txe_n has no site or I/O type`). The IB and OB declarations
were added to `flow/ecp5_blackboxes.sv`.

```
yosys -p "read_slang flow/ecp5_blackboxes.sv rtl/pkg/kinabalu_pkg.sv -f rtl/cells/common.f -f rtl/cells/fpga.f \
  -f rtl/host/files.f tb/host/host_ooc.sv --top host_ooc; \
  synth_ecp5 -nowidelut -top host_ooc -json $OUT/host_ooc.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $OUT/host_ooc.json --out-of-context \
  --placer static --pre-pack tb/host/host_ooc_pins.py --seed $SEED \
  --report $OUT/report_s$SEED.json --log $OUT/pnr_s$SEED.log
```

Seeds 1 and 2 ran side by side from the repository root, with `OUT` in the build cache. Both
placed and routed with all 13 registered pins packed into their I/O cells (SIWU# is tied high and
has no register). The register file was the working copy of the line-width change, whose
`profile_format` output the harness leaves unconnected.

| Figure | Old harness, seed 1 / 2 | With pads, seed 1 | With pads, seed 2 |
|---|---|---|---|
| LUT4 (Yosys) | 1,136 | 1,177 | 1,177 |
| TRELLIS_FF (Yosys, I/O registers included) | 1,170 | 1,206 | 1,206 |
| TRELLIS_IO / IOLOGIC after packing | 0 / 0 | 14 / 13 | 14 / 13 |
| Fmax `host_clk` (aim 80 MHz) | 176.74 / 168.24 MHz | 126.58 MHz | 131.42 MHz |
| Fmax `core_clk` (aim 73.3 MHz) | 153.28 / 153.75 MHz | 142.35 MHz | 137.74 MHz |

```
Info: Max frequency for clock 'core_clk': 142.35 MHz (PASS at 73.00 MHz)
Info: Max frequency for clock 'host_clk': 126.58 MHz (PASS at 80.00 MHz)
Info:    routing  0.96  7.80 Net bridge.drive_next_LUT4_D_Z (124,29) -> (126,32)
Info:      setup  0.10  7.90 Source usb_pad[6].buffer$IOL.TSDATA0
```

The worst `host_clk` path now ends at a pad register. On seed 1 it runs 7.90 ns from the byte
counter (`tx_left`) to the tristate register of `usb_data[6]`, and on seed 2 7.60 ns from the
response FIFO's read side to the same register, with about 6 ns of the path in routing. The next
drive level and OE# are decided in the fabric one clock ahead of the pin, and the last hop to
the right edge is about 1 ns of routing. The worst `core_clk` path is still the register read
multiplexer into the response data register (7.02 and 7.26 ns). A first pair, run on an earlier
working copy of the register file, gave 121.37 and 126.95 MHz for `host_clk` and 150.90 and
146.05 MHz for `core_clk`.

Nothing failed. The clock aims here are a third above the domain clocks and nextpnr checks them
against 80 and 73 MHz, which is 0.3 MHz below the third for `core_clk`. `usb_clk` enters as a
plain port, so the clock pin N27 and the global network are not in these figures, and neither
is the pad timing against the FT232H. nextpnr reports no hold figure out of context.
