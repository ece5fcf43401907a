// ============================================================================
// sout_tb.sv : output FIFO and serializer with so_ready toggling
// ============================================================================

`timescale 1ns / 1ps

module sout_tb;

  real so_half   = 5.0;
  real core_half = 4.235;

  logic clk = 1'b0;
  logic so_clk = 1'b0;
  logic rst_n = 1'b1;
  logic out_hold = 1'b0;

  logic        fifo_write = 1'b0;
  logic [31:0] fifo_data = 32'd0;
  logic [1:0]  fifo_count = 2'd0;
  logic        fifo_full;
  logic        so_ready = 1'b0;
  logic        so_clk_out;
  logic [7:0]  so_data;
  logic        so_valid;

  logic out_rst_n;
  logic so_rst_n;
  logic so_early_rst_n;
  logic so_rst_seen_n;
  logic so_pin_rst_n;
  logic out_wait;

  int errors = 0;

  initial begin
    void'($value$plusargs("so_half=%f", so_half));
    #1.7;
    forever #(core_half) clk = ~clk;
  end

  initial begin
    forever #(so_half) so_clk = ~so_clk;
  end

  // ==========================================================================
  // Resets as in the core: the so_clk side enters reset at its own edges, after the core side
  // ==========================================================================

  assign out_wait = !out_rst_n && so_rst_seen_n;

  rfbe_reset_sync u_out_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .soft_rst    (out_hold || out_wait),
    .test_mode   (1'b0),
    .rst_out_n   (out_rst_n),
    .rst_early_n ()
  );

  rfbe_reset_sync #(.SOFT_THROUGH_STAGES(1'b1)) u_so_reset_sync (
    .clk         (so_clk),
    .rst_n       (rst_n),
    .soft_rst    (~out_rst_n),
    .test_mode   (1'b0),
    .rst_out_n   (so_rst_n),
    .rst_early_n (so_early_rst_n)
  );

  rfbe_sync #(.WIDTH(1)) u_so_reset_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (so_early_rst_n),
    .q     (so_rst_seen_n)
  );

  rfbe_reset_sync u_so_pin_reset_sync (
    .clk         (so_clk),
    .rst_n       (rst_n),
    .soft_rst    (1'b0),
    .test_mode   (1'b0),
    .rst_out_n   (so_pin_rst_n),
    .rst_early_n ()
  );

  rfbe_sout u_sout (
    .clk         (clk),
    .rst_n       (out_rst_n),
    .fifo_write  (fifo_write),
    .fifo_data   (fifo_data),
    .fifo_count  (fifo_count),
    .fifo_full   (fifo_full),
    .so_clk      (so_clk),
    .so_rst_n    (so_rst_n),
    .pin_rst_n   (so_pin_rst_n),
    .pin_clear_n (so_early_rst_n),
    .so_ready    (so_ready),
    .so_clk_out  (so_clk_out),
    .so_data     (so_data),
    .so_valid    (so_valid)
  );

  // ==========================================================================
  // Writer
  // ==========================================================================

  logic [7:0] expected [$];
  int   words_left = 0;
  int   written = 0;
  logic [7:0] next_byte = 8'd0;
  int   full_cycles = 0;

  always @(posedge clk) begin
    if (fifo_full) full_cycles++;
    #0.5;
    fifo_write = 1'b0;
    if (words_left > 0 && !fifo_full && out_rst_n && ($urandom % 4 != 0)) begin
      int count;
      count = ($urandom % 4 == 0) ? ($urandom % 4) + 1 : 4;
      fifo_write = 1'b1;
      fifo_count = 2'(count - 1);
      fifo_data = {$urandom} & 32'hFFFF_FFFF;
      for (int b = 0; b < 4; b++) begin
        if (b < count) begin
          fifo_data[b*8 +: 8] = next_byte;
          expected.push_back(next_byte);
          next_byte++;
        end
      end
      words_left--;
      written++;
    end
  end

  // ==========================================================================
  // SoC side
  // ==========================================================================

  // The SoC samples on the falling edge of so_clk_out
  int   received = 0;
  int   after_fall = 0;
  int   most_after_fall = 0;
  real  fall_time = 0.0;
  real  rise_time = 0.0;
  int   edges_since_rise = 0;
  logic ready_low = 1'b1;
  logic drop_check = 1'b0;

  always @(negedge so_clk_out) begin
    if (so_valid) begin
      received++;
      // From a fall of so_ready until the third edge after it rises again, four bytes at most
      if (ready_low || edges_since_rise < 3) begin
        after_fall++;
        if (after_fall > most_after_fall) most_after_fall = after_fall;
      end
      if (expected.size() == 0) begin
        if (!drop_check) begin
          $display("ERROR: byte %h not expected", so_data);
          errors++;
        end
      end else begin
        logic [7:0] want;
        want = expected.pop_front();
        if (want !== so_data) begin
          if (errors < 10) $display("ERROR: byte %0d is %h, expected %h", received, so_data, want);
          errors++;
        end
      end
    end
  end

  always @(posedge so_clk) begin
    edges_since_rise++;
  end

  // Bytes launched at edges after so_ready falls count against the limit of four
  task automatic drive_ready(input logic value);
    if (!value && so_ready) begin
      so_ready = 1'b0;
      fall_time = $realtime;
      after_fall = 0;
      ready_low = 1'b1;
    end else if (value && !so_ready) begin
      so_ready = 1'b1;
      rise_time = $realtime;
      edges_since_rise = 0;
      ready_low = 1'b0;
    end
  endtask

  logic toggling = 1'b0;
  int   limit = 4;

  initial begin
    forever begin
      #(1.0 + ($urandom % 997) / 10.0);
      if (toggling) begin
        case ($urandom % 4)
          0: drive_ready(1'b0);
          1: begin
               drive_ready(1'b0);
               #(0.3 + ($urandom % 50) / 10.0);
               drive_ready(1'b1);
             end
          default: drive_ready(1'b1);
        endcase
      end
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic drain();
    while (words_left > 0 || fifo_write) @(posedge clk);
    toggling = 1'b0;
    drive_ready(1'b1);
    while (expected.size() != 0) @(posedge so_clk);
    repeat (10) @(posedge so_clk);
  endtask

  initial begin
    // With +break the limit drops to one byte, which the serializer must then exceed
    if ($test$plusargs("break")) limit = 1;
    #1;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    #100;

    // full rate with so_ready high
    drive_ready(1'b1);
    words_left = 2000;
    drain();
    $display("ok   %0d words at full rate, %0d bytes received", written, received);

    // so_ready toggling at random times
    toggling = 1'b1;
    words_left = 3000;
    drain();
    $display("ok   so_ready toggling: %0d bytes in all, at most %0d from a fall to the third edge after the rise",
             received, most_after_fall);
    if (most_after_fall > limit) begin
      $display("ERROR: %0d bytes between a fall of so_ready and the third edge after its rise", most_after_fall);
      errors++;
    end

    // reset of the stream-out path in mid-stream: nothing stale comes out afterwards
    begin
      int before_reset;
      drive_ready(1'b0);
      words_left = 6;
      while (words_left > 0) @(posedge clk);
      repeat (5) @(posedge clk);
      out_hold = 1'b1;
      drop_check = 1'b1;
      repeat (3) @(posedge clk);
      if (so_valid) begin
        $display("ERROR: so_valid high in reset");
        errors++;
      end
      expected.delete();
      before_reset = received;
      out_hold = 1'b0;
      repeat (10) @(posedge clk);
      drive_ready(1'b1);
      repeat (30) @(posedge so_clk);
      drop_check = 1'b0;
      if (received != before_reset) begin
        $display("ERROR: %0d stale bytes after a stream-out reset", received - before_reset);
        errors++;
      end
    end
    words_left = 50;
    drain();
    $display("ok   after a stream-out reset: %0d bytes in all", received);

    if (errors == 0) begin
      $display("PASS sout_tb (so half period %0.3f)", so_half);
    end else begin
      $display("FAIL sout_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL sout_tb: time-out");
    $finish;
  end

endmodule
