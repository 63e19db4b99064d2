`timescale 1ns/10ps
module reset_tb;

  localparam real CLK_HALF = 3.63635;   // 137.5 MHz
  localparam real DCO_HALF = 7.2727;    // 68.75 MHz
  localparam real RESET_NS = 16 * 2 * DCO_HALF;
  localparam int  DWELLS = 6;
  localparam int  SETTLE_CYCLES = 100;
  localparam int  OUTPUTS = 20;

  logic       clk = 1'b0;
  logic       adc_dco = 1'b0;
  logic       rst_n = 1'bx;
  logic       adc_fco = 1'bx;
  logic [7:0] adc_data = 'x;
  logic       frame_sync = 1'bx;
  logic       spi_sclk = 1'bx;
  logic       spi_cs_n = 1'bx;
  logic       spi_mosi = 1'bx;
  wire        dac_clk;
  wire        dac_load;
  wire  [1:0] dac_addr;
  wire  [7:0] dac_data;
  wire        row_advance;
  wire        row_frame_start;
  wire        sci_clk;
  wire        sci_frame;
  wire  [3:0] sci_data;
  wire        spi_miso;
  wire        alarm;

  kimbolton dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .adc_dco         (adc_dco),
    .adc_fco         (adc_fco),
    .adc_data        (adc_data),
    .frame_sync      (frame_sync),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .dac_clk         (dac_clk),
    .dac_load        (dac_load),
    .dac_addr        (dac_addr),
    .dac_data        (dac_data),
    .row_advance     (row_advance),
    .row_frame_start (row_frame_start),
    .sci_clk         (sci_clk),
    .sci_frame       (sci_frame),
    .sci_data        (sci_data),
    .alarm           (alarm)
  );

  // CLOCKS
  always #(CLK_HALF) clk = ~clk;
  always #(DCO_HALF) adc_dco = ~adc_dco;

  // ADC frame clock, high for four of every eight samples, with zero data
  int sample = 0;
  always @(negedge adc_dco) begin
    if (rst_n !== 1'bx) begin
      adc_fco <= sample < 4;
      adc_data <= '0;
      sample <= (sample + 1) % 8;
    end
  end

  // OUTPUT CHECK
  // Every control output is sampled in the middle of each core cycle from
  // the release of rst_n. spi_miso counts only while spi_cs_n is low, where
  // it must be driven, and must never be unknown otherwise.
  string name [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    rises [OUTPUTS];
  logic  previous [OUTPUTS];
  int    samples = 0;
  bit    checking = 1'b0;
  logic  value [OUTPUTS];

  initial begin
    name[0] = "dac_clk";
    name[1] = "dac_load";
    name[2] = "dac_addr[0]";
    name[3] = "dac_addr[1]";
    for (int i = 0; i < 8; i++) begin
      name[4 + i] = $sformatf("dac_data[%0d]", i);
    end
    name[12] = "row_advance";
    name[13] = "row_frame_start";
    name[14] = "sci_clk";
    name[15] = "sci_frame";
    name[16] = "sci_data[3:0]";
    name[17] = "spi_miso";
    name[18] = "alarm";
    name[19] = "spi_miso (cs_n high)";
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
      rises[i] = 0;
      previous[i] = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      value[0] = dac_clk;
      value[1] = dac_load;
      value[2] = dac_addr[0];
      value[3] = dac_addr[1];
      for (int i = 0; i < 8; i++) begin
        value[4 + i] = dac_data[i];
      end
      value[12] = row_advance;
      value[13] = row_frame_start;
      value[14] = sci_clk;
      value[15] = sci_frame;
      value[16] = ^sci_data;
      value[17] = spi_cs_n === 1'b0 ? spi_miso : 1'b0;
      value[18] = alarm;
      value[19] = spi_cs_n === 1'b1 && spi_miso === 1'bx ? 1'bx : 1'b0;
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
          unknown[i]++;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = samples;
          end
        end else if (value[i] === 1'b1 && previous[i] === 1'b0) begin
          rises[i]++;
        end
        previous[i] = value[i];
      end
    end
  end

  // DAC BUS
  // Each load clears the byte pointers, and every byte after the first load
  // must belong to a word of 0x8000, since the loops are disabled.
  int   loads = 0;
  int   bytes = 0;
  int   bad_bytes = 0;
  int   words = 0;
  logic [7:0] high [4];
  int   pointer [4];

  always @(posedge dac_clk) begin
    if (checking) begin
      if (dac_load === 1'b1) begin
        loads++;
        for (int c = 0; c < 4; c++) begin
          pointer[c] = 0;
        end
      end else if (loads > 0 && dac_load === 1'b0 && ^dac_addr !== 1'bx) begin
        bytes++;
        if (pointer[dac_addr] == 0) begin
          high[dac_addr] = dac_data;
          pointer[dac_addr] = 1;
        end else begin
          words++;
          if ({high[dac_addr], dac_data} !== 16'h8000) begin
            bad_bytes++;
            if (bad_bytes <= 4) begin
              $display("RESET FAIL DAC word of column %0d is %h at %0t", dac_addr, {high[dac_addr], dac_data}, $time);
            end
          end
          pointer[dac_addr] = 0;
        end
      end
    end
  end

  // SPI READ
  // One read of ID in mode 0 at 10 MHz, with the data taken at the rising edge
  logic [31:0] read_data;

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] frame;
    frame = {1'b0, address, 8'h00, 32'h0};
    spi_cs_n = 1'b0;
    #100;
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      #50 spi_sclk = 1'b1;
      if (bit_index < 32) begin
        data[bit_index] = spi_miso;
      end
      #50 spi_sclk = 1'b0;
    end
    #150 spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // RESET SEQUENCE
  // All inputs are unknown at first, and the chip starts from unknown flops
  // and SRAMs. rst_n is then held low for its minimum of 16 adc_dco periods.
  int failures = 0;

  initial begin
    #40;
    frame_sync = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (SETTLE_CYCLES + 2 * 256) @(posedge clk);
    spi_read(7'h00, read_data);
    repeat ((DWELLS - 2) * 256) @(posedge clk);
    checking = 1'b0;

    // REPORT
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("RESET PASS %0s: known in all %0d samples after reset, %0d rises", name[i], samples, rises[i]);
      end else begin
        failures++;
        $display("RESET FAIL %0s: unknown in %0d of %0d samples, first in core cycle %0d after reset",
                 name[i], unknown[i], samples, first_unknown[i]);
      end
    end
    if (loads >= DWELLS - 1 && words >= 4 * (DWELLS - 2) && bad_bytes == 0 && bytes - 2 * words <= 1) begin
      $display("RESET PASS DAC words: %0d loads, %0d words after the first load, all 0x8000", loads, words);
    end else begin
      failures++;
      $display("RESET FAIL DAC words: %0d loads, %0d words after the first load, %0d not 0x8000, %0d bytes", loads, words, bad_bytes, bytes);
    end
    if (read_data === 32'h4B434D07) begin
      $display("RESET PASS SPI read of ID: %h", read_data);
    end else begin
      failures++;
      $display("RESET FAIL SPI read of ID: %h, expected 4b434d07", read_data);
    end

    if (failures == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL %0d checks", failures);
    end
    $finish;
  end

endmodule
