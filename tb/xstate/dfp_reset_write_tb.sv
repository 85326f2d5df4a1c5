// -----------------------------------------------------------------------------
// dfp_reset_write_tb.sv
// Core reset against a table window write
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module dfp_reset_write_tb;

  // ---------------------------------------------------------------------------
  // Run parameters
  // ---------------------------------------------------------------------------

  localparam realtime CLK_PERIOD   = 8.474;
  localparam realtime HCLK_PERIOD  = 20.0;
  localparam realtime DRIVE_DELAY  = 1.0;
  localparam realtime RUN_LIMIT    = 200000.0;
  localparam int      RESET_CYCLES = 8;
  localparam int      WAIT_LIMIT   = 100;
  localparam int      POLL_LIMIT   = 100;
  localparam int      MACROS       = 4;
  localparam int      ENTRIES      = 256;
  localparam int      TARGET       = 165;
  localparam int      SPAN         = 2;

  localparam int      SETUP        = 0;
  localparam int      HOLD         = 1;

  localparam logic [15:0] STATUS_ADDRESS  = 16'h0008;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;

  logic          hsel = 1'b0;
  logic [15:0]   haddr = 16'd0;
  logic [1:0]    htrans = 2'b00;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'd2;
  logic [31:0]   hwdata = 32'd0;
  logic          hready;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;

  logic          smp_ready;
  logic          res_valid;
  logic [63:0]   res_data;
  logic          irq;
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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (11'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // The fabric drives hready high while hresetn is low
  assign hready = hreadyout | ~hresetn;

  // ---------------------------------------------------------------------------
  // Table macro pins
  // ---------------------------------------------------------------------------

  wire           pin_clk     [0:MACROS-1];
  wire           pin_enable  [0:MACROS-1];
  wire           pin_write   [0:MACROS-1];
  wire  [7:0]    pin_address [0:MACROS-1];
  wire  [47:0]   pin_data    [0:MACROS-1];
  wire  [47:0]   pin_mask    [0:MACROS-1];

  assign pin_clk[0]     = dut.u_twiddle_ram.u_macro.A_CLK;
  assign pin_enable[0]  = dut.u_twiddle_ram.u_macro.A_MEN;
  assign pin_write[0]   = dut.u_twiddle_ram.u_macro.A_WEN;
  assign pin_address[0] = dut.u_twiddle_ram.u_macro.A_ADDR;
  assign pin_data[0]    = {16'd0, dut.u_twiddle_ram.u_macro.A_DIN};
  assign pin_mask[0]    = {16'd0, dut.u_twiddle_ram.u_macro.A_BM};

  assign pin_clk[1]     = dut.u_replica_ram.u_macro.A_CLK;
  assign pin_enable[1]  = dut.u_replica_ram.u_macro.A_MEN;
  assign pin_write[1]   = dut.u_replica_ram.u_macro.A_WEN;
  assign pin_address[1] = dut.u_replica_ram.u_macro.A_ADDR;
  assign pin_data[1]    = {16'd0, dut.u_replica_ram.u_macro.A_DIN};
  assign pin_mask[1]    = {16'd0, dut.u_replica_ram.u_macro.A_BM};

  assign pin_clk[2]     = dut.u_cal_ram0.u_macro.A_CLK;
  assign pin_enable[2]  = dut.u_cal_ram0.u_macro.A_MEN;
  assign pin_write[2]   = dut.u_cal_ram0.u_macro.A_WEN;
  assign pin_address[2] = dut.u_cal_ram0.u_macro.A_ADDR;
  assign pin_data[2]    = dut.u_cal_ram0.u_macro.A_DIN;
  assign pin_mask[2]    = dut.u_cal_ram0.u_macro.A_BM;

  assign pin_clk[3]     = dut.u_cal_ram1.u_macro.A_CLK;
  assign pin_enable[3]  = dut.u_cal_ram1.u_macro.A_MEN;
  assign pin_write[3]   = dut.u_cal_ram1.u_macro.A_WEN;
  assign pin_address[3] = dut.u_cal_ram1.u_macro.A_ADDR;
  assign pin_data[3]    = dut.u_cal_ram1.u_macro.A_DIN;
  assign pin_mask[3]    = dut.u_cal_ram1.u_macro.A_BM;

  function automatic string macro_name(input int m);
    case (m)
      0:       return "u_twiddle_ram";
      1:       return "u_replica_ram";
      2:       return "u_cal_ram0";
      default: return "u_cal_ram1";
    endcase
  endfunction

  function automatic logic [47:0] array_word(input int m, input int entry);
    case (m)
      0:       return {16'd0, dut.u_twiddle_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry]};
      1:       return {16'd0, dut.u_replica_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry]};
      2:       return dut.u_cal_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry];
      default: return dut.u_cal_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry];
    endcase
  endfunction

  task automatic array_load(input int m, input int entry, input logic [47:0] value);
    case (m)
      0:       dut.u_twiddle_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry] = value[31:0];
      1:       dut.u_replica_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry] = value[31:0];
      2:       dut.u_cal_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry] = value;
      default: dut.u_cal_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry] = value;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  int      failures = 0;
  realtime setup_window;
  realtime hold_window;

  task automatic fault(input string where, input string text);
    $display("reset-write fault %s %s", where, text);
    failures++;
  endtask

  task automatic violation(input int m, input string pin, input string side,
                           input realtime change, input realtime clock_edge);
    $display("reset-write violation %s %s %s change %.3f edge %.3f", macro_name(m), pin, side,
             change, clock_edge);
    failures++;
  endtask

  // Changes in the time step of the edge are the zero-delay updates of the
  // flops on that edge, so both windows leave out the edge itself.
  function automatic bit in_setup(input realtime change, input realtime clock_edge);
    return change < clock_edge && clock_edge - change < setup_window;
  endfunction

  function automatic bit in_hold(input realtime change, input realtime clock_edge);
    return change > clock_edge && change - clock_edge < hold_window;
  endfunction

  // ---------------------------------------------------------------------------
  // Pin timing check
  // ---------------------------------------------------------------------------

  // The kit model checks A_WEN and A_ADDR only at an edge where A_MEN is high.
  // This check also takes an edge where A_MEN itself moved inside the window,
  // because an enable dropped that late may or may not stop the access.
  bit      watch_armed   [0:MACROS-1];
  int      watch_address [0:MACROS-1];
  realtime watch_time    [0:MACROS-1];

  for (genvar m = 0; m < MACROS; m++) begin : g_pin_check
    realtime edge_time    = -1.0e6;
    logic    edge_enable  = 1'b0;
    logic    edge_write   = 1'b0;
    realtime enable_time  = -1.0e6;
    realtime write_time   = -1.0e6;
    realtime address_time = -1.0e6;
    realtime data_time    = -1.0e6;
    realtime mask_time    = -1.0e6;

    function automatic bit held_enable();
      return edge_enable !== 1'b0 || pin_enable[m] !== 1'b0;
    endfunction

    function automatic bit held_write();
      return held_enable() && (edge_write !== 1'b0 || pin_write[m] !== 1'b0);
    endfunction

    always @(posedge pin_clk[m]) begin : setup_check
      realtime now;
      bit      enabled;
      bit      writing;
      now     = $realtime;
      enabled = pin_enable[m] !== 1'b0 || in_setup(enable_time, now);
      writing = enabled && (pin_write[m] !== 1'b0 || in_setup(write_time, now));

      if (enabled && in_setup(enable_time, now))  violation(m, "A_MEN", "setup", enable_time, now);
      if (enabled && in_setup(write_time, now))   violation(m, "A_WEN", "setup", write_time, now);
      if (enabled && in_setup(address_time, now)) violation(m, "A_ADDR", "setup", address_time, now);
      if (writing && in_setup(data_time, now))    violation(m, "A_DIN", "setup", data_time, now);
      if (writing && in_setup(mask_time, now))    violation(m, "A_BM", "setup", mask_time, now);

      if (watch_armed[m] && pin_enable[m] === 1'b1 && pin_write[m] === 1'b1
          && pin_address[m] === watch_address[m]) begin
        watch_time[m]  = now;
        watch_armed[m] = 1'b0;
      end

      edge_time   = now;
      edge_enable = pin_enable[m];
      edge_write  = pin_write[m];
    end

    always @(pin_enable[m]) begin
      enable_time = $realtime;
      if (in_hold(enable_time, edge_time)) violation(m, "A_MEN", "hold", enable_time, edge_time);
    end

    always @(pin_write[m]) begin
      write_time = $realtime;
      if (held_enable() && in_hold(write_time, edge_time))
        violation(m, "A_WEN", "hold", write_time, edge_time);
    end

    always @(pin_address[m]) begin
      address_time = $realtime;
      if (held_enable() && in_hold(address_time, edge_time))
        violation(m, "A_ADDR", "hold", address_time, edge_time);
    end

    always @(pin_data[m]) begin
      data_time = $realtime;
      if (held_write() && in_hold(data_time, edge_time))
        violation(m, "A_DIN", "hold", data_time, edge_time);
    end

    always @(pin_mask[m]) begin
      mask_time = $realtime;
      if (held_write() && in_hold(mask_time, edge_time))
        violation(m, "A_BM", "hold", mask_time, edge_time);
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite manager
  // ---------------------------------------------------------------------------

  task automatic bus_transfer(input logic [15:0] address, input logic write, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;

    waits = 0;
    @(posedge hclk);
    while (hready !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge hclk);
    end

    #(DRIVE_DELAY);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;

    @(posedge hclk);
    while (hready !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge hclk);
    end

    read_data = hrdata;
    error     = hresp;
    if (waits >= WAIT_LIMIT) begin
      $display("reset-write abort transfer at %04h not completed by %.3f", address, $realtime);
      $finish;
    end
  endtask

  task automatic wait_ready(input string where);
    logic [31:0] status;
    logic        error;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      bus_transfer(STATUS_ADDRESS, 1'b0, 32'd0, status, error);
      if (status[1:0] === 2'b11 && error === 1'b0)
        return;
    end
    fault(where, "core not ready and stopped after the reset");
  endtask

  // ---------------------------------------------------------------------------
  // Table contents
  // ---------------------------------------------------------------------------

  // Calibration entries take two words, bits 47:32 in the low half of the second
  logic [47:0] image [0:MACROS-1][0:ENTRIES-1];

  function automatic int words_per_entry(input int m);
    return m < 2 ? 1 : 2;
  endfunction

  // Words of the entries within SPAN of TARGET
  function automatic int first_word(input int m);
    return (TARGET - SPAN) * words_per_entry(m);
  endfunction

  function automatic int last_word(input int m);
    return (TARGET + SPAN + 1) * words_per_entry(m) - 1;
  endfunction

  function automatic logic [15:0] word_address(input int m, input int word);
    case (m)
      0:       return 16'h1000 + 16'(4 * word);
      1:       return 16'h1400 + 16'(4 * word);
      2:       return 16'h2000 + 16'(4 * word);
      default: return 16'h2800 + 16'(4 * word);
    endcase
  endfunction

  function automatic logic [31:0] pattern(input logic [7:0] tag, input int m, input int word);
    return {tag, 4'(m), 12'(word), tag ^ 8'(word)};
  endfunction

  function automatic logic [47:0] preload_value(input int m, input int entry);
    logic [47:0] value;
    value = {8'hA0 | 8'(m), 8'(entry), ~8'(entry), 8'h3C, 8'(7 * entry), 8'hC3};
    return m < 2 ? {16'd0, value[31:0]} : value;
  endfunction

  function automatic logic [31:0] expected_word(input int m, input int word);
    if (words_per_entry(m) == 1)
      return image[m][word][31:0];
    return word[0] ? {16'd0, image[m][word / 2][47:32]} : image[m][word / 2][31:0];
  endfunction

  task automatic image_write(input int m, input int word, input logic [31:0] data);
    if (words_per_entry(m) == 1)
      image[m][word][31:0] = data;
    else if (word[0])
      image[m][word / 2][47:32] = data[15:0];
    else
      image[m][word / 2][31:0] = data;
  endtask

  task automatic table_write(input int m, input int word, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    bus_transfer(word_address(m, word), 1'b1, data, read_data, error);
    if (error !== 1'b0) begin
      $display("reset-write response %s word %0d write %s expected OKAY", macro_name(m), word,
               error === 1'b1 ? "ERROR" : "UNKNOWN");
      failures++;
    end else begin
      image_write(m, word, data);
    end
  endtask

  // Word TARGET itself may hold the old or the new value
  task automatic table_check(input int m, input int word, input logic [31:0] other);
    logic [31:0] read_data;
    logic        error;
    logic [31:0] expected;
    expected = expected_word(m, word);
    bus_transfer(word_address(m, word), 1'b0, 32'd0, read_data, error);
    if (error !== 1'b0) begin
      $display("reset-write response %s word %0d read %s expected OKAY", macro_name(m), word,
               error === 1'b1 ? "ERROR" : "UNKNOWN");
      failures++;
    end else if (read_data === other) begin
      image_write(m, word, other);
    end else if (read_data !== expected) begin
      $display("reset-write mismatch %s bus word %0d reads %h expected %h", macro_name(m), word,
               read_data, expected);
      failures++;
      image[m][word / words_per_entry(m)] = array_word(m, word / words_per_entry(m));
    end
  endtask

  task automatic array_check();
    logic [47:0] value;
    for (int m = 0; m < MACROS; m++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        value = array_word(m, entry);
        if (value !== image[m][entry]) begin
          $display("reset-write mismatch %s array entry %0d reads %h expected %h", macro_name(m), entry,
                   value, image[m][entry]);
          failures++;
          image[m][entry] = value;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Write edge calibration
  // ---------------------------------------------------------------------------

  // A clean write gives the number of clk edges from core_mem_valid to the
  // macro edge that takes the write, so that the reset can be placed against
  // that edge whatever the pipeline in front of the macro.
  int cycles [0:MACROS-1];

  task automatic calibrate(input int m);
    realtime     valid_time;
    realtime     offset;
    logic [31:0] read_data;
    logic        error;
    logic [31:0] data;

    data             = pattern(8'h62, m, TARGET * words_per_entry(m));
    watch_address[m] = TARGET;
    watch_time[m]    = -1.0;
    watch_armed[m]   = 1'b1;
    fork
      bus_transfer(word_address(m, TARGET * words_per_entry(m)), 1'b1, data, read_data, error);
      begin
        @(posedge dut.core_mem_valid);
        valid_time = $realtime;
      end
    join
    watch_armed[m] = 1'b0;

    if (error !== 1'b0) begin
      fault(macro_name(m), "calibration write not answered OKAY");
      cycles[m] = 0;
      return;
    end
    image_write(m, TARGET * words_per_entry(m), data);

    offset    = watch_time[m] - valid_time;
    cycles[m] = $rtoi(offset / CLK_PERIOD + 0.5);
    if (watch_time[m] < 0.0 || cycles[m] < 1
        || offset - cycles[m] * CLK_PERIOD > 0.001 || cycles[m] * CLK_PERIOD - offset > 0.001) begin
      fault(macro_name(m), "no macro write edge found for the calibration write");
      cycles[m] = 0;
      return;
    end
    $display("reset-write calibrate %s cycles %0d valid %.3f edge %.3f", macro_name(m), cycles[m],
             valid_time, watch_time[m]);
  endtask

  // ---------------------------------------------------------------------------
  // Injected pin change
  // ---------------------------------------------------------------------------

`ifdef INJECT_PIN_CHANGE
  // Self-test only: the twiddle address is forced to the neighbouring word
  // inside the setup window of the write edge of a clean write.
  task automatic inject();
    logic [31:0] read_data;
    logic        error;
    realtime     write_edge;
    fork
      bus_transfer(word_address(0, TARGET), 1'b1, expected_word(0, TARGET), read_data, error);
      begin
        @(posedge dut.core_mem_valid);
        repeat (cycles[0] - 1) @(posedge clk);
        #(CLK_PERIOD - setup_window / 2);
        write_edge = $realtime + setup_window / 2;
        force dut.u_twiddle_ram.address = 8'(TARGET ^ 1);
        $display("reset-write inject %s A_ADDR edge %.3f word %0d", macro_name(0), write_edge, TARGET ^ 1);
        #(setup_window / 2 + 2 * hold_window);
        release dut.u_twiddle_ram.address;
      end
    join
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Reset against the write
  // ---------------------------------------------------------------------------

  task automatic scenario(input int m, input int side);
    int          failures_before;
    int          target_word;
    realtime     valid_time;
    realtime     reset_time;
    realtime     write_edge;
    logic [31:0] data;
    logic [31:0] read_data;
    logic        error;
    logic        reset_error;
    string       side_name;

    failures_before = failures;
    side_name       = side == SETUP ? "setup" : "hold";
    target_word     = TARGET * words_per_entry(m);
    data            = pattern(side == SETUP ? 8'h73 : 8'h84, m, target_word);
    write_edge      = 0.0;
    reset_time      = 0.0;

    if (cycles[m] > 0) begin
      watch_address[m] = TARGET;
      watch_time[m]    = -1.0;
      watch_armed[m]   = 1'b1;
      fork
        bus_transfer(word_address(m, target_word), 1'b1, data, read_data, error);
        begin
          @(posedge dut.core_mem_valid);
          valid_time = $realtime;
          write_edge = valid_time + cycles[m] * CLK_PERIOD;
          if (side == SETUP) begin
            repeat (cycles[m] - 1) @(posedge clk);
            #(CLK_PERIOD - setup_window / 2);
            if (pin_enable[m] !== 1'b1 || pin_write[m] !== 1'b1 || pin_address[m] !== 8'(TARGET))
              fault(macro_name(m), "write not at the macro pins before its edge");
          end else begin
            repeat (cycles[m]) @(posedge clk);
            #(hold_window / 2);
            if (watch_time[m] < write_edge - 0.001 || watch_time[m] > write_edge + 0.001)
              fault(macro_name(m), "no macro write edge where the calibration put it");
          end
          reset_time = $realtime;
          rst_n      = 1'b0;
        end
      join
      watch_armed[m] = 1'b0;

      if (error !== 1'b1) begin
        $display("reset-write response %s word %0d interrupted write %s expected ERROR", macro_name(m),
                 target_word, error === 1'b0 ? "OKAY" : "UNKNOWN");
        failures++;
      end

      // Access while the core is in reset
      bus_transfer(word_address(m, target_word + words_per_entry(m)), 1'b1,
                   pattern(8'h95, m, target_word), read_data, reset_error);
      if (reset_error !== 1'b1) begin
        $display("reset-write response %s word %0d write in reset %s expected ERROR", macro_name(m),
                 target_word + words_per_entry(m), reset_error === 1'b0 ? "OKAY" : "UNKNOWN");
        failures++;
      end

      repeat (RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      wait_ready(macro_name(m));

      for (int word = first_word(m); word <= last_word(m); word++)
        table_check(m, word, word == target_word ? data : expected_word(m, word));
      array_check();
    end

    $display("reset-write scenario %s %s reset %.3f edge %.3f failures %0d", macro_name(m),
             side_name, reset_time, write_edge, failures - failures_before);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin : run
    int          setup_ps;
    int          hold_ps;
    logic [31:0] read_data;
    logic        error;

    if (!$value$plusargs("setup_ps=%d", setup_ps) || !$value$plusargs("hold_ps=%d", hold_ps)
        || setup_ps <= 0 || hold_ps <= 0) begin
      $display("reset-write abort kit setup and hold not given (+setup_ps, +hold_ps)");
      $finish;
    end
    setup_window = setup_ps / 1000.0;
    hold_window  = hold_ps / 1000.0;
    $display("reset-write kit setup %0d hold %0d", setup_ps, hold_ps);

    // Table preload
    for (int m = 0; m < MACROS; m++) begin
      watch_armed[m] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        image[m][entry] = preload_value(m, entry);
        array_load(m, entry, preload_value(m, entry));
      end
    end

    // Resets, ENABLE low
    repeat (RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    rst_n   = 1'b1;
    bus_transfer(CONTROL_ADDRESS, 1'b1, 32'd0, read_data, error);
    if (error !== 1'b0)
      fault("dfp_top", "CONTROL write not answered OKAY");
    wait_ready("dfp_top");

    // Fill, calibrate and reset against the write
    for (int m = 0; m < MACROS; m++) begin
      for (int word = first_word(m); word <= last_word(m); word++)
        table_write(m, word, pattern(8'h51, m, word));
      calibrate(m);
`ifdef INJECT_PIN_CHANGE
      if (m == 0)
        inject();
`endif
      scenario(m, SETUP);
      scenario(m, HOLD);
    end

    $display("reset-write end %.3f failures %0d", $realtime, failures);
    $finish;
  end

  initial begin : watchdog
    #(RUN_LIMIT);
    $display("reset-write abort run limit of %.0f ns reached", RUN_LIMIT);
    $finish;
  end

endmodule
