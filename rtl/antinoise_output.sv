// Anti-noise output

module antinoise_output (
    input  logic        clk,
    input  logic        rst_n,

    // samples from the adder tree
    input  logic        push,
    input  logic [1:0]  push_speaker,
    input  logic [15:0] push_sample,
    output logic        empty,

    // stream master
    output logic [31:0] antinoise_data,
    output logic        antinoise_valid,
    input  logic        antinoise_ready
);

    logic [3:0][17:0] entries;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       count;
    logic             pop;

    assign antinoise_valid = (count != 3'd0);
    assign antinoise_data  = {14'd0, entries[read_pointer]};
    assign empty           = (count == 3'd0);
    assign pop             = antinoise_valid && antinoise_ready;

    // Buffer the four words in speaker order
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entries       <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (push) begin
                entries[write_pointer] <= {push_speaker, push_sample};
                write_pointer          <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (push && !pop) begin
                count <= count + 3'd1;
            end else if (pop && !push) begin
                count <= count - 3'd1;
            end
        end
    end

endmodule
