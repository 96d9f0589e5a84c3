// PCIe side of the egress: posted credits, TLP release and the beat sequencer.
module egress_port (
  input  logic          clk,
  input  logic          rst,

  // CREDITS
  input  logic          egr_cr_ph,
  input  logic [4:0]    egr_cr_pd,

  // EGRESS FIFOS
  input  logic          header_ready,
  input  logic [127:0]  header_out,
  output logic          header_read,
  input  logic [6:0]    data_count,
  input  logic [511:0]  data_out,
  output logic          data_read,
  input  logic          release_enable,
  input  logic          flush_clear,
  output logic          sender_idle,

  // EGRESS PORT
  output logic          egr_valid,
  output logic          egr_sop,
  output logic          egr_eop,
  output logic [127:0]  egr_hdr,
  output logic [511:0]  egr_data
);

  // CREDIT COUNTS
  // The input registers have no reset, so credits presented at the third
  // edge after the reset release are already counted.
  logic        credit_header_in;
  logic [4:0]  credit_data_in;
  logic [7:0]  header_credits;
  logic [11:0] data_credits;

  always_ff @(posedge clk) begin
    credit_header_in <= egr_cr_ph;
    credit_data_in <= egr_cr_pd;
  end

  // HEADER PREFETCH
  // The header SRAM output holds the next header until the prefetch register
  // takes it, so a one-beat TLP can follow another without a gap.
  logic        staged_valid;              // header SRAM output not yet taken
  logic        staged_take;
  logic        next_valid;
  logic [127:0] next_header;
  logic [1:0]  next_beats_minus_one;
  logic [4:0]  next_data_credits;
  logic        release_tlp;

  assign staged_take = staged_valid && (!next_valid || release_tlp);
  assign header_read = header_ready && (!staged_valid || staged_take);

  always_ff @(posedge clk) begin
    if (rst || flush_clear) begin
      staged_valid <= 1'b0;
      next_valid <= 1'b0;
    end
    else begin
      staged_valid <= header_read || (staged_valid && !staged_take);
      next_valid <= staged_take || (next_valid && !release_tlp);
    end

    if (staged_take) begin
      next_header <= header_out;
      // A TLP stays inside one block, so its last dword is at most 63 dwords
      // after the start of its first line and six bits carry the sum.
      next_beats_minus_one <= 2'(({2'b00, header_out[101:98]} + header_out[5:0] - 6'd1) >> 4);
      next_data_credits <= 5'((header_out[6:0] + 7'd3) >> 2);
    end
  end

  // RELEASE
  logic [1:0] beats_left;                 // beats still to read after this one

  assign release_tlp = next_valid && release_enable && beats_left == 2'd0
                    && data_count > {5'd0, next_beats_minus_one}
                    && header_credits != 8'd0
                    && data_credits >= {7'd0, next_data_credits};
  assign data_read = release_tlp || beats_left != 2'd0;
  assign sender_idle = beats_left == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_credits <= 8'd0;
      data_credits <= 12'd0;
      beats_left <= 2'd0;
    end
    else begin
      header_credits <= header_credits + {7'd0, credit_header_in} - {7'd0, release_tlp};
      data_credits <= data_credits + {7'd0, credit_data_in}
                    - (release_tlp ? {7'd0, next_data_credits} : 12'd0);
      if (release_tlp)
        beats_left <= next_beats_minus_one;
      else if (beats_left != 2'd0)
        beats_left <= beats_left - 2'd1;
    end
  end

  // BEAT PIPELINE
  logic         read_valid;
  logic         read_sop;
  logic         read_eop;
  logic [127:0] read_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_sop <= 1'b0;
      read_eop <= 1'b0;
      egr_valid <= 1'b0;
      egr_sop <= 1'b0;
      egr_eop <= 1'b0;
    end
    else begin
      read_valid <= data_read;
      read_sop <= release_tlp;
      read_eop <= release_tlp ? next_beats_minus_one == 2'd0 : beats_left == 2'd1;
      egr_valid <= read_valid;
      egr_sop <= read_sop;
      egr_eop <= read_eop;
    end

    if (release_tlp)
      read_header <= next_header;

    egr_hdr <= read_header;
    egr_data <= data_out;
  end

endmodule
