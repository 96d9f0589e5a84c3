--- a/model/wce_model.sv
+++ b/model/wce_model.sv
@@ -15,6 +15,7 @@
   localparam int ERR_BAD_KIND    = 0;
   localparam int ERR_BAD_ADDR    = 1;
   localparam int ERR_EMPTY_WRITE = 2;
+  localparam int ERR_CTRL_REFUSED = 3;
 
   typedef bit [66:0] dword_key_t;   // stream, dword address
   typedef bit [62:0] line_key_t;    // stream, line address
@@ -83,6 +84,8 @@
     bit            counted_write; // added to writes_low
     bit            counted_merge; // added to merges_low
     bit            set_empty_write; // turned ERR_STATUS.EMPTY_WRITE on
+    bit            pair;          // pair mode when accepted
+    int            ctrl_taken;    // CTRL write: 1 taken, 0 refused, -1 either, -2 told by the next read, 2 not a mode write
 
     function void classify();
       case (kind)
@@ -140,6 +143,7 @@
   } history_entry_t;
 
   typedef struct {
+    bit [4:0]  stream;
     bit [57:0] line;
     int        threshold;
   } closed_before_t;
@@ -161,6 +165,8 @@
     longint    tlps_seen;
     bit        tlps_known;
     bit        exact;
