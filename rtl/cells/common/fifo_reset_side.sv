// One side of the two-sided FIFO reset handshake
//
// A local reset raises req, which puts the far side in reset too. Each side clears its
// own pointers only once it sees the far side in reset, so the far synchronizers never
// sample a pointer that jumps. req drops after the local reset ends and the far side has
// cleared; the FIFO transfers again only when neither side is in reset.
module fifo_reset_side (
  input  logic clk,
  input  logic rst_n,
  input  logic far_req,
  input  logic far_eff,
  input  logic far_clr,
  output logic req,
  output logic eff,
  output logic clr,
  output logic ptr_clear,
  output logic in_reset
);

  logic far_req_sync;
  logic far_eff_sync;
  logic far_clr_sync;
  logic local_rst_sync_n;

  // releases synchronously, asserts at once
  reset_sync #(.STAGES(2)) local_release (
    .clk(clk), .rst_in_n(rst_n), .rst_out_n(local_rst_sync_n)
  );

  sync_bits #(.WIDTH(3)) far_sync (
    .clk(clk), .rst_n(1'b1),
    .d({far_req, far_eff, far_clr}),
    .q({far_req_sync, far_eff_sync, far_clr_sync})
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      req <= 1'b1;
    else if (local_rst_sync_n && far_clr_sync)
      req <= 1'b0;

  assign eff       = !local_rst_sync_n || req || far_req_sync;
  assign ptr_clear = eff && far_eff_sync;
  assign in_reset  = eff || far_eff_sync;

  always_ff @(posedge clk)
    clr <= ptr_clear;

endmodule
