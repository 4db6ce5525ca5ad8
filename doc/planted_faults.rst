Planted faults
==============

CI plants bugs in copies of the design and fails unless our checks catch every one of
them. The bugs are rows of ``tests/planted_faults.csv``. Each row names one line of a
source or constraint file, one operator from a fixed list, and the exact text that the
operator changes. ``scripts/planted_faults.py draw`` picks the lines and adds the rows,
and the table is committed before it is ever run. ``scripts/planted_faults.py run`` is
the CI check (``planted_faults`` in ``tests/checks.txt``, started once ``synth_pack`` has ended).

The table
---------

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``id``
     - ``F01``, ``F02`` and so on, in the order drawn
   * - ``file``
     - path from the repository root
   * - ``line``
     - line number when drawn, used only to choose between identical lines
   * - ``anchor``
     - the whole line when drawn, without leading and trailing blanks
   * - ``operator``
     - one of the operators below
   * - ``original``
     - the text that is replaced, always inside the code part of the line
   * - ``mutated``
     - the text put in its place
   * - ``occurrence``
     - which occurrence of ``original`` in the line is replaced, counted from 0
   * - ``checks``
     - checks of ``tests/checks.txt`` that must all fail on the mutated copy
   * - ``status``
     - empty for a live row, or ``equivalent:`` followed by the reason

The first line of the file is a comment that says where the rows come from.

Operators
---------

Every operator changes a single line, so a row can always be read and applied by hand.
``scripts/planted_faults.py operators`` prints the same list.

.. list-table::
   :header-rows: 1

   * - Operator
     - Rule
   * - ``relational``
     - ``==`` and ``!=`` swap, ``<`` becomes ``>=``, ``>=`` becomes ``<``, ``>`` becomes ``<=``,
       ``<=`` becomes ``>``. A ``<=`` that is a nonblocking assignment is never touched.
   * - ``logical``
     - one binary ``&&`` becomes ``||`` or the reverse
   * - ``bitwise``
     - one binary ``&`` becomes ``|``, ``|`` becomes ``&``, ``^`` becomes ``|``. Reduction
       operators are left alone.
   * - ``constant``
     - one integer literal gets one added, in its own base and size (``2'd1`` to ``2'd2``).
       Literals inside a bit select, cast widths and literals that would overflow their size
       are skipped.
   * - ``negate``
     - ``if (c)`` becomes ``if (!(c))`` when the condition closes on the same line
   * - ``ternary``
     - ``c ? a : b`` becomes ``c ? b : a`` when both branches end on the line
   * - ``stuck_zero``
     - the right-hand side of an assignment that ends on the line becomes ``'0``, unless it
       is zero already
   * - ``frequency``
     - the value of a ``FREQUENCY`` line is divided by 10 (55 MHz becomes 5.5 MHz)
   * - ``locate``
     - a ``LOCATE`` moves to a ball of the same bank that neither the constraint file nor
       ``constraints/pins.csv`` uses. An LVDS port moves only to a free A or C ball whose
       complement is also free. The package data comes from the Trellis database.
   * - ``io_type``
     - ``IO_TYPE=LVDS`` and ``IO_TYPE=LVCMOS33`` become ``LVCMOS25``, and ``LVCMOS25``
       becomes ``LVCMOS33``

Each file is mapped to the checks that cover it and to a quick build command that shows
that a mutated copy still compiles. A file that is not in this mapping cannot be drawn.

