module scan_shift_tb;

  // chain lengths and parities, traced from the netlist
  import scan_chains::*;

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_BITS = 256;

  logic        core_clk;
  logic        apb_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  /* verilator lint_off PINCONNECTEMPTY */
  sed dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .apb_clk    (apb_clk),
    .apb_rst_n  (1'b1),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   (12'h0),
    .apb_wdata  (32'h0),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr (),
    .llr_valid  (1'b0),
    .llr_ready  (),
    .llr_data   (48'h0),
    .llr_tag    (8'h0),
    .llr_last   (1'b0),
    .ext_valid  (),
    .ext_ready  (1'b0),
    .ext_data   (),
    .ext_tag    (),
    .ext_index  (),
    .ext_last   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // both clocks at 100 MHz, rising in the middle of each period
  initial begin
    core_clk = 1'b0;
    apb_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      core_clk = ~core_clk;
      apb_clk = ~apb_clk;
    end
  end

  int longest;
  int cycles;
  bit pattern [CHAINS][];
  bit seen [CHAINS][];
  int errors [CHAINS];
  int checked [CHAINS];

  // the shift count at which a chain's output matches the pattern, if any
  function automatic int apparent_length(int chain);
    for (int length = 1; length < cycles - 64; length++) begin
      bit match;
      match = 1'b1;
      for (int k = length; k < cycles && match; k++)
        match = seen[chain][k] == (pattern[chain][k - length] ^ PARITY[chain]);
      if (match)
        return length;
    end
    return 0;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int k = 0; k < cycles; k++)
        pattern[chain][k] = 1'($urandom);
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // Bit k enters at the edge after cycle k starts, and after L edges it
    // leaves a chain of L flops, inverted by the chain's parity.
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
        if (k >= LENGTH[chain] && k - LENGTH[chain] < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][k - LENGTH[chain]] ^ PARITY[chain])) begin
            if (errors[chain] == 0)
              $display("chain %0d: bit %0d came out as %b after %0d shifts, %b expected", chain,
                       k - LENGTH[chain], scan_out[chain], LENGTH[chain],
                       pattern[chain][k - LENGTH[chain]] ^ PARITY[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][k];
      end
      #(PERIOD_NS);
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d  %5d flops  parity %0d  %4d bits checked  %4d wrong", chain, LENGTH[chain],
                 PARITY[chain], checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] != PATTERN_BITS) begin
          failed++;
          if (apparent_length(chain) != 0)
            $display("chain %2d  passes the pattern after %0d shifts instead", chain, apparent_length(chain));
          else
            $display("chain %2d  passes no shifted copy of the pattern", chain);
        end
      end
      if (failed == 0)
        $display("PASS scan-shift: %0d chains of up to %0d flops each passed %0d bits", CHAINS, longest,
                 PATTERN_BITS);
      else
        $display("FAIL scan-shift: %0d of %0d chains lost or changed bits", failed, CHAINS);
    end
    $finish;
  end

endmodule
