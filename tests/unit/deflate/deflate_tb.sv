// ============================================================================
// deflate_tb.sv : unit testbench of the deflate partition
// ============================================================================

`timescale 1ns / 1ps

module deflate_tb;

  // ==========================================================================
  // Partition
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        pipe_rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic [2:0]  in_count;
  logic        in_last;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic [2:0]  out_count;
  logic        out_last;
  logic        out_new_stream;
  logic        restart;
  logic [2:0]  depth;
  logic        bist_start;
  logic        bist_running;
  logic [3:0]  bist_fail;
  logic [3:0]  scan_out;

  rfbe_deflate u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pipe_rst_n     (pipe_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_count       (in_count),
    .in_last        (in_last),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_count      (out_count),
    .out_last       (out_last),
    .out_new_stream (out_new_stream),
    .restart        (restart),
    .depth          (depth),
    .bist_start     (bist_start),
    .bist_running   (bist_running),
    .bist_fail      (bist_fail),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // ==========================================================================
  // Run files
  // ==========================================================================

  integer stimulus;
  integer log;
  integer cycle;
  integer seed;
  integer in_gap_percent;
  integer out_stall_percent;
  integer tiles_sent;
  integer tiles_done;
  string  path;
  logic   in_first;
  byte    tile_bytes [$];
  integer code;
  integer value;
  integer count;
  integer tile_depth;
  integer restart_beat;
  integer guard;
  string  command;
  string  comment;
  logic   depth_timed;
  logic   depth_pending;
  integer depth_lead;
  integer depth_lag;
  integer depth_after;
  logic   depth_logged;
  integer depth_seen;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("FAIL: no +stimulus");
      $finish;
    end
    stimulus = $fopen(path, "r");
    if (stimulus == 0) begin
      $display("FAIL: cannot read %s", path);
      $finish;
    end
    if (!$value$plusargs("log=%s", path)) begin
      $display("FAIL: no +log");
      $finish;
    end
    log = $fopen(path, "w");
    if (log == 0) begin
      $display("FAIL: cannot write %s", path);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  always @(negedge clk) begin
    out_ready <= ($urandom % 100) >= out_stall_percent;
  end

  always @(posedge clk) begin
    if (rst_n && pipe_rst_n && out_valid && out_ready) begin
      $fdisplay(log, "O %0d %0d %08x %0d %0d", cycle, out_count, out_data, out_last, out_new_stream);
      if (out_last) begin
        tiles_done <= tiles_done + 1;
      end
    end
    if (rst_n && pipe_rst_n && in_valid && in_ready && in_first) begin
      $fdisplay(log, "A %0d %0d", cycle, depth);
    end
  end

  // depth as seen at each edge, logged when it changes
  always @(posedge clk) begin
    if (!rst_n) begin
      depth_logged <= 1'b0;
    end else if (!depth_logged || int'(depth) != depth_seen) begin
      $fdisplay(log, "D %0d %0d", cycle, depth);
      depth_seen   <= int'(depth);
      depth_logged <= 1'b1;
    end
  end

  // ==========================================================================
  // Memory presets
  // ==========================================================================

  // Presets are written with the pipeline held in reset, because the partition
  // clears its tables as soon as the reset ends
  task automatic hold_pipe();
    wait_drained();
    pipe_rst_n = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic release_pipe();
    pipe_rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic preset(input integer value);
    for (int i = 0; i < 512; i++) begin
      u_dut.u_head.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = value[15:0];
      u_dut.u_link0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = {4{value[15:0]}};
      u_dut.u_link1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = {4{value[15:0]}};
      u_dut.u_hist.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = {$urandom, $urandom};
    end
  endtask

  task automatic preset_tables();
    integer entry;
    for (int i = 0; i < 512; i++) begin
      code = $fscanf(stimulus, "%h", entry);
      u_dut.u_head.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = entry[15:0];
      u_dut.u_hist.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = {$urandom, $urandom};
    end
    for (int i = 0; i < 4096; i++) begin
      code = $fscanf(stimulus, "%h", entry);
      if (i[2]) begin
        u_dut.u_link1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i[11:3]][16 * i[1:0] +: 16] = entry[15:0];
      end else begin
        u_dut.u_link0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i[11:3]][16 * i[1:0] +: 16] = entry[15:0];
      end
    end
  endtask

  // ==========================================================================
  // Driver
  // ==========================================================================


  task automatic wait_drained();
    guard = 0;
    while (tiles_done < tiles_sent) begin
      @(negedge clk);
      guard = guard + 1;
      if (guard > 2000000) begin
        $display("FAIL: output stopped with %0d of %0d tiles", tiles_done, tiles_sent);
        $fdisplay(log, "X timeout");
        $finish;
      end
    end
  endtask

  // Timed depth: the tile's depth is driven from depth_lead cycles before the edge
  // that takes its first beat until depth_lag cycles after it, then depth_after.
  // Before that window depth keeps the value left by the tile ahead.
  task automatic change_depth_later();
    integer lag;
    integer after;
    lag = depth_lag;
    after = depth_after;
    depth_pending = 1'b1;
    fork
      begin
        repeat (lag) @(negedge clk);
        depth = after[2:0];
        depth_pending = 1'b0;
      end
    join_none
  endtask

  task automatic send_tile();
    integer offset;
    integer beat;
    offset = 0;
    beat = 0;
    while (depth_pending) begin
      @(negedge clk);
    end
    if (!depth_timed) begin
      depth = tile_depth[2:0];
    end
    while (offset < tile_bytes.size()) begin
      while (($urandom % 100) < in_gap_percent) begin
        in_valid = 1'b0;
        @(negedge clk);
      end

      // The port idles through the lead, so the take follows the change by at least
      // depth_lead cycles
      if (offset == 0 && depth_timed && depth_lead > 0) begin
        in_valid = 1'b0;
        while (!in_ready) begin
          @(negedge clk);
        end
        depth = tile_depth[2:0];
        repeat (depth_lead) @(negedge clk);
      end
      in_valid = 1'b1;
      in_first = (offset == 0);
      in_count = (tile_bytes.size() - offset >= 4) ? 3'd4 : 3'(tile_bytes.size() - offset);
      in_last  = (offset + int'(in_count) >= tile_bytes.size());
      in_data  = 32'd0;
      for (int i = 0; i < int'(in_count); i++) begin
        in_data[8 * i +: 8] = tile_bytes[offset + i];
      end
      restart = (beat == restart_beat);

      // in_ready is a register, so its value here is the one sampled at the next edge
      while (!in_ready) begin
        @(negedge clk);
      end
      if (offset == 0 && depth_timed) begin
        depth = tile_depth[2:0];
      end
      @(negedge clk);
      if (offset == 0 && depth_timed) begin
        change_depth_later();
      end
      restart = 1'b0;
      offset = offset + int'(in_count);
      beat = beat + 1;
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    depth_timed = 1'b0;
    tiles_sent = tiles_sent + 1;
  endtask

  initial begin
    rst_n = 1'b0;
    pipe_rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = 32'd0;
    in_count = 3'd0;
    in_last = 1'b0;
    restart = 1'b0;
    depth = 3'd3;
    depth_timed = 1'b0;
    depth_pending = 1'b0;
    bist_start = 1'b0;
    in_gap_percent = 0;
    out_stall_percent = 0;
    tiles_sent = 0;
    tiles_done = 0;
    #1;
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    pipe_rst_n = 1'b1;
    @(negedge clk);

    forever begin
      code = $fscanf(stimulus, "%s", command);
      if (code != 1) begin
        $display("FAIL: stimulus ends without E");
        $fdisplay(log, "X stimulus");
        $finish;
      end
      if (command == "//") begin
        code = $fgets(comment, stimulus);
      end else if (command == "M") begin
        hold_pipe();
        preset_tables();
        release_pipe();
      end else if (command == "I") begin
        code = $fscanf(stimulus, "%h", value);
        hold_pipe();
        preset(value);
        release_pipe();
      end else if (command == "Q") begin
        code = $fscanf(stimulus, "%d %d", in_gap_percent, out_stall_percent);
      end else if (command == "P") begin
        wait_drained();
        pipe_rst_n = 1'b0;
        repeat (5) @(negedge clk);
        pipe_rst_n = 1'b1;
        @(negedge clk);
        $fdisplay(log, "P %0d", cycle);
      end else if (command == "B") begin
        wait_drained();
        pipe_rst_n = 1'b0;
        repeat (2) @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        guard = 0;
        while (!bist_running && guard < 100) begin
          @(negedge clk);
          guard = guard + 1;
        end
        while (bist_running && guard < 100000) begin
          @(negedge clk);
          guard = guard + 1;
        end
        $fdisplay(log, "B %0d %0d %0d", guard, bist_running, bist_fail);
        repeat (4) @(negedge clk);
        pipe_rst_n = 1'b1;
        @(negedge clk);
      end else if (command == "T") begin
        code = $fscanf(stimulus, "%d %d %d", tile_depth, count, restart_beat);
        tile_bytes.delete();
        for (int i = 0; i < count; i++) begin
          code = $fscanf(stimulus, "%h", value);
          tile_bytes.push_back(value[7:0]);
        end
        send_tile();
      end else if (command == "D") begin
        code = $fscanf(stimulus, "%d %d %d", depth_lead, depth_lag, depth_after);
        depth_timed = 1'b1;
      end else if (command == "S") begin
        restart = 1'b1;
        @(negedge clk);
        restart = 1'b0;
        repeat (2) @(negedge clk);
      end else if (command == "W") begin
        wait_drained();
      end else if (command == "E") begin
        wait_drained();
        repeat (10) @(negedge clk);
        $fdisplay(log, "E %0d", cycle);
        $fclose(log);
        $finish;
      end else begin
        $display("FAIL: stimulus command %s", command);
        $fdisplay(log, "X command");
        $finish;
      end
    end
  end

endmodule
