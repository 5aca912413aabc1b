`timescale 1ns/1ps

module scan_bench;

  logic clock = 1'b0;
  logic scan_en = 1'b1;

  // chain count, cycles, period and the design, written by flow/scan_sim.py
  `include "scan_dut.svh"

  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  string pattern_file;
  string trace_file;
  integer trace;

  // scan_out is sampled before each rising edge, so a chain of N flops returns cycle t's bit in cycle t + N
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_bench needs +pattern= and +trace=");
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF);
      $fdisplay(trace, "%b", scan_out);
      clock = 1'b1;
      #(HALF);
      clock = 1'b0;
    end

    $fclose(trace);
    $finish;
  end

endmodule
