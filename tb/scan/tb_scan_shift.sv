// Scan shift testbench

`timescale 1ns / 1ps

module tb_scan_shift;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 50.0;
  localparam int PROGRESS_CYCLES = 500;
  localparam int SEARCH_BITS = 64;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + SCAN_MARGIN;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic hit_ready;
  logic roi_ready;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // Hold test mode and shift with every reset released
  mayenne_crf dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .hit_valid(1'b0),
    .hit_ready(hit_ready),
    .hit_data(32'h0),
    .roi_valid(1'b0),
    .roi_ready(roi_ready),
    .roi_data(48'h0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at the shift rate
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  logic pattern [SCAN_CHAINS][SHIFT_CYCLES];
  logic observed [SCAN_CHAINS][SHIFT_CYCLES];
  int mismatches [SCAN_CHAINS];
  int first_mismatch [SCAN_CHAINS];

  // Draw each chain's sequence from its own 32-bit xorshift
  function automatic void make_patterns();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  endfunction

  // Find which input and delay a wrong output follows
  function automatic void explain(int chain);
    int best_source = -1;
    int best_delay = -1;
    int best_agreements = -1;
    int start = SHIFT_CYCLES - SEARCH_BITS;
    for (int source = 0; source < SCAN_CHAINS; source++) begin
      for (int delay = 0; delay <= start; delay++) begin
        int agreements = 0;
        for (int cycle = start; cycle < SHIFT_CYCLES; cycle++) begin
          if (observed[chain][cycle] === (pattern[source][cycle - delay] ^ CHAIN_INVERTED[source]))
            agreements++;
        end
        if (agreements > best_agreements) begin
          best_agreements = agreements;
          best_source = source;
          best_delay = delay;
        end
      end
    end
    if (best_agreements == SEARCH_BITS)
      $display("scan shift: chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d cycles, expected scan_in[%0d] after %0d",
               chain, chain, best_source, best_delay, chain, CHAIN_LENGTH[chain]);
    else
      $display("scan shift: chain %0d: scan_out[%0d] follows no scan_in over its last %0d bits (best %0d of them)",
               chain, chain, SEARCH_BITS, best_agreements);
  endfunction

  int failed = 0;
  int total = 0;

  initial begin
    make_patterns();
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      total += CHAIN_LENGTH[chain];
    end
    $display("scan shift: %0d chains, %0d flops, %0d shift cycles at %0.1f ns", SCAN_CHAINS, total,
             SHIFT_CYCLES, PERIOD_NS);
    foreach (CHAIN_LENGTH[chain])
      $display("scan shift: chain %0d: %0d flops on %s", chain, CHAIN_LENGTH[chain], CHAIN_CLOCK[chain]);

    // Sample scan_out and drive scan_in between rising edges
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle >= CHAIN_LENGTH[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if ((cycle + 1) % PROGRESS_CYCLES == 0)
        $display("scan shift: %0d of %0d cycles, %0d mismatches", cycle + 1, SHIFT_CYCLES,
                 mismatches.sum());
    end

    // Report each chain
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int compared;
      compared = SHIFT_CYCLES - CHAIN_LENGTH[chain];
      if (mismatches[chain] == 0) begin
        $display("scan shift: chain %0d: %0d of %0d bits out after %0d cycles, ok", chain, compared, compared,
                 CHAIN_LENGTH[chain]);
      end else begin
        failed++;
        $display("scan shift: chain %0d: %0d of %0d bits wrong, first at cycle %0d (got %b)", chain,
                 mismatches[chain], compared, first_mismatch[chain], observed[chain][first_mismatch[chain]]);
        explain(chain);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS (%0d chains, %0d flops)", SCAN_CHAINS, total);
    end else begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", failed, SCAN_CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
