// ============================================================================
// standin_encoder.sv : raw-pixel stand-in for rfbe_encoder in benches
// ============================================================================

// Reads the whole slot, releases it, then sends the tile's pixels in raster order, two bytes
// each, in beats of 1 to 4 bytes on the stream that CTRL.ENC selected at hand-off, with the
// CTRL.DEPTH of the hand-off on zrle_depth. It waits for frame_done before it takes the next tile.

module rfbe_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         encoding,
  input  logic [2:0]   depth,
  input  logic         tile_valid,
  input  logic         tile_slot,
  output logic         tile_release,
  output logic         read_enable,
  output logic         read_slot,
  output logic [8:0]   read_address,
  input  logic [127:0] read_data,
  output logic         hex_valid,
  input  logic         hex_ready,
  output logic [31:0]  hex_data,
  output logic [2:0]   hex_count,
  output logic         hex_last,
  output logic         zrle_valid,
  input  logic         zrle_ready,
  output logic [31:0]  zrle_data,
  output logic [2:0]   zrle_count,
  output logic         zrle_last,
  output logic [2:0]   zrle_depth,
  input  logic         frame_done,
  output logic         busy
);

  localparam int TILE_BYTES = 8192;

  logic [7:0] tile_bytes [TILE_BYTES];
  int         step;
  int         address;
  int         position;
  logic       tile_zrle;
  logic [31:0] beat_data;
  int          beat_bytes;

  assign zrle_data  = hex_data;
  assign zrle_count = hex_count;
  assign zrle_last  = hex_last;

  function automatic logic [7:0] byte_at(input int index);
    return (index < TILE_BYTES) ? tile_bytes[index] : 8'd0;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= 0;
      tile_release <= 1'b0;
      read_enable  <= 1'b0;
      hex_valid    <= 1'b0;
      zrle_valid   <= 1'b0;
      zrle_depth   <= 3'd0;
      busy         <= 1'b0;
      address      <= 0;
      position     <= 0;
    end else begin
      tile_release <= 1'b0;
      case (step)
        // hand-off
        0: begin
          if (tile_valid) begin
            step       <= 1;
            busy       <= 1'b1;
            address    <= 0;
            read_slot  <= tile_slot;
            tile_zrle  <= encoding;
            zrle_depth <= depth;
          end
        end

        // read the slot: the read presented in cycle n returns in cycle n + 2
        1: begin
          read_enable  <= (address < 512);
          read_address <= 9'(address);
          if (address >= 3) begin
            for (int lane = 0; lane < 4; lane++) begin
              int word;
              int row;
              int column;
              word   = address - 3;
              row    = (word / 16) * 2;
              column = (word % 16) * 4 + lane;
              tile_bytes[(row * 64 + column) * 2]           <= read_data[lane*16 +: 8];
              tile_bytes[(row * 64 + column) * 2 + 1]       <= read_data[lane*16 + 8 +: 8];
              tile_bytes[((row + 1) * 64 + column) * 2]     <= read_data[64 + lane*16 +: 8];
              tile_bytes[((row + 1) * 64 + column) * 2 + 1] <= read_data[64 + lane*16 + 8 +: 8];
            end
          end
          if (address == 514) begin
            step         <= 2;
            tile_release <= 1'b1;
            busy         <= 1'b0;
            position     <= 0;
          end
          address <= address + 1;
        end

        // send
        2: begin
          if ((hex_valid && hex_ready) || (zrle_valid && zrle_ready) || !(hex_valid || zrle_valid)) begin
            if (position >= TILE_BYTES) begin
              hex_valid  <= 1'b0;
              zrle_valid <= 1'b0;
              step       <= 3;
            end else begin
              beat_bytes = 1 + ($urandom % 4);
              if (position + beat_bytes > TILE_BYTES) begin
                beat_bytes = TILE_BYTES - position;
              end
              hex_data   <= {byte_at(position + 3), byte_at(position + 2), byte_at(position + 1), byte_at(position)};
              hex_count  <= 3'(beat_bytes);
              hex_last   <= (position + beat_bytes == TILE_BYTES);
              hex_valid  <= !tile_zrle;
              zrle_valid <= tile_zrle;
              position   <= position + beat_bytes;
            end
          end
        end

        3: begin
          if (frame_done) begin
            step <= 0;
          end
        end

        default: begin
          step <= 0;
        end
      endcase
    end
  end

endmodule
