// Unit testbench of the Doppler engine against a direct DFT reference.
`timescale 1ns / 1ps

module dop_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         flush = 1'b0;
    logic [383:0] cells;
    logic [4:0]   links = 5'd1;
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [7:0]   in_lag = 8'd0;
    logic [31:0]  in_data = 32'd0;
    logic [35:0]  in_tag = 36'd0;
    logic [1:0]   write_en;
    logic [8:0]   write_addr;
    logic [31:0]  write_data;
    logic [1:0]   read_en;
    logic [8:0]   read_addr;
    logic [63:0]  read_data;
    logic         cell_valid;
    logic         cell_ready;
    logic [4:0]   cell_index;
    logic [3:0]   cell_bin;
    logic [15:0]  cell_frame;
    logic         cell_unfilled;
    logic [31:0]  cell_data;
    logic         unfilled;
    logic         busy;

    always #6.6665 clk = !clk;

    for (genvar index = 0; index < 2; index++) begin : ct_mem
        limpet_sram_ct u_ct_mem (
            .clk_write(clk),
            .write_en(write_en[index]),
            .write_addr(write_addr),
            .write_data(write_data),
            .clk_read(clk),
            .read_en(read_en[index]),
            .read_addr(read_addr),
            .read_data(read_data[32*index +: 32])
        );
    end

    limpet_dop dut (.*);

    // CELL TABLE
    // Cell 5 repeats cell 3, and cell 9 names a link outside the table.
    int cell_lag [32];
    int cell_link [32];

    initial begin
        for (int i = 0; i < 32; i++) begin
            cell_lag[i] = (37 * i + 11) % 256;
            cell_link[i] = 0;
        end
        cell_lag[5] = cell_lag[3];
        cell_link[9] = 1;
        for (int i = 0; i < 32; i++) begin
            cells[12*i +: 12] = {4'(cell_link[i]), 8'(cell_lag[i])};
        end
    end

    // REFERENCE
    int wr [16] = '{16384, 15137, 11585, 6270, 0, -6270, -11585, -15137, -16384, -15137, -11585, -6270, 0, 6270, 11585, 15137};
    int wi [16] = '{0, -6270, -11585, -15137, -16384, -15137, -11585, -6270, 0, 6270, 11585, 15137, 16384, 15137, 11585, 6270};
    logic [31:0] snap [32][16];       // inputs of the frame being filled
    logic [31:0] expect_bins [32][16];
    bit          expect_unfilled [32];
    int          expect_frame;
    bit          frame_ready = 0;

    function automatic logic [15:0] round_saturate(input longint value);
        longint r;
        r = (value + 131072) >>> 18;
        if (r > 32767) return 16'h7fff;
        if (r < -32768) return 16'h8000;
        return 16'(r);
    endfunction

    task automatic close_frame(input int frame);
        for (int c = 0; c < 32; c++) begin
            for (int k = 0; k < 16; k++) begin
                longint re = 0;
                longint im = 0;
                for (int s = 0; s < 16; s++) begin
                    longint xr = longint'($signed(snap[c][s][15:0]));
                    longint xi = longint'($signed(snap[c][s][31:16]));
                    int m = (s * k) % 16;
                    re += xr * wr[m] - xi * wi[m];
                    im += xr * wi[m] + xi * wr[m];
                end
                expect_bins[c][k] = {round_saturate(im), round_saturate(re)};
            end
        end
        expect_frame = frame;
        frame_ready = 1;
    endtask

    // LINK SOURCE
    int unfilled_pulses = 0;
    int data_mode = 0;

    always_ff @(posedge clk) begin
        unfilled_pulses <= unfilled_pulses + int'(unfilled);
    end

    // Mode 1 turns with bin 2 at full scale, so that bin saturates.
    function automatic logic [31:0] sample(input int lag, input int sweep);
        real angle;
        int re;
        int im;
        angle = 3.14159265358979 * real'(sweep % 16) / 4.0;
        re = int'(46340.0 * $cos(angle));
        im = int'(46340.0 * $sin(angle));
        re = re > 32767 ? 32767 : (re < -32768 ? -32768 : re);
        im = im > 32767 ? 32767 : (im < -32768 ? -32768 : im);
        case (data_mode)
            1: return {16'(im), 16'(re)};
            2: return 32'h8000_8000;
            default: return $urandom;
        endcase
    endfunction

    task automatic send_sweep(input int sweep, input bit run_end);
        bit written [32];
        for (int c = 0; c < 32; c++) written[c] = 0;
        for (int lag = 0; lag < 256; lag++) begin
            logic [31:0] value = sample(lag, sweep);
            in_valid <= 1'b1;
            in_lag <= 8'(lag);
            in_data <= value;
            in_tag <= {1'b0, run_end, 1'b1, 1'b0, 20'(sweep), 8'h33, 4'd0};
            for (int c = 0; c < 32; c++) begin
                if (cell_link[c] == 0 && cell_lag[c] == lag) begin
                    snap[c][sweep % 16] = value;
                    written[c] = 1;
                    break;
                end
            end
            @(posedge clk);
            in_valid <= 1'b0;
            repeat (3) @(posedge clk);
        end
        for (int c = 0; c < 32; c++) if (!written[c]) snap[c][sweep % 16] = 32'd0;
        if (sweep % 16 == 15) close_frame(sweep / 16);
        repeat (64) @(posedge clk);
    endtask

    // RECORD SINK
    // Two records a dwell, as the output unit takes them between link records.
    int credits = 0;
    int cycle = 0;
    int errors = 0;
    int words_checked = 0;
    int records_checked = 0;
    int frames_checked = 0;
    int saturated = 0;

    assign cell_ready = credits > 0;

    always_ff @(posedge clk) begin
        cycle <= (cycle + 1) % 1088;
        if (cycle == 1024) begin
            credits <= credits + 2;
        end else if (cell_valid && cell_ready && cell_bin == 4'd15) begin
            credits <= credits - 1;
        end

        if (cell_valid && cell_ready) begin
            if (!frame_ready) begin
                errors++;
                $display("ERROR %0t: record word with no frame expected", $time);
            end else begin
                if (cell_data !== expect_bins[cell_index][cell_bin] || int'(cell_frame) != expect_frame
                    || cell_unfilled != (cell_index == 5'd5 || cell_index == 5'd9)
                    || int'(cell_index) != records_checked % 32 || int'(cell_bin) != words_checked % 16) begin
                    errors++;
                    $display("ERROR %0t: cell %0d bin %0d frame %0d: %h, expected %h", $time, cell_index, cell_bin,
                             cell_frame, cell_data, expect_bins[cell_index][cell_bin]);
                end
            end
            words_checked <= words_checked + 1;
            if (cell_data[15:0] == 16'h7fff || cell_data[15:0] == 16'h8000) saturated <= saturated + 1;
            if (cell_bin == 4'd15) begin
                records_checked <= records_checked + 1;
                if (cell_index == 5'd31) frames_checked <= frames_checked + 1;
            end
        end
    end

    task automatic wait_idle();
        while (busy) @(posedge clk);
        repeat (5) @(posedge clk);
    endtask

    initial begin
        int pulses;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);

        // TWO FRAMES, THEN A PARTIAL ONE AT RUN END
        for (int sweep = 0; sweep < 35; sweep++) begin
            send_sweep(sweep, sweep == 34);
        end
        wait_idle();
        if (frames_checked != 2 || records_checked != 64) begin
            errors++;
            $display("ERROR: %0d frames, %0d records after the first run", frames_checked, records_checked);
        end
        if (unfilled_pulses != 35) begin
            errors++;
            $display("ERROR: %0d unfilled pulses for 35 snapshots", unfilled_pulses);
        end
        $display("first run: %0d records, %0d words checked", records_checked, words_checked);

        // FULL-SCALE FRAME FOR SATURATION
        data_mode = 1;
        for (int sweep = 0; sweep < 16; sweep++) send_sweep(sweep, sweep == 15);
        wait_idle();
        if (frames_checked != 3 || saturated == 0) begin
            errors++;
            $display("ERROR: saturation frame not checked");
        end
        $display("full-scale frame: %0d saturated real parts", saturated);

        // FLUSH IN A FRAME, THEN A NEW RUN
        data_mode = 0;
        for (int sweep = 0; sweep < 5; sweep++) send_sweep(sweep, 1'b0);
        flush <= 1'b1;
        repeat (8) @(posedge clk);
        flush <= 1'b0;
        wait_idle();
        for (int sweep = 0; sweep < 16; sweep++) send_sweep(sweep, sweep == 15);
        wait_idle();
        if (frames_checked != 4) begin
            errors++;
            $display("ERROR: frame after flush not checked");
        end

        $display("%0d frames, %0d records, %0d words checked", frames_checked, records_checked, words_checked);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
