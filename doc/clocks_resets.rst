Clocks, resets and crossings
============================

The design has six clock domains that are asynchronous to each other. Three come from
PLLs on the 25 MHz board reference and never stop. Three come from outside and stop when
a cable or the host goes away: the sensor head clock, the PHY receive clock and the USB
FIFO clock. The board reference clock also runs a little logic of its own: the power-on delay,
the PHY start-up sequencer and the clock monitors. Every signal that passes from one domain to
another goes through one of the crossings listed below and through nothing else.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Use
     - Constraint in the LPF
   * - ``clk_ref_25``
     - 25 MHz
     - board oscillator, LRC_GPLL0T_IN
     - PLL reference, power-on delay, reset button, PHY start-up sequencer, clock monitors
     - ``FREQUENCY PORT "clk_ref_25" 25 MHz``
   * - ``sensor_eclk``
     - 240 MHz
     - sensor clock pair on PCLKT7_0 through ECLKSYNCB
     - IDDRX2F only
     - ``FREQUENCY PORT "sensor_clk" 240 MHz``
   * - ``sensor_sclk``
     - 120 MHz
     - CLKDIVF, divide by 2
     - receiver, aligner, decoder, write side of the sensor FIFO
     - ``FREQUENCY NET "sensor_sclk" 120 MHz``
   * - ``mem_clk``
     - 133.33 MHz
     - mem PLL CLKOP (25 / 3 x 16)
     - bridge, SDRAM controllers, sensor link monitor
     - ``FREQUENCY NET "mem_clk" 133.333 MHz``
   * - ``mem_sdclk``
     - 133.33 MHz, 112.5 degrees
     - mem PLL CLKOS, phase from the SDRAM interface budget
     - ODDRX1F of the four SDRAM CLK pins only
     - ``FREQUENCY NET "mem_sdclk" 133.333 MHz``
   * - ``core_clk``
     - 55 MHz
     - core PLL CLKOP (25 / 5 x 11)
     - line-extraction core, register file, trace
     - ``FREQUENCY NET "core_clk" 55 MHz``
   * - ``eth_clk``
     - 125 MHz
     - eth PLL CLKOP (25 x 5)
     - MAC and RGMII data
     - ``FREQUENCY NET "eth_clk" 125 MHz``
   * - ``eth_txc_clk``
     - 125 MHz, 90 degrees
     - eth PLL CLKOS
     - ODDRX1F of the RGMII TXC pin only
     - ``FREQUENCY NET "eth_txc_clk" 125 MHz``
   * - ``eth_rx_clk``
     - 125, 25 or 2.5 MHz
     - PHY RXC on PCLKT2_0
     - in-band link status
     - ``FREQUENCY PORT "eth_rxc" 125 MHz``, the fastest of the three
   * - ``host_clk``
     - 60 MHz
     - USB FIFO CLKOUT on PCLKT2_1
     - host FIFO bridge
     - ``FREQUENCY PORT "usb_clk" 60 MHz``

The three PLLs are EHXPLLL blocks in ``pll_set``, each fed back from its own CLKOP and with its
reset tied low, so each starts to lock as soon as the device is configured. The phase of a CLKOS
is set in whole VCO periods by the difference of the CPHASE values and in eighths of a VCO period
by FPHASE. The ``mem_sdclk`` phase comes from the top-level parameters ``SDCLK_COARSE`` (1) and
``SDCLK_FINE`` (2), so the SDRAM budget can be moved without touching the PLL.

.. list-table::
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Output
     - DIV
     - CPHASE
     - FPHASE
     - Clock
   * - mem
     - 3
     - 16
     - 533.3 MHz
     - CLKOP
     - 4
     - 2
     - 0
     - ``mem_clk``
   * - mem
     -
     -
     -
     - CLKOS
     - 4
     - 3
     - 2
     - ``mem_sdclk``, 90 + 22.5 degrees after ``mem_clk``
   * - core
     - 5
     - 11
     - 605 MHz
     - CLKOP
     - 11
     - 5
     - 0
     - ``core_clk``
   * - eth
     - 1
     - 5
     - 625 MHz
     - CLKOP
     - 5
     - 2
     - 0
     - ``eth_clk``
   * - eth
     -
     -
     -
     - CLKOS
     - 5
     - 3
     - 2
     - ``eth_txc_clk``, 72 + 18 degrees after ``eth_clk``

