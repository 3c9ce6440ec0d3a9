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
    // A second chain whose first stage also clears at the pin, so a pulse that holds no edge still resets the domain
    // for one cycle. Its last stage has no clear, so it falls on the first edge after the pin falls, and it rises
    // with async_second on the second edge after the pin rises. The first stage takes the pin as its data, which is 1
    // whenever it is out of reset, so that synthesis does not merge it with async_first and each first stage feeds
    // one flop only.
    logic sync_first;
    logic sync_second;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            sync_first <= 1'b0;
        end else begin
            sync_first <= rst_in_n;
        end
    end

    always_ff @(posedge clk) begin
        sync_second <= sync_first;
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
