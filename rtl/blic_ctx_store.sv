// Stores and loads the trained context states through the 64x28 SRAM.
module blic_ctx_store #(
  parameter int WORDS = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // STORE
  input  logic                     store_start,   // the keep stripe's last write-back is on this edge
  input  logic                     urgent_valid,  // a write-back to urgent_word is on the next edge
  input  logic [$clog2(WORDS)-1:0] urgent_word,
  output logic                     store_take,    // store_word is captured on the next edge
  output logic [$clog2(WORDS)-1:0] store_word,
  input  logic [27:0]              store_data,
  output logic [WORDS-1:0]         word_stored,
  output logic                     store_busy,

  // LOAD
  input  logic                     load_req,
  input  logic                     load_hold,     // old decisions are still ahead of the table
  output logic                     load_busy,
  output logic                     load_write,
  output logic [$clog2(WORDS)-1:0] load_word,
  output logic [27:0]              load_data,

  output logic                     ctx_valid
);

  assign store_take  = 1'b0;
  assign store_word  = '0;
  assign word_stored = '0;
  assign store_busy  = 1'b0;
  assign load_busy   = 1'b0;
  assign load_write  = 1'b0;
  assign load_word   = '0;
  assign load_data   = '0;
  assign ctx_valid   = 1'b0;

endmodule
