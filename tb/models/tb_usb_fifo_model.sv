// Self-test of usb_fifo_model with a loopback on the FPGA side (+bad=1 asserts RD# without OE#)
`timescale 1ns/1ps

module tb_usb_fifo_model;

  wire       clk, rxf_n, txe_n;
  wire [7:0] data;
  logic      rd_n = 1, wr_n = 1, oe_n = 1;
  logic [7:0] out_data = 0;
  logic      drive = 0;

  assign data = drive ? out_data : 8'bz;

  usb_fifo_model usb (.usb_clk(clk), .usb_data(data), .usb_rxf_n(rxf_n), .usb_txe_n(txe_n),
                      .usb_rd_n(rd_n), .usb_wr_n(wr_n), .usb_oe_n(oe_n), .usb_siwu_n(1'b1));

  int bad = 0;
  logic [7:0] held [$];

  // Loopback: read while data is there, then write back what was read
  always @(posedge clk) begin
    if (!rd_n && !oe_n && !rxf_n) held.push_back(data);
    if (!wr_n && !txe_n) void'(held.pop_front());
    if (!rxf_n && held.size() < 8 && wr_n) begin
      oe_n  <= bad == 1 ? 1'b1 : 1'b0;
      rd_n  <= oe_n && bad != 1;
      drive <= 0;
      wr_n  <= 1;
    end else if (held.size() > 0 && !txe_n) begin
      oe_n     <= 1;
      rd_n     <= 1;
      drive    <= 1;
      wr_n     <= 0;
      out_data <= held[0];
    end else begin
      oe_n  <= 1;
      rd_n  <= 1;
      drive <= 0;
      wr_n  <= 1;
    end
  end

  initial begin
    logic [7:0] sent [$];
    logic [7:0] got [$];
    bit ok;
    int errors = 0;
    void'($value$plusargs("bad=%d", bad));
    #200;
    for (int i = 0; i < 40; i++) sent.push_back(8'(i * 7 + 3));
    usb.send_bytes(sent);
    usb.receive_bytes(40, 20000.0, got, ok);
    if (!ok) errors++;
    foreach (got[i]) if (got[i] != sent[i]) errors++;
    if (bad == 0) begin
      if (errors == 0 && usb.errors == 0) $display("PASS tb_usb_fifo_model");
      else $display("FAIL tb_usb_fifo_model: %0d data errors, %0d model errors", errors, usb.errors);
    end else begin
      if (errors != 0 || usb.errors != 0) $display("PASS tb_usb_fifo_model_bad%0d (caught: %0d data errors, %0d model errors)", bad, errors, usb.errors);
      else $display("FAIL tb_usb_fifo_model_bad%0d: planted fault not caught", bad);
    end
    $finish;
  end

endmodule
