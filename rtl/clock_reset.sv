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
    logic release_first;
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

    // Take the release on clk and pass it on at the next axi_clk edge
    // The second stage runs on axi_clk so that the synchronized reset rises
    // on an axi_clk edge: the AXI ready outputs include it and stay launched
    // by axi_clk, and the first transfer is taken on the next axi_clk edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_first <= 1'b0;
        end else begin
            release_first <= 1'b1;
        end
    end

    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            release_n <= 1'b0;
        end else begin
            release_n <= release_first;
        end
    end

    // Bypass the synchronizer in scan
    assign rst_sync_n = scan_mode ? rst_n : release_n;

endmodule
