// Four-state bench that finds unknown control outputs after reset.
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime PCIE_PERIOD = 1.0ns;
  localparam int      RESET_CYCLES = 12;                    // of clk_core, no faster than clk_pcie in either grade
  localparam int      RUN_CYCLES = 600;                     // core cycles after each burst
  localparam int      READY_LIMIT = 200;
  localparam int      CREDIT_CYCLES = 64;                   // 64 header and 1,024 data credits
  localparam int      MINIMUM_TLPS = 7;                     // 4 + 1 + 2, since two lines may pack

  logic         clk_core = 1'b0;
  logic         clk_pcie = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_pcie_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  bit           stalled = 1'b0;                             // a ready or traffic time-out was reported
  logic [1:0]   ing_kind = '0;
  logic [63:0]  ing_addr = '0;
  logic [511:0] ing_data = '0;
  logic [15:0]  ing_dw_en = '0;
  logic [3:0]   ing_first_be = '0;
  logic [3:0]   ing_last_be = '0;
  logic [4:0]   ing_stream = '0;
  logic         ing_barrier = 1'b0;
  logic         ing_rd_valid;
  logic         ing_rd_ready = 1'b1;
  logic [63:0]  ing_rd_data;
  logic         egr_valid;
  logic         egr_sop;
  logic         egr_eop;
  logic [127:0] egr_hdr;
  logic [511:0] egr_data;
  logic         egr_cr_ph = 1'b0;
  logic [4:0]   egr_cr_pd = '0;
  logic [575:0] rxd_in = '0;
  logic [575:0] rxd_out;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  estevan_wce dut (.*);

  // CLOCKS
  real core_period = 1.111;                                 // ns, +period_ns for another grade
  bit  period_read = 1'b0;

  // An unreadable +period_ns comes back as 0, so anything not above zero stops
  // the run before a clock with no delay can hang it.
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    $display("XCHECK PERIOD core %.3f ns pcie %.3f ns", core_period, PCIE_PERIOD);
    if (!(core_period > 0.0)) begin
      $error("core period %.3f ns is not a usable +period_ns", core_period);
      $finish;
    end
    period_read = 1'b1;
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  always #(PCIE_PERIOD / 2) clk_pcie = ~clk_pcie;

  // JUDGEMENT
  bit judging = 1'b0;
  int unknown_count = 0;
  int sop_count = 0;
  int eop_count = 0;
  int beat_count = 0;
  int read_count = 0;
  int ready_cycles = 0;
  int core_cycles = 0;
  int pcie_cycles = 0;

  task automatic report_unknown(string name, string value, string clock);
    if (unknown_count < 20)
      $display("XCHECK unknown %s = %s at %.3f ns (%s)", name, value, $realtime, clock);
    unknown_count++;
  endtask

  // Outputs are sampled half a period after the edge of their own clock.
  always @(negedge clk_core) if (judging) begin
    if ($isunknown(ing_ready)) report_unknown("ing_ready", $sformatf("%0h", ing_ready), "clk_core");
    if ($isunknown(ing_rd_valid)) report_unknown("ing_rd_valid", $sformatf("%0h", ing_rd_valid), "clk_core");
    if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%0h", scan_out), "clk_core");
    if (ing_rd_valid === 1'b1 && $isunknown(ing_rd_data)) report_unknown("ing_rd_data", $sformatf("%0h", ing_rd_data), "clk_core");
    core_cycles++;
    if (ing_ready === 1'b1) ready_cycles++;
    if (ing_rd_valid === 1'b1 && ing_rd_ready) read_count++;
  end

  always @(negedge clk_pcie) if (judging) begin
    if ($isunknown(egr_valid)) report_unknown("egr_valid", $sformatf("%0h", egr_valid), "clk_pcie");
    if ($isunknown(egr_sop)) report_unknown("egr_sop", $sformatf("%0h", egr_sop), "clk_pcie");
    if ($isunknown(egr_eop)) report_unknown("egr_eop", $sformatf("%0h", egr_eop), "clk_pcie");
    if (egr_sop === 1'b1 && $isunknown(egr_hdr)) report_unknown("egr_hdr", $sformatf("%0h", egr_hdr), "clk_pcie");
    if (egr_valid === 1'b1 && $isunknown(egr_data)) report_unknown("egr_data", $sformatf("%0h", egr_data), "clk_pcie");
    if ($isunknown(rxd_out)) report_unknown("rxd_out", $sformatf("%0h", rxd_out), "clk_pcie");
    pcie_cycles++;
    if (egr_valid === 1'b1) beat_count++;
    if (egr_valid === 1'b1 && egr_sop === 1'b1) sop_count++;
    if (egr_valid === 1'b1 && egr_eop === 1'b1) eop_count++;
  end

  // INGRESS
  // Inputs change and ing_ready is read at the falling edge, so the bench never
  // races the design. The packet is taken at the next rising edge.
  task automatic send(input logic [1:0] kind, input logic [63:0] addr, input logic [15:0] dw_en,
                      input logic [3:0] first_be, input logic [3:0] last_be, input logic [4:0] stream,
                      input logic barrier, input logic [63:0] seed);
    @(negedge clk_core);
    ing_valid = 1'b1;
    ing_kind = kind;
    ing_addr = addr;
    ing_dw_en = dw_en;
    ing_first_be = first_be;
    ing_last_be = last_be;
    ing_stream = stream;
    ing_barrier = barrier;
    for (int lane = 0; lane < 16; lane++)
      ing_data[32 * lane +: 32] = seed[31:0] + 32'h0101_0101 * lane;
    if (kind != 2'd0)
      ing_data = {448'd0, seed};
    while (ing_ready !== 1'b1) @(negedge clk_core);
    @(negedge clk_core);
    ing_valid = 1'b0;
    ing_kind = '0;
    ing_addr = '0;
    ing_data = '0;
    ing_dw_en = '0;
    ing_first_be = '0;
    ing_last_be = '0;
    ing_stream = '0;
    ing_barrier = 1'b0;
  endtask

  task automatic write(input logic [63:0] addr, input logic [15:0] dw_en, input logic [4:0] stream);
    send(2'd0, addr, dw_en, 4'hF, 4'hF, stream, 1'b0, addr ^ 64'h5a5a_0000);
  endtask

  // CREDITS
  // The counts are cleared by every PCIe-domain reset, so credits are returned
  // again after each release.
  initial forever begin
    @(posedge rst_pcie_n);
    repeat (16) @(negedge clk_pcie);
    for (int cycle = 0; cycle < CREDIT_CYCLES; cycle++) begin
      egr_cr_ph = 1'b1;
      egr_cr_pd = 5'd16;
      @(negedge clk_pcie);
    end
    egr_cr_ph = 1'b0;
    egr_cr_pd = '0;
  end

  // RESULTS
  task automatic finish_run;
    bit passed;
    $display("XCHECK %0d core and %0d PCIe cycles judged, %0d unknown samples", core_cycles, pcie_cycles, unknown_count);
    $display("XCHECK %0d ready cycles, %0d reads, %0d TLPs (%0d ends), %0d beats",
             ready_cycles, read_count, sop_count, eop_count, beat_count);
    passed = !stalled;
    if (unknown_count != 0) begin
      $error("%0d unknown output samples after reset", unknown_count);
      passed = 1'b0;
    end
    if (read_count != 3) begin
      $error("%0d configuration reads returned, 3 sent", read_count);
      passed = 1'b0;
    end
    if (sop_count < MINIMUM_TLPS || sop_count != eop_count) begin
      $error("the drain formed %0d TLPs with %0d ends, at least %0d expected", sop_count, eop_count, MINIMUM_TLPS);
      passed = 1'b0;
    end
    if (passed)
      $display("XCHECK PASS");
    $finish;
  endtask

  // A packet that is never taken would stall the traffic below.
  initial begin
    wait (period_read);                                     // the clock block may start later at time 0
    #(core_period * 6 * (RESET_CYCLES + READY_LIMIT + RUN_CYCLES));
    $error("traffic not finished after %0d core cycles", 6 * (RESET_CYCLES + READY_LIMIT + RUN_CYCLES));
    stalled = 1'b1;
    finish_run();
  end

  task automatic wait_ready(string after);
    int waited = 0;
    while (ing_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (ing_ready !== 1'b1) begin
      $error("ing_ready did not rise within %0d core cycles of the %s", READY_LIMIT, after);
      stalled = 1'b1;
    end
  endtask

  initial begin
    // POWER-UP RESET
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_pcie_n = 1'b1;
    judging = 1'b1;
    wait_ready("power-up reset");

    // TRAFFIC
    send(2'd1, 64'h008, '0, '0, '0, '0, 1'b0, 64'd16);                      // IDLE_LIMIT
    send(2'd2, 64'h008, '0, '0, '0, '0, 1'b0, 64'd0);
    write(64'h1000, 16'hFFFF, 5'd1);                                      // full line
    write(64'h1040, 16'h00FF, 5'd1);                                      // merged into a full line
    write(64'h1040, 16'hFF00, 5'd1);
    send(2'd0, 64'h2000, 16'h000F, 4'h3, 4'hC, 5'd2, 1'b0, 64'h2222);     // partial write
    send(2'd0, 64'h3000, 16'h0001, 4'hF, 4'hF, 5'd3, 1'b1, 64'h3333);     // barrier write
    write(64'h4000, 16'h0003, 5'd4);                                      // closed by the idle limit
    send(2'd0, 64'h5000, 16'h0000, 4'hF, 4'hF, 5'd4, 1'b1, 64'h0);        // empty barrier
    send(2'd3, 64'h0, '0, '0, '0, '0, 1'b0, 64'h0);                        // reserved kind
    send(2'd2, 64'h010, '0, '0, '0, '0, 1'b0, 64'h0);                      // ERR_STATUS
    repeat (RUN_CYCLES) @(posedge clk_core);

    // PCIE RESET ALONE
    @(negedge clk_core);
    rst_pcie_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_pcie_n = 1'b1;
    wait_ready("PCIe reset");
    write(64'h6000, 16'hFFFF, 5'd6);
    repeat (RUN_CYCLES) @(posedge clk_core);

    // CORE RESET ALONE
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_ready("core reset");
    send(2'd2, 64'h030, '0, '0, '0, '0, 1'b0, 64'h0);                      // TLPS_OUT
    write(64'h7000, 16'h0F0F, 5'd7);                                      // two TLPs, idle close
    repeat (RUN_CYCLES) @(posedge clk_core);
    finish_run();
  end

endmodule
