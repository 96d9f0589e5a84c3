// Shifts one pattern through all scan chains of the gate-level netlist at once.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  logic         clk_core = 1'b0;
  logic         clk_pcie = 1'b0;
  logic         scan_en  = 1'b1;
  logic [31:0]  scan_in  = '0;
  logic [31:0]  scan_out;

  logic         ing_ready;
  logic         ing_rd_valid;
  logic [63:0]  ing_rd_data;
  logic         egr_valid;
  logic         egr_sop;
  logic         egr_eop;
  logic [127:0] egr_hdr;
  logic [511:0] egr_data;
  logic [575:0] rxd_out;

  // Functional inputs are held at known values, so only the chains decide what
  // reaches the scan outputs.
  estevan_wce dut (
    .clk_core     (clk_core),
    .clk_pcie     (clk_pcie),
    .rst_core_n   (1'b1),
    .rst_pcie_n   (1'b1),
    .ing_valid    (1'b0),
    .ing_ready    (ing_ready),
    .ing_kind     (2'd0),
    .ing_addr     (64'd0),
    .ing_data     (512'd0),
    .ing_dw_en    (16'd0),
    .ing_first_be (4'd0),
    .ing_last_be  (4'd0),
    .ing_stream   (5'd0),
    .ing_barrier  (1'b0),
    .ing_rd_valid (ing_rd_valid),
    .ing_rd_ready (1'b0),
    .ing_rd_data  (ing_rd_data),
    .egr_valid    (egr_valid),
    .egr_sop      (egr_sop),
    .egr_eop      (egr_eop),
    .egr_hdr      (egr_hdr),
    .egr_data     (egr_data),
    .egr_cr_ph    (1'b0),
    .egr_cr_pd    (5'd0),
    .rxd_in       (576'd0),
    .rxd_out      (rxd_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic [31:0] stimulus [SHIFT_CYCLES];
  int          mismatches [32];
  int          early_known [32];
  int          first_bad [32];
  string       stimulus_file;
  real         period = 10.0;                              // ns, shift on both clocks

  // CHECK ONE CYCLE
  // Before the rising edge of shift cycle k, chain c shows the bit shifted in
  // at cycle k - CHAIN_LENGTH[c]. Until then every stage still holds X from
  // the start, so a known bit early means the chain is shorter than traced.
  function automatic void compare(int cycle);
    for (int chain = 0; chain < 32; chain++) begin
      if (cycle < CHAIN_LENGTH[chain]) begin
        if (!$isunknown(scan_out[chain])) begin
          if (early_known[chain] == 0 && mismatches[chain] == 0) first_bad[chain] = cycle;
          early_known[chain]++;
        end
      end else begin
        logic expected;
        expected = stimulus[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
        if (scan_out[chain] !== expected) begin
          if (early_known[chain] == 0 && mismatches[chain] == 0) first_bad[chain] = cycle;
          mismatches[chain]++;
        end
      end
    end
  endfunction

  initial begin
    int failed;

    // SHIFT PERIOD
    // An unreadable +period_ns comes back as 0, and a shift without delays could
    // still pass, so the run is stopped.
    if (!$value$plusargs("period_ns=%f", period)) period = 10.0;
    $display("SCAN SHIFT PERIOD %.3f ns", period);
    if (!(period > 0.0)) begin
      $error("shift period %.3f ns is not a usable +period_ns", period);
      $finish;
    end

    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $error("no +stimulus file");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
      if ($isunknown(stimulus[cycle])) begin
        $error("stimulus file %s is short or unreadable at cycle %0d", stimulus_file, cycle);
        $finish;
      end

    // SHIFT
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(period / 2);
      compare(cycle);
      clk_core = 1'b1;
      clk_pcie = 1'b1;
      #(period / 2);
      clk_core = 1'b0;
      clk_pcie = 1'b0;
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < 32; chain++) begin
      if (mismatches[chain] == 0 && early_known[chain] == 0)
        $display("CHAIN %0d length %0d ok", chain, CHAIN_LENGTH[chain]);
      else begin
        $display("CHAIN %0d length %0d FAIL %0d wrong bits, %0d known early, first at cycle %0d",
                 chain, CHAIN_LENGTH[chain], mismatches[chain], early_known[chain], first_bad[chain]);
        failed++;
      end
    end
    if (failed != 0)
      $error("%0d of 32 chains failed", failed);
    else
      $display("SCAN SHIFT PASS chains=32 cycles=%0d", SHIFT_CYCLES);
    $finish;
  end

endmodule
