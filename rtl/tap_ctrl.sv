// Test access port

module tap_ctrl (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    // MBIST control, tck domain
    output logic        mbist_start,
    output logic        mbist_fail_inject,

    // MBIST status, clk domain
    input  logic        mbist_done,
    input  logic        mbist_running,
    input  logic [18:0] mbist_pass
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    // instructions
    localparam logic [3:0] IDCODE       = 4'b0001;
    localparam logic [3:0] MBIST_CTRL   = 4'b0100;
    localparam logic [3:0] MBIST_STATUS = 4'b0101;

    localparam logic [31:0] IDCODE_VALUE = 32'h1FA9_1001;
    localparam logic [3:0]  IR_CAPTURE   = 4'b0101;

    tap_state_t  state;
    tap_state_t  state_next;

    logic [3:0]  ir_shift;
    logic [3:0]  instruction_x;
    logic [3:0]  instruction;
    logic [31:0] dr_shift;
    logic [31:0] dr_capture;
    logic        tap_mbist_start;

    logic        done_sync;
    logic        running_sync;
    logic        done_prev;
    logic        start_prev;
    logic        copy_armed;
    logic        done_copy;
    logic [18:0] pass_copy;

    // Step the state machine
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Capture and shift the instruction
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'b0000;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Update the instruction on the falling edge
    // The register holds the instruction XOR IDCODE, so that it resets to
    // zero like every other flop and still selects IDCODE after reset.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_x <= 4'b0000;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction_x <= 4'b0000;
        end else if (state == UPDATE_IR) begin
            instruction_x <= ir_shift ^ IDCODE;
        end
    end

    assign instruction = instruction_x ^ IDCODE;

    // Select the capture value of the data register
    always_comb begin
        case (instruction)
            IDCODE:       dr_capture = IDCODE_VALUE;
            MBIST_CTRL:   dr_capture = {30'b0, mbist_fail_inject, mbist_start};
            MBIST_STATUS: dr_capture = {11'b0, pass_copy, running_sync, done_copy};
            default:      dr_capture = 32'b0;
        endcase
    end

    // Capture and shift the data register, least significant bit first
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            dr_shift <= dr_capture;
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
                MBIST_CTRL:   dr_shift <= {30'b0, tdi, dr_shift[1]};
                MBIST_STATUS: dr_shift <= {11'b0, tdi, dr_shift[20:1]};
                default:      dr_shift <= {31'b0, tdi};
            endcase
        end
    end

    // Update the MBIST control register on the falling edge
    // Test-Logic-Reset clears it however the state is reached, as tap_trst_n
    // does, so a running test is aborted as when START falls. The mode
    // constraints find the START register by its name, which holds both tap
    // and mbist_start whether or not this unit is flattened.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tap_mbist_start   <= 1'b0;
            mbist_fail_inject <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            tap_mbist_start   <= 1'b0;
            mbist_fail_inject <= 1'b0;
        end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
            tap_mbist_start   <= dr_shift[0];
            mbist_fail_inject <= dr_shift[1];
        end
    end

    assign mbist_start = tap_mbist_start;

    // Drive TDO on the falling edge
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

    // Synchronize the MBIST levels
    sync_2ff u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_done),
        .q     (done_sync)
    );

    sync_2ff u_running_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_running),
        .q     (running_sync)
    );

    // Copy the pass flags on the rise of done after a rise of START
    // The flags are static once done is high, so they are sampled without a
    // synchronizer; arming on START keeps a done level left over from an
    // earlier test from refilling the copy after tap_trst_n.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_prev  <= 1'b0;
            start_prev <= 1'b0;
            copy_armed <= 1'b0;
            done_copy  <= 1'b0;
            pass_copy  <= '0;
        end else begin
            done_prev  <= done_sync;
            start_prev <= mbist_start;
            if (mbist_start && !start_prev) begin
                copy_armed <= 1'b1;
                done_copy  <= 1'b0;
                pass_copy  <= '0;
            end else if (copy_armed && done_sync && !done_prev) begin
                copy_armed <= 1'b0;
                done_copy  <= 1'b1;
                pass_copy  <= mbist_pass;
            end
        end
    end

endmodule
