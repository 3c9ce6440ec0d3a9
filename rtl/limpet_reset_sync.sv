// Reset synchronizer with an asynchronous and a synchronous reset output.
module limpet_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_n,
    output logic rst_sync_n
);

    // ASYNCHRONOUS ASSERTION
    logic async_first;
    logic async_second;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            async_first <= 1'b0;
            async_second <= 1'b0;
        end else begin
            async_first <= 1'b1;
            async_second <= async_first;
        end
    end

    // SYNCHRONOUS ASSERTION
    // The second stage of the asynchronous chain without its clear: it takes the cleared first stage on the first
    // edge after the pin falls, so a pulse that holds no edge still resets the domain for one cycle, and it is
    // released with async_second on the second edge after the pin rises.
    logic sync_second;

    always_ff @(posedge clk) begin
        sync_second <= async_first;
    end

    // SCAN BYPASS
    // The bypass muxes are kit cells so that synthesis keeps them at the root of each reset tree.
    sky130_fd_sc_hd__mux2_1 u_bypass_async (
        .A0(async_second),
        .A1(rst_in_n),
        .S(scan_mode),
        .X(rst_n)
    );

    sky130_fd_sc_hd__mux2_1 u_bypass_sync (
        .A0(sync_second),
        .A1(rst_in_n),
        .S(scan_mode),
        .X(rst_sync_n)
    );

endmodule
