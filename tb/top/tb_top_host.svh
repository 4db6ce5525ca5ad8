// Register access over the USB FIFO model

  // Register addresses
  localparam logic [15:0] REG_ID                = 16'h0000;
  localparam logic [15:0] REG_CONFIG_CURRENT    = 16'h0002;
  localparam logic [15:0] REG_HOST_ERRORS       = 16'h0003;
  localparam logic [15:0] REG_SCRATCH           = 16'h0004;
  localparam logic [15:0] REG_MODE              = 16'h0020;
  localparam logic [15:0] REG_MODE_READBACK     = 16'h0020;
  localparam logic [15:0] REG_CAPTURE_COUNT     = 16'h0021;
  localparam logic [15:0] REG_MEM_CONTROL       = 16'h0022;
  localparam logic [15:0] REG_CORE_FRAMES_IN    = 16'h0100;
  localparam logic [15:0] REG_CORE_PROFILES_OUT = 16'h0102;
  localparam logic [15:0] REG_CORE_DROPPED      = 16'h0103;
  localparam logic [15:0] REG_BUFFER_DROPPED    = 16'h0104;
  localparam logic [15:0] REG_STATUS            = 16'h0110;
  localparam logic [15:0] REG_MEM_COMMITTED     = 16'h0111;
  localparam logic [15:0] REG_MEM_DROPPED       = 16'h0112;
  localparam logic [15:0] REG_MEM_GAPS          = 16'h0113;
  localparam logic [15:0] REG_SENSOR_STATE      = 16'h0120;
  localparam logic [15:0] REG_SENSOR_DECODE_ERRORS = 16'h0121;
  localparam logic [15:0] REG_SENSOR_TRAINING_ERRORS = 16'h0122;
  localparam logic [15:0] REG_ETH_STATE         = 16'h0130;
  localparam logic [15:0] REG_ETH_SENT          = 16'h0131;
  localparam logic [15:0] REG_ETH_DROPPED       = 16'h0132;

  localparam realtime HOST_TIMEOUT = 2000000.0;

  // One command at a time, since responses carry no tag
  bit host_busy = 0;

  task automatic host_command(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] value);
    logic [7:0] command [$];
    logic [7:0] response [$];
    bit         ok;

    wait (!host_busy);
    host_busy = 1;

    command = {8'hA5, opcode, address[15:8], address[7:0]};
    if (opcode == 8'h02) command = {command, data[31:24], data[23:16], data[15:8], data[7:0]};
    usb.send_bytes(command);
    usb.receive_bytes(6, HOST_TIMEOUT, response, ok);
    host_busy = 0;

    value = '0;
    if (!ok) begin
      fail($sformatf("no response to command %0d at 0x%04h", opcode, address));
      return;
    end
    value = {response[2], response[3], response[4], response[5]};
    if (response[0] != 8'h5A)
      fail($sformatf("response to 0x%04h starts with %02h", address, response[0]));
    if (response[1][7:4] != opcode[3:0])
      fail($sformatf("response to 0x%04h has opcode %0d, sent %0d", address, response[1][7:4], opcode));
    if (response[1][0]) fail($sformatf("address 0x%04h reported unmapped", address));
    if (response[1][1]) fail($sformatf("write to read-only address 0x%04h", address));
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    host_command(8'h02, address, data, value);
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] value);
    host_command(8'h01, address, '0, value);
  endtask

  // Queues the first six bytes of a write command and no more, for a cable pulled mid-command
  task automatic host_write_raw_partial(input logic [15:0] address, input logic [31:0] data);
    usb.send_bytes({8'hA5, 8'h02, address[15:8], address[7:0], data[31:24], data[23:16]});
  endtask

  // Count and control go first, so the mode change finds them in place at its frame boundary
  task automatic set_mode_keep(input logic [1:0] mode, input logic [8:0] count, input logic loop, input logic keep);
    host_write(REG_CAPTURE_COUNT, 32'(count));
    host_write(REG_MEM_CONTROL, {30'd0, keep, loop});
    host_write(REG_MODE, 32'(mode));
  endtask

  task automatic set_mode(input logic [1:0] mode, input logic [8:0] count, input logic loop);
    set_mode_keep(mode, count, loop, 1'b1);
  endtask

  // Identity readable and all four SDRAM channels initialized
  task automatic wait_ready(input realtime timeout);
    logic [31:0] value;
    realtime     limit;
    host_read(REG_ID, value);
    if (value != 32'h4B4E424C) fail($sformatf("ID reads %08h", value));
    limit = $realtime + timeout;
    do begin
      #(2000.0);
      host_read(REG_STATUS, value);
    end while (value[11:8] != 4'hF && $realtime < limit);
    if (value[11:8] != 4'hF) fail($sformatf("SDRAM not ready after %.0f us, MEM_STATE %08h", timeout / 1000.0, value));
  endtask

  // The receiver needs a data row for its slot alignment, so one frame is spent in idle mode
  // to bring the link up, and the head counts its frames from zero again after it.
  task automatic bring_up_link(input realtime timeout);
    logic [31:0] value;
    realtime     limit = $realtime + timeout;
    send_frames(1);
    do begin
      #(5000.0);
      host_read(REG_STATUS, value);
    end while (!value[0] && $realtime < limit);
    if (!value[0]) fail($sformatf("sensor link not up after %.0f us, MEM_STATE %08h", timeout / 1000.0, value));
    `TB_WAIT_HEAD(head.frames_sent + head.frames_cut >= 1);
    head.clear_counts();
    $display("%t link up, MEM_STATE %08h", $realtime, value);
  endtask

  task automatic check_counter_nonzero(input logic [15:0] address, input string what);
    logic [31:0] value;
    host_read(address, value);
    if (value == 0) fail($sformatf("no %s counted", what));
  endtask

  // Every domain holds the current configuration
  task automatic wait_config_current();
    logic [31:0] current;
    realtime     limit = $realtime + 500000.0;
    do host_read(REG_CONFIG_CURRENT, current);
    while (current != 32'h8000_0007 && $realtime < limit);
    if (current != 32'h8000_0007) fail($sformatf("CFG_STATUS reads %08h", current));
  endtask

  // Every domain holds the current configuration, and the bridge runs the mode written
  task automatic check_config_current();
    logic [31:0] current, mode, state;
    realtime     limit = $realtime + 500000.0;
    do begin
      host_read(REG_CONFIG_CURRENT, current);
      host_read(REG_MODE_READBACK, mode);
      host_read(REG_STATUS, state);
    end while ((current != 32'h8000_0007 || state[5:4] != mode[1:0]) && $realtime < limit);
    if (current != 32'h8000_0007) fail($sformatf("CFG_STATUS reads %08h", current));
    if (state[5:4] != mode[1:0]) fail($sformatf("active mode %0d, MEM_MODE holds %0d", state[5:4], mode[1:0]));
  endtask

  // Resets one domain alone through its reset request, which the top releases synchronously.
  // The requests are variables, and a released variable keeps its forced value, so each
  // request is forced low again before it is released.
  task automatic pulse_domain_reset(input string domain, input realtime duration);
    case (domain)
      "sensor": begin
        force dut.sensor_reset_request = 1'b1; #(duration); force dut.sensor_reset_request = 1'b0;
        release dut.sensor_reset_request;
      end
      "mem": begin
        force dut.mem_reset_request = 1'b1; #(duration); force dut.mem_reset_request = 1'b0;
        release dut.mem_reset_request;
      end
      "core": begin
        force dut.core_reset_request = 1'b1; #(duration); force dut.core_reset_request = 1'b0;
        release dut.core_reset_request;
      end
      "eth": begin
        force dut.eth_reset_request = 1'b1; #(duration); force dut.eth_reset_request = 1'b0;
        release dut.eth_reset_request;
      end
      "host": begin
        force dut.host_reset_request = 1'b1; #(duration); force dut.host_reset_request = 1'b0;
        release dut.host_reset_request;
      end
      "eth_rx": begin phy.stop_rx_clock(); #(duration); phy.start_rx_clock(); end
      default:  fail({"no reset for domain ", domain});
    endcase
  endtask
