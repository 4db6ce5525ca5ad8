Sensor link receiver
====================

The receiver (``sensor_rx``) takes the 18 LVDS pairs of the sensor-head link and delivers
16-pixel groups in the sensor domain, one group for each data slot of a frame. A monitor in the
mem domain (``link_monitor``) watches the sensor clock and the receiver's link flags and resets the
sensor domain when the link is lost. The receiver aligns itself after every reset, so a reset is
also how we recover from any link fault.

The link as assumed
-------------------

The link format below is our assumption about the sensor head. It is not taken from a head
datasheet, and it is marked as assumed in the interface budget.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Assumed value
   * - Pairs
     - clock pair, frame pair, data lanes 0 to 15
   * - Clock
     - 240 MHz, one data bit on each edge, so 480 Mb/s per lane
   * - Word
     - 10 bits, MSB first, one word per slot (20.83 ns, 48 Mslot/s)
   * - Row
     - COLS/16 data slots, then 16 blanking slots (144 slots, 3.0 us at COLS = 2048)
   * - Data slot i
     - lane k carries pixel 16i + k of the row
   * - Frame lane
     - CTRL_SOF on data slot 0 of row 0, CTRL_SOL on data slot 0 of the other rows, CTRL_EOF on
       the last data slot of the last row, CTRL_DATA on other data slots, CTRL_BLANK elsewhere
   * - Blanking slot
     - every data lane sends LINK_TRAINING_WORD (10'h3E0). CTRL_BLANK has the same value.
   * - Between frames
     - whole blanking rows, so a full frame takes 384 us and the head reaches 2,600 frames/s
   * - Skew
     - each lane arrives with its own static offset, up to 10 bit periods (20.8 ns) either side
       of the frame lane
   * - Head start-up
     - after its clock starts, a head sends only training words for 150 us to 215 us

The last two lines are the limits the receiver depends on. The skew limit comes from the deskew
lines, which reach two slots either way and so cover 10 bit periods at any word boundary. The start-up window comes from the recovery budget below.

Structure
---------

The clock pair enters on PCLKT7_0 and drives ECLKSYNCB, which gives the 240 MHz edge clock. CLKDIVF
divides it by two into ``sensor_clk`` (120 MHz), the clock of the whole sensor domain. Each of the
17 word lanes goes through a DELAYF in user-defined mode and an IDDRX2F, which hands over four bits
on every ``sensor_clk`` edge. ALIGNWD stays low on every primitive because the word boundary is
found in the fabric.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Block
     - Job
   * - ``sensor_phy``
     - ECLKSYNCB, CLKDIVF, 17 DELAYF and 17 IDDRX2F
   * - ``sensor_gearbox`` (x17)
     - keeps the last 29 bits, cuts two 10-bit words every five clocks at the lane's boundary
       (0 to 9) and reports at which boundary a clean training pair sits
   * - ``sensor_deskew``
     - five-slot delay line per lane. The frame lane is read at slot 2 and each data lane at
       its own slot (0 to 4).
   * - ``sensor_aligner``
     - delay search, word alignment and slot alignment
   * - ``sensor_decoder``
     - frame-lane sequence check, training check and group output
   * - ``sensor_link``
     - everything behind the PHY, also the clock-alive toggle and the statistics

Slots come out of the gearboxes on two fixed phases of a five-clock cycle (2.5 clocks a slot), the
same phases for every lane, so all lanes share one slot strobe.

Alignment
---------

Alignment starts whenever the sensor domain leaves reset with ``cfg.rx_enable`` set. It works on
training words only, so it runs equally on a head that is still in its start-up training and on a
head that is sending frames. In the second case only the 16 blanking slots of each row are usable.

Delay search
~~~~~~~~~~~~

All 17 lanes step their taps together. At every point a lane reads the boundary at which its
history holds two training words in a row. Data lanes only count a reading while the frame lane
also reads training, so a pixel pattern that happens to look like training is ignored. A reading
is accepted after four equal readings in a row (eight slots). If no such run appears within 440
clocks (one row plus one blanking period), the lane is unstable at that point.

As the tap grows, the boundary reading stays the same inside an eye and changes at a data edge.
We look for the first change:

#. Coarse pass: taps 0, 16, ..., 112. The reading at tap 0 is the reference. The first point that
   differs (or is unstable) puts the edge inside the 16 taps before it. An unstable reference
   puts the edge at tap 0.
#. Fine pass: that interval is walked in 2-tap steps, per lane, and the first step that differs
   from the reference is the edge.
#. The lane is parked 42 taps (half a bit at 25 ps a tap) past the edge, or 42 taps before it if
   that would pass tap 127. A lane with no edge over 112 taps is parked at tap 64.

Taps move by one every four clocks, DIRECTION being set a clock ahead of the MOVE pulse. After each
move the aligner waits 24 clocks before it reads, so that the history holds only bits taken at the
new tap.

Word alignment
~~~~~~~~~~~~~~

The boundary read at the parked tap becomes the lane's word boundary. Because all ten rotations of
10'h3E0 are distinct, that reading is unique. Every lane must give a stable reading here, or the
search starts over.

Slot alignment
~~~~~~~~~~~~~~

The head sends all lanes slot-aligned, but after word alignment a lane can still be a whole slot
or two early or late. For each data lane we keep five candidate delays. In every slot where the
frame lane shows CTRL_BLANK, a candidate survives only if that lane shows the training word at that
delay. When a blanking run has been seen from its first slot to its end and every lane has exactly
one candidate left, the delays are taken and the link is up. A pixel equal to 10'h3E0 next to the
blanking can keep two candidates alive for one row, in which case the next run decides. Eight runs
without a decision, a lane with no candidate left, or a frame word that is not a control code
restart the search.

Note that the slot search needs a data row, because during pure training every delay looks the
same. A head that is only training therefore brings the link up at the end of its first data row.

Timing
~~~~~~

With frames running, every point can take a whole row, which gives the worst case:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Clocks
     - Time
   * - 16 readings (8 coarse, 7 fine, 1 word), each 24 + 440 clocks
     - 7,424
     - 61.9 us
   * - Tap moves, at most 300 steps of 4 clocks
     - 1,200
     - 10.0 us
   * - Delay search and word alignment
     - 8,624
     - 71.9 us
   * - Slot alignment, at most one row
     - 360
     - 3.0 us
   * - Total
     - 8,984
     - 74.9 us

The delay search and word alignment are capped at 12,000 clocks (100 us). Past the cap the attempt
fails and the search starts over, and it retries until it succeeds.

Decoding
--------

Once aligned, the decoder follows the frame lane slot by slot. It waits for CTRL_SOF, then expects
CTRL_DATA up to the last data slot of each row, exactly 16 CTRL_BLANK slots, CTRL_SOL on the next
row, and CTRL_EOF on the last data slot of row ROWS-1. Between frames any of the five codes is
accepted, so the decoder can start in the middle of a frame and skip to the next CTRL_SOF.

Each data slot of a frame gives one group (``sensor_group_t``). Lane k of the slot goes to pixel k.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Set on
   * - ``sof``
     - the group of data slot 0, row 0
   * - ``eol``
     - the last group of every row
   * - ``eof``
     - the last group of the frame, which also has ``eol``
   * - ``abort``
     - a group without pixel meaning that closes a frame cut off by an error

The training check runs in every blanking slot while aligned, including the blanking rows between
frames. Every data lane must show 10'h3E0 there. This is how we find a lost data pair, because
pixel words cannot be checked.

The last group of a frame is held back until the 16 blanking slots after the last row have passed
the training check, so it leaves 16 slots (333 ns) after its slot. If that check fails, an abort
group goes out instead, and the frame is never committed downstream.

Link loss
---------

The receiver knows two kinds of loss. A lost clock stops the sensor domain, so only the mem domain
can see it. A decode loss (a word that is not a control code, a code out of sequence, or a failed
training check) happens with the clock still running and is seen by the decoder.

On a decode loss the decoder emits one abort group if a frame is open, raises ``link_fault`` and
drops ``link_ok``. It then sends nothing until the sensor domain is reset. A frame cut off this way
gives exactly one abort group and no later group of that frame.

``link_monitor`` runs on ``mem_clk`` and reads ``clk_toggle``, ``link_ok`` and ``link_fault`` through
two-flop synchronizers. Its rules are:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Result
   * - No ``clk_toggle`` edge for 267 clocks (2 us)
     - clock lost, ``sensor_hold`` held high
   * - Four edges in a row while lost, each within 2 us
     - clock back, ``sensor_hold`` released
   * - ``link_fault`` rises while the clock is alive
     - ``sensor_hold`` pulsed for 16 clocks (120 ns)
   * - Clock alive, no pulse, ``link_ok`` high, ``link_fault`` low
     - ``link_up`` high
   * - ``link_up`` falls
     - one-clock ``link_loss`` pulse, ``losses`` incremented (wraps at 16 bits)

``clk_toggle`` toggles every 16 ``sensor_clk`` cycles, so a running clock gives an edge every 133 ns
and the 2 us limit is 15 missing edges. The fault pulse is edge-triggered, so a fault that stays up
pulses the reset only once. The top level drives the sensor domain reset and the sensor side of the
sensor-to-mem FIFO from ``sensor_hold``, asserted asynchronously and released on ``sensor_clk``.

After the reset the receiver runs the full delay search again, whatever the cause, because a
swapped head needs new taps and new word boundaries. The search finds training words in the
blanking slots if frames are running.

Note that a lost clock leaves no abort group, because the sensor domain has no clock to send it.
The bridge must drop its open frame on ``link_loss`` in both cases. On a decode loss the abort group
and the FIFO reset race, and the abort group may be flushed before the bridge reads it. Either way
the open frame never gets its ``eof``.

Recovery budget
---------------

Recovery ends when the first complete frame after the link returns is committed. We count from
the moment the pairs are good again.

With the clock running and frames continuing, the realignment takes at most 75 us, the next frame
starts within 384.6 us, the frame takes 384 us, its ``eof`` group waits 0.33 us for the blanking
check, and the bridge commits within 10 us. That totals 854 us.

After a head swap the new head trains first. The delay search finishes during the training, but
the slot search waits for the first data row. The frame whose first row that is cannot be used,
because its ``sof`` group was sent before the receiver was aligned. With 150 us of training the
first usable frame starts at 534.6 us, so its ``eof`` leaves at 918.9 us and it is committed at
928.9 us. A head that trains for longer adds the difference, which is why the start-up window in
the link assumptions ends at 215 us (994 us at commit).

Ports
-----

``sensor_rx`` (sensor domain):

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Port
     - Dir
     - Meaning
   * - ``sensor_clk_pad``
     - in
     - P side of the clock pair
   * - ``sensor_frame_pad``, ``sensor_data_pad[15:0]``
     - in
     - P sides of the frame and data pairs
   * - ``phy_rst``
     - in
     - asynchronous, active high, resets CLKDIVF and IDDRX2F, the toggle and the statistics
   * - ``rst_n``
     - in
     - sensor domain reset, released on ``sensor_clk``
   * - ``cfg``
     - in
     - ``sensor_cfg_t``. ``rx_enable`` low stops alignment and aborts an open frame.
   * - ``sensor_clk``
     - out
     - 120 MHz from CLKDIVF
   * - ``clk_toggle``
     - out
     - toggles every 16 ``sensor_clk`` cycles
   * - ``grp_valid``, ``grp_data``
     - out
     - ``sensor_group_t``, no backpressure, at most one group every two clocks
   * - ``link_ok``
     - out
     - aligned and decoding without error
   * - ``link_fault``
     - out
     - decode or training error seen, held until reset
   * - ``stat``
     - out
     - ``sensor_stat_t``

``link_monitor`` (mem domain): ``clk``, ``rst_n``, the asynchronous inputs ``clk_toggle``,
``link_ok`` and ``link_fault``, and the outputs ``sensor_hold``, ``link_up``, ``link_loss`` and
``losses[15:0]``, all registered.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - ``aligned``
     - copy of ``link_ok``
   * - ``decode_errors``
     - decode losses (bad code or code out of sequence)
   * - ``training_errors``
     - training check failures that were not also decode errors
   * - ``alignments``
     - completed alignments
   * - ``frames_received``
     - frames whose ``eof`` group was released

The statistics and the toggle are cleared by ``phy_rst`` only, so they survive the link-loss
resets. Releasing ``phy_rst`` asynchronously is safe because CLKDIVF holds ``sensor_clk`` low while
``phy_rst`` is high.

Reset of the sensor domain alone
--------------------------------

A sensor domain reset stops the output at once, drops ``link_ok`` and ``link_fault``, and discards
the alignment. The DELAYF taps keep their values until the next search loads them back to 0. No
group leaves the receiver until a new alignment has finished, which takes at least 16 us, so there
is no transfer near the end of the reset.

Verification
------------

The unit testbenches drive the pads with serial bits, from their own source or from the shared
sensor-head model. Each lane has its own skew, up to 7.5 ns
(3.6 bit periods), and the skews change on a head swap. Pixel values are a function of frame, row,
slot and lane, and lane 0 of the first group carries the frame number, so the checker knows every
expected pixel. A pixel error is only reported against a frame that ends with ``eof``, because a
lost lane is caught at the next blanking.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Checks
   * - ``sensor_rx`` (ROWS 8)
     - bring-up, two clean frames, a bad control word in mid-frame, a data pair lost for 20 us in
       mid-frame, a pair lost in the blanking after the last row (1,023 groups then one abort, no
       ``eof``), a head swap with the clock running, and a head swap after 30 us without clock
   * - ``sensor_rx_live_loss`` (ROWS 128)
     - bad control word in row 64 with frames running, first complete frame within 990 us
   * - ``sensor_rx_head_swap`` (ROWS 128)
     - clock gone for 30 us in row 64, new skews, 150 us of training, first complete frame
       within 990 us of the clock's return
   * - ``sensor_rx_head`` (ROWS 8)
     - the shared sensor-head model with 120 ppm drift and skews of 1 to 5 ns: a corrupted frame
       word, a data lane open for 20 us, and a head swap with 30 us without clock and 150 us of
       training, each followed by a complete frame within 990 us
   * - ``link_monitor``
     - hold until the clock runs, a 1.9 us toggle period is not a loss, loss declared 2 us after
       the last edge, one loss per event, the fault pulse length, a held fault pulses once

The testbench has its own DELAYF model, which queues its events, because an always block with an
intra-assignment delay loses every pulse shorter than the delay under Verilator. The lane skews are
modelled the same way.
