// ============================================================================
// rfbe_deflate_tb.sv : deflate partition BIST port testbench
// ============================================================================

module rfbe_deflate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rfbe_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Package index of hist; bist_fail bit k belongs to macro FIRST_MACRO + k
  localparam int         FIRST_MACRO   = 4;
  localparam int         LOCAL_MACROS  = 4;

  // ---------------------------------------------------------------- run length
  // bist_running covers the accesses and guard cycles alone: the chip's other
  // cycles of a run lie in the SPI crossing and the registers outside
  localparam int         BIST_ACCESSES = 10 * 512;
  localparam int         GUARD_CYCLES  = 8;
  localparam int         RUN_CYCLES    = BIST_ACCESSES + GUARD_CYCLES;
  localparam int         RUN_LIMIT     = 2 * BIST_ACCESSES;

  // ---------------------------------------------------------------- waits
  localparam int         RISE_MINIMUM  = 2;
  localparam int         RISE_LIMIT    = 4;
  localparam int         HOLD_CYCLES   = 200;
  localparam int         SETTLE_CYCLES = 8;
  localparam int         RESET_CYCLES  = 20;

  localparam real        PERIOD_NS     = 8.47;
  localparam logic [2:0] DEPTH         = 3'd3;

  // ==========================================================================
  // Partition
  // ==========================================================================

  logic        clk = 1'b0;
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

  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  rfbe_deflate dut (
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clock and monitors
  // ==========================================================================

  function automatic real clock_period();
    real period;
    if ($value$plusargs("period_ns=%f", period)) return period;
    return PERIOD_NS;
  endfunction

  initial begin : clock
    real half;
    half = clock_period() / 2.0;
    forever #(half) clk = ~clk;
  end

  // No input beat is ever offered, so no output beat may appear
  always @(negedge clk) begin
    if (judging && out_valid !== 1'b0) begin
      fail($sformatf("out_valid %b with no input taken, expected 0", out_valid));
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  // Inputs change and outputs are sampled at falling edges
  task automatic cycle(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------- checks
  task automatic expect_idle(input int count, input bit judge_flags, input logic [3:0] expected,
                             input string what);
    repeat (count) begin
      cycle();
      if (bist_running !== 1'b0) begin
        fail($sformatf("%s: bist_running %b, expected 0", what, bist_running));
      end
      if (judge_flags && bist_fail !== expected) begin
        fail($sformatf("%s: bist_fail %b, expected %b", what, bist_fail, expected));
      end
    end
  endtask

  task automatic check_models();
    for (int i = 0; i < MACROS; i++) begin
      int expected;
      expected = (i >= FIRST_MACRO && i < FIRST_MACRO + LOCAL_MACROS) ? 1 : 0;
      if (macro_found[i] != expected) begin
        fail($sformatf("%0d SRAM models named %s, expected %0d", macro_found[i], macro_name(i),
                       expected));
      end
    end
  endtask

  // ---------------------------------------------------------------- reset
  // Both resets rise first so that their fall is an edge the flops see
  task automatic reset_partition();
    in_valid   = 1'b0;
    in_data    = '0;
    in_count   = 3'd0;
    in_last    = 1'b0;
    out_ready  = 1'b1;
    restart    = 1'b0;
    depth      = DEPTH;
    bist_start = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    rst_n      = 1'b1;
    pipe_rst_n = 1'b1;
    #(1.0);
    rst_n      = 1'b0;
    pipe_rst_n = 1'b0;

    cycle(RESET_CYCLES);
    judging = 1'b1;
    if (bist_running !== 1'b0) begin
      fail($sformatf("in reset: bist_running %b, expected 0", bist_running));
    end

    rst_n = 1'b1;
    expect_idle(SETTLE_CYCLES, 1'b0, '0, "after reset");
  endtask

  // ---------------------------------------------------------------- faults
  task automatic set_fault(input int macro, input bit value, output string what);
    int width;
    width = macro_name(macro) == "u_head" ? 16 : 64;
    fault_macro   = macro;
    fault_address = int'($urandom_range(511));
    fault_bit     = int'($urandom_range(width - 1));
    fault_value   = value;
    fault_enable  = 1'b1;
    what = $sformatf("%s stuck at %0d, bit %0d of word %0d", macro_name(macro), value, fault_bit,
                     fault_address);
  endtask

  function automatic logic [3:0] fail_bit(input int macro);
    return 4'(1 << (macro - FIRST_MACRO));
  endfunction

  // ---------------------------------------------------------------- BIST run
  bit         result_known = 1'b0;
  logic [3:0] last_result  = '0;

  task automatic run_bist(input logic [3:0] expected, input string what);
    int rise;
    int length;

    // Pipeline held before the start
    pipe_rst_n = 1'b0;
    expect_idle(SETTLE_CYCLES, result_known, last_result, {what, ": before the start"});

    bist_start = 1'b1;
    cycle();
    bist_start = 1'b0;

    // Rise
    rise = 1;
    while (bist_running !== 1'b1) begin
      if (rise >= RISE_LIMIT) begin
        fail($sformatf("%s: bist_running %b %0d cycles after bist_start, expected 1 within %0d",
                       what, bist_running, rise, RISE_LIMIT));
      end
      cycle();
      rise++;
    end
    if (rise < RISE_MINIMUM) begin
      fail($sformatf("%s: bist_running rose %0d cycles after bist_start, expected %0d or more",
                     what, rise, RISE_MINIMUM));
    end

    // Run
    length = 0;
    while (bist_running === 1'b1) begin
      length++;
      if (length > RUN_LIMIT) begin
        fail($sformatf("%s: bist_running still high after %0d cycles", what, length));
      end
      cycle();
    end

    // Fall
    if (bist_running !== 1'b0) begin
      fail($sformatf("%s: bist_running %b after the run, expected 0", what, bist_running));
    end
    if (bist_fail !== expected) begin
      fail($sformatf("%s: bist_fail %b at the fall, expected %b", what, bist_fail, expected));
    end
    if (length != RUN_CYCLES) begin
      fail($sformatf("%s: bist_running high for %0d cycles, expected %0d", what, length,
                     RUN_CYCLES));
    end
    result_known = 1'b1;
    last_result  = expected;
    $display("rfbe_deflate_tb: %s: bist_fail %b after %0d cycles, rise after %0d", what,
             bist_fail, length, rise);

    // Hold
    expect_idle(HOLD_CYCLES, 1'b1, expected, {what, ": after the fall"});

    // Only rst_n resets the BIST engine, so the flags outlast the pipeline's release
    pipe_rst_n = 1'b1;
    expect_idle(HOLD_CYCLES, 1'b1, expected, {what, ": after pipe_rst_n rose"});
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_bist_pass();
    run_bist(4'b0000, "BIST without a fault");
  endtask

  task automatic run_bist_fault();
    for (int macro = FIRST_MACRO; macro < FIRST_MACRO + LOCAL_MACROS; macro++) begin
      for (int value = 0; value < 2; value++) begin
        string what;
        set_fault(macro, 1'(value), what);
        run_bist(fail_bit(macro), what);
        fault_enable = 1'b0;
      end
    end
  endtask

  task automatic run_bist_again();
    string what;
    int    macro;
    macro = FIRST_MACRO + int'($urandom_range(LOCAL_MACROS - 1));
    set_fault(macro, 1'($urandom_range(1)), what);
    run_bist(fail_bit(macro), what);
    fault_enable = 1'b0;
    run_bist(4'b0000, "BIST without a fault after a failed run");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    string test;
    real   period;
    int    runs;

    period = clock_period();
    if (!$value$plusargs("test=%s", test)) test = "";
    if (test == "bist_pass") begin
      runs = 1;
    end else if (test == "bist_fault") begin
      runs = 2 * LOCAL_MACROS;
    end else if (test == "bist_again") begin
      runs = 2;
    end else begin
      fail($sformatf("unknown run '+test=%s'", test));
    end
    $display("rfbe_deflate_tb: run %s, clock %0.3f ns", test, period);

    // Watchdog
    fork
      begin
        real limit;
        limit = real'(RESET_CYCLES + runs * (RUN_LIMIT + 3 * HOLD_CYCLES)) * period;
        #(limit);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", limit));
      end
    join_none

    reset_partition();
    check_models();

    if (test == "bist_pass")       run_bist_pass();
    else if (test == "bist_fault") run_bist_fault();
    else                           run_bist_again();

    $display("BENCH PASS");
    $finish;
  end

endmodule
