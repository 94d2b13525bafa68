// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 4096;
  localparam int WALK = 64;
  localparam real PERIOD = 10.0;

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic       rst_n = 1'b1;
  logic       ahb_hresetn = 1'b1;
  logic       scan_en = 1'b1;
  logic       scan_mode = 1'b1;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  // Remaining ports, held at 0
  `include "lht_ports.svh"

  lht dut (.*);

  // Both clocks at the shift rate, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  int lengths [CHAINS];
  int longest = 0;
  int patterns = 0;
  bit pattern [CHAINS][];
  int errors [CHAINS];
  int arrival [CHAINS];

  // Pick a walking one, then a pseudo-random sequence, a different one for each chain
  function automatic void build_pattern(int chain, int size);
    logic [31:0] state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    pattern[chain] = new[size];
    for (int n = 0; n < size; n++) begin
      if (n < WALK) begin
        pattern[chain][n] = (n == 8 + chain);
      end else begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][n] = state[0];
      end
    end
  endfunction

  initial begin
    int cycles;
    bit expected;
    bit inverted;
    int failed;

    // Read the expected chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $error("scan shift: no +length%0d given", chain);
        $finish;
      end
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $error("scan shift: chain %0d has an unusable length %0d", chain, lengths[chain]);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    patterns = WALK + longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      build_pattern(chain, patterns);
      errors[chain] = 0;
      arrival[chain] = -1;
      $display("scan shift: chain %0d, %0d flops expected", chain, lengths[chain]);
    end
    cycles = patterns + longest;
    failed = 0;
    $display("scan shift: %0d bits a chain, %0d cycles at %0.1f ns", patterns, cycles, PERIOD);

    // Drive on the falling edge and strobe just before the rising edge
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = n < patterns ? pattern[chain][n] : 1'b0;
      end
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        inverted = lengths[chain] % 2;
        if (arrival[chain] < 0 && n < WALK + lengths[chain] && scan_out[chain] === (1'b1 ^ inverted)) begin
          arrival[chain] = n - (8 + chain);
        end
        if (n >= lengths[chain] && n - lengths[chain] < patterns) begin
          expected = pattern[chain][n - lengths[chain]] ^ inverted;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, n, scan_out[chain], expected);
            end
          end
        end
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && arrival[chain] == lengths[chain]) begin
        $display("scan shift: chain %0d passes, the walking one arrived after %0d cycles, %s", chain,
                 arrival[chain], lengths[chain] % 2 ? "inverted" : "true");
      end else begin
        failed++;
        if (arrival[chain] < 0) begin
          $display("scan shift: chain %0d fails, the walking one never arrived, %0d wrong bits", chain, errors[chain]);
        end else begin
          $display("scan shift: chain %0d fails, the walking one arrived after %0d cycles, not %0d, %0d wrong bits",
                   chain, arrival[chain], lengths[chain], errors[chain]);
        end
      end
    end
    if (failed > 0) begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
