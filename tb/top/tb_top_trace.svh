// Triggered trace tests

  localparam logic [15:0] REG_TRACE_CONTROL    = 16'h0200;
  localparam logic [15:0] REG_TRACE_STATUS     = 16'h0201;
  localparam logic [15:0] REG_TRACE_RECORD     = 16'h0202;
  localparam logic [15:0] REG_TRACE_POST_COUNT = 16'h0203;
  localparam logic [15:0] REG_TRACE_TRIGGER    = 16'h0204;
  localparam logic [15:0] REG_TRACE_MASK_LOW   = 16'h0208;
  localparam logic [15:0] REG_TRACE_MASK_HIGH  = 16'h0209;
  localparam logic [15:0] REG_TRACE_VALUE_LOW  = 16'h020A;
  localparam logic [15:0] REG_TRACE_VALUE_HIGH = 16'h020B;
  localparam logic [15:0] REG_TRACE_INDEX      = 16'h0210;
  localparam logic [15:0] REG_TRACE_DATA       = 16'h0218;

  localparam int TRACE_DEPTH = 2048;

  // Probe record
  // The testbench assembles the probe from the core's signals by the probe layout and keeps
  // one sample per core clock, so a record read from the ring is compared with this copy only.
  logic [255:0] probe_record [$];
  bit           probe_recording = 0;

  function automatic logic [255:0] probe_now();
    logic [255:0] probe = '0;
    probe[0]       = dut.core_in_valid;
    probe[1]       = dut.core_in_ready;
    probe[2]       = dut.core_in.sof;
    probe[3]       = dut.core_in.eof;
    probe[4]       = dut.core_in.flush;
    probe[5]       = dut.core_in_reset;
    probe[6]       = dut.h_valid;
    probe[7]       = dut.h_first;
    probe[8]       = dut.h_last;
    probe[9]       = dut.h_abort;
    probe[10]      = dut.prof_valid;
    probe[11]      = dut.prof_first;
    probe[12]      = dut.prof_last;
    probe[13]      = dut.frame_dropped;
    probe[19:16]   = dut.candidate;
    probe[26:20]   = dut.h_row;
    probe[35:27]   = dut.h_group;
    probe[46:36]   = dut.prof_column;
    probe[63:48]   = dut.core_stat.frames_in[15:0];
    probe[103:64]  = dut.core_in.pixels;
    probe[121:104] = dut.h_rn[0];
    probe[139:122] = dut.h_lam[0];
    probe[156:140] = dut.h_ny[0];
    for (int r = 0; r < 4; r++) probe[16 * r + 160 +: 16] = dut.prof_positions[r];
    for (int r = 0; r < 4; r++) probe[8 * r + 224 +: 8] = dut.prof_widths[r];
    return probe;
  endfunction

  function automatic logic [7:0] probe_events(input logic [255:0] probe);
    return {|probe[19:16], probe[6] && probe[7], probe[13], probe[10] && probe[12], probe[10] && probe[11],
            probe[5], probe[9], probe[0] && probe[1] && probe[2]};
  endfunction

  always @(posedge dut.core_clk)
    if (probe_recording) probe_record.push_back(probe_now());

  task automatic start_probe_record();
    probe_record.delete();
    probe_recording = 1;
  endtask

  // Trigger settings as the host wrote them
  typedef struct {
    int          post_count;
    bit          pattern_enable;
    logic [7:0]  event_enable;
    logic [63:0] mask;
    logic [63:0] value;
  } trace_setup_t;

  function automatic trace_setup_t trace_events_setup(input int post_count, input logic [7:0] event_enable);
    trace_setup_t setup;
    setup.post_count     = post_count;
    setup.pattern_enable = 0;
    setup.event_enable   = event_enable;
    setup.mask           = '0;
    setup.value          = '0;
    return setup;
  endfunction

  task automatic trace_configure(input trace_setup_t setup);
    host_write(REG_TRACE_POST_COUNT, 32'(setup.post_count));
    host_write(REG_TRACE_MASK_LOW, setup.mask[31:0]);
    host_write(REG_TRACE_MASK_HIGH, setup.mask[63:32]);
    host_write(REG_TRACE_VALUE_LOW, setup.value[31:0]);
    host_write(REG_TRACE_VALUE_HIGH, setup.value[63:32]);
    host_write(REG_TRACE_TRIGGER, {16'd0, setup.event_enable, 7'd0, setup.pattern_enable});
  endtask

  function automatic bit pattern_met(input trace_setup_t setup, input logic [255:0] probe);
    return setup.pattern_enable && ((probe[63:0] ^ setup.value) & setup.mask) == '0;
  endfunction

  function automatic bit condition_met(input trace_setup_t setup, input logic [255:0] probe);
    return pattern_met(setup, probe) || (probe_events(probe) & setup.event_enable) != '0;
  endfunction

  // Arm
  // The write reaches the trace somewhere between the first byte leaving the host and the
  // response, so the first sample's clock is known only to lie in that window.
  int arm_first_clock;
  int arm_last_clock;

  task automatic trace_arm(input logic [31:0] control);
    arm_first_clock = probe_record.size();
    host_write(REG_TRACE_CONTROL, control);
    arm_last_clock = probe_record.size();
    if (planted("arm_window")) arm_last_clock = arm_first_clock + 5;
  endtask

  task automatic trace_status(output logic [31:0] status);
    host_read(REG_TRACE_STATUS, status);
  endtask

  task automatic wait_trace_done(input realtime timeout);
    logic [31:0] status;
    realtime     limit = $realtime + timeout;
    do begin
      #(5 * US);
      trace_status(status);
    end while (!status[2] && $realtime < limit);
    if (!status[2]) fail($sformatf("trace not done after %.0f us, TRACE_STATUS %08h", timeout / US, status));
  endtask

  // Readout
  // One index write, then eight reads per sample streamed through the bridge
  realtime trace_readout_time;

  task automatic trace_read_samples(input int first, input int count, output logic [255:0] samples [$]);
    logic [7:0]  status [$];
    logic [31:0] data [$];
    realtime     start;
    samples.delete();
    host_write(REG_TRACE_INDEX, 32'(first));
    stream_clear();
    for (int i = 0; i < count; i++)
      for (int w = 0; w < 8; w++) stream_read(REG_TRACE_DATA + 16'(w));
    start = $realtime;
    stream_run(status, data);
    trace_readout_time = $realtime - start;
    if (data.size() != 8 * count) return;
    for (int i = 0; i < count; i++) begin
      logic [255:0] sample;
      for (int w = 0; w < 8; w++) begin
        if (status[8 * i + w] != 8'h10) fail($sformatf("TRACE_DATA_%0d read answered status %02h", w, status[8 * i + w]));
        sample[32 * w +: 32] = data[8 * i + w];
      end
      samples.push_back(sample);
    end
  endtask

  // Record check
  // The trigger clock is the first clock at or after the arm that meets a condition. Its
  // distance from the arm is the trigger address, which must place the arm inside the arm
  // window. The record then follows from the post count, and every bit is compared.
  function automatic string probe_field(input int bit_index);
    if (bit_index < 14)  return "flags";
    if (bit_index < 20)  return "candidate";
    if (bit_index < 27)  return "h_row";
    if (bit_index < 36)  return "h_group";
    if (bit_index < 47)  return "prof_column";
    if (bit_index < 64)  return "frames_in";
    if (bit_index < 104) return "core_in.pixels";
    if (bit_index < 122) return "h_rn[0]";
    if (bit_index < 140) return "h_lam[0]";
    if (bit_index < 160) return "h_ny[0]";
    if (bit_index < 224) return "prof_positions";
    return "prof_widths";
  endfunction

  task automatic check_trace_record(input trace_setup_t setup, input bit forced, input string what);
    logic [31:0]  status, record, expected_status, expected_record;
    logic [255:0] samples [$];
    int           trigger_clock = -1;
    int           trigger_address, arm_clock, pre, first, count;
    int           wrong = 0;

    trace_status(status);
    host_read(REG_TRACE_RECORD, record);
    trigger_address = int'(status[26:16]);

    // trigger and arm clocks
    if (forced) begin
      if (trigger_address != 0) fail($sformatf("%s: forced at the arm, trigger address %0d", what, trigger_address));
      arm_clock = -1;
    end else begin
      for (int t = arm_first_clock; t < probe_record.size(); t++)
        if (condition_met(setup, probe_record[t])) begin
          trigger_clock = t;
          break;
        end
      if (trigger_clock < 0) begin
        fail($sformatf("%s: no trigger condition in the probe record after the arm", what));
        return;
      end
      if (trigger_clock <= arm_last_clock) begin
        fail($sformatf("%s: condition met at clock %0d inside the arm window %0d to %0d, the test cannot place the arm",
                       what, trigger_clock, arm_first_clock, arm_last_clock));
        return;
      end
      arm_clock = trigger_clock - trigger_address;
      while (arm_clock > arm_last_clock) arm_clock -= TRACE_DEPTH;
      if (arm_clock < arm_first_clock) begin
        fail($sformatf("%s: trigger address %0d puts the arm before clock %0d, the arm window is %0d to %0d (trigger at %0d)",
                       what, trigger_address, arm_clock + TRACE_DEPTH, arm_first_clock, arm_last_clock, trigger_clock));
        return;
      end
    end

    // expected status and record
    if (forced) pre = 0;
    else        pre = trigger_clock - arm_clock < TRACE_DEPTH - 1 - setup.post_count
                      ? trigger_clock - arm_clock : TRACE_DEPTH - 1 - setup.post_count;
    first = (trigger_address - pre + TRACE_DEPTH) % TRACE_DEPTH;
    count = pre + setup.post_count + 1;
    expected_status = {5'd0, 11'(trigger_address), 8'd0, 3'd0, 1'b0, forced, 1'b1, 1'b1, 1'b0};
    expected_record = {4'd0, 12'(count), 5'd0, 11'(first)};
    if (!forced) begin
      expected_status[15:8] = probe_events(probe_record[trigger_clock]) & setup.event_enable;
      expected_status[4]    = pattern_met(setup, probe_record[trigger_clock]);
    end
    if (planted("trace_record")) expected_record[0] = ~expected_record[0];
    if (planted("trace_status")) expected_status[14] = ~expected_status[14];
    $display("%t %s: TRACE_STATUS %08h, TRACE_RECORD %08h, trigger at clock %0d, arm at %0d (window %0d to %0d)",
             $realtime, what, status, record, trigger_clock, arm_clock, arm_first_clock, arm_last_clock);
    if (status != expected_status) fail($sformatf("%s: TRACE_STATUS %08h, expected %08h", what, status, expected_status));
    if (record != expected_record) fail($sformatf("%s: TRACE_RECORD %08h, expected %08h", what, record, expected_record));

    // every sample of the record
    trace_read_samples(first, count, samples);
    $display("%t %s: %0d samples read in %.1f us", $realtime, what, samples.size(), trace_readout_time / US);
    if (samples.size() != count) return;
    if (forced) begin
      // the arm clock is the one inside the arm window from which the whole record matches
      int least = count + 1;
      int matching = 0;
      for (int t = arm_first_clock; t <= arm_last_clock && t + count <= probe_record.size(); t++) begin
        int differ = 0;
        for (int i = 0; i < count; i++) if (samples[i] != probe_record[t + i]) differ++;
        if (differ == 0) matching++;
        if (differ < least) begin
          least     = differ;
          arm_clock = t;
        end
      end
      $display("%t %s: record matches from %0d clocks of the arm window, first at clock %0d", $realtime, what,
               matching, arm_clock);
      if (arm_clock < 0) begin
        fail($sformatf("%s: probe record too short for the arm window %0d to %0d", what, arm_first_clock, arm_last_clock));
        return;
      end
      trigger_clock = arm_clock;
    end
    if (trigger_clock + setup.post_count >= probe_record.size()) begin
      fail($sformatf("%s: probe record ends before the last sample", what));
      return;
    end
    for (int i = 0; i < count; i++) begin
      logic [255:0] expected = probe_record[trigger_clock - pre + i];
      if (planted("probe_bit") && i == count / 2) expected[77] = ~expected[77];
      if (samples[i] != expected) begin
        if (wrong < 5) begin
          int bit_index = 0;
          while (samples[i][bit_index] == expected[bit_index]) bit_index++;
          $display("  %s: sample %0d (address %0d, clock %0d) differs first at bit %0d (%s), got %064h, expected %064h",
                   what, i, (first + i) % TRACE_DEPTH, trigger_clock - pre + i, bit_index, probe_field(bit_index),
                   samples[i], expected);
        end
        wrong++;
      end
    end
    if (wrong != 0) fail($sformatf("%s: %0d of %0d samples differ from the probe record", what, wrong, count));
    else $display("%t %s: all %0d samples of 256 bits match the probe record", $realtime, what, count);
  endtask

  // Waits for a frame start at the core input, seen by the testbench
  task automatic wait_core_frame_start();
    do @(posedge dut.core_clk);
    while (!(dut.core_in_valid && dut.core_in_ready && dut.core_in.sof));
    @(negedge dut.core_clk);
  endtask

  // Live traffic
  task automatic start_trace_traffic(input int frames);
    power_up();
    wait_ready(1 * MS);
    bring_up_link(1 * MS);
    set_mode(MODE_LIVE, 9'd4, 1'b0);
    send_frames(frames);
  endtask

  // The head is unplugged between frames once the capture is done, which only shortens the
  // simulation of the readout
  task automatic unplug_head_between_frames();
    `TB_WAIT_HEAD(head.frames_sent + head.frames_cut >= frames_limit);
    #(5 * US);
    head.stop_clock();
  endtask

  // Tests

  // Event trigger with the pre-trigger space full, whole ring read back
  task automatic test_trace_event();
    trace_setup_t setup = trace_events_setup(1024, 8'b0101_0100);
    start_trace_traffic(4);
    trace_configure(setup);
    wait_core_frame_start();
    start_probe_record();
    trace_arm(32'h1);
    wait_trace_done(200 * US);
    probe_recording = 0;
    unplug_head_between_frames();
    check_trace_record(setup, 0, "event 6, post count 1024");
  endtask

  // Trigger sooner after the arm than the pre-trigger space: the record starts at address 0
  task automatic test_trace_short_pre();
    trace_setup_t setup = trace_events_setup(100, 8'b0100_0000);
    logic [31:0] record;
    start_trace_traffic(4);
    trace_configure(setup);
    wait_core_frame_start();
    start_probe_record();
    trace_arm(32'h1);
    wait_trace_done(200 * US);
    probe_recording = 0;
    unplug_head_between_frames();
    check_trace_record(setup, 0, "short pre-trigger");
    host_read(REG_TRACE_RECORD, record);
    if (planted("short_record")) record[0] = 1'b1;
    if (record[10:0] != 0 || record[27:16] >= 2048)
      fail($sformatf("short pre-trigger record %08h does not start at 0 with fewer than 2,048 samples", record));
  endtask

  // Arm again while armed, with a new post count written in between
  task automatic test_trace_rearm();
    trace_setup_t setup = trace_events_setup(1024, 8'b0000_0001);
    logic [31:0]  status;
    start_trace_traffic(8);
    trace_configure(setup);
    wait_core_frame_start();
    start_probe_record();
    trace_arm(32'h1);
    trace_status(status);
    if (status != 32'h1) fail($sformatf("armed: TRACE_STATUS %08h, expected 00000001", status));
    #(20 * US);
    setup.post_count = 200;
    host_write(REG_TRACE_POST_COUNT, 32'(setup.post_count));
    trace_arm(32'h1);
    trace_status(status);
    $display("%t armed again before the trigger: TRACE_STATUS %08h", $realtime, status);
    if (planted("armed_status")) status ^= 32'h2;
    if (status != 32'h1) fail($sformatf("armed again: TRACE_STATUS %08h, expected 00000001", status));
    wait_trace_done(2 * MS);
    probe_recording = 0;
    unplug_head_between_frames();
    check_trace_record(setup, 0, "re-armed before the trigger, new post count");
  endtask

  // Arm again a hundred clocks after the trigger, with the post count written in the new capture
  task automatic test_trace_rearm_triggered();
    trace_setup_t setup = trace_events_setup(1024, 8'b0100_0000);
    logic [31:0]  status;
    int           trigger_seen = -1;
    start_trace_traffic(8);
    trace_configure(setup);
    wait_core_frame_start();
    start_probe_record();
    trace_arm(32'h1);
    while (trigger_seen < 0) begin
      @(posedge dut.core_clk);
      for (int t = arm_last_clock; t < probe_record.size(); t++)
        if (condition_met(setup, probe_record[t])) trigger_seen = t;
    end
    repeat (100) @(posedge dut.core_clk);
    trace_status(status);
    $display("%t triggered: TRACE_STATUS %08h", $realtime, status);
    if (status[2:0] != 3'b011) fail($sformatf("triggered: TRACE_STATUS %08h, expected armed and triggered", status));
    trace_arm(32'h1);
    trace_status(status);
    if (status != 32'h1) fail($sformatf("armed while triggered: TRACE_STATUS %08h, expected 00000001", status));
    host_write(REG_TRACE_POST_COUNT, 32'd300);
    wait_trace_done(2 * MS);
    probe_recording = 0;
    unplug_head_between_frames();
    check_trace_record(setup, 0, "re-armed after the trigger, post count written in the capture");
  endtask

  // Arm with force, then arm again once done on a pattern, with TRACE_INDEX moved during the
  // capture while the data windows hold their sample, and stop at the end
  task automatic test_trace_rearm_done();
    trace_setup_t setup = trace_events_setup(300, 8'd0);
    trace_setup_t pattern;
    logic [31:0]  status, record, window, window_during, index;
    start_trace_traffic(4);

    // arm and force in one write, inside a frame: the first sample is the trigger sample
    trace_configure(setup);
    wait_core_frame_start();
    start_probe_record();
    trace_arm(32'h3);
    wait_trace_done(100 * US);
    check_trace_record(setup, 1, "armed with force");

    // pattern on front output row 5 of group 300
    pattern = trace_events_setup(512, 8'd0);
    pattern.pattern_enable = 1;
    pattern.mask  = 64'h0000_000F_FFF0_0040;
    pattern.value = {28'd0, 9'd300, 7'd5, 20'h00040};
    trace_configure(pattern);
    host_write(REG_TRACE_INDEX, 32'd77);
    host_read(REG_TRACE_DATA, window);
    send_frames(5);
    wait_core_frame_start();
    start_probe_record();
    trace_arm(32'h1);
    host_write(REG_TRACE_INDEX, 32'd900);
    host_read(REG_TRACE_DATA, window_during);
    host_read(REG_TRACE_INDEX, index);
    trace_status(status);
    $display("%t index moved in the capture: TRACE_DATA_0 %08h before, %08h during, TRACE_INDEX %0d, TRACE_STATUS %08h",
             $realtime, window, window_during, index, status);
    if (planted("window")) index ^= 32'h1;
    if (window_during != window || index != 900 || status[0] != 1'b1)
      fail($sformatf("index moved in the capture: TRACE_DATA_0 %08h before, %08h during, TRACE_INDEX %0d", window,
                     window_during, index));
    wait_trace_done(2 * MS);
    probe_recording = 0;
    unplug_head_between_frames();
    check_trace_record(pattern, 0, "pattern, re-armed when done");

    // stop: idle, status and record read 0
    host_write(REG_TRACE_CONTROL, 32'h4);
    trace_status(status);
    host_read(REG_TRACE_RECORD, record);
    $display("%t after stop: TRACE_STATUS %08h, TRACE_RECORD %08h", $realtime, status, record);
    if (planted("trace_stop")) record ^= 32'h1;
    if (status != 0 || record != 0)
      fail($sformatf("after stop: TRACE_STATUS %08h, TRACE_RECORD %08h, expected 0", status, record));
  endtask

  // Settings changed inside a capture: force in the clock of a pattern that every sample meets,
  // then an event enabled after the arm, with a read of TRACE_DATA_7 during the capture
  task automatic test_trace_settings_in_capture();
    trace_setup_t setup = trace_events_setup(100, 8'd0);
    logic [31:0]  status, index;
    start_trace_traffic(8);

    // arm, force and a pattern with an empty mask in one clock: one trigger with both causes
    setup.pattern_enable = 1;
    trace_configure(setup);
    wait_core_frame_start();
    start_probe_record();
    trace_arm(32'h3);
    wait_trace_done(100 * US);
    trace_status(status);
    $display("%t force with a pattern met: TRACE_STATUS %08h", $realtime, status);
    if (planted("force_causes")) status[4] = 1'b0;
    if (status != 32'h0000_001E)
      fail($sformatf("force with a pattern met: TRACE_STATUS %08h, expected 0000001E", status));

    // nothing enabled at the arm, event 6 enabled a few clocks later
    setup = trace_events_setup(1024, 8'd0);
    trace_configure(setup);
    host_write(REG_TRACE_INDEX, 32'd40);
    wait_core_frame_start();
    start_probe_record();
    trace_arm(32'h1);
    setup.event_enable = 8'b0100_0000;
    host_write(REG_TRACE_TRIGGER, {16'd0, setup.event_enable, 8'd0});
    host_read(REG_TRACE_DATA + 16'd7, index);
    host_read(REG_TRACE_INDEX, index);
    trace_status(status);
    $display("%t TRACE_DATA_7 read in the capture: TRACE_INDEX %0d, TRACE_STATUS %08h", $realtime, index, status);
    if (planted("index_read")) index = index - 1;
    if (index != 41 || status != 32'h1)
      fail($sformatf("TRACE_DATA_7 read in the capture: TRACE_INDEX %0d, TRACE_STATUS %08h, expected 41 and 00000001",
                     index, status));
    wait_trace_done(2 * MS);
    probe_recording = 0;
    unplug_head_between_frames();
    check_trace_record(setup, 0, "event enabled after the arm");
  endtask

  // Core reset while armed and while triggered: the trace goes idle with its reset settings,
  // and a capture after the reset is whole
  task automatic test_trace_core_reset();
    trace_setup_t setup = trace_events_setup(700, 8'b0100_0000);
    logic [31:0]  status;
    int           trigger_seen;
    start_trace_traffic(16);

    for (int round = 0; round < 2; round++) begin
      logic [7:0]  statuses [$];
      logic [31:0] values [$];
      trace_configure(setup);
      host_write(REG_TRACE_INDEX, 32'd33);
      wait_core_frame_start();
      start_probe_record();
      trace_arm(32'h1);
      if (round == 1) begin
        trigger_seen = -1;
        while (trigger_seen < 0) begin
          @(posedge dut.core_clk);
          for (int t = arm_last_clock; t < probe_record.size(); t++)
            if (condition_met(setup, probe_record[t])) trigger_seen = t;
        end
        repeat (50) @(posedge dut.core_clk);
      end
      trace_status(status);
      $display("%t core reset while %s: TRACE_STATUS %08h before it", $realtime, round == 0 ? "armed" : "triggered", status);
      if (status[1:0] != (round == 0 ? 2'b01 : 2'b11))
        fail($sformatf("before core reset %0d: TRACE_STATUS %08h", round, status));
      allow_cut_for(10 * US);
      pulse_domain_reset("core", 1 * US);
      #(2 * US);

      // every trace register at its reset value
      stream_clear();
      stream_read(REG_TRACE_CONTROL);
      stream_read(REG_TRACE_STATUS);
      stream_read(REG_TRACE_RECORD);
      stream_read(REG_TRACE_POST_COUNT);
      stream_read(REG_TRACE_TRIGGER);
      stream_read(REG_TRACE_MASK_LOW);
      stream_read(REG_TRACE_MASK_HIGH);
      stream_read(REG_TRACE_VALUE_LOW);
      stream_read(REG_TRACE_VALUE_HIGH);
      stream_read(REG_TRACE_INDEX);
      stream_run(statuses, values);
      if (values.size() == 10) begin
        logic [31:0] expected [10] = '{0, 0, 0, 1024, 0, 0, 0, 0, 0, 0};
        if (planted("trace_idle")) expected[3] = 1025;
        for (int i = 0; i < 10; i++)
          if (values[i] != expected[i] || statuses[i] != 8'h10)
            fail($sformatf("after core reset %0d: trace register %0d answered %02h %08h, expected 10 %08h", round, i,
                           statuses[i], values[i], expected[i]));
        $display("%t after the core reset: trace registers read %p", $realtime, values);
      end
      set_mode(MODE_LIVE, 9'd4, 1'b0);
    end

    // a whole capture after the reset
    trace_configure(setup);
    wait_core_frame_start();
    start_probe_record();
    trace_arm(32'h1);
    wait_trace_done(2 * MS);
    probe_recording = 0;
    unplug_head_between_frames();
    check_trace_record(setup, 0, "after core resets");
  endtask
