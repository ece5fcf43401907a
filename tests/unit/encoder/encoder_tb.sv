// ============================================================================
// encoder_tb.sv : rfbe_encoder against the reference model bytes
// ============================================================================

`timescale 1ns / 1ps

module encoder_tb;

  parameter int PALETTE_ENTRIES = 16;

  localparam int MAX_TILES = 64;
  localparam int MAX_BYTES = MAX_TILES * 8208;
  localparam int TIMEOUT   = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.235 clk = ~clk;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string vectors;
  int    tiles;
  int    hex_stall;
  int    zrle_stall;
  int    hex_frame_delay;
  int    zrle_frame_delay;
  int    seed;
  int    reset_at;
  int    zrle_burst;
  int    depth_change;
  int    encoding_change;
  int    tile_limit;
  int    fill_cycles;

  logic [15:0] tile_pixels [MAX_TILES*4096];
  logic [3:0]  tile_encoding [MAX_TILES];
  logic [23:0] tile_length [MAX_TILES];
  logic [7:0]  expected [MAX_BYTES];
  int          tile_offset [MAX_TILES];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "FAIL: +vectors=PATH is required");
    end
    if (!$value$plusargs("tiles=%d", tiles)) begin
      $fatal(1, "FAIL: +tiles=N is required");
    end
    if (!$value$plusargs("hex_stall=%d", hex_stall)) hex_stall = 0;
    if (!$value$plusargs("zrle_stall=%d", zrle_stall)) zrle_stall = 0;
    if (!$value$plusargs("hex_frame_delay=%d", hex_frame_delay)) hex_frame_delay = 3;
    if (!$value$plusargs("zrle_frame_delay=%d", zrle_frame_delay)) zrle_frame_delay = 60;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("zrle_burst=%d", zrle_burst)) zrle_burst = 0;
    if (!$value$plusargs("depth_change=%d", depth_change)) depth_change = 0;
    if (!$value$plusargs("encoding_change=%d", encoding_change)) encoding_change = 0;
    if (!$value$plusargs("tile_limit=%d", tile_limit)) tile_limit = 0;
    if (!$value$plusargs("fill_cycles=%d", fill_cycles)) fill_cycles = 0;
    $readmemh({vectors, ".tiles.hex"}, tile_pixels, 0, tiles * 4096 - 1);
    $readmemh({vectors, ".enc.hex"}, tile_encoding, 0, tiles - 1);
    $readmemh({vectors, ".len.hex"}, tile_length, 0, tiles - 1);
    tile_offset[0] = 0;
    for (int n = 1; n < tiles; n++) begin
      tile_offset[n] = tile_offset[n - 1] + int'(tile_length[n - 1]);
    end
    $readmemh({vectors, ".bytes.hex"}, expected, 0, tile_offset[tiles - 1] + int'(tile_length[tiles - 1]) - 1);
    for (int n = 0; n < tiles; n++) begin
      if (tile_pixels[n * 4096 + 4095] === 16'hxxxx || tile_length[n] === 24'hxxxxxx) begin
        $fatal(1, "FAIL: vectors %s hold fewer than %0d tiles", vectors, tiles);
      end
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         encoding;
  logic [2:0]   depth = 3'd0;
  logic         tile_valid;
  logic         tile_slot;
  logic         tile_release;
  logic         read_enable;
  logic         read_slot;
  logic [8:0]   read_address;
  logic [127:0] read_data;
  logic         hex_valid;
  logic         hex_ready;
  logic [31:0]  hex_data;
  logic [2:0]   hex_count;
  logic         hex_last;
  logic         zrle_valid;
  logic         zrle_ready;
  logic [31:0]  zrle_data;
  logic [2:0]   zrle_count;
  logic         zrle_last;
  logic [2:0]   zrle_depth;
  logic         frame_done;
  logic         busy;

  rfbe_encoder #(
    .PALETTE_ENTRIES (PALETTE_ENTRIES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .encoding     (encoding),
    .depth        (depth),
    .tile_valid   (tile_valid),
    .tile_slot    (tile_slot),
    .tile_release (tile_release),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_address (read_address),
    .read_data    (read_data),
    .hex_valid    (hex_valid),
    .hex_ready    (hex_ready),
    .hex_data     (hex_data),
    .hex_count    (hex_count),
    .hex_last     (hex_last),
    .zrle_valid   (zrle_valid),
    .zrle_ready   (zrle_ready),
    .zrle_data    (zrle_data),
    .zrle_count   (zrle_count),
    .zrle_last    (zrle_last),
    .zrle_depth   (zrle_depth),
    .frame_done   (frame_done),
    .busy         (busy)
  );

  // ==========================================================================
  // Slots, filled as soon as they are free
  // ==========================================================================

  logic [15:0] slot [2][4096];
  logic [1:0]  slot_full;
  int          slot_tile [2];
  logic        head;
  int          next_fill;
  longint      slot_ready [2];
  longint      fill_free;
  int          errors;
  longint      cycle;

  // A slot is handed over fill_cycles after its fill begins, one fill at a time
  assign tile_valid = slot_full[head] && cycle >= slot_ready[head];
  assign tile_slot  = head;

  // With encoding_change set, the encoding input is turned over while a tile is held
  assign encoding = tile_valid ? tile_encoding[slot_tile[head]][0] ^ (busy && encoding_change != 0) : 1'b0;

  // Depth changes every cycle without a held tile, so it differs on both sides of a take
  always_ff @(posedge clk) begin
    if (depth_change > 0 && (!busy || $urandom_range(99, 0) < depth_change)) begin
      depth <= depth + 3'($urandom_range(7, 1));
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      head      <= 1'b0;
      next_fill <= 0;
      fill_free <= 0;
    end else begin
      logic [1:0] full;
      full = slot_full;
      if (tile_release) begin
        if (!slot_full[head]) begin
          $display("FAIL: release of empty slot %0d at cycle %0d", head, cycle);
          errors++;
        end
        full[head] = 1'b0;
        head <= !head;
      end
      // The next tile goes into the slot after the last one filled
      if (next_fill < tiles && !full[next_fill % 2] && cycle >= fill_free) begin
        for (int i = 0; i < 4096; i++) begin
          slot[next_fill % 2][i] <= tile_pixels[next_fill * 4096 + i];
        end
        slot_tile[next_fill % 2] <= next_fill;
        slot_ready[next_fill % 2] <= cycle + longint'(fill_cycles);
        fill_free <= cycle + longint'(fill_cycles);
        full[next_fill % 2] = 1'b1;
        next_fill <= next_fill + 1;
      end
      slot_full <= full;
    end
  end

  // Read port with the wrapper's timing: data two cycles after the address
  logic       read_pending;
  logic [8:0] read_held_address;
  logic       read_held_slot;

  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    if (read_enable) begin
      read_held_address <= read_address;
      read_held_slot    <= read_slot;
      if (!busy || read_slot != head || !slot_full[read_slot]) begin
        $display("FAIL: read of slot %0d not held by the encoder at cycle %0d (%0d taken, %0d released)",
                 read_slot, cycle, taken, released);
        errors++;
      end
    end
    if (read_pending) begin
      for (int k = 0; k < 4; k++) begin
        int row;
        int column;
        row = int'(read_held_address[8:4]) * 2;
        column = int'(read_held_address[3:0]) * 4 + k;
        read_data[16*k +: 16]      <= slot[read_held_slot][row * 64 + column];
        read_data[64 + 16*k +: 16] <= slot[read_held_slot][(row + 1) * 64 + column];
      end
    end
  end

  // ==========================================================================
  // Streams and the framer's frame_done
  // ==========================================================================

  int     hex_tile;
  int     hex_position;
  int     zrle_tile;
  int     zrle_position;
  int     frames_done;
  int     frames_sent;
  longint frame_due [MAX_TILES];
  longint first_beat [MAX_TILES];
  longint last_beat [MAX_TILES];
  int     hex_random;
  int     zrle_random;

  // Next tile of an encoding, in tile order
  function automatic int next_of(input int from, input int kind);
    int n;
    n = from;
    while (n < tiles && tile_encoding[n] != 4'(kind)) begin
      n++;
    end
    return n;
  endfunction

  always_ff @(posedge clk) begin
    hex_random  <= $urandom_range(99, 0);
    zrle_random <= $urandom_range(99, 0);
  end

  // With zrle_burst set, the ZRLE ready holds for runs of 1 to zrle_burst cycles
  int   zrle_run;
  logic zrle_open;

  always_ff @(posedge clk) begin
    if (zrle_burst > 0) begin
      if (zrle_run <= 1) begin
        zrle_run  <= $urandom_range(zrle_burst, 1);
        zrle_open <= $urandom_range(99, 0) >= zrle_stall;
      end else begin
        zrle_run <= zrle_run - 1;
      end
    end
  end

  assign hex_ready  = rst_n && hex_random >= hex_stall;
  assign zrle_ready = rst_n && (zrle_burst > 0 ? zrle_open : zrle_random >= zrle_stall);

  task automatic take_beat(input int kind, input logic [31:0] data, input logic [2:0] count,
                           input logic last, ref int tile, ref int position);
    if (tile >= tiles) begin
      $display("FAIL: %s beat after the last tile at cycle %0d", kind ? "ZRLE" : "Hextile", cycle);
      errors++;
      return;
    end
    if (position == 0) begin
      first_beat[tile] = cycle;
      // The framer takes one stream at a time, so the tile before must be complete
      if (tile > 0 && last_beat[tile - 1] < 0) begin
        $display("FAIL: tile %0d starts before tile %0d has ended, cycle %0d", tile, tile - 1, cycle);
        errors++;
      end
    end
    if (count == 3'd0 || count > 3'd4) begin
      $display("FAIL: tile %0d beat count %0d", tile, count);
      errors++;
    end
    for (int b = 0; b < int'(count); b++) begin
      if (position >= int'(tile_length[tile])) begin
        $display("FAIL: tile %0d longer than %0d bytes", tile, tile_length[tile]);
        errors++;
        break;
      end
      if (data[8*b +: 8] !== expected[tile_offset[tile] + position]) begin
        if (errors < 20) begin
          $display("FAIL: tile %0d byte %0d is %02x, model %02x", tile, position, data[8*b +: 8],
                   expected[tile_offset[tile] + position]);
        end
        errors++;
      end
      position++;
    end
    if (last != (position == int'(tile_length[tile]))) begin
      $display("FAIL: tile %0d last flag %0d at byte %0d of %0d", tile, last, position, tile_length[tile]);
      errors++;
    end
    if (last) begin
      last_beat[tile] = cycle;
      frame_due[tile] = cycle + longint'(kind ? zrle_frame_delay : hex_frame_delay);
      tile = next_of(tile + 1, kind);
      position = 0;
    end
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hex_tile      <= next_of(0, 0);
      zrle_tile     <= next_of(0, 1);
      hex_position  <= 0;
      zrle_position <= 0;
      frames_done   <= 0;
      frame_done    <= 1'b0;
      for (int n = 0; n < MAX_TILES; n++) begin
        last_beat[n]  = -1;
        first_beat[n] = -1;
      end
    end else begin
      int tile;
      int position;
      if (hex_valid && hex_ready) begin
        tile = hex_tile;
        position = hex_position;
        take_beat(0, hex_data, hex_count, hex_last, tile, position);
        hex_tile <= tile;
        hex_position <= position;
      end
      if (zrle_valid && zrle_ready) begin
        tile = zrle_tile;
        position = zrle_position;
        take_beat(1, zrle_data, zrle_count, zrle_last, tile, position);
        zrle_tile <= tile;
        zrle_position <= position;
      end
      frame_done <= 1'b0;
      if (frames_done < tiles && last_beat[frames_done] >= 0 && cycle >= frame_due[frames_done]) begin
        frame_done <= 1'b1;
        frames_done <= frames_done + 1;
      end
    end
  end

  // ==========================================================================
  // Hand-off order and cycles per tile
  // ==========================================================================

  int         taken;
  int         released;
  longint     take_cycle;
  longint     tile_cycles [MAX_TILES];
  logic       busy_before;
  logic       held_too_long;
  logic [2:0] depth_before;
  logic [2:0] tile_depth [MAX_TILES];

  always_ff @(posedge clk) begin
    busy_before  <= busy;
    depth_before <= depth;
    if (!rst_n) begin
      taken    <= 0;
      released <= 0;
    end
    if (rst_n && busy && !busy_before) begin
      take_cycle        <= cycle - 1;
      tile_depth[taken] <= depth_before;
      held_too_long     <= 1'b0;
      // A change of encoding waits for the framer to finish the tile before
      if (taken > 0 && tile_encoding[taken] != tile_encoding[taken - 1] && frames_done < taken) begin
        $display("FAIL: tile %0d taken before frame_done of tile %0d, cycle %0d", taken, taken - 1, cycle);
        errors++;
      end
      taken <= taken + 1;
    end
    if (rst_n && tile_release) begin
      if (released >= taken) begin
        $display("FAIL: release at cycle %0d with no tile held (%0d taken, %0d released)", cycle, taken, released);
        errors++;
      end
      tile_cycles[released] <= cycle - take_cycle;
      released <= released + 1;
    end
    if (rst_n && busy && busy_before && tile_limit > 0 && !held_too_long
        && cycle - take_cycle > longint'(tile_limit)) begin
      $display("FAIL: tile %0d held for more than %0d cycles, cycle %0d", taken - 1, tile_limit, cycle);
      held_too_long <= 1'b1;
      errors++;
    end
  end

  // Every ZRLE beat carries the depth of its tile at the take
  int depth_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_errors <= 0;
    end else if (zrle_valid) begin
      if (zrle_tile >= taken) begin
        $display("FAIL: ZRLE beat of tile %0d before its take, cycle %0d", zrle_tile, cycle);
        errors++;
      end else if (zrle_depth !== tile_depth[zrle_tile]) begin
        if (depth_errors < 10) begin
          $display("FAIL: tile %0d byte %0d depth %0d, %0d at its take, cycle %0d", zrle_tile, zrle_position,
                   zrle_depth, tile_depth[zrle_tile], cycle);
        end
        depth_errors <= depth_errors + 1;
        errors++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string names [2];
    longint sum [2];
    longint most [2];
    int count [2];
    names[0] = "Hextile";
    names[1] = "ZRLE";
    errors = 0;
    cycle = 0;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // A reset in mid-run discards everything in flight; the tiles then run again from the first
    if (reset_at > 0) begin
      while (cycle < longint'(reset_at)) begin
        @(posedge clk);
      end
      $display("reset at cycle %0d: %0d tiles framed, %0d released", cycle, frames_done, released);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      rst_n = 1'b1;
    end

    while (frames_done < tiles && cycle < longint'(TIMEOUT) * longint'(tiles + 2)) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);

    if (frames_done < tiles) begin
      $display("FAIL: %0d of %0d tiles framed after %0d cycles", frames_done, tiles, cycle);
      errors++;
    end
    if (released != tiles) begin
      $display("FAIL: %0d releases for %0d tiles", released, tiles);
      errors++;
    end

    for (int k = 0; k < 2; k++) begin
      sum[k] = 0;
      most[k] = 0;
      count[k] = 0;
    end
    for (int n = 0; n < released; n++) begin
      int k;
      k = int'(tile_encoding[n]);
      $display("tile %2d %-7s cycles %5d bytes %5d", n, names[k], tile_cycles[n], tile_length[n]);
      sum[k] += tile_cycles[n];
      count[k]++;
      if (tile_cycles[n] > most[k]) begin
        most[k] = tile_cycles[n];
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (count[k] > 0) begin
        $display("%s cycles per tile: mean %0.1f max %0d over %0d tiles", names[k],
                 real'(sum[k]) / real'(count[k]), most[k], count[k]);
      end
    end
    if (errors == 0) begin
      $display("PASS %s", vectors);
    end else begin
      $display("FAIL %s: %0d errors", vectors, errors);
    end
    $finish;
  end

endmodule
