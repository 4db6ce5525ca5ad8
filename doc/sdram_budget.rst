SDRAM interface timing budget
=============================

Each of the four channels (a, b, c, d) is one x32 SDR SDRAM of 256 Mbit at 133.33 MHz with CAS latency 3.
Every command, address, mask and data output leaves the FPGA from a register in the I/O cell, clocked by
``mem_clk``. The DQ output enable has its own I/O register on every pin. The SDRAM clock pin is driven by
an ``ODDRX1F`` on ``mem_sdclk`` with D0 = 1 and D1 = 0, so the pin is a copy of ``mem_sdclk``. Read data is
captured by ``mem_clk`` in the input register of each DQ pin. There is no other clock at the interface,
so the whole budget is a choice of the ``mem_sdclk`` phase and of a static input delay per channel.

We refer every time to the rising edge of ``mem_clk`` at the I/O registers. All output and input
registers of a channel sit on the same global clock, so clock insertion delay cancels out of every
check below.

Assumed figures
---------------

None of the figures below has been measured. The memory figures are typical of 256 Mbit x32 parts in
the -6 and -7 speed grades at CL 3. Some vendors give tAC 5.5 ns and tOH 2.5 ns for the same grades.
That would move the start of the read window 0.1 ns later and its end 0.2 ns earlier, and the read
setup slack below would become 0.26 ns, so the part chosen for the board must be checked against this
table.

.. list-table:: Memory figures (assumed)
   :header-rows: 1

   * - Parameter
     - Value
     - Clocks at 7.5 ns
   * - tAC, access from clock, CL 3 (max)
     - 5.4 ns
     -
   * - tOH, output hold (min)
     - 2.7 ns
     -
   * - tHZ, output to high impedance (max)
     - 5.4 ns
     -
   * - tIS / tDS, input setup (min)
     - 1.5 ns
     -
   * - tIH / tDH, input hold (min)
     - 0.8 ns
     -
   * - tRCD, tRP
     - 18 ns
     - 3
   * - tRAS (min / max)
     - 42 ns / 120 us
     - 6
   * - tRC
     - 60 ns
     - 8 (met by tRAS + tRP = 9)
   * - tRRD
     - 12 ns
     - 2
   * - tRFC
     - 66 ns
     - 9
   * - tWR, tMRD
     - 2 clocks
     - 2
   * - Refresh
     - 4,096 rows in 64 ms
     - one AUTO REFRESH every 1,024 clocks (7.68 us)
   * - Power-up wait
     - 200 us
     - 26,700

.. list-table:: FPGA and board figures (assumed, LFE5U-85F speed grade 8, LVCMOS33, 8 mA, fast slew)
   :header-rows: 1

   * - Parameter
     - Min
     - Max
   * - I/O register or ODDRX1F clock to pin (tCO)
     - 2.8 ns
     - 4.3 ns
   * - Skew between two outputs of one bank, same edge
     -
     - 0.4 ns
   * - Pin to input register (input buffer)
     - 0.6 ns
     - 1.0 ns
   * - Input register setup / hold
     - 0.2 ns
     - 0.2 ns
   * - Board flight time, FPGA pin to SDRAM ball, each way
     - 0.5 ns
     - 0.7 ns
   * - Flight time difference between the clock and any other line of a channel
     -
     - 0.2 ns
   * - DELAYG tap (not used)
     - 25 ps
     -

Choice of phase and delay
-------------------------

Let the ``mem_sdclk`` phase be p (in ns, 7.5 ns = 360 degrees). Commands and write data are launched on
a ``mem_clk`` edge and sampled by the SDRAM at the clock edge made from the same ``mem_sdclk`` edge, p
later. Only the output skew (0.4 ns) and the flight difference (0.2 ns) act against the setup and hold at
the balls, because the clock and the signals leave through the same kind of I/O register:

* command setup slack = p - 0.6 - 1.5 = p - 2.1 ns
* command hold slack = 7.5 - p - 0.6 - 0.8 = 6.1 - p ns

For a read, let edge n be the SDRAM clock edge CL - 1 = 2 clocks after the one that registered READ, and
let M be the ``mem_clk`` edge whose ``mem_sdclk`` copy makes edge n. The word is valid at the FPGA pins
from

* start = p + 4.3 + 0.7 + 5.4 + 0.7 = p + 11.1 ns after M (latest clock out, latest flights, tAC)
* end = p + 7.5 + 2.8 + 0.5 + 2.7 + 0.5 = p + 14.0 ns after M (earliest clock out, earliest flights,
  next edge plus tOH)

and it is captured at M + 15.0 ns, two ``mem_clk`` periods later. At the input register this gives

