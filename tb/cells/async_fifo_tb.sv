// Async FIFO: order, full/empty, rate, and each side reset alone in mid-traffic
module async_fifo_tb #(
  parameter bit REGISTERED_READ = 1'b0
);

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst_n = 0, rd_rst_n = 0;
  logic wr_valid, wr_ready, wr_in_reset;
  logic rd_valid, rd_ready, rd_in_reset;
  logic [31:0] wr_data, rd_data;
  logic [4:0] rd_level;

  always #3.7 wr_clk = ~wr_clk;
  always #5.1 rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(4), .REGISTERED_READ(REGISTERED_READ)) dut (.*);

  // write side: a sequence that restarts with an epoch tag after each reset
  logic [15:0] wr_epoch = 0, wr_count = 0;
  logic [15:0] rd_epoch_seen = 0, rd_expect = 0;
  int errors = 0, received = 0;

  assign wr_data = {wr_epoch, wr_count};

  // occupancy as the testbench counts it, and holds for a quiet check of rd_level
  int pushed = 0, popped = 0, level_errors = 0;
  bit writer_hold = 0, reader_hold = 0, full_rate = 0;

  always @(posedge wr_clk)
    if (wr_in_reset) pushed = 0;
    else if (wr_valid && wr_ready) pushed++;

  always @(posedge rd_clk)
    if (rd_in_reset) popped = 0;
    else if (rd_valid && rd_ready) popped++;

  // rd_level counts the writes that have crossed the two-flop pointer synchronizer, less the
  // words taken, so it includes the word in flight from the memory and the output queue
  int pushed_seen [2];
  always @(posedge rd_clk) begin
    pushed_seen[1] <= pushed_seen[0];
    pushed_seen[0] <= pushed;
  end

  int settled = 0;
  always @(negedge rd_clk) begin
    settled = (wr_in_reset || rd_in_reset) ? 0 : settled + 1;
    if (settled > 8 && int'(rd_level) != pushed_seen[1] - popped) begin
      if (level_errors < 5)
        $display("rd_level %0d, expected %0d (occupancy %0d)", rd_level, pushed_seen[1] - popped, pushed - popped);
      level_errors++;
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_valid <= !writer_hold && (full_rate || $urandom_range(0, 3) != 0);
    if (wr_valid && wr_ready)
      wr_count <= wr_count + 1;
    if (wr_in_reset) begin
      wr_count <= 0;
      if (!$past(wr_in_reset)) wr_epoch <= wr_epoch + 1;
    end
  end

  // read side: data of one epoch must arrive in order with no gap and no stale entry
  always_ff @(posedge rd_clk) begin
    rd_ready <= !reader_hold && (full_rate || $urandom_range(0, 2) != 0);
    if (rd_valid && rd_ready) begin
      received++;
      if (rd_data[31:16] != rd_epoch_seen) begin
        if (rd_data[31:16] < rd_epoch_seen || rd_data[15:0] != 0) begin
          $display("epoch jump to %h with count %0d", rd_data[31:16], rd_data[15:0]);
          errors++;
        end
        rd_epoch_seen <= rd_data[31:16];
        rd_expect <= rd_data[15:0] + 1;
      end else begin
        if (rd_data[15:0] != rd_expect) begin
          $display("order error: got %0d expected %0d", rd_data[15:0], rd_expect);
          errors++;
        end
        rd_expect <= rd_data[15:0] + 1;
      end
    end
  end

  int transfers_in_reset = 0, rate_errors = 0, rate_start = 0;
  always @(posedge wr_clk) if (wr_valid && wr_ready && wr_in_reset) transfers_in_reset++;
  always @(posedge rd_clk) if (rd_valid && rd_ready && rd_in_reset) transfers_in_reset++;

  initial begin
    repeat (5) @(posedge rd_clk);
    wr_rst_n = 1; rd_rst_n = 1;
    repeat (2000) @(posedge rd_clk);

    // both sides quiet: rd_level must equal the occupancy
    writer_hold = 1; reader_hold = 1;
    repeat (20) @(posedge rd_clk);
    @(negedge rd_clk);
    if (int'(rd_level) != pushed - popped) begin
      $display("quiet rd_level %0d, occupancy %0d", rd_level, pushed - popped);
      level_errors++;
    end
    writer_hold = 0; reader_hold = 0;
    repeat (500) @(posedge rd_clk);

    // both sides always willing: the write clock is the faster, so a word must leave at
    // every read clock once the queue has filled
    full_rate = 1;
    repeat (100) @(posedge rd_clk);
    rate_start = popped;
    repeat (200) @(posedge rd_clk);
    if (popped - rate_start < 198) begin
      $display("rate: %0d words in 200 read clocks", popped - rate_start);
      rate_errors++;
    end
    full_rate = 0;
    repeat (100) @(posedge rd_clk);

    // write side alone, then read side alone, then both, then a one-cycle pulse
    @(posedge wr_clk); wr_rst_n = 0; repeat (3) @(posedge wr_clk); wr_rst_n = 1;
    repeat (500) @(posedge rd_clk);
    @(posedge rd_clk); rd_rst_n = 0; repeat (7) @(posedge rd_clk); rd_rst_n = 1;
    repeat (500) @(posedge rd_clk);
    #1 wr_rst_n = 0; rd_rst_n = 0; #40 wr_rst_n = 1; rd_rst_n = 1;
    repeat (500) @(posedge rd_clk);
    @(negedge wr_clk); wr_rst_n = 0; @(negedge wr_clk); wr_rst_n = 1;
    repeat (2000) @(posedge rd_clk);

    if (received < 2000) begin
      $display("FAIL async_fifo_tb: only %0d words received", received);
      $fatal(1);
    end
    if (errors != 0 || transfers_in_reset != 0 || level_errors != 0 || rate_errors != 0) begin
      $display("FAIL async_fifo_tb: %0d order errors, %0d transfers in reset, %0d level errors, %0d rate errors",
               errors, transfers_in_reset, level_errors, rate_errors);
      $fatal(1);
    end
    if (REGISTERED_READ) $display("PASS async_fifo_tb (%0d words, registered read)", received);
    else                 $display("PASS async_fifo_tb (%0d words)", received);
    $finish;
  end

endmodule
