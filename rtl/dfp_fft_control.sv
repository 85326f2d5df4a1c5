// --------------------------------------------------------------------------
// dfp_fft_control.sv
// Phase sequencing and bank address generation
// --------------------------------------------------------------------------

module dfp_fft_control (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        command_valid,
    input  logic [2:0]  command_op,
    input  logic [8:0]  band_start,
    input  logic [8:0]  forward_shift,
    input  logic [8:0]  inverse_shift,
    input  logic        broadcast_valid,
    input  logic        load_valid,
    input  logic [8:0]  load_index,
    input  logic        peak_result_valid,

    output logic        mode_load,
    output logic        mode_fft,
    output logic        mode_mult,
    output logic        mode_handoff,
    output logic        mode_ifft,
    output logic        phase_active,
    output logic        phase_done,

    output logic        op_valid,
    output logic        op_second,
    output logic        op_bank,
    output logic        op_scale,
    output logic        op_inband,

    output logic        peak_start,
    output logic        peak_read,
    output logic        peak_bank,

    output logic [1:0]  bank_enable,
    output logic [1:0]  bank_write,
    output logic [7:0]  bank_address0,
    output logic [7:0]  bank_address1
);

    localparam logic [2:0] OP_LOAD    = 3'd1;
    localparam logic [2:0] OP_FFT     = 3'd2;
    localparam logic [2:0] OP_MULT    = 3'd3;
    localparam logic [2:0] OP_HANDOFF = 3'd4;
    localparam logic [2:0] OP_IFFT    = 3'd5;
    localparam logic [2:0] OP_PEAK    = 3'd6;

    // Read-to-write distance of every butterfly and MULT pair, in edges. It
    // must match the butterfly pipeline and stay odd, so that writes fall
    // between the even-offset reads, and at most 9, so that a stage has
    // landed before the next one reads it.
    localparam int WRITE_DELAY = 9;

    // ----------------------------------------------------------------------
    // Phase register
    // ----------------------------------------------------------------------

    logic mode_peak;
    logic transform_active;
    logic last_write;
    logic peak_reading;

    assign transform_active = mode_fft | mode_ifft;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_load    <= 1'b0;
            mode_fft     <= 1'b0;
            mode_mult    <= 1'b0;
            mode_handoff <= 1'b0;
            mode_ifft    <= 1'b0;
            mode_peak    <= 1'b0;
            phase_active <= 1'b0;
            phase_done   <= 1'b0;
            peak_start   <= 1'b0;
        end else begin
            phase_done <= 1'b0;
            peak_start <= 1'b0;

            if (command_valid) begin
                mode_load    <= (command_op == OP_LOAD);
                mode_fft     <= (command_op == OP_FFT);
                mode_mult    <= (command_op == OP_MULT);
                mode_handoff <= (command_op == OP_HANDOFF);
                mode_ifft    <= (command_op == OP_IFFT);
                mode_peak    <= (command_op == OP_PEAK);
                phase_active <= (command_op >= OP_LOAD) && (command_op <= OP_PEAK);
                peak_start   <= (command_op == OP_PEAK);
            end else if (last_write || (mode_peak && peak_result_valid)) begin
                mode_load    <= 1'b0;
                mode_fft     <= 1'b0;
                mode_mult    <= 1'b0;
                mode_ifft    <= 1'b0;
                mode_peak    <= 1'b0;
                phase_active <= 1'b0;
                phase_done   <= 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Read side counters
    // ----------------------------------------------------------------------

    // The masks hold ones below the span bit h of the current stage
    logic [8:0] read_index;
    logic [3:0] read_stage;
    logic [8:0] read_mask;
    logic       read_fire;
    logic       transform_read;
    logic       mult_read;
    logic       peak_fire;

    assign transform_read = transform_active && broadcast_valid;
    assign mult_read      = mode_mult && broadcast_valid && !read_index[0];
    assign peak_fire      = mode_peak && peak_reading;
    assign read_fire      = transform_read || mult_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index   <= 9'd0;
            read_stage   <= 4'd0;
            read_mask    <= 9'd0;
            peak_reading <= 1'b0;
        end else if (command_valid) begin
            read_index   <= 9'd0;
            read_stage   <= 4'd0;
            read_mask    <= (command_op == OP_IFFT) ? 9'h0FF : 9'h000;
            peak_reading <= (command_op == OP_PEAK);
        end else if (transform_read) begin
            read_index <= {1'b0, read_index[7:0] + 8'd1};
            if (read_index[7:0] == 8'd255) begin
                read_stage <= read_stage + 4'd1;
                read_mask  <= mode_fft ? {read_mask[7:0], 1'b1} : {1'b0, read_mask[8:1]};
            end
        end else if ((mode_mult && broadcast_valid) || peak_fire) begin
            read_index <= read_index + 9'd1;
            if (read_index == 9'd511) begin
                peak_reading <= 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Write side counters
    // ----------------------------------------------------------------------

    logic [7:0] write_index;
    logic [3:0] write_stage;
    logic [8:0] write_mask;
    logic [WRITE_DELAY-1:0] issue_pipe;
    logic       write_due;

    assign write_due = issue_pipe[WRITE_DELAY-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_pipe <= '0;
        end else begin
            issue_pipe <= {issue_pipe[WRITE_DELAY-2:0], read_fire};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 8'd0;
            write_stage <= 4'd0;
            write_mask  <= 9'd0;
        end else if (command_valid) begin
            write_index <= 8'd0;
            write_stage <= 4'd0;
            write_mask  <= (command_op == OP_IFFT) ? 9'h0FF : 9'h000;
        end else if (write_due) begin
            write_index <= write_index + 8'd1;
            if (transform_active && write_index == 8'd255) begin
                write_stage <= write_stage + 4'd1;
                write_mask  <= mode_fft ? {write_mask[7:0], 1'b1} : {1'b0, write_mask[8:1]};
            end
        end
    end

    // ----------------------------------------------------------------------
    // Butterfly operand addresses
    // ----------------------------------------------------------------------

    // Operand a is the index with a zero inserted at the span bit
    function automatic logic [8:0] insert_zero(input logic [7:0] index, input logic [8:0] mask);
        logic [8:0] span;
        span = ~mask & {mask[7:0], 1'b1};
        return ({1'b0, index} & mask) | ({index, 1'b0} & ~mask & ~span);
    endfunction

    function automatic logic [8:0] span_bit(input logic [8:0] mask);
        return ~mask & {mask[7:0], 1'b1};
    endfunction

    function automatic logic [8:0] bitrev9(input logic [8:0] value);
        logic [8:0] reversed;
        for (int i = 0; i < 9; i++) begin
            reversed[i] = value[8-i];
        end
        return reversed;
    endfunction

    logic [8:0]  read_a;
    logic [8:0]  read_b;
    logic        read_a_bank;
    logic [8:0]  write_a;
    logic [8:0]  write_b;
    logic        write_a_bank;
    logic [8:0]  load_bin;
    logic [8:0]  band_offset;
    logic [15:0] forward_stages;
    logic [15:0] inverse_stages;

    assign read_a       = insert_zero(read_index[7:0], read_mask);
    assign read_b       = read_a | span_bit(read_mask);
    assign read_a_bank  = ^read_a;
    assign write_a      = insert_zero(write_index, write_mask);
    assign write_b      = write_a | span_bit(write_mask);
    assign write_a_bank = ^write_a;
    assign load_bin     = bitrev9(load_index);
    assign band_offset  = read_index - band_start;

    // Padded so that the stage count past the last stage selects a zero
    assign forward_stages = {7'd0, forward_shift};
    assign inverse_stages = {7'd0, inverse_shift};

    // ----------------------------------------------------------------------
    // Bank port registers
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable   <= 2'b00;
            bank_write    <= 2'b00;
            bank_address0 <= 8'd0;
            bank_address1 <= 8'd0;
            last_write    <= 1'b0;
        end else begin
            bank_enable <= 2'b00;
            bank_write  <= 2'b00;
            last_write  <= 1'b0;

            if (mode_load && load_valid) begin
                // LOAD sample write
                bank_enable   <= (^load_bin) ? 2'b10 : 2'b01;
                bank_write    <= 2'b11;
                bank_address0 <= load_bin[8:1];
                bank_address1 <= load_bin[8:1];
                last_write    <= (load_index == 9'd511);
            end else if (write_due && mode_mult) begin
                // MULT pair write
                bank_enable   <= 2'b11;
                bank_write    <= 2'b11;
                bank_address0 <= write_index;
                bank_address1 <= write_index;
                last_write    <= (write_index == 8'd255);
            end else if (write_due) begin
                // Butterfly write
                bank_enable   <= 2'b11;
                bank_write    <= 2'b11;
                bank_address0 <= write_a_bank ? write_b[8:1] : write_a[8:1];
                bank_address1 <= write_a_bank ? write_a[8:1] : write_b[8:1];
                last_write    <= (write_stage == 4'd8) && (write_index == 8'd255);
            end else if (mult_read) begin
                // MULT pair read
                bank_enable   <= 2'b11;
                bank_address0 <= read_index[8:1];
                bank_address1 <= read_index[8:1];
            end else if (transform_read) begin
                // Butterfly read
                bank_enable   <= 2'b11;
                bank_address0 <= read_a_bank ? read_b[8:1] : read_a[8:1];
                bank_address1 <= read_a_bank ? read_a[8:1] : read_b[8:1];
            end else if (peak_fire) begin
                // PEAK read
                bank_enable   <= (^read_index) ? 2'b10 : 2'b01;
                bank_address0 <= read_index[8:1];
                bank_address1 <= read_index[8:1];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Operation tags for the butterfly and PEAK
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid  <= 1'b0;
            op_second <= 1'b0;
            op_bank   <= 1'b0;
            op_scale  <= 1'b0;
            op_inband <= 1'b0;
            peak_read <= 1'b0;
            peak_bank <= 1'b0;
        end else begin
            op_valid  <= transform_read || (mode_mult && broadcast_valid);
            op_second <= mode_mult && read_index[0];
            op_bank   <= mode_mult ? ^read_index : read_a_bank;
            op_scale  <= mode_fft  ? forward_stages[read_stage] :
                         mode_ifft ? inverse_stages[read_stage] : 1'b0;
            op_inband <= !band_offset[8];
            peak_read <= peak_fire;
            peak_bank <= ^read_index;
        end
    end

endmodule
