// ============================================================================
// rfbe_zrle.sv : ZRLE run statistics, subencoding choice and emitter
// ============================================================================

module rfbe_zrle #(
  parameter int PALETTE_ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // first pass, in raster order
  input  logic                          scan_valid,
  input  logic                          scan_group,
  input  logic                          scan_first,
  input  logic                          scan_last,
  input  logic [63:0]                   scan_pixels,

  // tile palette
  input  logic [5:0]                    palette_count,
  input  logic                          palette_overflow,
  input  logic [PALETTE_ENTRIES*16-1:0] palette,
  input  logic [2:0]                    tile_depth,

  // second pass
  output logic                          read_start,
  output logic                          read_skip,
  input  logic                          group_valid,
  input  logic [63:0]                   group_pixels,
  input  logic [19:0]                   group_index,
  output logic                          group_pop,

  // stream to the deflate
  output logic                          zrle_valid,
  input  logic                          zrle_ready,
  output logic [31:0]                   zrle_data,
  output logic [2:0]                    zrle_count,
  output logic                          zrle_last,
  output logic [2:0]                    zrle_depth
);

  localparam int P = PALETTE_ENTRIES;

  localparam logic [2:0] MODE_SOLID  = 3'd0;
  localparam logic [2:0] MODE_PACKED = 3'd1;
  localparam logic [2:0] MODE_PRLE   = 3'd2;
  localparam logic [2:0] MODE_PLAIN  = 3'd3;
  localparam logic [2:0] MODE_RAW    = 3'd4;

  localparam logic [13:0] RAW_SIZE = 14'd8193;

  // ==========================================================================
  // Run statistics of the first pass
  // ==========================================================================

  logic [15:0] scan_pixel [4];
  logic [15:0] previous;
  logic [7:0]  run_remainder;
  logic        run_single;
  logic [12:0] runs;
  logic [12:0] singles;
  logic [4:0]  wraps;
  logic        statistics_ready;
  logic        choose_load;
  logic        choose_compare;

  logic [3:0]  boundary;
  logic [2:0]  lead;
  logic [2:0]  boundary_count;
  logic [2:0]  single_count;
  logic [8:0]  lead_sum;
  logic [7:0]  remainder_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      scan_pixel[j] = scan_pixels[16*j +: 16];
    end
  end

  assign boundary[0] = scan_first || (scan_pixel[0] != previous);
  assign boundary[1] = scan_pixel[1] != scan_pixel[0];
  assign boundary[2] = scan_pixel[2] != scan_pixel[1];
  assign boundary[3] = scan_pixel[3] != scan_pixel[2];

  // Pixels that extend the run carried in from the last group
  always_comb begin
    if (boundary[0]) begin
      lead = 3'd0;
    end else if (boundary[1]) begin
      lead = 3'd1;
    end else if (boundary[2]) begin
      lead = 3'd2;
    end else if (boundary[3]) begin
      lead = 3'd3;
    end else begin
      lead = 3'd4;
    end
  end

  assign boundary_count = {2'b00, boundary[0]} + {2'b00, boundary[1]} + {2'b00, boundary[2]}
                        + {2'b00, boundary[3]};

  // Runs of one pixel that end in this group, and the tile's last run
  assign single_count = {2'b00, boundary[0] && !scan_first && run_single}
                      + {2'b00, boundary[1] && boundary[0]}
                      + {2'b00, boundary[2] && boundary[1]}
                      + {2'b00, boundary[3] && boundary[2]}
                      + {2'b00, scan_last && boundary[3]};

  // Run length less one, modulo 255
  assign lead_sum = {1'b0, run_remainder} + {6'd0, lead};

  always_comb begin
    if (boundary[3]) begin
      remainder_next = 8'd0;
    end else if (boundary[2]) begin
      remainder_next = 8'd1;
    end else if (boundary[1]) begin
      remainder_next = 8'd2;
    end else if (boundary[0]) begin
      remainder_next = 8'd3;
    end else if (lead_sum >= 9'd255) begin
      remainder_next = 8'(lead_sum - 9'd255);
    end else begin
      remainder_next = lead_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous         <= 16'd0;
      run_remainder    <= 8'd0;
      run_single       <= 1'b0;
      runs             <= 13'd0;
      singles          <= 13'd0;
      wraps            <= 5'd0;
      statistics_ready <= 1'b0;
    end else begin
      if (scan_valid && scan_group) begin
        previous      <= scan_pixel[3];
        run_remainder <= remainder_next;
        run_single    <= boundary[3];
        runs          <= (scan_first ? 13'd0 : runs) + {10'd0, boundary_count};
        singles       <= (scan_first ? 13'd0 : singles) + {10'd0, single_count};
        wraps         <= (scan_first ? 5'd0 : wraps) + {4'd0, !scan_first && lead_sum >= 9'd255};
      end
      if (scan_valid && scan_last) begin
        statistics_ready <= 1'b1;
      end else if (choose_load) begin
        statistics_ready <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Subencoding choice
  // ==========================================================================

  logic        emitter_idle;
  logic [5:0]  colours;
  logic        solid;
  logic        packed_allowed;
  logic        palette_allowed;
  logic [2:0]  packed_bits;
  logic [13:0] packed_size;
  logic [13:1] packed_half;
  logic [13:0] palette_size;
  logic [13:0] plain_size;
  logic [2:0]  mode;
  logic [15:0] solid_colour;
  logic [2:0]  depth;

  assign choose_load = statistics_ready && emitter_idle;

  // Sizes in bytes, registered before the comparison
  always_ff @(posedge clk) begin
    if (choose_load) begin
      colours         <= palette_count;
      solid           <= !palette_overflow && palette_count == 6'd1;
      packed_allowed  <= !palette_overflow && palette_count <= 6'd16;
      palette_allowed <= !palette_overflow;
      solid_colour    <= palette[15:0];
      depth           <= tile_depth;
      // Packed size 1 + 2 * colours + 256 * bits is odd, so only its upper
      // bits are registered
      if (palette_count == 6'd2) begin
        packed_bits <= 3'd1;
        packed_half <= {7'd0, palette_count} + 13'd256;
      end else if (palette_count <= 6'd4) begin
        packed_bits <= 3'd2;
        packed_half <= {7'd0, palette_count} + 13'd512;
      end else begin
        packed_bits <= 3'd4;
        packed_half <= {7'd0, palette_count} + 13'd1024;
      end
      palette_size <= 14'd1 + {7'd0, palette_count, 1'b0} + {runs, 1'b0} + {9'd0, wraps} - {1'b0, singles};
      plain_size   <= 14'd1 + {1'b0, runs} + {runs, 1'b0} + {9'd0, wraps};
    end
  end

  assign packed_size = {packed_half, 1'b1};

  // Packed palette, then palette RLE, then plain RLE, then raw among equal sizes
  logic packed_wins;
  logic palette_wins;
  logic plain_wins;

  assign packed_wins  = packed_allowed && packed_size <= plain_size && packed_size <= RAW_SIZE
                        && (!palette_allowed || packed_size <= palette_size);
  assign palette_wins = palette_allowed && palette_size <= plain_size && palette_size <= RAW_SIZE;
  assign plain_wins   = plain_size <= RAW_SIZE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choose_compare <= 1'b0;
      mode           <= MODE_SOLID;
    end else begin
      choose_compare <= choose_load;
      if (choose_compare) begin
        if (solid) begin
          mode <= MODE_SOLID;
        end else if (packed_wins) begin
          mode <= MODE_PACKED;
        end else if (palette_wins) begin
          mode <= MODE_PRLE;
        end else if (plain_wins) begin
          mode <= MODE_PLAIN;
        end else begin
          mode <= MODE_RAW;
        end
      end
    end
  end

  // ==========================================================================
  // Emitter control
  // ==========================================================================

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_DECIDE  = 3'd1;
  localparam logic [2:0] STATE_HEAD    = 3'd2;
  localparam logic [2:0] STATE_PALETTE = 3'd3;
  localparam logic [2:0] STATE_DATA    = 3'd4;
  localparam logic [2:0] STATE_FLUSH   = 3'd5;
  localparam logic [2:0] STATE_DRAIN   = 3'd6;

  logic [2:0]  state;
  logic        out_free;
  logic [5:0]  palette_entry;
  logic [10:0] groups_left;
  logic        last_group;
  logic        run_mode;

  // Data section
  logic        data_beat;
  logic [31:0] data_bytes;
  logic [2:0]  data_count;
  logic        data_last;
  logic        data_done;
  logic        group_take;

  // Record of one finished run
  logic        record_valid;
  logic [15:0] record_colour;
  logic [4:0]  record_index;
  logic [4:0]  record_quotient;
  logic [7:0]  record_rest;
  logic        record_last;
  logic        record_emit;
  logic        record_done;
  logic        record_free;

  assign emitter_idle = state == STATE_IDLE;
  assign out_free     = !zrle_valid || zrle_ready;
  assign last_group   = groups_left == 11'd1;
  assign run_mode     = mode == MODE_PRLE || mode == MODE_PLAIN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      palette_entry <= 6'd0;
      groups_left   <= 11'd0;
      read_start    <= 1'b0;
      read_skip     <= 1'b0;
    end else begin
      read_start <= 1'b0;
      read_skip  <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (choose_load) begin
            state <= STATE_DECIDE;
          end
        end
        STATE_DECIDE: begin
          if (!choose_compare) begin
            state         <= STATE_HEAD;
            palette_entry <= 6'd0;
            groups_left   <= 11'd1024;
            if (mode == MODE_SOLID) begin
              read_skip <= 1'b1;
            end else begin
              read_start <= 1'b1;
            end
          end
        end
        STATE_HEAD: begin
          if (out_free) begin
            if (mode == MODE_SOLID) begin
              state <= STATE_IDLE;
            end else if (mode == MODE_PACKED || mode == MODE_PRLE) begin
              state <= STATE_PALETTE;
            end else begin
              state <= STATE_DATA;
            end
          end
        end
        STATE_PALETTE: begin
          if (out_free) begin
            palette_entry <= palette_entry + 6'd1;
            if (palette_entry + 6'd1 == colours) begin
              state <= STATE_DATA;
            end
          end
        end
        STATE_DATA: begin
          if (group_take) begin
            groups_left <= groups_left - 11'd1;
            if (last_group && run_mode) begin
              state <= STATE_FLUSH;
            end
          end
          if (data_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_FLUSH: begin
          if (record_free) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (data_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Header and palette beats
  // ==========================================================================

  logic        beat_valid;
  logic [31:0] beat_data;
  logic [2:0]  beat_count;
  logic        beat_last;
  logic [15:0] palette_colour;
  logic [7:0]  subencoding;

  always_comb begin
    palette_colour = palette[15:0];
    for (int e = 0; e < P; e++) begin
      if (palette_entry == 6'(e)) begin
        palette_colour = palette[16*e +: 16];
      end
    end
  end

  always_comb begin
    case (mode)
      MODE_PACKED: subencoding = {2'b00, colours};
      MODE_PRLE:   subencoding = 8'd128 + {2'b00, colours};
      MODE_PLAIN:  subencoding = 8'd128;
      MODE_RAW:    subencoding = 8'd0;
      default:     subencoding = 8'd1;
    endcase
  end

  always_comb begin
    beat_valid = 1'b0;
    beat_data  = 32'd0;
    beat_count = 3'd1;
    beat_last  = 1'b0;
    case (state)
      STATE_HEAD: begin
        beat_valid = 1'b1;
        if (mode == MODE_SOLID) begin
          beat_data  = {8'd0, solid_colour, subencoding};
          beat_count = 3'd3;
          beat_last  = 1'b1;
        end else begin
          beat_data  = {24'd0, subencoding};
        end
      end
      STATE_PALETTE: begin
        beat_valid = 1'b1;
        beat_data  = {16'd0, palette_colour};
        beat_count = 3'd2;
      end
      STATE_DATA, STATE_FLUSH, STATE_DRAIN: begin
        beat_valid = data_beat;
        beat_data  = data_bytes;
        beat_count = data_count;
        beat_last  = data_last;
      end
      default: begin
        beat_valid = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Raw and packed palette data
  // ==========================================================================

  logic [15:0] group_pixel [4];
  logic [4:0]  group_colour_index [4];
  logic        raw_phase;
  logic [31:0] pack_bits;
  logic [2:0]  pack_nibble;
  logic [15:0] pack_chunk;
  logic [2:0]  pack_chunk_nibbles;
  logic [31:0] pack_merged;
  logic [3:0]  pack_filled;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      group_pixel[j]        = group_pixels[16*j +: 16];
      group_colour_index[j] = group_index[5*j +: 5];
    end
  end

  // A group as packed bytes, the first pixel in the high bits
  always_comb begin
    case (packed_bits)
      3'd1: begin
        pack_chunk         = {12'd0, group_colour_index[0][0], group_colour_index[1][0],
                              group_colour_index[2][0], group_colour_index[3][0]};
        pack_chunk_nibbles = 3'd1;
      end
      3'd2: begin
        pack_chunk         = {8'd0, group_colour_index[0][1:0], group_colour_index[1][1:0],
                              group_colour_index[2][1:0], group_colour_index[3][1:0]};
        pack_chunk_nibbles = 3'd2;
      end
      default: begin
        pack_chunk         = {group_colour_index[2][3:0], group_colour_index[3][3:0],
                              group_colour_index[0][3:0], group_colour_index[1][3:0]};
        pack_chunk_nibbles = 3'd4;
      end
    endcase
  end

  // Nibble n of a beat sits in byte n / 2, an even nibble in the high half
  always_comb begin
    pack_merged = pack_bits;
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 4; k++) begin
        if (3'(k) < pack_chunk_nibbles && 4'(n) == {1'b0, pack_nibble} + 4'(k)) begin
          if (pack_chunk_nibbles == 3'd1) begin
            pack_merged[8*(n/2) + 4*(1 - n%2) +: 4] = pack_chunk[3:0];
          end else if (k % 2 == 0) begin
            pack_merged[8*(n/2) + 4*(1 - n%2) +: 4] = pack_chunk[8*(k/2) + 4 +: 4];
          end else begin
            pack_merged[8*(n/2) + 4*(1 - n%2) +: 4] = pack_chunk[8*(k/2) +: 4];
          end
        end
      end
    end
  end

  assign pack_filled = {1'b0, pack_nibble} + {1'b0, pack_chunk_nibbles};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_phase   <= 1'b0;
      pack_nibble <= 3'd0;
    end else if (state == STATE_DECIDE) begin
      raw_phase   <= 1'b0;
      pack_nibble <= 3'd0;
    end else if (state == STATE_DATA) begin
      if (mode == MODE_RAW && group_valid && out_free) begin
        raw_phase <= !raw_phase;
      end
      if (mode == MODE_PACKED && group_take) begin
        pack_nibble <= pack_filled[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECIDE) begin
      pack_bits <= 32'd0;
    end else if (state == STATE_DATA && mode == MODE_PACKED && group_take) begin
      pack_bits <= pack_filled[3] ? 32'd0 : pack_merged;
    end
  end

  // ==========================================================================
  // Runs of the second pass
  // ==========================================================================

  logic [3:0]  consumed;
  logic        run_open;
  logic [15:0] run_colour;
  logic [4:0]  run_index;
  logic [4:0]  run_quotient;
  logic [7:0]  run_rest;
  logic [3:0]  edge_mask;
  logic [3:0]  edge_open;
  logic [3:0]  edge_upto;
  logic [2:0]  edge_position;
  logic [2:0]  extend;
  logic        group_ends;
  logic        run_step;
  logic        run_edge;
  logic        flush_load;
  logic [8:0]  rest_sum;
  logic [4:0]  quotient_next;
  logic [7:0]  rest_next;

  assign edge_mask[0] = !run_open || (group_pixel[0] != run_colour);
  assign edge_mask[1] = group_pixel[1] != group_pixel[0];
  assign edge_mask[2] = group_pixel[2] != group_pixel[1];
  assign edge_mask[3] = group_pixel[3] != group_pixel[2];
  assign edge_open    = edge_mask & ~consumed;

  // First unconsumed edge, 4 when the group has none left
  always_comb begin
    edge_position = 3'd4;
    edge_upto     = 4'b1111;
    for (int j = 3; j >= 0; j--) begin
      if (edge_open[j]) begin
        edge_position = 3'(j);
        edge_upto     = 4'((1 << (j + 1)) - 1);
      end
    end
  end

  // Unconsumed pixels before that edge join the open run
  always_comb begin
    extend = 3'd0;
    for (int j = 0; j < 4; j++) begin
      if (!consumed[j] && 3'(j) < edge_position) begin
        extend = extend + 3'd1;
      end
    end
  end

  assign group_ends = edge_position >= 3'd3;
  assign rest_sum   = {1'b0, run_rest} + {6'd0, extend};

  always_comb begin
    if (rest_sum >= 9'd255) begin
      rest_next     = 8'(rest_sum - 9'd255);
      quotient_next = run_quotient + 5'd1;
    end else begin
      rest_next     = rest_sum[7:0];
      quotient_next = run_quotient;
    end
  end

  assign record_free = !record_valid || record_done;
  assign run_step    = run_mode && state == STATE_DATA && group_valid && record_free;
  assign run_edge    = run_step && edge_position != 3'd4;
  assign flush_load  = state == STATE_FLUSH && record_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumed     <= 4'd0;
      run_open     <= 1'b0;
      record_valid <= 1'b0;
      record_last  <= 1'b0;
    end else if (state == STATE_DECIDE) begin
      consumed     <= 4'd0;
      run_open     <= 1'b0;
      record_valid <= 1'b0;
      record_last  <= 1'b0;
    end else begin
      if (record_done) begin
        record_valid <= 1'b0;
      end
      if (run_edge) begin
        consumed     <= group_ends ? 4'd0 : edge_upto;
        run_open     <= 1'b1;
        record_valid <= run_open;
      end else if (run_step) begin
        consumed <= 4'd0;
      end
      if (flush_load) begin
        record_valid <= 1'b1;
        record_last  <= 1'b1;
        run_open     <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_edge) begin
      record_colour   <= run_colour;
      record_index    <= run_index;
      record_quotient <= quotient_next;
      record_rest     <= rest_next;
      run_colour      <= group_pixel[edge_position[1:0]];
      run_index       <= group_colour_index[edge_position[1:0]];
      run_quotient    <= 5'd0;
      run_rest        <= 8'd0;
    end else if (run_step) begin
      run_quotient <= quotient_next;
      run_rest     <= rest_next;
    end else if (flush_load) begin
      record_colour   <= run_colour;
      record_index    <= run_index;
      record_quotient <= run_quotient;
      record_rest     <= run_rest;
    end
  end

  // Bytes of a record: the index or the colour, then the run length
  logic [4:0]  record_position;
  logic [4:0]  record_length;
  logic [4:0]  record_left;
  logic        record_short;
  logic [4:0]  record_head;
  logic [4:0]  byte_position [4];
  logic [7:0]  record_byte [4];

  assign record_short  = mode == MODE_PRLE && record_quotient == 5'd0 && record_rest == 8'd0;
  assign record_head   = (mode == MODE_PRLE) ? 5'd1 : 5'd2;
  assign record_length = record_short ? 5'd1 : record_head + record_quotient + 5'd1;
  assign record_left   = record_length - record_position;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      byte_position[k] = record_position + 5'(k);
      if (mode == MODE_PRLE && byte_position[k] == 5'd0) begin
        record_byte[k] = {!record_short, 2'b00, record_index};
      end else if (mode != MODE_PRLE && byte_position[k] == 5'd0) begin
        record_byte[k] = record_colour[7:0];
      end else if (mode != MODE_PRLE && byte_position[k] == 5'd1) begin
        record_byte[k] = record_colour[15:8];
      end else if (byte_position[k] < record_head + record_quotient) begin
        record_byte[k] = 8'hFF;
      end else begin
        record_byte[k] = record_rest;
      end
    end
  end

  assign record_emit = record_valid && out_free
                       && (state == STATE_DATA || state == STATE_FLUSH || state == STATE_DRAIN);
  assign record_done = record_emit && record_left <= 5'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_position <= 5'd0;
    end else if (record_emit) begin
      record_position <= record_done ? 5'd0 : record_position + 5'd4;
    end
  end

  // ==========================================================================
  // Data section by mode
  // ==========================================================================

  always_comb begin
    data_beat  = 1'b0;
    data_bytes = 32'd0;
    data_count = 3'd4;
    data_last  = 1'b0;
    data_done  = 1'b0;
    group_take = 1'b0;
    case (mode)
      MODE_RAW: begin
        data_beat  = group_valid;
        data_bytes = raw_phase ? {group_pixel[3], group_pixel[2]} : {group_pixel[1], group_pixel[0]};
        data_last  = raw_phase && last_group;
        group_take = group_valid && raw_phase && out_free;
        data_done  = group_take && last_group;
      end
      MODE_PACKED: begin
        data_beat  = group_valid && pack_filled[3];
        data_bytes = pack_merged;
        data_last  = last_group;
        group_take = group_valid && (out_free || !pack_filled[3]);
        data_done  = group_take && last_group;
      end
      default: begin
        data_beat  = record_valid;
        data_bytes = {record_byte[3], record_byte[2], record_byte[1], record_byte[0]};
        data_count = (record_left > 5'd4) ? 3'd4 : record_left[2:0];
        data_last  = record_last && record_left <= 5'd4;
        group_take = run_step && group_ends;
        data_done  = record_done && record_last;
      end
    endcase
  end

  assign group_pop = state == STATE_DATA && group_take;

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zrle_valid <= 1'b0;
      zrle_last  <= 1'b0;
      zrle_count <= 3'd1;
    end else if (out_free) begin
      zrle_valid <= beat_valid;
      zrle_last  <= beat_last;
      zrle_count <= beat_count;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && beat_valid) begin
      zrle_data <= beat_data;
    end
  end

  // Loaded with each beat, because the next tile is chosen while the last beat may still wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zrle_depth <= 3'd0;
    end else if (out_free && beat_valid) begin
      zrle_depth <= depth;
    end
  end

endmodule
