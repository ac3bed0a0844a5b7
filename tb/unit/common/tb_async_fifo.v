// async_fifo under unrelated clocks and resets of either side: values leave in order, none twice, none stale
`timescale 1ns/1ps
module tb_async_fifo;
    reg write_clock = 0, read_clock = 0;
    reg write_reset = 1, read_reset = 1;
    reg write_valid = 0, read_ready = 0;
    reg [31:0] write_data = 0;
    wire write_ready, read_valid, write_reader_reset, read_writer_reset;
    wire [31:0] read_data;
    reg [31:0] last_read;
    reg have_read;
    integer passed = 0, failed = 0, reads = 0;
    real write_half = 5.0, read_half = 3.3;

    // the resets reach the FIFO through reset_sync, as in the design
    wire fifo_write_reset, fifo_read_reset;

    reset_sync write_reset_sync (.clock(write_clock), .reset_in(write_reset), .reset_out(fifo_write_reset));
    reset_sync read_reset_sync (.clock(read_clock), .reset_in(read_reset), .reset_out(fifo_read_reset));

    async_fifo #(.WIDTH(32), .DEPTH_BITS(3)) fifo (
        .write_clock(write_clock), .write_reset(fifo_write_reset), .write_valid(write_valid),
        .write_ready(write_ready), .write_data(write_data), .write_reader_reset(write_reader_reset),
        .read_clock(read_clock), .read_reset(fifo_read_reset), .read_valid(read_valid), .read_ready(read_ready),
        .read_data(read_data), .read_writer_reset(read_writer_reset));

    always #(write_half) write_clock = !write_clock;
    always #(read_half) read_clock = !read_clock;

    always @(posedge write_clock) begin
        if (write_valid && write_ready)
            write_data <= write_data + 1;
        write_valid <= ($random & 3) != 0;
    end

    always @(posedge read_clock) begin
        read_ready <= ($random & 3) != 0;
        if (read_valid && read_ready) begin
            reads = reads + 1;
            if (have_read && read_data <= last_read) begin
                failed = failed + 1;
                $display("FAIL at %0t: read %0d after %0d", $time, read_data, last_read);
            end else
                passed = passed + 1;
            last_read <= read_data;
            have_read <= 1'b1;
        end
    end

    // a side in reset accepts nothing, and the other side hears of it within a few of its own cycles
    integer writer_reset_age = -1, reader_reset_age = -1;

    // The writer steps its pointer only through two flip-flops of its clock, so it may take a word at the first two
    // edges of its reset.
    integer write_reset_edges = 0;

    always @(posedge write_clock) begin
        if (fifo_write_reset && write_reset_edges >= 2 && write_ready) begin
            failed = failed + 1;
            $display("FAIL at %0t: write_ready high during write reset", $time);
        end
        write_reset_edges <= fifo_write_reset ? write_reset_edges + 1 : 0;
    end

    always @(posedge fifo_write_reset) writer_reset_age = 0;
    always @(posedge fifo_read_reset) reader_reset_age = 0;

    always @(posedge read_clock)
        if (writer_reset_age >= 0) begin
            if (read_writer_reset)
                writer_reset_age = -1;
            else if (writer_reset_age == 5) begin
                failed = failed + 1;
                writer_reset_age = -1;
                $display("FAIL at %0t: read side never saw the write reset", $time);
            end else
                writer_reset_age = writer_reset_age + 1;
        end

    always @(posedge write_clock)
        if (reader_reset_age >= 0) begin
            if (write_reader_reset)
                reader_reset_age = -1;
            else if (reader_reset_age == 5) begin
                failed = failed + 1;
                reader_reset_age = -1;
                $display("FAIL at %0t: write side never saw the read reset", $time);
            end else
                reader_reset_age = reader_reset_age + 1;
        end

    integer round;
    initial begin
        have_read = 0;
        last_read = 0;
        #100 write_reset = 0;
        #37 read_reset = 0;
        for (round = 0; round < 200; round = round + 1) begin
            #(200 + ($random & 255));
            case ($random & 3)
                0: begin write_reset = 1; #(($random & 63) + 1); write_reset = 0; end
                1: begin read_reset = 1; #(($random & 63) + 1); read_reset = 0; end
                2: begin write_reset = 1; #(($random & 31) + 1); read_reset = 1; #(($random & 31) + 1);
                          write_reset = 0; #(($random & 31)); read_reset = 0; end
                default: begin write_half = 2.0 + ($random & 7); read_half = 2.0 + ($random & 7); end
            endcase
        end
        #2000;
        if (reads < 1000) begin
            failed = failed + 1;
            $display("FAIL: only %0d reads", reads);
        end
        $display("async_fifo: %0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
