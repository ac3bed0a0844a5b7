// Unit testbench of the queue manager
`timescale 1ns/1ps
`default_nettype none

module tb_queue_manager;

    parameter POOL_BITS = 9;
    parameter SEED      = 1;

    localparam POOL_SIZE  = 1 << POOL_BITS;
    localparam MAX_COPIES = 1024;
    localparam EXPEDITE_READY_LIMIT = 110;

    reg clock = 1'b0;
    always #5 clock = ~clock;

    reg reset = 1'b1;

    // ------------------------------------------------------------------
    // device under test
    // ------------------------------------------------------------------

    reg          enqueue_valid = 1'b0;
    wire         enqueue_ready;
    reg  [6:0]   enqueue_queue = 7'd0;
    reg  [12:0]  enqueue_descriptor = 13'd0;
    reg          enqueue_fanout_one = 1'b0;
    wire         enqueue_done;
    wire         enqueue_accepted;
    reg  [15:0]  queue_reserve = 16'd2;
    reg  [15:0]  queue_limit = 16'd4096;
    reg  [63:0]  drop_threshold = {4{16'd4096}};
    wire [127:0] queue_ready;
    wire [127:0] queue_expedite;
    reg  [127:0] queue_credit_ok = {128{1'b1}};
    reg  [127:0] queue_clear = {128{1'b1}};
    reg  [3:0]   link_up = 4'hf;
    reg          pick_valid = 1'b0;
    reg  [6:0]   pick_queue = 7'd0;
    reg  [11:0]  pick_sequence = 12'd0;
    wire         pick_ready;
    wire         read_valid;
    reg          read_ready = 1'b1;
    wire [67:0]  read_request;
    wire         read_expedite;
    wire         body_read_valid;
    reg          body_read_ready = 1'b1;
    wire [12:0]  body_read_index;
    reg          body_read_done = 1'b0;
    reg  [13:0]  body_read_first_page = 14'd0;
    reg  [13:0]  body_read_last_page = 14'd0;
    reg  [13:0]  body_read_length = 14'd0;
    reg  [1:0]   body_read_class = 2'd0;
    reg          body_read_error = 1'b0;
    wire         link_read_valid;
    reg          link_read_ready = 1'b1;
    wire [13:0]  link_read_page;
    reg          link_read_done = 1'b0;
    reg  [13:0]  link_read_next = 14'd0;
    reg          link_read_error = 1'b0;
    wire [POOL_BITS:0] pool_free;
    reg          inject_arm = 1'b0;
    reg          inject_double = 1'b0;
    reg  [5:0]   inject_bit0 = 6'd0;
    reg  [5:0]   inject_bit1 = 6'd0;
    wire         inject_applied;
    reg          mirror_inject_arm = 1'b0;
    reg          mirror_inject_double = 1'b0;
    reg  [4:0]   mirror_inject_bit0 = 5'd0;
    reg  [4:0]   mirror_inject_bit1 = 5'd0;
    wire         mirror_inject_applied;
    reg          flush_valid = 1'b0;
    reg  [6:0]   flush_queue = 7'd0;
    wire         flush_busy;
    wire         release_valid;
    reg          release_ready = 1'b1;
    wire [12:0]  release_index;
    wire [127:0] frozen_queues;
    wire         event_copy_truncated;
    wire         event_copy_flushed;
    wire         event_copy_unreached;
    wire         event_pool_entry_lost;
    wire [1:0]   event_ecc_corrected;
    wire [1:0]   event_ecc_uncorrectable;
    wire         event_queue_frozen;
    wire         event_copy_dropped;
    wire         enqueue_event;
    wire         refuse_event;
    wire [3:0]   threshold_drop_event;
    wire [6:0]   enqueue_event_queue;
    wire         pick_event;
    wire [6:0]   pick_event_queue;

    queue_manager #(.POOL_BITS(POOL_BITS)) dut (
        .clock (clock), .reset (reset),
        .enqueue_valid (enqueue_valid), .enqueue_ready (enqueue_ready), .enqueue_queue (enqueue_queue),
        .enqueue_descriptor (enqueue_descriptor), .enqueue_fanout_one (enqueue_fanout_one),
        .enqueue_done (enqueue_done), .enqueue_accepted (enqueue_accepted),
        .queue_reserve (queue_reserve), .queue_limit (queue_limit), .drop_threshold (drop_threshold),
        .queue_ready (queue_ready), .queue_expedite (queue_expedite),
        .queue_credit_ok (queue_credit_ok), .queue_clear (queue_clear), .link_up (link_up),
        .pick_valid (pick_valid), .pick_queue (pick_queue), .pick_sequence (pick_sequence),
        .pick_ready (pick_ready),
        .read_valid (read_valid), .read_ready (read_ready), .read_request (read_request),
        .read_expedite (read_expedite),
        .body_read_valid (body_read_valid), .body_read_ready (body_read_ready),
        .body_read_index (body_read_index), .body_read_done (body_read_done),
        .body_read_first_page (body_read_first_page), .body_read_last_page (body_read_last_page),
        .body_read_length (body_read_length), .body_read_class (body_read_class),
        .body_read_error (body_read_error),
        .link_read_valid (link_read_valid), .link_read_ready (link_read_ready),
        .link_read_page (link_read_page), .link_read_done (link_read_done),
        .link_read_next (link_read_next), .link_read_error (link_read_error),
        .pool_free (pool_free),
        .inject_arm (inject_arm), .inject_double (inject_double), .inject_bit0 (inject_bit0),
        .inject_bit1 (inject_bit1), .inject_applied (inject_applied),
        .mirror_inject_arm (mirror_inject_arm), .mirror_inject_double (mirror_inject_double),
        .mirror_inject_bit0 (mirror_inject_bit0), .mirror_inject_bit1 (mirror_inject_bit1),
        .mirror_inject_applied (mirror_inject_applied),
        .flush_valid (flush_valid), .flush_queue (flush_queue), .flush_busy (flush_busy),
        .release_valid (release_valid), .release_ready (release_ready), .release_index (release_index),
        .frozen_queues (frozen_queues),
        .event_copy_truncated (event_copy_truncated), .event_copy_flushed (event_copy_flushed),
        .event_copy_unreached (event_copy_unreached), .event_pool_entry_lost (event_pool_entry_lost),
        .event_ecc_corrected (event_ecc_corrected), .event_ecc_uncorrectable (event_ecc_uncorrectable),
        .event_queue_frozen (event_queue_frozen), .event_copy_dropped (event_copy_dropped),
        .enqueue_event (enqueue_event), .refuse_event (refuse_event),
        .threshold_drop_event (threshold_drop_event),
        .enqueue_event_queue (enqueue_event_queue),
        .pick_event (pick_event), .pick_event_queue (pick_event_queue)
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
    // descriptors and page chains
    // ------------------------------------------------------------------

    reg [13:0] descriptor_first  [0:8191];
    reg [13:0] descriptor_length [0:8191];
    reg        descriptor_bad    [0:8191];
    reg        descriptor_skipped [0:8191];
    reg [13:0] page_next         [0:16383];
    reg        page_bad          [0:16383];
    integer    next_descriptor = 0;
    integer    bad_link_per_mille = 0;
    integer    next_page = 0;

    function automatic integer cells_of(input integer length);
        cells_of = (length + 55) / 56;
    endfunction

    // a fresh descriptor with its own page chain
    task automatic make_descriptor(input integer length, output integer index);
        integer pages, k, page;
        begin
            index = next_descriptor;
            next_descriptor = (next_descriptor + 1) % 8192;
            pages = (cells_of(length) + 8) / 9;
            page = next_page;
            descriptor_first[index]  = page;
            descriptor_length[index] = length;
            descriptor_bad[index]    = 1'b0;
            descriptor_skipped[index] = 1'b0;
            for (k = 0; k < pages; k = k + 1) begin
                next_page = (next_page + 1 + random_below(3)) % 16384;
                page_next[page] = next_page;
                page_bad[page]  = random_below(1000) < bad_link_per_mille;
                page = next_page;
            end
        end
    endtask

    // cells a copy sends: all of them, or those before the first bad link it needs
    function automatic integer cells_sent(input integer descriptor);
        integer cells, k, page;
        begin
            cells = cells_of(descriptor_length[descriptor]);
            cells_sent = cells;
            page = descriptor_first[descriptor];
            for (k = 0; 9 * (k + 1) < cells && cells_sent == cells; k = k + 1) begin
                if (page_bad[page])
                    cells_sent = 9 * (k + 1);
                page = page_next[page];
            end
        end
    endfunction

    function automatic integer page_of_cell(input integer first, input integer cell_number);
        integer k, page;
        begin
            page = first;
            for (k = 0; k < cell_number / 9; k = k + 1)
                page = page_next[page];
            page_of_cell = page;
        end
    endfunction

    // ------------------------------------------------------------------
    // descriptor body and page link ports
    // ------------------------------------------------------------------

    integer body_latency = 4;
    integer body_ready_percent = 100;
    integer body_due   [0:63];
    integer body_index [0:63];
    integer body_head = 0, body_tail = 0, body_last_due = 0;

    always @(posedge clock) begin
        body_read_done <= 1'b0;
        if (reset) begin
            body_head = 0;
            body_tail = 0;
        end else begin
            if (body_read_valid && body_read_ready) begin
                body_index[body_tail % 64] = body_read_index;
                body_last_due = now + 1 + random_below(body_latency) > body_last_due ?
                                now + 1 + random_below(body_latency) : body_last_due + 1;
                body_due[body_tail % 64] = body_last_due;
                body_tail = body_tail + 1;
            end
            if (body_head != body_tail && body_due[body_head % 64] <= now) begin
                body_read_done       <= 1'b1;
                body_read_first_page <= descriptor_first[body_index[body_head % 64]];
                body_read_last_page  <= 14'd0;
                body_read_length     <= descriptor_length[body_index[body_head % 64]];
                body_read_error      <= descriptor_bad[body_index[body_head % 64]];
                body_head = body_head + 1;
            end
        end
        body_read_ready <= random_below(100) < body_ready_percent;
    end

    integer link_latency = 4;
    integer link_ready_percent = 100;
    integer link_due  [0:63];
    integer link_page [0:63];
    integer link_head = 0, link_tail = 0, link_last_due = 0;

    always @(posedge clock) begin
        link_read_done <= 1'b0;
        if (reset) begin
            link_head = 0;
            link_tail = 0;
        end else begin
            if (link_read_valid && link_read_ready) begin
                link_page[link_tail % 64] = link_read_page;
                link_last_due = now + 1 + random_below(link_latency) > link_last_due ?
                                now + 1 + random_below(link_latency) : link_last_due + 1;
                link_due[link_tail % 64] = link_last_due;
                link_tail = link_tail + 1;
            end
            if (link_head != link_tail && link_due[link_head % 64] <= now) begin
                link_read_done  <= 1'b1;
                link_read_next  <= page_next[link_page[link_head % 64]];
                link_read_error <= page_bad[link_page[link_head % 64]];
                link_head = link_head + 1;
            end
        end
        link_read_ready <= random_below(100) < link_ready_percent;
    end

    // ------------------------------------------------------------------
    // reference model of the queues
    // ------------------------------------------------------------------

    // accepted copies per queue; picks and requests walk them independently
    integer    model_count      [0:127];
    integer    model_descriptor [0:128*MAX_COPIES-1];
    integer    model_cells [0:128*MAX_COPIES-1];
    // references each descriptor holds: one per accepted copy that is not skipped, returned by the
    // request of its last cell or by a release
    integer    descriptor_references [0:8191];
    reg        model_may_expedite  [0:128*MAX_COPIES-1];
    reg        model_must_expedite [0:128*MAX_COPIES-1];
    integer    model_done_time [0:128*MAX_COPIES-1];
    integer    model_empty_at_done [0:128*MAX_COPIES-1];
    integer    picked_copy [0:127];
    integer    picked_cell [0:127];
    integer    read_copy   [0:127];
    integer    read_cell   [0:127];
    integer    empty_since [0:127];
    integer    sent_count  [0:127];
    // per-queue pick record: sequence and expedite flag seen at the pick
    integer    pick_record_count [0:127];
    integer    pick_record_read  [0:127];
    integer    pick_record_sequence [0:128*64-1];
    reg        pick_record_expedite [0:128*64-1];
    reg        model_frozen [0:127];

    integer picks_total = 0, requests_total = 0, accepted_total = 0, refused_total = 0;
    integer threshold_drops [0:3];
    integer enqueue_events = 0, refuse_events = 0, pick_events = 0;
    integer corrected_events = 0, uncorrectable_events = 0, frozen_events = 0, dropped_events = 0;
    integer mirror_corrected_events = 0, mirror_uncorrectable_events = 0;
    integer pool_injections = 0, mirror_injections = 0;
    integer expedited_requests = 0;

    task automatic model_clear;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1)
                threshold_drops[k] = 0;
            for (k = 0; k < 8192; k = k + 1)
                descriptor_references[k] = 0;
            for (k = 0; k < 128; k = k + 1) begin
                model_count[k] = 0;
                picked_copy[k] = 0;
                picked_cell[k] = 0;
                read_copy[k] = 0;
                read_cell[k] = 0;
                empty_since[k] = -100;
                sent_count[k] = 0;
                pick_record_count[k] = 0;
                pick_record_read[k] = 0;
                model_frozen[k] = 1'b0;
            end
        end
    endtask

    function automatic integer slot_of(input integer queue, input integer copy);
        slot_of = queue * MAX_COPIES + copy % MAX_COPIES;
    endfunction

    // ------------------------------------------------------------------
    // enqueue driver
    // ------------------------------------------------------------------

    integer command_queue [0:8191];
    integer command_descriptor [0:8191];
    reg     command_fanout_one [0:8191];
    integer command_head = 0, command_tail = 0;
    integer sent_request_queue [0:63];
    integer sent_request_descriptor [0:63];
    reg     sent_request_fanout_one [0:63];
    integer sent_request_head = 0, sent_request_tail = 0;
    integer enqueue_percent = 100;
    reg [127:0] credit_before, credit_before2;

    task automatic add_enqueue(input integer queue, input integer descriptor, input fanout_one);
        begin
            command_queue[command_tail % 8192] = queue;
            command_descriptor[command_tail % 8192] = descriptor;
            command_fanout_one[command_tail % 8192] = fanout_one;
            command_tail = command_tail + 1;
        end
    endtask

    always @(posedge clock) begin : enqueue_driver
        integer q, slot;
        reg robust;
        if (reset) begin
            enqueue_valid <= 1'b0;
            sent_request_head = 0;
            sent_request_tail = 0;
            command_head = command_tail;
        end else begin
            if (enqueue_valid && enqueue_ready) begin
                sent_request_queue[sent_request_tail % 64] = command_queue[command_head % 8192];
                sent_request_descriptor[sent_request_tail % 64] = command_descriptor[command_head % 8192];
                sent_request_fanout_one[sent_request_tail % 64] = command_fanout_one[command_head % 8192];
                sent_request_tail = sent_request_tail + 1;
                command_head = command_head + 1;
            end
            if (enqueue_done) begin
                if (sent_request_head == sent_request_tail)
                    error("enqueue_done without a request");
                q = sent_request_queue[sent_request_head % 64];
                if (enqueue_event != enqueue_accepted || refuse_event != !enqueue_accepted ||
                    enqueue_event_queue != q)
                    error("enqueue event pulses disagree with enqueue_done");
                if (threshold_drop_event != 4'd0 && threshold_drop_event != 4'd1 << q[1:0])
                    error("threshold drop event not of the copy's class");
                if (enqueue_accepted) begin
                    accepted_total = accepted_total + 1;
                    if (descriptor_bad[sent_request_descriptor[sent_request_head % 64]] ||
                        descriptor_skipped[sent_request_descriptor[sent_request_head % 64]]) begin
                        // a copy with an unreadable body or pool word is skipped without cells
                    end else begin
                        slot = slot_of(q, model_count[q]);
                        model_descriptor[slot] = sent_request_descriptor[sent_request_head % 64];
                        model_cells[slot] = cells_sent(model_descriptor[slot]);
                        descriptor_references[model_descriptor[slot]] = descriptor_references[model_descriptor[slot]] + 1;
                        // expedite allowed: fanout one, nothing ahead and a credit at admission
                        model_may_expedite[slot] = sent_request_fanout_one[sent_request_head % 64] &&
                            picked_copy[q] == model_count[q] && credit_before[q];
                        robust = sent_request_fanout_one[sent_request_head % 64] && picked_copy[q] == model_count[q] &&
                                 empty_since[q] <= now - 8 && credit_before[q] && credit_before2[q] &&
                                 queue_credit_ok[q];
                        model_must_expedite[slot] = robust;
                        model_done_time[slot] = now;
                        model_empty_at_done[slot] = empty_since[q];
                        model_count[q] = model_count[q] + 1;
                    end
                end else begin
                    refused_total = refused_total + 1;
                end
                sent_request_head = sent_request_head + 1;
            end
            if (threshold_drop_event != 4'd0 && !(enqueue_done && !enqueue_accepted))
                error("threshold drop event without a refusal");
            if (command_head != command_tail && random_below(100) < enqueue_percent) begin
                enqueue_valid      <= 1'b1;
                enqueue_queue      <= command_queue[command_head % 8192];
                enqueue_descriptor <= command_descriptor[command_head % 8192];
                enqueue_fanout_one <= command_fanout_one[command_head % 8192];
            end else begin
                enqueue_valid <= 1'b0;
            end
        end
        credit_before2 = credit_before;
        credit_before  = queue_credit_ok;
    end

    // ------------------------------------------------------------------
    // scheduler model: picks with the tightest timing the contract allows
    // ------------------------------------------------------------------

    integer     pick_mode = 0;      // 0 none, 1 random, 2 directed
    integer     pick_delay = 1;
    integer     pick_percent = 100;
    reg [127:0] ready_history [0:7];
    integer     mask_until [0:127];
    reg         directed_go = 1'b0;
    reg         force_go = 1'b0;
    integer     force_queue = 0;
    integer     directed_queue = 0;
    integer     directed_accept_time = 0;

    task automatic model_pick(input integer q);
        integer length, cells, slot;
        begin
            if (picked_copy[q] >= model_count[q]) begin
                error("pick of a queue with no copy in the model");
            end else begin
                slot = slot_of(q, picked_copy[q]);
                length = descriptor_length[model_descriptor[slot]];
                cells = cells_of(length);
                picked_cell[q] = picked_cell[q] + 1;
                if (picked_cell[q] == model_cells[slot]) begin
                    picked_cell[q] = 0;
                    picked_copy[q] = picked_copy[q] + 1;
                    if (picked_copy[q] == model_count[q])
                        empty_since[q] = now;
                end
            end
        end
    endtask

    always @(posedge clock) begin : scheduler_model
        integer k, start, q, choice;
        reg accepted;
        reg accepted_before;
        reg [6:0] accepted_queue_before;
        for (k = 7; k > 0; k = k - 1)
            ready_history[k] = ready_history[k-1];
        ready_history[0] = queue_ready;
        if (reset) begin
            pick_valid <= 1'b0;
            accepted_before = 1'b0;
            for (k = 0; k < 128; k = k + 1)
                mask_until[k] = 0;
        end else begin
            accepted = pick_valid && pick_ready;
            if (pick_event != accepted_before || (accepted_before && pick_event_queue != accepted_queue_before))
                error("pick event pulse disagrees with the pick");
            accepted_before = accepted;
            accepted_queue_before = pick_queue;
            if (accepted) begin
                // a pick chosen before a flush or a link reset hid the queue still runs to its cell
                if (!queue_ready[pick_queue] && !((dut.flush_hold[pick_queue] || dut.reset_cut_pending[pick_queue]) &&
                                                  dut.queue_serviceable[pick_queue]))
                    error("pick accepted while the queue was not ready");
                pick_record_sequence[pick_queue * 64 + pick_record_count[pick_queue] % 64] = pick_sequence;
                pick_record_expedite[pick_queue * 64 + pick_record_count[pick_queue] % 64] = queue_expedite[pick_queue];
                pick_record_count[pick_queue] = pick_record_count[pick_queue] + 1;
                mask_until[pick_queue] = now + 1;
                picks_total = picks_total + 1;
                if (pick_mode == 2)
                    directed_accept_time = now;
                model_pick(pick_queue);
            end
            if (!pick_valid || accepted) begin
                choice = -1;
                if (pick_mode == 1 && random_below(100) < pick_percent) begin
                    start = random_below(128);
                    for (k = 0; k < 128; k = k + 1) begin
                        q = (start + k) % 128;
                        if (choice < 0 && ready_history[pick_delay-1][q] && now - (pick_delay - 1) >= mask_until[q] &&
                            link_up[q / 4 % 4])
                            choice = q;
                    end
                end else if (force_go) begin
                    choice = force_queue;
                    force_go = 1'b0;
                end else if (pick_mode == 2 && directed_go && ready_history[0][directed_queue] &&
                             now >= mask_until[directed_queue]) begin
                    choice = directed_queue;
                    directed_go = 1'b0;
                end
                if (choice >= 0) begin
                    pick_valid    <= 1'b1;
                    pick_queue    <= choice;
                    pick_sequence <= sent_count[choice];
                    sent_count[choice] = (sent_count[choice] + 1) % 4096;
                end else begin
                    pick_valid <= 1'b0;
                end
            end
        end
        now = now + 1;
    end

    // ------------------------------------------------------------------
    // SRAM request sink and request checks
    // ------------------------------------------------------------------

    integer read_ready_percent = 100;

    task automatic check_request(input [67:0] request);
        integer q, slot, descriptor, length, cells, cell_number, bytes, page, record;
        reg expedite;
        begin
            expedite = request[67];
            q = request[64:58];
            requests_total = requests_total + 1;
            if (expedite)
                expedited_requests = expedited_requests + 1;
            if (request[66:65] != q[3:2] || request[1:0] != 2'b00 || read_expedite != expedite)
                error("request link, epoch or expedite route wrong");
            if (pick_record_read[q] >= pick_record_count[q]) begin
                error("request without a pick");
            end else begin
                record = q * 64 + pick_record_read[q] % 64;
                if (request[57:46] != pick_record_sequence[record])
                    error("request sequence is not the pick sequence");
                if (expedite != pick_record_expedite[record])
                    error("request expedite differs from queue_expedite at the pick");
                pick_record_read[q] = pick_record_read[q] + 1;
            end
            if (read_copy[q] >= model_count[q]) begin
                error("request for a queue with no copy in the model");
            end else begin
                slot = slot_of(q, read_copy[q]);
                descriptor = model_descriptor[slot];
                length = descriptor_length[descriptor];
                cells = cells_of(length);
                cell_number = read_cell[q];
                bytes = cell_number == cells - 1 ? length - 56 * cell_number : 56;
                page = page_of_cell(descriptor_first[descriptor], cell_number);
                if (request[45:26] != {page[13:0], 6'd0} + 7 * (cell_number % 9))
                    error("request address wrong");
                if (request[25:23] != (bytes + 7) / 8 || request[22:17] != bytes)
                    error("request words or bytes wrong");
                if (request[16] != (cell_number == 0) || request[15] != (cell_number == cells - 1))
                    error("request first or last wrong");
                if (request[14:2] != descriptor)
                    error("request descriptor wrong: copy out of order");
                if (expedite && (cell_number != 0 || !model_may_expedite[slot]))
                    error("expedited cell_number that may not be expedited");
                if (!expedite && cell_number == 0 && model_must_expedite[slot]) begin
                    error("copy that must be expedited was not");
                    $display("  queue %0d copy %0d done at %0d empty since %0d", q, read_copy[q], model_done_time[slot], model_empty_at_done[slot]);
                end
                if (request[15]) begin
                    descriptor_references[descriptor] = descriptor_references[descriptor] - 1;
                    if (descriptor_references[descriptor] < 0)
                        error("last cell of a descriptor without a reference");
                end
                read_cell[q] = cell_number + 1;
                if (read_cell[q] == model_cells[slot]) begin
                    read_cell[q] = 0;
                    read_copy[q] = read_copy[q] + 1;
                end
            end
        end
    endtask

    always @(posedge clock) begin
        if (!reset && read_valid && read_ready)
            check_request(read_request);
        read_ready <= random_below(100) < read_ready_percent;
    end

    // no operation reads a queue whose write is still to come, except a pick that meets a
    // wake-up of its loaded queue (the wake-up writes nothing new)
    always @(posedge clock)
        if (!reset && dut.s_valid &&
            ((dut.r_valid && dut.r_queue == dut.s_queue && !(dut.s_op == 2'd0 && dut.r_op == 2'd2)) ||
             (dut.w_valid && dut.w_queue == dut.s_queue && !(dut.s_op == 2'd0 && dut.w_op == 2'd2))))
            error("an operation reads a queue before an older write to it");

    // event counters
    always @(posedge clock)
        if (!reset) begin
            corrected_events     = corrected_events + event_ecc_corrected[0];
            uncorrectable_events = uncorrectable_events + event_ecc_uncorrectable[0];
            mirror_corrected_events     = mirror_corrected_events + event_ecc_corrected[1];
            mirror_uncorrectable_events = mirror_uncorrectable_events + event_ecc_uncorrectable[1];
            pool_injections   = pool_injections + inject_applied;
            mirror_injections = mirror_injections + mirror_inject_applied;
            frozen_events        = frozen_events + event_queue_frozen;
            dropped_events       = dropped_events + event_copy_dropped;
            if (reset == 1'b0 && (enqueue_ready === 1'bx || pick_ready === 1'bx || read_valid === 1'bx))
                error("unknown handshake output");
        end

    // ------------------------------------------------------------------
    // releases, flushes and their events
    // ------------------------------------------------------------------

    integer release_ready_percent = 100;
    integer releases_total = 0;
    integer truncated_events = 0, flushed_events = 0, unreached_events = 0, lost_events = 0;
    integer flush_target_model = -1;
    integer flush_starts = 0, flush_ends = 0;
    reg     flush_busy_before = 1'b0;
    reg [127:0] frozen_before = 128'd0;

    always @(posedge clock) begin
        if (!reset) begin
            if (release_valid && release_ready) begin
                releases_total = releases_total + 1;
                descriptor_references[release_index] = descriptor_references[release_index] - 1;
                if (descriptor_references[release_index] < 0)
                    error("release of a descriptor without a reference");
            end
            truncated_events = truncated_events + event_copy_truncated;
            flushed_events   = flushed_events + event_copy_flushed;
            unreached_events = unreached_events + event_copy_unreached;
            lost_events      = lost_events + event_pool_entry_lost;
            if (frozen_queues != frozen_before) begin
                if ((frozen_before & ~frozen_queues) != 128'd0 &&
                    !(flush_busy_before && !flush_busy && (frozen_before & ~frozen_queues) == (128'd1 << flush_target_model)))
                    error("a frozen bit fell without its flush ending in the same cycle");
            end
            if (flush_busy_before && !flush_busy) begin
                flush_ends = flush_ends + 1;
                model_flush_end(flush_target_model);
            end
        end
        release_ready <= random_below(100) < release_ready_percent;
        flush_busy_before = flush_busy;
        frozen_before = frozen_queues;
    end

    // the flushed queue in the model: the head copy keeps the cells already picked, the rest go
    task automatic model_flush_end(input integer q);
        integer slot;
        begin
            if (picked_copy[q] < model_count[q] && picked_cell[q] > 0) begin
                slot = slot_of(q, picked_copy[q]);
                model_cells[slot] = picked_cell[q];
                picked_copy[q] = picked_copy[q] + 1;
                picked_cell[q] = 0;
                if (read_copy[q] == picked_copy[q] - 1 && read_cell[q] == model_cells[slot]) begin
                    read_copy[q] = read_copy[q] + 1;
                    read_cell[q] = 0;
                end
            end
            model_count[q] = picked_copy[q];
            model_frozen[q] = 1'b0;
            empty_since[q] = now;
        end
    endtask

    // A head copy cut after a link reset keeps the cells already picked. A copy cut at a bad link
    // has already ended in the model, because its cells were counted up to that link.
    integer reset_cuts = 0;
    reg [3:0] link_down_seen = 4'd0;

    task automatic model_reset_cut(input integer q);
        integer slot;
        begin
            if (picked_copy[q] < model_count[q] && picked_cell[q] > 0) begin
                if (!link_down_seen[q / 4 % 4])
                    error("a copy with cells picked was cut without a link reset");
                slot = slot_of(q, picked_copy[q]);
                model_cells[slot] = picked_cell[q];
                picked_copy[q] = picked_copy[q] + 1;
                picked_cell[q] = 0;
                if (picked_copy[q] == model_count[q])
                    empty_since[q] = now;
                if (read_copy[q] == picked_copy[q] - 1 && read_cell[q] == model_cells[slot]) begin
                    read_copy[q] = read_copy[q] + 1;
                    read_cell[q] = 0;
                end
                reset_cuts = reset_cuts + 1;
            end
        end
    endtask

    // a link counts as reset from its fall until it is back
    always @(posedge clock) begin
        if (reset)
            link_down_seen = 4'd0;
        else begin
            link_down_seen = link_down_seen | ~link_up;
            if (dut.w_truncate)
                model_reset_cut(dut.w_queue);
        end
    end

    // The link comes back once its cuts are done, which takes a few cycles a queue. No queue of it
    // may then hold a head copy with cells picked, but for a queue whose flush is still walking.
    integer longest_cuts = 0;

    task automatic link_back(input integer link);
        integer k, waited;
        reg [127:0] link_queues;
        begin
            for (k = 0; k < 128; k = k + 1)
                link_queues[k] = k / 4 % 4 == link;
            waited = 0;
            while ((dut.reset_cut_pending & link_queues) != 128'd0 && waited < 2000) begin
                @(posedge clock);
                waited = waited + 1;
            end
            if (waited > longest_cuts)
                longest_cuts = waited;
            wait_cycles(4);
            for (k = 0; k < 128; k = k + 1)
                if (link_queues[k] && picked_copy[k] < model_count[k] && picked_cell[k] > 0 &&
                    !(flush_busy && dut.flush_target == k))
                    error("a head copy with cells picked was not cut at its link reset");
            link_up[link] = 1'b1;
            link_down_seen[link] = 1'b0;
        end
    endtask

    // flush_valid for one cycle, placed just after a clock edge so it can meet a handshake of the
    // same cycle
    task automatic flush_now(input integer q);
        begin
            #1;
            flush_valid = 1'b1;
            flush_queue = q;
            if (!flush_busy) begin
                flush_target_model = q;
                flush_starts = flush_starts + 1;
            end
            @(posedge clock);
            #1;
            flush_valid = 1'b0;
            if (!flush_busy)
                error("flush_busy not high in the cycle after flush_valid");
        end
    endtask

    task automatic wait_flush(input integer limit);
        integer waited;
        begin
            waited = 0;
            while (flush_busy && waited < limit) begin
                @(posedge clock);
                waited = waited + 1;
            end
            if (flush_busy)
                error("flush did not end");
            wait_cycles(2);
        end
    endtask

    function automatic integer references_held;
        integer k;
        begin
            references_held = 0;
            for (k = 0; k < 8192; k = k + 1)
                references_held = references_held + descriptor_references[k];
        end
    endfunction

    function automatic integer picks_unserved;
        integer k;
        begin
            picks_unserved = 0;
            for (k = 0; k < 128; k = k + 1)
                picks_unserved = picks_unserved + pick_record_count[k] - pick_record_read[k];
        end
    endfunction

    // ------------------------------------------------------------------
    // test helpers
    // ------------------------------------------------------------------

    task automatic wait_cycles(input integer cycles);
        repeat (cycles) @(posedge clock);
    endtask

    task automatic do_reset;
        begin
            reset = 1'b1;
            pick_mode = 0;
            wait_cycles(4);
            model_clear;
            command_head = command_tail;
            body_latency = 4;
            link_latency = 4;
            body_ready_percent = 100;
            link_ready_percent = 100;
            read_ready_percent = 100;
            enqueue_percent = 100;
            pick_percent = 100;
            pick_delay = 1;
            queue_reserve = 16'd2;
            queue_limit = 16'd4096;
            drop_threshold = {4{16'd4096}};
            queue_credit_ok = {128{1'b1}};
            queue_clear = {128{1'b1}};
            link_up = 4'hf;
            release_ready_percent = 100;
            flush_valid = 1'b0;
            force_go = 1'b0;
            releases_total = 0;
            truncated_events = 0;
            reset_cuts = 0;
            flushed_events = 0;
            unreached_events = 0;
            lost_events = 0;
            #1 reset = 1'b0;
            // the per-queue words are cleared in the first 128 cycles
            wait_cycles(130);
            if (!enqueue_ready || !pick_ready)
                error("ports not ready after the clear that follows reset");
        end
    endtask

    function automatic integer all_read;
        integer k;
        begin
            all_read = command_head == command_tail && sent_request_head == sent_request_tail;
            for (k = 0; k < 128; k = k + 1)
                if (!model_frozen[k] && read_copy[k] != model_count[k])
                    all_read = 0;
        end
    endfunction

    function automatic integer outstanding;
        integer k;
        begin
            outstanding = 0;
            for (k = 0; k < 128; k = k + 1)
                outstanding = outstanding + model_count[k] - read_copy[k];
        end
    endfunction

    // free-list coverage
    integer list_pushes = 0, list_pops = 0, high_water_takes = 0;
    always @(posedge clock)
        if (!reset) begin
            list_pushes = list_pushes + dut.list_push;
            list_pops = list_pops + dut.list_pop_start;
        end

    // let the scheduler model pick until every copy has left
    task automatic drain(input integer limit);
        integer waited;
        begin
            pick_mode = 1;
            waited = 0;
            while (!all_read() && waited < limit) begin
                @(posedge clock);
                waited = waited + 1;
            end
            wait_cycles(20);
            if (!all_read()) begin
                error("drain timed out with copies left");
                for (waited = 0; waited < 128; waited = waited + 1)
                    if (read_copy[waited] != model_count[waited])
                        $display("  queue %0d: copies %0d, picked %0d/%0d, read %0d/%0d, ready %b loaded %b loading %b busy %b",
                                 waited, model_count[waited], picked_copy[waited], picked_cell[waited],
                                 read_copy[waited], read_cell[waited], queue_ready[waited],
                                 dut.cursor_loaded[waited], dut.state_memory[waited][2], dut.pick_busy[waited]);
                $display("  pending commands %0d sent %0d", command_tail - command_head, sent_request_tail - sent_request_head);
            end
        end
    endtask

    task automatic check_pool_restored(input integer leaked);
        begin
            wait_cycles(10);
            if (pool_free != POOL_SIZE - 128 - leaked) begin
                $display("pool_free %0d, expected %0d", pool_free, POOL_SIZE - 128 - leaked);
                error("pool entries leaked or double freed");
            end
            if (queue_ready != 128'd0)
                error("a queue is ready after the drain");
        end
    endtask

    task automatic finish_test(input [8*40-1:0] name, input integer errors_before);
        begin
            $display("     %0d copies accepted, %0d refused, %0d picks, %0d requests, %0d expedited, %0d list pushes, %0d list pops, cycle %0d",
                     accepted_total, refused_total, picks_total, requests_total, expedited_requests,
                     list_pushes, list_pops, now);
            if (errors == errors_before) begin
                tests_passed = tests_passed + 1;
                $display("PASS %0s", name);
            end else begin
                tests_failed = tests_failed + 1;
                $display("FAIL %0s (%0d errors)", name, errors - errors_before);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // tests
    // ------------------------------------------------------------------

    // copies of every size class through a few queues, including multi-page copies
    task automatic test_basic;
        integer errors_start, k, d;
        begin
            errors_start = errors;
            do_reset;
            for (k = 0; k < 40; k = k + 1) begin
                make_descriptor(k == 7 ? 9216 : 40 + random_below(k < 20 ? 200 : 2000), d);
                add_enqueue(k % 5 * 7, d, 1'b0);
            end
            wait_cycles(100);
            drain(50000);
            check_pool_restored(0);
            finish_test("basic cells and pages", errors_start);
        end
    endtask

    // latencies of the unit itself, with one-cycle descriptor and link ports
    integer mark_handshake, mark_done, mark_body_request, mark_body_done, mark_ready;
    integer mark_accept, mark_request;
    reg     marking = 1'b0;
    always @(posedge clock)
        if (marking) begin
            if (enqueue_valid && enqueue_ready && mark_handshake < 0)
                mark_handshake = now;
            if (enqueue_done && mark_done < 0)
                mark_done = now;
            if (body_read_valid && body_read_ready && mark_body_request < 0)
                mark_body_request = now;
            if (body_read_done && mark_body_done < 0)
                mark_body_done = now;
            if (queue_ready[50] && mark_ready < 0)
                mark_ready = now;
            if (pick_valid && pick_ready && mark_accept < 0)
                mark_accept = now;
            if (read_valid && mark_request < 0)
                mark_request = now;
        end

    task automatic test_latency;
        integer errors_start, d;
        begin
            errors_start = errors;
            do_reset;
            body_latency = 1;
            link_latency = 1;
            mark_handshake = -1;
            mark_done = -1;
            mark_body_request = -1;
            mark_body_done = -1;
            mark_ready = -1;
            mark_accept = -1;
            mark_request = -1;
            marking = 1'b1;
            make_descriptor(100, d);
            add_enqueue(50, d, 1'b1);
            wait_cycles(60);
            pick_mode = 2;
            directed_pick(50);
            wait_cycles(20);
            marking = 1'b0;
            $display("     enqueue handshake to enqueue_done: %0d cycles", mark_done - mark_handshake);
            $display("     enqueue handshake to body read request: %0d cycles", mark_body_request - mark_handshake);
            $display("     body_read_done to queue_ready: %0d cycles", mark_ready - mark_body_done);
            $display("     pick accepted to read_valid: %0d cycles", mark_request - mark_accept);
            if (mark_done - mark_handshake != 5 || mark_body_request - mark_handshake != 19 ||
                mark_ready - mark_body_done != 6 || mark_request - mark_accept != 4)
                error("latencies differ from the documented figures");
            drain(1000);
            check_pool_restored(0);
            finish_test("latencies", errors_start);
        end
    endtask

    // ten copies of distinct sizes into one queue leave in arrival order
    task automatic test_order;
        integer errors_start, k, d;
        begin
            errors_start = errors;
            do_reset;
            pick_mode = 1;
            read_ready_percent = 60;
            for (k = 0; k < 10; k = k + 1) begin
                make_descriptor(40 + 61 * k, d);
                add_enqueue(42, d, 1'b0);
            end
            drain(20000);
            if (read_copy[42] != 10)
                error("not every copy of the queue left");
            check_pool_restored(0);
            finish_test("order within a queue", errors_start);
        end
    endtask

    // random traffic with stalls on every port
    task automatic test_random(input integer copies, input integer delay, input integer backlog,
                               input flushes, input link_resets);
        integer errors_start, k, d, q, length, fanout, j, link, resets_done;
        begin
            errors_start = errors;
            do_reset;
            pick_mode = 1;
            pick_delay = delay;
            pick_percent = 70;
            read_ready_percent = 80;
            body_ready_percent = 80;
            link_ready_percent = 70;
            body_latency = 8;
            link_latency = 8;
            enqueue_percent = 80;
            queue_reserve = 16'd1;
            resets_done = 0;
            k = 0;
            while (k < copies) begin
                length = random_below(10) == 0 ? 40 + random_below(3000) : 40 + random_below(300);
                make_descriptor(length, d);
                fanout = 1 + random_below(4);
                for (j = 0; j < fanout; j = j + 1) begin
                    q = random_below(100) < 30 ? random_below(8) : random_below(128);
                    add_enqueue(q, d, fanout == 1);
                end
                k = k + fanout;
                while (command_tail - command_head > 40 || outstanding() > backlog)
                    wait_cycles(10);
                if (flushes && !flush_busy && random_below(100) < 3)
                    flush_now(random_below(100) < 50 ? random_below(8) : random_below(128));
                if (link_resets && random_below(100) < 2) begin
                    link = random_below(4);
                    link_up[link] = 1'b0;
                    wait_cycles(300 + random_below(200));
                    link_back(link);
                    resets_done = resets_done + 1;
                end
            end
            drain(400000);
            wait_flush(5000);
            drain(10000);
            if (references_held() != 0 || picks_unserved() != 0)
                error("a descriptor reference or an accepted pick was lost");
            check_pool_restored(0);
            bad_link_per_mille = 0;
            if (link_resets) begin
                $display("     %0d flushes, %0d copies flushed, %0d link resets, %0d head copies cut by them, %0d by bad links",
                         flush_ends, flushed_events, resets_done, reset_cuts, truncated_events - reset_cuts);
                $display("     longest wait for the cuts of a link: %0d cycles after the link was down 300 to 500", longest_cuts);
                if (reset_cuts == 0)
                    error("no link reset met a head copy with cells picked");
            end else if (flushes) begin
                $display("     %0d flushes, %0d copies flushed, %0d cut at a bad link", flush_ends, flushed_events,
                         truncated_events);
            end
            finish_test(link_resets ? "random traffic with link resets" :
                        flushes ? "random traffic, flushes and bad links" : "random traffic", errors_start);
        end
    endtask

    // present a directed pick and wait for it, at most 200 cycles
    task automatic directed_pick(input integer q);
        integer waited;
        begin
            directed_queue = q;
            directed_go = 1'b1;
            waited = 0;
            while (directed_go && waited < 200) begin
                @(posedge clock);
                waited = waited + 1;
            end
            if (directed_go) begin
                error("race: directed pick never taken");
                directed_go = 1'b0;
            end
        end
    endtask

    // an enqueue at every cycle offset around the pick of the last cell of a one-copy queue
    task automatic test_race(input integer cells);
        integer errors_start, offset, d1, d2, q, t0;
        begin
            errors_start = errors;
            do_reset;
            q = 9;
            for (offset = -10; offset <= 12; offset = offset + 1) begin
                make_descriptor(56 * cells - 10, d1);
                make_descriptor(40, d2);
                add_enqueue(q, d1, 1'b0);
                pick_mode = 2;
                wait_cycles(10);
                t0 = 0;
                while (!queue_ready[q] && t0 < 200) begin
                    @(posedge clock);
                    t0 = t0 + 1;
                end
                // pick every cell but the last
                repeat (cells - 1) begin
                    directed_pick(q);
                    wait_cycles(8);
                end
                directed_queue = q;
                if (!queue_ready[q])
                    error("race setup: queue not ready before its last cell");
                // the last pick is presented at t0 and taken at once; the enqueue goes at t0 + offset
                if (offset < 0) begin
                    add_enqueue(q, d2, 1'b0);
                    wait_cycles(-offset);
                    directed_go = 1'b1;
                end else begin
                    directed_pick(q);
                    wait_cycles(offset);
                    add_enqueue(q, d2, 1'b0);
                end
                t0 = now;
                wait_cycles(40);
                pick_mode = 1;
                wait_cycles(60);
                pick_mode = 0;
                if (read_copy[q] != model_count[q] || model_count[q] == 0)
                    error("race: a copy was lost or not sent");
            end
            drain(1000);
            check_pool_restored(0);
            finish_test(cells == 1 ? "enqueue races last pick, 1 cell" : "enqueue races last pick, 2 cells", errors_start);
        end
    endtask

    // reserve, limit and shared part; the reserve is chosen so that the shared part is 128 entries
    task automatic test_admission;
        integer errors_start, k, d, accepted_before, reserve;
        begin
            errors_start = errors;
            do_reset;
            reserve = (POOL_SIZE - 256) / 128;
            queue_reserve = reserve;
            queue_limit = reserve + 98;
            make_descriptor(40, d);
            accepted_before = accepted_total;
            for (k = 0; k < reserve + 108; k = k + 1)
                add_enqueue(3, d, 1'b0);
            wait_cycles(3 * reserve + 400);
            if (accepted_total - accepted_before != reserve + 98)
                error("queue limit not applied");
            // 98 shared entries used by queue 3, 30 left for queue 4 beyond its reserve
            accepted_before = accepted_total;
            for (k = 0; k < reserve + 38; k = k + 1)
                add_enqueue(4, d, 1'b0);
            wait_cycles(3 * reserve + 300);
            if (accepted_total - accepted_before != reserve + 30) begin
                $display("accepted %0d", accepted_total - accepted_before);
                error("shared part not limited to its size");
            end
            // the reserve still holds for a fresh queue
            accepted_before = accepted_total;
            for (k = 0; k < reserve + 1; k = k + 1)
                add_enqueue(5, d, 1'b0);
            wait_cycles(3 * reserve + 100);
            if (accepted_total - accepted_before != reserve)
                error("reserve not kept for another queue");
            if (pool_free != POOL_SIZE - 128 - 3 * reserve - 128)
                error("pool_free wrong while full");
            drain(20000 + 100 * reserve);
            check_pool_restored(0);
            finish_test("admission reserve, limit, shared", errors_start);
        end
    endtask

    // ------------------------------------------------------------------
    // drop thresholds by class
    // ------------------------------------------------------------------

    // per-class drop counts, cycles with a drop right after one, and admissions seen around a write
    integer edge_count = 0;
    integer threshold_drop_runs = 0;
    reg     threshold_drop_before = 1'b0;
    reg     recording = 1'b0;
    integer record_total = 0;
    integer record_edge [0:255];
    reg     record_accepted [0:255];

    always @(posedge clock) begin : threshold_monitor
        integer c;
        edge_count = edge_count + 1;
        if (!reset) begin
            for (c = 0; c < 4; c = c + 1)
                threshold_drops[c] = threshold_drops[c] + threshold_drop_event[c];
            if (threshold_drop_event != 4'd0 && threshold_drop_before)
                threshold_drop_runs = threshold_drop_runs + 1;
            if (recording && enqueue_done && record_total < 256) begin
                record_edge[record_total] = edge_count;
                record_accepted[record_total] = enqueue_accepted;
                record_total = record_total + 1;
            end
        end
        threshold_drop_before = threshold_drop_event != 4'd0;
    end

    task automatic set_threshold(input integer class_index, input integer value);
        drop_threshold[16*class_index +: 16] = value;
    endtask

    // offer single-cell copies to one queue and check what was taken and which class counted drops
    task automatic offer(input integer q, input integer copies, input integer accepted_expected,
                         input integer drops_expected, input [8*96-1:0] text);
        integer k, d, c, accepted_before, refused_before;
        integer drops_before [0:3];
        begin
            make_descriptor(40, d);
            accepted_before = accepted_total;
            refused_before = refused_total;
            for (c = 0; c < 4; c = c + 1)
                drops_before[c] = threshold_drops[c];
            for (k = 0; k < copies; k = k + 1)
                add_enqueue(q, d, 1'b0);
            wait_cycles(3 * copies + 60);
            if (accepted_total - accepted_before != accepted_expected ||
                refused_total - refused_before != copies - accepted_expected) begin
                $display("     queue %0d: %0d accepted and %0d refused, expected %0d and %0d", q,
                         accepted_total - accepted_before, refused_total - refused_before, accepted_expected,
                         copies - accepted_expected);
                error(text);
            end
            for (c = 0; c < 4; c = c + 1)
                if (threshold_drops[c] - drops_before[c] != (c == q % 4 ? drops_expected : 0)) begin
                    $display("     queue %0d: %0d threshold drops of class %0d, expected %0d", q,
                             threshold_drops[c] - drops_before[c], c, c == q % 4 ? drops_expected : 0);
                    error(text);
                end
        end
    endtask

    // Every class at once with its own threshold, so a wrong class shows as a wrong count. The reserve
    // leaves a shared part of 128 entries, as in test_admission.
    task automatic test_thresholds;
        integer errors_start, c, reserve;
        begin
            errors_start = errors;
            do_reset;
            reserve = (POOL_SIZE - 256) / 128;
            queue_reserve = reserve;

            // thresholds above the reserve bind, 16 shared entries used
            for (c = 0; c < 4; c = c + 1)
                set_threshold(c, reserve + 1 + 2 * c);
            wait_cycles(5);
            for (c = 0; c < 4; c = c + 1)
                offer(20 + 13 * c, reserve + 10, reserve + 1 + 2 * c, 9 - 2 * c, "threshold above the reserve");

            // thresholds below the reserve do not bind, and refusals above the reserve count
            for (c = 0; c < 4; c = c + 1)
                set_threshold(c, c % 2 ? 0 : reserve - 1);
            wait_cycles(5);
            for (c = 0; c < 4; c = c + 1)
                offer(68 + 5 * c, reserve + 3, reserve, 3, "threshold below the reserve");

            // a limit below the threshold refuses without a threshold drop, and one equal to it with one;
            // 8 more shared entries used
            queue_limit = reserve + 2;
            for (c = 0; c < 4; c = c + 1)
                set_threshold(c, reserve + 4);
            wait_cycles(5);
            for (c = 0; c < 4; c = c + 1)
                offer(88 + 5 * c, reserve + 6, reserve + 2, 0, "limit below the threshold");
            for (c = 0; c < 4; c = c + 1)
                set_threshold(c, reserve + 2);
            wait_cycles(5);
            for (c = 0; c < 4; c = c + 1)
                offer(88 + 5 * c, 2, 0, 2, "limit equal to the threshold");

            // the shared part runs out: a queue at its threshold still counts, one below it does not
            queue_limit = 16'd4096;
            set_threshold(0, reserve + 1);
            set_threshold(1, reserve + 200);
            set_threshold(2, reserve + 5);
            set_threshold(3, reserve + 7);
            wait_cycles(5);
            offer(109, reserve + 110, reserve + 104, 0, "shared part exhausted below the threshold");
            offer(20, 3, 0, 3, "shared part exhausted at the threshold");
            offer(33, 2, 0, 0, "shared part exhausted between reserve and threshold");
            if (pool_free != POOL_SIZE - 128 - 13 * reserve - 128)
                error("pool_free wrong with the shared part used up");

            // a queue being flushed refuses without a threshold drop, while others go on counting
            queue_clear[46] = 1'b0;
            flush_now(46);
            wait_cycles(20);
            offer(46, 4, 0, 0, "queue being flushed above its threshold");
            offer(59, 2, 0, 2, "threshold drop beside a flush");
            queue_clear[46] = 1'b1;
            wait_flush(50 * reserve + 5000);

            drain(50000 + 200 * reserve);
            check_pool_restored(0);
            finish_test("drop thresholds by class", errors_start);
        end
    endtask

    // A threshold lowered below a queue's occupancy removes nothing; the queue refuses until it has
    // drained below the threshold. Then drops of two queues of one class, and of every class, in
    // consecutive cycles.
    task automatic test_threshold_lowered;
        integer errors_start, k, c, d, reserve, free_before, runs_before, drops_before;
        begin
            errors_start = errors;
            do_reset;
            reserve = (POOL_SIZE - 256) / 128;
            queue_reserve = reserve;
            offer(39, reserve + 12, reserve + 12, 0, "filling the queue");
            free_before = pool_free;
            set_threshold(3, reserve + 4);
            wait_cycles(50);
            if (pool_free != free_before || model_count[39] != reserve + 12)
                error("lowering the threshold removed a copy");
            offer(39, 1, 0, 1, "queue above a lowered threshold");
            pick_mode = 2;
            for (k = 0; k < 8; k = k + 1)
                directed_pick(39);
            wait_cycles(30);
            offer(39, 1, 0, 1, "queue drained to the lowered threshold");
            directed_pick(39);
            wait_cycles(30);
            offer(39, 2, 1, 1, "queue drained below the lowered threshold");
            pick_mode = 0;

            // two queues of class 2 alternate, one decision a cycle
            for (c = 0; c < 4; c = c + 1)
                set_threshold(c, reserve);
            offer(50, reserve, reserve, 0, "filling the first class 2 queue");
            offer(54, reserve, reserve, 0, "filling the second class 2 queue");
            offer(56, reserve, reserve, 0, "filling the class 0 queue");
            offer(61, reserve, reserve, 0, "filling the class 1 queue");
            make_descriptor(40, d);
            runs_before = threshold_drop_runs;
            drops_before = threshold_drops[2];
            for (k = 0; k < 40; k = k + 1)
                add_enqueue(k % 2 ? 54 : 50, d, 1'b0);
            wait_cycles(200);
            $display("     40 drops of class 2 on two queues, %0d of them right after another", threshold_drop_runs - runs_before);
            if (threshold_drops[2] - drops_before != 40 || threshold_drop_runs - runs_before < 30)
                error("class 2 drops on consecutive cycles lost or not back to back");
            runs_before = threshold_drop_runs;
            for (k = 0; k < 40; k = k + 1)
                add_enqueue(k % 4 == 0 ? 56 : k % 4 == 1 ? 61 : k % 4 == 2 ? 50 : 39, d, 1'b0);
            wait_cycles(200);
            $display("     40 drops of all classes, %0d of them right after another", threshold_drop_runs - runs_before);
            if (threshold_drops[0] != 10 || threshold_drops[1] != 10 || threshold_drops[2] - drops_before != 50 ||
                threshold_drops[3] != 13 || threshold_drop_runs - runs_before < 30)
                error("drops of every class on consecutive cycles lost or not back to back");
            drain(50000 + 100 * reserve);
            check_pool_restored(0);
            finish_test("threshold lowered, drops back to back", errors_start);
        end
    endtask

    // A write of DROP_THRESHOLD_1 or QUEUE_LIMIT against a stream of admissions, one a cycle. The
    // register block drives both straight from the flip-flops it writes at the end of the cycle that
    // executes the write, so that cycle ends at the edge before the queue manager samples the new value.
    // A copy decided more than four cycles after it must be judged by the new value.
    task automatic write_against_stream(input integer kind, input [8*40-1:0] name);
        integer errors_start, k, d, reserve, write_edge, offset, last_old, first_new, before_write, after_bound;
        reg judged_new;
        begin
            errors_start = errors;
            do_reset;
            reserve = (POOL_SIZE - 256) / 128;
            queue_reserve = reserve;
            if (kind == 1)
                set_threshold(1, reserve);
            offer(65, reserve, reserve, 0, "filling the first queue");
            offer(69, reserve, reserve, 0, "filling the second queue");
            make_descriptor(40, d);
            record_total = 0;
            recording = 1'b1;
            for (k = 0; k < 80; k = k + 1)
                add_enqueue(k % 2 ? 69 : 65, d, 1'b0);
            while (record_total < 30)
                @(posedge clock);
            #1;
            if (kind == 0)
                set_threshold(1, reserve);
            else if (kind == 1)
                set_threshold(1, 4096);
            else
                queue_limit = reserve;
            write_edge = edge_count;
            wait_cycles(300);
            recording = 1'b0;
            last_old = -1000;
            first_new = 1000;
            before_write = 0;
            after_bound = 0;
            for (k = 0; k < record_total; k = k + 1) begin
                // decided in the cycle before enqueue_done is seen
                offset = record_edge[k] - 1 - write_edge;
                judged_new = kind == 1 ? record_accepted[k] : !record_accepted[k];
                if (judged_new && offset < first_new)
                    first_new = offset;
                if (!judged_new && offset > last_old)
                    last_old = offset;
                if (offset <= 0) begin
                    before_write = before_write + 1;
                    if (judged_new)
                        error("a copy decided before the write was judged by the new value");
                end
                if (offset > 4) begin
                    after_bound = after_bound + 1;
                    if (!judged_new)
                        error("a copy decided more than four cycles after the write was judged by the old value");
                end
            end
            $display("     %0s: %0d admissions, the last by the old value %0d cycles after the write, the first by the new %0d",
                     name, record_total, last_old, first_new);
            if (record_total != 80 || before_write < 20 || after_bound < 20 || first_new <= last_old)
                error("stream of admissions not dense around the write");
            drain(50000 + 100 * reserve);
            check_pool_restored(0);
            finish_test(name, errors_start);
        end
    endtask

    // expedite rules at enqueue
    task automatic test_expedite;
        integer errors_start, d, d2, exp_before, k, paused;
        begin
            errors_start = errors;
            do_reset;
            // empty queue, credit and clear: expedited, first cell_number only
            make_descriptor(200, d);
            exp_before = expedited_requests;
            add_enqueue(17, d, 1'b1);
            wait_cycles(40);
            if (!queue_expedite[17])
                error("queue_expedite low for an expedited head copy");
            drain(2000);
            if (expedited_requests - exp_before != 1)
                error("expedited copy did not give exactly one expedited cell_number");
            // no credit: not expedited
            queue_credit_ok[18] = 1'b0;
            make_descriptor(100, d);
            add_enqueue(18, d, 1'b1);
            wait_cycles(40);
            if (queue_expedite[18])
                error("expedited without a credit");
            // a cell in flight: expedited all the same, and the head can be picked with a barrier,
            // so picks go on past a waiting wake-up
            pick_mode = 0;
            queue_clear[19] = 1'b0;
            make_descriptor(100, d);
            add_enqueue(19, d, 1'b1);
            wait_cycles(40);
            if (!queue_expedite[19])
                error("not expedited with a cell in flight");
            paused = 0;
            make_descriptor(100, d);
            add_enqueue(22, d, 1'b0);
            for (k = 0; k < 40; k = k + 1) begin
                @(posedge clock);
                paused = paused + !pick_ready;
            end
            if (paused != 0)
                error("picks paused for a wake-up while an expedited head with a cell of its queue in flight can be picked");
            // and so they do once its queue is clear
            queue_clear[19] = 1'b1;
            wait_cycles(4);
            paused = 0;
            make_descriptor(100, d);
            add_enqueue(23, d, 1'b0);
            for (k = 0; k < 40; k = k + 1) begin
                @(posedge clock);
                paused = paused + !pick_ready;
            end
            if (paused != 0)
                error("picks paused while an expedited head can be picked");
            exp_before = expedited_requests;
            drain(2000);
            if (expedited_requests - exp_before != 1)
                error("the expedited copy behind a cell in flight did not give one expedited cell_number");
            // fanout above one: not expedited
            make_descriptor(100, d);
            add_enqueue(20, d, 1'b0);
            wait_cycles(40);
            if (queue_expedite[20])
                error("expedited a copy of a multicast packet");
            // queue not empty: the second copy is not expedited and waits behind the first
            make_descriptor(600, d);
            make_descriptor(40, d2);
            add_enqueue(21, d, 1'b0);
            add_enqueue(21, d2, 1'b1);
            wait_cycles(40);
            if (queue_expedite[21])
                error("expedited a copy behind another");
            exp_before = expedited_requests;
            drain(4000);
            if (expedited_requests != exp_before)
                error("an expedited cell_number was sent that should not be");
            check_pool_restored(0);
            finish_test("expedite rules at enqueue", errors_start);
        end
    endtask

    // An expedited copy behind, and then ahead of, a burst of wake-ups for 64 empty queues. Its
    // wake-up must not wait for theirs, and its pick must not wait until they are all done.
    integer probe_handshake, probe_ready, probe_pick;
    reg     probe_expedited;
    reg     probe_marking = 1'b0;
    always @(posedge clock)
        if (probe_marking) begin
            if (enqueue_valid && enqueue_ready && enqueue_queue == 7'd100 && probe_handshake < 0)
                probe_handshake = now;
            if (queue_ready[100] && probe_ready < 0)
                probe_ready = now;
            if (pick_valid && pick_ready && pick_queue == 7'd100 && probe_pick < 0) begin
                probe_pick = now;
                probe_expedited = queue_expedite[100];
            end
        end

    task automatic test_expedite_burst;
        integer errors_start, k, d, probe, ahead, added;
        begin
            errors_start = errors;
            do_reset;
            for (ahead = 0; ahead < 2; ahead = ahead + 1) begin
                probe_handshake = -1;
                probe_ready = -1;
                probe_pick = -1;
                probe_marking = 1'b1;
                pick_mode = 2;
                directed_queue = 100;
                directed_go = 1'b1;
                make_descriptor(64, probe);
                added = now;
                if (ahead)
                    add_enqueue(100, probe, 1'b1);
                for (k = 0; k < 64; k = k + 1) begin
                    make_descriptor(40, d);
                    add_enqueue(k, d, 1'b0);
                end
                if (!ahead)
                    add_enqueue(100, probe, 1'b1);
                k = 0;
                while (probe_pick < 0 && k < 1000) begin
                    @(posedge clock);
                    k = k + 1;
                end
                probe_marking = 1'b0;
                if (probe_pick < 0 || probe_ready < 0) begin
                    error("expedited copy never picked");
                    directed_go = 1'b0;
                end else begin
                    $display("     probe %0s the burst: to handshake %0d, handshake to ready %0d, ready to pick %0d cycles",
                             ahead ? "ahead of" : "behind", probe_handshake - added,
                             probe_ready - probe_handshake, probe_pick - probe_ready);
                    if (!probe_expedited)
                        error("probe not expedited at its pick");
                    if (probe_pick - probe_ready > 3)
                        error("expedited pick held behind wake-ups");
                    if (probe_ready - added > EXPEDITE_READY_LIMIT)
                        error("expedited wake-up held behind other wake-ups");
                end
                drain(5000);
            end
            check_pool_restored(0);
            finish_test("expedited copy and a burst of wake-ups", errors_start);
        end
    endtask

    // arm the pool word, its mirror or both for the next pool write (the mirror bits are the
    // low five of the same numbers)
    task automatic arm_injection(input pool, input mirror, input double_flip, input integer bit0,
                                 input integer bit1);
        begin
            @(posedge clock);
            inject_bit0 <= bit0;
            inject_bit1 <= bit1;
            inject_double <= double_flip;
            mirror_inject_bit0 <= bit0;
            mirror_inject_bit1 <= bit1;
            mirror_inject_double <= double_flip;
            inject_arm <= pool;
            mirror_inject_arm <= mirror;
            wait_cycles(3);
            inject_arm <= 1'b0;
            mirror_inject_arm <= 1'b0;
        end
    endtask

    // Errors in a queued copy's pool word and its mirror. A single error in either is corrected.
    // A bad mirror alone costs nothing, a bad pool word skips its own copy and the queue goes on,
    // and both bad freeze the queue at the entry.
    task automatic test_ecc;
        integer errors_start, d, d2, d3, corrected_before, mirror_corrected_before, bad_before, mirror_bad_before;
        integer frozen_before, dropped_before, refused_before, read_before, injections_before;
        begin
            errors_start = errors;
            do_reset;
            make_descriptor(100, d);
            corrected_before = corrected_events;
            mirror_corrected_before = mirror_corrected_events;
            arm_injection(1'b1, 1'b0, 1'b0, 5, 0);
            add_enqueue(30, d, 1'b0);
            drain(2000);
            arm_injection(1'b0, 1'b1, 1'b0, 7, 0);
            add_enqueue(30, d, 1'b0);
            drain(2000);
            if (corrected_events - corrected_before != 1 || mirror_corrected_events - mirror_corrected_before != 1)
                error("single pool or mirror error not corrected and counted once");

            // mirror alone uncorrectable: the copy and the queue carry on
            bad_before = uncorrectable_events;
            mirror_bad_before = mirror_uncorrectable_events;
            dropped_before = dropped_events;
            arm_injection(1'b0, 1'b1, 1'b1, 2, 11);
            add_enqueue(33, d, 1'b0);
            add_enqueue(33, d, 1'b0);
            drain(2000);
            if (mirror_uncorrectable_events - mirror_bad_before != 1 || uncorrectable_events != bad_before ||
                dropped_events != dropped_before)
                error("bad mirror word alone not counted once or cost a copy");

            // pool word alone uncorrectable: that copy is skipped, the one behind it is sent
            make_descriptor(300, d2);
            make_descriptor(200, d3);
            descriptor_skipped[d2] = 1'b1;
            bad_before = uncorrectable_events;
            mirror_bad_before = mirror_uncorrectable_events;
            frozen_before = frozen_events;
            read_before = read_copy[34];
            add_enqueue(34, d, 1'b0);
            wait_cycles(40);
            arm_injection(1'b1, 1'b0, 1'b1, 4, 12);
            add_enqueue(34, d2, 1'b0);
            add_enqueue(34, d3, 1'b0);
            drain(2000);
            if (uncorrectable_events - bad_before != 1 || mirror_uncorrectable_events != mirror_bad_before ||
                dropped_events - dropped_before != 1 || frozen_events != frozen_before)
                error("bad pool word with a good mirror not skipped and counted once");
            if (read_copy[34] - read_before != 2 || dut.state_memory[34][3])
                error("queue did not go on past a skipped copy");
            check_pool_restored(0);

            // both words uncorrectable on the same write: queue 31 freezes, later copies refused
            bad_before = uncorrectable_events;
            mirror_bad_before = mirror_uncorrectable_events;
            frozen_before = frozen_events;
            injections_before = pool_injections + mirror_injections;
            arm_injection(1'b1, 1'b1, 1'b1, 2, 13);
            add_enqueue(31, d, 1'b0);
            add_enqueue(31, d, 1'b0);
            wait_cycles(100);
            if (pool_injections + mirror_injections - injections_before != 2)
                error("pool and mirror injections not both applied");
            if (uncorrectable_events - bad_before != 1 || mirror_uncorrectable_events - mirror_bad_before != 1 ||
                frozen_events - frozen_before != 1)
                error("double pool and mirror error not counted or queue not frozen");
            model_frozen[31] = 1'b1;
            refused_before = refused_total;
            add_enqueue(31, d, 1'b0);
            wait_cycles(30);
            if (refused_total - refused_before != 1)
                error("frozen queue accepted a copy");
            if (queue_ready[31])
                error("frozen queue is ready");
            // other queues unaffected
            add_enqueue(32, d, 1'b0);
            drain(2000);
            check_pool_restored(2);
            finish_test("pool and mirror ECC", errors_start);
        end
    endtask

    // Errors in recycled entries on the free list. A bad pool word with a good mirror loses
    // nothing; both bad cut the list and write off its rest.
    task automatic free_list_error(input pool, input mirror, input double_flip);
        integer k, d, pushes_start;
        begin
            make_descriptor(40, d);
            for (k = 0; k < 60; k = k + 1)
                add_enqueue(k % 128, d, 1'b0);
            wait_cycles(200);
            pushes_start = list_pushes;
            pick_mode = 1;
            while (list_pushes - pushes_start < 5)
                @(posedge clock);
            arm_injection(pool, mirror, double_flip, 3, 9);
            drain(5000);
        end
    endtask

    task automatic test_list_ecc;
        integer errors_start, k, d, bad_before, mirror_bad_before, frozen_before, q;
        integer corrected_before, mirror_corrected_before, variant;
        begin
            errors_start = errors;
            do_reset;
            make_descriptor(40, d);
            // single errors in either word, and a bad mirror alone, lose nothing
            for (variant = 0; variant < 3; variant = variant + 1) begin
                corrected_before = corrected_events;
                mirror_corrected_before = mirror_corrected_events;
                bad_before = uncorrectable_events;
                mirror_bad_before = mirror_uncorrectable_events;
                free_list_error(variant == 0, variant != 0, variant == 2);
                pick_mode = 0;
                for (k = 0; k < 380; k = k + 1)
                    add_enqueue(k % 128, d, 1'b0);
                wait_cycles(800);
                if (corrected_events - corrected_before != (variant == 0) ||
                    mirror_corrected_events - mirror_corrected_before != (variant == 1) ||
                    mirror_uncorrectable_events - mirror_bad_before != (variant == 2) ||
                    uncorrectable_events != bad_before)
                    error("error in a recycled entry not counted once");
                drain(20000);
                check_pool_restored(0);
            end

            bad_before = uncorrectable_events;
            mirror_bad_before = mirror_uncorrectable_events;
            free_list_error(1'b1, 1'b0, 1'b1);
            pick_mode = 0;
            for (k = 0; k < 380; k = k + 1)
                add_enqueue(k % 128, d, 1'b0);
            wait_cycles(800);
            if (uncorrectable_events - bad_before != 1 || mirror_uncorrectable_events != mirror_bad_before)
                error("bad recycled pool word not read once");
            drain(20000);
            check_pool_restored(0);

            bad_before = uncorrectable_events;
            mirror_bad_before = mirror_uncorrectable_events;
            frozen_before = frozen_events;
            free_list_error(1'b1, 1'b1, 1'b1);
            pick_mode = 0;
            for (k = 0; k < 380; k = k + 1)
                add_enqueue(k % 128, d, 1'b0);
            wait_cycles(800);
            if (uncorrectable_events - bad_before != 1 || mirror_uncorrectable_events - mirror_bad_before != 1 ||
                frozen_events != frozen_before)
                error("broken free list not counted once");
            drain(20000);
            wait_cycles(20);
            q = dut.alloc_count + dut.free_count + (POOL_SIZE - dut.high_water) + dut.list_count + dut.popped_valid;
            if (pool_free != q || pool_free >= POOL_SIZE - 128) begin
                $display("pool_free %0d, free entries held %0d", pool_free, q);
                error("pool_free disagrees with the free entries after a broken list");
            end
            // allocation goes on from what is left
            for (k = 0; k < 100; k = k + 1)
                add_enqueue(k % 128, d, 1'b0);
            drain(5000);
            check_pool_restored(POOL_SIZE - 128 - q);
            finish_test("free list ECC", errors_start);
        end
    endtask

    // An unreadable body skips the copy. An unreadable link cuts its copy after the cells before
    // it: the copy is released, its entry freed and the queue goes on.
    task automatic test_memory_errors;
        integer errors_start, d1, d2, d3, dropped_before, frozen_start, q;
        begin
            errors_start = errors;
            do_reset;
            dropped_before = dropped_events;
            frozen_start = frozen_events;
            make_descriptor(100, d1);
            make_descriptor(100, d2);
            descriptor_bad[d2] = 1'b1;
            make_descriptor(100, d3);
            add_enqueue(40, d1, 1'b0);
            add_enqueue(40, d2, 1'b0);
            add_enqueue(40, d3, 1'b0);
            drain(3000);
            if (dropped_events - dropped_before != 1)
                error("bad body not counted as a dropped copy");
            // page 1 of a 30-cell copy has a bad link: cells 0..17 leave, the copy is released and
            // the copy behind it leaves whole
            q = 41;
            make_descriptor(56 * 30, d1);
            page_bad[page_next[descriptor_first[d1]]] = 1'b1;
            make_descriptor(100, d2);
            add_enqueue(q, d1, 1'b0);
            add_enqueue(q, d2, 1'b0);
            drain(3000);
            if (truncated_events != 1 || releases_total != 1 || frozen_events != frozen_start || frozen_queues != 128'd0)
                error("bad page link did not cut its copy once");
            // a bad link of the first page, found after the copy's page has been sent
            make_descriptor(56 * 12, d1);
            page_bad[descriptor_first[d1]] = 1'b1;
            add_enqueue(q, d1, 1'b0);
            add_enqueue(q, d2, 1'b0);
            add_enqueue(42, d2, 1'b0);
            drain(3000);
            if (truncated_events != 2 || releases_total != 2)
                error("bad first-page link did not cut its copy");
            if (references_held() != 0)
                error("a descriptor reference was not returned exactly once");
            check_pool_restored(0);
            finish_test("body and link read errors", errors_start);
        end
    endtask

    // Flushes of an idle queue, of queues with copies while cells leave, and a second flush while
    // one runs. Every copy returns its reference exactly once, by its last cell or by a release.
    task automatic test_flush_basic;
        integer errors_start, k, d, trial, q, other, flushed_before, releases_before, busy_cycles;
        begin
            errors_start = errors;
            do_reset;
            // idle queue
            flush_now(10);
            busy_cycles = 0;
            while (flush_busy && busy_cycles < 200) begin
                @(posedge clock);
                busy_cycles = busy_cycles + 1;
            end
            $display("     flush of an idle queue: busy %0d cycles", busy_cycles + 1);
            if (flush_busy || releases_total != 0 || flushed_events != 0 || unreached_events != 0)
                error("flush of an idle queue did something");
            make_descriptor(300, d);
            add_enqueue(10, d, 1'b0);
            drain(2000);

            // queues with copies while their cells leave, flushed at a different time each trial
            pick_delay = 3;
            pick_percent = 60;
            release_ready_percent = 50;
            read_ready_percent = 70;
            for (trial = 0; trial < 12; trial = trial + 1) begin
                q = 12 + trial % 3;
                for (k = 0; k < 8; k = k + 1) begin
                    make_descriptor(40 + random_below(k % 3 == 0 ? 1500 : 200), d);
                    add_enqueue(q, d, 1'b0);
                end
                pick_mode = 1;
                wait_cycles(30 + random_below(40 * trial + 1));
                flushed_before = flushed_events;
                releases_before = releases_total;
                flush_now(q);
                wait_flush(5000);
                wait_cycles(20);
                if (flushed_events - flushed_before != releases_total - releases_before)
                    error("flushed copies and releases differ");
                drain(5000);
            end
            $display("     %0d copies flushed in 12 trials", flushed_events);
            if (references_held() != 0 || unreached_events != 0 || lost_events != 0)
                error("a flush lost or repeated a descriptor reference");
            if (picks_unserved() != 0)
                error("an accepted pick has no request");

            // a second flush while one runs is ignored
            pick_mode = 0;
            q = 50;
            other = 51;
            make_descriptor(200, d);
            for (k = 0; k < 4; k = k + 1) begin
                add_enqueue(q, d, 1'b0);
                add_enqueue(other, d, 1'b0);
            end
            wait_cycles(60);
            queue_clear[q] = 1'b0;
            flush_now(q);
            wait_cycles(5);
            flush_now(other);
            wait_cycles(30);
            if (dut.flush_target != q || !flush_busy)
                error("a flush while busy was not ignored");
            queue_clear[q] = 1'b1;
            wait_flush(2000);
            drain(3000);
            if (read_copy[other] != 4)
                error("the queue of an ignored flush lost copies");
            if (references_held() != 0)
                error("descriptor references left after the flushes");
            check_pool_restored(0);
            finish_test("flush of idle and busy queues", errors_start);
        end
    endtask

    // Flushes that meet bad entries: a frozen queue, a pool word with a good mirror, both words
    // bad in the middle of a queue, and a copy waiting at a bad page link.
    task automatic test_flush_errors;
        integer errors_start, k, da, db, dc, dd, de, q, frozen_start;
        begin
            errors_start = errors;
            do_reset;
            // frozen at its second copy
            frozen_start = frozen_events;
            q = 20;
            make_descriptor(100, da);
            make_descriptor(100, db);
            make_descriptor(100, dc);
            add_enqueue(q, da, 1'b0);
            wait_cycles(30);
            arm_injection(1'b1, 1'b1, 1'b1, 1, 6);
            add_enqueue(q, db, 1'b0);
            add_enqueue(q, dc, 1'b0);
            add_enqueue(q, dc, 1'b0);
            pick_mode = 1;
            wait_cycles(300);
            if (!frozen_queues[q] || frozen_events - frozen_start != 1)
                error("queue did not freeze at a pool word lost with its mirror");
            flush_now(q);
            wait_flush(2000);
            wait_cycles(10);
            if (frozen_queues[q])
                error("frozen bit still set after the flush");
            if (unreached_events != 3 || lost_events != 3 || flushed_events != 0 || releases_total != 0)
                error("frozen queue flush: 3 copies unreached and 3 entries lost expected");
            if (references_held() != 3)
                error("unreached copies must keep their references");
            model_clear;
            make_descriptor(200, da);
            add_enqueue(q, da, 1'b0);
            drain(2000);
            check_pool_restored(lost_events);

            // a bad pool word with a good mirror, then both bad, in a queue that is not picked
            do_reset;
            q = 22;
            make_descriptor(100, da);
            make_descriptor(100, db);
            make_descriptor(100, dc);
            make_descriptor(100, dd);
            make_descriptor(100, de);
            add_enqueue(q, da, 1'b0);
            wait_cycles(30);
            arm_injection(1'b1, 1'b0, 1'b1, 2, 7);
            add_enqueue(q, db, 1'b0);
            wait_cycles(30);
            add_enqueue(q, dc, 1'b0);
            wait_cycles(30);
            arm_injection(1'b1, 1'b1, 1'b1, 3, 8);
            add_enqueue(q, dd, 1'b0);
            wait_cycles(30);
            add_enqueue(q, de, 1'b0);
            wait_cycles(60);
            flush_now(q);
            wait_flush(2000);
            wait_cycles(10);
            $display("     flush meeting bad entries: %0d flushed, %0d unreached, %0d entries lost",
                     flushed_events, unreached_events, lost_events);
            if (flushed_events != 2 || releases_total != 2 || unreached_events != 3 || lost_events != 2)
                error("flush meeting bad entries: 2 flushed, 3 unreached, 2 entries lost expected");
            if (frozen_queues != 128'd0 || frozen_events - frozen_start != 1)
                error("a flush that met a bad entry froze its queue");
            if (descriptor_references[da] != 0 || descriptor_references[dc] != 0 || references_held() != 3)
                error("flush released the wrong descriptors");
            model_clear;
            add_enqueue(q, da, 1'b0);
            drain(2000);
            check_pool_restored(lost_events);

            // a copy waiting at a bad page link is released once, by the flush
            do_reset;
            q = 24;
            make_descriptor(56 * 20, da);
            page_bad[descriptor_first[da]] = 1'b1;
            make_descriptor(100, db);
            add_enqueue(q, da, 1'b0);
            add_enqueue(q, db, 1'b0);
            wait_cycles(40);
            pick_mode = 2;
            for (k = 0; k < 3; k = k + 1) begin
                directed_pick(q);
                wait_cycles(8);
            end
            flush_now(q);
            wait_flush(2000);
            drain(2000);
            if (releases_total != 2 || truncated_events != 0 || references_held() != 0)
                error("a copy at a bad link was not released exactly once by the flush");
            check_pool_restored(0);
            finish_test("flush meeting bad entries", errors_start);
        end
    endtask

    // A flush against a pick, an enqueue and a clear of the same queue in the same cycle
    reg  [6:0] watch_queue = 7'd0;
    reg        watch_pick = 1'b0;
    reg        watch_enqueue = 1'b0;
    integer    watch_delay = 0;
    always @(posedge clock) begin : flush_on_handshake
        integer k;
        #1;
        if (!reset && ((watch_pick && pick_valid && pick_ready && pick_queue == watch_queue) ||
                       (watch_enqueue && enqueue_valid && enqueue_ready && enqueue_queue == watch_queue))) begin
            watch_pick = 1'b0;
            watch_enqueue = 1'b0;
            for (k = 0; k < watch_delay; k = k + 1)
                @(posedge clock);
            flush_valid = 1'b1;
            flush_queue = watch_queue;
            flush_target_model = watch_queue;
            flush_starts = flush_starts + 1;
            @(posedge clock);
            #1;
            flush_valid = 1'b0;
        end
    end

    task automatic test_flush_collisions;
        integer errors_start, k, d, q, delay, refused_before, accepted_before, first_accepted;
        integer waited, releases_before;
        begin
            errors_start = errors;
            do_reset;
            // pick in the flush cycle: the picked cell is read, the rest of the copy released
            q = 30;
            for (k = 0; k < 3; k = k + 1) begin
                make_descriptor(300, d);
                add_enqueue(q, d, 1'b0);
            end
            wait_cycles(40);
            pick_mode = 2;
            watch_queue = q;
            watch_pick = 1'b1;
            watch_delay = 0;
            directed_pick(q);
            wait_cycles(3);
            wait_flush(2000);
            wait_cycles(20);
            if (read_copy[q] != 1 || releases_total != 3 || picks_unserved() != 0)
                error("pick in the flush cycle not served, or copies not all released");

            // enqueue handshake 0 to 8 cycles before the flush cycle
            q = 32;
            first_accepted = -1;
            for (delay = 0; delay <= 8; delay = delay + 1) begin
                make_descriptor(100, d);
                refused_before = refused_total;
                accepted_before = accepted_total;
                watch_queue = q;
                watch_enqueue = 1'b1;
                watch_delay = delay;
                add_enqueue(q, d, 1'b0);
                wait_cycles(20);
                wait_flush(2000);
                wait_cycles(20);
                if (accepted_total != accepted_before && first_accepted < 0)
                    first_accepted = delay;
                if (delay < 3 && accepted_total != accepted_before)
                    error("an enqueue admitted at or after the flush cycle was accepted");
                pick_mode = 1;
                wait_cycles(100);
                pick_mode = 0;
            end
            $display("     enqueue handshake to flush cycle: first copy accepted and flushed at %0d cycles", first_accepted);

            // a pick committed before the flush arrives while queue_clear is low; the flush waits
            q = 34;
            make_descriptor(56 * 6, d);
            add_enqueue(q, d, 1'b0);
            make_descriptor(200, d);
            add_enqueue(q, d, 1'b0);
            wait_cycles(40);
            queue_clear[q] = 1'b0;
            releases_before = releases_total;
            flush_now(q);
            wait_cycles(20);
            force_queue = q;
            force_go = 1'b1;
            wait_cycles(40);
            if (releases_total != releases_before || !flush_busy)
                error("flush acted while queue_clear was low");
            queue_clear[q] = 1'b1;
            wait_flush(2000);
            wait_cycles(20);
            if (releases_total - releases_before != 2 || picks_unserved() != 0)
                error("committed pick not served before the flush, or copies not released");
            if (references_held() != 0)
                error("descriptor references left after the collisions");
            drain(2000);
            check_pool_restored(0);
            finish_test("flush against pick, enqueue and clear", errors_start);
        end
    endtask

    // A fabric link reset ends each head copy of the link that has had cells picked, the expedited
    // first cell included, once none of its picks is in flight, and the queue is not offered until
    // then. A head copy with no cell picked, a copy picked whole and the queues of other links go
    // on. A flush of a queue of the link, with the link still down, ends.
    task automatic test_link_reset;
        integer errors_start, k, d, released_before, flushed_before;
        integer cut_queue, fresh_queue, busy_queue, expedite_queue, whole_queue, other_queue;
        begin
            errors_start = errors;
            do_reset;
            cut_queue = 4;
            fresh_queue = 5;
            busy_queue = 6;
            expedite_queue = 20;
            whole_queue = 21;
            other_queue = 8;
            make_descriptor(56 * 12, d);
            add_enqueue(cut_queue, d, 1'b0);
            add_enqueue(fresh_queue, d, 1'b0);
            add_enqueue(busy_queue, d, 1'b0);
            add_enqueue(other_queue, d, 1'b0);
            make_descriptor(56 * 3, d);
            add_enqueue(expedite_queue, d, 1'b1);
            make_descriptor(40, d);
            add_enqueue(whole_queue, d, 1'b0);
            for (k = 0; k < 2; k = k + 1) begin
                make_descriptor(100 + 200 * k, d);
                add_enqueue(cut_queue, d, 1'b0);
                add_enqueue(fresh_queue, d, 1'b0);
                add_enqueue(busy_queue, d, 1'b0);
                add_enqueue(expedite_queue, d, 1'b0);
                add_enqueue(whole_queue, d, 1'b0);
                add_enqueue(other_queue, d, 1'b0);
            end
            wait_cycles(80);
            if (!queue_expedite[expedite_queue])
                error("link reset setup: head copy not expedited");
            pick_mode = 2;
            for (k = 0; k < 3; k = k + 1) begin
                directed_pick(cut_queue);
                wait_cycles(8);
                directed_pick(other_queue);
                wait_cycles(8);
            end
            directed_pick(expedite_queue);
            wait_cycles(8);
            directed_pick(whole_queue);
            wait_cycles(8);
            directed_pick(busy_queue);
            wait_cycles(8);
            queue_clear[busy_queue] = 1'b0;
            pick_mode = 0;
            wait_cycles(20);

            released_before = releases_total;
            link_up[1] = 1'b0;
            wait_cycles(60);
            if (truncated_events != 2 || releases_total - released_before != 2)
                error("link reset did not cut exactly the two head copies with cells picked and none in flight");
            if (queue_ready[busy_queue])
                error("a queue waiting for its cut after a link reset is offered");
            if (!queue_ready[fresh_queue] || !queue_ready[whole_queue])
                error("a queue whose head copy had no cell picked is not offered after a link reset");
            queue_clear[busy_queue] = 1'b1;
            wait_cycles(40);
            if (truncated_events != 3 || releases_total - released_before != 3)
                error("the cut of a queue with a cell in flight did not follow its queue_clear");
            if (!queue_ready[cut_queue] || !queue_ready[busy_queue] || !queue_ready[expedite_queue])
                error("a cut queue is not offered with its next copy");

            // a flush of a queue of the link ends while the link is still down
            flushed_before = flushed_events;
            link_up[1] = 1'b0;
            flush_now(fresh_queue);
            wait_flush(500);
            if (flushed_events - flushed_before != 3)
                error("a flush with its link down did not release the queue's three copies");
            link_back(1);
            drain(5000);
            if (truncated_events != 3 || reset_cuts != 3)
                error("a queue of another link, or a copy with no cell picked, was cut");
            if (references_held() != 0 || picks_unserved() != 0)
                error("a descriptor reference or an accepted pick was lost");
            check_pool_restored(0);
            finish_test("link reset cuts its head copies", errors_start);
        end
    endtask

    // a core reset in mid-traffic drops every queue and the pool restarts
    task automatic test_reset;
        integer errors_start, k, d, q;
        begin
            errors_start = errors;
            do_reset;
            pick_mode = 1;
            pick_percent = 50;
            for (k = 0; k < 300; k = k + 1) begin
                make_descriptor(40 + random_below(800), d);
                add_enqueue(random_below(128), d, 1'b0);
            end
            wait_cycles(700);
            reset = 1'b1;
            wait_cycles(1);
            if (enqueue_ready !== 1'b0 || pick_ready !== 1'b0)
                error("a port is ready while in reset");
            wait_cycles(2);
            model_clear;
            command_head = command_tail;
            pick_mode = 0;
            #1 reset = 1'b0;
            // first cycle after reset: nothing ready, nothing pending
            if (queue_ready != 128'd0 || read_valid || body_read_valid || link_read_valid)
                error("state survived the reset");
            make_descriptor(300, d);
            add_enqueue(77, d, 1'b1);
            wait_cycles(2);
            for (k = 0; k < 200; k = k + 1) begin
                make_descriptor(40 + random_below(800), d);
                q = random_below(128);
                add_enqueue(q, d, 1'b0);
            end
            drain(100000);
            check_pool_restored(0);
            finish_test("core reset in mid-traffic", errors_start);
        end
    endtask

    // ------------------------------------------------------------------

    initial begin
        seed_state = SEED;
        if ($value$plusargs("seed=%d", seed_state))
            $display("seed %0d", seed_state);
        model_clear;
        wait_cycles(2);
        test_basic;
        test_latency;
        test_order;
        test_race(1);
        test_race(2);
        test_admission;
        test_thresholds;
        test_threshold_lowered;
        write_against_stream(0, "threshold lowered against admissions");
        write_against_stream(1, "threshold raised against admissions");
        write_against_stream(2, "limit lowered against admissions");
        test_expedite;
        test_expedite_burst;
        test_ecc;
        test_memory_errors;
        test_flush_basic;
        test_flush_errors;
        test_flush_collisions;
        if (POOL_BITS == 9)
            test_list_ecc;
        test_random(20000, 1, 250, 1'b0, 1'b0);
        test_random(20000, 4, 60, 1'b0, 1'b0);
        test_random(5000, 2, 1000, 1'b0, 1'b0);
        bad_link_per_mille = 20;
        test_random(10000, 3, 250, 1'b1, 1'b0);
        test_link_reset;
        bad_link_per_mille = 20;
        test_random(10000, 2, 250, 1'b1, 1'b1);
        test_reset;
        $display("%0d passed, %0d failed", tests_passed, tests_failed);
        $finish;
    end

    initial begin
        #200000000;
        $display("global time-out");
        $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
