// --------------------------------------------------------------------------
// dfp_sequencer.sv
// Frame sequencer, core configuration and events
// --------------------------------------------------------------------------

module dfp_sequencer (
    input  logic          clk,
    input  logic          rst_n,

    // Bridge
    input  logic          config_valid,
    input  logic [64:0]   config_out,
    output logic          stopped,
    output logic          core_ready,
    output logic [2:0]    event_raise,

    // Applied configuration
    output logic          enable,
    output logic [8:0]    band_start,
    output logic [8:0]    forward_shift,
    output logic [8:0]    inverse_shift,
    output logic [4:0]    weight_shift,
    output logic [15:0]   weight_floor,
    output logic [15:0]   residual_threshold,

    // Sample port
    input  logic          trigger_pending,
    input  logic          frame_start,
    input  logic          overrun,
    input  logic [15:0]   dropped_count,
    output logic          frame_active,

    // Elements
    output logic          command_valid,
    output logic [2:0]    command_op,
    input  logic [3:0]    phase_done,

    // Top units
    output logic          broadcast_start,
    output logic [1:0]    broadcast_mode,
    output logic          cross_spectrum_start,
    input  logic          cross_spectrum_done,
    output logic          fit_start,
    input  logic          fit_done,
    output logic          result_capture,
    output logic          result_send,
    input  logic          result_done,

    // Frame record
    output logic [15:0]   frame_number,
    output logic [15:0]   frame_dropped,
    output logic          lockstep_error,

    // Clock gate enables
    output logic          broadcast_clock_enable,
    output logic          cross_spectrum_clock_enable,
    output logic          fit_clock_enable,
    output logic          result_clock_enable
);

    // ----------------------------------------------------------------------
    // Constants
    // ----------------------------------------------------------------------

    localparam logic [2:0]  OP_LOAD    = 3'd1;
    localparam logic [2:0]  OP_FFT     = 3'd2;
    localparam logic [2:0]  OP_MULT    = 3'd3;
    localparam logic [2:0]  OP_HANDOFF = 3'd4;
    localparam logic [2:0]  OP_IFFT    = 3'd5;
    localparam logic [2:0]  OP_PEAK    = 3'd6;

    localparam logic [1:0]  MODE_FFT   = 2'd0;
    localparam logic [1:0]  MODE_MULT  = 2'd1;
    localparam logic [1:0]  MODE_IFFT  = 2'd2;

    localparam logic [3:0]  S_IDLE     = 4'd0;
    localparam logic [3:0]  S_PRELOAD  = 4'd1;
    localparam logic [3:0]  S_LOAD     = 4'd2;
    localparam logic [3:0]  S_FFT      = 4'd3;
    localparam logic [3:0]  S_MULT     = 4'd4;
    localparam logic [3:0]  S_HANDOFF  = 4'd5;
    localparam logic [3:0]  S_IFFT     = 4'd6;
    localparam logic [3:0]  S_PEAK     = 4'd7;
    localparam logic [3:0]  S_FIT_WAIT = 4'd8;
    localparam logic [3:0]  S_RECORDS  = 4'd9;

    // Register defaults with ENABLE low
    localparam logic [64:0] CONFIG_RESET = {16'h2000, 16'h0001, 5'd16, 9'h1FF, 9'h1FF, 9'd0, 1'b0};

    // LOAD waits for the trigger write to reach the elements, and the
    // cross-spectrum start waits for the elements to enter HANDOFF.
    localparam logic [2:0]  LOAD_DELAY    = 3'd4;
    localparam logic [2:0]  HANDOFF_DELAY = 3'd4;
    localparam logic [2:0]  LINGER        = 3'd3;

    // ----------------------------------------------------------------------
    // Core ready
    // ----------------------------------------------------------------------

    logic [3:0]    ready_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count <= 4'd0;
            core_ready  <= 1'b0;
        end else if (ready_count == 4'd15) begin
            core_ready <= 1'b1;
        end else begin
            ready_count <= ready_count + 4'd1;
        end
    end

    // ----------------------------------------------------------------------
    // Configuration
    // ----------------------------------------------------------------------

    logic [64:0]   config_received;
    logic [64:0]   config_applied;
    logic          config_pending;
    logic          config_apply;
    logic          frame_done;

    // A trigger point in flight decides on the applied ENABLE, so nothing is
    // applied between the trigger sample and the frame start. A snapshot is
    // applied in the cycle in which the frame ends, because frame_active
    // falls only at the edge after it and a trigger point at that edge must
    // see the new ENABLE.
    assign config_apply = config_pending & (~frame_active | frame_done) & ~trigger_pending & ~frame_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_received <= CONFIG_RESET;
            config_applied  <= CONFIG_RESET;
            config_pending  <= 1'b0;
        end else begin
            if (config_valid) begin
                config_received <= config_out;
                config_pending  <= 1'b1;
            end else if (config_apply) begin
                config_pending <= 1'b0;
            end
            if (config_apply) begin
                config_applied <= config_received;
            end
        end
    end

    assign enable             = config_applied[0];
    assign band_start         = config_applied[9:1];
    assign forward_shift      = config_applied[18:10];
    assign inverse_shift      = config_applied[27:19];
    assign weight_shift       = config_applied[32:28];
    assign weight_floor       = config_applied[48:33];
    assign residual_threshold = config_applied[64:49];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stopped <= 1'b1;
        end else begin
            stopped <= ~enable & ~frame_active;
        end
    end

    // ----------------------------------------------------------------------
    // Phase done and lockstep check
    // ----------------------------------------------------------------------

    logic [3:0]    done_hub;
    logic [3:0]    done_seen;
    logic [3:0]    done_all;
    logic          phase_complete;
    logic          lockstep_mismatch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_hub <= 4'd0;
        end else begin
            done_hub <= phase_done;
        end
    end

    assign done_all          = done_seen | done_hub;
    assign phase_complete    = (&done_all) & (|done_hub);
    assign lockstep_mismatch = (|done_hub) & ~(&done_hub);

    // ----------------------------------------------------------------------
    // Frame sequence
    // ----------------------------------------------------------------------

    logic [3:0]    state;
    logic [2:0]    delay_count;
    logic          fit_finished;
    logic          fit_running;
    logic          lockstep_event;
    logic          broadcast_busy;
    logic          cross_spectrum_busy;
    logic          result_busy;
    logic [2:0]    broadcast_linger;
    logic [2:0]    cross_spectrum_linger;
    logic [2:0]    fit_linger;
    logic [2:0]    result_linger;

    assign frame_done          = (state == S_RECORDS) & result_done;
    assign broadcast_busy      = (state == S_FFT) | (state == S_MULT) | (state == S_IFFT);
    assign cross_spectrum_busy = (state == S_HANDOFF);
    assign result_busy         = (state == S_IFFT) | (state == S_PEAK) | (state == S_FIT_WAIT)
                               | (state == S_RECORDS);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state                       <= S_IDLE;
            delay_count                 <= 3'd0;
            frame_active                <= 1'b0;
            frame_number                <= 16'd0;
            frame_dropped               <= 16'd0;
            lockstep_error              <= 1'b0;
            lockstep_event              <= 1'b0;
            done_seen                   <= 4'd0;
            command_valid               <= 1'b0;
            command_op                  <= 3'd0;
            broadcast_start             <= 1'b0;
            broadcast_mode              <= MODE_FFT;
            cross_spectrum_start        <= 1'b0;
            fit_start                   <= 1'b0;
            fit_running                 <= 1'b0;
            fit_finished                <= 1'b0;
            result_capture              <= 1'b0;
            result_send                 <= 1'b0;
            result_clock_enable         <= 1'b1;
            broadcast_linger            <= 3'd0;
            cross_spectrum_linger       <= 3'd0;
            fit_linger                  <= 3'd0;
            result_linger               <= 3'd0;
        end else begin
            command_valid        <= 1'b0;
            broadcast_start      <= 1'b0;
            cross_spectrum_start <= 1'b0;
            fit_start            <= 1'b0;
            result_capture       <= 1'b0;
            result_send          <= 1'b0;
            lockstep_event       <= 1'b0;

            // Done flags of the current phase
            if (phase_complete) begin
                done_seen <= 4'd0;
            end else begin
                done_seen <= done_all;
            end

            // Lockstep error, one event per frame
            if (lockstep_mismatch && frame_active) begin
                lockstep_error <= 1'b1;
                lockstep_event <= ~lockstep_error;
            end

            // Clock gate release
            // An enable is set together with its unit's start pulse, so the
            // unit sees the edge that samples the pulse. It is cleared LINGER
            // cycles after the unit's work ends, so that the unit's done
            // pulse and memory enables are back at 0 when the clock stops.
            // The enables reset to 1, so the gated units see clock edges in
            // reset. A simulation whose reset is low from time zero has no
            // reset edge, and their flops would otherwise keep their
            // initial values.
            if (broadcast_busy) begin
                broadcast_linger <= LINGER;
            end else if (broadcast_linger != 3'd0) begin
                broadcast_linger <= broadcast_linger - 3'd1;
            end

            if (cross_spectrum_busy) begin
                cross_spectrum_linger <= LINGER;
            end else if (cross_spectrum_linger != 3'd0) begin
                cross_spectrum_linger <= cross_spectrum_linger - 3'd1;
            end

            if (fit_running) begin
                fit_linger <= LINGER;
            end else if (fit_linger != 3'd0) begin
                fit_linger <= fit_linger - 3'd1;
            end

            if (result_busy) begin
                result_linger <= LINGER;
            end else if (result_linger != 3'd0) begin
                result_linger <= result_linger - 3'd1;
            end else begin
                result_clock_enable <= 1'b0;
            end

            // Fit runs beside IFFT and PEAK
            if (fit_done && fit_running) begin
                fit_running  <= 1'b0;
                fit_finished <= 1'b1;
            end

            case (state)
                S_IDLE: begin
                    if (frame_start) begin
                        frame_active   <= 1'b1;
                        frame_dropped  <= dropped_count;
                        lockstep_error <= 1'b0;
                        fit_finished   <= 1'b0;
                        delay_count    <= LOAD_DELAY;
                        state          <= S_PRELOAD;
                    end
                end

                S_PRELOAD: begin
                    if (delay_count != 3'd0) begin
                        delay_count <= delay_count - 3'd1;
                    end else begin
                        command_valid <= 1'b1;
                        command_op    <= OP_LOAD;
                        state         <= S_LOAD;
                    end
                end

                S_LOAD: begin
                    if (phase_complete) begin
                        command_valid          <= 1'b1;
                        command_op             <= OP_FFT;
                        broadcast_start        <= 1'b1;
                        broadcast_mode         <= MODE_FFT;
                        state                  <= S_FFT;
                    end
                end

                S_FFT: begin
                    if (phase_complete) begin
                        command_valid          <= 1'b1;
                        command_op             <= OP_MULT;
                        broadcast_start        <= 1'b1;
                        broadcast_mode         <= MODE_MULT;
                        state                  <= S_MULT;
                    end
                end

                S_MULT: begin
                    if (phase_complete) begin
                        command_valid               <= 1'b1;
                        command_op                  <= OP_HANDOFF;
                        delay_count                 <= HANDOFF_DELAY;
                        state                       <= S_HANDOFF;
                    end
                end

                // HANDOFF has no phase done and ends with the next command
                S_HANDOFF: begin
                    if (delay_count != 3'd0) begin
                        delay_count <= delay_count - 3'd1;
                        if (delay_count == 3'd1) begin
                            cross_spectrum_start <= 1'b1;
                        end
                    end else if (cross_spectrum_done) begin
                        command_valid          <= 1'b1;
                        command_op             <= OP_IFFT;
                        broadcast_start        <= 1'b1;
                        broadcast_mode         <= MODE_IFFT;
                        fit_start              <= 1'b1;
                        fit_running            <= 1'b1;
                        result_clock_enable    <= 1'b1;
                        state                  <= S_IFFT;
                    end
                end

                S_IFFT: begin
                    if (phase_complete) begin
                        command_valid <= 1'b1;
                        command_op    <= OP_PEAK;
                        state         <= S_PEAK;
                    end
                end

                S_PEAK: begin
                    if (phase_complete) begin
                        result_capture <= 1'b1;
                        state          <= S_FIT_WAIT;
                    end
                end

                S_FIT_WAIT: begin
                    if (fit_finished) begin
                        result_send <= 1'b1;
                        state       <= S_RECORDS;
                    end
                end

                S_RECORDS: begin
                    if (result_done) begin
                        frame_active <= 1'b0;
                        frame_number <= frame_number + 16'd1;
                        state        <= S_IDLE;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Memory clock gate enables
    // ----------------------------------------------------------------------

    // These enables gate the clocks of the table and phase/weight memories,
    // whose contents outlive a core reset. They take the reset at a clock
    // edge, so that an assertion of rst_n between two edges never moves a
    // memory clock enable. Each is set with its unit's start, as above.
    logic          broadcast_launch;
    logic          cross_spectrum_launch;
    logic          fit_launch;

    assign fit_launch            = (state == S_HANDOFF) & (delay_count == 3'd0) & cross_spectrum_done;
    assign broadcast_launch      = ((state == S_LOAD) | (state == S_FFT)) & phase_complete | fit_launch;
    assign cross_spectrum_launch = (state == S_MULT) & phase_complete;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            broadcast_clock_enable      <= 1'b1;
            cross_spectrum_clock_enable <= 1'b1;
            fit_clock_enable            <= 1'b1;
        end else begin
            if (broadcast_launch) begin
                broadcast_clock_enable <= 1'b1;
            end else if (!broadcast_busy && broadcast_linger == 3'd0) begin
                broadcast_clock_enable <= 1'b0;
            end

            if (cross_spectrum_launch) begin
                cross_spectrum_clock_enable <= 1'b1;
            end else if (!cross_spectrum_busy && cross_spectrum_linger == 3'd0) begin
                cross_spectrum_clock_enable <= 1'b0;
            end

            if (fit_launch) begin
                fit_clock_enable <= 1'b1;
            end else if (!fit_running && fit_linger == 3'd0) begin
                fit_clock_enable <= 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Events
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_raise <= 3'd0;
        end else begin
            event_raise <= {lockstep_event, overrun, frame_done};
        end
    end

endmodule
