Line-extraction prototype specification
=======================================

The prototype takes 2,048 x 128 frames of 10-bit pixels from a sensor head at 2,600 frames/s,
keeps them in four SDR SDRAM channels, and runs the line-extraction core of our profile-sensor
ASIC on them at 55 MHz and four pixels a clock. For each column of a frame the core reports up to
four line positions, ranked against the previous profile, and each profile leaves as UDP
datagrams on a gigabit RGMII link. A host reaches the registers through a USB FIFO bridge.

A frame passes through four units. The receiver (``sensor_rx``, 120 MHz) turns the 18 LVDS pairs
into 16-pixel groups. The capture and replay bridge (``frame_bridge``, ``mem_clk`` at 133.33 MHz)
stripes the groups over four SDRAM channels (``sdram_port``), keeps a ring of frame slots, and
plays committed frames to the core as 4-pixel groups. The core (``line_core``, ``core_clk`` at
55 MHz) turns each frame into a profile, and ``profile_tx`` sends it on ``eth_clk`` (125 MHz).
The core is written as the ASIC team writes it, on generic SRAM, clock-gate and clock-divider
cells, and the FPGA build maps those cells to block RAM and clock enables.

Pins, clocks and registers are specified in the pin and bank plan, the clock and reset plan and
the External interface. Frame sizes are the parameters ``COLS`` (2,048, a multiple of 128) and
``ROWS`` (128, down to 8 for short test frames).

Sensor-head link
----------------

The link format is our assumption about the sensor head. It is not taken from a head datasheet,
and a real head must be checked against this table before it is connected, because the receiver
depends on all of it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Assumed value
   * - Pairs
     - clock pair, frame pair and data lanes 0 to 15
   * - Clock
     - 240 MHz with data on both edges, so 480 Mb/s per lane
   * - Word
     - 10 bits, MSB first, one word per lane in each slot (20.83 ns, 48 Mslot/s)
   * - Row
     - COLS/16 data slots followed by 16 blanking slots (144 slots or 3.0 us at full width)
   * - Data slot i
     - lane k carries pixel 16i + k of the row, unsigned 0 to 1023
   * - Frame lane
     - ``CTRL_SOF`` (0x02F) in data slot 0 of row 0, ``CTRL_SOL`` (0x057) in data slot 0 of rows 1
       to ROWS-1, ``CTRL_EOF`` (0x09B) in the last data slot of row ROWS-1, ``CTRL_DATA`` (0x079)
       in the other data slots and ``CTRL_BLANK`` (0x3E0) in blanking slots and between frames.
       Any other word is a decode error.
   * - Blanking slot
     - all data lanes send ``LINK_ROW_END_WORD`` (0x0E3) in the first blanking slot after a data
       row and ``LINK_TRAINING_WORD`` (0x3E0), whose ten rotations are distinct, in every other
       blanking slot
   * - Between frames
     - whole blanking rows
   * - Skew
     - each lane has a static offset of up to 10 bit periods (20.8 ns) either side of the frame
       lane. The head sends all lanes slot-aligned.
   * - Head start-up
     - after its clock starts, a head sends only training words for 150 us to 215 us

A full frame takes 128 rows of 144 slots, which is 384 us. At 2,600 frames/s a frame period is 384.6
us, so the head needs no blanking rows between full-size frames. The skew limit comes from the
deskew lines of the receiver, which reach two slots either way, and the start-up window from the
link-loss recovery budget below.

Sensor receiver
---------------

The clock pair enters on PCLKT7_0 and drives ECLKSYNCB, which gives the 240 MHz edge clock.
CLKDIVF divides it by two into ``sensor_clk``, the clock of the whole sensor domain. Each of the
17 word lanes goes through a DELAYF in user-defined mode (25 ps a tap) and an IDDRX2F, which hands
over four bits on each ``sensor_clk`` edge. ALIGNWD stays low on all primitives because we find
the word boundary in the fabric.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Block
     - Job
   * - ``sensor_phy``
     - ECLKSYNCB, CLKDIVF, 17 DELAYF and 17 IDDRX2F
   * - ``sensor_gearbox`` (x17)
     - keeps the last 29 bits, cuts two 10-bit words every five clocks at the lane's boundary
       (0 to 9) and reports at which boundary a clean pair of training words sits
   * - ``sensor_deskew``
     - five-slot delay line per lane. The frame lane is read at slot 2 and each data lane at the
       slot (0 to 4) chosen for it.
   * - ``sensor_aligner``
     - delay search, word alignment and slot alignment
   * - ``sensor_decoder``
     - frame-lane sequence check, training check and group output
   * - ``sensor_link``
     - everything behind the PHY, with the clock-alive toggle and the statistics

Slots leave the gearboxes on two fixed phases of a five-clock cycle (2.5 clocks a slot). The phases
are the same for all lanes, so the strobes are decoded once from a common phase count, and each lane
takes its own registered copy of them, since the lanes sit apart along the pins.

Alignment
~~~~~~~~~

Alignment starts whenever the sensor domain leaves reset with ``cfg.rx_enable`` set. Clearing
``rx_enable`` stops it and aborts an open frame. The aligner works on training words only, so it
runs the same way on a head still in its start-up training and on a head that is sending frames,
where only the 16 blanking slots of each row can be used. It keeps nothing from an earlier
alignment.

In the delay search all 17 lanes step their taps together. At each tap a lane reads the boundary at
which its history holds two training words in a row. Data lanes count a reading only while the
frame lane also reads training, so pixels that happen to look like training are ignored. A reading
is accepted after four equal readings in a row (eight slots). If no such run appears within 440
clocks (one row plus one blanking period), the lane is unstable at that tap.

Inside an eye the boundary reading stays the same as the tap grows, and it is lost at a data edge.
A bit is about 83 taps long at the assumed 25 ps a tap, so the 128 taps hold the eye around tap 0,
one edge, and often the whole of the next eye. We call a tap *in the eye* when its reading is
accepted and equals the eye's reading. The search runs in four passes:

#. Coarse pass over taps 0, 16, ..., 112. The reading at tap 0 is the reference. The first tap
   that differs from it (or is unstable) puts the first edge in the 16 taps before that tap. An
   unstable reference puts the first edge at tap 0. The first coarse tap at or after the edge with
   an accepted reading other than the reference opens the next eye and gives its reading (with an
   unstable reference, any accepted reading opens it). The first coarse tap after that which is
   not in the eye closes it. An eye still open at tap 112 is taken to close between 112 and 127.
#. Fine pass over the 16 taps before the first edge's coarse tap, in 2-tap steps, per lane. The
   first step that differs from the reference is the first edge. When the eye opened at that same
   coarse tap, the eye starts 2 taps after the last fine step not in it (at the first fine step if
   every step is in it). When the eye opened at a later coarse tap, because the edge's coarse tap
   fell inside the transition, or when the reference was unstable, the eye starts at the coarse
   tap that opened it.
#. Closing pass over the 16 taps before the closing coarse tap, in 2-tap steps (taps 114 to 126 for
   an eye open at 112). The first step not in the eye is the eye's end. If every step is in the
   eye, the end is the closing coarse tap, except for an eye open at 112, which then has no end in
   range.
#. The lane is parked as follows, with start and end as found above and half a bit being 42 taps:

   * both edges in range: at (start + end - 2) / 2, the middle of the taps from start to end - 2
     that read the eye, rounded down;
   * only the start in range: at start + 42, if that is at most 127, otherwise 42 taps before the
     first edge (the middle of the eye around tap 0 is then the better choice);
   * an edge but no eye opening after it: 42 taps past the edge, or 42 taps before it when that
     would pass tap 127;
   * no edge over 112 taps: at tap 64.

For example, a lane whose reference eye ends at tap 31, with readings unstable up to tap 35 and the
next eye reading from tap 36 to tap 118, sees the first edge at the coarse tap 32, the eye opens at
tap 48 and closes at tap 128 (open at 112). The fine pass finds the first edge at 32, the eye
opened at a later coarse tap, so it starts at 48. The closing pass finds the end at 120, and the
lane is parked at (48 + 120 - 2) / 2 = 83, 35 taps from the true start at 36 and 37 from the end.
Had the readings settled by tap 32, the eye would have opened at coarse tap 32, and the fine pass
would have found its start at 32, which parks the lane at 75.

Taps move by one every four clocks, with DIRECTION set a clock ahead of the MOVE pulse. After a move
the aligner waits 24 clocks before it reads, so that the history holds only bits taken at the new
tap.

The boundary read at the parked tap becomes the word boundary of the lane. Because the ten
rotations of 0x3E0 are distinct, that reading is unique. A lane without a stable reading here
starts the search over.

After word alignment a lane can still be one or two slots early or late. For each data lane we keep
five candidate delays, and in each slot in which the frame lane shows ``CTRL_BLANK`` a candidate
survives only if the lane shows the word expected there at that delay: the row-end word in the
first blanking slot after a data slot, and the training word in the others. When a blanking run
has been seen from its first slot to its end and each lane has one candidate left, the delays are
taken. The link is up from the next slot, so a frame whose ``CTRL_SOF`` ends that run is not
received.

A pixel can take any value, 0x3E0 and 0x0E3 included, so a pixel next to the blanking can look
like a blanking word at a wrong delay. The run itself cannot, because a delay one or two slots
off reads a training word where the row-end word is due or the row-end word where a training word
is due. Every wrong candidate is therefore gone by the third slot of the first whole run after a
data row, whatever the pixels, and that run decides. The search restarts after eight runs without
a decision, which a working link never shows, when a lane has no candidate left, or when a frame
word is not a control code.

Note that the slot search needs a data row, because all delays look alike during pure training. A
head that is only training brings the link up at the end of the blanking run after its first data
row.

With frames running, each tap can take a whole row, which gives the worst case:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Clocks
     - Time
   * - 23 readings (8 coarse, 7 fine, 7 closing, 1 word), each 24 + 440 clocks
     - 10,672
     - 88.9 us
   * - Tap moves, at most 490 steps of 4 clocks
     - 1,960
     - 16.3 us
   * - Slot alignment, at most one row
     - 360
     - 3.0 us
   * - Total
     - 12,992
     - 108.3 us

The tap moves add up as 112 steps of the coarse pass, at most 110 back to the fine pass and 12
inside it, at most 112 on to the closing pass and 12 inside it, and at most 127 to the parking tap
(lanes move together, so the slowest lane counts). The delay search and word alignment are capped
at 16,000 clocks (133 us). An attempt that passes
the cap fails and the search starts over, until one succeeds.

Decoding
~~~~~~~~

Once aligned, the decoder follows the frame lane slot by slot. It waits for ``CTRL_SOF``, then
expects ``CTRL_DATA`` up to the last data slot of each row, 16 ``CTRL_BLANK`` slots, ``CTRL_SOL`` on
the next row, and ``CTRL_EOF`` in the last data slot of row ROWS-1. Between frames any of the five
codes is accepted, so the decoder can start in the middle of a frame and skip to the next frame
start.

Each data slot of a frame gives one group (``sensor_group_t``), with lane k as pixel k. Groups leave
at most every second clock and cannot be held back.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Set on
   * - ``sof``
     - the group of data slot 0 in row 0
   * - ``eol``
     - the last group of each row
   * - ``eof``
     - the last group of the frame, which also has ``eol``
   * - ``abort``
     - a group without pixels that closes a frame cut off by an error

