// Limpet-CSP top level: correlator, calibration and Doppler block of the channel sounder receiver.
module limpet #(
    parameter int LAGS = 16
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [63:0] adc_data,
    input  logic        adc_valid,
    output logic [7:0]  sw_sel,

    input  logic        clk_cfg,
    input  logic        rst_cfg_n,
    input  logic [11:0] cfg_awaddr,
    input  logic        cfg_awvalid,
    output logic        cfg_awready,
    input  logic [31:0] cfg_wdata,
    input  logic [3:0]  cfg_wstrb,
    input  logic        cfg_wvalid,
    output logic        cfg_wready,
    output logic [1:0]  cfg_bresp,
    output logic        cfg_bvalid,
    input  logic        cfg_bready,
    input  logic [11:0] cfg_araddr,
    input  logic        cfg_arvalid,
    output logic        cfg_arready,
    output logic [31:0] cfg_rdata,
    output logic [1:0]  cfg_rresp,
    output logic        cfg_rvalid,
    input  logic        cfg_rready,

    input  logic        clk_host,
    input  logic        rst_host_n,
    output logic [31:0] res_data,
    output logic        res_valid,
    output logic        res_last,
    input  logic        res_ready,

    input  logic        scan_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int TAG_WIDTH = 36;
    localparam int PASS_WIDTH = LAGS * 36;

    // CLOCK ROOTS AND REGIONAL GATES
    logic clk_core_root;
    logic clk_cfg_root;
    logic clk_host_root;
    logic clk_avg;
    logic clk_corr;
    logic clk_cal;
    logic clk_dop;
    logic clk_out;
    logic en_avg;
    logic en_corr;
    logic en_cal;
    logic en_dop;
    logic en_out;

    limpet_clock_mux u_mux_core (.clk_func(clk_core), .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(clk_core_root));
    limpet_clock_mux u_mux_cfg  (.clk_func(clk_cfg),  .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(clk_cfg_root));
    limpet_clock_mux u_mux_host (.clk_func(clk_host), .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(clk_host_root));

    limpet_clock_gate u_gate_avg  (.clk(clk_core_root), .enable(en_avg),  .scan_en(scan_en), .clk_gated(clk_avg));
    limpet_clock_gate u_gate_corr (.clk(clk_core_root), .enable(en_corr), .scan_en(scan_en), .clk_gated(clk_corr));
    limpet_clock_gate u_gate_cal  (.clk(clk_core_root), .enable(en_cal),  .scan_en(scan_en), .clk_gated(clk_cal));
    limpet_clock_gate u_gate_dop  (.clk(clk_core_root), .enable(en_dop),  .scan_en(scan_en), .clk_gated(clk_dop));
    limpet_clock_gate u_gate_out  (.clk(clk_core_root), .enable(en_out),  .scan_en(scan_en), .clk_gated(clk_out));

    // RESETS
    logic core_rst_n;
    logic core_rst_sync_n;
    logic cfg_rst_n;
    logic cfg_rst_sync_n;
    logic host_rst_n;
    logic host_rst_sync_n;

    limpet_reset_sync u_rst_core (.clk(clk_core_root), .rst_in_n(rst_core_n), .scan_mode(scan_mode), .rst_n(core_rst_n), .rst_sync_n(core_rst_sync_n));
    limpet_reset_sync u_rst_cfg  (.clk(clk_cfg_root),  .rst_in_n(rst_cfg_n),  .scan_mode(scan_mode), .rst_n(cfg_rst_n),  .rst_sync_n(cfg_rst_sync_n));
    limpet_reset_sync u_rst_host (.clk(clk_host_root), .rst_in_n(rst_host_n), .scan_mode(scan_mode), .rst_n(host_rst_n), .rst_sync_n(host_rst_sync_n));

    // CONFIGURATION
    logic         cfg_run;
    logic [4:0]   cfg_links;
    logic [4:0]   cfg_shift;
    logic [127:0] cfg_link_select;
    logic [383:0] cfg_cells;
    logic [255:0] cfg_coef;
    logic [5:1]   status_clear;
    logic         busy;
    logic [5:1]   status_flags;
    logic [15:0]  loss_words;
    logic [15:0]  loss_records;
    logic [15:0]  sweep_count;

    limpet_cfg #(.LAGS(LAGS)) u_cfg (
        .clk(clk_cfg_root),
        .rst_n(cfg_rst_n),
        .rst_sync_n(cfg_rst_sync_n),
        .awaddr(cfg_awaddr),
        .awvalid(cfg_awvalid),
        .awready(cfg_awready),
        .wdata(cfg_wdata),
        .wstrb(cfg_wstrb),
        .wvalid(cfg_wvalid),
        .wready(cfg_wready),
        .bresp(cfg_bresp),
        .bvalid(cfg_bvalid),
        .bready(cfg_bready),
        .araddr(cfg_araddr),
        .arvalid(cfg_arvalid),
        .arready(cfg_arready),
        .rdata(cfg_rdata),
        .rresp(cfg_rresp),
        .rvalid(cfg_rvalid),
        .rready(cfg_rready),
        .run(cfg_run),
        .links(cfg_links),
        .shift(cfg_shift),
        .link_select(cfg_link_select),
        .cells(cfg_cells),
        .coef(cfg_coef),
        .status_clear(status_clear),
        .busy(busy),
        .status_flags(status_flags),
        .loss_words(loss_words),
        .loss_records(loss_records),
        .sweep_count(sweep_count)
    );

    // SEQUENCER
    logic [10:0]          dwell_cycle;
    logic                 avg_run;
    logic                 avg_set;
    logic                 corr_run;
    logic                 corr_set;
    logic [TAG_WIDTH-1:0] corr_tag;
    logic                 flush;
    logic                 avg_busy;
    logic                 corr_busy;
    logic                 cal_busy;
    logic                 dop_busy;
    logic                 out_busy;
    logic                 dop_unfilled;
    logic                 out_lost_word;
    logic                 out_lost_record;
    logic                 out_host_reset;

    limpet_seq #(.LAGS(LAGS), .TAG_WIDTH(TAG_WIDTH)) u_seq (
        .clk(clk_core_root),
        .rst_n(core_rst_n),
        .rst_sync_n(core_rst_sync_n),
        .cfg_reset_n(cfg_rst_sync_n),
        .run(cfg_run),
        .links(cfg_links),
        .link_select(cfg_link_select),
        .adc_valid(adc_valid),
        .status_clear(status_clear),
        .sw_sel(sw_sel),
        .dwell_cycle(dwell_cycle),
        .avg_run(avg_run),
        .avg_set(avg_set),
        .corr_run(corr_run),
        .corr_set(corr_set),
        .corr_tag(corr_tag),
        .flush(flush),
        .avg_busy(avg_busy),
        .corr_busy(corr_busy),
        .cal_busy(cal_busy),
        .dop_busy(dop_busy),
        .out_busy(out_busy),
        .dop_unfilled(dop_unfilled),
        .out_lost_word(out_lost_word),
        .out_lost_record(out_lost_record),
        .out_host_reset(out_host_reset),
        .en_avg(en_avg),
        .en_corr(en_corr),
        .en_cal(en_cal),
        .en_dop(en_dop),
        .en_out(en_out),
        .busy(busy),
        .status_flags(status_flags),
        .loss_words(loss_words),
        .loss_records(loss_records),
        .sweep_count(sweep_count)
    );

    // AVERAGING MEMORIES
    logic [1:0]   avg_write_en;
    logic [7:0]   avg_write_addr;
    logic [127:0] avg_write_data;
    logic         avg_read_en;
    logic         avg_read_set;
    logic [7:0]   avg_read_addr;
    logic         corr_read_en;
    logic         corr_read_set;
    logic [7:0]   corr_read_addr;
    logic [255:0] avg_mem_data;

    for (genvar index = 0; index < 8; index++) begin : avg_mem
        localparam int SET = index / 4;
        localparam int LANE = index % 4;
        logic       avg_side;
        logic       corr_side;

        assign avg_side = en_avg & avg_read_en & (avg_read_set == SET[0]);
        assign corr_side = en_corr & corr_read_en & (corr_read_set == SET[0]);

        limpet_sram_avg u_avg_mem (
            .clk_write(clk_core_root),
            .write_en(en_avg & avg_write_en[SET]),
            .write_addr(avg_write_addr),
            .write_data(avg_write_data[32*LANE +: 32]),
            .clk_read(clk_core_root),
            .read_en(avg_side | corr_side),
            .read_addr(avg_side ? avg_read_addr : corr_read_addr),
            .read_data(avg_mem_data[32*index +: 32])
        );
    end

    // AVERAGER
    limpet_avg u_avg (
        .clk(clk_avg),
        .rst_n(core_rst_n),
        .flush(flush),
        .adc_data(adc_data),
        .adc_valid(adc_valid),
        .dwell_cycle(dwell_cycle),
        .avg_run(avg_run),
        .avg_set(avg_set),
        .write_en(avg_write_en),
        .write_addr(avg_write_addr),
        .write_data(avg_write_data),
        .read_en(avg_read_en),
        .read_set(avg_read_set),
        .read_addr(avg_read_addr),
        .read_data(avg_mem_data),
        .busy(avg_busy)
    );

    // CORRELATOR
    logic                  corr_valid;
    logic                  corr_ready;
    logic [7:0]            corr_base_lag;
    logic [PASS_WIDTH-1:0] corr_data;
    logic [TAG_WIDTH-1:0]  corr_out_tag;
    logic                  cal_ready;

    limpet_corr #(.LAGS(LAGS), .TAG_WIDTH(TAG_WIDTH)) u_corr (
        .clk(clk_corr),
        .rst_n(core_rst_n),
        .flush(flush),
        .dwell_cycle(dwell_cycle),
        .corr_run(corr_run),
        .corr_set(corr_set),
        .tag_in(corr_tag),
        .read_en(corr_read_en),
        .read_set(corr_read_set),
        .read_addr(corr_read_addr),
        .read_data(avg_mem_data),
        .out_valid(corr_valid),
        .out_ready(corr_ready),
        .out_base_lag(corr_base_lag),
        .out_data(corr_data),
        .out_tag(corr_out_tag),
        .busy(corr_busy)
    );

    assign corr_ready = cal_ready & en_cal & en_corr;

    // CALIBRATION
    logic                 cal_valid;
    logic [7:0]           cal_lag;
    logic [31:0]          cal_data;
    logic [TAG_WIDTH-1:0] cal_tag;
    logic                 cal_out_ready;
    logic                 cal_to_out_ready;
    logic                 cal_to_dop_ready;

    limpet_cal #(.LAGS(LAGS), .TAG_WIDTH(TAG_WIDTH)) u_cal (
        .clk(clk_cal),
        .rst_n(core_rst_n),
        .flush(flush),
        .coef(cfg_coef),
        .shift(cfg_shift),
        .in_valid(corr_valid & en_corr & en_cal),
        .in_ready(cal_ready),
        .in_base_lag(corr_base_lag),
        .in_data(corr_data),
        .in_tag(corr_out_tag),
        .out_valid(cal_valid),
        .out_ready(cal_out_ready),
        .out_lag(cal_lag),
        .out_data(cal_data),
        .out_tag(cal_tag),
        .busy(cal_busy)
    );

    assign cal_out_ready = cal_to_out_ready & cal_to_dop_ready & en_out & en_dop & en_cal;

    // DOPPLER ENGINE AND CORNER-TURN MEMORIES
    logic [1:0]  ct_write_en;
    logic [8:0]  ct_write_addr;
    logic [31:0] ct_write_data;
    logic [1:0]  ct_read_en;
    logic [8:0]  ct_read_addr;
    logic [63:0] ct_mem_data;
    logic        cell_valid;
    logic        cell_ready;
    logic [4:0]  cell_index;
    logic [3:0]  cell_bin;
    logic [15:0] cell_frame;
    logic        cell_unfilled;
    logic [31:0] cell_data;

    for (genvar index = 0; index < 2; index++) begin : ct_mem
        limpet_sram_ct u_ct_mem (
            .clk_write(clk_dop),
            .write_en(ct_write_en[index]),
            .write_addr(ct_write_addr),
            .write_data(ct_write_data),
            .clk_read(clk_dop),
            .read_en(ct_read_en[index]),
            .read_addr(ct_read_addr),
            .read_data(ct_mem_data[32*index +: 32])
        );
    end

    limpet_dop #(.TAG_WIDTH(TAG_WIDTH)) u_dop (
        .clk(clk_dop),
        .rst_n(core_rst_n),
        .flush(flush),
        .cells(cfg_cells),
        .links(cfg_links),
        .in_valid(cal_valid & en_cal & en_dop & en_out),
        .in_ready(cal_to_dop_ready),
        .in_lag(cal_lag),
        .in_data(cal_data),
        .in_tag(cal_tag),
        .write_en(ct_write_en),
        .write_addr(ct_write_addr),
        .write_data(ct_write_data),
        .read_en(ct_read_en),
        .read_addr(ct_read_addr),
        .read_data(ct_mem_data),
        .cell_valid(cell_valid),
        .cell_ready(cell_ready & en_out & en_dop),
        .cell_index(cell_index),
        .cell_bin(cell_bin),
        .cell_frame(cell_frame),
        .cell_unfilled(cell_unfilled),
        .cell_data(cell_data),
        .unfilled(dop_unfilled),
        .busy(dop_busy)
    );

    // OUTPUT AND RESULT PORT
    limpet_out #(.TAG_WIDTH(TAG_WIDTH), .LAGS(LAGS)) u_out (
        .clk(clk_out),
        .clk_free(clk_core_root),
        .rst_n(core_rst_n),
        .scan_mode(scan_mode),
        .flush(flush),
        .dwell_cycle(dwell_cycle),
        .link_valid(cal_valid & en_cal & en_dop & en_out),
        .link_ready(cal_to_out_ready),
        .link_lag(cal_lag),
        .link_data(cal_data),
        .link_tag(cal_tag),
        .cell_valid(cell_valid & en_dop & en_out),
        .cell_ready(cell_ready),
        .cell_index(cell_index),
        .cell_bin(cell_bin),
        .cell_frame(cell_frame),
        .cell_unfilled(cell_unfilled),
        .cell_data(cell_data),
        .lost_word(out_lost_word),
        .lost_record(out_lost_record),
        .host_reset(out_host_reset),
        .busy(out_busy),
        .clk_host(clk_host_root),
        .host_rst_n(host_rst_n),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_last(res_last),
        .res_ready(res_ready)
    );

    // SCAN PORTS
    // Chains are stitched after placement, so the chain ends stay open here.
    logic [7:0] scan_chain_out;

    assign scan_chain_out = 8'b0;
    assign scan_out = scan_chain_out & {8{scan_mode}};

endmodule
