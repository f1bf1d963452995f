// Datapath core

module fxap_core #(
    parameter int LANES = 16
) (
    input  logic              clk,
    input  logic              rst_n,

    // streams
    input  logic [31:0]       sample_data,
    input  logic              sample_valid,
    output logic              sample_ready,
    output logic [31:0]       antinoise_data,
    output logic              antinoise_valid,
    input  logic              antinoise_ready,

    // register values
    input  logic [15:0]       step_size,
    input  logic [23:0]       regularization,
    input  logic              models_valid,
    output logic              models_invalidate,

    // model write
    input  logic              model_write_req,
    input  logic [8:0]        model_write_addr,
    input  logic [63:0]       model_write_data,
    output logic              model_write_ack,

    // memory read
    input  logic              mem_read_req,
    input  logic [4:0]        mem_read_bank,
    input  logic [8:0]        mem_read_word,
    output logic              mem_read_ack,
    output logic [63:0]       mem_read_data,

    // error counters
    output logic [15:0]       err_channel_count,
    output logic [15:0]       err_order_count,
    output logic [15:0]       err_overrun_count,
    input  logic              err_channel_clear,
    input  logic              err_order_clear,
    input  logic              err_overrun_clear,

    // status and cycle counters
    output logic              busy,
    output logic              clearing,
    output logic              model_write_pending,
    output logic [15:0]       sample_count,
    output logic [15:0]       cycles_sample,
    output logic [15:0]       cycles_filterx,
    output logic [15:0]       cycles_gram,
    output logic [15:0]       cycles_solve,
    output logic [15:0]       cycles_update,
    output logic [15:0]       cycles_output,

    // MBIST handshake
    input  logic              mbist_request,
    output logic              mbist_grant,
    input  logic              mbist_release,

    // banks
    output logic [18:0]       bank_en,
    output logic [18:0]       bank_write,
    output logic [18:0][8:0]  bank_addr,
    output logic [18:0][63:0] bank_data,
    output logic [18:0][3:0]  bank_mask,
    input  logic [18:0][63:0] bank_rdata
);

    localparam int SRAM_LATENCY = 3;
    localparam int READ_LATENCY = SRAM_LATENCY + 2;

    // sample input
    logic                  start_allowed;
    logic                  sample_start_allowed;
    logic                  processing;
    logic [6:0]            slot128;
    logic                  channel0_accepted;
    logic                  channel5_accepted;
    logic                  channel13_accepted;
    logic                  history_write;
    logic [7:0]            history_write_addr;
    logic [47:0]           history_write_data;
    logic [7:0][7:0][15:0] err_history;

    // sequencer requests
    logic       clear_write;
    logic [8:0] clear_addr;
    logic       operand_read;
    logic [4:0] operand_bank;
    logic [8:0] operand_addr;
    logic       weight_access;
    logic       weight_write;
    logic [1:0] weight_bank;
    logic [8:0] weight_addr;
    logic [3:0] weight_mask;
    logic       history_read;
    logic [7:0] history_addr;
    logic       store_write;
    logic [3:0] store_bank;
    logic [8:0] store_addr;
    logic [3:0] store_mask;
    logic       model_bank_free;
    logic       memory_read_allowed;
    logic       gram_read_allowed;
    logic       gram_read_fire;
    logic       read_direct;

    // lane array control
    logic       shadow_write;
    logic [4:0] shadow_base;
    logic       window_transfer;
    logic       broadcast_load;
    logic [1:0] broadcast_source;
    logic [1:0] history_field;
    logic       history_shift;
    logic       weight_load;
    logic [5:0] weight_offset;
    logic       weight_pair;
    logic       weight_load_new;
    logic [1:0] a_select;
    logic       b_select;
    logic       window_shift;
    logic       acc_enable;
    logic [2:0] acc_index;
    logic       acc_clear;
    logic       drain_shift;
    logic       writeback;
    logic       delta_capture;
    logic [2:0] delta_capture_mic;
    logic       tree_valid;
    logic       tree_output;
    logic [1:0] tree_speaker;
    logic [4:0] lane_low;
    logic [4:0] lane_high;
    logic       pair_select;
    logic [5:0] pair_offset;

    // datapath
    logic [63:0]       operand_word;
    logic [63:0]       weight_word;
    logic [63:0]       weight_pair_word;
    logic [15:0]       drain_word;
    logic              delta_valid;
    logic [2:0]        delta_mic;
    logic [7:0][47:0]  delta;
    logic              delta_ready;
    logic              output_valid;
    logic [1:0]        output_speaker;
    logic [15:0]       output_sample;
    logic              output_empty;

    // Gram and solve
    logic        solve_start;
    logic        solve_done;
    logic [5:0]  coef_index;
    logic [23:0] coef_value;
    logic        gram_en;
    logic        gram_write;
    logic [7:0]  gram_addr;
    logic [63:0] gram_data;
    logic [3:0]  gram_mask;
    logic        gram_row0_write;

    // AXI accesses
    logic                    model_write_fire;
    logic                    read_fire;
    logic                    read_waiting;
    logic [READ_LATENCY-1:0] read_line;

    assign models_invalidate = clearing;

    // Hold channel 0 back while a memory read is in flight
    assign sample_start_allowed = start_allowed && !read_waiting && !read_fire;

    sample_input u_sample_input (
        .clk                (clk),
        .rst_n              (rst_n),
        .clear              (clearing),
        .sample_data        (sample_data),
        .sample_valid       (sample_valid),
        .sample_ready       (sample_ready),
        .start_allowed      (sample_start_allowed),
        .processing         (processing),
        .slot128            (slot128),
        .channel0_accepted  (channel0_accepted),
        .channel5_accepted  (channel5_accepted),
        .channel13_accepted (channel13_accepted),
        .history_write      (history_write),
        .history_addr       (history_write_addr),
        .history_data       (history_write_data),
        .err_history        (err_history),
        .err_channel_count  (err_channel_count),
        .err_order_count    (err_order_count),
        .err_overrun_count  (err_overrun_count),
        .err_channel_clear  (err_channel_clear),
        .err_order_clear    (err_order_clear),
        .err_overrun_clear  (err_overrun_clear)
    );

    sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .channel0_accepted   (channel0_accepted),
        .channel5_accepted   (channel5_accepted),
        .channel13_accepted  (channel13_accepted),
        .start_allowed       (start_allowed),
        .processing          (processing),
        .slot128             (slot128),
        .busy                (busy),
        .clearing            (clearing),
        .sample_count        (sample_count),
        .cycles_sample       (cycles_sample),
        .cycles_filterx      (cycles_filterx),
        .cycles_gram         (cycles_gram),
        .cycles_solve        (cycles_solve),
        .cycles_update       (cycles_update),
        .cycles_output       (cycles_output),
        .output_empty        (output_empty),
        .output_push         (output_valid),
        .antinoise_valid     (antinoise_valid),
        .delta_valid         (delta_valid),
        .delta_ready         (delta_ready),
        .gram_row0_write     (gram_row0_write),
        .solve_start         (solve_start),
        .solve_done          (solve_done),
        .coef_index          (coef_index),
        .mbist_request       (mbist_request),
        .mbist_release       (mbist_release),
        .mbist_grant         (mbist_grant),
        .model_bank_free     (model_bank_free),
        .memory_read_allowed (memory_read_allowed),
        .gram_read_allowed   (gram_read_allowed),
        .clear_write         (clear_write),
        .clear_addr          (clear_addr),
        .operand_read        (operand_read),
        .operand_bank        (operand_bank),
        .operand_addr        (operand_addr),
        .weight_access       (weight_access),
        .weight_write        (weight_write),
        .weight_bank         (weight_bank),
        .weight_addr         (weight_addr),
        .weight_mask         (weight_mask),
        .history_read        (history_read),
        .history_addr        (history_addr),
        .store_write         (store_write),
        .store_bank          (store_bank),
        .store_addr          (store_addr),
        .store_mask          (store_mask),
        .shadow_write        (shadow_write),
        .shadow_base         (shadow_base),
        .window_transfer     (window_transfer),
        .broadcast_load      (broadcast_load),
        .broadcast_source    (broadcast_source),
        .history_field       (history_field),
        .history_shift       (history_shift),
        .weight_load         (weight_load),
        .weight_offset       (weight_offset),
        .weight_pair         (weight_pair),
        .weight_load_new     (weight_load_new),
        .a_select            (a_select),
        .b_select            (b_select),
        .window_shift        (window_shift),
        .acc_enable          (acc_enable),
        .acc_index           (acc_index),
        .acc_clear           (acc_clear),
        .drain_shift         (drain_shift),
        .writeback           (writeback),
        .delta_capture       (delta_capture),
        .delta_capture_mic   (delta_capture_mic),
        .tree_valid          (tree_valid),
        .tree_output         (tree_output),
        .tree_speaker        (tree_speaker),
        .lane_low            (lane_low),
        .lane_high           (lane_high),
        .pair_select         (pair_select),
        .pair_offset         (pair_offset)
    );

    crossbar u_crossbar (
        .clk          (clk),
        .rst_n        (rst_n),
        .bank_rdata   (bank_rdata),
        .operand_read (operand_read || (read_fire && !gram_read_fire)),
        .operand_bank (operand_read ? operand_bank : mem_read_bank),
        .operand_word (operand_word),
        .weight_read  (weight_access && !weight_write),
        .weight_bank  (weight_bank),
        .weight_word  (weight_word)
    );

    lane_array #(
        .LANES (LANES)
    ) u_lane_array (
        .clk               (clk),
        .rst_n             (rst_n),
        .clear             (clearing),
        .models_valid      (models_valid),
        .operand_word      (operand_word),
        .weight_path_word  (weight_word),
        .history_word      (bank_rdata[17][47:0]),
        .coef_value        (coef_value),
        .shadow_write      (shadow_write),
        .shadow_base       (shadow_base),
        .window_transfer   (window_transfer),
        .broadcast_load    (broadcast_load),
        .broadcast_source  (broadcast_source),
        .history_field     (history_field),
        .history_shift     (history_shift),
        .weight_load       (weight_load),
        .weight_offset     (weight_offset),
        .weight_pair       (weight_pair),
        .weight_load_new   (weight_load_new),
        .a_select          (a_select),
        .b_select          (b_select),
        .window_shift      (window_shift),
        .acc_enable        (acc_enable),
        .acc_index         (acc_index),
        .acc_clear         (acc_clear),
        .drain_shift       (drain_shift),
        .writeback         (writeback),
        .delta_capture     (delta_capture),
        .delta_capture_mic (delta_capture_mic),
        .tree_valid        (tree_valid),
        .tree_output       (tree_output),
        .tree_speaker      (tree_speaker),
        .lane_low          (lane_low),
        .lane_high         (lane_high),
        .pair_select       (pair_select),
        .pair_offset       (pair_offset),
        .weight_pair_word  (weight_pair_word),
        .drain_word        (drain_word),
        .delta_valid       (delta_valid),
        .delta_mic         (delta_mic),
        .delta             (delta),
        .delta_ready       (delta_ready),
        .output_valid      (output_valid),
        .output_speaker    (output_speaker),
        .output_sample     (output_sample)
    );

    antinoise_output u_antinoise_output (
        .clk             (clk),
        .rst_n           (rst_n),
        .push            (output_valid),
        .push_speaker    (output_speaker),
        .push_sample     (output_sample),
        .empty           (output_empty),
        .antinoise_data  (antinoise_data),
        .antinoise_valid (antinoise_valid),
        .antinoise_ready (antinoise_ready)
    );

    gram_solve u_gram_solve (
        .clk            (clk),
        .rst_n          (rst_n),
        .delta_valid    (delta_valid),
        .delta_mic      (delta_mic),
        .delta          (delta),
        .delta_ready    (delta_ready),
        .solve_start    (solve_start),
        .solve_done     (solve_done),
        .err_history    (err_history),
        .step_size      (step_size),
        .regularization (regularization),
        .coef_index     (coef_index),
        .coef_value     (coef_value),
        .gram_en        (gram_en),
        .gram_write     (gram_write),
        .gram_addr      (gram_addr),
        .gram_data      (gram_data),
        .gram_mask      (gram_mask),
        .gram_rdata     (bank_rdata[18])
    );

    assign gram_row0_write = gram_en && gram_write && (gram_addr < 8'd64);

    // Complete a model write once the model bank is free
    assign model_write_fire    = model_write_req && !model_write_ack && model_bank_free && !clear_write
                              && !(operand_read && operand_bank == 5'd16);
    assign model_write_pending = model_write_req && !model_write_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            model_write_ack <= 1'b0;
        end else if (model_write_fire) begin
            model_write_ack <= 1'b1;
        end else if (!model_write_req) begin
            model_write_ack <= 1'b0;
        end
    end

    // Fetch a memory word between control samples
    // The Gram bank is final and idle during the update phase, so its reads
    // are served then from its own read register, past the busy crossbar.
    assign gram_read_fire = mem_read_req && !mem_read_ack && !read_waiting && !memory_read_allowed
                         && gram_read_allowed && (mem_read_bank == 5'd18);
    assign read_fire = gram_read_fire
                    || (mem_read_req && !mem_read_ack && !read_waiting && memory_read_allowed
                        && !(model_write_fire && mem_read_bank == 5'd16));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_line     <= '0;
            read_direct   <= 1'b0;
            read_waiting  <= 1'b0;
            mem_read_ack  <= 1'b0;
            mem_read_data <= '0;
        end else begin
            read_line <= READ_LATENCY'({read_line, read_fire});
            if (read_fire) begin
                read_waiting <= 1'b1;
                read_direct  <= gram_read_fire;
            end
            if (read_line[READ_LATENCY-1]) begin
                read_waiting  <= 1'b0;
                mem_read_ack  <= 1'b1;
                mem_read_data <= read_direct ? bank_rdata[18] : operand_word;
            end else if (!mem_read_req) begin
                mem_read_ack <= 1'b0;
            end
        end
    end

    // Merge the bank requests
    always_comb begin
        for (int b = 0; b < 19; b++) begin
            bank_en[b]    = 1'b0;
            bank_write[b] = 1'b0;
            bank_addr[b]  = '0;
            bank_data[b]  = '0;
            bank_mask[b]  = '0;

            if (clear_write) begin
                bank_en[b]    = 1'b1;
                bank_write[b] = 1'b1;
                bank_addr[b]  = clear_addr;
                bank_mask[b]  = 4'hF;
            end else begin
                if (read_fire && mem_read_bank == 5'(b)) begin
                    bank_en[b]   = 1'b1;
                    bank_addr[b] = mem_read_word;
                end

                if (b <= 12) begin
                    if (operand_read && operand_bank == 5'(b)) begin
                        bank_en[b]   = 1'b1;
                        bank_addr[b] = operand_addr;
                    end
                    if (store_write && store_bank == 4'(b)) begin
                        bank_en[b]    = 1'b1;
                        bank_write[b] = 1'b1;
                        bank_addr[b]  = store_addr;
                        bank_data[b]  = {4{drain_word}};
                        bank_mask[b]  = store_mask;
                    end
                end else if (b <= 15) begin
                    if (weight_access && weight_bank == 2'(b - 13)) begin
                        bank_en[b]    = 1'b1;
                        bank_write[b] = weight_write;
                        bank_addr[b]  = weight_addr;
                        bank_data[b]  = weight_pair_word;
                        bank_mask[b]  = weight_mask;
                    end
                end else if (b == 16) begin
                    if (operand_read && operand_bank == 5'd16) begin
                        bank_en[b]   = 1'b1;
                        bank_addr[b] = operand_addr;
                    end
                    if (model_write_fire) begin
                        bank_en[b]    = 1'b1;
                        bank_write[b] = 1'b1;
                        bank_addr[b]  = model_write_addr;
                        bank_data[b]  = model_write_data;
                        bank_mask[b]  = 4'hF;
                    end
                end else if (b == 17) begin
                    if (history_read) begin
                        bank_en[b]   = 1'b1;
                        bank_addr[b] = {1'b0, history_addr};
                    end
                    if (history_write) begin
                        bank_en[b]    = 1'b1;
                        bank_write[b] = 1'b1;
                        bank_addr[b]  = {1'b0, history_write_addr};
                        bank_data[b]  = {16'd0, history_write_data};
                        bank_mask[b]  = 4'b0111;
                    end
                end else begin
                    if (gram_en) begin
                        bank_en[b]    = 1'b1;
                        bank_write[b] = gram_write;
                        bank_addr[b]  = {1'b0, gram_addr};
                        bank_data[b]  = gram_data;
                        bank_mask[b]  = gram_mask;
                    end
                end
            end
        end
    end

endmodule