The training check runs in each blanking slot while the link is aligned, including the blanking
rows between frames, and all data lanes must show the word expected there (0x0E3 in the first
blanking slot after a data row, 0x3E0 in the others). This is how we find a lost data
pair, because pixel words cannot be checked. The last group of a frame is held back until the 16
blanking slots after the last row have passed the check, so it leaves 16 slots (333 ns) late. If
the check fails, an abort group goes out instead and the frame is not committed.

The receiver counts decode losses, completed alignments and frames whose ``eof`` group was released
(the ``SENSOR_*`` registers). Each decode loss counts once, because the decoder stops checking until
the sensor reset. It goes to ``SENSOR_DECODE_ERRORS`` when the frame-lane word is no control code or
a code out of sequence, and otherwise to ``SENSOR_TRAINING_ERRORS`` (a wrong word in a blanking
slot). These statistics are cleared only by ``sensor_stat_rst_n``, which the power-on delay and the
reset button assert and which is released on ``sensor_clk``, so they survive the link-loss resets.
The clock-alive toggle has no reset and runs whenever ``sensor_clk`` does. The PHY itself is started
by the sequence described in the clock and reset plan (Sensor PHY start-up).

Frame store
-----------

A 16-pixel group packs into 160 bits with pixel k at bits [10k+9:10k], and word w (0 to 4) is bits
[32w+31:32w]. Groups are numbered G = row x COLS/16 + i in frame order. Group G goes to channel
G mod 4 (channels 0 to 3 are SDRAM channels a to d), where it is the local group L = G div 4 and
fills words 5L to 5L+4 of the slot.

A full frame has 16,384 groups, so each channel holds 4,096 groups or 20,480 words of it. That is
40 SDRAM rows of 512 words, and slot s starts at linear row 40s in all four channels. A channel of
256 Mbit has 16,384 rows, which gives 409 slots in 16,360 rows. A 410th slot would need rows 16,360
to 16,399, and only 24 rows are left. Short frames use the start of the same slot. For example,
COLS = 2048 and ROWS = 8 give 1,280 words a channel, which is two full rows and half of a third.

The SDRAM word address is {R[13:0], column[8:0]}, with R the linear row. The channel takes the
bank from R[1:0], the row address from R[13:2] and the column from the low nine bits, so
consecutive rows of a slot sit in different banks. A slot is written in order, so word n of slot s
in a channel sits at linear row 40s + n div 512 and column n mod 512.

Each channel is one x32 SDR part at 133.33 MHz with CAS latency 3 and burst length 1, so each word
takes one READ or WRITE command, and a burst can pause at any word for a refresh or for an ACTIVE of
the next command's bank. Refresh comes every 1,024 clocks (7.68 us). A write starts once all its
data are in the 1,024-word write FIFO, and a read once the 512-word read FIFO has room for all of
it. Commands run in order from a queue of four, and ``wack`` pulses once a write command has all its
data written and tWR met. After reset the channel waits 200 us, refreshes eight times, and then
raises ``ready``. Read data are captured by ``mem_clk`` in the I/O registers with ``mem_sdclk`` at
112.5 degrees, as derived in the SDRAM interface timing budget.

Capture and replay bridge
-------------------------

The bridge is a writer, four channel write queues, four command arbiters, a reader and the ring
state with a metadata memory.

Write path
~~~~~~~~~~

At each frame start the writer decides whether to store the frame (see Modes below). If it does,
it puts a start marker holding the slot into all four write queues and then sends each group to
queue G mod 4, which writes its five words into a 512-word queue memory one a clock. After the last
group it puts an end marker into all four queues. A frame that is cut off gets an end marker
flagged as abandoned. That happens on link loss, on an abort group, and on a frame start or end at
the wrong group count.

Each queue drains into the write FIFO of its channel and issues a write command once the 512 words
of a row have been pushed, or at an end marker for the part row that is left. At a normal end marker
the queue waits until all write commands it issued are acknowledged by ``wack`` and then raises
``closed``. Each queue's ``closed`` is registered at the centre of the bridge, and the slot commits
in the clock in which all four registered flags are set. Each queue is released a clock later
through its own copy of the commit flop, and a flag still set from that slot is masked in the
commit clock and the one after. A commit writes the frame header into the metadata memory and makes the slot visible to the
reader. Only one frame can wait for its commit, so the writer holds a second normal end marker
until the first has committed. A commit takes a few microseconds of a 384 us frame, so this does
not stall the link in practice.

An abandoned end marker only issues the part row. The slot is not committed and the next stored
frame reuses it. The channel executes commands in order, so the new frame's words land after the
abandoned ones.

Each channel has a command arbiter, which registers one command at a time and alternates between
the write queue and the reader when both wait.

The four channels sit at the corners of the die, so every port to a channel has a two-entry
register slice at each end. The slice at the channel end is placed beside the channel's pins by the
floorplan, and the route across the die then runs from flop to flop. A command and a write word
reach the channel two clocks after they leave the arbiter or the queue, and ``wack`` and ``ready``
pass one extra flop. A read word then passes ``rdata_near``, a credit-controlled buffer. The reader
pops it in the clock it looks at it, so its four-entry receive queue sits with the reader. Its send
side sends a word only against a credit, a receive entry known to be free, and a pop returns its
credit a clock later, so no decision of the reader reaches the channel side in the same clock and
every hop between the port and the reader runs from flop to flop. A pop's credit lets a new word
be popped four clocks later, so the four entries keep a word a clock flowing. The arbiters sit with their channels, so the reader sees a
read take two clocks late, through ``took_command`` and ``took_seen``, so that the hop between
arbiter and reader runs from flop to flop. The chunk and the read credit move on with
``took_seen``, a channel is offered no read while either flop is set, so its takes are at least
four clocks apart, and an arbiter takes no read in the clock after a read take. A slot therefore
commits two clocks later than it would with the channel next to the bridge.
The slices pass a word every clock, so the rates are unchanged.

Each write queue holds the words read from its queue memory in a three-entry head buffer. The
memory is read whenever the buffer has room for the word in flight and the new one, so the read
enable depends only on flops, and the drain still takes one word a clock.

Read path
~~~~~~~~~

The reader holds at most two slots. One is the head, which it is unpacking, and the other is read
ahead. It picks a new slot once all four channels have issued all reads of the newest slot it holds.
Each channel then reads that slot in half rows of 256 words (the last one shorter for short frames).
A read is issued only while at most 256 words of that channel are requested and not yet taken, so at
most 512 words are outstanding and the channel's read FIFO cannot overrun.

A pick is decided in one clock and takes effect in the next, so the wide load that follows it
starts from a flop. No pick is decided in the clock in which one takes effect, during an abort, or
while the writer makes a frame-start decision. A pick decided just before a frame start takes
effect in the first clock of the decision, and the held slots include it from the second, one clock
before the writer registers its slot tests against them. Every other ring event in the clock between a pick's decision and its effect leaves the
chosen slot valid: a commit only appends, a release of the live head moves the chosen slot to the
new index of the live queue, and the reader's mode is not changed while a pick is in flight.

The unpacker fetches five words from each channel in turn into a four-entry word buffer and takes
the five words of group G from it, which come from channel G mod 4. Each channel's receive queue
pops on two gates of its own, formed a clock ahead from the next values of the one-hot fetch
select, ``discard_none`` and the abort: the fetch gate (the channel is selected, its words are
kept, no abort, and two word-buffer entries were free in the clock before) and the drop gate (its
words are discarded, no abort). The fetch does not wait for a held head or for the end of the
first clock of a core FIFO reset: no kept word is valid without a head, and the abort in the clock
after that first clock clears the word buffer and folds the fetched word into its sum.

A head picked into an empty reader (after a reset, an abort or with no frame held) has nothing
read ahead, and after an abort one channel may still be discarding the words of the aborted reads
while another already sends new ones. Its assembly therefore waits until every channel's receive
queue has been full of kept words once, which adds a few tens of clocks to the start of such a
frame and keeps the core input free of gaps after its first group. It sends the group as four core
groups, pixel j of core group m being column 4m + j. The first core group of a frame carries
``sof`` and the frame header, the last carries ``eof``, and ``flush`` is set with ``eof`` when the
reader holds no second slot at that moment. The unpacker gives four core groups in five clocks,
about twice the rate at which the core takes them.

Frame header
~~~~~~~~~~~~

The header (``frame_hdr_t``) travels beside the pixels to the profile.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Content
   * - ``seq``
     - count of frame starts seen by the writer since the mem reset, taken at this frame's start
   * - ``gaps``
     - count of gaps in the frame stream since the mem reset (``MEM_GAPS``), taken at the frame's end
   * - ``mode``
     - mode in which the reader played the slot (live or replay)
   * - ``slot``
     - slot number
   * - ``flags[0]``
     - a link loss happened since the previous committed frame
   * - ``flags[1]``
     - a frame that live would have stored was dropped, or a frame was abandoned, since the
       previous committed frame. Frames that live skips by its one-in-four rule set no flag.

Modes
~~~~~

The mode comes from ``MEM_MODE``. The writer samples it at each frame start, and the reader when it
holds no read-ahead slot and has issued all reads of its head, so a change takes effect at a frame
boundary on each side.

A capture run ends as soon as the mode leaves capture, whether or not the head sends a frame in the
meantime. A later change back to capture therefore always starts a new capture at slot 0, under the
conditions of ring rule 3, and never continues the old one. For example, capture two frames, change
to looping replay while the head sends nothing, and change back to capture with a capture count of
two. The first frame start at which the reader holds nothing and no commit is pending opens slot 0,
``MEM_STATE`` shows 0 captured frames from that decision on, and the new capture commits into slots
0 and 1. The same holds for a change from capture to live or idle and back.

A capture run also ends at the first frame start that finds ``MEM_CAPTURE_COUNT`` frames stored,
and a count raised after that stores nothing more, because the next frame would not follow on
from the captured ones. Only a change out of capture and back starts a new capture, at slot 0. For
example, capture three frames, wait for a frame start and raise the count to five. ``MEM_STATE``
still shows 3 captured frames and replay plays those three. A count raised before that frame start
extends the run.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Writer
     - Reader
   * - Idle
     - drops frames
     - picks nothing
   * - Live
     - stores every fourth frame into a ring of four slots
     - plays committed ring slots in commit order, one at a time
   * - Capture
     - stores consecutive frames into slots 0 to N-1 (N from ``MEM_CAPTURE_COUNT``, 1 to 409)
     - picks nothing
   * - Replay
     - drops frames
     - plays the captured slots 0 to captured-1 in order, from slot 0 each time replay is
       entered, and from slot 0 again after the last if ``replay_loop`` is set

Ring rules
~~~~~~~~~~

These rules hold in all modes and are the ones the ring model checks.

#. A slot commits only after all four channels have acknowledged its last write. The reader picks
   committed slots only, so a partial frame cannot reach the core.
#. The writer never opens a slot the reader holds (head or read ahead), a live slot queued for the
   reader, or the slot waiting for its commit (design review R2).
#. A change into capture starts the capture only at a frame start at which the reader holds nothing
   and no commit is pending. Frames before that are dropped, so the captured frames stay
   consecutive (R2). Starting a capture discards the old capture and all queued live slots.
