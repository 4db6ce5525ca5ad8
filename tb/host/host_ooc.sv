// Out-of-context timing harness: host_bridge and regfile joined as at the top level
module host_ooc
  import kinabalu_pkg::*;
(
  input  logic         host_clk,
  input  logic         host_rst_n,
  inout  wire  [7:0]   usb_data,
  input  wire          usb_rxf_n,
  input  wire          usb_txe_n,
  output wire          usb_rd_n,
  output wire          usb_wr_n,
  output wire          usb_oe_n,
  output wire          usb_siwu_n,
  output logic         host_toggle,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output core_cfg_t    core_cfg,
  output mem_cfg_t     mem_cfg,
  output sensor_cfg_t  sensor_cfg,
  output eth_cfg_t     eth_cfg,
  input  logic [2:0]   cfg_current,
  input  core_stat_t   core_stat,
  input  logic [15:0]  buffer_dropped,
  input  mem_stat_t    mem_stat,
  input  sensor_stat_t sensor_stat,
  input  logic [15:0]  sensor_overflows,
  input  eth_stat_t    eth_stat
);

  logic        req_valid, req_ready, req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid, rsp_ready;
  logic [7:0]  rsp_status;
  logic [31:0] rsp_data;
  logic [15:0] cmd_timeouts, cmd_discards;

  // USB FIFO pads
  // The I/O registers inside host_bridge only pack next to a located pad, so the harness
  // carries the pads itself. Their sites come from the pin constraints at pre-pack time.
  logic [7:0] usb_data_in, usb_data_out, usb_data_off;
  logic       rxf_in, txe_in, rd_out, wr_out, oe_out, siwu_out;

  for (genvar i = 0; i < 8; i++) begin : usb_pad
    BB buffer (.I(usb_data_out[i]), .T(usb_data_off[i]), .O(usb_data_in[i]), .B(usb_data[i]));
  end

  IB rxf_pad  (.I(usb_rxf_n), .O(rxf_in));
  IB txe_pad  (.I(usb_txe_n), .O(txe_in));
  OB rd_pad   (.I(rd_out), .O(usb_rd_n));
  OB wr_pad   (.I(wr_out), .O(usb_wr_n));
  OB oe_pad   (.I(oe_out), .O(usb_oe_n));
  OB siwu_pad (.I(siwu_out), .O(usb_siwu_n));

  host_bridge bridge (
    .clk(host_clk), .rst_n(host_rst_n), .usb_data_in, .usb_data_out, .usb_data_off,
    .usb_rxf_n(rxf_in), .usb_txe_n(txe_in), .usb_rd_n(rd_out), .usb_wr_n(wr_out),
    .usb_oe_n(oe_out), .usb_siwu_n(siwu_out), .clk_toggle(host_toggle),
    .core_clk, .core_rst_n, .req_valid, .req_ready, .req_write, .req_addr, .req_wdata,
    .rsp_valid, .rsp_ready, .rsp_status, .rsp_data, .cmd_timeouts, .cmd_discards
  );

  regfile registers (
    .clk(core_clk), .rst_n(core_rst_n),
    .req_valid, .req_ready, .req_write, .req_addr, .req_wdata,
    .rsp_valid, .rsp_ready, .rsp_status, .rsp_data,
    .core_cfg, .mem_cfg, .sensor_cfg, .eth_cfg,
    .mem_cfg_current(cfg_current[0]), .sensor_cfg_current(cfg_current[1]), .eth_cfg_current(cfg_current[2]),
    .core_stat, .buffer_dropped, .sensor_overflows, .mem_stat, .sensor_stat, .eth_stat,
    .host_timeouts(cmd_timeouts), .host_discards(cmd_discards),
    .trace_addr(), .trace_write(), .trace_wdata(), .trace_read(), .trace_rdata('0), .trace_mapped(1'b0),
    .trace_writable(1'b0)
  );

endmodule
