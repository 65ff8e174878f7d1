// Packs segment bytes low byte first into 64-bit code words.
module blic_byte_packer (
  input  logic        clk,
  input  logic        rst_n,

  // BYTES FROM THE CODER
  input  logic [1:0]  in_count,
  input  logic [7:0]  in_byte0,
  input  logic [7:0]  in_byte1,
  input  logic        in_end,

  // CODE WORDS
  output logic [63:0] code_data,
  output logic        code_valid,
  output logic [3:0]  code_bytes,
  output logic        code_end,

  output logic        packer_busy     // bytes held for a word not yet sent
);

  assign code_data   = 64'd0;
  assign code_valid  = 1'b0;
  assign code_bytes  = 4'd0;
  assign code_end    = 1'b0;
  assign packer_busy = 1'b0;

endmodule
