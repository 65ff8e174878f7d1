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
  output logic                     load_busy,
  output logic                     load_write,
  output logic [$clog2(WORDS)-1:0] load_word,
  output logic [27:0]              load_data,

  output logic                     ctx_valid
);

  localparam int WORD_BITS = $clog2(WORDS);

  // STORE ORDER
  // The word that the next write-back changes goes first. Otherwise the
  // lowest word not yet stored.
  logic                 any_left;
  logic [WORD_BITS-1:0] lowest_left;

  always_comb begin
    lowest_left = '0;
    for (int w = WORDS - 1; w >= 0; w--) begin
      if (!word_stored[w]) begin
        lowest_left = WORD_BITS'(w);
      end
    end
  end

  assign any_left   = !(&word_stored);
  assign store_take = any_left;
  assign store_word = (urgent_valid && !word_stored[urgent_word]) ? urgent_word : lowest_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_stored <= '1;
    end else if (store_start) begin
      word_stored <= '0;
    end else if (store_take) begin
      word_stored[store_word] <= 1'b1;
    end
  end

  // SRAM WRITE FROM REGISTERS
  logic                 write_pending;
  logic [WORD_BITS-1:0] write_word;
  logic [27:0]          write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= store_take;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= store_word;
    write_data <= store_data;
  end

  assign store_busy = any_left || write_pending;

  // CONTEXTS VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= 1'b0;
    end else if (store_start) begin
      ctx_valid <= 1'b0;
    end else if (write_pending && !any_left) begin
      ctx_valid <= 1'b1;
    end
  end

  // LOAD
  // A request without valid stored states is dropped, and the stripe then
  // starts from cleared contexts. The first table write comes three edges
  // after the request, behind the write-back of a decision sent with it.
  logic                 reading;
  logic [WORD_BITS-1:0] read_word;
  logic                 read_done;

  assign read_done = reading && (read_word == WORD_BITS'(WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_word  <= '0;
      load_write <= 1'b0;
    end else begin
      if (load_req && ctx_valid) begin
        reading <= 1'b1;
      end else if (read_done) begin
        reading <= 1'b0;
      end

      if (reading) begin
        read_word <= read_word + 1'b1;
      end

      load_write <= reading;
    end
  end

  always_ff @(posedge clk) begin
    load_word <= read_word;
  end

  assign load_busy = (load_req && ctx_valid) || reading || load_write;

  // SRAM
  logic [27:0] rdata;

  assign load_data = rdata;

  blic_sram_64x28 u_sram (
    .clk   (clk),
    .ce    (write_pending || reading),
    .we    (write_pending),
    .addr  (6'(write_pending ? write_word : read_word)),
    .wdata (write_data),
    .rdata (rdata)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_pending && reading));
    end
  end

endmodule
