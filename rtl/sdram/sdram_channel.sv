// SDRAM channel controller
//
// We drive one x32 SDR channel with burst length 1, so every word is its own
// READ or WRITE and a burst can pause at any word for a refresh or for an ACTIVE
// of the next command's bank. A write starts once all its data is in the write
// FIFO and a read once the read FIFO has room for all of it, and commands run in
// order. Each cycle the command is chosen from flags registered the cycle before,
// so after a command that changes bank state or the queue head one cycle passes
// without a decision.
module sdram_channel #(
  parameter int INIT_CYCLES    = 26_700,  // 200 us power-up wait
  parameter int REFRESH_CYCLES = 1_024,   // 7.68 us
  parameter int READ_DELAY     = 8        // READ decision to io_dq_in
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [22:0] cmd_addr,
  input  logic [9:0]  cmd_len,

  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [31:0] wdata,

  output logic        rdata_valid,
  input  logic        rdata_ready,
  output logic [31:0] rdata,

  output logic        wack,
  output logic        ready,

  output logic        io_cke,
  output logic        io_cs_n,
  output logic        io_ras_n,
  output logic        io_cas_n,
  output logic        io_we_n,
  output logic [1:0]  io_ba,
  output logic [11:0] io_addr,
  output logic [3:0]  io_dqm,
  output logic [31:0] io_dq_out,
  output logic        io_dq_oe,
  input  logic [31:0] io_dq_in
);

  // part timing in mem_clk cycles of 7.5 ns
  localparam logic [3:0] T_RCD = 4'd3;  // 18 ns
  localparam logic [3:0] T_RP  = 4'd3;  // 18 ns
  localparam logic [3:0] T_RAS = 4'd6;  // 42 ns
  localparam logic [3:0] T_RRD = 4'd2;  // 12 ns
  localparam logic [3:0] T_WR  = 4'd2;
  localparam logic [3:0] T_RFC = 4'd9;  // 66 ns
  localparam logic [3:0] T_MRD = 4'd2;
  localparam int INIT_REFRESHES = 8;

  // A WRITE must wait until the last read word has left the bus at the pins.
  localparam logic [3:0] READ_TO_WRITE = 4'd5;

  // Three register stages lie between a decision here and the SDRAM pins.
  localparam int WACK_DELAY = 3 + int'(T_WR);

  localparam logic [11:0] MODE_WORD = 12'h030;  // CL 3, sequential, burst length 1

  localparam int WRITE_DEPTH = 1024;
  localparam int READ_DEPTH  = 512;
  localparam int QUEUE_DEPTH = 4;
  localparam int INIT_BITS   = $clog2(INIT_CYCLES + 1);

  typedef enum logic [3:0] {
    CMD_MODE      = 4'b0000,
    CMD_REFRESH   = 4'b0001,
    CMD_PRECHARGE = 4'b0010,
    CMD_ACTIVE    = 4'b0011,
    CMD_WRITE     = 4'b0100,
    CMD_READ      = 4'b0101,
    CMD_NOP       = 4'b0111,
    CMD_INHIBIT   = 4'b1111
  } sdram_cmd_e;

  typedef struct packed {
    logic        write;
    logic [11:0] row;
    logic [1:0]  bank;
    logic [8:0]  column;
    logic [9:0]  len;
    logic        single;
  } request_t;

  // command queue, head in entry 0
  request_t   queue [QUEUE_DEPTH];
  logic [2:0] queue_count;
  request_t   head;
  // only the bank and row of the queued command are looked at
  /* verilator lint_off UNUSEDSIGNAL */
  request_t   next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       head_valid, next_valid, queue_push, queue_pop;
  logic [2:0] queue_kept;

  assign cmd_ready  = ready && (queue_count != 3'(QUEUE_DEPTH));
  assign queue_push = cmd_valid && cmd_ready;
  assign head       = queue[0];
  assign next       = queue[1];
  assign head_valid = (queue_count != 0);
  assign next_valid = (queue_count > 1);
  assign queue_kept = queue_count - 3'(queue_pop);

  // the write position is decoded from the registered count, so the late pop only selects
  logic [QUEUE_DEPTH:0] count_is;
  logic [QUEUE_DEPTH-1:0] write_here;

  always_comb begin
    for (int i = 0; i <= QUEUE_DEPTH; i++)
      count_is[i] = queue_count == 3'(i);
    for (int i = 0; i < QUEUE_DEPTH; i++)
      write_here[i] = queue_push && (queue_pop ? count_is[i + 1] : count_is[i]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (write_here[i])
        queue[i] <= '{write: cmd_write, row: cmd_addr[22:11], bank: cmd_addr[10:9],
                      column: cmd_addr[8:0], len: cmd_len, single: (cmd_len == 10'd1)};
      else if (queue_pop && i < QUEUE_DEPTH - 1)
        queue[i] <= queue[i + 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= queue_kept + 3'(queue_push);
  end

  // write data FIFO, head word held in the SRAM output
  logic [9:0]  wf_wr_addr, wf_rd_addr;
  logic [10:0] wf_stored;
  logic        wf_head_valid, wf_full_q, wf_push, wf_pop, wf_rd_en;
  logic [31:0] wf_head;
  logic [10:0] wf_words, wf_words_up, wf_words_down;

  assign wf_words_up   = wf_words + 11'd1;
  assign wf_words_down = wf_words - 11'd1;

  assign wdata_ready = ready && !wf_full_q;
  assign wf_push     = wdata_valid && wdata_ready;
  assign wf_rd_en    = (wf_stored != 0) && (!wf_head_valid || wf_pop);

  gen_sram_1r1w #(.WIDTH(32), .DEPTH(WRITE_DEPTH)) write_buffer (
    .clk     (clk),
    .wr_en   (wf_push),
    .wr_addr (wf_wr_addr),
    .wr_data (wdata),
    .rd_en   (wf_rd_en),
    .rd_addr (wf_rd_addr),
    .rd_data (wf_head)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wf_wr_addr    <= '0;
      wf_rd_addr    <= '0;
      wf_stored     <= '0;
      wf_full_q     <= 1'b0;
      wf_words      <= '0;
      wf_head_valid <= 1'b0;
    end else begin
      if (wf_push)
        wf_wr_addr <= wf_wr_addr + 10'd1;
      if (wf_rd_en)
        wf_rd_addr <= wf_rd_addr + 10'd1;
      wf_stored     <= wf_stored + 11'(wf_push) - 11'(wf_rd_en);
      // Full is decoded from the next count, so the push never waits on the counter's compare.
      // A read always leaves room, and a push fills only the last free word.
      wf_full_q     <= !wf_rd_en && (wf_full_q || (wf_push && wf_stored == 11'(WRITE_DEPTH - 1)));
      // both neighbours are formed ahead so that the late pop only selects
      if (wf_push && !wf_pop)
        wf_words <= wf_words_up;
      else if (wf_pop && !wf_push)
        wf_words <= wf_words_down;
      wf_head_valid <= wf_rd_en || (wf_head_valid && !wf_pop);
    end
  end

  // read data FIFO, space reserved per command
  logic [8:0]  rf_wr_addr, rf_rd_addr;
  logic [9:0]  rf_stored;
  logic [9:0]  rd_credit, credit_kept, credit_taken;
  logic        rf_head_valid, rf_push, rf_pop, rf_rd_en;
  logic [READ_DELAY-1:0] read_pipe;

  assign rf_push     = read_pipe[READ_DELAY-1];
  assign rf_pop      = rdata_valid && rdata_ready;
  assign rf_rd_en    = (rf_stored != 0) && (!rf_head_valid || rf_pop);
  assign rdata_valid = rf_head_valid;

  gen_sram_1r1w #(.WIDTH(32), .DEPTH(READ_DEPTH)) read_buffer (
    .clk     (clk),
    .wr_en   (rf_push),
    .wr_addr (rf_wr_addr),
    .wr_data (io_dq_in),
    .rd_en   (rf_rd_en),
    .rd_addr (rf_rd_addr),
    .rd_data (rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_wr_addr    <= '0;
      rf_rd_addr    <= '0;
      rf_stored     <= '0;
      rf_head_valid <= 1'b0;
    end else begin
      if (rf_push)
        rf_wr_addr <= rf_wr_addr + 9'd1;
      if (rf_rd_en)
        rf_rd_addr <= rf_rd_addr + 9'd1;
      rf_stored     <= rf_stored + 10'(rf_push) - 10'(rf_rd_en);
      rf_head_valid <= rf_rd_en || (rf_head_valid && !rf_pop);
    end
  end

  // bank state
  logic [3:0]       bank_open;
  logic [3:0][11:0] bank_row;
  logic [3:0][3:0]  act_age, pre_age, wr_age;
  logic [3:0]       act_any_age, rd_age;
  logic [3:0]       busy;
  logic [3:0]       pre_ok, act_ok;

  // Flags are registered one cycle ahead, so every limit is compared less one.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pre_ok[b] = (act_age[b] >= T_RAS - 4'd1) && (wr_age[b] >= T_WR - 4'd1);
      act_ok[b] = (pre_age[b] >= T_RP - 4'd1) && (act_any_age >= T_RRD - 4'd1);
    end
  end

  // current command progress
  logic       started, last_word;
  logic [8:0] cur_column;
  logic [9:0] cur_left;

  // per-bank terms of the flags
  logic [3:0] head_is, next_is, head_row_same, next_row_same;
  logic [3:0] head_activate_d, head_precharge_d, next_activate_d, next_precharge_d;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_is[b]          = head.bank == 2'(b);
      next_is[b]          = next.bank == 2'(b);
      head_row_same[b]    = bank_row[b] == head.row;
      next_row_same[b]    = bank_row[b] == next.row;
      head_activate_d[b]  = head_valid && head_is[b] && !bank_open[b] && act_ok[b];
      head_precharge_d[b] = head_valid && head_is[b] && bank_open[b] && !head_row_same[b] && pre_ok[b];
      next_activate_d[b]  = next_valid && next_is[b] && !head_is[b] && !bank_open[b] && act_ok[b];
      next_precharge_d[b] = next_valid && next_is[b] && !head_is[b] && bank_open[b] && !next_row_same[b] &&
                            pre_ok[b];
    end
  end

  // flags for the next cycle, from registered state only
  logic        head_hit, can_start;
  logic [10:0] start_level;
  logic        data_ok_q, next_prep_q;
  logic        head_activate_q, head_precharge_q, next_activate_q, next_precharge_q;
  logic [3:0]  head_bank_activate_q, head_bank_precharge_q, next_bank_activate_q, next_bank_precharge_q;
  logic [3:0]  head_bank_write_q;
  logic        any_open_q, all_pre_ok_q, all_rp_ok_q, settle_q, busy_zero_q;
  logic        free_q, refresh_go_q;

  assign head_hit = |(head_is & bank_open & head_row_same);

  // One compare on the selected level leaves a single carry chain ahead of the flag.
  assign start_level = head.write ? wf_words : 11'(rd_credit);
  assign can_start   = started || (start_level >= 11'(head.len));

  // The per-bank flags are the bank decode of the prepare flags, taken a cycle early so that
  // a bank's enable is one LUT from the flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ok_q             <= 1'b0;
      next_prep_q           <= 1'b0;
      head_activate_q       <= 1'b0;
      head_precharge_q      <= 1'b0;
      next_activate_q       <= 1'b0;
      next_precharge_q      <= 1'b0;
      head_bank_activate_q  <= '0;
      head_bank_precharge_q <= '0;
      next_bank_activate_q  <= '0;
      next_bank_precharge_q <= '0;
      head_bank_write_q     <= '0;
      any_open_q            <= 1'b0;
      all_pre_ok_q          <= 1'b0;
      all_rp_ok_q           <= 1'b0;
    end else begin
      data_ok_q             <= head_valid && head_hit && (act_age[head.bank] >= T_RCD - 4'd1) &&
                               (!head.write || (rd_age >= READ_TO_WRITE - 4'd1)) && can_start;
      next_prep_q           <= |(next_activate_d | next_precharge_d);
      head_activate_q       <= |head_activate_d;
      head_precharge_q      <= |head_precharge_d;
      next_activate_q       <= |next_activate_d;
      next_precharge_q      <= |next_precharge_d;
      head_bank_activate_q  <= head_activate_d;
      head_bank_precharge_q <= head_precharge_d;
      next_bank_activate_q  <= next_activate_d;
      next_bank_precharge_q <= next_precharge_d;
      head_bank_write_q     <= head.write ? head_is : 4'b0000;
      any_open_q            <= (bank_open != 0);
      all_pre_ok_q          <= &(pre_ok | ~bank_open);
      all_rp_ok_q           <= (pre_age[0] >= T_RP - 4'd1) && (pre_age[1] >= T_RP - 4'd1) &&
                               (pre_age[2] >= T_RP - 4'd1) && (pre_age[3] >= T_RP - 4'd1);
    end
  end

  // init sequence and refresh requests
  logic [INIT_BITS-1:0] init_timer;
  logic [3:0]           init_step;
  logic                 step_wait_q, step_precharge_q, step_refresh_q, step_mode_q, step_done_q;
  logic                 init_waited, last_refresh;
  logic [10:0]          refresh_timer;
  logic [1:0]           refresh_pending;
  logic                 refresh_due;

  assign refresh_due = ready && (refresh_timer == 11'(REFRESH_CYCLES - 1));

  // One-hot selects. free_q implies ready and no refresh, and a head that needs a bank
  // command never has its data ready, so each select needs only free_q and next_prep_q
  // besides its own flag.
  logic sel_next, sel_data, sel_refresh_precharge, sel_refresh;
  logic init_precharge, init_refresh, init_mode, refresh_now, state_command;
  logic activate_now, precharge_one, precharge_all;
  logic [3:0] bank_active, bank_precharge, bank_write;

  assign sel_next              = free_q && next_prep_q;
  assign sel_data              = free_q && !next_prep_q && data_ok_q;
  assign sel_refresh_precharge = refresh_go_q && any_open_q && all_pre_ok_q;
  assign sel_refresh           = refresh_go_q && !any_open_q && all_rp_ok_q;

  assign init_precharge = step_precharge_q;
  assign init_refresh   = step_refresh_q && busy_zero_q && !settle_q && all_rp_ok_q;
  assign init_mode      = step_mode_q && busy_zero_q;
  assign refresh_now    = sel_refresh || init_refresh;

  // init step flags, each a registered decode of init_step
  assign init_waited  = init_timer == INIT_BITS'(INIT_CYCLES - 1);
  assign last_refresh = init_refresh && init_step == 4'(1 + INIT_REFRESHES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_wait_q      <= 1'b1;
      step_precharge_q <= 1'b0;
      step_refresh_q   <= 1'b0;
      step_mode_q      <= 1'b0;
      step_done_q      <= 1'b0;
    end else begin
      step_wait_q      <= step_wait_q && !init_waited;
      step_precharge_q <= step_wait_q && init_waited;
      step_refresh_q   <= step_precharge_q || (step_refresh_q && !last_refresh);
      step_mode_q      <= last_refresh || (step_mode_q && !init_mode);
      step_done_q      <= step_done_q || init_mode;
    end
  end

  assign activate_now   = free_q && (next_activate_q || !next_prep_q && head_activate_q);
  assign precharge_one  = free_q && (next_precharge_q || !next_prep_q && head_precharge_q);
  assign precharge_all  = init_precharge || sel_refresh_precharge;
  assign state_command  = activate_now || precharge_one || precharge_all || refresh_now || init_mode;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_active[b]    = free_q && (next_bank_activate_q[b] || !next_prep_q && head_bank_activate_q[b]);
      bank_precharge[b] = precharge_all
                          || free_q && (next_bank_precharge_q[b] || !next_prep_q && head_bank_precharge_q[b]);
      bank_write[b]     = sel_data && head_bank_write_q[b];
    end
  end

  // command to the pins
  sdram_cmd_e  cmd;
  logic [1:0]  cmd_bank;
  logic [11:0] cmd_address;
  logic        issue_data, issue_last;

  // Every command code is the NOP code with bits cleared and the selects are exclusive, so
  // the code is an AND of masks, not a priority chain.
  function automatic logic [3:0] code_if(input logic select, input sdram_cmd_e code);
    return select ? code : 4'b1111;
  endfunction

  assign cmd = sdram_cmd_e'((CMD_NOP & code_if(precharge_one || precharge_all, CMD_PRECHARGE)
                                     & code_if(activate_now, CMD_ACTIVE)
                                     & code_if(refresh_now, CMD_REFRESH)
                                     & code_if(init_mode, CMD_MODE)
                                     & code_if(sel_data && head.write, CMD_WRITE)
                                     & code_if(sel_data && !head.write, CMD_READ))
                            | (step_wait_q ? CMD_INHIBIT : 4'b0000));

  assign cmd_bank = sel_next ? next.bank : init_mode ? 2'd0 : head.bank;

  // free_q, the latest flag, selects in the last mux
  always_comb begin
    if (!free_q)
      cmd_address = precharge_all ? 12'h400 : init_mode ? MODE_WORD : head.row;
    else if (next_activate_q)
      cmd_address = next.row;
    else if (next_precharge_q || head_precharge_q)
      cmd_address = 12'h000;
    else if (data_ok_q)
      cmd_address = {3'b000, cur_column};
    else
      cmd_address = head.row;
  end

  // Both credit sums are formed before the decision picks one. A word taken from the read
  // buffer returns its credit a clock late, from a flop: the read buffer's head sits with the
  // bridge port, the credit with the command logic, and the late return only holds a read
  // back.
  logic rf_pop_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rf_pop_q <= 1'b0;
    else
      rf_pop_q <= rf_pop;

  assign credit_kept  = rd_credit + 10'(rf_pop_q);
  assign credit_taken = rd_credit + 10'(rf_pop_q) - head.len;

  assign issue_data = sel_data;
  assign issue_last = issue_data && last_word;
  assign queue_pop  = issue_last;
  assign wf_pop     = issue_data && head.write;

  // next values of the decision gates
  logic       busy_zero_next, settle_next;
  logic [1:0] pending_next;

  assign busy_zero_next = (busy == 0) && !refresh_now && !init_mode;
  assign settle_next    = queue_pop || (queue_push && queue_kept < 3'd2) || state_command;
  assign pending_next   = refresh_pending + 2'(refresh_due && refresh_pending != 2'd3) -
                          2'(sel_refresh);

  // controller state
  logic [WACK_DELAY-1:0] wack_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready           <= 1'b0;
      init_timer      <= '0;
      init_step       <= '0;
      refresh_timer   <= '0;
      refresh_pending <= '0;
      busy            <= '0;
      busy_zero_q     <= 1'b1;
      settle_q        <= 1'b0;
      free_q          <= 1'b0;
      refresh_go_q    <= 1'b0;
      bank_open       <= '0;
      bank_row        <= '0;
      act_age         <= '1;
      pre_age         <= '1;
      wr_age          <= '1;
      act_any_age     <= '1;
      rd_age          <= '1;
      started         <= 1'b0;
      last_word       <= 1'b0;
      cur_column      <= '0;
      cur_left        <= '0;
      rd_credit       <= 10'(READ_DEPTH);
      read_pipe       <= '0;
      wack_pipe       <= '0;
    end else begin
      // init steps
      if (step_wait_q) begin
        init_timer <= init_timer + 1'b1;
        if (init_waited)
          init_step <= 4'd1;
      end else if (init_precharge || init_refresh || init_mode) begin
        init_step <= init_step + 4'd1;
      end
      if (step_done_q && busy_zero_q)
        ready <= 1'b1;

      // refresh interval
      if (ready)
        refresh_timer <= (refresh_timer == 11'(REFRESH_CYCLES - 1)) ? '0 : refresh_timer + 11'd1;
      refresh_pending <= pending_next;

      // command spacing
      if (refresh_now)
        busy <= T_RFC - 4'd2;
      else if (init_mode)
        busy <= T_MRD - 4'd2;
      else if (busy != 0)
        busy <= busy - 4'd1;
      busy_zero_q  <= busy_zero_next;
      settle_q     <= settle_next;

      // A refresh waits for a quiet cycle, after which its flags also cover tWR.
      free_q       <= ready && busy_zero_next && !settle_next && (pending_next == 0);
      refresh_go_q <= ready && busy_zero_next && !settle_next && (pending_next != 0) && !sel_data;

      for (int b = 0; b < 4; b++) begin
        if (act_age[b] != 4'hF) act_age[b] <= act_age[b] + 4'd1;
        if (pre_age[b] != 4'hF) pre_age[b] <= pre_age[b] + 4'd1;
        if (wr_age[b] != 4'hF)  wr_age[b]  <= wr_age[b] + 4'd1;
      end
      if (act_any_age != 4'hF) act_any_age <= act_any_age + 4'd1;
      if (rd_age != 4'hF)      rd_age      <= rd_age + 4'd1;

      for (int b = 0; b < 4; b++) begin
        if (bank_active[b]) begin
          bank_open[b] <= 1'b1;
          bank_row[b]  <= next_bank_activate_q[b] ? next.row : head.row;
          act_age[b]   <= 4'd1;
        end
        if (bank_precharge[b]) begin
          bank_open[b] <= 1'b0;
          pre_age[b]   <= 4'd1;
        end
        if (bank_write[b])
          wr_age[b] <= 4'd1;
      end
      if (activate_now)
        act_any_age <= 4'd1;
      if (sel_data && !head.write)
        rd_age <= 4'd1;

      // burst progress, loaded from the head while it has not started
      if (issue_data) begin
        started    <= !issue_last;
        cur_column <= cur_column + 9'd1;
        cur_left   <= cur_left - 10'd1;
        last_word  <= (cur_left == 10'd2);
      end else if (!started) begin
        cur_column <= head.column;
        cur_left   <= head.len;
        last_word  <= head.single;
      end

      rd_credit <= (issue_data && !started && !head.write) ? credit_taken : credit_kept;

      read_pipe <= {read_pipe[READ_DELAY-2:0], sel_data && !head.write};
      wack_pipe <= {wack_pipe[WACK_DELAY-2:0], (issue_last && head.write)};
    end
  end

  assign wack = wack_pipe[WACK_DELAY-1];

  // pin-side registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_cke    <= 1'b1;
      {io_cs_n, io_ras_n, io_cas_n, io_we_n} <= CMD_INHIBIT;
      io_ba     <= '0;
      io_addr   <= '0;
      io_dqm    <= '1;
      io_dq_out <= '0;
      io_dq_oe  <= 1'b0;
    end else begin
      io_cke <= 1'b1;
      {io_cs_n, io_ras_n, io_cas_n, io_we_n} <= cmd;
      io_ba    <= cmd_bank;
      io_addr  <= cmd_address;
      io_dqm   <= ready ? 4'h0 : 4'hF;
      io_dq_oe <= sel_data && head.write;
      if (sel_data && head.write)
        io_dq_out <= wf_head;
    end
  end

endmodule
