// --------------------------------------------------------------------------
// dfp_divider.sv
// Restoring divider with 32-bit signed saturation
// --------------------------------------------------------------------------

module dfp_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [73:0] numerator,
    input  logic        negative,
    input  logic [47:0] denominator,
    output logic        done,
    output logic [31:0] quotient
);

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    // Every step takes two cycles. The first forms the low difference and both
    // high differences, with and without the low borrow, and the second only
    // selects. Step 0 only checks for overflow.
    // start is registered once more as load, which fans out to the partial
    // remainder alone, so the fit's state decode stays off its input muxes.
    logic       load;
    logic       busy;
    logic       second_half;
    logic [5:0] step;
    logic       finish;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load        <= 1'b0;
            busy        <= 1'b0;
            second_half <= 1'b0;
            step        <= '0;
            finish      <= 1'b0;
            done        <= 1'b0;
        end else begin
            load   <= start;
            finish <= 1'b0;
            done   <= finish;
            if (load) begin
                busy        <= 1'b1;
                second_half <= 1'b0;
                step        <= '0;
            end else if (busy) begin
                second_half <= !second_half;
                if (second_half) begin
                    step <= step + 6'd1;
                    if (step == 6'd32) begin
                        busy   <= 1'b0;
                        finish <= 1'b1;
                    end
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Partial remainder
    // ----------------------------------------------------------------------

    logic [48:0] partial;
    logic [31:0] pending_bits;
    logic [25:0] low_difference;
    logic [24:0] high_plain;
    logic [24:0] high_borrowed;
    logic [24:0] high_difference;
    logic [24:0] low_result;
    logic        low_borrow;
    logic [24:0] high_plain_result;
    logic [24:0] high_borrowed_result;
    logic        fits;
    logic [47:0] remainder;
    logic [31:0] magnitude;
    logic        overflow;

    assign low_difference  = {1'b0, partial[24:0]} - {1'b0, denominator[24:0]};
    assign high_plain      = {1'b0, partial[48:25]} - {2'b0, denominator[47:25]};
    assign high_borrowed   = {1'b0, partial[48:25]} + {2'b11, ~denominator[47:25]};
    assign high_difference = low_borrow ? high_borrowed_result : high_plain_result;
    assign fits            = !high_difference[24];
    assign remainder       = fits ? {high_difference[22:0], low_result} : partial[47:0];

    always_ff @(posedge clk) begin
        if (load) begin
            partial      <= {7'd0, numerator[73:32]};
            pending_bits <= numerator[31:0];
        end else if (busy && !second_half) begin
            low_result           <= low_difference[24:0];
            low_borrow           <= low_difference[25];
            high_plain_result    <= high_plain;
            high_borrowed_result <= high_borrowed;
        end else if (busy) begin
            partial      <= {remainder, pending_bits[31]};
            pending_bits <= {pending_bits[30:0], 1'b0};
            if (step == 6'd0) begin
                overflow <= fits;
            end else begin
                magnitude <= {magnitude[30:0], fits};
            end
        end
    end

    // ----------------------------------------------------------------------
    // Sign and saturation
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (finish) begin
            if (overflow || magnitude[31]) begin
                quotient <= negative ? 32'h8000_0000 : 32'h7FFF_FFFF;
            end else begin
                quotient <= negative ? -magnitude : magnitude;
            end
        end
    end

endmodule
