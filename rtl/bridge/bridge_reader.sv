// Reader of frame_bridge
//
// The reader holds up to two committed slots: the head, which it unpacks toward
// the core, and one read ahead. Each channel reads 256-word half rows of the
// newest slot as long as at most 512 of its words are requested and not yet
// taken, so the channel's own read buffer is never overrun. The unpacker takes
// five words from channel G mod 4 for group G and sends them as four core groups.
// A reset of the core FIFO drops the head if it was started, discards every
// word still on its way, and gives the other slots back to be picked again.
module bridge_reader
  import kinabalu_pkg::*;
#(
  parameter int COLS = 2048,
  parameter int ROWS = 128
) (
  input  logic              clk,
  input  logic              rst_n,

  // slot selection, served by the ring
  output logic              can_pick,
  input  logic              pick,
  input  logic [8:0]        pick_slot,
  input  logic [1:0]        pick_mode,
  input  logic [52:0]       meta,          // seq, gaps, flags; one clock after pick
  output logic              release_head,  // head finished, mode below
  output logic [1:0]        release_mode,
  output logic              abort,
  output logic              abort_started, // the head was started and is dropped
  output logic [1:0]        held_count,
  output logic [1:0][8:0]   held_slot,
  output logic [1:0][1:0]   held_mode,

  // read commands toward the arbiters
  output logic [3:0]        cmd_valid,
  output logic [3:0][22:0]  cmd_addr,
  output logic [3:0][9:0]   cmd_len,
  input  logic [3:0]        cmd_taken,

  // channel read data
  input  logic [3:0]        rdata_valid,
  input  logic [3:0][31:0]  rdata,
  output logic [3:0]        rdata_ready,
  input  logic [3:0]        rdata_full,

  // core FIFO
  output logic              out_valid,
  output core_group_t       out_data,
  input  logic              out_ready,
  input  logic              out_in_reset,
  input  logic              sent_sof,      // first and last group of a frame written into
  input  logic              sent_eof,      // the core FIFO, a clock late

  output logic [15:0]       frames_aborted
);

  localparam int GROUPS      = COLS / 16 * ROWS;
  localparam int GROUP_BITS  = $clog2(GROUPS);
  localparam int WORDS       = 5 * GROUPS / 4;
  localparam int CHUNK       = 256;
  localparam int CHUNKS      = (WORDS + CHUNK - 1) / CHUNK;
  localparam int LAST_CHUNK  = WORDS - CHUNK * (CHUNKS - 1);
  localparam int CHUNK_BITS  = $clog2(CHUNKS + 1);

  // held frames, index 0 is the head
  logic [1:0]       frame_valid;
  logic [1:0][8:0]  frame_slot;
  logic [1:0][1:0]  frame_mode;
  frame_hdr_t [1:0] frame_hdr;
  logic             head_started;
  logic             frame_open, abort_counted;
  logic [3:0]       arrived;
  logic             primed;
  logic             meta_load;
  logic             meta_index;
  logic             meta_target;
  logic             head_done;
  logic             aborting;
  logic             reset_q, abort_next;

  assign meta_target = meta_index && !head_done;
  assign held_count = {1'b0, frame_valid[0]} + {1'b0, frame_valid[1]};
  assign held_slot  = frame_slot;
  assign held_mode  = frame_mode;

  // read issue, per channel on the newest frame
  logic [3:0][CHUNK_BITS-1:0] chunk;
  logic [3:0]                 chunk_last, chunk_end;
  logic [3:0][13:0]           read_row;
  logic [3:0]                 issue, issue_ok;
  logic [3:0][9:0]            outstanding;
  logic [3:0][9:0]            discard;
  logic [3:0]                 discard_none;
  logic                       all_issued;
  logic [13:0]                pick_row;

  assign pick_row   = {pick_slot, 5'd0} + {2'd0, pick_slot, 3'd0};
  assign all_issued = &chunk_end;

  // A read command is offered from a flop, one clock after its conditions hold. The arbiters
  // sit with their channels, so the reader sees a take only two clocks late, through
  // took_command (beside the arbiter) and took_seen (beside the reader), which makes the long
  // hop flop to flop. The chunk and the credit move on with took_seen, nothing is offered
  // while either is set, and the arbiter refuses the offer still standing in the clock after
  // its take. The credit check only gets safer in those clocks.
  logic [3:0] drop;

  assign drop = rdata_valid & ~discard_none;

  logic [3:0] discard_zero, discard_one;

  always_comb
    for (int c = 0; c < 4; c++) begin
      discard_zero[c] = discard[c] == 10'd0;
      discard_one[c]  = discard[c] == 10'd1;
    end

  // The credit count takes each command two clocks late and each word taken a clock late,
  // from flops. A command's own clock and the next two offer nothing, so the count is never
  // low when it is read, and an abort folds the late terms into its sum. took_seen is cleared
  // in the abort clock, so a command folded in there is not counted again.
  logic [3:0]      took_command, took_seen, took_word;
  logic [3:0][9:0] took_length;

  // The read offers end at the arbiters beside the channels, and a flop serving both them and
  // the fetch (or, for chunk_end, the pick through all_issued) at the reader was placed beside
  // a channel on one seed, a long hop ahead of the fetch. chunk_end_issue is a kept copy of
  // chunk_end for the offers alone. discard_issue is discard_none a clock late, so the offers
  // take it through one flop-to-flop hop: the two flops shared their next-state logic when
  // the copy was exact, and run V placed that logic at the channel end. The late copy is safe,
  // because discard_none falls only in an abort, which clears frame_valid[0] and so every offer
  // in the clock after, and a late rise only holds an offer back.
  logic [3:0] discard_none_next, discard_issue, chunk_end_issue;

  assign discard_none_next = {4{!aborting}} & (discard_zero | (discard_one & drop));

  for (genvar c = 0; c < 4; c++) begin : g_issue_copies
    logic discard_flag, discard_late, chunk_end_copy;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        discard_flag <= 1'b1;
        discard_late <= 1'b1;
      end else begin
        discard_flag <= discard_none_next[c];
        discard_late <= discard_flag;
      end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        chunk_end_copy <= 1'b0;
      else if (aborting || pick)
        chunk_end_copy <= 1'b0;
      else if (took_seen[c])
        chunk_end_copy <= chunk_last[c];

    assign discard_none[c]    = discard_flag;
    assign discard_issue[c]   = discard_late;
    assign chunk_end_issue[c] = chunk_end_copy;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      issue_ok[c]  = frame_valid[0] && !chunk_end_issue[c] && outstanding[c] <= 10'(512 - CHUNK)
                     && discard_issue[c] && !took_command[c] && !took_seen[c];
      cmd_valid[c] = issue[c];
      cmd_addr[c]  = {read_row[c], chunk[c][0], 8'd0};
      cmd_len[c]   = chunk_last[c] ? 10'(LAST_CHUNK) : 10'(CHUNK);
    end
  end

  assign can_pick = !aborting && !out_in_reset && !frame_valid[1]
                    && (!frame_valid[0] || all_issued);

  // unpacker: five words of one channel make a 16-pixel group
  logic [GROUP_BITS-1:0] assemble_group;
  logic                  assemble_done;
  logic [2:0]            assemble_word;
  logic [127:0]          assemble_low;
  logic                  take_word;

  logic                  packed_valid;
  logic [159:0]          packed_pixels;
  logic                  packed_first, packed_last;
  logic [1:0]            packed_part;
  logic                  out_load;

  // Words are fetched five from each channel in turn into a four-entry buffer, so the
  // assembly enables see only flops. Frames are a multiple of four groups, so the fetch order
  // runs on from one frame into the next.
  //
  // Each receive queue pops on flops of its own: fetch_go[c] and drop_go[c] are formed a clock
  // ahead from the next values of the fetch select, discard_none and the abort, and the queue
  // pops when its word is valid and either is set. The queues sit toward the reader but spread
  // over it, and a pop decoded from the reader's shared terms crossed between them (run W
  // seed 1). fetch_go leaves out two terms that the fetch had before, and the word buffer's
  // room is taken a clock early:
  //
  //   frame_valid[0]  a word that is kept (discard_none) belongs to an issued read, and reads
  //                   are issued only for a held head, which finishes only after all its words
  //                   were fetched, so no kept word is valid without a head;
  //   out_in_reset    in the first clock of a core FIFO reset a fetch is still harmless: the
  //                   abort in the next clock clears the word buffer and takes the word out of
  //                   its sum through took_word. The abort clock itself never fetches
  //                   (abort_next), and after it no kept word arrives until the next pick,
  //                   which waits for the reset to end;
  //   word room       in_spare says two entries were free a clock ago, so one is free now
  //                   whatever that clock pushed. With four entries the fetch still keeps up
  //                   a word a clock for as long as the assembly takes one.
  //
  // The bench checks each gate against its decode and each of the three arguments.
  //
  // The channel is also held one-hot in fetch_select, whose next value for queue c depends on
  // queues c and c-1 alone, since a fetch takes only the selected queue.
  logic [2:0]  fetch_word;
  logic [1:0]  fetch_channel;
  logic [3:0]  fetch_select, fetch_take, select_next;
  logic [3:0]  fetch_go, drop_go;
  logic        fetch, fetch_step, word_spare, word_valid;
  logic [31:0] word;

  assign fetch_take = fetch_go & rdata_valid;
  assign fetch      = |fetch_take;
  assign fetch_step = fetch_word == 3'd4;
  assign rdata_ready = fetch_go | drop_go;

  always_comb
    for (int c = 0; c < 4; c++)
      if (aborting)
        select_next[c] = c == 0;
      else if (fetch_step)
        select_next[c] = (fetch_select[c] && !fetch_take[c]) || fetch_take[(c + 3) % 4];
      else
        select_next[c] = fetch_select[c];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word    <= '0;
      fetch_channel <= '0;
      fetch_select  <= 4'b0001;
      fetch_go      <= 4'b0001;  // the decode of the reset state
      drop_go       <= '0;
    end else begin
      fetch_select <= select_next;
      fetch_go     <= select_next & discard_none_next & {4{!abort_next && word_spare}};
      drop_go      <= ~discard_none_next & {4{!abort_next}};
      if (aborting) begin
        fetch_word    <= '0;
        fetch_channel <= '0;
      end else if (fetch) begin
        fetch_word <= fetch_step ? 3'd0 : fetch_word + 3'd1;
        if (fetch_step)
          fetch_channel <= fetch_channel + 2'd1;
      end
    end
  end

  // the fetch gate uses in_spare; in_ready is left to the bench, which checks it on every fetch
  logic unused_word_head, unused_word_room;

  bridge_buffer #(.WIDTH(32), .DEPTH(4)) word_buffer (
    .clk(clk), .rst_n(rst_n), .clear(aborting),
    .in_valid(fetch), .in_data(rdata[fetch_channel]), .in_ready(unused_word_room), .in_spare(word_spare),
    .out_valid(word_valid), .out_data(word), .out_ready(take_word),
    .out_head(unused_word_head)
  );

  assign take_word = word_valid && frame_valid[0] && !assemble_done && !aborting && !out_in_reset
                     && !(assemble_word == 3'd4 && packed_valid) && primed;

  // A head picked into an empty reader (after a reset, an abort or an idle spell) has nothing
  // read ahead, and after an abort a channel may still be discarding old words while another
  // already sends new ones. Its assembly waits until every receive queue has been full of
  // kept words once, so that the core sees no gap after the first group.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
      primed  <= 1'b0;
    end else if (aborting || !frame_valid[0]) begin
      arrived <= '0;
      primed  <= 1'b0;
    end else begin
      arrived <= arrived | (rdata_full & discard_none);
      primed  <= primed || &arrived;
    end
  end

  // output register
  assign out_load = packed_valid && (!out_valid || out_ready) && !aborting && !out_in_reset;
  assign head_done = out_load && packed_part == 2'd3 && packed_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (aborting || out_in_reset) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid          <= 1'b1;
      out_data.pixels    <= packed_pixels[40*packed_part +: 40];
      out_data.sof       <= packed_first && packed_part == 2'd0;
      out_data.eof       <= packed_last && packed_part == 2'd3;
      out_data.flush     <= packed_last && packed_part == 2'd3 && !frame_valid[1];
      out_data.hdr       <= frame_hdr[0];
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign release_head = head_done;
  assign release_mode = frame_mode[0];

  // abort on the second clock the core FIFO reports reset, from a flop. The first clock only
  // holds off the output, the unpacker and the pick.
  //
  // A frame counts as started once its first group is in the core FIFO (sent_sof), since up
  // to three groups wait between the reader and the FIFO. An abort drops the head only if it
  // was started and gives it back otherwise. It counts a frame whenever one is open at the
  // FIFO, which may be the frame before the head, finished here but cut off in its last
  // groups.
  //
  // abort_started and abort_counted are registered from the same terms a clock ahead. In the
  // clock before the abort out_in_reset is set, so no group loads, the head neither starts
  // nor finishes, and the head cannot leave; a pick in that clock can only fill an empty
  // head, which has not started. The FIFO refuses writes from a clock before that, so
  // sent_sof and sent_eof are low too. frame_valid[0], head_started and frame_open therefore
  // hold into the abort clock.
  assign abort      = aborting;
  assign abort_next = out_in_reset && !reset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q       <= 1'b0;
      aborting      <= 1'b0;
      abort_started <= 1'b0;
      abort_counted <= 1'b0;
      frame_open    <= 1'b0;
    end else begin
      reset_q       <= out_in_reset;
      aborting      <= abort_next;
      abort_started <= abort_next && frame_valid[0] && head_started;
      abort_counted <= abort_next && frame_open;
      if (aborting || sent_eof)
        frame_open <= 1'b0;
      else if (sent_sof)
        frame_open <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue            <= '0;
      chunk_last       <= {4{CHUNKS == 1}};
      chunk_end        <= '0;
      read_row         <= '0;
      took_command     <= '0;
      took_seen        <= '0;
      took_length      <= '0;
      took_word        <= '0;
      frame_valid      <= '0;
      frame_slot       <= '0;
      frame_mode       <= '0;
      frame_hdr        <= '0;
      head_started     <= 1'b0;
      meta_load        <= 1'b0;
      meta_index       <= 1'b0;
      chunk            <= '0;
      outstanding      <= '0;
      discard          <= '0;
      assemble_group   <= '0;
      assemble_done    <= 1'b0;
      assemble_word    <= '0;
      assemble_low     <= '0;
      packed_valid     <= 1'b0;
      packed_pixels    <= '0;
      packed_first     <= 1'b0;
      packed_last      <= 1'b0;
      packed_part      <= '0;
      frames_aborted   <= '0;
    end else begin
      meta_load  <= pick;
      // the offer is withdrawn in the abort clock, which is known a clock ahead
      issue      <= issue_ok & {4{!aborting && !abort_next}};
      // The abort clock only loads the count and holds discard_none low. Its sum is zero only
      // when no word is on its way, so none can arrive in the clock after.
      for (int c = 0; c < 4; c++) begin
        took_command[c]     <= cmd_valid[c] && cmd_taken[c];
        took_seen[c]        <= took_command[c] && !aborting;
        took_length[c]      <= cmd_len[c];
        took_word[c]        <= fetch_take[c];
        if (aborting) begin
          discard[c]      <= discard[c] + outstanding[c] + (took_command[c] ? took_length[c] : 10'd0)
                             + (took_seen[c] ? took_length[c] : 10'd0) - {9'd0, took_word[c]};
        end else begin
          discard[c]      <= discard[c] - {9'd0, drop[c]};
        end
      end

      if (aborting) begin
        // every word in flight is dropped, the held slots go back to the ring
        for (int c = 0; c < 4; c++) begin
          outstanding[c] <= '0;
          chunk[c]       <= '0;
          chunk_last[c]  <= CHUNKS == 1;
          chunk_end[c]   <= 1'b0;
        end
        frame_valid    <= '0;
        head_started   <= 1'b0;
        assemble_group <= '0;
        assemble_done  <= 1'b0;
        assemble_word  <= '0;
        packed_valid   <= 1'b0;
        if (abort_counted)
          frames_aborted <= frames_aborted + 16'd1;
      end else begin
        // credits and discards
        for (int c = 0; c < 4; c++) begin
          outstanding[c] <= outstanding[c] + (took_seen[c] ? took_length[c] : 10'd0)
                            - {9'd0, took_word[c]};
          if (took_seen[c]) begin
            chunk[c]      <= chunk[c] + 1'b1;
            chunk_last[c] <= chunk[c] == CHUNK_BITS'(CHUNKS - 2);
            chunk_end[c]  <= chunk_last[c];
            if (chunk[c][0])
              read_row[c] <= read_row[c] + 14'd1;
          end
        end

        // pick and header
        if (pick) begin
          meta_index <= frame_valid[0] && !head_done;
          for (int c = 0; c < 4; c++) begin
            chunk[c]      <= '0;
            chunk_last[c] <= CHUNKS == 1;
            chunk_end[c]  <= 1'b0;
            read_row[c]   <= pick_row;
          end
        end
        // assembly
        if (take_word) begin
          if (assemble_word == 3'd4) begin
            packed_valid   <= 1'b1;
            packed_pixels  <= {word, assemble_low};
            packed_first   <= assemble_group == '0;
            packed_last    <= assemble_group == GROUP_BITS'(GROUPS - 1);
            packed_part    <= 2'd0;
            assemble_word  <= 3'd0;
            assemble_group <= assemble_group + 1'b1;
            if (assemble_group == GROUP_BITS'(GROUPS - 1))
              assemble_done <= 1'b1;
          end else begin
            assemble_low[32*assemble_word +: 32] <= word;
            assemble_word <= assemble_word + 3'd1;
          end
        end

        if (out_load) begin
          packed_part <= packed_part + 2'd1;
          if (packed_part == 2'd3 && !(take_word && assemble_word == 3'd4))
            packed_valid <= 1'b0;
        end

        // The head's first group reaches the FIFO at least a frame's length before its last
        // one leaves here, so a sent_sof always belongs to the head.
        if (sent_sof)
          head_started <= 1'b1;

        // head finished, the read-ahead frame moves up
        if (head_done) begin
          head_started   <= 1'b0;
          assemble_done  <= 1'b0;
          assemble_group <= '0;
        end

        if (head_done && pick) begin
          frame_valid   <= 2'b01 | {frame_valid[1], 1'b0};
          frame_slot[0] <= frame_valid[1] ? frame_slot[1] : pick_slot;
          frame_mode[0] <= frame_valid[1] ? frame_mode[1] : pick_mode;
          frame_hdr[0]  <= frame_hdr[1];
          frame_slot[1] <= pick_slot;
          frame_mode[1] <= pick_mode;
        end else if (head_done) begin
          frame_valid   <= {1'b0, frame_valid[1]};
          frame_slot[0] <= frame_slot[1];
          frame_mode[0] <= frame_mode[1];
          frame_hdr[0]  <= frame_hdr[1];
        end else if (pick) begin
          frame_valid[frame_valid[0]] <= 1'b1;
          frame_slot[frame_valid[0]]  <= pick_slot;
          frame_mode[frame_valid[0]]  <= pick_mode;
        end

        // the header lands one clock after the pick, in the place its frame has moved to
        if (meta_load) begin
          frame_hdr[meta_target].seq   <= meta[52:21];
          frame_hdr[meta_target].gaps  <= meta[20:5];
          frame_hdr[meta_target].flags <= meta[4:0];
          frame_hdr[meta_target].mode  <= frame_mode[meta_index];
          frame_hdr[meta_target].slot  <= frame_slot[meta_index];
        end
      end
    end
  end

endmodule
