// Host port end to end: SPI target, management registers, bridge and core register block, with models of
// the group table, the SRAM injection handshake and the counters of the other domains.
`timescale 1ns/1ps
`default_nettype none

module tb_host;

    localparam [31:0] NO_ANSWER = 32'hDEADBEEF;

    // clocks
    reg  management_clock = 1'b0, core_clock = 1'b0, sram_clock = 1'b0;
    reg  fabric_right_clock = 1'b0, fabric_left_clock = 1'b0, ingress_clock = 1'b0, credit_clock = 1'b0;
    bit  core_run = 1'b1, ingress_run = 1'b1, credit_run = 1'b1;

    always #10.0   management_clock = !management_clock;
    always #5.5555 if (core_run) core_clock = !core_clock;
    always #3.3333 sram_clock = !sram_clock;
    always #4.0    fabric_right_clock = !fabric_right_clock;
    always #4.0001 fabric_left_clock = !fabric_left_clock;
    always begin
        if (ingress_run) #5.0 ingress_clock = !ingress_clock;
        else #1;
    end
    always begin
        if (credit_run) #5.0002 credit_clock = !credit_clock;
        else #1;
    end

    reg management_reset = 1'b1, core_reset = 1'b1, configuration_reset = 1'b1;

    // SPI pins of the target, and of the host across the board
    reg  spi_clock = 1'b0, spi_select_n = 1'b1, spi_mosi = 1'b0;
    wire spi_miso;
    reg  host_clock = 1'b0, host_select_n = 1'b1, host_mosi = 1'b0, host_miso = 1'b0;
    real to_target_delay = 0.0, to_host_delay = 0.0;

    always @(host_clock)    spi_clock    <= #(to_target_delay) host_clock;
    always @(host_select_n) spi_select_n <= #(to_target_delay) host_select_n;
    always @(host_mosi)     spi_mosi     <= #(to_target_delay) host_mosi;
    always @(spi_miso)      host_miso    <= #(to_host_delay) spi_miso;

    wire        register_request, register_write, register_done, late_read;
    wire [15:0] register_address;
    wire [31:0] register_write_data, register_read_data;

    spi_target spi (
        .clock(management_clock), .reset(management_reset),
        .spi_clock(spi_clock), .spi_select_n(spi_select_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .register_request(register_request), .register_write(register_write),
        .register_address(register_address), .register_write_data(register_write_data),
        .register_done(register_done), .register_read_data(register_read_data), .late_read(late_read)
    );

    // status, interrupts, injection and counters of other domains
    reg         ingress_aligned = 1'b0, credit_link_up = 1'b0, core_ready = 1'b0;
    reg  [3:0]  link_up = 4'd0;
    wire        core_interrupt_ecc, core_interrupt_quarantine, core_interrupt_frozen;
    wire [7:0]  control_reset;
    wire        ingress_reset_request, credit_reset_request, host_interrupt_n;
    wire        sram_inject_request, sram_inject_double;
    wire [6:0]  sram_inject_bit0, sram_inject_bit1;
    reg         sram_inject_acknowledge = 1'b0;
    reg  [31:0] sram_counts [0:5];
    reg  [31:0] link_counts [0:3];
    reg  [31:0] ingress_realigns = 32'd0, credit_realigns = 32'd0, credit_good = 32'd0, credit_bad = 32'd0;

    wire        bus_valid, bus_write, bus_done;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data, bus_read_data;

    host_registers registers (
        .clock(management_clock), .reset(management_reset),
        .register_request(register_request), .register_write(register_write),
        .register_address(register_address), .register_write_data(register_write_data),
        .register_done(register_done), .register_read_data(register_read_data), .late_read(late_read),
        .clock_core(core_clock), .reset_core(core_reset),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_done(bus_done), .bus_read_data(bus_read_data),
        .ingress_aligned(ingress_aligned), .credit_link_up(credit_link_up), .link_up(link_up),
        .core_ready(core_ready), .core_interrupt_ecc(core_interrupt_ecc),
        .core_interrupt_quarantine(core_interrupt_quarantine), .core_interrupt_frozen(core_interrupt_frozen),
        .control_reset(control_reset), .ingress_reset_request(ingress_reset_request),
        .credit_reset_request(credit_reset_request), .host_interrupt_n(host_interrupt_n),
        .sram_inject_request(sram_inject_request), .sram_inject_double(sram_inject_double),
        .sram_inject_bit0(sram_inject_bit0), .sram_inject_bit1(sram_inject_bit1),
        .sram_inject_acknowledge(sram_inject_acknowledge),
        .clock_sram(sram_clock),
        .sram_corrected(sram_counts[0]), .sram_uncorrectable(sram_counts[1]),
        .sram_words_written(sram_counts[2]), .sram_words_read(sram_counts[3]),
        .sram_turnarounds(sram_counts[4]), .sram_cycles_busy(sram_counts[5]),
        .clock_fabric_right(fabric_right_clock),
        .link0_cells_sent(link_counts[0]), .link1_cells_sent(link_counts[1]),
        .clock_fabric_left(fabric_left_clock),
        .link2_cells_sent(link_counts[2]), .link3_cells_sent(link_counts[3]),
        .clock_ingress(ingress_clock), .ingress_realigns(ingress_realigns),
        .clock_credit(credit_clock), .credit_realigns(credit_realigns), .credit_good(credit_good),
        .credit_bad(credit_bad)
    );

    // core register block with a group table model
    wire        table_write_valid, table_read_valid;
    wire [11:0] table_write_index, table_read_index;
    wire [31:0] table_write_bitmap;
    reg         table_read_done = 1'b0;
    reg  [31:0] table_read_bitmap = 32'd0;
    wire [11:0] weights;
    wire [14:0] queue_reserve, queue_limit;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [59:0] drop_threshold;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  inject_memory;
    wire        inject_arm, inject_double;
    wire [6:0]  inject_bit0, inject_bit1;
    reg         inject_done = 1'b0;
    reg  [13:0] quarantined = 14'd0;
    reg  [18:0] counter_events = 19'd0;
    reg  [5:0]  fault_events = 6'd0;
    reg  [7:0]  ecc_corrected = 8'd0;
    reg  [7:0]  ecc_uncorrectable = 8'd0;
    reg  [14:0] lost_pages = 15'd0;
    reg         pick_event = 1'b0;
    reg  [6:0]  pick_event_queue = 7'd0;
    wire        flush_valid;
    wire [6:0]  flush_queue;
    reg         flush_busy = 1'b0;

    core_registers core (
        .clock(core_clock), .reset(core_reset), .reset_configuration(configuration_reset),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_done(bus_done), .bus_read_data(bus_read_data),
        .table_write_valid(table_write_valid), .table_write_index(table_write_index),
        .table_write_bitmap(table_write_bitmap),
        .table_read_valid(table_read_valid), .table_read_index(table_read_index),
        .table_read_done(table_read_done), .table_read_bitmap(table_read_bitmap),
        .weights(weights), .queue_reserve(queue_reserve), .queue_limit(queue_limit),
        .drop_threshold(drop_threshold), .threshold_drop_event(4'd0),
        .inject_memory(inject_memory), .inject_arm(inject_arm), .inject_double(inject_double),
        .inject_bit0(inject_bit0), .inject_bit1(inject_bit1), .inject_done(inject_done),
        .flush_valid(flush_valid), .flush_queue(flush_queue), .flush_busy(flush_busy),
        .frozen_queues({32'h8000_0001, 96'd0}),
        .free_pages(15'd16000), .free_descriptors(14'd8000), .quarantined(quarantined), .pool_free(15'd12345),
        .counter_events(counter_events), .fault_events(fault_events), .ecc_corrected(ecc_corrected),
        .ecc_uncorrectable(ecc_uncorrectable), .lost_pages(lost_pages),
        .enqueue_event(1'b0), .enqueue_event_queue(7'd0), .refuse_event(1'b0), .refuse_event_queue(7'd0),
        .pick_event(pick_event), .pick_event_queue(pick_event_queue),
        .interrupt_quarantine(core_interrupt_quarantine), .interrupt_ecc(core_interrupt_ecc),
        .interrupt_frozen(core_interrupt_frozen)
    );

    // queue manager's side of the flush: busy for 2000 core cycles (22 us) from the cycle after the command
    int flush_commands = 0;
    int flush_remaining = 0;

    always @(posedge core_clock) begin
        if (flush_valid) begin
            flush_commands++;
            flush_remaining = 2000;
        end else if (flush_remaining != 0)
            flush_remaining--;
        flush_busy <= flush_remaining != 0;
    end

    reg [31:0] group_table [0:4095];
    reg [11:0] table_index;

    always @(posedge core_clock)
        if (table_write_valid)
            group_table[table_write_index] <= table_write_bitmap;

    initial forever begin
        @(posedge core_clock);
        if (table_read_valid) begin
            table_index = table_read_index;
            repeat (4) @(posedge core_clock);
            table_read_done <= 1'b1;
            table_read_bitmap <= group_table[table_index];
            @(posedge core_clock);
            table_read_done <= 1'b0;
        end
    end

    // SRAM injection model: applies the request to the next write once sram_writing is set, acknowledges,
    // and follows the request down
    int        sram_injections = 0;
    bit        sram_writing = 1'b0;
    reg        injected_double;
    reg  [6:0] injected_bit0, injected_bit1;

    initial forever begin
        @(posedge sram_clock);
        if (sram_inject_request && !sram_inject_acknowledge) begin
            while (!sram_writing) @(posedge sram_clock);
            repeat (40) @(posedge sram_clock);
            injected_double = sram_inject_double;
            injected_bit0 = sram_inject_bit0;
            injected_bit1 = sram_inject_bit1;
            sram_injections++;
            sram_inject_acknowledge <= 1'b1;
        end else if (!sram_inject_request && sram_inject_acknowledge) begin
            sram_inject_acknowledge <= 1'b0;
        end
    end

    // round trip from register_request to register_done, in management cycles
    int request_cycle = 0, management_cycles = 0;
    int bridge_minimum = 1000, bridge_maximum = 0, local_minimum = 1000, local_maximum = 0;
    bit request_to_core;

    always @(posedge management_clock) begin
        management_cycles++;
        if (register_request)
            request_cycle = management_cycles;
        if (registers.state == 2'd1)
            request_to_core = registers.to_core;
        if (register_done && core_run && !core_reset) begin
            if (request_to_core) begin
                if (management_cycles - request_cycle < bridge_minimum) bridge_minimum = management_cycles - request_cycle;
                if (management_cycles - request_cycle > bridge_maximum) bridge_maximum = management_cycles - request_cycle;
            end else begin
                if (management_cycles - request_cycle < local_minimum) local_minimum = management_cycles - request_cycle;
                if (management_cycles - request_cycle > local_maximum) local_maximum = management_cycles - request_cycle;
            end
        end
    end

    // bookkeeping
    int passed = 0, failed = 0, errors = 0;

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

    // SPI host, mode 0: MOSI changes on the falling edge, MISO is sampled on the rising edge. Every sample
    // is checked against the host's setup and hold time.
    real     spi_period = 100.0;
    real     host_setup = 10.0, host_hold = 10.0;
    realtime miso_changed = 0.0;

    always @(host_miso) miso_changed = $realtime;

    task automatic spi_shift(input int bits, input [63:0] value, output [63:0] received);
        realtime sampled;
        received = 64'd0;
        for (int i = bits - 1; i >= 0; i--) begin
            host_mosi = value[i];
            #(spi_period / 2.0);
            host_clock = 1'b1;
            sampled = $realtime;
            received = {received[62:0], host_miso};
            if (sampled - miso_changed < host_setup)
                fail_now($sformatf("MISO changed %.1f ns before the host sampled it, setup %.1f ns",
                                   sampled - miso_changed, host_setup));
            #(host_hold);
            if (miso_changed > sampled)
                fail_now($sformatf("MISO changed %.1f ns after the host sampled it, hold %.1f ns",
                                   miso_changed - sampled, host_hold));
            #(spi_period / 2.0 - host_hold);
            host_clock = 1'b0;
        end
    endtask

    task automatic spi_begin();
        host_select_n = 1'b0;
        #(100.0);
    endtask

    task automatic spi_end();
        #(100.0);
        host_select_n = 1'b1;
        host_mosi = 1'b0;
        #(200.0);
    endtask

    // MISO change after the SCK rising edge, both at the target's pins
    realtime target_rise = 0.0;
    real     launch_minimum = 1.0e9, launch_maximum = 0.0;

    always @(posedge spi_clock) target_rise = $realtime;

    always @(spi_miso)
        if (!spi_select_n) begin
            if ($realtime - target_rise < launch_minimum) launch_minimum = $realtime - target_rise;
            if ($realtime - target_rise > launch_maximum) launch_maximum = $realtime - target_rise;
        end

    task automatic spi_write(input [15:0] address, input [31:0] data);
        reg [63:0] ignored;
        spi_begin();
        spi_shift(56, {8'h00, 8'h02, address, data}, ignored);
        spi_end();
    endtask

    task automatic spi_read(input [15:0] address, output [31:0] data);
        reg [63:0] received;
        spi_begin();
        spi_shift(32, {32'd0, 8'h03, address, 8'h00}, received);
        if (received[31:0] !== 32'd0)
            fail_now($sformatf("MISO not low before the data of a read of %04x", address));
        spi_shift(32, 64'd0, received);
        data = received[31:0];
        spi_end();
    endtask

    task automatic expect_read(input [15:0] address, input [31:0] expected);
        reg [31:0] value;
        spi_read(address, value);
        if (value !== expected)
            fail_now($sformatf("read %04x = %08x, expected %08x", address, value, expected));
    endtask

    task automatic expect_masked(input [15:0] address, input [31:0] expected, input [31:0] mask);
        reg [31:0] value;
        spi_read(address, value);
        if ((value & mask) !== (expected & mask))
            fail_now($sformatf("read %04x = %08x, expected %08x under %08x", address, value, expected, mask));
    endtask

    task automatic read_value(input [15:0] address, output [31:0] value);
        spi_read(address, value);
    endtask

    // counters of other domains run by one per cycle while `counting` is set
    bit counting = 1'b0;

    always @(posedge sram_clock)
        if (counting)
            for (int i = 0; i < 6; i++)
                if (($urandom % (i + 2)) == 0)
                    sram_counts[i] <= sram_counts[i] + 32'd1;

    always @(posedge fabric_right_clock)
        if (counting) begin
            link_counts[0] <= link_counts[0] + 32'd1;
            if ($urandom % 3 == 0) link_counts[1] <= link_counts[1] + 32'd1;
        end

    always @(posedge fabric_left_clock)
        if (counting) begin
            if ($urandom % 2 == 0) link_counts[2] <= link_counts[2] + 32'd1;
            if ($urandom % 5 == 0) link_counts[3] <= link_counts[3] + 32'd1;
        end

    always @(posedge ingress_clock)
        if (counting && $urandom % 7 == 0)
            ingress_realigns <= ingress_realigns + 32'd1;

    always @(posedge credit_clock)
        if (counting) begin
            if ($urandom % 2 == 0) credit_good <= credit_good + 32'd1;
            if ($urandom % 9 == 0) credit_bad <= credit_bad + 32'd1;
            if ($urandom % 13 == 0) credit_realigns <= credit_realigns + 32'd1;
        end

    task automatic pulse_core(input int bit_index);
        @(negedge core_clock);
        counter_events[bit_index] = 1'b1;
        @(negedge core_clock);
        counter_events[bit_index] = 1'b0;
    endtask

    initial begin
        reg [31:0] value, before_value;
        int        late_before, timeouts_before, rejects_before;

        for (int i = 0; i < 6; i++) sram_counts[i] = 32'd0;
        for (int i = 0; i < 4; i++) link_counts[i] = 32'd0;
        for (int i = 0; i < 4096; i++) group_table[i] = 32'd0;

        #200;
        @(posedge management_clock);
        management_reset <= 1'b0;
        @(posedge core_clock);
        configuration_reset <= 1'b0;
        core_reset <= 1'b0;
        #3000;

        // identity
        expect_read(16'h0000, 32'h4D435245);
        expect_read(16'h0001, 32'h00010000);
        finish_test("ID and VERSION");

        // STATUS from levels of other domains
        expect_read(16'h0002, 32'h0000_0180);
        ingress_aligned = 1'b1; link_up = 4'b1010; core_ready = 1'b1;
        #200;
        expect_read(16'h0002, 32'h0000_01E9);
        credit_link_up = 1'b1; link_up = 4'b0101; ingress_aligned = 1'b0;
        #200;
        expect_read(16'h0002, 32'h0000_01D6);
        finish_test("STATUS bits 0..8");

        // CONTROL drives the domain resets
        spi_write(16'h0003, 32'hFFFF_FFA5);
        expect_read(16'h0003, 32'h0000_00A5);
        if (control_reset !== 8'hA5)
            fail_now("CONTROL outputs do not follow the register");
        spi_write(16'h0003, 32'h0000_0000);
        if (control_reset !== 8'h00)
            fail_now("CONTROL outputs not released");
        finish_test("CONTROL read, write and outputs");

        // read-only and unmapped registers
        spi_write(16'h0000, 32'h1234_5678);
        expect_read(16'h0000, 32'h4D435245);
        expect_read(16'h0006, NO_ANSWER);
        expect_read(16'h0009, NO_ANSWER);
        expect_read(16'h00FF, NO_ANSWER);
        expect_read(16'h0206, NO_ANSWER);
        expect_read(16'h0304, NO_ANSWER);
        expect_read(16'h0403, NO_ANSWER);
        expect_read(16'h0600, NO_ANSWER);
        expect_read(16'hFFFF, NO_ANSWER);
        spi_write(16'h0108, 32'h0);
        expect_read(16'h0108, 32'd16000);
        expect_read(16'h0109, 32'd8000);
        expect_read(16'h010B, 32'd12345);
        finish_test("read-only and unmapped addresses");

        // core configuration and the group table through the bridge
        expect_read(16'h0104, 32'h124);
        expect_read(16'h0105, 32'd32);
        expect_read(16'h0106, 32'd4096);
        spi_write(16'h0104, 32'h0000_0813);
        spi_write(16'h0105, 32'd17);
        spi_write(16'h0106, 32'd999);
        expect_read(16'h0104, 32'h0000_0813);
        expect_read(16'h0105, 32'd17);
        expect_read(16'h0106, 32'd999);
        if (weights !== 12'h813 || queue_reserve !== 15'd17 || queue_limit !== 15'd999)
            fail_now("core configuration outputs do not follow the registers");
        for (int i = 0; i < 4; i++) begin
            reg [11:0] index;
            reg [31:0] bitmap;
            index = $urandom;
            bitmap = $urandom;
            spi_write(16'h0100, index);
            spi_write(16'h0101, bitmap);
            spi_write(16'h0102, 32'd1);
            if (group_table[index] !== bitmap)
                fail_now($sformatf("group %03x not written", index));
            spi_write(16'h0101, 32'd0);
            spi_write(16'h0102, 32'd2);
            expect_read(16'h0101, bitmap);
            expect_read(16'h0100, index);
        end
        finish_test("core configuration and group write and read-back through the bridge");

        // core counters and per-queue statistics
        for (int i = 0; i < 19; i++)
            repeat (i + 1) pulse_core(i);
        @(negedge core_clock);
        lost_pages = 15'd1234;
        for (int i = 0; i < 5; i++) begin
            @(negedge core_clock);
            pick_event = 1'b1; pick_event_queue = 7'd77;
        end
        @(negedge core_clock);
        pick_event = 1'b0;
        #200;
        for (int i = 0; i < 19; i++)
            if (i >= 12 && i <= 15)
                expect_read(16'h0110 + i, 32'd0);
            else
                expect_read(16'h0110 + i, i + 1);
        for (int i = 0; i < 6; i++)
            repeat (i + 2) begin
                @(negedge core_clock);
                fault_events[i] = 1'b1;
                @(negedge core_clock);
                fault_events[i] = 1'b0;
            end
        @(negedge core_clock);
        ecc_corrected = 8'hFF;
        ecc_uncorrectable = 8'h81;
        @(negedge core_clock);
        ecc_corrected = 8'd0;
        ecc_uncorrectable = 8'd0;
        #200;
        for (int i = 0; i < 6; i++)
            expect_read(16'h0124 + i, i + 2);
        expect_read(16'h011C, 32'd8);
        expect_read(16'h011D, 32'd2);
        expect_read(16'h010C, 32'd0);
        expect_read(16'h010F, 32'h8000_0001);
        expect_read(16'h0123, 32'd1234);
        expect_read(16'h0400 + 4 * 77 + 2, 32'd5);
        expect_read(16'h0400 + 4 * 77 + 0, 32'd0);
        finish_test("core event counters and per-queue statistics through SPI");

        // counters of the other domains
        counting = 1'b1;
        #20000;
        counting = 1'b0;
        #200;
        for (int i = 0; i < 6; i++)
            expect_read(16'h0200 + i, sram_counts[i]);
        for (int i = 0; i < 4; i++)
            expect_read(16'h0300 + i, link_counts[i]);
        expect_read(16'h0308, ingress_realigns);
        expect_read(16'h0309, credit_realigns);
        expect_read(16'h011E, credit_good);
        expect_read(16'h011F, credit_bad);
        if (credit_good == 0 || sram_counts[5] == 0 || link_counts[3] == 0)
            fail_now("source counters did not move");
        finish_test("counters of the SRAM, fabric, ingress and credit domains");

        // interrupts: enable, set, clear (the counting above has already set bits 4 and 5)
        expect_masked(16'h0004, 32'h30, 32'h30);
        spi_write(16'h0004, 32'h3F);
        spi_write(16'h0005, 32'h3F);
        expect_read(16'h0005, 32'h3F);
        expect_read(16'h0004, 32'h00);
        if (!host_interrupt_n)
            fail_now("interrupt asserted with nothing pending");
        @(negedge core_clock);
        ecc_uncorrectable = 1'b1;
        @(negedge core_clock);
        ecc_uncorrectable = 1'b0;
        #300;
        expect_read(16'h0004, 32'h01);
        if (host_interrupt_n)
            fail_now("interrupt pin not asserted for the on-chip ECC event");
        spi_write(16'h0004, 32'h01);
        expect_read(16'h0004, 32'h00);
        if (!host_interrupt_n)
            fail_now("interrupt pin not released after the write-one-to-clear");
        quarantined = 14'd1;
        #300;
        sram_counts[1] = sram_counts[1] + 1;
        #300;
        expect_read(16'h0004, 32'h18);
        spi_write(16'h0005, 32'h00);
        #100;
        if (!host_interrupt_n)
            fail_now("interrupt pin asserted with every source disabled");
        spi_write(16'h0004, 32'h08);
        expect_read(16'h0004, 32'h10);
        spi_write(16'h0004, 32'h1F);
        expect_read(16'h0004, 32'h00);
        @(negedge core_clock);
        fault_events = 6'h3E;
        @(negedge core_clock);
        fault_events = 6'd0;
        #300;
        expect_read(16'h0004, 32'h00);
        @(negedge core_clock);
        fault_events = 6'h01;
        @(negedge core_clock);
        fault_events = 6'd0;
        #300;
        expect_read(16'h0004, 32'h20);
        if (!host_interrupt_n)
            fail_now("interrupt pin asserted for bit 5 while it is disabled");
        spi_write(16'h0005, 32'h20);
        #100;
        if (host_interrupt_n)
            fail_now("interrupt pin not asserted for a frozen queue");
        spi_write(16'h0004, 32'h1F);
        expect_read(16'h0004, 32'h20);
        spi_write(16'h0004, 32'h20);
        expect_read(16'h0004, 32'h00);
        if (!host_interrupt_n)
            fail_now("interrupt pin not released after clearing bit 5");
        spi_write(16'h0005, 32'hFFFF_FFFF);
        expect_read(16'h0005, 32'h3F);
        spi_write(16'h0005, 32'h00);
        finish_test("interrupt status, enable, write-one-to-clear and pin, bits 0 to 5");

        // ingress and credit clock loss
        spi_write(16'h0005, 32'h06);
        ingress_run = 1'b0;
        #1200;
        if (!ingress_reset_request)
            fail_now("ingress domain not held in reset 1.2 us after its clock stopped");
        expect_masked(16'h0002, 32'h0000_0100, 32'h0000_0180);
        expect_read(16'h0004, 32'h02);
        if (host_interrupt_n)
            fail_now("interrupt pin not asserted for ingress loss");
        ingress_run = 1'b1;
        #9500;
        if (!ingress_reset_request)
            fail_now("ingress reset released before 10 us");
        #800;
        if (ingress_reset_request)
            fail_now("ingress reset still held 10.3 us after the clock returned");
        expect_masked(16'h0002, 32'h0000_0180, 32'h0000_0180);
        credit_run = 1'b0;
        #1200;
        if (!credit_reset_request || ingress_reset_request)
            fail_now("credit loss not seen alone");
        expect_masked(16'h0002, 32'h0000_0080, 32'h0000_0180);
        expect_read(16'h0004, 32'h06);
        credit_run = 1'b1;
        #10500;
        if (credit_reset_request)
            fail_now("credit reset still held after 10.5 us");
        spi_write(16'h0004, 32'h06);
        expect_read(16'h0004, 32'h00);
        spi_write(16'h0005, 32'h00);
        finish_test("ingress and credit clock loss: STATUS, INTERRUPT_STATUS and reset requests");

        // ECC injection into the SRAM by handshake, and into a core memory through the bridge
        spi_write(16'h0008, 32'h8000_0000 | (7'd70 << 12) | (7'd3 << 5) | (1 << 4) | 4'd0);
        expect_read(16'h0008, 32'h8000_0000 | (7'd70 << 12) | (7'd3 << 5) | (1 << 4) | 4'd0);
        if (!sram_inject_request || sram_inject_bit0 !== 7'd3 || sram_inject_bit1 !== 7'd70 || !sram_inject_double)
            fail_now("SRAM injection request not raised with its fields");
        sram_writing = 1'b1;
        #2000;
        if (sram_injections != 1 || !injected_double || injected_bit0 !== 7'd3 || injected_bit1 !== 7'd70)
            fail_now("SRAM injection not delivered with its fields");
        expect_read(16'h0008, (7'd70 << 12) | (7'd3 << 5) | (1 << 4) | 4'd0);
        if (sram_inject_request || sram_inject_acknowledge)
            fail_now("SRAM injection handshake not back to idle");
        spi_write(16'h0008, 32'h8000_0000 | (7'd20 << 5) | 4'd4);
        if (!inject_arm || inject_memory !== 4'd4 || inject_bit0 !== 7'd20)
            fail_now("core injection not armed");
        expect_read(16'h0008, 32'h8000_0000 | (7'd20 << 5) | 4'd4);
        @(negedge core_clock);
        inject_done = 1'b1;
        @(negedge core_clock);
        inject_done = 1'b0;
        expect_read(16'h0008, (7'd20 << 5) | 4'd4);
        if (sram_injections != 1)
            fail_now("a core injection reached the SRAM");
        for (int memory = 6; memory <= 10; memory++) begin
            spi_write(16'h0008, 32'h8000_0000 | (7'd11 << 12) | (7'd7 << 5) | (1 << 4) | memory);
            if (inject_arm !== (memory <= 9) || inject_memory !== memory || inject_bit1 !== 7'd11)
                fail_now($sformatf("memory %0d: core copy armed %0d", memory, inject_arm));
            // memory 10 selects nothing, so the management copy answers with its arm bit still set
            expect_read(16'h0008, 32'h8000_0000 | (7'd11 << 12) | (7'd7 << 5) | (1 << 4) | memory);
            if (memory <= 9) begin
                @(negedge core_clock);
                inject_done = 1'b1;
                @(negedge core_clock);
                inject_done = 1'b0;
                expect_read(16'h0008, (7'd11 << 12) | (7'd7 << 5) | (1 << 4) | memory);
            end
        end
        spi_write(16'h0008, 32'd0);
        if (sram_injections != 1 || sram_inject_request)
            fail_now("a core injection reached the SRAM");
        finish_test("ECC_INJECT to the SRAM and to core memories 4 and 6 to 9");

        // QUEUE_FLUSH through the bridge
        expect_read(16'h0107, 32'd0);
        spi_write(16'h0107, 32'h8000_0042);
        spi_write(16'h0107, 32'h8000_0013);
        if (flush_commands != 1 || flush_queue !== 7'h42)
            fail_now($sformatf("%0d flush commands, last for queue %0d", flush_commands, flush_queue));
        expect_read(16'h0107, 32'h8000_0042);
        wait (!flush_busy);
        expect_read(16'h0107, 32'h42);
        spi_write(16'h0107, 32'h8000_0013);
        expect_read(16'h0107, 32'h8000_0013);
        wait (!flush_busy);
        if (flush_commands != 2)
            fail_now("second flush not taken after the first ended");
        finish_test("QUEUE_FLUSH through the bridge");

        // SPI at 1 MHz and at 10 MHz with the SCK phase moved across the management clock
        spi_period = 1000.0;
        expect_read(16'h0104, 32'h0000_0813);
        spi_write(16'h0105, 32'd23);
        expect_read(16'h0105, 32'd23);
        spi_period = 100.0;
        for (int phase = 0; phase < 20; phase++) begin
            #(phase * 1.3);
            expect_read(16'h0000, 32'h4D435245);
            expect_read(16'h0105, 32'd23);
        end
        finish_test("SPI at 1 MHz and at 10 MHz across clock phases");

        // Reads at the SCK limit through the board, once with the longest delays of the budget (setup at the
        // host) and once with the shortest (hold), with the SCK phase stepped by 0.5 ns across the management
        // clock. Plusargs override the limit, the delays, setup and hold.
        begin
            real limit, longest_to_target, longest_to_host;
            if (!$value$plusargs("spi_limit_ns=%f", limit)) limit = 100.0;
            if (!$value$plusargs("spi_to_target_ns=%f", longest_to_target)) longest_to_target = 5.0;
            if (!$value$plusargs("spi_to_host_ns=%f", longest_to_host)) longest_to_host = 10.0;
            if (!$value$plusargs("spi_setup_ns=%f", host_setup)) host_setup = 10.0;
            if (!$value$plusargs("spi_hold_ns=%f", host_hold)) host_hold = 10.0;
            spi_write(16'h0105, 32'h0000_2AA5);
            spi_period = limit;
            launch_minimum = 1.0e9;
            launch_maximum = 0.0;
            for (int corner = 0; corner < 2; corner++) begin
                to_target_delay = corner == 0 ? longest_to_target : 0.5;
                to_host_delay = corner == 0 ? longest_to_host : 2.0;
                for (int phase = 0; phase < 40; phase++) begin
                    @(posedge management_clock);
                    #(phase * 0.5);
                    expect_read(16'h0000, 32'h4D435245);
                    @(posedge management_clock);
                    #(phase * 0.5);
                    expect_read(16'h0105, 32'h0000_2AA5);
                end
            end
            to_target_delay = 0.0;
            to_host_delay = 0.0;
            spi_period = 100.0;
            spi_write(16'h0105, 32'd23);
            $display("  SCK period %.1f ns, MISO changed %.1f to %.1f ns after SCK rose at the target", limit,
                     launch_minimum, launch_maximum);
            finish_test("SPI reads at the SCK limit with board delays, host setup and hold on every bit");
        end

        // a write cut short by chip select writes nothing
        begin
            reg [63:0] ignored;
            spi_begin();
            spi_shift(50, {14'd0, 8'h02, 16'h0105, 32'd77} >> 6, ignored);
            spi_end();
        end
        expect_read(16'h0105, 32'd23);
        finish_test("write cut short by chip select");

        // Round trip of register reads at 10 MHz. The target asks 2 cycles after it sees the last address bit
        // and needs the answer by the cycle it sees the last turnaround bit, at least 39 cycles later.
        $display("  register_request to register_done: local %0d..%0d, core %0d..%0d management cycles",
                 local_minimum, local_maximum, bridge_minimum, bridge_maximum);
        if (bridge_maximum > 37 || local_maximum > 37)
            fail_now("a register round trip does not fit in the turnaround");
        finish_test("SPI read round trip inside the turnaround");

        // core clock stopped: late read, DEADBEEF, counted
        read_value(16'h000A, before_value);
        late_before = before_value;
        read_value(16'h000B, before_value);
        timeouts_before = before_value;
        core_run = 1'b0;
        expect_read(16'h0104, NO_ANSWER);
        #2000;
        expect_read(16'h000A, late_before + 1);
        expect_read(16'h000B, timeouts_before + 1);
        core_run = 1'b1;
        #500;
        expect_read(16'h0104, 32'h0000_0813);
        finish_test("late read with the core clock stopped");

        // core held in reset: DEADBEEF at once, counted, configuration kept
        read_value(16'h000C, before_value);
        rejects_before = before_value;
        @(posedge core_clock);
        core_reset <= 1'b1;
        expect_read(16'h0104, NO_ANSWER);
        spi_write(16'h0104, 32'h0000_0111);
        expect_read(16'h000C, rejects_before + 2);
        expect_read(16'h000A, late_before + 1);
        @(posedge core_clock);
        core_reset <= 1'b0;
        expect_read(16'h0104, 32'h0000_0813);
        finish_test("access while the core is in reset");

        // management reset in the middle of a write transaction and of a bridge access
        begin
            reg [63:0] ignored;
            spi_begin();
            fork
                spi_shift(56, {8'h00, 8'h02, 16'h0105, 32'd55}, ignored);
                begin
                    #3000;
                    @(posedge management_clock);
                    management_reset <= 1'b1;
                    repeat (3) @(posedge management_clock);
                    management_reset <= 1'b0;
                end
            join
            spi_end();
        end
        expect_read(16'h0105, 32'd23);
        begin
            reg [63:0] ignored;
            spi_begin();
            spi_shift(56, {8'h00, 8'h02, 16'h0105, 32'd56}, ignored);
            #80;
            management_reset <= 1'b1;
            #60;
            management_reset <= 1'b0;
            spi_end();
        end
        // the write was handed to the bridge just before the reset, so it lands once or not at all
        read_value(16'h0105, value);
        if (value !== 32'd23 && value !== 32'd56)
            fail_now($sformatf("write cut by a management reset left %0d", value));
        spi_write(16'h0105, 32'd57);
        expect_read(16'h0105, 32'd57);
        expect_read(16'h0003, 32'd0);
        finish_test("management reset in the middle of a transaction and of a bridge access");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #3ms;
        $display("FAIL global time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
