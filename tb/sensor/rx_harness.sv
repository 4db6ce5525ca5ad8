// sensor_rx with its link monitor, PHY start-up and resets, wired as the top level wires them
module rx_harness
  import kinabalu_pkg::*;
#(
  parameter int COLS = 2048,
  parameter int ROWS = 8,
  parameter bit WRONG_ORDER = 1'b0    // PHY reset released with the edge clock running
) (
  input  logic          clk_pad,
  input  logic          frame_pad,
  input  logic [15:0]   data_pad,
  input  logic          phy_rst,
  input  logic          ref_clk,
  input  logic          mem_clk,
  input  logic          mem_rst_n,
  input  sensor_cfg_t   cfg,
  output logic          sensor_clk,
  output logic          grp_valid,
  output sensor_group_t grp_data,
  output sensor_stat_t  stat,
  output logic          link_up,
  output logic          link_loss,
  output logic [15:0]   losses,
  output logic          sensor_hold
);

  logic        sensor_rst_n;
  logic        clk_toggle;
  logic        link_ok;
  logic        link_fault;
  logic        stat_rst_n;
  logic        start_stop;
  logic        start_reset;
  logic        phy_ready;
  logic        phy_restart;

  reset_sync sensor_reset (
    .clk       (sensor_clk),
    .rst_in_n  (!sensor_hold),
    .rst_out_n (sensor_rst_n)
  );

  reset_sync stat_reset (
    .clk       (sensor_clk),
    .rst_in_n  (!phy_rst),
    .rst_out_n (stat_rst_n)
  );

  sensor_phy_start phy_start (
    .clk       (ref_clk),
    .rst_n     (!phy_rst),
    .restart   (phy_restart),
    .eclk_stop (start_stop),
    .phy_reset (start_reset),
    .ready     (phy_ready)
  );

  // the wrong order keeps the edge clock running and releases the PHY with the power-on reset
  sensor_rx #(.COLS(COLS), .ROWS(ROWS)) dut (
    .sensor_clk_pad   (clk_pad),
    .sensor_frame_pad (frame_pad),
    .sensor_data_pad  (data_pad),
    .eclk_stop        (WRONG_ORDER ? 1'b0 : start_stop),
    .phy_reset        (WRONG_ORDER ? phy_rst : start_reset),
    .stat_rst_n       (stat_rst_n),
    .rst_n            (sensor_rst_n),
    .cfg              (cfg),
    .sensor_clk       (sensor_clk),
    .clk_toggle       (clk_toggle),
    .grp_valid        (grp_valid),
    .grp_data         (grp_data),
    .link_ok          (link_ok),
    .link_fault       (link_fault),
    .stat             (stat)
  );

  link_monitor monitor (
    .clk         (mem_clk),
    .rst_n       (mem_rst_n),
    .clk_toggle  (clk_toggle),
    .link_ok     (link_ok),
    .link_fault  (link_fault),
    .phy_ready   (phy_ready),
    .phy_restart (phy_restart),
    .sensor_hold (sensor_hold),
    .link_up     (link_up),
    .link_loss   (link_loss),
    .losses      (losses)
  );

endmodule
