// ============================================================================
// rfbe_spi.sv : SPI mode 0 target with toggle handshake
// ============================================================================

module rfbe_spi (
  // SPI pins, spi_sclk
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        spi_rst_n,
  input  logic        test_mode,

  // register access, core_clk
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  // ==========================================================================
  // Transfer reset
  // ==========================================================================

  // spi_cs_n high clears only the bit counter and shift registers. Its release is timed as recovery
  // against the first rising edge, and test mode blocks it so shifted data never clears a flip-flop.
  logic transfer_rst_n;

  assign transfer_rst_n = spi_rst_n & ~(spi_cs_n & ~test_mode);

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic [7:0]  command;
  logic        command_byte_done;
  logic        write_done;
  logic        read_command;

  assign command_byte_done = (bit_count == 6'd7);
  assign write_done        = (bit_count == 6'd39) && !command[7];
  assign read_command      = command[7];

  always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= 6'd0;
      shift_in  <= 31'd0;
      command   <= 8'd0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[29:0], spi_mosi};
      if (command_byte_done) begin
        command <= {shift_in[6:0], spi_mosi};
      end
    end
  end

  // ==========================================================================
  // Held request
  // ==========================================================================

  // Reset by rst_n alone, so spi_cs_n rising right after the last edge neither loses nor repeats it
  logic        request_toggle;
  logic        request_read;
  logic [6:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      request_toggle  <= 1'b0;
      request_read    <= 1'b0;
      request_address <= 7'd0;
      request_data    <= 32'd0;
    end else if (command_byte_done && shift_in[6]) begin
      request_toggle  <= ~request_toggle;
      request_read    <= 1'b1;
      request_address <= {shift_in[5:0], spi_mosi};
    end else if (write_done) begin
      request_toggle  <= ~request_toggle;
      request_read    <= 1'b0;
      request_address <= command[6:0];
      request_data    <= {shift_in, spi_mosi};
    end
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================

  // Data bits leave on the falling edges after the dummy byte, and MISO is low at every other time
  logic [31:0] read_hold;
  logic [31:0] shift_out;

  always_ff @(negedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      shift_out <= 32'd0;
    end else if (bit_count == 6'd16 && read_command) begin
      shift_out <= read_hold;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[31];

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic toggle_synced;
  logic toggle_seen;
  logic request_new;
  logic access_pending_read;

  rfbe_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (toggle_synced)
  );

  assign request_new = toggle_synced ^ toggle_seen;

  // Address and data have been stable since the toggle, two core cycles before they are taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen         <= 1'b0;
      access_write        <= 1'b0;
      access_pending_read <= 1'b0;
      access_address      <= 7'd0;
    end else begin
      toggle_seen         <= toggle_synced;
      access_write        <= request_new && !request_read;
      access_pending_read <= request_new && request_read;
      if (request_new) begin
        access_address <= request_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      access_write_data <= request_data;
    end
    if (access_pending_read) begin
      read_hold <= access_read_data;
    end
  end

endmodule
