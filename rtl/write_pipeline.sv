// Decode stage, the D and L pipeline registers and the W stage writes.
module write_pipeline #(
  parameter int OPEN_LINES = 32,
  localparam int GROUPS = (OPEN_LINES + 7) / 8
) (
  input  logic         clk,
  input  logic         clear,
  input  logic         scan_en,

  // from the ingress port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic [63:0]  in_addr,
  input  logic [511:0] in_data,
  input  logic [15:0]  in_dw_en,
  input  logic [3:0]   in_first_be,
  input  logic [3:0]   in_last_be,
  input  logic [4:0]   in_stream,
  input  logic         in_barrier,

  input  logic [31:0]  epoch,                 // current epoch of every stream

  // L stage packet
  output logic         l_valid,
  input  logic         l_done,
  output logic         l_combinable,
  output logic         l_partial,
  output logic         l_barrier,             // barrier write with data
  output logic         l_barrier_empty,
  output logic         l_empty_write,
  output logic         l_config_write,
  output logic         l_config_read,
  output logic         l_bad_kind,
  output logic [4:0]   l_stream,
  output logic         l_epoch,
  output logic [57:0]  l_line [GROUPS],
  output logic [15:0]  l_dw_en,
  output logic [2:0]   l_config_index,
  output logic         l_config_bad_addr,
  output logic [15:0]  l_config_data,

  // L stage results
  input  logic [5:0]   data_slot,
  input  logic         slot_take,
  input  logic [5:0]   slot_taken,
  input  logic         line_append,
  input  logic [5:0]   line_append_slot,
  input  logic [4:0]   line_append_list,
  input  logic [15:0]  line_append_mask,
  input  logic         pending_append,
  input  logic [5:0]   pending_append_slot,
  input  logic [4:0]   pending_append_list,

  // W stage
  output logic         attr_valid,
  output logic [5:0]   attr_slot,
  output logic [57:0]  attr_line,
  output logic [1:0]   attr_kind,
  output logic [3:0]   attr_first_be,
  output logic [3:0]   attr_last_be,
  output logic         attr_stream0,
  output logic         app_valid,
  output logic [4:0]   app_list,
  output logic [5:0]   app_slot,
  output logic         app_dw0,
  output logic         app_dw15,
  output logic         data_wr_valid,
  output logic [5:0]   data_wr_slot,
  output logic [15:0]  data_wr_dw_en,
  output logic [511:0] data_wr_data,
  output logic         mask_wr_valid,
  output logic [5:0]   mask_wr_slot,
  output logic [15:0]  mask_wr_mask
);

  // ADVANCE
  logic d_valid;
  logic d_load;
  logic l_ready;
  logic l_load;

  assign l_ready = ~l_valid | l_done;
  assign in_ready = ~d_valid | l_ready;
  assign d_load = in_valid & in_ready;
  assign l_load = d_valid & l_ready;

  // D REGISTERS
  logic         d_clk;
  logic [1:0]   d_kind;
  logic [63:0]  d_addr;
  logic [4:0]   d_stream;
  logic         d_barrier;
  logic [511:0] d_data;
  logic [15:0]  d_dw_en;
  logic [3:0]   d_first_be;
  logic [3:0]   d_last_be;

  always_ff @(posedge clk) begin
    if (clear)
      d_valid <= 1'b0;
    else if (in_ready)
      d_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (d_load) begin
      d_kind <= in_kind;
      d_addr <= in_addr;
      d_stream <= in_stream;
      d_barrier <= in_barrier;
    end
  end

  clock_gate u_d_gate (
    .clk         (clk),
    .enable      (d_load),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_data <= in_data;
    d_dw_en <= in_dw_en;
    d_first_be <= in_first_be;
    d_last_be <= in_last_be;
  end

  // CLASSIFY
  logic d_write;
  logic d_any_dword;
  logic d_whole_bytes;
  logic d_config_ok;
  logic d_epoch;
  logic d_epoch_bypass;

  assign d_write = d_kind == 2'd0;
  assign d_any_dword = |d_dw_en;
  assign d_whole_bytes = (d_first_be == 4'hF) & (d_last_be == 4'hF);
  assign d_config_ok = (d_addr[11:6] == 6'd0) & (d_addr[2:0] == 3'd0) & (d_addr[5:3] != 3'd7);

  // EPOCH LOOKUP
  // A barrier leaving L flips its epoch at the same edge at which this
  // packet enters L, so the flip is applied here.
  assign d_epoch_bypass = l_valid & (l_barrier | l_barrier_empty) & (l_stream == d_stream);
  assign d_epoch = epoch[d_stream] ^ d_epoch_bypass;

  // L REGISTERS
  logic         l_clk;
  logic [511:0] l_data;
  logic [3:0]   l_first_be;
  logic [3:0]   l_last_be;

  always_ff @(posedge clk) begin
    if (clear)
      l_valid <= 1'b0;
    else if (l_ready)
      l_valid <= d_valid;
  end

  always_ff @(posedge clk) begin
    if (l_load) begin
      l_combinable <= d_write & ~d_barrier & d_any_dword & d_whole_bytes;
      l_partial <= d_write & ~d_barrier & d_any_dword & ~d_whole_bytes;
      l_barrier <= d_write & d_barrier & d_any_dword;
      l_barrier_empty <= d_write & d_barrier & ~d_any_dword;
      l_empty_write <= d_write & ~d_barrier & ~d_any_dword;
      l_config_write <= d_kind == 2'd1;
      l_config_read <= d_kind == 2'd2;
      l_bad_kind <= d_kind == 2'd3;
      l_stream <= d_stream;
      l_epoch <= d_epoch;
      l_config_index <= d_addr[5:3];
      l_config_bad_addr <= ~d_config_ok;
    end
  end

  // One copy of the line address per group of eight entries keeps the
  // compare broadcast short. Synthesis must not merge the copies.
  (* keep *) logic [57:0] line_copy [GROUPS];

  always_ff @(posedge clk) begin
    if (l_load) begin
      for (int g = 0; g < GROUPS; g++)
        line_copy[g] <= d_addr[63:6];
    end
  end

  assign l_line = line_copy;

  clock_gate u_l_gate (
    .clk         (clk),
    .enable      (l_load),
    .test_enable (scan_en),
    .gated_clk   (l_clk)
  );

  always_ff @(posedge l_clk) begin
    l_data <= d_data;
    l_dw_en <= d_dw_en;
    l_first_be <= d_first_be;
    l_last_be <= d_last_be;
  end

  assign l_config_data = l_data[15:0];

  // W STAGE
  logic pending_create;

  assign pending_create = l_done & (l_partial | l_barrier);

  always_ff @(posedge clk) begin
    if (clear) begin
      data_wr_valid <= 1'b0;
      attr_valid <= 1'b0;
      app_valid <= 1'b0;
      mask_wr_valid <= 1'b0;
    end else begin
      data_wr_valid <= l_done & (l_combinable | l_partial | l_barrier);
      attr_valid <= slot_take;
      app_valid <= line_append | pending_append;
      mask_wr_valid <= line_append | pending_create;
    end
  end

  // data
  always_ff @(posedge clk) begin
    data_wr_slot <= data_slot;
    data_wr_dw_en <= l_dw_en;
    data_wr_data <= l_data;
  end

  // slot attributes
  always_ff @(posedge clk) begin
    attr_slot <= slot_taken;
    attr_line <= line_copy[0];
    attr_kind <= {l_partial, l_barrier};
    attr_first_be <= l_combinable ? 4'hF : l_first_be;
    attr_last_be <= l_combinable ? 4'hF : l_last_be;
    attr_stream0 <= l_stream[0];
  end

  // close port
  always_ff @(posedge clk) begin
    app_list <= line_append ? line_append_list : pending_append_list;
    app_slot <= line_append ? line_append_slot : pending_append_slot;
    app_dw0 <= line_append & line_append_mask[0];
    app_dw15 <= line_append & line_append_mask[15];
  end

  // mask of an appended line, or of the pending write created in L
  always_ff @(posedge clk) begin
    mask_wr_slot <= line_append ? line_append_slot : slot_taken;
    mask_wr_mask <= line_append ? line_append_mask : l_dw_en;
  end

endmodule
