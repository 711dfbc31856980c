// ===========================================================================
// xpi_part_tb.sv
// Self-checking testbench for the partition xpi_part
// ===========================================================================

// Femtosecond precision keeps the half period of 7.407 ns from rounding.
`timescale 1ns/1fs

module xpi_part_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int          DEPTH           = 16384;
  localparam int          SHOWN           = 8;
  localparam int          EXPORT_LATENCY  = 9;
  localparam int          ACCEPT_EDGE     = 3;
  localparam int          WINDOW          = 1000;
  localparam logic [95:0] IDENTITY        = {12'h400, 12'h000, 12'h000, 12'h000,
                                             12'h000, 12'h000, 12'h400, 12'h000};

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        clk_smp   = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        sym_valid = 1'b0;
  logic [7:0]  sym_co_i  = '0;
  logic [7:0]  sym_co_q  = '0;
  logic [7:0]  sym_xp_i  = '0;
  logic [7:0]  sym_xp_q  = '0;
  logic [7:0]  sym_slot  = '0;
  logic        sym_psk8  = 1'b0;
  logic [3:0]  cfg_step  = '0;
  logic        cfg_adapt = 1'b0;
  logic        exp_valid;
  logic [7:0]  exp_slot;
  logic [95:0] exp_taps;
  logic        sym_early;
  logic [3:0]  scan_out;
  logic        test_mode = 1'b0;

  xpi_part dut (
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .sym_valid (sym_valid),
    .sym_co_i  (sym_co_i),
    .sym_co_q  (sym_co_q),
    .sym_xp_i  (sym_xp_i),
    .sym_xp_q  (sym_xp_q),
    .sym_slot  (sym_slot),
    .sym_psk8  (sym_psk8),
    .cfg_step  (cfg_step),
    .cfg_adapt (cfg_adapt),
    .exp_valid (exp_valid),
    .exp_slot  (exp_slot),
    .exp_taps  (exp_taps),
    .sym_early (sym_early),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (4'h0),
    .scan_out  (scan_out)
  );

  // =========================================================================
  // Case data and run state
  // =========================================================================

  logic [47:0]  in_lines  [DEPTH];
  logic [107:0] exp_lines [DEPTH];

  string test_name       = "";
  real   period_ns       = 0.0;
  int    line_count      = 0;
  int    line            = 0;
  bit    judging         = 1'b0;
  int    reset_edges     = 0;
  int    released_edges  = 0;

  // test_mode bypasses the reset synchronizer, so the first symbol is
  // accepted at the first edge with the reset high
  int    accept_edge     = ACCEPT_EDGE;
  int    first_export    = ACCEPT_EDGE + EXPORT_LATENCY;

  int    mismatches      = 0;
  int    rule_failures   = 0;
  int    assert_failures = 0;
  int    exports         = 0;
  int    identity_checks = 0;

  int    window_start    = -1;
  int    window_exports  = 0;

  // Symbols in flight, indexed by export line modulo 16
  bit         pending_valid    [16];
  logic [7:0] pending_slot     [16];
  bit         pending_identity [16];
  bit         seen             [256];

  // =========================================================================
  // Helpers
  // =========================================================================

  function automatic bit is_end_in(logic [47:0] value);
    return $isunknown(value) || value == '1;
  endfunction

  function automatic bit is_end_exp(logic [107:0] value);
    return $isunknown(value) || value[107:106] != 2'b00;
  endfunction

  task automatic drive(logic [47:0] value);
    rst_smp_n = value[47];
    sym_valid = value[46];
    sym_psk8  = value[45];
    cfg_adapt = value[44];
    cfg_step  = value[43:40];
    sym_slot  = value[39:32];
    sym_co_i  = value[31:24];
    sym_co_q  = value[23:16];
    sym_xp_i  = value[15:8];
    sym_xp_q  = value[7:0];
  endtask

  task automatic forget_all();
    foreach (pending_valid[i]) pending_valid[i] = 1'b0;
    foreach (seen[i]) seen[i] = 1'b0;
  endtask

  task automatic report_assertion(string message);
    assert_failures++;
    if (assert_failures <= SHOWN)
      $display("ASSERTION line %0d %s", line, message);
  endtask

  // Full-rate window for the throughput figure
  function automatic int find_window();
    int run_start;
    int high_edges;
    run_start  = -1;
    high_edges = 0;
    for (int n = 0; n < line_count; n++) begin
      high_edges = in_lines[n][47] ? high_edges + 1 : 0;
      if (high_edges >= ACCEPT_EDGE && in_lines[n][46]) begin
        if (run_start < 0) run_start = n;
        if (n - run_start + 1 == WINDOW) return run_start + EXPORT_LATENCY;
      end else begin
        run_start = -1;
      end
    end
    return -1;
  endfunction

  // =========================================================================
  // Capture tracking at each rising edge
  // =========================================================================

  task automatic capture_edge(int edge_line);
    int slot_index;
    int export_index;

    // Judging starts at the second reset edge, because a flop whose reset
    // never saw a falling edge clears only at its next clock.
    if (!rst_smp_n) begin
      reset_edges++;
      released_edges = 0;
      forget_all();
      if (reset_edges >= 2) judging = 1'b1;
      return;
    end

    if (released_edges < 255) released_edges++;

    if (sym_valid && released_edges >= accept_edge) begin
      slot_index   = int'(sym_slot);
      export_index = (edge_line + EXPORT_LATENCY) % 16;
      pending_valid[export_index]    = 1'b1;
      pending_slot[export_index]     = sym_slot;
      pending_identity[export_index] = !seen[slot_index] && !cfg_adapt;
      seen[slot_index]               = 1'b1;
    end
  endtask

  // =========================================================================
  // Output checks before the next rising edge
  // =========================================================================

  task automatic check_line(int check_line_index);
    logic [107:0] expected;
    int           index;
    bit           want_valid;

    expected = exp_lines[check_line_index];
    index    = check_line_index % 16;

    // Asynchronous reset asserted by the next line cancels every symbol in flight
    if (!rst_smp_n) forget_all();
    want_valid           = pending_valid[index];
    pending_valid[index] = 1'b0;

    if (!judging) return;

    if (exp_valid) exports++;
    if (window_start >= 0 && check_line_index >= window_start &&
        check_line_index < window_start + WINDOW && exp_valid)
      window_exports++;

    // Reference model
    if (exp_valid !== expected[105] ||
        (expected[105] && ({sym_early, exp_slot, exp_taps} !== expected[104:0]))) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("MISMATCH line %0d expected valid %b early %b slot %02h taps %024h, actual valid %b early %b slot %02h taps %024h",
                 check_line_index, expected[105], expected[104], expected[103:96], expected[95:0],
                 exp_valid, sym_early, exp_slot, exp_taps);
    end

    // Export timing and slot from the capture edge
    if (exp_valid !== want_valid || (want_valid && exp_slot !== pending_slot[index])) begin
      rule_failures++;
      if (rule_failures <= SHOWN)
        $display("RULE line %0d export expected %b slot %02h, actual valid %b slot %02h",
                 check_line_index, want_valid, pending_slot[index], exp_valid, exp_slot);
    end

    // First visit with adaptation off returns the identity matrix
    if (want_valid && pending_identity[index]) begin
      identity_checks++;
      if (exp_taps !== IDENTITY) begin
        rule_failures++;
        if (rule_failures <= SHOWN)
          $display("RULE line %0d first visit of slot %02h with cfg_adapt 0, taps %024h, expected %024h",
                   check_line_index, pending_slot[index], exp_taps, IDENTITY);
      end
    end
  endtask

  // =========================================================================
  // Assertions
  // =========================================================================

  // Sampled at the falling edge, where inputs and outputs belong to one line
  property quiet_after_reset;
    @(negedge clk_smp) disable iff (!judging)
      released_edges < first_export |-> !exp_valid;
  endproperty

  property held_while_idle;
    @(negedge clk_smp) disable iff (!judging || !rst_smp_n)
      !exp_valid |-> $stable({sym_early, exp_slot, exp_taps});
  endproperty

  property known_valid;
    @(negedge clk_smp) disable iff (!judging)
      !$isunknown(exp_valid);
  endproperty

  property known_export;
    @(negedge clk_smp) disable iff (!judging)
      exp_valid |-> !$isunknown({sym_early, exp_slot, exp_taps});
  endproperty

  // Failures are counted and reported at the end instead of stopping the run
  assert property (quiet_after_reset)
    else report_assertion("exp_valid before the first possible export after reset");
  assert property (held_while_idle)
    else report_assertion("export fields changed while exp_valid was low");
  assert property (known_valid)
    else report_assertion("exp_valid unknown after reset");
  assert property (known_export)
    else report_assertion("export fields unknown while exp_valid is high");

  // =========================================================================
  // Run
  // =========================================================================

  function automatic string load_case();
    if (!$value$plusargs("test=%s", test_name)) return "no +test=NAME given";
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      return "no valid +period_ns given";
    if ($test$plusargs("test_mode")) begin
      test_mode    = 1'b1;
      accept_edge  = 1;
      first_export = 1 + EXPORT_LATENCY;
    end

    foreach (in_lines[i])  in_lines[i]  = '1;
    foreach (exp_lines[i]) exp_lines[i] = '1;
    $readmemh({"tests/cases/part_", test_name, "_in.hex"}, in_lines);
    $readmemh({"tests/cases/part_", test_name, "_exp.hex"}, exp_lines);

    while (line_count < DEPTH && !is_end_in(in_lines[line_count])) line_count++;
    if (line_count == 0) return {"case ", test_name, " is empty or missing"};
    if (line_count == DEPTH) return "case longer than the bench arrays";
    for (int n = 0; n < line_count; n++)
      if (is_end_exp(exp_lines[n])) return $sformatf("expected file ends at line %0d", n);
    if (!is_end_exp(exp_lines[line_count])) return "expected file is longer than the input file";

    if (test_name == "workload") begin
      window_start = find_window();
      if (window_start < 0) return "no full-rate window in the workload case";
    end
    return "";
  endfunction

  initial begin
    string problem;

    problem = load_case();
    if (problem != "") begin
      $display("BENCH FAIL %s", problem);
      $finish;
    end else begin
      forget_all();
      drive(in_lines[0]);

      // Clock and watchdog
      fork
        forever #(period_ns / 2.0) clk_smp = ~clk_smp;
        begin
          #(period_ns * (line_count + 100));
          $display("BENCH FAIL watchdog expired at line %0d of %0d", line, line_count);
          $finish;
        end
      join_none

      // Inputs change an eighth of a period after the falling edge and outputs
      // are sampled an eighth before the rising edge, away from both clock events.
      for (line = 0; line < line_count; line++) begin
        @(posedge clk_smp);
        capture_edge(line);

        @(negedge clk_smp);
        #(period_ns / 8.0);
        if (line + 1 < line_count) drive(in_lines[line + 1]);

        #(period_ns / 4.0);
        check_line(line);
      end

      // Report
      $display("test %s: %0d lines, %0d exports, %0d identity checks",
               test_name, line_count, exports, identity_checks);
      $display("mismatches %0d, rule failures %0d, assertion failures %0d",
               mismatches, rule_failures, assert_failures);
      if (window_start >= 0)
        $display("FIGURE symbols_per_kcycle %0d", window_exports * 1000 / WINDOW);

      if (!judging)
        $display("BENCH FAIL reset never held for two edges");
      else if (mismatches + rule_failures + assert_failures != 0)
        $display("BENCH FAIL");
      else
        $display("BENCH PASS");
      $finish;
    end
  end

endmodule
