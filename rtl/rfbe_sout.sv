// ============================================================================
// rfbe_sout.sv : output FIFO and stream-out launch
// ============================================================================

module rfbe_sout (
  // framer side, core_clk
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_write,
  input  logic [31:0] fifo_data,
  input  logic [1:0]  fifo_count,
  output logic        fifo_full,

  // stream port, so_clk
  input  logic        so_clk,
  input  logic        so_rst_n,
  input  logic        pin_rst_n,
  input  logic        pin_clear_n,
  input  logic        so_ready,
  output logic        so_clk_out,
  output logic [7:0]  so_data,
  output logic        so_valid
);

  localparam int ADDR_BITS = 3;

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  logic [33:0] read_entry;
  logic        read_empty;
  logic        read_take;

  logic [ADDR_BITS:0] unused_fifo_used;

  rfbe_async_fifo #(
    .WIDTH     (34),
    .ADDR_BITS (ADDR_BITS)
  ) u_fifo (
    .write_clk    (clk),
    .write_rst_n  (rst_n),
    .write_enable (fifo_write),
    .write_data   ({fifo_count, fifo_data}),
    .write_full   (fifo_full),
    .write_used   (unused_fifo_used),
    .read_clk     (so_clk),
    .read_rst_n   (so_rst_n),
    .read_enable  (read_take),
    .read_data    (read_entry),
    .read_empty   (read_empty)
  );

  // ==========================================================================
  // so_ready
  // ==========================================================================

  // With two synchronizer stages and the launch register, at most three bytes leave after so_ready
  // falls at the pin (four if the pad delay lets one edge pass unseen), and sending resumes at the
  // third so_clk edge after it rises
  logic ready_synced;

  rfbe_sync #(.WIDTH(1)) u_ready_sync (
    .clk   (so_clk),
    .rst_n (so_rst_n),
    .d     (so_ready),
    .q     (ready_synced)
  );

  // ==========================================================================
  // Serializer
  // ==========================================================================

  logic [31:0] word_data;
  logic [1:0]  word_last;
  logic [1:0]  word_byte;
  logic        word_valid;
  logic        send;
  logic        word_ends;

  assign send      = ready_synced && word_valid;
  assign word_ends = send && (word_byte == word_last);
  assign read_take = !read_empty && (!word_valid || word_ends);

  always_ff @(posedge so_clk or negedge so_rst_n) begin
    if (!so_rst_n) begin
      word_valid <= 1'b0;
      word_byte  <= 2'd0;
    end else if (read_take) begin
      word_valid <= 1'b1;
      word_byte  <= 2'd0;
    end else if (word_ends) begin
      word_valid <= 1'b0;
    end else if (send) begin
      word_byte <= word_byte + 2'd1;
    end
  end

  always_ff @(posedge so_clk) begin
    if (read_take) begin
      word_data <= read_entry[31:0];
      word_last <= read_entry[33:32];
    end
  end

  // ==========================================================================
  // Launch
  // ==========================================================================

  // Only rst_n clears the pins at once. A soft reset loads 0 through the data path at the edge after
  // which the stream side's own clear lands, because a clear through the reset tree is not timed to the pads.
  always_ff @(posedge so_clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      so_valid <= 1'b0;
      so_data  <= 8'd0;
    end else if (!pin_clear_n) begin
      so_valid <= 1'b0;
      so_data  <= 8'd0;
    end else begin
      so_valid <= send;
      if (send) begin
        so_data <= word_data[word_byte*8 +: 8];
      end
    end
  end

  assign so_clk_out = so_clk;

endmodule
