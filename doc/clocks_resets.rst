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
     - PLL reference, power-on delay, reset button, PHY start-up sequencer, clock monitors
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
     - bridge, SDRAM controllers, sensor link monitor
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
     - power-on delay, or ``sensor_hold`` from the link monitor (sensor clock absent for 2 us, a decode loss with a live clock, or a PHY start-up in progress)
   * - ``host_rst_n``
     - power-on delay, or no ``host_clk`` toggle seen on ``clk_ref_25`` for 2 us
   * - ``eth_rx_rst_n``
     - power-on delay, or no ``eth_rx_clk`` toggle seen on ``clk_ref_25`` for 4 us
   * - ``ref_rst_n``
     - power-on delay or reset button
   * - ``sensor_stat_rst_n``
     - ``ref_rst_n``

The power-on delay counts 65,535 reference cycles (2.6 ms) after the button is released.
Its end, together with the button, also releases ``ref_rst_n`` through a synchronizer on
``clk_ref_25``. That reset clears the PHY start-up sequencer and the two clock monitors, and
nothing else clears them, so a reset of any other domain leaves them running. It is also the
power-on term of every domain reset above, so each reset bridge is fed from one register
through one LUT rather than from the decode of the counter.

The receiver statistics, including ``SENSOR_FIFO_OVERFLOWS``, have a reset of their own,
``sensor_stat_rst_n``, released on ``sensor_sclk`` from ``ref_rst_n``. They therefore keep
counting through link losses and sensor-domain resets. The clock-alive toggle of the receiver
has no reset at all and runs whenever ``sensor_sclk`` does.

The clock monitors run on ``clk_ref_25``. Each watched clock drives a free-running toggle
divided by 16, and the monitor declares the clock absent when no toggle edge has been seen for
its timeout.

.. list-table::
   :header-rows: 1

   * - Monitor
     - Toggle half period
     - Timeout
   * - ``host_clk`` (60 MHz)
     - 133 ns
     - 50 cycles (2 us)
   * - ``eth_rx_clk`` (125, 25 or 2.5 MHz)
     - 64 ns, 320 ns or 3.2 us
     - 100 cycles (4 us)

The PHY receive clock gets the longer timeout because at 2.5 MHz (10 Mb/s) each toggle level
lasts 3.2 us, and a 2 us timeout would reset that running domain every 3.2 us. At 125 MHz the
64 ns half period is still longer than the 40 ns sample period, so no edge is missed. The sensor
clock is watched by the link monitor on ``mem_clk`` instead (see the specification, Link loss),
because the bridge acts on the same events.

Sensor PHY start-up
-------------------

The sensor PHY takes the 240 MHz edge clock through an ECLKSYNCB, divides it by two in a
CLKDIVF to make ``sensor_sclk``, and deserializes each lane 1:4 in an IDDRX2F that uses both
clocks. The IDDRX2F hands a word to the ``sensor_sclk`` side on every second edge-clock edge,
counted from its reset. That count and the CLKDIVF must start on the same edge-clock edge, or
the hand-over can fall on the ``sensor_sclk`` capture edge. The ECP5 and ECP5-5G High-Speed I/O
Interface technical note (generic DDR interfaces, reset synchronization of the x2 receive
interface GDDRX2) gives the order that achieves this: the edge clock is stopped with the
ECLKSYNCB STOP input, the CLKDIVF and IDDRX2F resets are released while it is stopped, and only
then is the edge clock started again, so that its first edge reaches the divider and every
IDDRX2F together. Because a stopped edge clock also stops ``sensor_sclk``, the sequence has to
run on another clock.

``sensor_phy_start`` does this on ``clk_ref_25``, the board oscillator, which runs from
configuration on and does not depend on the sensor clock or a PLL. Its three outputs are
registers: ``eclk_stop`` to the ECLKSYNCB, ``phy_reset`` to the CLKDIVF and all 17 IDDRX2F on one
net, and ``ready`` to the link monitor. Each step changes one output and holds it for 4 cycles
(160 ns):

.. list-table::
   :header-rows: 1

   * - Step
     - ``eclk_stop``
     - ``phy_reset``
     - Cycles
   * - held by ``ref_rst_n``
     - 1
     - 1
     - until released
   * - stop
     - 1
     - unchanged
     - 4
   * - reset
     - 1
     - 1
     - 4
   * - release
     - 1
     - 0
     - 4
   * - start
     - 0
     - 0
     - 4, then ``ready`` rises
   * - ready
     - 0
     - 0
     - until a restart request

