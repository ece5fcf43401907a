// ============================================================================
// rfbe_async_fifo.sv : Gray-pointer FIFO between two clocks
// ============================================================================

module rfbe_async_fifo #(
  parameter int WIDTH     = 17,
  parameter int ADDR_BITS = 5
) (
  // write side
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_enable,
  input  logic [WIDTH-1:0]     write_data,
  output logic                 write_full,
  output logic [ADDR_BITS:0]   write_used,

  // read side
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_enable,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   memory [DEPTH];

  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_binary_next;
  logic [ADDR_BITS:0] read_gray_synced;
  logic [ADDR_BITS:0] read_binary_seen;
  logic [ADDR_BITS:0] used_next;

  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_binary_next;
  logic [ADDR_BITS:0] write_gray_synced;

  // ==========================================================================
  // Gray conversion
  // ==========================================================================

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign write_binary_next = write_binary + {{ADDR_BITS{1'b0}}, write_enable};

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_binary[ADDR_BITS-1:0]] <= write_data;
    end
  end

  // The Gray pointer is a register of its own, so each write moves exactly one synchronized bit
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= to_gray(write_binary_next);
    end
  end

  rfbe_sync #(.WIDTH(ADDR_BITS + 1)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign read_binary_seen = from_gray(read_gray_synced);
  assign write_used       = write_binary - read_binary_seen;
  assign used_next        = write_binary_next - read_binary_seen;

  // Full is registered and reads as full through reset
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_full <= 1'b1;
    end else begin
      write_full <= (used_next == DEPTH[ADDR_BITS:0]);
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign read_binary_next = read_binary + {{ADDR_BITS{1'b0}}, read_enable};

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= to_gray(read_binary_next);
    end
  end

  rfbe_sync #(.WIDTH(ADDR_BITS + 1)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_empty = (read_gray == write_gray_synced);
  assign read_data  = memory[read_binary[ADDR_BITS-1:0]];

endmodule
