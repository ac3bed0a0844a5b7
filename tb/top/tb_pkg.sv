// Shared state, log and CRCs of the top-level testbench
`timescale 1ns/1ps

package tb_pkg;

  // Output log
  integer log_fd = 0;
  int unsigned tb_errors = 0;
  int unsigned cell_errors = 0;

  // Credit bookkeeping, unwrapped counts per queue
  int unsigned delayed_received[128];
  int unsigned grant_sent[128];

  // Activity seen by drain
  real last_cell_ns = 0.0;
  int unsigned frames_pending = 0;

  // Latency measurements of fanout-one frames, numbered in stimulus order; measurement m lives in slot
  // m % MEASUREMENT_SLOTS until the first cell of its copy arrives
  localparam int MEASUREMENT_SLOTS = 128;
  localparam int MEASURE_FREE = 0;
  localparam int MEASURE_QUEUED = 1;
  localparam int MEASURE_ON_WIRE = 2;
  localparam int MEASURE_SENT = 3;
  int measure_state[MEASUREMENT_SLOTS];
  int measure_number[MEASUREMENT_SLOTS];
  int measure_queue[MEASUREMENT_SLOTS];
  real measure_max_ns[MEASUREMENT_SLOTS];
  real measure_byte_end_ns[MEASUREMENT_SLOTS];
  real measure_frame_end_ns[MEASUREMENT_SLOTS];
  int measure_length[MEASUREMENT_SLOTS];
  logic [7:0] measure_prefix[MEASUREMENT_SLOTS][56];
  int measurements = 0;
  int measurements_outstanding = 0;
  int measurements_most_outstanding = 0;

  function automatic int measure_slot(input int number);
    return number % MEASUREMENT_SLOTS;
  endfunction

  function automatic void measure_release(input int slot);
    measure_state[slot] = MEASURE_FREE;
    measurements_outstanding--;
  endfunction

  function automatic string time_text(input real ns);
    return $sformatf("%0d", longint'(ns));
  endfunction

  task automatic log_line(input string text);
    if (log_fd != 0) begin
      $fdisplay(log_fd, "%s", text);
      $fflush(log_fd);
    end
  endtask

  task automatic report_tb_error(input string text);
    tb_errors++;
    log_line({"tb_error ", text});
    $display("tb_error %s", text);
  endtask

  task automatic report_cell_error(input real ns, input int link, input string text);
    cell_errors++;
    log_line($sformatf("cell_error %s %0d %s", time_text(ns), link, text));
    $display("cell_error %s %0d %s", time_text(ns), link, text);
  endtask

  // IEEE 802.3 CRC-32, reflected, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  // CRC-16 0x1021, MSB first, one byte
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] c;
    c = crc ^ {value, 8'd0};
    for (int i = 0; i < 8; i++)
      c = c[15] ? ((c << 1) ^ 16'h1021) : (c << 1);
    return c;
  endfunction

  // CRC-8 0x07, MSB first, one byte
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] value);
    logic [7:0] c;
    c = crc ^ value;
    for (int i = 0; i < 8; i++)
      c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
    return c;
  endfunction

endpackage
