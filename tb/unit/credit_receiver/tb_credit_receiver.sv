// credit_receiver: alignment at every slip and word phase, bad messages, loss rules, FIFO full and reset
`timescale 1ns/1ps
module tb_credit_receiver;
    reg clock = 0;
    always #5 clock = !clock;
    reg reset = 1;

    reg  [3:0]  raw_data = 4'h0;
    reg         ready = 1;
    wire        write_valid, write_valid_long;
    wire [30:0] write_data, write_data_long;
    wire        link_up, link_up_long;
    wire [31:0] realigns, goods, bads, realigns_long, goods_long, bads_long;

    credit_receiver dut (
        .clock(clock), .reset(reset), .raw_data(raw_data), .fifo_write_valid(write_valid),
        .fifo_write_ready(ready), .fifo_write_data(write_data), .link_up(link_up), .realign_count(realigns),
        .good_count(goods), .bad_count(bads));

    // a second receiver whose bad-message limit is out of reach, for the silence rule
    credit_receiver #(.BAD_MESSAGE_LIMIT(32)) dut_long (
        .clock(clock), .reset(reset), .raw_data(raw_data), .fifo_write_valid(write_valid_long),
        .fifo_write_ready(1'b1), .fifo_write_data(write_data_long), .link_up(link_up_long),
        .realign_count(realigns_long), .good_count(goods_long), .bad_count(bads_long));

    // link model: one 4-bit word per cycle, lane L carries word bits 2L then 2L+1
    // when nothing is queued the fabric keeps sending good messages, or zeros while silent
    logic [3:0]  tx_words [$];
    logic [30:0] tx_last [$];
    int          slip = 0;
    bit          silent = 0;
    bit          filling = 0;
    reg  [3:0]   word_now = 0, word_before = 0;
    longint      cycle = 0;
    logic [30:0] ended_tag [$];
    longint      ended_cycle [$];
    logic [30:0] tag;

    always @(posedge clock) begin
        if (tx_words.size() == 0 && !silent && filling)
            send_message(0);
        word_before = word_now;
        word_now = 4'h0;
        if (tx_words.size() > 0) begin
            word_now = tx_words.pop_front();
            tag = tx_last.pop_front();
            if (tag !== 31'bx) begin ended_tag.push_back(tag); ended_cycle.push_back($time / 10); end
        end
        raw_data <= slip == 0 ? word_now : {word_now[2], word_before[3], word_now[0], word_before[1]};
        cycle = cycle + 1;
    end

    function automatic logic [7:0] crc8(input logic [39:0] m);
        logic [7:0] crc = 0;
        for (int b = 0; b < 5; b++)
            for (int i = 7; i >= 0; i--)
                crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ m[8 * b + i]) ? 8'h07 : 8'h00);
        return crc;
    endfunction

    // every good message sent, in order; deliveries must be a subsequence of it
    logic [30:0] sent [$];
    int          delivered_index [$];
    longint      deliver_cycle [$];
    int          search_from = 0;
    int          order_errors = 0;
    always @(posedge clock)
        if (write_valid && ready) begin
            int found;
            found = -1;
            for (int i = search_from; i < sent.size() && found < 0; i++)
                if (sent[i] === write_data) found = i;
            if (found < 0) begin
                order_errors++;
                $display("  error at %0t: delivered %h was not sent, or out of order", $time, write_data);
            end else begin
                search_from = found + 1;
                delivered_index.push_back(found);
                deliver_cycle.push_back($time / 10);
            end
        end

    task automatic send_message(input bit bad);
        logic [47:0] m;
        logic [6:0] queue = $urandom;
        logic [11:0] grant = $urandom, received = $urandom;
        m[7:0] = 8'hD5;
        m[15:8] = {1'b0, queue};
        m[27:16] = grant;
        m[39:28] = received;
        m[47:40] = crc8(m[39:0]);
        if (bad) m[40 + $urandom % 8] ^= 1'b1;
        for (int k = 0; k < 12; k++) begin
            tx_words.push_back(m[4 * k +: 4]);
            tx_last.push_back(k == 11 && !bad ? {queue, grant, received} : 31'bx);
        end
        if (!bad) sent.push_back({queue, grant, received});
    endtask

    task automatic send_junk(input int words);
        repeat (words) begin
            tx_words.push_back($urandom);
            tx_last.push_back(31'bx);
        end
    endtask

    // wait until the queued words are out and the last message is through the receiver
    task automatic drain();
        while (tx_words.size() > 12) @(posedge clock);
        repeat (30) @(posedge clock);
    endtask

    function automatic int delivered_between(input int first, input int last);
        int count = 0;
        foreach (delivered_index[i])
            if (delivered_index[i] >= first && delivered_index[i] < last) count++;
        return count;
    endfunction

    int errors = 0, passed = 0, failed = 0;
    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("  error at %0t: %s", $time, message);
        end
    endtask
    task automatic finish_test(input string name);
        errors += order_errors;
        order_errors = 0;
        if (errors == 0) begin passed++; $display("PASS %s", name); end
        else begin failed++; $display("FAIL %s (%0d errors)", name, errors); end
        errors = 0;
    endtask

    int count_before, bad_before, good_before, up_cycles, worst_up = 0, mark, mark_end;
    int latency_low = 1000, latency_high = 0;

    // +seed=N picks another random sequence
    int seed = 1;

    initial begin
        if ($value$plusargs("seed=%d", seed)) $display("  seed %0d", seed);
        void'($urandom(seed));

        // alignment at both slips and every word phase, from reset
        for (int run = 0; run < 24; run++) begin
            reset = 1;
            filling = 0;
            slip = run % 2;
            tx_words.delete();
            tx_last.delete();
            repeat (5) @(posedge clock);
            reset = 0;
            send_junk(run / 2 + $urandom % 3);
            mark = sent.size();
            for (int i = 0; i < 10; i++) send_message(0);
            filling = 1;
            up_cycles = 0;
            while (!link_up && up_cycles < 500) begin @(posedge clock); up_cycles++; end
            if (up_cycles > worst_up) worst_up = up_cycles;
            drain();
            check(link_up, $sformatf("run %0d: link not up", run));
            check(delivered_between(mark, mark + 10) >= 6, $sformatf("run %0d: %0d of the first 10 delivered",
                  run, delivered_between(mark, mark + 10)));
        end
        $display("  link up at most %0d cycles after reset", worst_up);
        finish_test("alignment at both slips and all twelve word phases");

        // delivery latency from the message's last word at the model output
        mark = deliver_cycle.size();
        drain();
        for (int i = mark; i < deliver_cycle.size(); i++) begin
            int found;
            found = -1;
            for (int j = 0; j < ended_tag.size(); j++)
                if (ended_tag[j] === sent[delivered_index[i]]) found = j;
            if (found >= 0) begin
                int latency;
                latency = deliver_cycle[i] - ended_cycle[found];
                if (latency < latency_low) latency_low = latency;
                if (latency > latency_high) latency_high = latency;
            end
        end
        // raw_data carries the message's last bit from edge e (one edge later at slip 1), the receiver takes it
        // at e+1, and the write is seen at the edge after fifo_write_valid rises
        check(latency_low == latency_high && latency_high - slip == 6,
              $sformatf("latency %0d to %0d at slip %0d", latency_low, latency_high, slip));
        $display("  fifo_write_valid rises %0d edges after the edge that takes the last bit from raw_data",
                 latency_high - slip - 2);
        finish_test("delivery latency");

        // bad CRC messages are counted and dropped, framing kept
        drain();
        bad_before = bads; count_before = realigns; good_before = goods;
        mark = sent.size();
        for (int i = 0; i < 40; i++) send_message(i % 4 == 1);
        for (int i = 0; i < 7; i++) send_message(1);
        send_message(0);
        mark_end = sent.size();
        drain();
        check(link_up && realigns == count_before, "bad messages dropped the link");
        check(bads - bad_before == 10 + 7, $sformatf("bad count %0d", bads - bad_before));
        check(delivered_between(mark, mark_end) == mark_end - mark, "good messages lost");
        finish_test("bad CRC messages dropped and counted, seven in a row keep the link");

        // eight bad in a row: loss, counted, then realignment at a new slip and phase
        count_before = realigns;
        for (int i = 0; i < 8; i++) send_message(1);
        while (tx_words.size() > 0) @(posedge clock);
        filling = 0;
        repeat (10) @(posedge clock);
        check(!link_up && realigns == count_before + 1, "eight bad messages kept the link");
        slip = 1 - slip;
        send_junk(5);
        mark = sent.size();
        for (int i = 0; i < 10; i++) send_message(0);
        filling = 1;
        drain();
        check(link_up && realigns == count_before + 1, "no realignment");
        check(delivered_between(mark, mark + 10) >= 6, "messages after realignment");
        finish_test("eight bad messages drop the link, realignment after it");

        // a pause in the messages with the clock running
        count_before = realigns;
        silent = 1;
        repeat (8 * 12 + 30) @(posedge clock);
        check(!link_up && realigns == count_before + 1, "pause kept the link");
        mark = sent.size();
        silent = 0;
        repeat (400) @(posedge clock);
        check(link_up && link_up_long, "no realignment after the pause");
        check(delivered_between(mark, sent.size()) >= 3, "messages after the pause");
        finish_test("pause in the messages drops the link");

        // 2 us without a good message, with the bad-message limit out of reach
        count_before = realigns_long;
        check(link_up_long, "second receiver up");
        while (tx_words.size() > 0) @(posedge clock);
        for (int i = 0; i < 18; i++) send_message(1);
        repeat (15 * 12) @(posedge clock);
        check(link_up_long, "second receiver dropped before 2 us");
        repeat (3 * 12 + 10) @(posedge clock);
        check(!link_up_long && realigns_long == count_before + 1, "2 us without a good message kept the link");
        drain();
        drain();
        check(link_up_long, "second receiver realigned");
        finish_test("2 us without a good message drops the link");

        // FIFO full: the next message waits in the output register, the ones after it are lost
        drain();
        mark = delivered_index.size();
        ready = 0;
        repeat (6 * 12) @(posedge clock);
        ready = 1;
        drain();
        drain();
        check(delivered_index.size() > mark + 3, "deliveries around a full FIFO");
        if (delivered_index.size() > mark + 3) begin
            check(delivered_index[mark] == delivered_index[mark - 1] + 1, "the held message is not the next one");
            check(delivered_index[mark + 1] >= delivered_index[mark] + 5, "messages not lost while full");
            for (int i = mark + 2; i < delivered_index.size(); i++)
                check(delivered_index[i] == delivered_index[i - 1] + 1, "message lost after the FIFO had room");
        end
        finish_test("FIFO full loses messages and keeps the rest in order");

        // reset released at every word phase while good messages keep coming
        slip = 0;
        filling = 1;
        worst_up = 0;
        for (int run = 0; run < 48; run++) begin
            int ended;
            slip = run / 24;
            repeat (20) @(posedge clock);
            ended = ended_cycle.size();
            while (ended_cycle.size() == ended) @(posedge clock);
            repeat (run % 24) @(posedge clock);
            reset = 1;
            repeat (3) @(posedge clock);
            reset = 0;
            up_cycles = 0;
            while (!link_up && up_cycles < 500) begin @(posedge clock); up_cycles++; end
            if (up_cycles > worst_up) worst_up = up_cycles;
            check(link_up, $sformatf("run %0d: link not up after a reset released in mid-stream", run));
        end
        $display("  link up at most %0d cycles after a reset released in mid-stream", worst_up);
        drain();
        finish_test("reset released at every word phase with messages streaming");

        // reset in mid-traffic
        repeat (17) @(posedge clock);
        reset = 1;
        repeat (3) @(posedge clock);
        check(!link_up && !write_valid, "link up or write during reset");
        filling = 0;
        tx_words.delete();
        tx_last.delete();
        reset = 0;
        send_junk(7);
        mark = sent.size();
        for (int i = 0; i < 10; i++) send_message(0);
        filling = 1;
        drain();
        check(link_up, "no realignment after reset");
        check(delivered_between(mark, mark + 10) >= 6, "messages after reset");
        finish_test("reset in mid-traffic, realignment after it");

        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    initial begin
        #10ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish(0);
    end
endmodule
