// =============================================================================
// dfp_tb.sv
// Self-checking top-level testbench of dfp_top
// =============================================================================

`timescale 1ns / 1ps

module dfp_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  // Registers
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_BAND       = 16'h0014;
  localparam logic [15:0] ADDR_FFT_SHIFT  = 16'h0018;
  localparam logic [15:0] ADDR_WEIGHT     = 16'h001C;
  localparam logic [15:0] ADDR_RESIDUAL   = 16'h0020;

  // Memory windows
  localparam logic [15:0] ADDR_TWIDDLE    = 16'h1000;
  localparam logic [15:0] ADDR_REPLICA    = 16'h1400;
  localparam logic [15:0] ADDR_CAL0       = 16'h2000;
  localparam logic [15:0] ADDR_CAL1       = 16'h2800;
  localparam logic [15:0] ADDR_PW         = 16'h3000;
  localparam logic [15:0] PW_STRIDE       = 16'h0800;

  // Register contents
  localparam logic [31:0] ID_VALUE          = 32'hDF90_0001;
  localparam logic [31:0] MASK_CONTROL      = 32'h0000_0001;
  localparam logic [31:0] MASK_IRQ          = 32'h0000_0007;
  localparam logic [31:0] MASK_BAND         = 32'h0000_01FF;
  localparam logic [31:0] MASK_FFT_SHIFT    = 32'h01FF_01FF;
  localparam logic [31:0] MASK_WEIGHT       = 32'hFFFF_001F;
  localparam logic [31:0] MASK_RESIDUAL     = 32'h0000_FFFF;
  localparam logic [31:0] DEFAULT_FFT_SHIFT = 32'h01FF_01FF;
  localparam logic [31:0] DEFAULT_WEIGHT    = 32'h0001_0010;
  localparam logic [31:0] DEFAULT_RESIDUAL  = 32'h0000_2000;

  // STATUS and IRQ_STATUS bits
  localparam logic [31:0] STOPPED    = 32'h1;
  localparam logic [31:0] CORE_READY = 32'h2;
  localparam logic [31:0] SENDING    = 32'h4;
  localparam logic [31:0] FRAME_DONE = 32'h1;
  localparam logic [31:0] OVERRUN    = 32'h2;
  localparam logic [31:0] LOCKSTEP   = 32'h4;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  // CORDIC angle of a zero vector, the sum of its 16 angles
  localparam logic [15:0] ZERO_VECTOR_PHASE = 16'd18182;

  // Stream sizes
  localparam int RECORDS       = 11;
  localparam int WINDOW        = 512;
  localparam int SPACING       = 256;
  localparam int BAND_BINS     = 256;
  localparam int MAX_TRANSFERS = 2048;
  localparam int FEED_LENGTH   = 8192;
  localparam int MAX_FRAMES    = 8;
  localparam int MAX_CONFIGS   = 4;
  localparam int MAX_BURST     = 32;

  // Limits and pacing
  localparam int  HOLD_LIMIT        = 1100;
  localparam int  LOAD_START_LIMIT  = 64;
  localparam int  LOAD_SLOT_CYCLES  = 3;
  localparam int  QUIET_EDGES       = 4;
  localparam int  AHB_WAIT_LIMIT    = 400;
  localparam int  FRAME_LIMIT       = 40000;
  localparam int  FRAME_TIME_LIMIT  = 16000;
  localparam int  TRIGGER_MARGIN    = 2;
  localparam int  WORKLOAD_INTERVAL = 472;
  localparam int  IDLE_OFFSET       = 2000;
  localparam real HCLK_PERIOD_NS    = 20.0;
  localparam real DRIVE_DELAY       = 1.0;

  // Release of a trigger sample held back
  localparam longint NEVER = 64'h4000_0000_0000_0000;

  // The lane count reaches the DUT only when the run defines DFP_LANES,
  // because the gate-level runs use a netlist that has no parameters.
`ifdef DFP_LANES
  localparam int LANES = `DFP_LANES;
`else
  localparam int LANES = 1;
`endif

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         smp_valid;
  logic         smp_ready;
  logic [127:0] smp_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         irq;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en;
  logic         test_mode;
  logic [10:0]  scan_in;
  logic [10:0]  scan_out;

  // Single subordinate on the bus unless the bench answers for another one
  logic hready_force;
  assign hready = hready_force | hreadyout;

`ifdef DFP_LANES
  dfp_top #(.LANES(LANES)) dut (
