// Frames from a model case through line_core, every profile column compared with the model
module line_core_tb
  import kinabalu_pkg::*;
#(
  parameter int COLS = 128,
  parameter int ROWS = 16
);

`include "core_source.svh"

  localparam int LIST_WORDS = 21;

  logic              prof_valid;
  logic [10:0]       prof_column;
  logic [3:0][15:0]  prof_positions;
  logic [3:0][7:0]   prof_widths;
  logic              prof_format;
  logic              profile_format = 1'b1;
  logic              prof_first;
  logic              prof_last;
  frame_hdr_t        prof_hdr;
  core_stat_t        stat;

  line_core #(.COLS(COLS), .ROWS(ROWS)) dut (
    .clk, .rst_n, .test_enable(1'b0), .cfg, .profile_format,
    .in_valid, .in_data, .in_reset, .in_ready,
    .prof_valid, .prof_column, .prof_positions, .prof_widths, .prof_format, .prof_first, .prof_last,
    .prof_hdr, .stat,
    .h_valid(), .h_row(), .h_group(), .h_first(), .h_last(), .h_abort(), .h_rn(), .h_lam(), .h_ny(),
    .candidate(), .frame_dropped()
  );

  // expected profiles, and the lists behind them for locating a mismatch
  logic [67:0] profile_load [COLS];
  logic [63:0] profiles [MAX_FRAMES][COLS];
  logic [35:0] widths_load [COLS];
  logic [31:0] widths [MAX_FRAMES][COLS];
  logic [19:0] list_load [LIST_WORDS * COLS];
  logic [19:0] lists [MAX_FRAMES][LIST_WORDS * COLS];

  bit lists_present = 1'b1;

  task automatic load_expected();
    for (int f = 0; f < frames; f++) begin
      string name = $sformatf("%s/profile_%0d.hex", case_dir, f);
      string list_name = $sformatf("%s/lists_%0d.hex", case_dir, f);
      int fd = $fopen(name, "r");
      if (fd == 0) fail({"missing ", name});
      $fclose(fd);
      foreach (profile_load[i]) profile_load[i] = '1;
      $readmemh(name, profile_load);
      for (int c = 0; c < COLS; c++) begin
        if (profile_load[c][67:64] != 4'h0) fail({"short file ", name});
        profiles[f][c] = profile_load[c][63:0];
      end
      name = $sformatf("%s/widths_%0d.hex", case_dir, f);
      fd = $fopen(name, "r");
      if (fd == 0) fail({"missing ", name});
      $fclose(fd);
      foreach (widths_load[i]) widths_load[i] = '1;
      $readmemh(name, widths_load);
      for (int c = 0; c < COLS; c++) begin
        if (widths_load[c][35:32] != 4'h0) fail({"short file ", name});
        widths[f][c] = widths_load[c][31:0];
      end
      // top-level cases carry no lists, the stage is then not named
      fd = $fopen(list_name, "r");
      if (fd == 0) begin
        lists_present = 1'b0;
        continue;
      end
      $fclose(fd);
      foreach (list_load[i]) list_load[i] = '1;
      $readmemh(list_name, list_load);
      for (int i = 0; i < LIST_WORDS * COLS; i++) begin
        if (list_load[i][19:18] != 2'b00) fail({"short file ", list_name});
        lists[f][i] = list_load[i];
      end
    end
  endtask

  function automatic logic [15:0] expected_position(int f, int column, int rank);
    return profiles[f][column][63 - 16 * rank -: 16];
  endfunction

  function automatic logic [7:0] expected_width(int f, int column, int rank);
    return widths[f][column][31 - 8 * rank -: 8];
  endfunction

  // Positions equal as sets point at the ranking, otherwise at the lists or the solver.
  function automatic string mismatch_stage(int f, int column);
    int matched = 0;
    bit used [4] = '{default: 1'b0};
    for (int rank = 0; rank < 4; rank++)
      for (int k = 0; k < 4; k++)
        if (!used[k] && prof_positions[rank] == expected_position(f, column, k)) begin
          used[k] = 1'b1;
          matched++;
          break;
        end
    if (matched == 4) return "ranking";
    if (!lists_present) return "list or solver";
    return $sformatf("list or solver (list count %0d)", lists[f][LIST_WORDS * column]);
  endfunction

  // output checker
  int out_frame = 0;
  int out_column = 0;
  int since_last = 1 << 20;

  always @(negedge clk) begin
    if (since_last < (1 << 20)) since_last++;
    if (rst_n && prof_valid) begin
      if (out_frame >= frames) fail($sformatf("profile column %0d after the last frame", prof_column));
      if (since_last < 8) fail($sformatf("columns %0d clocks apart", since_last));
      since_last = 0;
      if (int'(prof_column) != out_column)
        fail($sformatf("frame %0d: column %0d, expected %0d", out_frame, prof_column, out_column));
      if (prof_first != (out_column == 0)) fail($sformatf("prof_first at column %0d", out_column));
      if (prof_last != (out_column == COLS - 1)) fail($sformatf("prof_last at column %0d", out_column));
      if (prof_first && prof_hdr != header_for(SEQ_FULL + out_frame))
        fail($sformatf("frame %0d: header %h, expected %h", out_frame, prof_hdr, header_for(SEQ_FULL + out_frame)));
      for (int rank = 0; rank < 4; rank++)
        if (prof_positions[rank] !== expected_position(out_frame, out_column, rank))
          fail($sformatf("frame %0d column %0d rank %0d: expected %04h %04h %04h %04h, got %04h %04h %04h %04h, stage %s",
                         out_frame, out_column, rank,
                         expected_position(out_frame, out_column, 0), expected_position(out_frame, out_column, 1),
                         expected_position(out_frame, out_column, 2), expected_position(out_frame, out_column, 3),
                         prof_positions[0], prof_positions[1], prof_positions[2], prof_positions[3],
                         mismatch_stage(out_frame, out_column)));
      for (int rank = 0; rank < 4; rank++)
        if (prof_widths[rank] !== expected_width(out_frame, out_column, rank))
          fail($sformatf("frame %0d column %0d rank %0d: widths expected %02h %02h %02h %02h, got %02h %02h %02h %02h",
                         out_frame, out_column, rank,
                         expected_width(out_frame, out_column, 0), expected_width(out_frame, out_column, 1),
                         expected_width(out_frame, out_column, 2), expected_width(out_frame, out_column, 3),
                         prof_widths[0], prof_widths[1], prof_widths[2], prof_widths[3]));
      if (prof_format !== profile_format)
        fail($sformatf("frame %0d column %0d: prof_format %b with PROFILE_FORMAT %b", out_frame, out_column,
                       prof_format, profile_format));
      if (out_column == COLS - 1) begin
        out_column = 0;
        out_frame++;
      end else begin
        out_column++;
      end
    end
  end

  int format_setting;

  initial begin
    int timeout;
    test_name = "line_core";
    load_case();
    test_name = test_label("line_core");
    load_expected();
    if ($value$plusargs("format=%d", format_setting)) profile_format = format_setting[0];

    // The solver takes 8 clocks a column, so frames shorter than that are spaced out;
    // back to back they would find both list banks busy and be dropped by design.
    frame_spacing = (8 * COLS + 128 > GROUPS) ? 8 * COLS + 128 - GROUPS : 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    fork
      run_source();
    join_none

    timeout = 4 * frames * (GROUPS + 4 * COLS) + 16 * COLS + 20000;
    for (int cycle = 0; cycle < timeout && !(source_done && out_frame == frames); cycle++) @(negedge clk);
    if (out_frame != frames)
      fail($sformatf("timeout: %0d of %0d profiles out, frame %0d at column %0d", out_frame, frames, out_frame, out_column));
    repeat (16 * COLS) @(negedge clk);

    if (bubbles != 0) fail($sformatf("in_ready low on %0d clocks with input waiting", bubbles));
    if (int'(stat.frames_aborted) != cut_frames)
      fail($sformatf("frames_aborted %0d, %0d frames cut off", stat.frames_aborted, cut_frames));
    if (int'(stat.frames_in) != frames + cut_frames)
      fail($sformatf("frames_in %0d, %0d frames sent", stat.frames_in, frames + cut_frames));
    if (stat.widths_off != ({cfg.g0, cfg.g1, cfg.g2} != {CORE_CFG_RESET.g0, CORE_CFG_RESET.g1, CORE_CFG_RESET.g2}))
      fail($sformatf("widths_off %b with these kernels", stat.widths_off));
    if (int'(stat.profiles_out) != frames)
      fail($sformatf("profiles_out %0d, %0d expected", stat.profiles_out, frames));
    $display("%0d frames, %0d cut off, profiles_dropped %0d", frames, cut_frames, stat.profiles_dropped);
    $display("PASS %s", test_name);
    $finish;
  end

endmodule
