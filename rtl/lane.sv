// Datapath lane

module lane (
    input  logic        clk,
    input  logic        rst_n,

    // operand selection
    input  logic [15:0] window_sample,
    input  logic [15:0] window_far_sample,
    input  logic [15:0] history_sample,
    input  logic [23:0] broadcast,
    input  logic [1:0]  a_select,
    input  logic        b_select,

    // accumulators
    input  logic        acc_enable,
    input  logic [2:0]  acc_index,
    input  logic        acc_clear,
    input  logic        drain_shift,
    input  logic [47:0] drain_in,
    output logic [47:0] acc_first,
    output logic [47:0] acc_second,

    // weights
    input  logic        weight_load,
    input  logic        weight_load_new,
    input  logic [31:0] weight_word,
    input  logic        writeback,
    input  logic        models_valid,
    output logic [31:0] weight_new,

    output logic [39:0] product
);

    localparam logic [1:0] A_WINDOW  = 2'd0;
    localparam logic [1:0] A_FAR     = 2'd1;
    localparam logic [1:0] A_HISTORY = 2'd2;

    logic [15:0]        operand_a;
    logic [23:0]        operand_b;
    logic [5:0][47:0]   acc;
    logic [31:0]        weight_old;

    logic signed [47:0] addend;
    logic signed [47:0] product_wide;
    logic signed [48:0] sum;
    logic signed [47:0] sum_saturated;

    logic signed [35:0] weight_doubled;
    logic signed [35:0] acc_rounding;
    logic signed [35:0] difference;
    logic signed [34:0] weight_step;
    logic signed [31:0] weight_result;

    // Select the operands
    always_comb begin
        case (a_select)
            A_FAR:     operand_a = window_far_sample;
            A_HISTORY: operand_a = history_sample;
            default:   operand_a = window_sample;
        endcase
    end

    assign operand_b = b_select ? weight_new[31:8] : broadcast;

    lane_multiplier u_multiplier (
        .clk         (clk),
        .rst_n       (rst_n),
        .sample      (operand_a),
        .coefficient (operand_b),
        .product     (product)
    );

    // Accumulate with saturation
    always_comb begin
        case (acc_index)
            3'd1:    addend = $signed(acc[1]);
            3'd2:    addend = $signed(acc[2]);
            3'd3:    addend = $signed(acc[3]);
            3'd4:    addend = $signed(acc[4]);
            3'd5:    addend = $signed(acc[5]);
            default: addend = $signed(acc[0]);
        endcase
        if (acc_clear) begin
            addend = 48'sd0;
        end
    end

    assign product_wide = $signed(product);
    assign sum          = addend + product_wide;

    always_comb begin
        if (sum[48] != sum[47]) begin
            sum_saturated = sum[48] ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
        end else begin
            sum_saturated = sum[47:0];
        end
    end

    // Shift the accumulators out towards lane 0, or add into the selected one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= '0;
        end else if (drain_shift) begin
            acc <= {drain_in, acc[5:1]};
        end else if (acc_enable && acc_index <= 3'd5) begin
            acc[acc_index] <= sum_saturated;
        end
    end

    assign acc_first  = acc[0];
    assign acc_second = acc[1];

    // Round the update into the weight
    // W - rsh(acc, 14) equals (2 W - floor(acc / 2^13)) >>> 1, one subtraction.
    assign weight_doubled = $signed({weight_old, 1'b0});
    assign acc_rounding   = $signed(acc[0][47:13]);
    assign difference     = weight_doubled - acc_rounding;
    assign weight_step    = difference[35:1];

    always_comb begin
        if (weight_step > 35'sh7FFF_FFFF) begin
            weight_result = 32'sh7FFF_FFFF;
        end else if (weight_step < -35'sh8000_0000) begin
            weight_result = -32'sh8000_0000;
        end else begin
            weight_result = weight_step[31:0];
        end
    end

    // Load and write back the weights
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_old <= '0;
            weight_new <= '0;
        end else begin
            if (weight_load && !weight_load_new) begin
                weight_old <= weight_word;
            end
            if (weight_load && weight_load_new) begin
                weight_new <= weight_word;
            end else if (writeback) begin
                weight_new <= models_valid ? weight_result : 32'd0;
            end
        end
    end

endmodule
