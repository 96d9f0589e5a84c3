// Open-line table: compare, merge, allocate, age order and the line side of the close port.
module line_table #(
  parameter int OPEN_LINES = 32,
  localparam int GROUPS = (OPEN_LINES + 7) / 8
) (
  input  logic                  clk,
  input  logic                  clear,
  input  logic [15:0]           idle_limit,

  // L stage packet
  input  logic                  l_valid,
  input  logic                  l_combinable,
  input  logic                  l_partial,
  input  logic [57:0]           l_line [GROUPS],
  input  logic [4:0]            l_stream,
  input  logic                  l_epoch,
  input  logic [15:0]           l_dw_en,
  input  logic                  slot_valid,
  input  logic [5:0]            slot,
  input  logic                  pending_create,

  output logic                  hit,
  output logic                  write_done,           // combinable write processed
  output logic                  allocate,             // new line takes the offered slot
  output logic                  eviction,
  output logic [5:0]            data_slot,

  // before-pending marking and hold
  input  logic [31:0]           list_pending,
  input  logic                  mark_valid,
  input  logic                  mark_stale,
  input  logic [3:0]            mark_upper,
  input  logic                  mark_bit0_low,
  input  logic                  mark_bit0_high,
  output logic [OPEN_LINES-1:0] marked,

  // close port
  output logic                  line_wants,
  input  logic                  line_port_free,
  output logic                  line_append,
  output logic [5:0]            line_append_slot,
  output logic [4:0]            line_append_list,
  output logic [15:0]           line_append_mask,
  output logic                  line_append_before_pending
);

  localparam int N = OPEN_LINES;

  // ENTRIES
  logic [N-1:0] open_q;                     // open and in the compare
  logic [N-1:0] closing_q;                  // waiting for the close port
  logic [N-1:0] epoch_q;
  logic [N-1:0] touched_q;
  logic [N-1:0] before_pending_q;
  logic [57:0]  line_q [N];
  logic [4:0]   stream_q [N];
  logic [15:0]  mask_q [N];
  logic [5:0]   slot_q [N];

  // AGE ORDER
  // One register per pair (i < j), set when i was allocated before j.
  localparam int PAIRS = N * (N - 1) / 2;

  logic [PAIRS-1:0] older_q;
  logic [N-1:0]     older [N];

  function automatic int pair(int i, int j);
    return i * N - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (i < j)
          older[i][j] = older_q[pair(i, j)];
        else if (i > j)
          older[i][j] = ~older_q[pair(j, i)];
        else
          older[i][j] = 1'b1;
      end
    end
  end

  // IDLE TICK
  logic [15:0] tick_count;
  logic        tick;

  always_ff @(posedge clk) begin
    if (clear) begin
      tick_count <= 16'd0;
      tick <= 1'b0;
    end else if ({1'b0, tick_count} + 17'd1 >= {1'b0, idle_limit}) begin
      tick_count <= 16'd0;
      tick <= 1'b1;
    end else begin
      tick_count <= tick_count + 16'd1;
      tick <= 1'b0;
    end
  end

  // COMPARE
  logic [N-1:0] idle_close;
  logic [N-1:0] match;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      idle_close[e] = tick & open_q[e] & ~touched_q[e];
      match[e] = open_q[e] & ~idle_close[e] & (line_q[e] == l_line[e / 8]) & (stream_q[e] == l_stream) &
                 (epoch_q[e] == l_epoch);
    end
  end

  assign hit = |match;

  // FREE ENTRY, VICTIM AND LINE CANDIDATE
  // All three come from registers, so they are settled before the compare.
  logic [N-1:0] free;
  logic [N-1:0] first_free;
  logic         any_free;
  logic [N-1:0] victim;
  logic [N-1:0] held;
  logic [N-1:0] ready_to_append;
  logic [N-1:0] candidate;
  logic         victim_held;
  logic         any_closing;
  logic         candidate_valid;
  logic [N-1:0] mark_select;
  logic [N-1:0] stale;

  always_comb begin
    free = ~(open_q | closing_q);
    first_free = free & ~(free - N'(1));
    for (int i = 0; i < N; i++) begin
      held[i] = list_pending[stream_q[i]] & ~before_pending_q[i];
      victim[i] = &older[i];
    end
    ready_to_append = closing_q & ~held;
    for (int i = 0; i < N; i++)
      candidate[i] = ready_to_append[i] & (&(older[i] | ~ready_to_append));
  end

  assign any_free = |free;
  assign victim_held = |(victim & held);
  // Stale lines of the marking cycle and lines that the idle tick closes
  // in this cycle were closed before the packet in L, so they count as
  // closing, although they enter closing_q only at the end of the cycle.
  assign any_closing = |(closing_q | stale | idle_close);
  assign candidate_valid = |ready_to_append;

  // MISS
  // With no free entry a miss takes the entry of the line candidate, which
  // the close port appends in the same cycle. Only a table of open lines
  // gives up its oldest, which is then evicted through the port. While
  // closed lines wait behind a pending write and none can be appended, or
  // stale or idle lines close in this cycle and none is in closing_q yet,
  // the miss waits. Every term but the port comes from registers.
  logic         miss;
  logic         full_take;
  logic         miss_full;
  logic         evict_select;
  logic [N-1:0] allocate_select;
  logic [N-1:0] append_select;

  assign full_take = candidate_valid | (~any_closing & ~victim_held);
  assign miss = l_valid & l_combinable & ~hit;
  assign miss_full = miss & ~any_free & slot_valid & full_take;
  assign allocate = miss & slot_valid & (any_free | (full_take & line_port_free));
  assign write_done = hit | (slot_valid & (any_free | (full_take & line_port_free)));
  assign evict_select = miss_full & ~any_closing;
  assign eviction = evict_select & line_port_free;
  assign allocate_select = any_free ? first_free : (candidate_valid ? candidate : victim);
  assign append_select = evict_select ? victim : candidate;

  // CLOSE PORT
  assign line_wants = candidate_valid | miss_full;
  assign line_append = line_wants & line_port_free;

  // Candidate and victim fields are read from registers, and only the
  // late eviction select chooses between them. An open victim never has
  // its before-pending bit, so only the candidate carries it.
  logic [5:0]  candidate_slot;
  logic [4:0]  candidate_list;
  logic [15:0] candidate_mask;
  logic        candidate_before_pending;
  logic [5:0]  victim_slot;
  logic [4:0]  victim_list;
  logic [15:0] victim_mask;
  logic [5:0]  hit_slot;

  always_comb begin
    candidate_slot = 6'd0;
    candidate_list = 5'd0;
    candidate_mask = 16'd0;
    candidate_before_pending = 1'b0;
    victim_slot = 6'd0;
    victim_list = 5'd0;
    victim_mask = 16'd0;
    hit_slot = 6'd0;
    for (int e = 0; e < N; e++) begin
      if (candidate[e]) begin
        candidate_slot = candidate_slot | slot_q[e];
        candidate_list = candidate_list | stream_q[e];
        candidate_mask = candidate_mask | mask_q[e];
        candidate_before_pending = candidate_before_pending | before_pending_q[e];
      end
      if (victim[e]) begin
        victim_slot = victim_slot | slot_q[e];
        victim_list = victim_list | stream_q[e];
        victim_mask = victim_mask | mask_q[e];
      end
      if (match[e])
        hit_slot = hit_slot | slot_q[e];
    end
  end

  assign line_append_slot = evict_select ? victim_slot : candidate_slot;
  assign line_append_list = evict_select ? victim_list : candidate_list;
  assign line_append_mask = evict_select ? victim_mask : candidate_mask;
  assign line_append_before_pending = ~evict_select & candidate_before_pending;
  assign data_slot = (hit & l_combinable) ? hit_slot : slot;

  // MARKING
  // Lines closing at the start of the marking cycle and the stale lines
  // closed in it go ahead of the pending write. Lines that L closes in this
  // cycle are held behind it.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      mark_select[e] = mark_valid & (stream_q[e][4:1] == mark_upper) &
                       (stream_q[e][0] ? mark_bit0_high : mark_bit0_low);
      stale[e] = mark_select[e] & mark_stale & open_q[e];
      marked[e] = mark_select[e] & (closing_q[e] | stale[e]);
    end
  end

  // ENTRY UPDATE
  logic [N-1:0] write_enable;
  logic [N-1:0] appended;
  logic [N-1:0] merge;
  logic [N-1:0] close;
  logic         new_line_full;

  assign new_line_full = &l_dw_en;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      write_enable[e] = allocate & allocate_select[e];
      appended[e] = line_append & append_select[e];
      merge[e] = match[e] & l_valid & l_combinable;
      close[e] = (merge[e] & (&(mask_q[e] | l_dw_en))) | (match[e] & l_partial & pending_create) |
                 idle_close[e] | stale[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (clear) begin
        open_q[e] <= 1'b0;
        closing_q[e] <= 1'b0;
      end else if (write_enable[e]) begin
        open_q[e] <= ~new_line_full;
        closing_q[e] <= new_line_full;
      end else if (appended[e]) begin
        open_q[e] <= 1'b0;
        closing_q[e] <= 1'b0;
      end else if (close[e]) begin
        open_q[e] <= 1'b0;
        closing_q[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (write_enable[e]) begin
        line_q[e] <= l_line[e / 8];
        stream_q[e] <= l_stream;
        epoch_q[e] <= l_epoch;
        slot_q[e] <= slot;
        mask_q[e] <= l_dw_en;
        touched_q[e] <= 1'b1;
        before_pending_q[e] <= 1'b0;
      end else begin
        if (merge[e])
          mask_q[e] <= mask_q[e] | l_dw_en;
        touched_q[e] <= merge[e] | (touched_q[e] & ~tick);
        if (marked[e])
          before_pending_q[e] <= 1'b1;
      end
    end
  end

  // the new line becomes the youngest
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (write_enable[i])
          older_q[pair(i, j)] <= 1'b0;
        else if (write_enable[j])
          older_q[pair(i, j)] <= 1'b1;
      end
    end
  end

endmodule
