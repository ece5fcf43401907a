// ============================================================================
// core_tb.sv : plumbing of rfbe_core around stand-in encoders
// ============================================================================

`timescale 1ns / 1ps

// Runs with stand-ins for rfbe_encoder (raw pixels, two bytes each, in raster order) and
// rfbe_deflate (pass-through with the new-stream flag), so every payload is the tile's pixels.

module core_tb;

  localparam real SPI_HALF = 20.0;

  // A soft reset lands when its hold register rises. In zero delay the pins it holds are low from
  // the third rising edge of their own clock after that (two synchronizer stages, then the pin
  // register), counting edges from the restart of a stopped clock.
  localparam int PIN_EDGES = 3;

  localparam int TILE_PIXELS = 4096;
  localparam int TILE_BYTES  = 8192;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        vi_clk = 1'b0;
  logic [15:0] vi_data = 16'd0;
  logic        vi_valid = 1'b0;
  logic        vi_first = 1'b0;
  logic        so_clk = 1'b0;
  logic        so_ready = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        vi_ready;
  logic        so_clk_out;
  logic [7:0]  so_data;
  logic        so_valid;
  logic        spi_miso;
  logic        irq;

  int   errors = 0;
  logic checks_on = 1'b0;

  task automatic report(input string message);
    errors++;
    if (errors <= 40) $display("ERROR: %s", message);
  endtask

  function automatic logic same_time(input realtime a, input realtime b);
    return (a - b < 0.0005) && (b - a < 0.0005);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  clk_half  = 4.235;
  real  vi_half   = 5.0;
  real  so_half   = 5.0;
  real  clk_start = 1.3;
  real  vi_start  = 2.9;
  real  so_start  = 0.7;
  logic vi_run    = 1'b1;
  logic so_run    = 1'b1;

  initial begin
    void'($value$plusargs("clk_half=%f", clk_half));
    void'($value$plusargs("clk_start=%f", clk_start));
    #(clk_start);
    forever #(clk_half) clk = ~clk;
  end

  // A stopped clock stays low and restarts on its own grid
  initial begin
    void'($value$plusargs("vi_half=%f", vi_half));
    void'($value$plusargs("vi_start=%f", vi_start));
    #(vi_start);
    forever begin
      #(vi_half);
      if (vi_run || vi_clk) vi_clk = ~vi_clk;
    end
  end

  initial begin
    void'($value$plusargs("so_half=%f", so_half));
    void'($value$plusargs("so_start=%f", so_start));
    #(so_start);
    forever begin
      #(so_half);
      if (so_run || so_clk) so_clk = ~so_clk;
    end
  end

  task automatic stop_vi_clock();
    vi_run = 1'b0;
    if (vi_clk) @(negedge vi_clk);
  endtask

  task automatic stop_so_clock();
    so_run = 1'b0;
    if (so_clk) @(negedge so_clk);
  endtask

  rfbe_core u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .vi_clk     (vi_clk),
    .vi_data    (vi_data),
    .vi_valid   (vi_valid),
    .vi_first   (vi_first),
    .so_clk     (so_clk),
    .so_ready   (so_ready),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .vi_ready   (vi_ready),
    .so_clk_out (so_clk_out),
    .so_data    (so_data),
    .so_valid   (so_valid),
    .spi_miso   (spi_miso),
    .irq        (irq)
  );

  // ==========================================================================
  // SPI
  // ==========================================================================

  task automatic transfer(input int bits, input logic [63:0] out_bits, output logic [63:0] in_bits);
    in_bits = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = out_bits[63 - i];
      #SPI_HALF;
      in_bits = {in_bits[62:0], spi_miso};
      spi_sclk = 1'b1;
      #SPI_HALF;
      spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    logic [63:0] unused;
    transfer(40, {1'b0, address, value, 24'd0}, unused);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    logic [63:0] got;
    transfer(48, {1'b1, address, 8'd0, 32'd0, 16'd0}, got);
    value = got[31:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      report($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
    end else begin
      $display("ok   %s: %h = %h", what, address, value);
    end
  endtask

  // ==========================================================================
  // Pins move only with their own clock
  // ==========================================================================

  realtime vi_rises [$];
  realtime so_rises [$];
  realtime last_vi_rise = -1000.0;
  realtime last_so_rise = -1000.0;

  always @(posedge vi_clk) begin
    last_vi_rise = $realtime;
    vi_rises.push_back($realtime);
    if (vi_rises.size() > 64) void'(vi_rises.pop_front());
  end

  always @(posedge so_clk) begin
    last_so_rise = $realtime;
    so_rises.push_back($realtime);
    if (so_rises.size() > 64) void'(so_rises.pop_front());
  end

  // Zero-delay RTL: a pin launched from its clock changes in the time step of a rising edge
  always @(vi_ready) begin
    if (checks_on && rst_n && !same_time($realtime, last_vi_rise)) begin
      report($sformatf("vi_ready went %b at %0.3f ns, %0.3f ns after the last vi_clk rise",
                       vi_ready, $realtime, $realtime - last_vi_rise));
    end
  end

  realtime so_reported = -1000.0;

  always @(so_valid or so_data) begin
    if (checks_on && rst_n && !same_time($realtime, last_so_rise) && !same_time($realtime, so_reported)) begin
      so_reported = $realtime;
      report($sformatf("so_valid/so_data went %b/%h at %0.3f ns, %0.3f ns after the last so_clk rise",
                       so_valid, so_data, $realtime, $realtime - last_so_rise));
    end
  end

  // ==========================================================================
  // Landings of soft resets
  // ==========================================================================

  // Kinds: 0 VID_RST at vi_ready, 1 SO_RST at so_valid, 2 ENC_RST at vi_ready, 3 ENC_RST at so_valid
  string landing_name [4] = '{"VID_RST at vi_ready", "SO_RST at so_valid",
                              "ENC_RST at vi_ready", "ENC_RST at so_valid"};
  int    landing_count [4] = '{0, 0, 0, 0};
  int    landing_active [4] = '{0, 0, 0, 0};
  int    landing_quarters [4] = '{0, 0, 0, 0};
  string landing_phases [4] = '{"", "", "", ""};

  task automatic record_landing(input int kind, input logic active, input realtime since_rise, input real period);
    real fraction;
    fraction = since_rise / period;
    if (fraction >= 1.0) fraction = fraction - 1.0;
    landing_count[kind]++;
    if (active) begin
      landing_active[kind]++;
      landing_quarters[kind] |= 1 << int'($floor(fraction * 4.0));
      landing_phases[kind] = {landing_phases[kind], $sformatf(" %0.2f", fraction)};
    end
  endtask

  int      video_edges = 1000;
  logic    video_released = 1'b1;
  logic    video_clock_ran = 1'b1;
  int      so_edges = 1000;
  logic    so_released = 1'b1;
  logic    out_clock_ran = 1'b1;
  logic    cut_pending = 1'b0;
  int      pipe_resets = 0;
  int      pipe_base = 0;
  int      so_landings = 0;
  int      so_landings_at_pipe = 0;
  int      landing_bytes = 0;
  int      most_landing_bytes = 0;
  int      most_ready_edges = 0;

  // Video source state, driven below
  logic careful_source = 1'b0;
  int   source_tile = 0;
  int   source_pixel = 0;
  int   source_limit = 0;
  logic source_waiting = 1'b0;
  bit   complete [4096];

  always @(posedge u_core.video_hold) begin
    if (checks_on) begin
      logic    active;
      realtime since_rise;
      video_edges     = 0;
      video_released  = 1'b0;
      video_clock_ran = vi_run;
      active          = vi_ready === 1'b1 && vi_valid === 1'b1;
      since_rise      = $realtime - last_vi_rise;
      // The SoC that wrote the reset gives up the tile in flight and waits for the port
      if (careful_source) begin
        source_waiting = 1'b1;
        if (source_pixel > 0) begin
          source_tile++;
          source_pixel = 0;
        end
      end
      #0.001;
      if (u_core.pipe_hold) begin
        pipe_resets++;
        pipe_base           = source_tile;
        so_landings_at_pipe = so_landings;
      end
      if (vi_run) record_landing(u_core.pipe_hold ? 2 : 0, active, since_rise, 2.0 * vi_half);
    end
  end

  always @(posedge u_core.out_hold) begin
    if (checks_on) begin
      logic    active;
      realtime since_rise;
      so_edges      = 0;
      so_released   = 1'b0;
      landing_bytes = 0;
      cut_pending   = 1'b1;
      out_clock_ran = so_run;
      active        = so_valid === 1'b1;
      since_rise    = $realtime - last_so_rise;
      #0.001;
      if (!u_core.pipe_hold) so_landings++;
      if (so_run) record_landing(u_core.pipe_hold ? 3 : 1, active, since_rise, 2.0 * so_half);
    end
  end

  always @(negedge vi_clk) begin
    if (vi_run == 1'b0 && u_core.video_hold) video_clock_ran = 1'b0;
  end

  always @(negedge so_clk) begin
    if (so_run == 1'b0 && u_core.out_hold) out_clock_ran = 1'b0;
  end

  // With +break the pins drop at the landing itself, as an asynchronous clear drops them
  logic break_pins;

  initial break_pins = $test$plusargs("break");

  always @(posedge u_core.video_hold) if (break_pins) #0 force u_core.vi_ready = 1'b0;
  always @(negedge u_core.video_hold) if (break_pins) release u_core.vi_ready;
  always @(posedge u_core.out_hold) if (break_pins) #0 force u_core.so_valid = 1'b0;
  always @(negedge u_core.out_hold) if (break_pins) release u_core.so_valid;

  // ==========================================================================
  // Release of the FIFO sides
  // ==========================================================================

  realtime video_core_rise = -1000.0;
  realtime out_core_rise = -1000.0;

  always @(posedge u_core.video_rst_n) video_core_rise = $realtime;
  always @(posedge u_core.out_rst_n) out_core_rise = $realtime;

  always @(posedge u_core.vi_rst_n) if (checks_on) video_released = 1'b1;
  always @(posedge u_core.so_rst_n) if (checks_on) so_released = 1'b1;

  logic edge_tie;

  function automatic int edges_between(input realtime first, input realtime last, input logic video);
    realtime rise;
    int      count;
    count = 0;
    edge_tie = 1'b0;
    for (int i = 0; i < (video ? vi_rises.size() : so_rises.size()); i++) begin
      rise = video ? vi_rises[i] : so_rises[i];
      if (same_time(rise, first)) edge_tie = 1'b1;
      if ((rise > first || same_time(rise, first)) && (rise < last || same_time(rise, last))) begin
        count++;
      end
    end
    return count;
  endfunction

  // Core side at the second clk edge after the hold ends, with the far clock running
  task automatic check_core_release(input string side, input logic video);
    realtime edge_time;
    repeat (2) @(posedge clk);
    edge_time = $realtime;
    #0.001;
    if (!same_time(video ? video_core_rise : out_core_rise, edge_time)) begin
      report($sformatf("%s core side not released at the second clk edge after the hold ended (%0.3f ns)",
                       side, edge_time));
    end
  endtask

  // Far side at the second edge of its own clock after the core side
  task automatic check_far_release(input string side, input logic video);
    realtime core_time;
    realtime far_time;
    int      count;
    core_time = $realtime;
    if (video) @(posedge u_core.vi_rst_n);
    else       @(posedge u_core.so_rst_n);
    far_time = $realtime;
    #0.001;
    count = edges_between(core_time, far_time, video);
    if (!(count == 2 || (edge_tie && count == 3))) begin
      report($sformatf("%s far side released %0d edges after the core side (%0.3f ns)", side, count, far_time));
    end
    if (video) begin
      @(posedge vi_clk);
      #0.001;
      if (vi_ready !== 1'b1) report($sformatf("vi_ready low in the first cycle after the video reset ended (%0.3f ns)", $realtime));
    end
  endtask

  always @(negedge u_core.video_hold) begin
    if (checks_on && video_clock_ran) fork check_core_release("video", 1'b1); join_none
  end

  always @(negedge u_core.out_hold) begin
    if (checks_on && out_clock_ran) fork check_core_release("stream-out", 1'b0); join_none
  end

  always @(posedge u_core.video_rst_n) begin
    if (checks_on) fork check_far_release("video", 1'b1); join_none
  end

  always @(posedge u_core.out_rst_n) begin
    if (checks_on) fork check_far_release("stream-out", 1'b0); join_none
  end

  // ==========================================================================
  // Video source
  // ==========================================================================

  function automatic logic [15:0] pixel_of(input int tile, input int index);
    logic [31:0] mix;
    if (index == 0) return 16'(tile);
    mix = 32'(tile) * 32'd4096 + 32'(index);
    mix = mix * 32'h9E3779B1;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h85EBCA6B;
    return mix[31:16];
  endfunction

  int low_seen = 0;

  // Pixel 0 of each tile holds the tile's number. The careful source (every case but the
  // sequence) starts a tile only on seeing vi_ready high once a landing's edges have passed.
  always @(posedge vi_clk) begin
    logic seen;
    seen = vi_ready;
    low_seen = seen ? 0 : low_seen + 1;
    video_edges++;
    if (checks_on && !video_released && seen && video_edges > most_ready_edges) most_ready_edges = video_edges;
    if (checks_on && video_edges > PIN_EDGES && !video_released && seen) begin
      report($sformatf("vi_ready high %0d vi_clk edges after a video reset landed (%0.3f ns)", video_edges, $realtime));
    end
    if (source_waiting && video_edges > PIN_EDGES && seen) source_waiting = 1'b0;
    #1;
    vi_valid = 1'b0;
    vi_first = 1'b0;
    if (source_tile < source_limit && !source_waiting && (seen || low_seen < 8)) begin
      vi_valid = 1'b1;
      vi_first = (source_pixel == 0);
      vi_data = pixel_of(source_tile, source_pixel);
      source_pixel++;
      if (source_pixel == TILE_PIXELS) begin
        complete[source_tile] = 1'b1;
        source_pixel = 0;
        source_tile++;
      end
    end
  end

  // ==========================================================================
  // Stream parser
  // ==========================================================================

  int         parse_step = 0;
  logic [7:0] frame_header [4];
  int         chunk_left = 0;
  int         frame_payload = 0;
  int         frame_tile = -1;
  logic [7:0] tile_low;
  logic       frame_bad = 1'b0;
  int         cut_frames = 0;
  int         whole_frames = 0;
  int         last_tile = -1;
  int         last_seq = -1;
  int         last_so_landings = 0;
  int         last_pipe_resets = 0;

  function automatic int tiles_sent(input int first, input int last);
    int count;
    count = 0;
    for (int tile = first; tile < last; tile++) begin
      if (complete[tile]) count++;
    end
    return count;
  endfunction

  // Frames follow the tiles the source finished. Only a stream-out reset drops a frame, and an
  // encoder reset drops every tile before the first one started after it.
  task automatic finish_frame();
    int seq;
    int skipped;
    int want;
    seq = {frame_header[0], frame_header[1]};
    if (frame_bad) begin
      report($sformatf("frame seq %0d is not whole", seq));
    end else if (frame_tile < 0 || frame_tile >= 4000 || !complete[frame_tile]) begin
      report($sformatf("frame seq %0d carries tile %0d, which the source never finished", seq, frame_tile));
    end else if (frame_tile <= last_tile) begin
      report($sformatf("frame seq %0d carries tile %0d after tile %0d", seq, frame_tile, last_tile));
    end else if (pipe_resets != last_pipe_resets) begin
      skipped = tiles_sent(pipe_base, frame_tile);
      if (frame_tile < pipe_base) begin
        report($sformatf("frame of tile %0d from before the encoder reset", frame_tile));
      end else if (skipped > so_landings - so_landings_at_pipe) begin
        report($sformatf("%0d tiles lost before tile %0d after the encoder reset", skipped, frame_tile));
      end else if (seq != skipped) begin
        report($sformatf("frame of tile %0d has seq %0d after the encoder reset, expected %0d", frame_tile, seq, skipped));
      end
    end else begin
      skipped = tiles_sent(last_tile + 1, frame_tile);
      want    = (last_seq + skipped + 1) % 65536;
      if (skipped > so_landings - last_so_landings) begin
        report($sformatf("%0d tiles lost between tiles %0d and %0d", skipped, last_tile, frame_tile));
      end else if (seq != want) begin
        report($sformatf("frame of tile %0d has seq %0d, expected %0d", frame_tile, seq, want));
      end
    end
    if (!frame_bad) begin
      whole_frames++;
      last_tile        = frame_tile;
      last_seq         = seq;
      last_so_landings = so_landings;
      last_pipe_resets = pipe_resets;
      $display("ok   frame seq %0d of tile %0d at %0.1f us", seq, frame_tile, $realtime / 1000.0);
    end
  endtask

  task automatic parse(input logic [7:0] value);
    case (parse_step)
      0, 1, 2, 3: begin
        frame_header[parse_step] = value;
        parse_step++;
        if (parse_step == 4) begin
          frame_payload = 0;
          frame_tile    = -1;
          frame_bad     = 1'b0;
          if (frame_header[2] != 8'd5 || frame_header[3] != 8'd0) begin
            report($sformatf("frame header %h %h %h %h, expected encoding 5 and flags 0",
                             frame_header[0], frame_header[1], frame_header[2], frame_header[3]));
            frame_bad = 1'b1;
          end
        end
      end

      4: begin
        if (value == 8'd0) begin
          if (frame_payload != TILE_BYTES) begin
            report($sformatf("frame of tile %0d ends after %0d payload bytes", frame_tile, frame_payload));
          end else begin
            finish_frame();
          end
          parse_step = 0;
        end else begin
          if (value > 8'd32 || (value < 8'd32 && frame_payload + value != TILE_BYTES)) begin
            report($sformatf("chunk of %0d bytes at payload byte %0d", value, frame_payload));
            frame_bad = 1'b1;
          end
          chunk_left = value;
          parse_step = 5;
        end
      end

      default: begin
        if (frame_payload == 0) begin
          tile_low = value;
        end else if (frame_payload == 1) begin
          frame_tile = {value, tile_low};
        end else if (!frame_bad) begin
          logic [15:0] pixel;
          pixel = pixel_of(frame_tile, frame_payload / 2);
          if (value != (frame_payload % 2 == 0 ? pixel[7:0] : pixel[15:8])) begin
            report($sformatf("frame of tile %0d: payload byte %0d is %h, expected %h", frame_tile, frame_payload,
                             value, frame_payload % 2 == 0 ? pixel[7:0] : pixel[15:8]));
            frame_bad = 1'b1;
          end
        end
        frame_payload++;
        chunk_left--;
        if (chunk_left == 0) parse_step = 4;
      end
    endcase
  endtask

  task automatic wait_for_frame(input int tile, input realtime limit);
    realtime start;
    start = $realtime;
    while (last_tile < tile && $realtime - start < limit) #100;
    if (last_tile != tile) begin
      report($sformatf("no frame of tile %0d within %0.0f us (last whole frame: tile %0d)", tile, limit / 1000.0, last_tile));
    end
  endtask

  task automatic wait_for_frames(input int count, input realtime limit);
    realtime start;
    start = $realtime;
    while (whole_frames < count && $realtime - start < limit) #100;
    if (whole_frames < count) begin
      report($sformatf("%0d whole frames within %0.0f us, expected %0d", whole_frames, limit / 1000.0, count));
    end
  endtask

  task automatic expect_idle();
    #2000;
    if (parse_step != 0 || so_valid) begin
      report($sformatf("stream not idle after the last frame (parser step %0d)", parse_step));
    end
  endtask

  // ==========================================================================
  // Stream sink
  // ==========================================================================

  logic [7:0] stream [$];
  logic       parse_on = 1'b0;
  event       so_cut;

  always @(posedge so_clk) so_edges++;

  task automatic cut();
    if (parse_step != 0) cut_frames++;
    parse_step = 0;
    -> so_cut;
  endtask

  // The SoC samples on the falling edge. Bytes before the cut continue the frame in flight.
  always @(negedge so_clk_out) begin
    if (checks_on && so_edges >= PIN_EDGES && !so_released && so_valid) begin
      report($sformatf("so_valid high %0d so_clk edges after a stream-out reset landed (%0.3f ns)", so_edges, $realtime));
    end
    if (cut_pending && so_edges >= PIN_EDGES) begin
      cut_pending = 1'b0;
      cut();
    end
    if (cut_pending && so_valid) begin
      landing_bytes++;
      if (landing_bytes > most_landing_bytes) most_landing_bytes = landing_bytes;
    end
    if (so_valid) begin
      if (parse_on) parse(so_data);
      else stream.push_back(so_data);
    end
  end

  // One frame from the queued stream: header, chunks and end byte, checked against the tile's pixels
  int frames_checked = 0;

  task automatic take_frame(input int tile, input int seq, input int encoding, input logic new_stream);
    int offset;
    int payload;
    int length;
    logic [7:0] header [4];
    while (stream.size() < 4) @(posedge so_clk);
    for (int i = 0; i < 4; i++) header[i] = stream.pop_front();
    if (header[0] != seq[15:8] || header[1] != seq[7:0] || header[2] != encoding || header[3] != {7'd0, new_stream}) begin
      report($sformatf("frame header %h %h %h %h, expected seq %0d enc %0d flags %0d",
                       header[0], header[1], header[2], header[3], seq, encoding, new_stream));
    end
    payload = 0;
    forever begin
      while (stream.size() < 1) @(posedge so_clk);
      length = stream.pop_front();
      if (length == 0) break;
      if (length > 32 || (length < 32 && payload + length != TILE_BYTES)) begin
        report($sformatf("chunk of %0d bytes at payload byte %0d", length, payload));
      end
      for (int i = 0; i < length; i++) begin
        logic [15:0] pixel;
        logic [7:0]  want;
        while (stream.size() < 1) @(posedge so_clk);
        pixel = pixel_of(tile, payload / 2);
        want = (payload % 2 == 0) ? pixel[7:0] : pixel[15:8];
        if (stream.pop_front() != want && errors < 20) begin
          report($sformatf("frame %0d payload byte %0d differs", seq, payload));
        end
        payload++;
      end
    end
    if (payload != TILE_BYTES) begin
      report($sformatf("frame %0d has %0d payload bytes", seq, payload));
    end
    frames_checked++;
    $display("ok   frame seq %0d enc %0d flags %0d from tile %0d", seq, encoding, new_stream, tile);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic power_up();
    #1;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #200;
    expect_register(7'h00, 32'h52464245, "ID");
    if (!vi_ready) report("vi_ready low after reset");
    checks_on = 1'b1;
  endtask

  // Up to 20 ns of extra delay in picoseconds, so landings sweep the far clocks' phases
  task automatic jitter();
    #(($urandom % 20000) / 1000.0);
  endtask

  task automatic check_coverage(input int kind, input int needed);
    int quarters;
    quarters = $countones(landing_quarters[kind]);
    if (landing_active[kind] < needed || quarters < 3) begin
      report($sformatf("%s: %0d of %0d landings on an active pin, %0d quarters of the period (need %0d and 3)",
                       landing_name[kind], landing_active[kind], landing_count[kind], quarters, needed));
    end else begin
      $display("ok   %s: %0d of %0d landings on an active pin, phases%s", landing_name[kind],
               landing_active[kind], landing_count[kind], landing_phases[kind]);
    end
  endtask

  // ==========================================================================
  // Case: sequence
  // ==========================================================================

  task automatic run_sequence();
    logic [31:0] value;

    power_up();

    // Hextile then ZRLE
    source_limit = 3;
    take_frame(0, 0, 5, 1'b0);
    take_frame(1, 1, 5, 1'b0);
    take_frame(2, 2, 5, 1'b0);
    write_register(7'h01, 32'h00000007);
    source_limit = 5;
    take_frame(3, 3, 16, 1'b1);
    take_frame(4, 4, 16, 1'b0);
    expect_register(7'h06, 32'd5, "TILE_COUNT");

    // BIST with ENC_RST set
    write_register(7'h05, 32'h00000001);
    write_register(7'h01, 32'h00000027);
    write_register(7'h02, 32'h00000002);
    #200;
    if (vi_ready || so_valid) report("a port is ready during BIST");
    write_register(7'h01, 32'h00000007);
    do begin
      #5000;
      read_register(7'h03, value);
    end while (value[1]);
    if (value !== 32'h00000004) begin
      report($sformatf("STATUS after BIST %h, expected 00000004", value));
    end else begin
      $display("ok   BIST passed on all macros");
    end
    if (!irq) report("irq low after BIST_END with the interrupt enabled");
    write_register(7'h04, 32'h00000001);

    // Stuck bit in tb2
    force u_core.u_tile_writer.u_tb2.u_macro.A_DOUT[5] = 1'b1;
    write_register(7'h01, 32'h00000027);
    write_register(7'h02, 32'h00000002);
    do begin
      #5000;
      read_register(7'h03, value);
    end while (value[1]);
    release u_core.u_tile_writer.u_tb2.u_macro.A_DOUT[5];
    if (value !== 32'h00000414) begin
      report($sformatf("STATUS after BIST with tb2 stuck %h, expected 00000414", value));
    end else begin
      $display("ok   BIST names tb2");
    end

    // After the pipeline reset: sequence 0 and a new zlib stream
    write_register(7'h01, 32'h00000007);
    #1000;
    if (!vi_ready) report("vi_ready low after BIST");
    source_limit = 6;
    take_frame(5, 0, 16, 1'b1);
    write_register(7'h01, 32'h00000006);
    source_limit = 7;
    take_frame(6, 1, 5, 1'b0);

    // Video reset in mid-tile: the partial tile is lost, the rest of it is stray, the next tile goes through
    write_register(7'h04, 32'h00000003);
    source_limit = 9;
    wait (source_tile == 7 && source_pixel == 2000);
    write_register(7'h01, 32'h00000016);
    write_register(7'h01, 32'h00000006);
    take_frame(8, 2, 5, 1'b0);
    expect_register(7'h04, 32'h00000002, "FRAME_ERR after the video reset");

    // Stream-out reset in mid-frame: the first byte after the cut is a frame header
    source_limit = 11;
    while (stream.size() < 1000) @(posedge so_clk);
    fork
      begin
        @(so_cut);
        stream.delete();
      end
      write_register(7'h01, 32'h00000046);
    join
    write_register(7'h01, 32'h00000006);
    take_frame(10, 4, 5, 1'b0);

    if (stream.size() != 0) report($sformatf("%0d bytes left over", stream.size()));
    if (frames_checked != 9) report($sformatf("%0d frames checked, expected 9", frames_checked));
  endtask

  // ==========================================================================
  // Case: soft_resets
  // ==========================================================================

  // Landings at many phases of clk against vi_clk and so_clk, with the pins moving
  task automatic run_soft_resets();
    int landings;
    int target;
    if (!$value$plusargs("landings=%d", landings)) landings = 8;
    careful_source = 1'b1;
    parse_on = 1'b1;
    power_up();
    source_limit = 4000;

    // VID_RST in mid-tile with pixels arriving
    for (int i = 0; i < landings; i++) begin
      target = 100 + $urandom % 1500;
      wait (!source_waiting && source_pixel >= target);
      jitter();
      write_register(7'h01, 32'h00000016);
      write_register(7'h01, 32'h00000006);
    end
    wait_for_frames(1, 400000);

    // SO_RST with bytes leaving
    for (int i = 0; i < landings; i++) begin
      wait (so_valid);
      #(1000 + $urandom % 20000);
      wait (so_valid);
      jitter();
      write_register(7'h01, 32'h00000046);
      write_register(7'h01, 32'h00000006);
    end
    wait_for_frames(whole_frames + 1, 400000);

    // ENC_RST with pixels arriving and bytes leaving
    for (int i = 0; i < landings - 2; i++) begin
      wait (so_valid && vi_ready && !source_waiting);
      #($urandom % 15000);
      wait (so_valid && vi_ready);
      jitter();
      write_register(7'h01, 32'h00000026);
      write_register(7'h01, 32'h00000006);
    end

    // The data path works afterwards
    wait (!source_waiting);
    source_limit = source_tile + 1;
    wait_for_frame(source_limit - 1, 400000);
    expect_idle();

    check_coverage(0, landings - 2);
    check_coverage(1, landings - 2);
    check_coverage(2, landings - 4);
    check_coverage(3, landings - 4);
  endtask

  // ==========================================================================
  // Case: bist_hold
  // ==========================================================================

  // ENC_RST during traffic, BIST, ENC_RST cleared during the run
  task automatic run_bist_hold();
    logic [31:0] value;
    careful_source = 1'b1;
    parse_on = 1'b1;
    power_up();
    source_limit = 4000;

    wait (so_valid && vi_ready && !source_waiting);
    #($urandom % 5000);
    jitter();
    write_register(7'h01, 32'h00000026);
    write_register(7'h02, 32'h00000002);
    read_register(7'h03, value);
    if (!value[1]) report($sformatf("BIST not running after its start, STATUS %h", value));
    write_register(7'h01, 32'h00000006);
    read_register(7'h03, value);
    if (!value[1]) report($sformatf("BIST ended before ENC_RST was cleared, STATUS %h", value));
    if (vi_ready || so_valid) report("a port is ready during BIST");
    do begin
      #5000;
      read_register(7'h03, value);
    end while (value[1]);
    if (value !== 32'h00000004) begin
      report($sformatf("STATUS after BIST %h, expected 00000004", value));
    end else begin
      $display("ok   BIST passed on all macros");
    end

    wait (!source_waiting);
    source_limit = source_tile + 1;
    wait_for_frame(source_limit - 1, 400000);
    expect_idle();
    if (landing_active[2] + landing_active[3] < 2) begin
      report("the encoder reset did not land with both pins active");
    end
  endtask

  // ==========================================================================
  // Case: vi_stopped
  // ==========================================================================

  // VID_RST, then ENC_RST, set and cleared with vi_clk stopped in mid-tile. The stop leaves the
  // vi_clk side of the FIFO at a pointer that a reset of the core side alone would not match.
  task automatic run_vi_stopped();
    careful_source = 1'b1;
    parse_on = 1'b1;
    power_up();

    source_limit = 1;
    wait_for_frame(0, 400000);
    source_limit = 3;
    wait (source_tile == 1 && source_pixel >= 1000 && source_pixel % 64 == 17);
    stop_vi_clock();
    if (!vi_ready) report("vi_ready low when vi_clk stopped");
    write_register(7'h01, 32'h00000016);
    #500;
    write_register(7'h01, 32'h00000006);
    #1000;
    vi_run = 1'b1;
    wait_for_frame(2, 400000);

    source_limit = 5;
    wait (source_tile == 3 && source_pixel >= 500 && source_pixel % 64 == 45);
    stop_vi_clock();
    if (!vi_ready) report("vi_ready low when vi_clk stopped");
    write_register(7'h01, 32'h00000026);
    #500;
    write_register(7'h01, 32'h00000006);
    #1000;
    vi_run = 1'b1;
    wait_for_frame(4, 400000);
    expect_idle();
  endtask

  // ==========================================================================
  // Case: so_stopped
  // ==========================================================================

  // SO_RST, then ENC_RST, set and cleared with so_clk stopped in mid-frame
  task automatic run_so_stopped();
    careful_source = 1'b1;
    parse_on = 1'b1;
    power_up();

    source_limit = 3;
    wait (frame_tile == 0 && frame_payload >= 3000);
    stop_so_clock();
    if (!so_valid) report("so_valid low when so_clk stopped");
    write_register(7'h01, 32'h00000046);
    #500;
    write_register(7'h01, 32'h00000006);
    #1000;
    so_run = 1'b1;
    wait_for_frame(2, 400000);
    if (cut_frames != 1) report($sformatf("%0d frames cut by the stream-out reset, expected 1", cut_frames));

    source_limit = 6;
    wait (frame_tile == 3 && frame_payload >= 2000);
    stop_so_clock();
    if (!so_valid) report("so_valid low when so_clk stopped");
    write_register(7'h01, 32'h00000026);
    #500;
    write_register(7'h01, 32'h00000006);
    #1000;
    so_run = 1'b1;
    wait (!source_waiting);
    source_limit = source_tile + 1;
    wait_for_frame(source_limit - 1, 400000);
    expect_idle();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    string name;
    if (!$value$plusargs("case=%s", name)) name = "sequence";
    if (name == "sequence")         run_sequence();
    else if (name == "soft_resets") run_soft_resets();
    else if (name == "bist_hold")   run_bist_hold();
    else if (name == "vi_stopped")  run_vi_stopped();
    else if (name == "so_stopped")  run_so_stopped();
    else                            report($sformatf("unknown case %s", name));
    #200;
    $display("ok   after a landing: vi_ready seen high at up to %0d vi_clk edges, up to %0d bytes sampled",
             most_ready_edges, most_landing_bytes);
    if (errors == 0) begin
      $display("PASS core_tb %s (clk %0.3f, vi_clk %0.3f, so_clk %0.3f ns half periods)", name, clk_half, vi_half, so_half);
    end else begin
      $display("FAIL core_tb %s: %0d errors", name, errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL core_tb: time-out");
    $finish;
  end

endmodule
