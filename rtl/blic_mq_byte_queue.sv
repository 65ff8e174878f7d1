// Four-byte queue between the coder's byte-out and the packer.
module blic_mq_byte_queue (
  input  logic       clk,
  input  logic       rst_n,

  // BYTES IN ORDER, THE LAST ONE MAY END THE SEGMENT
  input  logic [1:0] push_count,
  input  logic [7:0] push_byte0,
  input  logic [7:0] push_byte1,
  input  logic [7:0] push_byte2,
  input  logic       push_end,

  // UP TO TWO BYTES A CYCLE, NEVER FROM TWO SEGMENTS
  output logic [1:0] out_count,
  output logic [7:0] out_byte0,
  output logic [7:0] out_byte1,
  output logic       out_end,

  output logic       busy
);

  // Depth four covers the flush's three bytes on top of one held byte.
  // A decision makes at most two bytes and two leave every cycle, so the
  // queue only grows at a segment end.
  localparam int DEPTH = 4;

  logic [7:0] data [DEPTH];
  logic       ends [DEPTH];
  logic [2:0] fill;

  // HEAD
  assign out_count = (fill == 3'd0) ? 2'd0 : ((fill == 3'd1) || ends[0]) ? 2'd1 : 2'd2;
  assign out_byte0 = data[0];
  assign out_byte1 = data[1];
  assign out_end   = (out_count == 2'd1) ? ends[0] : (out_count == 2'd2) && ends[1];
  assign busy      = fill != 3'd0;

  // SHIFT AND APPEND
  logic [2:0] kept;
  logic [7:0] push_data [3];

  assign kept         = fill - {1'b0, out_count};
  assign push_data[0] = push_byte0;
  assign push_data[1] = push_byte1;
  assign push_data[2] = push_byte2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i + int'(out_count) < DEPTH && i < int'(kept)) begin
        data[i] <= data[i + int'(out_count)];
        ends[i] <= ends[i + int'(out_count)];
      end else begin
        for (int j = 0; j < 3; j++) begin
          if (i == int'(kept) + j) begin
            data[i] <= push_data[j];
            ends[i] <= push_end && (j == int'(push_count) - 1);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'd0;
    end else begin
      fill <= kept + {1'b0, push_count};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, kept} + {2'b00, push_count} <= 4'(DEPTH));
    end
  end

endmodule
