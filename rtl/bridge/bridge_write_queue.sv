// Per-channel write queue of frame_bridge
//
// A 512-entry queue holds the channel's words of the frame being written,
// with a start marker (slot) before each frame and an end marker after it.
// The drain pushes words into the channel's write buffer and issues a write
// command once a full SDRAM row (or the frame's last part row) has been pushed.
// At a normal end marker it waits for every wack, raises closed and holds
// until the commit logic releases it, so a slot commits only with all four
// channels written.
module bridge_write_queue (
  input  logic         clk,
  input  logic         rst_n,

  // staging: a 16-pixel group (five words) or a marker
  input  logic         stage_valid,
  input  logic [1:0]   stage_kind,
  input  logic [159:0] stage_data,
  output logic         stage_ready,

  // write command toward the arbiter
  output logic         cmd_valid,
  output logic [22:0]  cmd_addr,
  output logic [9:0]   cmd_len,
  input  logic         cmd_taken,

  // channel write data and completion
  output logic         wdata_valid,
  output logic [31:0]  wdata,
  input  logic         wdata_ready,
  input  logic         wack,

  // commit handshake
  output logic         closed,
  input  logic         release_close
);

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam int DEPTH = 512;

  // staging serializer
  logic [159:0] stage_words;
  logic [2:0]   stage_left;
  logic [1:0]   stage_type;
  logic [9:0]   level;
  logic         push;
  logic [33:0]  push_entry;

  assign stage_ready = (stage_left == 3'd0);
  assign push = (stage_left != 3'd0) && (level < 10'(DEPTH));
  assign push_entry = {stage_type, stage_words[31:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_left  <= '0;
      stage_type  <= KIND_DATA;
      stage_words <= '0;
    end else if (stage_valid && stage_ready) begin
      stage_type  <= stage_kind;
      stage_words <= stage_data;
      stage_left  <= (stage_kind == KIND_DATA) ? 3'd5 : 3'd1;
    end else if (push) begin
      stage_words <= {32'd0, stage_words[159:32]};
      stage_left  <= stage_left - 3'd1;
    end
  end

  // queue memory
  logic [8:0]  wr_ptr, rd_ptr;
  logic        mem_rd;
  logic [33:0] mem_q;

  gen_sram_1r1w #(.WIDTH(34), .DEPTH(DEPTH)) queue_ram (
    .clk(clk),
    .wr_en(push), .wr_addr(wr_ptr), .wr_data(push_entry),
    .rd_en(mem_rd), .rd_addr(rd_ptr), .rd_data(mem_q)
  );

  // Three-entry head buffer. The queue memory is read whenever the buffer has room for the word
  // in flight and this one, so the read enable sees only flops and the drain's pop never reaches
  // the memory or its counters. Three entries keep one word a clock flowing past the read
  // latency.
  logic [1:0]       buffered;
  logic [2:0][33:0] buffer;
  logic             head_pending, head_valid, pop;
  logic [33:0]      head;
  logic [9:0]       stored;
  logic             stored_any;
  logic             popped;
  logic [1:0]       fill_index;

  // stored counts the words not yet read from the queue memory, kept apart from level. level
  // takes each pop a clock late, which can only hold off a push near a full queue.
  assign head_valid = buffered != 2'd0;
  assign head       = buffer[0];
  assign mem_rd     = stored_any && !(buffered == 2'd3 || (buffered == 2'd2 && head_pending));
  assign fill_index = buffered - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr       <= '0;
      rd_ptr       <= '0;
      level        <= '0;
      popped       <= 1'b0;
      stored       <= '0;
      stored_any   <= 1'b0;
      head_pending <= 1'b0;
      buffered     <= '0;
      buffer       <= '0;
    end else begin
      if (push)
        wr_ptr <= wr_ptr + 9'd1;
      if (mem_rd)
        rd_ptr <= rd_ptr + 9'd1;
      popped     <= pop;
      level      <= level + {9'd0, push} - {9'd0, popped};
      stored     <= stored + {9'd0, push} - {9'd0, mem_rd};
      stored_any <= push || (stored != 10'd0 && !(stored == 10'd1 && mem_rd));
      head_pending <= mem_rd;

      for (int i = 0; i < 3; i++) begin
        if (head_pending && fill_index == 2'(i))
          buffer[i] <= mem_q;
        else if (pop && i < 2)
          buffer[i] <= buffer[i+1];
      end
      buffered <= buffered + {1'b0, head_pending} - {1'b0, pop};
    end
  end

  // drain
  logic [13:0] row;
  logic [9:0]  row_words;
  logic        row_empty;
  logic        cmd_pending;
  logic [9:0]  outstanding;
  logic        wack_seen;
  logic        is_data, is_start, is_end, is_abandon;
  logic        end_ready;

  assign is_data    = head_valid && head[33:32] == KIND_DATA;
  assign is_start   = head_valid && head[33:32] == KIND_START;
  assign is_end     = head_valid && head[33:32] == KIND_END;
  assign is_abandon = head[0];
  assign end_ready  = is_end && !cmd_pending && row_empty;

  assign wdata_valid = is_data && !cmd_pending;
  assign wdata       = head[31:0];
  assign cmd_valid   = cmd_pending;
  assign cmd_addr    = {row, 9'd0};
  assign cmd_len     = row_words;

  always_comb begin
    pop = 1'b0;
    if (is_start)
      pop = 1'b1;
    else if (is_data)
      pop = wdata_valid && wdata_ready;
    else if (end_ready)
      pop = is_abandon || (closed && release_close);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row         <= '0;
      row_words   <= '0;
      row_empty   <= 1'b1;
      cmd_pending <= 1'b0;
      outstanding <= '0;
      wack_seen   <= 1'b0;
      closed      <= 1'b0;
    end else begin
      wack_seen   <= wack;
      outstanding <= outstanding + {9'd0, cmd_valid && cmd_taken} - {9'd0, wack_seen};
      // closed is a flop, so a slot closes one clock after its last wack
      closed      <= end_ready && !is_abandon && outstanding == 10'd0 && !pop;

      if (cmd_pending) begin
        if (cmd_taken) begin
          cmd_pending <= 1'b0;
          row_words   <= '0;
          row_empty   <= 1'b1;
          row         <= row + 14'd1;
        end
      end else if (is_start) begin
        row       <= {head[8:0], 5'd0} + {2'd0, head[8:0], 3'd0};
        row_words <= '0;
        row_empty <= 1'b1;
      end else if (is_data && wdata_ready) begin
        row_words <= row_words + 10'd1;
        row_empty <= 1'b0;
        if (row_words == 10'd511)
          cmd_pending <= 1'b1;
      end else if (is_end && !row_empty) begin
        cmd_pending <= 1'b1;
      end
    end
  end

endmodule
