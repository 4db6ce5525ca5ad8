// Link start-up with the training word in an edge pixel column

  logic [9:0] case_pixels [];

  // Case pixels with one column set to 0x3E0 in every row of every frame
  task automatic set_edge_column(input int column);
    if (case_pixels.size() == 0) case_pixels = head.pixels;
    head.pixels = case_pixels;
    for (int i = column; i < head.pixels.size(); i += COLS) head.pixels[i] = LINK_TRAINING_WORD;
  endtask

  // MEM_STATE[0] set and a whole frame committed, each within 1 ms of the head's clock start
  task automatic check_link_start(input int column, input realtime start, input int unsigned committed);
    logic [31:0] state;
    realtime     limit = start + 1 * MS;
    realtime     link_time;
    string       where = $sformatf("column %0d", column);

    do begin
      #(5 * US);
      host_read(REG_STATUS, state);
    end while (!state[0] && $realtime < limit);
    link_time = $realtime;
    if (!state[0] || link_time > limit) begin
      fail($sformatf("%s: MEM_STATE %08h, link not up within 1 ms of the clock start", where, state));
      return;
    end

    while (dut.mem_stat.frames_committed == committed && $realtime < limit) #(1 * US);
    if (dut.mem_stat.frames_committed == committed) begin
      fail($sformatf("%s: no frame committed within 1 ms of the clock start", where));
      return;
    end
    $display("%t %s: MEM_STATE[0] read set %.1f us and a frame committed %.1f us after the clock start", $realtime,
             where, (link_time - start) / US, ($realtime - start) / US);
  endtask

  // Column 0 from power-up, then column COLS-1 on a swapped head. Capture mode commits the
  // first whole frame and sends no profile, which would not match the case.
  task automatic test_link_edge_column();
    logic [31:0] decode_errors, training_errors;

    set_edge_column(0);
    power_up();
    wait_ready(1 * MS);
    set_mode(MODE_CAPTURE, 9'd1, 1'b0);
    send_frames(12);
    check_link_start(0, head.START_DELAY, dut.mem_stat.frames_committed);

    head.frames_enabled = 0;
    `TB_WAIT_HEAD(head.frames_sent + head.frames_cut >= head.frames_started);
    host_write(REG_MODE, 32'(MODE_IDLE));
    set_edge_column(COLS - 1);
    set_mode(MODE_CAPTURE, 9'd1, 1'b0);
    head.head_swap(41, 5 * US);
    send_frames(12);
    check_link_start(COLS - 1, $realtime, dut.mem_stat.frames_committed);

    host_read(REG_SENSOR_DECODE_ERRORS, decode_errors);
    host_read(REG_SENSOR_TRAINING_ERRORS, training_errors);
    if (decode_errors != 0 || training_errors != 0)
      fail($sformatf("%0d decode and %0d training errors", decode_errors, training_errors));
  endtask

  `TB_TEST("tb_top_link_edge_column", test_link_edge_column())
