Floorplan
=========

The design is placed by nextpnr-ecp5's static placer, and by default three groups of cells get
fixed sites: the derivative lanes' multipliers, the peak lanes' list block RAM, one quarter of
two block RAM rows a lane, and the profile buffer next to the RGMII pins. Each was bound because
the placer, left to itself, put it where its nets had to cross the die, and the place-and-route
record (``runs/full_pnr.md``) holds the runs that showed it. Release 1.0 bound the lists half a
row a lane (``lists``) and left the profile buffer to the placer. The SDRAM channels' buffer
blocks and the placement bands of the bridge ports can be added and are not in the default, for
the reasons given below. Every other cell is left to the placer.

``flow/floorplan.py`` does the binding. ``flow/pnr.sh`` hands it to nextpnr with ``--pre-place``,
so it runs on the packed netlist before placement, and it binds each cell to its site with user
strength, which the placer never moves. The environment variable ``FLOORPLAN`` lists the parts
to apply, and the default is ``multipliers quarters profile``, the floorplan that routed the
line-width netlist in run AF. ``FLOORPLAN="multipliers lists" make seeds`` is the floorplan of
runs XL and Y and of release 1.0, and ``ports`` adds the placement bands described at the end. Each part prints what it bound to the
nextpnr log, for example ``floorplan: 104 multipliers bound in rows (34, 58)``. A part raises an
error, which stops nextpnr, if a site is already taken or if it finds a different number of cells
than it expects (at least 26 multipliers a lane, 23 list, pending and width-table blocks a lane,
three buffer blocks a channel, 24 profile blocks), so an RTL change that renames or adds blocks is
noticed at once.

Sites
-----

Sites are nextpnr's tile coordinates (x, y) on the LFE5U-85F, 127 columns by 96 rows, with x
counted from the left edge and y from the top. The I/O ring is column 0, column 126, row 0 and
row 95. The DSP rows are tile rows 10, 34 and 58, and the block RAM rows are 22, 46, 70 and 82.
Each of these rows has 52 sites between columns 4 and 120, and each site has a tile of its own.
SDRAM channels a and b have their pins on the top edge, channel c on the left edge and channel
d on the right edge, and the RGMII transmit pins sit on the right edge in rows 17 and 20 (see
the pin and bank plan).

.. list-table:: Bound cells
   :header-rows: 1

   * - Part
     - Cells
     - Sites
     - Default since
     - Decided by
   * - ``multipliers``
     - 104 of the derivative lanes' 108 MULT18X18D
     - DSP rows 34 and 58, lane j in the j-th quarter of each row
     - fb0f1de
     - runs A to E
   * - ``lists``
     - the peak lanes' 92 list, pending and width-table DP16KD (64 in release 1.0)
     - block RAM rows 70 and 82, half a row a lane
     - b26bbe8 to release 1.0
     - runs E1, F, X, XL and Y
   * - ``quarters``
     - the same 92 DP16KD as ``lists``, in its place
     - block RAM rows 70 and 82, lane j in the j-th quarter of both rows
     - the line-width layout
     - runs AF and AG
   * - ``buffers``
     - each SDRAM channel's three buffer DP16KD
     - the free block RAM sites nearest the channel's pins
     - not in the default
     - runs Y, Z, ZB, AA and AD
   * - ``profile``
     - the profile buffer's 24 DP16KD (16 in release 1.0)
     - the free block RAM sites nearest the RGMII transmit pins
     - the line-width layout
     - runs Y, AA to AD, AF and AG
   * - ``ports``
     - the frame bridge's channel-end port flops
     - a 14 by 6 tile region inside the I/O ring at each channel's pins
     - not in the default
     - runs J and K

The parts are applied in this order, and the buffers and the profile buffer take the sites
nearest their pins among those still free, so the order matters. With the default, 116 of the 180
block RAMs of the line-width netlist are bound (92 list blocks and 24 profile blocks) and 64 are
placed freely on the 92 sites left. Of the 133 multipliers, 104 are bound (synthesis of 205d42f).

Derivative multipliers
~~~~~~~~~~~~~~~~~~~~~~

