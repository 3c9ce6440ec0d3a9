`timescale 1ns / 1ps

module limpet_gating_tb;

    localparam int DWELL = 1088;
    localparam int REGIONS = 5;
    localparam int MAX_DWELLS = 128;

    limpet_tb bench ();

    // GATED CLOCKS AND ENABLES
    wire [REGIONS-1:0] gated_clock = {bench.dut.clk_out, bench.dut.clk_dop, bench.dut.clk_cal, bench.dut.clk_corr, bench.dut.clk_avg};
    wire [REGIONS-1:0] enable = {bench.dut.en_out, bench.dut.en_dop, bench.dut.en_cal, bench.dut.en_corr, bench.dut.en_avg};
    string region_name [REGIONS] = '{"averager", "correlator", "calibration", "doppler", "output"};

    int gated_edges [REGIONS] = '{0, 0, 0, 0, 0};

    for (genvar region = 0; region < REGIONS; region++) begin : count
        always @(posedge gated_clock[region])
            gated_edges[region]++;
    end

    // PER CYCLE RECORD
    // At each falling edge of clk_core the monitor knows whether the rising edge before it reached each region.
    int seen_edges [REGIONS] = '{0, 0, 0, 0, 0};
    logic [REGIONS-1:0] enable_before = '0;
    bit started = 1'b0;
    int stopped_cycles [REGIONS] = '{0, 0, 0, 0, 0};
    int mismatches [REGIONS] = '{0, 0, 0, 0, 0};
    int worst_restart [REGIONS] = '{0, 0, 0, 0, 0};
    int enable_rise [REGIONS] = '{-1, -1, -1, -1, -1};
    int cycles_seen = 0;

    // stopped cycles per dwell in the windows where the schedule idles a region
    int prefix_a_stops [MAX_DWELLS];
    int prefix_b_stops [MAX_DWELLS];
    int correlator_tail_stops [MAX_DWELLS];
    int calibration_boundary_stops [MAX_DWELLS];
    int swept [MAX_DWELLS];
    bit sweep_was_active = 1'b0;
    int first_dwell = -1;

    initial
        for (int dwell = 0; dwell < MAX_DWELLS; dwell++) begin
            prefix_a_stops[dwell] = 0;
            prefix_b_stops[dwell] = 0;
            correlator_tail_stops[dwell] = 0;
            calibration_boundary_stops[dwell] = 0;
            swept[dwell] = 0;
        end

    always @(negedge bench.clk_core) begin
        int edge_index;
        int dwell;
        int cycle;
        bit passed;

        edge_index = bench.core_edge;
        if (bench.rst_core_n && edge_index >= 2 && !bench.failed) begin
            dwell = (edge_index - 2) / DWELL;
            cycle = (edge_index - 2) % DWELL;
            if (started) begin
                cycles_seen++;
                for (int region = 0; region < REGIONS; region++) begin
                    passed = gated_edges[region] != seen_edges[region];
                    if (passed != enable_before[region])
                        mismatches[region]++;
                    if (!passed)
                        stopped_cycles[region]++;
                    if (enable_rise[region] >= 0 && (passed || edge_index - enable_rise[region] > 3)) begin
                        if (edge_index - enable_rise[region] > worst_restart[region])
                            worst_restart[region] = edge_index - enable_rise[region];
                        enable_rise[region] = -1;
                    end
                    if (!passed && dwell < MAX_DWELLS) begin
                        if (region == 0 && cycle < 32)
                            prefix_a_stops[dwell]++;
                        if (region == 0 && cycle >= 544 && cycle < 576)
                            prefix_b_stops[dwell]++;
                        if (region == 1 && cycle >= 1030)
                            correlator_tail_stops[dwell]++;
                        if (region == 2 && cycle < 200)
                            calibration_boundary_stops[dwell]++;
                    end
                end
            end
            if (bench.sweep_active && dwell < MAX_DWELLS) begin
                swept[dwell] = 1;
                if (first_dwell < 0)
                    first_dwell = dwell;
            end
        end

        // the enable seen now governs the next rising edge
        for (int region = 0; region < REGIONS; region++) begin
            if (enable[region] && !enable_before[region] && enable_rise[region] < 0)
                enable_rise[region] = edge_index;
            seen_edges[region] = gated_edges[region];
        end
        enable_before = enable;
        started = bench.rst_core_n && edge_index >= 1;
    end

    // VERDICT
    task automatic verdict(input bit ok, input string name, input string detail);
        $display("GATING %s %s: %s", ok ? "PASS" : "FAIL", name, detail);
    endtask

    final begin
        int missing_a;
        int missing_b;
        int missing_tail;
        int missing_boundary;
        int averaged;
        int correlated;
        int calibrated;

        missing_a = 0;
        missing_b = 0;
        missing_tail = 0;
        missing_boundary = 0;
        averaged = 0;
        correlated = 0;
        calibrated = 0;

        // A link averaged in dwell k is correlated in dwell k + 1 and calibrated into cycle 40 or so of dwell k + 2.
        for (int dwell = 0; dwell + 2 < MAX_DWELLS; dwell++) begin
            if (swept[dwell]) begin
                averaged++;
                if (prefix_a_stops[dwell] == 0)
                    missing_a++;
                if (prefix_b_stops[dwell] == 0)
                    missing_b++;
                correlated++;
                if (correlator_tail_stops[dwell + 1] == 0)
                    missing_tail++;
                calibrated++;
                if (calibration_boundary_stops[dwell + 2] == 0)
                    missing_boundary++;
            end
        end

        verdict(averaged > 0 && missing_a == 0 && missing_b == 0, "averager stops in both prefix periods",
                $sformatf("%0d links, %0d without a stop in period 0, %0d without one in period 17", averaged, missing_a, missing_b));
        verdict(correlated > 0 && missing_tail == 0, "correlator stops after its last pass",
                $sformatf("%0d links, %0d without a stop in cycles 1030 to 1087", correlated, missing_tail));
        verdict(calibrated > 0 && missing_boundary == 0, "calibration stops at the link boundary",
                $sformatf("%0d links, %0d without a stop in cycles 0 to 199 of the next dwell", calibrated, missing_boundary));
        for (int region = 0; region < REGIONS; region++) begin
            verdict(cycles_seen > 0 && mismatches[region] == 0, {region_name[region], " clock follows its enable"},
                    $sformatf("%0d cycles, %0d with an edge that the enable did not ask for or one missing", cycles_seen, mismatches[region]));
            verdict(worst_restart[region] <= 2 && stopped_cycles[region] > 0, {region_name[region], " restarts within three cycles"},
                    $sformatf("stopped %0d of %0d cycles, worst %0d edges from enable to clock, one more from the request",
                              stopped_cycles[region], cycles_seen, worst_restart[region]));
        end
        verdict(bench.passed && !bench.failed, "no word lost", bench.passed ? "every record equals the model's" : "the workload run failed");
    end

endmodule
