// Receive DMA bus delayed by two flop stages.
module rx_pass (
  input  logic         clk,
  input  logic [575:0] rxd_in,
  output logic [575:0] rxd_out
);

  logic [575:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= rxd_in;
    rxd_out <= first_stage;
  end

endmodule
