Design review table
===================

Each row is a failing case found by working a concrete example through the plan, with the fix
taken and the test or run that covers it. Rows R1 to R12 come from the review of the plan before
design work started. Rows S1 to S6 come from a second review of the plan. Rows D1 onward were
found while the design was built. Rows D11, D13 and D14 come from the review of two architecture
changes before their RTL was written, the sensor PHY start-up sequence and the bridge's pipelined
slot pick with its port slices. Status is passing, failing, partial or planned, as of the commit
named in the README.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run, status
   * - R1
     - A reset of one side of an async FIFO leaves the Gray pointers apart. With both pointers at 10 in a 16-entry FIFO, a host-side reset makes the core see 22 entries and execute old register writes again.
     - high
     - Every async FIFO and pointer handshake has a two-sided reset (``fifo_reset_side``). Each side clears its pointers only after it sees the far side in reset, and neither side transfers until both have left it. A side whose far clock is absent holds the FIFO in reset.
     - ``cells_async_fifo_asic`` and ``_fpga`` (each side reset alone in mid-traffic, then traffic again), passing. ``sdram_reset``, ``host_units`` and ``eth_units`` reset each of their domains alone in mid-traffic with an access in the first cycle after, passing. Top level: ``tb_top_reset_<domain>_alone`` for sensor, mem, core, eth, eth_rx and host, passing. ``tb_top_first_cycle_<domain>`` present a transfer in the first clock after each domain's reset (mem and core in CI), and the port reset checks bound in every top-level test fail if a port accepts in reset, passing.
   * - R2
     - A change into capture overwrites the slot the reader holds. Replay of three slots with looping, then capture: the writer fills slot 0 in 385 us while the reader holds it for 1,192 us.
     - high
     - The writer never writes a slot the reader holds, in any mode. A change into capture waits until the reader releases its slot.
     - Murphi frame-ring model (``make model``), passing (five configurations). ``tb_top_mode_change_held_slot`` and ``tb_top_replay_to_capture``, passing (the first outside CI, for its length).
   * - R3
     - The SDRAM read capture was an unlisted crossing and would have been bounded against the wrong limit.
     - high
     - ``mem_clk`` captures read data in the I/O registers. The interface budget (SDRAM interface budget) puts ``mem_sdclk`` at 112.5 degrees with no input delay, and the SDRAM model drives data only inside the valid window.
     - ``sdram_random`` at the slow board corner and ``sdram_random_fast_corner``, passing. The same test at 225 degrees fails with 25,847 read mismatches.
   * - R4
     - The position formula put slanted lines in the wrong row and listed them twice (0.20 px RMS at 45 degrees, 41% of columns doubled), and the float64 reference shared the fault.
     - medium
     - y = row - r_n / (r_nn n_y). The candidate test is \|4 r_n\| <= \|3 r_nn n_y\| with a minimum \|n_y\|. The model also scores against the generator's true row.
     - Accuracy run (bias under 0.002 px at every angle from 0 to 60 degrees), ``test_slanted_line_gives_one_candidate``, passing.
   * - R5
     - Replay at 839 frames/s has 18 clocks of slack a frame, so one bubble per row or an empty-FIFO flush misses the rate.
     - medium
     - The frame header travels beside the pixels. Only the bridge's flush bit starts a flush. The core takes four pixels every clock across rows and frames.
     - ``core_ref_*`` plain runs and ``tb_frame_bridge_capture_replay`` require no bubble into the core across back-to-back frames, passing. A full-length Verilator replay run counting core clocks per full-size frame has not been run.
   * - R6
     - Link alignment after a loss could cost a whole frame and recovery could pass 1 ms.
     - medium
     - The receiver runs a full alignment after every loss (see S5), at most 108 us with frames running since the aligner centres each lane (75 us before), with the delay search capped at 133 us. The head is assumed to train for 150 us to 215 us after its clock starts. Recovery ends at the first committed frame, at most 888 us with the head running and 929 us after a head swap with 150 us of training.
     - Sensor unit tests with a head swap, passing (``sensor_units``). ``tb_top_link_loss`` (recovery 307 and 352 us) and ``tb_top_live_recovery``, passing.
   * - R7
     - Only the sensor clock was monitored. A USB cable pulled mid-command left the parser misaligned, a pulled Ethernet cable froze the link status, and a 100 Mb/s link got gigabit data.
     - medium
     - Monitors on ``mem_clk`` (later moved to ``clk_ref_25``, see D24) hold the host and PHY receive domains in reset while their clocks are absent. Host commands have a sync byte and a 1 ms inter-byte timeout. The MAC sends only at gigabit full duplex and drops and counts profiles otherwise.
     - ``host_units`` (timeout, stray bytes), ``eth_units`` (100 Mb/s, half duplex, RXC stopped and restarted), passing. ``tb_top_host_clock_stop``, ``tb_top_eth_rx_clock_stop``, ``tb_top_phy_100m``, passing.
   * - R8
     - Configuration copies diverged after a reset of one domain.
     - medium
     - Each domain gets its whole configuration again when it leaves reset, retried until acknowledged, and a status bit per domain shows whether it holds the current copy.
     - ``host_units`` (mem, sensor and eth reset alone, delivery cut by a reset), passing. ``tb_top_reset_<domain>_alone``, passing. ``tb_top_registers_domains`` (``CFG_STATUS`` and each domain's copy after each domain's reset alone), passing, outside CI.
   * - R9
     - A wrong FREQUENCY or a LOCATE moved within its bank passed lint, simulation, synthesis and packing.
     - medium
     - ``scripts/check_lpf.py`` checks the LPF against the pin, bank and clock tables and the package in CI.
     - ``lpf_check``, and planted fault F01 (a LOCATE moved within bank 2), caught.
   * - R10
     - Live mode overwrote a held capture of 409 slots.
     - low
     - Live mode never overwrites a held capture. With up to 405 captured frames the live ring follows the capture; with more, live writing waits with a status flag until the host clears ``capture_keep``.
     - Murphi frame-ring model, passing (five configurations). ``tb_top_capture_live_replay``, passing (outside CI, for its length).
   * - R11
     - An unsigned 7.9 position could not hold a crossing above row 0.
     - low
     - Signed 16-bit positions with 8 fractional bits, 0x8000 for empty.
     - ``core_halfrow`` case (lines at -0.3 and ROWS - 0.7) through ``core_ref_halfrow``, passing.
   * - R12
     - The multiplier count did not match its own derivation.
     - low
     - A zero-sum second-derivative kernel gives 27 products a pixel, 108 in the lanes.
     - Synthesis utilization (see the README): 113 MULT18X18D, the lanes' 108 plus one per peak lane and one in the solver.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run, status
   * - S1
     - A line half-way between two rows gives no candidate in either row. With sigma 1 kernels and a sigma 1 line at row 60.5 the Newton step overshoots to 0.58 px, so the 0.5 window rejects both rows, and the float64 reference loses the same columns.
     - high
     - The window is widened to 0.75 px (\|4 r_n\| <= \|3 r_nn n_y\|), and where adjacent rows of a column both qualify only the stronger is kept, the upper row on a tie.
     - ``test_half_row_line_gives_one_candidate`` and the accuracy run (2,048 of 2,048 columns), passing. ``core_ref_halfrow``, passing.
   * - S2
     - The routed-delay check passed Gray pointers whose bits arrive out of order: a per-bit bound of one destination period lets bit 0 arrive 14 ns after bit 3 while the pointer steps every 7.5 ns.
     - medium
     - The crossing check also bounds the spread of routed delays within each Gray bus by one source period.
     - ``crossings_check`` on the check's own test designs (a Gray bit pulled across the die fails), passing. On the full design (seed 1 of the full place and route, ``runs/full_pnr.md``) every Gray bus is within its spread bound (largest spread 1.18 ns); the check as a whole fails there for the sensor PHY reset (row D10).
   * - S3
     - A fully received frame lost its last rows when the next frame was cut off, because only a flush bit may start a flush.
     - medium
     - The core completes the previous frame's remaining rows whenever its input frame is cut off (``in_reset`` or an early sof). The bridge clears flush on an eof only when it already holds the next slot, which it then always plays, so no flush token is needed.
     - ``core_ref_*`` stall-and-abort runs, ``tb_top_mem_reset_after_row`` and ``tb_top_replay_to_idle``, passing. Bridge tests, passing (``bridge_units``).
   * - S4
     - Link loss with the sensor clock still running had no way back, because a receiver held in reset decodes nothing.
     - medium
     - On decode loss with a live clock the link monitor pulses the receiver reset and the receiver realigns, ignoring control-word errors until alignment ends, and retries until it succeeds.
     - Sensor unit tests, passing (``sensor_units``).
   * - S5
     - A lost data pair was not detected and its frames were committed as good.
     - medium
     - Every data lane's training words are checked in each row's blanking, including the blanking after the last row. The last group of a frame is released only after that check, and an abort is sent instead when it fails. The delay search always runs after a loss.
     - Sensor unit tests with an open lane, passing (``sensor_units``).
   * - S6
     - In live mode, recovery could take 2 ms because the writer skipped three more frames after the link returned.
     - medium
     - The four-frame count restarts when the link returns, so the first complete frame is written.
     - Bridge tests with the loss in each of the four frame positions (``bridge_units``) and ``tb_top_live_recovery``, passing.

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run, status
   * - D1
     - The solver needs 8 core clocks a column (16,384 a frame) and must finish a frame before the lanes finish the next. Back-to-back frames of 32 rows or fewer arrive faster than that.
     - low
     - Full-size frames take 65,536 clocks, so the rate is unaffected. Back-to-back test frames need more than 32 rows, because the solver's pipeline adds to its 16,384 clocks. Otherwise a frame that finds both list banks busy is not kept, and its profile is dropped and counted in ``CORE_PROFILES_DROPPED``.
     - ``tb_top_capture_replay_rows32`` fails for this reason and is listed as a known miss. ``tb_top_capture_replay`` at 40 rows passes.
   * - D2
     - The plan's 48-bit list entry cannot hold row, strength, r_n and r_nn n_y at the precision the solver needs.
     - low
     - Entries are 59 bits. The lists take more block RAM than the estimate, within the device.
     - Synthesis utilization.
   * - D3
     - A reset of the mem domain re-initializes the SDRAM (200 us), which breaks refresh for that time, so the stored frames are lost.
     - low
     - Accepted: a mem reset already abandons the ring state. The capture is lost with it and the status says so.
     - ``sdram_reset``, passing.
   * - D4
     - A dual-clock trace memory read from ``host_clk`` adds a crossing and a second copy of the probe timing, for a readout that is rare and slow anyway.
     - low
     - The trace memory stays in the core domain and is read through the register path (about 3.6 ms for a full readout when commands are streamed).
     - ``host_units`` (trace test, every bit of a full record compared), passing.
   * - D5
     - In the first full-size placement the clock-gate enable of all eight Hessian lanes was one net with about 23,000 flop enables spanning the DSP rows, the most congested net on the device.
     - medium
     - One advance flop and one tap-select register per lane, kept apart in synthesis.
     - Full place and route, routed on seeds 1 and 3 (``runs/full_pnr.md``). In router2's congestion map at iteration 4 of run E1 the advance copies sum to 294 for the four derivative lanes and 136 for the three eigen-lane copies, of 36,824.
   * - D6
     - The frame bridge and the SDRAM channel miss the out-of-context aim of a third above ``mem_clk`` (135.9 to 140.6 MHz and 166 to 174 MHz against 178 MHz).
     - medium
     - The pick is decided a clock before it acts, the core FIFO's reset flag is registered, each port has a register slice at its channel end that the floorplan places beside the channel's pins, and the reader's credit, discard and word paths take their late terms from flops. The SDRAM channel's state updates use one-hot selects. The bridge still misses out of context; its remaining paths end in the live queue update (bridge run record).
     - ``sdram_channel`` out of context 179.2 and 189.8 MHz on seeds 1 and 2, passing. ``frame_bridge`` out of context 162.2 and 158.0 MHz, failing. Full place and route of this RTL (run J, ``runs/full_pnr.md``): ``mem_clk`` 103.70 and 114.89 MHz on seeds 3 and 4, failing; the worst paths now cross between channels through the bridge's central logic.
   * - D7
     - The sensor FIFO's ``wr_ready`` is not watched, so an overflow is not counted as such.
     - low
     - ``sensor_fifo_guard`` watches ``wr_ready``. A frame that loses a group is cut off with an abort group (or by the next frame start), the bridge abandons it, and it is counted once in ``SENSOR_FIFO_OVERFLOWS`` (interface description, Sensor FIFO overflow).
     - ``fifo_guard`` in ``sensor_units`` (400 frames against a port that refuses groups at random, 80 cut and counted, 320 whole), passing; a guard that passes every group fails it. ``tb_top_sensor_fifo_overflow`` (CI), passing.
   * - D8
     - Found by the commit-pipeline model: the frame-start decision could fire in the clock after a mode change with the slot chosen for the old mode, so the writer opened the slot the reader had just picked and a torn frame reached the core.
     - high
     - The decision waits while the configuration has just moved (``cfg_moved``). The ring update now uses the same registered decision as the writer, where a combinational copy could clear a released capture with nothing written into it.
     - ``make model`` (commit-pipeline configurations, and the race kept as a planted fault that must fire): the fault fires, two configurations run past five minutes at 14ccc3b (``runs/murphi.md``). ``tb_top_decide_cfg_race_live`` (CI) and ``tb_top_decide_cfg_race_capture`` (CI, both cell sets) hit the race window at the top level and pass; both fail with the ``cfg_moved`` gate removed. Since ring rule 8 drops the live test's stale slot at the change to live (D25), that test checks that the writer does not leave its decision state in the window.
   * - D9
     - The full design would not finish routing: router1 still had 48,684 overused wires after 144 minutes and router2 stalled near 18,000. The placer scattered each Hessian lane's 27 multipliers along the whole width of two DSP rows, so the lanes' operand and product buses crossed the die over their own adder trees.
     - high
     - ``flow/floorplan.py`` (``--pre-place``) binds lane j's multipliers to the j-th quarter of DSP rows 34 and 58. Router1 then finishes in 32 minutes. Binding the peak lanes' list block RAM as well routed faster but cost ``eth_clk`` and ``core_clk`` their margin, so it is not used.
     - ``make seeds`` (``runs/full_pnr.md``): seeds 1 and 3 routed, passing for routing; seeds 2 and 4 still routing after an hour, stopped. ``mem_clk`` misses (row D6).
   * - D10
     - The sensor PHY reset ``phy_rst`` (``!por_done``, a decode of the power-on counter on ``clk_ref_25``) clears the 17 IDDRX2F and the receiver's clock-alive toggle and statistics with no release on ``sensor_sclk``. It is safe only if the release reaches all of them before the CLKDIVF, which holds ``sensor_sclk`` while in reset; nothing constrains that order.
     - medium
     - ``sensor_phy_start`` on ``clk_ref_25`` stops the edge clock with ECLKSYNCB STOP, releases the CLKDIVF and IDDRX2F resets while it is stopped and starts it again, 4 reference cycles a step, at power-on and on every relink (clock and reset plan, Sensor PHY start-up). The statistics get ``sensor_stat_rst_n`` on ``sensor_sclk`` and the toggle has no reset. The crossing check judges the stop and resets as one ``start`` group against the sequencer period.
     - ``crossings_check``: the ``start`` group of ``crossing_sensor`` passes and the old reset (``OLD_RESET=1``) fails; ``sensor_rx_wrong_order`` fails as it must in the models; ``link_monitor`` and the sensor benches pass with the sequence. Routed on the full design (run J, seeds 3 and 4): 65 groups pass, none fail.
   * - D11
     - The PHY receive clock toggle is ``eth_rxc`` divided by 16, so at 10 Mb/s (2.5 MHz) each level lasts 3.2 us. A monitor with a 2 us timeout declares a running clock absent and resets the PHY receive domain every 3.2 us. This holds for the monitor on ``mem_clk`` and for a move to ``clk_ref_25`` with the same timeout.
     - medium
     - The PHY receive monitor waits 100 ``clk_ref_25`` cycles (4 us), the host monitor keeps 50 (2 us). At 125 MHz the 64 ns half period still spans a 40 ns sample.
     - ``tb_top_mem_reset_eth_rx`` (mem reset alone at 1000, 100 and 10 Mb/s, the PHY receive domain stays out of reset and no profile is dropped), passing, outside CI; ``tb_top_eth_rx_clock_stop`` and ``tb_top_reset_eth_rx_alone`` cover the monitor at 125 MHz in CI.
   * - D12
     - The aligner parks each lane 42 taps from the first edge it finds. A lane whose transition region W is wide, or whose tap is shorter than the assumed 25 ps, keeps the full half bit on one side but only 1.03 ns - W on the other: with a 1.5 ns eye, 0.45 ns against 0.98 ns.
     - medium
     - The coarse pass also finds where the eye after the first edge opens and closes, a closing pass in 2-tap steps finds its end, and the lane is parked in the middle of the eye. Where the eye's end lies beyond tap 127 the lane goes 42 taps past the eye's start (specification, Alignment). The worst-case search grows from 75 us to 108 us with frames running, and recovery with the head kept running from 855 us to 888 us, within 1 ms.
     - ``sensor_aligner_eye`` (64 eye positions against the parking rule, CI) and ``sensor_units`` (bring-up, losses, head swaps), passing.
   * - D13
     - The commit-pipeline model replaced the two port slices by a four-entry FIFO. Two ``bridge_skid`` stages in series refuse at three entries in some clocks, so the arbiter stalls where the FIFO would accept, and the channel's own four-entry command queue behind them was not modelled at all, so states with five to eight waiting commands were never explored.
     - medium
     - The model carries the command path as built: the arbiter register, the bridge-end and channel-end slices, each with its spare entry and ``in_ready = !spare``, and the channel's four-entry queue executing its head on a clock the environment picks. The ``wack`` flop at the channel end is modelled too.
     - ``make model``, commit-pipeline configurations (``runs/murphi.md``).
   * - D14
     - The slot pick and the port slices do not touch seed 3's worst ``mem_clk`` path, the reader's discard chain (``aborting`` and ``rdata_valid`` through a 10-bit add or subtract into ``discard_none`` and ``outstanding``, 9.06 ns), so the routed clock could still fail on the second seed.
     - medium
     - ``discard_none`` is formed from flops (``discard == 0``, or ``discard == 1`` with a word dropped) and forced low in the abort clock, whose sum is zero only when no word is on its way. The credit count adds the command taken and subtracts the word taken a clock late from flops, a read is not offered in the clock after a command was taken, and the abort folds both late terms into its discard sum.
     - ``bridge_units`` (``core_reset``, ``mem_reset`` and the replay scenarios), passing. Routed figure: ``runs/full_pnr.md``.
   * - D15
     - After an eth reset the profile buffer's core side wrote one more column in the third core clock, while its ``in_reset`` was already high, because the write enable followed ``filling``, which the pointer clear drops only a few clocks later. Found by the port reset check in ``tb_top_reset_eth_alone``. No damaged profile left the design.
     - low
     - A profile in progress is taken only while the core side is out of reset (``take`` in ``profile_buffer``), for the write enable and the completion count alike.
     - ``tb_top_reset_eth_alone`` with the port reset checks bound, passing; ``tb_top_first_cycle_eth``.
   * - D16
     - The sensor aligner's and link's per-lane strobes were written as 17-bit vectors with ``keep`` on the signal. Synthesis merges flops with the same input, and ``keep`` on a signal does not stop it, so each strobe was one flop driving all 17 lanes; routed seed 4 of run N ended on that fan-out.
     - medium
     - One flop per lane and strobe, each in a process of its own with ``keep``, which synthesis keeps apart (as D5's per-lane copies). The decode of each strobe stays shared.
     - Netlist of run Q: each strobe vector has 17 distinct drivers. ``sensor_link`` out of context 171.20 to 171.85 MHz on four seeds against 160 MHz (sensor run record, step 21); ``sensor_units`` and ``sensor_aligner_eye`` with the re-timing checks bound, passing.
   * - D17
     - The MAC's cut and start decoded the profile buffer's ``in_reset`` in the clock it rose; the buffer can be placed far from the MAC, and on seed 3 of run N that path (8.54 ns) missed ``eth_clk``.
     - medium
     - The MAC takes the buffer's reset a clock late. A datagram on the wire sends one more byte, already in its shift register, before the byte with TX_ER; a profile started in the first reset clock is cut in its gap and counted in ``ETH_PROFILES_DROPPED``; the buffer ignores a column read in the first reset clock, and the port reset check counts only reads taken.
     - ``eth_units`` (``profile_tx_tb``: a core reset swept across a profile's start reaches the start clock once, and the checks of the start and the cut fail on a planted cut that skips the gap). Routed: ``eth_clk`` 135.45 to 146.97 MHz on every routed seed of runs O, P and S.
   * - D18
     - The sensor FIFO's block RAM output (about 4.1 ns from the clock) ran to a head register that the placer put beside the bridge's input slice, 3.4 ns of routing away (seed 1 of run O).
     - medium, open
     - ``async_fifo`` has a registered-read form: the read passes the block RAM's output register, two read clocks after the read, and the output queue has three entries so that a word can still leave every clock. It costs five more block RAMs for the sensor FIFO (x18 blocks instead of the inferred x36). With the sensor FIFO on it, runs Q and R went into routing congestion on all eight seeds, and run S without it converged like run O, so the sensor FIFO is back on the plain read and this path is open again. The form stays in the cell, tested.
     - ``cells_async_fifo_registered_asic`` and ``_fpga`` (order, level, each reset alone, and a word every read clock with both sides willing; the rate check fails with a planted two-entry queue), passing. Place-and-route record, runs Q to S.
   * - D19
     - Flops of the reader with one end at a channel's arbiter and the other at the reader's centre (``discard_none`` feeding both the read offer and the fetch; ``took_command`` between the arbiter's take and the credit adder) were placed at the channel end on single seeds, putting 4 ns of routing in front of several logic levels (seed 3 of run O, 96.37 MHz; seed 1 of run P, 133.28 MHz).
     - high
     - The read offers take kept copies of ``discard_none`` and ``chunk_end``. A take reaches the credit through two flops, ``took_command`` and ``took_seen``; offers wait for both, takes of a channel are at least four clocks apart, and ``took_seen`` is cleared in the abort clock, whose discard sum folds in both late terms.
     - ``bridge_units`` with checks at every clock: the copies equal their originals, takes are four clocks apart, the credit stays within 512 words, and no take is counted again after an abort (the first three seen failing on planted changes; no scenario reaches a take in the clock before an abort). Routed: run R went into routing congestion (most likely from the sensor FIFO's registered read, D18); on run S seeds 1 and 3 ``mem_clk`` no longer ends at these flops but in the fetch (place-and-route record).
   * - D20
     - The reader's fetch looks at the four channels' ``rdata_near`` buffers and pops one in the same clock, but the placer put each two-entry buffer beside its channel, so the pop crossed the die into the buffer's count (run S, seeds 1 and 3, 116.41 and 117.00 MHz).
     - high
     - ``rdata_near`` is a credit-controlled buffer. Its four-entry receive queue is popped by the reader, and its send side sends a word only against a credit and gets each credit back through a flop a clock after the pop, so every hop between the port and the reader runs from flop to flop. A pop's credit allows the next pop four clocks later, so four entries keep a word a clock.
     - ``bridge_units``: ``tb_credit_buffer`` (order, the head held under back-pressure, the credit limit and its one-clock return, a word every clock, registered ready and valid, resets in mid-traffic; planted faults each fail at least one scenario) and the frame bridge scenarios, passing. ``make full-frame`` at b426205, 18 of 18 passing (full-frame record). Routed (place-and-route record): on runs U and V no worst path pops a queue across the die; run U seed 3 missed ``mem_clk`` by 0.012 ns from one receive queue's valid through the fetch select into another queue's pop, and the fetch is now one-hot, so each queue's pop depends on its own valid only (b217705, bench asserts the select and the fetch decode). Run W, at the commit named in the README, was started on that RTL.
   * - D21
     - With ``discard_none`` and its offer copy driven by one next-state signal and ``keep`` on the copy alone, synthesis merged the two into the copy. The fetch then started from a flop placed at a channel end (run T, seed 2, 92.51 MHz). No simulation can see this.
     - high
     - Both flops were kept (a4826fe), and ``scripts/check_kept_copies.py`` fails if a kept copy flop in the bridge, the Hessian front, the aligner or the link has no twin with the same clock, data, enable and reset inputs. It runs on the synthesized netlist in CI and before ``make seeds``. The two kept flops then shared their next-state logic, which run V seed 4 placed beside the copy at a channel end (102.23 MHz), so the offers now take ``discard_none`` a clock late through a plain flop (4dfa330). It falls only in an abort, which clears every offer in the clock after.
     - ``kept_copies`` on the full netlist, passing from a4826fe on and failing on run T's netlist; ``kept_copies_test`` (a small design where the merge happens fails, one with both flops kept passes), passing. ``bridge_units`` asserts the one-clock delay of the offer copy and that no offer is prepared while ``discard_none`` is low (both seen failing on a planted copy stuck at one).
   * - D22
     - Each receive queue's pop was decoded from the reader's shared fetch terms (``frame_valid[0]``, ``aborting``, ``out_in_reset``, the word buffer's room), single flops at the reader's centre, while the four queues spread over about 40 columns. On seed 1 of run W the path ran from the registered core FIFO reset through the fetch decode into a queue's count, eight LUTs with 6.04 ns of routing (126.98 MHz).
     - high
     - Each queue pops on a fetch gate and a drop gate of its own, flops formed a clock ahead from the next values of the fetch select, ``discard_none`` and the abort, so a pop is one LUT from flops beside its queue. The fetch gate leaves out the held head (no kept word is valid without one) and the first clock of a core FIFO reset (the abort in the next clock clears the word buffer and folds the word into its sum through ``took_word``), and asks for two free entries of a four-entry word buffer in the clock before (``in_spare``), which still lets a word a clock through. The next fetch select of queue c depends on queues c and c-1 only.
     - ``bridge_units``: each gate equals its decode at every clock, no fetch finds the word buffer full, none comes without a head, after the first clock of a core FIFO reset or in the abort clock; ``core_reset_sweep`` puts 24 core FIFO resets over a replay, finds abort clocks with a kept word ready to fetch and with words being discarded, and checks every word and the frames after. Planted changes (fetch gate without the abort term, without the room term, select rotated the wrong way, drop gate without the abort term, fetch gate without ``discard_none``) each fail at least one scenario. Routed (place-and-route record): no worst path of runs X to Y pops a queue across the reader; run X ended in the word buffer's write enable and a gate's next value, and run Y, with the list blocks bound, met ``mem_clk`` on seeds 1, 3 and 4.
   * - D23
     - A core FIFO reset in the ten clocks around a frame end, swept clock by clock in replay, found three faults. The reader counted a frame as started when it began unpacking it, while up to three groups wait between the reader and the FIFO. A frame cut off in its last groups was therefore not counted as aborted, and a head whose first group had not reached the FIFO was counted and skipped, so replay resumed a slot late. The first frame after a reset also left one to five gaps at the core input, because a channel still discarding the aborted reads sent its new words late.
     - medium
     - A frame is started once its first group is written into the core FIFO (``sent_sof``, a clock late from ``frame_bridge``). An abort gives the head back unless it was started, and counts a frame when one is open at the FIFO. A head picked into an empty reader waits until every receive queue has been full of kept words once (``out_full`` of the credit buffer) before it assembles.
     - ``bridge_units``: ``core_reset_phase`` (208 resets, written from the specification; failed on the reader before the fix with uncounted cuts, skipped slots and gaps; fails with the old abort count and without the wait); ``make full-frame`` at a598a28, 18 of 18 passing; ``tb_credit_buffer`` checks ``out_full`` against the queue's count (seen failing on a flag raised at three words).
   * - D24
     - ``tb_top_registers_domains`` expected a mem reset to clear ``HOST_ERRORS``, which held while the host clock monitor ran on ``mem_clk`` and restarted with it. The monitors now run on ``clk_ref_25``, so a 1 us mem reset leaves the host domain running and the count of two stray bytes reads 2, where the test expected 0.
     - low
     - The test was wrong. The RTL follows the specification and the interface description (both under Reset of one domain alone), in which a mem reset leaves the host, eth and eth_rx domains out of reset and a host command in progress completes. ``HOST_ERRORS`` is a host-domain counter and restarts only with its own domain. The test now expects 2 after the mem reset and 0x00010002 after the later time-out, and still expects 0 after the host reset.
     - ``tb_top_registers_domains``, passing. It fails with ``HOST_ERRORS`` at 0 after the mem reset on a copy whose host clock monitor is also reset by ``mem_rst_n``.
   * - D25
     - Live entered again after idle played a frame committed in the idle period first. With ``MEM_MODE`` set to idle 2 us into a stored live frame, the frame committed with the reader idle, and 2.5 ms later, back in live, the reader picked it before the writer's next frame start, where the trim of ring rule 8 happened. Its profile left 3.2 ms after its last pixel, and it kept a list bank busy, so a later short frame lost its profile.
     - high
     - The live queue is trimmed to the reader's held slots in the clock ``cfg_q`` turns live (``enter_live``), and no pick is offered in that clock, so the reader never sees the untrimmed queue. This also covers a change out of live and back with no frame start between. The ring model marks the unheld queued slots stale at the host's change to live and asserts that the reader never picks one.
     - ``bridge_units`` (``live_reenter``, ``live_reenter_no_start``, and ``live_reenter_sweep`` over an idle write 60 ns before to 700 ns after a stored frame's start, with a watch in every scenario that each live pick was committed since live was entered), ``tb_top_live_reenter`` (the case above at ROWS 16, every live profile within 2 ms), and the frame ring model's ``ring_fault_no_entry_trim`` run, all failing on the bridge without the trim and passing.
   * - D26
     - The link never came up when pixel column 0 or 2047 held 0x3E0 in every row. A delay one slot off read that pixel as the training word in every blanking run, two candidates stayed alive on the edge lane, and the slot search restarted after eight runs, over and over.
     - high
     - No check on training words alone can tell the two delays apart while the pixel stays. The assumed head sends the row-end word 0x0E3 on every data lane in the first blanking slot after a data row, and the deskew stage checks the word expected in each blanking slot, so every delay one or two slots off fails in the first whole run after a data row, whatever the pixels. A head must be checked against this format before it is connected (Sensor-head link).
     - ``sensor_units`` (``sensor_rx_columns``: column 0, then column 2047, at 0x3E0 with skews up to 10 bit periods, three seeds each, link within 1 ms) and ``tb_top_link_edge_column``, both failing before the change with the link not up after 1 ms and passing with the link up 153 to 159 us after the clock starts.
   * - D27
     - The 18 sensor LVDS pairs had no termination. The LPF set ``IO_TYPE=LVDS`` only, so the bitstream left the on-chip 100 ohm off, and no document asked the board for one.
     - high
     - ``scripts/pin_plan.py`` writes ``DIFFRESISTOR=100`` on every sensor pair, the LPF check fails on an LVDS port without it, the pin plan states that the board needs no resistor, and ``make pnr`` checks the routed bitstream config for the setting on every pair.
     - ``lpf_check``, ``model_pytest`` (``test_check_lpf.py``, ``test_check_termination.py``, each failing on a pair without the setting), and ``scripts/check_termination.py`` on the routed seeds of the release run.
   * - D28
     - ``sensor_sclk`` missed 120 MHz on three of four routed seeds (98.98 to 113.97 MHz, run AG). One decode of the aligner's ``pass`` and ``point`` in the sequencer fed the target logic and edge bookkeeping of all 17 lanes, which the full layout spreads beside their pins, so the path crossed the lanes three times (7.0 to 8.3 ns of routing), while the aligner met 166.6 to 179.7 MHz out of context.
     - medium
     - Each lane keeps registered copies of ``pass``, ``point`` and ``plan_entry``, read only in ST_EVAL and the first two clocks of ST_PLAN, where they equal the sequencer's; each lane's move pulse reads only its own ``at_target``; the gearboxes' word select and the deskew lines' shift enable are copied per lane like the pair load. Every copy is a kept flop with 16 twins.
     - ``sensor_units`` and ``sensor_aligner_eye`` with the re-timing check bound, which compares the copies with the sequencer in every clock they are read and fails on three planted faults; the kept-copy check (1,024 kept flops); ``sensor_link`` out of context 175.22 to 186.99 MHz; routed (run AH, ``runs/full_pnr.md``): ``sensor_sclk`` 121.27 to 130.48 MHz on all four seeds, hold clean.

Review of the line-width change
-------------------------------

Rows W1 to W5 come from the review of the plan for the line width before its RTL was written,
worked with the sigma 1 reset taps on sampled Gaussian sections. Rows W6 and W7 were found while
the width arithmetic was specified.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run, status
   * - W1
     - The width depended on where the line falls between rows. A sigma 1 line at row 60.5 keeps row 60 on the tie, the row below gives a ratio of exactly 1 and the row above none, and the mean reads 2.68 px against 2.33 px for the same line on row 60. A slanted line ripples by about seven codes with the row period.
     - high
     - The width unit takes the total fall-off and the near neighbour's share separately, with the kept row's distance ``c`` from the centre, and its fit table is indexed by ``c``. The table comes from the exact response of the 7-tap kernels.
     - The slide sweep of the accuracy record (``runs/accuracy.md``, width run): a spread of 0 to 3 codes up to 6 px, but 6 to 7 codes at 8 px, where the 10-bit pixels move the fall-off by several LSB and the float64 reference spreads as far, so the row is met up to 6 px and open at 8 px. ``test_width_does_not_move_with_the_centre`` in the model suite and ``tb_top_width_slant`` at the top level.
   * - W2
     - Saturated lines read far too wide, and the float64 target does not see it. A sigma 1.2 line (2.83 px) reads 2.81 px at peak 1,023, 3.49 px at 1,200 and 5.31 px at 1,500.
     - high
     - A saturation flag per pixel from the front. Width 0 when a flag of any of the three samples is set (rule 2).
     - ``test_rule_2_saturation_of_any_sample_row``, ``core_ref_width_saturate``, ``tb_top_width_saturated``, and the clipped-line row of the accuracy record (no width on 124,818 clipped columns).
   * - W3
     - Steep, wide lines cannot be resolved from ``lam`` at LSB 2^-4. At ``|n_y|`` 0.25, FWHM 8 px and peak 300 the fall-off to the next row is 2.7 LSB, and one LSB moves the width by about 12 codes.
     - medium
     - Width 0 below a total fall-off of ``WIDTH_FALLOFF_MIN`` (rule 4). One neighbour row each side, and the width run draws angles up to the ``|n_y|`` minimum.
     - ``test_rule_4_small_falloff``, ``test_rule_4_at_the_package_threshold`` and the fall-off vectors of ``core_width_unit``. The conditioning study set ``WIDTH_FALLOFF_MIN`` to 64, and the accuracy record by angle band shows 38.9% of the columns at 60 to 75 degrees given a width without speckle.
   * - W4
     - Measured codes where the section model does not hold. A sigma 1 line on row 1 reads 1.79 px against 2.35 px, a reflection 1.5 times brighter three rows below makes it read 0.53 px, and sigma 1.5 kernels leave errors of +-0.35 px.
     - medium
     - Width 0 within three rows of either frame edge (rule 1), when the near neighbour's share misses the prediction by more than ``WIDTH_MISFIT_TOL`` (rule 6), and while a kernel register differs from its reset value, shown in ``CORE_STATE[0]`` (rule 3).
     - ``test_rule_1_border_rows``, ``test_rule_6_neighbours_that_fit_no_section``, ``test_rule_3_programmed_kernels``, ``core_ref_width_edges``, the misfit and border vectors of ``core_width_unit``, the reflection rows of the conditioning study, and ``tb_top_kernels_widths_off`` for ``CORE_STATE[0]`` and code 0 with programmed kernels.
   * - W5
     - The EBR budget left out the lane memories. The list word grows from 239 to 271 bits and the pending word from 60 bits to more.
     - low
     - The specification counts every lane memory (section Line width, Memories): 16 to 23 blocks a lane with the width tables, 144 to 180 of 208 for the device, over the tenth that the requirements estimate.
     - The out-of-context records of the peak lanes with the solver (EBR 66 to 94) and of ``profile_tx`` (EBR 16 to 24), and the synthesized totals (180 DP16KD). Met as specified, and over the requirements' tenth, which is a listed known issue.
   * - W6
     - A saturated pixel four rows below the kept row is outside the kept row's kernel window but inside the row below's, which is one of the three samples.
     - medium
     - Rule 2 takes the flags of all three sample rows, not the kept row alone.
     - The lane case ``lane_widths`` of ``core_back_cases``, with the flag on each of the three sample rows alone and on the rows just outside them.
   * - W7
     - The kept row's offset from ``rn`` and ``pn`` is one Newton step and overshoots the true distance (0.571 against 0.5 for a sigma 1 line half-way between rows). A table indexed by the true distance would be read at the wrong row.
     - medium
     - The fit table is built from the offset that the core's own arithmetic gives for each true position, not from the true position.
     - ``test_fit_table_follows_the_section`` and the slide sweep of the accuracy record.
