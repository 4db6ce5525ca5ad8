// 256 Mbit x32 SDR SDRAM with timing checks, one instance per channel (a test fails on nonzero `violations`)
`timescale 1ns/1ps

module sdram_model #(
  parameter string NAME          = "sdram",
  // part figures
  parameter real   T_AC          = 5.4,
  parameter real   T_OH          = 2.7,
  parameter real   T_HZ          = 5.4,
  parameter real   T_RCD         = 18.0,
  parameter real   T_RP          = 18.0,
  parameter real   T_RAS         = 42.0,
  parameter real   T_RAS_MAX     = 120000.0,
  parameter real   T_RC          = 60.0,
  parameter real   T_RRD         = 12.0,
  parameter real   T_RFC         = 66.0,
  parameter int    T_WR_CK       = 2,
  parameter int    T_MRD_CK      = 2,
  parameter real   T_IS          = 1.5,
  parameter real   T_IH          = 0.8,
  parameter real   T_CK_MIN      = 7.5,
  parameter real   T_REFI        = 15600.0,
  parameter real   T_POWERUP     = 200000.0,
  parameter int    INIT_REFRESHES = 2,
  // board flight times, FPGA pin to SDRAM ball
  parameter real   BOARD_CLK     = 0.0,
  parameter real   BOARD_CMD     = 0.0,
  parameter real   BOARD_DQ      = 0.0,
  parameter int    REPORT_LIMIT  = 20
) (
  input  logic        sdram_clk,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [11:0] sdram_addr,
  input  logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  localparam int COLUMNS = 512;

  int violations = 0;
  int reads      = 0;
  int writes     = 0;
  int refreshes  = 0;
  bit init_done  = 0;

  logic [31:0] memory [int unsigned];

  task automatic violation(input string message);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("%t %s: SDRAM VIOLATION %s", $realtime, NAME, message);
  endtask

  function automatic int unsigned key(input logic [1:0] bank, input logic [11:0] row, input logic [8:0] column);
    return {bank, row, column};
  endfunction

  // Backdoor access for unit tests, by bank, row and column or by frame-store word address
  function automatic logic [31:0] peek(input logic [1:0] bank, input logic [11:0] row, input logic [8:0] column);
    int unsigned k = key(bank, row, column);
    return memory.exists(k) ? memory[k] : 32'hxxxx_xxxx;
  endfunction

  task automatic poke(input logic [1:0] bank, input logic [11:0] row, input logic [8:0] column, input logic [31:0] data);
    memory[key(bank, row, column)] = data;
  endtask

  function automatic logic [31:0] peek_word(input logic [22:0] address);
    return peek(address[10:9], address[22:11], address[8:0]);
  endfunction

  function automatic logic [31:0] garbage();
`ifdef VERILATOR
    return $urandom;
