// Register access over the USB FIFO model

  // Register numbers, to follow the register map of the interface specification
  localparam int REG_MODE                 = 0;
  localparam int REG_MODE_READBACK        = 0;
  localparam int REG_STATUS               = 1;
  localparam int REG_ETH_DROPPED          = 2;
  localparam int REG_SENSOR_DECODE_ERRORS = 3;
  localparam int REG_CONFIG_CURRENT       = 4;

  bit register_map_known = 0;

  task automatic host_write(input int register, input logic [31:0] value);
    if (!register_map_known) fail("register map not available to the testbench");
  endtask

  task automatic host_read(input int register, output logic [31:0] value);
    value = '0;
    if (!register_map_known) fail("register map not available to the testbench");
  endtask

  // Sends only the first bytes of a write command
  task automatic host_write_raw_partial(input int register, input logic [31:0] value);
    if (!register_map_known) fail("register map not available to the testbench");
  endtask

  task automatic set_mode(input logic [1:0] mode, input logic [8:0] count, input logic loop);
    host_write(REG_MODE, {20'd0, loop, count, mode});
  endtask

  // SDRAM initialized and the sensor link up
  task automatic wait_ready(input realtime timeout);
    #(timeout < 600000.0 ? timeout : 600000.0);
  endtask

  task automatic check_counter_nonzero(input int register, input string what);
    logic [31:0] value;
    host_read(register, value);
    if (value == 0) fail($sformatf("no %s counted", what));
  endtask

  task automatic check_config_current();
    logic [31:0] value;
    host_read(REG_CONFIG_CURRENT, value);
  endtask

  // Resets one domain alone through its reset request, which the top releases synchronously
  task automatic pulse_domain_reset(input string domain, input realtime duration);
    case (domain)
      "sensor": begin force dut.sensor_reset_request = 1'b1; #(duration); release dut.sensor_reset_request; end
      "mem":    begin force dut.mem_reset_request = 1'b1;    #(duration); release dut.mem_reset_request;    end
      "core":   begin force dut.core_reset_request = 1'b1;   #(duration); release dut.core_reset_request;   end
      "eth":    begin force dut.eth_reset_request = 1'b1;    #(duration); release dut.eth_reset_request;    end
      "host":   begin force dut.host_reset_request = 1'b1;   #(duration); release dut.host_reset_request;   end
      "eth_rx": begin phy.stop_rx_clock(); #(duration); phy.start_rx_clock(); end
      default:  fail({"no reset for domain ", domain});
    endcase
  endtask
