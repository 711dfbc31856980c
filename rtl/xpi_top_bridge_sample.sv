// =============================================================================
// xpi_top_bridge_sample.sv
// Host bridge, clk_smp side
// =============================================================================

module xpi_top_bridge_sample (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic             host_write,
  input  logic             register_space,
  input  logic [1:0]       partition,
  input  logic             result_word,
  input  logic             sweep,
  input  logic             table_grant,
  input  logic [3:0][47:0] table_data,
  input  logic [31:0]      register_data,
  output logic             table_pending,
  output logic             register_write,
  output logic             stale,
  output logic             acknowledge,
  output logic [31:0]      read_data
);

  logic       request_sync;
  logic       table_access;
  logic       pending;
  logic       direct;
  logic       table_start;
  logic       read_capture;
  logic       read_load;
  logic [1:0] read_partition;
  logic       read_result;
  logic       load_enable;
  logic       clk_read_data;
  logic [4:0] settled;

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------

  xpi_sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // ---------------------------------------------------------------------------
  // Requests from before the reset
  // ---------------------------------------------------------------------------

  // The host side accepts a request only once it has seen the acknowledge of
  // the one before fall, so a request that the host raised before this side
  // went into reset can reach the request level up to four clk_host edges
  // after the reset fell. The mark is therefore kept for 31 edges from E3:
  // a request level that is high at the first check, edge E34, or at any
  // later edge before it is seen low, belongs to a request raised before the
  // reset or in the first clk_host cycles after it (interface, section 6.5).
  // The access that it makes is stale, and a stale write of 1 clears no
  // status bit (xpi_top_registers).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 5'd0;
      stale   <= 1'b1;
    end else begin
      if (settled != 5'd31) begin
        settled <= settled + 5'd1;
      end else if (!request_sync) begin
        stale <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  // The host address, data and write flag are held by the handshake and are
  // read here only while the synchronized request is high. A request that
  // falls before its grant is dropped without trace.
  assign pending        = request_sync && !acknowledge && !read_capture && !read_load && !sweep;
  assign table_access   = !register_space && !(host_write && result_word);
  assign table_pending  = pending && table_access;
  assign direct         = pending && !table_access;
  assign table_start    = table_pending && table_grant;
  assign register_write = direct && host_write;

  always_ff @(posedge clk) begin
    if (table_start) begin
      read_partition <= partition;
      read_result    <= result_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion and acknowledge
  // ---------------------------------------------------------------------------

  // A granted access always completes. Its acknowledge is raised only if the
  // request is still up, and falls with the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
      read_load    <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      read_capture <= table_start && !host_write;
      read_load    <= read_capture;
      if (acknowledge) begin
        acknowledge <= request_sync;
      end else begin
        acknowledge <= direct || (table_start && host_write) || (read_load && request_sync);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data, no reset
  // ---------------------------------------------------------------------------

  assign load_enable = direct || read_load;

  xpi_clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    if (!read_load) begin
      read_data <= register_data;
    end else if (read_result) begin
      read_data <= table_data[read_partition][31:0];
    end else begin
      read_data <= {16'h0, table_data[read_partition][47:32]};
    end
  end

endmodule
