// ECP5 true dual-port block RAM, a blackbox for synthesis and a model for simulation
//
// The model covers only what gen_sram_dc_registered uses: writes on port A, reads on port B, one
// data width on both ports and the chip selects tied low. It reports anything else as an error.
`ifdef SYNTHESIS
(* blackbox *)
`endif
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
         DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
         DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
         DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
         DOB3, DOB2, DOB1, DOB0
);
/* verilator lint_on UNUSEDPARAM */

`ifndef SYNTHESIS
  localparam integer WIDTH    = DATA_WIDTH_A;
  localparam integer LOW_BITS = WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;

  initial begin
    if (DATA_WIDTH_B != WIDTH || !(WIDTH inside {1, 2, 4, 9, 18}))
      $error("DP16KD %m: the model needs one width of 1, 2, 4, 9 or 18 on both ports");
    if (REGMODE_A != "NOREG" || !(REGMODE_B inside {"NOREG", "OUTREG"}))
      $error("DP16KD %m: the model has no output register on port A");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $error("DP16KD %m: the model decodes only chip select 0b000");
  end

  logic [17:0] data_a;
  logic [13:0] address_a, address_b;
  logic [17:0] read_b;

  assign data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
                   DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
                      ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
                      ADB1, ADB0};

  logic [WIDTH-1:0] mem [1 << (14 - LOW_BITS)];
  logic [WIDTH-1:0] array_b;
  logic [WIDTH-1:0] register_b;

  always @(posedge CLKA) begin
    if ({CSA2, CSA1, CSA0} != 3'b000)
      $error("DP16KD %m: chip select A is not tied low");
    if (CEA && WEA)
      mem[address_a[13:LOW_BITS]] <= data_a[WIDTH-1:0];
  end

  // read, then the optional output register
  always @(posedge CLKB) begin
    if ({CSB2, CSB1, CSB0} != 3'b000 || WEB || RSTB)
      $error("DP16KD %m: port B is used for more than reads");
    if (CEB)
      array_b <= mem[address_b[13:LOW_BITS]];
    if (OCEB)
      register_b <= array_b;
  end

  assign read_b = 18'(REGMODE_B == "OUTREG" ? register_b : array_b);
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = '0;
`endif

endmodule
/* verilator lint_on UNUSEDSIGNAL */
