`timescale 1ns/1ps

package wce_model_pkg;

  typedef enum int {COMBINE, PARTIAL, BARRIER, EMPTY_BARRIER, EMPTY_WRITE, CONFIG_WRITE, CONFIG_READ, RESERVED, RESET_CORE, RESET_PCIE} packet_class_t;

  localparam bit [11:0] REG_CTRL        = 12'h000;
  localparam bit [11:0] REG_IDLE_LIMIT  = 12'h008;
  localparam bit [11:0] REG_ERR_STATUS  = 12'h010;
  localparam bit [11:0] REG_WRITES_IN   = 12'h018;
  localparam bit [11:0] REG_MERGES      = 12'h020;
  localparam bit [11:0] REG_EVICTIONS   = 12'h028;
  localparam bit [11:0] REG_TLPS_OUT    = 12'h030;

  localparam int ERR_BAD_KIND    = 0;
  localparam int ERR_BAD_ADDR    = 1;
  localparam int ERR_EMPTY_WRITE = 2;

  typedef bit [66:0] dword_key_t;   // stream, dword address
  typedef bit [62:0] line_key_t;    // stream, line address

  // RANDOM NUMBERS

  // The bench draws from its own generators so that every simulator sees the same stimulus.
  class wce_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function bit [31:0] word();
      bit [63:0] v = next();
      return v[63:32];
    endfunction

    function int below(int n);
      bit [63:0] v = next();
      if (n <= 1) return 0;
      return int'(v[62:31] % 32'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [511:0] wide();
      bit [511:0] v;
      for (int i = 0; i < 16; i++) v[32*i +: 32] = word();
      return v;
    endfunction
  endclass

  // PACKETS

  class wce_packet;
    int            id;
    bit [1:0]      kind;
    bit [63:0]     addr;
    bit [511:0]    data;
    bit [15:0]     dw_en;
    bit [3:0]      first_be;
    bit [3:0]      last_be;
    bit [4:0]      stream;
    bit            barrier;
    packet_class_t cls;
    longint        cycle;
    bit            optional;      // may be lost to a reset in progress
    longint        tlps_at;       // TLPs seen at the egress when a read was accepted
    bit            tlps_known_at;
    bit            exact;         // read taken at a quiet point
    bit            uncertain;     // may not have been processed before a reset
    longint        expect_value;  // the bench's own expectation of a read, or -1
    bit            counted_write; // added to writes_low
    bit            counted_merge; // added to merges_low
    bit            set_empty_write; // turned ERR_STATUS.EMPTY_WRITE on

    function void classify();
      case (kind)
        2'd0: begin
          if (barrier) cls = (dw_en == 0) ? EMPTY_BARRIER : BARRIER;
          else if (dw_en == 0) cls = EMPTY_WRITE;
          else if (first_be == 4'hF && last_be == 4'hF) cls = COMBINE;
          else cls = PARTIAL;
        end
        2'd1: cls = CONFIG_WRITE;
        2'd2: cls = CONFIG_READ;
        default: cls = RESERVED;
      endcase
    endfunction

    function bit [57:0] line();
      return addr[63:6];
    endfunction

    function int lowest();
      for (int i = 0; i < 16; i++) if (dw_en[i]) return i;
      return -1;
    endfunction

    function int highest();
      for (int i = 15; i >= 0; i--) if (dw_en[i]) return i;
      return -1;
    endfunction

    // byte enables that the write gives dword i
    function bit [3:0] dword_be(int i);
      int low = lowest();
      int high = highest();
      if (i == low && i == high) return first_be & last_be;
      if (i == low) return first_be;
      if (i == high) return last_be;
      return 4'hF;
    endfunction

    function bit is_data_write();
      return cls == COMBINE || cls == PARTIAL || cls == BARRIER;
    endfunction
  endclass

  typedef struct {
    int        id;
    bit [31:0] value;
    bit        optional;
  } dword_entry_t;

  typedef struct {
    int            id;
    packet_class_t cls;
    bit [15:0]     dw_en;
  } history_entry_t;

  typedef struct {
    bit [57:0] line;
    int        threshold;
  } closed_before_t;

  typedef struct {
    bit        cert_open;
    bit        may_open;
    bit [15:0] mask_low;
    bit [15:0] mask_high;
    longint    last_cycle;
    longint    alloc_mark;
  } line_state_t;

  typedef struct {
    bit [11:0] offset;
    bit [63:0] low;
    bit [63:0] high;
    bit        tlp_count;
    longint    tlps_seen;
    bit        tlps_known;
    bit        exact;
  } read_expect_t;

  typedef struct {
    longint first;
    longint last;
  } interval_t;

  // MODEL

  class wce_model;
    int              error_count = 0;
    int              error_print_limit = 12;

    int              next_id = 0;
    wce_packet       by_id[int];
    dword_entry_t    dword_queue[dword_key_t][$];
    int              pend_dwords[int];
    bit              pend_ids[32][int];
    int              barriers[32][$];
    int              partials[32][$];
    history_entry_t  history[line_key_t][$];
    bit              stream_lines[32][bit [57:0]];
    closed_before_t  partial_need[int][$];

    // resets
    int              doom_boundary = 0;
    bit              doom_pending = 0;
    bit              window_open = 0;       // writes accepted now may be lost or kept
    bit              drop_window = 0;       // writes accepted now are lost
    int              known_processed = -1;  // every packet up to this id has been processed
    wce_packet       unconfirmed[$];        // counted for certain, with no sign yet that they were processed
    int              read_ids[$];           // reads accepted and not yet returned

    // egress figures
    longint          tlps_seen = 0;         // TLPs seen since the last core reset
    bit              tlps_known = 1;        // TLPS_OUT minus tlps_seen is known
    longint          tlps_offset = 0;       // TLPs formed and lost to a PCIe reset
    longint          tlps_last_read = 0;
    bit              exact_next_read = 0;
    longint          expect_next_read = -1;
    longint          tlp_total = 0;
    longint          dwords_out = 0;
    longint          multi_line_tlps = 0;

    // counter model, processed in acceptance order behind a lag
    wce_packet       lag_queue[$];
    int              lag = 12;
    line_state_t     lines[line_key_t];
    int              open_lines = 24;       // entries of the open-line table
    longint          possible_allocs = 0;
    bit [15:0]       idle_limit = 16'h40;
    bit [2:0]        err_status = 0;
    longint          writes_low = 0;
    longint          writes_high = 0;
    longint          merges_low = 0;
    longint          merges_high = 0;
    longint          evictions_high = 0;
    longint          idle_change_cycle = -1000000;
    interval_t       ready_low[$];
    longint          merges_certain = 0;
    longint          merges_unknown = 0;

    // read return
    read_expect_t    read_expect[$];
    bit [63:0]       read_got[$];
    longint          reads_checked = 0;
    bit [63:0]       last_read_value = 0;

    function void fail(string text);
      error_count++;
      if (error_count <= error_print_limit)
        $display("BENCH FAIL %0t %s", $time, text);
    endfunction

    // ACCEPTANCE

    function wce_packet accept(bit [1:0] kind, bit [63:0] addr, bit [511:0] data, bit [15:0] dw_en,
                               bit [3:0] first_be, bit [3:0] last_be, bit [4:0] stream, bit barrier,
                               longint cycle);
      wce_packet p = new;
      p.id = next_id++;
      p.kind = kind;
      p.addr = addr;
      p.data = data;
      p.dw_en = dw_en;
      p.first_be = first_be;
      p.last_be = last_be;
      p.stream = stream;
      p.barrier = barrier;
      p.cycle = cycle;
      p.optional = window_open || drop_window;
      p.classify();
      p.tlps_at = tlps_seen;
      p.tlps_known_at = tlps_known;
      p.exact = exact_next_read;
      p.expect_value = (p.cls == CONFIG_READ) ? expect_next_read : -1;
      if (p.cls == CONFIG_READ) expect_next_read = -1;
      if (p.cls == CONFIG_READ && !drop_window) read_ids.push_back(p.id);
      by_id[p.id] = p;
      if (!drop_window) lag_queue.push_back(p);
      if (p.is_data_write()) enqueue_data(p);
      if (p.cls == EMPTY_BARRIER && !p.optional) barriers[p.stream].push_back(p.id);
      return p;
    endfunction

    function void enqueue_data(wce_packet p);
      line_key_t lkey = {p.stream, p.line()};
      history_entry_t h;
      if (p.cls == PARTIAL && !p.optional) note_partial(p);
      for (int i = 0; i < 16; i++) begin
        if (p.dw_en[i]) begin
          dword_entry_t e;
          e.id = p.id;
          e.value = p.data[32*i +: 32];
          e.optional = p.optional;
          dword_queue[{p.stream, p.line(), 4'(i)}].push_back(e);
          if (!p.optional) pend_dwords[p.id]++;
        end
      end
      if (!p.optional) pend_ids[p.stream][p.id] = 1;
      h.id = p.id;
      h.cls = p.cls;
      h.dw_en = p.dw_en;
      if (!p.optional) history[lkey].push_back(h);
      stream_lines[p.stream][p.line()] = 1;
      if (p.cls == BARRIER && !p.optional) barriers[p.stream].push_back(p.id);
      if (p.cls == PARTIAL && !p.optional) partials[p.stream].push_back(p.id);
    endfunction

    // lines of the stream that have closed for certain before the partial write arrives
    function void note_partial(wce_packet p);
      bit [57:0] line;
      if (!stream_lines[p.stream].first(line)) return;
      do begin
        line_key_t lkey = {p.stream, line};
        int threshold = -1;
        bit [15:0] acc = 0;
        if (!history.exists(lkey)) continue;
        if (line == p.line()) threshold = p.id - 1;
        else begin
          for (int i = history[lkey].size() - 1; i >= 0; i--) begin
            history_entry_t h = history[lkey][i];
            if (h.cls != COMBINE) begin
              threshold = h.id;
              break;
            end
            acc |= h.dw_en;
            if (acc == 16'hFFFF) begin
              threshold = h.id;
              break;
            end
          end
        end
        if (threshold >= 0) begin
          closed_before_t c;
          c.line = line;
          c.threshold = threshold;
          partial_need[p.id].push_back(c);
        end
      end while (stream_lines[p.stream].next(line));
    endfunction

    // a candidate for a data value the bench is about to offer
    function bit value_in_use(bit [4:0] stream, bit [61:0] dword_addr, bit [31:0] value);
      dword_key_t key = {stream, dword_addr};
      if (!dword_queue.exists(key)) return 0;
      for (int i = 0; i < dword_queue[key].size(); i++) if (dword_queue[key][i].value == value) return 1;
      return 0;
    endfunction

    function int min_pending(int stream);
      int id;
      if (pend_ids[stream].first(id)) return id;
      return 32'h7FFFFFFF;
    endfunction

    function int outstanding();
      return pend_dwords.num();
    endfunction

    // RESETS

    // Every write accepted so far may still finish a TLP in flight and is lost after that.
    function void doom_all();
      doom_boundary = next_id;
      doom_pending = 1;
    endfunction

    function void purge_doomed();
      dword_key_t key;
      line_key_t lkey;
      dword_key_t keys[$];
      line_key_t lkeys[$];
      if (!doom_pending) return;
      doom_pending = 0;
      foreach (dword_queue[k]) keys.push_back(k);
      foreach (keys[n]) begin
        key = keys[n];
        while (dword_queue[key].size() > 0 && dword_queue[key][0].id < doom_boundary) void'(dword_queue[key].pop_front());
        if (dword_queue[key].size() == 0) dword_queue.delete(key);
      end
      begin
        int ids[$];
        foreach (pend_dwords[id]) if (id < doom_boundary) ids.push_back(id);
        foreach (ids[n]) begin
          pend_dwords.delete(ids[n]);
          pend_ids[by_id[ids[n]].stream].delete(ids[n]);
        end
      end
      for (int s = 0; s < 32; s++) begin
        while (barriers[s].size() > 0 && barriers[s][0] < doom_boundary) void'(barriers[s].pop_front());
        while (partials[s].size() > 0 && partials[s][0] < doom_boundary) void'(partials[s].pop_front());
      end
      foreach (history[k]) lkeys.push_back(k);
      foreach (lkeys[n]) begin
        lkey = lkeys[n];
        while (history[lkey].size() > 0 && history[lkey][0].id < doom_boundary) void'(history[lkey].pop_front());
      end
    endfunction

    // Packets are processed in the order they are accepted, so a read's data, or data of a write at the
    // egress, shows that every packet accepted before it was processed and counted.
    function void processed_up_to(int id);
      if (id > known_processed) known_processed = id;
      while (unconfirmed.size() > 0 && unconfirmed[0].id <= known_processed) void'(unconfirmed.pop_front());
    endfunction

    // Called once ing_ready has fallen for a PCIe reset. A packet can wait in the pipeline for as long as
    // ing_ready is held low, so a packet with no sign of processing may have been flushed unprocessed. Its
    // certain counts are taken back, and those still to be modelled count either way. No sign can come any
    // more, since the egress and the read return have stopped. The data of every packet accepted so far is
    // dropped, so none of it may leave after the reset.
    function void pcie_flush();
      int count = unconfirmed.size();
      foreach (unconfirmed[i]) begin
        wce_packet p = unconfirmed[i];
        p.uncertain = 1;
        if (p.counted_write) writes_low--;
        if (p.counted_merge) merges_low--;
        p.counted_write = 0;
        p.counted_merge = 0;
        check_loss(p);
      end
      unconfirmed.delete();
      foreach (lag_queue[i])
        if (lag_queue[i].id > known_processed) begin
          lag_queue[i].uncertain = 1;
          if (!lag_queue[i].optional) count++;
          check_loss(lag_queue[i]);
        end
      foreach (read_ids[i]) fail($sformatf("bench: read %0d may be lost to a PCIe reset", read_ids[i]));
      read_ids.delete();
      doom_all();
      purge_doomed();
      $display("PCIe reset: %0d packets after packet %0d may have been flushed unprocessed", count, known_processed);
    endfunction

    // The model can't follow a lost packet that would have changed a register.
    function void check_loss(wce_packet p);
      bit [11:0] offset = p.addr[11:0];
      if (p.kind == 2'd3 || p.set_empty_write ||
          p.kind == 2'd1 && (offset == REG_IDLE_LIMIT || offset == REG_ERR_STATUS || !listed(offset)))
        fail($sformatf("bench: packet %0d (%s) may be lost to a PCIe reset, and its effect is unknown", p.id, p.cls.name()));
    endfunction

    // marker in the acceptance order for the counter model
    function void reset_marker(packet_class_t cls, longint cycle);
      wce_packet p = new;
      p.id = -1;
      p.cls = cls;
      p.cycle = cycle;
      lag_queue.push_back(p);
    endfunction

    // TLP CHECK

    function bit same_line_possible(bit [4:0] stream, bit [57:0] line, int first, int last);
      line_key_t lkey = {stream, line};
      bit [15:0] acc = 0;
      for (int i = 0; i < barriers[stream].size(); i++) if (barriers[stream][i] > first && barriers[stream][i] < last) return 0;
      if (!history.exists(lkey)) return 1;
      for (int i = 0; i < history[lkey].size(); i++) begin
        history_entry_t h = history[lkey][i];
        if (h.id < first || h.id >= last) continue;
        if (h.cls != COMBINE) return 0;
        acc |= h.dw_en;
      end
      return acc != 16'hFFFF;
    endfunction

    function bit [15:0] mask_between(bit [4:0] stream, bit [57:0] line, int first, int last);
      line_key_t lkey = {stream, line};
      bit [15:0] acc = 0;
      if (!history.exists(lkey)) return 0;
      for (int i = 0; i < history[lkey].size(); i++)
        if (history[lkey][i].id >= first && history[lkey][i].id <= last && history[lkey][i].cls == COMBINE)
          acc |= history[lkey][i].dw_en;
      return acc;
    endfunction

    // A TLP as seen at the egress: header and one 512-bit beat per line.
    function void check_tlp(bit [127:0] hdr, bit [511:0] beats[$]);
      bit [63:0] addr = {hdr[95:64], hdr[127:98], 2'b00};
      int        length = hdr[9:0];
      bit [4:0]  stream = hdr[44:40];
      bit [3:0]  first_be = hdr[35:32];
      bit [3:0]  last_be = hdr[39:36];
      int        start = addr[7:2];
      int        source[64];
      bit        found[64];
      int        ids[$];
      string     tag;
      int        min_pend;

      tlp_total++;
      tlps_seen++;
      tag = $sformatf("TLP stream %0d addr %h length %0d:", stream, addr, length);
      if (hdr[31:29] != 3'b011 || hdr[28:24] != 5'b0) fail($sformatf("%s Fmt/Type %h", tag, hdr[31:24]));
      if (hdr[23:10] != 0) fail($sformatf("%s bits 23:10 not 0 (%h)", tag, hdr[23:10]));
      if (hdr[63:45] != 0) fail($sformatf("%s bits 63:45 not 0 (%h)", tag, hdr[63:45]));
      if (hdr[97:96] != 0) fail($sformatf("%s bits 97:96 not 0", tag));
      if (length < 1 || length > 64) begin
        fail($sformatf("%s length out of range", tag));
        return;
      end
      if (start + length > 64) begin
        fail($sformatf("%s crosses a 256-byte block", tag));
        return;
      end
      if (beats.size() != ((start + length - 1) / 16) - (start / 16) + 1) begin
        fail($sformatf("%s %0d beats", tag, beats.size()));
        return;
      end
      if (beats.size() > 1) multi_line_tlps++;

      // lanes
      for (int b = 0; b < beats.size(); b++)
        for (int lane = 0; lane < 16; lane++) begin
          int index = (start / 16 + b) * 16 + lane;
          if ((index < start || index >= start + length) && beats[b][32*lane +: 32] != 0)
            fail($sformatf("%s beat %0d lane %0d outside the TLP is %h", tag, b, lane, beats[b][32*lane +: 32]));
        end

      // match every dword to its write, line by line; the order check of a line's writes
      // sees the lines before it in the TLP as issued
      for (int n = 0; n < length; n++) begin
        int index = start + n;
        bit [31:0] value = beats[index / 16 - start / 16][32*(index % 16) +: 32];
        bit [61:0] dword_addr = {addr[63:8], 6'(index)};
        dword_key_t key = {stream, dword_addr};
        int hit = -1;
        if (n == 0 || index % 16 == 0) begin
          if (n > 0) check_order_of(ids, min_pend, tag);
          ids.delete();
          min_pend = min_pending(stream);
        end
        found[n] = 0;
        if (dword_queue.exists(key))
          for (int i = 0; i < dword_queue[key].size(); i++)
            if (dword_queue[key][i].value == value) begin
              hit = i;
              break;
            end
        if (hit < 0) begin
          fail($sformatf("%s dword %h value %h was never written there, or was issued before, or was lost", tag, dword_addr, value));
          continue;
        end
        found[n] = 1;
        source[n] = dword_queue[key][hit].id;
        begin
          bit known = 0;
          foreach (ids[i]) if (ids[i] == source[n]) known = 1;
          if (!known) ids.push_back(source[n]);
        end
        for (int i = 0; i < hit; i++) begin
          dword_entry_t skipped = dword_queue[key][i];
          wce_packet x = by_id[skipped.id];
          wce_packet y = by_id[source[n]];
          if (skipped.optional) continue;
          if (x.cls != COMBINE || y.cls != COMBINE ||
              !same_line_possible(stream, dword_addr[61:4], skipped.id, source[n]))
            fail($sformatf("%s dword %h: value of write %0d (%h) was never issued, write %0d (%h) issued instead",
                           tag, dword_addr, skipped.id, skipped.value, source[n], value));
        end
        for (int i = 0; i <= hit; i++) begin
          dword_entry_t gone = dword_queue[key].pop_front();
          if (!gone.optional) begin
            pend_dwords[gone.id]--;
            if (pend_dwords[gone.id] == 0) begin
              pend_dwords.delete(gone.id);
              pend_ids[stream].delete(gone.id);
            end
          end
        end
        if (dword_queue[key].size() == 0) dword_queue.delete(key);
        dwords_out++;
      end
      check_order_of(ids, min_pend, tag);

      // sources of each line piece
      for (int b = 0; b < beats.size(); b++) begin
        int first_n = (b == 0) ? 0 : (start / 16 + b) * 16 - start;
        int last_n = ((start / 16 + b) * 16 + 15 - start < length - 1) ? (start / 16 + b) * 16 + 15 - start : length - 1;
        int low = 32'h7FFFFFFF, high = -1;
        bit special = 0;
        bit [57:0] line = addr[63:6] + b;
        bit all_found = 1;
        for (int n = first_n; n <= last_n; n++) begin
          if (!found[n]) begin
            all_found = 0;
            continue;
          end
          if (source[n] < low) low = source[n];
          if (source[n] > high) high = source[n];
          if (by_id[source[n]].cls != COMBINE) special = 1;
        end
        if (!all_found || high < 0) continue;
        if (special) begin
          wce_packet p = by_id[low];
          int first_dword = (start + first_n) % 16;
          int last_dword = (start + last_n) % 16;
          if (low != high) fail($sformatf("%s carries a barrier or partial write (%0d) with other data (%0d)", tag, low, high));
          else if (beats.size() > 1) fail($sformatf("%s packs barrier or partial write %0d with other lines", tag, low));
          else begin
            if (first_dword > 0 && p.dw_en[first_dword - 1]) fail($sformatf("%s starts inside the run of write %0d", tag, low));
            if (last_dword < 15 && p.dw_en[last_dword + 1]) fail($sformatf("%s ends inside the run of write %0d", tag, low));
            if (first_be != p.dword_be(first_dword))
              fail($sformatf("%s First DW BE %h, expected %h", tag, first_be, p.dword_be(first_dword)));
            if (last_be != ((length == 1) ? 4'h0 : p.dword_be(last_dword)))
              fail($sformatf("%s Last DW BE %h, expected %h", tag, last_be, (length == 1) ? 4'h0 : p.dword_be(last_dword)));
          end
        end else begin
          bit [15:0] valid = mask_between(stream, line, low, high);
          int first_dword = (start + first_n) % 16;
          int last_dword = (start + last_n) % 16;
          if (!same_line_possible(stream, line, low, high))
            fail($sformatf("%s line %h carries writes %0d and %0d that can't share one line", tag, line, low, high));
          for (int n = first_n; n <= last_n; n++) begin
            dword_key_t key = {stream, line, 4'((start + n) % 16)};
            if (dword_queue.exists(key)) begin
              dword_entry_t next = dword_queue[key][0];
              if (!next.optional && next.id <= high && by_id[next.id].cls == COMBINE)
                fail($sformatf("%s dword %0d of line %h carries write %0d, but write %0d of the same line wrote it later",
                               tag, (start + n) % 16, line, source[n], next.id));
            end
          end
          if (b == 0 && first_dword > 0 && valid[first_dword - 1])
            fail($sformatf("%s starts after valid dword %0d of its line", tag, first_dword - 1));
          if (b == beats.size() - 1 && last_dword < 15 && valid[last_dword + 1])
            fail($sformatf("%s ends before valid dword %0d of its line", tag, last_dword + 1));
          if (b == 0 && first_be != 4'hF) fail($sformatf("%s First DW BE %h on a line", tag, first_be));
          if (b == 0 && last_be != ((length == 1) ? 4'h0 : 4'hF)) fail($sformatf("%s Last DW BE %h on a line", tag, last_be));
        end
      end

      // a TLP never spans a barrier of its stream, empty ones included
      begin
        int tlp_low = 32'h7FFFFFFF, tlp_high = -1;
        for (int n = 0; n < length; n++)
          if (found[n]) begin
            if (source[n] < tlp_low) tlp_low = source[n];
            if (source[n] > tlp_high) tlp_high = source[n];
          end
        foreach (barriers[stream][i])
          if (barriers[stream][i] > tlp_low && barriers[stream][i] < tlp_high)
            fail($sformatf("%s packs writes %0d and %0d across barrier %0d", tag, tlp_low, tlp_high, barriers[stream][i]));
        processed_up_to(tlp_high);
      end

      prune(stream);
    endfunction

    function void check_order_of(int ids[$], int min_pend, string tag);
      foreach (ids[i]) check_order(by_id[ids[i]], min_pend, tag);
    endfunction

    function void check_order(wce_packet y, int min_pend, string tag);
      int s = y.stream;
      if (y.optional) return;
      for (int i = 0; i < barriers[s].size(); i++) begin
        int b = barriers[s][i];
        if (b < y.id && min_pend <= b)
          fail($sformatf("%s write %0d issues before write %0d, which precedes barrier %0d", tag, y.id, min_pend, b));
      end
      if (y.cls == BARRIER && min_pend < y.id)
        fail($sformatf("%s barrier %0d issues before earlier write %0d", tag, y.id, min_pend));
      for (int i = 0; i < partials[s].size(); i++) begin
        int p = partials[s][i];
        if (p < y.id && pend_dwords.exists(p))
          fail($sformatf("%s write %0d issues before earlier partial write %0d", tag, y.id, p));
      end
      if (y.cls == PARTIAL && partial_need.exists(y.id)) begin
        for (int i = 0; i < partial_need[y.id].size(); i++) begin
          closed_before_t c = partial_need[y.id][i];
          for (int d = 0; d < 16; d++) begin
            dword_key_t key = {y.stream, c.line, 4'(d)};
            if (!dword_queue.exists(key)) continue;
            for (int j = 0; j < dword_queue[key].size(); j++) begin
              dword_entry_t e = dword_queue[key][j];
              if (!e.optional && e.id <= c.threshold && e.id != y.id)
                fail($sformatf("%s partial write %0d issues before write %0d of line %h, which closed before it",
                               tag, y.id, e.id, c.line));
            end
          end
        end
        partial_need.delete(y.id);
      end
    endfunction

    function void prune(int stream);
      int low = min_pending(stream);
      while (barriers[stream].size() > 0 && barriers[stream][0] < low) void'(barriers[stream].pop_front());
      while (partials[stream].size() > 0 && partials[stream][0] < low && !pend_dwords.exists(partials[stream][0]))
        void'(partials[stream].pop_front());
    endfunction

    function void prune_history();
      line_key_t lkeys[$];
      foreach (history[k]) lkeys.push_back(k);
      foreach (lkeys[n]) begin
        line_key_t k = lkeys[n];
        int low = min_pending(k[62:58]);
        while (history[k].size() > 1 && history[k][0].id < low && history[k][1].id < low) void'(history[k].pop_front());
      end
    endfunction

    // whatever was accepted and not overwritten is still to come
    function int report_missing(int limit);
      int count = 0;
      foreach (dword_queue[key]) begin
        for (int i = 0; i < dword_queue[key].size(); i++) begin
          if (dword_queue[key][i].optional) continue;
          count++;
          if (count <= limit)
            $display("BENCH FAIL %0t missing at the egress: stream %0d dword %h value %h of write %0d",
                     $time, key[66:62], key[61:0], dword_queue[key][i].value, dword_queue[key][i].id);
        end
      end
      error_count += count;
      return count;
    endfunction

    // optional values that never came are forgotten at a quiet point
    function void forget_optional();
      dword_key_t keys[$];
      foreach (dword_queue[k]) keys.push_back(k);
      foreach (keys[n]) begin
        dword_entry_t kept[$];
        for (int i = 0; i < dword_queue[keys[n]].size(); i++) if (!dword_queue[keys[n]][i].optional) kept.push_back(dword_queue[keys[n]][i]);
        if (kept.size() == 0) dword_queue.delete(keys[n]);
        else dword_queue[keys[n]] = kept;
      end
    endfunction

    // COUNTER MODEL

    function void note_ready_low(longint cycle);
      if (ready_low.size() > 0 && ready_low[$].last >= cycle - 1) ready_low[$].last = cycle;
      else begin
        interval_t i;
        i.first = cycle;
        i.last = cycle;
        ready_low.push_back(i);
        if (ready_low.size() > 4096) void'(ready_low.pop_front());
      end
    endfunction

    function bit ready_low_within(longint first, longint last);
      for (int i = ready_low.size() - 1; i >= 0; i--) begin
        if (ready_low[i].last < first) return 0;
        if (ready_low[i].first <= last) return 1;
      end
      return 0;
    endfunction

    function void advance(longint now);
      while (lag_queue.size() > 0 && lag_queue[0].cycle <= now - lag) process(lag_queue.pop_front());
    endfunction

    function void flush_lag();
      while (lag_queue.size() > 0) process(lag_queue.pop_front());
    endfunction

    // No line is open once every write has left the block.
    function void forget_lines();
      lines.delete();
    endfunction

    // A miss evicts only while every entry holds an open line. Lines closed idle or by eviction are kept here,
    // and the lines held are therefore never fewer than those open.
    function bit may_evict(line_key_t key);
      return lines.num() - lines.exists(key) >= open_lines;
    endfunction

    function void clear_lines_of(int stream);
      line_key_t keys[$];
      foreach (lines[k]) if (k[62:58] == stream) keys.push_back(k);
      foreach (keys[i]) lines.delete(keys[i]);
    endfunction

    function void process(wce_packet p);
      case (p.cls)
        RESET_CORE: begin
          lines.delete();
          idle_limit = 16'h40;
          err_status = 0;
          writes_low = 0;
          writes_high = 0;
          merges_low = 0;
          merges_high = 0;
          evictions_high = 0;
          possible_allocs = 0;
          idle_change_cycle = p.cycle;
          unconfirmed.delete();
        end
        RESET_PCIE: lines.delete();
        CONFIG_WRITE: config_write(p);
        CONFIG_READ: config_read(p);
        RESERVED: err_status[ERR_BAD_KIND] = 1;
        default: begin
          if (p.uncertain) p.optional = 1;
          writes_high++;
          if (!p.optional) begin
            writes_low++;
            p.counted_write = 1;
          end
          case (p.cls)
            COMBINE: combine(p);
            PARTIAL: begin
              if (p.optional && lines.exists({p.stream, p.line()})) lines[{p.stream, p.line()}].cert_open = 0;
              else lines.delete({p.stream, p.line()});
            end
            BARRIER, EMPTY_BARRIER: begin
              if (p.optional) begin
                foreach (lines[k]) if (k[62:58] == p.stream) lines[k].cert_open = 0;
              end else clear_lines_of(p.stream);
            end
            EMPTY_WRITE: begin
              if (!err_status[ERR_EMPTY_WRITE] && p.optional)
                fail($sformatf("bench: empty write %0d may be lost to a reset, so EMPTY_WRITE is unknown", p.id));
              p.set_empty_write = !err_status[ERR_EMPTY_WRITE];
              err_status[ERR_EMPTY_WRITE] = 1;
            end
            default: ;
          endcase
        end
      endcase
      if (p.id > known_processed && !p.optional) unconfirmed.push_back(p);
    endfunction

    function void combine(wce_packet p);
      line_key_t key = {p.stream, p.line()};
      longint il = (idle_limit == 0) ? 1 : idle_limit;
      bit open_cert, open_possible;
      if (p.optional) begin
        line_state_t st;
        merges_high++;
        if (may_evict(key)) evictions_high++;
        possible_allocs++;
        st.cert_open = 0;
        st.may_open = 1;
        st.mask_low = 0;
        st.mask_high = 16'hFFFF;
        st.last_cycle = p.cycle;
        st.alloc_mark = lines.exists(key) ? lines[key].alloc_mark : possible_allocs;
        lines[key] = st;
        return;
      end
      if (!lines.exists(key)) begin
        open_cert = 0;
        open_possible = 0;
      end else begin
        line_state_t st = lines[key];
        bit idle_safe = (p.cycle - st.last_cycle < il - 4) && (idle_change_cycle < st.last_cycle - 8) &&
                        !ready_low_within(st.last_cycle - 8, p.cycle + 8);
        bit evict_safe = (possible_allocs - st.alloc_mark) < 32;
        open_cert = st.cert_open && idle_safe && evict_safe;
        open_possible = st.may_open;
      end
      if (open_cert) begin
        merges_low++;
        p.counted_merge = 1;
        merges_high++;
        merges_certain++;
        lines[key].mask_low |= p.dw_en;
        lines[key].mask_high |= p.dw_en;
        lines[key].last_cycle = p.cycle;
        if (lines[key].mask_low == 16'hFFFF) lines.delete(key);
        else if (lines[key].mask_high == 16'hFFFF) lines[key].cert_open = 0;
      end else if (!open_possible) begin
        possible_allocs++;
        if (may_evict(key)) evictions_high++;
        if (p.dw_en != 16'hFFFF) begin
          line_state_t st;
          st.cert_open = 1;
          st.may_open = 1;
          st.mask_low = p.dw_en;
          st.mask_high = p.dw_en;
          st.last_cycle = p.cycle;
          st.alloc_mark = possible_allocs;
          lines[key] = st;
        end else lines.delete(key);
      end else begin
        bit [15:0] high = lines[key].mask_high | p.dw_en;
        merges_high++;
        merges_unknown++;
        possible_allocs++;
        if (may_evict(key)) evictions_high++;
        lines[key].mask_low = p.dw_en;
        lines[key].mask_high = high;
        lines[key].cert_open = (p.dw_en != 16'hFFFF) && (high != 16'hFFFF);
        lines[key].may_open = (p.dw_en != 16'hFFFF);
        lines[key].last_cycle = p.cycle;
        if (!lines[key].may_open) lines.delete(key);
      end
    endfunction

    function bit listed(bit [11:0] offset);
      return offset inside {REG_CTRL, REG_IDLE_LIMIT, REG_ERR_STATUS, REG_WRITES_IN, REG_MERGES, REG_EVICTIONS, REG_TLPS_OUT};
    endfunction

    function void config_write(wce_packet p);
      bit [11:0] offset = p.addr[11:0];
      bit [63:0] value = p.data[63:0];
      if (!listed(offset)) begin
        err_status[ERR_BAD_ADDR] = 1;
        return;
      end
      case (offset)
        REG_IDLE_LIMIT: begin
          idle_limit = value[15:0];
          idle_change_cycle = p.cycle;
        end
        REG_ERR_STATUS: err_status &= ~value[2:0];
        default: ;
      endcase
    endfunction

    function void config_read(wce_packet p);
      read_expect_t e;
      bit [11:0] offset = p.addr[11:0];
      e.offset = offset;
      e.low = 0;
      e.high = 0;
      e.tlp_count = 0;
      case (offset)
        REG_CTRL: ;
        REG_IDLE_LIMIT: begin e.low = idle_limit; e.high = idle_limit; end
        REG_ERR_STATUS: begin e.low = err_status; e.high = err_status; end
        REG_WRITES_IN: begin e.low = writes_low; e.high = writes_high; end
        REG_MERGES: begin e.low = merges_low; e.high = merges_high; end
        REG_EVICTIONS: begin e.low = 0; e.high = evictions_high; end
        REG_TLPS_OUT: begin
          e.tlp_count = p.expect_value < 0;
          e.tlps_seen = p.tlps_at;
          e.tlps_known = p.tlps_known_at;
          e.exact = p.exact;
        end
        default: err_status[ERR_BAD_ADDR] = 1;
      endcase
      if (p.expect_value >= 0) begin
        e.low = p.expect_value;
        e.high = p.expect_value;
      end
      read_expect.push_back(e);
      compare_reads();
    endfunction

    function void read_returned(bit [63:0] value);
      if (read_ids.size() > 0) processed_up_to(read_ids.pop_front());
      read_got.push_back(value);
      compare_reads();
    endfunction

    function void compare_reads();
      while (read_expect.size() > 0 && read_got.size() > 0) begin
        read_expect_t e = read_expect.pop_front();
        bit [63:0] v = read_got.pop_front();
        reads_checked++;
        last_read_value = v;
        if (e.tlp_count) begin
          if (v[63:32] != 0) fail($sformatf("TLPS_OUT read %h has upper bits set", v));
          if (e.exact && !e.tlps_known) begin
            tlps_offset = longint'(v) - e.tlps_seen;
            tlps_known = 1;
          end else if (e.exact && v != e.tlps_seen + tlps_offset)
            fail($sformatf("TLPS_OUT read %0d at a quiet point, %0d TLPs were seen", v, e.tlps_seen + tlps_offset));
          else if (e.tlps_known && v < e.tlps_seen + tlps_offset)
            fail($sformatf("TLPS_OUT read %0d, but %0d TLPs had left before the read", v, e.tlps_seen + tlps_offset));
          if (v < tlps_last_read) fail($sformatf("TLPS_OUT read %0d after %0d", v, tlps_last_read));
          tlps_last_read = v;
        end else if (v < e.low || v > e.high) begin
          if (e.low == e.high) fail($sformatf("register %h read %h, expected %h", e.offset, v, e.low));
          else fail($sformatf("register %h read %0d, expected %0d to %0d", e.offset, v, e.low, e.high));
        end
        if (!e.tlp_count && v >= e.low && v <= e.high) narrow_counts(e, v);
      end
    endfunction

    // A counter read inside its range tells how many of the events that could go either way before it
    // happened, so the range closes up again from that read on.
    function void narrow_counts(read_expect_t e, bit [63:0] v);
      longint up = longint'(v) - longint'(e.low);
      longint down = longint'(e.high) - longint'(v);
      if (e.low == e.high || !(e.offset inside {REG_WRITES_IN, REG_MERGES, REG_EVICTIONS})) return;
      if (e.offset == REG_WRITES_IN) begin
        writes_low += up;
        writes_high -= down;
      end else if (e.offset == REG_MERGES) begin
        merges_low += up;
        merges_high -= down;
      end else evictions_high -= down;
      foreach (read_expect[i])
        if (read_expect[i].offset == e.offset && read_expect[i].low != read_expect[i].high) begin
          read_expect[i].low += up;
          read_expect[i].high -= down;
        end
    endfunction

    // A core reset loses the read responses still waiting and clears the counters.
    function void drop_reads();
      read_got.delete();
      read_expect.delete();
      read_ids.delete();
    endfunction

    function void core_reset_counts();
      tlps_seen = 0;
      tlps_offset = 0;
      tlps_known = 1;
      tlps_last_read = 0;
    endfunction

    function void pcie_reset_counts();
      tlps_known = 0;
    endfunction

  endclass

endpackage