Each derivative lane has 27 multipliers, 10 for its vertical products and 17 for its horizontal
ones. Lane j gets the j-th quarter of DSP rows 34 and 58, 13 sites in each row, and fills row 34
first with its vertical products. The 26 sites take every product but the lane's last horizontal
one in name order. Those four multipliers and the back end's five (one in each peak lane and one
in the solver) are left to the placer, which put all nine in DSP row 10 on every seed we looked
at (run Y seeds 2 and 4, run ZB seed 1).

.. list-table:: Multiplier sites by lane
   :header-rows: 1

   * - Lane
     - Columns in rows 34 and 58
   * - 0
     - 4 to 31
   * - 1
     - 32 to 59
   * - 2
     - 62 to 91
   * - 3
     - 92 to 119

Without a floorplan (runs A to D) the placer scattered each lane's multipliers along the whole
width of the DSP rows, 49 in row 34, 52 in row 58 and 12 in row 10, so every lane's operand and
product buses crossed the die on top of the lanes' adder trees. Router1 still had 48,684 wires
overused after 144 minutes (run A), and router2 stalled near 18,000 (run D). With the multipliers
bound (run E) the placer's ``core_clk`` estimate rose from 52.8 to 62.6 MHz, router2's least
overuse fell to a third, and router1 routed seed 1 in 1,942 s (run E4). The binding has been part
of every flow since.

Peak-list block RAM
~~~~~~~~~~~~~~~~~~~

Each peak lane has 23 DP16KD with the line width: two banks of eight list blocks, four pending
blocks, one ``LOG`` table block and two fit table blocks. In release 1.0 it had 16, two banks of
seven and two pending blocks. Lanes 0 and 1 take the left and right halves of block RAM row 70,
lanes 2 and 3 those of row 82. A half row has 26 sites, and the lane's blocks sit in the middle of
it, on the second to the 24th site (release 1.0 used columns 15 to 49 on the left and 75 to 109 on
the right for its 16). The first bank comes first, then the pending blocks and the two tables,
then the second bank, so the pending word and the width unit's tables sit in the middle of the
lane. The width RTL has not yet been placed and routed at full size with this binding.

In router2's congestion map of run E1 the peak lanes' nets carried 11,731 of 36,824 at
iteration 4 and 7,737 of 12,380 at iteration 17, the list read data (2,127) the most.
The placer had put the 64 list blocks in block RAM row 46, between the two DSP rows and inside
the Hessian lanes. Binding them to rows 70 and 82 (run F) cut the iteration-17 total to 2,788 and
router1's time by about 30%, but ``eth_clk`` then missed (114.27 and 115.73 MHz) and ``core_clk``
fell to 55.39 and 58.56 MHz on paths that were only re-timed later, so the binding was left out.
Run XL bound the blocks again on run X's netlist. All four seeds routed in 40 to 57 minutes of
routing and three met every clock, where run X, the same netlist with the multipliers bound
alone, left two seeds with 96,545 and 192,780 wires overused after about 42 minutes. Run Y
repeated it on a598a28, the current RTL until 7f27f2a. All four seeds routed within 66 minutes
and seeds 1, 3 and 4 met every clock. The binding was part of the first floorplan (fb0f1de),
was taken out after run F (4f04a47), and has been the default again since b26bbe8.

SDRAM buffer blocks
~~~~~~~~~~~~~~~~~~~

Each SDRAM channel has a write buffer of two DP16KD and a read buffer of one. The three go to
the free block RAM sites nearest the mean position of the channel's 56 pins, by the sum of the
column and row distances in tiles. The read buffer takes the nearest site and the write buffer's
blocks the next two. Because the list blocks are bound first, channels c and d land on the ends
of row 70 beside them.

.. list-table:: SDRAM buffer sites
   :header-rows: 1

   * - Channel
     - Pin centre
     - Read buffer
     - Write buffer
   * - a
     - (34.5, 0.0)
     - (35, 22)
     - (33, 22), (37, 22)
   * - b
     - (99.4, 1.8)
     - (100, 22)
     - (98, 22), (102, 22)
   * - c
     - (0.0, 67.1)
     - (4, 70)
     - (6, 70), (8, 70)
   * - d
     - (126.0, 67.1)
     - (120, 70)
     - (116, 70), (118, 70)

