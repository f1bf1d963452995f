// Clock and reset entry

module clock_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic clock_phase,
    input  logic scan_mode,
    input  logic scan_enable,
    output logic axi_clk,
    output logic rst_sync_n
);

    logic phase_q;
    logic release_n;

    // Register the phase, with no reset so that axi_clk runs through rst_n
    always_ff @(posedge clk) begin
        phase_q <= clock_phase;
    end

    // Pass the clk edges on which the SoC's AXI clock rises
    clock_gate u_axi_gate (
        .clk         (clk),
        .enable      (~phase_q),
        .test_enable (scan_enable),
        .gated_clk   (axi_clk)
    );

    // Release the reset on an axi_clk edge
    // The release flops run on axi_clk so that the AXI ready outputs, which
    // include the reset, are launched by axi_clk edges only and the first
    // transfer can be taken on the first axi_clk edge after the release.
    sync_2ff u_reset_sync (
        .clk   (axi_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (release_n)
    );

    // Bypass the synchronizer in scan
    assign rst_sync_n = scan_mode ? rst_n : release_n;

endmodule
