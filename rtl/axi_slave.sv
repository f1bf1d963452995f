// AXI4-Lite register file

module axi_slave #(
    parameter int LANES = 16
) (
    input  logic        axi_clk,
    input  logic        rst_n,

    // AXI4-Lite slave
    input  logic [15:0] axi_awaddr,
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    output logic [1:0]  axi_bresp,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    input  logic [15:0] axi_araddr,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,
    output logic        axi_rvalid,
    input  logic        axi_rready,

    // register values
    output logic [15:0] step_size,
    output logic [23:0] regularization,
    output logic        models_valid,
    input  logic        models_invalidate,

    // model write handshake
    output logic        model_write_req,
    output logic [8:0]  model_write_addr,
    output logic [63:0] model_write_data,
    input  logic        model_write_ack,

    // memory read handshake
    output logic        mem_read_req,
    output logic [4:0]  mem_read_bank,
    output logic [8:0]  mem_read_word,
    input  logic        mem_read_ack,
    input  logic [63:0] mem_read_data,

    // error counters
    input  logic [15:0] err_channel_count,
    input  logic [15:0] err_order_count,
    input  logic [15:0] err_overrun_count,
    output logic        err_channel_clear,
    output logic        err_order_clear,
    output logic        err_overrun_clear,

    // status and cycle counters
    input  logic        busy,
    input  logic        clearing,
    input  logic        mbist_active,
    input  logic        model_write_pending,
    input  logic [15:0] sample_count,
    input  logic [15:0] cycles_sample,
    input  logic [15:0] cycles_filterx,
    input  logic [15:0] cycles_gram,
    input  logic [15:0] cycles_solve,
    input  logic [15:0] cycles_update,
    input  logic [15:0] cycles_output
);

    // register addresses
    localparam logic [15:0] ADDR_ID             = 16'h0000;
    localparam logic [15:0] ADDR_CONFIG         = 16'h0004;
    localparam logic [15:0] ADDR_CONTROL        = 16'h0008;
    localparam logic [15:0] ADDR_STATUS         = 16'h000C;
    localparam logic [15:0] ADDR_STEP_SIZE      = 16'h0010;
    localparam logic [15:0] ADDR_REGULARIZATION = 16'h0014;
    localparam logic [15:0] ADDR_MODEL_ADDR     = 16'h0018;
    localparam logic [15:0] ADDR_MODEL_DATA_LO  = 16'h001C;
    localparam logic [15:0] ADDR_MODEL_DATA_HI  = 16'h0020;
    localparam logic [15:0] ADDR_MEM_SELECT     = 16'h0024;
    localparam logic [15:0] ADDR_MEM_DATA_LO    = 16'h0028;
    localparam logic [15:0] ADDR_MEM_DATA_HI    = 16'h002C;
    localparam logic [15:0] ADDR_ERR_CHANNEL    = 16'h0030;
    localparam logic [15:0] ADDR_ERR_ORDER      = 16'h0034;
    localparam logic [15:0] ADDR_ERR_OVERRUN    = 16'h0038;
    localparam logic [15:0] ADDR_CYCLES_SAMPLE  = 16'h0040;
    localparam logic [15:0] ADDR_CYCLES_FILTERX = 16'h0044;
    localparam logic [15:0] ADDR_CYCLES_GRAM    = 16'h0048;
    localparam logic [15:0] ADDR_CYCLES_SOLVE   = 16'h004C;
    localparam logic [15:0] ADDR_CYCLES_UPDATE  = 16'h0050;
    localparam logic [15:0] ADDR_CYCLES_OUTPUT  = 16'h0054;

    localparam logic [31:0] ID_VALUE = 32'h4658_4150;
    localparam logic [7:0]  MACROS   = 8'd19;

    localparam logic [23:0] REGULARIZATION_RESET = 24'd4096;
    localparam logic [23:0] REGULARIZATION_FLOOR = 24'd64;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    typedef enum logic {
        WRITE_IDLE,
        WRITE_MODEL
    } write_state_t;

    typedef enum logic {
        READ_IDLE,
        READ_MEMORY
    } read_state_t;

    function automatic logic mapped(input logic [15:0] addr);
        logic [15:0] word;
        word = {addr[15:2], 2'b00};
        case (word)
            ADDR_ID, ADDR_CONFIG, ADDR_CONTROL, ADDR_STATUS,
            ADDR_STEP_SIZE, ADDR_REGULARIZATION, ADDR_MODEL_ADDR,
            ADDR_MODEL_DATA_LO, ADDR_MODEL_DATA_HI, ADDR_MEM_SELECT,
            ADDR_MEM_DATA_LO, ADDR_MEM_DATA_HI, ADDR_ERR_CHANNEL,
            ADDR_ERR_ORDER, ADDR_ERR_OVERRUN, ADDR_CYCLES_SAMPLE,
            ADDR_CYCLES_FILTERX, ADDR_CYCLES_GRAM, ADDR_CYCLES_SOLVE,
            ADDR_CYCLES_UPDATE, ADDR_CYCLES_OUTPUT: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    write_state_t write_state;
    read_state_t  read_state;

    logic        write_ready;
    logic        write_full;
    logic [15:0] aw_addr;
    logic [31:0] w_data;
    logic        write_offered;
    logic        ar_full;
    logic [15:0] ar_addr;

    logic [15:0] write_word;
    logic [15:0] read_word;
    logic        write_start;
    logic        write_taken;
    logic        write_busy;
    logic        read_held;
    logic        read_turn;
    logic        read_turn_set;
    logic        read_start;
    logic        read_passes;

    logic [23:0] regularization_x;
    logic [8:0]  model_addr;
    logic [31:0] model_data_lo;
    logic [31:0] model_data_hi;
    logic [4:0]  mem_select_bank;
    logic [8:0]  mem_select_word;
    logic [31:0] mem_data_hi;
    logic [31:0] read_value;

    assign write_word = {aw_addr[15:2], 2'b00};
    assign read_word  = {ar_addr[15:2], 2'b00};

    // Take write address and data together on one edge
    // The ready is a register, raised for one cycle once both valids are
    // seen, so no AXI output follows an input within the cycle.
    assign write_offered = axi_awvalid && axi_wvalid;
    assign axi_awready   = write_ready;
    assign axi_wready    = write_ready;

    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
            write_full  <= 1'b0;
            aw_addr     <= '0;
            w_data      <= '0;
        end else begin
            write_ready <= !write_ready && write_offered && !write_full && !axi_bvalid &&
                           write_state == WRITE_IDLE && !read_turn && !read_turn_set;
            if (write_ready && write_offered) begin
                write_full <= 1'b1;
                aw_addr    <= axi_awaddr;
                w_data     <= axi_wdata;
            end else if (write_start && write_word != ADDR_MODEL_DATA_HI) begin
                write_full <= 1'b0;
            end else if (write_state == WRITE_MODEL && model_write_ack) begin
                write_full <= 1'b0;
            end
        end
    end

    // Accept a read address outside reset, one read at a time
    // The synchronized reset rises on an axi_clk edge, so arready is high
    // before the first edge after the release.
    assign axi_arready = rst_n && !ar_full && !axi_rvalid;

    // Start a write once address and data are both held
    assign write_start = write_full && !axi_bvalid && write_state == WRITE_IDLE &&
                         !(write_word == ADDR_MODEL_DATA_HI && model_write_ack);

    // Give a held read its turn once the write ahead of it is answered
    // A write offered with the read address goes first unless axi_bvalid is
    // high, so a one-cycle collision still returns the new value. Every later
    // write waits for the read data handshake, which keeps the write
    // responses during one read to at most one.
    assign write_taken   = write_ready || write_full || write_state != WRITE_IDLE;
    assign read_held     = ar_full || axi_rvalid;
    assign read_turn_set = !write_taken &&
                           (read_held || (axi_arvalid && axi_arready && !(write_offered && !axi_bvalid)));

    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_turn <= 1'b0;
        end else if (axi_rvalid && axi_rready) begin
            read_turn <= 1'b0;
        end else if (read_turn_set) begin
            read_turn <= 1'b1;
        end
    end

    // Count an offered write as busy, so a read met in the same cycle waits for it
    assign write_busy = write_taken || (write_offered && !axi_bvalid && !read_turn);

    // Write the registers
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_state       <= WRITE_IDLE;
            axi_bvalid        <= 1'b0;
            axi_bresp         <= RESP_OKAY;
            models_valid      <= 1'b0;
            step_size         <= '0;
            regularization_x  <= '0;
            model_addr        <= '0;
            model_data_lo     <= '0;
            model_data_hi     <= '0;
            model_write_req   <= 1'b0;
            mem_select_bank   <= '0;
            mem_select_word   <= '0;
            err_channel_clear <= 1'b0;
            err_order_clear   <= 1'b0;
            err_overrun_clear <= 1'b0;
        end else begin
            err_channel_clear <= 1'b0;
            err_order_clear   <= 1'b0;
            err_overrun_clear <= 1'b0;

            if (axi_bvalid && axi_bready) begin
                axi_bvalid <= 1'b0;
            end

            if (write_start) begin
                case (write_word)
                    ADDR_CONTROL: begin
                        models_valid <= w_data[0];
                    end
                    ADDR_STEP_SIZE: begin
                        step_size <= w_data[15:0];
                    end
                    ADDR_REGULARIZATION: begin
                        if (w_data[23:0] < REGULARIZATION_FLOOR) begin
                            regularization_x <= REGULARIZATION_FLOOR ^ REGULARIZATION_RESET;
                        end else begin
                            regularization_x <= w_data[23:0] ^ REGULARIZATION_RESET;
                        end
                    end
                    ADDR_MODEL_ADDR: begin
                        model_addr <= w_data[8:0];
                    end
                    ADDR_MODEL_DATA_LO: begin
                        model_data_lo <= w_data;
                    end
                    ADDR_MODEL_DATA_HI: begin
                        model_data_hi   <= w_data;
                        model_write_req <= 1'b1;
                    end
                    ADDR_MEM_SELECT: begin
                        mem_select_bank <= w_data[4:0];
                        mem_select_word <= w_data[16:8];
                    end
                    ADDR_ERR_CHANNEL: begin
                        err_channel_clear <= 1'b1;
                    end
                    ADDR_ERR_ORDER: begin
                        err_order_clear <= 1'b1;
                    end
                    ADDR_ERR_OVERRUN: begin
                        err_overrun_clear <= 1'b1;
                    end
                    default: begin
                    end
                endcase
                if (write_word == ADDR_MODEL_DATA_HI) begin
                    write_state <= WRITE_MODEL;
                end else begin
                    axi_bvalid <= 1'b1;
                    axi_bresp  <= mapped(aw_addr) ? RESP_OKAY : RESP_SLVERR;
                end
            end else if (write_state == WRITE_MODEL && model_write_ack) begin
                write_state     <= WRITE_IDLE;
                model_write_req <= 1'b0;
                model_addr      <= model_addr + 9'd1;
                axi_bvalid      <= 1'b1;
                axi_bresp       <= RESP_OKAY;
            end

            // Clear MODELS_VALID for as long as the memory clear runs
            if (models_invalidate) begin
                models_valid <= 1'b0;
            end
        end
    end

    // Store REGULARIZATION with bit 12 inverted
    // Every flop resets to zero; the inversion makes the reset value 4096.
    assign regularization = regularization_x ^ REGULARIZATION_RESET;

    assign model_write_addr = model_addr;
    assign model_write_data = {model_data_hi, model_data_lo};

    // Hold the read address until the read is answered
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_full <= 1'b0;
            ar_addr <= '0;
        end else if (axi_arvalid && axi_arready) begin
            ar_full <= 1'b1;
            ar_addr <= axi_araddr;
        end else if (read_start && read_word != ADDR_MEM_DATA_LO) begin
            ar_full <= 1'b0;
        end else if (read_state == READ_MEMORY && mem_read_ack) begin
            ar_full <= 1'b0;
        end
    end

    // Start a read once no write is waiting
    // A model write held for the model bank does not hold the reads back,
    // except those of MODEL_ADDR, which the write increments, and of
    // MEM_DATA_LO, which may fetch the word being written.
    assign read_passes = write_state == WRITE_MODEL &&
                         read_word != ADDR_MODEL_ADDR && read_word != ADDR_MEM_DATA_LO;
    assign read_start  = ar_full && !axi_rvalid && read_state == READ_IDLE && (!write_busy || read_passes) &&
                         !(read_word == ADDR_MEM_DATA_LO && mem_read_ack);

    // Select the read value
    always_comb begin
        case (read_word)
            ADDR_ID:             read_value = ID_VALUE;
            ADDR_CONFIG:         read_value = {16'b0, MACROS, 8'(LANES)};
            ADDR_CONTROL:        read_value = {31'b0, models_valid};
            ADDR_STATUS:         read_value = {sample_count, 11'b0, model_write_pending, models_valid,
                                               mbist_active, clearing, busy};
            ADDR_STEP_SIZE:      read_value = {16'b0, step_size};
            ADDR_REGULARIZATION: read_value = {8'b0, regularization};
            ADDR_MODEL_ADDR:     read_value = {23'b0, model_addr};
            ADDR_MODEL_DATA_LO:  read_value = model_data_lo;
            ADDR_MODEL_DATA_HI:  read_value = model_data_hi;
            ADDR_MEM_SELECT:     read_value = {15'b0, mem_select_word, 3'b0, mem_select_bank};
            ADDR_MEM_DATA_HI:    read_value = mem_data_hi;
            ADDR_ERR_CHANNEL:    read_value = {16'b0, err_channel_count};
            ADDR_ERR_ORDER:      read_value = {16'b0, err_order_count};
            ADDR_ERR_OVERRUN:    read_value = {16'b0, err_overrun_count};
            ADDR_CYCLES_SAMPLE:  read_value = {16'b0, cycles_sample};
            ADDR_CYCLES_FILTERX: read_value = {16'b0, cycles_filterx};
            ADDR_CYCLES_GRAM:    read_value = {16'b0, cycles_gram};
            ADDR_CYCLES_SOLVE:   read_value = {16'b0, cycles_solve};
            ADDR_CYCLES_UPDATE:  read_value = {16'b0, cycles_update};
            ADDR_CYCLES_OUTPUT:  read_value = {16'b0, cycles_output};
            default:             read_value = 32'b0;
        endcase
    end

    // Answer the reads
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_state    <= READ_IDLE;
            axi_rvalid    <= 1'b0;
            axi_rresp     <= RESP_OKAY;
            axi_rdata     <= '0;
            mem_read_req  <= 1'b0;
            mem_read_bank <= '0;
            mem_read_word <= '0;
            mem_data_hi   <= '0;
        end else begin
            if (axi_rvalid && axi_rready) begin
                axi_rvalid <= 1'b0;
            end

            if (read_start) begin
                if (read_word == ADDR_MEM_DATA_LO) begin
                    read_state    <= READ_MEMORY;
                    mem_read_req  <= 1'b1;
                    mem_read_bank <= mem_select_bank;
                    mem_read_word <= mem_select_word;
                end else begin
                    axi_rvalid <= 1'b1;
                    axi_rresp  <= mapped(ar_addr) ? RESP_OKAY : RESP_SLVERR;
                    axi_rdata  <= read_value;
                end
            end else if (read_state == READ_MEMORY && mem_read_ack) begin
                read_state   <= READ_IDLE;
                mem_read_req <= 1'b0;
                mem_data_hi  <= mem_read_data[63:32];
                axi_rvalid   <= 1'b1;
                axi_rresp    <= RESP_OKAY;
                axi_rdata    <= mem_read_data[31:0];
            end
        end
    end

endmodule
