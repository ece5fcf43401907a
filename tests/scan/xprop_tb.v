// ============================================================================
// xprop_tb.v : reset from an unknown start, four-state
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;
  reg     clk = 1'b0;
  reg     rst_n = 1'b0;
  reg     test_mode = 1'b0;
  reg     scan_en = 1'b0;
  integer reset_cycles;
  integer run_cycles;
  integer trace;
  reg [1023:0] trace_file;

`ifdef CHIP
  reg        vi_clk = 1'b0;
  reg        so_clk = 1'b0;
  reg        spi_sclk = 1'b0;
  reg [15:0] vi_data = 16'd0;
  reg        vi_valid = 1'b0;
  reg        vi_first = 1'b0;
  reg        so_ready = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  wire       vi_ready, so_clk_out, so_valid, spi_miso, irq;
  wire [7:0] so_data;

  rfbe_chip dut (
`include "ports.vh"
  );

  wire [4:0]  control = {vi_ready, so_valid, so_clk_out, irq, spi_miso};
  wire [7:0]  data = so_data;

  // Asynchronous clocks, started at different phases
  always #5.0   vi_clk = ~vi_clk;
  initial #2.5  forever #5.0 so_clk = ~so_clk;
  initial #7.0  forever #20.0 spi_sclk = ~spi_sclk;
`else
  reg        pipe_rst_n = 1'b0;
  reg        in_valid = 1'b0;
  reg [31:0] in_data = 32'd0;
  reg [2:0]  in_count = 3'd0;
  reg        in_last = 1'b0;
  reg        out_ready = 1'b0;
  reg        restart = 1'b0;
  reg [2:0]  depth = 3'd0;
  reg        bist_start = 1'b0;
  reg [3:0]  scan_in = 4'd0;
  wire       in_ready, out_valid, out_last, out_new_stream, bist_running;
  wire [31:0] out_data;
  wire [2:0] out_count;
  wire [3:0] bist_fail, scan_out;

  rfbe_deflate dut (
`include "ports.vh"
  );

  wire [6:0]  control = {in_ready, out_valid, bist_running, bist_fail};
  wire [40:0] data = {out_data, out_count, out_last, out_new_stream, scan_out};
`endif

  always #4.235 clk = ~clk;

  // One line per nanosecond, off the clock edges: time, reset, control, data
  initial begin
    if (!$value$plusargs("trace=%s", trace_file) || !$value$plusargs("reset_cycles=%d", reset_cycles)
        || !$value$plusargs("run_cycles=%d", run_cycles)) begin
      $display("XPROP_TB: +trace, +reset_cycles and +run_cycles are needed");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    #0.5;
    forever begin
      $fdisplay(trace, "%0.3f %b %b %b", $realtime, rst_n, control, data);
      #1;
    end
  end

  initial begin
    #1;
    repeat (reset_cycles) @(posedge clk);
    #1 rst_n = 1'b1;
`ifndef CHIP
    repeat (3) @(posedge clk);
    #1 pipe_rst_n = 1'b1;
`endif
    repeat (run_cycles) @(posedge clk);
    #1 $fclose(trace);
    $display("XPROP_TB: done after %0d cycles in reset and %0d after", reset_cycles, run_cycles);
    $finish;
  end
endmodule