The constraint file gives every clock its FREQUENCY from ``constraints/clocks.csv``. The four
input clocks are constrained on their ports, so the LPF has no line for ``sensor_eclk``,
``eth_rx_clk`` and ``host_clk``, which are the names of the plan only. nextpnr has no false paths, so the crossings below are bounded by the routed-delay
check instead of by constraints.

Inside the core, the lanes' clock gates and the solver's divide-by-two clock are
clock enables on ``core_clk`` in the FPGA wrappers, so they add no clock.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released by a
three-flop synchronizer (``reset_sync``) on its own clock. Every one of them starts from
``ref_rst_n``, so the button and the power-on delay reset every domain. The conditions are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Released on
     - Asserted while
   * - ``ref_rst_n``
     - ``clk_ref_25``
     - power-on delay running or reset button pressed
   * - ``mem_rst_n``, ``core_rst_n``, ``eth_rst_n``
     - own clock
     - ``ref_rst_n``, or the domain's PLL unlocked
   * - ``sensor_rst_n``
     - ``sensor_sclk``
     - ``ref_rst_n``, or ``sensor_hold`` from the link monitor (sensor clock absent for 2 us, a decode loss with a live clock, or a PHY start-up in progress)
   * - ``host_rst_n``
     - ``host_clk``
     - ``ref_rst_n``, or no ``host_clk`` toggle seen on ``clk_ref_25`` for 2 us
   * - ``eth_rx_rst_n``
     - ``eth_rx_clk``
     - ``ref_rst_n``, or no ``eth_rx_clk`` toggle seen on ``clk_ref_25`` for 4 us
   * - ``sensor_stat_rst_n``
     - ``sensor_sclk``
     - ``ref_rst_n``

The top level also has a reset request per domain (``mem_reset_request`` and the others), a
constant 0 that the testbench forces to reset one domain alone in mid-traffic. Two more resets
are built from these at the top level, without a synchronizer of their own. The read side of
the sensor FIFO takes ``mem_rst_n`` and ``sensor_hold`` together, and the core side of the two
host FIFOs takes ``core_rst_n`` and ``host_alive`` (through a two-flop synchronizer on
``core_clk``), so that it stays in reset while the USB clock is absent. The PHY reset pin
``eth_phy_rst_n`` comes from a flop on ``clk_ref_25`` that takes the end-of-count decode of the
power-on delay, so the pin cannot glitch while the counter runs. The PHY leaves reset two
reference clocks before ``ref_rst_n`` is released.

The power-on delay counts 65,535 reference cycles (2.6 ms) after the button is released. The
button passes a two-flop synchronizer on ``clk_ref_25`` and clears the count while it is pressed.
The counter has no reset and starts from its configured value of zero. Its end, together with
the button, also releases ``ref_rst_n`` through a synchronizer on ``clk_ref_25``. That reset
clears the PHY start-up sequencer and the two clock monitors, and nothing else clears them, so a
reset of any other domain leaves them running. It is also the power-on term of every domain reset
above, so each reset bridge is fed from one register through one LUT rather than from the decode
of the counter.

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

Release order
-------------

At power-on the resets are released in this order:

#. Configuration ends with every reset asserted, because every synchronizer flop starts at 0.
   ``clk_ref_25`` runs, and the three PLLs start to lock. A domain reset is not released
   before its PLL reports lock, whenever that comes.
#. The power-on delay runs for 65,535 reference cycles (2.6 ms) once the button reads released.
   One reference clock after its end ``eth_phy_rst_n`` rises, and ``ref_rst_n`` follows two
   reference clocks later.
