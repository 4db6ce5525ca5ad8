// Re-timing checks, bound into every sensor_aligner
`timescale 1ns / 1ps

package aligner_checks_pkg;

  int violations = 0;

endpackage

// Flags that the aligner decodes a clock ahead are compared at every falling clock edge with the
// decode that they stand for. The tap targets and word boundaries are compared with a model that
// loads them in the planning clock of ST_PLAN from registers that are all one clock old, as
// a single-clock sequencer would.
module aligner_retime_check #(
  parameter int SEARCH_LIMIT  = 16000,
  parameter int HALF_BIT_TAPS = 42
) (
  input logic             clk,
  input logic             rst_n,

  // search cap
  input logic [13:0]      search_time,
  input logic             search_last,

  // evaluation strobes
  input logic             in_compare,
  input logic             first_point,
  input logic             coarse_point,
  input logic             fine_pass,
  input logic             close_pass,
  input logic [16:0]      eval_first,
  input logic [16:0]      eval_coarse,
  input logic [16:0]      eval_fine,
  input logic [16:0]      eval_close,

  // each lane's copy of pass, point and plan_entry, read in ST_EVAL and the first two clocks of
  // ST_PLAN
  input logic             copies_read,
  input logic [1:0]       pass,
  input logic [16:0][1:0] lane_pass,
  input logic [16:0][2:0] lane_point,
  input logic [16:0]      lane_plan_entry,

  // a move pulse is decided with every pulse low
  input logic             move_decision,
  input logic [16:0]      delay_move,

  // planning clock
  input logic             plan_start,
  input logic             plan_entry,
  input logic             in_load,
  input logic             plan_step,
  input logic             word_pass,
  input logic [2:0]       point,
  input logic             all_done,
  input logic [16:0][3:0] run_value,
  input logic [16:0][2:0] hit,
  input logic [16:0][3:0] close_hit,
  input logic [16:0][2:0] open_hit,
  input logic [16:0][6:0] open_tap,
  input logic [16:0][6:0] edge_tap,
  input logic [16:0]      edge_found,
  input logic [16:0][7:0] close_tap,
  input logic [16:0]      close_found,
  input logic [16:0][6:0] target,
  input logic [16:0][3:0] offset
);

  int    reports = 0;
  string path;

  initial path = $sformatf("%m");

  task automatic violation(input string what);
    aligner_checks_pkg::violations++;
    reports++;
    if (reports <= 5) $display("%t aligner check: %s %s", $realtime, path, what);
  endtask

  // parking tap by the rule, from the registers of one clock
  function automatic logic [6:0] park(input int lane);
    logic [7:0] sum;
    sum = 8'(open_tap[lane]) + close_tap[lane] - 8'd2;
    if (open_hit[lane] != 0 && close_found[lane])
      return sum[7:1];
    if (open_hit[lane] != 0 && int'(open_tap[lane]) <= 127 - HALF_BIT_TAPS)
      return open_tap[lane] + 7'(HALF_BIT_TAPS);
    if (!edge_found[lane])
      return 7'd64;
    if (int'(edge_tap[lane]) <= 127 - HALF_BIT_TAPS && open_hit[lane] == 0)
      return edge_tap[lane] + 7'(HALF_BIT_TAPS);
    if (int'(edge_tap[lane]) >= HALF_BIT_TAPS)
      return edge_tap[lane] - 7'(HALF_BIT_TAPS);
    return '0;
  endfunction

  logic             was_compare = 1'b0;
  logic [16:0][6:0] center;
  logic [16:0][6:0] model_target;
  logic [16:0][3:0] model_offset;
  logic [2:0]       next_point;

  assign next_point = point + 3'd1;

  always @(negedge clk) begin
    if (!rst_n) begin
      was_compare  <= 1'b0;
      model_target <= '0;
      model_offset <= '0;
    end else begin
      if (search_last != (search_time == 14'(SEARCH_LIMIT)))
        violation($sformatf("search_last %b with search_time %0d", search_last, search_time));

      if (plan_entry != plan_start)
        violation($sformatf("plan_entry %b in the first clock of ST_PLAN %b", plan_entry, plan_start));

      if (copies_read)
        for (int lane = 0; lane < 17; lane++)
          if (lane_pass[lane] != pass || lane_point[lane] != point || lane_plan_entry[lane] != plan_entry)
            violation($sformatf("lane %0d copies pass %0d point %0d plan_entry %b, the sequencer has %0d %0d %b",
                                lane, lane_pass[lane], lane_point[lane], lane_plan_entry[lane], pass, point,
                                plan_entry));

      if (move_decision && delay_move != '0)
        violation($sformatf("move pulses %h already high when the next pulse is decided", delay_move));

      if (eval_first != {17{was_compare && first_point}} ||
          eval_coarse != {17{was_compare && coarse_point}} ||
          eval_fine != {17{was_compare && fine_pass}} ||
          eval_close != {17{was_compare && close_pass}})
        violation($sformatf("evaluation strobes %h %h %h %h after compare %b", eval_first, eval_coarse,
                            eval_fine, eval_close, was_compare));

      for (int lane = 0; lane < 17; lane++) begin
        if (target[lane] != model_target[lane])
          violation($sformatf("lane %0d target %0d, the model gives %0d", lane, target[lane],
                              model_target[lane]));
        if (offset[lane] != model_offset[lane])
          violation($sformatf("lane %0d offset %0d, the model gives %0d", lane, offset[lane],
                              model_offset[lane]));
      end

      // model for the next clock
      was_compare <= in_compare;
      for (int lane = 0; lane < 17; lane++) begin
        center[lane] <= park(lane);
        if (in_load)
          model_target[lane] <= '0;
        else if (plan_step) begin
          if (first_point || coarse_point) begin
            if (point != 3'd7)
              model_target[lane] <= {next_point, 4'd0};
            else if (hit[lane] != 0)
              model_target[lane] <= {hit[lane] - 3'd1, 4'd2};
          end else if (fine_pass) begin
            if (point == 3'd7) begin
              if (close_hit[lane] != 0)
                model_target[lane] <= {close_hit[lane][2:0] - 3'd1, 4'd2};
            end else if (hit[lane] != 0)
              model_target[lane] <= {hit[lane] - 3'd1, next_point, 1'b0};
          end else if (close_pass) begin
            if (point == 3'd7)
              model_target[lane] <= center[lane];
            else if (close_hit[lane] != 0)
              model_target[lane] <= {close_hit[lane][2:0] - 3'd1, next_point, 1'b0};
          end
        end
        if (plan_step && word_pass && all_done)
          model_offset[lane] <= run_value[lane];
      end
    end
  end

endmodule

bind sensor_aligner aligner_retime_check #(
  .SEARCH_LIMIT  (SEARCH_LIMIT),
  .HALF_BIT_TAPS (HALF_BIT_TAPS)
) retime_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .search_time  (search_time),
  .search_last  (search_last),
  .in_compare   (state == ST_COMPARE),
  .first_point  (pass == PASS_COARSE && point == 3'd0),
  .coarse_point (pass == PASS_COARSE && point != 3'd0),
  .fine_pass    (pass == PASS_FINE),
  .close_pass   (pass == PASS_CLOSE),
  .eval_first   (eval_first),
  .eval_coarse  (eval_coarse),
  .eval_fine    (eval_fine),
  .eval_close   (eval_close),
  .copies_read     (state == ST_EVAL || (state == ST_PLAN && timer <= 9'd1)),
  .pass            (pass),
  .lane_pass       (lane_pass),
  .lane_point      (lane_point),
  .lane_plan_entry (lane_plan_entry),
  .move_decision   (state == ST_MOVE && step == 2'd1),
  .delay_move      (delay_move),
  .plan_start   (state == ST_PLAN && timer == 9'd0),
  .plan_entry   (plan_entry),
  .in_load      (state == ST_LOAD),
  .plan_step    (state == ST_PLAN && timer == 9'd1),
  .word_pass    (pass == PASS_WORD),
  .point        (point),
  .all_done     (&done),
  .run_value    (run_value),
  .hit          (hit),
  .close_hit    (close_hit),
  .open_hit     (open_hit),
  .open_tap     (open_tap),
  .edge_tap     (edge_tap),
  .edge_found   (edge_found),
  .close_tap    (close_tap),
  .close_found  (close_found),
  .target       (target),
  .offset       (offset)
);
