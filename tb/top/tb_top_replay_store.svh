// Looping replay of the whole frame store, tb_top_full_replay_store

  localparam int      FRAME_GROUPS = ROWS * COLS / 4;
  localparam logic [15:0] REG_CORE_ABORTED = 16'h0101;

  // A force takes its right-hand side continuously, so the planted slot jump forces this
  // module-level copy rather than the task's automatic count
  logic [8:0] planted_replay_next;

  // Slot sums
  // A plain and a position-weighted sum of the pixels in raster order, taken from the SDRAM
  // models for every slot and from the core input for every replayed frame
  longint slot_sum [int];
  longint slot_weighted [int];
  int     slot_case [int];

  task automatic sum_store_slot(input int slot, output longint sum, output longint weighted, output int wrong);
    int k = slot_case[slot];
    sum      = 0;
    weighted = 0;
    wrong    = 0;
    for (int g = 0; g < ROWS * COLS / 16; g++) begin
      logic [159:0] group_bits;
      for (int w = 0; w < 5; w++) begin
        int n = 5 * (g / 4) + w;
        group_bits[32 * w +: 32] = store_word(g % 4, 32'(((40 * slot + n / 512) << 9) | (n % 512)));
      end
      for (int p = 0; p < 16; p++) begin
        longint value = longint'(group_bits[10 * p +: 10]);
        sum      += value;
        weighted += value * (16 * g + p + 1);
        if (group_bits[10 * p +: 10] !== head.pixels[k * ROWS * COLS + 16 * g + p]) wrong++;
      end
    end
  endtask

  // Core input over the replay
  // The window opens at the first replayed frame start and closes at start number played_limit,
  // so played_limit - 1 whole frame periods are counted. Inside it the core must take a group
  // on every clock, within a frame and across frame boundaries.
  bit          played_watch = 0;
  int          played_limit = 0;
  longint      played_clock = 0;
  longint      played_start_clock [$];
  realtime     played_start_time [$];
  int          played_slot [$];
  int unsigned played_seq [$];
  bit          played_open = 0;
  int          played_groups, played_wrong, played_k;
  longint      played_sum, played_weighted;
  int          played_bubbles_inside = 0;
  int          played_bubbles_between = 0;
  int          played_valid_low = 0;
  int          played_ready_low = 0;
  realtime     played_first_bubble = 0.0;
  int          played_frames = 0;
  int          played_bad_pixels = 0;
  int          played_bad_sums = 0;
  int          played_bad_length = 0;
  int          played_errors = 0;

  task automatic played_fault(input string reason);
    played_errors++;
    if (played_errors <= 10) fail(reason);
  endtask

  always @(posedge dut.core_clk)
    if (played_watch) begin
      logic taken;
      taken = dut.core_in_valid && dut.core_in_ready;

      // frame start
      if (taken && dut.core_in.sof) begin
        if (played_open)
          played_fault($sformatf("frame start after %0d groups of slot %0d", played_groups, played_slot[$]));
        played_start_clock.push_back(played_clock);
        played_start_time.push_back($realtime);
        played_slot.push_back(int'(dut.core_in.hdr.slot));
        played_seq.push_back(dut.core_in.hdr.seq);
        if (dut.core_in.hdr.mode != MODE_REPLAY)
          played_fault($sformatf("slot %0d reached the core in mode %0d", dut.core_in.hdr.slot, dut.core_in.hdr.mode));
        if (played_start_clock.size() == played_limit) begin
          played_watch = 0;
          played_open  = 0;
        end else begin
          played_open     = 1;
          played_groups   = 0;
          played_wrong    = 0;
          played_sum      = 0;
          played_weighted = 0;
          played_k        = slot_case.exists(played_slot[$]) ? slot_case[played_slot[$]] : 0;
          if (!slot_case.exists(played_slot[$])) played_fault($sformatf("slot %0d was not captured", played_slot[$]));
        end
      end

      // every clock inside the window
      if (played_watch && played_start_clock.size() > 0) begin
        if (!taken) begin
          if (played_bubbles_inside + played_bubbles_between == 0) played_first_bubble = $realtime;
          if (played_open) played_bubbles_inside++;
          else played_bubbles_between++;
          if (!dut.core_in_valid) played_valid_low++;
          else played_ready_low++;
        end else if (!played_open) played_fault("group outside a frame at the core input");
        else begin
          for (int j = 0; j < 4; j++) begin
            int index;
            index = 4 * played_groups + j;
            played_sum      += longint'(dut.core_in.pixels[10 * j +: 10]);
            played_weighted += longint'(dut.core_in.pixels[10 * j +: 10]) * (index + 1);
            if (index >= ROWS * COLS || dut.core_in.pixels[10 * j +: 10] != head.pixels[played_k * ROWS * COLS + index])
              played_wrong++;
          end
          played_groups++;
          if (dut.core_in.eof) begin
            int slot;
            slot = played_slot[$];
            played_frames++;
            if (played_groups != FRAME_GROUPS) begin
              played_bad_length++;
              played_fault($sformatf("slot %0d: %0d groups at the core input, expected %0d", slot, played_groups, FRAME_GROUPS));
            end
            if (played_wrong != 0) begin
              played_bad_pixels++;
              played_fault($sformatf("slot %0d: %0d pixels differ from case frame %0d", slot, played_wrong, played_k));
            end
            if (slot_sum.exists(slot) && (played_sum != slot_sum[slot] || played_weighted != slot_weighted[slot])) begin
              played_bad_sums++;
              played_fault($sformatf("slot %0d: sums %0d and %0d at the core input, %0d and %0d in the store", slot,
                                     played_sum, played_weighted, slot_sum[slot], slot_weighted[slot]));
            end
            played_open = 0;
          end
        end
      end
      played_clock++;
    end

  // SDRAM reads over the replay
  // Slot s and slot s + 4 hold the same case frame, so the pixels alone cannot show a frame read
  // from the wrong slot. Each channel must therefore read every slot from its first word to its
  // last in address order, and the slots in replay order.
  localparam int SLOT_CHANNEL_WORDS = 5 * ROWS * COLS / 64;

  int read_slot [4];
  int read_next [4];
  int read_slots_done [4];
  int read_store_slots = 1;

  always @(posedge dut.mem_clk)
    if (played_watch && dut.mem_rst_n)
      for (int c = 0; c < 4; c++)
        if (dut.ch_cmd_valid[c] && dut.ch_cmd_ready[c]) begin
          int address;
          address = int'(dut.ch_cmd_addr[c]);
          if (dut.ch_cmd_write[c]) played_fault($sformatf("channel %0d: write command at %0d during the replay", c, address));
          else begin
            if (read_next[c] == SLOT_CHANNEL_WORDS) begin
              read_slots_done[c]++;
              read_slot[c] = (read_slot[c] + 1) % read_store_slots;
              read_next[c] = 0;
            end
            if (address != 40 * 512 * read_slot[c] + read_next[c]) begin
              played_fault($sformatf("channel %0d: read at word %0d of slot %0d, expected word %0d of slot %0d", c,
                                     address % (40 * 512), address / (40 * 512), read_next[c], read_slot[c]));
              read_slot[c] = address / (40 * 512);
              read_next[c] = address % (40 * 512);
            end
            read_next[c] += int'(dut.ch_cmd_len[c]);
          end
        end

  // Capture of the whole store from the head, then a looping replay started through the host
  // registers alone, from slot 0 to the last slot and back to slot 0. +store_slots=N captures and
  // replays N slots instead, for a shorter run.
  task automatic test_full_replay_store();
    int          count = STORE_SLOTS;
    int          progress = 0;
    int          committed_before, dropped_before, first_frame, wrong_slots, first_profile;
    int          most_clocks, least_clocks, worst_slot;
    real         rate_limit = 839.0;
    realtime     limit, mean, worst_time;
    logic [31:0] state, value;
    int unsigned first_seq;
    bit          ok;
    logic [15:0] gaps;
    logic [7:0]  flags;

    void'($value$plusargs("store_slots=%d", count));
    void'($value$plusargs("replay_rate_limit=%f", rate_limit));
    head.frame_repeat = 1;
    head.blank_rows   = 0;
    power_up();
    head.randomize_skews(1, 0.0, 0.0);
    wait_ready(1 * MS);
    bring_up_link(1 * MS);
    committed_before = commit_time.size();
    host_read(REG_MEM_DROPPED, value);
    dropped_before = int'(value);

    // capture, watched through MEM_STATE
    set_mode_keep(MODE_CAPTURE, 9'(count), 1'b1, 1'b1);
    send_frames(count + 2);
    limit = $realtime + (count + 8) * frame_period();
    do begin
      #(100 * US);
      host_read(REG_STATUS, state);
      if (int'(state[24:16]) >= progress + 32) begin
        progress = int'(state[24:16]);
        $display("%t %0d frames captured", $realtime, progress);
        $fflush();
      end
    end while (int'(state[24:16]) != count && $realtime < limit);
    $display("%t capture done, MEM_STATE %08h", $realtime, state);
    $fflush();
    if (int'(state[24:16]) != count) fail($sformatf("%0d frames captured, expected %0d", state[24:16], count));
    if (!state[2]) fail("capture not held");
    if (commit_time.size() - committed_before != count)
      fail($sformatf("%0d frames committed in the capture, expected %0d", commit_time.size() - committed_before, count));
    if (failure != "") return;

    // every slot summed and compared with the case frame of its head frame
    first_frame = commit_frame[committed_before];
    wrong_slots = 0;
    for (int s = 0; s < count; s++) begin
      longint sum, weighted;
      int     wrong;
      slot_case[s] = (first_frame + s) % CASE_FRAMES;
      sum_store_slot(s, sum, weighted, wrong);
      slot_sum[s]      = sum;
      slot_weighted[s] = weighted;
      if (wrong != 0) begin
        if (wrong_slots < 10) $display("slot %0d: %0d pixels differ from case frame %0d", s, wrong, slot_case[s]);
        wrong_slots++;
      end
    end
    $display("%t store after the capture: %0d slots summed, %0d differ from their case frame", $realtime, count, wrong_slots);
    $fflush();
    if (wrong_slots != 0) fail($sformatf("%0d captured slots hold wrong pixels", wrong_slots));

    // Planted faults, to see the replay checks fail once
    if ($test$plusargs("plant_store_word")) sdram_c.poke(2'd0, 12'((40 * (count - 1)) >> 2), 9'd100, 32'h1234_5678);
    if ($test$plusargs("plant_bubble"))
      fork
        begin
          wait (played_start_clock.size() >= 2);
          #(600 * US);
          @(negedge dut.core_clk) force dut.core_in_ready = 1'b0;
          @(negedge dut.core_clk) release dut.core_in_ready;
        end
      join_none
    if ($test$plusargs("plant_slot_jump"))
      fork
        begin
          wait (played_start_clock.size() >= 2);
          planted_replay_next = 9'(count - 4);
          force dut.bridge.replay_next = planted_replay_next;
          #(1.0);
          release dut.bridge.replay_next;
        end
      join_none

    // looping replay of every slot and the wrap to slot 0, one frame period past it
    for (int c = 0; c < 4; c++) begin
      read_slot[c]       = 0;
      read_next[c]       = 0;
      read_slots_done[c] = 0;
    end
    read_store_slots = count;
    played_limit  = count + 2;
    played_watch  = 1;
    first_profile = profiles_taken;
    set_mode(MODE_REPLAY, 9'(count), 1'b1);
    while (profiles_taken - first_profile < count + 1) begin
      take_profile(MODE_REPLAY, 3 * MS, ok, gaps, flags);
      if (!ok) begin
        fail($sformatf("replay profile %0d missing", profiles_taken - first_profile));
        break;
      end
      if (profiles_taken - first_profile == 1) first_seq = last_seq;
      else if (last_seq != first_seq + (profiles_taken - first_profile - 1) % count)
        fail($sformatf("replay profile %0d has seq %0d, slot 0 has %0d", profiles_taken - first_profile - 1, last_seq, first_seq));
      if ((profiles_taken - first_profile) % 32 == 0) begin
        $display("%t %0d frames replayed, %0d bubbles", $realtime, played_frames,
                 played_bubbles_inside + played_bubbles_between);
        $fflush();
      end
    end
    limit = $realtime + 2 * MS;
    while (played_watch && $realtime < limit) #(10 * US);
    if (played_watch) fail("replay window not closed");
    if (played_start_clock.size() < 2) return;

    // order: 0 to count - 1, then 0 again
    for (int i = 0; i < played_slot.size(); i++)
      if (played_slot[i] != i % count) begin
        fail($sformatf("frame %0d of the replay is slot %0d, expected %0d", i, played_slot[i], i % count));
        break;
      end
    for (int i = 0; i < played_slot.size(); i++)
      if (played_seq[i] != played_seq[0] + played_slot[i]) begin
        fail($sformatf("slot %0d carries seq %0d, slot 0 carries %0d", played_slot[i], played_seq[i], played_seq[0]));
        break;
      end
    $display("SDRAM reads: %0d, %0d, %0d and %0d whole slots in order on channels a to d", read_slots_done[0],
             read_slots_done[1], read_slots_done[2], read_slots_done[3]);
    for (int c = 0; c < 4; c++)
      if (read_slots_done[c] < count + 1)
        fail($sformatf("channel %0d read %0d whole slots, expected at least %0d", c, read_slots_done[c], count + 1));
    if (first_seq != played_seq[0]) fail($sformatf("first replay profile has seq %0d, slot 0 carries %0d", first_seq, played_seq[0]));
    if (played_slot.size() == count + 2)
      $display("replayed slots at the core input: %0d to %0d, then %0d and %0d", played_slot[0], played_slot[count - 1],
               played_slot[count], played_slot[count + 1]);

    // frame periods, first group to the next frame's first group
    most_clocks  = 0;
    least_clocks = 1 << 30;
    worst_slot   = -1;
    worst_time   = 0.0;
    for (int i = 0; i + 1 < played_start_clock.size(); i++) begin
      int clocks = int'(played_start_clock[i + 1] - played_start_clock[i]);
      if (clocks > most_clocks) begin
        most_clocks = clocks;
        worst_slot  = played_slot[i];
        worst_time  = played_start_time[i + 1] - played_start_time[i];
      end
      if (clocks < least_clocks) least_clocks = clocks;
    end
    mean = (played_start_time[$] - played_start_time[0]) / (played_start_time.size() - 1);
    $display("core input: %0d frame periods, %0d to %0d core clocks, mean %.2f clocks",
             played_start_clock.size() - 1, least_clocks, most_clocks,
             real'(played_start_clock[$] - played_start_clock[0]) / (played_start_clock.size() - 1));
    $display("replay over the store: mean %.3f us a frame (%.2f frames/s), worst frame slot %0d at %.3f us",
             mean / US, 1.0e9 / mean, worst_slot, worst_time / US);
    if (1.0e9 / mean < rate_limit) fail($sformatf("replay at %.2f frames/s, under %.1f", 1.0e9 / mean, rate_limit));

    // no bubble into the core within the window
    $display("bubbles at the core input: %0d inside frames, %0d between frames (%0d without valid, %0d without ready)",
             played_bubbles_inside, played_bubbles_between, played_valid_low, played_ready_low);
    if (played_bubbles_inside + played_bubbles_between != 0)
      fail($sformatf("%0d clocks without a group at the core input, the first at %.3f us",
                     played_bubbles_inside + played_bubbles_between, played_first_bubble / US));

    // content against the store and the case frames
    $display("replayed frames: %0d checked, %0d with wrong pixels, %0d with sums unlike their slot, %0d of wrong length",
             played_frames, played_bad_pixels, played_bad_sums, played_bad_length);
    if (played_frames != count + 1) fail($sformatf("%0d frames completed in the window, expected %0d", played_frames, count + 1));

    // profile rate and counters
    check_replay_spacing(first_profile, profiles_taken - 1, "over the store");
    host_read(REG_CORE_ABORTED, value);
    if (value != 0) fail($sformatf("CORE_FRAMES_ABORTED reads %0d", value));
    host_read(REG_CORE_DROPPED, value);
    if (value != 0) fail($sformatf("CORE_PROFILES_DROPPED reads %0d", value));
    host_read(REG_BUFFER_DROPPED, value);
    if (value != 0) fail($sformatf("PROFILE_BUFFER_DROPPED reads %0d", value));
    host_read(REG_MEM_DROPPED, value);
    if (int'(value) != dropped_before) fail($sformatf("MEM_FRAMES_DROPPED rose by %0d", int'(value) - dropped_before));
  endtask

  `TB_TEST("tb_top_full_replay_store", test_full_replay_store())
