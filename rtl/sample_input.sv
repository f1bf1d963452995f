// Sample input

module sample_input (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,

    // stream slave
    input  logic [31:0]           sample_data,
    input  logic                  sample_valid,
    output logic                  sample_ready,

    // sequencer
    input  logic                  start_allowed,
    input  logic                  processing,
    input  logic [6:0]            slot128,
    output logic                  channel0_accepted,
    output logic                  channel5_accepted,
    output logic                  channel13_accepted,

    // reference history write
    output logic                  history_write,
    output logic [7:0]            history_addr,
    output logic [47:0]           history_data,

    // error history, [m][i] = err[m](n - i)
    output logic [7:0][7:0][15:0] err_history,

    // error counters
    output logic [15:0]           err_channel_count,
    output logic [15:0]           err_order_count,
    output logic [15:0]           err_overrun_count,
    input  logic                  err_channel_clear,
    input  logic                  err_order_clear,
    input  logic                  err_overrun_clear
);

    logic [3:0]        expected;
    logic [7:0]        channel;
    logic [15:0]       sample;
    logic              take;
    logic              bad_channel;
    logic              out_of_order;
    logic              accept;
    logic [1:0][15:0]  staged;
    logic              overrun_noted;
    logic              overrun_seen;
    logic [2:0]        mic;

    assign channel = sample_data[23:16];
    assign sample  = sample_data[15:0];

    // Hold channel 0 back until the sequencer can start a sample
    assign sample_ready = (expected == 4'd0) ? start_allowed : 1'b1;

    assign take         = sample_valid && sample_ready;
    assign bad_channel  = (channel >= 8'd14);
    assign out_of_order = !bad_channel && (channel[3:0] != expected);
    assign accept       = take && !bad_channel && !out_of_order;
    assign mic          = 3'(channel[3:0] - 4'd6);

    assign channel0_accepted  = accept && (expected == 4'd0);
    assign channel5_accepted  = accept && (expected == 4'd5);
    assign channel13_accepted = accept && (expected == 4'd13);

    // Track the expected channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected <= '0;
        end else if (clear) begin
            expected <= '0;
        end else if (accept) begin
            expected <= (expected == 4'd13) ? 4'd0 : expected + 4'd1;
        end
    end

    // Stage references and write them three to a history word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged        <= '0;
            history_write <= 1'b0;
            history_addr  <= '0;
            history_data  <= '0;
        end else begin
            history_write <= 1'b0;
            if (accept && expected < 4'd6) begin
                case (expected)
                    4'd0, 4'd3: staged[0] <= sample;
                    4'd1, 4'd4: staged[1] <= sample;
                    4'd2, 4'd5: begin
                        history_write <= 1'b1;
                        history_addr  <= {slot128, expected == 4'd5};
                        history_data  <= {sample, staged[1], staged[0]};
                    end
                    default: ;
                endcase
            end
        end
    end

    // Shift the microphone samples into the error history
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_history <= '0;
        end else if (clear) begin
            err_history <= '0;
        end else if (accept && expected >= 4'd6) begin
            err_history[mic] <= {err_history[mic][6:0], sample};
        end
    end

    // Count a waiting channel 0 once a control sample
    assign overrun_seen = processing && sample_valid && !sample_ready && (channel == 8'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_noted <= 1'b0;
        end else if (channel0_accepted) begin
            overrun_noted <= 1'b0;
        end else if (overrun_seen) begin
            overrun_noted <= 1'b1;
        end
    end

    // Count dropped words and waiting samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_channel_count <= '0;
            err_order_count   <= '0;
            err_overrun_count <= '0;
        end else begin
            if (err_channel_clear) begin
                err_channel_count <= '0;
            end else if (take && bad_channel && err_channel_count != 16'hFFFF) begin
                err_channel_count <= err_channel_count + 16'd1;
            end

            if (err_order_clear) begin
                err_order_count <= '0;
            end else if (take && out_of_order && err_order_count != 16'hFFFF) begin
                err_order_count <= err_order_count + 16'd1;
            end

            if (err_overrun_clear) begin
                err_overrun_count <= '0;
            end else if (overrun_seen && !overrun_noted && err_overrun_count != 16'hFFFF) begin
                err_overrun_count <= err_overrun_count + 16'd1;
            end
        end
    end

endmodule
