// ============================================================================
// shift_tb.v : scan shift through the four chains of a level
// ============================================================================

`timescale 1ns/1ps

module shift_tb;
  reg        clk = 1'b0;
  reg  [3:0] scan_in = 4'd0;
  wire [3:0] scan_out;
  reg  [3:0] stimulus [0:65535];
  integer    cycles;
  integer    cycle;
  integer    trace;
  reg [1023:0] stimulus_file;
  reg [1023:0] trace_file;

`ifdef CHIP
  reg        rst_n = 1'b1;
  reg        test_mode = 1'b1;
  reg        scan_en = 1'b1;
  reg        vi_clk = 1'b0;
  reg        so_clk = 1'b0;
  reg        spi_sclk = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  reg        so_ready = 1'b0;
  reg        vi_valid = 1'b0;
  reg        vi_first = 1'b0;
  wire [15:0] vi_data = {12'd0, scan_in};
  wire [7:0] so_data;
  wire       vi_ready, so_clk_out, so_valid, spi_miso, irq;
  assign scan_out = so_data[3:0];

  rfbe_chip dut (
`include "ports.vh"
  );
`else
  reg        rst_n = 1'b1;
  reg        pipe_rst_n = 1'b1;
  reg        test_mode = 1'b1;
  reg        scan_en = 1'b1;
  reg        in_valid = 1'b0;
  reg [31:0] in_data = 32'd0;
  reg [2:0]  in_count = 3'd0;
  reg        in_last = 1'b0;
  reg        out_ready = 1'b0;
  reg        restart = 1'b0;
  reg [2:0]  depth = 3'd0;
  reg        bist_start = 1'b0;
  wire       in_ready, out_valid, out_last, out_new_stream, bist_running;
  wire [31:0] out_data;
  wire [2:0] out_count;
  wire [3:0] bist_fail;

  rfbe_deflate dut (
`include "ports.vh"
  );
`endif

  // A cycle: sample the chain ends with the clock low, then apply the next
  // bits and raise the clock 20 ns later
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT_TB: +stimulus, +trace and +cycles are needed");
      $finish;
    end
    if (cycles > 65536) begin
      $display("SHIFT_TB: %0d cycles, more than the stimulus memory holds", cycles);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
      #20 clk = 1'b1;
      #20 clk = 1'b0;
    end
    $fdisplay(trace, "%b", scan_out);
    $fclose(trace);
    $display("SHIFT_TB: done after %0d cycles", cycles);
    $finish;
  end
endmodule
