// Lane input stage: port register, run flags, row writes and credits.
module blic_lane_input (
  input  logic        clk,
  input  logic        rst_n,

  // PIXEL PORT
  input  logic [31:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_last,
  input  logic        ctl_enable,
  input  logic        ctl_ctx_keep,
  output logic        pix_credit,

  // WRITE HEAD
  output logic        write_req,
  output logic [1:0]  write_slot,
  output logic [7:0]  write_word,
  output logic [31:0] write_data,
  output logic        write_run,
  output logic        write_first,
  output logic        write_last,
  output logic        write_keep,
  input  logic        write_grant,

  // RUN FLAGS AND ROW ATTRIBUTES
  input  logic        flag_bank,
  input  logic [7:0]  flag_word,
  output logic        flag_run,
  output logic [3:0]  row_first,
  output logic [3:0]  row_last,
  output logic [3:0]  row_keep,

  // ROW STORE PROGRESS
  input  logic        row_release,

  // STATUS
  output logic        port_take,
  output logic        buffer_empty,
  output logic        stripe_start
);

  localparam int FLIGHT     = 10;   // words credited but not yet written
  localparam int SLOTS_INIT = 512;  // next row and row in progress

  // PORT REGISTER
  logic [31:0] data_q;
  logic        valid_q;
  logic        last_q;
  logic        enable_q;
  logic        keep_q;

  always_ff @(posedge clk) begin
    data_q   <= pix_data;
    enable_q <= ctl_enable;
    keep_q   <= ctl_ctx_keep;
    last_q   <= pix_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pix_valid;
    end
  end

  // STRIPE STATE
  logic stripe_head;    // the next word opens a stripe
  logic stripe_enable;
  logic stripe_keep;
  logic word_enable;
  logic word_keep;
  logic port_drop;

  assign word_enable  = stripe_head ? enable_q : stripe_enable;
  assign word_keep    = stripe_head ? keep_q : stripe_keep;
  assign port_take    = valid_q && word_enable;
  assign port_drop    = valid_q && !word_enable;
  assign stripe_start = port_take && stripe_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_head   <= 1'b1;
      stripe_enable <= 1'b0;
      stripe_keep   <= 1'b0;
    end else if (valid_q) begin
      stripe_head <= last_q;
      if (stripe_head) begin
        stripe_enable <= enable_q;
        stripe_keep   <= keep_q;
      end
    end
  end

  // RUN FLAG OF THE PORT WORD
  logic [7:0] arrive_word;
  logic [3:0] left_pixel;
  logic [3:0] left;
  logic       port_run;

  assign left = (arrive_word == 8'd0) ? 4'd0 : left_pixel;

  always_comb begin
    port_run = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (data_q[4*i +: 4] != left) begin
        port_run = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_word <= 8'd0;
    end else if (port_take) begin
      arrive_word <= last_q ? 8'd0 : arrive_word + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      left_pixel <= data_q[31:28];
    end
  end

  // WRITE BUFFER
  logic [3:0][35:0] buffer;
  logic [1:0]  buffer_read;
  logic [1:0]  buffer_write;
  logic [2:0]  buffer_count;
  logic [35:0] port_entry;
  logic [35:0] head_entry;
  logic        buffer_push;
  logic        buffer_pop;

  assign port_entry   = {word_keep, last_q, stripe_head, port_run, data_q};
  assign buffer_empty = (buffer_count == 3'd0);
  assign head_entry   = buffer_empty ? port_entry : buffer[buffer_read];
  assign write_req    = !buffer_empty || port_take;
  assign write_data   = head_entry[31:0];
  assign write_run    = head_entry[32];
  assign write_first  = head_entry[33];
  assign write_last   = head_entry[34];
  assign write_keep   = head_entry[35];

  assign buffer_pop  = write_grant && !buffer_empty;
  assign buffer_push = port_take && !(buffer_empty && write_grant);

  // The free entry takes every port word, and only the pointer waits for
  // the grant, so that the grant does not reach the buffer's data enables.
  always_ff @(posedge clk) begin
    if (port_take) begin
      buffer[buffer_write] <= port_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read  <= 2'd0;
      buffer_write <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      if (buffer_push) begin
        buffer_write <= buffer_write + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
    end
  end

  // WRITE POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      write_word <= 8'd0;
    end else if (write_grant) begin
      write_word <= write_word + 8'd1;
      if (write_word == 8'd255) begin
        write_slot <= write_slot + 2'd1;
      end
    end
  end

  // RUN FLAGS
  // One bank per row parity, for the row in progress and the next row.
  logic [1:0][255:0] run_flags;

  always_ff @(posedge clk) begin
    if (write_grant) begin
      run_flags[write_slot[0]][write_word] <= write_run;
    end
  end

  assign flag_run = run_flags[flag_bank][flag_word];

  // ROW ATTRIBUTES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_first <= 4'd0;
      row_last  <= 4'd0;
      row_keep  <= 4'd0;
    end else if (write_grant) begin
      if (write_word == 8'd0) begin
        row_first[write_slot] <= write_first;
        row_keep[write_slot]  <= write_keep;
      end
      if (write_word == 8'd255) begin
        row_last[write_slot] <= write_last;
      end
    end
  end

  // CREDITS
  // A credit needs a free row slot, fewer than FLIGHT words on their way to
  // the SRAM and an empty write buffer. Holding credits while the buffer
  // has a word lets it drain between two reads of the row in progress.
  logic [9:0] slots;
  logic [3:0] flight;
  logic       credit_next;

  assign credit_next = (slots != 10'd0) && (flight < 4'(FLIGHT)) && buffer_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots      <= 10'(SLOTS_INIT);
      flight     <= 4'd0;
      pix_credit <= 1'b0;
    end else begin
      slots <= slots + (row_release ? 10'd256 : 10'd0) + {9'd0, port_drop}
                     - {9'd0, credit_next};
      flight <= flight + {3'd0, credit_next} - {3'd0, write_grant}
                       - {3'd0, port_drop};
      pix_credit <= credit_next;
    end
  end

  // CHECKS
  // Write buffer overrun, a word that arrived without a credit, and more
  // free slots than the two rows that can be written
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(buffer_push && !buffer_pop && buffer_count == 3'd4));
      assert (!(valid_q && flight == 4'd0));
      assert (slots <= 10'(SLOTS_INIT));
    end
  end

endmodule
