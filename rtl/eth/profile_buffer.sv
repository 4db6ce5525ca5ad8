// Double-buffered profile store between the core and the Ethernet transmitter
//
// The core writes each profile, four positions and four widths a column, into one of two halves
// of a dual-clock SRAM, keeps its header and format bit beside it, and publishes it by
// advancing a two-bit Gray count, which the eth side follows and answers with its own count when
// the profile has been sent or dropped. A profile that starts while both halves are taken is dropped
// and counted in the core domain. The counts have a two-sided reset, so a reset of either clock
// domain empties the buffer and neither side moves until both are out of reset.
module profile_buffer
  import kinabalu_pkg::*;
#(
  parameter int COLS = 2048
) (
  // core side
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   prof_valid,
  input  logic [10:0]            prof_column,
  input  logic [3:0][15:0]       prof_positions,
  input  logic [3:0][7:0]        prof_widths,
  input  logic                   prof_format,
  input  logic                   prof_first,
  input  logic                   prof_last,
  input  frame_hdr_t             prof_hdr,
  output logic [15:0]            core_dropped,

  // eth side
  input  logic                   eth_clk,
  input  logic                   eth_rst_n,
  output logic                   ready,
  output frame_hdr_t             hdr,
  output logic                   format,
  input  logic                   rd_en,
  input  logic [10:0]            rd_column,
  output logic [3:0][15:0]       rd_positions,
  output logic [3:0][7:0]        rd_widths,
  input  logic                   release_pulse,
  output logic                   eth_in_reset
);

  localparam int CB = $clog2(COLS);

  function automatic logic [1:0] to_gray(logic [1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [1:0] from_gray(logic [1:0] g);
    return {g[1], g[1] ^ g[0]};
  endfunction

  // two-sided reset
  logic core_req, core_eff, core_clr, core_clear, core_in_reset;
  logic eth_req, eth_eff, eth_clr, eth_clear;

  fifo_reset_side core_side (
    .clk(core_clk), .rst_n(core_rst_n),
    .far_req(eth_req), .far_eff(eth_eff), .far_clr(eth_clr),
    .req(core_req), .eff(core_eff), .clr(core_clr), .ptr_clear(core_clear), .in_reset(core_in_reset)
  );

  fifo_reset_side eth_side (
    .clk(eth_clk), .rst_n(eth_rst_n),
    .far_req(core_req), .far_eff(core_eff), .far_clr(core_clr),
    .req(eth_req), .eff(eth_eff), .clr(eth_clr), .ptr_clear(eth_clear), .in_reset(eth_in_reset)
  );

  // core side counts
  logic [1:0] written, written_gray;
  logic [1:0] sent_gray, sent_gray_at_core;
  logic [1:0] occupancy;
  logic       filling;
  logic       start_ok;
  frame_hdr_t hdr_store [2];
  logic [1:0] format_store;

  sync_bits #(.WIDTH(2)) sent_sync (
    .clk(core_clk), .rst_n(1'b1), .d(sent_gray), .q(sent_gray_at_core)
  );

  assign occupancy = written - from_gray(sent_gray_at_core);
  assign start_ok  = !core_in_reset && occupancy != 2'd2;

  always_ff @(posedge core_clk)
    if (core_clear) begin
      written      <= '0;
      written_gray <= '0;
      filling      <= 1'b0;
    end else if (prof_valid) begin
      if (prof_first)
        filling <= start_ok && !prof_last;
      else if (prof_last)
        filling <= 1'b0;

      // A profile in progress stops at once when the reset handshake starts, because filling
      // only drops at the pointer clear a few clocks later.
      if ((prof_first ? start_ok : filling && !core_in_reset) && prof_last) begin
        written      <= written + 2'd1;
        written_gray <= to_gray(written + 2'd1);
      end
    end

  // A profile cut short by a new prof_first simply restarts in the same half.
  always_ff @(posedge core_clk)
    if (prof_valid && prof_first && start_ok) begin
      hdr_store[written[0]]    <= prof_hdr;
      format_store[written[0]] <= prof_format;
    end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_dropped <= '0;
    else if (prof_valid && prof_first && !start_ok)
      core_dropped <= core_dropped + 16'd1;

  // profile store
  logic             store_wr_en;
  logic [CB:0]      store_wr_addr;
  logic             store_rd_en;
  logic [CB:0]      store_rd_addr;
  logic [95:0]      store_rd_data;
  logic [1:0]       sent;

  assign store_wr_en   = prof_valid && (prof_first ? start_ok : filling && !core_in_reset);
  assign store_wr_addr = {written[0], prof_column[CB-1:0]};

  gen_sram_dc_registered #(.WIDTH(96), .DEPTH(2 << CB)) store (
    .wr_clk(core_clk), .wr_en(store_wr_en), .wr_addr(store_wr_addr), .wr_data({prof_widths, prof_positions}),
    .rd_clk(eth_clk), .rd_en(store_rd_en), .rd_addr(store_rd_addr), .rd_data(store_rd_data)
  );

  // The read request is registered before the store and the read data after its own output
  // register, so rd_data follows rd_en by four clocks. An unregistered block RAM output takes
  // more than half an eth_clk period, the 24 blocks can be placed far from the MAC, and the
  // enable reaches all of them, so each of these routes runs from a flop to a flop.
  // A read in reset is ignored, since the MAC takes the reset a clock late.
  logic rd_take;
  assign rd_take = rd_en && !eth_in_reset;

  always_ff @(posedge eth_clk) begin
    store_rd_en   <= rd_take;
    store_rd_addr <= {sent[0], rd_column[CB-1:0]};
    {rd_widths, rd_positions} <= store_rd_data;
  end

  // eth side counts
  logic [1:0] written_gray_at_eth;

  sync_bits #(.WIDTH(2)) written_sync (
    .clk(eth_clk), .rst_n(1'b1), .d(written_gray), .q(written_gray_at_eth)
  );

  always_ff @(posedge eth_clk)
    if (eth_clear) begin
      sent      <= '0;
      sent_gray <= '0;
    end else if (release_pulse && ready) begin
      sent      <= sent + 2'd1;
      sent_gray <= to_gray(sent + 2'd1);
    end

  // The header and format of a published half are stable until that half is released.
  assign ready  = !eth_in_reset && (sent_gray != written_gray_at_eth);
  assign hdr    = hdr_store[sent[0]];
  assign format = format_store[sent[0]];

endmodule
