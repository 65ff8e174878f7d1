// Row store: reads the row in progress and the two rows above one word ahead.
module blic_row_store (
  input  logic        clk,
  input  logic        rst_n,

  // WRITE HEAD FROM THE INPUT
  input  logic        write_req,
  input  logic [1:0]  write_slot,
  input  logic [7:0]  write_word,
  input  logic [31:0] write_data,
  input  logic        write_run,
  input  logic        write_first,
  input  logic        write_last,
  input  logic        write_keep,
  output logic        write_grant,

  // RUN FLAGS AND ROW ATTRIBUTES
  output logic        flag_bank,
  output logic [7:0]  flag_word,
  input  logic        flag_run,
  input  logic [3:0]  row_first,
  input  logic [3:0]  row_last,
  input  logic [3:0]  row_keep,
  output logic        row_release,

  // ROW SRAMS
  output logic [3:0]  sram_ce,
  output logic [3:0]  sram_we,
  output logic [3:0][7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [3:0][31:0] sram_rdata,

  // WORD TO THE TEMPLATE
  input  logic [1:0]  queue_count,
  output logic        word_valid,
  output logic        word_row_start,
  output logic        word_run,
  output logic        word_first,
  output logic        word_last,
  output logic        word_keep,
  output logic [31:0] word_current,
  output logic [31:0] word_above_head,
  output logic [31:0] word_above_next,
  output logic [7:0]  word_two_msb,

  // STATUS
  output logic        waiting_on_head
);

  // READ POSITION
  logic [1:0] row_slot;
  logic [7:0] word;
  logic       first_row_q;     // the row is a stripe's first
  logic       second_row_q;    // the row is a stripe's second

  // AVAILABILITY
  logic [1:0] ahead;
  logic       forward;
  logic       written;
  logic       run;
  logic       first;
  logic       last;
  logic       keep;
  logic       first_row;
  logic       second_row;

  assign ahead   = write_slot - row_slot;
  assign forward = write_req && (write_slot == row_slot) && (write_word == word);
  assign written = (ahead == 2'd1) || (ahead == 2'd2) || ((ahead == 2'd0) && (word < write_word));

  assign flag_bank = row_slot[0];
  assign flag_word = word;

  assign run   = forward ? write_run : flag_run;
  assign first = (word == 8'd0) && (forward ? write_first : row_first[row_slot]);
  assign last  = (word == 8'd255) && (forward ? write_last : row_last[row_slot]);
  assign keep  = forward ? write_keep : row_keep[row_slot];

  assign first_row  = (word == 8'd0) ? first : first_row_q;
  assign second_row = (word == 8'd0) ? (first_row_q && !first) : second_row_q;

  assign waiting_on_head = forward && !word_valid;

  // ISSUE
  // Words that are runs are never read back. Reads of the row in progress
  // stay nine cycles apart so that the input gets eight SRAM cycles in nine.
  logic [3:0] read_gap;
  logic       read_current;
  logic       read_above;
  logic       read_two;
  logic       space;
  logic       issue;

  assign read_current = !forward && !run;
  assign read_above   = !first_row && (word != 8'd0) && (word != 8'd255);
  assign read_two     = !first_row && !second_row;
  assign space        = ({1'b0, queue_count} + {2'd0, word_valid}) < 3'd3;
  assign issue        = (forward || written) && space && !(read_current && (read_gap != 4'd0));
  assign row_release  = issue && (word == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_slot     <= 2'd0;
      word         <= 8'd0;
      first_row_q  <= 1'b1;
      second_row_q <= 1'b0;
      read_gap     <= 4'd0;
    end else begin
      if (issue) begin
        word         <= word + 8'd1;
        first_row_q  <= first_row;
        second_row_q <= second_row;
        if (word == 8'd255) begin
          row_slot <= row_slot + 2'd1;
        end
      end
      if (issue && read_current) begin
        read_gap <= 4'd8;
      end else if (read_gap != 4'd0) begin
        read_gap <= read_gap - 4'd1;
      end
    end
  end

  // SRAM PORTS
  logic [3:0] read;
  logic [3:0] read_for_above;
  logic [3:0] write;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_for_above[i] = issue && read_above && (row_slot - 2'd1 == 2'(i));
      read[i] = (issue && read_current && (row_slot == 2'(i)))
             || read_for_above[i]
             || (issue && read_two && (row_slot - 2'd2 == 2'(i)));
    end
  end

  assign write_grant = write_req && !read[write_slot];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write[i]     = write_grant && (write_slot == 2'(i));
      sram_ce[i]   = read[i] || write[i];
      sram_we[i]   = write[i];
      sram_addr[i] = write[i] ? write_word : (read_for_above[i] ? word + 8'd1 : word);
    end
  end

  assign sram_wdata = write_data;

  // WORD REGISTER
  logic        out_forward;
  logic        out_parity;       // row parity, for the head banks
  logic [3:0]  current_select;   // one-hot SRAM selects of the read data
  logic [3:0]  above_select;
  logic [3:0]  two_select;
  logic        out_first_row;
  logic        out_second_row;
  logic [31:0] forward_data;
  logic        out_row_end;
  logic        out_head;
  logic        out_head_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      word_row_start <= (word == 8'd0);
      out_row_end    <= (word == 8'd255);
      out_head       <= (word[7:1] == 7'd0);
      out_head_index <= word[0];
      word_run       <= run;
      word_first     <= first;
      word_last      <= last;
      word_keep      <= keep;
      out_forward    <= forward;
      out_parity     <= row_slot[0];
      current_select <= 4'b0001 << row_slot;
      above_select   <= 4'b0001 << (row_slot - 2'd1);
      two_select     <= 4'b0001 << (row_slot - 2'd2);
      out_first_row  <= first_row;
      out_second_row <= second_row;
      forward_data   <= write_data;
    end
  end

  // WORD ASSEMBLY
  // Each row's first two words are kept, one bank per row parity, so that
  // the next row starts without reading the row above twice.
  logic [1:0][1:0][31:0] head;
  logic [3:0]  last_pixel;
  logic [3:0]  left;
  logic [31:0] above_read;
  logic [31:0] two_read;

  logic [31:0] current_read;

  always_comb begin
    current_read = '0;
    above_read   = '0;
    two_read     = '0;
    for (int i = 0; i < 4; i++) begin
      current_read = current_read | ({32{current_select[i]}} & sram_rdata[i]);
      above_read   = above_read | ({32{above_select[i]}} & sram_rdata[i]);
      two_read     = two_read | ({32{two_select[i]}} & sram_rdata[i]);
    end
  end

  assign left         = word_row_start ? 4'd0 : last_pixel;
  assign word_current = word_run ? {8{left}} : (out_forward ? forward_data : current_read);

  assign word_above_head = out_first_row ? 32'd0 : head[!out_parity][0];

  always_comb begin
    if (out_first_row || out_row_end) begin
      word_above_next = 32'd0;
    end else if (word_row_start) begin
      word_above_next = head[!out_parity][1];
    end else begin
      word_above_next = above_read;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_two_msb[i] = !(out_first_row || out_second_row) && two_read[4*i+3];
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      last_pixel <= word_current[31:28];
      if (out_head) begin
        head[out_parity][out_head_index] <= word_current;
      end
    end
  end

endmodule
