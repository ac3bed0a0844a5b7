// Group splitter: count requests, enqueue order, refusals, fanout zero, read-back, table errors, passing and backlog
`timescale 1ns/1ps

module tb_group_splitter;
    logic        clock = 0;
    logic        reset = 1;
    always #5 clock = !clock;

    logic        commit_valid = 0;
    wire         commit_ready;
    logic [12:0] commit_descriptor;
    logic [11:0] commit_group;
    logic [1:0]  commit_class;
    logic        table_write_valid = 0;
    logic [11:0] table_write_index;
    logic [31:0] table_write_bitmap;
    logic        table_read_valid = 0;
    logic [11:0] table_read_index;
    wire         table_read_done;
    wire  [31:0] table_read_bitmap;
    wire         count_valid;
    logic        count_ready = 1;
    wire         count_operation;
    wire  [12:0] count_index;
    wire  [5:0]  count_value;
    wire         enqueue_valid;
    logic        enqueue_ready = 1;
    wire  [6:0]  enqueue_queue;
    wire  [12:0] enqueue_descriptor;
    wire         enqueue_fanout_one;
    logic        enqueue_done = 0;
    logic        enqueue_accepted = 0;
    logic        inject_arm = 0;
    logic        inject_double = 0;
    logic [5:0]  inject_bit0 = 0;
    logic [5:0]  inject_bit1 = 0;
    wire         inject_done;
    wire         event_fanout_zero, event_copy_refused, event_ecc_corrected, event_ecc_uncorrectable;
    wire         event_backlog_refused;
    wire  [3:0]  fanout_one_link;

    // Places for waiting packets. The synthesized netlist keeps no parameters, so the netlist run takes the
    // unit's default and fails here if that default is not this number.
    localparam int WAITING = 12;
`ifdef NO_INCLUDES
    group_splitter splitter (.*);
