// Receiver fabric behind the PHY, from 4-bit nibbles to 16-pixel groups
module sensor_link
  import kinabalu_pkg::*;
#(
  parameter int COLS = FRAME_COLS,
  parameter int ROWS = FRAME_ROWS
) (
  input  logic             sensor_clk,
  input  logic             stat_rst_n,
  input  logic             rst_n,
  input  sensor_cfg_t      cfg,
  input  logic [16:0][3:0] nibble,
  output logic [16:0]      delay_loadn,
  output logic [16:0]      delay_move,
  output logic [16:0]      delay_direction,
  output logic             clk_toggle,
  output logic             grp_valid,
  output sensor_group_t    grp_data,
  output logic             link_ok,
  output logic             link_fault,
  output sensor_stat_t     stat
);

  // The clock-alive toggle has no reset, so it runs whenever sensor_clk does.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] toggle_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sensor_clk)
    toggle_count <= toggle_count + 5'd1;

  assign clk_toggle = toggle_count[4];

  // slot timing, two words every five clocks, strobes decoded a clock ahead
  logic [2:0] phase;

  // One set of strobes per lane: the gearbox's pair load and word select and the deskew line's
  // shift. A single flop drove the enables of all 17 gearboxes and set the clock period once the
  // aligner grew, and the deskew lines' shift enable alone reaches about a thousand flops along the
  // spread lanes. Each copy is a process of its own with keep, since synthesis merges the bits of
  // one replicated vector into a single flop.
  logic [16:0] pair_load_lane;
  logic [16:0] second_word_lane;
  logic [16:0] slot_strobe_lane;
  logic        reading_strobe;

  always_ff @(posedge sensor_clk or negedge rst_n)
    if (!rst_n) begin
      phase          <= '0;
      reading_strobe <= 1'b0;
    end else begin
      phase          <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      reading_strobe <= phase == 3'd4;
    end

  for (genvar lane = 0; lane < 17; lane++) begin : g_strobes
    logic [2:0] copy;

    (* keep *)
    always_ff @(posedge sensor_clk or negedge rst_n)
      if (!rst_n)
        copy <= '0;
      else
        copy <= {phase == 3'd3, phase == 3'd1, phase == 3'd4 || phase == 3'd1};

    assign {pair_load_lane[lane], second_word_lane[lane], slot_strobe_lane[lane]} = copy;
  end

  // gearboxes
  logic [16:0]      found;
  logic [16:0][3:0] found_offset;
  logic [16:0][3:0] offset;
  logic [16:0][9:0] word;

  for (genvar lane = 0; lane < 17; lane++) begin : g_gearbox
    sensor_gearbox gearbox (
      .clk          (sensor_clk),
      .rst_n        (rst_n),
      .nibble       (nibble[lane]),
      .pair_load    (pair_load_lane[lane]),
      .second_word  (second_word_lane[lane]),
      .offset       (offset[lane]),
      .found        (found[lane]),
      .found_offset (found_offset[lane]),
      .word         (word[lane])
    );
  end

  // lane-to-lane slot alignment
  logic [15:0][2:0] slot_tap;
  logic             slot_valid;
  logic [4:0]       frame_code;
  logic [15:0][9:0] data_word;
  logic [15:0]      data_training;
  logic [15:0][4:0] training;

  sensor_deskew deskew (
    .clk         (sensor_clk),
    .rst_n       (rst_n),
    .slot_strobe (slot_strobe_lane),
    .word        (word),
    .tap         (slot_tap),
    .slot_valid  (slot_valid),
    .frame_code    (frame_code),
    .data_word     (data_word),
    .data_training (data_training),
    .training      (training)
  );

  // alignment
  logic aligned;

  sensor_aligner aligner (
    .clk             (sensor_clk),
    .rst_n           (rst_n),
    .enable          (cfg.rx_enable),
    .reading_strobe  (reading_strobe),
    .found           (found),
    .found_offset    (found_offset),
    .slot_valid      (slot_valid),
    .frame_code      (frame_code),
    .training        (training),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .offset          (offset),
    .slot_tap        (slot_tap),
    .aligned         (aligned)
  );

  // frame decode
  logic decode_error;
  logic training_error;
  logic frame_done;

  sensor_decoder #(
    .COLS (COLS),
    .ROWS (ROWS)
  ) decoder (
    .clk            (sensor_clk),
    .rst_n          (rst_n),
    .enable         (aligned),
    .slot_valid     (slot_valid),
    .frame_code     (frame_code),
    .data_word      (data_word),
    .data_training  (data_training),
    .grp_valid      (grp_valid),
    .grp_data       (grp_data),
    .link_ok        (link_ok),
    .link_fault     (link_fault),
    .decode_error   (decode_error),
    .training_error (training_error),
    .frame_done     (frame_done)
  );

  // statistics
  logic aligned_q;

  always_ff @(posedge sensor_clk or negedge rst_n)
    if (!rst_n)
      aligned_q <= 1'b0;
    else
      aligned_q <= aligned;

  // Statistics are cleared at power-on only, so they count across link losses.
  always_ff @(posedge sensor_clk or negedge stat_rst_n)
    if (!stat_rst_n) begin
      stat <= '0;
    end else begin
      stat.aligned <= link_ok;
      if (decode_error)
        stat.decode_errors <= stat.decode_errors + 16'd1;
      if (training_error)
        stat.training_errors <= stat.training_errors + 16'd1;
      if (aligned && !aligned_q)
        stat.alignments <= stat.alignments + 16'd1;
      if (frame_done)
        stat.frames_received <= stat.frames_received + 16'd1;
    end

endmodule
