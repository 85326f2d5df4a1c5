// --------------------------------------------------------------------------
// dfp_sample_in.sv
// Sample port, west channel and element sample writes
// --------------------------------------------------------------------------

module dfp_sample_in (
    input  logic          clk,
    input  logic          rst_n,

    // Sample port
    input  logic          smp_valid,
    output logic          smp_ready,
    input  logic [127:0]  smp_data,

    // Sequencer
    input  logic          enable,
    input  logic          frame_active,
    output logic          trigger_pending,
    output logic          frame_start,
    output logic [15:0]   dropped_count,
    output logic          overrun,

    // Elements
    input  logic [3:0]    sample_hold,
    output logic          sample_write,
    output logic          sample_trigger,
    output logic [127:0]  sample_word
);

    // ----------------------------------------------------------------------
    // West edge
    // ----------------------------------------------------------------------

    logic          accept;
    logic [2:0]    startup_count;
    logic          startup_done;
    logic          hold_hub;
    logic [7:0]    count_low;
    logic [1:0]    count_high;
    logic          trigger_point;
    logic          beat_first;
    logic          beat_second;
    logic          beat_trigger;
    logic          beat_load;
    logic [63:0]   beat;
    logic [63:0]   upper_half;

    assign accept        = smp_valid & smp_ready;
    assign startup_done  = (startup_count == 3'd4);
    assign trigger_point = (count_low == 8'hFF) & (count_high != 2'd0);

    // Startup delay
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup_count <= 3'd0;
        end else if (!startup_done) begin
            startup_count <= startup_count + 3'd1;
        end
    end

    // Port ready
    // The element hold reaches this register two edges after the element
    // raises it, which leaves at most three writes in flight.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_ready <= 1'b0;
        end else begin
            smp_ready <= startup_done & ~hold_hub & ~accept;
        end
    end

    // Sample count
    // count_low is n mod 256 and count_high is n div 256 saturated at 2, for
    // the count n of accepted samples before this one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_low  <= 8'd0;
            count_high <= 2'd0;
        end else if (accept) begin
            count_low <= count_low + 8'd1;
            if (count_low == 8'hFF && count_high != 2'd2) begin
                count_high <= count_high + 2'd1;
            end
        end
    end

    // Beat control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_first   <= 1'b0;
            beat_second  <= 1'b0;
            beat_trigger <= 1'b0;
        end else begin
            beat_first   <= accept;
            beat_second  <= beat_first;
            beat_trigger <= accept & trigger_point;
        end
    end

    // Beat data, low half first
    // Both halves load whenever smp_ready is high, to keep smp_valid off the
    // select of 128 flops. A load without smp_valid is never used, because
    // beat is read only in the two cycles after an acceptance.
    // beat_load equals smp_ready | beat_first, formed a cycle early so that
    // its fanout across the channel mouth starts at a register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_load <= 1'b0;
        end else begin
            beat_load <= (startup_done & ~hold_hub) | accept;
        end
    end

    always_ff @(posedge clk) begin
        if (smp_ready) begin
            upper_half <= smp_data[127:64];
        end
        if (beat_load) begin
            beat <= smp_ready ? smp_data[63:0] : upper_half;
        end
    end

    assign trigger_pending = beat_trigger;

    // ----------------------------------------------------------------------
    // Hub
    // ----------------------------------------------------------------------

    // Hold from the elements
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_hub <= 1'b0;
        end else begin
            hold_hub <= |sample_hold;
        end
    end

    // Trigger outcome
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start   <= 1'b0;
            overrun       <= 1'b0;
            dropped_count <= 16'd0;
        end else begin
            frame_start <= beat_trigger & enable & ~frame_active;
            overrun     <= beat_trigger & enable & frame_active;
            if (beat_trigger && enable && frame_active && dropped_count != 16'hFFFF) begin
                dropped_count <= dropped_count + 16'd1;
            end
        end
    end

    // Reassembly
    // The low half is loaded one edge before the high half. Acceptances are
    // at least two edges apart, so both halves hold in the sample_write cycle.
    always_ff @(posedge clk) begin
        if (beat_first) begin
            sample_word[63:0] <= beat;
        end
        if (beat_second) begin
            sample_word[127:64] <= beat;
        end
    end

    // Element write
    // frame_start is high in the same cycle as the second beat of its sample.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_write   <= 1'b0;
            sample_trigger <= 1'b0;
        end else begin
            sample_write   <= beat_second;
            sample_trigger <= beat_second & frame_start;
        end
    end

endmodule
