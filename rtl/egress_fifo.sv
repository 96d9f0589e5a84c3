// Egress data and header FIFOs between clk_core and clk_pcie, with the flush handshake.
module egress_fifo (
  // CORE SIDE
  input  logic          clk_core,
  input  logic          core_rst,
  input  logic          pcie_rst_core,      // PCIe reset seen on clk_core
  input  logic          data_push,
  input  logic [511:0]  data_in,
  input  logic          header_push,
  input  logic [127:0]  header_in,
  output logic          data_room,          // at least three free entries
  output logic          flush_run,          // core flush state is RUN
  output logic          flush_run_next,     // and will be after this edge

  // PCIE SIDE
  input  logic          clk_pcie,
  input  logic          pcie_rst,
  input  logic          core_rst_pcie,      // core reset seen on clk_pcie
  input  logic          header_read,
  output logic          header_ready,
  output logic [127:0]  header_out,
  input  logic          data_read,
  output logic [6:0]    data_count,         // beats visible after the read pointer
  output logic [511:0]  data_out,
  input  logic          sender_idle,        // no TLP is being sent
  output logic          release_enable,
  output logic          flush_clear         // read side is cleared at this edge
);

  function automatic logic [6:0] to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // CROSSING SIGNALS
  logic [6:0] data_write_gray;
  logic [6:0] header_write_gray;
  logic [6:0] data_read_gray;
  logic       request;
  logic       acknowledge;

  logic [6:0] data_write_gray_pcie;
  logic [6:0] header_write_gray_pcie;
  logic [6:0] data_read_gray_core;
  logic       request_pcie;
  logic       acknowledge_core;

  for (genvar i = 0; i < 7; i++) begin : g_sync
    sync_cell u_data_write (
      .clk (clk_pcie),
      .d   (data_write_gray[i]),
      .q   (data_write_gray_pcie[i])
    );

    sync_cell u_header_write (
      .clk (clk_pcie),
      .d   (header_write_gray[i]),
      .q   (header_write_gray_pcie[i])
    );

    sync_cell u_data_read (
      .clk (clk_core),
      .d   (data_read_gray[i]),
      .q   (data_read_gray_core[i])
    );
  end

  sync_cell u_request (
    .clk (clk_pcie),
    .d   (request),
    .q   (request_pcie)
  );

  sync_cell u_acknowledge (
    .clk (clk_core),
    .d   (acknowledge),
    .q   (acknowledge_core)
  );

  // CORE FLUSH STATE
  // REQ waits for a fresh acknowledge. After RUN has dropped the request,
  // the request is raised again only once the old acknowledge has been seen
  // low, so a short RUN can never be mistaken for a finished flush.
  logic       settling;
  logic [1:0] settle_count;
  logic       acknowledge_pending;        // request dropped, acknowledge not yet seen low
  logic       start_settle;
  logic       settle_done;
  logic       force_request;
  logic       acknowledge_pending_next;

  assign force_request = core_rst || pcie_rst_core;
  assign start_settle = !force_request && !flush_run && !settling && acknowledge_core
                     && !acknowledge_pending;
  assign settle_done = settling && settle_count == 2'd3;
  assign flush_run_next = !force_request && (flush_run || settle_done);

  always_comb begin
    acknowledge_pending_next = acknowledge_pending;
    if (pcie_rst_core || !acknowledge_core)
      acknowledge_pending_next = 1'b0;
    if (settle_done && !force_request)
      acknowledge_pending_next = 1'b1;
  end

  // The pending flag follows the PCIe side, so a core reset leaves it alone.
  always_ff @(posedge clk_core) begin
    acknowledge_pending <= acknowledge_pending_next;
    flush_run <= flush_run_next;
    request <= !flush_run_next && !acknowledge_pending_next;

    if (force_request || settle_done)
      settling <= 1'b0;
    else if (start_settle)
      settling <= 1'b1;

    if (start_settle)
      settle_count <= 2'd0;
    else
      settle_count <= settle_count + 2'd1;
  end

  // CORE WRITE POINTERS
  // Only the flush clears the write pointers. The PCIe side ignores them
  // until its run state, so the jump is never read as data.
  logic [6:0] data_write_pointer;
  logic [6:0] header_write_pointer;
  logic [6:0] data_write_next;
  logic [6:0] header_write_next;

  assign data_write_next = start_settle ? 7'd0 : data_write_pointer + {6'd0, data_push};
  assign header_write_next = start_settle ? 7'd0 : header_write_pointer + {6'd0, header_push};

  always_ff @(posedge clk_core) begin
    data_write_pointer <= data_write_next;
    header_write_pointer <= header_write_next;
    data_write_gray <= to_gray(data_write_next);
    header_write_gray <= to_gray(header_write_next);
  end

  // CORE DATA ROOM
  // The room flag lags the write pointer by one edge and the drain has two
  // beats in flight behind it, so it asks for three free entries.
  logic [6:0] data_used;

  assign data_used = data_write_pointer - from_gray(data_read_gray_core);

  always_ff @(posedge clk_core) begin
    data_room <= data_used <= 7'd61;
  end

  // FIFO SRAMS
  logic [6:0] data_read_pointer;
  logic [6:0] header_read_pointer;

  for (genvar k = 0; k < 8; k++) begin : g_data
    sram_64x64 u_sram (
      .write_clk     (clk_core),
      .write_enable  (data_push),
      .write_address (data_write_pointer[5:0]),
      .write_data    (data_in[64*k +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk_pcie),
      .read_enable   (data_read),
      .read_address  (data_read_pointer[5:0]),
      .read_data     (data_out[64*k +: 64])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_header
    sram_64x64 u_sram (
      .write_clk     (clk_core),
      .write_enable  (header_push),
      .write_address (header_write_pointer[5:0]),
      .write_data    (header_in[64*k +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk_pcie),
      .read_enable   (header_read),
      .read_address  (header_read_pointer[5:0]),
      .read_data     (header_out[64*k +: 64])
    );
  end

  // PCIE FLUSH STATE
  // After its reset the PCIe side neither runs nor acknowledges until the
  // core side requests a flush. The acknowledge waits for the TLP in flight.
  logic pcie_running;

  assign flush_clear = !acknowledge && request_pcie && sender_idle;
  assign release_enable = pcie_running && !request_pcie && !core_rst_pcie;

  always_ff @(posedge clk_pcie) begin
    if (pcie_rst) begin
      acknowledge <= 1'b0;
      pcie_running <= 1'b0;
    end
    else if (flush_clear) begin
      acknowledge <= 1'b1;
      pcie_running <= 1'b0;
    end
    else if (acknowledge && !request_pcie) begin
      acknowledge <= 1'b0;
      pcie_running <= 1'b1;
    end
  end

  // PCIE READ POINTERS
  logic [6:0] data_write_pcie;
  logic [6:0] header_write_pcie;
  logic [6:0] data_read_next;

  assign data_read_next = data_read_pointer + {6'd0, data_read};

  always_ff @(posedge clk_pcie) begin
    data_write_pcie <= from_gray(data_write_gray_pcie);
    header_write_pcie <= from_gray(header_write_gray_pcie);

    if (pcie_rst || flush_clear) begin
      data_read_pointer <= 7'd0;
      header_read_pointer <= 7'd0;
      data_read_gray <= 7'd0;
    end
    else begin
      data_read_pointer <= data_read_next;
      header_read_pointer <= header_read_pointer + {6'd0, header_read};
      data_read_gray <= to_gray(data_read_next);
    end
  end

  assign header_ready = pcie_running && header_write_pcie != header_read_pointer;
  assign data_count = pcie_running ? data_write_pcie - data_read_pointer : 7'd0;

endmodule
