`timescale 1ns/1ps

module kimbolton_tb;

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

  // RUN SELECTION
  initial begin
    clk_period = 0.0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.2727;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    prng = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
    void'(random32());

    case (test_name)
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
