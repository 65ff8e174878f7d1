// Context former: the coder's context index of each decision.
module blic_context #(
  parameter int CONTEXTS = 256
) (
  input  logic       clk,
  input  logic       rst_n,

  // DECISION FROM THE SEQUENCER
  input  logic       seq_valid,
  input  logic [1:0] seq_kind,
  input  logic       seq_bit,
  input  logic [2:0] seq_pixel,
  input  logic       seq_first,
  input  logic       seq_last,
  input  logic       seq_keep,
  input  logic [8:0] seq_current_msb,
  input  logic [9:0] seq_above_msb,
  input  logic [7:0] seq_two_msb,

  // DECISION TO THE CODER
  output logic       dec_valid,
  output logic [7:0] dec_ctx,
  output logic       dec_bit,
  output logic       dec_first,
  output logic       dec_last,
  output logic       dec_keep
);

  // TEMPLATE BITS
  logic [5:0] template_bits;

  assign template_bits[5] = seq_current_msb[seq_pixel + 4'd1];
  assign template_bits[4] = seq_current_msb[{1'b0, seq_pixel}];
  assign template_bits[3] = seq_above_msb[{1'b0, seq_pixel}];
  assign template_bits[2] = seq_above_msb[seq_pixel + 4'd1];
  assign template_bits[1] = seq_above_msb[seq_pixel + 4'd2];
  assign template_bits[0] = (CONTEXTS == 256) && seq_two_msb[seq_pixel];

  // DECISION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_last  <= 1'b0;
    end else begin
      dec_valid <= seq_valid;
      dec_first <= seq_valid && seq_first;
      dec_last  <= seq_valid && seq_last;
    end
  end

  always_ff @(posedge clk) begin
    dec_ctx  <= {seq_kind, template_bits};
    dec_bit  <= seq_bit;
    dec_keep <= seq_keep;
  end

endmodule
