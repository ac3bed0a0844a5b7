// Scheduler testbench written from the specification and the interfaces document
`timescale 1ns/1ps
`default_nettype none

module tb_scheduler_spec;
    // Times in core cycles at 90 MHz
    localparam MICROSECOND = 90;
    localparam GUARD_MIN   = 3 * MICROSECOND;
    localparam GUARD_MAX   = 4 * MICROSECOND;
    localparam STARVE_MIN  = 50 * MICROSECOND;
    localparam STARVE_MAX  = 60 * MICROSECOND;
    localparam QUIET       = 64;
    localparam SLOT        = 23;
    localparam ROOM        = 4;
    localparam FLIGHT      = 5;
    localparam MESSAGE     = 11;

    // Allowances for the pipeline, which the documents leave open: a hold or a pick may act a few
    // cycles after its cause, and a queue counts as passed over only after a whole window of it.
    localparam LATENCY     = 4;
    localparam WINDOW      = 48;
    localparam CHOSEN_WAIT = 64;

    // Expedited cells: three places per link. A head counts as passed over only once it could be picked
    // for longer than the longest wait of a pick (14 cycles behind committed picks) and the pick mask
    // after its own last pick.
    localparam EXPEDITE_PLACES = 3;
    localparam ORDER_SLACK     = 16;
    localparam MASK_CYCLES     = 8;

    // Barrier entries. The documents have the entry written when the pick commits and read only after
    // the cell is committed, more than 100 ns later, so we want it in place 4 cycles after the pick
    // leaves the port. A pick may commit 14 cycles before it leaves the port, stalls aside, and the
    // unit sees a start a few cycles late, so its base may be a started count of up to 24 cycles
    // without a stall before the pick.
    localparam BARRIER_LATENCY = 4;
    localparam BASE_LAG        = 24;

    // The documents give no time from a hold to the last pick that may still leave. We allow eight
    // cycles for any hold, and for hold_all, which they do not describe at all.
    localparam HOLD_LATENCY = 8;

    // Link pause. A decision on link_fanout_one stops the link's ordinary loads from its own cycle. An
    // answer on link_fanout_one_answered ends the pause of one decision, and an answer that is also on
    // link_fanout_one_expedited hands it to the link's next expedited pick, whose cell then holds it until
    // it starts. PAUSE_LIMIT cycles after the link's last decision or expedited answer the counts are
    // dropped, which we take to end the pause exactly as an answer in that cycle would. The documents give
    // no time from a load to the port, and leave open whether the answer's own cycle is still paused, so
    // the directed case measures both from the pulse and the answer themselves. A candidate loaded before
    // the decision is still committed: the pick offered, the one behind it and the link's candidate, which
    // leave within 9 cycles in which the port moves. Up to 4 cycles may pass after a pause before the link
    // can load a new candidate.
    localparam PAUSE_LIMIT     = 192;
    localparam LEFTOVER_PICKS  = 3;
    localparam LEFTOVER_CYCLES = 9;
    localparam CANDIDATE_WAIT  = 4;
    localparam PENDING_MAX     = 6;

    reg clock = 0;
    always #5 clock = ~clock;
    integer cycle = 0;
    always @(posedge clock) cycle <= cycle + 1;

    // Unit under test
    reg          reset = 1;
    reg  [127:0] queue_ready = 0, queue_expedite = 0;
    wire [191:0] link_expedite_barrier;
    wire         pick_valid;
    wire [6:0]   pick_queue;
    wire [11:0]  pick_sequence;
    reg          pick_ready = 1;
    reg          credit_valid = 0;
    reg  [6:0]   credit_queue = 0;
    reg  [11:0]  credit_grant = 0, credit_received = 0;
    reg          credit_link_up = 1;
    reg  [3:0]   link_up = 4'hf;
    reg  [3:0]   link_fanout_one = 0, link_fanout_one_answered = 0, link_fanout_one_expedited = 0;
    reg  [7:0]   ordinary_started[4], expedite_started[4];
    reg  [3:0]   weight_class1 = 4, weight_class2 = 2, weight_class3 = 1;
    reg          hold_all = 0;
    wire [127:0] queue_credit_ok, queue_clear;
    wire [3:0]   event_pick;
    wire         event_resync;

    // We read each started input as four 8-bit counts, link n in bits [8n+7:8n], counting cells
    // that have started to serialize on that link (the documents give no format).
    wire [31:0] link_ordinary_started = {ordinary_started[3], ordinary_started[2], ordinary_started[1], ordinary_started[0]};
    wire [31:0] link_expedite_started = {expedite_started[3], expedite_started[2], expedite_started[1], expedite_started[0]};

    scheduler dut (
        .clock(clock), .reset(reset),
        .queue_ready(queue_ready), .queue_expedite(queue_expedite),
        .pick_valid(pick_valid), .pick_queue(pick_queue), .pick_sequence(pick_sequence),
        .pick_ready(pick_ready),
        .credit_valid(credit_valid), .credit_queue(credit_queue), .credit_grant(credit_grant),
        .credit_received(credit_received), .credit_link_up(credit_link_up), .link_up(link_up),
        .link_ordinary_started(link_ordinary_started), .link_expedite_started(link_expedite_started),
        .link_fanout_one(link_fanout_one), .link_fanout_one_answered(link_fanout_one_answered),
        .link_fanout_one_expedited(link_fanout_one_expedited),
        .weight_class1(weight_class1), .weight_class2(weight_class2), .weight_class3(weight_class3),
        .hold_all(hold_all),
        .queue_credit_ok(queue_credit_ok), .queue_clear(queue_clear),
        .event_pick(event_pick), .event_resync(event_resync),
        .link_expedite_barrier(link_expedite_barrier)
    );

    // Results
    integer passed = 0, failed = 0;
    integer fail_count[string];
    integer note_count[string];

    task automatic check(input bit condition, input string tag, input string message);
        if (condition) passed++;
        else begin
            failed++;
            if (fail_count.exists(tag)) fail_count[tag]++;
            else fail_count[tag] = 1;
            if (fail_count[tag] <= 10) $display("FAIL [%s] cycle %0d: %s", tag, cycle, message);
        end
    endtask

    function automatic void note(input string name);
        if (note_count.exists(name)) note_count[name]++;
        else note_count[name] = 1;
    endfunction

    function automatic integer link_of(input integer q);
        return (q >> 2) & 3;
    endfunction

    function automatic integer modulo(input integer value);
        return ((value % 4096) + 4096) % 4096;
    endfunction

    // Queue manager side. An expedited copy is shown on queue_expedite once it is loaded as the head,
    // some cycles after its request.
    integer cells[128];
    bit     expedite_flag[128];
    integer load_due[128], load_cells[128], load_time[128];
    integer load_requests[$], load_delays[$], load_counts[$];

    // Expedited heads that could be picked, in cycles without a stalled pick port
    integer active_cycles = 0;
    integer pickable_since[128];
    int     round_robin_picks[128][128];
    bit     round_robin_dirty[128];
    integer expedite_pick_order[4][$];
    integer place_free_since[4];

    // The documented FIFO of expedited heads per link: a queue number is pushed when its head is
    // loaded (32 places), the front is dropped once its queue is no longer expedited, and a head
    // picked behind the front leaves its entry in place
    localparam ARRIVAL_PLACES = 32;
    integer arrival_fifo[4][$], arrival_time[4][$];
    integer stale_fronts = 0;

    // Scheduler state as the documents define it
    integer sent[128];               // absolute count, compared modulo 4,096
    integer grant[128];
    bit     held[128];               // from a hold until its first pick after release
    bit     maybe_held[128];         // a starvation hold we cannot time exactly
    integer hold_start[128];
    bit     hold_by_reset[128];
    bit     candidate_pending[128];
    integer release_received[128][$];
    integer release_grant[128][$];
    integer last_pick[128];
    integer starving_since[128];
    integer eligible_since[128];

    // Cells between pick and start as the unit counts them (an ordinary cell sent out of ring order
    // stays until ring order reaches it), and between pick and end of serialization
    integer ordinary_waiting[128], expedite_waiting[128], before_end[128];
    integer last_start[128], last_end[128];

    // Fabric side. Starts can be withheld per link (start_budget, -1 for none) and per kind. The
    // ordinary ring holds every cell not yet counted as started, in pick order, and marks those already
    // sent out of ring order. Every pick gets a serial number, and each queue keeps the serials of its
    // cells not yet started.
    integer fifo_queue[4][$], fifo_ready[4][$], fifo_serial[4][$], fifo_pick[4][$];
    bit     fifo_sent[4][$];
    integer start_budget[4];
    bit     ordinary_stop[4], expedite_stop[4];
    integer slot_queue[4][$], slot_ready[4][$], slot_serial[4][$], slot_pick[4][$];
    integer ring_queue[4][256];
    integer pick_serial = 0;
    integer unstarted[128][$];

    // Barrier entries: checks due a few cycles after each expedited pick, the expedited cell that owns
    // each entry with the value it must keep until that cell starts, and each link's started count
    // over the last cycles
    integer pending_link[$], pending_entry[$], pending_queue[$], pending_serial[$], pending_due[$];
    integer pending_count[$], pending_total[$], pending_low[$];
    bit     pending_trusted[$];
    integer entry_serial[4][4], entry_value[4][4];
    bit     entry_wrong[4][4];
    integer count_cycle[4][$], count_value[4][$];
    integer active_cycle_at[64];

    // Starts per link, logged for the directed cases
    bit     start_log_on[4];
    integer start_log_queue[4][$], start_log_kind[4][$], start_log_cycle[4][$];
    integer next_slot[4];
    integer wire_queue[4], wire_end[4];
    bit     wire_lost[4];
    integer ordinary_count[4], expedite_count[4];
    integer last_change[4], drained_at[4], reset_release = 0;
    integer arrivals[128][$];
    integer received[128];           // reported so far, absolute
    integer fabric_grant[128];
    integer window[128];
    integer lose_next[128];
    integer grant_fixed[128];

    integer last_message[128];
    integer credit_wrong_for[128], clear_wrong_for[128], busy_without_cell_for[128];
    integer hold_all_since = 0;
    integer longest_hold_to_pick = 0;
    integer stalled_cycles = 0, stall_base[128];

    // Pauses as the documents define them, per link: decisions not yet answered, expedited answers not
    // yet followed by an expedited pick, and the cycle of the last decision or expedited answer. Each
    // cycle keeps whether the link was paused after that cycle's inputs, where the pause it belonged to
    // began, and the ordinary picks that left as candidates loaded before it. A pulse in the first
    // cycle after the limit with counts still held is judged by its directed case only.
    integer pending[4], coming[4], restart[4];
    bit     expedited_pick_now[4];
    bit     paused_at[4][256];
    integer episode_at[4][256], episode_active[4][256], episode_leftovers[4][256];
    integer pause_ended[4];
    integer stale_until[4], dropped_at[4];
    integer pause_boundary = 1;
    integer pulse_due[$], pulse_due_link[$];
    integer answer_due[$], answer_due_link[$];
    bit     answer_due_expedited[$];
    integer ordinary_pick_cycles[4][$];
    integer expedite_pick_active[int];
    integer last_ordinary_start[4];
    integer able_for[4];
    bit     random_pulses = 0, pulse_with_expedited = 0;
    integer pulse_per_mille = 4, late_percent = 10, never_percent = 0;

    // Counters against the event outputs
    integer picks_on_link[4], events_on_link[4], resync_events = 0;

    // Controls for the directed cases, written at the falling edge
    integer pick_ready_mode = 0;     // 0 high, 1 random, 2 low
    bit     messages_on = 1;
    integer message_gap_max = 11;
    integer forced_queue = -1, forced_grant = 0, forced_received = 0;
    bit     forced_pending = 0;
    bit     random_cells = 0;
    integer active_queues[$];
    integer cells_max = 6;
    integer fanout_one_percent = 10;
    bit     link_down_request[4];
    bit     credit_down_request = 0;
    bit     hold_all_request = 0;
    integer message_queue_next = 0, message_timer = 0;

    // Message in flight on the credit port, as absolute values
    integer port_grant = 0, port_received = 0;

    // Pick checks
    task automatic take_pick(input integer q, input integer sequence_number, input bit expedited);
        automatic integer n = link_of(q);
        automatic integer in_hand = modulo(grant[q] - sent[q]);
        automatic bit known = sequence_number == modulo(sent[q]);
        automatic bit candidate;
        foreach (release_received[q][i]) if (modulo(release_received[q][i]) == sequence_number) known = 1;
        // a candidate may also wait at the port while pick_ready is low
        candidate = held[q] && (candidate_pending[q] || cycle - hold_start[q] - (stalled_cycles - stall_base[q]) <= HOLD_LATENCY) && known;
        if (candidate && cycle - hold_start[q] - (stalled_cycles - stall_base[q]) > longest_hold_to_pick)
            longest_hold_to_pick = cycle - hold_start[q] - (stalled_cycles - stall_base[q]);

        check(queue_ready[q], "pick", $sformatf("queue %0d picked while not ready", q));
        if ((held[q] || maybe_held[q]) && !candidate) begin
            // the first pick after a hold must follow a message taken after the guard
            automatic bit found = 0;
            foreach (release_received[q][i]) if (modulo(release_received[q][i]) == sequence_number) found = 1;
            if (maybe_held[q] && !hold_by_reset[q] && sequence_number == modulo(sent[q])) found = 1;
            check(found, "resync", $sformatf("queue %0d picked after a hold with sequence %0d, no message after the guard carried it (%0d messages)",
                                             q, sequence_number, release_received[q].size()));
            foreach (release_received[q][i]) if (modulo(release_received[q][i]) == sequence_number) sent[q] = release_received[q][i];
            if (!found) sent[q] = sequence_number;
            if (release_grant[q].size() != 0) grant[q] = release_grant[q][release_grant[q].size() - 1];
            in_hand = modulo(grant[q] - sent[q]);
            held[q] = 0;
            maybe_held[q] = 0;
            hold_by_reset[q] = 0;
            release_received[q].delete();
            release_grant[q].delete();
            note("pick after a resynchronization");
        end else if (candidate) begin
            note("candidate left at the start of a hold");
            candidate_pending[q] = 0;
            foreach (release_received[q][i]) if (modulo(release_received[q][i]) == sequence_number) sent[q] = release_received[q][i];
            if (release_grant[q].size() != 0) grant[q] = release_grant[q][release_grant[q].size() - 1];
            in_hand = modulo(grant[q] - sent[q]);
        end
        else begin
            check(sequence_number == modulo(sent[q]), "sequence",
                  $sformatf("queue %0d sequence %0d, expected %0d", q, sequence_number, modulo(sent[q])));
            maybe_held[q] = 0;
        end

        check(in_hand >= 1 && in_hand <= 2047, "credit",
              $sformatf("queue %0d picked with grant %0d and sent %0d", q, modulo(grant[q]), modulo(sent[q])));
        check(!hold_all || cycle - hold_all_since <= HOLD_LATENCY, "hold",
              $sformatf("queue %0d picked under hold_all, %0d cycles after it rose", q, cycle - hold_all_since));
        if (expedited) begin
            check(slot_queue[n].size() < EXPEDITE_PLACES, "expedite places",
                  $sformatf("link %0d: expedited cell picked with %0d expedited cells between pick and start", n, slot_queue[n].size()));
            if (expedite_waiting[q] != 0) note("expedited pick behind its own expedited cell");
            if (ordinary_waiting[q] != 0) note("expedited pick behind its own ordinary cell");
            take_barrier(q);
            if (slot_queue[n].size() == EXPEDITE_PLACES - 1) note("three expedited cells in flight");
            expedite_pick_active[pick_serial] = active_cycles;
            if (pending[n] != 0 || coming[n] != 0) note("expedited pick during a pause");
            expedited_pick_now[n] = 1;
            note("expedited pick");

            // The oldest head goes first whenever it can be picked. An entry older than its queue's
            // load is stale: its queue was picked behind the front and loaded again, and the unit may
            // have dropped the entry or kept it as that queue's, depending on when it reached the
            // front. The first entry that is not stale must go first; a pick through a stale entry
            // ahead of a head loaded earlier is a separate failure.
            drop_stale_fronts(n);
            begin
                automatic integer first_current = -1, position = -1;
                automatic bit through_stale = 0;
                foreach (arrival_fifo[n][i]) begin
                    if (position < 0 && arrival_fifo[n][i] == q) begin
                        position = i;
                        through_stale = arrival_time[n][i] < load_time[q];
                    end
                    if (arrival_time[n][i] >= load_time[arrival_fifo[n][i]]) begin
                        first_current = i;
                        break;
                    end
                end
                if (through_stale) begin
                    stale_fronts++;
                    for (integer other = n * 4; other < 128; other += 16)
                        for (integer c = 0; c < 4; c++)
                            if (other + c != q && pickable_since[other + c] >= 0 &&
                                active_cycles - pickable_since[other + c] > ORDER_SLACK && load_time[other + c] < load_time[q])
                                check(0, "expedite stale entry",
                                      $sformatf("link %0d: queue %0d (loaded at %0d) picked through its entry of %0d ahead of queue %0d (loaded at %0d)",
                                                n, q, load_time[q], arrival_time[n][position], other + c, load_time[other + c]));
                end else if (position < 0 && first_current >= 0) begin
                    automatic integer front = arrival_fifo[n][first_current];
                    if (pickable_since[front] >= 0 && active_cycles - pickable_since[front] > ORDER_SLACK)
                        check(0, "expedite load order",
                              $sformatf("link %0d: queue %0d (loaded at %0d) picked ahead of the oldest head, queue %0d (loaded at %0d, pickable for %0d cycles)",
                                        n, q, load_time[q], front, load_time[front], active_cycles - pickable_since[front]));
                end
                if (position >= 0) begin
                    arrival_fifo[n].delete(position);
                    arrival_time[n].delete(position);
                end
            end

            // while the oldest waits, no head that could be picked is passed by a queue picked three times
            for (integer other = n * 4; other < 128; other += 16) begin
                for (integer c = 0; c < 4; c++) begin
                    automatic integer k = other + c;
                    if (k != q && pickable_since[k] >= 0 && active_cycles - pickable_since[k] > ORDER_SLACK) begin
                        round_robin_picks[k][q]++;
                        round_robin_dirty[k] = 1;
                        check(round_robin_picks[k][q] < 3, "expedite round robin",
                              $sformatf("link %0d: queue %0d picked %0d times while expedited queue %0d could be picked",
                                        n, q, round_robin_picks[k][q], k));
                        note("expedited pick beside another head that could be picked");
                    end
                end
            end
            expedite_pick_order[n].push_back(q);
        end else begin
            check(fifo_queue[n].size() < ROOM, "room", $sformatf("link %0d: ordinary pick with %0d cells already waiting", n, fifo_queue[n].size()));
            check(expedite_waiting[q] == 0, "expedite order",
                  $sformatf("queue %0d: ordinary cell picked before its expedited first cell started", q));
            if (fifo_queue[n].size() == ROOM - 1) note("link room filled");

            // Link pause: a pick that the link loaded while paused is one whose load came no later than
            // pause_boundary cycles before the port. Only candidates loaded before the pause began may
            // still leave.
            ordinary_pick_cycles[n].push_back(cycle);
            if (ordinary_pick_cycles[n].size() > 256) void'(ordinary_pick_cycles[n].pop_front());
            able_for[n] = 0;
            begin
                automatic integer loaded = (cycle - pause_boundary) % 256;
                if (cycle - pause_boundary > reset_release && paused_at[n][loaded]) begin
                    automatic integer began = episode_at[n][loaded] % 256;
                    episode_leftovers[n][began]++;
                    check(active_cycles - episode_active[n][began] <= LEFTOVER_CYCLES && episode_leftovers[n][began] <= LEFTOVER_PICKS, "pause",
                          $sformatf("link %0d: ordinary pick of queue %0d %0d cycles after a pause began at %0d (%0d with the port moving, pick %0d since; %0d decisions and %0d expedited answers open)",
                                    n, q, cycle - episode_at[n][loaded], episode_at[n][loaded], active_cycles - episode_active[n][began],
                                    episode_leftovers[n][began], pending[n], coming[n]));
                    note("ordinary candidate left at a pulse");
                end else if (cycle - pause_ended[n] < 20)
                    note("ordinary pick just after a pause");
            end
            begin
                automatic integer in_flight = -1;
                foreach (slot_serial[n][i])
                    if (slot_pick[n][i] > reset_release && active_cycles - expedite_pick_active[slot_serial[n][i]] > LEFTOVER_CYCLES)
                        in_flight = slot_queue[n][i];
                check(in_flight < 0, "pause in flight",
                      $sformatf("link %0d: ordinary pick of queue %0d while an expedited cell of queue %0d waits to start", n, q, in_flight));
            end
        end

        // priorities on the link, judged against queues passed over for a whole window
        for (integer other = n * 4; other < 128; other += 16) begin
            for (integer c = 0; c < 4; c++) begin
                automatic integer k = other + c;
                if (k != q && eligible_since[k] <= cycle - WINDOW && last_pick[k] <= cycle - WINDOW) begin
                    if (expedite_flag[k] && !expedited && cycle - place_free_since[n] > ORDER_SLACK)
                        check(0, "priority", $sformatf("link %0d: ordinary pick of queue %0d passed over expedited queue %0d", n, q, k));
                    if (!expedite_flag[k] && !expedited && (k & 3) == 0 && (q & 3) != 0)
                        check(0, "priority", $sformatf("link %0d: class %0d pick of queue %0d passed over class 0 queue %0d", n, q & 3, q, k));
                end
            end
        end

        sent[q] = sent[q] + 1;
        last_pick[q] = cycle;
        cells[q]--;
        picks_on_link[n]++;
        before_end[q]++;
        unstarted[q].push_back(pick_serial);
        if (expedited) begin
            expedite_flag[q] = 0;
            clear_round_robin(q);
            expedite_waiting[q]++;
            slot_queue[n].push_back(q);
            slot_ready[n].push_back(cycle + $urandom_range(40, 20));
            slot_serial[n].push_back(pick_serial);
            slot_pick[n].push_back(cycle);
        end else begin
            ordinary_waiting[q]++;
            ring_queue[n][(ordinary_count[n] + fifo_queue[n].size()) % 256] = q;
            fifo_queue[n].push_back(q);
            fifo_ready[n].push_back(cycle + $urandom_range(50, 25));
            fifo_serial[n].push_back(pick_serial);
            fifo_pick[n].push_back(cycle);
            fifo_sent[n].push_back(0);
        end
        pick_serial++;
    endtask

    // The barrier an expedited pick of q must write: its entry is the link's expedite started count
    // at which the cell starts, and it names the listed ordinary cells of q. The check itself waits
    // until the entry is due.
    task automatic take_barrier(input integer q);
        automatic integer n = link_of(q);
        automatic integer window_start = active_cycles > BASE_LAG ? active_cycle_at[(active_cycles - BASE_LAG) % 64] : 0;
        automatic integer low = ordinary_count[n];
        automatic bit trusted = 1, named = 0;
        for (integer i = count_cycle[n].size() - 1; i >= 0; i--) begin
            low = count_value[n][i];
            if (count_cycle[n][i] <= window_start) break;
        end
        // cells listed before a core reset are unknown to the unit
        foreach (fifo_pick[n][i]) if (fifo_pick[n][i] <= reset_release) trusted = 0;
        foreach (slot_pick[n][i]) if (slot_pick[n][i] <= reset_release) trusted = 0;
        foreach (fifo_queue[n][i]) if (fifo_queue[n][i] == q) named = 1;
        pending_link.push_back(n);
        pending_entry.push_back((expedite_count[n] + slot_queue[n].size()) % 4);
        pending_queue.push_back(q);
        pending_serial.push_back(pick_serial);
        pending_due.push_back(cycle + BARRIER_LATENCY);
        pending_count.push_back(ordinary_count[n]);
        pending_total.push_back(ordinary_count[n] + fifo_queue[n].size());
        pending_low.push_back(low);
        pending_trusted.push_back(trusted);
        if (named) note("expedited pick with a barrier");
        if (named && fifo_queue[n][0] != q) note("barrier behind another queue's cell");
    endtask

    // The entry against the list at the pick. The base is a started count of the window, every listed
    // cell of q lies within base to base + 3, and bit k is set exactly when cell base + k was picked
    // before the expedited cell and belongs to q. A mask of zero needs no base.
    task automatic check_barrier(input integer index);
        automatic integer n = pending_link[index], e = pending_entry[index], q = pending_queue[index];
        automatic integer count = pending_count[index], total = pending_total[index], low = pending_low[index];
        automatic logic [11:0] entry = link_expedite_barrier[48 * n + 12 * e +: 12];
        automatic integer base = entry[11:4];
        automatic integer behind = (count - base + 256) % 256;
        automatic bit good = 1;
        automatic string list = "";
        for (integer i = low; i < total; i++) list = {list, $sformatf(" %0d:q%0d", i % 256, ring_queue[n][i % 256])};
        if (entry[3:0] == 0) begin
            for (integer i = count; i < total; i++) if (ring_queue[n][i % 256] == q) good = 0;
        end else begin
            if (behind > count - low) good = 0;
            for (integer i = count; i < total; i++)
                if (ring_queue[n][i % 256] == q && (i - (count - behind) < 0 || i - (count - behind) > 3)) good = 0;
            for (integer k = 0; k < 4; k++) begin
                automatic integer i = count - behind + k;
                automatic bit expected = i < total && ring_queue[n][i % 256] == q;
                if (entry[k] !== expected) good = 0;
            end
        end
        check(good, "barrier",
              $sformatf("link %0d entry %0d for queue %0d: base %0d mask %b, started count %0d (%0d in the window), listed:%s",
                        n, e, q, base, entry[3:0], count % 256, low % 256, list));
        entry_serial[n][e] = pending_serial[index];
        entry_value[n][e] = entry;
        entry_wrong[n][e] = 0;
        note("barrier entry checked");
    endtask

    // A hold of one queue seen by the unit at this edge
    // A queue held again before we saw its release keeps the messages that could have released it
    task automatic hold_queue(input integer q, input bit by_reset);
        if (!held[q] && !maybe_held[q]) begin
            release_received[q].delete();
            release_grant[q].delete();
        end
        held[q] = 1;
        stall_base[q] = stalled_cycles;
        candidate_pending[q] = !by_reset && pick_valid && pick_queue == 7'(q);
        hold_start[q] = cycle;
        hold_by_reset[q] = by_reset;
    endtask

    // A message seen by the unit at this edge
    task automatic take_message(input integer q, input integer grant_value, input integer received_value, input bit hold_now);
        automatic integer n = link_of(q);
        automatic bit after_guard;
        if (held[q] || maybe_held[q]) begin
            if (hold_by_reset[q]) after_guard = drained_at[n] >= 0 && cycle >= drained_at[n] + GUARD_MIN - LATENCY;
            else after_guard = ordinary_waiting[q] + expedite_waiting[q] == 0 &&
                               cycle >= ((last_start[q] > hold_start[q]) ? last_start[q] : hold_start[q]) + GUARD_MIN - LATENCY;
            if (hold_now) note("hold and release in one cycle");
            else if (after_guard) begin
                release_received[q].push_back(received_value);
                release_grant[q].push_back(grant_value);
            end else note("message during the guard");
        end
        grant[q] = grant_value;
        if (pick_valid && pick_ready && pick_queue == 7'(q)) note("message and pick of one queue in one cycle");
    endtask

    // One edge of the whole bench, in a fixed order: what the unit sees now, then the next inputs
    bit     link_up_before[4];
    bit     credit_up_before = 1;
    bit     reset_before = 1;

    always @(posedge clock) begin
        automatic bit hold_now[128];
        for (integer q = 0; q < 128; q++) hold_now[q] = 0;

        // holds
        if (reset) begin
            for (integer q = 0; q < 128; q++) begin
                stop_queue(q);
                expedite_flag[q] = 0;
            end
        end
        if (reset_before && !reset) begin
            reset_release = cycle;
            for (integer n = 0; n < 4; n++) drained_at[n] = -1;
            for (integer q = 0; q < 128; q++) begin hold_queue(q, 1); hold_now[q] = 1; end
        end
        for (integer n = 0; n < 4; n++) begin
            if (link_up_before[n] && !link_up[n])
                for (integer q = 0; q < 128; q++) if (link_of(q) == n) begin hold_queue(q, 0); hold_now[q] = 1; end
        end
        if (credit_up_before && !credit_link_up)
            for (integer q = 0; q < 128; q++) begin hold_queue(q, 0); hold_now[q] = 1; end
        if (hold_all && !hold_all_since) hold_all_since = cycle;
        if (!hold_all) hold_all_since = 0;

        if (pick_valid && !pick_ready) stalled_cycles++;
        else begin
            active_cycles++;
            active_cycle_at[active_cycles % 64] = cycle;
        end

        // credit message, applied before a pick in the same cycle
        if (!reset && credit_valid) take_message(credit_queue, port_grant, port_received, hold_now[credit_queue]);

        // pick
        if (!reset && pick_valid && pick_ready) take_pick(pick_queue, pick_sequence, queue_expedite[pick_queue]);

        // Pause model after this edge's decisions, answers and expedited picks. The limit drops the
        // counts before this edge's inputs count, and an expedited pick takes an expedited answer of an
        // earlier cycle. An expedited answer after the limit, with nothing left to pause, is taken as
        // late and starts no pause, which the documents leave open.
        if (!reset && $countones(link_fanout_one) > 1) note("pulses on two links in one cycle");
        for (integer n = 0; n < 4; n++) begin
            automatic bit was_paused = paused_at[n][(cycle + 255) % 256], now_paused;
            if (reset) begin
                pending[n] = 0;
                coming[n] = 0;
            end else begin
                if (cycle - restart[n] >= PAUSE_LIMIT && pending[n] + coming[n] != 0) begin
                    note("pause ended by the limit");
                    pending[n] = 0;
                    coming[n] = 0;
                    dropped_at[n] = cycle;
                end
                if (expedited_pick_now[n] && coming[n] != 0) coming[n]--;
                if (link_fanout_one_answered[n]) begin
                    if (pending[n] != 0) pending[n]--;
                    else note("answer with no decision open");
                end
                if (link_fanout_one_expedited[n]) begin
                    if (cycle - restart[n] < PAUSE_LIMIT) begin
                        coming[n]++;
                        restart[n] = cycle;
                        note("expedited answer");
                    end else note("expedited answer after the limit");
                end
                if (link_fanout_one[n]) begin
                    if (was_paused) note("pulse during a pause");
                    if (pending[n] != 0) note("decisions overlapping");
                    if (dropped_at[n] == cycle - 1) stale_until[n] = cycle + PAUSE_LIMIT + 2;
                    pending[n]++;
                    restart[n] = cycle;
                end
            end
            expedited_pick_now[n] = 0;
            now_paused = pending[n] != 0 || coming[n] != 0;
            paused_at[n][cycle % 256] = now_paused;
            if (now_paused && !was_paused) begin
                episode_at[n][cycle % 256] = cycle;
                episode_active[n][cycle % 256] = active_cycles;
                episode_leftovers[n][cycle % 256] = 0;
            end else episode_at[n][cycle % 256] = episode_at[n][(cycle + 255) % 256];
            if (was_paused && !now_paused) pause_ended[n] = cycle;
        end

        // event outputs
        for (integer n = 0; n < 4; n++) events_on_link[n] += event_pick[n];
        resync_events += event_resync;

        // fabric: ends, flushes and starts of serialization
        for (integer n = 0; n < 4; n++) begin
            if (wire_queue[n] >= 0 && (cycle >= wire_end[n] || !link_up[n])) begin
                automatic integer q = wire_queue[n];
                before_end[q]--;
                last_end[q] = cycle;
                if (!wire_lost[n] && link_up[n]) arrivals[q].push_back(cycle + FLIGHT);
                wire_queue[n] = -1;
            end
            if (!link_up[n]) begin
                // every cell committed before or during the reset is flushed and counted as started
                while (fifo_queue[n].size() != 0) begin
                    automatic integer q = fifo_queue[n].pop_front(), serial = fifo_serial[n].pop_front();
                    void'(fifo_ready[n].pop_front());
                    void'(fifo_pick[n].pop_front());
                    if (!fifo_sent[n].pop_front()) begin
                        before_end[q]--;
                        forget_cell(q, serial);
                    end
                    ordinary_waiting[q]--; last_start[q] = cycle; last_end[q] = cycle;
                    ordinary_count[n]++;
                    last_change[n] = cycle;
                end
                while (slot_queue[n].size() != 0) begin
                    automatic integer q = slot_queue[n].pop_front(), serial = slot_serial[n].pop_front();
                    void'(slot_ready[n].pop_front());
                    void'(slot_pick[n].pop_front());
                    for (integer e = 0; e < 4; e++) if (entry_serial[n][e] == serial) entry_serial[n][e] = -1;
                    forget_cell(q, serial);
                    expedite_waiting[q]--; before_end[q]--; last_start[q] = cycle; last_end[q] = cycle;
                    expedite_count[n]++;
                    last_change[n] = cycle;
                end
            end else if (cycle >= next_slot[n]) begin
                // The cell buffer's choice. The oldest committed expedited cell goes unless its barrier
                // names an ordinary cell not yet started. The oldest such cell then goes as soon as it is
                // committed, out of ring order if need be, and else the ring's next ordinary cell.
                automatic bit open = start_budget[n] != 0;
                automatic bit expedite_committed = slot_queue[n].size() != 0 && slot_ready[n][0] <= cycle;
                automatic logic [11:0] entry = link_expedite_barrier[48 * n + 12 * (expedite_count[n] % 4) +: 12];
                automatic integer barrier_position = -1, offered = -1;
                automatic bit blocked = 0;
                if (expedite_committed)
                    for (integer k = 0; k < 4; k++)
                        if (entry[k]) begin
                            automatic integer position = ((int'(entry[11:4]) + k - ordinary_count[n]) % 256 + 256) % 256;
                            if (position < 128 && (position >= fifo_queue[n].size() || !fifo_sent[n][position])) begin
                                blocked = 1;
                                if (barrier_position < 0) barrier_position = position;
                            end
                        end
                if (barrier_position >= 0 && barrier_position < fifo_queue[n].size() && fifo_ready[n][barrier_position] <= cycle)
                    offered = barrier_position;
                else if (fifo_queue[n].size() != 0 && fifo_ready[n][0] <= cycle)
                    offered = 0;
                next_slot[n] += SLOT;
                if (open && blocked) note("expedited cell held by its barrier");
                if (open && expedite_committed && !blocked && !expedite_stop[n]) begin
                    automatic integer q = slot_queue[n].pop_front(), serial = slot_serial[n].pop_front();
                    void'(slot_ready[n].pop_front());
                    void'(slot_pick[n].pop_front());
                    for (integer e = 0; e < 4; e++)
                        if (entry_serial[n][e] == serial) begin
                            check(!entry_wrong[n][e], "barrier held",
                                  $sformatf("link %0d: entry %0d of queue %0d's expedited cell changed before it started", n, e, q));
                            entry_serial[n][e] = -1;
                        end
                    start_cell(n, q, serial, 1);
                    expedite_waiting[q]--;
                    expedite_count[n]++;
                    last_change[n] = cycle;
                    wire_queue[n] = q;
                end else if (open && offered >= 0 && !ordinary_stop[n]) begin
                    automatic integer q = fifo_queue[n][offered];
                    if (offered != 0) note("barrier cell sent out of ring order");
                    fifo_sent[n][offered] = 1;
                    last_ordinary_start[n] = cycle;
                    start_cell(n, q, fifo_serial[n][offered], 0);
                    wire_queue[n] = q;
                end
                if (wire_queue[n] >= 0) begin
                    automatic integer q = wire_queue[n];
                    if (start_budget[n] > 0) start_budget[n]--;
                    wire_end[n] = cycle + SLOT;
                    wire_lost[n] = lose_next[q] > 0;
                    if (lose_next[q] > 0) lose_next[q]--;
                    last_start[q] = cycle;
                end

                // a cell sent out of ring order is counted when ring order reaches it
                while (fifo_queue[n].size() != 0 && fifo_sent[n][0]) begin
                    automatic integer q = fifo_queue[n].pop_front();
                    void'(fifo_sent[n].pop_front());
                    void'(fifo_ready[n].pop_front());
                    void'(fifo_serial[n].pop_front());
                    void'(fifo_pick[n].pop_front());
                    ordinary_waiting[q]--;
                    ordinary_count[n]++;
                    last_start[q] = cycle;
                    last_change[n] = cycle;
                end
            end
            ordinary_started[n] <= 8'(ordinary_count[n]);
            expedite_started[n] <= 8'(expedite_count[n]);
            if (slot_queue[n].size() >= EXPEDITE_PLACES) place_free_since[n] = cycle + 1;
            if (drained_at[n] < 0 && link_up[n] && !reset &&
                cycle - ((last_change[n] > reset_release) ? last_change[n] : reset_release) >= QUIET)
                drained_at[n] = cycle;

            if (count_value[n].size() == 0 || count_value[n][count_value[n].size() - 1] != ordinary_count[n]) begin
                count_cycle[n].push_back(cycle);
                count_value[n].push_back(ordinary_count[n]);
            end
            while (count_cycle[n].size() > 1 && count_cycle[n][1] < cycle - 5000) begin
                void'(count_cycle[n].pop_front());
                void'(count_value[n].pop_front());
            end
        end

        // Barrier entries: each is checked when due and must then keep its value until its expedited
        // cell starts. The unit forgets its entries at a core reset.
        if (reset) begin
            pending_link.delete(); pending_entry.delete(); pending_queue.delete(); pending_serial.delete();
            pending_due.delete(); pending_count.delete(); pending_total.delete(); pending_low.delete();
            pending_trusted.delete();
            for (integer n = 0; n < 4; n++) for (integer e = 0; e < 4; e++) entry_serial[n][e] = -1;
        end
        while (pending_due.size() != 0 && pending_due[0] <= cycle) begin
            automatic bit waiting = 0;
            foreach (slot_serial[pending_link[0]][i]) if (slot_serial[pending_link[0]][i] == pending_serial[0]) waiting = 1;
            if (pending_trusted[0] && waiting) check_barrier(0);
            void'(pending_link.pop_front()); void'(pending_entry.pop_front()); void'(pending_queue.pop_front());
            void'(pending_serial.pop_front()); void'(pending_due.pop_front()); void'(pending_count.pop_front());
            void'(pending_total.pop_front()); void'(pending_low.pop_front()); void'(pending_trusted.pop_front());
        end
        for (integer n = 0; n < 4; n++)
            for (integer e = 0; e < 4; e++)
                if (entry_serial[n][e] >= 0 && !entry_wrong[n][e] && link_expedite_barrier[48 * n + 12 * e +: 12] !== 12'(entry_value[n][e])) begin
                    entry_wrong[n][e] = 1;
                    check(0, "barrier held",
                          $sformatf("link %0d entry %0d: %h rewritten to %h while its expedited cell waits to start",
                                    n, e, 12'(entry_value[n][e]), link_expedite_barrier[48 * n + 12 * e +: 12]));
                end

        for (integer n = 0; n < 4; n++) drop_stale_fronts(n);

        // eligibility as the documents define it, for the priority checks
        for (integer q = 0; q < 128; q++) begin
            automatic integer n = link_of(q);
            automatic integer in_hand = modulo(grant[q] - sent[q]);
            automatic bit credit_now = in_hand >= 1 && in_hand <= 2047;
            automatic bit eligible = cells[q] > 0 && credit_now && !held[q] && !maybe_held[q] && !hold_all &&
                                     link_up[n] && credit_link_up &&
                                     (expedite_flag[q] || expedite_waiting[q] == 0);
            automatic bit pickable = queue_ready[q] && queue_expedite[q] && credit_now && !held[q] && !maybe_held[q] &&
                                     !hold_all && link_up[n] && credit_link_up &&
                                     cycle - last_pick[q] > MASK_CYCLES && !reset;
            if (!eligible) eligible_since[q] = cycle + 1;
            else if (eligible_since[q] > cycle) eligible_since[q] = cycle;
            if (!pickable) begin
                pickable_since[q] = -1;
                clear_round_robin(q);
            end else if (pickable_since[q] < 0) pickable_since[q] = active_cycles;
            if (credit_now || before_end[q] != 0 || ordinary_waiting[q] != 0 || held[q]) starving_since[q] = cycle;
            else if (cycle - starving_since[q] >= STARVE_MIN - 2 * MICROSECOND && !maybe_held[q]) begin
                maybe_held[q] = 1;
                hold_start[q] = cycle;
                hold_by_reset[q] = 0;
                release_received[q].delete();
                release_grant[q].delete();
            end
        end

        // A link with room, an ordinary queue it can pick, no expedited head and neither a pause nor an
        // expedited cell in flight picks an ordinary cell within a window of cycles with the port ready.
        // The pause counts as over from the cycle after its answer or limit.
        for (integer n = 0; n < 4; n++) begin
            automatic bit able = !reset && !hold_all && credit_link_up && link_up[n] && fifo_queue[n].size() < ROOM &&
                                 slot_queue[n].size() == 0 && !paused_at[n][cycle % 256] &&
                                 !paused_at[n][(cycle + 255) % 256] && cycle >= stale_until[n];
            automatic bit ordinary_ready = 0;
            for (integer k = 0; k < 8; k++)
                for (integer c = 0; c < 4; c++) begin
                    automatic integer q = queue_of(n, c, k);
                    if (expedite_flag[q] || loading(q)) able = 0;
                    else if (eligible_since[q] <= cycle - LATENCY) ordinary_ready = 1;
                end
            if (!able || !ordinary_ready) able_for[n] = 0;
            else if (pick_ready) able_for[n]++;
            if (able_for[n] == WINDOW)
                check(0, "pause liveness", $sformatf("link %0d: no ordinary pick in %0d cycles with an ordinary queue eligible, room, no pause since cycle %0d and no expedited cell in flight",
                                                     n, WINDOW, pause_ended[n]));
        end

        // State outputs, judged when nothing has touched the queue for a few cycles. The unit may count
        // a cell from its choice, a few cycles before the pick reaches the port, so a difference must
        // last longer than that to fail.
        if (!reset) begin
            for (integer q = 0; q < 128; q++) begin
                automatic integer in_hand = modulo(grant[q] - sent[q]);
                automatic bit quiet = cycle - last_pick[q] > LATENCY && cycle - last_message[q] > LATENCY &&
                                      cycle - last_start[q] > LATENCY && !held[q] && !maybe_held[q] && !hold_all;
                // queue_clear follows the cells between pick and start through every hold but that of
                // a core reset, after which the unit cannot know them
                automatic bit clear_quiet = cycle - last_pick[q] > LATENCY && cycle - last_start[q] > LATENCY &&
                                            !hold_by_reset[q];
                automatic bit credit_wrong = queue_credit_ok[q] != (in_hand >= 1 && in_hand <= 2047);
                automatic bit clear_wrong = queue_clear[q] != (ordinary_waiting[q] + expedite_waiting[q] == 0);
                // A queue chosen on its link may show busy while it waits its turn; that is allowed
                // if the pick follows, so a busy flag without a cell fails only after a longer wait.
                credit_wrong_for[q] = (quiet && credit_wrong) ? credit_wrong_for[q] + 1 : 0;
                clear_wrong_for[q] = (clear_quiet && clear_wrong && queue_clear[q]) ? clear_wrong_for[q] + 1 : 0;
                if (!(clear_quiet && clear_wrong && !queue_clear[q])) busy_without_cell_for[q] = 0;
                else busy_without_cell_for[q]++;
                if (busy_without_cell_for[q] == CHOSEN_WAIT)
                    check(0, "clear, busy without a cell",
                          $sformatf("queue %0d: queue_clear low for %0d cycles with no cell between pick and start and no pick (last pick %0d, last start %0d)",
                                    q, CHOSEN_WAIT, last_pick[q], last_start[q]));
                if (credit_wrong_for[q] == 2 * LATENCY + 1)
                    check(0, "credit_ok", $sformatf("queue %0d: queue_credit_ok %0d with grant %0d and sent %0d",
                                                    q, queue_credit_ok[q], modulo(grant[q]), modulo(sent[q])));
                if (clear_wrong_for[q] == 2 * LATENCY + 1)
                    check(0, "clear", $sformatf("queue %0d: queue_clear %0d with %0d cells between pick and start (pick %0d, start %0d, message %0d, link %b, credit link %b, reset at %0d, credit %0d/%0d, cells %0d, starving since %0d)",
                                                q, queue_clear[q], ordinary_waiting[q] + expedite_waiting[q], last_pick[q], last_start[q], last_message[q], link_up, credit_link_up, reset_release, queue_credit_ok[q], in_hand, cells[q], starving_since[q]));
                // after a core reset the unit no longer knows the queues of cells in flight
                if (ordinary_waiting[q] + expedite_waiting[q] != 0 && cycle - last_pick[q] > LATENCY && !hold_by_reset[q])
                    check(!queue_clear[q], "clear", $sformatf("queue %0d clear with a cell between pick and start", q));
            end
        end

        // arrivals at the fabric and the next credit message
        credit_valid <= 0;
        if (!reset && message_timer > 0) message_timer--;
        if (credit_link_up && ((messages_on && message_timer == 0) || forced_pending)) begin
            automatic integer q, cutoff = cycle + 1 - MESSAGE - MICROSECOND, grant_value, received_value;
            if (forced_pending) q = forced_queue;
            else begin
                q = message_queue_next;
                message_queue_next = (message_queue_next + 1) % 128;
            end
            while (arrivals[q].size() != 0 && arrivals[q][0] <= cutoff) begin
                void'(arrivals[q].pop_front());
                received[q]++;
            end
            received_value = received[q];
            if (grant_fixed[q] >= 0) grant_value = grant_fixed[q];
            else grant_value = (received[q] + window[q] > fabric_grant[q]) ? received[q] + window[q] : fabric_grant[q];
            if (forced_pending) begin
                grant_value = forced_grant;
                received_value = forced_received;
                forced_pending = 0;
            end
            fabric_grant[q] = grant_value;
            credit_valid <= 1;
            credit_queue <= 7'(q);
            credit_grant <= 12'(modulo(grant_value));
            credit_received <= 12'(modulo(received_value));
            port_grant = grant_value;
            port_received = received_value;
            last_message[q] = cycle + 1;
            message_timer = $urandom_range(message_gap_max, 1);
        end

        // expedited copies, loaded as the head copy some cycles after their request
        if (reset) begin
            load_requests.delete(); load_delays.delete(); load_counts.delete();
            for (integer q = 0; q < 128; q++) load_due[q] = -1;
            for (integer n = 0; n < 4; n++) begin arrival_fifo[n].delete(); arrival_time[n].delete(); end
        end else begin
            // the queue manager loads one head copy a cycle
            for (integer q = 0; q < 128; q++)
                if (load_due[q] >= 0 && cycle >= load_due[q]) begin
                    automatic integer n = link_of(q);
                    expedite_flag[q] = 1;
                    cells[q] += load_cells[q];
                    load_time[q] = cycle + 1;
                    load_due[q] = -1;
                    if (ordinary_waiting[q] != 0) note("expedited head loaded behind an ordinary cell in flight");
                    if (expedite_waiting[q] != 0) note("expedited head loaded behind an expedited cell in flight");
                    if (arrival_fifo[n].size() < ARRIVAL_PLACES) begin
                        arrival_fifo[n].push_back(q);
                        arrival_time[n].push_back(cycle + 1);
                    end else note("expedited head found its link's FIFO full");
                    break;
                end
            if (load_requests.size() != 0) begin
                automatic integer q = load_requests.pop_front(), delay = load_delays.pop_front();
                load_due[q] = cycle + delay;
                load_cells[q] = load_counts.pop_front();
                note("expedited copy enqueued");
            end
        end

        // new copies from the queue manager side
        if (random_cells && !reset && $urandom_range(3, 0) == 0) begin
            automatic integer q = active_queues[$urandom_range(active_queues.size() - 1, 0)];
            if (cells[q] < 40 && !loading(q)) begin
                if (cells[q] == 0 && $urandom_range(99, 0) < fanout_one_percent && queue_credit_ok[q]) begin
                    if (!pulse_with_expedited) request_expedited(q, $urandom_range(cells_max, 1), $urandom_range(24, 1));
                    else if (decisions_open(link_of(q)) < PENDING_MAX) expedited_decision(q, $urandom_range(cells_max, 1));
                end else cells[q] += $urandom_range(cells_max, 1);
            end
        end
        for (integer q = 0; q < 128; q++) begin
            queue_ready[q] <= cells[q] > 0;
            queue_expedite[q] <= expedite_flag[q];
        end

        // decisions and answers for the next edge: those due then, and random decisions, most answered
        // within 60 cycles, some after the limit and a few never
        begin
            automatic logic [3:0] bits = 0, answered = 0, expedited = 0;
            for (integer i = pulse_due.size() - 1; i >= 0; i--)
                if (pulse_due[i] <= cycle + 1 || reset) begin
                    if (pulse_due[i] == cycle + 1) bits[pulse_due_link[i]] = 1;
                    pulse_due.delete(i);
                    pulse_due_link.delete(i);
                end
            for (integer i = answer_due.size() - 1; i >= 0; i--)
                if (answer_due[i] <= cycle + 1 || reset) begin
                    if (answer_due[i] == cycle + 1) begin
                        answered[answer_due_link[i]] = 1;
                        if (answer_due_expedited[i]) expedited[answer_due_link[i]] = 1;
                    end
                    answer_due.delete(i);
                    answer_due_link.delete(i);
                    answer_due_expedited.delete(i);
                end
            if (random_pulses)
                for (integer n = 0; n < 4; n++)
                    if ($urandom_range(999, 0) < pulse_per_mille && !bits[n] && decisions_open(n) < PENDING_MAX) begin
                        automatic integer chance = $urandom_range(99, 0);
                        bits[n] = 1;
                        if (chance >= late_percent + never_percent) answer_at(n, cycle + 1 + $urandom_range(60, 6), 0);
                        else if (chance >= never_percent) answer_at(n, cycle + 1 + $urandom_range(300, 200), 0);
                    end
            link_fanout_one <= reset ? 4'd0 : bits;
            link_fanout_one_answered <= reset ? 4'd0 : answered;
            link_fanout_one_expedited <= reset ? 4'd0 : expedited;
        end

        pick_ready <= (pick_ready_mode == 0) ? 1 : (pick_ready_mode == 2) ? 0 : ($urandom_range(4, 0) != 0);
        for (integer n = 0; n < 4; n++) begin
            link_up_before[n] = link_up[n];
            link_up[n] <= !link_down_request[n];
        end
        credit_up_before = credit_link_up;
        credit_link_up <= !credit_down_request;
        hold_all <= hold_all_request;
        reset_before = reset;
    end

    // Directed helpers
    task automatic wait_cycles(input integer count);
        repeat (count) @(posedge clock);
        @(negedge clock);
    endtask

    task automatic wait_drain(input integer limit, input string name);
        automatic integer waited = 0;
        automatic bit busy = 1;
        while (busy && waited < limit) begin
            busy = 0;
            for (integer q = 0; q < 128; q++) if (cells[q] != 0 || before_end[q] != 0 || loading(q)) busy = 1;
            @(negedge clock);
            waited++;
        end
        if (busy) begin
            automatic string left = "";
            for (integer q = 0; q < 128; q++)
                if (cells[q] != 0 || before_end[q] != 0 || loading(q))
                    left = {left, $sformatf(" q%0d:%0d/%0d%s%s", q, cells[q], before_end[q], held[q] ? "h" : "", maybe_held[q] ? "m" : "")};
            check(0, "liveness", $sformatf("%s: cells left after %0d cycles (cells/in flight:%s)", name, limit, left));
        end
    endtask

    // An expedited copy of count cells, loaded delay cycles after its request
    task automatic request_expedited(input integer q, input integer count, input integer delay);
        load_requests.push_back(q);
        load_delays.push_back(delay);
        load_counts.push_back(count);
    endtask

    function automatic bit loading(input integer q);
        if (load_due[q] >= 0) return 1;
        foreach (load_requests[i]) if (load_requests[i] == q) return 1;
        return 0;
    endfunction

    function automatic void drop_stale_fronts(input integer n);
        while (arrival_fifo[n].size() != 0 && !queue_expedite[arrival_fifo[n][0]]) begin
            void'(arrival_fifo[n].pop_front());
            void'(arrival_time[n].pop_front());
        end
    endfunction

    function automatic void clear_round_robin(input integer q);
        if (round_robin_dirty[q]) begin
            for (integer j = 0; j < 128; j++) round_robin_picks[q][j] = 0;
            round_robin_dirty[q] = 0;
        end
    endfunction

    // At the fabric no cell starts ahead of an older cell of its queue
    task automatic start_cell(input integer n, input integer q, input integer serial, input bit expedited);
        check(unstarted[q].size() != 0 && unstarted[q][0] == serial, "fabric order",
              $sformatf("link %0d: %0s cell of queue %0d started with %0d older cells of its queue not started",
                        n, expedited ? "expedited" : "ordinary", q, older_cells(q, serial)));
        forget_cell(q, serial);
        if (start_log_on[n]) begin
            start_log_queue[n].push_back(q);
            start_log_kind[n].push_back(expedited);
            start_log_cycle[n].push_back(cycle);
        end
    endtask

    function automatic integer older_cells(input integer q, input integer serial);
        automatic integer count = 0;
        foreach (unstarted[q][i]) if (unstarted[q][i] < serial) count++;
        return count;
    endfunction

    function automatic void forget_cell(input integer q, input integer serial);
        foreach (unstarted[q][i])
            if (unstarted[q][i] == serial) begin
                unstarted[q].delete(i);
                break;
            end
    endfunction

    task automatic wait_loaded(input integer q);
        automatic integer waited = 0;
        while (loading(q) && waited < 1000) begin
            @(negedge clock);
            waited++;
        end
        @(negedge clock);
    endtask

    // The queue manager never takes back a cell it offered, so we let one more go
    task automatic stop_queue(input integer q);
        if (cells[q] > 1) cells[q] = 1;
    endtask

    // Ordinary cells of q picked and listed on its link
    task automatic list_cells(input integer q, input integer count);
        automatic integer waited = 0, target = ordinary_waiting[q] + count;
        cells[q] += count;
        while (ordinary_waiting[q] < target && waited < 400) begin @(negedge clock); waited++; end
        check(ordinary_waiting[q] == target, "liveness", $sformatf("queue %0d: %0d ordinary cells not picked", q, count));
    endtask

    // An expedited head that can be picked is picked within two order slacks of its load
    task automatic wait_picked(input integer q, input string tag, input string listed);
        automatic integer waited = 0, listed_before;
        wait_loaded(q);
        listed_before = ordinary_waiting[q];
        while (expedite_flag[q] && waited < 2 * ORDER_SLACK) begin @(negedge clock); waited++; end
        check(!expedite_flag[q], tag, $sformatf("queue %0d: expedited head not picked within %0d cycles of its load, with %0s",
                                                 q, waited, listed));
        check(ordinary_waiting[q] == listed_before, tag, $sformatf("queue %0d: a listed ordinary cell started before the expedited pick", q));
    endtask

    function automatic void clear_start_log(input integer n);
        start_log_queue[n].delete();
        start_log_kind[n].delete();
        start_log_cycle[n].delete();
    endfunction

    // The starts logged on link n against the expected queues and kinds (1 expedited), then a fresh log
    task automatic check_starts(input integer n, input integer queues[$], input integer kinds[$], input string name);
        automatic string seen = "", wanted = "";
        automatic bit good = start_log_queue[n].size() == queues.size();
        foreach (queues[i]) begin
            wanted = {wanted, $sformatf(" q%0d", queues[i])};
            if (kinds[i] != 0) wanted = {wanted, "e"};
            if (i < start_log_queue[n].size() && (start_log_queue[n][i] != queues[i] || start_log_kind[n][i] != kinds[i])) good = 0;
        end
        foreach (start_log_queue[n][i]) begin
            seen = {seen, $sformatf(" q%0d", start_log_queue[n][i])};
            if (start_log_kind[n][i] != 0) seen = {seen, "e"};
        end
        check(good, "barrier order", $sformatf("link %0d, %0s: cells started%0s, expected%0s", n, name, seen, wanted));
        clear_start_log(n);
    endtask

    task automatic wait_for_candidate(input integer q);
        automatic integer waited = 0;
        while (!(pick_valid && pick_queue == 7'(q)) && waited < 4000) begin
            @(negedge clock);
            waited++;
        end
        check(waited < 4000, "liveness", $sformatf("queue %0d never offered as a pick", q));
    endtask

    task automatic send_message(input integer q, input integer grant_value, input integer received_value);
        @(negedge clock);
        forced_queue = q;
        forced_grant = grant_value;
        forced_received = received_value;
        forced_pending = 1;
        while (forced_pending) @(negedge clock);
    endtask

    task automatic open_credit(input integer size);
        for (integer q = 0; q < 128; q++) begin window[q] = size; grant_fixed[q] = -1; end
    endtask

    function automatic integer queue_of(input integer n, input integer class_number, input integer k);
        return 16 * k + 4 * n + class_number;
    endfunction

    // A pulse on link n that the unit takes at the edge ending cycle `when`
    function automatic void pulse_at(input integer n, input integer when);
        pulse_due.push_back(when);
        pulse_due_link.push_back(n);
    endfunction

    // An answer on link n that the unit takes at the edge ending cycle `when`
    function automatic void answer_at(input integer n, input integer when, input bit expedited);
        answer_due.push_back(when);
        answer_due_link.push_back(n);
        answer_due_expedited.push_back(expedited);
    endfunction

    function automatic integer decisions_open(input integer n);
        automatic integer count = pending[n];
        foreach (pulse_due_link[i]) if (pulse_due_link[i] == n) count++;
        return count;
    endfunction

    // A fanout-one copy as the engine passes it: the decision next cycle, the expedited answer 6 to 30
    // cycles later, and the copy loaded as an expedited head after that
    task automatic expedited_decision(input integer q, input integer count);
        automatic integer answer = $urandom_range(30, 6);
        pulse_at(link_of(q), cycle + 1);
        answer_at(link_of(q), cycle + 1 + answer, 1);
        request_expedited(q, count, answer + $urandom_range(24, 1));
    endtask

    function automatic integer ordinary_picks_between(input integer n, input integer first, input integer last);
        automatic integer count = 0;
        foreach (ordinary_pick_cycles[n][i])
            if (ordinary_pick_cycles[n][i] >= first && ordinary_pick_cycles[n][i] <= last) count++;
        return count;
    endfunction

    function automatic integer first_ordinary_pick(input integer n, input integer after);
        foreach (ordinary_pick_cycles[n][i]) if (ordinary_pick_cycles[n][i] > after) return ordinary_pick_cycles[n][i];
        return -1;
    endfunction

    function automatic integer last_ordinary_pick(input integer n, input integer limit);
        automatic integer found = -1;
        foreach (ordinary_pick_cycles[n][i]) if (ordinary_pick_cycles[n][i] < limit) found = ordinary_pick_cycles[n][i];
        return found;
    endfunction

    task automatic wait_until(input integer when);
        while (cycle <= when) @(negedge clock);
    endtask

    // Waits for the next pick of q on an otherwise idle link, and gives the cycle at which a decision
    // stops the pick due after it, lead cycles early
    task automatic next_stopped(input integer q, input integer lead, output integer arrival);
        automatic integer sent_then = sent[q];
        while (sent[q] == sent_then) @(negedge clock);
        arrival = last_pick[q] + SLOT - pause_boundary - lead;
    endtask

    // Let one expedited cell of link n start, then hold the link's expedited cells again
    task automatic release_expedited(input integer n, output integer started);
        automatic integer count = expedite_count[n], waited = 0;
        expedite_stop[n] = 0;
        while (expedite_count[n] == count && waited < 200) begin @(negedge clock); waited++; end
        expedite_stop[n] = 1;
        started = cycle - 1;
        check(waited < 200, "liveness", $sformatf("link %0d: no expedited cell started once released", n));
    endtask

    // Main sequence
    integer seed = 1;
    integer random_cycles = 40000;
    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        void'($urandom(seed));
        if ($value$plusargs("cycles=%d", random_cycles)) ;
        for (integer q = 0; q < 128; q++) begin
            cells[q] = 0; expedite_flag[q] = 0; sent[q] = 0; grant[q] = 0; held[q] = 0; maybe_held[q] = 0;
            last_pick[q] = -1000; starving_since[q] = 0; eligible_since[q] = 1 << 30; last_message[q] = -1000;
            ordinary_waiting[q] = 0; expedite_waiting[q] = 0; before_end[q] = 0; last_start[q] = -1000; last_end[q] = -1000;
            received[q] = $urandom_range(4095, 0); fabric_grant[q] = received[q]; window[q] = 8; lose_next[q] = 0;
            grant_fixed[q] = -1; hold_by_reset[q] = 0; candidate_pending[q] = 0; credit_wrong_for[q] = 0; clear_wrong_for[q] = 0; busy_without_cell_for[q] = 0;
            load_due[q] = -1; load_time[q] = -1; pickable_since[q] = -1; round_robin_dirty[q] = 0;
        end
        for (integer n = 0; n < 4; n++) begin
            ordinary_count[n] = $urandom_range(255, 0); expedite_count[n] = $urandom_range(255, 0);
            ordinary_started[n] = 8'(ordinary_count[n]); expedite_started[n] = 8'(expedite_count[n]);
            next_slot[n] = $urandom_range(SLOT - 1, 0); wire_queue[n] = -1; wire_lost[n] = 0;
            last_change[n] = 0; drained_at[n] = -1; link_down_request[n] = 0; link_up_before[n] = 1;
            picks_on_link[n] = 0; events_on_link[n] = 0;
            pending[n] = 0; coming[n] = 0; restart[n] = -100000; expedited_pick_now[n] = 0; pause_ended[n] = -1000;
            stale_until[n] = -1; dropped_at[n] = -1000; last_ordinary_start[n] = -1000; able_for[n] = 0;
            for (integer i = 0; i < 256; i++) begin paused_at[n][i] = 0; episode_at[n][i] = 0; episode_active[n][i] = 0; episode_leftovers[n][i] = 0; end
            place_free_since[n] = 0; start_budget[n] = -1; ordinary_stop[n] = 0; expedite_stop[n] = 0; start_log_on[n] = 0;
            for (integer e = 0; e < 4; e++) begin entry_serial[n][e] = -1; entry_value[n][e] = 0; entry_wrong[n][e] = 0; end
            for (integer i = 0; i < 256; i++) ring_queue[n][i] = -1;
        end
        wait_cycles(10);
        reset = 0;
        wait_cycles(2);

        // After reset every queue waits for the guard and a message, then takes sent from received
        begin
            for (integer q = 0; q < 128; q++) cells[q] = 3;
            wait_cycles(QUIET + GUARD_MIN - 2 * LATENCY);
            check(picks_on_link[0] + picks_on_link[1] + picks_on_link[2] + picks_on_link[3] == 0, "resync",
                  "a pick before the guard after reset ended");
            wait_drain(6000, "first release");
            check(resync_events == 128, "events", $sformatf("%0d resynchronizations counted after reset, expected 128", resync_events));
            note("release after reset");
        end

        // Priorities with every link saturated: weighted classes on link 0, class 0 over class 2 on
        // link 1, one class on link 2, class 1 with expedited copies on link 3
        open_credit(2000);
        wait_cycles(1600);
        begin
            automatic integer picks_before[128], link_before[4], total, share[4], low, high;
            for (integer k = 0; k < 8; k++) begin
                for (integer c = 1; c < 4; c++) cells[queue_of(0, c, k)] = 100000;
                cells[queue_of(1, 0, k)] = 100000;
                cells[queue_of(1, 2, k)] = 100000;
                cells[queue_of(2, 3, k)] = 100000;
                cells[queue_of(3, 1, k)] = 100000;
            end
            wait_cycles(400);
            for (integer q = 0; q < 128; q++) picks_before[q] = sent[q];
            for (integer n = 0; n < 4; n++) link_before[n] = picks_on_link[n];
            for (integer round = 0; round < 40; round++) begin
                automatic integer k = round % 8, c = 2 + round % 2;
                automatic integer q = queue_of(3, c, k);
                if (cells[q] == 0 && !loading(q) && queue_credit_ok[q]) request_expedited(q, 2, $urandom_range(24, 1));
                wait_cycles(500);
            end
            for (integer c = 1; c < 4; c++) begin
                share[c] = 0;
                for (integer k = 0; k < 8; k++) share[c] += sent[queue_of(0, c, k)] - picks_before[queue_of(0, c, k)];
            end
            total = share[1] + share[2] + share[3];
            check(total > 500, "rate", $sformatf("link 0 made only %0d picks in 20,000 cycles", total));
            check(share[1] * 7 > total * 4 - total / 4 && share[1] * 7 < total * 4 + total / 4 &&
                  share[2] * 7 > total * 2 - total / 4 && share[2] * 7 < total * 2 + total / 4 &&
                  share[3] * 7 > total - total / 4 && share[3] * 7 < total + total / 4, "weights",
                  $sformatf("weights 4, 2, 1: class picks %0d, %0d, %0d", share[1], share[2], share[3]));
            for (integer c = 1; c < 4; c++) begin
                low = 1 << 30; high = 0;
                for (integer k = 0; k < 8; k++) begin
                    automatic integer count = sent[queue_of(0, c, k)] - picks_before[queue_of(0, c, k)];
                    if (count < low) low = count;
                    if (count > high) high = count;
                end
                check(high - low <= 2 + high / 10, "round robin", $sformatf("link 0 class %0d queues got %0d to %0d picks", c, low, high));
            end
            low = 1 << 30; high = 0;
            for (integer k = 0; k < 8; k++) begin
                automatic integer count = sent[queue_of(2, 3, k)] - picks_before[queue_of(2, 3, k)];
                if (count < low) low = count;
                if (count > high) high = count;
            end
            check(high - low <= 2 + high / 10, "round robin", $sformatf("link 2 class 3 queues got %0d to %0d picks", low, high));
            total = 0;
            for (integer k = 0; k < 8; k++) total += sent[queue_of(1, 2, k)] - picks_before[queue_of(1, 2, k)];
            check(total == 0, "priority", $sformatf("link 1: %0d class 2 picks beside saturated class 0 queues", total));
            low = 1 << 30; high = 0;
            for (integer n = 0; n < 4; n++) begin
                automatic integer count = picks_on_link[n] - link_before[n];
                if (count < low) low = count;
                if (count > high) high = count;
            end
            check(high - low <= high / 20 + 2, "links", $sformatf("saturated links got %0d to %0d picks", low, high));
            $display("weights 4, 2, 1 on link 0: %0d, %0d, %0d picks; links %0d to %0d picks", share[1], share[2], share[3], low, high);
            note("weighted round robin measured");

            // other weights
            @(negedge clock);
            weight_class1 = 1; weight_class2 = 3; weight_class3 = 2;
            wait_cycles(200);
            for (integer q = 0; q < 128; q++) picks_before[q] = sent[q];
            wait_cycles(12000);
            for (integer c = 1; c < 4; c++) begin
                share[c] = 0;
                for (integer k = 0; k < 8; k++) share[c] += sent[queue_of(0, c, k)] - picks_before[queue_of(0, c, k)];
            end
            total = share[1] + share[2] + share[3];
            check(share[1] * 6 > total - total / 4 && share[1] * 6 < total + total / 4 &&
                  share[2] * 6 > total * 3 - total / 4 && share[2] * 6 < total * 3 + total / 4 &&
                  share[3] * 6 > total * 2 - total / 4 && share[3] * 6 < total * 2 + total / 4, "weights",
                  $sformatf("weights 1, 3, 2: class picks %0d, %0d, %0d", share[1], share[2], share[3]));
            $display("weights 1, 3, 2 on link 0: %0d, %0d, %0d picks", share[1], share[2], share[3]);
            @(negedge clock);
            weight_class1 = 4; weight_class2 = 2; weight_class3 = 1;

            // hold_all stops every pick
            @(negedge clock);
            hold_all_request = 1;
            wait_cycles(400);
            hold_all_request = 0;
            note("hold_all");
            wait_cycles(200);

            // core reset with cells on every link
            reset = 1;
            wait_cycles(10);
            reset = 0;
            for (integer k = 0; k < 8; k++) for (integer n = 0; n < 4; n++) cells[queue_of(n, 0, k)] = 3;
            begin
                automatic integer resyncs_before = resync_events;
                wait_drain(8000, "after a core reset in traffic");
                wait_cycles(1600);
                check(resync_events - resyncs_before == 128, "events",
                      $sformatf("%0d resynchronizations counted after a core reset, expected 128", resync_events - resyncs_before));
                note("core reset with cells in flight");
            end
        end

        // Credit: exactly the grant, the 2,047 edge, and a message in the same cycle as a pick
        begin
            automatic integer q = queue_of(1, 1, 0);
            grant_fixed[q] = sent[q] + 3;
            send_message(q, grant_fixed[q], received[q]);
            cells[q] = 20;
            wait_cycles(600);
            check(sent[q] == grant_fixed[q], "credit", $sformatf("queue %0d: %0d picks beyond or short of its grant", q, sent[q] - grant_fixed[q]));
            grant_fixed[q] = sent[q] + 2048;
            send_message(q, grant_fixed[q], received[q]);
            wait_cycles(300);
            check(sent[q] == grant_fixed[q] - 2048, "credit", $sformatf("queue %0d picked with 2,048 in hand", q));
            grant_fixed[q] = sent[q] + 2047;
            send_message(q, grant_fixed[q], received[q]);
            wait_cycles(300);
            check(sent[q] > grant_fixed[q] - 2047, "credit", $sformatf("queue %0d not picked with 2,047 in hand", q));
            note("credit edges");
            stop_queue(q);
            wait_cycles(100);
            grant_fixed[q] = -1;
            wait_cycles(100);

            // an expedited head without credit waits for it like any other cell
            q = queue_of(0, 3, 5);
            grant_fixed[q] = sent[q];
            send_message(q, grant_fixed[q], received[q]);
            wait_cycles(20);
            request_expedited(q, 2, 5);
            wait_cycles(500);
            check(sent[q] == grant_fixed[q], "credit", $sformatf("expedited queue %0d picked without credit", q));
            grant_fixed[q] = sent[q] + 2;
            send_message(q, grant_fixed[q], received[q]);
            wait_cycles(300);
            check(sent[q] == grant_fixed[q], "credit", $sformatf("expedited queue %0d not picked once its credit came", q));
            note("expedited head waits for credit");
            grant_fixed[q] = -1;

            // message and pick of one queue in one cycle
            q = queue_of(2, 0, 1);
            grant_fixed[q] = sent[q] + 1;
            send_message(q, grant_fixed[q], received[q]);
            pick_ready_mode = 2;
            cells[q] = 20;
            wait_for_candidate(q);
            forced_queue = q;
            forced_grant = sent[q] + 6;
            forced_received = received[q];
            forced_pending = 1;
            grant_fixed[q] = sent[q] + 6;
            pick_ready_mode = 0;
            wait_cycles(600);
            check(sent[q] == grant_fixed[q], "credit",
                  $sformatf("message with a pick in one cycle: queue %0d ended %0d picks from its grant", q, sent[q] - grant_fixed[q]));
            stop_queue(q);
            grant_fixed[q] = -1;
            wait_cycles(100);
        end

        // Starvation: two cells lost by the fabric, no credit left, resynchronized 50 to 60 us after the
        // queue ran dry, then released by the first message after the guard. The unit's starvation starts
        // at the last cell's start of serialization, up to a slot before our start.
        for (integer trial = 0; trial < 3; trial++) begin
            automatic integer q = queue_of(3, 2, 2 + trial), start, first_pick, resyncs_before = resync_events;
            wait_cycles(137 * trial);
            lose_next[q] = 2;
            grant_fixed[q] = sent[q] + 4;
            send_message(q, grant_fixed[q], received[q]);
            cells[q] = 10;
            wait_cycles(400);
            check(sent[q] == grant_fixed[q], "credit", "starvation setup did not use its credit");
            start = (last_end[q] > last_pick[q]) ? last_end[q] : last_pick[q];
            while (sent[q] == grant_fixed[q] && cycle < start + STARVE_MAX + GUARD_MAX + 4000) begin
                if (cycle % 200 == 0) send_message(q, grant_fixed[q], received[q]);
                @(negedge clock);
            end
            first_pick = last_pick[q];
            check(first_pick >= start + STARVE_MIN + GUARD_MIN - SLOT - 2 * LATENCY, "starvation",
                  $sformatf("queue resynchronized %0d cycles after it ran dry, before 50 us and the guard", first_pick - start));
            check(first_pick <= start + STARVE_MAX + GUARD_MAX + 200 + 3 * LATENCY && sent[q] > grant_fixed[q] - 2, "starvation, late",
                  $sformatf("queue resynchronized %0d cycles (%0d us) after it ran dry; 60 us, the guard and a message take %0d",
                            first_pick - start, (first_pick - start) / MICROSECOND, STARVE_MAX + GUARD_MAX + 200));
            check(resync_events - resyncs_before >= 1, "events", "starvation resynchronization not counted");
            $display("starvation: first pick %0d cycles after the queue ran dry", first_pick - start);
            note("starvation resynchronization");
            wait_cycles(300);
            stop_queue(q);
            grant_fixed[q] = -1;
        end

        // Queue clear flags with one cell in flight at a time
        begin
            automatic integer sample[$] = '{0, 5, 27, 64, 90, 127};
            foreach (sample[i]) begin
                automatic integer q = sample[i], others = 0;
                automatic string list = "";
                wait_drain(4000, "before a clear sample");
                wait_cycles(100);
                cells[q] = 1;
                while (ordinary_waiting[q] + expedite_waiting[q] == 0) @(negedge clock);
                wait_cycles(LATENCY + 1);
                for (integer k = 0; k < 128; k++)
                    if (k != q && !queue_clear[k] && ordinary_waiting[k] + expedite_waiting[k] == 0 && !held[k]) begin
                        others++;
                        if (others <= 8) list = {list, $sformatf(" %0d", k)};
                    end
                check(!queue_clear[q], "clear", $sformatf("queue %0d clear with its only cell in flight", q));
                check(others == 0, "clear, busy without a cell",
                      $sformatf("one cell of queue %0d in flight: %0d other queues show queue_clear low:%s", q, others, list));
                note("queue clear with one cell in flight");
            end
        end

        // Link reset with cells in flight, a release meeting a new hold, and a message just after a hold
        begin
            automatic integer q = queue_of(2, 0, 2), resyncs_before = resync_events, guard_end, wrong;
            for (integer k = 0; k < 8; k++) cells[queue_of(2, 0, k)] = 50;
            wait_cycles(300);
            link_down_request[2] = 1;
            wait_cycles(300);
            link_down_request[2] = 0;
            for (integer k = 0; k < 8; k++) cells[queue_of(2, 0, k)] = 2;
            wait_drain(6000, "after a link reset");
            wait_cycles(1600);
            check(resync_events - resyncs_before == 32, "events",
                  $sformatf("%0d resynchronizations counted after a link reset, expected 32", resync_events - resyncs_before));
            note("link reset with cells in flight");

            // hold and release of one queue in one cycle: the hold wins
            link_down_request[2] = 1;
            wait_cycles(50);
            link_down_request[2] = 0;
            cells[q] = 3;
            guard_end = cycle + QUIET + GUARD_MAX + 100;
            messages_on = 0;
            while (cycle < guard_end) @(negedge clock);
            forced_queue = q;
            forced_grant = received[q] + 20;
            forced_received = received[q] + 7;
            forced_pending = 1;
            link_down_request[2] = 1;
            wrong = received[q] + 7;
            wait_cycles(40);
            link_down_request[2] = 0;
            wait_cycles(30);
            // a message three cycles into a new hold is ignored too
            link_down_request[2] = 1;
            wait_cycles(3);
            send_message(q, received[q] + 30, received[q] + 9);
            wait_cycles(40);
            link_down_request[2] = 0;
            messages_on = 1;
            wait_drain(6000, "after a hold met a release");
            check(modulo(sent[q] - 3) != modulo(wrong) && modulo(sent[q] - 3) != modulo(wrong + 2), "resync",
                  "a release met by a hold, or a message inside a new hold, set the sent count");
            note("message just after a new hold");
        end

        // A candidate chosen as a credit-link loss starts still leaves and is waited for
        begin
            automatic integer q = queue_of(1, 0, 3), taken = 0, deadline;
            automatic bit stayed = 1;
            cells[q] = 5;
            pick_ready_mode = 2;
            wait_for_candidate(q);
            credit_down_request = 1;
            wait_cycles(3);
            pick_ready_mode = 0;
            deadline = cycle + 2000;
            while (!taken && cycle < deadline) begin
                if (!(pick_valid && pick_queue == 7'(q))) stayed = 0;
                @(posedge clock);
                if (pick_valid && pick_ready) taken = 1;
                @(negedge clock);
            end
            check(stayed && last_pick[q] == cycle - 1, "candidate", "the pick chosen as the hold started was withdrawn");
            wait_cycles(200);
            credit_down_request = 0;
            wait_drain(6000, "after a credit-link loss");
            note("credit-link loss");
        end

        // Expedited cells: three places per link, the fourth picked at a start, in load order
        open_credit(64);
        wait_drain(6000, "before the expedited cases");
        wait_cycles(1600);
        begin
            automatic integer fill[$] = '{queue_of(1, 0, 3), queue_of(1, 0, 4), queue_of(1, 1, 4)};
            automatic integer order[$] = '{queue_of(1, 3, 5), queue_of(1, 0, 2), queue_of(1, 2, 7),
                                           queue_of(1, 1, 0), queue_of(1, 0, 6), queue_of(1, 3, 1)};
            start_budget[1] = 0;
            expedite_pick_order[1].delete();
            foreach (fill[i]) begin
                request_expedited(fill[i], 1, 2);
                wait_cycles(2);
            end
            wait_cycles(150);
            check(expedite_pick_order[1].size() == 3, "expedite places",
                  $sformatf("link 1 with no start: %0d expedited picks of three free places", expedite_pick_order[1].size()));
            foreach (order[i]) begin
                request_expedited(order[i], 1, 2);
                wait_cycles(4);
            end
            wait_cycles(200);
            check(expedite_pick_order[1].size() == 3, "expedite places",
                  $sformatf("link 1: %0d expedited picks with three in flight and no start, expected 3", expedite_pick_order[1].size()));
            foreach (order[i]) begin
                start_budget[1] = 1;
                wait_cycles(100);
                check(expedite_pick_order[1].size() == 4 + i, "expedite places",
                      $sformatf("link 1: %0d expedited picks after %0d starts, expected %0d", expedite_pick_order[1].size(), i + 1, 4 + i));
                if (expedite_pick_order[1].size() > 3 + i)
                    check(expedite_pick_order[1][3 + i] == order[i], "expedite load order",
                          $sformatf("link 1: pick %0d after a start was queue %0d, the head loaded %s is queue %0d",
                                    i + 1, expedite_pick_order[1][3 + i], i == 0 ? "first" : "next", order[i]));
            end
            start_budget[1] = -1;
            wait_drain(2000, "after the expedited places");
            note("fourth expedited cell waited for a start");
        end

        // Round robin among the other heads while the oldest waits for its credit. The youngest of three
        // has the highest index, and the other two come back as soon as they leave.
        begin
            automatic integer oldest = queue_of(2, 1, 0), a = queue_of(2, 0, 1), b = queue_of(2, 2, 2), c = queue_of(2, 3, 6);
            automatic integer picks_a = 0, picks_b = 0, waited = 0;
            grant_fixed[oldest] = sent[oldest];
            send_message(oldest, grant_fixed[oldest], received[oldest]);
            wait_cycles(20);
            request_expedited(oldest, 1, 2);
            wait_loaded(oldest);
            request_expedited(c, 1, 2);
            wait_loaded(c);
            request_expedited(a, 1, 2);
            request_expedited(b, 1, 3);
            expedite_pick_order[2].delete();
            waited = 0;
            for (waited = 0; waited < 400; waited++) begin
                if (cells[a] == 0 && !loading(a) && queue_credit_ok[a]) request_expedited(a, 1, 2);
                if (cells[b] == 0 && !loading(b) && queue_credit_ok[b]) request_expedited(b, 1, 2);
                @(negedge clock);
            end
            foreach (expedite_pick_order[2][i]) begin
                if (expedite_pick_order[2][i] == c) break;
                if (expedite_pick_order[2][i] == a) picks_a++;
                if (expedite_pick_order[2][i] == b) picks_b++;
            end
            check(cells[c] == 0 && picks_a <= 2 && picks_b <= 2, "expedite round robin",
                  $sformatf("link 2: queue %0d %0s, after %0d and %0d picks of queues %0d and %0d, while the oldest head waited",
                            c, cells[c] == 0 ? "picked" : "not picked", picks_a, picks_b, a, b));
            check(expedite_flag[oldest], "credit", "link 2: the oldest head was picked without a credit");
            note("expedited heads picked while the oldest waits");
            grant_fixed[oldest] = sent[oldest] + 2;
            send_message(oldest, grant_fixed[oldest], received[oldest]);
            waited = 0;
            while (expedite_flag[oldest] && waited < 200) begin @(negedge clock); waited++; end
            check(!expedite_flag[oldest], "liveness", "link 2: the oldest head was not picked once its credit came");
            grant_fixed[oldest] = -1;
            wait_cycles(60);
            wait_drain(2000, "after the round robin");
        end

        // A head picked behind a blocked front leaves its entry. Its queue, loaded again before that
        // entry reaches the front, is picked through it ahead of a head loaded before its new head.
        begin
            automatic integer front = queue_of(3, 0, 1), a = queue_of(3, 1, 2), x = queue_of(3, 2, 3);
            automatic integer y = queue_of(3, 3, 5), b = queue_of(3, 0, 6);
            // one ordinary cell each first, so that every queue is known to be released
            cells[front] = 1; cells[a] = 1; cells[x] = 1; cells[y] = 1; cells[b] = 1;
            wait_drain(2000, "before a head loaded again behind its own entry");
            start_budget[3] = 0;
            grant_fixed[front] = sent[front];
            send_message(front, grant_fixed[front], received[front]);
            wait_cycles(20);
            request_expedited(front, 1, 2);
            wait_loaded(front);
            request_expedited(a, 1, 2);
            wait_picked(a, "expedite round robin", "the oldest head waiting for its credit");
            request_expedited(x, 1, 2);
            wait_picked(x, "expedite round robin", "the oldest head waiting for its credit");
            request_expedited(y, 1, 2);
            wait_picked(y, "expedite round robin", "the oldest head waiting for its credit");
            request_expedited(b, 1, 2);
            wait_loaded(b);
            wait_cycles(4);
            request_expedited(a, 1, 2);
            wait_loaded(a);
            wait_cycles(2 * ORDER_SLACK);
            grant_fixed[front] = sent[front] + 2;
            send_message(front, grant_fixed[front], received[front]);
            wait_cycles(20);
            for (integer start = 0; start < 3; start++) begin
                start_budget[3] = 1;
                wait_cycles(60);
            end
            start_budget[3] = -1;
            grant_fixed[front] = -1;
            wait_drain(2000, "after a head loaded again behind its own entry");
            note("head loaded again behind its own entry");
        end

        // An expedited first cell is picked behind an expedited cell of its own queue, and the ordinary
        // cells behind it wait for its start. Behind an ordinary cell of its queue it is picked at once
        // with a barrier, and the link sends that cell first.
        begin
            automatic integer q = queue_of(3, 2, 4), waited;
            start_budget[3] = 0;
            for (integer copy = 1; copy <= 4; copy++) begin
                request_expedited(q, 1, 2);
                wait_cycles(100);
                check(expedite_waiting[q] == (copy < 4 ? copy : 3), copy < 4 ? "expedite behind own" : "expedite places",
                      $sformatf("queue %0d: %0d expedited cells picked of %0d copies, with no start on its link", q, expedite_waiting[q], copy));
            end
            start_budget[3] = -1;
            wait_drain(2000, "after expedited copies of one queue");

            start_budget[3] = 0;
            request_expedited(q, 2, 2);
            wait_cycles(200);
            check(expedite_waiting[q] == 1 && ordinary_waiting[q] == 0 && cells[q] == 1, "expedite order",
                  $sformatf("queue %0d: %0d expedited and %0d ordinary cells picked with the expedited cell not started",
                            q, expedite_waiting[q], ordinary_waiting[q]));
            start_budget[3] = 1;
            waited = 0;
            while (ordinary_waiting[q] == 0 && waited < 300) begin @(negedge clock); waited++; end
            check(ordinary_waiting[q] == 1, "liveness", $sformatf("queue %0d: second cell not picked after the expedited one started", q));
            clear_start_log(3);
            start_log_on[3] = 1;
            request_expedited(q, 1, 2);
            wait_picked(q, "expedite with barrier", "its own ordinary cell listed");
            start_budget[3] = -1;
            wait_drain(2000, "after the order within a queue");
            check_starts(3, '{q, q}, '{0, 1}, "an expedited cell behind its own ordinary cell");
            start_log_on[3] = 0;
        end

        // Barrier entries name the listed cells of the expedited cell's queue wherever they stand in the
        // list, and the link sends them first, out of ring order if need be
        begin
            automatic integer q = queue_of(0, 1, 3), r = queue_of(0, 2, 5);
            start_log_on[0] = 1;

            ordinary_stop[0] = 1;
            list_cells(q, 2);
            list_cells(r, 2);
            clear_start_log(0);
            request_expedited(r, 1, 2);
            wait_picked(r, "expedite with barrier", "its two cells listed third and fourth");
            wait_cycles(60);
            ordinary_stop[0] = 0;
            wait_drain(2000, "after barrier cells behind another queue's");
            check_starts(0, '{r, r, r, q, q}, '{0, 0, 1, 0, 0}, "barrier cells listed third and fourth");

            ordinary_stop[0] = 1;
            list_cells(r, 2);
            request_expedited(q, 1, 2);
            wait_picked(q, "expedite priority", "another queue's cells listed");
            wait_cycles(60);
            ordinary_stop[0] = 0;
            wait_drain(2000, "after an empty barrier");
            check_starts(0, '{q, r, r}, '{1, 0, 0}, "no barrier cell listed");

            ordinary_stop[0] = 1;
            list_cells(q, 1);
            list_cells(r, 1);
            list_cells(q, 1);
            list_cells(r, 1);
            request_expedited(q, 1, 2);
            wait_picked(q, "expedite with barrier", "its cells listed first and third");
            wait_cycles(60);
            ordinary_stop[0] = 0;
            wait_drain(2000, "after barrier cells apart");
            check_starts(0, '{q, q, q, r, r}, '{0, 0, 1, 0, 0}, "barrier cells listed first and third");
            start_log_on[0] = 0;
        end

        // Three expedited cells with barriers keep their entries while a fourth waits for a place, and
        // each barrier cell goes just ahead of its expedited cell
        begin
            automatic integer a = queue_of(0, 0, 1), b = queue_of(0, 1, 2), c = queue_of(0, 2, 4), d = queue_of(0, 3, 6);
            clear_start_log(0);
            start_log_on[0] = 1;
            ordinary_stop[0] = 1;
            list_cells(a, 1);
            list_cells(b, 1);
            list_cells(c, 1);
            list_cells(d, 1);
            request_expedited(d, 1, 2);
            wait_picked(d, "expedite with barrier", "its cell listed fourth");
            request_expedited(c, 1, 2);
            wait_picked(c, "expedite with barrier", "its cell listed third");
            request_expedited(b, 1, 2);
            wait_picked(b, "expedite with barrier", "its cell listed second");
            request_expedited(a, 1, 2);
            wait_cycles(150);
            check(expedite_flag[a], "expedite places", "link 0: a fourth expedited cell was picked with three in flight");
            ordinary_stop[0] = 0;
            wait_drain(3000, "after three barriers in flight");
            check_starts(0, '{d, d, c, c, b, b, a, a}, '{0, 1, 0, 1, 0, 1, 0, 1}, "three barriers in flight");
            start_log_on[0] = 0;
            note("three expedited cells in flight with barriers");
        end

        // A previous ordinary cell behind a run of expedited cells. Its queue's expedited copy is picked
        // in load order like any head of the run, and once that copy is the oldest expedited cell the
        // previous cell goes in its slot, out of ring order, and the copy in the next. Another queue's
        // cell listed ahead waits for the run. The run offers two expedited copies a slot, more than the
        // link sends, so an expedited cell is ready at every choice.
        begin
            automatic integer run[$] = '{queue_of(1, 0, 0), queue_of(1, 1, 1), queue_of(1, 2, 2), queue_of(1, 3, 4),
                                         queue_of(1, 0, 5), queue_of(1, 1, 6), queue_of(1, 2, 7), queue_of(1, 3, 7)};
            automatic integer previous = queue_of(1, 2, 3), other = queue_of(1, 1, 2);
            automatic integer load_cycle = -1, pick_cycle = -1, previous_start = -1, copy_start = -1, other_start = -1;
            clear_start_log(1);
            start_log_on[1] = 1;

            // The link picks no ordinary cell while one of its expedited cells is in flight, so the two
            // cells are listed before the run and held until its expedited cells are ready at every choice
            ordinary_stop[1] = 1;
            list_cells(other, 1);
            list_cells(previous, 1);
            for (integer i = 0; i < 60; i++) begin
                for (integer j = 0; j < 2; j++) begin
                    automatic integer q = run[(2 * i + j) % run.size()];
                    if (cells[q] == 0 && !loading(q) && queue_credit_ok[q]) request_expedited(q, 1, 2);
                end
                if (i == 3) ordinary_stop[1] = 0;
                if (i == 24) begin
                    check(ordinary_waiting[previous] == 1 && ordinary_waiting[other] == 1, "coverage",
                          "the two ordinary cells were not waiting behind the run");
                    request_expedited(previous, 1, 2);
                end
                for (integer t = 0; t < SLOT; t++) begin
                    @(negedge clock);
                    if (i >= 24 && load_cycle < 0 && !loading(previous)) load_cycle = cycle;
                    if (load_cycle >= 0 && pick_cycle < 0 && !expedite_flag[previous]) pick_cycle = cycle;
                end
            end
            wait_drain(3000, "after a run");
            foreach (start_log_queue[1][i]) begin
                if (start_log_queue[1][i] == previous && !start_log_kind[1][i]) previous_start = start_log_cycle[1][i];
                if (start_log_queue[1][i] == previous && start_log_kind[1][i]) copy_start = start_log_cycle[1][i];
                if (start_log_queue[1][i] == other) other_start = start_log_cycle[1][i];
            end
            if (pick_cycle < 0) pick_cycle = load_cycle + 1000000;
            $display("previous ordinary cell behind a run: copy picked %0d cycles after its load, previous cell started %0d cycles after that pick, the copy %0d cycles later, the other queue's cell %0d cycles after the copy",
                     pick_cycle - load_cycle, previous_start - pick_cycle, copy_start - previous_start, other_start - copy_start);
            check(previous_start >= 0 && copy_start - previous_start == SLOT, "barrier order",
                  $sformatf("link 1: the previous cell started %0d cycles before its queue's expedited copy behind a run, not one slot",
                            copy_start - previous_start));
            check(other_start > copy_start, "barrier order",
                  $sformatf("link 1: another queue's ordinary cell started %0d cycles before the expedited copy behind a run", copy_start - other_start));
            check(pick_cycle - load_cycle <= 12 * SLOT, "liveness",
                  $sformatf("link 1: the expedited copy behind the ordinary cell was picked %0d cycles after its load", pick_cycle - load_cycle));
            start_log_on[1] = 0;
            note("ordinary cell behind a run");
        end

        // Link pause: decisions on link 2 while one queue keeps it busy. The other links are idle and no
        // credit message arrives, so the link picks on a fixed grid, one pick at each start. First a
        // decision with no answer at every phase of the slot: the pick due next shows how far ahead of
        // the port a decision stops a load, and the first pick after the limit gives the limit's figure.
        wait_drain(4000, "before the pause cases");
        open_credit(2000);
        wait_cycles(2000);
        messages_on = 0;
        begin
            automatic integer q = queue_of(2, 0, 3);
            automatic integer passed_latest = -1000, stopped_first = 1000, limit_low = 1 << 30, limit_high = 0;
            automatic integer leftover_most = 0, room_low = 1 << 30, room_high = 0, boundary, limit_resume;
            automatic integer answer_gap = -1, gap_low = 1 << 30, gap_high = 0;
            automatic integer trial_resume[$];
            cells[q] = 100000;
            wait_cycles(300);
            for (integer phase = 0; phase < SLOT + 4; phase++) begin
                automatic integer sent_then = sent[q], arrival, due, resume, leftovers;
                while (sent[q] == sent_then) @(negedge clock);
                if (last_pick[q] - last_ordinary_start[2] < room_low) room_low = last_pick[q] - last_ordinary_start[2];
                if (last_pick[q] - last_ordinary_start[2] > room_high) room_high = last_pick[q] - last_ordinary_start[2];
                arrival = last_pick[q] + 2 + phase;
                due = last_pick[q] + SLOT;
                pulse_at(2, arrival);
                wait_until(arrival + PAUSE_LIMIT + 60);
                resume = first_ordinary_pick(2, arrival + LEFTOVER_CYCLES);
                leftovers = ordinary_picks_between(2, arrival, arrival + LEFTOVER_CYCLES);
                check(resume > 0, "pause", $sformatf("link 2: no ordinary pick after a decision at %0d", arrival));
                check(leftovers <= LEFTOVER_PICKS && last_ordinary_pick(2, resume) - arrival <= LEFTOVER_CYCLES, "pause",
                      $sformatf("link 2: %0d ordinary picks after a decision, the last %0d cycles after it", leftovers, last_ordinary_pick(2, resume) - arrival));
                if (due >= arrival) begin
                    if (ordinary_picks_between(2, due, due) != 0) begin
                        if (due - arrival > passed_latest) passed_latest = due - arrival;
                    end else if (due - arrival < stopped_first) stopped_first = due - arrival;
                end
                trial_resume.push_back(resume - arrival);
                if (leftovers > leftover_most) leftover_most = leftovers;
                wait_cycles(150);
            end

            // the load boundary, then the limit at every phase against it
            boundary = stopped_first;
            check(stopped_first == passed_latest + 1 && boundary >= 1, "pause",
                  $sformatf("link 2: picks due up to %0d cycles after a decision left, and from %0d cycles on were stopped", passed_latest, stopped_first));
            foreach (trial_resume[i]) begin
                check(trial_resume[i] >= PAUSE_LIMIT + boundary && trial_resume[i] <= PAUSE_LIMIT + boundary + 1 + CANDIDATE_WAIT, "pause limit",
                      $sformatf("link 2: first ordinary pick %0d cycles after a decision with no answer, %0d to %0d expected (a decision stops picks due %0d cycles after it)",
                                trial_resume[i], PAUSE_LIMIT + boundary, PAUSE_LIMIT + boundary + 1 + CANDIDATE_WAIT, boundary));
                if (trial_resume[i] < limit_low) limit_low = trial_resume[i];
                if (trial_resume[i] > limit_high) limit_high = trial_resume[i];
            end
            check(limit_low == limit_high, "pause resume",
                  $sformatf("link 2: first ordinary pick %0d to %0d cycles after a decision with no answer, depending on its phase", limit_low, limit_high));
            limit_resume = limit_high;
            if (boundary >= 1) pause_boundary = boundary;

            // An answer ends the pause. The decision comes just in time to stop the pick due next, and the
            // first pick after the answer must come a fixed time after it, whenever it comes. An answer
            // 192 cycles after the decision or later leaves the pause to the limit, which ends it exactly
            // where an answer in its 192nd cycle would.
            begin
                automatic integer offsets[$] = '{6, 6, 6, 6, 6, 12, 12, 40, 100, 150, 191, 192, 193};
                automatic integer leads[$]   = '{0, 1, 2, 3, 4, 0, 3, 0, 0, 5, 0, 0, 0};
                foreach (offsets[i]) begin
                    automatic integer arrival, resume;
                    next_stopped(q, leads[i], arrival);
                    pulse_at(2, arrival);
                    answer_at(2, arrival + offsets[i], 0);
                    wait_until(arrival + (offsets[i] > PAUSE_LIMIT ? offsets[i] : PAUSE_LIMIT) + 60);
                    resume = first_ordinary_pick(2, arrival) - arrival;
                    if (offsets[i] < PAUSE_LIMIT) begin
                        if (answer_gap < 0) answer_gap = resume - offsets[i];
                        check(resume - offsets[i] == answer_gap, "pause answer",
                              $sformatf("link 2: answer %0d cycles after the decision, first ordinary pick %0d cycles after the answer, %0d after the first answer",
                                        offsets[i], resume - offsets[i], answer_gap));
                        if (resume - offsets[i] < gap_low) gap_low = resume - offsets[i];
                        if (resume - offsets[i] > gap_high) gap_high = resume - offsets[i];
                        note("answer ended a pause");
                    end else
                        check(resume == limit_resume, "pause limit",
                              $sformatf("link 2: answer %0d cycles after the decision, first ordinary pick %0d cycles after the decision, %0d with no answer",
                                        offsets[i], resume, limit_resume));
                    wait_cycles(150);
                end
                check(answer_gap >= boundary && answer_gap <= boundary + 1 + CANDIDATE_WAIT, "pause answer",
                      $sformatf("link 2: first ordinary pick %0d cycles after an answer, %0d to %0d expected", answer_gap, boundary, boundary + 1 + CANDIDATE_WAIT));
                check(limit_resume == PAUSE_LIMIT + answer_gap, "pause limit",
                      $sformatf("link 2: with no answer the first ordinary pick came %0d cycles after the decision, an answer %0d cycles after it gives %0d",
                                limit_resume, PAUSE_LIMIT, PAUSE_LIMIT + answer_gap));
            end
            $display("pause on an idle link: a decision stops picks due %0d cycles after it or later, up to %0d picks left; the first pick %0d to %0d cycles after an answer, %0d to %0d cycles after a decision with no answer; picks %0d to %0d cycles after a start that frees room",
                     boundary, leftover_most, gap_low, gap_high, limit_low, limit_high, room_low, room_high);

            // Decisions and answers of one link are counted. A second decision restarts the limit, in the
            // first and last cycles of the pause, and one after the limit is ended by its own answer.
            begin
                automatic integer seconds[$] = '{3, 3, 20, 1, 100, 191, 192};
                automatic integer answers[$] = '{10, 10, 20, -1, -1, -1, -1}, lasts[$] = '{-1, 40, 50, -1, -1, -1, -1};
                foreach (seconds[i]) begin
                    automatic integer arrival, resume, expected;
                    next_stopped(q, 0, arrival);
                    pulse_at(2, arrival);
                    pulse_at(2, arrival + seconds[i]);
                    if (answers[i] >= 0) answer_at(2, arrival + answers[i], 0);
                    if (lasts[i] >= 0) answer_at(2, arrival + lasts[i], 0);
                    expected = lasts[i] >= 0 ? lasts[i] + answer_gap : seconds[i] + limit_resume;
                    wait_until(arrival + seconds[i] + PAUSE_LIMIT + 60);
                    resume = first_ordinary_pick(2, arrival) - arrival;
                    check(resume == expected, answers[i] < 0 ? "pause restart" : "pause overlap",
                          $sformatf("link 2: decisions at 0 and %0d, answers at %0d and %0d: first ordinary pick at %0d, %0d expected",
                                    seconds[i], answers[i], lasts[i], resume, expected));
                    wait_cycles(150);
                end
            end
            begin
                automatic integer arrival, resume;
                next_stopped(q, 0, arrival);
                pulse_at(2, arrival);
                pulse_at(2, arrival + 30);
                pulse_at(2, arrival + 60);
                answer_at(2, arrival + 36, 0);
                answer_at(2, arrival + 66, 0);
                answer_at(2, arrival + 120, 0);
                wait_until(arrival + PAUSE_LIMIT + 60);
                resume = first_ordinary_pick(2, arrival) - arrival;
                check(resume == 120 + answer_gap, "pause overlap",
                      $sformatf("link 2: three decisions answered 6 to 60 cycles later, the last answer at 120: first ordinary pick at %0d, %0d expected",
                                resume, 120 + answer_gap));
                wait_cycles(150);

                // an answer after the limit with nothing open, then a new decision and its answer
                next_stopped(q, 0, arrival);
                pulse_at(2, arrival);
                answer_at(2, arrival + PAUSE_LIMIT + 20, 0);
                wait_until(arrival + PAUSE_LIMIT + 40);
                next_stopped(q, 0, arrival);
                pulse_at(2, arrival);
                answer_at(2, arrival + 12, 0);
                wait_until(arrival + PAUSE_LIMIT + 60);
                resume = first_ordinary_pick(2, arrival) - arrival;
                check(resume == 12 + answer_gap, "pause overlap",
                      $sformatf("link 2: a decision after a late answer, answered 12 cycles later: first ordinary pick at %0d, %0d expected",
                                resume, 12 + answer_gap));
                wait_cycles(150);
            end
            begin
                automatic integer seconds_after[$] = '{PAUSE_LIMIT + 1, PAUSE_LIMIT + 2};
                foreach (seconds_after[i]) begin
                    automatic integer arrival, answer, resume;
                    next_stopped(q, 0, arrival);
                    pulse_at(2, arrival);
                    pulse_at(2, arrival + seconds_after[i]);
                    answer = arrival + seconds_after[i] + 6;
                    answer_at(2, answer, 0);
                    wait_until(answer + PAUSE_LIMIT + 60);
                    resume = first_ordinary_pick(2, answer) - answer;
                    check(resume == answer_gap, seconds_after[i] == PAUSE_LIMIT + 1 ? "pause decision after the limit" : "pause overlap",
                          $sformatf("link 2: a decision %0d cycles after one with no answer, answered 6 cycles later: first ordinary pick %0d cycles after that answer, %0d expected",
                                    seconds_after[i], resume, answer_gap));
                    note("decision just after the limit");
                    wait_cycles(150);
                end
            end

            // An expedited cell between its pick and its start stops the ordinary picks as a pause does,
            // alone and as one of two. They resume once it has started, within a few cycles of the time
            // a start that frees link room takes.
            begin
                automatic integer e = queue_of(2, 1, 5), f = queue_of(2, 3, 1);
                automatic integer expedited_pick, started, first, arrival, slowest = 0, resume;
                expedite_stop[2] = 1;
                request_expedited(e, 1, 2);
                wait_picked(e, "pause expedited", "an ordinary queue of its link busy");
                expedited_pick = last_pick[e];
                wait_cycles(200);
                check(ordinary_picks_between(2, expedited_pick + LEFTOVER_CYCLES + 1, cycle) == 0, "pause in flight",
                      "link 2: ordinary picks while its only expedited cell waited to start");
                release_expedited(2, started);
                wait_cycles(60);
                first = first_ordinary_pick(2, started);
                check(first > started && first - started <= room_high + LATENCY, "pause in flight resume",
                      $sformatf("link 2: first ordinary pick %0d cycles after its expedited cell started, a start that frees room takes %0d", first - started, room_high));
                if (first - started > slowest) slowest = first - started;

                request_expedited(e, 1, 2);
                wait_picked(e, "pause expedited", "an ordinary queue of its link busy");
                request_expedited(f, 1, 2);
                wait_picked(f, "pause expedited", "an ordinary queue of its link busy");
                expedited_pick = last_pick[e];
                wait_cycles(100);
                release_expedited(2, started);
                wait_cycles(150);
                check(ordinary_picks_between(2, expedited_pick + LEFTOVER_CYCLES + 1, cycle) == 0, "pause in flight",
                      "link 2: ordinary picks with one of its two expedited cells started");
                release_expedited(2, started);
                wait_cycles(60);
                first = first_ordinary_pick(2, started);
                check(first > started && first - started <= room_high + LATENCY, "pause in flight resume",
                      $sformatf("link 2: first ordinary pick %0d cycles after the second expedited cell started", first - started));
                if (first - started > slowest) slowest = first - started;

                // An expedited answer holds the pause until the link's expedited pick, 60 cycles later
                // here, and its cell then holds it until it starts, long after the limit.
                next_stopped(q, 0, arrival);
                pulse_at(2, arrival);
                answer_at(2, arrival + 6, 1);
                wait_until(arrival + 6);
                request_expedited(e, 1, 60);
                wait_picked(e, "pause expedited", "its link paused");
                check(ordinary_picks_between(2, arrival + LEFTOVER_CYCLES + 1, cycle) == 0, "pause expedited answer",
                      $sformatf("link 2: %0d ordinary picks between an expedited answer and the link's expedited pick %0d cycles after the decision",
                                ordinary_picks_between(2, arrival + LEFTOVER_CYCLES + 1, cycle), last_pick[e] - arrival));
                wait_until(arrival + 2 * PAUSE_LIMIT);
                check(ordinary_picks_between(2, arrival + LEFTOVER_CYCLES + 1, cycle) == 0, "pause in flight",
                      "link 2: ordinary picks after the limit with the expedited cell of an expedited answer waiting to start");
                note("pause held by an expedited cell in flight");
                release_expedited(2, started);
                wait_cycles(60);
                first = first_ordinary_pick(2, started);
                check(first > started && first - started <= room_high + LATENCY, "pause in flight resume",
                      $sformatf("link 2: first ordinary pick %0d cycles after its expedited cell started, after an expedited answer", first - started));
                if (first - started > slowest) slowest = first - started;
                expedite_stop[2] = 0;
                $display("pause for expedited cells in flight: ordinary picks resumed at most %0d cycles after the last one started", slowest);
                wait_cycles(150);

                // An expedited answer with no pick restarts the limit
                next_stopped(q, 0, arrival);
                pulse_at(2, arrival);
                answer_at(2, arrival + 100, 1);
                wait_until(arrival + 100 + PAUSE_LIMIT + 60);
                resume = first_ordinary_pick(2, arrival) - arrival;
                check(resume == 100 + limit_resume, "pause limit",
                      $sformatf("link 2: expedited answer 100 cycles after the decision and no pick: first ordinary pick %0d cycles after the decision, %0d expected",
                                resume, 100 + limit_resume));
                wait_cycles(150);
            end

            // Answers on the other links leave link 2 paused to its limit, and link 1 keeps its rate
            // meanwhile. Link 2's expedited cells are picked in its pause.
            begin
                automatic integer other = queue_of(1, 0, 3), e = queue_of(2, 2, 6), third = queue_of(0, 1, 2);
                automatic integer arrival, earlier, during, resume;
                cells[other] = 100000;
                wait_cycles(300);
                next_stopped(q, 0, arrival);
                pulse_at(2, arrival);
                answer_at(0, arrival + 10, 0);
                answer_at(1, arrival + 20, 0);
                answer_at(3, arrival + 30, 0);
                wait_until(arrival + 4);
                request_expedited(e, 2, 2);
                wait_picked(e, "pause expedited", "its link paused");
                check(last_pick[e] - arrival < PAUSE_LIMIT, "coverage", "link 2: the expedited cell was not picked inside the pause");
                wait_until(arrival + PAUSE_LIMIT + 60);
                resume = first_ordinary_pick(2, arrival + LEFTOVER_CYCLES) - arrival;
                check(resume == limit_resume, "pause other links",
                      $sformatf("link 2: answers on links 0, 1 and 3 only, first ordinary pick %0d cycles after its decision, %0d with no answer", resume, limit_resume));
                earlier = ordinary_picks_between(1, arrival - PAUSE_LIMIT, arrival - 1);
                during = ordinary_picks_between(1, arrival, arrival + PAUSE_LIMIT - 1);
                check(during >= earlier - 1 && during >= 7, "pause other links",
                      $sformatf("link 1: %0d ordinary picks in the %0d cycles of link 2's pause, %0d in the %0d before", during, PAUSE_LIMIT, earlier, PAUSE_LIMIT));
                $display("pause beside a busy link: link 1 made %0d ordinary picks in the %0d cycles of link 2's pause, %0d in the %0d before",
                         during, PAUSE_LIMIT, earlier, PAUSE_LIMIT);
                stop_queue(other);

                // decisions on links 0 and 2 in one cycle, only link 0's answered
                cells[third] = 100000;
                wait_cycles(300);
                next_stopped(q, 0, arrival);
                pulse_at(2, arrival);
                pulse_at(0, arrival);
                answer_at(0, arrival + 40, 0);
                wait_until(arrival + PAUSE_LIMIT + 60);
                resume = first_ordinary_pick(0, arrival + 40) - arrival;
                check(resume == 40 + answer_gap, "pause other links",
                      $sformatf("link 0: decisions on links 0 and 2 in one cycle, link 0's answered 40 cycles later: its first ordinary pick at %0d, %0d expected",
                                resume, 40 + answer_gap));
                resume = first_ordinary_pick(2, arrival) - arrival;
                check(resume == limit_resume, "pause other links",
                      $sformatf("link 2: decisions on links 0 and 2 in one cycle, link 0's answered: link 2's first ordinary pick at %0d, %0d with no answer",
                                resume, limit_resume));
                stop_queue(third);
            end
            stop_queue(q);
            messages_on = 1;
            wait_drain(4000, "after the pause cases");
        end

        // Random traffic with disruptions
        begin
            for (integer q = 0; q < 128; q++) active_queues.push_back(q);
            random_cells = 1;
            pick_ready_mode = 1;
            message_gap_max = 11;
            for (integer t = 0; t < random_cycles; t += 500) begin
                // the second half sends many fanout-one copies, so links see runs of expedited cells
                fanout_one_percent = t < random_cycles / 2 ? 10 : 40;
                for (integer q = 0; q < 128; q++) if ($urandom_range(3, 0) == 0) window[q] = $urandom_range(8, 0);
                if ($urandom_range(99, 0) < 2) lose_next[$urandom_range(127, 0)] += 1;
                case ($urandom_range(19, 0))
                    0: begin automatic integer n = $urandom_range(3, 0); link_down_request[n] = 1; wait_cycles($urandom_range(400, 20)); link_down_request[n] = 0; end
                    1: begin credit_down_request = 1; wait_cycles($urandom_range(400, 20)); credit_down_request = 0; end
                    2: begin hold_all_request = 1; wait_cycles($urandom_range(200, 10)); hold_all_request = 0; end
                    3: begin reset = 1; wait_cycles(5); reset = 0; end
                    default: ;
                endcase
                wait_cycles(500);
            end
            random_cells = 0;
            pick_ready_mode = 0;
            open_credit(2000);
            wait_drain(40000, "random traffic");
        end

        // Runs of fanout-one copies on every link: most copies are expedited, a few queues also hold
        // ordinary cells, and the port stalls at random
        begin
            pick_ready_mode = 1;
            open_credit(64);
            for (integer t = 0; t < random_cycles / 2; t++) begin
                if ($urandom_range(5, 0) == 0) begin
                    automatic integer q = $urandom_range(127, 0);
                    if (cells[q] == 0 && !loading(q) && queue_credit_ok[q] && $urandom_range(9, 0) < 8)
                        request_expedited(q, $urandom_range(3, 1), $urandom_range(24, 1));
                    else if (!loading(q) && cells[q] < 6)
                        cells[q] += $urandom_range(2, 1);
                end
                @(negedge clock);
            end
            pick_ready_mode = 0;
            wait_drain(20000, "runs of fanout-one copies");
            note("runs of fanout-one copies");
        end

        // Random traffic with pauses: every expedited copy comes with its decision and expedited answer,
        // and random decisions stand for fanout-one copies that are ordinary or refused, some answered
        // after the limit and a few never
        begin
            random_cells = 1;
            pick_ready_mode = 1;
            random_pulses = 1;
            pulse_with_expedited = 1;
            fanout_one_percent = 30;
            never_percent = 3;
            for (integer t = 0; t < random_cycles / 2; t += 500) begin
                for (integer q = 0; q < 128; q++) if ($urandom_range(3, 0) == 0) window[q] = $urandom_range(8, 0);
                pulse_per_mille = $urandom_range(12, 0);
                case ($urandom_range(19, 0))
                    0: begin automatic integer n = $urandom_range(3, 0); link_down_request[n] = 1; wait_cycles($urandom_range(400, 20)); link_down_request[n] = 0; end
                    1: begin hold_all_request = 1; wait_cycles($urandom_range(200, 10)); hold_all_request = 0; end
                    2: begin reset = 1; wait_cycles(5); reset = 0; end
                    default: ;
                endcase
                wait_cycles(500);
            end
            random_cells = 0;
            random_pulses = 0;
            pulse_with_expedited = 0;
            never_percent = 0;
            pick_ready_mode = 0;
            open_credit(2000);
            wait_drain(40000, "random traffic with pauses");
            note("random traffic with pauses");
        end

        // Runs of fanout-one copies with their decisions and answers: the links are paused most of the
        // time, and the ordinary cells among the runs must still get out
        begin
            pick_ready_mode = 1;
            open_credit(64);
            random_pulses = 1;
            pulse_per_mille = 2;
            for (integer t = 0; t < random_cycles / 2; t++) begin
                if ($urandom_range(5, 0) == 0) begin
                    automatic integer q = $urandom_range(127, 0);
                    if (cells[q] == 0 && !loading(q) && queue_credit_ok[q] && $urandom_range(9, 0) < 8) begin
                        if (decisions_open(link_of(q)) < PENDING_MAX) expedited_decision(q, $urandom_range(3, 1));
                    end else if (!loading(q) && cells[q] < 6)
                        cells[q] += $urandom_range(2, 1);
                end
                @(negedge clock);
            end
            random_pulses = 0;
            pick_ready_mode = 0;
            wait_drain(20000, "runs of fanout-one copies with pauses");
            note("runs of fanout-one copies with pauses");
        end

        for (integer n = 0; n < 4; n++)
            check(events_on_link[n] == picks_on_link[n], "events",
                  $sformatf("link %0d: %0d pick events for %0d picks", n, events_on_link[n], picks_on_link[n]));

        // Required cases
        begin
            automatic string required[$] = '{
                "release after reset", "pick after a resynchronization", "message during the guard", "link room filled",
                "expedited copy enqueued", "expedited head loaded behind an ordinary cell in flight",
                "expedited head loaded behind an expedited cell in flight", "expedited pick", "expedited pick behind its own expedited cell",
                "expedited pick behind its own ordinary cell", "three expedited cells in flight", "fourth expedited cell waited for a start",
                "expedited pick beside another head that could be picked", "expedited heads picked while the oldest waits",
                "head loaded again behind its own entry",
                "expedited pick with a barrier", "barrier behind another queue's cell", "barrier entry checked",
                "expedited cell held by its barrier", "barrier cell sent out of ring order", "three expedited cells in flight with barriers",
                "ordinary cell behind a run", "runs of fanout-one copies", "weighted round robin measured", "hold_all",
                "core reset with cells in flight", "credit edges", "expedited head waits for credit", "message and pick of one queue in one cycle",
                "starvation resynchronization", "queue clear with one cell in flight", "link reset with cells in flight", "hold and release in one cycle",
                "message just after a new hold", "candidate left at the start of a hold", "credit-link loss",
                "ordinary candidate left at a pulse", "ordinary pick just after a pause", "pulse during a pause",
                "pulses on two links in one cycle", "expedited pick during a pause", "pause held by an expedited cell in flight",
                "answer ended a pause", "answer with no decision open", "expedited answer", "pause ended by the limit",
                "decisions overlapping", "decision just after the limit",
                "random traffic with pauses", "runs of fanout-one copies with pauses"};
            foreach (required[i]) check(note_count.exists(required[i]), "coverage", $sformatf("never reached: %s", required[i]));
        end

        foreach (note_count[name]) $display("cover %-50s %0d", name, note_count[name]);
        foreach (fail_count[tag]) $display("failed check [%s]: %0d", tag, fail_count[tag]);
        $display("longest hold to a pick that still left: %0d cycles", longest_hold_to_pick);
        $display("expedited picks through a FIFO entry older than the head's load: %0d", stale_fronts);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #100ms;
        check(0, "time-out", "the sequence did not finish");
        foreach (fail_count[tag]) $display("failed check [%s]: %0d", tag, fail_count[tag]);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule

`default_nettype wire
