// USB FIFO bridge: command parser and response sender for register access
//
// Bytes from the FT232H-style synchronous FIFO are parsed into read and write commands, each
// starting with the sync byte 0xA5, and passed to the core domain through an async FIFO. The
// response of every command comes back through a second async FIFO and leaves as six bytes
// starting with 0x5A. A command whose next byte does not arrive within TIMEOUT_CLOCKS is
// discarded and counted. Nothing is read from the USB FIFO while either async FIFO is in reset.
// Every FIFO pin is registered in its I/O cell, so the port logic sees RXF#, TXE# and the data
// one clock late and writes at most one byte every other clock.
module host_bridge #(
  parameter int TIMEOUT_CLOCKS = 60000
) (
  // host domain and pads
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic [7:0]  usb_data_off,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,
  output logic        clk_toggle,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [7:0]  rsp_status,
  input  logic [31:0] rsp_data,
  output logic [15:0] cmd_timeouts,
  output logic [15:0] cmd_discards
);

  localparam logic [7:0] SYNC_COMMAND  = 8'hA5;
  localparam logic [7:0] SYNC_RESPONSE = 8'h5A;
  localparam logic [7:0] OP_READ       = 8'h01;
  localparam logic [7:0] OP_WRITE      = 8'h02;

  // async FIFO pair
  logic        cmd_valid, cmd_ready, cmd_in_reset;
  logic [48:0] cmd_data;
  logic        reply_valid, reply_ready, reply_in_reset;
  logic [39:0] reply_data;

  /* verilator lint_off PINCONNECTEMPTY */  // far-side reset flags and levels are not needed
  async_fifo #(.WIDTH(49), .DEPTH_LOG2(2)) request_fifo (
    .wr_clk(clk), .wr_rst_n(rst_n), .wr_valid(cmd_valid), .wr_ready(cmd_ready), .wr_data(cmd_data),
    .wr_in_reset(cmd_in_reset),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_valid(req_valid), .rd_ready(req_ready),
    .rd_data({req_write, req_addr, req_wdata}), .rd_in_reset(), .rd_level()
  );

  async_fifo #(.WIDTH(40), .DEPTH_LOG2(2)) response_fifo (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_valid(rsp_valid), .wr_ready(rsp_ready),
    .wr_data({rsp_status, rsp_data}), .wr_in_reset(),
    .rd_clk(clk), .rd_rst_n(rst_n), .rd_valid(reply_valid), .rd_ready(reply_ready),
    .rd_data(reply_data), .rd_in_reset(reply_in_reset), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // receive byte queue
  logic [7:0] queue [8];
  logic [2:0] queue_head, queue_tail;
  logic [3:0] queue_count;
  logic       queue_push, queue_pop;
  logic [7:0] queue_byte;
  logic [7:0] pad_byte;

  assign queue_byte = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 3'd1;
      if (queue_pop)  queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end

  always_ff @(posedge clk)
    if (queue_push)
      queue[queue_tail] <= pad_byte;

  // USB FIFO port
  typedef enum logic [1:0] {PORT_IDLE, PORT_READ, PORT_WRITE} port_e;

  port_e       port_state, port_next;
  logic        read_strobe, read_next, read_sampled;
  logic        write_strobe, write_next, write_sampled;
  logic        output_enable, output_enable_next;
  logic        drive, drive_next;
  logic        rxf_sampled, txe_sampled;
  logic [47:0] tx_shift, tx_shift_next;
  logic [2:0]  tx_left, tx_left_next;
  logic        tx_taken;
  logic        reply_load;
  logic        room;
  logic        read_allowed;

  // A byte moves on every edge at which the strobe and the flag were both low. Both are known
  // one clock after that edge, which is when the byte leaves the input register.
  assign queue_push = read_sampled && !rxf_sampled;
  assign tx_taken   = write_sampled && !txe_sampled;

  // RD# is registered twice before the byte it reads is pushed, so up to three more bytes can
  // arrive after the queue count allows a read.
  assign room         = queue_count <= 4'd5;
  assign read_allowed = !cmd_in_reset && !reply_in_reset;
  assign reply_ready  = tx_left == 3'd0 && port_state != PORT_WRITE;
  assign reply_load   = reply_valid && reply_ready;
  assign usb_siwu_n   = 1'b1;

  always_comb begin
    tx_shift_next = tx_shift;
    tx_left_next  = tx_left;
    if (reply_load) begin
      tx_shift_next = {SYNC_RESPONSE, reply_data};
      tx_left_next  = 3'd6;
    end else if (tx_taken) begin
      tx_shift_next = tx_shift << 8;
      tx_left_next  = tx_left - 3'd1;
    end

    port_next          = port_state;
    read_next          = read_strobe;
    write_next         = 1'b0;
    output_enable_next = output_enable;
    drive_next         = drive;

    case (port_state)
      PORT_IDLE:
        if (tx_left != 3'd0 && !txe_sampled) begin
          port_next  = PORT_WRITE;
          drive_next = 1'b1;
          write_next = 1'b1;
        end else if (!rxf_sampled && room && read_allowed) begin
          port_next          = PORT_READ;
          output_enable_next = 1'b1;
        end

      // OE# goes low one clock before RD#, and both rise once RXF# is seen high.
      PORT_READ:
        if (rxf_sampled || !room || !read_allowed || tx_left != 3'd0) begin
          port_next          = PORT_IDLE;
          output_enable_next = 1'b0;
          read_next          = 1'b0;
        end else begin
          read_next = 1'b1;
        end

      // WR# is low for one clock and high for the next, in which TXE# tells whether the byte
      // was taken. The next byte (or the same one again) goes out only after that.
      PORT_WRITE:
        if (!write_strobe) begin
          if (tx_left_next == 3'd0 || txe_sampled) begin
            port_next  = PORT_IDLE;
            drive_next = 1'b0;
          end else begin
            write_next = 1'b1;
          end
        end

      default: port_next = PORT_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_state    <= PORT_IDLE;
      read_strobe   <= 1'b0;
      read_sampled  <= 1'b0;
      write_strobe  <= 1'b0;
      write_sampled <= 1'b0;
      output_enable <= 1'b0;
      drive         <= 1'b0;
      tx_shift      <= '0;
      tx_left       <= '0;
    end else begin
      port_state    <= port_next;
      read_strobe   <= read_next;
      read_sampled  <= read_strobe;
      write_strobe  <= write_next;
      write_sampled <= write_strobe;
      output_enable <= output_enable_next;
      drive         <= drive_next;
      tx_shift      <= tx_shift_next;
      tx_left       <= tx_left_next;
    end

  // I/O cell registers
  // They take the same next values as the strobes above. Each data pin's three registers share
  // one LSR in the I/O cell, so the input register is cleared with the others. The LSR is driven
  // active high because nextpnr drops an inverted set/reset when it packs an I/O flip-flop.
  logic pad_reset;

  assign pad_reset = !rst_n;

  OFS1P3BX rd_reg (.PD(pad_reset), .D(!read_next), .SP(1'b1), .SCLK(clk), .Q(usb_rd_n));
  OFS1P3BX wr_reg (.PD(pad_reset), .D(!write_next), .SP(1'b1), .SCLK(clk), .Q(usb_wr_n));
  OFS1P3BX oe_reg (.PD(pad_reset), .D(!output_enable_next), .SP(1'b1), .SCLK(clk), .Q(usb_oe_n));

  // Inputs pass the zero-hold delay, because usb_clk reaches the I/O cells late through the
  // primary clock tree. DEL_VALUE must stay a DELAY string: nextpnr replaces the mode's taps
  // by any integer DEL_VALUE, 0 included.
  logic       rxf_delayed, txe_delayed;
  logic [7:0] data_delayed;

  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD"), .DEL_VALUE("DELAY0")) rxf_delay (.A(usb_rxf_n), .Z(rxf_delayed));
  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD"), .DEL_VALUE("DELAY0")) txe_delay (.A(usb_txe_n), .Z(txe_delayed));

  IFS1P3DX rxf_reg (.CD(1'b0), .D(rxf_delayed), .SP(1'b1), .SCLK(clk), .Q(rxf_sampled));
  IFS1P3DX txe_reg (.CD(1'b0), .D(txe_delayed), .SP(1'b1), .SCLK(clk), .Q(txe_sampled));

  for (genvar i = 0; i < 8; i++) begin : g_data
    OFS1P3DX out_reg (.CD(pad_reset), .D(tx_shift_next[40+i]), .SP(1'b1), .SCLK(clk), .Q(usb_data_out[i]));
    OFS1P3BX off_reg (.PD(pad_reset), .D(!drive_next), .SP(1'b1), .SCLK(clk), .Q(usb_data_off[i]));

    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD"), .DEL_VALUE("DELAY0")) in_delay (.A(usb_data_in[i]), .Z(data_delayed[i]));
    IFS1P3DX in_reg (.CD(pad_reset), .D(data_delayed[i]), .SP(1'b1), .SCLK(clk), .Q(pad_byte[i]));
  end

  // command parser
  typedef enum logic [2:0] {HUNT, OPCODE, ADDR_HIGH, ADDR_LOW, DATA, DELIVER} parse_e;

  localparam int TW = $clog2(TIMEOUT_CLOCKS + 1);

  parse_e      parse_state;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_data;
  logic [1:0]  data_left;
  logic [TW-1:0] silence;
  logic [15:0] timeouts, discards;

  assign queue_pop = queue_count != 4'd0 && parse_state != DELIVER;
  assign cmd_valid = parse_state == DELIVER;
  assign cmd_data  = {command_write, command_addr, command_data};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parse_state   <= HUNT;
      command_write <= 1'b0;
      command_addr  <= '0;
      command_data  <= '0;
      data_left     <= '0;
      silence       <= '0;
      timeouts      <= '0;
      discards      <= '0;
    end else begin
      // The timeout is held while the bridge itself stops reading, for a reset on the far side
      // or for a response that waits for TXE#.
      if (queue_pop || parse_state == HUNT || parse_state == DELIVER || !read_allowed || tx_left != 3'd0)
        silence <= '0;
      else
        silence <= silence + 1'b1;

      if (queue_pop)
        case (parse_state)
          HUNT:
            if (queue_byte == SYNC_COMMAND) parse_state <= OPCODE;
            else                            discards    <= discards + 16'd1;

          OPCODE:
            if (queue_byte == OP_READ || queue_byte == OP_WRITE) begin
              command_write <= queue_byte == OP_WRITE;
              parse_state   <= ADDR_HIGH;
            end else begin
              discards    <= discards + 16'd1;
              parse_state <= HUNT;
            end

          ADDR_HIGH: begin
            command_addr[15:8] <= queue_byte;
            parse_state        <= ADDR_LOW;
          end

          ADDR_LOW: begin
            command_addr[7:0] <= queue_byte;
            data_left         <= 2'd3;
            parse_state       <= command_write ? DATA : DELIVER;
          end

          DATA: begin
            command_data <= {command_data[23:0], queue_byte};
            data_left    <= data_left - 2'd1;
            if (data_left == 2'd0) parse_state <= DELIVER;
          end

          default: ;
        endcase
      else if (parse_state == DELIVER && cmd_ready)
        parse_state <= HUNT;
      else if (silence == TW'(TIMEOUT_CLOCKS - 1)) begin
        parse_state <= HUNT;
        timeouts    <= timeouts + 16'd1;
      end
    end

  // error counters to the core domain
  logic        counters_busy;
  logic [31:0] counters_at_core;
  logic        counters_update;

  /* verilator lint_off PINCONNECTEMPTY */  // resent continuously, no completion needed
  cdc_bundle #(.WIDTH(32)) counter_bundle (
    .src_clk(clk), .src_rst_n(rst_n), .src_data({timeouts, discards}), .src_send(!counters_busy),
    .src_busy(counters_busy), .src_done(),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_data(counters_at_core), .dst_update(counters_update)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      {cmd_timeouts, cmd_discards} <= '0;
    else if (counters_update)
      {cmd_timeouts, cmd_discards} <= counters_at_core;

  // clock-alive divider for a clk_ref_25 monitor (not connected at the top), free running like the clock itself
  /* verilator lint_off PROCASSINIT */  // power-up value, no reset by design
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    divider <= divider + 4'd1;

  assign clk_toggle = divider[3];

endmodule
