// Aligner against eyes placed tap by tap: each data lane reads a training boundary that
// changes at data edges spaced one bit apart, with an unstable band around each edge
`timescale 1ns / 1ps
module tb_aligner_eye
  import kinabalu_pkg::*;
#(
  parameter real BIT_TAPS = 83.33,      // 2.083 ns at 25 ps a tap
  parameter int  SEED     = 1
);

  localparam int  LANES     = 17;
  localparam int  ROW_SLOTS = 144;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1667 clk = !clk;

  // Eye of each data lane: the first edge centre, the half-width of the unstable band around
  // every edge, and the reading of the eye around tap 0. The frame lane reads the same
  // boundary at every tap.
  real edge_first [16];
  real band       [16];
  int  reading0   [LANES];

  logic                  reading_strobe;
  logic [16:0]           found;
  logic [16:0][3:0]      found_offset;
  logic                  slot_valid;
  logic [4:0]            frame_code;
  logic [15:0][4:0]      training;
  logic [16:0]           delay_loadn, delay_move, delay_direction;
  logic [16:0][3:0]      offset;
  logic [15:0][2:0]      slot_tap;
  logic                  aligned;

  sensor_aligner dut (
    .clk, .rst_n, .enable(1'b1),
    .reading_strobe, .found, .found_offset,
    .slot_valid, .frame_code, .training,
    .delay_loadn, .delay_move, .delay_direction,
    .offset, .slot_tap, .aligned
  );

  // Tap of each lane, as DELAYF counts it
  int tap [LANES];
  logic [16:0] move_last = '0;

  always @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      if (!delay_loadn[lane]) tap[lane] = 0;
      else if (delay_move[lane] && !move_last[lane]) begin
        if (!delay_direction[lane] && tap[lane] < 127) tap[lane]++;
        else if (delay_direction[lane] && tap[lane] > 0) tap[lane]--;
      end
      move_last[lane] = delay_move[lane];
    end

  // Reading at a tap, -1 where the lane finds no clean training pair
  function automatic int reading_at(input int lane, input int at);
    int eye = 0;
    if (lane == 16) return reading0[lane];
    for (int k = 0; k < 3; k++) begin
      real centre = edge_first[lane] + k * BIT_TAPS;
      if (at >= centre - band[lane] && at <= centre + band[lane]) return -1;
      if (at > centre) eye++;
    end
    return (reading0[lane] + eye) % 10;
  endfunction

  // Gearbox side: a boundary reading every five clocks
  int phase = 0;

  always @(posedge clk) begin
    phase          <= (phase == 4) ? 0 : phase + 1;
    reading_strobe <= phase == 3;
    for (int lane = 0; lane < LANES; lane++) begin
      int value;
      value = reading_at(lane, tap[lane]);
      found[lane]        <= value >= 0;
      found_offset[lane] <= 4'(value < 0 ? 0 : value);
    end
  end

  // Deskew side: slots at 2.5 clocks, rows of 128 data slots and 16 blanking slots, with the
  // training word at delay 2 of every data lane in the blanking
  int slot_count = 0;
  int clocks = 0;

  always @(posedge clk) begin
    clocks++;
    slot_valid <= (clocks % 5 == 0) || (clocks % 5 == 2);
    if ((clocks % 5 == 0) || (clocks % 5 == 2)) begin
      int place;
      place = slot_count % ROW_SLOTS;
      slot_count++;
      frame_code <= place >= ROW_SLOTS - 16 ? 5'b00001 : 5'b01000;
      for (int lane = 0; lane < 16; lane++) training[lane] <= place >= ROW_SLOTS - 16 ? 5'b00100 : 5'b00000;
    end
  end

  // Parked tap by the parking rule of the specification (Alignment), read off the eye map
  // at the taps the passes visit
  // kind: 1 both edges with the eye opened at the edge's coarse tap, 2 both edges with the eye
  // opened later, 3 only the start in range, 4 no eye after the edge, 5 no edge
  function automatic int expected_tap(input int lane, output int kind);
    int  reference, eye_value, value;
    int  edge_coarse, open_coarse, close_coarse;
    int  first_edge, start, finish;
    bit  start_found, end_found;

    kind      = 5;
    reference = reading_at(lane, 0);

    // coarse pass
    edge_coarse = -1;
    if (reference < 0) edge_coarse = 0;
    else
      for (int c = 16; c <= 112 && edge_coarse < 0; c += 16)
        if (reading_at(lane, c) != reference) edge_coarse = c;
    if (edge_coarse < 0) return 64;

    open_coarse = -1;
    for (int c = edge_coarse; c <= 112 && open_coarse < 0; c += 16) begin
      value = reading_at(lane, c);
      if (value >= 0 && (reference < 0 || value != reference)) open_coarse = c;
    end
    eye_value = open_coarse >= 0 ? reading_at(lane, open_coarse) : -1;

    close_coarse = 128;
    if (open_coarse >= 0)
      for (int c = open_coarse + 16; c <= 112 && close_coarse == 128; c += 16)
        if (reading_at(lane, c) != eye_value) close_coarse = c;

    // fine pass before the edge's coarse tap
    first_edge = edge_coarse;
    if (reference < 0) first_edge = 0;
    else
      for (int t = edge_coarse - 16; t < edge_coarse; t += 2)
        if (reading_at(lane, t) != reference) begin
          first_edge = t;
          break;
        end

    kind = 4;
    if (open_coarse < 0)
      return first_edge + 42 <= 127 ? first_edge + 42 : first_edge - 42;

    start = open_coarse;
    if (open_coarse == edge_coarse && reference >= 0) begin
      start = edge_coarse - 16;
      for (int t = edge_coarse - 16; t < edge_coarse; t += 2)
        if (reading_at(lane, t) != eye_value) start = t + 2;
    end

    // closing pass
    end_found = 0;
    if (close_coarse == 128) begin
      for (int t = 114; t <= 126; t += 2)
        if (!end_found && reading_at(lane, t) != eye_value) begin
          finish = t;
          end_found = 1;
        end
    end else begin
      finish = close_coarse;
      end_found = 1;
      for (int t = close_coarse - 16; t < close_coarse; t += 2)
        if (reading_at(lane, t) != eye_value) begin
          finish = t;
          break;
        end
    end

    if (end_found) begin
      kind = (open_coarse == edge_coarse && reference >= 0) ? 1 : 2;
      return (start + finish - 2) / 2;
    end
    kind = 3;
    return start + 42 <= 127 ? start + 42 : first_edge - 42;
  endfunction

  // Readable taps of the eye after the first edge
  function automatic real eye_low(input int lane);
    return edge_first[lane] + band[lane];
  endfunction

  function automatic real eye_high(input int lane);
    return edge_first[lane] + BIT_TAPS - band[lane];
  endfunction

  // Lane set-ups: the first edge swept across one bit, with bands from 1 to 12 taps
  int errors = 0;
  int kinds [6] = '{default: 0};

  task automatic run_case(input int number);
    int unsigned state = SEED * 7919 + number * 104729;
    realtime limit;
    for (int lane = 0; lane < 16; lane++) begin
      state = state * 1103515245 + 12345;
      edge_first[lane] = 2.0 + (lane * 5.3 + number * 2.7) - (lane * 5.3 + number * 2.7 >= BIT_TAPS ? BIT_TAPS : 0.0);
      band[lane]       = 1.0 + real'((state >> 16) % 12);
      reading0[lane]   = int'((state >> 8) % 10);
    end
    reading0[16] = 3;

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    limit = $realtime + 400000.0;
    wait (aligned || $realtime > limit);
    if (!aligned) begin
      $display("case %0d: not aligned within 400 us", number);
      errors++;
      return;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      int  kind = 5;
      int  expected = lane == 16 ? 64 : expected_tap(lane, kind);
      real low, high, margin;
      if (tap[lane] != expected) begin
        $display("case %0d lane %0d: parked at %0d, rule gives %0d (kind %0d, first edge %.1f, band %.0f)",
                 number, lane, tap[lane], expected, kind, lane == 16 ? 0.0 : edge_first[lane], lane == 16 ? 0.0 : band[lane]);
        errors++;
      end
      if (kind > 2) continue;

      // With both edges found the lane sits in the middle of the readable taps, within the 2-tap
      // step, or within one coarse step when the eye was only seen open at a later coarse tap
      low    = eye_low(lane);
      high   = eye_high(lane);
      margin = real'(tap[lane]) - low < high - real'(tap[lane]) ? real'(tap[lane]) - low : high - real'(tap[lane]);
      if (margin < (high - low) / 2.0 - (kind == 1 ? 2.0 : 16.0)) begin
        $display("case %0d lane %0d: parked at %0d, %.1f taps from an edge of the eye %.1f to %.1f (kind %0d)",
                 number, lane, tap[lane], margin, low, high, kind);
        errors++;
      end
      kinds[kind]++;
    end
  endtask

  initial begin
    found = '0;
    found_offset = '0;
    reading_strobe = 1'b0;
    slot_valid = 1'b0;
    frame_code = 5'b00001;
    training = '0;
    for (int number = 0; number < 8; number++) run_case(number);
    $display("lanes centred: %0d with the eye opened at the edge's coarse tap, %0d opened later", kinds[1], kinds[2]);
    if (kinds[1] == 0) begin
      $display("no lane had both edges in range");
      errors++;
    end
    if (aligner_checks_pkg::violations != 0) begin
      $display("%0d aligner re-timing check failures", aligner_checks_pkg::violations);
      errors++;
    end
    if (errors == 0) $display("PASS tb_aligner_eye");
    else             $display("FAIL tb_aligner_eye: %0d errors", errors);
    $finish;
  end

endmodule
