Four-state reset run
====================

Our top-level tests run in Verilator, which has only 0 and 1. Every flop starts at zero there,
and the testbench pulses the domain resets at time zero, so a flop that a reset never reaches
looks just as good as one it does. The four-state run closes that gap. Yosys elaborates
``kinabalu_top`` into a plain Verilog netlist with no initial values, Icarus simulates it with
X and Z, and a testbench powers the board up with every clock running and then watches the
top-level outputs and the signals at every crossing for X or Z.

Icarus 13 cannot read our SystemVerilog (``inside``, named assignment patterns and others),
which is why the netlist goes through Yosys first. The run is ``make four-state``, which calls
``tb/four_state/run.sh`` for both cell sets side by side and leaves its files in
``build/four_state/<cells>/``.

Elaboration
-----------

``tb/four_state/elaborate.sh`` reads the sources the way synthesis does and stops short of any
device mapping::

   read_slang flow/ecp5_blackboxes.sv -f rtl/cells/<cells>.f -f rtl/design.f --top kinabalu_top
              -G ROWS=16 -G POR_CYCLES=100 -G SDRAM_INIT_CYCLES=400
   proc
   flatten
   setattr -unset init w:*
   write_verilog -noattr

The parameters are those of the top-level testbench. The power-on delay is 100 reference cycles
instead of 65,535 and the SDRAM power-up wait 400 ``mem_clk`` cycles instead of 26,700, so that
the resets are released and the SDRAM initialization is done within a few microseconds.

No ``opt`` pass is run. The netlist keeps the word-level cells of the RTL, and its X behaviour
differs from the RTL's only where the lowering of processes changes it (see below). The script
lists the initial values it removes in ``initial_values.txt``. There are six, all of them flops
that have no reset by design and rely on the FPGA configuration:

.. list-table::
   :header-rows: 1

   * - Flop
     - Use
   * - ``por_count``
     - power-on delay counter
   * - ``host_toggler.count``
     - ``host_clk`` alive toggle for the host clock monitor
   * - ``eth_receive.divider``
     - ``eth_rx_clk`` alive toggle for the PHY receive clock monitor
   * - ``sensor.link.toggle_count``
     - ``sensor_sclk`` alive toggle for the link monitor
   * - ``host.divider``
     - host bridge's own toggle, not connected at the top level
   * - ``phy_release``
     - the PHY reset pin's flop, which holds the PHY in reset until the power-on count ends

The ECP5 primitives stay black boxes in the netlist. Icarus takes the I/O primitives and the PLL
from ``sim/ecp5``. The block RAM is the project's own DP16KD model in ``rtl/cells/fpga``, because
the ECP5 files installed with Yosys 0.69 declare DP16KD only as a black box. Icarus has no
``inside``, so the script writes a copy of the model in the build folder with its two parameter
checks spelled out as comparisons, and stops if any other ``inside`` appears. Without device
mapping the multipliers stay ``$mul`` cells, so no DSP model is needed, and every other memory of
both cell sets stays a generic memory array. ``write_verilog`` leaves the ``$bwmux`` cells as
instances, which Icarus takes from Yosys's ``simlib.v`` where it is installed.

X behaviour of the netlist
--------------------------

``read_slang`` lowers every process itself. It runs Yosys's process passes and a constant-folding
``opt_expr`` inside the frontend, so the explicit ``proc`` finds nothing left to convert. The folds
in the frontend's debug log (constant shifts turned into wiring, compares with zero turned into
logic nots, inverted mux selects swapped) keep an X an X. ``write_verilog`` maps the ``$bmux`` and
``$demux`` cells to muxes and gates before writing. What matters is how the lowered cells are
written out and how Icarus evaluates them.

