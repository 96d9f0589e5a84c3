// Stream epochs, pending writes per closed list and the close port arbiter.
module order_control #(
  parameter int OPEN_LINES = 32,
  localparam int COUNT_BITS = $clog2(OPEN_LINES + 1)
) (
  input  logic                  clk,
  input  logic                  clear,

  // L stage packet
  input  logic                  l_valid,
  input  logic [4:0]            l_stream,
  input  logic                  l_partial,
  input  logic                  l_barrier,
  input  logic                  l_barrier_empty,
  input  logic                  slot_valid,
  input  logic [5:0]            slot,
  output logic                  pending_create,       // L creates a pending write
  output logic [31:0]           epoch,

  // before-pending marking and hold
  output logic [31:0]           list_pending,
  output logic                  mark_valid,
  output logic                  mark_stale,
  output logic [3:0]            mark_upper,
  output logic                  mark_bit0_low,
  output logic                  mark_bit0_high,
  input  logic [OPEN_LINES-1:0] marked,

  // close port
  input  logic                  line_wants,
  output logic                  line_port_free,
  input  logic                  line_append,
  input  logic [4:0]            line_append_list,
  input  logic                  line_append_before_pending,
  output logic                  pending_append,
  output logic [4:0]            pending_append_list,
  output logic [5:0]            pending_append_slot,
  output logic [31:0]           fence                 // an empty barrier cleared, by list
);

  // STREAM PREDECODE
  // Both bit-0 lines are kept so that pair mode can force them together.
  (* keep *) logic list_bit0_low;
  (* keep *) logic list_bit0_high;
  logic [15:0] list_upper;
  logic [31:0] list_select;

  assign list_bit0_low = ~l_stream[0];
  assign list_bit0_high = l_stream[0];

  always_comb begin
    list_upper = 16'd0;
    list_upper[l_stream[4:1]] = 1'b1;
    for (int i = 0; i < 16; i++) begin
      list_select[2*i] = list_upper[i] & list_bit0_low;
      list_select[2*i+1] = list_upper[i] & list_bit0_high;
    end
  end

  // PENDING REGISTERS
  logic                  pending_busy;
  logic                  orders;
  logic [31:0]           pending_empty;
  logic [5:0]            pending_slot [32];
  logic [COUNT_BITS-1:0] pending_count [32];   // marked lines still to append
  logic [31:0]           marking;
  logic [31:0]           pending_clear;
  logic [31:0]           grant;
  logic [31:0]           pending_ready;
  logic [31:0]           empty_done;
  logic [31:0]           decrement;
  logic [COUNT_BITS-1:0] count_left [32];
  logic                  decrement_valid;
  logic [4:0]            decrement_list;

  assign orders = l_valid & (l_partial | l_barrier | l_barrier_empty);
  assign pending_busy = |(list_pending & list_select);
  assign pending_create = orders & ~pending_busy & (slot_valid | l_barrier_empty);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      marking[2*i] = mark_valid & (mark_upper == 4'(i)) & mark_bit0_low;
      marking[2*i+1] = mark_valid & (mark_upper == 4'(i)) & mark_bit0_high;
    end
    for (int l = 0; l < 32; l++) begin
      decrement[l] = decrement_valid & (decrement_list == 5'(l));
      count_left[l] = pending_count[l] - COUNT_BITS'(decrement[l]);
      pending_ready[l] = list_pending[l] & ~pending_empty[l] & ~marking[l] & (count_left[l] == '0);
      empty_done[l] = list_pending[l] & pending_empty[l] & ~marking[l] & (count_left[l] == '0);
    end
  end

  assign pending_clear = empty_done | (pending_append ? grant : 32'd0);

  always_ff @(posedge clk) begin
    if (clear)
      list_pending <= 32'd0;
    else
      list_pending <= (list_pending & ~pending_clear) | (pending_create ? list_select : 32'd0);
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 32; l++) begin
      if (pending_create & list_select[l]) begin
        pending_empty[l] <= l_barrier_empty;
        pending_slot[l] <= slot;
      end
    end
  end

  // The count is loaded in the marking cycle and falls as marked lines
  // leave. The append of a marked line is registered first to keep the close
  // port decision off the counters, and the ready test subtracts it.
  logic [COUNT_BITS-1:0] marked_count;

  always_ff @(posedge clk) begin
    if (clear)
      decrement_valid <= 1'b0;
    else
      decrement_valid <= line_append & line_append_before_pending;
  end

  always_ff @(posedge clk) begin
    decrement_list <= line_append_list;
  end

  always_comb begin
    marked_count = '0;
    for (int e = 0; e < OPEN_LINES; e++)
      marked_count = marked_count + COUNT_BITS'(marked[e]);
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 32; l++) begin
      if (clear)
        pending_count[l] <= '0;
      else if (marking[l])
        pending_count[l] <= marked_count;
      else
        pending_count[l] <= count_left[l];
    end
  end

  // MARKING REGISTERS
  always_ff @(posedge clk) begin
    if (clear)
      mark_valid <= 1'b0;
    else
      mark_valid <= pending_create;
  end

  always_ff @(posedge clk) begin
    if (pending_create) begin
      mark_stale <= l_barrier | l_barrier_empty;
      mark_upper <= l_stream[4:1];
      mark_bit0_low <= list_bit0_low;
      mark_bit0_high <= list_bit0_high;
    end
  end

  // EPOCHS
  always_ff @(posedge clk) begin
    if (clear)
      epoch <= 32'd0;
    else if (pending_create & (l_barrier | l_barrier_empty))
      epoch <= epoch ^ list_select;
  end

  // ROUND ROBIN OVER PENDING WRITES
  // The pointer is kept as a mask of the lists above the last winner, so
  // the grant is a lowest-bit search without a decoder in front of it.
  logic [31:0] above_last;
  logic [31:0] ready_above;
  logic [31:0] search;
  logic        any_ready;
  logic [4:0]  pick;

  logic [31:0] search_below;                // some search bit below this list

  assign ready_above = pending_ready & above_last;
  assign search = (|ready_above) ? ready_above : pending_ready;
  assign any_ready = |pending_ready;

  always_comb begin
    for (int l = 0; l < 32; l++)
      search_below[l] = |(search & ((32'd1 << l) - 32'd1));
  end

  assign grant = search & ~search_below;

  always_comb begin
    pick = 5'd0;
    for (int l = 0; l < 32; l++) begin
      if (grant[l])
        pick = pick | 5'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      above_last <= '1;
    else if (pending_append)
      above_last <= search_below;
  end

  // CLOSE PORT
  // No append in a cycle in which L creates a pending write, empty barriers
  // included. The class that lost the last contest wins the next one.
  logic pending_wants;
  logic pending_turn;

  assign pending_wants = any_ready & ~pending_create;
  assign line_port_free = ~pending_create & ~(pending_wants & pending_turn);
  assign pending_append = pending_wants & (pending_turn | ~line_wants);
  assign pending_append_list = pick;

  always_comb begin
    pending_append_slot = 6'd0;
    for (int l = 0; l < 32; l++) begin
      if (grant[l])
        pending_append_slot = pending_append_slot | pending_slot[l];
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      pending_turn <= 1'b0;
    else if (pending_wants & line_wants)
      pending_turn <= ~pending_turn;
  end

  // EMPTY BARRIER FENCE
  // An empty barrier has no list entry, so the closed list is told where it
  // stood. Lines on either side of it must never share a TLP.
  always_ff @(posedge clk) begin
    if (clear)
      fence <= '0;
    else
      fence <= empty_done;
  end

endmodule
