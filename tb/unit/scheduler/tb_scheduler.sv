// Unit testbench of the scheduler
`timescale 1ns/1ps
`default_nettype none

module tb_scheduler;

    parameter SEED = 1;

    localparam SLOT_CYCLES    = 23;   // one 256 ns cell time at 90 MHz
    localparam COUNT_DELAY    = 90;   // fabric counting delay, 1 us
    localparam MESSAGE_CYCLES = 11;   // one 120 ns credit message
    localparam MESSAGE_DELAY  = 15;   // message start to credit_valid

    reg clock = 1'b0;
    always #5 clock = ~clock;
    reg reset = 1'b1;

    // ------------------------------------------------------------------
    // device under test
    // ------------------------------------------------------------------

    reg  [127:0] queue_ready = 128'd0;
    reg  [127:0] queue_expedite = 128'd0;
    wire [191:0] link_expedite_barrier;
    wire         pick_valid;
    wire [6:0]   pick_queue;
    wire [11:0]  pick_sequence;
    reg          pick_ready = 1'b0;
    reg          credit_valid = 1'b0;
    reg  [6:0]   credit_queue = 7'd0;
    reg  [11:0]  credit_grant = 12'd0;
    reg  [11:0]  credit_received = 12'd0;
    reg          credit_link_up = 1'b1;
    reg  [3:0]   link_up = 4'hf;
    reg  [31:0]  link_ordinary_started = 32'd0;
    reg  [31:0]  link_expedite_started = 32'd0;
    reg  [3:0]   weight_class1 = 4'd4;
    reg  [3:0]   weight_class2 = 4'd2;
    reg  [3:0]   weight_class3 = 4'd1;
    reg          hold_all = 1'b0;
    wire [127:0] queue_credit_ok;
    wire [127:0] queue_clear;
    wire [3:0]   event_pick;
    wire         event_resync;

    scheduler dut (
        .clock (clock), .reset (reset),
        .queue_ready (queue_ready), .queue_expedite (queue_expedite),
        .pick_valid (pick_valid), .pick_queue (pick_queue), .pick_sequence (pick_sequence),
        .pick_ready (pick_ready),
        .credit_valid (credit_valid), .credit_queue (credit_queue), .credit_grant (credit_grant),
        .credit_received (credit_received), .credit_link_up (credit_link_up), .link_up (link_up),
        .link_ordinary_started (link_ordinary_started), .link_expedite_started (link_expedite_started),
        .link_fanout_one (4'd0),
        .weight_class1 (weight_class1), .weight_class2 (weight_class2), .weight_class3 (weight_class3),
        .hold_all (hold_all),
        .queue_credit_ok (queue_credit_ok), .queue_clear (queue_clear),
        .event_pick (event_pick), .event_resync (event_resync),
        .link_expedite_barrier (link_expedite_barrier)
    );

    // ------------------------------------------------------------------
    // bookkeeping
    // ------------------------------------------------------------------

    integer now = 0;
    integer errors = 0;
    integer tests_passed = 0;
    integer tests_failed = 0;
    integer seed_state;

    task automatic error(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            if (errors < 40)
                $display("%0t ERROR: %0s", $time, text);
        end
    endtask

    function automatic integer random_below(input integer limit);
        random_below = $unsigned($random(seed_state)) % limit;
    endfunction

    // ------------------------------------------------------------------
    // queue manager model: ready flags with the queue manager's timing
    // ------------------------------------------------------------------

    integer backlog       [0:127];
    reg     expedite_head [0:127];
    integer busy_until    [0:127];
    integer pick_ready_percent = 100;
    integer picks_total = 0;
    integer picks_per_queue [0:127];
    integer expedite_picks = 0;
    integer expedite_behind_started = 0;
    integer last_pick_time  [0:127];
    integer max_pick_gap    [0:127];

    // ------------------------------------------------------------------
    // SRAM path, link buffers and transmitters
    // ------------------------------------------------------------------

    // cells on their way through the SRAM: per link and kind, in pick order
    integer path_queue    [0:4*2*64-1];
    integer path_sequence [0:4*2*64-1];
    integer path_time     [0:4*2*64-1];
    integer path_serial   [0:4*2*64-1];
    integer path_ring     [0:4*2*64-1];
    integer path_head [0:7];
    integer path_tail [0:7];
    // link buffers; an ordinary cell sent out of ring order stays in its slot until ring order reaches it
    integer buffer_queue    [0:4*2*16-1];
    integer buffer_sequence [0:4*2*16-1];
    integer buffer_serial   [0:4*2*16-1];
    integer buffer_ring     [0:4*2*16-1];
    reg     buffer_sent     [0:4*2*16-1];
    integer buffer_head [0:7];
    integer buffer_tail [0:7];
    // cells on the wire
    integer wire_queue    [0:4*8-1];
    integer wire_sequence [0:4*8-1];
    integer wire_time     [0:4*8-1];
    integer wire_head [0:3];
    integer wire_tail [0:3];

    integer slot_phase [0:3];
    integer started_true [0:7];        // link*2 + kind, ordinary cells in ring order
    integer picked_kind  [0:7];
    integer started_history [0:7][0:3];
    integer flush_pending [0:7];

    // Every pick gets a serial number, and each queue keeps those of its cells not yet started, so
    // that the fabric sees no cell start ahead of an older cell of its queue. The ring index of each
    // ordinary pick gives its queue to the barrier checks.
    integer pick_serial = 0;
    integer unstarted [0:127][$];
    integer expedite_unstarted [0:127];
    integer ring_queue [0:3][0:255];
    integer out_of_order = 0;
    integer barrier_blocked = 0;

    // Barrier entries: checked 4 cycles after the pick against the list at the pick, then held until
    // the expedited cell starts. A base may be a started count of up to 24 cycles without a stall
    // before the pick, because a pick commits before it leaves the port and starts are seen late.
    localparam BARRIER_LATENCY = 4;
    localparam BASE_LAG        = 24;
    integer pending_link [$], pending_entry [$], pending_queue [$], pending_serial [$], pending_due [$];
    integer pending_count [$], pending_total [$], pending_low [$];
    integer entry_serial [0:3][0:3];
    integer entry_value  [0:3][0:3];
    integer count_cycle [0:3][$], count_value [0:3][$];
    integer active_time [0:63];
    integer active_count = 0;
    integer trusted_from [0:7];        // counts from which the scheduler knows every listed cell
    integer barriers_checked = 0, barriers_named = 0;

    // ------------------------------------------------------------------
    // fabric receiver and credit source
    // ------------------------------------------------------------------

    integer received     [0:127];      // cells arrived, in order
    integer counted      [0:127];      // cells counted into credit messages
    integer window       [0:127];
    integer arrival_time [0:128*64-1];
    integer message_queue_next = 0;
    integer message_due   [0:63];
    integer message_q     [0:63];
    integer message_g     [0:63];
    integer message_r     [0:63];
    integer message_head = 0, message_tail = 0;
    integer last_message_time [0:127];
    integer release_after [0:127];     // a pick of the queue needs a message delivered after this
    integer credit_messages_on = 1;
    integer resync_events = 0;

    function automatic integer fabric_grant(input integer q);
        fabric_grant = (counted[q] + window[q]) % 4096;
    endfunction

    task automatic models_clear;
        integer k, j;
        begin
            for (k = 0; k < 128; k = k + 1) begin
                expedite_head[k] = 1'b0;
                busy_until[k] = 0;
                unstarted[k].delete();
                expedite_unstarted[k] = 0;
                picks_per_queue[k] = 0;
                last_pick_time[k] = -1;
                max_pick_gap[k] = 0;
                received[k] = 0;
                counted[k] = 0;
                last_message_time[k] = -1000000;
                release_after[k] = -1000000;
            end
            for (k = 0; k < 8; k = k + 1) begin
                path_head[k] = 0;
                path_tail[k] = 0;
                buffer_head[k] = 0;
                buffer_tail[k] = 0;
                started_true[k] = 0;
                picked_kind[k] = 0;
                flush_pending[k] = 0;
                trusted_from[k] = 0;
                for (j = 0; j < 4; j = j + 1)
                    started_history[k][j] = 0;
            end
            for (k = 0; k < 4; k = k + 1) begin
                wire_head[k] = 0;
                wire_tail[k] = 0;
                slot_phase[k] = random_below(SLOT_CYCLES);
                count_cycle[k].delete();
                count_value[k].delete();
                for (j = 0; j < 4; j = j + 1)
                    entry_serial[k][j] = -1;
            end
            message_head = 0;
            message_tail = 0;
            clear_pending;
        end
    endtask

    task automatic clear_pending;
        begin
            pending_link.delete();
            pending_entry.delete();
            pending_queue.delete();
            pending_serial.delete();
            pending_due.delete();
            pending_count.delete();
            pending_total.delete();
            pending_low.delete();
        end
    endtask

    function automatic bit serial_waiting(input integer q, input integer serial);
        serial_waiting = 0;
        foreach (unstarted[q][i])
            if (unstarted[q][i] == serial)
                serial_waiting = 1;
    endfunction

    task automatic forget_cell(input integer q, input integer serial);
        foreach (unstarted[q][i])
            if (unstarted[q][i] == serial) begin
                unstarted[q].delete(i);
                break;
            end
    endtask

    // a cell starts on link l: none of its queue's older cells may still wait
    task automatic start_cell(input integer l, input integer q, input integer serial, input bit expedited);
        integer e;
        begin
            if (unstarted[q].size() == 0 || unstarted[q][0] != serial) begin
                error("a cell started ahead of an older cell of its queue");
                if (errors < 40)
                    $display("  link %0d %0s cell of queue %0d, %0d older cells of the queue not started",
                             l, expedited ? "expedited" : "ordinary", q, unstarted[q].size());
            end
            forget_cell(q, serial);
            if (expedited)
                for (e = 0; e < 4; e = e + 1)
                    if (entry_serial[l][e] == serial)
                        entry_serial[l][e] = -1;
        end
    endtask

    // The barrier an expedited pick of q must get: entry = the link's expedited picks so far mod 4,
    // which is its expedite started count at its start; base a started count of the window; every
    // listed cell of q within base to base + 3; bit k set exactly for cell base + k picked and of q.
    task automatic take_barrier(input integer q);
        integer l, i, low, window_start;
        begin
            l = q / 4 % 4;
            window_start = active_count > BASE_LAG ? active_time[(active_count - BASE_LAG) % 64] : 0;
            low = started_true[l*2];
            for (i = count_cycle[l].size() - 1; i >= 0; i = i - 1) begin
                low = count_value[l][i];
                if (count_cycle[l][i] <= window_start)
                    break;
            end
            if (started_true[l*2] >= trusted_from[l*2] && started_true[l*2+1] >= trusted_from[l*2+1] &&
                flush_pending[l*2] == 0 && flush_pending[l*2+1] == 0) begin
                pending_link.push_back(l);
                pending_entry.push_back(picked_kind[l*2+1] % 4);
                pending_queue.push_back(q);
                pending_serial.push_back(pick_serial);
                pending_due.push_back(now + BARRIER_LATENCY);
                pending_count.push_back(started_true[l*2]);
                pending_total.push_back(picked_kind[l*2]);
                pending_low.push_back(low);
            end
        end
    endtask

    task automatic check_barrier;
        integer l, e, q, count, total, low, base, behind, i, k;
        reg [11:0] entry;
        reg good, named;
        begin
            l = pending_link[0];
            e = pending_entry[0];
            q = pending_queue[0];
            count = pending_count[0];
            total = pending_total[0];
            low = pending_low[0];
            entry = link_expedite_barrier[48*l + 12*e +: 12];
            base = entry[11:4];
            behind = (count - base + 256) % 256;
            good = 1'b1;
            named = 1'b0;
            for (i = count; i < total; i = i + 1)
                if (ring_queue[l][i % 256] == q)
                    named = 1'b1;
            if (entry[3:0] == 4'd0) begin
                if (named)
                    good = 1'b0;
            end else begin
                if (behind > count - low)
                    good = 1'b0;
                for (i = count; i < total; i = i + 1)
                    if (ring_queue[l][i % 256] == q && (i - (count - behind) > 3))
                        good = 1'b0;
                for (k = 0; k < 4; k = k + 1)
                    if (entry[k] != (count - behind + k < total && ring_queue[l][(count - behind + k) % 256] == q))
                        good = 1'b0;
            end
            if (!good) begin
                error("barrier entry disagrees with the listed cells");
                if (errors < 40) begin
                    $write("  link %0d entry %0d queue %0d: base %0d mask %b, started %0d (window from %0d), listed:",
                           l, e, q, base, entry[3:0], count % 256, low % 256);
                    for (i = low; i < total; i = i + 1)
                        $write(" %0d:q%0d", i % 256, ring_queue[l][i % 256]);
                    $display("");
                end
            end
            if (named)
                barriers_named = barriers_named + 1;
            barriers_checked = barriers_checked + 1;
            entry_serial[l][e] = pending_serial[0];
            entry_value[l][e] = entry;
        end
    endtask

    // ------------------------------------------------------------------
    // one clock of every model
    // ------------------------------------------------------------------

    integer pick_count_since = 0;
    reg     accepted_before = 1'b0;
    integer accepted_queue_before = 0;

    always @(posedge clock) begin : models
        integer k, q, l, kind, index, flushed, delay, slot, barrier_slot;
        reg accepted, blocked, found, barrier_missing;
        reg [11:0] barrier;

        // pick handshake
        accepted = pick_valid && pick_ready && !reset;
        if (accepted) begin
            q = pick_queue;
            l = q / 4 % 4;
            picks_total = picks_total + 1;
            pick_count_since = pick_count_since + 1;
            picks_per_queue[q] = picks_per_queue[q] + 1;
            if (last_pick_time[q] >= 0 && now - last_pick_time[q] > max_pick_gap[q] && backlog[q] > 0)
                max_pick_gap[q] = now - last_pick_time[q];
            last_pick_time[q] = now;
            if (!queue_ready[q] || now < busy_until[q])
                error("pick of a queue that is not ready");
            if (((fabric_grant(q) - pick_sequence + 4096) % 4096) == 0 ||
                ((fabric_grant(q) - pick_sequence + 4096) % 4096) >= 2048)
            begin
                error("pick without a credit");
                if (errors < 6)
                    $display("  q %0d seq %0d fabric grant %0d counted %0d received %0d window %0d dut grant %0d sent %0d state %0d",
                             q, pick_sequence, fabric_grant(q), counted[q], received[q], window[q],
                             dut.grant_memory[q], dut.sent_memory[q], dut.resync[5].state);
            end
            if (last_message_time[q] < release_after[q])
            begin
                error("pick of a held queue before its resynchronizing message");
                if (errors < 5)
                    $display("  q %0d now %0d last message %0d release after %0d state %0d credit link %b",
                        q, now, last_message_time[q], release_after[q], dut.queue_state[2*q +: 2], credit_link_up);
            end
            busy_until[q] = now + 3;
            kind = expedite_head[q] ? 1 : 0;
            if (expedite_head[q]) begin
                expedite_head[q] = 1'b0;
                expedite_picks = expedite_picks + 1;
                if (unstarted[q].size() != 0)
                    expedite_behind_started = expedite_behind_started + 1;
                take_barrier(q);
                expedite_unstarted[q] = expedite_unstarted[q] + 1;
            end else begin
                if (expedite_unstarted[q] != 0)
                    error("ordinary pick while an expedited cell of its queue waits to start");
                backlog[q] = backlog[q] - 1;
                ring_queue[l][picked_kind[l*2] % 256] = q;
            end
            index = l * 2 + kind;
            delay = kind ? 10 + random_below(8) : 20 + random_below(20);
            if (path_tail[index] > path_head[index] &&
                path_time[index * 64 + (path_tail[index] - 1) % 64] > now + delay)
                delay = path_time[index * 64 + (path_tail[index] - 1) % 64] - now;
            path_queue[index * 64 + path_tail[index] % 64] = q;
            path_sequence[index * 64 + path_tail[index] % 64] = pick_sequence;
            path_time[index * 64 + path_tail[index] % 64] = now + delay;
            path_serial[index * 64 + path_tail[index] % 64] = pick_serial;
            path_ring[index * 64 + path_tail[index] % 64] = picked_kind[index];
            path_tail[index] = path_tail[index] + 1;
            picked_kind[index] = picked_kind[index] + 1;
            unstarted[q].push_back(pick_serial);
            pick_serial = pick_serial + 1;
        end
        if (!(pick_valid && !pick_ready)) begin
            active_count = active_count + 1;
            active_time[active_count % 64] = now;
        end
        if (event_pick != (accepted_before ? (4'd1 << (accepted_queue_before / 4 % 4)) : 4'd0))
            error("event_pick disagrees with the picks");
        accepted_before = accepted;
        accepted_queue_before = pick_queue;
        resync_events = resync_events + event_resync;

        // SRAM path into the link buffers; cells for a link that is down are dropped
        for (index = 0; index < 8; index = index + 1)
            while (path_head[index] != path_tail[index] && path_time[index * 64 + path_head[index] % 64] <= now) begin
                if (link_up[index / 2]) begin
                    buffer_queue[index * 16 + buffer_tail[index] % 16] = path_queue[index * 64 + path_head[index] % 64];
                    buffer_sequence[index * 16 + buffer_tail[index] % 16] = path_sequence[index * 64 + path_head[index] % 64];
                    buffer_serial[index * 16 + buffer_tail[index] % 16] = path_serial[index * 64 + path_head[index] % 64];
                    buffer_ring[index * 16 + buffer_tail[index] % 16] = path_ring[index * 64 + path_head[index] % 64];
                    buffer_sent[index * 16 + buffer_tail[index] % 16] = 1'b0;
                    buffer_tail[index] = buffer_tail[index] + 1;
                    // eight ordinary slots; three expedited cells between pick and start
                    if (buffer_tail[index] - buffer_head[index] > (index % 2 ? 3 : 8))
                        error("link buffer overflow");
                end else begin
                    flush_pending[index] = flush_pending[index] + 1;
                    forget_cell(path_queue[index * 64 + path_head[index] % 64], path_serial[index * 64 + path_head[index] % 64]);
                    if (index % 2)
                        expedite_unstarted[path_queue[index * 64 + path_head[index] % 64]] =
                            expedite_unstarted[path_queue[index * 64 + path_head[index] % 64]] - 1;
                end
                path_head[index] = path_head[index] + 1;
            end

        // Transmitters and cell buffers. The oldest expedited cell goes at the next slot unless its
        // barrier names an ordinary cell not yet started; the oldest such cell then goes as soon as it
        // is in the buffer, out of ring order if need be, and else the ring's next ordinary cell. An
        // ordinary cell is counted as started when ring order reaches it.
        for (l = 0; l < 4; l = l + 1) begin
            if (!link_up[l]) begin
                for (k = buffer_head[l*2]; k < buffer_tail[l*2]; k = k + 1)
                    if (!buffer_sent[l*32 + k % 16])
                        forget_cell(buffer_queue[l*32 + k % 16], buffer_serial[l*32 + k % 16]);
                for (k = buffer_head[l*2+1]; k < buffer_tail[l*2+1]; k = k + 1) begin
                    forget_cell(buffer_queue[l*32 + 16 + k % 16], buffer_serial[l*32 + 16 + k % 16]);
                    expedite_unstarted[buffer_queue[l*32 + 16 + k % 16]] = expedite_unstarted[buffer_queue[l*32 + 16 + k % 16]] - 1;
                end
                for (k = 0; k < 4; k = k + 1)
                    entry_serial[l][k] = -1;
                flush_pending[l*2]   = flush_pending[l*2] + buffer_tail[l*2] - buffer_head[l*2];
                flush_pending[l*2+1] = flush_pending[l*2+1] + buffer_tail[l*2+1] - buffer_head[l*2+1];
                buffer_head[l*2]   = buffer_tail[l*2];
                buffer_head[l*2+1] = buffer_tail[l*2+1];
                wire_head[l] = wire_tail[l];
            end else if ((now + slot_phase[l]) % SLOT_CYCLES == 0) begin
                barrier = link_expedite_barrier[48*l + 12*(started_true[l*2+1] % 4) +: 12];
                blocked = 1'b0;
                barrier_slot = -1;
                barrier_missing = 1'b0;
                if (buffer_head[l*2+1] != buffer_tail[l*2+1])
                    for (k = 0; k < 4; k = k + 1)
                        if (barrier[k] && ((barrier[11:4] + k - started_true[l*2]) % 256 + 256) % 256 < 128) begin
                            found = 1'b0;
                            for (slot = buffer_head[l*2]; slot < buffer_tail[l*2]; slot = slot + 1)
                                if (buffer_ring[l*32 + slot % 16] % 256 == (barrier[11:4] + k) % 256) begin
                                    found = 1'b1;
                                    if (!buffer_sent[l*32 + slot % 16]) begin
                                        blocked = 1'b1;
                                        if (barrier_slot < 0 && !barrier_missing)
                                            barrier_slot = slot;
                                    end
                                end
                            if (!found) begin
                                blocked = 1'b1;
                                if (barrier_slot < 0)
                                    barrier_missing = 1'b1;
                            end
                        end
                if (buffer_head[l*2+1] != buffer_tail[l*2+1] && !blocked)
                    slot = -2;
                else if (barrier_slot >= 0)
                    slot = barrier_slot;
                else if (buffer_head[l*2] != buffer_tail[l*2])
                    slot = buffer_head[l*2];
                else
                    slot = -1;
                if (blocked)
                    barrier_blocked = barrier_blocked + 1;
                if (slot != -1) begin
                    index = slot == -2 ? l*32 + 16 + buffer_head[l*2+1] % 16 : l*32 + slot % 16;
                    wire_queue[l * 8 + wire_tail[l] % 8] = buffer_queue[index];
                    wire_sequence[l * 8 + wire_tail[l] % 8] = buffer_sequence[index];
                    wire_time[l * 8 + wire_tail[l] % 8] = now + SLOT_CYCLES;
                    wire_tail[l] = wire_tail[l] + 1;
                    start_cell(l, buffer_queue[index], buffer_serial[index], slot == -2);
                    if (slot == -2) begin
                        expedite_unstarted[buffer_queue[index]] = expedite_unstarted[buffer_queue[index]] - 1;
                        buffer_head[l*2+1] = buffer_head[l*2+1] + 1;
                        started_true[l*2+1] = started_true[l*2+1] + 1;
                    end else begin
                        if (slot != buffer_head[l*2])
                            out_of_order = out_of_order + 1;
                        buffer_sent[index] = 1'b1;
                        while (buffer_head[l*2] != buffer_tail[l*2] && buffer_sent[l*32 + buffer_head[l*2] % 16]) begin
                            buffer_head[l*2] = buffer_head[l*2] + 1;
                            started_true[l*2] = started_true[l*2] + 1;
                        end
                    end
                end
            end
            // flushed cells are counted as started, at most two a cycle
            for (kind = 0; kind < 2; kind = kind + 1) begin
                index = l * 2 + kind;
                flushed = flush_pending[index] > 2 ? 2 : flush_pending[index];
                started_true[index] = started_true[index] + flushed;
                flush_pending[index] = flush_pending[index] - flushed;
            end
            // between pick and start: at most four ordinary cells and three expedited cells
            if (picked_kind[l*2] - started_true[l*2] > 4)
                error("more than four ordinary cells between pick and start");
            if (picked_kind[l*2+1] - started_true[l*2+1] > 3)
                error("more than three expedited cells between pick and start");

            if (count_value[l].size() == 0 || count_value[l][count_value[l].size() - 1] != started_true[l*2]) begin
                count_cycle[l].push_back(now);
                count_value[l].push_back(started_true[l*2]);
            end
            while (count_cycle[l].size() > 1 && count_cycle[l][1] < now - 5000) begin
                count_cycle[l].delete(0);
                count_value[l].delete(0);
            end
        end

        // barrier entries when due, then held until their expedited cell starts
        while (pending_due.size() != 0 && pending_due[0] <= now) begin
            if (serial_waiting(pending_queue[0], pending_serial[0]))
                check_barrier;
            pending_link.delete(0);
            pending_entry.delete(0);
            pending_queue.delete(0);
            pending_serial.delete(0);
            pending_due.delete(0);
            pending_count.delete(0);
            pending_total.delete(0);
            pending_low.delete(0);
        end
        for (l = 0; l < 4; l = l + 1)
            for (k = 0; k < 4; k = k + 1)
                if (entry_serial[l][k] >= 0 && link_expedite_barrier[48*l + 12*k +: 12] != entry_value[l][k][11:0]) begin
                    error("a barrier entry changed before its expedited cell started");
                    if (errors < 40)
                        $display("  link %0d entry %0d: %h became %h", l, k, entry_value[l][k][11:0], link_expedite_barrier[48*l + 12*k +: 12]);
                    entry_serial[l][k] = -1;
                end

        // fabric receiver
        for (l = 0; l < 4; l = l + 1)
            while (wire_head[l] != wire_tail[l] && wire_time[l * 8 + wire_head[l] % 8] <= now) begin
                q = wire_queue[l * 8 + wire_head[l] % 8];
                if (wire_sequence[l * 8 + wire_head[l] % 8] != received[q] % 4096) begin
                    error("cell arrived out of sequence");
                    received[q] = wire_sequence[l * 8 + wire_head[l] % 8];
                end
                arrival_time[q * 64 + received[q] % 64] = now;
                received[q] = received[q] + 1;
                wire_head[l] = wire_head[l] + 1;
            end

        // started counters reach the core a few cycles late
        for (index = 0; index < 8; index = index + 1) begin
            for (k = 3; k > 0; k = k - 1)
                started_history[index][k] = started_history[index][k-1];
            started_history[index][0] = started_true[index];
        end
        for (l = 0; l < 4; l = l + 1) begin
            link_ordinary_started[8*l +: 8] <= started_history[l*2][3] % 256;
            link_expedite_started[8*l +: 8] <= started_history[l*2+1][3] % 256;
        end

        // credit messages, one every 120 ns in queue order
        credit_valid <= 1'b0;
        if (credit_messages_on && now % MESSAGE_CYCLES == 0) begin
            q = message_queue_next;
            message_queue_next = (message_queue_next + 1) % 128;
            while (counted[q] < received[q] && arrival_time[q * 64 + counted[q] % 64] <= now - COUNT_DELAY)
                counted[q] = counted[q] + 1;
            message_due[message_tail % 64] = now + MESSAGE_DELAY;
            message_q[message_tail % 64] = q;
            message_g[message_tail % 64] = fabric_grant(q);
            message_r[message_tail % 64] = counted[q] % 4096;
            message_tail = message_tail + 1;
        end
        if (message_head != message_tail && message_due[message_head % 64] <= now) begin
            if (credit_link_up) begin
                credit_valid    <= 1'b1;
                credit_queue    <= message_q[message_head % 64];
                credit_grant    <= message_g[message_head % 64];
                credit_received <= message_r[message_head % 64];
                last_message_time[message_q[message_head % 64]] = now;
            end
            message_head = message_head + 1;
        end

        // queue manager flags for the next cycle
        for (q = 0; q < 128; q = q + 1) begin
            queue_ready[q]    <= (backlog[q] > 0 || expedite_head[q]) && now + 1 >= busy_until[q];
            queue_expedite[q] <= expedite_head[q];
        end
        pick_ready <= random_below(100) < pick_ready_percent;

        now = now + 1;
    end

    // every cell between pick and start keeps its queue in flight
    integer clear_cancels = 0;
    genvar listed_link;
    generate
        for (listed_link = 0; listed_link < 4; listed_link = listed_link + 1) begin : listed
            always @(posedge clock)
                if (!reset && dut.link[listed_link].pop_clear && dut.link[listed_link].fresh &&
                    dut.link[listed_link].index == dut.link[listed_link].pop_clear_index)
                    clear_cancels = clear_cancels + 1;

            always @(negedge clock) begin : check
                integer i;
                reg [4:0] entry;
                if (!reset) begin
                    for (i = 0; i < 4; i = i + 1)
                        if (i < dut.link[listed_link].ordinary_count) begin
                            entry = dut.link[listed_link].ordinary_entry[(dut.link[listed_link].ordinary_read + i) % 4];
                            if (!dut.in_flight[{entry[4:2], listed_link[1:0], entry[1:0]}])
                                error("a listed ordinary cell's queue is not in flight");
                        end
                    for (i = 0; i < 3; i = i + 1)
                        if (i < dut.link[listed_link].expedite_count) begin
                            entry = dut.link[listed_link].expedite_entry[(dut.link[listed_link].expedite_read + i) % 4];
                            if (!dut.in_flight[{entry[4:2], listed_link[1:0], entry[1:0]}])
                                error("a listed expedited cell's queue is not in flight");
                        end
                end
            end
        end
    endgenerate

    // queue 5: time from its release to its next hold
    integer starve_released = 0;
    integer starve_held = -1;
    reg [1:0] starve_state_before = 2'd1;
    always @(posedge clock) begin
        if (dut.resync[5].state == 2'd0 && starve_state_before != 2'd0)
            starve_released = now;
        if (dut.resync[5].state == 2'd1 && starve_state_before == 2'd0)
            starve_held = now - starve_released;
        starve_state_before = dut.resync[5].state;
    end

    // ------------------------------------------------------------------
    // helpers
    // ------------------------------------------------------------------

    task automatic wait_cycles(input integer cycles);
        repeat (cycles) @(posedge clock);
    endtask

    task automatic finish_test(input [8*48-1:0] name, input integer errors_before);
        begin
            $display("     %0d picks, %0d expedited, %0d resync events, cycle %0d",
                     picks_total, expedite_picks, resync_events, now);
            if (errors == errors_before) begin
                tests_passed = tests_passed + 1;
                $display("PASS %0s", name);
            end else begin
                tests_failed = tests_failed + 1;
                $display("FAIL %0s (%0d errors)", name, errors - errors_before);
            end
        end
    endtask

    task automatic mark_held(input integer first, input integer last_queue, input integer from_time);
        integer k;
        for (k = first; k <= last_queue; k = k + 1)
            release_after[k] = from_time;
    endtask

    // core reset with the SRAM flush: cells still in the SRAM path are lost
    task automatic core_reset(input integer flush_cycles);
        integer k;
        begin
            reset = 1'b1;
            hold_all = 1'b1;
            for (k = 0; k < 8; k = k + 1) begin
                while (path_head[k] != path_tail[k]) begin
                    forget_cell(path_queue[k * 64 + path_head[k] % 64], path_serial[k * 64 + path_head[k] % 64]);
                    if (k % 2)
                        expedite_unstarted[path_queue[k * 64 + path_head[k] % 64]] =
                            expedite_unstarted[path_queue[k * 64 + path_head[k] % 64]] - 1;
                    path_head[k] = path_head[k] + 1;
                end
                picked_kind[k] = started_true[k] + buffer_tail[k] - buffer_head[k];
                trusted_from[k] = picked_kind[k] + flush_pending[k];
            end
            clear_pending;
            for (k = 0; k < 16; k = k + 1)
                entry_serial[k / 4][k % 4] = -1;
            wait_cycles(4);
            #1 reset = 1'b0;
            mark_held(0, 127, now + 180);
            wait_cycles(flush_cycles);
            hold_all = 1'b0;
        end
    endtask

    task automatic fresh_start;
        begin
            models_clear;
            pick_ready_percent = 100;
            credit_link_up = 1'b1;
            link_up = 4'hf;
            credit_messages_on = 1;
            weight_class1 = 4'd4;
            weight_class2 = 4'd2;
            weight_class3 = 4'd1;
            core_reset(20);
            // every queue starts held until a message after its guard
            wait_cycles(2000);
        end
    endtask

    function automatic integer class_picks(input integer link_number, input integer class_number);
        integer d;
        begin
            class_picks = 0;
            for (d = 0; d < 8; d = d + 1)
                class_picks = class_picks + picks_per_queue[d * 16 + link_number * 4 + class_number];
        end
    endfunction

    task automatic clear_pick_counts;
        integer k;
        for (k = 0; k < 128; k = k + 1) begin
            picks_per_queue[k] = 0;
            max_pick_gap[k] = 0;
            last_pick_time[k] = -1;
        end
    endtask

    // ------------------------------------------------------------------
    // tests
    // ------------------------------------------------------------------

    // small windows, stalls on the pick port: credit, room and sequence checks run all the time
    task automatic test_credit_and_room;
        integer errors_start, k;
        begin
            errors_start = errors;
            // queue 77 is granted 3000 cells ahead, which counts as no credit at all; class 0 keeps
            // a small window, or it would rightly take most of every link
            for (k = 0; k < 128; k = k + 1) begin
                window[k] = k == 77 ? 3000 : k % 4 == 0 ? 1 + random_below(2) : 1 + random_below(6);
                backlog[k] = 1000000;
            end
            fresh_start;
            pick_ready_percent = 70;
            wait_cycles(60000);
            for (k = 0; k < 128; k = k + 1)
                if (k != 77 && picks_per_queue[k] < 10)
                    error("a queue with credit and cells made no progress");
            if (picks_per_queue[77] != 0)
                error("a window of 2048 or more was taken as credit");
            finish_test("credit gating and link room", errors_start);
        end
    endtask

    // every queue backlogged with a wide window: each gets its turn
    task automatic test_no_starvation;
        integer errors_start, k, worst;
        begin
            errors_start = errors;
            // class 0 is held to a small window, or it would rightly take every link
            for (k = 0; k < 128; k = k + 1) begin
                window[k] = k % 4 == 0 ? 2 : 64;
                backlog[k] = 1000000;
            end
            fresh_start;
            wait_cycles(3000);
            clear_pick_counts;
            wait_cycles(60000);
            worst = 0;
            for (k = 0; k < 128; k = k + 1)
                if (max_pick_gap[k] > worst)
                    worst = max_pick_gap[k];
            $display("     longest wait between picks of a backlogged queue: %0d cycles", worst);
            // a class 3 queue gets one cell in 7 of what class 0 leaves, shared by 8 destinations
            if (worst > 5000)
                error("a backlogged queue waited too long");
            for (k = 0; k < 128; k = k + 1)
                if (picks_per_queue[k] == 0)
                    error("a backlogged queue was never picked");
            finish_test("no starvation", errors_start);
        end
    endtask

    // classes 1..3 backlogged on link 0, class 0 and 1..3 on link 1
    task automatic test_priorities;
        integer errors_start, d, c, p1, p2, p3, total;
        begin
            errors_start = errors;
            for (d = 0; d < 128; d = d + 1) begin
                window[d] = 64;
                backlog[d] = 0;
            end
            for (d = 0; d < 8; d = d + 1)
                for (c = 0; c < 4; c = c + 1) begin
                    backlog[d * 16 + c] = c == 0 ? 0 : 1000000;
                    backlog[d * 16 + 4 + c] = (c == 0 && d > 1) ? 0 : 1000000;
                end
            fresh_start;
            wait_cycles(3000);
            clear_pick_counts;
            wait_cycles(80000);
            p1 = class_picks(0, 1);
            p2 = class_picks(0, 2);
            p3 = class_picks(0, 3);
            total = p1 + p2 + p3;
            $display("     link 0 shares, weights 4:2:1: %0d %0d %0d", p1, p2, p3);
            if (p1 * 7 < total * 4 - total / 10 || p1 * 7 > total * 4 + total / 10 ||
                p2 * 7 < total * 2 - total / 10 || p2 * 7 > total * 2 + total / 10 ||
                p3 * 7 < total - total / 10 || p3 * 7 > total + total / 10)
                error("weighted round robin shares off");
            $display("     link 1: class 0 %0d, classes 1..3 %0d", class_picks(1, 0),
                     class_picks(1, 1) + class_picks(1, 2) + class_picks(1, 3));
            if (class_picks(1, 1) + class_picks(1, 2) + class_picks(1, 3) != 0 || class_picks(1, 0) == 0)
                error("class 0 not served strictly first");
            // other weights
            weight_class1 = 4'd1;
            weight_class2 = 4'd1;
            weight_class3 = 4'd3;
            wait_cycles(3000);
            clear_pick_counts;
            wait_cycles(60000);
            p1 = class_picks(0, 1);
            p2 = class_picks(0, 2);
            p3 = class_picks(0, 3);
            total = p1 + p2 + p3;
            $display("     link 0 shares, weights 1:1:3: %0d %0d %0d", p1, p2, p3);
            if (p3 * 5 < total * 3 - total / 10 || p3 * 5 > total * 3 + total / 10 ||
                p1 * 5 < total - total / 10 || p1 * 5 > total + total / 10)
                error("weighted round robin shares off for 1:1:3");
            finish_test("class 0 strict and WRR shares", errors_start);
        end
    endtask

    // expedited first cells go ahead of everything on their link, up to three in flight
    task automatic test_expedite;
        integer errors_start, k, q, picks_before, start, waited, worst, expedite_attempts;
        integer expedite_behind, worst_behind, picked_behind, behind_before, behind_total_before;
        begin
            errors_start = errors;
            expedite_attempts = 0;
            expedite_behind = 0;
            worst_behind = 0;
            behind_total_before = expedite_behind_started;
            out_of_order = 0;
            barrier_blocked = 0;
            for (k = 0; k < 128; k = k + 1) begin
                window[k] = 64;
                backlog[k] = k % 4 == 0 ? 0 : 1000000;
            end
            fresh_start;
            wait_cycles(3000);
            worst = 0;
            for (k = 0; k < 60; k = k + 1) begin
                // a fanout-one copy enters an empty class 0 queue on a busy link
                q = 4 * random_below(4) + 16 * random_below(8);
                if (backlog[q] == 0 && !expedite_head[q] && queue_clear[q] && queue_credit_ok[q]) begin
                    expedite_head[q] = 1'b1;
                    backlog[q] = random_below(3);
                    start = now;
                    waited = 0;
                    while (expedite_head[q] && waited < 2000) begin
                        @(posedge clock);
                        waited = waited + 1;
                    end
                    if (expedite_head[q])
                        error("expedited first cell not picked");
                    if (now - start > worst)
                        worst = now - start;
                end
                wait_cycles(random_below(100));
            end
            // several at once on one link: up to three in flight, the in-flight check counts them
            for (k = 0; k < 4; k = k + 1)
                if (queue_clear[16 * k] && queue_credit_ok[16 * k] && backlog[16 * k] == 0) begin
                    expedite_head[16 * k] = 1'b1;
                    backlog[16 * k] = 0;
                end
            wait_cycles(2000);
            // a copy right behind the last cell of its queue's earlier copy: the expedited cell is
            // picked within a few cycles, mostly before that cell has started, and its barrier
            // sends that cell first
            picked_behind = 0;
            for (k = 0; k < 40; k = k + 1) begin
                q = 4 * random_below(4) + 16 * random_below(8);
                if (backlog[q] == 0 && !expedite_head[q] && queue_clear[q] && queue_credit_ok[q]) begin
                    backlog[q] = 1;
                    waited = 0;
                    while (backlog[q] != 0 && waited < 2000) begin
                        @(posedge clock);
                        waited = waited + 1;
                    end
                    if (!queue_clear[q]) begin
                        expedite_head[q] = 1'b1;
                        expedite_behind = expedite_behind + 1;
                        start = now;
                        behind_before = expedite_behind_started;
                        waited = 0;
                        while (expedite_head[q] && waited < 2000) begin
                            @(posedge clock);
                            waited = waited + 1;
                        end
                        if (expedite_head[q])
                            error("expedited first cell behind a cell in flight not picked");
                        else if (now - start > worst_behind)
                            worst_behind = now - start;
                        picked_behind = picked_behind + expedite_behind_started - behind_before;
                    end
                end
                wait_cycles(random_below(100));
            end
            // copies arrive right behind the last cell of an earlier copy and are marked expedited
            // whenever their queue is empty with a credit; the fabric checks the order
            for (k = 0; k < 400; k = k + 1) begin
                q = 4 * random_below(4) + 16 * random_below(8);
                if (backlog[q] == 0 && !expedite_head[q]) begin
                    if (queue_credit_ok[q]) begin
                        if (!queue_clear[q])
                            expedite_behind = expedite_behind + 1;
                        expedite_head[q] = 1'b1;
                        backlog[q] = random_below(2);
                        expedite_attempts = expedite_attempts + 1;
                    end else begin
                        backlog[q] = 1 + random_below(3);
                    end
                end
                wait_cycles(1 + random_below(12));
            end
            wait_cycles(3000);
            for (q = 0; q < 128; q = q + 1)
                if (expedite_head[q])
                    error("an expedited first cell was never picked");
            $display("     %0d copies marked expedited right behind earlier copies, %0d of them with a cell in flight",
                     expedite_attempts, expedite_behind);
            $display("     longest wait for an expedited pick: %0d cycles, behind a cell of its queue in flight: %0d cycles",
                     worst, worst_behind);
            $display("     %0d of those picked before that cell started, %0d expedited picks with their queue's cell not started in all",
                     picked_behind, expedite_behind_started - behind_total_before);
            $display("     %0d barrier entries checked, %0d naming cells; %0d cells sent out of ring order, %0d choices held by a barrier",
                     barriers_checked, barriers_named, out_of_order, barrier_blocked);
            if (worst_behind > 16)
                error("expedited cell behind a cell of its queue in flight picked late");
            if (picked_behind < 10)
                error("too few expedited cells picked before their queue's cell started");
            if (out_of_order == 0)
                error("no barrier cell was sent out of ring order");
            if (expedite_behind < 20)
                error("too few expedited copies behind a cell in flight");
            if (worst > 4 * SLOT_CYCLES)
                error("expedited cell waited more than a few cell times");
            if (expedite_picks < 30)
                error("too few expedited picks");
            finish_test("expedited first cells", errors_start);
        end
    endtask

    // a core reset with cells in flight: every queue resynchronizes and sequences stay consecutive
    task automatic test_core_reset;
        integer errors_start, k, picks_before;
        begin
            errors_start = errors;
            for (k = 0; k < 128; k = k + 1) begin
                window[k] = k % 4 == 0 ? 2 : 8;
                backlog[k] = 1000000;
            end
            fresh_start;
            wait_cycles(5000);
            core_reset(100);
            picks_before = picks_total;
            wait_cycles(200);
            if (picks_total != picks_before)
                error("picks during the drain and guard after a core reset");
            wait_cycles(30000);
            for (k = 0; k < 128; k = k + 1)
                if (last_message_time[k] < release_after[k])
                    error("a queue never got its resynchronizing message");
            clear_pick_counts;
            wait_cycles(20000);
            for (k = 0; k < 128; k = k + 1)
                if (picks_per_queue[k] == 0) begin
                    error("a queue did not resume after the core reset");
                    if (errors - errors_start == 1)
                        $display("  link0 path %0d/%0d buffer %0d/%0d started %0d picked %0d dut count %0d popped %0d seen %0d quiet %0d pv %b pr %b p1 %b cand %b",
                            path_head[0], path_tail[0], buffer_head[0], buffer_tail[0], started_true[0], picked_kind[0],
                            dut.link[0].ordinary_count, dut.link[0].ordinary_popped, dut.link[0].ordinary_seen, dut.link[0].quiet,
                            pick_valid, pick_ready, dut.p1_valid, dut.candidate_valid);
                    if (errors - errors_start < 4)
                        $display("  q %0d state %0d credit %b ready %b mask %b inflight %b settled %b room %b elig %b window %0d counted %0d received %0d grant %0d sent %0d",
                            k, dut.queue_state[2*k +: 2], dut.credit_ok[k], queue_ready[k], dut.pick_mask[k], dut.in_flight[k],
                            dut.link_settled, dut.link_room, dut.eligible_ordinary[k], window[k], counted[k], received[k],
                            dut.grant_memory[k], dut.sent_memory[k]);
                end
            finish_test("resynchronization after core reset", errors_start);
        end
    endtask

    // Link 2 goes down with cells in flight. Its buffer counts every flushed cell as started, so
    // its queues drain and resynchronize while it is down, none of them is picked until it is back,
    // and all of them resume then.
    task automatic test_link_reset;
        integer errors_start, k, picks_before, link_picks;
        begin
            errors_start = errors;
            for (k = 0; k < 128; k = k + 1) begin
                window[k] = k % 4 == 0 ? 2 : 12;
                backlog[k] = 1000000;
            end
            fresh_start;
            wait_cycles(5000);
            // picks already on their way when the scheduler sees the link go down still leave
            link_up[2] = 1'b0;
            wait_cycles(8);
            for (k = 0; k < 128; k = k + 1)
                if (k / 4 % 4 == 2)
                    release_after[k] = now + 180;
            wait_cycles(12);
            picks_before = 0;
            for (k = 0; k < 128; k = k + 1)
                if (k / 4 % 4 == 2)
                    picks_before = picks_before + picks_per_queue[k];
            wait_cycles(300);
            for (k = 0; k < 128; k = k + 1)
                if (k / 4 % 4 == 2 && !queue_clear[k])
                    error("a queue of a link in reset still shows a cell in flight");
            wait_cycles(2600);
            link_picks = 0;
            for (k = 0; k < 128; k = k + 1)
                if (k / 4 % 4 == 2) begin
                    link_picks = link_picks + picks_per_queue[k];
                    if (!queue_credit_ok[k])
                        error("a queue of a link in reset did not resynchronize");
                end
            if (link_picks != picks_before)
                error("a queue picked while its link was down");
            link_up[2] = 1'b1;
            wait_cycles(30000);
            clear_pick_counts;
            wait_cycles(20000);
            for (k = 0; k < 128; k = k + 1)
                if (picks_per_queue[k] == 0)
                    error("a queue did not resume after the link reset");
            finish_test("link reset", errors_start);
        end
    endtask

    // credit link loss: every queue holds and resynchronizes
    task automatic test_credit_loss;
        integer errors_start, k, t0;
        begin
            errors_start = errors;
            for (k = 0; k < 128; k = k + 1) begin
                window[k] = k % 4 == 0 ? 2 : 10;
                backlog[k] = 1000000;
            end
            fresh_start;
            wait_cycles(5000);
            credit_link_up = 1'b0;
            t0 = now;
            wait_cycles(8);
            mark_held(0, 127, 1000000000);
            wait_cycles(3000);
            // the guard has run out during the outage, so the first fresh message releases a queue
            credit_link_up = 1'b1;
            mark_held(0, 127, now);
            wait_cycles(25000);
            clear_pick_counts;
            wait_cycles(20000);
            for (k = 0; k < 128; k = k + 1)
                if (picks_per_queue[k] == 0)
                    error("a queue did not resume after credit loss");
            finish_test("credit link loss", errors_start);
        end
    endtask

    // latencies: ready flag to pick, credit message to credit flag
    task automatic test_latency;
        integer errors_start, k, t_message, t_credit, t_ready, t_pick;
        begin
            errors_start = errors;
            for (k = 0; k < 128; k = k + 1) begin
                window[k] = k == 9 ? 0 : 4;
                backlog[k] = 0;
            end
            fresh_start;
            window[9] = 4;
            t_message = -1;
            t_credit = -1;
            while (t_credit < 0 && now < 1000000) begin
                @(posedge clock);
                if (credit_valid && credit_queue == 9 && credit_grant != 0 && t_message < 0)
                    t_message = now;
                if (queue_credit_ok[9] && t_message >= 0)
                    t_credit = now;
            end
            wait_cycles(10);
            backlog[9] = 1;
            t_ready = -1;
            t_pick = -1;
            while (t_pick < 0 && now < 1000000) begin
                @(posedge clock);
                if (queue_ready[9] && t_ready < 0)
                    t_ready = now;
                if (pick_valid && pick_queue == 9)
                    t_pick = now;
            end
            $display("     credit_valid to queue_credit_ok: %0d cycles", t_credit - t_message);
            $display("     queue_ready to pick_valid: %0d cycles", t_pick - t_ready);
            if (t_credit - t_message != 5 || t_pick - t_ready != 5)
                error("latencies differ from the documented figures");
            finish_test("latencies", errors_start);
        end
    endtask

    // a queue without credit and with nothing in flight resynchronizes after 50 us
    task automatic test_starving_queue;
        integer errors_start, k, events_before, t0;
        begin
            errors_start = errors;
            // only queue 5 lacks a credit
            for (k = 0; k < 128; k = k + 1) begin
                window[k] = k == 5 ? 0 : 8;
                backlog[k] = 0;
            end
            backlog[5] = 100;
            fresh_start;
            starve_held = -1;
            t0 = now;
            while (starve_held < 0 && now - t0 < 20000)
                @(posedge clock);
            $display("     starving queue held %0d cycles after its release", starve_held);
            if (starve_held < 50 * 90 || starve_held > 60 * 90 + 2)
                error("starvation resync not after 50 to 60 us");
            events_before = resync_events;
            t0 = now;
            while (resync_events == events_before && now - t0 < 20000)
                @(posedge clock);
            if (resync_events == events_before)
                error("starving queue never resynchronized");
            // a grant then lets it go
            window[5] = 4;
            wait_cycles(30000);
            if (picks_per_queue[5] < 4)
                error("queue did not resume after a fresh grant");
            finish_test("resynchronization of a starving queue", errors_start);
        end
    endtask

    // a queue picked again just as its only listed cell starts: the pop must not clear the new pick
    task automatic test_pick_as_last_cell_starts;
        integer errors_start, k, offset, t0, cancels_before;
        begin
            errors_start = errors;
            for (k = 0; k < 128; k = k + 1) begin
                window[k] = 64;
                backlog[k] = 0;
            end
            fresh_start;
            cancels_before = clear_cancels;
            for (offset = 0; offset < 240; offset = offset + 1) begin
                backlog[1] = 1;
                t0 = now;
                while (backlog[1] != 0 && now - t0 < 2000)
                    @(posedge clock);
                wait_cycles(20 + offset % 60);
                backlog[1] = 1;
                wait_cycles(300);
            end
            $display("     %0d pops cancelled by a pick of the same queue", clear_cancels - cancels_before);
            if (clear_cancels == cancels_before)
                error("no pick met the pop of its queue's last listed cell");
            if (picks_per_queue[1] < 400)
                error("queue 1 was not picked for every cell");
            finish_test("pick as the last listed cell starts", errors_start);
        end
    endtask

    // ------------------------------------------------------------------

    initial begin
        seed_state = SEED;
        if ($value$plusargs("seed=%d", seed_state))
            $display("seed %0d", seed_state);
        models_clear;
        test_latency;
        test_credit_and_room;
        test_no_starvation;
        test_priorities;
        test_expedite;
        test_core_reset;
        test_link_reset;
        test_credit_loss;
        test_starving_queue;
        test_pick_as_last_cell_starts;
        $display("%0d passed, %0d failed", tests_passed, tests_failed);
        $finish;
    end

    initial begin
        #100000000;
        $display("global time-out");
        $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
