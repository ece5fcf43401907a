// ============================================================================
// rfbe_hextile_merge.sv : greedy subrectangle merger, one a cycle
// ============================================================================

module rfbe_hextile_merge (
  input  logic          clk,
  input  logic          rst_n,

  // subtile from the colour analysis
  input  logic          load,
  input  logic [1023:0] load_index,
  input  logic [255:0]  load_above,
  input  logic [5:0]    load_colours,
  input  logic          load_overflow,
  input  logic [3:0]    load_background,
  input  logic [255:0]  load_palette,
  input  logic [3:0]    load_subtile,

  // result, held until the emitter takes it
  output logic          idle,
  output logic          done,
  output logic          finish,
  output logic          cut,
  input  logic          hand,
  output logic [1:0]    kind,
  output logic [7:0]    rect_count,
  output logic [3:0]    background,
  output logic [3:0]    foreground,
  output logic [255:0]  palette,
  output logic [3:0]    subtile,
  output logic [2047:0] list,
  output logic [79:0]   row_starts
);

  localparam logic [1:0] KIND_SOLID    = 2'd0;
  localparam logic [1:0] KIND_TWO      = 2'd1;
  localparam logic [1:0] KIND_COLOURED = 2'd2;
  localparam logic [1:0] KIND_RAW      = 2'd3;

  // result[i] is set when some k <= i has generate_in[k] and propagate_in[m] for k < m <= i
  function automatic logic [15:0] segment_scan(input logic [15:0] generate_in,
                                               input logic [15:0] propagate_in);
    logic [15:0] reach;
    logic [15:0] link;
    logic [15:0] reach_next;
    logic [15:0] link_next;
    reach = generate_in;
    link  = propagate_in;
    for (int level = 0; level < 4; level++) begin
      reach_next = reach;
      link_next  = link;
      for (int i = (1 << level); i < 16; i++) begin
        reach_next[i] = reach[i] | (link[i] & reach[i - (1 << level)]);
        link_next[i]  = link[i] & link[i - (1 << level)];
      end
      reach = reach_next;
      link  = link_next;
    end
    return reach;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] value;
    value = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (one_hot[i]) begin
        value = value | 4'(i);
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Map, rows relative to the current row
  // ==========================================================================

  logic [3:0]  map_index [16][16];
  logic [15:0] map_above [16];
  logic [15:0] covered [16];

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_RUN  = 2'd1;
  localparam logic [1:0] STATE_DONE = 2'd2;

  logic [1:0]  state;
  logic [3:0]  row;
  logic [15:0] issued;
  logic        advance;
  logic        pending;
  logic [15:0] pending_pick;

  // ==========================================================================
  // Issue: the next start in the current row
  // ==========================================================================

  logic [15:0] differs;
  logic [15:0] joined;
  logic [15:0] open;
  logic [15:0] open_reach;
  logic [15:0] starts;
  logic [15:0] remaining;
  logic [15:0] seen;
  logic [15:0] earlier;
  logic [15:0] pick;
  logic        any;
  logic        more;
  logic        issue;
  logic        coloured;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      differs[i] = map_index[0][i] != background;
    end
    joined[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      joined[i] = map_index[0][i] == map_index[0][i - 1];
    end
  end

  // A rectangle covers no pixel of its own row beyond its run, so the starts of a
  // row follow from the cover at its first cycle. The cover of a rectangle lands a
  // cycle after its issue, and the advance cycle lets the last one land before the
  // next row is read.
  assign open       = differs & ~covered[0];
  assign open_reach = segment_scan(open, joined);
  assign starts     = open & ~(joined & (open_reach << 1));  // first open pixel of each run
  assign remaining  = starts & ~issued;
  assign seen       = segment_scan(remaining, 16'hFFFF);
  assign earlier    = seen << 1;
  assign pick       = remaining & ~earlier;
  assign any        = |remaining;
  assign more       = |(remaining & earlier);
  assign coloured   = kind == KIND_COLOURED;
  assign issue      = state == STATE_RUN && !advance && any;

  // ==========================================================================
  // Finish: width, height and cover of the last start
  // ==========================================================================

  logic [15:0] span;
  logic [15:0] span_end;
  logic [15:0] fails;
  logic [15:0] rows_in;
  logic [3:0]  start_x;
  logic [3:0]  end_x;
  logic [3:0]  height_less;
  logic [3:0]  start_colour;
  logic [15:0] entry;

  assign span     = segment_scan(pending_pick, joined);
  assign span_end = span & ~{1'b0, span[15:1]};

  // Rows below join while every pixel under the span keeps the colour
  always_comb begin
    fails[0] = 1'b0;
    for (int r = 1; r < 16; r++) begin
      fails[r] = |(span & ~map_above[r]);
    end
  end

  assign rows_in = ~segment_scan(fails, 16'hFFFF);

  always_comb begin
    height_less = 4'd0;
    for (int r = 1; r < 16; r++) begin
      if (rows_in[r]) begin
        height_less = 4'(r);
      end
    end
    start_colour = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (pending_pick[i]) begin
        start_colour = start_colour | map_index[0][i];
      end
    end
  end

  assign start_x = encode(pending_pick);
  assign end_x   = encode(span_end);
  assign entry   = {start_colour, start_x, end_x - start_x, height_less};

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      row        <= 4'd0;
      issued     <= 16'd0;
      advance    <= 1'b0;
      pending    <= 1'b0;
      rect_count <= 8'd0;
      kind       <= KIND_SOLID;
      finish     <= 1'b0;
      cut        <= 1'b0;
    end else begin
      finish <= 1'b0;
      cut    <= 1'b0;
      if (load) begin
        row        <= 4'd0;
        issued     <= 16'd0;
        advance    <= 1'b0;
        pending    <= 1'b0;
        rect_count <= 8'd0;
        if (load_overflow) begin
          kind   <= KIND_RAW;
          state  <= STATE_DONE;
          finish <= 1'b1;
        end else if (load_colours == 6'd1) begin
          kind   <= KIND_SOLID;
          state  <= STATE_DONE;
          finish <= 1'b1;
        end else begin
          kind  <= (load_colours == 6'd2) ? KIND_TWO : KIND_COLOURED;
          state <= STATE_RUN;
        end
      end else if (state == STATE_RUN) begin
        pending <= issue;
        if (advance) begin
          row     <= row + 4'd1;
          issued  <= 16'd0;
          advance <= 1'b0;
          if (row == 4'd15) begin
            state  <= STATE_DONE;
            finish <= 1'b1;
          end
        end else if (issue) begin
          issued     <= issued | pick;
          rect_count <= rect_count + 8'd1;
          advance    <= !more;
          // A coloured list that reaches 128 goes raw
          if (coloured && rect_count == 8'd127) begin
            kind   <= KIND_RAW;
            state  <= STATE_DONE;
            finish <= 1'b1;
            cut    <= 1'b1;
          end
        end else begin
          advance <= 1'b1;
        end
      end else if (state == STATE_DONE && hand) begin
        state <= STATE_IDLE;
      end
    end
  end

  assign idle = state == STATE_IDLE;
  assign done = state == STATE_DONE;

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_pick <= pick;
    end
  end

  // ==========================================================================
  // Map and cover, shifted up a row at each advance
  // ==========================================================================

  logic shift;

  assign shift = state == STATE_RUN && advance;

  always_ff @(posedge clk) begin
    if (load) begin
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++) begin
          map_index[r][c] <= load_index[4*(16*r + c) +: 4];
        end
        map_above[r] <= load_above[16*r +: 16];
      end
    end else if (shift) begin
      for (int r = 0; r < 15; r++) begin
        for (int c = 0; c < 16; c++) begin
          map_index[r][c] <= map_index[r + 1][c];
        end
        map_above[r] <= map_above[r + 1];
      end
      map_above[15] <= 16'd0;
    end
  end

  logic [15:0] covered_next [16];

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      covered_next[r] = (pending && rows_in[r]) ? (covered[r] | span) : covered[r];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int r = 0; r < 16; r++) begin
        covered[r] <= 16'd0;
      end
    end else if (shift) begin
      for (int r = 0; r < 15; r++) begin
        covered[r] <= covered_next[r + 1];
      end
      covered[15] <= 16'd0;
    end else if (state == STATE_RUN) begin
      for (int r = 0; r < 16; r++) begin
        covered[r] <= covered_next[r];
      end
    end
  end

  // ==========================================================================
  // List, in the order of the merge
  // ==========================================================================

  // Rows follow from the starts counted in each row, so entries hold no row
  logic [15:0] entries [128];
  logic [6:0]  pending_slot;
  logic [4:0]  row_count [16];
  logic [4:0]  row_issued;

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_slot <= rect_count[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_RUN && pending) begin
      entries[pending_slot] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (load || shift) begin
      row_issued <= 5'd0;
    end else if (issue) begin
      row_issued <= row_issued + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int r = 0; r < 15; r++) begin
        row_count[r] <= row_count[r + 1];
      end
      row_count[15] <= row_issued;
    end
  end

  always_comb begin
    for (int k = 0; k < 128; k++) begin
      list[16*k +: 16] = entries[k];
    end
    for (int r = 0; r < 16; r++) begin
      row_starts[5*r +: 5] = row_count[r];
    end
  end

  // ==========================================================================
  // Subtile figures
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (load) begin
      background <= load_background;
      foreground <= (load_background == 4'd0) ? 4'd1 : 4'd0;
      palette    <= load_palette;
      subtile    <= load_subtile;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // A two-colour list stops at 128 by the background majority, a coloured one is cut there
  always_ff @(posedge clk) begin
    assert (!rst_n || (!(issue && rect_count == 8'd128)));
  end

endmodule