These are the sites in every seed of run ZB, read from its routed netlists. The selection
depends only on the pin table and on the parts bound before it, so run AA uses the same sites.

Left to the placer, the buffer blocks usually sit near their channel. On run Y seed 4 channel
d's write buffer is at columns 96 and 102 of row 46, but on seed 2 the placer put it at columns
19 and 24 of the same row, about 90 columns from the channel, and the buffer's read enable missed
``mem_clk`` by 0.024 ns (132.91 MHz, 6.15 ns of its 7.52 ns in routing). Binding the blocks was
first tried in run ZB (8fbb2e9) on the netlist of b26bbe8, beside run Z on the same netlist
without it. Every seed of both runs routed and missed ``mem_clk``. No seed of run ZB ended on an
SDRAM buffer, where Z1 ended in channel d's read FIFO enable, but their worst paths were the core
FIFO's full flag (ZB3 and ZB4), a write queue's pop (ZB1) and the link state (ZB2). The binding
did not help alone and was taken out with the MAC change (2b68bda). 7f27f2a brought it back
together with RTL changes aimed at those paths (the core FIFO's full flag, the SDRAM buffers'
stored-word flags, the write queue's head decode, the bridge buffers' flags). Runs AA and AD bound
the buffers and runs AB and AC did not, on the same netlists. No seed of the four runs ended on an
SDRAM buffer, and the runs with the buffers bound were no better for ``mem_clk`` than those
without (AA 1 seed of 4 and AD 1 of 4 meeting every clock, AB 1 of 4 and AC none), so the part
is kept but not in the default.

Profile buffer
~~~~~~~~~~~~~~

The profile buffer's 16 DP16KD are bound after the SDRAM buffers, in the same way, to the free
sites nearest the six RGMII transmit pins (``eth_txc``, ``eth_tx_ctl`` and ``eth_txd``, centre
(126, 18)), block 0 nearest. Replaying the selection on the device's site list puts 12 blocks in
row 22, at columns 89 to 96 and 105 to 120 on either side of channel b's buffer, and 4 in row 46
at columns 114 to 120. The routed netlist of run AA seed 1 has the blocks on exactly these
sites.

Left to the placer, the 16 blocks spread along the whole of row 46 (columns 8 to 120 on run Y
seed 4). The MAC addresses and reads every block, so its logic is pulled along the row with
them. Run XL seed 4 missed ``eth_clk`` by 0.005 ns on the MAC's byte count into its sequencer,
with that logic spread over 18 rows, and run Y seed 3 kept 0.15% on the same path. On every seed
of run Y the worst ``eth_clk`` path lies in the MAC, and its longest single hop is 0.94 to 1.88 ns.
Setting the state ends a clock ahead (run Z) moved the path without a gain. The blocks' write port
is on ``core_clk``, which runs at 55 MHz and reached 80.01 MHz on run Y seed 4, so moving the
blocks toward the RGMII pins lengthens the side that can afford it.

With the blocks bound, the MAC stays between them and its pins, and ``eth_clk`` rose to 143.39,
159.41 and 164.15 MHz on three seeds of run AA, against 140.27, 137.65 and 140.49 MHz on the same
seeds of run AB without the binding. Over runs AA, AC and AD it keeps 3.1 to 31.3% on eleven
seeds of twelve (AC2 misses by 0.01 ns). The binding is not in the default because every run
that used it (AA, AC, AD) was on RTL that missed ``mem_clk`` on the committed seed, and the
release keeps run Y's netlist and floorplan. It is the first part to add once the ``mem_clk``
paths are registered.

Port bands
~~~~~~~~~~

Each frame bridge port ends in a register slice (``g_channel[c].port``) that should sit beside its
channel, so that the long hop from the bridge runs from flop to flop. ``ports`` keeps the flops
named after the slice's own registers in a region of 14 tiles along the edge and 6 tiles deep,
centred on the channel's pins: (27, 1) to (40, 6) for channel a, (88, 1) to (101, 6) for b, (1, 60)
to (6, 73) for c and (120, 60) to (125, 73) for d. The placer treats a region as a strong
preference, and in an out-of-context check 4 of 136 such flops landed a tile or two outside.

