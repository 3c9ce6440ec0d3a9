// Integrated clock gate of one clock region.
module limpet_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic clk_gated
);

    sky130_fd_sc_hd__sdlclkp_4 u_gate (
        .CLK(clk),
        .GATE(enable),
        .SCE(scan_en),
        .GCLK(clk_gated)
    );

endmodule
