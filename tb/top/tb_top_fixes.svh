// Weakness fixes: sensor FIFO overflow, link state without a sensor clock, mem reset beside the
// PHY receive domain, gap and link-loss counts, capture after a replay with the head idle

  localparam logic [15:0] REG_MEM_LINK_LOSSES        = 16'h0114;
  localparam logic [15:0] REG_SENSOR_FIFO_OVERFLOWS  = 16'h0125;

  // Sensor FIFO overflow
  // The mem side stops reading the sensor FIFO for 5 us inside a live frame the writer has
  // opened, which fills the 64 groups in about 1.3 us. That frame is cut off and counted once
  // in each counter, and the frames after it arrive whole.
  task automatic test_sensor_fifo_overflow();
    logic [31:0] overflows_before, overflows_after, dropped_before, dropped_after;
    start_live();
    send_frames(8 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    host_read(REG_SENSOR_FIFO_OVERFLOWS, overflows_before);
    host_read(REG_MEM_DROPPED, dropped_before);
    wait (int'(dut.bridge.writer_state) == WRITER_START && dut.bridge.frame_mode == MODE_LIVE);
    #(10 * US);
    note_event("overflow");
    force dut.sensor_fifo.mem_rd_en = 1'b0;
    #(5 * US);
    release dut.sensor_fifo.mem_rd_en;
    take_profiles(2, MODE_LIVE, 3 * MS);
    host_read(REG_SENSOR_FIFO_OVERFLOWS, overflows_after);
    host_read(REG_MEM_DROPPED, dropped_after);
    if (overflows_after - overflows_before != 1)
      fail($sformatf("SENSOR_FIFO_OVERFLOWS went from %0d to %0d for one cut frame", overflows_before, overflows_after));
    if (dropped_after - dropped_before != 1)
      fail($sformatf("MEM_FRAMES_DROPPED went from %0d to %0d for one cut frame", dropped_before, dropped_after));
  endtask

  // Sensor clock stopped for 200 us: SENSOR_STATE[0] must read 0 from 2.1 us after the stop,
  // and 1 again once the link is back
  task automatic test_sensor_state_clock_loss();
    logic [31:0] state;
    realtime     stopped, limit;
    int unsigned seq_at_stop;
    start_live();
    send_frames(8 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    host_read(REG_SENSOR_STATE, state);
    if (state[0] != 1'b1) fail($sformatf("SENSOR_STATE %08h with the link up", state));
    wait_frame_start();
    #(20 * US);
    note_event("drops");
    seq_at_stop = dut.bridge.seq;
    head.stop_clock();
    stopped = $realtime;
    #(2.1 * US);
    repeat (5) begin
      host_read(REG_SENSOR_STATE, state);
      if (state[0] != 1'b0)
        fail($sformatf("SENSOR_STATE[0] reads 1 at %.1f us without a sensor clock", ($realtime - stopped) / US));
      #(40 * US);
    end
    head.start_clock();
    limit = $realtime + 1 * MS;
    do begin
      #(10 * US);
      host_read(REG_STATUS, state);
    end while (!state[0] && $realtime < limit);
    host_read(REG_SENSOR_STATE, state);
    if (state[0] != 1'b1) fail($sformatf("SENSOR_STATE %08h after the link came back", state));
    expect_gap_profile(seq_at_stop, "sensor clock");
  endtask

  // Mem reset alone beside the PHY receive domain: eth_rx_rst_n stays high at each link speed,
  // a profile on the wire is not cut or dropped, and a host command in flight is answered
  int eth_rx_resets = 0;
  bit eth_rx_watch  = 0;

  always @(negedge dut.eth_rx_rst_n)
    if (eth_rx_watch) eth_rx_resets++;

  // Refresh stops while the mem domain is in reset and restarts with the initialization, and the
  // SDRAM contents are given up anyway, so the models' refresh-interval check is held off until
  // the next refresh. Without this the check fires or not depending on the refresh phase at
  // the reset.
  task automatic hold_refresh_check();
    sdram_a.refresh_late = 1;
    sdram_b.refresh_late = 1;
    sdram_c.refresh_late = 1;
    sdram_d.refresh_late = 1;
  endtask

  task automatic mem_reset_beside_eth_rx(input string speed);
    logic [31:0] value;
    hold_refresh_check();
    eth_rx_resets = 0;
    eth_rx_watch  = 1;
    seq_may_restart = 1;
    fork
      pulse_domain_reset("mem", 10 * US);
      begin
        #(1 * US);
        host_read(REG_STATUS, value);
      end
    join
    #(20 * US);
    eth_rx_watch = 0;
    if (eth_rx_resets != 0) fail($sformatf("mem reset reset the PHY receive domain at %s", speed));
  endtask

  task automatic test_mem_reset_eth_rx();
    logic [31:0] dropped_before, dropped_after;
    start_live();
    send_frames(8 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    host_read(REG_ETH_DROPPED, dropped_before);
    `TB_WAIT_EVENT(phy.next_index == 2, phy.datagram_taken);
    note_event("mem_reset");
    mem_reset_beside_eth_rx("1000 Mb/s");
    take_profiles(1, MODE_LIVE, 3 * MS);
    host_read(REG_ETH_DROPPED, dropped_after);
    if (dropped_after != dropped_before)
      fail($sformatf("ETH_PROFILES_DROPPED went from %0d to %0d over a mem reset", dropped_before, dropped_after));
    wait_config_current();
    phy.set_status(1'b1, 2'b01, 1'b1);
    #(50 * US);
    mem_reset_beside_eth_rx("100 Mb/s");
    phy.set_status(1'b1, 2'b00, 1'b1);
    #(50 * US);
    mem_reset_beside_eth_rx("10 Mb/s");
    phy.set_status(1'b1, 2'b10, 1'b1);
  endtask

  // Two link losses with no frame start between them, then frames, then a third loss. The
  // second loss comes in the frame whose row brought the link up, so the writer has not seen
  // its start. MEM_LINK_LOSSES counts all three, MEM_GAPS two.
  task automatic test_gaps_link_losses();
    logic [31:0] losses_before, losses_after, gaps_before, gaps_after;
    int unsigned seq_at_loss;
    bit          ok;
    logic [15:0] gaps;
    logic [7:0]  flags;
    start_live();
    send_frames(16 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    host_read(REG_MEM_LINK_LOSSES, losses_before);
    host_read(REG_MEM_GAPS, gaps_before);

    wait_frame_start();
    #(10 * US);
    note_event("drops");
    seq_at_loss = dut.bridge.seq;
    head.head_swap(31, 5 * US);
    wait (!dut.link_up);
    wait (dut.link_up);
    if (dut.bridge.seq != seq_at_loss) fail("the writer saw a frame start before the second loss");
    head.head_swap(32, 5 * US);
    wait (!dut.link_up);
    wait (dut.link_up);

    wait_frame_start();
    wait_frame_start();
    #(10 * US);
    head.head_swap(33, 5 * US);
    wait (!dut.link_up);
    seq_at_loss = dut.bridge.seq;
    wait (dut.link_up);

    host_read(REG_MEM_LINK_LOSSES, losses_after);
    host_read(REG_MEM_GAPS, gaps_after);
    if (losses_after - losses_before != 3)
      fail($sformatf("MEM_LINK_LOSSES went from %0d to %0d over three losses", losses_before, losses_after));
    if (gaps_after - gaps_before != 2)
      fail($sformatf("MEM_GAPS went from %0d to %0d over three losses, two of them without a frame between",
                     gaps_before, gaps_after));

    // the first profile of a frame after the last loss carries MEM_GAPS in its header
    do begin
      take_profile(MODE_LIVE, 3 * MS, ok, gaps, flags);
      if (!ok) begin
        fail("no profile after the losses");
        return;
      end
    end while (last_seq < seq_at_loss);
    if (gaps != 16'(gaps_after) || !flags[0])
      fail($sformatf("profile gaps %0d flags %h, MEM_GAPS %0d", gaps, flags, gaps_after));
  endtask

  // Looping replay of one frame with the head sending nothing, then capture: the new capture
  // must start at slot 0 with the next frames instead of extending the old one
  task automatic test_replay_capture_idle_head();
    start_capture(1, 1'b1);
    set_mode(MODE_REPLAY, 9'd1, 1'b1);
    take_profiles(2, MODE_REPLAY, 3 * MS);
    set_mode(MODE_CAPTURE, 9'd1, 1'b0);
    drain_profiles(MODE_REPLAY, 1 * MS);
    note_event("capture");
    send_frames(2);
    wait_captured(1, 2 * MS);
    `TB_WAIT_HEAD(head.frames_sent >= 3);
    #(100 * US);
    set_mode(MODE_REPLAY, 9'd1, 1'b0);
    expect_profile(1, MODE_REPLAY, 3 * MS);
  endtask

  `TB_TEST("tb_top_sensor_fifo_overflow", test_sensor_fifo_overflow())
  `TB_TEST("tb_top_sensor_state_clock_loss", test_sensor_state_clock_loss())
  `TB_TEST("tb_top_mem_reset_eth_rx", test_mem_reset_eth_rx())
  `TB_TEST("tb_top_gaps_link_losses", test_gaps_link_losses())
  `TB_TEST("tb_top_replay_capture_idle_head", test_replay_capture_idle_head())
