// Averager: sums sixteen periods of each sequence into the averaging set of the current link.
module limpet_avg (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,
    input  logic [63:0]  adc_data,
    input  logic         adc_valid,
    input  logic [10:0]  dwell_cycle,
    input  logic         avg_run,
    input  logic         avg_set,
    output logic [1:0]   write_en,
    output logic [7:0]   write_addr,
    output logic [127:0] write_data,
    output logic         read_en,
    output logic         read_set,
    output logic [7:0]   read_addr,
    input  logic [255:0] read_data,
    output logic         busy
);

    // SCHEDULE DECODE
    // A running sum is read one cycle before its samples arrive, so the read is decoded two cycles ahead.
    logic [10:0] read_cycle;
    logic        read_due;
    logic        sample_due;
    logic        first_period;
    logic [5:0]  sample_word;

    assign read_cycle = dwell_cycle + 11'd2;
    assign read_due = ((read_cycle >= 11'd64) && (read_cycle <= 11'd543)) || ((read_cycle >= 11'd608) && (read_cycle <= 11'd1087));
    assign sample_due = avg_run && (dwell_cycle[10:5] != 6'd0) && (dwell_cycle[10:5] != 6'd17);
    assign first_period = (dwell_cycle[10:5] == 6'd1) || (dwell_cycle[10:5] == 6'd18);
    assign sample_word = {dwell_cycle >= 11'd576, dwell_cycle[4:0]};

    // READ ISSUE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
            read_set <= 1'b0;
            read_addr <= 8'd0;
        end else begin
            read_en <= avg_run & read_due;
            read_set <= avg_set;
            read_addr <= {2'b00, read_cycle >= 11'd576, read_cycle[4:0]};
        end
    end

    // CAPTURE
    // Macro data arrives late in the cycle, so only the set mux may stand between dout1 and these flops.
    logic [127:0] sum_read;
    logic [63:0]  sample;
    logic         sample_valid;
    logic         capture_due;
    logic         capture_first;    // first summed period, nothing to read back
    logic         capture_set;
    logic [5:0]   capture_word;

    always_ff @(posedge clk) begin
        sum_read <= read_set ? read_data[255:128] : read_data[127:0];
        sample <= adc_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            capture_due <= 1'b0;
            capture_first <= 1'b0;
            capture_set <= 1'b0;
            capture_word <= 6'd0;
        end else begin
            sample_valid <= adc_valid;
            capture_due <= sample_due;
            capture_first <= first_period;
            capture_set <= avg_set;
            capture_word <= sample_word;
        end
    end

    // ADD
    logic [127:0] sum_next;

    for (genvar lane = 0; lane < 16; lane++) begin : lane_add
        logic [7:0] previous;
        logic [7:0] addend;

        assign previous = capture_first ? 8'd0 : sum_read[8*lane +: 8];
        assign addend = sample_valid ? {{4{sample[4*lane+3]}}, sample[4*lane +: 4]} : 8'd0;
        assign sum_next[8*lane +: 8] = previous + addend;
    end

    // WRITE BACK
    // The set travels with the data, so the tail of a link still lands in its own set after avg_set has toggled.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en <= 2'b00;
            write_addr <= 8'd0;
        end else begin
            write_en[0] <= capture_due & ~capture_set & ~flush;
            write_en[1] <= capture_due & capture_set & ~flush;
            write_addr <= {2'b00, capture_word};
        end
    end

    always_ff @(posedge clk) begin
        write_data <= sum_next;
    end

    assign busy = read_en | capture_due | write_en[0] | write_en[1];

    // CHECKS
    logic read_window;
    logic write_window;

    assign read_window = ((dwell_cycle >= 11'd63) && (dwell_cycle <= 11'd542)) || ((dwell_cycle >= 11'd607) && (dwell_cycle <= 11'd1086));
    assign write_window = ((dwell_cycle >= 11'd34) && (dwell_cycle <= 11'd545)) || (dwell_cycle >= 11'd578) || (dwell_cycle <= 11'd1);

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!read_en || read_window);
            assert (!(write_en[0] || write_en[1]) || write_window);
            assert (!(write_en[0] && write_en[1]));
            assert (!(read_en && write_en[read_set] && (read_addr == write_addr)));
        end
    end

endmodule
