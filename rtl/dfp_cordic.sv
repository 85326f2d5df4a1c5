// --------------------------------------------------------------------------
// dfp_cordic.sv
// Pipelined vectoring CORDIC for phase and magnitude
// --------------------------------------------------------------------------

module dfp_cordic (
    input  logic               clk,
    input  logic signed [32:0] c_re,
    input  logic signed [32:0] c_im,
    input  logic signed [33:0] c_re_negated,
    input  logic signed [33:0] c_im_negated,
    output logic        [35:0] magnitude,
    output logic        [15:0] angle
);

    // ----------------------------------------------------------------------
    // Angle table
    // ----------------------------------------------------------------------

    // Entry k sits at bits 16k+15 to 16k
    localparam logic [255:0] ANGLE = {
        16'd0,    16'd1,    16'd1,    16'd3,
        16'd5,    16'd10,   16'd20,   16'd41,
        16'd81,   16'd163,  16'd326,  16'd651,
        16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    logic signed [35:0] x [17];
    logic signed [35:0] y [17];
    logic        [15:0] z [17];

    logic signed [35:0] re_wide;
    logic signed [35:0] im_wide;
    logic signed [35:0] re_negated_wide;
    logic signed [35:0] im_negated_wide;

    assign re_wide         = {{3{c_re[32]}}, c_re};
    assign im_wide         = {{3{c_im[32]}}, c_im};
    assign re_negated_wide = {{2{c_re_negated[33]}}, c_re_negated};
    assign im_negated_wide = {{2{c_im_negated[33]}}, c_im_negated};

    // ----------------------------------------------------------------------
    // Pre-rotation
    // ----------------------------------------------------------------------

    // The negated inputs come ready from the stage before, so this stage is
    // only a select.
    always_ff @(posedge clk) begin
        if (c_re[32]) begin
            x[0] <= re_negated_wide;
            y[0] <= im_negated_wide;
            z[0] <= 16'h8000;
        end else begin
            x[0] <= re_wide;
            y[0] <= im_wide;
            z[0] <= 16'h0000;
        end
    end

    // ----------------------------------------------------------------------
    // Iterations
    // ----------------------------------------------------------------------

    // One adder per register, with the direction folded into an inversion and
    // carry-in, to avoid a separate adder and subtractor behind a multiplexer.
    for (genvar k = 0; k < 16; k++) begin : g_iteration
        logic        toward;
        logic [35:0] y_shift;
        logic [35:0] x_shift;
        logic [35:0] x_term;
        logic [35:0] y_term;
        logic [15:0] z_term;

        assign toward    = y[k][35];
        assign y_shift   = y[k] >>> k;
        assign x_shift   = x[k] >>> k;
        assign x_term    = y_shift ^ {36{toward}};
        assign y_term    = x_shift ^ {36{!toward}};
        assign z_term    = ANGLE[16*k +: 16] ^ {16{toward}};

        always_ff @(posedge clk) begin
            x[k+1] <= x[k] + x_term + 36'(toward);
            y[k+1] <= y[k] + y_term + 36'(!toward);
            z[k+1] <= z[k] + z_term + 16'(toward);
        end
    end

    assign magnitude = x[16];
    assign angle     = z[16];

endmodule
