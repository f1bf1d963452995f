// SRAM access counter

`timescale 1ns/1ps

// Count the rising edges of one macro clock pin by the state of its enables
// The enables are read in the time step of the edge, before the registers that drive them update, as
// the kit's model reads them. An edge with an enable at X or Z is counted apart.
module sram_edge_count #(
    parameter string PIN = "A_CLK",
    parameter string MEN = "A_MEN",
    parameter string WEN = "A_WEN",
    parameter string REN = "A_REN"
) (
    input logic clk,
    input logic men,
    input logic wen,
    input logic ren,
    input var real from_ns,
    input var real to_ns
);

    longint states[8];
    longint unknown;

    initial begin
        foreach (states[i]) states[i] = 0;
        unknown = 0;
    end

    always @(posedge clk) begin
        if ($realtime >= from_ns && $realtime < to_ns) begin
            if ($isunknown({men, wen, ren})) unknown++;
            else states[{men, wen, ren}]++;
        end
    end

    // Report every state that was seen, and the unknown count always
    function automatic void report(input string macro_name);
        for (int s = 0; s < 8; s++) begin
            if (states[s] != 0)
                $display("sram_count edge %s %s %s=%0d %s=%0d %s=%0d %0d", macro_name, PIN,
                         MEN, s[2], WEN, s[1], REN, s[0], states[s]);
        end
        $display("sram_count unknown %s %s %0d", macro_name, PIN, unknown);
    endfunction

endmodule

// Count both clock pins of one SRAM macro
module sram_access_count #(
    parameter string CELL = ""
) (
    input logic A_CLK,
    input logic A_MEN,
    input logic A_WEN,
    input logic A_REN,
    input logic A_BIST_CLK,
    input logic A_BIST_MEN,
    input logic A_BIST_WEN,
    input logic A_BIST_REN
);

    real from_ns;
    real to_ns;
    string macro_name;

    // Take the window from the plusargs, or the whole run without them
    // The name drops the bound macro_name's own ".u_access_count", so that it is the macro's.
    initial begin
        if (!$value$plusargs("sram_from_ns=%f", from_ns)) from_ns = 0.0;
        if (!$value$plusargs("sram_to_ns=%f", to_ns)) to_ns = 1.0e18;
        macro_name = $sformatf("%m");
        macro_name = macro_name.substr(0, macro_name.len() - 16);
    end

    sram_edge_count #(.PIN("A_CLK"), .MEN("A_MEN"), .WEN("A_WEN"), .REN("A_REN")) u_functional (
        .clk     (A_CLK),
        .men     (A_MEN),
        .wen     (A_WEN),
        .ren     (A_REN),
        .from_ns (from_ns),
        .to_ns   (to_ns)
    );

    // A_BIST_CLK is wired to the same gated clock as A_CLK, so it pulses on every access too
    sram_edge_count #(.PIN("A_BIST_CLK"), .MEN("A_BIST_MEN"), .WEN("A_BIST_WEN"), .REN("A_BIST_REN")) u_bist (
        .clk     (A_BIST_CLK),
        .men     (A_BIST_MEN),
        .wen     (A_BIST_WEN),
        .ren     (A_BIST_REN),
        .from_ns (from_ns),
        .to_ns   (to_ns)
    );

    final begin
        $display("sram_count macro %s %s", macro_name, CELL);
        u_functional.report(macro_name);
        u_bist.report(macro_name);
    end

endmodule

// Count the rising clk edges in the same window
module sram_window_count (
    input logic clk
);

    real from_ns;
    real to_ns;
    longint rises;
    bit whole;

    initial begin
        whole = 1'b0;
        if (!$value$plusargs("sram_from_ns=%f", from_ns)) begin
            from_ns = 0.0;
            whole = 1'b1;
        end
        if (!$value$plusargs("sram_to_ns=%f", to_ns)) begin
            to_ns = 1.0e18;
            whole = 1'b1;
        end
        rises = 0;
    end

    always @(posedge clk) begin
        if ($realtime >= from_ns && $realtime < to_ns) rises++;
    end

    final begin
        if (whole) $display("sram_count window whole %0.3f", $realtime);
        else $display("sram_count window %0.3f %0.3f", from_ns, to_ns);
        $display("sram_count clk %0d", rises);
    end

endmodule

bind lapidary_fxap sram_window_count u_window_count (.clk(clk));

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_access_count #(.CELL("RM_IHPSG13_1P_512x64_c2_bm_bist")) u_access_count (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_access_count #(.CELL("RM_IHPSG13_1P_256x48_c2_bm_bist")) u_access_count (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_access_count #(.CELL("RM_IHPSG13_1P_256x64_c2_bm_bist")) u_access_count (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN)
);
