`timescale 1ns / 1ps

module cfg_tb;

    localparam real PERIOD_NS = 26.667;
    localparam logic [31:0] ID_VALUE = 32'h4C43_1001;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // DUT PORTS
    logic         clk = 1'b0;
    logic         rst_sync_n = 1'b0;
    logic [11:0]  awaddr = '0;
    logic         awvalid = 1'b0;
    logic         awready;
    logic [31:0]  wdata = '0;
    logic [3:0]   wstrb = '0;
    logic         wvalid = 1'b0;
    logic         wready;
    logic [1:0]   bresp;
    logic         bvalid;
    logic         bready = 1'b0;
    logic [11:0]  araddr = '0;
    logic         arvalid = 1'b0;
    logic         arready;
    logic [31:0]  rdata;
    logic [1:0]   rresp;
    logic         rvalid;
    logic         rready = 1'b0;
    logic         run;
    logic [4:0]   links;
    logic [4:0]   shift;
    logic [127:0] link_select;
    logic [383:0] cells;
    logic [255:0] coef;
    logic [5:1]   status_clear;
    logic         busy = 1'b0;
    logic [5:1]   status_flags = '0;
    logic [15:0]  loss_words = '0;
    logic [15:0]  loss_records = '0;
    logic [15:0]  sweep_count = '0;

    limpet_cfg dut (.*);

    always #(PERIOD_NS / 2) clk = ~clk;

    // RESULT COUNTS
    int passed = 0;
    int failed = 0;

    function automatic void check(input logic condition, input string what);
        if (condition === 1'b1) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL at %0t: %s", $time, what);
        end
    endfunction

    // REFERENCE MODEL
    logic        model_run;
    logic [4:0]  model_links;
    logic [4:0]  model_shift;
    logic [7:0]  model_link [16];
    logic [11:0] model_cell [32];
    logic [31:0] model_coef [8];
    logic [5:1]  model_clear;

    function automatic void model_reset();
        model_run = 1'b0;
        model_links = 5'd1;
        model_shift = 5'd0;
        foreach (model_link[i]) model_link[i] = '0;
        foreach (model_cell[i]) model_cell[i] = '0;
        foreach (model_coef[i]) model_coef[i] = '0;
    endfunction

    function automatic logic [33:0] model_read(input logic [11:0] address);
        logic [31:0] value;
        logic        error;

        value = '0;
        error = 1'b0;
        if (address[1:0] != 2'b00) error = 1'b1;
        else if (address == 12'h000) value = {31'd0, model_run};
        else if (address == 12'h004) value = {26'd0, status_flags, busy};
        else if (address == 12'h008) value = {loss_records, loss_words};
        else if (address == 12'h00C) value = {16'd0, sweep_count};
        else if (address == 12'h010) value = {19'd0, model_shift, 3'd0, model_links};
        else if (address == 12'h014) value = ID_VALUE;
        else if (address >= 12'h100 && address < 12'h140) value = {24'd0, model_link[(address - 12'h100) / 4]};
        else if (address >= 12'h200 && address < 12'h280) value = {20'd0, model_cell[(address - 12'h200) / 4]};
        else if (address >= 12'h300 && address < 12'h320) value = model_coef[(address - 12'h300) / 4];
        else error = 1'b1;
        return error ? {SLVERR, 32'd0} : {OKAY, value};
    endfunction

    function automatic logic [1:0] model_write(input logic [11:0] address, input logic [31:0] data,
                                               input logic [3:0] strobe, input logic locked_now);
        logic writable;
        logic locked;

        writable = address[1:0] == 2'b00 && (address == 12'h000 || address == 12'h004 || address == 12'h010
                   || (address >= 12'h100 && address < 12'h140) || (address >= 12'h200 && address < 12'h280)
                   || (address >= 12'h300 && address < 12'h320));
        locked = address >= 12'h010;
        if (strobe != 4'hF || !writable || (locked && locked_now))
            return SLVERR;
        if (address == 12'h010 && (data[4:0] == 5'd0 || data[4:0] > 5'd16))
            return SLVERR;

        if (address == 12'h000) model_run = data[0];
        else if (address == 12'h004) model_clear = data[5:1];
        else if (address == 12'h010) begin
            model_links = data[4:0];
            model_shift = data[12:8];
        end
        else if (address < 12'h200) model_link[(address - 12'h100) / 4] = data[7:0];
        else if (address < 12'h300) model_cell[(address - 12'h200) / 4] = data[11:0];
        else model_coef[(address - 12'h300) / 4] = data;
        return OKAY;
    endfunction

    // SEQUENCER STAND-IN
    logic [5:1] flag_events = '0;

    always @(posedge clk)
        status_flags <= (status_flags & ~status_clear) | flag_events;

    // MONITOR
    logic [1:0]  expected_b [$];
    logic [33:0] expected_r [$];
    longint      cycle = 0;
    longint      write_cycle = -1;
    longint      read_cycle = -1;
    int          writes_seen = 0;
    int          reads_seen = 0;
    int          clears_seen = 0;
    int          slverr_seen = 0;
    int          same_cycle_seen = 0;

    initial model_reset();

    always @(posedge clk) begin
        cycle++;
        model_clear = '0;
        if (!rst_sync_n) begin
            model_reset();
            expected_b.delete();
            expected_r.delete();
        end else begin
            if (arvalid && arready) begin
                expected_r.push_back(model_read(araddr));
                read_cycle = cycle;
                reads_seen++;
            end

            if (awvalid && awready && wvalid && wready) begin
                expected_b.push_back(model_write(awaddr, wdata, wstrb, busy));
                write_cycle = cycle;
                writes_seen++;
                if (read_cycle == cycle)
                    same_cycle_seen++;
            end

            if (bvalid && bready) begin
                check(expected_b.size() > 0, "write response without a write");
                if (expected_b.size() > 0) begin
                    check(bresp == expected_b[0],
                          $sformatf("bresp %0d, expected %0d", bresp, expected_b[0]));
                    if (bresp == SLVERR) slverr_seen++;
                    void'(expected_b.pop_front());
                end
            end

            if (rvalid && rready) begin
                check(expected_r.size() > 0, "read response without a read");
                if (expected_r.size() > 0) begin
                    check({rresp, rdata} == expected_r[0],
                          $sformatf("read %0d/%h, expected %0d/%h", rresp, rdata, expected_r[0][33:32], expected_r[0][31:0]));
                    if (rresp == SLVERR) slverr_seen++;
                    void'(expected_r.pop_front());
                end
            end
        end
    end

    // OUTPUT CHECKS
    // Outputs are compared half a cycle after the edge, when the model has taken the same accesses.
    always @(negedge clk) begin
        logic [127:0] link_expected;
        logic [383:0] cell_expected;
        logic [255:0] coef_expected;

        foreach (model_link[i]) link_expected[8*i +: 8] = model_link[i];
        foreach (model_cell[i]) cell_expected[12*i +: 12] = model_cell[i];
        foreach (model_coef[i]) coef_expected[32*i +: 32] = model_coef[i];

        check(awready === wready, "awready and wready differ");
        if (rst_sync_n !== 1'b1)
            check({awready, wready, arready, bvalid, rvalid} === 5'b0, "handshake during reset");
        check(run === model_run, "run");
        check(links === model_links, "links");
        check(shift === model_shift, "shift");
        check(link_select === link_expected, "link_select");
        check(cells === cell_expected, "cells");
        check(coef === coef_expected, "coef");
        check(status_clear === model_clear, $sformatf("status_clear %b, expected %b", status_clear, model_clear));
        if (status_clear != 0)
            clears_seen++;
    end

    // DRIVERS
    task automatic next_cycle(input int count = 1);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                         input int skew = 0, input int response_delay = 0, output logic [1:0] response);
        if (skew >= 0) begin
            awvalid = 1'b1;
            awaddr = address;
            next_cycle(skew);
            wvalid = 1'b1;
            wdata = data;
            wstrb = strobe;
        end else begin
            wvalid = 1'b1;
            wdata = data;
            wstrb = strobe;
            next_cycle(-skew);
            awvalid = 1'b1;
            awaddr = address;
        end
        do @(negedge clk); while (!awready);
        next_cycle();
        awvalid = 1'b0;
        wvalid = 1'b0;
        awaddr = $urandom;
        wdata = $urandom;
        next_cycle(response_delay);
        bready = 1'b1;
        do @(negedge clk); while (!bvalid);
        response = bresp;
        next_cycle();
        bready = 1'b0;
    endtask

    task automatic read(input logic [11:0] address, input int response_delay = 0,
                        output logic [1:0] response, output logic [31:0] data);
        arvalid = 1'b1;
        araddr = address;
        do @(negedge clk); while (!arready);
        next_cycle();
        arvalid = 1'b0;
        araddr = $urandom;
        next_cycle(response_delay);
        rready = 1'b1;
        do @(negedge clk); while (!rvalid);
        response = rresp;
        data = rdata;
        next_cycle();
        rready = 1'b0;
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected, input logic [3:0] strobe = 4'hF);
        logic [1:0] response;

        write(address, data, strobe, 0, 0, response);
        check(response == expected, $sformatf("write %h: response %0d, expected %0d", address, response, expected));
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                               input logic [1:0] expected = OKAY);
        logic [1:0]  response;
        logic [31:0] data;

        read(address, 0, response, data);
        check(response == expected && data == expected_data,
              $sformatf("read %h: %0d/%h, expected %0d/%h", address, response, data, expected, expected_data));
    endtask

    // Write and read raised together to put both handshakes in one cycle
    task automatic write_with_read(input logic [11:0] address, input logic [31:0] data,
                                   input logic [31:0] old_data);
        awvalid = 1'b1;
        awaddr = address;
        wvalid = 1'b1;
        wdata = data;
        wstrb = 4'hF;
        arvalid = 1'b1;
        araddr = address;
        do @(negedge clk); while (!(awready && arready));
        next_cycle();
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        bready = 1'b1;
        rready = 1'b1;
        do @(negedge clk); while (!(bvalid && rvalid));
        check(write_cycle == read_cycle, $sformatf("handshakes of %h not in one cycle", address));
        check(bresp == OKAY && rresp == OKAY && rdata == old_data,
              $sformatf("same-cycle %h: read %h, expected old %h", address, rdata, old_data));
        next_cycle();
        bready = 1'b0;
        rready = 1'b0;
    endtask

    // REGISTER MAP
    function automatic logic [11:0] register_address(input int index);
        if (index < 6) return 12'(4 * index);
        if (index < 22) return 12'h100 + 12'(4 * (index - 6));
        if (index < 54) return 12'h200 + 12'(4 * (index - 22));
        return 12'h300 + 12'(4 * (index - 54));
    endfunction

    function automatic logic [11:0] random_address();
        int pick;

        pick = $urandom_range(0, 99);
        if (pick < 90) return register_address($urandom_range(0, 61));
        if (pick < 95) return 12'($urandom);
        return register_address($urandom_range(0, 61)) | 12'($urandom_range(1, 3));
    endfunction

    logic [11:0] unmapped [16] = '{12'h018, 12'h01C, 12'h0FC, 12'h140, 12'h1FC, 12'h280, 12'h2FC, 12'h320,
                                   12'h3FC, 12'h400, 12'h800, 12'hFFC, 12'h001, 12'h102, 12'h203, 12'h311};

    // RANDOM TRAFFIC
    bit traffic_on = 1'b0;

    task automatic random_writes(input int count);
        logic [1:0]  response;
        logic [11:0] address;
        logic [31:0] data;

        repeat (count) begin
            address = random_address();
            data = $urandom;
            if (address == 12'h000 && $urandom_range(0, 3) != 0) data[0] = 1'b1;
            write(address, data, ($urandom_range(0, 9) == 0) ? 4'($urandom) : 4'hF,
                  $urandom_range(0, 4) - 2, $urandom_range(0, 3), response);
            if ($urandom_range(0, 2) == 0)
                next_cycle($urandom_range(1, 3));
        end
    endtask

    task automatic random_reads(input int count);
        logic [1:0]  response;
        logic [31:0] data;

        repeat (count) begin
            read(random_address(), $urandom_range(0, 3), response, data);
            if ($urandom_range(0, 2) == 0)
                next_cycle($urandom_range(1, 3));
        end
    endtask

    always @(posedge clk) begin
        #1;
        if (traffic_on) begin
            if ($urandom_range(0, 15) == 0) busy = ~busy;
            flag_events = ($urandom_range(0, 7) == 0) ? 5'($urandom) : 5'd0;
            if ($urandom_range(0, 7) == 0) begin
                loss_words = $urandom;
                loss_records = $urandom;
                sweep_count = $urandom;
            end
        end
    end

    // WATCHDOG
    initial begin
        #5ms;
        $display("FAIL: watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

    // DIRECTED TESTS
    initial begin
        logic [1:0]  response;
        logic [31:0] data;
        logic [31:0] value;
        int          cycles_high;

        // Reset with every valid high
        awvalid = 1'b1;
        wvalid = 1'b1;
        arvalid = 1'b1;
        wstrb = 4'hF;
        next_cycle(6);
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        rst_sync_n = 1'b1;
        next_cycle();

        // Reset values
        status_flags = 5'b10110;
        busy = 1'b1;
        loss_words = 16'h1234;
        loss_records = 16'hABCD;
        sweep_count = 16'h5A5A;
        read_expect(12'h000, 32'h0);
        read_expect(12'h004, 32'h2D);
        read_expect(12'h008, 32'hABCD_1234);
        read_expect(12'h00C, 32'h5A5A);
        read_expect(12'h010, 32'h1);
        read_expect(12'h014, ID_VALUE);
        for (int i = 6; i < 62; i++)
            read_expect(register_address(i), 32'h0);
        busy = 1'b0;

        // Every register written and read back
        for (int i = 0; i < 62; i++) begin
            if (i == 1 || i == 2 || i == 3 || i == 5) continue;
            value = $urandom;
            if (i == 4) value[4:0] = 5'd11;
            write_expect(register_address(i), value, OKAY);
            read_expect(register_address(i), model_read(register_address(i)) & 32'hFFFF_FFFF);
        end
        for (int i = 0; i < 16; i++)
            write_expect(12'h100 + 12'(4 * i), 32'hFFFF_FF00 | 32'(8'h11 * i), OKAY);
        for (int i = 0; i < 32; i++)
            write_expect(12'h200 + 12'(4 * i), 32'hFFFF_F000 | 32'({i[3:0], 8'(7 * i)}), OKAY);
        for (int i = 0; i < 8; i++)
            write_expect(12'h300 + 12'(4 * i), {16'(-i), 16'(1000 * i)}, OKAY);
        check(link_select[8*13 +: 8] == 8'hDD && cells[12*31 +: 12] == {4'hF, 8'(7 * 31)} &&
              coef[32*7 +: 32] == {16'(-7), 16'(7000)}, "table fields at their output positions");
        read_expect(12'h134, 32'hDD);
        read_expect(12'h27C, {20'd0, 4'hF, 8'(7 * 31)});
        read_expect(12'h31C, {16'(-7), 16'(7000)});

        // SETUP limits
        write_expect(12'h010, 32'h0000_1F10, OKAY);
        read_expect(12'h010, 32'h0000_1F10);
        write_expect(12'h010, 32'h0000_0001, OKAY);
        read_expect(12'h010, 32'h0000_0001);
        write_expect(12'h010, 32'h0000_0500, SLVERR);
        write_expect(12'h010, 32'h0000_0511, SLVERR);
        write_expect(12'h010, 32'h0000_051F, SLVERR);
        write_expect(12'h010, 32'hFFFF_E0F0, OKAY);
        read_expect(12'h010, 32'h0000_0010);

        // Unmapped and misaligned
        foreach (unmapped[i]) begin
            read_expect(unmapped[i], 32'h0, SLVERR);
            write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR);
        end

        // Read-only registers
        write_expect(12'h008, 32'hFFFF_FFFF, SLVERR);
        write_expect(12'h00C, 32'hFFFF_FFFF, SLVERR);
        write_expect(12'h014, 32'h0, SLVERR);
        read_expect(12'h014, ID_VALUE);

        // Partial strobes
        for (int strobe = 0; strobe < 15; strobe++) begin
            write_expect(12'h000, 32'h1, SLVERR, 4'(strobe));
            write_expect(12'h104, 32'h5A, SLVERR, 4'(strobe));
        end
        read_expect(12'h000, {31'd0, model_run});
        read_expect(12'h104, {24'd0, model_link[1]});

        // Locked while busy
        busy = 1'b1;
        write_expect(12'h010, 32'h0000_0203, SLVERR);
        write_expect(12'h110, 32'h77, SLVERR);
        write_expect(12'h240, 32'h777, SLVERR);
        write_expect(12'h304, 32'h7777_7777, SLVERR);
        write_expect(12'h000, 32'h1, OKAY);
        check(run == 1'b1, "CONTROL written while busy");
        write_expect(12'h000, 32'h0, OKAY);
        check(run == 1'b0, "CONTROL cleared while busy");
        status_flags = 5'b11111;
        write_expect(12'h004, 32'h0000_0004, OKAY);
        next_cycle(2);
        check(status_flags == 5'b11101, "STATUS.damaged cleared while busy");
        read_expect(12'h004, 32'h3B);
        busy = 1'b0;
        write_expect(12'h110, 32'h77, OKAY);
        read_expect(12'h110, 32'h77);

        // W1C pulses
        clears_seen = 0;
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            status_flags = 5'b11111;
            write_expect(12'h004, 32'(1) << bit_index, OKAY);
            next_cycle(2);
            check(status_flags == (5'b11111 & ~5'((32'(1) << bit_index) >> 1)),
                  $sformatf("W1C of bit %0d", bit_index));
        end
        check(clears_seen == 5, $sformatf("%0d clear pulses for five bits", clears_seen));
        write_expect(12'h004, 32'hFFFF_FFC1, OKAY);
        write_expect(12'h004, 32'h3E, SLVERR, 4'h7);
        check(clears_seen == 5, "clear pulse from a write without W1C bits");
        status_flags = 5'b11111;
        write_expect(12'h004, 32'h3E, OKAY);
        write_expect(12'h004, 32'h3E, OKAY);
        check(clears_seen == 7, "one clear pulse per write");

        // Same-cycle read and write
        write_with_read(12'h118, 32'hA5, model_link[6]);
        read_expect(12'h118, 32'hA5);
        write_with_read(12'h31C, 32'h1357_9BDF, model_coef[7]);
        read_expect(12'h31C, 32'h1357_9BDF);
        write_with_read(12'h244, 32'h0000_0C3C, model_cell[17]);
        read_expect(12'h244, 32'h0000_0C3C);
        write_with_read(12'h010, 32'h0000_0A07, {19'd0, model_shift, 3'd0, model_links});
        read_expect(12'h010, 32'h0000_0A07);
        write_with_read(12'h000, 32'h1, {31'd0, model_run});
        read_expect(12'h000, 32'h1);
        status_flags = 5'b01010;
        write_with_read(12'h004, 32'h14, 32'h14);
        next_cycle(2);
        read_expect(12'h004, 32'h0);

        // Address channel alone is not taken
        awvalid = 1'b1;
        awaddr = 12'h000;
        cycles_high = 0;
        repeat (5) begin
            @(negedge clk);
            if (awready || wready) cycles_high++;
        end
        check(cycles_high == 0, "write taken without wvalid");
        wvalid = 1'b1;
        wdata = 32'h0;
        wstrb = 4'hF;
        do @(negedge clk); while (!awready);
        next_cycle();

        // Second write waits for the first response
        wdata = 32'h1;
        cycles_high = 0;
        repeat (6) begin
            @(negedge clk);
            if (awready) cycles_high++;
            check(bvalid && bresp == OKAY, "bvalid held");
        end
        check(cycles_high == 0, "second write taken before the first response");
        bready = 1'b1;
        do @(negedge clk); while (!awready);
        next_cycle();
        awvalid = 1'b0;
        wvalid = 1'b0;
        do @(negedge clk); while (!bvalid);
        next_cycle();
        bready = 1'b0;
        check(run == 1'b1, "second write applied");

        // Second read waits for the first response
        arvalid = 1'b1;
        araddr = 12'h014;
        do @(negedge clk); while (!arready);
        next_cycle();
        araddr = 12'h000;
        cycles_high = 0;
        repeat (6) begin
            @(negedge clk);
            if (arready) cycles_high++;
            check(rvalid && rdata == ID_VALUE, "rvalid and rdata held");
        end
        check(cycles_high == 0, "second read taken before the first response");
        rready = 1'b1;
        do @(negedge clk); while (!arready);
        next_cycle();
        arvalid = 1'b0;
        do @(negedge clk); while (!rvalid);
        check(rdata == 32'h1, "second read data");
        next_cycle();
        rready = 1'b0;

        // Reset with responses pending
        write_expect(12'h300, 32'hDEAD_BEEF, OKAY);
        arvalid = 1'b1;
        araddr = 12'h300;
        awvalid = 1'b1;
        awaddr = 12'h304;
        wvalid = 1'b1;
        wdata = 32'h1;
        do @(negedge clk); while (!(awready && arready));
        next_cycle(2);
        check(bvalid && rvalid, "responses pending before reset");
        rst_sync_n = 1'b0;
        @(negedge clk);
        check({awready, wready, arready, bvalid, rvalid} == 5'b0, "handshakes drop with the reset");
        next_cycle(4);
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        rst_sync_n = 1'b1;
        next_cycle();
        check(coef == '0 && links == 5'd1 && !run, "registers reset");
        read_expect(12'h300, 32'h0);

        // Random traffic
        traffic_on = 1'b1;
        fork
            random_writes(1500);
            random_reads(1500);
        join
        traffic_on = 1'b0;
        busy = 1'b0;
        next_cycle(4);

        check(expected_b.size() == 0 && expected_r.size() == 0, "responses outstanding at the end");
        check(same_cycle_seen >= 6, "same-cycle accesses seen");
        $display("%0d writes, %0d reads, %0d error responses, %0d same-cycle pairs",
                 writes_seen, reads_seen, slverr_seen, same_cycle_seen);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
