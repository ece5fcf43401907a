// ============================================================================
// framer_tb.sv : framer byte format, drop rule and rate
// ============================================================================

`timescale 1ns / 1ps

module framer_tb;

  localparam int MAX_BEATS = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic        hex_valid = 1'b0;
  logic        hex_ready;
  logic [31:0] hex_data = 32'd0;
  logic [2:0]  hex_count = 3'd0;
  logic        hex_last = 1'b0;
  logic        zlib_valid = 1'b0;
  logic        zlib_ready;
  logic [31:0] zlib_data = 32'd0;
  logic [2:0]  zlib_count = 3'd0;
  logic        zlib_last = 1'b0;
  logic        zlib_new_stream = 1'b0;
  logic        frame_done;
  logic        out_reset = 1'b0;
  logic        fifo_write;
  logic [31:0] fifo_data;
  logic [1:0]  fifo_count;
  logic        fifo_full = 1'b0;

  int errors = 0;

  always #4.235 clk = ~clk;

  rfbe_framer u_framer (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .out_reset       (out_reset),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_data),
    .fifo_count      (fifo_count),
    .fifo_full       (fifo_full)
  );

  // ==========================================================================
  // Inputs
  // ==========================================================================

  logic [40:0] beats [MAX_BEATS];
  logic [47:0] resets [16];
  string       directory;
  int          log_file;

  initial begin
    for (int i = 0; i < MAX_BEATS; i++) beats[i] = 'x;
    for (int i = 0; i < 16; i++) resets[i] = 'x;
    if (!$value$plusargs("dir=%s", directory)) begin
      $display("FAIL framer_tb: no +dir");
      $finish;
    end
    $readmemh({directory, "/beats.hex"}, beats);
    $readmemh({directory, "/resets.hex"}, resets);
    log_file = $fopen({directory, "/output.log"}, "w");
    if (log_file == 0) begin
      $display("FAIL framer_tb: cannot write the output log");
      $finish;
    end
  end

  // ==========================================================================
  // Encoder side
  // ==========================================================================

  // A beat is offered from the next entry; the encoding changes only after frame_done
  int   beat = 0;
  int   beat_total = 0;
  logic busy_zlib = 1'b0;
  logic tile_open = 1'b0;
  logic wait_done = 1'b0;
  int   gap_rate = 5;
  int   frames_done = 0;

  always @(posedge clk) begin
    logic taken;
    logic [40:0] entry;
    taken = (hex_valid && hex_ready) || (zlib_valid && zlib_ready);
    if (frame_done) begin
      frames_done++;
      wait_done = 1'b0;
    end
    if (taken) begin
      if ((hex_valid && hex_last) || (zlib_valid && zlib_last)) begin
        tile_open = 1'b0;
        wait_done = 1'b1;
      end
      beat++;
    end
    #0.5;
    if (taken || !(hex_valid || zlib_valid)) begin
      hex_valid = 1'b0;
      zlib_valid = 1'b0;
      entry = beats[beat];
      if (beat < beat_total && ($urandom % 100) >= gap_rate) begin
        if (tile_open || !wait_done || entry[40] == busy_zlib) begin
          busy_zlib = entry[40];
          tile_open = 1'b1;
          hex_valid = !entry[40];
          zlib_valid = entry[40];
          hex_data = entry[31:0];
          zlib_data = entry[31:0];
          hex_count = entry[34:32];
          zlib_count = entry[34:32];
          hex_last = entry[38];
          zlib_last = entry[38];
          zlib_new_stream = entry[39];
        end
      end
    end
  end

  // ==========================================================================
  // Output FIFO and stream-out resets
  // ==========================================================================

  // fifo_full follows the reset and stays high three cycles after it, as the real FIFO does
  int reset_index = 0;
  int reset_cycles = 0;
  int full_after = 0;
  int full_rate = 10;
  int bytes_out = 0;

  always @(posedge clk) begin
    if (fifo_write) begin
      if (fifo_full) begin
        $display("ERROR: write while fifo_full");
        errors++;
      end
      for (int b = 0; b <= fifo_count; b++) begin
        // With +break one byte is logged wrong, and the check against the model must fail
        if ($test$plusargs("break") && bytes_out == 9000) begin
          $fwrite(log_file, "B %02x\n", fifo_data[b*8 +: 8] ^ 8'h01);
        end else begin
          $fwrite(log_file, "B %02x\n", fifo_data[b*8 +: 8]);
        end
        bytes_out++;
      end
    end
    #0.5;
    if (reset_cycles > 0) begin
      reset_cycles--;
      if (reset_cycles == 0) begin
        out_reset = 1'b0;
        full_after = 3;
      end
    end else if (reset_index < 16 && resets[reset_index] !== 'x && beat >= resets[reset_index][47:16]) begin
      out_reset = 1'b1;
      reset_cycles = resets[reset_index][15:0];
      reset_index++;
      $fwrite(log_file, "R\n");
    end
    if (full_after > 0) full_after--;
    fifo_full = out_reset || (full_after > 0) || (($urandom % 100) < full_rate);
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int start_cycle;
    int cycles;
    real rate;
    #1;
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    while (beats[beat_total] !== 'x) beat_total++;

    // The first tile is a raw Hextile tile of 8,208 bytes with the output drained
    gap_rate = 0;
    full_rate = 0;
    @(posedge clk);
    start_cycle = $time;
    wait (frames_done == 1);
    cycles = ($time - start_cycle) / 8.47;
    rate = 8208.0 / cycles;
    $display("raw Hextile tile: %0d cycles from first beat to frame_done, %0.2f bytes per cycle", cycles, rate);
    if (rate < 3.8) begin
      $display("ERROR: the framer takes %0.2f bytes per cycle, below 3.8", rate);
      errors++;
    end

    // The rest with gaps, a full FIFO at times and stream-out resets
    gap_rate = 20;
    full_rate = 15;
    while (beat < beat_total) @(posedge clk);
    repeat (2000) @(posedge clk);
    if (hex_valid || zlib_valid || u_framer.chunk_full != 2'b00) begin
      $display("ERROR: framer did not drain");
      errors++;
    end
    $fclose(log_file);
    $display("%0d beats, %0d frames done, %0d bytes written, %0d resets", beat, frames_done, bytes_out, reset_index);
    if (errors == 0) begin
      $display("PASS framer_tb");
    end else begin
      $display("FAIL framer_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL framer_tb: time-out");
    $finish;
  end

endmodule
