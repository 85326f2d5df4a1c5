// -----------------------------------------------------------------------------
// dfp_xstate_tb.sv
// Unknown outputs of dfp_top after both resets
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module dfp_xstate_tb;

  // ---------------------------------------------------------------------------
  // Run lengths
  // ---------------------------------------------------------------------------

  localparam realtime CLK_PERIOD   = 8.474;
  localparam realtime HCLK_PERIOD  = 20.0;
  localparam int      IDLE_CYCLES  = 4;
  localparam int      RESET_CYCLES = 8;
  localparam int      RUN_CYCLES   = 600;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          hresetn = 1'b1;

  logic          smp_ready;
  logic          res_valid;
  logic [63:0]   res_data;
  logic          irq;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;
  logic [10:0]   scan_out;

  dfp_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .smp_valid (1'b0),
    .smp_ready (smp_ready),
    .smp_data  (128'd0),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .res_data  (res_data),
    .irq       (irq),
    .hsel      (1'b0),
    .haddr     (16'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (11'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic released = 1'b0;

  initial begin
    fork
      begin
        repeat (IDLE_CYCLES) @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (IDLE_CYCLES) @(negedge hclk);
        hresetn = 1'b0;
        repeat (RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    released = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Unknown counts
  // ---------------------------------------------------------------------------

  int clk_samples;
  int hclk_samples;
  int smp_ready_unknown;
  int res_valid_unknown;
  int scan_out_unknown;
  int res_data_unknown;
  int irq_unknown;
  int hreadyout_unknown;
  int hresp_unknown;
  int hrdata_unknown;

  always @(negedge clk) begin
    if (released) begin
      clk_samples++;
      if ($isunknown(smp_ready)) smp_ready_unknown++;
      if ($isunknown(res_valid)) res_valid_unknown++;
      if ($isunknown(scan_out)) scan_out_unknown++;
      if (res_valid === 1'b0 && $isunknown(res_data)) res_data_unknown++;
    end
  end

  // No transfer is made, so hrdata is never in a data phase.
  always @(negedge hclk) begin
    if (released) begin
      hclk_samples++;
      if ($isunknown(irq)) irq_unknown++;
      if ($isunknown(hreadyout)) hreadyout_unknown++;
      if ($isunknown(hresp)) hresp_unknown++;
      if ($isunknown(hrdata)) hrdata_unknown++;
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("xstate control smp_ready %b %0d %0d", smp_ready, smp_ready_unknown, clk_samples);
    $display("xstate control res_valid %b %0d %0d", res_valid, res_valid_unknown, clk_samples);
    $display("xstate control irq %b %0d %0d", irq, irq_unknown, hclk_samples);
    $display("xstate control hreadyout %b %0d %0d", hreadyout, hreadyout_unknown, hclk_samples);
    $display("xstate control hresp %b %0d %0d", hresp, hresp_unknown, hclk_samples);
    $display("xstate control scan_out %b %0d %0d", scan_out, scan_out_unknown, clk_samples);
    $display("xstate data res_data %h %0d %0d", res_data, res_data_unknown, clk_samples);
    $display("xstate data hrdata %h %0d %0d", hrdata, hrdata_unknown, hclk_samples);
    $display("xstate end %0t", $time);
    $finish;
  end

endmodule
