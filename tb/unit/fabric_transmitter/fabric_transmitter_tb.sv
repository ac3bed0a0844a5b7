// Unit testbench of cell_buffer and fabric_transmitter on unrelated clocks
`timescale 1ns/1ps
`default_nettype none

`ifndef FABRIC_PERIOD
`define FABRIC_PERIOD 8.0024
`endif

module fabric_transmitter_tb;

    // SRAM clock 150 MHz, fabric word clock 125 MHz with a drift of 300 ppm, and the core clock at
    // 90 MHz for the expedite barriers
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
    logic        flush_toggle = 1'b0;

    // core side
    logic [47:0] expedite_barrier = 48'd0;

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
        .expedite_barrier   (expedite_barrier),
        .flush_toggle       (flush_toggle),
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
            if (errors - test_errors <= 12)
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

    // Every cell is numbered at its pick. Ordinary cells take ring positions in pick order and
    // expedited cells take expedite counts in pick order, both counted from zero and never wrapped
    // here. Each cell carries a queue tag, and the cells of one tag must leave in pick order. An SRAM
    // flush drops the picks not yet committed, and the next picks take their ring positions.
    localparam CELLS     = 4096;
    localparam TAGS      = 24;
    localparam TAG_CELLS = 2048;
    localparam PICKED = 0, COMMITTED = 1, SENT = 2, FLUSHED = 3, DROPPED = 4;
    localparam ORDINARY_TAG = 1, EXPEDITE_TAG = 2;

    logic [511:0] cell_image      [0:CELLS-1];
    int           cell_state      [0:CELLS-1];
    bit           cell_expedite   [0:CELLS-1];
    bit           cell_begun      [0:CELLS-1];
    int           cell_tag        [0:CELLS-1];
    int           cell_rank       [0:CELLS-1];
    int           cell_index      [0:CELLS-1];
    int           ring_serial     [0:CELLS-1];
    int           expedite_serial [0:CELLS-1];
    int           barrier_base    [0:CELLS-1];
    logic [3:0]   barrier_mask    [0:CELLS-1];
    int           barrier_void    [0:CELLS-1];   // first ring position an SRAM flush took as started
    real          pick_time       [0:CELLS-1];
    int           tag_serial      [0:TAGS*TAG_CELLS-1];
    int           tag_picked      [0:TAGS-1];
    int           tag_done        [0:TAGS-1];

    integer next_serial      = 1;
    integer ordinary_picked  = 0;
    integer expedite_picked  = 0;
    integer ordinary_written = 0;
    integer expedite_written = 0;
    integer cells_committed  = 0;
    integer cells_done       = 0;
    integer ring_next        = 0;   // oldest ring position neither sent nor flushed
    integer expedite_next    = 0;
    integer ring_begun       = 0;   // oldest ring position whose header has not been on the wire
    integer expedite_begun   = 0;
    integer jumps            = 0;
    integer held_commits     = 0;   // expedited cells committed ahead of a barrier cell
    integer pending_ordinary [$];
    integer pending_expedite [$];

    function automatic bit finished(input integer serial);
        return cell_begun[serial] || cell_state[serial] == SENT || cell_state[serial] == FLUSHED;
    endfunction

    function automatic bit done(input integer serial);
        return cell_state[serial] == SENT || cell_state[serial] == FLUSHED || cell_state[serial] == DROPPED;
    endfunction

    task automatic advance_marks;
        begin
            while (ring_next < ordinary_written && done(ring_serial[ring_next]))
                ring_next = ring_next + 1;
            while (expedite_next < expedite_written && done(expedite_serial[expedite_next]))
                expedite_next = expedite_next + 1;
            while (ring_begun < ordinary_written && finished(ring_serial[ring_begun]))
                ring_begun = ring_begun + 1;
            while (expedite_begun < expedite_written && finished(expedite_serial[expedite_begun]))
                expedite_begun = expedite_begun + 1;
            for (int t = 0; t < TAGS; t++)
                while (tag_done[t] < tag_picked[t] && done(tag_serial[t * TAG_CELLS + tag_done[t]]))
                    tag_done[t] = tag_done[t] + 1;
        end
    endtask

    // absolute started and released counts, followed from the ports
    integer ordinary_started_total  = 0;
    integer expedite_started_total  = 0;
    integer ordinary_released_total = 0;
    logic   count_checks = 1'b1;

    // picks
    function automatic integer new_cell(input bit expedite, input integer tag);
        integer serial;
        serial = next_serial;
        next_serial = next_serial + 1;
        cell_state[serial]    = PICKED;
        cell_expedite[serial] = expedite;
        cell_begun[serial]    = 1'b0;
        cell_tag[serial]      = tag;
        cell_rank[serial]     = tag_picked[tag];
        tag_serial[tag * TAG_CELLS + tag_picked[tag]] = serial;
        tag_picked[tag] = tag_picked[tag] + 1;
        return serial;
    endfunction

    task automatic pick_ordinary(input integer tag, output integer serial);
        begin
            serial = new_cell(1'b0, tag);
            cell_index[serial] = ordinary_picked;
            ring_serial[ordinary_picked] = serial;
            ordinary_picked = ordinary_picked + 1;
            pending_ordinary.push_back(serial);
        end
    endtask

    // The entry is written on the core clock at the pick. It is shared with the expedited cell four
    // back, so the pick waits for that cell's start.
    task automatic pick_expedite(input integer tag, input integer base, input [3:0] mask, output integer serial);
        integer index;
        integer guard;
        begin
            index = expedite_picked;
            guard = 0;
            while (index - expedite_started_total >= 4 && guard < 5000) begin
                @(negedge core_clock);
                guard = guard + 1;
            end
            if (guard >= 5000)
                error($sformatf("expedited cell %0d has not started, so the entry of cell %0d overwrites its entry",
                                index - 4, index));
            serial = new_cell(1'b1, tag);
            cell_index[serial] = index;
            expedite_serial[index] = serial;
            barrier_base[index] = base;
            barrier_mask[index] = mask;
            barrier_void[index] = 1 << 30;
            expedite_picked = expedite_picked + 1;
            @(posedge core_clock);
            expedite_barrier[12 * (index % 4) +: 12] = {8'(base), mask};
            pick_time[serial] = $realtime;
            pending_expedite.push_back(serial);
        end
    endtask

    integer slot_kinds [$];       // per slot after training
    integer slot_serials [$];     // the cell of each slot, -1 for idle

    // SRAM side writer, the controller's part: byte 5 of the header marks an expedited cell and byte 1
    // holds the tag. Expedited cells take slot 8 + issued_expedite[1:0] while fewer than four are
    // committed and not released.
    logic [3:0]  issued = 4'd0;
    logic [2:0]  issued_expedite = 3'd0;
    integer      expedite_commit_cycle = 0;
    integer      commit_slot = 0;        // slots complete at the receiver when the last cell committed

    task automatic write_pending(input expedite, input [2:0] words);
        logic [511:0] image;
        logic [63:0]  header;
        logic [3:0]   slot;
        integer       serial;
        integer       index;
        integer       j;
        begin
            if (expedite ? pending_expedite.size() == 0 : pending_ordinary.size() == 0) begin
                error("testbench writes a cell that was not picked");
                return;
            end
            serial = expedite ? pending_expedite.pop_front() : pending_ordinary.pop_front();
            index  = cell_index[serial];

            // wait for room as the controller does
            if (expedite) begin
                while (3'(issued_expedite - expedite_released) >= 3'd4)
                    @(negedge write_clock);
                slot = 4'd8 + {2'b00, issued_expedite[1:0]};
                if (count_checks && index >= 4 && !finished(expedite_serial[index - 4]))
                    error($sformatf("slot %0d rewritten before expedited cell %0d in it started", slot, index - 4));
            end else begin
                while (issued - ordinary_released >= 4'd8)
                    @(negedge write_clock);
                slot = {1'b0, issued[2:0]};
                if (count_checks && index >= 8 && !finished(ring_serial[index - 8]))
                    error($sformatf("slot %0d rewritten while the cell at ring position %0d in it has not started",
                                    slot, index - 8));
            end

            header = {16'hC0DE, 8'(expedite), 8'(serial >> 8), 8'(serial), 8'h01, 8'(cell_tag[serial]), 8'h80};
            image = 512'd0;
            image[63:0] = header;
            for (j = 0; j < 7; j++) begin
                if (j < words) begin
                    @(negedge write_clock);
                    payload_write   = 1'b1;
                    payload_address = {slot, 3'(j)};
                    payload_data    = {$urandom, $urandom};
                    image[64*(j+1) +: 64] = payload_data;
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

            // the scheduler writes the barrier at the pick, well over 100 ns before the commit
            if (expedite)
                while ($realtime < pick_time[serial] + 100.0)
                    @(negedge write_clock);

            header_write  = 1'b1;
            header_slot   = slot;
            header_data   = header;
            header_words  = words;
            @(negedge write_clock);
            header_write = 1'b0;

            cell_image[serial] = image;
            cell_state[serial] = COMMITTED;
            cells_committed = cells_committed + 1;
            commit_slot = slot_serials.size();
            if (expedite) begin
                issued_expedite = issued_expedite + 3'd1;
                expedite_written = expedite_written + 1;
                expedite_commit_cycle = fabric_cycle;
                for (int k = 0; k < 4; k++)
                    if (barrier_mask[index][k] && barrier_base[index] + k >= ordinary_written) begin
                        held_commits = held_commits + 1;
                        break;
                    end
            end else begin
                issued = issued + 4'd1;
                ordinary_written = ordinary_written + 1;
            end
        end
    endtask

    // a cell of its own queue, with no barrier
    task automatic write_cell(input expedite, input [2:0] words);
        integer serial;
        begin
            if (expedite)
                pick_expedite(EXPEDITE_TAG, ordinary_started_total, 4'b0000, serial);
            else
                pick_ordinary(ORDINARY_TAG, serial);
            write_pending(expedite, words);
        end
    endtask

    // SRAM flush after a core reset. The reads still queued are dropped, and expedited cells committed
    // by then take every ring position not committed as started.
    integer flush_slot = 0;
    logic   flush_armed = 1'b0;

    task automatic drop_reads;
        integer serial;
        begin
            if (pending_expedite.size() != 0)
                error("testbench flush with an expedited read queued");
            while (pending_ordinary.size() != 0) begin
                serial = pending_ordinary.pop_back();
                cell_state[serial] = DROPPED;
            end
            ordinary_picked = ordinary_written;
            for (int index = expedite_next; index < expedite_written; index++)
                if (barrier_void[index] > ordinary_written)
                    barrier_void[index] = ordinary_written;
            advance_marks();
        end
    endtask

    task automatic sram_flush;
        begin
            drop_reads();
            @(posedge write_clock);
            flush_toggle <= !flush_toggle;
            flush_slot = slot_serials.size();
        end
    endtask

    // The next ordinary pick is the flush's last header, and the toggle flips in the following SRAM
    // cycle, the earliest the controller may flip it. It then crosses one cycle ahead of the commit
    // pointer, which leaves the buffer's input stage a cycle later.
    always @(posedge write_clock)
        if (flush_armed && header_write) begin
            flush_toggle <= !flush_toggle;
            flush_armed  <= 1'b0;
            flush_slot   <= slot_serials.size();
        end

    task automatic sram_flush_after(input [2:0] words);
        begin
            flush_armed = 1'b1;
            write_pending(1'b0, words);
            drop_reads();
        end
    endtask

    // just after a slot choice, so that the next one is 32 word cycles away
    task automatic wait_choice;
        begin
            @(posedge read_clock);
            while (!advance)
                @(posedge read_clock);
            @(negedge write_clock);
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

    // the expedite counts cross as gray code: at most four committed and not released, and the
    // released count steps by one and never back
    logic [2:0]  previous_expedite_released = 3'd0;
    logic [3:0]  previous_ordinary_released = 4'd0;

    always @(posedge write_clock) begin
        if ((^{expedite_committed, expedite_released}) !== 1'bx) begin
            if (3'(expedite_committed - expedite_released) > 3'd4)
                error($sformatf("%0d expedited cells committed and not released", 3'(expedite_committed - expedite_released)));
            if (3'(expedite_released - previous_expedite_released) > 3'd1)
                error($sformatf("expedite released count stepped from %0d to %0d", previous_expedite_released, expedite_released));
        end
        previous_expedite_released <= expedite_released;

        // a slot is released only once ring order has passed its cell
        if ((^ordinary_released) !== 1'bx && ordinary_released != previous_ordinary_released) begin
            ordinary_released_total = ordinary_released_total + 4'(ordinary_released - previous_ordinary_released);
            previous_ordinary_released = ordinary_released;
            if (count_checks && ordinary_released_total > ring_begun)
                error($sformatf("ordinary released count %0d while ring position %0d has not started",
                                ordinary_released_total, ring_begun));
        end
    end

    task automatic receiver_restart;
        begin
            aligned            = 1'b0;
            slot_word          = 0;
            training_slots     = 0;
            seen_non_training  = 1'b0;
        end
    endtask

    // Started counts are checked a while after each step, once the cell taken with it has begun on the
    // wire (about 10 word cycles after the step) and before the next one can (about 42).
    localparam START_CHECK_DELAY = 26;
    integer ordinary_due_cycle [$];
    integer ordinary_due_value [$];
    integer expedite_due_cycle [$];
    integer expedite_due_value [$];
    integer due_value;

    always @(posedge read_clock) begin
        // started counts move by one at most, so they stay gray-safe
        if (ordinary_started - previous_ordinary_started > 8'd1)
            error("ordinary started count jumped");
        if (expedite_started - previous_expedite_started > 8'd1)
            error("expedite started count jumped");
        if ((^{ordinary_started, expedite_started}) !== 1'bx) begin
            if (ordinary_started != previous_ordinary_started) begin
                ordinary_started_total = ordinary_started_total + 8'(ordinary_started - previous_ordinary_started);
                ordinary_due_cycle.push_back(fabric_cycle + START_CHECK_DELAY);
                ordinary_due_value.push_back(ordinary_started_total);
            end
            if (expedite_started != previous_expedite_started) begin
                expedite_started_total = expedite_started_total + 8'(expedite_started - previous_expedite_started);
                expedite_due_cycle.push_back(fabric_cycle + START_CHECK_DELAY);
                expedite_due_value.push_back(expedite_started_total);
            end
            previous_ordinary_started = ordinary_started;
            previous_expedite_started = expedite_started;
        end
        if (ordinary_started_total > ordinary_written)
            error($sformatf("ordinary started count %0d beyond the %0d cells committed", ordinary_started_total, ordinary_written));
        if (expedite_started_total > expedite_written)
            error($sformatf("expedite started count %0d beyond the %0d cells committed", expedite_started_total, expedite_written));
        while (ordinary_due_cycle.size() != 0 && ordinary_due_cycle[0] <= fabric_cycle) begin
            due_value = ordinary_due_cycle.pop_front();
            due_value = ordinary_due_value.pop_front();
            if (count_checks && ring_begun < due_value)
                error($sformatf("ordinary started count reached %0d with ring position %0d not on the wire",
                                due_value, ring_begun));
        end
        while (expedite_due_cycle.size() != 0 && expedite_due_cycle[0] <= fabric_cycle) begin
            due_value = expedite_due_cycle.pop_front();
            due_value = expedite_due_value.pop_front();
            if (count_checks && expedite_begun < due_value)
                error($sformatf("expedite started count reached %0d with expedited cell %0d not on the wire",
                                due_value, expedite_begun));
        end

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
                if (slot_word == 4)
                    cell_begins(slot_data[63:0]);
                if (slot_word == 32) begin
                    slot_word = 0;
                    check_slot(slot_data);
                end
            end
        end
        previous_word = read_reset ? 16'h0000 : link_word;
    end

    task automatic cell_begins(input [63:0] header);
        integer serial;
        begin
            serial = header[39:24];
            if (header[7] && header[63:48] == 16'hC0DE && serial < next_serial) begin
                cell_begun[serial] = 1'b1;
                advance_marks();
            end
        end
    endtask

    function automatic bit in_barrier(input integer index, input integer position);
        return position >= barrier_base[index] && position < barrier_base[index] + 4 &&
               barrier_mask[index][position - barrier_base[index]] && position < barrier_void[index];
    endfunction

    // order rules of one cell as it leaves
    task automatic cell_leaves(input integer serial);
        integer tag;
        integer index;
        integer oldest;
        integer position;
        bit     legal;
        begin
            tag = cell_tag[serial];
            index = cell_index[serial];
            if (cell_rank[serial] != tag_done[tag])
                error($sformatf("cell %0d of queue %0d left ahead of older cell %0d of its queue",
                                serial, tag, tag_serial[tag * TAG_CELLS + tag_done[tag]]));

            if (cell_expedite[serial]) begin
                if (index != expedite_next)
                    error($sformatf("expedited cell %0d left while expedited cell %0d waits", index, expedite_next));
                for (int k = 0; k < 4; k++) begin
                    position = barrier_base[index] + k;
                    if (in_barrier(index, position) && (position >= ordinary_written || !done(ring_serial[position])))
                        error($sformatf("expedited cell %0d left ahead of its barrier cell at ring position %0d",
                                        index, position));
                end
            end else if (index != ring_next) begin
                // out of ring order only as the oldest unsent barrier cell of the oldest expedited cell
                oldest = expedite_next;
                legal = oldest < expedite_written && in_barrier(oldest, index);
                for (int k = 0; k < 4; k++) begin
                    position = barrier_base[oldest] + k;
                    if (legal && in_barrier(oldest, position) && position < index && !done(ring_serial[position]))
                        legal = 1'b0;
                end
                if (!legal)
                    error($sformatf("ordinary cell at ring position %0d left while position %0d waits, not as the oldest barrier cell of expedited cell %0d",
                                    index, ring_next, oldest));
                jumps = jumps + 1;
            end

            cell_state[serial] = SENT;
            cell_begun[serial] = 1'b1;
            cells_done = cells_done + 1;
            advance_marks();
        end
    endtask

    task automatic check_slot(input [511:0] data);
        logic [511:0] training;
        integer       serial;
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
                    slot_serials.push_back(-1);
                end else if (data[7] && data[23:16] == 8'h01 && data[63:48] == 16'hC0DE) begin
                    cell_slots = cell_slots + 1;
                    serial = data[39:24];
                    slot_kinds.push_back(data[47:40] == 8'd1 ? EXPEDITE : ORDINARY);
                    slot_serials.push_back(serial);
                    if (data[47:40] == 8'd1) begin
                        expedite_slots = expedite_slots + 1;
                        last_expedite_cycle = fabric_cycle;
                    end else
                        ordinary_after_expedite_commit = ordinary_after_expedite_commit + 1;

                    // every cell on the wire is the one committed to its slot, and leaves once
                    if (serial >= next_serial || cell_state[serial] == PICKED || cell_state[serial] == DROPPED)
                        error($sformatf("cell %0d on the wire was never committed", serial));
                    else if (cell_state[serial] == SENT)
                        error($sformatf("cell %0d sent twice", serial));
                    else if (cell_state[serial] == FLUSHED)
                        error($sformatf("cell %0d sent after a link reset flushed it", serial));
                    else begin
                        if (data != cell_image[serial]) begin
                            error($sformatf("%s cell %0d differs from the cell committed",
                                            cell_expedite[serial] ? "expedited" : "ordinary", serial));
                            for (int w = 0; w < 8; w++)
                                $display("    word %0d got %h expected %h", w, data[64*w +: 64], cell_image[serial][64*w +: 64]);
                        end
                        cell_leaves(serial);
                    end
                end else
                    error($sformatf("slot neither training, idle nor cell: %h", data[63:0]));
            end
        end
    endtask

    // every committed cell not yet sent is flushed by the link reset in progress
    task automatic flush_marks;
        begin
            for (int serial = 1; serial < next_serial; serial++)
                if (cell_state[serial] == COMMITTED) begin
                    cell_state[serial] = FLUSHED;
                    cells_done = cells_done + 1;
                end
            advance_marks();
            ordinary_due_cycle.delete();
            ordinary_due_value.delete();
            expedite_due_cycle.delete();
            expedite_due_value.delete();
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
            while (cells_done != cells_committed && guard < limit) begin
                @(negedge read_clock);
                guard = guard + 1;
            end
            if (guard >= limit)
                error($sformatf("%0d committed cells not sent", cells_committed - cells_done));
        end
    endtask

    // a cell's header on the wire, or an error after limit word cycles
    task automatic wait_begun(input integer serial, input integer limit);
        integer guard;
        begin
            guard = 0;
            while (!cell_begun[serial] && guard < limit) begin
                @(negedge read_clock);
                guard = guard + 1;
            end
            if (!cell_begun[serial])
                error($sformatf("cell %0d not on the wire within %0d word cycles", serial, limit));
        end
    endtask

    task automatic wait_quiet;
        begin
            wait_sent(4000);
            fabric_cycles(100);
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

    // The slots from index first on, expedited cells by expedite count and ordinary ones by ring position
    function automatic string slots_from(input integer first);
        string text;
        integer serial;
        integer last;
        text = "";
        last = first - 1;
        for (int i = first; i < slot_serials.size(); i++)
            if (slot_serials[i] >= 0)
                last = i;
        for (int i = first; i < slot_serials.size() && i <= last + 3; i++) begin
            serial = slot_serials[i];
            if (serial < 0)
                text = {text, " -"};
            else
                text = $sformatf("%s %s%0d", text, cell_expedite[serial] ? "E" : "O", cell_index[serial]);
        end
        return text;
    endfunction

    function automatic integer slot_of(input integer serial);
        for (int i = slot_serials.size() - 1; i >= 0; i--)
            if (slot_serials[i] == serial)
                return i;
        return -1;
    endfunction

    // once the link is quiet, started and released counts have caught up with every cell committed
    task automatic check_caught_up(input string name);
        begin
            if (ordinary_started != 8'(ordinary_written) || ordinary_released != ordinary_committed ||
                expedite_started != 8'(expedite_written) || expedite_released != expedite_committed)
                error($sformatf("%s: ordinary started %0d and released %0d of %0d committed, expedited started %0d and released %0d of %0d",
                                name, ordinary_started, ordinary_released, ordinary_written % 256,
                                expedite_started, expedite_released, expedite_written % 256));
        end
    endtask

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

    // The cells from slot index first on are exactly those of expected_serials, in that order and in
    // consecutive slots
    integer expected_serials [$];
    integer got [$];

    task automatic check_sequence(input integer first, input string name);
        integer first_cell, last_cell;
        string  want;
        bit     same;
        begin
            first_cell = -1;
            last_cell = -1;
            got.delete();
            for (int i = first; i < slot_serials.size(); i++)
                if (slot_serials[i] >= 0) begin
                    got.push_back(slot_serials[i]);
                    if (first_cell < 0) first_cell = i;
                    last_cell = i;
                end
            want = "";
            for (int i = 0; i < expected_serials.size(); i++)
                want = $sformatf("%s %s%0d", want, cell_expedite[expected_serials[i]] ? "E" : "O",
                                 cell_index[expected_serials[i]]);
            same = got.size() == expected_serials.size();
            for (int i = 0; same && i < got.size(); i++)
                if (got[i] != expected_serials[i])
                    same = 1'b0;
            $display("    slots:%s", slots_from(first));
            if (!same)
                error($sformatf("%s: cells left as%s, expected%s", name, slots_from(first), want));
            else if (last_cell - first_cell + 1 != got.size())
                error($sformatf("%s: idle slot among the cells (slots%s)", name, slots_from(first)));
        end
    endtask

    integer saved_cells;
    integer saved_sent;
    integer log_start;
    integer commit_cycle;
    integer ordinary_total;
    integer expedite_total;
    integer base;
    integer front [0:1];
    integer picked [0:9];
    integer late;
    integer late_second;
    integer held;
    integer waited_slots;
    integer before_late;

    // two expedited cells with no barrier, which fill the next two slots
    task automatic pick_front;
        begin
            pick_expedite(EXPEDITE_TAG, ordinary_started_total, 4'b0000, front[0]);
            pick_expedite(EXPEDITE_TAG, ordinary_started_total, 4'b0000, front[1]);
        end
    endtask

    // random traffic built as the scheduler builds it
    localparam RANDOM_CELLS = 420;
    logic   [7:0] core_ordinary_meta, core_ordinary_seen;
    logic   [7:0] core_expedite_meta, core_expedite_seen;
    integer core_ordinary_total = 0;
    integer core_expedite_total = 0;
    logic   scheduler_done = 1'b0;
    integer barrier_picks = 0;

    always @(posedge core_clock) begin
        core_ordinary_meta <= ordinary_started;
        core_ordinary_seen <= core_ordinary_meta;
        core_expedite_meta <= expedite_started;
        core_expedite_seen <= core_expedite_meta;
        if ((^{core_ordinary_meta, core_ordinary_seen, core_expedite_meta, core_expedite_seen}) !== 1'bx) begin
            core_ordinary_total <= core_ordinary_total + 8'(core_ordinary_meta - core_ordinary_seen);
            core_expedite_total <= core_expedite_total + 8'(core_expedite_meta - core_expedite_seen);
        end
    end

    function automatic bit expedite_in_flight(input integer tag);
        for (int index = core_expedite_total; index < expedite_picked; index++)
            if (cell_tag[expedite_serial[index]] == tag)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic random_scheduler;
        integer picks;
        integer tag;
        integer serial;
        integer list_base;
        logic [3:0] mask;
        begin
            picks = 0;
            while (picks < RANDOM_CELLS) begin
                @(posedge core_clock);
                if ($urandom % 200 == 0)
                    repeat ($urandom % 400) @(posedge core_clock);
                if ($urandom % 6 != 0)
                    continue;
                tag = 8 + $urandom % 4;
                if ($urandom % 4 == 0) begin
                    // at most three expedited cells between pick and start
                    if (expedite_picked - core_expedite_total >= 3)
                        continue;
                    // the barrier lists the link's ordinary cells between pick and start, oldest first
                    list_base = core_ordinary_total;
                    mask = 4'b0000;
                    for (int k = 0; k < 4; k++)
                        if (list_base + k < ordinary_picked && cell_tag[ring_serial[list_base + k]] == tag)
                            mask[k] = 1'b1;
                    if (mask != 4'b0000)
                        barrier_picks = barrier_picks + 1;
                    pick_expedite(tag, list_base, mask, serial);
                end else begin
                    // link room of four ordinary cells, and none behind an expedited cell of the queue
                    if (ordinary_picked - core_ordinary_total >= 4 || expedite_in_flight(tag))
                        continue;
                    pick_ordinary(tag, serial);
                end
                picks = picks + 1;
            end
            scheduler_done = 1'b1;
        end
    endtask

    // the SRAM side reads expedited cells first and ordinary ones after random waits
    task automatic random_writer;
        begin
            while (!scheduler_done || pending_ordinary.size() != 0 || pending_expedite.size() != 0) begin
                if (pending_expedite.size() != 0) begin
                    write_pending(1'b1, 3'd1 + ($urandom % 7));
                end else if (pending_ordinary.size() != 0) begin
                    if ($urandom % 3 == 0)
                        write_cycles($urandom % 50);
                    write_pending(1'b0, 3'd1 + ($urandom % 7));
                end else
                    @(negedge write_clock);
            end
        end
    endtask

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
        // a backlog of ordinary cells, then an expedited cell with no barrier goes at the next slot decided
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
        for (int i = 0; i < 4; i++)
            pick_expedite(EXPEDITE_TAG, ordinary_started_total, 4'b0000, picked[i]);
        saved_cells = fabric_cycle;
        for (int i = 0; i < 4; i++)
            write_pending(1'b1, 3'd1 + 3'(2 * i % 7));
        if (fabric_cycle - saved_cells > 2 * 32)
            error($sformatf("four expedited cells took %0d word cycles to commit, the writer waited for a slot", fabric_cycle - saved_cells));
        wait_sent(2000);
        fabric_cycles(100);
        check_expedite_run(log_start, 4, "four expedited cells");
        check_caught_up("after four expedited cells");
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
        check_caught_up("after the stream");
        test_end("expedite_stream");

        test_begin("barrier_jump");
        // The barrier names the fourth of six waiting ordinary cells. It goes as soon as the expedited
        // cell is the oldest, out of ring order, the expedited cell goes next and the ring resumes.
        // Two more ordinary cells wait for slots, so an early release would overwrite a waiting cell.
        wait_quiet();
        log_start = slot_serials.size();
        base = ordinary_picked;
        pick_front();
        for (int i = 0; i < 6; i++)
            pick_ordinary(i == 3 ? 5 : ORDINARY_TAG, picked[i]);
        pick_expedite(5, base, 4'b1000, late);
        for (int i = 6; i < 10; i++)
            pick_ordinary(ORDINARY_TAG, picked[i]);
        write_pending(1'b1, 3'd2);
        write_pending(1'b1, 3'd2);
        for (int i = 0; i < 6; i++)
            write_pending(1'b0, 3'd1);
        write_pending(1'b1, 3'd3);
        fork
            for (int i = 6; i < 10; i++)
                write_pending(1'b0, 3'd7);
            begin
                // the jumped cell counts, and frees its slot, only when ring order reaches it
                wait_begun(late, 4000);
                if (ordinary_started != 8'(base))
                    error($sformatf("ordinary started count %0d with the cell at ring position %0d sent out of ring order, expected %0d",
                                    ordinary_started, base + 3, base % 256));
                write_cycles(12);
                if (ordinary_released != 4'(base))
                    error($sformatf("ordinary released count %0d with the cell at ring position %0d sent out of ring order, expected %0d",
                                    ordinary_released, base + 3, base % 16));
            end
        join
        wait_quiet();
        expected_serials = '{front[0], front[1], picked[3], late, picked[0], picked[1], picked[2], picked[4], picked[5],
                             picked[6], picked[7], picked[8], picked[9]};
        check_sequence(log_start, "one barrier cell");
        check_caught_up("after one barrier cell");
        test_end("barrier_jump");

        test_begin("barrier_two_cells");
        // two barrier cells of the queue go oldest first, both out of ring order, then the expedited cell
        wait_quiet();
        log_start = slot_serials.size();
        base = ordinary_picked;
        pick_front();
        for (int i = 0; i < 4; i++)
            pick_ordinary(i % 2 == 1 ? 6 : ORDINARY_TAG, picked[i]);
        pick_expedite(6, base, 4'b1010, late);
        write_pending(1'b1, 3'd2);
        write_pending(1'b1, 3'd2);
        for (int i = 0; i < 4; i++)
            write_pending(1'b0, 3'd1);
        write_pending(1'b1, 3'd3);
        wait_quiet();
        expected_serials = '{front[0], front[1], picked[1], picked[3], late, picked[0], picked[2]};
        check_sequence(log_start, "two barrier cells");
        check_caught_up("after two barrier cells");
        test_end("barrier_two_cells");

        test_begin("barrier_not_committed");
        // The barrier cell is picked but not yet in the buffer. The expedited cell waits while the
        // ring's cells go and the link idles, and goes right after the barrier cell once it commits.
        wait_quiet();
        log_start = slot_serials.size();
        base = ordinary_picked;
        pick_ordinary(ORDINARY_TAG, picked[0]);
        pick_ordinary(ORDINARY_TAG, picked[1]);
        pick_ordinary(7, picked[2]);
        pick_expedite(7, base, 4'b0100, late);
        write_pending(1'b0, 3'd4);
        write_pending(1'b0, 3'd4);
        write_pending(1'b1, 3'd3);
        fabric_cycles(6 * 32);
        if (cell_state[late] == SENT || cell_begun[late])
            error("expedited cell left ahead of its barrier cell not yet committed");
        if (cell_state[picked[0]] != SENT || cell_state[picked[1]] != SENT)
            error("the ring's cells did not go while the expedited cell waited for its barrier cell");
        waited_slots = 0;
        for (int i = slot_of(picked[1]) + 1; i < slot_serials.size(); i++)
            if (slot_serials[i] < 0)
                waited_slots++;
        if (waited_slots < 2)
            error($sformatf("%0d idle slots while the expedited cell waited, expected the link to idle", waited_slots));
        if (expedite_started != 8'(cell_index[late]))
            error("expedite started count moved while the expedited cell waited");
        write_pending(1'b0, 3'd2);
        before_late = commit_slot;
        wait_quiet();
        if (slot_of(picked[2]) < 0 || slot_of(picked[2]) > before_late + 2)
            error($sformatf("barrier cell went %0d slots after its commit, expected the next choice (slots%s)",
                            slot_of(picked[2]) - before_late, slots_from(log_start)));
        else begin
            expected_serials = '{picked[2], late};
            check_sequence(slot_of(picked[2]), "barrier cell committed late");
        end

        // the same with ring cells still waiting when the barrier cell commits: it goes out of ring order
        log_start = slot_serials.size();
        base = ordinary_picked;
        pick_front();
        pick_ordinary(ORDINARY_TAG, picked[0]);
        pick_ordinary(ORDINARY_TAG, picked[1]);
        pick_ordinary(7, picked[2]);
        pick_expedite(7, base, 4'b0100, late);
        write_pending(1'b1, 3'd2);
        write_pending(1'b1, 3'd2);
        write_pending(1'b0, 3'd3);
        write_pending(1'b0, 3'd3);
        write_pending(1'b1, 3'd3);
        wait_begun(picked[0], 4000);
        write_pending(1'b0, 3'd2);
        wait_quiet();
        expected_serials = '{front[0], front[1], picked[0], picked[2], late, picked[1]};
        check_sequence(log_start, "barrier cell committed behind the ring");
        check_caught_up("after barrier cells not yet committed");
        test_end("barrier_not_committed");

        test_begin("barrier_started");
        // barrier cells that went in ring order before the expedited cell commits do not hold it
        wait_quiet();
        base = ordinary_picked;
        pick_ordinary(8, picked[0]);
        pick_ordinary(8, picked[1]);
        pick_expedite(8, base, 4'b0011, late);
        write_pending(1'b0, 3'd7);
        write_pending(1'b0, 3'd7);
        wait_quiet();
        log_start = slot_serials.size();
        for (int i = 2; i < 6; i++)
            pick_ordinary(ORDINARY_TAG, picked[i]);
        for (int i = 2; i < 6; i++)
            write_pending(1'b0, 3'd7);
        ordinary_after_expedite_commit = 0;
        write_pending(1'b1, 3'd3);
        wait_quiet();
        $display("    slots:%s", slots_from(log_start));
        if (slot_of(late) < 0 || slot_of(late) > commit_slot + 2 || slot_of(late) > slot_of(picked[5]))
            error("expedited cell held by barrier cells that had started in ring order");

        // a barrier cell that went out of ring order, ahead of an expedited cell before, does not
        // hold the next one, while the ring has not reached it
        wait_quiet();
        log_start = slot_serials.size();
        base = ordinary_picked;
        pick_front();
        for (int i = 0; i < 4; i++)
            pick_ordinary(i == 3 ? 9 : ORDINARY_TAG, picked[i]);
        pick_expedite(9, base, 4'b1000, late);
        pick_expedite(9, base, 4'b1000, late_second);
        write_pending(1'b1, 3'd2);
        write_pending(1'b1, 3'd2);
        for (int i = 0; i < 4; i++)
            write_pending(1'b0, 3'd1);
        write_pending(1'b1, 3'd3);
        write_pending(1'b1, 3'd3);
        wait_quiet();
        expected_serials = '{front[0], front[1], picked[3], late, late_second, picked[0], picked[1], picked[2]};
        check_sequence(log_start, "barrier cell sent out of ring order");
        check_caught_up("after started barrier cells");
        test_end("barrier_started");

        test_begin("random_barriers");
        // Random picks of four queues with barriers as the scheduler builds them, and the SRAM side
        // writing expedited cells first. Every cell leaves once and no queue's cells overtake each other.
        saved_cells = jumps;
        saved_sent = cells_committed;
        held = held_commits;
        fork
            random_scheduler();
            random_writer();
        join
        scheduler_done = 1'b0;
        wait_sent(20000);
        fabric_cycles(100);
        $display("    %0d cells, %0d expedited picks with a barrier, %0d of them committed ahead of a barrier cell, %0d cells out of ring order",
                 cells_committed - saved_sent, barrier_picks, held_commits - held, jumps - saved_cells);
        if (barrier_picks == 0 || held_commits == held || jumps == saved_cells)
            error("random traffic made no barrier, no wait for a barrier cell or no jump");
        check_caught_up("after random traffic");
        test_end("random_barriers");

        test_begin("fabric_reset_mid_cell");
        // Cells queued, four expedited cells held back by a barrier cell not yet committed, and one
        // cell on the wire when the link resets; more arrive during reset, the barrier cell among them.
        wait_quiet();
        base = ordinary_picked;
        for (int i = 0; i < 3; i++)
            pick_ordinary(ORDINARY_TAG, picked[i]);
        pick_ordinary(3, held);
        pick_expedite(3, base, 4'b1000, late);
        for (int i = 1; i < 4; i++)
            pick_expedite(EXPEDITE_TAG, base, 4'b0000, picked[3 + i]);
        for (int i = 0; i < 3; i++)
            write_pending(1'b0, 3'd7);
        for (int i = 0; i < 4; i++)
            write_pending(1'b1, 3'd5);
        if (expedite_started == 8'(expedite_written))
            error("no expedited cell waiting in its slot at the reset");
        wait_begun(picked[1], 4000);
        while (slot_word != 10)
            @(negedge read_clock);
        ordinary_total = ordinary_written;
        expedite_total = expedite_written;
        @(negedge read_clock);
        read_reset = 1'b1;
        receiver_enable = 1'b0;
        count_checks = 1'b0;
        receiver_restart();
        write_pending(1'b0, 3'd3);
        for (int i = 0; i < 3; i++)
            write_cell(1'b0, 3'd2);
        write_cell(1'b1, 3'd7);
        write_cycles(20);
        fabric_cycles(10);
        if (ordinary_started != 8'(ordinary_written))
            error($sformatf("flushed ordinary cells not counted as started: %0d of %0d",
                            ordinary_started, ordinary_written % 256));
        if (expedite_started != 8'(expedite_written))
            error($sformatf("flushed expedited cells not counted as started: %0d of %0d", expedite_started, expedite_written % 256));
        if (ordinary_released != ordinary_committed || expedite_released != expedite_committed)
            error("flush did not release every slot");
        if (link_up)
            error("link up in reset");
        flush_marks();
        count_checks = 1'b1;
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

        test_begin("fabric_reset_jumped");
        // The link resets with a cell sent out of ring order and not yet counted, and an expedited
        // cell held by a barrier cell not yet committed. The flush counts every cell once, and
        // afterwards every slot carries new cells, jumped and held ones among them.
        wait_quiet();
        base = ordinary_picked;
        pick_front();
        for (int i = 0; i < 4; i++)
            pick_ordinary(i == 3 ? 10 : ORDINARY_TAG, picked[i]);
        pick_expedite(10, base, 4'b1000, late);
        write_pending(1'b1, 3'd2);
        write_pending(1'b1, 3'd2);
        for (int i = 0; i < 4; i++)
            write_pending(1'b0, 3'd3);
        write_pending(1'b1, 3'd3);
        wait_begun(picked[0], 4000);
        pick_ordinary(11, held);
        pick_expedite(11, base + 1, 4'b1000, late_second);
        write_pending(1'b1, 3'd4);
        wait_begun(picked[1], 4000);
        while (slot_word != 10)
            @(negedge read_clock);
        if (cell_state[picked[3]] != SENT || cell_begun[picked[2]] || cell_begun[late_second] ||
            cell_state[late_second] != COMMITTED || ordinary_started_total > cell_index[picked[2]])
            error($sformatf("link reset not in the jumped and held state (slots%s)", slots_from(slot_of(front[0]))));
        @(negedge read_clock);
        read_reset = 1'b1;
        receiver_enable = 1'b0;
        count_checks = 1'b0;
        receiver_restart();
        write_pending(1'b0, 3'd5);
        write_cell(1'b0, 3'd2);
        write_cycles(20);
        fabric_cycles(10);
        if (ordinary_started_total != ordinary_written)
            error($sformatf("flush counted %0d ordinary cells as started, %0d committed",
                            ordinary_started_total, ordinary_written));
        if (expedite_started_total != expedite_written)
            error($sformatf("flush counted %0d expedited cells as started, %0d committed",
                            expedite_started_total, expedite_written));
        if (ordinary_released != ordinary_committed || expedite_released != expedite_committed)
            error("flush did not release every slot");
        flush_marks();
        count_checks = 1'b1;
        @(negedge read_clock);
        read_reset = 1'b0;
        receiver_enable = 1'b1;
        fabric_cycles(64 * 32 + 64);
        if (!link_up || training_slots != 64)
            error("link did not retrain after its reset");

        // after the reset: a jump, a held expedited cell, and two turns of the ring
        log_start = slot_serials.size();
        base = ordinary_picked;
        pick_front();
        for (int i = 0; i < 6; i++)
            pick_ordinary(i == 2 ? 12 : ORDINARY_TAG, picked[i]);
        pick_expedite(12, base, 4'b0100, late);
        write_pending(1'b1, 3'd2);
        write_pending(1'b1, 3'd2);
        for (int i = 0; i < 6; i++)
            write_pending(1'b0, 3'd1);
        write_pending(1'b1, 3'd6);
        wait_quiet();
        expected_serials = '{front[0], front[1], picked[2], late, picked[0], picked[1], picked[3], picked[4], picked[5]};
        check_sequence(log_start, "jump after the link reset");
        log_start = slot_serials.size();
        base = ordinary_picked;
        pick_ordinary(ORDINARY_TAG, picked[0]);
        pick_ordinary(13, picked[1]);
        pick_expedite(13, base, 4'b0010, late);
        write_pending(1'b0, 3'd7);
        write_pending(1'b1, 3'd1);
        fabric_cycles(4 * 32);
        if (cell_begun[late])
            error("expedited cell left ahead of its barrier cell after the link reset");
        write_pending(1'b0, 3'd7);
        for (int i = 2; i < 10; i++)
            write_cell(1'b0, 3'd1 + 3'(i % 7));
        wait_quiet();
        expected_serials = '{picked[1], late};
        for (int i = 2; i < 10; i++)
            expected_serials.push_back(ring_serial[cell_index[picked[1]] + i - 1]);
        if (slot_of(picked[1]) < 0)
            error("barrier cell not sent after the link reset");
        else
            check_sequence(slot_of(picked[1]), "held expedited cell after the link reset");
        check_caught_up("after the link reset");
        test_end("fabric_reset_jumped");

        test_begin("flush_dropped_barrier");
        // Two expedited cells committed before an SRAM flush, each held by a cell of its own queue whose
        // read the flush drops. Both wait until the flush toggle arrives, then go at the next two
        // choices, and the dropped positions never count as started. The toggle flips just after a
        // choice, so it must have arrived by the next one.
        wait_quiet();
        log_start = slot_serials.size();
        base = ordinary_picked;
        pick_ordinary(ORDINARY_TAG, picked[0]);
        pick_ordinary(14, picked[1]);
        pick_ordinary(15, picked[2]);
        pick_expedite(14, base, 4'b0010, late);
        pick_expedite(15, base, 4'b0100, late_second);
        write_pending(1'b1, 3'd3);
        write_pending(1'b1, 3'd6);
        write_pending(1'b0, 3'd5);
        fabric_cycles(6 * 32);
        if (cell_begun[late] || cell_begun[late_second])
            error("expedited cell left before the flush while its barrier cell was never committed");
        if (cell_state[picked[0]] != SENT)
            error("the ring's cell did not go while the expedited cells waited");
        if (ordinary_started_total != base + 1 || expedite_started_total != cell_index[late])
            error($sformatf("before the flush: ordinary started %0d, expected %0d, expedited started %0d, expected %0d",
                            ordinary_started_total, base + 1, expedite_started_total, cell_index[late]));
        wait_choice();
        sram_flush();
        wait_quiet();
        if (!cell_begun[late])
            error($sformatf("expedited cell still held after the flush (slots%s)", slots_from(log_start)));
        else begin
            $display("    first expedited cell %0d slots after the flush toggle", slot_of(late) - flush_slot);
            if (slot_of(late) > flush_slot + 2)
                error($sformatf("expedited cell went %0d slots after the flush toggle, expected the next choice (slots%s)",
                                slot_of(late) - flush_slot, slots_from(log_start)));
            expected_serials = '{late, late_second};
            check_sequence(slot_of(late), "expedited cells held by dropped reads");
        end
        if (ordinary_started_total != base + 1)
            error($sformatf("ordinary started count %0d after the flush, expected %0d without the dropped positions",
                            ordinary_started_total, base + 1));
        check_caught_up("after the flush");
        test_end("flush_dropped_barrier");

        test_begin("flush_committed_barrier");
        // The barrier names a cell committed with the flush's last header and a cell whose read the
        // flush dropped. The committed one still goes first, out of ring order, then the expedited cell.
        // Each round commits one SRAM cycle later after the choice, which moves the toggle 1.33 ns
        // against the fabric edges that sample it and the commit pointer.
        for (int round = 0; round < 6; round++) begin
            wait_quiet();
            log_start = slot_serials.size();
            base = ordinary_picked;
            pick_ordinary(ORDINARY_TAG, picked[0]);
            pick_ordinary(16, picked[1]);
            pick_ordinary(16, picked[2]);
            pick_expedite(16, base, 4'b0110, late);
            write_pending(1'b1, 3'd3);
            fabric_cycles(4 * 32);
            if (cell_begun[late])
                error("expedited cell left ahead of barrier cells not yet committed");
            wait_choice();
            write_cycles(round);
            write_pending(1'b0, 3'd2);
            sram_flush_after(3'd1);
            wait_quiet();
            expected_serials = '{picked[1], late, picked[0]};
            check_sequence(log_start, $sformatf("committed barrier cell across the flush, round %0d", round));
            check_caught_up("after the flush with a committed barrier cell");
        end
        test_end("flush_committed_barrier");

        test_begin("flush_new_positions");
        // After the flush new cells take the ring positions of the dropped ones. An expedited cell
        // committed after the flush, whose barrier names such a position, waits for that cell.
        wait_quiet();
        base = ordinary_picked;
        pick_ordinary(17, picked[0]);
        pick_ordinary(17, picked[1]);
        pick_expedite(17, base, 4'b0011, late);
        write_pending(1'b1, 3'd2);
        fabric_cycles(4 * 32);
        if (cell_begun[late])
            error("expedited cell left before the flush while its barrier cells were never committed");
        sram_flush();
        wait_quiet();
        if (!cell_begun[late])
            error("expedited cell committed before the flush still held after it");

        log_start = slot_serials.size();
        pick_ordinary(ORDINARY_TAG, picked[2]);
        pick_ordinary(18, picked[3]);
        pick_expedite(18, base, 4'b0010, late_second);
        write_pending(1'b1, 3'd5);
        fabric_cycles(4 * 32);
        if (cell_begun[late_second])
            error($sformatf("expedited cell committed after the flush left ahead of its barrier cell at ring position %0d, a dropped cell's position",
                            base + 1));
        if (ordinary_started_total != base || expedite_started_total != cell_index[late_second])
            error($sformatf("while held: ordinary started %0d, expected %0d, expedited started %0d, expected %0d",
                            ordinary_started_total, base, expedite_started_total, cell_index[late_second]));
        wait_choice();
        write_pending(1'b0, 3'd3);
        write_pending(1'b0, 3'd3);
        wait_quiet();
        expected_serials = '{picked[3], late_second, picked[2]};
        check_sequence(log_start, "barrier cell at a dropped cell's position");
        check_caught_up("after new cells at the dropped positions");
        test_end("flush_new_positions");

        test_begin("flush_without_expedite");
        // A flush with ordinary cells on their way and no expedited cell committed changes nothing: the
        // ring goes on in order, and a barrier written after it holds its expedited cell as before.
        wait_quiet();
        log_start = slot_serials.size();
        base = ordinary_picked;
        for (int i = 0; i < 3; i++)
            pick_ordinary(ORDINARY_TAG, picked[i]);
        pick_ordinary(19, picked[3]);
        for (int i = 0; i < 3; i++)
            write_pending(1'b0, 3'd7);
        wait_begun(picked[0], 4000);
        sram_flush();
        wait_quiet();
        expected_serials = '{picked[0], picked[1], picked[2]};
        check_sequence(log_start, "ring across a flush");
        if (ordinary_started_total != base + 3)
            error($sformatf("ordinary started count %0d after the flush, expected %0d", ordinary_started_total, base + 3));

        log_start = slot_serials.size();
        pick_ordinary(19, picked[4]);
        pick_expedite(19, base + 3, 4'b0001, late);
        write_pending(1'b1, 3'd4);
        fabric_cycles(4 * 32);
        if (cell_begun[late])
            error("expedited cell committed after a flush without expedited cells left ahead of its barrier cell");
        write_pending(1'b0, 3'd6);
        wait_quiet();
        expected_serials = '{picked[4], late};
        check_sequence(log_start, "barrier after a flush without expedited cells");
        check_caught_up("after a flush without expedited cells");
        test_end("flush_without_expedite");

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
        #2ms;
        $display("ERROR: time-out");
        $display("FAIL %s (time-out)", current_test);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
