// Unit testbench of the correlator and the calibration FIR on gated clocks.
`timescale 1ns / 1ps

module corr_tb;

    parameter int LAGS = 16;
    localparam int TAG_WIDTH = 36;
    localparam real PERIOD = 13.333;
    localparam int LINKS = 6;
    localparam int FLUSHED_LINK = 3;              // flushed in the middle of its correlation

    // CLOCKS AND GATES
    logic clk_core = 1'b0;
    logic rst_n = 1'b0;
    logic flush = 1'b0;
    logic en_corr = 1'b0;
    logic en_cal = 1'b0;
    logic gate_corr = 1'b0;
    logic gate_cal = 1'b0;
    logic clk_corr;
    logic clk_cal;

    always #(PERIOD / 2) clk_core = ~clk_core;

    always @(negedge clk_core) begin
        gate_corr <= en_corr;
        gate_cal <= en_cal;
    end

    assign clk_corr = clk_core & gate_corr;
    assign clk_cal = clk_core & gate_cal;

    // SCHEDULE
    logic [10:0]          dwell_cycle = 11'd0;
    int                   dwell = 0;
    logic                 corr_run = 1'b0;
    logic                 corr_set = 1'b0;
    logic [TAG_WIDTH-1:0] corr_tag = '0;
    logic                 corr_busy;
    logic                 cal_busy;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            dwell_cycle <= 11'd0;
        end else if (dwell_cycle == 11'd1087) begin
            dwell_cycle <= 11'd0;
            dwell <= dwell + 1;
        end else begin
            dwell_cycle <= dwell_cycle + 11'd1;
        end
        en_corr <= (corr_run && (dwell_cycle == 11'd2 || dwell_cycle == 11'd3)) || corr_busy || flush;
        en_cal <= corr_busy || cal_busy || flush;
    end

    // UNITS
    logic                 read_en;
    logic                 read_set;
    logic [7:0]           read_addr;
    logic [255:0]         read_data = '0;
    logic                 corr_valid;
    logic                 corr_ready;
    logic [7:0]           corr_base_lag;
    logic [LAGS*36-1:0]   corr_data;
    logic [TAG_WIDTH-1:0] corr_out_tag;
    logic                 cal_ready;
    logic                 cal_valid;
    logic [7:0]           cal_lag;
    logic [31:0]          cal_data;
    logic [TAG_WIDTH-1:0] cal_tag;
    logic                 cal_out_ready;
    logic [255:0]         coef;
    logic [4:0]           shift;

    limpet_corr #(.LAGS(LAGS), .TAG_WIDTH(TAG_WIDTH)) dut_corr (
        .clk(clk_corr),
        .rst_n(rst_n),
        .flush(flush),
        .dwell_cycle(dwell_cycle),
        .corr_run(corr_run),
        .corr_set(corr_set),
        .tag_in(corr_tag),
        .read_en(read_en),
        .read_set(read_set),
        .read_addr(read_addr),
        .read_data(read_data),
        .out_valid(corr_valid),
        .out_ready(corr_ready),
        .out_base_lag(corr_base_lag),
        .out_data(corr_data),
        .out_tag(corr_out_tag),
        .busy(corr_busy)
    );

    assign corr_ready = cal_ready & en_cal & en_corr;
    assign cal_out_ready = en_cal;

    limpet_cal #(.LAGS(LAGS), .TAG_WIDTH(TAG_WIDTH)) dut_cal (
        .clk(clk_cal),
        .rst_n(rst_n),
        .flush(flush),
        .coef(coef),
        .shift(shift),
        .in_valid(corr_valid & en_corr & en_cal),
        .in_ready(cal_ready),
        .in_base_lag(corr_base_lag),
        .in_data(corr_data),
        .in_tag(corr_out_tag),
        .out_valid(cal_valid),
        .out_ready(cal_out_ready),
        .out_lag(cal_lag),
        .out_data(cal_data),
        .out_tag(cal_tag),
        .busy(cal_busy)
    );

    // AVERAGING MEMORY MODEL
    logic [31:0] memory [8][256];
    logic        pending = 1'b0;
    logic        pending_set;
    logic [7:0]  pending_addr;

    always @(posedge clk_core) begin
        pending <= en_corr & read_en;
        pending_set <= read_set;
        pending_addr <= read_addr;
        #0.3;
        read_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end

    always @(negedge clk_core) begin
        #3.0;
        if (pending) begin
            for (int m = 0; m < 4; m++) begin
                read_data[32*(4*pending_set + m) +: 32] = memory[4*pending_set + m][pending_addr];
            end
        end
    end

    // REFERENCE
    int seed = 1;
    int signed x_real [LINKS][2][256];           // [link][sequence][chip]
    int signed x_imag [LINKS][2][256];
    int signed h_real [LINKS][256];
    int signed h_imag [LINKS][256];
    int signed coef_real [8];
    int signed coef_imag [8];
    logic [TAG_WIDTH-1:0] link_tag [LINKS];

    function automatic int chip(int k, int sequence_b);
        int s = 0;
        for (int i = 0; i < 7; i++) begin
            s ^= ((k >> i) & 1) & ((k >> (i + 1)) & 1);
        end
        if (sequence_b != 0) begin
            s ^= (k >> 7) & 1;
        end
        return (s != 0) ? -1 : 1;
    endfunction

    function automatic int signed round_saturate(longint signed y, int s);
        longint signed r;
        r = (s == 0) ? y : ((y + (64'sd1 <<< (s - 1))) >>> s);
        if (r > 32767) begin
            r = 32767;
        end
        if (r < -32768) begin
            r = -32768;
        end
        return int'(r);
    endfunction

    task automatic make_link(int link, int mode);
        for (int q = 0; q < 2; q++) begin
            for (int n = 0; n < 256; n++) begin
                if (mode == 1) begin
                    x_real[link][q][n] = (($urandom % 2) == 0) ? -128 : 127;
                    x_imag[link][q][n] = (($urandom % 2) == 0) ? -128 : 127;
                end else begin
                    x_real[link][q][n] = int'($urandom % 241) - 128;
                    x_imag[link][q][n] = int'($urandom % 241) - 128;
                end
            end
        end
        for (int l = 0; l < 256; l++) begin
            h_real[link][l] = 0;
            h_imag[link][l] = 0;
            for (int k = 0; k < 256; k++) begin
                h_real[link][l] += x_real[link][0][(k + l) % 256] * chip(k, 0) + x_real[link][1][(k + l) % 256] * chip(k, 1);
                h_imag[link][l] += x_imag[link][0][(k + l) % 256] * chip(k, 0) + x_imag[link][1][(k + l) % 256] * chip(k, 1);
            end
        end
        link_tag[link] = {$urandom, $urandom};
    endtask

    task automatic load_set(int link, int set);
        for (int m = 0; m < 4; m++) begin
            for (int w = 0; w < 64; w++) begin
                int q = w / 32;
                int n = 8 * (w % 32) + 2 * m;
                memory[4*set + m][w] = {x_imag[link][q][n + 1][7:0], x_real[link][q][n + 1][7:0], x_imag[link][q][n][7:0], x_real[link][q][n][7:0]};
            end
        end
    endtask

    // CHECKS
    int errors = 0;
    int corr_link = 0;
    int corr_pass = 0;
    int cal_link = 0;
    int cal_next_lag = 0;
    int first_read = -1;
    int last_read = -1;
    int handoff_cycle [16];
    int first_output = -1;
    int first_output_dwell = -1;
    int last_output = -1;
    int last_output_dwell = -1;
    int outputs = 0;
    int handoffs = 0;

    always @(posedge clk_core) begin
        if (rst_n && en_corr && read_en) begin
            if (corr_link == 0 && first_read < 0) begin
                first_read = int'(dwell_cycle);
            end
            if (corr_link == 0) begin
                last_read = int'(dwell_cycle);
            end
        end

        if (rst_n && en_corr && en_cal && corr_valid && cal_ready) begin
            handoffs++;
            if (corr_link == 0) begin
                handoff_cycle[corr_pass] = int'(dwell_cycle);
            end
            if (corr_base_lag != 8'(corr_pass * LAGS) || corr_out_tag != link_tag[corr_link]) begin
                $display("ERROR link %0d pass %0d: base lag %0d tag %h", corr_link, corr_pass, corr_base_lag, corr_out_tag);
                errors++;
            end
            for (int j = 0; j < LAGS; j++) begin
                automatic int l = corr_pass * LAGS + j;
                if (int'(signed'(corr_data[36*j +: 18])) != h_real[corr_link][l] || int'(signed'(corr_data[36*j + 18 +: 18])) != h_imag[corr_link][l]) begin
                    if (errors < 20) begin
                        $display("ERROR link %0d lag %0d: correlator %0d %0d, expected %0d %0d", corr_link, l,
                                 signed'(corr_data[36*j +: 18]), signed'(corr_data[36*j + 18 +: 18]), h_real[corr_link][l], h_imag[corr_link][l]);
                    end
                    errors++;
                end
            end
            corr_pass++;
            if (corr_pass == 256 / LAGS) begin
                corr_pass = 0;
                corr_link++;
            end
        end

        if (rst_n && en_cal && cal_valid && cal_out_ready) begin
            automatic longint signed y_real = 0;
            automatic longint signed y_imag = 0;
            int signed expected_real;
            int signed expected_imag;

            for (int t = 0; t < 8; t++) begin
                automatic longint signed hr = h_real[cal_link][(cal_next_lag + t) % 256];
                automatic longint signed hi = h_imag[cal_link][(cal_next_lag + t) % 256];
                y_real += coef_real[t] * hr - coef_imag[t] * hi;
                y_imag += coef_real[t] * hi + coef_imag[t] * hr;
            end
            expected_real = round_saturate(y_real, int'(shift));
            expected_imag = round_saturate(y_imag, int'(shift));
            if (cal_lag != 8'(cal_next_lag) || cal_tag != link_tag[cal_link]
                || int'(signed'(cal_data[15:0])) != expected_real || int'(signed'(cal_data[31:16])) != expected_imag) begin
                if (errors < 20) begin
                    $display("ERROR link %0d output lag %0d (expected %0d): %0d %0d, expected %0d %0d", cal_link, cal_lag, cal_next_lag,
                             signed'(cal_data[15:0]), signed'(cal_data[31:16]), expected_real, expected_imag);
                end
                errors++;
            end
            if (cal_link == 0 && cal_next_lag == 0) begin
                first_output = int'(dwell_cycle);
                first_output_dwell = dwell;
            end
            if (cal_link == 0 && cal_next_lag == 255) begin
                last_output = int'(dwell_cycle);
                last_output_dwell = dwell;
            end
            outputs++;
            cal_next_lag++;
            if (cal_next_lag == 256) begin
                cal_next_lag = 0;
                cal_link++;
            end
        end
    end

    // SEQUENCE
    initial begin
        int flush_at;

        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));
        for (int t = 0; t < 8; t++) begin
            coef_real[t] = int'(signed'(16'($urandom)));
            coef_imag[t] = int'(signed'(16'($urandom)));
            coef[32*t +: 32] = {coef_imag[t][15:0], coef_real[t][15:0]};
        end
        shift = 5'(10 + $urandom % 12);
        if (seed % 3 == 0) begin
            shift = 5'd0;
        end
        for (int link = 0; link < LINKS; link++) begin
            make_link(link, (link == 1) ? 1 : 0);
        end
        flush_at = 100 + int'($urandom % (16384 / LAGS - 100));
        $display("LAGS %0d seed %0d shift %0d flush at cycle %0d", LAGS, seed, shift, flush_at);

        repeat (3) @(posedge clk_core);
        #1;
        rst_n = 1'b1;

        // links go into the correlator one dwell after averaging, sets alternating
        for (int link = 0; link < LINKS; link++) begin
            while (!(dwell_cycle == 11'd1087)) @(posedge clk_core);
            #1;
            load_set(link, link % 2);
            corr_run = 1'b1;
            corr_set = 1'(link % 2);
            corr_tag = link_tag[link];
            @(posedge clk_core);
            if (link == FLUSHED_LINK) begin
                while (!(dwell_cycle == 11'(flush_at))) @(posedge clk_core);
                #1;
                flush = 1'b1;
                corr_run = 1'b0;
                repeat (8) @(posedge clk_core);
                #1;
                flush = 1'b0;
                corr_link = FLUSHED_LINK + 1;
                corr_pass = 0;
                cal_link = FLUSHED_LINK + 1;
                cal_next_lag = 0;
                while (!(dwell_cycle == 11'd1087)) @(posedge clk_core);
                @(posedge clk_core);
            end
        end
        while (!(dwell_cycle == 11'd1087)) @(posedge clk_core);
        #1;
        corr_run = 1'b0;
        repeat (300) @(posedge clk_core);

        if (corr_busy || cal_busy || en_corr || en_cal) begin
            $display("ERROR units still busy at the end");
            errors++;
        end
        if (cal_link != LINKS || corr_link != LINKS) begin
            $display("ERROR %0d correlator links and %0d calibrated links of %0d", corr_link, cal_link, LINKS);
            errors++;
        end
        $display("first read in dwell cycle %0d, last read in cycle %0d", first_read, last_read);
        for (int p = 0; p < 256 / LAGS; p++) begin
            $display("pass %0d handoff in cycle %0d", p, handoff_cycle[p]);
        end
        $display("first output in cycle %0d of dwell %0d, last in cycle %0d of dwell %0d", first_output, first_output_dwell, last_output, last_output_dwell);
        $display("%0d handoffs, %0d outputs, %0d errors", handoffs, outputs, errors);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

    initial begin
        #(PERIOD * 1088 * (LINKS + 4));
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
