// Compressed-byte buffer of one lane with its queue of segment ends.
module blic_byte_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] code_data,
  input  logic        code_valid,
  input  logic [3:0]  code_bytes,
  input  logic        code_end,
  output logic        code_hold,

  output logic        write_valid,
  output logic [3:0]  write_bytes,

  output logic [8:0]  words_ready,
  output logic [7:0]  request_index,
  output logic        end_valid,
  output logic [7:0]  end_index,
  output logic [3:0]  end_bytes,
  input  logic        read_request,
  output logic [63:0] read_data,
  output logic        read_valid
);

  localparam int HOLD_WORDS   = 240;      // fewer than 16 free words
  localparam int HOLD_ENDS    = 6;        // fewer than two free queue entries

  // LANE INPUT REGISTER
  logic [63:0] input_data;
  logic        input_valid;
  logic [3:0]  input_bytes;
  logic        input_end;

  always_ff @(posedge clk) begin
    input_data  <= code_data;
    input_bytes <= code_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_end   <= 1'b0;
    end else begin
      input_valid <= code_valid;
      input_end   <= code_valid & code_end;
    end
  end

  assign write_valid = input_valid;
  assign write_bytes = input_bytes;

  // SRAM PORT
  // The lane's write always wins, and a waiting read goes in the next
  // cycle without a write.
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [2:0] pending;
  logic       read_issue;
  logic       sram_ce;
  logic [7:0] sram_addr;

  assign read_issue = !input_valid && (pending != 3'd0);
  assign sram_ce    = input_valid || read_issue;
  assign sram_addr  = input_valid ? write_pointer : read_pointer;

  blic_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (input_valid),
    .addr  (sram_addr),
    .wdata (input_data),
    .rdata (read_data)
  );

  // POINTERS AND COUNTS
  logic [8:0] stored;
  logic [8:0] stored_next;
  logic [8:0] ready_next;
  logic [2:0] pending_next;

  always_comb begin
    stored_next = stored;
    if (input_valid && !read_issue) begin
      stored_next = stored + 9'd1;
    end else if (!input_valid && read_issue) begin
      stored_next = stored - 9'd1;
    end
  end

  always_comb begin
    ready_next = words_ready;
    if (input_valid && !read_request) begin
      ready_next = words_ready + 9'd1;
    end else if (!input_valid && read_request) begin
      ready_next = words_ready - 9'd1;
    end
  end

  always_comb begin
    pending_next = pending;
    if (read_request && !read_issue) begin
      pending_next = pending + 3'd1;
    end else if (!read_request && read_issue) begin
      pending_next = pending - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      request_index <= 8'd0;
      stored        <= 9'd0;
      words_ready   <= 9'd0;
      pending       <= 3'd0;
      read_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'(input_valid);
      read_pointer  <= read_pointer + 8'(read_issue);
      request_index <= request_index + 8'(read_request);
      stored        <= stored_next;
      words_ready   <= ready_next;
      pending       <= pending_next;
      read_valid    <= read_issue;
    end
  end

  // SEGMENT-END QUEUE
  logic [7:0] queue_index [8];
  logic [3:0] queue_bytes [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic [3:0] queue_count_next;
  logic       queue_push;
  logic       queue_pop;

  assign queue_push = input_valid && input_end;
  assign queue_pop  = read_request && end_valid && (request_index == end_index);

  assign end_valid  = queue_count != 4'd0;
  assign end_index  = queue_index[queue_head];
  assign end_bytes  = queue_bytes[queue_head];

  always_comb begin
    queue_count_next = queue_count;
    if (queue_push && !queue_pop) begin
      queue_count_next = queue_count + 4'd1;
    end else if (!queue_push && queue_pop) begin
      queue_count_next = queue_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_index[queue_tail] <= write_pointer;
      queue_bytes[queue_tail] <= input_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_head  <= queue_head + 3'(queue_pop);
      queue_tail  <= queue_tail + 3'(queue_push);
      queue_count <= queue_count_next;
    end
  end

  // HOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_hold <= 1'b1;
    end else begin
      code_hold <= (stored_next > 9'(HOLD_WORDS)) || (queue_count_next > 4'(HOLD_ENDS));
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(input_valid && stored == 9'd256));
      assert (!(queue_push && !queue_pop && queue_count == 4'd8));
      assert (!(read_request && words_ready == 9'd0));
      assert (!(read_request && !read_issue && pending == 3'd7));
    end
  end

endmodule
