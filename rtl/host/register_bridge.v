// Register access crossing from the management domain to the core domain, four-phase.
// The management side holds the access fields and raises request. The core side runs one bus access, holds
// the read data and raises acknowledge, and then request and acknowledge return to zero. Neither level is ever
// cleared by a reset. A side in reset only completes the phase in progress (the core side follows request and
// answers 0xDEADBEEF), and a side starts a new access only when both levels are low, so a reset of one side
// alone neither makes an access nobody issued nor swallows the next one. The levels and the fields they carry
// live through a reset, so no reset reaches them within a cycle: the management side stops launching through
// pending, which its reset clears, and the core side runs on its reset taken through two flip-flops.
`default_nettype none

module register_bridge #(
    parameter TIMEOUT_CYCLES = 64
) (
    // management side
    input  wire        management_clock,
    input  wire        management_reset,
    input  wire        request_valid,
    input  wire        request_write,
    input  wire [15:0] request_address,
    input  wire [31:0] request_write_data,
    output reg         response_valid,
    output reg  [31:0] response_read_data,
    output reg         response_timeout,
    output reg         response_rejected,

    // core side
    input  wire        core_clock,
    input  wire        core_reset,
    output reg         bus_valid,
    output reg         bus_write,
    output reg  [15:0] bus_address,
    output reg  [31:0] bus_write_data,
    input  wire        bus_done,
    input  wire [31:0] bus_read_data
);

    localparam TIMER_BITS = $clog2(TIMEOUT_CYCLES);
    localparam [31:0] NO_ANSWER = 32'hDEADBEEF;

    // handshake levels and the fields they carry
    reg        handshake_request;
    reg        handshake_write;
    reg [15:0] handshake_address;
    reg [31:0] handshake_write_data;
    reg        handshake_acknowledge;
    reg [31:0] handshake_read_data;
    reg        handshake_rejected;

    wire request_sync;
    wire acknowledge_sync;

    sync_bit request_synchronizer (
        .clock    (core_clock),
        .reset    (1'b0),
        .data_in  (handshake_request),
        .data_out (request_sync)
    );

    sync_bit acknowledge_synchronizer (
        .clock    (management_clock),
        .reset    (1'b0),
        .data_in  (handshake_acknowledge),
        .data_out (acknowledge_sync)
    );

    // management side
    reg                  pending;
    reg                  launched;
    reg                  pending_write;
    reg [15:0]           pending_address;
    reg [31:0]           pending_write_data;
    reg [TIMER_BITS-1:0] timer;

    wire handshake_idle = !handshake_request && !acknowledge_sync;
    wire complete       = handshake_request && acknowledge_sync;
    wire answered       = launched && complete;
    wire expired        = pending && !answered && timer == TIMEOUT_CYCLES[TIMER_BITS-1:0] - 1'b1;
    wire launch         = pending && !launched && !expired && handshake_idle;

    // The request level is finished even in reset, so the core side is never left with a phase half done.
    always @(posedge management_clock) begin
        if (complete)
            handshake_request <= 1'b0;
        else if (launch)
            handshake_request <= 1'b1;

        if (launch) begin
            handshake_write      <= pending_write;
            handshake_address    <= pending_address;
            handshake_write_data <= pending_write_data;
        end
    end

    always @(posedge management_clock) begin
        if (management_reset) begin
            pending           <= 1'b0;
            launched          <= 1'b0;
            response_valid    <= 1'b0;
            response_timeout  <= 1'b0;
            response_rejected <= 1'b0;
        end else begin
            response_valid    <= 1'b0;
            response_timeout  <= 1'b0;
            response_rejected <= 1'b0;

            if (request_valid) begin
                pending            <= 1'b1;
                timer              <= {TIMER_BITS{1'b0}};
                pending_write      <= request_write;
                pending_address    <= request_address;
                pending_write_data <= request_write_data;
            end else if (answered) begin
                pending            <= 1'b0;
                launched           <= 1'b0;
                response_valid     <= 1'b1;
                response_read_data <= handshake_read_data;
                response_rejected  <= handshake_rejected;
            end else if (expired) begin
                // An access already launched may still complete later, and its answer is dropped.
                pending            <= 1'b0;
                launched           <= 1'b0;
                response_valid     <= 1'b1;
                response_read_data <= NO_ANSWER;
                response_timeout   <= 1'b1;
            end else if (pending) begin
                timer <= timer + 1'b1;
                if (launch)
                    launched <= 1'b1;
            end
        end
    end

    // core side
    (* async_reg = "true" *) reg [1:0] core_reset_stages;
    reg busy;

    wire core_reset_clocked = core_reset_stages[1];

    always @(posedge core_clock)
        core_reset_stages <= {core_reset_stages[0], core_reset};

    always @(posedge core_clock) begin
        if (core_reset_clocked) begin
            busy      <= 1'b0;
            bus_valid <= 1'b0;
            // Follow the request level. Read data changes only with acknowledge, never under a high one.
            if (handshake_acknowledge != request_sync) begin
                handshake_acknowledge <= request_sync;
                handshake_read_data   <= NO_ANSWER;
                handshake_rejected    <= 1'b1;
            end
        end else begin
            bus_valid <= 1'b0;
            if (request_sync && !handshake_acknowledge && !busy) begin
                busy           <= 1'b1;
                bus_valid      <= 1'b1;
                bus_write      <= handshake_write;
                bus_address    <= handshake_address;
                bus_write_data <= handshake_write_data;
            end
            if (busy && bus_done) begin
                busy                  <= 1'b0;
                handshake_acknowledge <= 1'b1;
                handshake_read_data   <= bus_read_data;
                handshake_rejected    <= 1'b0;
            end
            if (!request_sync && handshake_acknowledge)
                handshake_acknowledge <= 1'b0;
        end
    end

    initial begin
        core_reset_stages     = 2'b11;
        handshake_request     = 1'b0;
        handshake_acknowledge = 1'b0;
        bus_write             = 1'b0;
        bus_address           = 16'd0;
        bus_write_data        = 32'd0;
    end

endmodule

`default_nettype wire
