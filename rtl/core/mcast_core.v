// Queueing core at 90 MHz: packet writer, page and descriptor managers, splitter, queues and scheduler.
// After every core reset the core first flushes the SRAM controller and takes its new epoch; until then it
// accepts no packet and picks no cell, and completions of an older epoch are dropped.
`default_nettype none

module mcast_core #(
    parameter DESCRIPTOR_BITS = 13,
    parameter PAGE_BITS       = 14,
    parameter GROUP_BITS      = 12
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         reset_configuration,

    // ingress FIFO, read side
    input  wire         ingress_valid,
    output wire         ingress_ready,
    input  wire [71:0]  ingress_data,
    input  wire         ingress_writer_reset,

    // SRAM write requests, write side
    output wire         sram_write_valid,
    input  wire         sram_write_ready,
    output wire [83:0]  sram_write_data,
    input  wire [15:0]  sram_writes_done,

    // cell read requests, write sides
    output wire         ordinary_read_valid,
    input  wire         ordinary_read_ready,
    output wire         expedite_read_valid,
    input  wire         expedite_read_ready,
    output wire [67:0]  read_data,

    // completions, read side
    input  wire         completion_valid,
    output wire         completion_ready,
    input  wire [15:0]  completion_data,

    // SRAM flush handshake
    output reg          flush_request,
    input  wire         flush_acknowledge,
    input  wire [1:0]   flush_epoch,

    // credit updates, read side
    input  wire         credit_valid,
    output wire         credit_ready,
    input  wire [30:0]  credit_data,
    input  wire         credit_link_up,

    // fabric links
    input  wire [3:0]   link_up,
    input  wire [31:0]  link_ordinary_started,
    input  wire [31:0]  link_expedite_started,
    output wire [191:0] link_expedite_barrier,

    // register bus from the management bridge
    input  wire         bus_valid,
    input  wire         bus_write,
    input  wire [15:0]  bus_address,
    input  wire [31:0]  bus_write_data,
    output wire         bus_done,
    output wire [31:0]  bus_read_data,

    output wire         core_ready,
    output wire         interrupt_quarantine,
    output wire         interrupt_ecc,
    output wire         interrupt_frozen
);

    // flush sequence after reset
    localparam FLUSH_REQUEST = 2'd0, FLUSH_RELEASE = 2'd1, FLUSH_DONE = 2'd2;

    reg [1:0] flush_state;
    reg [1:0] epoch;

    always @(posedge clock) begin
        if (reset) begin
            flush_state   <= FLUSH_REQUEST;
            flush_request <= 1'b0;
        end else begin
            case (flush_state)
                FLUSH_REQUEST: begin
                    flush_request <= 1'b1;
                    if (flush_request && flush_acknowledge) begin
                        epoch         <= flush_epoch;
                        flush_request <= 1'b0;
                        flush_state   <= FLUSH_RELEASE;
                    end
                end
                FLUSH_RELEASE:
                    if (!flush_acknowledge)
                        flush_state <= FLUSH_DONE;
                default: ;
            endcase
        end
    end

    assign core_ready = flush_state == FLUSH_DONE;

    // configuration and statistics
    wire [11:0]            weights;
    wire [14:0]            queue_reserve;
    wire [14:0]            queue_limit;
    wire [59:0]            drop_threshold;
    wire [3:0]             inject_memory;
    wire                   inject_arm;
    wire                   inject_double;
    // bit 6 only reaches the SRAM, whose codeword is 72 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]             inject_bit0;
    wire [6:0]             inject_bit1;
    /* verilator lint_on UNUSEDSIGNAL */

    wire                   table_write_valid;
    wire [GROUP_BITS-1:0]  table_write_index;
    wire [31:0]            table_write_bitmap;
    wire                   table_read_valid;
    wire [GROUP_BITS-1:0]  table_read_index;
    wire                   table_read_done;
    wire [31:0]            table_read_bitmap;

    // packet writer to page allocator and descriptors
    wire                       page_available;
    wire [PAGE_BITS-1:0]       page_number;
    wire                       page_take;
    wire                       link_write_valid;
    wire                       link_write_ready;
    wire [PAGE_BITS-1:0]       link_write_page;
    wire [PAGE_BITS-1:0]       link_write_next;
    wire                       writer_free_valid;
    wire [4:0]                 writer_free_count;
    wire [4:0]                 descriptor_free_count;
    wire [14:0]                lost_pages;
    wire                       event_count_underflow;
    // kept for probing; no register shows it
    /* verilator lint_off UNUSEDSIGNAL */
    wire                       completion_data_error = completion_data[0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire                       writer_free_ready;
    wire [PAGE_BITS-1:0]       writer_free_first;
    wire                       descriptor_available;
    wire [DESCRIPTOR_BITS-1:0] descriptor_index;
    wire                       descriptor_write;
    wire [PAGE_BITS-1:0]       descriptor_first_page;
    wire [PAGE_BITS-1:0]       descriptor_last_page;
    wire [13:0]                descriptor_length;
    wire [1:0]                 descriptor_class;

    wire                       commit_valid;
    wire                       commit_ready;
    wire [DESCRIPTOR_BITS-1:0] commit_descriptor;
    wire [GROUP_BITS-1:0]      commit_group;
    wire [1:0]                 commit_class;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0]                commit_length;
    /* verilator lint_on UNUSEDSIGNAL */

    wire event_frame_good, event_drop_crc, event_drop_length, event_drop_truncated, event_drop_parity;
    wire event_drop_no_page, event_drop_no_descriptor;

    packet_writer writer (
        .clock(clock), .reset(reset),
        .ingress_valid(ingress_valid), .ingress_ready(ingress_ready), .ingress_data(ingress_data),
        .ingress_writer_reset(ingress_writer_reset),
        .page_available(page_available), .page_number(page_number), .page_take(page_take),
        .link_write_valid(link_write_valid), .link_write_ready(link_write_ready),
        .link_write_page(link_write_page), .link_write_next(link_write_next),
        .free_valid(writer_free_valid), .free_ready(writer_free_ready),
        .free_first(writer_free_first), .free_count(writer_free_count),
        .sram_write_valid(sram_write_valid), .sram_write_ready(sram_write_ready),
        .sram_write_address(sram_write_data[83:64]), .sram_write_data(sram_write_data[63:0]),
        .sram_writes_done(sram_writes_done),
        .descriptor_available(descriptor_available), .descriptor_index(descriptor_index),
        .descriptor_write(descriptor_write), .descriptor_first_page(descriptor_first_page),
        .descriptor_last_page(descriptor_last_page), .descriptor_length(descriptor_length),
        .descriptor_class(descriptor_class),
        .commit_valid(commit_valid), .commit_ready(commit_ready), .commit_descriptor(commit_descriptor),
        .commit_group(commit_group), .commit_class(commit_class), .commit_length(commit_length),
        .accept_enable(core_ready),
        .event_frame_good(event_frame_good), .event_drop_crc(event_drop_crc),
        .event_drop_length(event_drop_length), .event_drop_truncated(event_drop_truncated),
        .event_drop_parity(event_drop_parity), .event_drop_no_page(event_drop_no_page),
        .event_drop_no_descriptor(event_drop_no_descriptor)
    );

    // descriptors and pages
    wire                       descriptor_free_valid;
    wire                       descriptor_free_ready;
    wire [PAGE_BITS-1:0]       descriptor_free_first;
    wire                       link_read_valid;
    wire                       link_read_ready;
    wire [PAGE_BITS-1:0]       link_read_page;
    wire                       link_read_done;
    wire [PAGE_BITS-1:0]       link_read_next;
    wire                       link_read_error;
    wire                       body_read_valid;
    wire                       body_read_ready;
    wire [DESCRIPTOR_BITS-1:0] body_read_index;
    wire                       body_read_done;
    wire [PAGE_BITS-1:0]       body_read_first_page;
    wire [PAGE_BITS-1:0]       body_read_last_page;
    wire [13:0]                body_read_length;
    wire [1:0]                 body_read_class;
    wire                       body_read_error;
    wire                       count_valid;
    wire                       count_ready;
    wire                       count_operation;
    wire [DESCRIPTOR_BITS-1:0] count_index;
    wire [5:0]                 count_value;
    wire                       decrement_valid;
    wire                       decrement_ready;
    wire                       decrement_open;
    wire [DESCRIPTOR_BITS-1:0] decrement_index;
    wire [14:0]                free_pages;
    wire [13:0]                free_descriptors;
    wire [13:0]                quarantined;
    wire [1:0]                 page_ecc_corrected, page_ecc_uncorrectable;
    wire                       page_inject_done, page_fifo_inject_done;
    wire                       body_ecc_corrected, body_ecc_uncorrectable, body_inject_done;
    wire                       count_ecc_corrected, count_ecc_uncorrectable, count_inject_done;
    wire                       free_ecc_corrected, free_ecc_uncorrectable, free_inject_done;

    page_allocator pages (
        .clock(clock), .reset(reset),
        .page_available(page_available), .page_number(page_number), .page_take(page_take),
        .link_write_valid(link_write_valid), .link_write_ready(link_write_ready),
        .link_write_page(link_write_page), .link_write_next(link_write_next),
        .writer_free_valid(writer_free_valid), .writer_free_ready(writer_free_ready),
        .writer_free_first(writer_free_first), .writer_free_count(writer_free_count),
        .descriptor_free_valid(descriptor_free_valid), .descriptor_free_ready(descriptor_free_ready),
        .descriptor_free_first(descriptor_free_first), .descriptor_free_count(descriptor_free_count),
        .link_read_valid(link_read_valid), .link_read_ready(link_read_ready),
        .link_read_page(link_read_page), .link_read_done(link_read_done), .link_read_next(link_read_next),
        .link_read_error(link_read_error),
        .free_pages(free_pages), .lost_pages(lost_pages),
        .event_ecc_corrected(page_ecc_corrected), .event_ecc_uncorrectable(page_ecc_uncorrectable),
        .inject_arm(inject_arm && inject_memory == 4'd4), .inject_double(inject_double),
        .inject_bit0(inject_bit0[4:0]), .inject_bit1(inject_bit1[4:0]), .inject_done(page_inject_done),
        .fifo_inject_arm(inject_arm && inject_memory == 4'd6), .fifo_inject_double(inject_double),
        .fifo_inject_bit0(inject_bit0[4:0]), .fifo_inject_bit1(inject_bit1[4:0]),
        .fifo_inject_done(page_fifo_inject_done)
    );

    // completions of an older epoch belong to requests from before the last core reset
    wire completion_current = completion_data[15:14] == epoch;
    wire event_stale_completion = completion_valid && core_ready && !completion_current;

    // Completions and the queue manager's releases (flush, truncation) share the decrement port.
    // A completion always goes first, so a long flush waits and never holds up the links.
    wire                       release_valid;
    wire                       release_ready;
    wire [DESCRIPTOR_BITS-1:0] release_index;
    wire                       completion_decrement = completion_valid && core_ready && completion_current;

    assign decrement_valid  = completion_decrement || (release_valid && core_ready);
    assign decrement_index  = completion_decrement ? completion_data[13:1] : release_index;
    assign completion_ready = core_ready && (!completion_current || decrement_open);
    assign release_ready    = core_ready && !completion_decrement && decrement_ready;

    wire event_copy_completed = completion_decrement && decrement_ready;

    descriptor_manager descriptors (
        .clock(clock), .reset(reset),
        .descriptor_available(descriptor_available), .descriptor_index(descriptor_index),
        .descriptor_write(descriptor_write), .descriptor_first_page(descriptor_first_page),
        .descriptor_last_page(descriptor_last_page), .descriptor_length(descriptor_length),
        .descriptor_class(descriptor_class),
        .body_read_valid(body_read_valid), .body_read_ready(body_read_ready),
        .body_read_index(body_read_index), .body_read_done(body_read_done),
        .body_read_first_page(body_read_first_page), .body_read_last_page(body_read_last_page),
        .body_read_length(body_read_length), .body_read_class(body_read_class),
        .body_read_error(body_read_error),
        .count_valid(count_valid), .count_ready(count_ready), .count_operation(count_operation),
        .count_index(count_index), .count_value(count_value),
        .decrement_valid(decrement_valid), .decrement_ready(decrement_ready), .decrement_open(decrement_open),
        .decrement_index(decrement_index),
        .free_valid(descriptor_free_valid), .free_ready(descriptor_free_ready),
        .free_first(descriptor_free_first), .free_count(descriptor_free_count),
        .free_descriptors(free_descriptors), .quarantined(quarantined),
        .event_body_corrected(body_ecc_corrected), .event_body_uncorrectable(body_ecc_uncorrectable),
        .event_count_corrected(count_ecc_corrected), .event_count_uncorrectable(count_ecc_uncorrectable),
        .event_count_underflow(event_count_underflow),
        .event_free_corrected(free_ecc_corrected), .event_free_uncorrectable(free_ecc_uncorrectable),
        .body_inject_arm(inject_arm && inject_memory == 4'd2), .body_inject_double(inject_double),
        .body_inject_bit0(inject_bit0[5:0]), .body_inject_bit1(inject_bit1[5:0]),
        .body_inject_done(body_inject_done),
        .count_inject_arm(inject_arm && inject_memory == 4'd3), .count_inject_double(inject_double),
        .count_inject_bit0(inject_bit0[5:0]), .count_inject_bit1(inject_bit1[5:0]),
        .count_inject_done(count_inject_done),
        .free_inject_arm(inject_arm && inject_memory == 4'd7), .free_inject_double(inject_double),
        .free_inject_bit0(inject_bit0[4:0]), .free_inject_bit1(inject_bit1[4:0]),
        .free_inject_done(free_inject_done)
    );

    // splitter
    wire                       enqueue_valid;
    wire                       enqueue_ready;
    wire [6:0]                 enqueue_queue;
    wire [DESCRIPTOR_BITS-1:0] enqueue_descriptor;
    wire                       enqueue_fanout_one;
    wire                       enqueue_done;
    wire                       enqueue_accepted;
    wire                       event_fanout_zero, event_copy_refused;
    wire                       event_backlog_refused;
    wire [3:0]                 fanout_one_link;
    wire [3:0]                 fanout_one_answered, fanout_one_expedited;
    wire                       group_ecc_corrected, group_ecc_uncorrectable, group_inject_done;

    group_splitter splitter (
        .clock(clock), .reset(reset),
        .commit_valid(commit_valid), .commit_ready(commit_ready), .commit_descriptor(commit_descriptor),
        .commit_group(commit_group), .commit_class(commit_class),
        .table_write_valid(table_write_valid), .table_write_index(table_write_index),
        .table_write_bitmap(table_write_bitmap),
        .table_read_valid(table_read_valid), .table_read_index(table_read_index),
        .table_read_done(table_read_done), .table_read_bitmap(table_read_bitmap),
        .count_valid(count_valid), .count_ready(count_ready), .count_operation(count_operation),
        .count_index(count_index), .count_value(count_value),
        .enqueue_valid(enqueue_valid), .enqueue_ready(enqueue_ready), .enqueue_queue(enqueue_queue),
        .enqueue_descriptor(enqueue_descriptor), .enqueue_fanout_one(enqueue_fanout_one),
        .enqueue_done(enqueue_done), .enqueue_accepted(enqueue_accepted),
        .inject_arm(inject_arm && inject_memory == 4'd1), .inject_double(inject_double),
        .inject_bit0(inject_bit0[5:0]), .inject_bit1(inject_bit1[5:0]), .inject_done(group_inject_done),
        .event_fanout_zero(event_fanout_zero), .event_copy_refused(event_copy_refused),
        .event_ecc_corrected(group_ecc_corrected), .event_ecc_uncorrectable(group_ecc_uncorrectable),
        .event_backlog_refused(event_backlog_refused), .fanout_one_link(fanout_one_link)
    );

    // queues and scheduler
    wire [127:0] queue_ready;
    wire [127:0] queue_expedite;
    wire [127:0] queue_credit_ok;
    wire [127:0] queue_clear;
    wire         pick_valid;
    wire         pick_ready;
    wire [6:0]   pick_queue;
    wire [11:0]  pick_sequence;
    wire         read_valid;
    wire         read_expedite;
    wire         event_queue_frozen, event_copy_dropped, event_copy_truncated;
    wire         event_copy_flushed, event_copy_unreached, event_pool_entry_lost;
    wire [127:0] frozen_queues;
    wire         flush_valid;
    wire [6:0]   flush_queue;
    wire         flush_busy;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]   event_pick;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         read_ready;
    // the queue manager leaves the epoch bits empty; the epoch is added here
    /* verilator lint_off UNUSEDSIGNAL */
    wire [67:0]  read_request;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [14:0]  pool_free;
    wire [1:0]   pool_ecc_corrected, pool_ecc_uncorrectable;
    wire         pool_inject_done, mirror_inject_done;
    wire         enqueue_event, refuse_event, pick_event;
    wire [3:0]   threshold_drop_event;
    wire [6:0]   enqueue_event_queue, pick_event_queue;

    queue_manager queues (
        .clock(clock), .reset(reset),
        .enqueue_valid(enqueue_valid), .enqueue_ready(enqueue_ready), .enqueue_queue(enqueue_queue),
        .enqueue_descriptor(enqueue_descriptor), .enqueue_fanout_one(enqueue_fanout_one),
        .enqueue_done(enqueue_done), .enqueue_accepted(enqueue_accepted),
        .fanout_one_answered(fanout_one_answered), .fanout_one_expedited(fanout_one_expedited),
        .queue_reserve({1'b0, queue_reserve}), .queue_limit({1'b0, queue_limit}),
        .drop_threshold({1'b0, drop_threshold[59:45], 1'b0, drop_threshold[44:30],
                         1'b0, drop_threshold[29:15], 1'b0, drop_threshold[14:0]}),
        .queue_ready(queue_ready), .queue_expedite(queue_expedite),
        .queue_credit_ok(queue_credit_ok), .queue_clear(queue_clear), .link_up(link_up),
        .pick_valid(pick_valid), .pick_queue(pick_queue), .pick_sequence(pick_sequence),
        .pick_ready(pick_ready),
        .read_valid(read_valid), .read_ready(read_ready), .read_request(read_request),
        .read_expedite(read_expedite),
        .body_read_valid(body_read_valid), .body_read_ready(body_read_ready),
        .body_read_index(body_read_index), .body_read_done(body_read_done),
        .body_read_first_page(body_read_first_page), .body_read_last_page(body_read_last_page),
        .body_read_length(body_read_length), .body_read_class(body_read_class),
        .body_read_error(body_read_error),
        .link_read_valid(link_read_valid), .link_read_ready(link_read_ready),
        .link_read_page(link_read_page), .link_read_done(link_read_done), .link_read_next(link_read_next),
        .link_read_error(link_read_error),
        .pool_free(pool_free),
        .event_ecc_corrected(pool_ecc_corrected), .event_ecc_uncorrectable(pool_ecc_uncorrectable),
        .inject_arm(inject_arm && (inject_memory == 4'd5 || inject_memory == 4'd9)),
        .inject_double(inject_double),
        .inject_bit0(inject_bit0[5:0]), .inject_bit1(inject_bit1[5:0]), .inject_applied(pool_inject_done),
        .mirror_inject_arm(inject_arm && (inject_memory == 4'd8 || inject_memory == 4'd9)),
        .mirror_inject_double(inject_double),
        .mirror_inject_bit0(inject_bit0[4:0]), .mirror_inject_bit1(inject_bit1[4:0]),
        .mirror_inject_applied(mirror_inject_done),
        .event_queue_frozen(event_queue_frozen), .event_copy_dropped(event_copy_dropped),
        .event_copy_truncated(event_copy_truncated), .event_copy_flushed(event_copy_flushed),
        .event_copy_unreached(event_copy_unreached), .event_pool_entry_lost(event_pool_entry_lost),
        .frozen_queues(frozen_queues),
        .flush_valid(flush_valid), .flush_queue(flush_queue), .flush_busy(flush_busy),
        .release_valid(release_valid), .release_ready(release_ready), .release_index(release_index),
        .enqueue_event(enqueue_event), .enqueue_event_queue(enqueue_event_queue),
        .refuse_event(refuse_event), .threshold_drop_event(threshold_drop_event),
        .pick_event(pick_event), .pick_event_queue(pick_event_queue)
    );

    // read requests carry the current epoch and go to the FIFO of their kind
    assign read_data           = {read_request[67:2], epoch};
    assign ordinary_read_valid = read_valid && !read_expedite;
    assign expedite_read_valid = read_valid && read_expedite;
    assign read_ready          = read_expedite ? expedite_read_ready : ordinary_read_ready;

    wire event_resync;

    scheduler picker (
        .clock(clock), .reset(reset),
        .queue_ready(queue_ready), .queue_expedite(queue_expedite),
        .pick_valid(pick_valid), .pick_queue(pick_queue), .pick_sequence(pick_sequence),
        .pick_ready(pick_ready),
        .credit_valid(credit_valid), .credit_queue(credit_data[30:24]),
        .credit_grant(credit_data[23:12]), .credit_received(credit_data[11:0]),
        .credit_link_up(credit_link_up), .link_up(link_up),
        .link_ordinary_started(link_ordinary_started), .link_expedite_started(link_expedite_started),
        .link_fanout_one(fanout_one_link), .link_fanout_one_answered(fanout_one_answered),
        .link_fanout_one_expedited(fanout_one_expedited),
        .weight_class1(weights[3:0]), .weight_class2(weights[7:4]), .weight_class3(weights[11:8]),
        .hold_all(!core_ready),
        .queue_credit_ok(queue_credit_ok), .queue_clear(queue_clear),
        .link_expedite_barrier(link_expedite_barrier),
        .event_pick(event_pick), .event_resync(event_resync)
    );

    // the scheduler takes a credit update every cycle
    assign credit_ready = 1'b1;

    // on-chip ECC events: group table, descriptor body, reference count, page link, free-page FIFO,
    // free-descriptor FIFO, queue pool, pool mirror
    wire [7:0] ecc_corrected = {pool_ecc_corrected, free_ecc_corrected, page_ecc_corrected,
                                count_ecc_corrected, body_ecc_corrected, group_ecc_corrected};
    wire [7:0] ecc_uncorrectable = {pool_ecc_uncorrectable, free_ecc_uncorrectable, page_ecc_uncorrectable,
                                    count_ecc_uncorrectable, body_ecc_uncorrectable, group_ecc_uncorrectable};

    // counters in register order from COUNTER_BASE
    wire [18:0] counter_events = {
        event_count_underflow,      // 0x0122
        event_stale_completion,     // 0x0121
        event_resync,               // 0x0120
        1'b0,                       // 0x011F, served by the management domain
        1'b0,                       // 0x011E, served by the management domain
        1'b0,                       // 0x011D, from ecc_uncorrectable
        1'b0,                       // 0x011C, from ecc_corrected
        pick_event,                 // 0x011B
        event_copy_completed,       // 0x011A
        event_copy_refused,         // 0x0119
        enqueue_event,              // 0x0118
        event_fanout_zero,          // 0x0117
        event_drop_no_descriptor,   // 0x0116
        event_drop_no_page,         // 0x0115
        event_drop_parity,          // 0x0114
        event_drop_truncated,       // 0x0113
        event_drop_length,          // 0x0112
        event_drop_crc,             // 0x0111
        event_frame_good            // 0x0110
    };

    wire [6:0] fault_events = {
        event_backlog_refused,      // 0x012A
        event_copy_truncated,       // 0x0129
        event_pool_entry_lost,      // 0x0128
        event_copy_unreached,       // 0x0127
        event_copy_flushed,         // 0x0126
        event_copy_dropped,         // 0x0125
        event_queue_frozen          // 0x0124
    };

    // memory 9 arms the pool word and its mirror, which apply to the same write
    wire inject_done = page_inject_done | body_inject_done | count_inject_done | group_inject_done
                     | pool_inject_done | page_fifo_inject_done | free_inject_done | mirror_inject_done;

    core_registers registers (
        .clock(clock), .reset(reset), .reset_configuration(reset_configuration),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_done(bus_done), .bus_read_data(bus_read_data),
        .table_write_valid(table_write_valid), .table_write_index(table_write_index),
        .table_write_bitmap(table_write_bitmap),
        .table_read_valid(table_read_valid), .table_read_index(table_read_index),
        .table_read_done(table_read_done), .table_read_bitmap(table_read_bitmap),
        .weights(weights), .queue_reserve(queue_reserve), .queue_limit(queue_limit),
        .drop_threshold(drop_threshold),
        .inject_memory(inject_memory), .inject_arm(inject_arm), .inject_double(inject_double),
        .inject_bit0(inject_bit0), .inject_bit1(inject_bit1), .inject_done(inject_done),
        .flush_valid(flush_valid), .flush_queue(flush_queue), .flush_busy(flush_busy),
        .frozen_queues(frozen_queues),
        .free_pages(free_pages), .free_descriptors(free_descriptors), .quarantined(quarantined),
        .pool_free(pool_free),
        .counter_events(counter_events), .fault_events(fault_events),
        .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable), .lost_pages(lost_pages),
        .enqueue_event(enqueue_event), .enqueue_event_queue(enqueue_event_queue),
        .refuse_event(refuse_event), .refuse_event_queue(enqueue_event_queue),
        .threshold_drop_event(threshold_drop_event),
        .pick_event(pick_event), .pick_event_queue(pick_event_queue),
        .interrupt_quarantine(interrupt_quarantine), .interrupt_ecc(interrupt_ecc),
        .interrupt_frozen(interrupt_frozen)
    );

endmodule

`default_nettype wire
