  // RUN STATE
  string       test_name;
  int          seed;
  real         clk_period;
  bit [63:0]   prng;
  int          error_count = 0;
  int          check_count = 0;
  bit          run_finished = 0;
  bit          trace = 0;

  // CLOCKS
  real         dco_period = 0.0;
  real         dco_phase = 3.1;
  bit          dco_running = 1;
  longint      cycle = 0;
  real         cycle_time = 0.0;

  // REGISTER ADDRESSES
  localparam bit [6:0] ID          = 7'h00;
  localparam bit [6:0] CONTROL     = 7'h01;
  localparam bit [6:0] COMMAND     = 7'h02;
  localparam bit [6:0] STATUS      = 7'h03;
  localparam bit [6:0] AVERAGE     = 7'h04;
  localparam bit [6:0] DAC_SHIFT   = 7'h05;
  localparam bit [6:0] LOCK_POINT0 = 7'h08;
  localparam bit [6:0] ALARM       = 7'h0C;
  localparam bit [6:0] ALARM_MASK  = 7'h0D;
  localparam bit [6:0] BIST_RESULT = 7'h0E;
  localparam bit [6:0] LATE_COUNT  = 7'h0F;
  localparam bit [6:0] MEM_ADDR    = 7'h10;
  localparam bit [6:0] MEM_WDATA   = 7'h11;
  localparam bit [6:0] MEM_RDATA   = 7'h12;
  localparam bit [6:0] MEM_COMMAND = 7'h13;

  localparam int MEM_GAIN       = 0;
  localparam int MEM_INTEGRATOR = 1;
  localparam int MEM_CODE       = 2;
  localparam int MEM_SCIENCE    = 3;

  localparam int GAIN_WIDTH = 12;
  localparam int DWELL = 256;
  localparam int SCAN_FLUSH = 1300;          // shifts past the longest chain

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    bit [63:0] next;
    next = prng ^ (prng << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    prng = next;
    return next[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // RESULTS
  function automatic void error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count == 41)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void expect_equal(longint seen, longint expected, string what);
    check_count++;
    if (seen != expected)
      error($sformatf("%s: 0x%0h, expected 0x%0h", what, seen, expected));
  endfunction

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1;
    $display("checks %0d, errors %0d, simulated %0.1f us", check_count, error_count, $realtime / 1000.0);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic start_watchdog(real limit_ns);
    fork
      begin
        #(limit_ns);
        error("watchdog: run did not finish in time");
        finish_run();
      end
    join_none
  endtask

  // CORE CLOCK
  // Edges are placed on an absolute grid so that rounding to the time precision never drifts the period.
  initial begin : core_clock
    real edge_time;
    clk = 0;
    wait (clk_period > 0.0);
    edge_time = clk_period / 2.0;
    forever begin
      #(edge_time - $realtime);
      clk = ~clk;
      edge_time += clk_period / 2.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cycle_time <= $realtime;
  end

  // ADC DATA CLOCK
  initial begin : adc_clock
    real edge_time;
    adc_dco = 0;
    wait (dco_period > 0.0);
    edge_time = dco_phase;
    forever begin
      #(edge_time - $realtime);
      if (dco_running || adc_dco)
        adc_dco = ~adc_dco;
      edge_time += dco_period / 2.0;
    end
  end

  function automatic void set_dco_offset(real ppm);
    dco_period = 2.0 * clk_period / (1.0 + ppm * 1.0e-6);
  endfunction

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask
