// Test top for the block's views

module soc_top (
    input  wire        clk,
    input  wire        tck,
    input  wire        rst_n,
    input  wire        scan_mode,

    // SoC side of the block's inputs
    input  wire [31:0] soc_sample_data,
    input  wire        soc_sample_valid,
    input  wire        soc_antinoise_ready,
    input  wire [15:0] soc_axi_awaddr,
    input  wire        soc_axi_awvalid,
    input  wire [31:0] soc_axi_wdata,
    input  wire [3:0]  soc_axi_wstrb,
    input  wire        soc_axi_wvalid,
    input  wire        soc_axi_bready,
    input  wire [15:0] soc_axi_araddr,
    input  wire        soc_axi_arvalid,
    input  wire        soc_axi_rready,
    input  wire        soc_tap_tms,
    input  wire        soc_tap_tdi,
    input  wire        soc_tap_trst_n,
    input  wire        soc_scan_enable,
    input  wire [15:0] soc_scan_in,

    // SoC side of the block's outputs
    output reg         soc_sample_ready,
    output reg  [31:0] soc_antinoise_data,
    output reg         soc_antinoise_valid,
    output reg         soc_axi_awready,
    output reg         soc_axi_wready,
    output reg  [1:0]  soc_axi_bresp,
    output reg         soc_axi_bvalid,
    output reg         soc_axi_arready,
    output reg  [31:0] soc_axi_rdata,
    output reg  [1:0]  soc_axi_rresp,
    output reg         soc_axi_rvalid,
    output reg         soc_tap_tdo,
    output reg  [15:0] soc_scan_out
);

    // AXI clock and clock phase
    // The divider toggles on every clk edge, so the AXI clock rises on a clk edge, and clock_phase
    // copies the divider before it toggles, which is high in the clk cycle before each AXI edge.
    reg  axi_divider;
    reg  clock_phase_q;
    wire axi_clk;

    always @(posedge clk) begin
        axi_divider   <= ~axi_divider;
        clock_phase_q <= axi_divider;
    end

    // Buffer the divided clock so that its tree starts at a gate, not at the divider's own output.
    sg13g2_buf_4 u_axi_clock_buffer (.A(axi_divider), .X(axi_clk));

    // Reset
    reg rst_n_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rst_n_q <= 1'b0;
        else
            rst_n_q <= 1'b1;
    end

    // Stream and scan registers
    reg [31:0] sample_data_q;
    reg        sample_valid_q;
    reg        antinoise_ready_q;
    reg        scan_enable_q;
    reg [15:0] scan_in_q;

    wire        sample_ready;
    wire [31:0] antinoise_data;
    wire        antinoise_valid;
    wire [15:0] scan_out;

    always @(posedge clk) begin
        sample_data_q       <= soc_sample_data;
        sample_valid_q      <= soc_sample_valid;
        antinoise_ready_q   <= soc_antinoise_ready;
        scan_enable_q       <= soc_scan_enable;
        scan_in_q           <= soc_scan_in;
        soc_sample_ready    <= sample_ready;
        soc_antinoise_data  <= antinoise_data;
        soc_antinoise_valid <= antinoise_valid;
        soc_scan_out        <= scan_out;
    end

    // AXI registers
    reg [15:0] axi_awaddr_q;
    reg        axi_awvalid_q;
    reg [31:0] axi_wdata_q;
    reg [3:0]  axi_wstrb_q;
    reg        axi_wvalid_q;
    reg        axi_bready_q;
    reg [15:0] axi_araddr_q;
    reg        axi_arvalid_q;
    reg        axi_rready_q;

    wire        axi_awready;
    wire        axi_wready;
    wire [1:0]  axi_bresp;
    wire        axi_bvalid;
    wire        axi_arready;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire        axi_rvalid;

    always @(posedge axi_clk) begin
        axi_awaddr_q    <= soc_axi_awaddr;
        axi_awvalid_q   <= soc_axi_awvalid;
        axi_wdata_q     <= soc_axi_wdata;
        axi_wstrb_q     <= soc_axi_wstrb;
        axi_wvalid_q    <= soc_axi_wvalid;
        axi_bready_q    <= soc_axi_bready;
        axi_araddr_q    <= soc_axi_araddr;
        axi_arvalid_q   <= soc_axi_arvalid;
        axi_rready_q    <= soc_axi_rready;
        soc_axi_awready <= axi_awready;
        soc_axi_wready  <= axi_wready;
        soc_axi_bresp   <= axi_bresp;
        soc_axi_bvalid  <= axi_bvalid;
        soc_axi_arready <= axi_arready;
        soc_axi_rdata   <= axi_rdata;
        soc_axi_rresp   <= axi_rresp;
        soc_axi_rvalid  <= axi_rvalid;
    end

    // TAP registers
    reg  tap_tms_q;
    reg  tap_tdi_q;
    reg  tap_trst_n_q;
    wire tap_tdo;

    always @(posedge tck) begin
        tap_tms_q    <= soc_tap_tms;
        tap_tdi_q    <= soc_tap_tdi;
        tap_trst_n_q <= soc_tap_trst_n;
        soc_tap_tdo  <= tap_tdo;
    end

    // Block
    lapidary_fxap u_block (
        .clk             (clk),
        .rst_n           (rst_n_q),
        .clock_phase     (clock_phase_q),
        .sample_data     (sample_data_q),
        .sample_valid    (sample_valid_q),
        .sample_ready    (sample_ready),
        .antinoise_data  (antinoise_data),
        .antinoise_valid (antinoise_valid),
        .antinoise_ready (antinoise_ready_q),
        .axi_awaddr      (axi_awaddr_q),
        .axi_awvalid     (axi_awvalid_q),
        .axi_awready     (axi_awready),
        .axi_wdata       (axi_wdata_q),
        .axi_wstrb       (axi_wstrb_q),
        .axi_wvalid      (axi_wvalid_q),
        .axi_wready      (axi_wready),
        .axi_bresp       (axi_bresp),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready_q),
        .axi_araddr      (axi_araddr_q),
        .axi_arvalid     (axi_arvalid_q),
        .axi_arready     (axi_arready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready_q),
        .tap_tck         (tck),
        .tap_tms         (tap_tms_q),
        .tap_tdi         (tap_tdi_q),
        .tap_tdo         (tap_tdo),
        .tap_trst_n      (tap_trst_n_q),
        .scan_mode       (scan_mode),
        .scan_enable     (scan_enable_q),
        .scan_in         (scan_in_q),
        .scan_out        (scan_out)
    );

endmodule
