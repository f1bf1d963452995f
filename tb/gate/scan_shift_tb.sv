// Scan shift harness

`timescale 1ns / 10ps

module scan_shift_tb;
  import scan_shift_params::*;

  localparam real HALF_PERIOD = 20.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tap_trst_n = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_enable = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [15:0] pattern [CYCLES];
  integer result;

  lapidary_fxap dut (
    .clk(clk),
    .rst_n(rst_n),
    .clock_phase(1'b0),
    .sample_data(32'd0),
    .sample_valid(1'b0),
    .sample_ready(),
    .antinoise_data(),
    .antinoise_valid(),
    .antinoise_ready(1'b0),
    .axi_awaddr(16'd0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_bresp(),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_araddr(16'd0),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_rdata(),
    .axi_rresp(),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .tap_tck(1'b0),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_tdo(),
    .tap_trst_n(tap_trst_n),
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    $readmemh(PATTERN_FILE, pattern);
    if ($isunknown(pattern[CYCLES - 1]))
      $fatal(1, "scan_shift_tb: %s holds fewer than %0d words", PATTERN_FILE, CYCLES);
    result = $fopen(RESULT_FILE, "w");
    if (result == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", RESULT_FILE);

    // Hold the TAP in reset for a moment, then shift with the clock low between edges
    #(HALF_PERIOD) tap_trst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD / 2) $fdisplay(result, "shift %0d %b", cycle, scan_out);
      #(HALF_PERIOD / 2) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      if (cycle % 256 == 255)
        $display("scan_shift_tb: %0d of %0d shift cycles", cycle + 1, CYCLES);
    end

    // Leave scan mode: the outputs must fall
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    for (int cycle = 0; cycle < 4; cycle++) begin
      #(HALF_PERIOD / 2) $fdisplay(result, "func %0d %b", cycle, scan_out);
      #(HALF_PERIOD / 2) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    $fdisplay(result, "done");
    $fclose(result);
    $display("scan_shift_tb: done");
    $finish;
  end
endmodule