#. A capture is held while ``capture_keep`` is set and at least one frame is captured, and live
   mode does not write into a held capture (R10). With up to 405 captured frames the live ring takes
   the four slots after the capture. With more, live stores nothing, drops and counts each frame it
   would have taken, and sets ``live_wait`` until ``capture_keep`` is cleared. Once the capture
   is released, the ring moves to slot 0, and the capture is given up as a whole when live writes
   into it.
#. Live takes a frame when the count of live frame starts is a multiple of four. The count restarts
   at the first frame start in live after another mode, while the link is down and after an
   abandoned frame, so the first whole frame after the link returns is always stored. A change out
   of live and back with no frame start between does not restart it, because the writer samples
   the mode only at frame starts.
#. A live frame is dropped and counted in ``MEM_FRAMES_DROPPED`` when its slot is not free or the
   ring already holds four frames, counting the one waiting to commit.
#. While a capture frame waits for its commit, live stores nothing.
#. On entering live, committed live slots that the reader does not hold are dropped, so live does
   not play an old frame first. They go in the clock the mode turns live, before the reader can
   pick one. A live frame of the earlier period that commits after that is recent, and it is
   played if the reader picks it before the writer's first frame start in live, which drops it
   otherwise. Dropped slots are not counted in ``MEM_FRAMES_DROPPED``.
#. ``flush`` is clear on an ``eof`` only when the reader already holds the next slot. The reader
   gives up a held slot only on a reset of the core FIFO, so the core is not left waiting for a frame
   start that does not come.

For example, take a looping replay of three slots and a change to capture. The reader holds slot 0
for 1,192 us while the writer would fill it within 385 us. By rule 3 the capture waits for the
reader to finish its slot and starts at the next frame start after that. As a second example,
capture 409 frames with ``capture_keep`` set and change to live. Live sets ``live_wait`` and stores
nothing, and a later replay still plays the 409 captured frames.

Groups that arrive from the sensor FIFO while ``link_up`` is low are dropped, and no slot is
opened or picked until all four channels report ``ready``. ``MEM_CAPTURE_COUNT`` values of 0 and
above 409 are taken as 1 and 409. ``MEM_FRAMES_DROPPED`` counts frames that live would have stored
but dropped, abandoned frames and frames aborted toward the core. The frames that live skips by
its one-in-four rule are not counted. ``MEM_STATE`` shows the held capture, its length, the
channels' ``ready`` bits and the mode that the writer last sampled.

The ring model
~~~~~~~~~~~~~~

We checked the ring in Murphi (``make model``) before the bridge RTL was written. The model has
two channels, three slots, a live ring of two that takes every second frame, link loss, all four
modes with looping replay, ``capture_keep`` toggled at any time, and a reset of the mem or core
domain alone. It checks ownership, data (the reader takes only committed slots, and each word it
reads was written by the frame that owns the slot), order, that the reader never picks a live slot
that was queued when live was last entered (rule 8), that a pending core tail always has a frame
behind it, write and read accounting, and that the bridge settles once its environment stops.

Two counterexamples changed the design. In the first, a capture frame was still waiting for its
commit when live, with the capture released, wrote slot 0 and gave up the capture, so the pending
frame then committed past the end of the capture. Rule 7 fixes it. In the second, clearing
``capture_keep`` moved the live ring to slot 0 while frames still waited at its old place, and one
more live frame overran the ring. The occupancy check of rule 6 fixes it.

The model also settled the flush bit. The reader picks its next slot before the head's ``eof``
leaves and then always plays it, so a change from looping replay to idle just after a frame's last
group still sends the held frame, and its ``eof`` carries ``flush``. No separate flush token is
needed. A mem reset just after one row of the next frame cuts that frame off at the core, which
then flushes the tail of the previous frame on ``in_reset``.

To finish within five minutes the model runs in five configurations, so link loss, core reset and
mem reset are each checked alone and not together. Replay is left out of the link-loss run, the
reset runs start from a held capture and leave out capture mode, and the live-waits run leaves out
idle and link loss. Frames are abstracted to one write and one read command a channel, the core
FIFO is folded into the core, and header contents and pixel data are not modelled. All five
configurations finish without an error, each within 167 s, and a sixth run without the rule-8 trim
fails at once, as it must (the frame ring model record has their state counts).

A second model steps the commit pipeline one ``mem_clk`` edge at a time and follows the bridge RTL
register by register: the four queues closing a slot, each with its three-entry head buffer, the
pending commit and the registered ``closed`` flags, the five-clock frame-start decision with its
registered slot tests and decision flop, the reader's pick register and the pick that takes effect
a clock after its decision, the read issue flops and credits, and each port's two slices and the
channel's own four-entry command queue. It has two channels and three slots, and a frame is two
groups, one a channel, of two queue words each. It found that a decision could fire in the clock
after a mode change with the slot chosen for the old mode, so the writer opened the slot the reader
had just picked. The decision now waits while ``cfg_moved`` is high, and the ring update uses the
writer's registered decision (``take_q``) rather than a combinational copy.

The commit pipeline model runs in the five configurations below, each of which must finish within
five minutes on two threads. Link loss grows the search fastest, so the number of losses is bounded,
at five when both channels execute on the same clocks and three when they execute independently.
Every configuration leaves out idle mode, core and mem resets with the reader's abort path,
metadata, status counters, abort groups, a change of ``capture_count``, replay without looping and
core stalls. Five planted faults (a queue that closes before its wacks, a decision that ignores
``cfg_moved``, ``closed_seen`` left unmasked after a commit, a read taken twice, and a queue memory
read that leaves out the word in flight) must each be caught.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Configuration
     - Environment
     - Also left out
   * - ``commit_live``
     - live, ``capture_keep`` toggled, idle clocks between frames, channels independent
     - capture, replay, link loss
   * - ``commit_live_capture``
     - live and capture, capture of one held, frames back to back, channels together
     - replay, ``capture_keep`` cleared, link loss, channel skew
   * - ``commit_capture_replay``
     - capture of two and looping replay, ``capture_keep`` set, frames back to back, channels
       independent
     - live, ``capture_keep`` cleared, link loss
   * - ``commit_link_loss``
     - live, ``capture_keep`` set, up to five link losses, frames back to back, channels together
     - capture, replay, channel skew, a sixth loss
   * - ``commit_link_loss_skew``
     - live, ``capture_keep`` set, up to three link losses, frames back to back, channels
       independent
     - capture, replay, a fourth loss

Line-extraction core
--------------------

The core smooths and differentiates each frame with seven-tap Gaussian-derivative kernels, finds
the ridge normal of each pixel from its Hessian, keeps the pixels through which a bright line
passes, and solves the subpixel row of the line in each column. The positions of a column are then
ranked against the first-ranked position of the previous profile.

Lane j of the front takes pixel 4m+j of core group m. The front accepts a group on each clock,
across row and frame ends. Output row r of a frame is computed while input row r+3 enters, so the
last three rows of a frame ride on the first rows of the next frame. When the ``eof`` group carries
``flush``, the front inserts the missing steps itself and takes no input while it does. A frame
that arrives during a flush waits in the FIFO. The frame header travels beside the pixels, so a
frame takes 65,536 core clocks at full size and replay runs at 839.2 frames/s.

A frame that is cut off, by ``in_reset`` or by a frame start before its ``eof``, is dropped and
counted in ``CORE_FRAMES_ABORTED``. The front still completes the
remaining rows of the previous frame with a flush, so a whole frame is not lost with its successor.

The peak lanes keep the four strongest candidates of each column in two list banks that alternate
by frame, and the solver reads the finished bank while the lanes fill the other. The solver runs on
the divide-by-two clock and spends one divided clock on each of the four list slots of a column,
which is 8 core clocks a column.

Each step below is exact integer arithmetic. The NumPy model (``model/kinabalu_model/fixed.py``)
and the RTL must give identical bits, and the test vectors in ``tests/cases`` are made by the model.

Notation
~~~~~~~~

``>>>`` is an arithmetic shift right, which rounds toward minus infinity. Rounding is half up,
``round(x, s) = (x + 2^(s-1)) >>> s``. ``sat_N`` clamps to the signed N-bit range and ``satu_N`` to
``[0, 2^N - 1]``. Products and sums are exact before the stated rounding. Columns are the x axis
and rows the y axis, with rows increasing downward.

Number formats
~~~~~~~~~~~~~~

======================  ======  ===========  =========================================
Quantity                Type    LSB          Notes
======================  ======  ===========  =========================================
pixel                   u10     1
kernel tap              s18     2^-16        programmable, ``core_cfg_t``
v0, v1, v2              s16     2^-4         vertical pass
rx, ry, rxx, rxy, ryy   s18     2^-4         horizontal pass
CORDIC x, y, px, py     s24                  ``CORDIC_WIDTH``, no wrap for legal inputs
angle z, a              u16     2^-16 turn   arithmetic modulo 2^16
lam (r_nn)              s18     2^-4         eigenvalue of larger magnitude
ny (n_y)                s17     2^-15        row component of the unit normal
rn (r_n)                s18     2^-4         gradient along the normal
strength                u16     2^-4         ``satu_16(-lam)``
pn                      s18     2^-4         ``r_nn n_y``
position                s16     2^-8 row     0 is the centre of row 0, 0x8000 is empty
thresh                  u16     2^-4         candidate needs ``lam <= -thresh``
nymin                   u16     2^-15        candidate needs ``|ny| >= nymin``
rank_weight             u8      2^-4         score lost per row of distance
======================  ======  ===========  =========================================

Kernels
~~~~~~~

One programmable set of kernels serves both passes. G0 is the smoothing kernel, G1 the first
derivative and G2 the second derivative. Only one side of each kernel is stored, because G0 and G2
are symmetric and G1 is antisymmetric. The centre tap of G2 is ``-2 (G2[1] + G2[2] + G2[3])``, so G2
has zero sum and a flat background gives no curvature. That centre tap is implied and not stored.

The kernels are normalized so that G0 sums to one, G1 gives 1 on a unit ramp
(``2 sum k G1[k] = 1``) and G2 gives 1 on ``k^2 / 2`` (``sum k^2 G2[k] = 1``). The reset values are
the sampled Gaussian and its derivatives for sigma 1.0, rounded to 2^-16, with G0[0] and G1[1]
adjusted so that the first two sums are exact. ``fixed.quantized_kernels(sigma)`` gives the taps
for another sigma.

=====  ======  ======  ========
Tap    G0      G1      G2
=====  ======  ======  ========
0      26152           (-26760)
1      15862   15927   0
2      3539    7108    10977
3      291     875     2403
=====  ======  ======  ========

G2[1] is zero because the second derivative of a Gaussian crosses zero at one sigma.

Borders replicate. A row index outside the frame is clamped to ``[0, ROWS-1]`` and a column index to
``[0, COLS-1]``. A frame does not borrow rows from its neighbours, even when frames follow each
other without a flush.

Derivative passes
~~~~~~~~~~~~~~~~~

The vertical pass works on each column, with ``p_d`` the pixel ``d`` rows below the output row:

.. code-block:: text

   s0 = G0[0] p_0 + sum_k G0[k] (p_-k + p_+k)
   s1 = sum_k G1[k] (p_+k - p_-k)
   s2 = sum_k G2[k] (p_-k + p_+k - 2 p_0)
   v0, v1, v2 = sat_16(round(s, 12))

The horizontal pass works on each row, with ``vN_d`` the vertical result ``d`` columns to the right:

