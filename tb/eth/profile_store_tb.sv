// gen_sram_dc_registered at the profile buffer's geometry and at the x18 and x9 block widths
`timescale 1ns / 1ps
module profile_store_tb;

  logic wr_clk = 0, rd_clk = 0;
  always #9.09 wr_clk = ~wr_clk;
  always #4 rd_clk = ~rd_clk;

  int errors = 0;
  int pass = 0;
  logic writing = 0, reading = 0;

  function automatic logic [63:0] word_of(int address, int pass_number, int width);
    logic [63:0] h;
    h = 64'(address) * 64'h9E3779B97F4A7C15 + 64'(pass_number + 1) * 64'hC2B2AE3D27D4EB4F;
    h = h ^ (h >> 29);
    return h & ((64'd1 << width) - 1);
  endfunction

  // One instance per geometry. Writes sweep every address, and reads pick random addresses
  // on random clocks. The reference follows the cell contract: the word read with rd_en
  // appears two clocks later and holds until the next read has passed through.
  for (genvar g = 0; g < 3; g++) begin : geometry
    localparam int WIDTH = g == 0 ? 64 : g == 1 ? 36 : 20;
    localparam int DEPTH = g == 0 ? 4096 : g == 1 ? 1024 : 2048;
    localparam int AW    = $clog2(DEPTH);

    logic             wr_en = 0, rd_en = 0;
    logic [AW-1:0]    wr_addr = '0, rd_addr = '0;
    logic [WIDTH-1:0] wr_data = '0, rd_data;
    logic [WIDTH-1:0] expected_array, expected_data;
    logic             array_known = 0, data_known = 0;
    int               reads = 0;

    gen_sram_dc_registered #(.WIDTH(WIDTH), .DEPTH(DEPTH)) store (.*);

    // write sweep
    logic [AW-1:0] next_address;
    assign next_address = wr_en ? wr_addr + 1'b1 : '0;

    always @(posedge wr_clk)
      if (writing) begin
        wr_en   <= 1;
        wr_addr <= next_address;
        wr_data <= WIDTH'(word_of(int'(next_address), pass, WIDTH));
      end else
        wr_en <= 0;

    // random reads and reference
    always @(posedge rd_clk) begin
      rd_en   <= reading && ($urandom_range(0, 2) != 0);
      rd_addr <= AW'($urandom_range(0, DEPTH - 1));
      if (rd_en) begin
        expected_array <= WIDTH'(word_of(int'(rd_addr), pass, WIDTH));
        array_known    <= 1;
        reads++;
      end
      expected_data <= expected_array;
      data_known    <= array_known;
    end

    always @(negedge rd_clk)
      if (data_known && rd_data !== expected_data) begin
        if (errors < 10)
          $display("width %0d depth %0d: read %h expected %h", WIDTH, DEPTH, rd_data, expected_data);
        errors++;
      end
  end

  initial begin
    for (pass = 0; pass < 2; pass++) begin
      @(posedge wr_clk);
      writing = 1;
      repeat (4097) @(posedge wr_clk);
      writing = 0;
      repeat (4) @(posedge wr_clk);
      reading = 1;
      repeat (3000) @(posedge rd_clk);
      reading = 0;
      repeat (4) @(posedge rd_clk);
    end

    if (geometry[0].reads < 3000 || geometry[1].reads < 3000 || geometry[2].reads < 3000) begin
      $display("too few reads: %0d %0d %0d", geometry[0].reads, geometry[1].reads, geometry[2].reads);
      errors++;
    end
    if (errors == 0) $display("PASS profile_store_tb");
    else $display("FAIL profile_store_tb: %0d errors", errors);
    $finish;
  end

endmodule
