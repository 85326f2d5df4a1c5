// -----------------------------------------------------------------------------
// dfp_element_xstate_tb.sv
// Unknown outputs of dfp_element after reset
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module dfp_element_xstate_tb;

  // ---------------------------------------------------------------------------
  // Run lengths
  // ---------------------------------------------------------------------------

  localparam realtime CLK_PERIOD   = 8.474;
  localparam int      IDLE_CYCLES  = 4;
  localparam int      RESET_CYCLES = 8;
  localparam int      RUN_CYCLES   = 600;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;

  logic [1:0]    scan_out;
  logic          sample_hold;
  logic          phase_done;
  logic [31:0]   transpose_data;
  logic [8:0]    peak_lag;
  logic [31:0]   peak_power;
  logic [15:0]   peak_to_mean;
  logic          overflow;

  dfp_element dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'd0),
    .scan_out        (scan_out),
    .sample_write    (1'b0),
    .sample_trigger  (1'b0),
    .sample_word     (32'd0),
    .sample_hold     (sample_hold),
    .command_valid   (1'b0),
    .command_op      (3'd0),
    .band_start      (9'd0),
    .forward_shift   (9'd0),
    .inverse_shift   (9'd0),
    .phase_done      (phase_done),
    .broadcast_valid (1'b0),
    .broadcast_word  (64'd0),
    .transpose_valid (1'b0),
    .transpose_index (8'd0),
    .transpose_data  (transpose_data),
    .peak_lag        (peak_lag),
    .peak_power      (peak_power),
    .peak_to_mean    (peak_to_mean),
    .overflow        (overflow)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic released = 1'b0;

  initial begin
    repeat (IDLE_CYCLES) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Unknown counts
  // ---------------------------------------------------------------------------

  int samples;
  int sample_hold_unknown;
  int phase_done_unknown;
  int overflow_unknown;
  int scan_out_unknown;
  int transpose_data_unknown;
  int peak_lag_unknown;
  int peak_power_unknown;
  int peak_to_mean_unknown;

  always @(negedge clk) begin
    if (released) begin
      samples++;
      if ($isunknown(sample_hold)) sample_hold_unknown++;
      if ($isunknown(phase_done)) phase_done_unknown++;
      if ($isunknown(overflow)) overflow_unknown++;
      if ($isunknown(scan_out)) scan_out_unknown++;
      if ($isunknown(transpose_data)) transpose_data_unknown++;
      if ($isunknown(peak_lag)) peak_lag_unknown++;
      if ($isunknown(peak_power)) peak_power_unknown++;
      if ($isunknown(peak_to_mean)) peak_to_mean_unknown++;
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("xstate control sample_hold %b %0d %0d", sample_hold, sample_hold_unknown, samples);
    $display("xstate control phase_done %b %0d %0d", phase_done, phase_done_unknown, samples);
    $display("xstate control overflow %b %0d %0d", overflow, overflow_unknown, samples);
    $display("xstate control scan_out %b %0d %0d", scan_out, scan_out_unknown, samples);
    $display("xstate data transpose_data %h %0d %0d", transpose_data, transpose_data_unknown, samples);
    $display("xstate data peak_lag %h %0d %0d", peak_lag, peak_lag_unknown, samples);
    $display("xstate data peak_power %h %0d %0d", peak_power, peak_power_unknown, samples);
    $display("xstate data peak_to_mean %h %0d %0d", peak_to_mean, peak_to_mean_unknown, samples);
    $display("xstate end %0t", $time);
    $finish;
  end

endmodule
