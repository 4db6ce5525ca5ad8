// sdram_port against the SDRAM model, selected with +test=random|pattern|paced|reset
`timescale 1ns / 1ps

module sdram_port_tb;

  // mem_sdclk phase and board figures from the interface budget
  parameter real PHASE_NS      = 2.34375;  // 112.5 degrees
  parameter real BOARD_CLK     = 5.0;
  parameter real BOARD_CMD     = 5.0;
  parameter real BOARD_DQ      = 0.7;
  parameter int  DQ_DELAY_TAPS = 0;
  parameter int  INIT_CYCLES   = 26_700;

  localparam real PERIOD = 7.5;

  string test_name = "random";
  int    seed      = 1;

  logic clk = 1'b0, sdclk = 1'b0, rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PHASE_NS);
    forever #(PERIOD / 2) sdclk = ~sdclk;
  end

  // DUT and model
  logic        cmd_valid = 1'b0, cmd_write = 1'b0, wdata_valid = 1'b0, rdata_ready = 1'b0;
  logic [22:0] cmd_addr = '0;
  logic [9:0]  cmd_len = '0;
  logic [31:0] wdata = '0;
  logic        cmd_ready, wdata_ready, rdata_valid, wack, ready;
  logic [31:0] rdata;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [11:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_port #(.INIT_CYCLES(INIT_CYCLES), .DQ_DELAY_TAPS(DQ_DELAY_TAPS)) dut (
    .clk, .sdclk, .rst_n,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len,
    .wdata_valid, .wdata_ready, .wdata,
    .rdata_valid, .rdata_ready, .rdata,
    .wack, .ready,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq
  );

  sdram_model #(.NAME("channel"), .INIT_REFRESHES(8),
                .BOARD_CLK(BOARD_CLK), .BOARD_CMD(BOARD_CMD), .BOARD_DQ(BOARD_DQ)) memory (
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq
  );

  // test plan
  typedef struct {
    bit          write;
    logic [22:0] addr;
    int          len;
    int          first;  // index of the first word in words[]
  } request_t;

  request_t    plan [$];
  logic [31:0] words [$];
  bit          known [$];
  int          last_writer [int unsigned];
  logic [31:0] shadow [int unsigned];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%t ERROR %s", $realtime, message);
  endtask

  function automatic void add_request(input bit write, input int row_linear, input int column, input int len);
    request_t request;
    request.write = write;
    request.addr  = {14'(row_linear), 9'(column)};
    request.len   = len;
    request.first = words.size();
    for (int i = 0; i < len; i++) begin
      int unsigned a = 32'(request.addr) + 32'(i);
      if (write) begin
        logic [31:0] value = $urandom;
        words.push_back(value);
        known.push_back(1'b1);
        shadow[a]      = value;
        last_writer[a] = plan.size();
      end else begin
        words.push_back(shadow.exists(a) ? shadow[a] : 32'h0);
        known.push_back(shadow.exists(a));
      end
    end
    plan.push_back(request);
  endfunction

  // Random lengths favour short commands but reach whole rows.
  function automatic void random_plan(input int count, input int row_base);
    for (int n = 0; n < count; n++) begin
      int len, column, pick;
      pick = $urandom_range(99);
      if (pick < 30)      len = $urandom_range(8, 1);
      else if (pick < 70) len = $urandom_range(64, 1);
      else if (pick < 85) len = $urandom_range(512, 1);
      else                len = 512;
      column = (len == 512) ? 0 : $urandom_range(512 - len, 0);
      add_request($urandom_range(99) < 60, row_base + $urandom_range(11), column, len);
    end
  endfunction

  // Bridge pattern: three row writes to one slot for each row read from another.
  function automatic void bridge_plan(input int count);
    int write_row = 0, read_row = 8000;
    for (int n = 0; n < count; n++) begin
      if (n % 4 == 3) begin
        add_request(1'b0, read_row, 0, 512);
        read_row++;
      end else begin
        add_request(1'b1, write_row, 0, 512);
        write_row++;
      end
    end
  endfunction

  // Rows that the pattern reads are filled through the model's backdoor.
  task automatic preload(input int first_row, input int rows);
    for (int r = first_row; r < first_row + rows; r++)
      for (int c = 0; c < 512; c++) begin
        logic [31:0] value = $urandom;
        int unsigned a = (r << 9) | c;
        memory.poke(2'(r), 12'(r >> 2), 9'(c), value);
        shadow[a] = value;
      end
  endtask

  // traffic
  bit  abort = 1'b0;
  bit  paced = 1'b0;
  int  cmd_gap = 0, data_gap = 0, ready_gap = 0;
  int  accepted = 0, data_pushed = 0, reads_checked = 0, read_words_expected = 0;
  int  writes_accepted = 0, wacks = 0, wack_base = 0;
  int  write_order [$];
  int  read_order [$];
  int  refused_data = 0;
  longint cycle = 0;
  longint pace_start = 0;
  real write_credit = 0.0, read_credit = 0.0;

  // 213 MB/s and 69 MB/s in 32-bit words at 133.33 MHz
  localparam real WRITE_RATE = 213.0e6 / 4.0 / 133.333e6;
  localparam real READ_RATE  = 69.0e6 / 4.0 / 133.333e6;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic offer(input int n);
    cmd_valid <= 1'b1;
    cmd_write <= plan[n].write;
    cmd_addr  <= plan[n].addr;
    cmd_len   <= 10'(plan[n].len);
    do @(posedge clk); while (!cmd_ready && !abort);
    cmd_valid <= 1'b0;
    if (!abort) begin
      accepted++;
      if (plan[n].write) begin
        write_order.push_back(n);
        writes_accepted++;
      end else begin
        read_order.push_back(n);
      end
    end
  endtask

  task automatic drive_commands(input int first, input int last);
    for (int n = first; n < last && !abort; n++) begin
      repeat ($urandom_range(cmd_gap)) @(posedge clk);
      offer(n);
    end
  endtask

  // Paced like the bridge: a write goes once its row is buffered, and a read goes at
  // the read rate once the previous read has been taken. The two streams are independent.
  task automatic drive_paced(input int first, input int last);
    int next_write = first, next_read = first, write_words = 0, reads_released = 0;
    while (next_write < last && !plan[next_write].write) next_write++;
    while (next_read < last && plan[next_read].write) next_read++;
    while (!abort && (next_write < last || next_read < last)) begin
      if (next_write < last && data_pushed >= write_words + plan[next_write].len) begin
        write_words += plan[next_write].len;
        offer(next_write);
        do next_write++; while (next_write < last && !plan[next_write].write);
      end else if (next_read < last && real'(cycle - pace_start) * READ_RATE >= real'(512 * reads_released) &&
                   read_cmd_index == read_order.size()) begin
        reads_released++;
        offer(next_read);
        do next_read++; while (next_read < last && plan[next_read].write);
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic drive_write_data(input int first, input int last);
    for (int n = first; n < last && !abort; n++) begin
      if (!plan[n].write) continue;
      for (int i = 0; i < plan[n].len && !abort; i++) begin
        if (paced) begin
          while (!abort && write_credit < 1.0) @(posedge clk);
          write_credit -= 1.0;
        end else begin
          repeat ($urandom_range(data_gap)) @(posedge clk);
        end
        wdata_valid <= 1'b1;
        wdata       <= words[plan[n].first + i];
        do begin
          @(posedge clk);
          if (!wdata_ready) refused_data++;
        end while (!wdata_ready && !abort);
        wdata_valid <= 1'b0;
        data_pushed++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (paced) begin
      write_credit <= write_credit + WRITE_RATE;
      read_credit  <= (read_credit < 4.0) ? read_credit + READ_RATE : read_credit;
    end
  end

  // read data check
  int read_cmd_index = 0, read_word_index = 0;

  always @(posedge clk) begin
    if (paced)
      rdata_ready <= read_credit >= 1.0;
    else
      rdata_ready <= ($urandom_range(ready_gap) == 0);
    if (rdata_valid && rdata_ready) begin
      if (paced) read_credit <= read_credit - 1.0 + READ_RATE;
      if (read_cmd_index >= read_order.size()) begin
        fail("read data with no read command outstanding");
      end else begin
        int n, w;
        n = read_order[read_cmd_index];
        w = plan[n].first + read_word_index;
        if (known[w] && rdata !== words[w])
          fail($sformatf("read %0d word %0d at %h: got %h expected %h", n, read_word_index,
                         plan[n].addr + 23'(read_word_index), rdata, words[w]));
        reads_checked++;
        read_word_index++;
        if (read_word_index == plan[n].len) begin
          read_word_index = 0;
          read_cmd_index++;
        end
      end
    end
  end

  // write acknowledge: every word must already be in the array
  always @(posedge clk) begin
    if (wack && rst_n) begin
      if (wacks >= write_order.size()) begin
        fail("wack with no write outstanding");
      end else begin
        int n;
        int unsigned a;
        n = write_order[wacks];
        for (int i = 0; i < plan[n].len; i++) begin
          a = 32'(plan[n].addr) + 32'(i);
          if (memory.peek_word(23'(a)) !== words[plan[n].first + i] && last_writer[a] == n)
            fail($sformatf("wack for write %0d before word %0d reached the array", n, i));
        end
      end
      wacks++;
    end
  end

  // ports stay closed in reset and until init is done
  always @(posedge clk) begin
    if ((!rst_n || !ready) && (cmd_ready || wdata_ready))
      fail("port accepts a transfer before init is done");
    if (!rst_n && (rdata_valid || wack))
      fail("rdata_valid or wack in reset");
  end

  // refresh spacing seen at the pins, against the 7.8 us schedule
  realtime last_refresh = -1.0;
  realtime worst_refresh_gap = 0.0;
  int      data_cycles = 0;

  always @(posedge clk) begin
    if (ready && !sdram_cs_n && !sdram_ras_n && !sdram_cas_n && sdram_we_n) begin
      if (last_refresh > 0.0 && $realtime - last_refresh > worst_refresh_gap)
        worst_refresh_gap = $realtime - last_refresh;
      last_refresh = $realtime;
    end
    if (!rst_n) last_refresh = -1.0;
    if (ready && !sdram_cs_n && sdram_ras_n && !sdram_cas_n) data_cycles++;
  end

  // channel decodes against the expressions they stand for, at every clock
  localparam logic [3:0] CMD_MODE = 4'b0000, CMD_REFRESH = 4'b0001, CMD_PRECHARGE = 4'b0010,
                         CMD_ACTIVE = 4'b0011, CMD_WRITE = 4'b0100, CMD_READ = 4'b0101,
                         CMD_NOP = 4'b0111, CMD_INHIBIT = 4'b1111;

  bit         terms_known = 1'b0;
  bit         was_head_prep, was_next_prep, was_head_open, was_next_open, was_head_write;
  logic [1:0] was_head_bank, was_next_bank;
  int         decode_checks = 0;

  task automatic check_decode(input string name, input logic [11:0] got, input logic [11:0] expected);
    if (got !== expected)
      fail($sformatf("channel %s is %h, expected %h", name, got, expected));
  endtask

  // The flags are sampled between edges, so the terms kept from the previous sample are the
  // ones that the flags registered.
  always @(negedge clk) begin
    if (!rst_n) begin
      terms_known = 1'b0;
    end else begin
      bit          run, sel_next, sel_data, sel_head, sel_refresh_precharge, sel_refresh;
      bit          init_precharge, init_refresh, init_mode, refresh_now, state_command;
      logic [3:0]  bank_active, bank_precharge, bank_write, cmd;
      logic [1:0]  cmd_bank;
      logic [11:0] cmd_address;
      logic [1:0]  head_bank, next_bank;
      logic [3:0]  init_step;

      head_bank = dut.channel.head.bank;
      next_bank = dut.channel.next.bank;
      init_step = dut.channel.init_step;

      check_decode("step_wait_q", 12'(dut.channel.step_wait_q), 12'(init_step == 4'd0));
      check_decode("step_precharge_q", 12'(dut.channel.step_precharge_q), 12'(init_step == 4'd1));
      check_decode("step_refresh_q", 12'(dut.channel.step_refresh_q), 12'(init_step >= 4'd2 && init_step < 4'd10));
      check_decode("step_mode_q", 12'(dut.channel.step_mode_q), 12'(init_step == 4'd10));
      check_decode("step_done_q", 12'(dut.channel.step_done_q), 12'(init_step > 4'd10));
      check_decode("wf_full_q", 12'(dut.channel.wf_full_q), 12'(dut.channel.wf_stored == 11'd1024));
      if (dut.channel.free_q && (!dut.channel.ready || dut.channel.refresh_go_q))
        fail("channel free_q without ready or with refresh_go_q");
      if (dut.channel.refresh_go_q && !dut.channel.ready)
        fail("channel refresh_go_q without ready");

      if (terms_known) begin
        check_decode("next_prep_q", 12'(dut.channel.next_prep_q), 12'(was_next_prep));
        check_decode("head_activate_q", 12'(dut.channel.head_activate_q), 12'(was_head_prep && !was_head_open));
        check_decode("head_precharge_q", 12'(dut.channel.head_precharge_q), 12'(was_head_prep && was_head_open));
        check_decode("next_activate_q", 12'(dut.channel.next_activate_q), 12'(was_next_prep && !was_next_open));
        check_decode("next_precharge_q", 12'(dut.channel.next_precharge_q), 12'(was_next_prep && was_next_open));
        for (int b = 0; b < 4; b++) begin
          check_decode($sformatf("head_bank_activate_q[%0d]", b), 12'(dut.channel.head_bank_activate_q[b]),
                       12'(was_head_prep && !was_head_open && was_head_bank == 2'(b)));
          check_decode($sformatf("head_bank_precharge_q[%0d]", b), 12'(dut.channel.head_bank_precharge_q[b]),
                       12'(was_head_prep && was_head_open && was_head_bank == 2'(b)));
          check_decode($sformatf("next_bank_activate_q[%0d]", b), 12'(dut.channel.next_bank_activate_q[b]),
                       12'(was_next_prep && !was_next_open && was_next_bank == 2'(b)));
          check_decode($sformatf("next_bank_precharge_q[%0d]", b), 12'(dut.channel.next_bank_precharge_q[b]),
                       12'(was_next_prep && was_next_open && was_next_bank == 2'(b)));
          check_decode($sformatf("head_bank_write_q[%0d]", b), 12'(dut.channel.head_bank_write_q[b]),
                       12'(was_head_write && was_head_bank == 2'(b)));
        end

        // command choice in priority order, from the flags as first registered
        run                   = dut.channel.ready && !dut.channel.refresh_go_q && dut.channel.free_q;
        sel_next              = run && dut.channel.next_prep_q;
        sel_data              = run && !dut.channel.next_prep_q && dut.channel.data_ok_q;
        sel_head              = run && !dut.channel.next_prep_q && !dut.channel.data_ok_q && was_head_prep;
        sel_refresh_precharge = dut.channel.ready && dut.channel.refresh_go_q && dut.channel.any_open_q &&
                                dut.channel.all_pre_ok_q;
        sel_refresh           = dut.channel.ready && dut.channel.refresh_go_q && !dut.channel.any_open_q &&
                                dut.channel.all_rp_ok_q;
        init_precharge        = !dut.channel.ready && init_step == 4'd1;
        init_refresh          = !dut.channel.ready && init_step >= 4'd2 && init_step < 4'd10 &&
                                dut.channel.busy_zero_q && !dut.channel.settle_q && dut.channel.all_rp_ok_q;
        init_mode             = !dut.channel.ready && init_step == 4'd10 && dut.channel.busy_zero_q;
        refresh_now           = sel_refresh || init_refresh;
        state_command         = sel_next || sel_head || sel_refresh_precharge || sel_refresh ||
                                init_precharge || init_refresh || init_mode;
        for (int b = 0; b < 4; b++) begin
          bank_active[b]    = (sel_next && !was_next_open && next_bank == 2'(b)) ||
                              (sel_head && !was_head_open && head_bank == 2'(b));
          bank_precharge[b] = init_precharge || sel_refresh_precharge ||
                              (sel_next && was_next_open && next_bank == 2'(b)) ||
                              (sel_head && was_head_open && head_bank == 2'(b));
          bank_write[b]     = sel_data && dut.channel.head.write && head_bank == 2'(b);
        end

        cmd         = CMD_NOP;
        cmd_bank    = head_bank;
        cmd_address = dut.channel.head.row;
        if (!dut.channel.ready) begin
          cmd = CMD_INHIBIT;
          if (init_precharge) begin
            cmd         = CMD_PRECHARGE;
            cmd_address = 12'h400;
          end else if (init_step >= 4'd2 && init_step < 4'd10) begin
            cmd = init_refresh ? CMD_REFRESH : CMD_NOP;
          end else if (init_step == 4'd10) begin
            cmd = CMD_NOP;
            if (init_mode) begin
              cmd         = CMD_MODE;
              cmd_bank    = 2'd0;
              cmd_address = 12'h030;
            end
          end else if (init_step > 4'd10) begin
            cmd = CMD_NOP;
          end
        end else if (dut.channel.refresh_go_q) begin
          if (sel_refresh_precharge) begin
            cmd         = CMD_PRECHARGE;
            cmd_address = 12'h400;
          end else if (sel_refresh) begin
            cmd = CMD_REFRESH;
          end
        end else if (sel_next) begin
          cmd         = was_next_open ? CMD_PRECHARGE : CMD_ACTIVE;
          cmd_bank    = next_bank;
          cmd_address = was_next_open ? 12'h000 : dut.channel.next.row;
        end else if (sel_data) begin
          cmd         = dut.channel.head.write ? CMD_WRITE : CMD_READ;
          cmd_address = {3'b000, dut.channel.cur_column};
        end else if (sel_head) begin
          cmd         = was_head_open ? CMD_PRECHARGE : CMD_ACTIVE;
          cmd_address = was_head_open ? 12'h000 : dut.channel.head.row;
        end

        check_decode("cmd", 12'(dut.channel.cmd), 12'(cmd));
        check_decode("cmd_bank", 12'(dut.channel.cmd_bank), 12'(cmd_bank));
        check_decode("cmd_address", dut.channel.cmd_address, cmd_address);
        check_decode("bank_active", 12'(dut.channel.bank_active), 12'(bank_active));
        check_decode("bank_precharge", 12'(dut.channel.bank_precharge), 12'(bank_precharge));
        check_decode("bank_write", 12'(dut.channel.bank_write), 12'(bank_write));
        check_decode("issue_data", 12'(dut.channel.issue_data), 12'(sel_data));
        check_decode("refresh_now", 12'(dut.channel.refresh_now), 12'(refresh_now));
        check_decode("init_mode", 12'(dut.channel.init_mode), 12'(init_mode));
        check_decode("state_command", 12'(dut.channel.state_command), 12'(state_command));
        check_decode("activate_now", 12'(dut.channel.activate_now),
                     12'(sel_next && !was_next_open || sel_head && !was_head_open));
        decode_checks++;
      end

      // terms of the flags as registered at the coming edge
      was_head_bank  = head_bank;
      was_next_bank  = next_bank;
      was_head_write = dut.channel.head.write;
      was_head_open  = dut.channel.bank_open[head_bank];
      was_next_open  = dut.channel.bank_open[next_bank];
      was_head_prep  = dut.channel.head_valid &&
                       !(dut.channel.bank_open[head_bank] && dut.channel.bank_row[head_bank] == dut.channel.head.row) &&
                       (dut.channel.bank_open[head_bank] ? dut.channel.pre_ok[head_bank] : dut.channel.act_ok[head_bank]);
      was_next_prep  = dut.channel.next_valid && next_bank != head_bank &&
                       !(dut.channel.bank_open[next_bank] && dut.channel.bank_row[next_bank] == dut.channel.next.row) &&
                       (dut.channel.bank_open[next_bank] ? dut.channel.pre_ok[next_bank] : dut.channel.act_ok[next_bank]);
      terms_known    = 1'b1;
    end
  end

  task automatic wait_ready();
    while (!ready) @(posedge clk);
  endtask

  task automatic run_traffic(input int first, input int last, input int timeout);
    longint start = cycle;
    fork
      if (paced) drive_paced(first, last); else drive_commands(first, last);
      drive_write_data(first, last);
    join_none
    while (!abort && (read_cmd_index < count_reads(last) || wacks - wack_base < count_writes(last)) &&
           cycle - start < timeout)
      @(posedge clk);
    if (cycle - start >= timeout)
      $display("state: queue %0d credit %0d stored %0d started %0d left %0d head write %0d len %0d wf %0d",
               dut.channel.queue_count, dut.channel.rd_credit, dut.channel.rf_stored, dut.channel.started,
               dut.channel.cur_left, dut.channel.head.write, dut.channel.head.len, dut.channel.wf_words);
    if (cycle - start >= timeout)
      fail($sformatf("traffic did not finish in %0d cycles (reads %0d/%0d, wacks %0d/%0d)", timeout,
                     read_cmd_index, count_reads(last), wacks - wack_base, count_writes(last)));
  endtask

  function automatic int count_reads(input int last);
    int total = 0;
    for (int i = 0; i < last; i++) if (!plan[i].write) total++;
    return total;
  endfunction

  function automatic int count_writes(input int last);
    int total = 0;
    for (int i = 0; i < last; i++) if (plan[i].write) total++;
    return total;
  endfunction

  string reason = "";
  int    violations_allowed = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    case (test_name)
      "random": begin
        random_plan(400, 0);
        cmd_gap = 6; data_gap = 3; ready_gap = 3;
        wait_ready();
        run_traffic(0, plan.size(), 300_000);
      end

      "pattern": begin
        longint start;
        real efficiency;
        preload(8000, 32);
        bridge_plan(96);
        wait_ready();
        start = cycle;
        data_cycles = 0;
        ready_gap = 0;
        run_traffic(0, plan.size(), 200_000);
        efficiency = real'(data_cycles) / real'(cycle - start);
        $display("pattern: %0d words in %0d cycles, efficiency %.3f, %.0f MB/s", data_cycles, cycle - start,
                 efficiency, efficiency * 533.33);
        if (efficiency < 0.53) fail($sformatf("efficiency %.3f under 0.53", efficiency));
      end

      "paced": begin
        longint start;
        preload(8000, 32);
        bridge_plan(64);
        wait_ready();
        paced = 1'b1;
        pace_start = cycle;
        start = cycle;
        data_cycles = 0;
        run_traffic(0, plan.size(), 400_000);
        $display("paced: %0d words in %0d cycles, utilization %.3f, refused write words %0d",
                 data_cycles, cycle - start, real'(data_cycles) / real'(cycle - start), refused_data);
        if (refused_data != 0) fail("write data refused at the offered rate");
      end

      "reset": begin
        int split;
        random_plan(200, 0);
        split = plan.size();
        random_plan(200, 100);
        cmd_gap = 4; data_gap = 2; ready_gap = 2;
        wait_ready();
        fork
          run_traffic(0, split, 2_000_000);
          begin
            while (accepted < split / 2) @(posedge clk);
            repeat ($urandom_range(40)) @(posedge clk);
            abort = 1'b1;
          end
        join
        // reset in mid-traffic
        if (memory.violations != 0) fail("model violations before the reset");
        @(negedge clk);
        rst_n <= 1'b0;
        repeat (20) @(negedge clk);
        rst_n <= 1'b1;
        abort = 1'b0;
        read_order.delete();
        write_order.delete();
        read_cmd_index = 0;
        read_word_index = 0;
        wacks = 0;
        wack_base = 0;
        // first cycle after init offers a command at once
        wait_ready();
        violations_allowed = memory.violations;
        $display("reset: model reports %0d violations across the reset", violations_allowed);
        cmd_gap = 0;
        run_traffic_tail(split);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (200) @(posedge clk);

    if (reads_checked == 0) fail("no read data checked");
    if (decode_checks == 0) fail("no channel decode checked");
    if (worst_refresh_gap > 7800.0) fail($sformatf("refresh gap %.1f ns over 7.8 us", worst_refresh_gap));
    if (memory.violations > violations_allowed)
      fail($sformatf("%0d SDRAM model violations", memory.violations - violations_allowed));
    $display("%s: %0d commands, %0d read words checked, %0d wacks, %0d refreshes, worst refresh gap %.1f ns, %0d decode checks",
             test_name, accepted, reads_checked, wacks, memory.refreshes, worst_refresh_gap, decode_checks);
    if (errors == 0) begin
      $display("PASS sdram_port_%s", test_name);
      $finish;
    end else begin
      $display("FAIL sdram_port_%s: %0d errors", test_name, errors);
      $fatal(1);
    end
  end

  // Commands from the second half only; the read and write ledgers restart at zero.
  task automatic run_traffic_tail(input int first);
    longint start = cycle;
    int reads_needed = 0, writes_needed = 0;
    for (int i = first; i < plan.size(); i++)
      if (plan[i].write) writes_needed++; else reads_needed++;
    fork
      drive_commands(first, plan.size());
      drive_write_data(first, plan.size());
    join_none
    while ((read_cmd_index < reads_needed || wacks < writes_needed) && cycle - start < 2_000_000)
      @(posedge clk);
    if (cycle - start >= 2_000_000) fail("traffic after reset did not finish");
  endtask

  initial begin
    #200ms;
    $display("FAIL sdram_port_%s: simulation time-out", test_name);
    $fatal(1);
  end

endmodule
