// Unit testbench of the calibration FIR with full-scale passes.
`timescale 1ns / 1ps

module cal_tb;

    parameter int LAGS = 16;
    localparam int TAG_WIDTH = 36;
    localparam real PERIOD = 13.333;
    localparam int LINKS = 8;
    localparam int PASSES = 256 / LAGS;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic flush = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    // UNIT
    logic [255:0]         coef = '0;
    logic [4:0]           shift = '0;
    logic                 in_valid = 1'b0;
    logic                 in_ready;
    logic [7:0]           in_base_lag = '0;
    logic [LAGS*36-1:0]   in_data = '0;
    logic [TAG_WIDTH-1:0] in_tag = '0;
    logic                 out_valid;
    logic [7:0]           out_lag;
    logic [31:0]          out_data;
    logic [TAG_WIDTH-1:0] out_tag;
    logic                 busy;

    limpet_cal #(.LAGS(LAGS), .TAG_WIDTH(TAG_WIDTH)) dut (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .coef(coef),
        .shift(shift),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_base_lag(in_base_lag),
        .in_data(in_data),
        .in_tag(in_tag),
        .out_valid(out_valid),
        .out_ready(1'b1),
        .out_lag(out_lag),
        .out_data(out_data),
        .out_tag(out_tag),
        .busy(busy)
    );

    // REFERENCE
    int seed = 1;
    int signed h_real [256];
    int signed h_imag [256];
    int signed coef_real [8];
    int signed coef_imag [8];
    logic [TAG_WIDTH-1:0] tag;
    int errors = 0;
    int outputs = 0;
    int next_lag = 0;
    int last_output = 0;
    int cycle = 0;

    function automatic int signed extreme_or_random(int mode, int bits);
        int r = int'($urandom % 4);
        if (mode == 1 && r == 0) begin
            return -(1 << (bits - 1));
        end
        if (mode == 1 && r == 1) begin
            return (1 << (bits - 1)) - 1;
        end
        return int'($urandom % (1 << bits)) - (1 << (bits - 1));
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (rst_n && out_valid) begin
            automatic longint signed y_real = 0;
            automatic longint signed y_imag = 0;
            automatic longint signed r_real;
            automatic longint signed r_imag;

            for (int t = 0; t < 8; t++) begin
                y_real += longint'(coef_real[t]) * h_real[(next_lag + t) % 256] - longint'(coef_imag[t]) * h_imag[(next_lag + t) % 256];
                y_imag += longint'(coef_real[t]) * h_imag[(next_lag + t) % 256] + longint'(coef_imag[t]) * h_real[(next_lag + t) % 256];
            end
            r_real = (shift == 0) ? y_real : ((y_real + (64'sd1 <<< (shift - 1))) >>> shift);
            r_imag = (shift == 0) ? y_imag : ((y_imag + (64'sd1 <<< (shift - 1))) >>> shift);
            r_real = (r_real > 32767) ? 32767 : ((r_real < -32768) ? -32768 : r_real);
            r_imag = (r_imag > 32767) ? 32767 : ((r_imag < -32768) ? -32768 : r_imag);
            if (out_lag != 8'(next_lag) || out_tag != tag || longint'(signed'(out_data[15:0])) != r_real
                || longint'(signed'(out_data[31:16])) != r_imag) begin
                if (errors < 20) begin
                    $display("ERROR lag %0d (expected %0d): %0d %0d, expected %0d %0d", out_lag, next_lag,
                             signed'(out_data[15:0]), signed'(out_data[31:16]), r_real, r_imag);
                end
                errors++;
            end
            if (outputs > 0 && next_lag != 0 && cycle - last_output != 64 / LAGS) begin
                $display("ERROR lag %0d left %0d cycles after the one before", out_lag, cycle - last_output);
                errors++;
            end
            last_output = cycle;
            outputs++;
            next_lag = (next_lag + 1) % 256;
        end
    end

    // SEQUENCE
    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        for (int link = 0; link < LINKS; link++) begin
            automatic int mode = (link % 3 == 1) ? 1 : 0;

            while (busy) @(posedge clk);
            repeat (1 + $urandom % 20) @(posedge clk);
            #1;
            for (int l = 0; l < 256; l++) begin
                h_real[l] = extreme_or_random(mode, 18);
                h_imag[l] = extreme_or_random(mode, 18);
            end
            for (int t = 0; t < 8; t++) begin
                coef_real[t] = extreme_or_random(mode, 16);
                coef_imag[t] = extreme_or_random(mode, 16);
                coef[32*t +: 32] = {coef_imag[t][15:0], coef_real[t][15:0]};
            end
            shift = (link == 0) ? 5'd0 : ((link == 1) ? 5'd31 : 5'($urandom % 32));
            tag = {$urandom, $urandom};
            if (next_lag != 0) begin
                $display("ERROR link %0d starts after lag %0d", link, next_lag);
                errors++;
            end

            for (int p = 0; p < PASSES; p++) begin
                in_valid = 1'b1;
                in_base_lag = 8'(p * LAGS);
                in_tag = tag;
                for (int j = 0; j < LAGS; j++) begin
                    in_data[36*j +: 36] = {h_imag[p * LAGS + j][17:0], h_real[p * LAGS + j][17:0]};
                end
                @(posedge clk);
                if (!in_ready) begin
                    $display("ERROR pass %0d of link %0d offered while not ready", p, link);
                    errors++;
                end
                #1;
                in_valid = 1'b0;
                in_data = '0;
                repeat (63) @(posedge clk);
                #1;
            end
        end

        while (busy) @(posedge clk);
        repeat (20) @(posedge clk);
        if (outputs != 256 * LINKS) begin
            $display("ERROR %0d outputs, expected %0d", outputs, 256 * LINKS);
            errors++;
        end
        $display("LAGS %0d seed %0d: %0d outputs, %0d errors", LAGS, seed, outputs, errors);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

    initial begin
        #(PERIOD * 1300 * LINKS);
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
