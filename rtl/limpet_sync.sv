// Two-flop synchronizer for signals from another clock domain.
module limpet_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage_first;    // may go metastable

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_first <= RESET_VALUE;
            data_out <= RESET_VALUE;
        end else begin
            stage_first <= data_in;
            data_out <= stage_first;
        end
    end

endmodule
