// --------------------------------------------------------------------------
// dfp_cross_spectrum.sv
// Baseline cross-spectra, phase and weight per bin
// --------------------------------------------------------------------------

module dfp_cross_spectrum #(
    parameter int LANES = 1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic [4:0]   weight_shift,
    output logic         done,
    output logic         transpose_valid,
    output logic [7:0]   transpose_index,
    input  logic [127:0] transpose_data,
    output logic         cal_enable,
    output logic [7:0]   cal_address,
    input  logic [47:0]  cal_data0,
    input  logic [47:0]  cal_data1,
    output logic [2:0]   pw_enable,
    output logic [7:0]   pw_address,
    output logic [63:0]  pw_write_data,
    output logic [63:0]  pw_write_mask
);

    localparam int SLOTS = 6 / LANES;

    // A tag at stage s was loaded s edges after its request, so the register
    // that it enables loads at edge s + 1.
    localparam int RECEIVE_STAGE  = 4;
    localparam int OPERAND_STAGE  = 5;
    localparam int CAL_READ_STAGE = 21;
    localparam int CAL_WORD_STAGE = 24;
    localparam int CAL_PICK_STAGE = 25;
    localparam int WRITE_STAGE    = 26;
    localparam int DEPTH          = WRITE_STAGE + 1;

    // Element pair of each baseline
    function automatic int first_element(int m);
        case (m)
            0, 1, 2: return 0;
            3, 4:    return 1;
            default: return 2;
        endcase
    endfunction

    function automatic int second_element(int m);
        case (m)
            0:       return 1;
            1, 3:    return 2;
            default: return 3;
        endcase
    endfunction

    // ----------------------------------------------------------------------
    // Bin and slot sequence
    // ----------------------------------------------------------------------

    logic       running;
    logic [2:0] slot;
    logic [7:0] bin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            slot    <= '0;
            bin     <= '0;
        end else if (start) begin
            running <= 1'b1;
            slot    <= '0;
            bin     <= '0;
        end else if (running) begin
            if (slot == 3'(SLOTS - 1)) begin
                slot <= '0;
                bin  <= bin + 8'd1;
                if (bin == 8'd255) begin
                    running <= 1'b0;
                end
            end else begin
                slot <= slot + 3'd1;
            end
        end
    end

    // Tag pipeline
    logic       tag_valid [DEPTH];
    logic [2:0] tag_slot  [DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < DEPTH; s++) begin
                tag_valid[s] <= 1'b0;
                tag_slot[s]  <= '0;
            end
        end else begin
            tag_valid[0] <= running;
            tag_slot[0]  <= slot;
            for (int s = 1; s < DEPTH; s++) begin
                tag_valid[s] <= tag_valid[s-1];
                tag_slot[s]  <= tag_slot[s-1];
            end
        end
    end

    logic receive_load;
    logic cal_read;
    logic cal_load;
    logic write_valid;

    assign receive_load = tag_valid[RECEIVE_STAGE]  && tag_slot[RECEIVE_STAGE]  == 3'd0;
    assign cal_read     = tag_valid[CAL_READ_STAGE] && tag_slot[CAL_READ_STAGE] == 3'd0;
    assign cal_load     = tag_valid[CAL_WORD_STAGE] && tag_slot[CAL_WORD_STAGE] == 3'd0;
    assign write_valid  = tag_valid[WRITE_STAGE];

    // ----------------------------------------------------------------------
    // Transpose request and receive register
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transpose_valid <= 1'b0;
            transpose_index <= '0;
        end else begin
            transpose_valid <= running && slot == 3'd0;
            if (running && slot == 3'd0) begin
                transpose_index <= bin;
            end
        end
    end

    logic [127:0] receive_word;

    always_ff @(posedge clk) begin
        if (receive_load) begin
            receive_word <= transpose_data;
        end
    end

    // ----------------------------------------------------------------------
    // Calibration read
    // ----------------------------------------------------------------------

    logic [95:0] cal_word;

    // The memory's pins take the core reset at a clock edge, so that an
    // assertion of rst_n between two edges never moves them inside the
    // macro's setup and hold window.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cal_enable  <= 1'b0;
            cal_address <= '0;
        end else begin
            cal_enable <= cal_read;
            if (start) begin
                cal_address <= '0;
            end else if (cal_enable) begin
                cal_address <= cal_address + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cal_load) begin
            cal_word <= {cal_data1, cal_data0};
        end
    end

    // ----------------------------------------------------------------------
    // Lanes
    // ----------------------------------------------------------------------

    logic [31:0] lane_word [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

        logic signed [15:0] first_re;
        logic signed [15:0] first_im;
        logic signed [15:0] second_re;
        logic signed [15:0] second_im;

        // Multiplier input register
        always_ff @(posedge clk) begin
            for (int k = 0; k < SLOTS; k++) begin
                if (tag_slot[OPERAND_STAGE] == 3'(k)) begin
                    {first_im, first_re}   <= receive_word[32 * first_element(lane + LANES * k) +: 32];
                    {second_im, second_re} <= receive_word[32 * second_element(lane + LANES * k) +: 32];
                end
            end
        end

        // Products re re, im im, im re and re im. Each is formed from the two bytes
        // of its second operand in one stage and summed in the next.
        logic signed [15:0] left  [4];
        logic signed [15:0] right [4];

        assign left[0]  = first_re;
        assign right[0] = second_re;
        assign left[1]  = first_im;
        assign right[1] = second_im;
        assign left[2]  = first_im;
        assign right[2] = second_re;
        assign left[3]  = first_re;
        assign right[3] = second_im;

        logic signed [23:0] part [4][2];

        always_ff @(posedge clk) begin
            for (int p = 0; p < 4; p++) begin
                part[p][0] <= left[p] * $signed({1'b0, right[p][7:0]});
                part[p][1] <= left[p] * $signed(right[p][15:8]);
            end
        end

        logic signed [31:0] product [4];

        always_ff @(posedge clk) begin
            for (int p = 0; p < 4; p++) begin
                product[p] <= {{8{part[p][0][23]}}, part[p][0]} + {part[p][1], 8'd0};
            end
        end

        // Cross-spectrum, also negated for the CORDIC pre-rotation
        logic signed [32:0] cross_re;
        logic signed [32:0] cross_im;
        logic signed [33:0] cross_re_negated;
        logic signed [33:0] cross_im_negated;

        always_ff @(posedge clk) begin
            cross_re         <= {product[0][31], product[0]} + {product[1][31], product[1]};
            cross_im         <= {product[2][31], product[2]} - {product[3][31], product[3]};
            cross_re_negated <= ~{{2{product[0][31]}}, product[0]} + ~{{2{product[1][31]}}, product[1]} + 34'd2;
            cross_im_negated <= {{2{product[3][31]}}, product[3]} - {{2{product[2][31]}}, product[2]};
        end

        logic [35:0] magnitude;
        logic [15:0] angle;

        dfp_cordic u_cordic (
            .clk          (clk),
            .c_re         (cross_re),
            .c_im         (cross_im),
            .c_re_negated (cross_re_negated),
            .c_im_negated (cross_im_negated),
            .magnitude    (magnitude),
            .angle        (angle)
        );

        // Calibration phase, one stage ahead of the write
        logic [15:0] cal_phase;
        logic [35:0] shifted;

        always_ff @(posedge clk) begin
            for (int k = 0; k < SLOTS; k++) begin
                if (tag_slot[CAL_PICK_STAGE] == 3'(k)) begin
                    cal_phase <= cal_word[48 * ((lane + LANES * k) / 3) + 16 * ((lane + LANES * k) % 3) +: 16];
                end
            end
        end

        assign shifted = magnitude >> weight_shift;

        assign lane_word[lane][15:0]  = angle - cal_phase;
        assign lane_word[lane][31:16] = (|shifted[35:16]) ? 16'hFFFF : shifted[15:0];

    end

    // ----------------------------------------------------------------------
    // Phase and weight write
    // ----------------------------------------------------------------------

    // With one lane every baseline is written alone under its half mask. With two
    // lanes the pair of slot k fills memory k, so the mask is always full.
    logic [2:0]  write_enable;
    logic [63:0] write_mask;

    always_comb begin
        write_enable = '0;
        write_mask   = '0;
        for (int k = 0; k < SLOTS; k++) begin
            if (tag_slot[WRITE_STAGE] == 3'(k)) begin
                write_enable = 3'(1 << ((LANES * k) / 2));
                for (int h = 0; h < 2; h++) begin
                    if (LANES == 2 || (k % 2) == h) begin
                        write_mask[32 * h +: 32] = '1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            pw_write_data[32 * h +: 32] <= lane_word[(LANES == 1) ? 0 : h];
        end
    end

    logic [7:0] write_bin;
    logic       last_write;

    // Phase/weight memory pins, reset at a clock edge as the calibration
    // read above
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pw_enable     <= '0;
            pw_address    <= '0;
            pw_write_mask <= '0;
        end else begin
            pw_enable <= write_valid ? write_enable : 3'd0;
            if (write_valid) begin
                pw_address    <= write_bin;
                pw_write_mask <= write_mask;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bin  <= '0;
            last_write <= 1'b0;
            done       <= 1'b0;
        end else begin
            last_write <= write_valid && tag_slot[WRITE_STAGE] == 3'(SLOTS - 1) && write_bin == 8'd255;
            done       <= last_write;
            if (start) begin
                write_bin <= '0;
            end else if (write_valid && tag_slot[WRITE_STAGE] == 3'(SLOTS - 1)) begin
                write_bin <= write_bin + 8'd1;
            end
        end
    end

endmodule