.. list-table::
   :header-rows: 1

   * - Construct
     - RTL in a four-state simulator
     - Netlist in Icarus
     - Verilator, two-state
   * - ``if`` and ``?:`` on an X condition
     - ``if`` takes the ``else`` branch, ``?:`` merges both sides bit by bit
     - both become ``$mux``, written as ``?:``, so the result is X wherever the two sides differ
     - no X, a branch is always taken
   * - ``case`` on an X selector
     - no item matches, the ``default`` or nothing is taken
     - the item compares give X, and the ``$pmux`` is written as a ``casez`` function that then
       matches nothing and returns its default input, the ``default`` branch's value or the held
       value
     - no X
   * - asynchronous reset with an X reset input
     - ``if (!rst_n)`` reads X as released
     - written the same way, so also read as released
     - no X
   * - flop left out of the reset branch
     - holds its value during reset
     - a flop with the reset as clock enable (``read_slang`` warns), which also holds
     - starts at zero
   * - compare, arithmetic, memory read at an X address
     - X
     - X
     - no X
   * - flop without reset or initial value
     - X until loaded
     - X until loaded
     - zero at the start

The netlist is therefore more pessimistic than the RTL on ``if``, and as optimistic as the RTL on
``case`` and on asynchronous resets. The last point hides an X reset completely, since the reset
synchronizer shifts in ones as if released, so the testbench watches the input of every reset
synchronizer as well as its output. An X state register behind a ``case`` can also stay hidden
at the outputs of its block, which keep their held values, as the planted fault below shows.

``opt`` was left out on purpose. ``opt_expr`` folds X constants, ``opt -mux_undef`` replaces a mux
input that is X by the other input, and ``opt_dff`` removes flops whose input is constant, each of
which can turn an X into a 0 or 1 that the RTL would not have.

The device models start their outputs where the device does: the I/O registers at their GSR value
and the PLL outputs low until lock. An X on the input of an I/O register therefore reaches its
pin only after the register's first clock, which the check window is well past.

Power-on and checks
-------------------

``tb/four_state/tb_four_state.v`` is plain Verilog. The reference, sensor, USB and PHY receive
clocks run from time zero and the PLL models lock after 16 reference cycles. The sensor lanes sit
low, the PHY reports a gigabit full-duplex link between frames on RXD, and the USB FIFO has
nothing to read and room to write. The reset button is held until 1 us and then released, which
starts the power-on delay as the reset plan describes (see Clocks, resets and crossings, Resets).

The testbench waits until every domain reset reads exactly 1, or 20 us at most, and starts the
check 1 us later. From there, for 40 us by default (``SPAN``), any X or Z on a watched signal
fails the run, as do a reset that is not released at the start, and a clock that is X or gives
fewer than 100 rising edges.

.. list-table::
   :header-rows: 1

   * - Group
     - Watched
   * - top-level outputs
     - every SDRAM clock, CKE, CS#, RAS#, CAS#, WE# and DQM pin, the SDRAM bank and address pins
       (see below), ``eth_txc``, ``eth_tx_ctl``, ``eth_txd``, ``eth_mdc``, ``eth_mdio``,
       ``eth_phy_rst_n``, the four USB FIFO strobes and ``led`` (25 watches)
   * - resets
     - the eight domain resets, their synchronizer inputs, ``por_done``, the sensor FIFO's read
       reset, the host bridge's core-side reset and the three PLL locks (22)
   * - monitors and PHY start-up
     - the three clock-alive toggles, ``host_alive``, ``eth_rx_alive`` and their core copy, the
       PHY start-up outputs and restart request, ``sensor_hold``, the link state and the PHY
       receive link state in both domains (18)
   * - sensor and core FIFOs
     - valid, ready and in-reset on both sides, the request, effect and clear levels of the
       two-sided reset and both Gray pointers (14 each)
   * - host FIFOs
     - command, request, response and reply valid and ready, in-reset, the reset requests and
       the Gray pointers of both FIFOs (18)
   * - profile buffer
     - the two-sided reset levels, both Gray counts, ``ready`` and ``prof_valid`` (12)
   * - configuration and status links
     - request, acknowledge and update of every ``cdc_bundle`` and the three ``*_cfg_current``
       flags (24)
   * - clocks
     - ``clk_ref_25``, ``sensor_eclk``, ``sensor_sclk``, ``mem_clk``, ``mem_sdclk``, ``core_clk``,
       ``eth_clk``, ``eth_txc_clk``, ``eth_rx_clk``, ``host_clk``

