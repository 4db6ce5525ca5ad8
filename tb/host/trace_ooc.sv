// Out-of-context timing harness: regfile and trace joined as at the top level
module trace_ooc
  import kinabalu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [7:0]   rsp_status,
  output logic [31:0]  rsp_data,

  output core_cfg_t    core_cfg,
  output mem_cfg_t     mem_cfg,
  output sensor_cfg_t  sensor_cfg,
  output eth_cfg_t     eth_cfg,
  input  logic [2:0]   cfg_current,
  input  core_stat_t   core_stat,
  input  logic [15:0]  buffer_dropped,
  input  mem_stat_t    mem_stat,
  input  sensor_stat_t sensor_stat,
  input  eth_stat_t    eth_stat,
  input  logic [31:0]  host_errors,

  input  logic [255:0] probe,
  input  logic [7:0]   events
);

  logic [7:0]  trace_addr;
  logic        trace_write, trace_read, trace_mapped, trace_writable;
  logic [31:0] trace_wdata, trace_rdata;

  regfile registers (
    .clk(core_clk), .rst_n(core_rst_n),
    .req_valid, .req_ready, .req_write, .req_addr, .req_wdata,
    .rsp_valid, .rsp_ready, .rsp_status, .rsp_data,
    .core_cfg, .mem_cfg, .sensor_cfg, .eth_cfg,
    .mem_cfg_current(cfg_current[0]), .sensor_cfg_current(cfg_current[1]), .eth_cfg_current(cfg_current[2]),
    .core_stat, .buffer_dropped, .mem_stat, .sensor_stat, .eth_stat,
    .host_timeouts(host_errors[31:16]), .host_discards(host_errors[15:0]),
    .trace_addr, .trace_write, .trace_wdata, .trace_read, .trace_rdata, .trace_mapped, .trace_writable
  );

  trace core_trace (
    .clk(core_clk), .rst_n(core_rst_n), .probe, .events,
    .reg_addr(trace_addr), .reg_write(trace_write), .reg_wdata(trace_wdata), .reg_read(trace_read),
    .reg_rdata(trace_rdata), .reg_mapped(trace_mapped), .reg_writable(trace_writable)
  );

endmodule
