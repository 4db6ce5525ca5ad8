// Frame decoder for the aligned link.
// The frame lane's codes are followed row by row, and every blanking slot must carry its expected
// word (row-end or training) on all data lanes. A frame's last group is held back until the
// blanking after the last row has passed that check, and any error inside a frame sends one abort
// group in its place.
module sensor_decoder
  import kinabalu_pkg::*;
#(
  parameter int COLS = FRAME_COLS,
  parameter int ROWS = FRAME_ROWS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             slot_valid,
  input  logic [4:0]       frame_code,       // BLANK, SOF, SOL, DATA, EOF
  input  logic [15:0][9:0] data_word,
  input  logic [15:0]      data_training,
  output logic             grp_valid,
  output sensor_group_t    grp_data,
  output logic             link_ok,
  output logic             link_fault,
  output logic             decode_error,
  output logic             training_error,
  output logic             frame_done
);

  localparam int GROUPS = COLS / 16;
  localparam logic [6:0] LAST_GROUP = 7'(GROUPS - 1);
  localparam logic [6:0] LAST_ROW   = 7'(ROWS - 1);
  localparam logic [4:0] GAP_SLOTS  = 5'(LINK_BLANK_SLOTS);

  typedef enum logic [2:0] {ST_SKIP, ST_ROW, ST_GAP, ST_TAIL, ST_FAULT} state_e;

  state_e        state;
  logic [6:0]    row;
  logic [6:0]    group;
  logic [4:0]    blanks;
  logic [159:0]  last_pixels;

  // slot classification
  logic         blank;
  logic         sof;
  logic         sol;
  logic         data;
  logic         eof;
  logic         code;
  logic         training_ok;
  logic [159:0] pixels;

  assign {eof, data, sol, sof, blank} = frame_code;
  assign code        = |frame_code;
  assign training_ok = &data_training;
  assign pixels      = data_word;

  // Each slot is checked in the clock it arrives and applied in the next one, which keeps the
  // checks off the flag and counter enables. Slots are at least two clocks apart and the deskew
  // outputs hold for that long.
  logic frame_open;
  logic last_group;
  logic last_row;
  logic sequence_error;
  logic training_fault;

  assign frame_open = state inside {ST_ROW, ST_GAP, ST_TAIL};
  assign last_group = group == LAST_GROUP;
  assign last_row   = row == LAST_ROW;

  always_comb begin
    sequence_error = !code;
    case (state)
      ST_ROW:
        if (last_group && last_row)
          sequence_error |= !eof;
        else
          sequence_error |= !data;
      ST_GAP:
        sequence_error |= !blank && !(sol && blanks == GAP_SLOTS);
      ST_TAIL:
        sequence_error |= !blank;
      default: ;
    endcase
    training_fault = blank && !training_ok;
  end

  logic apply;
  logic sequence_error_q;
  logic training_fault_q;
  logic last_group_q;
  logic frame_end_q;
  logic tail_release_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      apply            <= 1'b0;
      sequence_error_q <= 1'b0;
      training_fault_q <= 1'b0;
      last_group_q     <= 1'b0;
      frame_end_q      <= 1'b0;
      tail_release_q   <= 1'b0;
    end else begin
      apply            <= slot_valid && enable && state != ST_FAULT;
      sequence_error_q <= sequence_error;
      training_fault_q <= training_fault;
      last_group_q     <= last_group;
      frame_end_q      <= last_group && last_row;
      tail_release_q   <= blanks == GAP_SLOTS - 5'd1;
    end

  // Pixels load on every slot, only the flags depend on the checks.
  logic         abort_flag;
  logic         sof_flag;
  logic         eol_flag;
  logic         eof_flag;
  logic [159:0] group_pixels;

  assign grp_data = '{abort: abort_flag, sof: sof_flag, eol: eol_flag, eof: eof_flag,
                      pixels: group_pixels};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      group_pixels <= '0;
      last_pixels  <= '0;
    end else if (apply) begin
      group_pixels <= (state == ST_TAIL) ? last_pixels : pixels;
      if (state == ST_ROW)
        last_pixels <= pixels;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= ST_SKIP;
      row            <= '0;
      group          <= '0;
      blanks         <= '0;
      grp_valid      <= 1'b0;
      abort_flag     <= 1'b0;
      sof_flag       <= 1'b0;
      eol_flag       <= 1'b0;
      eof_flag       <= 1'b0;
      link_ok        <= 1'b0;
      link_fault     <= 1'b0;
      decode_error   <= 1'b0;
      training_error <= 1'b0;
      frame_done     <= 1'b0;
    end else begin
      grp_valid      <= 1'b0;
      decode_error   <= 1'b0;
      training_error <= 1'b0;
      frame_done     <= 1'b0;
      link_ok        <= enable && state != ST_FAULT;

      if (!enable) begin
        // dropping out of alignment cuts off the open frame
        if (frame_open) begin
          grp_valid  <= 1'b1;
          abort_flag <= 1'b1;
          sof_flag   <= 1'b0;
          eol_flag   <= 1'b0;
          eof_flag   <= 1'b0;
        end
        state <= ST_SKIP;

      end else if (apply) begin
        abort_flag <= 1'b0;
        sof_flag   <= 1'b0;
        eol_flag   <= 1'b0;
        eof_flag   <= 1'b0;

        if (sequence_error_q || training_fault_q) begin
          decode_error   <= sequence_error_q;
          training_error <= training_fault_q && !sequence_error_q;
          link_fault     <= 1'b1;
          state          <= ST_FAULT;
          if (frame_open) begin
            grp_valid  <= 1'b1;
            abort_flag <= 1'b1;
          end

        end else begin
          if (blank && blanks != '1)
            blanks <= blanks + 5'd1;

          case (state)
            ST_SKIP:
              if (sof) begin
                grp_valid <= 1'b1;
                sof_flag  <= 1'b1;
                row       <= '0;
                group     <= 7'd1;
                state     <= ST_ROW;
              end

            ST_ROW: begin
              group <= group + 7'd1;
              if (frame_end_q) begin
                blanks <= '0;
                state  <= ST_TAIL;
              end else begin
                grp_valid <= 1'b1;
                eol_flag  <= last_group_q;
                if (last_group_q) begin
                  blanks <= '0;
                  state  <= ST_GAP;
                end
              end
            end

            ST_GAP:
              if (!blank) begin
                grp_valid <= 1'b1;
                row       <= row + 7'd1;
                group     <= 7'd1;
                state     <= ST_ROW;
              end

            // last group goes out once the blanking after the last row has checked clean
            ST_TAIL:
              if (tail_release_q) begin
                grp_valid  <= 1'b1;
                eol_flag   <= 1'b1;
                eof_flag   <= 1'b1;
                frame_done <= 1'b1;
                state      <= ST_SKIP;
              end

            default: ;
          endcase
        end
      end
    end

endmodule
