Capture and replay bridge
=========================

The bridge (``frame_bridge``, ``mem_clk``) sits between the sensor-to-mem FIFO, the four SDRAM
channels and the mem-to-core FIFO. It packs 16-pixel groups into 32-bit words, stripes them over
the channels, keeps a ring of frame slots, and plays committed slots back to the core as 4-pixel
groups. It is built from a writer, four channel write queues, four command arbiters, a reader and
the ring state with its metadata memory.

Frame store
-----------

A 16-pixel group packs into 160 bits with pixel k at bits [10k+9:10k], and word w (0 to 4) holds
bits [32w+31:32w]. Groups are numbered G = row * (COLS/16) + i in frame order. Group G goes to
channel G mod 4, where it is channel-local group L = G div 4 and occupies words 5L to 5L+4 of the
slot. Channel index 0 to 3 is SDRAM channel a to d.

A full frame has 16,384 groups, so every channel holds 4,096 groups or 20,480 words of it. That is
exactly 40 SDRAM rows of 512 words, so slot s starts at linear row 40s of every channel. A channel
has 16,384 rows, which gives 409 slots (16,360 rows). The 24 rows left over cannot hold a slot.
Short frames use the start of the same slot. For example, COLS = 2048 and ROWS = 8 give 1,280 words
a channel, which is two full rows and half of a third.

The SDRAM word address is {R[13:0], column[8:0]} with R the linear row. A slot's words are written
in order, so word n of slot s in a channel sits at row 40s + n div 512 and column n mod 512.

Write path
----------

At each frame start the writer decides whether to store the frame (see `Modes`_). If it does, it
puts a start marker holding the slot into all four write queues and then sends each group to queue
G mod 4, which writes the five words into its 512-entry queue memory one a clock. After the last
group it puts an end marker into all four queues. A frame that is cut off (link loss, an abort
group, a frame start or end at the wrong group count) gets an end marker flagged as abandoned.

Each queue drains into its channel's write buffer and issues a write command once the 512 words of
a row have been pushed, or at an end marker for the part row that is left. At a normal end marker
the queue waits until every write command it has issued is acknowledged (``wack``) and then raises
``closed``. The slot commits in the clock in which all four queues are closed, which also releases
them. A commit writes the frame header into the metadata memory and makes the slot visible to the
reader. Only one frame can wait for its commit, so the writer holds a second normal end marker
until the first has committed. At 2,600 frames/s the commit takes a few microseconds of a 385 us
frame, so this never stalls the link in practice.

An abandoned end marker only issues the part row. The slot is not committed and the next stored
frame reuses it. The channel executes commands in order, so the new frame's words land after the
abandoned ones.

Every channel has a command arbiter, which registers one command at a time and alternates between
the write queue and the reader when both wait.

Read path
---------

The reader holds at most two slots: the head, which it is unpacking, and one read ahead. It picks a
new slot once every channel has issued all reads of the newest slot it holds. Each channel then
reads the newest slot in half rows of 256 words (the last one shorter for short frames). A read is
issued only while at most 256 words of that channel are requested and not yet taken, so at most
512 words are ever outstanding and the channel's 512-word read buffer can never overrun.

The unpacker takes the five words of group G from channel G mod 4 and sends the group as four core
groups, pixel j of core group m being column 4m + j. The first core group of a frame carries
``sof`` and the header, the last carries ``eof``, and ``flush`` is set with ``eof`` when the reader
holds no second slot at that moment. The unpacker gives four core groups in five clocks, which is
twice the 2.4 mem clocks a core group that the core takes at 55 MHz.

Replay needs 275 MB/s and live at most 852 MB/s of writes, shared over the four channels. Each
channel keeps between 256 and 512 words requested ahead, which lasts 2,000 to 4,000 mem clocks at
the replay rate, against at most about 600 clocks that a channel spends on one write row and a
refresh. So the mem-to-core FIFO never runs dry inside a replay.

Frame header
------------

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``seq``
     - count of frame starts seen on the link since the mem reset, at this frame's start
   * - ``gaps``
     - count of link losses since the mem reset, at the frame's end
   * - ``mode``
     - mode in which the reader played the slot (live or replay)
   * - ``slot``
     - slot number
   * - ``flags[0]``
     - a link loss happened since the previous committed frame
   * - ``flags[1]``
     - a frame was dropped or abandoned since the previous committed frame

Modes
-----

The mode comes from ``cfg.mode``. The writer samples it at each frame start and the reader samples
it when it holds no read-ahead slot, so a change takes effect at a frame boundary on each side.

.. list-table::
   :header-rows: 1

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
     - stores consecutive frames into slots 0 to N-1 (N = ``capture_count``, 1 to 409)
     - picks nothing
   * - Replay
     - drops frames
     - plays slots 0 to captured-1 in order, from slot 0 again if ``replay_loop`` is set

