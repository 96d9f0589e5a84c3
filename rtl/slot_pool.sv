// Free map of the line-buffer slots with two free slots offered from registers.
module slot_pool (
  input  logic        clk,
  input  logic        clear,

  output logic        offer_valid,
  output logic [5:0]  offer_slot,
  input  logic        take,                 // offer_slot is used in this cycle
  input  logic [63:0] slot_free             // freed by the drain at this edge
);

  logic [63:0] free_map;                    // free slots not yet offered
  logic [1:0]  queued_valid;
  logic [5:0]  queued_slot [2];

  // LOWEST FREE SLOT
  logic       lowest_valid;
  logic [5:0] lowest_slot;

  always_comb begin
    lowest_valid = 1'b0;
    lowest_slot = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (free_map[i]) begin
        lowest_valid = 1'b1;
        lowest_slot = 6'(i);
      end
    end
  end

  // QUEUE
  // The refill decision looks only at registers, so the late take selects
  // between two prepared outcomes.
  logic refill;
  logic head_valid_after_take;

  assign refill = lowest_valid & ~queued_valid[1];
  assign head_valid_after_take = take ? queued_valid[1] : queued_valid[0];

  always_ff @(posedge clk) begin
    if (clear) begin
      free_map <= '1;
      queued_valid <= 2'b00;
    end else begin
      free_map <= (free_map & ~(64'(refill) << lowest_slot)) | slot_free;
      queued_valid[0] <= head_valid_after_take | refill;
      queued_valid[1] <= (take ? 1'b0 : queued_valid[1]) | (refill & head_valid_after_take);
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      queued_slot[0] <= queued_slot[1];
    if (refill & ~head_valid_after_take)
      queued_slot[0] <= lowest_slot;
    if (refill & head_valid_after_take)
      queued_slot[1] <= lowest_slot;
  end

  assign offer_valid = queued_valid[0];
  assign offer_slot = queued_slot[0];

endmodule
