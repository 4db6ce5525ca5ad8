// Drives DP16KD blocks as gen_sram_dc_registered does and writes every port B output, one file
// a configuration, so that two models of the block can be compared line by line
`timescale 1ns/1ps

module dp16kd_compare_tb;

  parameter int CLOCKS = 20000;

  int finished = 0;

  for (genvar w = 0; w < 5; w++) begin : width
    localparam int WIDTH = w == 0 ? 1 : w == 1 ? 2 : w == 2 ? 4 : w == 3 ? 9 : 18;
    dp16kd_compare_unit #(.WIDTH(WIDTH), .REGMODE("OUTREG"), .CLOCKS(CLOCKS)) registered ();
    dp16kd_compare_unit #(.WIDTH(WIDTH), .REGMODE("NOREG"), .CLOCKS(CLOCKS)) plain ();
  end

  always @(finished) if (finished == 10) $finish;

endmodule

module dp16kd_compare_unit #(
  parameter int    WIDTH   = 18,
  parameter string REGMODE = "OUTREG",
  parameter int    CLOCKS  = 20000
);

  localparam int LOW_BITS = WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
  localparam int AW       = 14 - LOW_BITS;

  // Unrelated clock periods, so the two ports' edges drift against each other
  logic wr_clk = 0, rd_clk = 0;
  always #3.7 wr_clk = ~wr_clk;
  always #5.3 rd_clk = ~rd_clk;

  logic          wr_en = 0, rd_en = 0, out_en = 1;
  logic [AW-1:0] wr_addr = '0, rd_addr = '0;
  logic [17:0]   wr_data = '0;
  logic [13:0]   write_address, read_address;
  logic [17:0]   read_data;

  // In the x18 mode the two low address bits are the byte write enables, both set
  assign write_address = (14'(wr_addr) << LOW_BITS) | (WIDTH == 18 ? 14'd3 : 14'd0);
  assign read_address  = 14'(rd_addr) << LOW_BITS;

  DP16KD #(
    .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH),
    .REGMODE_A("NOREG"), .REGMODE_B(REGMODE),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) ram (
    .CLKA(wr_clk), .CEA(1'b1), .WEA(wr_en), .OCEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]),
    .ADA10(write_address[10]), .ADA9(write_address[9]), .ADA8(write_address[8]),
    .ADA7(write_address[7]), .ADA6(write_address[6]), .ADA5(write_address[5]),
    .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
    .ADA1(write_address[1]), .ADA0(write_address[0]),
    .DIA17(wr_data[17]), .DIA16(wr_data[16]), .DIA15(wr_data[15]), .DIA14(wr_data[14]),
    .DIA13(wr_data[13]), .DIA12(wr_data[12]), .DIA11(wr_data[11]), .DIA10(wr_data[10]),
    .DIA9(wr_data[9]), .DIA8(wr_data[8]), .DIA7(wr_data[7]), .DIA6(wr_data[6]), .DIA5(wr_data[5]),
    .DIA4(wr_data[4]), .DIA3(wr_data[3]), .DIA2(wr_data[2]), .DIA1(wr_data[1]), .DIA0(wr_data[0]),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

    .CLKB(rd_clk), .CEB(rd_en), .WEB(1'b0), .OCEB(out_en), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]),
    .ADB10(read_address[10]), .ADB9(read_address[9]), .ADB8(read_address[8]),
    .ADB7(read_address[7]), .ADB6(read_address[6]), .ADB5(read_address[5]),
    .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
    .ADB1(read_address[1]), .ADB0(read_address[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0),
    .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(read_data[17]), .DOB16(read_data[16]), .DOB15(read_data[15]), .DOB14(read_data[14]),
    .DOB13(read_data[13]), .DOB12(read_data[12]), .DOB11(read_data[11]), .DOB10(read_data[10]),
    .DOB9(read_data[9]), .DOB8(read_data[8]), .DOB7(read_data[7]), .DOB6(read_data[6]),
    .DOB5(read_data[5]), .DOB4(read_data[4]), .DOB3(read_data[3]), .DOB2(read_data[2]),
    .DOB1(read_data[1]), .DOB0(read_data[0])
  );

  // Each side draws from its own generator, so the stimulus does not depend on the order in
  // which the simulator runs the two blocks
  function automatic logic [31:0] next(input logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  logic [31:0] write_state = 32'h1234_5678, read_state = 32'h9ABC_DEF0;

  // Addresses stay within 64 words, so reads often meet recent writes
  always @(negedge wr_clk) begin
    write_state = next(write_state);
    wr_en   <= write_state[0];
    wr_addr <= AW'(write_state[6:1]);
    wr_data <= write_state[31:14];
  end

  always @(negedge rd_clk) begin
    read_state = next(read_state);
    rd_en   <= read_state[1:0] != 2'b00;
    out_en  <= read_state[4:2] != 3'b000;
    rd_addr <= AW'(read_state[10:5]);
  end

  int    reads = 0;
  int    file;
  string directory;

  initial begin
    if (!$value$plusargs("out=%s", directory)) directory = ".";
    file = $fopen($sformatf("%s/x%0d_%s.txt", directory, WIDTH, REGMODE), "w");
  end

  always @(posedge rd_clk) begin
    #0.1;
    if (reads < CLOCKS) $fdisplay(file, "%0d %h", reads, read_data[WIDTH-1:0]);
    reads++;
    if (reads == CLOCKS) begin
      $fclose(file);
      dp16kd_compare_tb.finished++;
    end
  end

endmodule