* read setup slack = 15.0 - (p + 11.1 + 1.0) - 0.2 = 2.7 - p ns
* read hold slack = (p + 14.0 + 0.6) - 0.2 - 15.0 = p - 0.6 ns

The command setup and the read setup pull p in opposite directions, and their slacks add up to a fixed
0.6 ns. We take p = 2.34 ns, which is 112.5 degrees and a whole number of PLL phase steps (ten steps
of 11.25 degrees with the VCO at 533 MHz, or fifteen of 7.5 degrees at 800 MHz), and split the 0.6 ns
almost evenly. An
input delay only moves the read window later, which helps hold and costs setup. Hold has 1.74 ns to
spare and setup is the tight side, so every channel runs with no delay and no DELAYG is placed
(``DQ_DELAY_TAPS`` = 0). No board layout exists yet, so all four channels use the same figures. If a layout gives one channel shorter traces, its read window moves earlier and it
can take DELAYG taps to win back setup on the SDRAM side of the interface.

.. list-table:: Budget per channel, p = 112.5 degrees
   :header-rows: 1

   * - Check
     - Required
     - Available
     - Slack
   * - Command, address, DQM and write data setup at the SDRAM
     - 1.5 ns
     - 1.74 ns
     - 0.24 ns
   * - Command, address, DQM and write data hold at the SDRAM
     - 0.8 ns
     - 4.56 ns
     - 3.76 ns
   * - Read setup at the input register (capture at M + 15.0 ns)
     - 0.2 ns
     - 0.56 ns
     - 0.36 ns
   * - Read hold at the input register
     - 0.2 ns
     - 1.94 ns
     - 1.74 ns
   * - Bus turnaround, last read word off the bus before the FPGA drives a write (READ to WRITE 5 clocks)
     - 0 ns
     - 4.36 ns
     - 4.36 ns

The turnaround line takes the SDRAM off the bus at tHZ after edge n + 1, at most M + 2.34 + 7.5 + 4.3
+ 0.7 + 5.4 + 0.7 = M + 20.94 ns at the FPGA pins, against the FPGA driving at the earliest 2.8 ns after
the WRITE launch edge, M + 22.5 + 2.8 ns. With READ to WRITE at 4 clocks the FPGA would start 3.1 ns too
early.

Figures for verification
------------------------

This table is the one that the SDRAM model's data-valid window follows. It holds for channels a, b,
c and d alike.

.. list-table:: Read data-valid window
   :header-rows: 1

   * - Channel
     - mem_sdclk phase
     - DQ input delay
     - Valid at FPGA DQ pins, ns after M
     - Capture edge, ns after M
     - Needed at the pins, ns after M
   * - a, b, c, d
     - 112.5 degrees (2.34 ns)
     - 0 taps
     - 13.44 to 16.34
     - 15.00
     - 13.80 to 14.60

M is the ``mem_clk`` edge whose ``mem_sdclk`` copy becomes the SDRAM clock edge CL - 1 after the READ
edge, as defined above. In a zero-delay simulation the SDRAM clock pin rises 2.34 ns after M, so the
window is 11.10 to 14.00 ns after that rising edge of ``sdram_clk``.

The board model in ``tb/models/sdram_model.sv`` has one delay per direction group, so it cannot show
the start and the end of the window at once. Two settings bracket it, and both must pass.

.. list-table:: Model settings, phase 112.5 degrees
   :header-rows: 1

   * - Corner
     - BOARD_CLK
     - BOARD_CMD
     - BOARD_DQ
     - Read data valid after M
   * - Slow (tCO max + flight max, flight max)
     - 5.0 ns
     - 5.0 ns
     - 0.7 ns
     - 13.44 to 18.24 ns
   * - Fast (tCO min + flight min, flight min)
     - 3.3 ns
     - 3.3 ns
     - 0.5 ns
     - 11.54 to 16.34 ns

The READ decision inside ``sdram_channel`` reaches the pins three ``mem_clk`` cycles later (the channel
register, the fabric stage in ``sdram_io`` and the I/O register). The word is captured four cycles after
the READ leaves the pins and reaches the channel one cycle after that, so ``READ_DELAY`` is 8. A change
of phase that moves the capture to another edge must change ``READ_DELAY`` with it.

What is not checked
-------------------

No figure here has been measured on a board, and nextpnr does not time the I/O registers against
external constraints. The slacks above rest entirely on the assumed tables. The command setup slack of
0.24 ns and the read setup slack of 0.36 ns are small, so these are the first figures to measure.
A ``mem_clk`` reset leaves the SDRAM without refresh for the 200 us power-up wait that follows it, so
its contents must be treated as lost after such a reset.
