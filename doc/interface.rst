External interface
==================

The prototype is seen from outside through four interfaces. The sensor head sends frames on
18 LVDS pairs, four SDRAM channels hold the frame store, each profile leaves as UDP datagrams
on a gigabit RGMII PHY, and a host reads and writes registers, the trace of core signals
among them, through an FT232H-style USB FIFO. This document gives what is seen at the pins,
in the registers and on the wire, with the outcome wherever two requests can meet on one
register or resource. The sensor-head link format is our assumption about the head, and its
timing is derived, with the assumed figures marked, in the sensor-head link timing budget.

Top-level ports
---------------

All pins belong to ``kinabalu_top``. LVDS inputs are listed by their P side only, and the N
ball of each pair is implied. The pin and bank plan gives every port's ball, bank, I/O standard
and the register in its I/O cell.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_ref_25``
     - in
     - 1
     - 25 MHz board reference for the three PLLs and the power-on delay
   * - ``rst_button_n``
     - in
     - 1
     - push button, resets every domain
   * - ``led``
     - out
     - 4
     - [3] heartbeat, [2] Ethernet link good, [1] sensor link up, [0] live writing waits for a held capture
   * - ``sensor_clk``
     - in
     - 1
     - sensor link clock pair, 240 MHz DDR
   * - ``sensor_frame``
     - in
     - 1
     - sensor link frame pair, one control word per slot
   * - ``sensor_data``
     - in
     - 16
     - sensor link data lanes 0 to 15
   * - ``sdram_<x>_clk``, ``_cke``, ``_cs_n``, ``_ras_n``, ``_cas_n``, ``_we_n``
     - out
     - 1 each
     - SDRAM clock and command, channel x = a, b, c, d
   * - ``sdram_<x>_ba``
     - out
     - 2
     - SDRAM bank address
   * - ``sdram_<x>_addr``
     - out
     - 12
     - SDRAM row and column address
   * - ``sdram_<x>_dqm``
     - out
     - 4
     - SDRAM byte masks
   * - ``sdram_<x>_dq``
     - inout
     - 32
     - SDRAM data
   * - ``eth_txc``
     - out
     - 1
     - RGMII transmit clock, 125 MHz, 90 degrees after the data
   * - ``eth_tx_ctl``
     - out
     - 1
     - RGMII TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
   * - ``eth_txd``
     - out
     - 4
     - RGMII data, low nibble on the rising edge
   * - ``eth_rxc``
     - in
     - 1
     - RGMII receive clock from the PHY (125, 25 or 2.5 MHz)
   * - ``eth_rx_ctl``, ``eth_rxd``
     - in
     - 1, 4
     - RGMII receive control and data, used for the in-band link status only
   * - ``eth_mdc``
     - out
     - 1
     - held low, management is not used
   * - ``eth_mdio``
     - inout
     - 1
     - released (high impedance)
   * - ``eth_phy_rst_n``
     - out
     - 1
     - PHY reset, released after the power-on delay and held low while the button is pressed
   * - ``usb_clk``
     - in
     - 1
     - 60 MHz CLKOUT of the USB FIFO, clocks the host domain
   * - ``usb_data``
     - inout
     - 8
     - FIFO data
   * - ``usb_rxf_n``
     - in
     - 1
     - low while the FIFO holds bytes from the host
   * - ``usb_txe_n``
     - in
     - 1
     - low while the FIFO has room for bytes to the host
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - out
     - 1 each
     - FIFO read strobe, write strobe and output enable
   * - ``usb_siwu_n``
     - out
     - 1
     - held high

Host command protocol
---------------------

USB FIFO signalling
~~~~~~~~~~~~~~~~~~~

All USB FIFO pins are sampled and driven on the rising edge of ``usb_clk`` by registers in their
own I/O cells (pin plan), so the bridge sees ``usb_rxf_n``, ``usb_txe_n`` and the data one clock
after the edge that sampled them. To read, the bridge drives ``usb_oe_n`` low for one clock, then
holds ``usb_rd_n`` low as well, and takes a byte on every edge at which ``usb_rd_n`` and
``usb_rxf_n`` are both low. Both strobes rise at the edge after the first one at which
``usb_rxf_n`` is sampled high, and no byte moves at that edge. The bridge also ends a read when
its byte queue is nearly full, when a response is waiting to be sent, or while its FIFOs are in
reset.

