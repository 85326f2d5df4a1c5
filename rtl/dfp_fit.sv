// --------------------------------------------------------------------------
// dfp_fit.sv
// Phase unwrap and weighted line fit per baseline
// --------------------------------------------------------------------------

module dfp_fit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic [15:0]  weight_floor,
    input  logic [15:0]  residual_threshold,
    output logic         done,
    output logic [2:0]   pw_enable,
    output logic [7:0]   pw_address,
    input  logic [63:0]  pw_data0,
    input  logic [63:0]  pw_data1,
    input  logic [63:0]  pw_data2,
    output logic         result_valid,
    output logic [2:0]   result_baseline,
    output logic         result_no_fit,
    output logic [8:0]   result_count,
    output logic [15:0]  result_intercept,
    output logic [31:0]  result_slope
);

    // ----------------------------------------------------------------------
    // Sequencer
    // ----------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE,
        READ,
        DRAIN,
        PRODUCT,
        CHECK,
        DIVIDE,
        RESULT,
        FINISH
    } state_t;

    state_t      state;
    logic [2:0]  baseline;
    logic        second_pass;
    logic [7:0]  read_index;
    logic        pass_start;
    logic        product_start;
    logic        divide_start;
    logic        accumulate_finished;
    logic        product_done;
    logic        divide_done;
    logic        det_zero;
    logic [8:0]  bin_count;
    logic [31:0] intercept;
    logic [31:0] slope;
    logic [31:0] intercept_quotient;
    logic [31:0] slope_quotient;

    logic [1:0] memory;
    logic       upper_half;

    assign memory     = baseline[2:1];
    assign upper_half = baseline[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= IDLE;
            baseline         <= '0;
            second_pass      <= 1'b0;
            read_index       <= '0;
            pass_start       <= 1'b0;
            product_start    <= 1'b0;
            divide_start     <= 1'b0;
            intercept        <= '0;
            slope            <= '0;
            result_valid     <= 1'b0;
            result_baseline  <= '0;
            result_no_fit    <= 1'b0;
            result_count     <= '0;
            result_intercept <= '0;
            result_slope     <= '0;
            done             <= 1'b0;
        end else begin
            pass_start    <= 1'b0;
            product_start <= 1'b0;
            divide_start  <= 1'b0;
            result_valid  <= 1'b0;
            done          <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state       <= READ;
                        baseline    <= '0;
                        second_pass <= 1'b0;
                        read_index  <= '0;
                        pass_start  <= 1'b1;
                    end
                end
                READ: begin
                    read_index <= read_index + 8'd1;
                    if (read_index == 8'd255) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (accumulate_finished) begin
                        state         <= PRODUCT;
                        product_start <= 1'b1;
                    end
                end
                PRODUCT: begin
                    if (product_done) begin
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    if (det_zero) begin
                        state <= RESULT;
                    end else begin
                        state        <= DIVIDE;
                        divide_start <= 1'b1;
                    end
                end
                DIVIDE: begin
                    if (divide_done) begin
                        intercept <= intercept_quotient;
                        slope     <= slope_quotient;
                        if (second_pass) begin
                            state <= RESULT;
                        end else begin
                            state       <= READ;
                            second_pass <= 1'b1;
                            read_index  <= '0;
                            pass_start  <= 1'b1;
                        end
                    end
                end
                RESULT: begin
                    result_valid     <= 1'b1;
                    result_baseline  <= baseline;
                    result_no_fit    <= det_zero;
                    result_count     <= bin_count;
                    result_intercept <= det_zero ? 16'd0 : intercept[15:0];
                    result_slope     <= det_zero ? 32'd0 : slope;
                    if (baseline == 3'd5) begin
                        state <= FINISH;
                    end else begin
                        state       <= READ;
                        baseline    <= baseline + 3'd1;
                        second_pass <= 1'b0;
                        read_index  <= '0;
                        pass_start  <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                    done  <= 1'b1;
                end
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Phase/weight read
    // ----------------------------------------------------------------------

    // Read data of memories 0 and 1 is sampled three edges after the request.
    // Memory 2 sits in the south band and its data passes two more registers,
    // so its bins arrive two edges later.
    logic       read_valid [5];
    logic       read_last  [5];

    // The memory's pins take the core reset at a clock edge, so that an
    // assertion of rst_n between two edges never moves them inside the
    // macro's setup and hold window.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pw_enable  <= '0;
            pw_address <= '0;
        end else begin
            pw_enable  <= (state == READ) ? 3'(1 << memory) : 3'd0;
            pw_address <= read_index;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 5; s++) begin
                read_valid[s] <= 1'b0;
                read_last[s]  <= 1'b0;
            end
        end else begin
            read_valid[0] <= state == READ;
            read_last[0]  <= state == READ && read_index == 8'd255;
            for (int s = 1; s < 5; s++) begin
                read_valid[s] <= read_valid[s-1];
                read_last[s]  <= read_last[s-1];
            end
        end
    end

    logic [31:0] south_word [2];

    always_ff @(posedge clk) begin
        south_word[0] <= upper_half ? pw_data2[63:32] : pw_data2[31:0];
        south_word[1] <= south_word[0];
    end

    // Word select
    // The baseline register fans out across the fit, so the word select is
    // decoded into its own one-hot register. It follows the baseline one edge
    // later, and the first bin of a pass arrives three edges after READ.
    logic [4:0]  word_select;
    logic        arrive;
    logic        arrive_last;
    logic [31:0] arrive_word;

    always_ff @(posedge clk) begin
        word_select[0] <= memory == 2'd0 && !upper_half;
        word_select[1] <= memory == 2'd0 && upper_half;
        word_select[2] <= memory == 2'd1 && !upper_half;
        word_select[3] <= memory == 2'd1 && upper_half;
        word_select[4] <= memory == 2'd2;
    end

    always_comb begin
        arrive_word = (pw_data0[31:0]  & {32{word_select[0]}})
                    | (pw_data0[63:32] & {32{word_select[1]}})
                    | (pw_data1[31:0]  & {32{word_select[2]}})
                    | (pw_data1[63:32] & {32{word_select[3]}})
                    | (south_word[1]   & {32{word_select[4]}});
        if (memory == 2'd2) begin
            arrive      = read_valid[4];
            arrive_last = read_last[4];
        end else begin
            arrive      = read_valid[2];
            arrive_last = read_last[2];
        end
    end

    // ----------------------------------------------------------------------
    // Bin register
    // ----------------------------------------------------------------------

    // The selected word is registered once before the weight floor's compare,
    // because the select spans band F.
    logic        word_valid;
    logic        word_last;
    logic [7:0]  word_index;
    logic [31:0] word_data;
    logic        bin_valid;
    logic        bin_last;
    logic        bin_kept;
    logic [7:0]  bin_index;
    logic [15:0] bin_phase;
    logic [7:0]  bin_fit_weight;
    logic [7:0]  arrive_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid   <= 1'b0;
            word_last    <= 1'b0;
            bin_valid    <= 1'b0;
            bin_last     <= 1'b0;
            arrive_index <= '0;
        end else begin
            word_valid <= arrive;
            word_last  <= arrive_last;
            bin_valid  <= word_valid;
            bin_last   <= word_last;
            if (pass_start) begin
                arrive_index <= '0;
            end else if (arrive) begin
                arrive_index <= arrive_index + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        word_index     <= arrive_index;
        word_data      <= arrive_word;
        bin_kept       <= word_data[31:16] >= weight_floor;
        bin_index      <= word_index;
        bin_phase      <= word_data[15:0];
        bin_fit_weight <= word_data[31:24];
    end

    // ----------------------------------------------------------------------
    // Unwrap recurrence
    // ----------------------------------------------------------------------

    // The low half of the reference value always equals the reference phase,
    // so it stands for P, the low half of u(i) is p(i), and the high half
    // moves by the carry out of P + (p(i) - P) minus the step's sign. This
    // keeps the loop to a 16-bit compare and an 8-bit add.
    logic [23:0] reference_value;
    logic [15:0] phase_step;
    logic        phase_wrap;
    logic [7:0]  value_high;
    logic [23:0] unwrapped;

    assign phase_step = bin_phase - reference_value[15:0];
    assign phase_wrap = bin_phase < reference_value[15:0];
    assign value_high = reference_value[23:16] + {{7{phase_step[15] & !phase_wrap}}, phase_step[15] ^ phase_wrap};
    assign unwrapped  = {value_high, bin_phase};

    always_ff @(posedge clk) begin
        if (pass_start) begin
            reference_value <= '0;
        end else if (bin_valid && bin_kept) begin
            reference_value <= unwrapped;
        end
    end

    // Slope times index
    // The running sum of the slope is kept as two 16-bit halves. The high
    // half takes the low half's carry one bin late, so it runs one bin behind
    // and starts at minus the slope's high half. The sum for a bin is then
    // ready one cycle after that bin, in slope_index_high and
    // slope_index_low_late.
    logic [15:0] slope_index_low;
    logic        slope_index_carry;
    logic [15:0] slope_index_high;
    logic [15:0] slope_index_low_late;
    logic [16:0] slope_low_total;

    assign slope_low_total = {1'b0, slope_index_low} + {1'b0, slope[15:0]};

    always_ff @(posedge clk) begin
        if (pass_start) begin
            slope_index_low      <= '0;
            slope_index_carry    <= 1'b0;
            slope_index_high     <= -slope[31:16];
            slope_index_low_late <= '0;
        end else if (bin_valid) begin
            slope_index_low      <= slope_low_total[15:0];
            slope_index_carry    <= slope_low_total[16];
            slope_index_high     <= slope_index_high + slope[31:16] + {15'd0, slope_index_carry};
            slope_index_low_late <= slope_index_low;
        end
    end

    logic        unwrap_valid;
    logic        unwrap_last;
    logic        unwrap_kept;
    logic [7:0]  unwrap_index;
    logic [7:0]  unwrap_fit_weight;
    logic [23:0] unwrap_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unwrap_valid <= 1'b0;
            unwrap_last  <= 1'b0;
        end else begin
            unwrap_valid <= bin_valid;
            unwrap_last  <= bin_last;
        end
    end

    always_ff @(posedge clk) begin
        unwrap_kept       <= bin_kept;
        unwrap_index      <= bin_index;
        unwrap_fit_weight <= bin_fit_weight;
        unwrap_value      <= unwrapped;
    end

    // ----------------------------------------------------------------------
    // Fitted line
    // ----------------------------------------------------------------------

    logic        line_valid;
    logic        line_last;
    logic        line_kept;
    logic [7:0]  line_index;
    logic [7:0]  line_fit_weight;
    logic [23:0] line_value;
    logic [23:0] line_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_valid <= 1'b0;
            line_last  <= 1'b0;
        end else begin
            line_valid <= unwrap_valid;
            line_last  <= unwrap_last;
        end
    end

    always_ff @(posedge clk) begin
        line_kept       <= unwrap_kept;
        line_index      <= unwrap_index;
        line_fit_weight <= unwrap_fit_weight;
        line_value      <= unwrap_value;
        line_offset     <= intercept[23:0] + {slope_index_high, slope_index_low_late[15:8]};
    end

    // ----------------------------------------------------------------------
    // Residual compare
    // ----------------------------------------------------------------------

    logic        residual_valid;
    logic        residual_last;
    logic        residual_kept;
    logic [23:0] residual;
    logic [24:0] residual_margin;
    logic        residual_pass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual_valid <= 1'b0;
            residual_last  <= 1'b0;
        end else begin
            residual_valid <= line_valid;
            residual_last  <= line_last;
        end
    end

    always_ff @(posedge clk) begin
        residual_kept <= line_kept;
        residual      <= line_value - line_offset;
    end

    assign residual_margin = {residual[23], residual} + {9'd0, residual_threshold};

    always_comb begin
        if (residual[23]) begin
            residual_pass = !residual_margin[24];
        end else begin
            residual_pass = residual <= {8'd0, residual_threshold};
        end
    end

    // Accumulator enables, one per product stage
    logic enter      [7];
    logic enter_last [7];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 7; s++) begin
                enter[s]      <= 1'b0;
                enter_last[s] <= 1'b0;
            end
        end else begin
            enter[0]      <= residual_valid && residual_kept && (!second_pass || residual_pass);
            enter_last[0] <= residual_last;
            for (int s = 1; s < 7; s++) begin
                enter[s]      <= enter[s-1];
                enter_last[s] <= enter_last[s-1];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Product pipeline
    // ----------------------------------------------------------------------

    // Every product is built from two-bit digits and summed in pairs, so that
    // no stage holds more than one carry chain. The weighted index-value
    // product is taken as (f u) i rather than (f i) u for the same reason.
    logic        [7:0]  weight_stage [3];
    logic        [7:0]  index_stage  [5];
    logic signed [25:0] weight_value_part [4];
    logic        [9:0]  weight_index_part [4];

    always_ff @(posedge clk) begin
        weight_stage[0] <= line_fit_weight;
        index_stage[0]  <= line_index;
        for (int q = 0; q < 4; q++) begin
            weight_value_part[q] <= $signed(line_value) * $signed({1'b0, line_fit_weight[2*q +: 2]});
            weight_index_part[q] <= line_fit_weight * line_index[2*q +: 2];
        end
    end

    logic signed [27:0] weight_value_half [2];
    logic        [11:0] weight_index_half [2];

    always_ff @(posedge clk) begin
        weight_stage[1] <= weight_stage[0];
        index_stage[1]  <= index_stage[0];
        for (int h = 0; h < 2; h++) begin
            weight_value_half[h] <= {{2{weight_value_part[2*h][25]}}, weight_value_part[2*h]}
                                  + {weight_value_part[2*h+1], 2'd0};
            weight_index_half[h] <= {2'd0, weight_index_part[2*h]} + {weight_index_part[2*h+1], 2'd0};
        end
    end

    logic signed [31:0] weight_value;
    logic        [15:0] weight_index;

    // The terms are zeroed here for bins that are not entered, so that the
    // enables stay off the accumulators' carry chains. Only the sums read them.
    always_ff @(posedge clk) begin
        index_stage[2] <= index_stage[1];
        if (enter[0]) begin
            weight_stage[2] <= weight_stage[1];
            weight_value    <= {{4{weight_value_half[0][27]}}, weight_value_half[0]} + {weight_value_half[1], 4'd0};
            weight_index    <= {4'd0, weight_index_half[0]} + {weight_index_half[1], 4'd0};
        end else begin
            weight_stage[2] <= '0;
            weight_value    <= '0;
            weight_index    <= '0;
        end
    end

    // Each digit product of the value is a select of 0, v, 2v or 3v, so that
    // its stage holds no carry chain. 3v is formed ahead of it over two
    // stages, the low 17 bits in the first and the rest in the second.
    logic signed [31:0] weight_value_delay  [2];
    logic        [15:0] weight_index_delay  [2];
    logic        [17:0] weight_value_triple_low;
    logic signed [33:0] weight_value_triple;

    always_ff @(posedge clk) begin
        index_stage[3]          <= index_stage[2];
        weight_value_delay[0]   <= weight_value;
        weight_index_delay[0]   <= weight_index;
        weight_value_triple_low <= {1'b0, weight_value[16:0]} + {1'b0, weight_value[15:0], 1'b0};
    end

    always_ff @(posedge clk) begin
        index_stage[4]        <= index_stage[3];
        weight_value_delay[1] <= weight_value_delay[0];
        weight_index_delay[1] <= weight_index_delay[0];
        weight_value_triple   <= {{{2{weight_value_delay[0][31]}}, weight_value_delay[0][31:17]}
                                  + {weight_value_delay[0][31], weight_value_delay[0][31:16]}
                                  + {16'd0, weight_value_triple_low[17]},
                                  weight_value_triple_low[16:0]};
    end

    logic signed [33:0] weight_index_value_part [4];
    logic        [17:0] weight_square_part [4];

    always_ff @(posedge clk) begin
        for (int q = 0; q < 4; q++) begin
            case (index_stage[4][2*q +: 2])
                2'd0:    weight_index_value_part[q] <= '0;
                2'd1:    weight_index_value_part[q] <= {{2{weight_value_delay[1][31]}}, weight_value_delay[1]};
                2'd2:    weight_index_value_part[q] <= {weight_value_delay[1][31], weight_value_delay[1], 1'b0};
                default: weight_index_value_part[q] <= weight_value_triple;
            endcase
            weight_square_part[q] <= weight_index_delay[1] * index_stage[4][2*q +: 2];
        end
    end

    logic signed [35:0] weight_index_value_half [2];
    logic        [19:0] weight_square_half [2];

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            weight_index_value_half[h] <= {{2{weight_index_value_part[2*h][33]}}, weight_index_value_part[2*h]}
                                        + {weight_index_value_part[2*h+1], 2'd0};
            weight_square_half[h]      <= {2'd0, weight_square_part[2*h]} + {weight_square_part[2*h+1], 2'd0};
        end
    end

    logic        [23:0] weight_square;
    logic signed [39:0] weight_index_value;

    always_ff @(posedge clk) begin
        if (enter[5]) begin
            weight_square      <= {4'd0, weight_square_half[0]} + {weight_square_half[1], 4'd0};
            weight_index_value <= {{4{weight_index_value_half[0][35]}}, weight_index_value_half[0]}
                                + {weight_index_value_half[1], 4'd0};
        end else begin
            weight_square      <= '0;
            weight_index_value <= '0;
        end
    end

    // ----------------------------------------------------------------------
    // Accumulators
    // ----------------------------------------------------------------------

    logic [15:0] sum_weight;
    logic [23:0] sum_index;
    logic [31:0] sum_square;
    logic [39:0] sum_value;
    logic [47:0] sum_index_value;
    logic [11:0] sum_index_low;
    logic [15:0] sum_square_low;
    logic [19:0] sum_value_low;
    logic [15:0] sum_index_value_low;
    logic [11:0] sum_index_high;
    logic [15:0] sum_square_high;
    logic [19:0] sum_value_high;
    logic [15:0] sum_index_value_middle;
    logic [15:0] sum_index_value_high;
    logic        sum_index_carry;
    logic        sum_square_carry;
    logic        sum_value_carry;
    logic        sum_index_value_carry_low;
    logic        sum_index_value_carry_middle;
    logic [12:0] index_low_total;
    logic [16:0] square_low_total;
    logic [20:0] value_low_total;
    logic [16:0] index_value_low_total;
    logic [16:0] index_value_middle_total;
    logic        flush;

    // Every sum is split into parts of 12 to 20 bits, and each part takes the
    // carry of the part below one cycle late. Two cycles after the last bin
    // every sum is whole.
    assign index_low_total          = {1'b0, sum_index_low} + {1'b0, weight_index[11:0]};
    assign square_low_total         = {1'b0, sum_square_low} + {1'b0, weight_square[15:0]};
    assign value_low_total          = {1'b0, sum_value_low} + {1'b0, weight_value[19:0]};
    assign index_value_low_total    = {1'b0, sum_index_value_low} + {1'b0, weight_index_value[15:0]};
    assign index_value_middle_total = {1'b0, sum_index_value_middle} + {1'b0, weight_index_value[31:16]}
                                    + {16'd0, sum_index_value_carry_low};
    assign sum_index                = {sum_index_high, sum_index_low};
    assign sum_square               = {sum_square_high, sum_square_low};
    assign sum_value                = {sum_value_high, sum_value_low};
    assign sum_index_value          = {sum_index_value_high, sum_index_value_middle, sum_index_value_low};

    always_ff @(posedge clk) begin
        if (pass_start) begin
            sum_weight                   <= '0;
            sum_index_low                <= '0;
            sum_index_high               <= '0;
            sum_index_carry              <= 1'b0;
            sum_square_low               <= '0;
            sum_square_high              <= '0;
            sum_square_carry             <= 1'b0;
            sum_value_low                <= '0;
            sum_value_high               <= '0;
            sum_value_carry              <= 1'b0;
            sum_index_value_low          <= '0;
            sum_index_value_middle       <= '0;
            sum_index_value_high         <= '0;
            sum_index_value_carry_low    <= 1'b0;
            sum_index_value_carry_middle <= 1'b0;
            bin_count                    <= '0;
        end else begin
            if (enter[1]) begin
                bin_count <= bin_count + 9'd1;
            end
            sum_weight <= sum_weight + {8'd0, weight_stage[2]};

            sum_index_low    <= index_low_total[11:0];
            sum_index_carry  <= index_low_total[12];
            sum_index_high   <= sum_index_high + {8'd0, weight_index[15:12]} + {11'd0, sum_index_carry};

            sum_square_low   <= square_low_total[15:0];
            sum_square_carry <= square_low_total[16];
            sum_square_high  <= sum_square_high + {8'd0, weight_square[23:16]} + {15'd0, sum_square_carry};

            sum_value_low    <= value_low_total[19:0];
            sum_value_carry  <= value_low_total[20];
            sum_value_high   <= sum_value_high + {{8{weight_value[31]}}, weight_value[31:20]} + {19'd0, sum_value_carry};

            sum_index_value_low          <= index_value_low_total[15:0];
            sum_index_value_carry_low    <= index_value_low_total[16];
            sum_index_value_middle       <= index_value_middle_total[15:0];
            sum_index_value_carry_middle <= index_value_middle_total[16];
            sum_index_value_high         <= sum_index_value_high
                                          + {{8{weight_index_value[39]}}, weight_index_value[39:32]}
                                          + {15'd0, sum_index_value_carry_middle};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush               <= 1'b0;
            accumulate_finished <= 1'b0;
        end else begin
            flush               <= enter_last[6];
            accumulate_finished <= flush;
        end
    end

    // ----------------------------------------------------------------------
    // Solve
    // ----------------------------------------------------------------------

    logic [49:0] det_magnitude;
    logic        det_negative;
    logic        det_done;
    logic [74:0] slope_magnitude;
    logic        slope_negative;
    logic        slope_done;
    logic [74:0] intercept_magnitude;
    logic        intercept_negative;
    logic        intercept_done;

    // det = S0 S2 - S1 S1
    dfp_fit_product #(
        .WIDTH (50),
        .CHUNK (10)
    ) u_det (
        .clk                 (clk),
        .rst_n               (rst_n),
        .start               (product_start),
        .multiplicand_first  ({34'd0, sum_weight}),
        .multiplier_first    (sum_square),
        .multiplicand_second ({26'd0, sum_index}),
        .multiplier_second   ({8'd0, sum_index}),
        .done                (det_done),
        .negative            (det_negative),
        .magnitude           (det_magnitude)
    );

    // 256 (S0 T1 - S1 T0)
    dfp_fit_product #(
        .WIDTH (75),
        .CHUNK (15)
    ) u_slope (
        .clk                 (clk),
        .rst_n               (rst_n),
        .start               (product_start),
        .multiplicand_first  ({{19{sum_index_value[47]}}, sum_index_value, 8'd0}),
        .multiplier_first    ({16'd0, sum_weight}),
        .multiplicand_second ({{27{sum_value[39]}}, sum_value, 8'd0}),
        .multiplier_second   ({8'd0, sum_index}),
        .done                (slope_done),
        .negative            (slope_negative),
        .magnitude           (slope_magnitude)
    );

    // S2 T0 - S1 T1
    dfp_fit_product #(
        .WIDTH (75),
        .CHUNK (15)
    ) u_intercept (
        .clk                 (clk),
        .rst_n               (rst_n),
        .start               (product_start),
        .multiplicand_first  ({{35{sum_value[39]}}, sum_value}),
        .multiplier_first    (sum_square),
        .multiplicand_second ({{27{sum_index_value[47]}}, sum_index_value}),
        .multiplier_second   ({8'd0, sum_index}),
        .done                (intercept_done),
        .negative            (intercept_negative),
        .magnitude           (intercept_magnitude)
    );

    assign product_done = slope_done;

    always_ff @(posedge clk) begin
        if (product_done) begin
            det_zero <= det_magnitude == 50'd0;
        end
    end

    logic slope_divide_done;
    logic intercept_divide_done;

    dfp_divider u_slope_divider (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (divide_start),
        .numerator   (slope_magnitude[73:0]),
        .negative    (slope_negative),
        .denominator (det_magnitude[47:0]),
        .done        (slope_divide_done),
        .quotient    (slope_quotient)
    );

    dfp_divider u_intercept_divider (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (divide_start),
        .numerator   (intercept_magnitude[73:0]),
        .negative    (intercept_negative),
        .denominator (det_magnitude[47:0]),
        .done        (intercept_divide_done),
        .quotient    (intercept_quotient)
    );

    assign divide_done = slope_divide_done;

endmodule
