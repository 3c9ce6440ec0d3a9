`timescale 1ns / 1ps

module limpet_tb;

    // REGISTER MAP
    localparam logic [11:0] CONTROL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] LOSS = 12'h008;
    localparam logic [11:0] SWEEPS = 12'h00C;
    localparam logic [11:0] SETUP = 12'h010;
    localparam logic [11:0] ID = 12'h014;
    localparam logic [11:0] LINK = 12'h100;
    localparam logic [11:0] CELL = 12'h200;
    localparam logic [11:0] COEF = 12'h300;

    // The netlists carry no parameter, so LAGS is passed to the block only in a bench built with BENCH_LAGS.
`ifdef BENCH_LAGS
    localparam int LAGS = `BENCH_LAGS;
`else
    localparam int LAGS = 16;
`endif
    localparam logic [31:0] ID_VALUE = {16'h4C43, 8'(LAGS), 8'h01};

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam int BUSY = 0;
    localparam int DAMAGED = 1;
    localparam int LOST = 2;
    localparam int ABORTED = 3;
    localparam int UNFILLED = 4;
    localparam int HOST_RESET = 5;

    // SCHEDULE AND SIZES
    localparam int DWELL = 1088;
    localparam int PERIOD = 32;
    localparam int SLOTS = 2;
    localparam int ADC_DEPTH = 65536;
    localparam int WORD_DEPTH = 16384;
    localparam int RECORD_DEPTH = 256;
    localparam int SETUP_DEPTH = 64;
    localparam int RUNS = 4;
    localparam int RESULT_DEPTH = 32;

    // record outcomes
    localparam int NOT_SEEN = 0;
    localparam int WHOLE = 1;
    localparam int CUT = 2;
    localparam int DROPPED = 3;
    localparam int HOST_CUT = 4;
    localparam int ABANDONED = 5;

    // CLOCKS AND PORTS
    real core_period = 13.333;
    real host_period = 20.0;
    real scan_period = 40.0;
    string test_name = "workload";
    string case_root = "tests/cases";

    logic        clk_core = 1'b0;
    logic        clk_cfg = 1'b0;
    logic        clk_host = 1'b0;
    logic        scan_clk = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_cfg_n = 1'b0;
    logic        rst_host_n = 1'b0;

    logic [63:0] adc_data = 64'h0;
    logic        adc_valid = 1'b0;
    logic [7:0]  sw_sel;

    logic [11:0] cfg_awaddr = 12'h0;
    logic        cfg_awvalid = 1'b0;
    logic        cfg_awready;
    logic [31:0] cfg_wdata = 32'h0;
    logic [3:0]  cfg_wstrb = 4'h0;
    logic        cfg_wvalid = 1'b0;
    logic        cfg_wready;
    logic [1:0]  cfg_bresp;
    logic        cfg_bvalid;
    logic        cfg_bready = 1'b0;
    logic [11:0] cfg_araddr = 12'h0;
    logic        cfg_arvalid = 1'b0;
    logic        cfg_arready;
    logic [31:0] cfg_rdata;
    logic [1:0]  cfg_rresp;
    logic        cfg_rvalid;
    logic        cfg_rready = 1'b0;

    logic [31:0] res_data;
    logic        res_valid;
    logic        res_last;
    logic        res_ready = 1'b0;

    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'h0;
    logic [7:0]  scan_out;

`ifdef BENCH_LAGS
    limpet #(.LAGS(LAGS)) dut (
