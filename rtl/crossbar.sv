// Operand crossbar

module crossbar (
    input  logic              clk,
    input  logic              rst_n,

    // read data registers of the banks
    input  logic [18:0][63:0] bank_rdata,

    // operand read, bank selected in the request cycle
    input  logic              operand_read,
    input  logic [4:0]        operand_bank,
    output logic [63:0]       operand_word,

    // weight read, bank 13 to 15 selected in the request cycle
    input  logic              weight_read,
    input  logic [1:0]        weight_bank,
    output logic [63:0]       weight_word
);

    localparam int SRAM_LATENCY = 3;

    logic [SRAM_LATENCY-1:0]      operand_valid_line;
    logic [SRAM_LATENCY-1:0][4:0] operand_bank_line;
    logic [SRAM_LATENCY-1:0]      weight_valid_line;
    logic [SRAM_LATENCY-1:0][1:0] weight_bank_line;

    logic [4:0]  band_select;
    logic        band_valid;
    logic [63:0] band_south;
    logic [63:0] band_middle;
    logic [63:0] band_north;
    logic [63:0] band_south_word;
    logic [63:0] band_middle_word;
    logic [63:0] band_north_word;
    logic [1:0]  band_choice;
    logic        final_valid;
    logic [63:0] weight_select_word;

    // Follow each read until its data is in the bank registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid_line <= '0;
            operand_bank_line  <= '0;
            weight_valid_line  <= '0;
            weight_bank_line   <= '0;
        end else begin
            operand_valid_line <= SRAM_LATENCY'({operand_valid_line, operand_read});
            operand_bank_line  <= (SRAM_LATENCY * 5)'({operand_bank_line, operand_bank});
            weight_valid_line  <= SRAM_LATENCY'({weight_valid_line, weight_read});
            weight_bank_line   <= (SRAM_LATENCY * 2)'({weight_bank_line, weight_bank});
        end
    end

    assign band_valid  = operand_valid_line[SRAM_LATENCY-1];
    assign band_select = operand_bank_line[SRAM_LATENCY-1];

    // Reduce each band in two-input stages
    // Bank 17 is 48 bits wide, so its upper field is forced to zero.
    always_comb begin
        case (band_select)
            5'd2:    band_south_word = bank_rdata[2];
            5'd3:    band_south_word = bank_rdata[3];
            5'd4:    band_south_word = bank_rdata[4];
            5'd5:    band_south_word = bank_rdata[5];
            5'd1:    band_south_word = bank_rdata[1];
            default: band_south_word = bank_rdata[0];
        endcase

        case (band_select)
            5'd7:    band_middle_word = bank_rdata[7];
            5'd8:    band_middle_word = bank_rdata[8];
            5'd13:   band_middle_word = bank_rdata[13];
            5'd14:   band_middle_word = bank_rdata[14];
            5'd15:   band_middle_word = bank_rdata[15];
            default: band_middle_word = bank_rdata[6];
        endcase

        case (band_select)
            5'd10:   band_north_word = bank_rdata[10];
            5'd11:   band_north_word = bank_rdata[11];
            5'd12:   band_north_word = bank_rdata[12];
            5'd16:   band_north_word = bank_rdata[16];
            5'd17:   band_north_word = {16'd0, bank_rdata[17][47:0]};
            5'd18:   band_north_word = bank_rdata[18];
            default: band_north_word = bank_rdata[9];
        endcase
    end

    // Register the band results and the final choice
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_south  <= '0;
            band_middle <= '0;
            band_north  <= '0;
            band_choice <= '0;
            final_valid <= 1'b0;
        end else begin
            final_valid <= band_valid;
            if (band_valid) begin
                band_south  <= band_south_word;
                band_middle <= band_middle_word;
                band_north  <= band_north_word;
                if (band_select <= 5'd5) begin
                    band_choice <= 2'd0;
                end else if (band_select <= 5'd8 || (band_select >= 5'd13 && band_select <= 5'd15)) begin
                    band_choice <= 2'd1;
                end else if (band_select <= 5'd18) begin
                    band_choice <= 2'd2;
                end else begin
                    band_choice <= 2'd3;
                end
            end
        end
    end

    // Select the band in the last stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_word <= '0;
        end else if (final_valid) begin
            case (band_choice)
                2'd0:    operand_word <= band_south;
                2'd1:    operand_word <= band_middle;
                2'd2:    operand_word <= band_north;
                default: operand_word <= '0;
            endcase
        end
    end

    // Pick the weight bank beside the lanes
    always_comb begin
        case (weight_bank_line[SRAM_LATENCY-1])
            2'd1:    weight_select_word = bank_rdata[14];
            2'd2:    weight_select_word = bank_rdata[15];
            default: weight_select_word = bank_rdata[13];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_word <= '0;
        end else if (weight_valid_line[SRAM_LATENCY-1]) begin
            weight_word <= weight_select_word;
        end
    end

endmodule
