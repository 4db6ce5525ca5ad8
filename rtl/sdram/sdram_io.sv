// SDRAM pad registers and clock forwarding
module sdram_io #(
  parameter int DQ_DELAY_TAPS = 0
) (
  input  logic        clk,
  input  logic        sdclk,
  input  logic        rst_n,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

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


  // fabric stage toward the pads
  logic        stage_cke;
  logic [3:0]  stage_cmd;
  logic [1:0]  stage_ba;
  logic [11:0] stage_addr;
  logic [3:0]  stage_dqm;
  logic [31:0] stage_dq;
  logic        stage_dq_off;
  logic [31:0] stage_dq_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_cke    <= 1'b1;
      stage_cmd    <= '1;
      stage_ba     <= '0;
      stage_addr   <= '0;
      stage_dqm    <= '1;
      stage_dq     <= '0;
      stage_dq_off <= 1'b1;
    end else begin
      stage_cke    <= cke;
      stage_cmd    <= {cs_n, ras_n, cas_n, we_n};
      stage_ba     <= ba;
      stage_addr   <= addr;
      stage_dqm    <= dqm;
      stage_dq     <= dq_out;
      stage_dq_off <= !dq_oe;
    end
  end

  // SDRAM clock, D0 high so the pin follows sdclk
  ODDRX1F clock_out (
    .SCLK (sdclk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_clk)
  );

  // control and address output registers
  // The pad registers have no reset of their own and take the stage's reset values at the next
  // edge. A reset asserted between edges would otherwise move CS# or DQ inside the SDRAM's hold
  // window. Configuration starts them at 1 (CKE, commands, DQM, DQ off) or 0 (address, data).
  (* keep *) OFS1P3BX cke_reg (.PD(1'b0), .D(stage_cke), .SP(1'b1), .SCLK(clk), .Q(sdram_cke));
  (* keep *) OFS1P3BX cs_reg  (.PD(1'b0), .D(stage_cmd[3]), .SP(1'b1), .SCLK(clk), .Q(sdram_cs_n));
  (* keep *) OFS1P3BX ras_reg (.PD(1'b0), .D(stage_cmd[2]), .SP(1'b1), .SCLK(clk), .Q(sdram_ras_n));
  (* keep *) OFS1P3BX cas_reg (.PD(1'b0), .D(stage_cmd[1]), .SP(1'b1), .SCLK(clk), .Q(sdram_cas_n));
  (* keep *) OFS1P3BX we_reg  (.PD(1'b0), .D(stage_cmd[0]), .SP(1'b1), .SCLK(clk), .Q(sdram_we_n));

  for (genvar i = 0; i < 2; i++) begin : g_ba
    (* keep *) OFS1P3DX ba_reg (.CD(1'b0), .D(stage_ba[i]), .SP(1'b1), .SCLK(clk), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 12; i++) begin : g_addr
    (* keep *) OFS1P3DX addr_reg (.CD(1'b0), .D(stage_addr[i]), .SP(1'b1), .SCLK(clk), .Q(sdram_addr[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_dqm
    (* keep *) OFS1P3BX dqm_reg (.PD(1'b0), .D(stage_dqm[i]), .SP(1'b1), .SCLK(clk), .Q(sdram_dqm[i]));
  end

  // data pins, each with its own output, tristate and input register
  for (genvar i = 0; i < 32; i++) begin : g_dq
    logic out_q, off_q, pad_in, capture_in, in_q;

    (* keep *) OFS1P3DX out_reg (.CD(1'b0), .D(stage_dq[i]), .SP(1'b1), .SCLK(clk), .Q(out_q));
    (* keep *) OFS1P3BX off_reg (.PD(1'b0), .D(stage_dq_off), .SP(1'b1), .SCLK(clk), .Q(off_q));

    BB pad (.I(out_q), .T(off_q), .O(pad_in), .B(sdram_dq[i]));

    if (DQ_DELAY_TAPS > 0) begin : g_delay
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DQ_DELAY_TAPS)) input_delay (
        .A (pad_in),
        .Z (capture_in)
      );
    end else begin : g_direct
      assign capture_in = pad_in;
    end

    (* keep *) IFS1P3DX in_reg (.CD(1'b0), .D(capture_in), .SP(1'b1), .SCLK(clk), .Q(in_q));

    assign stage_dq_in[i] = in_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dq_in <= '0;
    else
      dq_in <= stage_dq_in;
  end

endmodule
