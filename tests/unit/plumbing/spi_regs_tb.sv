// ============================================================================
// spi_regs_tb.sv : SPI target and register file
// ============================================================================

`timescale 1ns / 1ps

module spi_regs_tb;

  localparam real CORE_HALF = 4.235;
  localparam real SPI_HALF  = 20.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic        access_write;
  logic [6:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  logic        encoding;
  logic [2:0]  depth;
  logic        restart;
  logic        video_hold;
  logic        pipe_hold;
  logic        out_hold;
  logic        bist_start;
  logic        core_bist_running = 1'b0;
  logic [3:0]  core_bist_fail = 4'd0;
  logic        deflate_bist_running = 1'b0;
  logic [3:0]  deflate_bist_fail = 4'd0;
  logic        encoder_busy = 1'b0;
  logic        tile_release = 1'b0;
  logic        fifo_full = 1'b0;
  logic        frame_error = 1'b0;
  logic        irq;

  int errors = 0;

  // core clock starts at a phase unrelated to the SPI clock
  initial begin
    #3.1;
    forever #CORE_HALF clk = ~clk;
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  rfbe_spi u_spi (
    .spi_sclk          (spi_sclk),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .spi_rst_n         (rst_n),
    .test_mode         (1'b0),
    .clk               (clk),
    .rst_n             (rst_n),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  rfbe_regs u_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_read_data     (access_read_data),
    .encoding             (encoding),
    .depth                (depth),
    .restart              (restart),
    .video_hold           (video_hold),
    .pipe_hold            (pipe_hold),
    .out_hold             (out_hold),
    .bist_start           (bist_start),
    .core_bist_running    (core_bist_running),
    .core_bist_fail       (core_bist_fail),
    .deflate_bist_running (deflate_bist_running),
    .deflate_bist_fail    (deflate_bist_fail),
    .encoder_busy         (encoder_busy),
    .tile_release         (tile_release),
    .fifo_full            (fifo_full),
    .frame_error          (frame_error),
    .irq                  (irq)
  );

  // ==========================================================================
  // SPI master
  // ==========================================================================

  real last_rise;
  int  restart_pulses = 0;
  int  bist_start_pulses = 0;
  logic miso_while_idle = 1'b0;

  always @(posedge clk) begin
    if (restart) restart_pulses++;
    if (bist_start) bist_start_pulses++;
  end

  always @(spi_miso) begin
    if (spi_cs_n && spi_miso) miso_while_idle = 1'b1;
  end

  // Sends the top bits of out_bits, returns what MISO held at each rising edge
  task automatic transfer(input int bits, input logic [63:0] out_bits, output logic [63:0] in_bits,
                          input real cs_delay);
    in_bits = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = out_bits[63 - i];
      #SPI_HALF;
      in_bits = {in_bits[62:0], spi_miso};
      spi_sclk = 1'b1;
      last_rise = $realtime;
      if (i == bits - 1) begin
        #cs_delay;
        spi_cs_n = 1'b1;
        if (cs_delay < SPI_HALF) begin
          #(SPI_HALF - cs_delay);
        end
        spi_sclk = 1'b0;
      end else begin
        #SPI_HALF;
        spi_sclk = 1'b0;
      end
    end
    spi_mosi = 1'b0;
    #(SPI_HALF);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    logic [63:0] unused;
    transfer(40, {1'b0, address, value, 24'd0}, unused, SPI_HALF);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    logic [63:0] got;
    transfer(48, {1'b1, address, 8'd0, 32'd0, 16'd0}, got, SPI_HALF);
    if (got[47:32] != 16'd0) begin
      $display("ERROR: MISO not low during command and dummy byte: %h", got[47:32]);
      errors++;
    end
    value = got[31:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      $display("ERROR: %s: register %h read %h, expected %h", what, address, value, expected);
      errors++;
    end else begin
      $display("ok   %s: %h = %h", what, address, value);
    end
  endtask

  // ==========================================================================
  // Write latency in core cycles after the 40th rising edge
  // ==========================================================================

  real write_seen;
  always @(posedge clk) begin
    if (access_write) write_seen = $realtime;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    logic [31:0] value;
    logic [63:0] unused;
    real latency;
    int count_before;

    #1;
    rst_n = 1'b0;
    #50;
    rst_n = 1'b1;
    #100;

    // reset values and plain accesses
    expect_register(7'h00, 32'h52464245, "ID");
    expect_register(7'h01, 32'h00000006, "CTRL reset");
    expect_register(7'h03, 32'h00000000, "STATUS reset");
    expect_register(7'h7F, 32'h00000000, "unlisted address");

    write_register(7'h01, 32'hFFFFFFFF);
    latency = (write_seen - last_rise) / (2.0 * CORE_HALF);
    // the register changes one cycle after access_write
    if (latency + 1.0 > 8.0) begin
      $display("ERROR: write reached the register %0.1f core cycles after the 40th edge", latency + 1.0);
      errors++;
    end else begin
      $display("ok   write latency %0.1f core cycles", latency + 1.0);
    end
    expect_register(7'h01, 32'h0000007F, "CTRL bits 6:0 only");
    write_register(7'h01, 32'h00000006);
    write_register(7'h00, 32'h12345678);
    expect_register(7'h00, 32'h52464245, "ID ignores writes");
    write_register(7'h05, 32'h00000003);
    expect_register(7'h05, 32'h00000003, "IRQ_ENABLE");

    // cut short: 39 bits, then cs rises
    transfer(39, {1'b0, 7'h05, 32'h00000000, 24'd0}, unused, SPI_HALF);
    expect_register(7'h05, 32'h00000003, "39-bit write has no effect");

    // cut-short read leaves nothing behind
    transfer(20, {1'b1, 7'h00, 56'd0}, unused, SPI_HALF);
    expect_register(7'h01, 32'h00000006, "after a cut-short read");

    // cs rising exactly half a period after the 40th edge: one write, not two and not none
    count_before = restart_pulses;
    transfer($test$plusargs("break") ? 39 : 40, {1'b0, 7'h02, 32'h00000001, 24'd0}, unused, SPI_HALF);
    #400;
    if (restart_pulses - count_before != 1) begin
      $display("ERROR: CMD.RESTART with early cs rise gave %0d pulses", restart_pulses - count_before);
      errors++;
    end else begin
      $display("ok   cs rising half a period after the last edge: one write");
    end

    // cs rising a quarter period after the last edge, and extra bits after the 40th
    transfer(40, {1'b0, 7'h05, 32'h00000001, 24'd0}, unused, SPI_HALF / 2.0);
    expect_register(7'h05, 32'h00000001, "write with cs a quarter period after");
    transfer(48, {1'b0, 7'h05, 32'h00000002, 8'hFF, 16'd0}, unused, SPI_HALF);
    expect_register(7'h05, 32'h00000002, "bits beyond the 40th ignored");

    // back-to-back writes with a short cs high time
    spi_cs_n = 1'b1;
    write_register(7'h01, 32'h00000011);
    write_register(7'h01, 32'h00000012);
    expect_register(7'h01, 32'h00000012, "back-to-back writes");

    // register sampled once during the dummy byte while it counts
    write_register(7'h06, 32'd0);
    fork
      begin
        repeat (3000) begin
          @(negedge clk);
          tile_release = 1'b1;
        end
        @(negedge clk);
        tile_release = 1'b0;
      end
      begin
        int low;
        int high;
        #200;
        low = u_regs.tile_count;
        read_register(7'h06, value);
        high = u_regs.tile_count;
        if (value < low || value > high) begin
          $display("ERROR: TILE_COUNT read %0d outside %0d..%0d", value, low, high);
          errors++;
        end else begin
          $display("ok   TILE_COUNT read %0d while counting (%0d..%0d)", value, low, high);
        end
      end
    join
    @(negedge clk);

    // clear of the counters wins over an increment in the same cycle
    tile_release = 1'b1;
    encoder_busy = 1'b1;
    fifo_full = 1'b1;
    write_register(7'h06, 32'd5);
    tile_release = 1'b0;
    encoder_busy = 1'b0;
    fifo_full = 1'b0;
    value = u_regs.tile_count;
    // counters ran for a few cycles after the clear until the sources stopped
    if (u_regs.tile_count > 40 || u_regs.busy_cycles != u_regs.tile_count || u_regs.stall_cycles != u_regs.tile_count) begin
      $display("ERROR: counters after a clear during counting: %0d %0d %0d",
               u_regs.tile_count, u_regs.busy_cycles, u_regs.stall_cycles);
      errors++;
    end
    wait (access_write == 1'b0);

    // ========================================================================
    // Interrupts
    // ========================================================================

    write_register(7'h05, 32'h00000002);
    @(negedge clk);
    frame_error = 1'b1;
    @(negedge clk);
    frame_error = 1'b0;
    repeat (3) @(negedge clk);
    if (!irq) begin
      $display("ERROR: irq low with FRAME_ERR set and enabled");
      errors++;
    end
    expect_register(7'h04, 32'h00000002, "IRQ_STATUS FRAME_ERR");

    // event in the very cycle of the clear wins
    fork
      write_register(7'h04, 32'h00000002);
      begin
        do @(negedge clk); while (!access_write);
        frame_error = 1'b1;
        @(negedge clk);
        frame_error = 1'b0;
      end
    join
    expect_register(7'h04, 32'h00000002, "event wins over clear");
    write_register(7'h04, 32'h00000002);
    expect_register(7'h04, 32'h00000000, "W1C clear");
    if (irq) begin
      $display("ERROR: irq still high after clear");
      errors++;
    end

    // ========================================================================
    // BIST control
    // ========================================================================

    count_before = bist_start_pulses;
    write_register(7'h01, 32'h00000006);
    write_register(7'h02, 32'h00000002);
    expect_register(7'h03, 32'h00000008, "BIST refused without ENC_RST");
    if (bist_start_pulses != count_before || pipe_hold) begin
      $display("ERROR: refused start changed something");
      errors++;
    end

    write_register(7'h01, 32'h00000026);
    write_register(7'h02, 32'h00000002);
    #100;
    if (bist_start_pulses != count_before + 1) begin
      $display("ERROR: accepted start gave %0d pulses", bist_start_pulses - count_before);
      errors++;
    end
    expect_register(7'h03, 32'h00000002, "BIST running");

    // the engines answer: core at once, the partition later
    core_bist_running = 1'b1;
    #300;
    deflate_bist_running = 1'b1;
    write_register(7'h01, 32'h00000006);
    if (!pipe_hold || !video_hold || !out_hold) begin
      $display("ERROR: ENC_RST cleared during BIST released the pipeline");
      errors++;
    end
    write_register(7'h02, 32'h00000002);
    expect_register(7'h03, 32'h0000000A, "second start refused, run continues");
    core_bist_fail = 4'b0100;
    core_bist_running = 1'b0;
    #300;
    if (!pipe_hold) begin
      $display("ERROR: pipeline released count_before both engines ended");
      errors++;
    end
    deflate_bist_fail = 4'b0001;
    deflate_bist_running = 1'b0;
    #100;
    if (pipe_hold) begin
      $display("ERROR: pipeline held after BIST with ENC_RST clear");
      errors++;
    end
    expect_register(7'h03, 32'h0000141C, "BIST done, tb2 and hist failed");
    expect_register(7'h04, 32'h00000001, "BIST_END event");

    // ========================================================================
    // End
    // ========================================================================

    if (miso_while_idle) begin
      $display("ERROR: MISO high while spi_cs_n high");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS spi_regs_tb");
    end else begin
      $display("FAIL spi_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL spi_regs_tb: time-out");
    $finish;
  end

endmodule
