// ============================================================================
// rfbe_deflate_window.sv : history words around the oldest position
// ============================================================================

module rfbe_deflate_window (
  input  logic        clk,
  input  logic        rst_n,

  // tile and history state
  input  logic        clear,
  input  logic        active,
  input  logic [12:0] base_word,
  input  logic [15:0] tile_end,
  input  logic        tile_end_known,
  input  logic [15:0] written,

  // refill reads
  output logic        refill_request,
  output logic [8:0]  refill_address,
  input  logic        refill_grant,
  input  logic [63:0] hist_read_data,

  // allocation: the word of alloc_first and the next one
  input  logic [15:0] alloc_first,
  output logic        alloc_held,
  output logic        alloc_next_held,
  output logic [23:0] alloc_bytes,

  // continuation chunk of the thread in stage C
  input  logic [12:0] check_first,
  input  logic [12:0] check_last,
  output logic        check_ready,

  // eight bytes from a position, for the thread in stage A
  input  logic [4:0]  extract_position,
  output logic [63:0] extract_data
);

  localparam int WORDS = 4;

  logic [63:0] slot_data    [WORDS];
  logic [12:0] slot_tag     [WORDS];
  logic        slot_valid   [WORDS];
  logic        slot_loading [WORDS];

  // A slot holds a word when its tag matches and no refill is on its way into it
  logic [WORDS-1:0] slot_ready;

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      slot_ready[i] = slot_valid[i] && !slot_loading[i];
    end
  end

  // ==========================================================================
  // Refills
  // ==========================================================================

  // The lowest missing word of the four from the base is read once every byte of it
  // that belongs to the tile is in hist.
  logic [15:0] base_position;
  logic [15:0] written_offset;
  logic [15:0] end_offset;
  logic [12:0] refill_word;

  assign base_position  = {base_word, 3'b000};
  assign written_offset = written - base_position;
  assign end_offset     = tile_end - base_position;

  logic [12:0] search_word [WORDS];
  logic [WORDS-1:0] search_held;

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      search_word[i] = base_word + 13'(i);
      search_held[i] = slot_ready[search_word[i][1:0]] && slot_tag[search_word[i][1:0]] == search_word[i];
    end
  end

  always_comb begin
    logic        searching;
    logic [12:0] word;
    logic [15:0] first;
    logic [15:0] last;

    refill_request = 1'b0;
    refill_word    = base_word;
    searching      = active;
    for (int i = 0; i < WORDS; i++) begin
      word  = search_word[i];
      first = 16'(8 * i);
      last  = first + 16'd8;
      if (tile_end_known && end_offset < last) begin
        last = end_offset;
      end
      if (searching && !search_held[i]) begin
        searching = 1'b0;
        if (!slot_loading[word[1:0]] && !(tile_end_known && end_offset <= first) && written_offset >= last) begin
          refill_request = 1'b1;
          refill_word    = word;
        end
      end
    end
  end

  assign refill_address = refill_word[8:0];

  // Read data is at the wrapper three cycles after the grant
  logic        pipe_valid [3];
  logic [12:0] pipe_word  [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        pipe_valid[i] <= 1'b0;
        pipe_word[i]  <= 13'd0;
      end
      for (int i = 0; i < WORDS; i++) begin
        slot_tag[i]     <= 13'd0;
        slot_valid[i]   <= 1'b0;
        slot_loading[i] <= 1'b0;
      end
    end else if (clear) begin
      for (int i = 0; i < 3; i++) begin
        pipe_valid[i] <= 1'b0;
      end
      for (int i = 0; i < WORDS; i++) begin
        slot_valid[i]   <= 1'b0;
        slot_loading[i] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= refill_grant;
      pipe_word[0]  <= refill_word;
      for (int i = 1; i < 3; i++) begin
        pipe_valid[i] <= pipe_valid[i - 1];
        pipe_word[i]  <= pipe_word[i - 1];
      end
      if (refill_grant) begin
        slot_loading[refill_word[1:0]] <= 1'b1;
      end
      if (pipe_valid[2]) begin
        slot_tag[pipe_word[2][1:0]]     <= pipe_word[2];
        slot_valid[pipe_word[2][1:0]]   <= 1'b1;
        slot_loading[pipe_word[2][1:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[2]) begin
      slot_data[pipe_word[2][1:0]] <= hist_read_data;
    end
  end

  // ==========================================================================
  // Presence and extraction
  // ==========================================================================

  logic [12:0] alloc_next_word;

  assign alloc_next_word = alloc_first[15:3] + 13'd1;
  assign alloc_held      = slot_ready[alloc_first[4:3]] && slot_tag[alloc_first[4:3]] == alloc_first[15:3];
  assign alloc_next_held = slot_ready[alloc_next_word[1:0]] && slot_tag[alloc_next_word[1:0]] == alloc_next_word;
  assign check_ready = slot_ready[check_first[1:0]] && slot_tag[check_first[1:0]] == check_first
                    && slot_ready[check_last[1:0]] && slot_tag[check_last[1:0]] == check_last;

  assign alloc_bytes  = 24'({slot_data[alloc_first[4:3] + 2'd1], slot_data[alloc_first[4:3]]}
                           >> {alloc_first[2:0], 3'b000});
  assign extract_data = 64'({slot_data[extract_position[4:3] + 2'd1], slot_data[extract_position[4:3]]}
                           >> {extract_position[2:0], 3'b000});

endmodule
