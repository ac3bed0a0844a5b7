// Packet processor side of the ingress link: four lanes and a 200 MHz edge-aligned forwarded clock
`timescale 1ns/1ps

module ingress_source #(
  parameter real BIT_NS = 2.5,
  parameter real TRAINING_NS = 40000.0,
  parameter real SKEW0_NS = 0.0,
  parameter real SKEW1_NS = 0.8,
  parameter real SKEW2_NS = 3.3,
  parameter real SKEW3_NS = 5.6,
  parameter int STORE_BITS = 15,
  parameter int FRAME_SLOTS = 8,
  parameter int SLIP_ROOM_BITS = 8
) (
  output logic       clock,
  output logic [3:0] data
);
  import tb_pkg::*;

  localparam logic [15:0] IDLE_WORD = 16'hCCCC;
  localparam logic [15:0] SOF0_WORD = 16'hFB5A;
  localparam logic [15:0] SOF1_WORD = 16'hC33C;
  localparam int STORE_BYTES = 1 << STORE_BITS;

  // Configuration; a lane skew takes effect at the next link start
  real lane_skew_ns[4];
  real ppm = 0.0;
  bit running = 1'b1;

  // Slip of each lane in bits with the clock running, positive later, and slips still to come. Every lane
  // runs SLIP_ROOM_BITS late, so that a lane can slip early by that much into bits already generated.
  int lane_slip[4] = '{0, 0, 0, 0};
  real slip_at_ns[$];
  int slip_lane[$];
  int slip_bits[$];

  // Frame queue
  logic [7:0] store[STORE_BYTES];
  int unsigned store_head = 0;
  int unsigned store_tail = 0;
  int frame_group[FRAME_SLOTS];
  int frame_class[FRAME_SLOTS];
  int frame_length[FRAME_SLOTS];
  int frame_gap[FRAME_SLOTS];
  int frame_cut[FRAME_SLOTS];
  int frame_measurement[FRAME_SLOTS];
  int unsigned frame_start[FRAME_SLOTS];
  logic [31:0] frame_crc[FRAME_SLOTS];
  int unsigned frame_head = 0;
  int unsigned frame_tail = 0;

  // Progress, read by the testbench
  int unsigned frames_queued = 0;
  int unsigned frames_sent = 0;
  int unsigned frames_truncated = 0;
  real wire_quiet_ns = 0.0;

  // Lateness of each lane's bits behind the undelayed bit boundaries, set at every link start
  real lane_late_ns[4] = '{0.0, 0.0, 0.0, 0.0};

  // Word generator state
  typedef enum int {TRAIN, IDLE, FRAME, STOPPING} generator_state_t;
  generator_state_t state = TRAIN;
  int training_index = 0;
  real training_end_ns = 0.0;
  int idle_count = 0;
  int frame_word = 0;
  int frame_words = 0;

  task automatic set_ppm(input real value);
    ppm = value;
  endtask

  task automatic set_clock(input bit on);
    running = on;
  endtask

  task automatic slip(input int lane, input int bits, input real delay_ns);
    slip_at_ns.push_back($realtime + delay_ns);
    slip_lane.push_back(lane);
    slip_bits.push_back(bits);
  endtask

  function automatic void apply_slips(input real now_ns);
    while (slip_at_ns.size() > 0 && slip_at_ns[0] <= now_ns) begin
      for (int l = 0; l < 4; l++)
        if (slip_lane[0] < 0 || slip_lane[0] == l)
          lane_slip[l] += slip_bits[0];
      void'(slip_at_ns.pop_front());
      void'(slip_lane.pop_front());
      void'(slip_bits.pop_front());
    end
  endfunction

  // Frame entry: reserve room, fill the payload, then commit
  task automatic reserve(input int length);
    while ((frame_tail - frame_head) >= FRAME_SLOTS || (store_tail - store_head) + length + 1 > STORE_BYTES)
      #100;
  endtask

  function automatic void put_byte(input int index, input logic [7:0] value);
    store[(store_tail + index) % STORE_BYTES] = value;
  endfunction

  // A cut frame stops after cut_words words, and the clock stops with it. With restart_gap the gap is
  // counted from now rather than from the end of the previous frame. A measured frame names its latency
  // measurement, any other -1.
  task automatic commit_frame(input int group, input int traffic_class, input int length, input bit bad_crc,
                              input int gap_words, input int cut_words, input bit restart_gap,
                              input int measurement);
    logic [31:0] crc;
    logic [15:0] header0, header1;
    int padded, slot;
    padded = length + (length % 2);
    if (length % 2 != 0)
      store[(store_tail + length) % STORE_BYTES] = 8'h00;

    header0 = {traffic_class[1:0], 2'b00, group[11:0]};
    header1 = {2'b00, length[13:0]};
    crc = 32'hFFFFFFFF;
    crc = crc32_byte(crc, header0[7:0]);
    crc = crc32_byte(crc, header0[15:8]);
    crc = crc32_byte(crc, header1[7:0]);
    crc = crc32_byte(crc, header1[15:8]);
    for (int i = 0; i < padded; i++)
      crc = crc32_byte(crc, store[(store_tail + i) % STORE_BYTES]);
    crc = ~crc;
    if (bad_crc)
      crc = crc ^ 32'h0000_0001;

    slot = frame_tail % FRAME_SLOTS;
    frame_group[slot] = group;
    frame_class[slot] = traffic_class;
    frame_length[slot] = length;
    frame_gap[slot] = (gap_words < 2) ? 2 : gap_words;
    frame_cut[slot] = cut_words;
    frame_measurement[slot] = measurement;
    frame_start[slot] = store_tail;
    frame_crc[slot] = crc;
    if (restart_gap && state == IDLE && frame_head == frame_tail)
      idle_count = 0;
    store_tail += padded;
    frame_tail++;
    frames_queued++;
    frames_pending++;
  endtask

  // Training sequence on a running link, for the given time
  task automatic train(input real ns);
    training_end_ns = $realtime + ns;
    training_index = 0;
    state = TRAIN;
    #(ns);
    wait (state != TRAIN || !running);
  endtask

  // Word generator
  function automatic real latest_of(input int first_lane, input int last_lane);
    real late;
    late = lane_late_ns[first_lane];
    for (int lane = first_lane + 1; lane <= last_lane; lane++)
      if (lane_late_ns[lane] > late)
        late = lane_late_ns[lane];
    return late;
  endfunction

  function automatic int words_of(input int length);
    return 4 + (length + 1) / 2 + 2;
  endfunction

  function automatic logic [15:0] frame_word_value(input int slot, input int index);
    int length, payload_words, offset;
    length = frame_length[slot];
    payload_words = (length + 1) / 2;
    case (index)
      0: return SOF0_WORD;
      1: return SOF1_WORD;
      2: return {frame_class[slot][1:0], 2'b00, frame_group[slot][11:0]};
      3: return {2'b00, length[13:0]};
      default: ;
    endcase
    if (index < 4 + payload_words) begin
      offset = frame_start[slot] + 2 * (index - 4);
      return {store[(offset + 1) % STORE_BYTES], store[offset % STORE_BYTES]};
    end
    if (index == 4 + payload_words)
      return frame_crc[slot][15:0];
    return frame_crc[slot][31:16];
  endfunction

  task automatic retire_frame(input int slot);
    store_head = frame_start[slot] + frame_length[slot] + (frame_length[slot] % 2);
    frame_head++;
    frames_pending--;
  endtask

  // Called when a word starts on the undelayed lanes; word_end_ns is when it ends there
  task automatic generate_word(input real word_end_ns, output logic [15:0] word, output bit stop);
    real end_ns;
    int slot;
    end_ns = word_end_ns + latest_of(0, 3);
    stop = 1'b0;
    word = 16'h0000;
    case (state)
      TRAIN: begin
        word = (training_index < 4) ? 16'h0000 : 16'hFFFF;
        training_index = (training_index + 1) % 8;
        if (training_index == 0 && end_ns >= training_end_ns) begin
          state = IDLE;
          idle_count = 0;
        end
      end
      IDLE: begin
        slot = frame_head % FRAME_SLOTS;
        if (frame_tail != frame_head && idle_count >= frame_gap[slot]) begin
          state = FRAME;
          frame_word = 0;
          frame_words = (frame_cut[slot] > 0) ? frame_cut[slot] : words_of(frame_length[slot]);
          if (frame_measurement[slot] >= 0)
            measure_state[measure_slot(frame_measurement[slot])] = MEASURE_ON_WIRE;
        end else begin
          word = IDLE_WORD;
          idle_count++;
        end
      end
      default: ;
    endcase

    if (state == FRAME) begin
      slot = frame_head % FRAME_SLOTS;
      word = frame_word_value(slot, frame_word);
      frame_word++;

      // The packet's last byte is the high byte of its last payload word (lanes 2 and 3), or the low
      // byte (lanes 0 and 1) when a pad byte follows an odd length.
      if (frame_word == 4 + (frame_length[slot] + 1) / 2 && frame_measurement[slot] >= 0)
        measure_byte_end_ns[measure_slot(frame_measurement[slot])] =
            word_end_ns + ((frame_length[slot] % 2 != 0) ? latest_of(0, 1) : latest_of(2, 3));

      if (frame_word == frame_words) begin
        wire_quiet_ns = end_ns;
        if (frame_cut[slot] > 0) begin
          frames_truncated++;
          if (frame_measurement[slot] >= 0)
            measure_release(measure_slot(frame_measurement[slot]));
          state = STOPPING;
          stop = 1'b1;
        end else begin
          if (frame_measurement[slot] >= 0) begin
            measure_frame_end_ns[measure_slot(frame_measurement[slot])] = end_ns;
            measure_state[measure_slot(frame_measurement[slot])] = MEASURE_SENT;
          end
          frames_sent++;
          state = IDLE;
          idle_count = 0;
        end
        retire_frame(slot);
      end
    end
  endtask

  // Abandon the frame on the wire when the clock stops
  task automatic cut_frame();
    int slot;
    if (state == FRAME) begin
      slot = frame_head % FRAME_SLOTS;
      $display("ingress_source: frame cut at %0d ns after %0d of %0d words", longint'($realtime), frame_word,
               frame_words);
      if (frame_measurement[slot] >= 0)
        measure_release(measure_slot(frame_measurement[slot]));
      frames_truncated++;
      retire_frame(slot);
    end
    state = TRAIN;
    training_index = 0;
  endtask

  // Edge times fall between picoseconds once a ppm offset is set. A wait that rounds to zero is skipped
  // rather than run as #0, because Verilator resumes a process after #0 without waking the processes
  // sensitive to what it then writes (the DELAYF input saw such edges up to a nanosecond late).
  task automatic wait_until(input real target_ns);
    longint delay_ps;
    delay_ps = longint'((target_ns - $realtime) * 1000.0);
    if (delay_ps > 0)
      #(delay_ps * 0.001);
  endtask

  // Bit timing: clock edges on bit boundaries, lane L delayed by lane_skew_ns[L]
  logic [15:0] word_ring[64];

  initial begin
    real bit_ns, boundary_ns, lane_offset[4], skew;
    int lane_delay[4], order[4], last_lane_bits, ring_index;
    longint bit_index, stop_bit;
    logic [15:0] word;
    bit stop;

    clock = 1'b0;
    data = 4'b0000;
    skew = SKEW0_NS;
    void'($value$plusargs("ingress_skew0=%f", skew));
    lane_skew_ns[0] = skew;
    skew = SKEW1_NS;
    void'($value$plusargs("ingress_skew1=%f", skew));
    lane_skew_ns[1] = skew;
    skew = SKEW2_NS;
    void'($value$plusargs("ingress_skew2=%f", skew));
    lane_skew_ns[2] = skew;
    skew = SKEW3_NS;
    void'($value$plusargs("ingress_skew3=%f", skew));
    lane_skew_ns[3] = skew;

    forever begin
      // link (re)start with a training sequence
      wait (running);
      last_lane_bits = 0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_delay[lane] = int'($floor(lane_skew_ns[lane] / BIT_NS));
        lane_offset[lane] = lane_skew_ns[lane] - lane_delay[lane] * BIT_NS;
        lane_delay[lane] += SLIP_ROOM_BITS;
        order[lane] = lane;
        lane_late_ns[lane] = lane_skew_ns[lane] + SLIP_ROOM_BITS * BIT_NS;
        if (lane_delay[lane] + 1 > last_lane_bits)
          last_lane_bits = lane_delay[lane] + 1;
      end
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 3 - i; j++)
          if (lane_offset[order[j]] > lane_offset[order[j + 1]]) begin
            int swap;
            swap = order[j];
            order[j] = order[j + 1];
            order[j + 1] = swap;
          end
      foreach (word_ring[i]) word_ring[i] = 16'h0000;
      boundary_ns = $realtime;
      training_end_ns = boundary_ns + TRAINING_NS;
      state = TRAIN;
      training_index = 0;
      bit_index = 0;
      stop_bit = -1;

      while (running && bit_index != stop_bit) begin
        bit_ns = BIT_NS / (1.0 + ppm * 1.0e-6);
        wait_until(boundary_ns);

        if (bit_index % 4 == 0) begin
          if (state == STOPPING) begin
            word = 16'h0000;
          end else begin
            generate_word(boundary_ns + 4.0 * bit_ns, word, stop);
            if (stop)
              stop_bit = bit_index + 4 + longint'(last_lane_bits);
          end
          ring_index = int'((bit_index / 4) % 64);
          word_ring[ring_index] = word;
        end
        clock = (bit_index % 2 == 0);
        apply_slips(boundary_ns);

        for (int i = 0; i < 4; i++) begin
          int lane;
          longint lane_bit;
          lane = order[i];
          wait_until(boundary_ns + lane_offset[lane]);
          lane_bit = bit_index - longint'(lane_delay[lane]) - longint'(lane_slip[lane]);
          if (lane_bit < 0) begin
            data[lane] = 1'b0;
          end else begin
            ring_index = int'((lane_bit / 4) % 64);
            data[lane] = word_ring[ring_index][4 * lane + int'(lane_bit % 4)];
          end
        end

        boundary_ns += bit_ns;
        bit_index++;
      end

      // clock stopped: line quiet until restart
      running = 1'b0;
      cut_frame();
      clock = 1'b0;
      data = 4'b0000;
      wire_quiet_ns = $realtime;
    end
  end

endmodule
