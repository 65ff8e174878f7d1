// One compressor lane: binarizes a stripe and codes it, hardened as a partition.
module blic_lane #(
  parameter int CONTEXTS = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  // PIXEL WORDS
  input  logic [31:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_last,
  output logic        pix_credit,

  // CONTROL
  input  logic        ctl_enable,
  input  logic        ctl_ctx_keep,

  // CODE WORDS
  output logic [63:0] code_data,
  output logic        code_valid,
  output logic [3:0]  code_bytes,
  output logic        code_end,
  input  logic        code_hold,

  // STATUS
  output logic        sts_decision,
  output logic        sts_coding,
  output logic        sts_starved,
  output logic        sts_idle,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,          // reaches the chains after stitching
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // L0 INPUT
  logic        write_req;
  logic [1:0]  write_slot;
  logic [7:0]  write_word;
  logic [31:0] write_data;
  logic        write_run;
  logic        write_first;
  logic        write_last;
  logic        write_keep;
  logic        write_grant;
  logic        flag_bank;
  logic [7:0]  flag_word;
  logic        flag_run;
  logic [3:0]  row_first;
  logic [3:0]  row_last;
  logic [3:0]  row_keep;
  logic        row_release;
  logic        port_take;
  logic        buffer_empty;
  logic        stripe_start;

  blic_lane_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_last     (pix_last),
    .ctl_enable   (ctl_enable),
    .ctl_ctx_keep (ctl_ctx_keep),
    .pix_credit   (pix_credit),
    .write_req    (write_req),
    .write_slot   (write_slot),
    .write_word   (write_word),
    .write_data   (write_data),
    .write_run    (write_run),
    .write_first  (write_first),
    .write_last   (write_last),
    .write_keep   (write_keep),
    .write_grant  (write_grant),
    .flag_bank    (flag_bank),
    .flag_word    (flag_word),
    .flag_run     (flag_run),
    .row_first    (row_first),
    .row_last     (row_last),
    .row_keep     (row_keep),
    .row_release  (row_release),
    .port_take    (port_take),
    .buffer_empty (buffer_empty),
    .stripe_start (stripe_start)
  );

  // L1 ROW STORE
  logic [3:0]  sram_ce;
  logic [3:0]  sram_we;
  logic [3:0][7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [3:0][31:0] sram_rdata;
  logic [1:0]  queue_count;
  logic        word_valid;
  logic        word_row_start;
  logic        word_run;
  logic        word_first;
  logic        word_last;
  logic        word_keep;
  logic [31:0] word_current;
  logic [31:0] word_above_head;
  logic [31:0] word_above_next;
  logic [7:0]  word_two_msb;
  logic        waiting_on_head;

  blic_row_store u_row_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_req       (write_req),
    .write_slot      (write_slot),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_run       (write_run),
    .write_first     (write_first),
    .write_last      (write_last),
    .write_keep      (write_keep),
    .write_grant     (write_grant),
    .flag_bank       (flag_bank),
    .flag_word       (flag_word),
    .flag_run        (flag_run),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_keep        (row_keep),
    .row_release     (row_release),
    .sram_ce         (sram_ce),
    .sram_we         (sram_we),
    .sram_addr       (sram_addr),
    .sram_wdata      (sram_wdata),
    .sram_rdata      (sram_rdata),
    .queue_count     (queue_count),
    .word_valid      (word_valid),
    .word_row_start  (word_row_start),
    .word_run        (word_run),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_keep       (word_keep),
    .word_current    (word_current),
    .word_above_head (word_above_head),
    .word_above_next (word_above_next),
    .word_two_msb    (word_two_msb),
    .waiting_on_head (waiting_on_head)
  );

  // ROW SRAMS
  blic_sram_256x32 u_row0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[0])
  );

  blic_sram_256x32 u_row1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[1])
  );

  blic_sram_256x32 u_row2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[2])
  );

  blic_sram_256x32 u_row3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[3])
  );

  // L2 TEMPLATE
  logic        head_pop;
  logic        head_valid;
  logic        head_run;
  logic [7:0]  head_match;
  logic [7:0]  head_code_b0;
  logic [31:0] head_pixels;
  logic [8:0]  head_current_msb;
  logic [9:0]  head_above_msb;
  logic [7:0]  head_two_msb;
  logic        head_first;
  logic        head_last;
  logic        head_keep;

  blic_template u_template (
    .clk              (clk),
    .rst_n            (rst_n),
    .word_valid       (word_valid),
    .word_row_start   (word_row_start),
    .word_run         (word_run),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_keep        (word_keep),
    .word_current     (word_current),
    .word_above_head  (word_above_head),
    .word_above_next  (word_above_next),
    .word_two_msb     (word_two_msb),
    .queue_count      (queue_count),
    .head_pop         (head_pop),
    .head_valid       (head_valid),
    .head_run         (head_run),
    .head_match       (head_match),
    .head_code_b0     (head_code_b0),
    .head_pixels      (head_pixels),
    .head_current_msb (head_current_msb),
    .head_above_msb   (head_above_msb),
    .head_two_msb     (head_two_msb),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_keep        (head_keep)
  );

  // L3 DECISION SEQUENCE
  logic       stall;
  logic       issue;
  logic       issue_last;
  logic       next_first;
  logic       seq_valid;
  logic [1:0] seq_kind;
  logic       seq_bit;
  logic [2:0] seq_pixel;
  logic       seq_first;
  logic       seq_last;
  logic       seq_keep;
  logic [8:0] seq_current_msb;
  logic [9:0] seq_above_msb;
  logic [7:0] seq_two_msb;

  blic_decision_seq u_decision (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_run         (head_run),
    .head_match       (head_match),
    .head_code_b0     (head_code_b0),
    .head_pixels      (head_pixels),
    .head_current_msb (head_current_msb),
    .head_above_msb   (head_above_msb),
    .head_two_msb     (head_two_msb),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_keep        (head_keep),
    .head_pop         (head_pop),
    .stall            (stall),
    .issue            (issue),
    .issue_last       (issue_last),
    .next_first       (next_first),
    .seq_valid        (seq_valid),
    .seq_kind         (seq_kind),
    .seq_bit          (seq_bit),
    .seq_pixel        (seq_pixel),
    .seq_first        (seq_first),
    .seq_last         (seq_last),
    .seq_keep         (seq_keep),
    .seq_current_msb  (seq_current_msb),
    .seq_above_msb    (seq_above_msb),
    .seq_two_msb      (seq_two_msb)
  );

  // L4 CONTEXT
  logic       dec_valid;
  logic [7:0] dec_ctx;
  logic       dec_bit;
  logic       dec_first;
  logic       dec_last;
  logic       dec_keep;

  blic_context #(
    .CONTEXTS (CONTEXTS)
  ) u_context (
    .clk             (clk),
    .rst_n           (rst_n),
    .seq_valid       (seq_valid),
    .seq_kind        (seq_kind),
    .seq_bit         (seq_bit),
    .seq_pixel       (seq_pixel),
    .seq_first       (seq_first),
    .seq_last        (seq_last),
    .seq_keep        (seq_keep),
    .seq_current_msb (seq_current_msb),
    .seq_above_msb   (seq_above_msb),
    .seq_two_msb     (seq_two_msb),
    .dec_valid       (dec_valid),
    .dec_ctx         (dec_ctx),
    .dec_bit         (dec_bit),
    .dec_first       (dec_first),
    .dec_last        (dec_last),
    .dec_keep        (dec_keep)
  );

  // CODER
  logic       load_req;
  logic       load_busy;
  logic       ctx_valid;
  logic [1:0] out_count;
  logic [7:0] out_byte0;
  logic [7:0] out_byte1;
  logic       out_end;
  logic       decision_done;
  logic       coder_busy;

  blic_mq_coder #(
    .CONTEXTS (CONTEXTS)
  ) u_coder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_ctx       (dec_ctx),
    .dec_bit       (dec_bit),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_keep      (dec_keep),
    .load_req      (load_req),
    .load_busy     (load_busy),
    .ctx_valid     (ctx_valid),
    .out_count     (out_count),
    .out_byte0     (out_byte0),
    .out_byte1     (out_byte1),
    .out_end       (out_end),
    .decision_done (decision_done),
    .coder_busy    (coder_busy)
  );

  // PACKER
  logic packer_busy;

  blic_byte_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_count    (out_count),
    .in_byte0    (out_byte0),
    .in_byte1    (out_byte1),
    .in_end      (out_end),
    .code_data   (code_data),
    .code_valid  (code_valid),
    .code_bytes  (code_bytes),
    .code_end    (code_end),
    .packer_busy (packer_busy)
  );

  // CONTROL AND STATUS
  logic hold;

  blic_lane_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .code_hold    (code_hold),
    .sts_coding   (sts_coding),
    .sts_starved  (sts_starved),
    .sts_idle     (sts_idle),
    .next_valid   (head_valid),
    .next_first   (next_first),
    .next_keep    (head_keep),
    .issue        (issue),
    .issue_last   (issue_last),
    .stall        (stall),
    .hold         (hold),
    .stripe_start (stripe_start),
    .load_req     (load_req),
    .load_busy    (load_busy),
    .ctx_valid    (ctx_valid),
    .coder_busy   (coder_busy),
    .packer_busy  (packer_busy)
  );

  assign sts_decision = decision_done;

  // LATENCY
  // A word that reaches an empty pipeline, with no load ahead of it, is a
  // decision in the context register four edges after the port register,
  // if no edge from the one that took it to the check samples the reset.
  // Synthesis drops the check but optimises the lane's logic together with
  // its enable, so it reads the check without the reset terms of edges 1, 2
  // and 4, which keeps the synthesized netlists those of the laid-out lanes.
  logic latency_start;

  assign latency_start = port_take && buffer_empty && waiting_on_head
                      && (queue_count == 2'd0) && !stall
                      && !(write_first && write_keep && ctx_valid);

  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, 3) && $past(latency_start, 4) && !$past(hold, 2)) begin
`ifdef SYNTHESIS
      assert (dec_valid);
`else
      assert (dec_valid || !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 4)));
`endif
    end
  end

endmodule
