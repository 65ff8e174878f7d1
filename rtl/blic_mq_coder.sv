// MQ arithmetic coder of one lane, one decision per cycle.
module blic_mq_coder #(
  parameter int CONTEXTS = 256
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,        // test enable of the table's clock gates

  // DECISIONS FROM THE CONTEXT FORMER
  input  logic       dec_valid,
  input  logic [7:0] dec_ctx,
  input  logic       dec_bit,
  input  logic       dec_first,
  input  logic       dec_last,
  input  logic       dec_keep,

  // CONTEXT LOAD
  input  logic       load_req,
  output logic       load_busy,
  output logic       ctx_valid,

  // SEGMENT BYTES TO THE PACKER
  output logic [1:0] out_count,
  output logic [7:0] out_byte0,
  output logic [7:0] out_byte1,
  output logic       out_end,

  // STATUS
  output logic       decision_done,
  output logic       coder_busy
);

  assign load_busy     = 1'b0;
  assign ctx_valid     = 1'b0;
  assign out_count     = 2'd0;
  assign out_byte0     = 8'd0;
  assign out_byte1     = 8'd0;
  assign out_end       = 1'b0;
  assign decision_done = 1'b0;
  assign coder_busy    = 1'b0;

endmodule
