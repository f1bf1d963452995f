// Gram row 0 update and history shift

module solve_history #(
    parameter int READ_LATENCY = 2
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             delta_valid,
    input  logic [2:0]       delta_mic,
    input  logic [7:0][47:0] delta,
    output logic             delta_ready,

    output logic             busy,
    output logic [2:0]       mic,

    output logic             request,
    output logic             request_write,
    output logic [7:0]       request_addr,
    output logic [63:0]      request_data,
    input  logic             grant,
    input  logic [63:0]      read_data
);

    localparam int LAST_STEP = 42;

    // low half sources
    localparam logic [1:0] LOW_NEW_LOW  = 2'd0;
    localparam logic [1:0] LOW_NEW_HIGH = 2'd1;
    localparam logic [1:0] LOW_NEW_ROW  = 2'd2;

    // high half sources
    localparam logic [1:0] HIGH_NEW_HIGH = 2'd0;
    localparam logic [1:0] HIGH_OLD_LOW  = 2'd1;
    localparam logic [1:0] HIGH_OLD_HIGH = 2'd2;
    localparam logic [1:0] HIGH_OLD_ROW  = 2'd3;

    typedef struct packed {
        logic       write;
        logic       row;
        logic [3:0] word;
        logic [1:0] low;
        logic [1:0] high;
        logic       older;
    } step_t;

    logic [5:0]               step;
    logic [7:0][47:0]         delta_held;
    logic [63:0]              newer;
    logic [63:0]              older;
    logic [READ_LATENCY:0]    pending;
    step_t                    current;
    logic [47:0]              gram_old;
    logic [47:0]              gram_new;
    logic [31:0]              low_half;
    logic [31:0]              high_half;

    function automatic logic [31:0] round_gram(input logic [47:0] value);
        logic signed [48:0] rounded;
        logic signed [32:0] shifted;
        rounded = $signed({value[47], value}) + 49'sd32768;
        shifted = rounded[48:16];
        if (shifted > 33'sh0_7FFF_FFFF) begin
            return 32'h7FFF_FFFF;
        end
        if (shifted < -33'sh0_8000_0000) begin
            return 32'h8000_0000;
        end
        return shifted[31:0];
    endfunction

    // Words are visited from the top of the history down, so that every new word takes its
    // entries from the last two words read. Row 0 comes last, while its old values are still
    // in the bank for the new first history row.
    function automatic step_t program_step(input logic [5:0] index);
        step_t s;
        s = '0;
        case (index)
            6'd0:  s = '{1'b0, 1'b0, 4'd12, 2'd0, 2'd0, 1'b0};
            6'd1:  s = '{1'b0, 1'b0, 4'd11, 2'd0, 2'd0, 1'b0};
            6'd2:  s = '{1'b1, 1'b0, 4'd13, LOW_NEW_HIGH, HIGH_OLD_HIGH, 1'b0};
            6'd3:  s = '{1'b0, 1'b0, 4'd10, 2'd0, 2'd0, 1'b0};
            6'd4:  s = '{1'b1, 1'b0, 4'd12, LOW_NEW_LOW, HIGH_OLD_LOW, 1'b0};
            6'd5:  s = '{1'b0, 1'b0, 4'd9, 2'd0, 2'd0, 1'b0};
            6'd6:  s = '{1'b1, 1'b0, 4'd11, LOW_NEW_LOW, HIGH_NEW_HIGH, 1'b0};
            6'd7:  s = '{1'b0, 1'b0, 4'd8, 2'd0, 2'd0, 1'b0};
            6'd8:  s = '{1'b0, 1'b0, 4'd7, 2'd0, 2'd0, 1'b0};
            6'd9:  s = '{1'b1, 1'b0, 4'd10, LOW_NEW_HIGH, HIGH_OLD_LOW, 1'b0};
            6'd10: s = '{1'b0, 1'b0, 4'd6, 2'd0, 2'd0, 1'b0};
            6'd11: s = '{1'b1, 1'b0, 4'd9, LOW_NEW_HIGH, HIGH_OLD_LOW, 1'b0};
            6'd12: s = '{1'b0, 1'b0, 4'd5, 2'd0, 2'd0, 1'b0};
            6'd13: s = '{1'b1, 1'b0, 4'd8, LOW_NEW_LOW, HIGH_NEW_HIGH, 1'b0};
            6'd14: s = '{1'b0, 1'b0, 4'd4, 2'd0, 2'd0, 1'b0};
            6'd15: s = '{1'b1, 1'b0, 4'd7, LOW_NEW_LOW, HIGH_NEW_HIGH, 1'b0};
            6'd16: s = '{1'b0, 1'b0, 4'd3, 2'd0, 2'd0, 1'b0};
            6'd17: s = '{1'b0, 1'b0, 4'd2, 2'd0, 2'd0, 1'b0};
            6'd18: s = '{1'b1, 1'b0, 4'd6, LOW_NEW_HIGH, HIGH_OLD_HIGH, 1'b0};
            6'd19: s = '{1'b0, 1'b0, 4'd1, 2'd0, 2'd0, 1'b0};
            6'd20: s = '{1'b1, 1'b0, 4'd5, LOW_NEW_HIGH, HIGH_OLD_LOW, 1'b0};
            6'd21: s = '{1'b0, 1'b0, 4'd0, 2'd0, 2'd0, 1'b0};
            6'd22: s = '{1'b1, 1'b0, 4'd4, LOW_NEW_HIGH, HIGH_OLD_LOW, 1'b0};
            6'd23: s = '{1'b0, 1'b1, 4'd6, 2'd0, 2'd0, 1'b0};
            6'd24: s = '{1'b1, 1'b0, 4'd3, LOW_NEW_ROW, HIGH_OLD_LOW, 1'b0};
            6'd25: s = '{1'b1, 1'b1, 4'd6, 2'd0, 2'd0, 1'b0};
            6'd26: s = '{1'b0, 1'b1, 4'd7, 2'd0, 2'd0, 1'b0};
            6'd27: s = '{1'b1, 1'b1, 4'd7, 2'd0, 2'd0, 1'b0};
            6'd28: s = '{1'b0, 1'b1, 4'd5, 2'd0, 2'd0, 1'b0};
            6'd29: s = '{1'b0, 1'b1, 4'd4, 2'd0, 2'd0, 1'b0};
            6'd30: s = '{1'b1, 1'b0, 4'd2, LOW_NEW_ROW, HIGH_OLD_ROW, 1'b0};
            6'd31: s = '{1'b1, 1'b1, 4'd4, 2'd0, 2'd0, 1'b0};
            6'd32: s = '{1'b1, 1'b1, 4'd5, 2'd0, 2'd0, 1'b1};
            6'd33: s = '{1'b0, 1'b1, 4'd3, 2'd0, 2'd0, 1'b0};
            6'd34: s = '{1'b0, 1'b1, 4'd2, 2'd0, 2'd0, 1'b0};
            6'd35: s = '{1'b1, 1'b0, 4'd1, LOW_NEW_ROW, HIGH_OLD_ROW, 1'b0};
            6'd36: s = '{1'b1, 1'b1, 4'd2, 2'd0, 2'd0, 1'b0};
            6'd37: s = '{1'b1, 1'b1, 4'd3, 2'd0, 2'd0, 1'b1};
            6'd38: s = '{1'b0, 1'b1, 4'd1, 2'd0, 2'd0, 1'b0};
            6'd39: s = '{1'b0, 1'b1, 4'd0, 2'd0, 2'd0, 1'b0};
            6'd40: s = '{1'b1, 1'b0, 4'd0, LOW_NEW_ROW, HIGH_OLD_ROW, 1'b0};
            6'd41: s = '{1'b1, 1'b1, 4'd0, 2'd0, 2'd0, 1'b0};
            default: s = '{1'b1, 1'b1, 4'd1, 2'd0, 2'd0, 1'b1};
        endcase
        return s;
    endfunction

    assign current = program_step(step);
    assign delta_ready = !busy;

    // ask for the bank; a write waits until every read has landed
    assign request = busy && (!current.write || pending == '0);
    assign request_write = current.write;
    assign request_addr = current.row ? {2'b00, mic, current.word[2:0]}
                                      : 8'd64 + 8'(mic) * 8'd14 + 8'(current.word);

    // form the new words
    always_comb begin
        gram_old = current.older ? older[47:0] : newer[47:0];
        gram_new = gram_old + delta_held[current.word[2:0]];

        case (current.low)
            LOW_NEW_LOW: low_half = newer[31:0];
            LOW_NEW_HIGH: low_half = newer[63:32];
            default: low_half = round_gram(newer[47:0]);
        endcase

        case (current.high)
            HIGH_NEW_HIGH: high_half = newer[63:32];
            HIGH_OLD_LOW: high_half = older[31:0];
            HIGH_OLD_HIGH: high_half = older[63:32];
            default: high_half = round_gram(older[47:0]);
        endcase

        if (current.row) begin
            request_data = {16'h0000, gram_new};
        end else begin
            request_data = {high_half, low_half};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            mic <= '0;
            step <= '0;
            delta_held <= '0;
            pending <= '0;
            newer <= '0;
            older <= '0;
        end else begin
            // take a delta
            if (delta_valid && !busy) begin
                delta_held <= delta;
                mic <= delta_mic;
                busy <= 1'b1;
                step <= '0;
            end

            // advance on a grant
            if (grant) begin
                if (step == 6'(LAST_STEP)) begin
                    busy <= 1'b0;
                end else begin
                    step <= step + 6'd1;
                end
            end

            // track reads in flight
            pending <= {pending[READ_LATENCY-1:0], grant && !current.write};

            // capture the read words
            if (pending[READ_LATENCY]) begin
                older <= newer;
                newer <= read_data;
            end
        end
    end

endmodule
