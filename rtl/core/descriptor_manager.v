// Descriptor manager: 8K descriptors, each with a SECDED body and reference count, in four banks.
// Descriptors come from a SECDED FIFO of freed descriptors whenever it holds one, else from a high-water
// index, through a two-entry prefetch. A count that reaches zero queues the descriptor for one small engine
// that reads the body, hands the page chain to the page allocator and pushes the descriptor into the FIFO.
// An uncorrectable FIFO word costs only that one descriptor, which is counted as quarantined.
`default_nettype none

module descriptor_manager #(
    parameter DESCRIPTOR_BITS = 13,
    parameter PAGE_BITS       = 14,
    parameter LENGTH_BITS     = 14,
    parameter COUNT_BITS      = 6,
    parameter FREE_COUNT_BITS = 5
) (
    input  wire                       clock,
    input  wire                       reset,

    // allocation and body write, from the packet writer
    output wire                       descriptor_available,
    output wire [DESCRIPTOR_BITS-1:0] descriptor_index,
    input  wire                       descriptor_write,
    input  wire [PAGE_BITS-1:0]       descriptor_first_page,
    input  wire [PAGE_BITS-1:0]       descriptor_last_page,
    input  wire [LENGTH_BITS-1:0]     descriptor_length,
    input  wire [1:0]                 descriptor_class,

    // body read, from the queue manager
    input  wire                       body_read_valid,
    output wire                       body_read_ready,
    input  wire [DESCRIPTOR_BITS-1:0] body_read_index,
    output wire                       body_read_done,
    output wire [PAGE_BITS-1:0]       body_read_first_page,
    output wire [PAGE_BITS-1:0]       body_read_last_page,
    output wire [LENGTH_BITS-1:0]     body_read_length,
    output wire [1:0]                 body_read_class,
    output wire                       body_read_error,

    // count requests, from the splitter
    input  wire                       count_valid,
    output wire                       count_ready,
    input  wire                       count_operation,
    input  wire [DESCRIPTOR_BITS-1:0] count_index,
    input  wire [COUNT_BITS-1:0]      count_value,

    // decrements, from the completion FIFO
    input  wire                       decrement_valid,
    output wire                       decrement_ready,
    output wire                       decrement_open,
    input  wire [DESCRIPTOR_BITS-1:0] decrement_index,

    // page chain free, to the page allocator
    output reg                        free_valid,
    input  wire                       free_ready,
    output reg  [PAGE_BITS-1:0]       free_first,
    output reg  [FREE_COUNT_BITS-1:0] free_count,

    output reg  [DESCRIPTOR_BITS:0]   free_descriptors,
    output reg  [DESCRIPTOR_BITS:0]   quarantined,

    output wire                       event_body_corrected,
    output wire                       event_body_uncorrectable,
    output wire                       event_count_corrected,
    output wire                       event_count_uncorrectable,
    output wire                       event_count_underflow,
    output wire                       event_free_corrected,
    output wire                       event_free_uncorrectable,

    // error injection, body memory
    input  wire                       body_inject_arm,
    input  wire                       body_inject_double,
    input  wire [5:0]                 body_inject_bit0,
    input  wire [5:0]                 body_inject_bit1,
    output wire                       body_inject_done,

    // error injection, count memory
    input  wire                       count_inject_arm,
    input  wire                       count_inject_double,
    input  wire [5:0]                 count_inject_bit0,
    input  wire [5:0]                 count_inject_bit1,
    output wire                       count_inject_done,

    // error injection, free-descriptor FIFO
    input  wire                       free_inject_arm,
    input  wire                       free_inject_double,
    input  wire [4:0]                 free_inject_bit0,
    input  wire [4:0]                 free_inject_bit1,
    output wire                       free_inject_done
);

    localparam DESCRIPTORS = 1 << DESCRIPTOR_BITS;
    localparam BODY_BITS   = 2 * PAGE_BITS + LENGTH_BITS + 2;
    localparam BODY_CHECK  = 7;
    localparam COUNT_CHECK = 5;

    // bytes of payload per page, nine cells of 56
    localparam PAGE_PAYLOAD = 504;
    localparam THRESHOLDS   = 18;

    // A free still inside the count pipeline (stages 1 to 5) or being arbitrated needs a FIFO place.
    localparam FREE_FIFO_BITS  = 4;
    localparam FREE_FIFO_LIMIT = (1 << FREE_FIFO_BITS) - 6;

    // A queue-manager read in flight (at most five) may turn into a quarantine request.
    localparam QUARANTINE_FIFO_BITS  = 3;
    localparam QUARANTINE_FIFO_LIMIT = (1 << QUARANTINE_FIFO_BITS) - 6;

    localparam [DESCRIPTOR_BITS:0] ONE = {{DESCRIPTOR_BITS{1'b0}}, 1'b1};

    // prefetched descriptors
    reg [1:0]                 ready_count;
    reg [DESCRIPTOR_BITS-1:0] ready_index_0, ready_index_1;

    wire take = descriptor_write && ready_count != 2'd0 && !reset;

    assign descriptor_available = ready_count != 2'd0 && !reset;
    assign descriptor_index     = ready_index_0;

    // high-water index
    reg [DESCRIPTOR_BITS:0] high_water;

    wire high_water_left = !high_water[DESCRIPTOR_BITS];

    // freed descriptors waiting for the engine
    reg [DESCRIPTOR_BITS-1:0] free_fifo [0:(1 << FREE_FIFO_BITS)-1];
    reg [FREE_FIFO_BITS-1:0]  free_fifo_write, free_fifo_read;
    reg [FREE_FIFO_BITS:0]    free_fifo_count;

    wire                       pipeline_free;
    wire [DESCRIPTOR_BITS-1:0] pipeline_free_index;
    wire                       free_fifo_pop;

    always @(posedge clock) begin
        if (reset) begin
            free_fifo_write <= {FREE_FIFO_BITS{1'b0}};
            free_fifo_read  <= {FREE_FIFO_BITS{1'b0}};
            free_fifo_count <= {(FREE_FIFO_BITS + 1){1'b0}};
        end else begin
            if (pipeline_free)
                free_fifo_write <= free_fifo_write + 1'b1;
            if (free_fifo_pop)
                free_fifo_read <= free_fifo_read + 1'b1;
            free_fifo_count <= free_fifo_count + {{FREE_FIFO_BITS{1'b0}}, pipeline_free}
                                               - {{FREE_FIFO_BITS{1'b0}}, free_fifo_pop};
        end
        if (pipeline_free)
            free_fifo[free_fifo_write] <= pipeline_free_index;
    end

    // quarantine requests from queue-manager reads
    reg [DESCRIPTOR_BITS-1:0]     quarantine_fifo [0:(1 << QUARANTINE_FIFO_BITS)-1];
    reg [QUARANTINE_FIFO_BITS-1:0] quarantine_fifo_write, quarantine_fifo_read;
    reg [QUARANTINE_FIFO_BITS:0]   quarantine_fifo_count;

    wire                       quarantine_push;
    wire [DESCRIPTOR_BITS-1:0] quarantine_push_index;
    wire                       quarantine_ready;
    wire                       quarantine_valid = quarantine_fifo_count != 0;
    wire                       quarantine_pop   = quarantine_valid && quarantine_ready;

    always @(posedge clock) begin
        if (reset) begin
            quarantine_fifo_write <= {QUARANTINE_FIFO_BITS{1'b0}};
            quarantine_fifo_read  <= {QUARANTINE_FIFO_BITS{1'b0}};
            quarantine_fifo_count <= {(QUARANTINE_FIFO_BITS + 1){1'b0}};
        end else begin
            if (quarantine_push)
                quarantine_fifo_write <= quarantine_fifo_write + 1'b1;
            if (quarantine_pop)
                quarantine_fifo_read <= quarantine_fifo_read + 1'b1;
            quarantine_fifo_count <= quarantine_fifo_count
                                     + {{QUARANTINE_FIFO_BITS{1'b0}}, quarantine_push}
                                     - {{QUARANTINE_FIFO_BITS{1'b0}}, quarantine_pop};
        end
        if (quarantine_push)
            quarantine_fifo[quarantine_fifo_write] <= quarantine_push_index;
    end

    // count pipeline
    wire quarantine_new;

    descriptor_count_pipeline #(
        .INDEX_BITS(DESCRIPTOR_BITS), .COUNT_BITS(COUNT_BITS), .CHECK_BITS(COUNT_CHECK), .SELECT_BITS(6)
    ) counts (
        .clock(clock),
        .reset(reset),
        .accept_enable(free_fifo_count <= FREE_FIFO_LIMIT),
        .quarantine_valid(quarantine_valid),
        .quarantine_ready(quarantine_ready),
        .quarantine_index(quarantine_fifo[quarantine_fifo_read]),
        .count_valid(count_valid),
        .count_ready(count_ready),
        .count_operation(count_operation),
        .count_index(count_index),
        .count_value(count_value),
        .decrement_valid(decrement_valid),
        .decrement_ready(decrement_ready),
        .decrement_open(decrement_open),
        .decrement_index(decrement_index),
        .free_valid(pipeline_free),
        .free_index(pipeline_free_index),
        .quarantine_new(quarantine_new),
        .event_corrected(event_count_corrected),
        .event_uncorrectable(event_count_uncorrectable),
        .event_underflow(event_count_underflow),
        .inject_arm(count_inject_arm),
        .inject_double(count_inject_double),
        .inject_bit0(count_inject_bit0),
        .inject_bit1(count_inject_bit1),
        .inject_done(count_inject_done)
    );

    // free engine
    localparam [1:0] ENGINE_IDLE = 2'd0, ENGINE_READ = 2'd1, ENGINE_WAIT = 2'd2, ENGINE_PUSH = 2'd3;

    reg [1:0]                 engine_state;
    reg [DESCRIPTOR_BITS-1:0] engine_index;
    reg [THRESHOLDS:1]        engine_thresholds;

    wire engine_read_request = engine_state == ENGINE_READ;
    wire engine_read_grant;
    wire engine_push         = engine_state == ENGINE_PUSH;

    wire start_free = engine_state == ENGINE_IDLE && free_fifo_count != 0 && !free_valid;

    assign free_fifo_pop = start_free;

    // body memory
    wire                       memory_done;
    wire [DESCRIPTOR_BITS-1:0] memory_done_index;
    wire                       memory_done_tag;
    wire [BODY_BITS-1:0]       memory_data;
    wire                       memory_single, memory_double;

    reg                        prefer_engine;
    wire                       queue_read_allowed = quarantine_fifo_count <= QUARANTINE_FIFO_LIMIT;

    assign body_read_ready   = !reset && queue_read_allowed && !(engine_read_request && prefer_engine);
    assign engine_read_grant = engine_read_request && !(body_read_valid && body_read_ready);

    wire queue_read = body_read_valid && body_read_ready;

    always @(posedge clock)
        if (reset)
            prefer_engine <= 1'b0;
        else if (queue_read)
            prefer_engine <= 1'b1;
        else if (engine_read_grant)
            prefer_engine <= 1'b0;

    descriptor_body_memory #(
        .INDEX_BITS(DESCRIPTOR_BITS), .DATA_BITS(BODY_BITS), .CHECK_BITS(BODY_CHECK), .SELECT_BITS(6),
        .TAG_BITS(1)
    ) bodies (
        .clock(clock),
        .reset(reset),
        .write_valid(take),
        .write_index(ready_index_0),
        .write_data({descriptor_class, descriptor_length, descriptor_last_page, descriptor_first_page}),
        .inject_arm(body_inject_arm),
        .inject_double(body_inject_double),
        .inject_bit0(body_inject_bit0),
        .inject_bit1(body_inject_bit1),
        .inject_done(body_inject_done),
        .read_valid(queue_read || engine_read_grant),
        .read_index(queue_read ? body_read_index : engine_index),
        .read_tag(!queue_read),
        .read_done(memory_done),
        .read_done_index(memory_done_index),
        .read_done_tag(memory_done_tag),
        .read_data(memory_data),
        .read_single_error(memory_single),
        .read_double_error(memory_double)
    );

    wire [PAGE_BITS-1:0]   memory_first  = memory_data[PAGE_BITS-1:0];
    wire [PAGE_BITS-1:0]   memory_last   = memory_data[2*PAGE_BITS-1:PAGE_BITS];
    wire [LENGTH_BITS-1:0] memory_length = memory_data[2*PAGE_BITS+LENGTH_BITS-1:2*PAGE_BITS];

    assign body_read_done       = memory_done && !memory_done_tag;
    assign body_read_first_page = memory_first;
    assign body_read_last_page  = memory_last;
    assign body_read_length     = memory_length;
    assign body_read_class      = memory_data[BODY_BITS-1:BODY_BITS-2];
    assign body_read_error      = memory_double;

    assign quarantine_push       = body_read_done && memory_double;
    assign quarantine_push_index = memory_done_index;

    assign event_body_corrected     = memory_done && memory_single;
    assign event_body_uncorrectable = memory_done && memory_double;

    wire engine_response = memory_done && memory_done_tag;

    // pages in a chain of a given length
    wire [THRESHOLDS:1] length_thresholds;

    genvar step;
    generate
        for (step = 1; step <= THRESHOLDS; step = step + 1) begin : threshold
            localparam [LENGTH_BITS-1:0] BYTES = PAGE_PAYLOAD * step;

            assign length_thresholds[step] = memory_length > BYTES;
        end
    endgenerate

    function [FREE_COUNT_BITS-1:0] chain_pages;
        input [THRESHOLDS:1] thresholds;
        integer index;
        begin
            chain_pages = {{(FREE_COUNT_BITS - 1){1'b0}}, 1'b1};
            for (index = 1; index <= THRESHOLDS; index = index + 1)
                chain_pages = chain_pages + {{(FREE_COUNT_BITS - 1){1'b0}}, thresholds[index]};
        end
    endfunction

    // engine
    wire free_broken = engine_state == ENGINE_WAIT && engine_response && memory_double;

    always @(posedge clock) begin
        if (reset) begin
            engine_state <= ENGINE_IDLE;
            free_valid   <= 1'b0;
        end else begin
            if (free_valid && free_ready)
                free_valid <= 1'b0;

            case (engine_state)
                ENGINE_IDLE:
                    if (start_free) begin
                        engine_index <= free_fifo[free_fifo_read];
                        engine_state <= ENGINE_READ;
                    end

                ENGINE_READ:
                    if (engine_read_grant)
                        engine_state <= ENGINE_WAIT;

                // an unreadable body has no chain to free, so the descriptor stays out of use
                ENGINE_WAIT:
                    if (engine_response) begin
                        free_first        <= memory_first;
                        engine_thresholds <= length_thresholds;
                        engine_state      <= memory_double ? ENGINE_IDLE : ENGINE_PUSH;
                    end

                ENGINE_PUSH: begin
                    free_count   <= chain_pages(engine_thresholds);
                    free_valid   <= 1'b1;
                    engine_state <= ENGINE_IDLE;
                end

                default:
                    engine_state <= ENGINE_IDLE;
            endcase
        end
    end

    // free-descriptor FIFO
    wire                       recycled_valid;
    wire [DESCRIPTOR_BITS-1:0] recycled_index;
    wire                       recycled_single, recycled_double;
    wire                       recycled_pop = recycled_valid && ready_count != 2'd2 && !reset;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [DESCRIPTOR_BITS:0]   recycled_count;
    /* verilator lint_on UNUSEDSIGNAL */

    secded_fifo #(.DATA_BITS(DESCRIPTOR_BITS), .DEPTH_BITS(DESCRIPTOR_BITS)) recycled (
        .clock(clock),
        .reset(reset),
        .push_valid(engine_push),
        .push_data(engine_index),
        .pop_ready(recycled_pop),
        .head_valid(recycled_valid),
        .head_data(recycled_index),
        .head_single_error(recycled_single),
        .head_double_error(recycled_double),
        .count(recycled_count),
        .inject_arm(free_inject_arm),
        .inject_double(free_inject_double),
        .inject_bit0(free_inject_bit0),
        .inject_bit1(free_inject_bit1),
        .inject_done(free_inject_done)
    );

    wire recycled_lost = recycled_pop && recycled_double;

    assign event_free_corrected     = recycled_pop && recycled_single;
    assign event_free_uncorrectable = recycled_lost;

    // prefetch, from the FIFO first, else from the high-water index
    wire high_water_fill = !recycled_valid && high_water_left && ready_count != 2'd2 && !reset;
    wire fill            = (recycled_pop && !recycled_double) || high_water_fill;
    wire [DESCRIPTOR_BITS-1:0] fill_index = recycled_valid ? recycled_index : high_water[DESCRIPTOR_BITS-1:0];

    always @(posedge clock)
        if (reset)
            high_water <= {(DESCRIPTOR_BITS + 1){1'b0}};
        else if (high_water_fill)
            high_water <= high_water + ONE;

    always @(posedge clock) begin
        if (reset)
            ready_count <= 2'd0;
        else
            case ({fill, take})
                2'b10: begin
                    if (ready_count == 2'd0)
                        ready_index_0 <= fill_index;
                    else
                        ready_index_1 <= fill_index;
                    ready_count <= ready_count + 2'd1;
                end
                2'b01: begin
                    ready_index_0 <= ready_index_1;
                    ready_count   <= ready_count - 2'd1;
                end
                2'b11: begin
                    if (ready_count == 2'd1)
                        ready_index_0 <= fill_index;
                    else begin
                        ready_index_0 <= ready_index_1;
                        ready_index_1 <= fill_index;
                    end
                end
                default: ;
            endcase
    end

    // counts
    always @(posedge clock) begin
        if (reset) begin
            free_descriptors <= DESCRIPTORS[DESCRIPTOR_BITS:0];
            quarantined      <= {(DESCRIPTOR_BITS + 1){1'b0}};
        end else begin
            free_descriptors <= free_descriptors - {{DESCRIPTOR_BITS{1'b0}}, take}
                                + {{DESCRIPTOR_BITS{1'b0}}, engine_push}
                                - {{DESCRIPTOR_BITS{1'b0}}, recycled_lost};
            quarantined      <= quarantined + {{DESCRIPTOR_BITS{1'b0}}, quarantine_new}
                                + {{DESCRIPTOR_BITS{1'b0}}, free_broken}
                                + {{DESCRIPTOR_BITS{1'b0}}, recycled_lost};
        end
    end

endmodule

`default_nettype wire
