// Unit bench of the sequencer and averager against a sum kept by the bench.
`timescale 1ns/1ps

module limpet_avg_tb;

    localparam int DWELL = 1088;

    logic         clk = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         cfg_reset_n = 1'b1;
    logic         run = 1'b0;
    logic [4:0]   links = 5'd2;
    logic [127:0] link_select;
    logic [63:0]  adc_data = '0;
    logic         adc_valid = 1'b1;
    logic [5:1]   status_clear = '0;
    logic         lost_word = 1'b0;
    logic         out_busy = 1'b0;

    always #6.667 clk = ~clk;

    // DESIGN UNDER TEST
    logic         rst_n;
    logic         rst_sync_n;
    logic [7:0]   sw_sel;
    logic [10:0]  dwell_cycle;
    logic         avg_run;
    logic         avg_set;
    logic         corr_run;
    logic         corr_set;
    logic [35:0]  corr_tag;
    logic         flush;
    logic         avg_busy;
    logic         en_avg;
    logic         en_corr;
    logic         en_cal;
    logic         en_dop;
    logic         en_out;
    logic         busy;
    logic [5:1]   status_flags;
    logic [15:0]  loss_words;
    logic [15:0]  loss_records;
    logic [15:0]  sweep_count;
    logic         clk_avg;
    logic [1:0]   write_en;
    logic [7:0]   write_addr;
    logic [127:0] write_data;
    logic         read_en;
    logic         read_set;
    logic [7:0]   read_addr;
    logic [255:0] mem_data;

    limpet_reset_sync u_rst (.clk(clk), .rst_in_n(rst_core_n), .scan_mode(1'b0), .rst_n(rst_n), .rst_sync_n(rst_sync_n));

    limpet_seq u_seq (
        .clk(clk), .rst_n(rst_n), .rst_sync_n(rst_sync_n), .cfg_reset_n(cfg_reset_n), .run(run), .links(links),
        .link_select(link_select), .adc_valid(adc_valid), .status_clear(status_clear), .sw_sel(sw_sel),
        .dwell_cycle(dwell_cycle), .avg_run(avg_run), .avg_set(avg_set), .corr_run(corr_run), .corr_set(corr_set),
        .corr_tag(corr_tag), .flush(flush), .avg_busy(avg_busy), .corr_busy(1'b0), .cal_busy(1'b0), .dop_busy(1'b0),
        .out_busy(out_busy), .dop_unfilled(1'b0), .out_lost_word(lost_word), .out_lost_record(1'b0),
        .out_host_reset(1'b0), .en_avg(en_avg), .en_corr(en_corr), .en_cal(en_cal), .en_dop(en_dop), .en_out(en_out),
        .busy(busy), .status_flags(status_flags), .loss_words(loss_words), .loss_records(loss_records),
        .sweep_count(sweep_count)
    );

    limpet_clock_gate u_gate (.clk(clk), .enable(en_avg), .scan_en(1'b0), .clk_gated(clk_avg));

    limpet_avg u_avg (
        .clk(clk_avg), .rst_n(rst_n), .flush(flush), .adc_data(adc_data), .adc_valid(adc_valid),
        .dwell_cycle(dwell_cycle), .avg_run(avg_run), .avg_set(avg_set), .write_en(write_en),
        .write_addr(write_addr), .write_data(write_data), .read_en(read_en), .read_set(read_set),
        .read_addr(read_addr), .read_data(mem_data), .busy(avg_busy)
    );

    for (genvar index = 0; index < 8; index++) begin : avg_mem
        limpet_sram_avg u_avg_mem (
            .clk_write(clk), .write_en(en_avg & write_en[index/4]), .write_addr(write_addr),
            .write_data(write_data[32*(index%4) +: 32]), .clk_read(clk),
            .read_en(en_avg & read_en & (read_set == 1'((index/4)))), .read_addr(read_addr),
            .read_data(mem_data[32*index +: 32])
        );
    end

    // REFERENCE SUMS
    int reference [2][64][16];
    int errors = 0;
    int edge_count = 0;
    int release_edge = -1;
    int links_checked = 0;

    function automatic int nibble_value(logic [63:0] data, int lane, logic valid);
        logic signed [3:0] value;
        value = data[4*lane +: 4];
        return valid ? int'(value) : 0;
    endfunction

    function automatic int memory_byte(int set, int word, int lane);
        logic [31:0] value;
        case (set * 4 + lane / 4)
            0: value = avg_mem[0].u_avg_mem.u_macro.mem[word];
            1: value = avg_mem[1].u_avg_mem.u_macro.mem[word];
            2: value = avg_mem[2].u_avg_mem.u_macro.mem[word];
            3: value = avg_mem[3].u_avg_mem.u_macro.mem[word];
            4: value = avg_mem[4].u_avg_mem.u_macro.mem[word];
            5: value = avg_mem[5].u_avg_mem.u_macro.mem[word];
            6: value = avg_mem[6].u_avg_mem.u_macro.mem[word];
            default: value = avg_mem[7].u_avg_mem.u_macro.mem[word];
        endcase
        return int'($signed(value[8*(lane%4) +: 8]));
    endfunction

    always @(posedge clk) begin
        int period;
        int word;

        edge_count++;
        if (rst_core_n && release_edge < 0) begin
            release_edge = edge_count;
        end

        // dwell counter against the edge count from reset release
        if (release_edge > 0 && edge_count >= release_edge + 2) begin
            if (dwell_cycle != 11'((edge_count - release_edge - 2) % DWELL)) begin
                $error("dwell_cycle %0d at edge %0d after release", dwell_cycle, edge_count - release_edge);
                errors++;
            end
        end

        period = dwell_cycle / 32;
        word = (dwell_cycle % 32) + (period >= 18 ? 32 : 0);
        if (avg_run && period != 0 && period != 17) begin
            for (int lane = 0; lane < 16; lane++) begin
                if (period == 1 || period == 18) begin
                    reference[avg_set][word][lane] = nibble_value(adc_data, lane, adc_valid);
                end else begin
                    reference[avg_set][word][lane] += nibble_value(adc_data, lane, adc_valid);
                end
            end
        end
    end

    // MEMORY CHECK
    // The last write of a link lands by cycle 2 of the next dwell, so the set is compared in cycle 3.
    logic checked_set;
    logic check_due = 1'b0;

    always @(posedge clk) begin
        if (dwell_cycle == 11'd1087) begin
            check_due <= avg_run;
            checked_set <= avg_set;
        end
        if (dwell_cycle == 11'd3 && check_due) begin
            for (int word = 0; word < 64; word++) begin
                for (int lane = 0; lane < 16; lane++) begin
                    if (memory_byte(checked_set, word, lane) != reference[checked_set][word][lane]) begin
                        if (errors < 10) begin
                            $error("set %0d word %0d lane %0d: %0d, expected %0d", checked_set, word, lane,
                                   memory_byte(checked_set, word, lane), reference[checked_set][word][lane]);
                        end
                        errors++;
                    end
                end
            end
            links_checked++;
        end
    end

    // CLOCK WINDOW CHECK
    logic averaged_last = 1'b0;

    always @(posedge clk) begin
        if (dwell_cycle == 11'd1087) begin
            averaged_last <= avg_run;
        end
        if (rst_n && !flush) begin
            if (en_avg && (((dwell_cycle >= 3) && (dwell_cycle <= 31)) || ((dwell_cycle >= 547) && (dwell_cycle <= 575)))) begin
                $error("en_avg high in idle cycle %0d", dwell_cycle);
                errors++;
            end
            if (avg_run && !en_avg && (((dwell_cycle >= 32) && (dwell_cycle <= 546)) || (dwell_cycle >= 576))) begin
                $error("en_avg low in averaging cycle %0d", dwell_cycle);
                errors++;
            end
            if (averaged_last && !en_avg && dwell_cycle <= 2) begin
                $error("en_avg low in tail cycle %0d", dwell_cycle);
                errors++;
            end
        end
    end

    // STIMULUS
    // Samples are dropped only while link 1 is averaged, so its tags carry the damaged flag.
    int dwell_index = 0;

    always @(negedge clk) begin
        adc_data <= {$urandom, $urandom};
        adc_valid <= !(avg_run && sw_sel == 8'hB2 && ($urandom % 50 == 0));
    end

    task automatic wait_dwell_cycle(int cycle);
        @(negedge clk);
        while (dwell_cycle != 11'(cycle)) begin
            @(negedge clk);
        end
    endtask

    logic damage_seen;

    initial begin
        link_select = '0;
        link_select[7:0] = 8'hA1;
        link_select[15:8] = 8'hB2;
        link_select[23:16] = 8'hC3;
        repeat (5) @(negedge clk);
        @(negedge clk);
        rst_core_n = 1'b1;
        if (sw_sel !== 8'h00) begin
            $error("sw_sel %h after reset", sw_sel);
            errors++;
        end

        // sweeps of two links, run set in dwell 0
        run = 1'b1;
        wait_dwell_cycle(5);
        for (int k = 0; k < 5; k++) begin
            wait_dwell_cycle(0);
            dwell_index++;
            if (!avg_run) begin
                $error("no link in dwell %0d", dwell_index);
                errors++;
            end
            if (sw_sel !== (k % 2 ? 8'hB2 : 8'hA1)) begin
                $error("sw_sel %h in link %0d", sw_sel, k);
                errors++;
            end
            if (k > 0) begin
                if (corr_set == avg_set || corr_tag[3:0] != 4'((k - 1) % 2) || corr_tag[11:4] != ((k - 1) % 2 ? 8'hB2 : 8'hA1)
                    || corr_tag[31:12] != 20'((k - 1) / 2) || corr_tag[32] != ((k - 1) % 2 == 1) || corr_tag[33] != ((k - 1) % 2 == 1)
                    || corr_tag[35:34] != 2'b00) begin
                    $error("corr_tag %h after link %0d", corr_tag, k - 1);
                    errors++;
                end
            end
        end

        // run cleared and set again inside one dwell ends the sweep after this link
        wait_dwell_cycle(100);
        run = 1'b0;
        @(negedge clk);
        run = 1'b1;
        wait_dwell_cycle(0);
        dwell_index++;
        if (avg_run || !corr_run || corr_tag[34] != 1'b1) begin
            $error("sweep not ended: avg_run %b corr_tag %h", avg_run, corr_tag);
            errors++;
        end
        if (sweep_count != 16'd2) begin
            $error("SWEEPS %0d at the end of the run", sweep_count);
            errors++;
        end
        damage_seen = status_flags[1];
        if (!damage_seen) begin
            $error("damaged flag not set");
            errors++;
        end

        // busy holds through the correlator dwell, so the next sweep starts one dwell later
        wait_dwell_cycle(0);
        dwell_index++;
        wait_dwell_cycle(4);
        if (avg_run || corr_run || busy) begin
            $error("idle dwell expected: avg_run %b corr_run %b busy %b", avg_run, corr_run, busy);
            errors++;
        end
        wait_dwell_cycle(0);
        dwell_index++;
        if (!avg_run || corr_run || corr_tag[3:0] != 4'd0 || sw_sel != 8'hA1 || sweep_count != 16'd0) begin
            $error("new sweep not started: avg_run %b corr_run %b sw_sel %h", avg_run, corr_run, sw_sel);
            errors++;
        end

        // W1C of damaged
        status_clear = 5'b00001;
        repeat (2) @(negedge clk);
        status_clear = '0;

        // lost words count only after an edge that reached the output region
        out_busy = 1'b1;
        repeat (3) @(negedge clk);
        lost_word = 1'b1;
        @(negedge clk);
        lost_word = 1'b0;
        out_busy = 1'b0;
        repeat (4) @(negedge clk);
        lost_word = 1'b1;
        @(negedge clk);
        lost_word = 1'b0;
        @(negedge clk);
        if (loss_words != 16'd1 || !status_flags[2]) begin
            $error("LOSS.words %0d, lost flag %b", loss_words, status_flags[2]);
            errors++;
        end

        // abort in mid-dwell
        wait_dwell_cycle(300);
        cfg_reset_n = 1'b0;
        run = 1'b0;
        @(negedge clk);
        for (int cycle = 0; cycle < 8; cycle++) begin
            if (!flush || !en_avg || !en_corr || !en_cal || !en_dop || !en_out) begin
                $error("flush cycle %0d: flush %b enables %b", cycle, flush, {en_avg, en_corr, en_cal, en_dop, en_out});
                errors++;
            end
            @(negedge clk);
        end
        if (flush || avg_run || !status_flags[3] || !corr_tag[35]) begin
            $error("after flush: flush %b avg_run %b aborted %b", flush, avg_run, status_flags[3]);
            errors++;
        end
        repeat (4) @(negedge clk);
        if (busy || en_avg) begin
            $error("still busy after abort");
            errors++;
        end
        cfg_reset_n = 1'b1;

        $display("links checked %0d, errors %0d", links_checked, errors);
        if (errors == 0 && links_checked == 5) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
