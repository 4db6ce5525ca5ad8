// Self-test of sdram_model, where +bad=<n> plants one fault that must be flagged
`timescale 1ns/1ps

module tb_sdram_model;

  localparam real PERIOD = 7.5;

  logic        clk = 0;
  logic        cke = 1, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
  logic [1:0]  ba = 0;
  logic [11:0] addr = 0;
  logic [3:0]  dqm = 4'hF;
  logic [31:0] dq_drive = 0;
  logic        dq_oe = 0;
  wire  [31:0] dq;

  assign dq = dq_oe ? dq_drive : 32'bz;

  always #(PERIOD / 2) clk = ~clk;

  sdram_model #(.NAME("tb"), .T_POWERUP(1000.0), .BOARD_CLK(0.7), .BOARD_CMD(0.9), .BOARD_DQ(0.8)) dut (
    .sdram_clk(clk), .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
    .sdram_we_n(we_n), .sdram_ba(ba), .sdram_addr(addr), .sdram_dqm(dqm), .sdram_dq(dq));

  int bad = 0;
  int errors = 0;

  // Commands change on the falling edge, half a clock of setup and hold
  task automatic command(input logic [2:0] rcw, input logic [1:0] bank = 0, input logic [11:0] address = 0);
    @(negedge clk);
    if (bad == 5) #(PERIOD / 2 - 1.0);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, rcw};
    ba   = bank;
    addr = address;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
  endtask

  task automatic nop(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  localparam logic [2:0] MRS = 3'b000, REF = 3'b001, PRE = 3'b010, ACT = 3'b011, WR = 3'b100, RD = 3'b101, BST = 3'b110;

  logic [31:0] captured [8];

  initial begin
    void'($value$plusargs("bad=%d", bad));
    #1100;

    // init
    command(PRE, 0, 12'h400);
    nop(3);
    command(REF);
    nop(9);
    command(REF);
    nop(9);
    command(MRS, 0, {2'b00, 1'b0, 2'b00, 3'd3, 1'b0, 3'd3});
    nop(2);

    // write burst of 8
    command(ACT, 2'd1, 12'h123);
    nop(bad == 1 ? 0 : 2);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, WR};
    ba = 2'd1; addr = 12'h010;
    dq_oe = 1; dqm = 4'h0;
    for (int i = 0; i < 8; i++) begin
      dq_drive = 32'hA5000000 + i;
      @(negedge clk);
      {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    end
    dq_oe = 0; dqm = 4'hF;
    if (bad == 2) begin
      {cs_n, ras_n, cas_n, we_n} = {1'b0, PRE};
      addr = 0;
      @(negedge clk);
      {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    end
    nop(2);

    // read it back, sampling on the controller edge CL clocks after READ
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, RD};
    ba = 2'd1; addr = 12'h010;
    dqm = 4'h0;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    @(posedge clk);
    @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      #(0.7 + 0.8 + (bad == 3 ? 3.5 : 0.3));
      captured[i] = dq;
    end
    dqm = 4'hF;
    for (int i = 0; i < 8; i++)
      if (captured[i] !== 32'hA5000000 + i) begin
        errors++;
        $display("read beat %0d: %h", i, captured[i]);
      end

    command(PRE, 2'd1, 12'h000);
    nop(3);
    if (bad == 4) nop(2200);
    command(REF);
    nop(20);

    if (bad == 0) begin
      if (errors == 0 && dut.violations == 0) $display("PASS tb_sdram_model");
      else $display("FAIL tb_sdram_model: %0d data errors, %0d violations", errors, dut.violations);
    end else begin
      if (errors != 0 || dut.violations != 0) $display("PASS tb_sdram_model_bad%0d (caught: %0d data errors, %0d violations)", bad, errors, dut.violations);
      else $display("FAIL tb_sdram_model_bad%0d: planted fault not caught", bad);
    end
    $finish;
  end

endmodule
