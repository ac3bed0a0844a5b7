// Dual-clock first-word-fall-through FIFO with gray pointers and a reset per side.
// Neither pointer is ever cleared, and only the reader ever jumps: it flushes by taking the writer's pointer.
// A reader in reset does so while the writer holds off. A writer in reset raises a flag that stops the
// reader, and once released it sends a request bit, which the stopped reader echoes when it has flushed. The
// writer runs again only on that echo, so stale entries are never presented after a writer reset.
// Each reset raises its side's flag for the other side at once, but steps this side's pointers only through two
// flip-flops of its own clock, because the pointers and the request bits live through the reset.
// The resets come from reset_sync, which holds them over at least two edges of their clock.
`default_nettype none

module async_fifo #(
    parameter WIDTH      = 72,
    parameter DEPTH_BITS = 4
) (
    input  wire             write_clock,
    input  wire             write_reset,
    input  wire             write_valid,
    output wire             write_ready,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_reader_reset,

    input  wire             read_clock,
    input  wire             read_reset,
    output wire             read_valid,
    input  wire             read_ready,
    output wire [WIDTH-1:0] read_data,
    output wire             read_writer_reset
);

    localparam [2:0] SETTLE_CYCLES = 3'd4;

    reg [WIDTH-1:0] storage [0:(1 << DEPTH_BITS)-1];

    // write side
    reg  [DEPTH_BITS:0] read_pointer;
    reg  [DEPTH_BITS:0] read_gray;
    (* async_reg = "true" *) reg [DEPTH_BITS:0] write_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_BITS:0] write_gray_sync;
    reg  [DEPTH_BITS:0] write_pointer;
    reg  [DEPTH_BITS:0] write_gray;
    (* async_reg = "true" *) reg [DEPTH_BITS:0] read_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_BITS:0] read_gray_sync;
    (* async_reg = "true" *) reg [1:0] write_reset_stages;
    reg  [1:0]          write_state;
    reg                 writer_resetting;
    reg                 stop_request;
    reg                 request_answered;
    wire                reader_resetting_sync;
    wire                stop_acknowledge_sync;

    localparam WRITE_RUN = 2'd0, WRITE_HOLD = 2'd1, WRITE_REQUEST = 2'd2, WRITE_WAIT_FLUSH = 2'd3;

    reg  [1:0]          write_state_next;
    reg                 writer_holding;

    wire write_reset_clocked = write_reset_stages[1];
    wire reader_flushed      = write_state == WRITE_WAIT_FLUSH && stop_acknowledge_sync == stop_request;

    wire full = write_gray == {~read_gray_sync[DEPTH_BITS:DEPTH_BITS-1], read_gray_sync[DEPTH_BITS-2:0]};

    assign write_ready = !full && !writer_holding && !reader_resetting_sync;
    assign write_reader_reset = reader_resetting_sync;

    always @(posedge write_clock) begin
        read_gray_meta <= read_gray;
        read_gray_sync <= read_gray_meta;
    end

    always @(posedge write_clock)
        if (write_valid && write_ready)
            storage[write_pointer[DEPTH_BITS-1:0]] <= write_data;

    always @(*) begin
        write_state_next = write_state;
        if (write_reset_clocked)
            write_state_next = WRITE_HOLD;
        else
            case (write_state)
                WRITE_HOLD:
                    write_state_next = WRITE_REQUEST;
                WRITE_REQUEST:
                    write_state_next = WRITE_WAIT_FLUSH;
                WRITE_WAIT_FLUSH:
                    if (reader_flushed)
                        write_state_next = WRITE_RUN;
                default: ;
            endcase
    end

    // The hold that gates the pointers is a flip-flop of its own, because write_ready reaches far.
    always @(posedge write_clock) begin
        write_reset_stages <= {write_reset_stages[0], write_reset};
        write_state        <= write_state_next;
        writer_holding     <= write_reset_stages[0] || write_state_next != WRITE_RUN;
    end

    // The flag for the reader rises with the reset, even with this clock stopped, and falls with the echo.
    always @(posedge write_clock or posedge write_reset) begin
        if (write_reset)
            writer_resetting <= 1'b1;
        else if (reader_flushed && !write_reset_clocked)
            writer_resetting <= 1'b0;
    end

    // A level left over from the previous reset could be taken for a new echo while the reader already runs
    // again. We therefore ask with the opposite of the last value answered, so only an echo made during this
    // reset matches, and a reset that lands during the request asks with the same value again.
    always @(posedge write_clock) begin
        if (write_state == WRITE_REQUEST)
            stop_request <= !request_answered;
        if (reader_flushed)
            request_answered <= stop_request;
    end

    always @(posedge write_clock) begin
        if (write_valid && write_ready) begin
            write_pointer <= write_pointer + 1'b1;
            write_gray    <= binary_to_gray(write_pointer + 1'b1);
        end
    end

    // read side
    (* async_reg = "true" *) reg [1:0] read_reset_stages;
    reg                 reader_resetting;
    reg  [2:0]          read_settle;
    reg                 stop_acknowledge;
    wire                writer_resetting_sync;
    wire                stop_request_sync;

    reg                 reader_flushing;

    wire       read_reset_clocked = read_reset_stages[1];
    wire [2:0] read_settle_next   = read_reset_clocked ? 3'd0 :
                                    read_settle != SETTLE_CYCLES ? read_settle + 3'd1 : read_settle;
    wire       empty              = read_gray == write_gray_sync;

    // the writer's pointer has stood still since its reset began, and its request came after that
    wire flush = writer_resetting_sync && !reader_flushing && stop_request_sync != stop_acknowledge;

    assign read_valid = !empty && !reader_flushing && !writer_resetting_sync;
    assign read_data = storage[read_pointer[DEPTH_BITS-1:0]];
    assign read_writer_reset = writer_resetting_sync;

    always @(posedge read_clock) begin
        write_gray_meta <= write_gray;
        write_gray_sync <= write_gray_meta;
    end

    // The flush flag is a flip-flop of its own, because read_valid reaches far.
    always @(posedge read_clock) begin
        read_reset_stages <= {read_reset_stages[0], read_reset};
        read_settle       <= read_settle_next;
        reader_flushing   <= read_reset_stages[0] || read_settle_next != SETTLE_CYCLES;
    end

    // The flag for the writer falls in the cycle the flush ends, so the writer runs again only after it.
    always @(posedge read_clock or posedge read_reset) begin
        if (read_reset)
            reader_resetting <= 1'b1;
        else if (!reader_flushing)
            reader_resetting <= 1'b0;
    end

    always @(posedge read_clock) begin
        if (flush)
            stop_acknowledge <= stop_request_sync;
        if (reader_flushing || flush) begin
            read_pointer <= gray_to_binary(write_gray_sync);
            read_gray    <= write_gray_sync;
        end else if (read_valid && read_ready) begin
            read_pointer <= read_pointer + 1'b1;
            read_gray    <= binary_to_gray(read_pointer + 1'b1);
        end
    end

    // flags across
    sync_bit reader_flag (
        .clock(write_clock), .reset(1'b0), .data_in(reader_resetting), .data_out(reader_resetting_sync)
    );
    sync_bit acknowledge_flag (
        .clock(write_clock), .reset(1'b0), .data_in(stop_acknowledge), .data_out(stop_acknowledge_sync)
    );
    sync_bit writer_flag (
        .clock(read_clock), .reset(1'b0), .data_in(writer_resetting), .data_out(writer_resetting_sync)
    );
    sync_bit request_flag (
        .clock(read_clock), .reset(1'b0), .data_in(stop_request), .data_out(stop_request_sync)
    );

    function [DEPTH_BITS:0] binary_to_gray;
        input [DEPTH_BITS:0] value;
        binary_to_gray = value ^ (value >> 1);
    endfunction

    function [DEPTH_BITS:0] gray_to_binary;
        input [DEPTH_BITS:0] gray;
        integer index;
        begin
            gray_to_binary[DEPTH_BITS] = gray[DEPTH_BITS];
            for (index = DEPTH_BITS - 1; index >= 0; index = index - 1)
                gray_to_binary[index] = gray_to_binary[index+1] ^ gray[index];
        end
    endfunction

    initial begin
        write_reset_stages = 2'b11;
        write_state = WRITE_HOLD;
        writer_holding = 1'b1;
        read_reset_stages = 2'b11;
        read_settle = 3'd0;
        reader_flushing = 1'b1;
        stop_request = 0;
        request_answered = 0;
        stop_acknowledge = 0;
        write_pointer = 0;
        write_gray = 0;
        read_gray_meta = 0;
        read_gray_sync = 0;
        read_pointer = 0;
        read_gray = 0;
        write_gray_meta = 0;
        write_gray_sync = 0;
    end

endmodule

`default_nettype wire
