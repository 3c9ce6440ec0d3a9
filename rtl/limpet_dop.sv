// Doppler engine: corner-turn fill, zero-fill, in-place cell transform and cell records.
module limpet_dop #(
    parameter int TAG_WIDTH = 36
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 flush,
    input  logic [383:0]         cells,          // CELL[i] at [12i+11:12i], {link, lag}
    input  logic [4:0]           links,
    input  logic                 in_valid,
    output logic                 in_ready,
    input  logic [7:0]           in_lag,
    input  logic [31:0]          in_data,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic [1:0]           write_en,
    output logic [8:0]           write_addr,
    output logic [31:0]          write_data,
    output logic [1:0]           read_en,
    output logic [8:0]           read_addr,
    input  logic [63:0]          read_data,
    output logic                 cell_valid,
    input  logic                 cell_ready,
    output logic [4:0]           cell_index,
    output logic [3:0]           cell_bin,
    output logic [15:0]          cell_frame,
    output logic                 cell_unfilled,
    output logic [31:0]          cell_data,
    output logic                 unfilled,
    output logic                 busy
);

    localparam logic [1:0] XFORM_IDLE = 2'd0;
    localparam logic [1:0] XFORM_WAIT = 2'd1;    // zero-fill of the last snapshot still pending
    localparam logic [1:0] XFORM_RUN = 2'd2;

    // Every calibration output is taken at once, so the stream never waits.
    assign in_ready = 1'b1;

    // INPUT REGISTER
    logic        take_valid;
    logic [7:0]  take_lag;
    logic [31:0] take_data;
    logic [3:0]  take_snapshot;
    logic [15:0] take_frame;
    logic        take_sweep_done;
    logic        take_run_end;
    logic [31:0] take_match;
    logic [31:0] in_match;

    // The cell compares run ahead of the input register, so the take stage
    // starts from a match vector and not from 32 twelve-bit compares.
    for (genvar i = 0; i < 32; i++) begin : cell_match
        assign in_match[i] = ({1'b0, in_tag[3:0]} < links) && cells[12*i +: 12] == {in_tag[3:0], in_lag};
    end

    always_ff @(posedge clk) begin
        take_lag <= in_lag;
        take_data <= in_data;
        take_snapshot <= in_tag[15:12];
        take_frame <= in_tag[31:16];
        take_sweep_done <= in_tag[33];
        take_run_end <= in_tag[34];
        take_match <= in_match;
    end

    // CELL MATCH
    logic [31:0] match;
    logic [31:0] match_first;
    logic        match_any;
    logic [4:0]  match_cell;

    assign match = take_match;
    assign match_first = match & ~(match - 32'd1);

    always_comb begin
        match_any = |match;
        match_cell = 5'd0;
        for (int i = 31; i >= 0; i--) begin
            if (match[i]) begin
                match_cell = 5'(i);
            end
        end
    end

    // SNAPSHOT END
    logic        fill_bank;
    logic [31:0] written;
    logic [31:0] written_now;
    logic [31:0] missing;
    logic [31:0] frame_missing;
    logic        snapshot_end;
    logic        frame_end;
    logic        frame_drop;

    assign written_now = written | ((take_valid && match_any) ? match_first : 32'd0);
    assign missing = ~written_now;
    assign snapshot_end = take_valid && take_lag == 8'd255 && take_sweep_done;
    assign frame_end = snapshot_end && take_snapshot == 4'd15;
    assign frame_drop = take_valid && take_lag == 8'd255 && take_run_end && !frame_end;

    // ZERO-FILL QUEUE
    logic [31:0] zero_pending;
    logic [3:0]  zero_snapshot;
    logic        zero_bank;
    logic [4:0]  zero_cell;
    logic        zero_any;

    always_comb begin
        zero_any = |zero_pending;
        zero_cell = 5'd0;
        for (int i = 31; i >= 0; i--) begin
            if (zero_pending[i]) begin
                zero_cell = 5'(i);
            end
        end
    end

    // WRITE PORT
    // Calibration writes win the port, then transform results, then zero-fill.
    logic        result_pending;
    logic [31:0] result_data;
    logic [3:0]  result_bin;
    logic [5:0]  cells_written;
    logic        xform_bank;
    logic        grant_fill;
    logic        grant_result;
    logic        grant_zero;

    assign grant_fill = take_valid && match_any;
    assign grant_result = !grant_fill && result_pending;
    assign grant_zero = !grant_fill && !result_pending && zero_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en <= 2'b00;
        end else if (flush) begin
            write_en <= 2'b00;
        end else if (grant_fill) begin
            write_en <= fill_bank ? 2'b10 : 2'b01;
        end else if (grant_result) begin
            write_en <= xform_bank ? 2'b10 : 2'b01;
        end else if (grant_zero) begin
            write_en <= zero_bank ? 2'b10 : 2'b01;
        end else begin
            write_en <= 2'b00;
        end
    end

    always_ff @(posedge clk) begin
        if (grant_fill) begin
            write_addr <= {take_snapshot, match_cell};
            write_data <= take_data;
        end else if (grant_result) begin
            write_addr <= {result_bin, cells_written[4:0]};
            write_data <= result_data;
        end else if (grant_zero) begin
            write_addr <= {zero_snapshot, zero_cell};
            write_data <= 32'd0;
        end
    end

    // FILL STATE
    logic [31:0] frame_unfilled;      // cells zero-filled in the frame being filled
    logic [1:0]  xform_state;
    logic [15:0] xform_frame;
    logic [31:0] xform_unfilled;
    logic        xform_done;

    assign frame_missing = frame_unfilled | missing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_valid <= 1'b0;
            fill_bank <= 1'b0;
            written <= 32'd0;
            frame_unfilled <= 32'd0;
            zero_pending <= 32'd0;
            zero_snapshot <= 4'd0;
            zero_bank <= 1'b0;
            unfilled <= 1'b0;
            xform_state <= XFORM_IDLE;
            xform_bank <= 1'b0;
            xform_frame <= 16'd0;
            xform_unfilled <= 32'd0;
        end else if (flush) begin
            take_valid <= 1'b0;
            fill_bank <= 1'b0;
            written <= 32'd0;
            frame_unfilled <= 32'd0;
            zero_pending <= 32'd0;
            unfilled <= 1'b0;
            xform_state <= XFORM_IDLE;
        end else begin
            take_valid <= in_valid;
            unfilled <= snapshot_end && (missing != 32'd0);

            if (grant_zero) begin
                zero_pending[zero_cell] <= 1'b0;
            end

            if (frame_drop) begin
                written <= 32'd0;
                frame_unfilled <= 32'd0;
            end else if (snapshot_end) begin
                written <= 32'd0;
                zero_pending <= missing;
                zero_snapshot <= take_snapshot;
                zero_bank <= fill_bank;
                frame_unfilled <= frame_end ? 32'd0 : frame_missing;
            end else if (grant_fill) begin
                written <= written_now;
            end

            if (frame_end) begin
                fill_bank <= !fill_bank;
                xform_bank <= fill_bank;
                xform_frame <= take_frame;
                xform_unfilled <= frame_missing;
                xform_state <= XFORM_WAIT;
            end else if (xform_state == XFORM_WAIT && !zero_any) begin
                xform_state <= XFORM_RUN;
            end else if (xform_state == XFORM_RUN && xform_done) begin
                xform_state <= XFORM_IDLE;
            end
        end
    end

    // READ PORT
    // A read issued with read_en high in cycle t is captured at the end of
    // t + 1, straight from the macro, and used in t + 2.
    logic [63:0] capture;
    logic        read_record;
    logic        flight_valid;
    logic        flight_record;
    logic        ready_valid;
    logic        ready_record;
    logic [31:0] ready_data;
    logic        issue_record;
    logic        issue_load;
    logic [4:0]  record_cell;
    logic [3:0]  record_bin;
    logic        record_left;
    logic [4:0]  load_cell;
    logic [4:0]  load_count;
    logic [2:0]  skid_count;
    logic [2:0]  records_in_flight;
    logic        pop;
    logic        loading;
    logic        terms_left;

    always_ff @(posedge clk) begin
        capture <= read_data;
    end

    assign ready_data = xform_bank ? capture[63:32] : capture[31:0];
    assign records_in_flight = 3'(read_en != 2'b00 && read_record) + 3'(flight_valid && flight_record)
                             + 3'(ready_valid && ready_record);
    assign pop = cell_valid && cell_ready;
    assign issue_record = xform_state == XFORM_RUN && record_left && {1'b0, record_cell} < cells_written
                          && skid_count + records_in_flight - 3'(pop) < 3'd4;
    assign issue_load = xform_state == XFORM_RUN && loading && terms_left && load_count != 5'd16 && !issue_record;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 2'b00;
            read_record <= 1'b0;
            flight_valid <= 1'b0;
            flight_record <= 1'b0;
            ready_valid <= 1'b0;
            ready_record <= 1'b0;
        end else if (flush) begin
            read_en <= 2'b00;
            read_record <= 1'b0;
            flight_valid <= 1'b0;
            flight_record <= 1'b0;
            ready_valid <= 1'b0;
            ready_record <= 1'b0;
        end else begin
            if (issue_record || issue_load) begin
                read_en <= xform_bank ? 2'b10 : 2'b01;
            end else begin
                read_en <= 2'b00;
            end
            read_record <= issue_record;
            flight_valid <= read_en != 2'b00;
            flight_record <= read_record;
            ready_valid <= flight_valid;
            ready_record <= flight_record;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_record) begin
            read_addr <= {record_bin, record_cell};
        end else if (issue_load) begin
            read_addr <= {load_count[3:0], load_cell};
        end
    end

    // INPUT BUFFER
    // Loads shift in at the tail, and each transform term rotates the head
    // back to the tail, so the head walks through x0..x15 once per bin.
    logic [31:0] buffer [16];
    logic        buffer_load;
    logic        term_valid;
    logic [4:0]  loaded;

    assign buffer_load = ready_valid && !ready_record;

    always_ff @(posedge clk) begin
        if (buffer_load || term_valid) begin
            for (int i = 0; i < 15; i++) begin
                buffer[i] <= buffer[i + 1];
            end
            buffer[15] <= buffer_load ? ready_data : buffer[0];
        end
    end

    // TRANSFORM SEQUENCE
    logic [3:0] term_bin;
    logic [3:0] term_step;
    logic [3:0] term_twiddle;

    assign term_valid = xform_state == XFORM_RUN && !loading && terms_left;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loading <= 1'b1;
            load_cell <= 5'd0;
            load_count <= 5'd0;
            loaded <= 5'd0;
            terms_left <= 1'b1;
            term_bin <= 4'd0;
            term_step <= 4'd0;
            term_twiddle <= 4'd0;
        end else if (flush || xform_state != XFORM_RUN) begin
            loading <= 1'b1;
            load_cell <= 5'd0;
            load_count <= 5'd0;
            loaded <= 5'd0;
            terms_left <= 1'b1;
            term_bin <= 4'd0;
            term_step <= 4'd0;
            term_twiddle <= 4'd0;
        end else begin
            if (issue_load) begin
                load_count <= load_count + 5'd1;
            end

            if (buffer_load) begin
                loaded <= loaded + 5'd1;
            end

            if (loading && loaded == 5'd16) begin
                loading <= 1'b0;
            end

            if (term_valid) begin
                term_step <= term_step + 4'd1;
                term_twiddle <= (term_step == 4'd15) ? 4'd0 : term_twiddle + term_bin;
                if (term_step == 4'd15) begin
                    term_bin <= term_bin + 4'd1;
                    if (term_bin == 4'd15) begin
                        loading <= 1'b1;
                        load_count <= 5'd0;
                        loaded <= 5'd0;
                        load_cell <= load_cell + 5'd1;
                        terms_left <= (load_cell != 5'd31);
                    end
                end
            end
        end
    end

    // BIN DATAPATH
    logic        bin_valid;
    logic [31:0] bin_data;

    limpet_dop_dft u_dft (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .in_valid(term_valid),
        .in_first(term_step == 4'd0),
        .in_last(term_step == 4'd15),
        .in_data(buffer[0]),
        .in_twiddle(term_twiddle),
        .out_valid(bin_valid),
        .out_data(bin_data)
    );

    // RESULT WRITE-BACK
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_pending <= 1'b0;
            result_bin <= 4'd0;
            cells_written <= 6'd0;
        end else if (flush || xform_state != XFORM_RUN) begin
            result_pending <= 1'b0;
            result_bin <= 4'd0;
            cells_written <= 6'd0;
        end else begin
            if (bin_valid) begin
                result_pending <= 1'b1;
            end else if (grant_result) begin
                result_pending <= 1'b0;
            end

            if (grant_result) begin
                result_bin <= result_bin + 4'd1;
                if (result_bin == 4'd15) begin
                    cells_written <= cells_written + 6'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (bin_valid) begin
            result_data <= bin_data;
        end
    end

    // RECORD STREAM
    logic [31:0] skid [4];
    logic [1:0]  skid_head;
    logic [1:0]  skid_tail;
    logic [5:0]  present_cell;
    logic [3:0]  present_bin;
    logic        skid_push;

    assign skid_push = ready_valid && ready_record;
    assign xform_done = present_cell == 6'd32;
    assign cell_valid = skid_count != 3'd0;
    assign cell_index = present_cell[4:0];
    assign cell_bin = present_bin;
    assign cell_frame = xform_frame;
    assign cell_unfilled = xform_unfilled[present_cell[4:0]];
    assign cell_data = skid[skid_head];

    always_ff @(posedge clk) begin
        if (skid_push) begin
            skid[skid_tail] <= ready_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_cell <= 5'd0;
            record_bin <= 4'd0;
            record_left <= 1'b1;
            skid_head <= 2'd0;
            skid_tail <= 2'd0;
            skid_count <= 3'd0;
            present_cell <= 6'd0;
            present_bin <= 4'd0;
        end else if (flush || xform_state != XFORM_RUN) begin
            record_cell <= 5'd0;
            record_bin <= 4'd0;
            record_left <= 1'b1;
            skid_head <= 2'd0;
            skid_tail <= 2'd0;
            skid_count <= 3'd0;
            present_cell <= 6'd0;
            present_bin <= 4'd0;
        end else begin
            if (issue_record) begin
                record_bin <= record_bin + 4'd1;
                if (record_bin == 4'd15) begin
                    record_cell <= record_cell + 5'd1;
                    record_left <= (record_cell != 5'd31);
                end
            end

            if (skid_push) begin
                skid_tail <= skid_tail + 2'd1;
            end

            if (pop) begin
                skid_head <= skid_head + 2'd1;
                present_bin <= present_bin + 4'd1;
                if (present_bin == 4'd15) begin
                    present_cell <= present_cell + 6'd1;
                end
            end

            skid_count <= skid_count + 3'(skid_push) - 3'(pop);
        end
    end

    // BUSY
    assign busy = take_valid || write_en != 2'b00 || zero_any || unfilled || xform_state != XFORM_IDLE;

    // CHECKS
    always_ff @(posedge clk) begin
        if (rst_n && !flush) begin
            if (frame_end) begin
                assert (xform_state == XFORM_IDLE)
                else $error("frame complete while the previous frame is still being transformed or sent");
            end
            if (snapshot_end) begin
                assert (!zero_any)
                else $error("snapshot ended before the previous zero-fill finished");
            end
            if (grant_fill && xform_state != XFORM_IDLE) begin
                assert (fill_bank != xform_bank)
                else $error("calibration write into the macro being transformed");
            end
            if (bin_valid) begin
                assert (!result_pending || grant_result)
                else $error("transform result overwritten before its write-back");
            end
            if (buffer_load) begin
                assert (!term_valid)
                else $error("buffer load during a transform term");
            end
            if (skid_push) begin
                assert (skid_count != 3'd4 || pop)
                else $error("record skid buffer overflow");
            end
            if (issue_record) begin
                assert ({1'b0, record_cell} < cells_written)
                else $error("record read of a cell that is not yet written back");
            end
        end
    end

endmodule
