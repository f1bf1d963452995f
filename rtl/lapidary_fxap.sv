// LAPIDARY-FXAP top level

module lapidary_fxap #(
    parameter int LANES = 16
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

endmodule
