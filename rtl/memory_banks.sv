// Memory banks

module memory_banks (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_mode,
    input  logic              scan_enable,

    // functional requests
    input  logic [18:0]       bank_en,
    input  logic [18:0]       bank_write,
    input  logic [18:0][8:0]  bank_addr,
    input  logic [18:0][63:0] bank_data,
    input  logic [18:0][3:0]  bank_mask,
    output logic [18:0][63:0] bank_rdata,

    // MBIST side
    input  logic              bist_en,
    input  logic              bist_men,
    input  logic              bist_wen,
    input  logic              bist_ren,
    input  logic [8:0]        bist_addr,
    input  logic [63:0]       bist_data,
    input  logic [63:0]       bist_mask,
    input  logic [1:0]        bist_kind,
    input  logic              bist_invert,
    input  logic              bist_func_sel,
    input  logic              cmp_en,
    input  logic [1:0]        cmp_kind,
    input  logic              cmp_invert,
    input  logic [7:0]        cmp_tag,
    input  logic              cmp_fail,
    input  logic              cmp_clear,
    output logic [18:0]       mismatch
);

    // Banks 0 to 16 are 512x64, 17 is the reference history, 18 the Gram bank
    for (genvar b = 0; b < 19; b++) begin : g_bank
        localparam int WORDS = (b >= 17) ? 256 : 512;
        localparam int WIDTH = (b == 17) ? 48 : 64;

        sram_bank #(
            .WORDS (WORDS),
            .WIDTH (WIDTH)
        ) u_bank (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_mode     (scan_mode),
            .scan_enable   (scan_enable),
            .en            (bank_en[b]),
            .write         (bank_write[b]),
            .addr          (bank_addr[b]),
            .data          (bank_data[b]),
            .mask          (bank_mask[b]),
            .rdata         (bank_rdata[b]),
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
            .mismatch      (mismatch[b])
        );
    end

endmodule
