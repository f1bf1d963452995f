// MBIST data patterns

package mbist_pattern;

    // data kinds
    localparam logic [1:0] KIND_ZERO    = 2'd0;
    localparam logic [1:0] KIND_CHECKER = 2'd1;
    localparam logic [1:0] KIND_ADDRESS = 2'd2;
    localparam logic [1:0] KIND_FIELDS  = 2'd3;

    function automatic logic [63:0] pattern(
        input logic [1:0] kind,
        input logic       invert,
        input logic [7:0] tag
    );
        logic [63:0] word;
        case (kind)
            KIND_ZERO:    word = 64'h0;
            KIND_CHECKER: word = tag[0] ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
            KIND_ADDRESS: word = {4{tag, ~tag}};
            default:      word = 64'h0000_FFFF_0000_FFFF;
        endcase
        return word ^ {64{invert}};
    endfunction

endpackage
