// Corner-turn memory: one 512-word macro, port 0 writing and port 1 reading.
module limpet_sram_ct (
    input  logic        clk_write,
    input  logic        write_en,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        clk_read,
    input  logic        read_en,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0(clk_write),
        .csb0(~write_en),
        .web0(1'b0),
        .wmask0(4'hF),
        .addr0(write_addr),
        .din0(write_data),
        .dout0(),
        .clk1(clk_read),
        .csb1(~read_en),
        .addr1(read_addr),
        .dout1(read_data)
    );

endmodule
