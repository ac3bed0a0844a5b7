// Multicast replication engine, LFE5U-85F-8 CABGA381.
// Seven clock domains meet here: management, core, SRAM, ingress word, credit word and one fabric word clock
// per side. Every crossing is an async_fifo, a counter_sync, a sync_bit or a four-phase handshake, and every
// domain has its own reset, so a reset or a lost clock in one domain leaves the others running.
`default_nettype none

module mcast_top (
    input  wire        oscillator_clock,
    input  wire        board_reset_n,

    input  wire        ingress_clock,
    input  wire [3:0]  ingress_data,
    input  wire        credit_clock,
    input  wire [1:0]  credit_data,
    output wire [3:0]  fabric_clock,
    output wire [15:0] fabric_data,

    output wire [1:0]  sram_clock,
    output wire [19:0] sram_address,
    inout  wire [71:0] sram_data,
    output wire        sram_write_n,
    output wire        sram_advance_n,
    output wire        sram_chip_enable_n,
    output wire        sram_output_enable_n,
    output wire        sram_clock_enable_n,
    output wire [7:0]  sram_byte_write_n,

    input  wire        spi_clock,
    input  wire        spi_select_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        host_interrupt_n
);

    // clocks
    wire clock_sram;
    wire clock_sram_shifted;
    wire clock_core;
    wire clock_management;
    wire system_locked;
    wire fabric_edge_right;
    wire fabric_right_locked;
    wire fabric_edge_left;
    wire fabric_left_locked;

    clock_generator clocks (
        .oscillator_clock(oscillator_clock),
        .clock_sram(clock_sram), .clock_sram_shifted(clock_sram_shifted), .clock_core(clock_core),
        .clock_management(clock_management), .system_locked(system_locked),
        .fabric_edge_right(fabric_edge_right), .fabric_right_locked(fabric_right_locked),
        .fabric_edge_left(fabric_edge_left), .fabric_left_locked(fabric_left_locked)
    );

    // resets
    wire       board_reset = !board_reset_n || !system_locked;
    wire [7:0] control_reset;
    wire       ingress_reset_request;
    wire       credit_reset_request;
    wire       sram_core_reset_request;
    wire       ingress_gearbox_ready;
    wire       right_side_ready;
    wire       left_side_ready;
    wire       clock_ingress;
    wire       clock_credit;
    wire       clock_fabric_right;
    wire       clock_fabric_left;

    // A domain reset also sets the reset flags of its FIFO sides asynchronously, so that they rise
    // even with the domain's clock stopped; the logic of the domain uses it synchronously.
    /* verilator lint_off SYNCASYNCNET */
    wire reset_management;
    wire reset_configuration;
    wire reset_core;
    wire reset_sram;
    wire reset_ingress;
    wire reset_credit;
    wire [3:0] reset_link;
    /* verilator lint_on SYNCASYNCNET */

    reset_sync management_reset (
        .clock(clock_management), .reset_in(board_reset), .reset_out(reset_management)
    );
    reset_sync configuration_reset (
        .clock(clock_core), .reset_in(board_reset), .reset_out(reset_configuration)
    );

    // an SRAM reset loses requests in flight, so it takes the core down with it
    reset_sync core_reset (
        .clock(clock_core),
        .reset_in(board_reset || control_reset[0] || control_reset[1] || sram_core_reset_request),
        .reset_out(reset_core)
    );
    reset_sync sram_reset (
        .clock(clock_sram), .reset_in(board_reset || control_reset[1]), .reset_out(reset_sram)
    );
    reset_sync ingress_reset (
        .clock(clock_ingress),
        .reset_in(board_reset || control_reset[2] || ingress_reset_request || !ingress_gearbox_ready),
        .reset_out(reset_ingress)
    );
    reset_sync credit_reset (
        .clock(clock_credit),
        .reset_in(board_reset || control_reset[3] || credit_reset_request),
        .reset_out(reset_credit)
    );
    reset_sync link0_reset (
        .clock(clock_fabric_right),
        .reset_in(board_reset || control_reset[4] || !right_side_ready), .reset_out(reset_link[0])
    );
    reset_sync link1_reset (
        .clock(clock_fabric_right),
        .reset_in(board_reset || control_reset[5] || !right_side_ready), .reset_out(reset_link[1])
    );
    reset_sync link2_reset (
        .clock(clock_fabric_left),
        .reset_in(board_reset || control_reset[6] || !left_side_ready), .reset_out(reset_link[2])
    );
    reset_sync link3_reset (
        .clock(clock_fabric_left),
        .reset_in(board_reset || control_reset[7] || !left_side_ready), .reset_out(reset_link[3])
    );


    // flags of FIFO sides whose owner has no use for them
    /* verilator lint_off UNUSEDSIGNAL */
    wire ingress_fifo_write_reader_reset_unused;
    wire credit_fifo_write_reader_reset_unused;
    wire credit_fifo_read_writer_reset_unused;
    wire write_request_fifo_write_reader_reset_unused;
    wire read_request_fifo_write_reader_reset_unused;
    wire expedite_request_fifo_write_reader_reset_unused;
    wire completion_fifo_read_writer_reset_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    // ingress link
    wire [15:0] ingress_raw;
    wire [3:0]  delay_load_n;
    wire [3:0]  delay_move;
    wire [3:0]  delay_direction;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  delay_limit;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        ingress_write_valid;
    wire        ingress_write_ready;
    wire [71:0] ingress_write_data;
    wire        ingress_aligned;
    wire [31:0] ingress_realigns;
    wire [31:0] ingress_retrains;

    // The gearbox must keep running while the clock is lost, or the monitor could never see it return;
    // it restarts once, aligned, when the monitor releases the ingress domain.
    reg ingress_loss_previous;
    reg ingress_restart;

    always @(posedge clock_management) begin
        ingress_loss_previous <= ingress_reset_request;
        ingress_restart       <= ingress_loss_previous && !ingress_reset_request;
    end

    ingress_pins ingress_io (
        .ingress_clock(ingress_clock), .ingress_data(ingress_data),
        .clock_startup(clock_management), .startup_reset(reset_management || ingress_restart),
        .gearbox_ready(ingress_gearbox_ready),
        .delay_load_n(delay_load_n), .delay_move(delay_move), .delay_direction(delay_direction),
        .delay_limit(delay_limit),
        .clock_ingress(clock_ingress), .ingress_raw(ingress_raw)
    );

    ingress_receiver ingress (
        .clock(clock_ingress), .reset(reset_ingress), .raw_data(ingress_raw),
        .delay_loadn(delay_load_n), .delay_move(delay_move), .delay_direction(delay_direction),
        .fifo_write_valid(ingress_write_valid), .fifo_write_ready(ingress_write_ready),
        .fifo_write_data(ingress_write_data),
        .aligned(ingress_aligned), .realign_count(ingress_realigns), .retrain_count(ingress_retrains)
    );

    // A status level is registered in its own domain before it crosses, so that a synchronizer never sees
    // the glitch of a gate. The register clears asynchronously, so the level falls with the domain's reset
    // even while the domain's clock is lost.
    reg ingress_aligned_level;

    always @(posedge clock_ingress or posedge reset_ingress) begin
        if (reset_ingress)
            ingress_aligned_level <= 1'b0;
        else
            ingress_aligned_level <= ingress_aligned;
    end

    wire        ingress_read_valid;
    wire        ingress_read_ready;
    wire [71:0] ingress_read_data;
    wire        ingress_writer_reset;

    async_fifo #(.WIDTH(72), .DEPTH_BITS(4)) ingress_fifo (
        .write_clock(clock_ingress), .write_reset(reset_ingress), .write_valid(ingress_write_valid),
        .write_ready(ingress_write_ready), .write_data(ingress_write_data), .write_reader_reset(ingress_fifo_write_reader_reset_unused),
        .read_clock(clock_core), .read_reset(reset_core), .read_valid(ingress_read_valid),
        .read_ready(ingress_read_ready), .read_data(ingress_read_data),
        .read_writer_reset(ingress_writer_reset)
    );

    // credit link
    wire [3:0]  credit_raw;
    wire        credit_write_valid;
    wire        credit_write_ready;
    wire [30:0] credit_write_data;
    wire        credit_link_up;
    wire [31:0] credit_realigns;
    wire [31:0] credit_good;
    wire [31:0] credit_bad;

    credit_pins credit_io (
        .credit_clock(credit_clock), .credit_data(credit_data),
        .clock_credit(clock_credit), .credit_raw(credit_raw)
    );

    credit_receiver credit (
        .clock(clock_credit), .reset(reset_credit), .raw_data(credit_raw),
        .fifo_write_valid(credit_write_valid), .fifo_write_ready(credit_write_ready),
        .fifo_write_data(credit_write_data),
        .link_up(credit_link_up), .realign_count(credit_realigns),
        .good_count(credit_good), .bad_count(credit_bad)
    );

    wire        credit_read_valid;
    wire        credit_read_ready;
    wire [30:0] credit_read_data;
    wire        credit_link_up_core;

    async_fifo #(.WIDTH(31), .DEPTH_BITS(3)) credit_fifo (
        .write_clock(clock_credit), .write_reset(reset_credit), .write_valid(credit_write_valid),
        .write_ready(credit_write_ready), .write_data(credit_write_data), .write_reader_reset(credit_fifo_write_reader_reset_unused),
        .read_clock(clock_core), .read_reset(reset_core), .read_valid(credit_read_valid),
        .read_ready(credit_read_ready), .read_data(credit_read_data), .read_writer_reset(credit_fifo_read_writer_reset_unused)
    );

    reg credit_up_level;

    always @(posedge clock_credit or posedge reset_credit) begin
        if (reset_credit)
            credit_up_level <= 1'b0;
        else
            credit_up_level <= credit_link_up;
    end

    sync_bit credit_up_sync (
        .clock(clock_core), .reset(reset_core), .data_in(credit_up_level),
        .data_out(credit_link_up_core)
    );

    // core
    wire        sram_write_valid_core;
    wire        sram_write_ready_core;
    wire [83:0] sram_write_data_core;
    wire [15:0] sram_writes_done_core;
    wire        ordinary_read_valid;
    wire        ordinary_read_ready;
    wire        expedite_read_valid;
    wire        expedite_read_ready;
    wire [67:0] read_request_core;
    wire        completion_read_valid;
    wire        completion_read_ready;
    wire [15:0] completion_read_data;
    wire        flush_request;
    wire        flush_acknowledge_core;
    wire [1:0]  flush_epoch_core;
    wire [3:0]  link_up_core;
    wire [31:0] link_ordinary_started_core;
    wire [31:0] link_expedite_started_core;
    wire [191:0] link_expedite_barrier_core;
    wire        bus_valid;
    wire        bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    wire        bus_done;
    wire [31:0] bus_read_data;
    wire        core_ready;
    wire        interrupt_quarantine;
    wire        interrupt_ecc;
    wire        interrupt_frozen;

    mcast_core core (
        .clock(clock_core), .reset(reset_core), .reset_configuration(reset_configuration),
        .ingress_valid(ingress_read_valid), .ingress_ready(ingress_read_ready),
        .ingress_data(ingress_read_data), .ingress_writer_reset(ingress_writer_reset),
        .sram_write_valid(sram_write_valid_core), .sram_write_ready(sram_write_ready_core),
        .sram_write_data(sram_write_data_core), .sram_writes_done(sram_writes_done_core),
        .ordinary_read_valid(ordinary_read_valid), .ordinary_read_ready(ordinary_read_ready),
        .expedite_read_valid(expedite_read_valid), .expedite_read_ready(expedite_read_ready),
        .read_data(read_request_core),
        .completion_valid(completion_read_valid), .completion_ready(completion_read_ready),
        .completion_data(completion_read_data),
        .flush_request(flush_request), .flush_acknowledge(flush_acknowledge_core),
        .flush_epoch(flush_epoch_core),
        .credit_valid(credit_read_valid), .credit_ready(credit_read_ready), .credit_data(credit_read_data),
        .credit_link_up(credit_link_up_core),
        .link_up(link_up_core), .link_ordinary_started(link_ordinary_started_core),
        .link_expedite_started(link_expedite_started_core),
        .link_expedite_barrier(link_expedite_barrier_core),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_done(bus_done), .bus_read_data(bus_read_data),
        .core_ready(core_ready), .interrupt_quarantine(interrupt_quarantine), .interrupt_ecc(interrupt_ecc),
        .interrupt_frozen(interrupt_frozen)
    );

    // core to SRAM crossings
    wire        write_request_valid;
    wire        write_request_ready;
    wire [83:0] write_request_data;
    wire        write_request_writer_reset;
    wire        read_request_valid;
    wire        read_request_ready;
    wire [67:0] read_request_data;
    wire        read_request_writer_reset;
    wire        expedite_request_valid;
    wire        expedite_request_ready;
    wire [67:0] expedite_request_data;
    wire        expedite_request_writer_reset;
    wire        completion_write_valid;
    wire        completion_write_ready;
    wire [15:0] completion_write_data;
    wire        completion_reader_reset;

    async_fifo #(.WIDTH(84), .DEPTH_BITS(4)) write_request_fifo (
        .write_clock(clock_core), .write_reset(reset_core), .write_valid(sram_write_valid_core),
        .write_ready(sram_write_ready_core), .write_data(sram_write_data_core), .write_reader_reset(write_request_fifo_write_reader_reset_unused),
        .read_clock(clock_sram), .read_reset(reset_sram), .read_valid(write_request_valid),
        .read_ready(write_request_ready), .read_data(write_request_data),
        .read_writer_reset(write_request_writer_reset)
    );

    async_fifo #(.WIDTH(68), .DEPTH_BITS(4)) read_request_fifo (
        .write_clock(clock_core), .write_reset(reset_core), .write_valid(ordinary_read_valid),
        .write_ready(ordinary_read_ready), .write_data(read_request_core), .write_reader_reset(read_request_fifo_write_reader_reset_unused),
        .read_clock(clock_sram), .read_reset(reset_sram), .read_valid(read_request_valid),
        .read_ready(read_request_ready), .read_data(read_request_data),
        .read_writer_reset(read_request_writer_reset)
    );

    async_fifo #(.WIDTH(68), .DEPTH_BITS(2)) expedite_request_fifo (
        .write_clock(clock_core), .write_reset(reset_core), .write_valid(expedite_read_valid),
        .write_ready(expedite_read_ready), .write_data(read_request_core), .write_reader_reset(expedite_request_fifo_write_reader_reset_unused),
        .read_clock(clock_sram), .read_reset(reset_sram), .read_valid(expedite_request_valid),
        .read_ready(expedite_request_ready), .read_data(expedite_request_data),
        .read_writer_reset(expedite_request_writer_reset)
    );

    async_fifo #(.WIDTH(16), .DEPTH_BITS(4)) completion_fifo (
        .write_clock(clock_sram), .write_reset(reset_sram), .write_valid(completion_write_valid),
        .write_ready(completion_write_ready), .write_data(completion_write_data),
        .write_reader_reset(completion_reader_reset),
        .read_clock(clock_core), .read_reset(reset_core), .read_valid(completion_read_valid),
        .read_ready(completion_read_ready), .read_data(completion_read_data), .read_writer_reset(completion_fifo_read_writer_reset_unused)
    );

    wire [15:0] sram_writes_done;
    wire        flush_request_sram;
    wire        flush_acknowledge;
    wire [1:0]  flush_epoch;
    wire        sram_flush_toggle;

    counter_sync #(.BITS(16)) writes_done_crossing (
        .source_clock(clock_sram), .source_count(sram_writes_done),
        .destination_clock(clock_core), .destination_count(sram_writes_done_core)
    );
    sync_bit flush_request_sync (
        .clock(clock_sram), .reset(1'b0), .data_in(flush_request), .data_out(flush_request_sram)
    );
    sync_bit flush_acknowledge_sync (
        .clock(clock_core), .reset(1'b0), .data_in(flush_acknowledge), .data_out(flush_acknowledge_core)
    );

    // the epoch is stable for many cycles before the acknowledge that qualifies it
    sync_bit epoch0_sync (
        .clock(clock_core), .reset(1'b0), .data_in(flush_epoch[0]), .data_out(flush_epoch_core[0])
    );
    sync_bit epoch1_sync (
        .clock(clock_core), .reset(1'b0), .data_in(flush_epoch[1]), .data_out(flush_epoch_core[1])
    );

    // SRAM error injection from the management domain
    wire       sram_inject_request;
    wire       sram_inject_double;
    wire [6:0] sram_inject_bit0;
    wire [6:0] sram_inject_bit1;
    wire       sram_inject_request_sram;
    wire       sram_inject_applied;
    reg        sram_inject_armed;
    reg        sram_inject_acknowledge;

    sync_bit inject_request_sync (
        .clock(clock_sram), .reset(1'b0), .data_in(sram_inject_request),
        .data_out(sram_inject_request_sram)
    );

    // In reset the acknowledge follows the request, so an injection pending at an SRAM reset is
    // answered unused and never lands on a write after it. The acknowledge lives through the reset,
    // so it takes the reset through two flip-flops.
    (* async_reg = "true" *) reg [1:0] sram_inject_reset_stages;
    wire sram_inject_reset = sram_inject_reset_stages[1];

    initial sram_inject_reset_stages = 2'b11;

    always @(posedge clock_sram)
        sram_inject_reset_stages <= {sram_inject_reset_stages[0], reset_sram};

    always @(posedge clock_sram) begin
        if (reset_sram)
            sram_inject_armed <= 1'b0;
        else if (sram_inject_request_sram && !sram_inject_acknowledge && !sram_inject_armed)
            sram_inject_armed <= 1'b1;
        else if (sram_inject_applied)
            sram_inject_armed <= 1'b0;

        if (sram_inject_reset)
            sram_inject_acknowledge <= sram_inject_request_sram;
        else if (sram_inject_applied)
            sram_inject_acknowledge <= 1'b1;
        else if (!sram_inject_request_sram)
            sram_inject_acknowledge <= 1'b0;
    end

    // SRAM controller
    wire [19:0] controller_address;
    wire        controller_chip_enable_n;
    wire        controller_write_n;
    wire        controller_advance_n;
    wire        controller_clock_enable_n;
    wire [7:0]  controller_byte_write_n;
    wire        controller_output_enable_n;
    wire [71:0] controller_write_data;
    wire [7:0]  controller_drive_lane_n;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        controller_data_enable;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [71:0] controller_read_data;
    wire [3:0]  buffer_payload_write;
    wire [6:0]  buffer_payload_address;
    wire [63:0] buffer_payload_data;
    wire [3:0]  buffer_header_write;
    wire [3:0]  buffer_header_slot;
    wire [63:0] buffer_header_data;
    wire [2:0]  buffer_header_words;
    wire [15:0] buffer_ordinary_committed;
    wire [15:0] buffer_ordinary_released;
    wire [11:0] buffer_expedite_committed;
    wire [11:0] buffer_expedite_released;
    wire [31:0] sram_corrected;
    wire [31:0] sram_uncorrectable;
    wire [31:0] sram_words_written;
    wire [31:0] sram_words_read;
    wire [31:0] sram_turnarounds;
    wire [31:0] sram_cycles_busy;

    sram_controller #(
        .READ_LATENCY(4)
    ) sram (
        .clock(clock_sram), .reset(reset_sram),
        .write_request_valid(write_request_valid), .write_request_ready(write_request_ready),
        .write_request_data(write_request_data), .write_request_writer_reset(write_request_writer_reset),
        .read_request_valid(read_request_valid), .read_request_ready(read_request_ready),
        .read_request_data(read_request_data), .read_request_writer_reset(read_request_writer_reset),
        .expedite_request_valid(expedite_request_valid), .expedite_request_ready(expedite_request_ready),
        .expedite_request_data(expedite_request_data),
        .expedite_request_writer_reset(expedite_request_writer_reset),
        .completion_valid(completion_write_valid), .completion_ready(completion_write_ready),
        .completion_data(completion_write_data), .completion_reader_reset(completion_reader_reset),
        .flush_request(flush_request_sram), .flush_acknowledge(flush_acknowledge), .epoch(flush_epoch),
        .flush_toggle(sram_flush_toggle),
        .core_reset_request(sram_core_reset_request),
        .inject_arm(sram_inject_armed), .inject_double(sram_inject_double),
        .inject_bit0(sram_inject_bit0), .inject_bit1(sram_inject_bit1), .inject_applied(sram_inject_applied),
        .sram_address(controller_address), .sram_chip_enable_n(controller_chip_enable_n),
        .sram_write_n(controller_write_n), .sram_advance_n(controller_advance_n),
        .sram_clock_enable_n(controller_clock_enable_n), .sram_byte_write_n(controller_byte_write_n),
        .sram_output_enable_n(controller_output_enable_n), .sram_write_data(controller_write_data),
        .sram_data_enable(controller_data_enable), .sram_drive_lane_n(controller_drive_lane_n),
        .sram_read_data(controller_read_data),
        .buffer_payload_write(buffer_payload_write), .buffer_payload_address(buffer_payload_address),
        .buffer_payload_data(buffer_payload_data), .buffer_header_write(buffer_header_write),
        .buffer_header_slot(buffer_header_slot), .buffer_header_data(buffer_header_data),
        .buffer_header_words(buffer_header_words),
        .buffer_ordinary_committed(buffer_ordinary_committed),
        .buffer_ordinary_released(buffer_ordinary_released),
        .buffer_expedite_committed(buffer_expedite_committed),
        .buffer_expedite_released(buffer_expedite_released),
        .writes_done(sram_writes_done),
        .count_corrected(sram_corrected), .count_uncorrectable(sram_uncorrectable),
        .count_words_written(sram_words_written), .count_words_read(sram_words_read),
        .count_turnarounds(sram_turnarounds), .count_cycles_busy(sram_cycles_busy)
    );

    sram_pins sram_io (
        .clock_sram(clock_sram), .clock_sram_shifted(clock_sram_shifted),
        .address(controller_address), .write_n(controller_write_n), .advance_n(controller_advance_n),
        .chip_enable_n(controller_chip_enable_n), .output_enable_n(controller_output_enable_n),
        .clock_enable_n(controller_clock_enable_n), .byte_write_n(controller_byte_write_n),
        .write_data(controller_write_data), .drive_lane_n(controller_drive_lane_n),
        .read_data(controller_read_data),
        .sram_clock(sram_clock), .sram_address(sram_address), .sram_data(sram_data),
        .sram_write_n(sram_write_n), .sram_advance_n(sram_advance_n),
        .sram_chip_enable_n(sram_chip_enable_n), .sram_output_enable_n(sram_output_enable_n),
        .sram_clock_enable_n(sram_clock_enable_n), .sram_byte_write_n(sram_byte_write_n)
    );

    // fabric links
    wire [3:0]  link_clock = {clock_fabric_left, clock_fabric_left, clock_fabric_right, clock_fabric_right};
    wire [63:0] link_words;
    wire [3:0]  link_up;
    wire [3:0]  link_up_level;
    wire [31:0] link_cells_sent [0:3];

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : fabric_link
            wire        ordinary_available;
            wire        expedite_available;
            wire        advance;
            wire        take_ordinary;
            wire        take_expedite;
            wire [2:0]  read_word;
            wire [63:0] read_data;
            wire [7:0]  ordinary_started;
            wire [7:0]  expedite_started;

            cell_buffer buffer (
                .write_clock(clock_sram), .write_reset(reset_sram),
                .payload_write(buffer_payload_write[link]), .payload_address(buffer_payload_address),
                .payload_data(buffer_payload_data), .header_write(buffer_header_write[link]),
                .header_slot(buffer_header_slot), .header_data(buffer_header_data),
                .header_words(buffer_header_words),
                .ordinary_committed(buffer_ordinary_committed[4*link+3:4*link]),
                .ordinary_released(buffer_ordinary_released[4*link+3:4*link]),
                .expedite_committed(buffer_expedite_committed[3*link+2:3*link]),
                .expedite_released(buffer_expedite_released[3*link+2:3*link]),
                .read_clock(link_clock[link]), .read_reset(reset_link[link]),
                .expedite_barrier(link_expedite_barrier_core[48*link+47:48*link]),
                .flush_toggle(sram_flush_toggle),
                .ordinary_available(ordinary_available), .expedite_available(expedite_available),
                .advance(advance), .take_ordinary(take_ordinary), .take_expedite(take_expedite),
                .read_word(read_word), .read_data(read_data),
                .ordinary_started(ordinary_started), .expedite_started(expedite_started)
            );

            fabric_transmitter transmitter (
                .clock(link_clock[link]), .reset(reset_link[link]),
                .ordinary_available(ordinary_available), .expedite_available(expedite_available),
                .advance(advance), .take_ordinary(take_ordinary), .take_expedite(take_expedite),
                .read_word(read_word), .read_data(read_data),
                .link_word(link_words[16*link+15:16*link]), .link_up(link_up[link]),
                .cells_sent(link_cells_sent[link])
            );

            counter_sync #(.BITS(8)) ordinary_crossing (
                .source_clock(link_clock[link]), .source_count(ordinary_started),
                .destination_clock(clock_core),
                .destination_count(link_ordinary_started_core[8*link+7:8*link])
            );
            counter_sync #(.BITS(8)) expedite_crossing (
                .source_clock(link_clock[link]), .source_count(expedite_started),
                .destination_clock(clock_core),
                .destination_count(link_expedite_started_core[8*link+7:8*link])
            );

            reg up_level;

            always @(posedge link_clock[link] or posedge reset_link[link]) begin
                if (reset_link[link])
                    up_level <= 1'b0;
                else
                    up_level <= link_up[link];
            end

            assign link_up_level[link] = up_level;

            sync_bit up_sync (
                .clock(clock_core), .reset(reset_core), .data_in(up_level),
                .data_out(link_up_core[link])
            );
        end
    endgenerate

    fabric_side_pins right_side (
        .fabric_edge_clock(fabric_edge_right), .clock_startup(clock_management),
        .startup_reset(reset_management || !fabric_right_locked), .side_ready(right_side_ready),
        .clock_fabric(clock_fabric_right), .link_words(link_words[31:0]),
        .fabric_clock(fabric_clock[1:0]), .fabric_data(fabric_data[7:0])
    );

    fabric_side_pins left_side (
        .fabric_edge_clock(fabric_edge_left), .clock_startup(clock_management),
        .startup_reset(reset_management || !fabric_left_locked), .side_ready(left_side_ready),
        .clock_fabric(clock_fabric_left), .link_words(link_words[63:32]),
        .fabric_clock(fabric_clock[3:2]), .fabric_data(fabric_data[15:8])
    );

    // host
    wire        register_request;
    wire        register_write;
    wire [15:0] register_address;
    wire [31:0] register_write_data;
    wire        register_done;
    wire [31:0] register_read_data;
    wire        late_read;

    spi_target spi (
        .clock(clock_management), .reset(reset_management),
        .spi_clock(spi_clock), .spi_select_n(spi_select_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .register_request(register_request), .register_write(register_write),
        .register_address(register_address), .register_write_data(register_write_data),
        .register_done(register_done), .register_read_data(register_read_data), .late_read(late_read)
    );

    host_registers host (
        .clock(clock_management), .reset(reset_management),
        .register_request(register_request), .register_write(register_write),
        .register_address(register_address), .register_write_data(register_write_data),
        .register_done(register_done), .register_read_data(register_read_data), .late_read(late_read),
        .clock_core(clock_core), .reset_core(reset_core),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_done(bus_done), .bus_read_data(bus_read_data),
        .ingress_aligned(ingress_aligned_level), .credit_link_up(credit_up_level), .link_up(link_up_level),
        .core_ready(core_ready), .core_interrupt_ecc(interrupt_ecc),
        .core_interrupt_quarantine(interrupt_quarantine), .core_interrupt_frozen(interrupt_frozen),
        .control_reset(control_reset), .ingress_reset_request(ingress_reset_request),
        .credit_reset_request(credit_reset_request), .host_interrupt_n(host_interrupt_n),
        .sram_inject_request(sram_inject_request), .sram_inject_double(sram_inject_double),
        .sram_inject_bit0(sram_inject_bit0), .sram_inject_bit1(sram_inject_bit1),
        .sram_inject_acknowledge(sram_inject_acknowledge),
        .clock_sram(clock_sram), .sram_corrected(sram_corrected), .sram_uncorrectable(sram_uncorrectable),
        .sram_words_written(sram_words_written), .sram_words_read(sram_words_read),
        .sram_turnarounds(sram_turnarounds), .sram_cycles_busy(sram_cycles_busy),
        .clock_fabric_right(clock_fabric_right), .link0_cells_sent(link_cells_sent[0]),
        .link1_cells_sent(link_cells_sent[1]),
        .clock_fabric_left(clock_fabric_left), .link2_cells_sent(link_cells_sent[2]),
        .link3_cells_sent(link_cells_sent[3]),
        .clock_ingress(clock_ingress), .ingress_realigns(ingress_realigns), .ingress_retrains(ingress_retrains),
        .clock_credit(clock_credit), .credit_realigns(credit_realigns), .credit_good(credit_good),
        .credit_bad(credit_bad)
    );

endmodule

`default_nettype wire
