// ============================================================================
// rfbe_framer.sv : tile payloads into chunked frames
// ============================================================================

module rfbe_framer (
  input  logic        clk,
  input  logic        rst_n,

  // Hextile stream
  input  logic        hex_valid,
  output logic        hex_ready,
  input  logic [31:0] hex_data,
  input  logic [2:0]  hex_count,
  input  logic        hex_last,

  // zlib stream
  input  logic        zlib_valid,
  output logic        zlib_ready,
  input  logic [31:0] zlib_data,
  input  logic [2:0]  zlib_count,
  input  logic        zlib_last,
  input  logic        zlib_new_stream,

  output logic        frame_done,

  // stream-out path held in reset
  input  logic        out_reset,

  // output FIFO
  output logic        fifo_write,
  output logic [31:0] fifo_data,
  output logic [1:0]  fifo_count,
  input  logic        fifo_full
);

  localparam logic [7:0] ENC_HEXTILE = 8'd5;
  localparam logic [7:0] ENC_ZRLE    = 8'd16;

  // ==========================================================================
  // Source of the frame
  // ==========================================================================

  // A frame keeps the stream its first beat came from until its last beat. The choice is made
  // ahead of the input register, so beats leave it in the order the encoder handed them over.
  logic source_locked;
  logic source_zlib;
  logic select_zlib;
  logic offer_valid;
  logic offer_ready;
  logic offer_take;
  logic offer_last;

  assign select_zlib = source_locked ? source_zlib : !hex_valid;
  assign offer_valid = select_zlib ? zlib_valid : hex_valid;
  assign offer_last  = select_zlib ? zlib_last : hex_last;
  assign offer_take  = offer_valid && offer_ready;
  assign hex_ready   = !select_zlib && offer_ready;
  assign zlib_ready  = select_zlib && offer_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_locked <= 1'b0;
      source_zlib   <= 1'b0;
      frame_done    <= 1'b0;
    end else begin
      frame_done <= offer_take && offer_last;
      if (offer_take) begin
        source_locked <= !offer_last;
        source_zlib   <= select_zlib;
      end
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        beat_valid;
  logic [31:0] beat_data;
  logic [2:0]  beat_count;
  logic        beat_last;
  logic        beat_zlib;
  logic        beat_new_stream;
  logic        beat_take;
  logic        collect_ready;

  rfbe_skid_buffer #(.WIDTH(38)) u_input_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (offer_valid),
    .in_ready  (offer_ready),
    .in_data   ({select_zlib,
                 select_zlib && zlib_new_stream,
                 offer_last,
                 select_zlib ? zlib_count : hex_count,
                 select_zlib ? zlib_data : hex_data}),
    .out_valid (beat_valid),
    .out_ready (collect_ready),
    .out_data  ({beat_zlib, beat_new_stream, beat_last, beat_count, beat_data})
  );

  assign beat_take = beat_valid && collect_ready;

  // Stream and flag of the frame, from its first beat
  logic frame_open;
  logic frame_zlib;
  logic frame_new_stream;
  logic frame_zlib_now;
  logic frame_new_stream_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open       <= 1'b0;
      frame_zlib       <= 1'b0;
      frame_new_stream <= 1'b0;
    end else if (beat_take) begin
      frame_open <= !beat_last;
      if (!frame_open) begin
        frame_zlib       <= beat_zlib;
        frame_new_stream <= beat_new_stream;
      end
    end
  end

  // ==========================================================================
  // Input packing
  // ==========================================================================

  // Bytes of a beat that do not fill a word wait in the residue
  logic [23:0] in_residue;
  logic [1:0]  in_residue_count;
  logic [2:0]  in_total;
  logic [55:0] in_lanes;
  logic        flush_pending;
  logic        word_write;
  logic [31:0] word_data;
  logic [2:0]  word_bytes;
  logic        word_final;
  logic        collect_ready_flush;

  assign in_total = {1'b0, in_residue_count} + beat_count;

  always_comb begin
    case (in_residue_count)
      2'd0:    in_lanes = {24'd0, beat_data};
      2'd1:    in_lanes = {16'd0, beat_data, in_residue[7:0]};
      2'd2:    in_lanes = {8'd0, beat_data, in_residue[15:0]};
      default: in_lanes = {beat_data, in_residue};
    endcase
  end

  always_comb begin
    word_write = 1'b0;
    word_data  = in_lanes[31:0];
    word_bytes = 3'd4;
    word_final = 1'b0;
    if (flush_pending) begin
      word_write = 1'b1;
      word_data  = {8'd0, in_residue};
      word_bytes = {1'b0, in_residue_count};
      word_final = 1'b1;
    end else if (beat_take) begin
      if (in_total >= 3'd4) begin
        word_write = 1'b1;
        word_bytes = 3'd4;
        word_final = beat_last && (in_total == 3'd4);
      end else if (beat_last) begin
        word_write = 1'b1;
        word_bytes = in_total;
        word_final = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_residue_count <= 2'd0;
      flush_pending    <= 1'b0;
    end else if (flush_pending) begin
      if (collect_ready_flush) begin
        flush_pending    <= 1'b0;
        in_residue_count <= 2'd0;
      end
    end else if (beat_take) begin
      if (in_total > 3'd4) begin
        in_residue_count <= 2'(in_total - 3'd4);
        flush_pending    <= beat_last;
      end else if (in_total == 3'd4 || beat_last) begin
        in_residue_count <= 2'd0;
      end else begin
        in_residue_count <= in_total[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      in_residue <= (in_total >= 3'd4) ? in_lanes[55:32] : in_lanes[23:0];
    end
  end

  // ==========================================================================
  // Chunk buffers
  // ==========================================================================

  logic [31:0] chunk_word [2][8];
  logic [1:0]  chunk_full;
  logic [5:0]  chunk_length [2];
  logic [1:0]  chunk_first;
  logic [1:0]  chunk_last;
  logic [1:0]  chunk_zlib;
  logic [1:0]  chunk_new_stream;

  logic        collect_slot;
  logic [2:0]  collect_word;
  logic [5:0]  collect_bytes;
  logic        collect_first;
  logic        chunk_close;
  logic [1:0]  chunk_release;

  assign collect_ready       = !chunk_full[collect_slot] && !flush_pending;
  assign collect_ready_flush = !chunk_full[collect_slot];
  assign chunk_close         = word_write && (flush_pending ? collect_ready_flush : 1'b1)
                               && (word_final || collect_word == 3'd7);

  always_ff @(posedge clk) begin
    if (word_write && !chunk_full[collect_slot]) begin
      chunk_word[collect_slot][collect_word] <= word_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_slot  <= 1'b0;
      collect_word  <= 3'd0;
      collect_bytes <= 6'd0;
      collect_first <= 1'b1;
      chunk_full    <= 2'b00;
    end else begin
      if (word_write && !chunk_full[collect_slot]) begin
        if (chunk_close) begin
          collect_slot  <= ~collect_slot;
          collect_word  <= 3'd0;
          collect_bytes <= 6'd0;
          collect_first <= word_final;
        end else begin
          collect_word  <= collect_word + 3'd1;
          collect_bytes <= collect_bytes + 6'd4;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (chunk_close && collect_slot == s[0]) begin
          chunk_full[s] <= 1'b1;
        end else if (chunk_release[s]) begin
          chunk_full[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_close) begin
      chunk_length[collect_slot]     <= collect_bytes + {3'd0, word_bytes};
      chunk_first[collect_slot]      <= collect_first;
      chunk_last[collect_slot]       <= word_final;
      chunk_zlib[collect_slot]       <= frame_zlib_now;
      chunk_new_stream[collect_slot] <= frame_new_stream_now;
    end
  end

  // The first beat's stream and flag are known in the cycle it is taken
  assign frame_zlib_now       = frame_open || flush_pending ? frame_zlib : beat_zlib;
  assign frame_new_stream_now = frame_open || flush_pending ? frame_new_stream : beat_new_stream;

  // ==========================================================================
  // Frame output
  // ==========================================================================

  logic        read_slot;
  logic [2:0]  read_word;
  logic        header_sent;
  logic        end_step;
  logic        dropping;
  logic        zlib_blocked;
  logic [15:0] sequence_number;

  logic [5:0]  read_length;
  logic [2:0]  read_last_word;
  logic [2:0]  read_last_bytes;
  logic [31:0] read_data;

  assign read_length     = chunk_length[read_slot];
  assign read_last_word  = 3'((read_length - 6'd1) >> 2);
  assign read_last_bytes = {1'b0, 2'(read_length - 6'd1)} + 3'd1;
  assign read_data       = chunk_word[read_slot][read_word];

  // Step of this cycle: header, a chunk word, or the end byte
  logic        step_valid;
  logic        step_header;
  logic        step_end;
  logic [39:0] step_lanes;
  logic [2:0]  step_bytes;
  logic        step_drop;
  logic        header_drop;

  assign step_valid  = chunk_full[read_slot];
  assign step_header = chunk_first[read_slot] && !header_sent;
  assign step_end    = end_step;
  assign header_drop = chunk_zlib[read_slot] && !chunk_new_stream[read_slot] && zlib_blocked;
  assign step_drop   = step_header ? header_drop : dropping;

  always_comb begin
    if (step_header) begin
      step_lanes = {8'd0, 7'd0, chunk_new_stream[read_slot],
                    chunk_zlib[read_slot] ? ENC_ZRLE : ENC_HEXTILE, sequence_number[7:0],
                    sequence_number[15:8]};
      step_bytes = 3'd4;
    end else if (step_end) begin
      step_lanes = 40'd0;
      step_bytes = 3'd1;
    end else if (read_word == 3'd0) begin
      step_lanes = {read_data, 2'd0, read_length};
      step_bytes = (read_last_word == 3'd0) ? read_last_bytes + 3'd1 : 3'd5;
    end else begin
      step_lanes = {8'd0, read_data};
      step_bytes = (read_word == read_last_word) ? read_last_bytes : 3'd4;
    end
  end

  // ==========================================================================
  // Output packing
  // ==========================================================================

  logic [31:0] out_residue;
  logic [2:0]  out_residue_count;
  logic [3:0]  out_total;
  logic [63:0] out_lanes;
  logic        drain;
  logic        step_go;
  logic        pack_write;
  logic [2:0]  pack_bytes;

  assign out_total = {1'b0, out_residue_count} + {1'b0, step_bytes};
  assign drain     = (out_residue_count == 3'd4) && (step_bytes == 3'd5 || step_end);

  always_comb begin
    case (out_residue_count)
      3'd0:    out_lanes = {24'd0, step_lanes};
      3'd1:    out_lanes = {16'd0, step_lanes, out_residue[7:0]};
      3'd2:    out_lanes = {8'd0, step_lanes, out_residue[15:0]};
      3'd3:    out_lanes = {step_lanes, out_residue[23:0]};
      default: out_lanes = {step_lanes[31:0], out_residue};
    endcase
  end

  // A step goes ahead when its words can be written, or at once when the frame is dropped
  always_comb begin
    step_go    = 1'b0;
    pack_write = 1'b0;
    pack_bytes = 3'd4;
    if (step_valid && !(step_header && out_reset)) begin
      if (step_drop) begin
        step_go = 1'b1;
      end else if (!fifo_full) begin
        if (drain) begin
          pack_write = 1'b1;
        end else begin
          step_go = 1'b1;
          if (step_end) begin
            pack_write = 1'b1;
            pack_bytes = out_total[2:0];
          end else if (out_total >= 4'd4) begin
            pack_write = 1'b1;
          end
        end
      end
    end
  end

  // The write goes straight to the FIFO, whose registered full flag already counts it
  assign fifo_write = pack_write;
  assign fifo_data  = out_lanes[31:0];
  assign fifo_count = 2'(pack_bytes - 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_residue_count <= 3'd0;
    end else if (out_reset && header_sent) begin
      out_residue_count <= 3'd0;
    end else if (pack_write && drain) begin
      out_residue_count <= 3'd0;
    end else if (step_go && !step_drop) begin
      if (step_end) begin
        out_residue_count <= 3'd0;
      end else if (out_total >= 4'd4) begin
        out_residue_count <= 3'(out_total - 4'd4);
      end else begin
        out_residue_count <= out_total[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_go && !step_drop) begin
      out_residue <= (out_total >= 4'd4) ? out_lanes[63:32] : out_lanes[31:0];
    end
  end

  // ==========================================================================
  // Frame sequencing
  // ==========================================================================

  always_comb begin
    chunk_release = 2'b00;
    if (step_go && !step_header && (step_end || (read_word == read_last_word && !chunk_last[read_slot]))) begin
      chunk_release[read_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot       <= 1'b0;
      read_word       <= 3'd0;
      header_sent     <= 1'b0;
      end_step        <= 1'b0;
      dropping        <= 1'b0;
      zlib_blocked    <= 1'b0;
      sequence_number <= 16'd0;
    end else begin
      if (step_go) begin
        if (step_header) begin
          header_sent <= 1'b1;
          dropping    <= header_drop;
          if (chunk_zlib[read_slot] && chunk_new_stream[read_slot]) begin
            zlib_blocked <= 1'b0;
          end
        end else if (step_end) begin
          end_step        <= 1'b0;
          header_sent     <= 1'b0;
          dropping        <= 1'b0;
          read_slot       <= ~read_slot;
          sequence_number <= sequence_number + 16'd1;
        end else if (read_word == read_last_word) begin
          read_word <= 3'd0;
          if (chunk_last[read_slot]) begin
            end_step <= 1'b1;
          end else begin
            read_slot <= ~read_slot;
          end
        end else begin
          read_word <= read_word + 3'd1;
        end
      end

      // A frame begun before a stream-out reset loses its remaining bytes
      if (out_reset) begin
        zlib_blocked <= 1'b1;
        if (header_sent) begin
          dropping <= 1'b1;
        end
      end
    end
  end

endmodule
