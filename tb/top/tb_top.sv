// Self-checking top-level testbench of mcast_top, driven by a stimulus file
`timescale 1ns/1ps

module tb_top;
  import tb_pkg::*;

  // Pins
  logic        oscillator_clock;
  logic        board_reset_n;
  wire         ingress_clock;
  wire  [3:0]  ingress_data;
  wire         credit_clock;
  wire  [1:0]  credit_data;
  wire  [3:0]  fabric_clock;
  wire  [15:0] fabric_data;
  wire  [1:0]  sram_clock;
  wire  [19:0] sram_address;
  wire  [71:0] sram_data;
  wire         sram_write_n;
  wire         sram_advance_n;
  wire         sram_chip_enable_n;
  wire         sram_output_enable_n;
  wire         sram_clock_enable_n;
  wire  [7:0]  sram_byte_write_n;
  wire         spi_clock;
  wire         spi_select_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         host_interrupt_n;

  // Run options
  real board_reset_ns = 1000.0;
  real check_from_ns = 20000.0;
  real timeout_ns = 0.0;
  bit checks_on = 1'b0;

  // Board
  initial begin
    oscillator_clock = 1'b0;
    forever #20.0 oscillator_clock = ~oscillator_clock;
  end

  initial begin
    board_reset_n = 1'b0;
    void'($value$plusargs("board_reset_ns=%f", board_reset_ns));
    #(board_reset_ns);
    board_reset_n = 1'b1;
  end

  initial begin
    void'($value$plusargs("check_from_ns=%f", check_from_ns));
    #(check_from_ns);
    checks_on = 1'b1;
  end

  // Design
  mcast_top u_dut (
    .oscillator_clock    (oscillator_clock),
    .board_reset_n       (board_reset_n),
    .ingress_clock       (ingress_clock),
    .ingress_data        (ingress_data),
    .credit_clock        (credit_clock),
    .credit_data         (credit_data),
    .fabric_clock        (fabric_clock),
    .fabric_data         (fabric_data),
    .sram_clock          (sram_clock),
    .sram_address        (sram_address),
    .sram_data           (sram_data),
    .sram_write_n        (sram_write_n),
    .sram_advance_n      (sram_advance_n),
    .sram_chip_enable_n  (sram_chip_enable_n),
    .sram_output_enable_n(sram_output_enable_n),
    .sram_clock_enable_n (sram_clock_enable_n),
    .sram_byte_write_n   (sram_byte_write_n),
    .spi_clock           (spi_clock),
    .spi_select_n        (spi_select_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .host_interrupt_n    (host_interrupt_n)
  );

  // Models around the FPGA
  wire       ingress_clock_source;
  wire [3:0] ingress_data_source;

  ingress_source u_ingress (
    .clock(ingress_clock_source),
    .data (ingress_data_source)
  );

  // Ingress board: lane skew (bits 0 to 3 are the lanes, bit 4 the clock), jitter and duty-cycle distortion
  board_delay #(
    .WIDTH(5), .DELAY_NS(0.0), .NAME("ingress_board"), .SKEWS_NS("0.35,2.95,0.9,0.5,0.0"), .JITTER_NS(0.2),
    .DCD_NS(0.1), .SEED(3)
  ) u_ingress_board (
    .in ({ingress_clock_source, ingress_data_source}),
    .out({ingress_clock, ingress_data})
  );

  credit_source u_credit (
    .clock(credit_clock),
    .data (credit_data)
  );

  // Sampling point of every trained lane against the data edges at the pins, while the source runs. The
  // monitors read the delay taps and link states by hierarchical name, which a flat netlist does not have.
`ifndef NETLIST
  eye_monitor #(.LANES(4), .LINK("ingress")) u_ingress_eye (
    .clock  (ingress_clock),
    .data   (ingress_data),
    .taps   ({u_dut.ingress_io.lanes[3].lane_delay.taps[6:0], u_dut.ingress_io.lanes[2].lane_delay.taps[6:0],
              u_dut.ingress_io.lanes[1].lane_delay.taps[6:0], u_dut.ingress_io.lanes[0].lane_delay.taps[6:0]}),
    .trained(u_dut.ingress_aligned && u_ingress.running)
  );

  eye_monitor #(.LANES(2), .LINK("credit")) u_credit_eye (
    .clock  (credit_clock),
    .data   (credit_data),
    .taps   ({7'd39, 7'd39}),
    .trained(u_dut.credit_link_up && u_credit.running)
  );
