// Three-clock test design for the routed crossing check
module crossing_trio (
  input  logic sensor_sclk,
  input  logic mem_clk,
  input  logic core_clk,
  input  logic rst_button_n,
  output logic mem_out,
  output logic core_out
);

  // resets
  logic sensor_rst_n, mem_rst_n, core_rst_n;
  logic sensor_hold;

  reset_sync sensor_release (.clk(sensor_sclk), .rst_in_n(rst_button_n && !sensor_hold), .rst_out_n(sensor_rst_n));
  reset_sync mem_release (.clk(mem_clk), .rst_in_n(rst_button_n), .rst_out_n(mem_rst_n));
  reset_sync core_release (.clk(core_clk), .rst_in_n(rst_button_n), .rst_out_n(core_rst_n));

  // sensor side groups
  logic [39:0] group;
  logic        group_ready;

  always_ff @(posedge sensor_sclk or negedge sensor_rst_n)
    if (!sensor_rst_n)
      group <= 40'h1;
    else if (group_ready)
      group <= {group[38:0], group[39] ^ group[37] ^ group[20] ^ group[18]};

  // sensor to mem FIFO
  logic        mem_valid;
  logic        mem_ready;
  logic [39:0] mem_group;

  async_fifo #(.WIDTH(40), .DEPTH_LOG2(6)) sensor_fifo (
    .wr_clk(sensor_sclk), .wr_rst_n(sensor_rst_n), .wr_valid(1'b1), .wr_ready(group_ready),
    .wr_data(group), .wr_in_reset(),
    .rd_clk(mem_clk), .rd_rst_n(mem_rst_n), .rd_valid(mem_valid), .rd_ready(mem_ready),
    .rd_data(mem_group), .rd_in_reset(), .rd_level()
  );

  // mem to core FIFO
  logic        core_valid;
  logic [39:0] core_group;

  async_fifo #(.WIDTH(40), .DEPTH_LOG2(9)) core_fifo (
    .wr_clk(mem_clk), .wr_rst_n(mem_rst_n), .wr_valid(mem_valid), .wr_ready(mem_ready),
    .wr_data(mem_group), .wr_in_reset(),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_valid(core_valid), .rd_ready(1'b1),
    .rd_data(core_group), .rd_in_reset(), .rd_level()
  );

  // core configuration to mem
  logic [15:0] setting;
  logic        setting_busy;
  logic [15:0] mem_setting;
  logic        mem_setting_update;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      setting <= '0;
    else if (core_valid && !setting_busy)
      setting <= core_group[15:0];

  cdc_bundle #(.WIDTH(16)) setting_link (
    .src_clk(core_clk), .src_rst_n(core_rst_n), .src_data(setting), .src_send(core_valid),
    .src_busy(setting_busy), .src_done(),
    .dst_clk(mem_clk), .dst_rst_n(mem_rst_n), .dst_data(mem_setting), .dst_update(mem_setting_update)
  );

  // mem holds the sensor side in reset on a setting bit, as the link monitor does
  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n)
      sensor_hold <= 1'b0;
    else if (mem_setting_update)
      sensor_hold <= mem_setting[15];

  // folds
  logic [39:0] core_fold;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_fold <= '0;
    else if (core_valid)
      core_fold <= core_fold ^ core_group;

  always_ff @(posedge core_clk)
    core_out <= ^core_fold;

  always_ff @(posedge mem_clk)
    mem_out <= ^mem_setting;

endmodule
