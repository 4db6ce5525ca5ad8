// Transfers presented in the first clock after a domain's reset ends

  // Clock edges per domain, so a test can prove which clock it presented in
  int sensor_edges = 0;
  int mem_edges    = 0;
  int core_edges   = 0;
  int eth_edges    = 0;
  int eth_rx_edges = 0;
  int host_edges   = 0;

  always @(posedge dut.sensor_sclk) sensor_edges++;
  always @(posedge dut.mem_clk)     mem_edges++;
  always @(posedge dut.core_clk)    core_edges++;
  always @(posedge dut.eth_clk)     eth_edges++;
  always @(posedge dut.eth_rx_clk)  eth_rx_edges++;
  always @(posedge dut.host_clk)    host_edges++;

  function automatic int domain_edges(input string domain);
    case (domain)
      "sensor": return sensor_edges;
      "mem":    return mem_edges;
      "core":   return core_edges;
      "eth":    return eth_edges;
      "eth_rx": return eth_rx_edges;
      default:  return host_edges;
    endcase
  endfunction

  // Returns just after the edge on which the domain's synchronized reset rises
  task automatic wait_reset_end(input string domain);
    case (domain)
      "sensor": @(posedge dut.sensor_rst_n);
      "mem":    @(posedge dut.mem_rst_n);
      "core":   @(posedge dut.core_rst_n);
      "eth":    @(posedge dut.eth_rst_n);
      "eth_rx": @(posedge dut.eth_rx_rst_n);
      default:  @(posedge dut.host_rst_n);
    endcase
    #0.1;
  endtask

  // Levels are read at the falling edge before the first clock, where they are settled, and the
  // forced inputs are released just after that clock
  task automatic wait_before_first_clock(input string domain);
    case (domain)
      "sensor": @(negedge dut.sensor_sclk);
      "mem":    @(negedge dut.mem_clk);
      "core":   @(negedge dut.core_clk);
      "eth":    @(negedge dut.eth_clk);
      "eth_rx": @(negedge dut.eth_rx_clk);
      default:  @(negedge dut.host_clk);
    endcase
  endtask

  task automatic wait_first_clock(input string domain);
    case (domain)
      "sensor": @(posedge dut.sensor_sclk);
      "mem":    @(posedge dut.mem_clk);
      "core":   @(posedge dut.core_clk);
      "eth":    @(posedge dut.eth_clk);
      "eth_rx": @(posedge dut.eth_rx_clk);
      default:  @(posedge dut.host_clk);
    endcase
    #0.1;
  endtask

  // The first clock is the one after the release edge, and the domain must still be out of reset
  task automatic check_first_clock(input string domain, input int release_edge);
    bit out_of_reset;
    case (domain)
      "sensor": out_of_reset = dut.sensor_rst_n;
      "mem":    out_of_reset = dut.mem_rst_n;
      "core":   out_of_reset = dut.core_rst_n;
      "eth":    out_of_reset = dut.eth_rst_n;
      "eth_rx": out_of_reset = dut.eth_rx_rst_n;
      default:  out_of_reset = dut.host_rst_n;
    endcase
    if (domain_edges(domain) != release_edge + 1 || !out_of_reset)
      fail($sformatf("%s transfer presented %0d clocks after the reset ended", domain,
                     domain_edges(domain) - release_edge));
    else
      $display("%t %s: transfer presented in the first clock after the reset", $realtime, domain);
  endtask

  // Marker transfers, which must never come out of the far side
  localparam sensor_group_t SENSOR_MARKER = '{abort: 1'b0, sof: 1'b1, eol: 1'b0, eof: 1'b0,
                                              pixels: {16{10'h2A5}}};
  localparam core_group_t   CORE_MARKER   = '{hdr: '{seq: 32'hA5A5_0000, default: '0}, sof: 1'b1,
                                              eof: 1'b0, flush: 1'b0, pixels: {4{10'h15A}}};

  int sensor_markers_out = 0;
  int core_markers_out   = 0;

  always @(posedge dut.mem_clk)
    if (dut.bridge_in_valid && dut.bridge_in_ready && dut.bridge_in == SENSOR_MARKER) sensor_markers_out++;

  always @(posedge dut.core_clk)
    if (dut.core_in_valid && dut.core_in_ready && dut.core_in == CORE_MARKER) core_markers_out++;

  // Presents each domain's transfers in its first clock after the reset and checks that they
  // are held off as the reset rules say. Each test reads the later outcome itself.
  int unsigned dropped_before_first_clock;
  int unsigned dropped_after_first_clock;
  int          link_good_edge;

  task automatic present_first_clock(input string domain);
    int release_edge;
    wait_reset_end(domain);
    release_edge = domain_edges(domain);

    case (domain)
      "sensor": begin
        force dut.sensor_group_valid = 1'b1;
        force dut.sensor_group       = SENSOR_MARKER;
        wait_before_first_clock(domain);
        if (dut.sensor_fifo.wr_ready) fail("sensor FIFO ready in the first clock after the sensor reset");
        wait_first_clock(domain);
        check_first_clock(domain, release_edge);
        force dut.sensor_group_valid = 1'b0;
        release dut.sensor_group_valid;
        release dut.sensor_group;
      end

      "mem": begin
        force dut.ch_cmd_valid   = 4'hF;
        force dut.ch_cmd_write   = 4'hF;
        force dut.ch_cmd_addr    = '0;
        force dut.ch_cmd_len     = {4{10'd16}};
        force dut.core_fifo_valid = 1'b1;
        force dut.core_fifo_in    = CORE_MARKER;
        wait_before_first_clock(domain);
        if (dut.ch_cmd_ready != 4'h0) fail($sformatf("SDRAM cmd_ready %b in the first clock after the mem reset", dut.ch_cmd_ready));
        if (dut.core_fifo_ready) fail("core FIFO ready in the first clock after the mem reset");
        wait_first_clock(domain);
        check_first_clock(domain, release_edge);
        force dut.ch_cmd_valid = 4'h0;
        release dut.ch_cmd_valid;
        release dut.ch_cmd_write;
        release dut.ch_cmd_addr;
        release dut.ch_cmd_len;
        force dut.core_fifo_valid = 1'b0;
        release dut.core_fifo_valid;
        release dut.core_fifo_in;
      end

      // A group at the core input and a profile start at the profile buffer
      "core": begin
        force dut.core_in_valid = 1'b1;
        force dut.core_in       = CORE_MARKER;
        force dut.prof_valid    = 1'b1;
        force dut.prof_first    = 1'b1;
        force dut.prof_last     = 1'b0;
        force dut.prof_column   = '0;
        dropped_before_first_clock = dut.profiles_dropped;
        wait_before_first_clock(domain);
        if (dut.core_in_ready) fail("core in_ready in the first clock after the core reset");
        if (dut.profile_out.stream.buffer.start_ok) fail("profile buffer takes a start in the first clock after the core reset");
        wait_first_clock(domain);
        check_first_clock(domain, release_edge);
        force dut.core_in_valid = 1'b0;
        release dut.core_in_valid;
        release dut.core_in;
        force dut.prof_valid = 1'b0;
        release dut.prof_valid;
        release dut.prof_first;
        release dut.prof_last;
        release dut.prof_column;
        dropped_after_first_clock = dut.profiles_dropped;
      end

      // The profile start arrives at the buffer on the first core clock after the eth clock
      // that ends the reset, and the eth side must offer nothing and send no byte
      "eth": begin
        force dut.prof_valid  = 1'b1;
        force dut.prof_first  = 1'b1;
        force dut.prof_last   = 1'b0;
        force dut.prof_column = '0;
        wait_before_first_clock(domain);
        if (dut.profile_out.stream.buffer.ready) fail("profile buffer offers a profile in the first clock after the eth reset");
        if (dut.profile_out.stream.tx_en) fail("a byte leaves in the first clock after the eth reset");
        wait_first_clock(domain);
        check_first_clock(domain, release_edge);
        @(negedge dut.core_clk);
        dropped_before_first_clock = dut.profiles_dropped;
        @(posedge dut.core_clk);
        #0.1;
        force dut.prof_valid = 1'b0;
        release dut.prof_valid;
        release dut.prof_first;
        release dut.prof_last;
        release dut.prof_column;
        dropped_after_first_clock = dut.profiles_dropped;
      end

      // The PHY sends its in-band status on every clock, and the receiver must report the
      // link good only after eight clocks of it
      "eth_rx": begin
        wait_before_first_clock(domain);
        if (!dut.eth_receive.between_frames || !dut.eth_receive.status_good)
          fail("no gigabit full-duplex status in the first clock after the eth_rx reset");
        wait_first_clock(domain);
        check_first_clock(domain, release_edge);
        link_good_edge = -1;
        for (int edge_index = 1; edge_index <= 16 && link_good_edge < 0; edge_index++) begin
          if (dut.rx_link_good) link_good_edge = edge_index;
          else wait_first_clock(domain);
        end
      end

      // A register read whose first byte is offered in the first clock
      default: begin
        usb.send_bytes({8'hA5, 8'h01, REG_ID[15:8], REG_ID[7:0]});
        wait_before_first_clock(domain);
        if (dut.usb_rxf_n) fail("no USB byte offered in the first clock after the host reset");
        if (!dut.usb_rd_n || !dut.usb_oe_n) fail("USB byte read in the first clock after the host reset");
        wait_first_clock(domain);
        check_first_clock(domain, release_edge);
      end
    endcase
  endtask

  task automatic check_buffer_drop(input string domain);
    $display("%t %s: profile buffer drops %0d before the first-clock start, %0d after it", $realtime, domain,
             dropped_before_first_clock, dropped_after_first_clock);
    if (dropped_after_first_clock != dropped_before_first_clock + 1)
      fail($sformatf("profile start in the first clock after the %s reset: PROFILE_BUFFER_DROPPED went from %0d to %0d",
                     domain, dropped_before_first_clock, dropped_after_first_clock));
  endtask

  // Domain reset alone in mid-traffic with transfers in the first clock after it
  task automatic test_first_cycle(input string domain);
    logic [31:0] value;
    logic [7:0]  response [$];
    bit          ok;
    int          bytes_before;

    start_live();
    send_frames(4 * CASE_FRAMES + 8);
    case (domain)
      "core": wait_core_groups(ROWS * COLS / 12);
      "eth", "eth_rx": begin
        take_profiles(1, MODE_LIVE, 3 * MS);
        `TB_WAIT_EVENT(phy.next_index == 1, phy.datagram_taken);
      end
      "host": begin
        // Six bytes of a write to MEM_MODE, which the reset must lose
        wait_frame_start();
        bytes_before = usb.bytes_read;
        host_write_raw_partial(REG_MODE, 32'(MODE_IDLE));
        `TB_WAIT_EVENT(usb.bytes_read >= bytes_before + 6, usb.byte_read);
      end
      default: begin
        wait_frame_start();
        #(20 * US);
      end
    endcase

    if (domain == "core") note_event("core_reset");
    note_event("drops");
    if (domain == "mem") seq_may_restart = 1;
    if (domain == "eth") phy.id_may_restart = 1;

    // A datagram cut on the wire is only seen when the next profile starts. The mem reset is
    // kept short, because refresh stops through it and the power-up wait (review row D3), and a
    // 10 us pulse would let the refresh interval pass 15.6 us.
    allow_cut_for(domain inside {"eth", "eth_rx"} ? 600 * US : 10 * US);
    fork
      present_first_clock(domain);
      pulse_domain_reset(domain, domain == "mem" ? 1 * US : 10 * US);
    join

    case (domain)
      "core": begin
        check_buffer_drop(domain);
        check_counter_value(REG_BUFFER_DROPPED, 1, "profile starts dropped after the core reset");
        set_mode(MODE_LIVE, 9'd4, 1'b0);
      end
      "eth": check_buffer_drop(domain);
      "eth_rx": begin
        $display("%t eth_rx: link good at clock %0d after the reset", $realtime, link_good_edge);
        if (link_good_edge != 8)
          fail($sformatf("link good reported %0d clocks after the eth_rx reset, expected 8", link_good_edge));
      end
      "host": begin
        usb.receive_bytes(6, HOST_TIMEOUT, response, ok);
        if (!ok || response.size() != 6 || response[0] != 8'h5A || response[1][7:4] != 4'h1
            || response[1][1:0] != 2'b00 || {response[2], response[3], response[4], response[5]} != 32'h4B4E424C)
          fail($sformatf("read in the first clock after the host reset answered %p", response));
        else
          $display("%t host: the read offered in the first clock was answered with the identity", $realtime);
        host_read(REG_MODE_READBACK, value);
        if (value[1:0] != MODE_LIVE) fail($sformatf("MEM_MODE reads %0d after a cut write", value[1:0]));
      end
      default: ;
    endcase

    take_profiles(2, MODE_LIVE, 3 * MS);
    check_config_current();
    if (phy.cut_frames > 1) fail($sformatf("%0d frames cut by one reset", phy.cut_frames));
    if (sensor_markers_out != 0) fail("the sensor group of the first clock reached the bridge");
    if (core_markers_out != 0) fail("the core group of the first clock reached the core");
  endtask

  task automatic check_counter_value(input logic [15:0] address, input int expected, input string what);
    logic [31:0] value;
    host_read(address, value);
    if (value != 32'(expected)) fail($sformatf("%0d %s, expected %0d", value, what, expected));
  endtask

  `TB_TEST("tb_top_first_cycle_sensor", test_first_cycle("sensor"))
  `TB_TEST("tb_top_first_cycle_mem", test_first_cycle("mem"))
  `TB_TEST("tb_top_first_cycle_core", test_first_cycle("core"))
  `TB_TEST("tb_top_first_cycle_eth", test_first_cycle("eth"))
  `TB_TEST("tb_top_first_cycle_eth_rx", test_first_cycle("eth_rx"))
  `TB_TEST("tb_top_first_cycle_host", test_first_cycle("host"))
