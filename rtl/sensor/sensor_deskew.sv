// Whole-slot delay per data lane, the frame lane fixed in the middle
module sensor_deskew
  import kinabalu_pkg::*;
#(
  parameter int DEPTH     = 5,
  parameter int FRAME_TAP = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [16:0]           slot_strobe,     // per lane, all equal
  input  logic [16:0][9:0]      word,            // [16] frame lane
  input  logic [15:0][2:0]      tap,
  output logic                  slot_valid,
  output logic [4:0]            frame_code,      // BLANK, SOF, SOL, DATA, EOF
  output logic [15:0][9:0]      data_word,
  output logic [15:0]           data_training,   // blanking word as expected
  output logic [15:0][DEPTH-1:0] training          // per lane and tap
);

  logic [16:0][DEPTH-1:0][9:0] line;
  logic [15:0][DEPTH-1:0]      line_training;
  logic [15:0][DEPTH-1:0]      line_row_end;
  logic                        row_end_slot;
  logic [16:0]                 shifted;
  logic [9:0]                  frame_word;

  assign frame_word = line[16][FRAME_TAP];

  // Delay lines, [0] newest, each word tagged once on entry. Each lane shifts on its own copy of
  // the slot strobe, and selects a clock later on its own flop.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      line          <= '0;
      line_training <= '0;
      line_row_end  <= '0;
      shifted       <= '0;
    end else begin
      shifted <= slot_strobe;
      for (int lane = 0; lane < 17; lane++)
        if (slot_strobe[lane])
          line[lane] <= {line[lane][DEPTH-2:0], word[lane]};
      for (int lane = 0; lane < 16; lane++)
        if (slot_strobe[lane]) begin
          line_training[lane] <= {line_training[lane][DEPTH-2:0], word[lane] == LINK_TRAINING_WORD};
          line_row_end[lane]  <= {line_row_end[lane][DEPTH-2:0], word[lane] == LINK_ROW_END_WORD};
        end
    end

  // The first blanking slot after a data slot expects the row-end word on the data lanes. It is
  // decoded from the frame words one slot ahead, so the selection below sees a flop.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      row_end_slot <= 1'b0;
    else if (slot_strobe[16])
      row_end_slot <= line[16][FRAME_TAP-1] == CTRL_BLANK && line[16][FRAME_TAP] != CTRL_BLANK;

  // selected slot
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_valid    <= 1'b0;
      frame_code    <= '0;
      data_word     <= '0;
      data_training <= '0;
      training      <= '0;
    end else begin
      slot_valid <= shifted[16];
      if (shifted[16])
        frame_code <= {frame_word == CTRL_EOF, frame_word == CTRL_DATA, frame_word == CTRL_SOL,
                       frame_word == CTRL_SOF, frame_word == CTRL_BLANK};
      for (int lane = 0; lane < 16; lane++)
        if (shifted[lane]) begin
          data_word[lane]     <= line[lane][tap[lane]];
          data_training[lane] <= row_end_slot ? line_row_end[lane][tap[lane]] : line_training[lane][tap[lane]];
          training[lane]      <= row_end_slot ? line_row_end[lane] : line_training[lane];
        end
    end

endmodule
