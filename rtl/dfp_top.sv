// --------------------------------------------------------------------------
// dfp_top.sv
// Trancoso-DFP top level
// --------------------------------------------------------------------------

module dfp_top #(
    parameter int LANES = 1
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          hclk,
    input  logic          hresetn,

    input  logic          smp_valid,
    output logic          smp_ready,
    input  logic [127:0]  smp_data,

    output logic          res_valid,
    input  logic          res_ready,
    output logic [63:0]   res_data,

    output logic          irq,
    input  logic          hsel,
    input  logic [15:0]   haddr,
    input  logic [1:0]    htrans,
    input  logic          hwrite,
    input  logic [2:0]    hsize,
    input  logic [31:0]   hwdata,
    input  logic          hready,
    output logic          hreadyout,
    output logic [31:0]   hrdata,
    output logic          hresp,

    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [10:0]   scan_in,
    output logic [10:0]   scan_out
);

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    logic          core_rst_n;
    logic          fabric_rst_n;

    dfp_reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    dfp_reset_sync u_fabric_reset_sync (
        .clk        (hclk),
        .rst_n      (hresetn),
        .test_mode  (test_mode),
        .rst_sync_n (fabric_rst_n)
    );

    // ----------------------------------------------------------------------
    // Fabric side and bridge
    // ----------------------------------------------------------------------

    logic          config_send;
    logic [64:0]   config_word;
    logic          config_busy;
    logic          mem_request;
    logic          mem_write;
    logic [13:0]   mem_word_address;
    logic [31:0]   mem_write_data;
    logic          mem_done;
    logic          mem_error;
    logic [31:0]   mem_read_data;
    logic [2:0]    event_set;
    logic          core_stopped;
    logic          core_ready_sync;

    logic          config_valid;
    logic [64:0]   config_out;
    logic          stopped;
    logic          core_ready;
    logic [2:0]    event_raise;
    logic          core_mem_valid;
    logic          core_mem_write;
    logic [13:0]   core_mem_address;
    logic [31:0]   core_mem_write_data;
    logic          core_mem_ack;
    logic [31:0]   core_mem_read_data;

    dfp_ahb_slave u_ahb_slave (
        .hclk             (hclk),
        .hrst_sync_n      (fabric_rst_n),
        .scan_en          (scan_en),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hready),
        .hreadyout        (hreadyout),
        .hrdata           (hrdata),
        .hresp            (hresp),
        .irq              (irq),
        .config_send      (config_send),
        .config_word      (config_word),
        .config_busy      (config_busy),
        .mem_request      (mem_request),
        .mem_write        (mem_write),
        .mem_word_address (mem_word_address),
        .mem_write_data   (mem_write_data),
        .mem_done         (mem_done),
        .mem_error        (mem_error),
        .mem_read_data    (mem_read_data),
        .event_set        (event_set),
        .core_stopped     (core_stopped),
        .core_ready       (core_ready_sync)
    );

    dfp_bridge u_bridge (
        .hclk                (hclk),
        .hrst_sync_n         (fabric_rst_n),
        .config_send         (config_send),
        .config_word         (config_word),
        .config_busy         (config_busy),
        .mem_request         (mem_request),
        .mem_write           (mem_write),
        .mem_word_address    (mem_word_address),
        .mem_write_data      (mem_write_data),
        .mem_done            (mem_done),
        .mem_error           (mem_error),
        .mem_read_data       (mem_read_data),
        .event_set           (event_set),
        .core_stopped        (core_stopped),
        .core_ready_sync     (core_ready_sync),
        .clk                 (clk),
        .rst_sync_n          (core_rst_n),
        .config_valid        (config_valid),
        .config_out          (config_out),
        .stopped             (stopped),
        .core_ready          (core_ready),
        .event_raise         (event_raise),
        .core_mem_valid      (core_mem_valid),
        .core_mem_write      (core_mem_write),
        .core_mem_address    (core_mem_address),
        .core_mem_write_data (core_mem_write_data),
        .core_mem_ack        (core_mem_ack),
        .core_mem_read_data  (core_mem_read_data)
    );

    // ----------------------------------------------------------------------
    // Sample port and sequencer
    // ----------------------------------------------------------------------

    logic          enable;
    logic [8:0]    band_start;
    logic [8:0]    forward_shift;
    logic [8:0]    inverse_shift;
    logic [4:0]    weight_shift;
    logic [15:0]   weight_floor;
    logic [15:0]   residual_threshold;
    logic          frame_active;
    logic          trigger_pending;
    logic          frame_start;
    logic          overrun;
    logic [15:0]   dropped_count;
    logic [3:0]    sample_hold;
    logic          sample_write;
    logic          sample_trigger;
    logic [127:0]  sample_word;

    logic          command_valid;
    logic [2:0]    command_op;
    logic [3:0]    phase_done;
    logic          broadcast_start;
    logic [1:0]    broadcast_mode;
    logic          cross_spectrum_start;
    logic          cross_spectrum_done;
    logic          fit_start;
    logic          fit_done;
    logic          result_capture;
    logic          result_send;
    logic          result_done;
    logic [15:0]   frame_number;
    logic [15:0]   frame_dropped;
    logic          lockstep_error;
    logic          broadcast_clock_enable;
    logic          cross_spectrum_clock_enable;
    logic          fit_clock_enable;
    logic          result_clock_enable;

    dfp_sample_in u_sample_in (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .smp_valid       (smp_valid),
        .smp_ready       (smp_ready),
        .smp_data        (smp_data),
        .enable          (enable),
        .frame_active    (frame_active),
        .trigger_pending (trigger_pending),
        .frame_start     (frame_start),
        .dropped_count   (dropped_count),
        .overrun         (overrun),
        .sample_hold     (sample_hold),
        .sample_write    (sample_write),
        .sample_trigger  (sample_trigger),
        .sample_word     (sample_word)
    );

    dfp_sequencer u_sequencer (
        .clk                         (clk),
        .rst_n                       (core_rst_n),
        .config_valid                (config_valid),
        .config_out                  (config_out),
        .stopped                     (stopped),
        .core_ready                  (core_ready),
        .event_raise                 (event_raise),
        .enable                      (enable),
        .band_start                  (band_start),
        .forward_shift               (forward_shift),
        .inverse_shift               (inverse_shift),
        .weight_shift                (weight_shift),
        .weight_floor                (weight_floor),
        .residual_threshold          (residual_threshold),
        .trigger_pending             (trigger_pending),
        .frame_start                 (frame_start),
        .overrun                     (overrun),
        .dropped_count               (dropped_count),
        .frame_active                (frame_active),
        .command_valid               (command_valid),
        .command_op                  (command_op),
        .phase_done                  (phase_done),
        .broadcast_start             (broadcast_start),
        .broadcast_mode              (broadcast_mode),
        .cross_spectrum_start        (cross_spectrum_start),
        .cross_spectrum_done         (cross_spectrum_done),
        .fit_start                   (fit_start),
        .fit_done                    (fit_done),
        .result_capture              (result_capture),
        .result_send                 (result_send),
        .result_done                 (result_done),
        .frame_number                (frame_number),
        .frame_dropped               (frame_dropped),
        .lockstep_error              (lockstep_error),
        .broadcast_clock_enable      (broadcast_clock_enable),
        .cross_spectrum_clock_enable (cross_spectrum_clock_enable),
        .fit_clock_enable            (fit_clock_enable),
        .result_clock_enable         (result_clock_enable)
    );

    // ----------------------------------------------------------------------
    // Clock gates
    // ----------------------------------------------------------------------

    logic          broadcast_clk;
    logic          cross_spectrum_clk;
    logic          fit_clk;
    logic          result_clk;

    dfp_clock_gate u_broadcast_clock_gate (
        .clk         (clk),
        .enable      (broadcast_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (broadcast_clk)
    );

    dfp_clock_gate u_cross_spectrum_clock_gate (
        .clk         (clk),
        .enable      (cross_spectrum_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (cross_spectrum_clk)
    );

    dfp_clock_gate u_fit_clock_gate (
        .clk         (clk),
        .enable      (fit_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (fit_clk)
    );

    dfp_clock_gate u_result_clock_gate (
        .clk         (clk),
        .enable      (result_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // ----------------------------------------------------------------------
    // Broadcast
    // ----------------------------------------------------------------------

    logic          twiddle_enable;
    logic [7:0]    twiddle_address;
    logic [31:0]   twiddle_data;
    logic          replica_enable;
    logic [7:0]    replica_address;
    logic [31:0]   replica_data;
    logic [3:0]    broadcast_valid;
    logic [63:0]   broadcast_word [4];

    dfp_broadcast u_broadcast (
        .clk              (broadcast_clk),
        .rst_n            (core_rst_n),
        .start            (broadcast_start),
        .mode             (broadcast_mode),
        .band_start       (band_start),
        .twiddle_enable   (twiddle_enable),
        .twiddle_address  (twiddle_address),
        .twiddle_data     (twiddle_data),
        .replica_enable   (replica_enable),
        .replica_address  (replica_address),
        .replica_data     (replica_data),
        .broadcast_valid0 (broadcast_valid[0]),
        .broadcast_word0  (broadcast_word[0]),
        .broadcast_valid1 (broadcast_valid[1]),
        .broadcast_word1  (broadcast_word[1]),
        .broadcast_valid2 (broadcast_valid[2]),
        .broadcast_word2  (broadcast_word[2]),
        .broadcast_valid3 (broadcast_valid[3]),
        .broadcast_word3  (broadcast_word[3])
    );

    // ----------------------------------------------------------------------
    // Elements
    // ----------------------------------------------------------------------

    logic          transpose_valid;
    logic [7:0]    transpose_index;
    logic [127:0]  transpose_data;
    logic [35:0]   peak_lag;
    logic [127:0]  peak_power;
    logic [63:0]   peak_to_mean;
    logic [3:0]    overflow;

    dfp_element u_element0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[1:0]),
        .scan_out        (scan_out[1:0]),
        .sample_write    (sample_write),
        .sample_trigger  (sample_trigger),
        .sample_word     (sample_word[31:0]),
        .sample_hold     (sample_hold[0]),
        .command_valid   (command_valid),
        .command_op      (command_op),
        .band_start      (band_start),
        .forward_shift   (forward_shift),
        .inverse_shift   (inverse_shift),
        .phase_done      (phase_done[0]),
        .broadcast_valid (broadcast_valid[0]),
        .broadcast_word  (broadcast_word[0]),
        .transpose_valid (transpose_valid),
        .transpose_index (transpose_index),
        .transpose_data  (transpose_data[31:0]),
        .peak_lag        (peak_lag[8:0]),
        .peak_power      (peak_power[31:0]),
        .peak_to_mean    (peak_to_mean[15:0]),
        .overflow        (overflow[0])
    );

    dfp_element u_element1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2]),
        .sample_write    (sample_write),
        .sample_trigger  (sample_trigger),
        .sample_word     (sample_word[63:32]),
        .sample_hold     (sample_hold[1]),
        .command_valid   (command_valid),
        .command_op      (command_op),
        .band_start      (band_start),
        .forward_shift   (forward_shift),
        .inverse_shift   (inverse_shift),
        .phase_done      (phase_done[1]),
        .broadcast_valid (broadcast_valid[1]),
        .broadcast_word  (broadcast_word[1]),
        .transpose_valid (transpose_valid),
        .transpose_index (transpose_index),
        .transpose_data  (transpose_data[63:32]),
        .peak_lag        (peak_lag[17:9]),
        .peak_power      (peak_power[63:32]),
        .peak_to_mean    (peak_to_mean[31:16]),
        .overflow        (overflow[1])
    );

    dfp_element u_element2 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4]),
        .sample_write    (sample_write),
        .sample_trigger  (sample_trigger),
        .sample_word     (sample_word[95:64]),
        .sample_hold     (sample_hold[2]),
        .command_valid   (command_valid),
        .command_op      (command_op),
        .band_start      (band_start),
        .forward_shift   (forward_shift),
        .inverse_shift   (inverse_shift),
        .phase_done      (phase_done[2]),
        .broadcast_valid (broadcast_valid[2]),
        .broadcast_word  (broadcast_word[2]),
        .transpose_valid (transpose_valid),
        .transpose_index (transpose_index),
        .transpose_data  (transpose_data[95:64]),
        .peak_lag        (peak_lag[26:18]),
        .peak_power      (peak_power[95:64]),
        .peak_to_mean    (peak_to_mean[47:32]),
        .overflow        (overflow[2])
    );

    dfp_element u_element3 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6]),
        .sample_write    (sample_write),
        .sample_trigger  (sample_trigger),
        .sample_word     (sample_word[127:96]),
        .sample_hold     (sample_hold[3]),
        .command_valid   (command_valid),
        .command_op      (command_op),
        .band_start      (band_start),
        .forward_shift   (forward_shift),
        .inverse_shift   (inverse_shift),
        .phase_done      (phase_done[3]),
        .broadcast_valid (broadcast_valid[3]),
        .broadcast_word  (broadcast_word[3]),
        .transpose_valid (transpose_valid),
        .transpose_index (transpose_index),
        .transpose_data  (transpose_data[127:96]),
        .peak_lag        (peak_lag[35:27]),
        .peak_power      (peak_power[127:96]),
        .peak_to_mean    (peak_to_mean[63:48]),
        .overflow        (overflow[3])
    );

    // The top's own clk and hclk chains are connected by scan insertion
    assign scan_out[10:8] = 3'b000;

    // ----------------------------------------------------------------------
    // Cross-spectrum, fit and result
    // ----------------------------------------------------------------------

    logic          cal_enable;
    logic [7:0]    cal_address;
    logic [47:0]   cal_data0;
    logic [47:0]   cal_data1;
    logic [2:0]    cross_pw_enable;
    logic [7:0]    cross_pw_address;
    logic [63:0]   cross_pw_write_data;
    logic [63:0]   cross_pw_write_mask;
    logic [2:0]    fit_pw_enable;
    logic [7:0]    fit_pw_address;
    logic [63:0]   pw_data0;
    logic [63:0]   pw_data1;
    logic [63:0]   pw_data2;
    logic          fit_valid;
    logic [2:0]    fit_baseline;
    logic          fit_no_fit;
    logic [8:0]    fit_count;
    logic [15:0]   fit_intercept;
    logic [31:0]   fit_slope;

    dfp_cross_spectrum #(
        .LANES (LANES)
    ) u_cross_spectrum (
        .clk             (cross_spectrum_clk),
        .rst_n           (core_rst_n),
        .start           (cross_spectrum_start),
        .weight_shift    (weight_shift),
        .done            (cross_spectrum_done),
        .transpose_valid (transpose_valid),
        .transpose_index (transpose_index),
        .transpose_data  (transpose_data),
        .cal_enable      (cal_enable),
        .cal_address     (cal_address),
        .cal_data0       (cal_data0),
        .cal_data1       (cal_data1),
        .pw_enable       (cross_pw_enable),
        .pw_address      (cross_pw_address),
        .pw_write_data   (cross_pw_write_data),
        .pw_write_mask   (cross_pw_write_mask)
    );

    dfp_fit u_fit (
        .clk                (fit_clk),
        .rst_n              (core_rst_n),
        .start              (fit_start),
        .weight_floor       (weight_floor),
        .residual_threshold (residual_threshold),
        .done               (fit_done),
        .pw_enable          (fit_pw_enable),
        .pw_address         (fit_pw_address),
        .pw_data0           (pw_data0),
        .pw_data1           (pw_data1),
        .pw_data2           (pw_data2),
        .result_valid       (fit_valid),
        .result_baseline    (fit_baseline),
        .result_no_fit      (fit_no_fit),
        .result_count       (fit_count),
        .result_intercept   (fit_intercept),
        .result_slope       (fit_slope)
    );

    dfp_result u_result (
        .clk                  (result_clk),
        .rst_n                (core_rst_n),
        .capture              (result_capture),
        .element_overflow     (overflow),
        .element_peak_lag     (peak_lag),
        .element_peak_to_mean (peak_to_mean),
        .element_peak_power   (peak_power),
        .fit_valid            (fit_valid),
        .fit_baseline         (fit_baseline),
        .fit_no_fit           (fit_no_fit),
        .fit_count            (fit_count),
        .fit_intercept        (fit_intercept),
        .fit_slope            (fit_slope),
        .send                 (result_send),
        .frame_number         (frame_number),
        .frame_dropped        (frame_dropped),
        .band_start           (band_start),
        .lockstep_error       (lockstep_error),
        .done                 (result_done),
        .res_valid            (res_valid),
        .res_ready            (res_ready),
        .res_data             (res_data)
    );

    // ----------------------------------------------------------------------
    // Host memory access
    // ----------------------------------------------------------------------

    // Word address map, haddr[15:2]
    localparam int TWIDDLE = 0;
    localparam int REPLICA = 1;
    localparam int CAL0    = 2;
    localparam int CAL1    = 3;
    localparam int PW0     = 4;
    localparam int PW1     = 5;
    localparam int PW2     = 6;

    logic [6:0]    host_decode;
    logic          host_active;
    logic          host_wait;
    logic          host_read;
    logic          host_merge;
    logic          host_write;
    logic [6:0]    host_select;
    logic [7:0]    host_address;
    logic          host_high;
    logic [31:0]   host_data;

    always_comb begin
        host_decode          = 7'd0;
        host_decode[TWIDDLE] = (core_mem_address[13:8] == 6'h04);
        host_decode[REPLICA] = (core_mem_address[13:8] == 6'h05);
        host_decode[CAL0]    = (core_mem_address[13:9] == 5'h04);
        host_decode[CAL1]    = (core_mem_address[13:9] == 5'h05);
        host_decode[PW0]     = (core_mem_address[13:9] == 5'h06);
        host_decode[PW1]     = (core_mem_address[13:9] == 5'h07);
        host_decode[PW2]     = (core_mem_address[13:9] == 5'h08);
    end

    // Access at the macros one edge after core_mem_valid, read data in the
    // wrapper register one edge later, acknowledge one edge after that.
    // host_active and host_wait select the macros' pins and open their clock
    // gates, so they take the core reset at a clock edge. Asserted between
    // two edges, the reset would otherwise move the pins of a macro that is
    // being written inside its setup window.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            host_active <= 1'b0;
            host_wait   <= 1'b0;
        end else begin
            host_active <= core_mem_valid;
            host_wait   <= host_active;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            host_read    <= 1'b0;
            host_merge   <= 1'b0;
            core_mem_ack <= 1'b0;
        end else begin
            host_read    <= host_wait;
            host_merge   <= host_read;
            core_mem_ack <= host_merge;
        end
    end

    always_ff @(posedge clk) begin
        if (core_mem_valid) begin
            host_write   <= core_mem_write;
            host_select  <= host_decode;
            host_high    <= core_mem_address[0];
            host_address <= (host_decode[TWIDDLE] | host_decode[REPLICA]) ? core_mem_address[7:0]
                                                                       : core_mem_address[8:1];
            host_data    <= core_mem_write_data;
        end
    end

    // ----------------------------------------------------------------------
    // Memory clock gates
    // ----------------------------------------------------------------------

    // A memory's clock runs while a unit that uses it is clocked, and for a
    // host access and the read register's edge after it. The units drop
    // their memory enables before their own clocks stop, so every access
    // and the read edge behind it pass the gate.
    logic          host_clock_enable;
    logic          table_clock_enable;
    logic          cal_clock_enable;
    logic          pw_clock_enable;
    logic          twiddle_clk;
    logic          replica_clk;
    logic          cal0_clk;
    logic          cal1_clk;
    logic          pw0_clk;
    logic          pw1_clk;
    logic          pw2_clk;

    assign host_clock_enable  = host_active | host_wait;
    assign table_clock_enable = broadcast_clock_enable | host_clock_enable;
    assign cal_clock_enable   = cross_spectrum_clock_enable | host_clock_enable;
    assign pw_clock_enable    = cross_spectrum_clock_enable | fit_clock_enable | host_clock_enable;

    dfp_clock_gate u_twiddle_clock_gate (
        .clk         (clk),
        .enable      (table_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (twiddle_clk)
    );

    dfp_clock_gate u_replica_clock_gate (
        .clk         (clk),
        .enable      (table_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (replica_clk)
    );

    dfp_clock_gate u_cal0_clock_gate (
        .clk         (clk),
        .enable      (cal_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (cal0_clk)
    );

    dfp_clock_gate u_cal1_clock_gate (
        .clk         (clk),
        .enable      (cal_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (cal1_clk)
    );

    dfp_clock_gate u_pw0_clock_gate (
        .clk         (clk),
        .enable      (pw_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (pw0_clk)
    );

    dfp_clock_gate u_pw1_clock_gate (
        .clk         (clk),
        .enable      (pw_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (pw1_clk)
    );

    dfp_clock_gate u_pw2_clock_gate (
        .clk         (clk),
        .enable      (pw_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (pw2_clk)
    );

    // ----------------------------------------------------------------------
    // Table memories
    // ----------------------------------------------------------------------

    logic [63:0]   host_data_wide;
    logic [63:0]   host_mask_wide;

    assign host_data_wide = {host_data, host_data};
    assign host_mask_wide = host_high ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};

    dfp_sram_256x32 u_twiddle_ram (
        .clk        (twiddle_clk),
        .enable     (host_active ? host_select[TWIDDLE] : twiddle_enable),
        .write      (host_active & host_write),
        .address    (host_active ? host_address : twiddle_address),
        .write_data (host_data),
        .write_mask (32'hFFFF_FFFF),
        .read_data  (twiddle_data)
    );

    dfp_sram_256x32 u_replica_ram (
        .clk        (replica_clk),
        .enable     (host_active ? host_select[REPLICA] : replica_enable),
        .write      (host_active & host_write),
        .address    (host_active ? host_address : replica_address),
        .write_data (host_data),
        .write_mask (32'hFFFF_FFFF),
        .read_data  (replica_data)
    );

    // For a 48-bit entry the high word carries bits 47:32 in its low half
    dfp_sram_256x48 u_cal_ram0 (
        .clk        (cal0_clk),
        .enable     (host_active ? host_select[CAL0] : cal_enable),
        .write      (host_active & host_write),
        .address    (host_active ? host_address : cal_address),
        .write_data (host_data_wide[47:0]),
        .write_mask (host_mask_wide[47:0]),
        .read_data  (cal_data0)
    );

    dfp_sram_256x48 u_cal_ram1 (
        .clk        (cal1_clk),
        .enable     (host_active ? host_select[CAL1] : cal_enable),
        .write      (host_active & host_write),
        .address    (host_active ? host_address : cal_address),
        .write_data (host_data_wide[47:0]),
        .write_mask (host_mask_wide[47:0]),
        .read_data  (cal_data1)
    );

    // ----------------------------------------------------------------------
    // Phase/weight memories
    // ----------------------------------------------------------------------

    // The cross-spectrum writes during HANDOFF and the fit reads after it,
    // so they never meet. The host reaches them only while the core is
    // stopped.
    logic [2:0]    pw_enable;
    logic [2:0]    pw_write;
    logic [7:0]    pw_address [3];
    logic [63:0]   pw_write_data;
    logic [63:0]   pw_write_mask;
    logic [63:0]   pw_read_data [3];

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            if (host_active) begin
                pw_enable[m]  = host_select[PW0 + m];
                pw_write[m]   = host_write;
                pw_address[m] = host_address;
            end else if (cross_pw_enable[m]) begin
                pw_enable[m]  = 1'b1;
                pw_write[m]   = 1'b1;
                pw_address[m] = cross_pw_address;
            end else begin
                pw_enable[m]  = fit_pw_enable[m];
                pw_write[m]   = 1'b0;
                pw_address[m] = fit_pw_address;
            end
        end
    end

    assign pw_write_data = host_active ? host_data_wide : cross_pw_write_data;
    assign pw_write_mask = host_active ? host_mask_wide : cross_pw_write_mask;

    dfp_sram_256x64 u_pw_ram0 (
        .clk        (pw0_clk),
        .enable     (pw_enable[0]),
        .write      (pw_write[0]),
        .address    (pw_address[0]),
        .write_data (pw_write_data),
        .write_mask (pw_write_mask),
        .read_data  (pw_read_data[0])
    );

    dfp_sram_256x64 u_pw_ram1 (
        .clk        (pw1_clk),
        .enable     (pw_enable[1]),
        .write      (pw_write[1]),
        .address    (pw_address[1]),
        .write_data (pw_write_data),
        .write_mask (pw_write_mask),
        .read_data  (pw_read_data[1])
    );

    dfp_sram_256x64 u_pw_ram2 (
        .clk        (pw2_clk),
        .enable     (pw_enable[2]),
        .write      (pw_write[2]),
        .address    (pw_address[2]),
        .write_data (pw_write_data),
        .write_mask (pw_write_mask),
        .read_data  (pw_read_data[2])
    );

    assign pw_data0 = pw_read_data[0];
    assign pw_data1 = pw_read_data[1];
    assign pw_data2 = pw_read_data[2];

    // ----------------------------------------------------------------------
    // Host read data
    // ----------------------------------------------------------------------

    // The memories span the spine, so the read words are merged in two
    // registered groups, north (twiddle, pw0, pw1) and south (replica, cal0,
    // cal1, pw2). Each group has its own one-hot word select, decoded a cycle
    // ahead, so that no select fans out across the spine.
    logic [4:0]  north_select;
    logic [6:0]  south_select;
    logic [31:0] north_word;
    logic [31:0] south_word;

    always_ff @(posedge clk) begin
        if (host_wait) begin
            north_select[0] <= host_select[TWIDDLE];
            north_select[1] <= host_select[PW0] & !host_high;
            north_select[2] <= host_select[PW0] & host_high;
            north_select[3] <= host_select[PW1] & !host_high;
            north_select[4] <= host_select[PW1] & host_high;
            south_select[0] <= host_select[REPLICA];
            south_select[1] <= host_select[CAL0] & !host_high;
            south_select[2] <= host_select[CAL0] & host_high;
            south_select[3] <= host_select[CAL1] & !host_high;
            south_select[4] <= host_select[CAL1] & host_high;
            south_select[5] <= host_select[PW2] & !host_high;
            south_select[6] <= host_select[PW2] & host_high;
        end
    end

    always_ff @(posedge clk) begin
        if (host_read) begin
            north_word <= (twiddle_data             & {32{north_select[0]}})
                        | (pw_read_data[0][31:0]    & {32{north_select[1]}})
                        | (pw_read_data[0][63:32]   & {32{north_select[2]}})
                        | (pw_read_data[1][31:0]    & {32{north_select[3]}})
                        | (pw_read_data[1][63:32]   & {32{north_select[4]}});
            south_word <= (replica_data             & {32{south_select[0]}})
                        | (cal_data0[31:0]          & {32{south_select[1]}})
                        | ({16'd0, cal_data0[47:32]} & {32{south_select[2]}})
                        | (cal_data1[31:0]          & {32{south_select[3]}})
                        | ({16'd0, cal_data1[47:32]} & {32{south_select[4]}})
                        | (pw_read_data[2][31:0]    & {32{south_select[5]}})
                        | (pw_read_data[2][63:32]   & {32{south_select[6]}});
        end
    end

    always_ff @(posedge clk) begin
        if (host_merge) begin
            core_mem_read_data <= north_word | south_word;
        end
    end

endmodule
