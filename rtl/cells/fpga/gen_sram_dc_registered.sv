// Generic dual-clock SRAM with registered read data, FPGA wrapper (DP16KD output register)
module gen_sram_dc_registered #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  localparam int AW = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic             wr_clk,
  input  logic             wr_en,
  input  logic [AW-1:0]    wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_en,
  input  logic [AW-1:0]    rd_addr,
  output logic [WIDTH-1:0] rd_data
);

  // Yosys maps an inferred memory with the output register off and leaves a following flop in
  // the fabric, so the blocks are instantiated here. Each block is as wide as the depth allows.
  localparam int BLOCK_WIDTH = DEPTH <= 1024 ? 18 : DEPTH <= 2048 ? 9 : DEPTH <= 4096 ? 4
                             : DEPTH <= 8192 ? 2 : 1;
  localparam int LOW_BITS    = BLOCK_WIDTH == 18 ? 4 : BLOCK_WIDTH == 9 ? 3 : BLOCK_WIDTH == 4 ? 2
                             : BLOCK_WIDTH == 2 ? 1 : 0;
  localparam int BLOCKS      = (WIDTH + BLOCK_WIDTH - 1) / BLOCK_WIDTH;

  if (DEPTH > 16384) begin : depth_check
    $error("gen_sram_dc_registered: DEPTH %0d needs cascaded blocks, which are not built", DEPTH);
  end

  // addresses and data words
  logic [13:0]                   write_address, read_address;
  logic [BLOCKS*BLOCK_WIDTH-1:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */  // the bits above WIDTH in the last block
  logic [BLOCKS*BLOCK_WIDTH-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // In the x18 mode the two low address bits of a port are its byte write enables.
  assign write_address = (14'(wr_addr) << LOW_BITS) | (BLOCK_WIDTH == 18 ? 14'd3 : 14'd0);
  assign read_address  = 14'(rd_addr) << LOW_BITS;
  assign write_word    = (BLOCKS*BLOCK_WIDTH)'(wr_data);
  assign rd_data       = read_word[WIDTH-1:0];

  for (genvar b = 0; b < BLOCKS; b++) begin : block
    logic [17:0] write_slice;
    /* verilator lint_off UNUSEDSIGNAL */  // the pins above BLOCK_WIDTH
    logic [17:0] read_slice;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_slice = 18'(write_word[b*BLOCK_WIDTH +: BLOCK_WIDTH]);
    assign read_word[b*BLOCK_WIDTH +: BLOCK_WIDTH] = read_slice[BLOCK_WIDTH-1:0];

    DP16KD #(
      .DATA_WIDTH_A(BLOCK_WIDTH), .DATA_WIDTH_B(BLOCK_WIDTH),
      .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) ram (
      // write port, enabled through WEA alone to halve the load on wr_en
      .CLKA(wr_clk), .CEA(1'b1), .WEA(wr_en), .OCEA(1'b1), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]),
      .ADA10(write_address[10]), .ADA9(write_address[9]), .ADA8(write_address[8]),
      .ADA7(write_address[7]), .ADA6(write_address[6]), .ADA5(write_address[5]),
      .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
      .ADA1(write_address[1]), .ADA0(write_address[0]),
      .DIA17(write_slice[17]), .DIA16(write_slice[16]), .DIA15(write_slice[15]),
      .DIA14(write_slice[14]), .DIA13(write_slice[13]), .DIA12(write_slice[12]),
      .DIA11(write_slice[11]), .DIA10(write_slice[10]), .DIA9(write_slice[9]),
      .DIA8(write_slice[8]), .DIA7(write_slice[7]), .DIA6(write_slice[6]), .DIA5(write_slice[5]),
      .DIA4(write_slice[4]), .DIA3(write_slice[3]), .DIA2(write_slice[2]), .DIA1(write_slice[1]),
      .DIA0(write_slice[0]),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
      .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

      // read port, the output register always enabled
      .CLKB(rd_clk), .CEB(rd_en), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]),
      .ADB10(read_address[10]), .ADB9(read_address[9]), .ADB8(read_address[8]),
      .ADB7(read_address[7]), .ADB6(read_address[6]), .ADB5(read_address[5]),
      .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
      .ADB1(read_address[1]), .ADB0(read_address[0]),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0),
      .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .DOB17(read_slice[17]), .DOB16(read_slice[16]), .DOB15(read_slice[15]),
      .DOB14(read_slice[14]), .DOB13(read_slice[13]), .DOB12(read_slice[12]),
      .DOB11(read_slice[11]), .DOB10(read_slice[10]), .DOB9(read_slice[9]), .DOB8(read_slice[8]),
      .DOB7(read_slice[7]), .DOB6(read_slice[6]), .DOB5(read_slice[5]), .DOB4(read_slice[4]),
      .DOB3(read_slice[3]), .DOB2(read_slice[2]), .DOB1(read_slice[1]), .DOB0(read_slice[0])
    );
  end

endmodule
