// Live entered again after an idle period in which a stored live frame committed

  // Frame F is the first stored in live and G the first after the idle period. The idle
  // period of 20 frames (1.68 ms) is long enough that F+8, had it been played after G's
  // live write, would leave more than 2 ms after its last pixel.
  localparam int REENTER_FIRST       = 1;
  localparam int REENTER_IDLE_FRAMES = 20;
  localparam int REENTER_BLANK_ROWS  = 12;
  localparam int WRITER_END          = 3;

  // Time from a host write call to the mem clock in which the bridge sees the value
  realtime host_lead = 0.0;

  task automatic measure_host_lead();
    realtime issued = $realtime;
    realtime landed = 0.0;
    fork
      host_write(REG_CAPTURE_COUNT, 32'd4);
      begin
        do @(posedge dut.mem_clk);
        while (dut.mem_cfg.capture_count != 9'd4);
        landed = $realtime;
      end
    join
    host_lead = landed - issued;
  endtask

  // The start times are written by another process in the time step of the head's count, so
  // the wait goes on a little past it.
  task automatic wait_started(input int frame);
    `TB_WAIT_HEAD(head.frames_started > frame);
    #(0.01 * US);
  endtask

  // Start of a head frame, from the last start and the frame period
  function automatic realtime predicted_start(input int frame);
    int last = head.frames_started - 1;
    return frame_start_time[last] + (frame - last) * frame_period();
  endfunction

  // MEM_MODE written so that the bridge sees it at the given time
  task automatic land_mode(input logic [1:0] mode, input realtime target, output realtime landed);
    landed = 0.0;
    if (target - host_lead < $realtime) begin
      fail($sformatf("MEM_MODE %0d cannot land at %.1f us any more", mode, target / US));
      return;
    end
    #(target - host_lead - $realtime);
    fork
      host_write(REG_MODE, 32'(mode));
      begin
        do @(posedge dut.mem_clk);
        while (dut.mem_cfg.mode != mode);
        landed = $realtime;
      end
    join
  endtask

  task automatic check_landing(input string what, input realtime landed, input int frame, input realtime low,
                               input realtime high);
    realtime offset;
    wait_started(frame);
    offset = landed - frame_start_time[frame];
    $display("%t %s landed %.2f us from the start of frame %0d", $realtime, what, offset / US, frame);
    if (offset < low || offset > high)
      fail($sformatf("%s landed %.2f us from the start of frame %0d, outside %.0f to %.0f us", what, offset / US,
                     frame, low / US, high / US));
  endtask

  function automatic string frame_list(input int frames [$]);
    string text = "";
    foreach (frames[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", frames[i])};
    return text;
  endfunction

  task automatic test_live_reenter();
    int          first = REENTER_FIRST;
    int          stale = REENTER_FIRST + 8;
    int          again = REENTER_FIRST + 8 + REENTER_IDLE_FRAMES;
    int          expected [$];
    int          received [$];
    int          seq_offset, frame;
    realtime     landed, latency, limit;
    realtime     most = 0.0;
    logic [31:0] value;
    bit          ok;
    logic [15:0] gaps;
    logic [7:0]  flags;

    expected = '{first, first + 4, again, again + 4, again + 8};
    head.blank_rows = REENTER_BLANK_ROWS;
    power_up();
    wait_ready(1 * MS);
    bring_up_link(1 * MS);
    measure_host_lead();
    send_frames(again + 9);
    wait_started(0);

    // live 10 us before F
    land_mode(MODE_LIVE, predicted_start(first) - 10 * US, landed);
    seq_offset = head.frames_started - int'(dut.bridge.seq);
    check_landing("live", landed, first, -11 * US, -9 * US);

    // idle 2 us into F+8, once the writer has taken it
    land_mode(MODE_IDLE, predicted_start(stale) + 2 * US, landed);
    if (!(dut.bridge.frame_mode == MODE_LIVE && int'(dut.bridge.frame_seq) + seq_offset == stale
          && int'(dut.bridge.writer_state) inside {[WRITER_START:WRITER_END]}))
      fail($sformatf("the writer was not storing frame %0d in live when idle landed", stale));
    check_landing("idle", landed, stale, 1 * US, 3 * US);

    // F+8 commits with the reader in idle
    limit = $realtime + 200 * US;
    do @(posedge dut.mem_clk);
    while (!dut.bridge.commit && $realtime < limit);
    if (!dut.bridge.commit) fail($sformatf("frame %0d did not commit", stale));
    else begin
      if (int'(dut.bridge.pending_meta[52:21]) + seq_offset != stale)
        fail($sformatf("frame %0d committed where %0d was expected", int'(dut.bridge.pending_meta[52:21]) + seq_offset,
                       stale));
      if (dut.bridge.reader_mode != MODE_IDLE)
        fail($sformatf("frame %0d committed with the reader in mode %0d", stale, dut.bridge.reader_mode));
    end
    host_read(REG_MEM_COMMITTED, value);
    if (value != 3) fail($sformatf("MEM_FRAMES_COMMITTED reads %0d after frame %0d, expected 3", value, stale));

    // live 10 us before G
    land_mode(MODE_LIVE, predicted_start(again) - 10 * US, landed);
    check_landing("live", landed, again, -11 * US, -9 * US);

    // profiles up to G+8's
    do begin
      take_profile(MODE_LIVE, 3 * MS, ok, gaps, flags);
      if (ok) begin
        frame = int'(last_seq) + seq_offset;
        latency = profile_times[$] - frame_end_time[frame];
        received.push_back(frame);
        if (latency > most) most = latency;
        if (frame == stale)
          fail($sformatf("frame %0d, committed in idle, gave a profile %.1f us after its last pixel", stale,
                         latency / US));
        if (latency > 2 * MS)
          fail($sformatf("profile of frame %0d left %.1f us after its last pixel, over 2 ms", frame, latency / US));
      end
    end while (ok && received[$] < again + 8);
    if (received != expected)
      fail($sformatf("profiles of frames %s, expected %s", frame_list(received), frame_list(expected)));

    // stale slot neither queued nor counted
    if (dut.bridge.live_count_queued != 0)
      fail($sformatf("%0d live slots still queued", dut.bridge.live_count_queued));
    host_read(REG_MEM_DROPPED, value);
    if (value != 0) fail($sformatf("MEM_FRAMES_DROPPED reads %0d", value));
    host_read(REG_MEM_COMMITTED, value);
    if (value != 6) fail($sformatf("MEM_FRAMES_COMMITTED reads %0d at the end, expected 6", value));
    $display("live re-entry: host lead %.2f us, profiles of frames %s, latency up to %.1f us", host_lead / US,
             frame_list(received), most / US);
  endtask

  `TB_TEST("tb_top_live_reenter", test_live_reenter())
