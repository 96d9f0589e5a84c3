// Core write path from the ingress port to the line buffer and the close port.
module write_path #(
  parameter int OPEN_LINES = 32
) (
  input  logic         clk,
  input  logic         cfg_rst,
  input  logic         clear,
  input  logic         accept_block,
  input  logic         scan_en,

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
  output logic [15:0]  mask_wr_mask,

  output logic [31:0]  fence,

  input  logic [63:0]  slot_free,
  input  logic         tlp_formed
);

  localparam int GROUPS = (OPEN_LINES + 7) / 8;

  // INGRESS
  logic         in_valid;
  logic         in_ready;
  logic [1:0]   in_kind;
  logic [63:0]  in_addr;
  logic [511:0] in_data;
  logic [15:0]  in_dw_en;
  logic [3:0]   in_first_be;
  logic [3:0]   in_last_be;
  logic [4:0]   in_stream;
  logic         in_barrier;

  ingress_port u_ingress_port (
    .clk          (clk),
    .clear        (clear),
    .accept_block (accept_block),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_kind     (ing_kind),
    .ing_addr     (ing_addr),
    .ing_data     (ing_data),
    .ing_dw_en    (ing_dw_en),
    .ing_first_be (ing_first_be),
    .ing_last_be  (ing_last_be),
    .ing_stream   (ing_stream),
    .ing_barrier  (ing_barrier),
    .out_valid    (in_valid),
    .out_ready    (in_ready),
    .out_kind     (in_kind),
    .out_addr     (in_addr),
    .out_data     (in_data),
    .out_dw_en    (in_dw_en),
    .out_first_be (in_first_be),
    .out_last_be  (in_last_be),
    .out_stream   (in_stream),
    .out_barrier  (in_barrier)
  );

  // PIPELINE
  logic                  l_valid;
  logic                  l_done;
  logic                  l_combinable;
  logic                  l_partial;
  logic                  l_barrier;
  logic                  l_barrier_empty;
  logic                  l_empty_write;
  logic                  l_config_write;
  logic                  l_config_read;
  logic                  l_bad_kind;
  logic [4:0]            l_stream;
  logic                  l_epoch;
  logic [57:0]           l_line [GROUPS];
  logic [15:0]           l_dw_en;
  logic [2:0]            l_config_index;
  logic                  l_config_bad_addr;
  logic [15:0]           l_config_data;
  logic [31:0]           epoch;
  logic [5:0]            data_slot;
  logic                  slot_take;
  logic                  slot_valid;
  logic [5:0]            slot;
  logic                  line_append;
  logic [5:0]            line_append_slot;
  logic [4:0]            line_append_list;
  logic [15:0]           line_append_mask;
  logic                  line_append_before_pending;
  logic                  pending_append;
  logic [5:0]            pending_append_slot;
  logic [4:0]            pending_append_list;

  write_pipeline #(
    .OPEN_LINES (OPEN_LINES)
  ) u_write_pipeline (
    .clk                 (clk),
    .clear               (clear),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_kind             (in_kind),
    .in_addr             (in_addr),
    .in_data             (in_data),
    .in_dw_en            (in_dw_en),
    .in_first_be         (in_first_be),
    .in_last_be          (in_last_be),
    .in_stream           (in_stream),
    .in_barrier          (in_barrier),
    .epoch               (epoch),
    .l_valid             (l_valid),
    .l_done              (l_done),
    .l_combinable        (l_combinable),
    .l_partial           (l_partial),
    .l_barrier           (l_barrier),
    .l_barrier_empty     (l_barrier_empty),
    .l_empty_write       (l_empty_write),
    .l_config_write      (l_config_write),
    .l_config_read       (l_config_read),
    .l_bad_kind          (l_bad_kind),
    .l_stream            (l_stream),
    .l_epoch             (l_epoch),
    .l_line              (l_line),
    .l_dw_en             (l_dw_en),
    .l_config_index      (l_config_index),
    .l_config_bad_addr   (l_config_bad_addr),
    .l_config_data       (l_config_data),
    .data_slot           (data_slot),
    .slot_take           (slot_take),
    .slot_taken          (slot),
    .line_append         (line_append),
    .line_append_slot    (line_append_slot),
    .line_append_list    (line_append_list),
    .line_append_mask    (line_append_mask),
    .pending_append      (pending_append),
    .pending_append_slot (pending_append_slot),
    .pending_append_list (pending_append_list),
    .attr_valid          (attr_valid),
    .attr_slot           (attr_slot),
    .attr_line           (attr_line),
    .attr_kind           (attr_kind),
    .attr_first_be       (attr_first_be),
    .attr_last_be        (attr_last_be),
    .attr_stream0        (attr_stream0),
    .app_valid           (app_valid),
    .app_list            (app_list),
    .app_slot            (app_slot),
    .app_dw0             (app_dw0),
    .app_dw15            (app_dw15),
    .data_wr_valid       (data_wr_valid),
    .data_wr_slot        (data_wr_slot),
    .data_wr_dw_en       (data_wr_dw_en),
    .data_wr_data        (data_wr_data),
    .mask_wr_valid       (mask_wr_valid),
    .mask_wr_slot        (mask_wr_slot),
    .mask_wr_mask        (mask_wr_mask)
  );

  // L STAGE
  logic                  hit;
  logic                  write_done;
  logic                  allocate;
  logic                  eviction;
  logic                  pending_create;
  logic [31:0]           list_pending;
  logic                  mark_valid;
  logic                  mark_stale;
  logic [3:0]            mark_upper;
  logic                  mark_bit0_low;
  logic                  mark_bit0_high;
  logic [OPEN_LINES-1:0] marked;
  logic                  line_wants;
  logic                  line_port_free;
  logic [15:0]           idle_limit;
  logic                  read_busy;

  line_table #(
    .OPEN_LINES (OPEN_LINES)
  ) u_line_table (
    .clk                        (clk),
    .clear                      (clear),
    .idle_limit                 (idle_limit),
    .l_valid                    (l_valid),
    .l_combinable               (l_combinable),
    .l_partial                  (l_partial),
    .l_line                     (l_line),
    .l_stream                   (l_stream),
    .l_epoch                    (l_epoch),
    .l_dw_en                    (l_dw_en),
    .slot_valid                 (slot_valid),
    .slot                       (slot),
    .pending_create             (pending_create),
    .hit                        (hit),
    .write_done                 (write_done),
    .allocate                   (allocate),
    .eviction                   (eviction),
    .data_slot                  (data_slot),
    .list_pending               (list_pending),
    .mark_valid                 (mark_valid),
    .mark_stale                 (mark_stale),
    .mark_upper                 (mark_upper),
    .mark_bit0_low              (mark_bit0_low),
    .mark_bit0_high             (mark_bit0_high),
    .marked                     (marked),
    .line_wants                 (line_wants),
    .line_port_free             (line_port_free),
    .line_append                (line_append),
    .line_append_slot           (line_append_slot),
    .line_append_list           (line_append_list),
    .line_append_mask           (line_append_mask),
    .line_append_before_pending (line_append_before_pending)
  );

  order_control #(
    .OPEN_LINES (OPEN_LINES)
  ) u_order_control (
    .clk                        (clk),
    .clear                      (clear),
    .l_valid                    (l_valid),
    .l_stream                   (l_stream),
    .l_partial                  (l_partial),
    .l_barrier                  (l_barrier),
    .l_barrier_empty            (l_barrier_empty),
    .slot_valid                 (slot_valid),
    .slot                       (slot),
    .pending_create             (pending_create),
    .epoch                      (epoch),
    .list_pending               (list_pending),
    .mark_valid                 (mark_valid),
    .mark_stale                 (mark_stale),
    .mark_upper                 (mark_upper),
    .mark_bit0_low              (mark_bit0_low),
    .mark_bit0_high             (mark_bit0_high),
    .marked                     (marked),
    .line_wants                 (line_wants),
    .line_port_free             (line_port_free),
    .line_append                (line_append),
    .line_append_list           (line_append_list),
    .line_append_before_pending (line_append_before_pending),
    .pending_append             (pending_append),
    .pending_append_list        (pending_append_list),
    .pending_append_slot        (pending_append_slot),
    .fence                      (fence)
  );

  // PACKET DONE
  logic l_write;

  assign l_write = l_combinable | l_partial | l_barrier | l_barrier_empty | l_empty_write;
  assign l_done = pending_create |
                  l_valid & ((l_combinable & write_done) | (l_config_read & ~read_busy) | l_config_write |
                             l_empty_write | l_bad_kind);
  assign slot_take = allocate | (pending_create & ~l_barrier_empty);

  // SLOTS
  slot_pool u_slot_pool (
    .clk         (clk),
    .clear       (clear),
    .offer_valid (slot_valid),
    .offer_slot  (slot),
    .take        (slot_take),
    .slot_free   (slot_free)
  );

  // REGISTERS AND COUNTERS
  config_regs u_config_regs (
    .clk               (clk),
    .cfg_rst           (cfg_rst),
    .accept_block      (accept_block),
    .access            (l_valid & (l_config_write | (l_config_read & ~read_busy))),
    .access_write      (l_config_write),
    .access_index      (l_config_index),
    .access_bad_addr   (l_config_bad_addr),
    .access_data       (l_config_data),
    .read_busy         (read_busy),
    .write_event       (l_write & l_done),
    .merge_event       (l_valid & l_combinable & hit),
    .eviction_event    (eviction),
    .bad_kind_event    (l_valid & l_bad_kind),
    .empty_write_event (l_valid & l_empty_write),
    .tlp_formed        (tlp_formed),
    .idle_limit        (idle_limit),
    .ing_rd_valid      (ing_rd_valid),
    .ing_rd_ready      (ing_rd_ready),
    .ing_rd_data       (ing_rd_data)
  );

endmodule
