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

  localparam int INDEX_BITS = $clog2(CONTEXTS);
  localparam int WORDS = CONTEXTS / 4;
  localparam int WORD_BITS = $clog2(WORDS);

  // With 128 contexts the context former leaves dec_ctx[0] at zero
  logic [INDEX_BITS-1:0] dec_index;

  assign dec_index = dec_ctx[7 -: INDEX_BITS];

  // STRIPE STATE
  logic table_kept;       // the table holds the stored states or a keep stripe's
  logic stripe_keep;
  logic clear_start;
  logic load_done;

  // A keep stripe continues from the table only when it holds kept states,
  // otherwise it starts cleared like a keep-clear stripe
  assign clear_start = dec_valid && dec_first && !(dec_keep && table_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_kept  <= 1'b0;
      stripe_keep <= 1'b0;
    end else begin
      if (dec_valid && dec_first) begin
        table_kept  <= dec_keep;
        stripe_keep <= dec_keep;
      end else if (load_done) begin
        table_kept  <= 1'b1;
      end
    end
  end

  // CONTEXT TABLE
  logic [6:0]            read_state;
  logic                  read_fresh;
  logic [6:0]            next_state;
  logic                  load_write;
  logic [WORD_BITS-1:0]  load_word;
  logic [27:0]           load_data;
  logic [WORD_BITS-1:0]  store_word;
  logic [27:0]           store_data;
  logic [WORDS-1:0]      fresh_set_first;
  logic [WORDS-1:0]      fresh_set_late;
  logic [WORDS-1:0]      fresh_deferred;

  logic                  s1_valid;
  logic [INDEX_BITS-1:0] s1_index;
  logic                  s1_bit;
  logic                  s1_last;
  logic                  s1_same;
  logic [6:0]            s1_state;

  blic_mq_context_table #(
    .CONTEXTS (CONTEXTS)
  ) u_table (
    .clk             (clk),
    .scan_en         (scan_en),
    .read_index      (dec_index),
    .read_state      (read_state),
    .read_fresh      (read_fresh),
    .write_valid     (s1_valid),
    .write_index     (s1_index),
    .write_state     (next_state),
    .load_write      (load_write),
    .load_word       (load_word),
    .load_data       (load_data),
    .store_word      (store_word),
    .store_data      (store_data),
    .fresh_set_first (fresh_set_first),
    .fresh_set_late  (fresh_set_late),
    .fresh_deferred  (fresh_deferred)
  );

  // STAGE 1: STATE READ
  // The table is read before the previous decision writes back, so a
  // repeated context is flagged here and bypassed in stage 2. The first
  // decision of a cleared stripe takes state 0 and never the bypass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_index <= dec_index;
    s1_bit   <= dec_bit;
    s1_last  <= dec_last;
    s1_same  <= s1_valid && (s1_index == dec_index) && !clear_start;
    s1_state <= (clear_start || read_fresh) ? 7'd0 : read_state;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_done <= 1'b0;
    end else begin
      decision_done <= s1_valid;
    end
  end

  // STORE AND LOAD
  logic                  store_start;
  logic                  store_take;
  logic [WORDS-1:0]      word_stored;
  logic                  store_busy;
  logic                  clear_mode;   // a cleared stripe waits on the store for some words

  assign store_start = s1_valid && s1_last && stripe_keep;
  assign load_done   = load_write && (load_word == WORD_BITS'(WORDS - 1));

  blic_ctx_store #(
    .WORDS (WORDS)
  ) u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .store_start  (store_start),
    .urgent_valid (s1_valid),
    .urgent_word  (s1_index[INDEX_BITS-1:2]),
    .store_take   (store_take),
    .store_word   (store_word),
    .store_data   (store_data),
    .word_stored  (word_stored),
    .store_busy   (store_busy),
    .load_req     (load_req),
    .load_busy    (load_busy),
    .load_write   (load_write),
    .load_word    (load_word),
    .load_data    (load_data),
    .ctx_valid    (ctx_valid)
  );

  // FRESH FLAGS AT A CLEARED STRIPE START
  // While the previous keep stripe is still being stored, its fresh flags
  // are what the store must save. Words not stored yet keep them and read
  // as fresh through fresh_deferred, and each takes its flags as the store
  // passes it. The old stripe's last write-back may fall on the start edge
  // and must not clear a flag of the new stripe, so the start set wins over
  // it, whereas a set behind the store loses to the new stripe's write-back.
  logic store_running;

  assign store_running = store_busy || store_start;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic take_now;

    assign take_now           = store_take && (store_word == WORD_BITS'(w));
    assign fresh_set_first[w] = clear_start && (!store_running || (!store_start && (word_stored[w] || take_now)));
    assign fresh_set_late[w]  = clear_mode && take_now;
    assign fresh_deferred[w]  = clear_mode && !word_stored[w];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_mode <= 1'b0;
    end else if (clear_start) begin
      clear_mode <= store_running;
    end else if (!store_busy) begin
      clear_mode <= 1'b0;
    end
  end

  // STAGE 2: INTERVAL
  logic        code_valid;
  logic        code_last;
  logic [14:0] code_add;
  logic [3:0]  code_shift;
  logic [15:0] final_interval;

  blic_mq_interval u_interval (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (s1_valid),
    .in_bit         (s1_bit),
    .in_last        (s1_last),
    .in_same        (s1_same),
    .in_state       (s1_state),
    .next_state     (next_state),
    .code_valid     (code_valid),
    .code_last      (code_last),
    .code_add       (code_add),
    .code_shift     (code_shift),
    .final_interval (final_interval)
  );

  // STAGES 3 AND 4: CODE REGISTER
  logic [1:0]  emit_count;
  logic [7:0]  emit_byte0;
  logic [7:0]  emit_byte1;
  logic        final_ready;
  logic [15:0] final_low;
  logic [11:0] final_high;
  logic [3:0]  final_count;
  logic [7:0]  final_byte;
  logic        final_initial;
  logic        code_busy;

  blic_mq_code_register u_code (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (code_valid),
    .in_last       (code_last),
    .in_add        (code_add),
    .in_shift      (code_shift),
    .emit_count    (emit_count),
    .emit_byte0    (emit_byte0),
    .emit_byte1    (emit_byte1),
    .final_ready   (final_ready),
    .final_low     (final_low),
    .final_high    (final_high),
    .final_count   (final_count),
    .final_byte    (final_byte),
    .final_initial (final_initial),
    .busy          (code_busy)
  );

  // FLUSH
  logic       flush_valid;
  logic [1:0] flush_count;
  logic [7:0] flush_byte0;
  logic [7:0] flush_byte1;
  logic [7:0] flush_byte2;

  blic_mq_flush u_flush (
    .clk            (clk),
    .rst_n          (rst_n),
    .final_ready    (final_ready),
    .final_interval (final_interval),
    .final_low      (final_low),
    .final_high     (final_high),
    .final_count    (final_count),
    .final_byte     (final_byte),
    .final_initial  (final_initial),
    .flush_valid    (flush_valid),
    .flush_count    (flush_count),
    .flush_byte0    (flush_byte0),
    .flush_byte1    (flush_byte1),
    .flush_byte2    (flush_byte2)
  );

  // BYTE QUEUE
  // The flush pushes two cycles after the last decision's bytes, beside the
  // next segment's first decision, which can only drop its initial B.
  logic queue_busy;

  blic_mq_byte_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_count (flush_valid ? flush_count : emit_count),
    .push_byte0 (flush_valid ? flush_byte0 : emit_byte0),
    .push_byte1 (flush_valid ? flush_byte1 : emit_byte1),
    .push_byte2 (flush_byte2),
    .push_end   (flush_valid),
    .out_count  (out_count),
    .out_byte0  (out_byte0),
    .out_byte1  (out_byte1),
    .out_end    (out_end),
    .busy       (queue_busy)
  );

  assign coder_busy = s1_valid || code_valid || code_busy || flush_valid || queue_busy
                   || store_busy || load_busy;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(flush_valid && (emit_count != 2'd0)));
      assert (!(dec_valid && load_busy && !load_req));
    end
  end

endmodule
