// ============================================================================
// core_tb.sv : plumbing of rfbe_core around stand-in encoders
// ============================================================================

`timescale 1ns / 1ps

// Runs with stand-ins for rfbe_encoder (raw pixels, two bytes each, in raster order) and
// rfbe_deflate (pass-through with the new-stream flag), so every payload is the tile's pixels.

module core_tb;

  localparam real SPI_HALF = 20.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        vi_clk = 1'b0;
  logic [15:0] vi_data = 16'd0;
  logic        vi_valid = 1'b0;
  logic        vi_first = 1'b0;
  logic        so_clk = 1'b0;
  logic        so_ready = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        vi_ready;
  logic        so_clk_out;
  logic [7:0]  so_data;
  logic        so_valid;
  logic        spi_miso;
  logic        irq;

  int errors = 0;

  initial begin
    #1.3;
    forever #4.235 clk = ~clk;
  end

  initial begin
    #2.9;
    forever #5.0 vi_clk = ~vi_clk;
  end

  initial begin
    #0.7;
    forever #5.0 so_clk = ~so_clk;
  end

  rfbe_core u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .vi_clk     (vi_clk),
    .vi_data    (vi_data),
    .vi_valid   (vi_valid),
    .vi_first   (vi_first),
    .so_clk     (so_clk),
    .so_ready   (so_ready),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .vi_ready   (vi_ready),
    .so_clk_out (so_clk_out),
    .so_data    (so_data),
    .so_valid   (so_valid),
    .spi_miso   (spi_miso),
    .irq        (irq)
  );

  // ==========================================================================
  // SPI
  // ==========================================================================

  task automatic transfer(input int bits, input logic [63:0] out_bits, output logic [63:0] in_bits);
    in_bits = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = out_bits[63 - i];
      #SPI_HALF;
      in_bits = {in_bits[62:0], spi_miso};
      spi_sclk = 1'b1;
      #SPI_HALF;
      spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    logic [63:0] unused;
    transfer(40, {1'b0, address, value, 24'd0}, unused);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    logic [63:0] got;
    transfer(48, {1'b1, address, 8'd0, 32'd0, 16'd0}, got);
    value = got[31:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      $display("ERROR: %s: register %h read %h, expected %h", what, address, value, expected);
      errors++;
    end else begin
      $display("ok   %s: %h = %h", what, address, value);
    end
  endtask

  // ==========================================================================
  // Video source
  // ==========================================================================

  logic [15:0] tiles [16][4096];
  int   tiles_to_send = 0;
  int   tile_sent = 0;
  int   pixel = 0;
  int   low_seen = 0;
  int   pixels_while_not_ready = 0;

  initial begin
    for (int t = 0; t < 16; t++) begin
      for (int p = 0; p < 4096; p++) begin
        tiles[t][p] = 16'($urandom);
      end
    end
  end

  always @(posedge vi_clk) begin
    logic seen;
    seen = vi_ready;
    low_seen = seen ? 0 : low_seen + 1;
    #1;
    vi_valid = 1'b0;
    vi_first = 1'b0;
    if (tile_sent < tiles_to_send && (seen || low_seen < 8)) begin
      vi_valid = 1'b1;
      vi_first = (pixel == 0);
      vi_data = tiles[tile_sent % 16][pixel];
      pixel++;
      if (pixel == 4096) begin
        pixel = 0;
        tile_sent++;
      end
    end
  end

  // ==========================================================================
  // Stream sink
  // ==========================================================================

  logic [7:0] stream [$];

  always @(negedge so_clk_out) begin
    if (so_valid) stream.push_back(so_data);
  end

  // One frame from the stream: header, chunks and end byte, checked against the tile's pixels
  int frames_checked = 0;

  task automatic take_frame(input int tile, input int seq, input int encoding, input logic new_stream);
    int offset;
    int payload;
    int length;
    logic [7:0] header [4];
    while (stream.size() < 4) @(posedge so_clk);
    for (int i = 0; i < 4; i++) header[i] = stream.pop_front();
    if (header[0] != seq[15:8] || header[1] != seq[7:0] || header[2] != encoding || header[3] != {7'd0, new_stream}) begin
      $display("ERROR: frame header %h %h %h %h, expected seq %0d enc %0d flags %0d",
               header[0], header[1], header[2], header[3], seq, encoding, new_stream);
      errors++;
    end
    payload = 0;
    forever begin
      while (stream.size() < 1) @(posedge so_clk);
      length = stream.pop_front();
      if (length == 0) break;
      if (length > 32 || (length < 32 && payload + length != 8192)) begin
        $display("ERROR: chunk of %0d bytes at payload byte %0d", length, payload);
        errors++;
      end
      for (int i = 0; i < length; i++) begin
        logic [7:0] want;
        while (stream.size() < 1) @(posedge so_clk);
        want = (payload % 2 == 0) ? tiles[tile % 16][payload / 2][7:0] : tiles[tile % 16][payload / 2][15:8];
        if (stream.pop_front() != want && errors < 20) begin
          $display("ERROR: frame %0d payload byte %0d differs", seq, payload);
          errors++;
        end
        payload++;
      end
    end
    if (payload != 8192) begin
      $display("ERROR: frame %0d has %0d payload bytes", seq, payload);
      errors++;
    end
    frames_checked++;
    $display("ok   frame seq %0d enc %0d flags %0d from tile %0d", seq, encoding, new_stream, tile);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int before_bist;

    #1;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #200;

    expect_register(7'h00, 32'h52464245, "ID");
    if (!vi_ready) begin
      $display("ERROR: vi_ready low after reset");
      errors++;
    end

    // Hextile then ZRLE
    tiles_to_send = 3;
    take_frame(0, 0, 5, 1'b0);
    take_frame(1, 1, 5, 1'b0);
    take_frame(2, 2, 5, 1'b0);
    write_register(7'h01, 32'h00000007);
    tiles_to_send = 5;
    take_frame(3, 3, 16, 1'b1);
    take_frame(4, 4, 16, 1'b0);
    expect_register(7'h06, 32'd5, "TILE_COUNT");

    // BIST with ENC_RST set
    write_register(7'h05, 32'h00000001);
    write_register(7'h01, 32'h00000027);
    write_register(7'h02, 32'h00000002);
    #200;
    if (vi_ready || so_valid) begin
      $display("ERROR: a port is ready during BIST");
      errors++;
    end
    write_register(7'h01, 32'h00000007);
    do begin
      #5000;
      read_register(7'h03, value);
    end while (value[1]);
    if (value !== 32'h00000004) begin
      $display("ERROR: STATUS after BIST %h, expected 00000004", value);
      errors++;
    end else begin
      $display("ok   BIST passed on all macros");
    end
    if (!irq) begin
      $display("ERROR: irq low after BIST_END with the interrupt enabled");
      errors++;
    end
    write_register(7'h04, 32'h00000001);

    // Stuck bit in tb2
    force u_core.u_tile_writer.u_tb2.u_macro.A_DOUT[5] = 1'b1;
    write_register(7'h01, 32'h00000027);
    write_register(7'h02, 32'h00000002);
    do begin
      #5000;
      read_register(7'h03, value);
    end while (value[1]);
    release u_core.u_tile_writer.u_tb2.u_macro.A_DOUT[5];
    if (value !== 32'h00000414) begin
      $display("ERROR: STATUS after BIST with tb2 stuck %h, expected 00000414", value);
      errors++;
    end else begin
      $display("ok   BIST names tb2");
    end

    // After the pipeline reset: sequence 0 and a new zlib stream
    write_register(7'h01, 32'h00000007);
    #1000;
    if (!vi_ready) begin
      $display("ERROR: vi_ready low after BIST");
      errors++;
    end
    tiles_to_send = 6;
    take_frame(5, 0, 16, 1'b1);
    write_register(7'h01, 32'h00000006);
    tiles_to_send = 7;
    take_frame(6, 1, 5, 1'b0);

    // Video reset in mid-tile: the partial tile is lost, the rest of it is stray, the next tile goes through
    write_register(7'h04, 32'h00000003);
    tiles_to_send = 9;
    wait (tile_sent == 7 && pixel == 2000);
    write_register(7'h01, 32'h00000016);
    write_register(7'h01, 32'h00000006);
    take_frame(8, 2, 5, 1'b0);
    expect_register(7'h04, 32'h00000002, "FRAME_ERR after the video reset");

    // Stream-out reset in mid-frame: the first byte afterwards is a frame header
    tiles_to_send = 11;
    while (stream.size() < 1000) @(posedge so_clk);
    fork
      begin
        @(posedge u_core.out_hold);
        stream.delete();
      end
      write_register(7'h01, 32'h00000046);
    join
    write_register(7'h01, 32'h00000006);
    take_frame(10, 4, 5, 1'b0);

    if (stream.size() != 0) begin
      $display("ERROR: %0d bytes left over", stream.size());
      errors++;
    end
    if (errors == 0 && frames_checked == 9) begin
      $display("PASS core_tb");
    end else begin
      $display("FAIL core_tb: %0d errors, %0d frames", errors, frames_checked);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL core_tb: time-out");
    $finish;
  end

endmodule
