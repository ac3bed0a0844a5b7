// SRAM controller: request scheduling, SECDED, cell reads into the link buffers
`default_nettype none

// Requests wait in small queues, and a selector moves the next ordinary and the next
// expedited cell into job registers. The scheduler serves whole cells, expedited first, in a
// read phase that yields to waiting writes after READ_BATCH words, and writes in a write
// phase that yields to waiting cells after WRITE_BATCH, with one idle cycle at each turn from
// reads to writes. Read words go through sram_cell_builder into the link cell buffers. A flush
// from the core drops every queued request, lets the pipeline empty and then bumps the epoch.
module sram_controller #(
    parameter READ_LATENCY = 4,
    parameter READ_BATCH   = 16,
    parameter WRITE_BATCH  = 8,
    parameter COUNT_BITS   = 32
) (
    input  wire                  clock,
    input  wire                  reset,

    // write requests {address, data}
    input  wire                  write_request_valid,
    output wire                  write_request_ready,
    input  wire [83:0]           write_request_data,
    input  wire                  write_request_writer_reset,

    // ordinary cell reads
    input  wire                  read_request_valid,
    output wire                  read_request_ready,
    input  wire [67:0]           read_request_data,
    input  wire                  read_request_writer_reset,

    // expedited cell reads
    input  wire                  expedite_request_valid,
    output wire                  expedite_request_ready,
    input  wire [67:0]           expedite_request_data,
    input  wire                  expedite_request_writer_reset,

    // completions {epoch, descriptor, data_error}
    output wire                  completion_valid,
    input  wire                  completion_ready,
    output wire [15:0]           completion_data,
    input  wire                  completion_reader_reset,

    // flush handshake and status
    input  wire                  flush_request,
    output reg                   flush_acknowledge,
    output reg  [1:0]            epoch,
    output reg                   flush_toggle,
    output reg                   core_reset_request,

    // error injection
    input  wire                  inject_arm,
    input  wire                  inject_double,
    input  wire [6:0]            inject_bit0,
    input  wire [6:0]            inject_bit1,
    output reg                   inject_applied,

    // SRAM, registered once more in the I/O cells
    output reg  [19:0]           sram_address,
    output reg                   sram_chip_enable_n,
    output reg                   sram_write_n,
    output wire                  sram_advance_n,
    output wire                  sram_clock_enable_n,
    output wire [7:0]            sram_byte_write_n,
    output wire                  sram_output_enable_n,
    output reg  [71:0]           sram_write_data,
    output reg                   sram_data_enable,
    output wire [7:0]            sram_drive_lane_n,
    input  wire [71:0]           sram_read_data,

    // link cell buffers
    output wire [3:0]            buffer_payload_write,
    output wire [6:0]            buffer_payload_address,
    output wire [63:0]           buffer_payload_data,
    output wire [3:0]            buffer_header_write,
    output wire [3:0]            buffer_header_slot,
    output wire [63:0]           buffer_header_data,
    output wire [2:0]            buffer_header_words,
    input  wire [15:0]           buffer_ordinary_committed,
    input  wire [15:0]           buffer_ordinary_released,
    input  wire [11:0]           buffer_expedite_committed,
    input  wire [11:0]           buffer_expedite_released,

    // counts, never reset (they cross to other domains as gray code)
    output reg  [15:0]           writes_done,
    output reg  [COUNT_BITS-1:0] count_corrected,
    output reg  [COUNT_BITS-1:0] count_uncorrectable,
    output reg  [COUNT_BITS-1:0] count_words_written,
    output reg  [COUNT_BITS-1:0] count_words_read,
    output reg  [COUNT_BITS-1:0] count_turnarounds,
    output reg  [COUNT_BITS-1:0] count_cycles_busy
);

    // read request fields
    localparam REQUEST_LINK       = 65;
    localparam REQUEST_QUEUE      = 58;
    localparam REQUEST_SEQUENCE   = 46;
    localparam REQUEST_ADDRESS    = 26;
    localparam REQUEST_WORDS      = 23;
    localparam REQUEST_BYTES      = 17;
    localparam REQUEST_FIRST      = 16;
    localparam REQUEST_LAST       = 15;
    localparam REQUEST_DESCRIPTOR = 2;

    localparam EXPEDITE_BASE = 2'b10;

    // constant SRAM controls
    assign sram_advance_n       = 1'b0;
    assign sram_clock_enable_n  = 1'b0;
    assign sram_byte_write_n    = 8'h00;
    assign sram_output_enable_n = 1'b0;

    // synchronizers
    wire flush_request_sync;
    wire inject_arm_sync;

    sync_bit flush_sync (
        .clock    (clock),
        .reset    (1'b0),
        .data_in  (flush_request),
        .data_out (flush_request_sync)
    );

    sync_bit inject_sync (
        .clock    (clock),
        .reset    (1'b0),
        .data_in  (inject_arm),
        .data_out (inject_arm_sync)
    );

    // request queues; a read of another epoch is dropped on entry, a cycle after it is taken
    reg  flushing;
    reg  flush_done;
    reg  flush_bumped;
    reg  settled;

    // Requests are dropped until the acknowledge rises, not only until the pipeline has drained, so
    // that nothing taken during a flush is executed after it.
    wire flush_clear = flushing || flush_done || flush_bumped;

    wire write_pop;
    wire ordinary_pop;
    wire expedite_pop;

    wire        write_head_valid;
    wire [83:0] write_head;
    wire        write_queue_ready;
    wire        ordinary_head_valid;
    wire [67:0] ordinary_head;
    wire        ordinary_queue_ready;
    wire        expedite_head_valid;
    wire [67:0] expedite_head;
    wire        expedite_queue_ready;

    // No request is taken while either side is in reset. The queues' ready flags, which the reset clears, stop
    // the FIFO read pointers, because a reset term here would step them as it asserts.
    assign write_request_ready    = write_queue_ready && !write_request_writer_reset;
    assign read_request_ready     = ordinary_queue_ready && !read_request_writer_reset;
    assign expedite_request_ready = expedite_queue_ready && !expedite_request_writer_reset;

    sram_request_queue #(
        .WIDTH       (84),
        .CHECK_EPOCH (0)
    ) write_queue (
        .clock     (clock),
        .reset     (reset),
        .clear     (flush_clear || write_request_writer_reset),
        .epoch     (epoch),
        .in_valid  (write_request_valid && !write_request_writer_reset),
        .in_ready  (write_queue_ready),
        .in_data   (write_request_data),
        .out_valid (write_head_valid),
        .out_data  (write_head),
        .out_pop   (write_pop)
    );

    sram_request_queue #(
        .WIDTH       (68),
        .CHECK_EPOCH (1)
    ) ordinary_queue (
        .clock     (clock),
        .reset     (reset),
        .clear     (flush_clear || read_request_writer_reset),
        .epoch     (epoch),
        .in_valid  (read_request_valid && !read_request_writer_reset),
        .in_ready  (ordinary_queue_ready),
        .in_data   (read_request_data),
        .out_valid (ordinary_head_valid),
        .out_data  (ordinary_head),
        .out_pop   (ordinary_pop)
    );

    sram_request_queue #(
        .WIDTH       (68),
        .CHECK_EPOCH (1)
    ) expedite_queue (
        .clock     (clock),
        .reset     (reset),
        .clear     (flush_clear || expedite_request_writer_reset),
        .epoch     (epoch),
        .in_valid  (expedite_request_valid && !expedite_request_writer_reset),
        .in_ready  (expedite_queue_ready),
        .in_data   (expedite_request_data),
        .out_valid (expedite_head_valid),
        .out_data  (expedite_head),
        .out_pop   (expedite_pop)
    );

    // link buffer room, registered on the way back across the die
    reg [15:0] ordinary_committed;
    reg [15:0] ordinary_released;
    reg [11:0] expedite_committed;
    reg [11:0] expedite_released;

    always @(posedge clock) begin
        ordinary_committed <= buffer_ordinary_committed;
        ordinary_released  <= buffer_ordinary_released;
        expedite_committed <= buffer_expedite_committed;
        expedite_released  <= buffer_expedite_released;
    end

    // Cells issued per link, as cell-buffer pointers. After a reset or a flush they adopt
    // the committed pointers, because cells in flight or waiting were dropped.
    reg [3:0] ordinary_issued [0:3];
    reg [2:0] expedite_issued [0:3];
    reg [3:0] ordinary_room;
    reg [3:0] expedite_room;
    reg [2:0] settle_count;

    wire [1:0] ordinary_head_link = ordinary_head[REQUEST_LINK +: 2];
    wire [1:0] expedite_head_link = expedite_head[REQUEST_LINK +: 2];

    wire select_ordinary;
    wire select_expedite;

    integer link;
    always @(posedge clock) begin
        if (reset || flush_done)
            settle_count <= 3'd0;
        else if (settle_count != 3'd7)
            settle_count <= settle_count + 3'd1;
        settled <= !reset && !flush_done && settle_count == 3'd7;

        // The room flag counts the cell selected in this cycle. A head is offered at most every other
        // cycle, so no other cell of the link can be selected before the flag is seen, and all eight
        // slots fill.
        for (link = 0; link < 4; link = link + 1) begin
            if (!settled) begin
                ordinary_issued[link] <= ordinary_committed[4*link +: 4];
                expedite_issued[link] <= expedite_committed[3*link +: 3];
            end else begin
                if (select_ordinary && ordinary_head_link == link[1:0])
                    ordinary_issued[link] <= ordinary_issued[link] + 4'd1;
                if (select_expedite && expedite_head_link == link[1:0])
                    expedite_issued[link] <= expedite_issued[link] + 3'd1;
            end
            // Both outcomes are compared ahead and the selection only picks one, because the select
            // comes late in the cycle.
            ordinary_room[link] <= settled &&
                (select_ordinary && ordinary_head_link == link[1:0] ?
                 ordinary_issued[link] - ordinary_released[4*link +: 4] + 4'd1 < 4'd8 :
                 ordinary_issued[link] - ordinary_released[4*link +: 4] < 4'd8);
            expedite_room[link] <= settled &&
                (select_expedite && expedite_head_link == link[1:0] ?
                 expedite_issued[link] - expedite_released[3*link +: 3] + 3'd1 < 3'd4 :
                 expedite_issued[link] - expedite_released[3*link +: 3] < 3'd4);
        end
    end

    // cells in flight and completions reserved, counted from the cell's first read
    reg [5:0] cells_in_flight;
    reg [5:0] completions_reserved;
    reg       cells_room;
    reg       completions_room;
    wire      cell_done;
    wire      completion_push;
    reg       completion_left;
    reg       take_expedite;
    reg       take_ordinary;
    reg       take_cell;
    reg       select_write;
    reg       select_take;
    reg       select_continue;
    reg       select_turnaround;
    wire      select_last;

    // the limits leave room for the two job registers and the cell being taken, which are
    // not counted yet
    always @(posedge clock) begin
        if (reset) begin
            cells_in_flight      <= 6'd0;
            completions_reserved <= 6'd0;
            cells_room           <= 1'b0;
            completions_room     <= 1'b0;
        end else begin
            cells_in_flight      <= cells_in_flight + {5'd0, select_take} - {5'd0, cell_done};
            completions_reserved <= completions_reserved + {5'd0, select_last} - {5'd0, completion_left};
            cells_room           <= cells_in_flight < 6'd28;
            completions_room     <= completions_reserved < 6'd28;
        end
    end

    // Job registers hold the next ordinary and the next expedited cell, so the choice of
    // the next SRAM command depends on register bits only.
    reg        ordinary_job_valid;
    reg [67:0] ordinary_job;
    reg [3:0]  ordinary_job_slot;
    reg        expedite_job_valid;
    reg [67:0] expedite_job;
    reg [3:0]  expedite_job_slot;

    // Head checks are registered, and a head is checked again after every pop, so a queue
    // offers a cell at most every other cycle. That is enough, because a job register can
    // only be emptied that fast by cells of one word.
    reg ordinary_head_ok;
    reg expedite_head_ok;

    always @(posedge clock) begin
        ordinary_head_ok <= ordinary_head_valid && !ordinary_pop && !read_request_writer_reset &&
                            ordinary_room[ordinary_head_link] &&
                            (completions_room || !ordinary_head[REQUEST_LAST]);
        expedite_head_ok <= expedite_head_valid && !expedite_pop && !expedite_request_writer_reset &&
                            expedite_room[expedite_head_link] &&
                            (completions_room || !expedite_head[REQUEST_LAST]);
    end

    assign select_ordinary = settled && !flushing && !ordinary_job_valid && ordinary_head_ok && cells_room;
    assign select_expedite = settled && !flushing && !expedite_job_valid && expedite_head_ok && cells_room;
    assign ordinary_pop    = select_ordinary;
    assign expedite_pop    = select_expedite;

    always @(posedge clock) begin
        if (reset || flushing) begin
            ordinary_job_valid <= 1'b0;
            expedite_job_valid <= 1'b0;
        end else begin
            if (select_ordinary)
                ordinary_job_valid <= 1'b1;
            else if (take_ordinary)
                ordinary_job_valid <= 1'b0;
            if (select_expedite)
                expedite_job_valid <= 1'b1;
            else if (take_expedite)
                expedite_job_valid <= 1'b0;
        end
        if (select_ordinary) begin
            ordinary_job      <= ordinary_head;
            ordinary_job_slot <= {1'b0, ordinary_issued[ordinary_head_link][2:0]};
        end
        if (select_expedite) begin
            expedite_job      <= expedite_head;
            expedite_job_slot <= {EXPEDITE_BASE, expedite_issued[expedite_head_link][1:0]};
        end
    end

    // Command scheduling. A read phase ends with one idle cycle even when the bus was idle
    // already, which costs nothing and keeps the last command out of the decision. Cells
    // are read only in the read phase, so cell_active is never set in the write phase.
    reg  mode_write;
    reg  cell_active;
    reg  read_batch_open;
    reg  write_batch_open;
    reg  command_read;
    reg  issue_write;
    reg  turnaround;
    reg  write_phase_next;

    // The two phase terms are kept as nets. Mapped as one cone with the rest, the decision
    // came out four LUT levels deep and set the clock.
    wire jobs_waiting = expedite_job_valid || ordinary_job_valid;

    (* keep *) wire write_phase_takes = (expedite_job_valid || ordinary_job_valid) &&
                                        !(write_head_valid && write_batch_open);
    (* keep *) wire read_phase_takes  = expedite_job_valid ||
                                        (ordinary_job_valid && (!write_head_valid || read_batch_open));

    always @(*) begin
        take_cell        = !mode_write && !cell_active && read_phase_takes;
        take_expedite    = expedite_job_valid && !mode_write && !cell_active;
        take_ordinary    = take_cell && !expedite_job_valid;
        issue_write      = mode_write && write_head_valid && (write_batch_open || !jobs_waiting);
        turnaround       = !mode_write && !cell_active && !read_phase_takes && write_head_valid;
        write_phase_next = mode_write ? !write_phase_takes : turnaround;
    end

    assign write_pop = issue_write;

    // the cell a take starts is the expedited job whenever there is one
    wire [67:0] take_job   = expedite_job_valid ? expedite_job : ordinary_job;
    wire [2:0]  take_words = take_job[REQUEST_WORDS +: 3];
    wire [3:0]  take_slot  = expedite_job_valid ? expedite_job_slot : ordinary_job_slot;

    // words left in the cell, the only cell state that the decision needs
    reg [2:0] cell_words_left;

    always @(posedge clock) begin
        if (reset)
            cell_active <= 1'b0;
        else if (take_cell)
            cell_active <= take_words > 3'd1;
        else if (cell_active)
            cell_active <= cell_words_left > 3'd1;

        if (take_cell)
            cell_words_left <= take_words - 3'd1;
        else if (cell_active)
            cell_words_left <= cell_words_left - 3'd1;
    end

    // The decision only sets select registers. The candidates are registered beside them
    // and the cell in progress is advanced a cycle later, so no wide mux or register enable
    // hangs on the decision itself.
    reg [19:0] candidate_write_address;
    reg [67:0] candidate;
    reg [3:0]  candidate_slot;

    always @(posedge clock) begin
        if (reset) begin
            select_write      <= 1'b0;
            select_take       <= 1'b0;
            select_continue   <= 1'b0;
            select_turnaround <= 1'b0;
        end else begin
            select_write      <= issue_write;
            select_take       <= take_cell;
            select_continue   <= cell_active;
            select_turnaround <= turnaround;
        end
        candidate_write_address <= write_head[83:64];
        candidate               <= take_job;
        candidate_slot          <= take_slot;
    end

    wire [19:0] candidate_address    = candidate[REQUEST_ADDRESS +: 20];
    wire [2:0]  candidate_words      = candidate[REQUEST_WORDS +: 3];
    wire [5:0]  candidate_bytes      = candidate[REQUEST_BYTES +: 6];
    wire [1:0]  candidate_link       = candidate[REQUEST_LINK +: 2];
    wire        candidate_last       = candidate[REQUEST_LAST];
    wire [3:0]  candidate_byte_count = candidate_bytes > 6'd8 ? 4'd8 : candidate_bytes[3:0];

    // cell in progress
    reg [19:0] cell_address;
    reg [2:0]  cell_remaining;
    reg [2:0]  cell_index;
    reg [5:0]  cell_bytes_left;
    reg [1:0]  cell_link;
    reg [3:0]  cell_slot;
    wire [3:0] cell_byte_count = cell_bytes_left > 6'd8 ? 4'd8 : cell_bytes_left[3:0];

    // the address pins show cell_address when idle, so it leaves reset known
    always @(posedge clock) begin
        if (reset)
            cell_address    <= 20'd0;
        else if (select_take)
            cell_address    <= {candidate_address[19:6], candidate_address[5:0] + 6'd1};
        else if (select_continue)
            cell_address    <= {cell_address[19:6], cell_address[5:0] + 6'd1};

        if (select_take) begin
            cell_remaining  <= candidate_words - 3'd1;
            cell_index      <= 3'd1;
            cell_bytes_left <= candidate_bytes > 6'd8 ? candidate_bytes - 6'd8 : 6'd0;
            cell_link       <= candidate_link;
            cell_slot       <= candidate_slot;
        end else if (select_continue) begin
            cell_remaining  <= cell_remaining - 3'd1;
            cell_index      <= cell_index + 3'd1;
            cell_bytes_left <= cell_bytes_left > 6'd8 ? cell_bytes_left - 6'd8 : 6'd0;
        end
    end

    // Phase state. A read phase closes once READ_BATCH words were read while writes wait,
    // a write phase after WRITE_BATCH writes while cells wait. Both counts lag the decision
    // by a cycle, so a phase can run one cell or one write longer.
    reg [5:0] read_words;
    reg [3:0] write_count;
    wire [5:0] read_words_next = read_words + {3'd0, candidate_words};

    always @(posedge clock) begin
        if (reset) begin
            mode_write       <= 1'b0;
            read_words       <= 6'd0;
            write_count      <= 4'd0;
            read_batch_open  <= 1'b1;
            write_batch_open <= 1'b1;
        end else begin
            mode_write <= write_phase_next;

            if (mode_write && write_phase_takes) begin
                read_words      <= 6'd0;
                read_batch_open <= 1'b1;
            end else if (select_take) begin
                read_words      <= read_words_next < READ_BATCH ? read_words_next : READ_BATCH[5:0];
                read_batch_open <= read_words_next < READ_BATCH;
            end

            if (turnaround) begin
                write_count      <= 4'd0;
                write_batch_open <= 1'b1;
            end else if (select_write && write_batch_open) begin
                write_count      <= write_count + 4'd1;
                write_batch_open <= write_count < WRITE_BATCH - 1;
            end
        end
    end

    // SRAM command and read tag
    reg        command_write;
    reg [14:0] command_tag;
    reg        command_turnaround;
    reg        reads_before;
    reg        command_after_reads;

    always @(posedge clock) begin
        if (reset) begin
            sram_chip_enable_n  <= 1'b1;
            sram_write_n        <= 1'b1;
            command_read        <= 1'b0;
            command_write       <= 1'b0;
            command_turnaround  <= 1'b0;
            reads_before        <= 1'b0;
            command_after_reads <= 1'b0;
        end else begin
            sram_chip_enable_n  <= !(select_take || select_continue || select_write);
            sram_write_n        <= !select_write;
            command_read        <= select_take || select_continue;
            command_write       <= select_write;
            command_turnaround  <= select_turnaround;
            command_after_reads <= select_write && reads_before;
            if (select_take || select_write)
                reads_before <= select_take;
        end

        if (select_write)
            sram_address <= candidate_write_address;
        else if (select_take)
            sram_address <= candidate_address;
        else
            sram_address <= cell_address;

        if (select_take)
            command_tag <= {1'b1, candidate_words <= 3'd1, 3'd0, candidate_byte_count, candidate_link, candidate_slot};
        else
            command_tag <= {1'b0, cell_remaining == 3'd1, cell_index, cell_byte_count, cell_link, cell_slot};
    end

    // read tags wait for the data
    reg        tag_valid [1:READ_LATENCY];
    reg [14:0] tag_delay [1:READ_LATENCY];

    integer stage;
    always @(posedge clock) begin
        if (reset) begin
            for (stage = 1; stage <= READ_LATENCY; stage = stage + 1)
                tag_valid[stage] <= 1'b0;
        end else begin
            tag_valid[1] <= command_read;
            for (stage = 2; stage <= READ_LATENCY; stage = stage + 1)
                tag_valid[stage] <= tag_valid[stage-1];
        end
        tag_delay[1] <= command_tag;
        for (stage = 2; stage <= READ_LATENCY; stage = stage + 1)
            tag_delay[stage] <= tag_delay[stage-1];
    end

    // cell metadata for the builder
    wire [50:0] meta_head;
    wire        meta_pop;
    wire        meta_empty;

    assign select_last = select_take && candidate_last;

    sram_queue #(
        .WIDTH      (51),
        .DEPTH_BITS (5)
    ) meta_queue (
        .clock     (clock),
        .reset     (reset),
        .push      (select_take),
        .push_data ({candidate_link, candidate_slot, candidate_words, candidate_bytes,
                     candidate[REQUEST_FIRST], candidate_last,
                     candidate[REQUEST_QUEUE +: 7], candidate[REQUEST_SEQUENCE +: 12],
                     candidate[REQUEST_DESCRIPTOR +: 13], candidate[1:0]}),
        .pop       (meta_pop),
        .empty     (meta_empty),
        .head      (meta_head)
    );

    wire event_corrected;
    wire event_uncorrectable;
    wire [15:0] built_completion;

    sram_cell_builder builder (
        .clock                  (clock),
        .reset                  (reset),
        .word_valid             (tag_valid[READ_LATENCY]),
        .word_tag               (tag_delay[READ_LATENCY]),
        .word_data              (sram_read_data),
        .meta_head              (meta_head),
        .meta_pop               (meta_pop),
        .buffer_payload_write   (buffer_payload_write),
        .buffer_payload_address (buffer_payload_address),
        .buffer_payload_data    (buffer_payload_data),
        .buffer_header_write    (buffer_header_write),
        .buffer_header_slot     (buffer_header_slot),
        .buffer_header_data     (buffer_header_data),
        .buffer_header_words    (buffer_header_words),
        .cell_done              (cell_done),
        .completion_push        (completion_push),
        .completion_data        (built_completion),
        .event_corrected        (event_corrected),
        .event_uncorrectable    (event_uncorrectable)
    );

    // Completions wait here for the core. While the core is in reset or a flush runs they are
    // all stale, so they are dropped rather than left to block the pipeline.
    wire        completion_empty;
    wire [15:0] completion_head;
    reg         completion_held;
    reg  [15:0] completion_hold;
    wire        completion_drop  = flushing || completion_reader_reset;
    wire        completion_leave = completion_held && (completion_ready || completion_drop);

    // The queue refills the output register only when it is empty, so completion_ready, which
    // comes through the FIFO full compare, reaches two flops and nothing else. That limits the
    // output to one completion every other cycle.
    wire completion_take = !completion_held && !completion_empty;

    sram_queue #(
        .WIDTH      (16),
        .DEPTH_BITS (5)
    ) completion_queue (
        .clock     (clock),
        .reset     (reset),
        .push      (completion_push),
        .push_data (built_completion),
        .pop       (completion_take),
        .empty     (completion_empty),
        .head      (completion_head)
    );

    // output register; the reservation count drops a cycle after a completion leaves
    always @(posedge clock) begin
        if (reset) begin
            completion_held <= 1'b0;
            completion_left <= 1'b0;
        end else begin
            completion_held <= completion_take || (completion_held && !completion_leave);
            completion_left <= completion_leave;
        end
        if (completion_take)
            completion_hold <= completion_head;
    end

    assign completion_valid = completion_held && !completion_drop;
    assign completion_data  = completion_hold;

    // write data two cycles after the address, with injected errors
    reg        write_valid_1;
    reg        write_valid_2;
    reg        write_valid_3;
    reg [63:0] write_data_1;
    reg [71:0] inject_mask;
    wire [71:0] write_word_3;

    sram_ecc_encode encode (
        .clock    (clock),
        .in_data  (write_data_1),
        .out_word (write_word_3)
    );

    wire inject_now = write_valid_3 && inject_arm_sync && !inject_applied;

    // one drive enable per byte lane, each its own flop next to its nine pins
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : drive_lane
            keep_register enable (
                .clock(clock), .data_in(reset || !write_valid_3), .data_out(sram_drive_lane_n[lane])
            );
        end
    endgenerate

    integer position;
    always @(posedge clock) begin
        if (reset) begin
            write_valid_1    <= 1'b0;
            write_valid_2    <= 1'b0;
            write_valid_3    <= 1'b0;
            sram_data_enable <= 1'b0;
        end else begin
            write_valid_1    <= issue_write;
            write_valid_2    <= write_valid_1;
            write_valid_3    <= write_valid_2;
            sram_data_enable <= write_valid_3;
        end
        write_data_1    <= write_head[63:0];
        sram_write_data <= write_word_3 ^ (inject_now ? inject_mask : 72'd0);
        for (position = 0; position < 72; position = position + 1)
            inject_mask[position] <= inject_bit0 == position[6:0] || (inject_double && inject_bit1 == position[6:0]);
    end

    // The injection and flush handshake levels live through a reset, so they take it through two flip-flops.
    (* async_reg = "true" *) reg [1:0] reset_stages;
    wire reset_clocked = reset_stages[1];

    initial reset_stages = 2'b11;

    always @(posedge clock)
        reset_stages <= {reset_stages[0], reset};

    // A reset adopts the arm level, so an arm pending over a reset is acknowledged unused.
    always @(posedge clock) begin
        if (reset_clocked)
            inject_applied <= inject_arm_sync;
        else if (!inject_arm_sync)
            inject_applied <= 1'b0;
        else if (inject_now)
            inject_applied <= 1'b1;
    end

    // Flush handshake. The flush also waits until the dropped completions have left, so none of
    // the old epoch follows the acknowledge.
    wire write_in_flight = select_write || command_write || write_valid_1 || write_valid_2 || write_valid_3;
    wire drained = !cell_active && !select_take && !select_continue && cells_in_flight == 6'd0 &&
                   meta_empty && !write_in_flight && completion_empty && !completion_held;

    always @(posedge clock) begin
        if (reset) begin
            flushing           <= 1'b0;
            flush_done         <= 1'b0;
            flush_bumped       <= 1'b0;
            epoch              <= 2'd0;
            core_reset_request <= 1'b1;
        end else begin
            flush_done   <= 1'b0;
            flush_bumped <= flush_done;
            if (!flushing && !flush_done && !flush_bumped && flush_request_sync && !flush_acknowledge)
                flushing <= 1'b1;
            if (flushing && drained) begin
                flushing   <= 1'b0;
                flush_done <= 1'b1;
                epoch      <= epoch + 2'd1;
            end
            if (flush_bumped || write_request_writer_reset)
                core_reset_request <= 1'b0;
        end

        if (reset_clocked || flush_bumped)
            flush_acknowledge <= flush_request_sync;
        else if (!flush_request_sync)
            flush_acknowledge <= 1'b0;
    end

    // The cell buffers take a flush as the point after which no read of the old epoch commits. The
    // toggle has no reset, because a reset alone drains nothing.
    initial flush_toggle = 1'b0;

    always @(posedge clock)
        if (flush_done)
            flush_toggle <= !flush_toggle;

    // counts
    initial begin
        writes_done         = 16'd0;
        count_corrected     = {COUNT_BITS{1'b0}};
        count_uncorrectable = {COUNT_BITS{1'b0}};
        count_words_written = {COUNT_BITS{1'b0}};
        count_words_read    = {COUNT_BITS{1'b0}};
        count_turnarounds   = {COUNT_BITS{1'b0}};
        count_cycles_busy   = {COUNT_BITS{1'b0}};
    end

    always @(posedge clock) begin
        if (sram_data_enable) begin
            writes_done         <= writes_done + 16'd1;
            count_words_written <= count_words_written + 1'b1;
        end
        if (command_read)
            count_words_read <= count_words_read + 1'b1;
        if (command_after_reads)
            count_turnarounds <= count_turnarounds + 1'b1;
        if (command_read || command_write || command_turnaround)
            count_cycles_busy <= count_cycles_busy + 1'b1;
        if (event_corrected)
            count_corrected <= count_corrected + 1'b1;
        if (event_uncorrectable)
            count_uncorrectable <= count_uncorrectable + 1'b1;
    end

endmodule

`default_nettype wire
