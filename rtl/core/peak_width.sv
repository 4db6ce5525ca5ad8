// Line width of one peak from the lam of its kept row and the rows above and below.
// The unit takes one entry per enabled clock. It finds the kept row's distance from
// the line centre by a six-step division, looks up log2 of the fall-off ratio and the
// fitted section variance in two small ROMs, and turns the variance into an 8-bit FWHM
// code through a pipelined square root.
module peak_width
  import kinabalu_pkg::*;
#(
  parameter int ROWS = 128,
  localparam int LATENCY = 13
) (
  input  logic               clk,
  input  logic               en,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic [6:0]         row,
  input  logic [15:0]        strength,
  input  logic signed [17:0] rn,
  input  logic signed [17:0] pn,
  input  logic signed [17:0] above_lam,
  input  logic signed [17:0] below_lam,
  input  logic [15:0]        ny_abs,
  input  logic               sat,
  input  logic               widths_on,

  output logic               out_valid,
  output logic [7:0]         width
);

  localparam int FIT_POINTS   = 81;
  localparam int FIT_ROWS     = 12;
  localparam int ROOT_BITS    = 10;
  localparam int ROOT_STAGES  = 3;
  localparam int DIVIDE_STEPS = 2;

  localparam logic [17:0] Q_FULL       = 18'h3FFFF;
  localparam logic [13:0] W2_LIMIT     = 14'd12000;
  localparam logic [12:0] FWHM_SQUARED = 13'd5679;   // (16 x 2.35482)^2 / 256 at LSB 2^-10

  // Constant products are built from shifts, because yosys would give each one a
  // multiplier block of its own.
  function automatic logic [25:0] times_tolerance(logic [17:0] value);
    logic [25:0] sum;

    sum = '0;
    for (int i = 0; i < 8; i++)
      if (WIDTH_MISFIT_TOL[i])
        sum = sum + (26'(value) << i);
    return sum;
  endfunction

  // valid chain
  logic [LATENCY:1] valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid <= '0;
    else if (en)
      valid <= {valid[LATENCY-1:1], in_valid};

  assign out_valid = valid[LATENCY];

  // division state, c6 = floor(64 |rn| / |pn|)
  typedef struct packed {
    logic [17:0] remainder;
    logic [17:0] divisor;
    logic [5:0]  quotient;
  } divide_t;

  function automatic divide_t divide_step(divide_t state);
    divide_t     result;
    logic [18:0] doubled;

    result = state;
    for (int i = 0; i < DIVIDE_STEPS; i++) begin
      doubled = {result.remainder, 1'b0};
      if (doubled >= {1'b0, result.divisor}) begin
        result.remainder = 18'(doubled - {1'b0, result.divisor});
        result.quotient  = {result.quotient[4:0], 1'b1};
      end else begin
        result.remainder = doubled[17:0];
        result.quotient  = {result.quotient[4:0], 1'b0};
      end
    end
    return result;
  endfunction

  // near and far neighbours
  logic               below;
  logic               pick_zero;
  logic [15:0]        pick_p0;
  logic signed [17:0] pick_near;
  logic signed [17:0] pick_far;
  logic               pick_pn_zero;
  logic               pick_over;
  divide_t            pick_divide;
  logic [15:0]        pick_a;

  assign below = rn != '0 && rn[17] != pn[17];

  always_ff @(posedge clk)
    if (en) begin
      pick_zero    <= row < 7'(WIDTH_EDGE_ROWS) || row > 7'(ROWS - 1 - WIDTH_EDGE_ROWS) || sat ||
                      !widths_on;
      pick_p0      <= strength;
      pick_near    <= below ? below_lam : above_lam;
      pick_far     <= below ? above_lam : below_lam;
      pick_pn_zero <= pn == '0;
      pick_a       <= ny_abs;
      pick_divide  <= '{remainder: rn[17] ? 18'(-rn) : 18'(rn),
                        divisor:   pn[17] ? 18'(-pn) : 18'(pn),
                        quotient:  '0};
    end

  assign pick_over = pick_divide.remainder >= pick_divide.divisor;

  // fall-off sums
  logic               sum_zero;
  logic [15:0]        sum_p0;
  logic signed [19:0] sum_total;
  logic signed [18:0] sum_near;
  logic               sum_pn_zero;
  logic               sum_over;
  divide_t            sum_divide;
  logic [17:0]        sum_a2;
  /* verilator lint_off UNUSEDSIGNAL */  // only a^2 >> 14 is kept
  logic [31:0]        a_squared;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_squared = pick_a * pick_a;

  always_ff @(posedge clk)
    if (en) begin
      sum_zero    <= pick_zero;
      sum_p0      <= pick_p0;
      sum_total   <= $signed({3'b000, pick_p0, 1'b0}) + 20'(pick_near) + 20'(pick_far);
      sum_near    <= $signed({3'b000, pick_p0}) + pick_near;
      sum_pn_zero <= pick_pn_zero;
      sum_over    <= pick_over;
      sum_divide  <= divide_step(pick_divide);
      sum_a2      <= a_squared[31:14];
    end

  // leading ones and mantissas
  function automatic logic [4:0] leading_one(logic [18:0] value);
    logic [4:0] position;

    position = '0;
    for (int i = 0; i < 19; i++)
      if (value[i])
        position = 5'(i);
    return position;
  endfunction

  logic [4:0] total_msb;
  logic [4:0] p0_msb;
  logic [9:0] total_mant;
  logic [9:0] p0_mant;

  assign total_msb  = leading_one(sum_total[18:0]);
  assign p0_msb     = leading_one({3'b000, sum_p0});
  assign total_mant = 10'({sum_total[18:0], 10'd0} >> total_msb);
  assign p0_mant    = 10'({sum_p0, 10'd0} >> p0_msb);

  // log2 of the fall-off ratio
  logic [11:0] log_total;
  logic [11:0] log_p0;

  gen_rom_2r #(.WIDTH(12), .DEPTH(1024), .FILE("rtl/core/width_log.mem")) u_log (
    .clk    (clk),
    .a_en   (en),
    .a_addr (total_mant),
    .a_data (log_total),
    .b_en   (en),
    .b_addr (p0_mant),
    .b_data (log_p0)
  );

  logic               log_zero;
  logic signed [5:0]  log_exponent;
  logic [17:0]        log_total_falloff;
  logic signed [18:0] log_near;
  logic               log_pn_zero;
  logic               log_over;
  divide_t            log_divide;
  logic [17:0]        log_a2;

  // A negative or small total fall-off is caught here, so its leading one and
  // mantissa are don't-cares from now on. Only 18 bits of the fall-off go on,
  // because a fall-off of 2^18 or more is over four times P0 and gets code 0 by
  // the ratio limit before the misfit test is reached.
  always_ff @(posedge clk)
    if (en) begin
      log_zero          <= sum_zero || sum_p0 == '0 || sum_total < $signed({1'b0, WIDTH_FALLOFF_MIN});
      log_exponent      <= $signed({1'b0, total_msb}) - $signed({1'b0, p0_msb}) + 6'sd8;
      log_total_falloff <= sum_total[17:0];
      log_near          <= sum_near;
      log_pn_zero       <= sum_pn_zero;
      log_over          <= sum_over;
      log_divide        <= divide_step(sum_divide);
      log_a2            <= sum_a2;
    end

  // The ratio is carried as L + 9 x 4096, so that the table's lower end is the
  // sign bit and the clamp needs no compare.
  logic signed [17:0] ratio_biased;

  assign ratio_biased = $signed({log_exponent, 12'd0}) + $signed({6'd0, log_total})
                      - $signed({6'd0, log_p0});

  logic               index_zero;
  logic signed [17:0] index_ratio;
  logic               index_pn_zero;
  logic               index_over;
  /* verilator lint_off UNUSEDSIGNAL */  // only the quotient is left to use
  divide_t            index_divide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]        index_total;
  logic signed [18:0] index_near;
  logic [17:0]        index_a2;

  always_ff @(posedge clk)
    if (en) begin
      index_zero     <= log_zero;
      index_ratio    <= ratio_biased;
      index_pn_zero  <= log_pn_zero;
      index_over     <= log_over;
      index_divide   <= divide_step(log_divide);
      index_total    <= log_total_falloff;
      index_near     <= log_near;
      index_a2       <= log_a2;
    end

  // fit table points j and j+1
  logic [5:0]  offset_c6;
  logic [3:0]  fit_row;
  logic [9:0]  row_base;
  logic        ratio_low;
  logic        ratio_high;
  logic [15:0] ratio_clamped;
  logic [6:0]  point;
  logic [9:0]  fit_addr;

  always_comb begin
    if (index_pn_zero)
      offset_c6 = '0;
    else if (index_over || index_divide.quotient > 6'd48)
      offset_c6 = 6'd48;
    else
      offset_c6 = index_divide.quotient;
    fit_row  = (offset_c6 + 6'd2) >= 6'd44 ? 4'd11 : 4'((offset_c6 + 6'd2) >> 2);
    row_base = {fit_row, 6'd0} + {2'd0, fit_row, 4'd0} + {6'd0, fit_row};   // fit_row x 81
  end

  assign ratio_low     = index_ratio < 0;
  assign ratio_high    = index_ratio >= 18'sd40960;
  assign ratio_clamped = (ratio_low || ratio_high) ? '0 : index_ratio[15:0];
  assign point         = ratio_clamped[15:9];
  assign fit_addr      = row_base + 10'(point);

  logic [26:0] fit_left;
  logic [26:0] fit_right;

  gen_rom_2r #(.WIDTH(27), .DEPTH(FIT_ROWS * FIT_POINTS), .FILE("rtl/core/width_fit.mem")) u_fit (
    .clk    (clk),
    .a_en   (en),
    .a_addr (fit_addr),
    .a_data (fit_left),
    .b_en   (en),
    .b_addr (fit_addr + 10'd1),
    .b_data (fit_right)
  );

  logic               fit_zero;
  logic               fit_wide;
  logic [8:0]         fit_frac;
  logic [17:0]        fit_total;
  logic signed [18:0] fit_near;
  logic [17:0]        fit_a2;

  always_ff @(posedge clk)
    if (en) begin
      fit_zero  <= index_zero || ratio_high;
      fit_wide  <= ratio_low;
      fit_frac  <= ratio_clamped[8:0];
      fit_total <= index_total;
      fit_near  <= index_near;
      fit_a2    <= index_a2;
    end

  // slope between the points
  logic               slope_zero;
  logic               slope_wide;
  logic [17:0]        slope_q;
  logic signed [18:0] slope_step;
  logic [8:0]         slope_frac;
  logic signed [8:0]  slope_phi;
  logic [17:0]        slope_total;
  logic signed [18:0] slope_near;
  logic [17:0]        slope_a2;

  always_ff @(posedge clk)
    if (en) begin
      slope_zero  <= fit_zero;
      slope_wide  <= fit_wide;
      slope_q     <= fit_left[17:0];
      slope_step  <= $signed({1'b0, fit_right[17:0]}) - $signed({1'b0, fit_left[17:0]});
      slope_frac  <= fit_frac;
      slope_phi   <= fit_frac[8] ? $signed(fit_right[26:18]) : $signed(fit_left[26:18]);
      slope_total <= fit_total;
      slope_near  <= fit_near;
      slope_a2    <= fit_a2;
    end

  // interpolation and predicted near share
  logic               share_zero;
  logic               share_wide;
  logic [17:0]        share_q;
  logic signed [27:0] share_step;
  logic signed [27:0] share_predicted;
  logic signed [27:0] share_measured;
  logic [25:0]        share_tolerance;
  logic [17:0]        share_a2;

  always_ff @(posedge clk)
    if (en) begin
      share_zero      <= slope_zero;
      share_wide      <= slope_wide;
      share_q         <= slope_q;
      share_step      <= slope_step * $signed({1'b0, slope_frac});
      share_predicted <= slope_phi * $signed({1'b0, slope_total});
      share_measured  <= 28'($signed({slope_near, 8'd0}));
      share_tolerance <= times_tolerance(slope_total);
      share_a2        <= slope_a2;
    end

  // misfit test, Q and the section variance s^2 = Q n_y^2
  /* verilator lint_off UNUSEDSIGNAL */  // the step is within the two points, so Q fits 18 bits
  logic signed [27:0] q_step;
  logic signed [19:0] q_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]        q;
  logic signed [28:0] misfit;
  logic [27:0]        misfit_abs;
  /* verilator lint_off UNUSEDSIGNAL */  // s^2 keeps bits 35:16
  logic [35:0]        variance_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign q_step        = (share_step + 28'sd256) >>> 9;
  assign q_sum         = $signed({2'b00, share_q}) + q_step[19:0];
  assign q             = q_sum[17:0];
  assign misfit        = share_measured - share_predicted;
  assign misfit_abs    = misfit[28] ? 28'(-misfit) : 28'(misfit);
  assign variance_full = q * share_a2;

  logic        variance_zero;
  logic        variance_wide;
  logic [19:0] variance;

  always_ff @(posedge clk)
    if (en) begin
      variance_zero <= share_zero || misfit_abs > {2'd0, share_tolerance};
      variance_wide <= share_wide || q == Q_FULL;
      variance      <= variance_full[35:16];
    end

  // line variance w^2 and the squared FWHM in codes
  logic [13:0] line_w2;
  /* verilator lint_off UNUSEDSIGNAL */  // x keeps bits 26:10
  logic [26:0] squared_full;
  /* verilator lint_on UNUSEDSIGNAL */

  // The clamp compares s^2 itself, and below the clamp s^2 - 256 changes only bits
  // 13:8, which keeps the path into the multiplier short.
  assign line_w2      = variance > 20'(W2_LIMIT) + 20'd256 ? W2_LIMIT
                                                            : {variance[13:8] - 6'd1, variance[7:0]};
  assign squared_full = line_w2 * FWHM_SQUARED;

  logic        square_zero;
  logic        square_wide;
  logic        square_narrow;
  logic [18:0] square_radicand;

  always_ff @(posedge clk)
    if (en) begin
      square_zero     <= variance_zero;
      square_wide     <= variance_wide;
      square_narrow   <= variance <= 20'd256;
      square_radicand <= {squared_full[26:10], 2'b00};
    end

  // isqrt(4x), restoring
  typedef struct packed {
    logic                 zero;
    logic                 wide;
    logic                 narrow;
    logic [19:0]          radicand;
    logic [ROOT_BITS+1:0] remainder;
    logic [ROOT_BITS-1:0] root;
  } root_t;

  // The early steps work on a short remainder, so the first stage takes four.
  localparam int ROOT_FIRST [ROOT_STAGES+1] = '{0, 4, 7, ROOT_BITS};

  function automatic root_t root_steps(root_t state, int stage);
    root_t                result;
    logic [ROOT_BITS+1:0] trial;

    result = state;
    for (int step = 0; step < ROOT_BITS; step++)
      if (step >= ROOT_FIRST[stage] && step < ROOT_FIRST[stage+1]) begin
        result.remainder = {result.remainder[ROOT_BITS-1:0], result.radicand[19:18]};
        result.radicand  = {result.radicand[17:0], 2'b00};
        trial            = {result.root, 2'b01};
        if (result.remainder >= trial) begin
          result.remainder = result.remainder - trial;
          result.root      = {result.root[ROOT_BITS-2:0], 1'b1};
        end else begin
          result.root      = {result.root[ROOT_BITS-2:0], 1'b0};
        end
      end
    return result;
  endfunction

  root_t root_stage [ROOT_STAGES+1];

  always_comb
    root_stage[0] = '{zero: square_zero, wide: square_wide, narrow: square_narrow,
                      radicand: {1'b0, square_radicand}, remainder: '0, root: '0};

  for (genvar stage = 0; stage < ROOT_STAGES; stage++) begin : g_root
    always_ff @(posedge clk)
      if (en)
        root_stage[stage+1] <= root_steps(root_stage[stage], stage);
  end

  // code rules in order
  /* verilator lint_off UNUSEDSIGNAL */  // the remainder and radicand end here
  root_t       rooted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] rounded;

  assign rooted  = root_stage[ROOT_STAGES];
  assign rounded = (11'(rooted.root) + 11'd1) >> 1;

  always_ff @(posedge clk)
    if (en) begin
      if (rooted.zero)
        width <= 8'd0;
      else if (rooted.wide)
        width <= 8'd255;
      else if (rooted.narrow)
        width <= 8'd1;
      else if (rounded > 11'd255)
        width <= 8'd255;
      else
        width <= rounded[7:0];
    end

endmodule
