module scan_flush #(
  parameter int CHAINS = 4,
  parameter int EXTRA = 256
) (
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int length [CHAINS];
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  bit [31:0] lfsr [CHAINS];
  int cycles;
  int failures;

  initial begin
    scan_in = '0;
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $fatal(1, "no +length%0d given", c);
      end
      cycles = (length[c] > cycles) ? length[c] : cycles;
      lfsr[c] = 32'h1 + 32'h9e3779b9 * (c + 1);
      checked[c] = 0;
      wrong[c] = 0;
      unknown[c] = 0;
    end
    cycles += EXTRA;

    // Inputs change and outputs are read 1 ns after the falling edge, when the lockup latch at the
    // chain's end is open and stable. Each scan flop inverts, so an odd chain returns the complement.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #1ns;
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          checked[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end else if (scan_out[c] != (sent[c][cycle - length[c]] ^ length[c][0])) begin
            wrong[c]++;
          end
        end
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[c].push_back(lfsr[c][0]);
        scan_in[c] = lfsr[c][0];
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d length %0d checked %0d wrong %0d unknown %0d", c, length[c], checked[c], wrong[c], unknown[c]);
      if (wrong[c] != 0 || unknown[c] != 0 || checked[c] == 0) begin
        $error("chain %0d does not shift its %0d flops", c, length[c]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan flush PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
