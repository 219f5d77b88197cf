`timescale 1ns/1ps

module scan_tb;

  // chain count, cycle count and flop probes, from the chain lists
  `include "scan_chains.svh"

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CYCLES-1:0] in_bits [CHAINS];
  logic [CYCLES-1:0] out_bits [CHAINS];

  // the netlist's top, other inputs tied low
  `include "scan_dut.svh"

  // shift at 10 ns: scan_in changes mid-cycle, scan_out is read just before the next edge
  initial begin
    integer file;
    #5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom_range(1, 0));
        in_bits[chain][cycle] = scan_in[chain];
      end
      #5 clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][cycle] = scan_out[chain];
      end
      #1 clk = 1'b0;
    end
    #5;

    // vectors are written most significant bit first
    file = $fopen(`SCAN_DUMP, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "in %0d %b\n", chain, in_bits[chain]);
      $fwrite(file, "out %0d %b\n", chain, out_bits[chain]);
      $fwrite(file, "flops %0d %b\n", chain, flop_qn[chain]);
    end
    $fclose(file);
    $finish;
  end

endmodule
