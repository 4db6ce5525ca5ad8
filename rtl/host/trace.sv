// Triggered trace of core signals, read out through the register file
//
// While armed, every core clock writes one 256-bit probe sample into a ring of 2,048. A match
// on the low 64 probe bits, a named event or a host command triggers it, and the capture stops
// once the programmed number of samples after the trigger sample has been written. The ring is
// read only while it is not being written, so the host sees a finished record one sample at a
// time through TRACE_INDEX and eight 32-bit data windows.
module trace (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] probe,
  input  logic [7:0]   events,

  // register window 0x0200 to 0x02FF, offsets on reg_addr
  input  logic [7:0]   reg_addr,
  input  logic         reg_write,
  input  logic [31:0]  reg_wdata,
  input  logic         reg_read,
  output logic [31:0]  reg_rdata,
  output logic         reg_mapped,
  output logic         reg_writable
);

  localparam int DEPTH = 2048;
  localparam int AW    = $clog2(DEPTH);

  localparam logic [7:0] A_CONTROL    = 8'h00;
  localparam logic [7:0] A_STATUS     = 8'h01;
  localparam logic [7:0] A_RECORD     = 8'h02;
  localparam logic [7:0] A_POST_COUNT = 8'h03;
  localparam logic [7:0] A_TRIGGER    = 8'h04;
  localparam logic [7:0] A_MASK_LOW   = 8'h08;
  localparam logic [7:0] A_MASK_HIGH  = 8'h09;
  localparam logic [7:0] A_VALUE_LOW  = 8'h0A;
  localparam logic [7:0] A_VALUE_HIGH = 8'h0B;
  localparam logic [7:0] A_INDEX      = 8'h10;
  localparam logic [7:0] A_DATA       = 8'h18;

  localparam logic [AW-1:0] POST_COUNT_RESET = AW'(DEPTH / 2);

  // settings
  logic [AW-1:0] post_count;
  logic          pattern_enable;
  logic [7:0]    event_enable;
  logic [63:0]   mask;
  logic [63:0]   value;
  logic [AW-1:0] index;
  logic          index_write;
  logic          index_advance;

  assign index_write   = reg_write && reg_addr == A_INDEX;
  assign index_advance = reg_read && reg_addr == A_DATA + 8'd7;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      post_count     <= POST_COUNT_RESET;
      pattern_enable <= 1'b0;
      event_enable   <= '0;
      mask           <= '0;
      value          <= '0;
      index          <= '0;
    end else begin
      if (reg_write)
        case (reg_addr)
          A_POST_COUNT: post_count <= reg_wdata[AW-1:0];
          A_TRIGGER:    {event_enable, pattern_enable} <= {reg_wdata[15:8], reg_wdata[0]};
          A_MASK_LOW:   mask[31:0] <= reg_wdata;
          A_MASK_HIGH:  mask[63:32] <= reg_wdata;
          A_VALUE_LOW:  value[31:0] <= reg_wdata;
          A_VALUE_HIGH: value[63:32] <= reg_wdata;
          default: ;
        endcase

      if (index_write)
        index <= reg_wdata[AW-1:0];
      else if (index_advance)
        index <= index + 1'b1;
    end

  // probe and trigger stages
  logic [255:0] probe_stage;
  logic [7:0]   events_stage;
  logic [255:0] sample;
  logic         pattern_hit;
  logic [7:0]   event_hit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      probe_stage  <= '0;
      events_stage <= '0;
      sample       <= '0;
      pattern_hit  <= 1'b0;
      event_hit    <= '0;
    end else begin
      probe_stage  <= probe;
      events_stage <= events;
      sample       <= probe_stage;
      pattern_hit  <= pattern_enable && ((probe_stage[63:0] ^ value) & mask) == '0;
      event_hit    <= events_stage & event_enable;
    end

  // host commands
  logic control_write;
  logic arm;
  logic force_request;
  logic stop;

  assign control_write = reg_write && reg_addr == A_CONTROL;
  assign arm           = control_write && reg_wdata[0];
  assign force_request = control_write && reg_wdata[1];
  assign stop          = control_write && reg_wdata[2];

  // capture
  typedef enum logic [1:0] {IDLE, ARMED, TRIGGERED, DONE} state_e;

  state_e        state;
  logic          capturing;
  logic          trigger;
  logic [AW-1:0] write_addr;
  logic [AW-1:0] capture_post;
  logic [AW-1:0] pre_count;
  logic [AW-1:0] post_left;
  logic          force_pending;
  logic [AW-1:0] trigger_addr;
  logic [AW-1:0] pre_held;
  logic          forced;
  logic          pattern_cause;
  logic [7:0]    event_cause;

  assign capturing = state == ARMED || state == TRIGGERED;
  assign trigger   = state == ARMED && (pattern_hit || event_hit != '0 || force_pending || force_request);

  // The ring keeps DEPTH - 1 - capture_post samples ahead of the trigger sample, so the
  // pre-trigger count saturates at the complement of the post count.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= IDLE;
      write_addr    <= '0;
      capture_post  <= '0;
      pre_count     <= '0;
      post_left     <= '0;
      force_pending <= 1'b0;
      trigger_addr  <= '0;
      pre_held      <= '0;
      forced        <= 1'b0;
      pattern_cause <= 1'b0;
      event_cause   <= '0;
    end else if (stop || arm) begin
      if (stop)
        state <= IDLE;
      else
        state <= ARMED;
      write_addr    <= '0;
      capture_post  <= post_count;
      pre_count     <= '0;
      force_pending <= !stop && force_request;
      trigger_addr  <= '0;
      pre_held      <= '0;
      forced        <= 1'b0;
      pattern_cause <= 1'b0;
      event_cause   <= '0;
    end else
      case (state)
        ARMED: begin
          write_addr <= write_addr + 1'b1;
          if (trigger) begin
            trigger_addr  <= write_addr;
            pre_held      <= pre_count;
            post_left     <= capture_post;
            forced        <= force_pending || force_request;
            pattern_cause <= pattern_hit;
            event_cause   <= event_hit;
            force_pending <= 1'b0;
            if (capture_post == '0)
              state <= DONE;
            else
              state <= TRIGGERED;
          end else if (pre_count != ~capture_post) begin
            pre_count <= pre_count + 1'b1;
          end
        end

        TRIGGERED: begin
          write_addr <= write_addr + 1'b1;
          post_left  <= post_left - 1'b1;
          if (post_left == AW'(1))
            state <= DONE;
        end

        default: ;
      endcase

  // sample ring
  // Reads run whenever the ring is not being written, so the windows follow TRACE_INDEX one
  // clock later and a read never meets a write of the same address.
  logic [255:0] sample_out;

  gen_sram_1r1w #(.WIDTH(256), .DEPTH(DEPTH)) ring (
    .clk     (clk),
    .wr_en   (capturing),
    .wr_addr (write_addr),
    .wr_data (sample),
    .rd_en   (!capturing),
    .rd_addr (index),
    .rd_data (sample_out)
  );

  // register read
  logic            done;
  logic [AW-1:0]   record_first;
  logic [AW:0]     record_count;

  assign done         = state == DONE;
  assign record_first = trigger_addr - pre_held;
  assign record_count = {1'b0, pre_held} + {1'b0, capture_post} + 1'b1;

  always_comb begin
    reg_rdata    = '0;
    reg_mapped   = 1'b1;
    reg_writable = 1'b0;
    case (reg_addr)
      A_CONTROL:    reg_writable = 1'b1;
      A_STATUS:     reg_rdata = {5'd0, trigger_addr, event_cause, 3'd0, pattern_cause, forced, done,
                                 state == TRIGGERED || done, capturing};
      A_RECORD:     reg_rdata = done ? {4'd0, record_count, 5'd0, record_first} : '0;
      A_POST_COUNT: begin reg_rdata = 32'(post_count); reg_writable = 1'b1; end
      A_TRIGGER:    begin reg_rdata = {16'd0, event_enable, 7'd0, pattern_enable}; reg_writable = 1'b1; end
      A_MASK_LOW:   begin reg_rdata = mask[31:0]; reg_writable = 1'b1; end
      A_MASK_HIGH:  begin reg_rdata = mask[63:32]; reg_writable = 1'b1; end
      A_VALUE_LOW:  begin reg_rdata = value[31:0]; reg_writable = 1'b1; end
      A_VALUE_HIGH: begin reg_rdata = value[63:32]; reg_writable = 1'b1; end
      A_INDEX:      begin reg_rdata = 32'(index); reg_writable = 1'b1; end
      A_DATA, A_DATA + 8'd1, A_DATA + 8'd2, A_DATA + 8'd3,
      A_DATA + 8'd4, A_DATA + 8'd5, A_DATA + 8'd6, A_DATA + 8'd7:
                    reg_rdata = sample_out[32 * reg_addr[2:0] +: 32];
      default:      reg_mapped = 1'b0;
    endcase
  end

endmodule
