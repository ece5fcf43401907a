// ============================================================================
// rfbe_vin.sv : video capture, tile framing and video FIFO
// ============================================================================

module rfbe_vin (
  // video port, vi_clk
  input  logic        vi_clk,
  input  logic        vi_rst_n,
  input  logic        pin_rst_n,
  input  logic        pin_clear_n,
  input  logic [15:0] vi_data,
  input  logic        vi_valid,
  input  logic        vi_first,
  output logic        vi_ready,

  // tile writer side, core_clk
  input  logic        clk,
  input  logic        rst_n,
  output logic        pixel_valid,
  output logic [15:0] pixel_data,
  output logic        pixel_first,
  input  logic        pixel_ready,
  output logic        tile_abort,
  output logic        frame_error
);

  localparam int          ADDR_BITS    = 5;
  localparam int          DEPTH        = 1 << ADDR_BITS;
  localparam logic [11:0] LAST_PIXEL   = 12'd4095;
  localparam logic [3:0]  ALLOWANCE    = 4'd8;

  // The source may still send at the edge that loads vi_ready low and at the eight edges after,
  // and one more pixel waits in the capture register, so ten entries are kept free.
  localparam logic [ADDR_BITS:0] READY_LIMIT = DEPTH[ADDR_BITS:0] - 6'd10;

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic [15:0] capture_data;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_ready_seen;

  always_ff @(posedge vi_clk) begin
    capture_data <= vi_data;
  end

  always_ff @(posedge vi_clk or negedge vi_rst_n) begin
    if (!vi_rst_n) begin
      capture_valid      <= 1'b0;
      capture_first      <= 1'b0;
      capture_ready_seen <= 1'b0;
    end else begin
      capture_valid      <= vi_valid;
      capture_first      <= vi_first;
      capture_ready_seen <= vi_ready;
    end
  end

  // ==========================================================================
  // Allowance after vi_ready falls
  // ==========================================================================

  // Edges seen with vi_ready low since it was last seen high
  logic [3:0] low_edges;
  logic       beyond_allowance;

  always_ff @(posedge vi_clk or negedge vi_rst_n) begin
    if (!vi_rst_n) begin
      low_edges <= 4'd0;
    end else if (capture_ready_seen) begin
      low_edges <= 4'd0;
    end else if (low_edges != ALLOWANCE + 4'd1) begin
      low_edges <= low_edges + 4'd1;
    end
  end

  assign beyond_allowance = !capture_ready_seen && (low_edges >= ALLOWANCE);

  // ==========================================================================
  // Tile framing
  // ==========================================================================

  logic        tile_open;
  logic        tile_bad;
  logic [11:0] pixel_count;
  logic        fifo_full;
  logic        drop_pixel;
  logic        stray_pixel;
  logic        early_first;
  logic        write_pixel;
  logic        error_event;
  logic        error_toggle;

  assign early_first = capture_valid && capture_first && tile_open;
  assign stray_pixel = capture_valid && !capture_first && !tile_open;
  assign drop_pixel  = capture_valid && (beyond_allowance || fifo_full) && !stray_pixel;
  assign write_pixel = capture_valid && !drop_pixel && !stray_pixel && (capture_first || !tile_bad);
  assign error_event = early_first || stray_pixel || drop_pixel;

  always_ff @(posedge vi_clk or negedge vi_rst_n) begin
    if (!vi_rst_n) begin
      tile_open   <= 1'b0;
      tile_bad    <= 1'b0;
      pixel_count <= 12'd0;
    end else if (capture_valid && capture_first) begin
      tile_open   <= 1'b1;
      tile_bad    <= drop_pixel;
      pixel_count <= 12'd1;
    end else if (capture_valid && tile_open) begin
      pixel_count <= pixel_count + 12'd1;
      if (drop_pixel) begin
        tile_bad <= 1'b1;
      end
      if (pixel_count == LAST_PIXEL) begin
        tile_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge vi_clk or negedge vi_rst_n) begin
    if (!vi_rst_n) begin
      error_toggle <= 1'b0;
    end else if (error_event) begin
      error_toggle <= ~error_toggle;
    end
  end

  // ==========================================================================
  // Flow control
  // ==========================================================================

  logic [ADDR_BITS:0] fifo_used;

  // Only rst_n clears vi_ready at once. A soft reset loads 0 through the data path at the edge after
  // which the video side's own clear lands, because a clear through the reset tree is not timed to the pad.
  always_ff @(posedge vi_clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      vi_ready <= 1'b0;
    end else if (!pin_clear_n) begin
      vi_ready <= 1'b0;
    end else begin
      vi_ready <= (fifo_used + {{ADDR_BITS{1'b0}}, write_pixel}) <= READY_LIMIT;
    end
  end

  // ==========================================================================
  // Video FIFO
  // ==========================================================================

  logic [16:0] read_entry;
  logic        read_empty;
  logic        read_take;

  rfbe_async_fifo #(
    .WIDTH     (17),
    .ADDR_BITS (ADDR_BITS)
  ) u_fifo (
    .write_clk    (vi_clk),
    .write_rst_n  (vi_rst_n),
    .write_enable (write_pixel),
    .write_data   ({capture_first, capture_data}),
    .write_full   (fifo_full),
    .write_used   (fifo_used),
    .read_clk     (clk),
    .read_rst_n   (rst_n),
    .read_enable  (read_take),
    .read_data    (read_entry),
    .read_empty   (read_empty)
  );

  // ==========================================================================
  // Pixel output
  // ==========================================================================

  assign read_take = !read_empty && (!pixel_valid || pixel_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else if (!pixel_valid || pixel_ready) begin
      pixel_valid <= !read_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      pixel_first <= read_entry[16];
      pixel_data  <= read_entry[15:0];
    end
  end

  // Abort is high through reset and one cycle after, so the tile writer drops its partial tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_abort <= 1'b1;
    end else begin
      tile_abort <= 1'b0;
    end
  end

  // ==========================================================================
  // Framing errors into core_clk
  // ==========================================================================

  logic error_toggle_synced;
  logic error_toggle_seen;

  rfbe_sync #(.WIDTH(1)) u_error_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_toggle),
    .q     (error_toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_toggle_seen <= 1'b0;
      frame_error       <= 1'b0;
    end else begin
      error_toggle_seen <= error_toggle_synced;
      frame_error       <= error_toggle_synced ^ error_toggle_seen;
    end
  end

endmodule
