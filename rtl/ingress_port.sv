// Ingress port registers and the skid buffer behind the registered ready.
module ingress_port (
  input  logic         clk,
  input  logic         clear,
  input  logic         accept_block,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [1:0]   ing_kind,
  input  logic [63:0]  ing_addr,
  input  logic [511:0] ing_data,
  input  logic [15:0]  ing_dw_en,
  input  logic [3:0]   ing_first_be,
  input  logic [3:0]   ing_last_be,
  input  logic [4:0]   ing_stream,
  input  logic         ing_barrier,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_kind,
  output logic [63:0]  out_addr,
  output logic [511:0] out_data,
  output logic [15:0]  out_dw_en,
  output logic [3:0]   out_first_be,
  output logic [3:0]   out_last_be,
  output logic [4:0]   out_stream,
  output logic         out_barrier
);

  localparam int PACKET_BITS = 2 + 64 + 512 + 16 + 4 + 4 + 5 + 1;

  // I0 PORT REGISTERS
  logic                   i0_valid;
  logic [PACKET_BITS-1:0] i0_packet;

  always_ff @(posedge clk) begin
    if (clear)
      i0_valid <= 1'b0;
    else
      i0_valid <= ing_valid & ing_ready;
  end

  always_ff @(posedge clk) begin
    i0_packet <= {ing_kind, ing_addr, ing_data, ing_dw_en, ing_first_be, ing_last_be, ing_stream, ing_barrier};
  end

  // SKID BUFFER
  logic [PACKET_BITS-1:0] skid_packet [2];
  logic [1:0]             skid_count;
  logic                   skid_read_pointer;
  logic                   skid_write_pointer;
  logic                   take;
  logic                   push;
  logic [1:0]             skid_count_next;

  assign out_valid = (skid_count != 2'd0) | i0_valid;
  assign take = out_valid & out_ready;

  // the I0 packet goes straight on only when the skid buffer is empty
  assign push = i0_valid & ~(take & (skid_count == 2'd0));

  always_comb begin
    skid_count_next = skid_count;
    if (push & ~(take & (skid_count != 2'd0)))
      skid_count_next = skid_count + 2'd1;
    else if (~push & take & (skid_count != 2'd0))
      skid_count_next = skid_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      skid_count <= 2'd0;
      skid_read_pointer <= 1'b0;
      skid_write_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push)
        skid_write_pointer <= ~skid_write_pointer;
      if (take & (skid_count != 2'd0))
        skid_read_pointer <= ~skid_read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      skid_packet[skid_write_pointer] <= i0_packet;
  end

  assign {out_kind, out_addr, out_data, out_dw_en, out_first_be, out_last_be, out_stream, out_barrier} =
    (skid_count == 2'd0) ? i0_packet : skid_packet[skid_read_pointer];

  // READY
  // Ready stays high only while the skid buffer can still take the packet in
  // I0 and one more, because a stall seen now stops nothing before next cycle.
  logic i0_valid_next;

  assign i0_valid_next = ing_valid & ing_ready;

  always_ff @(posedge clk) begin
    if (accept_block)
      ing_ready <= 1'b0;
    else
      ing_ready <= ({1'b0, skid_count_next} + {2'b00, i0_valid_next}) <= 3'd1;
  end

endmodule
