// Reads every word of both ROMs on both ports of the synthesized pair and compares it with the file
`timescale 1ns/1ps
module rom_check_tb;

  logic        clk = 1'b0;
  logic        en = 1'b0;
  logic [9:0]  log_a_addr = '0, log_b_addr = '0, fit_a_addr = '0, fit_b_addr = '0;
  logic [11:0] log_a_data, log_b_data;
  logic [26:0] fit_a_data, fit_b_data;

  logic [11:0] log_words [1024];
  logic [26:0] fit_words [972];

  always #5 clk = !clk;

  rom_pair_netlist dut (.*);

  initial begin
    int errors = 0;
    int reads = 0;
    $readmemh("rtl/core/width_log.mem", log_words);
    $readmemh("rtl/core/width_fit.mem", fit_words);

    // port B runs one word behind port A, so the two ports never read the same word together
    for (int i = 0; i <= 1024; i++) begin
      @(negedge clk);
      en         = 1'b1;
      log_a_addr = 10'(i);
      log_b_addr = 10'(i + 1023);
      fit_a_addr = 10'(i % 972);
      fit_b_addr = 10'((i + 971) % 972);
      @(posedge clk);
      #1;
      if (log_a_data !== log_words[log_a_addr] || log_b_data !== log_words[log_b_addr]
          || fit_a_data !== fit_words[fit_a_addr] || fit_b_data !== fit_words[fit_b_addr]) begin
        errors++;
        if (errors <= 5)
          $display("log %0d: %h %h, %0d: %h %h; fit %0d: %h %h, %0d: %h %h", log_a_addr, log_a_data,
                   log_words[log_a_addr], log_b_addr, log_b_data, log_words[log_b_addr], fit_a_addr,
                   fit_a_data, fit_words[fit_a_addr], fit_b_addr, fit_b_data, fit_words[fit_b_addr]);
      end
      reads += 4;
    end

    if (errors == 0) $display("PASS rom_check: %0d reads equal to the files", reads);
    else $display("FAIL rom_check: %0d of %0d read clocks differ from the files", errors, reads / 4);
    $finish;
  end

endmodule
