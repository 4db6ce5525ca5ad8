// peak_width against the model vectors, back to back and with gaps in en and in_valid
`timescale 1ns/1ps
module peak_width_tb;

  parameter int ROWS = 128;

  localparam int MAX_VECTORS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // The lane's gate drives the unit, so the ASIC cells see a gated clock and the
  // FPGA cells a clock enable.
  logic gate_enable = 1'b0;
  logic gated_clk;
  logic gated_en;

  gen_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk),
    .gated_en    (gated_en)
  );

  logic               in_valid = 1'b0;
  logic [6:0]         row = '0;
  logic [15:0]        strength = '0;
  logic signed [17:0] rn = '0;
  logic signed [17:0] pn = '0;
  logic signed [17:0] above_lam = '0;
  logic signed [17:0] below_lam = '0;
  logic [15:0]        ny_abs = '0;
  logic               sat = 1'b0;
  logic               widths_on = 1'b0;
  logic               out_valid;
  logic [7:0]         width;

  peak_width #(.ROWS(ROWS)) u_dut (
    .clk       (gated_clk),
    .en        (gated_en),
    .rst_n,
    .in_valid,
    .row,
    .strength,
    .rn,
    .pn,
    .above_lam,
    .below_lam,
    .ny_abs,
    .sat,
    .widths_on,
    .out_valid,
    .width
  );

  // vectors
  typedef struct packed {
    logic [7:0]  tag;
    logic [6:0]  row;
    logic [15:0] strength;
    logic [17:0] rn;
    logic [17:0] pn;
    logic [17:0] above_lam;
    logic [17:0] below_lam;
    logic [15:0] ny_abs;
    logic        sat;
    logic        widths_on;
    logic [7:0]  width;
  } vector_t;

  vector_t vectors [MAX_VECTORS];
  int      vector_count = 0;
  string   labels [int];
  string   test_name = "peak_width";

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic load_vectors(string path);
    int    fd = $fopen(path, "r");
    string line;
    int    fields [11];
    int    tag;
    string label;
    if (fd == 0)
      $fatal(1, "FAIL %s: cannot open %s", test_name, path);
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2)
        continue;
      if (line.substr(0, 1) == "//") begin
        if (line.len() > 12 && line.substr(0, 6) == "// tag ") begin
          void'($sscanf(line.substr(7, 8), "%h", tag));
          labels[tag] = line.substr(11, line.len() - 2);
        end
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3],
                  fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10]) != 11)
        $fatal(1, "FAIL %s: unparsed line in %s: %s", test_name, path, line);
      if (vector_count == MAX_VECTORS)
        $fatal(1, "FAIL %s: more than %0d vectors in %s", test_name, MAX_VECTORS, path);
      vectors[vector_count] = '{tag: 8'(fields[0]), row: 7'(fields[1]), strength: 16'(fields[2]),
                                rn: 18'(fields[3]), pn: 18'(fields[4]), above_lam: 18'(fields[5]),
                                below_lam: 18'(fields[6]), ny_abs: 16'(fields[7]), sat: fields[8][0],
                                widths_on: fields[9][0], width: 8'(fields[10])};
      vector_count++;
    end
    $fclose(fd);
    if (vector_count == 0)
      $fatal(1, "FAIL %s: no vectors in %s", test_name, path);
  endtask

  function automatic string describe(int index);
    vector_t v = vectors[index];
    string label = labels.exists(int'(v.tag)) ? labels[int'(v.tag)] : "?";
    return $sformatf("vector %0d (tag %02h, %s): row %0d strength %0d rn %0d pn %0d above %0d below %0d |ny| %0d sat %0d widths_on %0d",
                     index, v.tag, label, v.row, v.strength, $signed(v.rn), $signed(v.pn),
                     $signed(v.above_lam), $signed(v.below_lam), v.ny_abs, v.sat, v.widths_on);
  endfunction

  // driver
  int next_vector = 0;
  int enable_percent = 100;
  int valid_percent = 100;
  bit driving = 1'b0;

  function automatic bit chance(int percent);
    return int'($urandom_range(0, 99)) < percent;
  endfunction

  // Inputs change one unit after the rising edge, so the latch of the ASIC gate
  // never races them.
  task automatic present();
    bit take;
    gate_enable = chance(enable_percent);
    take = driving && next_vector < vector_count && chance(valid_percent);
    if (take && gate_enable) begin
      in_valid  = 1'b1;
      row       = vectors[next_vector].row;
      strength  = vectors[next_vector].strength;
      rn        = vectors[next_vector].rn;
      pn        = vectors[next_vector].pn;
      above_lam = vectors[next_vector].above_lam;
      below_lam = vectors[next_vector].below_lam;
      ny_abs    = vectors[next_vector].ny_abs;
      sat       = vectors[next_vector].sat;
      widths_on = vectors[next_vector].widths_on;
    end else begin
      // disabled clocks carry noise, in_valid included
      in_valid  = gate_enable ? 1'b0 : 1'($urandom);
      row       = 7'($urandom);
      strength  = 16'($urandom);
      rn        = 18'($urandom);
      pn        = 18'($urandom);
      above_lam = 18'($urandom);
      below_lam = 18'($urandom);
      ny_abs    = 16'($urandom);
      sat       = 1'($urandom);
      widths_on = 1'($urandom);
    end
  endtask

  // checker, sampled on the falling edge ahead of each enabled rising edge
  int     latency;
  longint enabled_edges = 0;
  int     issued_vector [$];
  longint issued_edge [$];
  int     checked = 0;

  always @(negedge clk)
    if (rst_n && gate_enable) begin
      automatic bit due = issued_edge.size() != 0 && issued_edge[0] + latency == enabled_edges;
      if (out_valid !== due) begin
        if (due)
          fail($sformatf("no out_valid for %s", describe(issued_vector[0])));
        else
          fail($sformatf("out_valid %b with nothing due at enabled clock %0d", out_valid, enabled_edges));
      end
      if (due) begin
        automatic int index = issued_vector.pop_front();
        void'(issued_edge.pop_front());
        if (width !== vectors[index].width)
          fail($sformatf("%s: width %0d, expected %0d", describe(index), width, vectors[index].width));
        checked++;
      end
      if (in_valid && driving) begin
        issued_vector.push_back(next_vector);
        issued_edge.push_back(enabled_edges);
        next_vector++;
      end
      enabled_edges++;
    end

  task automatic run_pass(int enables, int valids, int reset_at);
    next_vector = 0;
    enable_percent = enables;
    valid_percent = valids;
    driving = 1'b1;
    while (next_vector < vector_count) begin
      @(posedge clk) #1;
      if (reset_at >= 0 && next_vector >= reset_at) begin
        reset_at = -1;
        rst_n = 1'b0;
        gate_enable = 1'b0;
        in_valid = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        // in-flight vectors are lost with the reset and sent again
        if (issued_vector.size() != 0)
          next_vector = issued_vector[0];
        issued_vector.delete();
        issued_edge.delete();
        rst_n = 1'b1;
        @(posedge clk) #1;
      end
      present();
    end
    driving = 1'b0;
    enable_percent = 100;
    repeat (latency + 4) begin
      @(posedge clk) #1;
      present();
    end
    if (issued_vector.size() != 0)
      fail($sformatf("%0d outputs missing after the pass", issued_vector.size()));
  endtask

  initial begin
    string path;
    int    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/width_unit/vectors.hex";
    test_name = $sformatf("peak_width ROWS %0d %s", ROWS, path);
    load_vectors(path);

    latency = u_dut.LATENCY;
    if (latency < 1 || latency > 20)
      $fatal(1, "FAIL %s: LATENCY %0d outside 1 to 20", test_name, latency);

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // one a clock, then gaps in en and in_valid, then gaps with a reset part-way
    run_pass(100, 100, -1);
    run_pass(70, 60, -1);
    run_pass(80, 80, vector_count / 2);

    $display("%0d vectors, %0d outputs checked, LATENCY %0d", vector_count, checked, latency);
    if (checked < 3 * vector_count)
      fail($sformatf("%0d outputs checked for %0d vectors in three passes", checked, vector_count));
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL %s: time-out", test_name);
    $fatal(1);
  end

endmodule
