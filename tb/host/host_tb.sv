// host_bridge, regfile and domain_link: protocol, register map, delivery and each reset alone
`timescale 1ns / 1ps
module host_tb;
  import kinabalu_pkg::*;

  localparam int TIMEOUT = 200;

  // clocks
  logic host_clk;
  logic core_clk = 0, mem_clk = 0, sensor_clk = 0, eth_clk = 0;
  always #9.09 core_clk = ~core_clk;
  always #3.75 mem_clk = ~mem_clk;
  always #4.167 sensor_clk = ~sensor_clk;
  always #4 eth_clk = ~eth_clk;

  logic host_rst_n = 1, core_rst_n = 1, mem_rst_n = 1, sensor_rst_n = 1, eth_rst_n = 1;

  // USB FIFO pads
  wire  [7:0] usb_data;
  logic [7:0] usb_data_out;
  logic [7:0] usb_data_off;
  logic       usb_rxf_n, usb_txe_n;
  logic       usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic       host_toggle;

  // core side
  logic        req_valid, req_ready, req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid, rsp_ready;
  logic [7:0]  rsp_status;
  logic [31:0] rsp_data;
  logic [15:0] cmd_timeouts, cmd_discards;

  core_cfg_t    core_cfg;
  logic         profile_format;
  mem_cfg_t     mem_cfg_core, mem_cfg;
  sensor_cfg_t  sensor_cfg_core, sensor_cfg;
  eth_cfg_t     eth_cfg_core, eth_cfg;
  logic         mem_current, sensor_current, eth_current;
  core_stat_t   core_stat;
  mem_stat_t    mem_stat_core, mem_stat = '0;
  sensor_stat_t sensor_stat_core, sensor_stat = '0;
  eth_stat_t    eth_stat_core, eth_stat = '0;
  logic [15:0]  buffer_dropped;

  host_bridge #(.TIMEOUT_CLOCKS(TIMEOUT)) bridge (
    .clk(host_clk), .rst_n(host_rst_n), .usb_data_in(usb_data), .usb_data_out, .usb_data_off, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n,
    .usb_oe_n, .usb_siwu_n, .clk_toggle(host_toggle),
    .core_clk, .core_rst_n, .req_valid, .req_ready, .req_write, .req_addr, .req_wdata,
    .rsp_valid, .rsp_ready, .rsp_status, .rsp_data, .cmd_timeouts, .cmd_discards
  );

  regfile registers (
    .clk(core_clk), .rst_n(core_rst_n),
    .req_valid, .req_ready, .req_write, .req_addr, .req_wdata,
    .rsp_valid, .rsp_ready, .rsp_status, .rsp_data,
    .core_cfg, .profile_format, .mem_cfg(mem_cfg_core), .sensor_cfg(sensor_cfg_core), .eth_cfg(eth_cfg_core),
    .mem_cfg_current(mem_current), .sensor_cfg_current(sensor_current), .eth_cfg_current(eth_current),
    .core_stat, .buffer_dropped, .mem_stat(mem_stat_core), .sensor_stat(sensor_stat_core),
    .eth_stat(eth_stat_core), .host_timeouts(cmd_timeouts), .host_discards(cmd_discards),
    .trace_addr(), .trace_write(), .trace_wdata(), .trace_read(), .trace_rdata('0), .trace_mapped(1'b0),
    .trace_writable(1'b0)
  );

  domain_link #(.CFG_WIDTH($bits(mem_cfg_t)), .CFG_RESET(MEM_CFG_RESET), .STAT_WIDTH($bits(mem_stat_t))) mem_link (
    .core_clk, .core_rst_n, .core_cfg(mem_cfg_core), .core_current(mem_current), .core_stat(mem_stat_core),
    .clk(mem_clk), .rst_n(mem_rst_n), .cfg(mem_cfg), .stat(mem_stat)
  );

  domain_link #(.CFG_WIDTH($bits(sensor_cfg_t)), .CFG_RESET(SENSOR_CFG_RESET), .STAT_WIDTH($bits(sensor_stat_t))) sensor_link (
    .core_clk, .core_rst_n, .core_cfg(sensor_cfg_core), .core_current(sensor_current), .core_stat(sensor_stat_core),
    .clk(sensor_clk), .rst_n(sensor_rst_n), .cfg(sensor_cfg), .stat(sensor_stat)
  );

  domain_link #(.CFG_WIDTH($bits(eth_cfg_t)), .CFG_RESET(ETH_CFG_RESET), .STAT_WIDTH($bits(eth_stat_t))) eth_link (
    .core_clk, .core_rst_n, .core_cfg(eth_cfg_core), .core_current(eth_current), .core_stat(eth_stat_core),
    .clk(eth_clk), .rst_n(eth_rst_n), .cfg(eth_cfg), .stat(eth_stat)
  );

  assign core_stat      = '{frames_in: 32'h11223344, frames_aborted: 16'h0055, profiles_out: 32'h66778899, profiles_dropped: 16'h00AA,
                          widths_off: 1'b1};
  assign buffer_dropped = 16'h0BB0;

  // FIFO chip and host
  usb_fifo_model usb (
    .usb_clk(host_clk), .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  for (genvar i = 0; i < 8; i++) begin : g_pad
    assign usb_data[i] = usb_data_off[i] ? 1'bz : usb_data_out[i];
  end

  int errors = 0;
  int txe_stall = 0;     // percent of clocks on which the host does not drain

  always @(posedge host_clk) begin
    if (!usb_oe_n && usb_data_off != 8'hFF) begin
      $display("bus contention at %t", $time);
      errors++;
    end
    usb.tx_hold <= ($urandom_range(0, 99) < txe_stall);
  end

  // OE# must be low for one clock before RD# falls
  logic oe_n_last = 1, rd_n_last = 1;

  always @(posedge host_clk) begin
    if (!usb_rd_n && rd_n_last && oe_n_last) begin
      $display("RD# fell without OE# low the clock before at %t", $time);
      errors++;
    end
    oe_n_last <= usb_oe_n;
    rd_n_last <= usb_rd_n;
  end

  // host side helpers
  task automatic send_bytes(logic [7:0] b[$]);
    foreach (b[i]) usb.to_fpga.push_back(b[i]);
  endtask

  task automatic collect(output logic [7:0] status, output logic [31:0] value);
    int waited = 0;
    while (usb.from_fpga.size() < 6 && waited < 20000) begin
      @(posedge host_clk);
      waited++;
    end
    if (usb.from_fpga.size() < 6) begin
      $display("no response at %t", $time);
      errors++;
      status = 8'hFF;
      value = 'x;
      usb.from_fpga.delete();
      return;
    end
    if (usb.from_fpga[0] != 8'h5A) begin
      $display("response sync %h", usb.from_fpga[0]);
      errors++;
    end
    status = usb.from_fpga[1];
    value  = {usb.from_fpga[2], usb.from_fpga[3], usb.from_fpga[4], usb.from_fpga[5]};
    repeat (6) void'(usb.from_fpga.pop_front());
  endtask

  task automatic command(input logic write, input logic [15:0] addr, input logic [31:0] data,
                         output logic [7:0] status, output logic [31:0] value);
    logic [7:0] b[$];
    b = {8'hA5, write ? 8'h02 : 8'h01, addr[15:8], addr[7:0]};
    if (write) b = {b, data[31:24], data[23:16], data[15:8], data[7:0]};
    send_bytes(b);
    collect(status, value);
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    logic [7:0] status;
    logic [31:0] value;
    command(1, addr, data, status, value);
    if (status != 8'h20) begin
      $display("write %h status %h", addr, status);
      errors++;
    end
  endtask

  task automatic read_expect(logic [15:0] addr, logic [31:0] want, logic [7:0] want_status = 8'h10);
    logic [7:0] status;
    logic [31:0] value;
    command(0, addr, 0, status, value);
    if (status != want_status || value !== want) begin
      $display("read %h: status %h value %h, expected %h %h", addr, status, value, want_status, want);
      errors++;
    end
  endtask

  function automatic logic [31:0] sx18(logic [17:0] v);
    return 32'(signed'(v));
  endfunction

  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // every register after reset, as the register map gives it
  task automatic check_reset_values();
    read_expect(16'h0000, 32'h4B4E424C);
    read_expect(16'h0001, 32'h00010001);
    read_expect(16'h0004, 32'h0);
    for (int k = 0; k < 4; k++) read_expect(16'h0010 + 16'(k), sx18(CORE_CFG_RESET.g0[k]));
    for (int k = 1; k < 4; k++) read_expect(16'h0013 + 16'(k), sx18(CORE_CFG_RESET.g1[k]));
    for (int k = 1; k < 4; k++) read_expect(16'h0016 + 16'(k), sx18(CORE_CFG_RESET.g2[k]));
    read_expect(16'h001A, 32'(CORE_CFG_RESET.thresh));
    read_expect(16'h001B, 32'(CORE_CFG_RESET.nymin));
    read_expect(16'h001C, 32'(CORE_CFG_RESET.rank_weight));
    read_expect(16'h001D, 32'h1);
    read_expect(16'h0020, 32'd0);
    read_expect(16'h0021, 32'd409);
    read_expect(16'h0022, 32'h2);
    read_expect(16'h0028, 32'h1);
    read_expect(16'h0030, 32'h024B);
    read_expect(16'h0031, 32'h50000001);
    read_expect(16'h0032, 32'hFFFF);
    read_expect(16'h0033, 32'hFFFFFFFF);
    read_expect(16'h0034, 32'hC0A8010A);
    read_expect(16'h0035, 32'hC0A80101);
    read_expect(16'h0036, {16'd5005, 16'd5005});
    read_expect(16'h0037, 32'h1);
  endtask

  // register map fields for the write sweep
  // MEM_CAPTURE_COUNT has its own test below, because of its limits
  localparam logic [15:0] rw_addresses[26] = '{
    16'h0004, 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015, 16'h0016, 16'h0017, 16'h0018,
    16'h0019, 16'h001A, 16'h001B, 16'h001C, 16'h001D, 16'h0020, 16'h0022, 16'h0028, 16'h0030, 16'h0031, 16'h0032,
    16'h0033, 16'h0034, 16'h0035, 16'h0036, 16'h0037};
  localparam logic [15:0] ro_addresses[23] = '{
    16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0100, 16'h0101, 16'h0102, 16'h0103, 16'h0104, 16'h0105, 16'h0110,
    16'h0111, 16'h0112, 16'h0113, 16'h0114, 16'h0120, 16'h0121, 16'h0122, 16'h0123, 16'h0124, 16'h0130,
    16'h0131, 16'h0132};
  localparam logic [31:0] patterns[3] = '{32'hFFFFFFFF, 32'h00000000, 32'h5A3C96E1};

  function automatic logic [31:0] stored(logic [15:0] addr, logic [31:0] data);
    case (addr) inside
      [16'h0010:16'h0019]: return sx18(data[17:0]);
      16'h001A, 16'h001B, 16'h0030, 16'h0032: return {16'd0, data[15:0]};
      16'h001C: return {24'd0, data[7:0]};
      16'h0020, 16'h0022: return {30'd0, data[1:0]};
      16'h0021: return data[8:0] == 9'd0 ? 32'd1 : data[8:0] > 9'd409 ? 32'd409 : {23'd0, data[8:0]};
      16'h001D, 16'h0028, 16'h0037: return {31'd0, data[0]};
      default: return data;
    endcase
  endfunction

  // the core copy and the copy of each domain hold the last value written
  task automatic check_copies(logic [31:0] data);
    for (int k = 0; k < 4; k++)
      if (core_cfg.g0[k] !== data[17:0]) begin $display("core_cfg g0[%0d] %h", k, core_cfg.g0[k]); errors++; end
    for (int k = 1; k < 4; k++)
      if (core_cfg.g1[k] !== data[17:0] || core_cfg.g2[k] !== data[17:0]) begin
        $display("core_cfg g1/g2[%0d] %h %h", k, core_cfg.g1[k], core_cfg.g2[k]);
        errors++;
      end
    if (core_cfg.thresh !== data[15:0] || core_cfg.nymin !== data[15:0] || core_cfg.rank_weight !== data[7:0]) begin
      $display("core_cfg thresholds %p", core_cfg);
      errors++;
    end
    if (profile_format !== data[0]) begin $display("profile_format %b", profile_format); errors++; end
    if (mem_cfg !== mem_cfg_core || mem_cfg.mode !== data[1:0] || mem_cfg.replay_loop !== data[0] || mem_cfg.capture_keep !== data[1]) begin
      $display("mem copy %p", mem_cfg);
      errors++;
    end
    if (sensor_cfg !== sensor_cfg_core || sensor_cfg.rx_enable !== data[0]) begin $display("sensor copy"); errors++; end
    if (eth_cfg !== eth_cfg_core || eth_cfg.mac_src !== {data[15:0], data} || eth_cfg.mac_dst !== {data[15:0], data}
        || eth_cfg.ip_src !== data || eth_cfg.ip_dst !== data || {eth_cfg.port_src, eth_cfg.port_dst} !== data
        || eth_cfg.tx_enable !== data[0]) begin
      $display("eth copy %p", eth_cfg);
      errors++;
    end
  endtask

  logic [7:0]  st;
  logic [31:0] val;

  // MEM_CAPTURE_COUNT: the limits apply to the field, bits above [8:0] are ignored
  localparam logic [31:0] capture_writes[7] = '{32'd0, 32'd1, 32'd409, 32'd410, 32'd511, 32'h00000200, 32'h5A3C96E1};

  task automatic capture_count_field();
    foreach (capture_writes[i]) begin
      command(1, 16'h0021, capture_writes[i], st, val);
      if (st != 8'h20 || val !== stored(16'h0021, capture_writes[i])) begin
        $display("MEM_CAPTURE_COUNT write %h: status %h value %h, expected %h", capture_writes[i], st, val,
                 stored(16'h0021, capture_writes[i]));
        errors++;
      end
      wait_core(40);
      if (32'(mem_cfg.capture_count) != stored(16'h0021, capture_writes[i])) begin
        $display("MEM_CAPTURE_COUNT write %h: mem copy %0d", capture_writes[i], mem_cfg.capture_count);
        errors++;
      end
    end
  endtask

  initial begin
    #1 {host_rst_n, core_rst_n, mem_rst_n, sensor_rst_n, eth_rst_n} = '0;
    repeat (4) @(posedge mem_clk);
    {host_rst_n, core_rst_n, mem_rst_n, sensor_rst_n, eth_rst_n} = '1;
    repeat (40) @(posedge core_clk);

    if ($test$plusargs("capture_count_field")) begin
      capture_count_field();
      if (errors == 0) $display("PASS host_capture_count_field");
      else $display("FAIL host_capture_count_field: %0d errors", errors);
      $finish;
    end

    // identity, reset values and delivery of the reset copies
    check_reset_values();
    read_expect(16'h0002, 32'h80000007);
    if (mem_cfg !== MEM_CFG_RESET || sensor_cfg !== SENSOR_CFG_RESET || eth_cfg !== ETH_CFG_RESET) begin
      $display("domain copies differ from reset values");
      errors++;
    end

    // writes reach the register, the core copy and each domain
    write_reg(16'h0004, 32'hDEADBEEF);
    read_expect(16'h0004, 32'hDEADBEEF);
    write_reg(16'h0012, 32'h0003FFFF);
    read_expect(16'h0012, 32'hFFFFFFFF);
    if (core_cfg.g0[2] !== 18'h3FFFF) begin $display("core_cfg g0[2]"); errors++; end
    write_reg(16'h0018, 32'd12345);
    if (core_cfg.g2[2] !== 18'd12345) begin $display("core_cfg g2[2]"); errors++; end
    write_reg(16'h0020, 32'd1);
    write_reg(16'h0021, 32'd0);
    read_expect(16'h0021, 32'd1);
    write_reg(16'h0021, 32'd500);
    read_expect(16'h0021, 32'd409);
    write_reg(16'h0021, 32'd17);
    write_reg(16'h0022, 32'h1);
    write_reg(16'h0028, 32'h0);
    write_reg(16'h0033, 32'h01020304);
    write_reg(16'h0036, 32'h12345678);
    wait_core(20);
    read_expect(16'h0002, 32'h80000007);
    if (mem_cfg !== mem_cfg_core || mem_cfg.mode != 2'd1 || mem_cfg.capture_count != 9'd17 || mem_cfg.replay_loop != 1'b1
        || mem_cfg.capture_keep != 1'b0) begin
      $display("mem copy %p", mem_cfg);
      errors++;
    end
    if (sensor_cfg.rx_enable !== 1'b0) begin $display("sensor copy"); errors++; end
    if (eth_cfg !== eth_cfg_core || eth_cfg.mac_dst[31:0] != 32'h01020304 || eth_cfg.port_src != 16'h1234) begin
      $display("eth copy");
      errors++;
    end

    // read-only and unmapped addresses
    command(1, 16'h0100, 32'h0, st, val);
    if (st != 8'h22 || val != 32'h11223344) begin $display("read-only write: %h %h", st, val); errors++; end
    read_expect(16'h0100, 32'h11223344);
    command(1, 16'h0500, 32'h1, st, val);
    if (st != 8'h21 || val != 0) begin $display("unmapped write: %h %h", st, val); errors++; end
    read_expect(16'h0500, 32'h0, 8'h11);

    // status from every domain
    mem_stat = '{link_up: 1, live_wait: 0, capture_held: 1, captured_frames: 9'd300, gaps: 16'd7,
                 frames_committed: 32'd123456, frames_dropped: 16'd9, link_losses: 16'd3,
                 channel_ready: 4'hF, mode_active: 2'd2};
    sensor_stat = '{aligned: 1, decode_errors: 16'd11, training_errors: 16'd12, alignments: 16'd13, frames_received: 16'd14};
    eth_stat = '{link_up: 1, profiles_sent: 32'd777, profiles_dropped: 16'd8};
    wait_core(30);
    read_expect(16'h0101, 32'h55);
    read_expect(16'h0102, 32'h66778899);
    read_expect(16'h0103, 32'hAA);
    read_expect(16'h0104, 32'h0BB0);
    read_expect(16'h0105, 32'h1);
    read_expect(16'h0110, {7'd0, 9'd300, 4'd0, 4'hF, 2'd0, 2'd2, 1'b0, 1'b1, 1'b0, 1'b1});
    read_expect(16'h0111, 32'd123456);
    read_expect(16'h0112, 32'd9);
    read_expect(16'h0113, 32'd7);
    read_expect(16'h0114, 32'd3);
    read_expect(16'h0120, 32'd1);
    read_expect(16'h0121, 32'd11);
    read_expect(16'h0122, 32'd12);
    read_expect(16'h0123, 32'd13);
    read_expect(16'h0124, 32'd14);
    read_expect(16'h0130, 32'd1);
    read_expect(16'h0131, 32'd777);
    read_expect(16'h0132, 32'd8);

    // stray bytes and a bad opcode are skipped and counted
    send_bytes('{8'h00, 8'h13, 8'hA5, 8'h07});
    read_expect(16'h0004, 32'hDEADBEEF);
    wait_core(20);
    read_expect(16'h0003, {16'd0, 16'd3});

    // a command cut off for longer than the timeout is dropped, the next one works
    send_bytes('{8'hA5, 8'h02, 8'h00});
    repeat (TIMEOUT + 20) @(posedge host_clk);
    send_bytes('{8'h04, 8'h00, 8'h00, 8'h00});
    read_expect(16'h0004, 32'hDEADBEEF);
    wait_core(20);
    read_expect(16'h0003, {16'd1, 16'd7});

    // a pause just under the timeout is fine
    send_bytes('{8'hA5, 8'h02, 8'h00});
    repeat (TIMEOUT - 20) @(posedge host_clk);
    send_bytes('{8'h04, 8'h00, 8'h00, 8'h00, 8'h42});
    collect(st, val);
    if (st != 8'h20 || val != 32'h42) begin $display("slow command: %h %h", st, val); errors++; end

    // byte-by-byte arrival and a slow host reader
    txe_stall = 60;
    for (int i = 0; i < 20; i++) begin
      write_reg(16'h0004, 32'(i * 32'h01010101));
      read_expect(16'h0004, 32'(i * 32'h01010101));
    end
    txe_stall = 0;

    // a burst of commands queued at once, answered in order
    for (int i = 0; i < 16; i++) begin
      logic [7:0] b[$];
      b = {8'hA5, 8'h02, 8'h00, 8'h04, 8'(i), 8'h00, 8'h00, 8'(i)};
      send_bytes(b);
      b = {8'hA5, 8'h01, 8'h00, 8'h04};
      send_bytes(b);
    end
    begin
      int waited = 0;
      while (usb.from_fpga.size() < 32 * 6 && waited < 50000) begin @(posedge host_clk); waited++; end
      for (int i = 0; i < 32; i++) begin
        logic [31:0] want;
        want = {8'(i / 2), 16'h0000, 8'(i / 2)};
        if (usb.from_fpga.size() < 6 || usb.from_fpga[0] != 8'h5A || {usb.from_fpga[2], usb.from_fpga[3], usb.from_fpga[4], usb.from_fpga[5]} != want) begin
          $display("burst response %0d wrong", i);
          errors++;
          break;
        end
        repeat (6) void'(usb.from_fpga.pop_front());
      end
    end

    // the host stops reading responses: commands back up into the USB FIFO, none is lost
    txe_stall = 100;
    for (int i = 0; i < 24; i++) begin
      logic [7:0] b[$];
      b = {8'hA5, 8'h02, 8'h00, 8'h04, 8'h5C, 8'h00, 8'h00, 8'(i)};
      send_bytes(b);
    end
    repeat (2000) @(posedge host_clk);
    if (usb.to_fpga.size() == 0) begin $display("backpressure never reached the USB FIFO"); errors++; end
    txe_stall = 0;
    for (int i = 0; i < 24; i++) begin
      collect(st, val);
      if (st != 8'h20 || val != {8'h5C, 16'h0000, 8'(i)}) begin
        $display("backed-up response %0d: %h %h", i, st, val);
        errors++;
        break;
      end
    end

    // a partial command waits out a long core reset, the timeout is held while the bridge holds off
    send_bytes('{8'hA5, 8'h02, 8'h00});
    repeat (10) @(posedge host_clk);
    core_rst_n = 0;
    repeat (3 * TIMEOUT) @(posedge host_clk);
    send_bytes('{8'h04, 8'h00, 8'h00, 8'h00, 8'h77});
    repeat (10) @(posedge host_clk);
    core_rst_n = 1;
    collect(st, val);
    if (st != 8'h20 || val != 32'h77) begin $display("command across core reset: %h %h", st, val); errors++; end
    write_reg(16'h0020, 32'd1);
    write_reg(16'h0021, 32'd17);
    write_reg(16'h0022, 32'h1);
    write_reg(16'h0028, 32'h0);
    write_reg(16'h0033, 32'h01020304);
    write_reg(16'h0036, 32'h12345678);
    write_reg(16'h0004, 32'h0F00000F);

    // mem reset alone: the copy returns to reset values, then the register value comes back
    @(posedge mem_clk);
    mem_rst_n = 0;
    repeat (2) @(posedge mem_clk);
    if (mem_cfg !== MEM_CFG_RESET) begin $display("mem copy not reset"); errors++; end
    read_expect(16'h0002, 32'h00000006);
    mem_rst_n = 1;
    @(posedge mem_clk);
    while (mem_cfg === MEM_CFG_RESET) @(posedge mem_clk);
    wait_core(10);
    if (mem_cfg !== mem_cfg_core) begin $display("mem copy after reset"); errors++; end
    read_expect(16'h0002, 32'h80000007);

    // a write while the domain is held in reset is delivered when it leaves reset
    eth_rst_n = 0;
    write_reg(16'h0035, 32'h0A0B0C0D);
    wait_core(50);
    read_expect(16'h0002, 32'h00000003);
    if (eth_cfg !== ETH_CFG_RESET) begin $display("eth copy during reset"); errors++; end
    @(posedge eth_clk);
    eth_rst_n = 1;
    wait_core(20);
    if (eth_cfg.ip_dst !== 32'h0A0B0C0D || eth_cfg !== eth_cfg_core) begin $display("eth copy after reset"); errors++; end
    read_expect(16'h0002, 32'h80000007);

    // sensor reset in the middle of a delivery
    fork
      write_reg(16'h0028, 32'h1);
      begin
        wait (sensor_link.busy);
        @(posedge sensor_clk);
        sensor_rst_n = 0;
        repeat (3) @(posedge sensor_clk);
        sensor_rst_n = 1;
      end
    join
    wait_core(30);
    if (sensor_cfg.rx_enable !== 1'b1) begin $display("sensor copy after reset in delivery"); errors++; end
    read_expect(16'h0002, 32'h80000007);

    // host reset alone in mid-command: the partial command is lost, stale entries never run
    send_bytes('{8'hA5, 8'h02, 8'h00, 8'h04, 8'h55});
    repeat (12) @(posedge host_clk);
    host_rst_n = 0;
    repeat (2) @(posedge host_clk);
    usb.to_fpga.delete();
    usb.from_fpga.delete();
    send_bytes('{8'hA5, 8'h01, 8'h00, 8'h04});
    host_rst_n = 1;
    begin
      int waited = 0;
      while (usb.from_fpga.size() < 6 && waited < 2000) begin @(posedge host_clk); waited++; end
      if (usb.from_fpga.size() != 6 || {usb.from_fpga[2], usb.from_fpga[3], usb.from_fpga[4], usb.from_fpga[5]} != 32'h0F00000F) begin
        $display("after host reset: %0d bytes", usb.from_fpga.size());
        errors++;
      end
      usb.from_fpga.delete();
    end
    if (bridge.queue_count != 0 || int'(bridge.parse_state) != 0) begin $display("bridge not idle"); errors++; end

    // core reset alone: registers and every domain copy return to reset values
    send_bytes('{8'hA5, 8'h01, 8'h00, 8'h20});
    repeat (3) @(posedge core_clk);
    core_rst_n = 0;
    repeat (2) @(posedge core_clk);
    core_rst_n = 1;
    repeat (200) @(posedge host_clk);
    usb.from_fpga.delete();
    check_reset_values();
    read_expect(16'h0002, 32'h80000007);
    if (mem_cfg !== MEM_CFG_RESET || sensor_cfg !== SENSOR_CFG_RESET || eth_cfg !== ETH_CFG_RESET) begin
      $display("domain copies after core reset");
      errors++;
    end

    // first host cycle after a core reset: a command already waiting is served once both sides are up
    send_bytes('{8'hA5, 8'h02, 8'h00, 8'h04, 8'hCA, 8'hFE, 8'h00, 8'h01});
    core_rst_n = 0;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1;
    begin
      int waited = 0;
      while (usb.from_fpga.size() < 6 && waited < 2000) begin @(posedge host_clk); waited++; end
      if (usb.from_fpga.size() != 6) begin $display("no response after core reset"); errors++; end
      usb.from_fpga.delete();
    end
    read_expect(16'h0004, 32'hCAFE0001);

    // every RW register keeps exactly its field, and a write answers with the stored value
    foreach (rw_addresses[i]) begin
      foreach (patterns[p]) begin
        command(1, rw_addresses[i], patterns[p], st, val);
        if (st != 8'h20 || val !== stored(rw_addresses[i], patterns[p])) begin
          $display("write %h of %h: status %h value %h, expected %h", rw_addresses[i], patterns[p], st, val,
                   stored(rw_addresses[i], patterns[p]));
          errors++;
        end
        read_expect(rw_addresses[i], stored(rw_addresses[i], patterns[p]));
      end
    end
    wait_core(40);
    read_expect(16'h0002, 32'h80000007);
    check_copies(patterns[2]);

    // a write to any read-only register is refused and answers with the value it keeps
    foreach (ro_addresses[i]) begin
      logic [31:0] kept;
      command(0, ro_addresses[i], 0, st, kept);
      command(1, ro_addresses[i], 32'hFFFFFFFF, st, val);
      if (st != 8'h22 || val !== kept) begin
        $display("read-only write %h: status %h value %h, expected 22 %h", ro_addresses[i], st, val, kept);
        errors++;
      end
    end

    if (usb.errors != 0 || usb.wakeups != 0) begin
      $display("FIFO model: %0d errors, %0d wake-ups", usb.errors, usb.wakeups);
      errors++;
    end
    if (errors == 0) $display("PASS host_tb");
    else $display("FAIL host_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL host_tb: timeout");
    $finish;
  end

endmodule
