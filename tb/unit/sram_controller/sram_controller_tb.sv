// Unit testbench of sram_controller with a port-level SRAM and cell buffer model
`timescale 1ns/1ps
`default_nettype none

`ifndef READ_LATENCY
`define READ_LATENCY 4
`endif

module sram_controller_tb;

    localparam READ_LATENCY = `READ_LATENCY;
    localparam WRITE_BATCH  = 8;
    localparam READ_BATCH   = 16;
    localparam SCHEDULE     = 32;

    // clock and reset
    logic clock = 1'b0;
    logic reset = 1'b1;
    always #3.333 clock = !clock;

    // DUT ports
    logic        write_request_valid;
    logic        write_request_ready;
    logic [83:0] write_request_data;
    logic        write_request_writer_reset = 1'b0;
    logic        read_request_valid;
    logic        read_request_ready;
    logic [67:0] read_request_data;
    logic        read_request_writer_reset = 1'b0;
    logic        expedite_request_valid;
    logic        expedite_request_ready;
    logic [67:0] expedite_request_data;
    logic        expedite_request_writer_reset = 1'b0;
    logic        completion_valid;
    logic        completion_ready = 1'b1;
    logic [15:0] completion_data;
    logic        completion_reader_reset = 1'b0;
    logic        flush_request = 1'b0;
    logic        flush_acknowledge;
    logic [1:0]  epoch;
    logic        flush_toggle;
    logic        core_reset_request;
    logic        inject_arm = 1'b0;
    logic        inject_double = 1'b0;
    logic [6:0]  inject_bit0 = 7'd0;
    logic [6:0]  inject_bit1 = 7'd0;
    logic        inject_applied;
    logic [19:0] sram_address;
    logic        sram_chip_enable_n;
    logic        sram_write_n;
    logic        sram_advance_n;
    logic        sram_clock_enable_n;
    logic [7:0]  sram_byte_write_n;
    logic        sram_output_enable_n;
    logic [71:0] sram_write_data;
    logic        sram_data_enable;
    logic [7:0]  sram_drive_lane_n;
    logic [71:0] sram_read_data = 72'd0;
    logic [3:0]  buffer_payload_write;
    logic [6:0]  buffer_payload_address;
    logic [63:0] buffer_payload_data;
    logic [3:0]  buffer_header_write;
    logic [3:0]  buffer_header_slot;
    logic [63:0] buffer_header_data;
    logic [2:0]  buffer_header_words;
    logic [15:0] buffer_ordinary_committed;
    logic [15:0] buffer_ordinary_released;
    logic [11:0] buffer_expedite_committed;
    logic [11:0] buffer_expedite_released;
    logic [15:0] writes_done;
    logic [31:0] count_corrected;
    logic [31:0] count_uncorrectable;
    logic [31:0] count_words_written;
    logic [31:0] count_words_read;
    logic [31:0] count_turnarounds;
    logic [31:0] count_cycles_busy;

    sram_controller #(
        .READ_LATENCY (READ_LATENCY),
        .READ_BATCH   (READ_BATCH),
        .WRITE_BATCH  (WRITE_BATCH)
    ) dut (.*);

    // bookkeeping
    integer errors      = 0;
    integer passed      = 0;
    integer failed      = 0;
    integer test_errors = 0;
    integer cycle       = 0;

    always @(posedge clock) cycle <= cycle + 1;

    task automatic error(input string text);
        begin
            errors = errors + 1;
            if (errors < 40)
                $display("ERROR at cycle %0d: %s", cycle, text);
        end
    endtask

    string current_test = "setup";

    task automatic test_begin(input string name);
        begin
            current_test = name;
            test_errors = errors;
            $display("--- %s", name);
        end
    endtask

    task automatic test_end(input string name);
        begin
            if (errors == test_errors) begin
                passed = passed + 1;
                $display("PASS %s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %s (%0d errors)", name, errors - test_errors);
            end
        end
    endtask

    // CRC-16, polynomial 0x1021, initial 0xFFFF, bit-serial
    function automatic [15:0] crc_step(input [15:0] crc, input [7:0] data);
        integer i;
        reg [15:0] c;
        begin
            c = crc;
            for (i = 7; i >= 0; i = i - 1) begin
                if (c[15] ^ data[i])
                    c = (c << 1) ^ 16'h1021;
                else
                    c = c << 1;
            end
            crc_step = c;
        end
    endfunction

    // request sources, stand-ins for the async FIFO read sides
    logic [83:0] write_fifo [$];
    logic [67:0] read_fifo [$];
    logic [67:0] expedite_fifo [$];

    // FIFO outputs change only through nonblocking updates, so the DUT samples them cleanly
    task automatic refresh_sources;
        begin
            write_request_valid    <= write_fifo.size() > 0 && !write_request_writer_reset;
            write_request_data     <= write_fifo.size() > 0 ? write_fifo[0] : 84'd0;
            read_request_valid     <= read_fifo.size() > 0 && !read_request_writer_reset;
            read_request_data      <= read_fifo.size() > 0 ? read_fifo[0] : 68'd0;
            expedite_request_valid <= expedite_fifo.size() > 0 && !expedite_request_writer_reset;
            expedite_request_data  <= expedite_fifo.size() > 0 ? expedite_fifo[0] : 68'd0;
        end
    endtask

    always @(posedge clock) begin
        if (write_request_valid && write_request_ready)
            void'(write_fifo.pop_front());
        if (read_request_valid && read_request_ready)
            void'(read_fifo.pop_front());
        if (expedite_request_valid && expedite_request_ready)
            void'(expedite_fifo.pop_front());
        refresh_sources();
    end

    always @(write_request_writer_reset or read_request_writer_reset or expedite_request_writer_reset)
        refresh_sources();

    // SRAM model at the controller ports: write data two cycles after the address, read
    // data READ_LATENCY cycles after it, every word 72 bits
    logic [71:0] memory [0:65535];
    logic [63:0] shadow [0:65535];
    integer      error_bits [0:65535];
    logic [19:0] read_due_address [0:SCHEDULE-1];
    logic        read_due [0:SCHEDULE-1];
    logic [19:0] write_due_address [0:SCHEDULE-1];
    logic        write_due [0:SCHEDULE-1];
    logic [1:0]  bus_kind [0:SCHEDULE-1];
    integer      edge_number = 0;
    integer      model_reads = 0;
    integer      model_writes = 0;
    integer      model_turnarounds = 0;
    integer      model_idle_after_read = 0;
    integer      last_command_cycle = 0;
    logic        previous_read = 1'b0;
    logic        gap_after_read = 1'b0;
    integer      read_command_log [$];
    logic [19:0] read_address_log [$];

    initial begin
        for (int i = 0; i < SCHEDULE; i++) begin
            read_due[i]  = 1'b0;
            write_due[i] = 1'b0;
            bus_kind[i]  = 2'd0;
        end
        for (int i = 0; i < 65536; i++) begin
            memory[i]     = 72'd0;
            shadow[i]     = 64'd0;
            error_bits[i] = 0;
        end
    end

    always @(posedge clock) begin : sram_model
        integer now;
        integer command_cycle;
        edge_number = edge_number + 1;
        now = edge_number % SCHEDULE;
        command_cycle = edge_number - 1;

        // due events of this edge
        if (read_due[now]) begin
            sram_read_data <= memory[read_due_address[now][15:0]];
            read_due[now] = 1'b0;
        end else
            sram_read_data <= {72{1'bx}};
        if (write_due[now]) begin
            if (!sram_data_enable)
                error("write data not driven two cycles after its address");
            memory[write_due_address[now][15:0]] = sram_write_data;
            write_due[now] = 1'b0;
        end else if (sram_data_enable && !reset)
            error("data driven without a write");
        if (!reset && sram_drive_lane_n !== {8{!sram_data_enable}})
            error("a byte lane's drive enable disagrees with the data enable");

        // commands
        if (!reset && !sram_chip_enable_n) begin
            last_command_cycle = command_cycle;
            if (sram_address[19:16] != 4'd0)
                error("address outside the model");
            if (sram_write_n) begin
                read_due[(command_cycle + READ_LATENCY) % SCHEDULE] = 1'b1;
                read_due_address[(command_cycle + READ_LATENCY) % SCHEDULE] = sram_address;
                bus_kind[(command_cycle + 2) % SCHEDULE] = 2'd1;
                model_reads = model_reads + 1;
                read_command_log.push_back(command_cycle);
                read_address_log.push_back(sram_address);
            end else begin
                write_due[(command_cycle + 3) % SCHEDULE] = 1'b1;
                write_due_address[(command_cycle + 3) % SCHEDULE] = sram_address;
                bus_kind[(command_cycle + 2) % SCHEDULE] = 2'd2;
                model_writes = model_writes + 1;
                if (previous_read)
                    error("write address right after a read, no turnaround cycle");
                if (gap_after_read)
                    model_turnarounds = model_turnarounds + 1;
            end
        end
        if (!reset && sram_chip_enable_n && previous_read)
            model_idle_after_read = model_idle_after_read + 1;
        gap_after_read = (!reset && sram_chip_enable_n && previous_read) ||
                         (gap_after_read && sram_chip_enable_n);
        previous_read  = !reset && !sram_chip_enable_n && sram_write_n;

        // the data bus of the command cycle two back: FPGA drive right after SRAM drive is a clash
        if (bus_kind[(command_cycle) % SCHEDULE] == 2'd2 &&
            bus_kind[(command_cycle + SCHEDULE - 1) % SCHEDULE] == 2'd1)
            error("bus clash: FPGA drives right after SRAM read data");
        bus_kind[(command_cycle + SCHEDULE - 1) % SCHEDULE] = 2'd0;

        if (sram_advance_n || sram_clock_enable_n || sram_byte_write_n != 8'h00 || sram_output_enable_n)
            error("constant SRAM controls changed");
    end

    // a reset loses the writes whose data had not been driven yet
    always @(posedge clock) begin
        if (reset)
            for (int i = 0; i < SCHEDULE; i++)
                write_due[i] = 1'b0;
    end

    // requests
    logic [1:0]  tb_epoch = 2'd0;
    logic [67:0] request_by_sequence [0:4095];
    logic        request_pending [0:4095];
    logic        request_droppable [0:4095];
    logic [11:0] ordinary_order [$];
    logic [11:0] expedite_order [$];
    integer      writes_issued = 0;
    integer      pending_total = 0;
    logic [11:0] next_sequence = 12'd0;

    initial
        for (int i = 0; i < 4096; i++) begin
            request_pending[i]   = 1'b0;
            request_droppable[i] = 1'b0;
        end

    task automatic write_word(input [19:0] address, input [63:0] data);
        begin
            write_fifo.push_back({address, data});
            refresh_sources();
            shadow[address[15:0]]     = data;
            error_bits[address[15:0]] = 0;
            writes_issued = writes_issued + 1;
        end
    endtask

    function automatic [67:0] make_request(input expedite, input [1:0] link, input [6:0] queue,
                                           input [11:0] sequence_number, input [19:0] address,
                                           input [2:0] words, input [5:0] bytes, input first,
                                           input last, input [12:0] descriptor, input [1:0] request_epoch);
        make_request = {expedite, link, queue, sequence_number, address, words, bytes, first, last,
                        descriptor, request_epoch};
    endfunction

    task automatic read_cell(input expedite, input [1:0] link, input [19:0] address,
                             input [5:0] bytes, input first, input last, input [12:0] descriptor);
        logic [67:0] request;
        logic [2:0]  words;
        begin
            words   = (bytes + 7) / 8;
            request = make_request(expedite, link, {link, 3'd5}, next_sequence, address, words, bytes,
                                   first, last, descriptor, tb_epoch);
            if (request_pending[next_sequence])
                error("sequence_number reused while pending");
            request_by_sequence[next_sequence] = request;
            request_pending[next_sequence]     = 1'b1;
            request_droppable[next_sequence]   = 1'b0;
            pending_total = pending_total + 1;
            if (expedite) begin
                expedite_fifo.push_back(request);
                expedite_order.push_back(next_sequence);
                refresh_sources();
            end else begin
                read_fifo.push_back(request);
                ordinary_order.push_back(next_sequence);
                refresh_sources();
            end
            next_sequence = next_sequence + 12'd1;
        end
    endtask

    // a request of another epoch, which must be dropped
    task automatic read_cell_stale(input [1:0] link, input [19:0] address, input [1:0] request_epoch);
        begin
            read_fifo.push_back(make_request(1'b0, link, {link, 3'd6}, 12'hFFF, address, 3'd7,
                                             6'd56, 1'b1, 1'b1, 13'h1FFF, request_epoch));
            refresh_sources();
        end
    endtask

    task automatic wait_writes;
        integer guard;
        begin
            guard = 0;
            while (writes_done != writes_issued[15:0] && guard < 20000) begin
                @(posedge clock);
                guard = guard + 1;
            end
            if (guard >= 20000)
                error("writes did not complete");
        end
    endtask

    function automatic integer pending_count;
        pending_count = pending_total;
    endfunction

    task automatic drop_pending;
        begin
            for (int i = 0; i < 4096; i++)
                if (request_pending[i] && !request_droppable[i]) begin
                    request_droppable[i] = 1'b1;
                    pending_total = pending_total - 1;
                end
        end
    endtask

    task automatic wait_idle(input integer limit);
        integer guard;
        begin
            guard = 0;
            while ((pending_count() != 0 || write_fifo.size() != 0 || read_fifo.size() != 0 ||
                    expedite_fifo.size() != 0 || expected_completions.size() != 0) && guard < limit) begin
                @(posedge clock);
                guard = guard + 1;
            end
            repeat (40) @(posedge clock);
            if (guard >= limit)
                error($sformatf("not idle: %0d cells pending, %0d completions expected",
                                pending_count(), expected_completions.size()));
        end
    endtask

    // cell buffer model: four links, committed and released counts per link, ordinary (mod 16) and
    // expedited (mod 8, slots 8 to 11)
    logic [63:0] payload_store [0:3][0:127];
    logic [3:0]  committed [0:3];
    logic [3:0]  released [0:3];
    logic [2:0]  expedite_committed_count [0:3];
    logic [2:0]  expedite_released_count [0:3];
    logic        release_enable [0:3];
    logic        expedite_release_enable [0:3];
    integer      release_delay = 0;
    integer      release_timer [0:3];
    integer      cells_committed = 0;
    integer      expedite_commits [0:3] = '{0, 0, 0, 0};
    integer      expedite_commit_cycle = 0;
    logic [15:0] expected_completions [$];
    logic [11:0] commit_log [$];

    initial
        for (int l = 0; l < 4; l++) begin
            committed[l]               = 4'd0;
            released[l]                = 4'd0;
            expedite_committed_count[l] = 3'd0;
            expedite_released_count[l]  = 3'd0;
            release_enable[l]          = 1'b1;
            expedite_release_enable[l] = 1'b1;
            release_timer[l]           = 0;
        end

    always @(posedge clock) begin
        for (int l = 0; l < 4; l++) begin
            buffer_ordinary_committed[4*l +: 4] <= committed[l];
            buffer_ordinary_released[4*l +: 4]  <= released[l];
            buffer_expedite_committed[3*l +: 3] <= expedite_committed_count[l];
            buffer_expedite_released[3*l +: 3]  <= expedite_released_count[l];
        end
    end

    // the link side frees committed cells after release_delay cycles each
    always @(posedge clock) begin
        for (int l = 0; l < 4; l++) begin
            if (release_enable[l] && released[l] != committed[l]) begin
                if (release_timer[l] >= release_delay) begin
                    released[l]      = released[l] + 4'd1;
                    release_timer[l] = 0;
                end else
                    release_timer[l] = release_timer[l] + 1;
            end
            if (expedite_release_enable[l])
                expedite_released_count[l] = expedite_committed_count[l];
        end
    end

    task automatic check_cell(input integer link, input [3:0] slot, input [63:0] header, input [2:0] words_field);
        logic [67:0] request;
        logic [11:0] sequence_number;
        logic [19:0] address;
        logic [2:0]  words;
        logic [5:0]  bytes;
        logic [63:0] expected_word;
        logic [63:0] got_word;
        logic [63:0] expected_header;
        logic [15:0] crc;
        logic        data_error;
        integer      j;
        integer      lane;
        begin
            sequence_number = {header[27:24], header[23:16]};
            if (!request_pending[sequence_number]) begin
                error($sformatf("cell with unknown or old sequence_number %0d on link %0d", sequence_number, link));
            end else begin
                request = request_by_sequence[sequence_number];
                request_pending[sequence_number] = 1'b0;
                if (!request_droppable[sequence_number])
                    pending_total = pending_total - 1;
                address = request[45:26];
                words   = request[25:23];
                bytes   = request[22:17];
                if (request[66:65] != link[1:0])
                    error("cell written to the wrong link");
                if (request[67] != (slot >= 4'd8))
                    error("cell in the wrong slot kind");
                if (words_field != words)
                    error("header word count");

                // order within the ordinary and the expedite stream
                if (request[67]) begin
                    while (expedite_order.size() > 0 && expedite_order[0] != sequence_number) begin
                        if (!request_droppable[expedite_order[0]])
                            error($sformatf("expedited cell %0d overtaken", expedite_order[0]));
                        void'(expedite_order.pop_front());
                    end
                    if (expedite_order.size() > 0)
                        void'(expedite_order.pop_front());
                    expedite_commit_cycle = cycle;
                end else begin
                    while (ordinary_order.size() > 0 && ordinary_order[0] != sequence_number) begin
                        if (!request_droppable[ordinary_order[0]])
                            error($sformatf("ordinary cell %0d skipped", ordinary_order[0]));
                        void'(ordinary_order.pop_front());
                    end
                    if (ordinary_order.size() > 0)
                        void'(ordinary_order.pop_front());
                end

                // payload
                data_error = 1'b0;
                crc = 16'hFFFF;
                for (j = 0; j < 7; j++) begin
                    if (j < words) begin
                        if (error_bits[(address[15:0] + j) & 16'hFFFF] >= 2) begin
                            expected_word = memory[(address[15:0] + j) & 16'hFFFF][63:0];
                            data_error    = 1'b1;
                        end else
                            expected_word = shadow[(address[15:0] + j) & 16'hFFFF];
                        for (lane = 0; lane < 8; lane++)
                            if (8 * j + lane >= bytes)
                                expected_word[8*lane +: 8] = 8'h00;
                        got_word = payload_store[link][{slot, j[2:0]}];
                    end else begin
                        expected_word = 64'd0;
                        got_word      = 64'd0;
                    end
                    if (got_word !== expected_word)
                        error($sformatf("cell %0d word %0d: got %h expected %h", sequence_number, j, got_word, expected_word));
                end

                // header and CRC over bytes 0..5 and the 56 payload bytes
                expected_header = {16'h0000, 8'h00, 2'b00, bytes, 4'h0, sequence_number[11:8], sequence_number[7:0],
                                   1'b0, request[64:58], 1'b1, request[16], request[15], data_error, 4'h0};
                for (lane = 0; lane < 6; lane++)
                    crc = crc_step(crc, expected_header[8*lane +: 8]);
                for (j = 0; j < 7; j++) begin
                    if (j < words) begin
                        if (error_bits[(address[15:0] + j) & 16'hFFFF] >= 2)
                            expected_word = memory[(address[15:0] + j) & 16'hFFFF][63:0];
                        else
                            expected_word = shadow[(address[15:0] + j) & 16'hFFFF];
                        for (lane = 0; lane < 8; lane++)
                            if (8 * j + lane >= bytes)
                                expected_word[8*lane +: 8] = 8'h00;
                    end else
                        expected_word = 64'd0;
                    for (lane = 0; lane < 8; lane++)
                        crc = crc_step(crc, expected_word[8*lane +: 8]);
                end
                expected_header[63:48] = {crc[7:0], crc[15:8]};
                if (header !== expected_header)
                    error($sformatf("cell %0d header %h expected %h", sequence_number, header, expected_header));

                if (request[15])
                    expected_completions.push_back({request[1:0], request[14:2], data_error});
                commit_log.push_back(sequence_number);
            end
        end
    endtask

    always @(posedge clock) begin
        for (int l = 0; l < 4; l++) begin
            if (buffer_payload_write[l]) begin
                payload_store[l][buffer_payload_address] <= buffer_payload_data;
                if (buffer_payload_address[6:3] >= 4'd8 &&
                    2'(buffer_payload_address[4:3] - expedite_released_count[l][1:0]) <
                        3'(expedite_committed_count[l] - expedite_released_count[l]))
                    error($sformatf("link %0d payload written into expedite slot %0d before its release", l, buffer_payload_address[6:3]));
            end
            if (buffer_header_write[l]) begin
                cells_committed = cells_committed + 1;
                if (buffer_header_slot >= 4'd8) begin
                    // slot 8 + the link's count of expedited cells, at most four not released
                    if (buffer_header_slot != 4'd8 + {2'b00, expedite_committed_count[l][1:0]})
                        error($sformatf("link %0d commits expedite slot %0d, count at %0d", l, buffer_header_slot,
                                        expedite_committed_count[l]));
                    if (3'(expedite_committed_count[l] - expedite_released_count[l]) >= 3'd4)
                        error("expedite slots overrun");
                    expedite_committed_count[l] = expedite_committed_count[l] + 3'd1;
                    expedite_commits[l] = expedite_commits[l] + 1;
                end else begin
                    if (buffer_header_slot != {1'b0, committed[l][2:0]})
                        error($sformatf("link %0d commits slot %0d, pointer at %0d", l, buffer_header_slot, committed[l]));
                    if (committed[l] - released[l] >= 4'd8)
                        error("ordinary slots overrun");
                    committed[l] = committed[l] + 4'd1;
                end
                check_cell(l, buffer_header_slot, buffer_header_data, buffer_header_words);
            end
        end
    end

    // completions
    logic flush_window = 1'b0;
    logic [15:0] completion_log [$];
    integer completions_after_acknowledge_old = 0;
    logic   acknowledge_seen = 1'b0;
    integer flush_write_cycles = 0;
    logic [1:0] new_epoch = 2'd0;

    always @(posedge clock) begin
        if (completion_valid && completion_ready) begin
            completion_log.push_back(completion_data);
            if (acknowledge_seen && completion_data[15:14] != new_epoch)
                completions_after_acknowledge_old = completions_after_acknowledge_old + 1;
            while (flush_window && expected_completions.size() > 0 &&
                   expected_completions[0] != completion_data)
                void'(expected_completions.pop_front());
            if (expected_completions.size() == 0)
                error($sformatf("unexpected completion %h", completion_data));
            else begin
                if (expected_completions[0] != completion_data)
                    error($sformatf("completion %h expected %h", completion_data, expected_completions[0]));
                void'(expected_completions.pop_front());
            end
        end
    end

    // the stored check bits must be those of the common encoder
    logic [63:0] reference_data = 64'd0;
    logic [7:0]  reference_check;

    secded_encode #(
        .DATA_BITS  (64),
        .CHECK_BITS (8)
    ) reference_encode (
        .data  (reference_data),
        .check (reference_check)
    );

    task automatic check_stored_code(input [13:0] page);
        integer w;
        begin
            for (w = 0; w < 63; w++) begin
                reference_data = shadow[{page, w[5:0]}];
                #1;
                if (memory[{page, w[5:0]}] !== {reference_check, reference_data})
                    error($sformatf("stored word %h is not the common SECDED code word", {page, w[5:0]}));
            end
            @(negedge clock);
        end
    endtask

    // stimulus tasks
    task automatic clock_cycles(input integer n);
        repeat (n) @(posedge clock);
    endtask

    task automatic fill_page(input [13:0] page, input [31:0] seed);
        integer w;
        begin
            for (w = 0; w < 63; w++)
                write_word({page, w[5:0]}, {seed ^ {page, w[5:0], 12'hA5C}, ~seed + w});
        end
    endtask

    task automatic flip_bit(input [19:0] address, input integer position);
        begin
            memory[address[15:0]][position] = !memory[address[15:0]][position];
            error_bits[address[15:0]] = error_bits[address[15:0]] + 1;
        end
    endtask

    // The flush toggle flips once per flush, after the last cell header of the old epoch.
    logic toggle_seen = 1'b0;
    logic toggle_armed = 1'b0;

    always @(posedge clock) begin
        if (toggle_armed && flush_toggle != toggle_seen && |buffer_header_write)
            error("cell header written in the cycle the flush toggle changed or later");
        if (!toggle_armed)
            toggle_seen <= flush_toggle;
    end

    task automatic do_flush;
        integer guard;
        logic   toggle_before;
        begin
            toggle_before = flush_toggle;
            toggle_seen   = flush_toggle;
            toggle_armed  = 1'b1;
            flush_window = 1'b1;
            @(negedge clock);
            flush_request = 1'b1;
            guard = 0;
            while (!flush_acknowledge && guard < 2000) begin
                @(posedge clock);
                guard = guard + 1;
            end
            if (guard >= 2000)
                error("flush not acknowledged");
            if (flush_toggle == toggle_before)
                error("flush toggle unchanged at the acknowledge");
            // requests not served before the acknowledge are gone
            drop_pending();
            for (int i = 0; i < 4096; i++)
                request_pending[i] = 1'b0;
            @(negedge clock);
            tb_epoch  = epoch;
            new_epoch = epoch;
            flush_request = 1'b0;
            guard = 0;
            while (flush_acknowledge && guard < 100) begin
                @(posedge clock);
                guard = guard + 1;
            end
            if (flush_acknowledge)
                error("acknowledge did not fall");
            if (flush_toggle != !toggle_before)
                error("flush toggle changed more than once in one flush");
            toggle_armed = 1'b0;
            flush_window = 1'b0;
        end
    endtask

    // tests
    integer      start_commands;
    integer      first_expedite_command;
    integer      expedite_offer_cycle;
    integer      ordinary_started_between;
    integer      window_reads;
    integer      window_writes;
    integer      window_start;
    integer      window_cycles;
    integer      saved_count;
    integer      saved_expedite;
    integer      saved_other;
    integer      saved_busy;
    real         efficiency;
    integer      stimulus_end;
    logic [1:0]  epoch_before;
    logic [15:0] last_completion;

    initial begin
        $timeformat(-9, 0, " ns", 8);
        reset = 1'b1;
        clock_cycles(8);
        @(negedge clock);
        reset = 1'b0;

        // an access in the first cycle after reset
        test_begin("first_cycle_after_reset");
        write_word(20'h00400, 64'h0123_4567_89AB_CDEF);
        clock_cycles(1);
        write_word(20'h00401, 64'hFEDC_BA98_7654_3210);
        wait_writes();
        if (core_reset_request !== 1'b1)
            error("reset did not raise the core reset request");
        do_flush();
        if (core_reset_request !== 1'b0)
            error("flush did not clear the core reset request");
        read_cell(1'b0, 2'd0, 20'h00400, 6'd16, 1'b1, 1'b1, 13'd1);
        wait_idle(2000);
        test_end("first_cycle_after_reset");

        test_begin("crc_reference");
        begin
            logic [15:0] c;
            c = 16'hFFFF;
            for (int i = 0; i < 9; i++)
                c = crc_step(c, 8'h31 + i);
            if (c != 16'h29B1)
                error($sformatf("testbench CRC check value %h", c));
        end
        test_end("crc_reference");

        test_begin("write_read_cell");
        fill_page(14'd5, 32'h1234_5678);
        fill_page(14'd6, 32'h9ABC_DEF0);
        wait_writes();
        check_stored_code(14'd5);
        check_stored_code(14'd6);
        read_cell(1'b0, 2'd1, {14'd5, 6'd14}, 6'd56, 1'b1, 1'b0, 13'd100);
        read_cell(1'b0, 2'd1, {14'd5, 6'd21}, 6'd13, 1'b0, 1'b1, 13'd100);
        read_cell(1'b0, 2'd2, {14'd6, 6'd0},  6'd1,  1'b1, 1'b1, 13'd101);
        read_cell(1'b0, 2'd3, {14'd6, 6'd56}, 6'd49, 1'b1, 1'b1, 13'd102);
        read_cell(1'b0, 2'd0, {14'd6, 6'd7},  6'd8,  1'b1, 1'b1, 13'd103);
        wait_idle(2000);
        if (count_corrected != 0 || count_uncorrectable != 0)
            error("error counts moved without errors");
        test_end("write_read_cell");

        test_begin("single_bit_error");
        saved_count = count_corrected;
        flip_bit({14'd5, 6'd30}, 17);
        flip_bit({14'd5, 6'd33}, 68);
        read_cell(1'b0, 2'd0, {14'd5, 6'd28}, 6'd56, 1'b1, 1'b1, 13'd200);
        wait_idle(2000);
        if (count_corrected != saved_count + 2)
            error($sformatf("corrected count %0d, expected %0d", count_corrected, saved_count + 2));
        if (count_uncorrectable != 0)
            error("single errors counted as uncorrectable");
        test_end("single_bit_error");

        test_begin("double_bit_error");
        saved_count = count_uncorrectable;
        flip_bit({14'd6, 6'd15}, 3);
        flip_bit({14'd6, 6'd15}, 40);
        read_cell(1'b0, 2'd2, {14'd6, 6'd14}, 6'd50, 1'b0, 1'b1, 13'd201);
        wait_idle(2000);
        if (count_uncorrectable != saved_count + 1)
            error("uncorrectable count");
        last_completion = completion_log.size() > 0 ? completion_log[completion_log.size()-1] : 16'd0;
        if (last_completion[0] !== 1'b1)
            error("completion does not flag the data error");
        test_end("double_bit_error");

        test_begin("error_injection");
        saved_count = count_corrected;
        @(negedge clock);
        inject_bit0 = 7'd70;
        inject_double = 1'b0;
        inject_arm = 1'b1;
        clock_cycles(4);
        write_word({14'd7, 6'd0}, 64'h1111_2222_3333_4444);
        write_word({14'd7, 6'd1}, 64'h5555_6666_7777_8888);
        wait_writes();
        clock_cycles(4);
        if (!inject_applied)
            error("inject not acknowledged");
        error_bits[{14'd7, 6'd0}] = 1;
        @(negedge clock);
        inject_arm = 1'b0;
        clock_cycles(4);
        if (inject_applied)
            error("inject acknowledge did not fall");
        @(negedge clock);
        inject_bit0 = 7'd5;
        inject_bit1 = 7'd63;
        inject_double = 1'b1;
        inject_arm = 1'b1;
        clock_cycles(4);
        write_word({14'd7, 6'd2}, 64'h9999_AAAA_BBBB_CCCC);
        write_word({14'd7, 6'd3}, 64'hDDDD_EEEE_FFFF_0000);
        wait_writes();
        error_bits[{14'd7, 6'd2}] = 2;
        clock_cycles(4);
        @(negedge clock);
        inject_arm = 1'b0;
        if (memory[{14'd7, 6'd2}][5] == shadow[{14'd7, 6'd2}][5] ||
            memory[{14'd7, 6'd2}][63] == shadow[{14'd7, 6'd2}][63])
            error("double injection did not flip bits 5 and 63");
        if (memory[{14'd7, 6'd3}][63:0] != shadow[{14'd7, 6'd3}])
            error("injection reached a second write");
        read_cell(1'b0, 2'd3, {14'd7, 6'd0}, 6'd32, 1'b1, 1'b1, 13'd300);
        wait_idle(2000);
        if (count_corrected != saved_count + 1)
            error("injected single error not corrected and counted");
        test_end("error_injection");

        test_begin("expedite_overtakes");
        // ordinary cells queued deep, then one expedited cell
        for (int i = 0; i < 12; i++)
            read_cell(1'b0, i % 4, {14'd5, 6'd0}, 6'd56, 1'b1, 1'b1, 13'd400 + i);
        for (int i = 0; i < 30; i++)
            write_word({14'd20, i[5:0]}, {32'hCAFE0000 + i, 32'h0});
        expedite_offer_cycle = cycle;
        start_commands = model_reads;
        while (model_reads < start_commands + 10 && cycle < expedite_offer_cycle + 5000)
            @(posedge clock);
        @(negedge clock);
        expedite_offer_cycle = cycle;
        saved_count = read_command_log.size();
        read_cell(1'b1, 2'd2, {14'd6, 6'd21}, 6'd20, 1'b1, 1'b1, 13'd450);
        wait_idle(4000);
        // find the expedite's first command
        first_expedite_command = -1;
        ordinary_started_between = 0;
        for (int i = saved_count; i < read_command_log.size(); i++) begin
            if (read_address_log[i] == {14'd6, 6'd21} && first_expedite_command < 0)
                first_expedite_command = read_command_log[i];
            if (first_expedite_command < 0 && read_address_log[i] == {14'd5, 6'd0})
                ordinary_started_between = ordinary_started_between + 1;
        end
        $display("    expedite issued %0d cycles after it was offered, %0d ordinary cells started in between",
                 first_expedite_command - expedite_offer_cycle, ordinary_started_between);
        if (first_expedite_command < 0)
            error("expedited cell never read");
        else if (first_expedite_command - expedite_offer_cycle > 7 + WRITE_BATCH + 4)
            error("expedited cell waited beyond the next batch boundary");
        if (ordinary_started_between > 1)
            error("ordinary cells queued before the expedite were served first");
        test_end("expedite_overtakes");

        test_begin("expedite_behind_write_batch");
        for (int i = 0; i < 40; i++)
            write_word({14'd21, i[5:0]}, {32'hBEEF0000 + i, 32'h1});
        for (int i = 0; i < 6; i++)
            read_cell(1'b0, i % 4, {14'd5, 6'd7}, 6'd56, 1'b1, 1'b1, 13'd500 + i);
        expedite_offer_cycle = cycle;
        while ((model_writes == 0 || write_fifo.size() > 30) && cycle < expedite_offer_cycle + 5000)
            @(posedge clock);
        @(negedge clock);
        expedite_offer_cycle = cycle;
        saved_count = read_command_log.size();
        read_cell(1'b1, 2'd0, {14'd6, 6'd28}, 6'd56, 1'b1, 1'b1, 13'd550);
        wait_idle(4000);
        first_expedite_command = -1;
        for (int i = saved_count; i < read_command_log.size(); i++)
            if (read_address_log[i] == {14'd6, 6'd28} && first_expedite_command < 0)
                first_expedite_command = read_command_log[i];
        $display("    expedite issued %0d cycles after it was offered during a write batch",
                 first_expedite_command - expedite_offer_cycle);
        if (first_expedite_command < 0 || first_expedite_command - expedite_offer_cycle > 7 + WRITE_BATCH + 4)
            error("expedited cell not served at the next batch boundary");
        test_end("expedite_behind_write_batch");

        test_begin("link_room");
        // link 2 stops releasing: at most 7 cells go to it, later requests wait in order. Link 1
        // stops releasing expedite slots: four expedited cells go into slots 8 to 11, the fifth
        // waits, and so does an expedited cell for link 3 behind it.
        @(negedge clock);
        release_enable[2] = 1'b0;
        expedite_release_enable[1] = 1'b0;
        saved_count = cells_committed;
        saved_expedite = expedite_commits[1];
        saved_other = expedite_commits[3];
        for (int i = 0; i < 10; i++)
            read_cell(1'b0, 2'd2, {14'd6, 6'd0}, 6'd8, 1'b1, 1'b1, 13'd600 + i);
        for (int i = 0; i < 5; i++)
            read_cell(1'b1, 2'd1, {14'd6, 6'(7 * (i % 2))}, 6'd8, 1'b1, 1'b1, 13'd620 + i);
        read_cell(1'b1, 2'd3, {14'd6, 6'd7}, 6'd8, 1'b1, 1'b1, 13'd630);
        clock_cycles(300);
        // the registered room flag leaves 7 or 8 ordinary cells, the model checks the overrun
        if (cells_committed - saved_count < 11 || cells_committed - saved_count > 12)
            error($sformatf("%0d cells committed against full buffers, expected 7 or 8, plus 4 expedited",
                            cells_committed - saved_count));
        if (expedite_commits[1] - saved_expedite != 4)
            error($sformatf("%0d expedited cells committed to link 1 with no slot released, expected 4",
                            expedite_commits[1] - saved_expedite));
        if (expedite_commits[3] != saved_other)
            error("an expedited cell passed the one waiting for an expedite slot");
        @(negedge clock);
        release_enable[2] = 1'b1;
        expedite_release_enable[1] = 1'b1;
        wait_idle(4000);
        if (expedite_commits[1] - saved_expedite != 5 || expedite_commits[3] != saved_other + 1)
            error("expedited cells not all committed once the slots were released");
        test_end("link_room");

        test_begin("completion_backpressure");
        @(negedge clock);
        completion_ready = 1'b0;
        for (int i = 0; i < 48; i++)
            read_cell(1'b0, i % 4, {14'd6, 6'd0}, 6'd3, 1'b1, 1'b1, 13'd700 + i);
        clock_cycles(600);
        if (cells_committed == 0)
            error("no cells");
        @(negedge clock);
        completion_ready = 1'b1;
        wait_idle(4000);
        test_end("completion_backpressure");

        test_begin("counters");
        clock_cycles(20);
        if (count_words_read != model_reads)
            error($sformatf("words read %0d, model saw %0d", count_words_read, model_reads));
        if (count_words_written != model_writes)
            error($sformatf("words written %0d, model saw %0d", count_words_written, model_writes));
        if (writes_done != model_writes[15:0])
            error("writes done");
        if (count_turnarounds != model_turnarounds)
            error($sformatf("turnarounds %0d, model saw %0d", count_turnarounds, model_turnarounds));
        // busy is data plus turnaround cycles; a write phase right after a reset also
        // starts with a turnaround cycle that the model does not count
        if (count_cycles_busy < model_reads + model_writes + model_turnarounds ||
            count_cycles_busy > model_reads + model_writes + model_turnarounds + 2)
            error($sformatf("busy cycles %0d, model saw %0d data and %0d turnarounds",
                            count_cycles_busy, model_reads + model_writes, model_turnarounds));
        $display("    reads %0d, writes %0d, turnarounds %0d, busy %0d", count_words_read,
                 count_words_written, count_turnarounds, count_cycles_busy);
        test_end("counters");

        test_begin("efficiency_saturated");
        // both streams always waiting, cells of random length
        window_reads  = model_reads;
        window_writes = model_writes;
        window_start  = cycle;
        saved_busy    = count_cycles_busy;
        release_delay = 0;
        fork
            begin
                for (int i = 0; i < 2500; i++) begin
                    while (read_fifo.size() > 4 && cycle < window_start + 40000)
                        @(negedge clock);
                    read_cell(1'b0, i % 4, {14'd5, 6'(7 * (i % 9))}, 6'd1 + ($urandom % 56), 1'b1, 1'b1, i % 8192);
                end
            end
            begin
                for (int i = 0; i < 3000; i++) begin
                    while (write_fifo.size() > 4 && cycle < window_start + 40000)
                        @(negedge clock);
                    write_word({14'(30 + i / 63), 6'(i % 63)}, {$urandom, $urandom});
                end
            end
        join_any
        window_cycles = cycle - window_start;
        efficiency = 1.0 * ((model_reads - window_reads) + (model_writes - window_writes)) / window_cycles;
        $display("    saturated: %0d read and %0d write words in %0d cycles, %0d%% data cycles, busy counter %0d",
                 model_reads - window_reads, model_writes - window_writes, window_cycles,
                 $rtoi(efficiency * 100.0), count_cycles_busy - saved_busy);
        $display("EFFICIENCY saturated %0.1f", efficiency * 100.0);
        if (efficiency < 0.70)
            error("saturated efficiency below 70%");
        disable fork;
        wait_idle(20000);
        test_end("efficiency_saturated");

        test_begin("efficiency_mix");
        // Writes at 25 M/s (one per 6 cycles) and reads of three times the words, as the line
        // rate needs; the backlog must stay small. Then about 1.7 times that offered load, more
        // than the bus can carry, where data cycles over elapsed cycles give the sustained figure.
        for (int pass = 0; pass < 2; pass++) begin
            window_reads  = model_reads;
            window_writes = model_writes;
            window_start  = cycle;
            saved_count   = model_turnarounds;
            saved_busy    = count_cycles_busy;
            fork
                begin
                    for (int i = 0; i < 1500; i++) begin
                        logic [5:0] bytes;
                        bytes = (i % 5 == 4) ? 6'd1 + ($urandom % 56) : 6'd56;
                        repeat (pass == 0 ? (bytes + 7) / 8 * 2 : (bytes + 7) / 8 * 5 / 4) @(negedge clock);
                        read_cell(1'b0, i % 4, {14'd5, 6'(7 * (i % 9))}, bytes, 1'b1, 1'b1, i % 8192);
                    end
                end
                begin
                    for (int i = 0; i < 4000; i++) begin
                        repeat (pass == 0 ? 6 : 4) @(negedge clock);
                        write_word({14'(40 + i / 63), 6'(i % 63)}, {$urandom, $urandom});
                    end
                end
            join_any
            disable fork;
            stimulus_end = cycle;
            wait_idle(20000);
            window_cycles = (model_reads - window_reads) + (model_writes - window_writes) +
                            (model_turnarounds - saved_count);
            efficiency = 1.0 * ((model_reads - window_reads) + (model_writes - window_writes)) / window_cycles;
            $display("    mix %s: %0d read and %0d write words, %0d turnarounds, %0d cycles, last command %0d cycles after the offered load",
                     pass == 0 ? "at line rate" : "overloaded",
                     model_reads - window_reads, model_writes - window_writes,
                     model_turnarounds - saved_count, last_command_cycle - window_start + 1,
                     last_command_cycle - stimulus_end);
            $display("EFFICIENCY mix_%0d %0.1f (data over data plus turnaround cycles)", pass, efficiency * 100.0);
            if (efficiency < 0.70)
                error("mix efficiency below 70%");
            efficiency = 1.0 * ((model_reads - window_reads) + (model_writes - window_writes)) /
                         (count_cycles_busy - saved_busy);
            $display("EFFICIENCY mix_%0d_busy %0.1f (data over the busy counter)", pass, efficiency * 100.0);
            if (efficiency < 0.70)
                error("mix efficiency over busy cycles below 70%");
            if (pass == 0 && last_command_cycle - stimulus_end > 200)
                error("the line-rate mix left a backlog");
            if (pass == 1) begin
                efficiency = 1.0 * ((model_reads - window_reads) + (model_writes - window_writes)) /
                             (last_command_cycle - window_start + 1);
                $display("EFFICIENCY mix_overload_elapsed %0.1f (data over elapsed cycles)", efficiency * 100.0);
                if (efficiency < 0.70)
                    error("sustained efficiency under overload below 70%");
                // the packet writer needs 25 M writes/s, one in six cycles at 150 MHz
                efficiency = 1.0 * (model_writes - window_writes) / (last_command_cycle - window_start + 1);
                $display("    writes took %0.1f%% of the cycles under overload", efficiency * 100.0);
                if (efficiency < 1.0 / 6.0)
                    error("writes starved under read overload");
            end
        end
        test_end("efficiency_mix");

        test_begin("flush_in_flight");
        // traffic of epoch e in flight, the core resets, then flushes
        epoch_before = epoch;
        @(negedge clock);
        release_delay = 30;
        for (int i = 0; i < 24; i++)
            read_cell(1'b0, i % 4, {14'd6, 6'd0}, 6'd40, 1'b1, i % 2 == 1, 13'd800 + i);
        read_cell(1'b1, 2'd3, {14'd6, 6'd7}, 6'd40, 1'b1, 1'b1, 13'd850);
        for (int i = 0; i < 20; i++)
            write_word({14'd22, i[5:0]}, {32'hF1F10000 + i, 32'h2});
        clock_cycles(25);
        @(negedge clock);
        write_request_writer_reset = 1'b1;
        read_request_writer_reset = 1'b1;
        expedite_request_writer_reset = 1'b1;
        completion_reader_reset = 1'b1;
        // the core's reset empties the FIFOs it writes
        drop_pending();
        flush_window = 1'b1;
        read_fifo.delete();
        expedite_fifo.delete();
        write_fifo.delete();
        refresh_sources();
        clock_cycles(10);
        @(negedge clock);
        write_request_writer_reset = 1'b0;
        read_request_writer_reset = 1'b0;
        expedite_request_writer_reset = 1'b0;
        completion_reader_reset = 1'b0;
        // requests still queued in the FIFO when the flush starts are dropped
        for (int i = 0; i < 6; i++)
            read_cell(1'b0, i % 4, {14'd6, 6'd0}, 6'd40, 1'b1, 1'b1, 13'd860 + i);
        drop_pending();
        acknowledge_seen = 1'b0;
        // a write that reaches the controller during the flush is taken and dropped too
        flush_write_cycles = 0;
        fork
            do_flush();
            begin
                while (!flush_acknowledge)
                    @(posedge clock);
                acknowledge_seen = 1'b1;
                new_epoch = epoch;
            end
            begin
                while (!dut.flushing)
                    @(posedge clock);
                @(negedge clock);
                write_fifo.push_back({14'd24, 6'd0, 64'hD0D0_F1F1_0000_0024});
                refresh_sources();
                while (dut.flushing) begin
                    @(posedge clock);
                    flush_write_cycles = flush_write_cycles + 1;
                end
            end
        join
        $display("    flush lasted %0d cycles after the write was sent", flush_write_cycles);
        clock_cycles(40);
        if (write_fifo.size() != 0)
            error("a write sent during the flush was not taken");
        if (memory[{14'd24, 6'd0}][63:0] == 64'hD0D0_F1F1_0000_0024)
            error("a write sent during the flush was written");
        if (epoch != epoch_before + 2'd1)
            error("epoch not bumped by one");
        expected_completions.delete();
        // after the acknowledge: an old-epoch request is dropped, a new one completes
        read_cell_stale(2'd0, {14'd6, 6'd0}, epoch_before);
        read_cell(1'b0, 2'd1, {14'd6, 6'd14}, 6'd24, 1'b1, 1'b1, 13'd870);
        read_cell(1'b1, 2'd2, {14'd6, 6'd21}, 6'd24, 1'b1, 1'b1, 13'd871);
        release_delay = 0;
        wait_idle(4000);
        if (completions_after_acknowledge_old != 0)
            error($sformatf("%0d completions of the old epoch after the acknowledge",
                            completions_after_acknowledge_old));
        acknowledge_seen = 1'b0;
        test_end("flush_in_flight");

        test_begin("sram_reset_alone");
        // link 1 keeps its committed cells over the reset and the flush, so the controller
        // must take up the committed pointer, not the released one
        release_delay = 10;
        release_enable[1] = 1'b0;
        read_cell(1'b0, 2'd1, {14'd6, 6'd14}, 6'd16, 1'b1, 1'b1, 13'd895);
        read_cell(1'b0, 2'd1, {14'd6, 6'd21}, 6'd16, 1'b1, 1'b1, 13'd896);
        clock_cycles(60);
        for (int i = 0; i < 16; i++)
            read_cell(1'b0, i % 4, {14'd6, 6'd0}, 6'd56, 1'b1, 1'b1, 13'd900 + i);
        read_cell(1'b1, 2'd1, {14'd6, 6'd7}, 6'd40, 1'b1, 1'b1, 13'd950);
        clock_cycles(30);
        @(negedge clock);
        reset = 1'b1;
        flush_window = 1'b1;
        read_fifo.delete();
        expedite_fifo.delete();
        refresh_sources();
        drop_pending();
        clock_cycles(3);
        @(negedge clock);
        reset = 1'b0;
        clock_cycles(5);
        if (!core_reset_request)
            error("no core reset request after an SRAM reset");
        // the core resets (its FIFO write sides with it), then flushes
        @(negedge clock);
        write_request_writer_reset = 1'b1;
        read_request_writer_reset = 1'b1;
        expedite_request_writer_reset = 1'b1;
        clock_cycles(6);
        if (core_reset_request)
            error("core reset request not cleared by the core reset");
        @(negedge clock);
        write_request_writer_reset = 1'b0;
        read_request_writer_reset = 1'b0;
        expedite_request_writer_reset = 1'b0;
        do_flush();
        expected_completions.delete();
        flush_window = 1'b0;
        release_delay = 0;
        for (int i = 0; i < 12; i++)
            read_cell(1'b0, i % 4, {14'd5, 6'd0}, 6'd56, 1'b1, 1'b1, 13'd960 + i);
        read_cell(1'b1, 2'd1, {14'd5, 6'd7}, 6'd40, 1'b1, 1'b1, 13'd990);
        clock_cycles(200);
        @(negedge clock);
        release_enable[1] = 1'b1;
        wait_idle(4000);
        test_end("sram_reset_alone");

        clock_cycles(50);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2ms;
        $display("ERROR: time-out");
        $display("FAIL %s (time-out)", current_test);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
