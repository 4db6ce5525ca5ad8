// Command arbiter of one channel, reads and writes take turns when both wait
module bridge_cmd_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [22:0] write_addr,
  input  logic [9:0]  write_len,
  output logic        write_taken,

  input  logic        read_valid,
  input  logic [22:0] read_addr,
  input  logic [9:0]  read_len,
  output logic        read_taken,

  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [22:0] cmd_addr,
  output logic [9:0]  cmd_len,
  input  logic        cmd_ready
);

  logic free, last_write, read_just_taken;

  // The command is held in a register, so the requesters may change theirs at any time. The
  // reader withdraws a taken read a clock late, so a read is never taken in the clock after
  // a read take.
  assign free        = !cmd_valid || cmd_ready;
  assign write_taken = free && write_valid && (!read_valid || !last_write);
  assign read_taken  = free && read_valid && !read_just_taken && !write_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_just_taken <= 1'b0;
    else
      read_just_taken <= read_taken;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid  <= 1'b0;
      cmd_write  <= 1'b0;
      cmd_addr   <= '0;
      cmd_len    <= '0;
      last_write <= 1'b0;
    end else if (free) begin
      cmd_valid <= write_taken || read_taken;
      if (write_taken || read_taken) begin
        cmd_write  <= write_taken;
        cmd_addr   <= write_taken ? write_addr : read_addr;
        cmd_len    <= write_taken ? write_len : read_len;
        last_write <= write_taken;
      end
    end
  end

endmodule
