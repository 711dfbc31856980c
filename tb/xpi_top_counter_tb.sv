// =============================================================================
// xpi_top_counter_tb.sv
// Carry and wrap testbench of the export counter
// =============================================================================

`timescale 1ns/1ps

module xpi_top_counter_tb;

  localparam real         HALF_NS      = 2.0;
  localparam longint      LONG_RUN     = 64'h0000_0000_0200_0010;
  localparam logic [31:0] PRELOADS [3] = '{32'h1FFF_FFF0, 32'h7FFF_FFF0, 32'hFFFF_FFF0};

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        scan_en   = 1'b0;
  logic        increment = 1'b0;
  logic [31:0] count;

  xpi_top_counter dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (increment),
    .count     (count)
  );

  longint unsigned expected = 0;
  longint unsigned checks   = 0;
  int              errors   = 0;

  // Inputs change and the count is checked while the clock is low, so each
  // rising edge counts the enables set before it
  task automatic cycle(input bit next_increment, input bit next_scan_en);
    #(HALF_NS) clk = 1'b1;
    if (increment || scan_en) expected++;
    #(HALF_NS) clk = 1'b0;
    checks++;
    if (count !== expected[31:0]) begin
      errors++;
      if (errors <= 8)
        $display("ERROR after %0d edges: count is 0x%08h, expected 0x%08h", checks, count,
                 expected[31:0]);
    end
    increment = next_increment;
    scan_en   = next_scan_en;
  endtask

  initial begin
    #(HALF_NS) rst_n = 1'b1;

    // Enables and the scan bypass of the clock gate
    repeat (4096) cycle(1'($urandom_range(3) != 0), 1'($urandom_range(15) == 0));
    repeat (17) cycle(1'b0, 1'b0);

    // Count through the carry into bit 25
    increment = 1'b1;
    while (expected < LONG_RUN) cycle(1'b1, 1'b0);
    $display("INFO counted to 0x%08h in %0d edges", count, checks);

    // Bits 29 and 31 and the wrap are out of reach of a count from reset in a
    // short run, so the count is forced close to them and released
    foreach (PRELOADS[i]) begin
      cycle(1'b0, 1'b0);
      force dut.count = PRELOADS[i];
      #(HALF_NS / 2.0);
      release dut.count;
      expected = 64'(PRELOADS[i]);
      repeat (32) cycle(1'b1, 1'b0);
      $display("INFO count 0x%08h after the preload of 0x%08h", count, PRELOADS[i]);
    end

    // Asynchronous reset
    #(HALF_NS / 2.0) rst_n = 1'b0;
    #(HALF_NS / 4.0);
    if (count !== '0) begin
      errors++;
      $display("ERROR count is 0x%08h during reset", count);
    end

    $display("INFO %0d checks", checks);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
