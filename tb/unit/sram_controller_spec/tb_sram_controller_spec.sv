// SRAM controller against a ZBT and cell buffer model, written from the specification and interfaces
`timescale 1ns/1ps
`default_nettype none

module tb_sram_controller_spec;

  // The read data reach the controller five cycles after its address register (the ZBT launches after
  // its edge n+2 and the input register captures at edge n+4), which is how the top level sets it.
  localparam READ_LATENCY = 5;

  logic clock = 0, reset = 1;
  always #3 clock = ~clock;

  logic        write_request_valid = 0, write_request_writer_reset = 0;
  logic        write_request_ready;
  logic [83:0] write_request_data = 0;
  logic        read_request_valid = 0, read_request_writer_reset = 0;
  logic        read_request_ready;
  logic [67:0] read_request_data = 0;
  logic        expedite_request_valid = 0, expedite_request_writer_reset = 0;
  logic        expedite_request_ready;
  logic [67:0] expedite_request_data = 0;
  logic        completion_valid;
  logic        completion_ready = 1, completion_reader_reset = 0;
  logic [15:0] completion_data;
  logic        flush_request = 0;
  logic        flush_acknowledge;
  logic [1:0]  epoch;
  logic        core_reset_request;
  logic        inject_arm = 0, inject_double = 0;
  logic [6:0]  inject_bit0 = 0, inject_bit1 = 0;
  logic        inject_applied;
  logic [19:0] sram_address;
  logic        sram_chip_enable_n, sram_write_n, sram_advance_n, sram_clock_enable_n, sram_output_enable_n;
  logic [7:0]  sram_byte_write_n, sram_drive_lane_n;
  logic [71:0] sram_write_data, sram_read_data;
  logic        sram_data_enable;
  logic [3:0]  buffer_payload_write, buffer_header_write, buffer_header_slot;
  logic [6:0]  buffer_payload_address;
  logic [63:0] buffer_payload_data, buffer_header_data;
  logic [2:0]  buffer_header_words;
  logic [15:0] buffer_ordinary_committed = 0, buffer_ordinary_released = 0;
  logic [11:0] buffer_expedite_committed = 0, buffer_expedite_released = 0;
  logic [15:0] writes_done;
  logic [31:0] count_corrected, count_uncorrectable, count_words_written, count_words_read;
  logic [31:0] count_turnarounds, count_cycles_busy;

  sram_controller #(.READ_LATENCY(READ_LATENCY)) dut (
    .clock(clock), .reset(reset),
    .write_request_valid(write_request_valid), .write_request_ready(write_request_ready),
    .write_request_data(write_request_data), .write_request_writer_reset(write_request_writer_reset),
    .read_request_valid(read_request_valid), .read_request_ready(read_request_ready),
    .read_request_data(read_request_data), .read_request_writer_reset(read_request_writer_reset),
    .expedite_request_valid(expedite_request_valid), .expedite_request_ready(expedite_request_ready),
    .expedite_request_data(expedite_request_data), .expedite_request_writer_reset(expedite_request_writer_reset),
    .completion_valid(completion_valid), .completion_ready(completion_ready), .completion_data(completion_data),
    .completion_reader_reset(completion_reader_reset),
    .flush_request(flush_request), .flush_acknowledge(flush_acknowledge), .epoch(epoch),
    .core_reset_request(core_reset_request),
    .inject_arm(inject_arm), .inject_double(inject_double), .inject_bit0(inject_bit0), .inject_bit1(inject_bit1),
    .inject_applied(inject_applied),
    .sram_address(sram_address), .sram_chip_enable_n(sram_chip_enable_n), .sram_write_n(sram_write_n),
    .sram_advance_n(sram_advance_n), .sram_clock_enable_n(sram_clock_enable_n),
    .sram_byte_write_n(sram_byte_write_n), .sram_output_enable_n(sram_output_enable_n),
    .sram_write_data(sram_write_data), .sram_data_enable(sram_data_enable), .sram_drive_lane_n(sram_drive_lane_n),
    .sram_read_data(sram_read_data),
    .buffer_payload_write(buffer_payload_write), .buffer_payload_address(buffer_payload_address),
    .buffer_payload_data(buffer_payload_data), .buffer_header_write(buffer_header_write),
    .buffer_header_slot(buffer_header_slot), .buffer_header_data(buffer_header_data),
    .buffer_header_words(buffer_header_words),
    .buffer_ordinary_committed(buffer_ordinary_committed), .buffer_ordinary_released(buffer_ordinary_released),
    .buffer_expedite_committed(buffer_expedite_committed), .buffer_expedite_released(buffer_expedite_released),
    .writes_done(writes_done), .count_corrected(count_corrected), .count_uncorrectable(count_uncorrectable),
    .count_words_written(count_words_written), .count_words_read(count_words_read),
    .count_turnarounds(count_turnarounds), .count_cycles_busy(count_cycles_busy));

  // Checks and covers

  localparam CHECKS = 36;
  string check_name [CHECKS] = '{
    "no_accept_in_reset", "write_order_and_data", "write_lanes_driven", "byte_writes", "advance_and_clock_enable",
    "bus_contention", "output_enable_on_read", "read_order", "cell_whole", "cell_header_fields",
    "cell_payload", "cell_tail_zero", "cell_crc", "cell_words", "slot_order", "slot_free",
    "payload_before_header", "completion", "completion_stable", "writes_done", "counters",
    "busy_idle", "expedite_latency", "efficiency", "flush", "epoch", "core_reset_request",
    "injection", "injection_at_reset", "every_cell_delivered", "payload_word_numbering",
    "eight_slots_used", "flush_drops_arriving_write", "expedite_slot_order", "four_expedite_slots_used",
    "expedite_held_behind_full_link"};
  int check_runs [CHECKS];
  int check_fails [CHECKS];
  localparam C_RESET = 0, C_WRITE = 1, C_WRITE_DRIVEN = 2, C_BYTE_WRITES = 3, C_ADVANCE = 4, C_CONTENTION = 5,
             C_OUTPUT_ENABLE = 6, C_READ_ORDER = 7, C_CELL_WHOLE = 8, C_HEADER = 9, C_PAYLOAD = 10, C_TAIL = 11,
             C_CRC = 12, C_WORDS = 13, C_SLOT_ORDER = 14, C_SLOT_FREE = 15, C_PAYLOAD_FIRST = 16,
             C_COMPLETION = 17, C_COMPLETION_STABLE = 18, C_WRITES_DONE = 19, C_COUNTERS = 20, C_BUSY_IDLE = 21,
             C_EXPEDITE_LATENCY = 22, C_EFFICIENCY = 23, C_FLUSH = 24, C_EPOCH = 25, C_CORE_RESET = 26,
             C_INJECTION = 27, C_INJECTION_RESET = 28, C_DELIVERED = 29, C_NUMBERING = 30,
             C_EIGHT_SLOTS = 31, C_FLUSH_ARRIVING = 32, C_EXPEDITE_SLOT_ORDER = 33, C_FOUR_EXPEDITE = 34,
             C_EXPEDITE_HELD = 35;

  longint cycle = 0;

  task automatic check(input int which, input bit condition, input string message);
    check_runs[which]++;
    if (!condition) begin
      check_fails[which]++;
      if (check_fails[which] <= 5) $display("FAIL %s in cycle %0d: %s", check_name[which], cycle, message);
    end
  endtask

  localparam COVERS = 19;
  string cover_name [COVERS] = '{
    "same_address_writes", "read_ahead_of_queued_write", "expedite_after_cell", "expedite_after_write_batch",
    "blocked_link_holds_ordinary", "full_expedite_slots_hold_expedite", "flush_drops_queued", "flush_drops_arriving",
    "other_epoch_dropped", "completion_dropped_in_flush", "completion_dropped_reader_reset",
    "flush_request_during_acknowledge", "commit_and_release_together", "turnaround", "single_error_corrected",
    "double_error_flagged", "injection_applied", "injection_pending_at_reset", "completion_back_pressure"};
  int cover_count [COVERS];
  localparam V_SAME_ADDRESS = 0, V_READ_AHEAD = 1, V_EXPEDITE_CELL = 2, V_EXPEDITE_WRITES = 3, V_FULL_BUFFER = 4,
             V_BUSY_SLOT = 5, V_FLUSH_QUEUED = 6, V_FLUSH_ARRIVING = 7, V_OTHER_EPOCH = 8, V_COMPLETION_FLUSH = 9,
             V_COMPLETION_READER = 10, V_FLUSH_DURING_ACK = 11, V_COMMIT_RELEASE = 12, V_TURNAROUND = 13,
             V_SINGLE = 14, V_DOUBLE = 15, V_INJECTION = 16, V_INJECTION_RESET = 17, V_COMPLETION_BACK = 18;

  // Cells

  typedef struct {
    int        id;
    bit        expedite;
    int        link;
    int        queue;
    int        sequence_number;
    int        address;
    int        words;
    int        bytes;
    bit        first;
    bit        last;
    int        descriptor;
    int        request_epoch;
    longint    accepted;
    int        generation;     // flush generation at acceptance
    bit        droppable;      // queued when a flush began, or of another epoch
    int        words_read;
    int        words_returned;
    longint    first_read;
    longint    last_read;
    logic [63:0] raw [7];
    bit        error;
    bit        committed;
  } cell_t;

  cell_t cells [int];
  int    next_cell_id = 0;
  int    ordinary_order [$];    // accepted and not yet started, in acceptance order
  int    expedite_order [$];
  int    started_ordinary [4][$];
  int    started_expedite [4][$];
  int    current_cell = -1;

  function automatic logic [67:0] pack_request(input cell_t c);
    return {c.expedite, 2'(c.link), 7'(c.queue), 12'(c.sequence_number), 20'(c.address), 3'(c.words), 6'(c.bytes),
            c.first, c.last, 13'(c.descriptor), 2'(c.request_epoch)};
  endfunction

  // ZBT and pin model

  logic [71:0] memory [int];
  logic [63:0] clean [int];
  int          flips [int];

  typedef struct packed {
    logic        command;
    logic        write;
    logic [19:0] address;
  } bus_t;
  bus_t        bus_history [longint];
  logic [7:0]  drive_history [longint];
  logic        output_enable_history [longint];

  int     write_commands = 0, read_commands = 0, turnarounds = 0;
  int     expected_corrected = 0, expected_uncorrectable = 0;
  bit     last_command_read = 0;
  longint last_write_command = -100;

  // Write requests: accepted order, with those that a flush may drop marked
  typedef struct { int address; logic [63:0] data; bit droppable; int index; } write_t;
  write_t write_expect [$];
  int     writes_accepted = 0;

  // injection seen by the controller, applied to the next write
  bit     injection_pending = 0;
  bit     injection_double = 0;
  int     injection_bit0 = 0, injection_bit1 = 0;

  localparam RESERVED_PAGE = 14'h3FFF;
  longint  reserved_accepted [int];
  longint  flush_acknowledged = 0;
  int      flush_generation = 0;
  bit      flushing = 0;
  longint  flush_start = -1000;
  int      current_epoch = 0;
  // The documents do not say how soon a flush takes effect. We allow six cycles, for a two-flop
  // synchronizer and the scheduler's decision, before a new cell may no longer start.
  int      completion_grace = 6;

  // Cell buffer model
  logic [3:0]  ordinary_committed [4];
  logic [3:0]  fabric_released [4];
  logic [3:0]  released_delay [4][3];
  bit          expedite_slot_busy [4][4];
  logic [2:0]  expedite_committed [4];
  logic [2:0]  expedite_fabric_released [4];
  logic [2:0]  expedite_release_delay [4][3];
  int          expedite_fabric_queue [4][$];
  int          expedite_busy_pending [4][$];
  longint      expedite_commit_cycle_of [4][4];
  int          expedite_commits [4];
  logic [63:0] slot_payload [4][12][8];
  bit [7:0]    slot_written [4][12];
  bit          drain_enable [4] = '{1, 1, 1, 1};
  int          drain_rate = 60;
  bit          ordinary_slot_busy [4][8];
  int          ordinary_fabric_queue [4][$];

  // completions
  typedef struct { int epoch; int descriptor; bit error; } completion_t;
  completion_t completion_expect [$];
  logic [15:0] last_completion;
  bit          completion_held = 0;

  // Bytes 6 and 7 hold the CRC itself and are left out. The length is set at run time so that the
  // compiler does not unroll the loop.
  int crc_length;
  function automatic logic [15:0] crc16(input logic [7:0] bytes [64]);
    logic [15:0] crc;
    int i, b;
    crc = 16'hFFFF;
    i = 0;
    while (i < crc_length) begin
      if (i != 6 && i != 7) begin
        crc = crc ^ {bytes[i], 8'h00};
        b = 0;
        while (b < 8) begin
          crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
          b++;
        end
      end
      i++;
    end
    return crc;
  endfunction

  // The cell that a read command at this address continues or starts
  function automatic int match_read(input int address);
    if (current_cell >= 0) return current_cell;
    // a flush may have dropped queued heads
    while (ordinary_order.size() && cells[ordinary_order[0]].droppable &&
           cells[ordinary_order[0]].address != address) void'(ordinary_order.pop_front());
    while (expedite_order.size() && cells[expedite_order[0]].droppable &&
           cells[expedite_order[0]].address != address) void'(expedite_order.pop_front());
    if (expedite_order.size() && cells[expedite_order[0]].address == address) return expedite_order.pop_front();
    if (ordinary_order.size() && cells[ordinary_order[0]].address == address) return ordinary_order.pop_front();
    return -1;
  endfunction

  // Controller side of the pins, sampled at each edge
  always @(posedge clock) begin
    bus_t   command;
    longint c;
    cycle <= cycle + 1;

    // I/O registers capture the controller outputs at this edge
    command.command = !reset && !sram_chip_enable_n;
    command.write = !sram_write_n;
    command.address = sram_address;
    bus_history[cycle] = command;
    drive_history[cycle] = sram_drive_lane_n;
    output_enable_history[cycle] = sram_output_enable_n;
    if (bus_history.exists(cycle - 8)) begin
      bus_history.delete(cycle - 8);
      drive_history.delete(cycle - 8);
      output_enable_history.delete(cycle - 8);
    end

    // sram_data_enable has no documented use and is left unchecked
    if (!reset) begin
      check(C_ADVANCE, !sram_advance_n && !sram_clock_enable_n,
            "ADV/LD or clock enable not asserted; a high ADV/LD would continue the last burst");
      if (command.command && command.write)
        check(C_BYTE_WRITES, sram_byte_write_n == 8'h00, "byte write enables not all asserted on a write");
    end

    // commands: scoreboard at issue
    if (command.command && !reset) begin
      if (command.write) begin
        write_commands++;
        if (last_command_read) begin
          turnarounds++;
          cover_count[V_TURNAROUND]++;
        end
        last_command_read = 0;
        last_write_command = cycle;
        check(C_CELL_WHOLE, current_cell < 0, "write inside the reads of a cell");
        check(C_FLUSH_ARRIVING, command.address[19:6] != RESERVED_PAGE,
              $sformatf("write to %h, taken in cycle %0d during the flush of cycles %0d to %0d, was executed",
                        command.address, reserved_accepted[command.address], flush_start, flush_acknowledged));
        while (write_expect.size() && write_expect[0].droppable &&
               write_expect[0].address != command.address) void'(write_expect.pop_front());
        if (command.address[19:6] == RESERVED_PAGE) begin
        end else if (write_expect.size() == 0) begin
          check(C_WRITE, 0, $sformatf("write to %h without a request", command.address));
        end else begin
          check(C_WRITE, write_expect[0].address == command.address,
                $sformatf("write to %h, expected %h (request %0d)", command.address, write_expect[0].address,
                          write_expect[0].index));
          check(C_FLUSH, !(write_expect[0].droppable && flushing && cycle > flush_start + completion_grace),
                $sformatf("queued write to %h executed %0d cycles into a flush", command.address, cycle - flush_start));
          pending_write[cycle] = write_expect.pop_front();
          pending_injection[cycle] = injection_pending;
          pending_double[cycle] = injection_double;
          pending_bits[cycle] = {7'(injection_bit0), 7'(injection_bit1)};
          injection_pending = 0;
        end
      end else begin
        int id;
        read_commands++;
        last_command_read = 1;
        id = match_read(command.address);
        if (id < 0) begin
          check(C_READ_ORDER, 0, $sformatf("read of %h is not the next word of any cell in order", command.address));
        end else begin
          // A flush may take a few cycles to reach the scheduler; after that no queued cell starts.
          check(C_READ_ORDER, !(cells[id].words_read == 0 && flushing && cycle > flush_start + completion_grace),
                $sformatf("cell %0d started %0d cycles after the flush began, which dropped it", id, cycle - flush_start));
          check(C_READ_ORDER, !(cells[id].droppable && cells[id].request_epoch != current_epoch && cells[id].words_read == 0),
                $sformatf("cell %0d of another epoch read", id));
          check(C_CELL_WHOLE, command.address == cells[id].address + cells[id].words_read,
                $sformatf("read of %h inside cell %0d, expected %h", command.address, id,
                          cells[id].address + cells[id].words_read));
          if (cells[id].words_read == 0) begin
            cells[id].first_read = cycle;
            if (cells[id].expedite) started_expedite[cells[id].link].push_back(id);
            else started_ordinary[cells[id].link].push_back(id);
            if (write_expect.size() && !write_expect[0].droppable) cover_count[V_READ_AHEAD]++;
          end
          pending_read[cycle] = id;
          cells[id].words_read++;
          cells[id].last_read = cycle;
          current_cell = cells[id].words_read == cells[id].words ? -1 : id;
          if (cells[id].last && cells[id].words_read == cells[id].words) begin
            if (flushing) cover_count[V_COMPLETION_FLUSH]++;
            if (completion_reader_reset) cover_count[V_COMPLETION_READER]++;
          end
          if (flips.exists(command.address) && flips[command.address] == 1) expected_corrected++;
          if (flips.exists(command.address) && flips[command.address] >= 2) expected_uncorrectable++;
        end
      end
    end
  end

  write_t pending_write [longint];
  bit     pending_injection [longint];
  bit     pending_double [longint];
  logic [13:0] pending_bits [longint];
  int     pending_read [longint];

  // SRAM side: writes land with their data two edges after the command, reads return four edges after it
  always @(posedge clock) begin
    longint w, r;
    w = cycle - 2;
    r = cycle - 4;
    if (bus_history.exists(w) && bus_history[w].command && bus_history[w].write && !reset) begin
      check(C_WRITE_DRIVEN, sram_drive_lane_n == 8'h00,
            $sformatf("write of %h with lanes %b not driven", bus_history[w].address, sram_drive_lane_n));
      memory[bus_history[w].address] = sram_write_data;
      if (pending_write.exists(w)) begin
        write_t expected;
        logic [71:0] flip_mask;
        int bit0, bit1;
        expected = pending_write[w];
        pending_write.delete(w);
        flip_mask = 0;
        bit0 = pending_bits[w][13:7];
        bit1 = pending_bits[w][6:0];
        if (pending_injection[w]) begin
          flip_mask[bit0] = 1;
          if (pending_double[w]) flip_mask[bit1] = 1;
        end
        check(C_WRITE, sram_write_data[63:0] == (expected.data ^ flip_mask[63:0]),
              $sformatf("write of %h carries %h, expected %h", expected.address, sram_write_data[63:0],
                        expected.data ^ flip_mask[63:0]));
        clean[expected.address] = expected.data;
        flips[expected.address] = pending_injection[w] ? (pending_double[w] && bit0 != bit1 ? 2 : 1) : 0;
        pending_injection.delete(w);
        pending_double.delete(w);
        pending_bits.delete(w);
      end
    end
    // the SRAM drives a read of edge c from after its edge c+2 to after its edge c+3
    for (longint c = cycle - 3; c <= cycle - 2; c++)
      if (bus_history.exists(c) && bus_history[c].command && !bus_history[c].write)
        check(C_CONTENTION, sram_drive_lane_n == 8'hFF,
              $sformatf("lanes %b driven while the SRAM drives the read of %h", sram_drive_lane_n,
                        bus_history[c].address));
    if (bus_history.exists(r) && bus_history[r].command && !bus_history[r].write) begin
      // output enable must be low while the input registers capture the read
      check(C_OUTPUT_ENABLE, !output_enable_history[cycle - 1], "output enable not asserted for a read");
      sram_read_data <= memory.exists(bus_history[r].address) ? memory[bus_history[r].address]
                                                               : {$urandom, $urandom, $urandom};
      if (pending_read.exists(r)) begin
        int id, word;
        cell_t record;
        id = pending_read[r];
        pending_read.delete(r);
        record = cells[id];
        word = int'(bus_history[r].address) - record.address;
        if (word >= 0 && word < 7) record.raw[word] = memory[bus_history[r].address][63:0];
        if (flips[bus_history[r].address] >= 2) record.error = 1;
        record.words_returned++;
        cells[id] = record;
      end
    end else begin
      sram_read_data <= {$urandom, $urandom, $urandom};
    end
  end

  // Cell buffer and fabric model

  always @(posedge clock) begin
    logic [15:0] committed_packed, released_packed;
    logic [11:0] expedite_committed_packed, expedite_released_packed;
    bit          commit_change, release_change;
    commit_change = 0;
    release_change = 0;

    for (int l = 0; l < 4; l++) begin
      if (buffer_payload_write[l]) begin
        int slot, word;
        slot = buffer_payload_address[6:3];
        word = buffer_payload_address[2:0];
        check(C_SLOT_FREE, slot <= 11 && (slot >= 8 ? !expedite_slot_busy[l][slot - 8] : !ordinary_slot_busy[l][slot]),
              $sformatf("payload written into busy slot %0d of link %0d", slot, l));
        // payload word k of a cell at {slot, k}, k from 0 to 6
        check(C_NUMBERING, word < 7, $sformatf("payload written to word %0d of slot %0d", word, slot));
        if (trace) $display("trace %0d: link %0d payload slot %0d word %0d data %h", cycle, l, slot, word, buffer_payload_data);
        if (slot <= 11) begin
          slot_payload[l][slot][word] = buffer_payload_data;
          slot_written[l][slot][word] = 1;
        end
      end
      // The header write commits the cell, and ordinary slots (0 to 7) and expedite slots (8 to 11) each
      // go in ring order (Internal formats). The ordinary counts modulo 16 are our reading of the
      // undocumented ports; the expedite counts are three bits per link, modulo 8.
      if (buffer_header_write[l]) begin
        int slot;
        slot = buffer_header_slot;
        check(C_SLOT_FREE, slot <= 11 && (slot >= 8 ? !expedite_slot_busy[l][slot - 8] : !ordinary_slot_busy[l][slot]),
              $sformatf("header written into busy slot %0d of link %0d", slot, l));
        if (slot < 8) begin
          check(C_SLOT_ORDER, slot == ordinary_committed[l][2:0],
                $sformatf("link %0d header into slot %0d, expected %0d", l, slot, ordinary_committed[l][2:0]));
          ordinary_committed[l] = ordinary_committed[l] + 1;
          ordinary_slot_busy[l][slot] = 1;
          ordinary_fabric_queue[l].push_back(slot);
          commit_change = 1;
          check_cell(l, slot, started_ordinary[l].size() ? started_ordinary[l].pop_front() : -1);
        end else if (slot <= 11) begin
          check(C_EXPEDITE_SLOT_ORDER, slot == 8 + expedite_committed[l][1:0],
                $sformatf("link %0d expedited header into slot %0d, expected %0d", l, slot, 8 + expedite_committed[l][1:0]));
          expedite_committed[l] = expedite_committed[l] + 1;
          expedite_commits[l]++;
          expedite_slot_busy[l][slot - 8] = 1;
          expedite_commit_cycle_of[l][slot - 8] = cycle;
          expedite_fabric_queue[l].push_back(slot - 8);
          commit_change = 1;
          check_cell(l, slot, started_expedite[l].size() ? started_expedite[l].pop_front() : -1);
        end
        if (slot <= 11) slot_written[l][slot] = 0;
      end

      // fabric side: release in order after a random time
      if (drain_enable[l] && ordinary_fabric_queue[l].size() && $urandom_range(99) < drain_rate) begin
        ordinary_slot_busy_pending[l].push_back(ordinary_fabric_queue[l].pop_front());
        fabric_released[l] = fabric_released[l] + 1;
      end
      if ((expedite_drain_enable[l] || expedite_release_budget[l] > 0) && expedite_fabric_queue[l].size() &&
          cycle > expedite_commit_cycle_of[l][expedite_fabric_queue[l][0]] + 4 && $urandom_range(99) < drain_rate) begin
        expedite_busy_pending[l].push_back(expedite_fabric_queue[l].pop_front());
        expedite_fabric_released[l] = expedite_fabric_released[l] + 1;
        if (!expedite_drain_enable[l]) expedite_release_budget[l]--;
      end

      // two cycles of crossing before the controller sees a release
      released_delay[l][2] = released_delay[l][1];
      released_delay[l][1] = released_delay[l][0];
      released_delay[l][0] = fabric_released[l];
      expedite_release_delay[l][2] = expedite_release_delay[l][1];
      expedite_release_delay[l][1] = expedite_release_delay[l][0];
      expedite_release_delay[l][0] = expedite_fabric_released[l];
      if (released_delay[l][2] != buffer_ordinary_released[4*l +: 4]) begin
        ordinary_slot_busy[l][ordinary_slot_busy_pending[l].pop_front()] = 0;
        release_change = 1;
      end
      if (expedite_release_delay[l][2] != buffer_expedite_released[3*l +: 3]) begin
        expedite_slot_busy[l][expedite_busy_pending[l].pop_front()] = 0;
        release_change = 1;
      end
      committed_packed[4*l +: 4] = ordinary_committed[l];
      released_packed[4*l +: 4] = released_delay[l][2];
      expedite_committed_packed[3*l +: 3] = expedite_committed[l];
      expedite_released_packed[3*l +: 3] = expedite_release_delay[l][2];
    end
    if (commit_change && release_change) cover_count[V_COMMIT_RELEASE]++;
    buffer_ordinary_committed <= committed_packed;
    buffer_ordinary_released <= released_packed;
    buffer_expedite_committed <= expedite_committed_packed;
    buffer_expedite_released <= expedite_released_packed;
  end

  int ordinary_slot_busy_pending [4][$];

  function automatic int expedite_slots_taken(input int l);
    int taken;
    taken = 0;
    for (int k = 0; k < 4; k++) taken += expedite_slot_busy[l][k];
    return taken;
  endfunction

  task automatic check_cell(input int link, input int slot, input int id);
    cell_t       c;
    logic [7:0]  bytes [64];
    logic [63:0] header, expected_header;
    logic [15:0] crc;
    bit          payload_ok, tail_ok;
    if (id < 0) begin
      check(C_READ_ORDER, 0, $sformatf("cell committed to slot %0d of link %0d without a read", slot, link));
      return;
    end
    c = cells[id];
    cells[id].committed = 1;
    if (trace) begin
      $display("trace %0d: link %0d header slot %0d words %0d data %h cell %0d address %h bytes %0d", cycle, link, slot,
               buffer_header_words, buffer_header_data, id, c.address, c.bytes);
      for (int k = 0; k < c.words; k++) $display("trace   word %0d clean %h raw %h", k, clean[c.address + k], c.raw[k]);
    end
    check(C_READ_ORDER, c.link == link, $sformatf("cell %0d for link %0d committed on link %0d", id, c.link, link));
    check(C_PAYLOAD_FIRST, c.words_returned == c.words, $sformatf("cell %0d committed before its data returned", id));

    // payload word k at {slot, k}
    payload_ok = 1;
    tail_ok = 1;
    for (int k = 0; k < 7; k++) begin
      logic [63:0] word, expected;
      word = k < buffer_header_words ? slot_payload[link][slot][k] : 64'h0;
      if (k < buffer_header_words && !slot_written[link][slot][k]) payload_ok = 0;
      expected = k >= c.words ? 64'h0 : c.error || flips[c.address + k] >= 2 ? c.raw[k] : clean[c.address + k];
      for (int b = 0; b < 8; b++) begin
        bytes[8 + 8 * k + b] = word[8 * b +: 8];
        if (8 * k + b < c.bytes) begin
          if (word[8 * b +: 8] !== expected[8 * b +: 8]) payload_ok = 0;
        end else if (word[8 * b +: 8] !== 8'h00) tail_ok = 0;
      end
    end
    header = buffer_header_data;
    for (int b = 0; b < 8; b++) bytes[b] = header[8 * b +: 8];
    crc = crc16(bytes);
    expected_header = {crc[7:0], crc[15:8], 8'h00, 8'(c.bytes), 4'h0, 4'(c.sequence_number >> 8), 8'(c.sequence_number),
                       1'b0, 7'(c.queue), 1'b1, c.first, c.last, c.error, 4'h0};
    check(C_WORDS, buffer_header_words == c.words,
          $sformatf("cell %0d: %0d words in the header, expected %0d", id, buffer_header_words, c.words));
    check(C_HEADER, header[47:0] == expected_header[47:0],
          $sformatf("cell %0d: header %h, expected %h", id, header[47:0], expected_header[47:0]));
    check(C_PAYLOAD, payload_ok, $sformatf("cell %0d: payload differs from the SRAM words", id));
    check(C_TAIL, tail_ok, $sformatf("cell %0d of %0d bytes: unused bytes not zero", id, c.bytes));
    check(C_CRC, header[63:48] == expected_header[63:48],
          $sformatf("cell %0d: CRC %h, expected %h", id, {header[55:48], header[63:56]}, crc));
    if (c.error) cover_count[V_DOUBLE]++;
    for (int k = 0; k < c.words; k++) if (flips.exists(c.address + k) && flips[c.address + k] == 1) cover_count[V_SINGLE]++;
    // one completion a copy, carrying the last cell's error flag; the documents do not say which cells count
    if (c.last && c.generation == flush_generation && !flushing)
      completion_expect.push_back('{c.request_epoch, c.descriptor, c.error});
  endtask

  // Completions

  always @(posedge clock) begin
    if (!reset) begin
      if (completion_held)
        check(C_COMPLETION_STABLE, completion_valid && completion_data == last_completion,
              "completion changed or withdrawn before it was taken");
      completion_held = completion_valid && !completion_ready;
      last_completion = completion_data;
      if (completion_valid && !completion_ready) cover_count[V_COMPLETION_BACK]++;
      if (completion_valid && (completion_reader_reset || (flushing && cycle > flush_start + completion_grace))) begin
        check(C_COMPLETION, 0, $sformatf("completion %h presented while %s", completion_data,
                                         completion_reader_reset ? "the reader is in reset" : "flushing"));
      end else if (completion_valid && completion_ready) begin
        int found;
        found = -1;
        foreach (completion_expect[i])
          if (found < 0 && completion_expect[i].epoch == completion_data[15:14] &&
              completion_expect[i].descriptor == completion_data[13:1] &&
              completion_expect[i].error == completion_data[0]) found = i;
        check(C_COMPLETION, found >= 0 || flushing,
              $sformatf("completion %h (descriptor %0d) not expected", completion_data, completion_data[13:1]));
        if (found >= 0) completion_expect.delete(found);
      end
    end
  end

  // An ordinary request whose link buffer is full, with others behind it
  always @(posedge clock) begin
    if (ordinary_order.size() > 1) begin
      int busy_slots;
      busy_slots = 0;
      for (int k = 0; k < 8; k++) busy_slots += ordinary_slot_busy[cells[ordinary_order[0]].link][k];
      if (!drain_enable[cells[ordinary_order[0]].link] && busy_slots >= 7) cover_count[V_FULL_BUFFER]++;
    end
    if (expedite_order.size() > 1 && expedite_slots_taken(cells[expedite_order[0]].link) == 4) cover_count[V_BUSY_SLOT]++;
    completion_ready <= $urandom_range(99) >= 10;
  end

  // Request drivers

  logic [83:0] write_queue [$];
  logic [67:0] ordinary_queue [$];
  logic [67:0] expedite_queue [$];
  int          ordinary_ids [$];
  int          expedite_ids [$];
  int          port_gap = 10;

  always @(posedge clock) begin
    if (reset) begin
      check(C_RESET, !(write_request_valid && write_request_ready) && !(read_request_valid && read_request_ready) &&
            !(expedite_request_valid && expedite_request_ready) && !completion_valid,
            $sformatf("transfer in reset: write %b%b, read %b%b, expedite %b%b, completion %b",
                      write_request_valid, write_request_ready, read_request_valid, read_request_ready,
                      expedite_request_valid, expedite_request_ready, completion_valid));
    end
    if (write_request_valid && write_request_ready) begin
      write_t w;
      w.address = write_request_data[83:64];
      w.data = write_request_data[63:0];
      w.droppable = flushing;
      w.index = writes_accepted++;
      foreach (write_expect[i]) if (write_expect[i].address == w.address) cover_count[V_SAME_ADDRESS]++;
      if (w.address[19:6] != RESERVED_PAGE) write_expect.push_back(w);
      else reserved_accepted[w.address] = cycle;
      void'(write_queue.pop_front());
    end
    if (read_request_valid && read_request_ready) begin
      int id;
      id = ordinary_ids.pop_front();
      void'(ordinary_queue.pop_front());
      accept_cell(id);
      if (!cells[id].droppable) ordinary_order.push_back(id);
    end
    if (expedite_request_valid && expedite_request_ready) begin
      int id;
      id = expedite_ids.pop_front();
      void'(expedite_queue.pop_front());
      accept_cell(id);
      if (!cells[id].droppable) expedite_order.push_back(id);
      expedite_accepted(id);
    end
    write_request_valid <= write_queue.size() != 0 && $urandom_range(99) >= port_gap;
    if (write_queue.size()) write_request_data <= write_queue[0];
    read_request_valid <= ordinary_queue.size() != 0 && $urandom_range(99) >= port_gap;
    if (ordinary_queue.size()) read_request_data <= ordinary_queue[0];
    expedite_request_valid <= expedite_queue.size() != 0 && $urandom_range(99) >= port_gap;
    if (expedite_queue.size()) expedite_request_data <= expedite_queue[0];
  end

  task automatic accept_cell(input int id);
    cells[id].accepted = cycle;
    cells[id].generation = flush_generation;
    if (flushing && cycle > flush_start + completion_grace) begin
      cells[id].droppable = 1;
      cover_count[V_FLUSH_ARRIVING]++;
    end
    if (cells[id].request_epoch != current_epoch) begin
      cells[id].droppable = 1;
      cells[id].generation = -1;
      cover_count[V_OTHER_EPOCH]++;
    end
  endtask

  // Expedite latency: from acceptance to its first read, with its slot free, at most the rest of one cell
  // or one write batch. The documents give no figure for the request queue and selector; we allow six
  // cycles for them on top of nine writes and one turnaround.
  localparam EXPEDITE_LIMIT = 16;
  longint expedite_accept_cycle [int];
  longint expedite_latency_max = 0;
  bit     expedite_slot_free_at_accept [int];
  bit     expedite_during_write [int];
  bit     expedite_during_cell [int];

  task automatic expedite_accepted(input int id);
    expedite_accept_cycle[id] = cycle;
    expedite_slot_free_at_accept[id] = expedite_slots_taken(cells[id].link) + started_expedite[cells[id].link].size() < 4 &&
                                       expedite_order.size() == 1 && !flushing;
    expedite_during_write[id] = last_write_command >= cycle - 1;
    expedite_during_cell[id] = current_cell >= 0;
  endtask

  always @(posedge clock) begin
    foreach (expedite_accept_cycle[id]) begin
      if (cells[id].words_read > 0 || cells[id].droppable) begin
        if (expedite_slot_free_at_accept[id] && !cells[id].droppable) begin
          if (cells[id].first_read - expedite_accept_cycle[id] > expedite_latency_max)
            expedite_latency_max = cells[id].first_read - expedite_accept_cycle[id];
          check(C_EXPEDITE_LATENCY, cells[id].first_read - expedite_accept_cycle[id] <= EXPEDITE_LIMIT,
                $sformatf("expedited cell %0d read %0d cycles after acceptance", id,
                          cells[id].first_read - expedite_accept_cycle[id]));
          if (expedite_during_write[id]) cover_count[V_EXPEDITE_WRITES]++;
          if (expedite_during_cell[id]) cover_count[V_EXPEDITE_CELL]++;
        end
        expedite_accept_cycle.delete(id);
      end
    end
  end

  // Stimulus

  int  free_pages [$];
  int  next_sequence [128];
  int  next_descriptor = 0;
  int  expedite_percent = 10;
  int  error_percent = 3;
  int  duplicate_percent = 3;
  int  fanout_max = 3;
  int  cells_max = 3;
  bit  full_cells = 0;
  int  queue_mask = 127;
  int  queue_base = 0;

  typedef struct { int page; int cells; int bytes; int fanout; int last_write; bit expedite; } packet_t;
  packet_t waiting_packets [$];
  int writes_queued = 0;
  int writes_base = 0;
  int writes_done_total = 0;
  logic [15:0] last_writes_done = 0;
  int page_cells [int][$];

  function automatic int new_cell(input bit expedite, input int queue, input int address, input int bytes,
                                  input bit first, input bit last, input int descriptor, input int request_epoch);
    cell_t c;
    c.id = next_cell_id++;
    c.expedite = expedite;
    c.queue = queue;
    c.link = (queue >> 2) & 3;
    c.sequence_number = next_sequence[queue];
    next_sequence[queue] = (next_sequence[queue] + 1) % 4096;
    c.address = address;
    c.bytes = bytes;
    c.words = (bytes + 7) / 8;
    c.first = first;
    c.last = last;
    c.descriptor = descriptor;
    c.request_epoch = request_epoch;
    c.generation = flush_generation;
    c.droppable = 0;
    c.words_read = 0;
    c.words_returned = 0;
    c.error = 0;
    c.committed = 0;
    c.first_read = 0;
    cells[c.id] = c;
    return c.id;
  endfunction

  task automatic send_cell(input int id);
    if (cells[id].expedite) begin
      expedite_queue.push_back(pack_request(cells[id]));
      expedite_ids.push_back(id);
    end else begin
      ordinary_queue.push_back(pack_request(cells[id]));
      ordinary_ids.push_back(id);
    end
  endtask

  // A packet of one to three cells in one page: its writes first
  task automatic new_packet();
    packet_t p;
    if (free_pages.size() == 0) return;
    p.page = free_pages.pop_front();
    p.cells = 1 + $urandom_range(cells_max - 1);
    p.bytes = full_cells ? 56 * p.cells : 56 * (p.cells - 1) + 1 + $urandom_range(55);
    p.fanout = 1 + $urandom_range(fanout_max - 1);
    p.expedite = p.fanout == 1 && $urandom_range(99) < expedite_percent;
    for (int c = 0; c < p.cells; c++)
      for (int k = 0; k < 7; k++)
        if (56 * c + 8 * k < p.bytes) begin
          logic [19:0] address;
          address = {14'(p.page), 6'(7 * c + k)};
          // now and then an older write to the same address goes first and must lose
          if ($urandom_range(99) < duplicate_percent) begin
            write_queue.push_back({address, {$urandom, $urandom}});
            writes_queued++;
          end
          write_queue.push_back({address, {$urandom, $urandom}});
          p.last_write = writes_queued++;
        end
    waiting_packets.push_back(p);
  endtask

  always @(posedge clock) begin
    // writes_done never runs ahead of the writes issued
    if (!reset) begin
      int step;
      step = 16'(writes_done - last_writes_done);
      writes_done_total += step;
      check(C_WRITES_DONE, writes_done_total + writes_done_offset <= write_commands,
            $sformatf("writes_done %0d ahead of %0d writes issued", writes_done_total, write_commands));
    end
    last_writes_done = writes_done;
  end

  // Once writes_done has passed a packet's last write, as the packet writer's commit waits for, its copies
  // go out, each to its own queue. Some stored words get one or two bits flipped first.
  task automatic release_ready_packets();
    for (int i = 0; i < waiting_packets.size(); i++) begin
      packet_t p;
      p = waiting_packets[i];
      if (writes_done_total - writes_base > p.last_write) begin
        if ($urandom_range(99) < error_percent) begin
          int address, bit0, bit1, count;
          logic [71:0] mask;
          address = {p.page[13:0], 6'(7 * $urandom_range((p.bytes - 1) / 56))};
          count = 1 + $urandom_range(1);
          bit0 = $urandom_range(71);
          do bit1 = $urandom_range(71); while (bit1 == bit0);
          mask = 72'(1) << bit0;
          if (count == 2) mask = mask | (72'(1) << bit1);
          memory[address] = memory[address] ^ mask;
          flips[address] = count;
        end
        for (int copy = 0; copy < p.fanout; copy++) begin
          int queue, descriptor;
          descriptor = next_descriptor;
          next_descriptor = (next_descriptor + 1) % 8192;
          queue = queue_base + ($urandom_range(127) & queue_mask);
          for (int c = 0; c < p.cells; c++) begin
            int id, bytes;
            bytes = c == p.cells - 1 ? p.bytes - 56 * c : 56;
            id = new_cell(p.expedite && c == 0, queue, {p.page[13:0], 6'(7 * c)}, bytes, c == 0,
                          c == p.cells - 1, descriptor, current_epoch);
            // the later cells of an expedited copy follow once its first cell is in the buffer
            if (p.expedite && c > 0) held_cells.push_back(id); else send_cell(id);
            page_cells[p.page].push_back(id);
          end
        end
        waiting_packets.delete(i);
        i--;
      end
    end
    for (int i = 0; i < held_cells.size(); i++)
      if (cells[held_cells[i] - 1].committed || cells[held_cells[i] - 1].droppable) begin
        send_cell(held_cells[i]);
        held_cells.delete(i);
        i--;
      end
  endtask

  int held_cells [$];

  // A page goes back once every cell read from it has been committed
  task automatic recycle_pages();
    int pages [$];
    foreach (page_cells[page]) pages.push_back(page);
    foreach (pages[i]) begin
      bit done;
      done = 1;
      foreach (page_cells[pages[i]][k])
        if (!cells[page_cells[pages[i]][k]].committed) done = 0;
      if (done) begin
        page_cells.delete(pages[i]);
        free_pages.push_back(pages[i]);
      end
    end
  endtask

  // Forget every request of before a flush or reset; pages come back, the write count restarts
  task automatic forget_requests();
    write_queue.delete();
    ordinary_queue.delete();
    ordinary_ids.delete();
    expedite_queue.delete();
    expedite_ids.delete();
    waiting_packets.delete();
    held_cells.delete();
    ordinary_order.delete();
    expedite_order.delete();
    write_expect.delete();
    completion_expect.delete();
    for (int l = 0; l < 4; l++) begin
      started_ordinary[l].delete();
      started_expedite[l].delete();
    end
    current_cell = -1;
    foreach (page_cells[page]) free_pages.push_back(page);
    page_cells.delete();
    writes_queued = 0;
    writes_base = writes_done_total;
  endtask

  task automatic drop_port_queues();
    write_queue.delete();
    ordinary_queue.delete();
    ordinary_ids.delete();
    expedite_queue.delete();
    expedite_ids.delete();
    write_request_valid = 0;
    read_request_valid = 0;
    expedite_request_valid = 0;
  endtask

  task automatic traffic(input int cycles, input int packet_percent);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clock);
      #1;
      if ($urandom_range(99) < packet_percent && write_queue.size() < 64) new_packet();
      release_ready_packets();
      if (i % 16 == 0) recycle_pages();
    end
  endtask

  function automatic bit any_started();
    for (int l = 0; l < 4; l++) if (started_ordinary[l].size() || started_expedite[l].size()) return 1;
    return 0;
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((write_queue.size() || ordinary_queue.size() || expedite_queue.size() || waiting_packets.size() ||
            held_cells.size() || ordinary_order.size() || expedite_order.size() || current_cell >= 0 ||
            completion_expect.size() || any_started() || write_expect.size()) && waited < limit) begin
      @(posedge clock);
      #1;
      release_ready_packets();
      waited++;
    end
    check(C_DELIVERED, waited < limit, $sformatf("requests still open after %0d cycles: %0d ordinary %0d expedited %0d completions",
                                                 limit, ordinary_order.size(), expedite_order.size(),
                                                 completion_expect.size()));
    repeat (20) @(posedge clock);
    #1;
    recycle_pages();
  endtask

  // Counters at a quiet point: words, turnarounds and errors match the bus; busy does not move while idle
  task automatic check_counters(input string where);
    logic [31:0] busy;
    check(C_COUNTERS, count_words_written == write_commands && count_words_read == read_commands &&
          count_turnarounds == turnarounds && count_corrected == expected_corrected &&
          count_uncorrectable == expected_uncorrectable,
          $sformatf("%s: written %0d/%0d read %0d/%0d turnarounds %0d/%0d corrected %0d/%0d uncorrectable %0d/%0d",
                    where, count_words_written, write_commands, count_words_read, read_commands,
                    count_turnarounds, turnarounds, count_corrected, expected_corrected,
                    count_uncorrectable, expected_uncorrectable));
    check(C_WRITES_DONE, writes_done_total + writes_done_offset == write_commands,
          $sformatf("%s: writes_done %0d, %0d writes issued", where, writes_done_total, write_commands));
    busy = count_cycles_busy;
    check(C_BUSY_IDLE, busy >= write_commands + read_commands,
          $sformatf("%s: %0d busy cycles for %0d commands", where, busy, write_commands + read_commands));
    repeat (30) @(posedge clock);
    check(C_BUSY_IDLE, count_cycles_busy == busy, $sformatf("%s: busy count moved while idle", where));
  endtask

  // Flush handshake as the core drives it. With again set, the request falls and rises at once while the
  // acknowledge is still high, which must give a second flush.
  task automatic flush(input bit again);
    int epoch_before;
    int waited;
    epoch_before = epoch;
    flushing = 1;
    flush_start = cycle;
    flush_generation++;
    foreach (ordinary_order[i]) cells[ordinary_order[i]].droppable = 1;
    foreach (expedite_order[i]) cells[expedite_order[i]].droppable = 1;
    foreach (write_expect[i]) write_expect[i].droppable = 1;
    if (ordinary_order.size() || expedite_order.size() || write_expect.size()) cover_count[V_FLUSH_QUEUED]++;
    completion_expect.delete();
    flush_request <= 1;
    #1;
    drop_port_queues();
    // Requests that arrive once the flush has had time to take effect are dropped too. They use a page
    // of their own, so that any write or read of it is a request the flush should have dropped.
    repeat (completion_grace + 1) @(posedge clock);
    #1;
    waited = 0;
    while (!flush_acknowledge && waited < 3000) begin
      if (write_queue.size() < 2) write_queue.push_back({14'(RESERVED_PAGE), 6'($urandom_range(63)), {$urandom, $urandom}});
      if (ordinary_queue.size() < 2) begin
        int id;
        id = new_cell(0, $urandom_range(127), {14'(RESERVED_PAGE), 6'(7 * $urandom_range(8))}, 8, 1, 1,
                      next_descriptor++, current_epoch);
        send_cell(id);
      end
      cover_count[V_FLUSH_ARRIVING]++;
      @(posedge clock);
      #1;
      waited++;
    end
    check(C_FLUSH, flush_acknowledge, "no flush acknowledge");
    flush_acknowledged = cycle;
    check(C_EPOCH, epoch == 2'(epoch_before + 1), $sformatf("epoch %0d after a flush from %0d", epoch, epoch_before));
    current_epoch = epoch;
    // the core's writers are in reset until now, so nothing older is presented from here on
    #1;
    drop_port_queues();
    @(posedge clock);
    #1;
    flush_request <= 0;
    if (again) begin
      @(posedge clock);
      #1;
      check(C_FLUSH, flush_acknowledge, "acknowledge fell within a cycle");
      cover_count[V_FLUSH_DURING_ACK]++;
      flush_request <= 1;
      epoch_before = epoch;
      waited = 0;
      while (flush_acknowledge && waited < 100) begin
        @(posedge clock);
        waited++;
      end
      check(C_FLUSH, !flush_acknowledge, "acknowledge stays high after the request fell");
      waited = 0;
      while (!flush_acknowledge && waited < 3000) begin
        @(posedge clock);
        waited++;
      end
      check(C_FLUSH, flush_acknowledge, "no acknowledge for a request raised again during the acknowledge");
      check(C_EPOCH, epoch == 2'(epoch_before + 1), $sformatf("epoch %0d after a second flush from %0d", epoch,
                                                              epoch_before));
      current_epoch = epoch;
      @(posedge clock);
      #1;
      flush_request <= 0;
    end
    waited = 0;
    while (flush_acknowledge && waited < 100) begin
      @(posedge clock);
      waited++;
    end
    check(C_FLUSH, !flush_acknowledge, "acknowledge stays high after the request fell");
    // what the flush left is gone; nothing of it may be read from here on
    repeat (4) @(posedge clock);
    #1;
    forget_requests();
    flushing = 0;

    // a request still carrying the old epoch is dropped
    if (free_pages.size()) begin
      int id;
      id = new_cell(0, $urandom_range(127), {14'(free_pages[0]), 6'(0)}, 8, 1, 1, next_descriptor++,
                    2'(current_epoch - 1));
      send_cell(id);
    end
  endtask

  // Core reset as the SRAM side sees it: every writer and the completion reader in reset, then a flush
  task automatic core_reset();
    write_request_writer_reset <= 1;
    read_request_writer_reset <= 1;
    expedite_request_writer_reset <= 1;
    completion_reader_reset <= 1;
    #1;
    drop_port_queues();
    waiting_packets.delete();
    held_cells.delete();
    repeat (6) @(posedge clock);
    #1;
    write_request_writer_reset <= 0;
    read_request_writer_reset <= 0;
    expedite_request_writer_reset <= 0;
    completion_reader_reset <= 0;
    repeat (4) @(posedge clock);
    flush(0);
    repeat (10) @(posedge clock);
    check(C_CORE_RESET, !core_reset_request, "core reset request stays high after the flush");
  endtask

  // Ordinary cells held behind a full link buffer, expedited cells behind a busy expedite slot
  task automatic holdback_phase();
    int id, pages [7];
    // Each link in turn drains nothing while twelve one-cell copies wait for it, so its eight ordinary
    // slots must fill. For link 0, traffic for every link waits behind them.
    expedite_percent = 0;
    for (int l = 0; l < 4; l++) begin
      int busy_slots;
      drain_enable[l] = 0;
      cells_max = 1;
      fanout_max = 1;
      queue_base = 4 * l;
      queue_mask = 3;
      for (int k = 0; k < 12; k++) new_packet();
      traffic(300, 0);
      if (l == 0) begin
        cells_max = 3;
        fanout_max = 3;
        queue_base = 0;
        queue_mask = 127;
        traffic(300, 30);
      end
      busy_slots = 0;
      for (int k = 0; k < 8; k++) busy_slots += ordinary_slot_busy[l][k];
      check(C_EIGHT_SLOTS, busy_slots == 8,
            $sformatf("link %0d holds %0d ordinary cells with %0d requests waiting", l, busy_slots, ordinary_order.size()));
      drain_enable[l] = 1;
      drain(8000);
    end
    cells_max = 3;
    fanout_max = 3;
    queue_base = 0;
    queue_mask = 127;

    // Six expedited cells for link 1 whose slots are not released: four fill slots 8 to 11 and two
    // wait, and one for link 2 waits behind them. Then the same with the slots released one by one.
    expedite_drain_enable[1] = 0;
    for (int k = 0; k < 7; k++) begin
      pages[k] = free_pages.pop_front();
      write_queue.push_back({14'(pages[k]), 6'(0), {$urandom, $urandom}});
      writes_queued++;
    end
    while (writes_done_total - writes_base < writes_queued) @(posedge clock);
    link_one_before = expedite_commits[1];
    link_two_before = expedite_commits[2];
    for (int k = 0; k < 7; k++) begin
      #1;
      id = new_cell(1, k < 6 ? 4 + 16 * k : 8, {14'(pages[k]), 6'(0)}, 8, 1, 1, next_descriptor++, current_epoch);
      send_cell(id);
      page_cells[pages[k]].push_back(id);
      repeat (30) @(posedge clock);
    end
    repeat (300) @(posedge clock);
    #1;
    check(C_FOUR_EXPEDITE, expedite_commits[1] - link_one_before == 4,
          $sformatf("%0d expedited cells committed to link 1 with no slot released, expected 4", expedite_commits[1] - link_one_before));
    check(C_EXPEDITE_HELD, expedite_commits[2] == link_two_before,
          "an expedited cell for link 2 passed one waiting for an expedite slot of link 1");
    for (int k = 0; k < 2; k++) begin
      expedite_release_budget[1] = 1;
      repeat (100) @(posedge clock);
      #1;
      check(C_FOUR_EXPEDITE, expedite_commits[1] - link_one_before == 5 + k,
            $sformatf("%0d expedited cells committed to link 1 after %0d releases, expected %0d", expedite_commits[1] - link_one_before,
                      k + 1, 5 + k));
      check(C_EXPEDITE_HELD, expedite_commits[2] == link_two_before + k,
            $sformatf("link 2: %0d expedited cells committed after %0d releases on link 1, expected %0d",
                      expedite_commits[2] - link_two_before, k + 1, k));
    end
    expedite_drain_enable[1] = 1;
    expedite_percent = 10;
    drain(4000);
    check(C_EXPEDITE_HELD, expedite_commits[2] == link_two_before + 1, "the expedited cell for link 2 was never committed");
  endtask

  int link_one_before, link_two_before;

  // Saturated mix: three full-cell copies of every packet, writes and reads always waiting
  task automatic efficiency_phase();
    int commands_before;
    longint start;
    full_cells = 1;
    fanout_max = 3;
    expedite_percent = 0;
    error_percent = 0;
    duplicate_percent = 0;
    drain_rate = 100;
    port_gap = 0;
    for (int i = 0; i < 600; i++) begin
      @(posedge clock);
      #1;
      if (write_queue.size() < 48) new_packet();
      release_ready_packets();
      if (i % 16 == 0) recycle_pages();
    end
    commands_before = write_commands + read_commands;
    start = cycle;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clock);
      #1;
      if (write_queue.size() < 48) new_packet();
      release_ready_packets();
      if (i % 16 == 0) recycle_pages();
    end
    check(C_EFFICIENCY, (write_commands + read_commands - commands_before) * 100 >= 70 * (cycle - start),
          $sformatf("%0d commands in %0d cycles", write_commands + read_commands - commands_before, cycle - start));
    $display("efficiency %0d commands in %0d cycles with %0d writes waiting and %0d ordinary reads waiting",
             write_commands + read_commands - commands_before, cycle - start, write_queue.size(),
             ordinary_queue.size());
    full_cells = 0;
    expedite_percent = 10;
    error_percent = 3;
    duplicate_percent = 3;
    drain_rate = 60;
    port_gap = 10;
    drain(20000);
  endtask

  // One write with the injection armed, read back; an armed injection across an SRAM reset
  task automatic inject_once(input bit double_flip, input int bit0, input int bit1);
    int page, waited, id;
    bit applied_seen;
    page = free_pages.pop_front();
    inject_double <= double_flip;
    inject_bit0 <= bit0;
    inject_bit1 <= bit1;
    inject_arm <= 1;
    repeat (10) @(posedge clock);
    #1;
    check(C_INJECTION, !inject_applied, "injection acknowledged without a write");
    injection_pending = 1;
    injection_double = double_flip;
    injection_bit0 = bit0;
    injection_bit1 = bit1;
    write_queue.push_back({14'(page), 6'(0), {$urandom, $urandom}});
    writes_queued++;
    applied_seen = 0;
    waited = 0;
    while (!inject_applied && waited < 40) begin
      @(posedge clock);
      waited++;
    end
    check(C_INJECTION, inject_applied, "no acknowledge after the write");
    if (inject_applied) cover_count[V_INJECTION]++;
    #1;
    inject_arm <= 0;
    waited = 0;
    while (inject_applied && waited < 40) begin
      @(posedge clock);
      waited++;
    end
    check(C_INJECTION, !inject_applied, "acknowledge stays high after the arm fell");
    #1;
    id = new_cell(0, $urandom_range(127), {14'(page), 6'(0)}, 8, 1, 1, next_descriptor++, current_epoch);
    send_cell(id);
    page_cells[page].push_back(id);
    drain(2000);
  endtask

  task automatic injection_phase();
    for (int k = 0; k < 6; k++) inject_once(0, $urandom_range(71), 0);
    inject_once(0, 3, 0);
    inject_once(0, 66, 0);
    for (int k = 0; k < 4; k++) begin
      int bit0, bit1;
      bit0 = $urandom_range(71);
      do bit1 = $urandom_range(71); while (bit1 == bit0);
      inject_once(1, bit0, bit1);
    end
  endtask

  int words_written_before, words_read_before;
  int writes_done_offset = 0;

  task automatic sram_reset(input bit with_injection);
    int waited;
    bit applied_seen;
    if (with_injection) begin
      inject_double <= 0;
      inject_bit0 <= 5;
      inject_arm <= 1;
      cover_count[V_INJECTION_RESET]++;
    end else begin
      // writes held on the port as the reset asserts: none may be taken from its first cycle on
      port_gap = 0;
      for (int k = 0; k < 8; k++) write_queue.push_back({14'(free_pages[0]), 6'(k), {$urandom, $urandom}});
    end
    repeat (3) @(posedge clock);
    #1;
    words_written_before = count_words_written;
    words_read_before = count_words_read;
    reset = 1;
    last_command_read = 0;
    applied_seen = 0;
    repeat (20) begin
      @(posedge clock);
      applied_seen |= inject_applied;
    end
    #1;
    reset = 0;
    forget_requests();
    completion_expect.delete();
    port_gap = 10;
    waited = 0;
    while (waited < 40) begin
      @(posedge clock);
      applied_seen |= inject_applied;
      waited++;
    end
    // core_reset_request is read as high from an SRAM reset until the flush that follows it
    check(C_CORE_RESET, core_reset_request, "no core reset request after an SRAM reset");

    // The counts are never reset. Whether the writes and reads cut by the reset are counted is not
    // given, so the testbench takes the counts over from here.
    check(C_COUNTERS, count_words_written >= words_written_before && count_words_written <= words_written_before + 4 &&
          count_words_read >= words_read_before && count_words_read <= words_read_before + 8,
          $sformatf("counts across an SRAM reset: written %0d then %0d, read %0d then %0d", words_written_before,
                    count_words_written, words_read_before, count_words_read));
    write_commands = count_words_written;
    read_commands = count_words_read;
    turnarounds = count_turnarounds;
    expected_corrected = count_corrected;
    expected_uncorrectable = count_uncorrectable;
    writes_done_offset = write_commands - writes_done_total;
    if (with_injection) begin
      check(C_INJECTION_RESET, applied_seen, "injection pending at the reset not acknowledged");
      #1;
      inject_arm <= 0;
      repeat (20) @(posedge clock);
    end
    core_reset();
  endtask

  // Main

  int seed;
  bit trace = 0;
  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("crc_length=%d", crc_length)) crc_length = 64;
    void'($urandom(seed));
    for (int i = 0; i < 4; i++) begin
      ordinary_committed[i] = 0;
      fabric_released[i] = 0;
      expedite_committed[i] = 0;
      expedite_fabric_released[i] = 0;
      expedite_commits[i] = 0;
      for (int k = 0; k < 4; k++) expedite_slot_busy[i][k] = 0;
      for (int k = 0; k < 3; k++) begin
        released_delay[i][k] = 0;
        expedite_release_delay[i][k] = 0;
      end
      for (int s = 0; s < 8; s++) ordinary_slot_busy[i][s] = 0;
    end
    for (int p = 0; p < 96; p++) free_pages.push_back(($urandom_range(127) << 7) + p);

    repeat (10) @(posedge clock);
    #1;
    reset = 0;
    repeat (10) @(posedge clock);
    check(C_CORE_RESET, core_reset_request, "no core reset request after the SRAM reset");
    core_reset();

    traffic(12000, 30);
    drain(8000);
    check_counters("after random traffic");

    holdback_phase();
    check_counters("after the holdback phase");
    efficiency_phase();
    check_counters("after the saturated mix");
    injection_phase();
    check_counters("after injection");
    sram_reset(0);
    traffic(1500, 30);
    drain(8000);

    // flushes and a completion reader reset under traffic; several flushes, because a last cell leaving
    // inside a flush depends on where the flush falls
    repeat (4) begin
      traffic(1500, 40);
      flush(0);
    end
    traffic(1500, 40);
    flush(1);
    traffic(1000, 40);
    completion_reader_reset <= 1;
    traffic(200, 40);
    core_reset();
    traffic(1500, 40);

    // SRAM reset with traffic and an injection pending
    sram_reset(1);
    traffic(3000, 30);
    drain(8000);
    check_counters("at the end");
    finish_run();
  end

  bit expedite_drain_enable [4] = '{1, 1, 1, 1};
  int expedite_release_budget [4] = '{0, 0, 0, 0};

  initial begin
    #20ms;
    $display("FAIL time-out");
    finish_run();
  end

  task automatic finish_run();
    int passed, failed;
    passed = 0; failed = 0;
    $display("expedited cells read at most %0d cycles after acceptance", expedite_latency_max);
    for (int i = 0; i < CHECKS; i++) begin
      $display("check %s: %0d run, %0d failed", check_name[i], check_runs[i], check_fails[i]);
      if (check_runs[i] == 0 || check_fails[i] != 0) failed++; else passed++;
    end
    for (int i = 0; i < COVERS; i++) begin
      $display("cover %s: %0d", cover_name[i], cover_count[i]);
      if (cover_count[i] == 0) failed++; else passed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule

`default_nettype wire
