// --------------------------------------------------------------------------
// dfp_element.sv
// One hydrophone channel, hardened partition
// --------------------------------------------------------------------------

module dfp_element (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,

    input  logic        sample_write,
    input  logic        sample_trigger,
    input  logic [31:0] sample_word,
    output logic        sample_hold,

    input  logic        command_valid,
    input  logic [2:0]  command_op,
    input  logic [8:0]  band_start,
    input  logic [8:0]  forward_shift,
    input  logic [8:0]  inverse_shift,
    output logic        phase_done,

    input  logic        broadcast_valid,
    input  logic [63:0] broadcast_word,

    input  logic        transpose_valid,
    input  logic [7:0]  transpose_index,
    output logic [31:0] transpose_data,

    output logic [8:0]  peak_lag,
    output logic [31:0] peak_power,
    output logic [15:0] peak_to_mean,
    output logic        overflow
);

    localparam logic [2:0] OP_LOAD = 3'd1;

    // Scan insertion connects the chains
    assign scan_out = 2'b00;

    // ----------------------------------------------------------------------
    // Free-running input registers
    // ----------------------------------------------------------------------

    logic        sample_write_q;
    logic        sample_trigger_q;
    logic [31:0] sample_word_q;
    logic        command_valid_q;
    logic [2:0]  command_op_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_write_q   <= 1'b0;
            sample_trigger_q <= 1'b0;
            command_valid_q  <= 1'b0;
            command_op_q     <= 3'd0;
        end else begin
            sample_write_q   <= sample_write;
            sample_trigger_q <= sample_trigger;
            command_valid_q  <= command_valid;
            command_op_q     <= command_op;
        end
    end

    always_ff @(posedge clk) begin
        sample_word_q <= sample_word;
    end

    // ----------------------------------------------------------------------
    // Engine clock gating
    // ----------------------------------------------------------------------

    // clock_on is loaded from the command pin itself. The engine's first
    // gated edge then still finds the command in command_valid_q.
    // It resets to 1 so that the engine and bank registers see clock edges
    // in reset. A reset that is low from time zero has no falling edge, and
    // those registers would otherwise keep their power-up values.
    logic clock_on;
    logic engine_clk;
    logic bank_clk;
    logic phase_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clock_on <= 1'b1;
        end else begin
            clock_on <= command_valid || command_valid_q || (clock_on && phase_active);
        end
    end

    dfp_clock_gate u_engine_clock_gate (
        .clk         (clk),
        .enable      (clock_on),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    dfp_clock_gate u_bank_clock_gate (
        .clk         (clk),
        .enable      (clock_on),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // ----------------------------------------------------------------------
    // Engine input registers
    // ----------------------------------------------------------------------

    logic [8:0]  band_start_q;
    logic [8:0]  forward_shift_q;
    logic [8:0]  inverse_shift_q;
    logic        broadcast_valid_q;
    logic [63:0] broadcast_word_q;
    logic        transpose_valid_q;
    logic [7:0]  transpose_index_q;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            band_start_q      <= 9'd0;
            forward_shift_q   <= 9'd0;
            inverse_shift_q   <= 9'd0;
            broadcast_valid_q <= 1'b0;
            transpose_valid_q <= 1'b0;
            transpose_index_q <= 8'd0;
        end else begin
            band_start_q      <= band_start;
            forward_shift_q   <= forward_shift;
            inverse_shift_q   <= inverse_shift;
            broadcast_valid_q <= broadcast_valid;
            transpose_valid_q <= transpose_valid;
            transpose_index_q <= transpose_index;
        end
    end

    always_ff @(posedge engine_clk) begin
        broadcast_word_q <= broadcast_word;
    end

    // ----------------------------------------------------------------------
    // Capture buffer
    // ----------------------------------------------------------------------

    logic        load_start;
    logic        capture_enable;
    logic        capture_write;
    logic [8:0]  capture_address;
    logic [31:0] capture_write_data;
    logic [31:0] capture_read_data;
    logic        load_valid;
    logic [8:0]  load_index;
    logic [31:0] load_word;
    logic        capture_hold;

    assign load_start = command_valid_q && (command_op_q == OP_LOAD);

    dfp_capture u_capture (
        .clk                (clk),
        .rst_n              (rst_n),
        .sample_write       (sample_write_q),
        .sample_trigger     (sample_trigger_q),
        .sample_word        (sample_word_q),
        .load_start         (load_start),
        .capture_enable     (capture_enable),
        .capture_write      (capture_write),
        .capture_address    (capture_address),
        .capture_write_data (capture_write_data),
        .capture_read_data  (capture_read_data),
        .load_valid         (load_valid),
        .load_index         (load_index),
        .load_word          (load_word),
        .sample_hold        (capture_hold)
    );

    dfp_sram_512x32 u_capture_ram (
        .clk        (clk),
        .enable     (capture_enable),
        .write      (capture_write),
        .address    (capture_address),
        .write_data (capture_write_data),
        .write_mask (32'hFFFF_FFFF),
        .read_data  (capture_read_data)
    );

    // ----------------------------------------------------------------------
    // Sequencing and addresses
    // ----------------------------------------------------------------------

    logic        mode_load;
    logic        mode_fft;
    logic        mode_mult;
    logic        mode_handoff;
    logic        mode_ifft;
    logic        control_done;
    logic        op_valid;
    logic        op_second;
    logic        op_bank;
    logic        op_scale;
    logic        op_inband;
    logic        peak_start;
    logic        peak_read;
    logic        peak_bank;
    logic [1:0]  control_enable;
    logic [1:0]  control_write;
    logic [7:0]  control_address0;
    logic [7:0]  control_address1;
    logic        peak_result_valid;

    dfp_fft_control u_fft_control (
        .clk               (engine_clk),
        .rst_n             (rst_n),
        .command_valid     (command_valid_q),
        .command_op        (command_op_q),
        .band_start        (band_start_q),
        .forward_shift     (forward_shift_q),
        .inverse_shift     (inverse_shift_q),
        .broadcast_valid   (broadcast_valid_q),
        .load_valid        (load_valid),
        .load_index        (load_index),
        .peak_result_valid (peak_result_valid),
        .mode_load         (mode_load),
        .mode_fft          (mode_fft),
        .mode_mult         (mode_mult),
        .mode_handoff      (mode_handoff),
        .mode_ifft         (mode_ifft),
        .phase_active      (phase_active),
        .phase_done        (control_done),
        .op_valid          (op_valid),
        .op_second         (op_second),
        .op_bank           (op_bank),
        .op_scale          (op_scale),
        .op_inband         (op_inband),
        .peak_start        (peak_start),
        .peak_read         (peak_read),
        .peak_bank         (peak_bank),
        .bank_enable       (control_enable),
        .bank_write        (control_write),
        .bank_address0     (control_address0),
        .bank_address1     (control_address1)
    );

    // ----------------------------------------------------------------------
    // Butterfly
    // ----------------------------------------------------------------------

    logic [31:0] bank0_read_data;
    logic [31:0] bank1_read_data;
    logic [31:0] bank0_write_data;
    logic [31:0] bank1_write_data;
    logic        engine_overflow;

    dfp_butterfly u_butterfly (
        .clk            (engine_clk),
        .rst_n          (rst_n),
        .mode_fft       (mode_fft),
        .mode_mult      (mode_mult),
        .mode_ifft      (mode_ifft),
        .overflow_clear (load_start),
        .broadcast_word (broadcast_word_q),
        .op_valid       (op_valid),
        .op_second      (op_second),
        .op_bank        (op_bank),
        .op_scale       (op_scale),
        .op_inband      (op_inband),
        .bank0_data     (bank0_read_data),
        .bank1_data     (bank1_read_data),
        .load_valid     (load_valid && mode_load),
        .load_word      (load_word),
        .write_data0    (bank0_write_data),
        .write_data1    (bank1_write_data),
        .overflow       (engine_overflow)
    );

    // ----------------------------------------------------------------------
    // Transpose port
    // ----------------------------------------------------------------------

    logic       transpose_enable;
    logic [7:0] transpose_address;

    dfp_transpose_port u_transpose_port (
        .clk             (engine_clk),
        .rst_n           (rst_n),
        .transpose_valid (transpose_valid_q && mode_handoff),
        .transpose_index (transpose_index_q),
        .band_start      (band_start_q),
        .read_enable     (transpose_enable),
        .read_address    (transpose_address),
        .bank0_data      (bank0_read_data),
        .bank1_data      (bank1_read_data),
        .transpose_data  (transpose_data)
    );

    // ----------------------------------------------------------------------
    // Spectrum banks
    // ----------------------------------------------------------------------

    // HANDOFF owns the banks from the element input register straight to
    // the macro, one edge sooner than the bank port registers allow.
    logic       bank0_enable;
    logic       bank1_enable;
    logic       bank0_write;
    logic       bank1_write;
    logic [7:0] bank0_address;
    logic [7:0] bank1_address;

    assign bank0_enable  = mode_handoff ? transpose_enable  : control_enable[0];
    assign bank1_enable  = mode_handoff ? transpose_enable  : control_enable[1];
    assign bank0_write   = mode_handoff ? 1'b0              : control_write[0];
    assign bank1_write   = mode_handoff ? 1'b0              : control_write[1];
    assign bank0_address = mode_handoff ? transpose_address : control_address0;
    assign bank1_address = mode_handoff ? transpose_address : control_address1;

    dfp_sram_256x32 u_bank_ram0 (
        .clk        (bank_clk),
        .enable     (bank0_enable),
        .write      (bank0_write),
        .address    (bank0_address),
        .write_data (bank0_write_data),
        .write_mask (32'hFFFF_FFFF),
        .read_data  (bank0_read_data)
    );

    dfp_sram_256x32 u_bank_ram1 (
        .clk        (bank_clk),
        .enable     (bank1_enable),
        .write      (bank1_write),
        .address    (bank1_address),
        .write_data (bank1_write_data),
        .write_mask (32'hFFFF_FFFF),
        .read_data  (bank1_read_data)
    );

    // ----------------------------------------------------------------------
    // Peak search
    // ----------------------------------------------------------------------

    logic [8:0]  result_lag;
    logic [31:0] result_power;
    logic [15:0] result_to_mean;

    dfp_peak u_peak (
        .clk          (engine_clk),
        .rst_n        (rst_n),
        .start        (peak_start),
        .read_valid   (peak_read),
        .read_bank    (peak_bank),
        .bank0_data   (bank0_read_data),
        .bank1_data   (bank1_read_data),
        .result_valid (peak_result_valid),
        .peak_lag     (result_lag),
        .peak_power   (result_power),
        .peak_to_mean (result_to_mean)
    );

    // ----------------------------------------------------------------------
    // Output registers
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_hold <= 1'b0;
            phase_done  <= 1'b0;
        end else begin
            sample_hold <= capture_hold;
            phase_done  <= control_done;
        end
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_lag     <= 9'd0;
            peak_power   <= 32'd0;
            peak_to_mean <= 16'd0;
            overflow     <= 1'b0;
        end else begin
            peak_lag     <= result_lag;
            peak_power   <= result_power;
            peak_to_mean <= result_to_mean;
            overflow     <= engine_overflow;
        end
    end

endmodule
