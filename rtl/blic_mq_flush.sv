// Segment flush of the MQ coder, run beside the next segment's first decisions.
module blic_mq_flush (
  input  logic        clk,
  input  logic        rst_n,

  // STATE AFTER THE SEGMENT'S LAST DECISION
  input  logic        final_ready,
  input  logic [15:0] final_interval,
  input  logic [15:0] final_low,
  input  logic [11:0] final_high,
  input  logic [3:0]  final_count,
  input  logic [7:0]  final_byte,
  input  logic        final_initial,

  // LAST BYTES OF THE SEGMENT
  output logic        flush_valid,
  output logic [1:0]  flush_count,    // 1 to 3
  output logic [7:0]  flush_byte0,
  output logic [7:0]  flush_byte1,
  output logic [7:0]  flush_byte2
);

  // SET BITS
  // C | 0xFFFF stays at or above C + A exactly when C[15:0] + A does not
  // carry, and then 0x8000 comes off, which leaves C[15:0] at 0x7FFF.
  logic low_carry;
  logic lower;

  assign low_carry = 1'(({1'b0, final_low} + {1'b0, final_interval}) >> 16);

  always_ff @(posedge clk) begin
    if (final_ready) begin
      lower <= !low_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= final_ready;
    end
  end

  // TWO BYTE-OUTS
  logic [27:0] code;
  logic [27:0] code_shifted;
  logic        byte_ff;
  logic        byte_fe;
  logic        carry_out;
  logic        stuff1;
  logic [7:0]  first_byte;
  logic [7:0]  byte1;
  logic [27:0] rest1;
  logic [8:0]  window2;             // C[27:19] at the second byte-out
  logic [7:0]  byte2;

  assign code          = {final_high, !lower, 15'h7FFF};
  assign code_shifted  = code << final_count;
  assign byte_ff       = final_byte == 8'hFF;
  assign byte_fe       = final_byte == 8'hFE;
  assign carry_out     = code_shifted[27];
  assign stuff1        = byte_ff || (byte_fe && carry_out);
  assign first_byte    = byte_ff ? final_byte : final_byte + {7'd0, carry_out};
  assign byte1         = stuff1 ? {byte_ff && carry_out, code_shifted[26:20]} : code_shifted[26:19];
  assign rest1         = stuff1 ? {8'd0, code_shifted[19:0]} : {9'd0, code_shifted[18:0]};
  assign window2       = 9'((rest1 << (stuff1 ? 7 : 8)) >> 19);
  assign byte2         = (byte1 == 8'hFF) ? window2[8:1] : window2[7:0];

  // OUTPUT ORDER
  // The first byte is dropped when it is still the segment's initial B, and
  // the last one when it is 0xFF.
  logic       last_kept;

  assign last_kept = byte2 != 8'hFF;

  always_comb begin
    if (final_initial) begin
      flush_count = last_kept ? 2'd2 : 2'd1;
      flush_byte0 = byte1;
      flush_byte1 = byte2;
    end else begin
      flush_count = last_kept ? 2'd3 : 2'd2;
      flush_byte0 = first_byte;
      flush_byte1 = byte1;
    end
  end

  assign flush_byte2 = byte2;

endmodule
