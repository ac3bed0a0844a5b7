// Queue manager testbench written from the specification and the interfaces document
`timescale 1ns/1ps
`default_nettype none

module tb_queue_manager_spec;
    parameter POOL_BITS = 14;

    localparam POOL_USABLE = (1 << POOL_BITS) - 128;
    localparam MAX_COPIES  = 1 << 18;

    // The scheduler masks a queue after each pick until the cursor is written back. The documents give
    // no figure, so we pick again no sooner than one cell time (23 core cycles).
    localparam MASK_CYCLES = 23;

    reg clock = 0;
    reg reset = 1;
    always #5 clock = ~clock;

    integer cycle = 0;
    always @(posedge clock) cycle <= cycle + 1;

    // Unit under test
    reg          enqueue_valid = 0;
    wire         enqueue_ready;
    reg  [6:0]   enqueue_queue = 0;
    reg  [12:0]  enqueue_descriptor = 0;
    reg          enqueue_fanout_one = 0;
    wire         enqueue_done, enqueue_accepted;
    wire [3:0]   fanout_one_answered, fanout_one_expedited;
    reg  [15:0]  queue_reserve = 32;
    reg  [15:0]  queue_limit = 4096;
    wire [127:0] queue_ready, queue_expedite;
    reg  [127:0] queue_credit_ok = '1;
    reg  [127:0] queue_clear = '1;
    reg          pick_valid = 0;
    reg  [6:0]   pick_queue = 0;
    reg  [11:0]  pick_sequence = 0;
    wire         pick_ready;
    wire         read_valid;
    reg          read_ready = 1;
    wire [67:0]  read_request;
    wire         read_expedite;
    wire         body_read_valid;
    reg          body_read_ready = 1;
    wire [12:0]  body_read_index;
    reg          body_read_done = 0;
    reg  [13:0]  body_read_first_page = 0, body_read_last_page = 0, body_read_length = 0;
    reg  [1:0]   body_read_class = 0;
    reg          body_read_error = 0;
    wire         link_read_valid;
    reg          link_read_ready = 1;
    wire [13:0]  link_read_page;
    reg          link_read_done = 0;
    reg  [13:0]  link_read_next = 0;
    reg          link_read_error = 0;
    wire [POOL_BITS:0] pool_free;
    reg          inject_arm = 0, inject_double = 0;
    reg  [5:0]   inject_bit0 = 0, inject_bit1 = 0;
    wire         inject_applied;
    reg          mirror_inject_arm = 0, mirror_inject_double = 0;
    reg  [4:0]   mirror_inject_bit0 = 0, mirror_inject_bit1 = 0;
    wire         mirror_inject_applied;
    wire [1:0]   event_ecc_corrected, event_ecc_uncorrectable;
    wire         event_queue_frozen, event_copy_dropped;
    wire         enqueue_event, refuse_event, pick_event;
    wire [6:0]   enqueue_event_queue, pick_event_queue;

    // Drop thresholds by class: class c's threshold in drop_threshold[16c+15:16c], and a one-hot
    // threshold_drop_event pulsed beside refuse_event for every refusal that THRESHOLD_DROPS_c counts
    reg  [14:0]  drop_threshold[4] = '{15'd4096, 15'd4096, 15'd4096, 15'd4096};
    wire [63:0]  drop_thresholds = {1'b0, drop_threshold[3], 1'b0, drop_threshold[2],
                                    1'b0, drop_threshold[1], 1'b0, drop_threshold[0]};
    wire [3:0]   threshold_drop_onehot;
    wire         threshold_drop_event = |threshold_drop_onehot;
    wire [1:0]   threshold_drop_class = {threshold_drop_onehot[3] | threshold_drop_onehot[2],
                                         threshold_drop_onehot[3] | threshold_drop_onehot[1]};

    queue_manager #(.POOL_BITS(POOL_BITS)) dut (
        .clock(clock), .reset(reset),
        .enqueue_valid(enqueue_valid), .enqueue_ready(enqueue_ready), .enqueue_queue(enqueue_queue),
        .enqueue_descriptor(enqueue_descriptor), .enqueue_fanout_one(enqueue_fanout_one),
        .enqueue_done(enqueue_done), .enqueue_accepted(enqueue_accepted),
        .fanout_one_answered(fanout_one_answered), .fanout_one_expedited(fanout_one_expedited),
        .queue_reserve(queue_reserve), .queue_limit(queue_limit),
        .drop_threshold(drop_thresholds), .threshold_drop_event(threshold_drop_onehot),
        .queue_ready(queue_ready), .queue_expedite(queue_expedite),
        .queue_credit_ok(queue_credit_ok), .queue_clear(queue_clear), .link_up(4'hf),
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
        .link_read_page(link_read_page), .link_read_done(link_read_done),
        .link_read_next(link_read_next), .link_read_error(link_read_error),
        .pool_free(pool_free),
        .inject_arm(inject_arm), .inject_double(inject_double), .inject_bit0(inject_bit0),
        .inject_bit1(inject_bit1), .inject_applied(inject_applied),
        .mirror_inject_arm(mirror_inject_arm), .mirror_inject_double(mirror_inject_double),
        .mirror_inject_bit0(mirror_inject_bit0), .mirror_inject_bit1(mirror_inject_bit1),
        .mirror_inject_applied(mirror_inject_applied),
        .flush_valid(1'b0), .flush_queue(7'd0), .flush_busy(), .release_valid(), .release_ready(1'b1),
        .release_index(), .frozen_queues(), .event_copy_truncated(), .event_copy_flushed(),
        .event_copy_unreached(), .event_pool_entry_lost(),
        .event_ecc_corrected(event_ecc_corrected), .event_ecc_uncorrectable(event_ecc_uncorrectable),
        .event_queue_frozen(event_queue_frozen), .event_copy_dropped(event_copy_dropped),
        .enqueue_event(enqueue_event), .refuse_event(refuse_event),
        .enqueue_event_queue(enqueue_event_queue),
        .pick_event(pick_event), .pick_event_queue(pick_event_queue)
    );

    // Results
    integer passed = 0, failed = 0;

    integer fail_count[string];

    task automatic check(input bit condition, input string tag, input string message);
        if (condition) passed++;
        else begin
            failed++;
            if (fail_count.exists(tag)) fail_count[tag]++;
            else fail_count[tag] = 1;
            if (failed <= 40) $display("FAIL [%s] cycle %0d: %s", tag, cycle, message);
        end
    endtask

    bit injecting_double = 0;

    // Collision and coverage counters
    integer cover_count[string];

    function automatic void note(input string name);
        if (cover_count.exists(name)) cover_count[name]++;
        else cover_count[name] = 1;
    endfunction

    // Descriptors and pages
    integer desc_length[8192];
    integer desc_class[8192];
    integer desc_refs[8192];
    integer desc_pages[8192][$];
    integer free_descriptors[$];
    integer free_pages[$];
    integer link_next[16384];

    // Copies
    integer copy_queue[MAX_COPIES];
    integer copy_desc[MAX_COPIES];
    integer copy_next_cell[MAX_COPIES];
    integer copy_state[MAX_COPIES];      // 0 waiting for done, 1 accepted, 2 refused
    integer copy_fanout_one[MAX_COPIES];
    integer copy_expedite[MAX_COPIES];   // 0 no, 1 yes, 2 either
    integer copy_accept_cycle[MAX_COPIES];
    bit     copy_answered_expedited[MAX_COPIES];
    integer next_copy = 0;

    integer queue_list[128][$];          // copies with cells still to pick, oldest first
    integer last_pick_cycle[128];
    integer finish_cycles[128][$];
    integer frozen[128];
    integer sequence_next[128];
    integer masked_until[128];

    // Per-queue copy counters for the event outputs
    integer model_enqueued[128], model_refused[128], model_picked[128];
    integer model_drops[4] = '{0, 0, 0, 0}, seen_drops[4] = '{0, 0, 0, 0};
    integer model_drops_open = 0;
    integer seen_enqueued[128], seen_refused[128], seen_picked[128];

    function automatic integer cells_of(input integer length);
        return (length + 55) / 56;
    endfunction

    integer count_accepted[128], count_waiting[128];
    bit     copy_in_list[MAX_COPIES];

    function automatic integer recent_finishes(input integer q);
        automatic integer count = 0;
        foreach (finish_cycles[q][i]) if (cycle - finish_cycles[q][i] < 8) count++;
        return count;
    endfunction

    // Entries are tagged shared when taken, so the shared part in use is at least the occupancy above
    // the reserves. Random traffic judges a copy above the reserve only against that bound: it is
    // refused at the limit or when the bound already fills the shared part. The directed cases below
    // follow the tags exactly.
    // A queue below its reserve always admits, whatever the limit.
    function automatic integer admit(input integer q, input integer own, input integer shared_used);
        automatic integer shared_size = POOL_USABLE - 128 * queue_reserve;
        if (own < queue_reserve) return 1;
        if (own >= queue_limit || own >= drop_threshold[q & 3]) return 0;
        return (shared_used >= shared_size) ? 0 : 2;
    endfunction

    // Decision at one instant, 0 refuse, 1 accept, 2 either. Copies still waiting for their own
    // decision and copies that left in the last few cycles may or may not be counted.
    function automatic integer admission_now(input integer q, input bit waiting_ahead);
        automatic integer own_low, own_high, shared_low = 0, shared_high = 0, low, high, a, b;
        own_low = count_accepted[q];
        own_high = count_accepted[q] + (waiting_ahead ? count_waiting[q] : 0) + recent_finishes(q);
        for (integer k = 0; k < 128; k++) begin
            low = count_accepted[k];
            high = count_accepted[k] + count_waiting[k] + recent_finishes(k) - ((k == q && !waiting_ahead) ? 1 : 0);
            if (low > queue_reserve) shared_low += low - queue_reserve;
            if (high > queue_reserve) shared_high += high - queue_reserve;
        end
        a = admit(q, own_low, shared_low);
        b = admit(q, own_high, shared_high);
        return (a == b) ? a : 2;
    endfunction

    integer admission_at_accept[MAX_COPIES];
    integer copy_ahead[MAX_COPIES];
    bit     copy_ahead_waiting[MAX_COPIES];

    // Expedite conditions, tracked for how long they have held
    integer credit_changed[128];

    function automatic bit queue_empty_now(input integer q, input integer id);
        foreach (queue_list[q][i]) begin
            if (queue_list[q][i] == id) return 1;
            if (copy_state[queue_list[q][i]] != 2) return 0;
        end
        return 1;
    endfunction

    // Expected read requests per queue
    logic [67:0] expect_read[128][$];
    logic [67:0] expect_mask[128][$];
    integer      expect_pick_cycle[128][$];
    integer      outstanding_reads = 0;
    integer      max_pick_to_read = 0;

    // Mode
    bit random_traffic = 0;
    bit random_picks = 0;
    bit random_handshakes = 0;
    integer active_queues[$];
    integer max_length = 600;

    // Enqueue requests waiting to be presented
    typedef struct { integer queue; integer desc; integer fanout_one; integer id; } enqueue_item_t;
    enqueue_item_t enqueue_pending[$];
    integer accepted_order[$];

    // Allocation of one packet with its page chain
    function automatic integer new_packet(input integer length, input integer class_number);
        integer d, pages, p, previous;
        if (free_descriptors.size() == 0) return -1;
        pages = (cells_of(length) + 8) / 9;
        if (free_pages.size() < pages) return -1;
        d = free_descriptors.pop_front();
        desc_length[d] = length;
        desc_class[d] = class_number;
        desc_refs[d] = 0;
        desc_pages[d].delete();
        previous = -1;
        for (integer i = 0; i < pages; i++) begin
            p = free_pages.pop_front();
            desc_pages[d].push_back(p);
            if (previous >= 0) link_next[previous] = p;
            previous = p;
        end
        link_next[previous] = $urandom & 16'h3fff;
        return d;
    endfunction

    function automatic void release_reference(input integer d);
        desc_refs[d]--;
        if (desc_refs[d] == 0) begin
            foreach (desc_pages[d][i]) begin
                link_next[desc_pages[d][i]] = $urandom & 16'h3fff;
                free_pages.push_back(desc_pages[d][i]);
            end
            free_descriptors.push_back(d);
        end
    endfunction

    function automatic integer queue_enqueue(input integer q, input integer d, input integer fanout_one);
        enqueue_item_t item;
        automatic integer id = next_copy;
        next_copy++;
        copy_queue[id] = q;
        copy_desc[id] = d;
        copy_next_cell[id] = 0;
        copy_state[id] = 0;
        copy_fanout_one[id] = fanout_one;
        copy_expedite[id] = 2;
        desc_refs[d]++;
        item.queue = q;
        item.desc = d;
        item.fanout_one = fanout_one;
        item.id = id;
        enqueue_pending.push_back(item);
        return id;
    endfunction

    // Expected read request of the next cell of the queue's head copy
    function automatic logic [67:0] read_for(input integer id, input integer sequence_number, input integer expedite);
        automatic integer d = copy_desc[id];
        automatic integer c = copy_next_cell[id];
        automatic integer cells = cells_of(desc_length[d]);
        automatic integer bytes = (c == cells - 1) ? desc_length[d] - 56 * (cells - 1) : 56;
        automatic integer page = desc_pages[d][c / 9];
        automatic integer q = copy_queue[id];
        logic [19:0] address;
        address = {page[13:0], 6'(7 * (c % 9))};
        return {expedite[0], 2'((q >> 2) & 3), 7'(q), 12'(sequence_number), address, 3'((bytes + 7) / 8),
                6'(bytes), c == 0, c == cells - 1, 13'(d), 2'b00};
    endfunction

    // Enqueue port
    integer last_enqueue_into_empty = -100;
    always @(posedge clock) begin
        if (!reset) begin
            automatic bit taken = enqueue_valid && enqueue_ready;
            if (taken) begin
                automatic integer id = enqueue_pending[0].id;
                automatic integer q = enqueue_queue;
                copy_accept_cycle[id] = cycle;
                admission_at_accept[id] = admission_now(q, 1);
                if (queue_list[q].size() == 0) last_enqueue_into_empty = cycle;
                if (queue_list[q].size() != 0) begin
                    automatic integer previous = queue_list[q][queue_list[q].size() - 1];
                    if (copy_accept_cycle[previous] >= cycle - 2) note("two enqueues for one queue back to back");
                end
                copy_ahead[id] = queue_list[q].size();
                copy_ahead_waiting[id] = count_waiting[q] != 0;
                queue_list[q].push_back(id);
                copy_in_list[id] = 1;
                count_waiting[q]++;
                accepted_order.push_back(id);
                void'(enqueue_pending.pop_front());
            end
            if (taken || !enqueue_valid) begin
                if (enqueue_pending.size() != 0 && (!random_handshakes || $urandom_range(3, 0) != 0)) begin
                    enqueue_valid <= 1;
                    enqueue_queue <= 7'(enqueue_pending[0].queue);
                    enqueue_descriptor <= 13'(enqueue_pending[0].desc);
                    enqueue_fanout_one <= enqueue_pending[0].fanout_one[0];
                end else enqueue_valid <= 0;
            end
        end
    end

    // Admission and expedite results
    always @(posedge clock) begin
        if (!reset && enqueue_done) begin
            if (accepted_order.size() == 0) check(0, "enqueue", "enqueue_done without an accepted enqueue");
            else begin
                automatic integer id = accepted_order.pop_front();
                automatic integer q = copy_queue[id];
                automatic integer decided = admission_now(q, 0);
                automatic integer expected = (decided == admission_at_accept[id]) ? decided : 2;
                if (frozen[q]) expected = 0;
                check(expected == 2 || expected == enqueue_accepted, "admission",
                      $sformatf("queue %0d copy %0d: accepted %0d, expected %0d (held %0d, reserve %0d, limit %0d, pool free %0d)",
                                q, id, enqueue_accepted, expected, count_accepted[q], queue_reserve, queue_limit, pool_free));
                if (expected == 2) note("admission decided near a departure");
                count_waiting[q]--;
                if (enqueue_accepted) begin
                    copy_state[id] = 1;
                    if (copy_in_list[id]) count_accepted[q]++;
                    model_enqueued[q]++;
                    // expedite when all three conditions held over the whole enqueue; a cell of the
                    // queue in flight does not matter here
                    if (!copy_fanout_one[id]) copy_expedite[id] = 0;
                    else begin
                        automatic bit empty = queue_empty_now(q, id);
                        automatic bit stable = credit_changed[q] < copy_accept_cycle[id] - 8 &&
                                     last_pick_cycle[q] < copy_accept_cycle[id] - 8 &&
                                     !copy_ahead_waiting[id] && empty == (copy_ahead[id] == 0);
                        automatic bit conditions = queue_credit_ok[q] && empty;
                        copy_expedite[id] = stable ? conditions : 2;
                        if (stable && conditions) note("expedite marked");
                        if (stable && conditions && !queue_clear[q]) note("fanout one with a cell in flight, expedited");
                        if (stable && !conditions) begin
                            if (!queue_credit_ok[q]) note("fanout one without credit, not expedited");
                            else note("fanout one into a busy queue, not expedited");
                        end
                    end
                end else begin
                    copy_state[id] = 2;
                    model_refused[q]++;
                    // a threshold drop needs the reserve and the threshold reached, in a queue not frozen
                    if (!frozen[q] && count_accepted[q] >= queue_reserve && count_accepted[q] >= drop_threshold[q & 3]) begin
                        if (expected == 2) model_drops_open++;
                        else model_drops[q & 3]++;
                    end
                    note(frozen[q] ? "refused by a frozen queue" : "refused by admission");
                    if (copy_next_cell[id] != 0) check(0, "admission", $sformatf("refused copy %0d of queue %0d had cells read", id, q));
                    foreach (queue_list[q][i]) if (queue_list[q][i] == id) begin queue_list[q].delete(i); break; end
                    copy_in_list[id] = 0;
                    release_reference(copy_desc[id]);
                end

                // The answer that ends a link pause: every fanout-one copy is answered on its link with
                // its admission, and marked expedited there only if it was accepted as expedited. Where
                // the marking could go either way, the first cell's pick shows which it was.
                begin
                    automatic logic [3:0] link_bit = 4'(1 << ((q >> 2) & 3));
                    check(fanout_one_answered == (copy_fanout_one[id] ? link_bit : 4'd0), "fanout-one answer",
                          $sformatf("queue %0d copy %0d (fanout one %0d): fanout_one_answered %b with its admission",
                                    q, id, copy_fanout_one[id], fanout_one_answered));
                    if (!enqueue_accepted || !copy_fanout_one[id] || copy_expedite[id] == 0)
                        check(fanout_one_expedited == 0, "fanout-one answer",
                              $sformatf("queue %0d copy %0d (fanout one %0d, accepted %0d, expedite %0d): fanout_one_expedited %b",
                                        q, id, copy_fanout_one[id], enqueue_accepted, copy_expedite[id], fanout_one_expedited));
                    else if (copy_expedite[id] == 1)
                        check(fanout_one_expedited == link_bit, "fanout-one answer",
                              $sformatf("queue %0d copy %0d accepted as expedited: fanout_one_expedited %b", q, id, fanout_one_expedited));
                    else begin
                        check(fanout_one_expedited == 0 || fanout_one_expedited == link_bit, "fanout-one answer",
                              $sformatf("queue %0d copy %0d: fanout_one_expedited %b", q, id, fanout_one_expedited));
                        copy_answered_expedited[id] = fanout_one_expedited != 0;
                    end
                    if (copy_fanout_one[id])
                        note(!enqueue_accepted ? "fanout-one answer, refused" :
                             fanout_one_expedited != 0 ? "fanout-one answer, expedited" : "fanout-one answer, ordinary");
                end
            end
        end else if (!reset)
            check(fanout_one_answered == 0 && fanout_one_expedited == 0, "fanout-one answer",
                  $sformatf("fanout_one_answered %b and fanout_one_expedited %b without an admission", fanout_one_answered, fanout_one_expedited));
    end

    // Descriptor body reads, answered in order after 1 to 8 cycles
    integer body_queue_index[$];
    integer body_queue_due[$];
    always @(posedge clock) begin
        body_read_done <= 0;
        if (!reset) begin
            if (body_read_valid && body_read_ready) begin
                body_queue_index.push_back(body_read_index);
                body_queue_due.push_back(cycle + (random_handshakes ? $urandom_range(8, 1) : 2));
            end
            if (body_queue_index.size() != 0 && body_queue_due[0] <= cycle) begin
                automatic integer d = body_queue_index.pop_front();
                void'(body_queue_due.pop_front());
                body_read_done <= 1;
                body_read_first_page <= 14'(desc_pages[d][0]);
                body_read_last_page <= 14'(desc_pages[d][desc_pages[d].size() - 1]);
                body_read_length <= 14'(desc_length[d]);
                body_read_class <= 2'(desc_class[d]);
                // a queue that reads an uncorrectable pool entry may read the body at the flipped index
                // before it freezes, which does no harm
                if (!injecting_double)
                    check(desc_refs[d] > 0, "body read", $sformatf("body read of descriptor %0d that holds no copy", d));
            end
            body_read_ready <= random_handshakes ? ($urandom_range(3, 0) != 0) : 1;
        end
    end

    // Page link reads, answered in order after 1 to 6 cycles
    integer link_queue_page[$];
    integer link_queue_due[$];
    always @(posedge clock) begin
        link_read_done <= 0;
        if (!reset) begin
            if (link_read_valid && link_read_ready) begin
                link_queue_page.push_back(link_read_page);
                link_queue_due.push_back(cycle + (random_handshakes ? $urandom_range(6, 1) : 2));
            end
            if (link_queue_page.size() != 0 && link_queue_due[0] <= cycle) begin
                automatic integer p = link_queue_page.pop_front();
                void'(link_queue_due.pop_front());
                link_read_done <= 1;
                link_read_next <= 14'(link_next[p]);
            end
            link_read_ready <= random_handshakes ? ($urandom_range(3, 0) != 0) : 1;
        end
    end

    // Scheduler side: picks, in-flight state and credits
    integer directed_pick = -1;
    integer inflight_until[128];
    integer credit_flip_at[128];
    always @(posedge clock) begin
        if (!reset) begin
            if (pick_valid && pick_ready) begin
                automatic integer q = pick_queue;
                pick_valid <= 0;
                if (queue_list[q].size() == 0) begin
                    check(0, "pick", $sformatf("queue %0d was ready with no copy in it", q));
                end else begin
                    automatic integer id = queue_list[q][0];
                    automatic integer cells = cells_of(desc_length[copy_desc[id]]);
                    automatic integer expedite = 0;
                    automatic logic [67:0] mask = '1;
                    mask[1:0] = 0;
                    check(copy_state[id] != 2, "pick", $sformatf("queue %0d picked a refused copy", q));
                    if (copy_next_cell[id] == 0) begin
                        if (copy_expedite[id] == 2) begin
                            mask[67] = 0;
                            expedite = queue_expedite[q];
                            if (copy_state[id] == 1 && copy_fanout_one[id]) begin
                                check(queue_expedite[q] == copy_answered_expedited[id], "fanout-one answer",
                                      $sformatf("queue %0d first cell: queue_expedite %0d, fanout_one_expedited was %0d at its admission",
                                                q, queue_expedite[q], copy_answered_expedited[id]));
                                note("fanout-one answer judged at the first pick");
                            end
                        end
                        else begin
                            expedite = copy_expedite[id];
                            check(queue_expedite[q] == copy_expedite[id], "expedite",
                                  $sformatf("queue %0d first cell: queue_expedite %0d, expected %0d", q, queue_expedite[q], copy_expedite[id]));
                        end
                    end else begin
                        check(!queue_expedite[q], "expedite", $sformatf("queue %0d shows expedite past its first cell", q));
                    end
                    expect_read[q].push_back(read_for(id, sequence_next[q], expedite));
                    expect_mask[q].push_back(mask);
                    expect_pick_cycle[q].push_back(cycle);
                    outstanding_reads++;
                    model_picked[q]++;
                    copy_next_cell[id]++;
                    if (copy_next_cell[id] == cells) begin
                        void'(queue_list[q].pop_front());
                        copy_in_list[id] = 0;
                        if (copy_state[id] == 1) count_accepted[q]--;
                        while (finish_cycles[q].size() != 0 && cycle - finish_cycles[q][0] >= 8) begin
                            void'(finish_cycles[q].pop_front());
                        end
                        finish_cycles[q].push_back(cycle);
                        if (enqueue_valid && enqueue_ready) note("enqueue and a last pick in one cycle");
                        last_pick_cycle[q] = cycle;
                        if (queue_list[q].size() != 0) note("last pick with a successor");
                    end
                end
                sequence_next[q] = (sequence_next[q] + 1) % 4096;
                masked_until[q] = cycle + MASK_CYCLES;
                inflight_until[q] = cycle + $urandom_range(90, 30);
                if (directed_pick == q) directed_pick = -1;
            end

            if (!pick_valid || pick_ready) begin
                automatic integer chosen = -1;
                if (directed_pick >= 0) begin
                    if (queue_ready[directed_pick] && masked_until[directed_pick] <= cycle) chosen = directed_pick;
                end else if (random_picks && (!random_handshakes || $urandom_range(1, 0) == 0)) begin
                    automatic integer start = $urandom_range(127, 0);
                    for (integer k = 0; k < 128 && chosen < 0; k++) begin
                        automatic integer q = (start + k) % 128;
                        if (queue_ready[q] && queue_expedite[q] && masked_until[q] <= cycle) chosen = q;
                    end
                    for (integer k = 0; k < 128 && chosen < 0; k++) begin
                        automatic integer q = (start + k) % 128;
                        if (queue_ready[q] && masked_until[q] <= cycle) chosen = q;
                    end
                end
                if (chosen >= 0) begin
                    pick_valid <= 1;
                    pick_queue <= 7'(chosen);
                    pick_sequence <= 12'(sequence_next[chosen]);
                    masked_until[chosen] = cycle + MASK_CYCLES;
                end
            end
            if (pick_valid && !pick_ready) note("pick held off by pick_ready");

            for (integer q = 0; q < 128; q++) begin
                automatic bit clear = inflight_until[q] <= cycle;
                if (clear != queue_clear[q]) queue_clear[q] <= clear;
                if (random_traffic && credit_flip_at[q] <= cycle) begin
                    queue_credit_ok[q] <= ~queue_credit_ok[q];
                    credit_changed[q] = cycle;
                    credit_flip_at[q] = cycle + (queue_credit_ok[q] ? $urandom_range(300, 20) : $urandom_range(900, 60));
                end
            end
            read_ready <= random_handshakes ? ($urandom_range(4, 0) != 0) : 1;
        end
    end

    // Read requests
    always @(posedge clock) begin
        if (!reset && read_valid && read_ready) begin
            automatic integer q = read_request[64:58];
            check(read_expedite == read_request[67], "read", "read_expedite differs from the request's expedite bit");
            if (expect_read[q].size() == 0) begin
                check(0, "read", $sformatf("read request for queue %0d without a pick: %h", q, read_request));
            end else begin
                automatic logic [67:0] expected = expect_read[q].pop_front();
                automatic logic [67:0] mask = expect_mask[q].pop_front();
                automatic integer picked = expect_pick_cycle[q].pop_front();
                check((read_request & mask) == (expected & mask), "read",
                      $sformatf("queue %0d: got %h, expected %h (mask %h)", q, read_request, expected, mask));
                if (read_request[67]) note("expedited read");
                if (cycle - picked > max_pick_to_read) max_pick_to_read = cycle - picked;
                outstanding_reads--;
                if (read_request[15]) begin
                    // the last cell of a copy releases its reference
                    release_reference(read_request[14:2]);
                end
            end
        end
    end

    // Picks that meet a load result or a wake-up
    always @(posedge clock) begin
        if (!reset && pick_valid) begin
            if (body_read_done) note("pick waiting at a load result");
            if (body_read_done && !pick_ready) note("pick held off at a load result");
            if (link_read_done) note("pick waiting at a link result");
            if (cycle - last_enqueue_into_empty <= 3) note("pick right after a wake-up");
        end
    end

    // Event outputs
    always @(posedge clock) begin
        if (!reset) begin
            if (enqueue_event) seen_enqueued[enqueue_event_queue]++;
            if (refuse_event) seen_refused[enqueue_event_queue]++;
            if (pick_event) seen_picked[pick_event_queue]++;
            check(!(enqueue_event && refuse_event), "events", "enqueue_event and refuse_event together");
`ifdef DROP_THRESHOLDS
            if (threshold_drop_event) begin
                seen_drops[threshold_drop_class]++;
                check(refuse_event && threshold_drop_class == enqueue_event_queue[1:0], "threshold drops",
                      $sformatf("threshold_drop_event class %0d without a refusal of that class", threshold_drop_class));
            end
`endif
        end
    end

    integer ecc_corrected_events = 0, ecc_uncorrectable_events = 0, frozen_events = 0, dropped_events = 0;
    integer inject_applied_events = 0;
    always @(posedge clock) begin
        if (!reset) begin
            ecc_corrected_events += event_ecc_corrected[0];
            ecc_uncorrectable_events += event_ecc_uncorrectable[0];
            frozen_events += event_queue_frozen;
            dropped_events += event_copy_dropped;
            inject_applied_events += inject_applied;
        end
    end

    // Random traffic
    integer traffic_gap = 0, traffic_gap_max = 12;
    always @(posedge clock) begin
        if (!reset && random_traffic && enqueue_pending.size() < 4) begin
            if (traffic_gap > 0) traffic_gap--;
            else begin
                automatic integer length, class_number, fanout, d;
                automatic integer chosen[$];
                length = ($urandom_range(3, 0) == 0) ? $urandom_range(max_length, 40) : $urandom_range(170, 40);
                if ($urandom_range(50, 0) == 0) length = 9216;
                class_number = $urandom_range(3, 0);
                fanout = ($urandom_range(2, 0) == 0) ? 1 : $urandom_range(4, 1);
                d = new_packet(length, class_number);
                if (d >= 0) begin
                    for (integer k = 0; k < 40 && chosen.size() < fanout; k++) begin
                        automatic integer candidate = active_queues[$urandom_range(active_queues.size() - 1, 0)];
                        candidate = (candidate & ~3) | class_number;
                        if (!(candidate inside {chosen})) chosen.push_back(candidate);
                    end
                    foreach (chosen[i]) void'(queue_enqueue(chosen[i], d, chosen.size() == 1));
                    if (chosen.size() == 0) begin desc_refs[d] = 1; release_reference(d); end
                end
                traffic_gap = $urandom_range(traffic_gap_max, 0);
            end
        end
    end

    // Directed helpers
    task automatic wait_cycles(input integer count);
        repeat (count) @(posedge clock);
    endtask

    task automatic wait_enqueues(input integer limit, input string name);
        automatic integer waited = 0;
        while ((enqueue_pending.size() != 0 || accepted_order.size() != 0) && waited < limit) begin
            @(posedge clock);
            waited++;
        end
        check(waited < limit, "liveness", $sformatf("%s: enqueues not done in %0d cycles", name, limit));
    endtask

    task automatic wait_idle(input integer limit, input string name);
        automatic integer waited = 0;
        while (waited < limit) begin
            automatic bit busy = enqueue_pending.size() != 0 || accepted_order.size() != 0 || outstanding_reads != 0;
            for (integer q = 0; q < 128; q++) if (queue_list[q].size() != 0 && !frozen[q]) busy = 1;
            if (!busy) break;
            @(posedge clock);
            waited++;
        end
        if (waited >= limit) begin
            automatic string left = "";
            for (integer q = 0; q < 128; q++)
                if (queue_list[q].size() != 0 || expect_read[q].size() != 0)
                    left = {left, $sformatf(" q%0d:%0d/%0d", q, queue_list[q].size(), expect_read[q].size())};
            check(0, "liveness", $sformatf("%s did not drain in %0d cycles (enqueues %0d/%0d, copies/reads%s)",
                                           name, limit, enqueue_pending.size(), accepted_order.size(), left));
        end
        wait_cycles(40);
    endtask

    task automatic drain_queue(input integer q, input integer limit);
        automatic integer waited = 0;
        wait_enqueues(limit, "drain");
        while (queue_list[q].size() != 0 && waited < limit) begin
            if (directed_pick == -1) directed_pick = q;
            @(posedge clock);
            waited++;
        end
        directed_pick = -1;
        check(waited < limit, "liveness", $sformatf("queue %0d did not drain in %0d cycles", q, limit));
    endtask

    // Idle state against the model
    task automatic check_quiet(input string name);
        automatic integer held = 0;
        automatic integer wrong_ready = 0, wrong_events = 0;
        for (integer q = 0; q < 128; q++) begin
            held += queue_list[q].size();
            if (queue_ready[q] != (queue_list[q].size() != 0 && !frozen[q])) wrong_ready++;
            if (seen_enqueued[q] != model_enqueued[q] || seen_refused[q] != model_refused[q] ||
                seen_picked[q] != model_picked[q]) begin
                if (wrong_events < 3)
                    $display("  queue %0d events: enqueued %0d/%0d refused %0d/%0d picked %0d/%0d", q,
                             seen_enqueued[q], model_enqueued[q], seen_refused[q], model_refused[q],
                             seen_picked[q], model_picked[q]);
                wrong_events++;
            end
        end
        check(wrong_ready == 0, "idle", $sformatf("%s: queue_ready wrong on %0d queues", name, wrong_ready));
        check(wrong_events == 0, "events", $sformatf("%s: event outputs differ on %0d queues", name, wrong_events));
`ifdef DROP_THRESHOLDS
        for (integer c = 0; c < 4; c++)
            check(seen_drops[c] >= model_drops[c] && seen_drops[c] - model_drops[c] <= model_drops_open,
                  "threshold drops", $sformatf("%s: class %0d threshold drops %0d, expected %0d (and up to %0d near a departure)",
                                               name, c, seen_drops[c], model_drops[c], model_drops_open));
`endif
        check(pool_free == POOL_USABLE - held, "pool_free",
              $sformatf("%s: pool_free %0d, expected %0d", name, pool_free, POOL_USABLE - held));
    endtask

    // Reset and wait for the free list
    task automatic reset_unit();
        reset = 1;
        enqueue_valid = 0;
        pick_valid = 0;
        directed_pick = -1;
        enqueue_pending.delete();
        accepted_order.delete();
        body_queue_index.delete(); body_queue_due.delete();
        link_queue_page.delete(); link_queue_due.delete();
        for (integer q = 0; q < 128; q++) begin
            foreach (queue_list[q][i]) begin
                copy_in_list[queue_list[q][i]] = 0;
                release_reference(copy_desc[queue_list[q][i]]);
            end
            queue_list[q].delete();
            expect_read[q].delete(); expect_mask[q].delete(); expect_pick_cycle[q].delete();
            finish_cycles[q].delete();
            frozen[q] = 0;
            count_accepted[q] = 0; count_waiting[q] = 0;
            model_enqueued[q] = 0; model_refused[q] = 0; model_picked[q] = 0;
            seen_enqueued[q] = 0; seen_refused[q] = 0; seen_picked[q] = 0;
        end
        outstanding_reads = 0;
        wait_cycles(8);
        @(negedge clock);
        reset = 0;
        begin
            automatic integer waited = 0;
            while (!(pool_free == POOL_USABLE && enqueue_ready) && waited < (1 << POOL_BITS) + 2000) begin
                @(posedge clock);
                waited++;
            end
            check(waited < (1 << POOL_BITS) + 2000, "reset", $sformatf("pool_free %0d after reset", pool_free));
        end
        check(queue_ready == 0 && queue_expedite == 0, "reset", "a queue is ready after reset");
    endtask

    // A copy of a fresh packet into one queue
    function automatic integer one_copy(input integer q, input integer length, input integer fanout_one);
        automatic integer d = new_packet(length, q & 3);
        return queue_enqueue(q, d, fanout_one);
    endfunction

    // Enqueue of a second copy at an offset from the pick of the first copy's last cell
    task automatic race_enqueue_last_pick(input integer q, input integer offset, input integer fanout_one);
        automatic integer first, second = -1, pick_at = -1000, target;
        first = one_copy(q, 100, 0);
        directed_pick = q;
        while (copy_next_cell[first] < 1) @(posedge clock);
        directed_pick = q;
        target = masked_until[q] + 1 + offset;
        while (second < 0 || copy_state[second] == 0 || copy_next_cell[first] < 2) begin
            if (second < 0 && cycle >= target - 2) second = queue_enqueue(q, new_packet(60, q & 3), fanout_one);
            if (copy_next_cell[first] == 2 && pick_at < -100) pick_at = last_pick_cycle[q];
            @(posedge clock);
        end
        if (pick_at < -100) pick_at = last_pick_cycle[q];
        if (copy_accept_cycle[second] - pick_at >= -3 && copy_accept_cycle[second] - pick_at <= 3)
            note($sformatf("enqueue %0d cycles from the last pick", copy_accept_cycle[second] - pick_at));
        else note("enqueue near the last pick, wider offset");
        drain_queue(q, 2000);
        wait_idle(2000, "enqueue and last pick");
    endtask

    // Arm one injection and clear the arm when it is applied. A double flip goes into the pool word
    // and its next-entry mirror together (ECC_INJECT memory 9), which is what freezes a queue.
    task automatic inject(input bit double_flip, input integer bit0, input integer bit1, input integer q);
        automatic integer waited = 0, id;
        inject_double = double_flip;
        inject_bit0 = 6'(bit0);
        inject_bit1 = 6'(bit1);
        inject_arm = 1;
        mirror_inject_double = double_flip;
        mirror_inject_bit0 = 5'(bit0);
        mirror_inject_bit1 = 5'(bit1);
        mirror_inject_arm = double_flip;
        wait_cycles(2);
        id = one_copy(q, 120, 0);
        while (!inject_applied && waited < 200) begin @(posedge clock); waited++; end
        check(!double_flip || mirror_inject_applied, "ecc", "mirror injection not applied with the pool's");
        inject_arm = 0;
        mirror_inject_arm = 0;
        check(waited < 200, "ecc", "inject_applied never came for an armed injection");
    endtask

    // With every queue idle, one queue must take its reserve and the whole shared part
    task automatic measure_pool(input integer q, input string name);
        automatic integer shared_size = POOL_USABLE - 128 * queue_reserve;
        automatic integer expected_last, accepted_before, d = -1, saved_limit = queue_limit;
        queue_limit = 4096;
        expected_last = queue_reserve + shared_size;
        if (expected_last > queue_limit) expected_last = queue_limit;
        accepted_before = model_enqueued[q];
        for (integer k = 0; k < expected_last + 2; k++) begin
            if (k % 64 == 0) d = new_packet(40, 0);
            void'(queue_enqueue(q, d, 0));
            if (enqueue_pending.size() > 64) wait_cycles(60);
        end
        wait_enqueues(200000, name);
        check(model_enqueued[q] - accepted_before == expected_last, "admission",
              $sformatf("%s: queue %0d took %0d copies, expected %0d", name, q, model_enqueued[q] - accepted_before, expected_last));
        note("whole pool taken by one queue");
        queue_limit = saved_limit;
        reset_unit();
    endtask

    // Main sequence
    integer seed = 1;
    integer random_cycles = 30000;
    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        void'($urandom(seed));
        if ($value$plusargs("cycles=%d", random_cycles)) ;
        for (integer d = 0; d < 8192; d++) free_descriptors.push_back(d);
        for (integer p = 0; p < 16384; p++) free_pages.push_back(p);
        free_pages.shuffle();
        free_descriptors.shuffle();
        for (integer q = 0; q < 128; q++) begin
            masked_until[q] = 0; inflight_until[q] = 0; credit_flip_at[q] = 0;
            credit_changed[q] = -100; last_pick_cycle[q] = -100;
            sequence_next[q] = $urandom_range(4095, 0);
        end

        queue_reserve = (POOL_BITS < 12) ? 1 : 32;
        queue_limit = 4096;
        reset_unit();

        // Lengths around cell and page edges, one copy at a time
        begin
            automatic integer lengths[$] = '{40, 55, 56, 57, 63, 64, 111, 112, 113, 504, 505, 560, 1008, 1009, 1500, 9216};
            foreach (lengths[i]) begin
                void'(one_copy(i, lengths[i], 0));
                drain_queue(i, 6000);
                wait_idle(4000, "single copy");
                note("single copy at a length edge");
            end
            check_quiet("length edges");
        end

        // Expedite rules: fanout one into an empty queue with credit, whatever is in flight
        begin
            integer id;
            id = one_copy(8, 200, 1);
            wait_cycles(60);
            check(queue_expedite[8], "expedite", "fanout-one copy into an empty idle queue is not expedited");
            drain_queue(8, 2000);
            wait_idle(4000, "expedite");

            queue_credit_ok[9] = 0; credit_changed[9] = cycle;
            wait_cycles(20);
            id = one_copy(9, 200, 1);
            wait_cycles(60);
            check(!queue_expedite[9], "expedite", "fanout-one copy without credit is expedited");
            queue_credit_ok[9] = 1; credit_changed[9] = cycle;

            id = one_copy(10, 200, 0);
            wait_cycles(60);
            check(!queue_expedite[10], "expedite", "copy of fanout two is expedited");

            inflight_until[11] = cycle + 400;
            wait_cycles(20);
            id = one_copy(11, 200, 1);
            wait_cycles(60);
            check(queue_expedite[11], "expedite", "fanout-one copy with a cell in flight is not expedited");

            id = one_copy(12, 200, 0);
            wait_cycles(40);
            id = one_copy(12, 200, 1);
            wait_cycles(60);
            check(!queue_expedite[12], "expedite", "fanout-one copy behind another is expedited");

            for (integer q = 9; q <= 12; q++) drain_queue(q, 4000);
            wait_idle(4000, "expedite rules");
            check_quiet("expedite rules");
        end

        // Enqueue against the last pick of the same queue, every offset
        for (integer offset = -10; offset <= 12; offset++)
            race_enqueue_last_pick(20 + (offset & 7) * 4, offset, offset & 1);
        check_quiet("enqueue against the last pick");
        measure_pool(104, "after the enqueue and last-pick sweep");

        // Two enqueues for one queue back to back
        begin
            integer a, b;
            a = one_copy(40, 120, 0);
            b = one_copy(40, 70, 0);
            wait_cycles(30);
            drain_queue(40, 2000);
            wait_idle(4000, "back to back");
            check_quiet("back to back");
        end

        // Occupancy limit, above the reserve and below it
        begin
            automatic integer saved_reserve = queue_reserve;
            queue_reserve = 1;
            queue_limit = 3;
            for (integer k = 0; k < 5; k++) void'(one_copy(44, 60, 0));
            wait_enqueues(600, "limit");
            check(queue_list[44].size() == 3, "admission", $sformatf("limit 3, reserve 1: %0d copies held", queue_list[44].size()));
            note("queue limit reached");
            drain_queue(44, 2000);
            wait_idle(4000, "limit");

            queue_reserve = 2;
            queue_limit = 1;
            for (integer k = 0; k < 3; k++) void'(one_copy(44, 60, 0));
            wait_enqueues(600, "limit below reserve");
            check(queue_list[44].size() == 2, "admission, limit below reserve",
                  $sformatf("limit 1, reserve 2: %0d copies held, the reserve is 2", queue_list[44].size()));
            note("queue limit below the reserve");
            drain_queue(44, 2000);
            wait_idle(4000, "limit below reserve");

            // no reserve and a limit of 0 refuse even a fanout-one copy into an empty queue with credit
            queue_reserve = 0;
            queue_limit = 0;
            begin
                automatic integer id = one_copy(45, 60, 1);
                wait_enqueues(600, "limit 0");
                check(copy_state[id] == 2, "admission", "limit 0, reserve 0: a copy was accepted");
                note("fanout one into an empty queue refused");
            end
            wait_idle(4000, "limit 0");
            queue_reserve = saved_reserve;
            queue_limit = 4096;
            check_quiet("limit");
        end

`ifdef DROP_THRESHOLDS
        // Drop thresholds by class on one held destination: reserve 2, limit 8, thresholds 4096, 6, 4
        // and 1, so the queues stop at 8, 6, 4 and the reserve of 2
        begin
            automatic integer held[4] = '{8, 6, 4, 2};
            automatic integer drops_before[4];
            automatic integer saved_reserve = queue_reserve, saved_limit = queue_limit;
            queue_reserve = 2;
            queue_limit = 8;
            drop_threshold = '{15'd4096, 15'd6, 15'd4, 15'd1};
            for (integer q = 80; q < 84; q++) begin queue_credit_ok[q] = 0; credit_changed[q] = cycle; end
            foreach (drops_before[c]) drops_before[c] = seen_drops[c];
            for (integer q = 80; q < 84; q++)
                for (integer k = 0; k < 10; k++) void'(one_copy(q, 60, 0));
            wait_enqueues(4000, "thresholds");
            wait_cycles(10);
            for (integer c = 0; c < 4; c++) begin
                check(queue_list[80 + c].size() == held[c], "threshold admission",
                      $sformatf("class %0d: %0d copies held, expected %0d", c, queue_list[80 + c].size(), held[c]));
                check(seen_drops[c] - drops_before[c] == ((c == 0) ? 0 : 10 - held[c]), "threshold drops",
                      $sformatf("class %0d: %0d threshold drops, expected %0d", c, seen_drops[c] - drops_before[c],
                                (c == 0) ? 0 : 10 - held[c]));
            end
            note("threshold reached");

            // a threshold lowered below the occupancy removes nothing and drops the next copies
            drop_threshold[1] = 15'd3;
            wait_cycles(8);
            check(queue_list[81].size() == 6 && pool_free == POOL_USABLE - 20, "threshold admission",
                  $sformatf("lowered threshold: %0d copies held, pool_free %0d", queue_list[81].size(), pool_free));
            drops_before[1] = seen_drops[1];
            for (integer k = 0; k < 2; k++) void'(one_copy(81, 60, 0));
            wait_enqueues(2000, "lowered threshold");
            check(queue_list[81].size() == 6 && seen_drops[1] - drops_before[1] == 2, "threshold drops",
                  $sformatf("lowered threshold: %0d held, %0d drops", queue_list[81].size(), seen_drops[1] - drops_before[1]));

            for (integer q = 80; q < 84; q++) begin queue_credit_ok[q] = 1; credit_changed[q] = cycle; end
            for (integer q = 80; q < 84; q++) drain_queue(q, 8000);
            wait_idle(8000, "thresholds");
            drop_threshold = '{15'd4096, 15'd4096, 15'd4096, 15'd4096};
            queue_reserve = saved_reserve;
            queue_limit = saved_limit;
            check_quiet("thresholds");
        end
`endif

        // Shared part filled from four queues, then another queue still gets its whole reserve
        begin
            automatic integer shared_size = POOL_USABLE - 128 * queue_reserve;
            automatic integer attempts = ((shared_size + queue_reserve < queue_limit) ? shared_size + queue_reserve : queue_limit) + 2;
            automatic integer d = -1, accepted_before;
            for (integer q = 48; q < 52; q++) begin
                for (integer k = 0; k < attempts; k++) begin
                    if (k % 64 == 0) d = new_packet(40, q & 3);
                    void'(queue_enqueue(q, d, 0));
                    if (enqueue_pending.size() > 64) wait_cycles(60);
                end
            end
            wait_enqueues(200000, "fill");
            check(pool_free == 124 * queue_reserve, "admission",
                  $sformatf("shared part full: pool_free %0d, expected %0d", pool_free, 124 * queue_reserve));
            accepted_before = model_enqueued[60];
            for (integer k = 0; k < queue_reserve + 2; k++) void'(one_copy(60, 40, 0));
            wait_enqueues(20000, "reserve");
            check(model_enqueued[60] - accepted_before == queue_reserve, "admission",
                  $sformatf("reserve %0d with the shared part full: %0d accepted", queue_reserve, model_enqueued[60] - accepted_before));
            note("shared part exhausted");
            wait_cycles(40);
            check_quiet("pool full");
            note("reset with copies queued");
            reset_unit();
            check_quiet("reset with a full pool");
        end

        // Shared part after a queue that went above its reserve has emptied again
        for (integer k = 0; k < queue_reserve + 1; k++) void'(one_copy(100, 40, 0));
        drain_queue(100, 4000);
        wait_idle(4000, "above reserve and back");
        measure_pool(104, "after one queue went above its reserve and emptied");

        // Steady turnover in one queue with part of the shared pool left. A copy keeps the tag it got
        // at admission, so the first turnovers can move up to a reserve's worth of entries into the
        // shared part, and we leave more than that.
        begin
            automatic integer left_choice[$] = '{queue_reserve + 68, queue_reserve + 38, queue_reserve + 8};
            foreach (left_choice[c]) begin
                automatic integer need = POOL_USABLE - 128 * queue_reserve - left_choice[c];
                automatic integer d = -1, refused_before, q = 1, count;
                while (need > 0) begin
                    count = (need > queue_limit - queue_reserve) ? queue_limit : need + queue_reserve;
                    if (need <= queue_limit - queue_reserve) q = 0;
                    for (integer k = 0; k < count; k++) begin
                        if (k % 64 == 0) d = new_packet(40, 0);
                        void'(queue_enqueue(q, d, 0));
                        if (enqueue_pending.size() > 64) wait_cycles(60);
                    end
                    need -= count - queue_reserve;
                    q++;
                end
                wait_enqueues(400000, "turnover fill");
                refused_before = model_refused[0];
                for (integer k = 0; k < 300; k++) begin
                    void'(one_copy(0, 40, 0));
                    directed_pick = 0;
                    while (directed_pick != -1) @(posedge clock);
                end
                wait_enqueues(2000, "turnover");
                check(model_refused[0] == refused_before, "admission",
                      $sformatf("steady turnover with %0d shared entries left: %0d of 300 copies refused",
                                left_choice[c], model_refused[0] - refused_before));
                note("steady turnover near a full pool");
                reset_unit();
            end
        end

        // Shared part full, then many queues each release one shared copy and another queue takes them
        begin
            automatic integer shared_size = POOL_USABLE - 128 * queue_reserve;
            automatic integer shared_each = (shared_size + 99) / 100;
            automatic integer per_queue = queue_reserve + shared_each;
            automatic integer holders = (shared_size + shared_each - 1) / shared_each;
            automatic integer released, refused_before, d = -1, last_release;
            for (integer q = 0; q < holders; q++)
                for (integer k = 0; k < per_queue; k++) begin
                    if (k % 64 == 0) d = new_packet(40, 0);
                    void'(queue_enqueue(q, d, 0));
                    if (enqueue_pending.size() > 64) wait_cycles(60);
                end
            wait_enqueues(400000, "holders");
            released = (holders > 60) ? 60 : holders;
            for (integer q = 0; q < released; q++) begin
                directed_pick = q;
                while (directed_pick != -1) @(posedge clock);
            end
            last_release = cycle;
            refused_before = model_refused[100];
            for (integer k = 0; k < released; k++) void'(one_copy(100, 40, 0));
            wait_enqueues(4000, "after releases");
            // The released copies were taken into their queues' reserves, so the shared part stays
            // full and queue 100 gets its reserve only.
            begin
                automatic integer taken = (released < queue_reserve) ? released : queue_reserve;
                check(model_refused[100] - refused_before == released - taken, "admission",
                      $sformatf("after %0d queues above their reserve each released their oldest copy, queue 100 had %0d of %0d copies refused, expected %0d",
                                released, model_refused[100] - refused_before, released, released - taken));
            end
            note("shared entries released by many queues");
            wait_cycles(40);
            check_quiet("released by many queues");
            reset_unit();
        end

        // Shared part taken by many queues at once, then the rest by one queue
        begin
            automatic integer spread = 112, shared_size = POOL_USABLE - 128 * queue_reserve;
            automatic integer expected_last, accepted_before, d = -1;
            for (integer q = 0; q < spread; q++)
                for (integer k = 0; k < queue_reserve + 1; k++) begin
                    if ((q * 8 + k) % 64 == 0) d = new_packet(40, 0);
                    void'(queue_enqueue(q, d, 0));
                end
            wait_enqueues(20000, "spread");
            check(pool_free == POOL_USABLE - spread * (queue_reserve + 1), "admission",
                  $sformatf("%0d queues of %0d copies: pool_free %0d", spread, queue_reserve + 1, pool_free));
            expected_last = queue_reserve + shared_size - spread;
            if (expected_last > queue_limit) expected_last = queue_limit;
            accepted_before = model_enqueued[120];
            for (integer k = 0; k < expected_last + 2; k++) begin
                if (k % 64 == 0) d = new_packet(40, 0);
                void'(queue_enqueue(120, d, 0));
                if (enqueue_pending.size() > 64) wait_cycles(60);
            end
            wait_enqueues(200000, "spread and one");
            check(model_enqueued[120] - accepted_before == expected_last, "admission",
                  $sformatf("shared part with %0d queues holding one shared copy each: queue 120 took %0d, expected %0d",
                            spread, model_enqueued[120] - accepted_before, expected_last));
            note("shared part spread over many queues");
            wait_cycles(40);
            check_quiet("spread");
            reset_unit();
        end

        // Queue pool errors: a single flip is corrected, a double flip freezes the queue
        begin
            integer fresh;
            inject(0, 5, 0, 64);
            drain_queue(64, 2000);
            wait_idle(4000, "single flip");
            check(inject_applied_events == 1, "ecc", $sformatf("inject_applied pulsed %0d times for one injection", inject_applied_events));
            check(ecc_corrected_events >= 1 && ecc_uncorrectable_events == 0, "ecc",
                  $sformatf("single flip: %0d corrected, %0d uncorrectable", ecc_corrected_events, ecc_uncorrectable_events));
            check_quiet("single flip");

            injecting_double = 1;
            inject(1, 3, 9, 68);
            wait_cycles(200);
            check(inject_applied_events == 2, "ecc", "inject_applied missing for the double flip");
            check(ecc_uncorrectable_events == 1 && frozen_events == 1, "ecc",
                  $sformatf("double flip: %0d uncorrectable, %0d frozen", ecc_uncorrectable_events, frozen_events));
            check(!queue_ready[68], "ecc", "frozen queue still offers a cell");
            frozen[68] = 1;
            fresh = one_copy(68, 60, 0);
            wait_enqueues(200, "frozen queue");
            check(copy_state[fresh] == 2, "ecc", "frozen queue accepted a copy");
            note("queue frozen by an uncorrectable pool entry");
            void'(one_copy(72, 60, 0));
            drain_queue(72, 2000);
            wait_idle(4000, "after a freeze");
            reset_unit();
            injecting_double = 0;
            check_quiet("reset after a freeze");
        end

        // Random traffic on a few queues, then on all of them
        begin
            automatic integer few[$] = '{0, 4, 9, 13, 66, 70, 127};
            automatic integer limit_choice[$] = '{3, 6, 4096};
            for (integer round = 0; round < 3; round++) begin
                active_queues = few;
                if (round == 2) for (integer q = 0; q < 128; q++) active_queues.push_back(q);
                queue_limit = limit_choice[round];
                queue_reserve = (round < 2) ? 2 : ((POOL_BITS < 12) ? 1 : 32);
                max_length = (round == 2) ? 1500 : 300;
                traffic_gap_max = (round == 2) ? 40 : 12;
                random_handshakes = round != 1;
                random_picks = 1;
                random_traffic = 1;
                wait_cycles(random_cycles);
                random_traffic = 0;
                wait_idle(400000, "random traffic");
                random_picks = 0;
                random_handshakes = 0;
                for (integer q = 0; q < 128; q++) begin queue_credit_ok[q] = 1; credit_changed[q] = cycle; end
                wait_cycles(50);
                check_quiet($sformatf("random round %0d", round));
            end
            measure_pool(104, "after random traffic");
        end

        check(dropped_events == 0, "events", $sformatf("event_copy_dropped fired %0d times", dropped_events));

        // Required collisions and cases
        begin
            automatic string required[$] = '{
                "enqueue -3 cycles from the last pick", "enqueue -2 cycles from the last pick",
                "enqueue -1 cycles from the last pick", "enqueue 0 cycles from the last pick",
                "enqueue 1 cycles from the last pick", "enqueue 2 cycles from the last pick",
                "enqueue 3 cycles from the last pick", "two enqueues for one queue back to back",
                "enqueue and a last pick in one cycle", "last pick with a successor",
                "pick waiting at a load result", "pick waiting at a link result", "pick right after a wake-up",
                "pick held off by pick_ready", "expedite marked", "expedited read",
                "fanout one without credit, not expedited", "fanout one with a cell in flight, expedited",
                "fanout-one answer, expedited", "fanout-one answer, ordinary", "fanout-one answer judged at the first pick",
                "fanout one into an empty queue refused",
                "fanout one into a busy queue, not expedited", "refused by admission", "queue limit reached",
                "queue limit below the reserve", "steady turnover near a full pool", "whole pool taken by one queue",
                "shared part spread over many queues", "shared entries released by many queues",
                "shared part exhausted", "queue frozen by an uncorrectable pool entry", "refused by a frozen queue",
                "reset with copies queued", "single copy at a length edge"};
            foreach (cover_count[name]) $display("cover %-50s %0d", name, cover_count[name]);
            foreach (required[i]) check(cover_count.exists(required[i]), "coverage", $sformatf("never reached: %s", required[i]));
        end
        $display("pool bits %0d, seed %0d: copies %0d, longest pick to read %0d cycles", POOL_BITS, seed, next_copy, max_pick_to_read);
        foreach (fail_count[tag]) $display("failed check [%s]: %0d", tag, fail_count[tag]);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50ms;
        check(0, "time-out", "the sequence did not finish");
        foreach (fail_count[tag]) $display("failed check [%s]: %0d", tag, fail_count[tag]);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule

`default_nettype wire
