// Gaussian-derivative passes for one pixel lane
//
// The lane keeps six earlier rows of its column in a line buffer and runs the
// vertical 7-tap pass on every step, so v0, v1 and v2 of a row come out while the
// row three below it enters. The horizontal pass takes its seven columns from the
// front, which gathers them from all four lanes, and gives rx, ry, rxx, rxy, ryy.
// Every register moves only on a step, so the lane stalls with its input.
module deriv_lane
  import kinabalu_pkg::*;
#(
  parameter  int COLS       = 2048,
  localparam int GROUPS     = COLS / CORE_LANES,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                         clk,
  input  logic                         test_enable,
  input  logic                         advance,
  input  logic [3:0][COEF_BITS-1:0]    g0,
  input  logic [3:1][COEF_BITS-1:0]    g1,
  input  logic [3:1][COEF_BITS-1:0]    g2,

  input  logic                         buffer_rd_en,
  input  logic [GROUP_BITS-1:0]        buffer_rd_addr,
  input  logic                         buffer_wr_en,
  input  logic [GROUP_BITS-1:0]        buffer_wr_addr,
  input  logic [PIXEL_BITS-1:0]        pixel,
  input  logic [1:0]                   rows_above,
  input  logic [1:0]                   rows_below,

  output logic [2:0][VERT_BITS-1:0]    vert_next,
  output logic [2:0][VERT_BITS-1:0]    vert_cur,
  output logic [2:0][VERT_BITS-1:0]    vert_prev,
  input  logic [6:0][2:0][VERT_BITS-1:0] window,
  output logic                         sat_next,
  output logic                         sat_cur,
  output logic                         sat_prev,
  input  logic [6:0]                   sat_window,

  output logic signed [DERIV_BITS-1:0] rx,
  output logic signed [DERIV_BITS-1:0] ry,
  output logic signed [DERIV_BITS-1:0] rxx,
  output logic signed [DERIV_BITS-1:0] rxy,
  output logic signed [DERIV_BITS-1:0] ryy,
  output logic                         sat
);

  localparam int BUFFER_ROWS = 6;
  localparam int VERT_TERMS  = 10;
  localparam int HORZ_TERMS  = 17;
  localparam int VERT_OPERAND_BITS = 12;
  localparam int VERT_PRODUCT_BITS = VERT_OPERAND_BITS + COEF_BITS;

  logic gated_clk;
  logic gated_en;

  gen_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (gated_clk),
    .gated_en    (gated_en)
  );

  // line buffer, row r-k at bits [10k-1:10k-10]
  logic [BUFFER_ROWS*PIXEL_BITS-1:0] buffer_rd_data;
  logic [BUFFER_ROWS*PIXEL_BITS-1:0] buffer_wr_data;

  assign buffer_wr_data = {buffer_rd_data[(BUFFER_ROWS-1)*PIXEL_BITS-1:0], pixel};

  gen_sram_1r1w #(
    .WIDTH (BUFFER_ROWS * PIXEL_BITS),
    .DEPTH (GROUPS)
  ) u_line_buffer (
    .clk     (clk),
    .wr_en   (buffer_wr_en),
    .wr_addr (buffer_wr_addr),
    .wr_data (buffer_wr_data),
    .rd_en   (buffer_rd_en),
    .rd_addr (buffer_rd_addr),
    .rd_data (buffer_rd_data)
  );

  // vertical window with row clamping
  // Tap 3 - k is k rows above the output row, at buffer position 3 + k, and tap
  // 3 + k is k rows below it, at position 3 - k. Near the frame edges k is capped
  // by the rows that exist, which replicates the edge row. Each tap chooses from
  // at most four positions, a shorter multiplexer than a full select would give.
  logic [PIXEL_BITS-1:0] source [7];
  logic [PIXEL_BITS-1:0] tap [7];

  always_comb begin
    source[0] = pixel;
    for (int k = 1; k <= BUFFER_ROWS; k++)
      source[k] = buffer_rd_data[k*PIXEL_BITS-1 -: PIXEL_BITS];

    tap[3] = source[3];
    for (int k = 1; k <= 3; k++) begin
      tap[3 - k] = source[3 + k];
      tap[3 + k] = source[3 - k];
      for (int c = 0; c < k; c++) begin
        if (rows_above == 2'(c))
          tap[3 - k] = source[3 + c];
        if (rows_below == 2'(c))
          tap[3 + k] = source[3 - c];
      end
    end
  end

  // vertical saturation flag
  // The OR runs over the clamped taps, so rows of the previous or next frame that
  // are still in the line buffer never set it.
  logic       tap_sat;
  logic [3:0] vert_sat;

  always_comb begin
    tap_sat = 1'b0;
    for (int d = 0; d < 7; d++)
      tap_sat = tap_sat | (tap[d] == '1);
  end

  always_ff @(posedge gated_clk)
    if (gated_en)
      vert_sat <= {vert_sat[2:0], tap_sat};

  // vertical pre-add
  // A pre-sum of two pixels is u11 and a second difference lies within +-2046, so
  // every vertical operand fits in s12.
  logic signed [VERT_OPERAND_BITS-1:0] near [7];
  logic signed [VERT_OPERAND_BITS-1:0] vert_operand [VERT_TERMS];
  logic signed [COEF_BITS-1:0]         vert_coef [VERT_TERMS];

  always_comb
    for (int d = 0; d < 7; d++)
      near[d] = VERT_OPERAND_BITS'(tap[d]);

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      vert_operand[0] <= near[3];
      for (int k = 1; k <= 3; k++) begin
        vert_operand[k]     <= near[3-k] + near[3+k];
        vert_operand[3 + k] <= near[3+k] - near[3-k];
        vert_operand[6 + k] <= near[3-k] + near[3+k] - (near[3] <<< 1);
      end
    end

  always_comb begin
    vert_coef[0] = $signed(g0[0]);
    for (int k = 1; k <= 3; k++) begin
      vert_coef[k]     = $signed(g0[k]);
      vert_coef[3 + k] = $signed(g1[k]);
      vert_coef[6 + k] = $signed(g2[k]);
    end
  end

  // vertical products
  logic signed [VERT_PRODUCT_BITS-1:0] vert_product [VERT_TERMS];

  always_ff @(posedge gated_clk)
    if (gated_en)
      for (int t = 0; t < VERT_TERMS; t++)
        vert_product[t] <= vert_operand[t] * vert_coef[t];

  // vertical sums
  logic signed [31:0] vert_partial [6];
  logic signed [31:0] vert_sum [3];

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      vert_partial[0] <= 32'(vert_product[0]) + 32'(vert_product[1]);
      vert_partial[1] <= 32'(vert_product[2]) + 32'(vert_product[3]);
      vert_partial[2] <= 32'(vert_product[4]) + 32'(vert_product[5]);
      vert_partial[3] <= 32'(vert_product[6]);
      vert_partial[4] <= 32'(vert_product[7]) + 32'(vert_product[8]);
      vert_partial[5] <= 32'(vert_product[9]);
      for (int s = 0; s < 3; s++)
        vert_sum[s] <= vert_partial[2*s] + vert_partial[2*s + 1];
    end

  // vertical round and saturate
  // Adding half an LSB before the shift is the same as adding the bit below the
  // cut after it, which needs a short incrementer instead of a full-width adder.
  function automatic logic [VERT_BITS-1:0] vert_round(input logic signed [31:0] sum);
    logic signed [19:0] value;
    value = 20'(sum >>> 12) + 20'(sum[11]);
    if (value[19:15] == {5{value[19]}})
      return value[15:0];
    else
      return value[19] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge gated_clk)
    if (gated_en)
      for (int s = 0; s < 3; s++)
        vert_next[s] <= vert_round(vert_sum[s]);

  // column history for the horizontal window
  always_ff @(posedge gated_clk)
    if (gated_en) begin
      vert_cur  <= vert_next;
      vert_prev <= vert_cur;
      sat_next  <= vert_sat[3];
      sat_cur   <= sat_next;
      sat_prev  <= sat_cur;
    end

  // horizontal pre-add
  logic signed [17:0] h0 [7];
  logic signed [17:0] h1 [7];
  logic signed [17:0] h2 [7];

  always_comb
    for (int d = 0; d < 7; d++) begin
      h0[d] = 18'($signed(window[d][0]));
      h1[d] = 18'($signed(window[d][1]));
      h2[d] = 18'($signed(window[d][2]));
    end

  logic signed [17:0] horz_operand [HORZ_TERMS];
  logic signed [COEF_BITS-1:0] horz_coef [HORZ_TERMS];

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      horz_operand[6]  <= h1[3];
      horz_operand[13] <= h2[3];
      for (int k = 1; k <= 3; k++) begin
        horz_operand[k - 1]  <= h0[3+k] - h0[3-k];
        horz_operand[2 + k]  <= h0[3-k] + h0[3+k] - (h0[3] <<< 1);
        horz_operand[6 + k]  <= h1[3-k] + h1[3+k];
        horz_operand[9 + k]  <= h1[3+k] - h1[3-k];
        horz_operand[13 + k] <= h2[3-k] + h2[3+k];
      end
    end

  always_comb begin
    horz_coef[6]  = $signed(g0[0]);
    horz_coef[13] = $signed(g0[0]);
    for (int k = 1; k <= 3; k++) begin
      horz_coef[k - 1]  = $signed(g1[k]);
      horz_coef[2 + k]  = $signed(g2[k]);
      horz_coef[6 + k]  = $signed(g0[k]);
      horz_coef[9 + k]  = $signed(g1[k]);
      horz_coef[13 + k] = $signed(g0[k]);
    end
  end

  // horizontal products
  logic signed [35:0] horz_product [HORZ_TERMS];

  always_ff @(posedge gated_clk)
    if (gated_en)
      for (int t = 0; t < HORZ_TERMS; t++)
        horz_product[t] <= horz_operand[t] * horz_coef[t];

  // horizontal sums in the order rx, rxx, ry, rxy, ryy
  logic signed [39:0] horz_partial [10];
  logic signed [39:0] horz_sum [5];

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      horz_partial[0] <= 40'(horz_product[0]) + 40'(horz_product[1]);
      horz_partial[1] <= 40'(horz_product[2]);
      horz_partial[2] <= 40'(horz_product[3]) + 40'(horz_product[4]);
      horz_partial[3] <= 40'(horz_product[5]);
      horz_partial[4] <= 40'(horz_product[6]) + 40'(horz_product[7]);
      horz_partial[5] <= 40'(horz_product[8]) + 40'(horz_product[9]);
      horz_partial[6] <= 40'(horz_product[10]) + 40'(horz_product[11]);
      horz_partial[7] <= 40'(horz_product[12]);
      horz_partial[8] <= 40'(horz_product[13]) + 40'(horz_product[14]);
      horz_partial[9] <= 40'(horz_product[15]) + 40'(horz_product[16]);
      for (int s = 0; s < 5; s++)
        horz_sum[s] <= horz_partial[2*s] + horz_partial[2*s + 1];
    end

  // horizontal round and saturate
  function automatic logic signed [DERIV_BITS-1:0] horz_round(input logic signed [39:0] sum);
    logic signed [23:0] value;
    value = 24'(sum >>> 16) + 24'(sum[15]);
    if (value[23:17] == {7{value[23]}})
      return value[17:0];
    else
      return value[23] ? -18'sh20000 : 18'sh1FFFF;
  endfunction

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      rx  <= horz_round(horz_sum[0]);
      rxx <= horz_round(horz_sum[1]);
      ry  <= horz_round(horz_sum[2]);
      rxy <= horz_round(horz_sum[3]);
      ryy <= horz_round(horz_sum[4]);
    end

  // horizontal saturation flag
  logic [3:0] horz_sat;

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      horz_sat <= {horz_sat[2:0], |sat_window};
      sat      <= horz_sat[3];
    end

endmodule
