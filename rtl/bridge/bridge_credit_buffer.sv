// Credit-controlled buffer between a channel's read data and the reader
//
// The reader looks at the four channels' read data and pops one in the same clock, so the
// buffer it pops must sit with the reader, yet each channel sits at a corner of the die. This
// buffer splits into two sides joined only by flops:
//
//   send side     in_*, the credit count and the send register; free to sit anywhere between
//                 the channel and the reader.
//   receive side  the DEPTH-entry queue and out_*; sits with the reader, which pops it.
//
// The send side sends a word only against a credit, a receive entry it knows to be free, so the
// queue always has room and nothing the reader decides reaches the send side in the same clock.
// The receive side gives a credit back through a flop one clock after each pop. The send side
// also keeps the queue's write pointer and sends the entry to write as a one-hot flop vector, so
// the receive side writes an entry straight from flops.
//
// Credit loop: a pop in clock t returns its credit in t+1, the count has it in t+2, where the
// send side can send against it, and the word is in the queue and can be popped in t+4. With
// DEPTH = 4 the reader can pop a word every clock for as long as words come in.
module bridge_credit_buffer #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             out_full
);

  localparam int AW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  if (DEPTH != (1 << AW) || DEPTH < 2) begin : g_depth_check
    $error("bridge_credit_buffer: DEPTH must be a power of two, at least 2");
  end

  // send side
  logic [CW-1:0]    credit, credit_next;
  logic             credit_some;  // credit != 0, registered
  logic [AW-1:0]    send_pointer;
  logic             send_valid;
  logic [DEPTH-1:0] send_slot;
  logic [WIDTH-1:0] send_data;
  logic             returned;
  logic             send;

  assign in_ready    = credit_some;
  assign send        = in_valid && credit_some;
  assign credit_next = credit - CW'(send) + CW'(returned);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit       <= CW'(DEPTH);
      credit_some  <= 1'b1;
      send_pointer <= '0;
      send_valid   <= 1'b0;
      send_slot    <= '0;
    end else begin
      credit       <= credit_next;
      credit_some  <= credit_next != '0;
      send_pointer <= send_pointer + AW'(send);
      send_valid   <= send;
      for (int i = 0; i < DEPTH; i++)
        send_slot[i] <= send && send_pointer == AW'(i);
    end
  end

  // the data register needs no enable: the receive side writes only on send_slot
  always_ff @(posedge clk)
    send_data <= in_data;

  // receive side
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [AW-1:0]               read_pointer;
  logic [CW-1:0]               count, count_next;
  logic                        pop;

  assign pop        = out_valid && out_ready;
  assign count_next = count + CW'(send_valid) - CW'(pop);
  assign out_data   = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      count        <= '0;
      out_valid    <= 1'b0;
      out_full     <= 1'b0;
      returned     <= 1'b0;
    end else begin
      read_pointer <= read_pointer + AW'(pop);
      count        <= count_next;
      out_valid    <= count_next != '0;
      out_full     <= count_next == CW'(DEPTH);
      returned     <= pop;
    end
  end

  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++)
      if (send_slot[i])
        entry[i] <= send_data;

endmodule
