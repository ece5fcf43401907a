// ============================================================================
// rfbe_hextile_emit.sv : Hextile subtile bytes from lists or pixels
// ============================================================================

module rfbe_hextile_emit (
  input  logic          clk,
  input  logic          rst_n,

  // subtile from the merger
  input  logic          take,
  input  logic [1:0]    take_kind,
  input  logic [7:0]    take_count,
  input  logic [3:0]    take_background,
  input  logic [3:0]    take_foreground,
  input  logic [255:0]  take_palette,
  input  logic [3:0]    take_subtile,
  input  logic [2047:0] take_list,
  input  logic [79:0]   take_row_starts,
  output logic          idle,

  // pixels of a raw subtile, read again from the slot
  output logic          raw_start,
  output logic [3:0]    raw_subtile,
  input  logic          raw_valid,
  input  logic [63:0]   raw_pixels,
  output logic          raw_pop,

  // stream to the framer
  output logic          hex_valid,
  input  logic          hex_ready,
  output logic [31:0]   hex_data,
  output logic [2:0]    hex_count,
  output logic          hex_last
);

  localparam logic [1:0] KIND_SOLID    = 2'd0;
  localparam logic [1:0] KIND_TWO      = 2'd1;
  localparam logic [1:0] KIND_COLOURED = 2'd2;
  localparam logic [1:0] KIND_RAW      = 2'd3;

  localparam logic [7:0] RAW                  = 8'h01;
  localparam logic [7:0] BACKGROUND_SPECIFIED = 8'h02;
  localparam logic [7:0] FOREGROUND_SPECIFIED = 8'h04;
  localparam logic [7:0] ANY_SUBRECTS         = 8'h08;
  localparam logic [7:0] SUBRECTS_COLOURED    = 8'h10;

  localparam logic [2:0] STATE_IDLE       = 3'd0;
  localparam logic [2:0] STATE_BACKGROUND = 3'd1;
  localparam logic [2:0] STATE_FOREGROUND = 3'd2;
  localparam logic [2:0] STATE_HEAD       = 3'd3;
  localparam logic [2:0] STATE_TAIL       = 3'd4;
  localparam logic [2:0] STATE_LIST       = 3'd5;
  localparam logic [2:0] STATE_RAW        = 3'd6;

  // ==========================================================================
  // Subtile held for emission
  // ==========================================================================

  logic [2:0]  state;
  logic [1:0]  kind;
  logic [7:0]  count;
  logic [3:0]  background_index;
  logic [3:0]  foreground_index;
  logic        first_subtile;
  logic        last_subtile;
  logic [15:0] list [128];
  logic [4:0]  row_starts [16];
  logic [15:0] palette [16];
  logic        list_shift;
  logic        out_free;

  assign idle     = state == STATE_IDLE;
  assign out_free = !hex_valid || hex_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      kind             <= take_kind;
      background_index <= take_background;
      foreground_index <= take_foreground;
      first_subtile    <= take_subtile == 4'd0;
      last_subtile     <= take_subtile == 4'd15;
      for (int e = 0; e < 16; e++) begin
        palette[e] <= take_palette[16*e +: 16];
        row_starts[e] <= take_row_starts[5*e +: 5];
      end
    end
  end

  // The list moves down as entries leave, so the next one is always entry 0
  always_ff @(posedge clk) begin
    if (take) begin
      for (int k = 0; k < 128; k++) begin
        list[k] <= take_list[16*k +: 16];
      end
    end else if (list_shift) begin
      for (int k = 0; k < 127; k++) begin
        list[k] <= list[k + 1];
      end
    end
  end

  // ==========================================================================
  // Colours, one palette lookup a cycle
  // ==========================================================================

  logic [3:0]  lookup_index;
  logic [15:0] lookup_colour;
  logic [15:0] background_colour;
  logic [15:0] foreground_colour;

  always_comb begin
    case (state)
      STATE_BACKGROUND: lookup_index = background_index;
      STATE_FOREGROUND: lookup_index = foreground_index;
      default:          lookup_index = list[0][15:12];
    endcase
  end

  assign lookup_colour = palette[lookup_index];

  always_ff @(posedge clk) begin
    if (state == STATE_BACKGROUND) begin
      background_colour <= lookup_colour;
    end
    if (state == STATE_FOREGROUND) begin
      foreground_colour <= lookup_colour;
    end
  end

  // ==========================================================================
  // Header
  // ==========================================================================

  logic [15:0] last_background;
  logic [15:0] last_foreground;
  logic        background_known;
  logic        foreground_known;
  logic        send_background;
  logic        send_foreground;
  logic [7:0]  flags;
  logic [47:0] header;
  logic [2:0]  header_length;
  logic [15:0] tail_bytes;
  logic [1:0]  tail_length;

  // Both colours are invalid at the start of a tile
  assign send_background = first_subtile || !background_known || background_colour != last_background;
  assign send_foreground = first_subtile || !foreground_known || foreground_colour != last_foreground;

  always_comb begin
    flags         = 8'd0;
    header        = 48'd0;
    header_length = 3'd1;
    case (kind)
      KIND_RAW: begin
        flags = RAW;
      end
      KIND_SOLID: begin
        if (send_background) begin
          flags         = BACKGROUND_SPECIFIED;
          header[23:8]  = background_colour;
          header_length = 3'd3;
        end
      end
      KIND_TWO: begin
        flags = ANY_SUBRECTS;
        if (send_background) begin
          flags = flags | BACKGROUND_SPECIFIED;
        end
        if (send_foreground) begin
          flags = flags | FOREGROUND_SPECIFIED;
        end
        case ({send_background, send_foreground})
          2'b11: begin
            header[47:8]  = {count, foreground_colour, background_colour};
            header_length = 3'd6;
          end
          2'b10: begin
            header[31:8]  = {count, background_colour};
            header_length = 3'd4;
          end
          2'b01: begin
            header[31:8]  = {count, foreground_colour};
            header_length = 3'd4;
          end
          default: begin
            header[15:8]  = count;
            header_length = 3'd2;
          end
        endcase
      end
      default: begin
        flags = ANY_SUBRECTS | SUBRECTS_COLOURED;
        if (send_background) begin
          flags         = flags | BACKGROUND_SPECIFIED;
          header[31:8]  = {count, background_colour};
          header_length = 3'd4;
        end else begin
          header[15:8]  = count;
          header_length = 3'd2;
        end
      end
    endcase
    header[7:0] = flags;
  end

  // Last colours for the next subtile, updated with the first header beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background_known <= 1'b0;
      foreground_known <= 1'b0;
    end else if (state == STATE_HEAD && out_free) begin
      background_known <= kind != KIND_RAW;
      foreground_known <= kind == KIND_TWO || (kind == KIND_SOLID && !first_subtile && foreground_known);
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_HEAD && out_free) begin
      last_background <= background_colour;
      if (kind == KIND_TWO) begin
        last_foreground <= foreground_colour;
      end
      tail_bytes  <= header[47:32];
      tail_length <= 2'(header_length - 3'd4);
    end
  end

  // ==========================================================================
  // Row of the next entry
  // ==========================================================================

  function automatic logic [15:0] first_set(input logic [15:0] mask);
    logic [15:0] first;
    logic        found;
    first = 16'd0;
    found = 1'b0;
    for (int r = 0; r < 16; r++) begin
      if (mask[r] && !found) begin
        first[r] = 1'b1;
        found = 1'b1;
      end
    end
    return first;
  endfunction

  logic [15:0] rows_pending;
  logic [15:0] row_now;
  logic [15:0] row_next;
  logic [3:0]  row_number;
  logic [4:0]  row_left;
  logic [4:0]  row_next_starts;
  logic [4:0]  row_now_starts;

  assign row_now  = first_set(rows_pending);
  assign row_next = first_set(rows_pending & ~row_now);

  always_comb begin
    row_number      = 4'd0;
    row_now_starts  = 5'd0;
    row_next_starts = 5'd0;
    for (int r = 0; r < 16; r++) begin
      if (row_now[r]) begin
        row_number     = row_number | 4'(r);
        row_now_starts = row_now_starts | row_starts[r];
      end
      if (row_next[r]) begin
        row_next_starts = row_next_starts | row_starts[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int r = 0; r < 16; r++) begin
        rows_pending[r] <= take_row_starts[5*r +: 5] != 5'd0;
      end
    end else if (state == STATE_BACKGROUND) begin
      row_left <= row_now_starts;
    end else if (list_shift) begin
      if (row_left == 5'd1) begin
        rows_pending <= rows_pending & ~row_now;
        row_left     <= row_next_starts;
      end else begin
        row_left <= row_left - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Beats
  // ==========================================================================

  logic [11:0] entry;
  logic [6:0]  groups_left;
  logic        raw_phase;
  logic        beat;
  logic [31:0] beat_data;
  logic [2:0]  beat_count;
  logic        beat_last;
  logic        entries_follow;

  assign entry          = list[0][11:0];
  assign entries_follow = kind == KIND_TWO || kind == KIND_COLOURED;

  always_comb begin
    beat       = 1'b0;
    beat_data  = 32'd0;
    beat_count = 3'd4;
    beat_last  = 1'b0;
    case (state)
      STATE_HEAD: begin
        beat       = 1'b1;
        beat_data  = header[31:0];
        beat_count = (header_length > 3'd4) ? 3'd4 : header_length;
        beat_last  = last_subtile && kind == KIND_SOLID;
      end
      STATE_TAIL: begin
        beat       = 1'b1;
        beat_data  = {16'd0, tail_bytes};
        beat_count = {1'b0, tail_length};
      end
      STATE_LIST: begin
        beat = 1'b1;
        if (kind == KIND_COLOURED) begin
          beat_data  = {entry[7:0], entry[11:8], row_number, lookup_colour};
          beat_count = 3'd4;
        end else begin
          beat_data  = {16'd0, entry[7:0], entry[11:8], row_number};
          beat_count = 3'd2;
        end
        beat_last = last_subtile && count == 8'd1;
      end
      STATE_RAW: begin
        beat       = raw_valid;
        beat_data  = raw_phase ? raw_pixels[63:32] : raw_pixels[31:0];
        beat_last  = last_subtile && raw_phase && groups_left == 7'd1;
      end
      default: begin
        beat = 1'b0;
      end
    endcase
  end

  assign raw_pop    = state == STATE_RAW && raw_valid && raw_phase && out_free;
  assign list_shift = state == STATE_LIST && out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      groups_left <= 7'd0;
      raw_phase   <= 1'b0;
      raw_start   <= 1'b0;
      raw_subtile <= 4'd0;
    end else begin
      raw_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state       <= STATE_BACKGROUND;
            groups_left <= 7'd64;
            raw_phase   <= 1'b0;
            raw_start   <= take_kind == KIND_RAW;
            raw_subtile <= take_subtile;
          end
        end
        STATE_BACKGROUND: begin
          state <= STATE_FOREGROUND;
        end
        STATE_FOREGROUND: begin
          state <= STATE_HEAD;
        end
        STATE_HEAD: begin
          if (out_free) begin
            if (header_length > 3'd4) begin
              state <= STATE_TAIL;
            end else if (kind == KIND_RAW) begin
              state <= STATE_RAW;
            end else if (entries_follow) begin
              state <= STATE_LIST;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_TAIL: begin
          if (out_free) begin
            state <= STATE_LIST;
          end
        end
        STATE_LIST: begin
          if (out_free) begin
            if (count == 8'd1) begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_RAW: begin
          if (raw_valid && out_free) begin
            raw_phase <= !raw_phase;
            if (raw_phase) begin
              groups_left <= groups_left - 7'd1;
              if (groups_left == 7'd1) begin
                state <= STATE_IDLE;
              end
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Entries left in the list
  always_ff @(posedge clk) begin
    if (take) begin
      count <= take_count;
    end else if (list_shift) begin
      count <= count - 8'd1;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hex_valid <= 1'b0;
      hex_count <= 3'd1;
      hex_last  <= 1'b0;
    end else if (out_free) begin
      hex_valid <= beat;
      hex_count <= beat_count;
      hex_last  <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && beat) begin
      hex_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || (!take || state == STATE_IDLE));
  end

endmodule
