`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int CHECKED = 96;
  localparam int MAX_SHIFTS = 4096;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic [7:0] adc_data = '0;
  logic [3:0] scan_in = '0;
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
    .adc_dco         (1'b0),
    .adc_fco         (1'b0),
    .adc_data        ({adc_data[7:4], scan_in}),
    .frame_sync      (1'b0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .spi_sclk        (1'b0),
    .spi_cs_n        (1'b1),
    .spi_mosi        (1'b0),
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

  // SHIFT CLOCK
  // 25 MHz
  always #20 clk = ~clk;

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, so that a chain that is
  // too long, too short or crossed with another one shows at once.
  int   length [CHAINS];
  logic sent [CHAINS][MAX_SHIFTS];
  logic seen [CHAINS][MAX_SHIFTS];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int shifts;
  int failures;

  initial begin
    logic [15:0] state [CHAINS];

    failures = 0;
    shifts = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int given;
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), given)) begin
        $display("SCAN FAIL no length given for chain %0d", k);
        $finish;
      end
      length[k] = given;
      if (length[k] + CHECKED > shifts) begin
        shifts = length[k] + CHECKED;
      end
      state[k] = 16'hACE1 + 16'h1357 * k;
    end
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN FAIL chains longer than %0d shifts", MAX_SHIFTS - CHECKED);
      $finish;
    end

    // Hold the reset off during the shift, so that the chains start unknown.
    @(negedge clk);
    for (int n = 0; n < shifts; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][n] = sci_data[k];
        state[k] = lfsr_step(state[k]);
        sent[k][n] = state[k][0];
        scan_in[k] = sent[k][n];
      end
      @(negedge clk);
    end

    // CHECK
    // Bit n leaves chain k after exactly length[k] rising edges.
    for (int k = 0; k < CHAINS; k++) begin
      int mismatches;
      int unknown;
      int first_bad;
      int arrival;
      int source;

      mismatches = 0;
      unknown = 0;
      first_bad = -1;
      for (int n = length[k]; n < shifts; n++) begin
        if (seen[k][n] !== 1'b0 && seen[k][n] !== 1'b1) begin
          unknown++;
        end
        if (seen[k][n] !== sent[k][n - length[k]]) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = n - length[k];
          end
        end
      end

      // Which input, after how many shifts, the output does follow
      arrival = -1;
      source = -1;
      for (int from = 0; from < CHAINS && arrival < 0; from++) begin
        for (int delay = 1; delay + CHECKED <= shifts && arrival < 0; delay++) begin
          bit same;
          same = 1'b1;
          for (int n = shifts - CHECKED; n < shifts; n++) begin
            if (seen[k][n] !== sent[from][n - delay]) begin
              same = 1'b0;
            end
          end
          if (same) begin
            arrival = delay;
            source = from;
          end
        end
      end

      if (mismatches == 0) begin
        $display("SCAN PASS chain %0d: adc_data[%0d] to sci_data[%0d], %0d flops, %0d bits arrived unchanged after %0d shifts",
                 k, k, k, length[k], shifts - length[k], length[k]);
      end else begin
        string found;
        found = "follows no input";
        if (arrival >= 0) begin
          found = $sformatf("follows adc_data[%0d] after %0d shifts", source, arrival);
        end
        failures++;
        $display("SCAN FAIL chain %0d: adc_data[%0d] to sci_data[%0d], %0d flops expected, %0d of %0d bits wrong (%0d unknown, first bad bit %0d), output %0s",
                 k, k, k, length[k], mismatches, shifts - length[k], unknown, first_bad, found);
      end
    end

    if (failures == 0) begin
      $display("SCAN SIM PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN SIM FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
