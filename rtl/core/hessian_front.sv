// Input sequencer and the four derivative and eigen lanes
//
// Every accepted group, and every flush step, loads stage 0 and issues one line
// buffer read, and the lanes move one stage on the following clock. Output row r
// of a frame is computed while input row r + 3 enters, so the last three rows of
// a frame ride on the first rows of the next one, or on flush steps that we insert
// when the eof group carries flush. A tag travels beside the data through every
// stage, and a frame that is cut off is removed by clearing the valid bits of its
// tags.
module hessian_front
  import kinabalu_pkg::*;
#(
  parameter int COLS = 2048,
  parameter int ROWS = 128
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  // verilator lint_off UNUSEDSIGNAL
  // thresh, nymin and rank_weight belong to the peak lanes and the solver
  input  core_cfg_t                     cfg,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                          in_valid,
  input  core_group_t                   in_data,
  input  logic                          in_reset,
  output logic                          in_ready,

  output logic                          h_valid,
  output logic [ROW_BITS-1:0]           h_row,
  output logic [8:0]                    h_group,
  output logic                          h_first,
  output logic                          h_last,
  output frame_hdr_t                    h_hdr,
  output logic                          h_abort,
  output logic [3:0][DERIV_BITS-1:0]    h_rn,
  output logic [3:0][DERIV_BITS-1:0]    h_lam,
  output logic [3:0][NY_BITS-1:0]       h_ny,
  output logic [3:0]                    h_sat,

  output logic [31:0]                   frames_in,
  output logic [15:0]                   frames_aborted
);

  localparam int GROUPS     = COLS / CORE_LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int DERIV_OUT  = 11;
  localparam int LAST       = DERIV_OUT + 30;
  localparam int CUR_STAGE  = 6;

  // tag pipeline
  typedef struct packed {
    logic                  epoch;
    logic [ROW_BITS-1:0]   row;
    logic [GROUP_BITS-1:0] group;
  } tag_t;

  tag_t stage0_tag;
  tag_t tag [1:LAST];
  logic tag_valid [LAST];
  logic tag_epoch [LAST];
  logic kill;
  logic kill_match [LAST];
  logic older;
  logic busy;

  // sequencer state
  logic                  running;
  logic                  advance;
  logic                  flushing;
  logic                  in_active;
  logic                  in_epoch;
  logic [ROW_BITS-1:0]   in_row;
  logic [GROUP_BITS-1:0] group_pos;
  logic                  tail_active;
  logic                  tail_epoch;
  logic [ROW_BITS-1:0]   tail_row;
  frame_hdr_t            header [2];

  always_comb begin
    older        = 1'b0;
    busy         = 1'b0;
    tag_epoch[0] = stage0_tag.epoch;
    for (int s = 1; s < LAST; s++)
      tag_epoch[s] = tag[s].epoch;
    for (int s = 0; s < LAST; s++) begin
      kill_match[s] = kill && tag_epoch[s] == in_epoch;
      older         = older | (tag_valid[s] & (tag_epoch[s] != in_epoch));
      busy          = busy | tag_valid[s];
    end
  end

  // intake decisions
  logic        held_valid;
  core_group_t held_group;
  logic        use_held;
  core_group_t group;
  logic        accept;
  logic        take;
  logic        take_sof;
  logic        cut_sof;
  logic        rescue;
  logic        hold;
  logic        consume;
  logic        start;
  logic        load_input;
  logic        flush_step;
  logic        load;

  // An sof that cuts a frame while older rows still need a flush is parked in
  // held_group and started when the flush ends. This keeps in_ready free of any
  // path from in_valid or in_data.
  assign in_ready   = running && !flushing && !held_valid && !in_reset;
  assign accept     = in_valid && in_ready;
  assign use_held   = held_valid && !flushing && !in_reset;
  assign group      = use_held ? held_group : in_data;

  // Rows left over after a cut-off are the tail and the tags of the older epoch,
  // because a kill removes in_epoch. Taking rescue from registers alone keeps the
  // kill out of the start decision, which feeds every line buffer enable.
  assign take       = accept || use_held;
  assign take_sof   = take && group.sof;
  assign cut_sof    = take_sof && in_active;
  assign kill       = in_active && (in_reset || cut_sof);
  assign rescue     = tail_active || (in_active ? older : busy);
  assign hold       = cut_sof && rescue;
  assign consume    = take && !hold;
  assign start      = take_sof && !(in_active && rescue);
  assign load_input = start || (consume && in_active);
  assign flush_step = flushing && (tail_active || busy);
  assign load       = load_input || flush_step;

  // step position and output tag
  logic [GROUP_BITS-1:0] step_group;
  logic [ROW_BITS-1:0]   step_in_row;
  logic                  step_row_end;
  logic                  step_frame_done;
  logic                  step_from_input;
  logic                  step_valid;
  logic                  step_epoch;
  logic [ROW_BITS-1:0]   step_row;
  logic [ROW_BITS-1:0]   input_row;

  // The start of a frame is never at row 3 or later, so the output row of an
  // input step comes from registers alone and the handshake only picks it.
  assign input_row       = in_row - ROW_BITS'(3);
  assign step_group      = start ? '0 : group_pos;
  assign step_in_row     = start ? '0 : in_row;
  assign step_row_end    = step_group == GROUP_BITS'(GROUPS - 1);
  assign step_frame_done = load_input && step_row_end && step_in_row == ROW_BITS'(ROWS - 1);
  assign step_from_input = load_input && !start && in_row >= ROW_BITS'(3);
  assign step_valid      = step_from_input || (load && tail_active);
  assign step_epoch      = step_from_input ? in_epoch : tail_epoch;
  assign step_row        = step_from_input ? input_row : tail_row;

  // rows that exist above and below an output row, up to three
  function automatic logic [1:0] rows_above(input logic [ROW_BITS-1:0] row);
    return (row < ROW_BITS'(3)) ? row[1:0] : 2'd3;
  endfunction

  function automatic logic [1:0] rows_below(input logic [ROW_BITS-1:0] row);
    return (row > ROW_BITS'(ROWS - 4)) ? 2'(ROWS - 1 - int'(row)) : 2'd3;
  endfunction

  // sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running     <= 1'b0;
      advance     <= 1'b0;
      flushing    <= 1'b0;
      in_active   <= 1'b0;
      in_epoch    <= 1'b0;
      in_row      <= '0;
      group_pos   <= '0;
      tail_active <= 1'b0;
      tail_epoch  <= 1'b0;
      tail_row    <= '0;
    end else begin
      running <= 1'b1;
      advance <= load;

      if (load) begin
        group_pos <= step_row_end ? '0 : step_group + 1'b1;
        if (tail_active && step_row_end) begin
          tail_active <= tail_row != ROW_BITS'(ROWS - 1);
          tail_row    <= tail_row + 1'b1;
        end
      end

      if (kill)
        in_active <= 1'b0;

      if (start) begin
        in_active <= 1'b1;
        in_epoch  <= ~in_epoch;
      end

      if (load_input && step_row_end)
        in_row <= step_in_row + 1'b1;
      else if (start)
        in_row <= '0;

      if (step_frame_done) begin
        in_active   <= 1'b0;
        tail_active <= 1'b1;
        tail_epoch  <= in_epoch;
        tail_row    <= ROW_BITS'(ROWS - 3);
      end

      if (step_frame_done && group.eof && group.flush)
        flushing <= 1'b1;
      else if ((in_reset || cut_sof) && rescue)
        flushing <= 1'b1;
      else if (flushing)
        flushing <= flush_step;
    end

  // frame headers by epoch
  always_ff @(posedge clk)
    if (start)
      header[~in_epoch] <= group.hdr;

  // parked start of frame
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      held_valid <= 1'b0;
    else if (hold)
      held_valid <= 1'b1;
    else if (use_held || in_reset)
      held_valid <= 1'b0;

  always_ff @(posedge clk)
    if (hold)
      held_group <= in_data;

  // stage 0
  logic stage0_clk;
  logic stage0_en;
  logic [CORE_LANES-1:0][PIXEL_BITS-1:0] stage0_pixels;

  gen_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (stage0_clk),
    .gated_en    (stage0_en)
  );

  always_ff @(posedge stage0_clk)
    if (stage0_en) begin
      stage0_pixels <= load_input ? group.pixels : '0;
      stage0_tag    <= '{epoch: step_epoch, row: step_row, group: step_group};
    end

  // later tag stages
  logic tag_clk;
  logic tag_en;

  gen_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (tag_clk),
    .gated_en    (tag_en)
  );

  always_ff @(posedge tag_clk)
    if (tag_en) begin
      tag[1] <= stage0_tag;
      for (int s = 2; s <= LAST; s++)
        tag[s] <= tag[s-1];
    end

  // Valid bits run on the free clock, so a cut-off clears them without a step.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int s = 0; s < LAST; s++)
        tag_valid[s] <= 1'b0;
    end else begin
      if (load)
        tag_valid[0] <= step_valid;
      else if (kill_match[0])
        tag_valid[0] <= 1'b0;
      for (int s = 1; s < LAST; s++)
        if (advance)
          tag_valid[s] <= tag_valid[s-1] & ~kill_match[s-1];
        else if (kill_match[s])
          tag_valid[s] <= 1'b0;
    end

  // line buffer control, shared by the lanes
  logic                  buffer_wr_en;
  logic [GROUP_BITS-1:0] buffer_wr_addr;

  // A restart at group 0 right after a step at group 0 would write and read one
  // address together. The pending write then belongs to a dropped frame or a
  // flush, so we skip it. Any other step reads the group after the pending one.
  logic pending_zero;

  assign pending_zero   = stage0_tag.group == '0;
  assign buffer_wr_addr = stage0_tag.group;
  assign buffer_wr_en   = advance && !(start && pending_zero);

  // derivative lanes
  logic [CORE_LANES-1:0][2:0][VERT_BITS-1:0]     vert_next;
  logic [CORE_LANES-1:0][2:0][VERT_BITS-1:0]     vert_cur;
  logic [CORE_LANES-1:0][2:0][VERT_BITS-1:0]     vert_prev;
  logic [CORE_LANES-1:0][6:0][2:0][VERT_BITS-1:0] window;
  logic [CORE_LANES-1:0][DERIV_BITS-1:0] rx, ry, rxx, rxy, ryy;
  logic [CORE_LANES-1:0]                 sat_next, sat_cur, sat_prev, deriv_sat;
  logic [CORE_LANES-1:0][6:0]            sat_window;

  for (genvar j = 0; j < CORE_LANES; j++) begin : g_deriv
    // Each lane gets its own copy of the advance flop, which keeps the clock-gate
    // enable of one lane local; a single copy spanned all four lanes' DSP rows.
    logic advance_copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        advance_copy <= 1'b0;
      else
        advance_copy <= load;

    // edge distances for the tap selects, also one copy per lane
    logic [1:0] above_copy;
    logic [1:0] below_copy;

    (* keep *)
    always_ff @(posedge stage0_clk)
      if (stage0_en) begin
        above_copy <= step_from_input ? rows_above(input_row) : rows_above(tail_row);
        below_copy <= step_from_input ? rows_below(input_row) : rows_below(tail_row);
      end

    // Kernel copy of this lane. A single set of kernel registers drove all 108
    // multipliers and was one of the most congested nets of the routed design.
    logic [3:0][COEF_BITS-1:0] g0;
    logic [3:1][COEF_BITS-1:0] g1;
    logic [3:1][COEF_BITS-1:0] g2;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        g0 <= CORE_CFG_RESET.g0;
        g1 <= CORE_CFG_RESET.g1;
        g2 <= CORE_CFG_RESET.g2;
      end else begin
        g0 <= cfg.g0;
        g1 <= cfg.g1;
        g2 <= cfg.g2;
      end

    deriv_lane #(.COLS(COLS)) u_deriv (
      .clk            (clk),
      .test_enable    (test_enable),
      .advance        (advance_copy),
      .g0             (g0),
      .g1             (g1),
      .g2             (g2),
      .buffer_rd_en   (load),
      .buffer_rd_addr (step_group),
      .buffer_wr_en   (buffer_wr_en),
      .buffer_wr_addr (buffer_wr_addr),
      .pixel          (stage0_pixels[j]),
      .rows_above     (above_copy),
      .rows_below     (below_copy),
      .vert_next      (vert_next[j]),
      .vert_cur       (vert_cur[j]),
      .vert_prev      (vert_prev[j]),
      .window         (window[j]),
      .sat_next       (sat_next[j]),
      .sat_cur        (sat_cur[j]),
      .sat_prev       (sat_prev[j]),
      .sat_window     (sat_window[j]),
      .rx             (rx[j]),
      .ry             (ry[j]),
      .rxx            (rxx[j]),
      .rxy            (rxy[j]),
      .ryy            (ryy[j]),
      .sat            (deriv_sat[j])
    );
  end

  // horizontal window over columns 4m-4 .. 4m+7 with column clamping
  logic [11:0][2:0][VERT_BITS-1:0] columns;
  logic [11:0] sat_columns;
  logic group_first;
  logic group_last;

  assign group_first = tag[CUR_STAGE].group == '0;
  assign group_last  = tag[CUR_STAGE].group == GROUP_BITS'(GROUPS - 1);

  always_comb begin
    for (int j = 0; j < CORE_LANES; j++) begin
      columns[j]     = group_first ? vert_cur[0] : vert_prev[j];
      columns[4 + j] = vert_cur[j];
      columns[8 + j] = group_last ? vert_cur[CORE_LANES-1] : vert_next[j];
      sat_columns[j]     = group_first ? sat_cur[0] : sat_prev[j];
      sat_columns[4 + j] = sat_cur[j];
      sat_columns[8 + j] = group_last ? sat_cur[CORE_LANES-1] : sat_next[j];
    end
    for (int j = 0; j < CORE_LANES; j++)
      for (int d = 0; d < 7; d++) begin
        window[j][d]     = columns[j + d + 1];
        sat_window[j][d] = sat_columns[j + d + 1];
      end
  end

  // eigen lanes
  for (genvar j = 0; j < CORE_LANES; j++) begin : g_eigen
    logic advance_copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        advance_copy <= 1'b0;
      else
        advance_copy <= load;

    eigen_lane u_eigen (
      .clk         (clk),
      .test_enable (test_enable),
      .advance     (advance_copy),
      .rx          (rx[j]),
      .ry          (ry[j]),
      .rxx         (rxx[j]),
      .rxy         (rxy[j]),
      .ryy         (ryy[j]),
      .sat         (deriv_sat[j]),
      .rn          (h_rn[j]),
      .lam         (h_lam[j]),
      .ny          (h_ny[j]),
      .lam_sat     (h_sat[j])
    );
  end

  // output tag
  always_ff @(posedge tag_clk)
    if (tag_en) begin
      h_first <= tag[LAST-1].row == '0 && tag[LAST-1].group == '0;
      h_last  <= tag[LAST-1].row == ROW_BITS'(ROWS - 1)
                 && tag[LAST-1].group == GROUP_BITS'(GROUPS - 1);
      h_hdr   <= header[tag[LAST-1].epoch];
    end

  assign h_row   = tag[LAST].row;
  assign h_group = 9'(tag[LAST].group);

  // output valid, abort and counters
  logic open;
  logic open_epoch;
  logic opened_here;

  assign opened_here = (open && open_epoch == in_epoch)
                       || (h_valid && h_first && tag[LAST].epoch == in_epoch);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      h_valid        <= 1'b0;
      h_abort        <= 1'b0;
      open           <= 1'b0;
      open_epoch     <= 1'b0;
      frames_in      <= '0;
      frames_aborted <= '0;
    end else begin
      h_valid <= advance && tag_valid[LAST-1] && !kill_match[LAST-1];
      h_abort <= kill && opened_here;

      if (kill && opened_here)
        open <= 1'b0;
      else if (h_valid && h_last)
        open <= 1'b0;
      else if (h_valid && h_first) begin
        open       <= 1'b1;
        open_epoch <= tag[LAST].epoch;
      end

      // A parked sof dropped by in_reset counts as a frame received and cut off.
      if (accept && in_data.sof)
        frames_in <= frames_in + 1'b1;
      if (kill || (held_valid && in_reset))
        frames_aborted <= frames_aborted + 1'b1;
    end

endmodule