`else
    return 32'hxxxx_xxxx;
`endif
  endfunction

  // Pins as seen at the SDRAM balls
  localparam int CMD_BITS = 23;

  logic [CMD_BITS-1:0] cmd_pin, cmd_chip;
  logic                clk_chip;
  logic [31:0]         dq_chip;

  assign cmd_pin = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr, sdram_dqm};

  // Delays are applied as transport delays, one forked process per change, because
  // an intra-assignment delay in Verilator drops edges that follow within the delay.
  if (BOARD_CLK > 0.0) begin : g_clk_delay
    initial forever begin
      @(sdram_clk);
      fork
        automatic logic value = sdram_clk;
        begin #(BOARD_CLK) clk_chip = value; end
      join_none
    end
  end else begin : g_clk_direct
    assign clk_chip = sdram_clk;
  end

  if (BOARD_CMD > 0.0) begin : g_cmd_delay
    initial forever begin
      @(cmd_pin);
      fork
        automatic logic [CMD_BITS-1:0] value = cmd_pin;
        begin #(BOARD_CMD) cmd_chip = value; end
      join_none
    end
  end else begin : g_cmd_direct
    assign cmd_chip = cmd_pin;
  end

  if (BOARD_DQ > 0.0) begin : g_dq_delay
    initial forever begin
      @(sdram_dq);
      fork
        automatic logic [31:0] value = sdram_dq;
        begin #(BOARD_DQ) dq_chip = value; end
      join_none
    end
  end else begin : g_dq_direct
    assign dq_chip = sdram_dq;
  end

  wire        cke   = cmd_chip[22];
  wire        cs_n  = cmd_chip[21];
  wire        ras_n = cmd_chip[20];
  wire        cas_n = cmd_chip[19];
  wire        we_n  = cmd_chip[18];
  wire [1:0]  ba    = cmd_chip[17:16];
  wire [11:0] addr  = cmd_chip[15:4];
  wire [3:0]  dqm   = cmd_chip[3:0];

  // Output drive at the FPGA pin, per byte so that DQM can float one lane
  logic [31:0] dq_out = '0;
  logic [3:0]  dq_oe  = '0;

  for (genvar i = 0; i < 4; i++) begin : g_dq_drive
    assign sdram_dq[8*i +: 8] = dq_oe[i] ? dq_out[8*i +: 8] : 8'bz;
  end

  // Setup and hold at the balls
  int    edges       = 0;
  realtime last_edge = 0.0;
  realtime tck       = 0.0;
  realtime first_edge = -1.0;

  realtime changed_control = -1.0e9, changed_address = -1.0e9, changed_mask = -1.0e9, changed_data = -1.0e9;
  bit      needs_control, needs_address, needs_mask, needs_data;
  logic [CMD_BITS-1:0] cmd_last;
  logic [31:0]         dq_last;

  function automatic bit checking();
    return edges > 2;
  endfunction

  always @(cmd_chip) begin
    if (cmd_chip[22:21] !== cmd_last[22:21]) begin
      changed_control = $realtime;
      if (checking() && needs_control && $realtime - last_edge < T_IH - 0.001)
        violation($sformatf("hold on CKE/CS# (%.3f ns)", $realtime - last_edge));
    end
    if (cmd_chip[20:4] !== cmd_last[20:4]) begin
      changed_address = $realtime;
      if (checking() && needs_address && $realtime - last_edge < T_IH - 0.001)
        violation($sformatf("hold on command/address (%.3f ns)", $realtime - last_edge));
    end
    if (cmd_chip[3:0] !== cmd_last[3:0]) begin
      changed_mask = $realtime;
      if (checking() && needs_mask && $realtime - last_edge < T_IH - 0.001)
        violation($sformatf("hold on DQM (%.3f ns)", $realtime - last_edge));
    end
    cmd_last = cmd_chip;
  end

  // Our own read drive also moves the net, but data is only checked on write edges.
  always @(dq_chip) begin
    changed_data = $realtime;
    if (checking() && needs_data && $realtime - last_edge < T_IH - 0.001)
      violation($sformatf("hold on write data (%.3f ns)", $realtime - last_edge));
  end

  // Bank and burst state
  bit      bank_active  [4];
  logic [11:0] bank_row [4];
  realtime act_time     [4] = '{default: -1.0e9};
  realtime pre_time     [4] = '{default: -1.0e9};
  int      wdata_edge   [4] = '{default: -1000};
  realtime last_act     = -1.0e9;
  realtime ref_time     = -1.0e9;
  int      mrs_edge     = -1000;
  int      init_refreshes = 0;
  bit      mode_set     = 0;
  bit      refresh_late = 0;

  int      burst_length = 1;
  bit      interleaved  = 0;
  int      cas_latency  = 3;
  bit      single_write = 0;

  typedef enum {BURST_NONE, BURST_READ, BURST_WRITE} burst_e;
  burst_e      burst       = BURST_NONE;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_start;
  int          burst_beat;
  int          burst_total;
  bit          burst_ap;

  // Read beats keyed by the edge at which the controller samples them
  bit          beat_valid [int];
  logic [31:0] beat_data  [int];
  logic [3:0]  mask_hist  [int];

  function automatic logic [8:0] burst_column(input logic [8:0] start, input int beat, input int length);
    logic [8:0] span = 9'(length - 1);
    if (length >= COLUMNS) return 9'(start + beat);
    if (interleaved)       return (start & ~span) | ((start ^ 9'(beat)) & span);
    return (start & ~span) | (9'(start + beat) & span);
  endfunction

  task automatic close_bank(input int b, input realtime when);
    if (when - act_time[b] > T_RAS_MAX)
      violation($sformatf("tRAS max on bank %0d", b));
    bank_active[b] = 0;
    pre_time[b]    = when;
  endtask

  // Auto precharge starts when the burst ends, after tWR for a write
  task automatic end_burst(input bit interrupted);
    if (burst != BURST_NONE && burst_ap) begin
      realtime start = $realtime;
      if (burst == BURST_WRITE) start = $realtime + (interrupted ? T_WR_CK - 1 : T_WR_CK) * tck;
      if (start < act_time[burst_bank] + T_RAS) start = act_time[burst_bank] + T_RAS;
      close_bank(burst_bank, start);
    end
    burst = BURST_NONE;
  endtask

  task automatic check_precharge(input int b);
    if (!bank_active[b]) return;
    if ($realtime - act_time[b] < T_RAS - 0.001)
      violation($sformatf("tRAS on bank %0d (%.3f ns)", b, $realtime - act_time[b]));
    if (edges - wdata_edge[b] < T_WR_CK)
      violation($sformatf("tWR on bank %0d (%0d clocks)", b, edges - wdata_edge[b]));
    if (burst != BURST_NONE && burst_bank == 2'(b)) burst = BURST_NONE;
    close_bank(b, $realtime);
  endtask

  task automatic start_burst(input burst_e kind, input logic [1:0] b);
    if (!bank_active[b]) begin
      violation($sformatf("%s to idle bank %0d", kind.name(), b));
      return;
    end
    if ($realtime - act_time[b] < T_RCD - 0.001)
      violation($sformatf("tRCD on bank %0d (%.3f ns)", b, $realtime - act_time[b]));
    if (burst != BURST_NONE && burst_ap && burst_bank == b)
      violation($sformatf("command to bank %0d during its auto-precharge burst", b));
    end_burst(1);
    burst       = kind;
    burst_bank  = b;
    burst_start = addr[8:0];
    burst_beat  = 0;
    burst_total = (kind == BURST_WRITE && single_write) ? 1 : burst_length;
    burst_ap    = addr[10];
    if (burst_ap && burst_total >= COLUMNS)
      violation("auto precharge with full-page burst");
  endtask

  // Command decode at each rising edge at the balls
  always @(posedge clk_chip) begin
    realtime     now;
    bit          selected;
    bit          write_beat;
    int unsigned k;
    logic [31:0] word;

    now        = $realtime;
    write_beat = 0;
    if (edges > 0) tck = now - last_edge;
    if (first_edge < 0.0) first_edge = now;
    edges++;
    last_edge = now;

    // setup
    if (checking()) begin
      if (now - changed_control < T_IS - 0.001)
        violation($sformatf("setup on CKE/CS# (%.3f ns)", now - changed_control));
      if (!cs_n && now - changed_address < T_IS - 0.001)
        violation($sformatf("setup on command/address (%.3f ns)", now - changed_address));
      if (edges > 3 && tck < T_CK_MIN - 0.001)
        violation($sformatf("clock period %.3f ns", tck));
    end

    selected = cke && !cs_n;
    if (init_done && !cke)
      violation("CKE low after initialization is not modelled");

    // refresh interval
    if (init_done && !refresh_late && now - ref_time > T_REFI) begin
      violation($sformatf("refresh interval over %.1f ns", T_REFI));
      refresh_late = 1;
    end

    if (selected && {ras_n, cas_n, we_n} != 3'b111) begin
      if (now - first_edge < T_POWERUP)
        violation("command before the power-up wait ended");
      if (now - ref_time < T_RFC - 0.001)
        violation($sformatf("tRFC (%.3f ns)", now - ref_time));
      if (edges - mrs_edge < T_MRD_CK)
        violation($sformatf("tMRD (%0d clocks)", edges - mrs_edge));

      case ({ras_n, cas_n, we_n})
        // load mode register
        3'b000: begin
          for (int b = 0; b < 4; b++)
            if (bank_active[b] || now - pre_time[b] < T_RP - 0.001)
              violation($sformatf("LOAD MODE with bank %0d not idle", b));
          case (addr[2:0])
            3'd0: burst_length = 1;
            3'd1: burst_length = 2;
            3'd2: burst_length = 4;
            3'd3: burst_length = 8;
            3'd7: burst_length = COLUMNS;
            default: violation($sformatf("reserved burst length code %0d", addr[2:0]));
          endcase
          if (addr[2:0] == 3'd7 && addr[3]) violation("interleaved full-page burst");
          interleaved  = addr[3];
          cas_latency  = int'(addr[6:4]);
          if (cas_latency != 2 && cas_latency != 3)
            violation($sformatf("CAS latency %0d not supported", cas_latency));
          if (addr[8:7] != 2'b00 || addr[11:10] != 2'b00)
            violation("reserved mode register bits set");
          single_write = addr[9];
          mrs_edge     = edges;
          mode_set     = 1;
        end

        // auto refresh
        3'b001: begin
          for (int b = 0; b < 4; b++)
            if (bank_active[b] || now - pre_time[b] < T_RP - 0.001)
              violation($sformatf("AUTO REFRESH with bank %0d not idle", b));
          ref_time     = now;
          refresh_late = 0;
          refreshes++;
          if (!init_done) init_refreshes++;
        end

        // precharge
        3'b010: begin
          if (addr[10]) begin
            for (int b = 0; b < 4; b++) check_precharge(b);
          end else begin
            check_precharge(ba);
          end
        end

        // activate
        3'b011: begin
          if (!init_done) violation("ACTIVE before initialization");
          if (bank_active[ba])
            violation($sformatf("ACTIVE to open bank %0d", ba));
          if (now - pre_time[ba] < T_RP - 0.001)
            violation($sformatf("tRP on bank %0d (%.3f ns)", ba, now - pre_time[ba]));
          if (now - act_time[ba] < T_RC - 0.001)
            violation($sformatf("tRC on bank %0d (%.3f ns)", ba, now - act_time[ba]));
          if (now - last_act < T_RRD - 0.001)
            violation($sformatf("tRRD (%.3f ns)", now - last_act));
          bank_active[ba] = 1;
          bank_row[ba]    = addr;
          act_time[ba]    = now;
          last_act        = now;
        end

        // burst terminate
        3'b110: begin
          end_burst(1);
        end

        3'b101: begin
          start_burst(BURST_READ, ba);
          reads++;
        end

        3'b100: begin
          start_burst(BURST_WRITE, ba);
          writes++;
        end

        default: ;
      endcase
    end

    if (!init_done && mode_set && init_refreshes >= INIT_REFRESHES)
      init_done = 1;

    // burst beat at this edge
    mask_hist[edges] = dqm;
    k = key(burst_bank, bank_row[burst_bank], burst_column(burst_start, burst_beat, burst_total));
    if (burst == BURST_READ) begin
      beat_valid[edges + cas_latency] = 1;
      beat_data[edges + cas_latency]  = memory.exists(k) ? memory[k] : garbage();
    end else if (burst == BURST_WRITE) begin
      word       = memory.exists(k) ? memory[k] : garbage();
      write_beat = 1;
      if (now - changed_data < T_IS - 0.001)
        violation($sformatf("setup on write data (%.3f ns)", now - changed_data));
      if (now - changed_mask < T_IS - 0.001)
        violation($sformatf("setup on DQM (%.3f ns)", now - changed_mask));
      if (beat_valid.exists(edges) && mask_hist.exists(edges - 2) && mask_hist[edges - 2] != 4'hF)
        violation("read data still driven on a write edge");
      for (int i = 0; i < 4; i++)
        if (!dqm[i]) word[8*i +: 8] = dq_chip[8*i +: 8];
      if (dqm != 4'hF) wdata_edge[burst_bank] = edges;
      memory[k] = word;
    end

    if (burst != BURST_NONE) begin
      burst_beat++;
      if (burst_total < COLUMNS && burst_beat >= burst_total) end_burst(0);
    end

    needs_control = 1;
    needs_address = selected;
    needs_data    = write_beat;
    needs_mask    = write_beat || beat_valid.exists(edges + 1) || beat_valid.exists(edges + 2);

    drive_read(edges);

    beat_valid.delete(edges);
    beat_data.delete(edges);
    mask_hist.delete(edges - 4);
  end

  // Beat sampled at edge n+1 is valid from tAC after edge n until tOH after edge n+1.
  // DQM at edge n-1 floats it. Between tOH and tAC the pins carry garbage (X in four-state).
  task automatic drive_read(input int edge_index);
    bit          previous = beat_valid.exists(edge_index) && mask_hist.exists(edge_index - 2) &&
                            mask_hist[edge_index - 2] != 4'hF;
    logic [3:0]  mask     = mask_hist.exists(edge_index - 1) ? mask_hist[edge_index - 1] : 4'h0;
    bit          next     = beat_valid.exists(edge_index + 1) && mask != 4'hF;
    logic [31:0] data     = next ? beat_data[edge_index + 1] : '0;
    if (!previous && !next) return;
    fork
      begin
        #(T_OH + BOARD_DQ);
        dq_out = garbage();
        dq_oe  = 4'hF;
        if (next) begin
          #(T_AC - T_OH);
          dq_out = data;
          dq_oe  = ~mask;
        end else begin
          #(T_HZ - T_OH);
          dq_oe  = 4'h0;
        end
      end
    join_none
  endtask

endmodule
