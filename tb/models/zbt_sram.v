// 1Mx36 pipelined ZBT SRAM with protocol and timing checks and bit-flip injection
`timescale 1ns/1ps

module zbt_sram #(
  parameter DEVICE = 0,
  parameter ADDRESS_BITS = 20,
  // Edges after the address edge at which read data is launched (1 to 4). A pipelined ZBT part
  // launches it at the next edge, so 1 (GSI 36Mb Pipelined and Flow Through Synchronous NBT SRAM
  // data sheet, Functional Details, Pipeline Mode Read and Write Operations; assumed).
  parameter READ_LATENCY = 1,
  // 166 MHz grade at 2.5 V, assumed figures whose sources the clock and reset plan names under SRAM
  // clock phase. HOLD_NS was not found in those data sheets and is a typical figure.
  parameter real CLOCK_TO_OUTPUT_NS = 3.5,
  parameter real OUTPUT_HOLD_NS = 1.5,
  parameter real CLOCK_TO_HIGH_Z_NS = 3.0,
  parameter real CLOCK_TO_LOW_Z_NS = 1.5,
  parameter real SETUP_NS = 1.5,
  parameter real HOLD_NS = 0.5,
  parameter MESSAGE_LIMIT = 20
) (
  input  wire                    clock,
  input  wire [ADDRESS_BITS-1:0] address,
  inout  wire [35:0]             data,
  input  wire                    write_n,
  input  wire                    advance_n,
  input  wire                    chip_enable_n,
  input  wire                    output_enable_n,
  input  wire                    clock_enable_n,
  input  wire [3:0]              byte_write_n,
  input  wire                    check_enable,
  input  wire [31:0]             log_descriptor,
  output wire                    driving,
  output wire                    driving_valid
);

  localparam DEPTH = 1 << ADDRESS_BITS;
  localparam [1:0] OP_NONE = 2'd0, OP_READ = 2'd1, OP_WRITE = 2'd2;

  reg [35:0] memory [0:DEPTH-1];
  reg        written [0:DEPTH-1];

  // Pipeline: stage k holds the command of k+1 enabled edges ago
  reg [1:0]              stage_op [0:3];
  reg [ADDRESS_BITS-1:0] stage_address [0:3];
  reg [1:0]              burst_op;
  reg [ADDRESS_BITS-1:0] burst_address;

  // Output driver; the testbench checks the bus for a second driver, where the FPGA's drive is visible
  reg [35:0] out_value;
  reg        out_enable;
  reg        out_valid;
  reg [35:0] read_value;
  assign driving = out_enable && output_enable_n === 1'b0;
  assign driving_valid = driving && out_valid;
  assign data = driving ? out_value : 36'bz;

  // Statistics and errors
  integer reads, writes, errors, timing_errors, messages;
  realtime last_rise, last_control_change, last_data_change, last_write_capture;

  integer i;
  initial begin
    for (i = 0; i < 4; i = i + 1) begin
      stage_op[i] = OP_NONE;
      stage_address[i] = {ADDRESS_BITS{1'b0}};
    end
    for (i = 0; i < DEPTH; i = i + 1)
      written[i] = 1'b0;
    burst_op = OP_NONE;
    burst_address = {ADDRESS_BITS{1'b0}};
    out_value = 36'd0;
    out_enable = 1'b0;
    out_valid = 1'b0;
    reads = 0;
    writes = 0;
    errors = 0;
    timing_errors = 0;
    messages = 0;
    last_rise = -100.0;
    last_control_change = -100.0;
    last_data_change = -100.0;
    last_write_capture = -100.0;
  end

  task report;
    input [8*120-1:0] text;
    begin
      errors = errors + 1;
      if (messages < MESSAGE_LIMIT) begin
        messages = messages + 1;
        $fdisplay(log_descriptor, "tb_error sram %0d at %0d ns: %0s", DEVICE, $rtoi($realtime), text);
        $display("tb_error sram %0d at %0d ns: %0s", DEVICE, $rtoi($realtime), text);
      end
    end
  endtask

  task report_timing;
    input [8*60-1:0] text;
    input real margin;
    begin
      errors = errors + 1;
      timing_errors = timing_errors + 1;
      if (messages < MESSAGE_LIMIT) begin
        messages = messages + 1;
        $fdisplay(log_descriptor, "tb_error sram %0d at %0d ns: %0s, %0.3f ns", DEVICE, $rtoi($realtime), text,
                  margin);
        $display("tb_error sram %0d at %0d ns: %0s, %0.3f ns", DEVICE, $rtoi($realtime), text, margin);
      end
    end
  endtask

  // Flip stored bits, for error injection
  task flip;
    input [ADDRESS_BITS-1:0] flip_address;
    input integer bit_index;
    begin
      memory[flip_address][bit_index] = ~memory[flip_address][bit_index];
    end
  endtask

  // Input timing
  always @(address or write_n or advance_n or chip_enable_n or clock_enable_n or byte_write_n) begin
    last_control_change = $realtime;
    if (check_enable && $realtime - last_rise < HOLD_NS)
      report_timing("address or control changed after the clock edge", $realtime - last_rise);
  end

  always @(data) begin
    if (!out_enable) begin
      last_data_change = $realtime;
      if (check_enable && $realtime - last_write_capture < HOLD_NS)
        report_timing("write data changed after the clock edge", $realtime - last_write_capture);
    end
  end

  // Bus turnaround: the FPGA must have let go of the data pins by the time our outputs turn on
  event turning_on;
  integer turnaround_check;
  integer turnarounds_driven;

  initial begin
    turnarounds_driven = 0;
    if (!$value$plusargs("sram_turnaround_check=%d", turnaround_check))
      turnaround_check = 1;
  end

  always @(turning_on) begin
    #(CLOCK_TO_LOW_Z_NS - 0.01);
    if (check_enable && output_enable_n === 1'b0 && data !== 36'bz) begin
      turnarounds_driven = turnarounds_driven + 1;
      if (turnaround_check != 0)
        report("outputs turn on while the FPGA still drives the data pins");
    end
  end

  // With +log_sram_reads=1 device 0 logs an `sram_read` line for every word read, at the edge that loads
  // or advances its address
  integer log_reads;

  initial begin
    if (!$value$plusargs("log_sram_reads=%d", log_reads))
      log_reads = 0;
  end

  // Clock edge
  reg [1:0]              new_op;
  reg [ADDRESS_BITS-1:0] new_address;
  always @(posedge clock) begin
    last_rise = $realtime;

    if (check_enable && clock_enable_n !== 1'b0 && clock_enable_n !== 1'b1)
      report("clock enable unknown at a clock edge");
    if (check_enable && output_enable_n !== 1'b0 && output_enable_n !== 1'b1)
      report("output enable unknown at a clock edge");

    if (clock_enable_n === 1'b0) begin
      if (check_enable && $realtime - last_control_change < SETUP_NS)
        report_timing("address or control changed before the clock edge", $realtime - last_control_change);

      // write data of the command two edges ago
      if (stage_op[1] == OP_WRITE) begin
        if (check_enable && $realtime - last_data_change < SETUP_NS)
          report_timing("write data changed before the clock edge", $realtime - last_data_change);
        if (check_enable && ^data === 1'bx)
          report("unknown write data");
        memory[stage_address[1]] = data;
        written[stage_address[1]] = 1'b1;
        last_write_capture = $realtime;
        writes = writes + 1;
      end

      // read data of the command READ_LATENCY edges ago
      if (stage_op[READ_LATENCY - 1] == OP_READ) begin
        read_value = memory[stage_address[READ_LATENCY - 1]];
        if (check_enable && !written[stage_address[READ_LATENCY - 1]])
          report("read of a word never written");
        reads = reads + 1;
        if (!out_enable) begin
          out_value <= 36'bx;
          out_enable <= #(CLOCK_TO_LOW_Z_NS) 1'b1;
          -> turning_on;
        end
        out_valid <= #(OUTPUT_HOLD_NS) 1'b0;
        out_value <= #(OUTPUT_HOLD_NS) 36'bx;
        out_value <= #(CLOCK_TO_OUTPUT_NS) read_value;
        out_valid <= #(CLOCK_TO_OUTPUT_NS) 1'b1;
      end else if (out_enable) begin
        out_valid <= #(OUTPUT_HOLD_NS) 1'b0;
        out_value <= #(OUTPUT_HOLD_NS) 36'bx;
        out_enable <= #(CLOCK_TO_HIGH_Z_NS) 1'b0;
      end

      // new command
      new_op = OP_NONE;
      if (check_enable && advance_n !== 1'b0 && advance_n !== 1'b1)
        report("advance unknown at an enabled clock edge");
      if (advance_n === 1'b0) begin
        if (check_enable && chip_enable_n !== 1'b0 && chip_enable_n !== 1'b1)
          report("chip enable unknown at a load");
        if (chip_enable_n === 1'b0) begin
          if (check_enable && (write_n !== 1'b0 && write_n !== 1'b1))
            report("write enable unknown at a load");
          if (check_enable && ^address === 1'bx)
            report("address unknown at a load");
          new_op = write_n ? OP_READ : OP_WRITE;
          if (new_op == OP_WRITE && check_enable && byte_write_n !== 4'b0000)
            report("write without every byte write asserted");
          burst_address = address;
        end
        burst_op = new_op;
      end else begin
        // burst continue, linear order within four words (MODE tied low on the board)
        new_op = burst_op;
        burst_address = {burst_address[ADDRESS_BITS-1:2], burst_address[1:0] + 2'd1};
        if (new_op == OP_WRITE && check_enable && byte_write_n !== 4'b0000)
          report("write without every byte write asserted");
      end
      new_address = burst_address;
      if (new_op == OP_READ && log_reads != 0 && DEVICE == 0)
        $fdisplay(log_descriptor, "sram_read %0d %05x", $rtoi($realtime + 0.5), new_address);

      stage_op[3] = stage_op[2];
      stage_address[3] = stage_address[2];
      stage_op[2] = stage_op[1];
      stage_address[2] = stage_address[1];
      stage_op[1] = stage_op[0];
      stage_address[1] = stage_address[0];
      stage_op[0] = new_op;
      stage_address[0] = new_address;
    end
  end

endmodule