The whole sequence takes 16 cycles (640 ns), and ``sensor_sclk`` is stopped for 12 of them
(480 ns). We chose 4 cycles a step for margin rather than from a minimum in the note, which we
did not find. The ECLKSYNCB needs only a few edge-clock cycles to stop or start cleanly, and 160 ns
is 38 of them. The release reaches the CLKDIVF and the IDDRX2F after under 9 ns of routing in
the full place and route, so it has settled more than 150 ns before the first edge. The routed
crossing check bounds each of these nets by one ``clk_ref_25`` period (40 ns), which the sequence
exceeds fourfold. The 480 ns stop is short against the 2 us loss limit of the link monitor, so a
restart is never taken for a clock loss.

The sequence runs once when ``ref_rst_n`` is released, so that ``sensor_sclk`` runs and the link
monitor can see the clock, and again for every restart request of the link monitor. A request is
a four-phase handshake through two-flop synchronizers: the monitor raises ``phy_restart``, the
sequencer drops ``ready`` and runs the sequence, the monitor drops ``phy_restart`` when it sees
``ready`` low, and ``ready`` rises again at the end of the start step once the request is gone.
The monitor holds ``sensor_hold`` from the request until it sees ``ready`` again, so the fabric
of the receiver always leaves reset on ``sensor_sclk`` after the PHY has started.

.. list-table::
   :header-rows: 1

   * - Event
     - PHY
   * - power-on delay ends, or the button is released
     - sequence runs at once, and again when the link monitor sees four clock edges
   * - sensor clock absent at power-on
     - sequence runs without a clock, and again when the clock arrives
   * - sensor clock lost
     - left alone while the clock is absent, sequence runs when four edges have arrived
   * - decode loss with the clock running
     - sequence runs, the fabric is released after it
   * - mem reset
     - sequencer unaffected. The link monitor starts from reset, sees four edges and requests a run
   * - sensor-domain reset alone
     - not restarted. Only the fabric behind the PHY is reset

The behavioural models of the ECLKSYNCB, CLKDIVF and IDDRX2F used in simulation follow the same
rules. The ECLKSYNCB model takes STOP in over two falling edges and holds its output low. The
IDDRX2F model counts its hand-over edges from the reset release, and a release within 10 ns of an
edge-clock edge, before or after, makes it give random words from then on and print an error, as
does the CLKDIVF model for its own release. ``sensor_rx_wrong_order`` in the sensor testbench
releases the reset with the edge clock running and must fail.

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
     - ``async_fifo`` (164 bits x 64), Gray pointers, written through ``sensor_fifo_guard``
   * - sensor
     - mem
     - clock toggle, link ok, link fault
     - two-flop synchronizers in ``link_monitor``
   * - mem
     - sensor
     - ``sensor_hold``
     - asynchronous assertion of ``sensor_rst_n``, synchronous release
   * - host, eth_rx
     - reference
     - divided clock toggles
     - two-flop synchronizers in ``clock_monitor``
   * - reference
     - host, eth_rx, core, eth
     - clock alive (``host_alive``, ``eth_rx_alive``)
     - asynchronous assertion of the domain reset with synchronous release, and two-flop synchronizers into core and eth
   * - mem
     - reference
     - ``phy_restart``
     - two-flop synchronizer in ``sensor_phy_start``
   * - reference
     - mem
     - PHY ``ready``
     - two-flop synchronizer in ``link_monitor``
   * - reference
     - sensor
     - ``eclk_stop``, ``phy_reset`` to the ECLKSYNCB, the CLKDIVF and the 17 IDDRX2F
     - start-up sequence, changed only with the edge clock stopped and at most once every 4 reference cycles
   * - reference
     - sensor
     - ``ref_rst_n`` to the statistics
     - asynchronous assertion of ``sensor_stat_rst_n``, synchronous release
   * - mem
     - core
     - ``link_up`` (``SENSOR_STATE[0]``)
     - two-flop synchronizer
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

Gray-coded pointers need more than a bound on each bit. A pointer can step once per
source clock, so the routed delays of its bits must also differ by less than one source
clock period, or the destination can sample a code that was never sent. The routed-delay
check bounds each crossing net against the destination period and the spread of each
Gray bus against the source period.

The write side's full flag is a register. It compares the write pointer after the clock's write
with the read pointer as synchronized at that clock. The read pointer only moves away, so the flag
can clear a clock late but never sets late, and ``wr_ready`` reaches the writer from flops.
