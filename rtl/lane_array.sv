// Lane array

module lane_array #(
    parameter int LANES = 16
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   clear,
    input  logic                   models_valid,

    // operand sources
    input  logic [63:0]            operand_word,
    input  logic [63:0]            weight_path_word,
    input  logic [47:0]            history_word,
    input  logic [23:0]            coef_value,

    // load stage
    input  logic                   shadow_write,
    input  logic [4:0]             shadow_base,
    input  logic                   window_transfer,
    input  logic                   broadcast_load,
    input  logic [1:0]             broadcast_source,
    input  logic [1:0]             history_field,
    input  logic                   history_shift,
    input  logic                   weight_load,
    input  logic [5:0]             weight_offset,
    input  logic                   weight_pair,
    input  logic                   weight_load_new,

    // operand stage, the selects one cycle early
    input  logic [1:0]             a_select,
    input  logic                   b_select,
    input  logic                   window_shift,

    // accumulate stage, the lanes' controls one cycle early
    input  logic                   acc_enable,
    input  logic [2:0]             acc_index,
    input  logic                   acc_clear,
    input  logic                   drain_shift,
    input  logic                   writeback,
    input  logic                   delta_capture,
    input  logic [2:0]             delta_capture_mic,
    input  logic                   tree_valid,
    input  logic                   tree_output,
    input  logic [1:0]             tree_speaker,
    input  logic [4:0]             lane_low,
    input  logic [4:0]             lane_high,

    // weight write word
    input  logic                   pair_select,
    input  logic [5:0]             pair_offset,
    output logic [63:0]            weight_pair_word,

    // filtered reference result
    output logic [15:0]            drain_word,

    // Gram deltas
    output logic                   delta_valid,
    output logic [2:0]             delta_mic,
    output logic [7:0][47:0]       delta,
    input  logic                   delta_ready,

    // anti-noise samples
    output logic                   output_valid,
    output logic [1:0]             output_speaker,
    output logic [15:0]            output_sample
);

    localparam int WINDOW = (LANES + 7 > 16) ? LANES + 7 : 16;

    localparam logic [1:0] SOURCE_COEF    = 2'd0;
    localparam logic [1:0] SOURCE_HISTORY = 2'd1;
    localparam logic [1:0] SOURCE_NEAR    = 2'd2;
    localparam logic [1:0] SOURCE_FAR     = 2'd3;

    logic [WINDOW-1:0][15:0] shadow;
    logic [WINDOW-1:0][15:0] window;
    logic [LANES-1:0][15:0]  history_chain;
    logic [23:0]             broadcast;
    logic [15:0]             history_sample;

    logic [WINDOW-1:0][6:0]  position_offset;

    logic [LANES-1:0][47:0]  acc_first;
    logic [LANES-1:0][47:0]  acc_second;
    logic [LANES-1:0][31:0]  weight_new;
    logic [LANES-1:0][39:0]  products;
    logic [LANES-1:0]        lane_enable;

    logic signed [34:0]      drain_rounded;
    logic                    drain_step;
    logic [31:0]             pair_low;
    logic [31:0]             pair_high;

    // Pick the reference field of the history word
    always_comb begin
        case (history_field)
            2'd1:    history_sample = history_word[31:16];
            2'd2:    history_sample = history_word[47:32];
            default: history_sample = history_word[15:0];
        endcase
    end

    // Write the word's fields into the shadow positions it covers
    always_comb begin
        for (int i = 0; i < WINDOW; i++) begin
            position_offset[i] = 7'(shadow_base) - 7'(i);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow <= '0;
        end else if (shadow_write) begin
            for (int i = 0; i < WINDOW; i++) begin
                if (position_offset[i] < 7'd4) begin
                    shadow[i] <= operand_word[16*position_offset[i][1:0] +: 16];
                end
            end
        end
    end

    // Transfer the shadow, or shift the window by one lane
    // At the end of a microphone both fall on one edge, and the transfer must win
    // because the shifted window is no longer used.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
        end else if (window_transfer) begin
            window <= shadow;
        end else if (window_shift) begin
            window <= {16'd0, window[WINDOW-1:1]};
        end
    end

    // Load the broadcast operand
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            broadcast <= '0;
        end else if (broadcast_load) begin
            case (broadcast_source)
                SOURCE_HISTORY: broadcast <= {{8{history_sample[15]}}, history_sample};
                SOURCE_NEAR:    broadcast <= {{8{window[0][15]}}, window[0]};
                SOURCE_FAR:     broadcast <= {{8{window[8][15]}}, window[8]};
                default:        broadcast <= coef_value;
            endcase
        end
    end

    // Shift reference samples up the history chain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_chain <= '0;
        end else if (history_shift) begin
            history_chain <= (LANES * 16)'({history_chain, history_sample});
        end
    end

    // Register the drain control for the drain word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_step <= 1'b0;
        end else begin
            drain_step <= drain_shift;
        end
    end

    // Connect the lanes
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic        low_hit;
        logic        high_hit;
        logic [15:0] far_sample;
        logic [47:0] drain_in;
        logic [1:0]  lane_a_select;
        logic        lane_b_select;
        logic        lane_acc_enable;
        logic [2:0]  lane_acc_index;
        logic        lane_acc_clear;
        logic        lane_drain_shift;
        logic        lane_writeback;

        // Copy the controls into each lane
        // One register drove the selects of all lanes' multipliers and the
        // accumulator index of every lane, across the lane array.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_a_select    <= '0;
                lane_b_select    <= 1'b0;
                lane_acc_enable  <= 1'b0;
                lane_acc_index   <= '0;
                lane_acc_clear   <= 1'b0;
                lane_drain_shift <= 1'b0;
                lane_writeback   <= 1'b0;
            end else begin
                lane_a_select    <= a_select;
                lane_b_select    <= b_select;
                lane_acc_enable  <= acc_enable;
                lane_acc_index   <= acc_index;
                lane_acc_clear   <= acc_clear;
                lane_drain_shift <= drain_shift;
                lane_writeback   <= writeback;
            end
        end

        assign low_hit  = (weight_offset == 6'(l));
        assign high_hit = weight_pair && (6'(weight_offset + 6'd1) == 6'(l));

        if (l < 8) begin : g_far
            assign far_sample = window[l+8];
        end else begin : g_near_only
            assign far_sample = '0;
        end

        if (l < LANES - 1) begin : g_chain
            assign drain_in = acc_first[l+1];
        end else begin : g_chain_end
            assign drain_in = '0;
        end

        lane u_lane (
            .clk               (clk),
            .rst_n             (rst_n),
            .window_sample     (window[l]),
            .window_far_sample (far_sample),
            .history_sample    (history_chain[l]),
            .broadcast         (broadcast),
            .a_select          (lane_a_select),
            .b_select          (lane_b_select),
            .acc_enable        (lane_acc_enable),
            .acc_index         (lane_acc_index),
            .acc_clear         (lane_acc_clear),
            .drain_shift       (lane_drain_shift),
            .drain_in          (drain_in),
            .acc_first         (acc_first[l]),
            .acc_second        (acc_second[l]),
            .weight_load       (weight_load && (low_hit || high_hit)),
            .weight_load_new   (weight_load_new),
            .weight_word       (low_hit ? weight_path_word[31:0] : weight_path_word[63:32]),
            .writeback         (lane_writeback),
            .models_valid      (models_valid),
            .weight_new        (weight_new[l]),
            .product           (products[l])
        );

        if (l == 0) begin : g_enable_first
            assign lane_enable[l] = (lane_low == 5'd0);
        end else begin : g_enable
            assign lane_enable[l] = (5'(l) >= lane_low) && (5'(l) <= lane_high);
        end
    end

    // Round the filtered reference at the head of the drain chain
    assign drain_rounded = ($signed(acc_first[0][47:14]) + 35'sd1) >>> 1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_word <= '0;
        end else if (drain_step) begin
            if (drain_rounded > 35'sd32767) begin
                drain_word <= 16'h7FFF;
            end else if (drain_rounded < -35'sd32768) begin
                drain_word <= 16'h8000;
            end else begin
                drain_word <= drain_rounded[15:0];
            end
        end
    end

    // Gather the weight pair to be written
    always_comb begin
        pair_low  = '0;
        pair_high = '0;
        for (int l = 0; l < LANES; l++) begin
            if (pair_offset == 6'(l)) begin
                pair_low = weight_new[l];
            end
            if (6'(pair_offset + 6'd1) == 6'(l)) begin
                pair_high = weight_new[l];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_pair_word <= '0;
        end else if (pair_select) begin
            weight_pair_word <= {pair_high, pair_low};
        end
    end

    // Capture new minus old of lanes 0 to 7 and hold it until taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta       <= '0;
            delta_valid <= 1'b0;
            delta_mic   <= '0;
        end else if (delta_capture) begin
            for (int j = 0; j < 8; j++) begin
                delta[j] <= acc_first[j] - acc_second[j];
            end
            delta_valid <= 1'b1;
            delta_mic   <= delta_capture_mic;
        end else if (delta_ready) begin
            delta_valid <= 1'b0;
        end
    end

    adder_tree #(
        .LANES (LANES)
    ) u_adder_tree (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .products       (products),
        .lane_enable    (lane_enable),
        .tree_valid     (tree_valid),
        .tree_output    (tree_output),
        .tree_speaker   (tree_speaker),
        .output_valid   (output_valid),
        .output_speaker (output_speaker),
        .output_sample  (output_sample)
    );

endmodule
