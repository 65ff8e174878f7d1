// CRC-32 (IEEE 802.3, reflected) over one 64-bit word per cycle.
module blic_crc32 (
  input  logic        clk,
  input  logic        start,
  input  logic        update,
  input  logic [63:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Serial update, bytes low first and each byte least significant bit first
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [63:0] word);
    for (int i = 0; i < 64; i++) begin
      state = (state >> 1) ^ ((state[0] ^ word[i]) ? POLYNOMIAL : 32'h0);
    end
    advance = state;
  endfunction

  // Column i holds the effect of input bit i on the 32 result bits
  function automatic logic [64*32-1:0] data_columns();
    data_columns = '0;
    for (int i = 0; i < 64; i++) begin
      data_columns = data_columns | ({2016'd0, advance(32'h0, 64'h1 << i)} << (32 * i));
    end
  endfunction

  function automatic logic [32*32-1:0] state_columns();
    state_columns = '0;
    for (int i = 0; i < 32; i++) begin
      state_columns = state_columns | ({992'd0, advance(32'h1 << i, 64'h0)} << (32 * i));
    end
  endfunction

  // The update is linear, so each result bit is an XOR tree over constant
  // masks, which synthesis balances. The initial value adds a constant.
  localparam logic [64*32-1:0] DATA_COLUMNS  = data_columns();
  localparam logic [32*32-1:0] STATE_COLUMNS = state_columns();
  localparam logic [31:0]      INITIAL_TERM  = advance(32'hFFFFFFFF, 64'h0);

  logic [31:0] crc_next;

  for (genvar j = 0; j < 32; j++) begin : g_bit
    logic [63:0] data_mask;
    logic [31:0] state_mask;

    for (genvar i = 0; i < 64; i++) begin : g_data
      assign data_mask[i] = DATA_COLUMNS[32*i + j];
    end

    for (genvar i = 0; i < 32; i++) begin : g_state
      assign state_mask[i] = STATE_COLUMNS[32*i + j];
    end

    assign crc_next[j] = (^(data & data_mask)) ^ (start ? INITIAL_TERM[j] : ^(crc & state_mask));
  end

  always_ff @(posedge clk) begin
    if (update) begin
      crc <= crc_next;
    end
  end

endmodule
