// Drain: takes lines from the closed lists and forms TLPs into the egress FIFOs.
module drain_scheduler (
  input  logic          clk,
  input  logic          clear,

  // CLOSED LISTS
  input  logic [31:0]   list_ready,
  input  logic [191:0]  list_head,
  input  logic [63:0]   slot_continued,
  output logic          pop_valid,
  output logic [4:0]    pop_list,
  output logic [5:0]    pop_slot,
  output logic [5:0]    attr_read_slot,
  input  logic [57:0]   attr_read_line,
  input  logic [1:0]    attr_read_kind,
  input  logic [3:0]    attr_read_first_be,
  input  logic [3:0]    attr_read_last_be,
  input  logic          attr_read_stream0,

  // LINE BUFFER
  output logic          mask_rd_valid,
  output logic [5:0]    mask_rd_slot,
  input  logic [15:0]   mask_rd_mask,
  output logic [7:0]    data_rd_valid,
  output logic [5:0]    data_rd_slot,
  input  logic [511:0]  data_rd_data,

  // EGRESS FIFOS
  input  logic          data_room,          // three more beats fit
  output logic          data_push,
  output logic [511:0]  data_in,
  output logic          header_push,
  output logic [127:0]  header_in,

  // WRITE PATH
  output logic [63:0]   slot_free,
  output logic          tlp_formed
);

  logic        f1_valid;
  logic [5:0]  f1_slot;
  logic [3:0]  f1_stream_upper;           // list bits 4:1
  logic        f1_continues;              // line joins the TLP of the line before
  logic        f1_ends;                   // TLP ends with this line's last piece
  logic        f1_advance;

  logic        p_valid;
  logic [5:0]  p_slot;
  logic [57:0] p_line;
  logic        p_ordinary;
  logic [3:0]  p_first_be;
  logic [3:0]  p_last_be;
  logic [4:0]  p_stream;
  logic        p_continues;
  logic        p_ends;
  logic        p_first_piece;
  logic [15:0] p_remaining;               // valid dwords not yet drained
  logic        p_issue;
  logic        p_line_done;

  // F0: LIST CHOICE AND MASK READ
  // Round robin runs only where a line ends its TLP. A line whose successor
  // continues it keeps the list for the next pick. The mask is read two
  // stages ahead of the data, so the lane enables come from a register and
  // the path between the SRAMs is a single AND.
  logic        tlp_open;
  logic [31:0] current_list;              // one-hot
  logic [31:0] round_robin_mask;          // lists after the last one served
  logic [31:0] upper_requests;
  logic [31:0] round_robin_pick;
  logic [31:0] grant;
  logic        f0_go;
  logic        pick_continued;

  assign upper_requests = list_ready & round_robin_mask;
  assign round_robin_pick = (|upper_requests) ? (upper_requests & (~upper_requests + 32'd1))
                                              : (list_ready & (~list_ready + 32'd1));
  assign grant = tlp_open ? current_list : round_robin_pick;
  assign f0_go = (tlp_open || (|list_ready)) && (!f1_valid || f1_advance);

  always_comb begin
    pop_slot = 6'd0;
    pop_list = 5'd0;
    for (int l = 0; l < 32; l++) begin
      pop_slot = pop_slot | (list_head[6*l +: 6] & {6{grant[l]}});
      pop_list = pop_list | (5'(l) & {5{grant[l]}});
    end
  end

  assign pop_valid = f0_go;
  assign pick_continued = slot_continued[pop_slot];
  assign mask_rd_valid = f0_go;
  assign mask_rd_slot = pop_slot;

  always_ff @(posedge clk) begin
    if (clear) begin
      tlp_open <= 1'b0;
      round_robin_mask <= 32'd0;
    end
    else if (f0_go) begin
      tlp_open <= pick_continued;
      if (!tlp_open)
        round_robin_mask <= ~((grant << 1) - 32'd1);
    end

    if (f0_go)
      current_list <= grant;
  end

  // F1: ATTRIBUTE READ
  assign f1_advance = f1_valid && (!p_valid || p_line_done);
  assign attr_read_slot = f1_slot;

  always_ff @(posedge clk) begin
    if (clear)
      f1_valid <= 1'b0;
    else if (f0_go)
      f1_valid <= 1'b1;
    else if (f1_advance)
      f1_valid <= 1'b0;

    if (f0_go) begin
      f1_slot <= pop_slot;
      f1_stream_upper <= pop_list[4:1];
      f1_continues <= tlp_open;
      f1_ends <= !pick_continued;
    end
  end

  // P: PIECE FORMING
  // A piece is the lowest run of remaining valid dwords. Adding its lowest
  // bit to the remaining mask clears the run and nothing else.
  logic [15:0] lowest_bit;
  logic [15:0] carried;
  logic [15:0] run;
  logic [15:0] remaining_after;
  logic [15:0] run_top;
  logic [3:0]  start_dword;
  logic [3:0]  end_dword;
  logic [4:0]  piece_length;
  logic        piece_starts_tlp;
  logic        piece_ends_tlp;
  logic [3:0]  piece_first_be;
  logic [3:0]  piece_last_be;

  assign lowest_bit = p_remaining & (~p_remaining + 16'd1);
  assign carried = p_remaining + lowest_bit;
  assign run = p_remaining & ~carried;
  assign remaining_after = p_remaining & carried;
  assign run_top = run & ~(run >> 1);

  always_comb begin
    start_dword = 4'd0;
    end_dword = 4'd0;
    for (int i = 0; i < 16; i++) begin
      start_dword = start_dword | (4'(i) & {4{lowest_bit[i]}});
      end_dword = end_dword | (4'(i) & {4{run_top[i]}});
    end
  end

  assign piece_length = {1'b0, end_dword} - {1'b0, start_dword} + 5'd1;
  assign p_issue = p_valid && data_room;
  assign p_line_done = p_issue && remaining_after == 16'd0;
  assign piece_starts_tlp = !(p_first_piece && p_continues);
  assign piece_ends_tlp = remaining_after != 16'd0 || p_ends;

  // Barrier and partial writes carry their own byte enables on the lowest
  // and highest enabled dword. Every other dword is whole.
  assign piece_first_be = (!p_ordinary && p_first_piece) ? p_first_be : 4'hf;
  assign piece_last_be = (!p_ordinary && remaining_after == 16'd0) ? p_last_be : 4'hf;

  always_ff @(posedge clk) begin
    if (clear)
      p_valid <= 1'b0;
    else if (f1_advance)
      p_valid <= 1'b1;
    else if (p_line_done)
      p_valid <= 1'b0;

    if (f1_advance) begin
      p_slot <= f1_slot;
      p_line <= attr_read_line;
      p_ordinary <= attr_read_kind == 2'd0;
      p_first_be <= attr_read_first_be;
      p_last_be <= attr_read_last_be;
      p_stream <= {f1_stream_upper, attr_read_stream0};
      p_continues <= f1_continues;
      p_ends <= f1_ends;
      p_first_piece <= 1'b1;
      p_remaining <= mask_rd_mask;
    end
    else if (p_issue) begin
      p_first_piece <= 1'b0;
      p_remaining <= remaining_after;
    end
  end

  // DATA READ
  for (genvar k = 0; k < 8; k++) begin : g_read
    assign data_rd_valid[k] = p_issue && (run[2*k] || run[2*k+1]);
  end

  assign data_rd_slot = p_slot;

  // TLP ACCUMULATION
  logic [61:0] tlp_address;               // address bits 63:2
  logic [6:0]  tlp_length;
  logic [3:0]  tlp_first_be;
  logic [3:0]  tlp_last_be;
  logic [4:0]  tlp_stream;
  logic [63:0] tlp_slots;                 // slots whose last piece is in the TLP
  logic [63:0] slot_done;

  assign slot_done = (remaining_after == 16'd0) ? (64'd1 << p_slot) : 64'd0;

  always_ff @(posedge clk) begin
    if (p_issue) begin
      if (piece_starts_tlp) begin
        tlp_address <= {p_line, start_dword};
        tlp_length <= {2'b00, piece_length};
        tlp_first_be <= piece_first_be;
        tlp_stream <= p_stream;
        tlp_slots <= slot_done;
      end
      else begin
        tlp_length <= tlp_length + {2'b00, piece_length};
        tlp_slots <= tlp_slots | slot_done;
      end
      tlp_last_be <= piece_last_be;
    end
  end

  // D: BEAT WRITE
  logic        d_valid;
  logic        d_ends;
  logic [15:0] d_lanes;

  always_ff @(posedge clk) begin
    if (clear)
      d_valid <= 1'b0;
    else
      d_valid <= p_issue;

    if (p_issue) begin
      d_ends <= piece_ends_tlp;
      d_lanes <= run;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_lane
    assign data_in[32*i +: 32] = data_rd_data[32*i +: 32] & {32{d_lanes[i]}};
  end

  // Nothing is pushed while the data path is held cleared, so a flush
  // never leaves a header for beats that were dropped.
  assign data_push = d_valid && !clear;

  // H: HEADER PUSH
  logic        h_valid;
  logic [61:0] h_address;
  logic [6:0]  h_length;
  logic [3:0]  h_first_be;
  logic [3:0]  h_last_be;
  logic [4:0]  h_stream;
  logic        single_dword;

  assign single_dword = tlp_length == 7'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      h_valid <= 1'b0;
      slot_free <= 64'd0;
    end
    else begin
      h_valid <= d_valid && d_ends;
      slot_free <= (d_valid && d_ends) ? tlp_slots : 64'd0;
    end

    if (d_valid && d_ends) begin
      h_address <= tlp_address;
      h_length <= tlp_length;
      h_first_be <= single_dword ? (tlp_first_be & tlp_last_be) : tlp_first_be;
      h_last_be <= single_dword ? 4'h0 : tlp_last_be;
      h_stream <= tlp_stream;
    end
  end

  assign header_push = h_valid && !clear;
  assign tlp_formed = h_valid && !clear;

  // Memory write, 64-bit address, four-dword header
  assign header_in = {h_address[29:0], 2'b00,
                      h_address[61:30],
                      19'd0, h_stream, h_last_be, h_first_be,
                      3'b011, 5'b00000, 14'd0,
                      3'd0, h_length};

endmodule
