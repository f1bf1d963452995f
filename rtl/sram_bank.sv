// SRAM bank wrapper

module sram_bank
    import mbist_pattern::*;
#(
    parameter int WORDS = 512,
    parameter int WIDTH = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        scan_enable,

    // functional port
    input  logic        en,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] data,
    input  logic [3:0]  mask,
    output logic [63:0] rdata,

    // MBIST buses
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [63:0] bist_data,
    input  logic [63:0] bist_mask,
    input  logic [1:0]  bist_kind,
    input  logic        bist_invert,
    input  logic        bist_func_sel,
    input  logic        cmp_en,
    input  logic [1:0]  cmp_kind,
    input  logic        cmp_invert,
    input  logic [7:0]  cmp_tag,
    input  logic        cmp_fail,
    input  logic        cmp_clear,
    output logic        mismatch
);

    localparam int ADDR_BITS = (WORDS > 256) ? 9 : 8;
    localparam int FIELDS = WIDTH / 16;
    localparam bit SHALLOW = (WORDS < 512);

    logic                 men_d;
    logic                 wen_d;
    logic                 ren_d;
    logic [ADDR_BITS-1:0] addr_d;
    logic [WIDTH-1:0]     data_d;
    logic [FIELDS-1:0]    mask_d;

    logic                 men_q;
    logic                 wen_q;
    logic                 ren_q;
    logic [ADDR_BITS-1:0] addr_q;
    logic [WIDTH-1:0]     data_q;
    logic [FIELDS-1:0]    mask_q;

    logic                 func_select;
    logic                 beyond_depth;
    logic                 port_men;
    logic                 port_wen;
    logic                 port_ren;
    logic [8:0]           port_addr;
    logic [1:0]           port_kind;
    logic                 port_invert;
    logic [FIELDS-1:0]    port_mask;
    logic                 port_beyond;
    logic [63:0]          port_data;
    logic                 macro_men;
    logic                 macro_bist_men;
    logic [WIDTH-1:0]     macro_bm;
    logic [WIDTH-1:0]     macro_dout;
    logic                 macro_clk;
    logic                 macro_access;

    logic                 read_access;
    logic                 read_pending;
    logic                 read_clk;
    logic [WIDTH-1:0]     rdata_q;
    logic                 compare_en;
    logic [1:0]           compare_kind;
    logic                 compare_invert;
    logic [7:0]           compare_tag;
    logic                 compare_fail;
    logic                 compare_clear;
    logic [63:0]          compare_word;
    logic                 compare_skip;

    // Drop MBIST accesses above the depth of a 256-word macro
    // The march and the port test run over 512 words on all banks at once;
    // the 256-word macros would alias the upper half onto the lower one.
    assign beyond_depth = SHALLOW && bist_addr[8];

    // Copy the bus select beside the macro
    // The select drives the mux of every functional input register, so a
    // local copy keeps its fanout off the long bus from the controller.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            func_select <= 1'b0;
        end else begin
            func_select <= bist_func_sel;
        end
    end

    // Copy the port-test operation beside the macro
    // The shared bus is too long to pass the mux into the functional registers
    // in one cycle, so the operation takes one more cycle here. The write data
    // is expanded from its kind and address.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_men    <= 1'b0;
            port_wen    <= 1'b0;
            port_ren    <= 1'b0;
            port_addr   <= '0;
            port_kind   <= KIND_ZERO;
            port_invert <= 1'b0;
            port_mask   <= '0;
        end else begin
            port_men    <= bist_men & ~bist_en;
            port_wen    <= bist_wen;
            port_ren    <= bist_ren;
            port_addr   <= bist_addr;
            port_kind   <= bist_kind;
            port_invert <= bist_invert;
            for (int i = 0; i < FIELDS; i++) begin
                port_mask[i] <= bist_mask[16*i];
            end
        end
    end

    assign port_beyond = SHALLOW && port_addr[8];
    assign port_data   = pattern(port_kind, port_invert, port_addr[7:0]);

    // Select the port-test copy in front of the functional registers
    always_comb begin
        if (func_select) begin
            men_d  = port_men & ~port_beyond;
            wen_d  = port_wen;
            ren_d  = port_ren;
            addr_d = port_addr[ADDR_BITS-1:0];
            data_d = port_data[WIDTH-1:0];
            mask_d = port_mask;
        end else begin
            men_d  = en;
            wen_d  = en & write;
            ren_d  = en & ~write;
            addr_d = addr[ADDR_BITS-1:0];
            data_d = data[WIDTH-1:0];
            mask_d = mask[FIELDS-1:0];
        end
    end

    // Register the enables every cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
        end else begin
            men_q <= men_d;
            wen_q <= wen_d;
            ren_q <= ren_d;
        end
    end

    // Register address, data and mask of an access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_q <= '0;
            data_q <= '0;
            mask_q <= '0;
        end else begin
            if (men_d) begin
                addr_q <= addr_d;
            end
            if (men_d && wen_d) begin
                data_q <= data_d;
                mask_q <= mask_d;
            end
        end
    end

    // Hold both memory enables low in scan
    assign macro_men      = men_q & ~scan_mode;
    assign macro_bist_men = bist_men & bist_en & ~beyond_depth & ~scan_mode;

    // Widen the field mask to the bit mask
    always_comb begin
        for (int i = 0; i < FIELDS; i++) begin
            macro_bm[16*i +: 16] = {16{mask_q[i]}};
        end
    end

    // Clock the macro only for an access
    clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (macro_men | macro_bist_men),
        .test_enable (scan_enable),
        .gated_clk   (macro_clk)
    );

    // Macro
    generate
        if (WORDS == 512 && WIDTH == 64) begin : g_512x64
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK       (macro_clk),
                .A_MEN       (macro_men),
                .A_WEN       (wen_q),
                .A_REN       (ren_q),
                .A_ADDR      (addr_q),
                .A_DIN       (data_q),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (macro_bm),
                .A_BIST_CLK  (macro_clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (macro_bist_men),
                .A_BIST_WEN  (bist_wen),
                .A_BIST_REN  (bist_ren),
                .A_BIST_ADDR (bist_addr[ADDR_BITS-1:0]),
                .A_BIST_DIN  (bist_data[WIDTH-1:0]),
                .A_BIST_BM   (bist_mask[WIDTH-1:0])
            );
        end else if (WORDS == 256 && WIDTH == 48) begin : g_256x48
            RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
                .A_CLK       (macro_clk),
                .A_MEN       (macro_men),
                .A_WEN       (wen_q),
                .A_REN       (ren_q),
                .A_ADDR      (addr_q),
                .A_DIN       (data_q),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (macro_bm),
                .A_BIST_CLK  (macro_clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (macro_bist_men),
                .A_BIST_WEN  (bist_wen),
                .A_BIST_REN  (bist_ren),
                .A_BIST_ADDR (bist_addr[ADDR_BITS-1:0]),
                .A_BIST_DIN  (bist_data[WIDTH-1:0]),
                .A_BIST_BM   (bist_mask[WIDTH-1:0])
            );
        end else begin : g_256x64
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK       (macro_clk),
                .A_MEN       (macro_men),
                .A_WEN       (wen_q),
                .A_REN       (ren_q),
                .A_ADDR      (addr_q),
                .A_DIN       (data_q),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (macro_bm),
                .A_BIST_CLK  (macro_clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (macro_bist_men),
                .A_BIST_WEN  (bist_wen),
                .A_BIST_REN  (bist_ren),
                .A_BIST_ADDR (bist_addr[ADDR_BITS-1:0]),
                .A_BIST_DIN  (bist_data[WIDTH-1:0]),
                .A_BIST_BM   (bist_mask[WIDTH-1:0])
            );
        end
    endgenerate

    // Mark a read on either port for the read-data register
    assign read_access = bist_en ? (macro_bist_men & bist_ren) : (macro_men & ren_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_access;
        end
    end

    // Capture the read word straight from the macro
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_q <= '0;
        end else begin
            rdata_q <= macro_dout;
        end
    end

    assign rdata = 64'(rdata_q);

    // Track dropped MBIST reads up to the comparator
    // The flag follows the requested address, not the access itself, so that
    // a stuck enable still ends in a compare.
    generate
        if (SHALLOW) begin : g_skip
            logic beyond_q;
            logic skip_access;
            logic skip_read;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    beyond_q    <= 1'b0;
                    skip_access <= 1'b0;
                    skip_read   <= 1'b0;
                end else begin
                    beyond_q    <= func_select & port_addr[8];
                    skip_access <= bist_en ? bist_addr[8] : beyond_q;
                    skip_read   <= skip_access;
                end
            end

            assign compare_skip = skip_read;
        end else begin : g_no_skip
            assign compare_skip = 1'b0;
        end
    endgenerate

    // Register the expected word beside the comparator
    // The controller sends it one cycle ahead of the read word, so the long
    // bus ends in these flops and the compare keeps its cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_en     <= 1'b0;
            compare_kind   <= KIND_ZERO;
            compare_invert <= 1'b0;
            compare_tag    <= '0;
            compare_fail   <= 1'b0;
            compare_clear  <= 1'b0;
        end else begin
            compare_en     <= cmp_en;
            compare_kind   <= cmp_kind;
            compare_invert <= cmp_invert;
            compare_tag    <= cmp_tag;
            compare_fail   <= cmp_fail;
            compare_clear  <= cmp_clear;
        end
    end

    // Expand the expected word, inverted under fail-inject
    assign compare_word = pattern(compare_kind, compare_invert, compare_tag) ^ {64{compare_fail}};

    // Compare the read word and keep the mismatch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch <= 1'b0;
        end else if (compare_clear) begin
            mismatch <= 1'b0;
        end else if (compare_en && !compare_skip && rdata_q != compare_word[WIDTH-1:0]) begin
            mismatch <= 1'b1;
        end
    end

    // Check that both ports rest around every change of A_BIST_EN
    assign macro_access = (macro_men & (wen_q | ren_q)) | (macro_bist_men & (bist_wen | bist_ren));

    bist_switch_idle : assert property (
        @(posedge clk) disable iff (!rst_n)
        $changed(bist_en) |-> !macro_access && !$past(macro_access)
    ) else $error("sram_bank: access in the cycle before or after a change of A_BIST_EN");

endmodule
