// Core register block: every register kind, group table commands, counters, per-queue statistics under
// back-to-back events, the queue flush command, interrupts, and the two resets.
`timescale 1ns/1ps
`default_nettype none

module tb_core_registers;

    localparam real CORE_NS     = 11.111;
    localparam [31:0] NO_ANSWER = 32'hDEADBEEF;

    reg clock = 1'b0;
    reg reset = 1'b1;
    reg reset_configuration = 1'b1;

    always #(CORE_NS / 2.0) clock = !clock;

    reg         bus_valid = 1'b0;
    reg         bus_write = 1'b0;
    reg  [15:0] bus_address = 16'd0;
    reg  [31:0] bus_write_data = 32'd0;
    wire        bus_done;
    wire [31:0] bus_read_data;

    wire        table_write_valid, table_read_valid;
    wire [11:0] table_write_index, table_read_index;
    wire [31:0] table_write_bitmap;
    reg         table_read_done = 1'b0;
    reg  [31:0] table_read_bitmap = 32'd0;

    wire [11:0] weights;
    wire [14:0] queue_reserve, queue_limit;
    wire [59:0] drop_threshold;
    wire [3:0]  inject_memory;
    wire        inject_arm, inject_double;
    wire [6:0]  inject_bit0, inject_bit1;
    reg         inject_done = 1'b0;

    reg  [14:0] free_pages = 15'd0;
    reg  [13:0] free_descriptors = 14'd0;
    reg  [13:0] quarantined = 14'd0;
    reg  [14:0] pool_free = 15'd0;
    reg  [18:0] counter_events = 19'd0;
    reg  [6:0]  fault_events = 7'd0;
    reg  [7:0]  ecc_corrected = 8'd0;
    reg  [7:0]  ecc_uncorrectable = 8'd0;
    reg  [14:0] lost_pages = 15'd0;
    reg         enqueue_event = 1'b0, refuse_event = 1'b0, pick_event = 1'b0;
    reg  [6:0]  enqueue_event_queue = 7'd0, refuse_event_queue = 7'd0, pick_event_queue = 7'd0;
    reg  [3:0]  threshold_drop_event = 4'd0;
    wire        interrupt_quarantine, interrupt_ecc, interrupt_frozen;
    wire        flush_valid;
    wire [6:0]  flush_queue;
    reg         flush_busy = 1'b0;
    reg [127:0] frozen_queues = 128'd0;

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
        .pool_free(pool_free), .counter_events(counter_events), .fault_events(fault_events),
        .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable), .lost_pages(lost_pages),
        .enqueue_event(enqueue_event), .enqueue_event_queue(enqueue_event_queue),
        .refuse_event(refuse_event), .refuse_event_queue(refuse_event_queue),
        .threshold_drop_event(threshold_drop_event),
        .pick_event(pick_event), .pick_event_queue(pick_event_queue),
        .interrupt_quarantine(interrupt_quarantine), .interrupt_ecc(interrupt_ecc),
        .interrupt_frozen(interrupt_frozen)
    );

    // queue manager's side of the flush: busy from the cycle after flush_valid for flush_length cycles
    int flush_length = 20;
    int flush_remaining = 0;
    int flush_pulses = 0;
    int flush_pulses_while_busy = 0;
    int flushed_queue = -1;

    always @(posedge clock) begin
        if (flush_valid) begin
            flush_pulses++;
            if (flush_busy || flush_remaining != 0)
                flush_pulses_while_busy++;
            else begin
                flushed_queue = flush_queue;
                flush_remaining = flush_length;
            end
        end else if (flush_remaining != 0)
            flush_remaining--;
        if (reset)
            flush_remaining = 0;
        flush_busy <= flush_remaining != 0;
    end

    // page allocator's count of pages written off, cleared by the core reset
    reg [14:0] lost_page_step = 15'd0;
    int        lost_pages_total = 0;

    always @(posedge clock)
        if (reset)
            lost_pages <= 15'd0;
        else begin
            lost_pages <= lost_pages + lost_page_step;
            lost_pages_total += lost_page_step;
        end

    // group table model: a read-back answers after table_latency cycles, never when table_silent
    reg [31:0] group_table [0:4095];
    int        table_latency = 3;
    bit        table_silent = 1'b0;
    int        table_writes = 0;
    int        table_write_cycles = 0;
    bit        table_write_previous = 1'b0;

    always @(posedge clock) begin
        table_write_previous <= table_write_valid;
        if (table_write_valid) begin
            group_table[table_write_index] <= table_write_bitmap;
            table_writes++;
            if (table_write_previous)
                table_write_cycles++;
        end
    end

    reg [11:0] table_index;

    initial forever begin
        @(posedge clock);
        if (table_read_valid && !table_silent) begin
            table_index = table_read_index;
            repeat (table_latency - 1) @(posedge clock);
            table_read_done <= 1'b1;
            table_read_bitmap <= group_table[table_index];
            @(posedge clock);
            table_read_done <= 1'b0;
        end
    end

    int passed = 0;
    int failed = 0;
    int errors = 0;
    int cycle = 0;

    always @(posedge clock)
        cycle++;

    task automatic fail_now(input string text);
        $display("  error at %0t: %s", $time, text);
        errors++;
    endtask

    task automatic finish_test(input string name);
        if (errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors);
        end
        errors = 0;
    endtask

    // one bus access: bus_valid for one cycle, then wait for bus_done; the latency counts the clock edges
    // after the one that takes bus_valid. With at_negedge set the caller is already on a falling edge.
    int last_latency;

    task automatic bus_access(input bit at_negedge, input bit write, input [15:0] address, input [31:0] data,
                              output [31:0] read_data);
        int edges;
        if (!at_negedge)
            @(negedge clock);
        bus_valid      = 1'b1;
        bus_write      = write;
        bus_address    = address;
        bus_write_data = data;
        @(negedge clock);
        bus_valid = 1'b0;
        edges = 0;
        while (!bus_done) begin
            @(posedge clock);
            #0.1;
            edges++;
            if (edges > 200) begin
                fail_now($sformatf("no bus_done for %04x", address));
                read_data = 32'hx;
                return;
            end
        end
        last_latency = edges;
        read_data = bus_read_data;
    endtask

    task automatic bus(input bit write, input [15:0] address, input [31:0] data, output [31:0] read_data);
        bus_access(1'b0, write, address, data, read_data);
    endtask

    task automatic write_register(input [15:0] address, input [31:0] data);
        reg [31:0] ignored;
        bus(1'b1, address, data, ignored);
    endtask

    task automatic expect_register(input [15:0] address, input [31:0] expected);
        reg [31:0] value;
        bus(1'b0, address, 32'd0, value);
        if (value !== expected)
            fail_now($sformatf("read %04x = %08x, expected %08x", address, value, expected));
    endtask

    task automatic settle(input int cycles);
        repeat (cycles) @(posedge clock);
    endtask

    // per-queue statistics model
    int expected_count [0:2][0:127];

    task automatic clear_model();
        for (int k = 0; k < 3; k++)
            for (int q = 0; q < 128; q++)
                expected_count[k][q] = 0;
    endtask

    always @(posedge clock) begin
        if (enqueue_event) expected_count[0][enqueue_event_queue]++;
        if (refuse_event)  expected_count[1][refuse_event_queue]++;
        if (pick_event)    expected_count[2][pick_event_queue]++;
    end

    task automatic check_statistics(input string when);
        reg [31:0] value;
        int mismatches = 0;
        for (int q = 0; q < 128; q++)
            for (int k = 0; k < 3; k++) begin
                bus(1'b0, 16'h0400 + 4 * q + k, 32'd0, value);
                if (value !== expected_count[k][q]) begin
                    if (mismatches < 5)
                        fail_now($sformatf("%s: queue %0d kind %0d = %0d, expected %0d", when, q, k, value,
                                           expected_count[k][q]));
                    mismatches++;
                end
            end
        if (mismatches > 5)
            fail_now($sformatf("%s: %0d mismatches in all", when, mismatches));
    endtask

    // event streams, driven between clock edges; one event of each kind per cycle at most
    task automatic drive_events(input int cycles, input int pattern);
        for (int i = 0; i < cycles; i++) begin
            @(negedge clock);
            case (pattern)
                0: begin
                    // all three kinds every cycle on a few queues, so one queue gets every gap
                    enqueue_event = 1'b1; enqueue_event_queue = $urandom % 3;
                    refuse_event  = 1'b1; refuse_event_queue  = 7'd5 + $urandom % 2;
                    pick_event    = 1'b1; pick_event_queue    = 7'd127;
                end
                1: begin
                    // gaps of 1..7 cycles on one queue, mixed with others
                    enqueue_event = ($urandom % 7) != 0; enqueue_event_queue = ($urandom % 4 == 0) ? $urandom : 7'd9;
                    refuse_event  = ($urandom % 3) == 0; refuse_event_queue  = 7'd9;
                    pick_event    = ($urandom % 2) == 0; pick_event_queue    = ($urandom % 2) ? 7'd9 : 7'd10;
                end
                default: begin
                    enqueue_event = $urandom % 2; enqueue_event_queue = $urandom;
                    refuse_event  = $urandom % 2; refuse_event_queue  = $urandom;
                    pick_event    = $urandom % 2; pick_event_queue    = $urandom;
                end
            endcase
        end
        @(negedge clock);
        enqueue_event = 1'b0;
        refuse_event  = 1'b0;
        pick_event    = 1'b0;
    endtask

    // drop thresholds as written and the class drop counts
    reg [14:0] threshold_model [0:3];
    int        threshold_drops_model [0:3];

    task automatic check_thresholds(input string when);
        for (int c = 0; c < 4; c++) begin
            expect_register(16'h0130 + c, {17'd0, threshold_model[c]});
            expect_register(16'h0134 + c, threshold_drops_model[c]);
            if (drop_threshold[15*c +: 15] !== threshold_model[c])
                fail_now($sformatf("%s: drop_threshold output of class %0d is %0d, expected %0d", when, c,
                                   drop_threshold[15*c +: 15], threshold_model[c]));
        end
    endtask

    task automatic gap_sweep();
        // for every pair of gaps g1, g2 in 1..6: three events on queue 33 at those spacings
        for (int g1 = 1; g1 <= 6; g1++)
            for (int g2 = 1; g2 <= 6; g2++) begin
                @(negedge clock);
                pick_event = 1'b1; pick_event_queue = 7'd33;
                enqueue_event = 1'b1; enqueue_event_queue = 7'd33;
                for (int i = 1; i < g1 + g2 + 1; i++) begin
                    @(negedge clock);
                    pick_event = i == g1 || i == g1 + g2;
                    enqueue_event = i == g1 || i == g1 + g2;
                    refuse_event = i == g2; refuse_event_queue = 7'd33;
                end
                @(negedge clock);
                pick_event = 1'b0; enqueue_event = 1'b0; refuse_event = 1'b0;
                repeat (g1) @(negedge clock);
            end
    endtask

    initial begin
        reg [31:0] value;
        int        counts [0:25];
        int        reads;

        for (int i = 0; i < 4096; i++)
            group_table[i] = 32'd0;
        clear_model();

        settle(4);
        reset_configuration <= 1'b0;
        reset <= 1'b0;
        settle(140);

        // reset values and simple registers
        expect_register(16'h0104, 32'h124);
        expect_register(16'h0105, 32'd32);
        expect_register(16'h0106, 32'd4096);
        expect_register(16'h0100, 32'd0);
        expect_register(16'h0101, 32'd0);
        expect_register(16'h0102, 32'd0);
        expect_register(16'h0008, 32'd0);
        if (weights !== 12'h124 || queue_reserve !== 15'd32 || queue_limit !== 15'd4096)
            fail_now("configuration outputs not at their reset values");
        write_register(16'h0104, 32'hFFFF_F321);
        write_register(16'h0105, 32'hFFFF_0040);
        write_register(16'h0106, 32'h0000_1000 + 32'd7);
        expect_register(16'h0104, 32'h321);
        expect_register(16'h0105, 32'h7FFF & 32'hFFFF_0040);
        expect_register(16'h0106, 32'h1007);
        if (weights !== 12'h321 || queue_reserve !== 15'h0040 || queue_limit !== 15'h1007)
            fail_now("configuration outputs do not follow the registers");
        free_pages = 15'h1234; free_descriptors = 14'h2345; quarantined = 14'h0003; pool_free = 15'h7FFF;
        settle(2);
        expect_register(16'h0108, 32'h1234);
        expect_register(16'h0109, 32'h2345);
        expect_register(16'h010A, 32'h0003);
        expect_register(16'h010B, 32'h7FFF);
        write_register(16'h0108, 32'hFFFF_FFFF);
        expect_register(16'h0108, 32'h1234);
        begin
            reg [15:0] unmapped [10];
            unmapped = '{16'h0000, 16'h0103, 16'h012B, 16'h012F, 16'h0138, 16'h01FF, 16'h0200, 16'h03FF,
                         16'h0403, 16'h05FF};
            for (int i = 0; i < 10; i++)
                expect_register(unmapped[i], NO_ANSWER);
        end
        bus(1'b0, 16'h0104, 32'd0, value);
        $display("  bus_done %0d cycles after the bus_valid cycle", last_latency);
        if (last_latency != 3)
            fail_now("read latency is not 3 cycles");
        bus(1'b0, 16'h0410, 32'd0, value);
        if (last_latency != 3)
            fail_now("statistics read latency is not 3 cycles");
        write_register(16'h0104, 32'h124);
        if (last_latency != 3)
            fail_now("write latency is not 3 cycles");
        finish_test("configuration, read-only and unmapped registers");

        // group table
        write_register(16'h0100, 32'hFFFF_F123);
        write_register(16'h0101, 32'hA5C3_0F81);
        expect_register(16'h0100, 32'h123);
        table_writes = 0;
        table_write_cycles = 0;
        write_register(16'h0102, 32'd1);
        settle(3);
        if (table_writes != 1 || table_write_cycles != 0)
            fail_now($sformatf("group write gave %0d write cycles", table_writes));
        if (group_table[12'h123] !== 32'hA5C3_0F81)
            fail_now("group entry not written");
        write_register(16'h0100, 32'h456);
        write_register(16'h0101, 32'h0000_0001);
        write_register(16'h0102, 32'd1);
        write_register(16'h0102, 32'd3);
        write_register(16'h0102, 32'd0);
        if (table_writes != 2)
            fail_now("group commands other than 1 wrote the table");
        write_register(16'h0100, 32'h123);
        write_register(16'h0101, 32'd0);
        for (int latency = 1; latency <= 20; latency += 19) begin
            table_latency = latency;
            write_register(16'h0102, 32'd2);
            $display("  group read-back with a table latency of %0d: bus_done after %0d cycles", latency,
                     last_latency);
            expect_register(16'h0101, 32'hA5C3_0F81);
            write_register(16'h0101, 32'd0);
        end
        table_latency = 3;
        group_table[12'h7FF] = 32'h1357_9BDF;
        write_register(16'h0100, 32'h7FF);
        write_register(16'h0102, 32'd2);
        expect_register(16'h0101, 32'h1357_9BDF);
        table_silent = 1'b1;
        write_register(16'h0102, 32'd2);
        if (last_latency < 60 || last_latency > 72)
            fail_now($sformatf("silent table released the bus after %0d cycles", last_latency));
        table_silent = 1'b0;
        expect_register(16'h0101, 32'h1357_9BDF);
        finish_test("group write and read-back");

        // event counters; ECC_CORRECTED and ECC_UNCORRECTABLE add every memory reporting in a cycle, and
        // counter_events bits 12 and 13 count nothing
        for (int i = 0; i < 26; i++)
            counts[i] = 0;
        for (int i = 0; i < 3000; i++) begin
            @(negedge clock);
            counter_events = (i % 5 == 4) ? 19'd0 : {$urandom, $urandom} & {19{$urandom % 2 == 0}};
            fault_events = (i % 7 == 3) ? 7'd0 : $urandom;
            ecc_corrected = (i % 3 == 0) ? 8'd0 : $urandom;
            ecc_uncorrectable = (i % 4 == 1) ? 8'd0 : $urandom;
            if (i % 11 == 0) begin
                counter_events = 19'h7FFFF;
                fault_events = 7'h7F;
                ecc_corrected = 8'hFF;
                ecc_uncorrectable = 8'hFF;
            end
            for (int b = 0; b < 19; b++)
                if (counter_events[b] && b != 12 && b != 13)
                    counts[b]++;
            for (int b = 0; b < 7; b++)
                if (fault_events[b])
                    counts[19 + b]++;
            counts[12] += $countones(ecc_corrected);
            counts[13] += $countones(ecc_uncorrectable);
        end
        @(negedge clock);
        counter_events = 19'd0;
        fault_events = 7'd0;
        ecc_corrected = 8'd0;
        ecc_uncorrectable = 8'd0;
        settle(3);
        for (int b = 0; b < 19; b++)
            expect_register(16'h0110 + b, counts[b]);
        for (int b = 0; b < 7; b++)
            expect_register(16'h0124 + b, counts[19 + b]);
        $display("  ECC_CORRECTED %0d, ECC_UNCORRECTABLE %0d over 3000 cycles", counts[12], counts[13]);
        finish_test("event counters 0x0110..0x0122 and 0x0124..0x012A, coinciding ECC events");

        // each ECC source alone and all eight together, one cycle each
        begin
            int corrected_before, uncorrectable_before;
            corrected_before = counts[12];
            uncorrectable_before = counts[13];
            for (int b = 0; b < 8; b++) begin
                @(negedge clock);
                ecc_corrected = 8'd1 << b;
                ecc_uncorrectable = 8'h80 >> b;
                @(negedge clock);
                ecc_corrected = 8'd0;
                ecc_uncorrectable = 8'd0;
                settle(2);
                expect_register(16'h011C, corrected_before + b + 1);
                expect_register(16'h011D, uncorrectable_before + b + 1);
            end
            @(negedge clock);
            ecc_corrected = 8'hFF;
            ecc_uncorrectable = 8'h7E;
            @(negedge clock);
            ecc_corrected = 8'd0;
            ecc_uncorrectable = 8'd0;
            counts[12] = corrected_before + 16;
            counts[13] = uncorrectable_before + 14;
            settle(2);
            expect_register(16'h011C, counts[12]);
            expect_register(16'h011D, counts[13]);
        end
        finish_test("ECC counters per source and eight sources in one cycle");

        // LOST_PAGES follows the allocator's count, which a core reset clears, and keeps the sum
        expect_register(16'h0123, 32'd0);
        lost_pages_total = 0;
        for (int round = 0; round < 6; round++) begin
            for (int i = 0; i < 200; i++) begin
                @(negedge clock);
                case ($urandom % 3)
                    0:       lost_page_step = 15'd0;
                    1:       lost_page_step = 15'd1 + $urandom % 3;
                    default: lost_page_step = $urandom % 64;
                endcase
                if (i % 40 == 39)
                    lost_page_step = 15'd1000;
                if (lost_pages + lost_page_step > 15'd16384)
                    lost_page_step = 15'd0;
            end
            // a step in the cycle that takes the reset is dropped by the allocator too
            @(negedge clock);
            lost_page_step = 15'd7;
            reset = 1'b1;
            @(negedge clock);
            lost_page_step = 15'd0;
            settle(round);
            @(negedge clock);
            reset = 1'b0;
            if (round == 2) begin
                // back to back steps right after the release
                @(negedge clock);
                lost_page_step = 15'd16;
                repeat (3) @(negedge clock);
                lost_page_step = 15'd0;
            end
        end
        settle(3);
        expect_register(16'h0123, lost_pages_total);
        $display("  LOST_PAGES %0d after six core resets", lost_pages_total);
        if (lost_pages_total < 32768)
            fail_now("too few pages written off to pass 15 bits");
        finish_test("LOST_PAGES adds up across core resets");

        // per-queue statistics
        drive_events(400, 0);
        settle(10);
        check_statistics("every cycle on few queues");
        gap_sweep();
        settle(10);
        check_statistics("gap sweep on one queue");
        drive_events(3000, 1);
        settle(10);
        check_statistics("gaps of 1..7 cycles");
        drive_events(5000, 2);
        settle(10);
        check_statistics("random queues");
        finish_test("per-queue statistics with back-to-back events");

        // drop thresholds: reset value, read-back of 15 bits per class, and the class drop counts on
        // every cycle, on consecutive cycles of one class, and in random mixes
        for (int c = 0; c < 4; c++) begin
            threshold_model[c] = 15'h7FFF;
            threshold_drops_model[c] = 0;
        end
        check_thresholds("after the configuration reset");
        for (int c = 0; c < 4; c++) begin
            threshold_model[c] = 15'h7001 + 15'd257 * c;
            write_register(16'h0130 + c, 32'hFFFF_8000 | threshold_model[c]);
        end
        check_thresholds("after four writes");
        write_register(16'h0132, 32'd0);
        threshold_model[2] = 15'd0;
        check_thresholds("after a write of zero");
        for (int i = 0; i < 2000; i++) begin
            @(negedge clock);
            case (i / 500)
                0:       threshold_drop_event = 4'b1000;
                1:       threshold_drop_event = 4'b0001 << (i % 4);
                2:       threshold_drop_event = (i % 3 == 0) ? 4'b0010 : 4'b0000;
                default: threshold_drop_event = $urandom;
            endcase
            for (int c = 0; c < 4; c++)
                if (threshold_drop_event[c])
                    threshold_drops_model[c]++;
        end
        @(negedge clock);
        threshold_drop_event = 4'd0;
        settle(3);
        check_thresholds("after 2000 cycles of drop events");
        $display("  THRESHOLD_DROPS_0 to _3: %0d %0d %0d %0d", threshold_drops_model[0], threshold_drops_model[1],
                 threshold_drops_model[2], threshold_drops_model[3]);
        finish_test("DROP_THRESHOLD_0 to _3 and THRESHOLD_DROPS_0 to _3");

        // host reads while events flow: never ahead of the model, never far behind it
        begin
            int history [0:200000];
            int start_cycle;
            int previous_value;
            bit running;
            start_cycle = cycle;
            previous_value = 0;
            running = 1'b1;
            fork
                begin
                    drive_events(6000, 1);
                    running = 1'b0;
                end
                begin
                    while (running) begin
                        @(posedge clock);
                        #0.2 history[cycle - start_cycle] = expected_count[2][9];
                    end
                end
                begin
                    reads = 0;
                    while (running) begin
                        int issue_cycle;
                        @(negedge clock);
                        issue_cycle = cycle;
                        bus_access(1'b1, 1'b0, 16'h0400 + 4 * 9 + 2, 32'd0, value);
                        reads++;
                        if (value < previous_value)
                            fail_now("a counter read went backwards");
                        if (value > expected_count[2][9])
                            fail_now("a counter read is ahead of its events");
                        // events sampled 2 or more edges before the edge that takes bus_valid must be in
                        if (issue_cycle - start_cycle > 8 && value < history[issue_cycle - start_cycle - 2])
                            fail_now($sformatf("counter read %0d misses events 3 cycles old (%0d)", value,
                                               history[issue_cycle - start_cycle - 2]));
                        previous_value = value;
                    end
                end
            join
            settle(10);
            check_statistics("after reads during events");
            $display("  %0d reads during events", reads);
        end
        finish_test("statistics reads while events flow");

        // ECC injection copy for the core memories
        write_register(16'h0008, 32'h8000_0000 | (7'd38 << 12) | (7'd5 << 5) | (1 << 4) | 4'd3);
        if (!inject_arm || inject_memory !== 4'd3 || !inject_double || inject_bit0 !== 7'd5 || inject_bit1 !== 7'd38)
            fail_now("injection outputs do not follow ECC_INJECT");
        expect_register(16'h0008, 32'h8000_0000 | (7'd38 << 12) | (7'd5 << 5) | (1 << 4) | 4'd3);
        @(negedge clock);
        inject_done = 1'b1;
        @(negedge clock);
        inject_done = 1'b0;
        settle(1);
        if (inject_arm)
            fail_now("arm not cleared by inject_done");
        expect_register(16'h0008, (7'd38 << 12) | (7'd5 << 5) | (1 << 4) | 4'd3);
        write_register(16'h0008, 32'h8000_0000 | 4'd0);
        if (inject_arm)
            fail_now("memory 0 armed in the core copy");
        for (int memory = 1; memory < 16; memory++) begin
            write_register(16'h0008, 32'h8000_0000 | (7'd20 << 12) | (7'd9 << 5) | memory);
            if (inject_arm !== (memory <= 9) || inject_memory !== memory)
                fail_now($sformatf("memory %0d: arm %0d in the core copy", memory, inject_arm));
            expect_register(16'h0008, ((memory <= 9) << 31) | (7'd20 << 12) | (7'd9 << 5) | memory);
            if (memory <= 9) begin
                @(negedge clock);
                inject_done = 1'b1;
                @(negedge clock);
                inject_done = 1'b0;
                settle(1);
                if (inject_arm)
                    fail_now($sformatf("memory %0d: arm not cleared by inject_done", memory));
            end
        end
        write_register(16'h0008, 32'h8000_0000 | 4'd5);
        if (!inject_arm)
            fail_now("memory 5 not armed");
        write_register(16'h0008, 32'h0000_0000 | 4'd5);
        if (inject_arm)
            fail_now("a write with arm 0 left the injection armed");
        finish_test("ECC_INJECT copy for memories 1 to 9, arm cleared by inject_done");

        // queue flush: one command pulse per accepted write, none while a flush runs
        expect_register(16'h0107, 32'd0);
        flush_length = 40;
        write_register(16'h0107, 32'h8000_0055);
        settle(1);
        if (flush_pulses != 1 || flushed_queue != 7'h55)
            fail_now($sformatf("%0d flush pulses for queue %0d after the first write", flush_pulses, flushed_queue));
        expect_register(16'h0107, 32'h8000_0055);
        write_register(16'h0107, 32'h8000_0022);
        expect_register(16'h0107, 32'h8000_0055);
        if (flush_pulses != 1)
            fail_now("a write while the flush runs started another");
        wait (!flush_busy);
        settle(1);
        expect_register(16'h0107, 32'h0000_0055);
        write_register(16'h0107, 32'h0000_0011);
        write_register(16'h0107, 32'h7FFF_FF33);
        settle(2);
        if (flush_pulses != 1 || flush_busy)
            fail_now("a write without bit 31 started a flush");
        expect_register(16'h0107, 32'h0000_0055);
        write_register(16'h0107, 32'hFFFF_FF80);
        settle(1);
        if (flush_pulses != 2 || flushed_queue != 0)
            fail_now("queue 0 not flushed by a write with the upper bits set");
        wait (!flush_busy);
        expect_register(16'h0107, 32'h0000_0000);
        finish_test("QUEUE_FLUSH command, busy, and writes while busy ignored");

        // a second write at every distance from the end of a flush: taken only once busy has fallen
        begin
            int taken, ignored;
            taken = 0;
            ignored = 0;
            for (int length = 1; length <= 12; length++) begin
                int pulses_before;
                flush_length = length;
                write_register(16'h0107, 32'h8000_0000 | length);
                pulses_before = flush_pulses;
                bus_access(1'b0, 1'b1, 16'h0107, 32'h8000_0040 | length, value);
                settle(1);
                wait (!flush_busy);
                settle(2);
                if (flush_pulses == pulses_before + 1) begin
                    taken++;
                    expect_register(16'h0107, 32'h40 | length);
                end else begin
                    ignored++;
                    expect_register(16'h0107, length);
                end
                if (flush_pulses > pulses_before + 1)
                    fail_now("two pulses for one write");
                // the second write executes 4 cycles after the first, and the flush started by the first
                // holds busy until length + 2 cycles after it
                if ((flush_pulses == pulses_before + 1) != (length <= 2))
                    fail_now($sformatf("flush of %0d cycles: second write %s", length,
                                       length <= 2 ? "ignored after the end" : "taken while busy"));
            end
            $display("  second write after flushes of 1 to 12 cycles: %0d taken, %0d ignored", taken, ignored);
            if (taken == 0 || ignored == 0)
                fail_now("the sweep did not reach both sides of the end of a flush");
            if (flush_pulses_while_busy != 0)
                fail_now($sformatf("%0d flush pulses while a flush ran", flush_pulses_while_busy));
        end
        finish_test("QUEUE_FLUSH write next to the end of a flush");

        // FROZEN_QUEUES words, and the same sampling stage as the busy bit of QUEUE_FLUSH
        for (int round = 0; round < 4; round++) begin
            frozen_queues = {$urandom, $urandom, $urandom, $urandom};
            if (round == 0) frozen_queues = 128'd1 << 127;
            if (round == 1) frozen_queues = 128'd1;
            settle(1);
            for (int word = 0; word < 4; word++)
                expect_register(16'h010C + word, frozen_queues[32*word +: 32]);
        end
        write_register(16'h010C, 32'hFFFF_FFFF);
        expect_register(16'h010C, frozen_queues[31:0]);
        begin
            reg [5:0] frozen_seen;
            reg [5:0] busy_seen;
            flush_length = 1000;
            write_register(16'h0107, 32'h8000_0003);
            // the input falls `offset` falling edges after the one that raises bus_valid
            for (int offset = 0; offset < 6; offset++) begin
                frozen_queues = 128'd1 << 3;
                fork
                    bus_access(1'b0, 1'b0, 16'h010C, 32'd0, value);
                    begin
                        @(negedge clock);
                        repeat (offset) @(negedge clock);
                        frozen_queues = 128'd0;
                    end
                join
                frozen_seen[offset] = value[3];
                flush_remaining = 1000;
                settle(2);
                fork
                    bus_access(1'b0, 1'b0, 16'h0107, 32'd0, value);
                    begin
                        @(negedge clock);
                        repeat (offset) @(negedge clock);
                        flush_remaining = 0;
                        flush_busy = 1'b0;
                    end
                join
                busy_seen[offset] = value[31];
            end
            $display("  frozen bit seen at offsets 5..0: %b, busy bit: %b", frozen_seen, busy_seen);
            if (frozen_seen != busy_seen || frozen_seen[0] != 1'b0 || frozen_seen[5] != 1'b1)
                fail_now("FROZEN_QUEUES and the busy bit are not sampled in the same cycle");
            flush_length = 20;
        end
        finish_test("FROZEN_QUEUES_0 to _3, sampled with the flush busy bit");

        // interrupt levels
        begin
            int high_cycles;
            for (int b = 0; b < 8; b++) begin
                @(negedge clock);
                ecc_uncorrectable = 8'd1 << b;
                @(negedge clock);
                ecc_uncorrectable = 8'd0;
                high_cycles = 0;
                repeat (30) begin
                    @(posedge clock);
                    if (interrupt_ecc)
                        high_cycles++;
                end
                if (high_cycles < 8)
                    fail_now($sformatf("interrupt_ecc high for %0d cycles after source %0d", high_cycles, b));
            end
            @(negedge clock);
            ecc_corrected = 8'hFF;
            fault_events = 7'h7E;
            @(negedge clock);
            ecc_corrected = 8'd0;
            fault_events = 7'd0;
            repeat (30) begin
                @(posedge clock);
                if (interrupt_ecc || interrupt_frozen)
                    fail_now("corrected errors or other fault events raised an interrupt");
            end
            @(negedge clock);
            fault_events = 7'd1;
            @(negedge clock);
            fault_events = 7'd0;
            high_cycles = 0;
            repeat (30) begin
                @(posedge clock);
                if (interrupt_frozen)
                    high_cycles++;
            end
            if (high_cycles < 8)
                fail_now($sformatf("interrupt_frozen high for %0d cycles", high_cycles));
            counts[12] += 8;
            counts[13] += 8;
            counts[19] += 1;
            for (int b = 1; b < 7; b++)
                counts[19 + b] += 1;
            quarantined = 14'd4;
            high_cycles = 0;
            repeat (30) begin
                @(posedge clock);
                if (interrupt_quarantine)
                    high_cycles++;
            end
            if (high_cycles < 8)
                fail_now($sformatf("interrupt_quarantine high for %0d cycles", high_cycles));
            quarantined = 14'd0;
            high_cycles = 0;
            repeat (30) begin
                @(posedge clock);
                if (interrupt_quarantine)
                    high_cycles++;
            end
            if (high_cycles != 0)
                fail_now("a quarantine count falling to 0 raised the interrupt");
        end
        finish_test("interrupt levels stretched to 8 cycles, queue frozen among them");

        // core reset alone keeps configuration, counters and statistics; an access in its first cycle after
        write_register(16'h0104, 32'h0567);
        write_register(16'h0100, 32'h0ABC);
        write_register(16'h0101, 32'h0BAD_CAFE);
        write_register(16'h0008, 32'h8000_0000 | 4'd2);
        flush_length = 200;
        write_register(16'h0107, 32'h8000_0019);
        @(negedge clock);
        reset = 1'b1;
        settle(5);
        @(negedge clock);
        reset = 1'b0;
        bus_access(1'b1, 1'b0, 16'h0104, 32'd0, value);
        if (value !== 32'h0567 || last_latency != 3)
            fail_now("access in the first cycle after the core reset was not answered normally");
        if (flush_busy)
            fail_now("flush model still busy after a core reset");
        flush_length = 20;
        expect_register(16'h0100, 32'h0ABC);
        expect_register(16'h0101, 32'h0BAD_CAFE);
        if (!inject_arm)
            fail_now("core reset dropped the injection arm");
        for (int b = 0; b < 19; b++)
            expect_register(16'h0110 + b, counts[b]);
        for (int b = 0; b < 7; b++)
            expect_register(16'h0124 + b, counts[19 + b]);
        expect_register(16'h0123, lost_pages_total);
        expect_register(16'h0107, 32'h19);
        check_thresholds("after a core reset");
        check_statistics("after a core reset");
        finish_test("core reset alone keeps configuration, counters, statistics and the last flushed queue");

        // a flush write cut by a core reset sends no command, during or after the reset
        begin
            int pulses_before;
            pulses_before = flush_pulses;
            @(negedge clock);
            bus_valid = 1'b1;
            bus_write = 1'b1;
            bus_address = 16'h0107;
            bus_write_data = 32'h8000_0066;
            @(negedge clock);
            bus_valid = 1'b0;
            reset = 1'b1;
            settle(4);
            @(negedge clock);
            reset = 1'b0;
            settle(6);
            if (flush_pulses != pulses_before)
                fail_now("a flush write cut by the core reset sent a command");
            expect_register(16'h0107, 32'h19);
        end
        finish_test("flush write cut by a core reset");

        // a core reset in the middle of an access: no answer comes for it, and the next access is normal
        begin
            int done_seen;
            done_seen = 0;
            @(negedge clock);
            bus_valid = 1'b1;
            bus_write = 1'b1;
            bus_address = 16'h0104;
            bus_write_data = 32'h0111;
            @(negedge clock);
            bus_valid = 1'b0;
            reset = 1'b1;
            repeat (6) begin
                @(posedge clock);
                #0.1 if (bus_done) done_seen++;
            end
            @(negedge clock);
            reset = 1'b0;
            repeat (6) begin
                @(posedge clock);
                #0.1 if (bus_done) done_seen++;
            end
            if (done_seen != 0)
                fail_now("an access cut by the core reset was answered");
            expect_register(16'h0104, 32'h0567);
            write_register(16'h0104, 32'h0421);
            expect_register(16'h0104, 32'h0421);
        end
        finish_test("core reset in the middle of an access");

        // configuration reset restores every default and clears the counters and statistics
        @(negedge clock);
        reset_configuration = 1'b1;
        reset = 1'b1;
        settle(3);
        @(negedge clock);
        reset_configuration = 1'b0;
        reset = 1'b0;
        settle(140);
        clear_model();
        expect_register(16'h0104, 32'h124);
        expect_register(16'h0105, 32'd32);
        expect_register(16'h0106, 32'd4096);
        expect_register(16'h0100, 32'd0);
        expect_register(16'h0101, 32'd0);
        expect_register(16'h0008, 32'd0);
        for (int b = 0; b < 19; b++)
            expect_register(16'h0110 + b, 32'd0);
        for (int b = 0; b < 7; b++)
            expect_register(16'h0124 + b, 32'd0);
        expect_register(16'h0123, 32'd0);
        expect_register(16'h0107, 32'd0);
        for (int c = 0; c < 4; c++) begin
            threshold_model[c] = 15'h7FFF;
            threshold_drops_model[c] = 0;
        end
        check_thresholds("after a configuration reset");
        check_statistics("after a configuration reset");
        finish_test("configuration reset clears configuration, counters and statistics");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL global time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
