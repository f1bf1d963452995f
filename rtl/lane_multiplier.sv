// Lane multiplier

module lane_multiplier (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] sample,
    input  logic [23:0] coefficient,
    output logic [39:0] product
);

    logic signed [15:0] sample_value;
    logic signed [12:0] low_half;
    logic signed [11:0] high_half;
    logic signed [27:0] low_partial;
    logic signed [27:0] high_partial;
    logic signed [39:0] low_wide;
    logic signed [39:0] high_wide;

    // Split the coefficient into an unsigned low and a signed high half
    assign sample_value = $signed(sample);
    assign low_half     = $signed({1'b0, coefficient[11:0]});
    assign high_half    = $signed(coefficient[23:12]);

    // Form the two partial products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_partial  <= '0;
            high_partial <= '0;
        end else begin
            low_partial  <= sample_value * low_half;
            high_partial <= sample_value * high_half;
        end
    end

    // Add the halves
    assign low_wide  = low_partial;
    assign high_wide = high_partial;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= 40'((high_wide <<< 12) + low_wide);
        end
    end

endmodule
