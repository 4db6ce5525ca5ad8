// Capture and replay bridge between the sensor link, four SDRAM channels and the core
//
// The writer decides at each frame start whether the frame is stored (live takes
// every fourth frame, capture takes consecutive frames) and stripes its 16-pixel
// groups round-robin over the four channel write queues. A slot commits once all
// four queues have closed it, and its header goes into the metadata memory.
// The reader plays committed slots in ring order (live) or slot order (replay)
// and never holds more than two. The writer never opens a slot the reader holds,
// a queued live slot or a slot of a held capture.
module frame_bridge
  import kinabalu_pkg::*;
#(
  parameter int COLS = 2048,
  parameter int ROWS = 128
) (
  input  logic              clk,
  input  logic              rst_n,
  input  mem_cfg_t          cfg,
  input  logic              link_up,
  input  logic              link_loss,

  input  logic              in_valid,
  input  sensor_group_t     in_data,
  output logic              in_ready,

  input  logic              out_ready,
  input  logic              out_in_reset,
  output logic              out_valid,
  output core_group_t       out_data,

  input  logic [3:0]        ch_cmd_ready,
  input  logic [3:0]        ch_wdata_ready,
  input  logic [3:0]        ch_rdata_valid,
  input  logic [3:0][31:0]  ch_rdata,
  input  logic [3:0]        ch_wack,
  input  logic [3:0]        ch_ready,
  output logic [3:0]        ch_cmd_valid,
  output logic [3:0]        ch_cmd_write,
  output logic [3:0][22:0]  ch_cmd_addr,
  output logic [3:0][9:0]   ch_cmd_len,
  output logic [3:0]        ch_wdata_valid,
  output logic [3:0][31:0]  ch_wdata,
  output logic [3:0]        ch_rdata_ready,
  output mem_stat_t         stat
);

  localparam int GROUPS     = COLS / 16 * ROWS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LIVE_LIMIT = RING_SLOTS - LIVE_RING_SLOTS;

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  // configuration, sampled once at the input
  mem_cfg_t   cfg_q, cfg_prev;
  logic       cfg_moved;
  logic       enter_live;
  logic [8:0] capture_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_q         <= MEM_CFG_RESET;
      cfg_prev      <= MEM_CFG_RESET;
      cfg_moved     <= 1'b0;
      enter_live    <= 1'b0;
      capture_count <= 9'd1;
    end else begin
      cfg_q         <= cfg;
      cfg_prev      <= cfg_q;
      cfg_moved     <= cfg_q != cfg_prev;
      enter_live    <= cfg.mode == MODE_LIVE && cfg_q.mode != MODE_LIVE;
      if (cfg_q.capture_count == 9'd0)
        capture_count <= 9'd1;
      else if (cfg_q.capture_count > 9'(RING_SLOTS))
        capture_count <= 9'(RING_SLOTS);
      else
        capture_count <= cfg_q.capture_count;
    end
  end

  // ring state
  logic [8:0]      captured;
  logic            capture_started;
  logic            capture_closed;
  logic [8:0]      capture_next;
  logic [3:0][8:0] live_queue;
  logic [2:0]      live_count_queued;
  logic [1:0]      live_held;
  logic [8:0]      live_base;
  logic            live_base_valid;
  logic [1:0]      live_wp;
  logic [1:0]      live_phase;
  logic [1:0]      writer_mode;
  logic [1:0]      reader_mode;
  logic [8:0]      replay_next;

  // commit record
  logic            pending_valid;
  logic [8:0]      pending_slot;
  logic [1:0]      pending_mode;
  logic [52:0]     pending_meta;

  // reader view
  logic            can_pick, pick, pick_go, release_head, abort, abort_started;
  logic [8:0]      pick_slot, pick_target;
  logic [1:0]      release_mode;
  logic [1:0]      held_count;
  logic [1:0][8:0] held_slot;
  logic [1:0][1:0] held_mode;
  logic [15:0]     frames_aborted;

  function automatic logic held(input logic [8:0] slot);
    return (held_count != 2'd0 && held_slot[0] == slot) || (held_count == 2'd2 && held_slot[1] == slot);
  endfunction

  // writer decision at a frame start
  typedef enum logic [2:0] {W_IDLE, W_START, W_DATA, W_END, W_DECIDE} writer_state_e;
  writer_state_e writer_state;

  logic        entering;
  logic [2:0]  live_queued_now;
  logic [8:0]  base_now;
  logic        base_ok;
  logic [1:0]  wp_now;
  logic [8:0]  live_slot;
  logic        live_free;
  logic        queued_hit;
  logic        capture_start;
  logic        take;
  logic [8:0]  take_slot;
  logic        all_ready;
  logic [3:0]  port_ready, port_wack;

  // The decision takes five clocks. The live ring base is registered in the first, the rest
  // of the ring arithmetic in the second, the slot tests in the third, take in the fourth,
  // and the fifth acts on it. Commits and pick decisions are held off while the writer
  // decides, and a pick decided just before lands in the first, so the ring can only shrink
  // under a decision in flight (release or abort), which errs toward dropping. A
  // configuration change restarts the count.
  logic [2:0] decide_step;
  logic       freeze;
  logic       take_q;
  logic [8:0] take_slot_q;
  logic [1:0] prep_mode;
  logic       prep_entering;
  logic       prep_base_ok;
  logic [8:0] prep_base;
  logic [1:0] prep_wp;
  logic [8:0] prep_slot;
  logic [8:0] base_q;
  logic       capture_room;
  logic       capture_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_mode     <= MODE_IDLE;
      prep_entering <= 1'b0;
      prep_base_ok  <= 1'b0;
      prep_base     <= '0;
      prep_wp       <= '0;
      prep_slot     <= '0;
      take_q        <= 1'b0;
      take_slot_q   <= '0;
      base_q        <= '0;
      capture_room  <= 1'b0;
      capture_stop  <= 1'b0;
    end else begin
      capture_room  <= capture_next < capture_count;
      capture_stop  <= prep_mode == MODE_CAPTURE && capture_started && !capture_start && !capture_room;
      base_q        <= base_now;
      take_q        <= take;
      take_slot_q   <= take_slot;
      prep_mode     <= cfg_q.mode;
      prep_entering <= cfg_q.mode != writer_mode;
      prep_base_ok  <= !(cfg_q.capture_keep && captured != 9'd0 && captured > 9'(LIVE_LIMIT));
      prep_base     <= base_q;
      prep_wp       <= wp_now;
      prep_slot     <= base_q + {7'd0, wp_now};
    end
  end

  assign base_now   = (cfg_q.capture_keep && captured != 9'd0) ? captured : 9'd0;
  assign wp_now     = (cfg_q.mode != writer_mode || !live_base_valid || live_base != base_q) ? 2'd0 : live_wp;
  assign freeze = writer_state == W_DECIDE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      all_ready <= 1'b0;
    else
      all_ready <= &port_ready;
  end

  assign entering  = prep_entering;
  assign base_ok   = prep_base_ok;
  assign live_slot = prep_slot;
  // stale live frames of an earlier live period are dropped on entry
  assign live_queued_now = (entering && prep_mode == MODE_LIVE) ? {1'b0, live_held} : live_count_queued;

  always_comb begin
    queued_hit = 1'b0;
    for (int i = 0; i < 4; i++)
      if (3'(i) < live_queued_now && live_queue[i] == live_slot)
        queued_hit = 1'b1;
  end

  // slot tests, registered
  // a capture frame still committing keeps live out, or it could cut the capture under it
  logic slot_held, slot_queued, slot_pending, ring_full, start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_held     <= 1'b0;
      slot_queued   <= 1'b0;
      slot_pending  <= 1'b0;
      ring_full     <= 1'b0;
      capture_start <= 1'b0;
      start_q       <= 1'b0;
    end else begin
      slot_held     <= held(live_slot);
      slot_queued   <= queued_hit;
      slot_pending  <= pending_valid && (pending_slot == live_slot || pending_mode != MODE_LIVE);
      ring_full     <= (live_queued_now + {2'd0, pending_valid}) >= 3'(LIVE_RING_SLOTS);
      capture_start <= !capture_started && held_count == 2'd0 && !pending_valid;
      start_q       <= capture_start;
    end
  end

  assign live_free = !slot_held && !slot_queued && !slot_pending && !ring_full;

  always_comb begin
    take      = 1'b0;
    take_slot = live_slot;
    case (prep_mode)
      MODE_LIVE: begin
        take = all_ready && base_ok && (entering ? 1'b1 : live_phase == 2'd0) && live_free;
      end
      MODE_CAPTURE: begin
        take_slot = capture_start ? 9'd0 : capture_next;
        take = all_ready && (capture_start || (capture_started && !capture_closed && capture_room));
      end
      default: ;
    endcase
  end

  // writer
  logic [8:0]            writer_slot;
  logic [1:0]            frame_mode;
  logic [GROUP_BITS-1:0] writer_group;
  logic                  end_abandon;
  logic [31:0]           seq;
  logic [31:0]           frame_seq;
  logic [15:0]           gaps;
  logic                  gap_flag;
  logic                  gap_open;
  logic                  drop_flag;
  logic [15:0]           frames_dropped;
  logic [31:0]           frames_committed;
  logic                  live_wait;

  logic [3:0]            stage_ready;
  logic [3:0]            queue_closed;
  logic                  commit, commit_q;
  logic                  sof_seen, data_cut, group_to_queue, decide;
  logic                  decide_ready, drop_now;
  logic                  load_start, load_end, bus_free;
  logic                  group_first, group_last;
  logic [3:0]            bus_valid;
  logic [1:0]            bus_kind;
  logic [159:0]          bus_data;

  // sensor FIFO input slice, emptied while the link is down. The writer decodes the head
  // group's marks from the slice's registered copy of them, not through its read mux.
  logic          group_valid, group_ready;
  sensor_group_t group;
  logic          group_abort, group_sof, group_eol, group_eof;
  logic          unused_input_spare;

  bridge_buffer #(.WIDTH($bits(sensor_group_t)), .HEAD_WIDTH(4)) input_slice (
    .clk(clk), .rst_n(rst_n), .clear(!link_up),
    .in_valid(in_valid), .in_data(in_data), .in_ready(in_ready), .in_spare(unused_input_spare),
    .out_valid(group_valid), .out_data(group), .out_ready(group_ready),
    .out_head({group_abort, group_sof, group_eol, group_eof})
  );

  // row marks are not needed, the group count places every group, and the marks are read
  // from the head copy
  logic [4:0] unused_marks;
  assign unused_marks = {group_eol, group.abort, group.sof, group.eol, group.eof};

  assign sof_seen       = group_valid && group_sof && !group_abort;
  assign decide         = decide_ready && !cfg_moved && link_up;
  assign data_cut       = !link_up || link_loss || (group_valid && (group_abort || (group_sof && !group_first)));
  assign bus_free       = bus_valid == '0;
  assign load_start     = writer_state == W_START && bus_free;
  assign group_to_queue = writer_state == W_DATA && !data_cut && group_valid && bus_free;
  assign load_end       = writer_state == W_END && bus_free && (end_abandon || !pending_valid);

  always_comb begin
    group_ready = 1'b0;
    case (writer_state)
      W_IDLE:   group_ready = !(sof_seen && link_up);
      W_DECIDE: group_ready = decide && !take_q;
      W_DATA:   group_ready = group_to_queue || (group_valid && group_abort);
      default: ;
    endcase
  end

  // The decision clock comes from a flop: W_DECIDE with the count at its end and the frame
  // start still there. Nothing pops the input slice while the writer decides, and a link
  // that was up at the last edge has not cleared it, so the start is still at its head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decide_ready <= 1'b0;
    else
      decide_ready <= writer_state == W_DECIDE && decide_step >= 3'd3 && !cfg_moved
                      && sof_seen && link_up && !decide;
  end

  // staging bus toward the four queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= '0;
      bus_kind  <= KIND_DATA;
    end else if (load_start) begin
      bus_valid <= 4'hF;
      bus_kind  <= KIND_START;
    end else if (group_to_queue) begin
      bus_valid <= 4'b0001 << writer_group[1:0];
      bus_kind  <= KIND_DATA;
    end else if (load_end) begin
      bus_valid <= 4'hF;
      bus_kind  <= KIND_END;
    end else begin
      bus_valid <= bus_valid & ~stage_ready;
    end
  end

  // The data loads whenever the bus is empty, so its 160 enables see flops only. Whether a
  // load counts is up to bus_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bus_data <= '0;
    else if (bus_free)
      case (writer_state)
        W_START: bus_data <= {151'd0, writer_slot};
        W_END:   bus_data <= {159'd0, end_abandon};
        default: bus_data <= group.pixels;
      endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_state     <= W_IDLE;
      decide_step      <= '0;
      writer_slot      <= '0;
      frame_mode       <= MODE_IDLE;
      writer_group     <= '0;
      group_first      <= 1'b1;
      group_last       <= 1'b0;
      end_abandon      <= 1'b0;
      writer_mode      <= MODE_IDLE;
      seq              <= '0;
      frame_seq        <= '0;
      gaps             <= '0;
      gap_flag         <= 1'b0;
      gap_open         <= 1'b0;
      drop_flag        <= 1'b0;
      frames_dropped   <= '0;
      drop_now         <= 1'b0;
      live_phase       <= '0;
      live_wait        <= 1'b0;
      pending_valid    <= 1'b0;
      pending_slot     <= '0;
      pending_mode     <= MODE_IDLE;
      pending_meta     <= '0;
    end else begin
      if (link_loss) begin
        gap_flag <= 1'b1;
        gap_open <= 1'b1;
        if (!gap_open)
          gaps <= gaps + 16'd1;
      end
      // a dropped frame is counted a clock later
      drop_now <= 1'b0;
      if (drop_now)
        frames_dropped <= frames_dropped + 16'd1;

      // losses with no frame start between them make one gap
      if (writer_state == W_IDLE && sof_seen && link_up)
        gap_open <= 1'b0;
      // the count restarts whenever the link is down, so the first whole frame after it returns is kept
      if (!link_up)
        live_phase <= '0;

      case (writer_state)
        W_IDLE: begin
          decide_step <= '0;
          if (sof_seen && link_up)
            writer_state <= W_DECIDE;
        end

        W_DECIDE: begin
          if (cfg_moved)
            decide_step <= '0;
          else if (decide_step != 3'd4)
            decide_step <= decide_step + 3'd1;

          if (!(sof_seen && link_up)) begin
            writer_state <= W_IDLE;
          end else if (decide) begin
            seq         <= seq + 32'd1;
            frame_seq   <= seq;
            writer_mode <= prep_mode;
            live_wait   <= prep_mode == MODE_LIVE && !base_ok;
            if (prep_mode == MODE_LIVE)
              live_phase <= (entering ? 2'd0 : live_phase) + 2'd1;
            if (take_q) begin
              writer_slot  <= take_slot_q;
              frame_mode   <= prep_mode;
              writer_group <= '0;
              group_first  <= 1'b1;
              group_last   <= GROUPS == 1;
              writer_state <= W_START;
            end else begin
              writer_state <= W_IDLE;
              if (prep_mode == MODE_LIVE && (entering || live_phase == 2'd0)) begin
                drop_now  <= 1'b1;
                drop_flag <= 1'b1;
              end
            end
          end
        end

        W_START: begin
          if (load_start)
            writer_state <= W_DATA;
        end

        W_DATA: begin
          if (data_cut) begin
            end_abandon  <= 1'b1;
            writer_state <= W_END;
          end else if (group_to_queue) begin
            writer_group <= writer_group + 1'b1;
            group_first  <= 1'b0;
            group_last   <= writer_group == GROUP_BITS'(GROUPS - 2);
            if (group_eof || group_last) begin
              end_abandon  <= !(group_eof && group_last);
              writer_state <= W_END;
            end
          end
        end

        W_END: begin
          if (load_end) begin
            writer_state <= W_IDLE;
            if (end_abandon) begin
              live_phase     <= '0;
              drop_now       <= 1'b1;
              drop_flag      <= 1'b1;
            end else begin
              pending_valid <= 1'b1;
              pending_slot  <= writer_slot;
              pending_mode  <= frame_mode;
              pending_meta  <= {frame_seq, gaps, 3'd0, drop_flag, gap_flag};
              gap_flag      <= link_loss;
              drop_flag     <= 1'b0;
            end
            end_abandon <= 1'b0;
          end
        end

        default: writer_state <= W_IDLE;
      endcase

      if (commit)
        pending_valid <= 1'b0;
    end
  end

  // Commit after every channel has closed the slot. The queues sit near their channels, so
  // each channel's closed flag is registered here before the four are combined, and each
  // queue sees the commit a clock later through its own copy of the commit flop
  // (g_channel[c].release_copy), then drops its end marker. A flag still high from the slot
  // just committed is masked in the commit clock and the one after, until the queue's own
  // closed has fallen.
  logic [3:0] closed_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_seen <= '0;
      commit_q    <= 1'b0;
    end else begin
      closed_seen <= queue_closed & ~{4{commit || commit_q}};
      commit_q    <= commit;
    end
  end

  assign commit = pending_valid && &closed_seen && !freeze;

  // ring
  logic       pick_live;
  logic [8:0] replay_slot;
  logic       replay_ready;
  logic [8:0] abort_replay;

  // one compare serves both the wrap and the ready test
  logic replay_inside;
  assign replay_inside = replay_next < captured;
  assign replay_slot   = (!replay_inside && cfg_q.replay_loop) ? 9'd0 : replay_next;
  assign replay_ready  = replay_inside || (cfg_q.replay_loop && captured != 9'd0);
  assign pick_live    = reader_mode == MODE_LIVE;
  // The pick is prepared a clock ahead and dropped if the ring moved in that clock.
  logic       pick_ready;
  logic [8:0] pick_captured, pick_replay_next;
  logic [2:0] pick_queued;
  logic [1:0] pick_held;
  logic       pick_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_ready       <= 1'b0;
      pick_slot        <= '0;
      pick_captured    <= '0;
      pick_replay_next <= '0;
      pick_queued      <= '0;
      pick_held        <= '0;
    end else begin
      pick_ready       <= can_pick && all_ready && reader_mode == cfg_q.mode && !enter_live
                          && ((pick_live && {1'b0, live_held} < live_count_queued)
                              || (reader_mode == MODE_REPLAY && replay_ready));
      pick_slot        <= pick_live ? live_queue[live_held] : replay_slot;
      pick_captured    <= captured;
      pick_replay_next <= replay_next;
      pick_queued      <= live_count_queued;
      pick_held        <= live_held;
    end
  end

  assign pick_stale = pick_captured != captured || pick_replay_next != replay_next
                      || pick_queued != live_count_queued || pick_held != live_held
                      || reader_mode != cfg_q.mode;
  // The pick is decided in one clock and acts in the next, so its wide load sees a flop.
  // A decision never follows a pick or an abort directly. A ring event in the decision
  // clock leaves the chosen slot valid: a commit appends, a release moves the slot to the
  // new live_held index, and the reader mode only changes while no pick is in flight.
  assign pick_go = pick_ready && can_pick && !pick_stale && !freeze && !pick && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick        <= 1'b0;
      pick_target <= '0;
    end else begin
      pick <= pick_go;
      if (pick_go)
        pick_target <= pick_slot;
    end
  end

  always_comb begin
    // after an abort, replay resumes at the first slot not yet started
    abort_replay = replay_next;
    if (held_count != 2'd0 && abort_started && held_mode[0] == MODE_REPLAY)
      abort_replay = held_slot[0] + 9'd1;
    if (abort_started) begin
      if (held_count == 2'd2 && held_mode[1] == MODE_REPLAY)
        abort_replay = held_slot[1];
    end else if (held_count != 2'd0 && held_mode[0] == MODE_REPLAY) begin
      abort_replay = held_slot[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured          <= '0;
      capture_started   <= 1'b0;
      capture_closed    <= 1'b0;
      capture_next      <= '0;
      live_queue        <= '0;
      live_count_queued <= '0;
      live_held         <= '0;
      live_base         <= '0;
      live_base_valid   <= 1'b0;
      live_wp           <= '0;
      reader_mode       <= MODE_IDLE;
      replay_next       <= '0;
      frames_committed  <= '0;
    end else begin
      // Leaving capture ends the capture run at once, with or without frames, so a later
      // change back to capture starts a new capture at slot 0.
      if (cfg_q.mode != MODE_CAPTURE) begin
        capture_started <= 1'b0;
        capture_closed  <= 1'b0;
      end

      // writer side, at a frame start
      if (decide) begin
        if (prep_mode == MODE_LIVE) begin
          live_base_valid <= base_ok;
          live_base       <= prep_base;
          live_wp         <= prep_wp;
          // the registered decision, the same one the writer acts on
          if (take_q) begin
            live_wp <= prep_wp + 2'd1;
            // a released capture is given up as a whole once live writes into it
            if (take_slot_q < captured)
              captured <= '0;
          end
        end else if (prep_mode == MODE_CAPTURE && start_q) begin
          capture_started   <= 1'b1;
          capture_closed    <= 1'b0;
          capture_next      <= '0;
          captured          <= '0;
        end else if (prep_mode == MODE_CAPTURE && capture_stop) begin
          // A frame start that finds the count reached closes the run. Another frame
          // after that would not follow on from the captured ones, so a count raised
          // later stores nothing until the mode leaves capture.
          capture_closed <= 1'b1;
        end
      end
      if (load_end && !end_abandon && frame_mode == MODE_CAPTURE)
        capture_next <= capture_next + 9'd1;

      // commit
      if (commit) begin
        frames_committed <= frames_committed + 32'd1;
        if (pending_mode == MODE_CAPTURE)
          captured <= captured + 9'd1;
      end

      // reader side
      if (can_pick && reader_mode != cfg_q.mode && !pick) begin
        reader_mode <= cfg_q.mode;
        if (cfg_q.mode == MODE_REPLAY)
          replay_next <= '0;
      end
      if (pick && !pick_live)
        replay_next <= pick_target + 9'd1;

      if (abort) begin
        live_held   <= '0;
        replay_next <= abort_replay;
      end else begin
        live_held <= live_held + {1'b0, pick && pick_live}
                     - {1'b0, release_head && release_mode == MODE_LIVE};
      end

      // live queue: push on commit, pop on release or on an aborted head. The count before
      // the pop and the entry a push lands in, with and without a pop, come from flops only,
      // so the release from the reader meets them in the last mux.
      // Stale live slots go in the clock the mode turns live, before the reader can pick one,
      // and again at the writer's first live decision, which drops what the earlier period
      // committed meanwhile.
      begin
        logic pop_live, push_live;
        logic [2:0] n;
        pop_live  = (release_head && release_mode == MODE_LIVE)
                    || (abort_started && held_mode[0] == MODE_LIVE);
        push_live = commit && pending_mode == MODE_LIVE;
        n = live_count_queued;
        if (enter_live || (decide && entering && prep_mode == MODE_LIVE))
          n = {1'b0, live_held};
        if (decide && prep_mode == MODE_CAPTURE && start_q)
          n = '0;
        for (int i = 0; i < 4; i++) begin
          if (pop_live)
            live_queue[i] <= (push_live && n[1:0] == 2'(i + 1)) ? pending_slot
                             : (i < 3) ? live_queue[(i + 1) % 4] : live_queue[i];
          else if (push_live && n[1:0] == 2'(i))
            live_queue[i] <= pending_slot;
        end
        live_count_queued <= n - {2'd0, pop_live} + {2'd0, push_live};
      end
    end
  end

  // metadata memory: seq, gaps, flags per slot
  logic [52:0] meta_q;

  gen_sram_1r1w #(.WIDTH(53), .DEPTH(512)) meta_ram (
    .clk(clk),
    .wr_en(commit), .wr_addr(pending_slot), .wr_data(pending_meta),
    .rd_en(pick), .rd_addr(pick_target), .rd_data(meta_q)
  );

  // channel write queues
  logic [3:0]       write_cmd_valid, write_cmd_taken;
  logic [3:0][22:0] write_cmd_addr;
  logic [3:0][9:0]  write_cmd_len;
  logic [3:0]       read_cmd_valid, read_cmd_taken;
  logic [3:0][22:0] read_cmd_addr;
  logic [3:0][9:0]  read_cmd_len;

  logic [3:0]       read_data_valid, read_data_ready, read_data_full;
  logic [3:0][31:0] read_data;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        queue_wdata_valid, queue_wdata_ready;
    logic        release_copy;

    // this channel's copy of commit_q, placed with its queue
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        release_copy <= 1'b0;
      else
        release_copy <= commit;

    logic [31:0] queue_wdata;
    logic        arbiter_cmd_valid, arbiter_cmd_ready, arbiter_cmd_write;
    logic [22:0] arbiter_cmd_addr;
    logic [9:0]  arbiter_cmd_len;

    bridge_write_queue write_queue (
      .clk(clk), .rst_n(rst_n),
      .stage_valid(bus_valid[c]), .stage_kind(bus_kind), .stage_data(bus_data),
      .stage_ready(stage_ready[c]),
      .cmd_valid(write_cmd_valid[c]), .cmd_addr(write_cmd_addr[c]), .cmd_len(write_cmd_len[c]),
      .cmd_taken(write_cmd_taken[c]),
      .wdata_valid(queue_wdata_valid), .wdata(queue_wdata), .wdata_ready(queue_wdata_ready),
      .wack(port_wack[c]),
      .closed(queue_closed[c]), .release_close(release_copy)
    );

    bridge_cmd_arbiter arbiter (
      .clk(clk), .rst_n(rst_n),
      .write_valid(write_cmd_valid[c]), .write_addr(write_cmd_addr[c]), .write_len(write_cmd_len[c]),
      .write_taken(write_cmd_taken[c]),
      .read_valid(read_cmd_valid[c]), .read_addr(read_cmd_addr[c]), .read_len(read_cmd_len[c]),
      .read_taken(read_cmd_taken[c]),
      .cmd_valid(arbiter_cmd_valid), .cmd_write(arbiter_cmd_write), .cmd_addr(arbiter_cmd_addr),
      .cmd_len(arbiter_cmd_len), .cmd_ready(arbiter_cmd_ready)
    );

    // Bridge-end slices here, channel-end slices in the port, which the floorplan places
    // beside the channel's pins. The long hop between the two is flop to flop.
    logic        near_cmd_valid, near_cmd_ready, near_cmd_write;
    logic [22:0] near_cmd_addr;
    logic [9:0]  near_cmd_len;
    logic        near_wdata_valid, near_wdata_ready;
    logic [31:0] near_wdata;
    logic        far_rdata_valid, far_rdata_ready;
    logic [31:0] far_rdata;

    bridge_skid #(.WIDTH(34)) cmd_slice (
      .clk(clk), .rst_n(rst_n), .clear(1'b0),
      .in_valid(arbiter_cmd_valid), .in_data({arbiter_cmd_write, arbiter_cmd_addr, arbiter_cmd_len}),
      .in_ready(arbiter_cmd_ready),
      .out_valid(near_cmd_valid), .out_data({near_cmd_write, near_cmd_addr, near_cmd_len}),
      .out_ready(near_cmd_ready)
    );

    bridge_skid #(.WIDTH(32)) wdata_slice (
      .clk(clk), .rst_n(rst_n), .clear(1'b0),
      .in_valid(queue_wdata_valid), .in_data(queue_wdata), .in_ready(queue_wdata_ready),
      .out_valid(near_wdata_valid), .out_data(near_wdata), .out_ready(near_wdata_ready)
    );

    // The reader pops read data in the clock it looks at it, so the buffer it pops must sit
    // with the reader. rdata_near is that buffer: its receive side sits with the reader, its
    // send side and rdata_slice are free to sit anywhere between it and the port, and every hop
    // between them is flop to flop (bridge_credit_buffer).
    logic        mid_rdata_valid, mid_rdata_ready;
    logic [31:0] mid_rdata;
    logic        unused_rdata_head, unused_rdata_spare;

    bridge_buffer #(.WIDTH(32)) rdata_slice (
      .clk(clk), .rst_n(rst_n), .clear(1'b0),
      .in_valid(far_rdata_valid), .in_data(far_rdata), .in_ready(far_rdata_ready),
      .in_spare(unused_rdata_spare),
      .out_valid(mid_rdata_valid), .out_data(mid_rdata), .out_ready(mid_rdata_ready),
      .out_head(unused_rdata_head)
    );

    bridge_credit_buffer #(.WIDTH(32), .DEPTH(4)) rdata_near (
      .clk(clk), .rst_n(rst_n),
      .in_valid(mid_rdata_valid), .in_data(mid_rdata), .in_ready(mid_rdata_ready),
      .out_valid(read_data_valid[c]), .out_data(read_data[c]), .out_ready(read_data_ready[c]),
      .out_full(read_data_full[c])
    );

    bridge_port port (
      .clk(clk), .rst_n(rst_n),
      .cmd_valid(near_cmd_valid), .cmd_write(near_cmd_write), .cmd_addr(near_cmd_addr),
      .cmd_len(near_cmd_len), .cmd_ready(near_cmd_ready),
      .wdata_valid(near_wdata_valid), .wdata(near_wdata), .wdata_ready(near_wdata_ready),
      .rdata_valid(far_rdata_valid), .rdata(far_rdata), .rdata_ready(far_rdata_ready),
      .wack(port_wack[c]), .ready(port_ready[c]),
      .ch_cmd_valid(ch_cmd_valid[c]), .ch_cmd_write(ch_cmd_write[c]), .ch_cmd_addr(ch_cmd_addr[c]),
      .ch_cmd_len(ch_cmd_len[c]), .ch_cmd_ready(ch_cmd_ready[c]),
      .ch_wdata_valid(ch_wdata_valid[c]), .ch_wdata(ch_wdata[c]), .ch_wdata_ready(ch_wdata_ready[c]),
      .ch_rdata_valid(ch_rdata_valid[c]), .ch_rdata(ch_rdata[c]), .ch_rdata_ready(ch_rdata_ready[c]),
      .ch_wack(ch_wack[c]), .ch_ready(ch_ready[c])
    );
  end

  // reader
  logic        core_valid, core_ready;
  core_group_t core_data;
  logic        core_in_reset;
  logic        sent_sof, sent_eof;

  // the FIFO refuses writes while in reset, so seeing its reset a clock late is harmless
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_in_reset <= 1'b0;
    else
      core_in_reset <= out_in_reset;
  end

  bridge_reader #(.COLS(COLS), .ROWS(ROWS)) reader (
    .clk(clk), .rst_n(rst_n),
    .can_pick(can_pick), .pick(pick), .pick_slot(pick_target), .pick_mode(reader_mode), .meta(meta_q),
    .release_head(release_head), .release_mode(release_mode),
    .abort(abort), .abort_started(abort_started),
    .held_count(held_count), .held_slot(held_slot), .held_mode(held_mode),
    .cmd_valid(read_cmd_valid), .cmd_addr(read_cmd_addr), .cmd_len(read_cmd_len), .cmd_taken(read_cmd_taken),
    .rdata_valid(read_data_valid), .rdata(read_data), .rdata_ready(read_data_ready),
    .rdata_full(read_data_full),
    .out_valid(core_valid), .out_data(core_data), .out_ready(core_ready), .out_in_reset(core_in_reset),
    .sent_sof(sent_sof), .sent_eof(sent_eof),
    .frames_aborted(frames_aborted)
  );

  // core FIFO output slice, emptied while the FIFO is in reset
  bridge_skid #(.WIDTH($bits(core_group_t))) core_slice (
    .clk(clk), .rst_n(rst_n), .clear(core_in_reset),
    .in_valid(core_valid), .in_data(core_data), .in_ready(core_ready),
    .out_valid(out_valid), .out_data(out_data), .out_ready(out_ready)
  );

  // frame ends at the core FIFO, for the reader's abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_sof <= 1'b0;
      sent_eof <= 1'b0;
    end else begin
      sent_sof <= out_valid && out_ready && out_data.sof;
      sent_eof <= out_valid && out_ready && out_data.eof;
    end
  end

  // status
  logic [15:0] link_losses;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      link_losses <= '0;
    else if (link_loss)
      link_losses <= link_losses + 16'd1;
  end

  always_comb begin
    stat.link_up          = link_up;
    stat.live_wait        = live_wait;
    stat.capture_held     = cfg_q.capture_keep && captured != 9'd0;
    stat.captured_frames  = captured;
    stat.gaps             = gaps;
    stat.frames_committed = frames_committed;
    stat.frames_dropped   = frames_dropped + frames_aborted;
    stat.link_losses      = link_losses;
    stat.channel_ready    = port_ready;
    stat.mode_active      = writer_mode;
  end

endmodule
