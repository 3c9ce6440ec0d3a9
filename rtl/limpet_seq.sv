// Sequencer: dwell schedule, sweep state, link tags, region clock enables and status.
module limpet_seq #(
    parameter int LAGS = 16,
    parameter int TAG_WIDTH = 36
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 rst_sync_n,
    input  logic                 cfg_reset_n,
    input  logic                 run,
    input  logic [4:0]           links,
    input  logic [127:0]         link_select,
    input  logic                 adc_valid,
    input  logic [5:1]           status_clear,
    output logic [7:0]           sw_sel,
    output logic [10:0]          dwell_cycle,
    output logic                 avg_run,
    output logic                 avg_set,
    output logic                 corr_run,
    output logic                 corr_set,
    output logic [TAG_WIDTH-1:0] corr_tag,
    output logic                 flush,
    input  logic                 avg_busy,
    input  logic                 corr_busy,
    input  logic                 cal_busy,
    input  logic                 dop_busy,
    input  logic                 out_busy,
    input  logic                 dop_unfilled,
    input  logic                 out_lost_word,
    input  logic                 out_lost_record,
    input  logic                 out_host_reset,
    output logic                 en_avg,
    output logic                 en_corr,
    output logic                 en_cal,
    output logic                 en_dop,
    output logic                 en_out,
    output logic                 busy,
    output logic [5:1]           status_flags,
    output logic [15:0]          loss_words,
    output logic [15:0]          loss_records,
    output logic [15:0]          sweep_count
);

    localparam logic [10:0] DWELL_LAST = 11'd1087;
    localparam logic [2:0]  FLUSH_LAST = 3'd7;    // flush lasts eight cycles

    // DWELL COUNTER
    logic dwell_end;
    logic summed;

    assign dwell_end = dwell_cycle == DWELL_LAST;
    assign summed = (dwell_cycle[10:5] != 6'd0) && (dwell_cycle[10:5] != 6'd17);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_cycle <= 11'd0;
        end else if (dwell_end) begin
            dwell_cycle <= 11'd0;
        end else begin
            dwell_cycle <= dwell_cycle + 11'd1;
        end
    end

    // ABORT
    // An abort fires once per configuration reset, so a region still draining after the flush cannot restart it.
    logic       abort;
    logic       abort_seen;
    logic       active;
    logic [2:0] flush_count;

    assign abort = ~cfg_reset_n & active & ~abort_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_seen <= 1'b0;
        end else if (cfg_reset_n) begin
            abort_seen <= 1'b0;
        end else if (abort) begin
            abort_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush <= 1'b0;
            flush_count <= 3'd0;
        end else if (abort) begin
            flush <= 1'b1;
            flush_count <= FLUSH_LAST;
        end else if (flush_count != 3'd0) begin
            flush_count <= flush_count - 3'd1;
        end else begin
            flush <= 1'b0;
        end
    end

    // SWEEP STATE
    logic        run_held;        // run has stayed set since the sweep started
    logic [3:0]  link_index;
    logic [3:0]  link_next;
    logic [19:0] sweep_number;
    logic        link_damaged;
    logic        sample_lost;
    logic        damaged_now;
    logic        last_link;
    logic        sweep_continue;
    logic        sweep_start;
    logic        link_start;

    assign last_link = {1'b0, link_index} == (links - 5'd1);
    assign sweep_continue = avg_run & run_held & run;
    assign sweep_start = ~avg_run & run & ~active;
    assign link_start = sweep_continue | sweep_start;
    assign link_next = (avg_run & ~last_link) ? link_index + 4'd1 : 4'd0;

    assign sample_lost = avg_run & summed & ~adc_valid;
    assign damaged_now = link_damaged | sample_lost;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_held <= 1'b0;
        end else begin
            run_held <= run & (run_held | (dwell_end & sweep_start));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_damaged <= 1'b0;
        end else begin
            link_damaged <= damaged_now & ~dwell_end;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            avg_run <= 1'b0;
            avg_set <= 1'b0;
            link_index <= 4'd0;
            sw_sel <= 8'd0;
        end else if (abort) begin
            avg_run <= 1'b0;
        end else if (dwell_end) begin
            avg_run <= link_start;
            avg_set <= avg_set ^ link_start;
            if (link_start) begin
                link_index <= link_next;
                sw_sel <= link_select[8*link_next +: 8];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_number <= 20'd0;
        end else if (dwell_end & sweep_start) begin
            sweep_number <= 20'd0;
        end else if (dwell_end & avg_run & last_link) begin
            sweep_number <= sweep_number + 20'd1;
        end
    end

    // CORRELATOR HANDOVER
    // The link tag is decided at the end of the averaging dwell, when damage, sweep end and run end are known.
    logic [35:0] link_tag;

    assign link_tag = {1'b0, ~sweep_continue, last_link, damaged_now, sweep_number, sw_sel, link_index};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_run <= 1'b0;
            corr_set <= 1'b0;
            corr_tag <= '0;
        end else if (abort) begin
            corr_run <= 1'b0;
            corr_tag[35] <= 1'b1;
        end else if (dwell_end) begin
            corr_run <= avg_run;
            corr_set <= avg_set;
            corr_tag <= TAG_WIDTH'(link_tag);
        end
    end

    // The correlation dwell counts as busy only until the correlator's own busy is up, so that busy can fall once
    // the last record is written even when the correlation ends well inside the dwell.
    logic corr_started;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_started <= 1'b0;
        end else if (abort || dwell_end) begin
            corr_started <= 1'b0;
        end else if (corr_busy) begin
            corr_started <= 1'b1;
        end
    end

    // REGION CLOCK ENABLES
    // The averager window opens one cycle before the first sample of a summed sequence, and its busy covers the
    // write tail. The correlator gets cycles 2 and 3 so that its own busy is up before the schedule lets go.
    logic avg_window;
    logic corr_window;
    logic force_on;
    logic en_dop_last;
    logic en_out_last;

    assign avg_window = avg_run && (((dwell_cycle >= 11'd31) && (dwell_cycle <= 11'd543)) || (dwell_cycle >= 11'd575));
    assign corr_window = corr_run && ((dwell_cycle == 11'd2) || (dwell_cycle == 11'd3));
    assign force_on = flush | abort;

    // Passes reach the calibration at cycle 73 + 64p. Its clock is asked for in the two cycles ahead of each handoff,
    // covering the handoff edge and the next one until its own busy takes over, so it may stop between the last
    // output of a link and the first pass of the next without losing the edge after a handoff.
    logic handoff_next;

    assign handoff_next = corr_busy && (dwell_cycle[5:1] == 5'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            en_avg <= 1'b0;
            en_corr <= 1'b0;
            en_cal <= 1'b0;
            en_dop <= 1'b0;
            en_out <= 1'b0;
            en_dop_last <= 1'b0;
            en_out_last <= 1'b0;
        end else begin
            en_avg <= force_on | avg_window | avg_busy;
            en_corr <= force_on | corr_window | corr_busy;
            en_cal <= force_on | handoff_next | cal_busy;
            en_dop <= force_on | cal_busy | dop_busy;
            en_out <= force_on | cal_busy | dop_busy | out_busy;
            en_dop_last <= en_dop;
            en_out_last <= en_out;
        end
    end

    // STATUS
    // Region event pulses count only after an edge that reached the region, since a stopped region holds them.
    logic       unfilled_event;
    logic       lost_word_event;
    logic       lost_record_event;
    logic       host_reset_event;
    logic [5:1] flag_set;
    logic       sweep_complete;
    logic       busy_next;

    assign unfilled_event = dop_unfilled & en_dop_last;
    assign lost_word_event = out_lost_word & en_out_last;
    assign lost_record_event = out_lost_record & en_out_last;
    assign host_reset_event = out_host_reset & en_out_last;
    assign flag_set = {host_reset_event, unfilled_event, abort, lost_word_event | lost_record_event, sample_lost};

    assign sweep_complete = dwell_end & avg_run & last_link & ~abort;
    assign busy_next = avg_run | (corr_run & ~corr_started) | avg_busy | corr_busy | cal_busy | dop_busy | out_busy | flush | abort;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            status_flags <= 5'd0;
            loss_words <= 16'd0;
            loss_records <= 16'd0;
            sweep_count <= 16'd0;
            active <= 1'b0;
        end else begin
            status_flags <= (status_flags & ~status_clear) | flag_set;

            if (status_clear[2]) begin
                loss_words <= {15'd0, lost_word_event};
                loss_records <= {15'd0, lost_record_event};
            end else begin
                loss_words <= loss_words + {15'd0, lost_word_event & ~(&loss_words)};
                loss_records <= loss_records + {15'd0, lost_record_event & ~(&loss_records)};
            end

            if (dwell_end & sweep_start) begin
                sweep_count <= 16'd0;
            end else begin
                sweep_count <= sweep_count + {15'd0, sweep_complete};
            end

            active <= busy_next;
        end
    end

    assign busy = active;

    // CHECKS
    logic avg_idle_window;

    assign avg_idle_window = ((dwell_cycle >= 11'd3) && (dwell_cycle <= 11'd31)) || ((dwell_cycle >= 11'd547) && (dwell_cycle <= 11'd575));

    always @(posedge clk) begin
        if (rst_n) begin
            assert (dwell_cycle <= DWELL_LAST);
            assert (!(avg_run && corr_run) || (avg_set != corr_set));
            assert (!flush || (en_avg && en_corr && en_cal && en_dop && en_out));
            assert (!avg_busy || en_avg);
            assert (!avg_busy || !avg_idle_window);
            assert (!avg_run || ((links != 5'd0) && (links <= 5'd16)));
        end
    end

endmodule
