// =============================================================================
// xpi_top_tb.sv
// Self-checking testbench of the Amiensel-XPI top
// =============================================================================

`timescale 1ns/1ps

module xpi_top_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [11:0] ADDR_ID           = 12'h800;
  localparam logic [11:0] ADDR_CONTROL      = 12'h801;
  localparam logic [11:0] ADDR_LOSS_MARGIN  = 12'h802;
  localparam logic [11:0] ADDR_ALARM_STATUS = 12'h803;
  localparam logic [11:0] ADDR_ALARM_MASK   = 12'h804;
  localparam logic [11:0] ADDR_FIRST_LOSS   = 12'h805;
  localparam logic [11:0] ADDR_EARLY_STATUS = 12'h806;
  localparam logic [11:0] ADDR_EXP_ARRIVED  = 12'h810;
  localparam logic [11:0] ADDR_EXP_TAKEN    = 12'h814;
  localparam logic [11:0] ADDR_EXP_DROPPED  = 12'h818;

  localparam logic [31:0] ID_VALUE          = 32'h5850_4931;
  localparam logic [31:0] CONTROL_RESET     = 32'h0000_0103;
  localparam logic [31:0] MARGIN_RESET      = 32'h0000_0030;
  localparam logic [31:0] CONTROL_FIELDS    = 32'h0000_010F;

  // First edge after release at which a take or a host grant can be made
  localparam int SWEEP_END = 258;

  // An identity matrix reports level 0 and isolation (640 * 1541) >>> 10
  localparam int IDENTITY_ISOLATION = 963;

  localparam real HOST_PERIOD_NS = 20.0;

  // Odd start phase, so the host edges drift across clk_smp
  localparam real HOST_PHASE_NS = 4.1421;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  period_ns = 7.407;
  logic clk_smp   = 1'b0;
  logic clk_host  = 1'b0;

  // Edges are placed at absolute times to avoid rounding drift
  initial begin
    longint half;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.407;
    half = 0;
    forever begin
      half++;
      #(half * period_ns / 2.0 - $realtime);
      clk_smp = ~clk_smp;
    end
  end

  initial begin
    #(HOST_PHASE_NS);
    forever #(HOST_PERIOD_NS / 2.0) clk_host = ~clk_host;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        rst_smp_n  = 1'b0;
  logic        rst_host_n = 1'b0;
  logic        test_mode  = 1'b0;

  logic [3:0]  sym_valid  = '0;
  logic [3:0]  sym_psk8   = '0;
  logic [7:0]  sym_slot   [4];
  logic [7:0]  sym_co_i   [4];
  logic [7:0]  sym_co_q   [4];
  logic [7:0]  sym_xp_i   [4];
  logic [7:0]  sym_xp_q   [4];

  logic        host_req   = 1'b0;
  logic        host_we    = 1'b0;
  logic [11:0] host_addr  = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        alarm;
  logic [19:0] scan_out;

  xpi_top dut (
    .clk_smp     (clk_smp),
    .clk_host    (clk_host),
    .rst_smp_n   (rst_smp_n),
    .rst_host_n  (rst_host_n),
    .sym0_valid  (sym_valid[0]),
    .sym0_co_i   (sym_co_i[0]),
    .sym0_co_q   (sym_co_q[0]),
    .sym0_xp_i   (sym_xp_i[0]),
    .sym0_xp_q   (sym_xp_q[0]),
    .sym0_slot   (sym_slot[0]),
    .sym0_psk8   (sym_psk8[0]),
    .sym1_valid  (sym_valid[1]),
    .sym1_co_i   (sym_co_i[1]),
    .sym1_co_q   (sym_co_q[1]),
    .sym1_xp_i   (sym_xp_i[1]),
    .sym1_xp_q   (sym_xp_q[1]),
    .sym1_slot   (sym_slot[1]),
    .sym1_psk8   (sym_psk8[1]),
    .sym2_valid  (sym_valid[2]),
    .sym2_co_i   (sym_co_i[2]),
    .sym2_co_q   (sym_co_q[2]),
    .sym2_xp_i   (sym_xp_i[2]),
    .sym2_xp_q   (sym_xp_q[2]),
    .sym2_slot   (sym_slot[2]),
    .sym2_psk8   (sym_psk8[2]),
    .sym3_valid  (sym_valid[3]),
    .sym3_co_i   (sym_co_i[3]),
    .sym3_co_q   (sym_co_q[3]),
    .sym3_xp_i   (sym_xp_i[3]),
    .sym3_xp_q   (sym_xp_q[3]),
    .sym3_slot   (sym_slot[3]),
    .sym3_psk8   (sym_psk8[3]),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata),
    .alarm       (alarm),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (20'h0),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Results
  // ===========================================================================

  string test_name;
  string then_name  = "";
  string fault_name = "";
  int    lanes      = 1;
  int    errors     = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 60) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", smp_cycles);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL: %0d errors in test %s%s", errors, test_name,
                              then_name == "" ? "" : {" then ", then_name});
    $finish;
  endtask

  // Park the calling process, which Verilator lets run on after $finish
  task automatic fatal(string message);
    error(message);
    finish_run();
    wait (1'b0);
  endtask

  // ===========================================================================
  // Sample domain timebase
  // ===========================================================================

  // smp_cycles counts rising edges of clk_smp. release_mark is its value when
  // rst_smp_n was last released, so cycle_now() is the index of the coming
  // edge, counted from cycle 0 of the top cases.
  int unsigned smp_cycles    = 0;
  int unsigned release_mark  = 0;
  int unsigned accepted      [4];
  int unsigned accepted_mark [4];

  function automatic int cycle_now();
    return int'(smp_cycles - release_mark);
  endfunction

  // Symbols count from the first edge that the reset release lets through,
  // which test_mode moves from E3 to E1
  always @(posedge clk_smp) begin
    if (rst_smp_n && int'(smp_cycles - release_mark) >= (test_mode ? 0 : 2))
      for (int p = 0; p < 4; p++)
        if (sym_valid[p]) accepted[p] <= accepted[p] + 1;
    smp_cycles <= smp_cycles + 1;
  end

  task automatic wait_cycle(input int cycle);
    while (cycle_now() < cycle) @(negedge clk_smp);
  endtask

  task automatic wait_smp(input int count);
    repeat (count) @(negedge clk_smp);
  endtask

  task automatic wait_host(input int count);
    repeat (count) @(negedge clk_host);
  endtask

  // ===========================================================================
  // Stream driver
  // ===========================================================================

  // plan holds symbols by (absolute cycle * 4 + stream), in the partition
  // case layout: [46] valid, [45] psk8, [39:32] slot, [31:0] samples
  logic [47:0] plan [longint];
  bit          traffic_on = 1'b0;

  function automatic logic [47:0] symbol(input int slot, input logic [31:0] samples,
                                         input bit psk8);
    return {1'b0, 1'b1, psk8, 5'h0, 8'(slot), samples};
  endfunction

  function automatic void schedule(input int stream, input int cycle,
                                   input logic [47:0] line);
    plan[(longint'(release_mark) + longint'(cycle)) * 4 + longint'(stream)] = line;
  endfunction

  // Drive a quarter period after the falling edge, after a release made at the
  // same falling edge has set release_mark
  always @(negedge clk_smp) begin
    longint      key;
    logic [47:0] line;
    #(period_ns / 4.0);
    for (int p = 0; p < 4; p++) begin
      key  = longint'(smp_cycles) * 4 + longint'(p);
      line = {8'h00, 8'($urandom), 32'($urandom)};
      if (plan.exists(key)) begin
        line = plan[key];
        plan.delete(key);
      end else if (traffic_on) begin
        line = {2'b01, 1'($urandom), 5'h0, smp_cycles[7:0], 32'($urandom)};
      end
      sym_valid[p] <= line[46];
      sym_psk8[p]  <= line[45];
      sym_slot[p]  <= line[39:32];
      sym_co_i[p]  <= line[31:24];
      sym_co_q[p]  <= line[23:16];
      sym_xp_i[p]  <= line[15:8];
      sym_xp_q[p]  <= line[7:0];
    end
  end

  // Cycles between the symbols of one partition whose exports must all be
  // taken. With two lanes a take that meets the lane's own write of ten
  // edges before is refused, which spacings of 9 to 11 cycles run into.
  function automatic int spaced(input int cycles);
    return lanes == 2 && cycles > 8 && cycles < 12 ? 12 : cycles;
  endfunction

  // Schedule one symbol two cycles ahead and return its capture cycle
  task automatic send_symbol(input int stream, input int slot, input logic [31:0] samples,
                             input bit psk8, output int cycle);
    cycle = cycle_now() + 2;
    schedule(stream, cycle, symbol(slot, samples, psk8));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic release_smp();
    @(negedge clk_smp);
    #(period_ns * 0.1);
    rst_smp_n    = 1'b1;
    release_mark = smp_cycles;
    accepted_mark = accepted;
  endtask

  task automatic pulse_smp_reset(input int hold_cycles);
    rst_smp_n = 1'b0;
    wait_smp(hold_cycles);
    release_smp();
  endtask

  task automatic pulse_host_reset(input int hold_cycles);
    @(posedge clk_host);
    #7.3;
    rst_host_n = 1'b0;
    repeat (hold_cycles) @(posedge clk_host);
    #7.3;
    rst_host_n = 1'b1;
  endtask

  bit monitors_on = 1'b0;

  task automatic start_run();
    rst_smp_n  = 1'b0;
    rst_host_n = 1'b0;
    repeat (3) @(posedge clk_host);
    monitors_on = 1'b1;
    #3.1;
    rst_host_n = 1'b1;
    wait_smp(2);
    release_smp();
  endtask

  // ===========================================================================
  // Host driver
  // ===========================================================================

  int          host_timeout = 400;
  real         last_raise_ns;
  real         last_latency_ns;
  int          last_ack_cycle;

  task automatic host_handshake(input bit write, input logic [11:0] address,
                                input logic [31:0] data, output logic [31:0] read_data,
                                output bit aborted);
    int waited;
    aborted   = 1'b0;
    read_data = '0;

    @(posedge clk_host);
    while (!rst_host_n) @(posedge clk_host);
    #1;
    host_we       = write;
    host_addr     = address;
    host_wdata    = data;
    host_req      = 1'b1;
    last_raise_ns = $realtime;

    // Request phase
    waited = 0;
    forever begin
      if (!rst_host_n) begin
        host_req = 1'b0;
        aborted  = 1'b1;
        return;
      end
      @(negedge clk_host or negedge rst_host_n);
      if (!rst_host_n) begin
        host_req = 1'b0;
        aborted  = 1'b1;
        return;
      end
      if (host_ack) break;
      waited++;
      if (waited > host_timeout)
        fatal($sformatf("no host_ack for %s of 0x%03h", write ? "write" : "read", address));
    end
    read_data       = host_rdata;
    last_latency_ns = $realtime - last_raise_ns;
    last_ack_cycle  = cycle_now();

    // Release phase
    @(posedge clk_host);
    #1;
    host_req = 1'b0;
    waited   = 0;
    forever begin
      if (!rst_host_n) return;
      @(negedge clk_host or negedge rst_host_n);
      if (!rst_host_n) return;
      if (!host_ack) break;
      waited++;
      if (waited > host_timeout)
        fatal($sformatf("host_ack stuck high after access to 0x%03h", address));
    end
  endtask

  // Every access is made by one server process. Verilator inlines a timed
  // task at each call, and a handshake inlined at several hundred calls makes
  // the bench take minutes to compile.
  bit          request_pending = 1'b0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] request_read_data;
  bit          request_aborted;

  initial forever begin
    wait (request_pending);
    host_handshake(request_write, request_address, request_data, request_read_data,
                   request_aborted);
    request_pending = 1'b0;
  end

  task automatic host_access(input bit write, input logic [11:0] address,
                             input logic [31:0] data, output logic [31:0] read_data,
                             output bit aborted);
    if (request_pending) fatal("two host accesses at once");
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = request_read_data;
    aborted   = request_aborted;
  endtask

  task automatic host_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          aborted;
    host_access(1'b1, address, data, unused, aborted);
    if (aborted) error($sformatf("write of 0x%03h cut by a host reset", address));
  endtask

  task automatic host_read(input logic [11:0] address, output logic [31:0] data);
    bit aborted;
    host_access(1'b0, address, '0, data, aborted);
    if (aborted) error($sformatf("read of 0x%03h cut by a host reset", address));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    host_read(address, data);
    if ((data & mask) != (expected & mask))
      error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                      what, address, data, expected, mask));
  endtask

  task automatic check_alarm(input bit expected, input string what);
    wait_host(6);
    if (alarm !== expected) error($sformatf("%s: alarm is %0b, expected %0b", what, alarm, expected));
  endtask

  // ===========================================================================
  // Monitors
  // ===========================================================================

  int  host_edges_after_reset = 0;
  bit  ack_before             = 1'b0;
  bit  alarm_must_hold        = 1'b0;

  always @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n)                     host_edges_after_reset <= 0;
    else if (host_edges_after_reset < 8) host_edges_after_reset <= host_edges_after_reset + 1;

  always @(negedge clk_host) begin
    if (monitors_on) begin

      // Read data gating
      if (!host_ack && host_rdata != '0)
        error($sformatf("host_rdata is 0x%08h while host_ack is low", host_rdata));

      // Acknowledge only answers a request
      if (host_ack && !ack_before && !host_req)
        error("host_ack rose with no request");

      // Host reset holds the outputs low
      if (host_edges_after_reset < 2 && (host_ack || alarm))
        error($sformatf("host_ack %0b, alarm %0b within two clk_host cycles of rst_host_n",
                        host_ack, alarm));

      if (alarm_must_hold && host_edges_after_reset >= 6 && !alarm)
        error("alarm fell while the table-cleared bit is set");
    end
    ack_before = host_ack;
  end

  // ===========================================================================
  // Table words and counters
  // ===========================================================================

  function automatic logic [11:0] table_address(input int partition, input int slot,
                                                input bit result);
    return {1'b0, 2'(partition), 8'(slot), result};
  endfunction

  function automatic logic [31:0] reference(input bit enable, input int level);
    return {16'h0, enable, 5'h0, 10'(level)};
  endfunction

  function automatic logic [31:0] identity_result(input bit loss);
    return {1'b1, loss, 10'd0, 10'(IDENTITY_ISOLATION), 10'(IDENTITY_ISOLATION)};
  endfunction

  function automatic int result_level(input logic [31:0] word);
    return int'($signed(word[29:20]));
  endfunction

  int unsigned arrived [4];
  int unsigned taken   [4];
  int unsigned dropped [4];

  // Every arrival is taken or dropped once the intake has drained
  task automatic read_counters(input string what);
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      host_read(ADDR_EXP_ARRIVED + 12'(p), data);
      arrived[p] = data;
      host_read(ADDR_EXP_TAKEN + 12'(p), data);
      taken[p] = data;
      host_read(ADDR_EXP_DROPPED + 12'(p), data);
      dropped[p] = data;
      if (arrived[p] != accepted[p] - accepted_mark[p])
        error($sformatf("%s: EXP_ARRIVED[%0d] is %0d, %0d symbols were accepted",
                        what, p, arrived[p], accepted[p] - accepted_mark[p]));
      if (taken[p] + dropped[p] != arrived[p])
        error($sformatf("%s: partition %0d took %0d and dropped %0d of %0d arrivals",
                        what, p, taken[p], dropped[p], arrived[p]));
    end
  endtask

  // ===========================================================================
  // Model cases
  // ===========================================================================

  logic [215:0] stream_lines [0:8191];
  logic [43:0]  setup_lines  [0:1023];
  logic [43:0]  expect_lines [0:4095];

  task automatic run_case(input string name, input bit measure);
    string       folder;
    int          stream_count, setup_count, expect_count;
    int          first_cycle, last_cycle;
    bit          full_rate;
    int unsigned arrived_before [4];
    int unsigned taken_before   [4];
    int unsigned arrived_mid    [2][4];
    int unsigned arrived_when   [2][4];
    int unsigned taken_mid      [2][4];
    int unsigned taken_when     [2][4];
    int unsigned arrived_after  [4];
    int unsigned taken_after    [4];
    logic [31:0] data;
    logic [31:0] status_expected, mask_expected;
    bit          status_listed, mask_listed;
    int          result_words, valid_results, mismatches;

    folder = {"tests/cases/top_", name, "/"};

    // Load the case
    foreach (stream_lines[i]) stream_lines[i] = '1;
    foreach (setup_lines[i])  setup_lines[i]  = '1;
    foreach (expect_lines[i]) expect_lines[i] = '1;
    $readmemh({folder, "streams.hex"}, stream_lines);
    $readmemh({folder, "setup.hex"},   setup_lines);
    $readmemh({folder, lanes == 2 ? "expect_two_lanes.hex" : "expect.hex"}, expect_lines);

    stream_count = 0;
    while (stream_count < 8192 && stream_lines[stream_count][215:192] != 24'hFFFFFF)
      stream_count++;
    setup_count = 0;
    while (setup_count < 1024 && setup_lines[setup_count][43:32] != 12'hFFF)
      setup_count++;
    expect_count = 0;
    while (expect_count < 4096 && expect_lines[expect_count][43:32] != 12'hFFF)
      expect_count++;
    if (stream_count == 0 || expect_count == 0)
      fatal($sformatf("case %s is missing or empty (%0d stream lines, %0d reads)",
                      name, stream_count, expect_count));
    $display("INFO case top_%s: %0d stream lines, %0d setup writes, %0d reads",
             name, stream_count, setup_count, expect_count);

    first_cycle = int'(stream_lines[0][215:192]);
    last_cycle  = int'(stream_lines[stream_count - 1][215:192]);
    full_rate   = 1;
    for (int i = 0; i < stream_count; i++) begin
      if (i > 0 && stream_lines[i][215:192] <= stream_lines[i - 1][215:192])
        fatal($sformatf("case %s: stream line %0d is out of order", name, i));
      if (int'(stream_lines[i][215:192]) != first_cycle + i) full_rate = 0;
      for (int p = 0; p < 4; p++)
        if (!stream_lines[i][48 * p + 46]) full_rate = 0;
    end
    if (first_cycle < SWEEP_END + 40)
      fatal($sformatf("case %s starts its streams at cycle %0d, inside the sweep", name, first_cycle));

    // Reset and plan the streams
    start_run();
    for (int i = 0; i < stream_count; i++)
      for (int p = 0; p < 4; p++)
        schedule(p, int'(stream_lines[i][215:192]), stream_lines[i][48 * p +: 48]);

    // Setup writes after the sweep
    wait_cycle(SWEEP_END + 2);
    for (int i = 0; i < setup_count; i++)
      host_write(setup_lines[i][43:32], setup_lines[i][31:0]);
    if (cycle_now() >= first_cycle)
      error($sformatf("setup writes ended at cycle %0d, after the first stream cycle %0d",
                      cycle_now(), first_cycle));

    // Counters before the traffic
    if (measure) begin
      if (!full_rate)
        fatal($sformatf("case %s has no full-rate window to measure", name));
      for (int p = 0; p < 4; p++) begin
        host_read(ADDR_EXP_ARRIVED + 12'(p), data);
        arrived_before[p] = data;
        host_read(ADDR_EXP_TAKEN + 12'(p), data);
        taken_before[p] = data;
      end
      if (cycle_now() >= first_cycle + 10)
        error($sformatf("counter reads before the traffic ended at cycle %0d", cycle_now()));
    end

    // Counters read twice during the traffic, which must not disturb the case
    if (measure && last_cycle - first_cycle > 4000) begin
      for (int k = 0; k < 2; k++) begin
        wait_cycle(first_cycle + 1000 + 2500 * k);
        for (int p = 0; p < 4; p++) begin
          host_read(ADDR_EXP_ARRIVED + 12'(p), data);
          arrived_mid[k][p]  = data;
          arrived_when[k][p] = last_ack_cycle;
          host_read(ADDR_EXP_TAKEN + 12'(p), data);
          taken_mid[k][p]  = data;
          taken_when[k][p] = last_ack_cycle;
        end
      end
      for (int p = 0; p < 4; p++) begin
        real arrival_rate, take_rate;
        arrival_rate = 1000.0 * (arrived_mid[1][p] - arrived_mid[0][p])
                     / (arrived_when[1][p] - arrived_when[0][p]);
        take_rate    = 1000.0 * (taken_mid[1][p] - taken_mid[0][p])
                     / (taken_when[1][p] - taken_when[0][p]);
        $display("INFO partition %0d during traffic: %0.1f arrivals and %0.1f takes per kcycle",
                 p, arrival_rate, take_rate);
        if (arrival_rate < 990.0 || arrival_rate > 1010.0)
          error($sformatf("partition %0d counts %0.1f arrivals per kcycle during full-rate traffic",
                          p, arrival_rate));
        if (take_rate < 230.0 || take_rate > 270.0)
          error($sformatf("partition %0d counts %0.1f takes per kcycle during full-rate traffic",
                          p, take_rate));
      end
    end

    // Expected reads
    wait_cycle(last_cycle + 201);
    result_words    = 0;
    valid_results   = 0;
    mismatches      = 0;
    status_listed   = 1'b0;
    mask_listed     = 1'b0;
    status_expected = '0;
    mask_expected   = '0;
    for (int i = 0; i < expect_count; i++) begin
      logic [11:0] address;
      address = expect_lines[i][43:32];
      host_read(address, data);
      if (data != expect_lines[i][31:0]) begin
        mismatches++;
        error($sformatf("case %s: 0x%03h reads 0x%08h, model 0x%08h",
                        name, address, data, expect_lines[i][31:0]));
      end
      if (!address[11] && address[0]) begin
        result_words++;
        if (data[31]) valid_results++;
      end
      if (address == ADDR_ALARM_STATUS) begin
        status_listed   = 1'b1;
        status_expected = expect_lines[i][31:0];
      end
      if (address == ADDR_ALARM_MASK) begin
        mask_listed   = 1'b1;
        mask_expected = expect_lines[i][31:0];
      end
      for (int p = 0; p < 4; p++) begin
        if (address == ADDR_EXP_ARRIVED + 12'(p)) arrived_after[p] = data;
        if (address == ADDR_EXP_TAKEN + 12'(p))   taken_after[p]   = data;
      end
    end
    $display("INFO case top_%s: %0d of %0d reads differ, %0d of %0d result words valid",
             name, mismatches, expect_count, valid_results, result_words);

    // All carriers must report within the case
    if (measure && (result_words != 1024 || valid_results != 1024))
      error($sformatf("case %s: %0d of %0d result words valid, all 1024 expected",
                      name, valid_results, result_words));

    // Alarm pin against the final status
    if (status_listed && mask_listed) begin
      check_alarm(status_expected[1] | (status_expected[0] & ~mask_expected[0]),
                  "alarm after the case");
      if (status_expected[1:0] == 2'b01 && !mask_expected[0]) begin
        host_write(ADDR_ALARM_MASK, 32'h1);
        check_alarm(1'b0, "loss alarm masked");
        host_write(ADDR_ALARM_MASK, 32'h0);
        check_alarm(1'b1, "loss alarm unmasked");
      end
    end

    // Figures from the full-rate window
    if (measure) begin
      longint arrivals, takes;
      int     window;
      window   = last_cycle - first_cycle + 1;
      arrivals = 0;
      takes    = 0;
      for (int p = 0; p < 4; p++) begin
        arrivals += longint'(32'(arrived_after[p] - arrived_before[p]));
        takes    += longint'(32'(taken_after[p] - taken_before[p]));
      end
      $display("INFO %0d arrivals and %0d takes over %0d cycles of full-rate traffic",
               arrivals, takes, window);
      $display("FIGURE symbols_per_kcycle %0d", arrivals * 1000 / longint'(window));
      $display("FIGURE exports_per_kcycle %0d", takes * 1000 / longint'(window));
    end
  endtask

  // ===========================================================================
  // Register map
  // ===========================================================================

  task automatic test_regs();
    logic [11:0] unmapped [8] = '{12'h807, 12'h80A, 12'h80F, 12'h81C,
                                  12'h81F, 12'h820, 12'h9A5, 12'hFFF};
    int          slots    [4] = '{0, 85, 170, 255};
    logic [31:0] pattern;
    int          cycle;
    int unsigned taken_start [4];

    start_run();
    wait_cycle(SWEEP_END + 2);

    // Reset values
    check_read(ADDR_ID,           ID_VALUE,      '1, "ID");
    check_read(ADDR_CONTROL,      CONTROL_RESET, '1, "CONTROL reset");
    check_read(ADDR_LOSS_MARGIN,  MARGIN_RESET,  '1, "LOSS_MARGIN reset");
    check_read(ADDR_ALARM_STATUS, 32'h2,         '1, "ALARM_STATUS reset");
    check_read(ADDR_ALARM_MASK,   32'h0,         '1, "ALARM_MASK reset");
    check_read(ADDR_FIRST_LOSS,   32'h0,         '1, "FIRST_LOSS reset");
    check_read(ADDR_EARLY_STATUS, 32'h0,         '1, "EARLY_STATUS reset");
    for (int i = 0; i < 12; i++)
      check_read(ADDR_EXP_ARRIVED + 12'(i), 32'h0, '1, "counter reset");
    check_alarm(1'b1, "alarm after reset");

    // Read and write registers
    host_write(ADDR_CONTROL, 32'h0000_000B);
    check_read(ADDR_CONTROL, 32'h0000_000B, CONTROL_FIELDS, "CONTROL write");
    host_write(ADDR_CONTROL, 32'hFFFF_FEF5);
    check_read(ADDR_CONTROL, 32'h0000_0005, CONTROL_FIELDS, "CONTROL write");
    host_write(ADDR_CONTROL, 32'h0000_0106);
    check_read(ADDR_CONTROL, 32'h0000_0106, CONTROL_FIELDS, "CONTROL write");
    host_write(ADDR_LOSS_MARGIN, 32'h0000_00A5);
    check_read(ADDR_LOSS_MARGIN, 32'h0000_00A5, 32'hFF, "LOSS_MARGIN write");
    host_write(ADDR_LOSS_MARGIN, 32'hFFFF_FF5A);
    check_read(ADDR_LOSS_MARGIN, 32'h0000_005A, 32'hFF, "LOSS_MARGIN write");
    host_write(ADDR_ALARM_MASK, 32'h1);
    check_read(ADDR_ALARM_MASK, 32'h1, 32'h1, "ALARM_MASK write");
    host_write(ADDR_ALARM_MASK, 32'h0);
    check_read(ADDR_ALARM_MASK, 32'h0, 32'h1, "ALARM_MASK write");

    // Read-only registers ignore writes
    host_write(ADDR_ID, 32'h0);
    host_write(ADDR_FIRST_LOSS, 32'hFFFF_FFFF);
    for (int i = 0; i < 12; i++) host_write(ADDR_EXP_ARRIVED + 12'(i), 32'hFFFF_FFFF);
    check_read(ADDR_ID, ID_VALUE, '1, "ID after a write");
    check_read(ADDR_FIRST_LOSS, 32'h0, '1, "FIRST_LOSS after a write");
    for (int i = 0; i < 12; i++)
      check_read(ADDR_EXP_ARRIVED + 12'(i), 32'h0, '1, "counter after a write");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      check_read(unmapped[i], 32'h0, '1, "unmapped before a write");
      host_write(unmapped[i], 32'hFFFF_FFFF);
      check_read(unmapped[i], 32'h0, '1, "unmapped after a write");
    end
    check_read(ADDR_CONTROL,      32'h0000_0106, CONTROL_FIELDS, "CONTROL after unmapped writes");
    check_read(ADDR_LOSS_MARGIN,  32'h0000_005A, 32'hFF, "LOSS_MARGIN after unmapped writes");
    check_read(ADDR_ALARM_STATUS, 32'h2, '1, "ALARM_STATUS after unmapped writes");
    check_read(ADDR_ALARM_MASK,   32'h0, '1, "ALARM_MASK after unmapped writes");
    check_read(ADDR_EARLY_STATUS, 32'h0, '1, "EARLY_STATUS after unmapped writes");

    // ALARM_STATUS write-1-to-clear
    host_write(ADDR_ALARM_STATUS, 32'h0);
    check_read(ADDR_ALARM_STATUS, 32'h2, '1, "ALARM_STATUS after writing 0");
    host_write(ADDR_ALARM_STATUS, 32'h1);
    check_read(ADDR_ALARM_STATUS, 32'h2, '1, "ALARM_STATUS after writing 1 to bit 0");
    check_alarm(1'b1, "alarm with the table-cleared bit");
    host_write(ADDR_ALARM_STATUS, 32'h2);
    check_read(ADDR_ALARM_STATUS, 32'h0, '1, "ALARM_STATUS after writing 1 to bit 1");
    check_alarm(1'b0, "alarm after clearing");
    host_write(ADDR_ALARM_STATUS, 32'hFFFF_FFFF);
    check_read(ADDR_ALARM_STATUS, 32'h0, '1, "ALARM_STATUS after writing ones");

    // Reference words on all four tables
    for (int p = 0; p < 4; p++)
      foreach (slots[i]) begin
        pattern = 32'hFFFF_0000 | 32'(16'((p * 256 + slots[i]) * 16'h9E37 + 16'h4A5B));
        host_write(table_address(p, slots[i], 1'b0), pattern);
      end
    for (int p = 0; p < 4; p++)
      foreach (slots[i]) begin
        pattern = 32'(16'((p * 256 + slots[i]) * 16'h9E37 + 16'h4A5B));
        check_read(table_address(p, slots[i], 1'b0), pattern, '1, "reference read-back");
        check_read(table_address(p, slots[i], 1'b1), 32'h0, '1, "result beside a reference");
        check_read(table_address(p, slots[i] ^ 1, 1'b0), 32'h0, '1, "neighbouring reference");
      end

    // Result words ignore writes
    host_write(table_address(1, 85, 1'b1), 32'hFFFF_FFFF);
    check_read(table_address(1, 85, 1'b1), 32'h0, '1, "result word after a write");
    check_read(table_address(1, 85, 1'b0),
               32'(16'((256 + 85) * 16'h9E37 + 16'h4A5B)), '1, "reference beside a written result");

    // EARLY_STATUS, adaptation off
    host_write(ADDR_CONTROL, 32'h0000_0008);
    wait_smp(8);
    send_symbol(0, 20, $urandom, 1'b0, cycle);
    schedule(0, cycle + 9, symbol(20, $urandom, 1'b1));
    wait_cycle(cycle + 40);
    check_read(ADDR_EARLY_STATUS, 32'h0, '1, "EARLY_STATUS after a return at distance 9");

    send_symbol(0, 21, $urandom, 1'b0, cycle);
    schedule(0, cycle + 8, symbol(21, $urandom, 1'b0));
    wait_cycle(cycle + 40);
    check_read(ADDR_EARLY_STATUS, 32'h1, '1, "EARLY_STATUS after a return at distance 8");
    host_write(ADDR_EARLY_STATUS, 32'hE);
    check_read(ADDR_EARLY_STATUS, 32'h1, '1, "EARLY_STATUS after clearing other bits");
    host_write(ADDR_EARLY_STATUS, 32'h1);
    check_read(ADDR_EARLY_STATUS, 32'h0, '1, "EARLY_STATUS after clearing bit 0");

    send_symbol(1, 22, $urandom, 1'b1, cycle);
    schedule(1, cycle + 1, symbol(22, $urandom, 1'b0));
    wait_cycle(cycle + 40);
    check_read(ADDR_EARLY_STATUS, 32'h2, '1, "EARLY_STATUS after a return at distance 1");

    send_symbol(2, 23, $urandom, 1'b0, cycle);
    schedule(2, cycle + 4, symbol(23, $urandom, 1'b1));
    schedule(3, cycle + 3, symbol(24, $urandom, 1'b0));
    schedule(3, cycle + 10, symbol(24, $urandom, 1'b0));
    schedule(3, cycle + 12, symbol(25, $urandom, 1'b0));
    schedule(3, cycle + 19, symbol(25, $urandom, 1'b0));
    wait_cycle(cycle + 50);
    check_read(ADDR_EARLY_STATUS, 32'hE, '1, "EARLY_STATUS after returns on streams 2 and 3");
    host_write(ADDR_EARLY_STATUS, 32'h4);
    check_read(ADDR_EARLY_STATUS, 32'hA, '1, "EARLY_STATUS after clearing bit 2");
    host_write(ADDR_EARLY_STATUS, 32'hFFFF_FFFF);
    check_read(ADDR_EARLY_STATUS, 32'h0, '1, "EARLY_STATUS after clearing all");

    // Frozen identity results
    check_read(table_address(0, 20, 1'b1), identity_result(1'b0), '1, "result of carrier 20");
    check_read(table_address(1, 22, 1'b1), identity_result(1'b0), '1, "result of carrier 278");
    check_read(table_address(3, 25, 1'b1), identity_result(1'b0), '1, "result of carrier 793");
    host_write(table_address(0, 21, 1'b1), 32'h0);
    check_read(table_address(0, 21, 1'b1), identity_result(1'b0), '1, "written result word");
    host_write(table_address(0, 21, 1'b0), reference(1'b1, 100));
    check_read(table_address(0, 21, 1'b1), identity_result(1'b0), '1, "result after a reference write");
    check_read(table_address(0, 21, 1'b0), reference(1'b1, 100), '1, "reference beside a result");

    // Counters over spaced symbols
    read_counters("counters after the early returns");
    taken_start = taken;
    for (int p = 0; p < 4; p++) begin
      send_symbol(p, 100 + p, $urandom, 1'b0, cycle);
      for (int k = 1; k < 6; k++)
        schedule(p, cycle + spaced(10) * k, symbol(100 + p + 4 * k, $urandom, 1'($urandom)));
    end
    wait_cycle(cycle + 5 * spaced(10) + 50);
    read_counters("counters after spaced symbols");
    for (int p = 0; p < 4; p++)
      if (taken[p] - taken_start[p] != 6)
        error($sformatf("partition %0d took %0d of 6 spaced exports", p, taken[p] - taken_start[p]));
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 6; k++)
        check_read(table_address(p, 100 + p + 4 * k, 1'b1), identity_result(1'b0), '1,
                   "result of a spaced symbol");
  endtask

  // ===========================================================================
  // Alarm
  // ===========================================================================

  task automatic send_and_settle(input int stream, input int slot, input logic [31:0] samples);
    int cycle;
    send_symbol(stream, slot, samples, 1'($urandom), cycle);
    wait_cycle(cycle + 40);
  endtask

  task automatic test_alarm();
    start_run();
    wait_cycle(SWEEP_END + 2);
    host_write(ADDR_CONTROL, 32'h0000_0008);
    host_write(ADDR_ALARM_STATUS, 32'h2);
    check_alarm(1'b0, "alarm with the status clear");

    // References around the default margin of 48
    host_write(table_address(2, 9, 1'b0), reference(1'b1, 64));
    host_write(table_address(0, 3, 1'b0), reference(1'b1, 48));
    host_write(table_address(1, 4, 1'b0), reference(1'b1, 49));
    host_write(table_address(3, 5, 1'b0), reference(1'b0, 300));
    host_write(table_address(3, 6, 1'b0), reference(1'b1, -500));
    host_write(table_address(0, 7, 1'b0), reference(1'b1, 511));

    // Results that are not flagged
    send_and_settle(0, 3, $urandom);
    send_and_settle(3, 5, $urandom);
    send_and_settle(3, 6, $urandom);
    check_read(table_address(0, 3, 1'b1), identity_result(1'b0), '1, "level equal to ref - margin");
    check_read(table_address(3, 5, 1'b1), identity_result(1'b0), '1, "reference disabled");
    check_read(table_address(3, 6, 1'b1), identity_result(1'b0), '1, "reference of -500");
    check_read(ADDR_ALARM_STATUS, 32'h0, '1, "ALARM_STATUS without a loss");
    check_read(ADDR_FIRST_LOSS, 32'h0, '1, "FIRST_LOSS without a loss");
    check_alarm(1'b0, "alarm without a loss");

    // First loss sets the status
    send_and_settle(2, 9, $urandom);
    check_read(table_address(2, 9, 1'b1), identity_result(1'b1), '1, "flagged result");
    check_read(ADDR_ALARM_STATUS, 32'h1, '1, "ALARM_STATUS after a loss");
    check_read(ADDR_FIRST_LOSS, 32'h8000_0209, '1, "FIRST_LOSS after a loss");
    check_alarm(1'b1, "alarm after a loss");

    // A later loss keeps the first carrier
    send_and_settle(1, 4, $urandom);
    send_and_settle(0, 7, $urandom);
    check_read(table_address(1, 4, 1'b1), identity_result(1'b1), '1, "level 1/16 dB under ref - margin");
    check_read(table_address(0, 7, 1'b1), identity_result(1'b1), '1, "reference of 511");
    check_read(ADDR_FIRST_LOSS, 32'h8000_0209, '1, "FIRST_LOSS after a second loss");

    // Mask
    host_write(ADDR_ALARM_MASK, 32'h1);
    check_alarm(1'b0, "masked loss");
    check_read(ADDR_ALARM_STATUS, 32'h1, '1, "ALARM_STATUS while masked");
    host_write(ADDR_ALARM_MASK, 32'h0);
    check_alarm(1'b1, "unmasked loss");

    // Clear, then set again
    host_write(ADDR_ALARM_STATUS, 32'h1);
    check_read(ADDR_ALARM_STATUS, 32'h0, '1, "ALARM_STATUS after clearing the loss");
    check_read(ADDR_FIRST_LOSS, 32'h0000_0209, '1, "FIRST_LOSS after clearing the loss");
    check_alarm(1'b0, "alarm after clearing the loss");
    send_and_settle(1, 4, $urandom);
    check_read(ADDR_ALARM_STATUS, 32'h1, '1, "ALARM_STATUS after a new loss");
    check_read(ADDR_FIRST_LOSS, 32'h8000_0104, '1, "FIRST_LOSS after a new loss");
    check_alarm(1'b1, "alarm after a new loss");

    // A wider margin removes the flag
    host_write(ADDR_LOSS_MARGIN, 32'h50);
    host_write(ADDR_ALARM_STATUS, 32'h1);
    send_and_settle(1, 4, $urandom);
    send_and_settle(2, 9, $urandom);
    check_read(table_address(1, 4, 1'b1), identity_result(1'b0), '1, "reference 49, margin 80");
    check_read(table_address(2, 9, 1'b1), identity_result(1'b0), '1, "reference 64, margin 80");
    check_read(ADDR_ALARM_STATUS, 32'h0, '1, "ALARM_STATUS with margin 80");
    check_alarm(1'b0, "alarm with margin 80");

    // Masked loss, then unmasked
    host_write(ADDR_ALARM_MASK, 32'h1);
    send_and_settle(0, 7, $urandom);
    check_read(ADDR_ALARM_STATUS, 32'h1, '1, "ALARM_STATUS after a masked loss");
    check_read(ADDR_FIRST_LOSS, 32'h8000_0007, '1, "FIRST_LOSS after a masked loss");
    check_alarm(1'b0, "alarm after a masked loss");
    host_write(ADDR_ALARM_MASK, 32'h0);
    check_alarm(1'b1, "alarm after unmasking");
    read_counters("counters at the end");
  endtask

  // ===========================================================================
  // Table-cleared bit across resets
  // ===========================================================================

  task automatic test_cleared();
    start_run();
    wait_cycle(SWEEP_END + 2);
    check_alarm(1'b1, "alarm after the first reset");
    host_write(ADDR_ALARM_STATUS, 32'h2);
    check_alarm(1'b0, "alarm after clearing");

    // Sample reset, then a host reset before the status is read
    #2.9;
    pulse_smp_reset(3);
    wait_cycle(SWEEP_END + 20);
    pulse_host_reset(3);
    check_read(ADDR_ALARM_STATUS, 32'h2, '1, "ALARM_STATUS after a sample then a host reset");
    check_alarm(1'b1, "alarm after a sample then a host reset");
    alarm_must_hold = 1'b1;

    // Host reset that begins inside the sweep
    #5.5;
    pulse_smp_reset(2);
    wait_cycle(100);
    pulse_host_reset(2);
    check_read(ADDR_ALARM_STATUS, 32'h2, '1, "ALARM_STATUS after a host reset in the sweep");
    alarm_must_hold = 1'b1;

    // Writes that must not clear the bit
    host_write(ADDR_ALARM_STATUS, 32'h1);
    host_write(ADDR_ALARM_STATUS, 32'h0);
    host_write(ADDR_ALARM_MASK, 32'h1);
    check_alarm(1'b1, "masked alarm with the table-cleared bit");
    check_read(ADDR_ALARM_STATUS, 32'h2, '1, "ALARM_STATUS after writing bit 0");
    host_write(ADDR_ALARM_MASK, 32'h0);

    // Clear
    alarm_must_hold = 1'b0;
    host_write(ADDR_ALARM_STATUS, 32'h2);
    check_alarm(1'b0, "alarm after clearing");
    check_read(ADDR_ALARM_STATUS, 32'h0, '1, "ALARM_STATUS after clearing");

    // Host reset held for 3 us around a sample reset and its whole sweep
    @(posedge clk_host);
    #3.7;
    rst_host_n = 1'b0;
    #200;
    pulse_smp_reset(3);
    #2800;
    if (cycle_now() < SWEEP_END + 20)
      error($sformatf("host reset ended at cycle %0d, inside the sweep", cycle_now()));
    rst_host_n = 1'b1;
    wait_host(8);
    alarm_must_hold = 1'b1;
    check_alarm(1'b1, "alarm after a host reset around the sweep");
    check_read(ADDR_ALARM_STATUS, 32'h2, '1, "ALARM_STATUS after a host reset around the sweep");
    wait_host(50);

    // Only a write of 1 to bit 1 ends it
    alarm_must_hold = 1'b0;
    host_write(ADDR_ALARM_STATUS, 32'h2);
    check_alarm(1'b0, "alarm after the final clear");
    check_read(ADDR_ALARM_STATUS, 32'h0, '1, "ALARM_STATUS after the final clear");
    pulse_host_reset(4);
    check_read(ADDR_ALARM_STATUS, 32'h0, '1, "ALARM_STATUS after a host reset");
    check_alarm(1'b0, "alarm after a host reset with the status clear");
  endtask

  // ===========================================================================
  // Sample domain reset
  // ===========================================================================

  task automatic test_reset_smp();
    logic [11:0] sample_set [$];
    logic [31:0] data;
    logic [31:0] old_value, new_value;
    real         read_ack_ns, write_ack_ns;
    real         offsets [$];
    int          valid_before;
    int          seen_old, seen_new;

    start_run();
    wait_cycle(SWEEP_END + 2);
    host_write(ADDR_CONTROL, 32'h0000_0008);

    // Fill references and results
    for (int p = 0; p < 4; p++)
      for (int slot = 3; slot < 256; slot += 50) begin
        sample_set.push_back(table_address(p, slot, 1'b0));
        sample_set.push_back(table_address(p, slot, 1'b1));
        host_write(table_address(p, slot, 1'b0), reference(1'b1, slot - p));
      end
    traffic_on = 1'b1;
    wait_smp(1300);
    valid_before = 0;
    foreach (sample_set[i])
      if (sample_set[i][0]) begin
        host_read(sample_set[i], data);
        if (data[31]) valid_before++;
      end
    $display("INFO %0d of %0d sampled results valid before the reset", valid_before,
             sample_set.size() / 2);
    if (valid_before == 0) error("no sampled result was valid before the reset");

    // Reset in mid-traffic, with symbols on E1, E2 and E3
    #2.3;
    rst_smp_n = 1'b0;
    wait_smp(2);
    traffic_on = 1'b0;
    wait_smp(2);
    release_smp();
    schedule(0, 0, symbol(7, 32'h0, 1'b0));
    schedule(1, 1, symbol(7, 32'h0, 1'b0));
    schedule(2, 2, symbol(7, 32'h0, 1'b0));
    schedule(3, 2, symbol(7, 32'h0, 1'b1));

    // Host access raised at once waits for the sweep
    host_write(table_address(1, 201, 1'b0), 32'h0000_8123);
    if (last_ack_cycle < SWEEP_END)
      error($sformatf("write raised at the release acknowledged at cycle %0d", last_ack_cycle));
    check_read(ADDR_ALARM_STATUS, 32'h2, '1, "ALARM_STATUS after the reset");
    check_alarm(1'b1, "alarm after the reset");
    check_read(table_address(1, 201, 1'b0), 32'h0000_8123, '1, "write raised at the release");

    // Registers and table after the sweep
    check_read(ADDR_CONTROL,      CONTROL_RESET, '1, "CONTROL after the reset");
    check_read(ADDR_LOSS_MARGIN,  MARGIN_RESET,  '1, "LOSS_MARGIN after the reset");
    check_read(ADDR_ALARM_MASK,   32'h0,         '1, "ALARM_MASK after the reset");
    check_read(ADDR_FIRST_LOSS,   32'h0,         '1, "FIRST_LOSS after the reset");
    check_read(ADDR_EARLY_STATUS, 32'h0,         '1, "EARLY_STATUS after the reset");
    for (int address = 0; address < 2048; address++)
      if (12'(address) != table_address(1, 201, 1'b0))
        check_read(12'(address), 32'h0, '1, "table after the sweep");
    check_read(table_address(2, 7, 1'b1), 32'h0, '1, "result of the E3 symbol, dropped in the sweep");
    read_counters("counters after the reset");
    for (int p = 0; p < 4; p++)
      if (arrived[p] != (p >= 2 ? 1 : 0) || taken[p] != 0)
        error($sformatf("partition %0d after E1 to E3 symbols: %0d arrived, %0d taken",
                        p, arrived[p], taken[p]));

    // Zero samples leave the identity matrix unchanged with adaptation on
    send_and_settle(0, 9, 32'h0);
    check_read(table_address(0, 9, 1'b1), identity_result(1'b0), '1, "result after the sweep");
    read_counters("counters after the first take");
    if (taken[0] != 1) error($sformatf("partition 0 took %0d exports after the sweep", taken[0]));

    // Access latency without a reset
    host_write(ADDR_LOSS_MARGIN, 32'h55);
    write_ack_ns = last_latency_ns - HOST_PERIOD_NS / 2.0;
    host_read(ADDR_LOSS_MARGIN, data);
    read_ack_ns = last_latency_ns - HOST_PERIOD_NS / 2.0;
    $display("INFO host acknowledge %0.1f ns after a read request, %0.1f ns after a write",
             read_ack_ns, write_ack_ns);
    offsets = '{0.05, 0.3, 0.55, 0.8, -1.5};

    // Reset at several points inside an access
    seen_old = 0;
    seen_new = 0;
    for (int kind = 0; kind < 4; kind++)
      foreach (offsets[i]) begin
        bit          write, aborted;
        logic [11:0] address;
        real         delay;
        bit          table_word;
        write      = kind[0];
        table_word = !kind[1];
        address    = table_word ? table_address(3, 40 + i, 1'b0) : ADDR_LOSS_MARGIN;
        old_value  = table_word ? 32'h0000_8000 | 32'(i * 16'h0123 + kind) : 32'h55;
        new_value  = table_word ? 32'h0000_0400 | 32'(i * 16'h0031 + kind) : 32'h77;
        host_write(address, old_value);
        delay = offsets[i] < 0.0 ? (write ? write_ack_ns : read_ack_ns) + offsets[i]
                                 : (write ? write_ack_ns : read_ack_ns) * offsets[i];
        fork
          host_access(write, address, new_value, data, aborted);
          begin
            @(posedge clk_host);
            #(1.0 + delay);
            pulse_smp_reset(3);
          end
        join
        wait_cycle(SWEEP_END + 2);
        if (!write) begin
          if (data == old_value) seen_old++;
          else if (data == (table_word ? 32'h0 : MARGIN_RESET)) seen_new++;
          else error($sformatf("read of 0x%03h cut by a reset at %0.1f ns returned 0x%08h",
                               address, delay, data));
        end else begin
          host_read(address, data);
          if (data == new_value) seen_new++;
          else if (data == (table_word ? 32'h0 : MARGIN_RESET)) seen_old++;
          else error($sformatf("write of 0x%08h to 0x%03h cut by a reset at %0.1f ns left 0x%08h",
                               new_value, address, delay, data));
        end
      end
    $display("INFO accesses cut by a sample reset: %0d before it, %0d after the sweep",
             seen_old, seen_new);
    check_read(ADDR_ALARM_STATUS, 32'h2, '1, "ALARM_STATUS after the cut accesses");
    read_counters("counters at the end");
  endtask

  // ===========================================================================
  // Host domain reset
  // ===========================================================================

  task automatic test_reset_host();
    logic [11:0] address_a, address_b, address_c, address_d;
    logic [31:0] value_b, data;
    real         read_ack_ns, write_ack_ns, release_ns;
    real         offsets [$];
    int          waits   [6] = '{0, 15, 16, 17, 18, 21};
    int          step, completed, cut;

    address_a = table_address(0, 10, 1'b0);
    address_b = table_address(1, 77, 1'b0);
    address_c = table_address(2, 33, 1'b0);
    address_d = table_address(3, 200, 1'b0);

    start_run();
    wait_cycle(SWEEP_END + 2);
    host_write(address_a, 32'h0000_8011);
    host_write(address_b, 32'h0000_8022);
    host_write(address_d, 32'h0000_8044);
    value_b = 32'h0000_8022;
    check_alarm(1'b1, "alarm after the first reset");

    // Host reset with the table-cleared bit set
    pulse_host_reset(3);
    check_alarm(1'b1, "alarm after a host reset");
    check_read(ADDR_ALARM_STATUS, 32'h2, '1, "ALARM_STATUS after a host reset");
    host_write(ADDR_ALARM_STATUS, 32'h2);
    check_alarm(1'b0, "alarm after clearing");

    // Host reset in mid-traffic
    traffic_on = 1'b1;
    wait_smp(200);
    pulse_host_reset(4);
    check_read(address_a, 32'h0000_8011, '1, "reference after a host reset in traffic");
    traffic_on = 1'b0;
    wait_smp(40);
    read_counters("counters after a host reset in traffic");

    // Access latency
    host_write(address_c, 32'h0000_0001);
    write_ack_ns = last_latency_ns - HOST_PERIOD_NS / 2.0;
    host_read(address_c, data);
    read_ack_ns = last_latency_ns - HOST_PERIOD_NS / 2.0;
    $display("INFO host acknowledge %0.1f ns after a read request, %0.1f ns after a write",
             read_ack_ns, write_ack_ns);
    offsets = '{0.05, 0.3, 0.55, 0.8, -11.0, -1.0};

    // Reset at several points inside an access
    step      = 0;
    completed = 0;
    cut       = 0;
    for (int kind = 0; kind < 2; kind++)
      foreach (offsets[i]) begin
        bit          write, aborted;
        logic [11:0] address;
        logic [31:0] new_value, own_value;
        real         delay, base;
        write     = kind[0];
        address   = write ? address_b : address_a;
        new_value = 32'h0000_4000 | 32'(step * 16'h0111);
        base      = write ? write_ack_ns : read_ack_ns;
        delay     = offsets[i] < 0.0 ? base + offsets[i] : base * offsets[i];
        fork
          host_access(write, address, new_value, data, aborted);
          begin
            @(posedge clk_host);
            #(1.0 + delay);
            rst_host_n = 1'b0;
            repeat (1 + step % 4) @(posedge clk_host);
            #4.4;
            rst_host_n = 1'b1;
            release_ns = $realtime;
          end
        join
        if (aborted) cut++;
        else         completed++;

        // New access right after the release or around the end of the wait
        repeat (waits[step % 6]) @(posedge clk_host);
        own_value = 32'h0000_8000 | 32'(15'(step * 16'h0D05 + 16'h0123));
        host_write(address_c, own_value);
        if (waits[step % 6] == 0 && last_raise_ns + last_latency_ns - release_ns < 16 * HOST_PERIOD_NS)
          error($sformatf("access acknowledged %0.1f ns after the host reset",
                          last_raise_ns + last_latency_ns - release_ns));
        check_read(address_c, own_value, '1, "first access after a host reset");
        check_read(address_d, 32'h0000_8044, '1, "read after the first access");
        if (!write && !aborted && data != 32'h0000_8011)
          error($sformatf("read completed before the host reset returned 0x%08h", data));
        if (write) begin
          host_read(address_b, data);
          if (data != value_b && data != new_value)
            error($sformatf("write cut by a host reset left 0x%08h", data));
          value_b = data;
        end
        check_alarm(1'b0, "alarm after a host reset");
        step++;
      end
    $display("INFO accesses with a host reset: %0d cut, %0d completed first", cut, completed);

    // Sample domain untouched
    check_read(address_a, 32'h0000_8011, '1, "reference after the host resets");
    check_read(address_d, 32'h0000_8044, '1, "reference after the host resets");
    check_read(ADDR_ALARM_STATUS, 32'h0, '1, "ALARM_STATUS after the host resets");
    read_counters("counters after the host resets");
  endtask

  // ===========================================================================
  // Arithmetic against the formulas
  // ===========================================================================

  // The formulas live in a class because Verilator inlines module functions
  // at every call, which multiplies the bench's compile time.
  class canceller_formulas;

    localparam int DECISION_A = 65536;
    localparam int DECISION_B = 92160;

    // Taps of every carrier, 0 = w11, 1 = w12, 2 = w21, 3 = w22
    int tap_re  [1024][4];
    int tap_im  [1024][4];
    bit visited [1024];
    int clamps  [4][2][2];

    // Figures of the last analysed matrix
    int shift;
    int exponent   [5];
    bit shown      [5];
    bit level_shown;

    function void clear();
      foreach (visited[i]) visited[i] = 1'b0;
      foreach (clamps[i, j, k]) clamps[i][j][k] = 0;
    endfunction

    static function int sign_of(input int value);
      return value >= 0 ? 1 : -1;
    endfunction

    static function int short_tap(input int value);
      return value >>> 4;
    endfunction

    static function int sample(input logic [7:0] value);
      return int'($signed(value));
    endfunction

    static function int clamp(input int value, input int low, input int high);
      return value < low ? low : value > high ? high : value;
    endfunction

    // Shift rounded to the nearest, halves away from zero
    static function int rounded_shift(input int value, input int step);
      int magnitude;
      if (step == 0) return value;
      magnitude = ((value < 0 ? -value : value) + (1 << (step - 1))) >>> step;
      return value < 0 ? -magnitude : magnitude;
    endfunction

    // Log2 in 1/32 with a linear mantissa
    static function int log_q(input int value);
      int leading;
      if (value <= 0) return 0;
      leading = $clog2(value + 1) - 1;
      if (leading >= 5) return 32 * leading + ((value >> (leading - 5)) & 31);
      return 32 * leading + ((value << (5 - leading)) & 31);
    endfunction

    function int saturate16(input int value, input int tap, input int part, input bit count);
      if (value > 32767) begin
        if (count) clamps[tap][part][0]++;
        return 32767;
      end
      if (value < -32768) begin
        if (count) clamps[tap][part][1]++;
        return -32768;
      end
      return value;
    endfunction

    // One symbol through the canceller and the sign-error update
    function void update(inout int taps_re [4], inout int taps_im [4], input logic [31:0] samples,
                         input bit psk8, input int step, input bit adapt, input bit count);
      int x_re [2];
      int x_im [2];
      int y_re, y_im, d_re, d_im, s_re, s_im, g_re, g_im;
      int next_re [4];
      int next_im [4];

      x_re[0] = sample(samples[31:24]);
      x_im[0] = sample(samples[23:16]);
      x_re[1] = sample(samples[15:8]);
      x_im[1] = sample(samples[7:0]);
      next_re = taps_re;
      next_im = taps_im;

      for (int row = 0; row < 2; row++) begin

        // Row output
        y_re = 0;
        y_im = 0;
        for (int j = 0; j < 2; j++) begin
          y_re += short_tap(taps_re[2 * row + j]) * x_re[j] - short_tap(taps_im[2 * row + j]) * x_im[j];
          y_im += short_tap(taps_re[2 * row + j]) * x_im[j] + short_tap(taps_im[2 * row + j]) * x_re[j];
        end

        // Slicer
        d_re = sign_of(y_re) * DECISION_A;
        d_im = sign_of(y_im) * DECISION_A;
        if (psk8) begin
          int a_re, a_im;
          a_re = y_re < 0 ? -y_re : y_re;
          a_im = y_im < 0 ? -y_im : y_im;
          if (128 * a_im < 53 * a_re) begin
            d_re = sign_of(y_re) * DECISION_B;
            d_im = 0;
          end else if (128 * a_re < 53 * a_im) begin
            d_re = 0;
            d_im = sign_of(y_im) * DECISION_B;
          end
        end

        // Sign-error update
        s_re = sign_of(d_re - y_re);
        s_im = sign_of(d_im - y_im);
        if (adapt)
          for (int j = 0; j < 2; j++) begin
            g_re = s_re * x_re[j] + s_im * x_im[j];
            g_im = s_im * x_re[j] - s_re * x_im[j];
            next_re[2 * row + j] = saturate16(taps_re[2 * row + j] + rounded_shift(g_re, step), 2 * row + j, 0, count);
            next_im[2 * row + j] = saturate16(taps_im[2 * row + j] + rounded_shift(g_im, step), 2 * row + j, 1, count);
          end
      end
      taps_re = next_re;
      taps_im = next_im;
    endfunction

    // 128 |y.im| - 53 |y.re| of one row output, the parts swapped for the
    // imaginary axis
    function int sector_margin(input int carrier, input int row, input logic [31:0] samples,
                               input bit imag_axis);
      int x_re [2];
      int x_im [2];
      int y_re, y_im;
      x_re[0] = sample(samples[31:24]);
      x_im[0] = sample(samples[23:16]);
      x_re[1] = sample(samples[15:8]);
      x_im[1] = sample(samples[7:0]);
      y_re = 0;
      y_im = 0;
      for (int j = 0; j < 2; j++) begin
        y_re += short_tap(tap_re[carrier][2 * row + j]) * x_re[j] - short_tap(tap_im[carrier][2 * row + j]) * x_im[j];
        y_im += short_tap(tap_re[carrier][2 * row + j]) * x_im[j] + short_tap(tap_im[carrier][2 * row + j]) * x_re[j];
      end
      if (y_re < 0) y_re = -y_re;
      if (y_im < 0) y_im = -y_im;
      return imag_axis ? 128 * y_re - 53 * y_im : 128 * y_im - 53 * y_re;
    endfunction

    function void symbol(input int carrier, input logic [31:0] samples, input bit psk8,
                         input int step, input bit adapt);
      int taps_re [4];
      int taps_im [4];
      if (!visited[carrier]) begin
        visited[carrier] = 1'b1;
        tap_re[carrier] = '{16384, 0, 0, 16384};
        tap_im[carrier] = '{0, 0, 0, 0};
      end
      taps_re = tap_re[carrier];
      taps_im = tap_im[carrier];
      update(taps_re, taps_im, samples, psk8, step, adapt, 1'b1);
      tap_re[carrier] = taps_re;
      tap_im[carrier] = taps_im;
    endfunction

    // Result word of one matrix, and its figures for the stimulus record. The
    // errors are added to D.im and P22 to see whether the word would show them.
    function logic [31:0] report(input int taps_re [4], input int taps_im [4],
                                 input logic [15:0] reference_half, input int margin,
                                 input int det_im_error = 0, input int p22_error = 0);
      int s_re [4];
      int s_im [4];
      int power [4];
      int q_power [4];
      int det_re, det_im, det_power, q_det, level_sum, isolation_a_sum, isolation_b_sum;
      int isolation_a, isolation_b, level, reference_level;
      bit loss;

      for (int k = 0; k < 4; k++) begin
        s_re[k]    = short_tap(taps_re[k]);
        s_im[k]    = short_tap(taps_im[k]);
        power[k]   = s_re[k] * s_re[k] + s_im[k] * s_im[k];
        if (k == 3) power[k] += p22_error;
        q_power[k] = log_q(power[k]);
      end
      det_re = s_re[0] * s_re[3] - s_im[0] * s_im[3] - (s_re[1] * s_re[2] - s_im[1] * s_im[2]);
      det_im = s_re[0] * s_im[3] + s_im[0] * s_re[3] - (s_re[1] * s_im[2] + s_im[1] * s_re[2])
             + det_im_error;
      shift  = 0;
      while ((det_re >>> shift) < -2048 || (det_re >>> shift) > 2047 ||
             (det_im >>> shift) < -2048 || (det_im >>> shift) > 2047)
        shift++;
      det_power = (det_re >>> shift) * (det_re >>> shift) + (det_im >>> shift) * (det_im >>> shift);
      q_det     = log_q(det_power) + 64 * shift;

      isolation_a_sum = ((q_power[3] - q_power[1]) * 1541) >>> 10;
      isolation_b_sum = ((q_power[0] - q_power[2]) * 1541) >>> 10;
      level_sum       = ((q_power[3] - q_det + 640) * 1541) >>> 10;
      isolation_a     = clamp(isolation_a_sum, 0, 1023);
      isolation_b     = clamp(isolation_b_sum, 0, 1023);
      level           = clamp(level_sum, -512, 511);

      // A term shows in the word only where its sum is not clamped
      level_shown = level_sum > -512 && level_sum < 511;
      for (int k = 0; k < 4; k++) exponent[k] = $clog2(power[k] + 1) - 1;
      exponent[4] = $clog2(det_power + 1) - 1;
      shown[0]    = isolation_b_sum > 0 && isolation_b_sum < 1023;
      shown[1]    = isolation_a_sum > 0 && isolation_a_sum < 1023;
      shown[2]    = shown[0];
      shown[3]    = shown[1] || level_shown;
      shown[4]    = level_shown;

      reference_level = int'($signed(reference_half[9:0]));
      loss = reference_half[15] && level < reference_level - margin;
      return {1'b1, loss, 10'(level), 10'(isolation_a), 10'(isolation_b)};
    endfunction

    function logic [31:0] result(input int carrier, input logic [15:0] reference_half,
                                 input int margin);
      return report(tap_re[carrier], tap_im[carrier], reference_half, margin);
    endfunction

  endclass

  canceller_formulas formulas = new;

  function automatic void model_symbol(input int carrier, input logic [31:0] samples,
                                       input bit psk8, input int step, input bit adapt);
    formulas.symbol(carrier, samples, psk8, step, adapt);
  endfunction

  function automatic logic [31:0] model_result(input int carrier, input logic [15:0] reference_half,
                                               input int margin);
    return formulas.result(carrier, reference_half, margin);
  endfunction

  // One symbol on the stream and in the formulas
  task automatic model_send(input int stream, input int slot, input int cycle,
                            input logic [31:0] samples, input bit psk8,
                            input logic [31:0] control);
    schedule(stream, cycle, symbol(slot, samples, psk8));
    model_symbol(stream * 256 + slot, samples, psk8, int'(control[3:0]), control[8]);
  endtask

  function automatic logic [7:0] extreme_sample();
    case ($urandom_range(4))
      0:       return 8'h80;
      1:       return 8'h81;
      2:       return 8'h7F;
      3:       return 8'h7E;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] small_sample(input int limit);
    return 8'($signed($urandom_range(2 * limit)) - limit);
  endfunction

  function automatic logic [7:0] large_sample();
    return $urandom_range(1) != 0 ? 8'($urandom_range(127, 96)) : 8'(-$signed($urandom_range(128, 96)));
  endfunction

  function automatic logic [31:0] class_samples(input int sample_class);
    case (sample_class)
      0:       return $urandom;
      1:       return {small_sample(12), small_sample(12), small_sample(12), small_sample(12)};
      2:       return {extreme_sample(), extreme_sample(), extreme_sample(), extreme_sample()};
      3:       return {large_sample(), large_sample(), large_sample(), large_sample()};
      default: return {8'($urandom), small_sample(3), 8'($urandom), small_sample(3)};
    endcase
  endfunction

  // A sample under 32 in magnitude keeps |y| below A, so the error signs
  // never turn and the taps run to a rail. Each of the four covers one
  // sign pair of the cross tap and of the diagonal tap's imaginary part.
  function automatic logic [31:0] railing_samples(input int pattern);
    logic [15:0] sample_pair;
    case (pattern % 4)
      0:       sample_pair = {8'(31), 8'(-1)};
      1:       sample_pair = {8'(-31), 8'(1)};
      2:       sample_pair = {8'(1), 8'(-31)};
      default: sample_pair = {8'(-1), 8'(31)};
    endcase
    return pattern < 4 ? {sample_pair, 16'h0} : {16'h0, sample_pair};
  endfunction

  task automatic check_formulas(input int slots [32], input logic [15:0] references [1024],
                                input int margin, input string what);
    logic [31:0] expected, data;
    int          mismatches, flagged;
    mismatches = 0;
    flagged    = 0;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 32; k++) begin
        int carrier;
        carrier = p * 256 + slots[k];
        if (!formulas.visited[carrier]) continue;
        expected = model_result(carrier, references[carrier], margin);
        host_read(table_address(p, slots[k], 1'b1), data);
        if (expected[30]) flagged++;
        if (data != expected) begin
          mismatches++;
          error($sformatf("%s: carrier %0d reads 0x%08h, formulas give 0x%08h (taps %0d %0d, %0d %0d, %0d %0d, %0d %0d)",
                          what, carrier, data, expected,
                          formulas.tap_re[carrier][0], formulas.tap_im[carrier][0],
                          formulas.tap_re[carrier][1], formulas.tap_im[carrier][1],
                          formulas.tap_re[carrier][2], formulas.tap_im[carrier][2],
                          formulas.tap_re[carrier][3], formulas.tap_im[carrier][3]));
        end
      end
    $display("INFO %s: %0d results differ from the formulas, %0d flagged", what, mismatches, flagged);
  endtask

  function automatic bit sample_fits(input int value);
    return value >= -128 && value <= 127;
  endfunction

  // Second symbol of a sector-edge carrier. The first symbol takes the row's
  // cross tap to a short value of 1 while the diagonal tap stays at 1.0, so
  // the row output is 1024 times one sample plus the other and can reach
  // points off the 1024 grid. The point is the first from first_step on with
  // 128 |across| - 53 |along| equal to margin and both samples in 8 bits.
  function automatic logic [31:0] sector_edge_samples(input int row, input bit imag_axis,
                                                      input int margin, input int first_step,
                                                      input int quadrant);
    int base_along  [3] = '{29, 0, 99};
    int base_across [3] = '{12, 0, 41};
    int along, across, y_re, y_im, coarse_re, coarse_im, fine_re, fine_im;
    for (int k = first_step; k < 1024; k++) begin
      along  = base_along[margin + 1] + 128 * k;
      across = base_across[margin + 1] + 53 * k;
      y_re   = imag_axis ? across : along;
      y_im   = imag_axis ? along : across;
      if (quadrant[0]) y_re = -y_re;
      if (quadrant[1]) y_im = -y_im;
      coarse_re = (y_re + 512) >>> 10;
      coarse_im = (y_im + 512) >>> 10;
      fine_re   = y_re - 1024 * coarse_re;
      fine_im   = y_im - 1024 * coarse_im;
      if (along != 0 && sample_fits(coarse_re) && sample_fits(coarse_im) &&
          sample_fits(fine_re) && sample_fits(fine_im))
        return row == 0 ? {8'(coarse_re), 8'(coarse_im), 8'(fine_re), 8'(fine_im)}
                        : {8'(fine_re), 8'(fine_im), 8'(coarse_re), 8'(coarse_im)};
    end
    return '0;
  endfunction

  task automatic test_arith();
    int          slots [32];
    int          edge_slots [32];
    logic [15:0] references [1024];
    logic [31:0] control, samples;
    int          margin, cycle;
    int          boundary [4][2] = '{'{-128, 53}, '{-128, -53}, '{53, -128}, '{-53, -128}};

    formulas.clear();
    start_run();
    wait_cycle(SWEEP_END + 2);

    // Carriers 0 to 22 start on the slicer edges, 23 to 31 run to the rails
    for (int k = 0; k < 32; k++) slots[k] = (k * 37 + 11) % 256;
    foreach (references[i]) references[i] = '0;
    margin = int'(MARGIN_RESET);

    // First visits on the 8PSK slicer edges, step 0
    control = 32'h0000_0100;
    host_write(ADDR_CONTROL, control);
    cycle = cycle_now() + 4;
    for (int k = 0; k < 23; k++)
      for (int p = 0; p < 4; p++) begin
        samples = {8'(boundary[(k + p) % 4][0]), 8'(boundary[(k + p) % 4][1]),
                   8'(boundary[(k + 2 * p + 1) % 4][0]), 8'(boundary[(k + 2 * p + 1) % 4][1])};
        if (k >= 16) samples ^= 32'h0001_0100 << (k % 2);
        model_send(p, slots[k], cycle + 8 * k, samples, 1'b1, control);
      end
    wait_cycle(cycle + 8 * 23 + 30);
    check_formulas(slots, references, margin, "slicer edges");

    // Sector edges off the grid at margins -1, 0 and +1, on both rows and
    // both axes of every partition
    for (int k = 0; k < 32; k++) edge_slots[k] = ((k + 32) * 37 + 11) % 256;
    cycle = cycle_now() + 4;
    for (int k = 0; k < 24; k++)
      for (int p = 0; p < 4; p++) begin
        int row, edge_margin, carrier;
        bit imag_axis;
        row         = k % 2;
        imag_axis   = (k / 2) % 2;
        edge_margin = (k / 4) % 3 - 1;
        carrier     = p * 256 + edge_slots[k];
        model_send(p, edge_slots[k], cycle + 8 * k,
                   row == 0 ? {16'h0, 8'd8, 8'd8} : {8'd8, 8'd8, 16'h0}, 1'b0, control);
        samples = sector_edge_samples(row, imag_axis, edge_margin, k < 12 ? 0 : 100, (k + p) % 4);
        if (samples == '0 || formulas.sector_margin(carrier, row, samples, imag_axis) != edge_margin)
          error($sformatf("sector edge %0d of carrier %0d: samples 0x%08h miss margin %0d",
                          k, carrier, samples, edge_margin));
        model_send(p, edge_slots[k], cycle + 8 * (24 + k), samples, 1'b1, control);
      end
    wait_cycle(cycle + 8 * 48 + 30);
    check_formulas(edge_slots, references, margin, "sector edges");

    // Railing carriers at full rate, each back every 9 cycles
    cycle = cycle_now() + 4;
    for (int visit = 0; visit < 1120; visit++)
      for (int k = 23; k < 32; k++)
        for (int p = 0; p < 4; p++)
          model_send(p, slots[k], cycle + 9 * visit + k - 23,
                     k < 31 ? railing_samples(k - 23) : $urandom, 1'b0, control);
    wait_cycle(cycle + 9 * 1120 + 30);
    check_formulas(slots, references, margin, "rails");

    // Rounds over every carrier, each with its own CONTROL
    for (int round = 0; round < 16; round++) begin
      logic [31:0] round_samples [32][4];
      bit          round_psk8    [32][4];
      case (round % 8)
        0:       control = 32'h0000_0100;
        1:       control = 32'h0000_0101;
        2:       control = 32'h0000_0103;
        3:       control = 32'h0000_0006;
        4:       control = 32'h0000_0102;
        5:       control = 32'h0000_010F;
        6:       control = 32'h0000_0105;
        default: control = 32'h0000_0108 | 32'(round / 8);
      endcase
      host_write(ADDR_CONTROL, control);
      for (int k = 0; k < 32; k++)
        for (int p = 0; p < 4; p++) begin
          round_samples[k][p] = class_samples(k < 16 ? (k + p) % 5 : (round + k + p) % 5);
          round_psk8[k][p]    = 1'($urandom);
          model_symbol(p * 256 + slots[k], round_samples[k][p], round_psk8[k][p],
                       int'(control[3:0]), control[8]);
        end

      // References around the final levels, exactly at the margin for some
      if (round == 15) begin
        margin = 17 + $urandom_range(79);
        host_write(ADDR_LOSS_MARGIN, 32'(margin));
        for (int p = 0; p < 4; p++)
          for (int k = 0; k < 32; k++) begin
            int level, offset;
            level = result_level(model_result(p * 256 + slots[k], 16'h0, 0));
            case (k % 4)
              0:       offset = 0;
              1:       offset = 1;
              2:       offset = -1;
              default: offset = $signed($urandom_range(40)) - 20;
            endcase
            references[p * 256 + slots[k]] = {1'(k % 8 != 7), 5'h0,
                                              10'(canceller_formulas::clamp(level + margin + offset, -512, 511))};
            host_write(table_address(p, slots[k], 1'b0), {16'h0, references[p * 256 + slots[k]]});
          end
      end

      cycle = cycle_now() + 4;
      for (int k = 0; k < 32; k++)
        for (int p = 0; p < 4; p++)
          schedule(p, cycle + 8 * k, symbol(slots[k], round_samples[k][p], round_psk8[k][p]));
      wait_cycle(cycle + 8 * 32 + 30);
    end

    // Results
    check_formulas(slots, references, margin, "rounds");
    for (int tap = 0; tap < 4; tap++)
      $display("INFO w%0d%0d clamps: re +%0d -%0d, im +%0d -%0d", tap / 2 + 1, tap % 2 + 1,
               formulas.clamps[tap][0][0], formulas.clamps[tap][0][1],
               formulas.clamps[tap][1][0], formulas.clamps[tap][1][1]);
    read_counters("counters at the end");
  endtask

  // ===========================================================================
  // Report engine over its ranges
  // ===========================================================================

  // Taps are steered by phases of QPSK-like samples (both parts of a sample
  // at +m or -m). A phase feeds the co-polar port alone, the cross-polar port
  // alone, both ports with the same sample, both with opposite samples, or
  // both with independent samples. Converging columns give near-singular
  // matrices, opposite samples pull a diagonal tap towards zero, and small
  // independent samples run the taps to the rails. The last phase runs at
  // step 4, which cuts the jitter so that a determinant can settle near zero.
  localparam int ENGINE_CARRIERS = 160;
  localparam int ENGINE_TRIALS   = 1500;
  localparam int PHASES          = 4;
  localparam int FINE_STEP       = 4;

  int          recipe_kind      [ENGINE_CARRIERS][PHASES];
  int          recipe_magnitude [ENGINE_CARRIERS][PHASES];
  int          recipe_visits    [ENGINE_CARRIERS][PHASES];
  int unsigned recipe_seed      [ENGINE_CARRIERS];
  bit          shift_seen       [16];
  bit          exponent_seen    [5][24];

  function automatic logic [31:0] phase_samples(input int kind, input int magnitude,
                                                inout int unsigned state);
    logic [7:0] part [4];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    for (int i = 0; i < 4; i++) part[i] = state[i] ? 8'(-magnitude) : 8'(magnitude);
    case (kind)
      0:       return {part[0], part[1], 16'h0};
      1:       return {16'h0, part[0], part[1]};
      2:       return {part[0], part[1], part[0], part[1]};
      3:       return {8'(-part[0]), 8'(-part[1]), part[0], part[1]};
      default: return {part[0], part[1], part[2], part[3]};
    endcase
  endfunction

  function automatic void draw_recipe(input int index);
    int magnitudes [10] = '{2, 4, 8, 16, 24, 32, 48, 64, 96, 127};
    int phases;
    phases = 1 + $urandom_range(PHASES - 2);
    recipe_seed[index] = $urandom | 32'h1;
    for (int k = 0; k < PHASES; k++) begin
      recipe_kind[index][k]      = $urandom_range(4);
      recipe_magnitude[index][k] = magnitudes[$urandom_range(9)];
      recipe_visits[index][k]    = k < phases ? $urandom_range(400) : 0;
    end
    recipe_visits[index][PHASES - 1] = $urandom_range(1) != 0 ? $urandom_range(200) : 0;

    // Rails need many visits with small independent samples
    if ($urandom_range(7) == 0) begin
      recipe_kind[index][0]      = 4;
      recipe_magnitude[index][0] = 4 + 2 * $urandom_range(2);
      recipe_visits[index][0]    = 600 + $urandom_range(600);
    end

    // Near-singular with a small w22: one column grown on the co-polar port,
    // then large independent samples leave one tap of each row near zero
    if ($urandom_range(2) == 0) begin
      recipe_kind[index]      = '{0, 4, 4, 4};
      recipe_magnitude[index] = '{magnitudes[3 + $urandom_range(4)], 0, 0, 0};
      recipe_magnitude[index][1] = magnitudes[7 + $urandom_range(2)];
      recipe_magnitude[index][3] = recipe_magnitude[index][1];
      recipe_visits[index]    = '{150 + $urandom_range(250), 100 + $urandom_range(300), 0,
                                  $urandom_range(300)};
    end
  endfunction

  // Runs a recipe in the formulas alone and returns whether it shows a new
  // shift or a new exponent in the result word
  function automatic bit recipe_is_new(input int index, input bit record);
    int          taps_re [4] = '{16384, 0, 0, 16384};
    int          taps_im [4] = '{0, 0, 0, 0};
    int unsigned state;
    logic [31:0] samples, unused;
    bit          found;
    state = recipe_seed[index];
    for (int k = 0; k < PHASES; k++)
      for (int visit = 0; visit < recipe_visits[index][k]; visit++) begin
        samples = phase_samples(recipe_kind[index][k], recipe_magnitude[index][k], state);
        formulas.update(taps_re, taps_im, samples, state[4], k == PHASES - 1 ? FINE_STEP : 0,
                        1'b1, 1'b0);
      end
    unused = formulas.report(taps_re, taps_im, 16'h0, 0);
    found  = formulas.level_shown && !shift_seen[formulas.shift];
    for (int k = 0; k < 5; k++)
      if (formulas.shown[k] && formulas.exponent[k] >= 0 && !exponent_seen[k][formulas.exponent[k]])
        found = 1'b1;
    if (record) begin
      if (formulas.level_shown) shift_seen[formulas.shift] = 1'b1;
      for (int k = 0; k < 5; k++)
        if (formulas.shown[k] && formulas.exponent[k] >= 0) exponent_seen[k][formulas.exponent[k]] = 1'b1;
    end
    return found;
  endfunction

  // Samples that put a row output where 128 |y.im| - 53 |y.re| equals margin
  // (-1, 0 or 1), or the same with the parts swapped for the other boundary.
  // One port's sample is drawn near the target over the larger tap, and the
  // other follows by exact complex division by the smaller tap. Returns 0 if
  // none is found.
  function automatic logic [31:0] boundary_samples(input int carrier, input int row,
                                                   input bit imag_axis, input int margin);
    int base_along  [3] = '{29, 128, 99};
    int base_across [3] = '{12, 53, 41};
    int small_re, small_im, other_re, other_im, norm, reach;
    int free_re, free_im, solved_re, solved_im, along, across, target_re, target_im;
    int residual_re, residual_im, top_re, top_im;
    bit small_is_co;
    small_re = formulas.tap_re[carrier][2 * row] >>> 4;
    small_im = formulas.tap_im[carrier][2 * row] >>> 4;
    other_re = formulas.tap_re[carrier][2 * row + 1] >>> 4;
    other_im = formulas.tap_im[carrier][2 * row + 1] >>> 4;
    small_is_co = 1'b1;
    if (small_re * small_re + small_im * small_im > other_re * other_re + other_im * other_im) begin
      small_is_co = 1'b0;
      {small_re, small_im, other_re, other_im} = {other_re, other_im, small_re, small_im};
    end
    norm  = small_re * small_re + small_im * small_im;
    reach = 1 + (other_re < 0 ? -other_re : other_re) + (other_im < 0 ? -other_im : other_im);
    for (int attempt = 0; attempt < 4000; attempt++) begin
      int k;
      k = $urandom_range(reach);
      if (margin == 0 && k == 0) k = 1;
      along  = (margin == 0 ? 0 : base_along[margin + 1]) + 128 * k;
      across = (margin == 0 ? 0 : base_across[margin + 1]) + 53 * k;
      target_re = imag_axis ? across : along;
      target_im = imag_axis ? along : across;
      if ($urandom_range(1) != 0) target_re = -target_re;
      if ($urandom_range(1) != 0) target_im = -target_im;
      // The free sample brings the other tap's part close to the target
      free_re = $signed($urandom_range(6)) - 3;
      free_im = $signed($urandom_range(6)) - 3;
      if (other_re != 0 || other_im != 0) begin
        int other_norm;
        other_norm = other_re * other_re + other_im * other_im;
        free_re += (target_re * other_re + target_im * other_im) / other_norm;
        free_im += (target_im * other_re - target_re * other_im) / other_norm;
      end
      if (free_re < -128 || free_re > 127 || free_im < -128 || free_im > 127) continue;
      residual_re = target_re - (other_re * free_re - other_im * free_im);
      residual_im = target_im - (other_re * free_im + other_im * free_re);
      if (norm == 0) continue;
      top_re = residual_re * small_re + residual_im * small_im;
      top_im = residual_im * small_re - residual_re * small_im;
      if (top_re % norm != 0 || top_im % norm != 0) continue;
      solved_re = top_re / norm;
      solved_im = top_im / norm;
      if (solved_re < -128 || solved_re > 127 || solved_im < -128 || solved_im > 127) continue;
      return small_is_co ? {8'(solved_re), 8'(solved_im), 8'(free_re), 8'(free_im)}
                         : {8'(free_re), 8'(free_im), 8'(solved_re), 8'(solved_im)};
    end
    return '0;
  endfunction

  task automatic test_engine();
    int          kept, trials, base, first_cycle, report_cycle, last_frame, mismatches, boundaries;
    int          channel_frame [4][9];
    int unsigned recipe_state  [ENGINE_CARRIERS];
    logic [31:0] samples, expected, data;
    string       line;
    int          steered_runs [6][8] = '{'{0, 0, 127, 31, 1, 127, 127, 26},
                                         '{0, 0, 32, 7, 1, 127, 0, 53},
                                         '{0, 0, 127, 32, 1, 127, 0, 60},
                                         '{1, 100, -37, 19, 1, 64, -64, 16},
                                         '{1, 127, 0, 19, 1, -90, 120, 19},
                                         '{1, 127, 127, 23, 1, 0, 16, 19}};

    formulas.clear();
    foreach (shift_seen[i]) shift_seen[i] = 1'b0;
    foreach (exponent_seen[i, j]) exponent_seen[i][j] = 1'b0;
    start_run();
    wait_cycle(SWEEP_END + 2);
    host_write(ADDR_CONTROL, 32'h0000_0100);

    // Recipes that widen the ranges, then random ones
    kept = 0;
    for (trials = 0; trials < ENGINE_TRIALS && kept < ENGINE_CARRIERS; trials++) begin
      draw_recipe(kept);
      if (recipe_is_new(kept, 1'b0)) begin
        void'(recipe_is_new(kept, 1'b1));
        kept++;
      end
    end
    $display("INFO %0d of %0d trial recipes widen the engine ranges", kept, trials);
    for (int index = kept; index < ENGINE_CARRIERS; index++) begin
      draw_recipe(index);
      void'(recipe_is_new(index, 1'b1));
    end

    // Visits at full rate, each carrier back every 9 cycles on one of nine
    // channels, at step 0 and then at the fine step
    for (int stage = 0; stage < 2; stage++) begin
      logic [31:0] control;
      control = stage == 0 ? 32'h0000_0100 : 32'h0000_0100 | 32'(FINE_STEP);
      if (stage == 1) begin
        wait_cycle(base + 9 * last_frame + 20);
        host_write(ADDR_CONTROL, control);
      end
      foreach (channel_frame[p, j]) channel_frame[p][j] = 0;
      base       = cycle_now() + 10;
      last_frame = 0;
      if (stage == 0) first_cycle = base;
      for (int index = 0; index < ENGINE_CARRIERS; index++) begin
        int stream, slot, channel, frame;
        stream  = index % 4;
        slot    = 2 * (index / 4) + 1;
        channel = 0;
        for (int j = 1; j < 9; j++)
          if (channel_frame[stream][j] < channel_frame[stream][channel]) channel = j;
        frame = channel_frame[stream][channel];
        if (stage == 0) recipe_state[index] = recipe_seed[index];
        for (int k = stage == 0 ? 0 : PHASES - 1; k < (stage == 0 ? PHASES - 1 : PHASES); k++)
          for (int visit = 0; visit < recipe_visits[index][k]; visit++) begin
            samples = phase_samples(recipe_kind[index][k], recipe_magnitude[index][k],
                                    recipe_state[index]);
            model_send(stream, slot, base + 9 * frame + channel, samples, recipe_state[index][4],
                       control);
            frame++;
          end
        channel_frame[stream][channel] = frame;
        if (frame > last_frame) last_frame = frame;
      end
    end

    // Last visit on an 8PSK sector boundary of one row at step 0, spaced so
    // that every export is taken. Zero samples stand in where none is found.
    wait_cycle(base + 9 * last_frame + 20);
    host_write(ADDR_CONTROL, 32'h0000_0100);
    report_cycle = cycle_now() + 10;
    boundaries   = 0;
    for (int index = 0; index < ENGINE_CARRIERS; index++) begin
      int carrier;
      carrier = (index % 4) * 256 + 2 * (index / 4) + 1;
      samples = boundary_samples(carrier, index % 2, (index / 2) % 2, (index / 4) % 3 - 1);
      if (samples == '0)
        samples = boundary_samples(carrier, 1 - index % 2, (index / 2) % 2, (index / 4) % 3 - 1);
      if (samples != '0) boundaries++;
      model_send(index % 4, 2 * (index / 4) + 1, report_cycle + 8 * (index / 4), samples,
                 1'b1, 32'h0000_0100);
    end
    $display("INFO engine: %0d of %0d last visits sit on a sector boundary", boundaries,
             ENGINE_CARRIERS);
    wait_cycle(report_cycle + 8 * (ENGINE_CARRIERS / 4) + 40);

    // Results
    mismatches = 0;
    for (int index = 0; index < ENGINE_CARRIERS; index++) begin
      int carrier;
      carrier  = (index % 4) * 256 + 2 * (index / 4) + 1;
      expected = model_result(carrier, 16'h0, 0);
      host_read(table_address(index % 4, 2 * (index / 4) + 1, 1'b1), data);
      if (data != expected) begin
        mismatches++;
        error($sformatf("engine: carrier %0d reads 0x%08h, formulas give 0x%08h (taps %0d %0d, %0d %0d, %0d %0d, %0d %0d, shift %0d)",
                        carrier, data, expected,
                        formulas.tap_re[carrier][0], formulas.tap_im[carrier][0],
                        formulas.tap_re[carrier][1], formulas.tap_im[carrier][1],
                        formulas.tap_re[carrier][2], formulas.tap_im[carrier][2],
                        formulas.tap_re[carrier][3], formulas.tap_im[carrier][3], formulas.shift));
      end
    end
    $display("INFO engine: %0d of %0d results differ from the formulas, %0d stream cycles",
             mismatches, ENGINE_CARRIERS, report_cycle - first_cycle);

    // Ranges shown in the result words
    line = "";
    for (int n = 0; n < 16; n++) if (shift_seen[n]) line = {line, $sformatf(" %0d", n)};
    $display("INFO engine shifts shown:%s", line);
    for (int k = 0; k < 5; k++) begin
      line = "";
      for (int n = 0; n < 24; n++) if (exponent_seen[k][n]) line = {line, $sformatf(" %0d", n)};
      $display("INFO engine %s exponents shown:%s", k == 4 ? "PD" : $sformatf("P%0d%0d", k / 2 + 1, k % 2 + 1), line);
    end

    // The recipes must have reached every shift up to 11 and every exponent
    // of the cross-tap powers up to 21. +fault=ranges forgets shift 11, to
    // see this check fail.
    if (fault_name == "ranges") shift_seen[11] = 1'b0;
    for (int n = 0; n < 12; n++)
      if (!shift_seen[n]) error($sformatf("engine: no result shows a determinant shift of %0d", n));
    for (int n = 0; n < 22; n++)
      if (!exponent_seen[1][n] || !exponent_seen[2][n])
        error($sformatf("engine: no result shows a cross-tap power with exponent %0d", n));

    // Six carriers steered at step 0 by two runs of samples, each run on one
    // port (port, I, Q and count). The runs were found with the model so that
    // D.im off by 2 or 4 (first three) or P22 off by 128 (last three) changes
    // the result word. One visit more or less loses that, so the formulas
    // must show it for each carrier. +fault=steered drops the last visit of
    // run 0, to see this check fail.
    if (fault_name == "steered") steered_runs[0][7]--;
    for (int batch = 0; batch < 2; batch++) begin
      base = cycle_now() + 10;
      for (int r = 3 * batch; r < 3 * batch + 3; r++)
        for (int visit = 0; visit < steered_runs[r][3] + steered_runs[r][7]; visit++) begin
          int first;
          first   = visit < steered_runs[r][3] ? 0 : 4;
          samples = {8'(steered_runs[r][first + 1]), 8'(steered_runs[r][first + 2])};
          samples = steered_runs[r][first] == 0 ? {samples[15:0], 16'h0} : {16'h0, samples[15:0]};
          model_send(r % 3, 200 + batch, base + spaced(9) * visit, samples, 1'b0, 32'h0000_0100);
        end
      wait_cycle(base + spaced(9) * 100);
    end
    for (int r = 0; r < 6; r++) begin
      int carrier;
      carrier  = (r % 3) * 256 + 200 + r / 3;
      expected = model_result(carrier, 16'h0, 0);
      host_read(table_address(r % 3, 200 + r / 3, 1'b1), data);
      if (data != expected)
        error($sformatf("engine: carrier %0d after steered run %0d reads 0x%08h, formulas give 0x%08h",
                        carrier, r, data, expected));

      // Cover of the run
      for (int k = 0; k < (r < 3 ? 2 : 1); k++) begin
        int det_im_error, p22_error;
        det_im_error = r < 3 ? 2 << k : 0;
        p22_error    = r < 3 ? 0 : 128;
        if (formulas.report(formulas.tap_re[carrier], formulas.tap_im[carrier], 16'h0, 0,
                            det_im_error, p22_error) == expected)
          error($sformatf("engine: steered run %0d no longer shows %s off by %0d in the result word of carrier %0d",
                          r, r < 3 ? "D.im" : "P22", r < 3 ? det_im_error : p22_error, carrier));
      end
    end
    read_counters("counters at the end");
  endtask

  // ===========================================================================
  // Test mode
  // ===========================================================================

  // With test_mode high the reset pins reach the logic directly, so a pulse
  // that falls between two edges resets the sample domain with no edge
  task automatic pulse_smp_between_edges();
    @(posedge clk_smp);
    #(period_ns * 0.25);
    rst_smp_n = 1'b0;
    #(period_ns * 0.1);
    rst_smp_n     = 1'b1;
    release_mark  = smp_cycles;
    accepted_mark = accepted;
  endtask

  task automatic test_test_mode();
    logic [11:0] reference_x, reference_y, reference_z;
    logic [31:0] data, value_x, value_y, ack_data;
    bit          aborted;
    int          read_before, read_cut;

    reference_x = table_address(1, 60, 1'b0);
    reference_y = table_address(1, 61, 1'b0);
    reference_z = table_address(3, 9, 1'b0);

    test_mode = 1'b1;
    start_run();

    // Symbols on E1, E2 and E3 are all accepted
    schedule(0, 0, symbol(7, 32'h0, 1'b0));
    schedule(1, 1, symbol(7, 32'h0, 1'b0));
    schedule(2, 2, symbol(7, 32'h0, 1'b0));
    schedule(3, 2, symbol(7, 32'h0, 1'b1));
    wait_cycle(SWEEP_END + 2);
    read_counters("counters after symbols on E1 to E3");
    for (int p = 0; p < 4; p++)
      if (arrived[p] != 1 || taken[p] != 0 || dropped[p] != 1)
        error($sformatf("partition %0d after symbols on E1 to E3 in test mode: %0d arrived, %0d taken, %0d dropped",
                        p, arrived[p], taken[p], dropped[p]));

    // Registers, table and a carrier's taps before a pulse between two edges
    host_write(ADDR_CONTROL, 32'h0000_0100);
    host_write(ADDR_LOSS_MARGIN, 32'h0000_0077);
    host_write(ADDR_ALARM_STATUS, 32'h2);
    host_write(reference_x, reference(1'b1, 5));
    send_and_settle(1, 60, 32'h7F81_7F81);
    host_read(table_address(1, 60, 1'b1), data);
    if (data == identity_result(1'b0) || data == identity_result(1'b1))
      error($sformatf("carrier 316 still reads the identity result 0x%08h after a step 0 update", data));

    pulse_smp_between_edges();
    wait_cycle(SWEEP_END + 2);
    check_read(ADDR_CONTROL,      CONTROL_RESET, '1, "CONTROL after a pulse between edges");
    check_read(ADDR_LOSS_MARGIN,  MARGIN_RESET,  '1, "LOSS_MARGIN after a pulse between edges");
    check_read(ADDR_ALARM_STATUS, 32'h2,         '1, "ALARM_STATUS after a pulse between edges");
    check_read(reference_x,       32'h0,         '1, "reference after a pulse between edges");
    read_counters("counters after a pulse between edges");

    // The first-visit vectors cleared too, although the SRAM keeps the taps
    host_write(ADDR_CONTROL, 32'h0000_0008);
    send_and_settle(1, 60, 32'h7F81_7F81);
    check_read(table_address(1, 60, 1'b1), identity_result(1'b0), '1,
               "first visit after a pulse between edges");

    // Table reads cut by a pulse after each clk_smp edge from the host edge
    // that accepts them, then dropped by a host reset. The read data register
    // loads only on register accesses and table reads, so the table write
    // that follows acknowledges with the ID or the cut word. The word read
    // before the cut read means that its capture flag outlived the pulse.
    read_before = 0;
    read_cut    = 0;
    for (int offset = 0; offset < 8; offset++) begin
      value_x = 32'h0000_C3A0 | 32'(offset);
      value_y = 32'h0000_9A50 | 32'(offset);
      host_write(reference_x, value_x);
      host_write(reference_y, value_y);
      check_read(reference_y, value_y, '1, "reference read before a cut read");
      check_read(ADDR_ID, ID_VALUE, '1, "ID before a cut read");
      fork
        host_access(1'b0, reference_x, '0, data, aborted);
        begin
          @(posedge host_req);
          @(posedge clk_host);
          repeat (offset) @(posedge clk_smp);
          pulse_smp_between_edges();
          #1.3;
          rst_host_n = 1'b0;
          repeat (2) @(posedge clk_host);
          #3.3;
          rst_host_n = 1'b1;
        end
      join
      if (!aborted && data != value_x)
        error($sformatf("read of 0x%03h completed before a pulse returned 0x%08h", reference_x, data));
      wait_cycle(SWEEP_END + 2);
      host_access(1'b1, reference_z, 32'h0000_8001, ack_data, aborted);
      if (aborted) error("table write after a cut read was cut by a host reset");
      if (ack_data == ID_VALUE) read_before++;
      else if (ack_data == value_x) read_cut++;
      else error($sformatf("table write after a read cut at edge %0d acknowledged with 0x%08h, not the ID or 0x%08h",
                           offset, ack_data, value_x));
    end
    $display("INFO reads cut by a pulse: %0d left the ID, %0d the cut word", read_before, read_cut);
    if (read_before == 0 || read_cut == 0)
      error("the pulses did not fall on both sides of the read data load");
    read_counters("counters at the end");
  endtask

  // ===========================================================================
  // Requests that meet
  // ===========================================================================

  bit meet_running = 1'b0;

  task automatic test_meet();
    logic [11:0] reference_x, result_x, reference_y, result_y;
    logic [31:0] data, written, previous;
    bit          flag, previous_flag;
    int          flagged, cycle;
    logic [31:0] seen [$];
    int          levels [$];
    int          threshold;

    reference_x = table_address(1, 77, 1'b0);
    result_x    = table_address(1, 77, 1'b1);
    reference_y = table_address(2, 150, 1'b0);
    result_y    = table_address(2, 150, 1'b1);

    start_run();
    wait_cycle(SWEEP_END + 2);
    host_write(ADDR_CONTROL, 32'h0000_0008);

    // Carrier 333 taken every few cycles while its reference changes
    meet_running = 1'b1;
    fork
      while (meet_running) begin
        send_symbol(1, 77, $urandom, 1'($urandom), cycle);
        wait_smp(4);
      end
    join_none
    wait_smp(40);
    previous      = '0;
    previous_flag = 1'b0;
    for (int i = 0; i < 24; i++) begin
      flag    = (i / 3) % 2 == 1;
      written = reference(1'b1, flag ? 49 + i : 48 - i);
      host_write(reference_x, written);
      check_read(reference_x, written, '1, "reference written under engine reads");
      host_read(result_x, data);
      if (data != identity_result(1'b0) && data != identity_result(1'b1))
        error($sformatf("result of carrier 333 is 0x%08h", data));
      else if (i > 0 && flag == previous_flag && data[30] != flag)
        error($sformatf("result of carrier 333 has loss %0b after references 0x%04h and 0x%04h",
                        data[30], previous[15:0], written[15:0]));
      previous      = written;
      previous_flag = flag;
    end
    meet_running = 1'b0;
    wait_smp(60);
    check_read(reference_x, written, '1, "reference after the engine stops");
    check_read(result_x, identity_result(previous_flag), '1, "last result of carrier 333");

    // Result of an adapting carrier read while it is rewritten
    host_write(ADDR_CONTROL, 32'h0000_0100);
    host_write(ADDR_LOSS_MARGIN, 32'h0);
    host_write(reference_y, reference(1'b1, 0));
    meet_running = 1'b1;
    fork
      while (meet_running) begin
        send_symbol(2, 150, $urandom, 1'($urandom), cycle);
        wait_smp(2);
      end
    join_none
    wait_smp(100);

    // Reference at a level seen, so that reads fall on both sides of it
    levels.delete();
    for (int i = 0; i < 9; i++) begin
      host_read(result_y, data);
      levels.push_back(result_level(data));
    end
    levels.sort();
    threshold = levels[4] + 1;
    host_write(reference_y, reference(1'b1, threshold));
    wait_smp(60);
    flagged = 0;
    for (int i = 0; i < 48; i++) begin
      host_read(result_y, data);
      if (!data[31])
        error($sformatf("result of carrier 662 read 0x%08h without the valid bit", data));
      if (data[30] != (result_level(data) < threshold))
        error($sformatf("result of carrier 662 read 0x%08h, loss against level %0d and reference %0d",
                        data, result_level(data), threshold));
      if (data[30]) flagged++;
      if (!(data inside {seen})) seen.push_back(data);
    end
    meet_running = 1'b0;
    wait_smp(60);
    check_read(reference_y, reference(1'b1, threshold), '1, "reference of the adapting carrier");
    $display("INFO carrier 662 gave %0d distinct results in 48 reads, %0d flagged, levels %0d to %0d",
             seen.size(), flagged, levels[0], levels[8]);
    read_counters("counters at the end");
  endtask

  // ===========================================================================
  // Adaptation hold
  // ===========================================================================

  localparam logic [31:0] HOLD_BITS     = 32'h0000_1E00;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h807;

  task automatic test_hold_registers();
    logic [31:0] value;

    start_run();
    wait_cycle(SWEEP_END + 2);

    // Reset value
    check_read(ADDR_CONTROL, 32'h0, HOLD_BITS, "hold bits after reset");
    check_read(ADDR_CONTROL, CONTROL_RESET, '1, "CONTROL reset with the hold bits");

    // Each hold bit alone, with bit 8 set and clear
    for (int p = 0; p < 4; p++)
      for (int enable = 0; enable < 2; enable++) begin
        value = (32'h200 << p) | (32'(enable) << 8) | 32'(4 * p + enable + 1);
        host_write(ADDR_CONTROL, value);
        check_read(ADDR_CONTROL, value, '1,
                   $sformatf("hold bit %0d alone with bit 8 at %0d", 9 + p, enable));
      end

    // Bit 8 reads as written, not as partition 1's gated enable
    host_write(ADDR_CONTROL, 32'h0000_0505);
    check_read(ADDR_CONTROL, 32'h0000_0100, 32'h0000_0100, "bit 8 with bit 10 set");
    check_read(ADDR_CONTROL, 32'h0000_0505, '1, "CONTROL with bits 10 and 8 set");
    host_write(ADDR_CONTROL, 32'h0000_0405);
    check_read(ADDR_CONTROL, 32'h0000_0405, '1, "CONTROL with bit 10 set and bit 8 clear");

    // Bits outside the fields
    host_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    check_read(ADDR_CONTROL, 32'h0000_1F0F, '1, "CONTROL after writing ones");
    host_write(ADDR_CONTROL, 32'hFFFF_E0F0);
    check_read(ADDR_CONTROL, 32'h0, '1, "CONTROL after writing ones outside its fields");

    // Writes to other registers leave the hold bits alone
    host_write(ADDR_CONTROL, 32'h0000_1503);
    host_write(ADDR_LOSS_MARGIN, 32'h0000_1E5A);
    host_write(ADDR_ALARM_MASK, 32'h0000_1E00);
    host_write(ADDR_UNMAPPED, 32'hFFFF_FFFF);
    check_read(ADDR_UNMAPPED, 32'h0, '1, "0x807 after a write");
    check_read(ADDR_CONTROL, 32'h0000_1503, '1, "CONTROL after writes to other registers");
    check_read(ADDR_LOSS_MARGIN, 32'h0000_005A, '1, "LOSS_MARGIN written with bits 12:9");
    check_read(ADDR_ALARM_MASK, 32'h0, '1, "ALARM_MASK written with bits 12:9");

    // A host reset keeps them and a sample reset clears them
    pulse_host_reset(3);
    check_read(ADDR_CONTROL, 32'h0000_1503, '1, "CONTROL after a host reset");
    host_write(ADDR_CONTROL, 32'h0000_1E0F);
    pulse_smp_reset(3);
    wait_cycle(SWEEP_END + 2);
    check_read(ADDR_CONTROL, CONTROL_RESET, '1, "CONTROL after a sample reset");
  endtask

  // A timed case adds events.hex to the files of run_case. Each line holds a
  // start cycle, the latest acknowledge cycle, a write flag, an address and
  // the data to write or to read.
  logic [215:0] hold_stream_lines [0:16383];
  logic [95:0]  event_lines       [0:1023];

  task automatic run_timed_case(input string name);
    string       folder;
    int          stream_count, setup_count, event_count, expect_count;
    int          first_cycle, last_cycle;
    int          mismatches, least_margin;
    logic [31:0] data;

    folder = {"tests/cases/top_", name, "/"};

    // Load the case
    foreach (hold_stream_lines[i]) hold_stream_lines[i] = '1;
    foreach (setup_lines[i])       setup_lines[i]       = '1;
    foreach (event_lines[i])       event_lines[i]       = '1;
    foreach (expect_lines[i])      expect_lines[i]      = '1;
    $readmemh({folder, "streams.hex"}, hold_stream_lines);
    $readmemh({folder, "setup.hex"},   setup_lines);
    $readmemh({folder, lanes == 2 ? "events_two_lanes.hex" : "events.hex"}, event_lines);
    $readmemh({folder, lanes == 2 ? "expect_two_lanes.hex" : "expect.hex"}, expect_lines);

    stream_count = 0;
    while (stream_count < 16384 && hold_stream_lines[stream_count][215:192] != 24'hFFFFFF)
      stream_count++;
    setup_count = 0;
    while (setup_count < 1024 && setup_lines[setup_count][43:32] != 12'hFFF)
      setup_count++;
    event_count = 0;
    while (event_count < 1024 && event_lines[event_count][43:32] != 12'hFFF)
      event_count++;
    expect_count = 0;
    while (expect_count < 4096 && expect_lines[expect_count][43:32] != 12'hFFF)
      expect_count++;
    if (stream_count == 0 || event_count == 0 || expect_count == 0)
      fatal($sformatf("case %s is missing or empty (%0d stream lines, %0d events, %0d reads)",
                      name, stream_count, event_count, expect_count));
    $display("INFO case top_%s: %0d stream lines, %0d setup writes, %0d timed accesses, %0d reads",
             name, stream_count, setup_count, event_count, expect_count);

    first_cycle = int'(hold_stream_lines[0][215:192]);
    last_cycle  = int'(hold_stream_lines[stream_count - 1][215:192]);
    for (int i = 1; i < stream_count; i++)
      if (hold_stream_lines[i][215:192] <= hold_stream_lines[i - 1][215:192])
        fatal($sformatf("case %s: stream line %0d is out of order", name, i));
    if (first_cycle < SWEEP_END + 40)
      fatal($sformatf("case %s starts its streams at cycle %0d, inside the sweep", name, first_cycle));

    // Reset and plan the streams
    start_run();
    for (int i = 0; i < stream_count; i++)
      for (int p = 0; p < 4; p++)
        schedule(p, int'(hold_stream_lines[i][215:192]), hold_stream_lines[i][48 * p +: 48]);

    // Setup writes after the sweep
    wait_cycle(SWEEP_END + 2);
    for (int i = 0; i < setup_count; i++)
      host_write(setup_lines[i][43:32], setup_lines[i][31:0]);
    if (cycle_now() >= first_cycle)
      error($sformatf("setup writes ended at cycle %0d, after the first stream cycle %0d",
                      cycle_now(), first_cycle));

    // Timed accesses while the streams run
    mismatches   = 0;
    least_margin = 1 << 30;
    for (int i = 0; i < event_count; i++) begin
      int          start, deadline;
      logic [11:0] address;
      logic [31:0] value;
      start    = int'(event_lines[i][95:72]);
      deadline = int'(event_lines[i][71:48]);
      address  = event_lines[i][43:32];
      value    = event_lines[i][31:0];
      wait_cycle(start);
      if (event_lines[i][44]) begin
        host_write(address, value);
      end else begin
        host_read(address, data);
        if (data != value) begin
          mismatches++;
          error($sformatf("case %s: 0x%03h reads 0x%08h at cycle %0d, model 0x%08h",
                          name, address, data, last_ack_cycle, value));
        end
      end
      if (last_ack_cycle > deadline)
        error($sformatf("case %s: access %0d to 0x%03h acknowledged at cycle %0d, after cycle %0d",
                        name, i, address, last_ack_cycle, deadline));
      if (deadline - last_ack_cycle < least_margin) least_margin = deadline - last_ack_cycle;
    end
    $display("INFO case top_%s: %0d of %0d timed accesses differ, least margin %0d cycles",
             name, mismatches, event_count, least_margin);

    // Final reads
    wait_cycle(last_cycle + 201);
    mismatches = 0;
    for (int i = 0; i < expect_count; i++) begin
      host_read(expect_lines[i][43:32], data);
      if (data != expect_lines[i][31:0]) begin
        mismatches++;
        error($sformatf("case %s: 0x%03h reads 0x%08h, model 0x%08h",
                        name, expect_lines[i][43:32], data, expect_lines[i][31:0]));
      end
    end
    $display("INFO case top_%s: %0d of %0d final reads differ", name, mismatches, expect_count);
    read_counters("counters after the case");
  endtask

  task automatic test_hold();
    test_hold_registers();
    run_timed_case("hold");
  endtask

  // ===========================================================================
  // Tracking at the reset settings
  // ===========================================================================

  // Nine carriers on every stream, each back every nine cycles, with QPSK at
  // +-64 on both polarizations and no leakage, then both polarizations 6 dB
  // down (+-32). CONTROL keeps its reset value throughout.
  localparam int TRACK_CHANNELS = 9;
  localparam int TRACK_VISITS   = 4000;
  localparam int FADE_LEVEL     = -96;

  int unsigned track_state      [4];
  logic [31:0] track_results    [4][TRACK_CHANNELS];
  int          track_references [4][TRACK_CHANNELS];

  function automatic int track_slot(input int channel);
    return 1 + 28 * channel;
  endfunction

  function automatic void plan_visits(input int first_cycle, input int magnitude);
    for (int visit = 0; visit < TRACK_VISITS; visit++)
      for (int channel = 0; channel < TRACK_CHANNELS; channel++)
        for (int p = 0; p < 4; p++)
          schedule(p, first_cycle + TRACK_CHANNELS * visit + channel,
                   symbol(track_slot(channel), phase_samples(4, magnitude, track_state[p]), 1'b0));
  endfunction

  task automatic read_track_results(input string what);
    int least_a, least_b, lowest, highest;
    least_a = 1023;
    least_b = 1023;
    lowest  = 511;
    highest = -512;
    for (int p = 0; p < 4; p++)
      for (int channel = 0; channel < TRACK_CHANNELS; channel++) begin
        logic [31:0] data;
        host_read(table_address(p, track_slot(channel), 1'b1), data);
        track_results[p][channel] = data;
        if (!data[31])
          error($sformatf("%s: carrier %0d reads 0x%08h without the valid bit", what,
                          p * 256 + track_slot(channel), data));
        if (int'(data[19:10]) < least_a) least_a = int'(data[19:10]);
        if (int'(data[9:0]) < least_b)   least_b = int'(data[9:0]);
        if (result_level(data) < lowest)  lowest  = result_level(data);
        if (result_level(data) > highest) highest = result_level(data);
      end
    $display("INFO %s: isolation A from %0.2f dB, B from %0.2f dB, level %0.2f to %0.2f dB", what,
             least_a / 16.0, least_b / 16.0, lowest / 16.0, highest / 16.0);
  endtask

  task automatic test_track();
    int          first_cycle, carrier;
    logic [31:0] data;
    bit          listed;

    start_run();
    wait_cycle(SWEEP_END + 2);

    // Symbols from fixed seeds, not $urandom, which gate-level runs reseed,
    // because the clean isolation clears its bound by about 3 dB only
    for (int p = 0; p < 4; p++) track_state[p] = 32'h2545_F491 ^ (32'(p + 1) << 7);

    // Clean channel, which must keep reading as the identity
    first_cycle = cycle_now() + 10;
    plan_visits(first_cycle, 64);
    wait_cycle(first_cycle + TRACK_CHANNELS * TRACK_VISITS + 40);
    read_track_results("clean channel");
    for (int p = 0; p < 4; p++)
      for (int channel = 0; channel < TRACK_CHANNELS; channel++) begin
        data    = track_results[p][channel];
        carrier = p * 256 + track_slot(channel);
        if (data[19:10] < 10'd800 || data[9:0] < 10'd800)
          error($sformatf("clean channel: carrier %0d reads isolation A %0.2f dB and B %0.2f dB, below 50 dB",
                          carrier, data[19:10] / 16.0, data[9:0] / 16.0));
        if (result_level(data) < -8 || result_level(data) > 8)
          error($sformatf("clean channel: carrier %0d reads level %0.2f dB, beyond 0.5 dB",
                          carrier, result_level(data) / 16.0));
        if (data[30])
          error($sformatf("clean channel: carrier %0d flagged with no reference", carrier));
      end

    // References from the reported levels, with the table-cleared bit clear
    // so that alarm shows the loss alone
    host_write(ADDR_ALARM_STATUS, 32'h2);
    for (int p = 0; p < 4; p++)
      for (int channel = 0; channel < TRACK_CHANNELS; channel++) begin
        track_references[p][channel] = result_level(track_results[p][channel]);
        host_write(table_address(p, track_slot(channel), 1'b0),
                   reference(1'b1, track_references[p][channel]));
      end
    check_read(ADDR_ALARM_STATUS, 32'h0, '1, "ALARM_STATUS before the fade");
    check_alarm(1'b0, "alarm before the fade");

    // Both polarizations 6 dB down. The level is held to 1 dB of -6 dB,
    // because the diagonal taps end at their rail (6.02 dB) and each
    // logarithm of the level formula errs by up to 0.26 dB.
    first_cycle = cycle_now() + 10;
    plan_visits(first_cycle, 32);
    wait_cycle(first_cycle + TRACK_CHANNELS * TRACK_VISITS + 40);
    read_track_results("6 dB fade");
    for (int p = 0; p < 4; p++)
      for (int channel = 0; channel < TRACK_CHANNELS; channel++) begin
        data    = track_results[p][channel];
        carrier = p * 256 + track_slot(channel);
        if (!data[30])
          error($sformatf("6 dB fade: carrier %0d not flagged, level %0.2f dB against reference %0.2f dB",
                          carrier, result_level(data) / 16.0, track_references[p][channel] / 16.0));
        if (result_level(data) < FADE_LEVEL - 16 || result_level(data) > FADE_LEVEL + 16)
          error($sformatf("6 dB fade: carrier %0d reads level %0.2f dB, not within 1 dB of -6 dB",
                          carrier, result_level(data) / 16.0));
      end
    check_read(ADDR_ALARM_STATUS, 32'h1, '1, "ALARM_STATUS after the fade");
    host_read(ADDR_FIRST_LOSS, data);
    listed = 1'b0;
    for (int p = 0; p < 4; p++)
      for (int channel = 0; channel < TRACK_CHANNELS; channel++)
        if (int'(data[9:0]) == p * 256 + track_slot(channel)) listed = 1'b1;
    if (!data[31] || data[30:10] != '0 || !listed)
      error($sformatf("FIRST_LOSS after the fade reads 0x%08h, not a faded carrier with the status", data));
    check_alarm(1'b1, "alarm after the fade");
    read_counters("counters after the fade");
  endtask

  // ===========================================================================
  // Writes raised before a sample reset
  // ===========================================================================

  bit alarm_watch      = 1'b0;
  int alarm_low_cycles = 0;

  always @(negedge clk_host)
    if (alarm_watch && !alarm) alarm_low_cycles++;

  // The bridge accepts the write at the first clk_host edge after the raise.
  // The request crosses in two clk_smp edges and is made at the third, so a
  // reset that falls up to 1.7 periods after the accept cuts it before it is
  // made. During the sweep stream early_stream (none if negative) presents
  // one carrier twice, three cycles apart.
  task automatic stale_write(input logic [11:0] address, input logic [31:0] data,
                             input int offset, input int early_stream);
    logic [31:0] unused;
    bit          aborted;
    fork
      host_access(1'b1, address, data, unused, aborted);
      begin
        @(posedge host_req);
        @(posedge clk_host);
        #(0.2 + period_ns * offset / 3.0);
        pulse_smp_reset(2);
        if (early_stream >= 0) begin
          schedule(early_stream, 20, symbol(40, 32'h40C0_C040, 1'b0));
          schedule(early_stream, 23, symbol(40, 32'hC040_4040, 1'b0));
        end
        wait_host(3);
        alarm_watch = 1'b1;
      end
    join
    if (aborted)
      error($sformatf("stale write of 0x%08h to 0x%03h cut by a host reset", data, address));
    if (last_ack_cycle < SWEEP_END)
      error($sformatf("stale write to 0x%03h acknowledged at cycle %0d, inside the sweep",
                      address, last_ack_cycle));
  endtask

  task automatic end_alarm_watch(input string what);
    if (alarm_low_cycles != 0)
      error($sformatf("%s: alarm was low for %0d clk_host cycles with the table-cleared bit set",
                      what, alarm_low_cycles));
    alarm_watch      = 1'b0;
    alarm_low_cycles = 0;
  endtask

  real smp_rise_ns = 0.0;

  always @(posedge clk_smp) smp_rise_ns = $realtime;

  // The host drops host_req as soon as it sees host_ack, and raises the next
  // write right after the edge at which host_ack falls (interface, section
  // 3). The bridge accepts that write only once the returned acknowledge of
  // the write before is low, two or three clk_host cycles later, so a reset
  // that falls just after the raise comes before the request level rises.
  // The write before starts at a clk_host edge that follows a clk_smp edge
  // by start_phase, which moves the reset through the clk_smp cycle.
  task automatic stale_write_at_fall(input logic [11:0] first_address,
                                     input logic [31:0] first_data,
                                     input logic [11:0] address, input logic [31:0] data,
                                     input real start_phase, input int early_stream);
    int waited;

    // Clock phase. Successive clk_host edges step through the clk_smp cycle
    // in tenths of a period, so a window of an eighth is met within ten edges.
    waited = 0;
    do begin
      @(posedge clk_host);
      waited++;
      if (waited > 50)
        fatal($sformatf("no clk_host edge %0.2f ns after a clk_smp edge", start_phase));
    end while ($realtime - smp_rise_ns < start_phase ||
               $realtime - smp_rise_ns >= start_phase + period_ns / 8.0);

    // Write before
    #1;
    host_we    = 1'b1;
    host_addr  = first_address;
    host_wdata = first_data;
    host_req   = 1'b1;
    waited     = 0;
    forever begin
      @(negedge clk_host);
      if (host_ack) break;
      waited++;
      if (waited > host_timeout)
        fatal($sformatf("no host_ack for a write to 0x%03h", first_address));
    end
    #1;
    host_req = 1'b0;

    // Raise at the edge where host_ack falls
    waited = 0;
    forever begin
      @(posedge clk_host);
      #1;
      if (!host_ack) break;
      waited++;
      if (waited > host_timeout)
        fatal($sformatf("host_ack stuck high after a write to 0x%03h", first_address));
    end
    host_addr  = address;
    host_wdata = data;
    host_req   = 1'b1;

    // Sample reset before the accept
    #0.2;
    pulse_smp_reset(2);
    if (early_stream >= 0) begin
      schedule(early_stream, 20, symbol(40, 32'h40C0_C040, 1'b0));
      schedule(early_stream, 23, symbol(40, 32'hC040_4040, 1'b0));
    end
    wait_host(3);
    alarm_watch = 1'b1;

    // Request phase
    waited = 0;
    forever begin
      @(negedge clk_host);
      if (host_ack) break;
      waited++;
      if (waited > host_timeout)
        fatal($sformatf("no host_ack for a write to 0x%03h raised as host_ack fell", address));
    end
    last_ack_cycle = cycle_now();

    // Release phase
    @(posedge clk_host);
    #1;
    host_req = 1'b0;
    waited   = 0;
    forever begin
      @(negedge clk_host);
      if (!host_ack) break;
      waited++;
      if (waited > host_timeout)
        fatal($sformatf("host_ack stuck high after a write to 0x%03h", address));
    end

    if (last_ack_cycle < SWEEP_END)
      error($sformatf("write to 0x%03h raised as host_ack fell acknowledged in the sweep, cycle %0d",
                      address, last_ack_cycle));
  endtask

  real host_rise_ns = 0.0;

  always @(posedge clk_host) host_rise_ns = $realtime;

  // Last clk_host rising edge at or before time_ns
  function automatic real host_edge_before(input real time_ns);
    return host_rise_ns + HOST_PERIOD_NS * $floor((time_ns - host_rise_ns) / HOST_PERIOD_NS);
  endfunction

  // Called at a clk_smp falling edge, pulse_smp_reset(2) releases the reset
  // 3.1 periods later. The falling edge is chosen so that the release comes
  // phase_ns to phase_ns + 1 after a clk_host rising edge.
  task automatic pulse_smp_reset_at(input real phase_ns, output real release_ns);
    int waited;
    waited = 0;
    do begin
      @(negedge clk_smp);
      release_ns = $realtime + 3.1 * period_ns;
      waited++;
      if (waited > 60)
        fatal($sformatf("no release %0.1f ns after a clk_host edge", phase_ns));
    end while (release_ns - host_edge_before(release_ns) < phase_ns ||
               release_ns - host_edge_before(release_ns) >= phase_ns + 1.0);
    pulse_smp_reset(2);
    release_ns = $realtime;
  endtask

  // host_write raises host_req 1 ns after the first clk_host edge that follows
  // the call, so the call is made at the edge before edge_ns
  task automatic status_write_at(input real edge_ns, input string what);
    do @(posedge clk_host);
    while ($realtime < edge_ns - 1.5 * HOST_PERIOD_NS);
    host_write(ADDR_ALARM_STATUS, 32'h2);
    if (last_raise_ns < edge_ns + 0.5 || last_raise_ns > edge_ns + 1.5)
      fatal($sformatf("%s: host_req rose at %0.3f ns, not 1 ns after the edge at %0.3f ns",
                      what, last_raise_ns, edge_ns));
    if (last_ack_cycle < SWEEP_END)
      error($sformatf("%s: acknowledged at cycle %0d, inside the sweep", what, last_ack_cycle));
  endtask

  task automatic test_w1c();
    logic [11:0] reference_address;

    start_run();
    wait_cycle(SWEEP_END + 2);

    // Table-cleared bit, six offsets of the reset from the bridge's accept
    for (int trial = 0; trial < 6; trial++) begin
      for (int p = 0; p < 4; p++)
        host_write(table_address(p, 17 + 40 * trial + p, 1'b0), reference(1'b1, 3 * trial - p));
      check_read(ADDR_ALARM_STATUS, 32'h2, '1, "ALARM_STATUS before a stale write");
      stale_write(ADDR_ALARM_STATUS, 32'h2, trial, -1);
      check_read(ADDR_ALARM_STATUS, 32'h2, '1,
                 $sformatf("ALARM_STATUS after a stale write of 1, offset %0d", trial));
      check_alarm(1'b1, $sformatf("alarm after a stale write of 1, offset %0d", trial));
      for (int p = 0; p < 4; p++)
        check_read(table_address(p, 17 + 40 * trial + p, 1'b0), 32'h0, '1,
                   "enabled reference after the sweep");
      end_alarm_watch($sformatf("stale write of 1 to ALARM_STATUS, offset %0d", trial));
    end

    // EARLY_STATUS bit p, set by a return during the sweep
    for (int p = 0; p < 4; p++) begin
      check_read(ADDR_EARLY_STATUS, 32'h0, '1, "EARLY_STATUS before a stale write");
      stale_write(ADDR_EARLY_STATUS, 32'(1 << p), p + 1, p);
      check_read(ADDR_EARLY_STATUS, 32'(1 << p), '1,
                 $sformatf("EARLY_STATUS after a stale write of 1 to bit %0d", p));
      read_counters("counters after a return in the sweep");
      if (arrived[p] != 2 || taken[p] != 0)
        error($sformatf("partition %0d after a return in the sweep: %0d arrived, %0d taken",
                        p, arrived[p], taken[p]));
      host_write(ADDR_EARLY_STATUS, 32'(1 << p));
      check_read(ADDR_EARLY_STATUS, 32'h0, '1,
                 $sformatf("EARLY_STATUS after a later write of 1 to bit %0d", p));
      end_alarm_watch($sformatf("stale write of 1 to EARLY_STATUS bit %0d", p));
    end

    // Other registers and the table take a stale write after the sweep
    stale_write(ADDR_LOSS_MARGIN, 32'h0000_005C, 2, -1);
    check_read(ADDR_LOSS_MARGIN, 32'h0000_005C, '1, "LOSS_MARGIN after a stale write");
    reference_address = table_address(2, 99, 1'b0);
    stale_write(reference_address, 32'h0000_8123, 4, -1);
    check_read(reference_address, 32'h0000_8123, '1, "reference after a stale write");
    check_read(ADDR_ALARM_STATUS, 32'h2, '1, "ALARM_STATUS after stale writes elsewhere");
    end_alarm_watch("stale writes to LOSS_MARGIN and a reference");

    // A later write of 1 clears the bit
    host_write(ADDR_ALARM_STATUS, 32'h2);
    check_read(ADDR_ALARM_STATUS, 32'h0, '1, "ALARM_STATUS after a later write of 1");
    check_alarm(1'b0, "alarm after a later write of 1");

    // Table-cleared bit, write raised as host_ack fell
    for (int trial = 0; trial < 6; trial++) begin
      real   start_phase;
      string what;
      start_phase = period_ns * trial / 6.0;
      what        = $sformatf("write of 1 raised as host_ack fell (trial %0d, phase %0.2f ns)",
                              trial, start_phase);
      for (int p = 0; p < 3; p++)
        host_write(table_address(p, 7, 1'b0), 32'h0000_8123);
      stale_write_at_fall(table_address(3, 7, 1'b0), 32'h0000_8123, ADDR_ALARM_STATUS, 32'h2,
                          start_phase, -1);
      for (int p = 0; p < 4; p++)
        check_read(table_address(p, 7, 1'b0), 32'h0, '1, {"enabled reference after a ", what});
      check_read(ADDR_ALARM_STATUS, 32'h2, '1, {"ALARM_STATUS after a ", what});
      check_alarm(1'b1, {"alarm after a ", what});
      end_alarm_watch(what);
      host_write(ADDR_ALARM_STATUS, 32'h2);
      check_read(ADDR_ALARM_STATUS, 32'h0, '1, {"ALARM_STATUS after a later write of 1, ", what});
      check_alarm(1'b0, {"alarm after a later write of 1, ", what});
    end

    // EARLY_STATUS bit p, write raised as host_ack fell
    for (int p = 0; p < 4; p++) begin
      real   start_phase;
      string what;
      start_phase = period_ns * (2 * p + 1) / 8.0;
      what        = $sformatf("write of 1 to bit %0d raised as host_ack fell (phase %0.2f ns)",
                              p, start_phase);
      stale_write_at_fall(ADDR_EARLY_STATUS, 32'hF, ADDR_EARLY_STATUS, 32'(1 << p), start_phase, p);
      check_read(ADDR_EARLY_STATUS, 32'(1 << p), '1, {"EARLY_STATUS after a ", what});
      read_counters("counters after a return in the sweep");
      if (arrived[p] != 2 || taken[p] != 0)
        error($sformatf("partition %0d after a return in the sweep: %0d arrived, %0d taken",
                        p, arrived[p], taken[p]));
      host_write(ADDR_EARLY_STATUS, 32'(1 << p));
      check_read(ADDR_EARLY_STATUS, 32'h0, '1, {"EARLY_STATUS after a later write of 1, ", what});
      end_alarm_watch(what);
      host_write(ADDR_ALARM_STATUS, 32'h2);
      check_alarm(1'b0, {"alarm after clearing the table-cleared bit, ", what});
    end

    // Window after the release
    for (int trial = 0; trial < 6; trial++) begin
      real   phase_ns, release_ns, edge_ns, stale_ns, fresh_ns;
      string what;
      phase_ns = 0.2 + 3.7 * trial;

      // Stale side
      pulse_smp_reset_at(phase_ns, release_ns);
      wait_host(3);
      alarm_watch = 1'b1;
      edge_ns  = host_edge_before(release_ns + 10 * HOST_PERIOD_NS - 1.0);
      stale_ns = edge_ns + 1.0 - release_ns;
      what     = $sformatf("window trial %0d, stale side, raised %0.2f ns after the release",
                           trial, stale_ns);
      status_write_at(edge_ns, what);
      check_read(ADDR_ALARM_STATUS, 32'h2, '1, {"ALARM_STATUS, ", what});
      check_alarm(1'b1, {"alarm, ", what});
      end_alarm_watch(what);
      host_write(ADDR_ALARM_STATUS, 32'h2);
      check_read(ADDR_ALARM_STATUS, 32'h0, '1, {"ALARM_STATUS after a later write of 1, ", what});
      check_alarm(1'b0, {"alarm after a later write of 1, ", what});

      // Fresh side
      pulse_smp_reset_at(phase_ns, release_ns);
      edge_ns  = host_edge_before(release_ns + 12 * HOST_PERIOD_NS) + HOST_PERIOD_NS;
      fresh_ns = edge_ns + 1.0 - release_ns;
      what     = $sformatf("window trial %0d, fresh side, raised %0.2f ns after the release",
                           trial, fresh_ns);
      check_alarm(1'b1, {"alarm before the write, ", what});
      status_write_at(edge_ns, what);
      check_read(ADDR_ALARM_STATUS, 32'h0, '1, {"ALARM_STATUS, ", what});
      check_alarm(1'b0, {"alarm, ", what});

      $display("INFO window trial %0d: writes raised %0.2f ns and %0.2f ns after the release",
               trial, stale_ns, fresh_ns);
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    real watchdog_ns;
    for (int p = 0; p < 4; p++) begin
      sym_slot[p] = '0;
      sym_co_i[p] = '0;
      sym_co_q[p] = '0;
      sym_xp_i[p] = '0;
      sym_xp_q[p] = '0;
      accepted[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("fault=%s", fault_name));
    void'($value$plusargs("then=%s", then_name));
    if (!(lanes inside {1, 2})) fatal($sformatf("LANES of %0d given, the bench knows 1 and 2", lanes));
    if (fault_name != "" && !(test_name == "engine" && fault_name inside {"steered", "ranges"}))
      fatal($sformatf("no fault %s in test %s", fault_name, test_name));
    if (!(then_name inside {"", "hold", "w1c", "track"}))
      fatal($sformatf("unknown test %s to follow test %s", then_name, test_name));
    watchdog_ns = test_name inside {"workload", "reset_smp", "arith", "engine"} ? 1500000.0 : 400000.0;
    if (then_name == "track") watchdog_ns += 800000.0;
    $display("INFO test %s with %0d lane%s%s", test_name, lanes, lanes == 1 ? "" : "s",
             fault_name == "" ? "" : {" and fault ", fault_name});

    fork
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none

    case (test_name)
      "workload":   run_case("workload", 1'b1);
      "loss":       run_case("loss", 1'b0);
      "collide":    run_case("collide", 1'b0);
      "reset_smp":  test_reset_smp();
      "reset_host": test_reset_host();
      "cleared":    test_cleared();
      "regs":       test_regs();
      "meet":       test_meet();
      "alarm":      test_alarm();
      "arith":      test_arith();
      "engine":     test_engine();
      "test_mode":  test_test_mode();
      default:      fatal($sformatf("unknown test %s", test_name));
    endcase

    // A second test in the same run, because sign-off allows twelve runs
    if (then_name != "") $display("INFO test %s follows", then_name);
    case (then_name)
      "hold":  test_hold();
      "w1c":   test_w1c();
      "track": test_track();
      default: ;
    endcase

    wait_host(10);
    finish_run();
  end

endmodule
