// Management register block behind the SPI port.
// Management registers and the counters of the SRAM, fabric, ingress and credit domains (crossed as gray
// code) are answered here in two cycles. The rest of 0x0100-0x05FF goes through the register bridge to the
// core register block. The block also watches the ingress and credit word clocks, holds their domains in
// reset while a clock is lost, and passes SRAM error injection to the SRAM domain by a four-phase handshake.
`default_nettype none

module host_registers #(
    parameter TIMEOUT_CYCLES  = 64,
    parameter LOSS_CYCLES     = 50,
    parameter WINDOW_CYCLES   = 500,
    parameter MIN_TRANSITIONS = 225,
    parameter MAX_TRANSITIONS = 275
) (
    input  wire        clock,
    input  wire        reset,

    // register access from the SPI port
    input  wire        register_request,
    input  wire        register_write,
    input  wire [15:0] register_address,
    input  wire [31:0] register_write_data,
    output reg         register_done,
    output reg  [31:0] register_read_data,
    input  wire        late_read,

    // core register bus, core domain
    input  wire        clock_core,
    input  wire        reset_core,
    output wire        bus_valid,
    output wire        bus_write,
    output wire [15:0] bus_address,
    output wire [31:0] bus_write_data,
    input  wire        bus_done,
    input  wire [31:0] bus_read_data,

    // status and interrupt sources from other domains
    input  wire        ingress_aligned,
    input  wire        credit_link_up,
    input  wire [3:0]  link_up,
    input  wire        core_ready,
    input  wire        core_interrupt_ecc,
    input  wire        core_interrupt_quarantine,
    input  wire        core_interrupt_frozen,

    // domain resets and interrupt
    output reg  [7:0]  control_reset,
    output wire        ingress_reset_request,
    output wire        credit_reset_request,
    output reg         host_interrupt_n,

    // SRAM error injection
    output reg         sram_inject_request,
    output reg         sram_inject_double,
    output reg  [6:0]  sram_inject_bit0,
    output reg  [6:0]  sram_inject_bit1,
    input  wire        sram_inject_acknowledge,

    // counters of other domains, binary, in their own clocks
    input  wire        clock_sram,
    input  wire [31:0] sram_corrected,
    input  wire [31:0] sram_uncorrectable,
    input  wire [31:0] sram_words_written,
    input  wire [31:0] sram_words_read,
    input  wire [31:0] sram_turnarounds,
    input  wire [31:0] sram_cycles_busy,
    input  wire        clock_fabric_right,
    input  wire [31:0] link0_cells_sent,
    input  wire [31:0] link1_cells_sent,
    input  wire        clock_fabric_left,
    input  wire [31:0] link2_cells_sent,
    input  wire [31:0] link3_cells_sent,
    input  wire        clock_ingress,
    input  wire [31:0] ingress_realigns,
    input  wire [31:0] ingress_retrains,
    input  wire        clock_credit,
    input  wire [31:0] credit_realigns,
    input  wire [31:0] credit_good,
    input  wire [31:0] credit_bad
);

    localparam [15:0] ADDRESS_ID               = 16'h0000;
    localparam [15:0] ADDRESS_VERSION          = 16'h0001;
    localparam [15:0] ADDRESS_STATUS           = 16'h0002;
    localparam [15:0] ADDRESS_CONTROL          = 16'h0003;
    localparam [15:0] ADDRESS_INTERRUPT_STATUS = 16'h0004;
    localparam [15:0] ADDRESS_INTERRUPT_ENABLE = 16'h0005;
    localparam [15:0] ADDRESS_ECC_INJECT       = 16'h0008;
    localparam [15:0] ADDRESS_LATE_READS       = 16'h000A;
    localparam [15:0] ADDRESS_BRIDGE_TIMEOUTS  = 16'h000B;
    localparam [15:0] ADDRESS_BRIDGE_REJECTS   = 16'h000C;
    localparam [15:0] ADDRESS_CREDIT_GOOD      = 16'h011E;
    localparam [15:0] ADDRESS_CREDIT_BAD       = 16'h011F;

    localparam [31:0] ID_VALUE      = 32'h4D435245;
    localparam [31:0] VERSION_VALUE = 32'h00010000;
    localparam [31:0] NO_ANSWER     = 32'hDEADBEEF;

    // counters of other domains
    wire [31:0] sram_corrected_sync, sram_uncorrectable_sync, sram_words_written_sync, sram_words_read_sync;
    wire [31:0] sram_turnarounds_sync, sram_cycles_busy_sync;
    wire [31:0] link0_cells_sent_sync, link1_cells_sent_sync, link2_cells_sent_sync, link3_cells_sent_sync;
    wire [31:0] ingress_realigns_sync, ingress_retrains_sync, credit_realigns_sync, credit_good_sync, credit_bad_sync;

    counter_sync #(.BITS(32)) sram_corrected_crossing (
        .source_clock(clock_sram), .source_count(sram_corrected),
        .destination_clock(clock), .destination_count(sram_corrected_sync));
    counter_sync #(.BITS(32)) sram_uncorrectable_crossing (
        .source_clock(clock_sram), .source_count(sram_uncorrectable),
        .destination_clock(clock), .destination_count(sram_uncorrectable_sync));
    counter_sync #(.BITS(32)) sram_words_written_crossing (
        .source_clock(clock_sram), .source_count(sram_words_written),
        .destination_clock(clock), .destination_count(sram_words_written_sync));
    counter_sync #(.BITS(32)) sram_words_read_crossing (
        .source_clock(clock_sram), .source_count(sram_words_read),
        .destination_clock(clock), .destination_count(sram_words_read_sync));
    counter_sync #(.BITS(32)) sram_turnarounds_crossing (
        .source_clock(clock_sram), .source_count(sram_turnarounds),
        .destination_clock(clock), .destination_count(sram_turnarounds_sync));
    counter_sync #(.BITS(32)) sram_cycles_busy_crossing (
        .source_clock(clock_sram), .source_count(sram_cycles_busy),
        .destination_clock(clock), .destination_count(sram_cycles_busy_sync));
    counter_sync #(.BITS(32)) link0_crossing (
        .source_clock(clock_fabric_right), .source_count(link0_cells_sent),
        .destination_clock(clock), .destination_count(link0_cells_sent_sync));
    counter_sync #(.BITS(32)) link1_crossing (
        .source_clock(clock_fabric_right), .source_count(link1_cells_sent),
        .destination_clock(clock), .destination_count(link1_cells_sent_sync));
    counter_sync #(.BITS(32)) link2_crossing (
        .source_clock(clock_fabric_left), .source_count(link2_cells_sent),
        .destination_clock(clock), .destination_count(link2_cells_sent_sync));
    counter_sync #(.BITS(32)) link3_crossing (
        .source_clock(clock_fabric_left), .source_count(link3_cells_sent),
        .destination_clock(clock), .destination_count(link3_cells_sent_sync));
    counter_sync #(.BITS(32)) ingress_realigns_crossing (
        .source_clock(clock_ingress), .source_count(ingress_realigns),
        .destination_clock(clock), .destination_count(ingress_realigns_sync));
    counter_sync #(.BITS(32)) ingress_retrains_crossing (
        .source_clock(clock_ingress), .source_count(ingress_retrains),
        .destination_clock(clock), .destination_count(ingress_retrains_sync));
    counter_sync #(.BITS(32)) credit_realigns_crossing (
        .source_clock(clock_credit), .source_count(credit_realigns),
        .destination_clock(clock), .destination_count(credit_realigns_sync));
    counter_sync #(.BITS(32)) credit_good_crossing (
        .source_clock(clock_credit), .source_count(credit_good),
        .destination_clock(clock), .destination_count(credit_good_sync));
    counter_sync #(.BITS(32)) credit_bad_crossing (
        .source_clock(clock_credit), .source_count(credit_bad),
        .destination_clock(clock), .destination_count(credit_bad_sync));

    // status and interrupt levels
    wire [9:0] level_in = {core_interrupt_frozen, core_interrupt_quarantine, core_interrupt_ecc, core_ready,
                           link_up, credit_link_up, ingress_aligned};
    wire [9:0] level_sync;

    genvar level;
    generate
        for (level = 0; level < 10; level = level + 1) begin : level_synchronizers
            sync_bit synchronizer (
                .clock(clock), .reset(1'b0), .data_in(level_in[level]), .data_out(level_sync[level])
            );
        end
    endgenerate

    // clock-loss monitors
    wire ingress_toggle, credit_toggle;
    wire ingress_present, credit_present;
    wire ingress_loss, credit_loss;

    clock_toggle ingress_divider (.clock(clock_ingress), .toggle(ingress_toggle));
    clock_toggle credit_divider  (.clock(clock_credit),  .toggle(credit_toggle));

    clock_monitor #(
        .LOSS_CYCLES(LOSS_CYCLES), .WINDOW_CYCLES(WINDOW_CYCLES),
        .MIN_TRANSITIONS(MIN_TRANSITIONS), .MAX_TRANSITIONS(MAX_TRANSITIONS)
    ) ingress_monitor (
        .clock(clock), .reset(reset), .toggle(ingress_toggle),
        .present(ingress_present), .reset_request(ingress_reset_request), .loss(ingress_loss)
    );

    clock_monitor #(
        .LOSS_CYCLES(LOSS_CYCLES), .WINDOW_CYCLES(WINDOW_CYCLES),
        .MIN_TRANSITIONS(MIN_TRANSITIONS), .MAX_TRANSITIONS(MAX_TRANSITIONS)
    ) credit_monitor (
        .clock(clock), .reset(reset), .toggle(credit_toggle),
        .present(credit_present), .reset_request(credit_reset_request), .loss(credit_loss)
    );

    wire [8:0] status = {credit_present, ingress_present, level_sync[6:0]};

    // access sequencing
    localparam IDLE = 2'd0, DECODE = 2'd1, BRIDGE = 2'd2;

    reg [1:0]  state;
    reg        access_write;
    reg [15:0] access_address;
    reg [31:0] access_data;

    reg  [3:0] inject_memory;
    reg        inject_double;
    reg  [6:0] inject_bit0;
    reg  [6:0] inject_bit1;
    reg        inject_arm;

    wire inject_in_core = inject_memory >= 4'd1 && inject_memory <= 4'd9;
    wire core_range     = access_address >= 16'h0100 && access_address <= 16'h05FF;
    wire served_here    = access_address == ADDRESS_CREDIT_GOOD || access_address == ADDRESS_CREDIT_BAD ||
                          (access_address >= 16'h0200 && access_address <= 16'h0205) ||
                          (access_address >= 16'h0300 && access_address <= 16'h0303) ||
                          (access_address >= 16'h0308 && access_address <= 16'h030A);
    wire to_core        = (core_range && !served_here) ||
                          (access_address == ADDRESS_ECC_INJECT && (access_write || inject_in_core));

    wire        decode       = state == DECODE;
    wire        local_write  = decode && access_write;
    reg         bridge_request;
    wire        response_valid, response_timeout, response_rejected;
    wire [31:0] response_read_data;

    register_bridge #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) bridge (
        .management_clock(clock), .management_reset(reset),
        .request_valid(bridge_request), .request_write(access_write), .request_address(access_address),
        .request_write_data(access_data),
        .response_valid(response_valid), .response_read_data(response_read_data),
        .response_timeout(response_timeout), .response_rejected(response_rejected),
        .core_clock(clock_core), .core_reset(reset_core),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_done(bus_done), .bus_read_data(bus_read_data)
    );

    reg [31:0] local_read_data;

    always @(posedge clock) begin
        if (reset) begin
            state          <= IDLE;
            register_done  <= 1'b0;
            bridge_request <= 1'b0;
        end else begin
            register_done  <= 1'b0;
            bridge_request <= 1'b0;
            case (state)
                IDLE:
                    if (register_request) begin
                        access_write   <= register_write;
                        access_address <= register_address;
                        access_data    <= register_write_data;
                        state          <= DECODE;
                    end
                DECODE:
                    if (to_core) begin
                        bridge_request <= 1'b1;
                        state          <= BRIDGE;
                    end else begin
                        register_done      <= 1'b1;
                        register_read_data <= access_write ? 32'd0 : local_read_data;
                        state              <= IDLE;
                    end
                default:
                    if (response_valid) begin
                        register_done      <= 1'b1;
                        register_read_data <= access_write ? 32'd0 : response_read_data;
                        state              <= IDLE;
                    end
            endcase
        end
    end

    // statistics of this port
    reg [31:0] late_reads, bridge_timeouts, bridge_rejects;

    always @(posedge clock) begin
        if (reset) begin
            late_reads      <= 32'd0;
            bridge_timeouts <= 32'd0;
            bridge_rejects  <= 32'd0;
        end else begin
            if (late_read)
                late_reads <= late_reads + 32'd1;
            if (response_timeout)
                bridge_timeouts <= bridge_timeouts + 32'd1;
            if (response_rejected)
                bridge_rejects <= bridge_rejects + 32'd1;
        end
    end

    // control, interrupts
    reg  [5:0]  interrupt_status;
    reg  [5:0]  interrupt_enable;
    reg  [31:0] sram_uncorrectable_previous;

    reg ingress_aligned_previous;
    reg credit_up_previous;

    // a link lost with its clock still running counts as a loss too
    wire ingress_down = ingress_aligned_previous && !level_sync[0];
    wire credit_down  = credit_up_previous && !level_sync[1];

    wire [5:0] interrupt_set = {level_sync[9], sram_uncorrectable_sync != sram_uncorrectable_previous,
                                level_sync[8], credit_loss || credit_down, ingress_loss || ingress_down,
                                level_sync[7]};

    // a lost clock retrains its receiver from reset, which the receiver itself cannot count
    reg [31:0] ingress_clock_losses;
    reg [31:0] credit_clock_losses;

    initial begin
        ingress_clock_losses = 32'd0;
        credit_clock_losses  = 32'd0;
    end

    always @(posedge clock) begin
        if (ingress_loss)
            ingress_clock_losses <= ingress_clock_losses + 32'd1;
        if (credit_loss)
            credit_clock_losses <= credit_clock_losses + 32'd1;
    end

    // The sums are registered, so the read select sees flip-flops only. Synthesis otherwise
    // shared one adder between the two and put the address decode in front of its carry chain.
    reg [31:0] ingress_realigns_total;
    reg [31:0] credit_realigns_total;

    always @(posedge clock) begin
        ingress_realigns_total <= ingress_realigns_sync + ingress_clock_losses;
        credit_realigns_total  <= credit_realigns_sync + credit_clock_losses;
    end

    always @(posedge clock) begin
        sram_uncorrectable_previous <= sram_uncorrectable_sync;
        ingress_aligned_previous    <= level_sync[0];
        credit_up_previous          <= level_sync[1];
        if (reset) begin
            control_reset    <= 8'd0;
            interrupt_status <= 6'd0;
            interrupt_enable <= 6'd0;
            host_interrupt_n <= 1'b1;
        end else begin
            if (local_write && access_address == ADDRESS_CONTROL)
                control_reset <= access_data[7:0];
            if (local_write && access_address == ADDRESS_INTERRUPT_ENABLE)
                interrupt_enable <= access_data[5:0];
            if (local_write && access_address == ADDRESS_INTERRUPT_STATUS)
                interrupt_status <= (interrupt_status & ~access_data[5:0]) | interrupt_set;
            else
                interrupt_status <= interrupt_status | interrupt_set;
            host_interrupt_n <= !(|(interrupt_status & interrupt_enable));
        end
    end

    // ECC_INJECT. The SRAM injection leaves by a four-phase handshake whose request level survives a reset, so the
    // reset stops a launch through inject_arm, which it clears, and never reaches the level within a cycle.
    wire sram_acknowledge_sync;

    sync_bit sram_acknowledge_synchronizer (
        .clock(clock), .reset(1'b0), .data_in(sram_inject_acknowledge), .data_out(sram_acknowledge_sync)
    );

    reg  inject_rewritten;
    wire inject_write  = decode && access_write && access_address == ADDRESS_ECC_INJECT;
    wire sram_complete = sram_inject_request && sram_acknowledge_sync;
    wire sram_launch   = inject_arm && inject_memory == 4'd0 && !sram_inject_request && !sram_acknowledge_sync;

    always @(posedge clock) begin
        if (sram_complete)
            sram_inject_request <= 1'b0;
        else if (sram_launch)
            sram_inject_request <= 1'b1;
        if (sram_launch) begin
            sram_inject_double <= inject_double;
            sram_inject_bit0   <= inject_bit0;
            sram_inject_bit1   <= inject_bit1;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            inject_memory    <= 4'd0;
            inject_double    <= 1'b0;
            inject_bit0      <= 7'd0;
            inject_bit1      <= 7'd0;
            inject_arm       <= 1'b0;
            inject_rewritten <= 1'b0;
        end else if (inject_write) begin
            inject_memory    <= access_data[3:0];
            inject_double    <= access_data[4];
            inject_bit0      <= access_data[11:5];
            inject_bit1      <= access_data[18:12];
            inject_arm       <= access_data[31];
            inject_rewritten <= 1'b1;
        end else if (sram_launch) begin
            inject_rewritten <= 1'b0;
        end else if (sram_complete && !inject_rewritten) begin
            inject_arm <= 1'b0;
        end
    end

    initial begin
        sram_inject_request = 1'b0;
        sram_inject_double  = 1'b0;
        sram_inject_bit0    = 7'd0;
        sram_inject_bit1    = 7'd0;
    end

    // read data
    always @(*) begin
        case (access_address)
            ADDRESS_ID:               local_read_data = ID_VALUE;
            ADDRESS_VERSION:          local_read_data = VERSION_VALUE;
            ADDRESS_STATUS:           local_read_data = {23'd0, status};
            ADDRESS_CONTROL:          local_read_data = {24'd0, control_reset};
            ADDRESS_INTERRUPT_STATUS: local_read_data = {26'd0, interrupt_status};
            ADDRESS_INTERRUPT_ENABLE: local_read_data = {26'd0, interrupt_enable};
            ADDRESS_ECC_INJECT:       local_read_data = {inject_arm, 12'd0, inject_bit1, inject_bit0, inject_double,
                                                         inject_memory};
            ADDRESS_LATE_READS:       local_read_data = late_reads;
            ADDRESS_BRIDGE_TIMEOUTS:  local_read_data = bridge_timeouts;
            ADDRESS_BRIDGE_REJECTS:   local_read_data = bridge_rejects;
            ADDRESS_CREDIT_GOOD:      local_read_data = credit_good_sync;
            ADDRESS_CREDIT_BAD:       local_read_data = credit_bad_sync;
            16'h0200:                 local_read_data = sram_corrected_sync;
            16'h0201:                 local_read_data = sram_uncorrectable_sync;
            16'h0202:                 local_read_data = sram_words_written_sync;
            16'h0203:                 local_read_data = sram_words_read_sync;
            16'h0204:                 local_read_data = sram_turnarounds_sync;
            16'h0205:                 local_read_data = sram_cycles_busy_sync;
            16'h0300:                 local_read_data = link0_cells_sent_sync;
            16'h0301:                 local_read_data = link1_cells_sent_sync;
            16'h0302:                 local_read_data = link2_cells_sent_sync;
            16'h0303:                 local_read_data = link3_cells_sent_sync;
            16'h0308:                 local_read_data = ingress_realigns_total;
            16'h0309:                 local_read_data = credit_realigns_total;
            16'h030A:                 local_read_data = ingress_retrains_sync;
            default:                  local_read_data = NO_ANSWER;
        endcase
    end

endmodule

`default_nettype wire
