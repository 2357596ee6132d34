// ============================================================================
// config_core.sv : core side of the configuration and counter crossings
// ============================================================================

module config_core (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_enable,

  // Configuration from the ring: BIST token, GRACE, TIMEOUT, CONTRIBUTORS
  input  logic                config_request,
  input  logic [38:0]         config_word,
  output logic                config_acknowledge,
  output logic                config_valid,
  output logic [5:0]          contributors,
  output logic [15:0]         timeout,
  output logic [15:0]         grace,
  output logic                bist_start,

  // Counters and BIST status to the ring
  input  logic [8:0][31:0]    counters,
  input  logic [13:0]         bist_status,
  output logic                status_request,
  output logic [301:0]        status_word,
  input  logic                status_acknowledge
);

  logic          config_request_synchronized;
  logic          config_capture;
  logic          word_token;
  logic          token_seen;
  logic          status_acknowledge_synchronized;
  logic          status_load;
  logic          status_clock;

  // ----------------------------------------------------------------------------
  // Configuration crossing
  // ----------------------------------------------------------------------------

  synchronizer #(.WIDTH(1)) u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_synchronized)
  );

  assign config_capture = config_request_synchronized != config_acknowledge;
  assign word_token     = config_word[38];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      config_valid       <= 1'b0;
    end else if (config_capture) begin
      config_acknowledge <= config_request_synchronized;
      config_valid       <= 1'b1;
    end
  end

  // From release 1.3 the core takes a TIMEOUT or GRACE of 0 as 1 and one
  // above 32,767 as 32,767 (interface specification, section 8.2), since
  // deadlines are compared as signed 16-bit differences. The ring register
  // keeps the value written.
  logic [15:0]   grace_written;
  logic [15:0]   timeout_written;
  logic [15:0]   grace_clamped;
  logic [15:0]   timeout_clamped;

  assign grace_written   = config_word[37:22];
  assign timeout_written = config_word[21:6];
  assign grace_clamped   = grace_written[15]       ? 16'd32767 :
                           grace_written == 16'd0  ? 16'd1     : grace_written;
  assign timeout_clamped = timeout_written[15]     ? 16'd32767 :
                           timeout_written == 16'd0 ? 16'd1    : timeout_written;

  always_ff @(posedge clk) begin
    if (config_capture) begin
      grace        <= grace_clamped;
      timeout      <= timeout_clamped;
      contributors <= config_word[5:0];
    end
  end

  // BIST start token. The first word after a core reset only sets the
  // reference, so a word taken twice across the reset starts nothing.
  always_ff @(posedge clk) begin
    if (config_capture) begin
      token_seen <= word_token;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= config_capture && config_valid && word_token != token_seen;
    end
  end

  // ----------------------------------------------------------------------------
  // Counter crossing
  // ----------------------------------------------------------------------------

  synchronizer #(.WIDTH(1)) u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_synchronized)
  );

  assign status_load = status_request == status_acknowledge_synchronized;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= !status_request;
    end
  end

  clock_gate u_status_clock_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_enable),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_word <= {bist_status, counters};
  end

endmodule
