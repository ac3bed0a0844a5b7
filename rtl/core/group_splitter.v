// Group lookup and copy splitter.
// A committed packet's group ID is looked up in the 4K-entry bitmap table (SECDED in EBR), one packet at a
// time in commit order. A packet of one copy whose queue no held packet still goes to is issued straight to
// the queue manager, ahead of the copies still waiting. Every other packet is split in order, one enqueue per
// cycle, with its count set to the fanout first and its refused copies subtracted in one request at the end.
// Besides the packet being split up to WAITING packets may wait, and one more that cannot pass is refused
// whole.
`default_nettype none

module group_splitter #(
    parameter GROUP_BITS      = 12,
    parameter DESCRIPTOR_BITS = 13,
    parameter QUEUE_BITS      = 7,
    parameter WAITING         = 12
) (
    input  wire                       clock,
    input  wire                       reset,

    // commit from the packet writer
    input  wire                       commit_valid,
    output wire                       commit_ready,
    input  wire [DESCRIPTOR_BITS-1:0] commit_descriptor,
    input  wire [GROUP_BITS-1:0]      commit_group,
    input  wire [1:0]                 commit_class,

    // host access, from the core register block
    input  wire                       table_write_valid,
    input  wire [GROUP_BITS-1:0]      table_write_index,
    input  wire [31:0]                table_write_bitmap,
    input  wire                       table_read_valid,
    input  wire [GROUP_BITS-1:0]      table_read_index,
    output reg                        table_read_done,
    output reg  [31:0]                table_read_bitmap,

    // reference count requests
    output reg                        count_valid,
    input  wire                       count_ready,
    output reg                        count_operation,
    output reg  [DESCRIPTOR_BITS-1:0] count_index,
    output reg  [5:0]                 count_value,

    // enqueue requests
    output wire                       enqueue_valid,
    input  wire                       enqueue_ready,
    output wire [QUEUE_BITS-1:0]      enqueue_queue,
    output wire [DESCRIPTOR_BITS-1:0] enqueue_descriptor,
    output wire                       enqueue_fanout_one,
    input  wire                       enqueue_done,
    input  wire                       enqueue_accepted,

    // error injection on the next table write
    input  wire                       inject_arm,
    input  wire                       inject_double,
    input  wire [5:0]                 inject_bit0,
    input  wire [5:0]                 inject_bit1,
    output reg                        inject_done,

    output reg                        event_fanout_zero,
    output reg                        event_copy_refused,
    output reg                        event_ecc_corrected,
    output reg                        event_ecc_uncorrectable,
    output reg                        event_backlog_refused,

    output reg  [3:0]                 fanout_one_link
);

    localparam ENTRIES = 1 << GROUP_BITS;
    localparam WORD    = 39;

    localparam F_IDLE = 2'd0, F_LOOKUP = 2'd1, F_DECODE = 2'd2, F_HOLD = 2'd3;
    localparam I_IDLE = 2'd0, I_COUNT = 2'd1, I_ENQUEUE = 2'd2;
    localparam M_IDLE = 3'd0, M_INIT = 3'd1, M_SPLIT = 3'd2, M_WAIT = 3'd3, M_ADJUST = 3'd4;
    localparam ZERO = 2'd0, PASS = 2'd1, REFUSE = 2'd2;

    // front: lookup and decision
    reg [1:0]                 front_state;
    reg [DESCRIPTOR_BITS-1:0] front_descriptor;
    reg [GROUP_BITS-1:0]      group;
    reg [1:0]                 front_class;
    reg [31:0]                front_bitmap;
    reg [5:0]                 front_fanout;
    reg                       front_one;
    reg                       front_zero_fanout;
    reg [4:0]                 front_destination;
    reg                       conflict;
    reg [1:0]                 decode_wait;

    // issue: the INIT and enqueue of a passing copy, or the INIT 0 of a packet without copies
    reg [1:0]                 issue_state;
    reg [1:0]                 issue_outcome;
    reg [DESCRIPTOR_BITS-1:0] issue_descriptor;
    reg [QUEUE_BITS-1:0]      issue_queue;

    // table
    reg  [WORD-1:0] table_ram [0:ENTRIES-1];
    reg  [WORD-1:0] read_word;
    reg  [WORD-1:0] read_word_out;
    wire [6:0]      write_check;
    reg  [WORD-1:0] inject_mask;

    secded_encode #(.DATA_BITS(32), .CHECK_BITS(7)) table_encode (
        .data(table_write_bitmap), .check(write_check)
    );

    always @(*) begin
        inject_mask = {WORD{1'b0}};
        if (inject_arm) begin
            inject_mask[inject_bit0] = 1'b1;
            if (inject_double)
                inject_mask[inject_bit1] = 1'b1;
        end
    end

    always @(posedge clock)
        if (table_write_valid)
            table_ram[table_write_index] <= {write_check, table_write_bitmap} ^ inject_mask;

    always @(posedge clock)
        if (reset)
            inject_done <= 1'b0;
        else
            inject_done <= table_write_valid && inject_arm;

    // one read port, the lookup has priority over host read-back
    wire                  lookup_read = front_state == F_LOOKUP;
    reg                   host_read_pending;
    reg  [GROUP_BITS-1:0] host_read_index;
    reg                   write_hit;
    reg  [WORD-1:0]       write_hit_word;

    always @(posedge clock) begin
        read_word     <= table_ram[lookup_read ? group : host_read_index];
        read_word_out <= write_hit ? write_hit_word : read_word;
    end

    // a write to the entry being read in the same cycle wins, so a lookup never sees a half-old entry
    always @(posedge clock) begin
        write_hit      <= table_write_valid && table_write_index == (lookup_read ? group : host_read_index);
        write_hit_word <= {write_check, table_write_bitmap} ^ inject_mask;
    end

    wire [31:0] corrected_bitmap;
    wire        single_error, double_error;

    secded_decode #(.DATA_BITS(32), .CHECK_BITS(7)) table_decode (
        .data(read_word_out[31:0]), .check(read_word_out[38:32]),
        .corrected(corrected_bitmap), .single_error(single_error), .double_error(double_error)
    );

    // Decode and count in stages of their own, for the core clock. An uncorrectable entry counts as empty
    // from the count stage on.
    reg [31:0] decoded_bitmap;
    reg        decoded_single;
    reg        decoded_double;
    reg [31:0] counted_bitmap;
    reg        counted_single;
    reg        counted_double;
    reg [5:0]  counted_fanout;
    reg        counted_one;
    reg        counted_zero;
    reg [4:0]  counted_destination;

    always @(posedge clock) begin
        decoded_bitmap      <= corrected_bitmap;
        decoded_single      <= single_error;
        decoded_double      <= double_error;
        counted_bitmap      <= decoded_double ? 32'd0 : decoded_bitmap;
        counted_single      <= decoded_single;
        counted_double      <= decoded_double;
        counted_fanout      <= decoded_double ? 6'd0 : popcount(decoded_bitmap);
        counted_one         <= !decoded_double && popcount(decoded_bitmap) == 6'd1;
        counted_zero        <= decoded_double || decoded_bitmap == 32'd0;
        counted_destination <= lowest_index(decoded_bitmap);
    end

    // host read-back, in step with the lookup pipeline so the two never collide
    reg [3:0] host_read_stages;
    wire      host_read_issue = host_read_pending && !lookup_read;

    always @(posedge clock) begin
        if (reset) begin
            host_read_pending <= 1'b0;
            host_read_stages  <= 4'b0000;
            table_read_done   <= 1'b0;
        end else begin
            if (table_read_valid) begin
                host_read_pending <= 1'b1;
                host_read_index   <= table_read_index;
            end else if (host_read_issue) begin
                host_read_pending <= 1'b0;
            end
            host_read_stages <= {host_read_stages[2:0], host_read_issue && !table_read_valid};
            table_read_done  <= host_read_stages[2];
            if (host_read_stages[2])
                table_read_bitmap <= decoded_bitmap;
        end
    end

    // Errors of a read-back are reported at the lookup's count stage, four cycles after the read. The
    // two never read in one cycle, so they never report in one cycle either.
    wire table_counted = (front_state == F_DECODE && decode_wait == 2'd3) || host_read_stages[3];

    // packets waiting to be split, oldest first
    localparam COUNT_BITS = $clog2(WAITING + 1);
    localparam [COUNT_BITS-1:0] ONE = 1;

    reg [COUNT_BITS-1:0]      wait_count;
    reg [DESCRIPTOR_BITS-1:0] wait_descriptor [0:WAITING-1];
    reg [1:0]                 wait_class      [0:WAITING-1];
    reg [31:0]                wait_bitmap     [0:WAITING-1];
    reg [5:0]                 wait_fanout     [0:WAITING-1];

    // main: the packet being split
    reg [2:0]                 main_state;
    reg [DESCRIPTOR_BITS-1:0] main_descriptor;
    reg [1:0]                 main_class;
    reg [31:0]                remaining;
    reg [5:0]                 outstanding;
    reg [5:0]                 refused;

    wire                  waiting_full  = wait_count == WAITING;
    wire                  waiting_taken = main_state == M_IDLE && wait_count != 0;
    wire [COUNT_BITS-1:0] waiting_tail  = wait_count - (waiting_taken ? ONE : 0);

    // Copies that went straight through, until their answer and any SUBTRACT. Two records, so that a
    // passing copy never waits for the answer to the one before it.
    reg [1:0]                 passer_pending;
    reg [1:0]                 passer_subtract;
    reg [3:0]                 passer_ahead [0:1];
    reg [DESCRIPTOR_BITS-1:0] passer_descriptor [0:1];
    reg [3:0]                 in_flight;

    wire [4:0] destination;

    lowest_set_bit #(.WIDTH(32), .INDEX_BITS(5)) main_destination (
        .bits(remaining), .index(destination)
    );

    // Enqueue port, the issue stage first. The main packet also pauses while a passing copy's INIT is on its
    // way, so that the queue manager's request FIFO has drained when that copy arrives.
    wire issue_enqueue = issue_state == I_ENQUEUE;
    wire issue_passing = issue_state == I_COUNT && issue_outcome == PASS;
    wire main_enqueue  = main_state == M_SPLIT && remaining != 32'd0 && !issue_passing;
    wire main_sent    = main_enqueue && enqueue_ready && !issue_enqueue;
    wire passer_sent   = issue_enqueue && enqueue_ready;

    assign commit_ready       = front_state == F_IDLE;
    assign enqueue_valid      = issue_enqueue || main_enqueue;
    assign enqueue_queue      = issue_enqueue ? issue_queue : {destination, main_class};
    assign enqueue_descriptor = issue_enqueue ? issue_descriptor : main_descriptor;
    assign enqueue_fanout_one = issue_enqueue;

    // answers come back in enqueue order, so a passer's is the one after those ahead of it
    wire [1:0] passer_answer = {enqueue_done && passer_pending[1] && passer_ahead[1] == 4'd0,
                                enqueue_done && passer_pending[0] && passer_ahead[0] == 4'd0};
    wire       main_answer   = enqueue_done && passer_answer == 2'b00;

    // Decision for the packet just looked up. A single copy passes the held packets unless one of them
    // still has a copy for its queue, which keeps every queue in commit order.
    localparam OWNER_ISSUE = 2'd0, OWNER_PASSER = 2'd1, OWNER_MAIN = 2'd2;

    integer slot;

    reg        issue_count_wait, main_count_wait;
    reg [1:0]  count_owner;
    reg        count_passer;

    wire        decide            = (front_state == F_DECODE && decode_wait == 2'd3) || front_state == F_HOLD;
    wire        decoding          = front_state == F_DECODE;
    wire [31:0] decided_bitmap    = decoding ? counted_bitmap : front_bitmap;
    wire [5:0]  decided_fanout    = decoding ? counted_fanout : front_fanout;
    wire        decided_one       = decoding ? counted_one : front_one;
    wire        decided_zero      = decoding ? counted_zero : front_zero_fanout;
    wire        passable          = decided_one && !conflict;
    wire [1:0]  passer_counting   = {count_valid && count_owner == OWNER_PASSER && count_passer,
                                     count_valid && count_owner == OWNER_PASSER && !count_passer};
    wire [1:0]  passer_busy       = passer_pending | passer_subtract | passer_counting;
    wire        passer_slot       = passer_busy[0];
    wire        passer_free       = passer_busy != 2'b11;
    wire        passer_count_wait = passer_subtract != 2'b00;
    wire        subtract_slot     = !passer_subtract[0];
    wire        issue_free        = issue_state == I_IDLE;
    wire        front_zero        = decide && decided_zero && issue_free;
    wire        front_pass        = decide && !decided_zero && passable && passer_free && issue_free;
    wire        front_next        = decide && !decided_zero && !passable && !waiting_full;
    wire        front_refuse      = decide && !decided_zero && !passable && waiting_full && issue_free;
    wire        front_request     = front_zero || front_pass || front_refuse;
    wire [1:0]  decided_link      = decoding ? counted_destination[1:0] : front_destination[1:0];

    // A passing single copy pauses its link's ordinary picks from its decision, the earliest its link
    // is known, so that no cell picked after it can go ahead of it as a barrier cell.
    always @(posedge clock)
        if (reset)
            fanout_one_link <= 4'd0;
        else
            fanout_one_link <= front_pass ? 4'd1 << decided_link : 4'd0;

    // The conflict is found a cycle ahead, from the decoded bitmap and then from the held one. The held
    // packets' copies can only go meanwhile, so a conflict found a cycle early is at worst one too many.
    // The waiting packets are compared through a registered union of their bitmaps by class, a cycle
    // late. A packet joins the places at the front's decision, at least four cycles before the next
    // packet's compare, and one that leaves them for the main stage is compared there at once, so the
    // late union only ever holds a copy back one cycle more.
    wire        main_busy       = main_state != M_IDLE;
    wire [31:0] conflict_bitmap = decoding && decode_wait == 2'd2 ? decoded_bitmap : decided_bitmap;

    reg [31:0] waiting_union [0:3];
    reg [31:0] union_next    [0:3];
    integer    entry, union_class, union_store;

    // each process has loop variables of its own, so that no variable has two drivers
    always @(*)
        for (union_class = 0; union_class < 4; union_class = union_class + 1) begin
            union_next[union_class] = 32'd0;
            for (entry = 0; entry < WAITING; entry = entry + 1)
                if (entry < wait_count && wait_class[entry] == union_class[1:0])
                    union_next[union_class] = union_next[union_class] | wait_bitmap[entry];
        end

    always @(posedge clock)
        for (union_store = 0; union_store < 4; union_store = union_store + 1)
            waiting_union[union_store] <= union_next[union_store];

    always @(posedge clock)
        conflict <= (main_busy && main_class == front_class && (conflict_bitmap & remaining) != 32'd0)
                 || (conflict_bitmap & waiting_union[front_class]) != 32'd0;

    // Count requests share one registered port. The issue stage goes first and is loaded in its decision
    // cycle when the port is free, so a passing copy's INIT waits for nothing but the request already on it.
    reg        main_count_operation;
    reg [5:0]  main_count_value;

    wire count_fire = count_valid && count_ready;
    wire count_load = !count_valid || count_ready;
    wire issue_done = count_fire && count_owner == OWNER_ISSUE;
    wire main_done  = count_fire && count_owner == OWNER_MAIN;

    always @(posedge clock) begin
        if (reset) begin
            count_valid <= 1'b0;
        end else if (count_load) begin
            count_valid <= issue_count_wait || front_request || passer_count_wait || main_count_wait;
            if (issue_count_wait) begin
                count_owner     <= OWNER_ISSUE;
                count_operation <= 1'b0;
                count_index     <= issue_descriptor;
                count_value     <= {5'd0, issue_outcome == PASS};
            end else if (front_request) begin
                count_owner     <= OWNER_ISSUE;
                count_operation <= 1'b0;
                count_index     <= front_descriptor;
                count_value     <= {5'd0, front_pass};
            end else if (passer_count_wait) begin
                count_owner     <= OWNER_PASSER;
                count_passer    <= subtract_slot;
                count_operation <= 1'b1;
                count_index     <= passer_descriptor[subtract_slot];
                count_value     <= 6'd1;
            end else begin
                count_owner     <= OWNER_MAIN;
                count_operation <= main_count_operation;
                count_index     <= main_descriptor;
                count_value     <= main_count_value;
            end
        end
    end

    wire issue_count_taken  = count_load && issue_count_wait;
    wire passer_count_taken = count_load && !issue_count_wait && !front_request && passer_count_wait;
    wire main_count_taken   = count_load && !issue_count_wait && !front_request && !passer_count_wait
                              && main_count_wait;

    always @(posedge clock) begin
        if (reset) begin
            front_state             <= F_IDLE;
            issue_state             <= I_IDLE;
            wait_count              <= 0;
            main_state              <= M_IDLE;
            passer_pending          <= 2'b00;
            passer_subtract         <= 2'b00;
            issue_count_wait        <= 1'b0;
            main_count_wait         <= 1'b0;
            in_flight               <= 4'd0;
            event_fanout_zero       <= 1'b0;
            event_copy_refused      <= 1'b0;
            event_ecc_corrected     <= 1'b0;
            event_ecc_uncorrectable <= 1'b0;
            event_backlog_refused   <= 1'b0;
        end else begin
            event_fanout_zero       <= 1'b0;
            event_copy_refused      <= enqueue_done && !enqueue_accepted;
            event_ecc_corrected     <= table_counted && counted_single;
            event_ecc_uncorrectable <= table_counted && counted_double;
            event_backlog_refused   <= 1'b0;

            in_flight <= in_flight + (main_sent || passer_sent ? 4'd1 : 4'd0) - (enqueue_done ? 4'd1 : 4'd0);

            if (issue_count_taken)
                issue_count_wait <= 1'b0;
            if (passer_count_taken)
                passer_subtract[subtract_slot] <= 1'b0;
            if (main_count_taken)
                main_count_wait <= 1'b0;

            // front
            case (front_state)
                F_IDLE: begin
                    if (commit_valid) begin
                        front_descriptor <= commit_descriptor;
                        group            <= commit_group;
                        front_class      <= commit_class;
                        front_state      <= F_LOOKUP;
                    end
                end

                F_LOOKUP: begin
                    decode_wait <= 2'd0;
                    front_state <= F_DECODE;
                end

                default: begin
                    decode_wait <= decode_wait + 2'd1;
                    if (front_state == F_DECODE && decode_wait == 2'd3) begin
                        front_bitmap      <= counted_bitmap;
                        front_fanout      <= counted_fanout;
                        front_one         <= counted_one;
                        front_zero_fanout <= counted_zero;
                        front_destination <= counted_destination;
                    end
                    if (decide)
                        front_state <= front_request || front_next ? F_IDLE : F_HOLD;
                end
            endcase

            // issue
            case (issue_state)
                I_IDLE: begin
                    if (front_request) begin
                        issue_outcome    <= front_zero ? ZERO : front_pass ? PASS : REFUSE;
                        issue_descriptor <= front_descriptor;
                        issue_queue      <= {decoding ? counted_destination : front_destination, front_class};
                        issue_count_wait <= !count_load;
                        issue_state      <= I_COUNT;
                    end
                end

                I_COUNT: begin
                    if (issue_done) begin
                        event_fanout_zero     <= issue_outcome == ZERO;
                        event_backlog_refused <= issue_outcome == REFUSE;
                        issue_state           <= issue_outcome == PASS ? I_ENQUEUE : I_IDLE;
                    end
                end

                default: begin
                    if (enqueue_ready)
                        issue_state <= I_IDLE;
                end
            endcase

            // passers
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (passer_answer[slot]) begin
                    passer_pending[slot] <= 1'b0;
                    if (!enqueue_accepted)
                        passer_subtract[slot] <= 1'b1;
                end else if (enqueue_done && passer_pending[slot]) begin
                    passer_ahead[slot] <= passer_ahead[slot] - 4'd1;
                end
            end
            if (passer_sent) begin
                passer_pending[passer_slot]    <= 1'b1;
                passer_ahead[passer_slot]      <= in_flight - (enqueue_done ? 4'd1 : 4'd0);
                passer_descriptor[passer_slot] <= issue_descriptor;
            end

            // waiting packets: the oldest goes to main, a new one joins behind the rest
            wait_count <= wait_count + (front_next ? ONE : 0) - (waiting_taken ? ONE : 0);
            for (slot = 0; slot < WAITING; slot = slot + 1) begin
                if (waiting_taken && slot < WAITING - 1) begin
                    wait_descriptor[slot] <= wait_descriptor[slot + 1];
                    wait_class[slot]      <= wait_class[slot + 1];
                    wait_bitmap[slot]     <= wait_bitmap[slot + 1];
                    wait_fanout[slot]     <= wait_fanout[slot + 1];
                end
                if (front_next && slot[COUNT_BITS-1:0] == waiting_tail) begin
                    wait_descriptor[slot] <= front_descriptor;
                    wait_class[slot]      <= front_class;
                    wait_bitmap[slot]     <= decided_bitmap;
                    wait_fanout[slot]     <= decided_fanout;
                end
            end

            // main
            case (main_state)
                M_IDLE: begin
                    if (waiting_taken) begin
                        main_descriptor      <= wait_descriptor[0];
                        main_class           <= wait_class[0];
                        remaining            <= wait_bitmap[0];
                        outstanding          <= 6'd0;
                        refused              <= 6'd0;
                        main_count_wait      <= 1'b1;
                        main_count_operation <= 1'b0;
                        main_count_value     <= wait_fanout[0];
                        main_state           <= M_INIT;
                    end
                end

                M_INIT: begin
                    if (main_done)
                        main_state <= M_SPLIT;
                end

                M_SPLIT, M_WAIT: begin
                    if (main_sent)
                        remaining[destination] <= 1'b0;
                    outstanding <= outstanding + (main_sent ? 6'd1 : 6'd0) - (main_answer ? 6'd1 : 6'd0);
                    if (main_answer && !enqueue_accepted)
                        refused <= refused + 6'd1;
                    if (main_state == M_SPLIT && main_sent && (remaining & (remaining - 32'd1)) == 32'd0)
                        main_state <= M_WAIT;

                    // every answer back: subtract the refused copies, if any
                    if (main_state == M_WAIT && (outstanding == 6'd0 || (outstanding == 6'd1 && main_answer))) begin
                        if (refused != 6'd0 || (main_answer && !enqueue_accepted)) begin
                            main_count_wait      <= 1'b1;
                            main_count_operation <= 1'b1;
                            main_count_value     <= refused + (main_answer && !enqueue_accepted ? 6'd1 : 6'd0);
                            main_state           <= M_ADJUST;
                        end else begin
                            main_state <= M_IDLE;
                        end
                    end
                end

                M_ADJUST: begin
                    if (main_done)
                        main_state <= M_IDLE;
                end

                default: main_state <= M_IDLE;
            endcase
        end
    end

    function [4:0] lowest_index;
        input [31:0] bits;
        integer index;
        begin
            lowest_index = 5'd0;
            for (index = 31; index >= 0; index = index - 1)
                if (bits[index])
                    lowest_index = index[4:0];
        end
    endfunction

    function [5:0] popcount;
        input [31:0] bits;
        integer index;
        begin
            popcount = 6'd0;
            for (index = 0; index < 32; index = index + 1)
                popcount = popcount + {5'd0, bits[index]};
        end
    endfunction

endmodule

`default_nettype wire
