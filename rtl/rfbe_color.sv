// ============================================================================
// rfbe_color.sv : palette CAM, colour counts and background
// ============================================================================

module rfbe_color #(
  parameter int PALETTE_ENTRIES = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // one operation a cycle, four pixels or an end token
  input  logic                         op_valid,
  input  logic                         op_group,
  input  logic                         op_insert,
  input  logic                         op_first,
  input  logic                         op_last,
  input  logic                         op_subtile,
  input  logic [63:0]                  op_pixels,

  // the same operation one cycle later
  output logic                         out_valid,
  output logic                         out_group,
  output logic                         out_first,
  output logic                         out_last,
  output logic [19:0]                  out_index,
  output logic [63:0]                  out_pixels,

  // palette of the region
  output logic [5:0]                   palette_count,
  output logic                         palette_overflow,
  output logic [PALETTE_ENTRIES*16-1:0] palette,

  // most frequent colour of a subtile
  output logic                         background_valid,
  output logic [3:0]                   background
);

  localparam int P          = PALETTE_ENTRIES;
  localparam int COUNTED    = (P < 16) ? P : 16;
  localparam int ZRLE_LIMIT = P;

  // ==========================================================================
  // CAM search
  // ==========================================================================

  logic [15:0]  entry [P];
  logic [P-1:0] entry_valid;
  logic [P+3:0] next_free;
  logic [5:0]   count;
  logic         overflow;

  logic [15:0]  pixel [4];
  logic [P-1:0] valid_now;
  logic [P+3:0] free_now;
  logic [5:0]   count_now;
  logic         overflow_now;
  logic [P-1:0] match [4];
  logic [3:0]   hit;
  logic [4:0]   hit_index [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pixel[j] = op_pixels[16*j +: 16];
    end
  end

  // A first operation sees an empty palette
  always_comb begin
    valid_now    = op_first ? '0 : entry_valid;
    count_now    = op_first ? 6'd0 : count;
    overflow_now = op_first ? 1'b0 : overflow;
    free_now     = op_first ? {{(P+3){1'b0}}, 1'b1} : next_free;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int e = 0; e < P; e++) begin
        match[j][e] = valid_now[e] && (entry[e] == pixel[j]);
      end
      hit[j] = |match[j];
      hit_index[j] = '0;
      for (int e = 0; e < P; e++) begin
        if (match[j][e]) begin
          hit_index[j] = hit_index[j] | 5'(e);
        end
      end
    end
  end

  // ==========================================================================
  // New colours in the group
  // ==========================================================================

  logic       same01;
  logic       same02;
  logic       same03;
  logic       same12;
  logic       same13;
  logic       same23;
  logic [3:0] fresh;
  logic [1:0] rank [4];
  logic [2:0] fresh_count;
  logic [4:0] index [4];

  assign same01 = pixel[0] == pixel[1];
  assign same02 = pixel[0] == pixel[2];
  assign same03 = pixel[0] == pixel[3];
  assign same12 = pixel[1] == pixel[2];
  assign same13 = pixel[1] == pixel[3];
  assign same23 = pixel[2] == pixel[3];

  // First pixel of each colour that the CAM does not hold
  assign fresh[0] = !hit[0];
  assign fresh[1] = !hit[1] && !same01;
  assign fresh[2] = !hit[2] && !same02 && !same12;
  assign fresh[3] = !hit[3] && !same03 && !same13 && !same23;

  assign fresh_count = {2'b00, fresh[0]} + {2'b00, fresh[1]} + {2'b00, fresh[2]} + {2'b00, fresh[3]};

  // Rank among the group's new colours, from each pixel's first occurrence
  always_comb begin
    rank[0] = 2'd0;
    rank[1] = same01 ? 2'd0 : {1'b0, fresh[0]};
    if (same02) begin
      rank[2] = 2'd0;
    end else if (same12) begin
      rank[2] = rank[1];
    end else begin
      rank[2] = {1'b0, fresh[0]} + {1'b0, fresh[1]};
    end
    if (same03) begin
      rank[3] = 2'd0;
    end else if (same13) begin
      rank[3] = rank[1];
    end else if (same23) begin
      rank[3] = rank[2];
    end else begin
      rank[3] = {1'b0, fresh[0]} + {1'b0, fresh[1]} + {1'b0, fresh[2]};
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      index[j] = hit[j] ? hit_index[j] : count_now[4:0] + {3'b000, rank[j]};
    end
  end

  // ==========================================================================
  // Insertion
  // ==========================================================================

  logic [15:0]  fresh_pixel [4];
  logic [P-1:0] write_entry;
  logic [15:0]  write_pixel [P];
  logic [P+3:0] free_next;
  logic [6:0]   total;
  logic [5:0]   limit;
  logic         insert;

  assign insert = op_valid && op_group && op_insert;
  assign limit  = op_subtile ? 6'(COUNTED) : 6'(ZRLE_LIMIT);
  assign total  = {1'b0, count_now} + {4'b0000, fresh_count};

  // The k-th new colour of the group
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fresh_pixel[k] = pixel[3];
    end
    for (int j = 3; j >= 0; j--) begin
      if (fresh[j]) begin
        fresh_pixel[rank[j]] = pixel[j];
      end
    end
  end

  // Entry count + k takes the k-th new colour (next_free is one-hot at count)
  logic [P+3:0] free_at [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      free_at[k] = free_now << k;
    end
  end

  always_comb begin
    write_entry = '0;
    for (int e = 0; e < P; e++) begin
      write_pixel[e] = fresh_pixel[0];
    end
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < P; e++) begin
        if (free_at[k][e] && fresh_count > 3'(k)) begin
          write_entry[e] = insert;
          write_pixel[e] = fresh_pixel[k];
        end
      end
    end
  end

  always_comb begin
    case (fresh_count)
      3'd0:    free_next = free_now;
      3'd1:    free_next = {free_now[P+2:0], 1'b0};
      3'd2:    free_next = {free_now[P+1:0], 2'b00};
      3'd3:    free_next = {free_now[P:0], 3'b000};
      default: free_next = {free_now[P-1:0], 4'b0000};
    endcase
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < P; e++) begin
      if (write_entry[e]) begin
        entry[e] <= write_pixel[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      next_free   <= {{(P+3){1'b0}}, 1'b1};
      count       <= 6'd0;
      overflow    <= 1'b0;
    end else if (op_valid && op_insert) begin
      if (op_group) begin
        entry_valid <= valid_now | write_entry;
        next_free   <= free_next;
        count       <= (total > 7'(P)) ? 6'(P) : total[5:0];
        overflow    <= overflow_now || (total > {1'b0, limit});
      end else if (op_first) begin
        entry_valid <= '0;
        next_free   <= {{(P+3){1'b0}}, 1'b1};
        count       <= 6'd0;
        overflow    <= 1'b0;
      end
    end
  end

  assign palette_count    = count;
  assign palette_overflow = overflow;

  always_comb begin
    for (int e = 0; e < P; e++) begin
      palette[16*e +: 16] = entry[e];
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic out_insert;
  logic out_subtile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_group   <= 1'b0;
      out_first   <= 1'b0;
      out_last    <= 1'b0;
      out_insert  <= 1'b0;
      out_subtile <= 1'b0;
    end else begin
      out_valid   <= op_valid;
      out_group   <= op_group;
      out_first   <= op_first;
      out_last    <= op_last;
      out_insert  <= op_insert;
      out_subtile <= op_subtile;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      out_pixels <= op_pixels;
      for (int j = 0; j < 4; j++) begin
        out_index[5*j +: 5] <= index[j];
      end
    end
  end

  // ==========================================================================
  // Colour counts of a subtile
  // ==========================================================================

  logic [8:0] colour_count [COUNTED];
  logic [2:0] increment [COUNTED];
  logic       counting;

  assign counting = out_valid && out_insert && out_subtile;

  always_comb begin
    for (int e = 0; e < COUNTED; e++) begin
      increment[e] = 3'd0;
      for (int j = 0; j < 4; j++) begin
        if (out_group && out_index[5*j +: 5] == 5'(e)) begin
          increment[e] = increment[e] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < COUNTED; e++) begin
        colour_count[e] <= 9'd0;
      end
    end else if (counting) begin
      for (int e = 0; e < COUNTED; e++) begin
        colour_count[e] <= (out_first ? 9'd0 : colour_count[e]) + {6'd0, increment[e]};
      end
    end
  end

  // ==========================================================================
  // Background scan
  // ==========================================================================

  // A later entry wins only with a higher count, so a tie keeps the lowest index
  logic       scanning;
  logic [4:0] scan_entry;
  logic [3:0] best;
  logic [8:0] best_value;
  logic [8:0] scan_value;
  logic       scan_end;

  always_comb begin
    scan_value = colour_count[0];
    for (int e = 0; e < COUNTED; e++) begin
      if (scan_entry[3:0] == 4'(e)) begin
        scan_value = colour_count[e];
      end
    end
  end

  assign scan_end = overflow || ({1'b0, scan_entry} + 6'd1 >= count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning         <= 1'b0;
      scan_entry       <= 5'd0;
      best             <= 4'd0;
      best_value       <= 9'd0;
      background_valid <= 1'b0;
    end else begin
      if (op_valid && op_first) begin
        background_valid <= 1'b0;
      end
      if (counting && out_last) begin
        scanning   <= 1'b1;
        scan_entry <= 5'd0;
        best       <= 4'd0;
        best_value <= 9'd0;
      end else if (scanning) begin
        if ({1'b0, scan_entry} < count && !overflow && scan_value > best_value) begin
          best       <= scan_entry[3:0];
          best_value <= scan_value;
        end
        scan_entry <= scan_entry + 5'd1;
        if (scan_end) begin
          scanning         <= 1'b0;
          background_valid <= 1'b1;
        end
      end
    end
  end

  assign background = best;

endmodule
