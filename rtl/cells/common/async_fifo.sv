// Dual-clock FIFO with Gray pointers, first-word fall-through and a two-sided reset
//
// With REGISTERED_READ the storage's read data passes its own output register (the block RAM's
// on the FPGA), two read clocks after the read instead of one, and the output queue has three
// entries instead of two, so a word can still leave every clock.
module async_fifo #(
  parameter int WIDTH           = 32,
  parameter int DEPTH_LOG2      = 4,
  parameter bit REGISTERED_READ = 1'b0
) (
  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_in_reset,

  input  logic                rd_clk,
  input  logic                rd_rst_n,
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_in_reset,
  output logic [DEPTH_LOG2:0] rd_level
);

  localparam int AW = DEPTH_LOG2;

  function automatic logic [AW:0] bin_to_gray(logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [AW:0] gray_to_bin(logic [AW:0] g);
    logic [AW:0] b;
    b[AW] = g[AW];
    for (int i = AW - 1; i >= 0; i--)
      b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // reset handshake
  logic wr_req, wr_eff, wr_clr, wr_ptr_clear;
  logic rd_req, rd_eff, rd_clr, rd_ptr_clear;

  fifo_reset_side wr_side (
    .clk(wr_clk), .rst_n(wr_rst_n),
    .far_req(rd_req), .far_eff(rd_eff), .far_clr(rd_clr),
    .req(wr_req), .eff(wr_eff), .clr(wr_clr), .ptr_clear(wr_ptr_clear), .in_reset(wr_in_reset)
  );

  fifo_reset_side rd_side (
    .clk(rd_clk), .rst_n(rd_rst_n),
    .far_req(wr_req), .far_eff(wr_eff), .far_clr(wr_clr),
    .req(rd_req), .eff(rd_eff), .clr(rd_clr), .ptr_clear(rd_ptr_clear), .in_reset(rd_in_reset)
  );

  logic [AW:0] wr_bin, wr_gray, rd_gray_at_wr;
  logic [AW:0] rd_bin, rd_gray, wr_gray_at_rd;

  // write side
  logic        wr_full;
  logic        wr_push;

  sync_bits #(.WIDTH(AW+1)) rd_ptr_sync (
    .clk(wr_clk), .rst_n(1'b1), .d(rd_gray), .q(rd_gray_at_wr)
  );

  // The full flag is registered: it compares the pointer after this clock's write with the read
  // pointer seen now. The read pointer only moves away, so the flag can be a clock late in
  // clearing but never late in setting, and wr_ready reaches its users from flops.
  logic [AW:0] wr_gray_next;

  assign wr_gray_next = wr_push ? bin_to_gray(wr_bin + 1'b1) : wr_gray;
  assign wr_ready     = !wr_full && !wr_in_reset;
  assign wr_push      = wr_valid && wr_ready;

  always_ff @(posedge wr_clk)
    if (wr_ptr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_full <= wr_gray_next == {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]};
      if (wr_push) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= wr_gray_next;
      end
    end

  // storage
  logic          mem_rd_en;
  logic [AW-1:0] mem_rd_addr;
  logic [WIDTH-1:0] mem_rd_data;

  if (REGISTERED_READ) begin : g_registered
    gen_sram_dc_registered #(.WIDTH(WIDTH), .DEPTH(1 << AW)) storage (
      .wr_clk(wr_clk), .wr_en(wr_push), .wr_addr(wr_bin[AW-1:0]), .wr_data(wr_data),
      .rd_clk(rd_clk), .rd_en(mem_rd_en), .rd_addr(mem_rd_addr), .rd_data(mem_rd_data)
    );
  end else begin : g_plain
    gen_sram_dc #(.WIDTH(WIDTH), .DEPTH(1 << AW)) storage (
      .wr_clk(wr_clk), .wr_en(wr_push), .wr_addr(wr_bin[AW-1:0]), .wr_data(wr_data),
      .rd_clk(rd_clk), .rd_en(mem_rd_en), .rd_addr(mem_rd_addr), .rd_data(mem_rd_data)
    );
  end

  // read side: reads in flight (one stage, or two with REGISTERED_READ) and the output queue,
  // entry 0 at its head
  localparam int LATENCY = REGISTERED_READ ? 2 : 1;
  localparam int ENTRIES = LATENCY + 1;

  logic                           mem_empty;
  logic [LATENCY-1:0]             in_flight;
  logic [1:0]                     flight_count;
  logic                           arrive;
  logic [1:0]                     held;
  logic [ENTRIES-1:0][WIDTH-1:0]  entry;
  logic                           pop;

  sync_bits #(.WIDTH(AW+1)) wr_ptr_sync (
    .clk(rd_clk), .rst_n(1'b1), .d(wr_gray), .q(wr_gray_at_rd)
  );

  assign mem_empty    = (rd_gray == wr_gray_at_rd);
  assign pop          = rd_valid && rd_ready;
  assign arrive       = in_flight[LATENCY-1];
  assign flight_count = REGISTERED_READ ? 2'(in_flight[0]) + 2'(in_flight[LATENCY-1]) : 2'(in_flight[0]);
  // a read is started only if the queue has room for it once every read in flight has landed
  assign mem_rd_en    = !mem_empty && !rd_in_reset
                        && ({1'b0, held} + {1'b0, flight_count} - {2'b0, pop} <= 3'(ENTRIES - 1));
  assign mem_rd_addr  = rd_bin[AW-1:0];

  always_ff @(posedge rd_clk)
    if (rd_ptr_clear) begin
      rd_bin    <= '0;
      rd_gray   <= '0;
      in_flight <= '0;
    end else begin
      in_flight <= LATENCY'({in_flight, mem_rd_en});
      if (mem_rd_en) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= bin_to_gray(rd_bin + 1'b1);
      end
    end

  // Output queue behind the read latency: a pop moves every entry up by one, and a word that
  // arrives lands in the first free entry after the pop.
  logic [1:0] land;
  assign land = held - 2'(pop);

  always_ff @(posedge rd_clk)
    if (rd_ptr_clear)
      held <= 2'd0;
    else
      held <= held + 2'(arrive) - 2'(pop);

  always_ff @(posedge rd_clk)
    for (int i = 0; i < ENTRIES; i++) begin
      if (arrive && land == 2'(i))
        entry[i] <= mem_rd_data;
      else if (pop && i < ENTRIES - 1)
        entry[i] <= entry[(i + 1) % ENTRIES];
    end

  assign rd_valid = (held != 2'd0) && !rd_in_reset;
  assign rd_data  = entry[0];
  assign rd_level = (gray_to_bin(wr_gray_at_rd) - rd_bin) + {{(AW-1){1'b0}}, held}
                    + {{(AW-1){1'b0}}, flight_count};

endmodule
