// Cell scheduler for the 128 queues, at most one pick per cycle. A queue is eligible when it has a
// cell and a credit in hand, is neither held for resynchronization nor masked after its last pick,
// and its link has room. Each link chooses in parallel (expedited first cells oldest first, class 0,
// weighted round robin over classes 1 to 3, round robin inside a class) and a round robin over the links takes
// one choice. Queues that may have lost cells are held, drained and resynchronized from the fabric's
// received count.
`default_nettype none

module scheduler #(
    parameter TICK_CYCLES  = 90,
    parameter STARVE_TICKS = 10,
    parameter QUIET_CYCLES = 64,
    parameter PAUSE_CYCLES = 192
) (
    input  wire         clock,
    input  wire         reset,

    input  wire [127:0] queue_ready,
    input  wire [127:0] queue_expedite,

    output wire         pick_valid,
    output wire [6:0]   pick_queue,
    output wire [11:0]  pick_sequence,
    input  wire         pick_ready,

    input  wire         credit_valid,
    input  wire [6:0]   credit_queue,
    input  wire [11:0]  credit_grant,
    input  wire [11:0]  credit_received,
    input  wire         credit_link_up,
    input  wire [3:0]   link_up,
    input  wire [31:0]  link_ordinary_started,
    input  wire [31:0]  link_expedite_started,
    input  wire [3:0]   link_fanout_one,
    input  wire [3:0]   link_fanout_one_answered,
    input  wire [3:0]   link_fanout_one_expedited,

    input  wire [3:0]   weight_class1,
    input  wire [3:0]   weight_class2,
    input  wire [3:0]   weight_class3,
    input  wire         hold_all,

    output wire [127:0] queue_credit_ok,
    output wire [127:0] queue_clear,
    output wire [191:0] link_expedite_barrier,

    output reg  [3:0]   event_pick,
    output reg          event_resync
);

    localparam ROOM          = 4;
    localparam EXPEDITE_ROOM = 3;

    localparam NORMAL = 2'd0;
    localparam DRAIN  = 2'd1;
    localparam GUARD  = 2'd2;
    localparam WAIT   = 2'd3;

    // ------------------------------------------------------------------
    // registered levels and time base
    // ------------------------------------------------------------------

    reg        credit_link_up_now, credit_link_up_before;
    reg [3:0]  link_up_now, link_up_before;
    reg        hold_all_now;
    reg [31:0] ordinary_started, expedite_started;
    reg [31:0] ordinary_started_before, expedite_started_before;

    always @(posedge clock) begin
        if (reset) begin
            credit_link_up_now    <= 1'b0;
            credit_link_up_before <= 1'b0;
            link_up_now           <= 4'd0;
            link_up_before        <= 4'd0;
            hold_all_now          <= 1'b1;
        end else begin
            credit_link_up_now    <= credit_link_up;
            credit_link_up_before <= credit_link_up_now;
            link_up_now           <= link_up;
            link_up_before        <= link_up_now;
            hold_all_now          <= hold_all;
        end
        ordinary_started        <= link_ordinary_started;
        expedite_started        <= link_expedite_started;
        ordinary_started_before <= ordinary_started;
        expedite_started_before <= expedite_started;
    end

    wire       credit_link_lost = credit_link_up_before && !credit_link_up_now;
    wire [3:0] link_lost        = link_up_before & ~link_up_now;

    reg  [7:0] fast_count;
    reg  [3:0] slow_count;
    reg        fast_tick;
    reg        slow_tick;

    always @(posedge clock) begin
        if (reset) begin
            fast_count <= 8'd0;
            slow_count <= 4'd0;
            fast_tick  <= 1'b0;
            slow_tick  <= 1'b0;
        end else begin
            fast_tick <= fast_count == TICK_CYCLES - 1;
            slow_tick <= fast_count == TICK_CYCLES - 1 && slow_count == STARVE_TICKS - 1;
            if (fast_count == TICK_CYCLES - 1) begin
                fast_count <= 8'd0;
                slow_count <= slow_count == STARVE_TICKS - 1 ? 4'd0 : slow_count + 4'd1;
            end else begin
                fast_count <= fast_count + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // expedited copies per queue
    // ------------------------------------------------------------------

    reg  [127:0] expedite_present;
    wire [127:0] expedite_arrived = queue_expedite & ~expedite_present;

    always @(posedge clock) begin
        if (reset)
            expedite_present <= 128'd0;
        else
            expedite_present <= queue_expedite;
    end

    // ------------------------------------------------------------------
    // per-queue flags
    // ------------------------------------------------------------------

    reg  [127:0] credit_ok;
    reg  [127:0] pick_mask;
    reg  [127:0] in_flight;
    wire [127:0] queue_normal;
    reg  [127:0] eligible_ordinary;
    reg  [127:0] eligible_expedite;

    assign queue_credit_ok = credit_ok & queue_normal;
    assign queue_clear     = ~in_flight;

    // per-link status seen by every queue of the link
    wire [3:0] link_settled;
    wire [3:0] link_room;
    wire [3:0] link_expedite_free;
    wire [127:0] link_expedite_queue;
    wire [127:0] link_expedite_queue_by_queue;

    genvar r;
    generate
        for (r = 0; r < 128; r = r + 1) begin : by_queue
            assign link_expedite_queue_by_queue[r] = link_expedite_queue[32*(r/4%4) + (r/16)*4 + r%4];
        end
    endgenerate

    genvar q;
    generate
        for (q = 0; q < 128; q = q + 1) begin : eligibility
            always @(posedge clock) begin
                if (reset) begin
                    eligible_ordinary[q] <= 1'b0;
                    eligible_expedite[q] <= 1'b0;
                end else begin
                    // An ordinary cell waits while its queue's expedited first cell is between pick
                    // and wire: the two reads cross in separate FIFOs and could swap.
                    eligible_ordinary[q] <= queue_ready[q] && !queue_expedite[q] && credit_ok[q] &&
                                            queue_normal[q] && !pick_mask[q] && !hold_all_now &&
                                            link_up_now[q/4%4] && link_room[q/4%4] &&
                                            !link_expedite_queue_by_queue[q];
                    // An expedited first cell does not wait for its queue's ordinary cells in flight.
                    // Its barrier makes the link send them first.
                    eligible_expedite[q] <= queue_ready[q] && queue_expedite[q] && credit_ok[q] &&
                                            queue_normal[q] && !pick_mask[q] && !hold_all_now &&
                                            link_up_now[q/4%4] && link_expedite_free[q/4%4];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // per-link choice
    // ------------------------------------------------------------------

    // A link's candidate is committed when it is chosen: the next cycle masks the queue and counts
    // the cell as in flight, and the link does not choose again for four cycles so that the
    // registered choice it reads was made from eligibility that already contains those updates.
    wire [3:0]  candidate_valid;
    wire [19:0] candidate_index;
    wire [3:0]  candidate_fresh;
    wire [3:0]  candidate_take;

    // in-flight bookkeeping per link, towards the per-queue flags
    wire [3:0]  clear_valid;
    wire [19:0] clear_index;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : link
            wire [31:0] ordinary_requests;
            wire [31:0] expedite_requests;
            wire [31:0] present;
            wire [31:0] arrived;
            genvar i;
            for (i = 0; i < 32; i = i + 1) begin : slot
                assign ordinary_requests[i] = eligible_ordinary[(i/4)*16 + l*4 + i%4];
                assign expedite_requests[i] = eligible_expedite[(i/4)*16 + l*4 + i%4];
                assign present[i]           = expedite_present[(i/4)*16 + l*4 + i%4];
                assign arrived[i]           = expedite_arrived[(i/4)*16 + l*4 + i%4];
            end

            // expedited heads in load order
            reg  [4:0] arrival_memory [0:31];
            reg  [4:0] arrival_read;
            reg  [4:0] arrival_write;
            reg  [5:0] arrival_count;
            reg  [4:0] arrival_index;
            reg  [4:0] oldest;
            reg        oldest_valid;
            integer    a, bit_number;

            // Lowest arrival through the carry chain rather than a 32-deep priority mux, which was the
            // unit's slowest path.
            wire [31:0] arrival_lowest = arrived & ~(arrived - 32'd1);

            always @(*) begin
                arrival_index = 5'd0;
                for (bit_number = 0; bit_number < 5; bit_number = bit_number + 1)
                    for (a = 0; a < 32; a = a + 1)
                        if (a[bit_number])
                            arrival_index[bit_number] = arrival_index[bit_number] | arrival_lowest[a];
            end

            // The oldest entry is held in a register, so that its checks start from a flop.
            wire arrival_push = |arrived && arrival_count != 6'd32;
            wire arrival_pop;
            wire arrival_refill = (!oldest_valid || arrival_pop) && arrival_count != 6'd0;
            wire oldest_ready   = oldest_valid && expedite_requests[oldest];

            always @(posedge clock) begin
                if (reset) begin
                    arrival_read  <= 5'd0;
                    arrival_write <= 5'd0;
                    arrival_count <= 6'd0;
                    oldest_valid  <= 1'b0;
                end else begin
                    if (arrival_push)
                        arrival_write <= arrival_write + 5'd1;
                    if (arrival_refill)
                        arrival_read <= arrival_read + 5'd1;
                    arrival_count <= arrival_count + {5'd0, arrival_push} - {5'd0, arrival_refill};
                    if (arrival_refill)
                        oldest_valid <= 1'b1;
                    else if (arrival_pop)
                        oldest_valid <= 1'b0;
                end
                if (arrival_push)
                    arrival_memory[arrival_write] <= arrival_index;
                if (arrival_refill)
                    oldest <= arrival_memory[arrival_read];
            end

            // expedited first cells
            reg  [31:0] expedite_above;
            wire        expedite_any;
            wire [4:0]  expedite_index;

            scheduler_round_robin #(.WIDTH(32), .INDEX_BITS(5)) expedite_choice (
                .request (expedite_requests),
                .above   (expedite_above),
                .any     (expedite_any),
                .index   (expedite_index)
            );

            // one round robin per class over its eight destinations
            reg  [31:0] class_above;
            wire [3:0]  class_any;
            wire [11:0] class_index;
            genvar c;
            for (c = 0; c < 4; c = c + 1) begin : class_group
                wire [7:0] requests;
                genvar d;
                for (d = 0; d < 8; d = d + 1) begin : destination
                    assign requests[d] = ordinary_requests[4*d+c];
                end
                scheduler_round_robin #(.WIDTH(8), .INDEX_BITS(3)) class_choice (
                    .request (requests),
                    .above   (class_above[8*c+7:8*c]),
                    .any     (class_any[c]),
                    .index   (class_index[3*c+2:3*c])
                );
            end

            // The round-robin choices are registered and the final choice is made a cycle later. The
            // oldest expedited head goes ahead of the round robin whenever it can be picked.
            reg        chosen_expedite_any;
            reg  [4:0] chosen_expedite_index;
            reg        chosen_oldest_ready;
            reg  [4:0] chosen_oldest;
            reg  [3:0] chosen_class_any;
            reg [11:0] chosen_class_index;

            always @(posedge clock) begin
                if (reset) begin
                    chosen_expedite_any <= 1'b0;
                    chosen_class_any    <= 4'd0;
                end else begin
                    chosen_expedite_any <= expedite_any;
                    chosen_class_any    <= class_any;
                end
                chosen_expedite_index <= expedite_index;
                chosen_oldest_ready   <= oldest_ready;
                chosen_oldest         <= oldest;
                chosen_class_index    <= class_index;
            end

            // weighted round robin over classes 1..3; a weight of 0 counts as 1
            reg  [1:0] wrr_class;
            reg  [3:0] wrr_used;
            wire [3:0] wrr_weight = wrr_class == 2'd1 ? weight_class1 :
                                    wrr_class == 2'd2 ? weight_class2 : weight_class3;
            wire       wrr_stay   = chosen_class_any[wrr_class] && wrr_used < wrr_weight;
            wire [1:0] wrr_after1 = wrr_class == 2'd3 ? 2'd1 : wrr_class + 2'd1;
            wire [1:0] wrr_after2 = wrr_after1 == 2'd3 ? 2'd1 : wrr_after1 + 2'd1;
            wire [1:0] wrr_next   = chosen_class_any[wrr_after1] ? wrr_after1 :
                                    chosen_class_any[wrr_after2] ? wrr_after2 : wrr_class;
            wire [1:0] wrr_choice = wrr_stay ? wrr_class : wrr_next;
            wire       wrr_any    = |chosen_class_any[3:1];

            // candidate
            reg        valid;
            reg  [4:0] index;
            reg        expedite;
            reg  [1:0] class_chosen;
            reg        stay;
            reg        fresh;
            reg  [1:0] cooldown;

            wire ordinary_paused;
            wire load = !valid && cooldown == 2'd0 &&
                        (chosen_expedite_any || ((chosen_class_any[0] || wrr_any) && !ordinary_paused));
            wire [1:0] load_class = chosen_expedite_any ? 2'd0 : chosen_class_any[0] ? 2'd0 : wrr_choice;
            wire [4:0] load_index = chosen_oldest_ready ? chosen_oldest :
                                    chosen_expedite_any ? chosen_expedite_index :
                                    {chosen_class_index[3*load_class +: 3], load_class};

            integer b;
            always @(posedge clock) begin
                if (reset) begin
                    valid          <= 1'b0;
                    fresh          <= 1'b0;
                    cooldown       <= 2'd0;
                    expedite_above <= 32'd0;
                    class_above    <= 32'd0;
                    wrr_class      <= 2'd1;
                    wrr_used       <= 4'd0;
                end else begin
                    fresh <= load;
                    if (load) begin
                        valid        <= 1'b1;
                        index        <= load_index;
                        expedite     <= chosen_expedite_any;
                        class_chosen <= load_class;
                        stay         <= wrr_stay;
                        cooldown     <= 2'd3;
                    end else begin
                        if (candidate_take[l])
                            valid <= 1'b0;
                        if (cooldown != 2'd0)
                            cooldown <= cooldown - 2'd1;
                    end

                    // round-robin state follows the committed candidate
                    if (fresh) begin
                        if (expedite) begin
                            for (b = 0; b < 32; b = b + 1)
                                expedite_above[b] <= b > index;
                        end else begin
                            for (b = 0; b < 32; b = b + 1)
                                if (b[4:3] == class_chosen)
                                    class_above[b] <= b[2:0] > index[4:2];
                            if (class_chosen != 2'd0) begin
                                if (stay) begin
                                    wrr_used <= wrr_used + 4'd1;
                                end else begin
                                    wrr_class <= class_chosen;
                                    wrr_used  <= 4'd1;
                                end
                            end
                        end
                    end
                end
            end

            assign candidate_valid[l]          = valid;
            assign candidate_index[5*l+4:5*l]  = index;
            assign candidate_fresh[l]          = fresh;

            // the oldest entry leaves once picked, or once its queue is no longer expedited
            assign arrival_pop = oldest_valid && (!present[oldest] || (fresh && expedite && index == oldest));

            // cells between pick and start of serialization, in pick order
            reg  [4:0] ordinary_entry [0:3];
            reg  [1:0] ordinary_read;
            reg  [1:0] ordinary_write;
            reg  [2:0] ordinary_count;
            reg  [4:0] expedite_entry [0:3];
            reg  [1:0] expedite_read;
            reg  [1:0] expedite_write;
            reg  [1:0] expedite_count;
            reg  [7:0] ordinary_popped;
            reg  [7:0] expedite_popped;
            reg  [6:0] quiet;
            reg        settled;

            wire [7:0] ordinary_seen = ordinary_started[8*l+7:8*l];
            wire [7:0] expedite_seen = expedite_started[8*l+7:8*l];
            wire       seen_changed  = ordinary_seen != ordinary_started_before[8*l+7:8*l] ||
                                       expedite_seen != expedite_started_before[8*l+7:8*l];
            // The compares are registered, so a link pops at most every other cycle and never
            // acts on a compare made before its own last pop.
            reg        ordinary_due;
            reg        expedite_due;
            reg        popped_last;

            wire       pop_expedite  = settled && !popped_last && expedite_due && expedite_count != 2'd0;
            wire       pop_ordinary  = settled && !popped_last && !expedite_due && ordinary_due &&
                                       ordinary_count != 3'd0;
            wire [4:0] ordinary_head = ordinary_entry[ordinary_read];

            // a popped queue stays in flight while another of its cells is still counted
            wire [4:0] ordinary_second = ordinary_entry[ordinary_read + 2'd1];
            wire [4:0] ordinary_third  = ordinary_entry[ordinary_read + 2'd2];
            wire [4:0] ordinary_fourth = ordinary_entry[ordinary_read + 2'd3];
            wire [4:0] expedite_head   = expedite_entry[expedite_read];
            wire [4:0] expedite_second = expedite_entry[expedite_read + 2'd1];
            wire [4:0] expedite_third  = expedite_entry[expedite_read + 2'd2];
            wire       expedite_listed_second = expedite_count > 2'd1;
            wire       expedite_listed_third  = expedite_count > 2'd2;

            wire ordinary_head_again = (ordinary_count > 3'd1 && ordinary_second == ordinary_head) ||
                                       (ordinary_count > 3'd2 && ordinary_third == ordinary_head) ||
                                       (ordinary_count > 3'd3 && ordinary_fourth == ordinary_head) ||
                                       (expedite_count != 2'd0 && expedite_head == ordinary_head) ||
                                       (expedite_listed_second && expedite_second == ordinary_head) ||
                                       (expedite_listed_third && expedite_third == ordinary_head);
            wire expedite_again = (ordinary_count > 3'd0 && ordinary_head == expedite_head) ||
                                  (ordinary_count > 3'd1 && ordinary_second == expedite_head) ||
                                  (ordinary_count > 3'd2 && ordinary_third == expedite_head) ||
                                  (ordinary_count > 3'd3 && ordinary_fourth == expedite_head) ||
                                  (expedite_listed_second && expedite_second == expedite_head) ||
                                  (expedite_listed_third && expedite_third == expedite_head);

            wire       pop_clear       = (pop_expedite && !expedite_again) || (pop_ordinary && !ordinary_head_again);
            wire [4:0] pop_clear_index = pop_expedite ? expedite_head : ordinary_head;

            // The clear reaches the per-queue flags a cycle later, so the list compares stay inside
            // the link. A candidate of the same queue committed in the pop's cycle is not in the
            // compared list yet, so it cancels the clear.
            reg        clear_late;
            reg  [4:0] clear_late_index;

            always @(posedge clock) begin
                if (reset)
                    clear_late <= 1'b0;
                else
                    clear_late <= pop_clear && !(fresh && index == pop_clear_index);
                clear_late_index <= pop_clear_index;
            end

            assign clear_valid[l]         = clear_late;
            assign clear_index[5*l+4:5*l] = clear_late_index;

            // After a core reset the core cannot tell whose cells are still in flight, so the link
            // settles once it is up and its started counts have been still for QUIET_CYCLES. A link
            // reset keeps it settled: the buffer counts every cell it flushes as started.
            wire       settle_now = !settled && link_up_now[l] && !hold_all_now && quiet == QUIET_CYCLES;

            always @(posedge clock) begin
                if (reset) begin
                    ordinary_read  <= 2'd0;
                    ordinary_write <= 2'd0;
                    ordinary_count <= 3'd0;
                    expedite_read  <= 2'd0;
                    expedite_write <= 2'd0;
                    expedite_count <= 2'd0;
                    quiet          <= 7'd0;
                    settled        <= 1'b0;
                end else begin
                    if (!link_up_now[l] || hold_all_now || seen_changed)
                        quiet <= 7'd0;
                    else if (quiet != QUIET_CYCLES)
                        quiet <= quiet + 7'd1;

                    if (settle_now)
                        settled <= 1'b1;

                    // Until the link settles nothing that was picked is trusted: the counts follow
                    // the transmitter and the lists stay empty.
                    if (!settled) begin
                        ordinary_read  <= 2'd0;
                        ordinary_write <= 2'd0;
                        ordinary_count <= 3'd0;
                        expedite_read  <= 2'd0;
                        expedite_write <= 2'd0;
                        expedite_count <= 2'd0;
                    end else begin
                        if (fresh && !expedite) begin
                            ordinary_entry[ordinary_write] <= index;
                            ordinary_write <= ordinary_write + 2'd1;
                        end
                        if (pop_ordinary)
                            ordinary_read <= ordinary_read + 2'd1;
                        ordinary_count <= ordinary_count + {2'd0, fresh && !expedite} - {2'd0, pop_ordinary};

                        if (fresh && expedite) begin
                            expedite_entry[expedite_write] <= index;
                            expedite_write <= expedite_write + 2'd1;
                        end
                        if (pop_expedite)
                            expedite_read <= expedite_read + 2'd1;
                        expedite_count <= expedite_count + {1'b0, fresh && expedite} - {1'b0, pop_expedite};
                    end
                end

                // a started count with nothing listed belongs to cells this side never picked
                if (!settled || (!popped_last && expedite_due && expedite_count == 2'd0))
                    expedite_popped <= expedite_seen;
                else if (pop_expedite)
                    expedite_popped <= expedite_popped + 8'd1;
                if (!settled || (!popped_last && !expedite_due && ordinary_due && ordinary_count == 3'd0))
                    ordinary_popped <= ordinary_seen;
                else if (pop_ordinary)
                    ordinary_popped <= ordinary_popped + 8'd1;
                popped_last  <= pop_expedite || pop_ordinary;
                ordinary_due <= ordinary_popped != ordinary_seen;
                expedite_due <= expedite_popped != expedite_seen;
            end

            assign link_settled[l]       = settled;
            // A link picks no ordinary cell from a fanout-one decision for it until the queue manager
            // answers that the copy is not expedited, or until an expedited copy has been picked and its
            // cell has started. Only the ordinary cells listed when the pause began can then go ahead of
            // the run's cells. PAUSE_CYCLES after the last decision or expedited answer the counts are
            // dropped, so a copy that never reaches its pick (a flush) cannot stop the link for good.
            reg  [7:0] pause_count;
            reg  [2:0] awaiting;
            reg  [2:0] coming;
            wire       expedite_pick = fresh && expedite;
            wire       expired       = pause_count == 8'd0;
            wire [2:0] awaiting_kept = expired ? 3'd0 : awaiting;
            wire [2:0] coming_kept   = expired ? 3'd0 : coming;
            wire       paused = expedite_count != 2'd0 || awaiting_kept != 3'd0 || coming_kept != 3'd0;

            always @(posedge clock)
                if (reset) begin
                    pause_count <= 8'd0;
                    awaiting    <= 3'd0;
                    coming      <= 3'd0;
                end else begin
                    if (link_fanout_one[l] || link_fanout_one_expedited[l])
                        pause_count <= PAUSE_CYCLES;
                    else if (!expired)
                        pause_count <= pause_count - 8'd1;

                    // counts left when the limit runs out are dropped, and a new decision starts afresh
                    awaiting <= awaiting_kept + {2'd0, link_fanout_one[l]} -
                                {2'd0, link_fanout_one_answered[l] && awaiting_kept != 3'd0};
                    coming   <= coming_kept + {2'd0, link_fanout_one_expedited[l]} -
                                {2'd0, expedite_pick && coming_kept != 3'd0};
                end

            assign ordinary_paused       = paused || link_fanout_one[l];
            assign link_room[l]          = settled && ordinary_count < ROOM && !paused;
            assign link_expedite_free[l] = settled && expedite_count < EXPEDITE_ROOM;
            assign link_expedite_queue[32*l+31:32*l] =
                (expedite_count != 2'd0 ? 32'd1 << expedite_head : 32'd0) |
                (expedite_listed_second ? 32'd1 << expedite_second : 32'd0) |
                (expedite_listed_third ? 32'd1 << expedite_third : 32'd0);

            // Barrier of each expedited pick: the started count of the oldest listed ordinary cell and
            // which listed cells belong to the pick's queue. The entries have no reset, because cells
            // committed before a core reset still leave after it.
            reg  [47:0] barrier;
            wire [1:0]  barrier_entry = expedite_popped[1:0] + expedite_count;
            wire [3:0]  barrier_mask = {ordinary_count > 3'd3 && ordinary_fourth == index,
                                        ordinary_count > 3'd2 && ordinary_third == index,
                                        ordinary_count > 3'd1 && ordinary_second == index,
                                        ordinary_count > 3'd0 && ordinary_head == index};

            initial barrier = 48'd0;

            integer e;
            always @(posedge clock)
                for (e = 0; e < 4; e = e + 1)
                    if (settled && fresh && expedite && barrier_entry == e[1:0])
                        barrier[12*e +: 12] <= {ordinary_popped, barrier_mask};

            assign link_expedite_barrier[48*l+47:48*l] = barrier;
        end
    endgenerate

    // ------------------------------------------------------------------
    // choice among links
    // ------------------------------------------------------------------

    reg         p1_valid;
    reg  [6:0]  p1_queue;
    reg  [3:0]  link_above;
    wire        link_any;
    wire [1:0]  link_index;

    reg         p2_valid;
    reg  [6:0]  p2_queue;
    reg  [11:0] p2_sequence;

    reg         message_valid;
    reg  [11:0] message_grant;
    reg  [11:0] message_received;

    wire p2_open  = !p2_valid || pick_ready;
    wire u_pick   = p1_valid && !message_valid && p2_open;
    wire p1_open  = !p1_valid || u_pick;

    scheduler_round_robin #(.WIDTH(4), .INDEX_BITS(2)) link_choice (
        .request (candidate_valid),
        .above   (link_above),
        .any     (link_any),
        .index   (link_index)
    );

    wire p1_load = p1_open && link_any;
    assign candidate_take = {4{p1_load}} & (4'd1 << link_index);

    wire [4:0] taken_index = candidate_index[5*link_index +: 5];
    wire [6:0] p1_queue_next = p1_load ? {taken_index[4:2], link_index, taken_index[1:0]} : p1_queue;

    integer link_bit;
    always @(posedge clock) begin
        if (reset) begin
            p1_valid   <= 1'b0;
            link_above <= 4'd0;
        end else if (p1_open) begin
            p1_valid <= link_any;
            if (link_any)
                for (link_bit = 0; link_bit < 4; link_bit = link_bit + 1)
                    link_above[link_bit] <= link_bit > link_index;
        end
        p1_queue <= p1_queue_next;
    end

    // ------------------------------------------------------------------
    // credit update: one pick or one credit message per cycle
    // ------------------------------------------------------------------

    (* ram_style = "distributed" *)
    reg  [11:0] grant_memory [0:127];
    (* ram_style = "distributed" *)
    reg  [11:0] sent_memory  [0:127];

    wire [255:0] queue_state;

    // The queue's resync state is looked up a cycle ahead. If it changes in between, the queue
    // has just been held again; a release is then ignored by the queue itself and the counts it
    // writes are replaced at the next resynchronization.
    reg         arriving_valid;
    reg  [6:0]  arriving_queue;
    reg  [11:0] arriving_grant;
    reg  [11:0] arriving_received;
    reg         message_wait;
    reg         message_normal;

    wire [1:0]  arriving_state = queue_state[2*arriving_queue +: 2];

    always @(posedge clock) begin
        if (reset) begin
            arriving_valid <= 1'b0;
            message_valid  <= 1'b0;
        end else begin
            arriving_valid <= credit_valid && credit_link_up_now;
            message_valid  <= arriving_valid && credit_link_up_now;
        end
        arriving_queue    <= credit_queue;
        arriving_grant    <= credit_grant;
        arriving_received <= credit_received;
        message_grant     <= arriving_grant;
        message_received  <= arriving_received;
        message_wait      <= arriving_state == WAIT;
        message_normal    <= arriving_state == NORMAL;
    end

    // the address of the next update is registered: a message arriving now, else what P1 will hold
    reg  [6:0]  update_queue;

    always @(posedge clock)
        update_queue <= arriving_valid && credit_link_up_now ? arriving_queue : p1_queue_next;

    wire [11:0] grant_now    = grant_memory[update_queue];
    wire [11:0] sent_now     = sent_memory[update_queue];
    wire [11:0] sent_next    = sent_now + 12'd1;

    wire message_resync = message_valid && message_wait;
    wire message_grant_only = message_valid && message_normal;

    always @(posedge clock) begin
        if (u_pick || message_resync)
            sent_memory[update_queue] <= u_pick ? sent_next : message_received;
        if (message_resync || message_grant_only)
            grant_memory[update_queue] <= message_grant;
    end

    // The credit flag is computed from the updated counts in the next cycle and applied in the
    // one after, off the RAM read path.
    reg         result_valid;
    reg         result_release;
    reg  [6:0]  result_queue;
    reg  [11:0] result_grant;
    reg  [11:0] result_sent;
    wire [11:0] result_window = result_grant - result_sent;

    reg         apply_valid;
    reg         apply_release;
    reg  [6:0]  apply_queue;
    reg         apply_ok;

    always @(posedge clock) begin
        if (reset) begin
            apply_valid   <= 1'b0;
            apply_release <= 1'b0;
        end else begin
            apply_valid   <= result_valid;
            apply_release <= result_valid && result_release;
        end
        apply_queue <= result_queue;
        apply_ok    <= result_window != 12'd0 && !result_window[11];
    end

    always @(posedge clock) begin
        if (reset) begin
            result_valid   <= 1'b0;
            result_release <= 1'b0;
            p2_valid       <= 1'b0;
            event_pick     <= 4'd0;
            event_resync   <= 1'b0;
        end else begin
            result_valid   <= u_pick || message_resync || message_grant_only;
            result_release <= message_resync;
            if (p2_open)
                p2_valid <= u_pick;
            event_pick   <= {4{pick_valid && pick_ready}} & (4'd1 << p2_queue[3:2]);
            event_resync <= message_resync;
        end
        result_queue <= update_queue;
        result_grant <= u_pick ? grant_now : message_grant;
        result_sent  <= u_pick ? sent_next : message_resync ? message_received : sent_now;
        if (u_pick) begin
            p2_queue    <= p1_queue;
            p2_sequence <= sent_now;
        end
    end

    assign pick_valid    = p2_valid;
    assign pick_queue    = p2_queue;
    assign pick_sequence = p2_sequence;

    // ------------------------------------------------------------------
    // per-queue mask, in-flight flag and credit flag
    // ------------------------------------------------------------------

    wire pick_accept = p2_valid && pick_ready;
    reg       accepted_late;
    reg [6:0] accepted_late_queue;

    always @(posedge clock) begin
        if (reset)
            accepted_late <= 1'b0;
        else
            accepted_late <= pick_accept;
        accepted_late_queue <= p2_queue;
    end

    integer n;
    always @(posedge clock) begin
        if (reset) begin
            credit_ok <= 128'd0;
            pick_mask <= 128'd0;
            in_flight <= 128'd0;
        end else begin
            if (apply_valid)
                credit_ok[apply_queue] <= apply_ok;

            // The mask lifts two cycles after the queue manager takes the pick, when its ready
            // flag for the queue is low and the credit flag holds the pick.
            if (accepted_late)
                pick_mask[accepted_late_queue] <= 1'b0;

            for (n = 0; n < 4; n = n + 1)
                if (clear_valid[n])
                    in_flight[{clear_index[5*n+4 -: 3], n[1:0], clear_index[5*n+1 -: 2]}] <= 1'b0;
            for (n = 0; n < 4; n = n + 1)
                if (candidate_fresh[n]) begin
                    pick_mask[{candidate_index[5*n+4 -: 3], n[1:0], candidate_index[5*n+1 -: 2]}] <= 1'b1;
                    in_flight[{candidate_index[5*n+4 -: 3], n[1:0], candidate_index[5*n+1 -: 2]}] <= 1'b1;
                end
        end
    end

    // ------------------------------------------------------------------
    // credit resynchronization per queue
    // ------------------------------------------------------------------

    // Drain needs four quiet cycles in a row because a candidate chosen just before the hold
    // marks its queue in flight up to three cycles later. The guard counts four 1 us ticks, so
    // it lasts more than 3 us: 2 us for the fabric's counting delay plus the time for the last
    // cell to leave the serializer after its start was seen.
    wire [127:0] release_select = apply_release ? (128'd1 << apply_queue) : 128'd0;

    generate
        for (q = 0; q < 128; q = q + 1) begin : resync
            reg  [1:0] state;
            reg  [2:0] timer;
            wire starving = state == NORMAL && !credit_ok[q] && !in_flight[q];
            wire trigger  = credit_link_lost || link_lost[q/4%4] ||
                            (starving && slow_tick && timer == 3'd5);

            always @(posedge clock) begin
                if (reset || trigger) begin
                    state <= DRAIN;
                    timer <= 3'd0;
                end else begin
                    case (state)
                        NORMAL:
                            if (!starving)
                                timer <= 3'd0;
                            else if (slow_tick)
                                timer <= timer + 3'd1;
                        DRAIN:
                            if (in_flight[q] || !link_settled[q/4%4] || hold_all_now) begin
                                timer <= 3'd0;
                            end else if (timer == 3'd3) begin
                                state <= GUARD;
                                timer <= 3'd0;
                            end else begin
                                timer <= timer + 3'd1;
                            end
                        GUARD:
                            if (fast_tick) begin
                                if (timer == 3'd3)
                                    state <= WAIT;
                                timer <= timer + 3'd1;
                            end
                        default:
                            if (release_select[q]) begin
                                state <= NORMAL;
                                timer <= 3'd0;
                            end
                    endcase
                end
            end

            assign queue_normal[q] = state == NORMAL;
            assign queue_state[2*q+1:2*q] = state;
        end
    endgenerate

endmodule

`default_nettype wire
