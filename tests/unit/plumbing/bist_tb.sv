// ============================================================================
// bist_tb.sv : March C- engine on four kit SRAM models
// ============================================================================

`timescale 1ns / 1ps

module bist_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       start = 1'b0;
  logic       running;
  logic [3:0] fail;
  logic       bist_enable;
  logic       bist_access;
  logic       bist_write;
  logic [8:0] bist_address;
  logic       bist_data;
  logic       bist_compare;
  logic [3:0] bist_error;

  logic [63:0] unused_wide [2];
  logic [15:0] unused_narrow [2];

  always #4.235 clk = ~clk;

  // ==========================================================================
  // Engine and macros
  // ==========================================================================

  rfbe_bist #(.MACROS(4)) u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .running      (running),
    .fail         (fail),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_error   (bist_error)
  );

  rfbe_sram_512x64 u_mem0 (
    .clk (clk), .enable (1'b0), .write (1'b0), .address (9'd0), .write_data (64'd0),
    .write_mask (64'd0), .read_data (unused_wide[0]),
    .bist_enable (bist_enable), .bist_access (bist_access), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_compare (bist_compare),
    .bist_error (bist_error[0])
  );

  rfbe_sram_512x64 u_mem1 (
    .clk (clk), .enable (1'b0), .write (1'b0), .address (9'd0), .write_data (64'd0),
    .write_mask (64'd0), .read_data (unused_wide[1]),
    .bist_enable (bist_enable), .bist_access (bist_access), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_compare (bist_compare),
    .bist_error (bist_error[1])
  );

  rfbe_sram_512x16 u_mem2 (
    .clk (clk), .enable (1'b0), .write (1'b0), .address (9'd0), .write_data (16'd0),
    .write_mask (16'd0), .read_data (unused_narrow[0]),
    .bist_enable (bist_enable), .bist_access (bist_access), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_compare (bist_compare),
    .bist_error (bist_error[2])
  );

  rfbe_sram_512x16 u_mem3 (
    .clk (clk), .enable (1'b0), .write (1'b0), .address (9'd0), .write_data (16'd0),
    .write_mask (16'd0), .read_data (unused_narrow[1]),
    .bist_enable (bist_enable), .bist_access (bist_access), .bist_write (bist_write),
    .bist_address (bist_address), .bist_data (bist_data), .bist_compare (bist_compare),
    .bist_error (bist_error[3])
  );

  // ==========================================================================
  // Protocol monitor
  // ==========================================================================

  int errors = 0;
  int accesses = 0;
  int run_cycles = 0;
  int since_change = 99;
  int since_access = 99;
  logic enable_before = 1'b0;

  // expected March C- sequence, built once
  logic [10:0] expected [0:5119];
  int          expected_count = 0;

  task automatic push(input logic write, input logic value, input int address);
    expected[expected_count] = {write, value, address[8:0]};
    expected_count++;
  endtask

  initial begin
    for (int a = 0; a < 512; a++) begin push(1, 0, a); end
    for (int a = 0; a < 512; a++) begin push(0, 0, a); push(1, 1, a); end
    for (int a = 0; a < 512; a++) begin push(0, 1, a); push(1, 0, a); end
    for (int a = 511; a >= 0; a--) begin push(0, 0, a); push(1, 1, a); end
    for (int a = 511; a >= 0; a--) begin push(0, 1, a); push(1, 0, a); end
    for (int a = 0; a < 512; a++) begin push(0, 0, a); end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (running) begin
        run_cycles++;
      end

      // no access in the two cycles on either side of a bist_enable change
      if (bist_enable != enable_before) begin
        if (since_access < 2) begin
          $display("ERROR: bist_enable changed %0d cycles after an access", since_access + 1);
          errors++;
        end
        since_change = 0;
      end else begin
        since_change++;
      end
      if (bist_access && since_change < 2) begin
        $display("ERROR: access %0d cycles after bist_enable changed", since_change);
        errors++;
      end
      if (bist_access && !bist_enable) begin
        $display("ERROR: access with bist_enable low");
        errors++;
      end
      if (bist_compare != (bist_access && !bist_write)) begin
        $display("ERROR: bist_compare does not match a read");
        errors++;
      end
      if ((bist_access || bist_enable) && !running) begin
        $display("ERROR: BIST nets active while not running");
        errors++;
      end

      // access order
      if (bist_access) begin
        if (accesses < 5120 && expected[accesses] != {bist_write, bist_data, bist_address}) begin
          if (errors < 10) begin
            $display("ERROR: access %0d is %b, expected %b", accesses,
                     {bist_write, bist_data, bist_address}, expected[accesses]);
          end
          errors++;
        end
        accesses++;
        since_access = 0;
      end else begin
        since_access++;
      end
      enable_before = bist_enable;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run(input string name, input logic [3:0] expect_fail);
    accesses = 0;
    run_cycles = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!running) begin
      $display("ERROR: %s: running did not rise", name);
      errors++;
    end
    wait (!running);
    @(negedge clk);
    if (accesses != 5120) begin
      $display("ERROR: %s: %0d accesses, expected 5120", name, accesses);
      errors++;
    end
    if (fail !== expect_fail) begin
      $display("ERROR: %s: fail %b, expected %b", name, fail, expect_fail);
      errors++;
    end
    for (int m = 0; m < 4; m++) begin
      if (fail[m]) begin
        $display("%s: macro %0d failed", name, m);
      end
    end
    $display("%s: %0d cycles running, fail %b", name, run_cycles, fail);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run("clean", 4'b0000);

    // stuck-at-1 on one output bit of macro 1
    force u_mem1.u_macro.A_DOUT[17] = 1'b1;
    run("tb1 bit 17 stuck at 1", 4'b0010);
    release u_mem1.u_macro.A_DOUT[17];

    // stuck-at-0 on one output bit of macro 3
    force u_mem3.u_macro.A_DOUT[9] = 1'b0;
    run("macro 3 bit 9 stuck at 0", 4'b1000);
    release u_mem3.u_macro.A_DOUT[9];

    run("clean again", 4'b0000);

    // a start clears the sticky flags
    if (fail !== 4'b0000) begin
      $display("ERROR: fail not cleared by start");
      errors++;
    end

    // the monitor itself must catch a guard violation
    if ($test$plusargs("break_guard")) begin
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      wait (bist_enable);
      @(negedge clk);
      force bist_access = 1'b1;
      @(negedge clk);
      release bist_access;
      wait (!running);
    end

    if (errors == 0) begin
      $display("PASS bist_tb");
    end else begin
      $display("FAIL bist_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL bist_tb: time-out");
    $finish;
  end

endmodule
