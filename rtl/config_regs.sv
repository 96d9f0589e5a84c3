// Configuration registers, event counters and the read return.
module config_regs (
  input  logic        clk,
  input  logic        cfg_rst,
  input  logic        accept_block,

  // configuration packet processed in L
  input  logic        access,
  input  logic        access_write,
  input  logic [2:0]  access_index,
  input  logic        access_bad_addr,
  input  logic [15:0] access_data,
  output logic        read_busy,

  // events of the packet processed in L
  input  logic        write_event,
  input  logic        merge_event,
  input  logic        eviction_event,
  input  logic        bad_kind_event,
  input  logic        empty_write_event,
  input  logic        tlp_formed,

  output logic [15:0] idle_limit,

  output logic        ing_rd_valid,
  input  logic        ing_rd_ready,
  output logic [63:0] ing_rd_data
);

  localparam logic [2:0] INDEX_IDLE_LIMIT = 3'd1;
  localparam logic [2:0] INDEX_ERR_STATUS = 3'd2;
  localparam logic [2:0] INDEX_WRITES_IN = 3'd3;
  localparam logic [2:0] INDEX_MERGES = 3'd4;
  localparam logic [2:0] INDEX_EVICTIONS = 3'd5;
  localparam logic [2:0] INDEX_TLPS_OUT = 3'd6;

  logic [2:0]  error_status;                // EMPTY_WRITE, BAD_ADDR, BAD_KIND
  logic [31:0] writes_in;
  logic [31:0] merges;
  logic [31:0] evictions;
  logic [31:0] tlps_out;
  logic        write_access;
  logic        read_access;

  assign write_access = access & access_write & ~access_bad_addr;
  assign read_access = access & ~access_write;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      idle_limit <= 16'h0040;
      error_status <= 3'b000;
    end else begin
      if (write_access & (access_index == INDEX_IDLE_LIMIT))
        idle_limit <= access_data;
      if (write_access & (access_index == INDEX_ERR_STATUS))
        error_status <= (error_status & ~access_data[2:0]) | {empty_write_event, access & access_bad_addr, bad_kind_event};
      else
        error_status <= error_status | {empty_write_event, access & access_bad_addr, bad_kind_event};
    end
  end

  // COUNTERS
  // Events are registered before they are counted to keep the loop off the
  // incrementers. A read adds the registered events, so it still sees every
  // packet processed before it.
  logic        write_event_q;
  logic        merge_event_q;
  logic        eviction_event_q;
  logic        tlp_formed_q;
  logic [31:0] writes_in_next;
  logic [31:0] merges_next;
  logic [31:0] evictions_next;
  logic [31:0] tlps_out_next;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      write_event_q <= 1'b0;
      merge_event_q <= 1'b0;
      eviction_event_q <= 1'b0;
      tlp_formed_q <= 1'b0;
    end else begin
      write_event_q <= write_event;
      merge_event_q <= merge_event;
      eviction_event_q <= eviction_event;
      tlp_formed_q <= tlp_formed;
    end
  end

  assign writes_in_next = writes_in + 32'(write_event_q);
  assign merges_next = merges + 32'(merge_event_q);
  assign evictions_next = evictions + 32'(eviction_event_q);
  assign tlps_out_next = tlps_out + 32'(tlp_formed_q);

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      writes_in <= 32'd0;
      merges <= 32'd0;
      evictions <= 32'd0;
      tlps_out <= 32'd0;
    end else begin
      writes_in <= writes_in_next;
      merges <= merges_next;
      evictions <= evictions_next;
      tlps_out <= tlps_out_next;
    end
  end

  // READ RETURN
  // The early reset drops a waiting response one edge ahead of cfg_rst.
  // no register has a bit above 31
  logic [31:0] read_value;
  logic [31:0] read_data;

  always_comb begin
    read_value = 32'd0;
    if (~access_bad_addr) begin
      case (access_index)
        INDEX_IDLE_LIMIT: read_value = {16'd0, idle_limit};
        INDEX_ERR_STATUS: read_value = {29'd0, error_status};
        INDEX_WRITES_IN:  read_value = writes_in_next;
        INDEX_MERGES:     read_value = merges_next;
        INDEX_EVICTIONS:  read_value = evictions_next;
        INDEX_TLPS_OUT:   read_value = tlps_out_next;
        default:          read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept_block | cfg_rst)
      ing_rd_valid <= 1'b0;
    else if (read_access)
      ing_rd_valid <= 1'b1;
    else if (ing_rd_ready)
      ing_rd_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_access)
      read_data <= read_value;
  end

  assign ing_rd_data = {32'd0, read_data};

  assign read_busy = ing_rd_valid;

endmodule
