// Assigns a list bank to each frame and hands finished banks to the solver.
// A bank is busy from its frame's last output pixel until the solver has read it
// back. A frame whose first output pixel finds both banks busy is not kept and
// costs its profile. A frame cut off at the core leaves its bank free.
module list_bank_ctrl
  import kinabalu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             h_valid,
  input  logic             h_first,
  input  logic             h_last,
  input  logic             h_abort,
  input  frame_hdr_t       h_hdr,
  output logic             fill_bank,
  output logic             fill_keep,

  input  logic             fill_done,
  input  logic             fill_done_bank,

  output logic [1:0]       bank_ready,
  output frame_hdr_t [1:0] bank_hdr,
  input  logic [1:0]       bank_taken,

  output logic             frame_dropped
);

  logic       bank_q;
  logic       open;
  logic       tail;
  logic       tail_bank;
  logic [1:0] busy;
  logic [1:0] free;
  logic       start;
  logic       start_bank;
  logic       start_keep;

  // A bank counts as busy while its last row drains from the lanes. An open frame
  // that meets a new h_first is treated as cut off and its bank is reused.
  for (genvar bank = 0; bank < 2; bank++) begin : g_busy
    assign busy[bank] = (bank_ready[bank] ^ bank_taken[bank]) || (tail && tail_bank == bank);
  end
  assign free = ~busy;

  assign start      = h_valid && h_first;
  assign start_keep = |free;
  assign start_bank = free[~bank_q] ? ~bank_q : bank_q;

  assign fill_bank = start ? start_bank : bank_q;
  assign fill_keep = start ? start_keep : open;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank_q        <= 1'b1;
      open          <= 1'b0;
      tail          <= 1'b0;
      tail_bank     <= 1'b0;
      bank_ready    <= '0;
      frame_dropped <= 1'b0;
    end else begin
      frame_dropped <= start && !start_keep;

      if (fill_done) begin
        tail                       <= 1'b0;
        bank_ready[fill_done_bank] <= ~bank_ready[fill_done_bank];
      end

      if (h_abort)
        open <= 1'b0;

      if (start) begin
        open <= start_keep;
        if (start_keep)
          bank_q <= start_bank;
      end

      if (h_valid && h_last && fill_keep) begin
        open      <= 1'b0;
        tail      <= 1'b1;
        tail_bank <= fill_bank;
      end
    end

  always_ff @(posedge clk)
    if (start && start_keep)
      bank_hdr[start_bank] <= h_hdr;

endmodule
