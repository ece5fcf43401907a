// ============================================================================
// rfbe_hextile.sv : Hextile index map, merger and emitter
// ============================================================================

module rfbe_hextile (
  input  logic         clk,
  input  logic         rst_n,

  // colour indices of the subtile being analysed, in raster order
  input  logic         map_write,
  input  logic [15:0]  map_index,

  // hand-off of an analysed subtile
  input  logic         merge_take,
  output logic         merge_ready,
  input  logic [5:0]   take_colours,
  input  logic         take_overflow,
  input  logic [3:0]   take_background,
  input  logic [255:0] take_palette,
  input  logic [3:0]   take_subtile,

  // slot reads owed to raw subtiles
  output logic         raw_start,
  output logic [3:0]   raw_subtile,
  input  logic         raw_valid,
  input  logic [63:0]  raw_pixels,
  output logic         raw_pop,
  input  logic         tile_release,
  output logic         tile_settled,

  // stream to the framer
  output logic         hex_valid,
  input  logic         hex_ready,
  output logic [31:0]  hex_data,
  output logic [2:0]   hex_count,
  output logic         hex_last
);

  // ==========================================================================
  // Index map of the subtile under analysis
  // ==========================================================================

  // Shifted in a word at a time, so the word four writes back is the row above
  logic [15:0] fill_index [64];
  logic [3:0]  fill_above [64];

  always_ff @(posedge clk) begin
    if (map_write) begin
      fill_index[0] <= map_index;
      for (int j = 0; j < 4; j++) begin
        fill_above[0][j] <= map_index[4*j +: 4] == fill_index[3][4*j +: 4];
      end
      for (int g = 1; g < 64; g++) begin
        fill_index[g] <= fill_index[g - 1];
        fill_above[g] <= fill_above[g - 1];
      end
    end
  end

  // Row r, word w was written as group 4r + w and now sits at 63 - (4r + w)
  logic [1023:0] load_index;
  logic [255:0]  load_above;

  always_comb begin
    for (int g = 0; g < 64; g++) begin
      load_index[16*g +: 16] = fill_index[63 - g];
      load_above[4*g +: 4]   = fill_above[63 - g];
    end
  end

  // ==========================================================================
  // Merger and emitter
  // ==========================================================================

  logic          merge_idle;
  logic          merge_done;
  logic          merge_finish;
  logic          merge_cut;
  logic          hand;
  logic [1:0]    merge_kind;
  logic [7:0]    merge_count;
  logic [3:0]    merge_background;
  logic [3:0]    merge_foreground;
  logic [255:0]  merge_palette;
  logic [3:0]    merge_subtile;
  logic [2047:0] merge_list;
  logic [79:0]   merge_row_starts;
  logic          emit_idle;

  assign hand        = merge_done && emit_idle;
  assign merge_ready = merge_idle || hand;

  rfbe_hextile_merge u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (merge_take),
    .load_index      (load_index),
    .load_above      (load_above),
    .load_colours    (take_colours),
    .load_overflow   (take_overflow),
    .load_background (take_background),
    .load_palette    (take_palette),
    .load_subtile    (take_subtile),
    .idle            (merge_idle),
    .done            (merge_done),
    .finish          (merge_finish),
    .cut             (merge_cut),
    .hand            (hand),
    .kind            (merge_kind),
    .rect_count      (merge_count),
    .background      (merge_background),
    .foreground      (merge_foreground),
    .palette         (merge_palette),
    .subtile         (merge_subtile),
    .list            (merge_list),
    .row_starts      (merge_row_starts)
  );

  rfbe_hextile_emit u_emit (
    .clk             (clk),
    .rst_n           (rst_n),
    .take            (hand),
    .take_kind       (merge_kind),
    .take_count      (merge_count),
    .take_background (merge_background),
    .take_foreground (merge_foreground),
    .take_palette    (merge_palette),
    .take_subtile    (merge_subtile),
    .take_list       (merge_list),
    .take_row_starts (merge_row_starts),
    .idle            (emit_idle),
    .raw_start       (raw_start),
    .raw_subtile     (raw_subtile),
    .raw_valid       (raw_valid),
    .raw_pixels      (raw_pixels),
    .raw_pop         (raw_pop),
    .hex_valid       (hex_valid),
    .hex_ready       (hex_ready),
    .hex_data        (hex_data),
    .hex_count       (hex_count),
    .hex_last        (hex_last)
  );

  // ==========================================================================
  // Slot release
  // ==========================================================================

  // Raw subtiles of the held tile whose second read has not started
  logic [4:0] raw_owed;
  logic       last_decided;
  logic       owed_cut;
  logic       owed_take;
  logic       owed_down;
  logic [5:0] owed_total;
  logic [4:0] owed_next;

  // A list cut and a raw hand-off can land in the same cycle, so both are counted
  assign owed_cut   = merge_cut;
  assign owed_take  = merge_take && take_overflow;
  assign owed_down  = raw_start;
  assign owed_total = {1'b0, raw_owed} + {5'd0, owed_cut} + {5'd0, owed_take};
  assign owed_next  = owed_total[4:0] - {4'd0, owed_down};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_owed     <= 5'd0;
      last_decided <= 1'b0;
    end else begin
      raw_owed <= owed_next;
      if (tile_release) begin
        last_decided <= 1'b0;
      end else if (merge_finish && merge_subtile == 4'd15) begin
        last_decided <= 1'b1;
      end
    end
  end

  assign tile_settled = last_decided && raw_owed == 5'd0;

  // Owed count stays in range
  always_ff @(posedge clk) begin
    assert (!rst_n || (!(owed_down && owed_total == 6'd0)));
    assert (!rst_n || (owed_total <= 6'd31 + {5'd0, owed_down}));
  end

endmodule
