Pin and bank plan
=================

The prototype uses 296 of the 365 user I/O of the LFE5U-85F in the CABGA756 package.
The sensor head owns the upper left bank at 2.5 V. Every other interface runs at 3.3 V.
Two SDRAM channels sit on the top edge, one on the lower left bank and one on the lower
right bank, so each channel is close to one corner of the die.

Banks
-----

The bank table is kept in ``constraints/banks.csv`` and is the one that
``scripts/check_lpf.py`` checks the constraint file against.

.. csv-table::
   :file: ../constraints/banks.csv
   :header-rows: 1

.. list-table:: Pins used per bank
   :header-rows: 1

   * - Bank
     - Pins
     - Used
     - Contents
   * - 7
     - 48
     - 36
     - 17 data and frame pairs, the clock pair (P and N balls)
   * - 6
     - 64
     - 56
     - SDRAM channel c
   * - 0
     - 56
     - 56
     - SDRAM channel a
   * - 1
     - 48
     - 48
     - SDRAM channel b except its top data byte
   * - 2
     - 48
     - 38
     - SDRAM channel b ``dq[31:24]``, RGMII (14 pins and RXC on PCLKT2_0), USB FIFO (14 pins and the clock on PCLKT2_1)
   * - 3
     - 64
     - 57
     - SDRAM channel d, 25 MHz reference on LRC_GPLL0T_IN
   * - 4
     - 24
     - 5
     - reset button, four LEDs
   * - 8
     - 13
     - 0
     - configuration

The bottom edge
---------------

The requirements put two SDRAM channels on the bottom edge. On this package the bottom
has only 37 user I/O: bank 4 has 24 and bank 8 has 13, and bank 8 is shared with
configuration. One x32 channel needs 56 signals (32 DQ, 4 DQM, 12 address, 2 bank
address, CLK, CKE, CS#, RAS#, CAS# and WE#), so not even one channel fits there. The
package is the fixed external figure, so we keep it and move the two lower channels to
the nearest 3.3 V banks with room: bank 6 on the lower left and bank 3 on the lower
right, with 64 I/O each. The top edge has 104 I/O for 112 signals, so channel b puts its
top data byte into bank 2 at the upper right corner.

Sensor head
-----------

All 18 LVDS pairs stay in bank 7 because the edge clock (ECLKSYNCB) and the IDDRX2F
registers of one bank share that bank's edge clock tree. Bank 7 has 24 pairs on its A/B
and C/D pios. The clock pair is on PCLKT7_0 (ball P6, complement P7), which drives the
bank's ECLKSYNCB. The frame pair and the 16 data pairs take the 17 pairs nearest to it,
skipping the pair with the VREF1_7 pin and the pair with the PLL input. Only the P balls
are constrained. The N balls are implied by ``IO_TYPE=LVDS`` and are reserved in the
check, which also requires each P ball on an A or C pio.

Clock inputs
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Function
   * - ``clk_ref_25``
     - AD32
     - LRC_GPLL0T_IN, reference of the three PLLs
   * - ``sensor_clk``
     - P6
     - PCLKT7_0, edge clock of bank 7
   * - ``eth_rxc``
     - P27
     - PCLKT2_0
   * - ``usb_clk``
     - N27
     - PCLKT2_1

Generation and checking
-----------------------

``scripts/pin_plan.py`` reads the Trellis package database (``iodb.json`` for the
LFE5U-85F) and writes the pin table ``constraints/pins.csv`` and the constraint file
``constraints/kinabalu.lpf``. Ports are taken in order along each bank's edge, so the
members of one interface stay together. ``scripts/check_lpf.py`` runs in CI after
synthesis. It requires every top-level port to have exactly one LOCATE and one IO_TYPE,
each equal to the pin table, each ball to exist in the package and to sit in a bank that
the bank table plans for that interface, each I/O standard to match the bank's VCCIO, no
ball to be used twice (LVDS complements included), the clock inputs to sit on PCLK or PLL
input pins, and every clock in ``constraints/clocks.csv`` to have a FREQUENCY line with
the same value.
