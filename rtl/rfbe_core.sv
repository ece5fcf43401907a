// ============================================================================
// rfbe_core.sv : core of the chip inside the pad ring
// ============================================================================

module rfbe_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vi_clk,
  input  logic [15:0] vi_data,
  input  logic        vi_valid,
  input  logic        vi_first,
  input  logic        so_clk,
  input  logic        so_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        vi_ready,
  output logic        so_clk_out,
  output logic [7:0]  so_data,
  output logic        so_valid,
  output logic        spi_miso,
  output logic        irq
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic vi_clock;
  logic so_clock;
  logic spi_clock;

  rfbe_clock_mux u_vi_clk_mux (
    .func_clk  (vi_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (vi_clock)
  );

  rfbe_clock_mux u_so_clk_mux (
    .func_clk  (so_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (so_clock)
  );

  rfbe_clock_mux u_spi_clk_mux (
    .func_clk  (spi_sclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (spi_clock)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic video_hold;
  logic pipe_hold;
  logic out_hold;

  logic core_rst_n;
  logic pipe_rst_n;
  logic video_rst_n;
  logic vi_rst_n;
  logic vi_early_rst_n;
  logic vi_pin_rst_n;
  logic vi_rst_seen_n;
  logic video_wait;
  logic out_rst_n;
  logic so_rst_n;
  logic so_early_rst_n;
  logic so_pin_rst_n;
  logic so_rst_seen_n;
  logic out_wait;

  rfbe_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .soft_rst    (1'b0),
    .test_mode   (test_mode),
    .rst_out_n   (core_rst_n),
    .rst_early_n ()
  );

  rfbe_reset_sync u_pipe_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .soft_rst    (pipe_hold),
    .test_mode   (test_mode),
    .rst_out_n   (pipe_rst_n),
    .rst_early_n ()
  );

  // The far side of each FIFO enters reset at an edge of its own clock and is released after the
  // core side, so neither side works alone. The core side is held past its hold until the far
  // side is seen in reset, because a far clock stopped through the hold leaves the far side as it was.
  assign video_wait = !video_rst_n && vi_rst_seen_n;
  assign out_wait   = !out_rst_n && so_rst_seen_n;

  rfbe_reset_sync u_video_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .soft_rst    (video_hold || video_wait),
    .test_mode   (test_mode),
    .rst_out_n   (video_rst_n),
    .rst_early_n ()
  );

  rfbe_reset_sync #(.SOFT_THROUGH_STAGES(1'b1)) u_vi_reset_sync (
    .clk         (vi_clock),
    .rst_n       (rst_n),
    .soft_rst    (~video_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (vi_rst_n),
    .rst_early_n (vi_early_rst_n)
  );

  rfbe_sync #(.WIDTH(1)) u_vi_reset_seen_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (vi_early_rst_n),
    .q     (vi_rst_seen_n)
  );

  rfbe_reset_sync u_out_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .soft_rst    (out_hold || out_wait),
    .test_mode   (test_mode),
    .rst_out_n   (out_rst_n),
    .rst_early_n ()
  );

  rfbe_reset_sync #(.SOFT_THROUGH_STAGES(1'b1)) u_so_reset_sync (
    .clk         (so_clock),
    .rst_n       (rst_n),
    .soft_rst    (~out_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (so_rst_n),
    .rst_early_n (so_early_rst_n)
  );

  rfbe_sync #(.WIDTH(1)) u_so_reset_seen_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (so_early_rst_n),
    .q     (so_rst_seen_n)
  );

  // Pin registers: only rst_n clears them at once
  rfbe_reset_sync u_vi_pin_reset_sync (
    .clk         (vi_clock),
    .rst_n       (rst_n),
    .soft_rst    (1'b0),
    .test_mode   (test_mode),
    .rst_out_n   (vi_pin_rst_n),
    .rst_early_n ()
  );

  rfbe_reset_sync u_so_pin_reset_sync (
    .clk         (so_clock),
    .rst_n       (rst_n),
    .soft_rst    (1'b0),
    .test_mode   (test_mode),
    .rst_out_n   (so_pin_rst_n),
    .rst_early_n ()
  );

  // ==========================================================================
  // Video in and tile slots
  // ==========================================================================

  logic        pixel_valid;
  logic [15:0] pixel_data;
  logic        pixel_first;
  logic        pixel_ready;
  logic        tile_abort;
  logic        frame_error;

  rfbe_vin u_vin (
    .vi_clk      (vi_clock),
    .vi_rst_n    (vi_rst_n),
    .pin_rst_n   (vi_pin_rst_n),
    .pin_clear_n (vi_early_rst_n),
    .vi_data     (vi_data),
    .vi_valid    (vi_valid),
    .vi_first    (vi_first),
    .vi_ready    (vi_ready),
    .clk         (clk),
    .rst_n       (video_rst_n),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .pixel_first (pixel_first),
    .pixel_ready (pixel_ready),
    .tile_abort  (tile_abort),
    .frame_error (frame_error)
  );

  logic         tile_valid;
  logic         tile_slot;
  logic         tile_release;
  logic         read_enable;
  logic         read_slot;
  logic [8:0]   read_address;
  logic [127:0] read_data;

  logic         bist_enable;
  logic         bist_access;
  logic         bist_write;
  logic [8:0]   bist_address;
  logic         bist_data;
  logic         bist_compare;
  logic [3:0]   bist_error;

  rfbe_tile_writer u_tile_writer (
    .clk          (clk),
    .rst_n        (pipe_rst_n),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .pixel_first  (pixel_first),
    .pixel_ready  (pixel_ready),
    .tile_abort   (tile_abort),
    .tile_valid   (tile_valid),
    .tile_slot    (tile_slot),
    .tile_release (tile_release),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_address (read_address),
    .read_data    (read_data),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_error   (bist_error)
  );

  // ==========================================================================
  // Encoders
  // ==========================================================================

  logic        encoding;
  logic [2:0]  depth;
  logic        restart;
  logic        frame_done;
  logic        encoder_busy;

  logic        hex_valid;
  logic        hex_ready;
  logic [31:0] hex_data;
  logic [2:0]  hex_count;
  logic        hex_last;

  logic        zrle_valid;
  logic        zrle_ready;
  logic [31:0] zrle_data;
  logic [2:0]  zrle_count;
  logic        zrle_last;
  logic [2:0]  zrle_depth;

  logic        zlib_valid;
  logic        zlib_ready;
  logic [31:0] zlib_data;
  logic [2:0]  zlib_count;
  logic        zlib_last;
  logic        zlib_new_stream;

  rfbe_encoder u_encoder (
    .clk          (clk),
    .rst_n        (pipe_rst_n),
    .encoding     (encoding),
    .depth        (depth),
    .tile_valid   (tile_valid),
    .tile_slot    (tile_slot),
    .tile_release (tile_release),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_address (read_address),
    .read_data    (read_data),
    .hex_valid    (hex_valid),
    .hex_ready    (hex_ready),
    .hex_data     (hex_data),
    .hex_count    (hex_count),
    .hex_last     (hex_last),
    .zrle_valid   (zrle_valid),
    .zrle_ready   (zrle_ready),
    .zrle_data    (zrle_data),
    .zrle_count   (zrle_count),
    .zrle_last    (zrle_last),
    .zrle_depth   (zrle_depth),
    .frame_done   (frame_done),
    .busy         (encoder_busy)
  );

  logic       bist_start;
  logic       deflate_bist_running;
  logic [3:0] deflate_bist_fail;
  logic [3:0] deflate_scan_out;

  // Scan ports are tied off, and the flow stitches the chains through the partition
  rfbe_deflate u_deflate (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pipe_rst_n     (pipe_rst_n),
    .in_valid       (zrle_valid),
    .in_ready       (zrle_ready),
    .in_data        (zrle_data),
    .in_count       (zrle_count),
    .in_last        (zrle_last),
    .out_valid      (zlib_valid),
    .out_ready      (zlib_ready),
    .out_data       (zlib_data),
    .out_count      (zlib_count),
    .out_last       (zlib_last),
    .out_new_stream (zlib_new_stream),
    .restart        (restart),
    .depth          (zrle_depth),
    .bist_start     (bist_start),
    .bist_running   (deflate_bist_running),
    .bist_fail      (deflate_bist_fail),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (deflate_scan_out)
  );

  // ==========================================================================
  // Frames and stream out
  // ==========================================================================

  logic        fifo_write;
  logic [31:0] fifo_data;
  logic [1:0]  fifo_count;
  logic        fifo_full;

  rfbe_framer u_framer (
    .clk             (clk),
    .rst_n           (pipe_rst_n),
    .hex_valid       (hex_valid),
    .hex_ready       (hex_ready),
    .hex_data        (hex_data),
    .hex_count       (hex_count),
    .hex_last        (hex_last),
    .zlib_valid      (zlib_valid),
    .zlib_ready      (zlib_ready),
    .zlib_data       (zlib_data),
    .zlib_count      (zlib_count),
    .zlib_last       (zlib_last),
    .zlib_new_stream (zlib_new_stream),
    .frame_done      (frame_done),
    .out_reset       (out_hold),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_data),
    .fifo_count      (fifo_count),
    .fifo_full       (fifo_full)
  );

  logic [7:0] stream_data;

  rfbe_sout u_sout (
    .clk         (clk),
    .rst_n       (out_rst_n),
    .fifo_write  (fifo_write),
    .fifo_data   (fifo_data),
    .fifo_count  (fifo_count),
    .fifo_full   (fifo_full),
    .so_clk      (so_clock),
    .so_rst_n    (so_rst_n),
    .pin_rst_n   (so_pin_rst_n),
    .pin_clear_n (so_early_rst_n),
    .so_ready    (so_ready),
    .so_clk_out  (so_clk_out),
    .so_data     (stream_data),
    .so_valid    (so_valid)
  );

  // Scan chain k leaves on so_data[k], and the flow connects the chain ends tied low here
  rfbe_test_mux u_scan_out_mux0 (
    .func_data (stream_data[0]),
    .test_data (1'b0),
    .test_mode (test_mode),
    .data_out  (so_data[0])
  );

  rfbe_test_mux u_scan_out_mux1 (
    .func_data (stream_data[1]),
    .test_data (1'b0),
    .test_mode (test_mode),
    .data_out  (so_data[1])
  );

  rfbe_test_mux u_scan_out_mux2 (
    .func_data (stream_data[2]),
    .test_data (1'b0),
    .test_mode (test_mode),
    .data_out  (so_data[2])
  );

  rfbe_test_mux u_scan_out_mux3 (
    .func_data (stream_data[3]),
    .test_data (1'b0),
    .test_mode (test_mode),
    .data_out  (so_data[3])
  );

  assign so_data[7:4] = stream_data[7:4];

  // ==========================================================================
  // SPI, registers and BIST
  // ==========================================================================

  logic        access_write;
  logic [6:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  // The SPI domain has no running clock to release a synchronized reset, so it takes rst_n itself
  rfbe_spi u_spi (
    .spi_sclk          (spi_clock),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .spi_rst_n         (rst_n),
    .test_mode         (test_mode),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  logic       core_bist_running;
  logic [3:0] core_bist_fail;

  rfbe_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_read_data     (access_read_data),
    .encoding             (encoding),
    .depth                (depth),
    .restart              (restart),
    .video_hold           (video_hold),
    .pipe_hold            (pipe_hold),
    .out_hold             (out_hold),
    .bist_start           (bist_start),
    .core_bist_running    (core_bist_running),
    .core_bist_fail       (core_bist_fail),
    .deflate_bist_running (deflate_bist_running),
    .deflate_bist_fail    (deflate_bist_fail),
    .encoder_busy         (encoder_busy),
    .tile_release         (tile_release),
    .fifo_full            (fifo_full),
    .frame_error          (frame_error),
    .irq                  (irq)
  );

  rfbe_bist #(.MACROS(4)) u_bist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .running      (core_bist_running),
    .fail         (core_bist_fail),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_error   (bist_error)
  );

endmodule
