// Core register block on the core side of the register bridge.
// It holds the core configuration (group table staging, weights, queue admission, ECC injection for the
// on-chip memories, queue flush), the event counters and the per-queue statistics, and runs one bus access
// at a time, answering in the third cycle after bus_valid (a group read-back waits for the table instead).
// Configuration, counters and statistics are cleared only by reset_configuration. The core reset only
// restarts the bus and drops a flush command not yet sent.
`default_nettype none

module core_registers #(
    parameter GROUP_BITS       = 12,
    parameter QUEUE_BITS       = 7,
    parameter STRETCH_CYCLES   = 8,
    parameter TABLE_WAIT_LIMIT = 64
) (
    input  wire                  clock,
    input  wire                  reset,
    input  wire                  reset_configuration,

    // register bus
    input  wire                  bus_valid,
    input  wire                  bus_write,
    input  wire [15:0]           bus_address,
    input  wire [31:0]           bus_write_data,
    output reg                   bus_done,
    output reg  [31:0]           bus_read_data,

    // group table
    output reg                   table_write_valid,
    output wire [GROUP_BITS-1:0] table_write_index,
    output wire [31:0]           table_write_bitmap,
    output reg                   table_read_valid,
    output wire [GROUP_BITS-1:0] table_read_index,
    input  wire                  table_read_done,
    input  wire [31:0]           table_read_bitmap,

    // configuration
    output reg  [11:0]           weights,
    output reg  [14:0]           queue_reserve,
    output reg  [14:0]           queue_limit,
    output reg  [59:0]           drop_threshold,
    output reg  [3:0]            inject_memory,
    output reg                   inject_arm,
    output reg                   inject_double,
    output reg  [6:0]            inject_bit0,
    output reg  [6:0]            inject_bit1,
    input  wire                  inject_done,

    // queue flush
    output reg                   flush_valid,
    output reg  [QUEUE_BITS-1:0] flush_queue,
    input  wire                  flush_busy,
    input  wire [(1<<QUEUE_BITS)-1:0] frozen_queues,

    // levels and events
    input  wire [14:0]           free_pages,
    input  wire [13:0]           free_descriptors,
    input  wire [13:0]           quarantined,
    input  wire [14:0]           pool_free,
    input  wire [18:0]           counter_events,
    input  wire [6:0]            fault_events,
    input  wire [7:0]            ecc_corrected,
    input  wire [7:0]            ecc_uncorrectable,
    input  wire [14:0]           lost_pages,
    input  wire                  enqueue_event,
    input  wire [QUEUE_BITS-1:0] enqueue_event_queue,
    input  wire                  refuse_event,
    input  wire [3:0]            threshold_drop_event,
    input  wire [QUEUE_BITS-1:0] refuse_event_queue,
    input  wire                  pick_event,
    input  wire [QUEUE_BITS-1:0] pick_event_queue,

    // interrupt levels toward the management domain
    output reg                   interrupt_quarantine,
    output reg                   interrupt_ecc,
    output reg                   interrupt_frozen
);

    localparam [15:0] ADDRESS_ECC_INJECT       = 16'h0008;
    localparam [15:0] ADDRESS_GROUP_INDEX      = 16'h0100;
    localparam [15:0] ADDRESS_GROUP_BITMAP     = 16'h0101;
    localparam [15:0] ADDRESS_GROUP_COMMAND    = 16'h0102;
    localparam [15:0] ADDRESS_WEIGHTS          = 16'h0104;
    localparam [15:0] ADDRESS_QUEUE_RESERVE    = 16'h0105;
    localparam [15:0] ADDRESS_QUEUE_LIMIT      = 16'h0106;
    localparam [15:0] ADDRESS_QUEUE_FLUSH      = 16'h0107;
    localparam [15:0] ADDRESS_FREE_PAGES       = 16'h0108;
    localparam [15:0] ADDRESS_FREE_DESCRIPTORS = 16'h0109;
    localparam [15:0] ADDRESS_QUARANTINED      = 16'h010A;
    localparam [15:0] ADDRESS_POOL_FREE        = 16'h010B;
    localparam [15:0] ADDRESS_FROZEN_QUEUES    = 16'h010C;
    localparam [15:0] ADDRESS_COUNTERS         = 16'h0110;
    localparam [15:0] ADDRESS_LOST_PAGES       = 16'h0123;
    localparam [15:0] ADDRESS_FAULT_COUNTERS   = 16'h0124;
    localparam [15:0] ADDRESS_DROP_THRESHOLD   = 16'h0130;
    localparam [15:0] ADDRESS_THRESHOLD_DROPS  = 16'h0134;
    localparam [31:0] NO_ANSWER                = 32'hDEADBEEF;
    localparam        COUNTERS                 = 19;
    localparam        FAULT_COUNTERS           = 7;
    localparam        ECC_CORRECTED            = 12;
    localparam        ECC_UNCORRECTABLE        = 13;
    localparam        QUEUES                   = 1 << QUEUE_BITS;
    localparam        STRETCH_BITS             = $clog2(STRETCH_CYCLES + 1);
    localparam        WAIT_BITS                = $clog2(TABLE_WAIT_LIMIT);

    // bus access, one at a time
    localparam IDLE = 3'd0, EXECUTE = 3'd1, SELECT = 3'd2, ANSWER = 3'd3, TABLE_WAIT = 3'd4;

    reg [2:0]           state;
    reg                 access_write;
    reg [15:0]          access_address;
    reg [31:0]          access_data;
    reg [WAIT_BITS-1:0] table_wait;

    wire execute = state == EXECUTE && !reset;

    wire [QUEUE_BITS-1:0] statistics_queue = access_address[QUEUE_BITS+1:2];
    wire                  statistics_range = access_address >= 16'h0400 && access_address < 16'h0400 + 4 * QUEUES;

    reg  [11:0]           group_index;
    reg  [31:0]           group_bitmap;

    wire group_command    = execute && access_write && access_address == ADDRESS_GROUP_COMMAND;
    wire group_write      = group_command && access_data == 32'd1;
    wire group_read       = group_command && access_data == 32'd2;

    wire threshold_address = access_address[15:2] == ADDRESS_DROP_THRESHOLD[15:2];
    wire drops_address     = access_address[15:2] == ADDRESS_THRESHOLD_DROPS[15:2];

    // configuration, kept across a core reset
    always @(posedge clock) begin
        if (reset_configuration) begin
            group_index   <= 12'd0;
            group_bitmap  <= 32'd0;
            weights       <= 12'h124;
            queue_reserve <= 15'd32;
            queue_limit   <= 15'd4096;
            drop_threshold <= {4{15'h7FFF}};
            inject_memory <= 4'd0;
            inject_arm    <= 1'b0;
            inject_double <= 1'b0;
            inject_bit0   <= 7'd0;
            inject_bit1   <= 7'd0;
        end else begin
            if (execute && access_write) begin
                case (access_address)
                    ADDRESS_GROUP_INDEX:   group_index   <= access_data[11:0];
                    ADDRESS_GROUP_BITMAP:  group_bitmap  <= access_data;
                    ADDRESS_WEIGHTS:       weights       <= access_data[11:0];
                    ADDRESS_QUEUE_RESERVE: queue_reserve <= access_data[14:0];
                    ADDRESS_QUEUE_LIMIT:   queue_limit   <= access_data[14:0];
                    ADDRESS_DROP_THRESHOLD:         drop_threshold[14:0]  <= access_data[14:0];
                    ADDRESS_DROP_THRESHOLD + 16'd1: drop_threshold[29:15] <= access_data[14:0];
                    ADDRESS_DROP_THRESHOLD + 16'd2: drop_threshold[44:30] <= access_data[14:0];
                    ADDRESS_DROP_THRESHOLD + 16'd3: drop_threshold[59:45] <= access_data[14:0];
                    default: ;
                endcase
            end
            if (state == TABLE_WAIT && table_read_done)
                group_bitmap <= table_read_bitmap;

            // a new setting written in the cycle of an earlier injection's done stays armed
            if (execute && access_write && access_address == ADDRESS_ECC_INJECT) begin
                inject_memory <= access_data[3:0];
                inject_double <= access_data[4];
                inject_bit0   <= access_data[11:5];
                inject_bit1   <= access_data[18:12];
                inject_arm    <= access_data[31] && access_data[3:0] >= 4'd1 && access_data[3:0] <= 4'd9;
            end else if (inject_done) begin
                inject_arm    <= 1'b0;
            end
        end
    end

    // queue flush: the queue manager raises flush_busy the cycle after flush_valid, so the two together
    // cover the whole flush and a second write in between is ignored as well
    wire flush_running = flush_valid || flush_busy;
    wire flush_write   = execute && access_write && access_address == ADDRESS_QUEUE_FLUSH && access_data[31];

    always @(posedge clock) begin
        if (reset_configuration)
            flush_queue <= {QUEUE_BITS{1'b0}};
        else if (flush_write && !flush_running)
            flush_queue <= access_data[QUEUE_BITS-1:0];
        if (reset)
            flush_valid <= 1'b0;
        else
            flush_valid <= flush_write && !flush_running;
    end

    assign table_write_index  = group_index[GROUP_BITS-1:0];
    assign table_write_bitmap = group_bitmap;
    assign table_read_index   = group_index[GROUP_BITS-1:0];

    // event counters
    function [3:0] ones;
        input [7:0] bits;
        integer position;
        begin
            ones = 4'd0;
            for (position = 0; position < 8; position = position + 1)
                ones = ones + {3'd0, bits[position]};
        end
    endfunction

    // bits 12 and 13 are left unused: the ECC counters add the number of memories reporting instead
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [COUNTERS-1:0]          events;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [FAULT_COUNTERS-1:0]    faults;
    reg  [3:0]                   corrected_step;
    reg  [3:0]                   uncorrectable_step;
    reg  [32*COUNTERS-1:0]       counters;
    reg  [32*FAULT_COUNTERS-1:0] fault_counters;

    always @(posedge clock) begin
        events             <= counter_events;
        faults             <= fault_events;
        corrected_step     <= ones(ecc_corrected);
        uncorrectable_step <= ones(ecc_uncorrectable);
    end

    genvar counter;
    generate
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : event_counters
            if (counter == ECC_CORRECTED || counter == ECC_UNCORRECTABLE) begin : ecc
                wire [3:0] step = counter == ECC_CORRECTED ? corrected_step : uncorrectable_step;

                always @(posedge clock)
                    if (reset_configuration)
                        counters[32*counter +: 32] <= 32'd0;
                    else
                        counters[32*counter +: 32] <= counters[32*counter +: 32] + {28'd0, step};
            end else begin : single
                always @(posedge clock)
                    if (reset_configuration)
                        counters[32*counter +: 32] <= 32'd0;
                    else if (events[counter])
                        counters[32*counter +: 32] <= counters[32*counter +: 32] + 32'd1;
            end
        end

        for (counter = 0; counter < FAULT_COUNTERS; counter = counter + 1) begin : fault_event_counters
            always @(posedge clock)
                if (reset_configuration)
                    fault_counters[32*counter +: 32] <= 32'd0;
                else if (faults[counter])
                    fault_counters[32*counter +: 32] <= fault_counters[32*counter +: 32] + 32'd1;
        end
    endgenerate

    // threshold drops per class
    reg  [3:0]   threshold_drops;
    reg  [127:0] threshold_counters;

    always @(posedge clock)
        threshold_drops <= threshold_drop_event;

    generate
        for (counter = 0; counter < 4; counter = counter + 1) begin : threshold_drop_counters
            always @(posedge clock)
                if (reset_configuration)
                    threshold_counters[32*counter +: 32] <= 32'd0;
                else if (threshold_drops[counter])
                    threshold_counters[32*counter +: 32] <= threshold_counters[32*counter +: 32] + 32'd1;
        end
    endgenerate

    // The allocator's own count of pages written off restarts at every core reset, so we add up its steps
    // here and keep the sum until the configuration reset like the other counters.
    reg [14:0] lost_pages_previous;
    reg [14:0] lost_pages_step;
    reg [31:0] lost_pages_total;

    always @(posedge clock) begin
        lost_pages_previous <= reset ? 15'd0 : lost_pages;
        lost_pages_step     <= lost_pages - lost_pages_previous;
        if (reset_configuration)
            lost_pages_total <= 32'd0;
        else
            lost_pages_total <= lost_pages_total + {17'd0, lost_pages_step};
    end

    // 0x0110..0x0122 map to counters 0..18 by flipping address bit 4
    wire       counter_range = access_address >= ADDRESS_COUNTERS && access_address < ADDRESS_COUNTERS + COUNTERS;
    wire [4:0] counter_index = {!access_address[4], access_address[3:0]};

    // 0x0124..0x012A map to fault counters 0..6, and 0x010C..0x010F to the four words of frozen_queues
    wire       fault_range   = access_address >= ADDRESS_FAULT_COUNTERS &&
                               access_address < ADDRESS_FAULT_COUNTERS + FAULT_COUNTERS;
    wire [2:0] fault_index   = access_address[2:0] - 3'd4;
    wire       frozen_range  = access_address >= ADDRESS_FROZEN_QUEUES &&
                               access_address < ADDRESS_FROZEN_QUEUES + QUEUES / 32;

    // per-queue statistics, cleared by a sweep after reset_configuration
    reg                  sweeping;
    reg [QUEUE_BITS-1:0] sweep_queue;

    always @(posedge clock) begin
        if (reset_configuration) begin
            sweeping    <= 1'b1;
            sweep_queue <= {QUEUE_BITS{1'b0}};
        end else if (sweeping) begin
            sweep_queue <= sweep_queue + 1'b1;
            if (sweep_queue == QUEUES[QUEUE_BITS-1:0] - 1'b1)
                sweeping <= 1'b0;
        end
    end

    wire [31:0] enqueued_count, refused_count, picked_count;

    queue_statistics #(.QUEUE_BITS(QUEUE_BITS)) enqueued (
        .clock(clock), .clear(sweeping), .clear_queue(sweep_queue),
        .event_valid(enqueue_event), .event_queue(enqueue_event_queue),
        .read_queue(statistics_queue), .read_count(enqueued_count)
    );

    queue_statistics #(.QUEUE_BITS(QUEUE_BITS)) refused (
        .clock(clock), .clear(sweeping), .clear_queue(sweep_queue),
        .event_valid(refuse_event), .event_queue(refuse_event_queue),
        .read_queue(statistics_queue), .read_count(refused_count)
    );

    queue_statistics #(.QUEUE_BITS(QUEUE_BITS)) picked (
        .clock(clock), .clear(sweeping), .clear_queue(sweep_queue),
        .event_valid(pick_event), .event_queue(pick_event_queue),
        .read_queue(statistics_queue), .read_count(picked_count)
    );

    // read data in two registered steps
    reg [31:0] selected;
    reg        selected_statistics;

    // The address holds from EXECUTE to ANSWER and the answer takes the select of the SELECT cycle, so the
    // range decodes are registered a cycle ahead to keep their compares out of the select.
    reg counter_read, fault_read, frozen_read, threshold_read, drops_read, flush_read;

    always @(posedge clock) begin
        counter_read   <= counter_range;
        fault_read     <= fault_range;
        frozen_read    <= frozen_range;
        threshold_read <= threshold_address;
        drops_read     <= drops_address;
        flush_read     <= access_address == ADDRESS_QUEUE_FLUSH;
    end

    // The single registers are selected a cycle ahead as well, apart from QUEUE_FLUSH, whose busy bit must
    // be sampled in the same cycle as FROZEN_QUEUES.
    reg [31:0] register_selected;

    always @(posedge clock)
        case (access_address)
            ADDRESS_ECC_INJECT:       register_selected <= {inject_arm, 12'd0, inject_bit1, inject_bit0, inject_double,
                                                            inject_memory};
            ADDRESS_GROUP_INDEX:      register_selected <= {20'd0, group_index};
            ADDRESS_GROUP_BITMAP:     register_selected <= group_bitmap;
            ADDRESS_GROUP_COMMAND:    register_selected <= 32'd0;
            ADDRESS_WEIGHTS:          register_selected <= {20'd0, weights};
            ADDRESS_QUEUE_RESERVE:    register_selected <= {17'd0, queue_reserve};
            ADDRESS_QUEUE_LIMIT:      register_selected <= {17'd0, queue_limit};
            ADDRESS_FREE_PAGES:       register_selected <= {17'd0, free_pages};
            ADDRESS_FREE_DESCRIPTORS: register_selected <= {18'd0, free_descriptors};
            ADDRESS_QUARANTINED:      register_selected <= {18'd0, quarantined};
            ADDRESS_POOL_FREE:        register_selected <= {17'd0, pool_free};
            ADDRESS_LOST_PAGES:       register_selected <= lost_pages_total;
            default:                  register_selected <= NO_ANSWER;
        endcase

    always @(posedge clock) begin
        selected_statistics <= statistics_range;
        if (counter_read)
            selected <= counters[32*counter_index +: 32];
        else if (fault_read)
            selected <= fault_counters[32*fault_index +: 32];
        else if (frozen_read)
            selected <= frozen_queues[32*access_address[QUEUE_BITS-6:0] +: 32];
        else if (threshold_read)
            selected <= {17'd0, drop_threshold[15*access_address[1:0] +: 15]};
        else if (drops_read)
            selected <= threshold_counters[32*access_address[1:0] +: 32];
        else if (flush_read)
            selected <= {flush_running, {31-QUEUE_BITS{1'b0}}, flush_queue};
        else
            selected <= register_selected;
    end

    reg [31:0] statistics_count;

    always @(*) begin
        case (access_address[1:0])
            2'd0:    statistics_count = enqueued_count;
            2'd1:    statistics_count = refused_count;
            2'd2:    statistics_count = picked_count;
            default: statistics_count = NO_ANSWER;
        endcase
    end

    // access sequence
    always @(posedge clock) begin
        if (reset) begin
            state             <= IDLE;
            bus_done          <= 1'b0;
            table_write_valid <= 1'b0;
            table_read_valid  <= 1'b0;
        end else begin
            bus_done          <= 1'b0;
            table_write_valid <= group_write;
            table_read_valid  <= group_read;
            case (state)
                IDLE:
                    if (bus_valid) begin
                        access_write   <= bus_write;
                        access_address <= bus_address;
                        access_data    <= bus_write_data;
                        state          <= EXECUTE;
                    end
                EXECUTE: begin
                    table_wait <= {WAIT_BITS{1'b0}};
                    state      <= group_read ? TABLE_WAIT : SELECT;
                end
                SELECT:
                    state <= ANSWER;
                ANSWER: begin
                    bus_done      <= 1'b1;
                    bus_read_data <= access_write ? 32'd0 :
                                     selected_statistics ? statistics_count : selected;
                    state         <= IDLE;
                end
                default: begin
                    // The splitter answers a read-back within a few cycles. The limit only guards the bus.
                    table_wait <= table_wait + 1'b1;
                    if (table_read_done || table_wait == TABLE_WAIT_LIMIT[WAIT_BITS-1:0] - 1'b1) begin
                        bus_done      <= 1'b1;
                        bus_read_data <= 32'd0;
                        state         <= IDLE;
                    end
                end
            endcase
        end
    end

    initial bus_read_data = 32'd0;

    // interrupt levels, stretched so the management clock sees every one
    reg [STRETCH_BITS-1:0] ecc_stretch;
    reg [STRETCH_BITS-1:0] quarantine_stretch;
    reg [STRETCH_BITS-1:0] frozen_stretch;
    reg [13:0]             quarantined_previous;
    reg                    ecc_event;
    reg                    quarantine_event;

    // faults[0] is the registered queue-frozen event, the same one that QUEUES_FROZEN counts
    wire frozen_event = faults[0];

    always @(posedge clock) begin
        quarantined_previous <= quarantined;
        ecc_event            <= |ecc_uncorrectable;
        quarantine_event     <= quarantined > quarantined_previous;
        if (reset_configuration) begin
            ecc_stretch          <= {STRETCH_BITS{1'b0}};
            quarantine_stretch   <= {STRETCH_BITS{1'b0}};
            frozen_stretch       <= {STRETCH_BITS{1'b0}};
            interrupt_ecc        <= 1'b0;
            interrupt_quarantine <= 1'b0;
            interrupt_frozen     <= 1'b0;
        end else begin
            if (ecc_event)
                ecc_stretch <= STRETCH_CYCLES[STRETCH_BITS-1:0];
            else if (ecc_stretch != {STRETCH_BITS{1'b0}})
                ecc_stretch <= ecc_stretch - 1'b1;
            if (quarantine_event)
                quarantine_stretch <= STRETCH_CYCLES[STRETCH_BITS-1:0];
            else if (quarantine_stretch != {STRETCH_BITS{1'b0}})
                quarantine_stretch <= quarantine_stretch - 1'b1;
            if (frozen_event)
                frozen_stretch <= STRETCH_CYCLES[STRETCH_BITS-1:0];
            else if (frozen_stretch != {STRETCH_BITS{1'b0}})
                frozen_stretch <= frozen_stretch - 1'b1;
            interrupt_ecc        <= ecc_event || ecc_stretch != {STRETCH_BITS{1'b0}};
            interrupt_quarantine <= quarantine_event || quarantine_stretch != {STRETCH_BITS{1'b0}};
            interrupt_frozen     <= frozen_event || frozen_stretch != {STRETCH_BITS{1'b0}};
        end
    end

endmodule

`default_nettype wire
