// CRC-32 (IEEE 802.3, reflected) over one 64-bit word per cycle.
module blic_crc32 (
  input  logic        clk,
  input  logic        start,
  input  logic        update,
  input  logic [63:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  logic [31:0] crc_next;

  // Bytes low first, each byte least significant bit first
  always_comb begin
    crc_next = start ? 32'hFFFFFFFF : crc;
    for (int i = 0; i < 64; i++) begin
      crc_next = (crc_next >> 1) ^ ((crc_next[0] ^ data[i]) ? POLYNOMIAL : 32'h0);
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      crc <= crc_next;
    end
  end

endmodule