To write, the bridge drives ``usb_data`` and pulls ``usb_wr_n`` low for one clock and high for
the next, so a byte goes out at most every other clock. A byte counts as written at an edge at
which ``usb_wr_n`` and ``usb_txe_n`` are both low. If ``usb_txe_n`` was high at that edge, the
bridge releases the data and sends the same byte again once ``usb_txe_n`` is low. The bridge
never drives ``usb_data`` while ``usb_oe_n`` is low, and at least one clock passes between the
two directions. ``usb_siwu_n`` is never asserted. While the host domain is in reset, the I/O
registers hold ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` high and ``usb_data`` released.

Commands and responses
~~~~~~~~~~~~~~~~~~~~~~

Registers are 32 bits wide and have 16-bit word addresses. A command starts with the sync
byte 0xA5. Multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Command
     - Bytes
   * - read
     - 0xA5, 0x01, address[15:8], address[7:0]
   * - write
     - 0xA5, 0x02, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]

Every command that reaches the register file gets exactly one response of six bytes, and
responses leave in command order.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0x5A
   * - 1
     - status: [7:4] opcode of the command (1 or 2), [3:2] zero, [1] write to a read-only register, ignored (set only for a mapped register, so a write to an unmapped address is answered with status 0x21), [0] address not mapped
   * - 2 to 5
     - data[31:0], big-endian

A read returns the register value. A write returns the value that the register holds after
the write, so a write to a read-only register returns its unchanged value. An unmapped
address returns 0 and a write to it has no effect. For example, writing 0x12345678 to
``ETH_PORTS`` is sent as ``A5 02 00 36 12 34 56 78`` and answered with
``5A 20 12 34 56 78``.

Framing errors and the timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the parser hunts for a command, every byte other than 0xA5 is discarded and counted
in ``HOST_ERRORS.discards``. An opcode other than 0x01 or 0x02 discards the command, is
counted in the same field, and sends the parser back to hunting, starting with the byte
after the bad opcode. Bytes inside a command are never taken as sync bytes, so data may
contain 0xA5.

Once a command has started, each of its bytes must arrive within 60,000 ``usb_clk`` cycles
(1.0 ms) of the one before. Otherwise the partial command is discarded, counted in
``HOST_ERRORS.timeouts``, and the parser hunts again. The timer only runs while the bridge
is willing to read, so it is held while the register file side is in reset. A host that
loses track of its own command stream should therefore wait at least 1 ms before it sends
the next command. The limit is long against the 125 us microframe, in which a command split
across two USB packets can stall, and short against any software retry.

Flow control
~~~~~~~~~~~~

Up to six commands wait in the request FIFO on their way to the register file (four in its
memory and two at its read side), and up to six responses in the response FIFO on their way
back. While a response is waiting for ``usb_txe_n`` the bridge reads no more commands, so a host
that stops reading responses stalls its own commands in the USB FIFO, and no command or response
is lost. Nothing is read from the USB FIFO while the
core or host domain is in reset.

Register map
------------

Access is R (read-only) or RW. Fields narrower than 32 bits are right-aligned, unused bits
read as zero and are ignored on write. Kernel taps are signed 18-bit values, sign-extended
on read, and only bits [17:0] are taken on write. Counters are unsigned and wrap. They start
from zero after a reset of their own domain, except the ``SENSOR_*`` counters, which are
cleared only by the power-on delay (``sensor_stat_rst_n``, also asserted by the reset button) and
keep counting across link losses and sensor resets.

All values are read through the core domain. Status registers are snapshots sent by their
domain, at most 1 us old while that domain runs. While a domain is in reset or
its clock is absent, its snapshot is not refreshed and keeps the last value sent. For example,
``SENSOR_DECODE_ERRORS`` keeps its last value while the sensor clock is gone. ``SENSOR_STATE[0]``
is the exception: it is taken from the link monitor in the mem domain through a two-flop
synchronizer, not from a snapshot, so it follows the link state while the sensor clock is gone.
It shows the same state as ``MEM_STATE[0]``, whose snapshot can lag it by up to 1 us.
After a core reset every snapshot reads 0 until its domain has sent the next one.

Identity and host link
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - R
     - 0x4B4E424C
     - constant
   * - 0x0001
     - ``VERSION``
     - R
     - 0x00010001
     - [31:16] major, [15:0] minor
   * - 0x0002
     - ``CFG_STATUS``
     - R
     - see text
     - [0] mem, [1] sensor, [2] eth domain holds the current configuration, [31] all three
   * - 0x0003
     - ``HOST_ERRORS``
     - R
     - 0
     - [31:16] timeouts, [15:0] discards (host domain counters)
   * - 0x0004
     - ``SCRATCH``
     - RW
     - 0
     - no function, for link tests

Core configuration
~~~~~~~~~~~~~~~~~~

The reset values are the sigma 1.0 kernels of ``CORE_CFG_RESET``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0010 to 0x0013
     - ``G0_0`` to ``G0_3``
     - RW
     - 26152, 15862, 3539, 291
     - smoothing taps 0 to 3, LSB 2^-16
   * - 0x0014 to 0x0016
     - ``G1_1`` to ``G1_3``
     - RW
     - 15927, 7108, 875
     - first-derivative taps 1 to 3
   * - 0x0017 to 0x0019
     - ``G2_1`` to ``G2_3``
     - RW
     - 0, 10977, 2403
     - second-derivative taps 1 to 3, the centre tap is derived
   * - 0x001A
     - ``THRESH``
     - RW
     - 80
     - [15:0] candidate threshold on -r_nn, LSB 2^-4
   * - 0x001B
     - ``NYMIN``
     - RW
     - 0x2000
     - [15:0] minimum \|n_y\|, LSB 2^-15
   * - 0x001C
     - ``RANK_WEIGHT``
     - RW
     - 192
     - [7:0] score per pixel of distance, LSB 2^-4
   * - 0x001D
     - ``PROFILE_FORMAT``
     - RW
     - 0x1
     - [0] 1 sends version 2 profiles with widths (24 datagrams at full size), 0 the version 1
       format of positions only (16 datagrams)

Mem, sensor and Ethernet configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0020
     - ``MEM_MODE``
     - RW
     - 0
     - [1:0] 0 idle, 1 live, 2 capture, 3 replay
   * - 0x0021
     - ``MEM_CAPTURE_COUNT``
     - RW
     - 409
     - [8:0] frames to capture. Bits [31:9] of a write are ignored, and a field value of 0 stores 1
       and one above 409 stores 409. Replay
       plays the frames actually captured (``MEM_STATE[24:16]``), not this count.
   * - 0x0022
     - ``MEM_CONTROL``
     - RW
     - 0x2
     - [0] replay loops, [1] a held capture is protected from live writing
   * - 0x0028
     - ``SENSOR_CONTROL``
     - RW
     - 0x1
     - [0] receiver enabled
   * - 0x0030
     - ``MAC_SRC_HIGH``
     - RW
     - 0x024B
     - [15:0] source MAC bits 47:32
   * - 0x0031
     - ``MAC_SRC_LOW``
     - RW
     - 0x50000001
     - source MAC bits 31:0
   * - 0x0032
     - ``MAC_DST_HIGH``
     - RW
     - 0xFFFF
     - [15:0] destination MAC bits 47:32
   * - 0x0033
     - ``MAC_DST_LOW``
     - RW
     - 0xFFFFFFFF
     - destination MAC bits 31:0
   * - 0x0034
     - ``IP_SRC``
     - RW
     - 0xC0A8010A
     - source IPv4 address (192.168.1.10)
   * - 0x0035
     - ``IP_DST``
     - RW
     - 0xC0A80101
     - destination IPv4 address (192.168.1.1)
   * - 0x0036
     - ``ETH_PORTS``
     - RW
     - 0x138D138D
     - [31:16] UDP source port, [15:0] UDP destination port (5005 each)
   * - 0x0037
     - ``ETH_CONTROL``
     - RW
     - 0x1
     - [0] transmit enabled

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0100
     - ``CORE_FRAMES_IN``
     - R
     - frames started at the core input
   * - 0x0101
     - ``CORE_FRAMES_ABORTED``
     - R
     - [15:0] frames cut off at the core input
   * - 0x0102
     - ``CORE_PROFILES_OUT``
     - R
     - profiles delivered by the core
   * - 0x0103
     - ``CORE_PROFILES_DROPPED``
     - R
     - [15:0] profiles dropped inside the core
   * - 0x0104
     - ``PROFILE_BUFFER_DROPPED``
     - R
     - [15:0] profiles refused by the profile buffer (both halves busy or buffer in reset)
   * - 0x0105
     - ``CORE_STATE``
     - R
     - [0] widths off: a kernel register (``G0_*``, ``G1_*``, ``G2_*``) differs from its reset
       value, so every width is 0
   * - 0x0110
     - ``MEM_STATE``
     - R
     - [0] sensor link up, [1] live writing waits for a held capture, [2] capture held, [5:4] mode taken by the writer at the last frame start, [11:8] SDRAM channels a to d ready, [24:16] frames captured
   * - 0x0111
     - ``MEM_FRAMES_COMMITTED``
     - R
     - frames committed to the ring
   * - 0x0112
     - ``MEM_FRAMES_DROPPED``
     - R
     - [15:0] frames that live would have stored but dropped, frames abandoned by the writer and
       frames aborted toward the core. Frames that live skips by its one-in-four rule are not
       counted. A reset of the core FIFO counts one frame if a frame is open at the FIFO, that is if
       its first group has been written into the FIFO and its last has not.
   * - 0x0113
     - ``MEM_GAPS``
     - R
     - [15:0] gaps in the frame stream. A link loss starts a gap unless a gap is already open, and a gap
       closes at the next frame start the writer sees with the link up. Losses with no frame start
       between them therefore count once. This is the count carried in the ``gaps`` field of the
       frame headers
   * - 0x0114
     - ``MEM_LINK_LOSSES``
     - R
     - [15:0] sensor link losses: every fall of ``link_up`` in the mem domain, whatever the bridge
       is doing (idle, between frames or inside one)
   * - 0x0120
     - ``SENSOR_STATE``
     - R
     - [0] sensor link up (``link_up`` of the link monitor, the same as ``MEM_STATE[0]``). It reads 0
       within 2.1 us of the sensor clock stopping.
   * - 0x0121
     - ``SENSOR_DECODE_ERRORS``
     - R
     - [15:0] decode losses in which the frame-lane word is no control code or a code out of
       sequence. Each decode loss counts once, here or in ``SENSOR_TRAINING_ERRORS``, because the
       decoder stops checking until the sensor reset.
   * - 0x0122
     - ``SENSOR_TRAINING_ERRORS``
     - R
     - [15:0] the other decode losses, caused by a wrong word in a blanking slot
   * - 0x0123
     - ``SENSOR_ALIGNMENTS``
     - R
     - [15:0] completed alignments
   * - 0x0124
     - ``SENSOR_FRAMES_RECEIVED``
     - R
     - [15:0] frames received
   * - 0x0125
     - ``SENSOR_FIFO_OVERFLOWS``
     - R
     - [15:0] frames cut off because the sensor-to-mem FIFO was full (see Sensor FIFO overflow)
   * - 0x0130
     - ``ETH_STATE``
     - R
     - [0] PHY reports a gigabit full-duplex link
   * - 0x0131
     - ``ETH_PROFILES_SENT``
     - R
     - profiles sent in full
   * - 0x0132
     - ``ETH_PROFILES_DROPPED``
     - R
     - [15:0] profiles dropped by the transmitter

The trace registers at 0x0200 to 0x021F are listed under Trace below. Every other address
is unmapped.

``MEM_GAPS`` and ``MEM_LINK_LOSSES`` both start at 0 after a mem reset and wrap at 16 bits. They
differ when the link drops more than once without a frame start in between. For example, the link
drops, returns, and drops again before the head sends a frame start, then frames run and the link
drops once more inside a frame: ``MEM_LINK_LOSSES`` reads 3 and ``MEM_GAPS`` reads 2. The first
frame committed after the second loss carries ``gaps`` 1 and ``flags[0]`` set, and the first one
after the third loss carries ``gaps`` 2 and ``flags[0]`` set. A frame start counts only when it
reaches the writer with ``link_up`` high, whether or not the frame is stored.

Configuration delivery
----------------------

The register file in the core domain holds the only writable copy of every setting. The
core reads its registers directly. The mem, sensor and eth domains each keep their own copy,
which is sent to them in full whenever it differs from the copy last sent, after a core
reset, and whenever the domain reports that it holds no copy. A domain holds no copy from
its own reset until the first transfer after it arrives, and during that time it runs with
the reset values. A transfer that cannot complete because its domain is in reset, or has
lost its clock, stays pending and completes when the domain leaves reset.

``CFG_STATUS`` bit n reads 1 only while domain n holds exactly the register values. It reads
0 from the clock after a write to one of that domain's registers until the new copy has been
acknowledged, which takes at most about 20 core clocks when the domain is running, and for
as long as the domain is in reset. A host that needs to know that a setting has arrived writes it and
then polls ``CFG_STATUS`` until the bit is set again. For example, with no sensor head
connected the sensor domain is held in reset, so ``CFG_STATUS`` reads 0x00000005 whatever
the host writes, and 0x80000007 a few microseconds after a head's clock starts.

When a setting takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Used from
   * - ``G0_*``, ``G1_*``, ``G2_*``
     - two core clocks after the write, also inside a frame, so the frame in progress mixes old and new taps
   * - ``THRESH``, ``NYMIN``
     - latched when the front outputs the first pixel of a frame (row 0, columns 0 to 3) and held
       for the whole frame. That is about three rows after the frame's first group enters the
       core (1,536 core clocks at full width, plus the front pipeline), so a write in those first
       rows still applies to the frame.
   * - ``RANK_WEIGHT``, ``PROFILE_FORMAT``
     - latched when the solver starts reading a frame's lists and held for the whole profile, so
       every profile is sent whole in one format
   * - ``MEM_*``
     - the next frame start on the writer side and the next slot picked on the reader side, as
       given in the specification, section Capture and replay bridge. A mode other than capture
       ends a capture run a few mem clocks after the write, without waiting for a frame start, so
       a later change back to capture starts a new capture at slot 0
   * - ``SENSOR_CONTROL``
     - delivery to the sensor domain
   * - ``MAC_*``, ``IP_*``, ``ETH_PORTS``, ``ETH_CONTROL``
     - the next profile that starts transmission

Each write is delivered on its own, so a field split over two registers (a MAC address) can
reach the eth domain half written. A profile that starts between the two writes then goes
to the mixed address. To change an address without that, clear ``ETH_CONTROL`` first and set
it again afterwards, which drops the profiles in between.

Profile datagrams
-----------------

Each profile of COLS columns leaves as UDP datagrams, one Ethernet II frame each. In version 2
(``PROFILE_FORMAT[0]`` set, the reset value) there are COLS/128 position datagrams and then
COLS/256 width datagrams, 24 at full size. In version 1 there are only the COLS/128 position
datagrams. Position datagram d carries columns 128d to 128d+127. Width datagram d, from COLS/128
onward, carries columns 256k to 256k+255 with k = d - COLS/128. The datagrams of one profile leave
in index order, and profiles leave in the order the core finished them.

Frame layout
~~~~~~~~~~~~

Offsets count from the first byte of the destination MAC. All fields are big-endian except
the FCS.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
     - Value
   * - 0
     - 6
     - destination MAC
     - ``MAC_DST_*``
   * - 6
     - 6
     - source MAC
     - ``MAC_SRC_*``
   * - 12
     - 2
     - ethertype
     - 0x0800
   * - 14
     - 2
     - version, IHL, DSCP, ECN
     - 0x4500
   * - 16
     - 2
     - total length
     - 1068
   * - 18
     - 2
     - identification
     - datagram counter, see below
   * - 20
     - 2
     - flags, fragment offset
     - 0x4000 (DF)
   * - 22
     - 2
     - TTL, protocol
     - 64, 17
   * - 24
     - 2
     - header checksum
     - ones' complement of the header sum
   * - 26
     - 4
     - source IP
     - ``IP_SRC``
   * - 30
     - 4
     - destination IP
     - ``IP_DST``
   * - 34
     - 2
     - UDP source port
     - ``ETH_PORTS[31:16]``
   * - 36
     - 2
     - UDP destination port
     - ``ETH_PORTS[15:0]``
   * - 38
     - 2
     - UDP length
     - 1048
   * - 40
     - 2
     - UDP checksum
     - 0 (unused)
   * - 42
     - 1040
     - UDP payload
     - see below
   * - 1082
     - 4
     - FCS
     - CRC-32 of bytes 0 to 1081, least significant byte first

The frame is 1,086 bytes. On the wire it follows seven 0x55 bytes and the delimiter 0xD5,
and frames are separated by exactly 12 idle byte times within a profile and at least 12
otherwise. A datagram therefore takes 1,106 byte times (8.85 us), and a full profile 212.4 us in
version 2 or 141.6 us in version 1.

The identification field starts at 0 after an eth reset and goes up by one for every
datagram that completes on the wire. A frame cut off by a reset does not advance it.

Payload
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
     - Value
   * - 0
     - 2
     - magic
     - 0x4B50
   * - 2
     - 1
     - version
     - 2, or 1 in the version 1 format
   * - 3
     - 1
     - mode
     - frame header mode, zero-extended
   * - 4
     - 4
     - seq
     - frame sequence number
   * - 8
     - 2
     - gaps
     - gap count of the frame
   * - 10
     - 1
     - flags
     - frame header flags, zero-extended ([0] a link loss happened since the previous committed
       frame, [1] a frame that live would have stored was dropped, or a frame was abandoned, since
       the previous committed frame. Frames that live skips by its one-in-four rule set no flag.)
   * - 11
     - 1
     - index
     - datagram index d
   * - 12
     - 2
     - first_column
     - 128d in a position datagram, 256(d - COLS/128) in a width datagram
   * - 14
     - 2
     - column_count
     - 128 in a position datagram, 256 in a width datagram
   * - 16
     - 1024
     - positions or widths
     - position datagram: per column, the four positions in rank order, each s16 with LSB 2^-8 of
       a row, 0x8000 empty. Width datagram: per column, the four widths in rank order, each u8 with
       LSB 1/16 px, 0 not measured (and for every empty entry), 255 for 15.94 px or more

For example, the first payload bytes of datagram 2 of frame 7 in live mode without a gap are
``4B 50 02 01 00 00 00 07 00 00 00 02 01 00 00 80``, and those of datagram 17 of the same frame
``4B 50 02 01 00 00 00 07 00 00 00 11 01 00 01 00``. The width of rank r of column x is byte
16 + 4(x - first_column) + r of its width datagram. The specification, section Line width, defines
the width and the cases that give 0.

Link and drops
~~~~~~~~~~~~~~

The transmitter sends only while the PHY reports a gigabit full-duplex link. Between
received frames the PHY signals its state on RXD, and the link is taken as good after eight
consecutive ``eth_rxc`` cycles report link up, 1000 Mb/s and full duplex. It is taken as
down on the first cycle that reports otherwise, and while the receive domain is in reset,
which is the case while ``eth_rxc`` is absent. ``ETH_STATE`` shows the result.

.. list-table::
   :header-rows: 1

   * - Case
     - What leaves
     - Counted in
   * - first output pixel of a frame finds both list banks of the core busy
     - nothing of that profile
     - ``CORE_PROFILES_DROPPED``
   * - first column of a profile arrives while both buffer halves are busy or the buffer is in reset
     - nothing of that profile
     - ``PROFILE_BUFFER_DROPPED``
   * - link not good, or ``ETH_CONTROL[0]`` clear, when the profile would start
     - nothing of that profile
     - ``ETH_PROFILES_DROPPED``
   * - link lost during a profile
     - the datagram on the wire completes, the rest are not sent
     - ``ETH_PROFILES_DROPPED``
   * - profile sent in full
     - all datagrams
     - ``ETH_PROFILES_SENT``

The buffer holds two profiles, one being sent and one waiting. A profile takes 212.4 us to
send, far less than the 1,192 us in which the core produces the next, so at the core's rate
the buffer never refuses a profile.

The core itself drops profiles when frames follow each other too closely. The solver reads
a frame's lists in 8 x COLS core clocks, and a list bank is busy from the frame's last output
pixel until the solver has read it. A frame cut off at the core leaves its bank free. Two banks
alternate, so every frame is kept when
each period between frame starts at the core is at least 8 x COLS + 17 clocks. Back-to-back
frames lose profiles at 8 x COLS + 15 clocks or fewer, and at 8 x COLS + 16 the phase of the
solver's divided clock decides, as the specification derives in section Short frames. A frame
takes ROWS x COLS/4 clocks at the core input, so back-to-back frames of 32 rows or fewer lose
profiles by design. For example, at COLS 2,048 a 32-row frame takes 16,384 clocks, exactly the
solver's time, so a run of them drops profiles, while 33 rows (16,896 clocks) leave 495 clocks
to spare. A full-size frame takes 65,536 clocks against the solver's 16,384, a margin of more
than 49,000 clocks.

Latency
~~~~~~~

In live mode the last datagram of a profile leaves within 2 ms of the last pixel of its frame on
the sensor link. The specification derives at most 1,746.4 us in version 2 and 1,675.6 us in
version 1 (Live latency). The full-size test measured 1,665.3 to 1,665.4 us on the version 1 RTL
of a598a28. Every live frame is picked into an
empty reader, because the core finishes a frame well before the next stored one commits. The
reader then holds the frame's first group back until each channel's receive queue has been full
of read words once, so that the core input has no gap after it. The wait is a few tens of mem
clocks and adds about 0.1 us. In replay the reader already holds the next slot, and only a frame
picked while it holds nothing waits (the first one after a mode change or a core reset).

Trace
-----

The trace records 256 bits of core signals (the probe) on every core clock into a ring of
2,048 samples in the core domain. The ring is one ``gen_sram_1r1w`` of 2,048 x 256 bits,
which the FPGA build places in 29 block RAMs of 2,048 x 9 bits. It is armed, triggered and
read through registers 0x0200 to 0x021F, and its data reaches the host through the same
request and response FIFOs as every other register.

The architecture plan read the trace from the host domain through a dual-clock trace SRAM
with its own handshake. We read it through the register file instead. That removes one
crossing and the two-sided reset that it would need, and it costs nothing in practice,
because the USB link limits the readout either way.

Capture
~~~~~~~

A write of ``TRACE_CONTROL`` with the arm bit set starts a capture. From the next clock on,
one sample is written per core clock, starting at address 0 and wrapping after 2047. The
first sample that meets an enabled condition is the trigger sample, and its address is the
write pointer at the trigger. The conditions are:

* pattern, when ``TRACE_TRIGGER[0]`` is set and ``(probe[63:0] & mask) == (value & mask)``,
  with the mask and value from ``TRACE_MASK_*`` and ``TRACE_VALUE_*``
* event k, when ``TRACE_TRIGGER[8+k]`` is set and ``events[k]`` is high in the same clock as
  the sample
* force, when ``TRACE_CONTROL`` is written with the force bit set while the trace is armed.
  The sample written in the clock that applies the write becomes the trigger sample.

After the trigger sample, exactly P more samples are written, P being ``TRACE_POST_COUNT``
as it was at the arm, and the capture stops (done). The record then holds the trigger sample,
the P samples after it and up to 2047 - P samples before it. If the trigger comes sooner
than that after the arm, the record keeps every sample since the arm and starts at address
0. ``TRACE_RECORD`` gives the address of the oldest sample and the number of samples.

For example, with the reset value P = 1024 and a trigger at address 1500 long after the
arm, the record has 1,023 samples before the trigger, starts at address 477, ends at
address 476 (1500 + 1024 - 2048) and holds 2,048 samples. With P = 100 and a trigger 300
samples after the arm, the record starts at 0, the trigger sample is at 300 and the record
holds 401 samples.

Every field of a sample is taken in the same core clock, so the record shows the signals as
they are in the core, and the pipeline delays between units appear as offsets between
fields. The probe and the events pass through the same two register stages before the ring,
so an event is always seen with the probe of its own clock.

Readout
~~~~~~~

The host writes the oldest address to ``TRACE_INDEX`` and then reads ``TRACE_DATA_0`` to
``TRACE_DATA_7`` once per sample. ``TRACE_DATA_w`` holds probe bits [32w+31:32w], and the
read of ``TRACE_DATA_7`` moves ``TRACE_INDEX`` on to the next address (2047 wraps to 0). A
record is therefore read with one index write and eight reads per sample. The ring is read only
while no capture runs. During a capture the data windows keep the sample that was selected
when it started, and they follow ``TRACE_INDEX`` again once it is done or stopped. The ring
contents are undefined after power-up until the first capture.

A full record is 16,384 reads. Each read is 10 bytes on the USB FIFO, 4 for the command and
6 for the response, 163,840 bytes in all. With the reads streamed, the bridge takes
19 ``usb_clk`` cycles (317 ns) per read, because it writes a response byte every other clock
(the flags come through the I/O-cell registers a clock late), and the full record takes 5.2 ms
(5,188 us in ``tb_top_trace_event``). This assumes that the USB side keeps up, and a slower
host link stretches the readout in proportion. A host that waits for each response before it
sends the next read pays a USB round trip per read instead, about 2 s for a record at one
125 us microframe per read. The host software should therefore stream its reads.

Trace registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0200
     - ``TRACE_CONTROL``
     - RW
     - 0
     - [0] arm, [1] force a trigger, [2] stop. The bits act on the write and read as 0.
   * - 0x0201
     - ``TRACE_STATUS``
     - R
     - 0
     - [0] armed (capture running), [1] triggered (still set when done), [2] done, [3] forced trigger, [4] pattern met at the trigger, [15:8] enabled events high at the trigger, [26:16] write pointer at the trigger
   * - 0x0202
     - ``TRACE_RECORD``
     - R
     - 0
     - [10:0] address of the oldest sample, [27:16] samples in the record (1 to 2048). Reads 0 unless done.
   * - 0x0203
     - ``TRACE_POST_COUNT``
     - RW
     - 1024
     - [10:0] samples written after the trigger sample, taken at the arm
   * - 0x0204
     - ``TRACE_TRIGGER``
     - RW
     - 0
     - [0] pattern trigger enabled, [15:8] event k enabled by bit 8+k
   * - 0x0208, 0x0209
     - ``TRACE_MASK_LOW``, ``TRACE_MASK_HIGH``
     - RW
     - 0
     - pattern mask for probe bits [31:0] and [63:32]
   * - 0x020A, 0x020B
     - ``TRACE_VALUE_LOW``, ``TRACE_VALUE_HIGH``
     - RW
     - 0
     - pattern value for probe bits [31:0] and [63:32]
   * - 0x0210
     - ``TRACE_INDEX``
     - RW
     - 0
     - [10:0] ring address shown in the data windows
   * - 0x0218 to 0x021F
     - ``TRACE_DATA_0`` to ``TRACE_DATA_7``
     - R
     - undefined
     - probe bits [32w+31:32w] of the sample at ``TRACE_INDEX``

The other addresses from 0x0200 to 0x02FF are unmapped. For example, to trigger when the
Hessian front outputs row 64 of group 256 (columns 1024 to 1027), the host writes
0xFFF00040 to ``TRACE_MASK_LOW``, 0x0000000F to ``TRACE_MASK_HIGH``, 0x04000040 to
``TRACE_VALUE_LOW``, 0x00000008 to ``TRACE_VALUE_HIGH`` and 0x1 to ``TRACE_TRIGGER``, and
then 0x1 to ``TRACE_CONTROL``.

Probe layout
~~~~~~~~~~~~

The probe and the events are wired at the top level. The low 64 bits hold the flags,
positions and a frame counter, so that the pattern trigger can select on any of them. Names
are those of the core's unit boundaries, and ``core_in`` is the group at the read side of the
mem-to-core FIFO. The candidate flags come from the peak lanes' merge stage and lag the
``h_*`` fields of the same pixels by the lanes' pipeline depth.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - ``core_in_valid``
   * - [1]
     - ``core_in_ready``
   * - [2], [3], [4]
     - ``core_in.sof``, ``core_in.eof``, ``core_in.flush``
   * - [5]
     - ``core_in_reset``
   * - [6], [7], [8], [9]
     - ``h_valid``, ``h_first``, ``h_last``, ``h_abort``
   * - [10], [11], [12]
     - ``prof_valid``, ``prof_first``, ``prof_last``
   * - [13]
     - ``frame_dropped`` (a profile dropped inside the core)
   * - [19:16]
     - peak-lane candidate flags, bit 16 + j for lane j
   * - [26:20]
     - ``h_row``
   * - [35:27]
     - ``h_group``
   * - [46:36]
     - ``prof_column``
   * - [63:48]
     - ``frames_in[15:0]``
   * - [103:64]
     - ``core_in.pixels``, pixel j at [10j+73:10j+64]
   * - [121:104]
     - ``h_rn[0]``
   * - [139:122]
     - ``h_lam[0]``
   * - [156:140]
     - ``h_ny[0]``
   * - [223:160]
     - ``prof_positions``, rank r at [16r+175:16r+160]
   * - [255:224]
     - ``prof_widths``, rank r at [8r+231:8r+224]

Bits 15:14, 47 and 159:157 are zero.

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
   * - 0
     - a frame start taken at the core input (``core_in_valid``, ``core_in_ready`` and ``core_in.sof``)
   * - 1
     - ``h_abort``
   * - 2
     - ``core_in_reset``
   * - 3
     - first profile column (``prof_valid`` and ``prof_first``)
   * - 4
     - last profile column (``prof_valid`` and ``prof_last``)
   * - 5
     - ``frame_dropped``
   * - 6
     - first front output of a frame (``h_valid`` and ``h_first``)
   * - 7
     - any peak-lane candidate flag

Sensor FIFO overflow
--------------------

The sensor-to-mem FIFO holds 64 groups of 16 pixels in its memory and two more at its read side.
The receiver cannot wait for it, so a group that arrives while the FIFO is full is lost, and the
frame it belongs to is cut off:

- the remaining groups of that frame are discarded up to the next frame start,
- one abort group is written into the FIFO at the first clock in which it has room,
- if the next frame start arrives while that abort is still waiting and the FIFO has room, the
  frame start is written instead and the abort is dropped, because the bridge also cuts an open
  frame on a frame start,
- a frame start that arrives at a full FIFO is lost too, and its frame is cut off in the same way.

The bridge abandons the open slot on the abort or on the new frame start and counts the frame in
``MEM_FRAMES_DROPPED``. A cut-off frame is never committed and gives no profile. The next frame
whose groups all fit arrives whole. ``SENSOR_FIFO_OVERFLOWS`` counts up by exactly one for each
frame cut off this way, whichever of its groups was lost first. Groups refused while the FIFO is
in reset (a link loss or a mem reset) are lost with the reset and not counted.

For example, if the FIFO is full when group 100 of frame 7 arrives, groups 100 to 16,383 of
frame 7 are discarded, an abort follows as soon as a place is free, ``MEM_FRAMES_DROPPED`` and
``SENSOR_FIFO_OVERFLOWS`` each go up by one, and frame 8 is received whole if it fits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host write against a hardware update of one register
     - cannot happen, because no register is written by both. Configuration registers are written only by the host and status registers only by hardware. A host write to a status register is ignored and flagged in the response. ``TRACE_INDEX`` is advanced by hardware only on a host read of ``TRACE_DATA_7``, and host commands run one at a time.
   * - host read against a status update
     - the read returns the snapshot before or after the update, never a mix of the two
   * - two host commands
     - executed strictly in the order their sync bytes arrived, one at a time
   * - host write against a delivery in flight to the same domain
     - the in-flight copy completes first and the newer copy follows, so the domain ends with the last value written and may see the earlier one for a few clocks
   * - mode change against a frame in flight
     - the new mode applies at the next frame boundary on each side of the bridge, and ``MEM_STATE[5:4]`` shows the mode that the writer took at its last frame start
   * - ``MEM_CAPTURE_COUNT`` written during a capture run
     - the count is compared with the frames stored in this run at every frame start, so a count at or below that number ends the run at the next frame start. A count raised after such a frame start stores nothing more until ``MEM_MODE`` leaves capture and comes back, which starts a new capture at slot 0.
   * - core reset against a frame crossing the mem-to-core FIFO, or against a profile being sent
     - as given for the core under Reset of one domain alone
   * - host reset against a USB FIFO transfer
     - the strobes rise and ``usb_data`` is released at once (USB FIFO signalling). Bytes already taken from the USB FIFO, the partial command and any response not yet written are lost, and bytes not yet read stay in the USB FIFO.
   * - change into capture while the reader holds a slot
     - the change waits until the reader releases its slot, so the captured frames are consecutive
   * - live writer against the slot the reader holds
     - the writer never writes that slot. The incoming frame is dropped and counted in ``MEM_FRAMES_DROPPED``.
   * - live writing against a held capture
     - a held capture is never overwritten. With up to 405 captured frames live writing uses the four slots after them, otherwise it waits with ``MEM_STATE[1]`` set until the capture is released.
   * - new profile against both buffer halves busy
     - the new profile is dropped whole, the profiles already in the buffer are sent unchanged
   * - Ethernet settings written during a profile
     - the profile in transmission keeps the settings it started with
   * - core writer against the eth reader on one buffer half
     - cannot happen. The core writes only a free half and the transmitter reads only a published one.
   * - trace arm while a capture runs, triggered or not
     - the capture restarts at address 0 with the status cleared, and the samples of the abandoned capture are lost
   * - trace arm while done
     - a new capture starts and overwrites the record
   * - trace force while not armed (idle, triggered or done)
     - ignored
   * - trace arm and force in one write
     - the capture starts and its first sample (address 0) is the trigger sample
   * - trace stop in any state, also with arm or force in the same write
     - the trace goes idle, since stop wins over arm and force. The record is lost, and ``TRACE_STATUS`` and ``TRACE_RECORD`` read 0.
   * - trace force in the same clock as a pattern or event
     - one trigger, and ``TRACE_STATUS`` shows every cause that was met
   * - ``TRACE_POST_COUNT`` written during a capture
     - used from the next arm
   * - ``TRACE_TRIGGER``, ``TRACE_MASK_*`` or ``TRACE_VALUE_*`` written during a capture
     - used for the samples from two core clocks after the write. Because a pattern is written in four registers, the host sets it before the arm to avoid a trigger on a half-written pattern.
   * - ``TRACE_INDEX`` written, or ``TRACE_DATA_7`` read, during a capture
     - the index changes and the capture is not touched. The data windows show the new index once the capture is done or stopped.
   * - trace readout against trace capture
     - cannot meet, because the ring is read only while it is not being written

Reset of one domain alone
-------------------------

Every crossing between two domains has a two-sided reset. A reset of either side empties it,
and neither side transfers until both have left reset.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Seen from outside
   * - sensor
     - the alignment and the frame being received are lost. If the link was up, the bridge takes
       the reset as a link loss, abandons the open slot and counts it in ``MEM_LINK_LOSSES``, and
       in ``MEM_GAPS`` unless a gap is already open. The receiver aligns again (16 us at least, 108 us at most with frames
       running) and traffic resumes at the next frame start after that. The ``SENSOR_*`` counters
       are kept. ``CFG_STATUS[1]`` reads 0 until the sensor copy of the configuration is back.
   * - mem
     - the ring, any capture, the SDRAM contents (refresh stops for the 200 us power-up wait) and
       the ``MEM_*`` counters are lost, and frame sequence numbers restart at 0. The mem domain
       runs idle until its copy of the configuration arrives, and the mode in ``MEM_MODE`` applies
       again at the first frame start after the channels are ready, 200 us after the reset. A
       replay then has nothing to play. The core drops the frame it is receiving and flushes the
       last whole frame, whose profile still leaves.

       The sensor link monitor runs on ``mem_clk`` and restarts with it, so the sensor domain is
       held in reset until four clock-toggle edges arrive and the PHY has started again, and then
       realigns, within the 200 us wait and without counting a link loss. The host and PHY receive
       clock monitors run on the board reference clock and are not reset, so the host, eth and eth
       receive domains carry on: a host command in progress completes, ``eth_rx_rst_n`` stays
       high at every link speed and ``ETH_PROFILES_DROPPED`` does not change.
   * - core
     - every register returns to its reset value, because the register file is in the core
       domain. ``MEM_MODE`` goes back to idle, so live or replay stops until the host writes
       ``MEM_MODE`` again, and any other setting that differed from its reset value must be
       written again too. Every domain receives the reset copy of its configuration. The
       ``CORE_*`` counters and ``PROFILE_BUFFER_DROPPED`` restart from 0, and the other status
       registers read 0 until their domain sends its next snapshot.

       Commands and responses in flight are lost without a response. The frames in the core and
       the profiles in the buffer are lost. The bridge aborts the frame it is sending to the core.
       It drops that frame if its first group is already in the mem-to-core FIFO, and otherwise
       gives the slot back to the ring as if it had not been picked. ``MEM_FRAMES_DROPPED`` counts
       one frame if a frame is open at the FIFO. That can be the frame before the one being sent,
       when its last groups were still on their way to the FIFO.

       A datagram on the wire sends one more byte and then ends with a byte carrying TX_ER, so
       the receiver discards it. A profile that is in the 12 idle bytes before one of its
       datagrams, its first included, sends nothing more. Either profile is counted once in
       ``ETH_PROFILES_DROPPED``. The trace goes idle with its reset settings and its record is
       lost. A held capture stays in the SDRAM and can be replayed once ``MEM_MODE`` is set
       again. The first profile after the reset is ranked on strength alone.
   * - eth
     - the frame on the wire stops at once without a valid FCS, profiles in the buffer are lost,
       the eth counters and the IP identification return to 0, and the eth copy of the
       configuration is resent. A profile whose first column arrives while the buffer is in
       reset is dropped and counted in ``PROFILE_BUFFER_DROPPED``.
   * - eth receive
     - the link is taken as down. A datagram already on the wire completes, the rest of its
       profile is dropped, and whole profiles are dropped until the link is good again, all
       counted in ``ETH_PROFILES_DROPPED``.
   * - host
     - a partial command and the commands and responses in the bridge are lost, and
       ``HOST_ERRORS`` returns to 0. The registers keep their values. The next command is taken
       as soon as the reset ends.
