// Three-stage reset synchronizer for assertion and release alike.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,                  // asynchronous, active low
  output logic rst,                         // third stage
  output logic rst_early                    // second stage, one edge ahead of rst
);

  logic second_stage_n;
  logic third_stage_n;

  sync_cell u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (second_stage_n)
  );

  always_ff @(posedge clk) begin
    third_stage_n <= second_stage_n;
  end

  assign rst_early = ~second_stage_n;
  assign rst = ~third_stage_n;

endmodule
