// Unit testbench of the output unit: framing, back-pressure and one-side resets.
`timescale 1ns / 1ps

module out_tb;

    logic        clk_core = 1'b0;
    logic        clk_host = 1'b0;
    logic        rst_n = 1'b0;
    logic        host_rst_n = 1'b0;
    logic        flush = 1'b0;
    logic [10:0] dwell_cycle = 11'd0;
    logic        link_valid = 1'b0;
    logic        link_ready;
    logic [7:0]  link_lag = 8'd0;
    logic [31:0] link_data = 32'd0;
    logic [35:0] link_tag = 36'd0;
    logic        cell_valid;
    logic        cell_ready;
    logic [4:0]  cell_index;
    logic [3:0]  cell_bin;
    logic [15:0] cell_frame = 16'd7;
    logic        cell_unfilled;
    logic [31:0] cell_data;
    logic        lost_word;
    logic        lost_record;
    logic        host_reset;
    logic        busy;
    logic [31:0] res_data;
    logic        res_valid;
    logic        res_last;
    logic        res_ready = 1'b1;

    always #6.6665 clk_core = !clk_core;
    always #10.0 clk_host = !clk_host;

    limpet_out dut (
        .clk(clk_core),
        .clk_free(clk_core),
        .rst_n(rst_n),
        .flush(flush),
        .dwell_cycle(dwell_cycle),
        .link_valid(link_valid),
        .link_ready(link_ready),
        .link_lag(link_lag),
        .link_data(link_data),
        .link_tag(link_tag),
        .cell_valid(cell_valid),
        .cell_ready(cell_ready),
        .cell_index(cell_index),
        .cell_bin(cell_bin),
        .cell_frame(cell_frame),
        .cell_unfilled(cell_unfilled),
        .cell_data(cell_data),
        .lost_word(lost_word),
        .lost_record(lost_record),
        .host_reset(host_reset),
        .busy(busy),
        .clk_host(clk_host),
        .host_rst_n(host_rst_n),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_last(res_last),
        .res_ready(res_ready)
    );

    // DWELL COUNTER
    always_ff @(posedge clk_core) begin
        dwell_cycle <= (dwell_cycle == 11'd1087) ? 11'd0 : dwell_cycle + 11'd1;
    end

    // CELL SOURCE
    int cells_queued = 0;
    int cell_next = 0;
    int bin_next = 0;

    assign cell_valid = rst_n && cell_next < cells_queued;
    assign cell_index = 5'(cell_next);
    assign cell_bin = 4'(bin_next);
    assign cell_unfilled = cell_next[0];
    assign cell_data = {16'hCE00 | 16'(cell_next), 16'(bin_next)};

    always_ff @(posedge clk_core) begin
        if (cell_valid && cell_ready) begin
            bin_next <= (bin_next + 1) % 16;
            if (bin_next == 15) begin
                cell_next <= cell_next + 1;
            end
        end
    end

    // EVENT COUNTS
    int lost_words = 0;
    int lost_records = 0;
    int host_resets = 0;

    always_ff @(posedge clk_core) begin
        lost_words <= lost_words + int'(lost_word);
        lost_records <= lost_records + int'(lost_record);
        host_resets <= host_resets + int'(host_reset);
    end

    // RECORD CHECKER
    int errors = 0;
    bit in_record = 0;
    int record_kind;
    int record_words;
    int record_id;
    int records_whole = 0;
    int records_cut = 0;
    int cell_records = 0;
    int link_records = 0;
    int last_trailer;
    int words_missing = 0;
    int links_sent = 0;
    int stall_dropped;

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0t: %s (word %h)", $time, text, res_data);
    endtask

    always_ff @(posedge clk_host) begin
        if (host_rst_n && res_valid && res_ready) begin
            if (!in_record) begin
                if (res_last) begin
                    fail("trailer without header");
                end else if (res_data[31:28] == 4'h1) begin
                    in_record <= 1;
                    record_kind <= 1;
                    record_id <= int'(res_data[15:0]);
                    record_words <= 0;
                end else if (res_data[31:28] == 4'h2) begin
                    in_record <= 1;
                    record_kind <= 2;
                    record_id <= int'(res_data[20:16]);
                    record_words <= 0;
                    if (res_data[15:0] != 16'd7) fail("cell header frame");
                end else begin
                    fail("record does not begin with a header");
                end
            end else if (!res_last) begin
                if (record_kind == 1 && res_data != {16'(record_id), 8'h00, 8'(record_words)}) fail("link data word");
                if (record_kind == 2 && res_data != {16'hCE00 | 16'(record_id), 16'(record_words)}) fail("cell data word");
                record_words <= record_words + 1;
            end else begin
                in_record <= 0;
                last_trailer <= int'(res_data);
                $display("%0t trailer %h", $time, res_data);
                if (res_data[31:28] != 4'hF || res_data[27:24] != 4'(record_kind)) fail("trailer kind");
                if (int'(res_data[8:0]) != record_words) fail("trailer count");
                if (record_kind == 1) link_records <= link_records + 1;
                if (record_kind == 2) begin
                    cell_records <= cell_records + 1;
                    if (res_data[19] != 1'(record_id)) fail("unfilled flag");
                end
                if (res_data[18:17] == 2'b00) begin
                    if (record_words != (record_kind == 1 ? 256 : 16)) fail("short record without lost flag");
                    records_whole <= records_whole + 1;
                end else begin
                    records_cut <= records_cut + 1;
                    if (res_data[18] == 1'b0) words_missing <= words_missing + (record_kind == 1 ? 256 : 16) - record_words;
                end
            end
        end
    end

    // NO LINK WORD WAITS
    always_ff @(posedge clk_core) begin
        if (link_valid && !link_ready) fail("link word refused");
    end

    // LINK SOURCE
    // One link per dwell: lag 0 at cycle 70, a lag every four cycles.
    bit link_stop = 0;

    task automatic send_link(input int sweep);
        while (dwell_cycle != 11'd69) @(posedge clk_core);
        links_sent++;
        for (int lag = 0; lag < 256; lag++) begin
            if (link_stop) break;
            link_valid <= 1'b1;
            link_lag <= 8'(lag);
            link_data <= {16'(sweep), 8'h00, 8'(lag)};
            link_tag <= {4'b0010, 20'(sweep), 8'h5A, 4'd3};
            @(posedge clk_core);
            link_valid <= 1'b0;
            repeat (3) @(posedge clk_core);
        end
        link_valid <= 1'b0;
    endtask

    task automatic wait_idle();
        int quiet = 0;
        while (quiet < 400) begin
            @(posedge clk_core);
            quiet = (busy || (res_valid && res_ready) || cell_valid) ? 0 : quiet + 1;
        end
        repeat (50) @(posedge clk_host);
    endtask

    initial begin
        int words_before;
        int records_before;
        repeat (3) @(posedge clk_core);
        rst_n <= 1'b1;
        @(posedge clk_host);
        host_rst_n <= 1'b1;
        repeat (20) @(posedge clk_core);

        // NORMAL TRAFFIC
        cells_queued = 6;
        for (int sweep = 0; sweep < 4; sweep++) send_link(sweep);
        wait_idle();
        if (link_records != 4 || cell_records != 6 || records_cut != 0 || lost_words != 0 || lost_records != 0)
            fail($sformatf("normal traffic: %0d links %0d cells %0d cut", link_records, cell_records, records_cut));
        $display("normal traffic: %0d link and %0d cell records whole", link_records, cell_records);

        // HOST STALL
        res_ready <= 1'b0;
        send_link(4);
        send_link(5);
        wait_idle();
        res_ready <= 1'b1;
        wait_idle();
        if (lost_records != (links_sent - link_records) + (cell_next - cell_records))
            fail($sformatf("stall: %0d lost records", lost_records));
        if (lost_words != words_missing) fail($sformatf("stall: %0d lost words, %0d missing", lost_words, words_missing));
        if (records_cut != 1 || lost_records != 1 || last_trailer[27:16] != 12'h102) fail("stall: link 4 not cut or link 5 not dropped");
        stall_dropped = links_sent - link_records;
        cells_queued = 10;
        wait_idle();
        if (cell_records != 10) fail("cells after the stall");
        $display("host stall: %0d words and %0d records lost, trailer %h", lost_words, lost_records, last_trailer);

        // HOST RESET MID-RECORD
        words_before = lost_words;
        records_before = records_cut;
        fork
            send_link(6);
            begin
                while (!(link_valid && link_lag == 8'd130)) @(posedge clk_core);
                #3.1 host_rst_n = 1'b0;
                repeat (3) @(posedge clk_host);
                @(posedge clk_host);
                host_rst_n <= 1'b1;
                in_record = 0;
            end
        join
        send_link(7);
        wait_idle();
        if (host_resets != 1) fail($sformatf("host reset: %0d pulses", host_resets));
        if (lost_words - words_before < 100) fail($sformatf("host reset: only %0d words lost", lost_words - words_before));
        if (link_records != links_sent - stall_dropped - 1) fail($sformatf("host reset: %0d links", link_records));
        $display("host reset: %0d words lost, next record whole", lost_words - words_before);

        // CORE RESET MID-RECORD
        res_ready <= 1'b0;
        fork
            send_link(8);
            begin
                while (!(link_valid && link_lag == 8'd60)) @(posedge clk_core);
                res_ready <= 1'b1;
                while (!(link_valid && link_lag == 8'd65)) @(posedge clk_core);
                res_ready <= 1'b0;
                while (!(link_valid && link_lag == 8'd140)) @(posedge clk_core);
                link_stop = 1;
                #2.3 rst_n = 1'b0;
                repeat (2) @(posedge clk_core);
                rst_n <= 1'b1;
            end
        join
        link_stop = 0;
        repeat (100) @(posedge clk_core);
        res_ready <= 1'b1;
        wait_idle();
        if (last_trailer[18:17] != 2'b11 || last_trailer[27:24] != 4'h1) fail($sformatf("core reset: trailer %h", last_trailer));
        send_link(9);
        wait_idle();
        if (link_records != links_sent - stall_dropped - 1) fail($sformatf("core reset: %0d links", link_records));
        $display("core reset: host closed the record with %h", last_trailer);

        // FLUSH MID-RECORD
        fork
            send_link(10);
            begin
                while (!(link_valid && link_lag == 8'd120)) @(posedge clk_core);
                flush <= 1'b1;
                repeat (8) @(posedge clk_core);
                flush <= 1'b0;
            end
        join
        wait_idle();
        if (last_trailer[18] != 1'b1) fail($sformatf("flush: trailer %h", last_trailer));
        send_link(11);
        wait_idle();
        $display("flush: trailer %h, %0d link records", last_trailer, link_records);

        if (link_records != links_sent - stall_dropped - 1) fail("flush: link records");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors, %0d links)", errors, link_records);
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
