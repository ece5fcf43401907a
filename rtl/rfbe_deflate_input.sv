// ============================================================================
// rfbe_deflate_input.sv : input byte ring, tile queue and history writes
// ============================================================================

module rfbe_deflate_input (
  input  logic        clk,
  input  logic        rst_n,

  // beats from the input queue
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic [2:0]  beat_count,
  input  logic        beat_last,
  input  logic        beat_new_stream,
  input  logic [2:0]  beat_depth,
  output logic        beat_take,

  // engine state
  input  logic [15:0] retire_position,
  input  logic        hungry,
  output logic [15:0] written,

  // history writes
  output logic        write_request,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  input  logic        write_grant,

  // oldest tile
  output logic        tile_valid,
  output logic [15:0] tile_start,
  output logic [15:0] tile_end,
  output logic        tile_end_known,
  output logic        tile_new_stream,
  output logic [2:0]  tile_depth,
  output logic [11:0] tile_since,
  input  logic        tile_pop
);

  localparam logic [15:0] LOOKAHEAD = 16'd262;

  logic [7:0]  ring [16];
  logic [15:0] fill;
  logic        in_tile;
  logic [11:0] since_fill;

  // ==========================================================================
  // Tile queue
  // ==========================================================================

  logic [15:0] queue_start     [2];
  logic [15:0] queue_end       [2];
  logic        queue_end_known [2];
  logic        queue_new       [2];
  logic [2:0]  queue_depth     [2];
  logic [11:0] queue_since     [2];
  logic        queue_head;
  logic [1:0]  queue_count;
  logic        queue_tail;
  logic        open_index;

  assign queue_tail = queue_head ^ queue_count[0];
  assign open_index = queue_head ^ (queue_count == 2'd2);

  assign tile_valid      = (queue_count != 2'd0);
  assign tile_start      = queue_start[queue_head];
  assign tile_end        = queue_end[queue_head];
  assign tile_end_known  = queue_end_known[queue_head];
  assign tile_new_stream = queue_new[queue_head];
  assign tile_depth      = queue_depth[queue_head];
  assign tile_since      = queue_since[queue_head];

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================

  logic [4:0]  ring_used;
  logic [2:0]  count;
  logic        first_beat;
  logic        new_stream;
  logic        room;
  logic [15:0] base;
  logic [15:0] beat_end;
  logic [11:0] since_base;
  logic [12:0] since_sum;

  assign ring_used  = 5'(fill - written);
  assign count      = (beat_count > 3'd4) ? 3'd4 : beat_count;
  assign first_beat = !in_tile;
  assign new_stream = first_beat && beat_new_stream;

  // A new stream starts from position 0, so it waits until the engine has left the last one
  always_comb begin
    room = (5'd16 - ring_used) >= {2'b00, count};
    if (first_beat) begin
      room = room && (queue_count != 2'd2);
      if (beat_new_stream) begin
        room = room && (queue_count == 2'd0) && (ring_used == 5'd0);
      end
    end
  end

  assign beat_take     = beat_valid && room;
  assign base          = new_stream ? 16'd0 : fill;
  assign beat_end      = base + {13'd0, count};

  // Bytes since the stream began, at fill, held at 4,095
  assign since_base = new_stream ? 12'd0 : since_fill;
  assign since_sum  = {1'b0, since_base} + {10'd0, count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill        <= 16'd0;
      in_tile     <= 1'b0;
      since_fill  <= 12'd0;
      queue_head  <= 1'b0;
      queue_count <= 2'd0;
      for (int i = 0; i < 2; i++) begin
        queue_start[i]     <= 16'd0;
        queue_end[i]       <= 16'd0;
        queue_end_known[i] <= 1'b0;
        queue_new[i]       <= 1'b0;
        queue_depth[i]     <= 3'd0;
        queue_since[i]     <= 12'd0;
      end
    end else begin
      if (beat_take) begin
        fill       <= beat_end;
        in_tile    <= !beat_last;
        since_fill <= since_sum[12] ? 12'd4095 : since_sum[11:0];
        if (first_beat) begin
          queue_start[queue_tail]     <= base;
          queue_end_known[queue_tail] <= 1'b0;
          queue_new[queue_tail]       <= new_stream;
          queue_depth[queue_tail]     <= beat_depth;
          queue_since[queue_tail]     <= since_base;
        end
        if (beat_last) begin
          queue_end[first_beat ? queue_tail : open_index]       <= beat_end;
          queue_end_known[first_beat ? queue_tail : open_index] <= 1'b1;
        end
      end
      if (tile_pop) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + {1'b0, beat_take && first_beat} - {1'b0, tile_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      for (int i = 0; i < 4; i++) begin
        if (beat_take && i < int'(count) && 4'(base + 16'(i)) == 4'(slot)) begin
          ring[slot] <= beat_data[8 * i +: 8];
        end
      end
    end
  end

  // ==========================================================================
  // History writes
  // ==========================================================================

  // Bytes go into hist a word at a time. A part word is written at a tile's end, or
  // while the engine waits for bytes, which the lookahead limit can cut short.
  logic [3:0]  word_room;
  logic [15:0] limit_room;
  logic [4:0]  write_count;
  logic [15:0] write_end;

  assign word_room  = 4'd8 - {1'b0, written[2:0]};
  assign limit_room = retire_position + LOOKAHEAD - written;

  always_comb begin
    write_count = ring_used;
    if ({1'b0, word_room} < write_count) begin
      write_count = {1'b0, word_room};
    end
    if (limit_room > LOOKAHEAD) begin
      write_count = 5'd0;
    end else if (limit_room < 16'(write_count)) begin
      write_count = 5'(limit_room);
    end
  end

  assign write_end     = written + 16'(write_count);
  assign write_request = (write_count != 5'd0)
                      && (write_count == {1'b0, word_room} || (!in_tile && write_count == ring_used) || hungry);
  assign write_address = written[11:3];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      write_data[8 * lane +: 8] = ring[{written[3], 3'(lane)}];
      write_mask[8 * lane +: 8] = {8{(3'(lane) >= written[2:0]) && (4'(lane) < {1'b0, written[2:0]} + write_count[3:0])}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 16'd0;
    end else if (beat_take && new_stream) begin
      written <= 16'd0;
    end else if (write_grant) begin
      written <= write_end;
    end
  end

endmodule
