Clocks, resets and crossings
============================

The design has six clock domains that are asynchronous to each other. Three come from
PLLs on the 25 MHz board reference and never stop. Three come from outside and stop when
a cable or the host goes away: the sensor head clock, the PHY receive clock and the USB
FIFO clock. Every signal that passes from one domain to another goes through one of the
crossings listed below and through nothing else.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Use
   * - ``clk_ref_25``
     - 25 MHz
     - board oscillator, LRC_GPLL0T_IN
     - PLL reference, power-on delay, reset button
   * - ``sensor_eclk``
     - 240 MHz
     - sensor clock pair on PCLKT7_0 through ECLKSYNCB
     - IDDRX2F only
   * - ``sensor_sclk``
     - 120 MHz
     - CLKDIVF, divide by 2
     - receiver, aligner, decoder, write side of the sensor FIFO
   * - ``mem_clk``
     - 133.33 MHz
     - mem PLL CLKOP (25 / 3 x 16)
     - bridge, SDRAM controllers, clock monitors
   * - ``mem_sdclk``
     - 133.33 MHz
     - mem PLL CLKOS, phase from the SDRAM interface budget
     - ODDRX1F of the four SDRAM CLK pins only
   * - ``core_clk``
     - 55 MHz
     - core PLL CLKOP (25 / 5 x 11)
     - line-extraction core, register file
   * - ``eth_clk``
     - 125 MHz
     - eth PLL CLKOP (25 x 5)
     - MAC and RGMII data
   * - ``eth_txc_clk``
     - 125 MHz, 90 degrees
     - eth PLL CLKOS
     - ODDRX1F of the RGMII TXC pin only
   * - ``eth_rx_clk``
     - 125, 25 or 2.5 MHz
     - PHY RXC on PCLKT2_0
     - in-band link status
   * - ``host_clk``
     - 60 MHz
     - USB FIFO CLKOUT on PCLKT2_1
     - host FIFO bridge

The constraint file gives every clock its FREQUENCY from ``constraints/clocks.csv``.
nextpnr has no false paths, so the crossings below are bounded by the routed-delay
check instead of by constraints.

Inside the core, the lanes' clock gates and the solver's divide-by-two clock are
clock enables on ``core_clk`` in the FPGA wrappers, so they add no clock.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released by a
three-flop synchronizer on its own clock. The conditions are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted while
   * - ``mem_rst_n``, ``core_rst_n``, ``eth_rst_n``
     - power-on delay running, reset button pressed, or the domain's PLL unlocked
   * - ``sensor_rst_n``
     - power-on delay, or ``sensor_hold`` from the link monitor (sensor clock absent for 2 us, or a decode loss with a live clock, which pulses it)
   * - ``host_rst_n``
     - power-on delay, or no ``host_clk`` toggle seen on ``mem_clk`` for 2 us
   * - ``eth_rx_rst_n``
     - power-on delay, or no ``eth_rx_clk`` toggle seen for 2 us

The power-on delay counts 65,535 reference cycles (2.6 ms) after the button is released.
The sensor PHY has a reset of its own, ``phy_rst``, which is ``!por_done``: the power-on
delay alone. It holds the CLKDIVF that makes ``sensor_sclk``, the 17 IDDRX2F, and the
receiver's clock-alive toggle and statistics, which therefore keep counting through
link-loss resets. It is released without a synchronizer on ``sensor_sclk``; the design
relies on the CLKDIVF holding ``sensor_sclk`` while ``phy_rst`` is high, which is safe only
if the release reaches the IDDRX2F and the flops before it reaches the CLKDIVF. Nothing in
the flow constrains that order, and the routed crossing check fails these paths (review
row D10, ``runs/full_pnr.md``).
The clock monitors run on ``mem_clk``. Each watched clock drives a free-running toggle
divided by 16 (host) or by 2 (PHY receive clock, which can be as slow as 2.5 MHz), and
the monitor declares the clock absent after 267 ``mem_clk`` cycles (2 us) without an
edge of that toggle.

Every async FIFO and pointer handshake has a two-sided reset. A reset on either side
raises a request that puts the far side in reset too. Each side clears its own pointers
only after it sees the far side in reset, so the far synchronizers never sample a
pointer in the middle of a jump, and neither side transfers until both have left reset.
A side whose far clock is absent is held in reset by its own domain logic, so the FIFO
stays in reset until that clock returns.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Content
     - Method
   * - sensor
     - mem
     - 16-pixel groups with sof, eol, eof and abort
     - ``async_fifo`` (164 bits x 64), Gray pointers
   * - sensor
     - mem
     - clock toggle, link ok, link fault
     - two-flop synchronizers in ``link_monitor``
   * - mem
     - sensor
     - ``sensor_hold``
     - asynchronous assertion of ``sensor_rst_n``, synchronous release
   * - host, eth_rx
     - mem
     - divided clock toggles
     - two-flop synchronizers in ``clock_monitor``
   * - mem
     - core
     - 4-pixel groups with the frame header and sof, eof, flush
     - ``async_fifo`` (107 bits x 512), Gray pointers
   * - eth_rx
     - eth
     - link good (gigabit full duplex)
     - two-flop synchronizer
   * - core
     - eth
     - profiles
     - dual-clock profile buffer, pointer handshake with two-sided reset
   * - core
     - mem, sensor, eth
     - configuration copies
     - ``cdc_bundle`` four-phase handshake, resent when the domain leaves reset
   * - mem, sensor, eth
     - core
     - status and counters
     - ``cdc_bundle``
   * - host
     - core
     - register requests and responses
     - ``async_fifo`` pair
   * - any
     - any
     - reset of the far side of each FIFO
     - ``fifo_reset_side`` request, clear and effect levels, two-flop synchronizers
   * - reference
     - sensor
     - ``phy_rst`` to the CLKDIVF, the IDDRX2F and the receiver's toggle and statistics
     - none: release ordered only by the CLKDIVF holding ``sensor_sclk``; fails the routed check (review row D10)

Gray-coded pointers need more than a bound on each bit. A pointer can step once per
source clock, so the routed delays of its bits must also differ by less than one source
clock period, or the destination can sample a code that was never sent. The routed-delay
check bounds each crossing net against the destination period and the spread of each
Gray bus against the source period.
