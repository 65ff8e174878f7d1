// Context state table of the MQ coder, in flip-flops behind per-context clock gates.
module blic_mq_context_table #(
  parameter int CONTEXTS = 256,
  localparam int INDEX_BITS = $clog2(CONTEXTS),
  localparam int WORDS = CONTEXTS / 4,
  localparam int WORD_BITS = $clog2(WORDS)
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // DECISION READ
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [6:0]            read_state,
  output logic                  read_fresh,

  // WRITE-BACK
  input  logic                  write_valid,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [6:0]            write_state,

  // LOAD, FOUR CONTEXTS A WORD
  input  logic                  load_write,
  input  logic [WORD_BITS-1:0]  load_word,
  input  logic [27:0]           load_data,

  // STORE READ, FRESH CONTEXTS READ AS STATE 0
  input  logic [WORD_BITS-1:0]  store_word,
  output logic [27:0]           store_data,

  // FRESH FLAGS
  input  logic [WORDS-1:0]      fresh_set_first,  // set, ahead of a write-back
  input  logic [WORDS-1:0]      fresh_set_late,   // set, behind a write-back
  input  logic [WORDS-1:0]      fresh_deferred    // read as fresh until set
);

  logic [6:0] states [CONTEXTS];
  logic       fresh  [CONTEXTS];

  // ENTRIES
  // Each context has its own clock gate, so the shared write buses reach the
  // flops with no hold multiplexer.
  logic [6:0] write_bus [4];

  for (genvar j = 0; j < 4; j++) begin : g_bus
    assign write_bus[j] = load_write ? load_data[7*j +: 7] : write_state;
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    localparam int W = c / 4;
    localparam int J = c % 4;

    logic       write_hit;
    logic       load_hit;
    logic       gated_clk;
    logic [6:0] state;
    logic       fresh_flag;

    assign write_hit = write_valid && (write_index == INDEX_BITS'(c));
    assign load_hit  = load_write && (load_word == WORD_BITS'(W));

    blic_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_hit || load_hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      state <= write_bus[J];
    end

    always_ff @(posedge clk) begin
      if (fresh_set_first[W]) begin
        fresh_flag <= 1'b1;
      end else if (write_hit || load_hit) begin
        fresh_flag <= 1'b0;
      end else if (fresh_set_late[W]) begin
        fresh_flag <= 1'b1;
      end
    end

    assign states[c] = state;
    assign fresh[c]  = fresh_flag;
  end

  // READ PORTS
  assign read_state = states[read_index];
  assign read_fresh = fresh[read_index] || fresh_deferred[read_index[INDEX_BITS-1:2]];

  for (genvar j = 0; j < 4; j++) begin : g_store
    logic [INDEX_BITS-1:0] index;

    assign index                = {store_word, 2'(j)};
    assign store_data[7*j +: 7] = fresh[index] ? 7'd0 : states[index];
  end

endmodule
