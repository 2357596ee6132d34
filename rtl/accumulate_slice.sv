// ============================================================================
// accumulate_slice.sv : one bank pair with its accumulate lanes
// ============================================================================
module accumulate_slice #(
  parameter int PAIR = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         beat_read,
  input  logic [5:0]   beat_read_row,
  input  logic [255:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_write,
  input  logic [5:0]   beat_write_row,
  input  logic         release_request,
  input  logic [5:0]   release_row,
  output logic         release_accept,
  output logic [511:0] release_sums,
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_fail
);

  logic         read_delay_1;
  logic         read_delay_2;
  logic         read_delay_3;
  logic         release_load;
  logic         bank_enable;
  logic [5:0]   bank_address;
  logic [511:0] bank_read_data;
  logic [255:0] beat_register;
  logic [511:0] read_register;
  logic [511:0] sums_register;
  logic [511:0] sums_next;
  logic         beat_clock;
  logic         read_clock;
  logic         sums_clock;
  logic         release_clock;

  // Beat schedule
  // A beat's write comes three edges after its read. A release read takes
  // an edge with no beat read and no bank write, so a beat whose packet
  // commits nothing holds no edge from it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay_1 <= 1'b0;
      read_delay_2 <= 1'b0;
      read_delay_3 <= 1'b0;
      release_load <= 1'b0;
    end else begin
      read_delay_1 <= beat_read;
      read_delay_2 <= read_delay_1;
      read_delay_3 <= read_delay_2;
      release_load <= release_accept;
    end
  end

  assign release_accept = release_request && !beat_read && !beat_write;

  // Bank port
  assign bank_enable  = beat_read || beat_write || release_accept;
  assign bank_address = beat_read ? beat_read_row : (beat_write ? beat_write_row : release_row);

  sram_bank u_bank_low (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (bank_enable),
    .write        (beat_write),
    .address      (bank_address),
    .write_data   (sums_register[255:0]),
    .read_data    (bank_read_data[255:0]),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[0])
  );

  sram_bank u_bank_high (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (bank_enable),
    .write        (beat_write),
    .address      (bank_address),
    .write_data   (sums_register[511:256]),
    .read_data    (bank_read_data[511:256]),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[1])
  );

  // Data register clocks
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_read),
    .test_enable (scan_enable),
    .gated_clk   (beat_clock)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_delay_1),
    .test_enable (scan_enable),
    .gated_clk   (read_clock)
  );

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (read_delay_2),
    .test_enable (scan_enable),
    .gated_clk   (sums_clock)
  );

  clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_load),
    .test_enable (scan_enable),
    .gated_clk   (release_clock)
  );

  // Beat and read data
  always_ff @(posedge beat_clock) begin
    beat_register <= beat_data;
  end

  always_ff @(posedge read_clock) begin
    read_register <= bank_read_data;
  end

  // Accumulate lanes
  // Element e of the beat goes to sum e, the low bank holding sums 0 to 15.
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      logic [15:0] element;
      element = {{8{beat_register[8 * lane + 7]}}, beat_register[8 * lane +: 8]};
      if (beat_first) begin
        sums_next[16 * lane +: 16] = element;
      end else begin
        sums_next[16 * lane +: 16] = read_register[16 * lane +: 16] + element;
      end
    end
  end

  always_ff @(posedge sums_clock) begin
    sums_register <= sums_next;
  end

  // Release register
  always_ff @(posedge release_clock) begin
    release_sums <= bank_read_data;
  end

  // Schedule checks
  always @(posedge clk) begin
    if (rst_n) begin
      write_alone: assert (!(beat_write && (beat_read || release_accept)))
        else $error("pair %0d: bank write meets a read at the same edge", PAIR);
      write_after_read: assert (!beat_write || read_delay_3)
        else $error("pair %0d: bank write not three edges after its read", PAIR);
    end
  end

endmodule