#. ``ref_rst_n`` starts the PHY start-up sequence (640 ns, below) and the two clock monitors,
   and releases ``mem_rst_n``, ``core_rst_n`` and ``eth_rst_n`` three clocks of their own later.
#. A clock monitor takes its clock as alive at the first toggle edge it sees, and ``host_rst_n``
   and ``eth_rx_rst_n`` are released three clocks of the watched clock after that. With no USB
   host or no PHY clock the domain simply stays in reset.
#. The sensor link monitor leaves reset with ``mem_rst_n`` and holds ``sensor_hold`` high. Once
   it has seen four toggle edges of ``sensor_sclk`` it has the PHY start-up sequence run again,
   and it drops ``sensor_hold`` when the sequencer's ``ready`` is back. ``sensor_rst_n`` is
   released three ``sensor_sclk`` clocks later and the receiver aligns. ``sensor_stat_rst_n``
   is released as soon as ``sensor_sclk`` first runs.
#. Each SDRAM channel waits 26,700 ``mem_clk`` cycles (200 us), runs its initialization
   (precharge, eight refreshes, mode register) and raises ``ready``. The bridge opens and picks
   no slot before all four channels are ready.
#. Every FIFO and the profile buffer leave reset as described under Two-sided resets, and the
   register file sends each domain its configuration as soon as the domain reports that it holds
   none. Until then the domain runs on its reset values, and ``CFG_STATUS`` shows it.

A reset of one domain alone is released the same way from the third step on, for that domain
and the crossings it shares. What each reset loses and what the other domains see is given in
the specification (Reset of one domain alone) and, as seen at the pins and registers, in the
interface description.

Two-sided resets
----------------

Every async FIFO and pointer handshake has a two-sided reset. A reset on either side
raises a request that puts the far side in reset too. Each side clears its own pointers
only after it sees the far side in reset, so the far synchronizers never sample a
pointer in the middle of a jump, and neither side transfers until both have left reset.
A side whose far clock is absent is held in reset by its own domain logic, so the FIFO
stays in reset until that clock returns. Each side (``fifo_reset_side``) releases its own
domain reset through a two-flop synchronizer of its own and sees the far side's request, effect
and clear levels through two-flop synchronizers. Its ``in_reset`` stays high after both resets
end until the pointers are clear.

The logic on each side acts on ``in_reset`` as follows.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Side
     - While the crossing is in reset
   * - sensor FIFO
     - sensor (``sensor_fifo_guard``)
     - ``wr_ready`` is low. A group refused in reset is lost with the reset and not counted as
       an overflow.
   * - sensor FIFO
     - mem (bridge input)
     - held in reset by ``mem_rst_n`` and by ``sensor_hold``, so the bridge sees no group. Groups
       that arrive while ``link_up`` is low are dropped.
   * - core FIFO
     - mem (bridge reader)
     - The bridge takes ``wr_in_reset`` through a flop, which is harmless because the FIFO already
       refuses writes. In the first clock that the reader sees it, the output, the unpacker and the
       pick are held. In the second it aborts from a flop: the head is dropped if its first group
       was written into the FIFO (``sent_sof``, a clock late) and given back otherwise, a frame
       is counted in ``MEM_FRAMES_DROPPED`` if one is open at the FIFO (its first group written and
       its last not, which may be the frame before the head), every read word still on its way is
       discarded and the read-ahead slot is given back. After the reset a head picked into the
       empty reader waits until every channel's receive queue has been full of kept words once
       (a few tens of clocks) before it is sent on.
   * - core FIFO
     - core (``line_core``)
     - ``in_ready`` is low, also in the first clock after ``core_rst_n`` ends. A frame open at the
       core input is cut off and counted in ``CORE_FRAMES_ABORTED``, and the last whole frame is
       flushed.
   * - profile buffer
     - core
     - a profile in progress stops writing in the clock the handshake starts, and a profile that
       starts is refused and counted in ``PROFILE_BUFFER_DROPPED``
   * - profile buffer
     - eth (MAC)
     - ``ready`` is low. The MAC takes ``in_reset`` through a flop, because the buffer's 16 block
       RAMs can sit far from it. A datagram on the wire therefore sends one more byte before the
       byte with TX_ER, a profile that started in the first clock of the reset is cut in its gap
       and counted in ``ETH_PROFILES_DROPPED``, and the buffer ignores a column read in that clock.
   * - host request and response FIFOs
     - host
     - nothing is read from the USB FIFO, and the command timeout is held
   * - host request and response FIFOs
     - core (register file)
     - no request is taken and no response sent. This side is also held in reset while the USB
       clock is absent.
   * - configuration and status bundles
     - either
     - a four-phase handshake with no pointers. A reset drops that side's half, and a pending
       configuration is delivered once the domain leaves reset. After a core reset the domain's
       ``held`` flag reads low until it has been synchronized again, which forces a resend.

