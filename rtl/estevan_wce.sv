// Posted write-combining and ordering engine of the PCIe host interface.
module estevan_wce #(
  parameter int OPEN_LINES = 24              // open-line entries, 24 to 48
) (
  input  logic         clk_core,
  input  logic         clk_pcie,
  input  logic         rst_core_n,
  input  logic         rst_pcie_n,

  // INGRESS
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
  output logic         ing_rd_valid,
  input  logic         ing_rd_ready,
  output logic [63:0]  ing_rd_data,

  // EGRESS
  output logic         egr_valid,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [127:0] egr_hdr,
  output logic [511:0] egr_data,
  input  logic         egr_cr_ph,
  input  logic [4:0]   egr_cr_pd,

  // RECEIVE PASS-THROUGH
  input  logic [575:0] rxd_in,
  output logic [575:0] rxd_out,

  // SCAN
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // Scan chains are stitched in the layout.
  assign scan_out = 32'd0;

  // RESETS
  // Each reset is synchronized into both domains.
  logic core_rst;
  logic core_rst_early;
  logic pcie_rst_core;
  logic pcie_rst;
  logic core_rst_pcie;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .rst        (core_rst),
    .rst_early  (core_rst_early)
  );

  reset_sync u_pcie_reset_core (
    .clk        (clk_core),
    .reset_n_in (rst_pcie_n),
    .rst        (pcie_rst_core),
    .rst_early  ()
  );

  reset_sync u_pcie_reset (
    .clk        (clk_pcie),
    .reset_n_in (rst_pcie_n),
    .rst        (pcie_rst),
    .rst_early  ()
  );

  reset_sync u_core_reset_pcie (
    .clk        (clk_pcie),
    .reset_n_in (rst_core_n),
    .rst        (core_rst_pcie),
    .rst_early  ()
  );

  // DATA PATH CLEAR
  // The write path sees the next flush state, so ing_ready is already 0 in
  // the first cycle of the clear.
  logic flush_run;
  logic flush_run_next;
  logic clear;
  logic accept_block;

  assign clear = core_rst || !flush_run;
  assign accept_block = core_rst_early || !flush_run_next;

  // WRITE PATH
  logic          attr_valid;
  logic [5:0]    attr_slot;
  logic [57:0]   attr_line;
  logic [1:0]    attr_kind;
  logic [3:0]    attr_first_be;
  logic [3:0]    attr_last_be;
  logic          attr_stream0;
  logic          app_valid;
  logic [4:0]    app_list;
  logic [5:0]    app_slot;
  logic          app_dw0;
  logic          app_dw15;
  logic [31:0]   fence;
  logic          data_wr_valid;
  logic [5:0]    data_wr_slot;
  logic [15:0]   data_wr_dw_en;
  logic [511:0]  data_wr_data;
  logic          mask_wr_valid;
  logic [5:0]    mask_wr_slot;
  logic [15:0]   mask_wr_mask;
  logic [63:0]   slot_free;
  logic          tlp_formed;

  write_path #(
    .OPEN_LINES (OPEN_LINES)
  ) u_write_path (
    .clk           (clk_core),
    .cfg_rst       (core_rst),
    .clear         (clear),
    .accept_block  (accept_block),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_kind      (ing_kind),
    .ing_addr      (ing_addr),
    .ing_data      (ing_data),
    .ing_dw_en     (ing_dw_en),
    .ing_first_be  (ing_first_be),
    .ing_last_be   (ing_last_be),
    .ing_stream    (ing_stream),
    .ing_barrier   (ing_barrier),
    .ing_rd_valid  (ing_rd_valid),
    .ing_rd_ready  (ing_rd_ready),
    .ing_rd_data   (ing_rd_data),
    .attr_valid    (attr_valid),
    .attr_slot     (attr_slot),
    .attr_line     (attr_line),
    .attr_kind     (attr_kind),
    .attr_first_be (attr_first_be),
    .attr_last_be  (attr_last_be),
    .attr_stream0  (attr_stream0),
    .app_valid     (app_valid),
    .app_list      (app_list),
    .app_slot      (app_slot),
    .app_dw0       (app_dw0),
    .app_dw15      (app_dw15),
    .data_wr_valid (data_wr_valid),
    .data_wr_slot  (data_wr_slot),
    .data_wr_dw_en (data_wr_dw_en),
    .data_wr_data  (data_wr_data),
    .mask_wr_valid (mask_wr_valid),
    .mask_wr_slot  (mask_wr_slot),
    .mask_wr_mask  (mask_wr_mask),
    .fence         (fence),
    .slot_free     (slot_free),
    .tlp_formed    (tlp_formed)
  );

  // LINE BUFFER
  logic          mask_rd_valid;
  logic [5:0]    mask_rd_slot;
  logic [15:0]   mask_rd_mask;
  logic [7:0]    data_rd_valid;
  logic [5:0]    data_rd_slot;
  logic [511:0]  data_rd_data;

  line_buffer u_line_buffer (
    .clk           (clk_core),
    .data_wr_valid (data_wr_valid),
    .data_wr_slot  (data_wr_slot),
    .data_wr_dw_en (data_wr_dw_en),
    .data_wr_data  (data_wr_data),
    .mask_wr_valid (mask_wr_valid),
    .mask_wr_slot  (mask_wr_slot),
    .mask_wr_mask  (mask_wr_mask),
    .mask_rd_valid (mask_rd_valid),
    .mask_rd_slot  (mask_rd_slot),
    .mask_rd_mask  (mask_rd_mask),
    .data_rd_valid (data_rd_valid),
    .data_rd_slot  (data_rd_slot),
    .data_rd_data  (data_rd_data)
  );

  // CLOSED LISTS
  logic [31:0]   list_ready;
  logic [191:0]  list_head;
  logic [63:0]   slot_continued;
  logic          pop_valid;
  logic [4:0]    pop_list;
  logic [5:0]    pop_slot;
  logic [5:0]    attr_read_slot;
  logic [57:0]   attr_read_line;
  logic [1:0]    attr_read_kind;
  logic [3:0]    attr_read_first_be;
  logic [3:0]    attr_read_last_be;
  logic          attr_read_stream0;

  closed_lists u_closed_lists (
    .clk            (clk_core),
    .clear          (clear),
    .scan_en        (scan_en),
    .attr_valid     (attr_valid),
    .attr_slot      (attr_slot),
    .attr_line      (attr_line),
    .attr_kind      (attr_kind),
    .attr_first_be  (attr_first_be),
    .attr_last_be   (attr_last_be),
    .attr_stream0   (attr_stream0),
    .app_valid      (app_valid),
    .app_list       (app_list),
    .app_slot       (app_slot),
    .app_dw0        (app_dw0),
    .app_dw15       (app_dw15),
    .fence          (fence),
    .list_ready     (list_ready),
    .list_head      (list_head),
    .slot_continued (slot_continued),
    .pop_valid      (pop_valid),
    .pop_list       (pop_list),
    .pop_slot       (pop_slot),
    .read_slot      (attr_read_slot),
    .read_line      (attr_read_line),
    .read_kind      (attr_read_kind),
    .read_first_be  (attr_read_first_be),
    .read_last_be   (attr_read_last_be),
    .read_stream0   (attr_read_stream0)
  );

  // DRAIN
  logic          data_room;
  logic          data_push;
  logic [511:0]  data_in;
  logic          header_push;
  logic [127:0]  header_in;

  drain_scheduler u_drain (
    .clk                (clk_core),
    .clear              (clear),
    .list_ready         (list_ready),
    .list_head          (list_head),
    .slot_continued     (slot_continued),
    .pop_valid          (pop_valid),
    .pop_list           (pop_list),
    .pop_slot           (pop_slot),
    .attr_read_slot     (attr_read_slot),
    .attr_read_line     (attr_read_line),
    .attr_read_kind     (attr_read_kind),
    .attr_read_first_be (attr_read_first_be),
    .attr_read_last_be  (attr_read_last_be),
    .attr_read_stream0  (attr_read_stream0),
    .mask_rd_valid      (mask_rd_valid),
    .mask_rd_slot       (mask_rd_slot),
    .mask_rd_mask       (mask_rd_mask),
    .data_rd_valid      (data_rd_valid),
    .data_rd_slot       (data_rd_slot),
    .data_rd_data       (data_rd_data),
    .data_room          (data_room),
    .data_push          (data_push),
    .data_in            (data_in),
    .header_push        (header_push),
    .header_in          (header_in),
    .slot_free          (slot_free),
    .tlp_formed         (tlp_formed)
  );

  // EGRESS FIFOS
  logic          header_read;
  logic          header_ready;
  logic [127:0]  header_out;
  logic          data_read;
  logic [6:0]    data_count;
  logic [511:0]  data_out;
  logic          sender_idle;
  logic          release_enable;
  logic          flush_clear;

  egress_fifo u_egress_fifo (
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .pcie_rst_core  (pcie_rst_core),
    .data_push      (data_push),
    .data_in        (data_in),
    .header_push    (header_push),
    .header_in      (header_in),
    .data_room      (data_room),
    .flush_run      (flush_run),
    .flush_run_next (flush_run_next),
    .clk_pcie       (clk_pcie),
    .pcie_rst       (pcie_rst),
    .core_rst_pcie  (core_rst_pcie),
    .header_read    (header_read),
    .header_ready   (header_ready),
    .header_out     (header_out),
    .data_read      (data_read),
    .data_count     (data_count),
    .data_out       (data_out),
    .sender_idle    (sender_idle),
    .release_enable (release_enable),
    .flush_clear    (flush_clear)
  );

  // EGRESS PORT
  egress_port u_egress_port (
    .clk            (clk_pcie),
    .rst            (pcie_rst),
    .egr_cr_ph      (egr_cr_ph),
    .egr_cr_pd      (egr_cr_pd),
    .header_ready   (header_ready),
    .header_out     (header_out),
    .header_read    (header_read),
    .data_count     (data_count),
    .data_out       (data_out),
    .data_read      (data_read),
    .release_enable (release_enable),
    .flush_clear    (flush_clear),
    .sender_idle    (sender_idle),
    .egr_valid      (egr_valid),
    .egr_sop        (egr_sop),
    .egr_eop        (egr_eop),
    .egr_hdr        (egr_hdr),
    .egr_data       (egr_data)
  );

  // RECEIVE PASS-THROUGH
  rx_pass u_rx_pass (
    .clk     (clk_pcie),
    .rxd_in  (rxd_in),
    .rxd_out (rxd_out)
  );

endmodule
