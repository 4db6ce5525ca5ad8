// Two-clock test design for the routed crossing check
module crossing_pair #(
  parameter bit RAW_BUS = 1'b0
) (
  input  logic mem_clk,
  input  logic core_clk,
  input  logic rst_button_n,
  output logic core_out
);

  // resets
  logic mem_rst_n, core_rst_n;

  reset_sync mem_release (.clk(mem_clk), .rst_in_n(rst_button_n), .rst_out_n(mem_rst_n));
  reset_sync core_release (.clk(core_clk), .rst_in_n(rst_button_n), .rst_out_n(core_rst_n));

  // mem side traffic
  logic [31:0] pattern;
  logic        push_ready;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n)
      pattern <= 32'h1;
    else if (push_ready)
      pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};

  // mem to core FIFO
  logic        pop_valid;
  logic [31:0] pop_data;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) group_fifo (
    .wr_clk(mem_clk), .wr_rst_n(mem_rst_n), .wr_valid(1'b1), .wr_ready(push_ready),
    .wr_data(pattern), .wr_in_reset(),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_valid(pop_valid), .rd_ready(1'b1),
    .rd_data(pop_data), .rd_in_reset(), .rd_level()
  );

  // level and pulse
  logic pattern_high_core, wrap_pulse_core;

  sync_bits #(.WIDTH(1)) level_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(pattern[31]), .q(pattern_high_core)
  );

  pulse_sync wrap_sync (
    .src_clk(mem_clk), .src_rst_n(mem_rst_n), .src_pulse(pattern[7:0] == 8'hff),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_pulse(wrap_pulse_core)
  );

  // core side fold
  logic [31:0] folded;
  logic [7:0]  raw_core;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      folded <= '0;
    else if (pop_valid)
      folded <= folded ^ pop_data ^ {30'b0, pattern_high_core, wrap_pulse_core};

  // A deliberate fault: the low pattern byte is sampled by core_clk with no synchronizer.
  if (RAW_BUS) begin : raw
    always_ff @(posedge core_clk)
      raw_core <= pattern[7:0];
  end else begin : no_raw
    assign raw_core = '0;
  end

  always_ff @(posedge core_clk)
    core_out <= ^folded ^ ^raw_core;

endmodule
