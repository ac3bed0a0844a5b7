// Unit testbench of cell_buffer and fabric_transmitter on unrelated clocks
`timescale 1ns/1ps
`default_nettype none

`ifndef FABRIC_PERIOD
`define FABRIC_PERIOD 8.0024
`endif

module fabric_transmitter_tb;

    // SRAM clock 150 MHz, fabric word clock 125 MHz with a drift of 300 ppm, and the core clock at
    // 90 MHz for the ordinary-first request
    logic write_clock = 1'b0;
    logic read_clock  = 1'b0;
    logic core_clock  = 1'b0;
    always #3.3333 write_clock = !write_clock;
    always #5.5556 core_clock = !core_clock;
    initial begin
        #1.7;
        forever #(`FABRIC_PERIOD / 2.0) read_clock = !read_clock;
    end

    logic write_reset = 1'b1;
    logic read_reset  = 1'b1;

    // SRAM side
    logic        payload_write = 1'b0;
    logic [6:0]  payload_address = 7'd0;
    logic [63:0] payload_data = 64'd0;
    logic        header_write = 1'b0;
    logic [3:0]  header_slot = 4'd0;
    logic [63:0] header_data = 64'd0;
    logic [2:0]  header_words = 3'd0;
    logic [3:0]  ordinary_committed;
    logic [3:0]  ordinary_released;
    logic [2:0]  expedite_committed;
    logic [2:0]  expedite_released;

    // fabric side
    logic        ordinary_available;
    logic        expedite_available;
    logic        advance;
    logic        take_ordinary;
    logic        take_expedite;
    logic [2:0]  read_word;
    logic [63:0] read_data;
    logic [7:0]  ordinary_started;
    logic [7:0]  expedite_started;
    logic [15:0] link_word;
    logic        link_up;
    logic [31:0] cells_sent;
    logic        ordinary_first = 1'b0;
    logic        ordinary_first_request = 1'b0;

    always @(posedge core_clock) ordinary_first <= ordinary_first_request;

    cell_buffer buffer (
        .write_clock        (write_clock),
        .write_reset        (write_reset),
        .payload_write      (payload_write),
        .payload_address    (payload_address),
        .payload_data       (payload_data),
        .header_write       (header_write),
        .header_slot        (header_slot),
        .header_data        (header_data),
        .header_words       (header_words),
        .ordinary_committed (ordinary_committed),
        .ordinary_released  (ordinary_released),
        .expedite_committed (expedite_committed),
        .expedite_released  (expedite_released),
        .read_clock         (read_clock),
        .read_reset         (read_reset),
        .ordinary_available (ordinary_available),
        .expedite_available (expedite_available),
        .advance            (advance),
        .take_ordinary      (take_ordinary),
        .take_expedite      (take_expedite),
        .read_word          (read_word),
        .read_data          (read_data),
        .ordinary_started   (ordinary_started),
        .expedite_started   (expedite_started)
    );

    fabric_transmitter transmitter (
        .clock              (read_clock),
        .reset              (read_reset),
        .ordinary_available (ordinary_available),
        .expedite_available (expedite_available),
        .advance            (advance),
        .take_ordinary      (take_ordinary),
        .take_expedite      (take_expedite),
        .read_word          (read_word),
        .read_data          (read_data),
        .ordinary_first     (ordinary_first),
        .link_word          (link_word),
        .link_up            (link_up),
        .cells_sent         (cells_sent)
    );

    // bookkeeping
    integer errors      = 0;
    integer passed      = 0;
    integer failed      = 0;
    integer test_errors = 0;
    integer fabric_cycle = 0;

    always @(posedge read_clock) fabric_cycle <= fabric_cycle + 1;

    task automatic error(input string text);
        begin
            errors = errors + 1;
            if (errors < 40)
                $display("ERROR at %t: %s", $realtime, text);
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

    // SRAM side writer, the controller's part: cells are numbered, byte 5 of the header
    // marks an expedited cell. Expedited cells take slot 8 + issued_expedite[1:0] while fewer than
    // four are committed and not released.
    logic [3:0]  issued = 4'd0;
    logic [2:0]  issued_expedite = 3'd0;
    integer      serial = 0;
    integer      ordinary_written = 0;
    integer      expedite_written = 0;
    logic [511:0] expected_ordinary [$];
    logic [511:0] expected_expedite [$];
    logic        flush_pending = 1'b0;
    integer      expedite_commit_cycle = 0;

    task automatic write_cell(input expedite, input [2:0] words);
        logic [511:0] cell_image;
        logic [63:0]  header;
        logic [3:0]   slot;
        integer       j;
        begin
            // wait for room as the controller does
            if (expedite) begin
                while (3'(issued_expedite - expedite_released) >= 3'd4)
                    @(negedge write_clock);
                slot = 4'd8 + {2'b00, issued_expedite[1:0]};
            end else begin
                while (issued - ordinary_released >= 4'd8)
                    @(negedge write_clock);
                slot = {1'b0, issued[2:0]};
            end
            serial = serial + 1;
            header = {16'hC0DE, 8'(expedite), 8'(serial >> 8), 8'(serial), 8'h01, 8'h00, 8'h80};
            cell_image = 512'd0;
            cell_image[63:0] = header;
            for (j = 0; j < 7; j++) begin
                if (j < words) begin
                    @(negedge write_clock);
                    payload_write   = 1'b1;
                    payload_address = {slot, 3'(j)};
                    payload_data    = {$urandom, $urandom};
                    cell_image[64*(j+1) +: 64] = payload_data;
                end
            end
            // a stale word beyond the count must read back as zero
            if (words < 7) begin
                @(negedge write_clock);
                payload_write   = 1'b1;
                payload_address = {slot, 3'(words)};
                payload_data    = 64'hDEAD_DEAD_DEAD_DEAD;
            end
            @(negedge write_clock);
            payload_write = 1'b0;
            header_write  = 1'b1;
            header_slot   = slot;
            header_data   = header;
            header_words  = words;
            @(negedge write_clock);
            header_write = 1'b0;
            if (expedite) begin
                issued_expedite = issued_expedite + 3'd1;
                expected_expedite.push_back(cell_image);
                expedite_written = expedite_written + 1;
                expedite_commit_cycle = fabric_cycle;
            end else begin
                issued = issued + 4'd1;
                expected_ordinary.push_back(cell_image);
                ordinary_written = ordinary_written + 1;
            end
        end
    endtask

    // link receiver: finds the slot boundary from the training pattern, then checks slots
    integer      word_count = 0;
    logic        aligned = 1'b0;
    integer      slot_word = 0;
    logic [511:0] slot_data;
    integer      training_slots = 0;
    integer      idle_slots = 0;
    integer      cell_slots = 0;
    integer      expedite_slots = 0;
    logic        seen_non_training = 1'b0;
    logic        receiver_enable = 1'b0;
    integer      last_expedite_cycle = 0;
    integer      ordinary_after_expedite_commit = 0;
    logic [15:0] previous_word = 16'h0000;
    logic [7:0]  previous_ordinary_started = 8'd0;
    logic [7:0]  previous_expedite_started = 8'd0;
    localparam   IDLE = 0, ORDINARY = 1, EXPEDITE = 2;
    integer      slot_kinds [$];       // per slot after training

    // the expedite counts cross as gray code: at most four committed and not released, and the
    // released count steps by one and never back
    logic [2:0]  previous_expedite_released = 3'd0;

    always @(posedge write_clock) begin
        if ((^{expedite_committed, expedite_released}) !== 1'bx) begin
            if (3'(expedite_committed - expedite_released) > 3'd4)
                error($sformatf("%0d expedited cells committed and not released", 3'(expedite_committed - expedite_released)));
            if (3'(expedite_released - previous_expedite_released) > 3'd1)
                error($sformatf("expedite released count stepped from %0d to %0d", previous_expedite_released, expedite_released));
        end
        previous_expedite_released <= expedite_released;
    end

    task automatic receiver_restart;
        begin
            aligned            = 1'b0;
            slot_word          = 0;
            training_slots     = 0;
            seen_non_training  = 1'b0;
        end
    endtask

    always @(posedge read_clock) begin
        // started counts move by one at most, so they stay gray-safe
        if (ordinary_started - previous_ordinary_started > 8'd1)
            error("ordinary started count jumped");
        if (expedite_started - previous_expedite_started > 8'd1)
            error("expedite started count jumped");
        previous_ordinary_started = ordinary_started;
        previous_expedite_started = expedite_started;

        if (receiver_enable && !read_reset) begin
            if (!aligned) begin
                // first 0xFFFF after zeros is word 16 of a training slot
                if (link_word == 16'hFFFF && previous_word == 16'h0000) begin
                    aligned   = 1'b1;
                    slot_word = 17;
                    slot_data = 512'd0;
                    slot_data[16*16 +: 16] = link_word;
                end else if (link_word != 16'h0000)
                    error($sformatf("unexpected word %h before alignment", link_word));
            end else begin
                slot_data[16*slot_word +: 16] = link_word;
                slot_word = slot_word + 1;
                if (slot_word == 32) begin
                    slot_word = 0;
                    check_slot(slot_data);
                end
            end
        end
        previous_word = read_reset ? 16'h0000 : link_word;
    end

    task automatic check_slot(input [511:0] data);
        logic [511:0] training;
        logic [511:0] expected;
        begin
            training = {{256{1'b1}}, 256'd0};
            if (data == training) begin
                training_slots = training_slots + 1;
                if (seen_non_training)
                    error("training slot after the link came up");
                if (training_slots > 64)
                    error("more than 64 training slots");
                // link up rises with the first slot after the 64th
                if (link_up && training_slots < 64)
                    error("link up during training");
            end else begin
                if (!seen_non_training && training_slots != 64)
                    error($sformatf("%0d training slots before traffic", training_slots));
                if (!seen_non_training && training_slots == 64 && !link_up)
                    error("link not up after training");
                seen_non_training = 1'b1;
                if (data == 512'd0) begin
                    idle_slots = idle_slots + 1;
                    slot_kinds.push_back(IDLE);
                end else if (data[7] && data[23:16] == 8'h01 && data[63:48] == 16'hC0DE) begin
                    cell_slots = cell_slots + 1;
                    slot_kinds.push_back(data[47:40] == 8'd1 ? EXPEDITE : ORDINARY);
                    if (data[47:40] == 8'd1) begin
                        expedite_slots = expedite_slots + 1;
                        last_expedite_cycle = fabric_cycle;
                        if (expected_expedite.size() == 0)
                            error("expedited cell not expected");
                        else begin
                            expected = expected_expedite.pop_front();
                            if (data != expected)
                                error($sformatf("expedited cell %0d differs", expected[39:24]));
                        end
                    end else begin
                        if (expected_ordinary.size() == 0)
                            error("ordinary cell not expected");
                        else begin
                            expected = expected_ordinary.pop_front();
                            if (data != expected) begin
                                error($sformatf("ordinary cell %0d differs from expected %0d",
                                                data[39:24], expected[39:24]));
                                for (int w = 0; w < 8; w++)
                                    $display("    word %0d got %h expected %h", w, data[64*w +: 64], expected[64*w +: 64]);
                            end
                        end
                        ordinary_after_expedite_commit = ordinary_after_expedite_commit + 1;
                    end
                end else
                    error($sformatf("slot neither training, idle nor cell: %h", data[63:0]));
            end
        end
    endtask

    task automatic write_cycles(input integer n);
        repeat (n) @(negedge write_clock);
    endtask

    task automatic fabric_cycles(input integer n);
        repeat (n) @(negedge read_clock);
    endtask

    task automatic wait_sent(input integer limit);
        integer guard;
        begin
            guard = 0;
            while ((expected_ordinary.size() != 0 || expected_expedite.size() != 0) && guard < limit) begin
                @(negedge read_clock);
                guard = guard + 1;
            end
            if (guard >= limit)
                error($sformatf("%0d ordinary and %0d expedited cells not sent",
                                expected_ordinary.size(), expected_expedite.size()));
        end
    endtask

    // The kinds of the slots from index first on, as a string of I, O and E
    function automatic string kinds_from(input integer first);
        string text;
        text = "";
        for (int i = first; i < slot_kinds.size(); i++)
            text = $sformatf("%s%s", text, slot_kinds[i] == EXPEDITE ? "E" : slot_kinds[i] == ORDINARY ? "O" : "I");
        return text;
    endfunction

    // Expedited cells from index first on go in consecutive slots
    task automatic check_expedite_run(input integer first, input integer count, input string name);
        string  text;
        integer first_e, last_e, seen;
        begin
            text = kinds_from(first);
            first_e = -1; last_e = -1; seen = 0;
            for (int i = 0; i < slot_kinds.size() - first; i++)
                if (slot_kinds[first + i] == EXPEDITE) begin
                    if (first_e < 0) first_e = i;
                    last_e = i;
                    seen++;
                end
            if (seen != count)
                error($sformatf("%s: %0d expedited cells on the wire, expected %0d (slots %s)", name, seen, count, text));
            else if (last_e - first_e + 1 != count)
                error($sformatf("%s: %0d expedited cells spread over %0d slots (slots %s)", name, count, last_e - first_e + 1, text));
        end
    endtask

    integer saved_cells;
    integer saved_sent;
    integer log_start;
    string  kinds;
    logic   random_request_done = 1'b0;
    integer ordinary_seen;
    integer expedite_seen;
    integer saved_idle;
    integer commit_cycle;
    integer ordinary_total;
    integer expedite_total;

    initial begin
        write_cycles(5);
        write_reset = 1'b0;
        fabric_cycles(3);
        @(negedge read_clock);
        receiver_enable = 1'b1;
        read_reset = 1'b0;

        test_begin("training_then_idle");
        fabric_cycles(64 * 32 + 10 * 32);
        if (training_slots != 64)
            error($sformatf("%0d training slots", training_slots));
        if (!link_up)
            error("link not up");
        if (idle_slots < 8)
            error("no idle slots after training");
        if (cells_sent != 0)
            error("cells counted without cells");
        test_end("training_then_idle");

        test_begin("ordinary_cells");
        saved_sent = cells_sent;
        for (int i = 0; i < 24; i++) begin
            write_cell(1'b0, 3'd1 + ($urandom % 7));
            write_cycles($urandom % 40);
        end
        wait_sent(5000);
        fabric_cycles(100);
        if (cells_sent - saved_sent != 24)
            error($sformatf("cells sent count %0d", cells_sent - saved_sent));
        if (ordinary_started != 8'(ordinary_written))
            error("ordinary started count");
        if (ordinary_released != ordinary_committed)
            error("released pointer did not catch up");
        test_end("ordinary_cells");

        test_begin("expedite_next_boundary");
        // a backlog of ordinary cells, then an expedited cell goes at the next slot decided
        for (int i = 0; i < 8; i++)
            write_cell(1'b0, 3'd7);
        fabric_cycles(70);
        ordinary_after_expedite_commit = 0;
        write_cell(1'b1, 3'd3);
        commit_cycle = expedite_commit_cycle;
        saved_cells = expedite_slots;
        while (expedite_slots == saved_cells && fabric_cycle < commit_cycle + 400)
            @(negedge read_clock);
        $display("    expedited cell complete on the wire %0d word cycles after its commit, %0d ordinary cells before it",
                 last_expedite_cycle - commit_cycle, ordinary_after_expedite_commit);
        if (expedite_slots == saved_cells)
            error("expedited cell not sent");
        // at most the cell on the wire and the one already chosen at word 25
        if (ordinary_after_expedite_commit > 2)
            error("expedited cell did not go at the next boundary");
        if (last_expedite_cycle - commit_cycle > 3 * 32 + 16)
            error("expedited cell late");
        wait_sent(5000);
        if (expedite_started != 8'(expedite_written))
            error("expedite started count");
        test_end("expedite_next_boundary");

        test_begin("expedite_four_slots");
        // four expedited cells committed back to back fill slots 8 to 11 and go in four slots in a row
        fabric_cycles(100);
        log_start = slot_kinds.size();
        saved_cells = fabric_cycle;
        for (int i = 0; i < 4; i++)
            write_cell(1'b1, 3'd1 + 3'(2 * i % 7));
        if (fabric_cycle - saved_cells > 2 * 32)
            error($sformatf("four expedited cells took %0d word cycles to commit, the writer waited for a slot", fabric_cycle - saved_cells));
        wait_sent(2000);
        fabric_cycles(100);
        check_expedite_run(log_start, 4, "four expedited cells");
        if (expedite_started != 8'(expedite_written) || expedite_released != expedite_committed)
            error("expedite started or released count after four cells");
        test_end("expedite_four_slots");

        test_begin("expedite_stream");
        // a stream of expedited cells, each slot rewritten as soon as it is released: one a slot, in
        // commit order and intact
        log_start = slot_kinds.size();
        for (int i = 0; i < 24; i++)
            write_cell(1'b1, 3'd1 + 3'(i % 7));
        wait_sent(4000);
        fabric_cycles(100);
        check_expedite_run(log_start, 24, "stream of 24 expedited cells");
        if (expedite_started != 8'(expedite_written) || expedite_released != expedite_committed)
            error("expedite started or released count after the stream");
        test_end("expedite_stream");

        test_begin("ordinary_first");
        // while ordinary cells go first, every choice with an ordinary cell available takes it
        ordinary_first_request = 1'b1;
        fabric_cycles(40);
        log_start = slot_kinds.size();
        for (int i = 0; i < 8; i++)
            write_cell(1'b0, 3'd7);
        for (int i = 0; i < 4; i++)
            write_cell(1'b1, 3'd2);
        wait_sent(4000);
        fabric_cycles(100);
        kinds = kinds_from(log_start);
        ordinary_seen = 0;
        for (int i = log_start; i < slot_kinds.size(); i++) begin
            if (slot_kinds[i] == ORDINARY) ordinary_seen++;
            if (slot_kinds[i] == EXPEDITE && ordinary_seen < 8) begin
                error($sformatf("expedited cell sent after %0d of 8 ordinary cells while ordinary cells go first (slots %s)",
                                ordinary_seen, kinds));
                break;
            end
        end
        // with no ordinary cell the request does not hold expedited cells back
        log_start = slot_kinds.size();
        for (int i = 0; i < 4; i++)
            write_cell(1'b1, 3'd4);
        wait_sent(2000);
        fabric_cycles(100);
        check_expedite_run(log_start, 4, "expedited cells alone while ordinary cells go first");
        // and once it falls, expedited cells go first again
        ordinary_first_request = 1'b0;
        fabric_cycles(40);
        log_start = slot_kinds.size();
        for (int i = 0; i < 8; i++)
            write_cell(1'b0, 3'd7);
        for (int i = 0; i < 3; i++)
            write_cell(1'b1, 3'd2);
        wait_sent(4000);
        fabric_cycles(100);
        kinds = kinds_from(log_start);
        ordinary_seen = 0;
        expedite_seen = 0;
        for (int i = log_start; i < slot_kinds.size(); i++) begin
            if (slot_kinds[i] == EXPEDITE) expedite_seen++;
            if (slot_kinds[i] == ORDINARY) ordinary_seen++;
            if (i == slot_kinds.size() - 1 && (expedite_seen != 3 || ordinary_seen != 8))
                error($sformatf("%0d expedited and %0d ordinary cells sent, expected 3 and 8 (slots %s)", expedite_seen, ordinary_seen, kinds));
            if (slot_kinds[i] == ORDINARY && ordinary_seen == 8 && expedite_seen < 3)
                error($sformatf("expedited cells left behind all ordinary ones with the request low (slots %s)", kinds));
        end
        test_end("ordinary_first");

        test_begin("random_crossing");
        // the ordinary-first request changes at random times against the fabric clock
        fork
            begin
                for (int i = 0; i < 150; i++) begin
                    write_cell($urandom % 4 == 0, 3'd1 + ($urandom % 7));
                    write_cycles($urandom % 60);
                end
                random_request_done = 1'b1;
            end
            while (!random_request_done) begin
                #($urandom_range(600, 20) * 1ns);
                ordinary_first_request = $urandom % 2;
            end
        join
        random_request_done = 1'b0;
        ordinary_first_request = 1'b0;
        wait_sent(20000);
        fabric_cycles(100);
        if (ordinary_started != 8'(ordinary_written) || expedite_started != 8'(expedite_written))
            error("started counts differ from cells written");
        test_end("random_crossing");

        test_begin("fabric_reset_mid_cell");
        // cells queued, four expedited cells held back behind ordinary ones, and one on the wire when
        // the link resets; more arrive during reset
        ordinary_first_request = 1'b1;
        for (int i = 0; i < 6; i++)
            write_cell(1'b0, 3'd7);
        for (int i = 0; i < 4; i++)
            write_cell(1'b1, 3'd5);
        if (expedite_started == 8'(expedite_written))
            error("no expedited cell waiting in its slot at the reset");
        while (!(cell_slots > 0 && slot_word == 10))
            @(negedge read_clock);
        ordinary_total = ordinary_written;
        expedite_total = expedite_written;
        @(negedge read_clock);
        read_reset = 1'b1;
        receiver_enable = 1'b0;
        receiver_restart();
        for (int i = 0; i < 3; i++)
            write_cell(1'b0, 3'd2);
        write_cell(1'b1, 3'd7);
        write_cycles(20);
        fabric_cycles(10);
        if (ordinary_started != 8'(ordinary_written))
            error($sformatf("flushed ordinary cells not counted as started: %0d of %0d",
                            ordinary_started, ordinary_written));
        if (expedite_started != 8'(expedite_written))
            error($sformatf("flushed expedited cells not counted as started: %0d of %0d", expedite_started, expedite_written));
        if (ordinary_released != ordinary_committed || expedite_released != expedite_committed)
            error("flush did not release every slot");
        if (link_up)
            error("link up in reset");
        expected_ordinary.delete();
        expected_expedite.delete();
        ordinary_first_request = 1'b0;
        @(negedge read_clock);
        read_reset = 1'b0;
        receiver_enable = 1'b1;
        // first cells right after the reset ends, sent after the new training
        write_cell(1'b0, 3'd4);
        write_cell(1'b1, 3'd1);
        write_cell(1'b0, 3'd6);
        fabric_cycles(64 * 32 + 64);
        if (!link_up || training_slots != 64)
            error("link did not retrain after its reset");
        wait_sent(4000);
        test_end("fabric_reset_mid_cell");

        test_begin("sram_reset_keeps_cells");
        // committed cells survive a reset of the SRAM side, a half-written cell does not commit
        saved_sent = cells_sent;
        for (int i = 0; i < 4; i++)
            write_cell(1'b0, 3'd7);
        @(negedge write_clock);
        payload_write   = 1'b1;
        payload_address = {1'b0, issued[2:0], 3'd0};
        payload_data    = 64'h1234;
        @(negedge write_clock);
        payload_write = 1'b0;
        write_reset   = 1'b1;
        header_write  = 1'b1;
        header_slot   = {1'b0, issued[2:0]};
        write_cycles(4);
        header_write = 1'b0;
        write_reset  = 1'b0;
        write_cycles(2);
        wait_sent(4000);
        fabric_cycles(200);
        if (cells_sent - saved_sent != 4)
            error($sformatf("%0d cells sent, expected the 4 committed", cells_sent - saved_sent));
        if (ordinary_committed != issued)
            error("commit pointer moved in reset");
        test_end("sram_reset_keeps_cells");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #1ms;
        $display("ERROR: time-out");
        $display("FAIL %s (time-out)", current_test);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
