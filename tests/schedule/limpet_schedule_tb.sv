`timescale 1ns / 1ps

// PROBES
// The gates' enables and gated clocks and the macros' selects are read at the kit cells and the macros themselves,
// through probes bound to their modules, so that the bench builds both on the RTL and on a flattened copy of it, where
// the block's own nets have no names. Each probe finds its region or macro in its own instance path.
package limpet_schedule_probe;
    logic [4:0] enables = '0;
    int gated_edges [4] = '{0, 0, 0, 0};
    logic [7:0] avg_write = '0;
    logic [7:0] avg_read = '0;
    logic [1:0] ct_write = '0;
    logic [1:0] ct_read = '0;
    int gate_probes [5] = '{0, 0, 0, 0, 0};
    int avg_probes [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int ct_probes [2] = '{0, 0};

    // the number after the first "name[" in a path, or -1
    function automatic int index_after(input string path, input string name);
        for (int at = 0; at + name.len() < path.len(); at++)
            if (path.substr(at, at + name.len()) == {name, "["}) begin
                int value = 0;
                int digit = at + name.len() + 1;
                while (digit < path.len() && path[digit] >= "0" && path[digit] <= "9") begin
                    value = value * 10 + int'(path[digit] - "0");
                    digit++;
                end
                return value;
            end
        return -1;
    endfunction

    // the region of a clock gate: 0 averaging, 1 correlation, 2 calibration, 3 Doppler, 4 output, or -1
    function automatic int region_of(input string path);
        string names [5] = '{"u_gate_avg", "u_gate_corr", "u_gate_cal", "u_gate_dop", "u_gate_out"};
        for (int region = 0; region < 5; region++)
            for (int at = 0; at + names[region].len() <= path.len(); at++)
                if (path.substr(at, at + names[region].len() - 1) == names[region])
                    return region;
        return -1;
    endfunction
endpackage

module limpet_gate_probe (input wire GATE, input wire GCLK);
    int region = -1;

    initial begin
        region = limpet_schedule_probe::region_of($sformatf("%m"));
        if (region < 0)
            $error("clock gate probe at %m belongs to no region");
        else
            limpet_schedule_probe::gate_probes[region]++;
    end

    always @(GATE or region)
        if (region >= 0)
            limpet_schedule_probe::enables[region] = GATE;

    always @(posedge GCLK)
        if (region >= 0 && region < 4)
            limpet_schedule_probe::gated_edges[region]++;
endmodule

module limpet_avg_probe (input wire csb0, input wire csb1);
    int index = -1;

    initial begin
        index = limpet_schedule_probe::index_after($sformatf("%m"), "avg_mem");
        if (index < 0 || index > 7)
            $error("averaging macro probe at %m has no index");
        else
            limpet_schedule_probe::avg_probes[index]++;
    end

    always @(csb0 or csb1 or index)
        if (index >= 0 && index < 8) begin
            limpet_schedule_probe::avg_write[index] = !csb0;
            limpet_schedule_probe::avg_read[index] = !csb1;
        end
endmodule

module limpet_ct_probe (input wire csb0, input wire csb1);
    int index = -1;

    initial begin
        index = limpet_schedule_probe::index_after($sformatf("%m"), "ct_mem");
        if (index < 0 || index > 1)
            $error("corner-turn macro probe at %m has no index");
        else
            limpet_schedule_probe::ct_probes[index]++;
    end

    always @(csb0 or csb1 or index)
        if (index >= 0 && index < 2) begin
            limpet_schedule_probe::ct_write[index] = !csb0;
            limpet_schedule_probe::ct_read[index] = !csb1;
        end
endmodule

// The gates are bound at every drive strength, because a netlist may carry a resized gate.
bind sky130_fd_sc_hd__sdlclkp_1 limpet_gate_probe gate_probe (.GATE(GATE), .GCLK(GCLK));
bind sky130_fd_sc_hd__sdlclkp_2 limpet_gate_probe gate_probe (.GATE(GATE), .GCLK(GCLK));
bind sky130_fd_sc_hd__sdlclkp_4 limpet_gate_probe gate_probe (.GATE(GATE), .GCLK(GCLK));
bind sky130_sram_1kbyte_1rw1r_32x256_8 limpet_avg_probe select_probe (.csb0(csb0), .csb1(csb1));
bind sky130_sram_2kbyte_1rw1r_32x512_8 limpet_ct_probe select_probe (.csb0(csb0), .csb1(csb1));

module limpet_schedule_tb;

    localparam int DWELL = 1088;
    localparam int MAX_DWELLS = 256;
    localparam int CHECKS = 10;
    localparam int PROBES = 8;
    localparam int TAG = 9;

    limpet_tb bench ();

    // GATED CLOCKS, ENABLES AND MACRO SELECTS
    logic [4:0] enables;
    logic [7:0] avg_write;
    logic [7:0] avg_read;
    logic [1:0] ct_write;
    logic [1:0] ct_read;

    assign enables = limpet_schedule_probe::enables;
    assign avg_write = limpet_schedule_probe::avg_write;
    assign avg_read = limpet_schedule_probe::avg_read;
    assign ct_write = limpet_schedule_probe::ct_write;
    assign ct_read = limpet_schedule_probe::ct_read;

    // RUNS THAT FOLLOW THE SCHEDULE
    // A run whose stimulus leaves the continuous dwell schedule has no schedule to hold the block to, and its
    // checks are printed as not applicable with the reason. The probe check applies in every run.
    string test_name = "workload";
    string departure = "";
    string count_departure = "";
    bit applies = 1'b0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        case (test_name)
            "reset_core":
                departure = "rst_core_n cuts two sweeps in mid-dwell and restarts the dwell count, so no dwell schedule holds across it";
            "reset_cfg":
                departure = "rst_cfg_n flushes the sweep in mid-dwell, so the macros and regions stop off the schedule";
            "stall":
                count_departure = "the run stops after 6 of the 16 links of its sweep, and the counts hold for whole sweeps only";
            default:
                ;
        endcase
        applies = departure == "";
    end

    // RESULTS
    string check_name [CHECKS] = '{"averaging clock stopped in its idle windows",
                                   "correlation clock stopped in its idle windows",
                                   "calibration clock stopped in its idle windows",
                                   "every region stopped once the block is idle",
                                   "averaging macro writes on the schedule",
                                   "averaging macro reads on the schedule",
                                   "corner-turn macros never both read on one Doppler edge",
                                   "corner-turn accesses only for fill, transform and cell records",
                                   "one probe on each clock gate and macro, and every gated clock ran",
                                   "calibration holds its link's tag"};
    int errors [CHECKS];
    int checked [CHECKS];
    string first_error [CHECKS];

    initial
        for (int check = 0; check < CHECKS; check++) begin
            errors[check] = 0;
            checked[check] = 0;
            first_error[check] = "";
        end

    // The detail of a wrong sample is formatted only when it is the first, because the checks run in every cycle.
    function automatic bit judge(input int check, input bit ok);
        checked[check]++;
        if (!ok)
            errors[check]++;
        return ok;
    endfunction

    function automatic void note(input int check, input string detail);
        if (first_error[check] == "")
            first_error[check] = detail;
    endfunction

    // LINKS BY DWELL
    // A link averaged in dwell k is correlated in dwell k + 1, and its calibration tail ends in dwell k + 2.
    bit averaged [MAX_DWELLS];
    int link_set [MAX_DWELLS];

    initial
        for (int dwell = 0; dwell < MAX_DWELLS; dwell++) begin
            averaged[dwell] = 1'b0;
            link_set[dwell] = -1;
        end

    function automatic bit in_range(input int cycle, input int first, input int last);
        return cycle >= first && cycle <= last;
    endfunction

    // Whether the edge that ends a cycle may reach a region. The enable follows the request of the cycle before, so the
    // edges that end cycle 1034, after the last handoff, and cycle 46, after the last output, still arrive.
    function automatic bit edge_allowed(input int region, input int position);
        int dwell;
        int cycle;
        bit link_now;
        bit link_before;
        bit link_tail;

        dwell = position / DWELL;
        cycle = position % DWELL;
        link_now = averaged[dwell];
        link_before = dwell >= 1 && averaged[dwell - 1];
        link_tail = dwell >= 2 && averaged[dwell - 2];
        case (region)
            0: return (link_now && (in_range(cycle, 32, 546) || cycle >= 576)) || (link_before && cycle <= 2);
            1: return link_before && in_range(cycle, 3, 1034);
            default: return !in_range(cycle, 47, 72) && ((link_before && cycle >= 3) || (link_tail && cycle <= 46));
        endcase
    endfunction

    // PER CYCLE CHECKS
    // At the falling edge of clk_core the selects hold their value for the current cycle, and the gated edge
    // counts tell which regions the edge that began it reached.
    int gated_seen [4] = '{0, 0, 0, 0};
    logic [1:0] ct_write_before = 2'b00;
    logic [1:0] ct_read_before = 2'b00;
    int ct_reads [2] = '{0, 0};
    int ct_writes [2] = '{0, 0};
    int sweeps = 0;
    bit tag_open = 1'b0;
    bit tag_loading = 1'b0;
    logic [35:0] tag_expected = '0;
    logic [35:0] tag_offered = '0;

    always @(negedge bench.clk_core) begin
        int position;
        int dwell;
        int cycle;
        bit reached [4];
        bit allowed [3];
        bit ok [3];
        int set_now;
        int set_before;
        bit expected;

        for (int region = 0; region < 4; region++) begin
            reached[region] = limpet_schedule_probe::gated_edges[region] != gated_seen[region];
            gated_seen[region] = limpet_schedule_probe::gated_edges[region];
        end

        position = bench.core_edge - 1;
        if (applies && bench.rst_core_n && position >= 0 && position < MAX_DWELLS * DWELL && !bench.failed) begin
            dwell = position / DWELL;
            cycle = position % DWELL;
            if (bench.sweep_active && dwell >= bench.sweep_first_dwell && dwell < bench.sweep_first_dwell + bench.sweep_dwells
                    && !averaged[dwell]) begin
                averaged[dwell] = 1'b1;
                if ((dwell - bench.sweep_first_dwell + 1) % bench.sweep_links == 0)
                    sweeps++;
            end

            // regional clocks and corner-turn accesses on the edge that ended the cycle before
            if (position >= 1) begin
                // Separate loops, because Verilator 5.046 faulted on a function and a task called in one.
                for (int region = 0; region < 3; region++)
                    allowed[region] = edge_allowed(region, position - 1);
                for (int region = 0; region < 3; region++)
                    ok[region] = judge(region, !reached[region] || allowed[region]);
                for (int region = 0; region < 3; region++)
                    if (!ok[region])
                        note(region, $sformatf("dwell %0d cycle %0d: edge reached the region", (position - 1) / DWELL,
                                               (position - 1) % DWELL));
                if (reached[3]) begin
                    for (int index = 0; index < 2; index++) begin
                        ct_reads[index] += int'(ct_read_before[index]);
                        ct_writes[index] += int'(ct_write_before[index]);
                    end
                    if (!judge(6, ct_read_before != 2'b11))
                        note(6, $sformatf("dwell %0d cycle %0d: both corner-turn macros read", (position - 1) / DWELL,
                                          (position - 1) % DWELL));
                end
            end

            // set of the link, taken from its first write and held to the end of its tail
            if (averaged[dwell] && cycle == 34) begin
                if (avg_write == 8'h0F)
                    link_set[dwell] = 0;
                else if (avg_write == 8'hF0)
                    link_set[dwell] = 1;
                if (!judge(4, link_set[dwell] >= 0))
                    note(4, $sformatf("dwell %0d cycle %0d: write selects %b, one whole set expected", dwell, cycle, avg_write));
                if (dwell >= 1 && averaged[dwell - 1] && link_set[dwell] >= 0)
                    if (!judge(4, link_set[dwell] != link_set[dwell - 1]))
                        note(4, $sformatf("dwell %0d cycle %0d: link written into set %0d, the set of the link before", dwell,
                                          cycle, link_set[dwell]));
            end
            set_now = averaged[dwell] && cycle >= 34 ? link_set[dwell] : -1;
            set_before = dwell >= 1 && averaged[dwell - 1] ? link_set[dwell - 1] : -1;

            // averaging macros, on the ungated clock
            for (int index = 0; index < 8; index++) begin
                expected = (set_now == index / 4 && (in_range(cycle, 34, 545) || cycle >= 578))
                           || (set_before == index / 4 && cycle <= 1);
                if (!judge(4, avg_write[index] == expected))
                    note(4, $sformatf("dwell %0d cycle %0d: avg_mem[%0d] write select %b, schedule %b", dwell, cycle, index,
                                      avg_write[index], expected));
                expected = (set_now == index / 4 && (in_range(cycle, 63, 542) || in_range(cycle, 607, 1086)))
                           || (set_before == index / 4 && in_range(cycle, 4, 1027));
                if (!judge(5, avg_read[index] == expected))
                    note(5, $sformatf("dwell %0d cycle %0d: avg_mem[%0d] read select %b, schedule %b", dwell, cycle, index,
                                      avg_read[index], expected));
            end

            // Link tag in the calibration, every cycle from the edge after the handoff to the last output. It reads the
            // block's own nets, so it is built only on the RTL (SCHEDULE_INSIDE, set by tests/schedule).
`ifdef SCHEDULE_INSIDE
            if (tag_loading) begin
                tag_expected = tag_offered;
                tag_open = 1'b1;
            end
            if (tag_open)
                if (!judge(TAG, bench.dut.cal_tag === tag_expected))
                    note(TAG, $sformatf("dwell %0d cycle %0d: calibration tag %h, handed over %h", dwell, cycle,
                                        bench.dut.cal_tag, tag_expected));
            if (bench.dut.cal_valid && bench.dut.cal_out_ready && bench.dut.cal_lag == 8'd255)
                tag_open = 1'b0;
            tag_loading = bench.dut.corr_valid && bench.dut.corr_ready;
            tag_offered = bench.dut.corr_out_tag;
`endif
        end
        ct_write_before = ct_write;
        ct_read_before = ct_read;
    end

    // VERDICT
    // The last line is the verdict in the bench's own words: BENCH PASS only when the bench and every schedule
    // check that applies passed.
    final begin
        int frames;
        int failed_checks;
        int judged;
        bit ok;
        string detail;

        // Every gate and macro carries exactly one probe, and the four counted regions ran, so that no check
        // passes for want of a probe.
        for (int region = 0; region < 5; region++)
            if (!judge(PROBES, limpet_schedule_probe::gate_probes[region] == 1))
                note(PROBES, $sformatf("%0d probes on the clock gate of region %0d", limpet_schedule_probe::gate_probes[region],
                                       region));
        for (int index = 0; index < 8; index++)
            if (!judge(PROBES, limpet_schedule_probe::avg_probes[index] == 1))
                note(PROBES, $sformatf("%0d probes on avg_mem[%0d]", limpet_schedule_probe::avg_probes[index], index));
        for (int index = 0; index < 2; index++)
            if (!judge(PROBES, limpet_schedule_probe::ct_probes[index] == 1))
                note(PROBES, $sformatf("%0d probes on ct_mem[%0d]", limpet_schedule_probe::ct_probes[index], index));
        for (int region = 0; region < 4; region++)
            if (!judge(PROBES, limpet_schedule_probe::gated_edges[region] > 0))
                note(PROBES, $sformatf("no edge on the gated clock of region %0d", region));

        // Every cell takes one write a snapshot, a value or a zero. A transformed frame adds 16 buffer loads, 16 bins
        // written back and 16 record reads for each of its 32 cells.
        frames = bench.expected_count[1] / 32;
        if (bench.passed && applies) begin
            if (!judge(7, ct_reads[0] + ct_reads[1] == 1024 * frames))
                note(7, $sformatf("%0d and %0d reads for %0d frames, %0d expected", ct_reads[0], ct_reads[1], frames,
                                  1024 * frames));
            if (!judge(7, ct_writes[0] + ct_writes[1] == 32 * sweeps + 512 * frames))
                note(7, $sformatf("%0d and %0d writes for %0d sweeps and %0d frames, %0d expected", ct_writes[0],
                                  ct_writes[1], sweeps, frames, 32 * sweeps + 512 * frames));
            if (!judge(3, enables == 5'b0))
                note(3, $sformatf("enables %b at the end", enables));
        end

        failed_checks = 0;
        judged = 0;
        for (int check = 0; check < CHECKS; check++) begin
`ifndef SCHEDULE_INSIDE
            if (check == TAG) begin
                $display("SCHEDULE NOT BUILT %s: it reads the block's own nets, so only tests/schedule builds it",
                         check_name[check]);
                continue;
            end
`endif
            if (check != PROBES && !applies) begin
                $display("SCHEDULE NOT APPLICABLE %s: %s", check_name[check], departure);
                continue;
            end
            if (check == 7 && count_departure != "") begin
                $display("SCHEDULE NOT APPLICABLE %s: %s", check_name[check], count_departure);
                continue;
            end
            ok = bench.passed && checked[check] > 0 && errors[check] == 0;
            failed_checks += int'(!ok);
            judged++;
            detail = $sformatf("%0d of %0d samples wrong", errors[check], checked[check]);
            if (errors[check] > 0)
                detail = {detail, ", first at ", first_error[check]};
            if (!bench.passed)
                detail = {detail, ", run ended early"};
            $display("SCHEDULE %s %s: %s", ok ? "PASS" : "FAIL", check_name[check], detail);
        end
        $display("SCHEDULE %s records equal the model's", bench.passed ? "PASS" : "FAIL");
        $display("schedule checks in %s: %0d judged, %0d failed", test_name, judged, failed_checks);
        $display("corner-turn accesses: reads %0d and %0d, writes %0d and %0d", ct_reads[0], ct_reads[1], ct_writes[0], ct_writes[1]);
        if (bench.passed && failed_checks == 0)
            $display("BENCH PASS");
        else if (bench.passed)
            $display("BENCH FAIL schedule: %0d schedule checks failed", failed_checks);
        else
            $display("BENCH FAIL schedule: the bench's own run failed");
    end

endmodule
