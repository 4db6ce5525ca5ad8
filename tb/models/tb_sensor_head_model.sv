// Self-test of sensor_head_model with an ideal per-lane receiver (+bad=1 corrupts words, +bad=2 opens a lane)
`timescale 1ns/1ps

module tb_sensor_head_model;
  import kinabalu_pkg::*;

  localparam int  COLS = 128;
  localparam int  ROWS = 4;
  localparam real UI   = 1000.0 / 480.0;
  localparam int  ROW_SLOTS = COLS / 16 + 16;

  wire        sensor_clk, sensor_frame;
  wire [15:0] sensor_data;

  sensor_head_model #(.COLS(COLS), .ROWS(ROWS), .TRAINING(2000.0), .BLANK_ROWS(1), .SKEW_SEED(7),
                      .PPM(150.0)) head (
    .sensor_clk(sensor_clk), .sensor_frame(sensor_frame), .sensor_data(sensor_data));

  wire [16:0] lanes = {sensor_frame, sensor_data};

  int bad = 0;
  logic [9:0] shift [17];
  int         phase [17];
  logic [9:0] words [17][$];

  // Sample each lane one bit period after the clock edge, corrected by its own skew
  for (genvar l = 0; l < 17; l++) begin : g_lane
    initial begin
      phase[l] = -1;
      shift[l] = '0;
      forever begin
        @(sensor_clk);
        fork
          begin
            automatic real wait_time = UI + head.skew[l];
            #(wait_time);
            shift[l] = {shift[l][8:0], lanes[l]};
            if (phase[l] < 0) begin
              if (shift[l] == LINK_TRAINING_WORD) phase[l] = 0;
            end else begin
              phase[l] = phase[l] + 1;
              if (phase[l] == 10) begin
                phase[l] = 0;
                words[l].push_back(shift[l]);
              end
            end
          end
        join_none
      end
    end
  end

  initial begin
    int errors = 0;
    int drift_errors = 0;
    int frames = 0;
    void'($value$plusargs("bad=%d", bad));
    #5000;
    if (bad == 1) head.corrupt_words(5, 3);
    if (bad == 2) head.open_lane(2, 1'b0);
    wait (head.frames_sent == 3);
    #100;

    for (int i = 0; i < words[16].size(); i++) begin
      if (words[16][i] != CTRL_SOF || i + (ROWS - 1) * ROW_SLOTS + 8 > words[16].size()) continue;
      for (int r = 0; r <= ROWS; r++)
        for (int s = 0; s < ROW_SLOTS; s++) begin
          automatic int index = i + r * ROW_SLOTS + s;
          automatic logic [9:0] expected_frame = (r == ROWS || s >= COLS / 16) ? CTRL_BLANK :
                                       s == 0 ? (r == 0 ? CTRL_SOF : CTRL_SOL) :
                                       (s == COLS / 16 - 1 && r == ROWS - 1) ? CTRL_EOF : CTRL_DATA;
          if (index >= words[16].size()) continue;
          if (words[16][index] != expected_frame) errors++;
          for (int k = 0; k < 16; k++) begin
            automatic logic [9:0] expected = (r < ROWS && s == COLS / 16) ? LINK_ROW_END_WORD :
                                             (r == ROWS || s > COLS / 16) ? LINK_TRAINING_WORD : head.pixel(frames, r, 16 * s + k);
            if (words[k].size() <= index || words[k][index] != expected) errors++;
          end
        end
      frames++;
    end

    // Long training run at -300 ppm, where a drifting bit period must not pile up rounding
    if (bad == 0) begin
      int first [17];
      head.frames_enabled = 0;
      #2000;
      for (int l = 0; l < 17; l++) first[l] = words[l].size();
      head.set_ppm(-300.0);
      #400000;
      for (int l = 0; l < 17; l++) begin
        if (words[l].size() < first[l] + 15000) errors++;
        for (int i = first[l]; i < words[l].size(); i++)
          if (words[l][i] != LINK_TRAINING_WORD) drift_errors++;
      end
    end

    if (bad == 0) begin
      if (frames >= 2 && errors == 0 && drift_errors == 0) $display("PASS tb_sensor_head_model");
      else $display("FAIL tb_sensor_head_model: %0d frames decoded, %0d word errors, %0d under drift",
                    frames, errors, drift_errors);
    end else begin
      if (frames < 2 || errors != 0) $display("PASS tb_sensor_head_model_bad%0d (caught: %0d word errors)", bad, errors);
      else $display("FAIL tb_sensor_head_model_bad%0d: planted fault not caught", bad);
    end
    $finish;
  end

endmodule
