// FT232H synchronous 245 FIFO with its host, driven from tests through send_bytes() and receive_bytes()
`timescale 1ns/1ps

module usb_fifo_model #(
  parameter real CLOCK_PERIOD = 1000.0 / 60.0,
  parameter real CLOCK_TO_OUT = 7.0,
  parameter int  TX_CAPACITY  = 1024,
  parameter int  REPORT_LIMIT = 20
) (
  output logic       usb_clk,
  inout  wire  [7:0] usb_data,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n
);

  logic [7:0] to_fpga   [$];
  logic [7:0] from_fpga [$];

  int  errors        = 0;
  int  bytes_read    = 0;     // taken by the FPGA
  event byte_read;              // after each change of bytes_read
  int  bytes_written = 0;     // given by the FPGA
  int  wakeups       = 0;
  bit  running       = 1;
  bit  rx_hold       = 0;     // host has nothing ready: RXF# stays high
  bit  tx_hold       = 0;     // host does not drain: TXE# stays high
  int  stop_after    = -1;

  task automatic error(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("%t usb_fifo_model: ERROR %s", $realtime, message);
  endtask

  // Host side

  task automatic send_bytes(input logic [7:0] bytes [$]);
    foreach (bytes[i]) to_fpga.push_back(bytes[i]);
  endtask

  task automatic send_byte(input logic [7:0] value);
    to_fpga.push_back(value);
  endtask

  task automatic wait_sent(input realtime timeout, output bit ok);
    realtime limit = $realtime + timeout;
    while (to_fpga.size() > 0 && $realtime < limit) #(CLOCK_PERIOD);
    ok = to_fpga.size() == 0;
  endtask

  task automatic receive_bytes(input int count, input realtime timeout, output logic [7:0] bytes [$], output bit ok);
    realtime limit = $realtime + timeout;
    bytes.delete();
    while (from_fpga.size() < count && $realtime < limit) #(CLOCK_PERIOD);
    ok = from_fpga.size() >= count;
    while (bytes.size() < count && from_fpga.size() > 0) bytes.push_back(from_fpga.pop_front());
  endtask

  task automatic flush_received();
    from_fpga.delete();
  endtask

  task automatic drop_pending();
    to_fpga.delete();
  endtask

  task automatic stop_clock();
    running = 0;
  endtask

  task automatic start_clock();
    running = 1;
  endtask

  // Cable pulled after the FPGA has taken count more bytes
  task automatic stop_clock_after(input int count);
    stop_after = bytes_read + count;
  endtask

  // CLKOUT
  initial begin
    usb_clk = 0;
    forever begin
      if (!running) wait (running);
      #(CLOCK_PERIOD / 2.0) usb_clk = ~usb_clk;
    end
  end

  // Chip outputs
  logic [7:0] data_out = '0;

  assign usb_data = usb_oe_n ? 8'bz : data_out;

  initial begin
    usb_rxf_n = 1;
    usb_txe_n = 1;
  end

  // Inputs are sampled before the FPGA flops update on the same edge
  always @(posedge usb_clk) begin
    if (!usb_rd_n && usb_oe_n) error("RD# low while OE# is high");
    if (!usb_wr_n && !usb_oe_n) error("WR# low while OE# drives the bus");

    if (!usb_rd_n && !usb_oe_n && !usb_rxf_n) begin
      void'(to_fpga.pop_front());
      bytes_read++;
      ->byte_read;
      if (bytes_read == stop_after) begin
        stop_after = -1;
        running    = 0;
      end
    end

    if (!usb_wr_n && !usb_txe_n) begin
      from_fpga.push_back(usb_data);
      bytes_written++;
    end

    if (!usb_siwu_n) wakeups++;

    fork
      begin
        #(CLOCK_TO_OUT);
        usb_rxf_n = rx_hold || to_fpga.size() == 0;
        usb_txe_n = tx_hold || from_fpga.size() >= TX_CAPACITY;
        data_out  = to_fpga.size() > 0 ? to_fpga[0] : 8'h00;
      end
    join_none
  end

endmodule
