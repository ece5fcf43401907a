// ============================================================================
// rfbe_tile_writer.sv : pixel packing and the two tile slots
// ============================================================================

module rfbe_tile_writer (
  input  logic         clk,
  input  logic         rst_n,

  // pixels from video capture
  input  logic         pixel_valid,
  input  logic [15:0]  pixel_data,
  input  logic         pixel_first,
  output logic         pixel_ready,
  input  logic         tile_abort,

  // tile hand-off
  output logic         tile_valid,
  output logic         tile_slot,
  input  logic         tile_release,

  // slot read port
  input  logic         read_enable,
  input  logic         read_slot,
  input  logic [8:0]   read_address,
  output logic [127:0] read_data,

  // BIST nets of the four macros
  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [8:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  output logic [3:0]   bist_error
);

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [1:0] slot_full;
  logic       fill_slot;
  logic       head_slot;
  logic       tile_done;
  logic       done_slot;

  assign pixel_ready = !slot_full[fill_slot];
  assign tile_valid  = slot_full[head_slot];
  assign tile_slot   = head_slot;

  // A slot is handed off one cycle after its last word is written, so no read meets that write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      head_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tile_done && done_slot == s[0]) begin
          slot_full[s] <= 1'b1;
        end else if (tile_release && head_slot == s[0]) begin
          slot_full[s] <= 1'b0;
        end
      end
      if (tile_release) begin
        head_slot <= ~head_slot;
      end
    end
  end

  // ==========================================================================
  // Pixel packing
  // ==========================================================================

  logic        take;
  logic        tile_open;
  logic [11:0] position;
  logic [11:0] index;
  logic        store;
  logic [47:0] packed_pixels;

  assign take  = pixel_valid && pixel_ready && !tile_abort;
  assign index = pixel_first ? 12'd0 : position;
  assign store = take && (pixel_first || tile_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      position  <= 12'd0;
      fill_slot <= 1'b0;
    end else if (tile_abort) begin
      tile_open <= 1'b0;
      position  <= 12'd0;
    end else if (store) begin
      position <= index + 12'd1;
      if (index == 12'd4095) begin
        tile_open <= 1'b0;
        fill_slot <= ~fill_slot;
      end else begin
        tile_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      case (index[1:0])
        2'd0:    packed_pixels[15:0]  <= pixel_data;
        2'd1:    packed_pixels[31:16] <= pixel_data;
        default: packed_pixels[47:32] <= pixel_data;
      endcase
    end
  end

  // ==========================================================================
  // Word write
  // ==========================================================================

  logic        write_valid;
  logic        write_slot;
  logic        write_odd;
  logic [8:0]  write_address;
  logic [63:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      tile_done   <= 1'b0;
    end else begin
      write_valid <= store && (index[1:0] == 2'd3);
      tile_done   <= store && (index == 12'd4095);
    end
  end

  // Word address (row / 2) * 16 + column / 4, odd rows in the second macro of the slot
  always_ff @(posedge clk) begin
    if (store && index[1:0] == 2'd3) begin
      write_slot    <= fill_slot;
      write_odd     <= index[6];
      write_address <= {index[11:7], index[5:2]};
      write_word    <= {pixel_data, packed_pixels};
    end
  end

  assign done_slot = write_slot;

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [63:0] macro_read_data [4];
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [8:0]  macro_address [4];

  // Slot 0 is in tb0 and tb1, slot 1 in tb2 and tb3, even rows in the first of each pair
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_write[m]   = write_valid && (write_slot == m[1]) && (write_odd == m[0]);
      macro_enable[m]  = macro_write[m] || (read_enable && read_slot == m[1]);
      macro_address[m] = macro_write[m] ? write_address : read_address;
    end
  end

  rfbe_sram_512x64 u_tb0 (
    .clk          (clk),
    .enable       (macro_enable[0]),
    .write        (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (write_word),
    .write_mask   ({64{1'b1}}),
    .read_data    (macro_read_data[0]),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_error   (bist_error[0])
  );

  rfbe_sram_512x64 u_tb1 (
    .clk          (clk),
    .enable       (macro_enable[1]),
    .write        (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (write_word),
    .write_mask   ({64{1'b1}}),
    .read_data    (macro_read_data[1]),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_error   (bist_error[1])
  );

  rfbe_sram_512x64 u_tb2 (
    .clk          (clk),
    .enable       (macro_enable[2]),
    .write        (macro_write[2]),
    .address      (macro_address[2]),
    .write_data   (write_word),
    .write_mask   ({64{1'b1}}),
    .read_data    (macro_read_data[2]),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_error   (bist_error[2])
  );

  rfbe_sram_512x64 u_tb3 (
    .clk          (clk),
    .enable       (macro_enable[3]),
    .write        (macro_write[3]),
    .address      (macro_address[3]),
    .write_data   (write_word),
    .write_mask   ({64{1'b1}}),
    .read_data    (macro_read_data[3]),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_error   (bist_error[3])
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic read_slot_issued;
  logic read_slot_held;
  logic read_pending;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_slot_issued <= read_slot;
    end
  end

  // Follows the wrapper, which holds its data until the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      read_slot_held <= 1'b0;
    end else begin
      read_pending <= read_enable;
      if (read_pending) begin
        read_slot_held <= read_slot_issued;
      end
    end
  end

  assign read_data = read_slot_held ? {macro_read_data[3], macro_read_data[2]}
                                   : {macro_read_data[1], macro_read_data[0]};

endmodule
