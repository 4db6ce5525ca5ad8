// Line-extraction core: Hessian front, peak lanes and solver, with status counters
module line_core
  import kinabalu_pkg::*;
#(
  parameter int COLS = 2048,
  parameter int ROWS = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  core_cfg_t        cfg,
  input  logic             profile_format,   // 1 version 2 with widths

  input  logic             in_valid,
  input  core_group_t      in_data,
  input  logic             in_reset,
  output logic             in_ready,

  output logic             prof_valid,
  output logic [10:0]      prof_column,
  output logic [3:0][15:0] prof_positions,
  output logic [3:0][7:0]  prof_widths,
  output logic             prof_format,
  output logic             prof_first,
  output logic             prof_last,
  output frame_hdr_t       prof_hdr,
  output core_stat_t       stat,

  // trace taps
  output logic             h_valid,
  output logic [6:0]       h_row,
  output logic [8:0]       h_group,
  output logic             h_first,
  output logic             h_last,
  output logic             h_abort,
  output logic [3:0][17:0] h_rn,
  output logic [3:0][17:0] h_lam,
  output logic [3:0][16:0] h_ny,
  output logic [3:0]       candidate,
  output logic             frame_dropped
);

  // front
  frame_hdr_t            h_hdr;
  logic [3:0]            h_sat;
  logic [31:0]           frames_in;
  logic [15:0]           frames_aborted;

  hessian_front #(.COLS(COLS), .ROWS(ROWS)) u_front (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .cfg            (cfg),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_reset       (in_reset),
    .in_ready       (in_ready),
    .h_valid        (h_valid),
    .h_row          (h_row),
    .h_group        (h_group),
    .h_first        (h_first),
    .h_last         (h_last),
    .h_hdr          (h_hdr),
    .h_abort        (h_abort),
    .h_rn           (h_rn),
    .h_lam          (h_lam),
    .h_ny           (h_ny),
    .h_sat          (h_sat),
    .frames_in      (frames_in),
    .frames_aborted (frames_aborted)
  );

  // The width table holds only for the reset kernels, so widths are off while any
  // tap differs. The compare is registered to keep it off the kernel fan-out.
  logic widths_off;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      widths_off <= 1'b0;
    else
      widths_off <= {cfg.g0, cfg.g1, cfg.g2} !=
                    {CORE_CFG_RESET.g0, CORE_CFG_RESET.g1, CORE_CFG_RESET.g2};

  // lanes and solver
  core_back #(.COLS(COLS), .ROWS(ROWS)) u_back (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .cfg            (cfg),
    .widths_on      (!widths_off),
    .profile_format (profile_format),
    .h_valid        (h_valid),
    .h_row          (h_row),
    .h_group        (h_group),
    .h_first        (h_first),
    .h_last         (h_last),
    .h_hdr          (h_hdr),
    .h_abort        (h_abort),
    .h_rn           (h_rn),
    .h_lam          (h_lam),
    .h_ny           (h_ny),
    .h_sat          (h_sat),
    .prof_valid     (prof_valid),
    .prof_column    (prof_column),
    .prof_positions (prof_positions),
    .prof_widths    (prof_widths),
    .prof_format    (prof_format),
    .prof_first     (prof_first),
    .prof_last      (prof_last),
    .prof_hdr       (prof_hdr),
    .frame_dropped  (frame_dropped),
    .candidate      (candidate)
  );

  // status
  logic [31:0] profiles_out;
  logic [15:0] profiles_dropped;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      profiles_out     <= '0;
      profiles_dropped <= '0;
    end else begin
      if (prof_valid && prof_last)
        profiles_out <= profiles_out + 1'b1;
      if (frame_dropped)
        profiles_dropped <= profiles_dropped + 1'b1;
    end

  assign stat = '{frames_in:        frames_in,
                  frames_aborted:   frames_aborted,
                  profiles_out:     profiles_out,
                  profiles_dropped: profiles_dropped,
                  widths_off:       widths_off};

endmodule
