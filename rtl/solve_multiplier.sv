// Solve multiplier, 32 x 32 in three stages

module solve_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [31:0] multiplicand,
    input  logic signed [31:0] multiplier,
    output logic signed [63:0] product
);

    logic signed [31:0] multiplicand_held;
    logic signed [31:0] multiplier_held;
    logic signed [48:0] low_product;
    logic signed [47:0] high_product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiplicand_held <= '0;
            multiplier_held <= '0;
            low_product <= '0;
            high_product <= '0;
            product <= '0;
        end else begin
            // register the operands again beside the multiplier, away from the stores
            multiplicand_held <= multiplicand;
            multiplier_held <= multiplier;

            // form half products
            low_product <= multiplicand_held * $signed({1'b0, multiplier_held[15:0]});
            high_product <= multiplicand_held * $signed(multiplier_held[31:16]);

            // add halves
            product <= low_product + (high_product <<< 16);
        end
    end

endmodule
