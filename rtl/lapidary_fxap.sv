// LAPIDARY-FXAP top level

module lapidary_fxap #(
    parameter int LANES = 8
) (
    // clock and reset
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clock_phase,

    // samples in
    input  logic [31:0] sample_data,
    input  logic        sample_valid,
    output logic        sample_ready,

    // anti-noise out
    output logic [31:0] antinoise_data,
    output logic        antinoise_valid,
    input  logic        antinoise_ready,

    // AXI4-Lite slave
    input  logic [15:0] axi_awaddr,
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    output logic [1:0]  axi_bresp,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    input  logic [15:0] axi_araddr,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,
    output logic        axi_rvalid,
    input  logic        axi_rready,

    // test access port
    input  logic        tap_tck,
    input  logic        tap_tms,
    input  logic        tap_tdi,
    output logic        tap_tdo,
    input  logic        tap_trst_n,

    // scan
    input  logic        scan_mode,
    input  logic        scan_enable,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // clocks and reset
    logic              axi_clk;
    logic              rst_sync_n;

    // register file to core
    logic [15:0]       step_size;
    logic [23:0]       regularization;
    logic              models_valid;
    logic              models_invalidate;
    logic              model_write_req;
    logic [8:0]        model_write_addr;
    logic [63:0]       model_write_data;
    logic              model_write_ack;
    logic              mem_read_req;
    logic [4:0]        mem_read_bank;
    logic [8:0]        mem_read_word;
    logic              mem_read_ack;
    logic [63:0]       mem_read_data;
    logic [15:0]       err_channel_count;
    logic [15:0]       err_order_count;
    logic [15:0]       err_overrun_count;
    logic              err_channel_clear;
    logic              err_order_clear;
    logic              err_overrun_clear;
    logic              busy;
    logic              clearing;
    logic              model_write_pending;
    logic [15:0]       sample_count;
    logic [15:0]       cycles_sample;
    logic [15:0]       cycles_filterx;
    logic [15:0]       cycles_gram;
    logic [15:0]       cycles_solve;
    logic [15:0]       cycles_update;
    logic [15:0]       cycles_output;

    // memory test
    logic              mbist_start;
    logic              mbist_fail_inject;
    logic              mbist_request;
    logic              mbist_grant;
    logic              mbist_release;
    logic              mbist_done;
    logic              mbist_running;
    logic [18:0]       mbist_pass;
    logic              bist_en;
    logic              bist_men;
    logic              bist_wen;
    logic              bist_ren;
    logic [8:0]        bist_addr;
    logic [63:0]       bist_data;
    logic [63:0]       bist_mask;
    logic [1:0]        bist_kind;
    logic              bist_invert;
    logic              bist_func_sel;
    logic              cmp_en;
    logic [1:0]        cmp_kind;
    logic              cmp_invert;
    logic [7:0]        cmp_tag;
    logic              cmp_fail;
    logic              cmp_clear;
    logic [18:0]       mismatch;

    // banks
    logic [18:0]       bank_en;
    logic [18:0]       bank_write;
    logic [18:0][8:0]  bank_addr;
    logic [18:0][63:0] bank_data;
    logic [18:0][3:0]  bank_mask;
    logic [18:0][63:0] bank_rdata;

    // Clock and reset entry
    clock_reset u_clock_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .clock_phase (clock_phase),
        .scan_mode   (scan_mode),
        .scan_enable (scan_enable),
        .axi_clk     (axi_clk),
        .rst_sync_n  (rst_sync_n)
    );

    // Register file
    axi_slave #(
        .LANES (LANES)
    ) u_axi_slave (
        .axi_clk             (axi_clk),
        .rst_n               (rst_sync_n),
        .axi_awaddr          (axi_awaddr),
        .axi_awvalid         (axi_awvalid),
        .axi_awready         (axi_awready),
        .axi_wdata           (axi_wdata),
        .axi_wstrb           (axi_wstrb),
        .axi_wvalid          (axi_wvalid),
        .axi_wready          (axi_wready),
        .axi_bresp           (axi_bresp),
        .axi_bvalid          (axi_bvalid),
        .axi_bready          (axi_bready),
        .axi_araddr          (axi_araddr),
        .axi_arvalid         (axi_arvalid),
        .axi_arready         (axi_arready),
        .axi_rdata           (axi_rdata),
        .axi_rresp           (axi_rresp),
        .axi_rvalid          (axi_rvalid),
        .axi_rready          (axi_rready),
        .step_size           (step_size),
        .regularization      (regularization),
        .models_valid        (models_valid),
        .models_invalidate   (models_invalidate),
        .model_write_req     (model_write_req),
        .model_write_addr    (model_write_addr),
        .model_write_data    (model_write_data),
        .model_write_ack     (model_write_ack),
        .mem_read_req        (mem_read_req),
        .mem_read_bank       (mem_read_bank),
        .mem_read_word       (mem_read_word),
        .mem_read_ack        (mem_read_ack),
        .mem_read_data       (mem_read_data),
        .err_channel_count   (err_channel_count),
        .err_order_count     (err_order_count),
        .err_overrun_count   (err_overrun_count),
        .err_channel_clear   (err_channel_clear),
        .err_order_clear     (err_order_clear),
        .err_overrun_clear   (err_overrun_clear),
        .busy                (busy),
        .clearing            (clearing),
        .mbist_active        (mbist_request | mbist_running),
        .model_write_pending (model_write_pending),
        .sample_count        (sample_count),
        .cycles_sample       (cycles_sample),
        .cycles_filterx      (cycles_filterx),
        .cycles_gram         (cycles_gram),
        .cycles_solve        (cycles_solve),
        .cycles_update       (cycles_update),
        .cycles_output       (cycles_output)
    );

    // Test access port
    tap_ctrl u_tap_ctrl (
        .tck               (tap_tck),
        .trst_n            (tap_trst_n),
        .tms               (tap_tms),
        .tdi               (tap_tdi),
        .tdo               (tap_tdo),
        .mbist_start       (mbist_start),
        .mbist_fail_inject (mbist_fail_inject),
        .mbist_done        (mbist_done),
        .mbist_running     (mbist_running),
        .mbist_pass        (mbist_pass)
    );

    // Memory test
    mbist_ctrl u_mbist_ctrl (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .start_level   (mbist_start),
        .fail_inject   (mbist_fail_inject),
        .mbist_request (mbist_request),
        .mbist_grant   (mbist_grant),
        .mbist_release (mbist_release),
        .done          (mbist_done),
        .running       (mbist_running),
        .pass          (mbist_pass),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_mask     (bist_mask),
        .bist_kind     (bist_kind),
        .bist_invert   (bist_invert),
        .bist_func_sel (bist_func_sel),
        .cmp_en        (cmp_en),
        .cmp_kind      (cmp_kind),
        .cmp_invert    (cmp_invert),
        .cmp_tag       (cmp_tag),
        .cmp_fail      (cmp_fail),
        .cmp_clear     (cmp_clear),
        .mismatch      (mismatch)
    );

    // Memories
    memory_banks u_memory_banks (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .scan_mode     (scan_mode),
        .scan_enable   (scan_enable),
        .bank_en       (bank_en),
        .bank_write    (bank_write),
        .bank_addr     (bank_addr),
        .bank_data     (bank_data),
        .bank_mask     (bank_mask),
        .bank_rdata    (bank_rdata),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_mask     (bist_mask),
        .bist_kind     (bist_kind),
        .bist_invert   (bist_invert),
        .bist_func_sel (bist_func_sel),
        .cmp_en        (cmp_en),
        .cmp_kind      (cmp_kind),
        .cmp_invert    (cmp_invert),
        .cmp_tag       (cmp_tag),
        .cmp_fail      (cmp_fail),
        .cmp_clear     (cmp_clear),
        .mismatch      (mismatch)
    );

    // Datapath
    fxap_core #(
        .LANES (LANES)
    ) u_fxap_core (
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .sample_data         (sample_data),
        .sample_valid        (sample_valid),
        .sample_ready        (sample_ready),
        .antinoise_data      (antinoise_data),
        .antinoise_valid     (antinoise_valid),
        .antinoise_ready     (antinoise_ready),
        .step_size           (step_size),
        .regularization      (regularization),
        .models_valid        (models_valid),
        .models_invalidate   (models_invalidate),
        .model_write_req     (model_write_req),
        .model_write_addr    (model_write_addr),
        .model_write_data    (model_write_data),
        .model_write_ack     (model_write_ack),
        .mem_read_req        (mem_read_req),
        .mem_read_bank       (mem_read_bank),
        .mem_read_word       (mem_read_word),
        .mem_read_ack        (mem_read_ack),
        .mem_read_data       (mem_read_data),
        .err_channel_count   (err_channel_count),
        .err_order_count     (err_order_count),
        .err_overrun_count   (err_overrun_count),
        .err_channel_clear   (err_channel_clear),
        .err_order_clear     (err_order_clear),
        .err_overrun_clear   (err_overrun_clear),
        .busy                (busy),
        .clearing            (clearing),
        .model_write_pending (model_write_pending),
        .sample_count        (sample_count),
        .cycles_sample       (cycles_sample),
        .cycles_filterx      (cycles_filterx),
        .cycles_gram         (cycles_gram),
        .cycles_solve        (cycles_solve),
        .cycles_update       (cycles_update),
        .cycles_output       (cycles_output),
        .mbist_request       (mbist_request),
        .mbist_grant         (mbist_grant),
        .mbist_release       (mbist_release),
        .bank_en             (bank_en),
        .bank_write          (bank_write),
        .bank_addr           (bank_addr),
        .bank_data           (bank_data),
        .bank_mask           (bank_mask),
        .bank_rdata          (bank_rdata)
    );

    // Close the scan chains, which the flow stitches in front of these gates
    assign scan_out = scan_in & {16{scan_mode}};

endmodule
