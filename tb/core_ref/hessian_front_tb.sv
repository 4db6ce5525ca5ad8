// Frames from a model case through hessian_front, every output compared with the model
module hessian_front_tb
  import kinabalu_pkg::*;
#(
  parameter int COLS = 128,
  parameter int ROWS = 16
);

`include "core_source.svh"

  logic                  h_valid;
  logic [6:0]            h_row;
  logic [8:0]            h_group;
  logic                  h_first;
  logic                  h_last;
  frame_hdr_t            h_hdr;
  logic                  h_abort;
  logic [3:0][17:0]      h_rn;
  logic [3:0][17:0]      h_lam;
  logic [3:0][16:0]      h_ny;
  logic [3:0]            h_sat;
  logic [31:0]           frames_in;
  logic [15:0]           frames_aborted;

  hessian_front #(.COLS(COLS), .ROWS(ROWS)) dut (
    .clk, .rst_n, .test_enable(1'b0), .cfg,
    .in_valid, .in_data, .in_reset, .in_ready,
    .h_valid, .h_row, .h_group, .h_first, .h_last, .h_hdr, .h_abort,
    .h_rn, .h_lam, .h_ny, .h_sat, .frames_in, .frames_aborted
  );

  // expected rn, lam, ny, sat per pixel
  localparam int FIELDS = 4;

  logic [19:0] hessian_load [FIELDS * PIXELS];
  logic [19:0] hessian [MAX_FRAMES][FIELDS * PIXELS];

  task automatic load_expected();
    for (int f = 0; f < frames; f++) begin
      string name = $sformatf("%s/hessian_%0d.hex", case_dir, f);
      int fd = $fopen(name, "r");
      if (fd == 0) fail({"missing ", name});
      $fclose(fd);
      foreach (hessian_load[i]) hessian_load[i] = '1;
      $readmemh(name, hessian_load);
      for (int i = 0; i < FIELDS * PIXELS; i++) begin
        if (hessian_load[i][19:18] != 2'b00) fail({"short file ", name});
        if (i % FIELDS == 3 && hessian_load[i] > 20'd1) fail({"sat field out of range in ", name});
        hessian[f][i] = hessian_load[i];
      end
    end
  endtask

  // output checker
  int  out_frame = -1;
  int  out_row = 0;
  int  out_group = 0;
  bit  out_open = 1'b0;
  bit  out_cut = 1'b0;
  int  next_full = 0;
  int  frames_done = 0;
  int  aborts_seen = 0;

  function automatic string field_report(int f, int pixel, int j);
    return $sformatf("rn %05h/%05h lam %05h/%05h ny %05h/%05h sat %0d/%0d (expected/got)",
                     hessian[f][FIELDS*pixel][17:0], h_rn[j], hessian[f][FIELDS*pixel+1][17:0], h_lam[j],
                     hessian[f][FIELDS*pixel+2][16:0], h_ny[j], hessian[f][FIELDS*pixel+3][0], h_sat[j]);
  endfunction

  int seq;
  int pixel;

  // +errors=N lists up to N differing pixels before failing on the first
  int errors = 0;
  int error_limit = 1;
  string first_error;

  task automatic mismatch(string text);
    if (errors == 0) first_error = text;
    errors++;
    if (error_limit > 1) $display("MISMATCH %s", text);
    if (errors >= error_limit) fail(first_error);
  endtask

  always @(negedge clk) begin
    if (rst_n && h_valid) begin
      if (h_first) begin
        seq = int'(h_hdr.seq);
        if (out_open) fail($sformatf("frame seq %0d starts before frame %0d ended", seq, out_frame));
        if (h_hdr != header_for(seq)) fail($sformatf("header %h with h_first, seq %0d", h_hdr, seq));
        if (seq >= SEQ_CUT) begin
          out_frame = seq - SEQ_CUT;
          out_cut = 1'b1;
        end else begin
          out_frame = seq - SEQ_FULL;
          out_cut = 1'b0;
          if (out_frame != next_full) fail($sformatf("frame %0d output, expected frame %0d", out_frame, next_full));
          next_full++;
        end
        if (out_frame < 0 || out_frame >= frames) fail($sformatf("unknown seq %0d", seq));
        out_row = 0;
        out_group = 0;
        out_open = 1'b1;
      end
      if (!out_open) fail($sformatf("h_valid outside a frame (row %0d group %0d)", h_row, h_group));
      if (int'(h_row) != out_row || int'(h_group) != out_group)
        fail($sformatf("frame %0d: row %0d group %0d, expected row %0d group %0d",
                       out_frame, h_row, h_group, out_row, out_group));
      if (h_first != (out_row == 0 && out_group == 0)) fail($sformatf("h_first at row %0d group %0d", out_row, out_group));
      if (h_last != (out_row == ROWS - 1 && out_group == COLS / 4 - 1))
        fail($sformatf("h_last at row %0d group %0d", out_row, out_group));

      for (int j = 0; j < 4; j++) begin
        pixel = out_row * COLS + 4 * out_group + j;
        if (h_rn[j] !== hessian[out_frame][FIELDS*pixel][17:0]
            || h_lam[j] !== hessian[out_frame][FIELDS*pixel+1][17:0]
            || h_ny[j] !== hessian[out_frame][FIELDS*pixel+2][16:0]
            || h_sat[j] !== hessian[out_frame][FIELDS*pixel+3][0])
          mismatch($sformatf("frame %0d row %0d column %0d: %s", out_frame, out_row, 4 * out_group + j,
                             field_report(out_frame, pixel, j)));
      end

      if (h_last) begin
        if (out_cut) fail($sformatf("cut-off copy of frame %0d was completed", out_frame));
        out_open = 1'b0;
        frames_done++;
      end
      if (out_group == COLS / 4 - 1) begin
        out_group = 0;
        out_row++;
      end else begin
        out_group++;
      end
    end

    if (rst_n && h_abort) begin
      if (!(out_open && out_cut)) fail("h_abort without an open cut-off frame");
      out_open = 1'b0;
      aborts_seen++;
    end
  end

  initial begin
    int timeout;
    test_name = "hessian_front";
    load_case();
    test_name = test_label("hessian_front");
    if (!$value$plusargs("errors=%d", error_limit)) error_limit = 1;
    load_expected();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    fork
      run_source();
    join_none

    timeout = 4 * frames * (GROUPS + 4 * COLS) + 20000;
    for (int cycle = 0; cycle < timeout && !(source_done && frames_done == frames); cycle++) @(negedge clk);
    if (frames_done != frames)
      fail($sformatf("timeout: %0d of %0d frames out, now frame %0d row %0d group %0d",
                     frames_done, frames, out_frame, out_row, out_group));
    repeat (8 * COLS) @(negedge clk);

    if (errors != 0) fail(first_error);
    if (out_open) fail("output after the last frame");
    if (bubbles != 0) fail($sformatf("in_ready low on %0d clocks with input waiting", bubbles));
    if (int'(frames_aborted) != cut_frames)
      fail($sformatf("frames_aborted %0d, %0d frames cut off", frames_aborted, cut_frames));
    if (int'(frames_in) != frames + cut_frames)
      fail($sformatf("frames_in %0d, %0d frames sent", frames_in, frames + cut_frames));
    $display("%0d frames, %0d cut off, %0d h_abort pulses", frames, cut_frames, aborts_seen);
    $display("PASS %s", test_name);
    $finish;
  end

endmodule
