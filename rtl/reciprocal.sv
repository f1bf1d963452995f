// Pivot reciprocal

module reciprocal (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [30:0] divisor,
    output logic        done,
    output logic [16:0] quotient,
    output logic [4:0]  shift
);

    typedef enum logic [1:0] {
        IDLE,
        NORMALIZE,
        DIVIDE
    } state_t;

    state_t      state;
    logic [30:0] pivot;
    logic [32:0] triple;
    logic [4:0]  zeros;
    logic [32:0] remainder;
    logic [13:0] bits;
    logic [2:0]  count;
    logic        exact;

    logic [4:0]  leading;
    logic [33:0] doubled;
    logic [34:0] less_one;
    logic [34:0] less_two;
    logic [34:0] less_three;
    logic [1:0]  digit;
    logic [33:0] settled;

    function automatic logic [4:0] leading_zeros(input logic [30:0] value);
        logic [4:0] count_zeros;
        count_zeros = 5'd30;
        for (int b = 0; b < 31; b++) begin
            if (value[b]) begin
                count_zeros = 5'(30 - b);
            end
        end
        return count_zeros;
    endfunction

    // Take two quotient bits a cycle from one compare against D, 2D and 3D, so a cycle
    // holds a single carry chain.
    always_comb begin
        leading = leading_zeros(pivot);
        doubled = {remainder, 1'b0};
        less_one = {1'b0, doubled} - {4'd0, pivot};
        less_two = {1'b0, doubled} - {3'd0, pivot, 1'b0};
        less_three = {1'b0, doubled} - {2'd0, triple};
        if (!less_three[34]) begin
            digit = 2'd3;
            settled = less_three[33:0];
        end else if (!less_two[34]) begin
            digit = 2'd2;
            settled = less_two[33:0];
        end else if (!less_one[34]) begin
            digit = 2'd1;
            settled = less_one[33:0];
        end else begin
            digit = 2'd0;
            settled = doubled;
        end
    end

    assign done = state == DIVIDE && count == 3'd7;
    assign shift = zeros;

    // D << z equal to 2^30 gives 2^16, one bit above the divider
    assign quotient = exact ? 17'h10000 : {1'b0, bits, digit};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pivot <= '0;
            triple <= '0;
            zeros <= '0;
            remainder <= '0;
            bits <= '0;
            count <= '0;
            exact <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        pivot <= divisor;
                        state <= NORMALIZE;
                    end
                end

                NORMALIZE: begin
                    zeros <= leading;
                    pivot <= pivot << leading;
                    triple <= ({2'b00, pivot} + {1'b0, pivot, 1'b0}) << leading;
                    exact <= (pivot & (pivot - 31'd1)) == 31'd0;
                    remainder <= 33'h0_8000_0000;
                    count <= '0;
                    state <= DIVIDE;
                end

                default: begin
                    remainder <= {settled[31:0], 1'b0};
                    bits <= {bits[11:0], digit};
                    count <= count + 3'd1;
                    if (count == 3'd7) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
