// Serial source for the sensor link: forwarded clock, per-lane skew, frames and fault injection
`timescale 1ns / 1ps
module link_source
  import kinabalu_pkg::*;
#(
  parameter int COLS = 2048,
  parameter int ROWS = 8
) (
  output logic        clk_pad,
  output logic        frame_pad,
  output logic [15:0] data_pad
);

  localparam int    GROUPS = COLS / 16;
  localparam int    ROW_SLOTS = GROUPS + LINK_BLANK_SLOTS;
  localparam real   BIT_NS = 2.0833;

  // controls, set by the testbench
  bit        running = 1'b0;
  real       skew [17];
  real       clock_delay = 0.3;
  int        training_left = 0;
  int        blank_rows = 4;
  bit [16:0] stuck = '0;
  bit        corrupt = 1'b0;

  // position in the stream
  int        frame_id = 0;
  int        row = 0;
  int        slot = 0;
  bit        at_frame_start;
  bit        at_tail_start;
  realtime   frame_start_time;
  realtime   tail_start_time;

  logic        clk_line = 1'b0;
  logic [16:0] bit_line = '0;
  logic [16:0] pad;

  // same image in every frame, when loaded
  logic [9:0] image [];

  initial
    for (int lane = 0; lane < 17; lane++)
      skew[lane] = 0.0;

  function automatic logic [9:0] pixel(int frame, int r, int s, int lane);
    if (image.size() != 0)
      return image[r * COLS + 16 * s + lane];
    if (r == 0 && s == 0 && lane == 0)
      return 10'(frame);
    return 10'((frame * 1103 + r * 977 + s * 131 + lane * 29) ^ (s * lane * 7) ^ (r * lane));
  endfunction

  // restart the frame sequence, as a head does after power-up
  task automatic restart(int training_slots);
    training_left = training_slots;
    row  = 0;
    slot = 0;
  endtask

  task automatic next_slot(output logic [16:0][9:0] words);
    at_frame_start = 1'b0;
    at_tail_start  = 1'b0;
    if (training_left > 0) begin
      training_left--;
      words = {17{LINK_TRAINING_WORD}};
      return;
    end

    if (row < ROWS && slot < GROUPS) begin
      if (slot == 0)
        words[16] = (row == 0) ? CTRL_SOF : CTRL_SOL;
      else if (slot == GROUPS - 1 && row == ROWS - 1)
        words[16] = CTRL_EOF;
      else
        words[16] = CTRL_DATA;
      if (corrupt) begin
        words[16] = 10'h155;
        corrupt = 1'b0;
      end
      for (int lane = 0; lane < 16; lane++)
        words[lane] = pixel(frame_id, row, slot, lane);
      at_frame_start = row == 0 && slot == 0;
    end else begin
      words = {17{LINK_TRAINING_WORD}};
      if (row < ROWS && slot == GROUPS)
        for (int lane = 0; lane < 16; lane++)
          words[lane] = LINK_ROW_END_WORD;
      at_tail_start = row == ROWS - 1 && slot == GROUPS;
    end

    slot++;
    if (slot == ROW_SLOTS) begin
      slot = 0;
      row++;
      if (row == ROWS + blank_rows) begin
        row = 0;
        frame_id++;
      end
    end
  endtask

  // serializer, MSB first, one clock edge per bit
  initial begin
    logic [16:0][9:0] words;
    forever begin
      if (!running)
        wait (running);
      next_slot(words);
      if (at_frame_start)
        frame_start_time = $realtime;
      if (at_tail_start)
        tail_start_time = $realtime;
      for (int b = 9; b >= 0; b--) begin
        for (int lane = 0; lane < 17; lane++)
          bit_line[lane] = words[lane][b] & !stuck[lane];
        clk_line = !clk_line;
        #(BIT_NS);
      end
    end
  end

  // pins
  transport_delay clock_wire (
    .delay (clock_delay),
    .a     (clk_line),
    .z     (clk_pad)
  );

  for (genvar lane = 0; lane < 17; lane++) begin : g_skew
    transport_delay lane_wire (
      .delay (skew[lane]),
      .a     (bit_line[lane]),
      .z     (pad[lane])
    );
  end

  assign data_pad  = pad[15:0];
  assign frame_pad = pad[16];

endmodule