.. code-block:: text

   rx  = sat_18(round(sum_k G1[k] (v0_+k - v0_-k), 16))
   ry  = sat_18(round(G0[0] v1_0 + sum_k G0[k] (v1_-k + v1_+k), 16))
   rxx = sat_18(round(sum_k G2[k] (v0_-k + v0_+k - 2 v0_0), 16))
   rxy = sat_18(round(sum_k G1[k] (v1_+k - v1_-k), 16))
   ryy = sat_18(round(G0[0] v2_0 + sum_k G0[k] (v2_-k + v2_+k), 16))

All sums run over k = 1..3. Note that ry is the vertical derivative smoothed horizontally. The
multiplier operands fit the MULT18X18D, because a pre-sum of two s16 values is s17, the second
difference is s18 and the taps are s18. The vertical operands are narrower: a pre-sum of two pixels
is u11 and a second difference of pixels lies within +-2,046, so all of them fit in s12. Symmetry leaves 10 vertical and 17 horizontal products, 27
a pixel and 108 for the four lanes. With 10-bit pixels and the reset kernels none of the
saturations is reached (the largest ``|v0|`` is 16,368 and the largest ``|rxx|`` about 13,400), but
they stay in the definition for other kernels.

Eigen lane
~~~~~~~~~~

The Hessian ``[[rxx, rxy], [rxy, ryy]]`` has eigenvalues ``(S +- R) / 2`` with ``S = rxx + ryy`` and
``R = sqrt(X^2 + Y^2)``, ``X = rxx - ryy``, ``Y = 2 rxy``. The angle of ``(X, Y)`` is twice the
angle of the eigenvector of ``(S + R) / 2``. The lane finds it with a 12-step vectoring CORDIC,
picks the eigenvalue of larger magnitude, and turns the gradient onto its eigenvector with a 12-step
rotation CORDIC.

Vectoring starts from ``x = X <<< 2``, ``y = Y <<< 2``, ``z = 0``. When ``x < 0`` the vector is
first turned by 90 degrees, to ``(y, -x, 0x4000)`` if ``y >= 0`` and to ``(-y, x, 0xC000)``
otherwise. Each step ``i = 0..11`` then does

.. code-block:: text

   if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
   else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

with both new values taken from the old ``x`` and ``y``. The step angles, in units of 2^-16 turn,
are

.. code-block:: text

   A = 8192 4836 2555 1297 651 326 163 81 41 20 10 5

After the steps ``x`` holds ``R`` times the CORDIC gain (1.6468) at LSB 2^-6. The lane forms

.. code-block:: text

   R2    = (x * 39797) >>> 16                 39797 = 2^16 / gain (CORDIC_KINV)
   sgn   = +1 if S >= 0 else -1
   lam   = sat_18(((S <<< 2) + sgn R2) >>> 3)
   theta = ((z >> 1) + (sgn < 0 ? 0x4000 : 0)) mod 2^16

``z >> 1`` is a logical shift of the 16-bit angle, so ``theta`` is the eigenvector angle in ``[0,
180)`` degrees, turned by 90 degrees when the negative eigenvalue is the larger one. It is folded
into ``t`` in ``[-16384, 16384]`` (plus or minus 90 degrees) by taking it as signed and adding or
subtracting 32768 (180 degrees) when it falls outside.

The rotation starts from ``a = t``, ``(cx, cy) = (19898, 0)`` and ``(px, py) = (rx <<< 2, ry <<<
2)``. 19898 is 2^15 divided by the gain (``CORDIC_UNIT``), so the unit vector comes out at LSB
2^-15. Each step, with ``d = +1`` if ``a >= 0`` and ``-1`` otherwise, does

.. code-block:: text

   cx, cy = cx - d (cy >>> i), cy + d (cx >>> i)
   px, py = px + d (py >>> i), py - d (px >>> i)
   a      = a - d A[i]

so ``(cx, cy)`` turns to the normal ``n = (cos t, sin t)`` and ``px`` becomes ``rx n_x + ry n_y``
times the gain. The outputs are

.. code-block:: text

   ny = sat_17(cy)
   rn = sat_18((px * 39797) >>> 18)

At 45 degrees ``cy`` reaches 32768, which is why ``ny`` is 17 bits wide.

Candidate test
~~~~~~~~~~~~~~

Along the normal the ridge lies at ``t = -r_n / r_nn`` from the pixel centre (one Newton step on the
profile across the line). Moving along the line back to the pixel column shifts the row by
``t_y = -r_n / (r_nn n_y)``. A pixel is a candidate when all three terms hold:

.. code-block:: text

   lam <= -thresh
   |ny| >= nymin
   (|rn| <<< 17) <= 3 |P|        with P = lam * ny (exact)

The first term selects bright lines. The second rejects lines steeper than about 75 degrees
(``nymin`` 0x2000 is 0.25), where ``t_y`` would grow without bound. The third is ``|4 r_n| <= |3
r_nn n_y|``, that is ``|t_y| <= 0.75``, tested without a division. A candidate gives a list entry
(``peak_entry_t``, 67 bits) with ``row``, ``strength = satu_16(-lam)``, ``rn``, ``pn = sat_18(P
>>> 15)`` and the ``width`` of the section Line width.

A window of 0.5 pixel looks natural, because any line crosses some row within half a pixel. It
fails because one Newton step on a Gaussian overshoots. Take a line whose section has sigma ``w``.
After the sigma 1 kernels the section has variance ``s^2 = w^2 + 1``, and from a pixel at distance
``u`` from the line centre the step is

.. code-block:: text

   t = u s^2 / (s^2 - u^2)

For a line half-way between two rows (``u = 0.5``) both rows see

==============  ==========  ==========
Section sigma   Step        Overshoot
==============  ==========  ==========
0 (thin)        0.667       0.167
0.5             0.625       0.125
1.0             0.571       0.071
2.0             0.526       0.026
==============  ==========  ==========

With a window of 0.5 neither row would take the line, and the column would lose it. The window of
0.75 holds the worst case (0.667) with margin for noise, and the solver clamps its offset at the
same 0.75 (192 at LSB 2^-8).

For example, a horizontal line of section sigma 1 at row 60.5 gives ``lam = -3801`` on rows 60 and
61, with ``t_y = +0.561`` on row 60 and ``-0.561`` on row 61, so both rows are candidates. The
7-tap kernels make the step a little shorter than the 0.571 of the continuous Gaussian.

The wider window lets one line qualify on two rows, but not on rows two apart, because no point
lies within 0.75 of both. So the peak lane merges candidates on consecutive rows of a column into
one entry before it reaches the list and keeps the stronger, the upper row on a tie. In the example
the two strengths are equal, so row 60 is kept and the column reports 60.559. The error of 0.059
row is the overshoot of the Newton step and is shared with the float64 reference.

Peak lists
~~~~~~~~~~

Each column has one pending entry and a list of up to four entries sorted by strength. Both are
empty at row 0. Rows are taken in order 0..ROWS-1:

=========================  ==========================================================================
Case                       Action
=========================  ==========================================================================
candidate, pending held    the new entry replaces the pending one only if its strength is greater
no candidate, pending      the pending entry is inserted into the list and cleared
candidate, none pending    the new entry becomes pending
after row ROWS-1           a pending entry is inserted and cleared
=========================  ==========================================================================

The column state is one list word per bank and one pending word. The list word is a 3-bit count
and four entries, 271 bits. The pending word holds the pending entry with its width and the
width samples, and the previous row's ``lam`` and saturation flag of the column:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Field
     - Bits
     - Content
   * - ``valid``
     - 1
     - an entry is pending
   * - ``entry``
     - 67
     - row, strength, rn, pn, width (0 until the width unit has run)
   * - ``above_lam``
     - 18
     - ``lam`` of the row above the entry's row
   * - ``ny_abs``
     - 16
     - ``|ny|`` of the entry's row
   * - ``sat``
     - 1
     - saturation flag of the entry's row or the row above
   * - ``last_lam``
     - 18
     - ``lam`` of the column on the previous row
   * - ``last_sat``
     - 1
     - saturation flag of the column on the previous row

That is 122 bits. Every field is written on every row of a kept frame, and row 0 starts the
column with an empty pending entry whatever the memory holds.

An insert places the entry after each entry of greater or equal strength, and a fifth entry, the
last after the insert, is dropped. Equal strengths therefore keep their row order, and a new entry
that ties with the fourth is the one dropped. Each column's state is read and written once per row,
COLS/4 steps apart. The lane writes a column's pending word 15 clocks after it reads it, because
the width unit sits between the read and the insert, so COLS must be at least 64 for the update
pipeline never to read a word that it is still writing (an elaboration check stops smaller COLS).
The list banks are read two clocks before the insert, so only the width waits for the width
unit and not the 271-bit list word.

Solver and ranking
~~~~~~~~~~~~~~~~~~

The entries ``k = 0..n-1`` of a finished list are solved in strength order:

.. code-block:: text

   off = 0 if pn == 0 else trunc_div(-rn * 256, pn)     quotient truncated toward zero
   off = clamp(off, -192, 192)
   y   = row * 256 + off

This is ``y = row - r_n / (r_nn n_y)`` in row units. ``y`` runs from -192 to 32,704, so it cannot
take the empty code 0x8000. A line crossing at row -0.3 is reported near -77 (0xFFB3).

Each entry is then scored against ``yprev``, the rank-0 position of the same column in the previous
profile:

.. code-block:: text

   score = strength                                                    if yprev is empty
   score = strength - ((rank_weight * min(|y - yprev|, 65535)) >>> 8)  otherwise

The entries are sorted by score, highest first, and equal scores keep their list order. The profile
column holds the positions in that order, with 0x8000 for missing ranks, and the widths of the same
entries in the same order, with 0 for missing ranks, and its rank-0 position
becomes the new ``yprev`` (0x8000 for an empty column). ``yprev`` is all empty after a core reset. A
frame that is cut off produces no profile and leaves ``yprev`` unchanged.

The reset ``rank_weight`` of 192 costs 12 units of ``lam`` per row of distance. We chose it on
synthetic sequences in which reflections reach 1.5 times the brightness of the line. There the true
line is ranked first in 99.36% of reflection columns, against 90.77% with a weight of 16, at which
strength alone decides too often. A larger weight makes a line that really moves several rows
between frames lose more easily to a reflection near its old position. The figures are in the
accuracy run record, which also gives 0.0032 px RMS between the fixed-point core and the float64
reference against the 0.05 px target.

Line width
~~~~~~~~~~

Every list entry carries the full width at half maximum (FWHM) of the line section along its
normal, as an unsigned 8-bit ``width`` with LSB 1/16 pixel. Code 0 means that the width was not
measured, and 255 means 15.94 px or more. An empty profile entry (position 0x8000) has width 0.
The width comes from the across-line eigenvalue ``lam`` of three rows of one column: the kept row
of the entry and the rows above and below it. Positions and ranks do not depend on it, so the
position stream is the same as without widths, bit for bit.

