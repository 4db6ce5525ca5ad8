// Buffer of DEPTH entries (a power of two, at least 2) whose read side only moves a pointer,
// for a consumer with a deep ready. out_head is a registered copy of the top HEAD_WIDTH bits of
// out_data, for a consumer that decodes them into its own ready. in_spare is a registered
// "at least two entries free": a producer that sees it in one clock may push in the next, so it
// can form its push enable a clock ahead.
module bridge_buffer #(
  parameter int WIDTH      = 32,
  parameter int HEAD_WIDTH = 1,
  parameter int DEPTH      = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             in_spare,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic [HEAD_WIDTH-1:0] out_head
);

  localparam int AW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  if (DEPTH != (1 << AW) || DEPTH < 2) begin : g_depth_check
    $error("bridge_buffer: DEPTH must be a power of two, at least 2");
  end

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [AW-1:0]               write_pointer, read_pointer;
  logic [CW-1:0]               count, count_next;
  logic                        push, pop;

  assign push       = in_valid && in_ready;
  assign pop        = out_valid && out_ready;
  assign count_next = count + CW'(push) - CW'(pop);
  assign out_data   = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_ready      <= 1'b1;
      in_spare      <= 1'b1;
      out_valid     <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_ready      <= 1'b1;
      in_spare      <= 1'b1;
      out_valid     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + AW'(push);
      read_pointer  <= read_pointer + AW'(pop);
      count         <= count_next;
      in_ready      <= count_next != CW'(DEPTH);
      in_spare      <= count_next <= CW'(DEPTH - 2);
      out_valid     <= count_next != '0;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= in_data;
  end

  // The head copy follows the entry the read pointer moves to, or the word written into it
  // in the same clock, so it always equals the top bits of entry[read_pointer]. The write
  // pointer equals the next read pointer with a push only when the buffer is empty after the
  // pop, since a full buffer takes no push.
  logic [AW-1:0] read_pointer_next;
  assign read_pointer_next = clear ? '0 : read_pointer + AW'(pop);

  always_ff @(posedge clk) begin
    if (push && write_pointer == read_pointer_next)
      out_head <= in_data[WIDTH-1 -: HEAD_WIDTH];
    else
      out_head <= entry[read_pointer_next][WIDTH-1 -: HEAD_WIDTH];
  end

endmodule
