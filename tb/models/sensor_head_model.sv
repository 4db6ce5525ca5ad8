// Sensor head with lane skew, drift and faults (load_frames() takes a case folder, frames follow the training time)
`timescale 1ns/1ps

module sensor_head_model
  import kinabalu_pkg::*;
#(
  parameter int  COLS         = 2048,
  parameter int  ROWS         = 128,
  parameter real BIT_PERIOD   = 1000.0 / 480.0,
  parameter real PPM          = 0.0,
  parameter real CLOCK_PHASE  = 0.5,       // clock edge position inside the bit, in bit periods
  parameter real SKEW_MAX     = 1000.0 / 480.0,
  parameter real SKEW_OFFSET  = 0.0,       // common static offset of the word lanes
  parameter int  SKEW_SEED    = 1,
  parameter int  BLANK_ROWS   = 0,         // whole blanking rows between frames
  parameter real START_DELAY  = 100.0,
  parameter real TRAINING     = 150000.0,  // training after every clock start, ns
  parameter int  FRAME_REPEAT = 1
) (
  output logic        sensor_clk,
  output logic        sensor_frame,
  output logic [15:0] sensor_data
);

  localparam int DATA_SLOTS = COLS / 16;
  localparam int ROW_SLOTS  = DATA_SLOTS + LINK_BLANK_SLOTS;
  localparam int LANES      = 18;          // 0..15 data, 16 frame, 17 clock
  localparam int FRAME_LANE = 16;
  localparam int CLOCK_LANE = 17;

  // Lane state, visible to tests
  real     skew [LANES];
  real     ppm          = PPM;
  real     training     = TRAINING;
  int      blank_rows   = BLANK_ROWS;
  bit      running      = 0;
  bit      frames_enabled = 1;
  int      frame_files  = 0;
  int      frame_repeat = FRAME_REPEAT;
  int      frames_started = 0;
  int      frames_sent  = 0;
  int      frames_cut   = 0;
  realtime last_eof_time = 0.0;
  realtime eof_times [$];
  event    frame_done;
  // Fires after every change of frames_started, frames_sent, frames_cut or corrupt_left, so that a
  // test waits on this one event rather than on a trigger of its own (tb_top.sv, TB_WAIT_HEAD)
  event    counts_changed;

  logic [9:0] pixels [];
  bit         stuck      [LANES];
  logic       stuck_level[LANES];
  int         corrupt_left [LANES];
  logic [LANES-1:0] lane_out = '0;

  assign sensor_data  = lane_out[15:0];
  assign sensor_frame = lane_out[FRAME_LANE];
  assign sensor_clk   = lane_out[CLOCK_LANE];

  // Test controls

  task automatic load_frames(input string folder, input int count);
    logic [11:0] buffer [ROWS * COLS];
    pixels = new[count * ROWS * COLS];
    for (int f = 0; f < count; f++) begin
      string path = $sformatf("%s/frame_%0d.hex", folder, f);
      $readmemh(path, buffer);
      for (int i = 0; i < ROWS * COLS; i++) pixels[f * ROWS * COLS + i] = buffer[i][9:0];
    end
    frame_files = count;
  endtask

  task automatic randomize_skews(input int seed, input real max_skew, input real offset);
    int unsigned state = seed;
    for (int l = 0; l < CLOCK_LANE; l++) begin
      state   = state * 1103515245 + 12345;
      skew[l] = offset + max_skew * (real'((state >> 8) % 20001) / 10000.0 - 1.0);
    end
    skew[CLOCK_LANE] = 0.0;
  endtask

  task automatic set_skew(input int lane, input real value);
    skew[lane] = value;
  endtask

  task automatic set_ppm(input real value);
    ppm = value;
  endtask

  task automatic stop_clock();
    running = 0;
  endtask

  task automatic start_clock();
    running = 1;
  endtask

  // Cable pulled, new head with its own skews plugged in
  task automatic head_swap(input int seed, input real off_time);
    running = 0;
    #(off_time);
    randomize_skews(seed, SKEW_MAX, SKEW_OFFSET);
    running = 1;
  endtask

  // A head whose word lanes all sit a given time later against its clock than the old head's,
  // so that neither the old taps nor the old word boundaries fit
  task automatic head_swap_shifted(input real shift, input real off_time);
    running = 0;
    #(off_time);
    for (int l = 0; l < CLOCK_LANE; l++) skew[l] += shift;
    running = 1;
  endtask

  // Frame numbering starts again at case frame 0, for a head whose first frame only brought the link up
  task automatic clear_counts();
    frames_started = 0;
    frames_sent    = 0;
    frames_cut     = 0;
    eof_times.delete();
    ->counts_changed;
  endtask

  task automatic corrupt_words(input int lane, input int count);
    corrupt_left[lane] = count;
    ->counts_changed;
  endtask

  task automatic open_lane(input int lane, input logic level);
    stuck[lane]       = 1;
    stuck_level[lane] = level;
  endtask

  task automatic close_lane(input int lane);
    stuck[lane] = 0;
  endtask

  // Pixel of a frame, from the loaded files or a fixed pattern when none are loaded
  function automatic logic [9:0] pixel(input int frame, input int row, input int column);
    if (frame_files == 0) return 10'((row * 37 + column * 5 + frame * 113) % 1024);
    return pixels[((frame / frame_repeat) % frame_files) * ROWS * COLS + row * COLS + column];
  endfunction

  // Serializer
  // The sequencer posts each slot's words and start time in a ring, and every lane runs its own
  // process that waits only for its own transitions. This is much cheaper than a fork per edge.
  localparam int RING = 16;

  realtime    next_bit;
  logic [9:0] ring_words [RING][LANES];
  realtime    ring_time  [RING];
  real        ring_period[RING];
  int         slots_posted = 0;
  event       slot_posted;

  function automatic real bit_period();
    return BIT_PERIOD / (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic real lane_delay(input int lane);
    real base = 2.0 * BIT_PERIOD + 2.0;
    if (lane == CLOCK_LANE) return base + CLOCK_PHASE * BIT_PERIOD + skew[lane];
    return base + skew[lane];
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    initial begin
      int slot = 0;
      forever begin
        // one event for all lanes, where a wait on each lane's own slot count is a trigger per lane
        while (!(slots_posted > slot)) @(slot_posted);
        for (int b = 0; b < 10; b++) begin
          automatic logic    value = ring_words[slot % RING][l][9 - b];
          automatic realtime when  = ring_time[slot % RING] + b * ring_period[slot % RING] + lane_delay(l);
          if (value !== lane_out[l]) begin
            if (when > $realtime) #(when - $realtime);
            lane_out[l] = value;
          end
        end
        slot++;
      end
    end
  end

  // Returns 0 when the clock was stopped inside the slot
  task automatic send_slot(input logic [9:0] words [17], output bit complete);
    int index = slots_posted % RING;
    real period = bit_period();
    complete = 0;
    if (!running) return;
    if (next_bit > $realtime) #(next_bit - $realtime);
    for (int l = 0; l < 17; l++) ring_words[index][l] = stuck[l] ? {10{stuck_level[l]}} : words[l];
    ring_words[index][CLOCK_LANE] = 10'b1010101010;
    ring_time[index]   = next_bit;
    ring_period[index] = period;
    slots_posted++;
    ->slot_posted;

    // A stop inside the slot cuts it at the next bit. Each wait runs to an absolute time, because
    // a relative delay is rounded to the time precision and the rounding would pile up with drift.
    for (int b = 0; b < 10; b++) begin
      realtime bit_end = ring_time[index] + (b + 1) * period;
      if (bit_end > $realtime) #(bit_end - $realtime);
      if (!running) begin
        for (int l = b + 1; l < 10; l++)
          for (int lane = 0; lane < LANES; lane++) ring_words[index][lane][9 - l] = ring_words[index][lane][9 - b];
        next_bit = next_bit + (b + 1) * period;
        return;
      end
    end
    next_bit = next_bit + 10 * period;
    complete = 1;
  endtask

  // Slot sequencer
  initial begin
    logic [9:0] words [17];
    bit         complete;
    bit         in_frame;
    int         row, slot, blank_left, frame;
    realtime    training_end;

    for (int l = 0; l < LANES; l++) begin
      stuck[l]        = 0;
      stuck_level[l]  = 0;
      corrupt_left[l] = 0;
    end
    randomize_skews(SKEW_SEED, SKEW_MAX, SKEW_OFFSET);
    #(START_DELAY);
    running = 1;

    forever begin
      wait (running);
      next_bit     = $realtime;
      training_end = $realtime + training;
      in_frame     = 0;
      slot         = 0;
      blank_left   = 0;

      while (running) begin
        if (slot == 0 && !in_frame && blank_left == 0 && frames_enabled && $realtime >= training_end) begin
          in_frame = 1;
          row      = 0;
          frame    = frames_started++;
          ->counts_changed;
        end

        if (in_frame && slot < DATA_SLOTS) begin
          for (int k = 0; k < 16; k++) words[k] = pixel(frame, row, 16 * slot + k);
          if (slot == DATA_SLOTS - 1 && row == ROWS - 1) words[FRAME_LANE] = CTRL_EOF;
          else if (slot == 0)                            words[FRAME_LANE] = row == 0 ? CTRL_SOF : CTRL_SOL;
          else                                           words[FRAME_LANE] = CTRL_DATA;
        end else begin
          for (int k = 0; k < 16; k++) words[k] = (in_frame && slot == DATA_SLOTS) ? LINK_ROW_END_WORD : LINK_TRAINING_WORD;
          words[FRAME_LANE] = CTRL_BLANK;
        end

        // Flipping the MSB turns every control code into a word that is not a code.
        for (int l = 0; l < 17; l++)
          if (corrupt_left[l] > 0) begin
            words[l] ^= 10'h200;
            corrupt_left[l]--;
            ->counts_changed;
          end

        send_slot(words, complete);
        if (!complete) break;

        if (in_frame && slot == DATA_SLOTS - 1 && row == ROWS - 1) begin
          last_eof_time = $realtime;
          eof_times.push_back($realtime);
          frames_sent++;
          ->counts_changed;
          ->frame_done;
        end

        slot++;
        if (slot == ROW_SLOTS) begin
          slot = 0;
          if (in_frame) begin
            row++;
            if (row == ROWS) begin
              in_frame   = 0;
              blank_left = blank_rows;
            end
          end else if (blank_left > 0) begin
            blank_left--;
          end
        end
      end

      if (in_frame) begin
        frames_cut++;
        ->counts_changed;
      end
    end
  end

endmodule