`endif

  // A link pauses its ordinary picks from a passing fanout-one copy's decision in the splitter until the
  // copy is answered as ordinary or, if expedited, until its cell starts, and the latency bound of a run
  // rests on that pause holding without a gap. Every expedited pick must find its link paused without a
  // break since its copy's decision, unless its link was down, unsettled or held, or its queue held or
  // without a credit in hand, in that time, which the budget does not cover. Decisions of one link reach
  // its enqueues and its answers in order, so one ring of decision times per link serves both, each with
  // a read pointer of its own. The waits seen go to the console.
`ifndef NETLIST
  localparam int PENDING = 64;
  longint pause_since[4];
  longint link_disturbed[4];
  longint queue_disturbed[128];
  longint decided_at[128];
  longint decision_time[4][PENDING];
  int     decision_write[4], decision_read[4], answer_read[4];
  longint core_cycle = 0;
  longint shortest_decision_to_answer = 1000, longest_decision_to_answer = 0;
  longint longest_decision_to_pick = 0;
  int     picks_checked = 0, picks_disturbed = 0;
  int     monitor_queue;
  longint monitor_wait;
  logic [3:0] link_paused, link_usable, expedite_picked;
  logic [4:0] expedite_picked_index[4];

  initial
    for (int link = 0; link < 4; link++) begin
      pause_since[link] = -1;
      link_disturbed[link] = 0;
      decision_write[link] = 0;
      decision_read[link] = 0;
      answer_read[link] = 0;
    end

  for (genvar link = 0; link < 4; link++) begin : pause_link
    assign link_paused[link] = u_dut.core.picker.link[link].ordinary_paused;
    assign link_usable[link] = u_dut.core.picker.link[link].settled && u_dut.core.picker.link_up_now[link] &&
                               !u_dut.core.picker.hold_all_now;
    assign expedite_picked[link] = u_dut.core.picker.link[link].settled && u_dut.core.picker.link[link].fresh &&
                                   u_dut.core.picker.link[link].expedite;
    assign expedite_picked_index[link] = u_dut.core.picker.link[link].index;
  end

  always @(posedge u_dut.core.clock) begin
    core_cycle++;
    for (int queue = 0; queue < 128; queue++)
      if (!u_dut.core.picker.queue_normal[queue] || !u_dut.core.picker.credit_ok[queue])
        queue_disturbed[queue] = core_cycle;
    for (int link = 0; link < 4; link++) begin
      if (u_dut.core.reset) begin
        decision_read[link] = decision_write[link];
        answer_read[link] = decision_write[link];
      end
      if (!link_usable[link] || u_dut.core.reset)
        link_disturbed[link] = core_cycle;
      if (u_dut.core.fanout_one_answered[link] && answer_read[link] != decision_write[link]) begin
        monitor_wait = core_cycle - decision_time[link][answer_read[link] % PENDING];
        answer_read[link]++;
        if (monitor_wait < shortest_decision_to_answer) shortest_decision_to_answer = monitor_wait;
        if (monitor_wait > longest_decision_to_answer) longest_decision_to_answer = monitor_wait;
      end
      if (u_dut.core.fanout_one_link[link]) begin
        if (decision_write[link] - decision_read[link] >= PENDING ||
            decision_write[link] - answer_read[link] >= PENDING)
          report_tb_error($sformatf("pause monitor: more than %0d decisions of link %0d open at %0d ns",
                                    PENDING, link, longint'($realtime)));
        decision_time[link][decision_write[link] % PENDING] = core_cycle;
        decision_write[link]++;
      end
    end
    if (u_dut.core.splitter.enqueue_valid && u_dut.core.splitter.enqueue_ready &&
        u_dut.core.splitter.enqueue_fanout_one) begin
      monitor_queue = u_dut.core.splitter.enqueue_queue;
      if (decision_read[monitor_queue / 4 % 4] == decision_write[monitor_queue / 4 % 4]) begin
        report_tb_error($sformatf("enqueue of a passing copy into queue %0d at %0d ns without a decision",
                                  monitor_queue, longint'($realtime)));
      end else begin
        decided_at[monitor_queue] = decision_time[monitor_queue / 4 % 4][decision_read[monitor_queue / 4 % 4] % PENDING];
        decision_read[monitor_queue / 4 % 4]++;
      end
    end
    for (int link = 0; link < 4; link++) begin
      if (!link_paused[link])
        pause_since[link] = -1;
      else if (pause_since[link] < 0)
        pause_since[link] = core_cycle;
      if (expedite_picked[link] && !u_dut.core.reset) begin
        monitor_queue = expedite_picked_index[link][4:2] * 16 + link * 4 + expedite_picked_index[link][1:0];
        monitor_wait = core_cycle - decided_at[monitor_queue];
        if (link_disturbed[link] >= decided_at[monitor_queue] || queue_disturbed[monitor_queue] >= decided_at[monitor_queue]) begin
          picks_disturbed++;
        end else begin
          picks_checked++;
          if (pause_since[link] < 0 || pause_since[link] > decided_at[monitor_queue])
            report_tb_error($sformatf("expedited pick of queue %0d at %0d ns: link %0d was not paused without a break since the copy's decision %0d cycles before",
                                      monitor_queue, longint'($realtime), link, monitor_wait));
          if (monitor_wait > longest_decision_to_pick)
            longest_decision_to_pick = monitor_wait;
        end
      end
    end
  end

  final
    if (longest_decision_to_answer == 0)
      $display("pause monitor: no fanout-one decision answered");
    else
      $display("pause monitor: decision to answer %0d to %0d core cycles, longest decision to expedited pick %0d, %0d picks checked, %0d left out for a link or queue not usable or a credit withdrawn",
               shortest_decision_to_answer, longest_decision_to_answer, longest_decision_to_pick,
               picks_checked, picks_disturbed);
`endif

  fabric_receiver #(.LINK(0)) u_fabric0 (.clock(fabric_clock[0]), .data(fabric_data[3:0]));
  fabric_receiver #(.LINK(1)) u_fabric1 (.clock(fabric_clock[1]), .data(fabric_data[7:4]));
  fabric_receiver #(.LINK(2)) u_fabric2 (.clock(fabric_clock[2]), .data(fabric_data[11:8]));
  fabric_receiver #(.LINK(3)) u_fabric3 (.clock(fabric_clock[3]), .data(fabric_data[15:12]));

  // The write that took each ECC_INJECT flip, read by hierarchical name so that the reference model can
  // tell which packet or copy it hit: one `inject` line per flipped write (see the log format). A page is
  // named with its take, the number of the packet writer's page takes since the core reset that handed
  // it out, which the model counts without knowing page numbers. A flipped word pushed into a free
  // structure also gets an `inject_pop` line, naming the page, descriptor or entry, when it is read back;
  // several such words may wait at once.
`ifndef NETLIST
  logic [19:0] inject_sram_address;
  logic [13:0] descriptor_first_page[8192];
  int          page_take[16384];
  int          take_count;
  logic        core_in_reset = 1'b0;
  longint      page_pushes, page_pops, page_flips[$];
  longint      descriptor_pushes, descriptor_pops, descriptor_flips[$];
  int          page_flip_ids[$], descriptor_flip_ids[$];
  int          list_flip_entries[$], list_flip_memories[$];
  int          pool_flip_memory;

  function automatic int first_take(logic [12:0] descriptor);
    return page_take[descriptor_first_page[descriptor]];
  endfunction

  // The SRAM address goes out two cycles before its write data, so the one registered a cycle before
  // the flipped data word belongs to it
  always @(posedge u_dut.sram.clock) begin
    inject_sram_address <= u_dut.sram.sram_address;
    if (u_dut.sram.inject_now)
      log_line($sformatf("inject %s 0 %05x %0d", time_text($realtime), inject_sram_address,
                         page_take[inject_sram_address[19:6]]));
  end

  // page takes first, so a link written in the cycle of its next page's take sees that take; the core
  // reset restarts them and the push and pop counts of the two FIFOs
  always @(posedge u_dut.core.clock) begin
    if (u_dut.core.pages.reset) begin
      if (!core_in_reset)
        foreach (page_take[page])
          page_take[page] = -1;
      core_in_reset = 1'b1;
      take_count = 0;
      page_pushes = 0;
      page_pops = 0;
      page_flips.delete();
      page_flip_ids.delete();
      descriptor_pushes = 0;
      descriptor_pops = 0;
      descriptor_flips.delete();
      descriptor_flip_ids.delete();
      list_flip_entries.delete();
      list_flip_memories.delete();
    end else begin
      core_in_reset = 1'b0;
      if (u_dut.core.pages.take) begin
        page_take[u_dut.core.pages.page_number] = take_count;
        take_count++;
      end
    end

    if (u_dut.core.descriptors.take)
      descriptor_first_page[u_dut.core.descriptors.ready_index_0] = u_dut.core.descriptors.descriptor_first_page;
    // descriptor body: index, 0 a packet's body, first page written and its take
    if (u_dut.core.descriptors.bodies.body_encode.inject_apply)
      log_line($sformatf("inject %s 2 %0d %0d %0d %0d", time_text($realtime),
                         u_dut.core.descriptors.bodies.write_index, !u_dut.core.descriptors.take,
                         u_dut.core.descriptors.bodies.write_data[13:0],
                         page_take[u_dut.core.descriptors.bodies.write_data[13:0]]));
    // reference count: index, count written, first page of that descriptor and its take
    if (u_dut.core.descriptors.counts.count_encode.inject_apply)
      log_line($sformatf("inject %s 3 %0d %0d %0d %0d", time_text($realtime), u_dut.core.descriptors.counts.index_5,
                         u_dut.core.descriptors.counts.count_5,
                         descriptor_first_page[u_dut.core.descriptors.counts.index_5],
                         first_take(u_dut.core.descriptors.counts.index_5)));
    // page link: page, next page written, and the takes of both
    if (u_dut.core.pages.links.link_encode.inject_apply)
      log_line($sformatf("inject %s 4 %0d %0d %0d %0d", time_text($realtime), u_dut.core.pages.links.write_index,
                         u_dut.core.pages.links.write_data, page_take[u_dut.core.pages.links.write_index],
                         page_take[u_dut.core.pages.links.write_data]));
    // queue pool (5), its mirror (8) or both in one write (9): entry, 0 an enqueue or 1 a push onto the
    // free list, queue, first page of the copy's descriptor and its take, and the free list's length
    // below a pushed entry, which a lost next field writes off
    if (u_dut.core.queues.pool_write && (u_dut.core.queues.inject_pending || u_dut.core.queues.mirror_pending)) begin
      pool_flip_memory = !u_dut.core.queues.mirror_pending ? 5 : !u_dut.core.queues.inject_pending ? 8 : 9;
      log_line($sformatf("inject %s %0d %0d %0d %0d %0d %0d %0d", time_text($realtime), pool_flip_memory,
                         u_dut.core.queues.pool_write_address, !u_dut.core.queues.e3_accept,
                         u_dut.core.queues.e3_queue, descriptor_first_page[u_dut.core.queues.e3_descriptor],
                         first_take(u_dut.core.queues.e3_descriptor),
                         u_dut.core.queues.e3_accept ? 0 : int'(u_dut.core.queues.list_count)));
      if (!u_dut.core.queues.e3_accept) begin
        list_flip_entries.push_back(int'(u_dut.core.queues.pool_write_address));
        list_flip_memories.push_back(pool_flip_memory);
      end
    end
    if (u_dut.core.queues.list_pop_done)
      foreach (list_flip_entries[i])
        if (list_flip_entries[i] == int'(u_dut.core.queues.list_pop_entry)) begin
          log_line($sformatf("inject_pop %s %0d %0d", time_text($realtime), list_flip_memories[i],
                             list_flip_entries[i]));
          list_flip_entries.delete(i);
          list_flip_memories.delete(i);
          break;
        end

    // free-page FIFO (6) and free-descriptor FIFO (7): the word pushed, then its pop, found by counting
    // pushes and pops in FIFO order
    if (!u_dut.core.pages.reset) begin
      if (u_dut.core.pages.free_fifo.encode.inject_apply) begin
        log_line($sformatf("inject %s 6 %0d", time_text($realtime), u_dut.core.pages.free_fifo.push_data));
        page_flips.push_back(page_pushes);
        page_flip_ids.push_back(int'(u_dut.core.pages.free_fifo.push_data));
      end
      if (u_dut.core.pages.free_fifo.pop) begin
        if (page_flips.size() != 0 && page_pops == page_flips[0]) begin
          log_line($sformatf("inject_pop %s 6 %0d", time_text($realtime), page_flip_ids[0]));
          void'(page_flips.pop_front());
          void'(page_flip_ids.pop_front());
        end
        page_pops++;
      end
      if (u_dut.core.pages.free_fifo.push_valid)
        page_pushes++;

      if (u_dut.core.descriptors.recycled.encode.inject_apply) begin
        log_line($sformatf("inject %s 7 %0d", time_text($realtime), u_dut.core.descriptors.recycled.push_data));
        descriptor_flips.push_back(descriptor_pushes);
        descriptor_flip_ids.push_back(int'(u_dut.core.descriptors.recycled.push_data));
      end
      if (u_dut.core.descriptors.recycled.pop) begin
        if (descriptor_flips.size() != 0 && descriptor_pops == descriptor_flips[0]) begin
          log_line($sformatf("inject_pop %s 7 %0d", time_text($realtime), descriptor_flip_ids[0]));
          void'(descriptor_flips.pop_front());
          void'(descriptor_flip_ids.pop_front());
        end
        descriptor_pops++;
      end
      if (u_dut.core.descriptors.recycled.push_valid)
        descriptor_pushes++;
    end
  end
`endif

  spi_host u_spi (
    .spi_clock   (spi_clock),
    .spi_select_n(spi_select_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso)
  );

  // Board between the FPGA pins and the SRAMs. The primitive models have no delay, so the I/O cell and
  // trace delays of the SRAM interface timing budget are added here: without them read data would reach
  // the input registers a whole I/O round trip early.
  wire [1:0]  board_sram_clock;
  wire [19:0] board_sram_address;
  wire [4:0]  board_sram_control;
  wire [7:0]  board_sram_byte_write_n;
  wire [71:0] board_data_from_fpga;
  wire [71:0] board_sram_data;
  wire [71:0] fpga_data_from_sram;
  wire [1:0]  sram_driving;
  wire [1:0]  sram_driving_valid;
  wire [1:0]  fpga_sees_sram;
  wire [1:0]  fpga_sees_valid;

  board_delay #(.WIDTH(2), .DELAY_NS(3.09), .PLUSARG("sram_clock_out_ns")) u_clock_out (
    .in(sram_clock), .out(board_sram_clock));
  board_delay #(.WIDTH(20), .DELAY_NS(3.37), .PLUSARG("sram_out_ns")) u_address_out (
    .in(sram_address), .out(board_sram_address));
  board_delay #(.WIDTH(5), .DELAY_NS(3.37), .PLUSARG("sram_out_ns")) u_control_out (
    .in({sram_write_n, sram_advance_n, sram_chip_enable_n, sram_output_enable_n, sram_clock_enable_n}),
    .out(board_sram_control));
  board_delay #(.WIDTH(8), .DELAY_NS(3.37), .PLUSARG("sram_out_ns")) u_byte_write_out (
    .in(sram_byte_write_n), .out(board_sram_byte_write_n));
  board_delay #(.WIDTH(72), .DELAY_NS(3.37), .PLUSARG("sram_out_ns")) u_data_out (
    .in(sram_data), .out(board_data_from_fpga));
  board_delay #(.WIDTH(72), .DELAY_NS(1.45), .PLUSARG("sram_in_ns")) u_data_in (
    .in(board_sram_data), .out(fpga_data_from_sram));
  board_delay #(.WIDTH(4), .DELAY_NS(1.45), .PLUSARG("sram_in_ns")) u_driving_in (
    .in({sram_driving_valid, sram_driving}), .out({fpga_sees_valid, fpga_sees_sram}));

  // Data bus: each SRAM drives the board while its outputs are on, and the FPGA pins see that later.
  // The read data reach the FPGA pins as a weak drive, so an FPGA output overrides them and the pins
  // carry what the FPGA drives on to the board.
  assign board_sram_data[35:0] = sram_driving[0] ? 36'bz : board_data_from_fpga[35:0];
  assign board_sram_data[71:36] = sram_driving[1] ? 36'bz : board_data_from_fpga[71:36];
  assign (weak0, weak1) sram_data = {fpga_sees_sram[1] ? fpga_data_from_sram[71:36] : 36'bz,
                                     fpga_sees_sram[0] ? fpga_data_from_sram[35:0] : 36'bz};

  // The FPGA's own drive shows on sram_data without its output delay, so a read-to-write turnaround is
  // judged against the SRAM's valid data window and only an overlap longer than that delay plus the
  // input buffer's counts as a fight on the bus.
  real sram_overlap_ns = 3.62;
  int unsigned contention_reports = 0;

  initial
    void'($value$plusargs("sram_overlap_ns=%f", sram_overlap_ns));

  function automatic bit bus_fight();
    return (fpga_sees_valid[0] && sram_data[35:0] !== fpga_data_from_sram[35:0]) ||
           (fpga_sees_valid[1] && sram_data[71:36] !== fpga_data_from_sram[71:36]);
  endfunction

  always @(sram_data or fpga_sees_valid) begin
    if (fpga_sees_valid != 2'b00)
      #0.01;
    if (checks_on && contention_reports < 20 && bus_fight()) begin
      #(sram_overlap_ns);
      if (bus_fight()) begin
        contention_reports++;
        report_tb_error($sformatf("FPGA drives sram_data at %0d ns while SRAM read data arrive",
                                  longint'($realtime)));
      end
    end
  end

  // SRAM word bits [35:0] in device 0, [71:36] in device 1
  zbt_sram #(.DEVICE(0)) u_sram0 (
    .clock          (board_sram_clock[0]),
    .address        (board_sram_address),
    .data           (board_sram_data[35:0]),
    .write_n        (board_sram_control[4]),
    .advance_n      (board_sram_control[3]),
    .chip_enable_n  (board_sram_control[2]),
    .output_enable_n(board_sram_control[1]),
    .clock_enable_n (board_sram_control[0]),
    .byte_write_n   (board_sram_byte_write_n[3:0]),
    .check_enable   (checks_on),
    .log_descriptor (tb_pkg::log_fd),
    .driving        (sram_driving[0]),
    .driving_valid  (sram_driving_valid[0])
  );

  zbt_sram #(.DEVICE(1)) u_sram1 (
    .clock          (board_sram_clock[1]),
    .address        (board_sram_address),
    .data           (board_sram_data[71:36]),
    .write_n        (board_sram_control[4]),
    .advance_n      (board_sram_control[3]),
    .chip_enable_n  (board_sram_control[2]),
    .output_enable_n(board_sram_control[1]),
    .clock_enable_n (board_sram_control[0]),
    .byte_write_n   (board_sram_byte_write_n[7:4]),
    .check_enable   (checks_on),
    .log_descriptor (tb_pkg::log_fd),
    .driving        (sram_driving[1]),
    .driving_valid  (sram_driving_valid[1])
  );

  // Unknown outputs after reset: the first time for each group of pins, and the last time at the end
  localparam int OUTPUT_GROUPS = 8;

  function automatic string output_group_name(input int group);
    case (group)
      0: return "fabric_clock";
      1: return "fabric_data";
      2: return "sram_clock";
      3: return "sram_address";
      4: return "sram control";
      5: return "sram_byte_write_n";
      6: return "host_interrupt_n";
      default: return "spi_miso";
    endcase
  endfunction

  int unsigned unknown_count[OUTPUT_GROUPS];
  real unknown_last_ns[OUTPUT_GROUPS];
  int unsigned unknown_reports = 0;

  initial
    foreach (unknown_count[i]) unknown_count[i] = 0;

  function automatic bit [OUTPUT_GROUPS-1:0] unknown_groups();
    return {!spi_select_n && spi_miso === 1'bx, ^host_interrupt_n === 1'bx, ^sram_byte_write_n === 1'bx,
            ^{sram_write_n, sram_advance_n, sram_chip_enable_n, sram_output_enable_n, sram_clock_enable_n} === 1'bx,
            ^sram_address === 1'bx, ^sram_clock === 1'bx, ^fabric_data === 1'bx, ^fabric_clock === 1'bx};
  endfunction

  always @(fabric_clock or fabric_data or sram_clock or sram_address or sram_write_n or sram_advance_n or
           sram_chip_enable_n or sram_output_enable_n or sram_clock_enable_n or sram_byte_write_n or
           host_interrupt_n or spi_miso) begin
    bit [OUTPUT_GROUPS-1:0] unknown;
    if (checks_on) begin
      unknown = unknown_groups();
      for (int group = 0; group < OUTPUT_GROUPS; group++)
        if (unknown[group]) begin
          if (unknown_count[group] == 0)
            report_tb_error($sformatf("unknown %s at %0d ns", output_group_name(group), longint'($realtime)));
          unknown_count[group]++;
          unknown_last_ns[group] = $realtime;
        end
    end
  end

  // The models never drive an unknown value
  wire [10:0] model_outputs = {ingress_clock, ingress_data, credit_clock, credit_data, spi_clock, spi_select_n,
                               spi_mosi};

  always @(model_outputs) begin
    if (^model_outputs === 1'bx && unknown_reports < 20) begin
      unknown_reports++;
      report_tb_error($sformatf("testbench drives an unknown input at %0d ns: %b", longint'($realtime),
                                model_outputs));
    end
  end

  // Stimulus line parsing
  string line;
  int position;

  function automatic bit is_blank(input byte character);
    return character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D;
  endfunction

  function automatic string next_token();
    int start;
    while (position < line.len() && is_blank(line[position]))
      position++;
    if (position >= line.len() || line[position] == "#")
      return "";
    start = position;
    while (position < line.len() && !is_blank(line[position]))
      position++;
    return line.substr(start, position - 1);
  endfunction

  function automatic int next_integer();
    string text;
    text = next_token();
    return text.atoi();
  endfunction

  function automatic real next_real();
    string text;
    text = next_token();
    return text.atoreal();
  endfunction

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return int'(character) - 48;
    if (character >= "a" && character <= "f") return int'(character) - 87;
    if (character >= "A" && character <= "F") return int'(character) - 55;
    return -1;
  endfunction

  function automatic logic [31:0] hex_value(input string text);
    logic [31:0] value;
    value = 0;
    for (int i = 0; i < text.len(); i++)
      value = {value[27:0], 4'(hex_digit(text[i]))};
    return value;
  endfunction

  function automatic bit is_hex(input string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (hex_digit(text[i]) < 0) return 1'b0;
    return 1'b1;
  endfunction

  // Commands
  task automatic wait_until(input real ns);
    if (ns > $realtime)
      #(ns - $realtime);
  endtask

  // A frame command returns as soon as its last word is generated, so back-to-back frames keep their gap.
  // Every other command but the latency measurements, sample and ingress_slip first waits for the
  // ingress wire to go quiet.
  bit previous_frame = 1'b0;
  int measurement_armed = -1;

  task automatic wait_ingress_quiet();
    wait (frames_pending == 0);
    wait_until(u_ingress.wire_quiet_ns);
  endtask

  task automatic command_frame(input int line_number, input bit cut);
    int group, traffic_class, length, gap, cut_words, number, measurement;
    bit bad_crc;
    string payload;
    group = next_integer();
    traffic_class = next_integer();
    length = next_integer();
    if (cut) begin
      cut_words = next_integer();
      bad_crc = 1'b0;
    end else begin
      cut_words = 0;
      bad_crc = next_integer() != 0;
    end
    gap = next_integer();
    payload = next_token();
    if (payload.len() != 2 * length || (length > 0 && !is_hex(payload))) begin
      report_tb_error($sformatf("stimulus line %0d: frame payload has %0d digits for %0d bytes", line_number,
                                payload.len(), length));
      return;
    end

    measurement = measurement_armed;
    measurement_armed = -1;
    u_ingress.reserve(length);
    for (int i = 0; i < length; i++) begin
      logic [7:0] value;
      value = {4'(hex_digit(payload[2 * i])), 4'(hex_digit(payload[2 * i + 1]))};
      u_ingress.put_byte(i, value);
      if (measurement >= 0 && i < 56)
        measure_prefix[measure_slot(measurement)][i] = value;
    end
    if (measurement >= 0)
      measure_length[measure_slot(measurement)] = length;
    number = u_ingress.frames_queued;
    u_ingress.commit_frame(group, traffic_class, length, bad_crc, gap, cut_words, !previous_frame, measurement);
    wait (u_ingress.frames_sent + u_ingress.frames_truncated > number || !u_ingress.running);
    if (cut) begin
      wait (!u_ingress.running);
      wait_ingress_quiet();
    end
  endtask

  // A background write runs in its own process; the host port stays busy with it, so the next SPI
  // command waits for it
  logic [15:0] background_address;
  logic [31:0] background_value;
  event background_start;

  always @(background_start)
    u_spi.write(background_address, background_value);

  task automatic background_write(input logic [15:0] address, input logic [31:0] value);
    wait (!u_spi.busy);
    background_address = address;
    background_value = value;
    -> background_start;
    wait (u_spi.busy);
  endtask

  task automatic command_drain(input real max_ns);
    real start_ns, quiet_from_ns;
    start_ns = $realtime;
    quiet_from_ns = start_ns;
    forever begin
      if (frames_pending != 0)
        quiet_from_ns = $realtime;
      if (last_cell_ns > quiet_from_ns)
        quiet_from_ns = last_cell_ns;
      if ($realtime - quiet_from_ns >= 5000.0)
        break;
      if ($realtime - start_ns >= max_ns) begin
        report_tb_error($sformatf("drain: traffic still flowing after %0d ns (%0d frames not sent)",
                                  longint'(max_ns), frames_pending));
        break;
      end
      #100;
    end
  endtask

  task automatic finish_checks();
    for (int group = 0; group < OUTPUT_GROUPS; group++)
      if (unknown_count[group] > 1)
        report_tb_error($sformatf("unknown %s %0d times in all, the last at %0d ns", output_group_name(group),
                                  unknown_count[group], longint'(unknown_last_ns[group])));
    u_fabric0.flush_copies();
    u_fabric1.flush_copies();
    u_fabric2.flush_copies();
    u_fabric3.flush_copies();
    if (measurement_armed >= 0)
      report_tb_error($sformatf("measurement %0d: no frame followed its command", measurement_armed));
    for (int slot = 0; slot < MEASUREMENT_SLOTS; slot++)
      if (measure_state[slot] == MEASURE_SENT) begin
        log_line($sformatf("latency %0d %0d %0d %0d open", longint'($realtime - measure_byte_end_ns[slot]),
                           longint'(measure_frame_end_ns[slot] - measure_byte_end_ns[slot]), measure_number[slot],
                           measure_queue[slot]));
        report_tb_error($sformatf("measurement %0d: no first cell of its copy left in queue %0d",
                                  measure_number[slot], measure_queue[slot]));
      end else if (measure_state[slot] != MEASURE_FREE) begin
        report_tb_error($sformatf("measurement %0d: its frame was never sent", measure_number[slot]));
      end
    if (u_sram0.errors > u_sram0.messages || u_sram1.errors > u_sram1.messages)
      report_tb_error($sformatf("sram: %0d and %0d protocol or timing errors in all", u_sram0.errors,
                                u_sram1.errors));
    $display("tb_top: %0d frames queued, %0d sent, %0d cut; credit messages %0d sent, %0d cut",
             u_ingress.frames_queued, u_ingress.frames_sent, u_ingress.frames_truncated,
             u_credit.messages_sent, u_credit.messages_cut);
    $display("tb_top: copies per link %0d %0d %0d %0d, cells %0d %0d %0d %0d, partial copies %0d",
             u_fabric0.copies, u_fabric1.copies, u_fabric2.copies, u_fabric3.copies, u_fabric0.cells,
             u_fabric1.cells, u_fabric2.cells, u_fabric3.cells,
             u_fabric0.copies_cut + u_fabric1.copies_cut + u_fabric2.copies_cut + u_fabric3.copies_cut);
    $display("tb_top: sram words written %0d read %0d, spi transactions %0d, %0d tb_error, %0d cell_error",
             u_sram0.writes, u_sram0.reads, u_spi.transactions, tb_errors, cell_errors);
    $display("tb_top: sram outputs turned on into an FPGA drive %0d and %0d times (+sram_turnaround_check=0 only counts them)",
             u_sram0.turnarounds_driven, u_sram1.turnarounds_driven);
    if (measurements != 0)
      $display("tb_top: %0d latency measurements, at most %0d outstanding at once", measurements,
               measurements_most_outstanding);
    $display("tb_top: simulated %0d us", longint'($realtime / 1000.0));
  endtask

  // Background sampling for the full-length runs: receiver cell counts, then the listed registers over
  // SPI, once a period. Stimulus SPI commands queue behind a round.
  logic [15:0] sample_addresses[$];
  real sample_period_ns = 0.0;
  bit sampling = 1'b0;
  bit sampler_running = 1'b0;
  event sample_start;

  always @(sample_start) begin
    real next_ns;
    logic [31:0] value;
    sampler_running = 1'b1;
    next_ns = $realtime;
    while (sampling) begin
      log_line($sformatf("cells %s %0d %0d %0d %0d", time_text($realtime), u_fabric0.cells, u_fabric1.cells,
                         u_fabric2.cells, u_fabric3.cells));
      foreach (sample_addresses[i]) begin
        u_spi.read(sample_addresses[i], value);
        log_line($sformatf("sample %s %04x %08x", time_text($realtime), sample_addresses[i], value));
      end
      next_ns += sample_period_ns;
      while (sampling && $realtime < next_ns)
        #1000;
    end
    sampler_running = 1'b0;
  end


  // Stimulus interpreter
  initial begin
    string stimulus_name, log_name, command, argument;
    integer stimulus_fd;
    int line_number;

    if (!$value$plusargs("stim=%s", stimulus_name)) begin
      $display("tb_top: no +stim=FILE given");
      $fatal(1);
    end
    if (!$value$plusargs("log=%s", log_name))
      log_name = "tb_top.log";
    log_fd = $fopen(log_name, "w");
    stimulus_fd = $fopen(stimulus_name, "r");
    if (log_fd == 0 || stimulus_fd == 0) begin
      $display("tb_top: cannot open %s or %s", stimulus_name, log_name);
      $fatal(1);
    end
    void'($value$plusargs("timeout_ns=%f", timeout_ns));

    line_number = 0;
    while ($fgets(line, stimulus_fd) != 0) begin
      line_number++;
      position = 0;
      command = next_token();
      if (command == "")
        continue;

      if (command != "frame" && command != "expect_latency" && command != "probe" && command != "sample" &&
          command != "ingress_slip") begin
        wait_ingress_quiet();
        previous_frame = 1'b0;
      end else if (command == "frame") begin
        previous_frame = 1'b1;
      end

      if (command == "at") begin
        wait_until(next_real());
      end else if (command == "wait") begin
        #(next_real());
      end else if (command == "mark") begin
        log_line($sformatf("mark %s %s", time_text($realtime), next_token()));
      end else if (command == "spi_write" || command == "spi_write_background") begin
        logic [31:0] address, value;
        address = hex_value(next_token());
        value = hex_value(next_token());
        if (command == "spi_write")
          u_spi.write(address[15:0], value);
        else
          background_write(address[15:0], value);
      end else if (command == "spi_read") begin
        logic [31:0] address, value, expected, mask;
        address = hex_value(next_token());
        expected = hex_value(next_token());
        argument = next_token();
        mask = (argument == "") ? 32'hFFFFFFFF : hex_value(argument);
        u_spi.read(address[15:0], value);
        if (((value ^ expected) & mask) != 0)
          report_tb_error($sformatf("spi_read %04x returned %08x, expected %08x under mask %08x",
                                    address, value, expected, mask));
      end else if (command == "spi_poll") begin
        // reads until the value matches, and the first read to start at the limit or later is the last
        logic [31:0] address, value, expected, mask;
        real start_ns, limit_ns;
        bit last_read;
        address = hex_value(next_token());
        expected = hex_value(next_token());
        mask = hex_value(next_token());
        limit_ns = next_real();
        start_ns = $realtime;
        forever begin
          last_read = $realtime - start_ns >= limit_ns;
          u_spi.read(address[15:0], value);
          if (((value ^ expected) & mask) == 0)
            break;
          if (last_read) begin
            report_tb_error($sformatf("spi_poll %04x still %08x after %0d ns, expected %08x under %08x by %0d ns",
                                      address[15:0], value, longint'($realtime - start_ns), expected, mask,
                                      longint'(limit_ns)));
            break;
          end
        end
      end else if (command == "spi_read_log") begin
        logic [31:0] address, value;
        address = hex_value(next_token());
        u_spi.read(address[15:0], value);
        log_line($sformatf("read %04x %08x", address[15:0], value));
      end else if (command == "frame") begin
        command_frame(line_number, 1'b0);
      end else if (command == "frame_repeat") begin
        int repeat_count, repeat_from;
        repeat_count = next_integer();
        repeat_from = position;
        previous_frame = 1'b1;
        for (int i = 0; i < repeat_count; i++) begin
          position = repeat_from;
          command_frame(line_number, 1'b0);
        end
      end else if (command == "frame_cut") begin
        command_frame(line_number, 1'b1);
      end else if (command == "credit_window") begin
        argument = next_token();
        u_credit.set_window((argument == "all") ? -1 : argument.atoi(), next_integer());
      end else if (command == "credit_pause") begin
        u_credit.set_pause(next_integer() != 0);
      end else if (command == "credit_clock") begin
        u_credit.set_clock(next_integer() != 0);
      end else if (command == "credit_corrupt") begin
        u_credit.corrupt(next_integer());
      end else if (command == "credit_ppm") begin
        u_credit.set_ppm(next_real());
      end else if (command == "ingress_clock") begin
        u_ingress.set_clock(next_integer() != 0);
      end else if (command == "ingress_ppm") begin
        u_ingress.set_ppm(next_real());
      end else if (command == "ingress_train") begin
        u_ingress.train(next_real());
      end else if (command == "ingress_slip") begin
        int lane, bits;
        argument = next_token();
        lane = (argument == "all") ? -1 : argument.atoi();
        bits = next_integer();
        u_ingress.slip(lane, bits, next_real());
      end else if (command == "sram_flip") begin
        logic [31:0] address;
        int bit_index;
        address = hex_value(next_token());
        for (int i = 0; i < 2; i++) begin
          argument = next_token();
          if (argument != "") begin
            bit_index = argument.atoi();
            if (bit_index < 36)
              u_sram0.flip(address[19:0], bit_index);
            else
              u_sram1.flip(address[19:0], bit_index - 36);
          end
        end
      end else if (command == "expect_latency" || command == "probe") begin
        // The bound of a probe is the checker's, which applies it only where the queue was empty
        real bound;
        int slot;
        bound = next_real();
        if (command == "probe")
          bound = 1.0e12;
        slot = measure_slot(measurements);
        if (measurement_armed >= 0) begin
          report_tb_error($sformatf("stimulus line %0d: measurement %0d has no frame", line_number,
                                    measurement_armed));
          measure_release(measure_slot(measurement_armed));
        end
        if (measure_state[slot] != MEASURE_FREE) begin
          report_tb_error($sformatf("stimulus line %0d: more than %0d latency measurements outstanding",
                                    line_number, MEASUREMENT_SLOTS));
          measure_release(slot);
        end
        measure_state[slot] = MEASURE_QUEUED;
        measure_number[slot] = measurements;
        measure_max_ns[slot] = bound;
        argument = next_token();
        if (argument == "")
          report_tb_error($sformatf("stimulus line %0d: %s takes a bound and a queue", line_number, command));
        measure_queue[slot] = argument.atoi();
        measurement_armed = measurements;
        measurements++;
        measurements_outstanding++;
        if (measurements_outstanding > measurements_most_outstanding)
          measurements_most_outstanding = measurements_outstanding;
      end else if (command == "sample") begin
        logic [31:0] address;
        sample_period_ns = next_real();
        sample_addresses.delete();
        for (argument = next_token(); argument != ""; argument = next_token()) begin
          address = hex_value(argument);
          sample_addresses.push_back(address[15:0]);
        end
        sampling = 1'b1;
        -> sample_start;
      end else if (command == "sample_stop") begin
        sampling = 1'b0;
        wait (!sampler_running);
      end else if (command == "drain") begin
        wait (!u_spi.busy);
        command_drain(next_real());
      end else if (command == "end") begin
        wait (!u_spi.busy);
        break;
      end else begin
        report_tb_error($sformatf("stimulus line %0d: unknown command %s", line_number, command));
      end
    end

    finish_checks();
    log_line("done");
    $fclose(log_fd);
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    if (timeout_ns > 0.0) begin
      #(timeout_ns);
      report_tb_error($sformatf("simulation timeout at %0d ns", longint'(timeout_ns)));
      $fclose(log_fd);
      $finish;
    end
  end

endmodule