We model the section as a Gaussian of sigma ``w``. After the sigma 1 kernels it has variance ``s^2
= w^2 + 1``, and rows one apart lie ``|n_y|`` apart along the normal. In row units the three samples
therefore follow one curve of width ``S = s / |n_y|``, taken at the kept row's distance ``c`` from
the line centre and at ``c +- 1``. The unit finds ``S^2`` from the total fall-off of the two
neighbours and from ``c``, and then ``w^2 = S^2 n_y^2 - 1``. A ratio of the neighbours' sum to the
kept row alone is not enough, because the same line gives a different sum as its centre slides
between rows (design review W1). The table is therefore indexed by ``c`` too, and the asymmetry of
the two neighbours is checked against the table's prediction, which rejects samples that do not
come from one section.

Samples
^^^^^^^

Each column keeps the previous row's ``lam`` and saturation flag next to its list state. The
pending entry takes the ``lam`` of the row above (``above_lam``) when it is formed, with ``|n_y|``
and the saturation flags of the row above and its own row. On the next row, if the entry is still
pending, the width unit runs with that row's ``lam`` as the row below, and the entry keeps the
result. An entry inserted on that row gets the result at once. An entry formed on the last row of
a frame gets 0.

The front gives one saturation flag per pixel beside ``lam``. It is set when the pixel's 7x7 kernel
window, with the same border replication as the kernels, holds a pixel of code 1023.

Arithmetic
^^^^^^^^^^

With ``P0 = strength`` of the kept row, ``Lm`` the ``lam`` of the row above and ``Lp`` that of the
row below, ``a = min(|ny|, 65535)`` (u16, LSB 2^-15) and ``rn``, ``pn`` of the entry:

.. code-block:: text

   below  = rn != 0 and rn[17] != pn[17]              the centre lies toward the row below
   near   = below ? Lp : Lm,   far = below ? Lm : Lp
   c6     = 0 if pn == 0, 48 if |rn| >= |pn|, else min(48, floor(64 |rn| / |pn|))
   Fs     = 2 P0 + near + far                         total fall-off, lam LSBs
   Fn     = P0 + near                                 fall-off to the near neighbour

   msb(v) = floor(log2 v),  mant(v) = ((v <<< 10) >>> msb(v)) & 1023       for v >= 1
   L      = 4096 (msb(Fs) - msb(P0) - 1) + LOG[mant(Fs)] - LOG[mant(P0)]   log2(Fs / 2 P0), LSB 2^-12
   Lc     = max(L, -9 * 4096) + 9 * 4096
   j      = Lc >>> 9,  frac = Lc & 511,  row = min(11, (c6 + 2) >>> 2)
   D      = FIT_Q[row][j+1] - FIT_Q[row][j]
   Q      = FIT_Q[row][j] + ((D * frac + 256) >>> 9)
   phi    = frac < 256 ? FIT_PHI[row][j] : FIT_PHI[row][j+1]

   a2     = (a * a) >>> 14                            n_y^2, LSB 2^-16
   s2     = (Q * a2) >>> 16                           s^2, LSB 2^-8
   w2     = min(s2 - 256, 12000)                      w^2, LSB 2^-8
   x      = (w2 * 5679) >>> 10                        (FWHM in codes)^2
   code   = (isqrt(4 x) + 1) >>> 1                    x rounded half up to its square root

``c6`` is the kept row's distance from the centre in 1/64 row, the solver's offset without its
sign, clamped at 0.75. It comes from a six-step restoring division, which costs six 19-bit
subtractors and is the only division in the unit. ``L`` is ``log2(Fs / 2 P0)`` from the leading-one
positions and the ``LOG`` table of ``round(4096 log2(1 + m / 1024))``. The fit table has 12 rows
for ``c`` from 0 to 11/16 in steps of 1/16 and 81 points for ``log2(Fs / 2 P0)`` from -9 to 1 in
steps of 1/8. ``FIT_Q`` is ``round(256 S^2)``, saturated at 2^18 - 1, and ``FIT_PHI`` is the
predicted share of the total fall-off that falls to the near neighbour, ``round(256 Fn / Fs)``
(s9). Both come from the exact response of the reset kernels to a horizontal Gaussian section,
sampled as the generator samples it, and the value of ``c`` that the core's own Newton step gives
for it. A row whose ``c`` lies past half a row continues the section of the row at half a row, and
points beyond a row's thinnest section (FWHM 0.7 px) repeat its value. The largest ``FIT_Q`` is
196,516, so the saturation test of rule 7 is a guard that the present table never meets.
``5679 / 1024`` is ``(16 x 2.35482)^2 / 256``, rounded.

The tables are written by ``model/kinabalu_model/width_tables.py`` into
``rtl/core/width_log.mem`` and ``rtl/core/width_fit.mem``, which the RTL loads and the model reads.

Code 0 and 255
^^^^^^^^^^^^^^

The rules are taken in this order, and the first that holds gives the code:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Rule
     - Condition
     - Reason
   * - 1
     - the kept row is within three rows of the first or last row of the frame (``row < 4`` or
       ``row > ROWS - 5``)
     - a sample's kernel window holds replicated border rows (W4)
   * - 2
     - a saturation flag of the row above, the kept row or the row below is set
     - clipping flattens the section, and a saturated line reads far too wide (W2)
   * - 3
     - a kernel register differs from its reset value (``CORE_STATE[0]``)
     - the table holds only for the reset kernels (W4)
   * - 4
     - ``P0 == 0`` or ``Fs < WIDTH_FALLOFF_MIN`` (64 LSB)
     - one LSB of ``lam`` moves the width by many codes (W3)
   * - 5
     - ``L >= 4096`` (the fall-off is larger than twice the kept row)
     - no section gives it
   * - 6
     - ``|256 Fn - phi Fs| > WIDTH_MISFIT_TOL Fs`` (``WIDTH_MISFIT_TOL`` 24, that is 24/256 of
       the fall-off)
     - the neighbours do not fit one section, as with a reflection a few rows away (W4)
   * - 7
     - ``L < -9 * 4096`` or ``Q == 2^18 - 1``, code 255
     - beyond the table, wider than 15.94 px
   * - 8
     - ``s2 <= 256``, code 1; ``code > 255``, code 255; otherwise ``code``
     -

The fall-off threshold and the misfit tolerance were set by the conditioning study in the accuracy
run record, on generator seeds that the accuracy run does not use.

Memories
^^^^^^^^

The width costs block RAM in the peak lanes and the profile buffer, well beyond the tenth that the
requirements estimate for the candidate lanes and the formatter (design review W5). A DP16KD holds
512 x 36 bits, and every lane memory is 512 words deep at full size:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Memory
     - Release 1.0
     - With widths
     - Blocks
   * - list bank, two a lane
     - 239 bits, 7 blocks
     - 271 bits, 8 blocks
     - +2 a lane
   * - pending word, one a lane
     - 60 bits, 2 blocks
     - 122 bits, 4 blocks
     - +2 a lane
   * - ``LOG`` table, one a lane, both ports
     -
     - 1,024 x 12 bits, 1 block
     - +1 a lane
   * - fit table, one a lane, both ports
     -
     - 972 x 27 bits, 2 blocks
     - +2 a lane
   * - profile buffer
     - 2 x 2,048 x 64 bits, 16 blocks
     - 2 x 2,048 x 96 bits, 24 blocks
     - +8

A peak lane grows from 16 to 23 blocks and the device from 144 to 180 of 208. The tables are read
on both ports in one clock (the two leading-one mantissas, and the two fit points), so each lane
has its own copy.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Setting
     - Taken
   * - ``G0_*``, ``G1_*``, ``G2_*``
     - the front copies the kernels from the register file on each clock, so a write is used two
       core clocks later, also inside a frame. The frame in progress then mixes old and new taps.
   * - ``THRESH``, ``NYMIN``
     - latched when the front outputs the first pixel of a frame (row 0, group 0) and held for the
       whole frame. That is about three rows after the frame's first group enters the core.
   * - ``RANK_WEIGHT``, ``PROFILE_FORMAT``
     - latched when the solver starts a frame's lists and held for the whole profile
   * - widths off (``CORE_STATE[0]``)
     - follows a kernel write one clock after the kernel registers change, and applies to each
       entry when its width is measured on the row below its own

Short frames
~~~~~~~~~~~~

The solver needs 8 x COLS core clocks a frame, and a frame enters in ROWS x COLS/4 clocks, so
frames of 32 rows or fewer arrive faster than the solver drains them. A bank becomes busy at its
frame's last output pixel and stays busy until the solver has read it; while its frame fills it,
it is not busy. A frame whose first output pixel finds both banks busy is not kept, and its
profile is dropped and counted in ``CORE_PROFILES_DROPPED``. A frame cut off at the core leaves its
bank free: the next frame takes the other bank if that one is free, and otherwise the bank of the
cut-off frame. At full size a frame takes 65,536 clocks against 16,384 in the solver.

A bank is released 8 x COLS + 17 or 18 clocks after its frame's last output pixel. The lanes finish
the last row 15 clocks after that pixel, the bank controller marks the bank ready a clock later,
the solver starts on the next edge of its divided clock one or two clocks after that, and it reads
the bank in 8 x COLS clocks. Unless a frame ends with ``flush``, its last three rows ride on the
first rows of the next frame, so its last output pixel leaves one clock before the next frame's
first. Every frame is therefore kept when each frame starts at the core input at least
8 x COLS + 17 clocks after the one before. A frame that starts 8 x COLS + 15 clocks or fewer after
the one before is lost if the two frames ahead of it were kept and the earlier of them ended
without ``flush``. At 8 x COLS + 16 the phase of the divided clock decides.

Profiles and datagrams
----------------------

A profile has COLS columns of four positions and four widths in rank order. Each position is a
signed 16-bit value with 8 fractional bits, in row units with 0 at the centre of row 0, and 0x8000
marks an empty entry. A signed format is needed because a line at row 0 can cross above the pixel
centre (down to -0.75). Each width is the 8-bit code of the section Line width. At full size a
profile is 24 KiB, 16 KiB of positions and 8 KiB of widths.

The core hands a profile to ``profile_tx`` as one column at most every 8 core clocks, with no
backpressure, together with the profile's format. The format comes from ``PROFILE_FORMAT[0]`` and
is latched when the solver starts the profile, so a profile is always sent whole in one format.
``profile_tx`` writes the columns into one half of a dual-clock buffer (96 bits a column),
publishes the half after the last column, and sends it as UDP datagrams:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Format
     - Version field
     - Datagrams
     - Content
   * - ``PROFILE_FORMAT[0] = 0``
     - 1
     - COLS/128 (16)
     - positions only, the release 1.0 format
   * - ``PROFILE_FORMAT[0] = 1`` (reset)
     - 2
     - COLS/128 + COLS/256 (24)
     - the position datagrams, then the width datagrams

Position datagram d (0 to COLS/128 - 1) carries columns 128d to 128d+127, and is the same in both
formats apart from the version field. Width datagram d (COLS/128 onward, 16 to 23 at full size)
carries columns 256k to 256k+255 with k = d - COLS/128, as four widths a column in rank order. Both
kinds have a 1,040-byte payload, so the MAC's frame length does not change. Version 2 needs COLS to
be a multiple of 256, and the formatter does not elaborate otherwise. The payload starts with a 16-byte header, followed by the four positions of
each column (position datagrams) or the four widths of each column (width datagrams) in rank order.
All fields are big-endian.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 58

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
     - frame header mode (1 live, 3 replay)
   * - 4
     - 4
     - seq
     - frame header ``seq``
   * - 8
     - 2
     - gaps
     - frame header ``gaps``
   * - 10
     - 1
     - flags
     - frame header ``flags``
   * - 11
     - 1
     - index
     - d
   * - 12
     - 2
     - first_column
     - 128d, or 256(d - COLS/128) in a width datagram
   * - 14
     - 2
     - column_count
     - 128, or 256 in a width datagram

