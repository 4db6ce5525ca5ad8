// Two-entry buffer whose read side only moves a pointer, for a consumer with a deep ready.
// out_head is a registered copy of the top HEAD_WIDTH bits of out_data, for a consumer that
// decodes them into its own ready.
module bridge_buffer #(
  parameter int WIDTH      = 32,
  parameter int HEAD_WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic [HEAD_WIDTH-1:0] out_head
);

  logic [1:0][WIDTH-1:0] entry;
  logic                  write_pointer, read_pointer;
  logic [1:0]            count, count_next;
  logic                  push, pop;

  assign push       = in_valid && in_ready;
  assign pop        = out_valid && out_ready;
  assign count_next = count + 2'(push) - 2'(pop);
  assign out_data   = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      in_ready      <= 1'b1;
      out_valid     <= 1'b0;
    end else if (clear) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      in_ready      <= 1'b1;
      out_valid     <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count_next;
      in_ready      <= count_next != 2'd2;
      out_valid     <= count_next != 2'd0;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= in_data;
  end

  // The head copy follows the entry the read pointer moves to, or the word written into it
  // in the same clock, so it always equals the top bits of entry[read_pointer].
  logic read_pointer_next;
  assign read_pointer_next = clear ? 1'b0 : read_pointer ^ pop;

  always_ff @(posedge clk) begin
    if (push && write_pointer == read_pointer_next)
      out_head <= in_data[WIDTH-1 -: HEAD_WIDTH];
    else
      out_head <= entry[read_pointer_next][WIDTH-1 -: HEAD_WIDTH];
  end

endmodule
