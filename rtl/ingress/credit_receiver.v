// Credit link receiver. Every cycle the last twelve words are checked as a message for each of the two
// possible bit slips between the DDR pair and the word, and a slip and word phase that give four good
// messages in a row are locked. Once locked, every twelfth word ends a message that is either delivered to
// the core or counted bad; BAD_MESSAGE_LIMIT bad ones in a row or LOSS_CYCLES without a good one drop the
// link and start the hunt again. The counts are never reset, so that they can be crossed as gray counts.
`default_nettype none

module credit_receiver #(
    parameter CONFIRM_MESSAGES  = 4,
    parameter BAD_MESSAGE_LIMIT = 8,
    parameter LOSS_CYCLES       = 200,
    parameter COUNT_BITS        = 32
) (
    input  wire                  clock,
    input  wire                  reset,

    // from the lane pins
    input  wire [3:0]            raw_data,

    // credit FIFO write side, {queue, grant, received}
    output reg                   fifo_write_valid,
    input  wire                  fifo_write_ready,
    output reg  [30:0]           fifo_write_data,

    output reg                   link_up,
    output reg  [COUNT_BITS-1:0] realign_count,
    output reg  [COUNT_BITS-1:0] good_count,
    output reg  [COUNT_BITS-1:0] bad_count
);

    localparam SYNC = 8'hD5;
    localparam HUNT = 2'd0, CONFIRM = 2'd1, LOCKED = 2'd2;

    reg  [3:0]  raw_word;
    reg  [1:0]  second_previous;
    reg  [47:0] message [0:1];
    reg  [7:0]  syndrome [0:1];
    reg  [1:0]  sync_good;
    reg  [30:0] fields_early [0:1];
    reg  [1:0]  message_good;
    reg  [30:0] fields [0:1];
    wire [7:0]  crc [0:1];

    // slip 1 takes each lane's first bit from the previous cycle's second sample
    wire [3:0] word_slip0 = raw_word;
    wire [3:0] word_slip1 = {raw_word[2], second_previous[1], raw_word[0], second_previous[0]};

    credit_crc8 crc_slip0 (.message(message[0][39:0]), .crc(crc[0]));
    credit_crc8 crc_slip1 (.message(message[1][39:0]), .crc(crc[1]));

    integer slip;

    always @(posedge clock) begin
        raw_word        <= raw_data;
        second_previous <= {raw_word[3], raw_word[1]};
        message[0]      <= {word_slip0, message[0][47:4]};
        message[1]      <= {word_slip1, message[1][47:4]};
        // the check is split over two stages for timing
        for (slip = 0; slip < 2; slip = slip + 1) begin
            syndrome[slip]     <= crc[slip] ^ message[slip][47:40];
            sync_good[slip]    <= message[slip][7:0] == SYNC;
            fields_early[slip] <= {message[slip][14:8], message[slip][27:16], message[slip][39:28]};
            message_good[slip] <= sync_good[slip] && syndrome[slip] == 8'h00;
            fields[slip]       <= fields_early[slip];
        end
    end

    reg  [1:0] state;
    reg  [3:0] phase;
    reg  [3:0] locked_phase;
    reg        locked_slip;
    reg  [2:0] confirmed;
    reg  [3:0] bad_run;
    reg  [7:0] silence;

    wire at_message = phase == locked_phase;
    wire good       = message_good[locked_slip];
    wire loss       = state == LOCKED && ((at_message && !good && bad_run == BAD_MESSAGE_LIMIT - 1) ||
                                          silence == LOSS_CYCLES - 1);
    wire deliver    = at_message && good && (state == LOCKED ||
                                             (state == CONFIRM && confirmed == CONFIRM_MESSAGES - 1));

    always @(posedge clock) begin
        if (reset) begin
            state   <= HUNT;
            phase   <= 4'd0;
            link_up <= 1'b0;
        end else begin
            phase <= phase == 4'd11 ? 4'd0 : phase + 4'd1;
            case (state)
                HUNT:
                    if (|message_good) begin
                        state        <= CONFIRM;
                        locked_slip  <= !message_good[0];
                        locked_phase <= phase;
                        confirmed    <= 3'd1;
                    end

                CONFIRM:
                    if (at_message) begin
                        confirmed <= confirmed + 3'd1;
                        if (!good) begin
                            state <= HUNT;
                        end else if (confirmed == CONFIRM_MESSAGES - 1) begin
                            state   <= LOCKED;
                            link_up <= 1'b1;
                            bad_run <= 4'd0;
                            silence <= 8'd0;
                        end
                    end

                default: begin
                    silence <= silence + 8'd1;
                    if (at_message) begin
                        if (good) begin
                            bad_run <= 4'd0;
                            silence <= 8'd0;
                        end else begin
                            bad_run <= bad_run + 4'd1;
                        end
                    end
                    if (loss) begin
                        state   <= HUNT;
                        link_up <= 1'b0;
                    end
                end
            endcase
        end
    end

    // delivery, a message that finds the FIFO full is lost
    always @(posedge clock) begin
        if (reset) begin
            fifo_write_valid <= 1'b0;
        end else begin
            if (fifo_write_ready)
                fifo_write_valid <= 1'b0;
            if (deliver && (!fifo_write_valid || fifo_write_ready)) begin
                fifo_write_valid <= 1'b1;
                fifo_write_data  <= fields[locked_slip];
            end
        end
    end

    initial begin
        realign_count = {COUNT_BITS{1'b0}};
        good_count    = {COUNT_BITS{1'b0}};
        bad_count     = {COUNT_BITS{1'b0}};
    end

    // No reset term: the counts live through a reset, and state, which the reset clears, stops them.
    always @(posedge clock) begin
        if (loss)
            realign_count <= realign_count + 1'b1;
        if (deliver)
            good_count <= good_count + 1'b1;
        if (state == LOCKED && at_message && !good)
            bad_count <= bad_count + 1'b1;
    end

endmodule

`default_nettype wire
