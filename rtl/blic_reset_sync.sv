// Reset synchronizer: asynchronous assertion, synchronous release.
module blic_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n = stage[1];

endmodule
