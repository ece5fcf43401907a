// ============================================================================
// rfbe_bist.sv : March C- engine for one level's macros
// ============================================================================

module rfbe_bist #(
  parameter int MACROS = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  // control
  input  logic              start,
  output logic              running,
  output logic [MACROS-1:0] fail,

  // shared BIST nets to every macro wrapper
  output logic              bist_enable,
  output logic              bist_access,
  output logic              bist_write,
  output logic [8:0]        bist_address,
  output logic              bist_data,
  output logic              bist_compare,
  input  logic [MACROS-1:0] bist_error
);

  // ==========================================================================
  // Phases
  // ==========================================================================

  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_ENTER  = 3'd1;
  localparam logic [2:0] PHASE_SETTLE = 3'd2;
  localparam logic [2:0] PHASE_MARCH  = 3'd3;
  localparam logic [2:0] PHASE_DRAIN  = 3'd4;
  localparam logic [2:0] PHASE_LEAVE  = 3'd5;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] phase;
  logic [1:0] guard_count;
  logic [2:0] element;
  logic       guard_done;

  assign guard_done = (guard_count == 2'd1);

  // ==========================================================================
  // Next access
  // ==========================================================================

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       address_last;
  logic       address_done;
  logic [2:0] next_element;
  logic       next_down;
  logic       next_reads;
  logic       next_read_value;
  logic       next_write_value;
  logic       read_value;
  logic       write_value;

  assign element_reads  = (element != 3'd0);
  assign element_writes = (element != LAST_ELEMENT);
  assign element_down   = (element == 3'd3) || (element == 3'd4);
  assign read_value     = (element == 3'd2) || (element == 3'd4);
  assign write_value    = (element == 3'd1) || (element == 3'd3);

  assign address_last = element_down ? (bist_address == 9'd0) : (bist_address == 9'd511);

  // The current access is the last one at this address
  assign address_done = bist_write || !element_writes;

  assign next_element     = element + 3'd1;
  assign next_down        = (next_element == 3'd3) || (next_element == 3'd4);
  assign next_reads       = (next_element != 3'd0);
  assign next_read_value  = (next_element == 3'd2) || (next_element == 3'd4);
  assign next_write_value = (next_element == 3'd1) || (next_element == 3'd3);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Every BIST net leaves from a register, because it fans out to macros across the floorplan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= PHASE_IDLE;
      guard_count  <= 2'd0;
      element      <= 3'd0;
      running      <= 1'b0;
      bist_enable  <= 1'b0;
      bist_access  <= 1'b0;
      bist_write   <= 1'b0;
      bist_address <= 9'd0;
      bist_data    <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase       <= PHASE_ENTER;
            guard_count <= 2'd2;
            running     <= 1'b1;
          end
        end

        // no access in the two cycles before bist_enable rises
        PHASE_ENTER: begin
          guard_count <= guard_count - 2'd1;
          if (guard_done) begin
            phase       <= PHASE_SETTLE;
            guard_count <= 2'd2;
            bist_enable <= 1'b1;
          end
        end

        // nor in the two cycles after
        PHASE_SETTLE: begin
          guard_count <= guard_count - 2'd1;
          if (guard_done) begin
            phase        <= PHASE_MARCH;
            element      <= 3'd0;
            bist_access  <= 1'b1;
            bist_write   <= 1'b1;
            bist_address <= 9'd0;
            bist_data    <= 1'b0;
            bist_compare <= 1'b0;
          end
        end

        PHASE_MARCH: begin
          if (!address_done) begin
            bist_write   <= 1'b1;
            bist_data    <= write_value;
            bist_compare <= 1'b0;
          end else if (!address_last) begin
            bist_address <= element_down ? bist_address - 9'd1 : bist_address + 9'd1;
            bist_write   <= !element_reads;
            bist_data    <= element_reads ? read_value : write_value;
            bist_compare <= element_reads;
          end else if (element != LAST_ELEMENT) begin
            element      <= next_element;
            bist_address <= next_down ? 9'd511 : 9'd0;
            bist_write   <= !next_reads;
            bist_data    <= next_reads ? next_read_value : next_write_value;
            bist_compare <= next_reads;
          end else begin
            phase        <= PHASE_DRAIN;
            guard_count  <= 2'd2;
            bist_access  <= 1'b0;
            bist_write   <= 1'b0;
            bist_data    <= 1'b0;
            bist_compare <= 1'b0;
          end
        end

        // the last compare lands two cycles after its read, then bist_enable falls
        PHASE_DRAIN: begin
          guard_count <= guard_count - 2'd1;
          if (guard_done) begin
            phase       <= PHASE_LEAVE;
            guard_count <= 2'd2;
            bist_enable <= 1'b0;
          end
        end

        PHASE_LEAVE: begin
          guard_count <= guard_count - 2'd1;
          if (guard_done) begin
            phase   <= PHASE_IDLE;
            running <= 1'b0;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Fail flags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !running) begin
      fail <= '0;
    end else if (running) begin
      fail <= fail | bist_error;
    end
  end

endmodule