The bands helped ``mem_clk`` where the placement finished. Seed 4 reached 114.89 MHz with them
(run J) and 91.25 MHz without them (run K), although seed 1 without them (117.03 MHz) beat both
routed seeds of run J. But seed 1 of run J never left the static placer's strict legalisation
(27 minutes with no output), which searches for a legal site near a cell's global position and
can search for ever when that position lies far from the cell's region. A flow that can hang on
the committed seed is worse than the gain, so the bands are off by default. Binding the port
flops to fixed sites instead made nextpnr abort in its annealing refinement (an assertion in
``arch.h``, tried on run K's netlist) and was not committed.

Placement picture
-----------------

.. image:: ../runs/full_pnr_placement_ah.png
   :alt: placement of run AH seed 4, one coloured square a tile

The picture is run AH seed 4, the committed seed (fd72c9a, the default floorplan with the lists a
quarter row a lane and the profile buffer bound). The peak lanes fill the lower third around block
RAM rows 70 and 82, the Hessian front the middle, and the sensor receiver and the frame bridge
share the upper left and middle. Release 1.0's committed seed, run Y seed 4, is in the place-and-route record
(``runs/full_pnr_placement.png``).
``make pnr`` draws one for every run (``build/pnr/seedN/placement.png``) with
``scripts/placement_picture.py``, which runs inside nextpnr on the routed netlist. Each tile of
the 127 by 96 grid is a square of 5 by 5 pixels, with y running down as in the tables above. A
tile takes the colour of the unit that owns most of the cells placed in it, and a tile with no
cell is white. A DSP or block RAM tile holds a single site, so in rows 10, 22, 34, 46, 58, 70 and
82 every coloured tile is one used multiplier or block RAM, and these rows read as dotted lines
across the die.

The unit of a cell comes from its name. The script tries its prefixes in a fixed order and takes
the first one that begins the name and is followed by a dot or an underscore, so several
instances share a colour and the trace's own colour never appears.

.. list-table:: Colours of the placement picture
   :header-rows: 1

   * - Colour
     - RGB
     - Cells
   * - orange
     - 213, 94, 0
     - every name beginning with ``core``: the Hessian front, the core FIFO, the trace and the core reset
   * - pink
     - 204, 121, 167
     - ``core.u_back``, the peak lanes and the solver
   * - amber
     - 230, 159, 0
     - every name beginning with ``sensor``: the receiver, the sensor FIFO, the link monitor, the FIFO guard, the sensor domain link and resets, and the sensor pads
   * - dark blue
     - 0, 114, 178
     - the frame bridge
   * - light blue
     - 86, 180, 233
     - SDRAM channels a to d with their pads
   * - green
     - 0, 158, 115
     - the profile output
   * - dark grey
     - 120, 120, 120
     - the register file and every name beginning with ``host``: the host bridge, its clock monitor and reset
   * - light grey
     - 170, 170, 170
     - everything else: the mem and eth domain links, the PHY receive status, clocks and resets, the RGMII, USB and board pads, global buffers, and the carry feed cells that nextpnr adds (``$nextpnr_CCU2C_n``)
   * - yellow
     - 240, 228, 66
     - listed for the trace, never drawn, because ``core`` comes first in the list
   * - white
     - 255, 255, 255
     - no cell

The list also has an entry ``core.front`` that never matches, since the front's instance is
``core.u_front``. It has the colour of ``core``, so the picture does not change.

On run Y seed 4 the Hessian front fills the middle and the lower part of the die, and its 104
bound multipliers are the two orange lines in rows 34 and 58. The peak lanes sit in the lower
half, and their 64 list blocks are the pink lines in rows 70 and 82, at columns 15 to 49 and 75 to
109. The sensor receiver fills the upper left beside its bank on the left edge, and the frame
bridge the upper middle, with arms toward the channels. Channels a and b sit under their pins on
the top edge, c and d at the left and right edges between rows 42 and 78. The profile output and
the host logic share the upper right near the RGMII and USB pins. The 16 green tiles of row 46 are
the profile buffer's blocks, spread from column 8 to 120, which the ``profile`` binding now moves
beside the RGMII pins.

Utilization by unit
-------------------

``scripts/utilization_by_unit.py`` counts the cells of a netlist per unit of the top level. It
reads either the synthesized netlist (``build/synth/kinabalu_top.json``, top module
``kinabalu_top``) or nextpnr's packed or routed one (``build/pnr/seedN/routed.json``, top module
``top``) and prints the table as reStructuredText. The table below comes from run Y seed 4, at
a598a28, and is made again for the release from the committed seed:

