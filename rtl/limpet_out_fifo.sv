// Result FIFO between clk_core and clk_host, with the reset handshake of its two sides.
module limpet_out_fifo (
    input  logic        clk,            // gated clk_core, write side
    input  logic        clk_free,       // ungated clk_core
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        write_en,
    input  logic [32:0] write_word,     // {last, data}
    output logic        write_open,     // both sides out of reset and joined
    output logic        write_space,    // at least two entries free
    output logic        write_room,     // at least one entry free
    output logic        host_toggle,    // flips once for every host reset seen

    input  logic        clk_host,
    input  logic        host_rst_n,
    output logic [31:0] res_data,
    output logic        res_valid,
    output logic        res_last,
    input  logic        res_ready
);

    localparam logic [1:0] CORE_WAIT = 2'd0;     // wait for the host side to show closed
    localparam logic [1:0] CORE_READY = 2'd1;    // one more cycle, for the cleared read pointer
    localparam logic [1:0] CORE_OPEN = 2'd2;

    localparam logic [1:0] HOST_CLOSED = 2'd0;
    localparam logic [1:0] HOST_OPEN = 2'd1;
    localparam logic [1:0] HOST_DRAIN = 2'd2;

    // MEMORY
    logic [32:0] memory [32];
    logic [5:0]  write_pointer;
    logic [5:0]  write_gray;
    logic [5:0]  read_pointer;
    logic [5:0]  read_gray;

    always_ff @(posedge clk) begin
        if (write_en && write_open) begin
            memory[write_pointer[4:0]] <= write_word;
        end
    end

    // HOST RESET INTO THE CORE SIDE
    // The bridge clears asynchronously, so a host reset of any length closes
    // the core side before a torn read pointer can reach it.
    logic host_up;
    logic host_up_seen;
    logic host_up_last;
    logic side_rst_n;

    limpet_sync u_host_bridge (
        .clk(clk_free),
        .rst_n(host_rst_n),
        .data_in(1'b1),
        .data_out(host_up)
    );

    // The bridge output is a scan flop, so scan_mode holds this reset off to
    // keep the shift from clearing the core side.
    assign side_rst_n = rst_n & (host_up | scan_mode);

    limpet_sync u_host_up_sync (
        .clk(clk_free),
        .rst_n(rst_n),
        .data_in(host_up),
        .data_out(host_up_seen)
    );

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            host_up_last <= 1'b0;
            host_toggle <= 1'b0;
        end else begin
            host_up_last <= host_up_seen;
            if (host_up_last && !host_up_seen) begin
                host_toggle <= !host_toggle;
            end
        end
    end

    // CORE SIDE HANDSHAKE
    logic       host_closed;
    logic       host_closed_seen;
    logic [1:0] core_state;
    logic       core_ready;

    limpet_sync u_host_closed_sync (
        .clk(clk_free),
        .rst_n(rst_n),
        .data_in(host_closed),
        .data_out(host_closed_seen)
    );

    always_ff @(posedge clk_free or negedge side_rst_n) begin
        if (!side_rst_n) begin
            core_state <= CORE_WAIT;
            core_ready <= 1'b0;
            write_open <= 1'b0;
        end else begin
            case (core_state)
                // The host side clears its read pointer as it closes, so once the closed flag is seen the FIFO is empty
                // and the core side may write while the host side still finishes the word on offer. The pointer
                // comes through one stage more than the flag, so writes open one cycle after the flag is seen.
                CORE_WAIT: begin
                    if (host_closed_seen) begin
                        core_state <= CORE_READY;
                    end
                end
                CORE_READY: begin
                    core_state <= CORE_OPEN;
                    core_ready <= 1'b1;
                    write_open <= 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    // WRITE POINTER
    always_ff @(posedge clk or negedge side_rst_n) begin
        if (!side_rst_n) begin
            write_pointer <= 6'd0;
            write_gray <= 6'd0;
        end else if (write_en && write_open) begin
            write_pointer <= write_pointer + 6'd1;
            write_gray <= (write_pointer + 6'd1) ^ ((write_pointer + 6'd1) >> 1);
        end
    end

    // READ POINTER INTO THE CORE SIDE
    // Three stages against two for the closed flag, so a pointer cleared by a
    // host reset is never seen before the flag. The third stage holds the
    // write pointer values at which only one or no entry is left, so the space
    // checks are two equality compares and not a Gray decode and a subtract.
    logic [5:0] read_gray_meta;
    logic [5:0] read_binary_meta;
    logic [5:0] one_left;
    logic [5:0] none_left;

    limpet_sync #(.WIDTH(6)) u_read_sync (
        .clk(clk_free),
        .rst_n(rst_n),
        .data_in(read_gray),
        .data_out(read_gray_meta)
    );

    for (genvar i = 0; i < 6; i++) begin : read_binary
        assign read_binary_meta[i] = ^read_gray_meta[5:i];
    end

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            one_left <= 6'd31;
            none_left <= 6'd32;
        end else begin
            one_left <= read_binary_meta + 6'd31;
            none_left <= read_binary_meta + 6'd32;
        end
    end

    assign write_space = (write_pointer != one_left) && (write_pointer != none_left);
    assign write_room = write_pointer != none_left;

    // CORE RESET INTO THE HOST SIDE
    logic core_up_bridge;
    logic core_up;
    logic core_ready_seen;

    limpet_sync u_core_bridge (
        .clk(clk_host),
        .rst_n(rst_n),
        .data_in(1'b1),
        .data_out(core_up_bridge)
    );

    limpet_sync u_core_up_sync (
        .clk(clk_host),
        .rst_n(host_rst_n),
        .data_in(core_up_bridge),
        .data_out(core_up)
    );

    limpet_sync u_core_ready_sync (
        .clk(clk_host),
        .rst_n(host_rst_n),
        .data_in(core_ready),
        .data_out(core_ready_seen)
    );

    // WRITE POINTER INTO THE HOST SIDE
    logic [5:0] write_gray_meta;
    logic [5:0] write_gray_host;

    limpet_sync #(.WIDTH(6)) u_write_sync (
        .clk(clk_host),
        .rst_n(host_rst_n),
        .data_in(write_gray),
        .data_out(write_gray_meta)
    );

    always_ff @(posedge clk_host or negedge host_rst_n) begin
        if (!host_rst_n) begin
            write_gray_host <= 6'd0;
        end else begin
            write_gray_host <= write_gray_meta;
        end
    end

    // HOST SIDE
    logic [1:0]  host_state;
    logic        empty;
    logic        take;
    logic        fetch;
    logic        record_open;
    logic [1:0]  record_kind;
    logic [8:0]  record_count;
    logic        open_next;
    logic [1:0]  kind_next;
    logic [8:0]  count_next;
    logic [31:0] closing_trailer;

    assign empty = read_gray == write_gray_host;
    assign take = res_valid && res_ready;
    assign fetch = host_state == HOST_OPEN && core_up && !empty && (!res_valid || res_ready);
    assign closing_trailer = {4'hF, 2'b00, kind_next, 4'h0, 4'b0110, 7'd0, count_next};

    // Record state after the word taken in this cycle
    always_comb begin
        open_next = record_open;
        kind_next = record_kind;
        count_next = record_count;
        if (take) begin
            open_next = !res_last;
            if (!record_open) begin
                kind_next = res_data[29:28];
                count_next = 9'd0;
            end else if (!res_last) begin
                count_next = record_count + 9'd1;
            end
        end
    end

    always_ff @(posedge clk_host or negedge host_rst_n) begin
        if (!host_rst_n) begin
            host_state <= HOST_CLOSED;
            host_closed <= 1'b1;
            read_pointer <= 6'd0;
            read_gray <= 6'd0;
            res_valid <= 1'b0;
            res_last <= 1'b0;
            record_open <= 1'b0;
            record_kind <= 2'd0;
            record_count <= 9'd0;
        end else begin
            record_open <= open_next;
            record_kind <= kind_next;
            record_count <= count_next;

            case (host_state)
                HOST_CLOSED: begin
                    if (core_ready_seen && core_up) begin
                        host_state <= HOST_OPEN;
                        host_closed <= 1'b0;
                    end
                end
                HOST_OPEN: begin
                    if (fetch) begin
                        res_valid <= 1'b1;
                        res_last <= memory[read_pointer[4:0]][32];
                        read_pointer <= read_pointer + 6'd1;
                        read_gray <= (read_pointer + 6'd1) ^ ((read_pointer + 6'd1) >> 1);
                    end else if (take) begin
                        res_valid <= 1'b0;
                    end
                    if (!core_up) begin
                        host_state <= HOST_DRAIN;
                        host_closed <= 1'b1;
                        read_pointer <= 6'd0;
                        read_gray <= 6'd0;
                    end
                end
                default: begin
                    // Finish the offered word, then close an open record with
                    // an own trailer. The drain reads no FIFO entry.
                    if (!res_valid || take) begin
                        if (open_next) begin
                            res_valid <= 1'b1;
                            res_last <= 1'b1;
                        end else begin
                            res_valid <= 1'b0;
                            host_state <= HOST_CLOSED;
                        end
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk_host) begin
        if (fetch) begin
            res_data <= memory[read_pointer[4:0]][31:0];
        end else if (host_state == HOST_DRAIN && (!res_valid || take)) begin
            res_data <= closing_trailer;
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (side_rst_n && write_en && write_open) begin
            assert (write_room)
            else $error("result FIFO written while full");
        end
    end

    always_ff @(posedge clk_host) begin
        if (host_rst_n && fetch) begin
            assert (host_state == HOST_OPEN && core_up)
            else $error("FIFO read while the write side is closed");
        end
    end

endmodule
