// hessian_front against the model vectors in tests/cases
module hessian_front_tb;
  import kinabalu_pkg::*;

  parameter int COLS = 128;
  parameter int ROWS = 16;

  localparam int GROUPS     = COLS / CORE_LANES;
  localparam int PIXELS     = COLS * ROWS;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_SENT   = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #9.091 clk = ~clk;

  core_cfg_t   cfg;
  logic        in_valid = 1'b0;
  core_group_t in_data = '0;
  logic        in_reset = 1'b0;
  logic        in_ready;
  logic        h_valid, h_first, h_last, h_abort;
  logic [6:0]  h_row;
  logic [8:0]  h_group;
  frame_hdr_t  h_hdr;
  logic [3:0][17:0] h_rn, h_lam;
  logic [3:0][16:0] h_ny;
  logic [3:0]       h_sat;
  logic [31:0] frames_in;
  logic [15:0] frames_aborted;
  logic        test_enable = 1'b0;

  hessian_front #(.COLS(COLS), .ROWS(ROWS)) dut (.*);

  // vectors
  string case_dir;
  string scenario;
  string test_name;
  int    frame_count;
  logic [PIXEL_BITS-1:0] pixel_mem [MAX_FRAMES * PIXELS];
  logic [17:0]           expect_mem [MAX_FRAMES * PIXELS * 4];
  logic [219:0]          cfg_mem [1];

  int errors = 0;
  int trace_fd = 0;

  task automatic fail(input string reason);
    if (errors == 0)
      $display("FAIL %s: %s", test_name, reason);
    errors++;
  endtask

  function automatic string base_name(input string path);
    int cut = 0;
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "/")
        cut = i + 1;
    return path.substr(cut, path.len() - 1);
  endfunction

  task automatic load_vectors();
    string path;
    $readmemh({case_dir, "/cfg.hex"}, cfg_mem);
    cfg = core_cfg_t'(cfg_mem[0]);
    for (int f = 0; f < frame_count; f++) begin
      path = $sformatf("%s/frame_%0d.hex", case_dir, f);
      $readmemh(path, pixel_mem, f * PIXELS, (f + 1) * PIXELS - 1);
      // rn lam ny sat, with sat preset out of range so that a short file shows
      path = $sformatf("%s/hessian_%0d.hex", case_dir, f);
      for (int p = 0; p < PIXELS; p++)
        expect_mem[4 * (f * PIXELS + p) + 3] = '1;
      $readmemh(path, expect_mem, f * PIXELS * 4, (f + 1) * PIXELS * 4 - 1);
      for (int p = 0; p < PIXELS; p++)
        if (expect_mem[4 * (f * PIXELS + p) + 3] > 18'd1)
          $fatal(1, "FAIL %s: %s is short or lacks the sat field", test_name, path);
    end
  endtask

  // frames as sent: data index, whether it is cut, whether an abort is due
  int  sent_data [MAX_SENT];
  bit  sent_cut [MAX_SENT];
  bit  sent_abort_due [MAX_SENT];
  int  sent_count = 0;
  bit  frame_done [MAX_SENT];
  bit  frame_started [MAX_SENT];
  bit  frame_aborted [MAX_SENT];

  // driver
  int  stall_percent = 0;
  longint cycle = 0;
  longint bubbles = 0;
  bit  streaming = 1'b0;

  // Inputs change one unit after the rising edge and are sampled on the falling
  // edge. Driving the gate enable on the edge itself races the latch of the ASIC
  // gate model in Verilator.
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    if (streaming && !(in_valid && in_ready))
      bubbles <= bubbles + 1;

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic send_group(input int seq, input int row, input int group,
                            input bit flush_at_end);
    core_group_t g;
    bit taken;
    int data = sent_data[seq];
    g = '0;
    g.hdr.seq = 32'(seq);
    g.hdr.slot = 9'(data);
    g.sof = row == 0 && group == 0;
    g.eof = row == ROWS - 1 && group == GROUPS - 1;
    g.flush = g.eof && flush_at_end;
    for (int j = 0; j < CORE_LANES; j++)
      g.pixels[10*j +: 10] = pixel_mem[data * PIXELS + row * COLS + 4 * group + j];
    while (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      in_valid = 1'b0;
      next_cycle();
    end
    in_data  = g;
    in_valid = 1'b1;
    do begin
      @(negedge clk);
      taken = in_ready;
      next_cycle();
    end while (!taken);
    in_valid = 1'b0;
  endtask

  // Sends rows of a frame up to (stop_row, stop_group), exclusive; a stop past the
  // end sends the whole frame.
  task automatic send_frame(input int data, input bit flush_at_end,
                            input int stop_row = ROWS, input int stop_group = 0,
                            input bit abort_due = 1'b0);
    int seq = sent_count++;
    sent_data[seq] = data;
    sent_cut[seq] = stop_row < ROWS;
    sent_abort_due[seq] = abort_due;
    for (int r = 0; r < ROWS; r++)
      for (int g = 0; g < GROUPS; g++) begin
        if (r > stop_row || (r == stop_row && g >= stop_group))
          return;
        send_group(seq, r, g, flush_at_end);
      end
  endtask

  task automatic idle(input int cycles);
    in_valid = 1'b0;
    repeat (cycles) next_cycle();
  endtask

  task automatic pulse_reset(input int cycles);
    in_valid = 1'b0;
    in_reset = 1'b1;
    repeat (cycles) next_cycle();
    in_reset = 1'b0;
  endtask

  // checker
  int     open_seq = -1;
  int     next_row, next_group;
  int     outputs = 0;
  int     saturated_outputs = 0;
  longint lag = -1;
  bit     check_lag = 1'b0;
  longint first_accept = -1;

  always @(negedge clk)
    if (in_valid && in_ready && first_accept < 0)
      first_accept = cycle;

  always @(negedge clk) if (rst_n) begin
    if (h_abort) begin
      if (trace_fd != 0)
        $fdisplay(trace_fd, "%0d abort", cycle);
      if (open_seq < 0)
        fail("h_abort with no frame open");
      else begin
        if (!sent_cut[open_seq])
          fail($sformatf("h_abort of complete frame %0d", open_seq));
        frame_aborted[open_seq] = 1'b1;
        open_seq = -1;
      end
    end

    if (h_valid) begin
      int data;
      longint step;
      outputs++;
      if (trace_fd != 0)
        $fdisplay(trace_fd, "%0d %0d %0d %0d %0d %h %h %h %h %h", cycle, h_first, h_last,
                  h_row, h_group, h_hdr, h_rn, h_lam, h_ny, h_sat);
      if (h_first) begin
        if (open_seq >= 0)
          fail($sformatf("h_first while frame %0d is open", open_seq));
        open_seq = int'(h_hdr.seq);
        if (open_seq >= sent_count || h_hdr.slot != 9'(sent_data[open_seq]))
          fail($sformatf("h_first with a bad header %h", h_hdr));
        frame_started[open_seq] = 1'b1;
        next_row = 0;
        next_group = 0;
      end
      if (open_seq < 0) begin
        fail($sformatf("h_valid outside a frame at row %0d group %0d", h_row, h_group));
      end else begin
        data = sent_data[open_seq];
        if (h_row != 7'(next_row) || h_group != 9'(next_group))
          fail($sformatf("frame %0d: got row %0d group %0d, expected row %0d group %0d",
                         open_seq, h_row, h_group, next_row, next_group));
        for (int j = 0; j < CORE_LANES; j++) begin
          automatic int index = 4 * (data * PIXELS + next_row * COLS + 4 * next_group + j);
          if (h_rn[j] != expect_mem[index] || h_lam[j] != expect_mem[index + 1]
              || h_ny[j] != 17'(expect_mem[index + 2]) || h_sat[j] !== expect_mem[index + 3][0])
            fail($sformatf("frame %0d row %0d column %0d: rn %h lam %h ny %h sat %b, model %h %h %h %0d",
                           open_seq, next_row, 4 * next_group + j, h_rn[j], h_lam[j], h_ny[j], h_sat[j],
                           expect_mem[index], expect_mem[index + 1], expect_mem[index + 2],
                           expect_mem[index + 3]));
          if (h_sat[j])
            saturated_outputs++;
        end
        if (h_last != (next_row == ROWS - 1 && next_group == GROUPS - 1))
          fail($sformatf("h_last wrong at row %0d group %0d", next_row, next_group));

        // with no stalls, row r leaves a fixed time after row r + 3 entered
        if (check_lag) begin
          step = longint'(open_seq) * PIXELS / 4 + (next_row + 3) * GROUPS + next_group;
          if (lag < 0)
            lag = cycle - first_accept - step;
          else if (cycle - first_accept - step != lag)
            fail($sformatf("frame %0d row %0d group %0d left %0d clocks late", open_seq,
                           next_row, next_group, cycle - first_accept - step - lag));
        end

        if (next_group == GROUPS - 1) begin
          next_group = 0;
          next_row++;
        end else
          next_group++;
        if (h_last) begin
          frame_done[open_seq] = 1'b1;
          open_seq = -1;
        end
      end
    end
  end

  // scenarios
  initial begin
    int aborted_expected;
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/core_slant";
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "replay";
    if (!$value$plusargs("frames=%d", frame_count))
      frame_count = 3;
    test_name = {"hessian_front_", scenario, "_", base_name(case_dir)};
    begin
      string trace_path;
      if ($value$plusargs("trace=%s", trace_path))
        trace_fd = $fopen(trace_path, "w");
    end
    load_vectors();

    repeat (5) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();

    case (scenario)
      // back to back, two passes, flush only after the last frame
      "replay": begin
        check_lag = 1'b1;
        streaming = 1'b1;
        for (int pass = 0; pass < 2; pass++)
          for (int f = 0; f < frame_count; f++)
            send_frame(f, pass == 1 && f == frame_count - 1);
        streaming = 1'b0;
        if (bubbles != 0)
          fail($sformatf("%0d bubbles while streaming", bubbles));
        idle(4 * GROUPS + 200);
      end

      // random gaps and flush after every frame
      "live": begin
        stall_percent = 30;
        for (int f = 0; f < frame_count; f++) begin
          send_frame(f, 1'b1);
          idle($urandom_range(0, 3 * GROUPS));
        end
        stall_percent = 0;
        send_frame(0, 1'b0);
        idle(10);
        send_frame(1 % frame_count, 1'b1);
        idle(4 * GROUPS + 200);
      end

      // frames cut off by a reset or an early start
      "cut": begin
        send_frame(0, 1'b0);
        send_frame(1 % frame_count, 1'b0, 1, 10);
        send_frame(1 % frame_count, 1'b0);
        send_frame(2 % frame_count, 1'b0, 6, 0, 1'b1);
        idle(3);
        pulse_reset(4);
        idle(20);
        stall_percent = 20;
        send_frame(0, 1'b0, 5, 1, 1'b1);
        stall_percent = 0;
        send_frame(1 % frame_count, 1'b1);
        idle(50);
        pulse_reset(3);
        send_frame(2 % frame_count, 1'b0);
        idle(40);
        pulse_reset(2);
        idle(4 * GROUPS + 200);
        send_frame(0, 1'b0, 2, 0);
        send_frame(1 % frame_count, 1'b1);
        idle(4 * GROUPS + 200);
      end

      default: fail({"unknown scenario ", scenario});
    endcase

    // every complete frame out in full, every cut frame silent or aborted
    aborted_expected = 0;
    for (int s = 0; s < sent_count; s++) begin
      if (!sent_cut[s] && !frame_done[s])
        fail($sformatf("frame %0d incomplete at the output", s));
      if (sent_cut[s] && frame_done[s])
        fail($sformatf("cut frame %0d completed", s));
      if (sent_cut[s] && frame_started[s] && !frame_aborted[s])
        fail($sformatf("cut frame %0d output without h_abort", s));
      if (sent_abort_due[s] && !frame_aborted[s])
        fail($sformatf("cut frame %0d: h_abort expected", s));
      if (sent_cut[s])
        aborted_expected++;
    end
    if (frames_in != 32'(sent_count) || frames_aborted != 16'(aborted_expected))
      fail($sformatf("counters %0d in, %0d aborted, expected %0d, %0d", frames_in,
                     frames_aborted, sent_count, aborted_expected));
    if (open_seq >= 0)
      fail($sformatf("frame %0d still open at the end", open_seq));

    if (trace_fd != 0)
      $fclose(trace_fd);
    $display("%0d outputs, %0d with h_sat", outputs, saturated_outputs);
    if (errors == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else
      $fatal(1);
  end

  initial begin
    repeat (300000) @(posedge clk);
    fail("time-out");
    $fatal(1);
  end

endmodule
