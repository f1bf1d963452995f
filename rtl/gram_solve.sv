// Gram and solve unit

module gram_solve #(
    parameter int READ_LATENCY = 3
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  delta_valid,
    input  logic [2:0]            delta_mic,
    input  logic [7:0][47:0]      delta,
    output logic                  delta_ready,

    input  logic                  solve_start,
    output logic                  solve_done,
    input  logic [7:0][7:0][15:0] err_history,
    input  logic [15:0]           step_size,
    input  logic [23:0]           regularization,

    input  logic [5:0]            coef_index,
    output logic [23:0]           coef_value,

    output logic                  gram_en,
    output logic                  gram_write,
    output logic [7:0]            gram_addr,
    output logic [63:0]           gram_data,
    output logic [3:0]            gram_mask,
    input  logic [63:0]           gram_rdata
);

    localparam int QUEUE_DEPTH = 4;

    // operand sources
    localparam logic [1:0] X_LOWER      = 2'd0;
    localparam logic [1:0] X_RECIPROCAL = 2'd1;
    localparam logic [1:0] X_STEP       = 2'd2;
    localparam logic [1:0] X_ZERO       = 2'd3;
    localparam logic       Y_PARTIAL    = 1'b0;
    localparam logic       Y_VECTOR     = 1'b1;

    // sum initial terms
    localparam logic [1:0] INIT_FETCH  = 2'd0;
    localparam logic [1:0] INIT_ERROR  = 2'd1;
    localparam logic [1:0] INIT_VECTOR = 2'd2;

    // result destinations
    localparam logic [2:0] DEST_PIVOT   = 3'd0;
    localparam logic [2:0] DEST_PARTIAL = 3'd1;
    localparam logic [2:0] DEST_LOWER   = 3'd2;
    localparam logic [2:0] DEST_FORWARD = 3'd3;
    localparam logic [2:0] DEST_SCALED  = 3'd4;
    localparam logic [2:0] DEST_BACK    = 3'd5;
    localparam logic [2:0] DEST_COEF    = 3'd6;

    typedef struct packed {
        logic              valid;
        logic              back;
        logic              product;
        logic              first;
        logic              last;
        logic              clamp;
        logic              narrow;
        logic signed [5:0] amount;
        logic [1:0]        init_kind;
        logic [2:0]        mic;
        logic [2:0]        dest_kind;
        logic [5:0]        dest_index;
        logic              dest_buffer;
    } stage_tag_t;

    typedef struct packed {
        logic [1:0] x_kind;
        logic [4:0] x_index;
        logic       y_kind;
        logic [4:0] y_index;
        stage_tag_t tag;
    } operation_t;

    typedef struct packed {
        logic       valid;
        logic       scan;
        logic       row;
        logic       high;
        logic       diagonal;
        logic       first;
        logic       last;
        logic [2:0] mic;
    } read_tag_t;

    typedef enum logic [2:0] {
        FACTOR_IDLE,
        FACTOR_START,
        FACTOR_ZERO,
        FACTOR_LOWER,
        FACTOR_PIVOT,
        FACTOR_PARTIAL,
        FACTOR_FORWARD,
        FACTOR_SCALE
    } factor_phase_t;

    typedef enum logic [1:0] {
        BACK_IDLE,
        BACK_WAIT,
        BACK_RUN
    } back_phase_t;

    // triangle layout shared by t, L and the history rows
    function automatic logic [4:0] column_base(input logic [2:0] column);
        case (column)
            3'd0: return 5'd0;
            3'd1: return 5'd7;
            3'd2: return 5'd13;
            3'd3: return 5'd18;
            3'd4: return 5'd22;
            3'd5: return 5'd25;
            default: return 5'd27;
        endcase
    endfunction

    function automatic logic [4:0] entry(input logic [2:0] row, input logic [2:0] column);
        return column_base(column) + 5'(row) - 5'(column) - 5'd1;
    endfunction

    // Odd microphones fill the L store from the far end. The back substitution frees the
    // columns from the last one down, which are exactly the slots the next microphone's
    // first columns need, so one store serves two microphones in flight.
    function automatic logic [4:0] slot(input logic [2:0] row, input logic [2:0] column,
                                        input logic parity);
        logic [4:0] index;
        index = entry(row, column);
        return parity ? 5'd27 - index : index;
    endfunction

    function automatic logic [27:0] column_slots(input logic [2:0] column, input logic parity);
        logic [27:0] mask;
        logic [4:0]  first;
        logic [4:0]  last;
        first = column_base(column);
        last = first + 5'd6 - 5'(column);
        mask = '0;
        for (int s = 0; s < 28; s++) begin
            if (5'(s) >= first && 5'(s) <= last) begin
                mask[s] = 1'b1;
            end
        end
        if (parity) begin
            for (int s = 0; s < 14; s++) begin
                {mask[s], mask[27 - s]} = {mask[27 - s], mask[s]};
            end
        end
        return mask;
    endfunction

    // A sum may start while its last operand is still in the pipe, if that operand lands
    // before the last term reads it.
    function automatic logic landed(input stage_tag_t [6:1] flight, input logic [2:0] kind,
                                    input logic [5:0] index, input logic valid, input logic [2:0] terms);
        logic ready;
        ready = valid;
        for (int age = 1; age <= 6; age++) begin
            if (age + int'(terms) >= 7 && flight[age].valid && flight[age].last
                && flight[age].dest_kind == kind && flight[age].dest_index == index) begin
                ready = 1'b1;
            end
        end
        return ready;
    endfunction

    function automatic logic [7:0] history_word(input logic [2:0] mic, input logic [4:0] index);
        return 8'd64 + 8'(mic) * 8'd14 + 8'(index[4:1]);
    endfunction

    function automatic logic [31:0] saturate_wide(input logic signed [63:0] value, input logic narrow);
        if (narrow) begin
            if (value > 64'sh7F_FFFF) begin
                return 32'h007F_FFFF;
            end
            if (value < -64'sh80_0000) begin
                return 32'hFF80_0000;
            end
        end else begin
            if (value > 64'sh7FFF_FFFF) begin
                return 32'h7FFF_FFFF;
            end
            if (value < -64'sh8000_0000) begin
                return 32'h8000_0000;
            end
        end
        return value[31:0];
    endfunction

    function automatic logic [4:0] highest_bit(input logic [30:0] value);
        logic [4:0] position;
        position = 5'd0;
        for (int b = 0; b < 31; b++) begin
            if (value[b]) begin
                position = 5'(b);
            end
        end
        return position;
    endfunction

    // settings of the running solve
    logic [15:0]       step_held;
    logic [23:0]       regularization_held;

    // stores
    logic [27:0][31:0] partial_store;
    logic [27:0][31:0] lower_store;
    logic [15:0][31:0] vector_store;
    logic [7:0][16:0]  reciprocal_store;
    logic [7:0][4:0]   zeros_store;
    logic [7:0][5:0]   scale_store;
    logic [63:0][23:0] coef_store;

    // scoreboard
    logic [27:0]       partial_valid;
    logic [27:0]       lower_valid;
    logic [27:0]       slot_busy;
    logic [7:0]        forward_valid;
    logic [7:0]        reciprocal_valid;
    logic [7:0]        back_valid;
    logic [3:0]        factored_count;
    logic [3:0]        back_count;
    logic [3:0]        scan_count;

    // factor engine
    factor_phase_t     factor_phase;
    logic [2:0]        factor_mic;
    logic [3:0]        factor_row;
    logic [2:0]        factor_column;
    logic [2:0]        factor_term;
    operation_t        factor_op;
    logic              factor_ready;
    logic              factor_pipe;
    logic              factor_middle;
    logic              factor_begin;
    logic              direct_write;

    // back engine
    back_phase_t       back_phase;
    logic [2:0]        back_mic;
    logic [3:0]        back_step;
    logic [2:0]        back_term;
    operation_t        back_op;
    logic              back_ready;
    logic              back_sum;
    logic [2:0]        back_index;
    logic              back_free;

    // issue
    logic              issue_factor;
    logic              issue_back;
    operation_t        selected;
    stage_tag_t [6:1]  flight;
    logic [7:0]        ready_reciprocal;
    logic [7:0][4:0]   ready_zeros;
    logic [31:0]       operand_x;
    logic [31:0]       operand_y;
    logic signed [31:0] multiplicand;
    logic signed [31:0] multiplier;
    logic signed [63:0] product;
    stage_tag_t        tag_first;
    stage_tag_t        tag_second;
    stage_tag_t        tag_third;
    stage_tag_t        tag_product;
    stage_tag_t        tag_sum;

    // accumulate and round
    logic signed [66:0] factor_accumulator;
    logic signed [66:0] back_accumulator;
    logic signed [66:0] accumulator;
    logic signed [66:0] addend_a;
    logic signed [66:0] addend_b;
    logic               carry_in;
    logic signed [66:0] product_wide;
    logic [31:0]        init_value;
    logic signed [66:0] init_wide;
    logic signed [63:0] sum_value;
    logic signed [63:0] product_value;
    logic [5:0]         product_shift;
    logic [31:0]        result;
    logic               write_valid;

    // bank port
    logic              scan_request;
    logic              scan_grant;
    logic              history_request;
    logic              history_grant;
    logic              history_write;
    logic [7:0]        history_addr;
    logic [63:0]       history_data;
    logic              history_busy;
    logic [2:0]        history_mic;
    logic [7:0]        scan_addr;
    logic              scan_row;
    logic              scan_high;
    read_tag_t         read_issue;
    read_tag_t [READ_LATENCY:0] read_line;
    read_tag_t         arrival;
    read_tag_t         value_tag;
    logic [31:0]       arrival_value;
    logic signed [49:0] gram_value;
    logic signed [49:0] gram_offset;
    logic signed [49:0] gram_sum;
    logic [31:0]       gram_value_held;
    logic signed [63:0] scaled_wide;

    // scan
    logic              scan_active;
    logic [2:0]        scan_mic;
    logic [2:0]        scan_read;
    logic [4:0]        scan_entry;
    logic signed [31:0] scan_max;
    logic signed [31:0] scan_next;
    logic              scan_finish;

    // reciprocal
    logic              pivot_start;
    logic [30:0]       pivot_value;
    logic [31:0]       direct_value;

    // b prefetch
    logic              prefetch_active;
    logic [2:0]        prefetch_mic;
    logic [2:0]        prefetch_column;
    logic [2:0]        prefetch_row;
    logic [2:0]        prefetch_pending;
    logic [4:0]        prefetch_entry;
    logic [7:0]        prefetch_addr;
    logic              prefetch_request;
    logic              prefetch_grant;
    logic [QUEUE_DEPTH-1:0][31:0] queue;
    logic [2:0]        queue_count;
    logic [2:0]        queue_reserved;
    logic              queue_ready;
    logic              queue_push;
    logic              queue_pop;
    logic              sum_pop;
    logic [31:0]       queue_head;
    logic              reciprocal_done;
    logic [16:0]       reciprocal_quotient;
    logic [4:0]        reciprocal_shift;
    logic [2:0]        pivot_index;

    // Gram row update
    solve_history #(
        .READ_LATENCY(READ_LATENCY)
    ) history (
        .clk           (clk),
        .rst_n         (rst_n),
        .delta_valid   (delta_valid),
        .delta_mic     (delta_mic),
        .delta         (delta),
        .delta_ready   (delta_ready),
        .busy          (history_busy),
        .mic           (history_mic),
        .request       (history_request),
        .request_write (history_write),
        .request_addr  (history_addr),
        .request_data  (history_data),
        .grant         (history_grant),
        .read_data     (gram_rdata)
    );

    // choose the factor operation
    always_comb begin
        factor_op = '0;
        factor_ready = 1'b0;
        factor_begin = 1'b0;
        factor_middle = 1'b0;
        factor_pipe = 1'b1;
        factor_op.tag.mic = factor_mic;
        factor_op.tag.dest_buffer = factor_mic[0];
        factor_op.tag.first = 1'b1;
        factor_op.tag.last = 1'b1;

        case (factor_phase)
            FACTOR_START: begin
                factor_begin = scan_count > 4'(factor_mic)
                    && (factor_mic < 3'd2 || back_count >= 4'(factor_mic) - 4'd1);
            end

            FACTOR_ZERO: begin
                factor_ready = factor_row == 4'd8 || queue_ready;
                factor_op.x_kind = X_ZERO;
                factor_op.tag.init_kind = INIT_ERROR;
                factor_op.tag.dest_kind = DEST_FORWARD;
                factor_op.tag.dest_index = 6'd0;
                factor_pipe = factor_row == 4'd8;
            end

            FACTOR_LOWER: begin
                factor_ready = ready_reciprocal[factor_column]
                    && landed(flight, DEST_PARTIAL, 6'(entry(factor_row[2:0], factor_column)),
                              partial_valid[entry(factor_row[2:0], factor_column)], 3'd1)
                    && !slot_busy[slot(factor_row[2:0], factor_column, factor_mic[0])];
                factor_op.x_kind = X_RECIPROCAL;
                factor_op.x_index = 5'(factor_column);
                factor_op.y_kind = Y_PARTIAL;
                factor_op.y_index = entry(factor_row[2:0], factor_column);
                factor_op.tag.product = 1'b1;
                factor_op.tag.amount = 6'sd26 - $signed({1'b0, ready_zeros[factor_column]});
                factor_op.tag.dest_kind = DEST_LOWER;
                factor_op.tag.dest_index = 6'(entry(factor_row[2:0], factor_column));
            end

            FACTOR_PIVOT: begin
                factor_middle = factor_term != 3'd0;
                factor_ready = factor_middle
                    || (queue_ready
                        && landed(flight, DEST_LOWER, 6'(entry(factor_column, factor_column - 3'd1)),
                                  lower_valid[entry(factor_column, factor_column - 3'd1)], factor_column)
                        && landed(flight, DEST_PARTIAL, 6'(entry(factor_column, factor_column - 3'd1)),
                                  partial_valid[entry(factor_column, factor_column - 3'd1)], factor_column));
                factor_op.x_kind = X_LOWER;
                factor_op.x_index = slot(factor_column, factor_term, factor_mic[0]);
                factor_op.y_kind = Y_PARTIAL;
                factor_op.y_index = entry(factor_column, factor_term);
                factor_op.tag.first = factor_term == 3'd0;
                factor_op.tag.last = factor_term == factor_column - 3'd1;
                factor_op.tag.init_kind = INIT_FETCH;
                factor_op.tag.clamp = 1'b1;
                factor_op.tag.dest_kind = DEST_PIVOT;
                factor_op.tag.dest_index = 6'(factor_column);
            end

            FACTOR_PARTIAL: begin
                factor_middle = factor_term != 3'd0;
                factor_ready = factor_middle
                    || (queue_ready
                        && landed(flight, DEST_LOWER, 6'(entry(factor_row[2:0], factor_column - 3'd1)),
                               lower_valid[entry(factor_row[2:0], factor_column - 3'd1)], factor_column)
                        && landed(flight, DEST_PARTIAL, 6'(entry(factor_column, factor_column - 3'd1)),
                                  partial_valid[entry(factor_column, factor_column - 3'd1)], factor_column));
                factor_op.x_kind = X_LOWER;
                factor_op.x_index = slot(factor_row[2:0], factor_term, factor_mic[0]);
                factor_op.y_kind = Y_PARTIAL;
                factor_op.y_index = entry(factor_column, factor_term);
                factor_op.tag.first = factor_term == 3'd0;
                factor_op.tag.last = factor_term == factor_column - 3'd1;
                factor_op.tag.init_kind = INIT_FETCH;
                factor_op.tag.dest_kind = DEST_PARTIAL;
                factor_op.tag.dest_index = 6'(entry(factor_row[2:0], factor_column));
            end

            FACTOR_FORWARD: begin
                factor_middle = factor_term != 3'd0;
                factor_ready = factor_middle
                    || (landed(flight, DEST_LOWER, 6'(entry(factor_column, factor_column - 3'd1)),
                               lower_valid[entry(factor_column, factor_column - 3'd1)], factor_column)
                        && landed(flight, DEST_FORWARD, 6'(factor_column - 3'd1),
                                  forward_valid[factor_column - 3'd1], factor_column));
                factor_op.x_kind = X_LOWER;
                factor_op.x_index = slot(factor_column, factor_term, factor_mic[0]);
                factor_op.y_kind = Y_VECTOR;
                factor_op.y_index = {1'b0, factor_mic[0], factor_term};
                factor_op.tag.first = factor_term == 3'd0;
                factor_op.tag.last = factor_term == factor_column - 3'd1;
                factor_op.tag.init_kind = INIT_ERROR;
                factor_op.tag.dest_kind = DEST_FORWARD;
                factor_op.tag.dest_index = 6'(factor_column);
            end

            FACTOR_SCALE: begin
                factor_ready = ready_reciprocal[factor_row[2:0]]
                    && landed(flight, DEST_FORWARD, 6'(factor_row[2:0]), forward_valid[factor_row[2:0]], 3'd1);
                factor_op.x_kind = X_RECIPROCAL;
                factor_op.x_index = 5'(factor_row[2:0]);
                factor_op.y_kind = Y_VECTOR;
                factor_op.y_index = {1'b0, factor_mic[0], factor_row[2:0]};
                factor_op.tag.product = 1'b1;
                factor_op.tag.amount = 6'sd16 - $signed({1'b0, ready_zeros[factor_row[2:0]]});
                factor_op.tag.dest_kind = DEST_SCALED;
                factor_op.tag.dest_index = 6'(factor_row[2:0]);
            end

            default: begin
            end
        endcase
    end

    // choose the back operation
    always_comb begin
        back_op = '0;
        back_ready = 1'b0;
        back_free = 1'b0;
        back_sum = back_step < 4'd2 || (back_step[0] && back_step < 4'd12);
        if (back_step < 4'd2) begin
            back_index = 3'd6 - 3'(back_step);
        end else if (back_sum) begin
            back_index = 3'((4'd11 - back_step) >> 1);
        end else if (back_step < 4'd13) begin
            back_index = 3'd7 - 3'((back_step - 4'd2) >> 1);
        end else begin
            back_index = 3'(4'd14 - back_step);
        end
        back_op.tag.back = 1'b1;
        back_op.tag.mic = back_mic;
        back_op.tag.dest_buffer = back_mic[0];
        back_op.tag.first = 1'b1;
        back_op.tag.last = 1'b1;
        back_op.y_kind = Y_VECTOR;

        if (back_sum) begin
            back_ready = back_phase == BACK_RUN
                && (back_term != 3'd0 || back_index == 3'd6
                    || landed(flight, DEST_BACK, 6'(back_index + 3'd1), back_valid[back_index + 3'd1],
                              3'd7 - back_index));
            back_op.x_kind = X_LOWER;
            back_op.x_index = slot(3'd7 - back_term, back_index, back_mic[0]);
            back_op.y_index = {1'b0, back_mic[0], 3'd7 - back_term};
            back_op.tag.first = back_term == 3'd0;
            back_op.tag.last = back_term == 3'd6 - back_index;
            back_op.tag.init_kind = INIT_VECTOR;
            back_op.tag.dest_kind = DEST_BACK;
            back_op.tag.dest_index = 6'(back_index);
            back_free = back_op.tag.last;
        end else begin
            back_ready = back_phase == BACK_RUN
                && (back_index == 3'd7
                    || landed(flight, DEST_BACK, 6'(back_index), back_valid[back_index], 3'd1));
            back_op.x_kind = X_STEP;
            back_op.y_index = {1'b0, back_mic[0], back_index};
            back_op.tag.product = 1'b1;
            back_op.tag.narrow = 1'b1;
            back_op.tag.amount = 6'sd23 - $signed(scale_store[back_mic]);
            back_op.tag.dest_kind = DEST_COEF;
            back_op.tag.dest_index = {back_mic, back_index};
        end
    end

    // share the pipe, the factor engine first
    assign issue_factor = factor_ready && factor_pipe;
    assign issue_back = back_ready && !issue_factor;
    assign direct_write = factor_ready && !factor_pipe;
    assign flight = {tag_sum, tag_product, tag_third, tag_second, tag_first, selected.tag};

    // count a reciprocal as ready in the cycle it is written, since operands are read a cycle later
    always_comb begin
        ready_reciprocal = reciprocal_valid;
        ready_zeros = zeros_store;
        if (reciprocal_done) begin
            ready_reciprocal[pivot_index] = 1'b1;
            ready_zeros[pivot_index] = reciprocal_shift;
        end
    end

    // read the operands
    always_comb begin
        case (selected.x_kind)
            X_LOWER: operand_x = lower_store[selected.x_index];
            X_RECIPROCAL: operand_x = {15'd0, reciprocal_store[selected.x_index[2:0]]};
            X_STEP: operand_x = {16'd0, step_held};
            default: operand_x = '0;
        endcase

        if (selected.y_kind == Y_VECTOR) begin
            operand_y = vector_store[selected.y_index[3:0]];
        end else begin
            operand_y = partial_store[selected.y_index];
        end
    end

    // multiply
    solve_multiplier multiply (
        .clk          (clk),
        .rst_n        (rst_n),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .product      (product)
    );

    // accumulate, or add the rounding bit of a single product
    always_comb begin
        product_wide = 67'(product);
        accumulator = tag_sum.back ? back_accumulator : factor_accumulator;
        init_wide = {{15{init_value[31]}}, init_value, 1'b1, 19'd0};
        if (tag_product.product) begin
            addend_a = product_wide;
            addend_b = tag_product.amount > 6'sd0 ? 67'sd1 <<< (tag_product.amount - 6'sd1) : 67'sd0;
            carry_in = 1'b0;
        end else begin
            addend_a = tag_product.first ? init_wide
                     : tag_product.back ? back_accumulator : factor_accumulator;
            addend_b = ~product_wide;
            carry_in = 1'b1;
        end
    end

    // Pick the initial term of a sum; it enters with the first product, together with the
    // rounding bit of the final shift by 20.
    always_comb begin
        case (tag_product.init_kind)
            INIT_ERROR: init_value = {{10{err_history[tag_product.mic][tag_product.dest_index[2:0]][15]}},
                                      err_history[tag_product.mic][tag_product.dest_index[2:0]], 6'd0};
            INIT_VECTOR: init_value = vector_store[{tag_product.dest_buffer, tag_product.dest_index[2:0]}];
            default: init_value = queue_head;
        endcase
    end

    // round and saturate
    always_comb begin
        sum_value = 64'($signed(accumulator[66:20]));
        product_shift = 6'(tag_sum.amount + 6'sd14);
        product_value = $signed({accumulator[48], accumulator[48:0], 14'd0}) >>> product_shift;

        if (tag_sum.product) begin
            result = saturate_wide(product_value, tag_sum.narrow);
        end else begin
            result = saturate_wide(sum_value, 1'b0);
            if (tag_sum.clamp && $signed(result) < 32'sd1) begin
                result = 32'd1;
            end
        end

        write_valid = tag_sum.valid && tag_sum.last;

        // column 0 comes straight from the queue
        direct_value = queue_head;
        if ($signed(queue_head) < 32'sd1) begin
            direct_value = 32'd1;
        end
        pivot_start = (write_valid && tag_sum.dest_kind == DEST_PIVOT)
                   || (direct_write && factor_row == 4'd0);
        pivot_value = direct_write ? direct_value[30:0] : result[30:0];
    end

    // reciprocal of each pivot
    reciprocal pivot_reciprocal (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (pivot_start),
        .divisor  (pivot_value),
        .done     (reciprocal_done),
        .quotient (reciprocal_quotient),
        .shift    (reciprocal_shift)
    );

    // Walk the b values in the order the factor engine takes them, a column at a time from
    // the diagonal down, ahead of it in free bank cycles.
    always_comb begin
        prefetch_entry = column_base(prefetch_column - 3'd1) + 5'(prefetch_row) - 5'(prefetch_column);
        if (prefetch_column == 3'd0) begin
            prefetch_addr = {2'b00, prefetch_mic, prefetch_row};
        end else begin
            prefetch_addr = history_word(prefetch_mic, prefetch_entry);
        end
        prefetch_request = prefetch_active && scan_count > 4'(prefetch_mic)
            && 4'(queue_count) + 4'(prefetch_pending) < 4'(QUEUE_DEPTH);
        prefetch_grant = prefetch_request;
    end

    // count the queued values that selected sums have claimed
    always_comb begin
        queue_reserved = '0;
        for (int age = 1; age <= 4; age++) begin
            if (flight[age].valid && flight[age].first && !flight[age].product && !flight[age].back
                && flight[age].init_kind == INIT_FETCH) begin
                queue_reserved = queue_reserved + 3'd1;
            end
        end
        sum_pop = tag_product.valid && tag_product.first && !tag_product.product && !tag_product.back
            && tag_product.init_kind == INIT_FETCH;
        queue_ready = 4'(queue_count) > 4'(queue_reserved) + 4'(sum_pop);
        queue_head = queue[0];
        queue_pop = sum_pop || direct_write;
        queue_push = value_tag.valid && !value_tag.scan;
    end

    // arbitrate the bank: prefetch, then the scan, then the row update
    always_comb begin
        scan_entry = column_base(scan_read - 3'd1);
        scan_row = scan_read == 3'd0;
        scan_high = scan_entry[0];
        scan_addr = scan_row ? {2'b00, scan_mic, 3'd0} : history_word(scan_mic, scan_entry);
        scan_request = scan_active && !(history_busy && history_mic == scan_mic);
        scan_grant = scan_request && !prefetch_grant;
        history_grant = history_request && !prefetch_grant && !scan_request;

        read_issue = '0;
        if (prefetch_grant) begin
            read_issue.valid = 1'b1;
            read_issue.row = prefetch_column == 3'd0;
            read_issue.high = prefetch_entry[0];
            read_issue.diagonal = prefetch_row == prefetch_column;
            read_issue.mic = prefetch_mic;
        end else if (scan_grant) begin
            read_issue.valid = 1'b1;
            read_issue.scan = 1'b1;
            read_issue.row = scan_row;
            read_issue.high = scan_high;
            read_issue.diagonal = 1'b1;
            read_issue.first = scan_read == 3'd0;
            read_issue.last = scan_read == 3'd7;
            read_issue.mic = scan_mic;
        end
    end

    // Select, round and regularize the arriving Gram value in one add. A row 0 value only
    // saturates upwards in g32 and delta is positive, so one saturation gives the same result.
    always_comb begin
        arrival = read_line[READ_LATENCY];
        if (arrival.row) begin
            gram_value = {{2{gram_rdata[47]}}, gram_rdata[47:0]};
        end else if (arrival.high) begin
            gram_value = {{2{gram_rdata[63]}}, gram_rdata[63:32], 16'd0};
        end else begin
            gram_value = {{2{gram_rdata[31]}}, gram_rdata[31:0], 16'd0};
        end
        gram_offset = arrival.row ? 50'sd32768 : 50'sd0;
        if (arrival.diagonal) begin
            gram_offset = gram_offset + $signed({10'd0, regularization_held, 16'd0});
        end
        gram_sum = gram_value + gram_offset;
        if ($signed(gram_sum[49:16]) > 34'sh0_7FFF_FFFF) begin
            arrival_value = 32'h7FFF_FFFF;
        end else if ($signed(gram_sum[49:16]) < -34'sh0_8000_0000) begin
            arrival_value = 32'h8000_0000;
        end else begin
            arrival_value = gram_sum[47:16];
        end
    end

    // keep the larger diagonal
    always_comb begin
        if (value_tag.first || $signed(gram_value_held) > scan_max) begin
            scan_next = $signed(gram_value_held);
        end else begin
            scan_next = scan_max;
        end
    end

    // scale a fetched value
    always_comb begin
        logic signed [5:0] scale;
        scale = $signed(scale_store[value_tag.mic]);
        scaled_wide = 64'($signed(gram_value_held)) <<< (scale < 6'sd0 ? 6'd0 : 6'(scale));
        if (scale < 6'sd0) begin
            scaled_wide = (64'($signed(gram_value_held)) + 64'sd1) >>> 1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_line <= '0;
            value_tag <= '0;
            gram_value_held <= '0;
            queue <= '0;
            queue_count <= '0;
            scan_max <= '0;
            scan_finish <= 1'b0;
            gram_en <= 1'b0;
            gram_write <= 1'b0;
            gram_addr <= '0;
            gram_data <= '0;
            gram_mask <= '0;
        end else begin
            // register the bank request
            gram_en <= read_issue.valid || history_grant;
            gram_write <= history_grant && history_write;
            gram_mask <= 4'hF;
            if (prefetch_grant) begin
                gram_addr <= prefetch_addr;
            end else if (scan_grant) begin
                gram_addr <= scan_addr;
            end else begin
                gram_addr <= history_addr;
            end
            gram_data <= history_data;

            // follow the reads
            read_line <= {read_line[READ_LATENCY-1:0], read_issue};
            value_tag <= arrival;
            gram_value_held <= arrival_value;

            // queue the scaled b values
            if (queue_pop) begin
                queue <= {32'd0, queue[QUEUE_DEPTH-1:1]};
            end
            if (queue_push) begin
                queue[queue_count - 3'(queue_pop)] <= saturate_wide(scaled_wide, 1'b0);
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
            if (solve_start) begin
                queue_count <= '0;
            end

            // keep the diagonal maximum
            scan_finish <= value_tag.valid && value_tag.scan && value_tag.last;
            if (value_tag.valid && value_tag.scan) begin
                scan_max <= scan_next;
            end
        end
    end

    // issue and pipe registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiplicand <= '0;
            multiplier <= '0;
            selected <= '0;
            tag_first <= '0;
            tag_second <= '0;
            tag_third <= '0;
            tag_product <= '0;
            tag_sum <= '0;
            factor_accumulator <= '0;
            back_accumulator <= '0;
        end else begin
            multiplicand <= $signed(operand_x);
            multiplier <= $signed(operand_y);
            selected <= issue_factor ? factor_op : back_op;
            selected.tag.valid <= issue_factor || issue_back;
            tag_first <= selected.tag;
            tag_second <= tag_first;
            tag_third <= tag_second;
            tag_product <= tag_third;
            tag_sum <= tag_product;
            if (tag_product.valid && tag_product.back) begin
                back_accumulator <= addend_a + addend_b + 67'(carry_in);
            end
            if (tag_product.valid && !tag_product.back) begin
                factor_accumulator <= addend_a + addend_b + 67'(carry_in);
            end
        end
    end

    // factor and back engines, scan and scoreboard
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_held <= '0;
            regularization_held <= '0;
            factor_phase <= FACTOR_IDLE;
            factor_mic <= '0;
            factor_row <= '0;
            factor_column <= '0;
            factor_term <= '0;
            back_phase <= BACK_IDLE;
            back_mic <= '0;
            back_step <= '0;
            back_term <= '0;
            scan_active <= 1'b0;
            prefetch_active <= 1'b0;
            prefetch_mic <= '0;
            prefetch_column <= '0;
            prefetch_row <= '0;
            prefetch_pending <= '0;
            scan_mic <= '0;
            scan_read <= '0;
            scan_count <= '0;
            factored_count <= '0;
            back_count <= '0;
            partial_valid <= '0;
            lower_valid <= '0;
            slot_busy <= '0;
            forward_valid <= '0;
            reciprocal_valid <= '0;
            back_valid <= '0;
            pivot_index <= '0;
            scale_store <= '0;
            solve_done <= 1'b0;
        end else begin
            solve_done <= 1'b0;

            // start a solve
            if (solve_start) begin
                step_held <= step_size;
                regularization_held <= regularization;
                factor_phase <= FACTOR_START;
                factor_mic <= '0;
                back_phase <= BACK_WAIT;
                back_mic <= '0;
                scan_active <= 1'b1;
                prefetch_active <= 1'b1;
                prefetch_mic <= '0;
                prefetch_column <= '0;
                prefetch_row <= '0;
                scan_mic <= '0;
                scan_read <= '0;
                scan_count <= '0;
                factored_count <= '0;
                back_count <= '0;
                slot_busy <= '0;
            end

            // step the prefetch
            prefetch_pending <= prefetch_pending + 3'(prefetch_grant) - 3'(queue_push);
            if (prefetch_grant) begin
                if (prefetch_row != 3'd7) begin
                    prefetch_row <= prefetch_row + 3'd1;
                end else if (prefetch_column != 3'd7) begin
                    prefetch_column <= prefetch_column + 3'd1;
                    prefetch_row <= prefetch_column + 3'd1;
                end else begin
                    prefetch_column <= '0;
                    prefetch_row <= '0;
                    prefetch_mic <= prefetch_mic + 3'd1;
                    if (prefetch_mic == 3'd7) begin
                        prefetch_active <= 1'b0;
                    end
                end
            end

            // step the scan
            if (scan_grant) begin
                scan_read <= scan_read + 3'd1;
                if (scan_read == 3'd7) begin
                    scan_mic <= scan_mic + 3'd1;
                    if (scan_mic == 3'd7) begin
                        scan_active <= 1'b0;
                    end
                end
            end

            // set the scale of a scanned microphone
            if (scan_finish) begin
                scale_store[scan_count[2:0]] <= 6'sd29 - $signed({1'b0, highest_bit(
                    scan_max > 32'sd0 ? scan_max[30:0] : 31'd1)});
                scan_count <= scan_count + 4'd1;
            end

            // step the factor engine
            if (factor_phase == FACTOR_START && factor_begin) begin
                factor_phase <= FACTOR_ZERO;
                factor_row <= '0;
                factor_column <= '0;
                factor_term <= '0;
                partial_valid <= '0;
                lower_valid <= '0;
                forward_valid <= '0;
                reciprocal_valid <= '0;
            end

            if (factor_ready) begin
                case (factor_phase)
                    FACTOR_ZERO: begin
                        if (factor_row == 4'd8) begin
                            factor_phase <= FACTOR_LOWER;
                            factor_row <= 4'd1;
                            factor_column <= 3'd0;
                        end else begin
                            factor_row <= factor_row + 4'd1;
                        end
                    end

                    FACTOR_LOWER: begin
                        if (factor_row == 4'd7) begin
                            factor_phase <= FACTOR_PIVOT;
                            factor_column <= factor_column + 3'd1;
                            factor_term <= '0;
                        end else begin
                            factor_row <= factor_row + 4'd1;
                        end
                    end

                    FACTOR_PIVOT: begin
                        if (factor_term == factor_column - 3'd1) begin
                            factor_term <= '0;
                            if (factor_column == 3'd7) begin
                                factor_phase <= FACTOR_FORWARD;
                            end else begin
                                factor_phase <= FACTOR_PARTIAL;
                                factor_row <= 4'(factor_column) + 4'd1;
                            end
                        end else begin
                            factor_term <= factor_term + 3'd1;
                        end
                    end

                    FACTOR_PARTIAL: begin
                        if (factor_term == factor_column - 3'd1) begin
                            factor_term <= '0;
                            if (factor_row == 4'd7) begin
                                factor_phase <= FACTOR_FORWARD;
                            end else begin
                                factor_row <= factor_row + 4'd1;
                            end
                        end else begin
                            factor_term <= factor_term + 3'd1;
                        end
                    end

                    FACTOR_FORWARD: begin
                        if (factor_term == factor_column - 3'd1) begin
                            factor_term <= '0;
                            if (factor_column == 3'd7) begin
                                factor_phase <= FACTOR_SCALE;
                                factor_row <= 4'd0;
                            end else begin
                                factor_phase <= FACTOR_LOWER;
                                factor_row <= 4'(factor_column) + 4'd1;
                            end
                        end else begin
                            factor_term <= factor_term + 3'd1;
                        end
                    end

                    FACTOR_SCALE: begin
                        if (factor_row == 4'd7) begin
                            factor_mic <= factor_mic + 3'd1;
                            factor_phase <= factor_mic == 3'd7 ? FACTOR_IDLE : FACTOR_START;
                        end else begin
                            factor_row <= factor_row + 4'd1;
                        end
                    end

                    default: begin
                    end
                endcase
            end

            // step the back engine
            if (back_phase == BACK_WAIT && factored_count > 4'(back_mic)) begin
                back_phase <= BACK_RUN;
                back_step <= '0;
                back_term <= '0;
                back_valid <= '0;
            end

            if (issue_back) begin
                if (back_sum) begin
                    if (back_op.tag.last) begin
                        back_term <= '0;
                        back_step <= back_step + 4'd1;
                    end else begin
                        back_term <= back_term + 3'd1;
                    end
                end else if (back_step == 4'd14) begin
                    back_count <= back_count + 4'd1;
                    back_mic <= back_mic + 3'd1;
                    back_phase <= back_mic == 3'd7 ? BACK_IDLE : BACK_WAIT;
                end else begin
                    back_step <= back_step + 4'd1;
                end
            end

            // free the L column that a back sum has read
            if (issue_back && back_free) begin
                slot_busy <= slot_busy & ~column_slots(back_index, back_mic[0]);
            end

            // mark written results
            if (write_valid) begin
                case (tag_sum.dest_kind)
                    DEST_PIVOT: begin
                        pivot_index <= tag_sum.dest_index[2:0];
                    end

                    DEST_PARTIAL: begin
                        partial_valid[tag_sum.dest_index[4:0]] <= 1'b1;
                    end

                    DEST_LOWER: begin
                        lower_valid[tag_sum.dest_index[4:0]] <= 1'b1;
                        if (tag_sum.dest_buffer) begin
                            slot_busy[5'd27 - tag_sum.dest_index[4:0]] <= 1'b1;
                        end else begin
                            slot_busy[tag_sum.dest_index[4:0]] <= 1'b1;
                        end
                    end

                    DEST_FORWARD: begin
                        forward_valid[tag_sum.dest_index[2:0]] <= 1'b1;
                    end

                    DEST_SCALED: begin
                        if (tag_sum.dest_index[2:0] == 3'd7) begin
                            factored_count <= factored_count + 4'd1;
                        end
                    end

                    DEST_BACK: begin
                        back_valid[tag_sum.dest_index[2:0]] <= 1'b1;
                    end

                    DEST_COEF: begin
                        if (tag_sum.dest_index == 6'd56) begin
                            solve_done <= 1'b1;
                        end
                    end

                    default: begin
                    end
                endcase
            end

            // mark a direct column 0 entry
            if (direct_write && factor_row != 4'd0) begin
                partial_valid[factor_row[2:0] - 3'd1] <= 1'b1;
            end
            if (direct_write && factor_row == 4'd0) begin
                pivot_index <= 3'd0;
            end

            // mark a finished reciprocal
            if (reciprocal_done) begin
                reciprocal_valid[pivot_index] <= 1'b1;
            end
        end
    end

    // stores
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_store <= '0;
            lower_store <= '0;
            vector_store <= '0;
            reciprocal_store <= '0;
            zeros_store <= '0;
            coef_store <= '0;
            coef_value <= '0;
        end else begin
            // write a result
            if (write_valid) begin
                case (tag_sum.dest_kind)
                    DEST_PARTIAL: begin
                        partial_store[tag_sum.dest_index[4:0]] <= result;
                    end

                    DEST_LOWER: begin
                        if (tag_sum.dest_buffer) begin
                            lower_store[5'd27 - tag_sum.dest_index[4:0]] <= result;
                        end else begin
                            lower_store[tag_sum.dest_index[4:0]] <= result;
                        end
                    end

                    DEST_FORWARD, DEST_SCALED, DEST_BACK: begin
                        vector_store[{tag_sum.dest_buffer, tag_sum.dest_index[2:0]}] <= result;
                    end

                    DEST_COEF: begin
                        coef_store[tag_sum.dest_index] <= result[23:0];
                    end

                    default: begin
                    end
                endcase
            end

            // write a direct column 0 entry
            if (direct_write && factor_row != 4'd0) begin
                partial_store[5'(factor_row[2:0]) - 5'd1] <= queue_head;
            end

            // write a reciprocal
            if (reciprocal_done) begin
                reciprocal_store[pivot_index] <= reciprocal_quotient;
                zeros_store[pivot_index] <= reciprocal_shift;
            end

            // read a coefficient
            coef_value <= coef_store[coef_index];
        end
    end

endmodule
