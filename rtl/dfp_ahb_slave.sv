// --------------------------------------------------------------------------
// dfp_ahb_slave.sv
// AHB-Lite register file and memory window port
// --------------------------------------------------------------------------

module dfp_ahb_slave (
    input  logic        hclk,
    input  logic        hrst_sync_n,
    input  logic        scan_en,
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,
    output logic        irq,
    output logic        config_send,
    output logic [64:0] config_word,
    input  logic        config_busy,
    output logic        mem_request,
    output logic        mem_write,
    output logic [13:0] mem_word_address,
    output logic [31:0] mem_write_data,
    input  logic        mem_done,
    input  logic        mem_error,
    input  logic [31:0] mem_read_data,
    input  logic [2:0]  event_set,
    input  logic        core_stopped,
    input  logic        core_ready
);

    localparam logic [31:0] ID_VALUE = 32'hDF90_0001;

    localparam logic [3:0] INDEX_ID         = 4'd0;
    localparam logic [3:0] INDEX_CONTROL    = 4'd1;
    localparam logic [3:0] INDEX_STATUS     = 4'd2;
    localparam logic [3:0] INDEX_IRQ_STATUS = 4'd3;
    localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd4;
    localparam logic [3:0] INDEX_BAND       = 4'd5;
    localparam logic [3:0] INDEX_FFT_SHIFT  = 4'd6;
    localparam logic [3:0] INDEX_WEIGHT     = 4'd7;
    localparam logic [3:0] INDEX_RESIDUAL   = 4'd8;

    typedef enum logic [1:0] {
        STATE_START,
        STATE_IDLE,
        STATE_ERROR,
        STATE_MEMORY
    } state_t;

    state_t      state;

    logic        phase_select;
    logic        phase_write;
    logic [2:0]  phase_size;
    logic [15:0] phase_address;

    logic [1:0]  fill;
    logic        settled;

    logic        transfer_valid;
    logic        transfer_write;
    logic [2:0]  transfer_size;
    logic [15:0] transfer_address;
    logic [3:0]  index;
    logic [4:0]  window;
    logic        decide;

    logic        word_access;
    logic        register_hit;
    logic        read_only_register;
    logic        writable_window;
    logic        read_only_window;
    logic        register_access;
    logic        window_access;
    logic        register_write;

    logic        write_control;
    logic        write_irq_status;
    logic        write_irq_enable;
    logic        in_reset;
    logic        write_band;
    logic        write_fft_shift;
    logic        write_weight;
    logic        write_residual;
    logic        config_write;

    logic        control_clk;
    logic        irq_enable_clk;
    logic        band_clk;
    logic        fft_shift_clk;
    logic        weight_clk;
    logic        residual_clk;

    logic        enable;
    logic [2:0]  irq_enable;
    logic [8:0]  band_start;
    logic [8:0]  forward_shift;
    logic [8:0]  inverse_shift;
    logic [4:0]  weight_shift;
    logic [15:0] weight_floor;
    logic [15:0] residual_threshold;
    logic [2:0]  irq_status;

    logic        enable_next;
    logic [2:0]  irq_enable_next;
    logic [8:0]  band_start_next;
    logic [8:0]  forward_shift_next;
    logic [8:0]  inverse_shift_next;
    logic [4:0]  weight_shift_next;
    logic [15:0] weight_floor_next;
    logic [15:0] residual_threshold_next;
    logic [2:0]  irq_status_next;
    logic        sending;
    logic [31:0] read_value;

    // ----------------------------------------------------------------------
    // Address phase
    // ----------------------------------------------------------------------

    // No reset, and loaded in reset too. A transfer whose address phase ends
    // in reset is then still known when the reset ends.
    always_ff @(posedge hclk) begin
        if (hready) begin
            phase_select  <= hsel & htrans[1];
            phase_write   <= hwrite;
            phase_size    <= hsize;
            phase_address <= haddr;
        end
    end

    // hreadyout stays low for two edges after the reset, until the status
    // synchronizers in the bridge have filled. A held window access would
    // otherwise see CORE_READY low and fail.
    always_ff @(posedge hclk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            fill <= 2'b00;
        end else begin
            fill <= {fill[0], 1'b1};
        end
    end

    assign settled = fill[1];

    // ----------------------------------------------------------------------
    // Decode
    // ----------------------------------------------------------------------

    // A transfer held in its data phase over the reset is taken from the
    // address phase registers. Every other transfer is decoded from the bus.
    assign transfer_valid   = hready ? (hsel & htrans[1]) : ((state == STATE_START) & phase_select);
    assign transfer_write   = hready ? hwrite : phase_write;
    assign transfer_size    = hready ? hsize  : phase_size;
    assign transfer_address = hready ? haddr  : phase_address;

    assign decide = settled & transfer_valid & ((state == STATE_START) | (state == STATE_IDLE));

    assign index  = transfer_address[5:2];
    assign window = transfer_address[15:11];

    assign word_access        = (transfer_size == 3'd2) & (transfer_address[1:0] == 2'b00);
    assign register_hit       = (transfer_address[15:6] == 10'd0) & (index <= INDEX_RESIDUAL);
    assign read_only_register = (index == INDEX_ID) | (index == INDEX_STATUS);

    // Twiddle, replica and calibration windows
    assign writable_window  = (window == 5'b00010) | (window == 5'b00100) | (window == 5'b00101);

    // Phase/weight windows
    assign read_only_window = (window == 5'b00110) | (window == 5'b00111) | (window == 5'b01000);

    assign register_access = word_access & register_hit & !(transfer_write & read_only_register);
    assign window_access   = word_access & core_ready
                           & (writable_window | (read_only_window & !transfer_write));

    assign register_write = decide & register_access & transfer_write;

    // ----------------------------------------------------------------------
    // Response
    // ----------------------------------------------------------------------

    always_ff @(posedge hclk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            state       <= STATE_START;
            hreadyout   <= 1'b0;
            hresp       <= 1'b0;
            hrdata      <= 32'd0;
            mem_request <= 1'b0;
        end else begin
            mem_request <= 1'b0;

            case (state)
                STATE_START,
                STATE_IDLE: begin
                    if (settled) begin
                        state     <= STATE_IDLE;
                        hreadyout <= 1'b1;
                        hresp     <= 1'b0;

                        if (decide) begin
                            if (register_access) begin
                                if (!transfer_write) begin
                                    hrdata <= read_value;
                                end
                            end else if (window_access) begin
                                state       <= STATE_MEMORY;
                                hreadyout   <= 1'b0;
                                mem_request <= 1'b1;
                            end else begin
                                state     <= STATE_ERROR;
                                hreadyout <= 1'b0;
                                hresp     <= 1'b1;
                            end
                        end
                    end
                end

                STATE_ERROR: begin
                    state     <= STATE_IDLE;
                    hreadyout <= 1'b1;
                end

                STATE_MEMORY: begin
                    if (mem_done) begin
                        if (mem_error) begin
                            state <= STATE_ERROR;
                            hresp <= 1'b1;
                        end else begin
                            state     <= STATE_IDLE;
                            hreadyout <= 1'b1;
                            if (!phase_write) begin
                                hrdata <= mem_read_data;
                            end
                        end
                    end
                end

                default: begin
                    state <= STATE_START;
                end
            endcase
        end
    end

    // Memory window access, valid with mem_request
    assign mem_write        = phase_write;
    assign mem_word_address = phase_address[15:2];
    assign mem_write_data   = hwdata;

    // ----------------------------------------------------------------------
    // Write strobes
    // ----------------------------------------------------------------------

    always_ff @(posedge hclk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            write_control    <= 1'b0;
            write_irq_status <= 1'b0;
            write_irq_enable <= 1'b0;
            write_band       <= 1'b0;
            write_fft_shift  <= 1'b0;
            write_weight     <= 1'b0;
            write_residual   <= 1'b0;
            config_send      <= 1'b0;
        end else begin
            write_control    <= register_write & (index == INDEX_CONTROL);
            write_irq_status <= register_write & (index == INDEX_IRQ_STATUS);
            write_irq_enable <= register_write & (index == INDEX_IRQ_ENABLE);
            write_band       <= register_write & (index == INDEX_BAND);
            write_fft_shift  <= register_write & (index == INDEX_FFT_SHIFT);
            write_weight     <= register_write & (index == INDEX_WEIGHT);
            write_residual   <= register_write & (index == INDEX_RESIDUAL);
            config_send      <= config_write;
        end
    end

    assign config_write = write_control | write_band | write_fft_shift | write_weight | write_residual;

    // ----------------------------------------------------------------------
    // Register file
    // ----------------------------------------------------------------------

    // The gates stay open in reset so that the gated registers see the reset with a
    // clock running, as they must in a simulation whose reset is low from time zero.
    assign in_reset = ~hrst_sync_n;

    dfp_clock_gate u_control_gate (
        .clk         (hclk),
        .enable      (write_control | in_reset),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    dfp_clock_gate u_irq_enable_gate (
        .clk         (hclk),
        .enable      (write_irq_enable | in_reset),
        .test_enable (scan_en),
        .gated_clk   (irq_enable_clk)
    );

    dfp_clock_gate u_band_gate (
        .clk         (hclk),
        .enable      (write_band | in_reset),
        .test_enable (scan_en),
        .gated_clk   (band_clk)
    );

    dfp_clock_gate u_fft_shift_gate (
        .clk         (hclk),
        .enable      (write_fft_shift | in_reset),
        .test_enable (scan_en),
        .gated_clk   (fft_shift_clk)
    );

    dfp_clock_gate u_weight_gate (
        .clk         (hclk),
        .enable      (write_weight | in_reset),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    dfp_clock_gate u_residual_gate (
        .clk         (hclk),
        .enable      (write_residual | in_reset),
        .test_enable (scan_en),
        .gated_clk   (residual_clk)
    );

    // CONTROL
    always_ff @(posedge control_clk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            enable <= 1'b0;
        end else begin
            enable <= hwdata[0];
        end
    end

    // IRQ_ENABLE
    always_ff @(posedge irq_enable_clk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            irq_enable <= 3'b000;
        end else begin
            irq_enable <= hwdata[2:0];
        end
    end

    // BAND
    always_ff @(posedge band_clk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            band_start <= 9'd0;
        end else begin
            band_start <= hwdata[8:0];
        end
    end

    // FFT_SHIFT
    always_ff @(posedge fft_shift_clk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            forward_shift <= 9'h1FF;
            inverse_shift <= 9'h1FF;
        end else begin
            forward_shift <= hwdata[8:0];
            inverse_shift <= hwdata[24:16];
        end
    end

    // WEIGHT
    always_ff @(posedge weight_clk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            weight_shift <= 5'd16;
            weight_floor <= 16'd1;
        end else begin
            weight_shift <= hwdata[4:0];
            weight_floor <= hwdata[31:16];
        end
    end

    // RESIDUAL
    always_ff @(posedge residual_clk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            residual_threshold <= 16'h2000;
        end else begin
            residual_threshold <= hwdata[15:0];
        end
    end

    // IRQ_STATUS, write one to clear
    assign irq_status_next = (irq_status & ~(write_irq_status ? hwdata[2:0] : 3'b000)) | event_set;

    always_ff @(posedge hclk or negedge hrst_sync_n) begin
        if (!hrst_sync_n) begin
            irq_status <= 3'b000;
            irq        <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq        <= |(irq_status & irq_enable);
        end
    end

    assign config_word = {residual_threshold, weight_floor, weight_shift,
                          inverse_shift, forward_shift, band_start, enable};

    // ----------------------------------------------------------------------
    // Read data
    // ----------------------------------------------------------------------

    // The read mux takes the next state of each register. A read whose address
    // phase ends with the data phase of a write then returns the written value.
    assign enable_next             = write_control    ? hwdata[0]     : enable;
    assign irq_enable_next         = write_irq_enable ? hwdata[2:0]   : irq_enable;
    assign band_start_next         = write_band       ? hwdata[8:0]   : band_start;
    assign forward_shift_next      = write_fft_shift  ? hwdata[8:0]   : forward_shift;
    assign inverse_shift_next      = write_fft_shift  ? hwdata[24:16] : inverse_shift;
    assign weight_shift_next       = write_weight     ? hwdata[4:0]   : weight_shift;
    assign weight_floor_next       = write_weight     ? hwdata[31:16] : weight_floor;
    assign residual_threshold_next = write_residual   ? hwdata[15:0]  : residual_threshold;

    // SENDING also covers the two cycles before the bridge sees the write
    assign sending = config_busy | config_send | config_write;

    always_comb begin
        case (index)
            INDEX_ID:         read_value = ID_VALUE;
            INDEX_CONTROL:    read_value = {31'd0, enable_next};
            INDEX_STATUS:     read_value = {29'd0, sending, core_ready, core_stopped};
            INDEX_IRQ_STATUS: read_value = {29'd0, irq_status_next};
            INDEX_IRQ_ENABLE: read_value = {29'd0, irq_enable_next};
            INDEX_BAND:       read_value = {23'd0, band_start_next};
            INDEX_FFT_SHIFT:  read_value = {7'd0, inverse_shift_next, 7'd0, forward_shift_next};
            INDEX_WEIGHT:     read_value = {weight_floor_next, 11'd0, weight_shift_next};
            INDEX_RESIDUAL:   read_value = {16'd0, residual_threshold_next};
            default:          read_value = 32'd0;
        endcase
    end

endmodule
