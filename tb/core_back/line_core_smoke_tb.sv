// line_core on the model's frames, profiles compared with the model bit for bit
`timescale 1ns/1ps
module line_core_smoke_tb;
  import kinabalu_pkg::*;

  parameter int COLS = 128;
  parameter int ROWS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  core_cfg_t        cfg = CORE_CFG_RESET;
  logic             in_valid = 1'b0;
  core_group_t      in_data = '0;
  logic             in_ready;
  logic             prof_valid;
  logic [10:0]      prof_column;
  logic [3:0][15:0] prof_positions;
  logic [3:0][7:0]  prof_widths;
  logic             prof_format;
  logic             prof_first;
  logic             prof_last;
  frame_hdr_t       prof_hdr;
  core_stat_t       stat;

  line_core #(.COLS(COLS), .ROWS(ROWS)) u_dut (
    .clk, .rst_n, .test_enable(1'b0), .cfg, .profile_format(1'b1),
    .in_valid, .in_data, .in_reset(1'b0), .in_ready,
    .prof_valid, .prof_column, .prof_positions, .prof_widths, .prof_format, .prof_first, .prof_last,
    .prof_hdr, .stat,
    .h_valid(), .h_row(), .h_group(), .h_first(), .h_last(), .h_abort(), .h_rn(), .h_lam(), .h_ny(),
    .candidate(), .frame_dropped()
  );

  string test_name = "line_core_smoke";
  string case_dir = "tests/cases/core_reflect";
  int    errors = 0;
  int    frames = 3;
  int    dump_file = 0;

  // whole case in memory
  int            pixels [$];
  logic [63:0]   expected [$];
  logic [31:0]   expected_widths [$];

  function automatic int read_vector(string name, ref logic [63:0] values [$]);
    int          fd = $fopen({case_dir, "/", name}, "r");
    string       line;
    logic [63:0] value;
    if (fd == 0)
      $fatal(1, "FAIL %s: cannot open %s/%s", test_name, case_dir, name);
    while ($fgets(line, fd) != 0)
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        void'($sscanf(line, "%h", value));
        values.push_back(value);
      end
    $fclose(fd);
    return values.size();
  endfunction

  // profile checker
  int     column_next = 0;
  int     profiles_seen = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk)
    if (rst_n && prof_valid) begin
      if (dump_file != 0)
        $fdisplay(dump_file, "%0d %0d %h %h %b %b %b %h", cycle, prof_column, prof_positions, prof_widths,
                  prof_format, prof_first, prof_last, prof_hdr);
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR: unexpected profile column %0d", prof_column);
      end else begin
        if (prof_positions != expected[0] || int'(prof_column) != column_next) begin
          errors++;
          if (errors < 10)
            $display("ERROR: profile %0d column %0d: %h, expected %h", profiles_seen, prof_column,
                     prof_positions, expected[0]);
        end
        if (prof_widths != expected_widths[0] || prof_format !== 1'b1) begin
          errors++;
          if (errors < 10)
            $display("ERROR: profile %0d column %0d: widths %h format %b, expected %h 1", profiles_seen,
                     prof_column, prof_widths, prof_format, expected_widths[0]);
        end
        if (prof_first && prof_hdr.seq != 32'(profiles_seen)) begin
          errors++;
          $display("ERROR: profile %0d header seq %0d", profiles_seen, prof_hdr.seq);
        end
        void'(expected.pop_front());
        void'(expected_widths.pop_front());
        column_next++;
        if (column_next == COLS) begin
          column_next = 0;
          profiles_seen++;
        end
      end
    end

  initial begin
    string       dump_name;
    string       line;
    int          fd;
    logic [63:0] raw [$];
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("frames=%d", frames));
    if ($value$plusargs("dump=%s", dump_name))
      dump_file = $fopen(dump_name, "w");

    fd = $fopen({case_dir, "/cfg.hex"}, "r");
    if (fd == 0)
      $fatal(1, "FAIL %s: cannot open %s/cfg.hex", test_name, case_dir);
    while ($fgets(line, fd) != 0)
      if (line.len() > 1 && line.substr(0, 1) != "//")
        void'($sscanf(line, "%h", cfg));
    $fclose(fd);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int f = 0; f < frames; f++) begin
      raw.delete();
      void'(read_vector($sformatf("profile_%0d.hex", f), raw));
      // rank 0 leftmost in the file, prof_positions[0] in the low bits
      foreach (raw[i]) expected.push_back({raw[i][15:0], raw[i][31:16], raw[i][47:32], raw[i][63:48]});
      raw.delete();
      if (read_vector($sformatf("widths_%0d.hex", f), raw) != COLS)
        $fatal(1, "FAIL %s: widths_%0d.hex has the wrong size", test_name, f);
      foreach (raw[i]) expected_widths.push_back({raw[i][7:0], raw[i][15:8], raw[i][23:16], raw[i][31:24]});
      raw.delete();
      if (read_vector($sformatf("frame_%0d.hex", f), raw) != ROWS * COLS)
        $fatal(1, "FAIL %s: frame_%0d.hex has the wrong size", test_name, f);

      // Every eof carries flush, and frames are spaced so the solver keeps up.
      for (int g = 0; g < ROWS * COLS / 4; g++) begin
        @(posedge clk) #1;
        in_valid <= 1'b1;
        in_data.hdr   <= '{seq: 32'(f), gaps: 16'(f), mode: 2'd1, slot: 9'(f), flags: 5'(f)};
        in_data.sof   <= g == 0;
        in_data.eof   <= g == ROWS * COLS / 4 - 1;
        in_data.flush <= g == ROWS * COLS / 4 - 1;
        for (int j = 0; j < 4; j++)
          in_data.pixels[10*j +: 10] <= 10'(raw[4*g+j]);
        @(negedge clk);
        while (!in_ready) @(negedge clk);
      end
      @(posedge clk) #1;
      in_valid <= 1'b0;
      repeat (8 * COLS + 400) @(posedge clk);
    end

    repeat (2000) @(posedge clk);
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR: %0d profile columns missing", expected.size());
    end
    if (stat.widths_off != ({cfg.g0, cfg.g1, cfg.g2} != {CORE_CFG_RESET.g0, CORE_CFG_RESET.g1, CORE_CFG_RESET.g2})) begin
      errors++;
      $display("ERROR: stat widths_off %b with these kernels", stat.widths_off);
    end
    if (stat.profiles_out != 32'(frames) || stat.frames_in != 32'(frames)) begin
      errors++;
      $display("ERROR: stat frames_in %0d, profiles_out %0d", stat.frames_in, stat.profiles_out);
    end
    if (dump_file != 0)
      $fclose(dump_file);
    if (errors == 0)
      $display("PASS %s %s", test_name, case_dir);
    else
      $display("FAIL %s %s: %0d mismatches", test_name, case_dir, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL %s: timeout", test_name);
    $fatal(1);
  end

endmodule