+    bit [63:0] ignore;    // bits that may read either way
+    bit        resolve;   // CTRL read that tells whether the mode write before it was taken
   } read_expect_t;
 
   typedef struct {
@@ -194,6 +200,12 @@
     wce_packet       unconfirmed[$];        // counted for certain, with no sign yet that they were processed
     int              read_ids[$];           // reads accepted and not yet returned
 
+    // pair mode
+    bit              pair_mode = 0;         // CTRL bit 0 for the packets accepted now
+    int              ctrl_expect = -1;      // outcome of the next CTRL write, where the bench knows it
+    bit              pair_unknown = 0;      // until the read behind a mode write returns
+    longint          last_empty_barrier = -1000000;   // cycle in which one was accepted
+
     // egress figures
     longint          tlps_seen = 0;         // TLPs seen since the last core reset
     bit              tlps_known = 1;        // TLPS_OUT minus tlps_seen is known
@@ -212,7 +224,13 @@
     int              open_lines = 24;       // entries of the open-line table
     longint          possible_allocs = 0;
     bit [15:0]       idle_limit = 16'h40;
-    bit [2:0]        err_status = 0;
+    bit [3:0]        err_status = 0;
+    bit [3:0]        err_unknown = 0;
+    bit              ctrl_pair = 0;
+    bit              ctrl_resolve = 0;      // the next CTRL read tells the outcome
+    bit              ctrl_written = 0;
+    bit              refused_before = 0;
+    bit              refused_unknown_before = 0;
     longint          writes_low = 0;
     longint          writes_high = 0;
     longint          merges_low = 0;
@@ -259,13 +277,52 @@
       p.expect_value = (p.cls == CONFIG_READ) ? expect_next_read : -1;
       if (p.cls == CONFIG_READ) expect_next_read = -1;
       if (p.cls == CONFIG_READ && !drop_window) read_ids.push_back(p.id);
+      p.pair = pair_mode;
+      p.ctrl_taken = -1;
+      if (pair_unknown && !drop_window && p.cls != CONFIG_READ)
+        fail($sformatf("bench: packet %0d accepted before the outcome of a mode write is known", p.id));
+      if (p.cls == CONFIG_WRITE && p.addr[11:0] == REG_CTRL) accept_ctrl(p);
       by_id[p.id] = p;
       if (!drop_window) lag_queue.push_back(p);
       if (p.is_data_write()) enqueue_data(p);
-      if (p.cls == EMPTY_BARRIER && !p.optional) barriers[p.stream].push_back(p.id);
+      if (p.cls == EMPTY_BARRIER && !p.optional) add_barrier(p);
+      if (p.cls == EMPTY_BARRIER) last_empty_barrier = p.cycle;
       return p;
     endfunction
 
+    // A mode write is certain to be taken once every write before it has left and no empty barrier came
+    // shortly before it. Otherwise the bench must know the outcome, or the write must keep the bit.
+    function void accept_ctrl(wce_packet p);
+      if (drop_window) return;
+      if (p.data[15:1] != 0) begin
+        p.ctrl_taken = 2;
+        return;
+      end
+      if (ctrl_expect != -1) p.ctrl_taken = ctrl_expect;
+      else if (!p.optional && quiet_inside() && p.cycle - last_empty_barrier >= 3 &&
+               !(p.cycle - last_empty_barrier < 64 && ready_low_within(last_empty_barrier, p.cycle))) p.ctrl_taken = 1;
+      ctrl_expect = -1;
+      if (p.ctrl_taken == -2) pair_unknown = 1;
+      else if (p.optional && p.data[0] != pair_mode) fail($sformatf("bench: CTRL write %0d may be lost to a reset", p.id));
+      else if (p.ctrl_taken == 1) pair_mode = p.data[0];
+      else if (p.ctrl_taken == -1 && p.data[0] != pair_mode)
+        fail($sformatf("bench: CTRL write %0d changes the pair bit at an unknown point", p.id));
+    endfunction
+
+    function bit quiet_inside();
+      return dword_queue.num() == 0;
+    endfunction
+
+    function bit [4:0] partner(bit [4:0] stream);
+      return stream ^ 5'd1;
+    endfunction
+
+    // In pair mode a barrier orders the writes of both streams of its pair.
+    function void add_barrier(wce_packet p);
+      barriers[p.stream].push_back(p.id);
+      if (p.pair) barriers[partner(p.stream)].push_back(p.id);
+    endfunction
+
     function void enqueue_data(wce_packet p);
       line_key_t lkey = {p.stream, p.line()};
       history_entry_t h;
@@ -286,20 +343,28 @@
       h.dw_en = p.dw_en;
       if (!p.optional) history[lkey].push_back(h);
       stream_lines[p.stream][p.line()] = 1;
-      if (p.cls == BARRIER && !p.optional) barriers[p.stream].push_back(p.id);
-      if (p.cls == PARTIAL && !p.optional) partials[p.stream].push_back(p.id);
+      if (p.cls == BARRIER && !p.optional) add_barrier(p);
+      if (p.cls == PARTIAL && !p.optional) begin
+        partials[p.stream].push_back(p.id);
+        if (p.pair) partials[partner(p.stream)].push_back(p.id);
+      end
     endfunction
 
-    // lines of the stream that have closed for certain before the partial write arrives
+    // lines of the stream, and in pair mode of its pair, that have closed for certain before the partial write arrives
     function void note_partial(wce_packet p);
+      note_partial_of(p, p.stream);
+      if (p.pair) note_partial_of(p, partner(p.stream));
+    endfunction
+
+    function void note_partial_of(wce_packet p, bit [4:0] stream);
       bit [57:0] line;
-      if (!stream_lines[p.stream].first(line)) return;
+      if (!stream_lines[stream].first(line)) return;
       do begin
-        line_key_t lkey = {p.stream, line};
+        line_key_t lkey = {stream, line};
         int threshold = -1;
         bit [15:0] acc = 0;
         if (!history.exists(lkey)) continue;
-        if (line == p.line()) threshold = p.id - 1;
+        if (stream == p.stream && line == p.line()) threshold = p.id - 1;
         else begin
           for (int i = history[lkey].size() - 1; i >= 0; i--) begin
             history_entry_t h = history[lkey][i];
@@ -316,11 +381,12 @@
         end
         if (threshold >= 0) begin
           closed_before_t c;
+          c.stream = stream;
           c.line = line;
           c.threshold = threshold;
           partial_need[p.id].push_back(c);
         end
-      end while (stream_lines[p.stream].next(line));
+      end while (stream_lines[stream].next(line));
     endfunction
 
     // a candidate for a data value the bench is about to offer
@@ -424,6 +490,10 @@
       if (p.kind == 2'd3 || p.set_empty_write ||
           p.kind == 2'd1 && (offset == REG_IDLE_LIMIT || offset == REG_ERR_STATUS || !listed(offset)))
         fail($sformatf("bench: packet %0d (%s) may be lost to a PCIe reset, and its effect is unknown", p.id, p.cls.name()));
+      // A mode write of open outcome keeps the pair bit and already leaves CTRL_REFUSED unknown, so only one
+      // whose outcome the model takes as known, or learns from a read, is checked.
+      if (p.kind == 2'd1 && offset == REG_CTRL && p.ctrl_taken inside {1, 0, -2})
+        fail($sformatf("bench: mode write %0d may be lost to a PCIe reset, so PAIR and CTRL_REFUSED are unknown", p.id));
     endfunction
 
     // marker in the acceptance order for the counter model
@@ -433,6 +503,7 @@
       p.cls = cls;
       p.cycle = cycle;
       lag_queue.push_back(p);
+      if (cls == RESET_CORE) pair_mode = 0;
     endfunction
 
     // TLP CHECK
@@ -639,14 +710,20 @@
 
     function void check_order(wce_packet y, int min_pend, string tag);
       int s = y.stream;
+      int other = partner(y.stream);
       if (y.optional) return;
       for (int i = 0; i < barriers[s].size(); i++) begin
         int b = barriers[s][i];
         if (b < y.id && min_pend <= b)
           fail($sformatf("%s write %0d issues before write %0d, which precedes barrier %0d", tag, y.id, min_pend, b));
+        if (b < y.id && by_id[b].pair && min_pending(other) <= b)
+          fail($sformatf("%s write %0d issues before write %0d of stream %0d, which precedes pair barrier %0d",
+                         tag, y.id, min_pending(other), other, b));
       end
       if (y.cls == BARRIER && min_pend < y.id)
         fail($sformatf("%s barrier %0d issues before earlier write %0d", tag, y.id, min_pend));
+      if (y.cls == BARRIER && y.pair && min_pending(other) < y.id)
+        fail($sformatf("%s pair barrier %0d issues before earlier write %0d of stream %0d", tag, y.id, min_pending(other), other));
       for (int i = 0; i < partials[s].size(); i++) begin
         int p = partials[s][i];
         if (p < y.id && pend_dwords.exists(p))
@@ -656,7 +733,7 @@
         for (int i = 0; i < partial_need[y.id].size(); i++) begin
           closed_before_t c = partial_need[y.id][i];
           for (int d = 0; d < 16; d++) begin
-            dword_key_t key = {y.stream, c.line, 4'(d)};
+            dword_key_t key = {c.stream, c.line, 4'(d)};
             if (!dword_queue.exists(key)) continue;
             for (int j = 0; j < dword_queue[key].size(); j++) begin
               dword_entry_t e = dword_queue[key][j];
@@ -670,9 +747,16 @@
       end
     endfunction
 
+    // A pair barrier stays while a write of either stream up to it is still to come.
+    function bit barrier_done(int b, int stream);
+      if (min_pending(stream) <= b) return 0;
+      if (by_id[b].pair && min_pending(partner(stream)) <= b) return 0;
+      return 1;
+    endfunction
+
     function void prune(int stream);
       int low = min_pending(stream);
-      while (barriers[stream].size() > 0 && barriers[stream][0] < low) void'(barriers[stream].pop_front());
+      while (barriers[stream].size() > 0 && barrier_done(barriers[stream][0], stream)) void'(barriers[stream].pop_front());
       while (partials[stream].size() > 0 && partials[stream][0] < low && !pend_dwords.exists(partials[stream][0]))
         void'(partials[stream].pop_front());
     endfunction
@@ -767,6 +851,8 @@
           lines.delete();
           idle_limit = 16'h40;
           err_status = 0;
+          err_unknown = 0;
+          ctrl_pair = 0;
           writes_low = 0;
           writes_high = 0;
           merges_low = 0;
@@ -795,8 +881,11 @@
             end
             BARRIER, EMPTY_BARRIER: begin
               if (p.optional) begin
-                foreach (lines[k]) if (k[62:58] == p.stream) lines[k].cert_open = 0;
-              end else clear_lines_of(p.stream);
+                foreach (lines[k]) if (k[62:58] == p.stream || p.pair && k[62:58] == partner(p.stream)) lines[k].cert_open = 0;
+              end else begin
+                clear_lines_of(p.stream);
+                if (p.pair) clear_lines_of(partner(p.stream));
+              end
             end
             EMPTY_WRITE: begin
               if (!err_status[ERR_EMPTY_WRITE] && p.optional)
@@ -894,7 +983,25 @@
           idle_limit = value[15:0];
           idle_change_cycle = p.cycle;
         end
-        REG_ERR_STATUS: err_status &= ~value[2:0];
+        REG_ERR_STATUS: begin
+          err_status &= ~value[3:0];
+          err_unknown &= ~value[3:0];
+        end
+        REG_CTRL: begin
+          if (p.ctrl_taken == 1) ctrl_pair = value[0];
+          else if (p.ctrl_taken == 0) begin
+            err_status[ERR_CTRL_REFUSED] = 1;
+            err_unknown[ERR_CTRL_REFUSED] = 0;
+          end
+          else if (p.ctrl_taken == -2) begin
+            ctrl_resolve = 1;
+            ctrl_written = value[0];
+            refused_before = err_status[ERR_CTRL_REFUSED];
+            refused_unknown_before = err_unknown[ERR_CTRL_REFUSED];
+            err_unknown[ERR_CTRL_REFUSED] = 1;
+          end
+          else if (p.ctrl_taken == -1 && !err_status[ERR_CTRL_REFUSED]) err_unknown[ERR_CTRL_REFUSED] = 1;
+        end
         default: ;
       endcase
     endfunction
@@ -906,10 +1013,22 @@
       e.low = 0;
       e.high = 0;
       e.tlp_count = 0;
+      e.ignore = 0;
+      e.resolve = 0;
       case (offset)
-        REG_CTRL: ;
+        REG_CTRL: begin
+          e.low = ctrl_pair;
+          e.high = ctrl_pair;
+          e.resolve = ctrl_resolve;
+          if (ctrl_resolve) e.ignore = 1;
+          ctrl_resolve = 0;
+        end
         REG_IDLE_LIMIT: begin e.low = idle_limit; e.high = idle_limit; end
-        REG_ERR_STATUS: begin e.low = err_status; e.high = err_status; end
+        REG_ERR_STATUS: begin
+          e.low = err_status;
+          e.high = err_status;
+          e.ignore = err_unknown;
+        end
         REG_WRITES_IN: begin e.low = writes_low; e.high = writes_high; end
         REG_MERGES: begin e.low = merges_low; e.high = merges_high; end
         REG_EVICTIONS: begin e.low = 0; e.high = evictions_high; end
@@ -924,11 +1043,26 @@
       if (p.expect_value >= 0) begin
         e.low = p.expect_value;
         e.high = p.expect_value;
+        e.ignore = 0;
       end
       read_expect.push_back(e);
       compare_reads();
     endfunction
 
+    // The written value read back means that the mode write was taken, the old one that it was refused.
+    function void resolve_ctrl(bit value);
+      pair_mode = value;
+      ctrl_pair = value;
+      pair_unknown = 0;
+      if (value == ctrl_written) begin
+        err_status[ERR_CTRL_REFUSED] = refused_before;
+        err_unknown[ERR_CTRL_REFUSED] = refused_unknown_before;
+      end else begin
+        err_status[ERR_CTRL_REFUSED] = 1;
+        err_unknown[ERR_CTRL_REFUSED] = 0;
+      end
+    endfunction
+
     function void read_returned(bit [63:0] value);
       if (read_ids.size() > 0) processed_up_to(read_ids.pop_front());
       read_got.push_back(value);
@@ -941,6 +1075,7 @@
         bit [63:0] v = read_got.pop_front();
         reads_checked++;
         last_read_value = v;
+        if (e.resolve) resolve_ctrl(v[0]);
         if (e.tlp_count) begin
           if (v[63:32] != 0) fail($sformatf("TLPS_OUT read %h has upper bits set", v));
           if (e.exact && !e.tlps_known) begin
@@ -952,6 +1087,9 @@
             fail($sformatf("TLPS_OUT read %0d, but %0d TLPs had left before the read", v, e.tlps_seen + tlps_offset));
           if (v < tlps_last_read) fail($sformatf("TLPS_OUT read %0d after %0d", v, tlps_last_read));
           tlps_last_read = v;
+        end else if (e.ignore != 0) begin
+          if ((v & ~e.ignore) != (e.low & ~e.ignore))
+            fail($sformatf("register %h read %h, expected %h with bits %h either way", e.offset, v, e.low, e.ignore));
         end else if (v < e.low || v > e.high) begin
           if (e.low == e.high) fail($sformatf("register %h read %h, expected %h", e.offset, v, e.low));
           else fail($sformatf("register %h read %0d, expected %0d to %0d", e.offset, v, e.low, e.high));
--- a/tb/estevan_wce_tb.sv
+++ b/tb/estevan_wce_tb.sv
@@ -59,6 +59,7 @@
   localparam int ENTRIES = 24;               // open-line table size
   bit           trace = 0;
   bit           shared = 0;
+  bit           pair = 0;                    // run in pair mode
   real          core_period = 1.111;
   real          pcie_period = 1.0;
   real          watchdog_us = 200.0;
@@ -723,7 +724,16 @@
       if (c < 55) return config_packet(2'd2, offset, 0, gap);
       if (c < 70) return config_packet(2'd1, REG_IDLE_LIMIT, {value[63:32], 16'h0, 16'(2 + value[5:0] % 60)}, gap);
       if (c < 80) return config_packet(2'd1, REG_ERR_STATUS, value, gap);
-      if (c < 85) return config_packet(2'd1, (offset == REG_IDLE_LIMIT || offset == REG_ERR_STATUS) ? REG_CTRL : offset, value, gap);
+      // A write of CTRL keeps the pair bit, since whether a slot is in use when it executes is unknown here.
+      // In pair mode half of them are mode writes, which may be refused.
+      if (c < 85) begin
+        bit [11:0] target = (offset == REG_IDLE_LIMIT || offset == REG_ERR_STATUS) ? REG_CTRL : offset;
+        if (target == REG_CTRL) begin
+          value[0] = model.pair_mode;
+          if (pair && value[62]) value[15:1] = 0;
+        end
+        return config_packet(2'd1, target, value, gap);
+      end
       if (c < 93) return config_packet(kind, 12'h038 + 12'(8 * (value[15:0] % 400)), value, gap);
       if (c < 96) return config_packet(2'd2, 12'h001 + 12'(value[2:0] % 7), 0, gap);
       return config_packet(2'd3, value[11:0], value, gap);
@@ -834,6 +844,7 @@
     a = block_line(32'h1234_5678, 9, 0);
     b = block_line(32'h1234_5678, 9, 1);
     c = block_line(32'h1234_5678, 10, 2);
+    if (pair) pair_barriers();
 
     // partial write then a combinable write to the same dword
     send_write(0, a, 16'h00FF);
@@ -895,6 +906,11 @@
     entry_sweep(1, 16'h40);
     entry_sweep(2, 16'h40);
     entry_sweep(3, 16'h40);
+    if (pair) begin
+      pair_full_lines();
+      pair_flood();
+      pair_barrier_miss();
+    end
   endtask
 
   // Directed recipes from the protocol model check.
@@ -1087,6 +1103,7 @@
 
   task automatic test_packing();
     bit [31:0] upper = 32'hABCD_0001;
+    if (pair) pair_packing();
     config_write(REG_IDLE_LIMIT, 8);
     wait_sent();
     // whole lines in address order, one write each and two writes each
@@ -1336,9 +1353,12 @@
     // a write is offered at the edge after the reset falls and when ready rises
     combinable_only = 1;
     random_traffic(10);
+    if (pair) refuse_ctrl();
     core_reset(12);
+    if (pair) pair_reset_pattern(1);
     random_traffic(20);
     wait_ready();
+    if (pair) pair_after_reset(0);
     random_traffic(200);
     combinable_only = 0;
     credit_mode = CREDIT_PROMPT;
@@ -1353,8 +1373,10 @@
     combinable_only = 1;
     wait_tlp_start(0);
     core_reset(9);
+    if (pair) pair_reset_pattern(1);
     random_traffic(20);
     wait_ready();
+    if (pair) pair_after_reset(0);
     combinable_only = 0;
     percent_config = 4;
     random_traffic(300);
@@ -1394,17 +1416,21 @@
     end
     credit_mode = CREDIT_PROMPT;
     drain();
+    if (pair) pair_after_reset(1);
     combinable_only = 0;
     quiet_reads();
     // reset while a TLP is on the egress
     credit_mode = CREDIT_RANDOM;
     random_traffic(300);
+    if (pair) refuse_ctrl();
     combinable_only = 1;
     wait_tlp_start(1);
     repeat (3) release_script.push_back(6'h00);
     pcie_reset(10);
+    if (pair) pair_reset_pattern(0);
     random_traffic(20);
     wait_ready();
+    if (pair) pair_after_reset(1);
     credit_mode = CREDIT_PROMPT;
     random_traffic(200);
     combinable_only = 0;
@@ -1683,7 +1709,7 @@
   endtask
 
   // (d) a miss right behind a barrier that closed a line of a full table takes its entry and evicts nothing
-  task automatic review_d(int barrier_stream, bit with_data, int delay);
+  task automatic review_d(int barrier_stream, bit with_data, int delay, int vacant = -1);
     bit [31:0] upper = 32'h5D5D_0000 + 32'(barrier_stream * 16 + with_data * 8 + delay);
     longint merges;
     longint evictions;
@@ -1698,7 +1724,7 @@
     // a full table, oldest line on stream 2, then the barrier, the miss and the oldest line again
     junk_percent = 100;
     first_id = model.next_id;
-    for (int i = 0; i < ENTRIES; i++) send_write(2 + i, block_line(upper, i, 0), 16'h0001);
+    for (int i = 0; i < ENTRIES; i++) send_write((vacant >= 0 && 2 + i >= vacant) ? 3 + i : 2 + i, block_line(upper, i, 0), 16'h0001);
     send(write_packet(barrier_stream, block_line(upper, ENTRIES, 0), with_data ? 16'h0002 : 16'h0000, 4'hF, 4'hF, 1, 1));
     send_write(0, block_line(upper, ENTRIES + 1, 0), 16'h0004, delay - 1);
     send_write(2, block_line(upper, 0, 0), 16'h0008);
@@ -1720,8 +1746,9 @@
     model.expect_next_read = merges + 1;
     read_now(REG_MERGES, value);
     merges = value - merges;
-    $display("review (d): %0d evictions, %0d merges with a miss %0d cycles behind %s on stream %0d",
-             evictions, merges, delay, with_data ? "a barrier write" : "an empty barrier", barrier_stream);
+    $display("review (d): %0d evictions, %0d merges with a miss %0d cycles behind %s on stream %0d%s",
+             evictions, merges, delay, with_data ? "a barrier write" : "an empty barrier", barrier_stream,
+             (vacant >= 0) ? $sformatf(", no line on stream %0d", vacant) : "");
     drain_all();
   endtask
 
@@ -1794,6 +1821,454 @@
     wait_sent();
   endtask
 
+  // PAIR MODE
+
+  // The pair bit is taken only while no slot is in use, so the block is drained first.
+  task automatic set_pair(bit value);
+    drain();
+    config_write(REG_CTRL, {63'd0, value});
+    config_read(REG_CTRL);
+    wait_sent();
+    if (model.pair_mode != value) model.fail($sformatf("bench: pair bit still %0d after a write with the block empty", model.pair_mode));
+  endtask
+
+  // A write of the odd stream, an empty barrier on the even one, then more of the odd stream's line: the two
+  // writes merge only outside pair mode.
+  task automatic pair_probe(int even, bit paired, bit [31:0] upper, int block);
+    longint merges;
+    bit [15:0] restore;
+    settle_reads();
+    restore = model.idle_limit;
+    config_write(REG_IDLE_LIMIT, 16'h40);
+    read_now(REG_MERGES, merges);
+    send_write(even + 1, block_line(upper, block, 0), 16'h000F);
+    send(write_packet(even, block_line(upper, block, 1), 0, 4'hF, 4'hF, 1));
+    send_write(even + 1, block_line(upper, block, 0), 16'h00F0);
+    wait_sent();
+    wait_core(30);
+    model.expect_next_read = merges + (paired ? 0 : 1);
+    config_read(REG_MERGES);
+    config_write(REG_IDLE_LIMIT, restore);
+    wait_sent();
+  endtask
+
+  // Every read accepted so far returned, so that the next one is the only one outstanding.
+  task automatic settle_reads();
+    read_mode_t saved = read_mode;
+    read_mode = READ_TAKE;
+    wait_sent();
+    wait_core(model.lag + 20);
+    while (model.read_expect.size() > 0) @(core_tick);
+    read_mode = saved;
+  endtask
+
+  // Whole lines of stream 2 in separate blocks, enough to fill the data FIFO past the credits held, so that
+  // later lines wait in their closed lists.
+  task automatic fill_fifo(bit [31:0] upper, int extra);
+    int credited = credit_header;
+    if (credit_data / 4 < credited) credited = credit_data / 4;
+    credit_mode = CREDIT_NONE;
+    wait_core(20);
+    for (int i = 0; i < credited + 64 + extra; i++) begin
+      while (ingress_queue.size() > 8) @(core_tick);
+      send_write(2, block_line(upper, i, 0), 16'hFFFF);
+    end
+    wait_sent();
+    wait_core(100);
+  endtask
+
+  task automatic test_pair_config();
+    bit [31:0] upper = 32'h0B0B_0000;
+    longint merges;
+    read_mode = READ_TAKE;
+
+    // a write with any of bits 15:1 set is no mode write, even with the block empty
+    config_read(REG_CTRL);
+    config_write(REG_CTRL, 64'hFFFF_FFFF_FFFF_FFFF);
+    config_write(REG_CTRL, 64'h0000_0000_0000_8001);
+    config_write(REG_CTRL, 64'h0000_0000_0000_0003);
+    config_read(REG_CTRL);
+    config_read(REG_ERR_STATUS);
+    wait_sent();
+    wait_core(20);
+
+    // set with the block empty, and used by the packets right behind the write; bits 63:16 are free
+    config_write(REG_IDLE_LIMIT, 16'h40);
+    settle_reads();
+    read_now(REG_MERGES, merges);
+    config_write(REG_CTRL, 64'hFFFF_FFFF_FFFF_0001);
+    send_write(5, block_line(upper, 0, 0), 16'h000F);
+    send(write_packet(4, block_line(upper, 0, 1), 0, 4'hF, 4'hF, 1));
+    send_write(5, block_line(upper, 0, 0), 16'h00F0);
+    config_read(REG_CTRL);
+    config_read(REG_ERR_STATUS);
+    wait_sent();
+    wait_core(30);
+    model.expect_next_read = merges;
+    config_read(REG_MERGES);
+    if (model.pair_mode != 1) model.fail("bench: pair bit not set with the block empty");
+
+    // cleared with the block empty, and again used at once
+    drain();
+    read_now(REG_MERGES, merges);
+    config_write(REG_CTRL, 64'h1234_5678_0000_0000);
+    send_write(5, block_line(upper, 1, 0), 16'h000F);
+    send(write_packet(4, block_line(upper, 1, 1), 0, 4'hF, 4'hF, 1));
+    send_write(5, block_line(upper, 1, 0), 16'h00F0);
+    config_read(REG_CTRL);
+    wait_sent();
+    wait_core(30);
+    model.expect_next_read = merges + 1;
+    config_read(REG_MERGES);
+
+    // refused while an open line holds a slot, in either direction, where a write that is no mode write flags nothing
+    for (int value = 1; value >= 0; value--) begin
+      drain();
+      if (value == 0) set_pair(1);
+      config_write(REG_IDLE_LIMIT, 16'hFFFF);
+      send_write(5, block_line(upper, 2 + 4 * value, 0), 16'h0F00);
+      wait_sent();
+      wait_core(20);
+      config_write(REG_CTRL, 64'h0000_0000_0000_0010 | value);
+      config_read(REG_ERR_STATUS);
+      model.ctrl_expect = 0;
+      config_write(REG_CTRL, value);
+      config_read(REG_CTRL);
+      config_read(REG_ERR_STATUS);
+      wait_sent();
+      pair_probe(4, !value, upper, 3 + 4 * value);
+      config_write(REG_ERR_STATUS, 64'h8);
+      config_read(REG_ERR_STATUS);
+      wait_sent();
+      drain_all();
+    end
+
+    // refused right behind a write that leaves its line open
+    set_pair(0);
+    send_write(3, block_line(upper, 12, 0), 16'h00FF);
+    model.ctrl_expect = 0;
+    config_write(REG_CTRL, 64'h1);
+    config_read(REG_CTRL);
+    config_read(REG_ERR_STATUS);
+    config_write(REG_ERR_STATUS, 64'h8);
+    wait_sent();
+
+    // an empty barrier is pending in the two cycles after it, in either mode
+    for (int step = 0; step < 6; step++) begin
+      int gap = step % 3;
+      drain();
+      send(write_packet(6 + step % 2, block_line(upper, 30 + step, 0), 0, 4'hF, 4'hF, 1));
+      model.ctrl_expect = (gap == 2);
+      send(config_packet(2'd1, REG_CTRL, {63'd0, !model.pair_mode}, gap));
+      config_read(REG_CTRL);
+      config_read(REG_ERR_STATUS);
+      config_write(REG_ERR_STATUS, 64'h8);
+      wait_sent();
+    end
+
+    // refused while lines of the odd stream wait in their list, which later writes of the stream join behind them
+    for (int value = 1; value >= 0; value--) begin
+      set_pair(!value);
+      fill_fifo(upper + 1 + value, 8);
+      for (int i = 0; i < 4; i++) send_write(5, block_line(upper, 20 + value, i), 16'hFFFF);
+      send_write(4, block_line(upper, 22 + value, 0), 16'hFFFF);
+      wait_sent();
+      wait_core(20);
+      model.ctrl_expect = 0;
+      config_write(REG_CTRL, value);
+      config_read(REG_CTRL);
+      for (int i = 0; i < 4; i++) send_write(5, block_line(upper, 20 + value, i), 16'hFFFF);
+      send(write_packet(4, block_line(upper, 22 + value, 1), 16'h00FF, 4'hF, 4'hF, 1));
+      send_write(5, block_line(upper, 20 + value, 0), 16'h0001);
+      send_write(4, block_line(upper, 22 + value, 0), 16'h0100);
+      config_read(REG_ERR_STATUS);
+      config_write(REG_ERR_STATUS, 64'h8);
+      wait_sent();
+      wait_core(20);
+      credit_mode = CREDIT_PROMPT;
+      drain_all();
+    end
+
+    // a mode write behind whole lines of the odd stream while they drain may go either way, but once taken at
+    // some spacing it must be taken at every larger one; the CTRL read right behind tells which
+    for (int step = 0; step < 4; step++) begin
+      int from = step % 2;
+      int lines = (step < 2) ? 1 : 4;
+      int first_taken = -1;
+      for (int gap = 0; gap < 16; gap++) begin
+        bit [31:0] base = upper + 3 + 32'(step);
+        set_pair(from);
+        for (int i = 0; i < lines; i++) send_write(5, block_line(base, gap, i), 16'hFFFF);
+        model.ctrl_expect = -2;
+        send(config_packet(2'd1, REG_CTRL, {63'd0, !from}, gap));
+        config_read(REG_CTRL);
+        settle_reads();
+        if (model.pair_mode != from && first_taken < 0) first_taken = gap;
+        if (model.pair_mode == from && first_taken >= 0)
+          model.fail($sformatf("mode write %0d cycles behind whole lines refused, but taken %0d cycles behind", gap, first_taken));
+        config_read(REG_ERR_STATUS);
+        config_write(REG_ERR_STATUS, 64'h8);
+        pair_probe(4, model.pair_mode, base, 100 + gap);
+      end
+      $display("pair_config: mode write to %0d behind %0d whole lines taken from %0d idle cycles on", !from, lines, first_taken);
+    end
+
+    mode_write_boundary();
+
+    // random traffic on a few pairs with register reads
+    set_pair(1);
+    make_pools();
+    stream_count = 8;
+    percent_config = 15;
+    read_mode = READ_RANDOM;
+    credit_mode = CREDIT_RANDOM;
+    random_traffic(800);
+    read_mode = READ_TAKE;
+    credit_mode = CREDIT_PROMPT;
+  endtask
+
+  // A line that one write fills, then more writes of its stream to the same line, with every table entry in turn
+  // on both streams of several pairs. Each later write opens a new line. Open lines of stream 30 hold the entries
+  // below, as in entry_sweep. From the second round on, an empty barrier of the other stream closes a few of its
+  // lines first, so that the whole line waits for the close port and a write a few cycles behind still finds it.
+  task automatic pair_full_lines();
+    bit [15:0] filler_mask = 16'h0010;
+    int held_lines[4] = '{0, 2, 2, 3};
+    for (int round = 0; round < 4; round++) begin
+      bit [31:0] upper = 32'h0F0F_0000 + 32'(round * 4);
+      int even = 2 + 4 * round;
+      int held = held_lines[round];
+      int gap = round;
+      config_write(REG_IDLE_LIMIT, 16'hFFFF);
+      wait_sent();
+      wait_core(20);
+      for (int entry = 0; entry + held < ENTRIES; entry++) begin
+        int stream = even + entry % 2;
+        bit [57:0] x = block_line(upper, entry, 0);
+        if (entry == ENTRIES - 1) send_write(30, block_line(upper + 1, 0, 0), ~filler_mask);
+        for (int i = 0; i < held; i++) send_write(stream ^ 1, block_line(upper + 2, entry, i), 16'h0001);
+        if (held > 0) send(write_packet(stream ^ 1, block_line(upper + 2, entry, 3), 0, 4'hF, 4'hF, 1));
+        send_write(stream, x, 16'hFFFF);
+        send_write(stream, x, 16'h0001, gap);
+        send_write(stream, x, 16'hFFFE);
+        send_write(30, block_line(upper + 1, entry, 0), filler_mask, 12);
+      end
+      send(write_packet(30, block_line(upper + 1, 0, 0), 0, 4'hF, 4'hF, 1, 12));
+      drain_all(16'h40);
+    end
+  endtask
+
+  // Partial writes of 15 pairs, one a cycle, do not starve an idle line of the 16th. Each pair gets a partial
+  // write every 15 cycles, so its shared pending write never holds the ingress.
+  task automatic pair_flood();
+    int limit = 20;
+    int worst = 0;
+    config_write(REG_IDLE_LIMIT, limit);
+    wait_sent();
+    for (int round = 0; round < 2; round++) begin
+      int idle_stream = 31 - round;
+      realtime written;
+      longint start_count = sop_count_by_stream[idle_stream];
+      int latency;
+      for (int i = 0; i < 40; i++) send(flood_partial(round, i));
+      send_write(idle_stream, block_line(32'h5E5F, round, 0), 16'h00F0);
+      while (ingress_queue.size() > 0) @(core_tick);
+      written = $realtime;
+      for (int i = 40; i < 400; i++) begin
+        while (ingress_queue.size() > 8) @(core_tick);
+        send(flood_partial(round, i));
+      end
+      while (sop_count_by_stream[idle_stream] == start_count && $realtime - written < 3000 * core_period) @(core_tick);
+      latency = (sop_count_by_stream[idle_stream] == start_count) ? 9999 : $rtoi((last_sop_time[idle_stream] - written) / core_period);
+      if (latency > worst) worst = latency;
+      wait_sent();
+    end
+    $display("pair flood: idle line left %0d core cycles after its write at most", worst);
+    if (worst > 2 * limit + 4 + 150) model.fail($sformatf("pair flood: an idle line waited %0d cycles behind partial writes", worst));
+    drain_all();
+  endtask
+
+  function automatic packet_t flood_partial(int round, int i);
+    int stream = 2 * (i % 15) + (i / 15) % 2;
+    return write_packet(stream, block_line(32'h5E5E, 1000 * round + i, 0), 16'h0001 << (i % 16), 4'h1, 4'hF);
+  endfunction
+
+  // A barrier on stream 24 closes the line of stream 25 as well, so the miss right behind it evicts nothing.
+  // Where stream 24 holds no line, only the close of stream 25 leaves an entry for the miss.
+  task automatic pair_barrier_miss();
+    for (int delay = 1; delay <= 4; delay++) begin
+      review_d(24, 0, delay);
+      review_d(24, 1, delay);
+      review_d(24, 0, delay, 24);
+      review_d(24, 1, delay, 24);
+    end
+  endtask
+
+  // Without back-pressure, a mode write 8 cycles behind a write that fills a whole line of an empty block is
+  // taken, and one 7 cycles behind it is refused, in either direction and on either stream of a pair.
+  task automatic mode_write_boundary();
+    bit [31:0] upper = 32'h0B1B_0000;
+    for (int step = 0; step < 8; step++) begin
+      bit from = step % 2;
+      int spacing = 7 + (step / 2) % 2;
+      int stream = (step < 4) ? 12 : 13;
+      int write_id;
+      set_pair(from);
+      config_write(REG_ERR_STATUS, 64'h8);
+      wait_sent();
+      wait_core(20);
+      write_id = model.next_id;
+      send_write(stream, block_line(upper, step, step % 4), 16'hFFFF);
+      model.ctrl_expect = (spacing == 8);
+      send(config_packet(2'd1, REG_CTRL, {63'd0, !from}, spacing - 1));
+      config_read(REG_CTRL);
+      config_read(REG_ERR_STATUS);
+      wait_sent();
+      if (model.by_id[write_id + 1].cycle - model.by_id[write_id].cycle != spacing)
+        model.fail($sformatf("bench: mode write accepted %0d cycles behind the line, meant %0d",
+                             model.by_id[write_id + 1].cycle - model.by_id[write_id].cycle, spacing));
+    end
+    config_write(REG_ERR_STATUS, 64'h8);
+    wait_sent();
+  endtask
+
+  // R5: a barrier on one stream of a pair while the other waits for its stale lines or holds a pending write
+  task automatic pair_barriers();
+    bit [31:0] upper = 32'h0C0C_0000;
+    config_write(REG_IDLE_LIMIT, 16'hFFFF);
+    wait_sent();
+    for (int round = 0; round < 8; round++) begin
+      int even = 4 + 2 * (round % 2);
+      bit [31:0] base = upper + 32'(round);
+      if (round >= 4) fill_fifo(upper + 32'h100 + 32'(round), 4);
+      for (int i = 0; i < 6; i++) begin
+        send_write(even, block_line(base, i, 0), 16'h00FF);
+        send_write(even + 1, block_line(base, i, 0), 16'h0FF0);
+      end
+      case (round % 4)
+        // the odd stream writes its open line right behind the even stream's barrier, and new lines of both
+        // streams come between the two barriers
+        0: begin
+          send(write_packet(even, block_line(base, 8, 0), 16'h000F, 4'hF, 4'hF, 1));
+          send_write(even + 1, block_line(base, 0, 0), 16'hF000);
+          send_write(even, block_line(base, 9, 0), 16'h0F00);
+          send_write(even + 1, block_line(base, 9, 1), 16'h0F00);
+          send(write_packet(even + 1, block_line(base, 8, 1), 16'h00F0, 4'hF, 4'hF, 1));
+        end
+        1: begin
+          send(write_packet(even + 1, block_line(base, 8, 0), 0, 4'hF, 4'hF, 1));
+          send(write_packet(even, block_line(base, 8, 1), 16'h0F00, 4'hF, 4'hF, 1));
+        end
+        2: begin
+          send(write_packet(even + 1, block_line(base, 0, 0), 16'h0010, 4'h3, 4'hF));
+          send(write_packet(even, block_line(base, 8, 0), 16'hF000, 4'hF, 4'hF, 1));
+        end
+        default: begin
+          send(write_packet(even, block_line(base, 1, 0), 16'h0001, 4'h1, 4'hF));
+          send(write_packet(even + 1, block_line(base, 8, 0), 16'h0003, 4'hF, 4'h1, 1));
+          send(write_packet(even, block_line(base, 8, 1), 0, 4'hF, 4'hF, 1));
+        end
+      endcase
+      // the same lines again, which must open new lines after the barriers
+      for (int i = 0; i < 6; i++) begin
+        send_write(even + 1, block_line(base, i, 0), 16'h0FF0);
+        send_write(even, block_line(base, i, 0), 16'h00FF);
+      end
+      wait_sent();
+      wait_core(20);
+      credit_mode = CREDIT_PROMPT;
+      drain_all(16'hFFFF);
+    end
+    config_write(REG_IDLE_LIMIT, 16'h40);
+    wait_sent();
+  endtask
+
+  // S5: neighbouring lines of the two streams of a pair, queued in their shared list, never share a TLP
+  task automatic pair_packing();
+    bit [31:0] upper = 32'h0D0D_0000;
+    int streams[4];
+    longint packed_before = model.multi_line_tlps;
+    for (int round = 0; round < 3; round++) begin
+      fill_fifo(upper + 32'h100 + 32'(round), 4);
+      // 0x...000 of stream 4 and 0x...040 of stream 5, and the reverse
+      send_write(4, block_line(upper, 10 * round, 0), 16'hFFFF);
+      send_write(5, block_line(upper, 10 * round, 1), 16'hFFFF);
+      send_write(5, block_line(upper, 10 * round + 1, 0), 16'hFFFF);
+      send_write(4, block_line(upper, 10 * round + 1, 1), 16'hFFFF);
+      // alternating over one block, and in twos
+      streams = '{4, 5, 4, 5};
+      for (int i = 0; i < 4; i++) send_write(streams[i], block_line(upper, 10 * round + 2, i), 16'hFFFF);
+      streams = '{6, 6, 7, 7};
+      for (int i = 0; i < 4; i++) send_write(streams[i], block_line(upper, 10 * round + 3, i), 16'hFFFF);
+      // dword 15 then dword 0 across the pair
+      send_write(6, block_line(upper, 10 * round + 4, 0), 16'hF000);
+      send_write(7, block_line(upper, 10 * round + 4, 1), 16'h000F);
+      // one line written by both streams, then its neighbour
+      send_write(4, block_line(upper, 10 * round + 5, 0), 16'hFFFF);
+      send_write(5, block_line(upper, 10 * round + 5, 0), 16'hFFFF);
+      send_write(4, block_line(upper, 10 * round + 5, 1), 16'hFFFF);
+      send_write(5, block_line(upper, 10 * round + 5, 1), 16'hFFFF);
+      wait_sent();
+      wait_core(100);
+      credit_mode = (round == 2) ? CREDIT_RANDOM : CREDIT_PROMPT;
+      wait_core(400);
+      credit_mode = CREDIT_PROMPT;
+      drain();
+    end
+    $display("pair packing: %0d TLPs of queued neighbours carried more than one line", model.multi_line_tlps - packed_before);
+    // random masks on the lines of two pairs
+    credit_mode = CREDIT_STARVE;
+    starve_period = 120;
+    for (int i = 0; i < 400; i++) begin
+      int stream = 4 + rng_test.below(4);
+      int index = rng_test.below(8);
+      bit [15:0] m = rng_test.chance(60) ? 16'hFFFF : random_combinable_mask();
+      while (ingress_queue.size() > 8) @(core_tick);
+      send_write(stream, block_line(upper + 32'h200, 40 + index / 4, index % 4), m);
+    end
+    credit_mode = CREDIT_PROMPT;
+    drain_all();
+  endtask
+
+  // The first packets after a reset: a write of stream 9, an empty barrier of stream 8 and the same line of
+  // stream 9 again, which merge only with pair mode off. They are queued once ing_ready is held low.
+  task automatic pair_reset_pattern(bit cleared);
+    bit [31:0] upper = 32'h0E0F_0000 + rng_test.below(1000);
+    if (cleared) while (core_low_edges < 3) @(core_tick);
+    else while (window_state != 2) @(core_tick);
+    ingress_queue.delete();
+    send_write(9, block_line(upper, 0, 0), 16'h000F);
+    send(write_packet(8, block_line(upper, 0, 1), 0, 4'hF, 4'hF, 1));
+    send_write(9, block_line(upper, 0, 0), 16'h00F0);
+    if (cleared) begin
+      model.expect_next_read = 1;
+      config_read(REG_MERGES);
+      config_read(REG_CTRL);
+      config_read(REG_ERR_STATUS);
+    end
+  endtask
+
+  // CTRL_REFUSED set for certain: a write of CTRL right behind one that leaves its line open. The read behind
+  // it must return before the reset, because a write still in the pipeline may be flushed unprocessed.
+  task automatic refuse_ctrl();
+    wait_sent();
+    send_write(10, block_line(32'h0E10_0000 + rng_test.below(1000), 0, 0), 16'h00FF);
+    model.ctrl_expect = 0;
+    config_write(REG_CTRL, 64'h0);
+    config_read(REG_ERR_STATUS);
+    settle_reads();
+  endtask
+
+  // A core reset clears the pair bit and a PCIe reset keeps it.
+  task automatic pair_after_reset(bit kept);
+    bit [31:0] upper = 32'h0E0E_0000 + rng_test.below(1000);
+    config_read(REG_CTRL);
+    config_read(REG_ERR_STATUS);
+    wait_sent();
+    pair_probe(8, kept, upper, 0);
+    if (!kept) set_pair(1);
+  endtask
+
   // MAIN
 
   initial begin : watchdog
@@ -1809,6 +2284,7 @@
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
     shared = $test$plusargs("shared");
+    pair = $test$plusargs("pair");
     rng_test = new(64'(seed) * 3 + 1);
     rng_core = new(64'(seed) * 5 + 2);
     rng_pcie = new(64'(seed) * 7 + 3);
@@ -1821,6 +2297,7 @@
     @(core_tick);
     rst_core_n = 1;
     wait_ready();
+    if (pair) set_pair(1);
 
     case (test_name)
       "random": test_random();
@@ -1834,6 +2311,7 @@
       "review": test_review();
       "workload": test_workload();
       "linklimited": test_linklimited();
+      "pair_config": test_pair_config();
       default: model.fail($sformatf("unknown test %s", test_name));
     endcase
 
