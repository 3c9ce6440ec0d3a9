`timescale 1ns / 1ps

module limpet_gating_tb;

    localparam int DWELL = 1088;
    localparam int REGIONS = 5;
    localparam int MAX_DWELLS = 128;
    localparam int RESTART_LIMIT = 3;
    localparam int WINDOWS = 4;

    limpet_tb bench ();

    // GATED CLOCKS, ENABLES AND REQUESTS
    // The request is the input of the region's enable flop, so a restart is timed from the cycle that raises it.
    wire [REGIONS-1:0] gated_clock;
    wire [REGIONS-1:0] enable;
    wire [REGIONS-1:0] request;

`ifdef NETLIST
    `include "gating_probes.svh"
`else
    assign gated_clock = {bench.dut.clk_out, bench.dut.clk_dop, bench.dut.clk_cal, bench.dut.clk_corr, bench.dut.clk_avg};
    assign enable = {bench.dut.en_out, bench.dut.en_dop, bench.dut.en_cal, bench.dut.en_corr, bench.dut.en_avg};
    assign request[0] = bench.dut.u_seq.force_on | bench.dut.u_seq.avg_window | bench.dut.u_seq.avg_busy;
    assign request[1] = bench.dut.u_seq.force_on | bench.dut.u_seq.corr_window | bench.dut.u_seq.corr_busy;
    assign request[2] = bench.dut.u_seq.force_on | bench.dut.u_seq.handoff_next | bench.dut.u_seq.cal_busy;
    assign request[3] = bench.dut.u_seq.force_on | bench.dut.u_seq.cal_busy | bench.dut.u_seq.dop_busy;
    assign request[4] = bench.dut.u_seq.force_on | bench.dut.u_seq.cal_busy | bench.dut.u_seq.dop_busy | bench.dut.u_seq.out_busy;
