  // CASE FILES
  bit [39:0]   case_spi [2048];
  bit [39:0]   case_writes [256];
  bit [63:0]   case_adc [32768];
  bit [63:0]   case_dac [2048];
  bit [31:0]   case_sci [16384];
  bit [31:0]   case_params [256];
  bit          case_stopped [2048];
  int          case_dwells = 0;
  int          case_streams = 0;
  int          case_spi_count = 0;
  int          case_write_count = 0;
  bit          case_active = 0;
  bit          case_base_known = 0;
  int          case_base = 0;                // dwell index of case dwell 0
  int          case_dac_checked = 0;
  int          case_stream_index = 0;
  int          case_streams_checked = 0;
  int          case_loop_max = 0;

  function automatic bit case_file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit case_load(string name);
    string prefix;
    bit ok;
    prefix = {"tests/cases/", name};
    ok = 1;
    foreach (case_spi[i])
      case_spi[i] = 40'hFF_FFFF_FFFF;
    foreach (case_writes[i])
      case_writes[i] = 40'hFF_FFFF_FFFF;
    foreach (case_sci[i])
      case_sci[i] = 32'h0000_8000;             // feedback -32768 never occurs
    foreach (case_params[i])
      case_params[i] = 0;
    foreach (case_stopped[i])
      case_stopped[i] = 0;
    foreach (case_dac[i])
      case_dac[i] = 0;
    foreach (case_adc[i])
      case_adc[i] = 0;
    if (!case_file_present({prefix, "_params.hex"}) || !case_file_present({prefix, "_spi.hex"})
        || !case_file_present({prefix, "_adc.hex"}) || !case_file_present({prefix, "_dac.hex"})
        || !case_file_present({prefix, "_sci.hex"})) begin
      error($sformatf("case %s: a file is missing in tests/cases", name));
      return 0;
    end
    $readmemh({prefix, "_params.hex"}, case_params);
    $readmemh({prefix, "_spi.hex"}, case_spi);
    $readmemh({prefix, "_adc.hex"}, case_adc);
    $readmemh({prefix, "_dac.hex"}, case_dac);
    $readmemh({prefix, "_sci.hex"}, case_sci);
    if (case_file_present({prefix, "_writes.hex"}))
      $readmemh({prefix, "_writes.hex"}, case_writes);

    case_dwells = int'(case_params[0]);
    if (case_dwells <= 0 || case_dwells > 2048) begin
      error($sformatf("case %s: %0d dwells", name, case_dwells));
      return 0;
    end
    case_spi_count = 0;
    while (case_spi_count < 2048 && case_spi[case_spi_count] != 40'hFF_FFFF_FFFF)
      case_spi_count++;
    case_write_count = 0;
    while (case_write_count < 256 && case_writes[case_write_count] != 40'hFF_FFFF_FFFF)
      case_write_count++;
    case_streams = 0;
    while (256 * (case_streams + 1) <= 16384 && case_sci[256 * case_streams] != 32'h0000_8000)
      case_streams++;

    // ADC stops and restarts, per case dwell
    for (int d = 0; d < case_dwells; d++) begin
      bit stopped;
      stopped = 0;
      for (int e = 0; e < int'(case_params[3]); e++) begin
        bit [31:0] item;
        item = case_params[4 + e];
        if (int'(item[23:0]) <= d && item[31:24] == 8'd2)
          stopped = 1;
        if (int'(item[23:0]) <= d && item[31:24] == 8'd3)
          stopped = 0;
      end
      case_stopped[d] = stopped;
    end
    $display("case %s: %0d dwells, S %0d, log2 N %0d, %0d events, %0d SPI entries, %0d timed writes, %0d streams",
             name, case_dwells, case_params[1], case_params[2], case_params[3], case_spi_count, case_write_count,
             case_streams);
    return 1;
  endfunction

  function automatic bit [63:0] case_adc_value(int dwell, int k);
    int index;
    if (!case_base_known)
      return 0;
    index = dwell - case_base;
    if (index < 0 || index >= case_dwells)
      return 0;
    return case_adc[16 * index + k];
  endfunction

  function automatic bit case_slot_stopped(int dwell, int k);
    int index;
    if (!case_base_known)
      return 0;
    index = dwell - case_base;
    if (index < 0 || index >= case_dwells)
      return 0;
    return case_stopped[index];
  endfunction

  // CHECKS AGAINST THE CASE
  function automatic void case_dwell_check(int dwell, bit [15:0] words [4], bit complete, int kind);
    int index;
    bit [63:0] expected;
    if (!case_active || !case_base_known)
      return;
    index = dwell - case_base;
    if (index < 0 || index >= case_dwells)
      return;
    expected = case_dac[index];
    case_dac_checked++;
    if (!complete) begin
      error($sformatf("case dwell %0d: DAC words incomplete", index));
      return;
    end
    for (int c = 0; c < 4; c++) begin
      expect_equal(words[c], expected[16*c +: 16], $sformatf("case dwell %0d DAC word %0d", index, c));
      if (model_trusted && last_words[c] != int'(expected[16*c +: 16]))
        error($sformatf("bench model gives 0x%04h for case dwell %0d word %0d, case file 0x%04h", last_words[c],
                        index, c, expected[16*c +: 16]));
    end
  endfunction

  function automatic void case_stream_check(int start_dwell, bit [31:0] words [256]);
    int index;
    int wrong;
    if (!case_active || !case_base_known)
      return;
    index = start_dwell - case_base;
    if (index < 1)
      return;
    if (case_stream_index >= case_streams) begin
      if (index <= case_dwells - 17)
        error($sformatf("stream in case dwell %0d is not in the case file", index));
      return;
    end
    wrong = 0;
    for (int a = 0; a < 256; a++) begin
      check_count++;
      if (words[a] != case_sci[256 * case_stream_index + a]) begin
        wrong++;
        if (wrong <= 4)
          error($sformatf("case stream %0d word %0d: 0x%08h, expected 0x%08h", case_stream_index, a, words[a],
                          case_sci[256 * case_stream_index + a]));
      end
    end
    case_stream_index++;
    case_streams_checked++;
  endfunction

  // CASE RUN
  task automatic run_case(string name, real dco_ppm, real limit_ns);
    bit [31:0] data;
    bit [39:0] entry;
    int index;
    real t;
    if (!case_load(name))
      return;
    start_watchdog(limit_ns);
    set_dco_offset(dco_ppm);
    dco_phase = 0.5 + (random32() % 1400) / 100.0;
    adc_launch = 0.5 + (random32() % 890) / 100.0;
    adc_mode = ADC_ALIGNED;
    adc_source = SOURCE_CASE;
    case_active = 1;
    power_on_reset(400.0);
    wait_grid();
    wait_init_done();

    // setup writes, then the enable in the dwell of row 63
    if (case_spi_count == 0)
      error("case has no SPI entries");
    for (int i = 0; i < case_spi_count - 1; i++) begin
      entry = case_spi[i];
      reg_write(entry[38:32], entry[31:0]);
      if (entry[39])
        memory_wait();
    end
    entry = case_spi[case_spi_count - 1];
    if (entry[38:32] != CONTROL || !entry[0])
      error("last SPI entry of the case is not the loop enable");
    spi_align(48, 175, 235, 63);
    grid_position($realtime + spi_setup + 4700.0, index, t);
    case_base = index + 1;
    case_base_known = 1;
    reg_write(entry[38:32], entry[31:0]);
    grid_position(spi_edge_time[48], index, t);
    if (index + 1 != case_base || t < 170.0 || t > 250.0)
      error($sformatf("bench: loop enable landed at t = %0.1f of dwell %0d", t, index));

    // events
    fork
      case_syncs();
      case_timed_writes();
    join_none

    // all dwells of the case, then the streams that finish in it
    wait (dwell_count >= case_base + case_dwells);
    fork
      begin
        wait (case_stream_index >= case_streams);
      end
      begin
        #(20 * DWELL * clk_period);
      end
    join_any
    disable fork;

    // closing checks
    expect_equal(case_dac_checked, case_dwells, "case dwells checked");
    expect_equal(case_streams_checked, case_streams, "case streams checked");
    reg_read_quiet(ALARM, data);
    expect_equal(data, quiet_alarm, "ALARM at the end of the case");
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, quiet_late_count, "LATE_COUNT at the end of the case");
    $display("case %s: %0d dwells and %0d streams compared, %0d late dwells, worst loop %0d cycles over %0d dwells",
             name, case_dac_checked, case_streams_checked, late_seen_dwells, loop_cycles_max, loop_dwells);
    if (name == "workload") begin
      $display("FIGURE loop_cycles %0d", loop_cycles_max);
      $display("FIGURE dwell_cycles %0d", dwell_length_max);
    end
  endtask

  task automatic case_syncs();
    for (int e = 0; e < int'(case_params[3]); e++) begin
      bit [31:0] item;
      int target;
      item = case_params[4 + e];
      if (item[31:24] != 8'd1)
        continue;
      target = case_base + int'(item[23:0]);
      wait (dwell_count >= target);
      if (dwell_count > target)
        error($sformatf("bench: frame sync for case dwell %0d came late", item[23:0]));
      wait (dwell_time_now() >= 100);
      pulse_frame_sync(40.0);
    end
  endtask

  task automatic case_timed_writes();
    int next;
    next = 0;
    for (int e = 0; e < int'(case_params[3]); e++) begin
      bit [31:0] item;
      bit [39:0] entry;
      item = case_params[4 + e];
      if (item[31:24] != 8'd4)
        continue;
      if (next >= case_write_count) begin
        error("case has more write events than writes");
        return;
      end
      entry = case_writes[next];
      next++;
      spi_align(48, 175, 235, -1, case_base + int'(item[23:0]));
      reg_write(entry[38:32], entry[31:0]);
    end
  endtask
