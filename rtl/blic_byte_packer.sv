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

  logic [63:0] held;
  logic [2:0]  fill;            // bytes in held, 0 to 7
  logic        end_pending;     // held is one byte that ends a segment

  // MERGE
  // Up to nine bytes: the held ones and the new ones placed above them
  logic [71:0] merged;
  logic [3:0]  total;
  logic [15:0] incoming;

  always_comb begin
    case (in_count)
      2'd0:    incoming = 16'd0;
      2'd1:    incoming = {8'd0, in_byte0};
      default: incoming = {in_byte1, in_byte0};
    endcase
  end
  assign merged   = {8'd0, held} | ({56'd0, incoming} << {fill, 3'b000});
  assign total    = {1'b0, fill} + {2'b00, in_count};

  // WORD OUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held        <= 64'd0;
      fill        <= 3'd0;
      end_pending <= 1'b0;
      code_valid  <= 1'b0;
      code_end    <= 1'b0;
      code_bytes  <= 4'd0;
      code_data   <= 64'd0;
    end else if (end_pending) begin
      // A ninth byte left over from the word before ends the segment
      code_valid  <= 1'b1;
      code_end    <= 1'b1;
      code_bytes  <= 4'd1;
      code_data   <= held;
      held        <= {48'd0, incoming};
      fill        <= {1'b0, in_count};
      end_pending <= 1'b0;
    end else if (in_end && (total <= 4'd8)) begin
      code_valid  <= 1'b1;
      code_end    <= 1'b1;
      code_bytes  <= total;
      code_data   <= merged[63:0];
      held        <= 64'd0;
      fill        <= 3'd0;
    end else if (total >= 4'd8) begin
      code_valid  <= 1'b1;
      code_end    <= 1'b0;
      code_bytes  <= 4'd8;
      code_data   <= merged[63:0];
      held        <= {56'd0, merged[71:64]};
      fill        <= 3'(total - 4'd8);
      end_pending <= in_end;
    end else begin
      code_valid  <= 1'b0;
      code_end    <= 1'b0;
      held        <= merged[63:0];
      fill        <= total[2:0];
    end
  end

  assign packer_busy = (fill != 3'd0) || end_pending;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(end_pending && in_end));
    end
  end

endmodule
