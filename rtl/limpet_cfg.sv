// Configuration registers behind the AXI4-Lite slave on clk_cfg.
module limpet_cfg #(
    parameter int LAGS = 16
) (
    input  logic         clk,
    input  logic         rst_n,           // asserted at the pin
    input  logic         rst_sync_n,      // asserted on a clock edge

    input  logic [11:0]  awaddr,
    input  logic         awvalid,
    output logic         awready,
    input  logic [31:0]  wdata,
    input  logic [3:0]   wstrb,
    input  logic         wvalid,
    output logic         wready,
    output logic [1:0]   bresp,
    output logic         bvalid,
    input  logic         bready,
    input  logic [11:0]  araddr,
    input  logic         arvalid,
    output logic         arready,
    output logic [31:0]  rdata,
    output logic [1:0]   rresp,
    output logic         rvalid,
    input  logic         rready,

    output logic         run,
    output logic [4:0]   links,
    output logic [4:0]   shift,
    output logic [127:0] link_select,
    output logic [383:0] cells,
    output logic [255:0] coef,
    output logic [5:1]   status_clear,

    input  logic         busy,
    input  logic [5:1]   status_flags,
    input  logic [15:0]  loss_words,
    input  logic [15:0]  loss_records,
    input  logic [15:0]  sweep_count
);

    localparam logic [31:0] ID_VALUE = {16'h4C43, LAGS[7:0], 8'h01};
    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    typedef enum logic [3:0] {
        REG_NONE,
        REG_CONTROL,
        REG_STATUS,
        REG_LOSS,
        REG_SWEEPS,
        REG_SETUP,
        REG_ID,
        REG_LINK,
        REG_CELL,
        REG_COEF
    } register_t;

    // ADDRESS DECODE
    // Low address bits must be zero, so a byte address inside a register is unmapped.
    function automatic register_t decode(input logic [11:0] address);
        register_t register;

        register = REG_NONE;
        if (address[1:0] == 2'b00) begin
            case (address[11:8])
                4'h0: begin
                    case (address[7:2])
                        6'd0: register = REG_CONTROL;
                        6'd1: register = REG_STATUS;
                        6'd2: register = REG_LOSS;
                        6'd3: register = REG_SWEEPS;
                        6'd4: register = REG_SETUP;
                        6'd5: register = REG_ID;
                        default: register = REG_NONE;
                    endcase
                end
                4'h1: if (address[7:6] == 2'b00) register = REG_LINK;
                4'h2: if (address[7] == 1'b0) register = REG_CELL;
                4'h3: if (address[7:5] == 3'b000) register = REG_COEF;
                default: register = REG_NONE;
            endcase
        end
        return register;
    endfunction

    // REGISTER TABLES
    logic [15:0][7:0]  link_table;
    logic [31:0][11:0] cell_table;
    logic [7:0][31:0]  coef_table;

    assign link_select = link_table;
    assign cells = cell_table;
    assign coef = coef_table;

    // HANDSHAKE STATE
    logic write_ready;                        // drives awready and wready
    logic response_valid;
    logic response_error;
    logic read_ready;
    logic read_valid;
    logic read_error;

    // Gate the handshakes with the asynchronous reset, which is low from the moment the pin falls until the release
    // edge, because the flops clear only on an edge after it falls.
    assign awready = write_ready & rst_n;
    assign wready = write_ready & rst_n;
    assign bvalid = response_valid & rst_n;
    assign bresp = response_error ? RESP_SLVERR : RESP_OKAY;
    assign arready = read_ready & rst_n;
    assign rvalid = read_valid & rst_n;
    assign rresp = read_error ? RESP_SLVERR : RESP_OKAY;

    // WRITE CHECK
    register_t  write_register;
    logic [4:0] write_links;
    logic       write_start;
    logic       write_locked;
    logic       write_error;
    logic       write_commit;

    assign write_register = decode(awaddr);
    assign write_links = wdata[4:0];
    assign write_start = awvalid & wvalid & awready;

    always_comb begin
        write_locked = 1'b0;
        write_error = 1'b0;
        case (write_register)
            REG_CONTROL, REG_STATUS: write_error = 1'b0;
            REG_SETUP: begin
                write_locked = 1'b1;
                write_error = write_links == 5'd0 || write_links > 5'd16;
            end
            REG_LINK, REG_CELL, REG_COEF: write_locked = 1'b1;
            default: write_error = 1'b1;
        endcase
        if (wstrb != 4'hF || (write_locked && (busy || run)))
            write_error = 1'b1;
    end

    assign write_commit = write_start & ~write_error;

    // WRITE CHANNELS
    logic write_ready_next;
    logic response_valid_next;
    logic response_error_next;

    always_comb begin
        write_ready_next = awvalid & wvalid & ~write_ready & (~response_valid | bready);
        response_valid_next = response_valid & ~bready;
        response_error_next = response_error;
        if (write_start) begin
            response_valid_next = 1'b1;
            response_error_next = write_error;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            write_ready <= 1'b0;
            response_valid <= 1'b0;
            response_error <= 1'b0;
        end else begin
            write_ready <= write_ready_next;
            response_valid <= response_valid_next;
            response_error <= response_error_next;
        end
    end

    // REGISTER WRITES
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            run <= 1'b0;
            links <= 5'd1;
            shift <= 5'd0;
            link_table <= '0;
            cell_table <= '0;
            coef_table <= '0;
        end else if (write_commit) begin
            case (write_register)
                REG_CONTROL: run <= wdata[0];
                REG_SETUP: begin
                    links <= write_links;
                    shift <= wdata[12:8];
                end
                REG_LINK: link_table[awaddr[5:2]] <= wdata[7:0];
                REG_CELL: cell_table[awaddr[6:2]] <= wdata[11:0];
                REG_COEF: coef_table[awaddr[4:2]] <= wdata;
                default: ;
            endcase
        end
    end

    // STATUS CLEAR PULSES
    always_ff @(posedge clk) begin
        if (!rst_sync_n)
            status_clear <= '0;
        else if (write_commit && write_register == REG_STATUS)
            status_clear <= wdata[5:1];
        else
            status_clear <= '0;
    end

    // READ MUX
    register_t   read_register;
    logic [3:0]  read_link;
    logic [4:0]  read_cell;
    logic [2:0]  read_coef;
    logic        read_start;
    logic [31:0] read_value;

    assign read_register = decode(araddr);
    assign read_link = araddr[5:2];
    assign read_cell = araddr[6:2];
    assign read_coef = araddr[4:2];
    assign read_start = arvalid & arready;

    always_comb begin
        read_value = '0;
        case (read_register)
            REG_CONTROL: read_value[0] = run;
            REG_STATUS:  read_value[5:0] = {status_flags, busy};
            REG_LOSS:    read_value = {loss_records, loss_words};
            REG_SWEEPS:  read_value[15:0] = sweep_count;
            REG_SETUP:   read_value = {19'd0, shift, 3'd0, links};
            REG_ID:      read_value = ID_VALUE;
            REG_LINK:    read_value[7:0] = link_table[read_link];
            REG_CELL:    read_value[11:0] = cell_table[read_cell];
            REG_COEF:    read_value = coef_table[read_coef];
            default:     read_value = '0;
        endcase
    end

    // READ CHANNELS
    logic        read_ready_next;
    logic        read_valid_next;
    logic        read_error_next;
    logic [31:0] read_data_next;

    always_comb begin
        read_ready_next = arvalid & ~read_ready & (~read_valid | rready);
        read_valid_next = read_valid & ~rready;
        read_error_next = read_error;
        read_data_next = rdata;
        if (read_start) begin
            read_valid_next = 1'b1;
            read_error_next = read_register == REG_NONE;
            read_data_next = read_value;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            read_ready <= 1'b0;
            read_valid <= 1'b0;
            read_error <= 1'b0;
            rdata <= '0;
        end else begin
            read_ready <= read_ready_next;
            read_valid <= read_valid_next;
            read_error <= read_error_next;
            rdata <= read_data_next;
        end
    end

    // DESIGN CHECKS
    always @(posedge clk) begin
        if (rst_sync_n) begin
            assert (!(write_ready && response_valid));
            assert (!(read_ready && read_valid));
            assert (!(write_commit && write_locked && (busy || run)));
            assert (links >= 5'd1 && links <= 5'd16);
            if (bvalid && !bready)
                assert (response_valid_next && response_error_next == response_error);
            if (rvalid && !rready)
                assert (read_valid_next && read_error_next == read_error && read_data_next == rdata);
        end
    end

endmodule
