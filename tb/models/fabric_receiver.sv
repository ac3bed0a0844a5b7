// Fabric receiver of one link: bit-centre sampling, slot alignment on training, cell checks and reassembly
`timescale 1ns/1ps

module fabric_receiver #(
  parameter int LINK = 0,
  parameter int TRAINING_SLOTS = 64,
  parameter real COUNT_DELAY_NS = 1000.0
) (
  input wire       clock,
  input wire [3:0] data
);
  import tb_pkg::*;

  localparam int MAX_LENGTH = 9216;

  // Link state
  typedef enum int {HUNT, TRAIN, RUN} link_state_t;
  link_state_t state = HUNT;
  int training_slots = 0;
  int link_starts = 0;
  int slot_bit = 0;
  int run_length[4] = '{0, 0, 0, 0};
  int previous_run[4] = '{0, 0, 0, 0};
  logic [3:0] last_sample = 4'b0000;
  logic [15:0] slot_words[32];
  real slot_start_ns = 0.0;
  int unsigned grant_at_start[32];

  // Per-queue reassembly, indexed by {queue[6:4], queue[1:0]}
  int unsigned received[32];
  int next_index[32];
  bit open_copy[32];
  bit restarted[32];
  bit resumable[32];
  bit copy_error[32];
  int copy_length[32];
  int copy_cells[32];
  logic [7:0] assembly[32 * MAX_LENGTH];

  // Statistics
  int unsigned cells = 0;
  int unsigned idle_slots = 0;
  int unsigned copies = 0;
  int unsigned copies_cut = 0;
  int unsigned orphan_cells = 0;
  int unsigned unknown_samples = 0;
  int unsigned restart_slots = 0;

  initial begin
    foreach (received[i]) received[i] = 0;
    foreach (next_index[i]) next_index[i] = 0;
    foreach (open_copy[i]) open_copy[i] = 1'b0;
    foreach (restarted[i]) restarted[i] = 1'b0;
    foreach (resumable[i]) resumable[i] = 1'b0;
  end

  function automatic int local_index(input int queue);
    return {27'd0, queue[6:4], queue[1:0]};
  endfunction

  function automatic int global_queue(input int index);
    return {25'd0, index[4:2], LINK[1:0], index[1:0]};
  endfunction

  function automatic string now_text();
    return time_text($realtime);
  endfunction

  task automatic write_payload(input int index);
    for (int i = 0; i < copy_length[index]; i++)
      $fwrite(log_fd, "%02x", assembly[index * MAX_LENGTH + i]);
    $fwrite(log_fd, "\n");
    $fflush(log_fd);
  endtask

  // A copy that ends without its last cell is logged as partial, for the checker to judge
  task automatic write_partial(input int index);
    $fwrite(log_fd, "partial %s %0d %0d %0d ", now_text(), LINK, global_queue(index), copy_cells[index]);
    write_payload(index);
    open_copy[index] = 1'b0;
    copies_cut++;
  endtask

  task automatic write_packet(input int index);
    $fwrite(log_fd, "packet %s %0d %0d %0d %0d ", now_text(), LINK, global_queue(index), copy_length[index],
            copy_error[index]);
    write_payload(index);
    open_copy[index] = 1'b0;
    copies++;
  endtask

  task automatic flush_copies();
    for (int i = 0; i < 32; i++)
      if (open_copy[i])
        write_partial(i);
  endtask

  // The far end learns that a copy was cut only from the next first cell of its queue, so a copy open at a
  // link restart is written as partial but kept, in case the queue's next cell goes on with it
  task automatic restart_copies();
    for (int i = 0; i < 32; i++) begin
      if (open_copy[i]) begin
        write_partial(i);
        resumable[i] = 1'b1;
      end
      restarted[i] = 1'b1;
    end
  endtask

  function automatic logic [7:0] slot_byte(input int index);
    return (index % 2 != 0) ? slot_words[index / 2][15:8] : slot_words[index / 2][7:0];
  endfunction

  function automatic bit is_training();
    for (int word = 0; word < 32; word++)
      if (slot_words[word] != ((word < 16) ? 16'h0000 : 16'hFFFF))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit is_idle();
    for (int word = 0; word < 32; word++)
      if (slot_words[word] != 16'h0000)
        return 1'b0;
    return 1'b1;
  endfunction

  // A link that restarts begins its training at a new slot phase, so the first training slot arrives
  // shifted: every lane carries the same bits with at most two transitions. That is not a bad slot.
  function automatic bit is_shifted_training();
    int transitions;
    logic previous, current;
    transitions = 0;
    previous = slot_words[0][0];
    for (int word = 0; word < 32; word++) begin
      if (slot_words[word] != {4{slot_words[word][3:0]}})
        return 1'b0;
      for (int position = 0; position < 4; position++) begin
        current = slot_words[word][position];
        if (current != previous)
          transitions++;
        previous = current;
      end
    end
    return transitions <= 2;
  endfunction

  task automatic show_slot(input string what);
    $write("fabric link %0d slot %s at %0d ns:", LINK, what, longint'($realtime));
    for (int i = 0; i < 64; i++)
      $write(" %02x", slot_byte(i));
    $write("\n");
  endtask

  // The fabric counts a cell as received only COUNT_DELAY_NS after its last bit
  real count_due_ns[64];
  int count_queue[64];
  int unsigned count_head = 0;
  int unsigned count_tail = 0;

  task automatic count_later(input int queue);
    if (count_tail - count_head >= 64) begin
      report_tb_error($sformatf("fabric link %0d: more than 64 cells within the counting delay", LINK));
      return;
    end
    count_due_ns[count_tail % 64] = $realtime + COUNT_DELAY_NS;
    count_queue[count_tail % 64] = queue;
    count_tail++;
  endtask

  // A wait that rounds to zero is skipped rather than run as #0, which Verilator resumes without waking
  // the processes sensitive to what is written next
  task automatic wait_until(input real target_ns);
    longint delay_ps;
    delay_ps = longint'((target_ns - $realtime) * 1000.0);
    if (delay_ps > 0)
      #(delay_ps * 0.001);
  endtask

  initial begin
    forever begin
      wait (count_head != count_tail);
      wait_until(count_due_ns[count_head % 64]);
      delayed_received[count_queue[count_head % 64]]++;
      count_head++;
    end
  end

  // A first cell belongs to the oldest measurement of its queue whose frame has ended and whose payload
  // starts with the cell's bytes; copies ahead of the measured one in that queue carry other payloads
  function automatic bit prefix_matches(input int slot, input int bytes);
    if (bytes != ((measure_length[slot] < 56) ? measure_length[slot] : 56))
      return 1'b0;
    for (int i = 0; i < bytes; i++)
      if (slot_byte(8 + i) != measure_prefix[slot][i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_latency(input int queue, input int sequence_number, input int bytes, input real start_ns);
    real latency;
    int found;
    found = -1;
    for (int slot = 0; slot < MEASUREMENT_SLOTS; slot++)
      if (measure_state[slot] == MEASURE_SENT && measure_queue[slot] == queue && prefix_matches(slot, bytes) &&
          (found < 0 || measure_number[slot] < measure_number[found]))
        found = slot;
    if (found < 0)
      return;
    latency = start_ns - measure_byte_end_ns[found];
    log_line($sformatf("latency %0d %0d %0d %0d %0d", longint'(latency),
                       longint'(measure_frame_end_ns[found] - measure_byte_end_ns[found]), measure_number[found],
                       queue, sequence_number));
    if (latency > measure_max_ns[found])
      report_tb_error($sformatf("latency %0d ns of measurement %0d on link %0d exceeds %0d ns", longint'(latency),
                                measure_number[found], LINK, longint'(measure_max_ns[found])));
    measure_release(found);
  endtask

  task automatic receive_cell(input real end_ns);
    logic [7:0] header[8];
    logic [15:0] crc;
    int queue, index, sequence_number, bytes;
    int distance, cell_index;
    bit first, last, data_error;

    for (int i = 0; i < 8; i++)
      header[i] = slot_byte(i);
    crc = 16'hFFFF;
    for (int i = 0; i < 64; i++)
      if (i < 6 || i > 7)
        crc = crc16_byte(crc, slot_byte(i));
    if (crc != {header[6], header[7]}) begin
      show_slot("with a bad CRC");
      report_cell_error($realtime, LINK, $sformatf("bad CRC %04x, expected %04x", {header[6], header[7]},
                                                       crc));
      return;
    end

    first = header[0][6];
    last = header[0][5];
    data_error = header[0][4];
    queue = {25'd0, header[1][6:0]};
    sequence_number = {20'd0, header[3][3:0], header[2]};
    bytes = {24'd0, header[4]};
    index = local_index(queue);
    last_cell_ns = end_ns;
    cells++;

    if (header[0][3:0] != 0 || header[1][7] || header[3][7:4] != 0 || header[5] != 0)
      report_cell_error($realtime, LINK, $sformatf("queue %0d reserved header bits set", queue));
    if (queue[3:2] != LINK[1:0]) begin
      report_cell_error($realtime, LINK, $sformatf("queue %0d belongs to link %0d", queue, queue[3:2]));
      return;
    end
    if (bytes < 1 || bytes > 56 || (!last && bytes != 56)) begin
      report_cell_error($realtime, LINK, $sformatf("queue %0d bad byte count %0d (last %0d)", queue, bytes,
                                                       last));
      return;
    end
    for (int i = bytes; i < 56; i++)
      if (slot_byte(8 + i) != 8'h00) begin
        report_cell_error($realtime, LINK, $sformatf("queue %0d nonzero byte %0d after the data", queue, i));
        break;
      end

    // sequence and credit: the cell's place in the queue's cumulative count, from its sequence number
    distance = (sequence_number - next_index[index]) & 32'hFFF;
    cell_index = (distance < 2048) ? next_index[index] + distance : next_index[index] + distance - 4096;
    if (distance != 0)
      report_cell_error($realtime, LINK, $sformatf("queue %0d sequence %0d, expected %0d", queue,
                                                   sequence_number, next_index[index] & 32'hFFF));
    if (cell_index >= int'(grant_at_start[index]))
      report_cell_error($realtime, LINK, $sformatf("queue %0d cell %0d beyond grant %0d", queue, cell_index,
                                                   grant_at_start[index]));
    next_index[index] = cell_index + 1;
    received[index]++;
    count_later(queue);

    if (first)
      check_latency(queue, sequence_number, bytes, slot_start_ns);

    // reassembly
    if (restarted[index]) begin
      if (!first && resumable[index]) begin
        open_copy[index] = 1'b1;
        log_line($sformatf("resumed %s %0d %0d", now_text(), LINK, queue));
      end
      restarted[index] = 1'b0;
      resumable[index] = 1'b0;
    end
    if (first && open_copy[index])
      write_partial(index);
    if (!first && !open_copy[index]) begin
      orphan_cells++;
      report_cell_error($realtime, LINK, $sformatf("queue %0d sequence %0d without a first cell", queue,
                                                   sequence_number));
      return;
    end
    if (first) begin
      open_copy[index] = 1'b1;
      copy_error[index] = 1'b0;
      copy_length[index] = 0;
      copy_cells[index] = 0;
    end
    if (copy_length[index] + bytes > MAX_LENGTH) begin
      report_cell_error($realtime, LINK, $sformatf("queue %0d copy longer than %0d bytes", queue, MAX_LENGTH));
      open_copy[index] = 1'b0;
      return;
    end
    for (int i = 0; i < bytes; i++)
      assembly[index * MAX_LENGTH + copy_length[index] + i] = slot_byte(8 + i);
    copy_length[index] += bytes;
    copy_cells[index]++;
    copy_error[index] |= data_error;
    if (last)
      write_packet(index);
  endtask

  task automatic receive_slot(input real end_ns);
    if (is_training()) begin
      if (state == RUN) begin
        restart_copies();
        state = TRAIN;
        training_slots = 0;
      end
      training_slots++;
      return;
    end

    if (!is_idle() && is_shifted_training()) begin
      restart_copies();
      restart_slots++;
      return;
    end

    if (state == TRAIN) begin
      if (training_slots < TRAINING_SLOTS)
        report_tb_error($sformatf("fabric link %0d sent %0d training slots, expected %0d", LINK,
                                  training_slots, TRAINING_SLOTS));
      state = RUN;
      link_starts++;
    end

    if (is_idle()) begin
      idle_slots++;
      return;
    end
    if (slot_byte(0) >= 8'h80) begin
      receive_cell(end_ns);
      return;
    end
    show_slot("neither idle, training nor cell");
    report_cell_error($realtime, LINK, "slot neither idle, training nor cell");
  endtask

  // Sample each bit in its centre, half a bit after the clock edge
  real last_edge_ns = -10.0;
  real bit_ns = 2.0;

  always @(posedge clock or negedge clock) begin
    real edge_ns, sample_ns;
    logic [3:0] sample;
    bit training_end;

    edge_ns = $realtime;
    if (edge_ns - last_edge_ns < 0.5 && unknown_samples < 10) begin
      unknown_samples++;
      report_tb_error($sformatf("fabric link %0d clock edges %0d ps apart at %0d ns", LINK,
                                longint'(1000.0 * (edge_ns - last_edge_ns)), longint'(edge_ns)));
    end
    if (edge_ns - last_edge_ns > 1.0 && edge_ns - last_edge_ns < 3.0)
      bit_ns = edge_ns - last_edge_ns;
    last_edge_ns = edge_ns;
    #(bit_ns / 2.0);
    sample_ns = $realtime;
    sample = data;

    if (^sample === 1'bx) begin
      if (state != HUNT && unknown_samples < 10)
        report_tb_error($sformatf("fabric link %0d unknown data %b at %0d ns", LINK, sample,
                                  longint'(sample_ns)));
      unknown_samples++;
      sample = 4'b0000;
    end

    // a whole training slot (64 zeros, then 64 ones) just ended on every lane: the next bit starts a slot
    training_end = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (sample[lane] == last_sample[lane]) begin
        run_length[lane]++;
      end else begin
        previous_run[lane] = run_length[lane];
        run_length[lane] = 1;
      end
      if (!sample[lane] || run_length[lane] != 64 || previous_run[lane] < 64)
        training_end = 1'b0;
    end
    last_sample = sample;

    if (training_end && (state == HUNT || slot_bit != 127)) begin
      if (state == RUN)
        restart_copies();
      state = TRAIN;
      training_slots = 1;
      slot_bit = 0;
    end else if (state != HUNT) begin
      if (slot_bit == 0) begin
        slot_start_ns = sample_ns - bit_ns / 2.0;
        for (int i = 0; i < 32; i++)
          grant_at_start[i] = grant_sent[global_queue(i)];
      end
      for (int lane = 0; lane < 4; lane++)
        slot_words[slot_bit / 4][4 * lane + slot_bit % 4] = sample[lane];
      slot_bit++;
      if (slot_bit == 128) begin
        slot_bit = 0;
        receive_slot(sample_ns + bit_ns / 2.0);
      end
    end
  end

endmodule
