// Sensor receiver, link monitor and sensor FIFO as at the top level, for the crossing check
module crossing_sensor
  import kinabalu_pkg::*;
(
  input  logic        sensor_clk,
  input  logic        sensor_frame,
  input  logic [15:0] sensor_data,
  input  logic        mem_clk,
  input  logic        rst_button_n,
  output logic        mem_out
);

  // resets
  logic sensor_sclk, sensor_rst_n, mem_rst_n, sensor_hold;

  reset_sync sensor_release (.clk(sensor_sclk), .rst_in_n(rst_button_n && !sensor_hold), .rst_out_n(sensor_rst_n));
  reset_sync mem_release (.clk(mem_clk), .rst_in_n(rst_button_n), .rst_out_n(mem_rst_n));

  // receiver and monitor
  logic          group_valid, clk_toggle, link_ok, link_fault, link_up, link_loss;
  sensor_group_t group;
  sensor_stat_t  stat;
  logic [15:0]   losses;

  sensor_rx receiver (
    .sensor_clk_pad(sensor_clk), .sensor_frame_pad(sensor_frame), .sensor_data_pad(sensor_data),
    .phy_rst(!rst_button_n), .rst_n(sensor_rst_n), .cfg(SENSOR_CFG_RESET),
    .sensor_clk(sensor_sclk), .clk_toggle(clk_toggle),
    .grp_valid(group_valid), .grp_data(group), .link_ok, .link_fault, .stat
  );

  link_monitor monitor (
    .clk(mem_clk), .rst_n(mem_rst_n), .clk_toggle, .link_ok, .link_fault,
    .sensor_hold, .link_up, .link_loss, .losses
  );

  // sensor to mem
  logic          mem_valid;
  sensor_group_t mem_group;

  async_fifo #(.WIDTH($bits(sensor_group_t)), .DEPTH_LOG2(6)) sensor_fifo (
    .wr_clk(sensor_sclk), .wr_rst_n(sensor_rst_n), .wr_valid(group_valid), .wr_ready(),
    .wr_data(group), .wr_in_reset(),
    .rd_clk(mem_clk), .rd_rst_n(mem_rst_n && !sensor_hold), .rd_valid(mem_valid),
    .rd_ready(1'b1), .rd_data(mem_group), .rd_in_reset(), .rd_level()
  );

  always_ff @(posedge mem_clk)
    mem_out <= ^{mem_valid, mem_group, link_up, link_loss, losses};

endmodule