`else
  dfp_top dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .irq       (irq),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Clocks, run control and failure
  // ===========================================================================

  real    clk_period_ns;
  longint cycle;
  string  test_name;
  string  case_root;
  bit     armed;
  bit     irq_forbidden;

  // Flags that other processes wait on are set at declaration, because a
  // gate-level run fills every uninitialised bench variable before time 0
  bit     failed        = 1'b0;
  bit     bus_request   = 1'b0;
  bit     test_started  = 1'b0;
  bit     test_finished = 1'b0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.474;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #3.3;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  string failure;

  task automatic fail(input string message);
    if (!failed)
      failure = message;
    failed = 1'b1;
  endtask

  // The first failure ends the run at once
  initial begin : failure_report
    wait (failed);
    $display("BENCH FAIL at %0.1f ns in %s: %s", $realtime, test_name, failure);
    $finish;
  end

  // Watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "normal";
    limit_ns = (test_name == "workload") ? 8.0e6 : 5.0e6;
    #(limit_ns);
    fail("watchdog expired");
  end

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [127:0] case_samples  [0:MAX_TRANSFERS-1];
  logic [31:0]  case_twiddle  [0:BAND_BINS-1];
  logic [31:0]  case_replica  [0:BAND_BINS-1];
  logic [47:0]  case_cal0     [0:BAND_BINS-1];
  logic [47:0]  case_cal1     [0:BAND_BINS-1];
  logic [31:0]  case_config   [0:4*MAX_CONFIGS-1];
  logic [63:0]  case_expected [0:RECORDS*MAX_FRAMES-1];
  logic [63:0]  case_pw       [0:3*BAND_BINS-1];
  logic [31:0]  case_info     [0:3];
  int           case_transfers;
  int           case_frames;
  int           case_configs;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [0:8];
    folder   = {case_root, "/", name, "/"};
    files[0] = "info.hex";
    files[1] = "samples.hex";
    files[2] = "twiddle.hex";
    files[3] = "replica.hex";
    files[4] = "cal0.hex";
    files[5] = "cal1.hex";
    files[6] = "config.hex";
    files[7] = "expected.hex";
    files[8] = "pw.hex";
    foreach (files[f])
      if (!file_exists({folder, files[f]})) begin
        fail({"cannot open case file ", folder, files[f]});
        return;
      end

    $readmemh({folder, "info.hex"}, case_info);
    case_transfers = case_info[0];
    case_frames    = case_info[1];
    case_configs   = case_info[2];
    if (case_transfers < WINDOW || case_transfers > MAX_TRANSFERS)
      fail($sformatf("case %s has %0d transfers", name, case_transfers));
    if (case_frames < 1 || case_frames > MAX_FRAMES)
      fail($sformatf("case %s has %0d frames", name, case_frames));
    if (case_configs < 1 || case_configs > MAX_CONFIGS)
      fail($sformatf("case %s has %0d configurations", name, case_configs));

    $readmemh({folder, "samples.hex"}, case_samples);
    $readmemh({folder, "twiddle.hex"}, case_twiddle);
    $readmemh({folder, "replica.hex"}, case_replica);
    $readmemh({folder, "cal0.hex"}, case_cal0);
    $readmemh({folder, "cal1.hex"}, case_cal1);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "expected.hex"}, case_expected);
    $readmemh({folder, "pw.hex"}, case_pw);

    for (int r = 0; r < RECORDS * case_frames; r++)
      if (case_expected[r][63:60] != 4'(r % RECORDS))
        fail($sformatf("case %s record %0d has type %0d", name, r, case_expected[r][63:60]));
    $display("case %s: %0d transfers, %0d frames, %0d configurations",
             name, case_transfers, case_frames, case_configs);
  endtask

  function automatic logic [127:0] random_transfer();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ===========================================================================
  // Sample source
  // ===========================================================================

  logic [63:0]  expected_queue [$];
  int           records_taken;
  longint       last_record_cycle;
  longint       frame_end_cycle [0:MAX_FRAMES-1];
  real          frame_end_time  [0:MAX_FRAMES-1];
  int           ready_low_percent;
  int           ready_block_from;

  logic [127:0] feed_data [0:FEED_LENGTH-1];
  int           feed_next;
  int           feed_stop;
  int           feed_gap_percent;
  bit           feed_hold_trigger;
  int           feed_interval;
  int           feed_interval_from;
  longint       feed_grid_base;
  int           sample_count;
  int           trigger_count;
  longint       trigger_cycle [0:MAX_FRAMES-1];
  real          trigger_time  [0:MAX_FRAMES-1];
  bit           trigger_seen;
  longint       last_trigger_cycle;
  int           trigger_followers;
  int           held_trigger;
  longint       trigger_release;

  function automatic bit is_trigger(input int count);
    return count >= WINDOW && count % SPACING == 0;
  endfunction

  function automatic bit frame_pending();
    return trigger_count * RECORDS > records_taken || cycle < last_record_cycle + longint'(TRIGGER_MARGIN);
  endfunction

  function automatic bit paced_out();
    longint due;
    if (feed_interval == 0 || feed_next < feed_interval_from)
      return 1'b0;
    due = feed_grid_base + longint'(feed_interval) * longint'(feed_next - feed_interval_from + 1);
    return cycle + 1 < due;
  endfunction

  always @(posedge clk) begin : sample_source
    bit accepted;
    bit offer;
    accepted = rst_n && smp_valid && smp_ready;

    if (!rst_n) begin
      sample_count = 0;
      trigger_seen = 1'b0;
    end

    if (accepted) begin
      sample_count      = sample_count + 1;
      trigger_followers = trigger_followers + 1;
      if (feed_next == feed_interval_from - 1)
        feed_grid_base = cycle;
      feed_next = feed_next + 1;
      if (is_trigger(sample_count)) begin
        trigger_seen       = 1'b1;
        last_trigger_cycle = cycle;
        trigger_followers  = 0;
        if (trigger_count < MAX_FRAMES) begin
          trigger_cycle[trigger_count] = cycle;
          trigger_time[trigger_count]  = $realtime;
        end
        trigger_count = trigger_count + 1;
      end
    end

    // An offered transfer stands until it is taken
    if (!(rst_n && smp_valid && !accepted)) begin
      offer = feed_next < feed_stop
              && !paced_out()
              && $urandom_range(99) >= feed_gap_percent
              && !(feed_hold_trigger && is_trigger(sample_count + 1) && frame_pending())
              && !(sample_count + 1 == held_trigger && cycle + 1 < trigger_release);
      smp_valid <= offer;
      smp_data  <= offer ? feed_data[feed_next] : random_transfer();
    end
  end

  // ===========================================================================
  // Result sink and record check
  // ===========================================================================

  function automatic string record_text(input logic [63:0] record);
    int kind;
    kind = int'(record[63:60]);
    if (kind == 0)
      return $sformatf("frame %0d dropped %0d b0 %0d lockstep %0d",
                       record[59:44], record[43:28], record[27:19], record[0]);
    if (kind <= 4)
      return $sformatf("element %0d overflow %0d lag %0d ratio %0d power %0d",
                       kind - 1, record[59], record[58:50], record[49:34], record[31:0]);
    return $sformatf("baseline %0d no_fit %0d bins %0d intercept %0d slope %0d",
                     kind - 5, record[59], record[58:50], record[49:34], $signed(record[31:0]));
  endfunction

  task automatic check_record(input logic [63:0] actual);
    logic [63:0] expected;
    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected record %016h (%s)", actual, record_text(actual)));
      return;
    end
    expected = expected_queue.pop_front();
    if (actual !== expected)
      fail($sformatf("record %0d is %016h (%s), expected %016h (%s)", records_taken,
                     actual, record_text(actual), expected, record_text(expected)));
  endtask

  always @(posedge clk) begin : result_sink
    if (rst_n && res_valid && res_ready) begin
      check_record(res_data);
      if (records_taken % RECORDS == RECORDS - 1 && records_taken / RECORDS < MAX_FRAMES) begin
        frame_end_cycle[records_taken / RECORDS] = cycle;
        frame_end_time[records_taken / RECORDS]  = $realtime;
      end
      records_taken     = records_taken + 1;
      last_record_cycle = cycle;
    end
    res_ready <= records_taken < ready_block_from && $urandom_range(99) >= ready_low_percent;
  end

  // Frame f of the case, with its frame number and dropped count as the run gives them
  task automatic expect_frame(input int frame, input int number, input int dropped);
    logic [63:0] record;
    for (int r = 0; r < RECORDS; r++) begin
      record = case_expected[RECORDS * frame + r];
      if (r == 0) begin
        record[59:44] = 16'(number);
        record[43:28] = 16'(dropped);
      end
      expected_queue.push_back(record);
    end
  endtask

  // ===========================================================================
  // Line fit reference
  // ===========================================================================

  // Phase and weight of baseline m at in-band index i after the last frame of
  // the case, run again with the weight shift raised by weight_drop
  function automatic logic [31:0] case_pw_half(input int m, input int i, input int weight_drop);
    logic [63:0] word;
    logic [31:0] half;
    word = case_pw[BAND_BINS * (m / 2) + i];
    half = (m % 2 == 1) ? word[63:32] : word[31:0];
    return {half[31:16] >> weight_drop, half[15:0]};
  endfunction

  function automatic void solve_pass(input bit enters [0:BAND_BINS-1],
                                     input logic [15:0] weight [0:BAND_BINS-1],
                                     input logic signed [23:0] unwrapped [0:BAND_BINS-1],
                                     output int count, output bit no_fit,
                                     output logic signed [127:0] intercept,
                                     output logic signed [127:0] slope);
    logic signed [127:0] s0;
    logic signed [127:0] s1;
    logic signed [127:0] s2;
    logic signed [127:0] t0;
    logic signed [127:0] t1;
    logic signed [127:0] f;
    logic signed [127:0] det;
    logic signed [127:0] limit;

    s0    = 0;
    s1    = 0;
    s2    = 0;
    t0    = 0;
    t1    = 0;
    count = 0;
    for (int i = 0; i < BAND_BINS; i++)
      if (enters[i]) begin
        f     = 128'(weight[i] >> 8);
        s0    = s0 + f;
        s1    = s1 + f * i;
        s2    = s2 + f * i * i;
        t0    = t0 + f * unwrapped[i];
        t1    = t1 + f * i * unwrapped[i];
        count = count + 1;
      end

    det       = s0 * s2 - s1 * s1;
    no_fit    = det == 0;
    intercept = 0;
    slope     = 0;
    if (no_fit)
      return;

    // Signed division truncates toward zero, as quot does
    slope     = (256 * (s0 * t1 - s1 * t0)) / det;
    intercept = (s2 * t0 - s1 * t1) / det;
    limit     = 128'sd2147483647;
    if (slope > limit)
      slope = limit;
    if (slope < -limit - 1)
      slope = -limit - 1;
    if (intercept > limit)
      intercept = limit;
    if (intercept < -limit - 1)
      intercept = -limit - 1;
  endfunction

  // Baseline record of m from the weighted line fit of the stored phases and weights
  function automatic logic [63:0] fit_record(input int m, input int weight_drop,
                                             input logic [31:0] weight_word,
                                             input logic [31:0] residual_word);
    logic [31:0]         half;
    logic [15:0]         phase     [0:BAND_BINS-1];
    logic [15:0]         weight    [0:BAND_BINS-1];
    logic signed [23:0]  unwrapped [0:BAND_BINS-1];
    bit                  kept      [0:BAND_BINS-1];
    bit                  passed    [0:BAND_BINS-1];
    logic [15:0]         reference_phase;
    logic [23:0]         reference_value;
    logic [15:0]         step;
    logic signed [127:0] intercept;
    logic signed [127:0] slope;
    logic signed [127:0] line;
    logic signed [23:0]  residual;
    int                  magnitude;
    int                  count;
    bit                  no_fit;

    // Unwrap, where only kept bins move the reference
    reference_phase = 16'h0;
    reference_value = 24'h0;
    for (int i = 0; i < BAND_BINS; i++) begin
      half         = case_pw_half(m, i, weight_drop);
      phase[i]     = half[15:0];
      weight[i]    = half[31:16];
      step         = phase[i] - reference_phase;
      unwrapped[i] = reference_value + {{8{step[15]}}, step};
      kept[i]      = weight[i] >= weight_word[31:16];
      if (kept[i]) begin
        reference_value = unwrapped[i];
        reference_phase = phase[i];
      end
    end

    // First pass, then the kept bins within the residual threshold
    solve_pass(kept, weight, unwrapped, count, no_fit, intercept, slope);
    if (!no_fit) begin
      for (int i = 0; i < BAND_BINS; i++) begin
        line      = intercept + ((slope * i) >>> 8);
        residual  = unwrapped[i] - line[23:0];
        magnitude = (residual < 0) ? -int'(residual) : int'(residual);
        passed[i] = kept[i] && magnitude <= int'(residual_word[15:0]);
      end
      solve_pass(passed, weight, unwrapped, count, no_fit, intercept, slope);
    end

    return {4'(5 + m), no_fit, 9'(count), intercept[15:0], 2'b00, slope[31:0]};
  endfunction

  // ===========================================================================
  // Port monitors
  // ===========================================================================

  int          quiet_edges;
  bit          accepted_before;
  bit          waiting_before;
  logic [63:0] waiting_data;
  int          stall_edges;
  bit          error_before;
  int          irq_high_edges;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      quiet_edges <= 0;
    else if (quiet_edges < QUIET_EDGES)
      quiet_edges <= quiet_edges + 1;

  // The k-th sample after a trigger point overwrites frame sample k-1, whose
  // slot LOAD reads early. The limit allows for a slow start and a two-cycle
  // capture read that also yields to the sample writes.
  function automatic int load_hold_end(input int k);
    return LOAD_START_LIMIT + LOAD_SLOT_CYCLES * k;
  endfunction

  always @(posedge clk) begin : core_monitor
    if (armed) begin
      if (!rst_n || quiet_edges < QUIET_EDGES) begin
        if (smp_ready)
          fail("smp_ready high in the core reset or in the four cycles after it");
        if (res_valid)
          fail("res_valid high in the core reset or in the four cycles after it");
      end
      if (rst_n && accepted_before && smp_ready)
        fail("smp_ready high in the cycle after an accepted transfer");
      if (rst_n && waiting_before && !res_valid)
        fail("res_valid fell before the record was taken");
      if (rst_n && waiting_before && res_data !== waiting_data)
        fail($sformatf("res_data changed from %016h to %016h while waiting", waiting_data, res_data));
      if (rst_n && smp_valid && !smp_ready) begin
        stall_edges = stall_edges + 1;
        if (stall_edges > HOLD_LIMIT)
          fail($sformatf("sample held for more than %0d cycles", HOLD_LIMIT));
        if (trigger_seen && !accepted_before
            && cycle > last_trigger_cycle + longint'(load_hold_end(trigger_followers + 1)))
          fail($sformatf("sample %0d after a trigger point still held %0d cycles after it",
                         trigger_followers + 1, cycle - last_trigger_cycle));
      end else begin
        stall_edges = 0;
      end
    end
    accepted_before <= rst_n && smp_valid && smp_ready;
    waiting_before  <= rst_n && res_valid && !res_ready;
    waiting_data    <= res_data;
  end

  always @(posedge hclk) begin : fabric_monitor
    if (armed) begin
      if (!hresetn) begin
        if (irq)
          fail("irq high in the fabric reset");
        if (hreadyout)
          fail("hreadyout high in the fabric reset");
      end else begin
        if (error_before && !(hresp && hreadyout))
          fail("ERROR response without its second cycle");
        if (hresp && hreadyout && !error_before)
          fail("ERROR response without its first cycle");
      end
      if (irq_forbidden && irq)
        fail("irq high with no event");
      if (irq)
        irq_high_edges = irq_high_edges + 1;
    end
    error_before <= hresetn && hresp && !hreadyout;
  end

  // ===========================================================================
  // AHB-Lite manager
  // ===========================================================================

  // A checked read compares with data, and expect_waits of -1 accepts any wait
  typedef struct packed {
    logic [15:0]        address;
    logic [1:0]         kind;
    logic               write;
    logic [2:0]         size;
    logic [31:0]        data;
    logic               check;
    logic               expect_error;
    logic signed [7:0]  expect_waits;
  } bus_op_t;

  bus_op_t     burst_op           [0:MAX_BURST-1];
  logic [31:0] burst_read         [0:MAX_BURST-1];
  logic        burst_error        [0:MAX_BURST-1];
  int          burst_waits        [0:MAX_BURST-1];
  int          burst_count;
  string       burst_what;
  bit          bus_data_phase;

  // Deselected cycles carry random address-phase values, as another manager's would
  task automatic bus_release();
    hsel   = 1'b0;
    htrans = ($urandom_range(1) != 0) ? HTRANS_NONSEQ : HTRANS_IDLE;
    haddr  = 16'($urandom);
    hwrite = 1'($urandom);
    hsize  = 3'($urandom);
  endtask

  task automatic bus_address(input int slot);
    hsel   = 1'b1;
    haddr  = burst_op[slot].address;
    htrans = burst_op[slot].kind;
    hwrite = burst_op[slot].write;
    hsize  = burst_op[slot].size;
  endtask

  // Bus values change DRIVE_DELAY after the edge, because Verilator lets a
  // flop see a change made by a process woken at the same edge.
  task automatic bus_run(input int count);
    int address_slot;
    int data_slot;
    int guard;
    address_slot = 0;
    data_slot    = -1;
    guard        = 0;
    for (int slot = 0; slot < count; slot++)
      burst_waits[slot] = 0;

    @(posedge hclk);
    #(DRIVE_DELAY);
    bus_address(0);

    forever begin
      @(posedge hclk);
      if (!hready) begin
        if (data_slot >= 0)
          burst_waits[data_slot] = burst_waits[data_slot] + 1;
        guard = guard + 1;
        if (guard > AHB_WAIT_LIMIT) begin
          fail($sformatf("%s at %04h never completed", burst_what, burst_op[data_slot >= 0 ? data_slot : address_slot].address));
          return;
        end
        continue;
      end
      guard = 0;

      if (data_slot >= 0) begin
        burst_read[data_slot]  = hrdata;
        burst_error[data_slot] = hresp;
      end
      data_slot    = address_slot < count ? address_slot : -1;
      address_slot = address_slot + 1;

      #(DRIVE_DELAY);
      if (address_slot < count)
        bus_address(address_slot);
      else
        bus_release();
      if (data_slot >= 0 && burst_op[data_slot].write)
        hwdata = burst_op[data_slot].data;
      else
        hwdata = $urandom;
      bus_data_phase = data_slot >= 0;
      if (data_slot < 0)
        break;
    end
  endtask

  task automatic bus_check(input int count);
    for (int slot = 0; slot < count; slot++) begin
      if (burst_op[slot].kind == HTRANS_IDLE || burst_op[slot].kind == HTRANS_BUSY) begin
        if (burst_error[slot] || burst_waits[slot] != 0)
          fail($sformatf("%s: IDLE or BUSY at %04h not answered OKAY at once", burst_what, burst_op[slot].address));
      end else if (burst_op[slot].expect_error && !burst_error[slot]) begin
        fail($sformatf("%s at %04h not answered with ERROR", burst_what, burst_op[slot].address));
      end else if (!burst_op[slot].expect_error && burst_error[slot]) begin
        fail($sformatf("%s at %04h answered with ERROR", burst_what, burst_op[slot].address));
      end else if (burst_op[slot].expect_waits >= 0 && burst_waits[slot] != burst_op[slot].expect_waits) begin
        fail($sformatf("%s at %04h took %0d wait states, expected %0d", burst_what, burst_op[slot].address,
                       burst_waits[slot], burst_op[slot].expect_waits));
      end else if (!burst_op[slot].write && burst_op[slot].check && burst_read[slot] !== burst_op[slot].data) begin
        fail($sformatf("%s at %04h reads %08h, expected %08h", burst_what, burst_op[slot].address,
                       burst_read[slot], burst_op[slot].data));
      end
    end
  endtask

  // One engine runs and checks every transfer, so that the bus code is compiled once
  initial begin : bus_engine
    forever begin
      wait (bus_request);
      bus_run(burst_count);
      bus_check(burst_count);
      burst_count = 0;
      bus_request = 1'b0;
    end
  end

  task automatic bus_slot(input bus_op_t op);
    burst_op[burst_count] = op;
    burst_count = burst_count + 1;
  endtask

  task automatic bus_go(input string what);
    burst_what  = what;
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bus_slot(bus_op_t'{address, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, 32'h0, 1'b0, 1'b0, 8'sd0});
    bus_go("register read");
    data = burst_read[0];
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bus_slot(bus_op_t'{address, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, data, 1'b0, 1'b0, 8'sd0});
    bus_go("register write");
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
    bus_slot(bus_op_t'{address, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, expected, 1'b1, 1'b0, 8'sd0});
    bus_go("register read");
  endtask

  // A waits value of -1 accepts any number of wait states before the ERROR
  task automatic expect_error(input logic [15:0] address, input logic write, input logic [2:0] size,
                              input logic [31:0] data, input int exact_waits, input string what);
    bus_slot(bus_op_t'{address, HTRANS_NONSEQ, write, size, data, 1'b0, 1'b1, 8'(exact_waits)});
    bus_go(what);
  endtask

  // ---------------------------------------------------------------------------
  // Memory window access
  // ---------------------------------------------------------------------------

  task automatic flush_burst();
    if (burst_count != 0)
      bus_go("window access");
  endtask

  task automatic queue_write(input logic [15:0] address, input logic [31:0] data);
    bus_slot(bus_op_t'{address, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, data, 1'b0, 1'b0, -8'sd1});
    if (burst_count == MAX_BURST)
      flush_burst();
  endtask

  task automatic queue_check(input logic [15:0] address, input logic [31:0] expected);
    bus_slot(bus_op_t'{address, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, expected, 1'b1, 1'b0, -8'sd1});
    if (burst_count == MAX_BURST)
      flush_burst();
  endtask

  // The upper half of a calibration word is ignored on a write, so it carries noise
  task automatic load_tables();
    for (int k = 0; k < BAND_BINS; k++)
      queue_write(ADDR_TWIDDLE + 16'(4 * k), case_twiddle[k]);
    for (int i = 0; i < BAND_BINS; i++)
      queue_write(ADDR_REPLICA + 16'(4 * i), case_replica[i]);
    for (int i = 0; i < BAND_BINS; i++) begin
      queue_write(ADDR_CAL0 + 16'(8 * i), case_cal0[i][31:0]);
      queue_write(ADDR_CAL0 + 16'(8 * i + 4), {16'($urandom), case_cal0[i][47:32]});
    end
    for (int i = 0; i < BAND_BINS; i++) begin
      queue_write(ADDR_CAL1 + 16'(8 * i), case_cal1[i][31:0]);
      queue_write(ADDR_CAL1 + 16'(8 * i + 4), {16'($urandom), case_cal1[i][47:32]});
    end
    flush_burst();
  endtask

  task automatic check_table_entry(input int k);
    queue_check(ADDR_TWIDDLE + 16'(4 * k), case_twiddle[k]);
    queue_check(ADDR_REPLICA + 16'(4 * k), case_replica[k]);
    queue_check(ADDR_CAL0 + 16'(8 * k), case_cal0[k][31:0]);
    queue_check(ADDR_CAL0 + 16'(8 * k + 4), {16'h0, case_cal0[k][47:32]});
    queue_check(ADDR_CAL1 + 16'(8 * k), case_cal1[k][31:0]);
    queue_check(ADDR_CAL1 + 16'(8 * k + 4), {16'h0, case_cal1[k][47:32]});
  endtask

  // Walking-one entries and both ends reach every address bit
  task automatic check_tables();
    check_table_entry(0);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      check_table_entry(1 << bit_index);
    check_table_entry(85);
    check_table_entry(170);
    check_table_entry(255);
    flush_burst();
  endtask

  task automatic check_pw_entry(input int memory, input int k, input int weight_drop);
    logic [15:0] base;
    base = ADDR_PW + 16'(memory) * PW_STRIDE + 16'(8 * k);
    queue_check(base, case_pw_half(2 * memory, k, weight_drop));
    queue_check(base + 16'h4, case_pw_half(2 * memory + 1, k, weight_drop));
  endtask

  task automatic check_pw(input bit every_entry, input int weight_drop = 0);
    for (int memory = 0; memory < 3; memory++) begin
      if (every_entry) begin
        for (int k = 0; k < BAND_BINS; k++)
          check_pw_entry(memory, k, weight_drop);
      end else begin
        check_pw_entry(memory, 0, weight_drop);
        for (int bit_index = 0; bit_index < 8; bit_index++)
          check_pw_entry(memory, 1 << bit_index, weight_drop);
        check_pw_entry(memory, 255, weight_drop);
      end
    end
    flush_burst();
  endtask

  // ===========================================================================
  // Software sequence
  // ===========================================================================

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 300; attempt++) begin
      reg_read(ADDR_STATUS, status);
      if (status[31:3] != 0)
        fail($sformatf("STATUS reads %08h", status));
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("STATUS stays at %08h, waiting for %s", status, what));
  endtask

  // SENDING is left out, because every register write sends a snapshot
  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if ((status & (STOPPED | CORE_READY)) != expected)
      fail($sformatf("STATUS reads %08h %s", status, what));
  endtask

  task automatic wait_irq_status(input logic [31:0] expected);
    logic [31:0] data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read(ADDR_IRQ_STATUS, data);
      if (data == expected)
        return;
    end
    fail($sformatf("IRQ_STATUS stays at %08h, expected %08h", data, expected));
  endtask

  task automatic wait_irq(input logic level, input int limit);
    for (int edge_count = 0; edge_count <= limit; edge_count++) begin
      if (irq === level)
        return;
      @(posedge hclk);
    end
    fail($sformatf("irq not %0d within %0d hclk cycles", level, limit));
  endtask

  task automatic configure(input int index);
    reg_write(ADDR_BAND, case_config[4 * index]);
    reg_write(ADDR_FFT_SHIFT, case_config[4 * index + 1]);
    reg_write(ADDR_WEIGHT, case_config[4 * index + 2]);
    reg_write(ADDR_RESIDUAL, case_config[4 * index + 3]);
  endtask

  task automatic check_configuration(input int index);
    reg_expect(ADDR_BAND, case_config[4 * index] & MASK_BAND);
    reg_expect(ADDR_FFT_SHIFT, case_config[4 * index + 1] & MASK_FFT_SHIFT);
    reg_expect(ADDR_WEIGHT, case_config[4 * index + 2] & MASK_WEIGHT);
    reg_expect(ADDR_RESIDUAL, case_config[4 * index + 3] & MASK_RESIDUAL);
  endtask

  task automatic check_defaults();
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_BAND, 32'h0);
    reg_expect(ADDR_FFT_SHIFT, DEFAULT_FFT_SHIFT);
    reg_expect(ADDR_WEIGHT, DEFAULT_WEIGHT);
    reg_expect(ADDR_RESIDUAL, DEFAULT_RESIDUAL);
  endtask

  task automatic enable_core();
    reg_write(ADDR_CONTROL, 32'h1);
    wait_status(STOPPED | CORE_READY | SENDING, CORE_READY, "the core running");
  endtask

  task automatic disable_core();
    reg_write(ADDR_CONTROL, 32'h0);
    wait_status(STOPPED | CORE_READY | SENDING, STOPPED | CORE_READY, "the core stopped");
  endtask

  task automatic prepare_case(input string name);
    load_case(name);
    load_tables();
    configure(0);
  endtask

  // ===========================================================================
  // Stream control
  // ===========================================================================

  task automatic fill_feed_from_case(input int fillers);
    for (int i = 0; i < case_transfers; i++)
      feed_data[i] = case_samples[i];
    for (int i = case_transfers; i < case_transfers + fillers; i++)
      feed_data[i] = random_transfer();
  endtask

  // Expected frames 0 to frames-1 of the case, counted afresh
  task automatic start_pass(input int frames);
    @(negedge clk);
    expected_queue.delete();
    for (int frame = 0; frame < frames; frame++)
      expect_frame(frame, frame, 0);
    records_taken = 0;
    trigger_count = 0;
  endtask

  task automatic set_ready(input int low_percent, input int block_from);
    @(negedge clk);
    ready_low_percent = low_percent;
    ready_block_from  = block_from;
  endtask

  task automatic feed_until(input int stop);
    @(negedge clk);
    feed_stop = stop;
  endtask

  task automatic wait_feed_done();
    longint start;
    start = cycle;
    while (feed_next < feed_stop || smp_valid) begin
      @(posedge clk);
      if (cycle - start > 4 * FRAME_LIMIT)
        fail($sformatf("sample %0d of %0d never taken", feed_next + 1, feed_stop));
    end
  endtask

  task automatic wait_records(input int count);
    longint start;
    longint limit;
    start = cycle;
    limit = longint'(FRAME_LIMIT) * longint'(count / RECORDS + 2) + longint'(feed_interval) * longint'(feed_stop - feed_next);
    while (records_taken < count) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%0d of %0d records received", records_taken, count));
    end
  endtask

  task automatic wait_trigger(input int number, input int delay);
    longint start;
    start = cycle;
    while (trigger_count < number) begin
      @(posedge clk);
      if (cycle - start > 4 * FRAME_LIMIT)
        fail($sformatf("trigger %0d never reached", number));
    end
    while (cycle < trigger_cycle[number - 1] + longint'(delay))
      @(posedge clk);
  endtask

  task automatic wait_res_valid();
    longint start;
    start = cycle;
    while (!res_valid) begin
      @(posedge clk);
      if (cycle - start > 2 * FRAME_LIMIT)
        fail("no record offered");
    end
  endtask

  task automatic run_pass(input int frames);
    start_pass(frames);
    feed_hold_trigger = 1'b1;
    @(negedge clk);
    feed_next = 0;
    feed_stop = case_transfers;
    wait_records(RECORDS * frames);
    wait_feed_done();
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // The fabric holds hready high and the bus IDLE while hresetn is low, because
  // the slave's address-phase registers have no reset of their own
  task automatic fabric_reset_fall();
    hresetn      = 1'b0;
    hsel         = 1'b0;
    htrans       = HTRANS_IDLE;
    hready_force = 1'b1;
  endtask

  task automatic fabric_reset_rise();
    hresetn      = 1'b1;
    hready_force = 1'b0;
  endtask

  task automatic bring_up();
    repeat (40) @(posedge clk);
    armed = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    fabric_reset_rise();
    wait_status(STOPPED | CORE_READY | SENDING, STOPPED | CORE_READY, "ready after the resets");
  endtask

  // The sample and a register read stand in the first cycle after rst_n rises
  task automatic core_reset_pulse(input int stop, input int frames, input int config_index);
    logic [31:0] status;

    @(negedge clk);
    rst_n             = 1'b0;
    feed_stop         = 0;
    feed_next         = 0;
    ready_low_percent = 0;
    ready_block_from  = 1 << 30;
    expected_queue.delete();
    for (int frame = 0; frame < frames; frame++)
      expect_frame(frame, frame, 0);
    records_taken = 0;
    trigger_count = 0;

    // The read samples STATUS as the third hclk edge after the fall left it
    repeat (2) @(posedge hclk);
    reg_read(ADDR_STATUS, status);
    if ((status & CORE_READY) != 0)
      fail("CORE_READY still set three hclk cycles into the core reset");
    expect_error(ADDR_TWIDDLE + 16'h10, 1'b0, HSIZE_WORD, 32'h0, -1, "window read in the core reset");
    expect_error(ADDR_TWIDDLE + 16'h10, 1'b1, HSIZE_WORD, 32'hFFFF_FFFF, -1, "window write in the core reset");
    reg_write(ADDR_RESIDUAL, case_config[4 * config_index + 3]);
    check_configuration(config_index);

    @(negedge clk);
    feed_stop = stop;
    repeat (3) @(posedge clk);

    fork
      begin
        @(posedge hclk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        reg_expect(ADDR_BAND, case_config[4 * config_index] & MASK_BAND);
      end
    join
  endtask

  task automatic fabric_reset_pulse();
    @(negedge hclk);
    fabric_reset_fall();
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    fabric_reset_rise();
  endtask

  // ===========================================================================
  // Register and bus checks
  // ===========================================================================

  task automatic check_register_masks();
    logic [31:0] patterns [0:2];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_5A5A;
    patterns[2] = 32'h5A5A_A5A5;
    foreach (patterns[p]) begin
      reg_write(ADDR_CONTROL, patterns[p] & ~MASK_CONTROL);
      reg_expect(ADDR_CONTROL, 32'h0);
      reg_write(ADDR_IRQ_ENABLE, patterns[p]);
      reg_expect(ADDR_IRQ_ENABLE, patterns[p] & MASK_IRQ);
      reg_write(ADDR_BAND, patterns[p]);
      reg_expect(ADDR_BAND, patterns[p] & MASK_BAND);
      reg_write(ADDR_FFT_SHIFT, patterns[p]);
      reg_expect(ADDR_FFT_SHIFT, patterns[p] & MASK_FFT_SHIFT);
      reg_write(ADDR_WEIGHT, patterns[p]);
      reg_expect(ADDR_WEIGHT, patterns[p] & MASK_WEIGHT);
      reg_write(ADDR_RESIDUAL, patterns[p]);
      reg_expect(ADDR_RESIDUAL, patterns[p] & MASK_RESIDUAL);
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
  endtask

  // Write then read of one register back to back, then BUSY inside a burst and IDLE
  task automatic check_pipelined_registers(input logic [31:0] band);
    logic [31:0] probe;
    probe = band ^ 32'h0000_00A5;
    bus_slot(bus_op_t'{ADDR_BAND, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, probe, 1'b0, 1'b0, 8'sd0});
    bus_slot(bus_op_t'{ADDR_BAND, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, probe & MASK_BAND, 1'b1, 1'b0, 8'sd0});
    bus_slot(bus_op_t'{ADDR_FFT_SHIFT, HTRANS_BUSY, 1'b0, HSIZE_WORD, 32'h0, 1'b0, 1'b0, 8'sd0});
    bus_slot(bus_op_t'{ADDR_FFT_SHIFT, HTRANS_SEQ, 1'b0, HSIZE_WORD, case_config[1] & MASK_FFT_SHIFT, 1'b1, 1'b0, 8'sd0});
    bus_slot(bus_op_t'{ADDR_BAND, HTRANS_IDLE, 1'b1, HSIZE_WORD, 32'h0000_0155, 1'b0, 1'b0, 8'sd0});
    bus_slot(bus_op_t'{ADDR_BAND, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, band, 1'b0, 1'b0, 8'sd0});
    bus_slot(bus_op_t'{ADDR_BAND, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, band & MASK_BAND, 1'b1, 1'b0, 8'sd0});
    bus_go("pipelined register transfer");
  endtask

  task automatic check_bus_errors();
    logic [15:0] unmapped [0:7];
    unmapped[0] = 16'h0024;
    unmapped[1] = 16'h0100;
    unmapped[2] = 16'h0FFC;
    unmapped[3] = 16'h1800;
    unmapped[4] = 16'h1FFC;
    unmapped[5] = 16'h4800;
    unmapped[6] = 16'h8000;
    unmapped[7] = 16'hFFFC;
    foreach (unmapped[a]) begin
      expect_error(unmapped[a], 1'b0, HSIZE_WORD, 32'h0, 1, "unmapped read");
      expect_error(unmapped[a], 1'b1, HSIZE_WORD, 32'hFFFF_FFFF, 1, "unmapped write");
    end

    expect_error(ADDR_BAND + 16'h2, 1'b1, HSIZE_WORD, 32'h0000_0077, 1, "unaligned write");
    expect_error(ADDR_BAND + 16'h1, 1'b0, HSIZE_WORD, 32'h0, 1, "unaligned read");
    expect_error(ADDR_TWIDDLE + 16'h2, 1'b0, HSIZE_WORD, 32'h0, 1, "unaligned window read");
    expect_error(ADDR_BAND, 1'b1, 3'd0, 32'h0000_0077, 1, "byte write");
    expect_error(ADDR_BAND, 1'b1, 3'd1, 32'h0000_0077, 1, "halfword write");
    expect_error(ADDR_BAND, 1'b1, 3'd3, 32'h0000_0077, 1, "doubleword write");
    expect_error(ADDR_BAND, 1'b0, 3'd1, 32'h0, 1, "halfword read");
    expect_error(ADDR_TWIDDLE, 1'b1, 3'd0, 32'h0, 1, "byte window write");

    expect_error(ADDR_ID, 1'b1, HSIZE_WORD, 32'h0, 1, "ID write");
    expect_error(ADDR_STATUS, 1'b1, HSIZE_WORD, 32'hFFFF_FFFF, 1, "STATUS write");
    for (int memory = 0; memory < 3; memory++)
      expect_error(ADDR_PW + 16'(memory) * PW_STRIDE + 16'h8, 1'b1, HSIZE_WORD, 32'h1234_5678, 1,
                   "phase/weight write");

    reg_expect(ADDR_ID, ID_VALUE);
    check_configuration(0);
  endtask

  // Entries twiddle 3, replica 7, calibration 9 and 11 and every phase/weight memory
  task automatic check_window_errors(input string when);
    expect_error(ADDR_TWIDDLE + 16'd12, 1'b1, HSIZE_WORD, 32'h0BAD_0BAD, -1, {"twiddle write ", when});
    expect_error(ADDR_TWIDDLE + 16'd12, 1'b0, HSIZE_WORD, 32'h0, -1, {"twiddle read ", when});
    expect_error(ADDR_REPLICA + 16'd28, 1'b1, HSIZE_WORD, 32'h0BAD_0BAD, -1, {"replica write ", when});
    expect_error(ADDR_REPLICA + 16'd28, 1'b0, HSIZE_WORD, 32'h0, -1, {"replica read ", when});
    expect_error(ADDR_CAL0 + 16'd72, 1'b1, HSIZE_WORD, 32'h0BAD_0BAD, -1, {"calibration write ", when});
    expect_error(ADDR_CAL0 + 16'd76, 1'b1, HSIZE_WORD, 32'h0000_0BAD, -1, {"calibration write ", when});
    expect_error(ADDR_CAL0 + 16'd72, 1'b0, HSIZE_WORD, 32'h0, -1, {"calibration read ", when});
    expect_error(ADDR_CAL1 + 16'd88, 1'b1, HSIZE_WORD, 32'h0BAD_0BAD, -1, {"calibration write ", when});
    expect_error(ADDR_CAL1 + 16'd92, 1'b0, HSIZE_WORD, 32'h0, -1, {"calibration read ", when});
    for (int memory = 0; memory < 3; memory++)
      expect_error(ADDR_PW + 16'(memory) * PW_STRIDE + 16'h10, 1'b0, HSIZE_WORD, 32'h0, -1,
                   {"phase/weight read ", when});
  endtask

  task automatic check_touched_entries();
    queue_check(ADDR_TWIDDLE + 16'd12, case_twiddle[3]);
    queue_check(ADDR_TWIDDLE + 16'd16, case_twiddle[4]);
    queue_check(ADDR_TWIDDLE + 16'd20, case_twiddle[5]);
    queue_check(ADDR_REPLICA + 16'd28, case_replica[7]);
    queue_check(ADDR_CAL0 + 16'd72, case_cal0[9][31:0]);
    queue_check(ADDR_CAL0 + 16'd76, {16'h0, case_cal0[9][47:32]});
    queue_check(ADDR_CAL1 + 16'd88, case_cal1[11][31:0]);
    queue_check(ADDR_CAL1 + 16'd92, {16'h0, case_cal1[11][47:32]});
    flush_burst();
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic test_normal();
    logic [31:0] status;

    bring_up();
    check_defaults();
    check_register_masks();
    prepare_case("normal");
    check_tables();
    reg_write(ADDR_IRQ_ENABLE, FRAME_DONE);
    enable_core();
    reg_expect(ADDR_IRQ_STATUS, 32'h0);

    // Frame 0 raises irq through IRQ_ENABLE
    fill_feed_from_case(256);
    start_pass(case_frames);
    irq_forbidden     = 1'b1;
    feed_hold_trigger = 1'b1;
    feed_until(case_transfers);
    wait_records(RECORDS);
    irq_forbidden = 1'b0;
    wait_irq(1'b1, 40);
    reg_expect(ADDR_IRQ_STATUS, FRAME_DONE);
    reg_write(ADDR_IRQ_STATUS, OVERRUN | LOCKSTEP);
    reg_expect(ADDR_IRQ_STATUS, FRAME_DONE);
    if (irq !== 1'b1)
      fail("irq fell on a write of zero to FRAME_DONE");
    reg_write(ADDR_IRQ_STATUS, FRAME_DONE);
    wait_irq(1'b0, 2);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);

    // The last record of frame 1 is released inside a run of clearing writes, one
    // at every hclk edge. The event must survive the write of its own cycle, which
    // shows as a one-cycle irq pulse.
    set_ready(0, RECORDS * case_frames - 1);
    wait_records(RECORDS * case_frames - 1);
    wait_res_valid();
    irq_high_edges = 0;
    for (int slot = 0; slot < MAX_BURST; slot++)
      bus_slot(bus_op_t'{ADDR_IRQ_STATUS, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, FRAME_DONE, 1'b0, 1'b0, 8'sd0});
    fork
      bus_go("clearing write");
      begin
        repeat (6) @(posedge hclk);
        set_ready(0, 1 << 30);
      end
    join
    wait_records(RECORDS * case_frames);
    wait_feed_done();
    reg_read(ADDR_IRQ_STATUS, status);
    if (status != 0)
      fail("FRAME_DONE came after the clearing writes");
    if (irq_high_edges == 0)
      fail("FRAME_DONE lost to a clearing write in the same cycle");

    // A trigger point with ENABLE low starts nothing
    disable_core();
    irq_forbidden     = 1'b1;
    feed_hold_trigger = 1'b0;
    feed_until(case_transfers + 256);
    wait_feed_done();
    repeat (40) @(posedge hclk);
    expect_status(STOPPED | CORE_READY, "after a trigger point with ENABLE low");
    reg_expect(ADDR_IRQ_STATUS, 32'h0);

    check_pw(1'b1);
    check_configuration(0);
    reg_expect(ADDR_ID, ID_VALUE);
  endtask

  task automatic test_backpressure();
    bring_up();
    prepare_case("normal");
    enable_core();
    fill_feed_from_case(0);
    feed_gap_percent = 35;
    set_ready(45, 1 << 30);
    run_pass(case_frames);
    wait_irq_status(FRAME_DONE);
  endtask

  // After every trigger the next samples are offered on every cycle
  task automatic test_burst();
    bring_up();
    prepare_case("normal");
    enable_core();
    fill_feed_from_case(SPACING - 1);
    start_pass(case_frames);
    feed_hold_trigger = 1'b1;
    feed_until(case_transfers + SPACING - 1);
    wait_records(RECORDS * case_frames);
    wait_feed_done();
    disable_core();
    check_pw(1'b0);
  endtask

  task automatic test_core_reset();
    bring_up();
    prepare_case("normal");
    reg_write(ADDR_IRQ_ENABLE, FRAME_DONE | OVERRUN | LOCKSTEP);
    enable_core();
    fill_feed_from_case(0);

    // Reference pass, then a reset with the core idle after its frames
    run_pass(case_frames);
    wait_irq_status(FRAME_DONE);
    reg_write(ADDR_IRQ_STATUS, FRAME_DONE);
    wait_irq(1'b0, 2);
    irq_forbidden = 1'b1;
    core_reset_pulse(case_transfers, case_frames, 0);
    wait_status(STOPPED | CORE_READY | SENDING, CORE_READY, "the core running after its reset");

    // Mid-frame
    wait_trigger(1, 3000);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    core_reset_pulse(case_transfers, case_frames, 0);
    wait_status(STOPPED | CORE_READY | SENDING, CORE_READY, "the core running after its reset");

    // Mid-record, with the frame record waiting on res_ready
    set_ready(0, 0);
    wait_res_valid();
    repeat (20) @(posedge clk);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    core_reset_pulse(case_transfers, case_frames, 0);
    wait_status(STOPPED | CORE_READY | SENDING, CORE_READY, "the core running after its reset");

    // During a configuration snapshot
    while (sample_count < 100)
      @(posedge clk);
    reg_write(ADDR_FFT_SHIFT, case_config[1]);
    core_reset_pulse(case_transfers, case_frames, 0);
    wait_status(STOPPED | CORE_READY | SENDING, CORE_READY, "the core running after its reset");

    // Full pass after the last reset
    wait_trigger(1, 100);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    irq_forbidden = 1'b0;
    wait_records(RECORDS * case_frames);
    wait_feed_done();
    wait_irq_status(FRAME_DONE);
    wait_irq(1'b1, 2);
    check_configuration(0);
    reg_expect(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_IRQ_ENABLE, FRAME_DONE | OVERRUN | LOCKSTEP);
  endtask

  task automatic test_fabric_reset();
    int guard;

    bring_up();
    prepare_case("normal");
    enable_core();
    fill_feed_from_case(0);

    // Mid-frame: the frame completes, then the defaults stop the core
    start_pass(1);
    feed_hold_trigger = 1'b1;
    feed_until(case_transfers - 1);
    wait_trigger(1, 3000);
    irq_forbidden = 1'b1;
    fabric_reset_pulse();
    check_defaults();
    repeat (6) @(posedge hclk);
    expect_status(CORE_READY, "after the fabric reset in mid-frame");
    wait_records(RECORDS);
    wait_status(STOPPED | CORE_READY | SENDING, STOPPED | CORE_READY, "the core stopped on the defaults");
    wait_irq_status(FRAME_DONE);
    reg_write(ADDR_IRQ_STATUS, FRAME_DONE);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);

    // Frame done just before hresetn falls
    configure(0);
    reg_write(ADDR_IRQ_ENABLE, FRAME_DONE | OVERRUN | LOCKSTEP);
    enable_core();
    @(negedge clk);
    expected_queue.delete();
    expect_frame(1, 1, 0);
    records_taken = 0;
    trigger_count = 0;
    set_ready(0, RECORDS - 1);
    feed_until(case_transfers);
    wait_records(RECORDS - 1);
    wait_res_valid();
    set_ready(0, RECORDS);
    wait_records(RECORDS);
    #(DRIVE_DELAY);
    fabric_reset_fall();
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    fabric_reset_rise();
    check_defaults();
    repeat (50) @(posedge hclk);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    wait_status(STOPPED | CORE_READY | SENDING, STOPPED | CORE_READY, "the core stopped on the defaults");

    // Write whose address phase is the first cycle after hresetn, with another subordinate's hready
    @(negedge hclk);
    fabric_reset_fall();
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn      = 1'b1;
    hsel         = 1'b1;
    haddr        = ADDR_BAND;
    htrans       = HTRANS_NONSEQ;
    hwrite       = 1'b1;
    hsize        = HSIZE_WORD;
    hready_force = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hready_force = 1'b0;
    bus_release();
    hwdata = 32'h0000_0123;
    guard = 0;
    do begin
      @(posedge hclk);
      guard = guard + 1;
      if (guard > AHB_WAIT_LIMIT)
        fail("write after the fabric reset never completed");
    end while (!hready);
    if (hresp)
      fail("write after the fabric reset gave ERROR");
    #(DRIVE_DELAY);
    hwdata = $urandom;
    reg_expect(ADDR_BAND, 32'h0000_0123);
    reg_expect(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    wait_status(STOPPED | CORE_READY | SENDING, STOPPED | CORE_READY, "the snapshot of the write");
  endtask

  // Other values are written at several phases of frame 0, and configuration 1
  // arrives while the records of frame 0 wait. The run then goes on into the
  // frame end passes, with frame numbers following on from the case frames.
  task automatic test_config();
    bring_up();
    prepare_case("config");
    if (case_configs < 2 || case_frames < 2)
      fail("the config case needs two configurations and two frames");
    enable_core();
    fill_feed_from_case(0);
    start_pass(case_frames);
    set_ready(0, 0);
    feed_hold_trigger = 1'b1;
    feed_until(case_transfers);

    wait_trigger(1, 100);
    reg_write(ADDR_BAND, 32'h0000_0011);
    wait_trigger(1, 2500);
    reg_write(ADDR_FFT_SHIFT, 32'h0000_0000);
    wait_trigger(1, 5600);
    reg_write(ADDR_WEIGHT, 32'h0003_0002);
    wait_trigger(1, 6800);
    reg_write(ADDR_RESIDUAL, 32'h0000_0001);
    reg_write(ADDR_BAND, 32'h0000_0100);
    wait_trigger(1, 9000);
    reg_write(ADDR_FFT_SHIFT, 32'h00AA_0055);
    reg_write(ADDR_WEIGHT, 32'hFFFF_0000);

    wait_res_valid();
    configure(1);
    wait_status(STOPPED | SENDING, 32'h0, "the snapshot during the frame");
    set_ready(0, 1 << 30);
    wait_records(RECORDS * case_frames);
    wait_feed_done();
    check_configuration(1);

    // Frame end passes
    disable_core();
    reg_expect(ADDR_IRQ_STATUS, FRAME_DONE);
    reg_write(ADDR_IRQ_STATUS, FRAME_DONE);
    frame_end_passes(case_frames);
  endtask

  // Frame N runs case frame 0 on configuration 0, and its last record waits on
  // res_ready while the next trigger sample is held back. Both are then released
  // so that the record is taken at edge E and the trigger sample accepted at
  // E + offset. Configuration 1 written during frame N gives case frame 1 as
  // frame N + 1, and ENABLE low gives no frame at all. A trigger point at E is
  // dropped, and the window of the trigger point after it is case frame 1.
  task automatic frame_end_pass(input int offset, input bit stop, inout int frames, inout int dropped);
    int     base;
    int     last;
    longint taken_edge;
    longint start;

    base = feed_next;
    last = (offset == 0) ? base + 2 * WINDOW : base + WINDOW + SPACING;
    if (sample_count != base || base % SPACING != 0 || last > FEED_LENGTH)
      fail($sformatf("frame end pass cannot start at sample %0d", sample_count));
    for (int i = 0; i < WINDOW; i++)
      feed_data[base + i] = case_samples[i];
    for (int i = base + WINDOW; i < last; i++)
      feed_data[i] = case_samples[case_transfers - last + i];

    // Any trigger point before the window meets ENABLE low
    configure(0);
    feed_until(base + SPACING);
    wait_feed_done();
    enable_core();

    @(negedge clk);
    expected_queue.delete();
    expect_frame(0, frames, dropped);
    if (!stop)
      expect_frame(1, frames + 1, (offset == 0) ? dropped + 1 : dropped);
    records_taken    = 0;
    trigger_count    = 0;
    ready_block_from = RECORDS - 1;
    held_trigger     = base + WINDOW + SPACING;
    trigger_release  = NEVER;
    feed_stop        = last;

    // Write during frame N
    wait_trigger(1, 100);
    if (stop)
      reg_write(ADDR_CONTROL, 32'h0);
    else
      configure(1);
    wait_status(SENDING, 32'h0, "the snapshot during frame N");
    if (records_taken != 0 || res_valid)
      fail("frame N reached its records before the snapshot reached the core");
    expect_status(CORE_READY, "with frame N in process");

    // Last record waits, and every sample before the trigger is taken
    wait_records(RECORDS - 1);
    wait_res_valid();
    start = cycle;
    while (sample_count < base + WINDOW + SPACING - 1) begin
      @(posedge clk);
      if (cycle - start > FRAME_LIMIT)
        fail($sformatf("sample %0d never taken", sample_count + 1));
    end
    repeat (4) @(posedge clk);
    if (!res_valid || res_data[63:60] != 4'(RECORDS - 1) || records_taken != RECORDS - 1)
      fail("the last record of frame N is not the one waiting");
    if (smp_valid)
      fail("the trigger sample is offered before its release");

    // Record taken at edge E, trigger sample accepted at E + offset
    @(negedge clk);
    taken_edge       = cycle + 1;
    trigger_release  = taken_edge + longint'(offset);
    ready_block_from = 1 << 30;
    $display("frame %0d: last record at edge E = %0d, trigger point at E + %0d, %0s", frames, taken_edge,
             offset, stop ? "ENABLE low" : "configuration 1");
    repeat (offset + 3) @(posedge clk);
    if (records_taken != RECORDS)
      fail($sformatf("last record of frame N not taken by edge %0d", cycle));
    else if (frame_end_cycle[0] != taken_edge)
      fail($sformatf("last record of frame N taken at edge %0d, E is %0d", frame_end_cycle[0], taken_edge));
    if (trigger_count != 2)
      fail($sformatf("trigger point not accepted by edge %0d", cycle));
    else if (trigger_cycle[1] != taken_edge + longint'(offset))
      fail($sformatf("trigger point accepted at edge %0d, E + %0d is %0d", trigger_cycle[1], offset,
                     taken_edge + longint'(offset)));

    // Outcome
    if (stop) begin
      repeat (8) @(posedge hclk);
      expect_status(STOPPED | CORE_READY, "after the trigger point that follows the frame end");
      frames = frames + 1;
    end else begin
      wait_records(2 * RECORDS);
      wait_feed_done();
      disable_core();
      frames = frames + 2;
    end
    if (offset == 0)
      dropped = dropped + 1;

    repeat (10) @(posedge hclk);
    reg_expect(ADDR_IRQ_STATUS, (offset == 0) ? FRAME_DONE | OVERRUN : FRAME_DONE);
    reg_write(ADDR_IRQ_STATUS, FRAME_DONE | OVERRUN);
  endtask

  // Trigger points two edges after the frame end, on it and one edge after it,
  // starting with the core stopped and no frame dropped since the core reset
  task automatic frame_end_passes(input int first_frame);
    int frames;
    int dropped;

    if (case_configs < 2 || case_frames < 2 || case_transfers != WINDOW + SPACING)
      fail("the frame end passes need the two-frame config case");
    $display("%0d lanes", LANES);
    @(negedge clk);
    feed_hold_trigger = 1'b0;
    frames            = first_frame;
    dropped           = 0;
    frame_end_pass(2, 1'b0, frames, dropped);
    frame_end_pass(0, 1'b0, frames, dropped);
    frame_end_pass(2, 1'b1, frames, dropped);
    frame_end_pass(1, 1'b0, frames, dropped);
    frame_end_pass(1, 1'b1, frames, dropped);
  endtask

  // Frame end passes alone, a shorter run than config
  task automatic test_frame_end_config();
    bring_up();
    prepare_case("config");
    frame_end_passes(0);
  endtask

  task automatic test_memory_busy();
    bring_up();
    prepare_case("normal");
    enable_core();
    check_window_errors("while running");
    check_bus_errors();
    check_pipelined_registers(case_config[0]);

    fill_feed_from_case(0);
    start_pass(case_frames);
    feed_hold_trigger = 1'b1;
    feed_until(case_transfers);
    wait_trigger(1, 2000);
    check_window_errors("in a frame");
    wait_records(RECORDS * case_frames);
    wait_feed_done();
    disable_core();

    // Windows while the core is in reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    expect_error(ADDR_TWIDDLE + 16'd16, 1'b1, HSIZE_WORD, 32'h0BAD_0BAD, -1, "twiddle write in the core reset");
    expect_error(ADDR_CAL1 + 16'd88, 1'b0, HSIZE_WORD, 32'h0, -1, "calibration read in the core reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_status(STOPPED | CORE_READY | SENDING, STOPPED | CORE_READY, "ready after the core reset");

    // Core reset while a window read waits for the core
    fork
      expect_error(ADDR_TWIDDLE + 16'd20, 1'b0, HSIZE_WORD, 32'h0, -1, "window read cut by the core reset");
      begin
        wait (bus_data_phase);
        @(negedge hclk);
        rst_n = 1'b0;
      end
    join
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_status(STOPPED | CORE_READY | SENDING, STOPPED | CORE_READY, "ready after the core reset");

    // Nothing changed, and the phase/weight memories still hold the last frame
    check_touched_entries();
    check_tables();
    for (int memory = 0; memory < 3; memory++)
      expect_error(ADDR_PW + 16'(memory) * PW_STRIDE, 1'b1, HSIZE_WORD, 32'h0, 1, "phase/weight write while stopped");
    check_pw(1'b0);
    reg_expect(ADDR_IRQ_STATUS, FRAME_DONE);
  endtask

  // Triggers 768 and 1024 are dropped while the records of frame 0 wait. The window
  // of trigger 1280 repeats case frame 1, so the frame after the drops is known.
  task automatic test_overrun();
    bring_up();
    prepare_case("normal");
    if (case_transfers != WINDOW + SPACING)
      fail("the overrun run needs the two-frame normal case");
    reg_write(ADDR_IRQ_ENABLE, OVERRUN);
    enable_core();

    for (int i = 0; i < WINDOW; i++)
      feed_data[i] = case_samples[i];
    for (int i = WINDOW; i < WINDOW + SPACING; i++)
      feed_data[i] = random_transfer();
    for (int i = 0; i < WINDOW; i++)
      feed_data[WINDOW + SPACING + i] = case_samples[SPACING + i];

    @(negedge clk);
    expected_queue.delete();
    expect_frame(0, 0, 0);
    expect_frame(1, 1, 2);
    records_taken = 0;
    trigger_count = 0;
    set_ready(0, 0);
    feed_hold_trigger = 1'b0;
    irq_forbidden     = 1'b1;
    feed_until(WINDOW + SPACING - 1);
    wait_res_valid();
    wait_feed_done();
    reg_expect(ADDR_IRQ_STATUS, 32'h0);

    // First dropped trigger
    irq_forbidden = 1'b0;
    feed_until(WINDOW + SPACING);
    wait_feed_done();
    wait_irq(1'b1, 40);
    reg_expect(ADDR_IRQ_STATUS, OVERRUN);
    reg_write(ADDR_IRQ_STATUS, OVERRUN);
    wait_irq(1'b0, 2);

    // Second dropped trigger
    feed_until(WINDOW + 2 * SPACING);
    wait_feed_done();
    wait_irq(1'b1, 40);
    reg_expect(ADDR_IRQ_STATUS, OVERRUN);
    reg_write(ADDR_IRQ_STATUS, OVERRUN);
    wait_irq(1'b0, 2);
    irq_forbidden = 1'b1;
    expect_status(CORE_READY, "while the records of frame 0 wait");

    // Release frame 0, then the frame at trigger 1280
    set_ready(0, 1 << 30);
    wait_records(RECORDS);
    repeat (TRIGGER_MARGIN) @(posedge clk);
    feed_until(2 * WINDOW + SPACING);
    wait_records(2 * RECORDS);
    wait_feed_done();
    wait_irq_status(FRAME_DONE);
    disable_core();
    check_pw(1'b0);
  endtask

  // FRAME_DONE is masked during the frame and unmasked afterwards
  task automatic run_single_case(input string name, input bit every_pw_entry);
    prepare_case(name);
    enable_core();
    fill_feed_from_case(0);
    irq_forbidden = 1'b1;
    run_pass(case_frames);
    wait_irq_status(FRAME_DONE);
    repeat (4) @(posedge hclk);
    irq_forbidden = 1'b0;
    reg_write(ADDR_IRQ_ENABLE, FRAME_DONE);
    wait_irq(1'b1, 2);
    reg_write(ADDR_IRQ_STATUS, FRAME_DONE);
    wait_irq(1'b0, 2);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    disable_core();
    check_pw(every_pw_entry);
  endtask

  // The bench fit must give the records of the case from its own phase/weight memories
  task automatic check_fit_reference();
    logic [63:0] expected;
    for (int m = 0; m < 6; m++) begin
      expected = case_expected[RECORDS * (case_frames - 1) + 5 + m];
      if (fit_record(m, 0, case_config[2], case_config[3]) !== expected)
        fail($sformatf("bench fit gives %016h for baseline %0d, the case %016h",
                       fit_record(m, 0, case_config[2], case_config[3]), m, expected));
    end
  endtask

  // The last window of the case runs again under another WEIGHT and RESIDUAL.
  // The trigger point halfway through it meets ENABLE low and is ignored.
  task automatic refit_pass(input int number, input logic [31:0] weight_word, input logic [31:0] residual_word);
    int weight_drop;
    int base;
    int first_record;

    weight_drop = int'(weight_word[4:0]) - int'(case_config[2][4:0]);
    if (weight_drop < 0)
      fail("a refit pass needs a weight shift above the case's own");
    for (int i = 0; i < 3 * BAND_BINS; i++)
      if (case_pw[i][31:16] == 16'hFFFF || case_pw[i][63:48] == 16'hFFFF)
        fail("a saturated weight of the case cannot be shifted again");

    reg_write(ADDR_WEIGHT, weight_word);
    reg_write(ADDR_RESIDUAL, residual_word);
    base = feed_stop;
    for (int i = 0; i < WINDOW; i++)
      feed_data[base + i] = case_samples[case_transfers - WINDOW + i];
    feed_hold_trigger = 1'b0;
    feed_until(base + SPACING);
    wait_feed_done();

    @(negedge clk);
    first_record = records_taken;
    expect_frame(case_frames - 1, number, 0);
    for (int m = 0; m < 6; m++)
      expected_queue[expected_queue.size() - 6 + m] = fit_record(m, weight_drop, weight_word, residual_word);

    enable_core();
    feed_until(base + WINDOW);
    wait_records(first_record + RECORDS);
    wait_feed_done();
    disable_core();
    check_pw(1'b0, weight_drop);
  endtask

  // Fit weights of 0 and 1 give small determinants, and all-zero fit weights
  // give no fit with every bin kept
  task automatic test_outlier();
    bring_up();
    run_single_case("outlier", 1'b0);
    check_fit_reference();
    refit_pass(1, 32'h0004_000E, 32'h0000_0800);
    refit_pass(2, 32'h0000_000F, 32'h0000_FFFF);
  endtask

  // One part held at -100 sums to -51,200 at bin 0 in the last unscaled FFT
  // stage (A'), and the same part alternating between -100 and 100 does so at
  // bin 256 (B'). That is the only saturation of the frame, and a zero replica
  // leaves nothing after MULT, so every record and every phase/weight entry is
  // known in advance.
  task automatic silent_replica_pass(input int number, input logic [31:0] even_word, input logic [31:0] odd_word);
    logic [47:0] entry;
    logic [15:0] calibration;
    logic [15:0] address;
    int          base;
    int          first_record;

    reg_write(ADDR_FFT_SHIFT, 32'h01FF_0000);
    reg_write(ADDR_WEIGHT, 32'h0000_0010);
    base = feed_stop;
    for (int i = 0; i < WINDOW; i++)
      feed_data[base + i] = (i % 2 == 1) ? {4{odd_word}} : {4{even_word}};
    feed_hold_trigger = 1'b0;
    feed_until(base + SPACING);
    wait_feed_done();

    @(negedge clk);
    first_record = records_taken;
    expected_queue.push_back({4'd0, 16'(number), 16'd0, 9'(case_config[0]), 18'd0, 1'b0});
    for (int e = 0; e < 4; e++)
      expected_queue.push_back({4'(1 + e), 1'b1, 9'd0, 16'd0, 2'b00, 32'd0});
    for (int m = 0; m < 6; m++)
      expected_queue.push_back({4'(5 + m), 1'b1, 9'd256, 16'd0, 2'b00, 32'd0});

    enable_core();
    feed_until(base + WINDOW);
    wait_records(first_record + RECORDS);
    wait_feed_done();
    disable_core();

    // Phase is the zero-vector angle less the calibration, weight 0
    for (int m = 0; m < 6; m++)
      for (int bit_index = 0; bit_index <= 8; bit_index++) begin
        entry       = (m < 3) ? case_cal0[(1 << bit_index) - 1] : case_cal1[(1 << bit_index) - 1];
        calibration = entry[16 * (m % 3) +: 16];
        address     = ADDR_PW + 16'(m / 2) * PW_STRIDE + 16'(8 * ((1 << bit_index) - 1) + 4 * (m % 2));
        queue_check(address, {16'h0, ZERO_VECTOR_PHASE - calibration});
      end
    flush_burst();
  endtask

  task automatic test_zero_det_overflow();
    bring_up();
    run_single_case("zero_det", 1'b0);
    core_reset_pulse(0, 0, 0);
    wait_status(STOPPED | CORE_READY | SENDING, STOPPED | CORE_READY, "ready after the core reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    run_single_case("overflow", 1'b0);

    // Zero replica
    for (int i = 0; i < BAND_BINS; i++)
      queue_write(ADDR_REPLICA + 16'(4 * i), 32'h0);
    flush_burst();
    silent_replica_pass(1, 32'h0000_FF9C, 32'h0000_FF9C);
    silent_replica_pass(2, 32'hFF9C_0000, 32'hFF9C_0000);
    silent_replica_pass(3, 32'h0000_FF9C, 32'h0000_0064);
    silent_replica_pass(4, 32'hFF9C_0000, 32'h0064_0000);
  endtask

  // First window back to back, then one transfer every 472 cycles
  task automatic test_workload();
    longint worst;
    longint busy_start;
    longint busy_end;
    longint idle_start;
    longint idle_end;

    bring_up();
    prepare_case("workload");
    if (case_frames < 3)
      fail("the workload case needs three frames");
    enable_core();
    fill_feed_from_case(0);
    start_pass(case_frames);
    feed_interval      = WORKLOAD_INTERVAL;
    feed_interval_from = WINDOW;
    feed_until(case_transfers);
    wait_records(RECORDS * case_frames);
    wait_feed_done();

    worst = 0;
    for (int frame = 0; frame < case_frames; frame++) begin
      $display("frame %0d: %0d cycles from trigger to last record", frame,
               frame_end_cycle[frame] - trigger_cycle[frame]);
      if (frame_end_cycle[frame] - trigger_cycle[frame] > worst)
        worst = frame_end_cycle[frame] - trigger_cycle[frame];
    end

    // Busy is frame 1, idle follows it with samples still arriving
    busy_start = longint'($floor(trigger_time[1]));
    busy_end   = longint'($ceil(frame_end_time[1]));
    idle_start = busy_end + longint'($ceil(IDLE_OFFSET * clk_period_ns));
    idle_end   = idle_start + (busy_end - busy_start);
    if (real'(idle_end) >= trigger_time[2])
      fail("the idle window reaches the next trigger");

    $display("FIGURE frame_cycles %0d", worst);
    $display("FIGURE busy_start_ns %0d", busy_start);
    $display("FIGURE busy_end_ns %0d", busy_end);
    $display("FIGURE idle_start_ns %0d", idle_start);
    $display("FIGURE idle_end_ns %0d", idle_end);
    if (worst > FRAME_TIME_LIMIT)
      fail($sformatf("frame time of %0d cycles, above %0d", worst, FRAME_TIME_LIMIT));
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  // Each run is its own process, which keeps the generated code in small functions
  initial begin : run_normal
    wait (test_started);
    if (test_name == "normal") begin
      test_normal();
      test_finished = 1'b1;
    end
  end

  initial begin : run_backpressure
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin : run_burst
    wait (test_started);
    if (test_name == "burst") begin
      test_burst();
      test_finished = 1'b1;
    end
  end

  initial begin : run_core_reset
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : run_fabric_reset
    wait (test_started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : run_config
    wait (test_started);
    if (test_name == "config") begin
      test_config();
      test_finished = 1'b1;
    end
  end

  initial begin : run_frame_end_config
    wait (test_started);
    if (test_name == "frame_end_config") begin
      test_frame_end_config();
      test_finished = 1'b1;
    end
  end

  initial begin : run_memory_busy
    wait (test_started);
    if (test_name == "memory_busy") begin
      test_memory_busy();
      test_finished = 1'b1;
    end
  end

  initial begin : run_overrun
    wait (test_started);
    if (test_name == "overrun") begin
      test_overrun();
      test_finished = 1'b1;
    end
  end

  initial begin : run_zero_weight
    wait (test_started);
    if (test_name == "zero_weight") begin
      bring_up();
      run_single_case("zero_weight", 1'b1);
      test_finished = 1'b1;
    end
  end

  initial begin : run_outlier
    wait (test_started);
    if (test_name == "outlier") begin
      test_outlier();
      test_finished = 1'b1;
    end
  end

  initial begin : run_zero_det
    wait (test_started);
    if (test_name == "zero_det") begin
      test_zero_det_overflow();
      test_finished = 1'b1;
    end
  end

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : main
    armed              = 1'b0;
    irq_forbidden      = 1'b0;
    cycle              = 0;
    rst_n              = 1'b1;
    hresetn            = 1'b1;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    smp_valid          = 1'b0;
    smp_data           = '0;
    res_ready          = 1'b0;
    hsel               = 1'b0;
    haddr              = '0;
    htrans             = HTRANS_IDLE;
    hwrite             = 1'b0;
    hsize              = HSIZE_WORD;
    hwdata             = '0;
    hready_force       = 1'b0;
    feed_next          = 0;
    feed_stop          = 0;
    feed_gap_percent   = 0;
    feed_hold_trigger  = 1'b0;
    feed_interval      = 0;
    feed_interval_from = 0;
    feed_grid_base     = 0;
    sample_count       = 0;
    trigger_count      = 0;
    trigger_seen       = 1'b0;
    last_trigger_cycle = 0;
    trigger_followers  = 0;
    held_trigger       = 0;
    trigger_release    = 0;
    records_taken      = 0;
    last_record_cycle  = 0;
    ready_low_percent  = 0;
    ready_block_from   = 1 << 30;
    burst_count        = 0;
    bus_data_phase     = 1'b0;
    quiet_edges        = 0;
    accepted_before    = 1'b0;
    waiting_before     = 1'b0;
    waiting_data       = '0;
    stall_edges        = 0;
    error_before       = 1'b0;
    irq_high_edges     = 0;
    expected_queue.delete();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "normal";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);

    // Both resets fall after time 0 so that asynchronous resets see an edge
    #1;
    rst_n = 1'b0;
    fabric_reset_fall();

    if (!(test_name inside {"normal", "backpressure", "burst", "core_reset", "fabric_reset", "config",
                            "frame_end_config", "memory_busy", "overrun", "zero_weight", "outlier", "zero_det",
                            "workload"}))
      fail({"unknown test ", test_name});
    test_started = 1'b1;
    wait (test_finished);

    if (expected_queue.size() != 0)
      fail($sformatf("%0d expected records never came", expected_queue.size()));
    repeat (10) @(posedge clk);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
