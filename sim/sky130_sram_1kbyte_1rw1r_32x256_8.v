// Quiet simulation model of the kit's sky130_sram_1kbyte_1rw1r_32x256_8 macro.
`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

    parameter NUM_WMASKS = 4;
    parameter DATA_WIDTH = 32;
    parameter ADDR_WIDTH = 8;
    parameter RAM_DEPTH = 1 << ADDR_WIDTH;
    parameter DELAY = 3;     // read data after the falling edge
    parameter T_HOLD = 1;    // output unknown this long after the rising edge

`ifdef USE_POWER_PINS
    inout vccd1;
    inout vssd1;
`endif
    input                   clk0;
    input                   csb0;
    input                   web0;
    input  [NUM_WMASKS-1:0] wmask0;
    input  [ADDR_WIDTH-1:0] addr0;
    input  [DATA_WIDTH-1:0] din0;
    output [DATA_WIDTH-1:0] dout0;
    input                   clk1;
    input                   csb1;
    input  [ADDR_WIDTH-1:0] addr1;
    output [DATA_WIDTH-1:0] dout1;

    reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];
    reg [DATA_WIDTH-1:0] dout0;
    reg [DATA_WIDTH-1:0] dout1;
    integer              byte_index;

    // PORT 0 INPUT REGISTERS
    reg                  csb0_reg;
    reg                  web0_reg;
    reg [NUM_WMASKS-1:0] wmask0_reg;
    reg [ADDR_WIDTH-1:0] addr0_reg;
    reg [DATA_WIDTH-1:0] din0_reg;

    always @(posedge clk0) begin
        csb0_reg = csb0;
        web0_reg = web0;
        wmask0_reg = wmask0;
        addr0_reg = addr0;
        din0_reg = din0;
        #(T_HOLD) dout0 = {DATA_WIDTH{1'bx}};
    end

    // PORT 0 WRITE
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin
                if (wmask0_reg[byte_index])
                    mem[addr0_reg][8*byte_index +: 8] = din0_reg[8*byte_index +: 8];
            end
        end
    end

    // PORT 0 READ
    always @(negedge clk0) begin
        if (!csb0_reg && web0_reg)
            dout0 <= #(DELAY) mem[addr0_reg];
    end

    // PORT 1 INPUT REGISTERS
    reg                  csb1_reg;
    reg [ADDR_WIDTH-1:0] addr1_reg;

    always @(posedge clk1) begin
        csb1_reg = csb1;
        addr1_reg = addr1;
        #(T_HOLD) dout1 = {DATA_WIDTH{1'bx}};
    end

    // PORT 1 READ
    always @(negedge clk1) begin
        if (!csb1_reg)
            dout1 <= #(DELAY) mem[addr1_reg];
    end

endmodule
