// ECP5 block RAM for the netlist simulation, in the configurations synth_ecp5 and
// gen_sram_dc_registered produce
//
// Yosys 0.69 installs DP16KD as a blackbox, so the netlist needs this model. It was written
// from the primitive's pins and parameters apart from rtl/cells/fpga/DP16KD.sv. It covers one
// width on both ports (1, 2, 4, 9, 18, or 36 with port A writing and port B reading), the three
// write modes, the port B output register, inverted clocks and initial contents (INITVAL) in the
// x18 form, which is what synth_ecp5 gives a ROM. Anything else is an error.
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
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = '0, parameter [319:0] INITVAL_01 = '0, parameter [319:0] INITVAL_02 = '0,
  parameter [319:0] INITVAL_03 = '0, parameter [319:0] INITVAL_04 = '0, parameter [319:0] INITVAL_05 = '0,
  parameter [319:0] INITVAL_06 = '0, parameter [319:0] INITVAL_07 = '0, parameter [319:0] INITVAL_08 = '0,
  parameter [319:0] INITVAL_09 = '0, parameter [319:0] INITVAL_0A = '0, parameter [319:0] INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, parameter [319:0] INITVAL_0D = '0, parameter [319:0] INITVAL_0E = '0,
  parameter [319:0] INITVAL_0F = '0, parameter [319:0] INITVAL_10 = '0, parameter [319:0] INITVAL_11 = '0,
  parameter [319:0] INITVAL_12 = '0, parameter [319:0] INITVAL_13 = '0, parameter [319:0] INITVAL_14 = '0,
  parameter [319:0] INITVAL_15 = '0, parameter [319:0] INITVAL_16 = '0, parameter [319:0] INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, parameter [319:0] INITVAL_19 = '0, parameter [319:0] INITVAL_1A = '0,
  parameter [319:0] INITVAL_1B = '0, parameter [319:0] INITVAL_1C = '0, parameter [319:0] INITVAL_1D = '0,
  parameter [319:0] INITVAL_1E = '0, parameter [319:0] INITVAL_1F = '0, parameter [319:0] INITVAL_20 = '0,
  parameter [319:0] INITVAL_21 = '0, parameter [319:0] INITVAL_22 = '0, parameter [319:0] INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, parameter [319:0] INITVAL_25 = '0, parameter [319:0] INITVAL_26 = '0,
  parameter [319:0] INITVAL_27 = '0, parameter [319:0] INITVAL_28 = '0, parameter [319:0] INITVAL_29 = '0,
  parameter [319:0] INITVAL_2A = '0, parameter [319:0] INITVAL_2B = '0, parameter [319:0] INITVAL_2C = '0,
  parameter [319:0] INITVAL_2D = '0, parameter [319:0] INITVAL_2E = '0, parameter [319:0] INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, parameter [319:0] INITVAL_31 = '0, parameter [319:0] INITVAL_32 = '0,
  parameter [319:0] INITVAL_33 = '0, parameter [319:0] INITVAL_34 = '0, parameter [319:0] INITVAL_35 = '0,
  parameter [319:0] INITVAL_36 = '0, parameter [319:0] INITVAL_37 = '0, parameter [319:0] INITVAL_38 = '0,
  parameter [319:0] INITVAL_39 = '0, parameter [319:0] INITVAL_3A = '0, parameter [319:0] INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, parameter [319:0] INITVAL_3D = '0, parameter [319:0] INITVAL_3E = '0,
  parameter [319:0] INITVAL_3F = '0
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

  localparam integer WIDTH     = DATA_WIDTH_A;
  localparam bit     WIDE      = WIDTH == 36;
  localparam integer LOW_BITS  = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2
                               : WIDTH == 2 ? 1 : 0;
  // x18 and x36 words take one write enable per 9-bit byte from the low address bits
  localparam integer BYTES     = WIDTH == 36 ? 4 : WIDTH == 18 ? 2 : 1;

  localparam logic [64*320-1:0] INITVAL_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // configuration checks
  initial begin
    if (DATA_WIDTH_B != WIDTH || !(WIDTH inside {1, 2, 4, 9, 18, 36}))
      $error("DP16KD %m: the model needs one width of 1, 2, 4, 9, 18 or 36 on both ports");
    if (REGMODE_A != "NOREG" || !(REGMODE_B inside {"NOREG", "OUTREG"}))
      $error("DP16KD %m: the model has an output register on port B only");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $error("DP16KD %m: the model decodes only chip select 0b000");
    if (!(WRITEMODE_A inside {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"})
        || !(WRITEMODE_B inside {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"}))
      $error("DP16KD %m: unknown write mode");
    if (!(CLKAMUX inside {"CLKA", "INV"}) || !(CLKBMUX inside {"CLKB", "INV"}))
      $error("DP16KD %m: the model takes a clock or its inverse only");
    if (|INITVAL_ALL && WIDTH != 18)
      $error("DP16KD %m: the model takes INITVAL in the x18 form only");
  end

  // pins
  logic [35:0] data_a, data_b;
  logic [13:0] address_a, address_b;
  logic        clock_a, clock_b;

  assign data_a    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
                      DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                      DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
                      DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b    = {18'd0, DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7,
                      DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign clock_a   = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b   = CLKBMUX == "INV" ? !CLKB : CLKB;

  logic [WIDTH-1:0] mem [1 << (14 - LOW_BITS)];
  logic [WIDTH-1:0] latch_a, latch_b, register_b;
  logic [35:0]      read_a, read_b;

  initial begin
    // INITVAL_nn holds words 16nn to 16nn+15, each in 20 bits of which the low 18 are used
    foreach (mem[i]) mem[i] = WIDTH == 18 ? WIDTH'(INITVAL_ALL[(i / 16) * 320 + (i % 16) * 20 +: 18]) : '0;
    latch_a    = '0;
    latch_b    = '0;
    register_b = '0;
  end

  // Writes with their byte enables, and the word a port reads back in its write clock
  function automatic logic [WIDTH-1:0] merged(input logic [WIDTH-1:0] old_word, input logic [35:0] data,
                                              input logic [13:0] address);
    logic [WIDTH-1:0] word = old_word;
    for (int b = 0; b < BYTES; b++)
      if (BYTES == 1 || address[b]) word[b * (WIDTH / BYTES) +: WIDTH / BYTES] = data[b * (WIDTH / BYTES) +: WIDTH / BYTES];
    return word;
  endfunction

  always @(posedge clock_a) begin
    if ({CSA2, CSA1, CSA0} != 3'b000 || RSTA)
      $error("DP16KD %m: chip select or reset used on port A");
    if (CEA) begin
      if (WEA) begin
        mem[address_a[13:LOW_BITS]] <= merged(mem[address_a[13:LOW_BITS]], data_a, address_a);
        if (WRITEMODE_A == "WRITETHROUGH")
          latch_a <= merged(mem[address_a[13:LOW_BITS]], data_a, address_a);
        else if (WRITEMODE_A == "READBEFOREWRITE")
          latch_a <= mem[address_a[13:LOW_BITS]];
      end else if (!WIDE)
        latch_a <= mem[address_a[13:LOW_BITS]];
    end
  end

  always @(posedge clock_b) begin
    if ({CSB2, CSB1, CSB0} != 3'b000 || RSTB)
      $error("DP16KD %m: chip select or reset used on port B");
    if (WIDE && WEB)
      $error("DP16KD %m: port B writes in the x36 mode");
    if (CEB) begin
      if (WEB) begin
        mem[address_b[13:LOW_BITS]] <= merged(mem[address_b[13:LOW_BITS]], data_b, address_b);
        if (WRITEMODE_B == "WRITETHROUGH")
          latch_b <= merged(mem[address_b[13:LOW_BITS]], data_b, address_b);
        else if (WRITEMODE_B == "READBEFOREWRITE")
          latch_b <= mem[address_b[13:LOW_BITS]];
      end else
        latch_b <= mem[address_b[13:LOW_BITS]];
    end
    if (OCEB)
      register_b <= latch_b;
  end

  // In the x36 mode port B reads all 36 bits, the low half on the DOA pins
  assign read_b = 36'(REGMODE_B == "OUTREG" ? register_b : latch_b);
  assign read_a = WIDE ? {18'd0, read_b[17:0]} : 36'(latch_a);

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = read_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? read_b[35:18] : read_b[17:0];

endmodule
/* verilator lint_on UNUSEDSIGNAL */