Every watched signal is named in the testbench by its netlist name, so a name that the
elaboration does not produce stops the Icarus compile. A width that does not match gives a port
warning, and the run script fails on any Icarus warning.

Some signals are left out or checked under a condition:

.. list-table::
   :header-rows: 1

   * - Signal
     - Treatment and reason
   * - SDRAM DQ, USB data
     - not watched, since nothing drives them between transfers and the testbench has no SDRAM
       or USB FIFO on them
   * - SDRAM bank and address pins
     - sampled at the SDRAM clock pin and failed only under a command that takes them (ACTIVE,
       READ, WRITE, LOAD MODE, and A10 and the bank of a PRECHARGE). Under NOP, REFRESH, BURST
       STOP, a deselect or a PRECHARGE of all banks an X is counted and reported as waived
   * - FIFO, bundle and profile payloads
     - not watched. The storage and payload registers have no reset and are qualified by their
       valid, update or ready flag, which is watched

Modes
-----

Each cell set is compiled once and run twice:

.. list-table::
   :header-rows: 1

   * - Mode
     - Start
     - Verdict
   * - ``configured``
     - the six flops above start from their initial values, as the FPGA configuration loads
       them, every other flop at X
     - must pass
   * - ``strict``
     - every flop at X
     - a known miss, allowed to fail only on the signals fed by the three clock-alive toggles,
       which ``run.sh`` lists. Any other failure fails the target

The run script checks that the flops the testbench loads in ``configured`` are exactly those
whose initial values the elaboration removed. The known-miss rule fails a ``strict`` run that
reaches anything else, as it did with the planted fault below, where the sensor reset and clocks
were added to the list. ``+no_press`` on the ``vvp`` command line leaves the button released at
power-on.

Results
-------

From ``make four-state`` on a copy of the working tree with an empty ``build/``, on the shared
machine at a load average of about 23:

.. list-table::
   :header-rows: 1

   * - Cell set
     - Stage
     - Wall time
     - Result
   * - ASIC
     - elaborate, compile
     - 6 s, 182 s
     -
   * - ASIC
     - configured
     - 45 s
     - pass, 8,022 to 48,022 ns
   * - ASIC
     - strict
     - 41 s
     - known miss, 19 signals
   * - FPGA
     - elaborate, compile
     - 5 s, 182 s
     -
   * - FPGA
     - configured
     - 69 s
     - pass, 8,022 to 48,022 ns
   * - FPGA
     - strict
     - 61 s
     - known miss, 19 signals
   * - both, side by side
     - total
     - 5 min 16 s
     -

The Icarus compile takes most of the time and depends strongly on the load. The same target
took 3 min 45 s in an earlier run (compiles of 124 and 132 s), and the ASIC compile of the planted
fault below took 58 to 61 s on a quieter machine.

The resets were released at these times in ``configured`` (ns):

.. list-table::
   :header-rows: 1

   * - ``ref``
     - ``mem``
     - ``core``
     - ``eth``
     - ``sensor``
     - ``host``
     - ``eth_rx``
     - ``sensor_stat``
   * - 5,180.0
     - 5,202.5
     - 5,220.0
     - 5,204.0
     - 7,021.8
     - 5,341.5
     - 5,324.0
     - 5,684.5

Each SDRAM channel issued 15 commands in the window, among them the precharge of all banks and
the one LOAD MODE of its initialization.

Findings
--------

