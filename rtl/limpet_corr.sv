// Golay pair correlator, LAGS lags of the averaged link per pass.
module limpet_corr #(
    parameter int LAGS = 16,
    parameter int TAG_WIDTH = 36
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 flush,
    input  logic [10:0]          dwell_cycle,
    input  logic                 corr_run,
    input  logic                 corr_set,
    input  logic [TAG_WIDTH-1:0] tag_in,
    output logic                 read_en,
    output logic                 read_set,
    output logic [7:0]           read_addr,
    input  logic [255:0]         read_data,
    output logic                 out_valid,
    input  logic                 out_ready,
    output logic [7:0]           out_base_lag,
    output logic [LAGS*36-1:0]   out_data,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic                 busy
);

    localparam int PASSES = 256 / LAGS;
    localparam int CHIPS = LAGS + 7;              // chip offsets i - j from -(LAGS-1) to 7
    localparam int GROUP_STEP = LAGS / 8;         // chip groups of eight per pass

    // Chip k of A is (-1)^s(k), of B (-1)^(s(k) xor k7); 1 means negative.
    function automatic logic chip_sign(input logic [7:0] index, input logic sequence_b);
        chip_sign = (^(index[6:0] & index[7:1])) ^ (sequence_b & index[7]);
    endfunction

    // READ SEQUENCE
    logic [9:0] read_count;                       // {pass, word}
    logic       read_final;
    logic       start;

    assign read_final = read_count == 10'(PASSES * 64 - 1);
    assign start = corr_run & ~busy & (dwell_cycle == 11'd3);
    assign read_addr = {2'b00, read_count[5:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
            read_set <= 1'b0;
            read_count <= 10'd0;
        end else if (flush) begin
            read_en <= 1'b0;
            read_count <= 10'd0;
        end else if (start) begin
            read_en <= 1'b1;
            read_set <= corr_set;
            read_count <= 10'd0;
        end else if (read_en) begin
            read_count <= read_count + 10'd1;
            if (read_final) begin
                read_en <= 1'b0;
            end
        end
    end

    // STAGE CONTROL
    logic       fetch_valid;
    logic [5:0] fetch_word;
    logic [3:0] fetch_pass;
    logic       capture_valid;
    logic [5:0] capture_word;
    logic [3:0] capture_pass;
    logic       pair_valid;
    logic       pair_first;
    logic       pair_last;
    logic [3:0] pair_pass;
    logic       sum_valid;
    logic       sum_first;
    logic       sum_last;
    logic [3:0] sum_pass;
    logic       term_valid;
    logic       term_first;
    logic       term_last;
    logic [3:0] term_pass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            capture_valid <= 1'b0;
            pair_valid <= 1'b0;
            sum_valid <= 1'b0;
            term_valid <= 1'b0;
        end else if (flush) begin
            fetch_valid <= 1'b0;
            capture_valid <= 1'b0;
            pair_valid <= 1'b0;
            sum_valid <= 1'b0;
            term_valid <= 1'b0;
        end else begin
            fetch_valid <= read_en;
            capture_valid <= fetch_valid;
            pair_valid <= capture_valid;
            sum_valid <= pair_valid;
            term_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        fetch_word <= read_count[5:0];
        fetch_pass <= read_count[9:6];
        capture_word <= fetch_word;
        capture_pass <= fetch_pass;
        pair_first <= capture_word == 6'd0;
        pair_last <= capture_word == 6'd63;
        pair_pass <= capture_pass;
        sum_first <= pair_first;
        sum_last <= pair_last;
        sum_pass <= pair_pass;
        term_first <= sum_first;
        term_last <= sum_last;
        term_pass <= sum_pass;
    end

    // CAPTURE BANK
    // Macro data is valid only from the falling edge, so nothing but the set mux may sit in front of this bank.
    logic [127:0] capture_data;

    always_ff @(posedge clk) begin
        capture_data <= read_set ? read_data[255:128] : read_data[127:0];
    end

    // PAIR SUMS AND DIFFERENCES
    // Every lag adds a sample pair as one of x0 + x1, x0 - x1 or their negations, so these are formed once here.
    logic signed [9:0] pair_plus [4][2];
    logic signed [9:0] pair_minus [4][2];
    logic signed [9:0] pair_plus_neg [4][2];
    logic signed [9:0] pair_minus_neg [4][2];

    for (genvar m = 0; m < 4; m++) begin : pair
        for (genvar c = 0; c < 2; c++) begin : part
            logic signed [7:0] first;
            logic signed [7:0] second;

            assign first = capture_data[32*m + 8*c +: 8];
            assign second = capture_data[32*m + 16 + 8*c +: 8];

            always_ff @(posedge clk) begin
                pair_plus[m][c] <= 10'(first) + 10'(second);
                pair_minus[m][c] <= 10'(first) - 10'(second);
                pair_plus_neg[m][c] <= -10'(first) - 10'(second);
                pair_minus_neg[m][c] <= 10'(second) - 10'(first);
            end
        end
    end

    // CHIP WINDOW
    // Lag j and sample i use chip 8w - pass*LAGS + i - j, so one window of LAGS + 7 chips serves all lags.
    logic [4:0]       chip_group;
    logic [CHIPS-1:0] chip_window;

    assign chip_group = capture_word[4:0] - 5'(capture_pass * GROUP_STEP);

    for (genvar e = 0; e < CHIPS; e++) begin : chip
        localparam int OFFSET = e - (LAGS - 1);
        localparam logic [7:0] OFFSET_BITS = 8'(OFFSET);
        logic [7:0] index;

        assign index = {chip_group + OFFSET_BITS[7:3], OFFSET_BITS[2:0]};

        always_ff @(posedge clk) begin
            chip_window[e] <= chip_sign(index, capture_word[5]);
        end
    end

    // LAG LANES
    logic signed [17:0] accumulator [LAGS][2];

    for (genvar j = 0; j < LAGS; j++) begin : lane
        for (genvar c = 0; c < 2; c++) begin : part
            logic signed [9:0]  choice [4];
            logic signed [10:0] half_sum [2];
            logic signed [11:0] term;

            for (genvar m = 0; m < 4; m++) begin : select
                logic [1:0] signs;

                assign signs = {chip_window[2*m - j + LAGS - 1], chip_window[2*m + 1 - j + LAGS - 1]};

                always_comb begin
                    case (signs)
                        2'b00:   choice[m] = pair_plus[m][c];
                        2'b01:   choice[m] = pair_minus[m][c];
                        2'b10:   choice[m] = pair_minus_neg[m][c];
                        default: choice[m] = pair_plus_neg[m][c];
                    endcase
                end
            end

            always_ff @(posedge clk) begin
                half_sum[0] <= choice[0] + choice[1];
                half_sum[1] <= choice[2] + choice[3];
                term <= half_sum[0] + half_sum[1];
                if (term_valid) begin
                    accumulator[j][c] <= term_first ? 18'(term) : accumulator[j][c] + 18'(term);
                end
            end
        end

        assign out_data[36*j +: 36] = {accumulator[j][1], accumulator[j][0]};
    end

    // HANDOFF
    // The calibration takes every pass on the cycle it is offered, so the accumulators are the output register.
    logic final_handoff;

    assign final_handoff = out_base_lag == 8'(256 - LAGS);
    assign out_tag = tag_in;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_base_lag <= 8'd0;
            busy <= 1'b0;
        end else if (flush) begin
            out_valid <= 1'b0;
            out_base_lag <= 8'd0;
            busy <= 1'b0;
        end else begin
            if (term_valid && term_last) begin
                out_valid <= 1'b1;
                out_base_lag <= 8'(term_pass * LAGS);
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end

            if (start) begin
                busy <= 1'b1;
            end else if (out_valid && out_ready && final_handoff) begin
                busy <= 1'b0;
            end
        end
    end

    // DESIGN INTENT
    always_ff @(posedge clk) begin
        if (rst_n && !flush) begin
            if (out_valid) begin
                handoff_never_waits: assert (out_ready);
            end

            if (corr_run && dwell_cycle == 11'd3) begin
                previous_link_done: assert (!busy);
            end

            if (read_en) begin
                read_inside_window: assert (dwell_cycle >= 11'd4 && dwell_cycle <= 11'd1060);
            end
        end
    end

endmodule
