// Simulation model of the ASAP7 fakeregfile_64x64 macro with the pins of its LEF view.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,             // 1 writes the bit
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // EDGE BOOKKEEPING
  // Both clocks wake one process, so a write and a read at the same instant
  // see each other whichever delta they arrive in.
  logic    wclk_level;
  logic    rclk_level;
  logic    write_edge;
  logic    read_edge;
  realtime write_time;
  realtime read_time;
  logic    write_seen;
  logic    read_seen;
  logic    write_hit_enabled;
  logic    read_hit_enabled;
  logic [5:0] write_hit_address;
  logic [5:0] read_hit_address;

  initial begin
    write_seen = 1'b0;
    read_seen = 1'b0;
    wclk_level = 1'bx;
    rclk_level = 1'bx;
  end

  always @(posedge wclk or negedge wclk or posedge rclk or negedge rclk) begin
    write_edge = (wclk === 1'b1) && (wclk_level !== 1'b1);
    read_edge = (rclk === 1'b1) && (rclk_level !== 1'b1);
    wclk_level = wclk;
    rclk_level = rclk;

    // WRITE
    if (write_edge) begin
      write_seen = 1'b1;
      write_time = $realtime;
      write_hit_enabled = (wen_in !== 1'b0);
      write_hit_address = waddr_in;
      if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          if (wmask_in[bit_index] === 1'b1)
            memory[waddr_in][bit_index] <= wdata_in[bit_index];
          else if (wmask_in[bit_index] !== 1'b0)
            memory[waddr_in][bit_index] <= 1'bx;
        end
      end
      else if (wen_in !== 1'b0) begin
        for (int word = 0; word < 64; word++)
          memory[word] <= 'x;
      end
      if (read_seen && read_time == $realtime && read_hit_enabled && write_hit_enabled
          && (read_hit_address == waddr_in || $isunknown(waddr_in) || $isunknown(read_hit_address)))
        rdata_out <= 'x;
    end

    // READ
    if (read_edge) begin
      read_seen = 1'b1;
      read_time = $realtime;
      read_hit_enabled = (ren_in !== 1'b0);
      read_hit_address = raddr_in;
      if (ren_in === 1'b1 && !$isunknown(raddr_in))
        rdata_out <= memory[raddr_in];
      else if (ren_in !== 1'b0)
        rdata_out <= 'x;
      if (write_seen && write_time == $realtime && read_hit_enabled && write_hit_enabled
          && (write_hit_address == raddr_in || $isunknown(raddr_in) || $isunknown(write_hit_address)))
        rdata_out <= 'x;
    end
  end

endmodule
