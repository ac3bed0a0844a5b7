// async_fifo with a second reset 1 to 16 cycles after the release or the end of the first, either side, several clock
// ratios, each reset through reset_sync as in the design
`timescale 1ns/1ps
module tb_async_fifo_resets;
    localparam WORDS = 4096;
    localparam GAPS  = 16;

    reg write_clock = 0, read_clock = 0;
    reg write_reset = 1, read_reset = 1;
    reg write_valid = 0, read_ready = 0;
    reg [31:0] write_data = 0;
    wire write_ready, read_valid, write_reader_reset, read_writer_reset;
    wire [31:0] read_data;
    real write_half = 5.0, read_half = 5.0;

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

    integer trials = 0, failed_trials = 0, errors = 0, reads = 0;

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 3)
                $display("  error at %0t: %0s (read %0d)", $time, text, read_data);
        end
    endtask

    // writer: a rising count, one word per cycle while writing
    reg  writing = 0;
    real written_at [0:WORDS-1];
    reg  [31:0] last_written;

    always @(posedge write_clock) begin
        if (write_valid && write_ready) begin
            written_at[write_data % WORDS] = $realtime;
            last_written = write_data;
            write_data <= write_data + 1;
        end
        write_valid <= writing;
    end

    // reader: always ready, or ready three cycles in four
    reg        random_ready = 0;
    reg        have_read = 0;
    reg [31:0] last_read;
    reg        seen [0:WORDS-1];
    real       reset_asserted [0:1];
    integer    resets_asserted = 0;
    integer    index;

    always @(posedge read_clock) begin
        read_ready <= random_ready ? ($random & 3) != 0 : 1'b1;
        if (read_valid && read_ready) begin
            reads = reads + 1;
            if (^read_data === 1'bx)
                fail("undefined word read");
            else begin
                if (have_read && read_data <= last_read)
                    fail("word out of order or read twice");
                if (read_data > last_written || read_data + WORDS <= last_written)
                    fail("word never written in this trial");
                else
                    for (index = 0; index < resets_asserted; index = index + 1)
                        if (written_at[read_data % WORDS] < reset_asserted[index] &&
                            $realtime > reset_asserted[index] + 6.0 * read_half + 0.1)
                            fail("stale word from before a reset");
                seen[read_data % WORDS] = 1'b1;
                last_read = read_data;
                have_read = 1'b1;
            end
        end
    end

    // Each side takes its own reset through two flip-flops of its clock, so from the third edge of a reset the
    // writer takes no word and the reader presents none.
    integer write_reset_edges = 0, read_reset_edges = 0;

    always @(posedge write_clock) begin
        if (fifo_write_reset && write_reset_edges >= 2 && write_valid && write_ready)
            fail("word taken from the third edge of a write reset");
        write_reset_edges <= fifo_write_reset ? write_reset_edges + 1 : 0;
    end

    always @(posedge read_clock) begin
        if (fifo_read_reset && read_reset_edges >= 2 && read_valid)
            fail("word presented from the third edge of a read reset");
        read_reset_edges <= fifo_read_reset ? read_reset_edges + 1 : 0;
    end

    // one reset pulse on a side, asserted between edges and released just after an edge
    task pulse;
        input side;
        input integer cycles;
        input real phase;
        begin
            if (side == 0) begin
                @(posedge write_clock) #(write_half * phase);
                reset_asserted[resets_asserted] = $realtime;
                resets_asserted = resets_asserted + 1;
                write_reset = 1;
                repeat (cycles) @(posedge write_clock);
                #0.01 write_reset = 0;
            end else begin
                @(posedge read_clock) #(read_half * phase);
                reset_asserted[resets_asserted] = $realtime;
                resets_asserted = resets_asserted + 1;
                read_reset = 1;
                repeat (cycles) @(posedge read_clock);
                #0.01 read_reset = 0;
            end
        end
    endtask

    // the first reset ends when its side runs again: the writer out of its settle, the reader out of its own
    task wait_for_end;
        input side;
        begin
            if (side == 0)
                @(negedge fifo.writer_resetting);
            else
                @(negedge fifo.reader_resetting);
        end
    endtask

    task wait_cycles;
        input side;
        input integer cycles;
        begin
            if (side == 0)
                repeat (cycles) @(posedge write_clock);
            else
                repeat (cycles) @(posedge read_clock);
        end
    endtask

    // Once the last reset's side runs again and the other side has heard of it, the flags must settle and
    // every word taken after that must come out. Words taken before the writer hears of a reader reset may
    // go either way.
    integer first_after, settle_cycles;
    real    slow_half;

    task trial;
        input first_side;
        input second_side;
        input integer gap;
        input integer width;
        input real phase;
        input from_end;
        begin
            errors = 0;
            writing = 1;
            have_read = 0;
            resets_asserted = 0;
            for (index = 0; index < WORDS; index = index + 1)
                seen[index] = 1'b0;
            wait_cycles(0, 24);

            pulse(first_side, width, 0.6);
            if (from_end)
                wait_for_end(first_side);
            wait_cycles(second_side, gap);
            pulse(second_side, width, phase);
            wait_for_end(second_side);

            slow_half = write_half > read_half ? write_half : read_half;
            settle_cycles = 0;
            while (!(write_ready && !write_reader_reset && !read_writer_reset) && settle_cycles < 60) begin
                @(posedge write_clock);
                settle_cycles = settle_cycles + 1;
            end
            if (settle_cycles >= 60)
                fail("flags did not settle after the last reset");
            #0.01 first_after = write_data;
            wait_cycles(0, 40);
            writing = 0;
            #(20.0 * (write_half + read_half) + 100.0);
            if (read_valid || write_reader_reset || read_writer_reset || !write_ready)
                fail("flags not settled with the FIFO drained");
            if (last_written < first_after)
                fail("no word taken after the last reset");
            for (index = first_after; index <= last_written; index = index + 1)
                if (!seen[index % WORDS])
                    fail("word lost after the last reset");

            trials = trials + 1;
            if (errors != 0) begin
                failed_trials = failed_trials + 1;
                $display("FAIL %0s reset then %0s reset %0d + %.1f half period after the %0s, width %0d, half periods %.1f and %.1f ns: %0d errors",
                         first_side ? "read" : "write", second_side ? "read" : "write", gap, phase,
                         from_end ? "end" : "release", width, write_half, read_half, errors);
            end
        end
    endtask

    real    ratios [0:13];
    integer ratio, order, gap, width, phase_step, from_end;

    initial begin
        // write and read half periods: equal, near, 2.5 to 1 and 4 to 1 either way
        ratios[0] = 5.0;  ratios[1] = 5.0;
        ratios[2] = 5.0;  ratios[3] = 3.7;
        ratios[4] = 3.7;  ratios[5] = 5.0;
        ratios[6] = 5.0;  ratios[7] = 2.0;
        ratios[8] = 2.0;  ratios[9] = 5.0;
        ratios[10] = 8.0; ratios[11] = 2.0;
        ratios[12] = 2.0; ratios[13] = 8.0;
        last_written = 0;
        #100 write_reset = 0;
        #37 read_reset = 0;
        #200;
        for (ratio = 0; ratio < 7; ratio = ratio + 1) begin
            write_half = ratios[2 * ratio];
            read_half  = ratios[2 * ratio + 1];
            for (order = 0; order < 4; order = order + 1)
                for (width = 1; width <= 3; width = width + 2)
                    for (gap = 1; gap <= GAPS; gap = gap + 1)
                        for (phase_step = 0; phase_step < 4; phase_step = phase_step + 1) begin
                            random_ready = gap % 4 == 3;
                            from_end = phase_step[0];
                            trial(order[1], order[0], gap, width, 0.3 + 0.7 * phase_step[1], from_end[0]);
                        end
        end
        if (reads < 1000) begin
            failed_trials = failed_trials + 1;
            $display("FAIL only %0d reads", reads);
        end
        $display("async_fifo resets: %0d trials, %0d reads", trials, reads);
        $display("async_fifo resets: %0d passed, %0d failed", trials - failed_trials, failed_trials);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("async_fifo resets: 0 passed, 1 failed (time-out)");
        $finish;
    end
endmodule
