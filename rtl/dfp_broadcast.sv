// --------------------------------------------------------------------------
// dfp_broadcast.sv
// Twiddle and replica broadcast to the four elements
// --------------------------------------------------------------------------

module dfp_broadcast (
    input  logic          clk,
    input  logic          rst_n,

    // Sequencer
    input  logic          start,
    input  logic [1:0]    mode,
    input  logic [8:0]    band_start,

    // Table memories
    output logic          twiddle_enable,
    output logic [7:0]    twiddle_address,
    input  logic [31:0]   twiddle_data,
    output logic          replica_enable,
    output logic [7:0]    replica_address,
    input  logic [31:0]   replica_data,

    // Elements
    output logic          broadcast_valid0,
    output logic [63:0]   broadcast_word0,
    output logic          broadcast_valid1,
    output logic [63:0]   broadcast_word1,
    output logic          broadcast_valid2,
    output logic [63:0]   broadcast_word2,
    output logic          broadcast_valid3,
    output logic [63:0]   broadcast_word3
);

    localparam logic [1:0]  MODE_FFT  = 2'd0;
    localparam logic [1:0]  MODE_MULT = 2'd1;
    localparam logic [1:0]  MODE_IFFT = 2'd2;

    // ----------------------------------------------------------------------
    // Word schedule
    // ----------------------------------------------------------------------

    // A transform stage is 520 slots with a word on every even slot below
    // 512. MULT is 512 slots with a word on every slot.
    logic          active;
    logic [1:0]    phase_mode;
    logic [3:0]    stage;
    logic [9:0]    slot;
    logic          last_slot;
    logic          word_slot;
    logic [7:0]    butterfly;
    logic [7:0]    low_mask;
    logic [7:0]    twiddle_index;
    logic [8:0]    band_index;

    assign last_slot = (phase_mode == MODE_MULT) ? (slot == 10'd511) : (slot == 10'd519);
    assign word_slot = (phase_mode == MODE_MULT) | (~slot[0] & ~slot[9]);
    assign butterfly = slot[8:1];

    // FFT stage s: t = (j mod 2^s) 2^(8-s). IFFT stage s: t = (j mod 2^(8-s)) 2^s.
    always_comb begin
        if (phase_mode == MODE_IFFT) begin
            low_mask      = 8'hFF >> stage;
            twiddle_index = (butterfly & low_mask) << stage;
        end else begin
            low_mask      = ~(8'hFF << stage);
            twiddle_index = (butterfly & low_mask) << (4'd8 - stage);
        end
    end

    assign band_index = slot[8:0] - band_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            phase_mode <= MODE_FFT;
            stage      <= 4'd0;
            slot       <= 10'd0;
        end else if (start) begin
            active     <= 1'b1;
            phase_mode <= mode;
            stage      <= 4'd0;
            slot       <= 10'd0;
        end else if (active) begin
            if (last_slot) begin
                slot  <= 10'd0;
                stage <= stage + 4'd1;
                if (phase_mode == MODE_MULT || stage == 4'd8) begin
                    active <= 1'b0;
                end
            end else begin
                slot <= slot + 10'd1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Memory read, edge -1 to edge 1
    // ----------------------------------------------------------------------

    logic          issue_valid;
    logic          issue_in_band;
    logic          macro_valid;
    logic          macro_in_band;
    logic          read_valid;
    logic          read_in_band;

    // The memory's pins take the core reset at a clock edge, so that an
    // assertion of rst_n between two edges never moves them inside the
    // macro's setup and hold window.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            twiddle_enable  <= 1'b0;
            twiddle_address <= 8'd0;
            replica_enable  <= 1'b0;
            replica_address <= 8'd0;
        end else begin
            twiddle_enable <= active & word_slot & (phase_mode != MODE_MULT);
            replica_enable <= active & (phase_mode == MODE_MULT) & ~band_index[8];
            if (active && word_slot) begin
                twiddle_address <= twiddle_index;
                replica_address <= band_index[7:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid   <= 1'b0;
            issue_in_band <= 1'b0;
        end else begin
            issue_valid   <= active & word_slot;
            issue_in_band <= ~band_index[8];
        end
    end

    // Valid follows the word through the macro and its read register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_valid   <= 1'b0;
            macro_in_band <= 1'b0;
            read_valid    <= 1'b0;
            read_in_band  <= 1'b0;
        end else begin
            macro_valid   <= issue_valid;
            macro_in_band <= issue_in_band;
            read_valid    <= macro_valid;
            read_in_band  <= macro_in_band;
        end
    end

    // ----------------------------------------------------------------------
    // Fanout, edge 2
    // ----------------------------------------------------------------------

    logic [63:0]   fanout_data;

    always_comb begin
        if (phase_mode == MODE_MULT) begin
            fanout_data = read_in_band ? {replica_data, 32'd0} : 64'd0;
        end else begin
            fanout_data = {32'd0, twiddle_data};
        end
    end

    // One register per element, placed beside its pin cluster. The keep
    // attribute on each block stops synthesis from merging the four copies
    // back into one register with a long fanout net.
    logic          fanout_valid0;
    logic [63:0]   fanout_word0;
    logic          fanout_valid1;
    logic [63:0]   fanout_word1;
    logic          fanout_valid2;
    logic [63:0]   fanout_word2;
    logic          fanout_valid3;
    logic [63:0]   fanout_word3;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fanout_valid0 <= 1'b0;
            fanout_word0  <= 64'd0;
        end else begin
            fanout_valid0 <= read_valid;
            fanout_word0  <= fanout_data;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fanout_valid1 <= 1'b0;
            fanout_word1  <= 64'd0;
        end else begin
            fanout_valid1 <= read_valid;
            fanout_word1  <= fanout_data;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fanout_valid2 <= 1'b0;
            fanout_word2  <= 64'd0;
        end else begin
            fanout_valid2 <= read_valid;
            fanout_word2  <= fanout_data;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fanout_valid3 <= 1'b0;
            fanout_word3  <= 64'd0;
        end else begin
            fanout_valid3 <= read_valid;
            fanout_word3  <= fanout_data;
        end
    end

    assign broadcast_valid0 = fanout_valid0;
    assign broadcast_word0  = fanout_word0;
    assign broadcast_valid1 = fanout_valid1;
    assign broadcast_word1  = fanout_word1;
    assign broadcast_valid2 = fanout_valid2;
    assign broadcast_word2  = fanout_word2;
    assign broadcast_valid3 = fanout_valid3;
    assign broadcast_word3  = fanout_word3;

endmodule
