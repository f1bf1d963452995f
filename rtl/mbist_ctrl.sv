// Memory self-test controller

module mbist_ctrl
    import mbist_pattern::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // TAP levels
    input  logic        start_level,
    input  logic        fail_inject,

    // sequencer handshake
    output logic        mbist_request,
    input  logic        mbist_grant,
    output logic        mbist_release,

    // status
    output logic        done,
    output logic        running,
    output logic [18:0] pass,

    // shared MBIST buses
    output logic        bist_en,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [8:0]  bist_addr,
    output logic [63:0] bist_data,
    output logic [63:0] bist_mask,
    output logic [1:0]  bist_kind,
    output logic        bist_invert,
    output logic        bist_func_sel,
    output logic        cmp_en,
    output logic [1:0]  cmp_kind,
    output logic        cmp_invert,
    output logic [7:0]  cmp_tag,
    output logic        cmp_fail,
    output logic        cmp_clear,
    input  logic [18:0] mismatch
);

    typedef enum logic [2:0] {
        IDLE,
        REQUEST,
        PARK_IN,
        MARCH,
        PARK_OUT,
        PORT_TEST,
        FLUSH,
        FINISH
    } mbist_state_t;

    localparam logic [5:0] LAST_STEP = 6'd48;

    typedef struct packed {
        logic       valid;
        logic       late;
        logic [1:0] kind;
        logic       invert;
        logic [7:0] tag;
    } expect_t;

    mbist_state_t state;

    logic       start_sync;
    logic       fail_sync;
    logic [1:0] settle;
    logic       start_armed;
    logic       start_test;
    logic       aborted;
    logic       abort_now;
    logic [1:0] park_count;
    logic [2:0] flush_count;

    logic       background;
    logic [2:0] element;
    logic       second_op;
    logic [8:0] march_addr;
    logic [5:0] step;

    logic       march_write;
    logic       march_value;
    logic       march_last_op;
    logic       march_down;
    logic       march_last_addr;
    logic       march_final;

    logic       port_valid;
    logic       port_write;
    logic [8:0] port_addr;
    logic [1:0] port_kind;
    logic       port_invert;
    logic [3:0] port_mask;

    logic       issue;
    logic       op_write;
    logic [8:0] op_addr;
    logic [1:0] op_kind;
    logic       op_invert;
    logic [3:0] op_mask;

    expect_t    expect0;
    expect_t    expect1;
    expect_t    expect2;
    expect_t    expect_sel;
    logic       compare_now;

    // Synchronize the TAP levels
    sync_2ff u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start_level),
        .q     (start_sync)
    );

    sync_2ff u_fail_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fail_inject),
        .q     (fail_sync)
    );

    // Arm on a low start level once the synchronizer holds real values
    // The synchronizer reads 0 for two cycles after reset, so a start bit
    // held through rst_n would otherwise look like a new rising edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle      <= 2'b00;
            start_armed <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            if (start_test) begin
                start_armed <= 1'b0;
            end else if (settle[1] && !start_sync) begin
                start_armed <= 1'b1;
            end
        end
    end

    assign start_test = (state == IDLE) && settle[1] && start_armed && start_sync && !mbist_grant;

    // Remember a fall of the start level during a test
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aborted <= 1'b0;
        end else if (start_test) begin
            aborted <= 1'b0;
        end else if (state != IDLE && !start_sync) begin
            aborted <= 1'b1;
        end
    end

    assign abort_now = aborted || !start_sync;

    // Decode the march operation
    assign march_write     = (element == 3'd0) || second_op;
    assign march_value     = march_write ? element[0] : ~element[0];
    assign march_last_op   = (element == 3'd0) || (element == 3'd5) || second_op;
    assign march_down      = (element == 3'd3) || (element == 3'd4);
    assign march_last_addr = march_down ? (march_addr == 9'd0) : (march_addr == 9'd511);
    assign march_final     = march_last_op && march_last_addr && (element == 3'd5) && background;

    // Decode the functional-port test step
    always_comb begin
        port_valid  = 1'b1;
        port_write  = 1'b0;
        port_addr   = 9'h000;
        port_kind   = KIND_ADDRESS;
        port_invert = 1'b0;
        port_mask   = 4'b1111;
        case (step[5:3])
            3'd0: begin
                case (step[2:0])
                    3'd0: begin
                        port_write = 1'b1;
                        port_addr  = 9'h100;
                    end
                    3'd1: begin
                        port_write  = 1'b1;
                        port_kind   = KIND_ZERO;
                        port_invert = 1'b1;
                    end
                    3'd2: begin
                        port_kind   = KIND_ZERO;
                        port_invert = 1'b1;
                    end
                    3'd3: begin
                        port_write = 1'b1;
                        port_kind  = KIND_ZERO;
                    end
                    3'd4: begin
                        port_kind = KIND_ZERO;
                    end
                    3'd5: begin
                        port_write = 1'b1;
                        port_addr  = 9'h0FF;
                    end
                    default: begin
                        port_valid = 1'b0;
                    end
                endcase
            end
            3'd1: begin
                port_write = 1'b1;
                port_addr  = {1'b0, 8'h01 << step[2:0]};
            end
            3'd2: begin
                port_write = 1'b1;
                port_addr  = {1'b0, ~(8'h01 << step[2:0])};
            end
            3'd3: begin
                port_addr = {1'b0, 8'h01 << step[2:0]};
            end
            3'd4: begin
                port_addr = {1'b0, ~(8'h01 << step[2:0])};
            end
            3'd5: begin
                case (step[2:0])
                    3'd0: begin
                        port_addr = 9'h0FF;
                    end
                    3'd1: begin
                        port_kind = KIND_ZERO;
                    end
                    3'd2: begin
                        port_addr = 9'h100;
                    end
                    3'd3: begin
                        port_write  = 1'b1;
                        port_kind   = KIND_ZERO;
                        port_invert = 1'b1;
                        port_mask   = 4'b0101;
                    end
                    3'd4: begin
                        port_kind = KIND_FIELDS;
                    end
                    3'd5: begin
                        port_write  = 1'b1;
                        port_kind   = KIND_ZERO;
                        port_invert = 1'b1;
                        port_mask   = 4'b1010;
                    end
                    3'd6: begin
                        port_kind   = KIND_ZERO;
                        port_invert = 1'b1;
                    end
                    default: begin
                        port_write = 1'b1;
                        port_kind  = KIND_ZERO;
                        port_mask  = 4'b0101;
                    end
                endcase
            end
            3'd6: begin
                port_valid  = (step[2:0] == 3'd0);
                port_kind   = KIND_FIELDS;
                port_invert = 1'b1;
            end
            default: begin
                port_valid = 1'b0;
            end
        endcase
    end

    // Choose the operation of this cycle
    always_comb begin
        if (state == MARCH) begin
            issue     = !abort_now;
            op_write  = march_write;
            op_addr   = march_addr;
            op_kind   = background ? KIND_CHECKER : KIND_ZERO;
            op_invert = march_value;
            op_mask   = 4'b1111;
        end else begin
            issue     = (state == PORT_TEST) && !abort_now && port_valid;
            op_write  = port_write;
            op_addr   = port_addr;
            op_kind   = port_kind;
            op_invert = port_invert;
            op_mask   = port_mask;
        end
    end

    // Sequence the test
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            mbist_request <= 1'b0;
            mbist_release <= 1'b0;
            running       <= 1'b0;
            done          <= 1'b0;
            pass          <= '0;
            cmp_clear     <= 1'b0;
            bist_en       <= 1'b0;
            bist_func_sel <= 1'b0;
            park_count    <= 2'd0;
            flush_count   <= 3'd0;
            background    <= 1'b0;
            element       <= 3'd0;
            second_op     <= 1'b0;
            march_addr    <= 9'd0;
            step          <= 6'd0;
        end else begin
            mbist_release <= 1'b0;
            cmp_clear     <= 1'b0;
            case (state)
                IDLE: begin
                    if (start_test) begin
                        state         <= REQUEST;
                        mbist_request <= 1'b1;
                        running       <= 1'b1;
                        done          <= 1'b0;
                        pass          <= '0;
                        cmp_clear     <= 1'b1;
                    end
                end

                REQUEST: begin
                    if (mbist_grant) begin
                        if (abort_now) begin
                            state <= FINISH;
                        end else begin
                            state         <= PARK_IN;
                            bist_func_sel <= 1'b1;
                            park_count    <= 2'd0;
                        end
                    end
                end

                // Wait out the last functional access, raise A_BIST_EN, rest once more
                // Two of the rest cycles cover the wrappers' copy of the select
                // and a request the core may still have made with the grant.
                PARK_IN: begin
                    park_count <= park_count + 2'd1;
                    if (park_count == 2'd2) begin
                        bist_en <= 1'b1;
                    end
                    if (park_count == 2'd3) begin
                        state      <= MARCH;
                        background <= 1'b0;
                        element    <= 3'd0;
                        second_op  <= 1'b0;
                        march_addr <= 9'd0;
                    end
                end

                MARCH: begin
                    if (abort_now || march_final) begin
                        state      <= PARK_OUT;
                        park_count <= 2'd0;
                    end else if (!march_last_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (!march_last_addr) begin
                            march_addr <= march_down ? march_addr - 9'd1 : march_addr + 9'd1;
                        end else if (element == 3'd5) begin
                            element    <= 3'd0;
                            march_addr <= 9'd0;
                            background <= 1'b1;
                        end else begin
                            element    <= element + 3'd1;
                            march_addr <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
                        end
                    end
                end

                // Rest, drop A_BIST_EN, rest once more
                PARK_OUT: begin
                    park_count <= park_count + 2'd1;
                    if (park_count == 2'd1) begin
                        bist_en <= 1'b0;
                    end
                    if (park_count == 2'd2) begin
                        step <= 6'd0;
                        if (abort_now) begin
                            state       <= FLUSH;
                            flush_count <= 3'd0;
                        end else begin
                            state <= PORT_TEST;
                        end
                    end
                end

                PORT_TEST: begin
                    step <= step + 6'd1;
                    if (abort_now || step == LAST_STEP) begin
                        state       <= FLUSH;
                        flush_count <= 3'd0;
                    end
                end

                // Hand the functional registers back, let the last compare land
                // Drop the select one cycle after the last operation, because
                // each wrapper registers the operation once more before its mux.
                FLUSH: begin
                    bist_func_sel <= 1'b0;
                    flush_count   <= flush_count + 3'd1;
                    if (flush_count == 3'd5) begin
                        state <= FINISH;
                    end
                end

                default: begin
                    state         <= IDLE;
                    mbist_request <= 1'b0;
                    mbist_release <= 1'b1;
                    running       <= 1'b0;
                    if (!abort_now) begin
                        done <= 1'b1;
                        pass <= ~mismatch;
                    end
                end
            endcase
        end
    end

    // Drive the shared buses from registers
    // Address, data and mask follow the step counters, which stand still
    // outside a test, so they load without an enable.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men    <= 1'b0;
            bist_wen    <= 1'b0;
            bist_ren    <= 1'b0;
            bist_addr   <= '0;
            bist_data   <= '0;
            bist_mask   <= '0;
            bist_kind   <= KIND_ZERO;
            bist_invert <= 1'b0;
        end else begin
            bist_men    <= issue;
            bist_wen    <= issue && op_write;
            bist_ren    <= issue && !op_write;
            bist_addr   <= op_addr;
            bist_data   <= pattern(op_kind, op_invert, op_addr[7:0]);
            bist_kind   <= op_kind;
            bist_invert <= op_invert;
            for (int i = 0; i < 4; i++) begin
                bist_mask[16*i +: 16] <= {16{op_mask[i]}};
            end
        end
    end

    // Delay the expected word to the read-data registers
    // A BIST-port read reaches the read-data register two cycles after the
    // bus, a functional-port read four, through the wrapper's bus copy and
    // input register. The wrappers register the descriptor once more before
    // the comparator, so it leaves here one cycle ahead of the read word.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect0 <= '0;
            expect1 <= '0;
            expect2 <= '0;
        end else begin
            expect0.valid  <= issue && !op_write;
            expect0.late   <= (state == PORT_TEST);
            expect0.kind   <= op_kind;
            expect0.invert <= op_invert;
            expect0.tag    <= op_addr[7:0];
            expect1        <= expect0;
            expect2        <= expect1;
        end
    end

    assign compare_now = (expect0.valid && !expect0.late) || (expect2.valid && expect2.late);
    assign expect_sel  = (expect2.valid && expect2.late) ? expect2 : expect0;

    // Send the expected word as a descriptor
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmp_en     <= 1'b0;
            cmp_kind   <= KIND_ZERO;
            cmp_invert <= 1'b0;
            cmp_tag    <= '0;
            cmp_fail   <= 1'b0;
        end else begin
            cmp_en     <= compare_now;
            cmp_kind   <= expect_sel.kind;
            cmp_invert <= expect_sel.invert;
            cmp_tag    <= expect_sel.tag;
            cmp_fail   <= fail_sync;
        end
    end

    // Check that every compare has reached the mismatch flags when the pass flags are taken
    // A compare sent in one cycle is registered in the wrappers in the next and sets a flag
    // at its end, so none may be under way in the two cycles up to the one that takes them.
    pass_after_compares : assert property (
        @(posedge clk) disable iff (!rst_n)
        (state == FINISH) && !abort_now |-> !cmp_en && !$past(cmp_en) && !compare_now
            && !expect0.valid && !expect1.valid && !expect2.valid
    ) else $error("mbist_ctrl: pass flags taken while a compare is under way");

endmodule
