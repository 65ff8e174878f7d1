// Link framer: one lane's words per frame, round robin, CRC trailer.
module blic_framer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [35:0]  words_ready,       // 9 bits a lane
  input  logic [31:0]  request_index,     // 8 bits a lane
  input  logic [3:0]   end_valid,
  input  logic [31:0]  end_index,
  input  logic [15:0]  end_bytes,
  output logic [3:0]   read_request,
  input  logic [255:0] read_data,
  input  logic [3:0]   read_valid,

  output logic [63:0]  link_data,
  output logic         link_valid,
  output logic         link_frame_end,
  input  logic         link_ready,

  output logic         frame_sent
);

  localparam int DEPTH = 6;               // covers the read loop at one word a cycle

  localparam logic [1:0] SELECT  = 2'd0;
  localparam logic [1:0] HEADER  = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;
  localparam logic [1:0] TRAILER = 2'd3;

  logic [1:0]  state;
  logic [1:0]  lane;
  logic [1:0]  last_lane;
  logic [5:0]  words_left;
  logic [2:0]  outstanding;
  logic [2:0]  reserved;
  logic        space;
  logic        fifo_pop;

  // LANE CHOICE
  logic [3:0] has_word;
  logic       any_word;
  logic [1:0] pick;

  for (genvar k = 0; k < 4; k++) begin : g_has_word
    assign has_word[k] = words_ready[9*k +: 9] != 9'd0;
  end

  assign any_word = |has_word;

  // Round robin, starting after the lane of the last frame
  always_comb begin
    pick = last_lane;
    for (int i = 4; i >= 1; i--) begin
      if (has_word[2'(last_lane + 2'(i))]) begin
        pick = 2'(last_lane + 2'(i));
      end
    end
  end

  // HEADER FIELDS
  logic [8:0]  lane_ready;
  logic [7:0]  lane_request;
  logic [7:0]  lane_end_index;
  logic [3:0]  lane_end_bytes;
  logic        lane_end_valid;
  logic [7:0]  distance;
  logic        ends_here;
  logic [5:0]  frame_words;
  logic [8:0]  frame_bytes;
  logic [3:0]  first_frame;
  logic [15:0] stripe [4];
  logic [63:0] header;

  // The chosen lane's buffer state is taken in the select cycle. Its words
  // can only grow and its queue head only moves on our own requests, so
  // the copy still describes the buffer when the header goes out.
  always_ff @(posedge clk) begin
    if ((state == SELECT) && any_word) begin
      lane_ready     <= words_ready[9*pick +: 9];
      lane_request   <= request_index[8*pick +: 8];
      lane_end_index <= end_index[8*pick +: 8];
      lane_end_bytes <= end_bytes[4*pick +: 4];
      lane_end_valid <= end_valid[pick];
    end
  end

  assign distance  = lane_end_index - lane_request;
  assign ends_here = lane_end_valid && (distance < 8'd32);

  always_comb begin
    if (ends_here) begin
      frame_words = 6'(distance) + 6'd1;
      frame_bytes = {distance[4:0], 3'b000} + 9'(lane_end_bytes);
    end else begin
      frame_words = (lane_ready >= 9'd32) ? 6'd32 : lane_ready[5:0];
      frame_bytes = {frame_words, 3'b000};
    end
  end

  assign header = {31'd0, frame_bytes, 4'd0, ends_here, first_frame[lane], lane, stripe[lane]};

  // SEQUENCE
  logic emit_header;
  logic emit_read;
  logic emit_trailer;
  logic any_read;

  assign space        = reserved < 3'(DEPTH);
  assign emit_header  = (state == HEADER) && space;
  assign emit_read    = (state == PAYLOAD) && space;
  assign emit_trailer = (state == TRAILER) && space && (outstanding == 3'd0);
  assign any_read     = |read_valid;

  for (genvar k = 0; k < 4; k++) begin : g_request
    assign read_request[k] = emit_read && (lane == 2'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= SELECT;
      lane        <= 2'd0;
      last_lane   <= 2'd3;
      words_left  <= 6'd0;
      first_frame <= 4'b1111;
    end else begin
      case (state)
        SELECT: begin
          if (any_word) begin
            lane  <= pick;
            state <= HEADER;
          end
        end
        HEADER: begin
          if (emit_header) begin
            words_left        <= frame_words;
            first_frame[lane] <= ends_here;
            state             <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (emit_read) begin
            words_left <= words_left - 6'd1;
            if (words_left == 6'd1) begin
              state <= TRAILER;
            end
          end
        end
        default: begin
          if (emit_trailer) begin
            last_lane <= lane;
            state     <= SELECT;
          end
        end
      endcase
    end
  end

  // Stripe number of each lane counts its started segments
  for (genvar k = 0; k < 4; k++) begin : g_stripe
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stripe[k] <= 16'd0;
      end else if (emit_header && ends_here && (lane == 2'(k))) begin
        stripe[k] <= stripe[k] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      reserved    <= 3'd0;
    end else begin
      outstanding <= outstanding + 3'(emit_read) - 3'(any_read);
      reserved    <= reserved + 3'(emit_header || emit_read || emit_trailer) - 3'(fifo_pop);
    end
  end

  // ITEM REGISTER
  logic        item_valid;
  logic        item_header;
  logic        item_trailer;
  logic [63:0] item_data;
  logic [63:0] read_word;

  always_comb begin
    read_word = '0;
    for (int k = 0; k < 4; k++) begin
      read_word = read_word | (read_data[64*k +: 64] & {64{read_valid[k]}});
    end
  end

  // The CRC and the FIFO read the word only behind item_valid, so it loads
  // only for a header or a read word. A trailer keeps the last word.
  always_ff @(posedge clk) begin
    if (emit_header || any_read) begin
      item_data <= emit_header ? header : read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid   <= 1'b0;
      item_header  <= 1'b0;
      item_trailer <= 1'b0;
    end else begin
      item_valid   <= emit_header || any_read || emit_trailer;
      item_header  <= emit_header;
      item_trailer <= emit_trailer;
    end
  end

  // CRC
  logic [31:0] crc;

  blic_crc32 u_crc (
    .clk    (clk),
    .start  (item_header),
    .update (item_valid && !item_trailer),
    .data   (item_data),
    .crc    (crc)
  );

  // OUTPUT FIFO
  logic [64:0] fifo_entry [DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic [64:0] fifo_in;
  logic [64:0] fifo_out;
  logic        spare_valid;

  assign fifo_in  = item_trailer ? {1'b1, 32'd0, ~crc} : {1'b0, item_data};
  assign fifo_out = fifo_entry[fifo_read];
  assign fifo_pop = (fifo_count != 3'd0) && !spare_valid;

  always_ff @(posedge clk) begin
    if (item_valid) begin
      fifo_entry[fifo_write] <= fifo_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= 3'd0;
      fifo_read  <= 3'd0;
      fifo_count <= 3'd0;
    end else begin
      if (item_valid) begin
        fifo_write <= (fifo_write == 3'(DEPTH - 1)) ? 3'd0 : fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 3'(DEPTH - 1)) ? 3'd0 : fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 3'(item_valid) - 3'(fifo_pop);
    end
  end

  // SKID REGISTER AT THE PINS
  logic [63:0] spare_data;
  logic        spare_end;
  logic        out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_valid && !link_ready) begin
      spare_valid <= spare_valid || fifo_pop;
    end else begin
      out_valid   <= spare_valid || fifo_pop;
      spare_valid <= 1'b0;
    end
  end

  // The reset synchronizer asserts at once, so no word is offered at the
  // edge that first sees a core reset.
  assign link_valid = out_valid & rst_n;

  always_ff @(posedge clk) begin
    if (out_valid && !link_ready) begin
      if (fifo_pop) begin
        spare_data <= fifo_out[63:0];
      end
    end else if (spare_valid) begin
      link_data <= spare_data;
    end else if (fifo_pop) begin
      link_data <= fifo_out[63:0];
    end
  end

  // The frame-end flags are control outputs, so they get a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_end      <= 1'b0;
      link_frame_end <= 1'b0;
    end else if (out_valid && !link_ready) begin
      if (fifo_pop) begin
        spare_end <= fifo_out[64];
      end
    end else if (spare_valid) begin
      link_frame_end <= spare_end;
    end else if (fifo_pop) begin
      link_frame_end <= fifo_out[64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= out_valid && link_ready && link_frame_end;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(item_valid && fifo_count == 3'(DEPTH) && !fifo_pop));
      assert (!(emit_header && any_read));
      assert (!(emit_header && lane_ready == 9'd0));
    end
  end

endmodule
