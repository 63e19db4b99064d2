  // PRODUCTION FAULTS, TEST ONLY
  // A defect is in the chip all the time, so the fault is planted before the
  // reset that starts the program and stays to its last compare. The macro
  // sites and bits are those of the BIST runs, forced by production_fault
  // instead of the BIST enable. A dac_data fault holds the input of one DAC
  // data pad, which no BIST reaches.
  bit production_fault = 0;
  bit production_faulted = 0;
  int dac_fault_pad = -1;
  bit dac_fault_level;

  `define PRODUCTION_ADDRESS(INDEX, ADDR) \
    always @(posedge production_fault) \
      if (fault_site == INDEX && fault_kind == ADDRESS_LOW) begin \
        force ADDR[ADDRESS_BIT[INDEX]] = 1'b0; \
        fault_planted++; \
      end \
    always @(negedge production_fault) \
      release ADDR[ADDRESS_BIT[INDEX]];

  `define PRODUCTION_WRITE(INDEX, DIN) \
    always @(posedge production_fault) \
      if (fault_site == INDEX && fault_kind == WRITE_HIGH) begin \
        force DIN[WRITE_BIT[INDEX]] = 1'b1; \
        fault_planted++; \
      end else if (fault_site == INDEX && fault_kind == WRITE_LOW) begin \
        force DIN[WRITE_LOW_BIT[INDEX]] = 1'b0; \
        fault_planted++; \
      end \
    always @(negedge production_fault) begin \
      release DIN[WRITE_BIT[INDEX]]; \
      release DIN[WRITE_LOW_BIT[INDEX]]; \
    end

  `define PRODUCTION_DAC(INDEX, PIN) \
    always @(posedge production_fault) \
      if (dac_fault_pad == INDEX) begin \
        force PIN = dac_fault_level; \
        fault_planted++; \
      end \
    always @(negedge production_fault) \
      release PIN;

  /* verilator lint_off ASSIGNIN */
  `PRODUCTION_ADDRESS(0, `CODE_ADDR)
  `PRODUCTION_ADDRESS(1, `GAIN0_ADDR)
  `PRODUCTION_ADDRESS(2, `BANK00_ADDR)
  `PRODUCTION_ADDRESS(3, `BANK01_ADDR)
  `PRODUCTION_ADDRESS(4, `GAIN1_ADDR)
  `PRODUCTION_ADDRESS(5, `BANK10_ADDR)
  `PRODUCTION_ADDRESS(6, `BANK11_ADDR)
  `PRODUCTION_ADDRESS(7, `SCI_A_ADDR)
  `PRODUCTION_ADDRESS(8, `SCI_B_ADDR)
  `PRODUCTION_WRITE(0, `CODE_DIN)
  `PRODUCTION_WRITE(1, `GAIN0_DIN)
  `PRODUCTION_WRITE(2, `BANK00_DIN)
  `PRODUCTION_WRITE(3, `BANK01_DIN)
  `PRODUCTION_WRITE(4, `GAIN1_DIN)
  `PRODUCTION_WRITE(5, `BANK10_DIN)
  `PRODUCTION_WRITE(6, `BANK11_DIN)
  `PRODUCTION_WRITE(7, `SCI_A_DIN)
  `PRODUCTION_DAC(0, `DAC_PAD0)
  `PRODUCTION_DAC(1, `DAC_PAD1)
  `PRODUCTION_DAC(2, `DAC_PAD2)
  `PRODUCTION_DAC(3, `DAC_PAD3)
  `PRODUCTION_DAC(4, `DAC_PAD4)
  `PRODUCTION_DAC(5, `DAC_PAD5)
  `PRODUCTION_DAC(6, `DAC_PAD6)
  `PRODUCTION_DAC(7, `DAC_PAD7)
  /* verilator lint_on ASSIGNIN */

  // PROGRAM CONSTANTS
  // Every memory gets a zero word at PRODUCTION_LOW and a word of ones at
  // PRODUCTION_HIGH, the same address with bit 5 set, where a gain word has
  // only the bits that the access interface keeps. A write-data bit stuck at 1
  // shows in the zero word, a bit stuck at 0 in the word of ones, and address
  // bit 5 stuck at 0 folds the two writes into one word. The science words of
  // the four columns differ in s, which the science address faults need.
  localparam int PRODUCTION_LOW = 9;
  localparam int PRODUCTION_HIGH = 41;
  localparam bit [31:0] PRODUCTION_GAIN = 32'h0FFF_0FFF;
  localparam bit [31:0] PRODUCTION_CODE = 32'hFFFF_FFFF;
  localparam bit [31:0] PRODUCTION_INTEGRATOR = 32'hFFFF_FFFF;

  // ADC words of -1 in columns 0, 2 and 3 and -2 in column 1
  localparam bit [63:0] PRODUCTION_ADC = 64'hFFFF_FFFF_FFFE_FFFF;

  // The lock points stay 0, so with loop_enable at 1 the error of a column is
  // its ADC word. The gains are 0 while the loops run, so the integrators and
  // f do not move, and a science word is {s, f} with s the error where the
  // pixel's code bit in the capture row is 0 and its negative where it is 1,
  // and f the upper half of the integrator at pixel PRODUCTION_HIGH and 0
  // elsewhere. The errors -1 and -2 have a different bit 0, so every bit of s
  // is seen at 0 and at 1.
  function automatic bit [31:0] production_science(int address);
    bit [63:0] code;
    bit [15:0] error;
    int column;
    int pixel;
    column = address / 64;
    pixel = address % 64;
    code = walsh_row(60 + column);
    error = PRODUCTION_ADC[16*column +: 16];
    return {code[pixel] ? -error : error, pixel == PRODUCTION_HIGH ? PRODUCTION_INTEGRATOR[31:16] : 16'h0};
  endfunction

  // Pixel PRODUCTION_HIGH has a feedback of -1 and every other pixel 0, so
  // with DAC_SHIFT at 6 each column's word is 0x7FFF under a next row that
  // gives that pixel a positive sign and 0x8000 under one that gives it a
  // negative sign. Any two dwells of an even next row and the row after it
  // show both, which puts every dac_data pin at 0 and at 1.
  function automatic bit [15:0] production_dac(int next_row);
    bit [63:0] code;
    code = walsh_row(next_row);
    return code[PRODUCTION_HIGH] ? 16'h8000 : 16'h7FFF;
  endfunction

  // RESULTS OF ONE PASS
  int          production_compares;
  int          production_mismatches;
  string       production_first;
  real         production_start;
  real         production_last;
  bit [31:0]   production_wdata;

  function automatic void production_compare(bit [31:0] seen, bit [31:0] expected, string what, real at);
    production_compares++;
    check_count++;
    if (at > production_last)
      production_last = at;
    if (seen != expected) begin
      production_mismatches++;
      if (production_mismatches == 1)
        production_first = $sformatf("%s 0x%08h, expected 0x%08h", what, seen, expected);
      if (!production_faulted)
        error($sformatf("production program, %s: 0x%08h, expected 0x%08h", what, seen, expected));
    end
  endfunction

  // A pass with a fault stops at its first mismatch, as a tester does.
  function automatic bit production_stop();
    return production_faulted && production_mismatches > 0;
  endfunction

  // SCIENCE STREAM AT THE PINS
  // Only a stream that starts after production_stream_after is kept, since its
  // capture must follow the integrator writes.
  real         production_stream_after = 1.0e30;
  bit          production_receiving = 0;
  int          production_nibbles = 0;
  real         production_stream_start;
  bit [31:0]   production_words [256];
  bit          production_stream_kept = 0;
  bit [31:0]   production_stream [256];
  real         production_stream_end;

  always @(posedge sci_clk or negedge rst_n)
    if (!rst_n) begin
      production_receiving = 0;
    end else if (sci_frame) begin
      if (!production_receiving) begin
        production_receiving = 1;
        production_nibbles = 0;
        production_stream_start = $realtime;
      end
      if (production_nibbles < 2048)
        production_words[production_nibbles / 8][31 - 4 * (production_nibbles % 8) -: 4] = sci_data;
      production_nibbles++;
    end else if (production_receiving) begin
      production_receiving = 0;
      if (!production_stream_kept && production_nibbles == 2048 && production_stream_start > production_stream_after) begin
        production_stream = production_words;
        production_stream_end = $realtime;
        production_stream_kept = 1;
      end
    end

  // MEMORY ACCESS WITH FIXED TIMING
  // No busy polling, so that every pass has the same transactions. A write
  // is served long before the next command two transactions later. A gain
  // or integrator read is sent just before the access window at t = 240, so
  // MEM_RDATA holds its word when the next transaction reads it.
  task automatic production_write(int memory, int select, int address, bit [31:0] data);
    reg_write(MEM_ADDR, {20'h0, 8'(address), 2'(select), 2'(memory)});
    if (data != production_wdata) begin
      reg_write(MEM_WDATA, data);
      production_wdata = data;
    end
    reg_write(MEM_COMMAND, 32'h2);
  endtask

  task automatic production_read(int memory, int select, int address, bit [31:0] expected);
    bit [31:0] data;
    int dwell;
    string what;
    what = $sformatf("memory %0d select %0d address %0d", memory, select, address);
    reg_write(MEM_ADDR, {20'h0, 8'(address), 2'(select), 2'(memory)});
    if (memory == MEM_CODE)
      reg_write(MEM_COMMAND, 32'h1);
    else
      reg_write_at(MEM_COMMAND, 32'h1, 226, 234);
    dwell = memory_command_dwell;
    reg_read(MEM_RDATA, data);
    production_compare(data, expected, what, spi_edge_time[48]);

    // the program's own expectation must agree with the bench model
    if (!production_faulted)
      expect_equal(data, model_memory(memory, select, address, dwell), {"bench model, ", what});
  endtask

  task automatic production_stream_check();
    real deadline;
    deadline = production_stream_after + 150.0 * DWELL * clk_period;
    while (!production_stream_kept && $realtime < deadline)
      wait_cycles(DWELL);
    if (!production_stream_kept) begin
      production_compare(0, 1, "no science stream", $realtime);
      return;
    end
    for (int address = 0; address < 256; address++)
      production_compare(production_stream[address], production_science(address),
                         $sformatf("science word %0d", address), production_stream_end);
  endtask

  // DAC WORDS AT THE PINS
  // The words of each dwell are taken at its end, when the next row is known.
  task automatic production_dac_check(int dwells);
    repeat (dwells) begin
      int finished;
      @(load_event);
      finished = (dwell_count - 1) % 64;
      if (!sent_complete[finished]) begin
        production_compare(0, 1, $sformatf("DAC words of the dwell before row %0d", row), $realtime);
        continue;
      end
      for (int c = 0; c < 4; c++)
        production_compare({16'h0, sent_words[finished][16*c +: 16]}, {16'h0, production_dac(row)},
                           $sformatf("DAC word of column %0d under next row %0d", c, row), $realtime);
    end
  endtask

  // PROGRAM
  // Integrators first, then the loops run with zero gains until a science
  // frame has been captured after the integrator writes, while the DAC words,
  // the code rows and the integrators are checked. The gains are written once
  // the loops are off again, since a gain would move the integrators.
  task automatic production_program();
    for (int column = 0; column < 4; column++)
      production_write(MEM_INTEGRATOR, column, PRODUCTION_LOW, 0);
    for (int column = 0; column < 4; column++)
      production_write(MEM_INTEGRATOR, column, PRODUCTION_HIGH, PRODUCTION_INTEGRATOR);
    reg_write(CONTROL, 32'h1);
    production_stream_after = $realtime + 5.0 * DWELL * clk_period;
    production_dac_check(4);
    if (production_stop())
      return;

    for (int half = 0; half < 2; half++)
      production_write(MEM_CODE, half, PRODUCTION_LOW, 0);
    for (int half = 0; half < 2; half++)
      production_write(MEM_CODE, half, PRODUCTION_HIGH, PRODUCTION_CODE);
    for (int column = 0; column < 4 && !production_stop(); column++) begin
      production_read(MEM_INTEGRATOR, column, PRODUCTION_LOW, 0);
      production_read(MEM_INTEGRATOR, column, PRODUCTION_HIGH, PRODUCTION_INTEGRATOR);
    end
    for (int half = 0; half < 2 && !production_stop(); half++) begin
      production_read(MEM_CODE, half, PRODUCTION_LOW, 0);
      production_read(MEM_CODE, half, PRODUCTION_HIGH, PRODUCTION_CODE);
    end
    if (production_stop())
      return;
    production_stream_check();
    if (production_stop())
      return;

    reg_write(CONTROL, 32'h0);
    for (int column = 0; column < 4; column++)
      production_write(MEM_GAIN, column, PRODUCTION_LOW, 0);
    for (int column = 0; column < 4; column++)
      production_write(MEM_GAIN, column, PRODUCTION_HIGH, PRODUCTION_GAIN);
    for (int column = 0; column < 4 && !production_stop(); column++) begin
      production_read(MEM_GAIN, column, PRODUCTION_LOW, 0);
      production_read(MEM_GAIN, column, PRODUCTION_HIGH, PRODUCTION_GAIN);
    end
  endtask

  // ONE PASS, WITH ONE FAULT OR NONE
  // The pass without a fault is judged by the bench model as well. With a
  // fault the model is not trusted, so only the program's compares decide,
  // and the bench's own monitor leaves a held dac_data pin to them. The fault
  // is planted and released while rst_n is low, so that a pin it holds never
  // moves against a rising dac_clk.
  task automatic production_case(int site, fault_kind_t kind, int pad = -1, bit level = 0);
    string what;
    int cycles;
    what = "none";
    if (site >= 0)
      case (kind)
        ADDRESS_LOW : what = $sformatf("%s_ADDR[%0d] stuck-at-0", site_name[site], ADDRESS_BIT[site]);
        WRITE_HIGH  : what = $sformatf("%s_DIN[%0d] stuck-at-1", site_name[site], WRITE_BIT[site]);
        default     : what = $sformatf("%s_DIN[%0d] stuck-at-0", site_name[site], WRITE_LOW_BIT[site]);
      endcase
    if (pad >= 0)
      what = $sformatf("u_pad_dac_data%0d c2p stuck-at-%0d", pad, level);
    fault_site = site;
    fault_kind = kind;
    dac_fault_pad = pad;
    dac_fault_level = level;
    fault_planted = 0;
    production_faulted = site >= 0 || pad >= 0;
    production_compares = 0;
    production_mismatches = 0;
    production_first = "";
    production_wdata = 0;
    production_stream_kept = 0;
    production_stream_after = 1.0e30;
    production_last = 0.0;

    @(posedge clk);
    production_start = $realtime;
    rst_n = 0;
    if (pad >= 0)
      dac_data_unjudged = 8'(1 << pad);
    production_fault = production_faulted;
    #(32.0 * clk_period);
    rst_n = 1;
    if (production_faulted)
      model_trusted = 0;
    wait_grid();
    wait_init_done();
    production_program();

    // rst_n stays low into the next pass, which holds it for the minimum length
    rst_n = 0;
    production_fault = 0;
    fault_site = -1;
    dac_fault_pad = -1;
    #(clk_period);
    dac_data_unjudged = 0;
    if (production_faulted) begin
      check_count++;
      if (fault_planted != 1)
        error($sformatf("fault %s planted %0d times, expected once", what, fault_planted));
    end
    cycles = int'($ceil((production_last - production_start) / clk_period));
    if (production_mismatches > 0)
      $display("production %s: first mismatch %s", what, production_first);
    $display("PRODUCTION %s %s: %0d mismatches in %0d compares, %0d tester cycles",
             (production_mismatches > 0) == production_faulted ? "PASS" : "MISS", what, production_mismatches,
             production_compares, cycles);
    production_faulted = 0;
  endtask

  // PRODUCTION RUN
  // The pass without a fault first, then every functional-pin fault of the
  // BIST runs, then each dac_data pad input stuck at 0 and at 1. The ADC pins
  // carry the same words all the time, as a tester would drive them.
  task automatic run_production();
    start_watchdog(30.0e6);
    random_adc(200.0);
    adc_mode = ADC_FREE;
    adc_source = SOURCE_CONSTANT;
    adc_constant = PRODUCTION_ADC;
    power_on_reset(300.0);
    wait_grid();
    production_case(-1, ADDRESS_LOW);
    for (int site = 0; site < SITES; site++) begin
      production_case(site, ADDRESS_LOW);
      if (WRITE_BIT[site] >= 0)
        production_case(site, WRITE_HIGH);
      if (WRITE_LOW_BIT[site] >= 0)
        production_case(site, WRITE_LOW);
    end
    for (int pad = 0; pad < 8; pad++) begin
      production_case(-1, ADDRESS_LOW, pad, 0);
      production_case(-1, ADDRESS_LOW, pad, 1);
    end
    #(32.0 * clk_period);
    rst_n = 1;
  endtask
