// Output unit: record framing of link and cell results into the result FIFO.
module limpet_out #(
    parameter int TAG_WIDTH = 36,
    parameter int LAGS = 16
) (
    input  logic                 clk,
    input  logic                 clk_free,
    input  logic                 rst_n,
    input  logic                 scan_mode,
    input  logic                 flush,
    input  logic [10:0]          dwell_cycle,
    input  logic                 link_valid,
    output logic                 link_ready,
    input  logic [7:0]           link_lag,
    input  logic [31:0]          link_data,
    input  logic [TAG_WIDTH-1:0] link_tag,
    input  logic                 cell_valid,
    output logic                 cell_ready,
    input  logic [4:0]           cell_index,
    input  logic [3:0]           cell_bin,
    input  logic [15:0]          cell_frame,
    input  logic                 cell_unfilled,
    input  logic [31:0]          cell_data,
    output logic                 lost_word,
    output logic                 lost_record,
    output logic                 host_reset,
    output logic                 busy,
    input  logic                 clk_host,
    input  logic                 host_rst_n,
    output logic [31:0]          res_data,
    output logic                 res_valid,
    output logic                 res_last,
    input  logic                 res_ready
);

    // A cell record of 18 words can hold up link words arriving every
    // 64 / LAGS cycles; the lag 0 entry also needs two write cycles.
    localparam int HOLD_DEPTH = (18 * LAGS + 63) / 64 + 1;
    localparam int HOLD_BITS = $clog2(HOLD_DEPTH + 1);

    localparam logic [2:0] WRITE_IDLE = 3'd0;
    localparam logic [2:0] WRITE_LINK = 3'd1;
    localparam logic [2:0] WRITE_LINK_END = 3'd2;
    localparam logic [2:0] WRITE_CELL = 3'd3;
    localparam logic [2:0] WRITE_CELL_END = 3'd4;

    // Calibration outputs are always taken, so the stream never waits.
    assign link_ready = 1'b1;

    // RESULT FIFO
    logic        fifo_write;
    logic [32:0] fifo_word;
    logic        fifo_open;
    logic        fifo_space;
    logic        fifo_room;
    logic        host_toggle;

    limpet_out_fifo u_fifo (
        .clk(clk),
        .clk_free(clk_free),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .write_en(fifo_write),
        .write_word(fifo_word),
        .write_open(fifo_open),
        .write_space(fifo_space),
        .write_room(fifo_room),
        .host_toggle(host_toggle),
        .clk_host(clk_host),
        .host_rst_n(host_rst_n),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_last(res_last),
        .res_ready(res_ready)
    );

    // HOLDING BUFFER
    logic [33:0]          hold [HOLD_DEPTH];    // {lag 0, lag 255, data}
    logic [HOLD_BITS-1:0] hold_head;
    logic [HOLD_BITS-1:0] hold_tail;
    logic [HOLD_BITS-1:0] hold_count;
    logic                 hold_push;
    logic                 hold_pop;
    logic                 hold_first;
    logic                 hold_final;
    logic [31:0]          hold_data;
    logic                 discard;              // rest of a flushed link
    logic                 link_first;

    assign link_first = link_lag == 8'd0;
    assign hold_push = link_valid && !flush && (link_first || !discard);
    assign {hold_first, hold_final, hold_data} = hold[hold_head];

    always_ff @(posedge clk) begin
        if (hold_push) begin
            hold[hold_tail] <= {link_first, link_lag == 8'd255, link_data};
        end
    end

    // LINK TAG
    logic [3:0]  tag_link;
    logic [7:0]  tag_select;
    logic [15:0] tag_sweep;
    logic        tag_damaged;
    logic        tag_aborted;

    always_ff @(posedge clk) begin
        if (hold_push && link_first) begin
            tag_link <= link_tag[3:0];
            tag_select <= link_tag[11:4];
            tag_sweep <= link_tag[27:12];
            tag_damaged <= link_tag[32];
            tag_aborted <= link_tag[35];
        end
    end

    // GAP RULE
    // At most three cell records go between link records. The gap is about 67
    // cycles at LAGS = 16, and with only two a gap the 32 records of a frame of
    // a one-link table would need every gap of the next frame, which then
    // completes before the last of them has left. A dwell with no link record
    // also counts as a gap, so records still leave after a run ends.
    localparam logic [1:0] GAP_RECORDS = 2'd3;

    logic [1:0] gap_records;
    logic       link_in_dwell;
    logic       dwell_end;

    assign dwell_end = dwell_cycle == 11'd1087;

    // WRITER
    logic [2:0]  write_state;
    logic        record_skip;        // not started, nothing written
    logic        record_dead;        // cut by a host reset, nothing more written
    logic        record_lost;        // data words dropped for lack of space
    logic        record_unfilled;
    logic [8:0]  record_count;
    logic        record_live;
    logic        start_link;
    logic        start_cell;
    logic        start_ok;
    logic        data_step;
    logic        data_valid;
    logic [31:0] data_word;
    logic        data_last;
    logic        data_write;
    logic        end_step;
    logic        end_aborted;
    logic        record_cut;
    logic        end_write;
    logic [1:0]  end_kind;
    logic [31:0] trailer;
    logic        drop_word;
    logic        drop_record;

    assign record_live = !record_skip && !record_dead && fifo_open;
    assign start_ok = fifo_open && fifo_space;
    assign start_link = write_state == WRITE_IDLE && !flush && hold_count != '0 && hold_first;
    assign start_cell = write_state == WRITE_IDLE && !flush && hold_count == '0 && cell_valid
                        && gap_records != GAP_RECORDS;
    assign cell_ready = write_state == WRITE_CELL && !flush;

    assign data_valid = (write_state == WRITE_LINK && hold_count != '0) || (write_state == WRITE_CELL && cell_valid);
    assign data_step = data_valid && !flush;
    assign data_word = (write_state == WRITE_CELL) ? cell_data : hold_data;
    assign data_last = (write_state == WRITE_CELL) ? cell_bin == 4'd15 : hold_final;
    assign data_write = data_step && record_live && !record_lost && fifo_space;

    assign end_aborted = flush && (write_state != WRITE_IDLE);
    assign end_step = write_state == WRITE_LINK_END || write_state == WRITE_CELL_END || end_aborted;
    assign end_write = end_step && record_live;
    assign end_kind = (write_state == WRITE_CELL || write_state == WRITE_CELL_END) ? 2'd2 : 2'd1;
    // A record cut by an abort has lost its remaining words, so it carries the lost flag as well.
    assign record_cut = tag_aborted && end_kind == 2'd1 || flush;
    assign trailer = {4'hF, 2'b00, end_kind, 4'h0,
                      record_unfilled && end_kind == 2'd2, record_cut,
                      record_lost || record_cut, tag_damaged && end_kind == 2'd1, 7'd0, record_count};

    // A stray word outside a link record is dropped without a count.
    assign hold_pop = hold_count != '0 && !flush
                      && ((write_state == WRITE_LINK) || (write_state == WRITE_IDLE && !hold_first));

    assign drop_word = data_step && !record_skip && !(data_write);
    assign drop_record = (start_link || start_cell) && !start_ok;

    always_comb begin
        fifo_write = 1'b0;
        fifo_word = {1'b0, data_word};
        if (end_step) begin
            fifo_write = end_write;
            fifo_word = {1'b1, trailer};
        end else if (start_link) begin
            fifo_write = start_ok;
            fifo_word = {1'b0, 4'h1, tag_link, tag_select, tag_sweep};
        end else if (start_cell) begin
            fifo_write = start_ok;
            fifo_word = {1'b0, 4'h2, 4'h0, 3'd0, cell_index, cell_frame};
        end else if (data_step) begin
            fifo_write = data_write;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_state <= WRITE_IDLE;
            record_skip <= 1'b0;
            record_dead <= 1'b0;
            record_lost <= 1'b0;
            record_unfilled <= 1'b0;
            record_count <= 9'd0;
            hold_head <= '0;
            hold_tail <= '0;
            hold_count <= '0;
            discard <= 1'b0;
            gap_records <= 2'd0;
            link_in_dwell <= 1'b0;
        end else begin
            // Records cut by a host reset
            if (write_state != WRITE_IDLE && !fifo_open) begin
                record_dead <= 1'b1;
            end

            if (start_link || start_cell) begin
                record_skip <= !start_ok;
                record_dead <= 1'b0;
                record_lost <= 1'b0;
                record_count <= 9'd0;
                record_unfilled <= cell_unfilled;
            end else if (data_step) begin
                if (data_write) begin
                    record_count <= record_count + 9'd1;
                end else if (record_live) begin
                    record_lost <= 1'b1;
                end
            end

            case (write_state)
                WRITE_IDLE: begin
                    if (start_link) begin
                        write_state <= WRITE_LINK;
                    end else if (start_cell) begin
                        write_state <= WRITE_CELL;
                    end
                end
                WRITE_LINK: begin
                    if (data_step && data_last) begin
                        write_state <= WRITE_LINK_END;
                    end
                end
                WRITE_CELL: begin
                    if (data_step && data_last) begin
                        write_state <= WRITE_CELL_END;
                    end
                end
                default: begin
                    write_state <= WRITE_IDLE;
                end
            endcase

            if (end_aborted) begin
                write_state <= WRITE_IDLE;
            end

            // Holding buffer pointers
            if (flush) begin
                hold_head <= '0;
                hold_tail <= '0;
                hold_count <= '0;
                discard <= 1'b1;
            end else begin
                if (hold_push) begin
                    hold_tail <= (hold_tail == HOLD_BITS'(HOLD_DEPTH - 1)) ? '0 : hold_tail + 1'b1;
                end
                if (hold_pop) begin
                    hold_head <= (hold_head == HOLD_BITS'(HOLD_DEPTH - 1)) ? '0 : hold_head + 1'b1;
                end
                hold_count <= hold_count + HOLD_BITS'(hold_push) - HOLD_BITS'(hold_pop);
                if (hold_push && link_first) begin
                    discard <= 1'b0;
                end
            end

            // Gap count
            if (start_link) begin
                gap_records <= 2'd0;
            end else if (dwell_end && !link_in_dwell) begin
                gap_records <= 2'd0;
            end else if (start_cell) begin
                gap_records <= gap_records + 2'd1;
            end

            if (dwell_end) begin
                link_in_dwell <= hold_push && link_first;
            end else if (hold_push && link_first) begin
                link_in_dwell <= 1'b1;
            end
        end
    end

    // EVENTS
    logic host_toggle_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_word <= 1'b0;
            lost_record <= 1'b0;
            host_reset <= 1'b0;
            host_toggle_seen <= 1'b0;
        end else begin
            lost_word <= drop_word;
            lost_record <= drop_record;
            host_reset <= host_toggle != host_toggle_seen;
            host_toggle_seen <= host_toggle;
        end
    end

    assign busy = write_state != WRITE_IDLE || hold_count != '0 || host_toggle != host_toggle_seen
                  || lost_word || lost_record || host_reset;

    // CHECKS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            if (link_valid) begin
                assert (hold_count != HOLD_BITS'(HOLD_DEPTH) || hold_pop)
                else $error("link word arrived with the holding buffer full");
            end
            if (hold_push && link_first) begin
                assert (write_state != WRITE_LINK && write_state != WRITE_LINK_END && hold_count == '0)
                else $error("a link starts while the previous link record is still open");
            end
            if (end_write) begin
                assert (fifo_room)
                else $error("no entry left for a trailer");
            end
            if (start_cell) begin
                assert (cell_bin == 4'd0)
                else $error("a cell record must begin with bin 0");
            end
        end
    end

endmodule
