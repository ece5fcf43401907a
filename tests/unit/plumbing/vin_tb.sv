// ============================================================================
// vin_tb.sv : video FIFO, vi_ready allowance and framing errors
// ============================================================================

`timescale 1ns / 1ps

module vin_tb;

  real vi_half   = 5.0;
  real core_half = 4.235;
  real phase     = 0.0;

  logic vi_clk = 1'b0;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [15:0] vi_data = 16'd0;
  logic        vi_valid = 1'b0;
  logic        vi_first = 1'b0;
  logic        vi_ready;

  logic        pixel_valid;
  logic [15:0] pixel_data;
  logic        pixel_first;
  logic        pixel_ready = 1'b0;
  logic        tile_abort;
  logic        frame_error;

  int errors = 0;

  initial begin
    void'($value$plusargs("vi_half=%f", vi_half));
    void'($value$plusargs("core_half=%f", core_half));
    void'($value$plusargs("phase=%f", phase));
    #(phase);
    forever #(core_half) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(vi_half) vi_clk = ~vi_clk;
  end

  rfbe_vin u_vin (
    .vi_clk      (vi_clk),
    .vi_rst_n    (rst_n),
    .pin_rst_n   (rst_n),
    .pin_clear_n (rst_n),
    .vi_data     (vi_data),
    .vi_valid    (vi_valid),
    .vi_first    (vi_first),
    .vi_ready    (vi_ready),
    .clk         (clk),
    .rst_n       (rst_n),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .pixel_first (pixel_first),
    .pixel_ready (pixel_ready),
    .tile_abort  (tile_abort),
    .frame_error (frame_error)
  );

  // ==========================================================================
  // Source
  // ==========================================================================

  // Modes: the source obeys vi_ready with the full allowance, or breaks the rules as asked
  int   low_seen = 0;
  int   allowance = 8;
  int   model_limit = 8;
  int   tile = 0;
  int   index = 0;
  int   pixels_left = 0;
  int   stray_left = 0;
  int   cut_at = -1;
  logic tile_bad = 1'b0;
  logic [16:0] expected [$];
  int   errors_expected = 0;
  int   sent = 0;

  // Everything is decided from vi_ready as it stood at this edge, for the next edge
  always @(posedge vi_clk) begin
    logic seen;
    logic send;
    seen = vi_ready;
    low_seen = seen ? 0 : low_seen + 1;
    send = (seen || low_seen < allowance) && (pixels_left > 0 || stray_left > 0);
    if (vi_valid && !seen && low_seen > model_limit) begin
      // the pixel just taken was beyond the allowance
      errors_expected++;
      tile_bad = 1'b1;
      void'(expected.pop_back());
    end
    #1;
    vi_valid = send;
    vi_first = 1'b0;
    if (send) begin
      if (stray_left > 0) begin
        stray_left--;
        vi_data = 16'hDEAD;
        errors_expected++;
      end else begin
        if (index == cut_at) begin
          // vi_first inside a tile
          errors_expected++;
          index = 0;
          cut_at = -1;
          tile++;
        end
        vi_first = (index == 0);
        if (vi_first) tile_bad = 1'b0;
        vi_data = {tile[3:0], index[11:0]};
        if (!tile_bad) expected.push_back({vi_first, vi_data});
        index = (index + 1) % 4096;
        if (index == 0) tile++;
        pixels_left--;
        sent++;
      end
    end
  end

  // ==========================================================================
  // Reader
  // ==========================================================================

  int stall = 0;
  int received = 0;
  int errors_seen = 0;
  logic reader_free = 1'b0;

  always @(posedge clk) begin
    if (frame_error) errors_seen++;
    if (pixel_valid && pixel_ready) begin
      logic [16:0] want;
      received++;
      if (expected.size() == 0) begin
        $display("ERROR: pixel %h (first %b) not expected", pixel_data, pixel_first);
        errors++;
      end else begin
        want = expected.pop_front();
        if (want !== {pixel_first, pixel_data}) begin
          if (errors < 10) $display("ERROR: pixel %0d is %h first %b, expected %h first %b",
                                    received, pixel_data, pixel_first, want[15:0], want[16]);
          errors++;
        end
      end
    end
    #1;
    if (reader_free) begin
      pixel_ready = 1'b1;
    end else if (stall > 0) begin
      stall--;
      pixel_ready = 1'b0;
    end else if ($urandom % 500 == 0) begin
      stall = $urandom % 2000;
      pixel_ready = 1'b0;
    end else begin
      pixel_ready = ($urandom % 8) != 0;
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  int most_used = 0;
  int low_periods = 0;
  logic ready_before = 1'b0;

  always @(posedge vi_clk) begin
    if (u_vin.fifo_used > most_used) most_used = u_vin.fifo_used;
    if (ready_before && !vi_ready) low_periods++;
    ready_before = vi_ready;
  end

  task automatic settle();
    wait (pixels_left == 0 && stray_left == 0);
    repeat (50) @(posedge vi_clk);
    reader_free = 1'b1;
    while (expected.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    reader_free = 1'b0;
  endtask

  task automatic check_errors(input string what);
    repeat (10) @(posedge clk);
    // Close events may merge into one pulse, so only none against some is checked
    if ((errors_seen == 0) != (errors_expected == 0)) begin
      $display("ERROR: %s: %0d framing error pulses, %0d errors made", what, errors_seen, errors_expected);
      errors++;
    end else begin
      $display("ok   %s: %0d framing error pulses, %0d errors made", what, errors_seen, errors_expected);
    end
    errors_seen = 0;
    errors_expected = 0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    // With +break the source and the model both take nine pixels as allowed, and the bench must fail
    if ($test$plusargs("break")) begin
      allowance = 9;
      model_limit = 9;
    end
    #1;
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;

    // three tiles against a stalling reader, with the full allowance every time
    stall = 3000;
    pixels_left = 3 * 4096;
    settle();
    $display("ok   %0d pixels sent, %0d received, vi_ready fell %0d times, at most %0d of 32 entries used",
             sent, received, low_periods, most_used);
    check_errors("legal traffic");

    // pixels without an open tile
    stray_left = 5;
    settle();
    check_errors("stray pixels");

    // vi_first inside a tile
    cut_at = 1000;
    pixels_left = 1000 + 4096;
    settle();
    check_errors("vi_first inside a tile");

    // nine pixels after vi_ready falls: the ninth and the rest of its tile are dropped
    allowance = 9;
    stall = 3000;
    pixels_left = 2 * 4096;
    wait (errors_expected > 0 || pixels_left == 0);
    allowance = $test$plusargs("break") ? 9 : 8;
    settle();
    check_errors("pixel beyond the allowance");

    // a fresh tile goes through whole afterwards
    pixels_left = 4096;
    settle();
    check_errors("tile after the errors");

    if (errors == 0) begin
      $display("PASS vin_tb (vi half period %0.3f, core half period %0.3f, phase %0.2f)", vi_half, core_half, phase);
    end else begin
      $display("FAIL vin_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL vin_tb: time-out");
    $finish;
  end

endmodule
