// ============================================================================
// rfbe_deflate_coder.sv : fixed Huffman coder and bit packer
// ============================================================================

module rfbe_deflate_coder (
  input  logic        clk,
  input  logic        rst_n,

  // symbols from the match engine
  input  logic        symbol_valid,
  input  logic [1:0]  symbol_kind,
  input  logic [8:0]  symbol_length,
  input  logic [11:0] symbol_distance,
  input  logic        symbol_new_stream,
  output logic        symbol_ready,

  // beats to the output register
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [31:0] beat_data,
  output logic [2:0]  beat_count,
  output logic        beat_last,
  output logic        beat_new_stream
);

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_MATCH   = 2'd1;
  localparam logic [1:0] KIND_BEGIN   = 2'd2;
  localparam logic [1:0] KIND_END     = 2'd3;

  localparam int SYMBOL_ENTRIES = 8;

  // ==========================================================================
  // Symbol queue
  // ==========================================================================

  logic [23:0] queue_data [SYMBOL_ENTRIES];
  logic [2:0]  queue_read;
  logic [2:0]  queue_write;
  logic [3:0]  queue_count;
  logic        queue_pop;
  logic        queue_push;
  logic [23:0] head_symbol;

  assign queue_push   = symbol_valid && symbol_ready;
  assign head_symbol  = queue_data[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read   <= 3'd0;
      queue_write  <= 3'd0;
      queue_count  <= 4'd0;
      symbol_ready <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count  <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};

      symbol_ready <= (queue_count + {3'd0, queue_push} - {3'd0, queue_pop}) < 4'(SYMBOL_ENTRIES);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write] <= {symbol_new_stream, symbol_kind, symbol_distance, symbol_length};
    end
  end

  // ==========================================================================
  // Code of the head symbol
  // ==========================================================================

  logic        head_new_stream;
  logic [1:0]  head_kind;
  logic [11:0] head_distance;
  logic [8:0]  head_length;

  assign head_new_stream = head_symbol[23];
  assign head_kind       = head_symbol[22:21];
  assign head_distance   = head_symbol[20:9];
  assign head_length     = head_symbol[8:0];

  // Literal: 8-bit codes 0x30 + v below 144, else 9-bit codes 0x190 + v - 144
  logic [8:0] literal_code;
  logic [8:0] literal_reversed;
  logic       literal_long;

  assign literal_long = head_length[7:0] >= 8'd144;
  assign literal_code = literal_long ? 9'(9'h190 + {1'b0, head_length[7:0]} - 9'd144)
                                     : 9'(9'h030 + {1'b0, head_length[7:0]});

  always_comb begin
    literal_reversed = '0;
    for (int i = 0; i < 9; i++) begin
      if (literal_long) begin
        literal_reversed[i] = literal_code[8 - i];
      end else if (i < 8) begin
        literal_reversed[i] = literal_code[7 - i];
      end
    end
  end

  // Length symbol 257 + index, extra bits below the top two bits of length - 3
  logic [7:0] length_base;
  logic [4:0] length_index;
  logic [2:0] length_extra_count;
  logic [4:0] length_extra;
  logic [2:0] length_top;

  assign length_base = 8'(head_length - 9'd3);

  always_comb begin
    length_top = 3'd0;
    for (int i = 3; i < 8; i++) begin
      if (length_base[i]) begin
        length_top = 3'(i);
      end
    end
  end

  always_comb begin
    if (head_length == 9'd258) begin
      length_index       = 5'd28;
      length_extra_count = 3'd0;
      length_extra       = 5'd0;
    end else if (length_base < 8'd8) begin
      length_index       = 5'(length_base);
      length_extra_count = 3'd0;
      length_extra       = 5'd0;
    end else begin
      length_index       = 5'({length_top - 3'd1, 2'b00} + {3'd0, 2'(length_base >> (length_top - 3'd2))});
      length_extra_count = length_top - 3'd2;
      length_extra       = 5'(length_base & ((8'd1 << (length_top - 3'd2)) - 8'd1));
    end
  end

  // Symbols 257 to 279 have 7-bit codes 1 to 23, 280 to 285 8-bit codes 0xC0 up
  logic [7:0] length_code;
  logic [7:0] length_reversed;
  logic       length_long;

  assign length_long = length_index >= 5'd23;
  assign length_code = length_long ? 8'(8'hC0 + {3'd0, length_index} - 8'd23)
                                   : 8'({3'd0, length_index} + 8'd1);

  always_comb begin
    length_reversed = '0;
    for (int i = 0; i < 8; i++) begin
      if (length_long) begin
        length_reversed[i] = length_code[7 - i];
      end else if (i < 7) begin
        length_reversed[i] = length_code[6 - i];
      end
    end
  end

  // Distance code from distance - 1, extra bits below its top two bits
  logic [11:0] distance_base;
  logic [3:0]  distance_top;
  logic [4:0]  distance_code;
  logic [3:0]  distance_extra_count;
  logic [9:0]  distance_extra;
  logic [4:0]  distance_reversed;

  assign distance_base = head_distance - 12'd1;

  always_comb begin
    distance_top = 4'd0;
    for (int i = 2; i < 12; i++) begin
      if (distance_base[i]) begin
        distance_top = 4'(i);
      end
    end
  end

  always_comb begin
    if (distance_base < 12'd4) begin
      distance_code        = 5'(distance_base);
      distance_extra_count = 4'd0;
      distance_extra       = 10'd0;
    end else begin
      distance_code        = 5'({distance_top, 1'b0} + {4'd0, 1'(distance_base >> (distance_top - 4'd1))});
      distance_extra_count = distance_top - 4'd1;
      distance_extra       = 10'(distance_base & ((12'd1 << (distance_top - 4'd1)) - 12'd1));
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      distance_reversed[i] = distance_code[4 - i];
    end
  end

  // Match: length code, length extra, distance code, distance extra
  logic [3:0]  match_length_bits;
  logic [31:0] match_code;
  logic [5:0]  match_bits;

  assign match_length_bits = (length_long ? 4'd8 : 4'd7) + {1'b0, length_extra_count};

  always_comb begin
    match_code = {24'd0, length_reversed};
    match_code = match_code | (32'(length_extra) << (length_long ? 8 : 7));
    match_code = match_code | (32'(distance_reversed) << match_length_bits);
    match_code = match_code | (32'(distance_extra) << (5'(match_length_bits) + 5'd5));
    match_bits = 6'(match_length_bits) + 6'd5 + 6'(distance_extra_count);
  end

  // ==========================================================================
  // Code register
  // ==========================================================================

  // A tile ends with two codes: the end-of-block code and an empty stored block
  // header padded to the byte, then the stored block's length words 00 00 FF FF.
  logic        trailer;
  logic        head_valid;
  logic [31:0] head_value;
  logic [5:0]  head_bits;
  logic        head_align;
  logic        head_final;
  logic        head_begin;
  logic        code_valid;
  logic [31:0] code_value;
  logic [5:0]  code_bits;
  logic        code_align;
  logic        code_final;
  logic        code_begin;
  logic        code_new_stream;
  logic        code_accept;
  logic        code_load;

  always_comb begin
    head_valid = (queue_count != 4'd0);
    head_value = 32'd0;
    head_bits  = 6'd0;
    head_align = 1'b0;
    head_final = 1'b0;
    head_begin = 1'b0;
    case (head_kind)
      KIND_LITERAL: begin
        head_value = {23'd0, literal_reversed};
        head_bits  = literal_long ? 6'd9 : 6'd8;
      end
      KIND_MATCH: begin
        head_value = match_code;
        head_bits  = match_bits;
      end
      KIND_BEGIN: begin
        // zlib header 48 0D, then BFINAL 0 and BTYPE 01
        head_value = head_new_stream ? 32'h0002_0D48 : 32'h0000_0002;
        head_bits  = head_new_stream ? 6'd19 : 6'd3;
        head_begin = 1'b1;
      end
      default: begin
        if (trailer) begin
          head_value = 32'hFFFF_0000;
          head_bits  = 6'd32;
          head_final = 1'b1;
        end else begin
          head_bits  = 6'd10;
          head_align = 1'b1;
        end
      end
    endcase
  end

  assign code_load = head_valid && (!code_valid || code_accept);
  assign queue_pop = code_load && (head_kind != KIND_END || trailer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer    <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      if (code_load && head_kind == KIND_END) begin
        trailer <= !trailer;
      end
      if (code_load) begin
        code_valid <= 1'b1;
      end else if (code_accept) begin
        code_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (code_load) begin
      code_value      <= head_value;
      code_bits       <= head_bits;
      code_align      <= head_align;
      code_final      <= head_final;
      code_begin      <= head_begin;
      code_new_stream <= head_new_stream;
    end
  end

  // ==========================================================================
  // Bit packer
  // ==========================================================================

  logic [63:0] packed_bits;
  logic [6:0]  packed_fill;
  logic        final_pending;
  logic        first_pending;
  logic        first_new_stream;
  logic        emit;
  logic        emit_last;
  logic [6:0]  fill_after_emit;
  logic [6:0]  code_length;
  logic [63:0] shifted_bits;

  assign emit      = (!beat_valid || beat_ready)
                  && ((packed_fill > 7'd32) || (packed_fill == 7'd32 && !final_pending)
                      || (final_pending && packed_fill != 7'd0));
  assign emit_last = final_pending && packed_fill <= 7'd32;

  assign fill_after_emit = emit ? ((packed_fill > 7'd32) ? packed_fill - 7'd32 : 7'd0) : packed_fill;
  assign shifted_bits    = emit ? {32'd0, packed_bits[63:32]} : packed_bits;

  // The first code of the end pads the stream to the byte
  always_comb begin
    code_length = {1'b0, code_bits};
    if (code_align) begin
      code_length = 7'd10 + {4'd0, 3'(7'd0 - fill_after_emit - 7'd10)};
    end
  end

  assign code_accept = code_valid && !final_pending && (fill_after_emit + code_length <= 7'd64);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_bits      <= 64'd0;
      packed_fill      <= 7'd0;
      final_pending    <= 1'b0;
      first_pending    <= 1'b0;
      first_new_stream <= 1'b0;
      beat_valid       <= 1'b0;
    end else begin
      packed_bits <= shifted_bits | ((code_accept ? 64'(code_value) : 64'd0) << fill_after_emit);
      packed_fill <= fill_after_emit + (code_accept ? code_length : 7'd0);
      if (code_accept && code_final) begin
        final_pending <= 1'b1;
      end else if (emit && emit_last) begin
        final_pending <= 1'b0;
      end
      if (code_accept && code_begin) begin
        first_pending    <= 1'b1;
        first_new_stream <= code_new_stream;
      end else if (emit) begin
        first_pending <= 1'b0;
      end
      if (emit) begin
        beat_valid <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // Bits above the fill level stay zero, so a code is merged with an OR
  always_ff @(posedge clk) begin
    if (emit) begin
      beat_data       <= packed_bits[31:0];
      beat_count      <= (packed_fill >= 7'd32) ? 3'd4 : 3'(packed_fill[6:3]);
      beat_last       <= emit_last;
      beat_new_stream <= first_pending && first_new_stream;
    end
  end

endmodule
