Sensor-head link timing budget
==============================

The sensor head drives 18 LVDS pairs into bank 7: a 240 MHz clock with data on both edges, a
frame lane and 16 data lanes, each at 480 Mb/s. The clock pair enters on PCLKT7_0 and drives
ECLKSYNCB, which gives the 240 MHz edge clock ``sensor_eclk``, and CLKDIVF divides it by two into
``sensor_sclk`` (120 MHz). Each of the 17 word lanes passes through a DELAYF and an IDDRX2F, which
hands four bits to the fabric on every ``sensor_sclk`` edge.

The receiver does not rely on a fixed phase between the clock and the data. After every reset of
the sensor domain it searches a delay tap for each lane on the training words, cuts 10-bit words
at a boundary found for each lane, and lines the data lanes up with the frame lane by whole slots.
This budget is therefore not a sum of setup and hold times, as the SDRAM budget is. It gives the
ranges within which the head must stay for that search to work, the eye that the search needs,
and the time it takes to bring the link back after a loss.

Assumed figures
---------------

The head is not specified to us. Every figure in the first table is our assumption, taken from
the specification's link format, and a real head must be checked against it before it is
connected. The delay tap in the second table comes from the simulation model of DELAYF and must be
measured on a board.

.. list-table:: Sensor head and board (assumed)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Used for
   * - Bit rate per pair
     - 480 Mb/s, bit period 2.083 ns
     - everything below
   * - Clock
     - 240 MHz, data on both edges
     - ``sensor_eclk``
   * - Phase of the data against the clock at the pins
     - any, but static
     - taken up by the delay search
   * - Word and slot
     - 10 bits MSB first, slot 20.83 ns (48 Mslot/s)
     - word boundary, slot strobes
   * - Data lanes in blanking
     - 0x0E3 in the first blanking slot after a data row, 0x3E0 in the others
     - slot alignment, training check
   * - Static skew of a data lane against the frame lane
     - up to 10 bit periods (20.8 ns) either way
     - word boundary and deskew lines
   * - Frequency offset of the head clock
     - up to 120 ppm
     - tested figure, see below
   * - Training after the head's clock starts
     - at least 150 us of training words only
     - delay search on a swapped head
   * - First frame start after the head's clock starts
     - within 215 us
     - recovery within 1 ms
   * - Jitter and duty-cycle distortion
     - not known
     - eye at the IDDRX2F
   * - Termination
     - on chip, 100 ohm across each pair (``DIFFRESISTOR=100``), none on the board
     - eye at the IDDRX2F

.. list-table:: FPGA figures (assumed)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Source
   * - DELAYF tap
     - 25 ps
     - simulation model, needs a board measurement
   * - DELAYF range
     - taps 0 to 127 (3.18 ns)
     - simulation model
   * - IDDRX2F setup and hold
     - not used separately
     - counted in the eye that the search sees

Sampling point and eye
----------------------

