// ============================================================================
// rfbe_deflate_engine.sv : LZ77 match engine with three chain walks
// ============================================================================

module rfbe_deflate_engine (
  input  logic        clk,
  input  logic        rst_n,

  // oldest tile of the input side
  input  logic        tile_valid,
  input  logic [15:0] tile_start,
  input  logic [15:0] tile_end,
  input  logic        tile_end_known,
  input  logic        tile_new_stream,
  input  logic [2:0]  tile_depth,
  input  logic [11:0] tile_since,
  output logic        tile_pop,
  input  logic        stream_next,
  input  logic [15:0] written,
  output logic [15:0] retire_position,
  output logic        hungry,

  // history writes of the input side
  input  logic        write_request,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic        write_grant,

  // symbols to the coder
  output logic        symbol_valid,
  output logic [1:0]  symbol_kind,
  output logic [8:0]  symbol_length,
  output logic [11:0] symbol_distance,
  output logic        symbol_new_stream,
  input  logic        symbol_ready,

  // head macro
  output logic        head_enable,
  output logic        head_write,
  output logic [8:0]  head_address,
  output logic [15:0] head_write_data,
  input  logic [15:0] head_read_data,

  // link macros, link[i] in link0 when bit 2 of i is 0
  output logic        link0_enable,
  output logic        link0_write,
  output logic [8:0]  link0_address,
  input  logic [63:0] link0_read_data,
  output logic        link1_enable,
  output logic        link1_write,
  output logic [8:0]  link1_address,
  input  logic [63:0] link1_read_data,
  output logic [63:0] link_write_data,
  output logic [63:0] link_write_mask,

  // hist macro
  output logic        hist_enable,
  output logic        hist_write,
  output logic [8:0]  hist_address,
  output logic [63:0] hist_write_data,
  output logic [63:0] hist_write_mask,
  input  logic [63:0] hist_read_data
);

  localparam int          THREADS      = 3;
  localparam int          SLOTS        = 8;
  localparam logic [3:0]  ROB_LIMIT    = 4'd6;
  localparam logic [8:0]  MAX_MATCH    = 9'd258;
  localparam logic [11:0] MAX_DISTANCE = 12'd3834;

  localparam logic [1:0]  KIND_LITERAL = 2'd0;
  localparam logic [1:0]  KIND_MATCH   = 2'd1;
  localparam logic [1:0]  KIND_BEGIN   = 2'd2;
  localparam logic [1:0]  KIND_END     = 2'd3;

  localparam logic [1:0]  ISSUED_NONE  = 2'd0;
  localparam logic [1:0]  ISSUED_CHUNK = 2'd1;
  localparam logic [1:0]  ISSUED_WORD  = 2'd2;

  function automatic logic [8:0] limit_of(input logic [15:0] position, input logic [15:0] end_position,
                                          input logic end_known);
    logic [15:0] left;
    left = end_position - position;
    if (end_known && left < 16'(MAX_MATCH)) begin
      return 9'(left);
    end
    return MAX_MATCH;
  endfunction

  function automatic logic [8:0] hash_of(input logic [23:0] bytes);
    return 9'({1'b0, bytes[7:0]} ^ {bytes[15:8], 1'b0}) ^ 9'({bytes[23:16], 2'b00});
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  logic        active;
  logic        tile_take;
  logic        tile_finish;
  logic [15:0] alloc_start;
  logic [15:0] alloc_end;
  logic [12:0] alloc_last_word;
  logic        alloc_end_known;
  logic [11:0] alloc_stream_since;
  logic [15:0] retire_ptr;
  logic [15:0] next_ptr;
  logic [15:0] expect_ptr;
  logic [15:0] cover_ptr;
  logic [2:0]  rob_head;
  logic [3:0]  rob_count;

  // reorder buffer: the positions from retire_ptr, one a slot
  logic        entry_valid     [SLOTS];
  logic        entry_epoch     [SLOTS];
  logic        entry_inserted  [SLOTS];
  logic [7:0]  entry_byte      [SLOTS];
  logic [8:0]  entry_bucket    [SLOTS];
  logic [15:0] entry_old       [SLOTS];
  logic        entry_old_valid [SLOTS];
  logic        entry_ready     [SLOTS];
  logic        entry_first_ok  [SLOTS];
  logic [11:0] entry_reach     [SLOTS];
  logic [3:0]  entry_span     [SLOTS];
  logic        entry_taken     [SLOTS];
  logic        entry_done      [SLOTS];
  logic        entry_covered   [SLOTS];
  logic [8:0]  entry_length    [SLOTS];
  logic [11:0] entry_distance  [SLOTS];

  // chain walks; index 0 is in stage C, 1 in stage A and 2 in stage B
  logic        thread_active   [THREADS];
  logic [2:0]  thread_slot     [THREADS];
  logic        thread_epoch    [THREADS];
  logic [15:0] thread_position [THREADS];
  logic [11:0] thread_reach    [THREADS];
  logic [2:0]  thread_left     [THREADS];
  logic [15:0] thread_current  [THREADS];
  logic [8:0]  thread_matched  [THREADS];
  logic        thread_first    [THREADS];
  logic [15:0] thread_next     [THREADS];
  logic [1:0]  thread_issued   [THREADS];
  logic [3:0]  thread_span     [THREADS];
  logic [2:0]  thread_lane     [THREADS];
  logic        thread_macro    [THREADS];
  logic [8:0]  thread_length   [THREADS];
  logic [11:0] thread_distance [THREADS];
  logic [12:0] thread_word     [THREADS];
  logic        thread_full     [THREADS];
  logic        thread_checked  [THREADS];

  // commit queue: retired insertions until head and link are written
  logic [15:0] queue_position [4];
  logic [8:0]  queue_bucket   [4];
  logic [15:0] queue_old      [4];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_head;
  logic [2:0]  queue_link;

  // extension words for compares past the window, owned by the oldest walk
  logic [63:0] ext_low;
  logic [63:0] ext_high;
  logic [12:0] ext_low_word;
  logic [12:0] ext_high_word;
  logic        ext_low_valid;
  logic        ext_high_valid;
  logic        ext_low_full;
  logic        ext_high_full;
  logic [15:0] ext_owner;

  // stages A and B of the thread that issued
  logic        stage_a_valid;
  logic        stage_a_ext;
  logic [4:0]  stage_a_first;
  logic [4:0]  stage_a_base;
  logic [2:0]  stage_a_lane;
  logic        stage_a_link;
  logic [12:0] stage_a_word;
  logic [11:0] stage_a_candidate;
  logic [63:0] stage_b_bytes;
  logic        stage_b_forward_valid;
  logic [15:0] stage_b_forward;
  logic [63:0] stage_c_bytes;
  logic        stage_c_forward_valid;
  logic [15:0] stage_c_forward;

  // first-candidate checks and head reads of the allocator
  logic        check_valid;
  logic [2:0]  check_slot;
  logic [15:0] check_position;
  logic [15:0] check_old;
  logic        head_pipe_valid    [3];
  logic        head_pipe_forward  [3];
  logic [2:0]  head_pipe_slot     [3];
  logic [15:0] head_pipe_position [3];

  // early cover of the oldest walk, applied a cycle later
  logic        cover_request;
  logic [15:0] cover_value;

  // table clear before a stream
  logic        clearing;
  logic        clear_start;
  logic [8:0]  clear_address;
  logic        tables_clean;

  assign retire_position = retire_ptr;

  logic [15:0] expect_offset;
  logic [15:0] cover_offset;

  assign expect_offset = expect_ptr - retire_ptr;
  assign cover_offset  = cover_ptr - retire_ptr;

  function automatic logic covered_at(input logic [15:0] offset, input logic [15:0] at_expect,
                                      input logic [15:0] at_cover);
    return offset != at_expect && offset < at_cover;
  endfunction

  // ==========================================================================
  // Window
  // ==========================================================================

  logic        window_clear;
  logic        refill_request;
  logic [8:0]  refill_address;
  logic        refill_grant;
  logic        alloc_held;
  logic        alloc_next_held;
  logic        alloc_ready;
  logic [23:0] alloc_bytes;
  logic [15:0] check_first;
  logic [12:0] check_last;
  logic        check_ready;
  logic [63:0] window_bytes;

  rfbe_deflate_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (window_clear),
    .active           (active),
    .base_word        (retire_ptr[15:3]),
    .tile_end         (tile_end),
    .tile_end_known   (tile_end_known),
    .written          (written),
    .refill_request   (refill_request),
    .refill_address   (refill_address),
    .refill_grant     (refill_grant),
    .hist_read_data   (hist_read_data),
    .alloc_first      (next_ptr),
    .alloc_held       (alloc_held),
    .alloc_next_held  (alloc_next_held),
    .alloc_bytes      (alloc_bytes),
    .check_first      (check_first[15:3]),
    .check_last       (check_last),
    .check_ready      (check_ready),
    .extract_position (stage_a_first),
    .extract_data     (window_bytes)
  );

  // ==========================================================================
  // Retire
  // ==========================================================================

  logic        retire_fire;
  logic        retire_covered;
  logic        retire_ready;
  logic        retire_symbol;
  logic        flush;
  logic [15:0] retire_after;
  logic [15:0] retire_step;
  logic        queue_full;
  logic [8:0]  retire_length;

  assign retire_covered = (expect_ptr != retire_ptr);
  assign retire_length  = entry_length[rob_head];
  assign queue_full     = (queue_write - queue_read) == 3'd4;

  always_comb begin
    retire_ready = retire_covered ? (!entry_inserted[rob_head] || entry_old_valid[rob_head])
                                  : entry_done[rob_head];
    retire_fire  = active && entry_valid[rob_head] && retire_ready
                && !(entry_inserted[rob_head] && queue_full)
                && (retire_covered || symbol_ready);
  end

  assign retire_symbol = retire_fire && !retire_covered;
  assign flush         = retire_symbol && retire_length > 9'd4;
  assign retire_step   = (retire_length >= 9'd3) ? {7'd0, retire_length} : 16'd1;
  assign retire_after  = retire_ptr + retire_step;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // A position enters the buffer once the window holds its first eight bytes. In the
  // next cycle it is admitted: its head is read, and an insertion not yet written to
  // head is forwarded instead, the read data then being dropped. The allocator sees
  // the tile's end a cycle late, which is safe because bytes past the end reach the
  // window several cycles later.
  logic [8:0]  alloc_limit;
  logic        alloc_at_end;
  logic        alloc_inserted;
  logic        alloc_fire;
  logic [2:0]  alloc_slot;
  logic [11:0] alloc_reach;
  logic [16:0] alloc_since;

  assign alloc_limit    = limit_of(next_ptr, alloc_end, alloc_end_known);
  assign alloc_at_end   = alloc_end_known && next_ptr == alloc_end;
  assign alloc_inserted = alloc_limit >= 9'd3;
  assign alloc_ready    = alloc_held && (alloc_next_held || (alloc_end_known && alloc_last_word == next_ptr[15:3]));
  assign alloc_slot     = rob_head + rob_count[2:0];
  assign alloc_fire     = active && !alloc_at_end && rob_count < ROB_LIMIT && alloc_ready;

  assign alloc_since = {5'd0, alloc_stream_since} + {1'b0, next_ptr - alloc_start};
  assign alloc_reach = (alloc_since >= {5'd0, MAX_DISTANCE}) ? MAX_DISTANCE : alloc_since[11:0];

  logic        admit_valid;
  logic [2:0]  admit_slot;
  logic [15:0] admit_position;
  logic        admit_inserted;
  logic [7:0]  admit_byte;
  logic [8:0]  admit_bucket;
  logic [11:0] admit_reach;
  logic [3:0]  admit_span;
  logic        admit_read;
  logic        admit_forward_valid;
  logic [15:0] admit_forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_valid <= 1'b0;
    end else begin
      admit_valid <= alloc_fire && !flush && !tile_take;
    end
  end

  always_ff @(posedge clk) begin
    admit_slot     <= alloc_slot;
    admit_position <= next_ptr;
    admit_inserted <= alloc_inserted;
    admit_byte     <= alloc_bytes[7:0];
    admit_bucket   <= hash_of(alloc_bytes);
    admit_reach    <= alloc_reach;
    admit_span     <= (alloc_limit >= 9'd8) ? 4'd8 : alloc_limit[3:0];
  end

  assign admit_read = admit_valid && admit_inserted;

  always_comb begin
    admit_forward_valid = 1'b0;
    admit_forward       = 16'd0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] index;
      index = queue_head[1:0] + 2'(i);
      if (3'(i) < (queue_write - queue_head) && queue_bucket[index] == admit_bucket) begin
        admit_forward_valid = 1'b1;
        admit_forward       = queue_position[index];
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      logic [2:0] slot;
      slot = rob_head + 3'(i);
      if (entry_valid[slot] && entry_inserted[slot] && entry_bucket[slot] == admit_bucket) begin
        admit_forward_valid = 1'b1;
        admit_forward       = retire_ptr + 16'(i);
      end
    end
  end

  // ==========================================================================
  // Head reads and first-candidate checks
  // ==========================================================================

  logic        arrive;
  logic [2:0]  arrive_slot;
  logic [15:0] arrive_distance;
  logic [15:0] check_distance;
  logic        check_ok;
  logic        arrive_ok;

  assign arrive          = head_pipe_valid[2] && !head_pipe_forward[2];
  assign check_distance  = check_position - check_old;
  assign arrive_slot     = head_pipe_slot[2];
  assign arrive_distance = head_pipe_position[2] - head_read_data;
  assign arrive_ok       = arrive_distance != 16'd0 && arrive_distance <= {4'd0, entry_reach[arrive_slot]};
  assign check_ok        = check_distance != 16'd0 && check_distance <= {4'd0, entry_reach[check_slot]};

  // ==========================================================================
  // Stage C
  // ==========================================================================

  logic        x_active;
  logic [2:0]  x_slot;
  logic        x_epoch;
  logic [15:0] x_position;
  logic [11:0] x_reach;
  logic [2:0]  x_left;
  logic [15:0] x_current;
  logic [8:0]  x_matched;
  logic        x_first;
  logic [15:0] x_next;
  logic [1:0]  x_issued;
  logic [3:0]  x_span;
  logic [2:0]  x_lane;
  logic        x_macro;
  logic [8:0]  x_length;
  logic [11:0] x_distance;
  logic [12:0] x_word;
  logic        x_full;
  logic        x_checked;

  assign x_checked  = thread_checked[0];
  assign x_active   = thread_active[0];
  assign x_slot     = thread_slot[0];
  assign x_epoch    = thread_epoch[0];
  assign x_position = thread_position[0];
  assign x_reach    = thread_reach[0];
  assign x_left     = thread_left[0];
  assign x_current  = thread_current[0];
  assign x_matched  = thread_matched[0];
  assign x_first    = thread_first[0];
  assign x_next     = thread_next[0];
  assign x_issued   = thread_issued[0];
  assign x_span     = thread_span[0];
  assign x_lane     = thread_lane[0];
  assign x_macro    = thread_macro[0];
  assign x_length   = thread_length[0];
  assign x_distance = thread_distance[0];
  assign x_word     = thread_word[0];
  assign x_full     = thread_full[0];

  logic        x_alive;
  logic        x_proceed;

  assign x_alive   = x_active && entry_valid[x_slot] && entry_epoch[x_slot] == x_epoch;
  assign x_proceed = x_alive && !entry_covered[x_slot];

  // Values of the thread entering stage C, computed over stages A and B from its
  // settled state. The match limit is taken in stage B from the live tile end: bytes
  // past the end reach hist only after that.
  logic [8:0]  a_more_matched;
  logic [15:0] a_check_first;
  logic [8:0]  a_more_address;
  logic [15:0] a_end_offset;
  logic [8:0]  a_rest;

  logic [8:0]  pre_limit;
  logic [8:0]  pre_more_matched;
  logic [3:0]  pre_more_count;
  logic        pre_more_room;
  logic [15:0] pre_check_first;
  logic [12:0] pre_check_last;
  logic [8:0]  pre_more_address;
  logic [15:0] pre_end_offset;
  logic [9:0]  pre_gap;
  logic        pre_oldest;

  logic [8:0]  a_more_next;
  logic [8:0]  b_limit;
  logic [15:0] b_tail;
  logic [8:0]  b_more_left;
  logic [3:0]  b_more_count;

  assign a_more_next = thread_matched[1] + ((thread_issued[1] == ISSUED_CHUNK) ? {5'd0, thread_span[1]} : 9'd0);

  always_ff @(posedge clk) begin
    a_more_matched <= a_more_next;
    a_check_first  <= thread_position[1] + {7'd0, a_more_next};
    a_more_address <= 9'((thread_current[1] + {7'd0, a_more_next}) >> 3);
    a_end_offset   <= thread_position[1] + {7'd0, a_more_next} - tile_start;
    a_rest         <= MAX_MATCH - a_more_next;
  end

  assign b_limit      = limit_of(thread_position[2], tile_end, tile_end_known);
  assign b_tail       = tile_end - a_check_first;
  assign b_more_left  = (tile_end_known && b_tail < {7'd0, a_rest}) ? b_tail[8:0] : a_rest;
  assign b_more_count = (b_more_left >= 9'd8) ? 4'd8 : b_more_left[3:0];

  always_ff @(posedge clk) begin
    pre_limit        <= b_limit;
    pre_more_matched <= a_more_matched;
    pre_more_count   <= b_more_count;
    pre_more_room    <= b_more_left != 9'd0;
    pre_check_first  <= a_check_first;
    pre_check_last   <= 13'((a_check_first + {12'd0, b_more_count} - 16'd1) >> 3);
    pre_more_address <= a_more_address;
    pre_end_offset   <= a_end_offset + {12'd0, b_more_count};
    pre_gap          <= {1'b0, thread_length[2]} - {1'b0, thread_matched[2]};
    pre_oldest       <= thread_position[2] == expect_ptr;
  end

  logic [8:0]  x_match_limit;
  logic        x_oldest;
  logic [9:0]  x_gap;

  assign x_match_limit = pre_limit;
  assign x_oldest      = pre_oldest;
  assign x_gap         = pre_gap;

  // Compare of the chunk read for the current candidate
  logic [7:0]  lane_equal;
  logic [7:0]  lane_used;
  logic [7:0]  mismatch;
  logic [3:0]  equal_count;
  logic        all_equal;
  logic        x_chunk;
  logic [8:0]  matched_new;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane_equal[j] = hist_read_data[8 * j +: 8] == stage_c_bytes[8 * j +: 8];
      lane_used[j]  = 4'(j) >= {1'b0, x_lane} && 4'(j) < {1'b0, x_lane} + x_span;
    end
    mismatch    = lane_used & ~lane_equal;
    all_equal   = (mismatch == 8'd0);
    equal_count = x_span;
    for (int j = 7; j >= 0; j--) begin
      if (mismatch[j]) begin
        equal_count = 4'(j) - {1'b0, x_lane};
      end
    end
  end

  assign x_chunk     = x_proceed && x_issued == ISSUED_CHUNK;
  assign matched_new = x_matched + {5'd0, equal_count};

  // The chain step issues the next candidate's reads before its window check, which is
  // kept with the thread. A candidate that fails the check ends the walk a step later.
  // Every decision below needs only all_equal, because a chunk never runs past the
  // match limit.
  logic        want_more;
  logic        current_done;
  logic        improve;
  logic        reach;
  logic [15:0] link_entry;
  logic [63:0] link_word;
  logic [15:0] next_candidate;
  logic [15:0] next_distance;
  logic        next_checked;
  logic        go_next;
  logic        finish;
  logic [8:0]  more_matched;

  assign more_matched = pre_more_matched;
  assign want_more    = x_chunk && x_checked && all_equal && pre_more_room;
  assign current_done = x_chunk && !want_more;
  assign improve      = current_done && x_checked && (x_gap[9] || {6'd0, equal_count} > x_gap);
  assign reach        = x_chunk && all_equal && !pre_more_room;

  assign link_word      = x_macro ? link1_read_data : link0_read_data;
  assign link_entry     = link_word[16 * x_current[1:0] +: 16];
  assign next_candidate = !x_first ? x_next : (stage_c_forward_valid ? stage_c_forward : link_entry);
  assign next_distance  = x_position - next_candidate;
  assign next_checked   = next_distance != 16'd0 && next_distance <= {4'd0, x_reach};
  assign go_next        = current_done && x_checked && !reach && x_left != 3'd0;
  assign finish         = current_done && !go_next;

  // Continuation chunk, word aligned on the candidate side
  logic [3:0]  more_count;
  logic        retry;
  logic        try_more;
  logic [12:0] more_word_a;
  logic [12:0] more_word_b;
  logic        view_low_valid;
  logic        view_high_valid;
  logic [12:0] view_low_word;
  logic [12:0] view_high_word;
  logic        view_low_full;
  logic        view_high_full;
  logic        view_high_first;
  logic        ext_mine;
  logic        ext_holds;
  logic [12:0] ext_missing;
  logic        missing_full;
  logic [12:0] last_written;
  logic        more_written;
  logic [8:0]  more_address;

  assign more_count   = pre_more_count;
  assign check_first  = pre_check_first;
  assign check_last   = pre_check_last;
  assign retry        = x_proceed && x_issued != ISSUED_CHUNK;
  assign try_more     = want_more || retry;
  assign more_word_a  = check_first[15:3];
  assign more_word_b  = check_last;
  assign more_address = pre_more_address;
  assign more_written = (written - tile_start) >= pre_end_offset;

  assign ext_mine        = (ext_owner == x_position);
  assign view_low_valid  = (x_issued == ISSUED_WORD) ? ext_high_valid : ext_low_valid;
  assign view_low_word   = (x_issued == ISSUED_WORD) ? ext_high_word : ext_low_word;
  assign view_high_valid = (x_issued == ISSUED_WORD) ? 1'b1 : ext_high_valid;
  assign view_high_word  = (x_issued == ISSUED_WORD) ? x_word : ext_high_word;

  // A word read while its last bytes were still on their way into hist serves only
  // the chunk it was read for, since that chunk's bytes were checked as written. Any
  // later chunk reads it again.
  assign view_low_full   = (x_issued == ISSUED_WORD) ? ext_high_full : ext_low_full;
  assign view_high_full  = (x_issued == ISSUED_WORD) || ext_high_full;
  assign view_high_first = view_high_valid && view_high_full && view_high_word == more_word_a;

  assign ext_holds   = ext_mine && view_high_valid && view_high_full && view_high_word == more_word_b
                    && (more_word_a == more_word_b
                        || (view_low_valid && view_low_full && view_low_word == more_word_a));
  assign ext_missing = (ext_mine && view_high_first) ? more_word_b : more_word_a;

  // The first word of a two-word chunk is always whole once the chunk is written
  assign last_written = written[15:3] - check_last;
  assign missing_full = (ext_missing != more_word_b) || (last_written != 13'd0 && !last_written[12]);


  // Next walk: the two oldest positions with their first candidate checked are found a
  // cycle ahead. The first is taken unless a thread took it in the last cycle.
  logic        choice_valid     [2];
  logic [2:0]  choice_slot      [2];
  logic        choice_epoch     [2];
  logic [15:0] choice_position  [2];
  logic [15:0] choice_candidate [2];
  logic [3:0]  choice_span     [2];
  logic [11:0] choice_reach     [2];
  logic        choice_first_ok  [2];
  logic        choice_usable    [2];

  logic        scan_valid  [2];
  logic [2:0]  scan_offset [2];

  always_comb begin
    scan_valid[0]  = 1'b0;
    scan_valid[1]  = 1'b0;
    scan_offset[0] = 3'd0;
    scan_offset[1] = 3'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      logic [2:0] slot;
      slot = rob_head + 3'(i);
      if (entry_valid[slot] && entry_inserted[slot] && entry_ready[slot] && !entry_taken[slot]
          && !entry_covered[slot]) begin
        scan_valid[1]  = scan_valid[0];
        scan_offset[1] = scan_offset[0];
        scan_valid[0]  = 1'b1;
        scan_offset[0] = 3'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid[0] <= 1'b0;
      choice_valid[1] <= 1'b0;
    end else begin
      choice_valid[0] <= scan_valid[0];
      choice_valid[1] <= scan_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      choice_slot[c]      <= rob_head + scan_offset[c];
      choice_epoch[c]     <= entry_epoch[rob_head + scan_offset[c]];
      choice_position[c]  <= retire_ptr + {13'd0, scan_offset[c]};
      choice_candidate[c] <= entry_old[rob_head + scan_offset[c]];
      choice_span[c]     <= entry_span[rob_head + scan_offset[c]];
      choice_reach[c]     <= entry_reach[rob_head + scan_offset[c]];
      choice_first_ok[c]  <= entry_first_ok[rob_head + scan_offset[c]];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      choice_usable[c] = choice_valid[c] && entry_valid[choice_slot[c]] && !entry_taken[choice_slot[c]]
                      && entry_epoch[choice_slot[c]] == choice_epoch[c];
    end
  end

  logic        x_free;
  logic        take_any;
  logic        take_second;
  logic [2:0]  take_slot;
  logic        take;
  logic [15:0] take_position;
  logic [15:0] take_candidate;
  logic [3:0]  take_span;
  logic [11:0] take_reach;
  logic        take_first_ok;
  logic        take_epoch;

  assign x_free         = !x_alive || !x_proceed || finish;
  assign take_second    = !choice_usable[0];
  assign take_any       = choice_usable[0] || choice_usable[1];
  assign take           = active && x_free && take_any;
  assign take_slot      = take_second ? choice_slot[1] : choice_slot[0];
  assign take_position  = take_second ? choice_position[1] : choice_position[0];
  assign take_candidate = take_second ? choice_candidate[1] : choice_candidate[0];
  assign take_span     = take_second ? choice_span[1] : choice_span[0];
  assign take_reach     = take_second ? choice_reach[1] : choice_reach[0];
  assign take_first_ok  = take_second ? choice_first_ok[1] : choice_first_ok[0];
  assign take_epoch     = take_second ? choice_epoch[1] : choice_epoch[0];

  // Issue of this thread
  logic        issue_hist;
  logic [8:0]  issue_hist_address;
  logic        issue_link;
  logic        issue_macro;
  logic [8:0]  issue_link_address;
  logic        issue_chunk;
  logic        issue_ext;
  logic [15:0] issue_position;
  logic [2:0]  issue_lane;
  logic        stall_written;
  logic        ext_claim;
  logic        ext_take;
  logic        entry_finish;
  logic        take_finish;
  logic [8:0]  finish_length;
  logic [11:0] finish_distance;
  logic [3:0]  next_lane_room;
  logic [3:0]  take_lane_room;

  assign finish_length   = improve ? matched_new : x_length;
  assign finish_distance = improve ? 12'(x_position - x_current) : x_distance;
  assign next_lane_room  = 4'd8 - {1'b0, next_candidate[2:0]};
  assign take_lane_room  = 4'd8 - {1'b0, take_candidate[2:0]};

  logic        n_active;
  logic [2:0]  n_slot;
  logic        n_epoch;
  logic [15:0] n_position;
  logic [11:0] n_reach;
  logic [2:0]  n_left;
  logic [15:0] n_current;
  logic [8:0]  n_matched;
  logic        n_first;
  logic [15:0] n_next;
  logic [1:0]  n_issued;
  logic [3:0]  n_span;
  logic [2:0]  n_lane;
  logic        n_macro;
  logic [8:0]  n_length;
  logic [11:0] n_distance;
  logic [12:0] n_word;
  logic        n_full;
  logic        n_checked;

  always_comb begin
    n_active   = x_active;
    n_slot     = x_slot;
    n_epoch    = x_epoch;
    n_position = x_position;
    n_reach    = x_reach;
    n_left     = x_left;
    n_current  = x_current;
    n_matched  = x_matched;
    n_first    = x_first;
    n_next     = x_next;
    n_issued   = x_issued;
    n_span     = x_span;
    n_lane     = x_lane;
    n_macro    = x_macro;
    n_length   = finish_length;
    n_distance = finish_distance;
    n_word     = x_word;
    n_full     = x_full;
    n_checked  = x_checked;

    issue_hist         = 1'b0;
    issue_hist_address = 9'd0;
    issue_link         = 1'b0;
    issue_macro        = 1'b0;
    issue_link_address = 9'd0;
    issue_chunk        = 1'b0;
    issue_ext          = 1'b0;
    issue_position     = 16'd0;
    issue_lane         = 3'd0;
    stall_written      = 1'b0;
    ext_claim          = 1'b0;
    ext_take           = x_proceed && x_issued == ISSUED_WORD;
    entry_finish       = x_proceed && finish;
    take_finish        = 1'b0;

    if (x_chunk && x_first) begin
      n_next = next_candidate;
    end

    if (try_more) begin
      // next chunk of the same candidate
      n_matched = more_matched;
      n_span    = 4'd0;
      n_lane    = 3'd0;
      n_first   = 1'b0;
      n_issued  = ISSUED_NONE;
      if (check_ready) begin
        n_issued           = ISSUED_CHUNK;
        n_span             = more_count;
        issue_hist         = 1'b1;
        issue_hist_address = more_address;
        issue_chunk        = 1'b1;
        issue_position     = check_first;
      end else if (x_oldest) begin
        ext_claim = !ext_mine;
        if (ext_holds) begin
          n_issued           = ISSUED_CHUNK;
          n_span             = more_count;
          issue_hist         = 1'b1;
          issue_hist_address = more_address;
          issue_chunk        = 1'b1;
          issue_ext          = 1'b1;
          issue_position     = check_first;
        end else if (more_written) begin
          n_issued           = ISSUED_WORD;
          n_word             = ext_missing;
          n_full             = missing_full;
          issue_hist         = 1'b1;
          issue_hist_address = ext_missing[8:0];
        end else begin
          stall_written = 1'b1;
        end
      end
    end else if (go_next) begin
      // first chunk of the next candidate
      n_current          = next_candidate;
      n_matched          = 9'd0;
      n_first            = 1'b1;
      n_left             = x_left - 3'd1;
      n_checked          = next_checked;
      n_issued           = ISSUED_CHUNK;
      n_lane             = next_candidate[2:0];
      n_span             = (x_match_limit < {5'd0, next_lane_room}) ? x_match_limit[3:0] : next_lane_room;
      n_macro            = next_candidate[2];
      issue_hist         = 1'b1;
      issue_hist_address = next_candidate[11:3];
      issue_link         = x_left != 3'd1;
      issue_macro        = next_candidate[2];
      issue_link_address = next_candidate[11:3];
      issue_chunk        = 1'b1;
      issue_position     = x_position;
      issue_lane         = next_candidate[2:0];
    end else if (x_free) begin
      n_active = 1'b0;
      n_issued = ISSUED_NONE;
      if (take) begin
        if (take_first_ok) begin
          n_active           = 1'b1;
          n_slot             = take_slot;
          n_epoch            = take_epoch;
          n_position         = take_position;
          n_reach            = take_reach;
          n_left             = tile_depth;
          n_checked          = 1'b1;
          n_current          = take_candidate;
          n_matched          = 9'd0;
          n_first            = 1'b1;
          n_issued           = ISSUED_CHUNK;
          n_lane             = take_candidate[2:0];
          n_span             = (take_span < take_lane_room) ? take_span : take_lane_room;
          n_macro            = take_candidate[2];
          n_length           = 9'd0;
          n_distance         = 12'd0;
          issue_hist         = 1'b1;
          issue_hist_address = take_candidate[11:3];
          issue_link         = tile_depth != 3'd0;
          issue_macro        = take_candidate[2];
          issue_link_address = take_candidate[11:3];
          issue_chunk        = 1'b1;
          issue_position     = take_position;
          issue_lane         = take_candidate[2:0];
        end else begin
          take_finish = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  logic        queue_head_pending;
  logic        queue_link_pending;
  logic        queue_head_write;
  logic        queue_link_write;
  logic [1:0]  queue_head_index;
  logic [1:0]  queue_link_index;
  logic        queue_link_macro;

  assign queue_head_pending = (queue_head != queue_write);
  assign queue_link_pending = (queue_link != queue_write);
  assign queue_head_index   = queue_head[1:0];
  assign queue_link_index   = queue_link[1:0];
  assign queue_link_macro   = queue_position[queue_link_index][2];
  assign queue_head_write   = queue_head_pending && !admit_read;
  assign queue_link_write   = queue_link_pending && !(issue_link && issue_macro == queue_link_macro);

  assign refill_grant = refill_request && !issue_hist;
  assign write_grant  = write_request && !issue_hist && !refill_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_enable  <= 1'b0;
      head_write   <= 1'b0;
      link0_enable <= 1'b0;
      link0_write  <= 1'b0;
      link1_enable <= 1'b0;
      link1_write  <= 1'b0;
      hist_enable  <= 1'b0;
      hist_write   <= 1'b0;
    end else begin
      head_enable  <= admit_read || queue_head_write || clearing;
      head_write   <= (!admit_read && queue_head_write) || clearing;
      link0_enable <= (issue_link && !issue_macro) || (queue_link_write && !queue_link_macro) || clearing;
      link0_write  <= (!(issue_link && !issue_macro) && queue_link_write && !queue_link_macro) || clearing;
      link1_enable <= (issue_link && issue_macro) || (queue_link_write && queue_link_macro) || clearing;
      link1_write  <= (!(issue_link && issue_macro) && queue_link_write && queue_link_macro) || clearing;
      hist_enable  <= issue_hist || refill_request || write_request;
      hist_write   <= !issue_hist && !refill_request && write_request;
    end
  end

  // The clear runs only while the engine is idle and the commit queue is empty, so
  // it has the head and link ports to itself.
  always_ff @(posedge clk) begin
    if (clearing) begin
      head_address    <= clear_address;
      head_write_data <= 16'hFFFF;
      link0_address   <= clear_address;
      link1_address   <= clear_address;
      link_write_data <= {64{1'b1}};
      link_write_mask <= {64{1'b1}};
    end else begin
      head_address    <= admit_read ? admit_bucket : queue_bucket[queue_head_index];
      head_write_data <= queue_position[queue_head_index];
      link0_address   <= (issue_link && !issue_macro) ? issue_link_address : queue_position[queue_link_index][11:3];
      link1_address   <= (issue_link && issue_macro) ? issue_link_address : queue_position[queue_link_index][11:3];
      link_write_data <= {4{queue_old[queue_link_index]}};
      for (int lane = 0; lane < 4; lane++) begin
        link_write_mask[16 * lane +: 16] <= {16{queue_position[queue_link_index][1:0] == 2'(lane)}};
      end
    end
    if (issue_hist) begin
      hist_address <= issue_hist_address;
    end else if (refill_request) begin
      hist_address <= refill_address;
    end else begin
      hist_address <= write_address;
    end
    hist_write_data <= write_data;
    hist_write_mask <= write_mask;
  end

  // ==========================================================================
  // Stages A and B
  // ==========================================================================

  // The candidate's link is forwarded from an insertion not yet written to link. The
  // lookup is made in the cycle of the link read, so it sees the same writes.
  logic [11:0]  stage_a_offset;
  logic [2:0]   stage_a_slot;
  logic         forward_valid;
  logic [15:0]  forward_value;
  logic [63:0]  ext_bytes;
  logic [127:0] ext_pair;

  assign stage_a_offset = stage_a_candidate - retire_ptr[11:0];
  assign stage_a_slot   = rob_head + stage_a_offset[2:0];

  always_comb begin
    forward_valid = 1'b0;
    forward_value = 16'd0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] index;
      index = queue_link[1:0] + 2'(i);
      if (3'(i) < (queue_write - queue_link) && queue_position[index][11:0] == stage_a_candidate) begin
        forward_valid = 1'b1;
        forward_value = queue_old[index];
      end
    end
    if (stage_a_offset < 12'd8 && entry_valid[stage_a_slot] && entry_inserted[stage_a_slot]
        && entry_old_valid[stage_a_slot]) begin
      forward_valid = 1'b1;
      forward_value = entry_old[stage_a_slot];
    end
  end

  // The first byte of the eight lies lane bytes before the position's byte. A word
  // read again sits in both extension words, and the newer copy in ext_high is used.
  assign stage_a_first = stage_a_base - {2'd0, stage_a_lane};
  assign ext_pair  = {ext_high, (ext_high_word == stage_a_word) ? ext_high : ext_low};
  assign ext_bytes = 64'(ext_pair >> {stage_a_first[2:0], 3'b000});

  always_ff @(posedge clk) begin
    stage_b_bytes         <= stage_a_ext ? ext_bytes : window_bytes;
    stage_b_forward_valid <= stage_a_valid && stage_a_link && forward_valid;
    stage_b_forward       <= forward_value;
    stage_c_bytes         <= stage_b_bytes;
    stage_c_forward_valid <= stage_b_forward_valid;
    stage_c_forward       <= stage_b_forward;
    stage_a_ext           <= issue_ext;
    stage_a_base          <= issue_position[4:0];
    stage_a_lane          <= issue_lane;
    stage_a_word          <= issue_position[15:3];
    stage_a_link          <= issue_link;
    stage_a_candidate     <= go_next ? next_candidate[11:0] : take_candidate[11:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
    end else begin
      stage_a_valid <= issue_chunk;
    end
  end

  // ==========================================================================
  // Tile sequence and symbols
  // ==========================================================================

  assign tile_take   = !active && !clearing && tile_valid && symbol_ready && (tables_clean || !tile_new_stream);
  assign tile_finish = active && tile_end_known && rob_count == 4'd0 && next_ptr == tile_end && symbol_ready;
  assign tile_pop    = tile_finish;

  assign window_clear = tile_take;

  // ==========================================================================
  // Table clear
  // ==========================================================================

  // Every head and link entry is set to 0xFFFF before a stream's first tile is
  // taken. The clear begins once the last tile of the old stream has finished and
  // its insertions have left the commit queue, or earlier, while the input side
  // waits for the first byte of the new stream.
  logic queue_empty;

  assign queue_empty = (queue_head == queue_write) && (queue_link == queue_write);
  assign clear_start = !active && !clearing && !tables_clean && queue_empty
                    && (tile_valid ? tile_new_stream : stream_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b0;
      clear_address <= 9'd0;
      tables_clean  <= 1'b0;
    end else begin
      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clearing && clear_address == 9'd511) begin
        clearing     <= 1'b0;
        tables_clean <= 1'b1;
      end
      if (clearing) begin
        clear_address <= clear_address + 9'd1;
      end
      if (tile_take) begin
        tables_clean <= 1'b0;
      end
    end
  end

  always_comb begin
    symbol_valid      = retire_symbol || tile_take || tile_finish;
    symbol_kind       = KIND_LITERAL;
    symbol_length     = {1'b0, entry_byte[rob_head]};
    symbol_distance   = entry_distance[rob_head];
    symbol_new_stream = tile_new_stream;
    if (tile_take) begin
      symbol_kind = KIND_BEGIN;
    end else if (tile_finish) begin
      symbol_kind = KIND_END;
    end else if (retire_length >= 9'd3) begin
      symbol_kind   = KIND_MATCH;
      symbol_length = retire_length;
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [15:0] cover_next;

  always_comb begin
    cover_next = cover_ptr;
    if (cover_request && (cover_value - retire_ptr) > cover_offset) begin
      cover_next = cover_value;
    end
    if (retire_symbol && retire_step > cover_offset) begin
      cover_next = retire_after;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active             <= 1'b0;
      alloc_start        <= 16'd0;
      alloc_end          <= 16'd0;
      alloc_last_word    <= 13'd0;
      alloc_end_known    <= 1'b0;
      alloc_stream_since <= 12'd0;
      retire_ptr    <= 16'd0;
      next_ptr      <= 16'd0;
      expect_ptr    <= 16'd0;
      cover_ptr     <= 16'd0;
      rob_head      <= 3'd0;
      rob_count     <= 4'd0;
      cover_request <= 1'b0;
      hungry        <= 1'b0;
    end else begin
      alloc_start        <= tile_start;
      alloc_end          <= tile_end;
      alloc_last_word    <= 13'((tile_end - 16'd1) >> 3);
      alloc_end_known    <= tile_end_known;
      alloc_stream_since <= tile_since;
      if (tile_take) begin
        active     <= 1'b1;
        retire_ptr <= tile_start;
        next_ptr   <= tile_start;
        expect_ptr <= tile_start;
        cover_ptr  <= tile_start;
      end else if (tile_finish) begin
        active <= 1'b0;
      end else if (flush) begin
        retire_ptr <= retire_after;
        next_ptr   <= retire_after;
        expect_ptr <= retire_after;
        cover_ptr  <= retire_after;
      end else begin
        if (retire_fire) begin
          retire_ptr <= retire_ptr + 16'd1;
        end
        if (alloc_fire) begin
          next_ptr <= next_ptr + 16'd1;
        end
        if (retire_symbol) begin
          expect_ptr <= retire_after;
        end
        cover_ptr <= cover_next;
      end
      if (retire_fire && !flush) begin
        rob_head <= rob_head + 3'd1;
      end
      rob_count <= (flush || tile_take) ? 4'd0 : rob_count + {3'd0, alloc_fire} - {3'd0, retire_fire};

      // The oldest walk has found at least this match, so nothing inside it needs a walk
      cover_request <= x_proceed && x_oldest && improve && matched_new >= 9'd3 && !flush;
      cover_value   <= x_position + {7'd0, matched_new};

      hungry <= active && (stall_written || (!alloc_ready && !alloc_at_end && rob_count < ROB_LIMIT));
    end
  end

  // ==========================================================================
  // Reorder buffer
  // ==========================================================================

  logic [2:0] slot_offset [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_offset[s] = 3'(s) - rob_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        head_pipe_valid[i] <= 1'b0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        entry_valid[s]     <= 1'b0;
        entry_epoch[s]     <= 1'b0;
        entry_inserted[s]  <= 1'b0;
        entry_old_valid[s] <= 1'b0;
        entry_ready[s]     <= 1'b0;
        entry_taken[s]     <= 1'b0;
        entry_done[s]      <= 1'b0;
        entry_covered[s]   <= 1'b0;
      end
    end else begin
      // covered flags, a cycle behind the pointers
      for (int s = 0; s < SLOTS; s++) begin
        entry_covered[s] <= covered_at({13'd0, slot_offset[s]}, expect_offset, cover_offset);
      end

      // first-candidate check of a forwarded head, and head reads in flight
      check_valid        <= admit_read && admit_forward_valid && !flush;
      head_pipe_valid[0] <= admit_read && !flush;
      for (int i = 1; i < 3; i++) begin
        head_pipe_valid[i] <= head_pipe_valid[i - 1] && !flush;
      end
      if (check_valid && !flush) begin
        entry_ready[check_slot] <= 1'b1;
      end
      if (arrive && !flush) begin
        entry_old_valid[arrive_slot] <= 1'b1;
        entry_ready[arrive_slot]     <= 1'b1;
      end
      if (take) begin
        entry_taken[take_slot] <= 1'b1;
      end
      if (take_finish) begin
        entry_done[take_slot] <= 1'b1;
      end
      if (entry_finish) begin
        entry_done[x_slot] <= 1'b1;
      end

      if (retire_fire) begin
        entry_valid[rob_head] <= 1'b0;
      end
      if (flush || tile_take) begin
        for (int s = 0; s < SLOTS; s++) begin
          entry_valid[s] <= 1'b0;
        end
      end

      // a new position, after every other update of its slot
      if (admit_valid && !flush) begin
        entry_valid[admit_slot]     <= 1'b1;
        entry_epoch[admit_slot]     <= !entry_epoch[admit_slot];
        entry_inserted[admit_slot]  <= admit_inserted;
        entry_old_valid[admit_slot] <= !admit_inserted || admit_forward_valid;
        entry_ready[admit_slot]     <= 1'b0;
        entry_taken[admit_slot]     <= 1'b0;
        entry_done[admit_slot]      <= !admit_inserted;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_slot     <= admit_slot;
    check_position <= admit_position;
    check_old      <= admit_forward;
    head_pipe_slot[0]     <= admit_slot;
    head_pipe_forward[0]  <= admit_forward_valid;
    head_pipe_position[0] <= admit_position;
    for (int i = 1; i < 3; i++) begin
      head_pipe_slot[i]     <= head_pipe_slot[i - 1];
      head_pipe_forward[i]  <= head_pipe_forward[i - 1];
      head_pipe_position[i] <= head_pipe_position[i - 1];
    end

    if (check_valid) begin
      entry_first_ok[check_slot] <= check_ok;
    end
    if (arrive) begin
      entry_old[arrive_slot]      <= head_read_data;
      entry_first_ok[arrive_slot] <= arrive_ok;
    end
    if (entry_finish) begin
      entry_length[x_slot]   <= finish_length;
      entry_distance[x_slot] <= finish_distance;
    end
    if (admit_valid) begin
      entry_byte[admit_slot]     <= admit_byte;
      entry_bucket[admit_slot]   <= admit_bucket;
      entry_old[admit_slot]      <= admit_forward;
      entry_reach[admit_slot]    <= admit_reach;
      entry_span[admit_slot]    <= admit_span;
      entry_length[admit_slot]   <= 9'd0;
      entry_distance[admit_slot] <= 12'd0;
    end
  end

  // ==========================================================================
  // Threads
  // ==========================================================================

  // The state of the thread in stage C moves to stage A, A to B and B back to C
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < THREADS; t++) begin
        thread_active[t] <= 1'b0;
        thread_issued[t] <= ISSUED_NONE;
      end
    end else begin
      thread_active[1] <= n_active;
      thread_issued[1] <= n_issued;
      thread_active[2] <= thread_active[1];
      thread_issued[2] <= thread_issued[1];
      thread_active[0] <= thread_active[2];
      thread_issued[0] <= thread_issued[2];
      if (flush || tile_finish || tile_take) begin
        for (int t = 0; t < THREADS; t++) begin
          thread_active[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    thread_slot[1]     <= n_slot;
    thread_epoch[1]    <= n_epoch;
    thread_position[1] <= n_position;
    thread_reach[1]    <= n_reach;
    thread_left[1]     <= n_left;
    thread_current[1]  <= n_current;
    thread_matched[1]  <= n_matched;
    thread_first[1]    <= n_first;
    thread_next[1]     <= n_next;
    thread_span[1]     <= n_span;
    thread_lane[1]     <= n_lane;
    thread_macro[1]    <= n_macro;
    thread_length[1]   <= n_length;
    thread_distance[1] <= n_distance;
    thread_word[1]     <= n_word;
    thread_full[1]     <= n_full;
    thread_checked[1]  <= n_checked;
    for (int t = 2; t <= 3; t++) begin
      thread_slot[t % 3]     <= thread_slot[t - 1];
      thread_epoch[t % 3]    <= thread_epoch[t - 1];
      thread_position[t % 3] <= thread_position[t - 1];
      thread_reach[t % 3]    <= thread_reach[t - 1];
      thread_left[t % 3]     <= thread_left[t - 1];
      thread_current[t % 3]  <= thread_current[t - 1];
      thread_matched[t % 3]  <= thread_matched[t - 1];
      thread_first[t % 3]    <= thread_first[t - 1];
      thread_next[t % 3]     <= thread_next[t - 1];
      thread_span[t % 3]     <= thread_span[t - 1];
      thread_lane[t % 3]     <= thread_lane[t - 1];
      thread_macro[t % 3]    <= thread_macro[t - 1];
      thread_length[t % 3]   <= thread_length[t - 1];
      thread_distance[t % 3] <= thread_distance[t - 1];
      thread_word[t % 3]     <= thread_word[t - 1];
      thread_full[t % 3]     <= thread_full[t - 1];
      thread_checked[t % 3]  <= thread_checked[t - 1];
    end
  end

  // ==========================================================================
  // Commit queue and extension words
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write    <= 3'd0;
      queue_read     <= 3'd0;
      queue_head     <= 3'd0;
      queue_link     <= 3'd0;
      ext_low_valid  <= 1'b0;
      ext_high_valid <= 1'b0;
      ext_low_full   <= 1'b0;
      ext_high_full  <= 1'b0;
      ext_owner      <= 16'd0;
    end else begin
      if (retire_fire && entry_inserted[rob_head]) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_head_write) begin
        queue_head <= queue_head + 3'd1;
      end
      if (queue_link_write) begin
        queue_link <= queue_link + 3'd1;
      end
      // entries leave once both writes are done, a cycle after the later one
      queue_read <= ((queue_head - queue_read) < (queue_link - queue_read)) ? queue_head : queue_link;

      if (tile_take) begin
        ext_low_valid  <= 1'b0;
        ext_high_valid <= 1'b0;
      end else if (ext_take) begin
        ext_low_valid  <= ext_high_valid;
        ext_high_valid <= 1'b1;
        ext_low_full   <= ext_high_full;
        ext_high_full  <= x_full;
      end else if (ext_claim) begin
        ext_low_valid  <= 1'b0;
        ext_high_valid <= 1'b0;
        ext_owner      <= x_position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_fire && entry_inserted[rob_head]) begin
      queue_position[queue_write[1:0]] <= retire_ptr;
      queue_bucket[queue_write[1:0]]   <= entry_bucket[rob_head];
      queue_old[queue_write[1:0]]      <= entry_old[rob_head];
    end
    if (ext_take) begin
      ext_low       <= ext_high;
      ext_low_word  <= ext_high_word;
      ext_high      <= hist_read_data;
      ext_high_word <= x_word;
    end
  end

endmodule