`else
    limpet dut (
`endif
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .adc_data(adc_data),
        .adc_valid(adc_valid),
        .sw_sel(sw_sel),
        .clk_cfg(clk_cfg),
        .rst_cfg_n(rst_cfg_n),
        .cfg_awaddr(cfg_awaddr),
        .cfg_awvalid(cfg_awvalid),
        .cfg_awready(cfg_awready),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_wvalid(cfg_wvalid),
        .cfg_wready(cfg_wready),
        .cfg_bresp(cfg_bresp),
        .cfg_bvalid(cfg_bvalid),
        .cfg_bready(cfg_bready),
        .cfg_araddr(cfg_araddr),
        .cfg_arvalid(cfg_arvalid),
        .cfg_arready(cfg_arready),
        .cfg_rdata(cfg_rdata),
        .cfg_rresp(cfg_rresp),
        .cfg_rvalid(cfg_rvalid),
        .cfg_rready(cfg_rready),
        .clk_host(clk_host),
        .rst_host_n(rst_host_n),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_last(res_last),
        .res_ready(res_ready),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // FAILURE AND WATCHDOG
    bit failed = 1'b0;
    bit passed = 1'b0;
    bit trace = 1'b0;
    string part_name = "";      // test under way within a combined run
    real watchdog_ns = 0.0;
    real watchdog_end_ns = 0.0;

    task automatic fail(input string message);
        if (!failed) begin
            failed = 1'b1;
            if (part_name != "")
                $display("BENCH FAIL %s, part %s: %s (at %0.1f ns)", test_name, part_name, message, $realtime);
            else
                $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, message, $realtime);
        end
        $finish;
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("period_ns=%f", core_period));
        trace = $test$plusargs("trace");
        watchdog_ns = 90.0 * DWELL * core_period;
        watchdog_end_ns = 1.0 + watchdog_ns;
    end

    // A combined run moves the end on at each part, which gives every part the time it has alone. The 1 ps margin
    // stops a delay rounded to the time precision from leaving the loop spinning at zero delay.
    initial begin
        #1;
        while ($realtime + 0.001 < watchdog_end_ns)
            #(watchdog_end_ns - $realtime);
        fail("watchdog expired");
    end

    // CLOCK GENERATION
    // clk_cfg toggles on every rising edge of clk_core, so its rising edges coincide with every second one.
    initial begin
        #1;
        forever begin
            #(core_period / 2.0);
            clk_core = 1'b1;
            clk_cfg = ~clk_cfg;
            #(core_period / 2.0);
            clk_core = 1'b0;
        end
    end

    // clk_host starts at an odd phase to keep its edges clear of the clk_core edges.
    initial begin
        #3.71;
        forever begin
            #(host_period / 2.0);
            clk_host = ~clk_host;
        end
    end

    initial begin
        forever begin
            #(scan_period / 2.0);
            scan_clk = ~scan_clk;
        end
    end

    // CASE DATA
    logic [64:0] adc_memory [0:ADC_DEPTH-1];
    logic [32:0] link_memory [0:WORD_DEPTH-1];
    logic [32:0] cell_memory [0:WORD_DEPTH-1];
    logic [43:0] setup_memory [0:SLOTS*RUNS*SETUP_DEPTH-1];

    string slot_case [SLOTS];
    int slot_dwells [SLOTS][RUNS];
    int slot_cell_records [SLOTS][RUNS];
    int slot_adc_base [SLOTS];
    int slot_link_record_base [SLOTS];
    int slot_cell_record_base [SLOTS];
    int slots_loaded = 0;
    int adc_lines_loaded = 0;
    int link_words_loaded = 0;
    int cell_words_loaded = 0;

    // record tables: first word and word count of every model record
    int record_first [2][RECORD_DEPTH];
    int record_words [2][RECORD_DEPTH];
    int records_loaded [2] = '{0, 0};

    function automatic logic [32:0] model_word(input int stream, input int index);
        return stream == 0 ? link_memory[index] : cell_memory[index];
    endfunction

    task automatic check_file(input string path);
        int handle;

        handle = $fopen(path, "r");
        if (handle == 0)
            fail($sformatf("cannot open %s", path));
        $fclose(handle);
    endtask

    task automatic index_records(input int stream, input int first_word, input int words, input int expected);
        int index;
        int start;
        int count;
        logic [32:0] word;

        start = first_word;
        count = 0;
        for (index = first_word; index < first_word + words; index++) begin
            word = model_word(stream, index);
            if (word[32]) begin
                record_first[stream][records_loaded[stream]] = start;
                record_words[stream][records_loaded[stream]] = index - start + 1;
                records_loaded[stream]++;
                count++;
                start = index + 1;
            end
        end
        if (start != first_word + words || count != expected)
            fail($sformatf("%s stream of the case: %0d records, %0d expected", stream == 0 ? "link" : "cell", count, expected));
    endtask

    // Loads one case into the next slot. The run lengths are those of the case's params.txt.
    task automatic load_case(input string name, input int runs, input int dwells [RUNS], input int cells [RUNS]);
        int slot;
        int run;
        int index;
        int total_dwells;
        int total_cells;
        int link_words;
        int cell_words;
        string directory;
        string path;

        slot = slots_loaded;
        directory = {case_root, "/", name};
        slot_case[slot] = name;
        total_dwells = 0;
        total_cells = 0;
        for (run = 0; run < RUNS; run++) begin
            slot_dwells[slot][run] = run < runs ? dwells[run] : 0;
            slot_cell_records[slot][run] = run < runs ? cells[run] : 0;
            total_dwells += slot_dwells[slot][run];
            total_cells += slot_cell_records[slot][run];
        end

        // stimulus
        path = {directory, "/adc.hex"};
        check_file(path);
        slot_adc_base[slot] = adc_lines_loaded;
        for (index = adc_lines_loaded; index < ADC_DEPTH; index++)
            adc_memory[index] = {1'b1, 64'h0};
        $readmemh(path, adc_memory, adc_lines_loaded, adc_lines_loaded + total_dwells * DWELL - 1);
        adc_lines_loaded += total_dwells * DWELL;

        // expected records, with a sentinel that no model word can equal
        link_words = total_dwells * 258;
        cell_words = total_cells * 18;
        for (index = link_words_loaded; index < WORD_DEPTH; index++)
            link_memory[index] = 33'h1_FFFF_FFFF;
        for (index = cell_words_loaded; index < WORD_DEPTH; index++)
            cell_memory[index] = 33'h1_FFFF_FFFF;
        path = {directory, "/links.hex"};
        check_file(path);
        $readmemh(path, link_memory, link_words_loaded, link_words_loaded + link_words - 1);
        if (cell_words > 0) begin
            path = {directory, "/cells.hex"};
            check_file(path);
            $readmemh(path, cell_memory, cell_words_loaded, cell_words_loaded + cell_words - 1);
        end
        if (link_memory[link_words_loaded + link_words] != 33'h1_FFFF_FFFF && link_words_loaded + link_words < WORD_DEPTH)
            fail("links.hex is longer than its params say");
        slot_link_record_base[slot] = records_loaded[0];
        slot_cell_record_base[slot] = records_loaded[1];
        index_records(0, link_words_loaded, link_words, total_dwells);
        index_records(1, cell_words_loaded, cell_words, total_cells);
        link_words_loaded += link_words;
        cell_words_loaded += cell_words;

        // register writes before each run
        for (run = 0; run < RUNS; run++) begin
            /*verilator unroll_disable*/
            for (index = 0; index < SETUP_DEPTH; index++)
                setup_memory[(slot * RUNS + run) * SETUP_DEPTH + index] = 44'hFFF_FFFF_FFFF;
            if (run < runs) begin
                path = $sformatf("%s/setup_%0d.hex", directory, run);
                check_file(path);
                $readmemh(path, setup_memory, (slot * RUNS + run) * SETUP_DEPTH);
            end
        end

        slots_loaded++;
    endtask

    // RUN PLAN
    // A planned run takes the stimulus and records of one run of a loaded case, possibly only its first dwells.
    int plan_runs = 0;
    int plan_dwells [RUNS];
    int plan_adc_base [RUNS];
    int plan_link_first [RUNS];
    int plan_cell_first [RUNS];

    int expected_records [2][RECORD_DEPTH];
    int expected_count [2] = '{0, 0};

    task automatic plan_run(input int slot, input int model_run, input int dwells);
        int run;
        int index;
        int link_base;
        int cell_base;
        int adc_base;

        if (dwells > slot_dwells[slot][model_run])
            fail("planned run is longer than the case");
        adc_base = slot_adc_base[slot];
        link_base = slot_link_record_base[slot];
        cell_base = slot_cell_record_base[slot];
        for (run = 0; run < model_run; run++) begin
            adc_base += slot_dwells[slot][run] * DWELL;
            link_base += slot_dwells[slot][run];
            cell_base += slot_cell_records[slot][run];
        end

        plan_dwells[plan_runs] = dwells;
        plan_adc_base[plan_runs] = adc_base;
        plan_link_first[plan_runs] = expected_count[0];
        plan_cell_first[plan_runs] = expected_count[1];

        // one link record a dwell; cell records only when the whole run, and so its frame, is used
        for (index = 0; index < dwells; index++)
            expected_records[0][expected_count[0]++] = link_base + index;
        if (dwells == slot_dwells[slot][model_run])
            for (index = 0; index < slot_cell_records[slot][model_run]; index++)
                expected_records[1][expected_count[1]++] = cell_base + index;
        plan_runs++;
    endtask

    // CORE SCHEDULE TRACKING
    // core_edge counts rising edges of clk_core from edge E, the first at which rst_core_n is high.
    int core_edge = -1;

    // The count also restarts on a pulse of rst_core_n that no edge sees, which resets the block for one cycle.
    always @(posedge clk_core or negedge rst_core_n)
        core_edge <= rst_core_n ? core_edge + 1 : -1;

    function automatic int dwell_now();
        return core_edge >= 1 ? (core_edge - 1) / DWELL : -1;
    endfunction

    function automatic int cycle_now();
        return core_edge >= 1 ? (core_edge - 1) % DWELL : -1;
    endfunction

    // sweep state, shared by the test sequence and the stimulus driver
    bit sweep_armed = 1'b0;
    bit sweep_active = 1'b0;
    int sweep_expect_dwell = -1;
    int sweep_first_dwell = -1;
    int sweep_dwells = 0;
    int sweep_links = 1;
    int sweep_adc_base = 0;
    real sweep_start_ns = 0.0;
    bit prefix_garbage = 1'b0;
    logic [7:0] sw_sel_before = 8'h0;

    // shadow of the configuration registers
    logic [31:0] shadow_control;
    logic [31:0] shadow_setup;
    logic [31:0] shadow_link [16];
    logic [31:0] shadow_cell [32];
    logic [31:0] shadow_coef [8];

    // STIMULUS AND SWITCH SELECTS
    // Inputs change on the falling edge of clk_core. The samples for cycle c of dwell k go out before edge E + 2 + 1088k + c.
    always @(negedge clk_core) begin
        int next_edge;
        int dwell;
        int cycle;
        int line;
        int offset;

        // dwell start, edge E + 1 + 1088k just passed
        if (rst_core_n && core_edge >= 1 && (core_edge - 1) % DWELL == 0) begin
            dwell = (core_edge - 1) / DWELL;
            if (sweep_armed) begin
                if (sw_sel === shadow_link[0][7:0] && (sw_sel !== sw_sel_before || dwell == sweep_expect_dwell)) begin
                    sweep_armed = 1'b0;
                    sweep_active = 1'b1;
                    sweep_first_dwell = dwell;
                    sweep_start_ns = $realtime - core_period / 2.0;
                end else if (dwell == sweep_expect_dwell) begin
                    fail($sformatf("sweep did not start in dwell %0d (sw_sel %h, link 0 select %h)", dwell, sw_sel, shadow_link[0][7:0]));
                end else if (sw_sel !== sw_sel_before) begin
                    fail($sformatf("sw_sel changed to %h at the start of dwell %0d before the sweep was due", sw_sel, dwell));
                end
            end else if (sweep_active && dwell < sweep_first_dwell + sweep_dwells) begin
                offset = (dwell - sweep_first_dwell) % sweep_links;
                if (sw_sel !== shadow_link[offset][7:0])
                    fail($sformatf("sw_sel %h in dwell %0d, link %0d has select %h", sw_sel, dwell, offset, shadow_link[offset][7:0]));
            end else begin
                if (sweep_active)
                    sweep_active = 1'b0;
                if (sw_sel !== sw_sel_before)
                    fail($sformatf("sw_sel changed to %h at the start of dwell %0d with no sweep running", sw_sel, dwell));
            end
        end
        sw_sel_before = sw_sel;
        if (scan_out !== 8'h0)
            fail($sformatf("scan_out %h while scan_mode is 0", scan_out));

        // samples for the next cycle
        next_edge = core_edge + 1;
        if (!rst_core_n) begin
            adc_valid <= 1'b0;
            adc_data <= {$urandom, $urandom};
        end else if (sweep_active && next_edge >= 2) begin
            dwell = (next_edge - 2) / DWELL;
            cycle = (next_edge - 2) % DWELL;
            if (dwell >= sweep_first_dwell && dwell < sweep_first_dwell + sweep_dwells) begin
                line = sweep_adc_base + (dwell - sweep_first_dwell) * DWELL + cycle;
                if (prefix_garbage && (cycle / PERIOD == 0 || cycle / PERIOD == 17)) begin
                    adc_valid <= 1'b0;
                    adc_data <= {$urandom, $urandom};
                end else begin
                    adc_valid <= adc_memory[line][64];
                    adc_data <= adc_memory[line][63:0];
                end
            end else begin
                adc_valid <= 1'b1;
                adc_data <= 64'h0;
            end
        end else begin
            adc_valid <= 1'b1;
            adc_data <= 64'h0;
        end
    end

    // AXI4-LITE MASTER
    // Every task starts and ends at a drive point, half a clk_core period after a rising edge of clk_cfg.
    // Handshakes are judged at the sample point one clk_core period later, before the next edge.
    int cfg_edges = 0;
    int write_edge = 0;
    int read_edge = 0;

    always @(posedge clk_cfg)
        cfg_edges <= cfg_edges + 1;

    task automatic cfg_next();
        @(posedge clk_cfg);
        #(core_period / 2.0);
    endtask

    // One process serves each channel, so the handshake code exists once however many accesses a test makes.
    bit write_pending = 1'b0;
    logic [11:0] write_address = 12'h0;
    logic [31:0] write_value = 32'h0;
    logic [3:0] write_strobe = 4'h0;
    logic [1:0] write_response = 2'b00;
    bit read_pending = 1'b0;
    logic [11:0] read_address = 12'h0;
    logic [31:0] read_value = 32'h0;
    logic [1:0] read_response = 2'b00;

    initial begin
        logic address_ready;
        logic data_ready;
        logic response_valid;
        int waited;

        forever begin
            wait (write_pending);
            cfg_awaddr = write_address;
            cfg_wdata = write_value;
            cfg_wstrb = write_strobe;
            cfg_awvalid = 1'b1;
            cfg_wvalid = 1'b1;
            waited = 0;
            forever begin
                #(core_period);
                address_ready = cfg_awready;
                data_ready = cfg_wready;
                write_edge = cfg_edges + 1;
                if (address_ready !== data_ready)
                    fail($sformatf("cfg_awready %b and cfg_wready %b differ", address_ready, data_ready));
                cfg_next();
                if (address_ready === 1'b1)
                    break;
                waited++;
                if (waited > 2000)
                    fail($sformatf("write to %h never accepted", write_address));
            end
            cfg_awvalid = 1'b0;
            cfg_wvalid = 1'b0;

            cfg_bready = 1'b1;
            waited = 0;
            forever begin
                #(core_period);
                response_valid = cfg_bvalid;
                write_response = cfg_bresp;
                cfg_next();
                if (response_valid === 1'b1)
                    break;
                waited++;
                if (waited > 2000)
                    fail($sformatf("write to %h never answered", write_address));
            end
            cfg_bready = 1'b0;
            write_pending = 1'b0;
        end
    end

    initial begin
        logic address_ready;
        logic data_valid;
        int waited;

        forever begin
            wait (read_pending);
            cfg_araddr = read_address;
            cfg_arvalid = 1'b1;
            waited = 0;
            forever begin
                #(core_period);
                address_ready = cfg_arready;
                read_edge = cfg_edges + 1;
                cfg_next();
                if (address_ready === 1'b1)
                    break;
                waited++;
                if (waited > 2000)
                    fail($sformatf("read of %h never accepted", read_address));
            end
            cfg_arvalid = 1'b0;

            cfg_rready = 1'b1;
            waited = 0;
            forever begin
                #(core_period);
                data_valid = cfg_rvalid;
                read_value = cfg_rdata;
                read_response = cfg_rresp;
                cfg_next();
                if (data_valid === 1'b1)
                    break;
                waited++;
                if (waited > 2000)
                    fail($sformatf("read of %h never answered", read_address));
            end
            cfg_rready = 1'b0;
            read_pending = 1'b0;
        end
    end

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
        write_address = address;
        write_value = data;
        write_strobe = strobe;
        write_pending = 1'b1;
        wait (!write_pending);
        response = write_response;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        read_address = address;
        read_pending = 1'b1;
        wait (!read_pending);
        data = read_value;
        response = read_response;
    endtask

    // REGISTER SHADOW
    function automatic logic [31:0] field_mask(input logic [11:0] address);
        if (address == CONTROL)
            return 32'h0000_0001;
        if (address == SETUP)
            return 32'h0000_1F1F;
        if (address >= LINK && address < LINK + 64)
            return 32'h0000_00FF;
        if (address >= CELL && address < CELL + 128)
            return 32'h0000_0FFF;
        if (address >= COEF && address < COEF + 32)
            return 32'hFFFF_FFFF;
        return 32'h0;
    endfunction

    function automatic bit is_config(input logic [11:0] address);
        return address[1:0] == 2'b00 && field_mask(address) != 0;
    endfunction

    function automatic logic [31:0] shadow_value(input logic [11:0] address);
        if (address == CONTROL)
            return shadow_control;
        if (address == SETUP)
            return shadow_setup;
        if (address == ID)
            return ID_VALUE;
        if (address >= LINK && address < LINK + 64)
            return shadow_link[(address - LINK) / 4];
        if (address >= CELL && address < CELL + 128)
            return shadow_cell[(address - CELL) / 4];
        if (address >= COEF && address < COEF + 32)
            return shadow_coef[(address - COEF) / 4];
        return 32'h0;
    endfunction

    task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] value;

        value = data & field_mask(address);
        if (address == CONTROL)
            shadow_control = value;
        else if (address == SETUP)
            shadow_setup = value;
        else if (address >= LINK && address < LINK + 64)
            shadow_link[(address - LINK) / 4] = value;
        else if (address >= CELL && address < CELL + 128)
            shadow_cell[(address - CELL) / 4] = value;
        else if (address >= COEF && address < COEF + 32)
            shadow_coef[(address - COEF) / 4] = value;
    endtask

    task automatic shadow_reset();
        shadow_control = 32'h0;
        shadow_setup = 32'h1;
        for (int index = 0; index < 16; index++)
            shadow_link[index] = 32'h0;
        for (int index = 0; index < 32; index++)
            shadow_cell[index] = 32'h0;
        for (int index = 0; index < 8; index++)
            shadow_coef[index] = 32'h0;
    endtask

    // REGISTER ACCESS WITH CHECKS
    task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
        logic [1:0] response;

        axi_write(address, data, strobe, response);
        if (response !== expected)
            fail($sformatf("write of %h to %h with strobe %h: response %b, expected %b", data, address, strobe, response, expected));
        if (response == OKAY)
            shadow_write(address, data);
    endtask

    task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
        write_expect(address, data, 4'hF, OKAY);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;

        axi_read(address, data, response);
        if (response !== OKAY)
            fail($sformatf("read of %h: response %b", address, response));
        if ($isunknown(data))
            fail($sformatf("read of %h returned %h", address, data));
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] data;

        read_register(address, data);
        if (data !== expected)
            fail($sformatf("read of %h: %h, expected %h", address, data, expected));
    endtask

    task automatic status_expect(input logic [31:0] mask, input logic [31:0] expected);
        logic [31:0] data;

        read_register(STATUS, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("STATUS %h, expected %h under mask %h", data, expected, mask));
    endtask

    function automatic logic [11:0] config_address(input int index);
        if (index < 3)
            return index == 0 ? CONTROL : (index == 1 ? SETUP : ID);
        if (index < 19)
            return LINK + 12'(4 * (index - 3));
        if (index < 51)
            return CELL + 12'(4 * (index - 19));
        return COEF + 12'(4 * (index - 51));
    endfunction

    // The loop stays rolled, which keeps the compiled bench small.
    task automatic check_config();
        /*verilator unroll_disable*/
        for (int index = 0; index < 59; index++)
            read_expect(config_address(index), shadow_value(config_address(index)));
    endtask

    task automatic apply_setup(input int slot, input int model_run);
        logic [43:0] line;

        /*verilator unroll_disable*/
        for (int index = 0; index < SETUP_DEPTH; index++) begin
            line = setup_memory[(slot * RUNS + model_run) * SETUP_DEPTH + index];
            if (line == 44'hFFF_FFFF_FFFF)
                break;
            write_ok(line[43:32], line[31:0]);
        end
    endtask

    // RESULT PORT
    // res_ready changes a quarter period after a rising edge of clk_host, and a transfer is judged a quarter period before the next.
    bit host_stall = 1'b0;
    bit allow_loss = 1'b0;
    bit allow_abort = 1'b0;
    bit require_whole = 1'b0;
    int cut_limit = -1;         // words still allowed before the trailer that closes a cut record

    int receive_open = 0;       // kind of the open record, 0 when none
    int receive_stream = 0;
    int receive_position = 0;   // position of the open record in the expected list
    int receive_record = 0;
    int receive_data = 0;
    int receive_pointer [2] = '{0, 0};
    int receive_floor [2] = '{0, 0};

    int record_state [2][RECORD_DEPTH];
    int record_received [2][RECORD_DEPTH];
    logic [31:0] record_trailer [2][RECORD_DEPTH];
    real record_trailer_ns [2][RECORD_DEPTH];
    int dropped_records = 0;
    int missing_words = 0;

    bit offer_pending = 1'b0;
    logic [32:0] offer_word = 33'h0;
    bit host_reset_seen = 1'b0;

    function automatic string stream_name(input int stream);
        return stream == 0 ? "link" : "cell";
    endfunction

    task automatic start_record(input logic [31:0] data, input logic last);
        int stream;
        int position;
        int first;

        if (last)
            fail($sformatf("word %h with res_last outside a record", data));
        if (data[31:28] != 4'h1 && data[31:28] != 4'h2)
            fail($sformatf("word %h outside a record is not a header", data));
        stream = data[31:28] == 4'h1 ? 0 : 1;

        // abandoned records lie below the floor
        for (position = receive_pointer[stream]; position < receive_floor[stream] && position < expected_count[stream]; position++)
            if (record_state[stream][position] == NOT_SEEN)
                record_state[stream][position] = ABANDONED;
        first = receive_pointer[stream] > receive_floor[stream] ? receive_pointer[stream] : receive_floor[stream];
        if (first >= expected_count[stream])
            fail($sformatf("%s record with header %h after the last expected one", stream_name(stream), data));

        position = first;
        if (allow_loss) begin
            while (position < expected_count[stream] &&
                   model_word(stream, record_first[stream][expected_records[stream][position]]) != {1'b0, data})
                position++;
            if (position == expected_count[stream])
                fail($sformatf("%s header %h matches no expected record", stream_name(stream), data));
            for (int skipped = first; skipped < position; skipped++) begin
                record_state[stream][skipped] = DROPPED;
                dropped_records++;
            end
        end else if (model_word(stream, record_first[stream][expected_records[stream][position]]) != {1'b0, data}) begin
            fail($sformatf("%s record %0d header %h, expected %h", stream_name(stream), position, data,
                           model_word(stream, record_first[stream][expected_records[stream][position]])));
        end

        receive_open = stream + 1;
        receive_stream = stream;
        receive_position = position;
        receive_record = expected_records[stream][position];
        receive_data = 0;
        receive_pointer[stream] = position + 1;
    endtask

    task automatic data_word(input logic [31:0] data);
        int full;
        logic [32:0] expected;

        full = record_words[receive_stream][receive_record] - 2;
        if (receive_data >= full)
            fail($sformatf("%s record %0d has more than %0d data words", stream_name(receive_stream), receive_position, full));
        expected = model_word(receive_stream, record_first[receive_stream][receive_record] + 1 + receive_data);
        if ({1'b0, data} != expected)
            fail($sformatf("%s record %0d word %0d: %h, expected %h", stream_name(receive_stream), receive_position,
                           receive_data + 1, data, expected[31:0]));
        receive_data++;
    endtask

    task automatic end_record(input logic [31:0] data);
        int full;
        int stream;
        logic [32:0] expected;

        stream = receive_stream;
        full = record_words[stream][receive_record] - 2;
        expected = model_word(stream, record_first[stream][receive_record] + full + 1);
        if (data[31:28] != 4'hF || data[27:24] != 4'(stream + 1) || data[23:20] != 4'h0 || data[15:9] != 7'h0)
            fail($sformatf("%s record %0d closed by %h, not by its trailer", stream_name(stream), receive_position, data));
        if (data[8:0] != 9'(receive_data))
            fail($sformatf("%s record %0d trailer %h counts %0d data words, %0d received", stream_name(stream),
                           receive_position, data, data[8:0], receive_data));
        if (receive_data == full && {1'b1, data} == expected) begin
            record_state[stream][receive_position] = WHOLE;
        end else if (!allow_loss) begin
            fail($sformatf("%s record %0d trailer %h, expected %h", stream_name(stream), receive_position, data, expected[31:0]));
        end else begin
            if (!data[17])
                fail($sformatf("%s record %0d cut to %0d data words without the lost flag (%h)", stream_name(stream),
                               receive_position, receive_data, data));
            if (data[16] != expected[16] || data[19] != expected[19])
                fail($sformatf("%s record %0d trailer %h, flags differ from %h", stream_name(stream), receive_position, data, expected[31:0]));
            if (data[18] && !allow_abort)
                fail($sformatf("%s record %0d trailer %h flags an abort", stream_name(stream), receive_position, data));
            record_state[stream][receive_position] = CUT;
            missing_words += full - receive_data;
        end
        if (require_whole && record_state[stream][receive_position] != WHOLE)
            fail($sformatf("first %s record after the host reset is not whole", stream_name(stream)));
        require_whole = 1'b0;
        record_received[stream][receive_position] = receive_data;
        record_trailer[stream][receive_position] = data;
        record_trailer_ns[stream][receive_position] = $realtime;
        receive_open = 0;
        if (trace)
            $display("%0.1f ns: %s record %0d, %0d data words, trailer %h", $realtime, stream_name(stream), receive_position,
                     receive_data, data);
    endtask

    task automatic take_word(input logic [31:0] data, input logic last);
        if (cut_limit >= 0) begin
            if (receive_open == 0)
                cut_limit = -1;
            else if (!last && cut_limit == 0)
                fail($sformatf("data word %h after the clk_core reset, a trailer was due", data));
            else if (!last)
                cut_limit--;
            else
                cut_limit = -1;
        end
        if (receive_open == 0)
            start_record(data, last);
        else if (!last)
            data_word(data);
        else
            end_record(data);
    endtask

    // A host reset cuts the open record without a trailer.
    always @(negedge rst_host_n) begin
        host_reset_seen = 1'b1;
        offer_pending = 1'b0;
        if (receive_open != 0) begin
            record_state[receive_stream][receive_position] = HOST_CUT;
            record_received[receive_stream][receive_position] = receive_data;
            missing_words += record_words[receive_stream][receive_record] - 2 - receive_data;
            receive_open = 0;
        end
        require_whole = 1'b1;
    end

    initial begin
        #1;
        forever begin
            @(posedge clk_host);
            #(host_period / 4.0);
            res_ready = !host_stall;
            #(host_period / 2.0);
            if (!rst_host_n) begin
                if (res_valid !== 1'b0)
                    fail($sformatf("res_valid %b while rst_host_n is low", res_valid));
            end else if ($isunknown(res_valid)) begin
                fail("res_valid unknown");
            end else begin
                if (offer_pending && !host_reset_seen && (res_valid !== 1'b1 || {res_last, res_data} !== offer_word))
                    fail($sformatf("offered word %h withdrawn or changed to %b %h before it was taken", offer_word, res_valid,
                                   {res_last, res_data}));
                host_reset_seen = 1'b0;
                offer_pending = res_valid && !res_ready;
                offer_word = {res_last, res_data};
                if (res_valid && res_ready) begin
                    if ($isunknown({res_last, res_data}))
                        fail($sformatf("unknown result word %b %h", res_last, res_data));
                    take_word(res_data, res_last);
                end
            end
        end
    end

    // RUN CONTROL
    task automatic wait_core(input int dwell, input int cycle);
        while (core_edge < 1 || dwell_now() < dwell || (dwell_now() == dwell && cycle_now() < cycle))
            @(negedge clk_core);
        cfg_next();
    endtask

    task automatic wait_host(input int cycles);
        repeat (cycles) @(posedge clk_host);
    endtask

    // Sets run at a cycle well away from the dwell boundary, so the sweep is due in the next dwell.
    task automatic start_run(input int run);
        int dwell;

        wait_core(dwell_now() < 0 ? 0 : (cycle_now() < 300 ? dwell_now() : dwell_now() + 1), 300);
        dwell = dwell_now();
        sweep_adc_base = plan_adc_base[run];
        sweep_dwells = plan_dwells[run];
        sweep_links = int'(shadow_setup[4:0]);
        sweep_expect_dwell = dwell + 1;
        sweep_armed = 1'b1;
        write_ok(CONTROL, 32'h1);
        if (dwell_now() != dwell)
            fail("run was set too late in the dwell");
    endtask

    task automatic wait_sweep_start();
        int waited;

        waited = 0;
        while (!sweep_active) begin
            @(negedge clk_core);
            waited++;
            if (waited > 4 * DWELL)
                fail("sweep never started");
        end
    endtask

    // Clears run in the last planned dwell, so the link of that dwell is the last.
    task automatic stop_run(input int cycle);
        wait_sweep_start();
        wait_core(sweep_first_dwell + sweep_dwells - 1, cycle);
        write_ok(CONTROL, 32'h0);
    endtask

    int busy_before_edge = 0;
    int busy_after_edge = 0;

    task automatic wait_idle(input int dwells);
        logic [31:0] status;
        int first;
        int poll;

        first = core_edge;
        busy_before_edge = core_edge;
        forever begin
            poll = core_edge;
            read_register(STATUS, status);
            if (!status[BUSY]) begin
                busy_after_edge = core_edge;
                break;
            end
            busy_before_edge = poll;
            if (core_edge - first > dwells * DWELL)
                fail($sformatf("busy did not fall within %0d dwells", dwells));
        end
    endtask

    task automatic run_whole(input int run);
        start_run(run);
        stop_run(500);
        wait_idle(20);
    endtask

    task automatic abandon_from(input int run);
        receive_floor[0] = plan_link_first[run];
        receive_floor[1] = plan_cell_first[run];
    endtask

    task automatic wait_record_words(input int stream, input int position, input int words);
        int waited;

        waited = 0;
        while (!(receive_open == stream + 1 && receive_position == position && receive_data >= words)) begin
            @(posedge clk_host);
            waited++;
            if (receive_pointer[stream] > position + 1 || waited > 8 * DWELL)
                fail($sformatf("%s record %0d never reached %0d data words", stream_name(stream), position, words));
        end
    endtask

    task automatic wait_link_words(input int position, input int words);
        wait_record_words(0, position, words);
    endtask

    // All expected records arrived and nothing follows them.
    task automatic finish_records();
        int waited;

        waited = 0;
        while (receive_open != 0 || receive_pointer[0] < expected_count[0] || receive_pointer[1] < expected_count[1]) begin
            @(posedge clk_host);
            waited++;
            if (waited > 4 * DWELL)
                fail($sformatf("records missing: %0d of %0d link and %0d of %0d cell records", receive_pointer[0],
                               expected_count[0], receive_pointer[1], expected_count[1]));
        end
        wait_host(400);
        if (receive_open != 0 || res_valid === 1'b1)
            fail("words follow the last expected record");
    endtask

    task automatic pass();
        passed = 1'b1;
        $display("BENCH PASS");
        $finish;
    endtask

    // RESET
    task automatic reset_all();
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        rst_host_n = 1'b0;
        shadow_reset();
        repeat (6) @(posedge clk_core);
        #2.3 rst_cfg_n = 1'b1;
        #3.1 rst_host_n = 1'b1;
        @(negedge clk_core);
        #1.7 rst_core_n = 1'b1;
        repeat (4) cfg_next();
    endtask

    // CASES OF EACH TEST
    // Dwells and cell records of each run, as the case's params.txt gives them.
    task automatic load_named(input string name);
        int runs;
        int dwells [RUNS];
        int cells [RUNS];

        runs = 1;
        dwells = '{4, 0, 0, 0};
        cells = '{0, 0, 0, 0};
        if (name == "workload") begin
            runs = 2;
            dwells = '{16, 32, 0, 0};
            cells = '{0, 64, 0, 0};
        end else if (name == "partial") begin
            runs = 2;
            dwells = '{10, 16, 0, 0};
            cells = '{0, 32, 0, 0};
        end else if (name == "cells") begin
            dwells = '{16, 0, 0, 0};
            cells = '{32, 0, 0, 0};
        end
        load_case(name, runs, dwells, cells);
    endtask

    // TESTS

    task automatic test_workload();
        int first;
        int last;
        real first_sweep_ns;

        plan_run(0, 0, 16);
        plan_run(0, 1, 32);
        status_expect(32'h3F, 32'h0);

        apply_setup(0, 0);
        start_run(0);
        wait_sweep_start();
        first_sweep_ns = sweep_start_ns;
        stop_run(500);
        wait_idle(6);

        apply_setup(0, 1);
        start_run(1);
        stop_run(500);
        wait_idle(20);
        finish_records();

        status_expect(32'h3F, 32'h0);
        read_expect(LOSS, 32'h0);
        read_expect(SWEEPS, 32'd32);

        first = plan_link_first[0];
        last = plan_link_first[0] + 15;
        $display("FIGURE link_cycles %0d", $rtoi((record_trailer_ns[0][last] - record_trailer_ns[0][first]) / core_period / 15.0 + 0.5));
        $display("FIGURE latency_cycles %0d", $rtoi((record_trailer_ns[0][first] - first_sweep_ns) / core_period + 0.5));
    endtask

    task automatic test_stall();
        int first_words;
        int second_words;
        logic [31:0] loss;

        plan_run(0, 0, 6);
        allow_loss = 1'b1;
        apply_setup(0, 0);
        fork
            run_whole(0);
            begin
                // a stall that ends inside the record
                wait_link_words(1, 40);
                host_stall = 1'b1;
                wait_host(250);
                host_stall = 1'b0;

                // a stall from inside record 3 past the start of record 4
                wait_link_words(3, 100);
                host_stall = 1'b1;
                wait_core(sweep_first_dwell + 5, 600);
                host_stall = 1'b0;
            end
        join
        finish_records();

        if (record_state[0][0] != WHOLE || record_state[0][1] != CUT || record_state[0][2] != WHOLE ||
            record_state[0][3] != CUT || record_state[0][4] != DROPPED || record_state[0][5] != WHOLE)
            fail($sformatf("link record outcomes %0d %0d %0d %0d %0d %0d, expected whole, cut, whole, cut, dropped, whole",
                           record_state[0][0], record_state[0][1], record_state[0][2], record_state[0][3],
                           record_state[0][4], record_state[0][5]));
        first_words = 256 - record_received[0][1];
        second_words = 256 - record_received[0][3];
        status_expect(32'h3F, 32'h1 << LOST);
        read_register(LOSS, loss);
        $display("stall: records cut at %0d and %0d data words, LOSS %h", record_received[0][1], record_received[0][3], loss);
        if (loss[31:16] != 16'd1)
            fail($sformatf("LOSS.records %0d, one record was dropped", loss[31:16]));
        if (loss[15:0] != 16'(first_words + second_words) && loss[15:0] != 16'(first_words + second_words + 256))
            fail($sformatf("LOSS.words %0d, %0d words were cut from two records", loss[15:0], first_words + second_words));

        // clearing lost also clears LOSS
        write_ok(STATUS, 32'h1 << LOST);
        status_expect(32'h3F, 32'h0);
        read_expect(LOSS, 32'h0);
    endtask

    task automatic test_axi();
        logic [1:0] write_answer;
        logic [1:0] read_answer;
        logic [31:0] data;
        logic [31:0] value;
        logic [11:0] unmapped [12] = '{12'h018, 12'h01C, 12'h0FC, 12'h140, 12'h1FC, 12'h280, 12'h2FC, 12'h320,
                                       12'h3FC, 12'h400, 12'h800, 12'hFFC};
        logic [3:0] strobes [5] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};

        plan_run(0, 0, 2);

        // reset values and ID
        status_expect(32'hFFFF_FFFF, 32'h0);
        read_expect(LOSS, 32'h0);
        read_expect(SWEEPS, 32'h0);
        check_config();

        // every field written and read back, unlisted bits ignored
        /*verilator unroll_disable*/
        for (int index = 0; index < 16; index++)
            write_ok(LINK + 12'(4 * index), $urandom);
        /*verilator unroll_disable*/
        for (int index = 0; index < 32; index++)
            write_ok(CELL + 12'(4 * index), $urandom);
        /*verilator unroll_disable*/
        for (int index = 0; index < 8; index++)
            write_ok(COEF + 12'(4 * index), $urandom);
        write_ok(SETUP, 32'hFFFF_E010);
        write_ok(SETUP, 32'hABCD_1F01);
        check_config();

        // unmapped addresses
        foreach (unmapped[index]) begin
            write_expect(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
            axi_read(unmapped[index], data, read_answer);
            if (read_answer !== SLVERR || data !== 32'h0)
                fail($sformatf("read of unmapped %h: %b %h", unmapped[index], read_answer, data));
        end

        // read-only registers
        write_expect(LOSS, 32'hFFFF_FFFF, 4'hF, SLVERR);
        write_expect(SWEEPS, 32'hFFFF_FFFF, 4'hF, SLVERR);
        write_expect(ID, 32'h0, 4'hF, SLVERR);
        read_expect(LOSS, 32'h0);
        read_expect(SWEEPS, 32'h0);

        // partial strobes, run among them
        foreach (strobes[index]) begin
            write_expect(CONTROL, 32'h1, strobes[index], SLVERR);
            write_expect(SETUP, 32'h0000_0A03, strobes[index], SLVERR);
            write_expect(LINK + 12'h8, 32'h5A, strobes[index], SLVERR);
            write_expect(CELL + 12'h10, 32'hA5A, strobes[index], SLVERR);
            write_expect(COEF + 12'h4, 32'h1234_5678, strobes[index], SLVERR);
        end

        // link count out of range
        write_expect(SETUP, 32'h0000_0300, 4'hF, SLVERR);
        write_expect(SETUP, 32'h0000_0311, 4'hF, SLVERR);
        write_expect(SETUP, 32'h0000_031F, 4'hF, SLVERR);
        write_ok(SETUP, 32'h0000_0310);
        write_ok(SETUP, 32'h0000_1F01);
        check_config();

        // read and write of one register in one cycle
        value = shadow_setup;
        fork
            axi_write(SETUP, 32'h0000_0705, 4'hF, write_answer);
            axi_read(SETUP, data, read_answer);
        join
        if (write_edge != read_edge)
            fail($sformatf("same-cycle read and write taken at clk_cfg edges %0d and %0d", read_edge, write_edge));
        if (write_answer !== OKAY || read_answer !== OKAY || data !== value)
            fail($sformatf("same-cycle access of SETUP: write %b, read %b %h, old value %h", write_answer, read_answer, data, value));
        shadow_write(SETUP, 32'h0000_0705);
        value = shadow_coef[5];
        fork
            axi_write(COEF + 12'h14, 32'hDEAD_BEEF, 4'hF, write_answer);
            axi_read(COEF + 12'h14, data, read_answer);
        join
        if (write_edge != read_edge || write_answer !== OKAY || read_answer !== OKAY || data !== value)
            fail($sformatf("same-cycle access of COEF[5]: edges %0d %0d, write %b, read %b %h, old value %h",
                           write_edge, read_edge, write_answer, read_answer, data, value));
        shadow_write(COEF + 12'h14, 32'hDEAD_BEEF);
        check_config();

        // locked registers while busy, CONTROL and STATUS still open
        apply_setup(0, 0);
        start_run(0);
        wait_sweep_start();
        wait_core(sweep_first_dwell, 200);
        status_expect(32'h1, 32'h1);
        write_expect(SETUP, 32'h0000_0F01, 4'hF, SLVERR);
        write_expect(LINK, 32'h0000_00EE, 4'hF, SLVERR);
        write_expect(LINK + 12'h3C, 32'h0000_00EE, 4'hF, SLVERR);
        write_expect(CELL + 12'h7C, 32'h0000_0123, 4'hF, SLVERR);
        write_expect(COEF, 32'h0101_0101, 4'hF, SLVERR);
        write_ok(CONTROL, 32'h1);
        write_ok(STATUS, 32'h3E);
        read_expect(CONTROL, 32'h1);
        check_config();
        stop_run(700);
        status_expect(32'h1, 32'h1);
        wait_idle(6);
        finish_records();
        check_config();
    endtask

    task automatic test_stop();
        int boundary;
        int dwell;

        plan_run(0, 0, 3);
        plan_run(0, 1, 3);
        apply_setup(0, 0);
        start_run(0);
        wait_sweep_start();

        // clear and set run again within the last dwell, at odd cycles
        wait_core(sweep_first_dwell + 2, 517);
        write_ok(CONTROL, 32'h0);
        wait_core(sweep_first_dwell + 2, 741);
        write_ok(CONTROL, 32'h1);
        status_expect(32'h1, 32'h1);
        read_expect(CONTROL, 32'h1);

        // The new sweep is due at the first boundary after busy falls. Busy is polled, so a boundary inside the poll interval is ambiguous.
        wait_idle(6);
        dwell = (busy_after_edge - 1) / DWELL + 1;
        boundary = 1 + DWELL * dwell;
        if (boundary <= busy_after_edge + 8 || boundary - DWELL > busy_before_edge - 4)
            fail($sformatf("busy fell between edges %0d and %0d, too near a dwell boundary to place the sweep",
                           busy_before_edge, busy_after_edge));
        sweep_adc_base = plan_adc_base[1];
        sweep_dwells = plan_dwells[1];
        sweep_links = int'(shadow_setup[4:0]);
        sweep_expect_dwell = dwell;
        sweep_armed = 1'b1;
        stop_run(500);
        wait_idle(6);
        finish_records();
        read_expect(SWEEPS, 32'd3);
        status_expect(32'h3F, 32'h0);
    endtask

    task automatic test_drain();
        int dwell;
        int cycle;

        plan_run(0, 0, 4);
        apply_setup(0, 0);
        start_run(0);
        stop_run(500);

        // the last link is still in the correlator and the FIR
        dwell = sweep_first_dwell + sweep_dwells;
        /*verilator unroll_disable*/
        for (int index = 0; index < 3; index++) begin
            cycle = index == 0 ? 100 : (index == 1 ? 600 : 1000);
            wait_core(dwell, cycle);
            status_expect(32'h1, 32'h1);
            write_expect(COEF + 12'h8, 32'h7FFF_8000, 4'hF, SLVERR);
            write_expect(SETUP, 32'h0000_0002, 4'hF, SLVERR);
            write_expect(LINK + 12'h4, 32'h0000_0077, 4'hF, SLVERR);
            write_expect(CELL, 32'h0000_0105, 4'hF, SLVERR);
            write_ok(STATUS, 32'h3E);
        end
        check_config();
        wait_idle(4);
        finish_records();

        // open again once idle
        write_ok(COEF + 12'h8, 32'h7FFF_8000);
        check_config();
    endtask

    // Releases rst_core_n and sets run in the first clk_cfg cycle after it, so the sweep is due in dwell 1.
    task automatic release_core(input int run);
        @(negedge clk_core);
        #2.9 rst_core_n = 1'b1;
        sweep_adc_base = plan_adc_base[run];
        sweep_dwells = plan_dwells[run];
        sweep_links = int'(shadow_setup[4:0]);
        sweep_expect_dwell = 1;
        sweep_armed = 1'b1;
        @(posedge clk_cfg);
        #(core_period / 2.0);
        write_ok(CONTROL, 32'h1);
    endtask

    task automatic test_reset_core();
        plan_run(0, 0, 4);
        plan_run(0, 0, 4);
        apply_setup(0, 0);
        start_run(0);
        allow_loss = 1'b1;
        allow_abort = 1'b1;

        // a word held on the port while clk_core resets
        wait_link_words(1, 100);
        host_stall = 1'b1;
        wait_host(3);
        #3.3;
        if (res_valid !== 1'b1)
            fail("no word offered during the stall");
        rst_core_n = 1'b0;
        sweep_active = 1'b0;
        sweep_armed = 1'b0;
        abandon_from(1);
        cut_limit = 1;

        // registers answer during the reset, busy reads 0, the sweep is cleared
        cfg_next();
        repeat (3) cfg_next();
        if (sw_sel !== 8'h0)
            fail($sformatf("sw_sel %h during the clk_core reset", sw_sel));
        read_expect(STATUS, 32'h0);
        read_expect(LOSS, 32'h0);
        read_expect(SWEEPS, 32'h0);
        write_ok(CONTROL, 32'h0);
        host_stall = 1'b0;
        wait_host(30);

        // the trailer of the cut record follows the offered word
        if (receive_open != 0 || record_state[0][1] != CUT)
            fail($sformatf("open link record not closed by a trailer after the clk_core reset (state %0d)", record_state[0][1]));
        if (!record_trailer[0][1][17] || !record_trailer[0][1][18])
            fail($sformatf("trailer %h after the clk_core reset lacks the lost and aborted flags", record_trailer[0][1]));
        allow_loss = 1'b0;
        allow_abort = 1'b0;

        release_core(1);
        check_config();
        stop_run(500);
        wait_idle(6);
        finish_records();
        if (record_state[0][2] != ABANDONED || record_state[0][3] != ABANDONED)
            fail("records of the reset sweep arrived after the reset");
        status_expect(32'h0B, 32'h0);

        // reset again while a frame is in the transform and its cell records leave
        plan_run(1, 0, 16);
        plan_run(1, 0, 16);
        apply_setup(1, 0);
        start_run(2);
        stop_run(500);
        allow_loss = 1'b1;
        allow_abort = 1'b1;
        wait_record_words(1, 4, 5);
        rst_core_n = 1'b0;
        sweep_active = 1'b0;
        abandon_from(3);
        repeat (4) cfg_next();
        write_ok(CONTROL, 32'h0);
        wait_host(30);
        if (receive_open != 0 || record_state[1][4] != CUT)
            fail($sformatf("open cell record not closed by a trailer after the clk_core reset (state %0d)", record_state[1][4]));
        if (!record_trailer[1][4][17] || !record_trailer[1][4][18])
            fail($sformatf("trailer %h after the clk_core reset lacks the lost and aborted flags", record_trailer[1][4]));
        allow_loss = 1'b0;
        allow_abort = 1'b0;

        // the same frame again, every cell record whole and nothing of the reset frame after it
        release_core(3);
        stop_run(500);
        wait_idle(20);
        finish_records();
        for (int position = 5; position < 32; position++)
            if (record_state[1][position] != ABANDONED)
                fail($sformatf("cell record %0d of the reset frame arrived after the reset", position));
        status_expect(32'h1B, 32'h1 << UNFILLED);
    endtask

    task automatic test_reset_cfg();
        logic [1:0] write_answer;
        logic [1:0] read_answer;
        logic [31:0] data;
        int release_edge;

        plan_run(0, 0, 4);
        plan_run(0, 0, 4);
        apply_setup(0, 0);
        start_run(0);
        allow_loss = 1'b1;
        allow_abort = 1'b1;
        wait_link_words(1, 100);

        // clk_cfg reset in mid-record, the port takes nothing
        #4.1 rst_cfg_n = 1'b0;
        abandon_from(1);
        sweep_active = 1'b0;
        repeat (6) begin
            @(posedge clk_cfg);
            #(core_period * 1.5);
            if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0)
                fail("AXI ready while rst_cfg_n is low");
        end
        // release at a drive point and start the accesses in that same cycle
        cfg_next();
        rst_cfg_n = 1'b1;
        release_edge = cfg_edges + 2;
        fork
            axi_write(CONTROL, 32'h0, 4'hF, write_answer);
            axi_read(ID, data, read_answer);
        join
        if (write_edge <= release_edge || read_edge <= release_edge)
            fail($sformatf("access taken at clk_cfg edges %0d and %0d, release edge %0d", write_edge, read_edge, release_edge));
        if (write_answer !== OKAY || read_answer !== OKAY || data !== ID_VALUE)
            fail($sformatf("first access after rst_cfg_n: write %b, read %b %h", write_answer, read_answer, data));
        shadow_reset();

        // the open record closes at once with the abort flagged
        wait_host(40);
        if (receive_open != 0 || record_state[0][1] != CUT)
            fail($sformatf("open link record not closed after the clk_cfg reset (state %0d)", record_state[0][1]));
        if (!record_trailer[0][1][18] || !record_trailer[0][1][17])
            fail($sformatf("trailer %h after the clk_cfg reset lacks the aborted and lost flags", record_trailer[0][1]));
        allow_loss = 1'b0;
        allow_abort = 1'b0;
        wait_idle(2);
        status_expect(32'h3F, 32'h1 << ABORTED);
        check_config();
        write_ok(STATUS, 32'h1 << ABORTED);
        status_expect(32'h3F, 32'h0);

        // a new run on the same data
        apply_setup(0, 0);
        run_whole(1);
        finish_records();
        if (record_state[0][2] != ABANDONED || record_state[0][3] != ABANDONED)
            fail("records of the aborted sweep arrived after the abort");
    endtask

    task automatic test_reset_host();
        logic [31:0] loss;
        int lost;

        plan_run(0, 0, 4);
        apply_setup(0, 0);
        allow_loss = 1'b1;
        fork
            run_whole(0);
            begin
                wait_link_words(1, 100);
                #5.3 rst_host_n = 1'b0;
                #2.5;
                if (res_valid !== 1'b0)
                    fail("res_valid still high after rst_host_n fell");
                wait_host(5);
                #1.1 rst_host_n = 1'b1;
            end
        join
        finish_records();
        if (record_state[0][0] != WHOLE || record_state[0][1] != HOST_CUT || record_state[0][2] != WHOLE || record_state[0][3] != WHOLE)
            fail($sformatf("link record outcomes %0d %0d %0d %0d, expected whole, cut by the reset, whole, whole",
                           record_state[0][0], record_state[0][1], record_state[0][2], record_state[0][3]));

        // words lost at the reset, some of which may already have been in the FIFO
        lost = 256 - record_received[0][1];
        status_expect(32'h3B, 32'h1 << HOST_RESET);
        read_register(LOSS, loss);
        $display("reset_host: %0d data words of the cut record missing, LOSS %h", lost, loss);
        if (loss[31:16] != 16'd0 || loss[15:0] == 16'd0 || loss[15:0] > 16'(lost) || loss[15:0] + 16'd32 < 16'(lost))
            fail($sformatf("LOSS %h after a host reset that cut %0d data words", loss, lost));
        write_ok(STATUS, 32'h1 << HOST_RESET);
        status_expect(32'h3B, 32'h0);
        write_ok(STATUS, 32'h1 << LOST);
        read_expect(LOSS, 32'h0);
    endtask

    task automatic test_cells();
        bit unfilled;
        int record;
        int first;
        logic [31:0] entry;
        logic [31:0] earlier;

        plan_run(0, 0, 16);
        apply_setup(0, 0);
        run_whole(0);
        finish_records();
        status_expect(32'h1F, 32'h1 << UNFILLED);

        // a duplicate or unreachable cell is flagged and its spectrum is zero
        /*verilator unroll_disable*/
        for (int index = 0; index < 32; index++) begin
            entry = shadow_cell[index];
            unfilled = int'(entry[11:8]) >= int'(shadow_setup[4:0]);
            for (int other = 0; other < index; other++) begin
                earlier = shadow_cell[other];
                if (earlier[11:0] == entry[11:0])
                    unfilled = 1'b1;
            end
            record = expected_records[1][index];
            first = record_first[1][record];
            if (record_trailer[1][index][19] != unfilled)
                fail($sformatf("cell %0d trailer %h, unfilled should be %0d", index, record_trailer[1][index], unfilled));
            if (unfilled)
                for (int bin = 0; bin < 16; bin++)
                    if (cell_memory[first + 1 + bin][31:0] != 32'h0)
                        fail($sformatf("unfilled cell %0d has bin %0d nonzero", index, bin));
        end
        write_ok(STATUS, 32'h1 << UNFILLED);
        status_expect(32'h1F, 32'h0);
    endtask

    task automatic test_partial();
        plan_run(0, 0, 5);
        plan_run(0, 1, 16);
        apply_setup(0, 0);
        start_run(0);
        stop_run(500);

        // busy falls with no frame to finish, and the locked registers open again
        wait_idle(3);
        apply_setup(0, 1);
        run_whole(1);
        finish_records();
        status_expect(32'h3F, 32'h0);
        read_expect(SWEEPS, 32'd16);
    endtask

    task automatic test_damaged();
        plan_run(0, 0, 2);
        plan_run(1, 0, 4);

        // adc_valid low and noise in every prefix period change nothing
        apply_setup(0, 0);
        prefix_garbage = 1'b1;
        run_whole(0);
        prefix_garbage = 1'b0;
        status_expect(32'h3F, 32'h0);

        apply_setup(1, 0);
        run_whole(1);
        finish_records();
        status_expect(32'h3F, 32'h1 << DAMAGED);
        write_ok(STATUS, 32'h1 << DAMAGED);
        status_expect(32'h3F, 32'h0);
    endtask

    // Holds rst_cfg_n low from now for the given clk_cfg edges and releases it at a drive point. From 2 ns after the
    // pin fell until the release edge, the five handshake outputs are sampled every nanosecond.
    task automatic hold_cfg_reset(input int edges, input string phase);
        real fall_ns;
        int release_edge;

        rst_cfg_n = 1'b0;
        fall_ns = $realtime;
        release_edge = 0;
        fork
            begin
                repeat (edges) cfg_next();
                rst_cfg_n = 1'b1;
                release_edge = cfg_edges + 2;
            end
            begin
                #2;
                while (release_edge == 0 || cfg_edges < release_edge) begin
                    if ({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid} !== 5'b0)
                        fail($sformatf("%s: awready %b wready %b bvalid %b arready %b rvalid %b %0.1f ns after rst_cfg_n fell",
                                       phase, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid,
                                       $realtime - fall_ns));
                    #1;
                end
            end
        join
        cfg_next();
    endtask

    task automatic test_reset_axi();
        logic address_ready;
        logic read_ready;
        int waited;

        write_ok(SETUP, 32'h0000_0A03);
        write_ok(COEF, 32'h1234_5678);

        // a write and a read handshaken on one edge, both responses held by the master
        cfg_awaddr = LINK;
        cfg_wdata = 32'h0000_005A;
        cfg_wstrb = 4'hF;
        cfg_awvalid = 1'b1;
        cfg_wvalid = 1'b1;
        cfg_araddr = ID;
        cfg_arvalid = 1'b1;
        waited = 0;
        while (cfg_awvalid || cfg_arvalid) begin
            #(core_period);
            address_ready = cfg_awready;
            read_ready = cfg_arready;
            cfg_next();
            if (address_ready === 1'b1) begin
                cfg_awvalid = 1'b0;
                cfg_wvalid = 1'b0;
            end
            if (read_ready === 1'b1)
                cfg_arvalid = 1'b0;
            waited++;
            if (waited > 8)
                fail("write and read before the reset never accepted");
        end
        cfg_next();
        if (cfg_bvalid !== 1'b1 || cfg_rvalid !== 1'b1)
            fail($sformatf("responses not held before the reset: bvalid %b rvalid %b", cfg_bvalid, cfg_rvalid));

        // rst_cfg_n falls between the first and second edges after the handshake
        #4.1;
        hold_cfg_reset(5, "responses held");
        shadow_reset();
        check_config();

        // a write and a read on offer, their readies up as the pin falls
        cfg_awaddr = SETUP;
        cfg_wdata = 32'h0000_0A03;
        cfg_awvalid = 1'b1;
        cfg_wvalid = 1'b1;
        cfg_araddr = STATUS;
        cfg_arvalid = 1'b1;
        @(posedge clk_cfg);
        #2.3;
        if (cfg_awready !== 1'b1 || cfg_wready !== 1'b1 || cfg_arready !== 1'b1)
            fail($sformatf("requests before the reset not answered: awready %b wready %b arready %b", cfg_awready,
                           cfg_wready, cfg_arready));

        // An AXI master drops its requests while the interface is in reset.
        #1.0;
        fork
            hold_cfg_reset(5, "requests on offer");
            begin
                @(negedge clk_core);
                cfg_awvalid = 1'b0;
                cfg_wvalid = 1'b0;
                cfg_arvalid = 1'b0;
            end
        join
        check_config();
        status_expect(32'h3F, 32'h0);
    endtask

    // Each pulse starts 3.2 ns after a rising edge of clk_cfg, so even the longer one ends before the next edge of
    // clk_core. None is shorter than 2.5 ns, because the kit's flop models take a unit delay of 1 ns to clear.
    task automatic test_pulse_cfg();
        real widths [2] = '{2.5, 8.5};
        logic [31:0] data;

        foreach (widths[pulse]) begin
            write_ok(SETUP, 32'h0000_0A03);
            write_ok(LINK, 32'h0000_005A);
            write_ok(CELL + 12'h8, 32'h0000_0321);
            write_ok(COEF, 32'h1234_5678);
            check_config();

            @(posedge clk_cfg);
            #3.2 rst_cfg_n = 1'b0;
            #(widths[pulse]) rst_cfg_n = 1'b1;
            shadow_reset();
            cfg_next();

            // every register back at its reset value
            read_register(SETUP, data);
            if (data !== 32'h0000_0001)
                fail($sformatf("SETUP %h after a %0.1f ns pulse of rst_cfg_n, reset value 00000001", data, widths[pulse]));
            read_register(LINK, data);
            if (data !== 32'h0)
                fail($sformatf("LINK[0] %h after a %0.1f ns pulse of rst_cfg_n, reset value 0", data, widths[pulse]));
            read_register(COEF, data);
            if (data !== 32'h0)
                fail($sformatf("COEF[0] %h after a %0.1f ns pulse of rst_cfg_n, reset value 0", data, widths[pulse]));
            check_config();
        end
        status_expect(32'h3F, 32'h0);
    endtask

    task automatic test_pulse_core();
        logic [31:0] data;

        // a sweep that leaves LOSS, SWEEPS and the damaged and lost flags set
        plan_run(0, 0, 4);
        apply_setup(0, 0);
        allow_loss = 1'b1;
        fork
            run_whole(0);
            begin
                wait_link_words(1, 40);
                host_stall = 1'b1;
                wait_host(250);
                host_stall = 1'b0;
            end
        join
        finish_records();
        allow_loss = 1'b0;
        if (record_state[0][1] != CUT)
            fail($sformatf("link record 1 not cut by the stall (state %0d)", record_state[0][1]));
        status_expect(32'h3F, (32'h1 << DAMAGED) | (32'h1 << LOST));
        read_register(LOSS, data);
        if (data[15:0] == 16'd0)
            fail($sformatf("LOSS %h after the stall", data));
        read_expect(SWEEPS, 32'd2);

        // a pulse that no edge of clk_core sees
        @(posedge clk_core);
        #3.3 rst_core_n = 1'b0;
        #2.6 rst_core_n = 1'b1;
        cfg_next();

        read_register(STATUS, data);
        if (data[5:1] !== 5'b0)
            fail($sformatf("STATUS %h after a 2.6 ns pulse of rst_core_n, flags not cleared", data));
        read_register(LOSS, data);
        if (data !== 32'h0)
            fail($sformatf("LOSS %h after a 2.6 ns pulse of rst_core_n, not cleared", data));
        read_register(SWEEPS, data);
        if (data !== 32'h0)
            fail($sformatf("SWEEPS %h after a 2.6 ns pulse of rst_core_n, not cleared", data));

        // the dwell count restarted, so a run set now sweeps from dwell 1
        plan_run(0, 0, 4);
        sweep_adc_base = plan_adc_base[1];
        sweep_dwells = plan_dwells[1];
        sweep_links = int'(shadow_setup[4:0]);
        sweep_expect_dwell = 1;
        sweep_armed = 1'b1;
        write_ok(CONTROL, 32'h1);
        stop_run(500);
        wait_idle(6);
        finish_records();
        status_expect(32'h3F, 32'h1 << DAMAGED);
        read_expect(LOSS, 32'h0);
        read_expect(SWEEPS, 32'd2);
    endtask

    task automatic test_reset_core_stall();
        logic [31:0] loss;
        int first;
        int sent;

        plan_run(0, 0, 4);
        plan_run(0, 0, 4);
        apply_setup(0, 0);
        start_run(0);
        allow_loss = 1'b1;
        allow_abort = 1'b1;

        // a data word on offer to a stalled host as clk_core resets for five cycles
        wait_link_words(1, 100);
        host_stall = 1'b1;
        wait_host(3);
        #3.3;
        if (res_valid !== 1'b1 || res_last !== 1'b0)
            fail($sformatf("no data word offered during the stall (res_valid %b, res_last %b)", res_valid, res_last));
        rst_core_n = 1'b0;
        sweep_active = 1'b0;
        sweep_armed = 1'b0;
        abandon_from(1);
        cut_limit = 1;
        repeat (5) @(negedge clk_core);
        #2.9 rst_core_n = 1'b1;

        // Run stays set, so a new sweep numbered 0 starts in dwell 1 and its first record is due at cycle 113 of dwell 2.
        sweep_adc_base = plan_adc_base[1];
        sweep_dwells = plan_dwells[1];
        sweep_links = int'(shadow_setup[4:0]);
        sweep_expect_dwell = 1;
        sweep_armed = 1'b1;
        wait_core(2, 413);
        host_stall = 1'b0;

        // the offered word, the host side's trailer, then the new sweep
        wait_host(30);
        if (record_state[0][1] != CUT || !record_trailer[0][1][17] || !record_trailer[0][1][18])
            fail($sformatf("open link record not closed by an aborted and lost trailer (state %0d, trailer %h)",
                           record_state[0][1], record_trailer[0][1]));
        allow_abort = 1'b0;
        stop_run(500);
        wait_idle(6);
        finish_records();
        if (record_state[0][2] != ABANDONED || record_state[0][3] != ABANDONED)
            fail("records of the reset sweep arrived after the reset");

        // the first record of the new sweep is cut, not dropped
        first = plan_link_first[1];
        read_register(LOSS, loss);
        if (record_state[0][first] != CUT)
            fail($sformatf("first record of the sweep after the clk_core reset %s (state %0d), LOSS %h",
                           record_state[0][first] == DROPPED ? "dropped whole" : "not cut", record_state[0][first], loss));
        sent = record_received[0][first];
        if (sent != RESULT_DEPTH - 2)
            fail($sformatf("first record after the clk_core reset sent %0d data words, %0d fit while the host stalled",
                           sent, RESULT_DEPTH - 2));
        for (int position = first + 1; position < first + 4; position++)
            if (record_state[0][position] != WHOLE)
                fail($sformatf("link record %0d after the clk_core reset not whole (state %0d)", position, record_state[0][position]));
        if (loss[31:16] != 16'd0 || loss[15:0] != 16'(256 - sent))
            fail($sformatf("LOSS %h, expected %0d words and no record", loss, 256 - sent));
        status_expect(32'h3F, 32'h1 << LOST);
    endtask

    // Built with BENCH_LAGS=32 only. The case records hold at any LAGS, because the correlation and the FIR are exact.
    task automatic test_busy_fall();
        int dwell;
        int position;
        int trailer_edge;
        int waited;

        if (LAGS != 32)
            fail($sformatf("busy_fall needs the bench built with BENCH_LAGS=32, not LAGS = %0d", LAGS));

        // run cleared in dwell k, the dwell of the only link
        plan_run(0, 0, 3);
        apply_setup(0, 0);
        start_run(0);
        stop_run(500);
        dwell = sweep_first_dwell + sweep_dwells - 1;
        position = plan_link_first[0] + sweep_dwells - 1;

        // its record leaves in dwell k + 1
        waited = 0;
        while (record_state[0][position] == NOT_SEEN) begin
            @(posedge clk_core);
            waited++;
            if (waited > 2 * DWELL)
                fail("last link record of the sweep never arrived");
        end
        trailer_edge = core_edge;
        if (dwell_now() != dwell + 1)
            fail($sformatf("last link record ended at cycle %0d of dwell %0d, its link was averaged in dwell %0d",
                           cycle_now(), dwell_now(), dwell));

        // busy falls once that record is in the FIFO, long before the dwell ends
        wait_idle(1);
        $display("busy_fall: trailer taken at cycle %0d of dwell k + 1, busy read 0 by cycle %0d of dwell k + %0d",
                 (trailer_edge - 1) % DWELL, (busy_after_edge - 1) % DWELL, (busy_after_edge - 1) / DWELL - dwell);
        if (busy_after_edge - trailer_edge > 2 * PERIOD)
            fail($sformatf("STATUS.busy read 1 until cycle %0d of dwell k + %0d, the last record's trailer was taken at cycle %0d of dwell k + 1",
                           (busy_before_edge - 1) % DWELL, (busy_before_edge - 1) / DWELL - dwell, (trailer_edge - 1) % DWELL));
        finish_records();

        // run cleared and set again in dwell k, so the new sweep starts at the boundary of dwell k + 2
        plan_run(0, 0, 3);
        plan_run(0, 0, 2);
        start_run(1);
        wait_sweep_start();
        dwell = sweep_first_dwell + sweep_dwells - 1;
        wait_core(dwell, 517);
        write_ok(CONTROL, 32'h0);
        wait_core(dwell, 741);
        write_ok(CONTROL, 32'h1);
        wait_core(dwell + 1, 8);
        sweep_adc_base = plan_adc_base[2];
        sweep_dwells = plan_dwells[2];
        sweep_links = int'(shadow_setup[4:0]);
        sweep_expect_dwell = dwell + 2;
        sweep_armed = 1'b1;

        // One link repeats the select, so the start shows only in the timing of the new sweep's first record.
        stop_run(500);
        wait_core(dwell + 3, 1000);
        position = plan_link_first[2];
        if (record_state[0][position] != WHOLE)
            fail($sformatf("no whole link record of the new sweep by cycle 1000 of dwell k + 3 (state %0d), so it did not start at dwell k + 2",
                           record_state[0][position]));
        wait_idle(2);
        finish_records();
        read_expect(SWEEPS, 32'd2);
        status_expect(32'h3F, 32'h0);
    endtask

    // BENCH STATE
    task automatic clear_bench();
        // case tables and run plan
        for (int slot = 0; slot < SLOTS; slot++)
            slot_case[slot] = "";
        slots_loaded = 0;
        adc_lines_loaded = 0;
        link_words_loaded = 0;
        cell_words_loaded = 0;
        records_loaded = '{0, 0};
        plan_runs = 0;
        expected_count = '{0, 0};

        // sweep
        sweep_armed = 1'b0;
        sweep_active = 1'b0;
        sweep_expect_dwell = -1;
        sweep_first_dwell = -1;
        sweep_dwells = 0;
        sweep_links = 1;
        sweep_adc_base = 0;
        sweep_start_ns = 0.0;
        prefix_garbage = 1'b0;

        // result port
        host_stall = 1'b0;
        allow_loss = 1'b0;
        allow_abort = 1'b0;
        require_whole = 1'b0;
        cut_limit = -1;
        receive_open = 0;
        receive_stream = 0;
        receive_position = 0;
        receive_record = 0;
        receive_data = 0;
        receive_pointer = '{0, 0};
        receive_floor = '{0, 0};
        for (int stream = 0; stream < 2; stream++)
            for (int position = 0; position < RECORD_DEPTH; position++) begin
                record_state[stream][position] = NOT_SEEN;
                record_received[stream][position] = 0;
                record_trailer[stream][position] = 32'h0;
                record_trailer_ns[stream][position] = 0.0;
            end
        dropped_records = 0;
        missing_words = 0;
        offer_pending = 1'b0;
        offer_word = 33'h0;
        host_reset_seen = 1'b0;
        busy_before_edge = 0;
        busy_after_edge = 0;
        shadow_reset();
    endtask

    // CASES, RESET AND TEST
    task automatic run_test(input string name);
        clear_bench();
        case (name)
            "workload", "stall": slot_case[0] = "workload";
            "stop", "partial", "busy_fall": slot_case[0] = "partial";
            "cells": slot_case[0] = "cells";
            "reset_core": begin
                slot_case[0] = "short";
                slot_case[1] = "cells";
            end
            "damaged": begin
                slot_case[0] = "short";
                slot_case[1] = "damaged";
            end
            "pulse_core": slot_case[0] = "damaged";
            default: slot_case[0] = "short";
        endcase
        for (int slot = 0; slot < SLOTS; slot++)
            if (slot_case[slot] != "")
                load_named(slot_case[slot]);
        reset_all();

        case (name)
            "workload": test_workload();
            "stall": test_stall();
            "axi": test_axi();
            "stop": test_stop();
            "drain": test_drain();
            "reset_core": test_reset_core();
            "reset_cfg": test_reset_cfg();
            "reset_host": test_reset_host();
            "cells": test_cells();
            "partial": test_partial();
            "damaged": test_damaged();
            "reset_axi": test_reset_axi();
            "pulse_cfg": test_pulse_cfg();
            "pulse_core": test_pulse_core();
            "reset_core_stall": test_reset_core_stall();
            "busy_fall": test_busy_fall();
            default: fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // PORT RESETS IN ONE RUN
    task automatic test_port_resets();
        string parts [4] = '{"reset_axi", "pulse_cfg", "pulse_core", "reset_core_stall"};

        foreach (parts[index]) begin
            // Drop the pins a clk_cfg cycle before the bench is cleared for the next part. Otherwise the result port
            // checker would see the host reset after the clear, and hold that part's first record to it.
            if (index > 0) begin
                rst_core_n = 1'b0;
                rst_cfg_n = 1'b0;
                rst_host_n = 1'b0;
                cfg_next();
            end

            part_name = parts[index];
            watchdog_end_ns = $realtime + watchdog_ns;
            run_test(part_name);
            $display("port_resets: %s passed at %0.1f ns", part_name, $realtime);
        end
        part_name = "";
    endtask

    // MAIN SEQUENCE
    initial begin
        clear_bench();
        #2;
        if (test_name == "port_resets")
            test_port_resets();
        else
            run_test(test_name);
        pass();
    end

endmodule