The Ethernet, IPv4 and UDP framing, the addresses and the drop counters are in the External
interface, Profile datagrams, and the register map is in its section Register map. The transmitter
sends only at gigabit full duplex, as reported in-band by the PHY, and otherwise drops and counts
whole profiles.

Generic cells
-------------

The core is built on the single-clock SRAM, the clock gate and the divider. The FIFOs use the
dual-clock SRAM and the profile buffer its registered form, and the shell uses the same SRAM cells
as the core, so all memories go through the same three wrappers. Each cell has an ASIC behavioural
model in ``rtl/cells/asic`` and an FPGA wrapper with the same module name and ports in
``rtl/cells/fpga``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cell
     - Contract
   * - ``gen_sram_1r1w #(WIDTH, DEPTH)``
     - ``rd_data`` is valid the clock after ``rd_en`` and holds until the next ``rd_en``. A read and
       a write of one address in one clock are not allowed. The ASIC model reports them and returns
       X. Contents are undefined after power-up.
   * - ``gen_sram_dc #(WIDTH, DEPTH)``
     - the same rules with separate ``wr_clk`` and ``rd_clk`` and a read latency of one ``rd_clk``.
       A word is read only after its write has been seen through the pointer crossing of its user.
   * - ``gen_sram_dc_registered #(WIDTH, DEPTH)``
     - the rules of ``gen_sram_dc`` with a read latency of two ``rd_clk``. The word read with
       ``rd_en`` holds until the word of the next ``rd_en`` replaces it. The FPGA wrapper
       instantiates DP16KD blocks with the port B output register on (``REGMODE_B`` ``OUTREG``),
       because yosys maps inferred block RAM without it. ``DEPTH`` is at most 16,384.
   * - ``gen_clock_gate``
     - ``enable`` and ``test_enable`` are sampled for the next rising edge of ``clk`` and must come
       from flops on ``clk``. Registers behind the gate are written as
       ``always_ff @(posedge gated_clk) if (gated_en)``. ``test_enable`` forces the clock on.
   * - ``gen_clock_div2``
     - ``div_clk`` gives every second edge of ``clk``. Registers are written as
       ``always_ff @(posedge div_clk) if (div_en)``. The first active edge after reset release is
       the second ``clk`` edge in both flows.

The ASIC clock gate latches ``enable | test_enable`` while ``clk`` is low and drives ``gated_clk =
clk & latch`` with ``gated_en`` tied high. The FPGA wrapper passes ``clk`` through and drives
``gated_en = enable | test_enable``. The ASIC divider gates ``clk`` with a latched phase flop and
ties ``div_en`` high, and the FPGA wrapper passes ``clk`` with ``div_en`` high on every second
cycle. In both flows a register therefore loads on the same ``clk`` edges, so a design that keeps
the contract gives the same profile stream bit for bit.

Three points keep it that way in the core:

* Nothing samples ``gated_clk`` or ``div_clk`` as data. State that must change without a step, such
  as the valid bits that drop a cut-off frame in the front, runs on the free clock.
* Solver results cross to ``core_clk`` through a toggle and a one-clock ``prof_valid``. In the ASIC
  the divided edges are a subset of the ``core_clk`` edges, so this is a synchronous path. In the
  FPGA, where ``div_clk`` is ``core_clk``, all solver paths are timed as one cycle and no multicycle
  path is assumed.
* No memory user relies on read-during-write data, which the block RAM and the ASIC model give
  differently. The front skips a line-buffer write that would meet a read of the same address after
  a restart, the solver writes a column's ``yprev`` about three columns after reading it, the peak
  lists are read and written a row apart, and the FIFOs read only words whose write pointer has
  crossed.