.. code-block:: text

   python3 scripts/utilization_by_unit.py build/pnr/seed4/routed.json \
     --log build/pnr/seed4/nextpnr.log --caption "run Y seed 4 (a598a28), routed"

A unit holds the cells whose names begin with one of its instances, taken at the first level of
the name, or at the first two for ``core.u_front`` and ``core.u_back``. Cells with no hierarchy
(the power-on counter, the LED divider and nextpnr's two constant drivers) count under the top
level. A cell of an instance that no unit lists stops the script, so a new instance has to be
added to its table.

The columns are counted as follows.

- **LUT4** counts logic LUTs. After synthesis these are the LUT4 cells. In the packed netlist
  every used LUT site of a slice is a TRELLIS_COMB cell whose ``MODE`` says what it holds: a LUT4
  (no mode, or ``LOGIC``), one half of a CCU2C (``CCU2``), or part of a TRELLIS_DPR16X4 (``DPRAM``
  for its four read LUTs, ``RAMW_BLOCK`` for its two write sites). Only the first kind counts as a
  LUT4. The routed count is 2 above the synthesized one because of nextpnr's constant drivers.
- **CCU2C** counts carry cells, two LUT sites each, and the packed netlist's halves are counted
  in pairs. nextpnr adds a CCU2C wherever a carry chain's input comes from the fabric or its
  output goes to it, 2,107 of them on run Y seed 4, so the routed total is 11,576 against 9,469
  after synthesis. These cells are named ``$nextpnr_CCU2C_n`` and carry no hierarchy, so each is
  counted with the nearest named cell along its carry chain.
- **DPR16X4** counts distributed RAMs of 16 by 4 bits, six LUT sites each.
- **LUT sites** is every used LUT site, LUT4 + 2 x CCU2C + 6 x DPR16X4. On a routed netlist it is
  nextpnr's TRELLIS_COMB count, the figure that the place-and-route summary and the README call
  LUTs (54,131 of 83,640 on run Y seed 4).
- **Flops** counts TRELLIS_FF. nextpnr moves the I/O registers into the I/O cells (IOLOGIC and
  SIOLOGIC), so the routed netlist has 505 flops fewer than the synthesized one, 119 in each
  SDRAM channel and 29 in the host bridge.
- **DP16KD** and **MULT18X18D** count block RAMs and multipliers.

The 558 I/O and clock cells (pads, IOLOGIC, SIOLOGIC, PLLs, global buffers, the sensor clock
divider and edge clock cells) are counted but left out of the table. Any other cell type stops
the script.

.. list-table:: Cells per unit, run Y seed 4 (a598a28), routed (generated by scripts/utilization_by_unit.py)
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT sites
     - Flops
     - DP16KD
     - MULT18X18D
   * - Sensor receiver (``sensor``)
     - 6,043
     - 1,081
     - 0
     - 8,205
     - 4,362
     - 0
     - 0
   * - Link monitor, sensor FIFO guard (``sensor_monitor``, ``sensor_guard``)
     - 38
     - 22
     - 0
     - 82
     - 49
     - 0
     - 0
   * - Sensor FIFO (``sensor_fifo``)
     - 391
     - 12
     - 0
     - 415
     - 576
     - 5
     - 0
   * - Frame bridge (``bridge``)
     - 4,519
     - 523
     - 0
     - 5,565
     - 5,556
     - 6
     - 0
   * - SDRAM channel a (``channel_a``)
     - 559
     - 112
     - 0
     - 783
     - 581
     - 3
     - 0
   * - SDRAM channel b (``channel_b``)
     - 575
     - 112
     - 0
     - 799
     - 583
     - 3
     - 0
   * - SDRAM channel c (``channel_c``)
     - 563
     - 112
     - 0
     - 787
     - 577
     - 3
     - 0
   * - SDRAM channel d (``channel_d``)
     - 561
     - 112
     - 0
     - 785
     - 582
     - 3
     - 0
   * - Core FIFO (``core_fifo``)
     - 283
     - 14
     - 0
     - 311
     - 426
     - 3
     - 0
   * - Hessian front (``core.u_front``)
     - 8,581
     - 8,218
     - 15
     - 25,107
     - 23,726
     - 8
     - 108
   * - Peak lanes and solver (``core.u_back``)
     - 6,017
     - 954
     - 0
     - 7,925
     - 6,520
     - 66
     - 5
   * - Line core, own logic (``core``)
     - 0
     - 0
     - 0
     - 0
     - 16
     - 0
     - 0
   * - Trace (``core_trace``)
     - 23
     - 8
     - 0
     - 39
     - 534
     - 28
     - 0
   * - Profile output (``profile_out``)
     - 633
     - 112
     - 15
     - 947
     - 1,149
     - 16
     - 0
   * - PHY receive status (``eth_receive``, ``rx_link_sync``)
     - 15
     - 0
     - 0
     - 15
     - 13
     - 0
     - 0
   * - Host bridge, USB pads (``host``, ``host_alive_sync``, ``usb_pad``)
     - 315
     - 30
     - 24
     - 519
     - 602
     - 0
     - 0
   * - Register file (``registers``)
     - 1,039
     - 82
     - 0
     - 1,203
     - 862
     - 0
     - 0
   * - Domain links (``mem_link``, ``sensor_link``, ``eth_link``, ``link_up_sync``)
     - 437
     - 36
     - 0
     - 509
     - 1,416
     - 0
     - 0
   * - Clocks, resets, top level
     - 63
     - 36
     - 0
     - 135
     - 99
     - 0
     - 0
   * - Total
     - 30,655
     - 11,576
     - 54
     - 54,131
     - 48,229
     - 144
     - 113

The script adds up every column over the units and fails unless each sum equals the design's
count taken from the cell types alone. With ``--log`` it also compares the totals with nextpnr's
device utilisation (TRELLIS_COMB, TRELLIS_FF, DP16KD, MULT18X18D) or with Yosys's statistics of
``kinabalu_top`` (LUT4, CCU2C, TRELLIS_DPR16X4, TRELLIS_FF, DP16KD, MULT18X18D), and fails if a
number differs or the section is missing. It also fails on a cell type or TRELLIS_COMB mode it
does not know, a cell of an instance in no unit, a carry feed cell with no named cell in its
chain, a unit holding half a CCU2C, a netlist without LUTs or flops, and a file it cannot read.
Each failure prints ``utilization_by_unit: FAIL`` with the reason, writes no table and exits with
status 1. It was seen to fail on these inputs:

- run Y's synthesized netlist with one LUT4 retyped as LUT6 (``unknown cell type LUT6``),
- the same netlist with one flop added under a new instance ``spare_unit`` (``cells of instances in
  no unit: spare_unit (1)``),
- run Y seed 4's routed netlist against the nextpnr log of run ZB seed 1 (``LUT sites: ... says
  54181, the netlist has 54131``, and the same for the flops),
