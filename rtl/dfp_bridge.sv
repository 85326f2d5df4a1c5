// --------------------------------------------------------------------------
// dfp_bridge.sv
// Configuration, memory and event crossings between hclk and clk
// --------------------------------------------------------------------------

module dfp_bridge (
    input  logic        hclk,
    input  logic        hrst_sync_n,
    input  logic        config_send,
    input  logic [64:0] config_word,
    output logic        config_busy,
    input  logic        mem_request,
    input  logic        mem_write,
    input  logic [13:0] mem_word_address,
    input  logic [31:0] mem_write_data,
    output logic        mem_done,
    output logic        mem_error,
    output logic [31:0] mem_read_data,
    output logic [2:0]  event_set,
    output logic        core_stopped,
    output logic        core_ready_sync,
    input  logic        clk,
    input  logic        rst_sync_n,
    output logic        config_valid,
    output logic [64:0] config_out,
    input  logic        stopped,
    input  logic        core_ready,
    input  logic [2:0]  event_raise,
    output logic        core_mem_valid,
    output logic        core_mem_write,
    output logic [13:0] core_mem_address,
    output logic [31:0] core_mem_write_data,
    input  logic        core_mem_ack,
    input  logic [31:0] core_mem_read_data
);

    typedef enum logic [1:0] {
        MEMORY_IDLE,
        MEMORY_ACCESS,
        MEMORY_ANSWER
    } memory_state_t;

    // Fabric side
    logic [1:0]    fabric_fill;
    logic          fabric_settled;
    logic          core_ready_previous;
    logic          core_ready_rise;

    logic          config_request;
    logic          config_pending;
    logic          config_start;
    logic [64:0]   config_hold;

    logic          memory_request;
    logic          memory_pending;
    logic          memory_start;
    logic          memory_complete;
    logic          memory_abandon;
    logic          memory_abandoned;
    logic          memory_hold_write;
    logic [13:0]   memory_hold_address;
    logic [31:0]   memory_hold_data;
    logic          memory_response_error;

    logic [2:0]    event_request_sync;
    logic [2:0]    event_acknowledge;
    logic [2:0]    event_armed;

    // Core side
    logic          config_request_sync;
    logic          config_acknowledge;
    logic          config_acknowledge_sync;
    logic          config_armed;
    logic          config_accept;

    memory_state_t memory_state;
    logic          memory_request_sync;
    logic          memory_acknowledge;
    logic          memory_acknowledge_sync;
    logic          memory_armed;
    logic          memory_accept;
    logic          memory_dropped;
    logic          memory_answer_error;
    logic [31:0]   memory_answer_data;

    logic [2:0]    event_request;
    logic [2:0]    event_pending;
    logic [2:0]    event_start;
    logic [2:0]    event_acknowledge_sync;

    // ======================================================================
    // Fabric side (hclk)
    // ======================================================================

    // ----------------------------------------------------------------------
    // Status levels and synchronizer fill
    // ----------------------------------------------------------------------

    dfp_sync u_stopped_sync (
        .clk      (hclk),
        .rst_n    (hrst_sync_n),
        .async_in (stopped),
        .sync_out (core_stopped)
    );

    dfp_sync u_core_ready_sync (
        .clk      (hclk),
        .rst_n    (hrst_sync_n),
        .async_in (core_ready),
        .sync_out (core_ready_sync)
    );

    // Synchronizer outputs are not trusted until two edges after the reset
    always_ff @(posedge hclk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            fabric_fill         <= 2'b00;
            core_ready_previous <= 1'b0;
        end else begin
            fabric_fill         <= {fabric_fill[0], 1'b1};
            core_ready_previous <= core_ready_sync;
        end
    end

    assign fabric_settled  = fabric_fill[1];
    assign core_ready_rise = core_ready_sync & !core_ready_previous;

    // ----------------------------------------------------------------------
    // Configuration snapshot, request side
    // ----------------------------------------------------------------------

    dfp_sync u_config_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (hrst_sync_n),
        .async_in (config_acknowledge),
        .sync_out (config_acknowledge_sync)
    );

    assign config_start = fabric_settled & core_ready_sync & !config_request
                        & !config_acknowledge_sync & (config_pending | config_send);

    always_ff @(posedge hclk) begin
        if (config_start) begin
            config_hold <= config_word;
        end
    end

    // The pending flag resets to 1 so that the defaults go out after the reset
    always_ff @(posedge hclk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            config_request <= 1'b0;
            config_pending <= 1'b1;
        end else begin
            if (config_start) begin
                config_request <= 1'b1;
            end else if (config_request & (config_acknowledge_sync | !core_ready_sync)) begin
                config_request <= 1'b0;
            end

            if (config_start) begin
                config_pending <= 1'b0;
            end else if (config_send | core_ready_rise) begin
                config_pending <= 1'b1;
            end
        end
    end

    assign config_busy = config_request | config_pending;

    // ----------------------------------------------------------------------
    // Memory access, request side
    // ----------------------------------------------------------------------

    dfp_sync u_memory_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (hrst_sync_n),
        .async_in (memory_acknowledge),
        .sync_out (memory_acknowledge_sync)
    );

    assign memory_complete = memory_request & memory_acknowledge_sync;
    assign memory_abandon  = (memory_request | memory_pending | mem_request)
                           & !core_ready_sync & !memory_complete;
    assign memory_start    = fabric_settled & core_ready_sync & !memory_request
                           & !memory_acknowledge_sync & (memory_pending | mem_request);

    always_ff @(posedge hclk) begin
        if (mem_request) begin
            memory_hold_write   <= mem_write;
            memory_hold_address <= mem_word_address;
            memory_hold_data    <= mem_write_data;
        end
    end

    always_ff @(posedge hclk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            memory_request   <= 1'b0;
            memory_pending   <= 1'b0;
            memory_abandoned <= 1'b0;
            mem_done         <= 1'b0;
        end else begin
            mem_done         <= memory_complete | memory_abandon;
            memory_abandoned <= memory_abandon;

            if (memory_start) begin
                memory_request <= 1'b1;
            end else if (memory_complete | memory_abandon) begin
                memory_request <= 1'b0;
            end

            if (memory_start | memory_abandon) begin
                memory_pending <= 1'b0;
            end else if (mem_request) begin
                memory_pending <= 1'b1;
            end
        end
    end

    // Answer from the core
    always_ff @(posedge hclk) begin
        if (memory_complete) begin
            mem_read_data         <= memory_answer_data;
            memory_response_error <= memory_answer_error;
        end
    end

    assign mem_error = memory_abandoned | memory_response_error;

    // ----------------------------------------------------------------------
    // Events, acknowledge side
    // ----------------------------------------------------------------------

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_event_request_sync
        dfp_sync u_event_request_sync (
            .clk      (hclk),
            .rst_n    (hrst_sync_n),
            .async_in (event_request[bit_index]),
            .sync_out (event_request_sync[bit_index])
        );
    end

    // A request already high after the reset is acknowledged without status,
    // because the arming waits for the request to be seen low.
    always_ff @(posedge hclk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            event_acknowledge <= 3'b000;
            event_armed       <= 3'b000;
        end else if (fabric_settled) begin
            event_acknowledge <= event_request_sync;
            event_armed       <= event_armed | ~event_request_sync;
        end
    end

    assign event_set = event_armed & event_request_sync & ~event_acknowledge;

    // ======================================================================
    // Core side (clk)
    // ======================================================================

    // ----------------------------------------------------------------------
    // Configuration snapshot, acknowledge side
    // ----------------------------------------------------------------------

    dfp_sync u_config_request_sync (
        .clk      (clk),
        .rst_n    (rst_sync_n),
        .async_in (config_request),
        .sync_out (config_request_sync)
    );

    // After a core reset a request is taken only once it has been seen low
    // with the core ready. A request that the fabric side is about to abandon
    // is never loaded.
    assign config_accept = config_armed & config_request_sync & !config_acknowledge;

    always_ff @(posedge clk) begin
        if (config_accept) begin
            config_out <= config_hold;
        end
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            config_armed       <= 1'b0;
            config_acknowledge <= 1'b0;
            config_valid       <= 1'b0;
        end else begin
            config_armed <= config_armed | (core_ready & !config_request_sync);
            config_valid <= config_accept;

            if (config_accept) begin
                config_acknowledge <= 1'b1;
            end else if (!config_request_sync) begin
                config_acknowledge <= 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Memory access, acknowledge side
    // ----------------------------------------------------------------------

    dfp_sync u_memory_request_sync (
        .clk      (clk),
        .rst_n    (rst_sync_n),
        .async_in (memory_request),
        .sync_out (memory_request_sync)
    );

    assign memory_accept = memory_armed & memory_request_sync & (memory_state == MEMORY_IDLE);

    always_ff @(posedge clk) begin
        if (memory_accept) begin
            core_mem_write      <= memory_hold_write;
            core_mem_address    <= memory_hold_address;
            core_mem_write_data <= memory_hold_data;
        end
    end

    always_ff @(posedge clk) begin
        if (memory_accept & !stopped) begin
            memory_answer_error <= 1'b1;
        end else if ((memory_state == MEMORY_ACCESS) & core_mem_ack) begin
            memory_answer_error <= 1'b0;
            memory_answer_data  <= core_mem_read_data;
        end
    end

    // A request that falls while the access is in the core was abandoned by
    // a fabric reset. The access still finishes, but gets no acknowledge.
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            memory_state       <= MEMORY_IDLE;
            memory_armed       <= 1'b0;
            memory_dropped     <= 1'b0;
            memory_acknowledge <= 1'b0;
            core_mem_valid     <= 1'b0;
        end else begin
            memory_armed   <= memory_armed | (core_ready & !memory_request_sync);
            core_mem_valid <= 1'b0;

            case (memory_state)
                MEMORY_IDLE: begin
                    if (memory_accept) begin
                        memory_dropped <= 1'b0;
                        if (stopped) begin
                            memory_state   <= MEMORY_ACCESS;
                            core_mem_valid <= 1'b1;
                        end else begin
                            memory_state       <= MEMORY_ANSWER;
                            memory_acknowledge <= 1'b1;
                        end
                    end
                end

                MEMORY_ACCESS: begin
                    if (!memory_request_sync) begin
                        memory_dropped <= 1'b1;
                    end

                    if (core_mem_ack) begin
                        if (memory_dropped | !memory_request_sync) begin
                            memory_state <= MEMORY_IDLE;
                        end else begin
                            memory_state       <= MEMORY_ANSWER;
                            memory_acknowledge <= 1'b1;
                        end
                    end
                end

                MEMORY_ANSWER: begin
                    if (!memory_request_sync) begin
                        memory_state       <= MEMORY_IDLE;
                        memory_acknowledge <= 1'b0;
                    end
                end

                default: begin
                    memory_state       <= MEMORY_IDLE;
                    memory_acknowledge <= 1'b0;
                end
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Events, request side
    // ----------------------------------------------------------------------

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_event_acknowledge_sync
        dfp_sync u_event_acknowledge_sync (
            .clk      (clk),
            .rst_n    (rst_sync_n),
            .async_in (event_acknowledge[bit_index]),
            .sync_out (event_acknowledge_sync[bit_index])
        );
    end

    // An event raised before the fabric side has seen the request merges into
    // it. One raised after that waits in the pending bit for the next round.
    assign event_start = ~event_request & ~event_acknowledge_sync & (event_pending | event_raise);

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            event_request <= 3'b000;
            event_pending <= 3'b000;
        end else begin
            event_request <= (event_request & ~event_acknowledge_sync) | event_start;
            event_pending <= (event_pending | (event_raise & (event_acknowledge_sync | ~event_request)))
                           & ~event_start;
        end
    end

endmodule
