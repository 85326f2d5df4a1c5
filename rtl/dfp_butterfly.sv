// --------------------------------------------------------------------------
// dfp_butterfly.sv
// Radix-2 butterfly and MULT datapath
// --------------------------------------------------------------------------

module dfp_butterfly (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        mode_fft,
    input  logic        mode_mult,
    input  logic        mode_ifft,
    input  logic        overflow_clear,

    input  logic [63:0] broadcast_word,
    input  logic        op_valid,
    input  logic        op_second,
    input  logic        op_bank,
    input  logic        op_scale,
    input  logic        op_inband,

    input  logic [31:0] bank0_data,
    input  logic [31:0] bank1_data,

    input  logic        load_valid,
    input  logic [31:0] load_word,

    output logic [31:0] write_data0,
    output logic [31:0] write_data1,
    output logic        overflow
);

    // ----------------------------------------------------------------------
    // Helpers
    // ----------------------------------------------------------------------

    function automatic logic [15:0] sat16(input logic signed [19:0] value);
        if (value > 20'sd32767) begin
            return 16'h7FFF;
        end else if (value < -20'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    function automatic logic saturates(input logic signed [19:0] value);
        return (value > 20'sd32767) || (value < -20'sd32768);
    endfunction

    function automatic logic signed [19:0] scale(input logic signed [19:0] value, input logic shift);
        logic signed [20:0] rounded;
        rounded = {value[19], value} + 21'sd1;
        return shift ? rounded[20:1] : value;
    endfunction

    // ----------------------------------------------------------------------
    // Coefficient and tag alignment
    // ----------------------------------------------------------------------

    // Coefficient and tags are delayed three edges to meet the bank read
    // data of their own operation.
    typedef struct packed {
        logic valid;
        logic second;
        logic bank;
        logic scale;
        logic inband;
    } op_tag_t;

    op_tag_t     tag_issue;
    op_tag_t     tag_address;
    op_tag_t     tag_read;
    logic [31:0] coefficient_issue;
    logic [31:0] coefficient_address;
    logic [31:0] coefficient_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_address <= '0;
            tag_read    <= '0;
        end else begin
            tag_address <= tag_issue;
            tag_read    <= tag_address;
        end
    end

    assign tag_issue = {op_valid, op_second, op_bank, op_scale, op_inband};

    always_ff @(posedge clk) begin
        coefficient_issue   <= mode_mult ? broadcast_word[63:32] : broadcast_word[31:0];
        coefficient_address <= coefficient_issue;
        coefficient_read    <= coefficient_address;
    end

    // ----------------------------------------------------------------------
    // Operand select and pre-add
    // ----------------------------------------------------------------------

    logic [31:0]        word_a;
    logic [31:0]        word_b;
    logic signed [16:0] a_re;
    logic signed [16:0] a_im;
    logic signed [16:0] b_re;
    logic signed [16:0] b_im;

    assign word_a = tag_read.bank ? bank1_data : bank0_data;
    assign word_b = tag_read.bank ? bank0_data : bank1_data;
    assign a_re   = {word_a[15], word_a[15:0]};
    assign a_im   = {word_a[31], word_a[31:16]};
    assign b_re   = {word_b[15], word_b[15:0]};
    assign b_im   = {word_b[31], word_b[31:16]};

    op_tag_t            tag_operand;
    logic signed [16:0] operand_a_re;
    logic signed [16:0] operand_a_im;
    logic signed [16:0] operand_x_re;
    logic signed [16:0] operand_x_im;
    logic signed [15:0] operand_c_re;
    logic signed [15:0] operand_c_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_operand <= '0;
        end else begin
            tag_operand <= tag_read;
        end
    end

    always_ff @(posedge clk) begin
        operand_c_re <= coefficient_read[15:0];
        operand_c_im <= coefficient_read[31:16];
        if (mode_ifft) begin
            // IFFT sum and difference
            operand_a_re <= a_re + b_re;
            operand_a_im <= a_im + b_im;
            operand_x_re <= a_re - b_re;
            operand_x_im <= a_im - b_im;
        end else if (mode_fft) begin
            // FFT twiddles operand B
            operand_a_re <= a_re;
            operand_a_im <= a_im;
            operand_x_re <= b_re;
            operand_x_im <= b_im;
        end else begin
            // MULT bin
            operand_a_re <= a_re;
            operand_a_im <= a_im;
            operand_x_re <= a_re;
            operand_x_im <= a_im;
        end
    end

    // ----------------------------------------------------------------------
    // Multiplier, partial products
    // ----------------------------------------------------------------------

    // The 17-bit operand is cut at bits 6 and 12 to keep every partial
    // product a 16x7 multiply that settles within one cycle.
    logic signed [6:0] x_re_slice [3];
    logic signed [6:0] x_im_slice [3];

    assign x_re_slice[0] = {1'b0, operand_x_re[5:0]};
    assign x_re_slice[1] = {1'b0, operand_x_re[11:6]};
    assign x_re_slice[2] = {{2{operand_x_re[16]}}, operand_x_re[16:12]};
    assign x_im_slice[0] = {1'b0, operand_x_im[5:0]};
    assign x_im_slice[1] = {1'b0, operand_x_im[11:6]};
    assign x_im_slice[2] = {{2{operand_x_im[16]}}, operand_x_im[16:12]};

    op_tag_t            tag_partial;
    logic signed [16:0] partial_a_re;
    logic signed [16:0] partial_a_im;
    logic signed [22:0] rr [3];
    logic signed [22:0] ii [3];
    logic signed [22:0] ri [3];
    logic signed [22:0] ir [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_partial <= '0;
        end else begin
            tag_partial <= tag_operand;
        end
    end

    always_ff @(posedge clk) begin
        partial_a_re <= operand_a_re;
        partial_a_im <= operand_a_im;
        for (int p = 0; p < 3; p++) begin
            rr[p] <= operand_c_re * x_re_slice[p];
            ii[p] <= operand_c_im * x_im_slice[p];
            ri[p] <= operand_c_im * x_re_slice[p];
            ir[p] <= operand_c_re * x_im_slice[p];
        end
    end

    // ----------------------------------------------------------------------
    // Complex combine of the partial products
    // ----------------------------------------------------------------------

    // Real and imaginary parts are summed slice by slice before the join.
    // The round15 bias of 2^14 enters as 4 on the top slice.
    logic conjugate;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            conjugate <= 1'b0;
        end else begin
            conjugate <= !mode_fft;
        end
    end

    op_tag_t            tag_product;
    logic signed [16:0] product_a_re;
    logic signed [16:0] product_a_im;
    logic signed [23:0] slice_re [3];
    logic signed [23:0] slice_im [3];
    logic signed [23:0] slice_bias [3];

    assign slice_bias[0] = 24'sd0;
    assign slice_bias[1] = 24'sd0;
    assign slice_bias[2] = 24'sd4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_product <= '0;
        end else begin
            tag_product <= tag_partial;
        end
    end

    always_ff @(posedge clk) begin
        product_a_re <= partial_a_re;
        product_a_im <= partial_a_im;
        for (int p = 0; p < 3; p++) begin
            if (conjugate) begin
                slice_re[p] <= 24'(rr[p]) + 24'(ii[p]) + slice_bias[p];
                slice_im[p] <= 24'(ir[p]) - 24'(ri[p]) + slice_bias[p];
            end else begin
                slice_re[p] <= 24'(rr[p]) - 24'(ii[p]) + slice_bias[p];
                slice_im[p] <= 24'(ir[p]) + 24'(ri[p]) + slice_bias[p];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Join and round15
    // ----------------------------------------------------------------------

    logic signed [33:0] sum_re;
    logic signed [33:0] sum_im;

    assign sum_re = (34'(slice_re[2]) <<< 12) + (34'(slice_re[1]) <<< 6) + 34'(slice_re[0]);
    assign sum_im = (34'(slice_im[2]) <<< 12) + (34'(slice_im[1]) <<< 6) + 34'(slice_im[0]);

    op_tag_t            tag_twiddled;
    logic signed [16:0] twiddled_a_re;
    logic signed [16:0] twiddled_a_im;
    logic signed [18:0] twiddled_re;
    logic signed [18:0] twiddled_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_twiddled <= '0;
        end else begin
            tag_twiddled <= tag_product;
        end
    end

    always_ff @(posedge clk) begin
        twiddled_a_re <= product_a_re;
        twiddled_a_im <= product_a_im;
        twiddled_re   <= sum_re[33:15];
        twiddled_im   <= sum_im[33:15];
    end

    // ----------------------------------------------------------------------
    // Post-add
    // ----------------------------------------------------------------------

    logic signed [19:0] post_sum_re;
    logic signed [19:0] post_sum_im;
    logic signed [19:0] post_difference_re;
    logic signed [19:0] post_difference_im;
    logic signed [19:0] mult_re;
    logic signed [19:0] mult_im;
    logic               mult_saturates;

    assign post_sum_re        = 20'(twiddled_a_re) + 20'(twiddled_re);
    assign post_sum_im        = 20'(twiddled_a_im) + 20'(twiddled_im);
    assign post_difference_re = 20'(twiddled_a_re) - 20'(twiddled_re);
    assign post_difference_im = 20'(twiddled_a_im) - 20'(twiddled_im);
    assign mult_re            = 20'(signed'(sat16(20'(twiddled_re))));
    assign mult_im            = 20'(signed'(sat16(20'(twiddled_im))));
    assign mult_saturates     = saturates(20'(twiddled_re)) || saturates(20'(twiddled_im));

    op_tag_t            tag_post;
    logic signed [19:0] post_first_re;
    logic signed [19:0] post_first_im;
    logic signed [19:0] post_second_re;
    logic signed [19:0] post_second_im;
    logic               post_mult_overflow;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_post           <= '0;
            post_mult_overflow <= 1'b0;
        end else begin
            tag_post           <= tag_twiddled;
            post_mult_overflow <= mode_mult && tag_twiddled.valid && tag_twiddled.inband && mult_saturates;
        end
    end

    always_ff @(posedge clk) begin
        if (mode_fft) begin
            post_first_re  <= post_sum_re;
            post_first_im  <= post_sum_im;
            post_second_re <= post_difference_re;
            post_second_im <= post_difference_im;
        end else if (mode_ifft) begin
            post_first_re  <= 20'(twiddled_a_re);
            post_first_im  <= 20'(twiddled_a_im);
            post_second_re <= 20'(twiddled_re);
            post_second_im <= 20'(twiddled_im);
        end else begin
            post_first_re  <= tag_twiddled.inband ? mult_re : 20'sd0;
            post_first_im  <= tag_twiddled.inband ? mult_im : 20'sd0;
            post_second_re <= 20'sd0;
            post_second_im <= 20'sd0;
        end
    end

    // ----------------------------------------------------------------------
    // Stage scaling and sat16
    // ----------------------------------------------------------------------

    // MULT passes here with the scale bit at 0, where sat16 of its
    // already saturated value changes nothing.
    logic signed [19:0] scaled_first_re;
    logic signed [19:0] scaled_first_im;
    logic signed [19:0] scaled_second_re;
    logic signed [19:0] scaled_second_im;
    logic               scaled_saturates;

    assign scaled_first_re  = scale(post_first_re, tag_post.scale);
    assign scaled_first_im  = scale(post_first_im, tag_post.scale);
    assign scaled_second_re = scale(post_second_re, tag_post.scale);
    assign scaled_second_im = scale(post_second_im, tag_post.scale);
    assign scaled_saturates = saturates(scaled_first_re) || saturates(scaled_first_im) ||
                              saturates(scaled_second_re) || saturates(scaled_second_im);

    op_tag_t     tag_hold;
    logic [31:0] hold_first;
    logic [31:0] hold_second;
    logic        hold_overflow;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_hold      <= '0;
            hold_overflow <= 1'b0;
        end else begin
            tag_hold      <= tag_post;
            hold_overflow <= !mode_mult && tag_post.valid && scaled_saturates;
        end
    end

    always_ff @(posedge clk) begin
        hold_first  <= {sat16(scaled_first_im), sat16(scaled_first_re)};
        hold_second <= {sat16(scaled_second_im), sat16(scaled_second_re)};
    end

    // ----------------------------------------------------------------------
    // Bank write data
    // ----------------------------------------------------------------------

    // A MULT pair is written once its second bin leaves the post-add, with
    // the first bin taken from the hold register.
    logic [31:0] post_first_word;

    assign post_first_word = {post_first_im[15:0], post_first_re[15:0]};

    always_ff @(posedge clk) begin
        if (load_valid) begin
            // LOAD sample to both banks
            write_data0 <= load_word;
            write_data1 <= load_word;
        end else if (mode_mult) begin
            if (tag_post.valid && tag_post.second) begin
                write_data0 <= tag_post.bank ? hold_first : post_first_word;
                write_data1 <= tag_post.bank ? post_first_word : hold_first;
            end
        end else if (tag_hold.valid) begin
            write_data0 <= tag_hold.bank ? hold_second : hold_first;
            write_data1 <= tag_hold.bank ? hold_first : hold_second;
        end
    end

    // ----------------------------------------------------------------------
    // Sticky overflow
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow <= 1'b0;
        end else if (overflow_clear) begin
            overflow <= 1'b0;
        end else if (post_mult_overflow || hold_overflow) begin
            overflow <= 1'b1;
        end
    end

endmodule
