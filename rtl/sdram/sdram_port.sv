// One SDRAM channel: controller and pad logic
module sdram_port #(
  parameter int INIT_CYCLES    = 26_700,
  parameter int REFRESH_CYCLES = 1_024,
  parameter int READ_DELAY     = 8,
  parameter int DQ_DELAY_TAPS  = 0
) (
  input  logic        clk,
  input  logic        sdclk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [22:0] cmd_addr,
  input  logic [9:0]  cmd_len,

  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [31:0] wdata,

  output logic        rdata_valid,
  input  logic        rdata_ready,
  output logic [31:0] rdata,

  output logic        wack,
  output logic        ready,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  logic        io_cke, io_cs_n, io_ras_n, io_cas_n, io_we_n, io_dq_oe;
  logic [1:0]  io_ba;
  logic [11:0] io_addr;
  logic [3:0]  io_dqm;
  logic [31:0] io_dq_out, io_dq_in;

  sdram_channel #(
    .INIT_CYCLES    (INIT_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .READ_DELAY     (READ_DELAY)
  ) channel (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_len     (cmd_len),
    .wdata_valid (wdata_valid),
    .wdata_ready (wdata_ready),
    .wdata       (wdata),
    .rdata_valid (rdata_valid),
    .rdata_ready (rdata_ready),
    .rdata       (rdata),
    .wack        (wack),
    .ready       (ready),
    .io_cke      (io_cke),
    .io_cs_n     (io_cs_n),
    .io_ras_n    (io_ras_n),
    .io_cas_n    (io_cas_n),
    .io_we_n     (io_we_n),
    .io_ba       (io_ba),
    .io_addr     (io_addr),
    .io_dqm      (io_dqm),
    .io_dq_out   (io_dq_out),
    .io_dq_oe    (io_dq_oe),
    .io_dq_in    (io_dq_in)
  );

  sdram_io #(.DQ_DELAY_TAPS(DQ_DELAY_TAPS)) pads (
    .clk         (clk),
    .sdclk       (sdclk),
    .rst_n       (rst_n),
    .cke         (io_cke),
    .cs_n        (io_cs_n),
    .ras_n       (io_ras_n),
    .cas_n       (io_cas_n),
    .we_n        (io_we_n),
    .ba          (io_ba),
    .addr        (io_addr),
    .dqm         (io_dqm),
    .dq_out      (io_dq_out),
    .dq_oe       (io_dq_oe),
    .dq_in       (io_dq_in),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_addr  (sdram_addr),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

endmodule