Registers on a divided or gated clock take the cell's pair as the cell gives it (``div_clk`` and
``div_en``, or ``gated_clk`` and ``gated_en``), never ``clk`` with a phase of their own making, and
a unit that runs on the divided clock (``solve_rank``) gets the pair at its ports. An active edge
is a rising edge of the cell's clock with its enable high. Such registers load only on active
edges and the unit's outputs change only after them, so logic on ``core_clk`` sees each output
for a whole divided period. Both cell sets put the active edges on
the same ``clk`` edges: a gate on each edge for which ``enable | test_enable`` was high, a divider
on every second edge after the reset release edge, the first being the second edge, and on none
in reset. The top-level testbench checks this in both builds (``CELLS=asic`` and ``CELLS=fpga``):

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Check
     - Bound to
     - Fails on
   * - ``clock_gate_check``
     - every ``gen_clock_gate`` (stage 0 and tag gates of the front, each lane's gate)
     - an active edge for which the enable was low, or none for which it was high
   * - ``clock_divider_check``
     - ``gen_clock_div2``, and the ``div_clk`` and ``div_en`` ports of ``solve_rank``
     - an active edge that is not every second ``clk`` edge after the release, or one in reset
   * - ``divided_output_check``
     - the outputs of ``solve_rank`` to the lanes (``bank_taken``, ``list_rd_en``, ``list_bank``, ``list_rd_addr``)
     - a change that follows no active edge

The core reference cases run with either cell set (``CELLS=asic``, the default there, or
``CELLS=fpga``), and the top-level testbench runs the FPGA wrappers by default and the ASIC models
with ``CELLS=asic``. Each run compares the profiles with the model bit for bit.

Rates and buffers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 28 16

   * - Path
     - Need
     - Capacity
     - Headroom
   * - Sensor link, raw
     - 2,048 x 128 x 10 bit x 2,600/s = 6.82 Gb/s
     - 16 x 480 Mb/s = 7.68 Gb/s
     - 12.7%
   * - Sensor link, data slots
     - 6.82 Gb/s
     - 7.68 Gb/s x 128/144 = 6.83 Gb/s
     - 0.16%
   * - Capture writes
     - 327,680 B x 2,600/s = 852 MB/s
     -
     -
   * - Replay reads
     - 327,680 B x 839.2/s = 275 MB/s
     -
     -
   * - SDRAM, four channels
     - 852 + 275 = 1,127 MB/s
     - 4 x 533 = 2,133 MB/s raw, 1,493 MB/s at 70%
     - 32% at 70%
   * - SDRAM, one channel
     - 282 MB/s
     - 533 MB/s raw, 373 MB/s at 70%
     - 32% at 70%
   * - Core
     - 262,144 pixels at 4 a clock = 65,536 clocks a frame
     - 55 MHz gives 839.2 frames/s
     - 18 clocks a frame at 839 frames/s
   * - Solver
     - 2,048 columns x 8 clocks = 16,384 clocks a frame
     - 65,536 clocks a frame
     - factor 4
   * - Profile output
     - 24 datagrams x 1,106 byte times = 212.4 us a profile (16 and 141.6 us in version 1)
     - 1,192 us between profiles
     - factor 5.6

A frame stored packed is 2,048 x 128 x 10 / 8 = 327,680 bytes. The sum of 1,127 MB/s is the live
case, in which the writer fills a slot at the full link rate while the reader plays the previous
frame. Capture only writes and replay only reads. In the channel's pattern test, three row writes
to one row read keep the data bus busy on 96.5% of the clocks, which is 515 MB/s a channel, so the
70% figure is conservative. The slack of 18 clocks a frame in replay is why we allow no bubble in
the core input there (design review R5). A datagram takes 1,106 byte times
because the 1,040-byte payload carries 46 bytes of Ethernet, IPv4 and UDP framing, an 8-byte
preamble and a 12-byte gap.

A channel holds 409 frames, 157 ms at 2,600 frames/s.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Buffer
     - Size
     - Sizing
   * - Sensor-to-mem FIFO
     - 64 groups of 164 bits
     - 1.33 us of the link at 48 Mgroups/s. It covers the few clocks the writer spends on the start
       marker of a frame. Behind it each channel can fall 1,536 words (25.6 us of the link) behind
       before the writer stalls.
   * - Bridge write queue
     - 512 words a channel
     - one SDRAM row, drained into the channel write FIFO
   * - Channel write FIFO
     - 1,024 words
     - two rows, so a row can fill while the previous one is written
   * - Channel read FIFO
     - 512 words
     - the reader keeps at most 512 words a channel outstanding
   * - Channel read-ahead
     - 256 to 512 words a channel
     - 14.9 to 29.8 us at the replay rate, against about 4.5 us that a channel spends on a write row
       and a refresh
   * - Mem-to-core FIFO
     - 512 core groups of 107 bits
     - 9.3 us of core input on top of the read-ahead. The next slot's reads start before the head's
       last group leaves, so a frame boundary costs no bubble.
   * - Line buffers
     - six rows a lane
     - the vertical 7-tap pass
   * - Peak lists
     - two banks of COLS columns x 4 entries
     - the solver reads one frame while the lanes fill the next
   * - Profile buffer
     - two halves of 2,048 x 96 bits
     - a profile takes 212.4 us to send and the core delivers one at most every 1,192 us, so a half
       is free whenever a profile starts
   * - Host FIFOs
     - six commands and six responses, four of each in FIFO memory and two at its read side
     - the bridge stops reading the USB FIFO while a response waits

The sensor FIFO cannot hold the link back. ``sensor_fifo_guard`` on its write side watches
``wr_ready`` and cuts off a frame that loses a group, as the interface description lays down
(Sensor FIFO overflow). The frame is then abandoned by the bridge and never committed.

Live latency
~~~~~~~~~~~~

Live latency runs from the last pixel of a frame on the link to the last bit of its profile on
RGMII, against the 2 ms limit.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - ``eof`` group held for the blanking check, 16 slots
     - 0.3 us
   * - Sensor FIFO, last part row, ``wack`` and commit (allowance)
     - 10 us
   * - Reader start and FIFO fill (allowance)
     - 5 us
   * - Core intake, 65,536 clocks
     - 1,191.6 us
   * - Flush of the last three rows, 1,536 steps and 41 to empty the front, and the peak lanes
     - 28.8 us
   * - Solver, 16,384 clocks and about 20 of pipeline
     - 298.3 us
   * - Profile on the wire, 24 datagrams
     - 212.4 us
   * - Total
     - 1,746.4 us

The margin is 254 us. The transmitter starts a profile only when it is complete in the buffer, so
all 24 datagrams follow the solver. In version 1 the 16 datagrams take 141.6 us and the total is
1,675.6 us.

Link loss
---------

A sensor head may be swapped at any time. A lost link must cost only the partial frame, and the
design recovers within 1 ms without a core reset.

The receiver knows two kinds of loss. A lost clock stops the sensor domain, so only the mem domain
can see it. A decode loss (a word that is not a control code, a code out of sequence, or a failed
training check) happens with the clock running and is seen by the decoder. On a decode loss the
decoder sends one abort group if a frame is open, raises ``link_fault`` and drops ``link_ok``. It
then sends nothing until the sensor domain is reset.

``link_monitor`` runs on ``mem_clk`` and reads ``clk_toggle``, ``link_ok``, ``link_fault`` and the
PHY sequencer's ``ready`` through two-flop synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Result
   * - no ``clk_toggle`` edge for 267 clocks (2 us)
     - clock lost, ``sensor_hold`` held high
   * - four edges in a row while lost, each within 2 us
     - clock back, PHY restart requested
   * - ``link_fault`` rises while the clock is alive
     - ``sensor_hold`` pulsed for 16 clocks (120 ns) and PHY restart requested
   * - a PHY restart requested, running, or its ``ready`` not yet seen
     - ``sensor_hold`` held high (about 0.8 us from the request)
   * - clock alive, no pulse, ``link_ok`` high and ``link_fault`` low
     - ``link_up`` high
   * - ``link_up`` falls
     - one-clock ``link_loss`` pulse, ``losses`` counts up (wrapping at 16 bits)

``clk_toggle`` toggles every 16 ``sensor_clk`` cycles, so a running clock gives an edge every 133 ns
and the 2 us limit is 15 missing edges. The fault pulse is edge-triggered, so a fault that stays up
pulses the reset only once. A PHY restart stops ``sensor_clk`` for 480 ns, which the monitor does not
take for a loss. The restart handshake ends when the sequencer's ``ready`` is back, so the sensor
domain leaves reset only after the PHY has started again. The top level drives the sensor domain reset and the sensor side of the
sensor-to-mem FIFO from ``sensor_hold``, asserted at once and released on ``sensor_clk``. After the
reset the receiver runs the full alignment again whatever the cause, because a swapped head needs
new taps and word boundaries.

Note that a lost clock leaves no abort group, because the sensor domain has no clock to send it. The
bridge therefore drops its open frame on ``link_loss`` in both cases. On a decode loss the abort
group and the FIFO reset race, and the abort group may be flushed before the bridge reads it. Either
way the open frame does not get its ``eof``. The bridge abandons the slot, counts the loss in
``gaps``, restarts the live count, and sets ``flags[0]`` in the header of the next committed frame.
The core goes on with the frames already committed.

Recovery ends when the first complete frame after the link returns is committed. We count from the
moment the pairs are good again.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Head kept running
     - Head swapped
   * - PHY restart
     - 0.8 us
     - during the training
   * - Alignment
     - 108.3 us
     - during the training
   * - First usable frame starts
     - 493.7 us
     - 534.6 us
   * - Its ``eof`` leaves after the blanking check
     - 878.0 us
     - 918.9 us
   * - Commit
     - 888.0 us
     - 928.9 us

With the clock running, the PHY restart takes about 0.8 us (two synchronizers and the 640 ns
sequence), the alignment at most 108.3 us, and the next frame starts within 384.6 us.
After a head swap the new head trains for 150 us. The delay search finishes during the training, but
the slot search waits for the first data row, and the frame of that row cannot be used because its
``sof`` group was sent before the receiver was aligned. A head that trains for longer adds the
difference, which is why the assumed start-up window ends at 215 us (994 us at commit). Both cases
meet 1 ms. The architecture plan's 885 us assumed that the aligner keeps its taps across a loss and
spends 105 us. The receiver searches afresh after each loss instead, which covers a swapped head and
fits the budget.

Reset of one domain alone
-------------------------

Each domain has a separate reset, asserted asynchronously and released on the domain's clock. The
causes are listed in the clock and reset plan. All crossings have a two-sided reset, so a reset on
either side empties it, and neither side transfers until both sides have left reset.

.. list-table::
   :header-rows: 1
   :widths: 10 32 32 26

   * - Domain
     - Lost
     - Seen by the other domains
     - Traffic resumes
   * - sensor
     - the alignment, the frame being received and the sensor-to-mem FIFO. The DELAYF taps keep
       their values until the next search loads them, and the statistics are kept.
     - ``link_up`` falls and the bridge treats it as a link loss (see Link loss). ``CFG_STATUS[1]``
       reads 0 until the sensor copy of the configuration is back.
     - at the first frame start after a new alignment (16 us at least, 108 us at most with frames
       running)
   * - mem
     - the ring, the capture and the SDRAM contents (refresh stops for the 200 us power-up wait),
       the mode and the counters. Frame sequence numbers restart at 0.
     - the core sees ``in_reset``, drops the frame it is receiving and flushes the last whole frame,
       whose profile still leaves. The link monitor runs on ``mem_clk``, so the sensor domain is
       held in reset until four clock edges arrive and the PHY has restarted, and then realigns.
       The host and PHY receive clock monitors run on ``clk_ref_25``, so the host, eth and eth_rx
       domains are not reset. ``eth_rx_rst_n`` stays high through a mem reset at every link speed
       (125, 25 and 2.5 MHz ``eth_rxc``), and ``ETH_PROFILES_DROPPED`` does not change.
     - once the channels report ``ready`` 200 us after the reset, at the next frame start. The mode
       applies when the register file has sent the configuration again.
   * - core
     - all registers (all settings return to their reset values, ``MEM_MODE`` to idle), the frames in
       the core, both list banks, ``yprev``, the profile buffer, host commands and responses in
       flight (no response), and the trace record
     - the reader drops its head if it was started, that is if its first group is in the core FIFO,
       counts a frame as aborted if one is open at the FIFO (the head, or the frame before it cut
       off in its last groups), discards read words in
       flight and gives back its other slot. A datagram on the wire ends with a byte carrying TX_ER
       and its profile is counted in ``ETH_PROFILES_DROPPED``. The mem, sensor and eth domains
       receive the reset copies, so the bridge returns to idle. The idle copy reaches the mem
       domain before the core FIFO leaves reset (about one core clock and four mem clocks after
       the reset ends, against three core clocks and three mem clocks), so the reader picks
       nothing in the old mode after the reset. When the host sets ``MEM_MODE`` again, replay
       starts at slot 0, and live drops the slots queued before the reset (ring rule 8).
     - the core takes the next frame start once both sides of its FIFO have left reset. Live or
       replay resumes when the host sets ``MEM_MODE`` again. The first profile after the reset is
       ranked on strength alone.
   * - eth
     - the frame on the wire, which stops without a valid FCS, the profiles in the buffer, the eth
       counters and the IP identification
     - a profile whose first column arrives while the buffer is in reset is dropped and counted in
       ``PROFILE_BUFFER_DROPPED``. ``CFG_STATUS[2]`` reads 0 until the eth copy is back.
     - with the first profile that starts after both sides of the buffer have left reset
   * - eth_rx
     - the link status, which reads down
     - profiles that would start are dropped whole and counted in ``ETH_PROFILES_DROPPED``. A
       datagram already on the wire completes and the rest of its profile is dropped.
     - with the first profile that starts after eight ``eth_rxc`` cycles have reported gigabit full
       duplex
   * - host
     - a partial command, commands and responses in the bridge, and ``HOST_ERRORS``
     - the core side of the request and response FIFOs is held in reset with it. The registers keep
       their values.
     - the next command after the reset ends

No port accepts a transfer while the logic behind it is in reset (design review R1, R7 and R8).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Held off by
   * - async FIFOs (sensor to mem, mem to core, host pair)
     - ``wr_ready`` and ``rd_valid`` are low while either side is in reset or clearing
   * - core input
     - ``in_ready`` is low during reset, in the first clock after it and while ``in_reset`` is high
   * - bridge input
     - the read side of the sensor FIFO is held in reset with ``sensor_hold``, and groups that arrive
       while ``link_up`` is low are dropped
   * - SDRAM ports
     - ``cmd_ready`` and ``wdata_ready`` stay low until ``ready``, and the bridge opens and picks no
       slot before all four channels are ready
   * - profile buffer
     - the core side refuses a profile start while the buffer is in reset, and the eth side sees no
       published profile
   * - configuration and status
     - a copy for a domain in reset stays pending and is delivered after the reset. The domain runs
       on its reset values meanwhile, and ``CFG_STATUS`` shows it.
   * - USB FIFO
     - nothing is read while the core or host domain is in reset
   * - RGMII transmit
     - no frame starts while the link is not good

Port reset checks
~~~~~~~~~~~~~~~~~

The top-level testbench binds a check to every port between clock domains
(``tb/top/port_reset_checks.sv``), so every top-level test checks every port. A check fails when
its port transfers while a reset it is checked against is active. The port's own domain reset
counts from the moment it is asserted. A reset of the far side reaches the port through two-flop
synchronizers, so the port may still transfer in the first clocks after the far reset is asserted,
and must not from the clock named in the table until that reset ends. A FIFO or buffer side is
also checked against its own ``in_reset``, which stays high after both resets end until the
pointers are clear.

.. list-table::
   :header-rows: 1
   :widths: 12 26 24 38

   * - Domain
     - Port
     - Transfer
     - Checked against
   * - sensor
     - sensor FIFO write
     - ``wr_valid`` and ``wr_ready``
     - ``sensor_rst_n`` and ``wr_in_reset``, the read-side reset (``mem_rst_n`` and not ``sensor_hold``) from the third ``sensor_sclk`` clock
   * - mem
     - sensor FIFO read (bridge input)
     - ``rd_valid`` and ``rd_ready``
     - the read-side reset and ``rd_in_reset``, ``sensor_rst_n`` from the third clock
   * - mem
     - core FIFO write (bridge output)
     - ``wr_valid`` and ``wr_ready``
     - ``mem_rst_n`` and ``wr_in_reset``, ``core_rst_n`` from the third clock
   * - mem
     - SDRAM command, channels a to d
     - ``cmd_valid`` and ``cmd_ready``
     - ``mem_rst_n``, and ``ready`` low (power-up wait and initialization)
   * - mem
     - SDRAM write data, channels a to d
     - ``wdata_valid`` and ``wdata_ready``
     - ``mem_rst_n`` and ``ready`` low
   * - mem
     - SDRAM read data, channels a to d
     - ``rdata_valid`` and ``rdata_ready``
     - ``mem_rst_n``
   * - mem
     - SDRAM command pins, channels a to d
     - ACTIVE, READ or WRITE on ``cs_n``, ``ras_n``, ``cas_n`` and ``we_n``
     - ``ready`` low, from the second clock (the command passes two registers)
   * - core
     - core FIFO read
     - ``rd_valid`` and ``rd_ready``
     - ``core_rst_n`` and ``rd_in_reset``, ``mem_rst_n`` from the third clock
   * - core
     - core input (``line_core``)
     - ``in_valid`` and ``in_ready``
     - ``core_rst_n`` and the first clock after it, ``in_reset``
   * - core
     - profile buffer, core side
     - a column written (``prof_valid`` of an accepted profile)
     - ``core_rst_n`` and the core side's ``in_reset``, ``eth_rst_n`` from the third clock
   * - core
     - host request FIFO read (register file)
     - ``rd_valid`` and ``rd_ready``
     - its read-side reset (``core_rst_n`` with the host clock alive) and ``rd_in_reset``, ``host_rst_n`` from the third clock
   * - core
     - host response FIFO write
     - ``wr_valid`` and ``wr_ready``
     - its write-side reset (``core_rst_n`` with the host clock alive) and ``wr_in_reset``, ``host_rst_n`` from the third clock
   * - core
     - configuration bundles to mem, sensor and eth, source
     - request raised
     - ``core_rst_n``
   * - mem, sensor, eth
     - configuration bundles, destination
     - ``dst_update``
     - the domain's reset, ``core_rst_n`` from the fourth clock
   * - mem, sensor, eth
     - status bundles to the core, source
     - request raised
     - the domain's reset
   * - core
     - status bundles and host error counters, destination
     - ``dst_update``
     - ``core_rst_n`` (with the host clock alive for the counters), the source domain's reset from the fourth clock
   * - eth
     - profile buffer, eth side
     - a published profile offered (``ready``) or a column read taken (``rd_en`` outside the eth
       side's ``in_reset``; the MAC sees the reset a clock late and its read in that clock is
       ignored)
     - ``eth_rst_n`` and the eth side's ``in_reset``, ``core_rst_n`` from the third clock
   * - eth
     - RGMII transmit bytes
     - ``tx_en`` of the MAC
     - ``eth_rst_n``
   * - eth_rx
     - in-band link status
     - ``link_good``
     - ``eth_rx_rst_n``
   * - host
     - USB FIFO read bytes
     - RD# and OE# low with RXF# low
     - ``host_rst_n``, the core side of the host FIFOs from the fourth clock
   * - host
     - USB FIFO write bytes
     - WR# low with TXE# low
     - ``host_rst_n``
   * - host
     - host request FIFO write
     - ``wr_valid`` and ``wr_ready``
     - ``host_rst_n`` and ``wr_in_reset``, the core side from the third clock
   * - host
     - host response FIFO read
     - ``rd_valid`` and ``rd_ready``
     - ``host_rst_n`` and ``rd_in_reset``, the core side from the third clock
   * - host
     - host error counters bundle, source
     - request raised
     - ``host_rst_n``

The remaining signals between domains carry levels and no transfer, so they are not bound:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signal
     - Reason
   * - sensor clock toggle, link ok and link fault into ``link_monitor``
     - levels through two-flop synchronizers, whose effect is ``sensor_hold`` itself
   * - host and PHY receive clock toggles into the clock monitors
     - levels, whose effect is the host and eth_rx resets themselves
   * - ``rx_link_good`` into the eth domain, ``host_alive`` into the core domain
     - levels, checked at their source (the in-band link status) or used as a reset
   * - ``phy_rst`` to the sensor PHY
     - a reset without a port behind it, the receiver's groups are checked at the sensor FIFO
   * - SDRAM data pins
     - captured without reset (one LSR per pad), the words are checked at ``rdata_valid``

Verification
------------

Core
~~~~

The model writes each case into ``tests/cases/core_<name>``, and ``tb/core_ref/run.sh <case>`` runs
the ``hessian_front`` and ``line_core`` testbenches on it, plain, with stalls, and with stalls and
cut-off frames. Each hex file starts with a comment line that marks it as generated. The frames of a
case are processed in order from a core reset, so later profiles depend on the ``yprev`` left by
earlier ones.

=================  =========================================================================
File               Content
=================  =========================================================================
case.txt           generator command, rows, cols, frame count, configuration
cfg.hex            ``core_cfg_t`` as one packed hex word
frame_<n>.hex      pixels in raster order, one 3-digit word a line
hessian_<n>.hex    ``rn lam ny sat`` per pixel in raster order (18, 18 and 17-bit two's complement, 1 bit)
lists_<n>.hex      per column, the count and then four entries ``row strength rn pn width`` (unused 0)
profile_<n>.hex    per column, ranks 0 to 3 as four s16 words, rank 0 leftmost
widths_<n>.hex     per column, ranks 0 to 3 as four u8 widths, rank 0 leftmost
=================  =========================================================================

Sensor receiver
~~~~~~~~~~~~~~~

The unit testbenches drive the pads with serial bits, from a built-in source or from the shared
sensor-head model. Each lane has a separate skew of up to 7.5 ns (3.6 bit periods), and the skews
change on a head swap. Pixel values are a function of frame, row, slot and lane, and lane 0 of the
first group carries the frame number, so the checker knows each expected pixel. A pixel error is
only reported against a frame that ends with ``eof``, because a lost lane is caught at the next
blanking. The testbench brings a DELAYF model that queues its events, because an always block
with an intra-assignment delay loses any pulse shorter than the delay under Verilator. The lane
skews are modelled the same way.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Checks
   * - ``sensor_rx`` (ROWS 8)
     - bring-up, two clean frames, a bad control word in mid-frame, a data pair lost for 20 us in
       mid-frame, a pair lost in the blanking after the last row (1,023 groups then one abort, no
       ``eof``), the receiver disabled in mid-frame, a head swap with the clock running, a head swap
       after 30 us without clock, and a new head with one data pair open until the search has failed
       several times
   * - ``sensor_rx_live_loss`` (ROWS 128)
     - bad control word in row 64 with frames running, first complete frame within 990 us
   * - ``sensor_rx_head_swap`` (ROWS 128)
     - clock gone for 30 us in row 64, new skews, 150 us of training, first complete frame within
       990 us of the clock's return
   * - ``sensor_rx_head`` (ROWS 8)
     - the shared sensor-head model with 120 ppm drift and skews of 1 to 5 ns: a corrupted frame
       word, a data lane open for 20 us, and a head swap with 30 us without clock and 150 us of
       training, each followed by a complete frame within 990 us
   * - ``sensor_rx_wrong_order`` (ROWS 4)
     - the PHY reset released with the edge clock running, as before the start-up sequence. The
       IDDRX2F and CLKDIVF models report the release and the link must not come up within 200 us.
       The run ends with ``$finish`` so that its coverage data is written, and the script passes
       only if its log holds an IDDRX2F error, the failure line and the end line.
   * - ``link_monitor``
     - with the start-up sequencer: hold until the clock runs and the PHY has started (two starts at
       power-on), a 1.9 us toggle period is not a loss, loss declared 2 us after the last edge, one
       loss per event, one PHY start for a clock return and for a fault, a fault hold of 90 to 130
       clocks, a held fault pulses once, and every PHY reset released with the edge clock stopped
   * - ``fifo_guard``
     - 400 frames of 12 groups into a write port that refuses groups at random: every frame that lost
       a group is cut off and counted once, every other frame arrives whole and in order

Frame ring
~~~~~~~~~~

Each counterexample of the ring model and each ring case of the design review is a scenario of the
bridge unit testbench (``tb/bridge/run.sh``, scenario names below). The frame ring model record
lists the matching top-level tests.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Scenario
     - Case
   * - ``capture_commit_live``
     - first counterexample, capture with ``capture_keep`` clear and live while the last capture
       frame commits
   * - ``ring_relocation``
     - second counterexample, a capture of one held, the core stalled until four live frames wait,
       then ``capture_keep`` cleared
   * - ``replay_to_idle``
     - looping replay changed to idle just after a frame's last group, the held frame follows with
       ``flush``
   * - ``replay_to_capture``
     - looping replay of two, then a capture of three, consecutive and with no held slot written
       (R2)
   * - ``capture_live_replay``
     - capture, live and replay in that order, and replay plays the capture (R10)
   * - ``live_recovery``
     - link loss in each of the four live frame positions, the first whole frame after it is stored
   * - ``core_reset``, ``mem_reset``
     - a reset of one domain in mid-traffic
   * - ``core_reset_ahead``
     - a core reset while the reader holds a started replay frame and the next slot, replay resumes
       at the first slot not started
   * - ``core_reset_sweep``
     - 24 core FIFO resets of 2 to 30 clocks over a replay, some with a kept word waiting at the
       fetch in the abort clock, some while words of the last abort are still discarded
   * - ``core_reset_phase``
     - 208 core FIFO resets of 2 and 3 clocks, each at its own offset from a given core group of a
       replay frame, around the frame end and in mid-frame, over every phase of the fetch: a frame
       open at the core FIFO is counted once, replay resumes at the slot after the last one whose
       first group reached the FIFO, frames reach the FIFO in ring order, and the core sees no gap
   * - ``decide_window``
     - ``MEM_MODE`` written and the link lost in the clocks in which the writer decides on a frame
       start: the capture stays consecutive and the first whole frame after the loss is stored
   * - ``capture_full``
     - a capture count above 409 captures 409 held frames, live then stores nothing, and replay plays
       all 409
   * - ``capture_count_raised``
     - a count raised from two to three in mid-run captures three consecutive frames, a count then
       raised to five in capture stores nothing, and capture entered again captures five from slot 0

Resets at the top level
~~~~~~~~~~~~~~~~~~~~~~~

``tb_top_reset_<domain>_alone`` resets one domain for 10 us in mid-traffic and then checks that
profiles resume and every domain holds the current configuration. ``tb_top_first_cycle_<domain>``
does the same and also presents transfers at the domain's ports in exactly the first clock after
its synchronized reset rises. The test counts the domain's clock edges from the release edge and
fails unless the transfer was in place at the next edge with the domain still out of reset. Levels
are read at the falling edge before that clock.

.. list-table::
   :header-rows: 1
   :widths: 16 22 38 24

   * - Domain
     - Reset in
     - Presented in the first clock
     - Expected
   * - sensor
     - a data row
     - a marked group at the sensor FIFO write
     - held off (``wr_ready`` low), the group never reaches the bridge
   * - mem
     - a data row, for 1 us
     - a write command on all four SDRAM channels, a marked group at the core FIFO write
     - held off (``cmd_ready`` and the FIFO's ``wr_ready`` low), no ACTIVE, READ or WRITE on the pins before ``ready``, the group never reaches the core
   * - core
     - a frame at the core input
     - a marked group at the core input, a profile start at the profile buffer
     - held off (``in_ready`` low), the start is dropped and ``PROFILE_BUFFER_DROPPED`` reads 1
   * - eth
     - a datagram on the wire
     - a profile start at the profile buffer on the first core clock after it
     - no profile offered and no byte sent in that eth clock, the start is dropped and counted
   * - eth_rx
     - a datagram on the wire (receive clock stopped)
     - the PHY's in-band status, gigabit full duplex
     - link good reported after exactly eight ``eth_rxc`` clocks
   * - host
     - a write command, after six of its eight bytes
     - the first byte of a read of ``ID`` (RXF# low)
     - not read in that clock, then answered with the identity, and the cut write is lost

The mem reset lasts 1 us in this test, because refresh stops through the reset and the power-up
wait (review row D3) and a 10 us pulse can stretch the refresh interval past 15.6 us, which the
SDRAM model reports.

``tb/top/planted_port_fault.sh`` shows that the checks fire. It copies the design, removes
``!wr_in_reset`` from the async FIFO's ``wr_ready``, builds the testbench on the copy and runs
``tb_top_first_cycle_mem`` until the first report, and it passes only if a FIFO write check
reports a transfer.

What is not yet run
~~~~~~~~~~~~~~~~~~~

At ROWS 128 through the whole design, ``make full-frame`` runs outside CI
(``runs/top_full_frame.md``). With the line width (RTL of 9963174, every profile in version 2)
a capture of 409 frames at 2,604 frames/s commits every frame, and every slot then holds exactly
its frame. The replay leaves fifteen consecutive frames, the last slot and the wrap among them,
1,191.6 us apart (839.2 frames/s). Sixteen link-loss cases recover in at most 988.3 us with
215 us of head training, and the live latency is 1,736.3 us over nine profiles to the end of the
24th datagram, against the derived 1,746.4 us above. Release 1.0 (RTL of 6d051db) gave
1,665.2 us in 16 datagrams. The replay reaches slot 401 through one testbench write of the
reader's next slot, so a replay counting from slot 0 to 408 on its own was run at full size on
release 1.0 only (``make full-replay``), and not on the width RTL. The full-frame tests run
version 2 alone, so version 1 at full size is not run.
