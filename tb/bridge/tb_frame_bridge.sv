// frame_bridge unit testbench, one scenario per run (+TEST=<name>)
module tb_frame_bridge;
  import kinabalu_pkg::*;

  localparam int COLS   = 2048;
  localparam int ROWS   = 8;
  localparam int GROUPS = COLS / 16 * ROWS;
  localparam int CORE_GROUPS = 4 * GROUPS;
  localparam int CORE_FIFO_DEPTH = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.75 clk = ~clk;

  string test_name;
  int    errors = 0;

  task automatic fail(input string message);
    $display("error at %0t: %s", $time, message);
    errors++;
  endtask

  // dut
  mem_cfg_t           cfg;
  logic               link_up, link_loss;
  logic               in_valid, in_ready;
  sensor_group_t      in_data;
  logic               out_ready, out_in_reset, out_valid;
  core_group_t        out_data;
  logic [3:0]         ch_cmd_ready, ch_wdata_ready, ch_rdata_valid, ch_wack, ch_ready;
  logic [3:0][31:0]   ch_rdata;
  logic [3:0]         ch_cmd_valid, ch_cmd_write, ch_wdata_valid, ch_rdata_ready;
  logic [3:0][22:0]   ch_cmd_addr;
  logic [3:0][9:0]    ch_cmd_len;
  logic [3:0][31:0]   ch_wdata;
  mem_stat_t          stat;
  int                 channel_errors [4];

  frame_bridge #(.COLS(COLS), .ROWS(ROWS)) dut (.*);

  for (genvar c = 0; c < 4; c++) begin : g_channel
    channel_model #(.SEED(c + 1)) channel (
      .clk(clk), .rst_n(rst_n),
      .cmd_valid(ch_cmd_valid[c]), .cmd_write(ch_cmd_write[c]), .cmd_addr(ch_cmd_addr[c]),
      .cmd_len(ch_cmd_len[c]), .cmd_ready(ch_cmd_ready[c]),
      .wdata_valid(ch_wdata_valid[c]), .wdata(ch_wdata[c]), .wdata_ready(ch_wdata_ready[c]),
      .rdata_valid(ch_rdata_valid[c]), .rdata(ch_rdata[c]), .rdata_ready(ch_rdata_ready[c]),
      .wack(ch_wack[c]), .ready(ch_ready[c]), .errors(channel_errors[c])
    );
  end

  // pixel pattern, the frame number sits in the first three pixels
  function automatic logic [9:0] pixel_value(input int frame, input int group, input int k);
    logic [31:0] h;
    if (group == 0 && k < 3)
      return 10'((frame >> (10 * k)) & 1023);
    h = 32'(frame) * 32'h9E3779B1 ^ 32'(group) * 32'h85EBCA77 ^ 32'(k) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    return h[9:0];
  endfunction

  // sensor source and the sensor-to-mem FIFO
  sensor_group_t sensor_fifo [$];
  int  source_frame = 0;
  int  source_group = 0;
  int  source_gap = 0;
  int  frame_gap = 200;
  int  source_pace = 0;
  bit  source_on = 1'b0;
  int  sensor_fifo_peak = 0;

  // the FIFO outputs change only after each clock's updates, as from registers
  logic          source_valid_q, core_room_q;
  sensor_group_t source_data_q;

  assign in_valid = source_valid_q && link_up;
  assign in_data  = source_data_q;

  always @(posedge clk) begin
    if (in_valid && in_ready)
      void'(sensor_fifo.pop_front());
    if (source_on && link_up) begin
      // one group every three clocks, a short blank between frames
      if (source_gap > 0) begin
        source_gap--;
      end else if (source_pace == 0) begin
        sensor_group_t g;
        g.abort = 1'b0;
        g.sof   = source_group == 0;
        g.eol   = (source_group % (COLS / 16)) == COLS / 16 - 1;
        g.eof   = source_group == GROUPS - 1;
        for (int k = 0; k < 16; k++)
          g.pixels[10*k +: 10] = pixel_value(source_frame, source_group, k);
        sensor_fifo.push_back(g);
        if (source_group == GROUPS - 1) begin
          source_group = 0;
          source_frame++;
          source_gap = frame_gap;
        end else begin
          source_group++;
        end
      end
      source_pace = (source_pace + 1) % 3;
    end
    if (sensor_fifo.size() > sensor_fifo_peak)
      sensor_fifo_peak = sensor_fifo.size();
    source_valid_q <= sensor_fifo.size() != 0;
    source_data_q  <= (sensor_fifo.size() != 0) ? sensor_fifo[0] : '0;
  end

  // core side: a 16-entry FIFO drained at 55/133 of the mem clock
  typedef struct {
    int          frame;
    frame_hdr_t  hdr;
    bit          flush;
    bit          complete;
  } delivered_t;

  core_group_t core_fifo [$];
  delivered_t  delivered [$];
  int  sink_credit = 0;
  int  sink_index = 0;
  int  sink_frame = -1;
  frame_hdr_t sink_hdr;
  bit  sink_in_frame = 1'b0;
  bit  sink_promised = 1'b0;
  int  bubbles = 0;
  bit  sink_started = 1'b0;
  bit  core_reset = 1'b0;
  bit  sink_hold = 1'b0;

  assign out_ready    = core_room_q && !core_reset;
  assign out_in_reset = core_reset;

  always @(posedge clk) begin
    if (core_reset) begin
      core_fifo.delete();
      if (sink_in_frame) begin
        delivered.push_back('{sink_frame, sink_hdr, 1'b0, 1'b0});
      end
      sink_in_frame = 1'b0;
      sink_promised = 1'b0;
    end else begin
      if (out_valid && out_ready)
        core_fifo.push_back(out_data);
      if (!sink_hold)
        sink_credit += 55;
      if (sink_credit >= 133) begin
        sink_credit -= 133;
        if (core_fifo.size() == 0) begin
          if (sink_in_frame || sink_promised)
            bubbles++;
        end else begin
          core_group_t g;
          g = core_fifo.pop_front();
          check_group(g);
        end
      end
    end
    core_room_q <= core_fifo.size() < CORE_FIFO_DEPTH;
  end

  task automatic check_group(input core_group_t g);
    int group, part;
    if (g.sof) begin
      if (sink_in_frame) begin
        fail("sof inside a frame");
        delivered.push_back('{sink_frame, sink_hdr, 1'b0, 1'b0});
      end
      sink_in_frame = 1'b1;
      sink_promised = 1'b0;
      sink_index = 0;
      sink_hdr = g.hdr;
      sink_frame = int'(g.pixels[9:0]) | int'(g.pixels[19:10]) << 10 | int'(g.pixels[29:20]) << 20;
    end else if (!sink_in_frame) begin
      fail("group outside a frame");
      return;
    end
    group = sink_index / 4;
    part  = sink_index % 4;
    for (int j = 0; j < 4; j++)
      if (g.pixels[10*j +: 10] != pixel_value(sink_frame, group, 4 * part + j))
        fail($sformatf("pixel mismatch frame %0d group %0d", sink_frame, group));
    if (g.eof != (sink_index == CORE_GROUPS - 1))
      fail($sformatf("eof at core group %0d", sink_index));
    if (g.flush && !g.eof)
      fail("flush without eof");
    sink_index++;
    if (g.eof) begin
      delivered.push_back('{sink_frame, sink_hdr, g.flush, 1'b1});
      sink_in_frame = 1'b0;
      sink_promised = !g.flush;
    end
  endtask

  // bridge output at the core FIFO write
  int  cycle = 0;
  bit  port_open = 1'b0;
  int  port_index = 0;
  int  port_slot = -1;
  int  port_ring = 0;
  int  reference_group = -1;
  int  reference_cycle = 0;
  int  reference_count = 0;

  always @(posedge clk) begin
    cycle++;
    if (core_reset) begin
      port_open = 1'b0;
    end else if (out_valid && out_ready) begin
      if (out_data.sof) begin
        // with port_ring set, frames must start in ring order across every reset
        if (port_ring != 0 && port_slot >= 0 && int'(out_data.hdr.slot) != (port_slot + 1) % port_ring)
          fail($sformatf("slot %0d started after slot %0d", out_data.hdr.slot, port_slot));
        port_open = 1'b1;
        port_index = 0;
        port_slot = int'(out_data.hdr.slot);
      end else if (!port_open && port_ring != 0) begin
        fail("bridge output group outside a frame");
      end
      if (port_open && port_index == reference_group) begin
        reference_cycle = cycle;
        reference_count++;
      end
      if (out_data.eof)
        port_open = 1'b0;
      port_index++;
    end
  end

  // fetch rotation phase, 5 x channel + words already taken from it
  int fetch_phase = 0;
  int fetch_words = 0;
  int fetch_channel_before = 0;

  always @(posedge clk) begin
    if (int'(dut.reader.fetch_channel) != fetch_channel_before)
      fetch_words = 0;
    fetch_channel_before = int'(dut.reader.fetch_channel);
    fetch_phase = 5 * fetch_channel_before + fetch_words;
    if (rst_n && dut.reader.fetch)
      fetch_words++;
  end

  // ownership: no write command into a slot the reader holds, no live write into a held capture
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst_n && ch_cmd_valid[c] && ch_cmd_ready[c] && ch_cmd_write[c]) begin
        int slot;
        slot = int'(ch_cmd_addr[c][22:9]) / 40;
        for (int i = 0; i < 2; i++)
          if (dut.reader.frame_valid[i] && int'(dut.reader.frame_slot[i]) == slot)
            fail($sformatf("write into slot %0d held by the reader", slot));
      end
    end
    if (rst_n && dut.commit && dut.pending_mode == MODE_CAPTURE && dut.pending_slot != dut.captured)
      fail("capture committed out of order");
    if (rst_n && int'(dut.writer_state) == 1 && dut.frame_mode == MODE_LIVE
        && cfg.capture_keep && dut.writer_slot < dut.captured)
      fail("live frame opened inside a held capture");
  end

  // registered decodes against the expressions they stand for
  bit aborted_before = 0;
  bit [3:0][2:0] take_history = '0;
  bit [3:0][9:0] take_length = '0;
  bit [3:0]      discard_none_before = 4'b1111;
  bit            spare_before = 1'b1;
  int            abort_fetch_ready = 0, abort_discarding = 0;

  function automatic logic [3:0] get_discard_none_next();
    for (int c = 0; c < 4; c++)
      get_discard_none_next[c] = dut.reader.discard[c] == 10'd0
                                 || (dut.reader.discard[c] == 10'd1 && dut.reader.drop[c]);
  endfunction

  always @(posedge clk) begin
    if (rst_n && dut.decide != (int'(dut.writer_state) == 4 && dut.decide_step == 3'd4 && !dut.cfg_moved
                                && dut.sof_seen && dut.link_up))
      fail("decision clock differs from its decode");
    if (rst_n && dut.reader.aborting && dut.reader.cmd_valid != '0)
      fail("read offered in the abort clock");
    if (rst_n && dut.reader.abort_started != (dut.reader.aborting && dut.reader.frame_valid[0]
                                              && dut.reader.head_started))
      fail("registered abort_started differs from its decode");
    if (rst_n && dut.reader.fetch_select != 4'(1 << dut.reader.fetch_channel))
      fail("one-hot fetch select differs from the fetch channel");
    // each receive queue pops on gates formed a clock ahead; they must equal their decode now
    if (rst_n && dut.reader.fetch_go != (dut.reader.fetch_select & dut.reader.discard_none
                                         & {4{!dut.reader.aborting && spare_before}}))
      fail("fetch gate differs from its decode");
    if (rst_n && dut.reader.drop_go != (~dut.reader.discard_none & {4{!dut.reader.aborting}}))
      fail("drop gate differs from its decode");
    // the cases the fetch and drop gates must get right in the abort clock, counted for the sweep
    if (rst_n && dut.reader.aborting && spare_before
        && (dut.reader.fetch_select & dut.reader.discard_none & dut.reader.rdata_valid) != '0)
      abort_fetch_ready++;
    if (rst_n && dut.reader.aborting && (~dut.reader.discard_none & dut.reader.rdata_valid) != '0)
      abort_discarding++;
    spare_before = rst_n ? dut.reader.word_spare : 1'b1;
    if (rst_n && dut.reader.fetch && !dut.reader.unused_word_room)
      fail("fetch into a full word buffer");
    // the terms the fetch gate leaves out: a kept word has a head, and a fetch under a core
    // FIFO reset comes only in its first clock, never in the abort clock
    if (rst_n && dut.reader.fetch && !dut.reader.frame_valid[0])
      fail("fetch without a head");
    if (rst_n && dut.reader.fetch && dut.reader.out_in_reset && dut.reader.reset_q)
      fail("fetch after the first clock of a core FIFO reset");
    if (rst_n && dut.reader.fetch && dut.reader.aborting)
      fail("fetch in the abort clock");
    // the offers take discard_none a clock late, and no offer may stand while it is low
    if (rst_n && dut.reader.discard_issue != discard_none_before)
      fail("read offer copy of discard_none is not discard_none a clock late");
    if (rst_n && (dut.reader.issue_ok & ~dut.reader.discard_none) != '0)
      fail("read offer prepared while discard_none is low");
    discard_none_before = rst_n ? dut.reader.discard_none : 4'b1111;
    if (rst_n && dut.reader.chunk_end_issue != dut.reader.chunk_end)
      fail("read offer copy of chunk_end differs");
    // a take is counted two clocks later, so the next take of a channel comes four clocks on
    for (int c = 0; c < 4; c++) begin
      if (rst_n && dut.reader.cmd_valid[c] && dut.reader.cmd_taken[c] && take_history[c] != '0)
        fail("read taken within three clocks of the last take");
      take_history[c] = {take_history[c][1:0], rst_n && dut.reader.cmd_valid[c] && dut.reader.cmd_taken[c]};
    end
    for (int c = 0; c < 4; c++)
      if (rst_n && 32'(dut.reader.outstanding[c]) + (dut.reader.took_command[c] ? 32'(dut.reader.took_length[c]) : 0)
                   + (dut.reader.took_seen[c] ? 32'(dut.reader.took_length[c]) : 0) > 512)
        fail("read credit above 512 words");
    // the credit and the abort sum take a command's length from took_length in both clocks
    // after its take, so cmd_len must not change in the clock after a take
    for (int c = 0; c < 4; c++) begin
      if (rst_n && (dut.reader.took_command[c] || dut.reader.took_seen[c])
          && dut.reader.took_length[c] != take_length[c])
        fail("took_length differs from the length taken");
      if (rst_n && dut.reader.cmd_valid[c] && dut.reader.cmd_taken[c])
        take_length[c] = dut.reader.cmd_len[c];
    end
    if (rst_n && dut.reader.discard_none_next != (~{4{dut.reader.aborting}} & get_discard_none_next()))
      fail("discard_none_next differs from its expression");
    if (rst_n && aborted_before && dut.reader.took_seen != '0)
      fail("a take folded into the abort counted again after it");
    aborted_before = rst_n && dut.reader.aborting;
    if (rst_n && dut.group_valid && {dut.group_abort, dut.group_sof, dut.group_eol, dut.group_eof}
                                    != {dut.group.abort, dut.group.sof, dut.group.eol, dut.group.eof})
      fail("input slice head copy differs from its head entry");
    if (rst_n && (dut.g_channel[0].write_queue.head_pending && dut.g_channel[0].write_queue.fill_index == 2'd3
                  || dut.g_channel[1].write_queue.head_pending && dut.g_channel[1].write_queue.fill_index == 2'd3
                  || dut.g_channel[2].write_queue.head_pending && dut.g_channel[2].write_queue.fill_index == 2'd3
                  || dut.g_channel[3].write_queue.head_pending && dut.g_channel[3].write_queue.fill_index == 2'd3))
      fail("write queue head buffer overflow");
    if (rst_n && dut.commit && !(&dut.queue_closed))
      fail("commit while a queue is not closed");
  end

  // Live entry watch
  // Every live pick must be of a slot committed since live was last entered. The commits,
  // decisions and sof arrivals are kept here for the re-entry scenarios.
  realtime live_entry_time = 0.0;
  bit      live_before = 1'b0;
  realtime commit_time [int];
  int      slot_seq [int];
  int      live_picks = 0;
  int      last_pick_seq = -1;
  int      decisions = 0;
  bit      decide_took = 1'b0;
  int      decide_seq = -1;
  realtime sof_in_time = 0.0;
  int      commits = 0;
  int      last_commit_seq = -1;
  logic [1:0] last_commit_reader_mode;

  always @(posedge clk) begin
    if (rst_n && dut.cfg_q.mode == MODE_LIVE && !live_before)
      live_entry_time = $realtime;
    live_before = rst_n && dut.cfg_q.mode == MODE_LIVE;

    if (rst_n && dut.commit) begin
      commit_time[int'(dut.pending_slot)] = $realtime;
      slot_seq[int'(dut.pending_slot)] = int'(dut.pending_meta[52:21]);
      last_commit_seq = int'(dut.pending_meta[52:21]);
      last_commit_reader_mode = dut.reader_mode;
      commits++;
    end

    if (rst_n && dut.pick && dut.pick_live) begin
      int slot;
      slot = int'(dut.pick_target);
      if (!commit_time.exists(slot))
        fail($sformatf("live pick of slot %0d, which never committed", slot));
      else if (commit_time[slot] < live_entry_time)
        fail($sformatf("live pick of slot %0d (frame %0d), committed at %0t before live was entered at %0t",
                       slot, slot_seq[slot], commit_time[slot], live_entry_time));
      live_picks++;
      last_pick_seq = slot_seq.exists(slot) ? slot_seq[slot] : -1;
    end

    if (rst_n && dut.decide) begin
      decisions++;
      decide_took = dut.take_q && dut.prep_mode == MODE_LIVE;
      decide_seq  = int'(dut.seq);
    end

    if (rst_n && in_valid && in_ready && in_data.sof)
      sof_in_time = $realtime;
  end

  // helpers
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic set_cfg(input logic [1:0] mode, input int count, input bit loop, input bit keep);
    @(negedge clk);
    cfg.mode = mode;
    cfg.capture_count = 9'(count);
    cfg.replay_loop = loop;
    cfg.capture_keep = keep;
  endtask

  task automatic wait_delivered(input int n, input int limit);
    int start = delivered.size();
    int waited = 0;
    while (delivered.size() < start + n && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (delivered.size() < start + n)
      fail($sformatf("only %0d of %0d frames delivered", delivered.size() - start, n));
  endtask

  task automatic wait_frames_sent(input int n);
    int target = source_frame + n;
    while (source_frame < target) @(posedge clk);
  endtask

  task automatic lose_link(input int down_cycles);
    @(negedge clk);
    link_loss = 1'b1;
    link_up = 1'b0;
    @(negedge clk);
    link_loss = 1'b0;
    sensor_fifo.delete();
    // the head restarts with a fresh frame when the link returns
    source_group = 0;
    source_gap = 0;
    source_frame++;
    cycles(down_cycles);
    @(negedge clk);
    link_up = 1'b1;
  endtask

  task automatic wait_group(input int group);
    while (source_group != group) @(posedge clk);
  endtask

  localparam int FRAME_CLOCKS = 3 * GROUPS + 200;

  // scenarios
  task automatic run_live_basic();
    set_cfg(MODE_LIVE, 409, 1'b0, 1'b1);
    source_on = 1'b1;
    wait_delivered(3, 20 * FRAME_CLOCKS);
    for (int i = 0; i < delivered.size(); i++) begin
      if (delivered[i].frame % 4 != 0) fail($sformatf("live delivered frame %0d", delivered[i].frame));
      if (delivered[i].hdr.seq != 32'(delivered[i].frame)) fail("seq does not match the frame");
      if (!delivered[i].flush) fail("live frame without flush");
      if (delivered[i].hdr.mode != MODE_LIVE) fail("header mode");
    end
  endtask

  task automatic capture_frames(input int count);
    set_cfg(MODE_CAPTURE, count, 1'b0, 1'b1);
    source_on = 1'b1;
    while (stat.captured_frames != 9'(count)) @(posedge clk);
  endtask

  task automatic run_capture_replay();
    int first;
    capture_frames(3);
    set_cfg(MODE_REPLAY, 3, 1'b1, 1'b1);
    first = delivered.size();
    wait_delivered(9, 40 * FRAME_CLOCKS);
    for (int i = first; i < delivered.size(); i++) begin
      if (int'(delivered[i].hdr.slot) != (i - first) % 3) fail("replay out of slot order");
      if (i > first && delivered[i].hdr.slot != 0 && delivered[i].frame != delivered[i-1].frame + 1)
        fail("captured frames not consecutive");
      if (delivered[i].flush) fail("flush in looping replay");
    end
    if (bubbles != 0) fail($sformatf("%0d bubbles toward the core in replay", bubbles));
    $display("replay: %0d frames, %0d bubbles, sensor FIFO peak %0d", delivered.size() - first, bubbles, sensor_fifo_peak);
  endtask

  // link loss in each of the four live frame positions: the first whole frame after recovery is kept
  task automatic run_live_recovery();
    set_cfg(MODE_LIVE, 409, 1'b0, 1'b1);
    source_on = 1'b1;
    for (int position = 0; position < 4; position++) begin
      int first_after, deadline;
      while (int'(dut.live_phase) != (position + 1) % 4 || source_group != GROUPS / 2) @(posedge clk);
      lose_link(100);
      first_after = source_frame;
      deadline = 0;
      while (!(delivered.size() != 0 && delivered[$].frame >= first_after) && deadline < 6 * FRAME_CLOCKS) begin
        @(posedge clk);
        deadline++;
      end
      if (delivered.size() == 0 || delivered[$].frame != first_after)
        fail($sformatf("loss in position %0d: first frame after recovery not delivered", position));
      else if (delivered[$].hdr.flags[0] != 1'b1)
        fail("gap flag missing after a loss");
    end
    if (stat.link_losses != 16'd4 || stat.gaps != 16'd4) fail("loss counters");
  endtask

  // a held capture is never overwritten by live, and replay afterwards plays it
  task automatic run_capture_live_replay();
    int first;
    capture_frames(2);
    set_cfg(MODE_LIVE, 2, 1'b0, 1'b1);
    first = delivered.size();
    wait_delivered(3, 20 * FRAME_CLOCKS);
    for (int i = first; i < delivered.size(); i++)
      if (delivered[i].hdr.slot < 2) fail("live used a capture slot");
    set_cfg(MODE_REPLAY, 2, 1'b0, 1'b1);
    first = delivered.size();
    wait_delivered(2, 10 * FRAME_CLOCKS);
    for (int i = first; i < delivered.size(); i++)
      if (int'(delivered[i].hdr.slot) != i - first || delivered[i].hdr.mode != MODE_REPLAY)
        fail("replay after live does not play the capture");
    if (delivered[$].flush != 1'b1) fail("last replayed frame without flush");
  endtask

  // replay with loop changed to idle right after an eof: the promised frame still follows, then flush
  task automatic run_replay_to_idle();
    capture_frames(2);
    set_cfg(MODE_REPLAY, 2, 1'b1, 1'b1);
    wait_delivered(3, 20 * FRAME_CLOCKS);
    while (!(out_valid && out_ready && out_data.eof)) @(posedge clk);
    set_cfg(MODE_IDLE, 2, 1'b1, 1'b1);
    cycles(4 * FRAME_CLOCKS);
    if (sink_promised || sink_in_frame) fail("core left waiting for a frame after replay stopped");
    if (!delivered[$].flush) fail("last frame before idle without flush");
  endtask

  // replay into capture waits for the reader, captured frames stay consecutive
  task automatic run_replay_to_capture();
    int first;
    capture_frames(2);
    set_cfg(MODE_REPLAY, 2, 1'b1, 1'b1);
    wait_delivered(2, 20 * FRAME_CLOCKS);
    set_cfg(MODE_CAPTURE, 3, 1'b0, 1'b1);
    while (stat.captured_frames != 9'd3 || dut.capture_next != 9'd3) @(posedge clk);
    set_cfg(MODE_REPLAY, 3, 1'b0, 1'b1);
    first = delivered.size();
    wait_delivered(3, 20 * FRAME_CLOCKS);
    for (int i = first + 1; i < delivered.size(); i++)
      if (delivered[i].frame != delivered[i-1].frame + 1) fail("new capture not consecutive");
  endtask

  // core reset in mid-replay: the started frame is dropped, the next one arrives whole
  task automatic run_core_reset();
    int resumed;
    capture_frames(3);
    set_cfg(MODE_REPLAY, 3, 1'b1, 1'b1);
    wait_delivered(2, 20 * FRAME_CLOCKS);
    while (sink_index != CORE_GROUPS / 3) @(posedge clk);
    @(negedge clk);
    core_reset = 1'b1;
    cycles(30);
    @(negedge clk);
    core_reset = 1'b0;
    resumed = delivered.size();
    wait_delivered(3, 20 * FRAME_CLOCKS);
    for (int i = resumed; i < delivered.size(); i++)
      if (!delivered[i].complete) fail("incomplete frame after core reset");
    if (dut.reader.frames_aborted != 16'd1) fail("aborted frame count");
  endtask

  // mem reset alone in mid-capture and mid-live, configuration resent after it
  task automatic run_mem_reset();
    set_cfg(MODE_LIVE, 409, 1'b0, 1'b1);
    source_on = 1'b1;
    wait_delivered(1, 12 * FRAME_CLOCKS);
    wait_group(GROUPS / 3);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset = 1'b1;
    cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    core_reset = 1'b0;
    cfg = MEM_CFG_RESET;
    // access in the first clock after reset: the source keeps sending
    cycles(40);
    set_cfg(MODE_LIVE, 409, 1'b0, 1'b1);
    wait_delivered(2, 16 * FRAME_CLOCKS);
    if (!delivered[$].complete) fail("frame after mem reset incomplete");
  endtask

  // capture of one frame still committing when live starts with the capture released
  task automatic run_capture_commit_live();
    set_cfg(MODE_CAPTURE, 3, 1'b0, 1'b0);
    source_on = 1'b1;
    while (!(dut.pending_valid && dut.pending_mode == MODE_CAPTURE && dut.capture_next == 9'd2)) @(posedge clk);
    set_cfg(MODE_LIVE, 3, 1'b0, 1'b0);
    wait_delivered(2, 16 * FRAME_CLOCKS);
    for (int i = 0; i < delivered.size(); i++)
      if (!delivered[i].complete) fail("incomplete live frame");
  endtask

  // released capture: the live ring moves to slot 0 while frames wait at its old place
  task automatic run_ring_relocation();
    capture_frames(1);
    set_cfg(MODE_LIVE, 1, 1'b0, 1'b1);
    // the core stalls so that live frames pile up at the old place of the ring
    sink_hold = 1'b1;
    while (dut.live_count_queued != 3'd4) @(posedge clk);
    set_cfg(MODE_LIVE, 1, 1'b0, 1'b0);
    wait_frames_sent(12);
    sink_hold = 1'b0;
    wait_delivered(6, 30 * FRAME_CLOCKS);
    if (stat.frames_dropped == 16'd0) fail("full ring did not drop frames");
    for (int i = 1; i < delivered.size(); i++)
      if (delivered[i].frame <= delivered[i-1].frame) fail("live frames out of order");
  endtask

  // back to capture during a replay with no frame from the head: a new capture at slot 0
  task automatic run_replay_back_to_capture();
    int waited = 0;
    capture_frames(2);
    wait_group(0);
    source_on = 1'b0;
    set_cfg(MODE_REPLAY, 2, 1'b1, 1'b1);
    wait_delivered(3, 20 * FRAME_CLOCKS);
    set_cfg(MODE_CAPTURE, 2, 1'b0, 1'b1);
    source_on = 1'b1;
    while (!(dut.commit && dut.pending_mode == MODE_CAPTURE) && waited < 12 * FRAME_CLOCKS) begin
      @(posedge clk);
      waited++;
    end
    if (!(dut.commit && dut.pending_mode == MODE_CAPTURE))
      fail("no capture frame committed after the change back to capture");
    else if (dut.pending_slot != 9'd0)
      fail($sformatf("new capture continued at slot %0d", dut.pending_slot));
    while (stat.captured_frames != 9'd2) @(posedge clk);
  endtask

  // losses with no frame start between them make one gap, every loss counts as a link loss
  task automatic run_gap_count();
    int first;
    set_cfg(MODE_LIVE, 409, 1'b0, 1'b1);
    source_on = 1'b1;
    wait_delivered(1, 12 * FRAME_CLOCKS);
    wait_group(0);
    source_on = 1'b0;
    lose_link(100);
    cycles(100);
    lose_link(100);
    cycles(100);
    source_on = 1'b1;
    first = delivered.size();
    wait_delivered(1, 12 * FRAME_CLOCKS);
    if (delivered[first].hdr.gaps != 16'd1 || !delivered[first].hdr.flags[0])
      fail($sformatf("header after two losses: gaps %0d, flags %h", delivered[first].hdr.gaps, delivered[first].hdr.flags));
    wait_group(GROUPS / 2);
    lose_link(200);
    first = delivered.size();
    wait_delivered(1, 12 * FRAME_CLOCKS);
    if (delivered[first].hdr.gaps != 16'd2 || !delivered[first].hdr.flags[0])
      fail($sformatf("header after the third loss: gaps %0d, flags %h", delivered[first].hdr.gaps, delivered[first].hdr.flags));
    if (stat.link_losses != 16'd3 || stat.gaps != 16'd2)
      fail($sformatf("link losses %0d, gaps %0d, expected 3 and 2", stat.link_losses, stat.gaps));
  endtask

  // core reset while the reader holds a started replay frame and the next slot: replay resumes at
  // the first slot not yet started, whole frames in slot order
  task automatic run_core_reset_ahead();
    int resumed, aborted_slot;
    capture_frames(3);
    set_cfg(MODE_REPLAY, 3, 1'b1, 1'b1);
    wait_delivered(2, 20 * FRAME_CLOCKS);
    while (!(dut.reader.frame_valid == 2'b11 && sink_in_frame && sink_index > CORE_GROUPS / 2)) @(posedge clk);
    aborted_slot = int'(sink_hdr.slot);
    @(negedge clk);
    core_reset = 1'b1;
    cycles(30);
    @(negedge clk);
    core_reset = 1'b0;
    resumed = delivered.size();
    wait_delivered(4, 20 * FRAME_CLOCKS);
    for (int i = resumed; i < delivered.size(); i++) begin
      if (!delivered[i].complete) fail("incomplete frame after core reset");
      if (int'(delivered[i].hdr.slot) != (aborted_slot + 1 + i - resumed) % 3)
        fail($sformatf("frame %0d after the reset from slot %0d, aborted slot %0d", i - resumed,
                       delivered[i].hdr.slot, aborted_slot));
    end
    if (dut.reader.frames_aborted != 16'd1) fail("aborted frame count");
  endtask

  // Core FIFO resets swept over the replay: 2, 3 or 30 clocks long with gaps of 2 to 700 clocks,
  // (the FIFO's reset handshake holds in_reset until a clear has gone to the far side and back,
  // so it never lasts a single clock),
  // every other one started while the word buffer has room and a kept word waits at the fetch,
  // so that an abort clock finds a word the fetch could take, and some close enough to the last
  // that an abort comes while its words are still being discarded. Every word that reaches the
  // core is checked, and the frames after the last reset must arrive complete.
  task automatic run_core_reset_sweep();
    int resumed;
    capture_frames(3);
    set_cfg(MODE_REPLAY, 3, 1'b1, 1'b1);
    wait_delivered(2, 20 * FRAME_CLOCKS);
    for (int i = 0; i < 24; i++) begin
      int length, gap, waited;
      length = i % 3 == 0 ? 2 : i % 3 == 1 ? 3 : 30;
      gap    = i % 4 == 0 ? 2 : i % 4 == 1 ? 3 : i % 4 == 2 ? 40 : 700;
      waited = 0;
      if (i % 2 == 0)
        while (!(dut.reader.word_buffer.count <= 3'd1
                 && (dut.reader.fetch_select & dut.reader.discard_none & dut.reader.rdata_valid) != '0)
               && waited < 4 * FRAME_CLOCKS) begin
          @(posedge clk);
          waited++;
        end
      @(negedge clk);
      core_reset = 1'b1;
      cycles(length);
      @(negedge clk);
      core_reset = 1'b0;
      cycles(gap);
    end
    resumed = delivered.size();
    wait_delivered(3, 20 * FRAME_CLOCKS);
    if (delivered.size() < resumed + 3) fail("frames after the last reset not delivered");
    for (int i = resumed; i < delivered.size(); i++)
      if (!delivered[i].complete) fail("incomplete frame after the last core reset");
    $display("core reset sweep: %0d aborts, %0d with a kept word ready to fetch, %0d while discarding",
             dut.reader.frames_aborted, abort_fetch_ready, abort_discarding);
    if (abort_fetch_ready == 0) fail("no abort clock found a kept word ready to fetch");
    if (abort_discarding == 0) fail("no abort clock came while words were being discarded");
  endtask

  // replay reference, the header and frame number of each slot as first played
  frame_hdr_t replay_hdr [3];
  int         replay_frame [3];
  int         phase_resets [20];
  int         open_resets = 0;
  int         closed_resets = 0;
  int         bubbles_reported = 0;

  // Core FIFO resets of one length, one a frame, started 1 to `offsets` clocks after core group
  // `reference` of a replay frame is written into the core FIFO. A frame counts as started once its
  // sof group is written, since that is the only start the core can see. A frame open at the bridge
  // output when the reset starts must be counted as aborted and skipped, and the next whole frame
  // must come from the slot after the last one started.
  task automatic sweep_core_reset(input int reference, input int offsets, input int length);
    for (int offset = 1; offset <= offsets; offset++) begin
      int seen, waited, first, dropped, resume_slot, phase;
      bit started;
      string label;
      delivered_t next;

      // reference point
      reference_group = reference;
      seen = reference_count;
      waited = 0;
      while (reference_count == seen && waited < 8 * FRAME_CLOCKS) begin
        @(negedge clk);
        waited++;
      end
      if (reference_count == seen) begin
        fail($sformatf("core group %0d of a frame never reached the core FIFO", reference));
        return;
      end
      while (cycle < reference_cycle + offset - 1) @(negedge clk);

      // reset, fetch phase taken in its first clock
      started = port_open;
      label = $sformatf("reset at %0t, %0d clocks after core group %0d, %0d clocks long, slot %0d %s",
                        $time, offset, reference, length, port_slot,
                        started ? $sformatf("open after %0d core groups", port_index) : "ended");
      resume_slot = (port_slot + 1) % 3;
      dropped = int'(stat.frames_dropped);
      first = delivered.size();
      core_reset = 1'b1;
      @(negedge clk);
      phase = fetch_phase;
      cycles(length - 1);
      @(negedge clk);
      core_reset = 1'b0;

      // first whole frame after it
      waited = 0;
      while (!(delivered.size() > first && delivered[$].complete) && waited < 8 * FRAME_CLOCKS) begin
        @(posedge clk);
        waited++;
      end
      if (!(delivered.size() > first && delivered[$].complete)) begin
        fail({label, ": no whole frame after it"});
        return;
      end
      if (delivered.size() - first > 2)
        fail($sformatf("%s: %0d frames cut off", label, delivered.size() - first - 1));
      next = delivered[$];
      if (int'(next.hdr.slot) != resume_slot)
        fail($sformatf("%s: resumed at slot %0d, expected %0d", label, next.hdr.slot, resume_slot));
      else if (next.hdr != replay_hdr[resume_slot] || next.frame != replay_frame[resume_slot])
        fail($sformatf("%s: slot %0d header or frame differs from its first replay", label, resume_slot));
      if (next.flush)
        fail({label, ": flush in looping replay"});

      // aborted count
      if (int'(stat.frames_dropped) - dropped != int'(started))
        fail($sformatf("%s: frames dropped rose by %0d, expected %0d", label,
                       int'(stat.frames_dropped) - dropped, int'(started)));

      // replay rate
      if (bubbles != bubbles_reported) begin
        fail($sformatf("%s: %0d bubbles toward the core", label, bubbles - bubbles_reported));
        bubbles_reported = bubbles;
      end

      if (phase < 20)
        phase_resets[phase]++;
      if (started)
        open_resets++;
      else
        closed_resets++;
    end
  endtask

  // core FIFO resets swept over every clock around a frame end and in mid-frame
  task automatic run_core_reset_phase();
    int first;
    string phases = "";

    capture_frames(3);
    set_cfg(MODE_REPLAY, 3, 1'b1, 1'b1);
    first = delivered.size();
    wait_delivered(3, 20 * FRAME_CLOCKS);
    for (int i = first; i < delivered.size(); i++) begin
      if (delivered[i].hdr.slot >= 9'd3 || !delivered[i].complete) begin
        fail("replay before the resets");
        return;
      end
      replay_hdr[delivered[i].hdr.slot] = delivered[i].hdr;
      replay_frame[delivered[i].hdr.slot] = delivered[i].frame;
    end
    port_ring = 3;

    sweep_core_reset(CORE_GROUPS - 16, 80, 2);
    sweep_core_reset(CORE_GROUPS - 16, 80, 3);
    sweep_core_reset(CORE_GROUPS / 2, 48, 2);

    // replay after the last reset
    first = delivered.size();
    wait_delivered(3, 20 * FRAME_CLOCKS);
    for (int i = first; i < delivered.size(); i++)
      if (!delivered[i].complete || delivered[i].flush) fail("replay after the last core reset");
    if (bubbles != bubbles_reported) fail($sformatf("%0d bubbles after the last core reset", bubbles - bubbles_reported));

    // coverage
    for (int p = 0; p < 20; p++) begin
      phases = {phases, $sformatf(" %0d", phase_resets[p])};
      if (phase_resets[p] == 0) fail($sformatf("no reset at fetch phase %0d", p));
    end
    $display("core reset phase: %0d resets with a frame open at the output, %0d between frames, per fetch phase%s",
             open_resets, closed_resets, phases);
    if (open_resets == 0 || closed_resets == 0) fail("resets did not land both in and between frames");
  endtask

  // mode written and link lost in the clocks in which the writer decides on a frame start
  task automatic run_decide_window();
    int first, first_after, waited;
    set_cfg(MODE_LIVE, 409, 1'b0, 1'b1);
    source_on = 1'b1;
    wait_delivered(1, 12 * FRAME_CLOCKS);
    while (!(int'(dut.writer_state) == 4 && dut.decide_step == 2'd0)) @(posedge clk);
    set_cfg(MODE_CAPTURE, 3, 1'b0, 1'b1);
    waited = 0;
    while (stat.captured_frames != 9'd3 && waited < 12 * FRAME_CLOCKS) begin
      @(posedge clk);
      waited++;
    end
    if (stat.captured_frames != 9'd3) fail("capture started in the decision did not complete");
    set_cfg(MODE_REPLAY, 3, 1'b0, 1'b1);
    first = delivered.size();
    wait_delivered(3, 20 * FRAME_CLOCKS);
    for (int i = first; i < delivered.size(); i++) begin
      if (int'(delivered[i].hdr.slot) != i - first) fail("replay out of slot order");
      if (i > first && delivered[i].frame != delivered[i-1].frame + 1) fail("captured frames not consecutive");
    end

    set_cfg(MODE_LIVE, 409, 1'b0, 1'b0);
    wait_delivered(1, 12 * FRAME_CLOCKS);
    while (!(int'(dut.writer_state) == 4 && dut.decide_step == 2'd1)) @(posedge clk);
    lose_link(100);
    first_after = source_frame;
    waited = 0;
    while (!(delivered.size() != 0 && delivered[$].frame >= first_after) && waited < 12 * FRAME_CLOCKS) begin
      @(posedge clk);
      waited++;
    end
    if (delivered.size() == 0 || delivered[$].frame != first_after || !delivered[$].complete)
      fail($sformatf("first whole frame after a loss in the decision not delivered, frame %0d", first_after));
    else if (delivered[$].hdr.flags[0] != 1'b1)
      fail("gap flag missing after a loss in the decision");
  endtask

  // a count above the ring is taken as 409; live then waits and replay plays all 409 frames
  task automatic run_capture_full();
    int first, dropped;
    set_cfg(MODE_CAPTURE, 511, 1'b0, 1'b1);
    source_on = 1'b1;
    while (stat.captured_frames != 9'(RING_SLOTS) && source_frame < RING_SLOTS + 20) @(posedge clk);
    wait_frames_sent(3);
    if (stat.captured_frames != 9'(RING_SLOTS) || !stat.capture_held)
      fail($sformatf("%0d frames captured, expected %0d held", stat.captured_frames, RING_SLOTS));
    set_cfg(MODE_LIVE, 511, 1'b0, 1'b1);
    first = delivered.size();
    dropped = int'(stat.frames_dropped);
    wait_frames_sent(9);
    if (!stat.live_wait) fail("live_wait clear with the ring full of held capture");
    if (delivered.size() != first) fail("live delivered a frame into a full held capture");
    if (int'(stat.frames_dropped) - dropped < 2) fail("live frames not counted as dropped");
    set_cfg(MODE_REPLAY, 511, 1'b0, 1'b1);
    first = delivered.size();
    wait_delivered(RING_SLOTS, (RING_SLOTS + 4) * 4 * FRAME_CLOCKS);
    for (int i = first; i < delivered.size(); i++) begin
      if (int'(delivered[i].hdr.slot) != i - first) fail($sformatf("replay frame %0d from slot %0d", i - first, delivered[i].hdr.slot));
      if (i > first && delivered[i].frame != delivered[i-1].frame + 1) fail("captured frames not consecutive");
    end
    if (delivered.size() != 0 && !delivered[$].flush) fail("last replayed frame without flush");
  endtask

  // replay without looping must play exactly the given number of consecutive frames from slot 0
  task automatic check_replay(input int count);
    int first = delivered.size();
    set_cfg(MODE_REPLAY, count, 1'b0, 1'b1);
    wait_delivered(count, (count + 4) * 4 * FRAME_CLOCKS);
    cycles(4 * FRAME_CLOCKS);
    if (delivered.size() != first + count)
      fail($sformatf("replay played %0d frames, expected %0d", delivered.size() - first, count));
    for (int i = first; i < delivered.size(); i++) begin
      if (int'(delivered[i].hdr.slot) != i - first) fail($sformatf("replay frame %0d from slot %0d", i - first, delivered[i].hdr.slot));
      if (i > first && delivered[i].frame != delivered[i-1].frame + 1) fail("captured frames not consecutive");
    end
  endtask

  // A count raised during a run extends it, but once a frame start has found the count
  // reached, the capture stays as it is until the mode leaves capture and comes back.
  task automatic run_capture_count_raised();
    int committed, waited;

    // raised during the run
    set_cfg(MODE_CAPTURE, 2, 1'b0, 1'b1);
    source_on = 1'b1;
    while (stat.captured_frames != 9'd1) @(posedge clk);
    set_cfg(MODE_CAPTURE, 3, 1'b0, 1'b1);
    while (stat.captured_frames != 9'd3) @(posedge clk);

    // raised after the run has stopped at its count
    wait_frames_sent(2);
    committed = int'(stat.frames_committed);
    set_cfg(MODE_CAPTURE, 5, 1'b0, 1'b1);
    wait_frames_sent(4);
    if (stat.captured_frames != 9'd3 || int'(stat.frames_committed) != committed)
      fail($sformatf("raised count stored %0d more frames, %0d captured",
                     int'(stat.frames_committed) - committed, stat.captured_frames));
    if (!stat.capture_held) fail("finished capture not held");
    check_replay(3);

    // a new capture at slot 0 with the raised count
    set_cfg(MODE_CAPTURE, 5, 1'b0, 1'b1);
    waited = 0;
    while (!(dut.commit && dut.pending_mode == MODE_CAPTURE) && waited < 12 * FRAME_CLOCKS) begin
      @(posedge clk);
      waited++;
    end
    if (!(dut.commit && dut.pending_mode == MODE_CAPTURE))
      fail("no capture frame committed after the change back to capture");
    else if (dut.pending_slot != 9'd0)
      fail($sformatf("new capture continued at slot %0d", dut.pending_slot));
    while (stat.captured_frames != 9'd5 && waited < 24 * FRAME_CLOCKS) begin
      @(posedge clk);
      waited++;
    end
    if (stat.captured_frames != 9'd5) fail($sformatf("new capture holds %0d frames, expected 5", stat.captured_frames));
    check_replay(5);
  endtask

  // Live re-entry
  // The writer takes a live frame, idle is written while that frame is still coming in, so it
  // commits with the reader in idle, and live is written again later. That frame is stale and
  // must never be picked, the first frame played after the change is the first one the writer
  // decides on in live, and dropping the stale slot is not counted in MEM_FRAMES_DROPPED.
  task automatic wait_live_take(output int seq);
    int seen;
    do begin
      seen = decisions;
      while (decisions == seen) @(negedge clk);
    end while (!decide_took);
    seq = decide_seq;
  endtask

  task automatic wait_commit_of(input int seq, input int limit, output bit found);
    int seen, waited;
    waited = 0;
    found = 1'b0;
    while (!found && waited < limit) begin
      seen = commits;
      while (commits == seen && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      found = commits != seen && last_commit_seq == seq;
    end
  endtask

  // Writes live and checks that the next live pick is of the first frame the writer takes after
  // that. When the writer has not seen the idle mode at a frame start, its count of live frame
  // starts goes on, so that frame can be up to four frames away.
  task automatic enter_live_check(input int stale, input string label);
    int seen_picks, seen_decisions, expected, waited;
    @(negedge clk);
    seen_picks = live_picks;
    seen_decisions = decisions;
    expected = -1;
    cfg.mode = MODE_LIVE;
    waited = 0;
    while (live_picks == seen_picks && waited < 6 * FRAME_CLOCKS) begin
      @(negedge clk);
      if (decisions != seen_decisions) begin
        seen_decisions = decisions;
        if (decide_took && expected < 0) expected = decide_seq;
      end
      waited++;
    end
    if (live_picks == seen_picks)
      fail($sformatf("%s: nothing picked after live was written again", label));
    else if (last_pick_seq == stale)
      fail($sformatf("%s: stale frame %0d picked after live was written again", label, stale));
    else if (last_pick_seq != expected)
      fail($sformatf("%s: first pick after live was written again is frame %0d, expected %0d", label,
                     last_pick_seq, expected));
  endtask

  task automatic run_live_reenter();
    int  stale, dropped, first;
    bit  found;
    set_cfg(MODE_LIVE, 409, 1'b0, 1'b1);
    source_on = 1'b1;
    wait_delivered(1, 12 * FRAME_CLOCKS);

    // idle with a live frame under way
    wait_live_take(stale);
    cycles(100);
    set_cfg(MODE_IDLE, 409, 1'b0, 1'b1);
    dropped = int'(stat.frames_dropped);
    wait_commit_of(stale, 2 * FRAME_CLOCKS, found);
    if (!found) begin
      fail($sformatf("frame %0d taken in live never committed", stale));
      return;
    end
    if (last_commit_reader_mode != MODE_IDLE)
      fail($sformatf("frame %0d committed with the reader in mode %0d, not idle", stale, last_commit_reader_mode));

    // live again three frames later, half-way through a frame
    wait_frames_sent(3);
    wait_group(GROUPS / 2);
    first = delivered.size();
    enter_live_check(stale, "live re-entry");
    wait_delivered(2, 12 * FRAME_CLOCKS);

    for (int i = first; i < delivered.size(); i++)
      if (delivered[i].frame == stale) fail($sformatf("stale frame %0d delivered", stale));
    if (int'(stat.frames_dropped) != dropped)
      fail($sformatf("MEM_FRAMES_DROPPED went from %0d to %0d", dropped, stat.frames_dropped));
    if (stat.frames_committed != 32'(commits))
      fail($sformatf("MEM_FRAMES_COMMITTED reads %0d after %0d commits", stat.frames_committed, commits));
    $display("live re-entry: frame %0d committed in idle, delivered after live again:%s", stale,
             delivered_list(first));
  endtask

  function automatic string delivered_list(input int first);
    string text = "";
    for (int i = first; i < delivered.size(); i++)
      text = {text, $sformatf(" %0d", delivered[i].frame)};
    return text;
  endfunction

  // Live, idle and live again inside one frame, so the writer never sees idle. The core is held
  // so that committed live slots wait unpicked behind the reader's head at the change. They
  // must never be picked, and the held head still plays.
  task automatic run_live_reenter_no_start();
    int  stale [$];
    int  dropped, decided, first, waited, held_seq;
    set_cfg(MODE_LIVE, 409, 1'b0, 1'b1);
    source_on = 1'b1;
    wait_delivered(1, 12 * FRAME_CLOCKS);

    // committed slots queued behind the held head
    sink_hold = 1'b1;
    waited = 0;
    while (!(dut.live_count_queued > {1'b0, dut.live_held} && dut.held_count != 2'd0)
           && waited < 12 * FRAME_CLOCKS) begin
      @(negedge clk);
      waited++;
    end
    if (!(dut.live_count_queued > {1'b0, dut.live_held})) begin
      fail("no committed live slot queued behind the held head");
      return;
    end
    wait_group(GROUPS / 4);
    held_seq = slot_seq[int'(dut.held_slot[0])];
    for (int i = int'(dut.live_held); i < int'(dut.live_count_queued); i++)
      stale.push_back(slot_seq[int'(dut.live_queue[i])]);

    // idle for 20 clocks in mid-frame
    dropped = int'(stat.frames_dropped);
    decided = decisions;
    first = delivered.size();
    set_cfg(MODE_IDLE, 409, 1'b0, 1'b1);
    cycles(20);
    set_cfg(MODE_LIVE, 409, 1'b0, 1'b1);
    cycles(10);
    if (decisions != decided) fail("a frame start fell inside the idle pulse");
    if (int'(stat.frames_dropped) != dropped)
      fail($sformatf("MEM_FRAMES_DROPPED went from %0d to %0d across the idle pulse", dropped, stat.frames_dropped));

    sink_hold = 1'b0;
    wait_delivered(3, 20 * FRAME_CLOCKS);
    for (int i = first; i < delivered.size(); i++)
      foreach (stale[j])
        if (delivered[i].frame == stale[j]) fail($sformatf("stale frame %0d delivered", stale[j]));
    if (delivered.size() > first && delivered[first].frame != held_seq)
      fail($sformatf("held head frame %0d not delivered first, got %0d", held_seq, delivered[first].frame));
    $display("live re-entry without a frame start: head %0d, %0d stale (%s), delivered after:%s", held_seq,
             stale.size(), int_list(stale), delivered_list(first));
  endtask

  function automatic string int_list(input int values [$]);
    string text = "";
    foreach (values[i])
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
    return text;
  endfunction

  // Idle written from 8 clocks (60 ns) before to 93 clocks (700 ns) after a stored live frame's
  // sof enters the bridge, one offset a run. Where the writer stores the frame, it commits in
  // idle, and live is written again either before the next frame start or after the writer has
  // decided on one in idle.
  // A commit comes about 320 clocks after the last group, so the blank between frames is made
  // 602 clocks, which leaves room to write live before the next sof. The blank must stay at
  // 2 mod 3 clocks, so that the sof is pushed exactly 21 clocks after the gap count reads 20.
  task automatic run_live_reenter_sweep();
    int dropped;
    int stored = 0;
    int first_stored = 999;
    int writer_idle_entries = 0;
    int writer_live_entries = 0;
    frame_gap = 602;
    set_cfg(MODE_LIVE, 409, 1'b0, 1'b1);
    source_on = 1'b1;
    wait_delivered(1, 12 * FRAME_CLOCKS);
    dropped = int'(stat.frames_dropped);

    for (int offset = -8; offset <= 93; offset++) begin
      realtime landed;
      int      seen, stale;
      bit      found;
      string   label;

      // gap before a frame the writer will take
      do @(negedge clk);
      while (!(source_gap == 20 && dut.cfg_q.mode == MODE_LIVE
               && (dut.live_phase == 2'd0 || dut.writer_mode != MODE_LIVE)));

      // the sof is pushed 21 clocks on and enters the bridge a clock later
      seen = decisions;
      repeat (21 + offset) @(negedge clk);
      cfg.mode = MODE_IDLE;
      landed = $realtime + 3.75;
      while (decisions == seen) @(negedge clk);
      label = $sformatf("idle %0d clocks after the sof", offset);
      if (landed - sof_in_time != 7.5 * offset)
        fail($sformatf("%s landed %.2f ns after it", label, landed - sof_in_time));
      if (!decide_took) begin
        @(negedge clk);
        cfg.mode = MODE_LIVE;
        continue;
      end

      // stored before idle took effect
      stale = decide_seq;
      stored++;
      if (offset < first_stored) first_stored = offset;
      wait_commit_of(stale, 2 * FRAME_CLOCKS, found);
      if (!found) begin
        fail($sformatf("%s: frame %0d never committed", label, stale));
        return;
      end
      // odd offsets let the writer see idle at a frame start first
      if (offset % 2 != 0) begin
        seen = decisions;
        while (decisions == seen) @(negedge clk);
      end
      if (dut.writer_mode == MODE_IDLE) writer_idle_entries++;
      else                              writer_live_entries++;
      enter_live_check(stale, label);
    end

    if (int'(stat.frames_dropped) != dropped)
      fail($sformatf("MEM_FRAMES_DROPPED went from %0d to %0d in the sweep", dropped, stat.frames_dropped));
    if (stored == 0) fail("no offset of the sweep left a stored frame to commit in idle");
    if (writer_idle_entries == 0 || writer_live_entries == 0)
      fail($sformatf("live written again %0d times with the writer in idle and %0d in live, both are needed",
                     writer_idle_entries, writer_live_entries));
    $display("live re-entry sweep: %0d of 102 offsets stored the frame (from %0d clocks), %0d re-entries with the writer in idle, %0d in live",
             stored, first_stored, writer_idle_entries, writer_live_entries);
  endtask

  initial begin
    if (!$value$plusargs("TEST=%s", test_name))
      test_name = "live_basic";
    cfg = MEM_CFG_RESET;
    link_up = 1'b1;
    link_loss = 1'b0;
    cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    cycles(50);

    case (test_name)
      "live_basic":         run_live_basic();
      "capture_replay":     run_capture_replay();
      "live_recovery":      run_live_recovery();
      "capture_live_replay": run_capture_live_replay();
      "replay_to_idle":     run_replay_to_idle();
      "replay_to_capture":  run_replay_to_capture();
      "core_reset":         run_core_reset();
      "mem_reset":          run_mem_reset();
      "capture_commit_live": run_capture_commit_live();
      "ring_relocation":    run_ring_relocation();
      "replay_back_to_capture": run_replay_back_to_capture();
      "gap_count":          run_gap_count();
      "capture_full":       run_capture_full();
      "capture_count_raised": run_capture_count_raised();
      "core_reset_ahead":   run_core_reset_ahead();
      "decide_window":      run_decide_window();
      "core_reset_sweep":   run_core_reset_sweep();
      "core_reset_phase":   run_core_reset_phase();
      "live_reenter":       run_live_reenter();
      "live_reenter_no_start": run_live_reenter_no_start();
      "live_reenter_sweep": run_live_reenter_sweep();
      default: fail({"unknown test ", test_name});
    endcase

    cycles(100);
    for (int c = 0; c < 4; c++)
      errors += channel_errors[c];
    if (errors == 0)
      $display("PASS tb_frame_bridge_%s", test_name);
    else
      $display("FAIL tb_frame_bridge_%s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL tb_frame_bridge_%s: time-out", test_name);
    $fatal(1);
  end

endmodule
