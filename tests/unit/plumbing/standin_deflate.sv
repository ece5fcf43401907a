// ============================================================================
// standin_deflate.sv : pass-through stand-in for rfbe_deflate in benches
// ============================================================================

// Passes ZRLE beats straight through. The first tile after the pipeline reset, and the first
// after a restart, carries new_stream. Its BIST engine runs 300 cycles and never fails.

module rfbe_deflate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_count,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [2:0]  out_count,
  output logic        out_last,
  output logic        out_new_stream,
  input  logic        restart,
  input  logic [2:0]  depth,
  input  logic        bist_start,
  output logic        bist_running,
  output logic [3:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic new_pending;
  logic tile_start;
  logic restart_seen;
  int   bist_cycles;

  assign scan_out = 4'd0;
  assign in_ready = !out_valid || out_ready;

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      out_valid    <= 1'b0;
      new_pending  <= 1'b1;
      tile_start   <= 1'b1;
      restart_seen <= 1'b0;
    end else begin
      if (restart && tile_start && !(in_valid && in_ready)) begin
        new_pending <= 1'b1;
      end else if (restart) begin
        restart_seen <= 1'b1;
      end
      if (in_valid && in_ready) begin
        out_valid      <= 1'b1;
        out_data       <= in_data;
        out_count      <= in_count;
        out_last       <= in_last;
        out_new_stream <= tile_start && new_pending;
        tile_start     <= in_last;
        if (tile_start) begin
          new_pending <= 1'b0;
        end
        if (in_last && (restart_seen || restart)) begin
          new_pending  <= 1'b1;
          restart_seen <= 1'b0;
        end
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
      bist_fail    <= 4'd0;
      bist_cycles  <= 0;
    end else if (bist_start) begin
      bist_running <= 1'b1;
      bist_fail    <= 4'd0;
      bist_cycles  <= 300;
    end else if (bist_cycles > 0) begin
      bist_cycles <= bist_cycles - 1;
      if (bist_cycles == 1) begin
        bist_running <= 1'b0;
      end
    end
  end

endmodule