Crossings
---------

The last column names the groups that the routed crossing check reports for each crossing
(crossing check, Classes and limits). Every seed of run Y (the RTL of a598a28) reports the same
65 groups, all passing, and lists 24 dual-clock block RAMs, whose crossing stays inside the
block. The re-timing that followed (7f27f2a) adds flops inside single domains only, so the groups
should not change, but the routed check has not been run on it. Group names follow the netlist, so a register that synthesis has renamed shows up
under another name: the last stage of the core reset bridge is reported as ``host_alive_sync``
in the reset class, the last stage of the host reset bridge as ``host``, and the capture bus of
the profile headers as ``profile_out.stream.mac.drop_now`` (``datagram`` in other netlists).

.. list-table::
   :header-rows: 1
   :widths: 9 9 20 24 38

   * - From
     - To
     - Content
     - Method
     - Groups in the routed check
   * - sensor
     - mem
     - 16-pixel groups with sof, eol, eof and abort
     - ``async_fifo`` (164 bits x 64), Gray pointers, written through ``sensor_fifo_guard``
     - ``sensor_fifo.wr_ptr_sync`` (7 bits) and back ``sensor_fifo.rd_ptr_sync`` (7 bits), storage in five block RAMs
   * - sensor
     - mem
     - clock toggle, link ok, link fault
     - two-flop synchronizers in ``link_monitor``
     - ``sensor_monitor.sync`` (3 bits)
   * - mem, reference
     - sensor
     - ``sensor_hold`` and ``ref_rst_n``
     - asynchronous assertion of ``sensor_rst_n``, synchronous release
     - ``sensor_reset``
   * - host, eth_rx
     - reference
     - divided clock toggles
     - two-flop synchronizers in ``clock_monitor``
     - ``host_monitor.toggle_sampler``, ``eth_rx_monitor.toggle_sampler``
   * - reference
     - mem, core, eth
     - ``ref_rst_n`` (with the PLL lock)
     - asynchronous assertion of the domain reset, synchronous release
     - ``mem_reset``, ``core_reset`` and ``host_alive_sync`` (reset class), ``eth_reset``
   * - reference
     - host, eth_rx
     - ``ref_rst_n`` and clock alive (``host_alive``, ``eth_rx_alive``)
     - asynchronous assertion of the domain reset, synchronous release
     - ``host_reset`` and ``host``, ``eth_rx_reset``
   * - reference
     - core
     - ``host_alive``, for the core side of the host FIFOs
     - two-flop synchronizer
     - ``host_alive_sync`` (sync class)
   * - reference, eth_rx
     - eth
     - link good (gigabit full duplex), forced low while ``eth_rx_alive`` is low
     - two-flop synchronizer
     - ``rx_link_sync``
   * - mem
     - reference
     - ``phy_restart``
     - two-flop synchronizer in ``sensor_phy_start``
     - ``phy_start.restart_sampler``
   * - reference
     - mem
     - PHY ``ready``
     - two-flop synchronizer in ``link_monitor``
     - ``sensor_monitor.ready_sampler``
   * - reference
     - sensor
     - ``eclk_stop``, ``phy_reset`` to the ECLKSYNCB, the CLKDIVF and the 17 IDDRX2F
     - start-up sequence, changed only with the edge clock stopped and at most once every 4 reference cycles
     - ``sensor.phy.eclk_sync`` (start class, 19 pins)
   * - reference
     - sensor
     - ``ref_rst_n`` to the statistics
     - asynchronous assertion of ``sensor_stat_rst_n``, synchronous release
     - ``sensor_stat_reset``
   * - mem
     - core
     - ``link_up`` (``SENSOR_STATE[0]``)
     - two-flop synchronizer
     - ``link_up_sync``
   * - mem
     - core
     - 4-pixel groups with the frame header and sof, eof, flush
     - ``async_fifo`` (107 bits x 512), Gray pointers
     - ``core_fifo.wr_ptr_sync`` (10 bits) and back ``core_fifo.rd_ptr_sync`` (10 bits), storage in three block RAMs
   * - core
     - eth
     - profiles
     - dual-clock profile buffer, pointer handshake with two-sided reset
     - ``profile_out.stream.buffer.written_sync`` (2 bits) and back ``profile_out.stream.buffer.sent_sync`` (2 bits), positions in 16 block RAMs
   * - core
     - eth
     - profile headers
     - two-entry distributed RAM in the profile buffer, read only while its half is published
     - ``profile_out.stream.mac.drop_now`` (storage class, 55 bits)
   * - core
     - mem, sensor, eth
     - configuration copies
     - ``cdc_bundle`` four-phase handshake, resent when the domain leaves reset
     - ``mem_link``, ``sensor_link`` and ``eth_link``: ``cfg_bundle.dst_data`` and ``cfg_bundle.req_sync`` in the domain, ``cfg_bundle.ack_sync`` back in the core
   * - mem, sensor, eth
     - core
     - the domain holds a configuration copy (``CFG_STATUS``)
     - two-flop synchronizer
     - ``mem_link.held_sync``, ``sensor_link.held_sync``, ``eth_link.held_sync``
   * - mem, sensor, eth
     - core
     - status and counters
     - ``cdc_bundle``
     - ``mem_link``, ``sensor_link`` and ``eth_link``: ``stat_bundle.dst_data`` and ``stat_bundle.req_sync`` in the core, ``stat_bundle.ack_sync`` back in the domain
   * - host
     - core
     - ``HOST_ERRORS`` counters
     - ``cdc_bundle``
     - ``host.counter_bundle.dst_data`` and ``host.counter_bundle.req_sync`` in the core, ``host.counter_bundle.ack_sync`` back in the host domain
   * - host
     - core
     - register requests and responses
     - ``async_fifo`` pair (49 and 40 bits x 4), storage in distributed RAM
     - ``wr_ptr_sync`` (3 bits) and ``g_plain.storage.rd_data`` (storage class) of ``host.request_fifo`` in the core and its ``rd_ptr_sync`` back in the host domain. The same three groups of ``host.response_fifo`` run the other way.
   * - any
     - any
     - reset of the far side of each FIFO and of the profile buffer
     - ``fifo_reset_side`` request, clear and effect levels, two-flop synchronizers
     - ``far_sync`` (3 bits) of ``rd_side`` and ``wr_side`` of ``sensor_fifo``, ``core_fifo``, ``host.request_fifo`` and ``host.response_fifo``, and of ``core_side`` and ``eth_side`` of ``profile_out.stream.buffer``

Gray-coded pointers need more than a bound on each bit. A pointer can step once per
source clock, so the routed delays of its bits must also differ by less than one source
clock period, or the destination can sample a code that was never sent. The routed-delay
check bounds each crossing net against the destination period and the spread of each
Gray bus against the source period.

The write side's full flag is a register. It compares the write pointer after the clock's write
with the read pointer as synchronized at that clock. The read pointer only moves away, so the flag
can clear a clock late but never sets late, and ``wr_ready`` reaches the writer from flops.
