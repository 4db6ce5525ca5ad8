// Self-checking testbench for the peak lanes, bank control and solver
`timescale 1ns/1ps
module core_back_tb;
  import kinabalu_pkg::*;
  import peak_list_pkg::*;

  parameter int COLS = 128;
  parameter int ROWS = 8;
  localparam int GROUPS = COLS / 4;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  core_cfg_t  cfg;
  logic       h_valid = 1'b0;
  logic [6:0] h_row = '0;
  logic [8:0] h_group = '0;
  logic       h_first = 1'b0;
  logic       h_last = 1'b0;
  logic       h_abort = 1'b0;
  frame_hdr_t h_hdr = '0;
  logic [3:0][17:0] h_rn = '0;
  logic [3:0][17:0] h_lam = '0;
  logic [3:0][16:0] h_ny = '0;
  logic [3:0]       h_sat = '0;
  logic             widths_on;
  logic             profile_format = 1'b1;

  logic             prof_valid;
  logic [10:0]      prof_column;
  logic [3:0][15:0] prof_positions;
  logic [3:0][7:0]  prof_widths;
  logic             prof_format;
  logic             prof_first;
  logic             prof_last;
  frame_hdr_t       prof_hdr;
  logic             frame_dropped;

  core_back #(.COLS(COLS), .ROWS(ROWS)) u_dut (
    .clk, .rst_n, .test_enable(1'b0), .cfg, .widths_on, .profile_format,
    .h_valid, .h_row, .h_group, .h_first, .h_last, .h_hdr, .h_abort,
    .h_rn, .h_lam, .h_ny, .h_sat,
    .prof_valid, .prof_column, .prof_positions, .prof_widths, .prof_format, .prof_first, .prof_last,
    .prof_hdr, .frame_dropped, .candidate()
  );

  // widths are measured only with the reset kernels, as line_core decides
  assign widths_on = {cfg.g0, cfg.g1, cfg.g2} == {CORE_CFG_RESET.g0, CORE_CFG_RESET.g1, CORE_CFG_RESET.g2};

`include "width_reference.svh"

  // failure bookkeeping
  int    errors = 0;
  string test_name = "core_back";

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // frame data
  int frame_rn  [ROWS][COLS];
  int frame_lam [ROWS][COLS];
  int frame_ny  [ROWS][COLS];
  bit frame_sat [ROWS][COLS];

  function automatic int sext(longint value, int bits);
    longint masked = value & ((64'sd1 <<< bits) - 1);
    return int'(masked >= (64'sd1 <<< (bits - 1)) ? masked - (64'sd1 <<< bits) : masked);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  // Most pixels are shaped to pass or nearly pass the candidate test, a few sit
  // at the format limits, and the rest are plain random.
  task automatic random_frame(int density);
    int kind;
    int magnitude;
    for (int r = 0; r < ROWS; r++)
      for (int c = 0; c < COLS; c++) begin
        kind = pick(0, 99);
        if (kind < density) begin
          frame_lam[r][c] = (pick(0, 3) == 0) ? -pick(60, 200) * 16 : -pick(40, 20000);
          frame_ny[r][c]  = (pick(0, 1) ? 1 : -1) * pick(6000, 65535);
          magnitude = int'((longint'(-frame_lam[r][c]) * longint'(frame_ny[r][c] < 0 ? -frame_ny[r][c] : frame_ny[r][c])) >>> 15);
          frame_rn[r][c]  = pick(-magnitude, magnitude);
        end else if (kind < density + 4) begin
          frame_lam[r][c] = pick(0, 1) ? -131072 : pick(-131072, -100000);
          frame_ny[r][c]  = pick(0, 1) ? -65536 : 65535;
          frame_rn[r][c]  = pick(0, 1) ? -131072 : pick(-3, 3);
        end else begin
          frame_lam[r][c] = pick(-131072, 131071);
          frame_ny[r][c]  = pick(-65536, 65535);
          frame_rn[r][c]  = pick(-131072, 131071);
        end
        frame_sat[r][c] = pick(0, 99) < 3;
      end

    // Some columns hold a Gaussian section, so that widths are measured.
    for (int c = 0; c < COLS; c++)
      if (pick(0, 99) < 30)
        section_column(c);
  endtask

  task automatic section_column(int c);
    real centre = real'(pick(-20, 20 * ROWS + 20)) / 20.0;
    real sigma = real'(pick(120, 400)) / 100.0;
    real amplitude = real'(pick(200, 8000));
    int  ny = (pick(0, 1) ? 1 : -1) * pick(8192, 32768);
    real distance;
    for (int r = 0; r < ROWS; r++) begin
      distance = real'(r) - centre;
      frame_lam[r][c] = -int'(amplitude * (1.0 - distance * distance / (sigma * sigma))
                              * $exp(-distance * distance / (2.0 * sigma * sigma)));
      frame_ny[r][c] = ny;
      frame_rn[r][c] = int'(real'(longint'(frame_lam[r][c]) * ny) / 32768.0 * distance * 0.9) + pick(-3, 3);
    end
  endtask

  // reference lists
  typedef struct {
    int row;
    int strength;
    int rn;
    int pn;
    int width;
  } entry_t;

  entry_t ref_list  [COLS][4];
  int     ref_count [COLS];

  function automatic void list_insert(int c, entry_t e);
    int position = 0;
    while (position < ref_count[c] && ref_list[c][position].strength >= e.strength)
      position++;
    if (position >= 4)
      return;
    for (int i = 3; i > position; i--)
      ref_list[c][i] = ref_list[c][i-1];
    ref_list[c][position] = e;
    if (ref_count[c] < 4)
      ref_count[c]++;
  endfunction

  // |ny| of -65536 does not fit the 16-bit field and is taken as 65535
  function automatic void take_samples(int r, int c, int last_lam, bit last_sat, output int held_above,
                                       output int held_ny, output bit held_sat);
    held_above = last_lam;
    held_ny = frame_ny[r][c] < 0 ? -frame_ny[r][c] : frame_ny[r][c];
    held_ny = held_ny > 65535 ? 65535 : held_ny;
    held_sat = frame_sat[r][c] || last_sat;
  endfunction

  function automatic void reference_lists();
    longint product;
    longint scaled;
    int     negated;
    bit     candidate;
    bit     pending_valid;
    entry_t pending;
    entry_t fresh;
    int     held_above, held_ny, last_lam;
    bit     held_sat, last_sat;
    for (int c = 0; c < COLS; c++) begin
      ref_count[c] = 0;
      pending_valid = 0;
      last_lam = 0;
      last_sat = 0;
      for (int r = 0; r < ROWS; r++) begin
        // an entry of the row above takes this row as its row below
        if (pending_valid && pending.row == r - 1)
          pending.width = width_code(ROWS, pending.row, pending.strength, pending.rn, pending.pn, held_above,
                                     frame_lam[r][c], held_ny, held_sat || frame_sat[r][c], widths_on);
        product = longint'(frame_lam[r][c]) * longint'(frame_ny[r][c]);
        candidate = frame_lam[r][c] <= -int'(cfg.thresh)
                 && (frame_ny[r][c] < 0 ? -frame_ny[r][c] : frame_ny[r][c]) >= int'(cfg.nymin)
                 && (longint'(frame_rn[r][c] < 0 ? -frame_rn[r][c] : frame_rn[r][c]) <<< 17)
                    <= 3 * (product < 0 ? -product : product);
        negated = -frame_lam[r][c];
        scaled = product >>> 15;
        fresh.row = r;
        fresh.strength = negated < 0 ? 0 : (negated > 65535 ? 65535 : negated);
        fresh.rn = frame_rn[r][c];
        fresh.pn = int'(scaled > 131071 ? 131071 : (scaled < -131072 ? -131072 : scaled));
        fresh.width = 0;
        if (candidate && pending_valid) begin
          if (fresh.strength > pending.strength) begin
            pending = fresh;
            take_samples(r, c, last_lam, last_sat, held_above, held_ny, held_sat);
          end
        end else if (!candidate && pending_valid) begin
          list_insert(c, pending);
          pending_valid = 0;
        end else if (candidate) begin
          pending = fresh;
          pending_valid = 1;
          take_samples(r, c, last_lam, last_sat, held_above, held_ny, held_sat);
        end
        last_lam = frame_lam[r][c];
        last_sat = frame_sat[r][c];
        if (r == ROWS - 1 && pending_valid) begin
          list_insert(c, pending);
          pending_valid = 0;
        end
      end
    end
  endfunction

  // reference solver and ranking
  int yprev [COLS];
  int expect_positions [$][COLS][4];
  int expect_widths [$][COLS][4];
  frame_hdr_t expect_hdr [$];
  entry_t expect_lists [$][COLS][4];
  int expect_counts [$][COLS];

  function automatic int trunc_div(longint numerator, longint denominator);
    longint magnitude = (numerator < 0 ? -numerator : numerator) / (denominator < 0 ? -denominator : denominator);
    return int'(((numerator < 0) != (denominator < 0)) ? -magnitude : magnitude);
  endfunction

  function automatic void reference_profile(frame_hdr_t hdr);
    int positions [COLS][4];
    int widths [COLS][4];
    int y [4];
    int score [4];
    int order [4];
    int offset;
    int distance;
    int swap;
    for (int c = 0; c < COLS; c++) begin
      for (int k = 0; k < ref_count[c]; k++) begin
        if (ref_list[c][k].pn == 0)
          offset = 0;
        else
          offset = trunc_div(-longint'(ref_list[c][k].rn) * 256, longint'(ref_list[c][k].pn));
        offset = offset > 192 ? 192 : (offset < -192 ? -192 : offset);
        y[k] = ref_list[c][k].row * 256 + offset;
        if (yprev[c] == -32768) begin
          score[k] = ref_list[c][k].strength;
        end else begin
          distance = y[k] - yprev[c];
          distance = distance < 0 ? -distance : distance;
          distance = distance > 65535 ? 65535 : distance;
          score[k] = ref_list[c][k].strength - ((int'(cfg.rank_weight) * distance) >>> 8);
        end
        order[k] = k;
      end
      // insertion sort is stable
      for (int i = 1; i < ref_count[c]; i++)
        for (int j = i; j > 0 && score[order[j-1]] < score[order[j]]; j--) begin
          swap = order[j];
          order[j] = order[j-1];
          order[j-1] = swap;
        end
      for (int k = 0; k < 4; k++) begin
        positions[c][k] = k < ref_count[c] ? y[order[k]] : -32768;
        widths[c][k] = k < ref_count[c] ? ref_list[c][order[k]].width : 0;
      end
      yprev[c] = positions[c][0];
    end
    expect_positions.push_back(positions);
    expect_widths.push_back(widths);
    expect_hdr.push_back(hdr);
    expect_lists.push_back(ref_list);
    expect_counts.push_back(ref_count);
  endfunction

  // model vectors
  string case_dir = "";
  int    model_mismatches = 0;

  function automatic int open_vector(string name);
    int fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0)
      $fatal(1, "FAIL %s: cannot open %s/%s", test_name, case_dir, name);
    return fd;
  endfunction

  // skips comment lines, returns 0 at the end of the file
  function automatic int next_line(int fd, output string line);
    while ($fgets(line, fd) != 0)
      if (line.len() > 1 && line.substr(0, 1) != "//")
        return 1;
    return 0;
  endfunction

  task automatic load_config();
    int    fd = open_vector("cfg.hex");
    string line;
    void'(next_line(fd, line));
    void'($sscanf(line, "%h", cfg));
    $fclose(fd);
  endtask

  task automatic load_hessian(int index);
    int    fd = open_vector($sformatf("hessian_%0d.hex", index));
    string line;
    int    rn, lam, ny, flag;
    for (int r = 0; r < ROWS; r++)
      for (int c = 0; c < COLS; c++) begin
        if (!next_line(fd, line))
          $fatal(1, "FAIL %s: hessian_%0d.hex is short", test_name, index);
        if ($sscanf(line, "%h %h %h %h", rn, lam, ny, flag) != 4 || flag > 1)
          $fatal(1, "FAIL %s: hessian_%0d.hex line without rn lam ny sat: %s", test_name, index, line);
        frame_rn[r][c]  = sext(rn, 18);
        frame_lam[r][c] = sext(lam, 18);
        frame_ny[r][c]  = sext(ny, 17);
        frame_sat[r][c] = flag[0];
      end
    $fclose(fd);
  endtask

  // Replaces the reference lists and profile with the model's, counting differences.
  function automatic void load_expected(int index);
    int     fd;
    string  line;
    int     count;
    int     field [20];
    longint word;
    int     last = expect_positions.size() - 1;

    fd = open_vector($sformatf("lists_%0d.hex", index));
    for (int c = 0; c < COLS; c++) begin
      void'(next_line(fd, line));
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", count,
                  field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8],
                  field[9], field[10], field[11], field[12], field[13], field[14], field[15], field[16],
                  field[17], field[18], field[19]) != 21)
        $fatal(1, "FAIL %s: lists_%0d.hex line without five fields an entry: %s", test_name, index, line);
      if (count != expect_counts[last][c])
        model_mismatches++;
      expect_counts[last][c] = count;
      for (int k = 0; k < 4; k++) begin
        entry_t e;
        e.row = field[5*k];
        e.strength = field[5*k+1];
        e.rn = sext(field[5*k+2], 18);
        e.pn = sext(field[5*k+3], 18);
        e.width = field[5*k+4];
        if (k < count && e != expect_lists[last][c][k])
          model_mismatches++;
        expect_lists[last][c][k] = e;
      end
    end
    $fclose(fd);

    fd = open_vector($sformatf("profile_%0d.hex", index));
    for (int c = 0; c < COLS; c++) begin
      void'(next_line(fd, line));
      void'($sscanf(line, "%h", word));
      for (int k = 0; k < 4; k++) begin
        if (sext(word >> (48 - 16 * k), 16) != expect_positions[last][c][k])
          model_mismatches++;
        expect_positions[last][c][k] = sext(word >> (48 - 16 * k), 16);
      end
    end
    $fclose(fd);

    fd = open_vector($sformatf("widths_%0d.hex", index));
    for (int c = 0; c < COLS; c++) begin
      if (!next_line(fd, line) || $sscanf(line, "%h", word) != 1)
        $fatal(1, "FAIL %s: widths_%0d.hex is short", test_name, index);
      for (int k = 0; k < 4; k++) begin
        if (int'((word >> (24 - 8 * k)) & 255) != expect_widths[last][c][k])
          model_mismatches++;
        expect_widths[last][c][k] = int'((word >> (24 - 8 * k)) & 255);
      end
    end
    $fclose(fd);
  endfunction

  // driver, one time unit after the edge so that gated clocks never race the inputs
  int gap_percent = 10;
  int frames_sent = 0;

  // a cut-off frame ends by h_abort, or by a core reset when cut_by_reset is set
  bit cut_by_reset = 1'b0;

  task automatic drive_frame(frame_hdr_t hdr, int abort_row);
    for (int r = 0; r < ROWS; r++)
      for (int g = 0; g < GROUPS; g++) begin
        if (abort_row >= 0 && r == abort_row && g == GROUPS / 2) begin
          @(posedge clk) #1;
          h_valid <= 1'b0;
          if (cut_by_reset) begin
            core_reset();
            return;
          end
          h_abort <= 1'b1;
          @(posedge clk) #1;
          h_abort <= 1'b0;
          return;
        end
        while (pick(0, 99) < gap_percent) begin
          @(posedge clk) #1;
          h_valid <= 1'b0;
        end
        @(posedge clk) #1;
        h_valid <= 1'b1;
        h_row   <= 7'(r);
        h_group <= 9'(g);
        h_first <= r == 0 && g == 0;
        h_last  <= r == ROWS - 1 && g == GROUPS - 1;
        h_hdr   <= (r == 0 && g == 0) ? hdr : frame_hdr_t'($urandom);
        for (int j = 0; j < 4; j++) begin
          h_rn[j]  <= 18'(frame_rn[r][4*g+j]);
          h_lam[j] <= 18'(frame_lam[r][4*g+j]);
          h_ny[j]  <= 17'(frame_ny[r][4*g+j]);
          h_sat[j] <= frame_sat[r][4*g+j];
        end
      end
    @(posedge clk) #1;
    h_valid <= 1'b0;
    h_first <= 1'b0;
    h_last  <= 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // A reset clears yprev, and the profile format is taken afresh.
  task automatic core_reset();
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    #1;
    for (int c = 0; c < COLS; c++)
      yprev[c] = -32768;
    expect_format.delete();
    expect_format.push_back(profile_format);
    flipping = 1'b0;
    rst_n <= 1'b1;
    @(posedge clk) #1;
  endtask

  // One frame, checked unless the bank control drops it at its start.
  frame_hdr_t current_hdr;
  int         current_abort;
  int         dropped_seen = 0;
  bit         start_seen = 0;

  int current_vector = -1;

  task automatic send_frame(int density, int abort_row);
    current_hdr = frame_hdr_t'({$urandom, $urandom});
    current_hdr.seq = 32'(frames_sent);
    current_abort = abort_row;
    frames_sent++;
    if (current_vector >= 0)
      load_hessian(current_vector);
    else
      random_frame(density);
    drive_frame(current_hdr, abort_row);
  endtask

  always @(posedge clk) begin
    if (start_seen) begin
      start_seen = 0;
      if (frame_dropped)
        dropped_seen++;
      else if (current_abort < 0) begin
        reference_lists();
        reference_profile(current_hdr);
        if (current_vector >= 0)
          load_expected(current_vector);
      end
    end
    if (rst_n && h_valid && h_first)
      start_seen = 1;
  end

  // The solver needs 8 clocks a column, so short frames are spaced out.
  function automatic int spacing();
    int busy = 8 * COLS + 64 - ROWS * GROUPS;
    return busy > 0 ? busy : 0;
  endfunction

  // The format may change at any time, and each profile keeps the value it had
  // when the solver started it. The testbench flips it in the first half of a
  // profile and sets the next profile's value from the middle on.
  bit expect_format [$];
  bit next_format = 1'b1;
  bit flipping = 1'b0;
  bit flip_enable = 1'b1;

  always @(posedge clk) begin
    #1;
    if (rst_n && prof_valid && prof_first) begin
      next_format = 1'($urandom);
      expect_format.push_back(next_format);
      flipping = flip_enable;
    end
    if (flipping && prof_column >= 11'(COLS / 2)) begin
      flipping = 1'b0;
      profile_format = next_format;
    end else if (flipping)
      profile_format = 1'($urandom);
  end

  // profile checker
  int     profiles_seen = 0;
  int     widths_measured = 0;
  int     column_next = 0;
  longint last_valid_cycle = -100;
  longint cycle = 0;
  int     dump_file = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk)
    if (rst_n && prof_valid) begin
      if (dump_file != 0)
        $fdisplay(dump_file, "%0d %0d %h %h %b %b %b %h", cycle, prof_column, prof_positions, prof_widths,
                  prof_format, prof_first, prof_last, prof_first ? prof_hdr : '0);
      if (cycle - last_valid_cycle < 8)
        fail($sformatf("prof_valid %0d clocks after the previous one", cycle - last_valid_cycle));
      last_valid_cycle = cycle;
      if (expect_positions.size() == 0) begin
        fail("profile column without an expected frame");
      end else begin
        if (int'(prof_column) != column_next)
          fail($sformatf("column %0d, expected %0d", prof_column, column_next));
        if (prof_first != (column_next == 0) || prof_last != (column_next == COLS - 1))
          fail($sformatf("first/last flags wrong at column %0d", column_next));
        if (prof_first && prof_hdr != expect_hdr[0])
          fail($sformatf("header %h, expected %h", prof_hdr, expect_hdr[0]));
        for (int k = 0; k < 4; k++)
          if (prof_positions[k] != 16'(expect_positions[0][column_next][k]))
            fail($sformatf("frame %0d column %0d rank %0d: %h, expected %h", expect_hdr[0].seq,
                           column_next, k, prof_positions[k], 16'(expect_positions[0][column_next][k])));
        for (int k = 0; k < 4; k++)
          if (prof_widths[k] != 0)
            widths_measured++;
        for (int k = 0; k < 4; k++)
          if (prof_widths[k] != 8'(expect_widths[0][column_next][k]))
            fail($sformatf("frame %0d column %0d rank %0d: width %0d, expected %0d", expect_hdr[0].seq,
                           column_next, k, prof_widths[k], expect_widths[0][column_next][k]));
        if (expect_format.size() == 0 || prof_format != expect_format[0])
          fail($sformatf("frame %0d column %0d: prof_format %b, expected %s", expect_hdr[0].seq, column_next,
                         prof_format, expect_format.size() == 0 ? "none" : $sformatf("%b", expect_format[0])));
        column_next++;
        if (column_next == COLS) begin
          column_next = 0;
          profiles_seen++;
          void'(expect_positions.pop_front());
          void'(expect_widths.pop_front());
          void'(expect_hdr.pop_front());
          if (expect_format.size() != 0)
            void'(expect_format.pop_front());
        end
      end
    end

  // list checker at the solver's select stage
  int lists_checked = 0;

  always @(posedge u_dut.div_clk)
    if (rst_n && u_dut.div_en && u_dut.u_solve.select_valid && u_dut.u_solve.select_slot == 2'd0) begin
      automatic int c = int'(u_dut.u_solve.select_column);
      automatic peak_list_t seen = u_dut.u_solve.select_list;
      if (expect_lists.size() == 0) begin
        fail("solver read a list without an expected frame");
      end else begin
        if (int'(seen.count) != expect_counts[0][c])
          fail($sformatf("column %0d list count %0d, expected %0d", c, seen.count, expect_counts[0][c]));
        for (int k = 0; k < expect_counts[0][c] && k < 4; k++)
          if (seen.entry[k] != {7'(expect_lists[0][c][k].row), 16'(expect_lists[0][c][k].strength),
                                18'(expect_lists[0][c][k].rn), 18'(expect_lists[0][c][k].pn),
                                8'(expect_lists[0][c][k].width)})
            fail($sformatf("column %0d entry %0d: row %0d strength %0d rn %0d pn %0d width %0d, expected %0d %0d %0d %0d %0d",
                           c, k, seen.entry[k].row, seen.entry[k].strength, seen.entry[k].rn, seen.entry[k].pn,
                           seen.entry[k].width, expect_lists[0][c][k].row, expect_lists[0][c][k].strength,
                           expect_lists[0][c][k].rn, expect_lists[0][c][k].pn, expect_lists[0][c][k].width));
        lists_checked++;
        if (c == COLS - 1) begin
          void'(expect_lists.pop_front());
          void'(expect_counts.pop_front());
        end
      end
    end

  // scenarios
  initial begin
    string dump_name;
    int    seed = 1;
    int    frames = 6;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($urandom(seed));
    if ($value$plusargs("dump=%s", dump_name))
      dump_file = $fopen(dump_name, "w");

    cfg = CORE_CFG_RESET;
    for (int c = 0; c < COLS; c++)
      yprev[c] = -32768;
    load_width_tables();

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    expect_format.push_back(profile_format);

    // model vectors, frames in order from reset, one of them cut off if the case says so
    if ($value$plusargs("case=%s", case_dir)) begin
      int    cut_frame = -1;
      int    cut_row = 0;
      string cut_kind = "abort";
      void'($value$plusargs("cut_frame=%d", cut_frame));
      void'($value$plusargs("cut_row=%d", cut_row));
      void'($value$plusargs("cut_kind=%s", cut_kind));
      test_name = {"core_back ", case_dir};
      load_config();
      for (int f = 0; f < frames; f++) begin
        current_vector = f;
        if (f == cut_frame) begin
          wait (expect_positions.size() == 0);
          idle(8);
          cut_by_reset = cut_kind == "reset";
          send_frame(0, cut_row);
          cut_by_reset = 1'b0;
          idle(20);
        end else begin
          send_frame(0, -1);
          idle(spacing());
        end
      end
      idle(8 * COLS + 200);
      if (expect_positions.size() != 0)
        fail($sformatf("%0d profiles missing", expect_positions.size()));
      $display("profiles %0d, lists %0d, widths measured %0d, testbench reference differs from the model in %0d values",
               profiles_seen, lists_checked, widths_measured, model_mismatches);
      if (errors == 0)
        $display("PASS %s", test_name);
      else
        $display("FAIL %s: %0d mismatches", test_name, errors);
      $finish;
    end

    // spaced frames with gaps in h_valid
    for (int f = 0; f < frames; f++) begin
      send_frame(45, -1);
      idle(spacing());
    end

    // cut-off frame leaves no profile and no history
    send_frame(45, ROWS / 2);
    idle(20);
    send_frame(45, -1);
    idle(spacing());

    // core reset while entries are pending
    wait (expect_positions.size() == 0);
    idle(8);
    cut_by_reset = 1'b1;
    send_frame(45, ROWS / 2 + 1);
    cut_by_reset = 1'b0;
    idle(20);
    send_frame(45, -1);
    idle(spacing());

    // a kernel off its reset value turns the widths off
    wait (expect_positions.size() == 0);
    cfg.g1[2] = cfg.g1[2] + 18'd1;
    send_frame(45, -1);
    idle(spacing());
    wait (expect_positions.size() == 0);
    cfg = CORE_CFG_RESET;

    // unusual configuration, no gaps
    wait (expect_positions.size() == 0);
    cfg.thresh = 16'd0;
    cfg.nymin = 16'd0;
    cfg.rank_weight = 8'd255;
    gap_percent = 0;
    send_frame(60, -1);
    idle(spacing());
    send_frame(30, -1);
    idle(spacing());
    wait (expect_positions.size() == 0);
    cfg = CORE_CFG_RESET;
    gap_percent = 10;

    // back-to-back frames overrun the solver on short frames
    for (int f = 0; f < 4; f++)
      send_frame(45, -1);
    idle(2 * spacing() + 8 * COLS + 200);

    if (expect_positions.size() != 0)
      fail($sformatf("%0d profiles missing", expect_positions.size()));
    if (spacing() > 0 && dropped_seen == 0)
      fail("back-to-back short frames did not drop a frame");
    if (profiles_seen == 0)
      fail("no profile seen");

    if (dump_file != 0)
      $fclose(dump_file);
    $display("profiles %0d, lists %0d, dropped %0d, widths measured %0d", profiles_seen, lists_checked,
             dropped_seen, widths_measured);
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL %s: timeout", test_name);
    $fatal(1);
  end

endmodule
