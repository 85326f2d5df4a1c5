// --------------------------------------------------------------------------
// dfp_result.sv
// Result records and result port
// --------------------------------------------------------------------------

module dfp_result (
    input  logic          clk,
    input  logic          rst_n,

    // Element results, stable from PEAK done to the next LOAD
    input  logic          capture,
    input  logic [3:0]    element_overflow,
    input  logic [35:0]   element_peak_lag,
    input  logic [63:0]   element_peak_to_mean,
    input  logic [127:0]  element_peak_power,

    // Baseline results from the fit
    input  logic          fit_valid,
    input  logic [2:0]    fit_baseline,
    input  logic          fit_no_fit,
    input  logic [8:0]    fit_count,
    input  logic [15:0]   fit_intercept,
    input  logic [31:0]   fit_slope,

    // Frame record
    input  logic          send,
    input  logic [15:0]   frame_number,
    input  logic [15:0]   frame_dropped,
    input  logic [8:0]    band_start,
    input  logic          lockstep_error,
    output logic          done,

    // Result port
    output logic          res_valid,
    input  logic          res_ready,
    output logic [63:0]   res_data
);

    // ----------------------------------------------------------------------
    // Record store
    // ----------------------------------------------------------------------

    // Element and baseline records share one layout below the type field:
    // flag in bit 59, a 9-bit field in 58:50, a 16-bit field in 49:34 and a
    // 32-bit field in 31:0. Entry r holds the record of type r + 1.
    logic [57:0]   entry [10];
    logic          take;
    logic          take_late;

    // The store shifts down by one entry on the cycle after every take, and
    // records leave from entry 0, or from entry 1 while a shift is pending.
    // res_ready then enables only the output registers and reaches no select.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_late <= 1'b0;
        end else begin
            take_late <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (take_late) begin
            for (int r = 0; r < 9; r++) begin
                entry[r] <= entry[r + 1];
            end
        end
        if (capture) begin
            for (int e = 0; e < 4; e++) begin
                entry[e] <= {element_overflow[e], element_peak_lag[9*e +: 9],
                             element_peak_to_mean[16*e +: 16], element_peak_power[32*e +: 32]};
            end
        end
        if (fit_valid) begin
            for (int m = 0; m < 6; m++) begin
                if (fit_baseline == 3'(m)) begin
                    entry[4 + m] <= {fit_no_fit, fit_count, fit_intercept, fit_slope};
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Record output
    // ----------------------------------------------------------------------

    logic [3:0]    next_type;
    logic [57:0]   next_entry;

    assign take       = res_valid & res_ready;
    assign next_entry = take_late ? entry[1] : entry[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            next_type <= 4'd0;
            done      <= 1'b0;
        end else begin
            done <= 1'b0;
            if (send) begin
                res_valid <= 1'b1;
                next_type <= 4'd1;
            end else if (take) begin
                if (next_type == 4'd11) begin
                    res_valid <= 1'b0;
                    done      <= 1'b1;
                end else begin
                    next_type <= next_type + 4'd1;
                end
            end
        end
    end

    // res_data changes only on send and take, so it holds while res_ready is low
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_data <= 64'd0;
        end else if (send) begin
            res_data <= {4'd0, frame_number, frame_dropped, band_start, 18'd0, lockstep_error};
        end else if (take && next_type != 4'd11) begin
            res_data <= {next_type, next_entry[57], next_entry[56:48], next_entry[47:32], 2'b00,
                         next_entry[31:0]};
        end
    end

endmodule
