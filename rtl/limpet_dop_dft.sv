// Exact 16-point transform datapath, one input term a cycle and one bin every 16.
module limpet_dop_dft (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        in_valid,
    input  logic        in_first,       // term s = 0 of a bin
    input  logic        in_last,        // term s = 15 of a bin
    input  logic [31:0] in_data,        // {Q, I}
    input  logic [3:0]  in_twiddle,     // s * k mod 16
    output logic        out_valid,
    output logic [31:0] out_data        // {Q, I}, rounded and saturated
);

    // The twiddle table obeys W[m + 4] = -j W[m] exactly, so each term is the
    // input turned by a quarter-turn multiple and added to one of four sums
    // z0..z3. The bin is then z0 W[0] + z1 W[1] + z2 W[2] + z3 W[3], formed
    // from six pre-added values times the constants 15137, 6270 and 11585 as
    // sixteen shifted additions. All sums are exact, so the result equals the
    // direct 36-bit sum bit for bit, and no multiplier is needed.

    // TERM REGISTER
    logic               term_valid;
    logic               term_first;
    logic               term_last;
    logic [1:0]         term_quarter;
    logic [1:0]         term_class;
    logic signed [15:0] term_real;
    logic signed [15:0] term_imag;

    always_ff @(posedge clk) begin
        term_first <= in_first;
        term_last <= in_last;
        term_quarter <= in_twiddle[3:2];
        term_class <= in_twiddle[1:0];
        term_real <= in_data[15:0];
        term_imag <= in_data[31:16];
    end

    // QUARTER TURN
    logic signed [16:0] turned_real;
    logic signed [16:0] turned_imag;

    always_comb begin
        case (term_quarter)
            2'd0: begin
                turned_real = 17'(term_real);
                turned_imag = 17'(term_imag);
            end
            2'd1: begin
                turned_real = 17'(term_imag);
                turned_imag = -17'(term_real);
            end
            2'd2: begin
                turned_real = -17'(term_real);
                turned_imag = -17'(term_imag);
            end
            default: begin
                turned_real = -17'(term_imag);
                turned_imag = 17'(term_real);
            end
        endcase
    end

    // CLASS SUMS
    logic signed [20:0] sum_real [4];
    logic signed [20:0] sum_imag [4];
    logic               sums_done;

    for (genvar c = 0; c < 4; c++) begin : class_sum
        always_ff @(posedge clk) begin
            if (term_valid && term_first) begin
                sum_real[c] <= (term_class == c) ? 21'(turned_real) : 21'sd0;
                sum_imag[c] <= (term_class == c) ? 21'(turned_imag) : 21'sd0;
            end else if (term_valid && term_class == c) begin
                sum_real[c] <= sum_real[c] + 21'(turned_real);
                sum_imag[c] <= sum_imag[c] + 21'(turned_imag);
            end
        end
    end

    // PRE-ADDED OPERANDS
    logic signed [21:0] operand_real [4];
    logic signed [21:0] operand_imag [4];

    always_ff @(posedge clk) begin
        if (sums_done) begin
            operand_real[0] <= 22'(sum_real[1]) + 22'(sum_imag[3]);
            operand_real[1] <= 22'(sum_imag[1]) + 22'(sum_real[3]);
            operand_real[2] <= 22'(sum_real[2]) + 22'(sum_imag[2]);
            operand_real[3] <= 22'(sum_real[0]);
            operand_imag[0] <= 22'(sum_imag[1]) - 22'(sum_real[3]);
            operand_imag[1] <= 22'(sum_imag[3]) - 22'(sum_real[1]);
            operand_imag[2] <= 22'(sum_imag[2]) - 22'(sum_real[2]);
            operand_imag[3] <= 22'(sum_imag[0]);
        end
    end

    // SHIFT-ADD SCHEDULE
    // 15137 = 2^14 - 2^10 - 2^8 + 2^5 + 1, 6270 = 2^13 - 2^11 + 2^7 - 2,
    // 11585 = 2^13 + 2^12 - 2^10 + 2^8 + 2^6 + 1, and z0 takes 2^14.
    logic       step_active;
    logic [3:0] step;
    logic [1:0] step_operand;
    logic [3:0] step_shift;
    logic       step_negate;

    always_comb begin
        case (step)
            4'd0:    {step_operand, step_shift, step_negate} = {2'd0, 4'd14, 1'b0};
            4'd1:    {step_operand, step_shift, step_negate} = {2'd0, 4'd10, 1'b1};
            4'd2:    {step_operand, step_shift, step_negate} = {2'd0, 4'd8,  1'b1};
            4'd3:    {step_operand, step_shift, step_negate} = {2'd0, 4'd5,  1'b0};
            4'd4:    {step_operand, step_shift, step_negate} = {2'd0, 4'd0,  1'b0};
            4'd5:    {step_operand, step_shift, step_negate} = {2'd1, 4'd13, 1'b0};
            4'd6:    {step_operand, step_shift, step_negate} = {2'd1, 4'd11, 1'b1};
            4'd7:    {step_operand, step_shift, step_negate} = {2'd1, 4'd7,  1'b0};
            4'd8:    {step_operand, step_shift, step_negate} = {2'd1, 4'd1,  1'b1};
            4'd9:    {step_operand, step_shift, step_negate} = {2'd2, 4'd13, 1'b0};
            4'd10:   {step_operand, step_shift, step_negate} = {2'd2, 4'd12, 1'b0};
            4'd11:   {step_operand, step_shift, step_negate} = {2'd2, 4'd10, 1'b1};
            4'd12:   {step_operand, step_shift, step_negate} = {2'd2, 4'd8,  1'b0};
            4'd13:   {step_operand, step_shift, step_negate} = {2'd2, 4'd6,  1'b0};
            4'd14:   {step_operand, step_shift, step_negate} = {2'd2, 4'd0,  1'b0};
            default: {step_operand, step_shift, step_negate} = {2'd3, 4'd14, 1'b0};
        endcase
    end

    // SHIFTED TERMS
    logic               shifted_valid;
    logic               shifted_first;
    logic               shifted_last;
    logic               shifted_negate;
    logic signed [35:0] shifted_real;
    logic signed [35:0] shifted_imag;

    always_ff @(posedge clk) begin
        shifted_real <= 36'(operand_real[step_operand]) <<< step_shift;
        shifted_imag <= 36'(operand_imag[step_operand]) <<< step_shift;
        shifted_negate <= step_negate;
        shifted_first <= (step == 4'd0);
        shifted_last <= (step == 4'd15);
    end

    // ACCUMULATE
    logic               total_done;
    logic signed [35:0] total_real;
    logic signed [35:0] total_imag;
    logic signed [35:0] base_real;
    logic signed [35:0] base_imag;

    assign base_real = shifted_first ? 36'sd0 : total_real;
    assign base_imag = shifted_first ? 36'sd0 : total_imag;

    always_ff @(posedge clk) begin
        if (shifted_valid) begin
            total_real <= shifted_negate ? base_real - shifted_real : base_real + shifted_real;
            total_imag <= shifted_negate ? base_imag - shifted_imag : base_imag + shifted_imag;
        end
    end

    // ROUND AND SATURATE
    logic signed [35:0] rounded_real;
    logic signed [35:0] rounded_imag;
    logic signed [15:0] result_real;
    logic signed [15:0] result_imag;

    assign rounded_real = (total_real + 36'sd131072) >>> 18;
    assign rounded_imag = (total_imag + 36'sd131072) >>> 18;

    always_comb begin
        if (rounded_real > 36'sd32767) begin
            result_real = 16'sh7fff;
        end else if (rounded_real < -36'sd32768) begin
            result_real = 16'sh8000;
        end else begin
            result_real = rounded_real[15:0];
        end

        if (rounded_imag > 36'sd32767) begin
            result_imag = 16'sh7fff;
        end else if (rounded_imag < -36'sd32768) begin
            result_imag = 16'sh8000;
        end else begin
            result_imag = rounded_imag[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (total_done) begin
            out_data <= {result_imag, result_real};
        end
    end

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            sums_done <= 1'b0;
            step_active <= 1'b0;
            step <= 4'd0;
            shifted_valid <= 1'b0;
            total_done <= 1'b0;
            out_valid <= 1'b0;
        end else if (flush) begin
            term_valid <= 1'b0;
            sums_done <= 1'b0;
            step_active <= 1'b0;
            step <= 4'd0;
            shifted_valid <= 1'b0;
            total_done <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            term_valid <= in_valid;
            sums_done <= term_valid & term_last;

            if (sums_done) begin
                step_active <= 1'b1;
                step <= 4'd0;
            end else if (step_active) begin
                step_active <= (step != 4'd15);
                step <= step + 4'd1;
            end

            shifted_valid <= step_active;
            total_done <= shifted_valid & shifted_last;
            out_valid <= total_done;
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (rst_n && !flush && sums_done && step_active) begin
            assert (step == 4'd15)
            else $error("bin sums ready while the previous bin is still being formed");
        end
    end

endmodule
