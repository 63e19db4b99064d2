`timescale 1ns/1ps

module kimbolton_fault_tb;

  // PINS
  logic       clk;
  logic       rst_n;
  logic       frame_sync;
  logic       scan_en;
  logic       test_mode;
  wire        alarm;
  logic       adc_dco;
  logic       adc_fco;
  logic [7:0] adc_data;
  wire        dac_clk;
  wire  [7:0] dac_data;
  wire  [1:0] dac_addr;
  wire        dac_load;
  wire        row_advance;
  wire        row_frame_start;
  wire        sci_clk;
  wire  [3:0] sci_data;
  wire        sci_frame;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  logic       spi_keeper;              // weak drive that shows a released spi_miso

  assign (weak0, weak1) spi_miso = spi_keeper;

  kimbolton dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_sync      (frame_sync),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .alarm           (alarm),
    .adc_dco         (adc_dco),
    .adc_fco         (adc_fco),
    .adc_data        (adc_data),
    .dac_clk         (dac_clk),
    .dac_data        (dac_data),
    .dac_addr        (dac_addr),
    .dac_load        (dac_load),
    .row_advance     (row_advance),
    .row_frame_start (row_frame_start),
    .sci_clk         (sci_clk),
    .sci_data        (sci_data),
    .sci_frame       (sci_frame),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso)
  );

  `include "kimbolton_tb_base.svh"
  `include "kimbolton_tb_model.svh"
  `include "kimbolton_tb_monitor.svh"
  `include "kimbolton_tb_adc.svh"
  `include "kimbolton_tb_spi.svh"
  `include "kimbolton_tb_cases.svh"
  `include "kimbolton_tb_runs.svh"

  // MACRO PIN CHECKS
  // Every instance of the two macro models gets the checkers, whatever its
  // name in the RTL or in a netlist.
  bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_guard_check u_guard_check_a (
    .clk      (A_CLK),
    .rst_n    (kimbolton_fault_tb.rst_n),
    .men      (A_MEN),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_guard_check u_guard_check_a (
    .clk      (A_CLK),
    .rst_n    (kimbolton_fault_tb.rst_n),
    .men      (A_MEN),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_guard_check u_guard_check_b (
    .clk      (B_CLK),
    .rst_n    (kimbolton_fault_tb.rst_n),
    .men      (B_MEN),
    .bist_en  (B_BIST_EN),
    .bist_men (B_BIST_MEN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_port_check #(.ADDR_WIDTH(8)) u_port_check (
    .clk         (A_CLK),
    .a_men       (A_MEN),
    .a_wen       (A_WEN),
    .a_addr      (A_ADDR),
    .a_bist_en   (A_BIST_EN),
    .a_bist_men  (A_BIST_MEN),
    .a_bist_wen  (A_BIST_WEN),
    .a_bist_addr (A_BIST_ADDR),
    .b_men       (B_MEN),
    .b_wen       (B_WEN),
    .b_addr      (B_ADDR),
    .b_bist_en   (B_BIST_EN),
    .b_bist_men  (B_BIST_MEN),
    .b_bist_wen  (B_BIST_WEN),
    .b_bist_addr (B_BIST_ADDR)
  );

  // FAULT SITES
  // The netlists name the macros differently, so their script writes these
  // references into kimbolton_fault_sites.svh.
`ifdef NETLIST_SITES
  `include "kimbolton_fault_sites.svh"
`else
  `define CODE_DOUT   dut.u_code_store.u_code_ram.u_macro.A_DOUT
  `define CODE_EN     dut.u_code_store.u_code_ram.u_macro.A_BIST_EN
  `define GAIN0_DOUT  dut.u_pair0.u_gain_ram.u_macro.A_DOUT
  `define GAIN0_EN    dut.u_pair0.u_gain_ram.u_macro.A_BIST_EN
  `define BANK00_DOUT dut.u_pair0.u_int0_ram.u_macro.A_DOUT
  `define BANK00_EN   dut.u_pair0.u_int0_ram.u_macro.A_BIST_EN
  `define BANK01_DOUT dut.u_pair0.u_int1_ram.u_macro.A_DOUT
  `define BANK01_EN   dut.u_pair0.u_int1_ram.u_macro.A_BIST_EN
  `define GAIN1_DOUT  dut.u_pair1.u_gain_ram.u_macro.A_DOUT
  `define GAIN1_EN    dut.u_pair1.u_gain_ram.u_macro.A_BIST_EN
  `define BANK10_DOUT dut.u_pair1.u_int0_ram.u_macro.A_DOUT
  `define BANK10_EN   dut.u_pair1.u_int0_ram.u_macro.A_BIST_EN
  `define BANK11_DOUT dut.u_pair1.u_int1_ram.u_macro.A_DOUT
  `define BANK11_EN   dut.u_pair1.u_int1_ram.u_macro.A_BIST_EN
  `define SCI_A_DOUT  dut.u_frame_writer.u_sci_ram.u_macro.A_DOUT
  `define SCI_A_EN    dut.u_frame_writer.u_sci_ram.u_macro.A_BIST_EN
  `define SCI_B_DOUT  dut.u_frame_writer.u_sci_ram.u_macro.B_DOUT
  `define SCI_B_EN    dut.u_frame_writer.u_sci_ram.u_macro.B_BIST_EN
`endif

  localparam int SITES = 9;

  // bit of BIST_RESULT, and the read-data bit held at 0 or at 1
  localparam int RESULT_BIT [SITES] = '{0, 1, 2, 3, 4, 5, 6, 7, 7};
  localparam int LOW_BIT [SITES] = '{5, 12, 63, 31, 40, 1, 47, 9, 30};
  localparam int HIGH_BIT [SITES] = '{58, 33, 0, 32, 17, 62, 20, 31, 2};

  string site_name [SITES] = '{
    "u_code_ram A_DOUT",
    "u_pair0 u_gain_ram A_DOUT",
    "u_pair0 u_int0_ram A_DOUT",
    "u_pair0 u_int1_ram A_DOUT",
    "u_pair1 u_gain_ram A_DOUT",
    "u_pair1 u_int0_ram A_DOUT",
    "u_pair1 u_int1_ram A_DOUT",
    "u_sci_ram A_DOUT",
    "u_sci_ram B_DOUT"
  };

  // FAULT PLANTING, TEST ONLY
  // A stuck read-data bit is forced on the macro pins while the BIST enable of
  // that port is high, so functional reads before and after the test, which
  // the pin monitors judge against the model, see a good memory.
  int fault_site = -1;
  bit fault_value;
  int fault_planted = 0;

  `define FAULT_SITE(INDEX, DOUT, ENABLE) \
    always @(posedge ENABLE) \
      if (fault_site == INDEX) begin \
        if (fault_value) \
          force DOUT[HIGH_BIT[INDEX]] = 1'b1; \
        else \
          force DOUT[LOW_BIT[INDEX]] = 1'b0; \
        fault_planted++; \
      end \
    always @(negedge ENABLE) begin \
      release DOUT[HIGH_BIT[INDEX]]; \
      release DOUT[LOW_BIT[INDEX]]; \
    end

  `FAULT_SITE(0, `CODE_DOUT, `CODE_EN)
  `FAULT_SITE(1, `GAIN0_DOUT, `GAIN0_EN)
  `FAULT_SITE(2, `BANK00_DOUT, `BANK00_EN)
  `FAULT_SITE(3, `BANK01_DOUT, `BANK01_EN)
  `FAULT_SITE(4, `GAIN1_DOUT, `GAIN1_EN)
  `FAULT_SITE(5, `BANK10_DOUT, `BANK10_EN)
  `FAULT_SITE(6, `BANK11_DOUT, `BANK11_EN)
  `FAULT_SITE(7, `SCI_A_DOUT, `SCI_A_EN)
  `FAULT_SITE(8, `SCI_B_DOUT, `SCI_B_EN)

  // BIST WITH ONE FAULT
  // Each test starts after a reset, so that no capture or stream falls inside it.
  task automatic bist_with_fault(int site, bit value);
    bit [31:0] data;
    bit [31:0] expected;
    string what;
    reset_pulse();
    wait_grid();
    wait_init_done();
    reg_check(BIST_RESULT, 0, "BIST_RESULT before BIST");

    fault_site = site;
    fault_value = value;
    fault_planted = 0;
    reg_write(COMMAND, 2);
    note_bist_request(spi_edge_time[48]);
    wait_until(bist_start_time + 6600 * clk_period);
    reg_read(STATUS, data);
    expect_equal(data[1], 0, "STATUS bist_busy 6600 cycles after the request");
    model_bist_end();
    reg_read(BIST_RESULT, data);
    fault_site = -1;

    if (site < 0) begin
      expected = 32'h300;
      what = "none";
    end else begin
      expected = 32'h100 | (32'h1 << RESULT_BIT[site]);
      what = $sformatf("%s[%0d] stuck-at-%0d", site_name[site],
                       value ? HIGH_BIT[site] : LOW_BIT[site], value);
      check_count++;
      if (fault_planted != 1)
        error($sformatf("fault %s planted %0d times, expected once", what, fault_planted));
    end
    expect_equal(data, expected, $sformatf("BIST_RESULT with fault %s", what));
    $display("FAULT %s %s: BIST_RESULT 0x%03h, expected 0x%03h", data == expected ? "PASS" : "MISS",
             what, data, expected);
    wait_dwells(1);
  endtask

  task automatic run_faults();
    start_watchdog(3.0e6);
    random_adc(200.0);
    power_on_reset(300.0);
    wait_grid();
    bist_with_fault(-1, 0);
    for (int site = 0; site < SITES; site++) begin
      bist_with_fault(site, 0);
      bist_with_fault(site, 1);
    end
  endtask

  // RUN SELECTION
  // The runs of the main bench, each under the macro pin checks, and the fault run.
  initial begin
    clk_period = 0.0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.2727;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "faults";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    prng = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
    void'(random32());

    case (test_name)
      "faults"     : run_faults();
      "workload"   : run_case("workload", 300, 5.0e6);
      "rails"      : run_case("rails", 100, 4.0e6);
      "late"       : run_case("late", 0, 2.5e6);
      "products"   : run_case("products", 150, 3.0e6);
      "regs_mem"   : run_regs_mem();
      "bist"       : run_bist();
      "resets"     : run_resets();
      "phase"      : run_phase();
      "frame_sync" : run_frame_sync();
      "test_mode"  : run_test_mode();
      default      : error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
