// Self-checking test of the register file macro model.
module sram_model_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        wclk = 1'b0;
  logic        rclk = 1'b0;
  logic        wen_in = 1'b0;
  logic [5:0]  waddr_in = '0;
  logic [63:0] wdata_in = '0;
  logic [63:0] wmask_in = '0;
  logic        ren_in = 1'b0;
  logic [5:0]  raddr_in = '0;
  logic [63:0] rdata_out;

  int errors = 0;
  bit four_state;

  fakeregfile_64x64 dut (.*);

  // CLOCK STEPS
  task automatic write_edge();
    #1 wclk = 1'b1;
    #1 wclk = 1'b0;
  endtask

  task automatic read_edge();
    #1 rclk = 1'b1;
    #1 rclk = 1'b0;
  endtask

  task automatic both_edges();
    #1 begin
      wclk = 1'b1;
      rclk = 1'b1;
    end
    #1 begin
      wclk = 1'b0;
      rclk = 1'b0;
    end
  endtask

  task automatic write_word(input logic [5:0] address, input logic [63:0] data, input logic [63:0] mask);
    wen_in = 1'b1;
    waddr_in = address;
    wdata_in = data;
    wmask_in = mask;
    write_edge();
    wen_in = 1'b0;
  endtask

  task automatic read_word(input logic [5:0] address);
    ren_in = 1'b1;
    raddr_in = address;
    read_edge();
    ren_in = 1'b0;
  endtask

  task automatic expect_data(input string step, input logic [63:0] expected);
    if (rdata_out !== expected) begin
      errors++;
      $error("%s: read %h, expected %h", step, rdata_out, expected);
    end
  endtask

  function automatic logic [63:0] pattern(input int address);
    return {32'(address) * 32'h9e3779b9, 32'h5a5a0000 | 32'(address)};
  endfunction

  initial begin
    // The read-during-write check needs X, which a two-state run can't show.
    four_state = $isunknown(1'bx);

    // FULL WRITES
    for (int a = 0; a < 64; a++)
      write_word(6'(a), pattern(a), '1);
    for (int a = 0; a < 64; a++) begin
      read_word(6'(a));
      expect_data($sformatf("full write %0d", a), pattern(a));
    end

    // BIT MASKS
    write_word(6'd5, 64'hffff_ffff_ffff_ffff, 64'h0000_ffff_0000_00f0);
    read_word(6'd5);
    expect_data("masked write", (pattern(5) & ~64'h0000_ffff_0000_00f0) | 64'h0000_ffff_0000_00f0);
    write_word(6'd6, 64'h0, 64'h0);
    read_word(6'd6);
    expect_data("empty mask", pattern(6));

    // DISABLED WRITE
    wen_in = 1'b0;
    waddr_in = 6'd7;
    wdata_in = 64'h0;
    wmask_in = '1;
    write_edge();
    read_word(6'd7);
    expect_data("disabled write", pattern(7));

    // HOLD WITHOUT READ ENABLE
    read_word(6'd8);
    raddr_in = 6'd9;
    read_edge();
    expect_data("hold", pattern(8));
    write_word(6'd8, 64'h1234, '1);
    expect_data("hold over write", pattern(8));
    read_word(6'd8);
    expect_data("write then read", 64'h1234);

    // SAME EDGE, OTHER ADDRESS
    wen_in = 1'b1;
    waddr_in = 6'd10;
    wdata_in = 64'h10;
    wmask_in = '1;
    ren_in = 1'b1;
    raddr_in = 6'd11;
    both_edges();
    wen_in = 1'b0;
    ren_in = 1'b0;
    expect_data("read other address at write", pattern(11));
    read_word(6'd10);
    expect_data("written at shared edge", 64'h10);

    // SAME EDGE, SAME ADDRESS
    wen_in = 1'b1;
    waddr_in = 6'd12;
    wdata_in = 64'h12;
    ren_in = 1'b1;
    raddr_in = 6'd12;
    both_edges();
    wen_in = 1'b0;
    ren_in = 1'b0;
    if (four_state)
      expect_data("read during write", 'x);
    read_word(6'd12);
    expect_data("read after collision", 64'h12);

    // SAME ADDRESS, DIFFERENT INSTANTS
    wen_in = 1'b1;
    waddr_in = 6'd13;
    wdata_in = 64'h13;
    ren_in = 1'b1;
    raddr_in = 6'd13;
    #1 wclk = 1'b1;
    #0.25 rclk = 1'b1;
    #0.75 wclk = 1'b0;
    rclk = 1'b0;
    wen_in = 1'b0;
    ren_in = 1'b0;
    expect_data("read just after write", 64'h13);

    if (errors == 0)
      $display("sram_model_tb: PASS");
    else
      $fatal(1, "sram_model_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