- run Y seed 4's routed netlist with one carry half's mode changed to ``WIDEFN9``, and with one of
  nextpnr's carry feed cells cut from its chain,
- the synthesized netlist against a routed log, a log with neither section, a missing file and a
  netlist with an empty top module.

On run Y's synthesized netlist, against its Yosys statistics, it passes with 9,469 CCU2C and
48,734 flops, and with every unit's LUT4, DPR16X4, DP16KD and MULT18X18D counts as in the table
but for nextpnr's two constant drivers.

Note that a unit's share rests on the names that Yosys gives its cells. Yosys names a cell after
a net it drives or reads, so a cell at the boundary between two units can carry the neighbour's
name. The totals are exact, but the split between neighbours is good to a few hundred cells. We
measured this once, outside the script, by comparing each flop's name with its source line (LUTs
carry no source line). Of the 23,940 flops of run Y seed 4 whose source lies in the files of a
single unit, 1,081 (4.5%) carry another unit's name: 217 trace flops under the register file, 165
sensor decoder flops under the sensor FIFO, 149 frame bridge flops under the four SDRAM channels,
126 domain link flops under the peak lanes, 119 frame bridge flops under the core FIFO, and
smaller groups. The trace's logic is probably named the same way, which would explain why its row
shows only 23 LUT4.