.. list-table::
   :header-rows: 1

   * - File
     - Checks that must fail
     - Build check
   * - ``rtl/cells/common/async_fifo.sv``, ``rtl/cells/common/fifo_reset_side.sv``
     - ``cells_async_fifo_asic``
     - Verilator lint of ``async_fifo`` on the ASIC cells
   * - ``rtl/core/peak_width.sv``
     - ``core_width_unit``
     - Verilator lint of ``line_core`` on the ASIC cells
   * - ``rtl/core/*.sv`` (any other)
     - ``core_ref_slant``, ``core_ref_flat_ramp``
     - Verilator lint of ``line_core`` on the ASIC cells
   * - ``rtl/eth/profile_mac.sv``
     - ``eth_units``
     - Verilator lint of ``profile_tx`` on the ASIC cells
   * - ``constraints/kinabalu.lpf``
     - ``lpf_check``
     - ``nextpnr-ecp5 --pack-only`` with the mutated constraints on the synthesized netlist

The Verilator build checks run with ``-Wno-fatal -Wno-lint -Wno-style``, because a
mutation may well add a width warning and still be a fair fault. Only an error counts.

Drawing rows
------------

A draw looks at every line of the given files and keeps the eligible ones. A line is
eligible when it holds code, is not a declaration (it starts with none of ``module``,
``input``, ``output``, ``logic``, ``localparam``, ``parameter``, ``typedef``, ``function``
and the like, nor with a type name ending in ``_t``), holds no string, assertion,
preprocessor directive or block comment, has no row yet, and at least one operator applies
to it. Every line with a ``FREQUENCY``, ``LOCATE`` or ``IO_TYPE`` qualifies in the
constraint file.

The seeded generator then picks a line uniformly from all eligible lines of all the given
files, an operator uniformly from those that apply to the line, and a place uniformly from
the places where that operator applies. The mutation is tried in a scratch copy with the
file's build check, and a line that does not build is dropped and another one is drawn.
Without a synthesized netlist the constraint rows skip this build check, and the run makes
it instead. New rows go at the end of the table with the next free id.

The rows F01 to F04 were drawn with these two commands, in this order, on the tree as it
stood at that moment:

.. code-block:: sh

   python3 scripts/planted_faults.py draw --count 1 --seed 1 --files constraints/kinabalu.lpf
   python3 scripts/planted_faults.py draw --count 3 --seed 1 --files \
     rtl/cells/common/async_fifo.sv rtl/cells/common/fifo_reset_side.sv \
     rtl/core/core_back.sv rtl/core/deriv_lane.sv rtl/core/eigen_lane.sv \
     rtl/core/hessian_front.sv rtl/core/hf_kinv_multiply.sv rtl/core/line_core.sv \
     rtl/core/list_bank_ctrl.sv rtl/core/peak_lane.sv rtl/core/peak_list_pkg.sv \
     rtl/core/solve_rank.sv

The width unit and the datagram builder then gained two rows each (F05 to F08), drawn on the
tree of the line-width change:

.. code-block:: sh

   python3 scripts/planted_faults.py draw --count 2 --seed 2021 --files rtl/core/peak_width.sv
   python3 scripts/planted_faults.py draw --count 2 --seed 2022 --files rtl/eth/profile_mac.sv

The second draw skipped two lines whose mutated copy did not build. The draw depends on the file
contents, so running the same commands on a later tree gives
other lines. That does not matter, because the table and not the command is the record.

Running the table
-----------------

The run first copies every tracked file and every untracked file that git does not
ignore, without ``build/``, into a snapshot at ``build/faults/tree``. Each row then gets
its own copy in ``build/faults/<id>``, taken from the snapshot. Files are copied, never
linked, so nothing that a check writes can reach the main tree. The row's mutation is
applied to its copy, the build check runs, and then the row's checks run there through
``scripts/run_checks.py --only`` with their own time-outs from ``tests/checks.txt``. Known
misses are not applied inside a copy.

The copies share nothing with the main tree except its netlist. ``lpf_check`` runs
``scripts/check_lpf.py --netlist`` on ``build/synth/kinabalu_top.json`` of the main tree,
because ``make lpf-check`` would synthesize every copy again. The checks of one row run
one after another, because the core reference cases of the same frame size share a build
directory.

Every set of checks that the table uses also runs once on an unmutated copy
(``build/faults/clean1`` and so on). A check that fails there would report every fault
as caught, so such a check makes all of its rows fail. Rows run in parallel (``--jobs``,
6 in CI), longest first.

The run prints one line per row and a summary, for example::

   CAUGHT F02 rtl/cells/common/async_fifo.sv:129 constant "- 2'd1;" -> "- 2'd2;": cells_async_fifo_asic exit 1
   CAUGHT F08 rtl/cells/common/async_fifo.sv:73 stuck_zero "<= bin_to_gray(wr_bin + 1'b1);" -> "<= '0;" (followed to line 73, similarity 0.94): cells_async_fifo_asic exit 1
   MISSED F10 constraints/kinabalu.lpf:12 frequency '55 MHz' -> '5.5 MHz': passed cells_async_fifo_asic
   planted faults: 2 passed, 1 failed

A row passes only when every one of its checks fails on its copy. The run exits non-zero
when any row does not pass. A row that cannot run is a failure and never a pass. It is
printed as ``MISSED`` with ``not run`` and the reason.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - every listed check fails
     - ``CAUGHT``
   * - a listed check passes
     - ``MISSED``, with the checks that passed
   * - the line cannot be found, or no longer holds the original text
     - ``MISSED``, not run
   * - the mutated copy does not build
     - ``MISSED``, not run, with the build log
   * - a check times out or gives no result
     - ``MISSED``, not run
   * - a check fails on the clean copy
     - ``MISSED``, not run
   * - the netlist is missing for a constraint row
     - ``MISSED``, not run
   * - the table has no rows
     - the run fails
   * - ``status`` starts with ``equivalent``
     - ``EQUIVALENT``, not run and not counted

Following a line
----------------

Other work keeps editing the files, so a row finds its line again on every run. If the
anchor text appears exactly in the file, that line is used, and among several identical
lines the one nearest to the recorded line number wins. A row whose line only moved is
reported with ``moved from line A to B``.

Otherwise the run compares the anchor with every line of the file that still contains the
original text, with ``difflib.SequenceMatcher.ratio``. The best line is used if its ratio
is at least 0.75, and the result says ``followed to line B, similarity R``. So a signal
renamed elsewhere on the line, or a comment added to it, still gets the same fault. Below
0.75, or if no line holds the original text, the row fails with the closest ratio found.
In that case we check by hand whether the logic was deleted or only rewritten.

Changing the table
------------------

Rows are only ever added. A row leaves the table only if its mutation does not build or
its logic has been deleted from the design. A fault that is shown to be equivalent stays
in the table with ``status`` set to ``equivalent:`` and the reason that shows it, and we
then draw one more row from the same files with a new seed. A missed fault is never marked equivalent to make CI
pass. Either the testbench is improved or the miss goes into the known-issues list.

Checking the script
-------------------

We tried the script on a scratch table in ``build/`` before drawing the real one. Some of
its rows were edited by hand to model a moved line, a rewritten line, a deleted line and a
wrong mapping. Because the full design could not be synthesized at the time, the
constraint rows used a netlist that holds only the ports of ``kinabalu_top``.

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Expected
     - Result
   * - async FIFO, ``held - 2'd1`` to ``held - 2'd2``
     - constant
     - caught
     - caught by ``cells_async_fifo_asic``
   * - the same row with line 10 recorded
     - moved line
     - caught
     - caught, moved from line 10 to 129
   * - async FIFO write pointer, anchor with the signal renamed
     - rewritten line
     - caught
     - caught, followed at similarity 0.94
   * - async FIFO ``rd_level`` stuck at zero
     - stuck_zero
     - caught
     - missed, the testbench does not check ``rd_level``
   * - ``core_clk`` from 55 to 5.5 MHz
     - frequency
     - caught
     - caught by ``lpf_check``
   * - ``eth_txd[2]`` from F30 to J26 in bank 2
     - locate
     - caught
     - caught by ``lpf_check``
   * - ``sdram_a_ras_n`` to LVCMOS25
     - io_type
     - caught
     - caught by ``lpf_check``
   * - the frequency fault mapped to ``cells_async_fifo_asic``
     - wrong mapping
     - missed
     - missed
   * - a line that is not in the file
     - deleted line
     - not run
     - not run, line not found
   * - ``&&`` doubled
     - does not build
     - not run
     - not run, does not build
   * - a core row while the core reference cases fail on the clean tree
     - clean copy fails
     - not run
     - not run
   * - the FIFO row with a 3 s time-out
     - time-out
     - not run
     - not run
   * - a constraint row with no netlist
     - netlist missing
     - not run
     - not run

The real table has not been run here. A run on a CI machine with a synthesized netlist is
still needed to show how long the ``nextpnr-ecp5 --pack-only`` build check takes on the
full design, and whether the whole check stays within about 6 minutes on 6 jobs.
