// AXI clock phase harness

`timescale 1ns / 1ps

module axi_phase_tb;

  localparam real CLK_PERIOD = 7.7505;
  localparam int EDGES = 64;
  localparam int SETTLE = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clock_phase = 1'b0;
  wire axi_clk;
  wire rst_sync_n;

  clock_reset dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .clock_phase (clock_phase),
      .scan_mode   (1'b0),
      .scan_enable (1'b0),
      .axi_clk     (axi_clk),
      .rst_sync_n  (rst_sync_n)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  realtime axi_rise = -1.0;
  always @(posedge axi_clk) axi_rise = $realtime;

  // Drive clock_phase high in the clk cycle before every second clk edge, where the SoC's AXI clock
  // rises. +held_phase holds it high for two cycles of every four, which the check must refuse.
  int count = 0;
  int passed = 0;
  int wrong = 0;
  bit held_phase;
  initial held_phase = $test$plusargs("held_phase");

  always @(posedge clk) begin
    realtime edge_time;
    logic phase_high;
    bit rose;
    edge_time = $realtime;
    phase_high = clock_phase;
    count++;
    #1;
    rose = axi_rise == edge_time;
    if (count > SETTLE) begin
      if (rose != phase_high) begin
        wrong++;
        $error("clk edge %0d at %0.3f ns: axi_clk %s, but clock_phase was %b in the cycle before", count,
               edge_time, rose ? "rose" : "stayed low", phase_high);
      end else if (rose) begin
        passed++;
      end
    end
    clock_phase <= held_phase ? count % 4 < 2 : count % 2 == 1;
    if (count == 2) rst_n <= 1'b1;
    if (count == EDGES) begin
      $display("axi_phase_tb: axi_clk rose on %0d of %0d clk edges after the first %0d, %0d edges wrong",
               passed, EDGES - SETTLE, SETTLE, wrong);
      if (wrong == 0 && passed == (EDGES - SETTLE) / 2)
        $display("axi_phase_tb: PASS, axi_clk rises exactly on the clk edges that end a clock_phase cycle");
      else
        $error("axi_phase_tb: FAIL");
      $finish;
    end
  end

endmodule
