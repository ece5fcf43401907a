// ============================================================================
// rfbe_deflate.sv : deflate partition with its macros and BIST
// ============================================================================

module rfbe_deflate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_rst_n,

  // ZRLE bytes in
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_count,
  input  logic        in_last,

  // zlib bytes out
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [2:0]  out_count,
  output logic        out_last,
  output logic        out_new_stream,

  // control
  input  logic        restart,
  input  logic [2:0]  depth,

  // BIST
  input  logic        bist_start,
  output logic        bist_running,
  output logic [3:0]  bist_fail,

  // scan, stitched after synthesis
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int INPUT_ENTRIES = 4;

  assign scan_out = 4'b0000;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic [2:0]  in_count_q;
  logic        in_last_q;
  logic        in_ready_d;
  logic        out_ready_q;
  logic        restart_q;
  logic [2:0]  depth_q;
  logic        bist_start_q;

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      in_valid_q  <= 1'b0;
      in_ready_d  <= 1'b0;
      out_ready_q <= 1'b0;
      restart_q   <= 1'b0;
      depth_q     <= 3'd0;
    end else begin
      in_valid_q  <= in_valid;
      in_ready_d  <= in_ready;
      out_ready_q <= out_ready;
      restart_q   <= restart;
      depth_q     <= depth;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q  <= in_data;
    in_count_q <= in_count;
    in_last_q  <= in_last;
  end

  // BIST is started while the pipeline is held in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  // ==========================================================================
  // Input queue
  // ==========================================================================

  // A beat is known to be taken one cycle after the port took it, so in_ready keeps
  // room for that beat and the next. Each entry carries the depth sampled with its
  // beat at the port, and a tile is compressed at the depth of its first beat.
  logic [39:0] input_data [INPUT_ENTRIES];
  logic [1:0]  input_read;
  logic [1:0]  input_write;
  logic [2:0]  input_count;
  logic [2:0]  input_count_next;
  logic        input_push;
  logic        input_pop;
  logic [39:0] input_head;
  logic        input_new_stream;

  assign input_push       = in_valid_q && in_ready_d;
  assign input_head       = input_data[input_read];
  assign input_count_next = input_count + {2'd0, input_push} - {2'd0, input_pop};

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      input_read  <= 2'd0;
      input_write <= 2'd0;
      input_count <= 3'd0;
      in_ready    <= 1'b0;
    end else begin
      if (input_push) begin
        input_write <= input_write + 2'd1;
      end
      if (input_pop) begin
        input_read <= input_read + 2'd1;
      end
      input_count <= input_count_next;
      in_ready    <= (input_count_next + {2'd0, in_ready}) < 3'(INPUT_ENTRIES);
    end
  end

  always_ff @(posedge clk) begin
    if (input_push) begin
      input_data[input_write] <= {depth_q, input_new_stream, in_last_q, in_count_q, in_data_q};
    end
  end

  // ==========================================================================
  // Stream control
  // ==========================================================================

  // A restart marks the next tile whose first beat the port takes, so it is kept in
  // order with the beats. After a pipeline reset the next tile begins a new stream.
  logic restart_pending;
  logic port_in_tile;
  logic first_push;
  logic stream_next;

  assign first_push       = input_push && !port_in_tile;
  assign input_new_stream = restart_pending || restart_q;

  // Every byte taken so far has reached the input side and the next tile begins a
  // new stream, so the engine may clear its tables before that tile arrives
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      restart_pending <= 1'b1;
      port_in_tile    <= 1'b0;
      stream_next     <= 1'b0;
    end else begin
      stream_next <= restart_pending && !port_in_tile && input_count == 3'd0;
      if (first_push) begin
        restart_pending <= 1'b0;
      end else if (restart_q) begin
        restart_pending <= 1'b1;
      end
      if (input_push) begin
        port_in_tile <= !in_last_q;
      end
    end
  end

  // ==========================================================================
  // Input side, match engine and coder
  // ==========================================================================

  logic [15:0] written;
  logic [15:0] retire_position;
  logic        hungry;
  logic        write_request;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        write_grant;
  logic        tile_valid;
  logic [15:0] tile_start;
  logic [15:0] tile_end;
  logic        tile_end_known;
  logic        tile_new_stream;
  logic [2:0]  tile_depth;
  logic [11:0] tile_since;
  logic        tile_pop;

  rfbe_deflate_input u_input (
    .clk             (clk),
    .rst_n           (pipe_rst_n),
    .beat_valid      (input_count != 3'd0),
    .beat_data       (input_head[31:0]),
    .beat_count      (input_head[34:32]),
    .beat_last       (input_head[35]),
    .beat_new_stream (input_head[36]),
    .beat_take       (input_pop),
    .beat_depth      (input_head[39:37]),
    .retire_position (retire_position),
    .hungry          (hungry),
    .written         (written),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .write_grant     (write_grant),
    .tile_valid      (tile_valid),
    .tile_start      (tile_start),
    .tile_end        (tile_end),
    .tile_end_known  (tile_end_known),
    .tile_new_stream (tile_new_stream),
    .tile_depth      (tile_depth),
    .tile_since      (tile_since),
    .tile_pop        (tile_pop)
  );

  logic        symbol_valid;
  logic [1:0]  symbol_kind;
  logic [8:0]  symbol_length;
  logic [11:0] symbol_distance;
  logic        symbol_new_stream;
  logic        symbol_ready;

  logic        head_enable;
  logic        head_write;
  logic [8:0]  head_address;
  logic [15:0] head_write_data;
  logic [15:0] head_read_data;
  logic        link0_enable;
  logic        link0_write;
  logic [8:0]  link0_address;
  logic [63:0] link0_read_data;
  logic        link1_enable;
  logic        link1_write;
  logic [8:0]  link1_address;
  logic [63:0] link1_read_data;
  logic [63:0] link_write_data;
  logic [63:0] link_write_mask;
  logic        hist_enable;
  logic        hist_write;
  logic [8:0]  hist_address;
  logic [63:0] hist_write_data;
  logic [63:0] hist_write_mask;
  logic [63:0] hist_read_data;

  rfbe_deflate_engine u_engine (
    .clk               (clk),
    .rst_n             (pipe_rst_n),
    .tile_valid        (tile_valid),
    .tile_start        (tile_start),
    .tile_end          (tile_end),
    .tile_end_known    (tile_end_known),
    .tile_new_stream   (tile_new_stream),
    .tile_depth        (tile_depth),
    .tile_since        (tile_since),
    .tile_pop          (tile_pop),
    .stream_next       (stream_next),
    .written           (written),
    .retire_position   (retire_position),
    .hungry            (hungry),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_mask        (write_mask),
    .write_grant       (write_grant),
    .symbol_valid      (symbol_valid),
    .symbol_kind       (symbol_kind),
    .symbol_length     (symbol_length),
    .symbol_distance   (symbol_distance),
    .symbol_new_stream (symbol_new_stream),
    .symbol_ready      (symbol_ready),
    .head_enable       (head_enable),
    .head_write        (head_write),
    .head_address      (head_address),
    .head_write_data   (head_write_data),
    .head_read_data    (head_read_data),
    .link0_enable      (link0_enable),
    .link0_write       (link0_write),
    .link0_address     (link0_address),
    .link0_read_data   (link0_read_data),
    .link1_enable      (link1_enable),
    .link1_write       (link1_write),
    .link1_address     (link1_address),
    .link1_read_data   (link1_read_data),
    .link_write_data   (link_write_data),
    .link_write_mask   (link_write_mask),
    .hist_enable       (hist_enable),
    .hist_write        (hist_write),
    .hist_address      (hist_address),
    .hist_write_data   (hist_write_data),
    .hist_write_mask   (hist_write_mask),
    .hist_read_data    (hist_read_data)
  );

  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic [2:0]  beat_count;
  logic        beat_last;
  logic        beat_new_stream;

  rfbe_deflate_coder u_coder (
    .clk               (clk),
    .rst_n             (pipe_rst_n),
    .symbol_valid      (symbol_valid),
    .symbol_kind       (symbol_kind),
    .symbol_length     (symbol_length),
    .symbol_distance   (symbol_distance),
    .symbol_new_stream (symbol_new_stream),
    .symbol_ready      (symbol_ready),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_count        (beat_count),
    .beat_last         (beat_last),
    .beat_new_stream   (beat_new_stream)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  // out_ready is seen a cycle late, so a beat is shown for one cycle and out_valid is
  // low in the next, when it is known whether the beat was taken. This gives one beat
  // every two cycles.
  logic shown;

  assign beat_ready = !out_valid && (!shown || out_ready_q);

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      out_valid <= 1'b0;
      shown     <= 1'b0;
    end else if (out_valid) begin
      out_valid <= 1'b0;
      shown     <= 1'b1;
    end else if (shown && !out_ready_q) begin
      out_valid <= 1'b1;
    end else begin
      out_valid <= beat_valid;
      shown     <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready && beat_valid) begin
      out_data       <= beat_data;
      out_count      <= beat_count;
      out_last       <= beat_last;
      out_new_stream <= beat_new_stream;
    end
  end

  // ==========================================================================
  // Macros and BIST
  // ==========================================================================

  logic       bist_enable;
  logic       bist_access;
  logic       bist_write;
  logic [8:0] bist_address;
  logic       bist_data;
  logic       bist_compare;
  logic [3:0] bist_error;

  rfbe_bist #(.MACROS(4)) u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start_q),
    .running      (bist_running),
    .fail         (bist_fail),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_error   (bist_error)
  );

  rfbe_sram_512x64 u_hist (
    .clk          (clk),
    .enable       (hist_enable),
    .write        (hist_write),
    .address      (hist_address),
    .write_data   (hist_write_data),
    .write_mask   (hist_write_mask),
    .read_data    (hist_read_data),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_error   (bist_error[0])
  );

  rfbe_sram_512x16 u_head (
    .clk          (clk),
    .enable       (head_enable),
    .write        (head_write),
    .address      (head_address),
    .write_data   (head_write_data),
    .write_mask   (16'hFFFF),
    .read_data    (head_read_data),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_error   (bist_error[1])
  );

  rfbe_sram_512x64 u_link0 (
    .clk          (clk),
    .enable       (link0_enable),
    .write        (link0_write),
    .address      (link0_address),
    .write_data   (link_write_data),
    .write_mask   (link_write_mask),
    .read_data    (link0_read_data),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_error   (bist_error[2])
  );

  rfbe_sram_512x64 u_link1 (
    .clk          (clk),
    .enable       (link1_enable),
    .write        (link1_write),
    .address      (link1_address),
    .write_data   (link_write_data),
    .write_mask   (link_write_mask),
    .read_data    (link1_read_data),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_error   (bist_error[3])
  );

endmodule
