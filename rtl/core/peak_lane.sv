// One of the four peak lanes. Every pixel of the lane's columns is tested as a
// line candidate, and each column keeps one pending entry plus a list of its four
// strongest peaks, sorted by strength. The column state lives in SRAM and is read,
// updated and written back once per row. The pending entry is decided early, and the
// list insert waits for the width unit, which measures an entry on the row below it.
// Two list banks alternate by frame, so the solver reads one while the lane fills
// the other.
module peak_lane
  import kinabalu_pkg::*;
  import peak_list_pkg::*;
#(
  parameter int COLS = 2048,
  parameter int ROWS = 128,
  localparam int GROUPS = COLS / CORE_LANES,
  localparam int AW = $clog2(GROUPS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [15:0]        thresh,
  input  logic [15:0]        nymin,
  input  logic               widths_on,

  input  logic               h_valid,
  input  logic [6:0]         h_row,
  /* verilator lint_off UNUSEDSIGNAL */  // upper bits idle with short rows
  input  logic [8:0]         h_group,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               h_last,
  input  logic signed [17:0] h_rn,
  input  logic signed [17:0] h_lam,
  input  logic signed [16:0] h_ny,
  input  logic               h_sat,
  input  logic               fill_bank,
  input  logic               fill_keep,
  output logic               fill_done,
  output logic               fill_done_bank,

  input  logic               solve_rd_en,
  input  logic [AW-1:0]      solve_rd_addr,
  input  logic               solve_bank,
  output peak_list_t         solve_rd_data,
  output logic               candidate
);

  localparam int LIST_BITS    = $bits(peak_list_t);
  localparam int PENDING_BITS = $bits(peak_pending_t);

  // The pending word is written HOLD + 4 clocks after its read (15 with the width
  // unit's 13), and the clock gate stays open until then. The same column is read
  // again only a row later, at least GROUPS clocks on (32 at COLS 128), so the write
  // always lands first and never meets a read of its own address.
  localparam int WIDTH_LATENCY = 13;
  localparam int HOLD          = WIDTH_LATENCY - 2;

  if (HOLD + 4 >= GROUPS) begin : g_depth_check
    $error("peak_lane: pending word written %0d clocks after its read, a row is %0d", HOLD + 4, GROUPS);
  end

  // clock gate
  logic busy;
  logic gated_clk;
  logic gated_en;

  gen_clock_gate u_gate (
    .clk         (clk),
    .enable      (h_valid | busy),
    .test_enable (test_enable),
    .gated_clk   (gated_clk),
    .gated_en    (gated_en)
  );

  // pending word read
  logic          state_rd;
  peak_pending_t pending_rd_data;

  assign state_rd = h_valid && fill_keep && h_row != '0;

  // fetch stage
  logic               fetch_valid;
  logic               fetch_keep;
  logic               fetch_bank;
  logic               fetch_top;
  logic               fetch_bottom;
  logic               fetch_last;
  logic [6:0]         fetch_row;
  logic [AW-1:0]      fetch_addr;
  logic signed [17:0] fetch_rn;
  logic signed [17:0] fetch_lam;
  logic signed [16:0] fetch_ny;
  logic               fetch_sat;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      fetch_valid <= 1'b0;
    else if (gated_en)
      fetch_valid <= h_valid;

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      fetch_keep   <= fill_keep;
      fetch_bank   <= fill_bank;
      fetch_top    <= h_row == '0;
      fetch_bottom <= h_row == 7'(ROWS - 1);
      fetch_last   <= h_last;
      fetch_row    <= h_row;
      fetch_addr   <= h_group[AW-1:0];
      fetch_rn     <= h_rn;
      fetch_lam    <= h_lam;
      fetch_ny     <= h_ny;
      fetch_sat    <= h_sat;
    end

  // Row 0 starts every column empty, whatever the SRAM holds.
  peak_pending_t fetch_pending;

  assign fetch_pending = fetch_top ? '0 : pending_rd_data;

  // Width of the entry formed on the row above, with this row as the row below. The
  // unit takes the word straight from the SRAM, because on row 0 its result is never
  // used, and the row 0 multiplexer would lengthen the block RAM output path.
  logic       width_valid;
  logic [7:0] width_measured;

  peak_width #(.ROWS(ROWS)) u_width (
    .clk        (gated_clk),
    .en         (gated_en),
    .rst_n      (rst_n),
    .in_valid   (fetch_valid),
    .row        (pending_rd_data.entry.row),
    .strength   (pending_rd_data.entry.strength),
    .rn         (pending_rd_data.entry.rn),
    .pn         (pending_rd_data.entry.pn),
    .above_lam  (pending_rd_data.above_lam),
    .below_lam  (fetch_lam),
    .ny_abs     (pending_rd_data.ny_abs),
    .sat        (pending_rd_data.sat | fetch_sat),
    .widths_on  (widths_on),
    .out_valid  (width_valid),
    .width      (width_measured)
  );

  // test stage
  logic signed [34:0] product;
  logic signed [18:0] lam_margin;
  logic signed [18:0] lam_negated;
  logic [16:0]        ny_abs;
  logic [17:0]        rn_abs;
  logic [15:0]        strength;

  assign product     = fetch_lam * fetch_ny;
  assign lam_margin  = fetch_lam + $signed({3'b000, thresh});
  assign lam_negated = -fetch_lam;
  assign ny_abs      = fetch_ny[16] ? 17'(-fetch_ny) : 17'(fetch_ny);
  assign rn_abs      = fetch_rn[17] ? 18'(-fetch_rn) : 18'(fetch_rn);

  always_comb
    if (lam_negated < 0)
      strength = '0;
    else if (lam_negated > 19'sd65535)
      strength = 16'hFFFF;
    else
      strength = lam_negated[15:0];

  logic               test_valid;
  logic               test_keep;
  logic               test_bank;
  logic               test_top;
  logic               test_bottom;
  logic               test_last;
  logic [AW-1:0]      test_addr;
  logic               test_lam_ok;
  logic               test_ny_ok;
  logic [17:0]        test_rn_abs;
  logic signed [34:0] test_product;
  logic [6:0]         test_row;
  logic [15:0]        test_strength;
  logic signed [17:0] test_rn;
  logic signed [17:0] test_lam;
  logic [15:0]        test_ny_abs;
  logic               test_sat;
  peak_pending_t      test_pending;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      test_valid <= 1'b0;
    else if (gated_en)
      test_valid <= fetch_valid;

  // The pending word keeps |ny| in 16 bits, so an ny of -65536, which the eigen
  // lane never gives, is held at 65535.
  always_ff @(posedge gated_clk)
    if (gated_en) begin
      test_keep           <= fetch_keep;
      test_bank           <= fetch_bank;
      test_top            <= fetch_top;
      test_bottom         <= fetch_bottom;
      test_last           <= fetch_last;
      test_addr           <= fetch_addr;
      test_lam_ok         <= lam_margin <= 0;
      test_ny_ok          <= ny_abs >= {1'b0, nymin};
      test_rn_abs         <= rn_abs;
      test_product        <= product;
      test_row            <= fetch_row;
      test_strength       <= strength;
      test_rn             <= fetch_rn;
      test_lam            <= fetch_lam;
      test_ny_abs         <= ny_abs[16] ? 16'hFFFF : ny_abs[15:0];
      test_sat            <= fetch_sat;
      test_pending        <= fetch_pending;
    end

  // merge stage
  logic [34:0]        product_abs;
  logic [35:0]        product_triple;
  logic [35:0]        rn_scaled;
  logic signed [19:0] product_scaled;
  logic signed [17:0] pn;

  assign product_abs    = test_product[34] ? 35'(-test_product) : 35'(test_product);
  assign product_triple = {product_abs, 1'b0} + {1'b0, product_abs};
  assign rn_scaled      = {1'b0, test_rn_abs, 17'd0};
  assign product_scaled = 20'(test_product >>> 15);

  always_comb
    if (product_scaled > 20'sd131071)
      pn = 18'sh1FFFF;
    else if (product_scaled < -20'sd131072)
      pn = -18'sd131072;
    else
      pn = 18'(product_scaled);

  logic               merge_valid;
  logic               merge_keep;
  logic               merge_bank;
  logic               merge_top;
  logic               merge_bottom;
  logic               merge_last;
  logic [AW-1:0]      merge_addr;
  logic               merge_candidate;
  peak_entry_t        merge_entry;
  logic signed [17:0] merge_lam;
  logic [15:0]        merge_ny_abs;
  logic               merge_sat;
  peak_pending_t      merge_pending;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      merge_valid <= 1'b0;
    else if (gated_en)
      merge_valid <= test_valid;

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      merge_keep      <= test_keep;
      merge_bank      <= test_bank;
      merge_top       <= test_top;
      merge_bottom    <= test_bottom;
      merge_last      <= test_last;
      merge_addr      <= test_addr;
      merge_candidate <= test_lam_ok && test_ny_ok && rn_scaled <= product_triple;
      merge_entry     <= '{row: test_row, strength: test_strength, rn: test_rn, pn: pn, width: '0};
      merge_lam       <= test_lam;
      merge_ny_abs    <= test_ny_abs;
      merge_sat       <= test_sat;
      merge_pending   <= test_pending;
    end

  // pending update
  typedef struct packed {
    logic          keep;
    logic          bank;
    logic          top;
    logic          last;
    logic [AW-1:0] addr;
    logic          insert;
    logic          measured;   // the winner takes the width unit's result
    peak_pending_t pending;
  } decision_t;

  logic        replace;
  peak_entry_t winner;
  decision_t   decision;

  // On a strength tie the pending entry stays, so the upper row wins.
  assign replace = merge_candidate &&
                   (!merge_pending.valid || merge_entry.strength > merge_pending.entry.strength);
  assign winner  = replace ? merge_entry : merge_pending.entry;

  always_comb begin
    decision.keep     = merge_keep;
    decision.bank     = merge_bank;
    decision.top      = merge_top;
    decision.last     = merge_last;
    decision.addr     = merge_addr;
    decision.insert   = merge_bottom ? (merge_candidate || merge_pending.valid)
                                     : (!merge_candidate && merge_pending.valid);
    decision.measured = !replace && merge_pending.valid &&
                        merge_pending.entry.row + 7'd1 == merge_entry.row;

    decision.pending.valid     = merge_candidate && !merge_bottom;
    decision.pending.entry     = winner;
    decision.pending.above_lam = replace ? merge_pending.last_lam : merge_pending.above_lam;
    decision.pending.ny_abs    = replace ? merge_ny_abs : merge_pending.ny_abs;
    decision.pending.sat       = replace ? merge_sat | merge_pending.last_sat : merge_pending.sat;
    decision.pending.last_lam  = merge_lam;
    decision.pending.last_sat  = merge_sat;
  end

  // hold for the width unit
  logic [HOLD:1] hold_valid;
  decision_t     hold [HOLD+1];

  assign hold[0] = decision;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      hold_valid <= '0;
    else if (gated_en)
      hold_valid <= {hold_valid[HOLD-1:1], merge_valid};

  for (genvar stage = 1; stage <= HOLD; stage++) begin : g_hold
    always_ff @(posedge gated_clk)
      if (gated_en)
        hold[stage] <= hold[stage-1];
  end

  // List banks are read two clocks before the insert and registered, because the
  // block RAM output delay leaves no room for the insert in the same cycle.
  logic          list_rd;
  logic [1:0]    lane_rd;
  logic [1:0]    list_rd_en;
  logic [AW-1:0] list_rd_addr [2];
  peak_list_t    list_rd_data [2];

  assign list_rd = hold_valid[HOLD-2] && hold[HOLD-2].keep && !hold[HOLD-2].top;

  for (genvar bank = 0; bank < 2; bank++) begin : g_rd
    assign lane_rd[bank]      = list_rd && hold[HOLD-2].bank == bank;
    assign list_rd_en[bank]   = lane_rd[bank] || (solve_rd_en && solve_bank == bank);
    assign list_rd_addr[bank] = lane_rd[bank] ? hold[HOLD-2].addr : solve_rd_addr;
  end

  peak_list_t list_fetched;

  always_ff @(posedge gated_clk)
    if (gated_en)
      list_fetched <= hold[HOLD-1].top ? '0 : list_rd_data[hold[HOLD-1].bank];

  // list insert with the width
  function automatic peak_list_t list_insert(peak_list_t list, peak_entry_t item);
    logic [LIST_DEPTH-1:0] ahead;
    peak_list_t            result;

    for (int i = 0; i < LIST_DEPTH; i++)
      ahead[i] = i < int'(list.count) && list.entry[i].strength >= item.strength;

    result = list;
    for (int i = 0; i < LIST_DEPTH; i++)
      if (!ahead[i])
        result.entry[i] = (i == 0 || ahead[i-1]) ? item : list.entry[i-1];
    if (list.count != 3'(LIST_DEPTH))
      result.count = list.count + 3'd1;
    return result;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */  // top was spent on the list read
  decision_t     settled;
  /* verilator lint_on UNUSEDSIGNAL */
  peak_pending_t next_pending;
  peak_list_t    next_list;

  assign settled = hold[HOLD];

  always_comb begin
    next_pending = settled.pending;
    if (settled.measured)
      next_pending.entry.width = width_measured;
  end

  assign next_list = settled.insert ? list_insert(list_fetched, next_pending.entry) : list_fetched;

  // write stage
  logic          write_valid;
  logic          write_keep;
  logic          write_bank;
  logic          write_last;
  logic [AW-1:0] write_addr;
  peak_pending_t write_pending;
  peak_list_t    write_list;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      write_valid <= 1'b0;
    else if (gated_en)
      write_valid <= hold_valid[HOLD];

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      write_keep    <= settled.keep;
      write_bank    <= settled.bank;
      write_last    <= settled.last;
      write_addr    <= settled.addr;
      write_pending <= next_pending;
      write_list    <= next_list;
    end

  assign busy           = fetch_valid | test_valid | merge_valid | (|hold_valid) | write_valid;
  assign fill_done      = write_valid && write_keep && write_last;
  assign fill_done_bank = write_bank;

  // memories
  gen_sram_1r1w #(.WIDTH(PENDING_BITS), .DEPTH(GROUPS)) u_pending (
    .clk     (clk),
    .wr_en   (write_valid && write_keep),
    .wr_addr (write_addr),
    .wr_data (write_pending),
    .rd_en   (state_rd),
    .rd_addr (h_group[AW-1:0]),
    .rd_data (pending_rd_data)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    gen_sram_1r1w #(.WIDTH(LIST_BITS), .DEPTH(GROUPS)) u_list (
      .clk     (clk),
      .wr_en   (write_valid && write_keep && write_bank == bank),
      .wr_addr (write_addr),
      .wr_data (write_list),
      .rd_en   (list_rd_en[bank]),
      .rd_addr (list_rd_addr[bank]),
      .rd_data (list_rd_data[bank])
    );
  end

  // solver read port
  logic solve_bank_held;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      solve_bank_held <= 1'b0;
    else if (solve_rd_en)
      solve_bank_held <= solve_bank;

  assign solve_rd_data = list_rd_data[solve_bank_held];

`ifndef SYNTHESIS
  // The bank controller never lets the lane and the solver share a bank.
  always_ff @(posedge clk)
    if (solve_rd_en && lane_rd[solve_bank])
      $error("peak_lane %m: lane and solver read list bank %0d together", solve_bank);

  always_ff @(posedge gated_clk)
    if (gated_en && hold_valid[HOLD] && !width_valid)
      $error("peak_lane %m: width unit out of step with the hold stages");
`endif

  // trace tap
  assign candidate = merge_valid && merge_candidate;

endmodule
