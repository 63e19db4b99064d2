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
    .clk       (A_CLK),
    .rst_n     (kimbolton_fault_tb.rst_n),
    .test_mode (kimbolton_fault_tb.test_mode),
    .men       (A_MEN),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_guard_check u_guard_check_a (
    .clk       (A_CLK),
    .rst_n     (kimbolton_fault_tb.rst_n),
    .test_mode (kimbolton_fault_tb.test_mode),
    .men       (A_MEN),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_guard_check u_guard_check_b (
    .clk       (B_CLK),
    .rst_n     (kimbolton_fault_tb.rst_n),
    .test_mode (kimbolton_fault_tb.test_mode),
    .men       (B_MEN),
    .bist_en   (B_BIST_EN),
    .bist_men  (B_BIST_MEN)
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
  `define CODE_DOUT       dut.u_code_store.u_code_ram.u_macro.A_DOUT
  `define CODE_ADDR       dut.u_code_store.u_code_ram.u_macro.A_ADDR
  `define CODE_DIN        dut.u_code_store.u_code_ram.u_macro.A_DIN
  `define CODE_BIST_ADDR  dut.u_code_store.u_code_ram.u_macro.A_BIST_ADDR
  `define CODE_BIST_DIN   dut.u_code_store.u_code_ram.u_macro.A_BIST_DIN
  `define CODE_BIST_EN    dut.u_code_store.u_code_ram.u_macro.A_BIST_EN
  `define GAIN0_DOUT      dut.u_pair0.u_gain_ram.u_macro.A_DOUT
  `define GAIN0_ADDR      dut.u_pair0.u_gain_ram.u_macro.A_ADDR
  `define GAIN0_DIN       dut.u_pair0.u_gain_ram.u_macro.A_DIN
  `define GAIN0_BIST_ADDR dut.u_pair0.u_gain_ram.u_macro.A_BIST_ADDR
  `define GAIN0_BIST_DIN  dut.u_pair0.u_gain_ram.u_macro.A_BIST_DIN
  `define GAIN0_BIST_EN   dut.u_pair0.u_gain_ram.u_macro.A_BIST_EN
  `define BANK00_DOUT      dut.u_pair0.u_int0_ram.u_macro.A_DOUT
  `define BANK00_ADDR      dut.u_pair0.u_int0_ram.u_macro.A_ADDR
  `define BANK00_DIN       dut.u_pair0.u_int0_ram.u_macro.A_DIN
  `define BANK00_BIST_ADDR dut.u_pair0.u_int0_ram.u_macro.A_BIST_ADDR
  `define BANK00_BIST_DIN  dut.u_pair0.u_int0_ram.u_macro.A_BIST_DIN
  `define BANK00_BIST_EN   dut.u_pair0.u_int0_ram.u_macro.A_BIST_EN
  `define BANK01_DOUT      dut.u_pair0.u_int1_ram.u_macro.A_DOUT
  `define BANK01_ADDR      dut.u_pair0.u_int1_ram.u_macro.A_ADDR
  `define BANK01_DIN       dut.u_pair0.u_int1_ram.u_macro.A_DIN
  `define BANK01_BIST_ADDR dut.u_pair0.u_int1_ram.u_macro.A_BIST_ADDR
  `define BANK01_BIST_DIN  dut.u_pair0.u_int1_ram.u_macro.A_BIST_DIN
  `define BANK01_BIST_EN   dut.u_pair0.u_int1_ram.u_macro.A_BIST_EN
  `define GAIN1_DOUT      dut.u_pair1.u_gain_ram.u_macro.A_DOUT
  `define GAIN1_ADDR      dut.u_pair1.u_gain_ram.u_macro.A_ADDR
  `define GAIN1_DIN       dut.u_pair1.u_gain_ram.u_macro.A_DIN
  `define GAIN1_BIST_ADDR dut.u_pair1.u_gain_ram.u_macro.A_BIST_ADDR
  `define GAIN1_BIST_DIN  dut.u_pair1.u_gain_ram.u_macro.A_BIST_DIN
  `define GAIN1_BIST_EN   dut.u_pair1.u_gain_ram.u_macro.A_BIST_EN
  `define BANK10_DOUT      dut.u_pair1.u_int0_ram.u_macro.A_DOUT
  `define BANK10_ADDR      dut.u_pair1.u_int0_ram.u_macro.A_ADDR
  `define BANK10_DIN       dut.u_pair1.u_int0_ram.u_macro.A_DIN
  `define BANK10_BIST_ADDR dut.u_pair1.u_int0_ram.u_macro.A_BIST_ADDR
  `define BANK10_BIST_DIN  dut.u_pair1.u_int0_ram.u_macro.A_BIST_DIN
  `define BANK10_BIST_EN   dut.u_pair1.u_int0_ram.u_macro.A_BIST_EN
  `define BANK11_DOUT      dut.u_pair1.u_int1_ram.u_macro.A_DOUT
  `define BANK11_ADDR      dut.u_pair1.u_int1_ram.u_macro.A_ADDR
  `define BANK11_DIN       dut.u_pair1.u_int1_ram.u_macro.A_DIN
  `define BANK11_BIST_ADDR dut.u_pair1.u_int1_ram.u_macro.A_BIST_ADDR
  `define BANK11_BIST_DIN  dut.u_pair1.u_int1_ram.u_macro.A_BIST_DIN
  `define BANK11_BIST_EN   dut.u_pair1.u_int1_ram.u_macro.A_BIST_EN
  `define SCI_A_DOUT      dut.u_frame_writer.u_sci_ram.u_macro.A_DOUT
  `define SCI_A_ADDR      dut.u_frame_writer.u_sci_ram.u_macro.A_ADDR
  `define SCI_A_DIN       dut.u_frame_writer.u_sci_ram.u_macro.A_DIN
  `define SCI_A_BIST_ADDR dut.u_frame_writer.u_sci_ram.u_macro.A_BIST_ADDR
  `define SCI_A_BIST_DIN  dut.u_frame_writer.u_sci_ram.u_macro.A_BIST_DIN
  `define SCI_A_BIST_EN   dut.u_frame_writer.u_sci_ram.u_macro.A_BIST_EN
  `define SCI_B_DOUT      dut.u_frame_writer.u_sci_ram.u_macro.B_DOUT
  `define SCI_B_ADDR      dut.u_frame_writer.u_sci_ram.u_macro.B_ADDR
  `define SCI_B_BIST_ADDR dut.u_frame_writer.u_sci_ram.u_macro.B_BIST_ADDR
  `define SCI_B_BIST_DIN  dut.u_frame_writer.u_sci_ram.u_macro.B_BIST_DIN
  `define SCI_B_BIST_EN   dut.u_frame_writer.u_sci_ram.u_macro.B_BIST_EN
  `define DAC_PAD0        dut.u_pad_dac_data0.u_cell.c2p
  `define DAC_PAD1        dut.u_pad_dac_data1.u_cell.c2p
  `define DAC_PAD2        dut.u_pad_dac_data2.u_cell.c2p
  `define DAC_PAD3        dut.u_pad_dac_data3.u_cell.c2p
  `define DAC_PAD4        dut.u_pad_dac_data4.u_cell.c2p
  `define DAC_PAD5        dut.u_pad_dac_data5.u_cell.c2p
  `define DAC_PAD6        dut.u_pad_dac_data6.u_cell.c2p
  `define DAC_PAD7        dut.u_pad_dac_data7.u_cell.c2p
`endif

  localparam int SITES = 9;

  // bit of BIST_RESULT, then the faulty bit of each class
  localparam int RESULT_BIT [SITES] = '{0, 1, 2, 3, 4, 5, 6, 7, 7};
  localparam int LOW_BIT [SITES] = '{5, 12, 63, 31, 40, 1, 47, 9, 30};
  localparam int HIGH_BIT [SITES] = '{58, 33, 0, 32, 17, 62, 20, 31, 2};
  localparam int ADDRESS_BIT [SITES] = '{5, 5, 5, 5, 5, 5, 5, 7, 7};
  localparam int WRITE_BIT [SITES] = '{44, 7, 26, 51, 3, 38, 60, 14, -1};
  localparam int WRITE_LOW_BIT [SITES] = '{17, 45, 16, 44, 59, 33, 51, 25, -1};
  localparam int BIST_ADDRESS_BIT [SITES] = '{0, 1, 2, 3, 4, 5, 0, 6, 3};
  localparam int BIST_WRITE_BIT [SITES] = '{19, 50, 8, 41, 29, 55, 12, 23, 6};

  string site_name [SITES] = '{
    "u_code_ram A",
    "u_pair0 u_gain_ram A",
    "u_pair0 u_int0_ram A",
    "u_pair0 u_int1_ram A",
    "u_pair1 u_gain_ram A",
    "u_pair1 u_int0_ram A",
    "u_pair1 u_int1_ram A",
    "u_sci_ram A",
    "u_sci_ram B"
  };

  // FAULT PLANTING, TEST ONLY
  // One stuck bit is forced on the macro pins while the BIST enable of that
  // port is high, so functional reads before and after the test, which the
  // pin monitors judge against the model, see a good memory. The macro takes
  // address and write data from its BIST pins while BIST_EN is high, so
  // faults on the functional pins (A_ADDR, A_DIN, B_ADDR) are expected to be
  // missed and are planted in a run of their own. A write-data bit stuck at 0
  // is one that the production program's word of ones sets, at the science
  // SRAM one in the upper half, which carries s. At the first gain SRAM it is
  // a bit that the access interface masks.
  typedef enum {
    READ_LOW,
    READ_HIGH,
    ADDRESS_LOW,
    WRITE_HIGH,
    WRITE_LOW,
    BIST_ADDRESS_LOW,
    BIST_WRITE_HIGH
  } fault_kind_t;

  int fault_site = -1;
  fault_kind_t fault_kind;
  int fault_planted = 0;

  `define FAULT_SITE(INDEX, DOUT, ADDR, BIST_ADDR, BIST_DIN, ENABLE) \
    always @(posedge ENABLE) \
      if (fault_site == INDEX && fault_kind != WRITE_HIGH && fault_kind != WRITE_LOW) begin \
        case (fault_kind) \
          READ_LOW         : force DOUT[LOW_BIT[INDEX]] = 1'b0; \
          READ_HIGH        : force DOUT[HIGH_BIT[INDEX]] = 1'b1; \
          ADDRESS_LOW      : force ADDR[ADDRESS_BIT[INDEX]] = 1'b0; \
          BIST_ADDRESS_LOW : force BIST_ADDR[BIST_ADDRESS_BIT[INDEX]] = 1'b0; \
          BIST_WRITE_HIGH  : force BIST_DIN[BIST_WRITE_BIT[INDEX]] = 1'b1; \
          default          : ; \
        endcase \
        fault_planted++; \
      end \
    always @(negedge ENABLE) begin \
      release DOUT[HIGH_BIT[INDEX]]; \
      release DOUT[LOW_BIT[INDEX]]; \
      release ADDR[ADDRESS_BIT[INDEX]]; \
      release BIST_ADDR[BIST_ADDRESS_BIT[INDEX]]; \
      release BIST_DIN[BIST_WRITE_BIT[INDEX]]; \
    end

  `define FAULT_WRITE(INDEX, DIN, ENABLE) \
    always @(posedge ENABLE) \
      if (fault_site == INDEX && fault_kind == WRITE_HIGH) begin \
        force DIN[WRITE_BIT[INDEX]] = 1'b1; \
        fault_planted++; \
      end else if (fault_site == INDEX && fault_kind == WRITE_LOW) begin \
        force DIN[WRITE_LOW_BIT[INDEX]] = 1'b0; \
        fault_planted++; \
      end \
    always @(negedge ENABLE) begin \
      release DIN[WRITE_BIT[INDEX]]; \
      release DIN[WRITE_LOW_BIT[INDEX]]; \
    end

  // The lint takes a force on a macro input pin for an assignment to an
  // input, but the force simulates as intended.
  /* verilator lint_off ASSIGNIN */
  `FAULT_SITE(0, `CODE_DOUT, `CODE_ADDR, `CODE_BIST_ADDR, `CODE_BIST_DIN, `CODE_BIST_EN)
  `FAULT_SITE(1, `GAIN0_DOUT, `GAIN0_ADDR, `GAIN0_BIST_ADDR, `GAIN0_BIST_DIN, `GAIN0_BIST_EN)
  `FAULT_SITE(2, `BANK00_DOUT, `BANK00_ADDR, `BANK00_BIST_ADDR, `BANK00_BIST_DIN, `BANK00_BIST_EN)
  `FAULT_SITE(3, `BANK01_DOUT, `BANK01_ADDR, `BANK01_BIST_ADDR, `BANK01_BIST_DIN, `BANK01_BIST_EN)
  `FAULT_SITE(4, `GAIN1_DOUT, `GAIN1_ADDR, `GAIN1_BIST_ADDR, `GAIN1_BIST_DIN, `GAIN1_BIST_EN)
  `FAULT_SITE(5, `BANK10_DOUT, `BANK10_ADDR, `BANK10_BIST_ADDR, `BANK10_BIST_DIN, `BANK10_BIST_EN)
  `FAULT_SITE(6, `BANK11_DOUT, `BANK11_ADDR, `BANK11_BIST_ADDR, `BANK11_BIST_DIN, `BANK11_BIST_EN)
  `FAULT_SITE(7, `SCI_A_DOUT, `SCI_A_ADDR, `SCI_A_BIST_ADDR, `SCI_A_BIST_DIN, `SCI_A_BIST_EN)
  `FAULT_SITE(8, `SCI_B_DOUT, `SCI_B_ADDR, `SCI_B_BIST_ADDR, `SCI_B_BIST_DIN, `SCI_B_BIST_EN)

  // Port B of the science SRAM only reads in function, with B_WEN and B_DIN
  // tied low, so it has no functional write-data fault. BIST does write
  // through B_BIST_DIN.
  `FAULT_WRITE(0, `CODE_DIN, `CODE_BIST_EN)
  `FAULT_WRITE(1, `GAIN0_DIN, `GAIN0_BIST_EN)
  `FAULT_WRITE(2, `BANK00_DIN, `BANK00_BIST_EN)
  `FAULT_WRITE(3, `BANK01_DIN, `BANK01_BIST_EN)
  `FAULT_WRITE(4, `GAIN1_DIN, `GAIN1_BIST_EN)
  `FAULT_WRITE(5, `BANK10_DIN, `BANK10_BIST_EN)
  `FAULT_WRITE(6, `BANK11_DIN, `BANK11_BIST_EN)
  `FAULT_WRITE(7, `SCI_A_DIN, `SCI_A_BIST_EN)
  /* verilator lint_on ASSIGNIN */

  // BIST WITH ONE FAULT
  // Each test starts after a reset, so that no capture or stream falls inside it.
  task automatic bist_with_fault(int site, fault_kind_t kind = READ_LOW);
    bit [31:0] data;
    bit [31:0] expected;
    string what;
    reset_pulse();
    wait_grid();
    wait_init_done();
    reg_check(BIST_RESULT, 0, "BIST_RESULT before BIST");

    fault_site = site;
    fault_kind = kind;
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
      case (kind)
        READ_LOW         : what = $sformatf("%s_DOUT[%0d] stuck-at-0", site_name[site], LOW_BIT[site]);
        READ_HIGH        : what = $sformatf("%s_DOUT[%0d] stuck-at-1", site_name[site], HIGH_BIT[site]);
        ADDRESS_LOW      : what = $sformatf("%s_ADDR[%0d] stuck-at-0", site_name[site], ADDRESS_BIT[site]);
        WRITE_HIGH       : what = $sformatf("%s_DIN[%0d] stuck-at-1", site_name[site], WRITE_BIT[site]);
        WRITE_LOW        : what = $sformatf("%s_DIN[%0d] stuck-at-0", site_name[site], WRITE_LOW_BIT[site]);
        BIST_ADDRESS_LOW : what = $sformatf("%s_BIST_ADDR[%0d] stuck-at-0", site_name[site], BIST_ADDRESS_BIT[site]);
        BIST_WRITE_HIGH  : what = $sformatf("%s_BIST_DIN[%0d] stuck-at-1", site_name[site], BIST_WRITE_BIT[site]);
      endcase
      check_count++;
      if (fault_planted != 1)
        error($sformatf("fault %s planted %0d times, expected once", what, fault_planted));
    end

    // A functional-pin fault may be caught or missed, and the list of expected
    // misses decides which, but it must never flag another macro.
    if (site >= 0 && (kind == ADDRESS_LOW || kind == WRITE_HIGH || kind == WRITE_LOW)) begin
      check_count++;
      if (data != expected && data != 32'h300)
        error($sformatf("BIST_RESULT with fault %s: 0x%0h, expected 0x%0h or 0x300", what, data, expected));
    end else begin
      expect_equal(data, expected, $sformatf("BIST_RESULT with fault %s", what));
    end
    $display("FAULT %s %s: BIST_RESULT 0x%03h, expected 0x%03h", data == expected ? "PASS" : "MISS",
             what, data, expected);
    wait_dwells(1);
  endtask

  // FAULT RUNS
  // The read-data and BIST-pin faults, which BIST must catch, and the
  // functional-pin faults in a second run, so that the two can run side by side.
  task automatic run_faults();
    start_watchdog(4.0e6);
    random_adc(200.0);
    power_on_reset(300.0);
    wait_grid();
    bist_with_fault(-1);
    for (int site = 0; site < SITES; site++) begin
      bist_with_fault(site, READ_LOW);
      bist_with_fault(site, READ_HIGH);
      bist_with_fault(site, BIST_ADDRESS_LOW);
      bist_with_fault(site, BIST_WRITE_HIGH);
    end
  endtask

  task automatic run_faults_functional();
    start_watchdog(2.0e6);
    random_adc(200.0);
    power_on_reset(300.0);
    wait_grid();
    for (int site = 0; site < SITES; site++) begin
      bist_with_fault(site, ADDRESS_LOW);
      if (WRITE_BIT[site] >= 0)
        bist_with_fault(site, WRITE_HIGH);
      if (WRITE_LOW_BIT[site] >= 0)
        bist_with_fault(site, WRITE_LOW);
    end
  endtask

  // SCAN BURSTS
  // Shifts of random chain data with captures of one to eight cycles between
  // them, in random order, so that the macro pins are judged across every
  // shift and capture boundary with test_mode high. Without chains, on the RTL
  // and the synthesized netlists, every flop takes a random value at each
  // shift edge instead, from the task or the flop models that the script
  // writes.
  localparam int CAPTURE_LONGEST = 8;

  event flop_state_load;
  int flop_state_edges = 0;
  int flop_state_writes = 0;
  int capture_length = 0;
  int captures_seen [CAPTURE_LONGEST + 2];

  `include "kimbolton_flop_state.svh"

  // capture lengths between shift edges, longer ones in the last bin
  always @(posedge clk)
    if (!rst_n || !test_mode) begin
      capture_length = 0;
    end else if (scan_en) begin
      if (capture_length > 0)
        captures_seen[capture_length > CAPTURE_LONGEST ? CAPTURE_LONGEST + 1 : capture_length]++;
      capture_length = 0;
    end else begin
      capture_length++;
    end

  task automatic run_scan_bursts();
    start_watchdog(1.0e6);
    scan_start();
    scan_bursts(4);
    scan_cycles(1, random_range(100, 400));
    for (int length = 1; length <= CAPTURE_LONGEST; length++)
      expect_equal(captures_seen[length], 4, $sformatf("captures of %0d cycles", length));
    leave_test_mode();
    reg_check(ID, 32'h4B43_4D07, "ID after scan bursts");
    wait_dwells(3);
    flop_state_report();
  endtask

  // test mode from power-on and two dwells in function
  task automatic scan_start();
    dco_period = clk_period;
    dco_phase = clk_period / 2.0;
    adc_launch = 1.0 + (random32() % 400) / 100.0;
    adc_mode = ADC_FREE;
    adc_source = SOURCE_CONSTANT;
    for (int c = 0; c < 4; c++)
      adc_constant[16*c +: 16] = 16'(random_range(-8000, 8000));
    power_on_reset(300.0, 1);
    wait_grid();
    wait_dwells(2);

    judging = 0;
    dco_running = 0;
    wait_cycles(4);
  endtask

  task automatic scan_bursts(int each);
    int lengths [$];
    for (int length = 1; length <= CAPTURE_LONGEST; length++)
      repeat (each)
        lengths.push_back(length);
    for (int i = lengths.size() - 1; i > 0; i--) begin
      int pick;
      int swap;
      pick = random_range(0, i);
      swap = lengths[i];
      lengths[i] = lengths[pick];
      lengths[pick] = swap;
    end

    foreach (lengths[i]) begin
      scan_cycles(1, random_range(100, 400));
      scan_cycles(0, lengths[i]);
    end
    $display("scan bursts: captures of 1 to %0d cycles, %0d of each", CAPTURE_LONGEST, each);
  endtask

  // The flops are written just after the shift edge, where a chain would
  // have moved its data.
  task automatic scan_cycles(bit level, int count);
    repeat (count) begin
      bit shift_edge;
      shift_edge = scan_en;
      set_scan_en(level);
      adc_data = 8'(random32());
      if (shift_edge && FLOP_STATE_BITS > 0) begin
        flop_state_random();
        flop_state_edges++;
      end
    end
  endtask

  // rst_n falls on a falling clk, test_mode falls under it, and rst_n rises
  // after the minimum length
  task automatic leave_test_mode();
    @(negedge clk);
    rst_n = 0;
    set_scan_en(0);
    test_mode = 0;
    scan_capture = 0;
    adc_data = 0;
    set_dco_offset(150.0);
    #1;
    judging = 1;
    dco_running = 1;
    #(32.0 * clk_period);
    rst_n = 1;
    wait_grid();
    wait_init_done();
  endtask

  task automatic flop_state_report();
    $display("FLOP STATE %0d flop bits, %0d writes at %0d shift edges", FLOP_STATE_BITS, flop_state_writes,
             flop_state_edges);
    for (int length = 1; length <= CAPTURE_LONGEST; length++)
      $display("captures of %0d cycles: %0d", length, captures_seen[length]);
    $display("captures of more than %0d cycles: %0d", CAPTURE_LONGEST, captures_seen[CAPTURE_LONGEST + 1]);
  endtask

  // TEST MODE EXIT INTO BIST
  // Scan bursts from random state, then test_mode falls under rst_n and BIST
  // is started once the memories are initialized. The first round leaves test
  // mode in a shift, the second in a capture.
  task automatic run_test_mode_exit();
    bit [31:0] data;
    start_watchdog(1.0e6);
    scan_start();
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        judging = 0;
        dco_running = 0;
        @(negedge clk);
        rst_n = 0;
        #(clk_period / 4.0);
        test_mode = 1;
        scan_capture = 1;
        #(32.0 * clk_period);
        @(negedge clk);
        rst_n = 1;
        wait_cycles(4);
      end
      scan_bursts(1);
      if (round == 0)
        scan_cycles(1, random_range(1, 400));
      leave_test_mode();

      reg_check(BIST_RESULT, 0, "BIST_RESULT before BIST after test mode");
      reg_write(COMMAND, 2);
      note_bist_request(spi_edge_time[48]);
      wait_until(bist_start_time + 6600 * clk_period);
      reg_read(STATUS, data);
      expect_equal(data[1], 0, "STATUS bist_busy 6600 cycles after the request");
      model_bist_end();
      reg_check(BIST_RESULT, 32'h300, "BIST_RESULT after test mode");
      wait_dwells(2);
    end
    flop_state_report();
  endtask

  `include "kimbolton_fault_production.svh"

  // RUN SELECTION
  // The runs of the main bench, each under the macro pin checks, the two fault
  // runs, the scan bursts and the exit from test mode.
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
      "faults"            : run_faults();
      "faults_functional" : run_faults_functional();
      "production"        : run_production();
      "scan_bursts"       : run_scan_bursts();
      "test_mode_exit"    : run_test_mode_exit();
      "workload"          : run_case("workload", 300, 5.0e6);
      "rails"             : run_case("rails", 100, 4.0e6);
      "late"              : run_case("late", 0, 2.5e6);
      "products"          : run_case("products", 150, 3.0e6);
      "regs_mem"          : run_regs_mem();
      "bist"              : run_bist();
      "resets"            : run_resets();
      "phase"             : run_phase();
      "frame_sync"        : run_frame_sync();
      "test_mode"         : run_test_mode();
      default             : error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
