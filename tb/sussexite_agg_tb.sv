// ============================================================================
// sussexite_agg_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module sussexite_agg_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int AGGREGATION_SLOTS = 56;
  localparam int CORRECTION_SLOTS  = 8;
  localparam int ELEMENTS          = 128;
  localparam int RECORDS           = 16;

  // Outcomes, numbered as the event counters from address 0x10
  localparam int ACCEPTED     = 0;
  localparam int DUPLICATE    = 1;
  localparam int LATE_SUMMED  = 2;
  localparam int LATE_DROPPED = 3;
  localparam int CONFLICT     = 4;
  localparam int FRAMING      = 5;
  localparam int INVALID      = 6;
  localparam int RELEASED     = 7;
  localparam int CORRECTIONS  = 8;
  localparam int COUNTERS     = 9;
  localparam int LATE_EITHER  = 9;
  localparam int NO_OUTCOME   = -1;

  // Register addresses
  localparam bit [7:0] ADDRESS_CONTRIBUTORS = 8'h00;
  localparam bit [7:0] ADDRESS_TIMEOUT      = 8'h01;
  localparam bit [7:0] ADDRESS_GRACE        = 8'h02;
  localparam bit [7:0] ADDRESS_BIST_CONTROL = 8'h03;
  localparam bit [7:0] ADDRESS_BIST_STATUS  = 8'h04;
  localparam bit [7:0] ADDRESS_COUNTERS     = 8'h10;

  // Ring operations
  localparam bit [1:0] OP_NONE     = 2'd0;
  localparam bit [1:0] OP_WRITE    = 2'd1;
  localparam bit [1:0] OP_READ     = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  // Slot states
  localparam int IDLE   = 0;
  localparam int OPEN   = 1;
  localparam int READY  = 2;
  localparam int CLOSED = 3;

  // Correction record states (WAITING is ready or draining)
  localparam int FREE    = 0;
  localparam int GRACE   = 1;
  localparam int WAITING = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b1;
  logic         ring_rst_n     = 1'b1;
  logic         scan_enable    = 1'b0;
  logic         test_mode      = 1'b0;
  logic [7:0]   scan_in        = 8'd0;
  wire  [7:0]   scan_out;

  logic         in_valid       = 1'b0;
  wire          in_ready;
  logic         in_last        = 1'b0;
  logic [255:0] in_data        = '0;
  logic [15:0]  in_job         = '0;
  logic [5:0]   in_slot        = '0;
  logic [5:0]   in_contributor = '0;

  wire          out_valid;
  logic         out_ready      = 1'b0;
  wire          out_last;
  wire  [255:0] out_data;
  wire  [15:0]  out_job;
  wire  [5:0]   out_slot;
  wire  [5:0]   out_count;
  wire  [55:0]  out_bitmap;
  wire          out_correction;

  logic [15:0]  time_base      = '0;
  logic         ring_in_valid  = 1'b0;
  logic [31:0]  ring_in_data   = '0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;

  sussexite_agg dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_last        (in_last),
    .in_data        (in_data),
    .in_job         (in_job),
    .in_slot        (in_slot),
    .in_contributor (in_contributor),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_job        (out_job),
    .out_slot       (out_slot),
    .out_count      (out_count),
    .out_bitmap     (out_bitmap),
    .out_correction (out_correction),
    .time_base      (time_base),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================
  string       test_name      = "workload";
  real         clk_period     = 1.0;
  real         ring_period    = 4.0;
  real         ring_phase     = 1.3;
  int          seed           = 1;
  int          max_errors     = 3;
  int          errors         = 0;
  bit          trace          = 1'b0;
  longint      watchdog       = 400000;
  longint      cycle          = 0;
  longint      ring_cycle     = 0;

  // A loop bound in a variable is not unrolled by the simulator
  int          slot_total     = AGGREGATION_SLOTS;
  int          counter_total  = COUNTERS;
  bit          finished       = 1'b0;

  function automatic void error(string message);
    if (finished)
      return;
    errors++;
    $display("error: at clk cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (errors >= max_errors) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // A hazard is a stimulus whose outcome depends on timing that is left open,
  // so the bench itself is at fault.
  function automatic void hazard(string message);
    error({"bench stimulus is timing dependent: ", message});
  endfunction

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================
  function automatic bit [15:0] average(int sum, int count);
    longint reciprocal;
    longint product;
    reciprocal = ((64'sd1 <<< 25) + longint'(count)) / (2 * longint'(count));
    product    = longint'(sum) * reciprocal + 64'sd32768;
    return 16'(product >>> 16);
  endfunction

  function automatic int element(bit [1023:0] data, int index);
    return int'($signed(data[8 * index +: 8]));
  endfunction

  function automatic bit [1023:0] random_elements();
    bit [1023:0] data;
    for (int i = 0; i < 32; i++)
      data[32 * i +: 32] = $urandom;
    return data;
  endfunction

  function automatic bit [255:0] random_beat();
    bit [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32 * i +: 32] = $urandom;
    return data;
  endfunction

  // Contribution k of n, so that the n contributions add up to the given sums
  function automatic bit [1023:0] split_elements(int sums[ELEMENTS], int count, int contributor);
    bit [1023:0] data;
    int          quotient;
    int          remainder;
    for (int e = 0; e < ELEMENTS; e++) begin
      quotient  = sums[e] / count;
      remainder = sums[e] - quotient * count;
      if (remainder < 0) begin
        quotient  = quotient - 1;
        remainder = remainder + count;
      end
      data[8 * e +: 8] = 8'(quotient + (contributor < remainder ? 1 : 0));
    end
    return data;
  endfunction

  // Contribution k of n whose element sums run evenly from -128 n to 127 n
  function automatic bit [1023:0] spread_elements(int count, int contributor);
    int sums[ELEMENTS];
    for (int e = 0; e < ELEMENTS; e++)
      sums[e] = -128 * count + (255 * count * e) / 127;
    return split_elements(sums, count, contributor);
  endfunction

  // Sums of n contributions whose average lies within 1/16 of a least
  // significant bit of a rounding step. An error in the reciprocal of n
  // shows first in these.
  int          step_sums[$];

  function automatic void find_step_sums(int count);
    longint reciprocal;
    longint fraction;
    step_sums.delete();
    reciprocal = ((64'sd1 <<< 25) + longint'(count)) / (2 * longint'(count));
    for (int sum = -128 * count; sum <= 127 * count; sum++) begin
      fraction = (longint'(sum) * reciprocal + 64'sd32768) & 64'hFFFF;
      if (fraction < 64'd4096 || fraction >= 64'd61440)
        step_sums.push_back(sum);
    end
  endfunction

  function automatic bit [15:0] job_value(int number, int round);
    return {12'(number), 4'(round)};
  endfunction

  function automatic bit newer(bit [15:0] value, bit [15:0] held);
    bit [3:0] difference;
    difference = value[3:0] - held[3:0];
    return value[15:4] == held[15:4] && difference >= 1 && difference <= 7;
  endfunction

  function automatic bit older(bit [15:0] value, bit [15:0] held);
    bit [3:0] difference;
    difference = value[3:0] - held[3:0];
    return value[15:4] == held[15:4] && difference >= 8;
  endfunction

  function automatic bit expired(bit [15:0] now, bit [15:0] limit);
    bit [15:0] difference;
    difference = now - limit;
    return difference[15] == 1'b0;
  endfunction

  // ==========================================================================
  // Reference model of the slots
  // ==========================================================================
  int          slot_state     [AGGREGATION_SLOTS];
  bit [15:0]   slot_job       [AGGREGATION_SLOTS];
  bit [55:0]   slot_bitmap    [AGGREGATION_SLOTS];
  int          slot_count     [AGGREGATION_SLOTS];
  int          slot_sum       [AGGREGATION_SLOTS][ELEMENTS];
  bit [15:0]   slot_deadline  [AGGREGATION_SLOTS];
  longint      slot_settle    [AGGREGATION_SLOTS];
  longint      grace_settle   [AGGREGATION_SLOTS];
  bit [15:0]   grace_job      [AGGREGATION_SLOTS];
  bit          slot_held      [AGGREGATION_SLOTS];
  bit          slot_claimed   [AGGREGATION_SLOTS];
  bit          slot_reserved  [AGGREGATION_SLOTS];
  int          slot_release   [AGGREGATION_SLOTS];

  int          record_state   [RECORDS];
  int          record_slot    [RECORDS];
  bit [15:0]   record_job     [RECORDS];
  bit [55:0]   record_released[RECORDS];
  bit [55:0]   record_late    [RECORDS];
  int          record_count   [RECORDS];
  int          record_sum     [RECORDS][ELEMENTS];
  bit [15:0]   record_end     [RECORDS];
  bit          record_maybe   [RECORDS];
  bit          record_matched [RECORDS];
  int          record_after   [RECORDS];

  // Records whose link is unknown share this many correction slots
  int          maybe_pool     = 0;
  int          maybe_records  = 0;

  // Configuration as the core uses it
  int          config_contributors = 56;
  bit [15:0]   config_timeout      = 16'd1000;
  bit [15:0]   config_grace        = 16'd1000;
  longint      config_settle       = 0;
  bit          config_window_ok    = 1'b0;
  longint      link_settle         = 0;

  int unsigned model_counter [COUNTERS];
  longint      accepted_history_cycle[$];
  int unsigned accepted_history_value[$];

  // Time base
  bit [15:0]   time_value   = 16'd0;
  bit          time_running = 1'b0;
  bit [15:0]   time_pending = 16'd0;
  int          time_delay   = 0;

  // Expected results
  typedef struct packed {
    int          id;
    bit [5:0]    slot;
    bit [15:0]   job;
    bit          correction;
    int          count;
    bit [55:0]   bitmap;
    bit [2047:0] averages;
    bit          optional;
    int          after;
    int          record;
  } result_t;

  result_t     expected[$];
  bit          result_seen [int];
  int          next_result  = 0;

  // Result order after back pressure (backpressure run)
  int          grant_order[$];
  int          grant_index     = -1;

  function automatic int effective_contributors(int value);
    return (value == 0 || value > 56) ? 56 : value;
  endfunction

  // TIMEOUT or GRACE as the core takes it: 0 as 1, above 32,767 as 32,767
  function automatic bit [15:0] core_time(bit [15:0] value);
    if (value == 16'd0)
      return 16'd1;
    if (value > 16'd32767)
      return 16'd32767;
    return value;
  endfunction

  function automatic void model_clear();
    for (int s = 0; s < AGGREGATION_SLOTS; s++) begin
      slot_state[s]    = IDLE;
      slot_job[s]      = '0;
      slot_bitmap[s]   = '0;
      slot_count[s]    = 0;
      slot_deadline[s] = '0;
      slot_settle[s]   = 0;
      grace_settle[s]  = 0;
      slot_held[s]     = 1'b0;
      slot_claimed[s]  = 1'b0;
      slot_reserved[s] = 1'b0;
      slot_release[s]  = -1;
      for (int e = 0; e < ELEMENTS; e++)
        slot_sum[s][e] = 0;
    end
    for (int r = 0; r < RECORDS; r++) begin
      record_state[r]   = FREE;
      record_maybe[r]   = 1'b0;
      record_matched[r] = 1'b0;
      record_count[r]   = 0;
    end
    maybe_pool    = 0;
    maybe_records = 0;
    link_settle   = 0;
    for (int i = 0; i < COUNTERS; i++)
      model_counter[i] = 0;
    accepted_history_cycle.delete();
    accepted_history_value.delete();
    expected.delete();
    result_seen.delete();
  endfunction

  function automatic void count_event(int outcome);
    model_counter[outcome]++;
    if (outcome == ACCEPTED) begin
      accepted_history_cycle.push_back(cycle);
      accepted_history_value.push_back(model_counter[ACCEPTED]);
    end
  endfunction

  function automatic bit [2047:0] slot_averages(int s);
    bit [2047:0] averages;
    for (int e = 0; e < ELEMENTS; e++)
      averages[16 * e +: 16] = average(slot_sum[s][e], slot_count[s]);
    return averages;
  endfunction

  function automatic bit [2047:0] record_averages(int r);
    bit [2047:0] averages;
    for (int e = 0; e < ELEMENTS; e++)
      averages[16 * e +: 16] = average(record_sum[r][e], record_count[r]);
    return averages;
  endfunction

  // Releases
  function automatic void release_slot(int s);
    result_t result;
    slot_state[s]      = READY;
    result.id          = next_result++;
    result.slot        = 6'(s);
    result.job         = slot_job[s];
    result.correction  = 1'b0;
    result.count       = slot_count[s];
    result.bitmap      = slot_bitmap[s];
    result.averages    = slot_averages(s);
    result.optional    = 1'b0;
    result.after       = -1;
    result.record      = -1;
    slot_release[s]    = result.id;
    expected.push_back(result);
    count_event(RELEASED);
  endfunction

  function automatic void release_record(int r);
    result_t result;
    record_state[r]    = WAITING;
    result.id          = next_result++;
    result.slot        = 6'(record_slot[r]);
    result.job         = record_job[r];
    result.correction  = 1'b1;
    result.count       = record_count[r];
    result.bitmap      = record_late[r];
    result.averages    = record_averages(r);
    result.optional    = record_maybe[r];
    result.after       = record_after[r];
    result.record      = r;
    expected.push_back(result);
    if (!record_maybe[r])
      count_event(CORRECTIONS);
  endfunction

  // Opening, summing
  function automatic void open_slot(int s, bit [15:0] job, int contributor, bit [1023:0] data);
    slot_state[s]              = OPEN;
    slot_job[s]                = job;
    slot_bitmap[s]             = '0;
    slot_bitmap[s][contributor] = 1'b1;
    slot_count[s]              = 1;
    slot_deadline[s]           = time_value + config_timeout;
    slot_held[s]               = 1'b0;
    for (int e = 0; e < ELEMENTS; e++)
      slot_sum[s][e] = element(data, e);
    if (slot_count[s] >= config_contributors)
      release_slot(s);
  endfunction

  function automatic void sum_slot(int s, int contributor, bit [1023:0] data);
    slot_bitmap[s][contributor] = 1'b1;
    slot_count[s]++;
    for (int e = 0; e < ELEMENTS; e++)
      slot_sum[s][e] += element(data, e);
    if (slot_count[s] >= config_contributors)
      release_slot(s);
  endfunction

  function automatic void sum_record(int r, int contributor, bit [1023:0] data);
    record_late[r][contributor] = 1'b1;
    for (int e = 0; e < ELEMENTS; e++)
      record_sum[r][e] = (record_count[r] == 0) ? element(data, e)
                                                : record_sum[r][e] + element(data, e);
    record_count[r]++;
  endfunction

  function automatic int grace_record(int s, bit [15:0] job);
    for (int r = 0; r < RECORDS; r++)
      if (record_state[r] == GRACE && record_slot[r] == s && record_job[r] == job)
        return r;
    return -1;
  endfunction

  // Decision of one well-framed contribution
  function automatic int decide(int s, bit [15:0] job, int contributor, bit [1023:0] data);
    int r;
    if (s >= AGGREGATION_SLOTS || contributor >= config_contributors)
      return INVALID;
    if (cycle < config_settle && !config_window_ok)
      hazard("contribution while the configuration crosses to the core");
    if (cycle < slot_settle[s])
      hazard($sformatf("contribution to slot %0d inside its expiry window", s));
    if (cycle < grace_settle[s] && job == grace_job[s])
      hazard($sformatf("late contribution to slot %0d inside its grace end window", s));

    r = grace_record(s, job);
    if (r >= 0 && record_maybe[r]) begin
      if (record_late[r][contributor])
        hazard("repeat of a late contribution whose correction slot is unknown");
      if (record_released[r][contributor]) begin
        if (slot_job[s] != job)
          hazard("repeat of a released contribution after the slot reopened");
        return DUPLICATE;
      end
      if (slot_job[s] != job && !older(job, slot_job[s]))
        hazard("late contribution of a slot reopened by another job");
      sum_record(r, contributor, data);
      return LATE_EITHER;
    end
    if (r >= 0) begin
      if (record_late[r][contributor] || record_released[r][contributor])
        return DUPLICATE;
      sum_record(r, contributor, data);
      return LATE_SUMMED;
    end

    if (slot_state[s] == IDLE) begin
      open_slot(s, job, contributor, data);
      return ACCEPTED;
    end
    if (job == slot_job[s] && slot_bitmap[s][contributor])
      return DUPLICATE;
    if (slot_state[s] == OPEN && job == slot_job[s]) begin
      sum_slot(s, contributor, data);
      return ACCEPTED;
    end
    if (job == slot_job[s] || older(job, slot_job[s]))
      return LATE_DROPPED;
    if (slot_state[s] == CLOSED) begin
      open_slot(s, job, contributor, data);
      return ACCEPTED;
    end
    if (slot_state[s] == READY && !slot_held[s])
      hazard($sformatf("new round for slot %0d while its result may be draining", s));
    return CONFLICT;
  endfunction

  // Correction slots
  function automatic int free_corrections();
    int used;
    used = 0;
    for (int r = 0; r < RECORDS; r++)
      if (record_state[r] != FREE && !record_maybe[r])
        used++;
    if (maybe_records > 0)
      used += maybe_pool;
    return CORRECTION_SLOTS - used;
  endfunction

  function automatic int waiting_corrections();
    int waiting;
    waiting = 0;
    for (int r = 0; r < RECORDS; r++)
      if (record_state[r] == WAITING && !record_maybe[r])
        waiting++;
    return waiting;
  endfunction

  function automatic int new_record();
    for (int r = 0; r < RECORDS; r++)
      if (record_state[r] == FREE && !record_maybe[r])
        return r;
    error("bench has no free correction record");
    return 0;
  endfunction

  function automatic void link_record(int s, bit maybe);
    int r;
    r = new_record();
    record_state[r]    = GRACE;
    record_slot[r]     = s;
    record_job[r]      = slot_job[s];
    record_released[r] = slot_bitmap[s];
    record_late[r]     = '0;
    record_count[r]    = 0;
    record_end[r]      = time_value + config_grace;
    record_maybe[r]    = maybe;
    record_matched[r]  = 1'b0;
    record_after[r]    = slot_release[s];
  endfunction

  // Time base update: expiries and grace ends
  function automatic void model_time();
    int list[$];
    int free;
    list.delete();
    for (int s = 0; s < AGGREGATION_SLOTS; s++)
      if (slot_state[s] == OPEN && expired(time_value, slot_deadline[s]))
        list.push_back(s);

    if (list.size() > 0) begin
      if (time_running)
        hazard("a deadline passes while the time base runs");
      if (cycle < config_settle)
        hazard("a deadline passes while the configuration crosses to the core");
      free = free_corrections();
      if (list.size() > free && waiting_corrections() > 0)
        hazard("correction slots may or may not be free at an expiry");
      if (list.size() > free && free > 0 && maybe_records > 0)
        hazard("two groups of expiries compete for correction slots");
      foreach (list[i]) begin
        release_slot(list[i]);
        slot_settle[list[i]] = cycle + 300;
      end
      if (list.size() <= free) begin
        foreach (list[i])
          link_record(list[i], 1'b0);
      end else if (free > 0) begin
        foreach (list[i])
          link_record(list[i], 1'b1);
        maybe_pool    = free;
        maybe_records = list.size();
      end
      link_settle = cycle + 300;
    end

    for (int r = 0; r < RECORDS; r++) begin
      if (record_state[r] == GRACE && expired(time_value, record_end[r])) begin
        if (time_running)
          hazard("a grace window ends while the time base runs");
        if (record_count[r] == 0)
          record_state[r] = FREE;
        else
          release_record(r);
        grace_settle[record_slot[r]] = cycle + 12;
        grace_job[record_slot[r]]    = record_job[r];
      end
    end
  endfunction

  // Unknown links are settled by the correction packets that came out
  function automatic void resolve_links(int expect_linked);
    int linked;
    int with_late;
    int total;
    linked    = 0;
    with_late = 0;
    total     = 0;
    for (int r = 0; r < RECORDS; r++) begin
      if (record_maybe[r]) begin
        total++;
        if (record_count[r] > 0)
          with_late++;
        if (record_matched[r]) begin
          linked++;
          model_counter[LATE_SUMMED] += record_count[r];
          model_counter[CORRECTIONS]++;
        end else begin
          model_counter[LATE_DROPPED] += record_count[r];
        end
        record_maybe[r]   = 1'b0;
        record_matched[r] = 1'b0;
        record_state[r]   = FREE;
      end
    end
    for (int i = expected.size() - 1; i >= 0; i--)
      if (expected[i].optional)
        expected.delete(i);
    if (linked > maybe_pool)
      error($sformatf("%0d late contributions took correction slots, only %0d were free",
                      linked, maybe_pool));
    if (expect_linked >= 0 && linked != expect_linked)
      error($sformatf("%0d of %0d slots released at once got a correction slot, expected %0d",
                      linked, total, expect_linked));
    maybe_pool    = 0;
    maybe_records = 0;
  endfunction

  // ==========================================================================
  // Ledger of contributions (timing-dependent runs)
  // ==========================================================================
  // In ledger mode the bench does not predict outcomes. It checks that every
  // result agrees with the contributions that its bitmap names, and that the
  // counters account for every contribution exactly once.
  bit          ledger_mode = 1'b0;
  bit [1023:0] ledger_data   [bit [27:0]];
  int          ledger_result [bit [27:0]];
  bit [55:0]   ledger_released [bit [21:0]];
  int          ledger_sent           = 0;
  int          ledger_framing        = 0;
  int          ledger_aggregations   = 0;
  int          ledger_corrections    = 0;
  int          ledger_accepted       = 0;
  int          ledger_late_summed    = 0;

  function automatic void ledger_clear();
    ledger_data.delete();
    ledger_result.delete();
    ledger_released.delete();
    ledger_sent         = 0;
    ledger_framing      = 0;
    ledger_aggregations = 0;
    ledger_corrections  = 0;
    ledger_accepted     = 0;
    ledger_late_summed  = 0;
  endfunction

  function automatic void ledger_add(int s, bit [15:0] job, int contributor, bit [1023:0] data);
    bit [27:0] key;
    key = {6'(s), job, 6'(contributor)};
    if (ledger_data.exists(key)) begin
      if (ledger_data[key] != data)
        error("bench sent two different packets under one slot, job and contributor");
    end
    ledger_data[key] = data;
    ledger_sent++;
  endfunction

  function automatic void ledger_check(bit [5:0] s, bit [15:0] job, bit correction, int count,
                                       bit [55:0] bitmap, bit [2047:0] averages);
    int        sum [ELEMENTS];
    bit [27:0] key;
    bit [21:0] pair;
    bit        complete;
    pair     = {s, job};
    complete = 1'b1;
    if (count != $countones(bitmap) || count == 0)
      error($sformatf("result for slot %0d job %h has count %0d and bitmap %h",
                      s, job, count, bitmap));
    for (int e = 0; e < ELEMENTS; e++)
      sum[e] = 0;
    for (int k = 0; k < 56; k++) begin
      if (bitmap[k]) begin
        key = {s, job, 6'(k)};
        if (!ledger_data.exists(key)) begin
          error($sformatf("result for slot %0d job %h names contributor %0d, which never sent",
                          s, job, k));
          complete = 1'b0;
        end else begin
          if (ledger_result.exists(key))
            error($sformatf("contributor %0d of slot %0d job %h is in two results", k, s, job));
          ledger_result[key] = correction ? 2 : 1;
          for (int e = 0; e < ELEMENTS; e++)
            sum[e] += element(ledger_data[key], e);
        end
      end
    end
    if (complete && count > 0) begin
      for (int e = 0; e < ELEMENTS; e++)
        if (averages[16 * e +: 16] != average(sum[e], count)) begin
          error($sformatf("result for slot %0d job %h: element %0d is %h, its bitmap gives %h",
                          s, job, e, averages[16 * e +: 16], average(sum[e], count)));
          break;
        end
    end
    if (correction) begin
      if (!ledger_released.exists(pair))
        error($sformatf("correction for slot %0d job %h came before its original", s, job));
      else if ((ledger_released[pair] & bitmap) != 0)
        error($sformatf("correction for slot %0d job %h repeats released contributors", s, job));
      ledger_corrections++;
      ledger_late_summed += count;
    end else begin
      ledger_released[pair] = bitmap;
      ledger_aggregations++;
      ledger_accepted += count;
    end
  endfunction

  // ==========================================================================
  // Contribution driver
  // ==========================================================================
  typedef struct packed {
    bit [5:0]    slot;
    bit [15:0]   job;
    bit [5:0]    contributor;
    bit [1023:0] data;
    int          outcome;
    bit          framed;
    bit          gapped;
  } packet_t;

  typedef struct packed {
    bit          valid;
    bit          last;
    bit [255:0]  data;
    bit [15:0]   job;
    bit [5:0]    slot;
    bit [5:0]    contributor;
    int          packet;
    bit          first;
    bit          final_beat;
  } beat_t;

  // Test code queues requests, and the core clock engine expands them, so
  // that every call site stays small.
  localparam int SEND_PACKET    = 0;
  localparam int SEND_GAPPED    = 1;
  localparam int SEND_MISFRAMED = 2;
  localparam int SEND_IDLE      = 3;
  localparam int SEND_TIME      = 4;

  typedef struct packed {
    int          kind;
    bit [5:0]    slot;
    bit [15:0]   job;
    bit [5:0]    contributor;
    int          outcome;
    int          gap0;
    int          gap1;
    int          gap2;
    int          length;
    int          data;
  } request_t;

  request_t    requests[$];
  bit [1023:0] request_data[int];
  int          next_data = 0;

  packet_t     packets[$];
  beat_t       beats[$];
  beat_t       current;
  bit          have_current   = 1'b0;
  longint      packet_first_cycle[$];
  real         packet_first_time[$];
  bit          idle_noise     = 1'b1;

  // in_ready rules
  bit          ready_required   = 1'b0;
  int          ready_low_cycles = 0;
  longint      ready_deadline   = 0;
  bit          ready_waiting    = 1'b0;
  bit          ready_first_check = 1'b0;

  // Resets
  int          core_reset_hold  = 0;
  bit          core_in_reset    = 1'b1;
  bit          reset_checks     = 1'b0;
  int          ring_reset_hold  = 0;
  bit          ring_in_reset    = 1'b1;
  int          ring_ignore      = 0;

  // Memory BIST
  bit          bist_started     = 1'b0;
  longint      bist_start_cycle = 0;

  // Result port
  int          out_ready_percent = 100;
  int          out_ready_burst   = 0;
  bit          out_ready_now     = 1'b0;
  bit          out_held          = 1'b0;
  bit [341:0]  out_held_value;
  bit [2047:0] result_data;
  int          result_beats      = 0;
  bit [5:0]    result_slot;
  bit [15:0]   result_job;
  bit [5:0]    result_count;
  bit [55:0]   result_bitmap;
  bit          result_correction;
  longint      result_first_cycle[$];
  int          results_total     = 0;
  longint      last_result_cycle = 0;

  function automatic bit [341:0] out_snapshot();
    return {out_last, out_data, out_job, out_slot, out_count, out_bitmap, out_correction};
  endfunction

  // Packet building
  function automatic int add_packet(int s, bit [15:0] job, int contributor, bit [1023:0] data,
                                    int outcome, bit framed, bit gapped);
    packet_t packet;
    packet.slot        = 6'(s);
    packet.job         = job;
    packet.contributor = 6'(contributor);
    packet.data        = data;
    packet.outcome     = outcome;
    packet.framed      = framed;
    packet.gapped      = gapped;
    packets.push_back(packet);
    return packets.size() - 1;
  endfunction

  // Beat b of a packet. The header ports carry noise after the first beat.
  function automatic void push_beat(int id, int b, bit last, bit final_beat);
    beat_t beat;
    beat.valid       = 1'b1;
    beat.last        = last;
    beat.data        = packets[id].data[256 * (b % 4) +: 256];
    if (b >= 4)
      beat.data      = random_beat();
    beat.job         = (b == 0) ? packets[id].job         : 16'($urandom);
    beat.slot        = (b == 0) ? packets[id].slot        : 6'($urandom);
    beat.contributor = (b == 0) ? packets[id].contributor : 6'($urandom);
    beat.packet      = id;
    beat.first       = (b == 0);
    beat.final_beat  = final_beat;
    beats.push_back(beat);
  endfunction

  function automatic void push_idle(int count);
    beat_t beat;
    beat = '0;
    beat.packet = -1;
    for (int i = 0; i < count; i++)
      beats.push_back(beat);
  endfunction

  // Beat transfer: the decision is taken here, in port order
  function automatic void packet_done(int id);
    packet_t packet;
    int      outcome;
    packet = packets[id];
    if (!packet.framed) begin
      if (ledger_mode)
        ledger_framing++;
      else
        count_event(FRAMING);
      return;
    end
    if (packet.gapped) begin
      ready_low_cycles  = 4;
    end
    if (ledger_mode) begin
      ledger_add(packet.slot, packet.job, packet.contributor, packet.data);
      return;
    end
    outcome = decide(packet.slot, packet.job, packet.contributor, packet.data);
    if (trace)
      $display("trace: cycle %0d slot %0d job %h contributor %0d outcome %0d", cycle,
               packet.slot, packet.job, packet.contributor, outcome);
    if (outcome != LATE_EITHER)
      count_event(outcome);
    if (packet.outcome != NO_OUTCOME && packet.outcome != outcome)
      error($sformatf("bench model gives outcome %0d for slot %0d job %h contributor %0d, the test expects %0d",
                      outcome, packet.slot, packet.job, packet.contributor, packet.outcome));
  endfunction

  function automatic void beat_taken(beat_t beat);
    if (beat.first) begin
      packet_first_cycle.push_back(cycle);
      packet_first_time.push_back($realtime);
    end
    if (beat.final_beat)
      packet_done(beat.packet);
  endfunction

  // ==========================================================================
  // Result monitor
  // ==========================================================================
  function automatic void result_done();
    int index;
    result_t entry;
    results_total++;
    last_result_cycle = cycle;
    if (ledger_mode) begin
      ledger_check(result_slot, result_job, result_correction, result_count, result_bitmap,
                   result_data);
      return;
    end
    index = -1;
    foreach (expected[i])
      if (index < 0 && expected[i].slot == result_slot && expected[i].job == result_job &&
          expected[i].correction == result_correction)
        index = i;
    if (index < 0) begin
      error($sformatf("unexpected result: slot %0d job %h correction %0d count %0d bitmap %h",
                      result_slot, result_job, result_correction, result_count, result_bitmap));
      return;
    end
    entry = expected[index];
    expected.delete(index);
    if (entry.count != result_count || entry.bitmap != result_bitmap)
      error($sformatf("result slot %0d job %h correction %0d: count %0d bitmap %h, expected %0d and %h",
                      result_slot, result_job, result_correction, result_count, result_bitmap,
                      entry.count, entry.bitmap));
    else if (entry.averages != result_data) begin
      for (int e = 0; e < ELEMENTS; e++)
        if (entry.averages[16 * e +: 16] != result_data[16 * e +: 16]) begin
          error($sformatf("result slot %0d job %h correction %0d: element %0d is %h, expected %h",
                          result_slot, result_job, result_correction, e,
                          result_data[16 * e +: 16], entry.averages[16 * e +: 16]));
          break;
        end
    end
    if (entry.after >= 0 && !result_seen.exists(entry.after))
      error($sformatf("correction for slot %0d job %h left before the packet it corrects",
                      result_slot, result_job));
    result_seen[entry.id] = 1'b1;
    if (trace)
      $display("trace: cycle %0d result slot %0d job %h correction %0d count %0d", cycle,
               entry.slot, entry.job, entry.correction, entry.count);
    if (grant_index >= 0 && grant_index < grant_order.size() && !entry.correction) begin
      if (entry.slot != 6'(grant_order[grant_index]))
        error($sformatf("result %0d after back pressure is slot %0d, round robin gives slot %0d",
                        grant_index, entry.slot, grant_order[grant_index]));
      grant_index++;
    end
    if (!entry.correction) begin
      if (slot_release[entry.slot] == entry.id && slot_state[entry.slot] == READY) begin
        slot_state[entry.slot]   = CLOSED;
        slot_claimed[entry.slot] = 1'b0;
      end
    end else if (entry.record >= 0) begin
      if (record_maybe[entry.record])
        record_matched[entry.record] = 1'b1;
      else
        record_state[entry.record] = FREE;
    end
  endfunction

  function automatic void monitor_results();
    if (out_held) begin
      if (!out_valid)
        error("out_valid fell while out_ready was low");
      else if (out_snapshot() != out_held_value)
        error("result beat or header changed while out_ready was low");
    end
    out_held = 1'b0;
    if (bist_started && cycle > bist_start_cycle + 80 && out_valid)
      error("out_valid high after a memory BIST start");
    if (!out_valid)
      return;
    if (!out_ready_now) begin
      out_held       = 1'b1;
      out_held_value = out_snapshot();
      return;
    end
    if (result_beats == 0) begin
      result_slot       = out_slot;
      result_job        = out_job;
      result_count      = out_count;
      result_bitmap     = out_bitmap;
      result_correction = out_correction;
      result_first_cycle.push_back(cycle);
    end else if (out_slot != result_slot || out_job != result_job || out_count != result_count ||
                 out_bitmap != result_bitmap || out_correction != result_correction) begin
      error($sformatf("result header changed inside a packet at beat %0d", result_beats));
    end
    if (out_last != (result_beats == 7))
      error($sformatf("out_last is %0d on beat %0d of a result", out_last, result_beats));
    result_data[256 * result_beats +: 256] = out_data;
    result_beats++;
    if (result_beats == 8) begin
      result_beats = 0;
      result_done();
    end
  endfunction

  // ==========================================================================
  // Core clock engine: drives at the falling edge, samples after it
  // ==========================================================================
  function automatic void core_reset_begin();
    model_clear();
    ledger_clear();
    beats.delete();
    requests.delete();
    request_data.delete();
    have_current      = 1'b0;
    result_beats      = 0;
    out_held          = 1'b0;
    ready_required    = 1'b0;
    ready_low_cycles  = 0;
    bist_started      = 1'b0;
  endfunction

  function automatic void expand_request(request_t request);
    int          id;
    int          gaps[3];
    bit [1023:0] data;
    if (request.kind == SEND_IDLE) begin
      push_idle(request.length);
      return;
    end
    if (request.kind == SEND_TIME) begin
      time_pending = request.job;
      time_delay   = request.length;
      if (time_delay == 0)
        time_value = time_pending;
      return;
    end
    if (request.data >= 0) begin
      data = request_data[request.data];
      request_data.delete(request.data);
    end else begin
      data = random_elements();
    end
    gaps[0] = request.gap0;
    gaps[1] = request.gap1;
    gaps[2] = request.gap2;
    if (request.kind == SEND_MISFRAMED) begin
      id = add_packet(request.slot, request.job, request.contributor, data, FRAMING, 1'b0,
                      request.gap0 > 0);
      for (int b = 0; b < request.length; b++) begin
        push_beat(id, b, b == request.length - 1, b == request.length - 1);
        if (b == 0)
          push_idle(request.gap0);
      end
      return;
    end
    id = add_packet(request.slot, request.job, request.contributor, data, request.outcome, 1'b1,
                    request.kind == SEND_GAPPED);
    for (int b = 0; b < 4; b++) begin
      push_beat(id, b, b == 3, b == 3);
      if (b < 3)
        push_idle(gaps[b]);
    end
  endfunction

  function automatic void drive_inputs();
    if (time_delay > 0) begin
      time_delay--;
      if (time_delay == 0)
        time_value = time_pending;
    end
    while (!have_current && beats.size() == 0 && requests.size() > 0)
      expand_request(requests.pop_front());
    if (!have_current && beats.size() > 0) begin
      current      = beats.pop_front();
      have_current = 1'b1;
    end
    if (have_current && current.valid) begin
      in_valid       = 1'b1;
      in_last        = current.last;
      in_data        = current.data;
      in_job         = current.job;
      in_slot        = current.slot;
      in_contributor = current.contributor;
    end else begin
      in_valid       = 1'b0;
      if (idle_noise) begin
        in_last        = 1'($urandom);
        in_data        = random_beat();
        in_job         = 16'($urandom);
        in_slot        = 6'($urandom);
        in_contributor = 6'($urandom);
      end
    end

    if (out_ready_burst > 0) begin
      out_ready_burst--;
    end else if (out_ready_percent >= 100) begin
      out_ready_now = 1'b1;
    end else if (out_ready_percent <= 0) begin
      out_ready_now = 1'b0;
    end else begin
      out_ready_now   = ($urandom_range(99) < out_ready_percent);
      out_ready_burst = $urandom_range(3) == 0 ? $urandom_range(12) : 0;
    end
    out_ready = out_ready_now;

    if (time_running)
      time_value++;
    if (time_base != time_value) begin
      time_base = time_value;
      if (!ledger_mode)
        model_time();
    end
  endfunction

  function automatic void check_ready();
    if (ready_first_check) begin
      ready_first_check = 1'b0;
      if (in_ready)
        error("in_ready high in the first cycle after the core reset");
    end
    if (ready_waiting) begin
      if (in_ready) begin
        ready_waiting  = 1'b0;
        ready_required = !bist_started;
      end else if (cycle > ready_deadline) begin
        error("in_ready did not rise within 64 cycles of the core reset");
        ready_waiting = 1'b0;
      end
      return;
    end
    if (ready_low_cycles > 0) begin
      if (in_ready)
        error("in_ready high within four cycles of a held packet's last beat");
      ready_low_cycles--;
      return;
    end
    if (bist_started) begin
      if (cycle > bist_start_cycle + 80 && in_ready)
        error("in_ready high after a memory BIST start");
      return;
    end
    if (ready_required && !in_ready)
      error("in_ready low while the block is idle and configured");
  endfunction

  initial forever begin
    @(negedge clk);
    cycle++;

    // Core reset
    if (core_reset_hold > 0) begin
      if (rst_n)
        core_reset_begin();
      rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_reset_hold--;
    end else if (!rst_n) begin
      rst_n              = 1'b1;
      core_in_reset      = 1'b0;
      ready_waiting      = 1'b1;
      ready_first_check  = reset_checks;
      ready_deadline     = cycle + 64;
    end

    drive_inputs();
    #(clk_period * 0.25);

    if (!rst_n) begin
      if (reset_checks && in_ready)
        error("in_ready high during the core reset");
      if (reset_checks && out_valid)
        error("out_valid high during the core reset");
    end else begin
      check_ready();
      if (have_current) begin
        if (!current.valid) begin
          have_current = 1'b0;
        end else if (in_ready) begin
          have_current = 1'b0;
          beat_taken(current);
        end
      end
      monitor_results();
    end

    if (cycle > watchdog) begin
      max_errors = 0;
      error("watchdog: the run did not finish");
    end
  end

  // ==========================================================================
  // Register ring model and engine
  // ==========================================================================
  typedef struct packed {
    bit        valid;
    int        when;
    bit [31:0] data;
    int        frame;
    int        position;
    int        reset;
  } ring_word_t;

  typedef struct packed {
    bit [31:0] command;
    bit [31:0] data;
    int        words;
    int        gap;
    int        reset;
    int        when;
  } ring_request_t;

  localparam int SEND_NORMAL      = 0;
  localparam int SEND_AFTER_RESET = 1;
  localparam int SEND_ANY_TIME    = 2;

  ring_request_t ring_requests[$];
  ring_word_t  ring_queue[$];
  int          next_frame      = 0;
  int          frames_done     = 0;
  int          frames_expanded = 0;
  bit [31:0]   ring_seen_command [int];
  bit [31:0]   ring_seen_data    [int];

  // Expectation for the word driven in the previous ring cycle
  bit          expect_valid    = 1'b0;
  bit [31:0]   expect_data     = '0;
  bit [31:0]   expect_mask     = '0;
  int          expect_frame    = -1;
  int          expect_position = 0;
  bit          expect_last     = 1'b0;

  // Node state
  int          node_position   = 0;
  bit [31:0]   node_command    = '0;
  bit          node_execute    = 1'b0;

  // Register values on the ring side
  bit [5:0]    register_contributors = 6'd56;
  bit [15:0]   register_timeout      = 16'd1000;
  bit [15:0]   register_grace        = 16'd1000;
  bit          ring_idle_noise       = 1'b1;

  function automatic bit known_address(bit [7:0] address);
    return address <= 8'h04 || (address >= 8'h10 && address <= 8'h18);
  endfunction

  function automatic bit read_only_address(bit [7:0] address);
    return address == ADDRESS_BIST_STATUS || address >= 8'h10;
  endfunction

  // Value a read returns, where the bench knows it
  function automatic bit register_value(bit [7:0] address, output bit [31:0] value);
    value = '0;
    case (address)
      ADDRESS_CONTRIBUTORS: value = {26'd0, register_contributors};
      ADDRESS_TIMEOUT:      value = {16'd0, register_timeout};
      ADDRESS_GRACE:        value = {16'd0, register_grace};
      ADDRESS_BIST_CONTROL: value = '0;
      default: begin
        if (known_address(address))
          return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  function automatic void configuration_changed();
    config_contributors = effective_contributors(int'(register_contributors));
    config_timeout      = core_time(register_timeout);
    config_grace        = core_time(register_grace);
    config_settle       = cycle + 72;
  endfunction

  function automatic void register_write(bit [7:0] address, bit [31:0] value);
    case (address)
      ADDRESS_CONTRIBUTORS: register_contributors = value[5:0];
      ADDRESS_TIMEOUT:      register_timeout      = value[15:0];
      ADDRESS_GRACE:        register_grace        = value[15:0];
      ADDRESS_BIST_CONTROL: begin
        if (value[0] && !bist_started && !core_in_reset) begin
          bist_started     = 1'b1;
          bist_start_cycle = cycle;
          ready_required   = 1'b0;
        end
      end
      default: ;
    endcase
    if (address <= ADDRESS_GRACE)
      configuration_changed();
  endfunction

  function automatic void ring_registers_reset();
    register_contributors = 6'd56;
    register_timeout      = 16'd1000;
    register_grace        = 16'd1000;
    configuration_changed();
  endfunction

  // Expected output of one input word, one ring cycle later
  function automatic void ring_expect(ring_word_t word, bit next_valid);
    bit [1:0]  op;
    bit [5:0]  hop;
    bit [7:0]  address;
    bit [31:0] value;
    expect_frame    = word.frame;
    expect_position = word.position;
    expect_valid    = word.valid && ring_rst_n && ring_ignore == 0;
    expect_data     = word.data;
    expect_mask     = '1;
    if (!expect_valid) begin
      node_position = 0;
      return;
    end

    if (node_position == 0) begin
      op      = word.data[31:30];
      hop     = word.data[29:24];
      address = word.data[23:16];
      node_command  = word.data;
      node_execute  = 1'b0;
      node_position = 1;
      if (word.data[0] || op == OP_NONE || op == OP_RESERVED) begin
      end else if (hop != 0) begin
        expect_data[29:24] = hop - 6'd1;
      end else begin
        expect_data[0] = 1'b1;
        if (!known_address(address) || (op == OP_WRITE && read_only_address(address)))
          expect_data[1] = 1'b1;
        node_execute = next_valid;
      end
    end else begin
      op            = node_command[31:30];
      address       = node_command[23:16];
      node_position = 0;
      if (node_execute && op == OP_READ) begin
        if (register_value(address, value))
          expect_data = value;
        else
          expect_mask = '0;
      end
      if (node_execute && op == OP_WRITE && known_address(address) &&
          !read_only_address(address))
        register_write(address, word.data);
    end
  endfunction

  // Frames leave in order, so a frame is done when its last word has passed
  function automatic void ring_word_seen();
    if (expect_frame >= 0 && expect_last)
      frames_done = expect_frame + 1;
  endfunction

  function automatic void ring_compare();
    if (expect_frame >= 0 && ring_out_valid) begin
      if (expect_position == 0)
        ring_seen_command[expect_frame] = ring_out_data;
      else
        ring_seen_data[expect_frame] = ring_out_data;
    end
    ring_word_seen();
    if (ring_out_valid != expect_valid)
      error($sformatf("ring_out_valid is %0d, expected %0d", ring_out_valid, expect_valid));
    else if (expect_valid && ((ring_out_data ^ expect_data) & expect_mask) != 0)
      error($sformatf("ring word %h, expected %h (mask %h)", ring_out_data, expect_data,
                      expect_mask));
  endfunction

  function automatic bit ring_word_due(int when);
    if (when == SEND_ANY_TIME)
      return 1'b1;
    if (!ring_rst_n || ring_reset_hold > 0)
      return 1'b0;
    return when == SEND_AFTER_RESET || ring_ignore == 0;
  endfunction

  function automatic void ring_expand(ring_request_t request);
    ring_word_t word;
    int         frame;
    frame = frames_expanded++;
    if (request.words == 0) begin
      word       = '0;
      word.frame = -1;
      word.reset = request.reset;
      word.when  = request.when;
      ring_queue.push_back(word);
      return;
    end
    word.valid    = 1'b1;
    word.when     = request.when;
    word.data     = request.command;
    word.frame    = frame;
    word.position = 0;
    word.reset    = request.reset;
    ring_queue.push_back(word);
    if (request.words > 1) begin
      word.data     = request.data;
      word.position = 1;
      word.reset    = 0;
      ring_queue.push_back(word);
    end
    for (int i = 0; i < request.gap; i++) begin
      word       = '0;
      word.frame = -1;
      word.when  = request.when;
      ring_queue.push_back(word);
    end
  endfunction

  initial forever begin : ring_engine
    ring_word_t word;
    bit         next_valid;
    bit         last;
    @(negedge ring_clk);
    ring_cycle++;

    // Ring reset
    if (ring_reset_hold > 0) begin
      if (ring_rst_n) begin
        ring_registers_reset();
        node_position = 0;
      end
      ring_rst_n    = 1'b0;
      ring_in_reset = 1'b1;
      ring_reset_hold--;
    end else if (!ring_rst_n) begin
      ring_rst_n         = 1'b1;
      ring_in_reset      = 1'b0;
      ring_ignore        = 2;
      config_settle      = cycle + 72;
    end else if (ring_ignore > 0) begin
      ring_ignore--;
    end

    // Drive the next word
    while (ring_requests.size() > 0)
      ring_expand(ring_requests.pop_front());
    if (ring_queue.size() > 0 && ring_word_due(ring_queue[0].when)) begin
      word = ring_queue.pop_front();
    end else begin
      word          = '0;
      word.frame    = -1;
    end
    next_valid   = ring_queue.size() > 0 && ring_queue[0].valid;
    ring_in_valid = word.valid;
    ring_in_data  = word.valid ? word.data : (ring_idle_noise ? 32'($urandom) : 32'd0);
    if (word.reset > 0)
      ring_reset_hold = word.reset;

    #(1.0);

    // Check the word driven in the previous cycle
    if (!ring_rst_n) begin
      if (reset_checks && ring_out_valid)
        error("ring_out_valid high during the ring reset");
      ring_word_seen();
    end else begin
      ring_compare();
    end
    last = word.frame >= 0 && !(ring_queue.size() > 0 && ring_queue[0].frame == word.frame);
    ring_expect(word, next_valid);
    expect_last = last;
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Sending
  function automatic void queue_request(int kind, int s, bit [15:0] job, int contributor,
                                        int outcome, int gap0, int gap1, int gap2, int length,
                                        int data);
    request_t request;
    request.kind        = kind;
    request.slot        = 6'(s);
    request.job         = job;
    request.contributor = 6'(contributor);
    request.outcome     = outcome;
    request.gap0        = gap0;
    request.gap1        = gap1;
    request.gap2        = gap2;
    request.length      = length;
    request.data        = data;
    requests.push_back(request);
  endfunction

  function automatic void send(int s, bit [15:0] job, int contributor, int outcome = NO_OUTCOME);
    queue_request(SEND_PACKET, s, job, contributor, outcome, 0, 0, 0, 4, -1);
  endfunction

  function automatic void send_data(int s, bit [15:0] job, int contributor, bit [1023:0] data,
                                    int outcome = NO_OUTCOME);
    request_data[next_data] = data;
    queue_request(SEND_PACKET, s, job, contributor, outcome, 0, 0, 0, 4, next_data);
    next_data++;
  endfunction

  // Idle cycles after beats 0, 1 and 2
  function automatic void send_gapped(int s, bit [15:0] job, int contributor, int gap0, int gap1,
                                      int gap2, int outcome = NO_OUTCOME);
    queue_request((gap0 + gap1 + gap2) > 0 ? SEND_GAPPED : SEND_PACKET, s, job, contributor,
                  outcome, gap0, gap1, gap2, 4, -1);
  endfunction

  // A badly framed packet of a given length, with an optional gap after beat 0
  function automatic void send_misframed(int s, bit [15:0] job, int contributor, int length,
                                         int gap = 0);
    queue_request(SEND_MISFRAMED, s, job, contributor, FRAMING, gap, 0, 0, length, -1);
  endfunction

  function automatic void send_idle(int count);
    queue_request(SEND_IDLE, 0, 16'd0, 0, NO_OUTCOME, 0, 0, 0, count, -1);
  endfunction

  // A time base step, a given number of cycles after the packet before it
  // in the stream has started
  function automatic void send_time(bit [15:0] value, int delay = 0);
    queue_request(SEND_TIME, 0, value, 0, NO_OUTCOME, 0, 0, 0, delay, -1);
  endfunction

  task automatic wait_sent();
    while (requests.size() > 0 || beats.size() > 0 || have_current)
      @(negedge clk);
  endtask

  // All sent and decided, and the pipeline has written everything
  task automatic flush();
    wait_sent();
    wait_cycles(16);
  endtask

  task automatic set_time(bit [15:0] value);
    if (cycle < link_settle && value != time_value && !ledger_mode)
      hazard("time base moved while an expiry may still link a correction slot");
    time_value = value;
    @(negedge clk);
  endtask

  task automatic wait_results(int limit = 4000);
    longint stop;
    bit     pending;
    stop = cycle + limit;
    forever begin
      pending = 1'b0;
      foreach (expected[i])
        if (!expected[i].optional)
          pending = 1'b1;
      if (!pending)
        break;
      if (cycle > stop) begin
        error($sformatf("%0d expected results did not come out, first for slot %0d job %h correction %0d",
                        expected.size(), expected[0].slot, expected[0].job, expected[0].correction));
        expected.delete();
        break;
      end
      @(negedge clk);
    end
  endtask

  // Wait until no result has come out for a while
  task automatic wait_quiet(int quiet = 200, int limit = 20000);
    longint stop;
    stop = cycle + limit;
    while (cycle < last_result_cycle + quiet || result_beats != 0 || out_valid) begin
      if (cycle > stop) begin
        error("results kept coming");
        break;
      end
      @(negedge clk);
    end
  endtask

  // Ring frames
  function automatic bit [31:0] command_word(bit [1:0] op, int hop, bit [7:0] address);
    return {op, 6'(hop), address, 14'd0, 2'b00};
  endfunction

  // A frame waits until the node takes words (SEND_NORMAL) unless a test
  // sends it into the cycles after a ring reset (SEND_AFTER_RESET) or into
  // the reset itself (SEND_ANY_TIME). With no words, the request is one idle
  // cycle that can carry a reset.
  function automatic int ring_enqueue(bit [31:0] command, bit [31:0] data, int words, int gap,
                                      int reset = 0, int when = SEND_NORMAL);
    ring_request_t request;
    request.command = command;
    request.data    = data;
    request.words   = words;
    request.gap     = gap;
    request.reset   = reset;
    request.when    = when;
    ring_requests.push_back(request);
    return next_frame++;
  endfunction

  task automatic ring_wait(int frame, output bit [31:0] command_out, output bit [31:0] data_out);
    longint stop;
    stop = ring_cycle + 300;
    while (frames_done <= frame) begin
      @(negedge ring_clk);
      if (ring_cycle > stop) begin
        error("ring frame did not come back");
        break;
      end
    end
    command_out = '0;
    data_out    = '0;
    if (ring_seen_command.exists(frame)) begin
      command_out = ring_seen_command[frame];
      ring_seen_command.delete(frame);
    end
    if (ring_seen_data.exists(frame)) begin
      data_out = ring_seen_data[frame];
      ring_seen_data.delete(frame);
    end
  endtask

  task automatic ring_frame(bit [31:0] command, bit [31:0] data, int words,
                            output bit [31:0] command_out, output bit [31:0] data_out);
    ring_wait(ring_enqueue(command, data, words, 1), command_out, data_out);
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] value, int settle = 80);
    bit [31:0] command_out;
    bit [31:0] data_out;
    ring_frame(command_word(OP_WRITE, 0, address), value, 2, command_out, data_out);
    if (settle > 0)
      wait_cycles(settle);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] value);
    bit [31:0] command_out;
    ring_frame(command_word(OP_READ, 0, address), $urandom, 2, command_out, value);
  endtask

  task automatic configure(int contributors, int timeout, int grace);
    ring_write(ADDRESS_CONTRIBUTORS, 32'(contributors), 0);
    ring_write(ADDRESS_TIMEOUT, 32'(timeout), 0);
    ring_write(ADDRESS_GRACE, 32'(grace), 0);
    wait_cycles(80);
  endtask

  // Counters are compared once nothing has happened for a while
  task automatic read_counters(output int unsigned values [COUNTERS]);
    bit [31:0] value;
    for (int i = 0; i < counter_total; i++) begin
      ring_read(ADDRESS_COUNTERS + 8'(i), value);
      values[i] = value;
    end
  endtask

  task automatic check_counters(string where);
    int unsigned values [COUNTERS];
    string       names  [COUNTERS];
    names = '{"ACCEPTED", "DUPLICATE", "LATE_SUMMED", "LATE_DROPPED", "CONFLICT", "FRAMING",
              "INVALID", "RELEASED", "CORRECTIONS"};
    flush();
    wait_results();
    wait_cycles(100);
    read_counters(values);
    for (int i = 0; i < COUNTERS; i++)
      if (values[i] != model_counter[i])
        error($sformatf("%s: counter %s reads %0d, expected %0d", where, names[i], values[i],
                        model_counter[i]));
  endtask

  // Ledger phase check: every contribution is counted exactly once
  task automatic check_ledger(string where);
    int unsigned values [COUNTERS];
    int unsigned dropped;
    flush();
    wait_quiet();
    wait_cycles(100);
    read_counters(values);
    dropped = values[DUPLICATE] + values[LATE_DROPPED] + values[CONFLICT] + values[INVALID];
    if (values[ACCEPTED] != ledger_accepted)
      error($sformatf("%s: ACCEPTED is %0d, the aggregation results hold %0d contributions",
                      where, values[ACCEPTED], ledger_accepted));
    if (values[LATE_SUMMED] != ledger_late_summed)
      error($sformatf("%s: LATE_SUMMED is %0d, the correction results hold %0d contributions",
                      where, values[LATE_SUMMED], ledger_late_summed));
    if (values[ACCEPTED] + values[LATE_SUMMED] + dropped != ledger_sent)
      error($sformatf("%s: counters account for %0d contributions, %0d were sent", where,
                      values[ACCEPTED] + values[LATE_SUMMED] + dropped, ledger_sent));
    if (values[RELEASED] != ledger_aggregations)
      error($sformatf("%s: RELEASED is %0d, %0d aggregation results came out", where,
                      values[RELEASED], ledger_aggregations));
    if (values[CORRECTIONS] != ledger_corrections)
      error($sformatf("%s: CORRECTIONS is %0d, %0d correction results came out", where,
                      values[CORRECTIONS], ledger_corrections));
    if (values[FRAMING] != ledger_framing)
      error($sformatf("%s: FRAMING is %0d, %0d badly framed packets were sent", where,
                      values[FRAMING], ledger_framing));
  endtask

  // Resets
  task automatic core_reset(int length = 4);
    core_reset_hold = length;
    while (core_reset_hold > 0)
      @(negedge clk);
  endtask

  task automatic wait_core_ready();
    while (ready_waiting || !rst_n)
      @(negedge clk);
  endtask

  task automatic ring_reset(int length = 4);
    ring_reset_hold = length;
    while (ring_reset_hold > 0)
      @(negedge ring_clk);
  endtask

  task automatic both_resets(int core_length, int ring_length);
    core_reset_hold = core_length;
    ring_reset_hold = ring_length;
    while (core_reset_hold > 0 || ring_reset_hold > 0)
      @(negedge clk);
  endtask

  task automatic wait_ring_settled();
    while (!ring_rst_n || ring_ignore > 0)
      @(negedge ring_clk);
    wait_ring_cycles(1);
  endtask

  // ==========================================================================
  // Traffic generator: two-contributor rounds over random slots
  // ==========================================================================
  int          half_slot [$];
  int          half_first[$];
  bit [15:0]   half_job  [$];
  bit          traffic_abort = 1'b0;
  int          traffic_count = 0;
  bit          traffic_extra = 1'b0;
  bit          traffic_go    = 1'b0;

  // A slot is reused once the result of its last round has come out
  function automatic bit slot_available(int s);
    return !slot_claimed[s] && !slot_reserved[s] &&
           (slot_state[s] == IDLE || slot_state[s] == CLOSED);
  endfunction

  // Tests start the generator and wait for it. It runs in this one process
  // so that its code is not repeated at every call.
  function automatic void traffic_start(int count, bit extra);
    traffic_count = count;
    traffic_extra = extra;
    traffic_go    = 1'b1;
  endfunction

  task automatic traffic_wait();
    while (traffic_go)
      @(negedge clk);
    flush();
    if (out_ready_percent > 0)
      wait_results();
  endtask

  task automatic traffic(int count, bit extra);
    traffic_start(count, extra);
    traffic_wait();
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (traffic_go) begin
        traffic_body(traffic_count, traffic_extra);
        traffic_go = 1'b0;
      end
    end
  end

  // One packet of a stream in which every second contribution completes a
  // slot (CONTRIBUTORS = 2). With extra, one packet in ten is a duplicate,
  // an invalid contribution, a conflict, a late one or a misframed one.
  task automatic traffic_packet(bit extra, bit finish);
    int        s;
    int        i;
    int        candidates[$];
    bit [15:0] job;
    candidates.delete();

    if (extra && !finish && $urandom_range(9) == 0) begin
      case ($urandom_range(5))
        0: if (half_slot.size() > 0) begin
             i = $urandom_range(half_slot.size() - 1);
             send(half_slot[i], half_job[i], half_first[i], DUPLICATE);
             return;
           end
        1: begin
             send($urandom_range(63, 56), 16'($urandom), $urandom_range(55), INVALID);
             return;
           end
        2: begin
             send($urandom_range(55), 16'($urandom), $urandom_range(63, 2), INVALID);
             return;
           end
        3: if (half_slot.size() > 0) begin
             i   = $urandom_range(half_slot.size() - 1);
             job = half_job[i];
             job[15:4] = job[15:4] + 12'd1;
             send(half_slot[i], job, 0, CONFLICT);
             return;
           end
        4: begin
             for (int t = 0; t < slot_total; t++)
               if (slot_state[t] == CLOSED && slot_available(t))
                 candidates.push_back(t);
             if (candidates.size() > 0) begin
               s   = candidates[$urandom_range(candidates.size() - 1)];
               i   = $urandom_range(1);
               job = slot_job[s];
               if ($urandom_range(1))
                 job[3:0] = job[3:0] - 4'($urandom_range(8, 1));
               send(s, job, i, (slot_job[s] == job && slot_bitmap[s][i]) ? DUPLICATE : LATE_DROPPED);
               return;
             end
           end
        default: begin
          send_misframed($urandom_range(55), 16'($urandom), $urandom_range(1),
                         $urandom_range(1) ? $urandom_range(3, 1) : $urandom_range(8, 5),
                         $urandom_range(2));
          return;
        end
      endcase
    end

    // Complete a slot
    if (half_slot.size() > 0 && (finish || half_slot.size() >= 4 || $urandom_range(1))) begin
      i = $urandom_range(half_slot.size() - 1);
      s = half_slot[i];
      if (extra && $urandom_range(15) == 0)
        send_gapped(s, half_job[i], 1 - half_first[i], $urandom_range(2), $urandom_range(2),
                    $urandom_range(3, 1), ACCEPTED);
      else
        send(s, half_job[i], 1 - half_first[i], ACCEPTED);
      half_slot.delete(i);
      half_first.delete(i);
      half_job.delete(i);
      return;
    end
    if (finish)
      return;

    // Open a slot with a newer round or another job
    for (int t = 0; t < slot_total; t++)
      if (slot_available(t))
        candidates.push_back(t);
    while (candidates.size() == 0) begin
      @(negedge clk);
      for (int t = 0; t < slot_total; t++)
        if (slot_available(t))
          candidates.push_back(t);
    end
    s = candidates[$urandom_range(candidates.size() - 1)];
    if (slot_state[s] == CLOSED)
      job = slot_job[s];
    else
      job = job_value(16 + s % 3, $urandom_range(15));
    if ($urandom_range(7) == 0)
      job[15:4] = job[15:4] + 12'd1;
    else
      job[3:0] = job[3:0] + 4'd1;
    slot_claimed[s] = 1'b1;
    half_slot.push_back(s);
    half_first.push_back($urandom_range(1));
    half_job.push_back(job);
    send(s, job, half_first[half_first.size() - 1], ACCEPTED);
  endtask

  task automatic traffic_body(int count, bit extra);
    half_slot.delete();
    half_first.delete();
    half_job.delete();
    for (int n = 0; n < count && !traffic_abort; n++) begin
      traffic_packet(extra, count - n <= half_slot.size());
      while (requests.size() > 1)
        @(negedge clk);
    end
    while (half_slot.size() > 0 && !traffic_abort) begin
      traffic_packet(1'b0, 1'b1);
      while (requests.size() > 1)
        @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    int     count;
    int     first;
    int     last;
    longint start_cycle;
    longint stop_cycle;
    int     releases;
    longint release_start;
    longint release_stop;
    real    per_packet;
    real    per_release;

    if (!$value$plusargs("packets=%d", count))
      count = 4000;
    idle_noise      = 1'b0;
    ring_idle_noise = 1'b0;
    configure(2, 32767, 1000);
    time_running = 1'b1;
    packet_first_cycle.delete();
    packet_first_time.delete();
    result_first_cycle.delete();

    traffic(count, 1'b0);
    flush();
    wait_results();
    time_running = 1'b0;

    // Throughput over the middle of the run
    first       = count / 20;
    last        = packet_first_cycle.size() - 1 - count / 20;
    start_cycle = packet_first_cycle[first];
    stop_cycle  = packet_first_cycle[last];
    per_packet  = real'(stop_cycle - start_cycle) / real'(last - first);
    releases    = 0;
    foreach (result_first_cycle[i]) begin
      if (result_first_cycle[i] >= start_cycle && result_first_cycle[i] <= stop_cycle) begin
        if (releases == 0)
          release_start = result_first_cycle[i];
        release_stop = result_first_cycle[i];
        releases++;
      end
    end
    per_release = releases > 1 ? real'(release_stop - release_start) / real'(releases - 1) : 0.0;
    $display("FIGURE contribution_cycles_per_packet %0.3f", per_packet);
    $display("FIGURE release_cycles_per_release %0.3f", per_release);

    // Steady part of the run, for the power window
    $display("FIGURE workload_start_ns %0.1f", packet_first_time[first]);
    $display("FIGURE workload_end_ns %0.1f", packet_first_time[last]);

    check_counters("workload");
    if (model_counter[ACCEPTED] != 32'(count))
      error($sformatf("workload accepted %0d of %0d packets", model_counter[ACCEPTED], count));
  endtask

  // ==========================================================================
  // Run: duplicates (decisions, configuration and averages)
  // ==========================================================================
  task automatic run_duplicates();
    bit [15:0] job;
    int        bad_contributors[$];
    int        settings[$];
    int        sums[ELEMENTS];

    configure(8, 30000, 1000);
    set_time(16'h1000);

    // Same slot back to back, one full round
    job = job_value(3, 1);
    for (int k = 0; k < 8; k++)
      send(0, job, k, ACCEPTED);
    flush();
    wait_results();

    // Duplicates back to back, while the original is in flight
    job = job_value(3, 2);
    send(1, job, 0, ACCEPTED);
    send(1, job, 0, DUPLICATE);
    send(1, job, 1, ACCEPTED);
    send(1, job, 1, DUPLICATE);
    send(1, job, 1, DUPLICATE);
    send(1, job, 0, DUPLICATE);
    send_gapped(1, job, 2, 0, 2, 0, ACCEPTED);
    send_gapped(1, job, 2, 1, 0, 0, DUPLICATE);
    send(1, job, 2, DUPLICATE);
    for (int k = 3; k < 8; k++)
      send(1, job, k, ACCEPTED);
    send(1, job, 5, DUPLICATE);
    flush();
    wait_results();
    send(1, job, 7, DUPLICATE);
    send(0, job_value(3, 1), 4, DUPLICATE);

    // Invalid slots and contributors leave no trace
    for (int s = 56; s < 64; s++)
      send(s, job_value(4, 0), s % 8, INVALID);
    bad_contributors = '{8, 9, 31, 55, 56, 57, 63};
    foreach (bad_contributors[i])
      send(3, job_value(4, 0), bad_contributors[i], INVALID);
    send(3, job_value(4, 1), 0, ACCEPTED);
    flush();

    // CONTRIBUTORS of 0 and above 56 mean 56
    settings = '{0, 57, 63, 56};
    foreach (settings[i]) begin
      ring_write(ADDRESS_CONTRIBUTORS, 32'(settings[i]));
      send(3, job_value(4, 1), 55 - i, ACCEPTED);
      send(3, job_value(4, 1), 56, INVALID);
      send(3, job_value(4, 1), 63, INVALID);
      send(3, job_value(4, 1), 55 - i, DUPLICATE);
      flush();
    end

    // One contributor: every contribution is a full round
    ring_write(ADDRESS_CONTRIBUTORS, 1);
    send(4, job_value(5, 0), 0, ACCEPTED);
    send(4, job_value(5, 0), 1, INVALID);
    flush();
    wait_results();
    send(4, job_value(5, 1), 0, ACCEPTED);
    send(4, job_value(5, 1), 0, DUPLICATE);
    flush();
    wait_results();
    ring_write(ADDRESS_CONTRIBUTORS, 8);

    // Job values against an open slot (round 14)
    job = job_value(7, 14);
    send(5, job, 0, ACCEPTED);
    send(5, job_value(7, 5), 1, CONFLICT);
    send(5, job_value(7, 6), 1, LATE_DROPPED);
    send(5, job_value(7, 13), 1, LATE_DROPPED);
    send(5, job_value(7, 15), 1, CONFLICT);
    send(5, job_value(9, 14), 1, CONFLICT);
    send(5, job, 0, DUPLICATE);
    for (int k = 1; k < 8; k++)
      send(5, job, k, ACCEPTED);
    flush();
    wait_results();

    // Job values against the closed slot
    send(5, job_value(7, 13), 1, LATE_DROPPED);
    send(5, job_value(7, 6), 2, LATE_DROPPED);
    send(5, job, 3, DUPLICATE);

    // Round 0 is newer than round 14 (modulo 16), and round 14 is then older
    send(5, job_value(7, 0), 2, ACCEPTED);
    send(5, job_value(7, 14), 4, LATE_DROPPED);
    send(5, job_value(7, 15), 4, LATE_DROPPED);
    send(5, job_value(7, 8), 4, LATE_DROPPED);
    send(5, job_value(7, 7), 4, CONFLICT);
    for (int k = 0; k < 8; k++)
      if (k != 2)
        send(5, job_value(7, 0), k, ACCEPTED);
    flush();
    wait_results();

    // Another job reopens a closed slot, and conflicts with an open one
    send(5, job_value(2, 0), 6, ACCEPTED);
    send(5, job_value(7, 0), 6, CONFLICT);
    send(5, job_value(7, 1), 6, CONFLICT);

    // Boundary of newer and older: 7 is newer, 8 is older
    job = job_value(8, 7);
    for (int k = 0; k < 8; k++)
      send(6, job, k, ACCEPTED);
    flush();
    wait_results();
    send(6, job_value(8, 15), 0, LATE_DROPPED);
    send(6, job_value(8, 14), 0, ACCEPTED);
    send(6, job_value(8, 7), 1, LATE_DROPPED);
    send(6, job_value(8, 6), 1, LATE_DROPPED);
    send(6, job_value(8, 5), 1, CONFLICT);

    // Lowered CONTRIBUTORS: an open slot above it waits for its next sum
    job = job_value(10, 3);
    send(13, job, 2, ACCEPTED);
    send(13, job, 3, ACCEPTED);
    send(13, job, 4, ACCEPTED);
    flush();
    ring_write(ADDRESS_CONTRIBUTORS, 2);
    wait_cycles(300);
    send(13, job, 5, INVALID);
    send(13, job, 2, INVALID);
    send(13, job, 1, ACCEPTED);
    send(13, job, 0, LATE_DROPPED);
    flush();
    wait_results();

    // Raised CONTRIBUTORS: a contributor beyond a full round is late
    ring_write(ADDRESS_CONTRIBUTORS, 4);
    send(13, job, 3, DUPLICATE);
    send(13, job, 0, LATE_DROPPED);
    send(6, job_value(8, 14), 1, ACCEPTED);
    send(6, job_value(8, 14), 2, ACCEPTED);
    send(6, job_value(8, 14), 3, ACCEPTED);
    send(5, job_value(2, 0), 0, ACCEPTED);
    send(5, job_value(2, 0), 1, ACCEPTED);
    send(5, job_value(2, 0), 2, ACCEPTED);
    flush();
    wait_results();
    check_counters("duplicates, directed");

    // Averages of every count: one round whose sums span the full range, one
    // of random elements, and rounds that hold every sum near a rounding step
    for (int count = 1; count <= 56; count++) begin
      ring_write(ADDRESS_CONTRIBUTORS, 32'(count));
      for (int k = 0; k < count; k++) begin
        send_data(20 + count % 16, job_value(120 + count, 0), k, spread_elements(count, k),
                  ACCEPTED);
        send(36 + count % 16, job_value(120 + count, 1), k, ACCEPTED);
      end
      flush();
      wait_results();

      find_step_sums(count);
      for (int round = 0; round * ELEMENTS < step_sums.size(); round++) begin
        for (int e = 0; e < ELEMENTS; e++)
          sums[e] = step_sums[(round * ELEMENTS + e) % step_sums.size()];
        for (int k = 0; k < count; k++)
          send_data(20 + round, job_value(200 + count, round), k,
                    split_elements(sums, count, k), ACCEPTED);
      end
      flush();
      wait_results();
    end
    check_counters("duplicates, averages");

    // Random rounds with injected errors and result back pressure
    ring_write(ADDRESS_CONTRIBUTORS, 2);
    out_ready_percent = 60;
    traffic(500, 1'b1);
    flush();
    out_ready_percent = 100;
    wait_results();
    check_counters("duplicates, random");
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================
  task automatic run_framing();
    bit [15:0] job;

    configure(8, 30000, 1000);
    set_time(16'h2000);
    job = job_value(11, 4);

    // Each badly framed packet is followed at once by a good one
    send(10, job, 0, ACCEPTED);
    send_misframed(10, job, 1, 1);
    send(10, job, 1, ACCEPTED);
    send_misframed(10, job, 2, 2);
    send(10, job, 2, ACCEPTED);
    send_misframed(10, job, 3, 3);
    send(10, job, 3, ACCEPTED);
    send_misframed(10, job, 4, 5);
    send(10, job, 4, ACCEPTED);
    send_misframed(10, job, 5, 6);
    send(10, job, 5, ACCEPTED);
    send_misframed(10, job, 6, 9);
    send_misframed(10, job, 6, 2, 3);
    send_misframed(10, job, 6, 1, 5);
    send_misframed(10, job, 6, 6, 2);
    send(10, job, 6, ACCEPTED);
    send_misframed(10, job, 0, 3);
    send_misframed(10, job, 7, 7);
    send_misframed(60, job, 7, 3);
    send_misframed(10, job, 60, 2);
    send(10, job, 7, ACCEPTED);
    flush();
    wait_results();

    // Overlong packets of up to twenty beats, each followed by a good packet
    job = job_value(11, 6);
    for (int length = 5; length <= 20; length++) begin
      send_misframed(14, job, length % 8, length, length % 3);
      if (length % 2 == 0)
        send(14, job, length / 2 - 3, ACCEPTED);
    end
    flush();
    wait_results();

    // A badly framed packet to an idle slot does not open it
    send_misframed(11, job_value(12, 0), 0, 2);
    send_misframed(11, job_value(12, 0), 0, 5, 1);
    flush();
    send(11, job_value(13, 0), 0, ACCEPTED);
    for (int k = 1; k < 8; k++) begin
      send_misframed(11, job_value(13, 0), k, 1 + k % 3);
      send(11, job_value(13, 0), k, ACCEPTED);
    end
    flush();
    wait_results();
    check_counters("framing, directed");

    // Gapped packets are held, then processed with in_ready low four cycles
    job = job_value(11, 5);
    send_gapped(12, job, 0, 1, 0, 0, ACCEPTED);
    send(12, job, 1, ACCEPTED);
    send_gapped(12, job, 2, 0, 1, 0, ACCEPTED);
    send_gapped(12, job, 3, 0, 0, 1, ACCEPTED);
    send_gapped(12, job, 4, 2, 3, 4, ACCEPTED);
    send_gapped(12, job, 5, 50, 0, 0, ACCEPTED);
    send_gapped(12, job, 5, 0, 0, 7, DUPLICATE);
    send(12, job, 6, ACCEPTED);
    send_gapped(12, job, 7, 1, 1, 1, ACCEPTED);
    flush();
    wait_results();

    // Gapped and misframed packets mixed with traffic
    ring_write(ADDRESS_CONTRIBUTORS, 2);
    out_ready_percent = 80;
    traffic(300, 1'b1);
    flush();
    out_ready_percent = 100;
    wait_results();
    check_counters("framing, random");
  endtask

  // ==========================================================================
  // Run: deadline
  // ==========================================================================
  task automatic run_deadline();
    bit [15:0] job;
    bit [15:0] base;
    int        release_id;
    longint    stop;

    configure(6, 100, 200);

    // Expiry on the deadline cycle, not before
    set_time(16'd1000);
    job = job_value(20, 1);
    send(3, job, 0, ACCEPTED);
    send(3, job, 1, ACCEPTED);
    flush();
    set_time(16'd1099);
    wait_cycles(300);
    set_time(16'd1100);
    wait_cycles(300);
    wait_results();

    // Grace: late contributions go to the correction slot
    send(3, job, 2, LATE_SUMMED);
    send(3, job, 2, DUPLICATE);
    send(3, job, 1, DUPLICATE);
    send(3, job_value(20, 0), 3, LATE_DROPPED);
    flush();
    set_time(16'd1299);
    wait_cycles(20);
    send(3, job, 3, LATE_SUMMED);
    flush();
    set_time(16'd1300);
    wait_cycles(20);
    wait_results();
    send(3, job, 4, LATE_DROPPED);
    send(3, job, 0, DUPLICATE);
    send(3, job, 2, LATE_DROPPED);
    flush();

    // Next round during grace
    set_time(16'd2000);
    job = job_value(21, 3);
    send(9, job, 0, ACCEPTED);
    send(9, job, 1, ACCEPTED);
    send(9, job, 2, ACCEPTED);
    flush();
    set_time(16'd2100);
    wait_cycles(300);
    wait_results();
    send(9, job_value(21, 4), 0, ACCEPTED);
    send(9, job_value(21, 4), 1, ACCEPTED);
    send(9, job, 3, LATE_SUMMED);
    send(9, job, 0, DUPLICATE);
    for (int k = 2; k < 6; k++)
      send(9, job_value(21, 4), k, ACCEPTED);
    flush();
    wait_results();
    send(9, job, 4, LATE_SUMMED);
    send(9, job, 3, DUPLICATE);
    flush();
    set_time(16'd2300);
    wait_cycles(20);
    wait_results();
    send(9, job, 5, LATE_DROPPED);
    send(9, job_value(21, 5), 5, ACCEPTED);
    for (int k = 0; k < 5; k++)
      send(9, job_value(21, 5), k, ACCEPTED);
    flush();
    wait_results();

    // Rounds r, r+1 and r+2 on one slot, with late round r contributions
    configure(6, 100, 1000);
    set_time(16'd3000);
    send(12, job_value(22, 15), 0, ACCEPTED);
    send(12, job_value(22, 15), 1, ACCEPTED);
    flush();
    set_time(16'd3100);
    wait_cycles(300);
    wait_results();
    send(12, job_value(22, 0), 0, ACCEPTED);
    send(12, job_value(22, 0), 1, ACCEPTED);
    flush();
    set_time(16'd3200);
    wait_cycles(300);
    wait_results();
    ring_write(ADDRESS_TIMEOUT, 5000);
    send(12, job_value(22, 1), 0, ACCEPTED);
    send(12, job_value(22, 15), 2, LATE_SUMMED);
    send(12, job_value(22, 0), 2, LATE_SUMMED);
    send(12, job_value(22, 1), 2, ACCEPTED);
    flush();
    set_time(16'd4100);
    wait_cycles(20);
    wait_results();
    send(12, job_value(22, 15), 3, LATE_DROPPED);
    send(12, job_value(22, 0), 3, LATE_SUMMED);
    send(12, job_value(22, 1), 3, ACCEPTED);
    flush();
    set_time(16'd4200);
    wait_cycles(20);
    wait_results();
    send(12, job_value(22, 0), 4, LATE_DROPPED);
    send(12, job_value(22, 15), 4, LATE_DROPPED);
    send(12, job_value(22, 1), 4, ACCEPTED);
    send(12, job_value(22, 1), 1, ACCEPTED);
    send(12, job_value(22, 1), 5, ACCEPTED);
    flush();
    wait_results();
    check_counters("deadline, grace and rounds");

    // Nine deadline releases at once, eight correction slots
    configure(8, 100, 200);
    base = 16'd6000;
    set_time(base);
    for (int s = 20; s < 29; s++)
      send(s, job_value(23, 0), 0, ACCEPTED);
    flush();
    set_time(base + 16'd100);
    wait_cycles(300);
    wait_results();
    for (int s = 20; s < 29; s++)
      send(s, job_value(23, 0), 1, LATE_EITHER);
    for (int s = 20; s < 29; s++)
      send(s, job_value(23, 0), 0, DUPLICATE);

    // A tenth expiry finds no correction slot free
    send(29, job_value(23, 0), 0, ACCEPTED);
    flush();
    set_time(base + 16'd200);
    wait_cycles(300);
    wait_results();
    send(29, job_value(23, 0), 1, LATE_DROPPED);
    send(29, job_value(23, 0), 0, DUPLICATE);
    flush();
    set_time(base + 16'd300);
    wait_cycles(20);
    wait_results();
    wait_quiet(300);
    resolve_links(8);
    check_counters("nine releases at once");

    // All eight correction slots are free again
    set_time(base + 16'd1000);
    for (int s = 30; s < 38; s++)
      send(s, job_value(24, 0), 0, ACCEPTED);
    flush();
    set_time(base + 16'd1100);
    wait_cycles(300);
    wait_results();
    for (int s = 30; s < 38; s++)
      send(s, job_value(24, 0), 2, LATE_SUMMED);
    flush();
    set_time(base + 16'd1300);
    wait_cycles(20);
    wait_results();

    // Changed TIMEOUT and GRACE apply to later openings and links
    configure(8, 500, 200);
    set_time(16'd9000);
    send(14, job_value(25, 0), 0, ACCEPTED);
    flush();
    ring_write(ADDRESS_TIMEOUT, 100);
    ring_write(ADDRESS_GRACE, 50);
    send(15, job_value(25, 0), 0, ACCEPTED);
    flush();
    set_time(16'd9100);
    wait_cycles(300);
    wait_results();
    send(15, job_value(25, 0), 1, LATE_SUMMED);
    flush();
    set_time(16'd9149);
    wait_cycles(20);
    send(15, job_value(25, 0), 2, LATE_SUMMED);
    flush();
    set_time(16'd9150);
    wait_cycles(20);
    wait_results();
    send(14, job_value(25, 0), 1, ACCEPTED);
    flush();
    set_time(16'd9500);
    wait_cycles(300);
    wait_results();
    send(14, job_value(25, 0), 2, LATE_SUMMED);
    flush();
    set_time(16'd9549);
    wait_cycles(20);
    send(14, job_value(25, 0), 3, LATE_SUMMED);
    flush();
    set_time(16'd9550);
    wait_cycles(20);
    wait_results();
    check_counters("changed TIMEOUT and GRACE");

    // Time base wrap: deadline and grace end beyond 0xFFFF
    configure(8, 16'h100, 16'h80);
    set_time(16'hFF80);
    send(30, job_value(26, 0), 0, ACCEPTED);
    flush();
    set_time(16'hFFFF);
    wait_cycles(300);
    set_time(16'h007F);
    wait_cycles(300);
    set_time(16'h0080);
    wait_cycles(300);
    wait_results();
    set_time(16'hFE80);
    send(31, job_value(26, 0), 0, ACCEPTED);
    flush();
    set_time(16'hFF80);
    wait_cycles(300);
    wait_results();
    set_time(16'hFFFF);
    wait_cycles(20);
    send(31, job_value(26, 0), 1, LATE_SUMMED);
    flush();
    set_time(16'h0000);
    wait_cycles(20);
    wait_results();
    send(31, job_value(26, 0), 2, LATE_DROPPED);
    flush();

    // Longest and shortest TIMEOUT
    configure(8, 32767, 16'h80);
    set_time(16'h1000);
    send(32, job_value(27, 0), 0, ACCEPTED);
    flush();
    set_time(16'h8FFE);
    wait_cycles(300);
    set_time(16'h8FFF);
    wait_cycles(300);
    wait_results();
    ring_write(ADDRESS_TIMEOUT, 1);
    set_time(16'hA000);
    send(33, job_value(27, 0), 0, ACCEPTED);
    flush();
    set_time(16'hA001);
    wait_cycles(300);
    wait_results();
    check_counters("time base wrap");

    // A deadline passes while traffic streams to other slots
    configure(2, 100, 300);
    set_time(16'h3000);
    send(50, job_value(28, 0), 0, ACCEPTED);
    flush();
    slot_reserved[50] = 1'b1;
    ring_write(ADDRESS_TIMEOUT, 30000);
    traffic_start(600, 1'b0);
    wait_cycles(200);
    set_time(16'h3000 + 16'd100);
    release_id = slot_release[50];
    stop       = cycle + 256 + 200;
    while (!result_seen.exists(release_id) && cycle < stop)
      @(negedge clk);
    if (!result_seen.exists(release_id))
      error("slot 50 was not released within 256 cycles of its deadline during traffic");
    traffic_wait();
    slot_reserved[50] = 1'b0;
    check_counters("deadline during traffic");

    // A running time base across the wrap with full rounds only
    configure(2, 1000, 1000);
    set_time(16'hFE00);
    time_running = 1'b1;
    traffic(300, 1'b0);
    flush();
    wait_results();
    time_running = 1'b0;
    check_counters("running time base");

    // A deadline passes while other slots open at a steady rate. Slot 20's
    // deadline passes as a stream starts that opens a slot every 57 cycles.
    // A late contribution to slot 20 follows the seventh opening, 346 cycles
    // after the deadline, when the slot must have expired. Each trial starts
    // from a core reset, so the trials differ only in the stream's offset,
    // which is swept over 56 cycles.
    configure(56, 1000, 1000);
    job = job_value(29, 0);
    for (int offset = 0; offset < 56; offset++) begin
      base = 16'(2000 * offset);
      core_reset(4);
      wait_cycles(80);
      time_value = base;
      wait_cycles(1);
      send(20, job, 0, ACCEPTED);
      send_idle(20 + offset);
      send_time(base + 16'd1000);
      for (int i = 0; i < 7; i++) begin
        if (i > 0)
          send_idle(53);
        send(30 + i, job, 0, ACCEPTED);
      end
      send(20, job, 1, LATE_SUMMED);
      flush();
      wait_results();
    end
    check_counters("deadline while slots open");

    // A correction slot is free once its packet has been read out. Slot 40's
    // correction slot becomes ready and drains while the seven others are in
    // grace, and no other result drains before slot 48 expires, so slot 48
    // gets a correction slot only if the drained one was freed by its own
    // read out.
    core_reset(4);
    wait_cycles(80);
    configure(8, 100, 1000);
    base = 16'd20000;
    job  = job_value(35, 0);
    set_time(base);
    send(40, job, 0, ACCEPTED);
    flush();
    set_time(base + 16'd100);
    wait_cycles(300);
    wait_results();
    send(40, job, 1, LATE_SUMMED);
    flush();
    set_time(base + 16'd200);
    for (int s = 41; s < 48; s++)
      send(s, job, 0, ACCEPTED);
    flush();
    set_time(base + 16'd300);
    wait_cycles(300);
    wait_results();
    set_time(base + 16'd1050);
    send(48, job, 0, ACCEPTED);
    flush();
    set_time(base + 16'd1100);
    wait_cycles(20);
    wait_results();
    set_time(base + 16'd1150);
    wait_cycles(300);
    wait_results();
    send(48, job, 1, LATE_SUMMED);
    send(48, job, 0, DUPLICATE);
    flush();
    set_time(base + 16'd1300);
    wait_cycles(20);
    set_time(base + 16'd2150);
    wait_cycles(20);
    wait_results();
    check_counters("correction slot freed by its read out");
  endtask


  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic run_backpressure();
    int        start_results;
    int        waiting[$];
    bit [55:0] chosen;
    int        k;

    configure(2, 30000, 1000);
    set_time(16'h3000);

    // Six packets fill the release path while out_ready is low, so the next
    // slots to become ready must wait in the arbiter.
    out_ready_percent = 0;
    for (int s = 30; s < 36; s++) begin
      send(s, job_value(30, 0), 0, ACCEPTED);
      send(s, job_value(30, 0), 1, ACCEPTED);
    end
    flush();
    wait_cycles(100);
    waiting = '{40, 7, 50, 12, 38, 25};
    foreach (waiting[i]) begin
      send(waiting[i], job_value(31, 0), 1, ACCEPTED);
      send(waiting[i], job_value(31, 0), 0, ACCEPTED);
    end
    flush();
    foreach (waiting[i])
      slot_held[waiting[i]] = 1'b1;

    // Waiting slots: a new round conflicts, a repeat is a duplicate
    send(40, job_value(31, 1), 0, CONFLICT);
    send(7, job_value(32, 0), 0, CONFLICT);
    send(50, job_value(31, 0), 1, DUPLICATE);
    send(12, job_value(31, 15), 1, LATE_DROPPED);
    flush();
    wait_cycles(400);

    // Round robin from the last slot granted: 38, 40, 50, then 7, 12, 25
    grant_order   = '{30, 31, 32, 33, 34, 35, 38, 40, 50, 7, 12, 25};
    grant_index   = 0;
    start_results = results_total;
    out_ready_percent = 50;
    wait_results();
    out_ready_percent = 100;
    wait_quiet();
    if (results_total - start_results != 12)
      error($sformatf("%0d results after back pressure, expected 12", results_total - start_results));
    grant_index = -1;
    foreach (waiting[i])
      slot_held[waiting[i]] = 1'b0;
    check_counters("back pressure, round robin");

    // Late contributions while results wait for hundreds of cycles
    configure(4, 100, 500);
    set_time(16'h4000);
    for (int s = 40; s < 47; s++) begin
      send(s, job_value(33, 0), 0, ACCEPTED);
      send(s, job_value(33, 0), 1, ACCEPTED);
    end
    flush();
    out_ready_percent = 0;
    set_time(16'h4000 + 16'd100);
    wait_cycles(300);
    for (int s = 40; s < 47; s++) begin
      send(s, job_value(33, 0), 2, LATE_SUMMED);
      send(s, job_value(33, 0), 0, DUPLICATE);
    end
    flush();
    wait_cycles(400);
    out_ready_percent = 30;
    for (int s = 40; s < 47; s++)
      send(s, job_value(33, 0), 3, LATE_SUMMED);
    flush();
    set_time(16'h4000 + 16'd600);
    wait_cycles(200);
    out_ready_percent = 0;
    wait_cycles(300);
    out_ready_percent = 100;
    wait_results();
    check_counters("back pressure, late contributions");

    // Releases of different counts and bitmaps back to back under back pressure
    configure(56, 100, 300);
    for (int batch = 0; batch < 3; batch++) begin
      set_time(16'h5000 + 16'(1000 * batch));
      for (int s = 0; s < 8; s++) begin
        chosen = '0;
        for (int n = 0; n < 1 + (s + batch) % 7; n++) begin
          k = $urandom_range(55);
          if (!chosen[k])
            send(8 * batch + s, job_value(34 + batch, 0), k, ACCEPTED);
          chosen[k] = 1'b1;
        end
      end
      flush();
      out_ready_percent = 0;
      set_time(16'h5000 + 16'(1000 * batch) + 16'd100);
      wait_cycles(300);
      for (int s = 0; s < 8; s++)
        for (int n = 0; n < (s + batch) % 4; n++)
          send(8 * batch + s, job_value(34 + batch, 0), 56 - 8 * (s % 7) - n - 1, NO_OUTCOME);
      flush();
      set_time(16'h5000 + 16'(1000 * batch) + 16'd400);
      wait_cycles(20);
      out_ready_percent = 40;
      wait_results();
      out_ready_percent = 100;
    end
    check_counters("back pressure, varied headers");

    // Random traffic under heavy back pressure
    configure(2, 30000, 1000);
    out_ready_percent = 25;
    traffic(400, 1'b1);
    flush();
    out_ready_percent = 100;
    wait_results();
    check_counters("back pressure, random");
  endtask

  // ==========================================================================
  // Run: races (first beats swept across expiry, grace end and grant)
  // ==========================================================================
  task automatic run_races();
    int          slots;
    int          contributors;
    int          position;
    bit [15:0]   base;
    bit [15:0]   job;
    bit [15:0]   next_job;
    bit [1023:0] probe;
    bit [1023:0] repeat_data;

    ledger_mode = 1'b1;
    ledger_clear();

    // Expiry: eight or nine slots hold one contribution each. A stream of
    // contributions starts, and the time base reaches the deadline 0 to 3
    // cycles after packet p of it starts. With three contributors the rounds
    // fill around the expiry.
    for (int trial = 0; trial < 16; trial++) begin
      slots        = (trial % 2 == 0) ? 8 : 9;
      contributors = (trial % 4 < 2) ? 56 : 3;
      base         = 16'(1000 * (trial + 1));
      job          = job_value(40 + trial, 0);
      configure(contributors, 100, 400);
      time_value = base;
      wait_cycles(2);
      for (int s = 0; s < slots; s++)
        send(s, job, 0);
      flush();
      wait_cycles($urandom_range(60));
      position = 0;
      for (int k = 1; k <= (contributors == 3 ? 3 : 70 / slots + 1); k++) begin
        for (int s = 0; s < slots; s++) begin
          if (position++ == trial / 4 + 2)
            send_time(base + 16'd100, trial % 4);
          send(s, job, k);
        end
      end
      flush();
      wait_cycles(300);
      time_value = base + 16'd500;
      wait_cycles(20);
      wait_quiet();
      if (trial % 4 == 3)
        check_ledger($sformatf("expiry sweep to trial %0d", trial));
    end

    // Grace end: the time base reaches the end of grace 0 to 31 cycles into a
    // stream of late contributions, in which each slot has one packet every
    // 32 cycles. The odd or the even half of the correction slots already
    // holds one late contribution.
    configure(56, 100, 200);
    for (int trial = 0; trial < 64; trial++) begin
      base = 16'(20000 + 1000 * trial);
      job  = job_value(500 + trial, 0);
      time_value = base;
      wait_cycles(2);
      for (int s = 10; s < 18; s++)
        send(s, job, 0);
      flush();
      time_value = base + 16'd100;
      wait_cycles(300);
      wait_quiet();
      for (int s = 10 + trial / 32; s < 18; s += 2)
        send(s, job, 1);
      flush();
      wait_cycles($urandom_range(40));
      position = 0;
      for (int k = 2; k < 7; k++) begin
        for (int s = 10; s < 18; s++) begin
          if (position++ == (trial % 32) / 4)
            send_time(base + 16'd300, trial % 4);
          send(s, job, k);
        end
      end
      flush();
      wait_quiet();
    end
    check_ledger("grace end sweep");

    // Grant under back pressure: out_ready rises at a known cycle and the
    // first beat of a new round for the waiting slot is swept across it.
    configure(2, 30000, 1000);
    time_value = 16'd100;
    for (int trial = 0; trial < 24; trial++) begin
      job      = job_value(100 + trial, 0);
      next_job = job_value(100 + trial, 1);
      probe    = random_elements();
      out_ready_percent = 0;
      send(20, job_value(200 + trial, 0), 0);
      send(20, job_value(200 + trial, 0), 1);
      send(21, job, 0);
      repeat_data = random_elements();
      send_data(21, job, 1, repeat_data);
      flush();
      wait_cycles(30);
      out_ready_percent = 100;
      send_idle(trial);
      send_data(21, next_job, 0, probe);
      if (trial % 3 == 0)
        send_data(21, job, 1, repeat_data);
      flush();
      wait_quiet(40);
      send(21, next_job, 1);
      send_data(21, next_job, 0, probe);
      flush();
      wait_quiet(40);
    end
    check_ledger("grant sweep under back pressure");

    // Grant without back pressure: the next packet follows the completing
    // packet by 0 to 15 idle cycles.
    for (int trial = 0; trial < 16; trial++) begin
      job         = job_value(300 + trial, 0);
      next_job    = job_value(300 + trial, 1);
      probe       = random_elements();
      repeat_data = random_elements();
      send_data(22, job, 0, repeat_data);
      send(22, job, 1);
      send_idle(trial);
      send_data(22, next_job, 0, probe);
      send_idle(trial / 2);
      send_data(22, job, 0, repeat_data);
      flush();
      wait_quiet(40);
      send(22, next_job, 1);
      send_data(22, next_job, 0, probe);
      flush();
      wait_quiet(40);
    end
    check_ledger("grant sweep without back pressure");

    // Expiry with a running time base and back pressure
    configure(56, 60, 300);
    time_running = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      job = job_value(400 + trial, 0);
      out_ready_percent = (trial % 2) ? 40 : 100;
      for (int k = 0; k < 42; k++)
        send(k % 6 + 8 * (trial % 2), job, k / 6);
      flush();
      wait_cycles(600);
      out_ready_percent = 100;
      wait_quiet();
    end
    time_running = 1'b0;
    check_ledger("running time base");
    ledger_mode = 1'b0;
  endtask

  // ==========================================================================
  // Run: ring
  // ==========================================================================
  task automatic ring_expect_read(bit [7:0] address, bit [31:0] expected_value, string what);
    bit [31:0] value;
    ring_read(address, value);
    if (value != expected_value)
      error($sformatf("%s: register %h reads %h, expected %h", what, address, value,
                      expected_value));
  endtask

  task automatic run_ring();
    bit [31:0]   command_out;
    bit [31:0]   data_out;
    bit [31:0]   command;
    bit [31:0]   value;
    bit [7:0]    unknown [$];
    int          settings[$];
    int          timeouts[$];
    int          graces[$];
    int          frame;
    longint      read_cycle;
    int unsigned low_value;
    int unsigned upper;

    // Reset values
    ring_expect_read(ADDRESS_CONTRIBUTORS, 56, "reset value");
    ring_expect_read(ADDRESS_TIMEOUT, 1000, "reset value");
    ring_expect_read(ADDRESS_GRACE, 1000, "reset value");
    ring_expect_read(ADDRESS_BIST_CONTROL, 0, "reset value");
    ring_expect_read(ADDRESS_BIST_STATUS, 0, "reset value");
    for (int i = 0; i < counter_total; i++)
      ring_expect_read(ADDRESS_COUNTERS + 8'(i), 0, "reset value");

    // Read and write every configuration register
    ring_write(ADDRESS_CONTRIBUTORS, 32'hFFFF_FFC5, 0);
    ring_expect_read(ADDRESS_CONTRIBUTORS, 32'h5, "CONTRIBUTORS, upper bits written");
    settings = '{1, 2, 13, 55, 56, 0, 63};
    foreach (settings[i]) begin
      ring_write(ADDRESS_CONTRIBUTORS, 32'(settings[i]), 0);
      ring_expect_read(ADDRESS_CONTRIBUTORS, 32'(settings[i]), "CONTRIBUTORS");
    end
    timeouts = '{1, 2, 999, 32767, 16'h5A5A};
    graces   = '{32767, 1, 16'h2A5A, 3, 1000};
    foreach (timeouts[i]) begin
      ring_write(ADDRESS_TIMEOUT, 32'(timeouts[i]), 0);
      ring_expect_read(ADDRESS_TIMEOUT, 32'(timeouts[i]), "TIMEOUT");
      ring_write(ADDRESS_GRACE, 32'(graces[i]), 0);
      ring_expect_read(ADDRESS_GRACE, 32'(graces[i]), "GRACE");
    end
    ring_write(ADDRESS_TIMEOUT, 32'hABCD_0123, 0);
    ring_expect_read(ADDRESS_TIMEOUT, 32'h0123, "TIMEOUT, upper bits written");
    ring_write(ADDRESS_BIST_CONTROL, 32'hFFFF_FFFE, 0);
    ring_expect_read(ADDRESS_BIST_CONTROL, 0, "BIST_CONTROL");
    ring_expect_read(ADDRESS_BIST_STATUS, 0, "BIST_STATUS after a write of 0 to BIST_CONTROL");

    // Read-only registers: writes set error and change nothing
    ring_write(ADDRESS_BIST_STATUS, 32'hFFFF_FFFF, 0);
    for (int i = 0; i < COUNTERS; i++)
      ring_write(ADDRESS_COUNTERS + 8'(i), 32'h1234_5678, 0);
    ring_expect_read(ADDRESS_BIST_STATUS, 0, "BIST_STATUS after a write");
    for (int i = 0; i < counter_total; i++)
      ring_expect_read(ADDRESS_COUNTERS + 8'(i), 0, "counter after a write");

    // Unknown addresses: error set, reads return 0
    unknown = '{8'h05, 8'h06, 8'h0F, 8'h19, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
    foreach (unknown[i]) begin
      ring_frame(command_word(OP_READ, 0, unknown[i]), 32'hDEAD_BEEF, 2, command_out, data_out);
      ring_frame(command_word(OP_WRITE, 0, unknown[i]), 32'h0000_0007, 2, command_out, data_out);
    end
    ring_expect_read(ADDRESS_CONTRIBUTORS, 63, "CONTRIBUTORS after unknown writes");

    // Frames for other nodes: hop counts, done frames, ops 0 and 3
    for (int hop = 1; hop < 64; hop += (hop < 4 ? 1 : 7)) begin
      command = command_word(OP_WRITE, hop, ADDRESS_CONTRIBUTORS) | {16'd0, 14'($urandom), 2'b00};
      ring_frame(command, 32'd9, 2, command_out, data_out);
      command = command_word(OP_READ, hop, ADDRESS_TIMEOUT) | {16'd0, 14'($urandom), 2'($urandom)};
      ring_frame(command, $urandom, 2, command_out, data_out);
    end
    ring_frame(command_word(OP_WRITE, 0, ADDRESS_CONTRIBUTORS) | 32'd1, 32'd9, 2, command_out,
               data_out);
    ring_frame(command_word(OP_READ, 0, ADDRESS_GRACE) | 32'd3, 32'h55, 2, command_out, data_out);
    ring_frame(command_word(OP_NONE, 0, ADDRESS_CONTRIBUTORS), 32'd9, 2, command_out, data_out);
    ring_frame(command_word(OP_RESERVED, 0, ADDRESS_CONTRIBUTORS), 32'd9, 2, command_out, data_out);
    ring_frame(command_word(OP_RESERVED, 5, ADDRESS_TIMEOUT), 32'd9, 2, command_out, data_out);
    ring_frame(command_word(OP_NONE, 0, 8'hFF) | 32'hFFFC, 32'd9, 2, command_out, data_out);
    ring_expect_read(ADDRESS_CONTRIBUTORS, 63, "CONTRIBUTORS after frames for other nodes");

    // Reserved bits pass through an executed frame
    command = command_word(OP_READ, 0, ADDRESS_TIMEOUT) | 32'h0000_A5A4;
    ring_frame(command, 32'd0, 2, command_out, data_out);

    // A lone command word is not executed
    ring_frame(command_word(OP_WRITE, 0, ADDRESS_CONTRIBUTORS), 32'd0, 1, command_out, data_out);
    ring_frame(command_word(OP_WRITE, 2, ADDRESS_CONTRIBUTORS), 32'd0, 1, command_out, data_out);
    ring_frame(command_word(OP_READ, 0, ADDRESS_GRACE), 32'd0, 1, command_out, data_out);
    ring_expect_read(ADDRESS_CONTRIBUTORS, 63, "CONTRIBUTORS after a lone command word");

    // Frames back to back, then a lone command word straight after a frame
    void'(ring_enqueue(command_word(OP_WRITE, 0, ADDRESS_GRACE), 32'd77, 2, 0));
    void'(ring_enqueue(command_word(OP_READ, 0, ADDRESS_GRACE), 32'd0, 2, 0));
    void'(ring_enqueue(command_word(OP_WRITE, 0, ADDRESS_TIMEOUT), 32'd66, 2, 0));
    void'(ring_enqueue(command_word(OP_WRITE, 1, ADDRESS_TIMEOUT), 32'd67, 2, 0));
    frame = ring_enqueue(command_word(OP_WRITE, 0, ADDRESS_CONTRIBUTORS), 32'd2, 1, 1);
    ring_wait(frame, command_out, data_out);
    ring_expect_read(ADDRESS_GRACE, 77, "GRACE after frames back to back");
    ring_expect_read(ADDRESS_TIMEOUT, 66, "TIMEOUT after frames back to back");
    ring_expect_read(ADDRESS_CONTRIBUTORS, 63, "CONTRIBUTORS after a trailing lone word");

    // Every counter after traffic of every kind
    configure(2, 30000, 1000);
    set_time(16'h100);
    out_ready_percent = 70;
    traffic(300, 1'b1);
    flush();
    out_ready_percent = 100;
    configure(4, 100, 300);
    for (int s = 0; s < 3; s++) begin
      send(s, job_value(50, 0), 0, ACCEPTED);
      send(s, job_value(50, 0), 1, ACCEPTED);
    end
    flush();
    set_time(16'h100 + 16'd100);
    wait_cycles(300);
    wait_results();
    send(0, job_value(50, 0), 2, LATE_SUMMED);
    send(1, job_value(50, 0), 3, LATE_SUMMED);
    flush();
    set_time(16'h100 + 16'd400);
    wait_cycles(20);
    send(2, job_value(50, 0), 2, LATE_DROPPED);
    check_counters("ring, counters after traffic");
    for (int i = 0; i < COUNTERS; i++)
      if (model_counter[i] == 0)
        error($sformatf("ring run left counter %0d at zero", i));

    // Counter reads during traffic return a value no older than 64 cycles
    configure(2, 30000, 1000);
    traffic_start(200, 1'b0);
    for (int i = 0; i < 20; i++) begin
      ring_read(ADDRESS_COUNTERS + 8'(ACCEPTED), value);
      read_cycle = cycle;
      low_value  = 0;
      upper      = model_counter[ACCEPTED];
      foreach (accepted_history_cycle[j])
        if (accepted_history_cycle[j] <= read_cycle - 64 - 24)
          low_value = accepted_history_value[j];
      if (value < low_value || value > upper)
        error($sformatf("ACCEPTED read %0d during traffic, expected %0d to %0d", value,
                        low_value, upper));
    end
    traffic_wait();
    wait_results();
    check_counters("ring, after reads during traffic");
  endtask

  // ==========================================================================
  // Run: bist
  // ==========================================================================
  // Start a BIST run and poll it to the end, with a second start written
  // after the given number of polls. Returns the cycles from start to done.
  task automatic bist_run(int second_start, output bit [31:0] status, output longint length);
    bit     seen_running;
    int     polls;
    longint start;
    ring_write(ADDRESS_BIST_CONTROL, 1, 0);
    start        = cycle;
    seen_running = 1'b0;
    polls        = 0;
    do begin
      ring_read(ADDRESS_BIST_STATUS, status);
      if (status[0])
        seen_running = 1'b1;
      polls++;
      if (polls == second_start)
        ring_write(ADDRESS_BIST_CONTROL, 1, 0);
    end while (!status[1] && polls < 3000);
    length = cycle - start;
    if (!status[1])
      error("memory BIST did not finish");
    if (!seen_running)
      error("memory BIST never showed running");
    if (status != 32'h6)
      error($sformatf("memory BIST status %h, expected done and passed", status));
  endtask

  task automatic run_bist();
    bit [31:0] status;
    longint    first_length;
    longint    second_length;

    configure(2, 30000, 1000);
    set_time(16'h500);
    traffic(40, 1'b0);
    send(7, job_value(70, 0), 0, ACCEPTED);
    flush();
    wait_results();

    // Start, then poll through the ring
    bist_run(0, status, first_length);
    ring_expect_read(ADDRESS_BIST_CONTROL, 0, "BIST_CONTROL after BIST");

    // A contribution offered now is never taken
    send(7, job_value(70, 0), 1);
    wait_cycles(300);
    if (!have_current && beats.size() == 0 && requests.size() == 0)
      error("a contribution was taken after a memory BIST");

    // A start after the end is ignored, and a ring reset does not restart
    // the block
    ring_write(ADDRESS_BIST_CONTROL, 1, 0);
    wait_cycles(100);
    ring_expect_read(ADDRESS_BIST_STATUS, 32'h6, "BIST_STATUS after a second start");
    ring_reset(4);
    wait_ring_settled();
    wait_cycles(200);
    ring_expect_read(ADDRESS_BIST_STATUS, 32'h6, "BIST_STATUS after a ring reset");

    // The core reset ends it, and the contribution offered waits for in_ready
    core_reset(4);
    send(7, job_value(70, 0), 0, ACCEPTED);
    wait_core_ready();
    flush();
    configure(2, 30000, 1000);
    ring_expect_read(ADDRESS_BIST_STATUS, 0, "BIST_STATUS after the core reset");
    for (int i = 0; i < counter_total; i++)
      ring_expect_read(ADDRESS_COUNTERS + 8'(i), i == ACCEPTED ? 1 : 0,
                       "counter after the core reset");
    send(7, job_value(70, 0), 1, ACCEPTED);
    traffic(300, 1'b1);
    check_counters("after memory BIST");

    // A start while a run is in progress is ignored: the run is not longer
    bist_run(3, status, second_length);
    if (second_length > first_length + first_length / 4)
      error($sformatf("a second BIST start lengthened the run from %0d to %0d cycles",
                      first_length, second_length));
    core_reset(4);
    wait_core_ready();
    configure(2, 30000, 1000);
    traffic(100, 1'b0);
    check_counters("after a second memory BIST");
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================
  task automatic run_reset_core();
    bit [31:0] value;
    bit [31:0] command_out;
    bit [31:0] data_out;
    bit [31:0] framing_before;
    int        frame;

    // Slots in every state: closed 1, correction in grace for 2, draining
    // and ready 3 to 5, open 6, idle 7
    configure(3, 300, 1000);
    set_time(16'd100);
    send(2, job_value(80, 0), 0, ACCEPTED);
    send(2, job_value(80, 0), 1, ACCEPTED);
    flush();
    set_time(16'd400);
    wait_cycles(300);
    wait_results();
    send(2, job_value(80, 0), 2, LATE_SUMMED);
    for (int k = 0; k < 3; k++)
      send(1, job_value(81, 0), k, ACCEPTED);
    send_misframed(8, job_value(81, 0), 0, 2);
    flush();
    wait_results();
    wait_cycles(100);
    ring_read(ADDRESS_COUNTERS + 8'(FRAMING), framing_before);

    out_ready_percent = 0;
    for (int s = 3; s < 6; s++)
      for (int k = 0; k < 3; k++)
        send(s, job_value(82, 0), k, ACCEPTED);
    send(6, job_value(83, 0), 0, ACCEPTED);
    flush();
    wait_cycles(50);
    out_ready_percent = 100;
    wait_cycles(3);
    out_ready_percent = 0;

    // Reset in the middle of a packet and of a result, with ring frames passing
    send(6, job_value(83, 0), 1);
    send(7, job_value(83, 0), 1);
    wait_cycles(5);
    void'(ring_enqueue(command_word(OP_READ, 3, ADDRESS_TIMEOUT), 32'h1234, 2, 1));
    frame = ring_enqueue(command_word(OP_READ, 0, ADDRESS_COUNTERS + 8'(FRAMING)), 32'd0, 2, 1);
    core_reset(4);

    // The first access after the reset waits for in_ready
    out_ready_percent = 100;
    send(6, job_value(83, 0), 0, ACCEPTED);
    ring_wait(frame, command_out, value);
    if (value != framing_before && value != 0)
      error($sformatf("FRAMING read %0d during the core reset, expected %0d or 0", value,
                      framing_before));
    wait_core_ready();
    flush();
    wait_cycles(200);
    ring_expect_read(ADDRESS_CONTRIBUTORS, 3, "CONTRIBUTORS after the core reset");

    // Every slot is idle again: old job values and contributors reopen them
    send(1, job_value(81, 0), 0, ACCEPTED);
    send(2, job_value(80, 0), 2, ACCEPTED);
    send(2, job_value(80, 0), 0, ACCEPTED);
    for (int s = 3; s < 6; s++)
      send(s, job_value(82, 0), 1, ACCEPTED);
    send(6, job_value(83, 0), 1, ACCEPTED);
    send(7, job_value(83, 0), 1, ACCEPTED);
    flush();
    for (int s = 1; s < 8; s++)
      for (int k = 0; k < 3; k++)
        if (slot_state[s] == OPEN && !slot_bitmap[s][k])
          send(s, slot_job[s], k, ACCEPTED);
    flush();
    wait_results();
    check_counters("after the core reset");

    // All eight correction slots are free again
    configure(3, 100, 200);
    set_time(16'd2000);
    for (int s = 10; s < 18; s++)
      send(s, job_value(84, 0), 0, ACCEPTED);
    flush();
    set_time(16'd2100);
    wait_cycles(300);
    wait_results();
    for (int s = 10; s < 18; s++)
      send(s, job_value(84, 0), 1, LATE_SUMMED);
    flush();
    set_time(16'd2300);
    wait_cycles(20);
    wait_results();
    check_counters("correction slots after the core reset");

    // A reset while a gapped packet is held
    send_gapped(20, job_value(85, 0), 0, 3, 0, 0);
    wait_cycles(7);
    core_reset(4);
    wait_core_ready();
    wait_cycles(100);
    check_counters("after a reset on a held packet");

    // A reset in streaming traffic with results under back pressure
    configure(2, 30000, 1000);
    out_ready_percent = 50;
    traffic_start(400, 1'b1);
    wait_cycles(500);
    traffic_abort = 1'b1;
    core_reset(4);
    while (traffic_go)
      @(negedge clk);
    traffic_abort = 1'b0;
    wait_core_ready();
    traffic(200, 1'b1);
    flush();
    out_ready_percent = 100;
    wait_results();
    check_counters("after a reset in streaming traffic");
  endtask

  // ==========================================================================
  // Run: reset_ring
  // ==========================================================================
  task automatic run_reset_ring();
    bit [31:0] command_out;
    bit [31:0] data_out;
    bit [31:0] value;

    // Ring reset in the middle of a frame and of traffic
    configure(4, 1000, 1000);
    set_time(16'd500);
    out_ready_percent = 0;
    for (int s = 40; s < 44; s++)
      for (int k = 0; k < 4; k++)
        send(s, job_value(90, 0), k, ACCEPTED);
    flush();
    config_window_ok = 1'b1;
    out_ready_percent = 100;
    for (int s = 10; s < 30; s++)
      for (int k = 0; k < 3; k++)
        send(s, job_value(91, 0), k, ACCEPTED);
    wait_cycles(20);
    void'(ring_enqueue(command_word(OP_WRITE, 0, ADDRESS_CONTRIBUTORS), 32'd5, 2, 1, 4,
                       SEND_ANY_TIME));
    flush();
    wait_ring_settled();
    wait_cycles(100);
    config_window_ok = 1'b0;
    ring_expect_read(ADDRESS_CONTRIBUTORS, 56, "CONTRIBUTORS after the ring reset");
    ring_expect_read(ADDRESS_TIMEOUT, 1000, "TIMEOUT after the ring reset");
    ring_expect_read(ADDRESS_GRACE, 1000, "GRACE after the ring reset");
    wait_results();
    check_counters("counters across the ring reset");

    // The core uses the reset values: contributor 55 is valid, three do not fill
    send(30, job_value(92, 0), 55, ACCEPTED);
    send(30, job_value(92, 0), 54, ACCEPTED);
    flush();
    wait_cycles(300);
    ring_write(ADDRESS_CONTRIBUTORS, 4);
    for (int s = 10; s < 30; s++)
      send(s, job_value(91, 0), 3, ACCEPTED);
    send(30, job_value(92, 0), 0, ACCEPTED);
    send(30, job_value(92, 0), 1, ACCEPTED);
    flush();
    wait_results();
    check_counters("slots across the ring reset");

    // Words in the first two ring cycles after the ring reset are ignored,
    // and a frame from the third rising edge on is executed
    void'(ring_enqueue(32'd0, 32'd0, 0, 0, 4));
    void'(ring_enqueue(command_word(OP_WRITE, 0, ADDRESS_GRACE), 32'd55, 2, 0, 0,
                       SEND_AFTER_RESET));
    void'(ring_enqueue(command_word(OP_WRITE, 0, ADDRESS_GRACE), 32'd321, 2, 1, 0,
                       SEND_AFTER_RESET));
    wait_ring_settled();
    wait_ring_cycles(4);
    ring_expect_read(ADDRESS_GRACE, 321, "GRACE after a write at the third edge after the ring reset");
    wait_cycles(80);

    // Both resets together, with an access in the first cycle after each
    configure(3, 1000, 1000);
    send(31, job_value(93, 0), 0, ACCEPTED);
    flush();
    config_window_ok = 1'b1;
    both_resets(4, 4);
    send(31, job_value(93, 0), 1, ACCEPTED);
    void'(ring_enqueue(command_word(OP_READ, 2, ADDRESS_TIMEOUT), 32'd0, 2, 1));
    wait_core_ready();
    wait_ring_settled();
    flush();
    wait_cycles(100);
    config_window_ok = 1'b0;
    ring_expect_read(ADDRESS_CONTRIBUTORS, 56, "CONTRIBUTORS after both resets");
    for (int i = 0; i < counter_total; i++)
      ring_expect_read(ADDRESS_COUNTERS + 8'(i), i == ACCEPTED ? 1 : 0,
                       "counter after both resets");
    send(31, job_value(93, 0), 55, ACCEPTED);
    send(31, job_value(93, 0), 1, DUPLICATE);
    flush();

    // Core released while the ring stays in reset: in_ready still rises
    config_window_ok = 1'b1;
    ring_reset_hold  = 40;
    core_reset(4);
    wait_core_ready();
    if (!ring_in_reset)
      error("bench: the ring reset ended before the core was ready");
    send(32, job_value(94, 0), 0, ACCEPTED);
    send(32, job_value(94, 0), 55, ACCEPTED);
    void'(ring_enqueue(command_word(OP_WRITE, 0, ADDRESS_GRACE), 32'd55, 2, 1, 0, SEND_ANY_TIME));
    flush();
    wait_ring_settled();
    wait_cycles(100);
    config_window_ok = 1'b0;
    ring_expect_read(ADDRESS_GRACE, 1000, "GRACE after a write during the ring reset");
    ring_write(ADDRESS_CONTRIBUTORS, 3);
    send(32, job_value(94, 0), 1, ACCEPTED);
    flush();
    wait_results();
    check_counters("after both resets");
  endtask

  // ==========================================================================
  // Run: reset_sweep (resets in each cycle of a configuration transfer)
  // ==========================================================================
  // Contributor 0 has been sent: check that the core uses the value
  task automatic check_contributors(int contributors, int s, bit [15:0] job);
    send(s, job, contributors, INVALID);
    for (int k = 1; k < contributors; k++)
      send(s, job, k, ACCEPTED);
    flush();
    wait_results();
  endtask

  task automatic run_reset_sweep();
    bit [31:0] command_out;
    bit [31:0] data_out;
    int        contributors;

    configure(3, 30000, 1000);
    set_time(16'd50);

    // Core reset at each clk cycle after a CONTRIBUTORS write
    for (int offset = 0; offset < 40; offset++) begin
      contributors = 3 + offset % 3;
      ring_frame(command_word(OP_WRITE, 0, ADDRESS_CONTRIBUTORS), 32'(contributors), 2,
                 command_out, data_out);
      wait_cycles(offset);
      core_reset(4);
      config_settle = 0;
      send(offset % 56, job_value(100, offset % 16), 0, ACCEPTED);
      wait_core_ready();
      flush();
      check_contributors(contributors, offset % 56, job_value(100, offset % 16));
    end
    check_counters("core reset sweep");

    // Ring reset at each ring cycle after a CONTRIBUTORS write
    for (int offset = 0; offset < 20; offset++) begin
      ring_frame(command_word(OP_WRITE, 0, ADDRESS_CONTRIBUTORS), 32'(3 + offset % 2), 2,
                 command_out, data_out);
      wait_ring_cycles(offset);
      ring_reset(4);
      wait_ring_settled();
      wait_cycles(80);
      ring_expect_read(ADDRESS_CONTRIBUTORS, 56, "CONTRIBUTORS after a ring reset");
      send(offset, job_value(101, offset % 16), 55, ACCEPTED);
      flush();
      ring_write(ADDRESS_CONTRIBUTORS, 32'(2 + offset % 3));
      send(offset + 20, job_value(101, offset % 16), 0, ACCEPTED);
      check_contributors(2 + offset % 3, offset + 20, job_value(101, offset % 16));
      check_counters($sformatf("ring reset sweep %0d", offset));
    end

    // Both resets at each ring cycle after a write
    for (int offset = 0; offset < 8; offset++) begin
      ring_frame(command_word(OP_WRITE, 0, ADDRESS_CONTRIBUTORS), 32'd4, 2, command_out, data_out);
      wait_ring_cycles(offset);
      both_resets(4, 4);
      wait_core_ready();
      wait_ring_settled();
      wait_cycles(80);
      ring_write(ADDRESS_CONTRIBUTORS, 32'(2 + offset % 2));
      send(offset + 40, job_value(102, offset), 0, ACCEPTED);
      check_contributors(2 + offset % 2, offset + 40, job_value(102, offset));
      check_counters($sformatf("both resets %0d", offset));
    end
  endtask

  // ==========================================================================
  // Run: start (registers and macros start at random values)
  // ==========================================================================
  task automatic run_start();
    ring_expect_read(ADDRESS_CONTRIBUTORS, 56, "reset value");
    ring_expect_read(ADDRESS_TIMEOUT, 1000, "reset value");
    ring_expect_read(ADDRESS_GRACE, 1000, "reset value");
    ring_expect_read(ADDRESS_BIST_STATUS, 0, "reset value");
    for (int i = 0; i < counter_total; i++)
      ring_expect_read(ADDRESS_COUNTERS + 8'(i), 0, "reset value");

    // Every slot opens fresh and releases exactly its own elements
    configure(1, 30000, 1000);
    set_time(16'h7000);
    for (int s = 0; s < 56; s++)
      send(s, job_value(110, s % 16), 0, ACCEPTED);
    flush();
    wait_results();

    // Every correction slot is free
    configure(2, 100, 200);
    for (int s = 0; s < 8; s++)
      send(s * 7, job_value(111, 0), 0, ACCEPTED);
    flush();
    set_time(16'h7000 + 16'd100);
    wait_cycles(300);
    wait_results();
    for (int s = 0; s < 8; s++)
      send(s * 7, job_value(111, 0), 1, LATE_SUMMED);
    flush();
    set_time(16'h7000 + 16'd300);
    wait_cycles(20);
    wait_results();
    configure(2, 30000, 1000);
    traffic(200, 1'b1);
    flush();
    wait_results();
    check_counters("start from a random state");
  endtask

  // ==========================================================================
  // Run: config_range (TIMEOUT and GRACE written outside 1 to 32,767)
  // ==========================================================================
  // Each value is checked one time base step before the deadline or grace
  // end that the core's copy gives, and at it. A core that took the value as
  // written would find the deadline of 0, 40,000 or 65,535 already passed,
  // and that of 32,768 one step after the check.
  task automatic run_config_range();
    int        written[6];
    bit [15:0] taken  [6];
    bit [15:0] base;
    bit [15:0] link;
    bit [15:0] job;
    int        s;

    written = '{0, 1, 32767, 32768, 40000, 65535};
    taken   = '{16'd1, 16'd1, 16'd32767, 16'd32767, 16'd32767, 16'd32767};
    configure(4, 100, 100);
    base = 16'd1000;
    s    = 0;

    // TIMEOUT in turn, GRACE at 100
    foreach (written[i]) begin
      ring_write(ADDRESS_TIMEOUT, 32'(written[i]));
      ring_expect_read(ADDRESS_TIMEOUT, 32'(written[i]), "TIMEOUT outside 1 to 32,767");
      job = job_value(120, i);
      set_time(base);
      send(s, job, 0, ACCEPTED);
      flush();
      set_time(base + taken[i] - 16'd1);
      send(s, job, 1, ACCEPTED);
      flush();
      wait_cycles(300);
      set_time(base + taken[i]);
      wait_cycles(300);
      wait_results();
      send(s, job, 2, LATE_SUMMED);
      send(s, job, 1, DUPLICATE);
      flush();
      set_time(base + taken[i] + 16'd100);
      wait_cycles(20);
      wait_results();
      send(s, job, 3, LATE_DROPPED);
      flush();
      base = base + taken[i] + 16'd1000;
      s++;
    end
    check_counters("TIMEOUT outside 1 to 32,767");

    // GRACE in turn, TIMEOUT at 100
    ring_write(ADDRESS_TIMEOUT, 100);
    foreach (written[i]) begin
      ring_write(ADDRESS_GRACE, 32'(written[i]));
      ring_expect_read(ADDRESS_GRACE, 32'(written[i]), "GRACE outside 1 to 32,767");
      job  = job_value(121, i);
      link = base + 16'd100;
      set_time(base);
      send(s, job, 0, ACCEPTED);
      flush();
      set_time(link);
      wait_cycles(300);
      wait_results();
      send(s, job, 1, LATE_SUMMED);
      flush();
      set_time(link + taken[i] - 16'd1);
      wait_cycles(20);
      send(s, job, 2, LATE_SUMMED);
      send(s, job, 1, DUPLICATE);
      flush();
      set_time(link + taken[i]);
      wait_cycles(20);
      wait_results();
      send(s, job, 3, LATE_DROPPED);
      flush();
      base = link + taken[i] + 16'd1000;
      s++;
    end
    ring_expect_read(ADDRESS_TIMEOUT, 100, "TIMEOUT after the GRACE values");
    check_counters("GRACE outside 1 to 32,767");
  endtask

  // ==========================================================================
  // Run: dropped_stream (full slot behind back-to-back badly framed packets)
  // ==========================================================================
  task automatic run_dropped_stream();
    bit [15:0] job;
    bit [15:0] stream_job;
    longint    filled;
    longint    latency;

    ring_write(ADDRESS_CONTRIBUTORS, 2);
    job        = job_value(12'h340, 0);
    stream_job = job_value(12'h341, 0);
    packet_first_cycle.delete();
    result_first_cycle.delete();

    // Fill slot 10, then 150 two-beat packets
    send(10, job, 0, ACCEPTED);
    send(10, job, 1, ACCEPTED);
    for (int i = 0; i < 150; i++)
      send_misframed(40, stream_job, i % 2, 2);
    flush();
    wait_results();

    // Stream shape
    if (packet_first_cycle.size() != 152 ||
        packet_first_cycle[2] - packet_first_cycle[1] != 4 ||
        packet_first_cycle[151] - packet_first_cycle[2] != 298)
      error("the dropped packets did not follow slot 10's packets back to back");

    // Release latency
    // At an idle port slot 10's first result beat comes 18 cycles after the
    // first beat of the packet that filled it. The bound allows one packet
    // time (4 cycles) more.
    filled = packet_first_cycle[1];
    if (result_first_cycle.size() != 1) begin
      error($sformatf("%0d results came out, slot 10's alone expected", result_first_cycle.size()));
    end else begin
      latency = result_first_cycle[0] - filled;
      if (latency > 22)
        error($sformatf("slot 10's first result beat came %0d cycles after it was filled, bound 22",
                        latency));
    end
    check_counters("dropped_stream");

    // Slot 40 still idle
    send(40, stream_job, 0, ACCEPTED);
    send(40, stream_job, 1, ACCEPTED);
    flush();
    wait_results();
    check_counters("dropped_stream, slot 40 after the stream");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Clocks start once the plusargs are read
  bit    clocks_on      = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // Each run is its own process, which keeps the simulator's functions small
  string run_names [14] = '{"workload", "duplicates", "framing", "deadline", "backpressure",
                            "races", "ring", "bist", "reset_core", "reset_ring", "reset_sweep",
                            "start", "config_range", "dropped_stream"};
  string run_list [$];
  int    run_selected   = -1;
  bit    run_finished   = 1'b0;

  initial begin wait (run_selected == 0);  run_workload();       run_finished = 1'b1; end
  initial begin wait (run_selected == 1);  run_duplicates();     run_finished = 1'b1; end
  initial begin wait (run_selected == 2);  run_framing();        run_finished = 1'b1; end
  initial begin wait (run_selected == 3);  run_deadline();       run_finished = 1'b1; end
  initial begin wait (run_selected == 4);  run_backpressure();   run_finished = 1'b1; end
  initial begin wait (run_selected == 5);  run_races();          run_finished = 1'b1; end
  initial begin wait (run_selected == 6);  run_ring();           run_finished = 1'b1; end
  initial begin wait (run_selected == 7);  run_bist();           run_finished = 1'b1; end
  initial begin wait (run_selected == 8);  run_reset_core();     run_finished = 1'b1; end
  initial begin wait (run_selected == 9);  run_reset_ring();     run_finished = 1'b1; end
  initial begin wait (run_selected == 10); run_reset_sweep();    run_finished = 1'b1; end
  initial begin wait (run_selected == 11); run_start();          run_finished = 1'b1; end
  initial begin wait (run_selected == 12); run_config_range();   run_finished = 1'b1; end
  initial begin wait (run_selected == 13); run_dropped_stream(); run_finished = 1'b1; end

  // A test name may list runs separated by commas, done in that order
  function automatic void split_runs(string names);
    int first;
    run_list.delete();
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names.getc(i) == ",") begin
        run_list.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // Each run after the first starts from both resets, with the stimulus
  // settings of a fresh start, once the results of the run before are in
  task automatic restart_between_runs();
    flush();
    wait_results();
    if (expected.size() != 0)
      error($sformatf("%0d expected results never came out", expected.size()));
    out_ready_percent = 100;
    idle_noise        = 1'b1;
    ring_idle_noise   = 1'b1;
    time_running      = 1'b0;
    config_window_ok  = 1'b0;
    grant_index       = -1;
    both_resets(4, 4);
    wait_core_ready();
    wait_ring_settled();
    wait_cycles(10);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model_clear();
    ledger_clear();

    // Both resets fall before the first clock edge. A reset held low from
    // time zero would give the asynchronous reset paths no edge to act on.
    #0.1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    clocks_on  = 1'b1;

    // Power-up reset of both domains
    split_runs(test_name);
    watchdog = 0;
    foreach (run_list[r])
      watchdog += (run_list[r] == "races") ? 200000 : 120000;
    core_reset_hold = 24;
    ring_reset_hold = 8;
    wait_cycles(1);
    wait_core_ready();
    wait_ring_settled();
    wait_cycles(10);
    reset_checks = 1'b1;

    foreach (run_list[r]) begin
      if (r > 0)
        restart_between_runs();
      run_selected = -1;
      run_finished = 1'b0;
      foreach (run_names[i])
        if (run_list[r] == run_names[i])
          run_selected = i;
      if (run_selected < 0)
        error({"unknown test ", run_list[r]});
      while (!run_finished)
        @(negedge clk);
    end

    flush();
    wait_results();
    if (expected.size() != 0)
      error($sformatf("%0d expected results never came out", expected.size()));
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
