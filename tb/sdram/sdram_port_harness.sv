// Pinned place-and-route harness for one sdram_port, user side fed from a shift register
module sdram_port_harness (
  input  logic        clk,
  input  logic        sdclk,
  input  logic        rst_n,
  input  logic        stimulus_in,
  output logic        observe,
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

  logic [71:0] stimulus;
  logic [36:0] sampled;
  logic        cmd_ready, wdata_ready, rdata_valid, wack, ready;
  logic [31:0] rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stimulus <= '0;
      sampled  <= '0;
      observe  <= 1'b0;
    end else begin
      stimulus <= {stimulus[70:0], stimulus_in};
      sampled  <= {rdata, rdata_valid, cmd_ready, wdata_ready, wack, ready};
      observe  <= ^sampled;
    end
  end

  sdram_port port (
    .clk, .sdclk, .rst_n,
    .cmd_valid   (stimulus[0]),
    .cmd_ready,
    .cmd_write   (stimulus[1]),
    .cmd_addr    (stimulus[24:2]),
    .cmd_len     (stimulus[34:25]),
    .wdata_valid (stimulus[35]),
    .wdata_ready,
    .wdata       (stimulus[67:36]),
    .rdata_valid,
    .rdata_ready (stimulus[68]),
    .rdata,
    .wack, .ready,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq
  );

endmodule
