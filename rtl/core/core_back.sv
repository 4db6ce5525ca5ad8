// Peak lanes, list bank control and solver behind the Hessian front
module core_back
  import kinabalu_pkg::*;
  import peak_list_pkg::*;
#(
  parameter int COLS = 2048,
  parameter int ROWS = 128,
  localparam int AW = $clog2(COLS / CORE_LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  /* verilator lint_off UNUSEDSIGNAL */  // kernel taps belong to the front
  input  core_cfg_t              cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   widths_on,
  input  logic                   profile_format,

  input  logic                   h_valid,
  input  logic [6:0]             h_row,
  input  logic [8:0]             h_group,
  input  logic                   h_first,
  input  logic                   h_last,
  input  frame_hdr_t             h_hdr,
  input  logic                   h_abort,
  input  logic [3:0][17:0]       h_rn,
  input  logic [3:0][17:0]       h_lam,
  input  logic [3:0][16:0]       h_ny,
  input  logic [3:0]             h_sat,

  output logic                   prof_valid,
  output logic [10:0]            prof_column,
  output logic [3:0][15:0]       prof_positions,
  output logic [3:0][7:0]        prof_widths,
  output logic                   prof_format,
  output logic                   prof_first,
  output logic                   prof_last,
  output frame_hdr_t             prof_hdr,
  output logic                   frame_dropped,
  output logic [3:0]             candidate
);

  // bank control
  logic             fill_bank;
  logic             fill_keep;
  // the lanes run in lockstep, so lane 0 reports for all four
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       fill_done;
  logic [3:0]       fill_done_bank;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]       bank_ready;
  logic [1:0]       bank_taken;
  frame_hdr_t [1:0] bank_hdr;

  list_bank_ctrl u_banks (
    .clk            (clk),
    .rst_n          (rst_n),
    .h_valid        (h_valid),
    .h_first        (h_first),
    .h_last         (h_last),
    .h_abort        (h_abort),
    .h_hdr          (h_hdr),
    .fill_bank      (fill_bank),
    .fill_keep      (fill_keep),
    .fill_done      (fill_done[0]),
    .fill_done_bank (fill_done_bank[0]),
    .bank_ready     (bank_ready),
    .bank_hdr       (bank_hdr),
    .bank_taken     (bank_taken),
    .frame_dropped  (frame_dropped)
  );

  // Thresholds are held from the frame's first pixel, so that a register write
  // never splits a frame.
  logic [15:0] frame_thresh;
  logic [15:0] frame_nymin;
  logic [15:0] thresh;
  logic [15:0] nymin;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_thresh <= '0;
      frame_nymin  <= '0;
    end else if (h_valid && h_first) begin
      frame_thresh <= cfg.thresh;
      frame_nymin  <= cfg.nymin;
    end

  assign thresh = (h_valid && h_first) ? cfg.thresh : frame_thresh;
  assign nymin  = (h_valid && h_first) ? cfg.nymin : frame_nymin;

  // lanes
  logic [3:0]       list_rd_en;
  logic [AW-1:0]    list_rd_addr;
  logic             list_bank;
  peak_list_t [3:0] list_rd_data;

  for (genvar lane = 0; lane < CORE_LANES; lane++) begin : g_lane
    peak_lane #(.COLS(COLS), .ROWS(ROWS)) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .thresh         (thresh),
      .nymin          (nymin),
      .widths_on      (widths_on),
      .h_valid        (h_valid),
      .h_row          (h_row),
      .h_group        (h_group),
      .h_last         (h_last),
      .h_rn           (h_rn[lane]),
      .h_lam          (h_lam[lane]),
      .h_ny           (h_ny[lane]),
      .h_sat          (h_sat[lane]),
      .fill_bank      (fill_bank),
      .fill_keep      (fill_keep),
      .fill_done      (fill_done[lane]),
      .fill_done_bank (fill_done_bank[lane]),
      .solve_rd_en    (list_rd_en[lane]),
      .solve_rd_addr  (list_rd_addr),
      .solve_bank     (list_bank),
      .solve_rd_data  (list_rd_data[lane]),
      .candidate      (candidate[lane])
    );
  end

  // solver on the divided clock
  logic div_clk;
  logic div_en;

  gen_clock_div2 u_div (
    .clk     (clk),
    .rst_n   (rst_n),
    .div_clk (div_clk),
    .div_en  (div_en)
  );

  solve_rank #(.COLS(COLS)) u_solve (
    .clk            (clk),
    .rst_n          (rst_n),
    .div_clk        (div_clk),
    .div_en         (div_en),
    .rank_weight    (cfg.rank_weight),
    .profile_format (profile_format),
    .bank_ready     (bank_ready),
    .bank_hdr       (bank_hdr),
    .bank_taken     (bank_taken),
    .list_rd_en     (list_rd_en),
    .list_rd_addr   (list_rd_addr),
    .list_bank      (list_bank),
    .list_rd_data   (list_rd_data),
    .prof_valid     (prof_valid),
    .prof_column    (prof_column),
    .prof_positions (prof_positions),
    .prof_widths    (prof_widths),
    .prof_format    (prof_format),
    .prof_first     (prof_first),
    .prof_last      (prof_last),
    .prof_hdr       (prof_hdr)
  );

endmodule
