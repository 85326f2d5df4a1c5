// --------------------------------------------------------------------------
// dfp_peak.sv
// Correlation peak search and peak-to-mean divider
// --------------------------------------------------------------------------

module dfp_peak (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        read_valid,
    input  logic        read_bank,
    input  logic [31:0] bank0_data,
    input  logic [31:0] bank1_data,

    output logic        result_valid,
    output logic [8:0]  peak_lag,
    output logic [31:0] peak_power,
    output logic [15:0] peak_to_mean
);

    // ----------------------------------------------------------------------
    // Read alignment and word select
    // ----------------------------------------------------------------------

    logic        valid_address;
    logic        valid_read;
    logic        bank_address;
    logic        bank_read;
    logic        valid_word;
    logic [31:0] word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_address <= 1'b0;
            valid_read    <= 1'b0;
            bank_address  <= 1'b0;
            bank_read     <= 1'b0;
            valid_word    <= 1'b0;
        end else begin
            valid_address <= read_valid;
            valid_read    <= valid_address;
            bank_address  <= read_bank;
            bank_read     <= bank_address;
            valid_word    <= valid_read;
        end
    end

    always_ff @(posedge clk) begin
        word <= bank_read ? bank1_data : bank0_data;
    end

    // ----------------------------------------------------------------------
    // Squared magnitude
    // ----------------------------------------------------------------------

    // Each square is built from the 8-bit halves of its part, which keeps
    // every multiply at 8x9 bits.
    logic signed [15:0] word_re;
    logic signed [15:0] word_im;
    logic signed [7:0]  re_high;
    logic signed [8:0]  re_low;
    logic signed [7:0]  im_high;
    logic signed [8:0]  im_low;

    assign word_re = word[15:0];
    assign word_im = word[31:16];
    assign re_high = word_re[15:8];
    assign re_low  = {1'b0, word_re[7:0]};
    assign im_high = word_im[15:8];
    assign im_low  = {1'b0, word_im[7:0]};

    logic               valid_partial;
    logic signed [15:0] re_high_square;
    logic signed [16:0] re_cross;
    logic [15:0]        re_low_square;
    logic signed [15:0] im_high_square;
    logic signed [16:0] im_cross;
    logic [15:0]        im_low_square;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_partial <= 1'b0;
        end else begin
            valid_partial <= valid_word;
        end
    end

    always_ff @(posedge clk) begin
        re_high_square <= re_high * re_high;
        re_cross       <= re_high * re_low;
        re_low_square  <= word_re[7:0] * word_re[7:0];
        im_high_square <= im_high * im_high;
        im_cross       <= im_high * im_low;
        im_low_square  <= word_im[7:0] * word_im[7:0];
    end

    logic        valid_square;
    logic [31:0] re_square;
    logic [31:0] im_square;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_square <= 1'b0;
        end else begin
            valid_square <= valid_partial;
        end
    end

    always_ff @(posedge clk) begin
        re_square <= 32'((33'(re_high_square) <<< 16) + (33'(re_cross) <<< 9) + 33'(re_low_square));
        im_square <= 32'((33'(im_high_square) <<< 16) + (33'(im_cross) <<< 9) + 33'(im_low_square));
    end

    logic        valid_power;
    logic [31:0] power;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_power <= 1'b0;
        end else begin
            valid_power <= valid_square;
        end
    end

    always_ff @(posedge clk) begin
        power <= re_square + im_square;
    end

    // ----------------------------------------------------------------------
    // Maximum and sum
    // ----------------------------------------------------------------------

    // The 41-bit sum is kept as a 32-bit low word and a high count, with
    // the low word's carry added one edge later to keep the adder short.
    logic [8:0]  address;
    logic [8:0]  max_address;
    logic [31:0] max_power;
    logic [31:0] sum_low;
    logic        sum_carry;
    logic [8:0]  sum_high;
    logic        last_power;
    logic        settle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address     <= 9'd0;
            max_address <= 9'd0;
            max_power   <= 32'd0;
            sum_low     <= 32'd0;
            sum_carry   <= 1'b0;
            sum_high    <= 9'd0;
            last_power  <= 1'b0;
            settle      <= 1'b0;
        end else if (start) begin
            address     <= 9'd0;
            max_address <= 9'd0;
            max_power   <= 32'd0;
            sum_low     <= 32'd0;
            sum_carry   <= 1'b0;
            sum_high    <= 9'd0;
            last_power  <= 1'b0;
            settle      <= 1'b0;
        end else begin
            sum_high   <= sum_high + 9'(sum_carry);
            sum_carry  <= 1'b0;
            last_power <= valid_power && (address == 9'd511);
            settle     <= last_power;
            if (valid_power) begin
                {sum_carry, sum_low} <= {1'b0, sum_low} + {1'b0, power};
                address              <= address + 9'd1;
                if (power > max_power) begin
                    max_power   <= power;
                    max_address <= address;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Peak-to-mean divider
    // ----------------------------------------------------------------------

    // One quotient bit per edge. P_peak never exceeds the sum, so the
    // quotient has 16 bits and the remainder stays below twice the sum.
    logic [40:0] divisor;
    logic [41:0] remainder;
    logic [15:0] quotient;
    logic [4:0]  steps;
    logic        dividing;
    logic [42:0] trial;

    assign divisor = {sum_high, sum_low};
    assign trial   = {1'b0, remainder} - {2'b00, divisor};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder    <= 42'd0;
            quotient     <= 16'd0;
            steps        <= 5'd0;
            dividing     <= 1'b0;
            result_valid <= 1'b0;
            peak_lag     <= 9'd0;
            peak_power   <= 32'd0;
            peak_to_mean <= 16'd0;
        end else begin
            result_valid <= 1'b0;
            if (start) begin
                dividing <= 1'b0;
            end else if (settle) begin
                remainder <= {10'd0, max_power};
                quotient  <= 16'd0;
                steps     <= 5'd0;
                dividing  <= 1'b1;
            end else if (dividing) begin
                quotient  <= {quotient[14:0], !trial[42]};
                remainder <= trial[42] ? {remainder[40:0], 1'b0} : {trial[40:0], 1'b0};
                steps     <= steps + 5'd1;
                if (steps == 5'd15) begin
                    dividing <= 1'b0;
                end
            end

            if (dividing && steps == 5'd15) begin
                result_valid <= 1'b1;
                peak_power   <= max_power;
                peak_to_mean <= (divisor == 41'd0) ? 16'd0 : {quotient[14:0], !trial[42]};
                for (int i = 0; i < 9; i++) begin
                    peak_lag[i] <= max_address[8-i];
                end
            end
        end
    end

endmodule
