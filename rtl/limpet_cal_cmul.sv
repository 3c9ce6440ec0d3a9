// Complex multiplier lane of the calibration FIR, three real products over four stages.
module limpet_cal_cmul (
    input  logic               clk,
    input  logic signed [17:0] data_real,
    input  logic signed [17:0] data_imag,
    input  logic signed [15:0] coef_real,
    input  logic signed [15:0] coef_imag,
    output logic signed [35:0] product_real,
    output logic signed [35:0] product_imag
);

    // OPERANDS
    // real = cr (dr + di) - di (cr + ci) and imag = cr (dr + di) + dr (ci - cr), one multiplier fewer than the plain form.
    logic signed [17:0] data_real_q;
    logic signed [17:0] data_imag_q;
    logic signed [18:0] data_sum_q;
    logic signed [15:0] coef_real_q;
    logic signed [16:0] coef_sum_q;
    logic signed [16:0] coef_diff_q;

    always_ff @(posedge clk) begin
        data_real_q <= data_real;
        data_imag_q <= data_imag;
        data_sum_q <= data_real + data_imag;
        coef_real_q <= coef_real;
        coef_sum_q <= coef_real + coef_imag;
        coef_diff_q <= coef_imag - coef_real;
    end

    // PARTIAL PRODUCTS
    // Each coefficient is split at bit 8 so that a stage holds one 9-row multiplier instead of one 17-row multiplier.
    logic signed [8:0]  common_low;
    logic signed [7:0]  common_high;
    logic signed [8:0]  imag_low;
    logic signed [8:0]  imag_high;
    logic signed [8:0]  real_low;
    logic signed [8:0]  real_high;
    logic signed [27:0] common_low_q;
    logic signed [26:0] common_high_q;
    logic signed [26:0] imag_low_q;
    logic signed [26:0] imag_high_q;
    logic signed [26:0] real_low_q;
    logic signed [26:0] real_high_q;

    assign common_low = signed'({1'b0, coef_real_q[7:0]});
    assign common_high = signed'(coef_real_q[15:8]);
    assign imag_low = signed'({1'b0, coef_diff_q[7:0]});
    assign imag_high = signed'(coef_diff_q[16:8]);
    assign real_low = signed'({1'b0, coef_sum_q[7:0]});
    assign real_high = signed'(coef_sum_q[16:8]);

    always_ff @(posedge clk) begin
        common_low_q <= data_sum_q * common_low;
        common_high_q <= data_sum_q * common_high;
        imag_low_q <= data_real_q * imag_low;
        imag_high_q <= data_real_q * imag_high;
        real_low_q <= data_imag_q * real_low;
        real_high_q <= data_imag_q * real_high;
    end

    // PRODUCTS
    logic signed [35:0] common_q;
    logic signed [35:0] imag_q;
    logic signed [35:0] real_q;

    always_ff @(posedge clk) begin
        common_q <= (36'(common_high_q) <<< 8) + 36'(common_low_q);
        imag_q <= (36'(imag_high_q) <<< 8) + 36'(imag_low_q);
        real_q <= (36'(real_high_q) <<< 8) + 36'(real_low_q);
    end

    // COMPLEX RESULT
    always_ff @(posedge clk) begin
        product_real <= common_q - real_q;
        product_imag <= common_q + imag_q;
    end

endmodule
