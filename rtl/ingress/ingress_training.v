// Training of the four ingress lanes on the training sequence, in which every lane carries 16 zeros and
// 16 ones. All DELAYFs are swept together in steps of 2^TAP_STEP_BITS taps, a step passing for a lane when
// each nibble is the complement of the one four words earlier, and each lane is set to the centre of its
// longest passing run. A run cut off by an end of the delay range belongs to an eye that goes on beyond
// it, so the lane is then set at least EDGE_DISTANCE_TAPS from the run's failing side. Then each lane's
// 4-bit window is chosen where the training words are uniform, and the lanes are deskewed on the bit times
// of their 0-to-1 transitions, which is unambiguous below 16 bits of skew. The deskewed words are checked
// once more before framing starts. Training starts when all four lanes have shown the training sequence
// for 64 words and is given up, with the earlier taps loaded again, as soon as one lane has broken it for
// eight words; reset keeps the taps and goes straight to framing.
`default_nettype none

module ingress_training #(
    parameter TAP_STEP_BITS      = 2,    // 2 or more
    parameter SETTLE_CYCLES      = 12,
    parameter CHECK_WORDS        = 16,
    parameter SWEEP_WORDS        = 32,
    parameter MIN_EYE_STEPS      = 3,
    parameter EDGE_DISTANCE_TAPS = 40
) (
    input  wire        clock,
    input  wire        reset,
    input  wire [15:0] raw_word,
    input  wire [15:0] aligned_nibbles,
    input  wire [15:0] deskewed_word,
    output reg  [3:0]  delay_loadn,
    output reg  [3:0]  delay_move,
    output wire [3:0]  delay_direction,
    output reg  [7:0]  bit_offset,
    output reg  [11:0] word_delay,
    output reg         aligned,
    output reg         retrain,
    output reg         trained
);

    localparam STEP_BITS  = 7 - TAP_STEP_BITS;
    localparam LAST_STEP  = (1 << STEP_BITS) - 1;
    localparam LOAD_CYCLES = 4;
    localparam [7:0] EDGE_DISTANCE = EDGE_DISTANCE_TAPS;

    localparam S_LOAD         = 4'd0,
               S_WAIT         = 4'd1,
               S_CHECK        = 4'd2,
               S_STEP         = 4'd3,
               S_MOVE         = 4'd4,
               S_CENTRE       = 4'd5,
               S_CENTRE_MOVE  = 4'd6,
               S_WINDOW_CHECK = 4'd7,
               S_WINDOW_PICK  = 4'd8,
               S_PHASE        = 4'd9,
               S_PHASE_PICK   = 4'd10,
               S_VERIFY       = 4'd11,
               S_ALIGNED      = 4'd12,
               S_RESTORE      = 4'd13;

    // only up moves are used, so every sweep starts from a load
    assign delay_direction = 4'b0000;

    reg [3:0]  state;
    reg [3:0]  wait_next;
    reg [3:0]  load_next;
    reg [7:0]  count;
    reg [TAP_STEP_BITS:0] pulses_left;
    reg [STEP_BITS-1:0]   step;

    // history of raw and deskewed words
    reg [15:0] raw_history [1:4];
    reg [15:0] word_history [1:4];
    reg [15:0] nibbles_previous;
    reg [2:0]  phase_counter;

    // per lane sweep results
    reg [STEP_BITS-1:0] run_start   [0:3];
    reg [STEP_BITS:0]   run_length  [0:3];
    reg [STEP_BITS-1:0] best_start  [0:3];
    reg [STEP_BITS:0]   best_length [0:3];
    reg [6:0]           tap         [0:3];
    reg [6:0]           target      [0:3];
    reg [3:0]           eye_error;
    reg [3:0]           window_mixed [0:3];
    reg [2:0]           phase       [0:3];
    reg [3:0]           phase_seen;
    reg                 verify_error;

    // training sequence detection
    reg [5:0]           fit_run;
    reg [3:0]           break_run   [0:3];
    reg [6:0]           saved_tap   [0:3];
    reg                 armed;
    reg                 restoring;

    integer lane, k;

    genvar g;
    wire [3:0]  lane_mismatch;
    wire [15:0] window_uniform;
    wire [3:0]  eye_narrow;
    wire [3:0]  move_needed;
    reg  [6:0]  centre [0:3];
    wire [2:0]  delay_of [0:3];
    wire [4:0]  transition [0:3];
    reg  [1:0]  latest;

    generate
        for (g = 0; g < 4; g = g + 1) begin : lane_checks
            // nibble of a lane must be the complement of the one four words earlier
            assign lane_mismatch[g] = |(raw_word[4*g +: 4] ~^ raw_history[4][4*g +: 4]);

            // uniform 4-bit windows at each bit offset, the earlier word in the low half
            wire [6:0] window_bits = {raw_word[4*g +: 3], raw_history[1][4*g +: 4]};
            assign window_uniform[4*g]   = window_bits[3:0] == 4'h0 || window_bits[3:0] == 4'hF;
            assign window_uniform[4*g+1] = window_bits[4:1] == 4'h0 || window_bits[4:1] == 4'hF;
            assign window_uniform[4*g+2] = window_bits[5:2] == 4'h0 || window_bits[5:2] == 4'hF;
            assign window_uniform[4*g+3] = window_bits[6:3] == 4'h0 || window_bits[6:3] == 4'hF;

            // centre tap = (2 * start + length - 1) * step / 2, at most 124
            wire [STEP_BITS:0] centre_twice = {best_start[g], 1'b0} + best_length[g] - 1'b1;
            wire [7:0] centre_tap = {1'b0, centre_twice, {(TAP_STEP_BITS-1){1'b0}}};
            assign eye_narrow[g] = best_length[g] < MIN_EYE_STEPS;

            // A run open at one end of the range keeps its distance from the failing side. The choice
            // takes two register stages; the best run is settled for SETTLE_CYCLES before S_CENTRE reads it.
            wire [STEP_BITS-1:0] best_end = best_start[g] + best_length[g][STEP_BITS-1:0] - 1'b1;
            wire [7:0] first_tap = {1'b0, best_start[g], {TAP_STEP_BITS{1'b0}}};
            wire [7:0] last_tap  = {1'b0, best_end, {TAP_STEP_BITS{1'b0}}};
            reg  [7:0] centre_tap_stage, last_tap_stage, first_plus_stage, before_edge_stage;
            reg        open_low_stage, open_high_stage;

            always @(posedge clock) begin
                centre_tap_stage  <= centre_tap;
                last_tap_stage    <= last_tap;
                first_plus_stage  <= first_tap + EDGE_DISTANCE;
                before_edge_stage <= last_tap < EDGE_DISTANCE ? 8'd0 : last_tap - EDGE_DISTANCE;
                open_low_stage    <= best_start[g] == {STEP_BITS{1'b0}};
                open_high_stage   <= best_end == LAST_STEP;
            end

            wire [7:0] after_edge = first_plus_stage > last_tap_stage ? last_tap_stage : first_plus_stage;

            always @(posedge clock)
                centre[g] <=
                    (open_high_stage && !open_low_stage && after_edge > centre_tap_stage) ? after_edge[6:0] :
                    (open_low_stage && !open_high_stage && before_edge_stage < centre_tap_stage) ?
                        before_edge_stage[6:0] : centre_tap_stage[6:0];

            assign move_needed[g] = tap[g] != target[g];
            assign delay_of[g]    = phase[latest] - phase[g];

            // bit time of the transition, modulo one 32-bit training period
            assign transition[g] = {phase[g], bit_offset[2*g +: 2]};
        end
    endgenerate

    // the lane whose transition comes last sets the others' delay
    reg [3:0] lane_latest;
    reg       latest_found;
    integer   first, second;
    always @(*) begin
        for (first = 0; first < 4; first = first + 1) begin
            lane_latest[first] = phase_seen[first];
            for (second = 0; second < 4; second = second + 1)
                if (((transition[first] - transition[second]) & 5'b10000) != 5'b00000 || !phase_seen[second])
                    lane_latest[first] = 1'b0;
        end
        latest = 2'd0;
        latest_found = 1'b0;
        for (first = 3; first >= 0; first = first - 1)
            if (lane_latest[first]) begin
                latest = first[1:0];
                latest_found = 1'b1;
            end
    end

    initial
        for (lane = 0; lane < 4; lane = lane + 1) begin
            tap[lane]       = 7'd0;
            saved_tap[lane] = 7'd0;
        end

    // an eye edge can break the pattern at most one word in four, so only two breaks running count
    wire [3:0] lane_stopped;
    wire [3:0] lane_twice;
    generate
        for (g = 0; g < 4; g = g + 1) begin : lane_breaks
            assign lane_stopped[g] = break_run[g] == 4'd8;
            assign lane_twice[g]   = lane_mismatch[g] && break_run[g] != 4'd0;
        end
    endgenerate

    wire sequence_seen    = fit_run == 6'd63 && lane_twice == 4'b0000;
    wire sequence_stopped = |lane_stopped;

    wire verify_mismatch = (deskewed_word != 16'h0000 && deskewed_word != 16'hFFFF) ||
                           deskewed_word != ~word_history[4];

    always @(posedge clock) begin
        raw_history[1]   <= raw_word;
        raw_history[2]   <= raw_history[1];
        raw_history[3]   <= raw_history[2];
        raw_history[4]   <= raw_history[3];
        word_history[1]  <= deskewed_word;
        word_history[2]  <= word_history[1];
        word_history[3]  <= word_history[2];
        word_history[4]  <= word_history[3];
        nibbles_previous <= aligned_nibbles;
        phase_counter    <= reset ? 3'd0 : phase_counter + 3'd1;
    end

    // The taps count the DELAYF steps, which no reset touches, so the sequence takes the reset through two
    // flip-flops: a reset that asserts within the cycle would tear a count from its delay line.
    (* async_reg = "true" *) reg [1:0] reset_stages;
    wire reset_clocked = reset_stages[1];

    initial reset_stages = 2'b11;

    always @(posedge clock)
        reset_stages <= {reset_stages[0], reset};

    always @(posedge clock) begin
        retrain <= 1'b0;
        trained <= 1'b0;
        fit_run <= lane_twice == 4'b0000 ? fit_run + {5'd0, fit_run != 6'd63} : 6'd0;
        for (lane = 0; lane < 4; lane = lane + 1)
            break_run[lane] <= lane_mismatch[lane] ? break_run[lane] + {3'd0, !lane_stopped[lane]} : 4'd0;
        if (sequence_stopped)
            armed <= 1'b1;

        if (reset_clocked) begin
            state       <= S_ALIGNED;
            load_next   <= S_WAIT;
            wait_next   <= S_CHECK;
            count       <= 8'd0;
            delay_loadn <= 4'b1111;
            delay_move  <= 4'b0000;
            bit_offset  <= 8'd0;
            word_delay  <= 12'd0;
            aligned     <= 1'b1;
            armed       <= 1'b1;
            restoring   <= 1'b0;
            fit_run     <= 6'd0;
            step        <= {STEP_BITS{1'b0}};
            pulses_left <= {(TAP_STEP_BITS+1){1'b0}};
            eye_error   <= 4'b0000;
            phase_seen  <= 4'b0000;
            verify_error <= 1'b0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                run_length[lane]  <= {(STEP_BITS+1){1'b0}};
                best_length[lane] <= {(STEP_BITS+1){1'b0}};
                break_run[lane]   <= 4'd0;
            end
        end else begin
            case (state)
                // DELAYF back to tap 0, then wait
                S_LOAD: begin
                    count       <= count + 8'd1;
                    delay_loadn <= count < LOAD_CYCLES - 1 ? 4'b0000 : 4'b1111;
                    if (count == 2 * LOAD_CYCLES - 1) begin
                        count     <= 8'd0;
                        state     <= load_next;
                        wait_next <= S_CHECK;
                    end
                end

                S_WAIT: begin
                    count <= count + 8'd1;
                    if (count == SETTLE_CYCLES - 1) begin
                        count        <= 8'd0;
                        state        <= wait_next;
                        eye_error    <= 4'b0000;
                        phase_seen   <= 4'b0000;
                        verify_error <= 1'b0;
                        for (lane = 0; lane < 4; lane = lane + 1)
                            window_mixed[lane] <= 4'b0000;
                    end
                end

                // sweep
                S_CHECK: begin
                    count     <= count + 8'd1;
                    eye_error <= eye_error | lane_mismatch;
                    if (count == SWEEP_WORDS - 1) begin
                        count <= 8'd0;
                        state <= S_STEP;
                    end
                end

                S_STEP: begin
                    for (lane = 0; lane < 4; lane = lane + 1)
                        if (eye_error[lane]) begin
                            run_length[lane] <= {(STEP_BITS+1){1'b0}};
                        end else begin
                            run_length[lane] <= run_length[lane] + 1'b1;
                            if (run_length[lane] == 0)
                                run_start[lane] <= step;
                            if (run_length[lane] + 1'b1 > best_length[lane]) begin
                                best_length[lane] <= run_length[lane] + 1'b1;
                                best_start[lane]  <= run_length[lane] == 0 ? step : run_start[lane];
                            end
                        end
                    if (step == LAST_STEP) begin
                        state     <= S_WAIT;
                        wait_next <= S_CENTRE;
                    end else begin
                        step        <= step + 1'b1;
                        pulses_left <= 1 << TAP_STEP_BITS;
                        state       <= S_MOVE;
                    end
                end

                S_MOVE: begin
                    if (delay_move != 4'b0000) begin
                        delay_move <= 4'b0000;
                    end else if (pulses_left != 0) begin
                        delay_move  <= 4'b1111;
                        pulses_left <= pulses_left - 1'b1;
                    end else begin
                        state     <= S_WAIT;
                        wait_next <= S_CHECK;
                    end
                end

                // centre of the widest passing run
                S_CENTRE: begin
                    step <= {STEP_BITS{1'b0}};
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        run_length[lane]  <= {(STEP_BITS+1){1'b0}};
                        best_length[lane] <= {(STEP_BITS+1){1'b0}};
                        tap[lane]         <= 7'd0;
                        target[lane]      <= centre[lane];
                    end
                    state     <= S_LOAD;
                    load_next <= |eye_narrow ? S_WAIT : S_CENTRE_MOVE;
                end

                S_CENTRE_MOVE: begin
                    if (delay_move != 4'b0000) begin
                        delay_move <= 4'b0000;
                    end else if (move_needed != 4'b0000) begin
                        delay_move <= move_needed;
                        for (lane = 0; lane < 4; lane = lane + 1)
                            if (move_needed[lane])
                                tap[lane] <= tap[lane] + 7'd1;
                    end else begin
                        state     <= S_WAIT;
                        wait_next <= S_WINDOW_CHECK;
                    end
                end

                // bit window per lane
                S_WINDOW_CHECK: begin
                    count <= count + 8'd1;
                    for (lane = 0; lane < 4; lane = lane + 1)
                        window_mixed[lane] <= window_mixed[lane] | ~window_uniform[4*lane +: 4];
                    if (count == CHECK_WORDS - 1) begin
                        count <= 8'd0;
                        state <= S_WINDOW_PICK;
                    end
                end

                S_WINDOW_PICK: begin
                    state     <= S_WAIT;
                    wait_next <= S_PHASE;
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        for (k = 3; k >= 0; k = k - 1)
                            if (!window_mixed[lane][k])
                                bit_offset[2*lane +: 2] <= k[1:0];
                        if (window_mixed[lane] == 4'b1111) begin
                            state     <= S_LOAD;
                            load_next <= S_WAIT;
                        end
                    end
                end

                // word phase of each lane's 0-to-1 transition
                S_PHASE: begin
                    count <= count + 8'd1;
                    for (lane = 0; lane < 4; lane = lane + 1)
                        if (nibbles_previous[4*lane +: 4] == 4'h0 && aligned_nibbles[4*lane +: 4] == 4'hF) begin
                            phase[lane]      <= phase_counter;
                            phase_seen[lane] <= 1'b1;
                        end
                    if (count == CHECK_WORDS - 1) begin
                        count <= 8'd0;
                        state <= S_PHASE_PICK;
                    end
                end

                S_PHASE_PICK: begin
                    for (lane = 0; lane < 4; lane = lane + 1)
                        word_delay[3*lane +: 3] <= delay_of[lane];
                    if (latest_found) begin
                        state     <= S_WAIT;
                        wait_next <= S_VERIFY;
                    end else begin
                        state     <= S_LOAD;
                        load_next <= S_WAIT;
                    end
                end

                // deskewed words must be whole training words
                S_VERIFY: begin
                    count <= count + 8'd1;
                    if (verify_mismatch)
                        verify_error <= 1'b1;
                    if (count == CHECK_WORDS - 1) begin
                        count <= 8'd0;
                        if (verify_error || verify_mismatch) begin
                            state     <= S_LOAD;
                            load_next <= S_WAIT;
                        end else begin
                            state   <= S_ALIGNED;
                            aligned <= 1'b1;
                            trained <= 1'b1;
                        end
                    end
                end

                // earlier taps back after a training given up
                S_RESTORE: begin
                    if (delay_move != 4'b0000) begin
                        delay_move <= 4'b0000;
                    end else if (move_needed != 4'b0000) begin
                        delay_move <= move_needed;
                        for (lane = 0; lane < 4; lane = lane + 1)
                            if (move_needed[lane])
                                tap[lane] <= tap[lane] + 7'd1;
                    end else begin
                        state     <= S_ALIGNED;
                        aligned   <= 1'b1;
                        restoring <= 1'b0;
                    end
                end

                S_ALIGNED: ;

                default: state <= S_LOAD;
            endcase

            // retrain on a training sequence, give up when it stops
            if (state == S_ALIGNED && armed && sequence_seen) begin
                retrain     <= 1'b1;
                armed       <= 1'b0;
                aligned     <= 1'b0;
                state       <= S_LOAD;
                load_next   <= S_WAIT;
                count       <= 8'd0;
                step        <= {STEP_BITS{1'b0}};
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    saved_tap[lane]   <= tap[lane];
                    run_length[lane]  <= {(STEP_BITS+1){1'b0}};
                    best_length[lane] <= {(STEP_BITS+1){1'b0}};
                end
            end else if (state != S_ALIGNED && !restoring && sequence_stopped) begin
                restoring  <= 1'b1;
                state      <= S_LOAD;
                load_next  <= S_RESTORE;
                count      <= 8'd0;
                delay_move <= 4'b0000;
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    tap[lane]    <= 7'd0;
                    target[lane] <= saved_tap[lane];
                end
            end
        end
    end

endmodule

`default_nettype wire
