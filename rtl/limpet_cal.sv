// Cyclic 8-tap complex calibration FIR over the lags of one link.
module limpet_cal #(
    parameter int LAGS = 16,
    parameter int TAG_WIDTH = 36
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 flush,
    input  logic [255:0]         coef,
    input  logic [4:0]           shift,
    input  logic                 in_valid,
    output logic                 in_ready,
    input  logic [7:0]           in_base_lag,
    input  logic [LAGS*36-1:0]   in_data,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    input  logic                 out_ready,
    output logic [7:0]           out_lag,
    output logic [31:0]          out_data,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic                 busy
);

    localparam int UNITS = LAGS / 8;              // complex products per cycle
    localparam int STEPS = 8 / UNITS;             // cycles per output
    localparam int DEPTH = LAGS + 7;              // window entries
    localparam int HELD = 7;                      // first lags kept for the wrap

    // SLOT SEQUENCE
    // A pass loads window entries 7 onwards while entries 0 to 6 still hold the last seven lags of the pass before.
    logic [5:0] slots;                            // outputs left in the window
    logic [1:0] step;
    logic [7:0] lag;
    logic       window_first;
    logic       tail_pending;
    logic       tail_active;
    logic       step_last;
    logic       active;
    logic       advance;
    logic       window_done;
    logic       accept;
    logic       tail_load;
    logic       emit;

    assign step_last = step == 2'(STEPS - 1);
    assign active = slots != 6'd0;
    assign advance = active & step_last;
    assign window_done = ~active | (slots == 6'd1 & step_last);
    assign in_ready = ~flush & window_done & ~tail_pending & ~tail_active;
    assign accept = in_valid & in_ready;
    assign tail_load = tail_pending & advance & (slots == 6'd1);
    assign emit = ~(window_first & (lag > 8'd248));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slots <= 6'd0;
            step <= 2'd0;
            lag <= 8'd0;
            window_first <= 1'b0;
            tail_pending <= 1'b0;
        end else if (flush) begin
            slots <= 6'd0;
            step <= 2'd0;
            window_first <= 1'b0;
            tail_pending <= 1'b0;
        end else begin
            if (active) begin
                step <= step_last ? 2'd0 : step + 2'd1;
            end

            if (accept) begin
                slots <= 6'(LAGS);
                lag <= in_base_lag - 8'd7;
                window_first <= in_base_lag == 8'd0;
                tail_pending <= in_base_lag == 8'(256 - LAGS);
            end else if (tail_load) begin
                slots <= 6'(HELD);
                lag <= lag + 8'd1;
                tail_pending <= 1'b0;
            end else if (advance) begin
                slots <= slots - 6'd1;
                lag <= lag + 8'd1;
            end
        end
    end

    // WINDOW AND HELD LAGS
    logic [35:0] window [DEPTH];
    logic [35:0] held [HELD];

    always_ff @(posedge clk) begin
        if (accept && in_base_lag == 8'd0) begin
            for (int i = 0; i < HELD; i++) begin
                held[i] <= in_data[36*i +: 36];
            end
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : entry
        logic [35:0] next;

        if (i + 1 < DEPTH) begin : inner
            assign next = window[i + 1];
        end else begin : last
            assign next = window[i];
        end

        if (i < HELD) begin : old
            always_ff @(posedge clk) begin
                if (advance) begin
                    window[i] <= next;
                end
            end
        end else begin : fresh
            logic [35:0] load;

            if (i < 2 * HELD) begin : wrap
                assign load = tail_load ? held[i - HELD] : in_data[36*(i - HELD) +: 36];
            end else begin : pass
                assign load = in_data[36*(i - HELD) +: 36];
            end

            always_ff @(posedge clk) begin
                if (accept || tail_load) begin
                    window[i] <= load;
                end else if (advance) begin
                    window[i] <= next;
                end
            end
        end
    end

    // COMPLEX PRODUCTS
    logic signed [35:0] product_real [UNITS];
    logic signed [35:0] product_imag [UNITS];

    for (genvar u = 0; u < UNITS; u++) begin : unit
        logic [35:0] operand;
        logic [31:0] tap;

        always_comb begin
            operand = window[u];
            tap = coef[32*u +: 32];
            for (int q = 1; q < STEPS; q++) begin
                if (step == 2'(q)) begin
                    operand = window[q * UNITS + u];
                    tap = coef[32*(q * UNITS + u) +: 32];
                end
            end
        end

        limpet_cal_cmul u_cmul (
            .clk(clk),
            .data_real(operand[17:0]),
            .data_imag(operand[35:18]),
            .coef_real(tap[15:0]),
            .coef_imag(tap[31:16]),
            .product_real(product_real[u]),
            .product_imag(product_imag[u])
        );
    end

    // PIPELINE CONTROL
    // The lane takes four edges (operands, partial products, products, complex result), the unit sum one more.
    logic [4:0] stage_first;
    logic [6:0] stage_emit;
    logic [7:0] stage_lag [7];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_emit <= 7'd0;
        end else if (flush) begin
            stage_emit <= 7'd0;
        end else begin
            stage_emit <= {stage_emit[5:0], advance & emit};
        end
    end

    always_ff @(posedge clk) begin
        stage_first <= {stage_first[3:0], step == 2'd0};
        stage_lag[0] <= lag;
        for (int k = 1; k < 7; k++) begin
            stage_lag[k] <= stage_lag[k - 1];
        end
    end

    // UNIT SUM AND ACCUMULATION
    logic signed [37:0] unit_real;
    logic signed [37:0] unit_imag;
    logic signed [37:0] sum_real;
    logic signed [37:0] sum_imag;

    if (UNITS == 2) begin : pair_sum
        always_ff @(posedge clk) begin
            unit_real <= 38'(product_real[0]) + 38'(product_real[1]);
            unit_imag <= 38'(product_imag[0]) + 38'(product_imag[1]);
        end
    end else begin : quad_sum
        always_ff @(posedge clk) begin
            unit_real <= (38'(product_real[0]) + 38'(product_real[1])) + (38'(product_real[2]) + 38'(product_real[3]));
            unit_imag <= (38'(product_imag[0]) + 38'(product_imag[1])) + (38'(product_imag[2]) + 38'(product_imag[3]));
        end
    end

    // The sums run freely between outputs, so they need no enable in front of the adder.
    logic signed [37:0] carried_real;
    logic signed [37:0] carried_imag;

    assign carried_real = stage_first[4] ? 38'sd0 : sum_real;
    assign carried_imag = stage_first[4] ? 38'sd0 : sum_imag;

    always_ff @(posedge clk) begin
        sum_real <= carried_real + unit_real;
        sum_imag <= carried_imag + unit_imag;
    end

    // ROUNDING AND SATURATION
    // Shifting {y, 0} right by shift and then rounding by one bit gives (y + 2^(shift-1)) >> shift, and y for shift 0.
    logic signed [38:0] scaled_real;
    logic signed [38:0] scaled_imag;
    logic signed [38:0] rounded_real;
    logic signed [38:0] rounded_imag;

    function automatic logic [15:0] saturate(input logic signed [38:0] value);
        if (value > 39'sd32767) begin
            saturate = 16'h7fff;
        end else if (value < -39'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

    assign rounded_real = (scaled_real + 39'sd1) >>> 1;
    assign rounded_imag = (scaled_imag + 39'sd1) >>> 1;

    always_ff @(posedge clk) begin
        scaled_real <= signed'({sum_real, 1'b0}) >>> shift;
        scaled_imag <= signed'({sum_imag, 1'b0}) >>> shift;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 32'd0;
            out_lag <= 8'd0;
        end else if (stage_emit[6]) begin
            out_data <= {saturate(rounded_imag), saturate(rounded_real)};
            out_lag <= stage_lag[6];
        end
    end

    // OUTPUT AND LINK STATE
    logic [TAG_WIDTH-1:0] link_tag;

    assign out_tag = link_tag;

    always_ff @(posedge clk) begin
        if (accept) begin
            link_tag <= in_tag;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            busy <= 1'b0;
            tail_active <= 1'b0;
        end else if (flush) begin
            out_valid <= 1'b0;
            busy <= 1'b0;
            tail_active <= 1'b0;
        end else begin
            if (stage_emit[6]) begin
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end

            if (tail_load) begin
                tail_active <= 1'b1;
            end else if (out_valid && out_ready && out_lag == 8'd255) begin
                tail_active <= 1'b0;
            end

            if (accept) begin
                busy <= 1'b1;
            end else if (out_valid && out_ready && out_lag == 8'd255) begin
                busy <= 1'b0;
            end
        end
    end

    // DESIGN INTENT
    always_ff @(posedge clk) begin
        if (rst_n && !flush) begin
            if (in_valid) begin
                pass_never_waits: assert (in_ready);
            end

            if (accept) begin
                link_starts_with_lag_zero: assert (busy == (in_base_lag != 8'd0));
            end

            if (out_valid) begin
                output_never_waits: assert (out_ready);
            end

            if (stage_emit[6]) begin
                output_taken_before_next: assert (!out_valid || out_ready);
            end
        end
    end

endmodule
