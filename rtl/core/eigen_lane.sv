// Eigen-direction of the Hessian and gradient along it, one pixel lane
//
// A vectoring CORDIC on (rxx - ryy, 2 rxy) gives twice the normal angle and the
// eigenvalue spread. We take the eigenvalue of larger magnitude as r_nn, halve
// the angle and run a rotation CORDIC that yields the unit normal n_y and turns
// (rx, ry) onto the normal for r_n. One CORDIC iteration per stage, all stages
// move on a step only.
module eigen_lane
  import kinabalu_pkg::*;
(
  input  logic                         clk,
  input  logic                         test_enable,
  input  logic                         advance,

  input  logic signed [DERIV_BITS-1:0] rx,
  input  logic signed [DERIV_BITS-1:0] ry,
  input  logic signed [DERIV_BITS-1:0] rxx,
  input  logic signed [DERIV_BITS-1:0] rxy,
  input  logic signed [DERIV_BITS-1:0] ryy,
  input  logic                         sat,

  output logic signed [DERIV_BITS-1:0] rn,
  output logic signed [DERIV_BITS-1:0] lam,
  output logic signed [NY_BITS-1:0]    ny,
  output logic                         lam_sat
);

  localparam int W = CORDIC_WIDTH;
  localparam int N = CORDIC_ITERATIONS;

  // The unit vector starts at 19898 and grows by the CORDIC gain to about
  // 32,770 plus rounding, so 18 bits hold it exactly.
  localparam int UNIT_BITS = 18;
  localparam logic [15:0] ANGLE [N] = '{16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
                                        16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5};

  logic gated_clk;
  logic gated_en;

  gen_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (gated_clk),
    .gated_en    (gated_en)
  );

  // One carry chain for a + b or a - b. The padding bit carries the +1 of the
  // two's complement, which yosys would otherwise build as a second adder.
  // verilator lint_off UNUSEDSIGNAL
  // the padding bit of the sum is dropped on purpose
  function automatic logic signed [W-1:0] add_or_sub(input logic signed [W-1:0] base,
                                                     input logic signed [W-1:0] delta,
                                                     input logic subtract);
    logic [W:0] sum;
    sum = {base, 1'b1} + {delta ^ {W{subtract}}, subtract};
    return $signed(sum[W:1]);
  endfunction

  function automatic logic signed [UNIT_BITS-1:0] unit_step(input logic signed [UNIT_BITS-1:0] base,
                                                            input logic signed [UNIT_BITS-1:0] delta,
                                                            input logic subtract);
    logic [UNIT_BITS:0] sum;
    sum = {base, 1'b1} + {delta ^ {UNIT_BITS{subtract}}, subtract};
    return $signed(sum[UNIT_BITS:1]);
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // Hessian spread and trace
  logic signed [W-1:0]  spread_x;
  logic signed [W-1:0]  spread_y;
  logic signed [18:0]   trace [16];
  logic signed [DERIV_BITS-1:0] grad_x [14];
  logic signed [DERIV_BITS-1:0] grad_y [14];

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      spread_x <= W'(19'(rxx) - 19'(ryy)) <<< 2;
      spread_y <= W'(rxy) <<< 3;
      trace[0] <= 19'(rxx) + 19'(ryy);
      grad_x[0] <= rx;
      grad_y[0] <= ry;
      for (int s = 1; s < 16; s++)
        trace[s] <= trace[s-1];
      for (int s = 1; s < 14; s++) begin
        grad_x[s] <= grad_x[s-1];
        grad_y[s] <= grad_y[s-1];
      end
    end

  // vectoring, with a quarter turn first when x is negative
  logic signed [W-1:0] vec_x [N+1];
  logic signed [W-1:0] vec_y [N+1];
  logic [15:0]         vec_z [N+1];

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      if (spread_x >= 0) begin
        vec_x[0] <= spread_x;
        vec_y[0] <= spread_y;
        vec_z[0] <= 16'h0000;
      end else if (spread_y >= 0) begin
        vec_x[0] <= spread_y;
        vec_y[0] <= -spread_x;
        vec_z[0] <= 16'h4000;
      end else begin
        vec_x[0] <= -spread_y;
        vec_y[0] <= spread_x;
        vec_z[0] <= 16'hC000;
      end

      for (int i = 0; i < N; i++) begin
        vec_x[i+1] <= add_or_sub(vec_x[i], vec_y[i] >>> i, vec_y[i][W-1]);
        vec_y[i+1] <= add_or_sub(vec_y[i], vec_x[i] >>> i, !vec_y[i][W-1]);
        vec_z[i+1] <= vec_z[i] + (vec_y[i][W-1] ? -ANGLE[i] : ANGLE[i]);
      end
    end

  // normal angle from half the vector angle, folded into [-1/4, 1/4] turn
  logic        trace_negative;
  logic [15:0] theta;

  assign trace_negative = trace[13] < 0;
  assign theta = {1'b0, vec_z[N][15:1]} + (trace_negative ? 16'h4000 : 16'h0000);

  logic signed [15:0] rot_a  [N+1];
  logic signed [UNIT_BITS-1:0] rot_cx [N+1];
  logic signed [UNIT_BITS-1:0] rot_cy [N+1];
  logic signed [W-1:0] rot_px [N+1];
  logic signed [W-1:0] rot_py [N+1];

  // Adding or removing half a turn only flips the top bit here, because theta
  // is then inside [-16384, 16384] and the 16-bit sum cannot wrap.
  always_ff @(posedge gated_clk)
    if (gated_en) begin
      if ($signed(theta) > 16'sd16384 || $signed(theta) < -16'sd16384)
        rot_a[0] <= $signed({~theta[15], theta[14:0]});
      else
        rot_a[0] <= $signed(theta);
      rot_cx[0] <= UNIT_BITS'(CORDIC_UNIT);
      rot_cy[0] <= '0;
      rot_px[0] <= W'(grad_x[13]) <<< 2;
      rot_py[0] <= W'(grad_y[13]) <<< 2;

      for (int i = 0; i < N; i++) begin
        rot_cx[i+1] <= unit_step(rot_cx[i], rot_cy[i] >>> i, !rot_a[i][15]);
        rot_cy[i+1] <= unit_step(rot_cy[i], rot_cx[i] >>> i, rot_a[i][15]);
        rot_px[i+1] <= add_or_sub(rot_px[i], rot_py[i] >>> i, rot_a[i][15]);
        rot_py[i+1] <= add_or_sub(rot_py[i], rot_px[i] >>> i, !rot_a[i][15]);
        rot_a[i+1]  <= rot_a[i] + $signed(rot_a[i][15] ? ANGLE[i] : -ANGLE[i]);
      end
    end

  // eigenvalue of larger magnitude
  logic signed [W+16:0] spread_product;
  logic signed [DERIV_BITS-1:0] lam_delay [14];

  hf_kinv_multiply #(.IN_BITS(W)) u_spread_kinv (
    .gated_clk (gated_clk),
    .gated_en  (gated_en),
    .value     (vec_x[N]),
    .product   (spread_product)
  );

  function automatic logic signed [DERIV_BITS-1:0] eigenvalue(input logic signed [18:0] sum,
                                                              input logic signed [W+16:0] product);
    logic signed [W+1:0] value;
    value = ((W+2)'(sum) <<< 2) + (sum[18] ? -(W+2)'(product >>> 16) : (W+2)'(product >>> 16));
    value = value >>> 3;
    if (value[W+1:17] == {(W-15){value[W+1]}})
      return value[17:0];
    else
      return value[W+1] ? -18'sh20000 : 18'sh1FFFF;
  endfunction

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      lam_delay[0] <= eigenvalue(trace[15], spread_product);
      for (int s = 1; s < 14; s++)
        lam_delay[s] <= lam_delay[s-1];
    end

  // gradient along the normal and normal y component
  logic signed [W+16:0]      normal_product;
  logic signed [NY_BITS-1:0] ny_delay [2];

  hf_kinv_multiply #(.IN_BITS(W)) u_normal_kinv (
    .gated_clk (gated_clk),
    .gated_en  (gated_en),
    .value     (rot_px[N]),
    .product   (normal_product)
  );

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      if (rot_cy[N][UNIT_BITS-1:NY_BITS-1] == {(UNIT_BITS-NY_BITS+1){rot_cy[N][UNIT_BITS-1]}})
        ny_delay[0] <= rot_cy[N][NY_BITS-1:0];
      else
        ny_delay[0] <= rot_cy[N][UNIT_BITS-1] ? -17'sh10000 : 17'sh0FFFF;
      ny_delay[1] <= ny_delay[0];
    end

  // output stage
  logic signed [W-2:0] normal_value;

  assign normal_value = (W-1)'(normal_product >>> 18);

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      ny <= ny_delay[1];
      if (normal_value[W-2:17] == {(W-18){normal_value[W-2]}})
        rn <= normal_value[17:0];
      else
        rn <= normal_value[W-2] ? -18'sh20000 : 18'sh1FFFF;
    end

  assign lam = lam_delay[13];

  // saturation flag, as many stages as trace and lam_delay
  localparam int SAT_STAGES = 16 + 14;

  logic [SAT_STAGES-1:0] sat_delay;

  always_ff @(posedge gated_clk)
    if (gated_en)
      sat_delay <= {sat_delay[SAT_STAGES-2:0], sat};

  assign lam_sat = sat_delay[SAT_STAGES-1];

endmodule
