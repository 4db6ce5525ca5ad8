// Quasi-static bundle transfer with a four-phase request/acknowledge
//
// The source holds src_data stable in its own register while req is high, so the
// destination samples a settled bundle. A reset of either side drops its half of the
// handshake; a request still pending is taken again by the destination after its reset.
module cdc_bundle #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_send,
  output logic             src_busy,
  output logic             src_done,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  logic             req;
  logic             ack;
  logic             req_at_dst;
  logic             ack_at_src;
  logic             ack_at_src_last;
  logic [WIDTH-1:0] held;

  // source side
  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n)
      req <= 1'b0;
    else if (src_send && !src_busy)
      req <= 1'b1;
    else if (req && ack_at_src)
      req <= 1'b0;

  // no reset: the destination may still be sampling when the source resets
  always_ff @(posedge src_clk)
    if (src_send && !src_busy)
      held <= src_data;

  sync_bits #(.WIDTH(1)) ack_sync (
    .clk(src_clk), .rst_n(src_rst_n), .d(ack), .q(ack_at_src)
  );

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n)
      ack_at_src_last <= 1'b0;
    else
      ack_at_src_last <= ack_at_src;

  assign src_busy = req | ack_at_src;
  assign src_done = ack_at_src_last && !ack_at_src;

  // destination side
  sync_bits #(.WIDTH(1)) req_sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(req), .q(req_at_dst)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      ack        <= 1'b0;
      dst_data   <= '0;
      dst_update <= 1'b0;
    end else begin
      dst_update <= 1'b0;
      if (req_at_dst && !ack) begin
        ack        <= 1'b1;
        dst_data   <= held;
        dst_update <= 1'b1;
      end else if (!req_at_dst && ack) begin
        ack <= 1'b0;
      end
    end

endmodule
