// Phase sequencer

module sequencer #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    // sample input
    input  logic        channel0_accepted,
    input  logic        channel5_accepted,
    input  logic        channel13_accepted,
    output logic        start_allowed,
    output logic        processing,
    output logic [6:0]  slot128,

    // status
    output logic        busy,
    output logic        clearing,
    output logic [15:0] sample_count,
    output logic [15:0] cycles_sample,
    output logic [15:0] cycles_filterx,
    output logic [15:0] cycles_gram,
    output logic [15:0] cycles_solve,
    output logic [15:0] cycles_update,
    output logic [15:0] cycles_output,

    // anti-noise buffer
    input  logic        output_empty,
    input  logic        output_push,
    input  logic        antinoise_valid,

    // Gram and solve
    input  logic        delta_valid,
    input  logic        delta_ready,
    input  logic        gram_row0_write,
    output logic        solve_start,
    input  logic        solve_done,
    output logic [5:0]  coef_index,

    // MBIST and AXI access
    input  logic        mbist_request,
    input  logic        mbist_release,
    output logic        mbist_grant,
    output logic        model_bank_free,
    output logic        memory_read_allowed,
    output logic        gram_read_allowed,

    // memory clear
    output logic        clear_write,
    output logic [8:0]  clear_addr,

    // bank requests
    output logic        operand_read,
    output logic [4:0]  operand_bank,
    output logic [8:0]  operand_addr,
    output logic        weight_access,
    output logic        weight_write,
    output logic [1:0]  weight_bank,
    output logic [8:0]  weight_addr,
    output logic [3:0]  weight_mask,
    output logic        history_read,
    output logic [7:0]  history_addr,
    output logic        store_write,
    output logic [3:0]  store_bank,
    output logic [8:0]  store_addr,
    output logic [3:0]  store_mask,

    // lane array, load stage
    output logic        shadow_write,
    output logic [4:0]  shadow_base,
    output logic        window_transfer,
    output logic        broadcast_load,
    output logic [1:0]  broadcast_source,
    output logic [1:0]  history_field,
    output logic        history_shift,
    output logic        weight_load,
    output logic [5:0]  weight_offset,
    output logic        weight_pair,
    output logic        weight_load_new,

    // lane array, operand stage
    // The selects and the lanes' accumulate controls leave one cycle early,
    // because the lane array registers a copy of them in every lane.
    output logic [1:0]  a_select,
    output logic        b_select,
    output logic        window_shift,

    // lane array, accumulate stage
    output logic        acc_enable,
    output logic [2:0]  acc_index,
    output logic        acc_clear,
    output logic        drain_shift,
    output logic        writeback,
    output logic        delta_capture,
    output logic [2:0]  delta_capture_mic,
    output logic        tree_valid,
    output logic        tree_output,
    output logic [1:0]  tree_speaker,
    output logic [4:0]  lane_low,
    output logic [4:0]  lane_high,

    // lane array, weight write word
    output logic        pair_select,
    output logic [5:0]  pair_offset
);

    // Pipeline delays from the issue cycle
    // A request driven in cycle c is registered in the wrapper at the end of c,
    // clocks the macro at the end of c + 1 and reaches the read-data register
    // at the end of c + 2, so its word is usable in cycle c + 3.
    localparam int SRAM_LATENCY  = 3;
    localparam int LOAD_DELAY    = SRAM_LATENCY + 2;
    localparam int HISTORY_DELAY = LOAD_DELAY - SRAM_LATENCY;
    localparam int COEF_DELAY    = LOAD_DELAY - 1;
    localparam int WEIGHT_DELAY  = LOAD_DELAY - SRAM_LATENCY - 1;
    localparam int OPERAND_DELAY = LOAD_DELAY + 1;
    localparam int ACC_DELAY     = OPERAND_DELAY + 2;
    localparam int STORE_DELAY   = ACC_DELAY + 1;
    localparam int PAIR_START    = ACC_DELAY;

    localparam int PASSES = (32 + LANES - 1) / LANES;
    localparam int BLOCKS = (128 + LANES - 1) / LANES;

    function automatic int tree_latency(int lanes);
        int levels;
        int count;
        levels = (lanes > 1) ? $clog2(lanes) : 1;
        count  = 0;
        for (int k = 1; k <= levels; k++) begin
            if ((k % 2 == 1) || (k == levels)) begin
                count++;
            end
        end
        return count;
    endfunction

    localparam int FLUSH_LENGTH = LANES + tree_latency(LANES) + 12;
    localparam int TAIL_LENGTH  = STORE_DELAY + 4;

    localparam logic [1:0] A_WINDOW  = 2'd0;
    localparam logic [1:0] A_FAR     = 2'd1;
    localparam logic [1:0] A_HISTORY = 2'd2;

    localparam logic [1:0] SOURCE_COEF    = 2'd0;
    localparam logic [1:0] SOURCE_HISTORY = 2'd1;
    localparam logic [1:0] SOURCE_NEAR    = 2'd2;
    localparam logic [1:0] SOURCE_FAR     = 2'd3;

    typedef enum logic [3:0] {
        PHASE_RESET_WAIT,
        PHASE_CLEAR,
        PHASE_IDLE,
        PHASE_RECEIVE,
        PHASE_OUTPUT,
        PHASE_WAIT_MICS,
        PHASE_FILTERX,
        PHASE_GRAM,
        PHASE_SOLVE,
        PHASE_UPDATE,
        PHASE_MBIST_QUIET,
        PHASE_MBIST_GRANT
    } phase_t;

    typedef enum logic [1:0] {
        FILTERX_PROLOGUE,
        FILTERX_MAC,
        FILTERX_DRAIN,
        FILTERX_TAIL
    } filterx_step_t;

    typedef enum logic [1:0] {
        UPDATE_PROLOGUE,
        UPDATE_BLOCK,
        UPDATE_FLUSH
    } update_step_t;

    phase_t        phase;
    filterx_step_t filterx_step;
    update_step_t  update_step;
    logic [9:0]    count;

    // sample state
    logic [7:0]  slot136;
    logic        references_done;
    logic        mics_done;
    logic [2:0]  pushes;
    logic [1:0]  output_speaker;
    logic [2:0]  output_reference;

    // filtered-x counters
    logic [2:0]  filterx_pass;
    logic [5:0]  filterx_first_model;
    logic [5:0]  filterx_tap;
    logic [2:0]  filterx_reference;
    logic [4:0]  filterx_lane;
    logic [2:0]  filterx_first_word;
    logic [2:0]  filterx_words;
    logic [5:0]  filterx_last_model;

    // Gram counters
    logic [2:0]  gram_mic;
    logic [4:0]  gram_filter;
    logic [2:0]  gram_word;
    logic        gram_trailing;
    logic        gram_issued;
    logic        gram_has_prev;
    logic [2:0]  gram_prev_mic;
    logic [4:0]  gram_prev_filter;
    logic [7:0]  gram_slot;
    logic [2:0]  gram_length;
    logic [3:0]  deltas_taken;
    logic        gram_stall;

    // update counters
    logic [4:0]  update_filter;
    logic [3:0]  update_block;
    logic [7:0]  update_offset;
    logic [7:0]  update_slot;
    logic        previous_valid;
    logic [4:0]  previous_filter;
    logic [7:0]  previous_offset;

    // phase timers
    logic [15:0] phase_timer;
    logic [15:0] sample_timer;
    logic [15:0] output_timer;
    logic        output_timing;
    logic [15:0] solve_timer;
    logic        solve_timing;

    // plan of the next issue cycle
    logic       plan_operand_read;
    logic       plan_operand_model;
    logic [7:0] plan_operand_stream;
    logic [5:0] plan_operand_pointer;
    logic [8:0] plan_model_addr;
    logic       plan_weight_access;
    logic       plan_weight_write;
    logic [4:0] plan_weight_filter;
    logic [5:0] plan_weight_word;
    logic [3:0] plan_weight_mask;
    logic       plan_pair_select;
    logic [5:0] plan_pair_offset;
    logic       plan_history_read;
    logic [7:0] plan_history_addr;
    logic [5:0] plan_coef_index;
    logic       plan_shadow_write;
    logic [4:0] plan_shadow_base;
    logic       plan_window_transfer;
    logic       plan_broadcast_load;
    logic [1:0] plan_broadcast_source;
    logic [1:0] plan_history_field;
    logic       plan_history_shift;
    logic       plan_weight_load;
    logic [5:0] plan_weight_offset;
    logic       plan_weight_pair;
    logic       plan_weight_load_new;
    logic [1:0] plan_a_select;
    logic       plan_b_select;
    logic       plan_window_shift;
    logic       plan_acc_enable;
    logic [2:0] plan_acc_index;
    logic       plan_acc_clear;
    logic       plan_drain_shift;
    logic       plan_writeback;
    logic       plan_delta_capture;
    logic [2:0] plan_delta_mic;
    logic       plan_tree_valid;
    logic       plan_tree_output;
    logic [1:0] plan_tree_speaker;
    logic [4:0] plan_lane_low;
    logic [4:0] plan_lane_high;
    logic       plan_store_write;
    logic [7:0] plan_store_stream;

    // Locate a filtered-reference stream: bank q div 15 and slot q mod 15
    function automatic logic [7:0] stream_location(logic [7:0] q);
        logic [3:0] bank;
        logic [7:0] rest;
        bank = 4'd0;
        rest = q;
        for (int b = 1; b < 13; b++) begin
            if (q >= 8'(15 * b)) begin
                bank = 4'(b);
                rest = q - 8'(15 * b);
            end
        end
        return {bank, rest[3:0]};
    endfunction

    function automatic logic [8:0] stream_word(logic [3:0] slot, logic [5:0] pointer);
        return 9'({slot, 5'd0}) + 9'({slot, 1'b0}) + 9'(pointer);
    endfunction

    // Step a word pointer back through the 34 words of a stream
    function automatic logic [5:0] pointer_back(logic [5:0] start, logic [2:0] words);
        if (start >= 6'(words)) begin
            return start - 6'(words);
        end
        return start + 6'd34 - 6'(words);
    endfunction

    // Bank words that cover LANES + 7 update samples after a slot offset
    function automatic logic [3:0] update_words(logic [1:0] first);
        return 4'((LANES + 9 - int'(first)) / 4 + 1);
    endfunction

    function automatic logic [7:0] slot_back(logic [7:0] slot, logic [7:0] amount);
        if (slot >= amount) begin
            return slot - amount;
        end
        return slot + 8'd136 - amount;
    endfunction

    function automatic logic [5:0] block_first_word(logic [7:0] offset);
        return offset[6:1];
    endfunction

    function automatic logic [3:0] block_words(logic [7:0] offset);
        logic [7:0] last_tap;
        last_tap = offset + 8'(LANES - 1);
        if (last_tap > 8'd127) begin
            last_tap = 8'd127;
        end
        return 4'(last_tap[6:1] - offset[6:1] + 6'd1);
    endfunction

    function automatic logic [4:0] block_high_lane(logic [7:0] offset);
        if (offset + 8'(LANES - 1) > 8'd127) begin
            return 5'(8'd127 - offset);
        end
        return 5'(LANES - 1);
    endfunction

    // Derive pass sizes and the Gram item length
    assign filterx_first_word = filterx_first_model[4:2];
    assign filterx_last_model = (filterx_first_model + 6'(LANES - 1) > 6'd31) ? 6'd31 : filterx_first_model + 6'(LANES - 1);
    assign filterx_words      = 3'(filterx_last_model[4:2] - filterx_first_word + 3'd1);
    assign gram_length   = gram_trailing ? 3'd4 : ((gram_slot[1:0] == 2'd3) ? 3'd4 : 3'd5);

    // Hold the item that captures a microphone's deltas until the last ones are taken
    assign gram_stall    = (gram_word == 3'd0) && gram_has_prev && (gram_prev_filter == 5'd23) && delta_valid;

    // Window load target of the update: next microphone or next block
    logic       load_valid;
    logic [4:0] load_filter;
    logic [2:0] load_mic;
    logic [7:0] load_slot;
    logic [2:0] load_word;
    logic       block_last;
    logic       final_block;
    logic [7:0] next_slot;

    assign block_last  = (update_block == 4'(BLOCKS - 1));
    assign final_block = block_last && (update_filter == 5'd23);
    assign next_slot   = block_last ? slot136 : slot_back(update_slot, 8'(LANES));

    always_comb begin
        load_valid  = 1'b1;
        load_filter = update_filter;
        load_mic    = 3'(count[5:3] + 3'd1);
        load_slot   = update_slot;
        load_word   = count[2:0];
        if (update_step == UPDATE_PROLOGUE) begin
            load_filter = 5'd0;
            load_mic    = 3'd0;
            load_slot   = slot136;
        end else if (count[5:3] == 3'd7) begin
            load_valid  = !final_block;
            load_filter = block_last ? update_filter + 5'd1 : update_filter;
            load_mic    = 3'd0;
            load_slot   = next_slot;
        end
        if (4'(load_word) >= update_words(load_slot[1:0])) begin
            load_valid = 1'b0;
        end
    end

    // Previous block duties of the update
    logic [5:0] previous_first_word;
    logic [3:0] previous_words;
    logic [2:0] previous_reference;
    logic [6:0] previous_time;
    logic [5:0] previous_word;
    logic [5:0] previous_pair;
    logic [5:0] current_word;

    assign previous_first_word = block_first_word(previous_offset);
    assign previous_words      = block_words(previous_offset);
    assign previous_reference  = previous_filter[4:2];
    assign previous_time       = 7'(slot128 + 7'd2 - previous_offset[6:0] - 7'(LANES) + 7'(count) - 7'd1);
    assign previous_word       = previous_first_word + 6'(count - 10'(PAIR_START));
    assign previous_pair       = 6'({previous_word, 1'b0} - previous_offset[5:0]);
    assign current_word    = block_first_word(update_offset) + 6'(count - 10'd24);

    // Plan the control word of the next issue cycle
    always_comb begin
        plan_operand_read     = 1'b0;
        plan_operand_model    = 1'b0;
        plan_operand_stream   = '0;
        plan_operand_pointer  = '0;
        plan_model_addr       = '0;
        plan_weight_access    = 1'b0;
        plan_weight_write     = 1'b0;
        plan_weight_filter    = '0;
        plan_weight_word      = '0;
        plan_weight_mask      = '0;
        plan_pair_select      = 1'b0;
        plan_pair_offset      = '0;
        plan_history_read     = 1'b0;
        plan_history_addr     = '0;
        plan_coef_index       = '0;
        plan_shadow_write     = 1'b0;
        plan_shadow_base      = '0;
        plan_window_transfer  = 1'b0;
        plan_broadcast_load   = 1'b0;
        plan_broadcast_source = SOURCE_COEF;
        plan_history_field    = '0;
        plan_history_shift    = 1'b0;
        plan_weight_load      = 1'b0;
        plan_weight_offset    = '0;
        plan_weight_pair      = 1'b0;
        plan_weight_load_new  = 1'b0;
        plan_a_select         = A_WINDOW;
        plan_b_select         = 1'b0;
        plan_window_shift     = 1'b0;
        plan_acc_enable       = 1'b0;
        plan_acc_index        = '0;
        plan_acc_clear        = 1'b0;
        plan_drain_shift      = 1'b0;
        plan_writeback        = 1'b0;
        plan_delta_capture    = 1'b0;
        plan_delta_mic        = '0;
        plan_tree_valid       = 1'b0;
        plan_tree_output      = 1'b0;
        plan_tree_speaker     = '0;
        plan_lane_low         = '0;
        plan_lane_high        = '0;
        plan_store_write      = 1'b0;
        plan_store_stream     = '0;

        case (phase)
            // Form T[s] on lanes 0 to 5, one speaker every six cycles
            PHASE_OUTPUT: begin
                if (count < 10'd6) begin
                    plan_history_read  = 1'b1;
                    plan_history_addr  = {slot128, count <= 10'd2};
                    plan_history_field = (count <= 10'd2) ? 2'(10'd2 - count) : 2'(10'd5 - count);
                    plan_history_shift = 1'b1;
                end
                if (count >= 10'd1 && count <= 10'd24) begin
                    plan_weight_access   = 1'b1;
                    plan_weight_filter   = 5'({output_reference, 2'd0}) + 5'(output_speaker);
                    plan_weight_word     = '0;
                    plan_weight_load     = 1'b1;
                    plan_weight_offset   = 6'(output_reference);
                    plan_weight_load_new = 1'b1;
                end
                if (count == 10'd6 || count == 10'd12 || count == 10'd18 || count == 10'd24) begin
                    plan_a_select     = A_HISTORY;
                    plan_b_select     = 1'b1;
                    plan_tree_valid   = 1'b1;
                    plan_tree_output  = 1'b1;
                    plan_tree_speaker = 2'(count / 10'd6 - 10'd1);
                    plan_lane_low     = 5'd0;
                    plan_lane_high    = 5'd5;
                end
            end

            // Lane l of a pass holds model pL + LANES - 1 - l while the six references stream by
            PHASE_FILTERX: begin
                case (filterx_step)
                    FILTERX_PROLOGUE: begin
                        if (count < 10'(filterx_words)) begin
                            plan_operand_read  = 1'b1;
                            plan_operand_model = 1'b1;
                            plan_model_addr    = {3'(filterx_first_word + 3'(count)), 6'd0};
                            plan_shadow_write  = 1'b1;
                            plan_shadow_base   = 5'(filterx_first_model + 6'(LANES - 1) - {filterx_first_word + 3'(count), 2'd0});
                        end
                    end
                    FILTERX_MAC: begin
                        plan_window_transfer = (filterx_reference == 3'd0);
                        if (filterx_tap != 6'd63 && filterx_reference < filterx_words) begin
                            plan_operand_read  = 1'b1;
                            plan_operand_model = 1'b1;
                            plan_model_addr    = {3'(filterx_first_word + filterx_reference), filterx_tap + 6'd1};
                            plan_shadow_write  = 1'b1;
                            plan_shadow_base   = 5'(filterx_first_model + 6'(LANES - 1) - {filterx_first_word + filterx_reference, 2'd0});
                        end
                        plan_history_read     = 1'b1;
                        plan_history_addr     = {7'(slot128 - 7'(filterx_tap)), filterx_reference >= 3'd3};
                        plan_broadcast_load   = 1'b1;
                        plan_broadcast_source = SOURCE_HISTORY;
                        plan_history_field    = (filterx_reference >= 3'd3) ? 2'(filterx_reference - 3'd3) : 2'(filterx_reference);
                        plan_a_select         = A_WINDOW;
                        plan_acc_enable       = 1'b1;
                        plan_acc_index        = filterx_reference;
                        plan_acc_clear        = (filterx_tap == 6'd0);
                    end
                    FILTERX_DRAIN: begin
                        logic [5:0] model;
                        model             = filterx_first_model + 6'(LANES - 1) - 6'(filterx_lane);
                        plan_drain_shift  = 1'b1;
                        plan_store_write  = (model < 6'd32);
                        plan_store_stream = 8'({filterx_reference, 5'd0}) + 8'({model[1:0], 3'd0}) + 8'(model[4:2]);
                    end
                    default: ;
                endcase
            end

            // Old lags on accumulator 1, new lags on accumulator 0, lanes 0 to 7
            PHASE_GRAM: begin
                if (!gram_issued && !gram_stall) begin
                    if (!gram_trailing) begin
                        plan_operand_read    = 1'b1;
                        plan_operand_stream  = 8'({gram_filter, 3'd0}) + 8'(gram_mic);
                        plan_operand_pointer = pointer_back(gram_slot[7:2], gram_word);
                        plan_shadow_write    = 1'b1;
                        plan_shadow_base     = 5'(gram_slot[1:0]) + 5'({gram_word, 2'd0});
                    end
                    if (gram_has_prev) begin
                        case (gram_word)
                            3'd0: plan_window_transfer = 1'b1;
                            3'd1: begin
                                plan_broadcast_load   = 1'b1;
                                plan_broadcast_source = SOURCE_NEAR;
                                plan_a_select         = A_WINDOW;
                                plan_acc_enable       = 1'b1;
                                plan_acc_index        = 3'd1;
                                plan_acc_clear        = (gram_prev_filter == 5'd0);
                            end
                            3'd2: begin
                                plan_broadcast_load   = 1'b1;
                                plan_broadcast_source = SOURCE_FAR;
                                plan_a_select         = A_FAR;
                                plan_acc_enable       = 1'b1;
                                plan_acc_index        = 3'd0;
                                plan_acc_clear        = (gram_prev_filter == 5'd0);
                            end
                            3'd3: begin
                                plan_delta_capture = (gram_prev_filter == 5'd23);
                                plan_delta_mic     = gram_prev_mic;
                            end
                            default: ;
                        endcase
                    end
                end
            end

            // Eight multiply cycles a microphone, then the output term of the previous block
            PHASE_UPDATE: begin
                if (update_step != UPDATE_FLUSH && load_valid && (update_step == UPDATE_PROLOGUE || count < 10'd64)) begin
                    plan_operand_read    = 1'b1;
                    plan_operand_stream  = 8'({load_filter, 3'd0}) + 8'(load_mic);
                    plan_operand_pointer = pointer_back(load_slot[7:2], load_word);
                    plan_shadow_write    = 1'b1;
                    plan_shadow_base     = 5'(load_slot[1:0]) + 5'({load_word, 2'd0});
                end

                if (update_step == UPDATE_BLOCK && count < 10'd64) begin
                    plan_window_transfer  = (count[2:0] == 3'd0);
                    plan_coef_index       = count[5:0];
                    plan_broadcast_load   = 1'b1;
                    plan_broadcast_source = SOURCE_COEF;
                    plan_a_select         = A_WINDOW;
                    plan_window_shift     = 1'b1;
                    plan_acc_enable       = 1'b1;
                    plan_acc_index        = 3'd0;
                    plan_acc_clear        = (count == 10'd0);
                end

                if (update_step == UPDATE_BLOCK && count == 10'd64) begin
                    plan_writeback = 1'b1;
                end

                if (update_step != UPDATE_PROLOGUE && previous_valid) begin
                    if ((update_step == UPDATE_BLOCK && count == 10'd64) || (update_step == UPDATE_FLUSH && count == 10'(LANES))) begin
                        plan_a_select     = A_HISTORY;
                        plan_b_select     = 1'b1;
                        plan_tree_valid   = 1'b1;
                        plan_tree_speaker = previous_filter[1:0];
                        plan_lane_low     = (previous_offset == 8'd0) ? 5'd1 : 5'd0;
                        plan_lane_high    = block_high_lane(previous_offset);
                    end
                    if (count >= 10'd1 && count <= 10'(LANES)) begin
                        plan_history_read  = 1'b1;
                        plan_history_addr  = {previous_time, previous_reference >= 3'd3};
                        plan_history_field = (previous_reference >= 3'd3) ? 2'(previous_reference - 3'd3) : 2'(previous_reference);
                        plan_history_shift = 1'b1;
                    end
                    if (count >= 10'(PAIR_START) && count < 10'(PAIR_START) + 10'(previous_words)) begin
                        plan_pair_select   = 1'b1;
                        plan_pair_offset   = previous_pair;
                        plan_weight_access = 1'b1;
                        plan_weight_write  = 1'b1;
                        plan_weight_filter = previous_filter;
                        plan_weight_word   = previous_word;
                        plan_weight_mask   = {($signed(previous_pair) < $signed(6'(LANES - 1))) ? 2'b11 : 2'b00,
                                              ($signed(previous_pair) >= 0) ? 2'b11 : 2'b00};
                    end
                end

                if (update_step == UPDATE_BLOCK && count >= 10'd24 && count < 10'd24 + 10'(block_words(update_offset))) begin
                    plan_weight_access = 1'b1;
                    plan_weight_filter = update_filter;
                    plan_weight_word   = current_word;
                    plan_weight_load   = 1'b1;
                    plan_weight_offset = 6'({current_word, 1'b0} - update_offset[5:0]);
                    plan_weight_pair   = 1'b1;
                end
            end

            default: ;
        endcase
    end

    // Step through the phases
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase               <= PHASE_RESET_WAIT;
            filterx_step        <= FILTERX_PROLOGUE;
            update_step         <= UPDATE_PROLOGUE;
            count               <= '0;
            slot136             <= '0;
            sample_count        <= '0;
            references_done     <= 1'b0;
            mics_done           <= 1'b0;
            pushes              <= '0;
            output_speaker      <= '0;
            output_reference    <= '0;
            filterx_pass        <= '0;
            filterx_first_model <= '0;
            filterx_tap         <= '0;
            filterx_reference   <= '0;
            filterx_lane        <= '0;
            gram_mic            <= '0;
            gram_filter         <= '0;
            gram_word           <= '0;
            gram_trailing       <= 1'b0;
            gram_issued         <= 1'b0;
            gram_has_prev       <= 1'b0;
            gram_prev_mic       <= '0;
            gram_prev_filter    <= '0;
            gram_slot           <= '0;
            deltas_taken        <= '0;
            update_filter       <= '0;
            update_block        <= '0;
            update_offset       <= '0;
            update_slot         <= '0;
            previous_valid      <= 1'b0;
            previous_filter     <= '0;
            previous_offset     <= '0;
            solve_start         <= 1'b0;
            mbist_grant         <= 1'b0;
        end else begin
            solve_start <= 1'b0;

            if (channel5_accepted) begin
                references_done <= 1'b1;
            end
            if (channel13_accepted) begin
                mics_done <= 1'b1;
            end

            case (phase)
                PHASE_RESET_WAIT: begin
                    count <= count + 10'd1;
                    if (count == 10'd3) begin
                        count <= '0;
                        phase <= PHASE_CLEAR;
                    end
                end

                PHASE_CLEAR: begin
                    count        <= count + 10'd1;
                    slot136      <= '0;
                    sample_count <= '0;
                    if (count == 10'd511) begin
                        count <= '0;
                        phase <= PHASE_IDLE;
                    end
                end

                PHASE_IDLE: begin
                    count <= '0;
                    if (channel0_accepted) begin
                        phase <= PHASE_RECEIVE;
                    end else if (mbist_request) begin
                        phase <= PHASE_MBIST_QUIET;
                    end
                end

                PHASE_RECEIVE: begin
                    if ((references_done || channel5_accepted) && output_empty) begin
                        count            <= '0;
                        pushes           <= '0;
                        output_speaker   <= '0;
                        output_reference <= '0;
                        phase            <= PHASE_OUTPUT;
                    end
                end

                PHASE_OUTPUT: begin
                    count <= count + 10'd1;
                    if (count >= 10'd1 && count <= 10'd24) begin
                        output_reference <= (output_reference == 3'd5) ? 3'd0 : output_reference + 3'd1;
                        if (output_reference == 3'd5) begin
                            output_speaker <= output_speaker + 2'd1;
                        end
                    end
                    if (output_push) begin
                        pushes <= pushes + 3'd1;
                    end
                    if (pushes == 3'd4) begin
                        phase <= PHASE_WAIT_MICS;
                    end
                end

                PHASE_WAIT_MICS: begin
                    if (mics_done) begin
                        count               <= '0;
                        filterx_step        <= FILTERX_PROLOGUE;
                        filterx_pass        <= '0;
                        filterx_first_model <= '0;
                        filterx_tap         <= '0;
                        filterx_reference   <= '0;
                        filterx_lane        <= '0;
                        phase               <= PHASE_FILTERX;
                    end
                end

                PHASE_FILTERX: begin
                    case (filterx_step)
                        FILTERX_PROLOGUE: begin
                            count <= count + 10'd1;
                            if (count == 10'd5) begin
                                count             <= '0;
                                filterx_tap       <= '0;
                                filterx_reference <= '0;
                                filterx_step      <= FILTERX_MAC;
                            end
                        end
                        FILTERX_MAC: begin
                            filterx_reference <= (filterx_reference == 3'd5) ? 3'd0 : filterx_reference + 3'd1;
                            if (filterx_reference == 3'd5) begin
                                filterx_tap <= filterx_tap + 6'd1;
                                if (filterx_tap == 6'd63) begin
                                    filterx_lane <= '0;
                                    filterx_step <= FILTERX_DRAIN;
                                end
                            end
                        end
                        FILTERX_DRAIN: begin
                            filterx_reference <= (filterx_reference == 3'd5) ? 3'd0 : filterx_reference + 3'd1;
                            if (filterx_reference == 3'd5) begin
                                filterx_lane <= filterx_lane + 5'd1;
                                if (filterx_lane == 5'(LANES - 1)) begin
                                    count <= '0;
                                    if (filterx_pass == 3'(PASSES - 1)) begin
                                        filterx_step <= FILTERX_TAIL;
                                    end else begin
                                        filterx_pass        <= filterx_pass + 3'd1;
                                        filterx_first_model <= filterx_first_model + 6'(LANES);
                                        filterx_step        <= FILTERX_PROLOGUE;
                                    end
                                end
                            end
                        end
                        default: begin
                            count <= count + 10'd1;
                            if (count == 10'(TAIL_LENGTH - 1)) begin
                                gram_mic      <= '0;
                                gram_filter   <= '0;
                                gram_word     <= '0;
                                gram_trailing <= 1'b0;
                                gram_issued   <= 1'b0;
                                gram_has_prev <= 1'b0;
                                gram_slot     <= (slot136 >= 8'd128) ? slot136 - 8'd128 : slot136 + 8'd8;
                                deltas_taken  <= '0;
                                phase         <= PHASE_GRAM;
                            end
                        end
                    endcase
                end

                PHASE_GRAM: begin
                    if (delta_valid && delta_ready) begin
                        deltas_taken <= deltas_taken + 4'd1;
                    end
                    if (!gram_issued && !gram_stall) begin
                        gram_word <= gram_word + 3'd1;
                        if (gram_word == gram_length - 3'd1) begin
                            gram_word        <= '0;
                            gram_has_prev    <= 1'b1;
                            gram_prev_mic    <= gram_mic;
                            gram_prev_filter <= gram_filter;
                            if (gram_trailing) begin
                                gram_issued <= 1'b1;
                            end else if (gram_filter == 5'd23) begin
                                gram_filter <= '0;
                                gram_mic    <= gram_mic + 3'd1;
                                if (gram_mic == 3'd7) begin
                                    gram_trailing <= 1'b1;
                                end
                            end else begin
                                gram_filter <= gram_filter + 5'd1;
                            end
                        end
                    end
                    if (gram_issued && deltas_taken == 4'd8) begin
                        solve_start <= 1'b1;
                        phase       <= PHASE_SOLVE;
                    end
                end

                PHASE_SOLVE: begin
                    if (solve_done) begin
                        count          <= '0;
                        update_step    <= UPDATE_PROLOGUE;
                        update_filter  <= '0;
                        update_block   <= '0;
                        update_offset  <= '0;
                        update_slot    <= slot136;
                        previous_valid <= 1'b0;
                        phase          <= PHASE_UPDATE;
                    end
                end

                PHASE_UPDATE: begin
                    count <= count + 10'd1;
                    case (update_step)
                        UPDATE_PROLOGUE: begin
                            if (count == 10'd7) begin
                                count       <= '0;
                                update_step <= UPDATE_BLOCK;
                            end
                        end
                        UPDATE_BLOCK: begin
                            if (count == 10'd64) begin
                                count           <= '0;
                                previous_valid  <= 1'b1;
                                previous_filter <= update_filter;
                                previous_offset <= update_offset;
                                if (final_block) begin
                                    update_step <= UPDATE_FLUSH;
                                end else begin
                                    update_slot <= next_slot;
                                    if (block_last) begin
                                        update_block  <= '0;
                                        update_offset <= '0;
                                        update_filter <= update_filter + 5'd1;
                                    end else begin
                                        update_block  <= update_block + 4'd1;
                                        update_offset <= update_offset + 8'(LANES);
                                    end
                                end
                            end
                        end
                        default: begin
                            if (count == 10'(FLUSH_LENGTH - 1)) begin
                                count           <= '0;
                                sample_count    <= sample_count + 16'd1;
                                slot136         <= (slot136 == 8'd135) ? 8'd0 : slot136 + 8'd1;
                                references_done <= 1'b0;
                                mics_done       <= 1'b0;
                                phase           <= PHASE_IDLE;
                            end
                        end
                    endcase
                end

                PHASE_MBIST_QUIET: begin
                    count <= count + 10'd1;
                    if (!mbist_request) begin
                        count <= '0;
                        phase <= PHASE_IDLE;
                    end else if (count == 10'd7) begin
                        count       <= '0;
                        mbist_grant <= 1'b1;
                        phase       <= PHASE_MBIST_GRANT;
                    end
                end

                PHASE_MBIST_GRANT: begin
                    if (mbist_release) begin
                        mbist_grant <= 1'b0;
                        count       <= '0;
                        phase       <= PHASE_RESET_WAIT;
                    end
                end

                default: phase <= PHASE_RESET_WAIT;
            endcase
        end
    end

    // Status towards the sample input and the register file
    assign slot128             = sample_count[6:0];
    assign start_allowed       = (phase == PHASE_IDLE) && !mbist_request;
    assign memory_read_allowed = (phase == PHASE_IDLE) && !mbist_request;
    assign gram_read_allowed   = (phase == PHASE_UPDATE) && !mbist_request;
    assign busy                = (phase == PHASE_RECEIVE) || (phase == PHASE_OUTPUT) || (phase == PHASE_WAIT_MICS)
                              || (phase == PHASE_FILTERX) || (phase == PHASE_GRAM) || (phase == PHASE_SOLVE)
                              || (phase == PHASE_UPDATE);
    assign processing          = busy && mics_done;
    assign clearing            = (phase == PHASE_RESET_WAIT) || (phase == PHASE_CLEAR);
    assign model_bank_free     = !clearing && (phase != PHASE_FILTERX) && (phase != PHASE_MBIST_QUIET)
                              && (phase != PHASE_MBIST_GRANT) && !mbist_request;
    assign clear_write         = (phase == PHASE_CLEAR);
    assign clear_addr          = count[8:0];

    // Time the phases
    // The timers stop at 65,535, and a counter loaded from a stopped timer
    // holds 65,535 rather than wrapping to 0.
    logic phase_changed;
    phase_t phase_last;

    function automatic logic [15:0] held_count(input logic [15:0] timer);
        return (timer == 16'hFFFF) ? 16'hFFFF : timer + 16'd1;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_last     <= PHASE_RESET_WAIT;
            phase_timer    <= '0;
            sample_timer   <= '0;
            output_timer   <= '0;
            output_timing  <= 1'b0;
            solve_timer    <= '0;
            solve_timing   <= 1'b0;
            cycles_sample  <= '0;
            cycles_filterx <= '0;
            cycles_gram    <= '0;
            cycles_solve   <= '0;
            cycles_update  <= '0;
            cycles_output  <= '0;
        end else begin
            phase_last <= phase;

            if (phase != phase_last) begin
                phase_timer <= 16'd1;
            end else if (phase_timer != 16'hFFFF) begin
                phase_timer <= phase_timer + 16'd1;
            end

            if (phase == PHASE_FILTERX && phase_last == PHASE_FILTERX && filterx_step == FILTERX_TAIL
                && count == 10'(TAIL_LENGTH - 1)) begin
                cycles_filterx <= held_count(phase_timer);
            end
            if (phase == PHASE_GRAM && gram_issued && deltas_taken == 4'd8) begin
                cycles_gram <= held_count(phase_timer);
            end
            if (phase == PHASE_UPDATE && update_step == UPDATE_FLUSH && count == 10'(FLUSH_LENGTH - 1)) begin
                cycles_update <= held_count(phase_timer);
            end

            if (channel0_accepted) begin
                sample_timer <= 16'd1;
            end else if (sample_timer != 16'hFFFF) begin
                sample_timer <= sample_timer + 16'd1;
            end
            if (phase == PHASE_UPDATE && update_step == UPDATE_FLUSH && count == 10'(FLUSH_LENGTH - 1)) begin
                cycles_sample <= held_count(sample_timer);
            end

            if (channel5_accepted) begin
                output_timer  <= 16'd1;
                output_timing <= 1'b1;
            end else begin
                if (output_timer != 16'hFFFF) begin
                    output_timer <= output_timer + 16'd1;
                end
                // A word offered while the phase still waits in PHASE_RECEIVE is the
                // previous sample's, held at the port; the sample's own output
                // phase starts only once the buffer is empty.
                if (output_timing && antinoise_valid && phase != PHASE_RECEIVE) begin
                    output_timing <= 1'b0;
                    cycles_output <= output_timer;
                end
            end

            if (gram_row0_write) begin
                solve_timer  <= 16'd1;
                solve_timing <= 1'b1;
            end else begin
                if (solve_timer != 16'hFFFF) begin
                    solve_timer <= solve_timer + 16'd1;
                end
                if (solve_timing && solve_done) begin
                    solve_timing <= 1'b0;
                    cycles_solve <= solve_timer;
                end
            end
        end
    end

    // Register the plan
    localparam int PLAN_WIDTH = 1 + 1 + 8 + 6 + 9            // operand read
                              + 1 + 1 + 5 + 6 + 4            // weight access
                              + 1 + 6                        // pair select
                              + 1 + 8                        // history read
                              + 6                            // coefficient index
                              + 1 + 5 + 1 + 1 + 2 + 2 + 1    // load stage
                              + 1 + 6 + 1 + 1
                              + 2 + 1 + 1                    // operand stage
                              + 1 + 3 + 1 + 1 + 1 + 1 + 3    // accumulate stage
                              + 1 + 1 + 2 + 5 + 5
                              + 1 + 8;                       // store

    logic [PLAN_WIDTH-1:0] plan_word;
    logic [PLAN_WIDTH-1:0] pre_word;

    assign plan_word = {
        plan_operand_read, plan_operand_model, plan_operand_stream, plan_operand_pointer, plan_model_addr,
        plan_weight_access, plan_weight_write, plan_weight_filter, plan_weight_word, plan_weight_mask,
        plan_pair_select, plan_pair_offset,
        plan_history_read, plan_history_addr,
        plan_coef_index,
        plan_shadow_write, plan_shadow_base, plan_window_transfer, plan_broadcast_load,
        plan_broadcast_source, plan_history_field, plan_history_shift,
        plan_weight_load, plan_weight_offset, plan_weight_pair, plan_weight_load_new,
        plan_a_select, plan_b_select, plan_window_shift,
        plan_acc_enable, plan_acc_index, plan_acc_clear, plan_drain_shift, plan_writeback,
        plan_delta_capture, plan_delta_mic,
        plan_tree_valid, plan_tree_output, plan_tree_speaker, plan_lane_low, plan_lane_high,
        plan_store_write, plan_store_stream
    };

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pre_word <= '0;
        end else begin
            pre_word <= plan_word;
        end
    end

    logic       pre_operand_read;
    logic       pre_operand_model;
    logic [7:0] pre_operand_stream;
    logic [5:0] pre_operand_pointer;
    logic [8:0] pre_model_addr;
    logic       pre_weight_access;
    logic       pre_weight_write;
    logic [4:0] pre_weight_filter;
    logic [5:0] pre_weight_word;
    logic [3:0] pre_weight_mask;
    logic       pre_pair_select;
    logic [5:0] pre_pair_offset;
    logic       pre_history_read;
    logic [7:0] pre_history_addr;
    logic [5:0] pre_coef_index;
    logic [21:0] pre_load;
    logic [3:0] pre_operand_stage;
    logic [24:0] pre_acc_stage;
    logic       pre_store_write;
    logic [7:0] pre_store_stream;

    assign {
        pre_operand_read, pre_operand_model, pre_operand_stream, pre_operand_pointer, pre_model_addr,
        pre_weight_access, pre_weight_write, pre_weight_filter, pre_weight_word, pre_weight_mask,
        pre_pair_select, pre_pair_offset,
        pre_history_read, pre_history_addr,
        pre_coef_index,
        pre_load,
        pre_operand_stage,
        pre_acc_stage,
        pre_store_write, pre_store_stream
    } = pre_word;

    // Turn streams and filters into bank addresses
    logic [7:0] operand_location;
    logic [7:0] store_location;
    logic [4:0] issue_operand_bank;
    logic [8:0] issue_operand_addr;
    logic [1:0] issue_weight_bank;
    logic [8:0] issue_weight_addr;
    logic [3:0] issue_store_bank;
    logic [8:0] issue_store_addr;

    assign operand_location   = stream_location(pre_operand_stream);
    assign store_location     = stream_location(pre_store_stream);
    assign issue_operand_bank = pre_operand_model ? 5'd16 : 5'(operand_location[7:4]);
    assign issue_operand_addr = pre_operand_model ? pre_model_addr
                                                  : stream_word(operand_location[3:0], pre_operand_pointer);
    assign issue_weight_bank  = 2'(pre_weight_filter % 5'd3);
    assign issue_weight_addr  = {3'(pre_weight_filter / 5'd3), pre_weight_word};
    assign issue_store_bank   = store_location[7:4];
    assign issue_store_addr   = stream_word(store_location[3:0], slot136[7:2]);

    // Register the issue word
    logic        issue_operand_read;
    logic        issue_pair_select;
    logic [5:0]  issue_pair_offset;
    logic [16:0] issue_weight_request;
    logic [8:0]  issue_history_request;
    logic [5:0]  issue_coef_index;
    logic [21:0] issue_load;
    logic [3:0]  issue_operand_stage;
    logic [24:0] issue_acc_stage;
    logic [13:0] issue_store_request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_operand_read    <= 1'b0;
            operand_bank          <= '0;
            operand_addr          <= '0;
            issue_pair_select     <= 1'b0;
            issue_pair_offset     <= '0;
            issue_weight_request  <= '0;
            issue_history_request <= '0;
            issue_coef_index      <= '0;
            issue_load            <= '0;
            issue_operand_stage   <= '0;
            issue_acc_stage       <= '0;
            issue_store_request   <= '0;
        end else begin
            issue_operand_read   <= pre_operand_read;
            operand_bank         <= issue_operand_bank;
            operand_addr         <= issue_operand_addr;
            issue_pair_select    <= pre_pair_select;
            issue_pair_offset    <= pre_pair_offset;
            issue_weight_request <= {pre_weight_access, pre_weight_write, issue_weight_bank,
                                      issue_weight_addr, pre_weight_mask};
            issue_history_request <= {pre_history_read, pre_history_addr};
            issue_coef_index      <= pre_coef_index;
            issue_load            <= pre_load;
            issue_operand_stage   <= pre_operand_stage;
            issue_acc_stage       <= pre_acc_stage;
            issue_store_request   <= {pre_store_write, issue_store_bank, issue_store_addr};
        end
    end

    assign operand_read = issue_operand_read;
    assign pair_select  = issue_pair_select;
    assign pair_offset  = issue_pair_offset;

    // Delay each group to the stage it controls
    logic [16:0] weight_request;
    logic [8:0]  history_request;
    logic [21:0] load_stage;
    logic [2:0]  select_stage;
    logic [6:0]  lane_acc_stage;
    logic [17:0] acc_stage;
    logic [13:0] store_request;

    control_delay #(.WIDTH(17), .DEPTH(WEIGHT_DELAY)) u_weight_delay (
        .clk (clk), .rst_n (rst_n), .in (issue_weight_request), .out (weight_request)
    );

    control_delay #(.WIDTH(9), .DEPTH(HISTORY_DELAY)) u_history_delay (
        .clk (clk), .rst_n (rst_n), .in (issue_history_request), .out (history_request)
    );

    control_delay #(.WIDTH(6), .DEPTH(COEF_DELAY)) u_coef_delay (
        .clk (clk), .rst_n (rst_n), .in (issue_coef_index), .out (coef_index)
    );

    control_delay #(.WIDTH(22), .DEPTH(LOAD_DELAY)) u_load_delay (
        .clk (clk), .rst_n (rst_n), .in (issue_load), .out (load_stage)
    );

    control_delay #(.WIDTH(3), .DEPTH(OPERAND_DELAY - 1)) u_select_delay (
        .clk (clk), .rst_n (rst_n), .in (issue_operand_stage[3:1]), .out (select_stage)
    );

    control_delay #(.WIDTH(1), .DEPTH(OPERAND_DELAY)) u_operand_delay (
        .clk (clk), .rst_n (rst_n), .in (issue_operand_stage[0]), .out (window_shift)
    );

    control_delay #(.WIDTH(7), .DEPTH(ACC_DELAY - 1)) u_lane_acc_delay (
        .clk (clk), .rst_n (rst_n), .in (issue_acc_stage[24:18]), .out (lane_acc_stage)
    );

    control_delay #(.WIDTH(18), .DEPTH(ACC_DELAY)) u_acc_delay (
        .clk (clk), .rst_n (rst_n), .in (issue_acc_stage[17:0]), .out (acc_stage)
    );

    control_delay #(.WIDTH(14), .DEPTH(STORE_DELAY)) u_store_delay (
        .clk (clk), .rst_n (rst_n), .in (issue_store_request), .out (store_request)
    );

    assign {weight_access, weight_write, weight_bank, weight_addr, weight_mask} = weight_request;
    assign {history_read, history_addr} = history_request;
    assign {shadow_write, shadow_base, window_transfer, broadcast_load, broadcast_source, history_field,
            history_shift, weight_load, weight_offset, weight_pair, weight_load_new} = load_stage;
    assign {a_select, b_select} = select_stage;
    assign {acc_enable, acc_index, acc_clear, drain_shift, writeback} = lane_acc_stage;
    assign {delta_capture, delta_capture_mic, tree_valid, tree_output, tree_speaker, lane_low, lane_high} = acc_stage;
    assign {store_write, store_bank, store_addr} = store_request;
    assign store_mask = 4'(1 << slot136[1:0]);

endmodule
