// TAP and MBIST harness

`timescale 1ns / 1ps

module mbist_tap_tb;
  import mbist_tap_params::*;

  localparam real CLK_PERIOD = 7.7505;
  localparam real TCK_PERIOD = 50.0;
  localparam real TCK_START = 17.0;
  localparam real TAP_SKEW = 5.0;
  localparam real RST_LOW = 4 * CLK_PERIOD;
  localparam real TRST_LOW = TCK_PERIOD;
  localparam int CLEAR_LIMIT = 4000;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  logic clk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic clock_phase = 1'b1;
  longint cycle = 0;

  wire sample_ready;
  wire tap_tdo;
  integer result;

  lapidary_fxap dut (
    .clk(clk),
    .rst_n(rst_n),
    .clock_phase(clock_phase),
    .sample_data(32'd0),
    .sample_valid(1'b0),
    .sample_ready(sample_ready),
    .antinoise_data(),
    .antinoise_valid(),
    .antinoise_ready(1'b1),
    .axi_awaddr(16'd0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_wdata(32'd0),
    .axi_wstrb(4'hf),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_bresp(),
    .axi_bvalid(),
    .axi_bready(1'b1),
    .axi_araddr(16'd0),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_rdata(),
    .axi_rresp(),
    .axi_rvalid(),
    .axi_rready(1'b1),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_trst_n(tap_trst_n),
    .scan_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  // Run the clocks
  // clock_phase is driven a nanosecond after each clk edge, as from the SoC's clock generator.
  always #(CLK_PERIOD / 2) clk = ~clk;
  always @(posedge clk) clock_phase <= #1 ~clock_phase;
  always @(posedge clk) cycle <= cycle + 1;
  initial begin
    #(TCK_START);
    forever #(TCK_PERIOD / 2) tap_tck = ~tap_tck;
  end

  // Release the resets after their minimum lengths
  initial #(RST_LOW) rst_n = 1'b1;
  initial #(TRST_LOW) tap_trst_n = 1'b1;

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "mbist_tap_tb: watchdog expired after %0.0f ns", WATCHDOG_NS);
  end

  // Step the TAP: change TMS and TDI after the falling edge, sample TDO at the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    #(TAP_SKEW);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_steps(input logic tms, input int count);
    logic ignored;
    repeat (count) tap_step(tms, 1'b0, ignored);
  endtask

  // Shift the instruction register from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    $fdisplay(result, "ir %b %b", code, captured);
  endtask

  // Shift a data register from Run-Test/Idle back to Run-Test/Idle
  // Bits are listed in shift order, the first one out first. The START stamp is the rising tck
  // edge into Update-DR.
  task automatic shift_dr(input string label, input string bits_in, output string bits_out,
                          output longint update_cycle);
    logic out;
    bits_out = "";
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int i = 0; i < bits_in.len(); i++) begin
      tap_step(i == bits_in.len() - 1, bits_in[i] == "1", out);
      bits_out = {bits_out, $sformatf("%b", out)};
    end
    tap_steps(1'b1, 1);
    update_cycle = cycle;
    tap_steps(1'b0, 1);
    $fdisplay(result, "dr %s %0d %s %s", label, update_cycle, bits_in, bits_out);
  endtask

  // Poll DONE with one-bit scans that loop through Update-DR and Select-DR
  task automatic poll_done(input string label, input longint start_cycle);
    logic done;
    int polls;
    longint capture_cycle;
    polls = 0;
    tap_steps(1'b1, 1);
    forever begin
      tap_steps(1'b0, 2);
      capture_cycle = cycle;
      tap_step(1'b1, 1'b0, done);
      polls++;
      tap_steps(1'b1, 1);
      if (done === 1'b1 || cycle - start_cycle > POLL_LIMIT) break;
      tap_steps(1'b1, 1);
      if (polls % 64 == 0)
        $display("mbist_tap_tb: %s: %0d polls, %0d clk cycles since START", label, polls,
                 cycle - start_cycle);
    end
    tap_steps(1'b0, 1);
    $fdisplay(result, "poll %s %0d %b %0d", label, polls, done, capture_cycle);
    $display("mbist_tap_tb: %s: DONE read %b after %0d polls, capture at clk cycle %0d", label, done,
             polls, capture_cycle);
  endtask

  // Wait for the memory clear, seen as sample_ready
  task automatic wait_ready(input string label);
    int waited;
    waited = 0;
    while (sample_ready !== 1'b1 && waited < CLEAR_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    $fdisplay(result, "ready %s %0d %0d %b", label, cycle, waited, sample_ready);
    $display("mbist_tap_tb: %s: sample_ready %b at clk cycle %0d", label, sample_ready, cycle);
  endtask

  function automatic string zeros(input int count);
    string text = "";
    repeat (count) text = {text, "0"};
    return text;
  endfunction

  initial begin
    string bits_out;
    longint update_cycle;
    longint start_cycle;
    result = $fopen(RESULT_FILE, "w");
    if (result == 0)
      $fatal(1, "mbist_tap_tb: cannot write %s", RESULT_FILE);

    // Reset the TAP by tap_trst_n, then by five TMS ones
    wait (tap_trst_n === 1'b1 && rst_n === 1'b1);
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    $display("mbist_tap_tb: TAP reset at clk cycle %0d", cycle);
    wait_ready("reset");

    // Read IDCODE, and the bits behind it
    shift_dr("idcode", IDCODE_SCAN, bits_out, update_cycle);

    // Pass a pattern through BYPASS
    shift_ir(IR_BYPASS);
    shift_dr("bypass", BYPASS_PATTERN, bits_out, update_cycle);
    $display("mbist_tap_tb: IDCODE and BYPASS scanned");

    // Run the test
    shift_ir(IR_MBIST_STATUS);
    shift_dr("status_before", zeros(21), bits_out, update_cycle);
    shift_ir(IR_MBIST_CTRL);
    shift_dr("start", "10", bits_out, start_cycle);
    $display("mbist_tap_tb: START at clk cycle %0d", start_cycle);
    shift_ir(IR_MBIST_STATUS);
    poll_done("clean", start_cycle);
    shift_dr("status_clean", zeros(21), bits_out, update_cycle);

    // Clear START and wait for the memory clear
    shift_ir(IR_MBIST_CTRL);
    shift_dr("stop", "00", bits_out, update_cycle);
    wait_ready("after_clean");

    // Run it again with FAIL_INJECT
    shift_dr("start_inject", "11", bits_out, start_cycle);
    $display("mbist_tap_tb: START with FAIL_INJECT at clk cycle %0d", start_cycle);
    shift_ir(IR_MBIST_STATUS);
    shift_dr("status_rise", zeros(21), bits_out, update_cycle);
    poll_done("inject", start_cycle);
    shift_dr("status_inject", zeros(21), bits_out, update_cycle);

    $fdisplay(result, "end %0d", cycle);
    $fclose(result);
    $display("mbist_tap_tb: done at clk cycle %0d", cycle);
    $finish;
  end
endmodule
