// Slot attributes and the 32 closed lists that order the slots for the drain.
module closed_lists (
  input  logic          clk,
  input  logic          clear,
  input  logic          scan_en,

  // SLOT ATTRIBUTES
  input  logic          attr_valid,
  input  logic [5:0]    attr_slot,
  input  logic [57:0]   attr_line,
  input  logic [1:0]    attr_kind,
  input  logic [3:0]    attr_first_be,
  input  logic [3:0]    attr_last_be,
  input  logic          attr_stream0,

  // APPEND
  input  logic          app_valid,
  input  logic [4:0]    app_list,
  input  logic [5:0]    app_slot,
  input  logic          app_dw0,
  input  logic          app_dw15,
  input  logic [31:0]   fence,              // empty barrier cleared, by list

  // DRAIN
  output logic [31:0]   list_ready,         // list holds at least one slot
  output logic [191:0]  list_head,          // head slot of list l in bits 6l+5:6l
  output logic [63:0]   slot_continued,     // the next slot of the list continues this one
  input  logic          pop_valid,
  input  logic [4:0]    pop_list,
  input  logic [5:0]    pop_slot,           // head of pop_list
  input  logic [5:0]    read_slot,
  output logic [57:0]   read_line,
  output logic [1:0]    read_kind,
  output logic [3:0]    read_first_be,
  output logic [3:0]    read_last_be,
  output logic          read_stream0
);

  // SLOT ATTRIBUTE ARRAY
  // Each slot has its own clock gate, so the array needs no hold multiplexers.
  logic [57:0] slot_line [64];
  logic [1:0]  slot_kind [64];
  logic [3:0]  slot_first_be [64];
  logic [3:0]  slot_last_be [64];
  logic        slot_stream0 [64];

  for (genvar s = 0; s < 64; s++) begin : g_slot
    logic        slot_clk;
    logic [57:0] line;
    logic [1:0]  kind;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic        stream0;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (attr_valid && attr_slot == 6'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line <= attr_line;
      kind <= attr_kind;
      first_be <= attr_first_be;
      last_be <= attr_last_be;
      stream0 <= attr_stream0;
    end

    assign slot_line[s] = line;
    assign slot_kind[s] = kind;
    assign slot_first_be[s] = first_be;
    assign slot_last_be[s] = last_be;
    assign slot_stream0[s] = stream0;
  end

  // LIST LINKS
  logic [5:0]  slot_next [64];
  logic [63:0] slot_dw15;

  // LIST POINTERS
  logic [5:0]  head [32];
  logic [5:0]  tail [32];

  // CONTINUE TEST
  // The write path clears dw0 and dw15 for barrier and partial writes, so the
  // two valid bits also cover the test that both slots are ordinary lines.
  logic [5:0]  tail_slot;
  logic [31:0] tail_fenced;                 // an empty barrier stands after the tail
  logic        tail_ready;
  logic        attr_bypass;
  logic [57:0] new_line;
  logic        new_stream0;
  logic [57:0] tail_line;
  logic        same_block;
  logic        next_in_block;
  logic        continues;

  assign tail_slot = tail[app_list];
  assign tail_ready = list_ready[app_list];
  assign tail_line = slot_line[tail_slot];

  assign attr_bypass = attr_valid && attr_slot == app_slot;
  assign new_line = attr_bypass ? attr_line : slot_line[app_slot];
  assign new_stream0 = attr_bypass ? attr_stream0 : slot_stream0[app_slot];

  assign same_block = new_line[57:2] == tail_line[57:2];
  assign next_in_block = tail_line[1:0] != 2'd3 && new_line[1:0] == tail_line[1:0] + 2'd1;
  assign continues = tail_ready && !tail_fenced[app_list] && slot_dw15[tail_slot] && app_dw0
                  && slot_stream0[tail_slot] == new_stream0 && same_block && next_in_block;

  always_ff @(posedge clk) begin
    if (app_valid) begin
      slot_dw15[app_slot] <= app_dw15;
      slot_continued[app_slot] <= 1'b0;
    end
    if (app_valid && tail_ready) begin
      slot_next[tail_slot] <= app_slot;
      slot_continued[tail_slot] <= continues;
    end
  end

  // HEAD, TAIL AND READY
  // A pop and an append may hit the same list in one cycle. When the pop
  // takes the last slot, the appended slot becomes the new head.
  logic       popped_last;
  logic [5:0] popped_next;

  assign popped_last = pop_slot == tail[pop_list];
  assign popped_next = slot_next[pop_slot];

  for (genvar l = 0; l < 32; l++) begin : g_list
    logic pop_here;
    logic append_here;
    logic empty_after_pop;

    assign pop_here = pop_valid && pop_list == 5'(l);
    assign append_here = app_valid && app_list == 5'(l);
    assign empty_after_pop = !list_ready[l] || (pop_here && popped_last);

    always_ff @(posedge clk) begin
      if (clear)
        list_ready[l] <= 1'b0;
      else if (append_here)
        list_ready[l] <= 1'b1;
      else if (pop_here && popped_last)
        list_ready[l] <= 1'b0;

      if (append_here && empty_after_pop)
        head[l] <= app_slot;
      else if (pop_here)
        head[l] <= popped_next;

      if (append_here)
        tail[l] <= app_slot;

      if (clear)
        tail_fenced[l] <= 1'b0;
      else if (fence[l])
        tail_fenced[l] <= 1'b1;
      else if (append_here)
        tail_fenced[l] <= 1'b0;
    end

    assign list_head[6*l +: 6] = head[l];
  end

  // DRAIN READ PORT
  assign read_line = slot_line[read_slot];
  assign read_kind = slot_kind[read_slot];
  assign read_first_be = slot_first_be[read_slot];
  assign read_last_be = slot_last_be[read_slot];
  assign read_stream0 = slot_stream0[read_slot];

endmodule
