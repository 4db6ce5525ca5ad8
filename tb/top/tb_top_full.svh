// Full-frame tests of tb_top

  localparam realtime ROW_TIME = (COLS / 16 + LINK_BLANK_SLOTS) * 10 * 1000.0 / 480.0;
  localparam int      STORE_SLOTS = 409;

  // At full height frames follow each other with no blanking row (2,604 frames/s). Short frames
  // keep the blanking rows that give the solver its time in live mode.
  function automatic int live_blank_rows();
    return ROWS >= 128 ? 0 : BLANK_ROWS;
  endfunction

  function automatic realtime frame_period();
    return (ROWS + head.blank_rows) * ROW_TIME;
  endfunction

  // Simulated time limits, in us
  function automatic realtime full_timeout_us(input string name, input realtime fallback);
    if (name == "tb_top_full_capture_replay") return 300000.0;
    if (name == "tb_top_full_latency")        return 40000.0;
    if (name == "tb_top_full_replay_store") begin
      int slots = STORE_SLOTS;
      void'($value$plusargs("store_slots=%d", slots));
      return 30000.0 + 1600.0 * slots;
    end
    return fallback;
  endfunction

  // Head frames and commits, by head frame number
  // A frame cut by a stopped clock is started and never sent, so the frame that ended last is
  // the one started last rather than the count of frames sent. A commit comes a few microseconds
  // after the eof of its frame and long before the next eof, so it belongs to that frame.
  realtime frame_start_time [int];
  realtime frame_end_time [int];
  int      last_ended = -1;
  realtime commit_time [$];
  int      commit_frame [$];
  realtime link_up_time = 0.0;

  always @(head.frames_started)
    if (head.frames_started == 0) frame_start_time.delete();
    else frame_start_time[head.frames_started - 1] = $realtime;

  always @(head.frames_sent)
    if (head.frames_sent == 0) begin
      frame_end_time.delete();
      last_ended = -1;
    end else begin
      last_ended = head.frames_started - 1;
      frame_end_time[last_ended] = $realtime;
    end

  always @(dut.mem_stat.frames_committed)
    if (dut.mem_rst_n && dut.mem_stat.frames_committed != 0) begin
      commit_time.push_back($realtime);
      commit_frame.push_back(last_ended);
    end

  always @(posedge dut.link_up) link_up_time = $realtime;

  task automatic wait_commits(input int count, input realtime timeout, output bit ok);
    realtime limit = $realtime + timeout;
    while (commit_time.size() < count && $realtime < limit) #(1 * US);
    ok = commit_time.size() >= count;
  endtask

  // Store check against a known case frame
  function automatic int slot_wrong_pixels(input int slot, input int k);
    int wrong = 0;
    for (int g = 0; g < ROWS * COLS / 16; g++) begin
      logic [159:0] group_bits;
      for (int w = 0; w < 5; w++) begin
        int n = 5 * (g / 4) + w;
        group_bits[32 * w +: 32] = store_word(g % 4, 32'(((40 * slot + n / 512) << 9) | (n % 512)));
      end
      for (int p = 0; p < 16; p++)
        if (group_bits[10 * p +: 10] !== head.pixels[k * ROWS * COLS + 16 * g + p]) wrong++;
    end
    return wrong;
  endfunction

  // Replayed slots at the core input
  // Once the capture is checked, slot s is known to hold case frame (replay_case_base + s) mod 4,
  // and each replayed frame is compared with exactly that frame.
  int         replay_case_base = -1;
  int         replay_checked   = 0;
  int         replay_bad       = 0;
  int         replay_slot;
  int         replay_wrong;
  int         replay_row;
  int         replay_column;
  bit         replay_in_frame  = 0;
  int         replay_slots [$];

  always @(posedge dut.core_clk)
    if (replay_case_base >= 0 && dut.core_in_valid && dut.core_in_ready) begin
      if (dut.core_in.sof) begin
        replay_slot     = int'(dut.core_in.hdr.slot);
        replay_wrong    = 0;
        replay_row      = 0;
        replay_column   = 0;
        replay_in_frame = 1;
      end
      if (replay_in_frame) begin
        int k;
        k = (replay_case_base + replay_slot) % CASE_FRAMES;
        for (int j = 0; j < 4; j++)
          if (replay_row >= ROWS
              || dut.core_in.pixels[10 * j +: 10] != head.pixels[(k * ROWS + replay_row) * COLS + replay_column + j])
            replay_wrong++;
        replay_column += 4;
        if (replay_column == COLS) begin
          replay_column = 0;
          replay_row++;
        end
        if (dut.core_in.eof) begin
          replay_checked++;
          replay_slots.push_back(replay_slot);
          if (replay_wrong != 0 || replay_row != ROWS) begin
            replay_bad++;
            $display("%t replayed slot %0d: %0d wrong pixels against case frame %0d, %0d rows", $realtime,
                     replay_slot, replay_wrong, k, replay_row);
          end
          replay_in_frame = 0;
        end
      end
    end

  // Spacing of consecutive profiles first to last, against the rate of 839 frames/s
  task automatic check_replay_spacing(input int first, input int last, input string what);
    realtime most = 0.0;
    realtime least = 1.0e12;
    realtime mean;
    for (int i = first + 1; i <= last; i++) begin
      realtime spacing = profile_times[i] - profile_times[i - 1];
      if (spacing > most) most = spacing;
      if (spacing < least) least = spacing;
    end
    mean = (profile_times[last] - profile_times[first]) / (last - first);
    $display("replay %s: %0d profiles, spacing %.1f to %.1f us, mean %.2f us (%.1f frames/s)", what,
             last - first + 1, least / US, most / US, mean / US, 1.0e9 / mean);
    if (mean > 1.0e9 / 839.0) fail($sformatf("replay %s at %.1f frames/s, under 839", what, 1.0e9 / mean));
  endtask

  // Capture of the whole store at the full frame rate, then a looping replay that plays slots 0 to
  // 3 and, after a jump of the reader, the last eight slots and the wrap to slot 0.
  // Playing from slot 0 to the last slot would take 409 frame times of the core (487 ms,
  // hours of simulation), so the testbench deposits the reader's next replay slot once.
  task automatic test_full_capture_replay();
    int          count = STORE_SLOTS;
    int          progress = 0;
    int          committed_before, dropped_before, gaps_before;
    int          first_frame, wrong_slots, first_profile, jump_profile, last_slot_profile;
    realtime     limit, most, least, rate;
    logic [31:0] state;

    void'($value$plusargs("capture_frames=%d", count));
    head.frame_repeat = 1;
    head.blank_rows   = 0;
    power_up();

    // Lanes without skew change at one instant, which makes this run about twice as fast.
    // Skewed lanes are the subject of the link-loss tests.
    head.randomize_skews(1, 0.0, 0.0);
    wait_ready(1 * MS);
    bring_up_link(1 * MS);
    committed_before = commit_time.size();
    dropped_before   = int'(dut.mem_stat.frames_dropped);
    gaps_before      = int'(dut.mem_stat.gaps);

    // capture
    set_mode_keep(MODE_CAPTURE, 9'(count), 1'b1, 1'b1);
    send_frames(count + 2);
    limit = $realtime + (count + 8) * frame_period();
    while (int'(dut.mem_stat.captured_frames) != count && $realtime < limit) begin
      #(10 * US);
      if (commit_time.size() - committed_before >= progress + 32) begin
        progress = commit_time.size() - committed_before;
        $display("%t %0d frames captured, %0d slots checked at commit, %0d with wrong pixels", $realtime,
                 progress, store_frames_checked, store_frames_bad);
        $fflush();
      end
    end
    #(20 * US);
    host_read(REG_STATUS, state);
    $display("%t capture done, MEM_STATE %08h, %0d frames committed", $realtime, state,
             commit_time.size() - committed_before);
    if (int'(state[24:16]) != count) fail($sformatf("%0d frames captured, expected %0d", state[24:16], count));
    if (!state[2]) fail("capture not held");
    if (commit_time.size() - committed_before != count)
      fail($sformatf("%0d frames committed in the capture, expected %0d", commit_time.size() - committed_before, count));
    if (int'(dut.mem_stat.frames_dropped) != dropped_before)
      fail($sformatf("%0d frames dropped during the capture", int'(dut.mem_stat.frames_dropped) - dropped_before));
    if (int'(dut.mem_stat.gaps) != gaps_before) fail("link loss during the capture");
    if (phy.profiles != 0) fail($sformatf("%0d profiles during capture", phy.profiles));
    if (commit_time.size() - committed_before < 2) return;

    // consecutive head frames, each committed before the next one ends
    first_frame = commit_frame[committed_before];
    most  = 0.0;
    least = 1.0e12;
    for (int i = committed_before; i < commit_time.size(); i++) begin
      realtime delay = commit_time[i] - frame_end_time[commit_frame[i]];
      if (commit_frame[i] != first_frame + i - committed_before)
        fail($sformatf("capture frame %0d is head frame %0d, expected %0d", i - committed_before,
                       commit_frame[i], first_frame + i - committed_before));
      if (delay > most) most = delay;
      if (delay < least) least = delay;
    end
    rate = 1.0e9 * (count - 1) / (commit_time[commit_time.size() - 1] - commit_time[committed_before]);
    $display("head frames %0d to %0d captured, one every %.2f us", first_frame,
             commit_frame[commit_time.size() - 1], frame_period() / US);
    $display("commits %.2f to %.2f us after their frame's last pixel, %.1f frames/s over the capture",
             least / US, most / US, rate);
    if (rate < 2600.0) fail($sformatf("capture at %.1f frames/s", rate));

    // Planted store error, to see the slot checks fail once
    if ($test$plusargs("plant_store_error")) sdram_c.poke(2'd0, 12'((40 * (count - 1)) >> 2), 9'd100, 32'h1234_5678);

    // every slot against the case frame of its head frame
    wrong_slots = 0;
    for (int s = 0; s < count; s++) begin
      int wrong = slot_wrong_pixels(s, (first_frame + s) % CASE_FRAMES);
      if (wrong != 0) begin
        if (wrong_slots < 10) $display("slot %0d: %0d wrong pixels", s, wrong);
        wrong_slots++;
      end
    end
    $display("store after the capture: %0d slots checked, %0d with wrong pixels", count, wrong_slots);
    if (wrong_slots != 0) fail($sformatf("%0d captured slots hold wrong pixels", wrong_slots));

    // replay, the head only trains
    replay_case_base = first_frame % CASE_FRAMES;
    first_profile = profiles_taken;
    set_mode(MODE_REPLAY, 9'(count), 1'b1);
    take_profiles(4, MODE_REPLAY, 3 * MS);
    jump_profile = profiles_taken;
    force dut.bridge.replay_next = 9'(count - 8);
    #(1.0);
    release dut.bridge.replay_next;
    $display("%t reader's next replay slot set to %0d", $realtime, count - 8);

    // slots are known from the core input, in play order
    last_slot_profile = -1;
    limit = $realtime + 30 * MS;
    while (last_slot_profile < 0 || profiles_taken < last_slot_profile + 3) begin
      take_profiles(1, MODE_REPLAY, 3 * MS);
      $fflush();
      if (failure != "" || $realtime > limit) break;
      if (replay_slots.size() >= profiles_taken - first_profile
          && replay_slots[profiles_taken - first_profile - 1] == count - 1)
        last_slot_profile = profiles_taken - 1;
    end
    $write("replayed slots in order:");
    foreach (replay_slots[i]) $write(" %0d", replay_slots[i]);
    $display("");
    $display("replay: %0d frames at the core input checked against their slot's case frame, %0d bad",
             replay_checked, replay_bad);
    if (last_slot_profile < 0) fail($sformatf("slot %0d never replayed", count - 1));
    if (replay_bad != 0) fail($sformatf("%0d replayed frames differ from their slot", replay_bad));
    for (int i = 1; i < replay_slots.size(); i++)
      if (replay_slots[i] != (replay_slots[i - 1] + 1) % count && !(replay_slots[i] == count - 8 && replay_slots[i - 1] < count - 8))
        fail($sformatf("slot %0d replayed after slot %0d", replay_slots[i], replay_slots[i - 1]));
    if (failure != "") return;
    check_replay_spacing(first_profile, jump_profile - 1, "from slot 0");
    check_replay_spacing(jump_profile, profiles_taken - 1, "through the last slot");
    check_replay_spacing(first_profile, profiles_taken - 1, "in all");
  endtask

  // Link loss half-way down (or at +loss_row) a live frame in the given position after a stored
  // frame (0 is the stored frame itself). The loss kinds are a stopped clock, a decode loss with the clock
  // running, one lost data pair, and a head swap with new lane timing. Recovery is counted from
  // the moment the pairs are good again to the commit of the first frame after the loss.
  task automatic test_full_loss(input string kind, input int position);
    int          anchor, partial, stored, number;
    int          loss_row = ROWS / 2;
    int          commits_before, gaps_before, dropped_before;
    realtime     lost, good, recovery, limit;
    logic [15:0] gaps;
    logic [7:0]  flags;
    bit          ok;
    int unsigned stored_seq;

    head.blank_rows = live_blank_rows();
    start_live();
    send_frames(1000);

    // the first stored frame fixes the live positions
    wait_commits(1, 3 * MS, ok);
    if (!ok) begin
      fail("no live frame committed");
      return;
    end
    anchor  = commit_frame[0];
    partial = anchor + (position == 0 ? 4 : position);
    void'($value$plusargs("loss_row=%d", loss_row));
    `TB_WAIT_HEAD(head.frames_started > partial);
    #(loss_row * ROW_TIME + 1 * US);
    if (head.frames_started != partial + 1) fail("loss placed outside its frame");

    // a restarted or new head trains for 215 us, the longest start-up a head may take
    head.training = 215 * US;
    if ($test$plusargs("plant_long_training")) head.training = 1 * MS;

    commits_before = commit_time.size();
    gaps_before    = int'(dut.mem_stat.gaps);
    dropped_before = int'(dut.mem_stat.frames_dropped);
    lost           = $realtime;
    case (kind)
      "clock": begin
        head.stop_clock();
        #(20 * US);
        head.start_clock();
      end
      "decode": begin
        head.corrupt_words(16, 2);
        `TB_WAIT_HEAD(head.corrupt_left[16] == 0);
        #(ROW_TIME / (COLS / 16 + LINK_BLANK_SLOTS));
      end
      "pair": begin
        head.open_lane(5, 1'b0);
        #(20 * US);
        head.close_lane(5);
      end
      "swap": head.head_swap_shifted(1.5 * 1000.0 / 480.0, 50 * US);
      default: fail({"no loss kind ", kind});
    endcase
    good = $realtime;

    // the first frame committed after the loss
    wait_commits(commits_before + 1, 3 * MS, ok);
    if (!ok) begin
      fail("no frame committed after the loss");
      return;
    end
    stored   = commit_frame[commits_before];
    recovery = commit_time[commits_before] - good;
    $display("%t %s loss in position %0d at %.1f us, pairs good at %.1f us, link up at %.1f us", $realtime,
             kind, position, lost / US, good / US, link_up_time / US);
    $display("recovery %.1f us, pairs good to the commit of head frame %0d (partial frame %0d)",
             recovery / US, stored, partial);
    if (recovery > 1 * MS) fail($sformatf("recovery took %.1f us, over 1 ms", recovery / US));
    if (link_up_time <= good) fail("link never went down and up again");
    if (stored <= partial) fail($sformatf("head frame %0d committed, the loss was in frame %0d", stored, partial));
    else begin
      if (frame_start_time[stored] < link_up_time) fail($sformatf("head frame %0d committed, started before the link was up", stored));
      if (frame_start_time.exists(stored - 1) && stored - 1 > partial && frame_start_time[stored - 1] > link_up_time)
        fail($sformatf("head frame %0d started with the link up and was not stored", stored - 1));
      $display("%0d head frames between the partial frame and the stored one, sent before the link was up",
               stored - partial - 1);
    end
    if (int'(dut.mem_stat.gaps) != gaps_before + 1)
      fail($sformatf("%0d link losses counted, expected 1", int'(dut.mem_stat.gaps) - gaps_before));
    $display("MEM_FRAMES_DROPPED rose by %0d", int'(dut.mem_stat.frames_dropped) - dropped_before);

    // four more frames, then no more, so the live rule is seen once again and the ring drains
    frames_limit = stored + 5;

    // profiles up to the stored frame's, which carries the gap
    stored_seq = 0;
    number     = 0;
    do begin
      take_profile(MODE_LIVE, 3 * MS, ok, gaps, flags);
      if (!ok) begin
        fail("no profile of the frame stored after the loss");
        return;
      end
      number++;
      if (number < commits_before && flags[0]) fail($sformatf("gap flagged before the loss (seq %0d)", last_seq));
    end while (number < commits_before + 1);
    $display("first profile after the loss: seq %0d, gaps %0d, flags %h", last_seq, gaps, flags);
    if (!flags[0] || int'(gaps) != gaps_before + 1)
      fail($sformatf("gap not flagged (gaps %0d, flags %h)", gaps, flags));
    stored_seq = last_seq;

    // the next stored frame, four frames on and without the flag
    take_profile(MODE_LIVE, 3 * MS, ok, gaps, flags);
    if (!ok) fail("no profile of the next stored frame");
    else begin
      $display("next profile: seq %0d, gaps %0d, flags %h", last_seq, gaps, flags);
      if (last_seq != stored_seq + 4) fail($sformatf("next stored frame has seq %0d, expected %0d", last_seq, stored_seq + 4));
      if (flags[0]) fail("gap flagged twice");
    end

    // every committed frame leaves as a profile
    wait (last_ended >= stored + 4);
    limit = $realtime + 3 * MS;
    while (phy.profiles < commit_time.size() && $realtime < limit) #(10 * US);
    while (phy.prof_seq.size() > 0) take_profiles(1, MODE_LIVE, 1 * MS);
    $display("%0d frames committed, %0d profiles", commit_time.size(), profiles_taken);
    if (profiles_taken != commit_time.size())
      fail($sformatf("%0d frames committed, %0d profiles", commit_time.size(), profiles_taken));
  endtask

  // Live latency over nine profiles, with the upper bound of check_live_latency and the exact
  // figure from the committed frames. A profile's time is the end of its last datagram, the 24th
  // of the reset format.
  task automatic test_full_latency();
    int      count = 9;
    realtime most = 0.0;
    realtime least = 1.0e12;
    head.blank_rows = live_blank_rows();
    start_live();
    send_frames(4 * count);
    take_profiles(count, MODE_LIVE, 3 * MS);
    expect_no_profile(2 * MS);
    check_live_latency();
    foreach (profile_datagrams[k])
      if (profile_datagrams[k] != COLS / 128 + COLS / 256)
        fail($sformatf("profile %0d in %0d datagrams, the latency is taken over %0d", k, profile_datagrams[k],
                       COLS / 128 + COLS / 256));
    if (commit_time.size() != count) fail($sformatf("%0d frames committed for %0d profiles", commit_time.size(), count));
    for (int k = 0; k < count && k < commit_time.size(); k++) begin
      realtime latency = profile_times[k] - frame_end_time[commit_frame[k]];
      if (commit_frame[k] / head.frame_repeat != k)
        fail($sformatf("profile %0d is of head frame %0d", k, commit_frame[k]));
      if (latency > most) most = latency;
      if (latency < least) least = latency;
    end
    $display("live latency of the committed frames %.1f to %.1f us", least / US, most / US);
    if (most > 2 * MS) fail($sformatf("live latency %.1f us, over 2 ms", most / US));
  endtask

  // Test selection, one call site for the sixteen loss tests
  localparam string LOSS_KINDS [4] = '{"clock", "decode", "pair", "swap"};

  function automatic int loss_test(input string name);
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 4; p++)
        if (name == $sformatf("tb_top_full_loss_%s_%0d", LOSS_KINDS[i], p)) return 4 * i + p;
    return -1;
  endfunction

  function automatic bit full_test(input string name);
    return name == "tb_top_full_capture_replay" || name == "tb_top_full_latency" || name == "tb_top_full_replay_store"
           || loss_test(name) >= 0;
  endfunction

  `TB_TEST("tb_top_full_capture_replay", test_full_capture_replay())
  `TB_TEST("tb_top_full_latency", test_full_latency())

  initial begin
    int number;
    wait (test_started);
    number = loss_test(test_name);
    if (number >= 0) begin
      test_full_loss(LOSS_KINDS[number / 4], number % 4);
      finish_test();
    end
  end

  `include "tb_top_replay_store.svh"
