// bridge_credit_buffer unit testbench, one scenario per run (+TEST=<name>)
module tb_credit_buffer #(
  parameter int DEPTH = 4
);

  localparam int WIDTH = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  string test_name;
  int    errors = 0;

  task automatic fail(input string message);
    if (errors < 20)
      $display("error at %0t: %s", $time, message);
    errors++;
  endtask

  // dut
  logic             in_valid = 1'b0;
  logic [WIDTH-1:0] in_data = '0;
  logic             in_ready;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  logic             out_ready = 1'b0;
  logic             out_full;

  bridge_credit_buffer #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (.*);

  // scoreboard
  typedef struct {
    logic [WIDTH-1:0] data;
    longint           cycle;
  } word_t;

  word_t            expected [$];
  logic [WIDTH-1:0] offer;
  longint           cycle = 0;
  longint           accepted = 0;
  longint           popped = 0;
  int               resets = 0;
  bit               held = 1'b0;
  logic [WIDTH-1:0] held_data;

  // One clock, entered and left at posedge + 1. Inputs are driven after the edge, then in_valid,
  // in_data and out_ready are flipped and restored mid-clock, so any combinational path from them
  // to in_ready, out_valid or out_data shows up as a change between edges.
  task automatic clock(input bit valid, input bit ready);
    bit               ready_seen, valid_seen;
    logic [WIDTH-1:0] data_seen;

    // state after the edge
    if (out_full != (int'(dut.count) == DEPTH))
      fail($sformatf("out_full %0d with %0d words in the receive queue", out_full, dut.count));
    if (held && !(out_valid && out_data == held_data))
      fail("head word not held while out_ready was low");
    if (out_valid) begin
      if (expected.size() == 0)
        fail($sformatf("out_valid with nothing expected, out_data %h", out_data));
      else begin
        if (out_data != expected[0].data)
          fail($sformatf("out_data %h, expected %h", out_data, expected[0].data));
        if (cycle < expected[0].cycle + 2)
          fail($sformatf("word %h visible %0d clocks after it was accepted",
                         out_data, cycle - expected[0].cycle));
      end
    end

    // drive
    in_valid  = valid;
    in_data   = valid ? offer : $urandom();
    out_ready = ready;
    ready_seen = in_ready;
    valid_seen = out_valid;
    data_seen  = out_data;

    // wiggle the inputs
    #1;
    in_valid  = !valid;
    in_data   = ~in_data;
    out_ready = !ready;
    #1;
    if (in_ready != ready_seen) fail("in_ready follows in_valid or out_ready within the clock");
    if (out_valid != valid_seen) fail("out_valid follows in_valid or out_ready within the clock");
    if (out_valid && out_data != data_seen) fail("out_data changes within the clock");
    in_valid  = valid;
    in_data   = ~in_data;
    out_ready = ready;
    #6;
    if (in_ready != ready_seen || out_valid != valid_seen)
      fail("in_ready or out_valid changes between edges");

    // transfers at the coming edge
    if (in_valid && in_ready) begin
      expected.push_back('{data: in_data, cycle: cycle});
      accepted++;
      offer = $urandom();
    end
    if (out_valid && out_ready && expected.size() != 0) begin
      void'(expected.pop_front());
      popped++;
    end
    held = out_valid && !out_ready;
    held_data = out_data;

    @(posedge clk);
    cycle++;
    #1;
  endtask

  task automatic check_reset_state(input string when);
    if (out_valid) fail({"out_valid high ", when});
    if (!in_ready) fail({"in_ready low ", when});
  endtask

  // empty the buffer and check that nothing else comes out
  task automatic drain();
    int clocks = 0;
    while (expected.size() != 0 && clocks < 100) begin
      clock(1'b0, 1'b1);
      clocks++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d words never came out", expected.size()));
    repeat (20) clock(1'b0, 1'b1);
    if (!in_ready) fail("in_ready low with the buffer empty");
  endtask

  // in_valid and out_ready held high, the output must deliver a word in every clock
  task automatic run_full_rate();
    int     words = 2000;
    longint first = -1;
    int     gaps = 0;
    while (popped < words && cycle < 10 * words) begin
      if (out_valid && first < 0)
        first = cycle;
      if (first >= 0 && !out_valid)
        gaps++;
      clock(accepted < words, 1'b1);
    end
    if (first < 0 || first > 10)
      fail($sformatf("first word out in clock %0d", first));
    if (gaps != 0)
      fail($sformatf("%0d clocks without out_valid during full-rate traffic", gaps));
    if (popped != words)
      fail($sformatf("%0d of %0d words delivered", popped, words));
    else if (cycle - first != words)
      fail($sformatf("%0d words took %0d clocks", words, cycle - first));
  endtask

  // random in_valid and out_ready, each pair of rates for its own batch of words
  task automatic run_random();
    int     rates [4] = '{10, 50, 90, 100};
    longint target;
    foreach (rates[i])
      foreach (rates[j]) begin
        target = accepted + 1500;
        while (accepted < target)
          clock($urandom_range(99) < rates[i], $urandom_range(99) < rates[j]);
      end
  endtask

  // stall with in_valid held high, exactly DEPTH words must be in the buffer at the end
  task automatic stall(input int clocks);
    longint start = accepted;
    repeat (clocks) clock(1'b1, 1'b0);
    if (expected.size() != DEPTH)
      fail($sformatf("%0d words taken in with the output stalled, credit limit is %0d",
                     expected.size(), DEPTH));
    if (in_ready) fail("in_ready high with every credit spent");
    $display("stall of %0d clocks: %0d words accepted, %0d held", clocks,
             accepted - start, expected.size());
  endtask

  task automatic run_back_pressure();
    // fill from empty
    stall(40);

    // a pop in clock t gives back one credit, usable in clock t+2
    repeat (2 * DEPTH) begin
      clock(1'b1, 1'b1);
      if (in_ready) fail("in_ready high one clock after a pop");
      clock(1'b1, 1'b0);
      if (!in_ready) fail("in_ready low two clocks after a pop");
      stall(30);
    end

    // full-rate run, then long stalls with short bursts of pops
    repeat (200) clock(1'b1, 1'b1);
    repeat (30) begin
      stall($urandom_range(20, 80));
      repeat ($urandom_range(1, 10)) clock($urandom_range(1), 1'b1);
    end

    // stalls with a random producer
    repeat (30) begin
      repeat ($urandom_range(20, 80)) clock($urandom_range(1), 1'b0);
      repeat ($urandom_range(1, 10)) clock($urandom_range(1), 1'b1);
    end
  endtask

  // asynchronous reset in the middle of a clock, entered and left at posedge + 1
  task automatic mid_reset();
    in_valid  = 1'b1;
    out_ready = $urandom_range(1);
    repeat ($urandom_range(1, 7)) #1;
    rst_n = 1'b0;
    #1;
    check_reset_state("as reset is asserted");
    expected.delete();
    held = 1'b0;
    in_valid = 1'b0;
    repeat (3) begin
      @(posedge clk);
      cycle++;
      #1;
      check_reset_state("during reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    cycle++;
    #1;
    check_reset_state("after reset");
    resets++;
  endtask

  task automatic run_reset_mid();
    repeat (20) begin
      if ($urandom_range(3) == 0)
        stall(30);
      repeat ($urandom_range(20, 400))
        clock($urandom_range(99) < 70, $urandom_range(99) < 70);
      mid_reset();
    end
    repeat (2000) clock($urandom_range(99) < 70, $urandom_range(99) < 70);
  endtask

  initial begin
    if (!$value$plusargs("TEST=%s", test_name))
      test_name = "random";
    offer = $urandom();
    repeat (3) @(posedge clk);
    #1;
    check_reset_state("in reset");
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check_reset_state("after reset");

    case (test_name)
      "full_rate":     run_full_rate();
      "random":        run_random();
      "back_pressure": run_back_pressure();
      "reset_mid":     run_reset_mid();
      default:         fail({"unknown test ", test_name});
    endcase

    drain();
    $display("%0d words accepted, %0d delivered, %0d resets, %0d clocks",
             accepted, popped, resets, cycle);
    if (errors == 0)
      $display("PASS tb_credit_buffer_%s", test_name);
    else
      $display("FAIL tb_credit_buffer_%s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_credit_buffer_%s: time-out", test_name);
    $fatal(1);
  end

endmodule
