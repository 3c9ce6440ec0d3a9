`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CORE_HALF_NS = 6.6667;
    localparam real HOST_HALF_NS = 10.0;
    localparam real SCAN_HALF_NS = 20.0;
    localparam int RESET_CYCLES = 24;     // clk_core cycles with every reset low
    localparam int SETTLE_CYCLES = 8;     // reset synchronizers and synchronous resets
    localparam int RUN_CYCLES = 400;

    // DUT PORTS
    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic [63:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    logic [7:0]  sw_sel;
    logic        clk_cfg = 1'b0;
    logic        rst_cfg_n = 1'b0;
    logic [11:0] cfg_awaddr = '0;
    logic        cfg_awvalid = 1'b0;
    logic        cfg_awready;
    logic [31:0] cfg_wdata = '0;
    logic [3:0]  cfg_wstrb = 4'hF;
    logic        cfg_wvalid = 1'b0;
    logic        cfg_wready;
    logic [1:0]  cfg_bresp;
    logic        cfg_bvalid;
    logic        cfg_bready = 1'b1;
    logic [11:0] cfg_araddr = '0;
    logic        cfg_arvalid = 1'b0;
    logic        cfg_arready;
    logic [31:0] cfg_rdata;
    logic [1:0]  cfg_rresp;
    logic        cfg_rvalid;
    logic        cfg_rready = 1'b1;
    logic        clk_host = 1'b0;
    logic        rst_host_n = 1'b0;
    logic [31:0] res_data;
    logic        res_valid;
    logic        res_last;
    logic        res_ready = 1'b1;
    logic        scan_clk = 1'b0;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    limpet dut (.*);

    // CLOCKS
    // clk_cfg toggles in the same step as every rising clk_core edge, so the two stay edge aligned.
    initial begin
        forever begin
            #(CORE_HALF_NS);
            clk_core = 1'b1;
            clk_cfg = ~clk_cfg;
            #(CORE_HALF_NS);
            clk_core = 1'b0;
        end
    end

    always #(HOST_HALF_NS) clk_host = ~clk_host;
    always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

    always @(posedge clk_core) begin
        adc_data <= {$urandom, $urandom};
        adc_valid <= 1'b1;
    end

    // OUTPUT CHECKS
    int  passed = 0;
    int  failed = 0;
    bit  checking = 1'b0;

    task automatic check_known(input logic [31:0] value, input int width, input string name);
        logic [31:0] mask;

        mask = (width == 32) ? 32'hFFFF_FFFF : (32'd1 << width) - 1;
        if ((^(value & mask)) !== 1'bx) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL at %0t: %s = %b", $time, name, value[7:0]);
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            check_known(32'(sw_sel), 8, "sw_sel");
            check_known(32'(scan_out), 8, "scan_out");
        end
    end

    always @(negedge clk_cfg) begin
        if (checking) begin
            check_known(32'(cfg_awready), 1, "cfg_awready");
            check_known(32'(cfg_wready), 1, "cfg_wready");
            check_known(32'(cfg_bvalid), 1, "cfg_bvalid");
            check_known(32'(cfg_arready), 1, "cfg_arready");
            check_known(32'(cfg_rvalid), 1, "cfg_rvalid");
        end
    end

    always @(negedge clk_host) begin
        if (checking) begin
            check_known(32'(res_valid), 1, "res_valid");
            check_known(32'(res_last), 1, "res_last");
        end
    end

    // AXI ACCESSES
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge clk_cfg);
        #1;
        cfg_awaddr = address;
        cfg_wdata = data;
        cfg_awvalid = 1'b1;
        cfg_wvalid = 1'b1;
        do @(negedge clk_cfg); while (cfg_awready !== 1'b1);
        @(posedge clk_cfg);
        #1;
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        do @(negedge clk_cfg); while (cfg_bvalid !== 1'b1);
        if (cfg_bresp === 2'b00) passed++;
        else begin
            failed++;
            $display("FAIL at %0t: write %h answered %b", $time, address, cfg_bresp);
        end
    endtask

    task automatic axi_read(input logic [11:0] address, input logic [31:0] expected);
        @(posedge clk_cfg);
        #1;
        cfg_araddr = address;
        cfg_arvalid = 1'b1;
        do @(negedge clk_cfg); while (cfg_arready !== 1'b1);
        @(posedge clk_cfg);
        #1;
        cfg_arvalid = 1'b0;
        do @(negedge clk_cfg); while (cfg_rvalid !== 1'b1);
        if (cfg_rresp === 2'b00 && cfg_rdata === expected) passed++;
        else begin
            failed++;
            $display("FAIL at %0t: read %h gave %b/%h, expected %h", $time, address, cfg_rresp, cfg_rdata, expected);
        end
    endtask

    // WATCHDOG
    initial begin
        #200us;
        $display("FAIL: watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish_and_return(1);
    end

    // SEQUENCE
    initial begin
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        checking = 1'b1;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_core);

        // Resets leave at unrelated times
        #3;
        rst_core_n = 1'b1;
        repeat (3) @(posedge clk_core);
        #5;
        rst_cfg_n = 1'b1;
        @(posedge clk_host);
        #4;
        rst_host_n = 1'b1;

        // Cycles on the configuration port
        repeat (4) @(posedge clk_cfg);
        axi_read(12'h014, 32'h4C43_1001);
        axi_read(12'h010, 32'h0000_0001);
        axi_write(12'h104, 32'h0000_005A);
        axi_read(12'h104, 32'h0000_005A);

        repeat (RUN_CYCLES) @(posedge clk_core);
        $display("%0d passed, %0d failed", passed, failed);
        $finish_and_return(failed != 0);
    end

endmodule
