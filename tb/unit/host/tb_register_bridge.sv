// Register bridge: ordinary traffic, a reset of either side alone at every offset of an access, an access in
// the first cycle after each reset, and time-outs.
`timescale 1ns/1ps
`default_nettype none

module tb_register_bridge;

    localparam real MANAGEMENT_NS = 20.0;
    localparam real CORE_NS       = 11.111;
    localparam [31:0] NO_ANSWER   = 32'hDEADBEEF;
    // the core side takes its reset through two flip-flops, so its first cycle after a release is the third
    localparam int    FIRST_CORE_CYCLE = 3;

    reg management_clock = 1'b0;
    reg core_clock       = 1'b0;
    reg core_clock_run   = 1'b1;
    reg management_reset = 1'b1;
    reg core_reset       = 1'b1;

    always #(MANAGEMENT_NS / 2.0) management_clock = !management_clock;
    always #(CORE_NS / 2.0) if (core_clock_run) core_clock = !core_clock;

    reg         request_valid = 1'b0;
    reg         request_write = 1'b0;
    reg  [15:0] request_address = 16'd0;
    reg  [31:0] request_write_data = 32'd0;
    wire        response_valid, response_timeout, response_rejected;
    wire [31:0] response_read_data;
    wire        bus_valid, bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    reg         bus_done = 1'b0;
    reg  [31:0] bus_read_data = 32'd0;

    register_bridge #(.TIMEOUT_CYCLES(64)) bridge (
        .management_clock(management_clock), .management_reset(management_reset),
        .request_valid(request_valid), .request_write(request_write), .request_address(request_address),
        .request_write_data(request_write_data),
        .response_valid(response_valid), .response_read_data(response_read_data),
        .response_timeout(response_timeout), .response_rejected(response_rejected),
        .core_clock(core_clock), .core_reset(core_reset),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_done(bus_done), .bus_read_data(bus_read_data)
    );

    // core model: a write lands one cycle after bus_valid, the answer comes after `latency` cycles
    reg [31:0] model_registers [0:255];
    int        latency = 3;
    bit        stall = 1'b0;
    int        countdown = 0;
    bit        model_busy = 1'b0;
    reg        pending_write;
    reg [15:0] pending_address;
    reg [31:0] pending_data;
    int        executed [0:65535];
    int        executions = 0;
    int        cycles_since_reset = 0;
    int        first_access_cycle = -1;

    always @(posedge core_clock) begin
        if (core_reset) begin
            model_busy         <= 1'b0;
            bus_done           <= 1'b0;
            countdown          <= 0;
            cycles_since_reset <= 0;
        end else begin
            cycles_since_reset <= cycles_since_reset + 1;
            bus_done <= 1'b0;
            if (bus_valid) begin
                if (model_busy)
                    fail_now("bus_valid while the model is busy");
                model_busy      <= 1'b1;
                countdown       <= latency;
                pending_write   <= bus_write;
                pending_address <= bus_address;
                pending_data    <= bus_write_data;
                bus_read_data   <= model_registers[bus_address[7:0]];
                executed[bus_address] = executed[bus_address] + 1;
                executions = executions + 1;
                if (first_access_cycle < 0)
                    first_access_cycle = cycles_since_reset;
            end
            if (model_busy) begin
                if (countdown == latency && pending_write)
                    model_registers[pending_address[7:0]] <= pending_data;
                if (countdown > 1)
                    countdown <= countdown - 1;
                else if (!stall) begin
                    bus_done   <= 1'b1;
                    model_busy <= 1'b0;
                end
            end
        end
    end

    // bookkeeping
    int passed = 0;
    int failed = 0;
    int errors = 0;

    task automatic fail_now(input string text);
        $display("  error at %0t: %s", $time, text);
        errors = errors + 1;
    endtask

    task automatic finish_test(input string name);
        if (errors == 0) begin
            passed = passed + 1;
            $display("PASS %s", name);
        end else begin
            failed = failed + 1;
            $display("FAIL %s (%0d errors)", name, errors);
        end
        errors = 0;
    endtask

    // every answer belongs to exactly one request; a management reset drops the request in progress
    bit request_open = 1'b0;

    always @(posedge management_clock) begin
        if (management_reset) begin
            request_open <= 1'b0;
        end else begin
            if (response_valid) begin
                if (!request_open)
                    fail_now("an answer without a request");
                request_open <= 1'b0;
            end
            if (request_valid)
                request_open <= 1'b1;
        end
    end

    // one access from the management side; waits for the answer unless a reset of that side cuts it
    bit        answered;
    reg [31:0] answer;
    bit        answer_rejected, answer_timeout;

    // driven on the falling edge, so the request is taken on the next rising edge whatever the caller's timing
    task automatic issue(input bit write, input [15:0] address, input [31:0] data);
        @(negedge management_clock);
        request_valid      = 1'b1;
        request_write      = write;
        request_address    = address;
        request_write_data = data;
        @(negedge management_clock);
        request_valid = 1'b0;
    endtask

    task automatic wait_answer(input int limit);
        int cycles;
        answered = 1'b0;
        cycles = 0;
        while (!answered && cycles < limit) begin
            @(posedge management_clock);
            cycles = cycles + 1;
            if (response_valid) begin
                answered        = 1'b1;
                answer          = response_read_data;
                answer_rejected = response_rejected;
                answer_timeout  = response_timeout;
            end
        end
    endtask

    task automatic access(input bit write, input [15:0] address, input [31:0] data);
        issue(write, address, data);
        wait_answer(200);
        if (!answered)
            fail_now($sformatf("no answer for %s %04x", write ? "write" : "read", address));
    endtask

    // an access that must be executed exactly once with the right answer
    task automatic checked_access(input bit write, input [15:0] address, input [31:0] data);
        int count_before;
        reg [31:0] expected;
        count_before = executed[address];
        expected = model_registers[address[7:0]];
        access(write, address, data);
        repeat (8) @(posedge management_clock);
        if (answered && (answer_rejected || answer_timeout))
            fail_now($sformatf("access %04x rejected or timed out", address));
        if (executed[address] != count_before + 1)
            fail_now($sformatf("access %04x executed %0d times", address, executed[address] - count_before));
        if (answered && !write && answer !== expected)
            fail_now($sformatf("read %04x answered %08x, expected %08x", address, answer, expected));
        if (write && model_registers[address[7:0]] !== data)
            fail_now($sformatf("write %04x not applied", address));
    endtask

    // Unique addresses per access make every execution traceable. Addresses 0x100.. index the model
    // registers by their low byte, so each scenario uses a fresh block.
    int next_address = 16'h1000;

    function automatic [15:0] fresh_address();
        next_address = next_address + 1;
        return next_address[15:0];
    endfunction

    task automatic follow_up();
        reg [15:0] address;
        address = fresh_address();
        checked_access(1'b1, address, $urandom);
        checked_access(1'b0, address, 32'd0);
        address = fresh_address();
        checked_access(1'b0, address, 32'd0);
    endtask

    task automatic core_reset_pulse(input int cycles);
        core_reset <= 1'b1;
        repeat (cycles) @(posedge core_clock);
        #0.1 core_reset <= 1'b0;
    endtask

    task automatic quiet(input int cycles);
        repeat (cycles) @(posedge management_clock);
    endtask

    initial begin
        int offset;
        int total_before;
        reg [15:0] address;
        int first_cycle_hits;
        int rejected_cases;
        int executed_cases;

        for (int i = 0; i < 256; i++)
            model_registers[i] = $urandom;
        for (int i = 0; i < 65536; i++)
            executed[i] = 0;

        repeat (5) @(posedge management_clock);
        management_reset <= 1'b0;
        @(posedge core_clock);
        #0.1 core_reset <= 1'b0;
        quiet(5);

        // ordinary traffic at every answer latency
        for (int i = 0; i < 300; i++) begin
            latency = 1 + (i % 7);
            address = fresh_address();
            checked_access($urandom % 2, address, $urandom);
        end
        finish_test("ordinary traffic, latency 1..7");

        // a core reset alone at every offset of an access
        latency = 3;
        rejected_cases = 0;
        executed_cases = 0;
        for (offset = 0; offset < 240; offset = offset + 3) begin
            int count_before;
            bit write;
            write = offset % 2;
            address = fresh_address();
            count_before = executed[address];
            total_before = executions;
            fork
                access(write, address, 32'h5000_0000 + offset);
                begin
                    #(offset);
                    core_reset_pulse(6);
                end
            join
            quiet(10);
            if (!answered)
                fail_now("no answer across a core reset");
            else if (answer_rejected) begin
                rejected_cases++;
                if (answer !== NO_ANSWER)
                    fail_now("rejected access did not answer DEADBEEF");
            end else begin
                executed_cases++;
                if (executed[address] != count_before + 1)
                    fail_now("answered access not executed once");
            end
            if (executed[address] > count_before + 1)
                fail_now("access executed twice");
            if (executions - total_before > 1)
                fail_now($sformatf("core reset at %0d ns made an access nobody issued", offset));
            follow_up();
        end
        $display("  core reset mid-access: %0d answered normally, %0d rejected", executed_cases, rejected_cases);
        if (rejected_cases == 0 || executed_cases == 0)
            fail_now("the offsets did not cover both outcomes");
        finish_test("core reset alone at every offset of an access");

        // an access landing in the first core cycles after a core reset
        first_cycle_hits = 0;
        rejected_cases = 0;
        for (offset = 0; offset < 100; offset = offset + 1) begin
            int count_before;
            address = fresh_address();
            count_before = executed[address];
            first_access_cycle = -1;
            core_reset <= 1'b1;
            quiet(3);
            fork
                access(1'b0, address, 32'd0);
                begin
                    #(offset * 0.7);
                    @(posedge core_clock);
                    #0.1 core_reset <= 1'b0;
                end
            join
            quiet(10);
            if (!answered)
                fail_now("no answer around a core reset release");
            else if (answer_rejected) begin
                rejected_cases++;
                if (executed[address] != count_before)
                    fail_now("rejected access was executed");
            end else begin
                if (executed[address] != count_before + 1)
                    fail_now("answered access not executed once");
                if (answer !== model_registers[address[7:0]])
                    fail_now("wrong answer after a core reset");
                if (first_access_cycle == FIRST_CORE_CYCLE)
                    first_cycle_hits++;
            end
            follow_up();
        end
        $display("  access around the core reset release: %0d rejected, %0d taken in the first cycle",
                 rejected_cases, first_cycle_hits);
        if (first_cycle_hits == 0)
            fail_now("no access met the first core cycle after the reset");
        finish_test("access in the first core cycle after a core reset");

        // a management reset alone at every offset of an access, then an access in its first cycle after it
        for (offset = 0; offset < 240; offset = offset + 3) begin
            int count_cut, count_next_access;
            reg [15:0] cut_address, next_access;
            cut_address = fresh_address();
            next_access = fresh_address();
            count_cut = executed[cut_address];
            count_next_access = executed[next_access];
            total_before = executions;
            latency = 1 + (offset / 3) % 5;
            fork
                begin
                    issue(offset % 2, cut_address, 32'h6000_0000 + offset);
                end
                begin
                    #(offset + 1);
                    @(posedge management_clock);
                    management_reset <= 1'b1;
                    quiet(4);
                    management_reset <= 1'b0;
                end
            join
            // the next request is taken on the first rising edge with the reset low
            checked_access(1'b0, next_access, 32'd0);
            quiet(10);
            if (executed[cut_address] > count_cut + 1)
                fail_now("cut access executed twice");
            if (executions - total_before > 2)
                fail_now($sformatf("management reset at %0d ns made an access nobody issued", offset));
            follow_up();
        end
        latency = 3;
        finish_test("management reset alone at every offset, access in the first cycle after");

        // both resets together, as at power-up, with an access in flight
        address = fresh_address();
        fork
            issue(1'b1, address, 32'h7777_0000);
            begin
                #15;
                management_reset <= 1'b1;
                core_reset <= 1'b1;
                quiet(6);
                management_reset <= 1'b0;
                @(posedge core_clock);
                #0.1 core_reset <= 1'b0;
            end
        join
        quiet(20);
        if (executed[address] > 1)
            fail_now("access executed twice across both resets");
        follow_up();
        finish_test("both sides reset together");

        // a core that never answers: time-out, then a request that is never launched, then recovery
        begin
            reg [15:0] stuck, waiting_address;
            int start;
            stuck = fresh_address();
            waiting_address = fresh_address();
            stall = 1'b1;
            start = $time;
            access(1'b0, stuck, 32'd0);
            if (!answered || !answer_timeout || answer !== NO_ANSWER)
                fail_now("stalled access did not time out with DEADBEEF");
            if (($time - start) / MANAGEMENT_NS > 70)
                fail_now($sformatf("time-out took %0d cycles", int'(($time - start) / MANAGEMENT_NS)));
            access(1'b0, waiting_address, 32'd0);
            if (!answered || !answer_timeout)
                fail_now("second access behind the stalled one did not time out");
            stall = 1'b0;
            quiet(150);
            if (executed[stuck] != 1)
                fail_now("stalled access not executed exactly once");
            if (executed[waiting_address] != 0)
                fail_now("an access that timed out count_before launch was executed later");
            follow_up();
        end
        finish_test("time-out of a stalled core, later accesses intact");

        // the core clock stops
        begin
            reg [15:0] stopped;
            stopped = fresh_address();
            core_clock_run = 1'b0;
            access(1'b1, stopped, 32'h1234_5678);
            if (!answered || !answer_timeout)
                fail_now("access with the core clock stopped did not time out");
            quiet(100);
            core_clock_run = 1'b1;
            quiet(20);
            if (executed[stopped] > 1)
                fail_now("access executed twice after the clock returned");
            follow_up();
        end
        finish_test("time-out with the core clock stopped");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL global time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
