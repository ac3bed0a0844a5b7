// Queue manager for the 128 copy queues. Copies are linked lists in a shared pool, where an entry
// holds the next copy's descriptor with the pointer to the entry after it, so one write appends a copy.
// The enqueue side owns tails and enqueue counts, the dequeue side owns heads, cursors and dequeue
// counts, and it follows a pointer only when the counts show a copy there. Picks from the scheduler
// walk the head copy's cells and leave as SRAM cell read requests. A mirror RAM keeps a second copy of
// each entry's next pointer and shared tag, so one bad word costs at most the copy it describes.
`default_nettype none

module queue_manager #(
    parameter POOL_BITS = 14
) (
    input  wire               clock,
    input  wire               reset,

    input  wire               enqueue_valid,
    output reg                enqueue_ready,
    input  wire [6:0]         enqueue_queue,
    input  wire [12:0]        enqueue_descriptor,
    input  wire               enqueue_fanout_one,
    output reg                enqueue_done,
    output reg                enqueue_accepted,
    output reg  [3:0]         fanout_one_answered,
    output reg  [3:0]         fanout_one_expedited,

    input  wire [15:0]        queue_reserve,
    input  wire [15:0]        queue_limit,
    input  wire [63:0]        drop_threshold,

    output wire [127:0]       queue_ready,
    output wire [127:0]       queue_expedite,
    input  wire [127:0]       queue_credit_ok,
    input  wire [127:0]       queue_clear,
    input  wire [3:0]         link_up,

    input  wire               pick_valid,
    input  wire [6:0]         pick_queue,
    input  wire [11:0]        pick_sequence,
    output reg                pick_ready,

    output wire               read_valid,
    input  wire               read_ready,
    output wire [67:0]        read_request,
    output wire               read_expedite,

    output wire               body_read_valid,
    input  wire               body_read_ready,
    output wire [12:0]        body_read_index,
    input  wire               body_read_done,
    input  wire [13:0]        body_read_first_page,
    input  wire [13:0]        body_read_last_page,
    input  wire [13:0]        body_read_length,
    input  wire [1:0]         body_read_class,
    input  wire               body_read_error,

    output wire               link_read_valid,
    input  wire               link_read_ready,
    output wire [13:0]        link_read_page,
    input  wire               link_read_done,
    input  wire [13:0]        link_read_next,
    input  wire               link_read_error,

    output reg  [POOL_BITS:0] pool_free,

    input  wire               inject_arm,
    input  wire               inject_double,
    input  wire [5:0]         inject_bit0,
    input  wire [5:0]         inject_bit1,
    output reg                inject_applied,

    input  wire               mirror_inject_arm,
    input  wire               mirror_inject_double,
    input  wire [4:0]         mirror_inject_bit0,
    input  wire [4:0]         mirror_inject_bit1,
    output reg                mirror_inject_applied,

    input  wire               flush_valid,
    input  wire [6:0]         flush_queue,
    output reg                flush_busy,

    output wire               release_valid,
    input  wire               release_ready,
    output wire [12:0]        release_index,

    output wire [127:0]       frozen_queues,

    output reg  [1:0]         event_ecc_corrected,
    output reg  [1:0]         event_ecc_uncorrectable,
    output reg                event_queue_frozen,
    output reg                event_copy_dropped,
    output reg                event_copy_truncated,
    output reg                event_copy_flushed,
    output reg                event_copy_unreached,
    output reg                event_pool_entry_lost,
    output reg                enqueue_event,
    output reg                refuse_event,
    output reg  [3:0]         threshold_drop_event,
    output reg  [6:0]         enqueue_event_queue,
    output reg                pick_event,
    output reg  [6:0]         pick_event_queue
);

    // verilator coverage_off
    function integer secded_check_bits;
        input integer data_bits;
        integer hamming;
        begin
            hamming = 1;
            while ((1 << hamming) < data_bits + hamming + 1)
                hamming = hamming + 1;
            secded_check_bits = hamming + 1;
        end
    endfunction
    // verilator coverage_on

    localparam QUEUES      = 128;
    localparam POOL_SIZE   = 1 << POOL_BITS;
    localparam COUNT_BITS  = POOL_BITS + 1;
    localparam ENTRY_BITS  = 13 + POOL_BITS + 2;
    localparam CHECK_BITS  = secded_check_bits(ENTRY_BITS);
    localparam CODE_BITS   = ENTRY_BITS + CHECK_BITS;
    localparam MIRROR_BITS = POOL_BITS + 1;
    localparam MIRROR_CHECK_BITS = secded_check_bits(MIRROR_BITS);
    localparam MIRROR_CODE_BITS  = MIRROR_BITS + MIRROR_CHECK_BITS;
    localparam CURSOR_BITS = 48 + POOL_BITS;
    localparam RESULT_BITS = 53 + POOL_BITS;

    localparam OP_PICK  = 3'd0;
    localparam OP_LOAD  = 3'd1;
    localparam OP_EVENT = 3'd2;
    localparam OP_CUT   = 3'd3;
    localparam OP_FLUSH = 3'd4;

    // internal queue depths (log2)
    localparam OUT_DEPTH_BITS      = 4;
    localparam LOAD_DEPTH_BITS     = 4;
    localparam LINK_DEPTH_BITS     = 4;
    localparam FREE_DEPTH_BITS     = 4;
    localparam EVENT_DEPTH_BITS    = 6;
    localparam EXPEDITE_DEPTH_BITS = 4;
    localparam RELEASE_DEPTH_BITS  = 4;
    localparam ALLOC_DEPTH_BITS    = 5;
    localparam ALLOC_LOW           = 1 << (ALLOC_DEPTH_BITS - 1);

    // ------------------------------------------------------------------
    // per-queue state
    // ------------------------------------------------------------------

    reg [127:0] cursor_loaded;
    reg [127:0] pick_busy;
    reg [127:0] page_needed;
    reg [127:0] page_fetched;
    reg [127:0] page_broken;
    reg [127:0] head_expedited;
    reg [127:0] link_pending;
    reg [127:0] cut_pending;
    reg [127:0] reset_cut_pending;
    reg [127:0] frozen_flags;

    (* ram_style = "distributed" *)
    reg [POOL_BITS-1:0]   tail_memory      [0:QUEUES-1];
    (* ram_style = "distributed" *)
    reg [COUNT_BITS-1:0]  enqueue_count    [0:QUEUES-1];
    (* ram_style = "distributed" *)
    reg [POOL_BITS-1:0]   head_memory      [0:QUEUES-1];
    (* ram_style = "distributed" *)
    reg [COUNT_BITS-1:0]  dequeue_count    [0:QUEUES-1];
    (* ram_style = "distributed" *)
    reg [CURSOR_BITS-1:0] cursor_memory    [0:QUEUES-1];
    (* ram_style = "distributed" *)
    reg [13:0]            next_page_memory [0:QUEUES-1];
    // dequeue-side state bits {frozen, loading, loaded, page needed}, a copy of the flags that the
    // write stage alone changes, for reads by queue number
    (* ram_style = "distributed" *)
    reg [3:0]             state_memory     [0:QUEUES-1];

    // After reset the per-queue words are cleared in 128 cycles, with both ports held off; the
    // pool itself restarts lazily.
    reg  [7:0] clear_count;
    wire       clearing    = !clear_count[7];
    wire [6:0] clear_queue = clear_count[6:0];

    always @(posedge clock)
        if (reset)
            clear_count <= 8'd0;
        else if (clearing)
            clear_count <= clear_count + 8'd1;

    // A queue being flushed is not offered from the cycle the flush is taken.
    reg          flush_active;
    reg  [6:0]   flush_target;
    wire         flush_take = flush_valid && !flush_active;
    wire [127:0] flush_hold = ({127'd0, flush_active} << flush_target) | ({127'd0, flush_take} << flush_queue);
    wire [127:0] queue_serviceable = cursor_loaded & ~pick_busy & (~page_needed | page_fetched);

    assign queue_ready    = queue_serviceable & ~flush_hold & ~reset_cut_pending;
    assign queue_expedite = head_expedited;
    assign frozen_queues  = frozen_flags;

    function [POOL_BITS-1:0] initial_entry;
        input [6:0] queue;
        initial_entry = {{(POOL_BITS-7){1'b0}}, queue};
    endfunction

    // ------------------------------------------------------------------
    // pool memory and free entries
    // ------------------------------------------------------------------

    wire [CODE_BITS-1:0]  pool_read_data;
    reg  [CODE_BITS-1:0]  pool_read_held;
    wire                  pool_write;
    wire [POOL_BITS-1:0]  pool_write_address;
    wire [ENTRY_BITS-1:0] pool_write_entry;
    wire [CHECK_BITS-1:0] pool_write_check;
    wire [POOL_BITS-1:0]  pool_read_address;

    reg                   inject_arm_seen;
    reg                   inject_pending;
    wire [CODE_BITS-1:0]  inject_mask;

    reg  [POOL_BITS:0]    high_water;
    reg  [POOL_BITS-1:0]  list_head;
    reg  [POOL_BITS:0]    list_count;
    reg  [POOL_BITS:0]    list_lost;
    reg  [POOL_BITS:0]    lost_backlog;
    reg                   list_pop_active;
    reg  [POOL_BITS-1:0]  list_pop_entry;
    reg                   popped_valid;
    reg  [POOL_BITS-1:0]  popped_entry;
    reg  [POOL_BITS:0]    shared_used;
    reg  [POOL_BITS:0]    shared_size;

    wire [POOL_BITS-1:0]  alloc_head;
    wire                  alloc_empty;
    wire                  alloc_full;
    wire [ALLOC_DEPTH_BITS:0] alloc_count;
    reg                   alloc_push;
    reg  [POOL_BITS-1:0]  alloc_push_data;
    wire                  alloc_pop;

    wire [POOL_BITS-1:0]  free_head;
    wire                  free_empty;
    wire                  free_full;
    wire [FREE_DEPTH_BITS:0] free_count;
    wire                  free_push;
    reg                   free_pop;

    secded_encode #(.DATA_BITS(ENTRY_BITS), .CHECK_BITS(CHECK_BITS)) pool_encoder (
        .data  (pool_write_entry),
        .check (pool_write_check)
    );

    genvar code_bit;
    generate
        for (code_bit = 0; code_bit < CODE_BITS; code_bit = code_bit + 1) begin : injection
            assign inject_mask[code_bit] = inject_pending &&
                (inject_bit0 == code_bit || (inject_double && inject_bit1 == code_bit));
        end
    endgenerate

    // The pool is built from one-bit columns, one 16K x 1 block RAM each at full size, so no
    // fabric mux follows the slow block RAM output.
    wire [CODE_BITS-1:0] pool_write_code = {pool_write_check, pool_write_entry} ^ inject_mask;

    genvar column;
    generate
        for (column = 0; column < CODE_BITS; column = column + 1) begin : pool_column
            reg bits [0:POOL_SIZE-1];
            reg bit_read;

            always @(posedge clock)
                if (pool_write)
                    bits[pool_write_address] <= pool_write_code[column];

            always @(posedge clock)
                bit_read <= bits[pool_read_address];

            assign pool_read_data[column] = bit_read;
        end
    endgenerate

    always @(posedge clock)
        pool_read_held <= pool_read_data;

    // next-entry mirror
    // Every pool write sets the next field, so the mirror takes the same write and the list
    // survives one bad word in either memory.
    wire [MIRROR_BITS-1:0]       mirror_write_entry = {pool_write_entry[14+POOL_BITS], pool_write_entry[12+POOL_BITS:13]};
    wire [MIRROR_CHECK_BITS-1:0] mirror_write_check;
    wire [MIRROR_CODE_BITS-1:0]  mirror_inject_mask;
    wire [MIRROR_CODE_BITS-1:0]  mirror_read_data;
    reg  [MIRROR_CODE_BITS-1:0]  mirror_read_held;
    reg                          mirror_arm_seen;
    reg                          mirror_pending;

    secded_encode #(.DATA_BITS(MIRROR_BITS), .CHECK_BITS(MIRROR_CHECK_BITS)) mirror_encoder (
        .data  (mirror_write_entry),
        .check (mirror_write_check)
    );

    generate
        for (code_bit = 0; code_bit < MIRROR_CODE_BITS; code_bit = code_bit + 1) begin : mirror_injection
            assign mirror_inject_mask[code_bit] = mirror_pending &&
                (mirror_inject_bit0 == code_bit || (mirror_inject_double && mirror_inject_bit1 == code_bit));
        end
    endgenerate

    wire [MIRROR_CODE_BITS-1:0] mirror_write_code = {mirror_write_check, mirror_write_entry} ^ mirror_inject_mask;

    generate
        for (column = 0; column < MIRROR_CODE_BITS; column = column + 1) begin : mirror_column
            reg bits [0:POOL_SIZE-1];
            reg bit_read;

            always @(posedge clock)
                if (pool_write)
                    bits[pool_write_address] <= mirror_write_code[column];

            always @(posedge clock)
                bit_read <= bits[pool_read_address];

            assign mirror_read_data[column] = bit_read;
        end
    endgenerate

    always @(posedge clock)
        mirror_read_held <= mirror_read_data;

    always @(posedge clock) begin
        if (reset) begin
            mirror_arm_seen       <= 1'b0;
            mirror_pending        <= 1'b0;
            mirror_inject_applied <= 1'b0;
        end else begin
            mirror_arm_seen       <= mirror_inject_arm;
            mirror_inject_applied <= mirror_pending && pool_write;
            if (mirror_inject_arm && !mirror_arm_seen)
                mirror_pending <= 1'b1;
            else if (pool_write)
                mirror_pending <= 1'b0;
        end
    end

    // Injection arms on the rising edge of inject_arm, so a slow clear of the host bit
    // can never flip a second write.
    always @(posedge clock) begin
        if (reset) begin
            inject_arm_seen <= 1'b0;
            inject_pending  <= 1'b0;
            inject_applied  <= 1'b0;
        end else begin
            inject_arm_seen <= inject_arm;
            inject_applied  <= inject_pending && pool_write;
            if (inject_arm && !inject_arm_seen)
                inject_pending <= 1'b1;
            else if (pool_write)
                inject_pending <= 1'b0;
        end
    end

    queue_fifo #(.WIDTH(POOL_BITS), .DEPTH_BITS(ALLOC_DEPTH_BITS)) alloc_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (alloc_push),
        .push_data (alloc_push_data),
        .pop       (alloc_pop),
        .head      (alloc_head),
        .empty     (alloc_empty),
        .full      (alloc_full),
        .count     (alloc_count)
    );

    wire [POOL_BITS-1:0] free_push_data;

    queue_fifo #(.WIDTH(POOL_BITS), .DEPTH_BITS(FREE_DEPTH_BITS)) free_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (free_push),
        .push_data (free_push_data),
        .pop       (free_pop),
        .head      (free_head),
        .empty     (free_empty),
        .full      (free_full),
        .count     (free_count)
    );

    // ------------------------------------------------------------------
    // enqueue pipeline
    // ------------------------------------------------------------------

    // Requests wait in a short queue, and a request is held back for a cycle when the copy ahead
    // of it is for the same queue, so stage 1 only forwards registered results of later stages.
    wire [20:0] request_fifo_head;
    wire        request_fifo_empty;
    wire        request_full;
    wire [2:0]  request_count;
    wire        request_fifo_pop;
    wire        request_pop;

    // the oldest request waits in a register
    reg         request_waiting;
    reg  [20:0] request_head;
    wire        request_empty = !request_waiting;

    assign request_fifo_pop = (!request_waiting || request_pop) && !request_fifo_empty;

    always @(posedge clock) begin
        if (reset)
            request_waiting <= 1'b0;
        else if (request_fifo_pop)
            request_waiting <= 1'b1;
        else if (request_pop)
            request_waiting <= 1'b0;
        if (request_fifo_pop)
            request_head <= request_fifo_head;
    end

    queue_fifo #(.WIDTH(21), .DEPTH_BITS(2)) request_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (enqueue_valid && enqueue_ready),
        .push_data ({enqueue_fanout_one, enqueue_descriptor, enqueue_queue}),
        .pop       (request_fifo_pop),
        .head      (request_fifo_head),
        .empty     (request_fifo_empty),
        .full      (request_full),
        .count     (request_count)
    );

    reg                   e1_valid;
    reg  [6:0]            e1_queue;
    reg  [12:0]           e1_descriptor;
    reg                   e1_fanout_one;
    reg  [POOL_BITS-1:0]  e1_tail_stored;
    reg  [COUNT_BITS-1:0] e1_count_stored;
    reg  [COUNT_BITS-1:0] e1_dequeued;
    reg                   e1_from_e3;
    reg                   e1_from_e4;
    reg  [15:0]           e1_bound;
    reg  [15:0]           e1_threshold;

    reg                   e2_valid;
    reg  [6:0]            e2_queue;
    reg  [12:0]           e2_descriptor;
    reg                   e2_fanout_one;
    reg  [POOL_BITS-1:0]  e2_tail;
    reg  [COUNT_BITS-1:0] e2_count;
    reg                   e2_under_reserve;
    reg                   e2_under_bound;
    reg                   e2_under_threshold;
    reg                   e2_empty;
    reg                   e2_frozen;
    reg                   e2_credit;

    reg                   e3_valid;
    reg                   e3_accept;
    reg  [6:0]            e3_queue;
    reg  [12:0]           e3_descriptor;
    reg                   e3_expedite;
    reg                   e3_shared;
    reg  [POOL_BITS-1:0]  e3_tail;
    reg  [POOL_BITS-1:0]  e3_tail_result;
    reg  [COUNT_BITS-1:0] e3_count_result;

    reg                   e4_accept;
    reg  [6:0]            e4_queue;
    reg  [POOL_BITS-1:0]  e4_tail_result;
    reg  [COUNT_BITS-1:0] e4_count_result;
    reg                   e4_expedite;
    reg                   e5_valid;
    reg  [6:0]            e5_queue;
    reg  [COUNT_BITS-1:0] e5_count;
    reg                   e5_expedite;
    reg                   e6_valid;
    reg  [6:0]            e6_queue;
    reg  [COUNT_BITS-1:0] e6_count;
    reg                   e6_expedite;
    reg                   e7_valid;
    reg  [6:0]            e7_queue;
    reg  [COUNT_BITS-1:0] e7_count;
    reg  [COUNT_BITS-1:0] e7_dequeued;
    reg                   e7_expedite;

    wire [6:0]            event_head;
    wire                  event_empty;
    wire                  event_full;
    wire [EVENT_DEPTH_BITS:0] event_count;
    wire                  event_push;
    wire                  event_pop;

    wire [6:0]            expedite_event_head;
    wire                  expedite_event_empty;
    wire                  expedite_event_full;
    wire [EXPEDITE_DEPTH_BITS:0] expedite_event_count;
    wire                  expedite_event_push;
    wire                  expedite_event_pop;

    // A request taken in the next cycle allocates its entry three cycles after that, and up to
    // three older requests allocate first; the wake-up it may raise is pushed seven cycles later,
    // after up to eight older ones. The permission is registered, so it is judged a cycle early.
    wire refill_exhausted;
    reg  request_allowed;

    always @(posedge clock)
        if (reset)
            request_allowed <= 1'b0;
        else
            request_allowed <= (alloc_count >= 4 || refill_exhausted) &&
                               event_count <= (1 << EVENT_DEPTH_BITS) - 9 &&
                               expedite_event_count <= (1 << EXPEDITE_DEPTH_BITS) - 9;

    assign request_pop = !clearing && !request_empty && !(e1_valid && e1_queue == request_head[6:0]) &&
                         request_allowed;

    // Above its reserve a queue is held to the lower of QUEUE_LIMIT and its class's drop threshold
    // (class = queue[1:0]). The lower value is registered per class to keep the admission stage short,
    // and the threshold is registered beside it so both follow a write in the same cycle.
    reg [63:0] threshold_held;
    reg [63:0] class_bound;

    genvar queue_class;
    generate
        for (queue_class = 0; queue_class < 4; queue_class = queue_class + 1) begin : class_bounds
            always @(posedge clock) begin
                threshold_held[16*queue_class +: 16] <= drop_threshold[16*queue_class +: 16];
                class_bound[16*queue_class +: 16]    <= queue_limit < drop_threshold[16*queue_class +: 16] ?
                                                        queue_limit : drop_threshold[16*queue_class +: 16];
            end
        end
    endgenerate

    // The queue's tail, counts and flags are read at the head of the request queue. Writes that
    // land from that cycle on belong to the two requests ahead in stages 3 and 4, whose registered
    // results are forwarded in stage 1; which of them matches is found at the same time.
    wire [6:0] head_queue = request_head[6:0];

    always @(posedge clock) begin
        if (reset) begin
            e1_valid <= 1'b0;
            e2_valid <= 1'b0;
        end else begin
            e1_valid <= request_pop;
            e2_valid <= e1_valid;
        end
        if (request_pop) begin
            e1_queue        <= head_queue;
            e1_descriptor   <= request_head[19:7];
            e1_fanout_one   <= request_head[20];
            e1_tail_stored  <= tail_memory[head_queue];
            e1_count_stored <= enqueue_count[head_queue];
            e1_dequeued     <= dequeue_count[head_queue];
            e1_from_e3      <= e2_valid && e2_queue == head_queue;
            e1_from_e4      <= e3_valid && e3_queue == head_queue;
        end
        // Taken every cycle rather than at request_pop, to keep that enable's load down. Stage 1 lasts
        // one cycle, so it always sees the bound of the request that was popped.
        e1_bound     <= class_bound[16*head_queue[1:0] +: 16];
        e1_threshold <= threshold_held[16*head_queue[1:0] +: 16];
    end

    // stage 1: occupancy and the admission tests
    wire e1_held;
    wire [POOL_BITS-1:0]  e1_tail  = e1_from_e3 ? e3_tail_result : e1_from_e4 ? e4_tail_result : e1_tail_stored;
    wire [COUNT_BITS-1:0] e1_count = e1_from_e3 ? e3_count_result : e1_from_e4 ? e4_count_result : e1_count_stored;
    wire [COUNT_BITS-1:0] e1_occupancy = e1_count - e1_dequeued;

    always @(posedge clock) begin
        e2_queue           <= e1_queue;
        e2_descriptor      <= e1_descriptor;
        e2_fanout_one      <= e1_fanout_one;
        e2_tail            <= e1_tail;
        e2_count           <= e1_count;
        e2_under_reserve   <= {{(16-COUNT_BITS){1'b0}}, e1_occupancy} < queue_reserve;
        e2_under_bound     <= {{(16-COUNT_BITS){1'b0}}, e1_occupancy} < e1_bound;
        e2_under_threshold <= {{(16-COUNT_BITS){1'b0}}, e1_occupancy} < e1_threshold;
        e2_empty           <= e1_occupancy == {COUNT_BITS{1'b0}};
        e2_frozen          <= e1_held;
        e2_credit          <= queue_credit_ok[e1_queue];
    end

    // stage 2: admission and expedite mark
    reg  shared_room;
    // a frozen queue, and one being flushed from the cycle the flush is taken, refuses every copy
    wire e2_accept   = e2_valid && !e2_frozen && !(flush_take && flush_queue == e2_queue) && !alloc_empty &&
                       (e2_under_reserve || (shared_room && e2_under_bound));
    wire e2_shared   = !e2_under_reserve;
    wire e2_expedite = e2_fanout_one && e2_empty && e2_credit;

    // a refusal counted against the class threshold; the bound is never above the threshold, so such a
    // copy is always refused
    wire e2_threshold_drop = e2_valid && !e2_frozen && !(flush_take && flush_queue == e2_queue) &&
                             !e2_under_reserve && !e2_under_threshold;

    assign alloc_pop = e2_accept;

    always @(posedge clock) begin
        if (reset) begin
            e3_valid         <= 1'b0;
            e3_accept        <= 1'b0;
            enqueue_done     <= 1'b0;
            enqueue_accepted <= 1'b0;
            fanout_one_answered  <= 4'd0;
            fanout_one_expedited <= 4'd0;
            enqueue_event    <= 1'b0;
            refuse_event     <= 1'b0;
            threshold_drop_event <= 4'd0;
        end else begin
            e3_valid         <= e2_valid;
            e3_accept        <= e2_accept;
            enqueue_done     <= e2_valid;
            enqueue_accepted <= e2_accept;
            fanout_one_answered  <= e2_valid && e2_fanout_one ? 4'd1 << e2_queue[3:2] : 4'd0;
            fanout_one_expedited <= e2_accept && e2_fanout_one && e2_expedite ? 4'd1 << e2_queue[3:2] : 4'd0;
            enqueue_event    <= e2_accept;
            refuse_event     <= e2_valid && !e2_accept;
            threshold_drop_event <= {3'd0, e2_threshold_drop} << e2_queue[1:0];
        end
        enqueue_event_queue    <= e2_queue;
        e3_queue        <= e2_queue;
        e3_descriptor   <= e2_descriptor;
        e3_expedite     <= e2_expedite;
        e3_shared       <= e2_shared;
        e3_tail         <= e2_tail;
        e3_tail_result  <= e2_accept ? alloc_head : e2_tail;
        e3_count_result <= e2_count + {{(COUNT_BITS-1){1'b0}}, e2_accept};
    end

    // stage 3: the pool entry and the new count are written on the same edge, so the count never
    // shows a copy before its entry can be read
    always @(posedge clock)
        if (clearing) begin
            tail_memory[clear_queue]   <= initial_entry(clear_queue);
            enqueue_count[clear_queue] <= {COUNT_BITS{1'b0}};
        end else if (e3_accept) begin
            tail_memory[e3_queue]   <= e3_tail_result;
            enqueue_count[e3_queue] <= e3_count_result;
        end

    // Stages 6 and 7 wake the dequeue side when the queue had no copy before this one. The
    // dequeue side reads the enqueue count when it selects an operation and writes its own count
    // two cycles later, so the dequeue count is read three cycles after the enqueue count was
    // written: then either the dequeue side saw this copy or this check sees the queue empty.
    always @(posedge clock) begin
        if (reset) begin
            e4_accept <= 1'b0;
            e5_valid <= 1'b0;
            e6_valid <= 1'b0;
            e7_valid <= 1'b0;
        end else begin
            e4_accept <= e3_accept;
            e5_valid  <= e4_accept;
            e6_valid  <= e5_valid;
            e7_valid  <= e6_valid;
        end
        e4_queue        <= e3_queue;
        e4_tail_result  <= e3_tail_result;
        e4_count_result <= e3_count_result;
        e4_expedite     <= e3_expedite;
        e5_queue    <= e4_queue;
        e5_count    <= e4_count_result;
        e5_expedite <= e4_expedite;
        e6_queue    <= e5_queue;
        e6_count    <= e5_count;
        e6_expedite <= e5_expedite;
        e7_queue    <= e6_queue;
        e7_count    <= e6_count;
        e7_expedite <= e6_expedite;
        e7_dequeued <= dequeue_count[e6_queue];
    end

    wire [COUNT_BITS-1:0] e7_occupancy = e7_count - e7_dequeued;
    wire                  e7_wake      = e7_valid && e7_occupancy == {{(COUNT_BITS-1){1'b0}}, 1'b1};

    // An expedited copy's wake-up has a queue of its own and goes ahead of the others, so the
    // wake-ups of a large fanout never stand in front of it. The ordinary queue holds 64, so that
    // the wake-ups of one large fanout never hold back the enqueues behind them.
    assign event_push          = e7_wake && !e7_expedite;
    assign expedite_event_push = e7_wake && e7_expedite;

    queue_fifo #(.WIDTH(7), .DEPTH_BITS(EVENT_DEPTH_BITS)) event_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (event_push),
        .push_data (e7_queue),
        .pop       (event_pop),
        .head      (event_head),
        .empty     (event_empty),
        .full      (event_full),
        .count     (event_count)
    );

    queue_fifo #(.WIDTH(7), .DEPTH_BITS(EXPEDITE_DEPTH_BITS)) expedite_event_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (expedite_event_push),
        .push_data (e7_queue),
        .pop       (expedite_event_pop),
        .head      (expedite_event_head),
        .empty     (expedite_event_empty),
        .full      (expedite_event_full),
        .count     (expedite_event_count)
    );

    // ------------------------------------------------------------------
    // load path: pool read, descriptor body read
    // ------------------------------------------------------------------

    // requests: {flush read, queue, entry}; a flush read takes the pool word alone
    wire [7+POOL_BITS:0]  load_request_head;
    wire                  load_request_empty;
    wire                  load_request_full;
    wire [LOAD_DEPTH_BITS:0] load_request_count;
    wire                  load_request_push;
    wire [7+POOL_BITS:0]  load_request_data;

    queue_fifo #(.WIDTH(8 + POOL_BITS), .DEPTH_BITS(LOAD_DEPTH_BITS)) load_request_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (load_request_push),
        .push_data (load_request_data),
        .pop       (!load_request_empty),
        .head      (load_request_head),
        .empty     (load_request_empty),
        .full      (load_request_full),
        .count     (load_request_count)
    );

    // Port B serves loads first; a free-list pop only takes an idle cycle.
    wire list_pop_start = load_request_empty && !list_pop_active && !popped_valid && free_empty &&
                          high_water[POOL_BITS] && list_count != 0 && alloc_count < ALLOC_LOW;

    assign pool_read_address = load_request_empty ? list_head : load_request_head[POOL_BITS-1:0];

    reg        b1_valid, b1_load, b1_flush;
    reg [6:0]  b1_queue;
    reg        b2_valid, b2_load, b2_flush;
    reg [6:0]  b2_queue;

    always @(posedge clock) begin
        if (reset) begin
            b1_valid <= 1'b0;
            b2_valid <= 1'b0;
        end else begin
            b1_valid <= !load_request_empty || list_pop_start;
            b2_valid <= b1_valid;
        end
        b1_load  <= !load_request_empty;
        b1_flush <= !load_request_empty && load_request_head[7+POOL_BITS];
        b1_queue <= load_request_head[6+POOL_BITS:POOL_BITS];
        b2_load  <= b1_load;
        b2_flush <= b1_flush;
        b2_queue <= b1_queue;
    end

    wire [ENTRY_BITS-1:0] pool_corrected;
    wire                  pool_single_found;
    wire                  pool_double_found;

    secded_decode #(.DATA_BITS(ENTRY_BITS), .CHECK_BITS(CHECK_BITS)) pool_decoder (
        .data         (pool_read_held[ENTRY_BITS-1:0]),
        .check        (pool_read_held[CODE_BITS-1:ENTRY_BITS]),
        .corrected    (pool_corrected),
        .single_error (pool_single_found),
        .double_error (pool_double_found)
    );

    wire [MIRROR_BITS-1:0] mirror_corrected;
    wire                   mirror_single_found;
    wire                   mirror_double_found;

    secded_decode #(.DATA_BITS(MIRROR_BITS), .CHECK_BITS(MIRROR_CHECK_BITS)) mirror_decoder (
        .data         (mirror_read_held[MIRROR_BITS-1:0]),
        .check        (mirror_read_held[MIRROR_CODE_BITS-1:MIRROR_BITS]),
        .corrected    (mirror_corrected),
        .single_error (mirror_single_found),
        .double_error (mirror_double_found)
    );

    // decoded entry, registered
    reg                   b3_valid, b3_load, b3_flush;
    reg [6:0]             b3_queue;
    reg [ENTRY_BITS-1:0]  pool_entry;
    reg                   pool_single_error;
    reg                   pool_double_error;
    reg [MIRROR_BITS-1:0] mirror_entry;
    reg                   mirror_single_error;
    reg                   mirror_double_error;

    always @(posedge clock) begin
        if (reset)
            b3_valid <= 1'b0;
        else
            b3_valid <= b2_valid;
        b3_load             <= b2_load;
        b3_flush            <= b2_flush;
        b3_queue            <= b2_queue;
        pool_entry          <= pool_corrected;
        pool_single_error   <= pool_single_found;
        pool_double_error   <= pool_double_found;
        mirror_entry        <= mirror_corrected;
        mirror_single_error <= mirror_single_found;
        mirror_double_error <= mirror_double_found;
    end

    // the next entry and shared tag come from the pool word, else from its mirror
    wire                 entry_next_lost       = pool_double_error && mirror_double_error;
    wire [12:0]          pool_entry_descriptor = pool_entry[12:0];
    wire [POOL_BITS-1:0] pool_entry_next       = pool_double_error ? mirror_entry[POOL_BITS-1:0]
                                                                   : pool_entry[12+POOL_BITS:13];
    wire                 pool_entry_expedite   = pool_entry[13+POOL_BITS];
    wire                 pool_entry_shared     = pool_double_error ? mirror_entry[POOL_BITS]
                                                                   : pool_entry[14+POOL_BITS];

    // body reads to send and in flight: {queue, next, descriptor, expedite, shared, pool error, next lost}
    localparam PENDING_BITS = 7 + POOL_BITS + 13 + 4;

    wire                    body_send_push = b3_valid && b3_load && !b3_flush;
    wire [PENDING_BITS-1:0] body_send_data = {b3_queue, pool_entry_next, pool_entry_descriptor,
                                               pool_entry_expedite, pool_entry_shared, pool_double_error,
                                               entry_next_lost};
    wire [PENDING_BITS-1:0] body_send_head;
    wire                    body_send_empty;
    wire                    body_send_full;
    wire [LOAD_DEPTH_BITS:0] body_send_count;
    wire                    body_send_pop = body_read_valid && body_read_ready;

    queue_fifo #(.WIDTH(PENDING_BITS), .DEPTH_BITS(LOAD_DEPTH_BITS)) body_send_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (body_send_push),
        .push_data (body_send_data),
        .pop       (body_send_pop),
        .head      (body_send_head),
        .empty     (body_send_empty),
        .full      (body_send_full),
        .count     (body_send_count)
    );

    assign body_read_valid = !body_send_empty;
    assign body_read_index = body_send_head[16:4];

    wire [PENDING_BITS-1:0] body_wait_head;
    wire                    body_wait_empty;
    wire                    body_wait_full;
    wire [LOAD_DEPTH_BITS:0] body_wait_count;

    queue_fifo #(.WIDTH(PENDING_BITS), .DEPTH_BITS(LOAD_DEPTH_BITS)) body_wait_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (body_send_pop),
        .push_data (body_send_head),
        .pop       (body_read_done),
        .head      (body_wait_head),
        .empty     (body_wait_empty),
        .full      (body_wait_full),
        .count     (body_wait_count)
    );

    // load results: {pending fields, body error, first page, length}
    wire [RESULT_BITS-1:0] result_head;
    wire                   result_empty;
    wire                   result_full;
    wire [LOAD_DEPTH_BITS:0] result_count;
    wire                   result_pop;

    queue_fifo #(.WIDTH(RESULT_BITS), .DEPTH_BITS(LOAD_DEPTH_BITS)) result_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (body_read_done),
        .push_data ({body_wait_head, body_read_error, body_read_first_page, body_read_length}),
        .pop       (result_pop),
        .head      (result_head),
        .empty     (result_empty),
        .full      (result_full),
        .count     (result_count)
    );

    // ------------------------------------------------------------------
    // link reads for copies that cross a page
    // ------------------------------------------------------------------

    wire        link_request_push;
    wire [20:0] link_request_data;
    wire [20:0] link_request_head;
    wire        link_request_empty;
    wire        link_request_full;
    wire [LINK_DEPTH_BITS:0] link_request_count;
    wire        link_request_pop = link_read_valid && link_read_ready;

    queue_fifo #(.WIDTH(21), .DEPTH_BITS(LINK_DEPTH_BITS)) link_request_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (link_request_push),
        .push_data (link_request_data),
        .pop       (link_request_pop),
        .head      (link_request_head),
        .empty     (link_request_empty),
        .full      (link_request_full),
        .count     (link_request_count)
    );

    assign link_read_valid = !link_request_empty;
    assign link_read_page  = link_request_head[13:0];

    wire [6:0] link_wait_queue;
    wire       link_wait_empty;
    wire       link_wait_full;
    wire [LINK_DEPTH_BITS:0] link_wait_count;

    queue_fifo #(.WIDTH(7), .DEPTH_BITS(LINK_DEPTH_BITS)) link_wait_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (link_request_pop),
        .push_data (link_request_head[20:14]),
        .pop       (link_read_done),
        .head      (link_wait_queue),
        .empty     (link_wait_empty),
        .full      (link_wait_full),
        .count     (link_wait_count)
    );

    // A completion is applied a cycle after it arrives; it always comes at least two cycles after
    // the write stage that asked for it, so nothing else touches the queue's page flags meanwhile.
    reg        link_done_late;
    reg        link_error_late;
    reg [13:0] link_next_late;
    reg [6:0]  link_queue_late;

    always @(posedge clock) begin
        if (reset)
            link_done_late <= 1'b0;
        else
            link_done_late <= link_read_done;
        link_error_late <= link_read_error;
        link_next_late  <= link_read_next;
        link_queue_late <= link_wait_queue;
    end

    always @(posedge clock)
        if (link_done_late)
            next_page_memory[link_queue_late] <= link_next_late;

    // ------------------------------------------------------------------
    // dequeue engine: one pick, load result or wake-up per cycle
    // ------------------------------------------------------------------

    reg                    room_load;
    reg                    room_event;
    reg                    room_wake;
    reg                    event_expedite;
    reg  [LOAD_DEPTH_BITS+1:0] loads_outstanding;
    reg  [LINK_DEPTH_BITS+1:0] links_outstanding;
    wire [OUT_DEPTH_BITS:0]    out_count;

    reg                   r_valid;
    reg  [2:0]            r_op;
    reg  [6:0]            r_queue;
    reg  [11:0]           r_sequence;
    reg  [RESULT_BITS-1:0] r_result;

    // The chosen operation is registered (S), reads the queue's dequeue-side state (R), prepares
    // its tests (W registers) and writes. A side operation is never chosen for a queue held in the
    // S or R registers, whose writes its read would miss, so no forwarding is needed. Picks of one
    // queue are far enough apart because its ready flag stays low until the write is done; a
    // wake-up that meets a pick of its queue finds the cursor loaded and changes nothing.
    wire pick_accept = pick_valid && pick_ready;
    reg                    s_valid;
    reg  [2:0]             s_op;
    reg  [6:0]             s_queue;
    reg  [11:0]            s_sequence;
    reg  [RESULT_BITS-1:0] s_result;
    reg                    w_valid;
    reg  [2:0]             w_op;
    reg  [6:0]             w_queue;
    reg  [11:0]            w_sequence;
    reg  [RESULT_BITS-1:0] w_result;
    reg  [CURSOR_BITS-1:0] w_cursor;
    reg  [13:0]            w_next_page;
    reg  [POOL_BITS-1:0]   w_head;
    reg  [POOL_BITS-1:0]   w_tail;
    reg  [COUNT_BITS-1:0]  w_dequeued;
    reg  [COUNT_BITS-1:0]  w_enqueued;
    reg                    w_successor;
    reg                    w_nonempty;
    reg                    w_last;
    reg                    w_more_pages;
    reg                    w_result_long;
    reg                    w_loaded;
    reg                    w_loading;
    reg                    w_frozen;
    reg                    w_new_page;

    // load results and wake-ups wait in one register each, so the queue number that addresses
    // the reads is a register
    reg                    load_waiting;
    reg  [RESULT_BITS-1:0] load_stage;
    reg                    event_waiting;
    reg  [6:0]             event_stage;

    // copies cut at a bad page link and the flush walk
    reg        cut_waiting;
    reg  [6:0] cut_stage;
    reg        room_cut;
    reg        flush_issue;

    wire [6:0] load_queue = load_stage[RESULT_BITS-1:RESULT_BITS-7];
    wire side_load   = !pick_accept && load_waiting && room_load &&
                       !(s_valid && s_queue == load_queue) && !(r_valid && r_queue == load_queue);
    wire side_cut    = !pick_accept && !side_load && cut_waiting && room_cut &&
                       !(s_valid && s_queue == cut_stage) && !(r_valid && r_queue == cut_stage);
    wire side_event  = !pick_accept && !side_load && !side_cut && event_waiting &&
                       (event_expedite ? room_event : room_wake) &&
                       !(s_valid && s_queue == event_stage) && !(r_valid && r_queue == event_stage);
    wire side_flush  = !pick_accept && !side_load && !side_cut && !side_event && flush_issue &&
                       !(s_valid && s_queue == flush_target) && !(r_valid && r_queue == flush_target);

    wire event_take = !event_waiting || side_event;

    assign result_pop         = (!load_waiting || side_load) && !result_empty;
    assign expedite_event_pop = event_take && !expedite_event_empty;
    assign event_pop          = event_take && expedite_event_empty && !event_empty;

    always @(posedge clock) begin
        if (reset) begin
            load_waiting  <= 1'b0;
            event_waiting <= 1'b0;
        end else begin
            if (result_pop)
                load_waiting <= 1'b1;
            else if (side_load)
                load_waiting <= 1'b0;
            if (expedite_event_pop || event_pop)
                event_waiting <= 1'b1;
            else if (side_event)
                event_waiting <= 1'b0;
        end
        if (result_pop)
            load_stage <= result_head;
        if (expedite_event_pop || event_pop) begin
            event_stage    <= expedite_event_pop ? expedite_event_head : event_head;
            event_expedite <= expedite_event_pop;
        end
    end

    always @(posedge clock) begin
        if (reset)
            s_valid <= 1'b0;
        else
            s_valid <= pick_accept || side_load || side_cut || side_event || side_flush;
        s_op       <= pick_accept ? OP_PICK : side_load ? OP_LOAD : side_cut ? OP_CUT :
                      side_event ? OP_EVENT : OP_FLUSH;
        s_queue    <= pick_accept ? pick_queue : side_load ? load_queue : side_cut ? cut_stage :
                      side_event ? event_stage : flush_target;
        s_sequence <= pick_sequence;
        s_result   <= load_stage;
    end

    reg  [CURSOR_BITS-1:0] r_cursor;
    reg  [13:0]            r_next_page;
    reg  [POOL_BITS-1:0]   r_head;
    reg  [POOL_BITS-1:0]   r_tail;
    reg  [COUNT_BITS-1:0]  r_dequeued;
    reg  [COUNT_BITS-1:0]  r_enqueued;
    reg                    r_loaded;
    reg                    r_loading;
    reg                    r_frozen;
    reg                    r_new_page;

    always @(posedge clock) begin
        if (reset)
            r_valid <= 1'b0;
        else
            r_valid <= s_valid;
        r_op        <= s_op;
        r_queue     <= s_queue;
        r_sequence  <= s_sequence;
        r_result    <= s_result;
        r_cursor    <= cursor_memory[s_queue];
        r_next_page <= next_page_memory[s_queue];
        r_head      <= head_memory[s_queue];
        r_tail      <= tail_memory[s_queue];
        r_dequeued  <= dequeue_count[s_queue];
        r_enqueued  <= enqueue_count[s_queue];
        {r_frozen, r_loading, r_loaded, r_new_page} <= state_memory[s_queue];
    end


    wire                  w_finish;
    wire [POOL_BITS-1:0]  w_finish_next;
    wire [COUNT_BITS-1:0] w_dequeued_next = w_dequeued + 1'b1;

    // the write stage's operation and load outcome, decoded a stage early from the load result's
    // body error, next-lost and pool-error bits
    wire r_body_error = r_result[28];
    wire r_next_lost  = r_result[29];
    wire r_pool_error = r_result[30];
    wire r_truncate   = r_valid && r_op == OP_CUT && r_loaded && !r_cursor[45];
    reg  w_pick, w_load, w_event, w_cut, w_truncate;
    reg w_load_frozen, w_load_drop, w_load_good;

    always @(posedge clock)
        if (reset) begin
            w_pick        <= 1'b0;
            w_load        <= 1'b0;
            w_event       <= 1'b0;
            w_cut         <= 1'b0;
            w_truncate    <= 1'b0;
            w_load_frozen <= 1'b0;
            w_load_drop   <= 1'b0;
            w_load_good   <= 1'b0;
        end else begin
            w_pick        <= r_valid && r_op == OP_PICK;
            w_load        <= r_valid && r_op == OP_LOAD;
            w_event       <= r_valid && r_op == OP_EVENT;
            w_cut         <= r_valid && r_op == OP_CUT;
            w_truncate    <= r_truncate;
            w_load_frozen <= r_valid && r_op == OP_LOAD && r_next_lost;
            w_load_drop   <= r_valid && r_op == OP_LOAD && !r_next_lost && (r_pool_error || r_body_error);
            w_load_good   <= r_valid && r_op == OP_LOAD && !r_pool_error && !r_body_error;
        end


    always @(posedge clock) begin
        if (reset)
            w_valid <= 1'b0;
        else
            w_valid <= r_valid;
        w_op          <= r_op;
        w_queue       <= r_queue;
        w_sequence    <= r_sequence;
        w_result      <= r_result;
        w_cursor      <= r_cursor;
        w_next_page   <= r_next_page;
        w_head        <= r_head;
        w_tail        <= r_tail;
        w_dequeued    <= r_dequeued;
        w_enqueued    <= r_enqueued;
        w_successor   <= r_enqueued != r_dequeued + 1'b1;
        w_nonempty    <= r_enqueued != r_dequeued;
        w_last        <= r_cursor[13:0] <= 14'd56;
        w_more_pages  <= r_cursor[13:0] > 14'd504;
        w_result_long <= r_result[13:0] > 14'd504;
        w_loaded      <= r_loaded;
        w_loading     <= r_loading;
        w_frozen      <= r_frozen;
        w_new_page    <= r_new_page;
    end

    // cursor fields
    wire [13:0]          cursor_remaining  = w_cursor[13:0];
    wire [3:0]           cursor_slot       = w_cursor[17:14];
    wire [13:0]          cursor_page       = w_cursor[31:18];
    wire [12:0]          cursor_descriptor = w_cursor[44:32];
    wire                 cursor_first      = w_cursor[45];
    wire                 cursor_expedite   = w_cursor[46];
    wire [POOL_BITS-1:0] cursor_next       = w_cursor[46+POOL_BITS:47];
    wire                 cursor_shared     = w_cursor[47+POOL_BITS];

    // load result fields
    wire [13:0]          result_length     = w_result[13:0];
    wire [13:0]          result_first_page = w_result[27:14];
    wire                 result_shared     = w_result[31];
    wire                 result_expedite   = w_result[32];
    wire [12:0]          result_descriptor = w_result[45:33];
    wire [POOL_BITS-1:0] result_next       = w_result[45+POOL_BITS:46];

    // pick: the cell at the cursor becomes a read request
    wire        w_pick_live = w_pick && w_loaded;
    wire [13:0] w_cell_page = w_new_page ? w_next_page : cursor_page;
    wire [5:0]  w_bytes     = w_last ? cursor_remaining[5:0] : 6'd56;
    wire [5:0]  w_bytes_up  = cursor_remaining[5:0] + 6'd7;
    wire [2:0]  w_words     = w_last ? w_bytes_up[5:3] : 3'd7;
    wire [6:0]  w_offset_wide = {cursor_slot, 3'b000} - {3'b000, cursor_slot};
    wire [5:0]  w_offset    = w_offset_wide[5:0];
    wire        w_expedite  = cursor_expedite && cursor_first;

    wire [67:0] w_request = {w_expedite, w_queue[3:2], w_queue, w_sequence, w_cell_page, w_offset,
                             w_words, w_bytes, cursor_first, w_last, cursor_descriptor, 2'b00};

    wire [CURSOR_BITS-1:0] w_cursor_advanced = {cursor_shared, cursor_next, cursor_expedite, 1'b0,
                                                cursor_descriptor, w_cell_page,
                                                cursor_slot == 4'd8 ? 4'd0 : cursor_slot + 4'd1,
                                                cursor_remaining - 14'd56};

    // load result: a good one fills the cursor, a bad body or pool word skips the copy, and a
    // pool word lost together with its mirror freezes the queue

    wire [CURSOR_BITS-1:0] w_cursor_loaded = {result_shared, result_next, result_expedite, 1'b1,
                                              result_descriptor, result_first_page, 4'd0, result_length};

    // flush state seen by the write stage
    reg                  flush_quiet;
    reg                  flush_word_valid;
    reg  [12:0]          flush_word_descriptor;
    reg  [POOL_BITS-1:0] flush_word_next;
    reg                  flush_word_shared;
    reg                  flush_word_pool_error;
    reg                  flush_word_next_lost;
    reg  [POOL_BITS:0]   unreached_backlog;

    // No load or wake-up starts on a queue being flushed, so the walk owns its list.
    wire w_flushing = flush_active && flush_target == w_queue;

    // wake-up: an idle queue with a copy behind its head
    wire w_wake  = w_event && !w_loaded && !w_loading && !w_frozen && w_nonempty && !w_flushing;

    // cut: the head copy ends after the cells picked, because it has reached a page whose link is
    // bad or its link reset lost cells; a copy with no cell picked is left as it is

    // flush: one step per operation, once nothing of the queue is in flight. The step is chosen
    // in the read stage; nothing it depends on changes before the write, because the flush has one
    // operation in flight and its pool word arrives before that operation is chosen.
    reg  flush_backlog_empty;
    reg  w_flush_head;
    reg  w_flush_read;
    reg  w_flush_word;
    reg  w_flush_drop;
    reg  w_flush_skip;
    reg  w_flush_lost;
    reg  w_flush_end;
    reg  w_finish_early;
    wire r_flush_act  = r_valid && r_op == OP_FLUSH && flush_quiet && !r_loading;
    wire r_nonempty   = r_enqueued != r_dequeued;
    wire r_flush_word = r_flush_act && !r_loaded && r_nonempty && flush_word_valid;
    wire r_flush_drop = r_flush_word && !flush_word_pool_error;
    wire r_flush_skip = r_flush_word && flush_word_pool_error && !flush_word_next_lost;

    // every way a copy finishes, also decoded a stage early
    always @(posedge clock)
        if (reset) begin
            w_flush_head   <= 1'b0;
            w_flush_read   <= 1'b0;
            w_flush_word   <= 1'b0;
            w_flush_drop   <= 1'b0;
            w_flush_skip   <= 1'b0;
            w_flush_lost   <= 1'b0;
            w_flush_end    <= 1'b0;
            w_finish_early <= 1'b0;
        end else begin
            w_flush_head   <= r_flush_act && r_loaded;
            w_flush_read   <= r_flush_act && !r_loaded && r_nonempty && !flush_word_valid;
            w_flush_word   <= r_flush_word;
            w_flush_drop   <= r_flush_drop;
            w_flush_skip   <= r_flush_skip;
            w_flush_lost   <= r_flush_word && flush_word_next_lost;
            w_flush_end    <= r_flush_act && !r_nonempty && flush_backlog_empty;
            w_finish_early <= (r_valid && r_op == OP_PICK && r_loaded && r_cursor[13:0] <= 14'd56) ||
                              (r_valid && r_op == OP_LOAD && !r_next_lost && (r_pool_error || r_body_error)) ||
                              r_truncate || (r_flush_act && r_loaded) || r_flush_drop ||
                              r_flush_skip;
        end

    wire w_flush        = w_valid && w_op == OP_FLUSH;
    wire [COUNT_BITS-1:0] w_remaining = w_enqueued - w_dequeued;

    // finishing a copy frees its entry and moves the head on; the next copy is loaded only
    // when the enqueue count shows one
    wire w_release = w_truncate || w_flush_head || w_flush_drop;

    assign                w_finish          = w_finish_early;
    assign                w_finish_next     = w_load ? result_next : w_flush_word ? flush_word_next : cursor_next;
    wire                  w_finish_shared   = w_load ? result_shared : w_flush_word ? flush_word_shared : cursor_shared;

    wire w_cursor_write = (w_pick_live && !w_last) || w_load_good;

    assign load_request_push = (w_finish && w_successor && !w_flushing) || w_wake || w_flush_read;
    assign load_request_data = {w_flush_read, w_queue, w_wake || w_flush_read ? w_head : w_finish_next};

    assign link_request_push = (w_pick_live && !w_last && w_new_page && w_more_pages) ||
                               (w_load_good && w_result_long);
    assign link_request_data = {w_queue, w_load ? result_first_page : w_cell_page};

    assign free_push      = w_finish;
    assign free_push_data = w_head;

    always @(posedge clock)
        if (w_cursor_write)
            cursor_memory[w_queue] <= w_load ? w_cursor_loaded : w_cursor_advanced;

    // A pool word lost with its mirror ends the walk: the head jumps to the tail entry and the
    // copies left are written off with their entries.
    always @(posedge clock)
        if (clearing) begin
            head_memory[clear_queue]   <= initial_entry(clear_queue);
            dequeue_count[clear_queue] <= {COUNT_BITS{1'b0}};
        end else if (w_finish || w_flush_lost) begin
            head_memory[w_queue]   <= w_flush_lost ? w_tail : w_finish_next;
            dequeue_count[w_queue] <= w_flush_lost ? w_enqueued : w_dequeued_next;
        end

    // admission sees a freeze or a flush from the cycle it is written
    assign e1_held = (frozen_flags[e1_queue] && !(w_flush_end && w_queue == e1_queue)) ||
                     (w_load_frozen && w_queue == e1_queue) ||
                     (flush_active && !w_flush_end && flush_target == e1_queue) ||
                     (flush_take && flush_queue == e1_queue);

    // new state bits of the queue in the write stage
    wire w_page_end     = w_pick_live && !w_last && cursor_slot == 4'd8;
    wire w_loaded_next  = w_load_good || (w_loaded && !w_finish);
    wire w_loading_next = w_finish ? w_successor && !w_flushing : w_wake || (w_loading && !w_load);
    wire w_frozen_next  = (w_frozen || w_load_frozen) && !w_flush_end;
    wire w_needed_next  = (w_load_good || w_finish || w_flush_end) ? 1'b0 :
                          (w_pick_live && !w_last) ? cursor_slot == 4'd8 : w_new_page;

    always @(posedge clock)
        if (clearing)
            state_memory[clear_queue] <= 4'd0;
        else if (w_valid)
            state_memory[w_queue] <= {w_frozen_next, w_loading_next, w_loaded_next, w_needed_next};

    // read requests out
    wire [OUT_DEPTH_BITS:0] out_unused_count;
    wire out_empty;
    wire out_full;

    queue_fifo #(.WIDTH(68), .DEPTH_BITS(OUT_DEPTH_BITS)) out_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (w_pick_live),
        .push_data (w_request),
        .pop       (read_valid && read_ready),
        .head      (read_request),
        .empty     (out_empty),
        .full      (out_full),
        .count     (out_unused_count)
    );

    assign out_count     = out_unused_count;
    assign read_valid    = !out_empty;
    assign read_expedite = read_request[67];

    // ------------------------------------------------------------------
    // per-queue flags
    // ------------------------------------------------------------------

    always @(posedge clock) begin
        if (reset) begin
            cursor_loaded   <= 128'd0;
            pick_busy       <= 128'd0;
            page_needed     <= 128'd0;
            page_fetched    <= 128'd0;
            page_broken     <= 128'd0;
            head_expedited  <= 128'd0;
        end else begin
            if (w_pick)
                pick_busy[w_queue] <= 1'b0;
            if (w_valid) begin
                cursor_loaded[w_queue] <= w_loaded_next;
                page_needed[w_queue]   <= w_needed_next;
            end
            if (w_pick_live) begin
                head_expedited[w_queue] <= 1'b0;
                if (!w_last && w_new_page)
                    page_fetched[w_queue] <= 1'b0;
            end
            if (w_load_good) begin
                page_fetched[w_queue]   <= 1'b0;
                head_expedited[w_queue] <= result_expedite;
            end

            if (w_truncate || w_flush_head || w_flush_end) begin
                page_fetched[w_queue]   <= 1'b0;
                page_broken[w_queue]    <= 1'b0;
                head_expedited[w_queue] <= 1'b0;
            end

            if (link_done_late) begin
                if (link_error_late)
                    page_broken[link_queue_late] <= 1'b1;
                else
                    page_fetched[link_queue_late] <= 1'b1;
            end

            if (pick_accept)
                pick_busy[pick_queue] <= 1'b1;
        end
    end

    // A copy is cut when it needs the page behind a bad link: at the pick that finishes the page
    // before it, or at the link's completion when that comes later. A completion in the same cycle
    // as that pick sees the pick's new flag. Both requests are registered before they set the
    // queue's flag, which stays set until the cut is written.
    wire link_queue_written = w_valid && w_queue == link_queue_late;
    wire link_queue_needed  = link_queue_written ? w_needed_next : page_needed[link_queue_late];
    wire cut_by_link        = link_done_late && link_error_late && link_queue_needed;
    wire cut_by_pick        = w_page_end && page_broken[w_queue];

    reg       cut_link_late;
    reg [6:0] cut_link_queue;
    reg       cut_pick_late;
    reg [6:0] cut_pick_queue;
    reg       cut_busy;
    reg       cut_written_late;

    // The queue to cut is chosen in two registered steps, sixteen queues to a group. A claim
    // waits until the last one has gone to the write pipeline, by which time the groups show
    // its flag cleared.
    // the lowest of four flags, given the lower three: 3 when none of them is set
    function [1:0] lowest_of_four;
        input [2:0] bits;
        lowest_of_four = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
    endfunction

    // A fabric link reset loses the cells in its link's buffer, so every queue of the link is cut
    // too, which changes nothing for a head copy with no cell picked. The queue is not offered from
    // the loss on. Its cut waits eight cycles, for the scheduler to commit the picks it chose before
    // the loss, and then until none of its picks or page-link reads is in flight, so that no cell of
    // the cut copy starts after the cut and no link read lands on the next copy.
    reg  [3:0] link_up_now;
    reg  [3:0] link_up_before;
    reg  [3:0] reset_cut_wait;
    wire [3:0] link_lost = link_up_before & ~link_up_now;

    wire [127:0] pick_presented  = {127'd0, pick_valid} << pick_queue;
    wire [127:0] reset_cut_ready = queue_clear & ~pick_presented & ~pick_busy & ~link_pending &
                                   {128{reset_cut_wait[3]}};
    wire [127:0] cut_claimable   = cut_pending | (reset_cut_pending & reset_cut_ready);

    reg  [7:0]  cut_group_any;
    reg  [31:0] cut_group_lowest;

    integer group;
    always @(posedge clock)
        for (group = 0; group < 8; group = group + 1) begin : cut_groups
            reg [3:0] quad_any;
            reg [7:0] quad_lowest;
            integer quad;
            for (quad = 0; quad < 4; quad = quad + 1) begin
                quad_any[quad]           = |cut_claimable[16*group + 4*quad +: 4];
                quad_lowest[2*quad +: 2] = lowest_of_four(cut_claimable[16*group + 4*quad +: 3]);
            end
            cut_group_any[group]          <= |quad_any;
            cut_group_lowest[4*group +: 4] <= {lowest_of_four(quad_any[2:0]),
                                              quad_lowest[2*lowest_of_four(quad_any[2:0]) +: 2]};
        end

    wire [1:0] cut_low_half  = lowest_of_four(cut_group_any[2:0]);
    wire [1:0] cut_high_half = lowest_of_four(cut_group_any[6:4]);
    wire [2:0] cut_group     = |cut_group_any[3:0] ? {1'b0, cut_low_half} : {1'b1, cut_high_half};
    wire [6:0] cut_lowest    = {cut_group, cut_group_lowest[4*cut_group +: 4]};

    wire cut_claim = !cut_busy && !cut_written_late && |cut_group_any;

    integer cut_queue;
    always @(posedge clock) begin
        if (reset) begin
            link_pending      <= 128'd0;
            cut_pending       <= 128'd0;
            cut_link_late     <= 1'b0;
            cut_pick_late     <= 1'b0;
            cut_waiting       <= 1'b0;
            cut_busy          <= 1'b0;
            cut_written_late  <= 1'b0;
            frozen_flags      <= 128'd0;
            link_up_now       <= 4'd0;
            link_up_before    <= 4'd0;
            reset_cut_wait    <= 4'd0;
            reset_cut_pending <= 128'd0;
        end else begin
            if (link_done_late)
                link_pending[link_queue_late] <= 1'b0;
            if (link_request_push)
                link_pending[w_queue] <= 1'b1;

            // one cut at a time, claimed again only once the groups show the last one cleared
            cut_link_late    <= cut_by_link;
            cut_pick_late    <= cut_by_pick;
            cut_written_late <= w_cut;
            if (w_cut)
                cut_pending[w_queue] <= 1'b0;
            if (cut_link_late)
                cut_pending[cut_link_queue] <= 1'b1;
            if (cut_pick_late)
                cut_pending[cut_pick_queue] <= 1'b1;
            if (cut_claim) begin
                cut_waiting <= 1'b1;
                cut_busy    <= 1'b1;
            end else begin
                if (side_cut)
                    cut_waiting <= 1'b0;
                if (w_cut)
                    cut_busy <= 1'b0;
            end

            if (w_load_frozen)
                frozen_flags[w_queue] <= 1'b1;
            if (w_flush_end)
                frozen_flags[w_queue] <= 1'b0;

            // cuts after a link reset
            link_up_now    <= link_up;
            link_up_before <= link_up_now;
            if (|link_lost)
                reset_cut_wait <= 4'd0;
            else if (!reset_cut_wait[3])
                reset_cut_wait <= reset_cut_wait + 4'd1;
            if (w_cut)
                reset_cut_pending[w_queue] <= 1'b0;
            for (cut_queue = 0; cut_queue < 128; cut_queue = cut_queue + 1)
                if (link_lost[cut_queue / 4 % 4])
                    reset_cut_pending[cut_queue] <= 1'b1;
        end
        cut_link_queue <= link_queue_late;
        cut_pick_queue <= w_queue;
        if (cut_claim)
            cut_stage <= cut_lowest;
    end

    // ------------------------------------------------------------------
    // admission room for the dequeue engine and the enqueue port
    // ------------------------------------------------------------------

    // An operation chosen now writes three cycles later, and four older ones may still add to
    // each queue before it, so room is counted with a margin of five. A load result never needs a
    // load slot (it returns its own), so loads can always complete.
    // Ordinary wake-ups stop four loads earlier, so that a burst of them leaves the load room
    // that picks need.
    // Picks pause while any side operation is waiting, so load results and wake-ups get their
    // turn, except while an expedited head copy can be picked (credit in hand and its link up). Its
    // pick may be queued in the scheduler behind a few ordinary ones, so every pick goes then. A
    // head that still waits for a credit, a cut or its link does not lift the pause, which would
    // otherwise be off for as long as that wait. Side operations cannot starve, because link room limits picks to the rate at
    // which cells leave.
    wire side_pending = load_waiting || event_waiting || !result_empty || !event_empty ||
                        !expedite_event_empty || body_read_done || event_push || expedite_event_push ||
                        cut_waiting;
    reg  expedite_waiting;
    reg  [127:0] expedite_pickable;
    wire [127:0] queue_link_up;

    genvar link_queue;
    generate
        for (link_queue = 0; link_queue < 128; link_queue = link_queue + 1) begin : queue_link
            assign queue_link_up[link_queue] = link_up_now[link_queue / 4 % 4];
        end
    endgenerate

    wire out_room  = out_count <= (1 << OUT_DEPTH_BITS) - 5;
    wire load_room = loads_outstanding <= (1 << LOAD_DEPTH_BITS) - 5;
    wire wake_room = loads_outstanding <= (1 << LOAD_DEPTH_BITS) - 9;
    wire link_room = links_outstanding <= (1 << LINK_DEPTH_BITS) - 5;
    wire free_room = free_count <= (1 << FREE_DEPTH_BITS) - 5;
    wire [RELEASE_DEPTH_BITS:0] release_count;
    wire release_room = release_count <= (1 << RELEASE_DEPTH_BITS) - 5;
    wire flush_word_done = b3_valid && b3_load && b3_flush;

    assign refill_exhausted = high_water[POOL_BITS] && list_count == 0 && !list_pop_active &&
                            !popped_valid && free_empty;

    always @(posedge clock) begin
        if (reset) begin
            room_load         <= 1'b0;
            room_cut          <= 1'b0;
            room_event        <= 1'b0;
            room_wake         <= 1'b0;
            expedite_waiting  <= 1'b0;
            expedite_pickable <= 128'd0;
            pick_ready        <= 1'b0;
            enqueue_ready     <= 1'b0;
            loads_outstanding <= 0;
            links_outstanding <= 0;
            pick_event        <= 1'b0;
        end else begin
            room_load        <= link_room && free_room;
            room_cut         <= load_room && free_room && release_room;
            room_event       <= load_room;
            room_wake        <= wake_room;
            expedite_pickable <= head_expedited & queue_ready & queue_credit_ok & queue_link_up;
            expedite_waiting  <= |expedite_pickable;
            pick_ready       <= !clearing && out_room && load_room && link_room && free_room &&
                                (!side_pending || expedite_waiting);
            enqueue_ready    <= request_count <= 3'd2;
            loads_outstanding <= loads_outstanding + load_request_push - w_load - flush_word_done;
            links_outstanding <= links_outstanding + link_request_push - link_read_done;
            pick_event        <= pick_accept;
        end
        pick_event_queue <= pick_queue;
    end

    // ------------------------------------------------------------------
    // queue flush
    // ------------------------------------------------------------------

    // The flush waits eight cycles, long enough for the scheduler to commit every pick it chose
    // before the queue's ready bit fell, and then until none of those picks is in flight
    // (queue_clear), so no credit is spent on a pick the queue cannot serve. After that the walk
    // runs one operation at a time, and each one reads the queue's state afresh.
    reg [3:0] flush_wait;
    reg       flush_op_busy;
    reg       flush_reading;

    always @(posedge clock) begin
        if (reset) begin
            flush_active     <= 1'b0;
            flush_busy       <= 1'b0;
            flush_target     <= 7'd0;
            flush_wait       <= 4'd0;
            flush_quiet      <= 1'b0;
            flush_issue      <= 1'b0;
            flush_op_busy    <= 1'b0;
            flush_reading    <= 1'b0;
            flush_word_valid <= 1'b0;
        end else begin
            if (flush_take) begin
                flush_active <= 1'b1;
                flush_busy   <= 1'b1;
                flush_target <= flush_queue;
                flush_wait   <= 4'd0;
            end else if (w_flush_end) begin
                flush_active <= 1'b0;
                flush_busy   <= 1'b0;
            end else if (!flush_wait[3]) begin
                flush_wait <= flush_wait + 4'd1;
            end

            flush_quiet <= flush_active && !flush_take && flush_wait[3] && queue_clear[flush_target] &&
                           !pick_busy[flush_target] && !(pick_valid && pick_queue == flush_target) &&
                           !link_pending[flush_target] && !cut_pending[flush_target] &&
                           !reset_cut_pending[flush_target] &&
                           !(cut_link_late && cut_link_queue == flush_target) &&
                           !(cut_pick_late && cut_pick_queue == flush_target);
            flush_issue <= flush_quiet && !flush_op_busy && !side_flush && !flush_reading && !w_flush_read &&
                           !clearing && load_room && free_room && release_room && !w_flush_end;

            if (side_flush)
                flush_op_busy <= 1'b1;
            else if (w_flush)
                flush_op_busy <= 1'b0;

            if (w_flush_read)
                flush_reading <= 1'b1;
            else if (flush_word_done)
                flush_reading <= 1'b0;

            if (flush_word_done)
                flush_word_valid <= 1'b1;
            else if (w_flush_word)
                flush_word_valid <= 1'b0;
        end
        if (flush_word_done) begin
            flush_word_descriptor <= pool_entry_descriptor;
            flush_word_next       <= pool_entry_next;
            flush_word_shared     <= pool_entry_shared;
            flush_word_pool_error <= pool_double_error;
            flush_word_next_lost  <= entry_next_lost;
        end
    end

    // releases of flushed and cut copies towards the descriptor counts
    wire [12:0] release_push_data = w_flush_drop ? flush_word_descriptor : cursor_descriptor;
    wire        release_empty;
    wire        release_full;

    queue_fifo #(.WIDTH(13), .DEPTH_BITS(RELEASE_DEPTH_BITS)) release_fifo (
        .clock     (clock),
        .reset     (reset),
        .push      (w_release),
        .push_data (release_push_data),
        .pop       (release_valid && release_ready),
        .head      (release_index),
        .empty     (release_empty),
        .full      (release_full),
        .count     (release_count)
    );

    assign release_valid = !release_empty;

    // ------------------------------------------------------------------
    // free entries: recycled first, then the high-water mark, then the list in the pool
    // ------------------------------------------------------------------

    wire list_push = !free_empty && alloc_full && !e3_accept && !list_pop_active && !popped_valid;

    assign pool_write         = e3_accept || list_push;
    assign pool_write_address = e3_accept ? e3_tail : free_head;
    assign pool_write_entry   = e3_accept ? {e3_shared, e3_expedite, e3_tail_result, e3_descriptor}
                                          : {2'b00, list_head, 13'd0};

    wire list_pop_done = b3_valid && !b3_load;

    always @(*) begin
        alloc_push      = 1'b0;
        alloc_push_data = popped_entry;
        free_pop        = list_push;
        if (!alloc_full) begin
            if (popped_valid) begin
                alloc_push      = 1'b1;
                alloc_push_data = popped_entry;
            end else if (!free_empty) begin
                alloc_push      = 1'b1;
                alloc_push_data = free_head;
                free_pop        = 1'b1;
            end else if (!high_water[POOL_BITS] && alloc_count < ALLOC_LOW) begin
                alloc_push      = 1'b1;
                alloc_push_data = high_water[POOL_BITS-1:0];
            end
        end
    end

    wire unreached_left = unreached_backlog != {(POOL_BITS+1){1'b0}};
    wire lost_left      = lost_backlog != {(POOL_BITS+1){1'b0}};

    // Entries taken from the shared part are tagged per copy so the count never drifts. Returns
    // are applied one cycle late, which only delays a refusal's end by a cycle; the room flag for
    // the next admission is chosen from two precomputed compares by this cycle's admission.
    wire [23:0] reserved_total = {1'b0, queue_reserve, 7'd0} + QUEUES;
    reg finish_shared_late;
    reg accept_late;
    reg finish_late;

    wire [POOL_BITS:0] shared_kept  = shared_used - {{POOL_BITS{1'b0}}, finish_shared_late};
    wire [POOL_BITS:0] shared_grown = shared_kept + 1'b1;
    wire               shared_take  = e2_accept && e2_shared;

    always @(posedge clock) begin
        if (reset) begin
            shared_used        <= {(POOL_BITS+1){1'b0}};
            shared_size        <= {(POOL_BITS+1){1'b0}};
            shared_room        <= 1'b0;
            finish_shared_late <= 1'b0;
            accept_late        <= 1'b0;
            finish_late        <= 1'b0;
        end else begin
            finish_shared_late <= w_finish && w_finish_shared;
            accept_late        <= e2_accept;
            finish_late        <= w_finish;
            shared_used <= shared_take ? shared_grown : shared_kept;
            shared_room <= shared_take ? shared_grown < shared_size : shared_kept < shared_size;
            if (reserved_total >= POOL_SIZE)
                shared_size <= {(POOL_BITS+1){1'b0}};
            else
                shared_size <= POOL_SIZE[POOL_BITS:0] - reserved_total[POOL_BITS:0];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            high_water      <= QUEUES;
            list_count      <= {(POOL_BITS+1){1'b0}};
            list_pop_active <= 1'b0;
            popped_valid    <= 1'b0;
            pool_free       <= POOL_SIZE - QUEUES;
            list_lost       <= {(POOL_BITS+1){1'b0}};
            event_ecc_corrected     <= 2'b00;
            event_ecc_uncorrectable <= 2'b00;
            event_queue_frozen      <= 1'b0;
            event_copy_dropped      <= 1'b0;
            event_copy_truncated    <= 1'b0;
            event_copy_flushed      <= 1'b0;
            event_copy_unreached    <= 1'b0;
            event_pool_entry_lost   <= 1'b0;
            unreached_backlog       <= {(POOL_BITS+1){1'b0}};
            lost_backlog            <= {(POOL_BITS+1){1'b0}};
            flush_backlog_empty     <= 1'b1;
        end else begin
            if (alloc_push && !popped_valid && free_empty)
                high_water <= high_water + 1'b1;
            if (alloc_push && popped_valid)
                popped_valid <= 1'b0;

            if (list_push) begin
                list_head  <= free_head;
                list_count <= list_count + 1'b1;
            end

            if (list_pop_start) begin
                list_pop_active <= 1'b1;
                list_pop_entry  <= list_head;
            end
            // A next pointer lost in both words loses the rest of the list until the next core reset.
            if (list_pop_done) begin
                list_pop_active <= 1'b0;
                popped_valid    <= 1'b1;
                popped_entry    <= list_pop_entry;
                list_head       <= pool_entry_next;
                list_count      <= entry_next_lost ? {(POOL_BITS+1){1'b0}} : list_count - 1'b1;
            end

            list_lost <= (list_pop_done && entry_next_lost) ? list_count - 1'b1 : {(POOL_BITS+1){1'b0}};
            pool_free <= pool_free - {{POOL_BITS{1'b0}}, accept_late} + {{POOL_BITS{1'b0}}, finish_late} - list_lost;

            event_ecc_corrected     <= {b3_valid && mirror_single_error, b3_valid && pool_single_error};
            event_ecc_uncorrectable <= {b3_valid && mirror_double_error, b3_valid && pool_double_error};
            event_queue_frozen      <= w_load_frozen;
            event_copy_dropped      <= w_load_drop;
            event_copy_truncated    <= w_truncate;
            event_copy_flushed      <= w_flush_head || w_flush_drop;

            // Written-off copies and entries leave one event each, a cycle apart.
            unreached_backlog <= unreached_backlog - {{POOL_BITS{1'b0}}, unreached_left} +
                                 {{POOL_BITS{1'b0}}, w_flush_skip} + (w_flush_lost ? w_remaining : {COUNT_BITS{1'b0}});
            lost_backlog      <= lost_backlog - {{POOL_BITS{1'b0}}, lost_left} + list_lost +
                                 (w_flush_lost ? w_remaining : {COUNT_BITS{1'b0}});
            event_copy_unreached  <= unreached_left;
            event_pool_entry_lost <= lost_left;
            flush_backlog_empty   <= !unreached_left && !w_flush_skip && !w_flush_lost;
        end
    end

    // Status the room counters make redundant, and descriptor fields the cursor does not need.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = ^{request_full, free_full, release_full, event_full, expedite_event_full, load_request_full,
                    load_request_count, body_send_full, body_send_count, body_wait_empty, body_wait_full, body_wait_count, result_full, result_count,
                    link_request_full, link_request_count, link_wait_empty, link_wait_full,
                    link_wait_count, out_full, w_result[RESULT_BITS-1:RESULT_BITS-7], w_result[30:28], w_bytes_up[2:0],
                    w_offset_wide[6], body_read_last_page, body_read_class};
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------
    // simulation checks of the scheduler contract
    // ------------------------------------------------------------------

    `ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset) begin
            if (pick_accept && !queue_serviceable[pick_queue])
                $display("%t queue_manager: pick of queue %0d that is not ready", $time, pick_queue);
            if (pick_accept && flush_active && flush_target == pick_queue && flush_quiet)
                $display("%t queue_manager: pick of queue %0d during its flush walk", $time, pick_queue);
            if (w_finish_early != ((w_pick_live && w_last) || w_load_drop || w_truncate || w_flush_head ||
                                   w_flush_drop || w_flush_skip))
                $display("%t queue_manager: early finish decode differs for queue %0d", $time, w_queue);
            if (r_valid && w_valid && r_queue == w_queue)
                $display("%t queue_manager: read and write stages hold queue %0d together", $time, w_queue);
        end
    `endif

endmodule

`default_nettype wire
