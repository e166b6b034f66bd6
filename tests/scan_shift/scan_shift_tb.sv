// Scan shift through every chain of a netlist
module scan_shift_tb;
  import scan_chain_table::*;

  localparam int CHECKED_BITS = 64;
  localparam int REPORTED_MISMATCHES = 4;
  localparam realtime SCAN_HALF_PERIOD = 5ns;

  logic                 scan_clk = 1'b0;
  logic                 functional_clk = 1'b0;
  logic [PORT_BITS-1:0] scan_in = '0;
  logic [PORT_BITS-1:0] scan_out;

  always #(SCAN_HALF_PERIOD) scan_clk = !scan_clk;

  // The functional clocks keep running at an unrelated period, so any of
  // them that leaks past its scan clock mux shows up as wrong data
  always #(FUNCTIONAL_HALF_PERIOD) functional_clk = !functional_clk;

  scan_harness u_harness (
    .scan_clk       (scan_clk),
    .functional_clk (functional_clk),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bit n of a chain's pattern, hashed from both numbers, so that a chain of
  // another length or another chain's bits cannot match it
  function automatic logic pattern(int chain, int n);
    logic [31:0] mixed;
    mixed = 32'(n) * 32'h9E3779B1 + 32'(chain) * 32'h85EBCA77 + 32'd1;
    mixed ^= mixed >> 16;
    mixed *= 32'h7FEB352D;
    mixed ^= mixed >> 15;
    mixed *= 32'h846CA68B;
    mixed ^= mixed >> 16;
    return mixed[0];
  endfunction

  int longest;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;
  logic expected;

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      checked[chain] = 0;
      mismatches[chain] = 0;
      scan_in[IN_BIT[chain]] = pattern(chain, 0);
    end

    // Shift, comparing before each rising edge
    for (int shift = 1; shift <= longest + CHECKED_BITS; shift++) begin
      @(negedge scan_clk);
      foreach (LENGTH[chain]) begin
        if (shift >= LENGTH[chain] && checked[chain] < CHECKED_BITS) begin
          expected = pattern(chain, shift - LENGTH[chain]) ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[OUT_BIT[chain]] !== expected) begin
            if (mismatches[chain] < REPORTED_MISMATCHES) begin
              $display("chain %0d: scan_out[%0d] is %b after %0d shifts, %b expected",
                       chain, OUT_BIT[chain], scan_out[OUT_BIT[chain]], shift, expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[IN_BIT[chain]] = pattern(chain, shift);
      end
    end

    // Results
    failed_chains = 0;
    foreach (LENGTH[chain]) begin
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %s, %0d of %0d bits wrong",
               chain, IN_BIT[chain], OUT_BIT[chain], LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true", mismatches[chain], checked[chain]);
      if (mismatches[chain] != 0) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
