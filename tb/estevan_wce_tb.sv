`timescale 1ns/1ps

module estevan_wce_tb;
  import wce_model_pkg::*;

  // DUT PORTS

  logic         clk_core = 0;
  logic         clk_pcie = 0;
  logic         rst_core_n = 0;
  logic         rst_pcie_n = 0;
  logic         ing_valid = 0;
  logic         ing_ready;
  logic [1:0]   ing_kind = 0;
  logic [63:0]  ing_addr = 0;
  logic [511:0] ing_data = 0;
  logic [15:0]  ing_dw_en = 0;
  logic [3:0]   ing_first_be = 0;
  logic [3:0]   ing_last_be = 0;
  logic [4:0]   ing_stream = 0;
  logic         ing_barrier = 0;
  logic         ing_rd_valid;
  logic         ing_rd_ready = 0;
  logic [63:0]  ing_rd_data;
  logic         egr_valid;
  logic         egr_sop;
  logic         egr_eop;
  logic [127:0] egr_hdr;
  logic [511:0] egr_data;
  logic         egr_cr_ph = 0;
  logic [4:0]   egr_cr_pd = 0;
  logic [575:0] rxd_in = 0;
  logic [575:0] rxd_out;
  logic         scan_en = 0;
  logic [31:0]  scan_in = 0;
  logic [31:0]  scan_out;

  estevan_wce dut (.*);

  // SETTINGS

  typedef struct {
    bit [1:0]   kind;
    bit [63:0]  addr;
    bit [511:0] data;
    bit [15:0]  dw_en;
    bit [3:0]   first_be;
    bit [3:0]   last_be;
    bit [4:0]   stream;
    bit         barrier;
    int         gap;       // idle cycles before it is offered
  } packet_t;

  typedef enum int {CREDIT_PROMPT, CREDIT_STARVE, CREDIT_RANDOM, CREDIT_NONE, CREDIT_SCRIPT, CREDIT_HEADERS} credit_mode_t;
  typedef enum int {READ_TAKE, READ_RANDOM, READ_HOLD} read_mode_t;

  string        test_name = "random";
  int           seed = 1;
  localparam int ENTRIES = 24;               // open-line table size
  bit           trace = 0;
  bit           shared = 0;
  real          core_period = 1.111;
  real          pcie_period = 1.0;
  real          watchdog_us = 200.0;

  wce_model     model;
  wce_random    rng_test;
  wce_random    rng_core;
  wce_random    rng_pcie;

  event         core_tick;
  event         pcie_tick;

  // CLOCKS

  initial begin : core_clock
    real high, low;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    high = $rtoi(core_period * 500.0) / 1000.0;
    low = core_period - high;
    forever begin
      #(low) clk_core = 1;
      #(high) clk_core = 0;
    end
  end

  initial begin : pcie_clock
    forever begin
      #(pcie_period / 2) clk_pcie = 1;
      #(pcie_period / 2) clk_pcie = 0;
    end
  end

  // CORE SIDE STATE

  longint       core_cycle = 0;
  bit           core_live = 0;                 // outputs are judged
  bit           ready_seen = 0;
  bit           rd_valid_seen = 0;
  bit [63:0]    rd_data_seen = 0;
  bit           rd_hold_prev = 0;              // valid without handshake in the previous cycle
  bit [63:0]    rd_data_prev = 0;
  packet_t      ingress_queue[$];
  read_mode_t   read_mode = READ_TAKE;
  int           junk_percent = 40;
  int           core_reset_hold = 0;
  int           core_low_edges = 0;
  int           pcie_low_core_edges = 0;
  bit           core_reset_recovering = 0;
  int           window_state = 0;              // 1: PCIe reset asserted, 2: ready has fallen
  longint       offered_combinable = 0;
  longint       accepted_combinable = 0;
  bit           measuring = 0;
  longint       ready_wait = 0;

  // PCIE SIDE STATE

  longint       pcie_cycle = 0;
  bit           pcie_live = 0;
  credit_mode_t credit_mode = CREDIT_PROMPT;
  int           credit_header = 0;             // credits the block holds
  int           credit_data = 0;
  bit           credit_ph_driven = 0;
  bit [4:0]     credit_pd_driven = 0;
  bit [5:0]     credit_script[$];              // {ph, pd} per cycle
  bit [5:0]     release_script[$];             // credits at edges 1, 2, 3 after rst_pcie_n rises
  int           prompt_header = 24;
  int           prompt_data = 192;
  int           starve_period = 200;
  int           pcie_reset_hold = 0;
  int           pcie_reset_request = 0;
  int           pcie_low_edges = 0;
  int           pcie_high_edges = 0;
  int           core_reset_pcie_edges = 0;     // PCIe edges since a core reset was asserted, 0 when none
  bit           core_reset_quiet = 0;
  bit [575:0]   rxd_history[4] = '{default: 0};
  int           rxd_checked = 0;
  bit           in_tlp = 0;
  bit [127:0]   tlp_header = 0;
  bit [511:0]   tlp_beats[$];
  int           tlp_beat_count = 0;
  longint       tlps_at_egress = 0;
  longint       sop_count_by_stream[32] = '{default: 0};
  realtime      last_sop_time[32] = '{default: 0};
  longint       egress_idle_cycles = 0;

  // RANDOM HELPERS

  // One draw after another, since the order in which a simulator evaluates operands is free.
  function automatic bit [63:0] draw64(wce_random r);
    bit [63:0] v;
    v[63:32] = r.word();
    v[31:0] = r.word();
    return v;
  endfunction

  function automatic bit [575:0] draw576(wce_random r);
    bit [575:0] v;
    v[575:64] = r.wide();
    v[63:0] = draw64(r);
    return v;
  endfunction

  function automatic bit [15:0] run_mask(int first, int count);
    bit [15:0] m = 0;
    for (int i = first; i < first + count && i < 16; i++) m[i] = 1;
    return m;
  endfunction

  function automatic bit [15:0] random_combinable_mask();
    int pick = rng_test.below(100);
    if (pick < 25) return 16'hFFFF;
    if (pick < 55) begin
      int first = rng_test.below(16);
      return run_mask(first, 1 + rng_test.below(16 - first));
    end
    if (pick < 75) return 16'h000F << (4 * rng_test.below(4));
    begin
      bit [15:0] m = rng_test.word();
      return (m == 0) ? 16'h0100 : m;
    end
  endfunction

  function automatic bit [3:0] partial_be();
    bit [3:0] be = rng_test.word();
    if (be == 4'hF || be == 0) be = 4'h3 << rng_test.below(3);
    return be;
  endfunction

  function automatic bit [31:0] fresh_value(int stream, bit [57:0] line, int dword);
    bit [31:0] v = rng_test.word();
    while (model.value_in_use(stream, {line, 4'(dword)}, v)) v = rng_test.word();
    return v;
  endfunction

  // PACKET MAKERS

  function automatic packet_t write_packet(int stream, bit [57:0] line, bit [15:0] dw_en,
                                           bit [3:0] first_be = 4'hF, bit [3:0] last_be = 4'hF,
                                           bit barrier = 0, int gap = 0);
    packet_t p;
    p.kind = 0;
    p.addr = {line, 6'(rng_test.below(64))};
    p.dw_en = dw_en;
    p.first_be = first_be;
    p.last_be = last_be;
    p.stream = stream;
    p.barrier = barrier;
    p.gap = gap;
    for (int i = 0; i < 16; i++) p.data[32*i +: 32] = dw_en[i] ? fresh_value(stream, line, i) : rng_test.word();
    return p;
  endfunction

  function automatic packet_t config_packet(bit [1:0] kind, bit [11:0] offset, bit [63:0] value, int gap = 0);
    packet_t p;
    p.kind = kind;
    p.addr = draw64(rng_test);
    p.addr[11:0] = offset;
    p.data = rng_test.wide();
    p.data[63:0] = value;
    p.dw_en = rng_test.word();
    p.first_be = rng_test.word();
    p.last_be = rng_test.word();
    p.stream = rng_test.word();
    p.barrier = rng_test.word();
    p.gap = gap;
    return p;
  endfunction

  function automatic packet_t junk_packet();
    packet_t p;
    p.kind = rng_core.word();
    p.addr = draw64(rng_core);
    p.data = rng_core.wide();
    p.dw_en = rng_core.word();
    p.first_be = rng_core.word();
    p.last_be = rng_core.word();
    p.stream = rng_core.word();
    p.barrier = rng_core.word();
    p.gap = 0;
    return p;
  endfunction

  // INGRESS DRIVER

  task automatic drive_packet(packet_t p, bit valid);
    ing_valid = valid;
    ing_kind = p.kind;
    ing_addr = p.addr;
    ing_data = p.data;
    ing_dw_en = p.dw_en;
    ing_first_be = p.first_be;
    ing_last_be = p.last_be;
    ing_stream = p.stream;
    ing_barrier = p.barrier;
  endtask

  task automatic drive_ingress();
    bit head_ready = 0;
    if (ingress_queue.size() > 0) begin
      if (ingress_queue[0].gap > 0) ingress_queue[0].gap--;
      else head_ready = 1;
    end
    if (head_ready && measuring) begin
      packet_t h = ingress_queue[0];
      if (h.kind == 0 && !h.barrier && h.dw_en != 0 && h.first_be == 4'hF && h.last_be == 4'hF) begin
        offered_combinable++;
        if (ready_seen) accepted_combinable++;
      end
    end
    if (head_ready && ready_seen && core_live) begin
      packet_t p = ingress_queue.pop_front();
      drive_packet(p, 1);
      void'(model.accept(p.kind, p.addr, p.data, p.dw_en, p.first_be, p.last_be, p.stream, p.barrier, core_cycle + 1));
    end else if (!ready_seen && head_ready && rng_core.chance(junk_percent)) drive_packet(ingress_queue[0], 1);
    else drive_packet(junk_packet(), !ready_seen && core_live && rng_core.chance(junk_percent));
  endtask

  // CORE SIDE

  always @(negedge clk_core) begin : core_side
    core_cycle++;
    ready_seen = (ing_ready === 1'b1);
    rd_valid_seen = (ing_rd_valid === 1'b1);
    rd_data_seen = ing_rd_data;
    if (trace) $display("TRACE C %0d %h %h %h %h", core_cycle, ing_ready, ing_rd_valid, ing_rd_data, scan_out);

    if (rst_core_n === 1'b0) core_low_edges++;
    else core_low_edges = 0;
    if (rst_pcie_n === 1'b0) pcie_low_core_edges++;
    else pcie_low_core_edges = 0;
    if (!core_live && core_low_edges >= 4 && pcie_low_core_edges >= 4) core_live = 1;

    if (core_live) core_checks();

    // reset sequencing
    if (core_low_edges == 3) begin
      model.drop_reads();
      rd_hold_prev = 0;
    end
    if (core_reset_hold > 0) begin
      core_reset_hold--;
      if (core_reset_hold == 0) rst_core_n = 1;
    end
    if (core_reset_recovering && ready_seen && core_reset_quiet && rst_core_n === 1'b1) begin
      core_reset_recovering = 0;
      model.drop_window = 0;
      core_reset_quiet = 0;
    end
    if (window_state == 1 && !ready_seen && pcie_low_core_edges >= 6) begin
      window_state = 2;
      model.pcie_flush();
    end
    if (window_state == 2 && ready_seen) begin
      window_state = 0;
      model.window_open = 0;
    end
    if (core_live && !ready_seen) model.note_ready_low(core_cycle + 1);
    if (core_live && !ready_seen && rst_core_n === 1'b1 && rst_pcie_n === 1'b1) ready_wait++;
    else ready_wait = 0;
    if (ready_wait == 3000) model.fail("ing_ready stayed 0 for 3000 cycles with both resets released");

    drive_ingress();
    drive_read_ready();
    model.advance(core_cycle);
    -> core_tick;
  end

  task automatic core_checks();
    if (ing_ready !== 1'b0 && ing_ready !== 1'b1) model.fail($sformatf("ing_ready is %b", ing_ready));
    if (ing_rd_valid !== 1'b0 && ing_rd_valid !== 1'b1) model.fail($sformatf("ing_rd_valid is %b", ing_rd_valid));
    if (rd_valid_seen && $isunknown(ing_rd_data)) model.fail($sformatf("ing_rd_data is %h with ing_rd_valid", ing_rd_data));
    if (core_low_edges >= 3) begin
      if (ready_seen) model.fail($sformatf("ing_ready is 1 at edge %0d of a core reset", core_low_edges));
      if (rd_valid_seen) model.fail($sformatf("ing_rd_valid is 1 at edge %0d of a core reset", core_low_edges));
    end
    if (pcie_low_core_edges >= 6 && ready_seen) model.fail("ing_ready is 1 while the PCIe domain is in reset");
    if (rd_hold_prev && core_low_edges < 3) begin
      if (!rd_valid_seen) model.fail("ing_rd_valid fell before its data was taken");
      else if (rd_data_seen != rd_data_prev) model.fail($sformatf("ing_rd_data changed from %h to %h before it was taken", rd_data_prev, rd_data_seen));
    end
  endtask

  task automatic drive_read_ready();
    bit take;
    case (read_mode)
      READ_TAKE: take = 1;
      READ_RANDOM: take = rng_core.chance(40);
      default: take = 0;
    endcase
    ing_rd_ready = take;
    if (rd_valid_seen && core_live && core_low_edges == 0) begin
      if (take) model.read_returned(rd_data_seen);
      rd_hold_prev = !take;
      rd_data_prev = rd_data_seen;
    end else rd_hold_prev = 0;
  endtask

  // PCIE SIDE

  always @(negedge clk_pcie) begin : pcie_side
    bit rst_at_edge;
    pcie_cycle++;
    rst_at_edge = (rst_pcie_n === 1'b1);
    if (trace) $display("TRACE P %0d %h%h%h %h %h %h", pcie_cycle, egr_valid, egr_sop, egr_eop, egr_hdr, egr_data, rxd_out);

    if (!rst_at_edge) begin
      pcie_low_edges++;
      pcie_high_edges = 0;
    end else begin
      pcie_high_edges++;
      pcie_low_edges = 0;
    end
    if (!pcie_live && pcie_low_edges >= 4 && core_low_edges >= 4) pcie_live = 1;

    check_rxd();
    if (pcie_live) egress_monitor();

    // credits sampled at this edge count from the next one
    if (rst_at_edge && pcie_high_edges >= 3) begin
      credit_header += credit_ph_driven;
      credit_data += credit_pd_driven;
    end

    // core reset seen from the PCIe side
    if (core_reset_pcie_edges > 0) begin
      core_reset_pcie_edges++;
      if (core_reset_pcie_edges >= 7 && !in_tlp) begin
        model.doom_boundary = model.next_id;
        model.doom_pending = 1;
        model.purge_doomed();
        model.core_reset_counts();
        core_reset_quiet = 1;
        core_reset_pcie_edges = 0;
      end
    end

    // reset sequencing
    if (pcie_reset_hold > 0) begin
      pcie_reset_hold--;
      if (pcie_reset_hold == 0) rst_pcie_n = 1;
    end
    if (pcie_reset_request > 0) begin
      model.doom_all();
      model.window_open = 1;
      window_state = 1;
      model.reset_marker(RESET_PCIE, core_cycle);
      model.pcie_reset_counts();
      rst_pcie_n = 0;
      $display("rst_pcie_n falls after PCIe cycle %0d, core cycle %0d", pcie_cycle, core_cycle);
      pcie_reset_hold = pcie_reset_request;
      pcie_reset_request = 0;
    end

    drive_credits();
    rxd_history[pcie_cycle % 4] = draw576(rng_pcie);
    rxd_in = rxd_history[pcie_cycle % 4];
    -> pcie_tick;
  end

  // rxd_out after edge n carries what edge n-1 sampled, which was driven at negedge n-2
  task automatic check_rxd();
    if (pcie_cycle < 5) return;
    if (rxd_out !== rxd_history[(pcie_cycle - 2) % 4]) begin
      model.fail($sformatf("rxd_out at PCIe cycle %0d differs from rxd_in two cycles earlier", pcie_cycle));
    end
    rxd_checked++;
  endtask

  task automatic egress_monitor();
    if (egr_valid !== 1'b0 && egr_valid !== 1'b1) begin
      model.fail($sformatf("egr_valid is %b", egr_valid));
      return;
    end
    if (pcie_low_edges >= 4) begin
      if (egr_valid || egr_sop !== 1'b0 || egr_eop !== 1'b0)
        model.fail($sformatf("egress active at edge %0d of a PCIe reset", pcie_low_edges));
      if (in_tlp) begin
        in_tlp = 0;
        tlp_beats.delete();
      end
      if (pcie_low_edges == 4) begin
        credit_header = 0;
        credit_data = 0;
      end
      if (model.doom_pending) model.purge_doomed();
      return;
    end
    if (!egr_valid) begin
      egress_idle_cycles++;
      if (egr_sop !== 1'b0 || egr_eop !== 1'b0) model.fail($sformatf("egr_sop/egr_eop %b%b without egr_valid", egr_sop, egr_eop));
      if (in_tlp && pcie_low_edges < 3) model.fail("egr_valid fell inside a TLP");
      if (in_tlp && pcie_low_edges >= 3) begin
        in_tlp = 0;
        tlp_beats.delete();
      end
      return;
    end
    egress_idle_cycles = 0;
    if (egr_sop !== 1'b0 && egr_sop !== 1'b1 || egr_eop !== 1'b0 && egr_eop !== 1'b1) begin
      model.fail($sformatf("egr_sop/egr_eop are %b%b", egr_sop, egr_eop));
      return;
    end
    if (egr_sop) begin
      int length, start, need;
      if (in_tlp) model.fail("egr_sop inside a TLP");
      if ($isunknown(egr_hdr)) model.fail($sformatf("egr_hdr is %h", egr_hdr));
      if (core_reset_quiet) model.fail("a TLP started after a core reset had stopped the egress");
      tlp_header = egr_hdr;
      tlp_beats.delete();
      length = tlp_header[9:0];
      start = tlp_header[103:98];
      if (length == 0 || length > 64 || start + length > 64) begin
        model.fail($sformatf("header %h: Length %0d at dword %0d of its block", tlp_header, length, start));
        tlp_beat_count = 1;
      end else tlp_beat_count = (start + length - 1) / 16 - start / 16 + 1;
      need = (length + 3) / 4;
      if (credit_header < 1 || credit_data < need)
        model.fail($sformatf("TLP of %0d dwords released with %0d header and %0d data credits", length, credit_header, credit_data));
      credit_header -= 1;
      credit_data -= need;
      tlps_at_egress++;
      sop_count_by_stream[tlp_header[44:40]]++;
      last_sop_time[tlp_header[44:40]] = $realtime;
      in_tlp = 1;
    end else if (!in_tlp) begin
      model.fail("egr_valid without a TLP");
      return;
    end
    if ($isunknown(egr_data)) model.fail($sformatf("egr_data has unknown bits in a beat of TLP %h", tlp_header));
    tlp_beats.push_back(egr_data);
    if (tlp_beats.size() == tlp_beat_count) begin
      if (!egr_eop) model.fail($sformatf("no egr_eop on beat %0d of TLP %h", tlp_beats.size(), tlp_header));
      model.check_tlp(tlp_header, tlp_beats);
      in_tlp = 0;
    end else if (egr_eop) begin
      model.fail($sformatf("egr_eop on beat %0d of TLP %h, which needs %0d", tlp_beats.size(), tlp_header, tlp_beat_count));
      in_tlp = 0;
    end
  endtask

  task automatic drive_credits();
    bit ph = 0;
    bit [4:0] pd = 0;
    if (release_script.size() > 0 && rst_pcie_n === 1'b1 && pcie_high_edges < 3) begin
      {ph, pd} = release_script.pop_front();
    end else if (rst_pcie_n !== 1'b1 && pcie_low_edges < 4) begin
      ph = 0;
      pd = 0;
    end else if (rst_pcie_n !== 1'b1 || pcie_high_edges < 2) begin
      ph = rng_pcie.word();
      pd = rng_pcie.below(17);
    end else begin
      case (credit_mode)
        CREDIT_PROMPT: begin
          ph = credit_header < prompt_header;
          pd = (credit_data + 16 <= prompt_data) ? 16 : 0;
        end
        CREDIT_STARVE: begin
          if (pcie_cycle % starve_period < 12) begin
            ph = 1;
            pd = 16;
          end
        end
        CREDIT_RANDOM: begin
          ph = rng_pcie.chance(30);
          pd = rng_pcie.chance(50) ? rng_pcie.below(17) : 0;
        end
        CREDIT_SCRIPT: if (credit_script.size() > 0) {ph, pd} = credit_script.pop_front();
        CREDIT_HEADERS: ph = credit_header < 8;
        default: ;
      endcase
      if (credit_header + ph > 255) ph = 0;
      if (credit_data + pd > 4095) pd = 4095 - credit_data;
    end
    egr_cr_ph = ph;
    egr_cr_pd = pd;
    credit_ph_driven = ph;
    credit_pd_driven = pd;
  endtask

  // RESETS

  // Assert rst_core_n at the next core negedge for hold cycles.
  task automatic core_reset(int hold);
    @(core_tick);
    model.flush_lag();
    model.reset_marker(RESET_CORE, core_cycle);
    model.flush_lag();
    model.drop_window = 1;
    core_reset_recovering = 1;
    core_reset_pcie_edges = 1;
    rst_core_n = 0;
    $display("rst_core_n falls after core cycle %0d, PCIe cycle %0d", core_cycle, pcie_cycle);
    core_reset_hold = hold;
  endtask

  // The PCIe side asserts it before it drives the credits of the next edge.
  task automatic pcie_reset(int hold);
    pcie_reset_request = hold;
    @(pcie_tick);
    while (pcie_reset_request > 0) @(pcie_tick);
  endtask

  // WAITS

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_sent();
    while (ingress_queue.size() > 0) @(core_tick);
  endtask

  task automatic wait_ready();
    while (!ready_seen || rst_core_n !== 1'b1 || rst_pcie_n !== 1'b1 || window_state != 0 || core_reset_recovering)
      @(core_tick);
  endtask

  // Wait for a TLP to start on the egress, one of several beats if asked.
  task automatic wait_tlp_start(bit long_one);
    int waited = 0;
    while (waited < 20000 && !(egr_valid === 1'b1 && egr_sop === 1'b1 && (!long_one || egr_eop === 1'b0))) begin
      if (ingress_queue.size() < 4) send(random_packet());
      @(pcie_tick);
      waited++;
    end
    if (waited >= 20000) model.fail("no TLP started while waiting to reset mid-TLP");
  endtask

  task automatic send(packet_t p);
    ingress_queue.push_back(p);
  endtask

  task automatic send_write(int stream, bit [57:0] line, bit [15:0] dw_en, int gap = 0);
    send(write_packet(stream, line, dw_en, 4'hF, 4'hF, 0, gap));
  endtask

  task automatic config_write(bit [11:0] offset, bit [63:0] value, int gap = 0);
    send(config_packet(2'd1, offset, value, gap));
  endtask

  task automatic config_read(bit [11:0] offset, int gap = 0);
    send(config_packet(2'd2, offset, rng_test.wide(), gap));
  endtask

  // Wait until every write has left and the egress has been idle for a while.
  task automatic drain(int limit = 20000);
    int waited = 0;
    credit_mode_t saved = credit_mode;
    wait_sent();
    credit_mode = CREDIT_PROMPT;
    while (waited < limit) begin
      @(core_tick);
      waited++;
      if (model.outstanding() == 0 && !in_tlp && egress_idle_cycles > 60 && model.lag_queue.size() == 0 &&
          model.read_expect.size() == 0) break;
    end
    if (waited >= limit) begin
      model.fail($sformatf("the block did not drain within %0d cycles", limit));
      void'(model.report_missing(8));
    end else model.forget_lines();
    model.forget_optional();
    model.prune_history();
    credit_mode = saved;
  endtask

  // Close everything with a short idle limit, then restore it.
  task automatic drain_all(bit [15:0] restore = 16'h40);
    config_write(REG_IDLE_LIMIT, 4);
    drain();
    config_write(REG_IDLE_LIMIT, restore);
    wait_sent();
    wait_core(20);
  endtask

  task automatic read_all_registers();
    bit [11:0] offsets[7] = '{REG_CTRL, REG_IDLE_LIMIT, REG_ERR_STATUS, REG_WRITES_IN, REG_MERGES, REG_EVICTIONS, REG_TLPS_OUT};
    foreach (offsets[i]) config_read(offsets[i]);
  endtask

  // Quiet point: every register, with TLPS_OUT exact.
  task automatic quiet_reads();
    read_mode_t saved = read_mode;
    read_mode = READ_TAKE;
    wait_sent();
    wait_core(30);
    model.exact_next_read = 1;
    config_read(REG_TLPS_OUT);
    wait_sent();
    model.exact_next_read = 0;
    read_all_registers();
    wait_sent();
    wait_core(40);
    read_mode = saved;
  endtask

  // RANDOM TRAFFIC

  bit [57:0]    pools[32][$];
  int           stream_count = 12;
  int           percent_partial = 6;
  int           percent_barrier = 4;
  int           percent_empty_barrier = 3;
  int           percent_empty_write = 1;
  int           percent_config = 4;
  int           percent_gap = 20;
  bit           combinable_only = 0;

  function automatic bit [57:0] block_line(bit [31:0] upper, int block, int index);
    bit [57:0] line = {upper, 26'd0};
    line[25:2] = block;
    line[1:0] = index;
    return line;
  endfunction

  task automatic make_pools();
    bit [31:0] common_upper = rng_test.word();
    for (int s = 0; s < 32; s++) begin
      bit [31:0] upper = shared ? common_upper : rng_test.word();
      int block = shared ? 7 : 100 + s * 4;
      pools[s].delete();
      for (int i = 0; i < 4; i++) pools[s].push_back(block_line(upper, block, i));
      pools[s].push_back(block_line(upper, block + 1, 0));
      pools[s].push_back(block_line(upper, block + 1, 1));
      if (!shared) pools[s].push_back(block_line(upper, block + 2, 3));
      if (!shared) pools[s].push_back(block_line(upper, block + 3, 0));
    end
  endtask

  function automatic packet_t random_packet();
    int stream = rng_test.below(stream_count);
    bit [57:0] line = pools[stream][rng_test.below(pools[stream].size())];
    int gap = rng_test.chance(percent_gap) ? 1 + rng_test.below(rng_test.chance(10) ? 120 : 4) : 0;
    int pick = rng_test.below(100);
    if (combinable_only) pick = 99;
    if (pick < percent_partial) begin
      bit [15:0] m = random_combinable_mask();
      bit [3:0] first_be = rng_test.chance(50) ? partial_be() : 4'hF;
      bit [3:0] last_be = (first_be == 4'hF || rng_test.chance(50)) ? partial_be() : 4'hF;
      if ($countones(m) == 1 && (first_be & last_be) == 0) last_be = 4'hF;
      return write_packet(stream, line, m, first_be, last_be, 0, gap);
    end
    pick -= percent_partial;
    if (pick < percent_barrier) begin
      bit [15:0] m = random_combinable_mask();
      bit [3:0] first_be = rng_test.chance(30) ? partial_be() : 4'hF;
      bit [3:0] last_be = rng_test.chance(30) ? partial_be() : 4'hF;
      if ($countones(m) == 1 && (first_be & last_be) == 0) last_be = 4'hF;
      return write_packet(stream, line, m, first_be, last_be, 1, gap);
    end
    pick -= percent_barrier;
    if (pick < percent_empty_barrier) return write_packet(stream, line, 0, 4'hF, 4'hF, 1, gap);
    pick -= percent_empty_barrier;
    if (pick < percent_empty_write) return write_packet(stream, line, 0, 4'hF, 4'hF, 0, gap);
    pick -= percent_empty_write;
    if (pick < percent_config) begin
      int c = rng_test.below(100);
      bit [11:0] offsets[7] = '{REG_CTRL, REG_IDLE_LIMIT, REG_ERR_STATUS, REG_WRITES_IN, REG_MERGES, REG_EVICTIONS, REG_TLPS_OUT};
      bit [11:0] offset = offsets[rng_test.below(7)];
      bit [63:0] value = draw64(rng_test);
      bit [1:0] kind = rng_test.chance(50) ? 2'd1 : 2'd2;
      if (c < 55) return config_packet(2'd2, offset, 0, gap);
      if (c < 70) return config_packet(2'd1, REG_IDLE_LIMIT, {value[63:32], 16'h0, 16'(2 + value[5:0] % 60)}, gap);
      if (c < 80) return config_packet(2'd1, REG_ERR_STATUS, value, gap);
      if (c < 85) return config_packet(2'd1, (offset == REG_IDLE_LIMIT || offset == REG_ERR_STATUS) ? REG_CTRL : offset, value, gap);
      if (c < 93) return config_packet(kind, 12'h038 + 12'(8 * (value[15:0] % 400)), value, gap);
      if (c < 96) return config_packet(2'd2, 12'h001 + 12'(value[2:0] % 7), 0, gap);
      return config_packet(2'd3, value[11:0], value, gap);
    end
    return write_packet(stream, line, random_combinable_mask(), 4'hF, 4'hF, 0, gap);
  endfunction

  task automatic random_traffic(int packets);
    for (int i = 0; i < packets; i++) begin
      while (ingress_queue.size() > 8) @(core_tick);
      send(random_packet());
    end
  endtask

  // CREDIT PROBE

  // With credits frozen, exactly as many one-line TLPs leave as the counts allow.
  task automatic credit_probe(int lines, int stream, int block);
    longint start_count;
    int expect_count;
    credit_mode_t saved = credit_mode;
    drain();
    credit_mode = CREDIT_NONE;
    wait_core(20);
    expect_count = credit_header;
    if (credit_data / 4 < expect_count) expect_count = credit_data / 4;
    if (lines < expect_count) expect_count = lines;
    start_count = tlps_at_egress;
    for (int i = 0; i < lines; i++) send_write(stream, block_line(32'h0000_00C0 + stream, block + i, 0), 16'hFFFF);
    wait_sent();
    wait_core(400);
    if (tlps_at_egress - start_count != expect_count)
      model.fail($sformatf("credit probe: %0d of %0d one-line TLPs left, expected %0d", tlps_at_egress - start_count, lines, expect_count));
    credit_mode = saved;
    drain();
  endtask

  // TESTS

  task automatic test_random();
    make_pools();
    stream_count = shared ? 32 : 12;
    read_mode = READ_RANDOM;
    for (int phase = 0; phase < 6; phase++) begin
      int mode = rng_test.below(3);
      credit_mode = (mode == 0) ? CREDIT_PROMPT : (mode == 1) ? CREDIT_STARVE : CREDIT_RANDOM;
      starve_period = 60 + rng_test.below(140);
      random_traffic(700);
    end
    read_mode = READ_TAKE;
  endtask

  task automatic test_sameline();
    bit [57:0] lines[8];
    // writes right behind a line that is full when allocated open a new line
    entry_sweep(0, 16'hFFFF);
    for (int i = 0; i < 8; i++) lines[i] = block_line(rng_test.word(), 40 + i / 4, i % 4);
    // merge, full close, and a write right behind the full close
    send_write(1, lines[0], 16'h00FF);
    send_write(1, lines[0], 16'hFF00);
    send_write(1, lines[0], 16'h000F);
    send_write(1, lines[0], 16'h000F);
    send_write(1, lines[0], 16'h0001);
    // same line of two streams
    send_write(2, lines[0], 16'h00F0);
    send_write(3, lines[0], 16'h00F0);
    send_write(2, lines[0], 16'h0F00);
    send(write_packet(1, lines[0], 16'h0100, 4'h1, 4'h1));
    send_write(1, lines[0], 16'h0100);
    wait_sent();
    offered_combinable = 0;
    accepted_combinable = 0;
    measuring = 1;
    for (int burst = 0; burst < 60; burst++) begin
      int stream = rng_test.below(3);
      bit [57:0] line = lines[rng_test.below(4)];
      int length = 2 + rng_test.below(10);
      for (int i = 0; i < length; i++) begin
        bit [15:0] m = rng_test.chance(30) ? 16'(1 << rng_test.below(16)) : random_combinable_mask();
        if (rng_test.chance(10)) m = 16'hFFFF;
        send_write(stream, line, m);
        if (rng_test.chance(15)) send_write(stream + 8, line, m);
      end
      if (burst % 6 == 5) begin
        for (int s = 0; s < 3; s++) send(write_packet(s, lines[0], 0, 4'hF, 4'hF, 1));
        for (int s = 8; s < 11; s++) send(write_packet(s, lines[0], 0, 4'hF, 4'hF, 1));
      end
      send_write(20, lines[1], 16'h0003, rng_test.below(3));
    end
    wait_sent();
    measuring = 0;
    if (accepted_combinable != offered_combinable)
      model.fail($sformatf("sameline: %0d of %0d back-to-back combinable writes accepted", accepted_combinable, offered_combinable));
    for (int s = 0; s < 32; s++) send(write_packet(s, lines[0], 0, 4'hF, 4'hF, 1));
    wait_sent();
    wait_core(30);
    model.expect_next_read = 0;
    config_read(REG_EVICTIONS);
    read_all_registers();
    wait_sent();
    wait_core(40);
    if (model.merges_unknown != 0) $display("sameline: %0d merges left open by back-pressure", model.merges_unknown);
    drain_all(16'hFFFF);
  endtask

  task automatic test_ordering();
    bit [57:0] a, b, c;
    a = block_line(32'h1234_5678, 9, 0);
    b = block_line(32'h1234_5678, 9, 1);
    c = block_line(32'h1234_5678, 10, 2);

    // partial write then a combinable write to the same dword
    send_write(0, a, 16'h00FF);
    send(write_packet(0, a, 16'h0010, 4'h3, 4'hF));
    send_write(0, a, 16'h0010);
    // combinable write then a partial write to the same line
    send_write(1, b, 16'hF00F);
    send(write_packet(1, b, 16'h0F00, 4'hC, 4'h3));
    // barrier on a stream with open and closed lines, then a write to the same line
    send_write(2, a, 16'hFFFF);
    send_write(2, b, 16'h0F0F);
    send_write(2, c, 16'h8001);
    send(write_packet(2, b, 16'h00F0, 4'hF, 4'hF, 1));
    send_write(2, b, 16'h00F0);
    send_write(2, c, 16'h0001);
    // empty barrier between two writes of one dword
    send_write(3, a, 16'h0004);
    send(write_packet(3, a, 0, 4'hF, 4'hF, 1));
    send_write(3, a, 16'h0004);
    // two partial writes back to back on one stream
    send(write_packet(4, a, 16'h0001, 4'h1, 4'hF));
    send(write_packet(4, b, 16'h0001, 4'h2, 4'hF));
    send_write(4, a, 16'h0003);
    send(write_packet(4, a, 16'h0002, 4'h4, 4'h4));
    wait_sent();

    // heavy mix on a few streams with starved credits so the lists fill
    make_pools();
    stream_count = 4;
    percent_partial = 20;
    percent_barrier = 12;
    percent_empty_barrier = 10;
    percent_empty_write = 2;
    percent_config = 3;
    for (int phase = 0; phase < 4; phase++) begin
      credit_mode = (phase % 2) ? CREDIT_STARVE : CREDIT_RANDOM;
      starve_period = 150;
      random_traffic(500);
    end
    credit_mode = CREDIT_PROMPT;
    drain_all();

    // empty barriers take no slot: far more of them than slots, one stream
    for (int i = 0; i < 150; i++) begin
      send(write_packet(5, a, 0, 4'(i), 4'(i / 16), 1));
      if (i % 3 == 0) send_write(5, pools[0][i % 4], 16'h0FF0 >> (i % 4));
      if (i % 5 == 0) send(write_packet(5, b, 0, 4'(i / 3), 4'(i / 7), 1, 0));
    end
    // empty writes are dropped
    send(write_packet(6, a, 0, 4'hF, 4'hF, 0));
    send(write_packet(6, a, 0, 4'h1, 4'h0, 0));
    config_read(REG_ERR_STATUS);
    config_write(REG_ERR_STATUS, 64'h4);
    config_read(REG_ERR_STATUS);
    wait_sent();
    murphi_recipes();

    // a partial or barrier write right behind a full line of its stream issues after it
    entry_sweep(1, 16'h40);
    entry_sweep(2, 16'h40);
    entry_sweep(3, 16'h40);
  endtask

  // Directed recipes from the protocol model check.
  task automatic murphi_recipes();
    bit [31:0] upper = 32'h3E3E_0000;
    int capacity_before, capacity_after;
    int limit;
    capacity_probe(capacity_before);

    // 1: dword 0 of X, a partial write to X, then all of X, one a cycle
    for (int round = 0; round < 4; round++) begin
      bit [57:0] x = block_line(upper, round, 0);
      send_write(round, x, 16'h0001);
      send(write_packet(round, x, 16'h0001 << round, 4'h3, 4'hF));
      send_write(round, x, 16'hFFFF);
    end
    wait_sent();

    // 2: a barrier on a stream with no open line while every miss evicts, then an empty barrier
    config_write(REG_IDLE_LIMIT, 16'hFFFF);
    for (int kind = 0; kind < 2; kind++) begin
      realtime accepted;
      longint start_count = sop_count_by_stream[29];
      int latency;
      int barrier_id;
      for (int i = 0; i < ENTRIES; i++) send_write(0, block_line(upper + 1, 100 * kind + i, 0), 16'h0001);
      if (kind == 1) send(write_packet(29, block_line(upper + 2, 0, 0), 0, 4'hF, 4'hF, 1));
      barrier_id = model.next_id + ingress_queue.size();
      send(write_packet(29, block_line(upper + 2, kind, 0), 16'h0300, 4'hF, 4'hF, 1));
      for (int i = ENTRIES; i < 40; i++) send_write(0, block_line(upper + 1, 100 * kind + i, 0), 16'h0001);
      while (model.next_id <= barrier_id) @(core_tick);
      accepted = $realtime;
      for (int i = 40; i < 100; i++) begin
        while (ingress_queue.size() > 8) @(core_tick);
        send_write(0, block_line(upper + 1, 100 * kind + i, 0), 16'h0001);
      end
      while (sop_count_by_stream[29] == start_count && $realtime - accepted < 2000 * core_period) @(core_tick);
      latency = (sop_count_by_stream[29] == start_count) ? 9999 : $rtoi((last_sop_time[29] - accepted) / core_period);
      $display("recipe 2: barrier latency %0d core cycles behind evicting misses", latency);
      if (latency > 100) model.fail($sformatf("recipe 2: a barrier waited %0d cycles behind evicting misses", latency));
      wait_sent();
    end
    drain_all(16'hFFFF);

    // 4: old A before new A after an idle close at IDLE_LIMIT 1
    config_write(REG_IDLE_LIMIT, 1);
    for (int delay = 0; delay < 10; delay++) begin
      bit [57:0] a = block_line(upper + 3, delay, 0);
      send_write(2, a, 16'h0001);
      if (delay % 2) send_write(2, a, 16'hFFFF, delay);
      else send(write_packet(2, a, 16'h0001, 4'h1, 4'hF, 0, delay));
    end
    wait_sent();

    // 5: an idle line while whole lines go every cycle
    limit = 10;
    config_write(REG_IDLE_LIMIT, limit);
    begin
      realtime written;
      longint start_count = sop_count_by_stream[5];
      int latency;
      send_write(5, block_line(upper + 4, 0, 0), 16'h0F00);
      wait_sent();
      written = $realtime;
      for (int i = 0; i < 120; i++) begin
        while (ingress_queue.size() > 8) @(core_tick);
        send_write((i % 3 == 0) ? 5 : 6, block_line(upper + 4, 1 + i, 0), 16'hFFFF);
      end
      while (sop_count_by_stream[5] == start_count && $realtime - written < 1000 * core_period) @(core_tick);
      latency = (sop_count_by_stream[5] == start_count) ? 9999 : $rtoi((last_sop_time[5] - written) / core_period);
      if (latency > 2 * limit + 4 + 150) model.fail($sformatf("recipe 5: an idle line waited %0d cycles", latency));
    end
    wait_sent();

    // 6: empty barrier on a stream with a closing line, then the same line again
    config_write(REG_IDLE_LIMIT, 16'h40);
    for (int i = 0; i < 70; i++) begin
      bit [57:0] c = block_line(upper + 5, i % 3, 0);
      send_write(7, c, 16'hFFFF);
      send(write_packet(7, c, 0, 4'hF, 4'hF, 1));
      send_write(7, c, 16'h0010);
      send(write_packet(7, c, 0, 4'h0, 4'h0, 0));
    end
    config_read(REG_ERR_STATUS);
    config_write(REG_ERR_STATUS, 64'h4);

    // 8 and 9: a packed pair and a line with dwords 0 and 15 while misses allocate every cycle
    credit_mode = CREDIT_STARVE;
    starve_period = 60;
    for (int round = 0; round < 6; round++) begin
      send_write(8, block_line(upper + 6, 2 * round, 0), 16'hFFFF);
      send_write(8, block_line(upper + 6, 2 * round, 1), 16'h0001);
      send_write(9, block_line(upper + 6, 2 * round + 1, 0), 16'h8001);
      send(write_packet(8, block_line(upper + 6, 2 * round, 2), 0, 4'hF, 4'hF, 1));
      send(write_packet(9, block_line(upper + 6, 2 * round, 2), 0, 4'hF, 4'hF, 1));
      for (int i = 0; i < 40; i++) begin
        while (ingress_queue.size() > 8) @(core_tick);
        send_write(10 + i % 20, block_line(upper + 7, 100 * round + i, 0), 16'h00FF);
      end
    end
    credit_mode = CREDIT_PROMPT;
    wait_sent();
    drain_all();
    capacity_probe(capacity_after);
    if (capacity_after != capacity_before)
      model.fail($sformatf("recipe 6: the block held %0d lines without credits at first and %0d after the empty barriers",
                           capacity_before, capacity_after));
  endtask

  // A line that is full when allocated, with a packet of its stream right behind it, in every entry in turn.
  // Open lines of stream 30 hold the entries below it.
  task automatic entry_sweep(int follower, bit [15:0] restore);
    bit [31:0] upper = 32'h6E6E_0000 + 32'(follower * 4);
    bit [15:0] filler_mask = 16'h0010;
    config_write(REG_IDLE_LIMIT, 16'hFFFF);
    wait_sent();
    wait_core(20);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      bit [57:0] x = block_line(upper, entry, 0);
      bit [57:0] y = block_line(upper, entry, 1);

      // The last entry is reached only with every other entry taken, so the oldest filler closes right before
      // it to leave an entry for the line behind without an eviction.
      if (entry == ENTRIES - 1) send_write(30, block_line(upper + 1, 0, 0), ~filler_mask);
      send_write(1, x, (follower == 3) ? 16'h0001 : 16'hFFFF);
      case (follower)
        0: begin
          send_write(1, x, 16'h0001);
          send_write(1, x, 16'hFFFE);
        end
        1: send(write_packet(1, y, 16'h0006, 4'h3, 4'hC));
        2: send(write_packet(1, y, 16'h0180, 4'hF, 4'hF, 1));
        // an empty barrier, then the same line in the next cycle, which only the epoch keeps apart
        default: begin
          send(write_packet(1, y, 16'h0000, 4'hF, 4'hF, 1));
          send_write(1, x, 16'hFFFF);
        end
      endcase
      send_write(30, block_line(upper + 1, entry, 0), filler_mask, 12);
    end
    send(write_packet(30, block_line(upper + 1, 0, 0), 0, 4'hF, 4'hF, 1, 12));
    drain_all(restore);
  endtask

  // ingress quiet for 300 cycles
  task automatic wait_stalled();
    int still = 0;
    while (still < 300 && ingress_queue.size() > 0) begin
      int seen = model.next_id;
      @(core_tick);
      still = (model.next_id == seen) ? still + 1 : 0;
    end
  endtask

  // Whole lines the block takes with no credits: FIFO entries, slots and the pipeline.
  task automatic capacity_probe(output int taken);
    int start_id;
    int credited;
    int expected;
    bit [31:0] upper = 32'h3F3F_0000 + rng_test.below(1000);
    drain();
    credit_mode = CREDIT_NONE;
    wait_core(20);
    credited = credit_header;
    if (credit_data / 4 < credited) credited = credit_data / 4;
    start_id = model.next_id;
    for (int i = 0; i < 300; i++) send_write(11, block_line(upper, i, 0), 16'hFFFF);
    wait_stalled();
    taken = model.next_id - start_id;
    $display("capacity without credits: %0d lines", taken);
    // Past the TLPs that the held credits release, the one-line TLPs fill the 64-entry data FIFO and the closed
    // lines hold all 64 slots. The write that waits for a slot in L then holds one packet each in D and I0, and
    // the skid buffer takes the one accepted while ing_ready falls.
    expected = credited + 64 + 64 + 4;
    if (taken != expected)
      model.fail($sformatf("capacity probe: the block took %0d whole lines without credits, expected %0d", taken, expected));

    // Slots are taken lowest first and none was freed after the FIFO filled, so the oldest 54 closed lines hold
    // slots 0 to 53. Credits for 54 more TLPs free exactly those, and slot 53 is then the only free slot when the
    // last write takes it.
    credit_mode = CREDIT_SCRIPT;
    for (int i = 0; i < 54; i++) credit_script.push_back({1'b1, 5'd4});
    wait_stalled();
    if (model.next_id - start_id - taken != 54)
      model.fail($sformatf("capacity probe: 54 TLPs freed 54 slots and the block took %0d more lines",
                           model.next_id - start_id - taken));
    credit_mode = CREDIT_PROMPT;
    drain();
  endtask

  task automatic test_packing();
    bit [31:0] upper = 32'hABCD_0001;
    config_write(REG_IDLE_LIMIT, 8);
    wait_sent();
    // whole lines in address order, one write each and two writes each
    credit_mode = CREDIT_NONE;
    for (int i = 0; i < 16; i++) send_write(7, block_line(upper, 20 + i / 4, i % 4), 16'hFFFF);
    for (int i = 0; i < 12; i++) begin
      send_write(8, block_line(upper, 30 + i / 4, i % 4), 16'h00FF);
      send_write(8, block_line(upper, 30 + i / 4, i % 4), 16'hFF00);
    end
    wait_sent();
    wait_core(100);
    credit_mode = CREDIT_PROMPT;
    wait_core(200);
    // continuing lines on either side of an empty barrier, queued behind a full FIFO
    credit_mode = CREDIT_NONE;
    for (int i = 0; i < 104; i++) send_write(6, block_line(upper, 90 + i / 4, i % 4), 16'hFFFF);
    send_write(15, block_line(upper, 120, 0), 16'hFFFF);
    send(write_packet(15, block_line(upper, 121, 0), 16'h0000, 4'hF, 4'hF, 1));
    send_write(15, block_line(upper, 120, 1), 16'hFFFF);
    send_write(15, block_line(upper, 120, 2), 16'hFFFF);
    wait_sent();
    wait_core(100);
    credit_mode = CREDIT_PROMPT;
    wait_core(400);
    // dword 15 and dword 0 across lines and across a block end
    for (int i = 0; i < 8; i++) send_write(9, block_line(upper, 40 + i / 4, i % 4), 16'h8001);
    // neighbours of different streams
    send_write(10, block_line(upper, 50, 0), 16'hFFFF);
    send_write(11, block_line(upper, 50, 1), 16'hFFFF);
    send_write(10, block_line(upper, 50, 2), 16'hFFFF);
    // holes
    send_write(12, block_line(upper, 51, 0), 16'h0F0F);
    send_write(12, block_line(upper, 51, 1), 16'hF0F0);
    send_write(12, block_line(upper, 51, 2), 16'h5555);
    send_write(12, block_line(upper, 51, 3), 16'hAAAA);
    // partial and barrier writes with holes and single dwords
    send(write_packet(13, block_line(upper, 52, 0), 16'h0F0F, 4'h3, 4'hC));
    send(write_packet(13, block_line(upper, 52, 1), 16'h8001, 4'h8, 4'h1));
    send(write_packet(13, block_line(upper, 52, 2), 16'h0040, 4'h6, 4'h7));
    send(write_packet(13, block_line(upper, 52, 3), 16'hFFFF, 4'hE, 4'hF, 1));
    send(write_packet(13, block_line(upper, 53, 0), 16'hF00F, 4'hF, 4'hF, 1));
    send(write_packet(13, block_line(upper, 53, 1), 16'h0100, 4'hF, 4'h3, 1));
    // ordinary line behind a partial write of the line before it
    send(write_packet(14, block_line(upper, 54, 0), 16'hFFFF, 4'hF, 4'h7));
    send_write(14, block_line(upper, 54, 1), 16'hFFFF);
    send_write(14, block_line(upper, 54, 2), 16'hFFFF);
    wait_sent();
    wait_core(200);
    // random masks on sequential lines, credits in bursts
    credit_mode = CREDIT_STARVE;
    starve_period = 150;
    for (int i = 0; i < 600; i++) begin
      int stream = 16 + rng_test.below(4);
      int index = rng_test.below(12);
      bit [15:0] m = rng_test.chance(50) ? 16'hFFFF : (rng_test.chance(50) ? 16'hFF00 : random_combinable_mask());
      while (ingress_queue.size() > 8) @(core_tick);
      send_write(stream, block_line(upper + stream, 60 + index / 4, index % 4), m, rng_test.chance(10) ? rng_test.below(20) : 0);
    end
    credit_mode = CREDIT_PROMPT;
    drain_all();
    $display("packing: %0d of %0d TLPs carried more than one line", model.multi_line_tlps, model.tlp_total);
  endtask

  task automatic test_credits();
    int total_lines;
    make_pools();
    stream_count = 8;
    // starvation and bursts
    credit_mode = CREDIT_STARVE;
    starve_period = 200;
    random_traffic(800);
    credit_mode = CREDIT_RANDOM;
    random_traffic(600);
    credit_mode = CREDIT_PROMPT;
    drain_all();
    credit_probe(credit_header + 3, 3, 1000);
    // the whole range of both counts: 255 header and 4095 data credits
    drain();
    credit_mode = CREDIT_SCRIPT;
    for (int i = 0; i < 260; i++) credit_script.push_back({1'b1, 5'd16});
    wait_core(400);
    credit_mode = CREDIT_NONE;
    if (credit_header != 255 || credit_data != 4095)
      model.fail($sformatf("bench could not fill the credits (%0d, %0d)", credit_header, credit_data));
    begin
      longint start_count = tlps_at_egress;
      for (int i = 0; i < 1027; i++) begin
        if (i == 258) begin
          wait_sent();
          wait_core(500);
          if (tlps_at_egress - start_count != 255)
            model.fail($sformatf("credit range: %0d one-line TLPs left on 255 header credits", tlps_at_egress - start_count));
          credit_mode = CREDIT_HEADERS;
        end
        while (ingress_queue.size() > 4) @(core_tick);
        send_write(4 + i % 4, block_line(32'h0000_00D0, 2000 + i, 0), 16'hFFFF);
      end
      wait_sent();
      wait_core(600);
      if (tlps_at_egress - start_count != 1023)
        model.fail($sformatf("credit range: %0d one-line TLPs left on 4095 data credits, expected 1023", tlps_at_egress - start_count));
      credit_mode = CREDIT_PROMPT;
      drain();
    end
    // credits returned one at a time
    credit_mode = CREDIT_RANDOM;
    random_traffic(400);
    drain_all();
    credit_probe(5, 6, 3000);
  endtask

  task automatic test_config();
    read_mode = READ_TAKE;
    // reset values
    read_all_registers();
    wait_sent();
    // CTRL is reserved, IDLE_LIMIT keeps 16 bits
    config_write(REG_CTRL, 64'hFFFF_FFFF_FFFF_FFFF);
    config_read(REG_CTRL);
    config_write(REG_IDLE_LIMIT, 64'hFFFF_FFFF_FFFF_1234);
    config_read(REG_IDLE_LIMIT);
    config_write(REG_IDLE_LIMIT, 0);
    config_read(REG_IDLE_LIMIT);
    // counters are read-only
    config_write(REG_WRITES_IN, 64'h1234);
    config_write(REG_MERGES, 64'h1234);
    config_write(REG_EVICTIONS, 64'h1234);
    config_write(REG_TLPS_OUT, 64'h1234);
    read_all_registers();
    // error bits, one at a time, and their clearing
    send(config_packet(2'd3, 12'h008, 64'h55));
    config_read(REG_ERR_STATUS);
    config_read(12'h038);
    config_read(REG_ERR_STATUS);
    config_write(REG_ERR_STATUS, 64'h1);
    config_read(REG_ERR_STATUS);
    send(write_packet(0, 58'h0, 0, 4'hF, 4'hF, 0));
    config_read(REG_ERR_STATUS);
    config_write(REG_ERR_STATUS, 64'hFFFF_FFFF_FFFF_FFF8);
    config_read(REG_ERR_STATUS);
    config_write(REG_ERR_STATUS, 64'h2);
    config_read(REG_ERR_STATUS);
    config_write(12'hFF8, 64'h0);
    config_read(REG_ERR_STATUS);
    config_write(REG_ERR_STATUS, 64'h7);
    config_read(REG_ERR_STATUS);
    config_write(12'h00C, 64'h1);
    config_read(REG_IDLE_LIMIT);
    config_read(12'h004);
    config_read(REG_ERR_STATUS);
    config_write(REG_ERR_STATUS, 64'h7);
    send(config_packet(2'd3, 12'h000, 64'h0));
    send(write_packet(1, 58'h0, 0, 4'h0, 4'h0, 0));
    config_read(12'h7F0);
    config_read(REG_ERR_STATUS);
    config_write(REG_ERR_STATUS, 64'h7);
    config_read(REG_ERR_STATUS);
    wait_sent();
    wait_core(30);

    // counters with exact merges and evictions: a full table, then ten more misses
    config_write(REG_IDLE_LIMIT, 16'hFFFF);
    wait_sent();
    drain();
    wait_core(20);
    for (int i = 0; i < ENTRIES; i++) send_write(i % 8, block_line(32'h77, 500 + i, 0), 16'h0001 << (i % 4));
    for (int i = 0; i < ENTRIES; i += 3) send_write(i % 8, block_line(32'h77, 500 + i, 0), 16'h0100);
    for (int i = 0; i < 10; i++) send_write(8 + i, block_line(32'h77, 600 + i, 0), 16'h0010);
    send_write(8, block_line(32'h77, 600, 0), 16'h0020);
    wait_sent();
    wait_core(30);
    model.expect_next_read = 10;
    config_read(REG_EVICTIONS);
    wait_sent();
    read_all_registers();
    wait_sent();
    wait_core(30);
    drain_all(16'hFFFF);
    quiet_reads();

    // read return held back: later packets proceed, a second read waits
    read_mode = READ_HOLD;
    config_read(REG_WRITES_IN);
    for (int i = 0; i < 6; i++) send_write(21, block_line(32'h78, 700 + i, 0), 16'hFFFF);
    wait_sent();
    begin
      longint start_count = tlps_at_egress;
      wait_core(120);
      if (tlps_at_egress - start_count < 6) model.fail("writes behind an outstanding read did not proceed");
    end
    config_read(REG_MERGES);
    send_write(22, block_line(32'h78, 710, 0), 16'hFFFF);
    wait_core(80);
    read_mode = READ_RANDOM;
    wait_sent();
    wait_core(80);
    read_mode = READ_TAKE;

    // idle close timing at several limits
    idle_probe(0);
    idle_probe(3);
    idle_probe(20);
    idle_probe(100);
    config_write(REG_IDLE_LIMIT, 16'h40);

    // random traffic with register reads
    make_pools();
    stream_count = 16;
    percent_config = 15;
    read_mode = READ_RANDOM;
    credit_mode = CREDIT_RANDOM;
    random_traffic(800);
    read_mode = READ_TAKE;
  endtask

  // A lone line closes between IDLE_LIMIT and 2 * IDLE_LIMIT + 4 cycles after its last write.
  task automatic idle_probe(int limit);
    int effective = (limit == 0) ? 1 : limit;
    realtime written, seen;
    longint start_count;
    credit_mode = CREDIT_PROMPT;
    drain();
    config_write(REG_IDLE_LIMIT, limit);
    wait_sent();
    wait_core(10);
    start_count = sop_count_by_stream[23];
    send_write(23, block_line(32'h79, 800 + limit, 0), 16'h00F0);
    wait_sent();
    written = $realtime;
    while (sop_count_by_stream[23] == start_count && $realtime - written < (2 * effective + 200) * core_period) @(core_tick);
    seen = last_sop_time[23];
    if (sop_count_by_stream[23] == start_count) model.fail($sformatf("idle limit %0d: the line never left", limit));
    else if (seen - written < effective * core_period)
      model.fail($sformatf("idle limit %0d: the line left %0.1f ns after its write", limit, seen - written));
    else if (seen - written > (2 * effective + 4 + 60) * core_period)
      model.fail($sformatf("idle limit %0d: the line left %0.1f ns after its write", limit, seen - written));
  endtask

  task automatic test_reset_core();
    make_pools();
    stream_count = 10;
    credit_mode = CREDIT_STARVE;
    starve_period = 150;
    percent_config = 0;
    config_write(REG_IDLE_LIMIT, 16'h21);
    random_traffic(600);
    // a write is offered at the edge after the reset falls and when ready rises
    combinable_only = 1;
    random_traffic(10);
    core_reset(12);
    random_traffic(20);
    wait_ready();
    random_traffic(200);
    combinable_only = 0;
    credit_mode = CREDIT_PROMPT;
    drain_all();
    read_all_registers();
    wait_sent();
    credit_probe(credit_header + 2, 2, 4000);
    // reset again while a TLP is on the egress and barriers are queued
    percent_barrier = 10;
    credit_mode = CREDIT_STARVE;
    random_traffic(400);
    combinable_only = 1;
    wait_tlp_start(0);
    core_reset(9);
    random_traffic(20);
    wait_ready();
    combinable_only = 0;
    percent_config = 4;
    random_traffic(300);
    credit_mode = CREDIT_PROMPT;
  endtask

  task automatic test_reset_pcie();
    make_pools();
    stream_count = 10;
    percent_config = 0;
    percent_barrier = 10;
    config_write(REG_IDLE_LIMIT, 16'h33);
    // barriers queued behind starved credits
    credit_mode = CREDIT_STARVE;
    starve_period = 200;
    random_traffic(500);
    combinable_only = 1;
    random_traffic(10);
    // one-line writes offered through the reset; only the credits of edge 3 count
    credit_mode = CREDIT_NONE;
    release_script.push_back(6'h30);
    release_script.push_back(6'h30);
    release_script.push_back({1'b1, 5'd4});
    ingress_queue.delete();
    for (int i = 0; i < 4; i++) send_write(2 + i, block_line(32'h90, 3000 + i, 0), 16'hFFFF);
    pcie_reset(14);
    wait_ready();
    begin
      longint start_count = tlps_at_egress;
      for (int i = 4; i < 7; i++) send_write(2 + i, block_line(32'h90, 3000 + i, 0), 16'hFFFF);
      wait_sent();
      wait_core(300);
      if (credit_header != 0 || credit_data != 0)
        model.fail($sformatf("bench credit count after reset %0d %0d", credit_header, credit_data));
      if (tlps_at_egress - start_count != 1)
        model.fail($sformatf("after a PCIe reset, %0d TLPs left on the credits of edge 3, expected 1", tlps_at_egress - start_count));
    end
    credit_mode = CREDIT_PROMPT;
    drain();
    combinable_only = 0;
    quiet_reads();
    // reset while a TLP is on the egress
    credit_mode = CREDIT_RANDOM;
    random_traffic(300);
    combinable_only = 1;
    wait_tlp_start(1);
    repeat (3) release_script.push_back(6'h00);
    pcie_reset(10);
    random_traffic(20);
    wait_ready();
    credit_mode = CREDIT_PROMPT;
    random_traffic(200);
    combinable_only = 0;
    drain();
    quiet_reads();
    percent_config = 4;
    random_traffic(300);
    reset_behind_read();
  endtask

  // Whole lines with no credits fill the block until a write waits for a slot. A read placed a few lines
  // short of that point returns, so that at the reset only the writes accepted behind it may go either
  // way, the waiting ones included, however long they have waited.
  task automatic reset_behind_read();
    bit [31:0] upper = 32'h0000_0092;
    int capacity;
    int start_id;
    int read_id;
    read_mode = READ_TAKE;
    credit_mode = CREDIT_PROMPT;
    drain();

    // lines taken before ing_ready stays low
    credit_mode = CREDIT_NONE;
    wait_core(20);
    start_id = model.next_id;
    for (int i = 0; i < 300; i++) send_write(12, block_line(upper, i, 0), 16'hFFFF);
    wait_stalled();
    capacity = model.next_id - start_id;
    ingress_queue.delete();
    credit_mode = CREDIT_PROMPT;
    drain();

    // six lines short, the read, then ten more
    credit_mode = CREDIT_NONE;
    wait_core(20);
    for (int i = 0; i < capacity - 6; i++) send_write(12, block_line(upper + 1, i, 0), 16'hFFFF);
    read_id = model.next_id + ingress_queue.size();
    config_read(REG_WRITES_IN);
    for (int i = 0; i < 10; i++) send_write(12, block_line(upper + 2, i, 0), 16'hFFFF);
    wait_stalled();
    if (model.known_processed < read_id)
      model.fail($sformatf("reset behind a read: the read in front of the waiting writes did not return (%0d lines taken)", capacity));
    ingress_queue.delete();
    wait_core(200);
    $display("reset behind a read: %0d lines taken with no credits, %0d packets accepted behind the read",
             capacity, model.next_id - read_id - 1);
    pcie_reset(10);
    wait_ready();
    credit_mode = CREDIT_PROMPT;
    drain();
    quiet_reads();
  endtask

  task automatic test_review();
    review_r1();
    review_r2();
    review_r3();
    review_a();
    review_b();
    review_flood();
    review_c(8, 0);
    review_c(32, 0);
    review_c(8, 1);
    for (int delay = 1; delay <= 4; delay++) begin
      review_d(25, 0, delay);
      review_d(25, 1, delay);
    end
  endtask

  // partial writes of 31 streams one a cycle do not starve an idle line of the 32nd
  task automatic review_flood();
    int limit = 20;
    int worst = 0;
    config_write(REG_IDLE_LIMIT, limit);
    wait_sent();
    for (int round = 0; round < 2; round++) begin
      realtime written;
      longint start_count = sop_count_by_stream[31];
      int latency;
      for (int i = 0; i < 40; i++) send(write_packet(i % 31, block_line(32'h5C5C, 1000 * round + i, 0), 16'h0001 << (i % 16), 4'h1, 4'hF));
      send_write(31, block_line(32'h5C5D, round, 0), 16'h00F0);
      while (ingress_queue.size() > 0) @(core_tick);
      written = $realtime;
      for (int i = 40; i < 400; i++) begin
        while (ingress_queue.size() > 8) @(core_tick);
        send(write_packet(i % 31, block_line(32'h5C5C, 1000 * round + i, 0), 16'h0001 << (i % 16), 4'h1, 4'hF));
      end
      while (sop_count_by_stream[31] == start_count && $realtime - written < 3000 * core_period) @(core_tick);
      latency = (sop_count_by_stream[31] == start_count) ? 9999 : $rtoi((last_sop_time[31] - written) / core_period);
      if (latency > worst) worst = latency;
      wait_sent();
    end
    $display("review flood: idle line left %0d core cycles after its write at most", worst);
    if (worst > 2 * limit + 4 + 150) model.fail($sformatf("review flood: an idle line waited %0d cycles behind partial writes", worst));
    drain_all();
  endtask

  // R1: partial write to an open line while the close port is busy, then a whole dword of it
  task automatic review_r1();
    bit [57:0] x = block_line(32'h5151, 1, 0);
    config_write(REG_IDLE_LIMIT, 16'h200);
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 20; i++) send_write(1, block_line(32'h5152, 10 + i, 0), 16'h00F0);
      send_write(2, x, 16'h00FF);
      send(write_packet(1, x, 0, 4'hF, 4'hF, 1, round));
      send(write_packet(2, x, 16'h0008, 4'h3, 4'h3));
      send_write(2, x, 16'h0008, round % 2);
      send_write(2, x, 16'h00F0);
    end
    wait_sent();
    drain_all();
  endtask

  // R2: lines with holes drained while misses allocate every cycle
  task automatic review_r2();
    longint evictions;
    config_write(REG_IDLE_LIMIT, 16'hFFFF);
    read_now(REG_EVICTIONS, evictions);
    credit_mode = CREDIT_RANDOM;
    for (int i = 0; i < 400; i++) begin
      while (ingress_queue.size() > 8) @(core_tick);
      send_write(i % 31, block_line(32'h5252, 5000 + i, 0), 16'h0F0F);
    end
    credit_mode = CREDIT_PROMPT;
    wait_sent();
    wait_core(30);
    model.expect_next_read = evictions + 400 - ENTRIES;
    config_read(REG_EVICTIONS);
    drain_all();
  endtask

  // The value of a register read at once, with the return taken.
  task automatic read_now(bit [11:0] offset, output longint value);
    read_mode_t saved = read_mode;
    longint checked = model.reads_checked;
    read_mode = READ_TAKE;
    wait_sent();
    config_read(offset);
    while (model.reads_checked == checked || model.read_expect.size() > 0) @(core_tick);
    value = model.last_read_value;
    read_mode = saved;
  endtask

  // R3: a barrier on an idle stream while 31 streams miss every cycle with a full table
  task automatic review_r3();
    realtime accepted;
    longint start_count;
    int worst = 0;
    longint evictions;
    config_write(REG_IDLE_LIMIT, 16'hFFFF);
    read_now(REG_EVICTIONS, evictions);
    credit_mode = CREDIT_PROMPT;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 80; i++) begin
        while (ingress_queue.size() > 8) @(core_tick);
        send_write(i % 31, block_line(32'h5353, 6000 + 200 * round + i, 0), 16'h7FFF);
      end
      start_count = sop_count_by_stream[31];
      send(write_packet(31, block_line(32'h5354, round, 0), 16'h0003, 4'hF, 4'hF, 1));
      while (ingress_queue.size() > 0) @(core_tick);
      accepted = $realtime;
      for (int i = 80; i < 200; i++) begin
        while (ingress_queue.size() > 8) @(core_tick);
        send_write(i % 31, block_line(32'h5353, 6000 + 200 * round + i, 0), 16'h7FFF);
      end
      while (sop_count_by_stream[31] == start_count && $realtime - accepted < 2000 * core_period) @(core_tick);
      begin
        int latency = $rtoi((last_sop_time[31] - accepted) / core_period);
        if (sop_count_by_stream[31] == start_count) latency = 9999;
        if (latency > worst) worst = latency;
      end
    end
    $display("R3 barrier latency under evictions: %0d core cycles at most", worst);
    if (worst > 100) model.fail($sformatf("R3: a barrier took %0d cycles to issue under evictions", worst));
    wait_sent();
    wait_core(30);
    model.expect_next_read = evictions + 800 - ENTRIES;
    config_read(REG_EVICTIONS);
    drain_all();
  endtask

  // (a) a line closed idle and waiting for the port, then the same line written again
  task automatic review_a();
    int limit = 16;
    config_write(REG_IDLE_LIMIT, limit);
    wait_sent();
    for (int delay = limit - 2; delay <= 2 * limit + 8; delay++) begin
      bit [57:0] a = block_line(32'h5A5A, 10 + delay, 0);
      for (int i = 0; i < 12; i++) send_write(i + 1, block_line(32'h5A5B + delay, i, 0), 16'h0FF0);
      send_write(0, a, 16'h0F0F);
      if (delay % 2) send_write(0, a, 16'hFFFF, delay);
      else send(write_packet(0, a, 16'h00FF, 4'h7, 4'hF, 0, delay));
      send_write(0, a, 16'h00F0);
      wait_sent();
    end
    drain_all();
  endtask

  // (b) full lines every cycle on one stream do not starve an idle line of another
  task automatic review_b();
    int limit = 12;
    int worst = 0;
    config_write(REG_IDLE_LIMIT, limit);
    wait_sent();
    for (int round = 0; round < 4; round++) begin
      realtime written;
      longint start_count = sop_count_by_stream[25];
      for (int i = 0; i < 20; i++) send_write(24, block_line(32'h5B5B, 400 * round + i, 0), 16'hFFFF);
      send_write(25, block_line(32'h5B5C, round, 0), 16'h0FF0);
      send_write(24, block_line(32'h5B5B, 400 * round + 20, 0), 16'hFFFF);
      while (ingress_queue.size() > 1) @(core_tick);
      written = $realtime;
      for (int i = 20; i < 360; i++) begin
        while (ingress_queue.size() > 8) @(core_tick);
        send_write(24, block_line(32'h5B5B, 400 * round + i, 0), 16'hFFFF);
      end
      while (sop_count_by_stream[25] == start_count && $realtime - written < 3000 * core_period) @(core_tick);
      begin
        int latency = $rtoi((last_sop_time[25] - written) / core_period);
        if (sop_count_by_stream[25] == start_count) latency = 9999;
        if (latency > worst) worst = latency;
      end
    end
    $display("review (b): idle line left %0d core cycles after its write at most", worst);
    if (worst > 2 * limit + 4 + 150) model.fail($sformatf("review (b): an idle line waited %0d cycles behind full lines", worst));
    drain_all();
  endtask

  // (c) eight open lines stay open while lines that close at once take the other 16 entries, with a barrier
  // or partial write every so many packets holding the close port
  task automatic review_c(int spacing, bit partial);
    bit [31:0] upper = 32'h5C5E_0000 + 32'(spacing * 2 + partial);
    longint merges;
    longint evictions;
    longint value;
    int saved_junk = junk_percent;
    credit_mode = CREDIT_PROMPT;
    config_write(REG_IDLE_LIMIT, 16'hFFFF);
    wait_sent();
    wait_core(20);

    // open lines, oldest in the table
    for (int i = 0; i < 8; i++) send_write(16 + i, block_line(upper, i, 0), 16'h00FF);
    wait_sent();
    wait_core(50);
    read_now(REG_MERGES, merges);
    read_now(REG_EVICTIONS, evictions);

    // ing_valid held at 1, each packet taken as soon as ing_ready allows
    junk_percent = 100;
    for (int i = 0; i < 800; i++) begin
      int stream = rng_test.below(16);
      bit [57:0] line = block_line(rng_test.word(), i / 4, i % 4);
      while (ingress_queue.size() > 8) @(core_tick);
      if (i % spacing != spacing - 1) send_write(stream, line, 16'hFFFF);
      else if (partial) send(write_packet(stream, line, 16'hFFFF, partial_be(), 4'hF));
      else send(write_packet(stream, line, 16'hFFFF, 4'hF, 4'hF, 1));
    end
    wait_sent();
    junk_percent = saved_junk;
    wait_core(50);
    model.expect_next_read = evictions;
    read_now(REG_EVICTIONS, value);
    $display("review (c): %0d evictions with a %s write every %0d packets", value - evictions,
             partial ? "partial" : "barrier", spacing);

    // the rest of each open line, which merges
    for (int i = 0; i < 8; i++) send_write(16 + i, block_line(upper, i, 0), 16'hFF00);
    wait_sent();
    wait_core(30);
    model.expect_next_read = merges + 8;
    read_now(REG_MERGES, value);
    $display("review (c): %0d of 8 open lines merged", value - merges);
    drain_all();
  endtask

  // (d) a miss right behind a barrier that closed a line of a full table takes its entry and evicts nothing
  task automatic review_d(int barrier_stream, bit with_data, int delay);
    bit [31:0] upper = 32'h5D5D_0000 + 32'(barrier_stream * 16 + with_data * 8 + delay);
    longint merges;
    longint evictions;
    longint value;
    int first_id;
    int saved_junk = junk_percent;
    credit_mode = CREDIT_PROMPT;
    drain_all(16'hFFFF);
    read_now(REG_EVICTIONS, evictions);
    read_now(REG_MERGES, merges);

    // a full table, oldest line on stream 2, then the barrier, the miss and the oldest line again
    junk_percent = 100;
    first_id = model.next_id;
    for (int i = 0; i < ENTRIES; i++) send_write(2 + i, block_line(upper, i, 0), 16'h0001);
    send(write_packet(barrier_stream, block_line(upper, ENTRIES, 0), with_data ? 16'h0002 : 16'h0000, 4'hF, 4'hF, 1, 1));
    send_write(0, block_line(upper, ENTRIES + 1, 0), 16'h0004, delay - 1);
    send_write(2, block_line(upper, 0, 0), 16'h0008);
    wait_sent();
    junk_percent = saved_junk;

    // A packet held back by ing_ready would spread the sequence out, so every acceptance cycle is checked.
    for (int k = 1; k < ENTRIES + 3; k++) begin
      longint spacing = model.by_id[first_id + k].cycle - model.by_id[first_id + k - 1].cycle;
      int meant = (k == ENTRIES) ? 2 : (k == ENTRIES + 1) ? delay : 1;
      if (spacing != meant)
        model.fail($sformatf("bench: review (d) packet %0d accepted %0d cycles behind the one before, meant %0d", k, spacing, meant));
    end

    wait_core(30);
    model.expect_next_read = evictions;
    read_now(REG_EVICTIONS, value);
    evictions = value - evictions;
    model.expect_next_read = merges + 1;
    read_now(REG_MERGES, value);
    merges = value - merges;
    $display("review (d): %0d evictions, %0d merges with a miss %0d cycles behind %s on stream %0d",
             evictions, merges, delay, with_data ? "a barrier write" : "an empty barrier", barrier_stream);
    drain_all();
  endtask

  task automatic test_workload();
    int streams = 8;
    int position[32];
    bit [31:0] upper[32];
    longint window_start;
    realtime window_start_time;
    for (int s = 0; s < 32; s++) begin
      position[s] = 0;
      upper[s] = rng_test.word();
    end
    credit_mode = CREDIT_PROMPT;
    read_mode = READ_RANDOM;
    // warm-up with mixed traffic
    make_pools();
    stream_count = 16;
    random_traffic(400);
    wait_sent();
    // measurement: aligned chunks that fill lines in order, several streams interleaved
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        wait_sent();
        offered_combinable = 0;
        accepted_combinable = 0;
        measuring = 1;
        window_start = core_cycle;
        window_start_time = $realtime;
      end
      for (int i = 0; i < 2500; i++) begin
        int s = rng_test.below(streams);
        int size = (rng_test.below(4) == 0) ? 16 : (rng_test.chance(50) ? 8 : 4);
        int dword = position[s] % 16;
        bit [57:0] line = {upper[s], 26'(position[s] / 16)};
        if (dword % size != 0) size = 4;
        while (ingress_queue.size() > 6) @(core_tick);
        send_write(s, line, run_mask(dword, size));
        position[s] += size;
      end
      wait_sent();
    end
    measuring = 0;
    $display("workload: %0d of %0d combinable offers accepted in %0d cycles", accepted_combinable, offered_combinable,
             core_cycle - window_start);
    $display("FIGURE workload_start_ns %0d", $rtoi(window_start_time));
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    if (offered_combinable > 0) begin
      int percent = int'((accepted_combinable * 100) / offered_combinable);
      $display("FIGURE ingress_accept_pct %0d", percent);
      if (percent < 100) model.fail($sformatf("workload: %0d%% of combinable writes accepted", percent));
    end
    // cool-down with mixed traffic
    stream_count = 16;
    random_traffic(400);
    read_mode = READ_TAKE;
  endtask

  task automatic test_linklimited();
    config_write(REG_IDLE_LIMIT, 16'h30);
    credit_mode = CREDIT_PROMPT;
    for (int i = 0; i < 2500; i++) begin
      int s = rng_test.below(16);
      bit [15:0] m = 16'hFFFF;
      m[1 + rng_test.below(14)] = 0;
      while (ingress_queue.size() > 8) @(core_tick);
      send_write(s, block_line(32'h4C4C + s, i, 0), m);
      if (rng_test.chance(20)) send_write(s, block_line(32'h4C4C + s, i, 0), m & 16'h00FF);
    end
    wait_sent();
  endtask

  // MAIN

  initial begin : watchdog
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 200.0;
    #(watchdog_us * 1000.0);
    model.fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    shared = $test$plusargs("shared");
    rng_test = new(64'(seed) * 3 + 1);
    rng_core = new(64'(seed) * 5 + 2);
    rng_pcie = new(64'(seed) * 7 + 3);
    model = new;

    // power-up: both resets low, then released on their own clocks
    wait_core(24);
    @(pcie_tick);
    rst_pcie_n = 1;
    @(core_tick);
    rst_core_n = 1;
    wait_ready();

    case (test_name)
      "random": test_random();
      "sameline": test_sameline();
      "ordering": test_ordering();
      "packing": test_packing();
      "credits": test_credits();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_pcie": test_reset_pcie();
      "review": test_review();
      "workload": test_workload();
      "linklimited": test_linklimited();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase

    // everything out, nothing left, registers as the model has them
    credit_mode = CREDIT_PROMPT;
    read_mode = READ_TAKE;
    drain_all();
    quiet_reads();
    wait_core(200);
    if (model.report_missing(8) == 0 && model.read_expect.size() != 0)
      model.fail($sformatf("%0d register reads never returned", model.read_expect.size()));
    if (rxd_checked == 0) model.fail("rxd_out was never checked");
    $display("%s: %0d packets, %0d TLPs, %0d dwords out, %0d reads checked, %0d core cycles, %0d merges certain, %0d open",
             test_name, model.next_id, model.tlp_total, model.dwords_out, model.reads_checked, core_cycle,
             model.merges_certain, model.merges_unknown);
    $display("FIGURE cycles %0d", core_cycle);
    if (model.error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.error_count);
    $finish;
  end

endmodule
