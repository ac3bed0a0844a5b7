// Cases of scripts/check_resets.py: a pointer kept through its domain's reset and crossed as gray code, and a
// status level cleared by the reset and crossed by two flops. STYLE chooses what holds the pointer in reset:
// 0 the reset taken through two flip-flops, 1 the reset itself, 2 a flag that the reset sets asynchronously.
`default_nettype none

module reset_case #(
    parameter STYLE = 0
) (
    input  wire       clock_source,
    input  wire       clock_destination,
    input  wire       reset_request,
    input  wire       step,
    input  wire       status,
    output wire [3:0] pointer_out,
    output wire       status_out
);

    // reset asserted asynchronously, released on the clock
    (* async_reg = "true" *) reg [2:0] reset_stages;

    always @(posedge clock_source or posedge reset_request)
        if (reset_request)
            reset_stages <= 3'b111;
        else
            reset_stages <= {reset_stages[1:0], 1'b0};

    wire reset = reset_stages[2];

    reg resetting;

    always @(posedge clock_source or posedge reset)
        if (reset)
            resetting <= 1'b1;
        else
            resetting <= !step;

    (* async_reg = "true" *) reg [1:0] reset_clocked_stages;

    always @(posedge clock_source)
        reset_clocked_stages <= {reset_clocked_stages[0], reset};

    wire hold = STYLE == 1 ? reset : STYLE == 2 ? resetting : reset_clocked_stages[1];

    // pointer and its gray copy
    reg [3:0] pointer;
    reg [3:0] pointer_gray;

    always @(posedge clock_source)
        if (step && !hold) begin
            pointer      <= pointer + 4'd1;
            pointer_gray <= (pointer + 4'd1) ^ ((pointer + 4'd1) >> 1);
        end

    (* async_reg = "true" *) reg [3:0] pointer_meta;
    (* async_reg = "true" *) reg [3:0] pointer_sync;

    always @(posedge clock_destination) begin
        pointer_meta <= pointer_gray;
        pointer_sync <= pointer_meta;
    end

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : out
            reset_case_flop flop (
                .clock(clock_destination), .data_in(pointer_sync[bit_index]), .data_out(pointer_out[bit_index])
            );
        end
    endgenerate

    // status level
    reg status_level;

    always @(posedge clock_source or posedge reset)
        if (reset)
            status_level <= 1'b0;
        else
            status_level <= status;

    (* async_reg = "true" *) reg [1:0] status_stages;

    always @(posedge clock_destination)
        status_stages <= {status_stages[0], status_level};

    assign status_out = status_stages[1];

endmodule

(* keep_hierarchy *)
module reset_case_flop (
    input  wire clock,
    input  wire data_in,
    output reg  data_out
);

    always @(posedge clock)
        data_out <= data_in;

endmodule

`default_nettype wire