All 17 lanes step their taps together and read, at each tap, the word boundary at which two
training words sit. The reading stays the same while the sampling point is inside a bit and
changes, or becomes unstable, where it meets a data transition. A coarse pass in steps of 16 taps
finds the first change E and the eye after it, and two fine passes in steps of 2 taps find where
that eye starts (S) and ends. The lane is parked in the middle of the eye when both ends lie within
the 128 taps, and otherwise half a bit (42 taps) past S, or 42 taps before E when S lies above tap
85 (the specification's Alignment section gives the exact rule).

Let W be the width, on the delay axis, of the region around a data transition in which the
IDDRX2F does not sample reliably. It holds the jitter, the duty-cycle distortion and the setup and
hold window of the IDDRX2F. The transition regions repeat every bit period, so the eye is one bit
less W wide, and the eye after E closes within range when E + 83 taps is at most 126, that is for
E up to about 43 taps. A lane's E falls anywhere in the first bit, so about half the lanes are
centred and the rest use the half-bit rule.

.. list-table:: Sampling margins per lane, 25 ps taps
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Both edges in range
     - One edge in range
   * - Bit period
     - 2.083 ns
     - 2.083 ns
   * - Sampling point
     - middle of the eye
     - 42 taps (1.05 ns) past S
   * - Uncertainty from the 2-tap steps
     - 0.05 ns
     - 0.05 ns
   * - Margin toward shorter delay
     - at least (2.083 ns - W) / 2 - 0.05 ns
     - at least 1.00 ns
   * - Margin toward longer delay
     - at least (2.083 ns - W) / 2 - 0.05 ns
     - at least 1.03 ns - W

For example, an eye of 1.5 ns (W = 0.58 ns) leaves 0.70 ns on each side of a centred lane, and
1.00 ns and 0.45 ns on the two sides of a lane that uses the half-bit rule. Before the change to
centring every lane had the second case. When the coarse tap after E falls inside the transition,
the eye is taken to start at the next coarse tap, up to 16 taps after its true start, and the
centred sampling point then moves up to 8 taps (0.2 ns) toward longer delay. The taps stay where
the search put them until the next loss, so any drift of the eye with temperature or voltage must
fit inside the smaller margin.

The margins depend on the real tap delay. The coarse pass must cross one whole bit within its 112
taps to be sure of finding an edge, which needs a tap of at least 18.6 ps. A centred lane does not
depend on the tap delay beyond the step size, and a lane on the half-bit rule keeps 42 taps on its
S side.

.. list-table:: Effect of the tap delay, half-bit rule
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tap delay
     - 20 ps
     - 25 ps
     - 30 ps
   * - Offset of 42 taps
     - 0.84 ns
     - 1.05 ns
     - 1.26 ns
   * - Reach of the coarse pass, 112 taps
     - 2.24 ns
     - 2.80 ns
     - 3.36 ns
   * - Margin toward shorter delay
     - 0.80 ns
     - 1.00 ns
     - 1.20 ns
   * - Margin toward longer delay
     - 1.24 ns - W
     - 1.03 ns - W
     - 0.82 ns - W

With longer taps more lanes see both edges (at 30 ps the eye after E closes in range for E up to
about 57 taps), and with shorter taps fewer.

Lane-to-lane skew
-----------------

A data lane that lags the frame lane by d bit periods has its word boundary d bits from the frame
lane's boundary f (0 to 9). Each time that difference wraps past a word, the lane's words move by
one slot, so the lane needs ceil((d - f) / 10) slots of delay for d > f. A lead works the same way.
The deskew lines hold five slots with the frame lane read in the middle, so a data lane can be
read up to two slots early or late. Whatever f is, that covers a lag or lead of 20 bit periods.
The taps that the search chooses can differ by up to 127 taps (3.2 ns, 1.5 bit periods) between
two lanes, and that difference adds to the skew at the pins.

.. list-table:: Skew taken up by the receiver
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Assumed skew at the pins, each data lane against the frame lane
     - 10 bit periods (20.8 ns) either way
   * - Largest spread of the delay taps
     - 1.5 bit periods (3.2 ns)
   * - Word boundary, per lane
     - any part of a slot (0 to 9 bits)
   * - Deskew lines
     - two slots either way (41.7 ns)
   * - Reach of boundary and slots together, less the tap spread
     - about 18.5 bit periods (38.5 ns) either way
   * - Skew simulated
     - up to 20.8 ns (10 bit periods), in ``sensor_rx_columns``

The assumed 10 bit periods, with the tap spread added, need at most two slots, so they fit the
deskew lines in every case. The larger reach is derived and has not been simulated, and the
simulated skews chose slot delays 1 to 3 only, so the ends of the deskew lines are not reached.

Clock frequency and drift
-------------------------

The whole receiver runs on the head's own clock, so a frequency offset does not move its sampling
point, and its timers (the 440-clock measurement window and the 16,000-clock search cap) count
the head's own rows. The offset only changes the rate at which groups reach the sensor-to-mem
FIFO, and the SDRAM channels have 32% headroom at 70% efficiency for that. At 2,600 frames/s the
data slots of the link itself have only 0.16% headroom, so a head whose clock runs more than about
1,600 ppm slow cannot deliver 2,600 frames/s.

The receiver unit test with the shared sensor-head model runs the head 120 ppm fast, and that is
the figure this budget relies on. The top-level testbench also has a case that moves the head to
-300 ppm and +300 ppm, and this budget takes no figure from it.

Start-up and recovery
---------------------

A lost link must cost only the partial frame, and the first complete frame after the link returns
must be committed within 1 ms. We count from the moment the pairs are good again, which after a
head swap is the moment the new head's clock starts. After any loss the receiver searches afresh,
because a swapped head needs new taps and word boundaries.

With the head kept running, the search uses only the 16 blanking slots of each row and takes at
most 108 us, and the next frame starts within one frame period (384.6 us). After a head swap the
new head sends training words first. The delay search finishes during the training, but the slot
search needs a data row, and the frame of that row cannot be used because its ``sof`` slot passed
before the receiver was aligned. The first usable frame is therefore the second one.

.. list-table:: Recovery after a link loss
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step
     - Head kept running
     - Head swapped, 150 us training
     - Head swapped, 215 us training
   * - Alignment ends, after a PHY restart of 0.8 us
     - 109.1 us
     - during the training
     - during the training
   * - First usable frame starts
     - 493.7 us
     - 534.6 us
     - 599.6 us
   * - Its ``eof`` leaves after the blanking check
     - 878.0 us
     - 918.9 us
     - 983.9 us
   * - Commit (allowance of 10 us)
     - 888.0 us
     - 928.9 us
     - 993.9 us
   * - Margin against 1 ms
     - 112 us
     - 71 us
     - 6 us

A frame takes 384 us on the link, and its ``eof`` group waits 0.3 us for the 16 blanking slots
after the last row to pass the training check. The 215 us column is why the first frame start must
come within 215 us of the clock. Training shorter than 150 us has not been simulated. On training
words alone the delay search took 24.3 us in the head-swap test below.

Figures for verification
------------------------

The receiver tests check the time from the return of the pairs to the ``eof`` of the first
complete frame, against 990 us, which leaves the 10 us commit allowance. The figures below were
measured with the receiver testbenches (``tb/sensor/run.sh`` at 8cdc701).

.. list-table:: Receiver tests
   :header-rows: 1
   :widths: 30 40 30

   * - Test
     - Case
     - Measured
   * - ``sensor_rx_live_loss`` (ROWS 128)
     - bad control word in row 64 with frames running, skews up to 7.5 ns
     - search done after 73.7 us, first frame after 574.6 us
   * - ``sensor_rx_head_swap`` (ROWS 128)
     - clock gone for 30 us in row 64, new skews, 150 us of training
     - search done after 24.3 us, first frame after 918.0 us
   * - ``sensor_rx_head`` (ROWS 8)
     - head model 120 ppm fast, skews of 1 to 5 ns, corrupted word, open lane for 20 us, head
       swap with 30 us without clock and 150 us of training
     - first frame after 120.3 us, 100.3 us and 213.1 us
   * - ``sensor_rx_columns`` (ROWS 16, 12 blank rows)
     - 0x3E0 in pixel column 0, then column 2047, in every row, skews up to 20.8 ns, three
       seeds each, head clock started with 150 us of training
     - link up after 153.2 us, first frame after 282.1 us, on all six

The head swap at ROWS 128 comes within 1 us of the 918.9 us budgeted for its ``eof``. The live
loss is well inside its budget because an error in row 64 leaves only half a frame to the next
frame start.

What is not checked
-------------------

* The real DELAYF tap delay. Every margin above assumes 25 ps, which is the simulation model's
  figure, and must be measured on a board.
* Jitter and duty-cycle distortion of the head and the board, and the IDDRX2F setup and hold
  window. The models have none, so W has not been estimated and the eye has not been checked.
* I/O timing at the pins. nextpnr does not time the pin-to-IDDRX2F path against the head, so setup
  and hold at the pins rest entirely on the delay search and an open eye.
* Drift of the eye with temperature and voltage after alignment, which the receiver does not track.
* The 240 MHz edge clock, which exists only inside the PHY and was not timed out of context. It is
  constrained (240 MHz on the clock port) for the top-level place and route, whose figures are not
  part of this budget.
* Skew beyond 20.8 ns, slot delays of 0 and 4, frequency offsets beyond 120 ppm in the receiver
  tests, and training shorter than 150 us.
