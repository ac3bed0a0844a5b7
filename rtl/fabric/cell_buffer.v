// Link cell buffer: cells cross from the SRAM clock to the fabric word clock
`default_nettype none

// Eight ordinary slots and four expedite slots of 8 words hold whole cells, each kind used in
// ring order. The SRAM side writes payload words as they are read and commits a cell with its
// header; payload words beyond the header's word count read back as zero. Commit and release
// pointers count cells and cross as gray code. The oldest expedited cell waits while its barrier
// names an ordinary cell that has not started, and that cell is then taken out of ring order; it
// counts as started, and its slot is released, when ring order reaches it. A fabric-side reset walks
// both read pointers up to the write pointer one cell per cycle, counting every flushed cell as
// started, so the started counts stay gray-safe and the core's link room comes back. After an SRAM
// flush a barrier of an expedited cell committed before it no longer waits for ordinary cells that
// were not committed by then, because the flush dropped their reads.
module cell_buffer (
    // SRAM side
    input  wire        write_clock,
    input  wire        write_reset,
    input  wire        payload_write,
    input  wire [6:0]  payload_address,
    input  wire [63:0] payload_data,
    input  wire        header_write,
    input  wire [3:0]  header_slot,
    input  wire [63:0] header_data,
    input  wire [2:0]  header_words,
    output reg  [3:0]  ordinary_committed,
    output reg  [3:0]  ordinary_released,
    output reg  [2:0]  expedite_committed,
    output reg  [2:0]  expedite_released,

    // fabric side
    input  wire        read_clock,
    input  wire        read_reset,
    input  wire [47:0] expedite_barrier,
    input  wire        flush_toggle,
    output wire        ordinary_available,
    output wire        expedite_available,
    input  wire        advance,
    input  wire        take_ordinary,
    input  wire        take_expedite,
    input  wire [2:0]  read_word,
    output reg  [63:0] read_data,
    output reg  [7:0]  ordinary_started,
    output reg  [7:0]  expedite_started
);

    localparam EXPEDITE_BASE = 2'b10;

    function [3:0] binary_to_gray;
        input [3:0] value;
        binary_to_gray = value ^ (value >> 1);
    endfunction

    function [3:0] gray_to_binary;
        input [3:0] value;
        gray_to_binary = {value[3], value[3] ^ value[2], value[3] ^ value[2] ^ value[1],
                          value[3] ^ value[2] ^ value[1] ^ value[0]};
    endfunction

    function [2:0] binary_to_gray3;
        input [2:0] value;
        binary_to_gray3 = value ^ (value >> 1);
    endfunction

    function [2:0] gray3_to_binary;
        input [2:0] value;
        gray3_to_binary = {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
    endfunction

    reg [63:0] payload_memory [0:127];
    reg [66:0] header_memory  [0:15];

    // SRAM side input stage, the register at the end of the cross-die route
    reg        stage_payload_write;
    reg [6:0]  stage_payload_address;
    reg [63:0] stage_payload_data;
    reg        stage_header_write;
    reg [3:0]  stage_header_slot;
    reg [66:0] stage_header;

    always @(posedge write_clock) begin
        if (write_reset) begin
            stage_payload_write <= 1'b0;
            stage_header_write  <= 1'b0;
        end else begin
            stage_payload_write <= payload_write;
            stage_header_write  <= header_write;
        end
        stage_payload_address <= payload_address;
        stage_payload_data    <= payload_data;
        stage_header_slot     <= header_slot;
        stage_header          <= {header_words, header_data};
    end

    always @(posedge write_clock) begin
        if (stage_payload_write)
            payload_memory[stage_payload_address] <= stage_payload_data;
        if (stage_header_write)
            header_memory[stage_header_slot] <= stage_header;
    end

    // commit, with pointers kept over a reset of either side
    reg [3:0] write_gray;
    reg [2:0] expedite_write_gray;

    initial begin
        ordinary_committed  = 4'd0;
        expedite_committed  = 3'd0;
        write_gray          = 4'd0;
        expedite_write_gray = 3'd0;
    end

    wire commit_expedite = stage_header_write && stage_header_slot[3:2] == EXPEDITE_BASE;
    wire commit_ordinary = stage_header_write && !stage_header_slot[3];

    always @(posedge write_clock) begin
        if (commit_ordinary) begin
            ordinary_committed <= ordinary_committed + 4'd1;
            write_gray         <= binary_to_gray(ordinary_committed + 4'd1);
        end
        if (commit_expedite) begin
            expedite_committed  <= expedite_committed + 3'd1;
            expedite_write_gray <= binary_to_gray3(expedite_committed + 3'd1);
        end
    end

    // release pointers into the SRAM side
    reg [3:0] release_gray;
    reg [2:0] expedite_release_gray;
    (* async_reg = "true" *) reg [3:0] release_gray_meta;
    (* async_reg = "true" *) reg [3:0] release_gray_sync;
    (* async_reg = "true" *) reg [2:0] release_expedite_gray_meta;
    (* async_reg = "true" *) reg [2:0] release_expedite_gray_sync;

    always @(posedge write_clock) begin
        release_gray_meta          <= release_gray;
        release_gray_sync          <= release_gray_meta;
        release_expedite_gray_meta <= expedite_release_gray;
        release_expedite_gray_sync <= release_expedite_gray_meta;
        ordinary_released          <= gray_to_binary(release_gray_sync);
        expedite_released          <= gray3_to_binary(release_expedite_gray_sync);
    end

    // commit pointers into the fabric side
    (* async_reg = "true" *) reg [3:0] write_gray_meta;
    (* async_reg = "true" *) reg [3:0] write_gray_sync;
    (* async_reg = "true" *) reg [2:0] write_expedite_gray_meta;
    (* async_reg = "true" *) reg [2:0] write_expedite_gray_sync;

    always @(posedge read_clock) begin
        write_gray_meta          <= write_gray;
        write_gray_sync          <= write_gray_meta;
        write_expedite_gray_meta <= expedite_write_gray;
        write_expedite_gray_sync <= write_expedite_gray_meta;
    end

    wire [3:0] write_pointer          = gray_to_binary(write_gray_sync);
    wire [2:0] expedite_write_pointer = gray3_to_binary(write_expedite_gray_sync);

    // fabric side pointers
    reg [7:0] order_pointer;
    reg [7:0] jumped;
    reg [3:0] release_pointer;
    reg [2:0] expedite_start_pointer;
    reg [2:0] expedite_release_pointer;
    reg       current_valid;
    reg       current_expedite;
    reg [3:0] current_slot;
    reg       ordinary_start;
    reg       expedite_start;

    initial begin
        order_pointer            = 8'd0;
        jumped                   = 8'd0;
        release_pointer          = 4'd0;
        release_gray             = 4'd0;
        expedite_start_pointer   = 3'd0;
        expedite_release_pointer = 3'd0;
        expedite_release_gray    = 3'd0;
        ordinary_started = 8'd0;
        expedite_started = 8'd0;
        ordinary_start   = 1'b0;
        expedite_start   = 1'b0;
    end

    wire [3:0] ring_waiting       = write_pointer - order_pointer[3:0];
    wire       ring_front_jumped  = jumped[order_pointer[2:0]];
    wire       expedite_committed_front = expedite_write_pointer != expedite_start_pointer;

    // The entries cross into this clock as they are and are selected here. The barrier logic runs
    // over five stages. Its inputs only change at a take, 32 cycles before the next choice, or when
    // an entry is written, at least an SRAM read before its cell is committed.
    reg  [47:0] barrier_held;
    reg  [11:0] barrier_front;

    always @(posedge read_clock) begin
        barrier_held <= expedite_barrier;
        case (expedite_start_pointer[1:0])
            2'd0:    barrier_front <= barrier_held[11:0];
            2'd1:    barrier_front <= barrier_held[23:12];
            2'd2:    barrier_front <= barrier_held[35:24];
            default: barrier_front <= barrier_held[47:36];
        endcase
    end

    // SRAM flushes, from a toggle that changes after the flush's last commit. The two extra
    // flops keep the toggle behind that commit's pointer, which crosses beside it.
    (* async_reg = "true" *) reg flush_meta;
    (* async_reg = "true" *) reg flush_sync;
    reg [1:0] flush_late;
    reg       void_active;
    reg [7:0] void_limit;
    reg [2:0] void_expedite_until;

    initial begin
        flush_meta  = 1'b0;
        flush_sync  = 1'b0;
        flush_late  = 2'b00;
        void_active = 1'b0;
    end

    always @(posedge read_clock) begin
        flush_meta <= flush_toggle;
        flush_sync <= flush_meta;
        flush_late <= {flush_late[0], flush_sync};
        if (flush_late[1] != flush_late[0]) begin
            void_active         <= expedite_committed_front;
            void_limit          <= order_pointer + {4'd0, ring_waiting};
            void_expedite_until <= expedite_write_pointer;
        end else if (expedite_start_pointer == void_expedite_until) begin
            void_active <= 1'b0;
        end
    end

    wire front_old = void_active && expedite_start_pointer != void_expedite_until;

    // ring positions of the barrier cells
    reg  [31:0] barrier_ordinals;
    reg  [3:0]  barrier_mask;
    integer     k;

    always @(posedge read_clock) begin
        for (k = 0; k < 4; k = k + 1)
            barrier_ordinals[8*k +: 8] <= barrier_front[11:4] + k[7:0];
        barrier_mask <= barrier_front[3:0];
    end

    // their places against ring order and the flush limit
    reg  [3:0]  barrier_named;
    reg  [3:0]  barrier_inside;
    reg  [3:0]  barrier_before_limit;
    reg  [15:0] barrier_offsets;

    always @(posedge read_clock) begin
        barrier_named <= barrier_mask;
        for (k = 0; k < 4; k = k + 1) begin
            barrier_inside[k]          <= barrier_ordinals[8*k +: 8] - order_pointer < 8'd8;
            barrier_before_limit[k]    <= barrier_ordinals[8*k +: 8] - void_limit >= 8'd128;
            barrier_offsets[4*k +: 4]  <= barrier_ordinals[8*k +: 4] - order_pointer[3:0];
        end
    end

    // A barrier cell is pending while ring order has not passed it and it has not been taken
    // out of order, and for a cell committed before a flush only if it was committed by then.
    reg  [3:0] barrier_pending;
    reg  [3:0] barrier_committed;

    always @(posedge read_clock)
        for (k = 0; k < 4; k = k + 1) begin
            barrier_pending[k]   <= barrier_named[k] && barrier_inside[k] &&
                                    !jumped[barrier_ordinals[8*k +: 3]] &&
                                    !(front_old && !barrier_before_limit[k]);
            barrier_committed[k] <= barrier_offsets[4*k +: 4] < ring_waiting;
        end

    reg        candidate_committed;
    reg        candidate_in_order;
    reg  [2:0] candidate_slot;

    always @(*) begin
        candidate_committed = 1'b0;
        candidate_in_order  = 1'b0;
        candidate_slot      = order_pointer[2:0];
        for (k = 3; k >= 0; k = k - 1)
            if (barrier_pending[k]) begin
                candidate_committed = barrier_committed[k];
                candidate_in_order  = barrier_offsets[4*k +: 4] == 4'd0;
                candidate_slot      = barrier_ordinals[8*k +: 3];
            end
    end

    // An entry is fresh only once its expedited cell is committed. Before that it can be four cells
    // old and name positions that have come round again, so it steers no ordinary cell.
    reg        blocked;
    reg        target_valid;
    reg        target_in_order;
    reg  [2:0] target_slot;

    always @(posedge read_clock) begin
        blocked <= |barrier_pending;
        if (|barrier_pending && expedite_committed_front && candidate_committed) begin
            target_valid    <= 1'b1;
            target_in_order <= candidate_in_order;
            target_slot     <= candidate_slot;
        end else begin
            target_valid    <= ring_waiting != 4'd0 && !ring_front_jumped;
            target_in_order <= 1'b1;
            target_slot     <= order_pointer[2:0];
        end
    end

    assign ordinary_available = target_valid;
    assign expedite_available = expedite_committed_front && !blocked;

    wire take_o   = advance && take_ordinary && ordinary_available;
    wire take_e   = advance && take_expedite && expedite_available;
    wire in_order = take_o && target_in_order;
    wire skip     = !in_order && ring_waiting != 4'd0 && ring_front_jumped;

    // The read pointers live through a reset, so the reset steers them only after two flip-flops of this clock.
    (* async_reg = "true" *) reg [1:0] read_reset_stages;
    wire read_reset_clocked = read_reset_stages[1];

    initial read_reset_stages = 2'b11;

    always @(posedge read_clock)
        read_reset_stages <= {read_reset_stages[0], read_reset};

    // A slot is released once ring order has passed it and it is not on the wire.
    wire release_ready = release_pointer != order_pointer[3:0] &&
                         (read_reset_clocked || !current_valid || current_expedite ||
                          current_slot[2:0] != release_pointer[2:0]);

    always @(posedge read_clock) begin
        if (release_ready) begin
            release_pointer <= release_pointer + 4'd1;
            release_gray    <= binary_to_gray(release_pointer + 4'd1);
        end

        if (read_reset_clocked) begin
            current_valid <= 1'b0;
            if (ring_waiting != 4'd0) begin
                order_pointer                 <= order_pointer + 8'd1;
                jumped[order_pointer[2:0]]    <= 1'b0;
            end
            if (expedite_committed_front)
                expedite_start_pointer <= expedite_start_pointer + 3'd1;
            if (expedite_release_pointer != expedite_start_pointer) begin
                expedite_release_pointer <= expedite_release_pointer + 3'd1;
                expedite_release_gray    <= binary_to_gray3(expedite_release_pointer + 3'd1);
            end
        end else begin
            if (skip) begin
                order_pointer              <= order_pointer + 8'd1;
                jumped[order_pointer[2:0]] <= 1'b0;
            end
            if (advance) begin
                if (current_valid && current_expedite) begin
                    expedite_release_pointer <= expedite_release_pointer + 3'd1;
                    expedite_release_gray    <= binary_to_gray3(expedite_release_pointer + 3'd1);
                end
                current_valid    <= take_o || take_e;
                current_expedite <= take_e;
                if (take_e) begin
                    current_slot           <= {EXPEDITE_BASE, expedite_start_pointer[1:0]};
                    expedite_start_pointer <= expedite_start_pointer + 3'd1;
                end else if (take_o) begin
                    current_slot <= {1'b0, target_slot};
                    if (in_order)
                        order_pointer <= order_pointer + 8'd1;
                    else
                        jumped[target_slot] <= 1'b1;
                end
            end
        end
    end

    // Started counts, a cycle late. The counters are placed by their crossings into the core clock, far
    // from the take logic, so the take logic ends in a flip-flop here and the long route gets a cycle.
    // The counters have no reset, so each counts only under an if: an unknown pulse in a four-state
    // simulation before the first reset then leaves it unchanged, where an adder would keep the unknown.
    always @(posedge read_clock) begin
        if (read_reset_clocked) begin
            ordinary_start <= ring_waiting != 4'd0;
            expedite_start <= expedite_committed_front;
        end else begin
            ordinary_start <= (in_order && !take_e) || skip;
            expedite_start <= take_e;
        end
        if (ordinary_start)
            ordinary_started <= ordinary_started + 8'd1;
        if (expedite_start)
            expedite_started <= expedite_started + 8'd1;
    end

    // Word reads, three cycles from read_word to read_data. The block RAM output goes
    // straight into payload_hold, because its clock-to-output alone is over 4 ns.
    reg [6:0]  read_address;
    reg [63:0] payload_read;
    reg [63:0] payload_hold;
    reg [66:0] header_hold [1:2];
    reg [2:0]  word_hold   [1:2];

    always @(*) read_address = {current_slot, read_word - 3'd1};

    always @(posedge read_clock)
        payload_read <= payload_memory[read_address];

    always @(posedge read_clock) begin
        header_hold[1] <= header_memory[current_slot];
        word_hold[1]   <= read_word;
        payload_hold   <= payload_read;
        header_hold[2] <= header_hold[1];
        word_hold[2]   <= word_hold[1];
        if (word_hold[2] == 3'd0)
            read_data <= header_hold[2][63:0];
        else if (word_hold[2] - 3'd1 < header_hold[2][66:64])
            read_data <= payload_hold;
        else
            read_data <= 64'd0;
    end

endmodule

`default_nettype wire
