// ============================================================================
// rfbe_encoder.sv : slot reader, colour analyzer and both encoders
// ============================================================================

module rfbe_encoder #(
  parameter int PALETTE_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         encoding,
  input  logic [2:0]   depth,

  // tile hand-off
  input  logic         tile_valid,
  input  logic         tile_slot,
  output logic         tile_release,

  // slot read port
  output logic         read_enable,
  output logic         read_slot,
  output logic [8:0]   read_address,
  input  logic [127:0] read_data,

  // Hextile stream to the framer
  output logic         hex_valid,
  input  logic         hex_ready,
  output logic [31:0]  hex_data,
  output logic [2:0]   hex_count,
  output logic         hex_last,

  // ZRLE stream to the deflate
  output logic         zrle_valid,
  input  logic         zrle_ready,
  output logic [31:0]  zrle_data,
  output logic [2:0]   zrle_count,
  output logic         zrle_last,
  output logic [2:0]   zrle_depth,

  input  logic         frame_done,
  output logic         busy
);

  localparam int P          = PALETTE_ENTRIES;
  localparam int FIFO_DEPTH = 6;

  // ==========================================================================
  // Tile control
  // ==========================================================================

  logic       held;
  logic       tile_zrle;
  logic [2:0] tile_depth;
  logic [3:0] open_tiles;
  logic       take;
  logic       release_now;
  logic       release_pulse;

  // A tile in the other encoding waits until the framer has the last one
  assign take = !held && tile_valid && (encoding == tile_zrle || open_tiles == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held          <= 1'b0;
      read_slot     <= 1'b0;
      tile_zrle     <= 1'b0;
      tile_depth    <= 3'd0;
      open_tiles    <= 4'd0;
      release_pulse <= 1'b0;
    end else begin
      release_pulse <= release_now;
      if (take) begin
        held       <= 1'b1;
        read_slot  <= tile_slot;
        tile_zrle  <= encoding;
        tile_depth <= depth;
      end else if (release_pulse) begin
        held <= 1'b0;
      end
      if (take && !(frame_done && open_tiles != 4'd0)) begin
        open_tiles <= open_tiles + 4'd1;
      end else if (!take && frame_done && open_tiles != 4'd0) begin
        open_tiles <= open_tiles - 4'd1;
      end
    end
  end

  assign tile_release = release_pulse;
  assign busy         = held;

  // ==========================================================================
  // Readers
  // ==========================================================================

  // Analyzer reader, a subtile or the whole ZRLE tile of the held slot in raster order
  logic       analyze_active;
  logic [3:0] analyze_subtile;
  logic [9:0] analyze_group;
  logic       analyze_first_pending;
  logic       analyze_handoff;
  logic       analyze_complete;
  logic       analyze_last;
  logic       analyze_stop;
  logic [5:0] analyze_row;
  logic [3:0] analyze_word;

  // Emitter reader, a raw subtile or the whole ZRLE tile read again
  logic       emit_active;
  logic [3:0] emit_subtile;
  logic [9:0] emit_group;
  logic       emit_last;
  logic [5:0] emit_row;
  logic [3:0] emit_word;

  logic       emit_issue;
  logic       analyze_issue;
  logic       analyze_token;
  logic [2:0] fifo_count;
  logic [2:0] inflight;
  logic       credit;

  logic       palette_overflow;
  logic       background_valid;
  logic       op_valid;
  logic       op_group;
  logic       op_emitter;
  logic       op_zrle;
  logic       op_first;
  logic       op_last;
  logic       merge_ready;
  logic       merge_take;
  logic       raw_start;
  logic [3:0] raw_subtile;
  logic       zrle_read_start;
  logic       zrle_read_skip;

  always_comb begin
    if (tile_zrle) begin
      analyze_row  = analyze_group[9:4];
      analyze_word = analyze_group[3:0];
      analyze_last = analyze_group == 10'd1023;
    end else begin
      analyze_row  = {analyze_subtile[3:2], analyze_group[5:2]};
      analyze_word = {analyze_subtile[1:0], analyze_group[1:0]};
      analyze_last = analyze_group[5:0] == 6'd63;
    end
    if (tile_zrle) begin
      emit_row  = emit_group[9:4];
      emit_word = emit_group[3:0];
      emit_last = emit_group == 10'd1023;
    end else begin
      emit_row  = {emit_subtile[3:2], emit_group[5:2]};
      emit_word = {emit_subtile[1:0], emit_group[1:0]};
      emit_last = emit_group[5:0] == 6'd63;
    end
  end

  // A subtile past the palette limit is raw, so its analysis stops early
  assign analyze_stop  = analyze_active && !tile_zrle && palette_overflow && !analyze_first_pending;
  assign credit        = {1'b0, fifo_count} + {1'b0, inflight} < 4'(FIFO_DEPTH);
  assign emit_issue    = emit_active && credit;
  assign analyze_issue = analyze_active && !analyze_stop && !emit_issue;
  assign analyze_token = analyze_stop && !emit_issue;

  assign read_enable  = emit_issue || analyze_issue;
  assign read_address = emit_issue ? {emit_row[5:1], emit_word} : {analyze_row[5:1], analyze_word};

  assign merge_take = analyze_handoff && background_valid && merge_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analyze_active        <= 1'b0;
      analyze_subtile       <= 4'd0;
      analyze_group         <= 10'd0;
      analyze_first_pending <= 1'b0;
      analyze_handoff       <= 1'b0;
      analyze_complete      <= 1'b0;
    end else begin
      if (take) begin
        analyze_active   <= 1'b1;
        analyze_subtile  <= 4'd0;
        analyze_group    <= 10'd0;
        analyze_complete <= 1'b0;
      end else if (merge_take) begin
        analyze_handoff <= 1'b0;
        if (analyze_subtile == 4'd15) begin
          analyze_complete <= 1'b1;
        end else begin
          analyze_active  <= 1'b1;
          analyze_subtile <= analyze_subtile + 4'd1;
          analyze_group   <= 10'd0;
        end
      end else if (analyze_issue) begin
        analyze_group <= analyze_group + 10'd1;
        if (analyze_last) begin
          analyze_active  <= 1'b0;
          analyze_handoff <= !tile_zrle;
        end
      end else if (analyze_token) begin
        analyze_active  <= 1'b0;
        analyze_handoff <= 1'b1;
      end
      // The overflow flag belongs to the last region until the first operation of this one
      if (take || (merge_take && analyze_subtile != 4'd15)) begin
        analyze_first_pending <= 1'b1;
      end else if (op_valid && op_first) begin
        analyze_first_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active  <= 1'b0;
      emit_subtile <= 4'd0;
      emit_group   <= 10'd0;
    end else begin
      if (raw_start) begin
        emit_active  <= 1'b1;
          emit_subtile <= raw_subtile;
        emit_group   <= 10'd0;
      end else if (zrle_read_start) begin
        emit_active  <= 1'b1;
        emit_subtile <= 4'd0;
        emit_group   <= 10'd0;
      end else if (emit_issue) begin
        emit_group <= emit_group + 10'd1;
        if (emit_last) begin
          emit_active <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // What each read is for, carried alongside it through the macro's two cycles
  typedef struct packed {
    logic valid;
    logic group;
    logic emitter;
    logic zrle;
    logic odd;
    logic first;
    logic last;
  } read_tag_t;

  read_tag_t   issue_tag;
  read_tag_t   stage1;
  read_tag_t   stage2;
  logic [63:0] op_pixels;

  always_comb begin
    issue_tag.valid   = read_enable || analyze_token;
    issue_tag.group   = read_enable;
    issue_tag.emitter = emit_issue;
    issue_tag.zrle    = tile_zrle;
    issue_tag.odd     = emit_issue ? emit_row[0] : analyze_row[0];
    issue_tag.first   = analyze_issue && analyze_group == 10'd0;
    issue_tag.last    = (analyze_issue && analyze_last) || analyze_token;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1     <= '0;
      stage2     <= '0;
      op_valid   <= 1'b0;
      op_group   <= 1'b0;
      op_emitter <= 1'b0;
      op_zrle    <= 1'b0;
      op_first   <= 1'b0;
      op_last    <= 1'b0;
    end else begin
      stage1     <= issue_tag;
      stage2     <= stage1;
      op_valid   <= stage2.valid;
      op_group   <= stage2.group;
      op_emitter <= stage2.emitter;
      op_zrle    <= stage2.zrle;
      op_first   <= stage2.first;
      op_last    <= stage2.last;
    end
  end

  // Only the addressed row's word is kept
  always_ff @(posedge clk) begin
    if (stage2.valid && stage2.group) begin
      op_pixels <= stage2.odd ? read_data[127:64] : read_data[63:0];
    end
  end

  // ==========================================================================
  // Colour analyzer
  // ==========================================================================

  logic                 out_valid;
  logic                 out_group;
  logic                 out_first;
  logic                 out_last;
  logic [19:0]          out_index;
  logic [63:0]          out_pixels;
  logic                 out_emitter;
  logic                 out_zrle;
  logic [5:0]           palette_count;
  logic [P*16-1:0]      palette;
  logic [3:0]           background;

  rfbe_color #(
    .PALETTE_ENTRIES (P)
  ) u_color (
    .clk              (clk),
    .rst_n            (rst_n),
    .op_valid         (op_valid),
    .op_group         (op_group),
    .op_insert        (!op_emitter),
    .op_first         (op_first && !op_emitter),
    .op_last          (op_last && !op_emitter),
    .op_subtile       (!op_zrle),
    .op_pixels        (op_pixels),
    .out_valid        (out_valid),
    .out_group        (out_group),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_index        (out_index),
    .out_pixels       (out_pixels),
    .palette_count    (palette_count),
    .palette_overflow (palette_overflow),
    .palette          (palette),
    .background_valid (background_valid),
    .background       (background)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_emitter <= 1'b0;
      out_zrle    <= 1'b0;
    end else begin
      out_emitter <= op_emitter;
      out_zrle    <= op_zrle;
    end
  end

  // ==========================================================================
  // Group FIFO for the emitters
  // ==========================================================================

  // The head group sits in its own register, so that the emitters start from a flop
  localparam int STORE_DEPTH = FIFO_DEPTH - 1;

  logic [63:0] store_pixels [STORE_DEPTH];
  logic [19:0] store_index [STORE_DEPTH];
  logic [2:0]  store_write;
  logic [2:0]  store_read;
  logic [2:0]  store_count;
  logic        head_valid;
  logic [63:0] head_pixels;
  logic [19:0] head_index;
  logic        head_free;
  logic        head_from_store;
  logic        head_from_push;
  logic        fifo_push;
  logic        fifo_pop;
  logic        raw_pop;
  logic        zrle_pop;

  assign fifo_push       = out_valid && out_group && out_emitter;
  assign fifo_pop        = raw_pop || zrle_pop;
  assign fifo_count      = store_count + {2'b00, head_valid};
  assign head_free       = !head_valid || fifo_pop;
  assign head_from_store = head_free && store_count != 3'd0;
  assign head_from_push  = head_free && store_count == 3'd0 && fifo_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 3'd0;
      store_read  <= 3'd0;
      store_count <= 3'd0;
      head_valid  <= 1'b0;
      inflight    <= 3'd0;
    end else begin
      if (fifo_push && !head_from_push) begin
        store_write <= (store_write == 3'(STORE_DEPTH - 1)) ? 3'd0 : store_write + 3'd1;
      end
      if (head_from_store) begin
        store_read <= (store_read == 3'(STORE_DEPTH - 1)) ? 3'd0 : store_read + 3'd1;
      end
      if (fifo_push && !head_from_push && !head_from_store) begin
        store_count <= store_count + 3'd1;
      end else if (head_from_store && !(fifo_push && !head_from_push)) begin
        store_count <= store_count - 3'd1;
      end
      if (head_from_store || head_from_push) begin
        head_valid <= 1'b1;
      end else if (fifo_pop) begin
        head_valid <= 1'b0;
      end
      if (emit_issue && !fifo_push) begin
        inflight <= inflight + 3'd1;
      end else if (fifo_push && !emit_issue) begin
        inflight <= inflight - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push && !head_from_push) begin
      store_pixels[store_write] <= out_pixels;
      store_index[store_write]  <= out_index;
    end
    if (head_from_store) begin
      head_pixels <= store_pixels[store_read];
      head_index  <= store_index[store_read];
    end else if (head_from_push) begin
      head_pixels <= out_pixels;
      head_index  <= out_index;
    end
  end

  // ==========================================================================
  // Hextile
  // ==========================================================================

  logic [255:0] subtile_palette;
  logic         tile_settled;

  // A subtile has at most 16 colours, so the map indexes only the first 16 entries
  localparam int SUBTILE_ENTRIES = (P < 16) ? P : 16;

  always_comb begin
    subtile_palette = '0;
    for (int e = 0; e < SUBTILE_ENTRIES; e++) begin
      subtile_palette[16*e +: 16] = palette[16*e +: 16];
    end
  end

  rfbe_hextile u_hextile (
    .clk             (clk),
    .rst_n           (rst_n),
    .map_write       (out_valid && out_group && !out_emitter && !out_zrle),
    .map_index       ({out_index[18:15], out_index[13:10], out_index[8:5], out_index[3:0]}),
    .merge_take      (merge_take),
    .merge_ready     (merge_ready),
    .take_colours    (palette_count),
    .take_overflow   (palette_overflow),
    .take_background (background),
    .take_palette    (subtile_palette),
    .take_subtile    (analyze_subtile),
    .raw_start       (raw_start),
    .raw_subtile     (raw_subtile),
    .raw_valid       (head_valid),
    .raw_pixels      (head_pixels),
    .raw_pop         (raw_pop),
    .tile_release    (release_pulse),
    .tile_settled    (tile_settled),
    .hex_valid       (hex_valid),
    .hex_ready       (hex_ready),
    .hex_data        (hex_data),
    .hex_count       (hex_count),
    .hex_last        (hex_last)
  );

  // ==========================================================================
  // ZRLE
  // ==========================================================================

  logic zrle_decided;

  rfbe_zrle #(
    .PALETTE_ENTRIES (P)
  ) u_zrle (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_valid       (out_valid && !out_emitter && out_zrle),
    .scan_group       (out_group),
    .scan_first       (out_first),
    .scan_last        (out_last),
    .scan_pixels      (out_pixels),
    .palette_count    (palette_count),
    .palette_overflow (palette_overflow),
    .palette          (palette),
    .tile_depth       (tile_depth),
    .read_start       (zrle_read_start),
    .read_skip        (zrle_read_skip),
    .group_valid      (head_valid),
    .group_pixels     (head_pixels),
    .group_index      (head_index),
    .group_pop        (zrle_pop),
    .zrle_valid       (zrle_valid),
    .zrle_ready       (zrle_ready),
    .zrle_data        (zrle_data),
    .zrle_count       (zrle_count),
    .zrle_last        (zrle_last),
    .zrle_depth       (zrle_depth)
  );

  // ==========================================================================
  // Slot release
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zrle_decided <= 1'b0;
    end else if (take) begin
      zrle_decided <= 1'b0;
    end else if (zrle_read_start || zrle_read_skip) begin
      zrle_decided <= 1'b1;
    end
  end

  // Every read of the tile has been issued and its data has landed
  always_comb begin
    release_now = 1'b0;
    if (held && !release_pulse && !emit_active && inflight == 3'd0) begin
      if (tile_zrle) begin
        release_now = zrle_decided;
      end else begin
        release_now = analyze_complete && tile_settled;
      end
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Registers are unknown until the reset has acted
  always_ff @(posedge clk) begin
    assert (!rst_n || (!read_enable || held));
    assert (!rst_n || (!fifo_pop || head_valid));
    assert (!rst_n || (!(fifo_push && !head_from_push && !head_from_store && store_count == 3'(STORE_DEPTH))));
    assert (!rst_n || (!(emit_issue && inflight == 3'd7)));
  end

endmodule
