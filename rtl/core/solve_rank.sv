// Subpixel solver and ranking on the divided clock. Each column's list is read once
// and its four slots go down a pipeline one per divided clock: the offset comes from
// a two-steps-per-stage restoring divider, the score from the distance to the last
// profile's first-ranked position, and a stable insertion ranks the slots. Finished
// columns are handed to core_clk as a one-clock prof_valid.
module solve_rank
  import kinabalu_pkg::*;
  import peak_list_pkg::*;
#(
  parameter int COLS = 2048,
  localparam int AW = $clog2(COLS / CORE_LANES),
  localparam int CW = $clog2(COLS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  div_clk,
  input  logic                  div_en,
  input  logic [7:0]            rank_weight,
  input  logic                  profile_format,

  input  logic [1:0]            bank_ready,
  input  frame_hdr_t [1:0]      bank_hdr,
  output logic [1:0]            bank_taken,

  output logic [3:0]            list_rd_en,
  output logic [AW-1:0]         list_rd_addr,
  output logic                  list_bank,
  input  peak_list_t [3:0]      list_rd_data,

  output logic                  prof_valid,
  output logic [10:0]           prof_column,
  output logic [3:0][15:0]      prof_positions,
  output logic [3:0][7:0]       prof_widths,
  output logic                  prof_format,
  output logic                  prof_first,
  output logic                  prof_last,
  output frame_hdr_t            prof_hdr
);

  localparam int OFFSET_LIMIT = 192;

  // job sequencer
  logic [1:0]    pending;
  logic          pick;
  logic          running;
  logic          job_bank;
  logic          last_bank;
  logic          started;
  logic          job_history;
  frame_hdr_t    job_hdr;
  logic [CW-1:0] column;
  logic [1:0]    slot;

  assign pending = bank_ready ^ bank_taken;
  assign pick    = pending[~last_bank] ? ~last_bank : last_bank;

  always_ff @(posedge div_clk or negedge rst_n)
    if (!rst_n) begin
      running     <= 1'b0;
      job_bank    <= 1'b0;
      last_bank   <= 1'b1;
      started     <= 1'b0;
      job_history <= 1'b0;
      column      <= '0;
      slot        <= '0;
      bank_taken  <= '0;
    end else if (div_en) begin
      if (!running) begin
        if (|pending) begin
          running     <= 1'b1;
          job_bank    <= pick;
          last_bank   <= pick;
          job_history <= started;
          started     <= 1'b1;
          column      <= '0;
          slot        <= '0;
        end
      end else begin
        slot <= slot + 2'd1;
        if (slot == 2'd3) begin
          column <= column + 1'b1;
          if (column == CW'(COLS - 1)) begin
            running              <= 1'b0;
            bank_taken[job_bank] <= ~bank_taken[job_bank];
          end
        end
      end
    end

  // The weight and the format are held per frame and travel with each slot, because
  // the next job can start while the last columns of a profile are still in the
  // pipeline.
  logic [7:0] job_weight;
  logic       job_format;

  always_ff @(posedge div_clk)
    if (div_en && !running && |pending) begin
      job_hdr    <= bank_hdr[pick];
      job_weight <= rank_weight;
      job_format <= profile_format;
    end

  // list and yprev reads
  logic          yprev_rd;
  logic [15:0]   yprev_rd_data;
  logic          yprev_wr;
  logic [CW-1:0] yprev_wr_addr;
  logic [15:0]   yprev_wr_data;

  assign yprev_rd     = running && slot == 2'd0;
  assign list_rd_addr = column[CW-1:2];
  assign list_bank    = job_bank;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rd
    assign list_rd_en[lane] = yprev_rd && column[1:0] == lane;
  end

  // A column's yprev is written about three columns after it is read, so the two
  // ports never meet on one address.
  gen_sram_1r1w #(.WIDTH(16), .DEPTH(COLS)) u_yprev (
    .clk     (div_clk),
    .wr_en   (yprev_wr && div_en),
    .wr_addr (yprev_wr_addr),
    .wr_data (yprev_wr_data),
    .rd_en   (yprev_rd && div_en),
    .rd_addr (column),
    .rd_data (yprev_rd_data)
  );

  // select stage
  logic          select_valid;
  logic          select_first;
  logic          select_last;
  logic          select_history;
  logic [1:0]    select_slot;
  logic [CW-1:0] select_column;
  logic [7:0]    select_weight;
  logic          select_format;

  always_ff @(posedge div_clk or negedge rst_n)
    if (!rst_n)
      select_valid <= 1'b0;
    else if (div_en)
      select_valid <= running;

  always_ff @(posedge div_clk)
    if (div_en) begin
      select_first   <= column == '0;
      select_last    <= column == CW'(COLS - 1);
      select_history <= job_history;
      select_slot    <= slot;
      select_column  <= column;
      select_weight  <= job_weight;
      select_format  <= job_format;
    end

  // slot record down the pipeline
  typedef struct packed {
    logic          present;
    logic          first;
    logic          last;
    logic [1:0]    slot;
    logic [CW-1:0] column;
    logic [6:0]    row;
    logic [15:0]   strength;
    logic [7:0]    width;
    logic [7:0]    weight;
    logic          format;
    logic          yprev_empty;
    logic [15:0]   yprev;
  } slot_t;

  typedef struct packed {
    logic        negative;
    logic        zero;
    logic        over;
    logic [17:0] remainder;
    logic [17:0] divisor;
    logic [7:0]  quotient;
  } divide_t;

  localparam int DIVIDE_STAGES = 4;
  localparam int STEPS_PER_STAGE = 8 / DIVIDE_STAGES;

  // The list word is registered before use, because the four lanes' block RAMs
  // sit far apart and their output delay leaves no room for the divider set-up.
  peak_list_t  select_list;
  peak_entry_t select_entry;
  slot_t       select_record;
  divide_t     select_divide;

  always_ff @(posedge div_clk)
    if (div_en && yprev_rd)
      select_list <= list_rd_data[column[1:0]];

  assign select_entry = select_list.entry[select_slot];

  // The magnitude is floor(256 |rn| / |pn|). With |rn| >= |pn| it is at least 256
  // and clamps, so only eight quotient bits are needed.
  always_comb begin
    select_record.present     = 3'(select_slot) < select_list.count;
    select_record.first       = select_first;
    select_record.last        = select_last;
    select_record.slot        = select_slot;
    select_record.column      = select_column;
    select_record.row         = select_entry.row;
    select_record.strength    = select_entry.strength;
    select_record.width       = select_entry.width;
    select_record.weight      = select_weight;
    select_record.format      = select_format;
    select_record.yprev_empty = !select_history || yprev_rd_data == POSITION_EMPTY;
    select_record.yprev       = yprev_rd_data;

    select_divide.remainder = select_entry.rn[17] ? 18'(-select_entry.rn) : 18'(select_entry.rn);
    select_divide.divisor   = select_entry.pn[17] ? 18'(-select_entry.pn) : 18'(select_entry.pn);
    select_divide.zero      = select_entry.pn == '0;
    select_divide.over      = select_divide.remainder >= select_divide.divisor;
    select_divide.negative  = select_entry.rn[17] == select_entry.pn[17];
    select_divide.quotient  = '0;
  end

  // divider
  function automatic divide_t divide_step(divide_t state);
    divide_t     result;
    logic [18:0] doubled;

    result = state;
    for (int i = 0; i < STEPS_PER_STAGE; i++) begin
      doubled = {result.remainder, 1'b0};
      if (doubled >= {1'b0, result.divisor}) begin
        result.remainder = 18'(doubled - {1'b0, result.divisor});
        result.quotient  = {result.quotient[6:0], 1'b1};
      end else begin
        result.remainder = doubled[17:0];
        result.quotient  = {result.quotient[6:0], 1'b0};
      end
    end
    return result;
  endfunction

  logic    [DIVIDE_STAGES:0] divide_valid;
  slot_t   divide_record [DIVIDE_STAGES+1];
  divide_t divide_state  [DIVIDE_STAGES+1];

  always_ff @(posedge div_clk or negedge rst_n)
    if (!rst_n)
      divide_valid <= '0;
    else if (div_en)
      divide_valid <= {divide_valid[DIVIDE_STAGES-1:0], select_valid};

  always_ff @(posedge div_clk)
    if (div_en) begin
      divide_record[0] <= select_record;
      divide_state[0]  <= select_divide;
      for (int stage = 0; stage < DIVIDE_STAGES; stage++) begin
        divide_record[stage+1] <= divide_record[stage];
        divide_state[stage+1]  <= divide_step(divide_state[stage]);
      end
    end

  // position
  /* verilator lint_off UNUSEDSIGNAL */  // remainder and divisor end here
  divide_t            divided;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]         magnitude;
  logic signed [15:0] offset;

  assign divided = divide_state[DIVIDE_STAGES];

  always_comb begin
    if (divided.over || divided.quotient > 8'(OFFSET_LIMIT))
      magnitude = 8'(OFFSET_LIMIT);
    else
      magnitude = divided.quotient;
    if (divided.zero)
      offset = '0;
    else if (divided.negative)
      offset = -$signed({8'd0, magnitude});
    else
      offset = $signed({8'd0, magnitude});
  end

  logic               place_valid;
  slot_t              place_record;
  logic signed [15:0] place_position;

  always_ff @(posedge div_clk or negedge rst_n)
    if (!rst_n)
      place_valid <= 1'b0;
    else if (div_en)
      place_valid <= divide_valid[DIVIDE_STAGES];

  always_ff @(posedge div_clk)
    if (div_en) begin
      place_record   <= divide_record[DIVIDE_STAGES];
      place_position <= $signed({1'b0, divide_record[DIVIDE_STAGES].row, 8'd0}) + offset;
    end

  // distance to the last profile
  logic signed [16:0] difference;
  logic [16:0]        difference_abs;

  assign difference     = place_position - $signed(place_record.yprev);
  assign difference_abs = difference[16] ? 17'(-difference) : 17'(difference);

  logic               distance_valid;
  slot_t              distance_record;
  logic signed [15:0] distance_position;
  logic [15:0]        distance;

  always_ff @(posedge div_clk or negedge rst_n)
    if (!rst_n)
      distance_valid <= 1'b0;
    else if (div_en)
      distance_valid <= place_valid;

  always_ff @(posedge div_clk)
    if (div_en) begin
      distance_record   <= place_record;
      distance_position <= place_position;
      distance          <= difference_abs[16] ? 16'hFFFF : difference_abs[15:0];
    end

  // rank penalty
  logic               penalty_valid;
  slot_t              penalty_record;
  logic signed [15:0] penalty_position;
  /* verilator lint_off UNUSEDSIGNAL */  // only penalty >> 8 is scored
  logic [23:0]        penalty;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge div_clk or negedge rst_n)
    if (!rst_n)
      penalty_valid <= 1'b0;
    else if (div_en)
      penalty_valid <= distance_valid;

  always_ff @(posedge div_clk)
    if (div_en) begin
      penalty_record   <= distance_record;
      penalty_position <= distance_position;
      penalty          <= distance_record.weight * distance;
    end

  // score
  logic               score_valid;
  /* verilator lint_off UNUSEDSIGNAL */  // row, weight and yprev are spent by now
  slot_t              score_record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] score_position;
  logic signed [17:0] score;

  always_ff @(posedge div_clk or negedge rst_n)
    if (!rst_n)
      score_valid <= 1'b0;
    else if (div_en)
      score_valid <= penalty_valid;

  always_ff @(posedge div_clk)
    if (div_en) begin
      score_record   <= penalty_record;
      score_position <= penalty_position;
      if (penalty_record.yprev_empty)
        score <= $signed({2'b00, penalty_record.strength});
      else
        score <= $signed({2'b00, penalty_record.strength}) - $signed({2'b00, penalty[23:8]});
    end

  // ranking
  typedef struct packed {
    logic               valid;
    logic signed [17:0] score;
    logic signed [15:0] position;
    logic [7:0]         width;
  } ranked_t;

  function automatic ranked_t [3:0] rank_insert(ranked_t [3:0] ranks, ranked_t item);
    logic [3:0]     ahead;
    ranked_t [3:0] result;

    for (int i = 0; i < 4; i++)
      ahead[i] = ranks[i].valid && ranks[i].score >= item.score;

    result = ranks;
    for (int i = 0; i < 4; i++)
      if (!ahead[i])
        result[i] = (i == 0 || ahead[i-1]) ? item : ranks[i-1];
    return result;
  endfunction

  ranked_t [3:0] ranks;
  ranked_t [3:0] ranks_base;
  ranked_t [3:0] ranks_next;

  assign ranks_base = score_record.slot == 2'd0 ? '0 : ranks;
  assign ranks_next = score_record.present
                    ? rank_insert(ranks_base, '{valid: 1'b1, score: score, position: score_position,
                                                width: score_record.width})
                    : ranks_base;

  always_ff @(posedge div_clk or negedge rst_n)
    if (!rst_n)
      ranks <= '0;
    else if (div_en && score_valid)
      ranks <= ranks_next;

  // column out and yprev update
  logic               out_toggle;
  logic [CW-1:0]      out_column;
  logic [3:0][15:0]   out_positions;
  logic [3:0][7:0]    out_widths;
  logic               out_format;
  logic               out_first;
  logic               out_last;
  frame_hdr_t         out_hdr;
  logic               column_done;

  assign column_done = score_valid && score_record.slot == 2'd3;

  always_ff @(posedge div_clk or negedge rst_n)
    if (!rst_n) begin
      out_toggle <= 1'b0;
      yprev_wr   <= 1'b0;
    end else if (div_en) begin
      yprev_wr <= column_done;
      if (column_done)
        out_toggle <= ~out_toggle;
    end

  always_ff @(posedge div_clk)
    if (div_en && column_done) begin
      for (int i = 0; i < 4; i++) begin
        out_positions[i] <= ranks_next[i].valid ? ranks_next[i].position : POSITION_EMPTY;
        out_widths[i]    <= ranks_next[i].valid ? ranks_next[i].width : 8'd0;
      end
      out_format    <= score_record.format;
      out_column    <= score_record.column;
      out_first     <= score_record.first;
      out_last      <= score_record.last;
      yprev_wr_addr <= score_record.column;
      yprev_wr_data <= ranks_next[0].valid ? ranks_next[0].position : POSITION_EMPTY;
      if (score_record.first)
        out_hdr <= job_hdr;
    end

  // core_clk hand-over
  logic out_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_seen       <= 1'b0;
      prof_valid     <= 1'b0;
      prof_column    <= '0;
      prof_positions <= '0;
      prof_widths    <= '0;
      prof_format    <= 1'b0;
      prof_first     <= 1'b0;
      prof_last      <= 1'b0;
      prof_hdr       <= '0;
    end else begin
      out_seen   <= out_toggle;
      prof_valid <= out_toggle != out_seen;
      if (out_toggle != out_seen) begin
        prof_column    <= 11'(out_column);
        prof_positions <= out_positions;
        prof_widths    <= out_widths;
        prof_format    <= out_format;
        prof_first     <= out_first;
        prof_last      <= out_last;
        prof_hdr       <= out_hdr;
      end
    end

endmodule