**Clock-alive toggles without initial values.** In ``strict`` the toggles of ``host_clk``,
``eth_rx_clk`` and ``sensor_sclk`` count from X and stay X, because a counter without reset never
leaves X in simulation. ``host_alive`` and ``eth_rx_alive`` go X, and so do the host and PHY receive
reset inputs, the link monitor's clock check, ``sensor_hold``, the PHY start-up sequencer's
outputs, the sensor edge clock behind the ECLKSYNCB and ``led``. The domain resets themselves read
released, because of the asynchronous-reset behaviour above. On the FPGA this does not matter,
since the configuration loads the counters and any start value would toggle anyway. It matters
for any gate-level or four-state simulation of the ASIC, where the same monitors would never
report a clock. The fix is to clear each counter from ``ref_rst_n`` through a reset synchronizer
on its own clock, as the receiver statistics do with ``sensor_stat_rst_n``. ``ref_rst_n`` is
asserted only at power-on and by the button, so the toggles keep running through every domain
reset.

**Power-on counter without a button press.** With the initial values loaded but no button press
(``+configured +no_press``, 5 us window), ``por_done``, ``ref_reset.rst_in_n`` and ``eth_phy_rst_n``
are X from the start. The button synchronizer has no reset, so ``button_n`` is X for its first two
reference clocks, and the ``if (!button_n)`` around ``por_count`` becomes a mux that makes the
counter X for good. Every domain reset was then released within 2 us of power-on (the sensor
domain last, at 1,981 ns) instead of after the power-on delay. On the FPGA the synchronizer starts at zero from the configuration, which reads as pressed
and clears the counter, so the board is not affected. Giving the synchronizer the same configured
start as the counter would make the netlist agree.

**SDRAM bank and address pins between commands.** The channel drives the bank and row of its
command queue's head entry onto the pins whenever no command takes them, and the queue entries
have no reset. With the queue empty both are X on 5,332 of the 5,333 SDRAM clocks of the window.
The device ignores these pins under the commands seen there, so this does not matter. Selecting
zero while the queue is empty would keep the pins quiet, at the cost of one more term on a
``mem_clk`` path that has little slack (see the known issues on ``mem_clk`` in the status of the
repository).

Planted fault
-------------

``tb/four_state/planted_reset_fault.sh`` copies ``rtl``, ``sim``, ``flow`` and ``tb/four_state`` to
``build/four_state/planted``, deletes the reset of the PHY start-up sequencer's ``step`` register
in the copy and runs the ASIC cells in ``configured`` for 5 us. It passes only if the run fails
with the sensor reset not released. The run failed on ``sensor_rst_n`` and ``sensor_stat_rst_n``
(not released), ``sensor_eclk`` and ``sensor_sclk`` (no edges) and the sensor FIFO's write-side
clear and Gray pointer (X). The sequencer's own outputs never showed an X. Reading the netlist, its
count goes X through the mux that compares the unknown step with READY, the step then alternates
between X and the ``case`` default, and ``eclk_stop`` keeps its reset value, so the edge clock
never starts.

What the run does not show
--------------------------

* No traffic passes. The sensor lanes never align, no frame is stored, no host command is sent
  and no profile leaves, so X in the datapath and in handshakes under load is not looked for.
* Only power-on is run. A reset of one domain in mid-traffic, a lost clock and a head swap are
  not.
* The netlist is not the synthesized one. LUT mapping, ``opt`` and the ECP5 flop mapping treat X
  differently again, and a gate-level run was not made.
* Simulation has zero delays, so nothing is said about metastability or reset timing.
* The power-on delay and the SDRAM wait are shortened as in the top-level testbench.
* Only the listed signals are watched. An X in a flop that does not reach one of them within the
  window is not reported, and the ``case`` and asynchronous-reset behaviour above can keep an X
  from reaching them at all.
* Memories start at X in both cell sets, while the ECP5 block RAM starts at zero, so the FPGA run
  is stricter than the device there.
