// Reference-count read-modify-write, one request per cycle over four banks of SECDED count words.
// Stages: 0 arbitration, 1 EBR read, 2 EBR output register, 3 correct, 4 update, 5 encode and write.
// The RAM word read in stage 1 misses the results of the four requests ahead, so the update takes the
// youngest matching result of the write stage or of a three-deep history of written results instead.
// Index matches are found in stage 3 and the history part of the operand is chosen there, so the loop
// through stage 4 is a 2:1 select and a 6-bit subtract.
`default_nettype none

module descriptor_count_pipeline #(
    parameter INDEX_BITS  = 13,
    parameter COUNT_BITS  = 6,
    parameter CHECK_BITS  = 5,
    parameter SELECT_BITS = 6
) (
    input  wire                   clock,
    input  wire                   reset,

    // stage 0 may issue only while the caller can take every free still in the pipeline
    input  wire                   accept_enable,

    // internal quarantine requests, ahead of everything else
    input  wire                   quarantine_valid,
    output wire                   quarantine_ready,
    input  wire [INDEX_BITS-1:0]  quarantine_index,

    // splitter
    input  wire                   count_valid,
    output wire                   count_ready,
    input  wire                   count_operation,
    input  wire [INDEX_BITS-1:0]  count_index,
    input  wire [COUNT_BITS-1:0]  count_value,

    // completions
    input  wire                   decrement_valid,
    output wire                   decrement_ready,
    output wire                   decrement_open,
    input  wire [INDEX_BITS-1:0]  decrement_index,

    // results, from the write stage
    output wire                   free_valid,
    output wire [INDEX_BITS-1:0]  free_index,
    output wire                   quarantine_new,
    output wire                   event_corrected,
    output wire                   event_uncorrectable,
    output wire                   event_underflow,

    // error injection on the next write
    input  wire                   inject_arm,
    input  wire                   inject_double,
    input  wire [SELECT_BITS-1:0] inject_bit0,
    input  wire [SELECT_BITS-1:0] inject_bit1,
    output wire                   inject_done
);

    localparam WORD_BITS = COUNT_BITS + CHECK_BITS;
    localparam ROW_BITS  = INDEX_BITS - 2;
    localparam ROWS      = 1 << ROW_BITS;
    localparam [COUNT_BITS-1:0] STICKY = {COUNT_BITS{1'b1}};
    localparam [COUNT_BITS-1:0] ZERO   = {COUNT_BITS{1'b0}};

    localparam [1:0] OPERATION_INIT = 2'd0, OPERATION_SUBTRACT = 2'd1, OPERATION_QUARANTINE = 2'd2;

    // stage 0, arbitration
    reg  prefer_decrement;
    wire open = accept_enable && !reset;

    assign quarantine_ready = open;
    assign count_ready      = open && !quarantine_valid && !(decrement_valid && prefer_decrement);
    assign decrement_ready  = open && !quarantine_valid && !(count_valid && !prefer_decrement);

    // The completion FIFO's read pointer lives through a core reset, so it pops on the ready without the reset
    // term. A completion popped at the edge a reset asserts is lost with everything else that reset drops.
    assign decrement_open = accept_enable && !quarantine_valid && !(count_valid && !prefer_decrement);

    wire take_quarantine = quarantine_valid && quarantine_ready;
    wire take_count      = count_valid && count_ready;
    wire take_decrement  = decrement_valid && decrement_ready;

    always @(posedge clock)
        if (reset)
            prefer_decrement <= 1'b0;
        else if (take_count)
            prefer_decrement <= 1'b1;
        else if (take_decrement)
            prefer_decrement <= 1'b0;

    // stage registers
    reg                  valid_1, valid_2, valid_3, valid_4, valid_5;
    reg [INDEX_BITS-1:0] index_1, index_2, index_3, index_4, index_5;
    reg [1:0]            operation_1, operation_2, operation_3;
    reg [COUNT_BITS-1:0] value_1, value_2, value_3, value_4;

    always @(posedge clock) begin
        if (reset) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
        end else begin
            valid_1 <= take_quarantine || take_count || take_decrement;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
        end

        if (take_quarantine) begin
            index_1     <= quarantine_index;
            operation_1 <= OPERATION_QUARANTINE;
            value_1     <= ZERO;
        end else if (take_count) begin
            index_1     <= count_index;
            operation_1 <= count_operation ? OPERATION_SUBTRACT : OPERATION_INIT;
            value_1     <= count_value;
        end else begin
            index_1     <= decrement_index;
            operation_1 <= OPERATION_SUBTRACT;
            value_1     <= {{(COUNT_BITS - 1){1'b0}}, 1'b1};
        end

        index_2     <= index_1;
        operation_2 <= operation_1;
        value_2     <= value_1;
        index_3     <= index_2;
        operation_3 <= operation_2;
        value_3     <= value_2;
    end

    // stages 1 and 2, EBR read and output register
    reg [WORD_BITS-1:0] bank_read [0:3];
    reg [WORD_BITS-1:0] bank_out  [0:3];

    wire [WORD_BITS-1:0]  result_word;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            localparam [1:0] BANK = bank;

            (* no_rw_check *)
            reg [WORD_BITS-1:0] storage [0:ROWS-1];

            always @(posedge clock)
                if (valid_5 && index_5[1:0] == BANK)
                    storage[index_5[INDEX_BITS-1:2]] <= result_word;

            always @(posedge clock) begin
                bank_read[bank] <= storage[index_1[INDEX_BITS-1:2]];
                bank_out[bank]  <= bank_read[bank];
            end
        end
    endgenerate

    // stage 3, correct and match
    wire [WORD_BITS-1:0]  ram_word = bank_out[index_3[1:0]];
    wire [COUNT_BITS-1:0] ram_count;
    wire                  ram_single, ram_double;

    secded_decode #(.DATA_BITS(COUNT_BITS), .CHECK_BITS(CHECK_BITS)) count_decode (
        .data(ram_word[COUNT_BITS-1:0]), .check(ram_word[WORD_BITS-1:COUNT_BITS]),
        .corrected(ram_count), .single_error(ram_single), .double_error(ram_double)
    );

    reg                  history_valid [0:1];
    reg [INDEX_BITS-1:0] history_index [0:1];
    reg [COUNT_BITS-1:0] history_count [0:1];
    reg [COUNT_BITS-1:0] count_5;

    // Each match is made against the place that result will hold when this request reaches stage 4:
    // stage 4 moves to stage 5, stage 5 to history 0 and history 0 and 1 one place down. History 2 is
    // therefore never stored, its value is already in base_4.
    wire match_in_flight = valid_4 && index_4 == index_3;
    wire match_history_0 = valid_5 && index_5 == index_3;
    wire match_history_1 = history_valid[0] && history_index[0] == index_3;
    wire match_history_2 = history_valid[1] && history_index[1] == index_3;

    reg                  forward_4;
    reg                  from_ram_4;
    reg [COUNT_BITS-1:0] base_4;
    reg                  single_4, double_4;
    reg [1:0]            operation_4;

    always @(posedge clock) begin
        if (reset)
            valid_4 <= 1'b0;
        else
            valid_4 <= valid_3;
        index_4     <= index_3;
        operation_4 <= operation_3;
        value_4     <= value_3;
        forward_4   <= match_in_flight;
        from_ram_4  <= !match_history_0 && !match_history_1 && !match_history_2;
        single_4    <= ram_single;
        double_4    <= ram_double;

        if (match_history_0)
            base_4 <= count_5;
        else if (match_history_1)
            base_4 <= history_count[0];
        else if (match_history_2)
            base_4 <= history_count[1];
        else
            base_4 <= ram_count;
    end

    // stage 4, update
    wire                  is_init       = operation_4 == OPERATION_INIT;
    wire                  is_quarantine = operation_4 == OPERATION_QUARANTINE;
    wire                  ram_used      = !is_init && !forward_4 && from_ram_4;
    wire                  unreadable    = ram_used && double_4;
    wire                  base_zero     = base_4 == ZERO;
    wire                  base_sticky   = base_4 == STICKY;
    reg                   zero_5, sticky_5;

    // the loop: count_5 back into its own update
    wire [COUNT_BITS-1:0] operand        = forward_4 ? count_5 : base_4;
    wire                  operand_zero   = forward_4 ? zero_5 : base_zero;
    wire                  operand_sticky = forward_4 ? sticky_5 : base_sticky;
    wire [COUNT_BITS:0]   difference     = {1'b0, operand} - {1'b0, value_4};
    wire                  borrow         = difference[COUNT_BITS];
    wire                  equal          = operand == value_4;

    reg [COUNT_BITS-1:0] next_count;
    reg                  next_zero, next_sticky, next_free, next_quarantine, next_underflow;

    always @(*) begin
        next_count      = difference[COUNT_BITS-1:0];
        next_zero       = equal;
        next_sticky     = 1'b0;
        next_free       = equal;
        next_quarantine = 1'b0;
        next_underflow  = 1'b0;
        if (is_init) begin
            next_count  = value_4;
            next_zero   = value_4 == ZERO;
            next_sticky = value_4 == STICKY;
            next_free   = value_4 == ZERO;
        end else if (unreadable || operand_sticky) begin
            next_count      = STICKY;
            next_zero       = 1'b0;
            next_sticky     = 1'b1;
            next_free       = 1'b0;
            next_quarantine = unreadable;
        end else if (operand_zero) begin
            // not in use: the request is a protocol error and leaves the word alone
            next_count     = ZERO;
            next_zero      = 1'b1;
            next_free      = 1'b0;
            next_underflow = !is_quarantine && value_4 != ZERO;
        end else if (is_quarantine || borrow) begin
            next_count      = STICKY;
            next_zero       = 1'b0;
            next_sticky     = 1'b1;
            next_free       = 1'b0;
            next_quarantine = 1'b1;
            next_underflow  = !is_quarantine;
        end
    end

    reg free_5, quarantine_5, underflow_5, corrected_5, uncorrectable_5;

    always @(posedge clock) begin
        if (reset)
            valid_5 <= 1'b0;
        else
            valid_5 <= valid_4;
        index_5         <= index_4;
        count_5         <= next_count;
        zero_5          <= next_zero;
        sticky_5        <= next_sticky;
        free_5          <= next_free;
        quarantine_5    <= next_quarantine;
        underflow_5     <= next_underflow;
        corrected_5     <= ram_used && single_4;
        uncorrectable_5 <= unreadable;
    end

    // stage 5, encode and write
    secded_write_encode #(
        .DATA_BITS(COUNT_BITS), .CHECK_BITS(CHECK_BITS), .SELECT_BITS(SELECT_BITS)
    ) count_encode (
        .clock(clock), .reset(reset), .write_valid(valid_5), .data(count_5),
        .inject_arm(inject_arm), .inject_double(inject_double), .inject_bit0(inject_bit0),
        .inject_bit1(inject_bit1), .inject_done(inject_done), .codeword(result_word)
    );

    // history of written results
    always @(posedge clock) begin
        if (reset) begin
            history_valid[0] <= 1'b0;
            history_valid[1] <= 1'b0;
        end else begin
            history_valid[0] <= valid_5;
            history_valid[1] <= history_valid[0];
        end
        history_index[0] <= index_5;
        history_count[0] <= count_5;
        history_index[1] <= history_index[0];
        history_count[1] <= history_count[0];
    end

    // outputs
    assign free_valid          = valid_5 && free_5;
    assign free_index          = index_5;
    assign quarantine_new      = valid_5 && quarantine_5;
    assign event_corrected     = valid_5 && corrected_5;
    assign event_uncorrectable = valid_5 && uncorrectable_5;
    assign event_underflow     = valid_5 && underflow_5;

endmodule

`default_nettype wire
