// ============================================================================
// rfbe_regs.sv : register file, counters, interrupt and BIST control
// ============================================================================

module rfbe_regs (
  input  logic        clk,
  input  logic        rst_n,

  // register access
  input  logic        access_write,
  input  logic [6:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,

  // control
  output logic        encoding,
  output logic [2:0]  depth,
  output logic        restart,
  output logic        video_hold,
  output logic        pipe_hold,
  output logic        out_hold,

  // BIST engines
  output logic        bist_start,
  input  logic        core_bist_running,
  input  logic [3:0]  core_bist_fail,
  input  logic        deflate_bist_running,
  input  logic [3:0]  deflate_bist_fail,

  // events
  input  logic        encoder_busy,
  input  logic        tile_release,
  input  logic        fifo_full,
  input  logic        frame_error,

  output logic        irq
);

  // ==========================================================================
  // Addresses
  // ==========================================================================

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CTRL         = 7'h01;
  localparam logic [6:0] ADDR_CMD          = 7'h02;
  localparam logic [6:0] ADDR_STATUS       = 7'h03;
  localparam logic [6:0] ADDR_IRQ_STATUS   = 7'h04;
  localparam logic [6:0] ADDR_IRQ_ENABLE   = 7'h05;
  localparam logic [6:0] ADDR_TILE_COUNT   = 7'h06;
  localparam logic [6:0] ADDR_BUSY_CYCLES  = 7'h07;
  localparam logic [6:0] ADDR_STALL_CYCLES = 7'h08;

  localparam logic [31:0] DEVICE_ID  = 32'h52464245;
  localparam logic [6:0]  CTRL_RESET = 7'h06;

  logic write_ctrl;
  logic write_cmd;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_tile_count;

  assign write_ctrl       = access_write && access_address == ADDR_CTRL;
  assign write_cmd        = access_write && access_address == ADDR_CMD;
  assign write_irq_status = access_write && access_address == ADDR_IRQ_STATUS;
  assign write_irq_enable = access_write && access_address == ADDR_IRQ_ENABLE;
  assign write_tile_count = access_write && access_address == ADDR_TILE_COUNT;

  // ==========================================================================
  // CTRL
  // ==========================================================================

  logic [6:0] ctrl;
  logic       ctrl_video_reset;
  logic       ctrl_encoder_reset;
  logic       ctrl_out_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= CTRL_RESET;
    end else if (write_ctrl) begin
      ctrl <= access_write_data[6:0];
    end
  end

  assign encoding           = ctrl[0];
  assign depth              = ctrl[3:1];
  assign ctrl_video_reset   = ctrl[4];
  assign ctrl_encoder_reset = ctrl[5];
  assign ctrl_out_reset     = ctrl[6];

  // ==========================================================================
  // BIST control
  // ==========================================================================

  logic       bist_run;
  logic       bist_done;
  logic       bist_refused;
  logic [7:0] bist_macro;
  logic       core_seen;
  logic       deflate_seen;
  logic       bist_request;
  logic       bist_accept;
  logic       bist_end;

  assign bist_request = write_cmd && access_write_data[1];
  assign bist_accept  = bist_request && ctrl_encoder_reset && !bist_run;

  // A run ends once both engines have been seen running and have both stopped
  assign bist_end = bist_run && core_seen && deflate_seen && !core_bist_running && !deflate_bist_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_run     <= 1'b0;
      bist_done    <= 1'b0;
      bist_refused <= 1'b0;
      bist_macro   <= 8'd0;
      core_seen    <= 1'b0;
      deflate_seen <= 1'b0;
      bist_start   <= 1'b0;
    end else begin
      bist_start <= bist_accept;
      if (bist_accept) begin
        bist_run     <= 1'b1;
        bist_done    <= 1'b0;
        bist_refused <= 1'b0;
        bist_macro   <= 8'd0;
        core_seen    <= 1'b0;
        deflate_seen <= 1'b0;
      end else begin
        if (bist_request) begin
          bist_refused <= 1'b1;
        end
        if (core_bist_running) begin
          core_seen <= 1'b1;
        end
        if (deflate_bist_running) begin
          deflate_seen <= 1'b1;
        end
        if (bist_end) begin
          bist_run   <= 1'b0;
          bist_done  <= 1'b1;
          bist_macro <= {deflate_bist_fail, core_bist_fail};
        end
      end
    end
  end

  // ==========================================================================
  // Reset holds
  // ==========================================================================

  // The pipeline is held from the accepted start, a cycle before the engines see it.
  // A stream-out reset restarts the zlib stream when it is released, so that the
  // first ZRLE frame after it can begin the new stream.
  logic bist_hold;

  assign bist_hold = bist_run || bist_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_hold <= 1'b0;
      pipe_hold  <= 1'b0;
      out_hold   <= 1'b0;
      restart    <= 1'b0;
    end else begin
      video_hold <= ctrl_video_reset || ctrl_encoder_reset || bist_hold;
      pipe_hold  <= ctrl_encoder_reset || bist_hold;
      out_hold   <= ctrl_out_reset || ctrl_encoder_reset || bist_hold;
      restart    <= (write_cmd && access_write_data[0])
                    || (write_ctrl && !access_write_data[6] && ctrl_out_reset);
    end
  end

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [1:0] irq_event;

  assign irq_event = {frame_error, bist_end};

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~(write_irq_status ? access_write_data[1:0] : 2'b00)) | irq_event;
      if (write_irq_enable) begin
        irq_enable <= access_write_data[1:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] tile_count;
  logic [31:0] busy_cycles;
  logic [31:0] stall_cycles;

  // A clear wins over an increment in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_count   <= 32'd0;
      busy_cycles  <= 32'd0;
      stall_cycles <= 32'd0;
    end else if (write_tile_count) begin
      tile_count   <= 32'd0;
      busy_cycles  <= 32'd0;
      stall_cycles <= 32'd0;
    end else begin
      if (tile_release) begin
        tile_count <= tile_count + 32'd1;
      end
      if (encoder_busy) begin
        busy_cycles <= busy_cycles + 32'd1;
      end
      if (encoder_busy && fifo_full) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  logic [31:0] status;

  assign status = {16'd0, bist_macro, 3'd0, |bist_macro, bist_refused, bist_done, bist_run, encoder_busy};

  always_comb begin
    case (access_address)
      ADDR_ID:           access_read_data = DEVICE_ID;
      ADDR_CTRL:         access_read_data = {25'd0, ctrl};
      ADDR_STATUS:       access_read_data = status;
      ADDR_IRQ_STATUS:   access_read_data = {30'd0, irq_status};
      ADDR_IRQ_ENABLE:   access_read_data = {30'd0, irq_enable};
      ADDR_TILE_COUNT:   access_read_data = tile_count;
      ADDR_BUSY_CYCLES:  access_read_data = busy_cycles;
      ADDR_STALL_CYCLES: access_read_data = stall_cycles;
      default:           access_read_data = 32'd0;
    endcase
  end

endmodule
