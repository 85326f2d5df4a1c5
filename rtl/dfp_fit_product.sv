// --------------------------------------------------------------------------
// dfp_fit_product.sv
// Bit-serial difference of two products
// --------------------------------------------------------------------------

module dfp_fit_product #(
    parameter int WIDTH = 75,
    parameter int CHUNK = 25
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic [WIDTH-1:0] multiplicand_first,
    input  logic [31:0]      multiplier_first,
    input  logic [WIDTH-1:0] multiplicand_second,
    input  logic [31:0]      multiplier_second,
    output logic             done,
    output logic             negative,
    output logic [WIDTH-1:0] magnitude
);

    localparam int CHUNKS = WIDTH / CHUNK;

    typedef enum logic [1:0] {
        IDLE,
        ACCUMULATE,
        RESOLVE,
        NEGATE
    } phase_t;

    phase_t     phase;
    logic [4:0] count;

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            count <= '0;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= ACCUMULATE;
                        count <= 5'd31;
                    end
                end
                ACCUMULATE: begin
                    count <= count - 5'd1;
                    if (count == 5'd0) begin
                        phase <= RESOLVE;
                        count <= 5'(CHUNKS - 1);
                    end
                end
                RESOLVE: begin
                    count <= count - 5'd1;
                    if (count == 5'd0) begin
                        phase <= NEGATE;
                        count <= 5'(CHUNKS - 1);
                    end
                end
                default: begin
                    count <= count - 5'd1;
                    if (count == 5'd0) begin
                        phase <= IDLE;
                        done  <= 1'b1;
                    end
                end
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Carry-save accumulation, most significant multiplier bit first
    // ----------------------------------------------------------------------

    logic [WIDTH-1:0] sum_vector;
    logic [WIDTH-1:0] carry_vector;
    logic             first_bit;
    logic             second_bit;
    logic [WIDTH-1:0] first_term;
    logic [WIDTH-1:0] second_term;
    logic [WIDTH-1:0] level_sum;
    logic [WIDTH-1:0] level_carry;
    logic [WIDTH-1:0] next_sum;
    logic [WIDTH-1:0] next_carry;

    // The multiplier bits for the next count are picked one cycle ahead, to
    // keep the 32-way select off the carry-save adder.
    always_ff @(posedge clk) begin
        if (phase == IDLE) begin
            first_bit  <= multiplier_first[31];
            second_bit <= multiplier_second[31];
        end else begin
            first_bit  <= multiplier_first[count - 5'd1];
            second_bit <= multiplier_second[count - 5'd1];
        end
    end

    assign first_term  = first_bit  ? multiplicand_first   : '0;
    assign second_term = second_bit ? ~multiplicand_second : '0;

    // The second term is subtracted as its complement plus one, and the one
    // enters at the free low bit of the shifted carry vector.
    always_comb begin
        level_sum   = (sum_vector << 1) ^ (carry_vector << 1) ^ first_term;
        level_carry = ((sum_vector << 1) & (carry_vector << 1))
                    | ((sum_vector << 1) & first_term)
                    | ((carry_vector << 1) & first_term);
        next_sum    = level_sum ^ (level_carry << 1) ^ second_term;
        next_carry  = (((level_sum & (level_carry << 1))
                    | (level_sum & second_term)
                    | ((level_carry << 1) & second_term)) << 1)
                    | WIDTH'(second_bit);
    end

    // ----------------------------------------------------------------------
    // Chunked carry propagation and absolute value
    // ----------------------------------------------------------------------

    logic [CHUNK:0] chunk_total;
    logic           chunk_carry;
    logic           invert;

    // invert is a copy of the sign that is set only for NEGATE, so the sign
    // register's own fanout and the phase decode stay off the chunk adder.
    assign chunk_total = {1'b0, sum_vector[CHUNK-1:0] ^ {CHUNK{invert}}}
                       + {1'b0, carry_vector[CHUNK-1:0]}
                       + {{CHUNK{1'b0}}, chunk_carry};

    always_ff @(posedge clk) begin
        case (phase)
            IDLE: begin
                if (start) begin
                    sum_vector   <= '0;
                    carry_vector <= '0;
                    chunk_carry  <= 1'b0;
                    invert       <= 1'b0;
                end
            end
            ACCUMULATE: begin
                sum_vector   <= next_sum;
                carry_vector <= next_carry;
            end
            default: begin
                sum_vector   <= {chunk_total[CHUNK-1:0], sum_vector[WIDTH-1:CHUNK]};
                carry_vector <= {{CHUNK{1'b0}}, carry_vector[WIDTH-1:CHUNK]};
                chunk_carry  <= chunk_total[CHUNK];
                if (phase == RESOLVE && count == 5'd0) begin
                    negative    <= chunk_total[CHUNK-1];
                    invert      <= chunk_total[CHUNK-1];
                    chunk_carry <= chunk_total[CHUNK-1];
                end
            end
        endcase
    end

    assign magnitude = sum_vector;

endmodule
