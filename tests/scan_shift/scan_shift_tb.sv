`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int PORTS = 8;
    localparam int PATTERN_BITS = 96;     // 48 bits of 0011, then zeros around one walking bit
    localparam int ALTERNATING_BITS = 48;

    // DUT PORTS
    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b1;
    logic [63:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    logic [7:0]  sw_sel;
    logic        clk_cfg = 1'b0;
    logic        rst_cfg_n = 1'b1;
    logic [11:0] cfg_awaddr = '0;
    logic        cfg_awvalid = 1'b0;
    logic        cfg_awready;
    logic [31:0] cfg_wdata = '0;
    logic [3:0]  cfg_wstrb = '0;
    logic        cfg_wvalid = 1'b0;
    logic        cfg_wready;
    logic [1:0]  cfg_bresp;
    logic        cfg_bvalid;
    logic        cfg_bready = 1'b0;
    logic [11:0] cfg_araddr = '0;
    logic        cfg_arvalid = 1'b0;
    logic        cfg_arready;
    logic [31:0] cfg_rdata;
    logic [1:0]  cfg_rresp;
    logic        cfg_rvalid;
    logic        cfg_rready = 1'b0;
    logic        clk_host = 1'b0;
    logic        rst_host_n = 1'b1;
    logic [31:0] res_data;
    logic        res_valid;
    logic        res_last;
    logic        res_ready = 1'b0;
    logic        scan_clk = 1'b0;
    logic        scan_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    limpet dut (.*);

    always #20.0 scan_clk = ~scan_clk;

    // PATTERN
    function automatic logic pattern_bit(int chain, int cycle);
        if (cycle < ALTERNATING_BITS) begin
            return cycle[1];
        end
        return cycle == ALTERNATING_BITS + 7 + 5 * chain;
    endfunction

    // SHIFT AND COMPARE
    int length [PORTS];
    int mismatches [PORTS];
    int first_cycle [PORTS];
    logic first_seen [PORTS];
    int longest = 0;
    int chains = 0;
    int passed = 0;
    int failed = 0;
    string option;
    int flops;

    initial begin
        for (int i = 0; i < PORTS; i++) begin
            option = $sformatf("length%0d=%%d", i);
            length[i] = $value$plusargs(option, flops) ? flops : 0;
            if (length[i] > 0) begin
                chains++;
            end
            longest = length[i] > longest ? length[i] : longest;
            mismatches[i] = 0;
        end
        if (chains == 0) begin
            $display("no chain lengths given (+lengthN=FLOPS)");
            $display("0 passed, 1 failed");
            $finish(0);
        end

        for (int i = 0; i < PORTS; i++) begin
            scan_in[i] = pattern_bit(i, 0);
        end

        // The bit driven before edge m leaves scan_out after edge m + length - 1, and is read at the
        // falling edge that follows.
        for (int cycle = 1; cycle <= longest + PATTERN_BITS; cycle++) begin
            @(negedge scan_clk);
            for (int i = 0; i < PORTS; i++) begin
                if (length[i] > 0 && cycle >= length[i]) begin
                    if (scan_out[i] !== pattern_bit(i, cycle - length[i])) begin
                        if (mismatches[i] == 0) begin
                            first_cycle[i] = cycle;
                            first_seen[i] = scan_out[i];
                        end
                        mismatches[i]++;
                    end
                end
            end
            for (int i = 0; i < PORTS; i++) begin
                scan_in[i] = pattern_bit(i, cycle);
            end
        end

        // REPORT
        for (int i = 0; i < PORTS; i++) begin
            if (length[i] == 0) continue;
            if (mismatches[i] == 0) begin
                passed++;
                $display("PASS chain %0d: %0d flops, %0d bits out as shifted in", i, length[i],
                         longest + PATTERN_BITS - length[i] + 1);
            end else begin
                failed++;
                $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d (read %b, expected %b)",
                         i, length[i], mismatches[i], longest + PATTERN_BITS - length[i] + 1, first_cycle[i],
                         first_seen[i], pattern_bit(i, first_cycle[i] - length[i]));
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

endmodule
