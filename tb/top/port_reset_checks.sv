// Reset and clock-boundary checks, bound into every port between clock domains
`timescale 1ns/1ps

package port_checks_pkg;

  int violations = 0;

  function automatic void count_violation();
    violations++;
    // A planted-fault run only needs the first report, so it can stop there
    if ($test$plusargs("stop_on_port_violation")) $finish;
  endfunction

endpackage

// A transfer is refused while rst_n is low or in_reset is high, in the first AFTER_CLOCKS
// clocks after rst_n rises, and from clock DELAY_CLOCKS + 1 after delayed_rst_n falls until it
// rises again. delayed_rst_n is a reset seen through synchronizers or pipeline registers, so the
// port may still transfer in the clocks that they take.
module port_reset_check #(
  parameter int AFTER_CLOCKS = 0,
  parameter int DELAY_CLOCKS = 2
) (
  input logic clk,
  input logic rst_n,
  input logic in_reset,
  input logic delayed_rst_n,
  input logic transfer
);

  int    after = 0;
  int    delayed = 0;
  int    reports = 0;
  string path;

  initial path = $sformatf("%m");

  task automatic violation(input string reason);
    port_checks_pkg::count_violation();
    reports++;
    if (reports <= 5) $display("%t port reset check: %s accepted a transfer %s", $realtime, path, reason);
  endtask

  always @(posedge clk) begin
    if (transfer) begin
      if (!rst_n)
        violation("while its domain is in reset");
      else if (after < AFTER_CLOCKS)
        violation($sformatf("in clock %0d after its domain's reset", after + 1));
      if (in_reset)
        violation("while its side is in reset");
      if (delayed >= DELAY_CLOCKS)
        violation($sformatf("%0d clocks into the far reset", delayed + 1));
    end

    if (!rst_n)               after = 0;
    else if (after < 1000)    after++;
    if (delayed_rst_n)        delayed = 0;
    else if (delayed < 1000)  delayed++;
  end

endmodule

// The registers behind a gate load on exactly the clk edges for which enable or test_enable
// was high. Levels are taken at the falling edge of clk, where every input is settled, and an
// active edge is a rise of gated_clk with gated_en high before it.
module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk,
  input logic gated_en
);

  bit rose = 0;
  bit started = 0;
  bit enable_before, gated_en_before;
  int reports = 0;
  string path;

  initial path = $sformatf("%m");

  always @(posedge gated_clk) rose = 1;

  always @(negedge clk) begin
    if (started && (rose && gated_en_before) != enable_before) begin
      port_checks_pkg::count_violation();
      reports++;
      if (reports <= 5)
        $display("%t port reset check: %s gave %s active edge for enable %b", $realtime, path,
                 (rose && gated_en_before) ? "an" : "no", enable_before);
    end
    rose            = 0;
    started         = 1;
    enable_before   = enable | test_enable;
    gated_en_before = gated_en;
  end

endmodule

// div_clk with div_en is active on every second clk edge after the reset release edge, the
// first one being the second edge, and never in reset. Bound to the divider and to each unit
// that takes its pair, the check sees the clock or phase that arrives at the unit's ports.
module clock_divider_check (
  input logic clk,
  input logic rst_n,
  input logic div_clk,
  input logic div_en
);

  bit rose = 0;
  bit started = 0;
  bit rst_n_before = 0;
  bit div_en_before = 0;
  int edges = 0;
  int reports = 0;
  string path;

  initial path = $sformatf("%m");

  always @(posedge div_clk) rose = 1;

  // A reset asserted in the half cycle before this falling edge may have met the rising edge
  // either way, so that edge is not judged
  always @(negedge clk) begin
    bit expected;
    bit judged;
    judged = started && !(rst_n_before && !rst_n);
    if (rst_n && rst_n_before) edges++;
    else edges = 0;
    expected = rst_n && rst_n_before && edges % 2 == 0;
    if (judged && (rose && div_en_before) != expected) begin
      port_checks_pkg::count_violation();
      reports++;
      if (reports <= 5)
        $display("%t port reset check: %s gave %s active edge at clk edge %0d after reset", $realtime, path,
                 (rose && div_en_before) ? "an" : "no", edges);
    end
    rose          = 0;
    started       = 1;
    rst_n_before  = rst_n;
    div_en_before = div_en;
  end

endmodule

// Outputs of a unit on a divided clock change only after its active edges, so the free-running
// side sees each value for a whole divided period
module divided_output_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             div_clk,
  input logic             div_en,
  input logic [WIDTH-1:0] outputs
);

  bit rose = 0;
  bit started = 0;
  bit div_en_before = 0;
  logic [WIDTH-1:0] outputs_before;
  int reports = 0;
  string path;

  initial path = $sformatf("%m");

  always @(posedge div_clk) rose = 1;

  always @(negedge clk) begin
    if (started && rst_n && outputs != outputs_before && !(rose && div_en_before)) begin
      port_checks_pkg::count_violation();
      reports++;
      if (reports <= 5) $display("%t port reset check: %s outputs changed without an active edge", $realtime, path);
    end
    rose           = 0;
    started        = rst_n;
    div_en_before  = div_en;
    outputs_before = outputs;
  end

endmodule

// Async FIFOs: sensor to mem, mem to core, host request and response
bind async_fifo port_reset_check #(.DELAY_CLOCKS(2)) write_reset_check (
  .clk(wr_clk), .rst_n(wr_rst_n), .in_reset(wr_in_reset), .delayed_rst_n(rd_rst_n),
  .transfer(wr_valid && wr_ready)
);
bind async_fifo port_reset_check #(.DELAY_CLOCKS(2)) read_reset_check (
  .clk(rd_clk), .rst_n(rd_rst_n), .in_reset(rd_in_reset), .delayed_rst_n(wr_rst_n),
  .transfer(rd_valid && rd_ready)
);

// Profile buffer
bind profile_buffer port_reset_check #(.DELAY_CLOCKS(2)) core_reset_check (
  .clk(core_clk), .rst_n(core_rst_n), .in_reset(core_in_reset), .delayed_rst_n(eth_rst_n),
  .transfer(store_wr_en)
);
bind profile_buffer port_reset_check #(.DELAY_CLOCKS(2)) eth_reset_check (
  .clk(eth_clk), .rst_n(eth_rst_n), .in_reset(eth_in_reset), .delayed_rst_n(core_rst_n),
  .transfer(ready || rd_take)
);

// Configuration and status bundles
bind cdc_bundle port_reset_check source_reset_check (
  .clk(src_clk), .rst_n(src_rst_n), .in_reset(1'b0), .delayed_rst_n(1'b1), .transfer(req)
);
bind cdc_bundle port_reset_check #(.DELAY_CLOCKS(3)) destination_reset_check (
  .clk(dst_clk), .rst_n(dst_rst_n), .in_reset(1'b0), .delayed_rst_n(src_rst_n), .transfer(dst_update)
);

// SDRAM channels, the controller's ports and the command pins
bind sdram_port port_reset_check command_reset_check (
  .clk(clk), .rst_n(rst_n), .in_reset(!ready), .delayed_rst_n(1'b1), .transfer(cmd_valid && cmd_ready)
);
bind sdram_port port_reset_check write_data_reset_check (
  .clk(clk), .rst_n(rst_n), .in_reset(!ready), .delayed_rst_n(1'b1), .transfer(wdata_valid && wdata_ready)
);
bind sdram_port port_reset_check read_data_reset_check (
  .clk(clk), .rst_n(rst_n), .in_reset(1'b0), .delayed_rst_n(1'b1), .transfer(rdata_valid && rdata_ready)
);
bind sdram_port port_reset_check #(.DELAY_CLOCKS(1)) pin_command_check (
  .clk(clk), .rst_n(1'b1), .in_reset(1'b0), .delayed_rst_n(ready),
  .transfer(!sdram_cs_n && {sdram_ras_n, sdram_cas_n, sdram_we_n} inside {3'b011, 3'b100, 3'b101})
);

// Core input
bind line_core port_reset_check #(.AFTER_CLOCKS(1)) input_reset_check (
  .clk(clk), .rst_n(rst_n), .in_reset(in_reset), .delayed_rst_n(1'b1), .transfer(in_valid && in_ready)
);

// USB FIFO bytes
bind host_bridge port_reset_check #(.DELAY_CLOCKS(3)) usb_read_reset_check (
  .clk(clk), .rst_n(rst_n), .in_reset(1'b0), .delayed_rst_n(core_rst_n),
  .transfer(!usb_rd_n && !usb_oe_n && !usb_rxf_n)
);
bind host_bridge port_reset_check usb_write_reset_check (
  .clk(clk), .rst_n(rst_n), .in_reset(1'b0), .delayed_rst_n(1'b1), .transfer(!usb_wr_n && !usb_txe_n)
);

// RGMII bytes and receive status
bind profile_mac port_reset_check transmit_reset_check (
  .clk(clk), .rst_n(rst_n), .in_reset(1'b0), .delayed_rst_n(1'b1), .transfer(tx_en)
);
bind eth_rx_status port_reset_check status_reset_check (
  .clk(rx_clk), .rst_n(rst_n), .in_reset(1'b0), .delayed_rst_n(1'b1), .transfer(link_good)
);

// Gated and divided clocks in the core
bind gen_clock_gate clock_gate_check gate_check (
  .clk(clk), .enable(enable), .test_enable(test_enable), .gated_clk(gated_clk), .gated_en(gated_en)
);
bind gen_clock_div2 clock_divider_check divider_check (
  .clk(clk), .rst_n(rst_n), .div_clk(div_clk), .div_en(div_en)
);
bind solve_rank clock_divider_check divided_port_check (
  .clk(clk), .rst_n(rst_n), .div_clk(div_clk), .div_en(div_en)
);
bind solve_rank divided_output_check #(.WIDTH(32)) divided_output_check (
  .clk(clk), .rst_n(rst_n), .div_clk(div_clk), .div_en(div_en),
  .outputs({bank_taken, list_rd_en, list_bank, list_rd_addr})
);