`else
    group_splitter #(.WAITING(WAITING)) splitter (.*);
`endif

    integer passed = 0, failed = 0;
    integer refuse_every = 0;
    integer enqueue_seen = 0;

    // count port, stopped while count_stall is set
    logic count_stall = 0;
    always @(posedge clock)
        count_ready <= !count_stall;

    // queue manager model: answers every enqueue answer_delay cycles later (3 unless a case sets it),
    // refusing every n-th
    integer     answer_delay = 3;
    logic [9:0] answer_due = 0;
    logic [9:0] answer_accept = 0;
    always @(posedge clock) begin
        enqueue_done     <= answer_due[answer_delay - 1];
        enqueue_accepted <= answer_accept[answer_delay - 1];
        answer_due    <= {answer_due[8:0], enqueue_valid && enqueue_ready};
        answer_accept <= {answer_accept[8:0],
                          !(refuse_every != 0 && (enqueue_seen + 1) % refuse_every == 0)};
        if (enqueue_valid && enqueue_ready)
            enqueue_seen = enqueue_seen + 1;
    end

    // what the splitter asked for
    logic [6:0]  queues [$];
    logic [12:0] descriptors [$];
    logic [1:0]  operations [$];
    logic [5:0]  values [$];
    logic        fanout_one [$];
    always @(posedge clock) begin
        if (enqueue_valid && enqueue_ready) begin
            queues.push_back(enqueue_queue);
            descriptors.push_back(enqueue_descriptor);
            fanout_one.push_back(enqueue_fanout_one);
        end
        if (count_valid && count_ready) begin
            operations.push_back({1'b0, count_operation});
            values.push_back(count_value);
        end
    end

    // every request with its cycle, for the cases where packets overlap
    integer      cycle = 0;
    logic [12:0] log_enqueue_descriptor [$];
    logic [6:0]  log_enqueue_queue [$];
    integer      log_enqueue_cycle [$];
    logic        log_enqueue_fanout_one [$];
    logic [12:0] log_count_descriptor [$];
    logic        log_count_operation [$];
    logic [5:0]  log_count_value [$];
    integer      log_count_cycle [$];
    integer      backlog_events = 0;
    always @(posedge clock) begin
        cycle <= cycle + 1;
        backlog_events += event_backlog_refused;
        if (enqueue_valid && enqueue_ready) begin
            log_enqueue_descriptor.push_back(enqueue_descriptor);
            log_enqueue_queue.push_back(enqueue_queue);
            log_enqueue_cycle.push_back(cycle);
            log_enqueue_fanout_one.push_back(enqueue_fanout_one);
        end
        if (count_valid && count_ready) begin
            log_count_descriptor.push_back(count_index);
            log_count_operation.push_back(count_operation);
            log_count_value.push_back(count_value);
            log_count_cycle.push_back(cycle);
        end
    end

    // commits taken and the pulses of fanout_one_link, by the cycle in which they were sampled
    logic [12:0] log_commit_descriptor [$];
    integer      log_commit_cycle [$];
    logic [3:0]  log_pulse_bits [$];
    integer      log_pulse_cycle [$];
    integer      pulses_in_reset = 0;
    always @(posedge clock) begin
        if (commit_valid && commit_ready) begin
            log_commit_descriptor.push_back(commit_descriptor);
            log_commit_cycle.push_back(cycle);
        end
        if (fanout_one_link != 0) begin
            log_pulse_bits.push_back(fanout_one_link);
            log_pulse_cycle.push_back(cycle);
        end
        if (reset && fanout_one_link != 0)
            pulses_in_reset++;
    end

    task automatic clear_log;
        log_commit_descriptor = {};
        log_commit_cycle = {};
        log_pulse_bits = {};
        log_pulse_cycle = {};
        log_enqueue_descriptor = {};
        log_enqueue_queue = {};
        log_enqueue_cycle = {};
        log_enqueue_fanout_one = {};
        log_count_descriptor = {};
        log_count_operation = {};
        log_count_value = {};
        log_count_cycle = {};
        queues = {};
        descriptors = {};
        fanout_one = {};
        operations = {};
        values = {};
    endtask

    // commits that follow each other as closely as the handshake allows
    integer offered;
    task automatic commit_now(input [12:0] descriptor, input [11:0] group, input [1:0] class_number,
                              output integer accepted);
        @(negedge clock);
        offered = cycle;
        commit_valid = 1;
        commit_descriptor = descriptor;
        commit_group = group;
        commit_class = class_number;
        do @(posedge clock); while (!commit_ready);
        accepted = cycle;
        @(negedge clock);
        commit_valid = 0;
    endtask

    // enqueues of one descriptor, in order
    function automatic string enqueues_of(input [12:0] descriptor);
        string text = "";
        foreach (log_enqueue_descriptor[index])
            if (log_enqueue_descriptor[index] == descriptor)
                text = {text, $sformatf(" %0d", log_enqueue_queue[index])};
        return text;
    endfunction

    function automatic string expected_enqueues(input [31:0] bitmap, input [1:0] class_number);
        string text = "";
        for (int destination = 0; destination < 32; destination++)
            if (bitmap[destination])
                text = {text, $sformatf(" %0d", {destination[4:0], class_number})};
        return text;
    endfunction

    function automatic integer first_enqueue(input [12:0] descriptor);
        foreach (log_enqueue_descriptor[index])
            if (log_enqueue_descriptor[index] == descriptor)
                return index;
        return -1;
    endfunction

    function automatic integer commit_cycle(input [12:0] descriptor);
        foreach (log_commit_descriptor[index])
            if (log_commit_descriptor[index] == descriptor)
                return log_commit_cycle[index];
        return -1000;
    endfunction

    function automatic integer enqueue_cycle(input [12:0] descriptor);
        integer index;
        index = first_enqueue(descriptor);
        return index < 0 ? -1000 : log_enqueue_cycle[index];
    endfunction

    // The pulses of a case against its fanout-one packets. A packet that passes pulses its destination's
    // link once, 1 to 6 cycles after its commit was taken. Passers committed closer together than frames
    // can end may wait for the issue stage, and then pulse at the latest in the cycle of their enqueue.
    // A single copy that waited is an ordinary copy: no pulse, and enqueued without the fanout-one flag,
    // which every passer carries. Every other pulse fails.
    integer pulse_latency_low = 99, pulse_latency_high = 0;
    task automatic expect_pulses(input string name, input logic [12:0] descriptors[$], input integer destinations[$],
                                 input logic waited[$], input logic frame_spaced = 1);
        string seen = "", wanted = "";
        logic  decided = 1, flags = 1, others = 0;
        logic  used [$];
        foreach (log_pulse_cycle[pulse]) used.push_back(0);
        foreach (descriptors[index]) begin
            integer commit_at, enqueue_at, enqueue_index, latest;
            logic [3:0] link_bit;
            logic found;
            commit_at = commit_cycle(descriptors[index]);
            enqueue_index = first_enqueue(descriptors[index]);
            enqueue_at = enqueue_cycle(descriptors[index]);
            link_bit = 4'(1 << (destinations[index] % 4));
            wanted = {wanted, $sformatf(" %0d:%b%s", descriptors[index], link_bit, waited[index] ? " waited" : "")};
            if (enqueue_index < 0 || log_enqueue_fanout_one[enqueue_index] !== !waited[index])
                flags = 0;
            if (!waited[index]) begin
                latest = frame_spaced ? commit_at + 6 : enqueue_at;
                found = 0;
                foreach (log_pulse_cycle[pulse])
                    if (!found && !used[pulse] && log_pulse_bits[pulse] == link_bit
                            && log_pulse_cycle[pulse] > commit_at && log_pulse_cycle[pulse] <= latest) begin
                        found = 1;
                        used[pulse] = 1;
                        if (frame_spaced && log_pulse_cycle[pulse] - commit_at < pulse_latency_low)
                            pulse_latency_low = log_pulse_cycle[pulse] - commit_at;
                        if (frame_spaced && log_pulse_cycle[pulse] - commit_at > pulse_latency_high)
                            pulse_latency_high = log_pulse_cycle[pulse] - commit_at;
                    end
                decided = decided && found;
            end
        end
        foreach (log_pulse_cycle[pulse]) begin
            others = others || !used[pulse];
            seen = {seen, $sformatf(" %b at %0d", log_pulse_bits[pulse], log_pulse_cycle[pulse])};
        end
        if (!decided || !flags || others) begin
            foreach (log_commit_descriptor[index])
                seen = {seen, $sformatf(", commit %0d at %0d", log_commit_descriptor[index], log_commit_cycle[index])};
            foreach (descriptors[index])
                seen = {seen, $sformatf(", enqueue %0d at %0d", descriptors[index], enqueue_cycle(descriptors[index]))};
        end
        if (descriptors.size() != 0) begin
            check($sformatf("%s: one pulse on each passing packet's link %0s (pulses%s; expected%s)", name,
                            frame_spaced ? "within 6 cycles of its commit" : "by its enqueue", seen, wanted), decided);
            check($sformatf("%s: fanout-one flag on each passer's enqueue, none on a copy that waited (pulses%s; expected%s)",
                            name, seen, wanted), flags);
        end
        check($sformatf("%s: no other pulse (pulses%s; expected%s)", name, seen, wanted), !others);
    endtask

    // count requests of one descriptor: "i<value>" or "s<value>", in order
    function automatic string counts_of(input [12:0] descriptor);
        string text = "";
        foreach (log_count_descriptor[index])
            if (log_count_descriptor[index] == descriptor)
                text = {text, $sformatf(" %s%0d", log_count_operation[index] ? "s" : "i",
                                        log_count_value[index])};
        return text;
    endfunction

    // the INIT of a descriptor comes before its first enqueue
    function automatic logic init_first(input [12:0] descriptor);
        integer init_cycle = -1, enqueue_index;
        foreach (log_count_descriptor[index])
            if (log_count_descriptor[index] == descriptor && init_cycle < 0)
                init_cycle = log_count_cycle[index];
        enqueue_index = first_enqueue(descriptor);
        return init_cycle >= 0 && (enqueue_index < 0 || init_cycle < log_enqueue_cycle[enqueue_index]);
    endfunction

    task automatic check(input string what, input logic ok);
        if (ok)
            passed++;
        else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    task automatic write_group(input [11:0] index, input [31:0] bitmap);
        @(negedge clock);
        table_write_valid = 1;
        table_write_index = index;
        table_write_bitmap = bitmap;
        @(negedge clock);
        table_write_valid = 0;
    endtask

    task automatic commit(input [12:0] descriptor, input [11:0] group, input [1:0] class_number);
        @(negedge clock);
        commit_valid = 1;
        commit_descriptor = descriptor;
        commit_group = group;
        commit_class = class_number;
        do @(posedge clock); while (!commit_ready);
        @(negedge clock);
        commit_valid = 0;
        repeat (80) @(posedge clock);
    endtask

    task automatic expect_packet(input string name, input [12:0] descriptor, input [31:0] bitmap,
                                 input [1:0] class_number, input integer refused);
        integer destination, count;
        logic ok;
        count = $countones(bitmap);
        ok = operations.size() == (refused != 0 ? 2 : 1) && operations[0] == 0 && values[0] == count;
        if (refused != 0)
            ok = ok && operations[1] == 1 && values[1] == refused;
        check($sformatf("%s: count requests", name), ok);
        ok = queues.size() == count;
        for (destination = 0; destination < 32 && ok; destination++)
            if (bitmap[destination]) begin
                ok = queues.pop_front() == {destination[4:0], class_number}
                     && descriptors.pop_front() == descriptor
                     && fanout_one.pop_front() == (count == 1);
            end
        check($sformatf("%s: enqueues in destination order", name), ok);
        queues = {};
        descriptors = {};
        fanout_one = {};
        operations = {};
        values = {};
    endtask

    task automatic read_back(input [11:0] index, output [31:0] bitmap);
        @(negedge clock);
        table_read_valid = 1;
        table_read_index = index;
        @(negedge clock);
        table_read_valid = 0;
        do @(posedge clock); while (!table_read_done);
        bitmap = table_read_bitmap;
    endtask

    logic [31:0] value;
    integer zero_events = 0, corrected_events = 0, uncorrectable_events = 0;
    always @(posedge clock) begin
        zero_events += event_fanout_zero;
        corrected_events += event_ecc_corrected;
        uncorrectable_events += event_ecc_uncorrectable;
    end

    initial begin
        repeat (4) @(posedge clock);
        reset = 0;

        // every fanout shape, two classes
        write_group(12'd1, 32'h0000_0001);
        write_group(12'd2, 32'h8000_0042);
        write_group(12'd3, 32'hFFFF_FFFF);
        write_group(12'd4, 32'h5555_AAAA);
        commit(13'd10, 12'd1, 2'd3);
        expect_packet("fanout one", 13'd10, 32'h0000_0001, 2'd3, 0);
        commit(13'd11, 12'd2, 2'd1);
        expect_packet("fanout three", 13'd11, 32'h8000_0042, 2'd1, 0);
        commit(13'd12, 12'd3, 2'd0);
        expect_packet("fanout 32", 13'd12, 32'hFFFF_FFFF, 2'd0, 0);
        commit(13'd13, 12'd4, 2'd2);
        expect_packet("fanout 16", 13'd13, 32'h5555_AAAA, 2'd2, 0);

        // every third copy refused: one SUBTRACT of the refused count
        refuse_every = 3;
        enqueue_seen = 0;
        commit(13'd14, 12'd3, 2'd2);
        expect_packet("refusals", 13'd14, 32'hFFFF_FFFF, 2'd2, 10);
        refuse_every = 0;

        // unprogrammed and cleared groups
        commit(13'd15, 12'd77, 2'd0);
        check("unprogrammed group: INIT 0 only", operations.size() == 1 && values[0] == 0 && queues.size() == 0);
        check("unprogrammed group counted", zero_events == 1);
        operations = {};
        values = {};
        write_group(12'd2, 32'd0);
        commit(13'd16, 12'd2, 2'd0);
        check("cleared group: INIT 0 only", operations.size() == 1 && values[0] == 0 && queues.size() == 0);
        operations = {};
        values = {};

        // host read-back, with and without a lookup in the way
        read_back(12'd4, value);
        check("read-back", value == 32'h5555_AAAA);
        fork
            commit(13'd17, 12'd1, 2'd0);
            begin
                repeat (2) @(posedge clock);
                read_back(12'd3, value);
            end
        join
        check("read-back beside a lookup", value == 32'hFFFF_FFFF);
        expect_packet("lookup beside a read-back", 13'd17, 32'h0000_0001, 2'd0, 0);

        // single-bit error corrected, double-bit error drops the packet
        @(negedge clock);
        inject_arm = 1;
        inject_bit0 = 6'd5;
        write_group(12'd5, 32'h0000_00F0);
        inject_arm = 0;
        commit(13'd18, 12'd5, 2'd1);
        expect_packet("corrected entry", 13'd18, 32'h0000_00F0, 2'd1, 0);
        check("single-bit error counted", corrected_events == 1);
        @(negedge clock);
        inject_arm = 1;
        inject_double = 1;
        inject_bit0 = 6'd2;
        inject_bit1 = 6'd20;
        write_group(12'd6, 32'h0000_0F00);
        inject_arm = 0;
        inject_double = 0;
        commit(13'd19, 12'd6, 2'd1);
        check("double-bit error: INIT 0 only", operations.size() == 1 && values[0] == 0 && queues.size() == 0);
        check("double-bit error counted", uncorrectable_events == 1);

        // every read-back of a bad entry is counted, the corrected bitmap or the entry as read returned
        begin
            integer corrected_before, uncorrectable_before;
            logic   values_ok;
            corrected_before = corrected_events;
            uncorrectable_before = uncorrectable_events;
            values_ok = 1;
            repeat (3) begin
                read_back(12'd5, value);
                values_ok = values_ok && value == 32'h0000_00F0;
            end
            repeat (3) begin
                read_back(12'd6, value);
                values_ok = values_ok && value == (32'h0000_0F00 ^ 32'h0010_0004);
            end
            repeat (8) @(posedge clock);
            check("read-backs of bad entries: corrected bitmap, double error as read", values_ok);
            check($sformatf("read-backs of bad entries counted: %0d corrected, %0d uncorrectable",
                            corrected_events - corrected_before, uncorrectable_events - uncorrectable_before),
                  corrected_events == corrected_before + 3 && uncorrectable_events == uncorrectable_before + 3);
        end

        // A read-back and a lookup of two bad entries, the read-back offered from 3 cycles before the
        // commit to 6 after it. At offsets 0 and 1 the read-back reads the cycle after the lookup.
        begin
            integer accepted, corrected_before;
            logic   values_ok, counts_ok;
            @(negedge clock);
            inject_arm = 1;
            inject_bit0 = 6'd14;
            write_group(12'd13, 32'h0000_A000);
            inject_arm = 0;
            repeat (10) @(posedge clock);
            values_ok = 1;
            counts_ok = 1;
            for (int offset = -3; offset <= 6; offset++) begin
                clear_log();
                corrected_before = corrected_events;
                fork
                    begin
                        repeat (offset < 0 ? -offset : 0) @(negedge clock);
                        commit_now(13'd20, 12'd5, 2'd0, accepted);
                    end
                    begin
                        repeat (offset > 0 ? offset : 0) @(negedge clock);
                        read_back(12'd13, value);
                    end
                join
                repeat (80) @(posedge clock);
                values_ok = values_ok && value == 32'h0000_A000 && enqueues_of(13'd20) == expected_enqueues(32'h0000_00F0, 2'd0);
                if (corrected_events != corrected_before + 2) begin
                    counts_ok = 0;
                    $display("offset %0d: %0d corrected events, 2 expected", offset, corrected_events - corrected_before);
                end
            end
            check("read-back beside a lookup of a bad entry: both answers", values_ok);
            check("read-back beside a lookup of a bad entry: both counted at every offset", counts_ok);
            clear_log();
        end


        // A fanout-one packet passes the copies of a fanout-32 packet still to be split. Alone it is
        // enqueued a fixed number of cycles after its commit; behind the fanout-32 packet it must be no later.
        begin
            integer accepted, alone, behind, first, second;
            write_group(12'd8, 32'h0000_0100);
            write_group(12'd9, 32'h0000_0001);
            repeat (80) @(posedge clock);
            clear_log();
            commit_now(13'd30, 12'd8, 2'd1, accepted);
            repeat (40) @(posedge clock);
            alone = log_enqueue_cycle[0] - accepted;
            check($sformatf("fanout one alone: enqueued %0d cycles after its commit", alone), alone <= 10);
            expect_pulses("fanout one alone", '{13'd30}, '{8}, '{1'b0});
            clear_log();
            commit_now(13'd31, 12'd3, 2'd1, first);
            commit_now(13'd32, 12'd8, 2'd2, accepted);
            repeat (80) @(posedge clock);
            behind = log_enqueue_cycle[first_enqueue(13'd32)] - accepted;
            $display("fanout one, commit to enqueue: %0d cycles alone, %0d behind a fanout-32 packet", alone, behind);
            check($sformatf("fanout one behind fanout 32 (other class): %0d cycles, %0d alone", behind, alone),
                  behind <= alone);
            check("passer ahead of the fanout-32 packet's later copies",
                  first_enqueue(13'd32) < log_enqueue_descriptor.size() - 1 && first_enqueue(13'd31) == 0);
            check("fanout 32 split whole around the passer",
                  enqueues_of(13'd31) == expected_enqueues(32'hFFFF_FFFF, 2'd1));
            check("counts of both", counts_of(13'd31) == " i32" && counts_of(13'd32) == " i1"
                  && init_first(13'd31) && init_first(13'd32));
            begin
                integer init_cycle, pass_cycle;
                logic quiet = 1;
                foreach (log_count_descriptor[index])
                    if (log_count_descriptor[index] == 13'd32)
                        init_cycle = log_count_cycle[index];
                pass_cycle = log_enqueue_cycle[first_enqueue(13'd32)];
                foreach (log_enqueue_descriptor[index])
                    if (log_enqueue_descriptor[index] == 13'd31 && log_enqueue_cycle[index] >= init_cycle
                            && log_enqueue_cycle[index] <= pass_cycle)
                        quiet = 0;
                check("the packet being split pauses from the passer's INIT to its enqueue", quiet);
            end
            expect_pulses("fanout one passing a fanout-32 packet", '{13'd32}, '{8}, '{1'b0});

            // same class: the passer's queue (destination 8) must come after the big packet's copy there
            clear_log();
            commit_now(13'd33, 12'd3, 2'd1, first);
            commit_now(13'd34, 12'd8, 2'd1, accepted);
            repeat (80) @(posedge clock);
            second = first_enqueue(13'd34);
            check("a copy for a queue the waiting packet still holds goes behind it",
                  second > 8 && log_enqueue_queue[8] == {5'd8, 2'd1} && log_enqueue_descriptor[8] == 13'd33);
            check("same-class order, counts", counts_of(13'd33) == " i32" && counts_of(13'd34) == " i1"
                  && enqueues_of(13'd33) == expected_enqueues(32'hFFFF_FFFF, 2'd1));
            expect_pulses("fanout one waiting behind the packet being split", '{13'd34}, '{8}, '{1'b1});

            // a destination the big packet has already passed: straight through
            clear_log();
            commit_now(13'd35, 12'd3, 2'd1, first);
            repeat (20) @(posedge clock);
            commit_now(13'd36, 12'd9, 2'd1, accepted);
            repeat (80) @(posedge clock);
            check("a queue already served does not hold the passer back",
                  first_enqueue(13'd36) < log_enqueue_descriptor.size() - 1
                  && log_enqueue_cycle[first_enqueue(13'd36)] - accepted <= alone);
            expect_pulses("fanout one to a queue already served", '{13'd36}, '{0}, '{1'b0});
        end

        // backlog: one packet splitting, every place taken, the next refused whole and counted
        begin
            integer accepted, events_before, zero_before;
            logic in_order;
            events_before = backlog_events;
            zero_before = zero_events;
            clear_log();
            // the queue manager holds its port while the places fill
            enqueue_ready = 0;
            commit_now(13'd40, 12'd3, 2'd0, accepted);
            commit_now(13'd41, 12'd4, 2'd3, accepted);
            commit_now(13'd42, 12'd3, 2'd2, accepted);
            commit_now(13'd44, 12'd3, 2'd1, accepted);
            for (int extra = 3; extra < WAITING; extra++)
                commit_now(13'd100 + 13'(extra), 12'd3, 2'(extra % 3), accepted);
            commit_now(13'd45, 12'd3, 2'd3, accepted);
            // destination 8 of class 3: not among the copies of the class-3 packet waiting
            commit_now(13'd43, 12'd8, 2'd3, accepted);
            @(negedge clock);
            enqueue_ready = 1;
            repeat (100 + 50 * WAITING) @(posedge clock);
            in_order = 1;
            for (int extra = 3; extra < WAITING; extra++)
                in_order = in_order && enqueues_of(13'd100 + 13'(extra)) == expected_enqueues(32'hFFFF_FFFF, 2'(extra % 3))
                           && counts_of(13'd100 + 13'(extra)) == " i32"
                           && first_enqueue(extra == 3 ? 13'd44 : 13'd99 + 13'(extra))
                              < first_enqueue(13'd100 + 13'(extra));
            check("the packet being split and every waiting one are split whole, in order",
                  enqueues_of(13'd40) == expected_enqueues(32'hFFFF_FFFF, 2'd0)
                  && enqueues_of(13'd41) == expected_enqueues(32'h5555_AAAA, 2'd3)
                  && enqueues_of(13'd42) == expected_enqueues(32'hFFFF_FFFF, 2'd2)
                  && enqueues_of(13'd44) == expected_enqueues(32'hFFFF_FFFF, 2'd1)
                  && counts_of(13'd40) == " i32" && counts_of(13'd41) == " i16"
                  && counts_of(13'd42) == " i32" && counts_of(13'd44) == " i32"
                  && first_enqueue(13'd41) < first_enqueue(13'd42)
                  && first_enqueue(13'd42) < first_enqueue(13'd44) && in_order);
            check("the next one refused whole: INIT 0 and no enqueue",
                  enqueues_of(13'd45) == "" && counts_of(13'd45) == " i0");
            check("backlog refusal counted once", backlog_events == events_before + 1);
            check("fanout one behind the backlog still passes",
                  counts_of(13'd43) == " i1" && first_enqueue(13'd43) >= 0
                  && first_enqueue(13'd43) < first_enqueue(13'd41));
            check("no fanout-zero event for a backlog refusal", zero_events == zero_before);
            expect_pulses("backlog", '{13'd43}, '{8}, '{1'b0});
            foreach (log_count_descriptor[index])
                if (log_count_descriptor[index] == 13'd41 && !log_count_operation[index])
                    $display("fanout 32 with none refused: %0d cycles from its INIT to the next packet's",
                             log_count_cycle[index] - log_count_cycle[0]);
        end

        // a passer refused by the queue manager gets its own SUBTRACT, and the big packet keeps its count
        begin
            integer accepted;
            clear_log();
            refuse_every = 4;
            enqueue_seen = 0;
            commit_now(13'd50, 12'd3, 2'd0, accepted);
            repeat (3) @(posedge clock);
            commit_now(13'd51, 12'd8, 2'd1, accepted);
            repeat (100) @(posedge clock);
            refuse_every = 0;
            begin
                integer passer_index, refused_big;
                passer_index = first_enqueue(13'd51);
                refused_big = 0;
                foreach (log_enqueue_descriptor[index])
                    if (log_enqueue_descriptor[index] == 13'd50 && (index + 1) % 4 == 0)
                        refused_big++;
                check($sformatf("refusals split by owner (passer at %0d)", passer_index),
                      counts_of(13'd51) == ((passer_index + 1) % 4 == 0 ? " i1 s1" : " i1")
                      && counts_of(13'd50) == $sformatf(" i32 s%0d", refused_big));
            end
            expect_pulses("passer refused by the queue manager", '{13'd51}, '{8}, '{1'b0});
        end


        // The longest a passing copy waits in the splitter: offered the cycle after the packet ahead of it
        // was taken, with a fanout-32 packet being split. Each kind of packet ahead in turn.
        begin
            integer accepted, wait_pass, wait_zero, wait_next, wait_refuse;
            write_group(12'd10, 32'h0000_0004);
            repeat (80) @(posedge clock);
            clear_log();
            commit_now(13'd60, 12'd3, 2'd0, accepted);
            repeat (3) @(posedge clock);
            commit_now(13'd61, 12'd9, 2'd2, accepted);
            commit_now(13'd62, 12'd8, 2'd2, accepted);
            wait_pass = 0;
            repeat (60) @(posedge clock);
            wait_pass = log_enqueue_cycle[first_enqueue(13'd62)] - offered;
            expect_pulses("passer right behind a passer", '{13'd61, 13'd62}, '{0, 8}, '{1'b0, 1'b0});
            clear_log();
            commit_now(13'd63, 12'd3, 2'd0, accepted);
            repeat (3) @(posedge clock);
            commit_now(13'd64, 12'd77, 2'd2, accepted);
            commit_now(13'd65, 12'd8, 2'd2, accepted);
            repeat (60) @(posedge clock);
            wait_zero = log_enqueue_cycle[first_enqueue(13'd65)] - offered;
            expect_pulses("passer right behind a fanout-zero packet", '{13'd65}, '{8}, '{1'b0});
            clear_log();
            commit_now(13'd66, 12'd3, 2'd0, accepted);
            repeat (3) @(posedge clock);
            commit_now(13'd67, 12'd4, 2'd3, accepted);
            commit_now(13'd68, 12'd8, 2'd2, accepted);
            repeat (60) @(posedge clock);
            wait_next = log_enqueue_cycle[first_enqueue(13'd68)] - offered;
            expect_pulses("passer right behind a packet sent to wait", '{13'd68}, '{8}, '{1'b0});
            clear_log();
            enqueue_ready = 0;
            commit_now(13'd69, 12'd3, 2'd0, accepted);
            commit_now(13'd70, 12'd4, 2'd3, accepted);
            commit_now(13'd73, 12'd4, 2'd1, accepted);
            commit_now(13'd74, 12'd4, 2'd0, accepted);
            for (int extra = 3; extra < WAITING; extra++)
                commit_now(13'd120 + 13'(extra), 12'd4, 2'(extra % 4), accepted);
            @(negedge clock);
            enqueue_ready = 1;
            repeat (3) @(posedge clock);
            commit_now(13'd71, 12'd3, 2'd1, accepted);
            commit_now(13'd72, 12'd8, 2'd2, accepted);
            repeat (200 + 40 * WAITING) @(posedge clock);
            wait_refuse = log_enqueue_cycle[first_enqueue(13'd72)] - offered;
            expect_pulses("passer right behind a refused packet", '{13'd72}, '{8}, '{1'b0});
            $display("fanout one offered behind a passer %0d, a fanout-zero packet %0d, a packet sent to wait %0d, a refused packet %0d cycles",
                     wait_pass, wait_zero, wait_next, wait_refuse);
            check("a passing copy offered right behind another packet waits at most 16 cycles",
                  wait_pass <= 16 && wait_zero <= 16 && wait_next <= 16 && wait_refuse <= 16);
            check("refused packet in the wait case", counts_of(13'd71) == " i0" && enqueues_of(13'd71) == "");
        end


        // passing copies back to back, every second enqueue refused: each refused one gets its own SUBTRACT
        begin
            integer accepted, index, refused_count;
            logic ok;
            write_group(12'd11, 32'h0000_0010);
            write_group(12'd12, 32'h0000_0020);
            repeat (80) @(posedge clock);
            clear_log();
            refuse_every = 2;
            enqueue_seen = 0;
            answer_delay = 9;
            commit_now(13'd80, 12'd3, 2'd0, accepted);
            commit_now(13'd81, 12'd8, 2'd1, accepted);
            commit_now(13'd82, 12'd9, 2'd1, accepted);
            commit_now(13'd83, 12'd11, 2'd1, accepted);
            commit_now(13'd84, 12'd12, 2'd1, accepted);
            repeat (100) @(posedge clock);
            refuse_every = 0;
            answer_delay = 3;
            ok = 1;
            for (index = 81; index <= 84; index++)
                ok = ok && counts_of(index) == ((first_enqueue(index) + 1) % 2 == 0 ? " i1 s1" : " i1");
            refused_count = 0;
            foreach (log_enqueue_descriptor[index])
                if (log_enqueue_descriptor[index] == 13'd80 && (index + 1) % 2 == 0)
                    refused_count++;
            check("back-to-back passers: a SUBTRACT for each refused one, the big packet's own",
                  ok && counts_of(13'd80) == $sformatf(" i32 s%0d", refused_count));
            expect_pulses("back-to-back passers", '{13'd81, 13'd82, 13'd83, 13'd84}, '{8, 0, 4, 5},
                          '{1'b0, 1'b0, 1'b0, 1'b0}, 1'b0);
        end


        // a single copy whose queue a waiting packet (not the one being split) still holds waits behind it
        begin
            integer accepted, behind, ahead;
            clear_log();
            commit_now(13'd90, 12'd3, 2'd0, accepted);
            commit_now(13'd91, 12'd3, 2'd1, accepted);
            commit_now(13'd92, 12'd8, 2'd1, accepted);
            repeat (150) @(posedge clock);
            behind = first_enqueue(13'd92);
            ahead = -1;
            foreach (log_enqueue_descriptor[index])
                if (log_enqueue_descriptor[index] == 13'd91 && log_enqueue_queue[index] == {5'd8, 2'd1})
                    ahead = index;
            check("a copy for a queue a waiting packet holds goes behind that packet's copy",
                  ahead >= 0 && behind > ahead && counts_of(13'd92) == " i1"
                  && enqueues_of(13'd91) == expected_enqueues(32'hFFFF_FFFF, 2'd1));
            expect_pulses("fanout one waiting behind a waiting packet", '{13'd92}, '{8}, '{1'b1});
        end

        // Refused copies of a packet being split while the count port takes no request (the descriptor
        // manager's free queue full) and holds a fanout-zero packet's INIT: the packet's SUBTRACT waits
        // as well and goes ahead of the INIT of the packet waiting behind it
        begin
            integer accepted, refused_first, refused_second, subtract_at, init_at;
            clear_log();
            refuse_every = 3;
            enqueue_seen = 0;
            commit_now(13'd94, 12'd3, 2'd0, accepted);
            commit_now(13'd95, 12'd4, 2'd1, accepted);
            repeat (4) @(posedge clock);
            @(negedge clock);
            count_stall = 1;
            commit_now(13'd96, 12'd77, 2'd2, accepted);
            repeat (150) @(posedge clock);
            @(negedge clock);
            count_stall = 0;
            repeat (300) @(posedge clock);
            refuse_every = 0;
            refused_first = 0;
            refused_second = 0;
            foreach (log_enqueue_descriptor[index])
                if ((index + 1) % 3 == 0) begin
                    if (log_enqueue_descriptor[index] == 13'd94) refused_first++;
                    if (log_enqueue_descriptor[index] == 13'd95) refused_second++;
                end
            subtract_at = -1;
            init_at = -1;
            foreach (log_count_descriptor[index]) begin
                if (log_count_descriptor[index] == 13'd94 && log_count_operation[index]) subtract_at = index;
                if (log_count_descriptor[index] == 13'd95 && !log_count_operation[index]) init_at = index;
            end
            check($sformatf("refusals of a packet ending while the count port is stopped: counts%s,%s,%s",
                            counts_of(13'd94), counts_of(13'd95), counts_of(13'd96)),
                  counts_of(13'd94) == $sformatf(" i32 s%0d", refused_first)
                  && counts_of(13'd95) == $sformatf(" i16 s%0d", refused_second)
                  && counts_of(13'd96) == " i0" && subtract_at >= 0 && subtract_at < init_at
                  && enqueues_of(13'd94) == expected_enqueues(32'hFFFF_FFFF, 2'd0)
                  && enqueues_of(13'd95) == expected_enqueues(32'h5555_AAAA, 2'd1));
            expect_pulses("refusals of a packet ending while the count port is stopped", '{}, '{}, '{});
        end

        // A pulse on every link, and none for a packet of fanout two, 16 or 32, an unprogrammed or
        // cleared group or an entry with a double-bit error
        begin
            integer accepted;
            integer destinations[$] = '{0, 5, 14, 31, 19, 8};
            logic [11:0] silent[$] = '{12'd30, 12'd3, 12'd4, 12'd77, 12'd2, 12'd6};
            string silent_names[$] = '{"fanout two", "fanout 32", "fanout 16", "unprogrammed group", "cleared group",
                                       "double-bit error"};
            write_group(12'd30, 32'h0000_0208);
            foreach (destinations[index])
                write_group(12'd40 + 12'(index), 32'd1 << destinations[index]);
            repeat (10) @(posedge clock);
            foreach (destinations[index]) begin
                clear_log();
                commit_now(13'd200 + 13'(index), 12'd40 + 12'(index), 2'(index % 4), accepted);
                repeat (40) @(posedge clock);
                expect_pulses($sformatf("fanout one to destination %0d", destinations[index]),
                              '{13'd200 + 13'(index)}, '{destinations[index]}, '{1'b0});
            end
            foreach (silent[index]) begin
                clear_log();
                commit_now(13'd210 + 13'(index), silent[index], 2'(index % 4), accepted);
                repeat (80) @(posedge clock);
                expect_pulses(silent_names[index], '{}, '{}, '{});
            end
            check("no pulse in reset", pulses_in_reset == 0);
            $display("fanout_one_link: a passing packet pulses its link %0d to %0d cycles after its commit",
                     pulse_latency_low, pulse_latency_high);
        end

        $display("group_splitter: %0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
