// Fabric link transmitter: 32-word slots of training, cells or idle
`default_nettype none

// After reset the link sends TRAINING_SLOTS training slots and then declares itself up. Each
// later slot carries the oldest expedited cell if the cell buffer offers it, else the ordinary cell
// that the buffer offers, else idle. The choice is made at word 25 of the previous slot, so that the
// cell's header can be read from the cell buffer (three cycles) and loaded by word 31.
module fabric_transmitter #(
    parameter TRAINING_SLOTS = 64
) (
    input  wire        clock,
    input  wire        reset,

    // cell buffer
    input  wire        ordinary_available,
    input  wire        expedite_available,
    output reg         advance,
    output reg         take_ordinary,
    output reg         take_expedite,
    output reg  [2:0]  read_word,
    input  wire [63:0] read_data,

    // I/O shell, lane L = link_word[4L+3:4L]
    output reg  [15:0] link_word,
    output reg         link_up,
    output reg  [31:0] cells_sent
);

    localparam KIND_TRAINING = 2'd0;
    localparam KIND_IDLE     = 2'd1;
    localparam KIND_CELL     = 2'd2;

    localparam DECIDE = 5'd25;

    reg [4:0]  position;
    reg [1:0]  kind;
    reg [1:0]  kind_next;
    reg [6:0]  training_count;
    reg [63:0] word_buffer;

    wire training = training_count < TRAINING_SLOTS;

    initial cells_sent = 32'd0;

    // slot sequence
    always @(posedge clock) begin
        if (reset) begin
            position       <= 5'd0;
            kind           <= KIND_TRAINING;
            kind_next      <= KIND_TRAINING;
            training_count <= 7'd1;
            advance        <= 1'b0;
            take_ordinary  <= 1'b0;
            take_expedite  <= 1'b0;
            link_up        <= 1'b0;
        end else begin
            position      <= position + 5'd1;
            advance       <= position == DECIDE;
            take_expedite <= position == DECIDE && !training && expedite_available;
            take_ordinary <= position == DECIDE && !training && !expedite_available && ordinary_available;

            if (position == DECIDE) begin
                if (training) begin
                    kind_next      <= KIND_TRAINING;
                    training_count <= training_count + 7'd1;
                end else if (expedite_available || ordinary_available)
                    kind_next <= KIND_CELL;
                else
                    kind_next <= KIND_IDLE;
            end

            if (position == 5'd31) begin
                kind <= kind_next;
                if (kind_next != KIND_TRAINING)
                    link_up <= 1'b1;
            end
        end
    end

    // reads run one 64-bit word ahead of the word on the wire
    wire [2:0] group_next = position[4:2] + {2'b00, position[1:0] == 2'd3};

    always @(posedge clock) begin
        read_word <= group_next + 3'd1;
        if (position[1:0] == 2'd3)
            word_buffer <= read_data;
    end

    always @(posedge clock) begin
        if (reset)
            link_word <= 16'h0000;
        else if (kind == KIND_CELL)
            link_word <= word_buffer[16*position[1:0] +: 16];
        else if (kind == KIND_TRAINING && position[4])
            link_word <= 16'hFFFF;
        else
            link_word <= 16'h0000;
    end

    // No reset term: the count lives through a reset, and position, which the reset clears, stops it.
    always @(posedge clock) begin
        if (position == 5'd31 && kind_next == KIND_CELL)
            cells_sent <= cells_sent + 32'd1;
    end

endmodule

`default_nettype wire
