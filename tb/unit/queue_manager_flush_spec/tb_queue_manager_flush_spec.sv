// Queue manager against the specification: pool mirror, copies cut at a bad link, frozen queues, flush
`timescale 1ns/1ps
`default_nettype none

module tb_queue_manager_flush_spec;
  parameter POOL_BITS = 9;

  localparam POOL_USABLE = (1 << POOL_BITS) - 128;
  localparam MAX_COPIES = 1 << 16;

  // The mirror's codeword is the next entry, the shared tag and their SECDED check bits (21 bits in the
  // full pool), and memory 9 flips the same bit numbers in both words, so flips stay below its width
  localparam MIRROR_DATA = POOL_BITS + 1;
  localparam MIRROR_CODE = MIRROR_DATA + ((MIRROR_DATA <= 4) ? 4 : (MIRROR_DATA <= 11) ? 5 : (MIRROR_DATA <= 26) ? 6 : 7);

  // The documents give no mask figure after a pick, so a queue is picked again no sooner than one cell
  // time (23 core cycles), as in the queue manager's other test
  localparam MASK_CYCLES = 23;

  // Copy states
  localparam WAITING = 0, QUEUED = 1, REFUSED = 2, COMPLETED = 3, RELEASE_DUE = 4, RELEASED = 5,
             SKIPPED = 6, UNREACHED = 7, STUCK = 8;

  logic clock = 0, reset = 1;
  always #5 clock = ~clock;
  int cycle = 0;
  always @(posedge clock) cycle <= cycle + 1;

  logic         enqueue_valid = 0;
  logic         enqueue_ready;
  logic [6:0]   enqueue_queue = 0;
  logic [12:0]  enqueue_descriptor = 0;
  logic         enqueue_done, enqueue_accepted;
  logic [15:0]  queue_reserve = 2, queue_limit = 8;
  logic [127:0] queue_ready, queue_expedite;
  logic [127:0] queue_credit_ok = '1;
  logic [127:0] queue_clear = '1;
  logic         pick_valid = 0;
  logic [6:0]   pick_queue = 0;
  logic [11:0]  pick_sequence = 0;
  logic         pick_ready;
  logic         read_valid;
  logic         read_ready = 1;
  logic [67:0]  read_request;
  logic         read_expedite;
  logic         body_read_valid;
  logic         body_read_ready = 1;
  logic [12:0]  body_read_index;
  logic         body_read_done = 0;
  logic [13:0]  body_read_first_page = 0, body_read_last_page = 0, body_read_length = 0;
  logic [1:0]   body_read_class = 0;
  logic         link_read_valid;
  logic         link_read_ready = 1;
  logic [13:0]  link_read_page;
  logic         link_read_done = 0;
  logic [13:0]  link_read_next = 0;
  logic         link_read_error = 0;
  logic [POOL_BITS:0] pool_free;
  logic         inject_arm = 0, inject_double = 0;
  logic [5:0]   inject_bit0 = 0, inject_bit1 = 0;
  logic         inject_applied;
  logic         mirror_inject_arm = 0, mirror_inject_double = 0;
  logic [4:0]   mirror_inject_bit0 = 0, mirror_inject_bit1 = 0;
  logic         mirror_inject_applied;
  logic         flush_valid = 0;
  logic [6:0]   flush_queue = 0;
  logic         flush_busy;
  logic         release_valid;
  logic         release_ready = 1;
  logic [12:0]  release_index;
  logic [127:0] frozen_queues;
  logic [1:0]   event_ecc_corrected, event_ecc_uncorrectable;
  logic         event_queue_frozen, event_copy_dropped, event_copy_truncated, event_copy_flushed;
  logic         event_copy_unreached, event_pool_entry_lost;
  logic         enqueue_event, refuse_event, pick_event;
  logic [6:0]   enqueue_event_queue, pick_event_queue;

  queue_manager #(.POOL_BITS(POOL_BITS)) dut (
    .clock(clock), .reset(reset),
    .enqueue_valid(enqueue_valid), .enqueue_ready(enqueue_ready), .enqueue_queue(enqueue_queue),
    .enqueue_descriptor(enqueue_descriptor), .enqueue_fanout_one(1'b0),
    .enqueue_done(enqueue_done), .enqueue_accepted(enqueue_accepted),
    .queue_reserve(queue_reserve), .queue_limit(queue_limit),
    .drop_threshold({4{16'd4096}}), .threshold_drop_event(),
    .queue_ready(queue_ready), .queue_expedite(queue_expedite),
    .queue_credit_ok(queue_credit_ok), .queue_clear(queue_clear), .link_up(4'hf),
    .pick_valid(pick_valid), .pick_queue(pick_queue), .pick_sequence(pick_sequence), .pick_ready(pick_ready),
    .read_valid(read_valid), .read_ready(read_ready), .read_request(read_request), .read_expedite(read_expedite),
    .body_read_valid(body_read_valid), .body_read_ready(body_read_ready), .body_read_index(body_read_index),
    .body_read_done(body_read_done), .body_read_first_page(body_read_first_page),
    .body_read_last_page(body_read_last_page), .body_read_length(body_read_length),
    .body_read_class(body_read_class), .body_read_error(1'b0),
    .link_read_valid(link_read_valid), .link_read_ready(link_read_ready), .link_read_page(link_read_page),
    .link_read_done(link_read_done), .link_read_next(link_read_next), .link_read_error(link_read_error),
    .pool_free(pool_free),
    .inject_arm(inject_arm), .inject_double(inject_double), .inject_bit0(inject_bit0), .inject_bit1(inject_bit1),
    .inject_applied(inject_applied),
    .mirror_inject_arm(mirror_inject_arm), .mirror_inject_double(mirror_inject_double),
    .mirror_inject_bit0(mirror_inject_bit0), .mirror_inject_bit1(mirror_inject_bit1),
    .mirror_inject_applied(mirror_inject_applied),
    .flush_valid(flush_valid), .flush_queue(flush_queue), .flush_busy(flush_busy),
    .release_valid(release_valid), .release_ready(release_ready), .release_index(release_index),
    .frozen_queues(frozen_queues),
    .event_ecc_corrected(event_ecc_corrected), .event_ecc_uncorrectable(event_ecc_uncorrectable),
    .event_queue_frozen(event_queue_frozen), .event_copy_dropped(event_copy_dropped),
    .event_copy_truncated(event_copy_truncated), .event_copy_flushed(event_copy_flushed),
    .event_copy_unreached(event_copy_unreached), .event_pool_entry_lost(event_pool_entry_lost),
    .enqueue_event(enqueue_event), .refuse_event(refuse_event), .enqueue_event_queue(enqueue_event_queue),
    .pick_event(pick_event), .pick_event_queue(pick_event_queue));

  // Checks and covers

  int check_runs[string];
  int check_fails[string];
  int cover_count[string];

  string check_names[] = '{
    "read_request", "pick_of_ready_queue", "release_once", "release_expected", "pool_word_skip",
    "mirror_word_only", "both_words_freeze", "frozen_queues", "frozen_refuses", "queues_frozen_event",
    "truncated_cells", "truncated_no_last", "truncated_event", "skipped_event", "free_list_cut",
    "flush_busy", "flush_not_offered", "flush_refuses", "flush_pick_served", "flush_waits",
    "flush_releases", "flush_counts", "flush_unreached", "flush_lost_entries", "flush_frozen_clear",
    "flush_ignored_while_busy", "flush_back_in_service", "flush_after_reset", "flush_cut_once",
    "ecc_events", "inject_applied", "quiet", "pool_free", "pool_free_after_write_off",
    "admission_below_reserve"};

  string cover_names[] = '{
    "pool_single", "mirror_single", "pool_double_mirror_good", "mirror_double_pool_good", "both_double",
    "truncated_at_load", "truncated_later_page", "copy_after_cut", "flush_plain", "flush_frozen",
    "flush_unreached_skip", "flush_pick_before", "flush_pick_in_cycle", "flush_pick_after",
    "flush_enqueue_refused", "flush_enqueue_admitted_before", "flush_credit_change", "flush_hold",
    "flush_second_ignored", "flush_second_in_end_cycle", "flush_second_taken_next", "flush_reset",
    "flush_during_clear", "flush_cut_waiting", "flush_bad_link_not_reached", "flush_head_partly_sent",
    "flush_copy_completed_before", "release_held", "free_list_cut"};

  function automatic void check(input string name, input bit condition, input string message);
    check_runs[name]++;
    if (!condition) begin
      check_fails[name]++;
      if (check_fails[name] <= 5) $display("FAIL %s in cycle %0d: %s", name, cycle, message);
    end
  endfunction

  function automatic void note_cover(input string name);
    cover_count[name]++;
  endfunction

  // Packets

  int desc_length[8192];
  int desc_pages[8192][$];
  int desc_refs[8192];
  int free_descriptors[$];
  int free_pages[$];
  int link_next[16384];
  bit link_bad[16384];

  function automatic int cells_of(input int length);
    return (length + 55) / 56;
  endfunction

  function automatic int new_packet(input int length);
    int d, pages, p, previous;
    if (free_descriptors.size() == 0) return -1;
    pages = (cells_of(length) + 8) / 9;
    if (free_pages.size() < pages) return -1;
    d = free_descriptors.pop_front();
    desc_length[d] = length;
    desc_refs[d] = 0;
    desc_pages[d].delete();
    previous = -1;
    for (int i = 0; i < pages; i++) begin
      p = free_pages.pop_front();
      desc_pages[d].push_back(p);
      link_bad[p] = 0;
      if (previous >= 0) link_next[previous] = p;
      previous = p;
    end
    link_next[previous] = $urandom & 16'h3fff;
    return d;
  endfunction

  function automatic void drop_reference(input int d);
    desc_refs[d]--;
    if (desc_refs[d] == 0) begin
      foreach (desc_pages[d][i]) begin
        link_bad[desc_pages[d][i]] = 0;
        free_pages.push_back(desc_pages[d][i]);
      end
      free_descriptors.push_back(d);
    end
  endfunction

  // Cells a copy can send: up to the end of the page whose link is bad
  function automatic int sendable_cells(input int d);
    int cells;
    cells = cells_of(desc_length[d]);
    for (int i = 0; i < desc_pages[d].size() - 1; i++)
      if (link_bad[desc_pages[d][i]]) return (9 * (i + 1) < cells) ? 9 * (i + 1) : cells;
    return cells;
  endfunction

  // Copies

  int  copy_queue[MAX_COPIES];
  int  copy_desc[MAX_COPIES];
  int  copy_next_cell[MAX_COPIES];
  int  copy_state[MAX_COPIES];
  int  copy_handshake[MAX_COPIES];
  byte copy_pool_bad[MAX_COPIES];       // flips in the pool word that describes the copy
  byte copy_mirror_bad[MAX_COPIES];
  bit  copy_flushed[MAX_COPIES];
  int  next_copy = 0;

  int  queue_list[128][$];              // admitted copies still in the queue, oldest first
  bit  frozen[128];
  int  frozen_since[128];
  int  sequence_next[128];
  int  masked_until[128];
  int  inflight_until[128];
  int  hold_until[128];

  int  enqueue_items[$];                // copies waiting to be presented
  int  done_order[$];                   // copies handed over, waiting for enqueue_done

  // Pending injection, taken by the next enqueue of the test
  byte arm_pool = 0, arm_mirror = 0;

  // Expected read requests per queue
  logic [67:0] expect_read[128][$];
  int          outstanding_reads = 0;

  // Event tallies
  int seen_flushed = 0, seen_unreached = 0, seen_lost_entries = 0, seen_truncated = 0, seen_skipped = 0;
  int seen_frozen = 0, seen_ecc_corrected[2] = '{0, 0}, seen_ecc_uncorrectable[2] = '{0, 0};
  int model_truncated = 0, model_skipped = 0, model_frozen = 0;
  int min_ecc_corrected[2] = '{0, 0}, min_ecc_uncorrectable[2] = '{0, 0};
  int max_ecc_uncorrectable[2] = '{0, 0};

  function automatic int queue_enqueue(input int q, input int d);
    int id;
    id = next_copy++;
    copy_queue[id] = q;
    copy_desc[id] = d;
    copy_next_cell[id] = 0;
    copy_state[id] = WAITING;
    copy_pool_bad[id] = 0;
    copy_mirror_bad[id] = 0;
    copy_flushed[id] = 0;
    copy_handshake[id] = -1;
    desc_refs[d]++;
    enqueue_items.push_back(id);
    return id;
  endfunction

  function automatic int one_copy(input int q, input int length);
    int d;
    d = new_packet(length);
    if (d < 0) return -1;
    return queue_enqueue(q, d);
  endfunction

  function automatic logic [67:0] read_for(input int id, input int sequence_number);
    int d, c, cells, bytes, page, q;
    logic [19:0] address;
    d = copy_desc[id];
    c = copy_next_cell[id];
    cells = cells_of(desc_length[d]);
    bytes = (c == cells - 1) ? desc_length[d] - 56 * (cells - 1) : 56;
    page = desc_pages[d][c / 9];
    q = copy_queue[id];
    address = {page[13:0], 6'(7 * (c % 9))};
    return {1'b0, 2'((q >> 2) & 3), 7'(q), 12'(sequence_number), address, 3'((bytes + 7) / 8), 6'(bytes),
            c == 0, c == cells - 1, 13'(d), 2'b00};
  endfunction

  // Flush state of the model
  int  flush_q = -1;                    // queue being flushed
  int  flush_cycle = -1;                // edge at which the flush was taken
  int  flush_clear_low = -1;            // last edge at which queue_clear of the queue was low
  int  flush_first_release = -1;
  int  flush_picks_after = 0;
  bit  flush_was_frozen = 0;
  int  flush_events_before = 0;
  int  flushes_done = 0;
  int  last_flush_end = -100;
  int  unreached_in_flush = 0;

  // Copies whose release is due, by descriptor
  int  release_due[int];
  int  lost_before_flush = 0;
  int  lost_at_reset = 0;

  // Head of a queue as the queue manager must see it: copies skipped at their load leave, a copy
  // that meets both bad words freezes the queue
  function automatic void settle_head(input int q);
    while (queue_list[q].size() != 0 && !frozen[q]) begin
      int id;
      id = queue_list[q][0];
      if (copy_state[id] != QUEUED || copy_next_cell[id] != 0) return;
      if (copy_pool_bad[id] == 2 && copy_mirror_bad[id] == 2) begin
        frozen[q] = 1;
        frozen_since[q] = cycle;
        model_frozen++;
        min_ecc_uncorrectable[0]++;
        min_ecc_uncorrectable[1]++;
        max_ecc_uncorrectable[0] += 2;
        max_ecc_uncorrectable[1] += 2;
        return;
      end
      if (copy_pool_bad[id] == 2) begin
        void'(queue_list[q].pop_front());
        copy_state[id] = SKIPPED;
        model_skipped++;
        min_ecc_uncorrectable[0]++;
        max_ecc_uncorrectable[0]++;
        if (copy_mirror_bad[id] == 1) min_ecc_corrected[1]++;
        continue;
      end
      return;
    end
  endfunction

  // Enqueue port
  always @(posedge clock) begin
    if (!reset) begin
      if (enqueue_valid && enqueue_ready) begin
        automatic int id = enqueue_items.pop_front();
        automatic int q = enqueue_queue;
        copy_handshake[id] = cycle;
        if (arm_pool != 0 || arm_mirror != 0) begin
          copy_pool_bad[id] = arm_pool;
          copy_mirror_bad[id] = arm_mirror;
          arm_pool = 0;
          arm_mirror = 0;
        end
        done_order.push_back(id);
        queue_list[q].push_back(id);
        if (flush_q == q && flush_cycle >= 0 && cycle >= flush_cycle - 4) note_cover("flush_enqueue_refused");
      end
      if (!enqueue_valid || enqueue_ready) begin
        if (enqueue_items.size() != 0 && $urandom_range(3, 0) != 0) begin
          enqueue_valid <= 1;
          enqueue_queue <= 7'(copy_queue[enqueue_items[0]]);
          enqueue_descriptor <= 13'(copy_desc[enqueue_items[0]]);
        end else enqueue_valid <= 0;
      end
    end
  end

  // Admission results, in order
  always @(posedge clock) begin
    if (!reset && enqueue_done) begin
      check("quiet", done_order.size() != 0, "enqueue_done without an enqueue");
      if (done_order.size() != 0) begin
        automatic int id = done_order.pop_front();
        automatic int q = copy_queue[id];
        if (frozen[q] && frozen_since[q] < copy_handshake[id] - 8)
          check("frozen_refuses", !enqueue_accepted, $sformatf("frozen queue %0d admitted copy %0d", q, id));
        if (flush_q == q && flush_cycle >= 0 && copy_handshake[id] >= flush_cycle - 4)
          check("flush_refuses", !enqueue_accepted,
                $sformatf("queue %0d admitted copy %0d handed over %0d cycles from the flush", q, id,
                          copy_handshake[id] - flush_cycle));
        else if (flush_q == q && enqueue_accepted) note_cover("flush_enqueue_admitted_before");
        if (enqueue_accepted) begin
          copy_state[id] = QUEUED;
          if (copy_pool_bad[id] == 1) min_ecc_corrected[0]++;
          if (copy_mirror_bad[id] == 1 && copy_pool_bad[id] != 2) min_ecc_corrected[1]++;
          if (copy_mirror_bad[id] == 2 && copy_pool_bad[id] != 2) begin
            min_ecc_uncorrectable[1]++;
            max_ecc_uncorrectable[1] += 2;
          end
          settle_head(q);
        end else begin
          copy_state[id] = REFUSED;
          foreach (queue_list[q][i]) if (queue_list[q][i] == id) begin queue_list[q].delete(i); break; end
          drop_reference(copy_desc[id]);
        end
      end
    end
  end

  // Descriptor bodies, answered in order two cycles later
  int body_index_queue[$];
  int body_due[$];
  always @(posedge clock) begin
    body_read_done <= 0;
    if (!reset) begin
      if (body_read_valid && body_read_ready) begin
        body_index_queue.push_back(body_read_index);
        body_due.push_back(cycle + $urandom_range(3, 1));
      end
      if (body_index_queue.size() != 0 && body_due[0] <= cycle) begin
        automatic int d = body_index_queue.pop_front();
        void'(body_due.pop_front());
        body_read_done <= 1;
        body_read_first_page <= 14'(desc_pages[d].size() != 0 ? desc_pages[d][0] : 0);
        body_read_last_page <= 14'(desc_pages[d].size() != 0 ? desc_pages[d][desc_pages[d].size() - 1] : 0);
        body_read_length <= 14'(desc_length[d]);
        body_read_class <= 2'(0);
      end
      body_read_ready <= $urandom_range(3, 0) != 0;
    end
  end

  // Page links, answered in order
  int link_page_queue[$];
  int link_due[$];
  int bad_link_reads = 0;
  always @(posedge clock) begin
    link_read_done <= 0;
    if (!reset) begin
      if (link_read_valid && link_read_ready) begin
        link_page_queue.push_back(link_read_page);
        link_due.push_back(cycle + $urandom_range(4, 1));
      end
      if (link_page_queue.size() != 0 && link_due[0] <= cycle) begin
        automatic int p = link_page_queue.pop_front();
        void'(link_due.pop_front());
        link_read_done <= 1;
        link_read_next <= 14'(link_next[p]);
        link_read_error <= link_bad[p];
        if (link_bad[p]) bad_link_reads++;
      end
      link_read_ready <= $urandom_range(3, 0) != 0;
    end
  end

  // Scheduler: picks only of queues that were ready when chosen
  bit random_picks = 0;
  int directed_pick = -1;
  int last_pick_taken[128];
  int pick_chosen_cycle = -1;
  bit stop_picks_of_flushed = 1;
  always @(posedge clock) begin
    if (!reset) begin
      if (pick_valid && pick_ready) begin
        automatic int q = pick_queue;
        pick_valid <= 0;
        last_pick_taken[q] = cycle;
        if (flush_q == q && flush_cycle >= 0) begin
          if (cycle == flush_cycle) note_cover("flush_pick_in_cycle");
          else note_cover("flush_pick_after");
          flush_picks_after++;
          last_pick_of_flushed = cycle;
        end
        settle_head(q);
        check("pick_of_ready_queue", queue_list[q].size() != 0 && !frozen[q],
              $sformatf("pick of queue %0d with %0d copies, frozen %0d", q, queue_list[q].size(), frozen[q]));
        if (queue_list[q].size() != 0 && !frozen[q]) begin
          automatic int id = queue_list[q][0];
          automatic int d = copy_desc[id];
          automatic int cells = cells_of(desc_length[d]);
          automatic int limit = sendable_cells(d);
          expect_read[q].push_back(read_for(id, sequence_next[q]));
          outstanding_reads++;
          copy_next_cell[id]++;
          if (copy_next_cell[id] == limit) begin
            void'(queue_list[q].pop_front());
            if (limit == cells) begin
              copy_state[id] = COMPLETED;
              if (flush_q == q) note_cover("flush_copy_completed_before");
            end
            else begin
              copy_state[id] = RELEASE_DUE;
              release_due[d] = release_due.exists(d) ? release_due[d] + 1 : 1;
              model_truncated++;
              note_cover(limit == 9 ? "truncated_at_load" : "truncated_later_page");
              if (queue_list[q].size() != 0) note_cover("copy_after_cut");
            end
            settle_head(q);
          end
        end
        sequence_next[q] = (sequence_next[q] + 1) % 4096;
        masked_until[q] = cycle + MASK_CYCLES;
        inflight_until[q] = cycle + $urandom_range(60, 20);
        if (directed_pick == q) directed_pick = -1;
      end

      if (!pick_valid || pick_ready) begin
        automatic int chosen = -1;
        if (directed_pick >= 0) begin
          if (queue_ready[directed_pick] && masked_until[directed_pick] <= cycle) chosen = directed_pick;
        end else if (random_picks && $urandom_range(1, 0) == 0) begin
          automatic int start = $urandom_range(127, 0);
          for (int k = 0; k < 128 && chosen < 0; k++) begin
            automatic int q = (start + k) % 128;
            if (queue_ready[q] && masked_until[q] <= cycle) chosen = q;
          end
        end
        if (chosen >= 0) begin
          pick_valid <= 1;
          pick_queue <= 7'(chosen);
          pick_sequence <= 12'(sequence_next[chosen]);
          pick_chosen_cycle = cycle;
          masked_until[chosen] = cycle + MASK_CYCLES;
        end
      end

      for (int q = 0; q < 128; q++) begin
        automatic bit clear = inflight_until[q] <= cycle && hold_until[q] <= cycle;
        if (clear != queue_clear[q]) queue_clear[q] <= clear;
      end
      read_ready <= $urandom_range(4, 0) != 0;
      release_ready <= $urandom_range(3, 0) != 0;
    end
  end

  // Read requests against the model
  always @(posedge clock) begin
    if (!reset && read_valid && read_ready) begin
      automatic int q = read_request[64:58];
      if (expect_read[q].size() == 0)
        check("read_request", 0, $sformatf("read request for queue %0d without a pick: %h", q, read_request));
      else begin
        automatic logic [67:0] expected = expect_read[q].pop_front();
        automatic logic [67:0] mask = '1;
        mask[67] = 0;
        mask[1:0] = 0;
        check("read_request", (read_request & mask) == (expected & mask),
              $sformatf("queue %0d: got %h, expected %h", q, read_request, expected));
        outstanding_reads--;
        // the last cell of a copy is released by its own completion, and a cut copy has none
        if (read_request[15]) begin
          automatic int d = read_request[14:2];
          check("truncated_no_last", sendable_cells(d) == cells_of(desc_length[d]),
                $sformatf("queue %0d: a copy cut at a bad link sent its last cell", q));
          drop_reference(d);
        end
      end
    end
  end

  // Release port: every release belongs to a copy whose release is due, once
  int releases_seen = 0;
  always @(posedge clock) begin
    if (!reset) begin
      if (release_valid && !release_ready) note_cover("release_held");
      if (release_valid && release_ready) begin
        automatic int d = release_index;
        automatic int walked = flush_walk_next(d);
        releases_seen++;
        if (walked >= 0) begin
          // the walk of the queue being flushed releases its copies from the head
          automatic int q = copy_queue[walked];
          foreach (queue_list[q][i]) if (queue_list[q][i] == walked) begin queue_list[q].delete(i); break; end
          copy_state[walked] = RELEASED;
          copy_flushed[walked] = 1;
          flush_walk_released++;
          if (copy_handshake[walked] >= flush_cycle - 10) note_cover("flush_enqueue_admitted_before");
          if (sendable_cells(d) < cells_of(desc_length[d])) note_cover("flush_bad_link_not_reached");
          if (copy_next_cell[walked] != 0) note_cover("flush_head_partly_sent");
          drop_reference(d);
          if (flush_cycle >= 0 && cycle < flush_cycle + 8) check("flush_waits", 0, "a flush release before the 8 cycles");
          if (flush_cycle >= 0) check("flush_waits", cycle > flush_clear_low && cycle > last_pick_of_flushed,
                                      $sformatf("flush release %0d cycles after the flush, queue_clear low until %0d",
                                                cycle - flush_cycle, flush_clear_low - flush_cycle));
        end else
        check("release_once", release_due.exists(d) && release_due[d] > 0,
              $sformatf("release of descriptor %0d, which no copy owes", d));
        if (walked < 0 && release_due.exists(d) && release_due[d] > 0) begin
          release_due[d]--;
          if (release_due[d] == 0) release_due.delete(d);
          drop_reference(d);
        end
      end
    end
  end

  // The copy the walk must release next, if its descriptor is d: copies behind a pool word that is bad
  // with its mirror good are passed over, and an entry bad in both words ends the walk
  int flush_walk_released = 0;
  int last_pick_of_flushed = -1;
  function automatic int flush_walk_next(input int d);
    if (flush_q < 0 || flush_cycle < 0) return -1;
    foreach (queue_list[flush_q][i]) begin
      automatic int id = queue_list[flush_q][i];
      if (copy_state[id] != QUEUED) continue;
      if (copy_pool_bad[id] == 2 && copy_mirror_bad[id] == 2) return -1;
      if (copy_pool_bad[id] == 2) continue;
      return copy_desc[id] == d ? id : -1;
    end
    return -1;
  endfunction

  // Events
  always @(posedge clock) begin
    if (!reset) begin
      seen_flushed += event_copy_flushed;
      seen_unreached += event_copy_unreached;
      seen_lost_entries += event_pool_entry_lost;
      seen_truncated += event_copy_truncated;
      seen_skipped += event_copy_dropped;
      seen_frozen += event_queue_frozen;
      for (int k = 0; k < 2; k++) begin
        seen_ecc_corrected[k] += event_ecc_corrected[k];
        seen_ecc_uncorrectable[k] += event_ecc_uncorrectable[k];
      end
      if (event_copy_flushed && flush_q >= 0 && flush_first_release < 0) flush_first_release = cycle;
      // FROZEN_QUEUES names only queues the model froze, and every one of them once its load is done
      for (int q = 0; q < 128; q++) begin
        if (frozen_queues[q] || frozen[q])
          check("frozen_queues", !(frozen_queues[q] && !frozen[q]) &&
                !(frozen[q] && !frozen_queues[q] && cycle - frozen_since[q] > 40 && flush_q != q),
                $sformatf("queue %0d: frozen bit %0d, frozen in the model %0d since cycle %0d", q, frozen_queues[q],
                          frozen[q], frozen_since[q]));
      end
    end
  end

  // Flush: taken, busy, queue not offered, end
  int flush_busy_previous = 0;
  bit flush_valid_previous = 0;
  bit frozen_bit_before_end = 0;
  always @(posedge clock) begin
    if (!reset) begin
      if (flush_q >= 0 && flush_cycle >= 0) begin
        if (cycle > flush_cycle && flush_busy)
          check("flush_not_offered", !queue_ready[flush_q], $sformatf("queue %0d offered during its flush", flush_q));
        if (!queue_clear[flush_q]) flush_clear_low = cycle;
        if (cycle > flush_cycle && flush_busy) frozen_bit_before_end = frozen_queues[flush_q];
        if (queue_credit_ok[flush_q] != 1) note_cover("flush_credit_change");
      end
      if (flush_busy_previous && !flush_busy && flush_q >= 0) flush_end();
      if (flush_valid && !flush_busy) begin
        if (flush_q >= 0) check("flush_busy", 0, "a flush taken while the model still runs one");
        flush_q = flush_queue;
        flush_cycle = cycle;
        flush_first_release = -1;
        flush_picks_after = 0;
        flush_clear_low = -1;
        flush_was_frozen = frozen[flush_queue];
        flush_events_before = seen_flushed + seen_unreached;
        lost_before_flush = seen_lost_entries;
        frozen_bit_before_end = frozen_queues[flush_queue];
        if (cycle - last_flush_end <= 1) note_cover("flush_second_taken_next");
        if (cycle - last_pick_taken[flush_queue] <= 4) note_cover("flush_pick_before");
        flush_walk_released = 0;
        last_pick_of_flushed = -1;
      end
      if (flush_valid && flush_busy) note_cover("flush_second_ignored");
      if (flush_valid_previous && flush_busy_previous && !flush_busy) note_cover("flush_second_in_end_cycle");
      flush_valid_previous = flush_valid;
      if (flush_q >= 0 && cycle == flush_cycle + 1)
        check("flush_busy", flush_busy, $sformatf("flush_busy low after the flush of queue %0d was taken", flush_q));
      flush_busy_previous = flush_busy;
    end
  end

  // The walk has ended: every copy still in the queue is released or unreached
  int flush_expected_flushed = 0, flush_expected_unreached = 0, flush_expected_lost = 0;
  int flush_counts_due = -1;
  int flush_events_base = 0, flush_lost_base = 0;
  function automatic void flush_end();
    int q, walked;
    bit cut;
    q = flush_q;
    last_flush_end = cycle;
    flushes_done++;
    check("flush_frozen_clear", !frozen_queues[q] && (!flush_was_frozen || frozen_bit_before_end),
          $sformatf("queue %0d: frozen bit %0d at the end of its flush, %0d in the cycle before", q,
                    frozen_queues[q], frozen_bit_before_end));
    check("flush_waits", flush_first_release < 0 ||
          (flush_first_release >= flush_cycle + 8 && flush_first_release > flush_clear_low),
          $sformatf("queue %0d: first flushed copy %0d cycles after the flush, queue_clear low until %0d",
                    q, flush_first_release - flush_cycle, flush_clear_low - flush_cycle));
    if (flush_was_frozen) note_cover("flush_frozen");
    else note_cover("flush_plain");
    if (queue_list[q].size() != 0 && copy_next_cell[queue_list[q][0]] != 0) note_cover("flush_head_partly_sent");
    flush_expected_flushed = flush_walk_released;
    flush_expected_unreached = 0;
    flush_expected_lost = 0;
    cut = 0;
    foreach (queue_list[q][i]) begin
      automatic int id = queue_list[q][i];
      if (copy_state[id] == WAITING) continue;
      if (!cut && copy_pool_bad[id] == 2 && copy_mirror_bad[id] == 2) cut = 1;
      if (!cut || copy_pool_bad[id] == 2 && copy_mirror_bad[id] == 2) begin
        if (copy_pool_bad[id] == 2) max_ecc_uncorrectable[0]++;
        if (copy_mirror_bad[id] == 2) max_ecc_uncorrectable[1]++;
      end
      if (cut) begin
        copy_state[id] = UNREACHED;
        flush_expected_unreached++;
        flush_expected_lost++;
      end else if (copy_pool_bad[id] == 2) begin
        copy_state[id] = UNREACHED;
        flush_expected_unreached++;
        note_cover("flush_unreached_skip");
      end else begin
        automatic int d = copy_desc[id];
        copy_state[id] = RELEASE_DUE;
        copy_flushed[id] = 1;
        release_due[d] = release_due.exists(d) ? release_due[d] + 1 : 1;
        flush_expected_flushed++;
        if (sendable_cells(d) < cells_of(desc_length[d])) note_cover("flush_bad_link_not_reached");
      end
    end
    // copies still waiting for their admission stay: they may be admitted once the queue is back
    begin
      int waiting[$];
      foreach (queue_list[q][i]) if (copy_state[queue_list[q][i]] == WAITING) waiting.push_back(queue_list[q][i]);
      queue_list[q] = waiting;
    end
    frozen[q] = 0;
    flush_counts_due = cycle + 40;
    flush_events_base = flush_events_before;
    flush_lost_base = seen_lost_entries;
    flush_q = -1;
    flush_cycle = -1;
  endfunction

  // Events of the flush, once the release port has had time
  always @(posedge clock) begin
    if (!reset && flush_counts_due >= 0 && cycle == flush_counts_due) begin
      check("flush_counts", seen_flushed + seen_unreached - flush_events_base ==
            flush_expected_flushed + flush_expected_unreached,
            $sformatf("COPIES_FLUSHED + COPIES_UNREACHED grew by %0d, the queue held %0d",
                      seen_flushed + seen_unreached - flush_events_base,
                      flush_expected_flushed + flush_expected_unreached));
      check("flush_lost_entries", seen_lost_entries - lost_before_flush == flush_expected_lost,
            $sformatf("LOST_POOL_ENTRIES grew by %0d, expected %0d", seen_lost_entries - lost_before_flush,
                      flush_expected_lost));
      flush_counts_due = -1;
    end
  end

  // Stimulus helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clock);
  endtask

  function automatic bit busy_now();
    if (enqueue_items.size() != 0 || done_order.size() != 0 || outstanding_reads != 0 || release_due.size() != 0)
      return 1;
    if (flush_q >= 0 || flush_busy || flush_valid || pick_valid) return 1;
    for (int q = 0; q < 128; q++) if (queue_list[q].size() != 0 && !frozen[q]) return 1;
    return 0;
  endfunction

  task automatic wait_idle(input int limit, input string where);
    int waited = 0;
    while (busy_now() && waited < limit) begin
      @(posedge clock);
      waited++;
    end
    if (waited >= limit) begin
      string left = "";
      for (int q = 0; q < 128; q++)
        if (queue_list[q].size() != 0 && !frozen[q]) left = {left, $sformatf(" q%0d:%0d", q, queue_list[q].size())};
      check("quiet", 0, $sformatf("%s: not idle after %0d cycles (enqueues %0d/%0d, reads %0d, releases due %0d, flush %0d%s)",
                                  where, limit, enqueue_items.size(), done_order.size(), outstanding_reads,
                                  release_due.size(), flush_q, left));
    end
    wait_cycles(50);
  endtask

  task automatic drain_queue(input int q, input int limit);
    int waited = 0;
    while ((enqueue_items.size() != 0 || done_order.size() != 0) && waited < limit) begin
      @(posedge clock);
      waited++;
    end
    while (queue_list[q].size() != 0 && !frozen[q] && waited < limit) begin
      if (directed_pick == -1) directed_pick = q;
      @(posedge clock);
      waited++;
    end
    directed_pick = -1;
    check("quiet", waited < limit, $sformatf("queue %0d did not drain in %0d cycles", q, limit));
  endtask

  // Counts against the model when nothing moves
  task automatic check_quiet(input string where);
    int wrong_ready = 0;
    for (int q = 0; q < 128; q++)
      if (queue_ready[q] != (queue_list[q].size() != 0 && !frozen[q])) wrong_ready++;
    check("quiet", wrong_ready == 0, $sformatf("%s: queue_ready wrong on %0d queues", where, wrong_ready));
    check("truncated_event", seen_truncated == model_truncated,
          $sformatf("%s: COPIES_TRUNCATED %0d, expected %0d", where, seen_truncated, model_truncated));
    check("skipped_event", seen_skipped == model_skipped,
          $sformatf("%s: COPIES_SKIPPED %0d, expected %0d", where, seen_skipped, model_skipped));
    check("queues_frozen_event", seen_frozen == model_frozen,
          $sformatf("%s: QUEUES_FROZEN %0d, expected %0d", where, seen_frozen, model_frozen));
    // POOL_FREE is the usable pool less the copies held in all queues and the entries written off since
    // the last reset, judged apart once entries have been written off
    begin
      int held = 0;
      int written_off = seen_lost_entries - lost_at_reset;
      for (int q = 0; q < 128; q++) foreach (queue_list[q][i]) if (copy_state[queue_list[q][i]] == QUEUED) held++;
      check(written_off == 0 ? "pool_free" : "pool_free_after_write_off",
            pool_free == POOL_USABLE - held - written_off,
            $sformatf("%s: POOL_FREE %0d with %0d copies held and %0d entries written off, expected %0d", where,
                      pool_free, held, written_off, POOL_USABLE - held - written_off));
    end
    check("release_expected", release_due.size() == 0,
          $sformatf("%s: %0d descriptors still owed a release", where, release_due.size()));
    for (int k = 0; k < 2; k++)
      check("ecc_events", seen_ecc_corrected[k] >= min_ecc_corrected[k] &&
            seen_ecc_uncorrectable[k] >= min_ecc_uncorrectable[k] &&
            seen_ecc_uncorrectable[k] <= max_ecc_uncorrectable[k],
            $sformatf("%s: %s events %0d corrected, %0d uncorrectable, expected at least %0d and %0d to %0d",
                      where, k == 0 ? "pool" : "mirror", seen_ecc_corrected[k], seen_ecc_uncorrectable[k],
                      min_ecc_corrected[k], min_ecc_uncorrectable[k], max_ecc_uncorrectable[k]));
  endtask

  // A copy whose enqueue writes the pool word that describes it, with flips in the word, the mirror or both
  task automatic injected_copy(input int q, input int length, input byte pool_flips, input byte mirror_flips,
                               output int id);
    int b0, b1, waited;
    while (enqueue_items.size() != 0 || done_order.size() != 0 || outstanding_reads != 0 || pick_valid)
      @(posedge clock);
    wait_cycles(8);
    b0 = $urandom_range(MIRROR_CODE - 1, 0);
    b1 = (b0 + $urandom_range(MIRROR_CODE - 1, 1)) % MIRROR_CODE;
    @(negedge clock);
    inject_arm = pool_flips != 0;
    inject_double = pool_flips == 2;
    inject_bit0 = 6'(b0);
    inject_bit1 = 6'(b1);
    mirror_inject_arm = mirror_flips != 0;
    mirror_inject_double = mirror_flips == 2;
    mirror_inject_bit0 = 5'(b0);
    mirror_inject_bit1 = 5'(b1);
    arm_pool = pool_flips;
    arm_mirror = mirror_flips;
    id = one_copy(q, length);
    waited = 0;
    while (!((pool_flips == 0 || inject_applied) && (mirror_flips == 0 || mirror_inject_applied)) && waited < 200) begin
      @(posedge clock);
      waited++;
    end
    check("inject_applied", waited < 200, "an armed injection was not applied by the next enqueue");
    @(negedge clock);
    inject_arm = 0;
    mirror_inject_arm = 0;
    if (pool_flips == 1) note_cover("pool_single");
    if (mirror_flips == 1) note_cover("mirror_single");
    if (pool_flips == 2 && mirror_flips != 2) note_cover("pool_double_mirror_good");
    if (mirror_flips == 2 && pool_flips != 2) note_cover("mirror_double_pool_good");
    if (pool_flips == 2 && mirror_flips == 2) note_cover("both_double");
  endtask

  // Flush of one queue, presented until taken
  task automatic start_flush(input int q);
    @(negedge clock);
    flush_valid = 1;
    flush_queue = 7'(q);
    @(posedge clock);
    while (flush_busy) @(posedge clock);
    @(negedge clock);
    flush_valid = 0;
  endtask

  task automatic wait_flush_end(input int limit);
    int waited = 0;
    while ((flush_q >= 0 || flush_busy) && waited < limit) begin
      @(posedge clock);
      waited++;
    end
    check("flush_back_in_service", waited < limit, $sformatf("flush not finished after %0d cycles", limit));
    wait_cycles(45);
  endtask

  // Copies of q after a flush: admitted and sent from their first cell
  task automatic after_flush_service(input int q);
    int id;
    id = one_copy(q, 200);
    drain_queue(q, 4000);
    check("flush_back_in_service", copy_state[id] == COMPLETED,
          $sformatf("copy %0d into queue %0d after its flush ended in state %0d", id, q, copy_state[id]));
  endtask

  // Directed parts

  task automatic mirror_cases();
    int id, q, ahead, behind;
    byte pools[6];
    byte mirrors[6];
    pools = '{1, 0, 2, 0, 2, 1};
    mirrors = '{0, 1, 0, 2, 1, 2};
    foreach (pools[k]) begin
      q = 8 + k;
      // one copy ahead keeps the injected one off the head until it is loaded
      ahead = one_copy(q, 300);
      injected_copy(q, 150, pools[k], mirrors[k], id);
      behind = one_copy(q, 100);
      drain_queue(q, 6000);
      wait_idle(6000, "mirror case");
      if (pools[k] == 2)
        check("pool_word_skip", copy_state[id] == SKIPPED && copy_state[behind] == COMPLETED,
              $sformatf("pool word bad, mirror %0d: copy state %0d, the copy behind %0d", mirrors[k],
                        copy_state[id], copy_state[behind]));
      else
        check("mirror_word_only", copy_state[id] == COMPLETED && copy_state[behind] == COMPLETED,
              $sformatf("pool %0d mirror %0d: copy state %0d, the copy behind %0d", pools[k], mirrors[k],
                        copy_state[id], copy_state[behind]));
      check_quiet("mirror case");
    end
  endtask

  // Both words bad: the queue freezes at the entry, is named and refuses copies until its flush
  task automatic freeze_case(input int q, output int stuck_id);
    int ahead, behind, refused_id;
    ahead = one_copy(q, 120);
    injected_copy(q, 150, 2, 2, stuck_id);
    behind = one_copy(q, 100);
    drain_queue(q, 6000);
    wait_idle(6000, "freeze");
    check("both_words_freeze", frozen[q] && frozen_queues[q] && copy_state[ahead] == COMPLETED &&
          queue_ready[q] == 0, $sformatf("queue %0d: frozen %0d, shown %0d, ready %0d", q, frozen[q],
                                         frozen_queues[q], queue_ready[q]));
    wait_cycles(20);
    refused_id = one_copy(q, 80);
    wait_idle(2000, "refused by a frozen queue");
    check("frozen_refuses", copy_state[refused_id] == REFUSED, $sformatf("copy into frozen queue %0d in state %0d",
                                                                         q, copy_state[refused_id]));
    check_quiet("freeze");
  endtask

  // Copies cut at a bad link: at the load (first page), and at a later page
  task automatic truncation_case(input int q, input int bad_page, input int length);
    int id, behind, d, reads_before, sent;
    id = one_copy(q, length);
    d = copy_desc[id];
    link_bad[desc_pages[d][bad_page]] = 1;
    behind = one_copy(q, 130);
    reads_before = model_truncated;
    drain_queue(q, 20000);
    wait_idle(4000, "truncation");
    sent = copy_next_cell[id];
    check("truncated_cells", sent == 9 * (bad_page + 1) && copy_state[behind] == COMPLETED,
          $sformatf("copy of %0d cells with bad link on page %0d sent %0d cells, the copy behind in state %0d",
                    cells_of(length), bad_page, sent, copy_state[behind]));
    check_quiet("truncation");
  endtask

  // Flush of a queue with copies in it, partly sent. The scheduler commits a pick while the queue is
  // still offered and presents it two cycles before the flush, or 0 to 3 cycles after the commit.
  task automatic flush_with_picks(input int q, input int pick_delay);
    int ids[$];
    int id;
    // a head of three cells on every other case, so the pick around the flush is its last
    for (int k = 0; k < 4; k++) begin
      id = one_copy(q, (k == 0 && pick_delay % 2 == 0) ? 150 : $urandom_range(600, 60));
      ids.push_back(id);
    end
    while (enqueue_items.size() != 0 || done_order.size() != 0) @(posedge clock);
    while (copy_next_cell[ids[0]] < 2 && copy_state[ids[0]] == QUEUED) begin
      if (directed_pick < 0) directed_pick = q;
      @(posedge clock);
    end
    directed_pick = -1;
    while (masked_until[q] > cycle || pick_valid || !queue_ready[q]) @(posedge clock);
    if (pick_delay < 0) begin
      present_pick(q);
      repeat (-pick_delay) @(negedge clock);
      start_flush(q);
    end else begin
      fork
        start_flush(q);
        begin
          repeat (pick_delay) @(negedge clock);
          present_pick(q);
        end
      join
    end
    wait_flush_end(4000);
    check("flush_pick_served", outstanding_reads == 0 && expect_read[q].size() == 0,
          $sformatf("queue %0d: %0d reads of picks taken around the flush never came", q, expect_read[q].size()));
    wait_idle(4000, "flush with picks");
    check("flush_releases", release_due.size() == 0, "flushed copies not released");
    foreach (ids[k])
      check("flush_releases", copy_state[ids[k]] == COMPLETED || copy_flushed[ids[k]],
            $sformatf("copy %0d of queue %0d in state %0d after the flush", ids[k], q, copy_state[ids[k]]));
    after_flush_service(q);
    check_quiet("flush with picks");
  endtask

  // A pick presented by hand at a negative edge, committed while the queue was offered
  task automatic present_pick(input int q);
    @(negedge clock);
    pick_valid = 1;
    pick_queue = 7'(q);
    pick_sequence = 12'(sequence_next[q]);
    pick_chosen_cycle = cycle;
    masked_until[q] = cycle + MASK_CYCLES;
  endtask

  // Enqueues handed over at offsets from the flush cycle
  task automatic flush_with_enqueues(input int q);
    int ids[$];
    int id, start;
    for (int k = 0; k < 2; k++) void'(one_copy(q, 100));
    while (enqueue_items.size() != 0 || done_order.size() != 0) @(posedge clock);
    fork
      begin
        repeat (6) @(posedge clock);
        start_flush(q);
      end
      begin
        for (int k = 0; k < 12; k++) begin
          id = one_copy(q, 80);
          ids.push_back(id);
          @(posedge clock);
        end
      end
    join
    wait_flush_end(4000);
    wait_idle(4000, "flush with enqueues");
    after_flush_service(q);
    check_quiet("flush with enqueues");
  endtask

  // A hold drains slowly: the walk waits for queue_clear
  task automatic flush_with_hold(input int q);
    for (int k = 0; k < 3; k++) void'(one_copy(q, 100));
    while (enqueue_items.size() != 0 || done_order.size() != 0) @(posedge clock);
    hold_until[q] = cycle + 300;
    note_cover("flush_hold");
    fork
      start_flush(q);
      begin
        repeat (40) @(posedge clock);
        queue_credit_ok[q] <= 0;
        repeat (40) @(posedge clock);
        queue_credit_ok[q] <= 1;
      end
    join
    wait_flush_end(4000);
    wait_idle(4000, "flush with a hold");
    check_quiet("flush with a hold");
  endtask

  // A second flush command while one runs is ignored; one held through the end is taken next
  task automatic two_flushes(input int q1, input int q2);
    int id;
    for (int k = 0; k < 3; k++) void'(one_copy(q1, 300));
    id = one_copy(q2, 100);
    while (enqueue_items.size() != 0 || done_order.size() != 0) @(posedge clock);
    start_flush(q1);
    repeat (3) @(posedge clock);
    @(negedge clock);
    flush_valid = 1;
    flush_queue = 7'(q2);
    @(negedge clock);
    flush_valid = 0;
    wait_flush_end(4000);
    check("flush_ignored_while_busy", copy_state[id] == QUEUED && queue_ready[q2],
          $sformatf("queue %0d: copy state %0d after a flush command given while another ran", q2, copy_state[id]));
    // one held high from inside the first flush to past its end
    for (int k = 0; k < 3; k++) void'(one_copy(q1, 300));
    while (enqueue_items.size() != 0 || done_order.size() != 0) @(posedge clock);
    start_flush(q1);
    repeat (2) @(posedge clock);
    @(negedge clock);
    flush_valid = 1;
    flush_queue = 7'(q2);
    @(posedge clock);
    while (flush_busy) @(posedge clock);
    @(posedge clock);
    @(negedge clock);
    flush_valid = 0;
    wait_flush_end(4000);
    check("flush_ignored_while_busy", copy_flushed[id], $sformatf("queue %0d: a flush command held through the end of another was not taken next", q2));
    wait_idle(4000, "two flushes");
    check_quiet("two flushes");
  endtask

  // A copy with a bad link: cut before the flush, or released by the flush before reaching the page
  task automatic flush_and_cut(input int q, input bit cut_first);
    int id, d, truncated_before, flushed_before;
    id = one_copy(q, 9 * 56 * 2 + 100);
    d = copy_desc[id];
    link_bad[desc_pages[d][cut_first ? 0 : 1]] = 1;
    void'(one_copy(q, 100));
    while (enqueue_items.size() != 0 || done_order.size() != 0) @(posedge clock);
    truncated_before = model_truncated;
    // the cut copy's last cell, or the first cell only when the bad link is one page further
    while (copy_next_cell[id] < (cut_first ? 9 : 1) && copy_state[id] == QUEUED) begin
      if (directed_pick < 0) directed_pick = q;
      @(posedge clock);
    end
    directed_pick = -1;
    if (cut_first) note_cover("flush_cut_waiting");
    start_flush(q);
    wait_flush_end(4000);
    wait_idle(4000, "flush and cut");
    check("flush_cut_once", cut_first ? (copy_state[id] == RELEASE_DUE && !copy_flushed[id] ||
                                         !release_due.exists(d)) && model_truncated == truncated_before + 1
                                      : copy_flushed[id] && model_truncated == truncated_before,
          $sformatf("copy %0d: flushed %0d, truncations %0d", id, copy_flushed[id], model_truncated - truncated_before));
    check_quiet("flush and cut");
  endtask

  // A frozen queue flushed: the walk ends at the bad entry, the rest unreached and written off
  task automatic flush_frozen(input int q);
    int stuck, lost_before, unreached_before;
    freeze_case(q, stuck);
    for (int k = 0; k < 2; k++) void'(one_copy(q, 100));
    wait_idle(2000, "frozen with refusals");
    lost_before = seen_lost_entries;
    lost_before_flush = seen_lost_entries;
    unreached_before = seen_unreached;
    start_flush(q);
    wait_flush_end(4000);
    check("flush_unreached", seen_unreached - unreached_before == flush_expected_unreached &&
          flush_expected_unreached >= 2, $sformatf("COPIES_UNREACHED grew by %0d, expected %0d",
                                                  seen_unreached - unreached_before, flush_expected_unreached));
    wait_idle(4000, "flush of a frozen queue");
    after_flush_service(q);
    check_quiet("flush of a frozen queue");
  endtask

  // A pool word bad with its mirror good, behind the head of a flushed queue
  task automatic flush_skip(input int q);
    int head, id, unreached_before;
    head = one_copy(q, 300);
    injected_copy(q, 120, 2, 0, id);
    void'(one_copy(q, 100));
    while (enqueue_items.size() != 0 || done_order.size() != 0) @(posedge clock);
    unreached_before = seen_unreached;
    lost_before_flush = seen_lost_entries;
    start_flush(q);
    wait_flush_end(4000);
    check("flush_unreached", seen_unreached - unreached_before == 1 && copy_state[id] == UNREACHED,
          $sformatf("COPIES_UNREACHED grew by %0d for one pool word bad with its mirror good",
                    seen_unreached - unreached_before));
    wait_idle(4000, "flush over a skipped copy");
    after_flush_service(q);
    check_quiet("flush over a skipped copy");
  endtask

  // Both words bad in a free-list entry: the list is cut there and the rest written off. The flip is
  // armed while a full pool drains with no enqueue, so the next pool write is a free-list push. Every
  // entry is then asked for, so the cut is met, and no copy may be admitted beyond the entries left.
  task automatic free_list_cut_case();
    int waited, accepted, lost_before, b0, b1;
    int ids[$];
    int completed;
    wait_idle(20000, "before the free-list cut");
    // a reset gives back the entries earlier flushes wrote off
    reset_unit(0, 0);
    queue_reserve = 3;
    queue_limit = 3;
    for (int k = 0; k < 3 * 128; k++) ids.push_back(one_copy(k % 128, 60));
    while (enqueue_items.size() != 0 || done_order.size() != 0) @(posedge clock);
    wait_cycles(20);
    // half the pool drains first, so the bad entry lands inside the list, not at its end
    random_picks = 1;
    completed = 0;
    while (completed < 3 * 64) begin
      @(posedge clock);
      completed = 0;
      foreach (ids[k]) if (copy_state[ids[k]] == COMPLETED) completed++;
    end
    ids = {};
    b0 = $urandom_range(MIRROR_CODE - 1, 0);
    b1 = (b0 + $urandom_range(MIRROR_CODE - 1, 1)) % MIRROR_CODE;
    @(negedge clock);
    inject_arm = 1;
    inject_double = 1;
    inject_bit0 = 6'(b0);
    inject_bit1 = 6'(b1);
    mirror_inject_arm = 1;
    mirror_inject_double = 1;
    mirror_inject_bit0 = 5'(b0);
    mirror_inject_bit1 = 5'(b1);
    waited = 0;
    while (!(inject_applied && mirror_inject_applied) && waited < 40000) begin
      @(posedge clock);
      waited++;
    end
    check("inject_applied", waited < 40000, "free-list injection not applied while the pool drained");
    @(negedge clock);
    inject_arm = 0;
    mirror_inject_arm = 0;
    wait_idle(60000, "drain before the cut");
    random_picks = 0;
    lost_before = seen_lost_entries;
    for (int k = 0; k < 3 * 128; k++) ids.push_back(one_copy(k % 128, 60));
    waited = 0;
    while ((enqueue_items.size() != 0 || done_order.size() != 0) && waited < 40000) begin
      @(posedge clock);
      waited++;
    end
    wait_cycles(POOL_USABLE + 100);
    accepted = 0;
    foreach (ids[k]) if (copy_state[ids[k]] == QUEUED) accepted++;
    if (seen_lost_entries > lost_before) note_cover("free_list_cut");
    min_ecc_uncorrectable[0]++;
    min_ecc_uncorrectable[1]++;
    max_ecc_uncorrectable[0]++;
    max_ecc_uncorrectable[1]++;
    check("free_list_cut", seen_lost_entries > lost_before &&
          accepted + seen_lost_entries - lost_before >= POOL_USABLE - 1 &&
          accepted + seen_lost_entries - lost_before <= POOL_USABLE,
          $sformatf("%0d copies admitted and %0d entries written off from a pool of %0d", accepted,
                    seen_lost_entries - lost_before, POOL_USABLE));
    // every queue asked for no more than its reserve, so a copy is refused only once no entry is free
    check("admission_below_reserve", accepted == 3 * 128 ||
          accepted + seen_lost_entries - lost_before >= POOL_USABLE - 1,
          $sformatf("%0d of %0d copies admitted, each into a queue below its reserve, with %0d entries written off",
                    accepted, 3 * 128, seen_lost_entries - lost_before));
    $display("free-list cut: %0d copies admitted, %0d entries written off, pool_free %0d", accepted,
             seen_lost_entries - lost_before, pool_free);
    random_picks = 1;
    wait_idle(60000, "after the free-list cut");
    random_picks = 0;
    check_quiet("after the free-list cut");
    queue_reserve = 2;
    queue_limit = 8;
    reset_unit(0, 0);
  endtask

  // Reset in a flush, then a flush while the per-queue words are cleared
  task automatic flush_and_reset(input int q);
    for (int k = 0; k < 3; k++) void'(one_copy(q, 300));
    while (enqueue_items.size() != 0 || done_order.size() != 0) @(posedge clock);
    hold_until[q] = cycle + 400;
    start_flush(q);
    repeat (20) @(posedge clock);
    note_cover("flush_reset");
    reset_unit(1, q);
    check("flush_after_reset", flush_q < 0 && !flush_busy, "flush still busy after a reset");
  endtask

  task automatic reset_unit(input bit flush_in_clear, input int q);
    @(negedge clock);
    reset = 1;
    enqueue_valid = 0;
    pick_valid = 0;
    flush_valid = 0;
    directed_pick = -1;
    enqueue_items = {};
    done_order = {};
    body_index_queue = {};
    body_due = {};
    link_page_queue = {};
    link_due = {};
    for (int k = 0; k < 128; k++) begin
      foreach (queue_list[k][i]) drop_reference(copy_desc[queue_list[k][i]]);
      queue_list[k] = {};
      expect_read[k] = {};
      frozen[k] = 0;
      hold_until[k] = 0;
      inflight_until[k] = 0;
    end
    foreach (release_due[d]) for (int k = 0; k < release_due[d]; k++) drop_reference(d);
    release_due.delete();
    outstanding_reads = 0;
    flush_q = -1;
    flush_cycle = -1;
    flush_counts_due = -1;
    model_truncated = seen_truncated;
    model_skipped = seen_skipped;
    model_frozen = seen_frozen;
    wait_cycles(6);
    @(negedge clock);
    reset = 0;
    check("flush_after_reset", !flush_busy, "flush_busy high after a reset");
    if (flush_in_clear) begin
      // a flush taken while the queue words are cleared waits and finds its queue empty
      repeat (3) @(negedge clock);
      note_cover("flush_during_clear");
      start_flush(q);
      wait_flush_end((1 << POOL_BITS) + 4000);
      check("flush_after_reset", releases_after_reset() == 0, "a flush after the reset released copies");
    end
    begin
      int waited = 0;
      while (!(pool_free == POOL_USABLE && enqueue_ready) && waited < (1 << POOL_BITS) + 2000) begin
        @(posedge clock);
        waited++;
      end
      check("quiet", waited < (1 << POOL_BITS) + 2000, $sformatf("pool_free %0d after a reset", pool_free));
    end
    lost_at_reset = seen_lost_entries;
    min_ecc_corrected = seen_ecc_corrected;
    min_ecc_uncorrectable = seen_ecc_uncorrectable;
    max_ecc_uncorrectable = seen_ecc_uncorrectable;
  endtask

  function automatic int releases_after_reset();
    return release_due.size();
  endfunction

  // Random traffic with flushes now and then
  bit random_traffic = 0;
  int active_queues[$];
  always @(posedge clock) begin
    if (!reset && random_traffic && enqueue_items.size() < 4 && $urandom_range(7, 0) == 0) begin
      automatic int length, fanout, d;
      automatic int chosen[$];
      length = $urandom_range(3, 0) == 0 ? $urandom_range(1500, 40) : $urandom_range(170, 40);
      fanout = $urandom_range(3, 1);
      d = new_packet(length);
      if (d >= 0) begin
        if ($urandom_range(30, 0) == 0 && desc_pages[d].size() > 1)
          link_bad[desc_pages[d][$urandom_range(desc_pages[d].size() - 2, 0)]] = 1;
        for (int k = 0; k < 20 && chosen.size() < fanout; k++) begin
          automatic int candidate = active_queues[$urandom_range(active_queues.size() - 1, 0)];
          if (!(candidate inside {chosen})) chosen.push_back(candidate);
        end
        foreach (chosen[i]) void'(queue_enqueue(chosen[i], d));
        if (chosen.size() == 0) begin desc_refs[d] = 1; drop_reference(d); end
      end
    end
  end

  task automatic random_phase(input int cycles, input int flushes);
    random_traffic = 1;
    random_picks = 1;
    for (int k = 0; k < flushes; k++) begin
      repeat (cycles / flushes) @(posedge clock);
      start_flush(active_queues[$urandom_range(active_queues.size() - 1, 0)]);
      wait_flush_end(6000);
    end
    random_traffic = 0;
    wait_idle(60000, "random traffic");
    random_picks = 0;
    check_quiet("random traffic");
  endtask

  initial begin
    int seed, stuck;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (check_names[i]) begin check_runs[check_names[i]] = 0; check_fails[check_names[i]] = 0; end
    foreach (cover_names[i]) cover_count[cover_names[i]] = 0;
    for (int d = 0; d < 8192; d++) free_descriptors.push_back(d);
    for (int p = 0; p < 16384; p++) free_pages.push_back(p);
    free_pages.shuffle();
    free_descriptors.shuffle();
    for (int q = 0; q < 128; q++) begin
      masked_until[q] = 0;
      inflight_until[q] = 0;
      hold_until[q] = 0;
      sequence_next[q] = $urandom_range(4095, 0);
    end
    for (int q = 0; q < 128; q += 3) active_queues.push_back(q);
    reset_unit(0, 0);

    mirror_cases();
    truncation_case(20, 0, 9 * 56 * 3 + 10);
    truncation_case(21, 1, 9 * 56 * 3 + 10);
    truncation_case(22, 2, 9216);

    for (int delay = -2; delay <= 3; delay++) flush_with_picks(30 + delay, delay);
    flush_with_enqueues(40);
    flush_with_enqueues(41);
    flush_with_hold(42);
    two_flushes(43, 44);
    flush_and_cut(45, 1);
    flush_and_cut(46, 0);
    flush_skip(47);
    flush_frozen(48);
    free_list_cut_case();

    random_phase(40000, 8);

    flush_and_reset(50);
    after_flush_service(50);
    check_quiet("after reset");

    random_phase(20000, 4);
    finish_run();
  end

  initial begin
    #10ms;
    $display("FAIL time-out");
    finish_run();
  end

  task automatic finish_run();
    int passed, failed;
    passed = 0;
    failed = 0;
    foreach (check_names[i]) begin
      $display("check %s: %0d run, %0d failed", check_names[i], check_runs[check_names[i]],
               check_fails[check_names[i]]);
      if (check_runs[check_names[i]] == 0 || check_fails[check_names[i]] != 0) failed++; else passed++;
    end
    foreach (cover_names[i]) begin
      $display("cover %s: %0d", cover_names[i], cover_count[cover_names[i]]);
      if (cover_count[cover_names[i]] == 0) failed++; else passed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
