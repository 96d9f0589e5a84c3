// Line buffer: eight data SRAMs and the valid-mask SRAM, addressed by slot.
module line_buffer (
  input  logic         clk,

  // WRITE PATH
  input  logic         data_wr_valid,
  input  logic [5:0]   data_wr_slot,
  input  logic [15:0]  data_wr_dw_en,
  input  logic [511:0] data_wr_data,
  input  logic         mask_wr_valid,
  input  logic [5:0]   mask_wr_slot,
  input  logic [15:0]  mask_wr_mask,

  // DRAIN
  input  logic         mask_rd_valid,
  input  logic [5:0]   mask_rd_slot,
  output logic [15:0]  mask_rd_mask,
  input  logic [7:0]   data_rd_valid,       // one per SRAM, dwords 2k and 2k+1
  input  logic [5:0]   data_rd_slot,
  output logic [511:0] data_rd_data
);

  // DATA SRAMS
  for (genvar k = 0; k < 8; k++) begin : g_data
    logic [63:0] write_mask;

    assign write_mask = {{32{data_wr_dw_en[2*k+1]}}, {32{data_wr_dw_en[2*k]}}};

    sram_64x64 u_sram (
      .write_clk     (clk),
      .write_enable  (data_wr_valid & (data_wr_dw_en[2*k] | data_wr_dw_en[2*k+1])),
      .write_address (data_wr_slot),
      .write_data    (data_wr_data[64*k +: 64]),
      .write_mask    (write_mask),
      .read_clk      (clk),
      .read_enable   (data_rd_valid[k]),
      .read_address  (data_rd_slot),
      .read_data     (data_rd_data[64*k +: 64])
    );
  end

  // MASK SRAM
  // The mask takes bits 15:0. The upper bits are masked off on writes and
  // their outputs are left open.
  logic [63:0] mask_word;

  sram_64x64 u_mask_sram (
    .write_clk     (clk),
    .write_enable  (mask_wr_valid),
    .write_address (mask_wr_slot),
    .write_data    ({48'd0, mask_wr_mask}),
    .write_mask    ({48'd0, 16'hffff}),
    .read_clk      (clk),
    .read_enable   (mask_rd_valid),
    .read_address  (mask_rd_slot),
    .read_data     (mask_word)
  );

  assign mask_rd_mask = mask_word[15:0];

endmodule
