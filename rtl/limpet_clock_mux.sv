// Clock root selection between the functional clock and the scan clock.
module limpet_clock_mux (
    input  logic clk_func,
    input  logic clk_scan,
    input  logic scan_mode,
    output logic clk_out
);

    sky130_fd_sc_hd__mux2_4 u_mux (
        .A0(clk_func),
        .A1(clk_scan),
        .S(scan_mode),
        .X(clk_out)
    );

endmodule
