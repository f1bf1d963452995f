// Reset X harness

`timescale 1ns / 1ps

module reset_xcheck_tb;
  import reset_xcheck_params::*;

  localparam real CLK_PERIOD = 7.7505;
  localparam real TCK_PERIOD = 50.0;
  localparam real TCK_START = 17.0;
  localparam real RST_LOW = 4 * CLK_PERIOD;
  localparam real TRST_LOW = TCK_PERIOD;

  logic clk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b0;
  logic tap_trst_n = 1'b0;
  logic clock_phase = 1'b1;
  logic finished = 1'b0;

  wire sample_ready;
  wire [31:0] antinoise_data;
  wire antinoise_valid;
  wire axi_awready;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  wire tap_tdo;
  wire [15:0] scan_out;
  integer result;

  lapidary_fxap dut (
    .clk(clk),
    .rst_n(rst_n),
    .clock_phase(clock_phase),
    .sample_data(32'd0),
    .sample_valid(1'b0),
    .sample_ready(sample_ready),
    .antinoise_data(antinoise_data),
    .antinoise_valid(antinoise_valid),
    .antinoise_ready(1'b1),
    .axi_awaddr(16'd0),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'hf),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_araddr(16'd0),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .tap_tck(tap_tck),
    .tap_tms(1'b0),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .tap_trst_n(tap_trst_n),
    .scan_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  reset_xcheck_flops flops ();

  // Run the clocks
  // clock_phase is driven a nanosecond after each clk edge, as from the SoC's clock generator.
  always #(CLK_PERIOD / 2) clk = ~clk;
  always @(posedge clk) clock_phase <= #1 ~clock_phase;
  initial begin
    #(TCK_START);
    forever #(TCK_PERIOD / 2) tap_tck = ~tap_tck;
  end

  // Release the resets after their minimum lengths
  initial #(RST_LOW) rst_n = 1'b1;
  initial #(TRST_LOW) tap_trst_n = 1'b1;

  // Record the outputs in the middle of every clk cycle
  initial begin
    result = $fopen(RESULT_FILE, "w");
    if (result == 0)
      $fatal(1, "reset_xcheck_tb: cannot write %s", RESULT_FILE);
    $fdisplay(result, "columns rst_n tap_trst_n sample_ready antinoise_valid antinoise_data axi_awready",
              " axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rresp axi_rdata tap_tdo scan_out");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(result, "sample %0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b", $rtoi($realtime * 1000),
                rst_n, tap_trst_n, sample_ready, antinoise_valid, antinoise_data, axi_awready, axi_wready,
                axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata, tap_tdo, scan_out);
      if (cycle % 128 == 127)
        $display("reset_xcheck_tb: %0d of %0d clk cycles", cycle + 1, CYCLES);
    end
    finished = 1'b1;
    #1;
    $fdisplay(result, "done");
    $fclose(result);
    $display("reset_xcheck_tb: done");
    $finish;
  end
endmodule
