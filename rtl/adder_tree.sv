// Lane adder tree and speaker totals

module adder_tree #(
    parameter int LANES = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,

    input  logic [LANES-1:0][39:0] products,
    input  logic [LANES-1:0]      lane_enable,
    input  logic                  tree_valid,
    input  logic                  tree_output,
    input  logic [1:0]            tree_speaker,

    output logic                  output_valid,
    output logic [1:0]            output_speaker,
    output logic [15:0]           output_sample
);

    localparam int LEVELS = (LANES > 1) ? $clog2(LANES) : 1;
    localparam int SUM_WIDTH = 40 + LEVELS;

    function automatic int registered_levels(int levels);
        int count;
        count = 0;
        for (int k = 1; k <= levels; k++) begin
            if ((k % 2 == 1) || (k == levels)) begin
                count++;
            end
        end
        return count;
    endfunction

    localparam int LATENCY = registered_levels(LEVELS);

    logic [LATENCY-1:0] valid_line;
    logic [LATENCY-1:0] output_line;
    logic [LATENCY-1:0][1:0] speaker_line;

    logic signed [SUM_WIDTH-1:0] tree_sum;
    logic signed [47:0] partial [4];
    logic signed [48:0] total;
    logic signed [47:0] total_saturated;

    logic               form_valid;
    logic [1:0]         form_speaker;
    logic signed [47:0] form_value;
    logic signed [26:0] form_rounded;

    // Sum the enabled lanes, registering after every odd level and the last
    for (genvar k = 0; k <= LEVELS; k++) begin : g_level
        localparam int COUNT = (LANES + (1 << k) - 1) >> k;
        localparam int WIDTH = 40 + k;

        for (genvar i = 0; i < COUNT; i++) begin : g_node
            logic signed [WIDTH-1:0] value;

            if (k == 0) begin : g_input
                assign value = lane_enable[i] ? $signed(products[i]) : 40'sd0;
            end else begin : g_add
                logic signed [WIDTH-1:0] left;
                logic signed [WIDTH-1:0] right;
                logic signed [WIDTH-1:0] node_sum;

                assign left = g_level[k-1].g_node[2*i].value;
                if (2 * i + 1 < ((LANES + (1 << (k - 1)) - 1) >> (k - 1))) begin : g_pair
                    assign right = g_level[k-1].g_node[2*i+1].value;
                end else begin : g_single
                    assign right = '0;
                end
                assign node_sum = left + right;

                if ((k % 2 == 1) || (k == LEVELS)) begin : g_register
                    always_ff @(posedge clk or negedge rst_n) begin
                        if (!rst_n) begin
                            value <= '0;
                        end else begin
                            value <= node_sum;
                        end
                    end
                end else begin : g_pass
                    assign value = node_sum;
                end
            end
        end
    end

    assign tree_sum = g_level[LEVELS].g_node[0].value;

    // Carry the control along the tree
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line   <= '0;
            output_line  <= '0;
            speaker_line <= '0;
        end else begin
            valid_line   <= LATENCY'({valid_line, tree_valid});
            output_line  <= LATENCY'({output_line, tree_output});
            speaker_line <= (LATENCY * 2)'({speaker_line, tree_speaker});
        end
    end

    // Add the tree sum to the speaker total
    assign total = partial[speaker_line[LATENCY-1]] + tree_sum;

    always_comb begin
        if (total[48] != total[47]) begin
            total_saturated = total[48] ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
        end else begin
            total_saturated = total[47:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                partial[s] <= '0;
            end
            form_valid   <= 1'b0;
            form_speaker <= '0;
            form_value   <= '0;
        end else begin
            form_valid <= 1'b0;
            if (clear) begin
                for (int s = 0; s < 4; s++) begin
                    partial[s] <= '0;
                end
            end else if (valid_line[LATENCY-1]) begin
                if (output_line[LATENCY-1]) begin
                    partial[speaker_line[LATENCY-1]] <= '0;
                    form_valid   <= 1'b1;
                    form_speaker <= speaker_line[LATENCY-1];
                    form_value   <= total_saturated;
                end else begin
                    partial[speaker_line[LATENCY-1]] <= total_saturated;
                end
            end
        end
    end

    // Round the output sample
    assign form_rounded = ($signed({form_value[47], form_value[47:22]}) + 27'sd1) >>> 1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid   <= 1'b0;
            output_speaker <= '0;
            output_sample  <= '0;
        end else begin
            output_valid   <= form_valid;
            output_speaker <= form_speaker;
            if (form_rounded > 27'sd32767) begin
                output_sample <= 16'h7FFF;
            end else if (form_rounded < -27'sd32768) begin
                output_sample <= 16'h8000;
            end else begin
                output_sample <= form_rounded[15:0];
            end
        end
    end

endmodule
