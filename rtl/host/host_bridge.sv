// USB FIFO bridge: command parser and response sender for register access
//
// Bytes from the FT232H-style synchronous FIFO are parsed into read and write commands, each
// starting with the sync byte 0xA5, and passed to the core domain through an async FIFO. The
// response of every command comes back through a second async FIFO and leaves as six bytes
// starting with 0x5A. A command whose next byte does not arrive within TIMEOUT_CLOCKS is
// discarded and counted. Nothing is read from the USB FIFO while either async FIFO is in reset.
module host_bridge #(
  parameter int TIMEOUT_CLOCKS = 60000
) (
  // host domain and pads
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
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
      queue[queue_tail] <= usb_data_in;

  // USB FIFO port
  typedef enum logic [1:0] {PORT_IDLE, PORT_READ, PORT_WRITE} port_e;

  port_e       port_state;
  logic        drive;
  logic [47:0] tx_shift;
  logic [2:0]  tx_left;
  logic        tx_taken;
  logic        room;
  logic        read_allowed;

  // Keep three free entries: rd_n is registered, so one more byte can arrive after we stop.
  assign room         = queue_count <= 4'd5;
  assign read_allowed = !cmd_in_reset && !reply_in_reset;
  assign queue_push   = port_state == PORT_READ && !usb_rd_n && !usb_rxf_n;
  assign tx_taken     = port_state == PORT_WRITE && !usb_wr_n && !usb_txe_n;
  assign reply_ready  = tx_left == 3'd0 && port_state != PORT_WRITE;

  assign usb_data_out = tx_shift[47:40];
  assign usb_data_oe  = drive;
  assign usb_siwu_n   = 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      usb_oe_n   <= 1'b1;
      usb_rd_n   <= 1'b1;
      usb_wr_n   <= 1'b1;
      drive      <= 1'b0;
      tx_shift   <= '0;
      tx_left    <= '0;
    end else begin
      if (reply_valid && reply_ready) begin
        tx_shift <= {SYNC_RESPONSE, reply_data};
        tx_left  <= 3'd6;
      end else if (tx_taken) begin
        tx_shift <= tx_shift << 8;
        tx_left  <= tx_left - 3'd1;
      end

      case (port_state)
        PORT_IDLE:
          if (tx_left != 3'd0 && !usb_txe_n) begin
            port_state <= PORT_WRITE;
            drive      <= 1'b1;
            usb_wr_n   <= 1'b0;
          end else if (!usb_rxf_n && room && read_allowed) begin
            port_state <= PORT_READ;
            usb_oe_n   <= 1'b0;
          end

        // OE# goes low one clock before RD#, and RD# is released as soon as RXF# rises.
        PORT_READ:
          if (usb_rxf_n || !room || !read_allowed || tx_left != 3'd0) begin
            port_state <= PORT_IDLE;
            usb_oe_n   <= 1'b1;
            usb_rd_n   <= 1'b1;
          end else begin
            usb_rd_n <= 1'b0;
          end

        PORT_WRITE:
          if (usb_txe_n || tx_left == 3'(tx_taken)) begin
            port_state <= PORT_IDLE;
            drive      <= 1'b0;
            usb_wr_n   <= 1'b1;
          end

        default: port_state <= PORT_IDLE;
      endcase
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
      if (queue_pop || parse_state == HUNT || parse_state == DELIVER || !read_allowed)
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

  // clock-alive divider for the mem-domain monitor, free running like the clock itself
  /* verilator lint_off PROCASSINIT */  // power-up value, no reset by design
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    divider <= divider + 4'd1;

  assign clk_toggle = divider[3];

endmodule