Ring rules
----------

These rules hold in every mode and are what the models check.

1. A slot commits only after all four channels have acknowledged its last write. The reader picks
   committed slots only, so a partial frame never reaches the core.
2. The writer never opens a slot the reader holds (head or read ahead), a live slot that is queued
   for the reader, or the slot that is waiting for its commit.
3. A change into capture starts the capture only at a frame start at which the reader holds
   nothing and no commit is pending. Earlier frames are dropped, so the captured frames stay
   consecutive. Starting a capture discards the old capture and every queued live slot.
4. A capture is held while ``capture_keep`` is set and at least one frame is captured. Live mode
   never writes into a held capture. With up to 405 captured frames the live ring takes the four
   slots after the capture. With more, live drops every frame and sets ``live_wait`` until
   ``capture_keep`` is cleared. Once the capture is released, the ring moves to slot 0 and the
   capture is given up as a whole when live writes into it.
5. Live takes the frame when the count of live frame starts is a multiple of four. The count
   restarts on entering live, while the link is down and after an abandoned frame, so the first
   whole frame after a link returns is always stored.
6. A live frame is dropped and counted in ``frames_dropped`` when its slot is not free or the ring
   already holds four frames, counting the one waiting to commit.
7. While a capture frame is waiting for its commit, live stores nothing.
8. On entering live, committed live slots of an earlier live period that the reader does not hold
   are dropped, so live never plays an old frame first.
9. ``flush`` is clear on an ``eof`` only when the reader already holds the next slot. The reader
   never gives up a held slot except on a reset of the core FIFO, so the core is never left waiting
   for a frame start that does not come.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect on the bridge
   * - mem
     - everything in the bridge and the channels starts over: the ring is empty, the capture is lost,
       the mode is ``MEM_CFG_RESET`` until the register file sends the configuration again.
       Both FIFOs are reset from the mem side, so the core sees ``in_reset`` and flushes the tail of
       its last whole frame itself.
   * - core
     - ``out_in_reset`` is asserted. On its first clock the reader drops the head if any of its
       groups was sent, counts it as aborted, discards every read word still on its way, and gives
       its other slot back. After the reset it picks again, in live from the oldest queued slot and
       in replay from the first slot not yet started.
   * - sensor (link loss)
     - the open frame is abandoned and its slot reused, ``gaps`` counts up, and the header of the
       next committed frame carries ``flags[0]``.

Groups that arrive while ``link_up`` is low are dropped, and no slot is opened or picked until every
channel reports ``ch_ready``.

Configuration and status
------------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``cfg.mode``
     - idle, live, capture or replay
   * - ``cfg.capture_count``
     - N, frames to capture, 0 is taken as 1 and values above 409 as 409
   * - ``cfg.replay_loop``
     - replay starts again at slot 0 after the last captured slot
   * - ``cfg.capture_keep``
     - the capture is held and live keeps out of it
   * - ``stat.live_wait``
     - live waits because more than 405 frames are held
   * - ``stat.capture_held``, ``stat.captured_frames``
     - held capture and its length
   * - ``stat.gaps``, ``stat.link_losses``
     - link losses since the mem reset
   * - ``stat.frames_committed``
     - committed slots in every mode
   * - ``stat.frames_dropped``
     - live frames not stored, abandoned frames and frames aborted toward the core
   * - ``stat.channel_ready``, ``stat.mode_active``
     - channel initialisation done, and the mode the writer last sampled

What the models found
---------------------

The ring was checked in Murphi (``make model``) before the bridge was written, with two channels,
three slots and a live ring of two. Two counterexamples changed the design. In the first, a capture
frame was still waiting for its commit when live, with the capture released, wrote slot 0 and gave
up the capture, so the pending frame then committed past the end of the capture. Rule 7 fixes it.
In the second, clearing ``capture_keep`` moved the live ring to slot 0 while four frames still
waited at its old place, and a fifth live frame overran the queue. The occupancy check of rule 6
fixes it.

The models also settled what the second review asked about the flush bit. Because the reader picks
its next slot before the head's ``eof`` leaves and then always plays it, a change from looping
replay to idle just after a frame's last group still sends the held frame, and its ``eof`` carries
``flush``. No separate flush token is needed. A mem reset just after one row of the next frame
cuts that frame off at the core, which then flushes the tail of the previous frame on ``in_reset``.

The model is cut down to finish within five minutes. It runs five configurations rather than one,
so link loss, core reset and mem reset are each checked alone and never together. Replay is left out
of the link-loss run, and the reset runs start from a held capture and leave out capture mode.
Frames are abstracted to one write and one read command a channel, and the core FIFO is folded into
the core. The live ring has two slots and takes every second frame. The header contents and the
pixel data are not modelled.
