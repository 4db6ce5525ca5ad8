// 4-bit to 10-bit gearbox with training-word search for one lane
module sensor_gearbox
  import kinabalu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] nibble,           // [3] is the earliest bit
  input  logic       pair_load,        // once every five clocks
  input  logic       second_word,
  input  logic [3:0] offset,           // word boundary, 0..9
  output logic       found,            // valid the clock after pair_load
  output logic [3:0] found_offset,
  output logic [9:0] word
);

  // The oldest bit sits at the top of the history, so a word reads MSB first.
  logic [28:0] history;
  logic [19:0] pair;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      history <= '0;
    else
      history <= {history[24:0], nibble};

  // word pair at the selected boundary, shifted in binary steps
  logic [26:0] shift8;
  logic [22:0] shift4;
  logic [20:0] shift2;
  logic [19:0] shift1;

  always_comb begin
    shift8 = history[26:0];
    if (offset[3])
      shift8[20:0] = history[28:8];
    shift4 = offset[2] ? shift8[26:4] : shift8[22:0];
    shift2 = offset[1] ? shift4[22:2] : shift4[20:0];
    shift1 = offset[0] ? shift2[20:1] : shift2[19:0];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pair <= '0;
    else if (pair_load)
      pair <= shift1;

  assign word = second_word ? pair[9:0] : pair[19:10];

  // A clean training pair at any boundary means that the history repeats every ten bits and that
  // one period is a rotation of the training word. The boundary then sits at the rotation's falling
  // edge. This matches comparing all ten offsets against two training words, at half the logic.
  logic       periodic;
  logic       rotation;
  logic [4:0] half;
  logic [9:0] fall;
  logic [3:0] match_offset;

  always_comb begin
    periodic = 1'b1;
    for (int i = 0; i < 19; i++)
      periodic &= history[i] == history[i + 10];

    half     = history[19:15];
    rotation = history[14:10] == ~half &&
               half inside {5'b11111, 5'b01111, 5'b00111, 5'b00011, 5'b00001,
                            5'b00000, 5'b10000, 5'b11000, 5'b11100, 5'b11110};

    match_offset = '0;
    for (int o = 0; o < 10; o++) begin
      fall[o] = history[o + 15] && !history[o + 14];
      if (fall[o])
        match_offset = 4'(o);
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      found        <= 1'b0;
      found_offset <= '0;
    end else if (pair_load) begin
      found        <= periodic && rotation;
      found_offset <= match_offset;
    end

endmodule
