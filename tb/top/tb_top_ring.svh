// Frame ring cases and the model counterexamples at the top level

  localparam int WRITER_START  = 1;
  localparam int WRITER_DECIDE = 4;

  // Ring occupancy, counting the live frame that waits for its commit
  always @(posedge dut.mem_clk)
    if (dut.mem_rst_n && int'(dut.bridge.live_count_queued)
        + int'(dut.bridge.pending_valid && dut.bridge.pending_mode == MODE_LIVE) > LIVE_RING_SLOTS)
      ring_error($sformatf("live ring holds %0d frames", dut.bridge.live_count_queued));

  // Core stall
  // The core FIFO is made to look full, which holds the reader and the FIFO write side alike.
  task automatic stall_core(input bit on);
    if (on) force dut.core_fifo.wr_full = 1'b1;
    else    release dut.core_fifo.wr_full;
  endtask

  // Mode steering
  // A host write cannot be placed on a given mem_clk edge, so the mem domain's copy of the
  // configuration is forced instead. The last value forced always equals the copy the host
  // has sent, because a released variable keeps its forced value.
  mem_cfg_t forced_cfg;

  task automatic force_mem_mode(input logic [1:0] mode);
    mem_cfg_t value;
    @(negedge dut.mem_clk);
    value      = dut.mem_cfg;
    value.mode = mode;
    forced_cfg = value;
    force dut.mem_cfg = forced_cfg;
  endtask

  // Step of decide_step at which the writer acts, taken from the decisions before the race
  int decide_last_step = -1;

  always @(posedge dut.mem_clk)
    if (dut.mem_rst_n && dut.bridge.decide) decide_last_step = int'(dut.bridge.decide_step);

  // Decision window of the commit-pipeline counterexample: the writer is about to decide
  // with a stale capture decision while the mode has just turned live
  int          race_hits = 0;
  int unsigned race_slot;
  int unsigned race_held;
  int unsigned race_queued;
  int unsigned race_queue_head;
  int unsigned race_captured;
  int          race_next_state = -1;
  bit          race_pending = 1'b0;

  // The writer's state in the clock after the window shows whether it acted on the stale decision
  always @(posedge dut.mem_clk) begin
    if (race_pending) begin
      race_next_state = int'(dut.bridge.writer_state);
      race_pending    = 1'b0;
    end
    if (dut.mem_rst_n && int'(dut.bridge.writer_state) == WRITER_DECIDE && int'(dut.bridge.decide_step) == decide_last_step
        && dut.bridge.cfg_moved && dut.bridge.sof_seen && dut.bridge.link_up && dut.bridge.take_q
        && dut.bridge.prep_mode == MODE_LIVE) begin
      race_hits++;
      race_pending    = 1'b1;
      race_slot       = dut.bridge.take_slot_q;
      race_held       = dut.bridge.held_count;
      race_queued     = dut.bridge.live_count_queued;
      race_queue_head = dut.bridge.live_queue[0];
      race_captured   = dut.bridge.captured;
      $display("%t decision window: stale slot %0d, reader holds %0d, %0d live queued (head %0d), %0d captured",
               $realtime, race_slot, race_held, race_queued, race_queue_head, race_captured);
    end
  end

  // Decision pipeline trace around the race, with +race_trace
  bit race_trace = 0;

  always @(posedge dut.mem_clk)
    if (race_trace)
      $display("%t state %0d step %0d cfg %0d cfg_q %0d prep %0d moved %0d take %0d take_q %0d slot %0d sof %0d held %0d queued %0d",
               $realtime, dut.bridge.writer_state, dut.bridge.decide_step, dut.mem_cfg.mode, dut.bridge.cfg_q.mode,
               dut.bridge.prep_mode, dut.bridge.cfg_moved, dut.bridge.take, dut.bridge.take_q, dut.bridge.take_slot_q,
               dut.bridge.sof_seen, dut.bridge.held_count, dut.bridge.live_count_queued);

  // Holds capture from now on and turns live three clocks before the next decision would act,
  // so that the mode reaches the writer's decision stage in the clock before it acts. Verilator
  // shows a forced value to the flops one edge after the force, which is why the change is
  // made a clock earlier than the pipeline alone would need.
  task automatic race_mode_change(input realtime timeout);
    realtime limit = $realtime + timeout;
    if (decide_last_step < 3) fail($sformatf("decision step %0d seen before the race", decide_last_step));
    force_mem_mode(MODE_CAPTURE);
    do @(negedge dut.mem_clk);
    while (!(int'(dut.bridge.writer_state) == WRITER_DECIDE && int'(dut.bridge.decide_step) == decide_last_step - 3
             && dut.bridge.prep_mode == MODE_CAPTURE && dut.bridge.cfg_q.mode == MODE_CAPTURE)
           && $realtime < limit);
    race_trace = $test$plusargs("race_trace");
    force_mem_mode(MODE_LIVE);
    #(0.1 * US);
    race_trace = 0;
    #(0.9 * US);
    release dut.mem_cfg;
    if ($realtime >= limit) fail("no frame start met the held capture mode");
  endtask

  // Live frame committed in slot 0 while the reader, held in capture, has not picked it, then
  // live again in the clock before the writer's decision acts
  task automatic test_decide_cfg_race_live();
    start_live();
    send_frames(12 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    wait (int'(dut.bridge.writer_state) == WRITER_START && dut.bridge.writer_slot == 9'd0
          && dut.bridge.frame_mode == MODE_LIVE);
    note_event("race");
    race_mode_change(1 * MS);
    // The frame committed in slot 0 while the mode was capture is stale once live is entered
    // again, so ring rule 8 has dropped it by the window, and the stale capture decision for
    // slot 0 must not act.
    if (race_hits == 0) fail("the decision window was never reached");
    else if (race_slot != 0 || race_held != 0 || race_queued != 0)
      fail("the decision window did not find the stale decision for slot 0 with the live queue trimmed");
    else if (race_next_state == WRITER_START)
      fail("the writer acted on the stale decision in the window");
    take_profiles(3, MODE_LIVE, 3 * MS);
  endtask

  // Capture of one held, idle, then capture and live the same way. Slot 0 must still hold the
  // captured frame at the next replay.
  task automatic test_decide_cfg_race_capture();
    logic [31:0] state;
    start_capture(1, 1'b1);
    host_write(REG_MODE, 32'(MODE_IDLE));
    send_frames(12 * CASE_FRAMES);
    do begin
      #(20 * US);
      host_read(REG_STATUS, state);
    end while (state[5:4] != MODE_IDLE);
    fork
      race_mode_change(1 * MS);
      begin
        #(5 * US);
        host_write(REG_MODE, 32'(MODE_LIVE));
      end
    join
    if (race_hits == 0) fail("the decision window was never reached");
    else if (race_slot != 0 || race_captured != 1)
      fail("the decision window did not find the held capture in slot 0");
    take_profiles(2, MODE_LIVE, 3 * MS);
    host_read(REG_STATUS, state);
    if (!state[2] || state[24:16] != 9'd1) fail($sformatf("capture not held after live, MEM_STATE %08h", state));
    host_write(REG_MODE, 32'(MODE_IDLE));
    drain_profiles(MODE_LIVE, 1 * MS);
    set_mode(MODE_REPLAY, 9'd1, 1'b0);
    expect_profile(0, MODE_REPLAY, 3 * MS);
  endtask

  // Capture of one held, the core stalled until the live ring after it is full, then
  // capture_keep cleared. The ring moves to slot 0 only as its old slots drain, so no frame
  // is queued into a full ring, and live still plays in commit order. Queued 16-row frames
  // reach the core back to back, where it may drop a profile by design, so the test takes
  // profiles until one of a frame that started after the stall.
  task automatic test_ring_relocation();
    logic [31:0] state;
    realtime     limit;
    int unsigned seq_after_stall;
    start_capture(1, 1'b1);
    set_mode(MODE_LIVE, 9'd1, 1'b0);
    send_frames(16 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    stall_core(1);
    limit = $realtime + 3 * MS;
    while (dut.bridge.live_count_queued != 3'(LIVE_RING_SLOTS) && $realtime < limit) #(1 * US);
    if (dut.bridge.live_count_queued != 3'(LIVE_RING_SLOTS)) fail("live ring never filled behind the stalled core");
    note_event("drops");
    host_write(REG_MEM_CONTROL, 32'd0);
    begin
      int started = head.frames_started;
      `TB_WAIT_HEAD(head.frames_started >= started + 2 * LIVE_RING_SLOTS);
    end
    check_counter_nonzero(REG_MEM_DROPPED, "live frames dropped by the full ring");
    seq_after_stall = dut.bridge.seq;
    stall_core(0);
    for (int i = 0; i < 2 * LIVE_RING_SLOTS && (i == 0 || last_seq < seq_after_stall); i++)
      take_profiles(1, MODE_LIVE, 3 * MS);
    if (last_seq < seq_after_stall) fail($sformatf("no profile of a frame after the stall, last seq %0d", last_seq));
    host_read(REG_STATUS, state);
    if (state[2] || state[24:16] != 9'd0)
      fail($sformatf("capture still held after live wrote slot 0, MEM_STATE %08h", state));
  endtask

  // Capture of 406 frames held, one more than the live ring fits after. Live must wait with
  // MEM_STATE[1] set and store nothing until capture_keep is cleared.
  localparam int WAIT_CAPTURE = RING_SLOTS - LIVE_RING_SLOTS + 1;

  task automatic test_live_wait();
    logic [31:0] state, dropped;
    timeout_us = 40000.0;
    head.frame_repeat = 1;
    head.blank_rows = 0;
    power_up();
    wait_ready(1 * MS);
    bring_up_link(1 * MS);
    set_mode_keep(MODE_CAPTURE, 9'(WAIT_CAPTURE), 1'b0, 1'b1);
    send_frames(WAIT_CAPTURE);
    wait_captured(WAIT_CAPTURE, 30 * MS);
    head.blank_rows = BLANK_ROWS;
    host_read(REG_STATUS, state);
    if (!state[2]) fail($sformatf("capture not held, MEM_STATE %08h", state));
    set_mode(MODE_LIVE, 9'(WAIT_CAPTURE), 1'b0);
    send_frames(16 * CASE_FRAMES);
    begin
      int started = head.frames_started;
      `TB_WAIT_HEAD(head.frames_started >= started + 2 * LIVE_RING_SLOTS);
    end
    host_read(REG_STATUS, state);
    if (!state[1]) fail($sformatf("live does not wait, MEM_STATE %08h", state));
    if (state[24:16] != 9'(WAIT_CAPTURE)) fail($sformatf("%0d frames captured after live, expected %0d", state[24:16], WAIT_CAPTURE));
    if (phy.profiles != 0) fail($sformatf("%0d profiles while live waited", phy.profiles));
    host_read(REG_MEM_DROPPED, dropped);
    if (dropped == 0) fail("no live frame counted as dropped while live waited");
    host_write(REG_MEM_CONTROL, 32'd0);
    take_profiles(2, MODE_LIVE, 3 * MS);
    host_read(REG_STATUS, state);
    if (state[1] || state[2] || state[24:16] != 9'd0)
      fail($sformatf("capture not given up after live wrote into it, MEM_STATE %08h", state));
  endtask

  `TB_TEST("tb_top_decide_cfg_race_live", test_decide_cfg_race_live())
  `TB_TEST("tb_top_decide_cfg_race_capture", test_decide_cfg_race_capture())
  `TB_TEST("tb_top_ring_relocation", test_ring_relocation())
  `TB_TEST("tb_top_live_wait", test_live_wait())
