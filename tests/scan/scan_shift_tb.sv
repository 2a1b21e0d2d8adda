// Scan shift testbench

`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT age_channel
`endif

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Margin = 64;
  localparam realtime Period = 5.0ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  int length [Chains];
  bit invert [Chains];
  int longest = 0;
  int errors = 0;
  int checked = 0;
  int cycle = 0;

  // Driven bits, one row a cycle
  bit history [Chains][$];

  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(Period / 2) clk = ~clk;

  // Read each chain's length and polarity
  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain])) begin
        $fatal(1, "scan: no length or polarity given for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      $display("scan: chain %0d expects %0d flops, %0s", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting");
    end
  end

  // Read scan_out, then drive the next bit, on the falling edge
  task automatic shift(input logic [Chains-1:0] bits);
    @(negedge clk);
    for (int chain = 0; chain < Chains; chain++) begin
      int age = history[chain].size() - length[chain];
      if (age >= 0) begin
        logic expected = history[chain][age] ^ invert[chain];
        checked++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20) begin
            $error("scan: chain %0d cycle %0d: scan_out %b, expected %b (bit driven %0d cycles earlier)",
                   chain, cycle, scan_out[chain], expected, length[chain]);
          end
        end
      end
      history[chain].push_back(bits[chain]);
    end
    scan_in = bits;
    cycle++;
  endtask

  initial begin
    #1ps;

    // Flush with zeros, then walk a single one through
    $display("scan: walking one through %0d + %0d cycles", longest, Margin);
    repeat (longest + Margin) shift('0);
    shift('1);
    repeat (longest + Margin) shift('0);

    // Alternate ones and zeros, the chains out of phase
    $display("scan: alternating pattern through %0d + %0d cycles", longest, Margin);
    for (int step = 0; step < longest + Margin; step++) begin
      shift(step[0] ? 8'b1010_1010 : 8'b0101_0101);
    end
    shift('0);

    $display("scan: %0d cycles, %0d bits compared, %0d mismatches", cycle, checked, errors);
    if (errors != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "scan: %0d mismatches", errors);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
