// Link aligner, run after every reset of the sensor domain.
// All 17 lanes step their DELAYF taps together, first in 16-tap and then in 2-tap steps, and at each
// point every lane reads which word boundary holds a clean training pair. The coarse pass finds
// where the reading first changes and where the eye after that change closes again, and two fine
// passes pin down both edges. The lane is parked in the middle of that eye, or half a bit from the
// one edge in range, where the reading also gives its word boundary. The frame lane's blanking runs
// then pick each data lane's whole-slot delay.
module sensor_aligner
  import kinabalu_pkg::*;
#(
  parameter int MEASURE_CYCLES = 440,      // a row plus a blanking period
  parameter int SETTLE_CYCLES  = 24,
  parameter int SEARCH_LIMIT   = 16000,    // 133 us at 120 MHz
  parameter int HALF_BIT_TAPS  = 42,       // 1.04 ns at 25 ps a tap
  parameter int RUN_LENGTH     = 4,
  parameter int SLOT_RUNS      = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,

  // boundary readings from the gearboxes
  input  logic                  reading_strobe,
  input  logic [16:0]           found,
  input  logic [16:0][3:0]      found_offset,

  // slots from the deskew stage
  input  logic                  slot_valid,
  input  logic [4:0]            frame_code,      // BLANK, SOF, SOL, DATA, EOF
  input  logic [15:0][4:0]      training,

  output logic [16:0]           delay_loadn,
  output logic [16:0]           delay_move,
  output logic [16:0]           delay_direction,
  output logic [16:0][3:0]      offset,
  output logic [15:0][2:0]      slot_tap,
  output logic                  aligned
);

  localparam int COARSE_POINTS = 8;
  localparam int FINE_POINTS   = 8;
  localparam logic DECREASE    = 1'b1;

  typedef enum logic [3:0] {
    ST_IDLE, ST_LOAD, ST_MOVE, ST_SETTLE, ST_MEASURE, ST_COMPARE, ST_EVAL, ST_PLAN, ST_FILL, ST_SLOT,
    ST_DONE, ST_FAIL
  } state_e;

  typedef enum logic [1:0] {PASS_COARSE, PASS_FINE, PASS_CLOSE, PASS_WORD} pass_e;

  state_e      state;
  pass_e       pass;
  logic [2:0]  point;
  logic [8:0]  timer;
  logic [13:0] search_time;
  logic [1:0]  step;
  logic [2:0]  runs;
  logic        prev_blank;
  logic        run_started;
  logic        search_last;

  logic [16:0][6:0] tap;
  logic [16:0][6:0] target;
  logic [16:0][3:0] run_value;
  logic [16:0][2:0] run_count;
  logic [16:0]      done;
  logic [16:0][3:0] base_value;
  logic [16:0]      edge_found;
  logic [16:0]      fine_done;
  logic [16:0][2:0] hit;
  logic [16:0][6:0] edge_tap;
  logic [15:0][4:0] candidate;

  // the eye after the first edge: its reading, the coarse points where it opens and closes, and
  // its first and last-plus-two taps
  logic [16:0]      base_stable;
  logic [16:0][3:0] eye_value;
  logic [16:0][2:0] open_hit;
  logic [16:0][3:0] close_hit;
  logic [16:0][6:0] open_tap;
  logic [16:0][7:0] close_tap;
  logic [16:0]      close_found;
  logic [16:0]      close_done;

  // edge bookkeeping for the point just measured
  logic [16:0]      differs;
  logic [2:0]       next_point;
  logic [16:0]      in_eye;
  logic [16:0]      new_eye;

  assign next_point = point + 3'd1;

  // Reading comparisons are registered in ST_COMPARE, a clock before ST_EVAL uses them.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      differs <= '0;
      in_eye  <= '0;
      new_eye <= '0;
    end else
      for (int lane = 0; lane < 17; lane++) begin
        differs[lane] <= !done[lane] || run_value[lane] != base_value[lane];
        in_eye[lane]  <= done[lane] && run_value[lane] == eye_value[lane];
        new_eye[lane] <= done[lane] && (!base_stable[lane] || run_value[lane] != base_value[lane]);
      end

  // Park in the middle of the eye when both its edges are in range. With one edge in range the
  // lane goes half a bit past the eye's opening, or half a bit before the first edge when that
  // would pass tap 127. Only the closing edge is still moving in the closing pass, so the other
  // terms are registered a clock ahead and leave one adder and a select for the planning clock.
  logic [16:0]      eye_open;
  logic [16:0][7:0] eye_base;
  logic [16:0][6:0] fallback;
  logic [16:0][7:0] eye_sum;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      eye_open <= '0;
      eye_base <= '0;
      fallback <= '0;
    end else
      for (int lane = 0; lane < 17; lane++) begin
        eye_open[lane] <= open_hit[lane] != 0;
        eye_base[lane] <= 8'(open_tap[lane]) - 8'd2;

        if (open_hit[lane] != 0 && int'(open_tap[lane]) <= 127 - HALF_BIT_TAPS)
          fallback[lane] <= open_tap[lane] + 7'(HALF_BIT_TAPS);
        else if (!edge_found[lane])
          fallback[lane] <= 7'd64;
        else if (int'(edge_tap[lane]) <= 127 - HALF_BIT_TAPS && open_hit[lane] == 0)
          fallback[lane] <= edge_tap[lane] + 7'(HALF_BIT_TAPS);
        else if (int'(edge_tap[lane]) >= HALF_BIT_TAPS)
          fallback[lane] <= edge_tap[lane] - 7'(HALF_BIT_TAPS);
        else
          fallback[lane] <= '0;
      end

  always_comb
    for (int lane = 0; lane < 17; lane++)
      eye_sum[lane] = eye_base[lane] + close_tap[lane];

  // slot search on the frame lane's blanking runs
  logic             frame_blank;
  logic             frame_valid;
  logic [15:0][4:0] next_candidate;
  logic             candidate_lost;
  logic             candidate_unique;
  logic [15:0][2:0] candidate_index;

  logic             one_hot;

  assign frame_blank = frame_code[0];
  assign frame_valid = |frame_code;

  always_comb begin
    candidate_lost = 1'b0;
    one_hot        = 1'b1;
    for (int lane = 0; lane < 16; lane++) begin
      next_candidate[lane] = frame_blank ? candidate[lane] & training[lane] : candidate[lane];
      candidate_lost      |= next_candidate[lane] == '0;
      one_hot             &= candidate[lane] inside {5'b00001, 5'b00010, 5'b00100, 5'b01000, 5'b10000};
    end
  end

  // Candidates only change on a slot, at most every other clock, and never on the slot that ends a
  // run, so the lock decision can use a registered copy of the one-hot test.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      candidate_unique <= 1'b0;
      candidate_index  <= '0;
    end else begin
      candidate_unique <= one_hot;
      for (int lane = 0; lane < 16; lane++) begin
        candidate_index[lane] <= '0;
        for (int d = 0; d < 5; d++)
          if (candidate[lane][d])
            candidate_index[lane] <= 3'(d);
      end
    end

  // slot results, acted on a clock later
  logic slot_checked;
  logic slot_lost;
  logic run_end;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_checked <= 1'b0;
      slot_lost    <= 1'b0;
      run_end      <= 1'b0;
    end else begin
      slot_checked <= slot_valid && state == ST_SLOT;
      slot_lost    <= !frame_valid || candidate_lost;
      run_end      <= !frame_blank && prev_blank && run_started;
    end

  // tap comparison, a clock behind the tap and target registers
  logic [16:0] at_target;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      at_target <= '0;
    else
      for (int lane = 0; lane < 17; lane++)
        at_target[lane] <= tap[lane] == target[lane];

  // Edge and eye bookkeeping, per lane. The strobes are decoded a clock ahead and kept per lane, because one
  // decode of the sequencer state drove several hundred enables and set the clock period. pass and
  // point hold from ST_COMPARE through ST_EVAL, so the strobes also stand in for their decode.
  // Each lane's copy is a process of its own with keep, since synthesis merges the bits of one
  // replicated vector into a single flop.
  //
  // Each lane also keeps a copy of pass and point, a clock old, and of plan_entry. pass and point
  // change only on leaving ST_PLAN and in ST_LOAD, and the copies are read only in ST_EVAL and in
  // the first two clocks of ST_PLAN, with ST_SETTLE and ST_MEASURE between, so there they equal the
  // originals (checked in every such clock by the bound re-timing check). The lanes sit apart along
  // the pins, and one decode of the sequencer's pass and point fanned out to all of them set the
  // clock period in the full layout.
  logic [16:0] eval_first, eval_coarse, eval_fine, eval_close, plan_fine, plan_close;
  logic        eval_first_d, eval_coarse_d, eval_fine_d, eval_close_d, plan_fine_d, plan_close_d;

  assign eval_first_d  = state == ST_COMPARE && pass == PASS_COARSE && point == 0;
  assign eval_coarse_d = state == ST_COMPARE && pass == PASS_COARSE && point != 0;
  assign eval_fine_d   = state == ST_COMPARE && pass == PASS_FINE;
  assign eval_close_d  = state == ST_COMPARE && pass == PASS_CLOSE;
  assign plan_fine_d   = state == ST_PLAN && timer == 9'd0 && pass == PASS_COARSE && point == 3'(COARSE_POINTS - 1);
  assign plan_close_d  = state == ST_PLAN && timer == 9'd0 && pass == PASS_FINE && point == 3'(FINE_POINTS - 1);

  for (genvar lane = 0; lane < 17; lane++) begin : g_strobes
    logic [5:0] copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        copy <= '0;
      else
        copy <= {eval_first_d, eval_coarse_d, eval_fine_d, eval_close_d, plan_fine_d, plan_close_d};

    assign {eval_first[lane], eval_coarse[lane], eval_fine[lane], eval_close[lane], plan_fine[lane],
            plan_close[lane]} = copy;
  end

  logic [16:0][1:0] lane_pass;
  logic [16:0][2:0] lane_point;
  logic [16:0]      lane_plan_entry;

  for (genvar lane = 0; lane < 17; lane++) begin : g_sequence
    logic [5:0] copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        copy <= {PASS_COARSE, 3'd0, 1'b0};
      else
        copy <= {pass, point, state == ST_EVAL && !search_last && enable};

    assign {lane_pass[lane], lane_point[lane], lane_plan_entry[lane]} = copy;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      edge_found  <= '0;
      hit         <= '0;
      edge_tap    <= '0;
      base_value  <= '0;
      base_stable <= '0;
      fine_done   <= '0;
      eye_value   <= '0;
      open_hit    <= '0;
      close_hit   <= '0;
      open_tap    <= '0;
      close_tap   <= '0;
      close_found <= '0;
      close_done  <= '0;
    end else
      for (int lane = 0; lane < 17; lane++) begin
        // first edge
        if (eval_first[lane]) begin
          edge_found[lane] <= !done[lane];
          hit[lane]        <= '0;
          edge_tap[lane]   <= '0;
        end else if (eval_coarse[lane] && !edge_found[lane] && differs[lane]) begin
          edge_found[lane] <= 1'b1;
          hit[lane]        <= lane_point[lane];
          edge_tap[lane]   <= {lane_point[lane], 4'd0};
        end else if (eval_fine[lane] && hit[lane] != 0 && !fine_done[lane] && differs[lane])
          edge_tap[lane] <= {hit[lane] - 3'd1, lane_point[lane], 1'b0};
        if (eval_fine[lane] && hit[lane] != 0 && differs[lane])
          fine_done[lane] <= 1'b1;

        if (eval_first[lane]) begin
          base_value[lane]  <= run_value[lane];
          base_stable[lane] <= done[lane];
          fine_done[lane]   <= 1'b0;
          open_hit[lane]    <= '0;
          close_hit[lane]   <= '0;
          close_found[lane] <= 1'b0;
          close_done[lane]  <= 1'b0;
        end

        // opening and closing coarse points
        if (eval_coarse[lane]) begin
          if (open_hit[lane] == 0) begin
            if (new_eye[lane] && (edge_found[lane] || differs[lane])) begin
              open_hit[lane]  <= lane_point[lane];
              eye_value[lane] <= run_value[lane];
            end
          end else if (close_hit[lane] == 0 && !in_eye[lane])
            close_hit[lane] <= 4'(lane_point[lane]);
        end

        // An eye that opens at the edge's own coarse point is refined in the fine pass. One that
        // opens later, because that point fell inside the transition, starts at its coarse point.
        // An eye still open at tap 112 looks for its close between 114 and 126.
        if (plan_fine[lane]) begin
          if (open_hit[lane] == hit[lane])
            open_tap[lane] <= {hit[lane] - 3'd1, 4'd2};
          else
            open_tap[lane] <= {open_hit[lane], 4'd0};
          if (open_hit[lane] != 0 && close_hit[lane] == 0)
            close_hit[lane] <= 4'd8;
        end

        // opening edge, fine: the eye starts two taps after the last point outside it
        if (eval_fine[lane] && open_hit[lane] != 0 && open_hit[lane] == hit[lane] && !in_eye[lane])
          open_tap[lane] <= {hit[lane] - 3'd1, lane_point[lane], 1'b0} + 7'd2;

        // a close found at a coarse point stands unless a fine point comes first
        if (plan_close[lane] && close_hit[lane] != 0) begin
          close_tap[lane]   <= {close_hit[lane], 4'd0};
          close_found[lane] <= close_hit[lane] != 4'd8;
        end

        // closing edge, fine: the first point outside the eye
        if (eval_close[lane] && close_hit[lane] != 0 && !close_done[lane] && !in_eye[lane]) begin
          close_tap[lane]   <= {1'b0, close_hit[lane][2:0] - 3'd1, lane_point[lane], 1'b0};
          close_found[lane] <= 1'b1;
          close_done[lane]  <= 1'b1;
        end
      end

  // The search cap is flagged from the count's next value, so that its 14-bit compare stays off the
  // state register.
  logic searching;

  assign searching = state inside {ST_LOAD, ST_MOVE, ST_SETTLE, ST_MEASURE, ST_COMPARE, ST_EVAL, ST_PLAN};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      search_last <= 1'b0;
    else if (state == ST_LOAD && timer == 9'd0)
      search_last <= 1'b0;
    else if (searching)
      search_last <= search_time == 14'(SEARCH_LIMIT - 1);

  // Tap targets and word boundaries are prepared in the first clock of ST_PLAN and load in the
  // second on strobes kept per lane. plan_first carries the cap and enable terms, so the strobes are
  // high in exactly the clock in which the sequencer leaves ST_PLAN. ST_EVAL always leads to the
  // first clock of ST_PLAN unless the cap or enable stops the search, so plan_entry marks that clock
  // from a flop.
  logic plan_entry;
  logic plan_first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      plan_entry <= 1'b0;
    else
      plan_entry <= state == ST_EVAL && !search_last && enable;

  assign plan_first = plan_entry && !search_last && enable;

  // word boundaries, with one load strobe per lane as above
  logic [16:0] word_load;
  logic        word_load_d;

  assign word_load_d = plan_first && pass == PASS_WORD && &done;

  for (genvar lane = 0; lane < 17; lane++) begin : g_word_load
    logic copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        copy <= 1'b0;
      else
        copy <= word_load_d;

    assign word_load[lane] = copy;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      offset <= '0;
    else
      for (int lane = 0; lane < 17; lane++)
        if (word_load[lane])
          offset[lane] <= run_value[lane];

  // tap targets, from each lane's own copy of pass, point and plan_entry
  (* keep *) logic [16:0] target_load;
  logic [16:0][6:0] next_target;
  logic [16:0]      lane_first;
  logic [16:0][2:0] lane_next_point;

  always_comb
    for (int lane = 0; lane < 17; lane++) begin
      lane_first[lane]      = lane_plan_entry[lane] && !search_last && enable;
      lane_next_point[lane] = lane_point[lane] + 3'd1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      target_load <= '0;
      next_target <= '0;
      target      <= '0;
    end else
      for (int lane = 0; lane < 17; lane++) begin
        target_load[lane] <= 1'b0;
        case (pass_e'(lane_pass[lane]))
          PASS_COARSE:
            if (lane_point[lane] == 3'(COARSE_POINTS - 1)) begin
              target_load[lane] <= lane_first[lane] && hit[lane] != 0;
              next_target[lane] <= {hit[lane] - 3'd1, 4'd2};
            end else begin
              target_load[lane] <= lane_first[lane];
              next_target[lane] <= {lane_next_point[lane], 4'd0};
            end

          PASS_FINE:
            if (lane_point[lane] == 3'(FINE_POINTS - 1)) begin
              target_load[lane] <= lane_first[lane] && close_hit[lane] != 0;
              next_target[lane] <= {close_hit[lane][2:0] - 3'd1, 4'd2};
            end else begin
              target_load[lane] <= lane_first[lane] && hit[lane] != 0;
              next_target[lane] <= {hit[lane] - 3'd1, lane_next_point[lane], 1'b0};
            end

          PASS_CLOSE:
            if (lane_point[lane] == 3'(FINE_POINTS - 1)) begin
              target_load[lane] <= lane_first[lane];
              next_target[lane] <= (eye_open[lane] && close_found[lane]) ? eye_sum[lane][7:1] : fallback[lane];
            end else begin
              target_load[lane] <= lane_first[lane] && close_hit[lane] != 0;
              next_target[lane] <= {close_hit[lane][2:0] - 3'd1, lane_next_point[lane], 1'b0};
            end

          default: ;
        endcase

        if (state == ST_LOAD)
          target[lane] <= '0;
        else if (target_load[lane])
          target[lane] <= next_target[lane];
      end

  // sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= ST_IDLE;
      pass        <= PASS_COARSE;
      point       <= '0;
      timer       <= '0;
      search_time <= '0;
      step        <= '0;
      runs        <= '0;
      prev_blank  <= 1'b1;
      run_started <= 1'b0;
      tap         <= '0;
      run_value   <= '0;
      run_count   <= '0;
      done        <= '0;
      candidate   <= '1;
      slot_tap    <= '0;
      aligned     <= 1'b0;
      delay_loadn     <= '1;
      delay_move      <= '0;
      delay_direction <= '0;
    end else begin
      delay_loadn <= '1;
      timer       <= timer + 9'd1;

      if (searching)
        search_time <= search_time + 14'd1;

      case (state)
        ST_IDLE:
          if (enable) begin
            state <= ST_LOAD;
            timer <= '0;
          end

        // taps back to zero
        ST_LOAD: begin
          delay_loadn <= '0;
          tap         <= '0;
          pass        <= PASS_COARSE;
          point       <= '0;
          if (timer == 9'd3) begin
            delay_loadn <= '1;
            state       <= ST_SETTLE;
            timer       <= '0;
          end
        end

        // one tap per four clocks, DIRECTION set up a clock ahead of MOVE
        ST_MOVE: begin
          step <= step + 2'd1;
          case (step)
            2'd0:
              for (int lane = 0; lane < 17; lane++)
                delay_direction[lane] <= (target[lane] < tap[lane]) ? DECREASE : !DECREASE;
            // A lane at its target gets no pulse, so each lane's pulse reads its own flag only.
            // delay_move is low in this clock (bound re-timing check), so the lanes all at their
            // targets leave it low as before.
            2'd1: begin
              if (&at_target) begin
                state <= ST_SETTLE;
                timer <= '0;
              end
              delay_move <= ~at_target;
            end
            2'd2:
              delay_move <= '0;
            default:
              for (int lane = 0; lane < 17; lane++)
                if (!at_target[lane])
                  tap[lane] <= (delay_direction[lane] == DECREASE) ? tap[lane] - 7'd1 : tap[lane] + 7'd1;
          endcase
        end

        ST_SETTLE:
          if (timer == 9'(SETTLE_CYCLES)) begin
            state     <= ST_MEASURE;
            timer     <= '0;
            run_count <= '0;
            done      <= '0;
          end

        // a lane is done after RUN_LENGTH equal readings in a row
        ST_MEASURE: begin
          if (reading_strobe)
            for (int lane = 0; lane < 17; lane++)
              if (!done[lane]) begin
                if (!(found[lane] && found[16]))
                  run_count[lane] <= '0;
                else if (run_count[lane] != 0 && found_offset[lane] == run_value[lane]) begin
                  run_count[lane] <= run_count[lane] + 3'd1;
                  if (run_count[lane] == 3'(RUN_LENGTH - 1))
                    done[lane] <= 1'b1;
                end else begin
                  run_value[lane] <= found_offset[lane];
                  run_count[lane] <= 3'd1;
                end
              end
          if (&done || timer == 9'(MEASURE_CYCLES))
            state <= ST_COMPARE;
        end

        ST_COMPARE:
          state <= ST_EVAL;

        // record edges, then plan the next point from the registered result
        ST_EVAL: begin
          state <= ST_PLAN;
          timer <= '0;
        end

        ST_PLAN: if (timer == 9'd1) begin
          step  <= '0;
          state <= ST_MOVE;
          case (pass)
            PASS_COARSE:
              if (point == 3'(COARSE_POINTS - 1)) begin
                pass  <= PASS_FINE;
                point <= 3'd1;
              end else
                point <= next_point;

            PASS_FINE:
              if (point == 3'(FINE_POINTS - 1)) begin
                pass  <= PASS_CLOSE;
                point <= 3'd1;
              end else
                point <= next_point;

            PASS_CLOSE:
              if (point == 3'(FINE_POINTS - 1))
                pass <= PASS_WORD;
              else
                point <= next_point;

            default:
              if (&done) begin
                state  <= ST_FILL;
                timer  <= '0;
              end else begin
                state <= ST_FAIL;
                timer <= '0;
              end
          endcase
        end

        // let the new boundaries reach the deskew lines
        ST_FILL:
          if (timer == 9'd31) begin
            state       <= ST_SLOT;
            candidate   <= '1;
            prev_blank  <= 1'b1;
            run_started <= 1'b0;
            runs        <= '0;
          end

        // lock when every lane has one delay that kept the blanking words through a whole run
        ST_SLOT: begin
          if (slot_valid) begin
            candidate  <= next_candidate;
            prev_blank <= frame_blank;
            if (frame_blank && !prev_blank)
              run_started <= 1'b1;
          end
          if (slot_checked) begin
            if (slot_lost) begin
              state <= ST_FAIL;
              timer <= '0;
            end else if (run_end) begin
              if (candidate_unique) begin
                slot_tap <= candidate_index;
                aligned  <= 1'b1;
                state    <= ST_DONE;
              end else if (runs == 3'(SLOT_RUNS - 1)) begin
                state <= ST_FAIL;
                timer <= '0;
              end else
                runs <= runs + 3'd1;
            end
          end
        end

        ST_DONE: ;

        default: begin
          if (timer == 9'd15) begin
            state <= ST_LOAD;
            timer <= '0;
          end
        end
      endcase

      // capped search
      if (searching && search_last) begin
        state      <= ST_FAIL;
        delay_move <= '0;
        timer      <= '0;
      end

      if (state == ST_LOAD && timer == 9'd0)
        search_time <= '0;

      if (!enable) begin
        state      <= ST_IDLE;
        aligned    <= 1'b0;
        delay_move <= '0;
      end
    end

endmodule