`endif

    string region_name [REGIONS] = '{"averager", "correlator", "calibration", "Doppler", "output"};

    int gated_edges [REGIONS] = '{0, 0, 0, 0, 0};

    for (genvar region = 0; region < REGIONS; region++) begin : count
        always @(posedge gated_clock[region])
            gated_edges[region]++;
    end

    // IDLE WINDOWS OF THE SCHEDULE
    // The specification's idle cycles of a region, and the cycle after them, whose edge must reach it again.
    // The correlator's window runs on into cycles 0 to 2 of the next dwell.
    int window_region [WINDOWS] = '{0, 0, 1, 2};
    int window_first [WINDOWS] = '{3, 547, 1035, 47};
    int window_length [WINDOWS] = '{29, 29, 56, 26};
    string window_name [WINDOWS] = '{"averager in period 0", "averager in period 17", "correlator after its last pass",
                                     "calibration at the link boundary"};

    int window_stopped [WINDOWS][MAX_DWELLS];
    int window_edges [WINDOWS][MAX_DWELLS];
    bit window_restarted [WINDOWS][MAX_DWELLS];
    bit swept [MAX_DWELLS];

    initial
        for (int dwell = 0; dwell < MAX_DWELLS; dwell++) begin
            swept[dwell] = 1'b0;
            for (int window = 0; window < WINDOWS; window++) begin
                window_stopped[window][dwell] = 0;
                window_edges[window][dwell] = 0;
                window_restarted[window][dwell] = 1'b0;
            end
        end

    // A link averaged in dwell k is in flight until its last output in dwell k + 2.
    function automatic bit in_flight(input int dwell);
        return dwell >= 0 && dwell < MAX_DWELLS &&
               (swept[dwell] || (dwell >= 1 && swept[dwell - 1]) || (dwell >= 2 && swept[dwell - 2]));
    endfunction

    // PER CYCLE RECORD
    // At each falling edge of clk_core the monitor knows whether the rising edge before it reached each region.
    // Cycle c of dwell k ends with edge 2 + 1088k + c of the bench's count.
    int seen_edges [REGIONS] = '{0, 0, 0, 0, 0};
    logic [REGIONS-1:0] enable_before = '0;
    logic [REGIONS-1:0] request_before = '0;
    logic [REGIONS-1:0] request_earlier = '0;
    bit started = 1'b0;
    int cycles_seen = 0;
    int last_edge = 0;

    int stopped_cycles [REGIONS] = '{0, 0, 0, 0, 0};
    int mismatches [REGIONS] = '{0, 0, 0, 0, 0};
    int restarts [REGIONS] = '{0, 0, 0, 0, 0};
    int late_restarts [REGIONS] = '{0, 0, 0, 0, 0};
    int worst_restart [REGIONS] = '{0, 0, 0, 0, 0};
    int request_edge [REGIONS] = '{-1, -1, -1, -1, -1};
    int stop_edge [REGIONS] = '{-1, -1, -1, -1, -1};
    int stops [REGIONS] = '{0, 0, 0, 0, 0};
    int mid_dwell_stops [REGIONS] = '{0, 0, 0, 0, 0};
    bit shown [REGIONS] = '{0, 0, 0, 0, 0};
    bit list_stops = 1'b0;

    initial
        list_stops = $test$plusargs("stops");

    function automatic string place(input int edge_index);
        return $sformatf("dwell %0d cycle %0d", (edge_index - 2) / DWELL, (edge_index - 2) % DWELL);
    endfunction

    always @(negedge bench.clk_core) begin
        int edge_index;
        int offset;
        int occurrence;
        int latency;
        bit passed;
        bit same_dwell;

        edge_index = bench.core_edge;
        if (bench.rst_core_n && edge_index >= 2 && !bench.failed) begin
            if (bench.sweep_active && (edge_index - 2) / DWELL < MAX_DWELLS)
                swept[(edge_index - 2) / DWELL] = 1'b1;
            if (started) begin
                cycles_seen++;
                last_edge = edge_index;
                for (int region = 0; region < REGIONS; region++) begin
                    passed = gated_edges[region] != seen_edges[region];
                    latency = 0;
                    if (passed !== enable_before[region])
                        mismatches[region]++;
                    if (!passed)
                        stopped_cycles[region]++;

                    // restart, timed from the cycle in which the request rose
                    if (request_before[region] && !request_earlier[region] && request_edge[region] < 0)
                        request_edge[region] = edge_index;
                    if (request_edge[region] >= 0 && passed) begin
                        latency = edge_index - request_edge[region] + 1;
                        restarts[region]++;
                        if (latency > RESTART_LIMIT)
                            late_restarts[region]++;
                        if (latency > worst_restart[region])
                            worst_restart[region] = latency;
                        request_edge[region] = -1;
                    end

                    // stops, and those that begin and end inside one dwell while links are in flight
                    if (!passed && stop_edge[region] < 0)
                        stop_edge[region] = edge_index;
                    if (passed && stop_edge[region] >= 0) begin
                        if (in_flight((stop_edge[region] - 2) / DWELL)) begin
                            stops[region]++;
                            same_dwell = (stop_edge[region] - 2) / DWELL == (edge_index - 2) / DWELL;
                            if (same_dwell)
                                mid_dwell_stops[region]++;
                            if ((same_dwell && !shown[region]) || list_stops)
                                $display("GATING STOP %s: stopped from %s, clock again at %s, %0d cycles after its request",
                                         region_name[region], place(stop_edge[region]), place(edge_index), latency);
                            shown[region] |= same_dwell;
                        end
                        stop_edge[region] = -1;
                    end
                end

                // the scheduled idle windows
                for (int window = 0; window < WINDOWS; window++) begin
                    offset = edge_index - 2 - window_first[window];
                    if (offset >= 0) begin
                        occurrence = offset / DWELL;
                        offset = offset % DWELL;
                        if (occurrence < MAX_DWELLS && offset <= window_length[window]) begin
                            passed = gated_edges[window_region[window]] != seen_edges[window_region[window]];
                            if (offset < window_length[window]) begin
                                window_edges[window][occurrence]++;
                                if (!passed)
                                    window_stopped[window][occurrence]++;
                            end else begin
                                window_restarted[window][occurrence] = passed;
                            end
                        end
                    end
                end
            end
        end

        // the enable seen now governs the next rising edge
        for (int region = 0; region < REGIONS; region++)
            seen_edges[region] = gated_edges[region];
        enable_before = enable;
        request_earlier = request_before;
        request_before = request;
        started = bench.rst_core_n && edge_index >= 1;
    end

    // VERDICT
    task automatic verdict(input bit ok, input string name, input string detail);
        $display("GATING %s %s: %s", ok ? "PASS" : "FAIL", name, detail);
    endtask

    // Occurrences of a window that a link needs: its stop, and its restart when another link follows.
    task automatic window_verdict(input int window, input int delay);
        int links;
        int unstopped;
        int restarts_due;
        int unrestarted;
        int occurrence;
        int stopped;
        int cycles;

        links = 0;
        stopped = 0;
        cycles = 0;
        unstopped = 0;
        restarts_due = 0;
        unrestarted = 0;
        for (int dwell = 0; dwell + delay + 1 < MAX_DWELLS; dwell++) begin
            if (swept[dwell]) begin
                occurrence = dwell + delay;
                links++;
                stopped += window_stopped[window][occurrence];
                cycles += window_edges[window][occurrence];
                if (window_stopped[window][occurrence] == 0)
                    unstopped++;
                if (delay == 0 || swept[dwell + 1]) begin
                    restarts_due++;
                    if (!window_restarted[window][occurrence])
                        unrestarted++;
                end
            end
        end
        verdict(links > 0 && unstopped == 0 && restarts_due > 0 && unrestarted == 0, {window_name[window], " stops and restarts"},
                $sformatf("%0d links, %0d without a stop in cycles %0d to %0d (%0d of %0d cycles stopped), %0d of %0d restarts missing at cycle %0d",
                          links, unstopped, window_first[window], (window_first[window] + window_length[window] - 1) % DWELL,
                          stopped, cycles, unrestarted, restarts_due, (window_first[window] + window_length[window]) % DWELL));
    endtask

    final begin
        int records;
        int whole;
        int words;
        string outcome;

        // averaging in the link's own dwell, correlation and calibration one and two dwells later
        window_verdict(0, 0);
        window_verdict(1, 0);
        window_verdict(2, 1);
        window_verdict(3, 2);
        for (int region = 3; region < REGIONS; region++)
            verdict(mid_dwell_stops[region] > 0, {region_name[region], " stops and restarts mid-dwell"},
                    $sformatf("%0d stops while links are in flight, %0d of them restarted in the same dwell",
                              stops[region], mid_dwell_stops[region]));

        for (int region = 0; region < REGIONS; region++) begin
            verdict(cycles_seen > 0 && mismatches[region] == 0, {region_name[region], " clock follows its enable"},
                    $sformatf("%0d cycles, %0d with an edge that the enable did not ask for or one missing", cycles_seen, mismatches[region]));
            if (request_edge[region] >= 0 && last_edge - request_edge[region] + 1 > RESTART_LIMIT)
                late_restarts[region]++;
            verdict(restarts[region] > 0 && late_restarts[region] == 0, {region_name[region], " restarts within three cycles of its request"},
                    $sformatf("%0d restarts, worst %0d cycles, %0d later than %0d, %0d stops in flight, %0d of %0d cycles stopped",
                              restarts[region], worst_restart[region], late_restarts[region], RESTART_LIMIT, stops[region],
                              stopped_cycles[region], cycles_seen));
        end

        // every expected record arrived whole, so every word was compared with the model's
        records = 0;
        whole = 0;
        words = 0;
        for (int stream = 0; stream < 2; stream++)
            for (int position = 0; position < bench.expected_count[stream]; position++) begin
                records++;
                if (bench.record_state[stream][position] == bench.WHOLE) begin
                    whole++;
                    words += bench.record_received[stream][position] + 2;
                end
            end
        outcome = bench.passed ? "the workload passed" : "the workload failed";
        verdict(bench.passed && !bench.failed && records > 0 && whole == records, "no word lost",
                $sformatf("%0d of %0d records whole, %0d words equal to the model's, %s", whole, records, words, outcome));
    end

endmodule
