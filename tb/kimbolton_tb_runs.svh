  // COMMON STEPS
  int          gain_columns [$];
  int          gain_pixels [$];

  // rst_n falls from 1 so that every asynchronous reset sees an edge, whatever the start state.
  // With test_mode at 1 the internal resets follow the pin without synchronizers, so it is
  // released on a falling clk then.
  task automatic power_on_reset(real low_ns, bit scan_test = 0, bit sync_level = 0);
    rst_n = 1;
    frame_sync = sync_level;
    scan_en = 0;
    test_mode = scan_test;
    scan_capture = scan_test;
    #1;
    rst_n = 0;
    late_seen_dwells = 0;
    reset_seen();
    #39;
    judging = 1;
    #(low_ns - 40.0);
    if (scan_test)
      @(negedge clk);
    rst_n = 1;
  endtask

  // 16 adc_dco periods, the specification's minimum
  task automatic reset_pulse(real low_ns = 0.0);
    rst_n = 0;
    #(low_ns > 0.0 ? low_ns : 32.0 * clk_period);
    rst_n = 1;
  endtask

  task automatic wait_grid();
    wait (grid_known);
  endtask

  // A quarter period after the rising clk, clear of the falling edge at which the macro pin
  // checks sample.
  task automatic set_scan_en(bit level);
    @(posedge clk);
    #(clk_period / 4.0);
    scan_en = level;
  endtask

  task automatic wait_dwells(int count);
    repeat (count) @(load_event);
  endtask

  task automatic wait_dwell_time(int t);
    @(posedge clk);
    while (!grid_known || dwell_time_now() != t)
      @(posedge clk);
  endtask

  task automatic wait_row_time(int want_row, int t);
    @(load_event);
    while (row != want_row)
      @(load_event);
    while (dwell_time_now() < t)
      @(posedge clk);
  endtask

  task automatic wait_until(real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  task automatic pulse_frame_sync(real width);
    note_sync_pulse($realtime);
    frame_sync = 1;
    #(width);
    frame_sync = 0;
  endtask

  // gains on a few pixels of every column, lock points near the ADC level, then the loop enable
  task automatic setup_loop(int per_column, int kp_max, int ki_max, bit with_integrators);
    gain_columns.delete();
    gain_pixels.delete();
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < per_column; j++) begin
        int p;
        int kp;
        int ki;
        p = (j * 64 / per_column + random_range(0, 64 / per_column - 1)) % 64;
        kp = random_range(0, kp_max);
        ki = random_range(1, ki_max);
        memory_write(MEM_GAIN, c, p, {16'(ki), 16'(kp)});
        if (with_integrators)
          memory_write(MEM_INTEGRATOR, c, p, 32'(random_range(-(1 << 25), 1 << 25)));
        gain_columns.push_back(c);
        gain_pixels.push_back(p);
      end
    for (int c = 0; c < 4; c++)
      reg_write(7'(LOCK_POINT0 + c), 32'(adc_center[c] + random_range(-400, 400)));
    reg_write(CONTROL, 1);
  endtask

  task automatic random_adc(real ppm);
    set_dco_offset(ppm);
    dco_phase = 0.5 + (random32() % 1400) / 100.0;
    adc_launch = 0.5 + (random32() % 890) / 100.0;
    adc_mode = ADC_ALIGNED;
    adc_source = SOURCE_RANDOM;
    adc_spread = 1500;
    for (int c = 0; c < 4; c++)
      adc_center[c] = random_range(-6000, 6000);
  endtask

  // TRAFFIC FROM $urandom
  // Register, memory and cut transactions under the running loop, drawn from $urandom so that a reset after
  // them meets a start state that changes with the simulator's seed. Every complete write is modelled.
  task automatic urandom_traffic(int count);
    bit [31:0] unused;
    bit [6:0] readable [9] = '{CONTROL, AVERAGE, DAC_SHIFT, 7'h08, 7'h09, 7'h0A, 7'h0B, MEM_ADDR, MEM_WDATA};
    for (int i = 0; i < count; i++) begin
      int column;
      bit [6:0] address;
      column = int'($urandom_range(3));
      case ($urandom_range(9))
        0, 1: reg_write(7'(LOCK_POINT0 + column), 32'(adc_center[column] + int'($urandom_range(6000)) - 3000));
        2: reg_write(DAC_SHIFT, $urandom_range(3));
        3: memory_write(MEM_GAIN, column, int'($urandom_range(63)), {16'($urandom_range(600)),
                        16'($urandom_range(3000))});
        4: memory_write(MEM_INTEGRATOR, column, int'($urandom_range(63)),
                        32'(int'($urandom_range(1 << 27)) - (1 << 26)));
        5: memory_write(MEM_CODE, column % 2, int'($urandom_range(63)), $urandom);
        6, 7: spi_frame(1, 7'($urandom_range(19)), $urandom, unused, int'($urandom_range(47, 1)));
        8: begin
          address = readable[$urandom_range(8)];
          reg_check(address, shadow[address], "register in random traffic");
        end
        default: wait_cycles(int'($urandom_range(400)));
      endcase
    end
  endtask

  // READ WINDOW
  // A read returns its register as it was in cycle 2 or cycle 3 after edge 8, where cycle n starts at the
  // n-th rising clk edge after edge 8 (interface specification, Read window). These are the grid positions of
  // the middles of those two cycles, and of a cycle just before edge 16, where a read that took its
  // register late would have taken it.
  int          row_history [64];
  int          frame_history [64];
  int          read_index [3];
  real         read_t [3];
  int          window_reads_across = 0;

  always @(load_event) begin
    row_history[dwell_count % 64] = row;
    frame_history[dwell_count % 64] = frame_starts;
  end

  function automatic void read_window();
    int index;
    real t;
    real first_edge;
    grid_position(spi_edge_time[8], index, t);
    if (t - $floor(t) < 0.25 || t - $floor(t) > 0.75)
      error($sformatf("bench: edge 8 of a judged read at t = %0.2f, too close to a clk edge", t));
    first_edge = spi_edge_time[8] + ($floor(t) + 1.0 - t) * clk_period;
    for (int k = 0; k < 2; k++)
      grid_position(first_edge + (k + 1.5) * clk_period, read_index[k], read_t[k]);
    grid_position(spi_edge_time[16] - 2.0 * clk_period, read_index[2], read_t[2]);
  endfunction

  // STATUS row and frame count change at t = 0, LATE_COUNT and ALARM bit 0 at t = 167 of a late dwell
  function automatic bit [31:0] status_at(int k);
    return {16'(frame_history[read_index[k] % 64] - 1), 2'b0, 6'(row_history[read_index[k] % 64]), 8'b0};
  endfunction

  function automatic bit [31:0] late_count_at(int k);
    int index;
    index = read_t[k] >= 167.0 ? read_index[k] : read_index[k] - 1;
    return 32'(late_history[index % 16]);
  endfunction

  function automatic bit [31:0] alarm_at(int k);
    int index;
    index = read_t[k] >= 167.0 ? read_index[k] : read_index[k] - 1;
    return {27'b0, alarm_history[index % 16]};
  endfunction

  // The value must be the register in one of the two cycles. A read whose register changes after the
  // window and before edge 16 is counted, since only such a read rejects a port that takes it late.
  function automatic void window_check(bit [31:0] seen, bit [31:0] mask, bit [31:0] values [3], string what);
    check_count++;
    if ((seen & mask) != (values[0] & mask) && (seen & mask) != (values[1] & mask))
      error($sformatf("%s with edge 8 at t = %0.1f: 0x%08h, expected 0x%08h (cycle 2) or 0x%08h (cycle 3)", what,
                      read_t[0] - 2.0, seen & mask, values[0] & mask, values[1] & mask));
    if ((values[2] & mask) != (values[0] & mask) && (values[2] & mask) != (values[1] & mask))
      window_reads_across++;
  endfunction

  task automatic status_check_at(int target, output bit [31:0] data);
    bit [31:0] values [3];
    reg_read_at(STATUS, target, data);
    read_window();
    for (int k = 0; k < 3; k++)
      values[k] = status_at(k);
    window_check(data, 32'hFFFF_3F00, values, "STATUS row and frame count");
    expect_equal(data[0], 0, "STATUS init_busy");
  endtask

  task automatic late_count_check_at(int target);
    bit [31:0] data;
    bit [31:0] values [3];
    reg_read_at(LATE_COUNT, target, data);
    read_window();
    for (int k = 0; k < 3; k++)
      values[k] = late_count_at(k);
    window_check(data, 32'hFFFF_FFFF, values, "LATE_COUNT");
  endtask

  // Saturation bits are not judged here, so no sweep may clamp while this runs.
  task automatic alarm_check_at(int target);
    bit [31:0] data;
    bit [31:0] values [3];
    reg_read_at(ALARM, target, data);
    read_window();
    for (int k = 0; k < 3; k++)
      values[k] = alarm_at(k);
    window_check(data, 32'h1, values, "ALARM late bit");
  endtask

  // STATUS row and frame count, read where no load falls near the window or edge 16
  task automatic status_read(output bit [31:0] data, output int row_then, output int frames_then);
    status_check_at(random_range(20, 100), data);
    row_then = row_history[read_index[0] % 64];
    frames_then = frame_history[read_index[0] % 64];
  endtask

  // science reads keep clear of the capture in rows 60 to 63, which may come before or after them
  task automatic science_check(int select, int address);
    if (row > 45)
      wait_row_time(0, 1);
    memory_check(MEM_SCIENCE, select, address);
  endtask

  // REGISTERS AND MEMORIES
  task automatic run_regs_mem();
    bit [31:0] data;
    bit [31:0] value;
    int dwell;
    int row_then;
    int frames_first;
    int frames_then;
    int across;
    bit [31:0] status_first;
    bit [6:0] undefined [12] = '{7'h06, 7'h07, 7'h14, 7'h15, 7'h1F, 7'h20, 7'h2A, 7'h3F, 7'h40, 7'h55, 7'h70,
                                 7'h7F};
    start_watchdog(5.0e6);
    random_adc(120.0);
    power_on_reset(300.0);
    wait_grid();

    // reset values
    reg_check(ID, 32'h4B43_4D07, "ID");
    reg_check(CONTROL, 0, "CONTROL");
    reg_check(COMMAND, 0, "COMMAND");
    reg_check(AVERAGE, 32'h32, "AVERAGE");
    reg_check(DAC_SHIFT, 6, "DAC_SHIFT");
    for (int c = 0; c < 4; c++)
      reg_check(7'(LOCK_POINT0 + c), 0, "LOCK_POINT");
    reg_check(ALARM_MASK, 32'h1F, "ALARM_MASK");
    reg_check(BIST_RESULT, 0, "BIST_RESULT");
    reg_check(MEM_ADDR, 0, "MEM_ADDR");
    reg_check(MEM_WDATA, 0, "MEM_WDATA");
    reg_check(MEM_RDATA, 0, "MEM_RDATA");
    reg_check(MEM_COMMAND, 0, "MEM_COMMAND");
    reg_read_quiet(ALARM, data);
    expect_equal(data, 0, "ALARM after reset");
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, 0, "LATE_COUNT after reset");
    foreach (undefined[i])
      reg_check(undefined[i], 0, "undefined address");
    status_read(status_first, row_then, frames_first);
    expect_equal(status_first[3:1], 0, "STATUS busy bits after reset");

    // STATUS across the load at t = 0: the change comes after the window, at its second cycle, and before it
    across = window_reads_across;
    status_check_at(230, data);
    status_check_at(252, data);
    status_check_at(253, data);
    status_check_at(254, data);
    expect_equal(window_reads_across - across, 2, "bench: STATUS reads with a change between window and edge 16");

    // read-only and undefined addresses ignore writes
    reg_write(ID, 0);
    reg_write(STATUS, 32'hFFFF_FFF0);
    reg_write(BIST_RESULT, 32'hFFFF_FFFF);
    reg_write(LATE_COUNT, 32'hFFFF_FFFF);
    reg_write(MEM_RDATA, 32'h1234_5678);
    reg_write(7'h06, 32'hFFFF_FFFF);
    reg_write(7'h20, 32'hFFFF_FFFF);
    reg_write(7'h7F, 32'hFFFF_FFFF);
    reg_check(ID, 32'h4B43_4D07, "ID after a write");
    reg_check(BIST_RESULT, 0, "BIST_RESULT after a write");
    reg_check(MEM_RDATA, 0, "MEM_RDATA after a write");
    reg_check(7'h06, 0, "undefined address after a write");
    reg_check(7'h20, 0, "undefined address after a write");
    reg_check(7'h7F, 0, "undefined address after a write");
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, quiet_late_count, "LATE_COUNT after a write");

    // field widths of the read-write registers; S = 15 makes late dwells
    reg_write(AVERAGE, 32'hFFFF_FFFF);

    // ALARM and LATE_COUNT across t = 167 of those dwells, the first read in the first late dwell
    across = window_reads_across;
    alarm_check_at(150);
    reg_check(AVERAGE, 32'h3F, "AVERAGE width");
    late_count_check_at(120);
    late_count_check_at(164);
    late_count_check_at(165);
    expect_equal(window_reads_across - across, 2,
                 "bench: ALARM and LATE_COUNT reads with a change between window and edge 16");
    reg_write(AVERAGE, 32'h32);
    reg_write(DAC_SHIFT, 32'hFFFF_FFFF);
    reg_check(DAC_SHIFT, 7, "DAC_SHIFT width");
    for (int c = 0; c < 4; c++) begin
      reg_write(7'(LOCK_POINT0 + c), 32'hFFFF_FFFF);
      reg_check(7'(LOCK_POINT0 + c), 32'hFFFF, "LOCK_POINT width");
    end
    reg_write(ALARM_MASK, 32'hFFFF_FFFF);
    reg_check(ALARM_MASK, 32'h1F, "ALARM_MASK width");
    reg_write(ALARM_MASK, 32'h0);
    reg_check(ALARM_MASK, 32'h0, "ALARM_MASK");
    wait_dwells(1);
    reg_write(ALARM_MASK, 32'h1E);
    wait_dwells(1);
    reg_write(ALARM_MASK, 32'h1F);
    reg_write(CONTROL, 32'hFFFF_FFFC);
    reg_check(CONTROL, 0, "CONTROL width");
    reg_write(MEM_ADDR, 32'hFFFF_FFFF);
    reg_check(MEM_ADDR, 32'hFFF, "MEM_ADDR width");
    reg_write(MEM_WDATA, 32'h5A5A_A5A5);
    reg_check(MEM_WDATA, 32'h5A5A_A5A5, "MEM_WDATA");

    // late bit, write one to clear
    reg_read_quiet(ALARM, data);
    expect_equal(data, quiet_alarm, "ALARM after late dwells");
    expect_equal(data[0], 1, "ALARM late bit after S = 15");
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, quiet_late_count, "LATE_COUNT after late dwells");
    reg_write(ALARM, 32'h0);
    reg_read_quiet(ALARM, data);
    expect_equal(data, quiet_alarm, "ALARM after writing 0");
    reg_write(ALARM, 32'hFFFF_FFFF);
    reg_read_quiet(ALARM, data);
    expect_equal(data, 0, "ALARM after writing ones");

    // transactions cut short write nothing, and edges after the 48th are ignored
    begin
      int lengths [6] = '{1, 8, 16, 17, 40, 47};
      foreach (lengths[i]) begin
        bit [31:0] unused;
        spi_frame(1, 7'h09, random32(), unused, lengths[i]);
        reg_check(7'h09, shadow[7'h09], $sformatf("LOCK_POINT1 after a %0d-edge write", lengths[i]));
      end
      spi_frame(0, ID, 0, data, 30);
      spi_frame(0, ID, 0, data, 52);
      expect_equal(data, 32'h4B43_4D07, "ID read with 52 edges");
      value = random32() & 32'h7FF;
      spi_align(48, 172, 236);
      spi_frame(1, 7'h0A, value, data, 53, 1);
      reg_check(7'h0A, value, "LOCK_POINT2 written with 53 edges");
    end

    // loop running with gains and integrators
    reg_write(DAC_SHIFT, 2);
    setup_loop(3, 3000, 600, 1);
    wait_dwells(3);

    // gain fields
    memory_write(MEM_GAIN, 1, 40, 32'hFFFF_FFFF);
    memory_check(MEM_GAIN, 1, 40);
    wait_dwells(2);
    memory_write(MEM_GAIN, 1, 40, {2'b0, 14'd120, 2'b0, 14'd900});
    memory_check(MEM_GAIN, 1, 40);
    foreach (gain_pixels[i])
      memory_check(MEM_GAIN, gain_columns[i], gain_pixels[i]);
    memory_check(MEM_GAIN, gain_columns[0], 64 + gain_pixels[0]);
    memory_check(MEM_INTEGRATOR, gain_columns[1], 192 + gain_pixels[1]);

    // a command with both bits set is ignored
    reg_write(MEM_ADDR, {20'h0, 8'(gain_pixels[2]), 2'(gain_columns[2]), 2'(MEM_GAIN)});
    reg_write(MEM_WDATA, 32'h0155_0AAA);
    reg_write(MEM_COMMAND, 32'h3);
    reg_read(MEM_COMMAND, data);
    expect_equal(data[0], 0, "MEM_COMMAND busy after a command with both bits");
    memory_check(MEM_GAIN, gain_columns[2], gain_pixels[2]);

    // integrator writes and reads against the sweep
    begin
      int windows [6][2] = '{'{24, 60}, '{100, 160}, '{240, 250}, '{0, 10}, '{200, 230}, '{60, 100}};
      foreach (windows[i]) begin
        int pick;
        pick = random_range(0, gain_pixels.size() - 1);
        reg_write(MEM_ADDR, {20'h0, 8'(gain_pixels[pick]), 2'(gain_columns[pick]), 2'(MEM_INTEGRATOR)});
        reg_write(MEM_WDATA, 32'(random_range(-(1 << 26), 1 << 26)));
        reg_write_at(MEM_COMMAND, 2, windows[i][0], windows[i][1]);
        memory_wait();
        memory_check(MEM_INTEGRATOR, gain_columns[pick], gain_pixels[pick]);
        pick = random_range(0, gain_pixels.size() - 1);
        reg_write(MEM_ADDR, {20'h0, 8'(gain_pixels[pick]), 2'(gain_columns[pick]), 2'(MEM_INTEGRATOR)});
        reg_write_at(MEM_COMMAND, 1, windows[5 - i][0], windows[5 - i][1]);
        dwell = memory_command_dwell;
        memory_wait();
        reg_read(MEM_RDATA, data);
        expect_equal(data, model_memory(MEM_INTEGRATOR, gain_columns[pick], gain_pixels[pick], dwell),
                     $sformatf("integrator %0d.%0d read against the sweep", gain_columns[pick], gain_pixels[pick]));
      end
    end

    // code memory
    memory_check(MEM_CODE, 0, 0);
    memory_check(MEM_CODE, 1, 0);
    memory_check(MEM_CODE, 0, 21);
    memory_check(MEM_CODE, 1, 42);
    memory_check(MEM_CODE, 1, 63);
    memory_write(MEM_CODE, 1, 9, random32());
    memory_write(MEM_CODE, 0, 30, random32());
    memory_write(MEM_CODE, 2, 31, random32());
    memory_check(MEM_CODE, 1, 9);
    memory_check(MEM_CODE, 0, 30);
    memory_check(MEM_CODE, 0, 31);
    memory_check(MEM_CODE, 1, 31);

    // clear_integrators
    reg_write(COMMAND, 1);
    reg_read(STATUS, data);
    expect_equal(data[3], 1, "STATUS clear_pending after the command");
    wait_dwells(2);
    reg_read(STATUS, data);
    expect_equal(data[3], 0, "STATUS clear_pending two dwells later");
    memory_check(MEM_INTEGRATOR, gain_columns[0], gain_pixels[0]);

    // science reads wait for the stream, a write changes nothing
    if (!stream_active)
      wait (stream_active);
    begin
      int address;
      address = random_range(0, 255);
      reg_write(MEM_ADDR, {20'h0, 8'(address), 2'b0, 2'(MEM_SCIENCE)});
      reg_write(MEM_COMMAND, 1);
      memory_wait();
      check_count++;
      if (stream_active || spi_edge_time[16] < stream_end_time)
        error("science read finished before the stream ended");
      reg_read(MEM_RDATA, data);
      expect_equal(data, model_science[address], $sformatf("science word %0d", address));
      for (int i = 0; i < 4; i++)
        science_check(random_range(0, 3), random_range(0, 255));
      address = random_range(0, 255);
      if (row > 45)
        wait_row_time(0, 1);
      memory_write(MEM_SCIENCE, 0, address, 32'hDEAD_BEEF);
      science_check(0, address);
    end

    // frame count follows the frame starts
    status_read(data, row_then, frames_then);
    expect_equal(16'(data[31:16] - status_first[31:16]), 16'(frames_then - frames_first), "STATUS frame count");
    wait_dwells(2);
  endtask

  // MEMORY SELF-TEST
  // a request with no stream running starts BIST at the next dwell boundary
  function automatic void note_bist_request(real at);
    bist_requested = 1;
    bist_request_time = at;
    bist_start_time = at;
    bist_start_known = 1;
    bist_end_dwell = -1;
  endfunction

  // The test ends about 24 dwells after the dwell in which it starts. The held integrator goes to a pixel
  // whose next-row sign differs between that dwell and the dwells there, so a sweep that used code rows
  // left over from before the test would send a different word.
  function automatic int held_sign_pixel(int start_row);
    bit [63:0] old_next;
    bit [63:0] end_next;
    bit [63:0] end_next_late;
    int first;
    int p;
    old_next = model_code[(start_row + 1) % 64];
    end_next = walsh_row((start_row + 24) % 64);
    end_next_late = walsh_row((start_row + 25) % 64);
    first = random_range(0, 63);
    for (int i = 0; i < 64; i++) begin
      p = (first + i) % 64;
      if (old_next[p] != end_next[p] && old_next[p] != end_next_late[p])
        return p;
    end
    for (int i = 0; i < 64; i++) begin
      p = (first + i) % 64;
      if (old_next[p] != end_next_late[p])
        return p;
    end
    return first;
  endfunction

  // Only the held integrator is nonzero once the test has ended, and e is 0, so a dwell that sends
  // words then sends 0x8000 in every column but one. That one shows the integrator's feedback signed by
  // the dwell's own next row, or 0x8000 before the held write has landed.
  task automatic check_words_after_test(int column, int pixel, bit [31:0] integrator);
    longint feedback;
    int checked;
    feedback = longint'($signed(integrator)) >>> 16;
    checked = 0;
    for (int d = dwell_count - 1; d > dwell_count - 64 && sent_dwell[d % 64] == d; d--) begin
      bit [63:0] next_bits;
      bit [15:0] word;
      if (dwell_start_time(d) + DWELL * clk_period <= bist_start_time + 5760 * clk_period)
        break;
      if (!sent_complete[d % 64])
        continue;
      next_bits = walsh_row((row_history[d % 64] + 1) % 64);
      checked++;
      for (int c = 0; c < 4; c++) begin
        word = sent_words[d % 64][16*c +: 16];
        check_count++;
        if (word != 16'h8000 && (c != column || word != dac_word(next_bits[pixel] ? -feedback : feedback, model_shift)))
          error($sformatf("dwell %0d (row %0d) after BIST: DAC word of column %0d 0x%04h", d, row_history[d % 64], c,
                          word));
      end
    end
    check_count++;
    if (checked == 0)
      error("bench: no dwell sent words between the end of BIST and the fall of bist_busy being seen");
  endtask

  task automatic run_bist();
    bit [31:0] data;
    bit [31:0] held_value;
    int held_pixel;
    int start_row;
    int streams_before;
    start_watchdog(5.0e6);
    random_adc(200.0);
    power_on_reset(300.0);
    wait_grid();
    wait_init_done();
    reg_write(DAC_SHIFT, 3);
    setup_loop(2, 2000, 500, 1);
    memory_write(MEM_CODE, 0, 12, random32());
    memory_write(MEM_CODE, 1, 12, random32());
    reg_check(BIST_RESULT, 0, "BIST_RESULT before BIST");

    // BIST requested while a stream runs waits for its end
    wait (stream_active);
    wait_dwells(1);
    reg_write(COMMAND, 2);
    bist_requested = 1;
    bist_request_time = spi_edge_time[48];
    if (!stream_active)
      error("bench: stream ended before the BIST request");
    reg_read(STATUS, data);
    expect_equal(data[1], 1, "STATUS bist_busy after the request");
    if (stream_active)
      expect_equal(data[2], 1, "STATUS stream_busy during the stream");
    wait (!stream_active);
    bist_start_time = stream_end_time;
    bist_start_known = 1;
    start_row = row;

    // a memory write waits for BIST and the initialization after it, and keeps the address and data
    // it was given while MEM_ADDR and MEM_WDATA are rewritten and a second command is ignored
    held_value = 32'(random_range(1 << 20, 1 << 28) * (random32() % 2 == 1 ? 1 : -1));
    held_pixel = held_sign_pixel(start_row);
    spi_timed = 0;
    reg_write(MEM_ADDR, {20'h0, 8'(held_pixel), 2'(gain_columns[0]), 2'(MEM_INTEGRATOR)});
    reg_write(MEM_WDATA, held_value);
    reg_write(MEM_COMMAND, 2);
    reg_write(MEM_ADDR, {20'h0, 8'(gain_pixels[1]), 2'(gain_columns[1]), 2'(MEM_INTEGRATOR)});
    reg_write(MEM_WDATA, 32'h0BAD_0BAD);
    reg_write(MEM_COMMAND, 2);
    void'(effects.pop_back());

    // a second start while BIST runs is ignored
    reg_write(COMMAND, 2);
    check_count++;
    if ($realtime > bist_start_time + 5000 * clk_period)
      error("bench: second BIST start came too late");
    spi_timed = 1;
    memory_wait(60);
    check_count++;
    if (spi_edge_time[8] < bist_start_time + 5760 * clk_period)
      error("memory access finished during BIST");

    // the test ends in time, so the second start did not restart it
    wait_until(bist_start_time + 6600 * clk_period);
    reg_read(STATUS, data);
    expect_equal(data[1], 0, "STATUS bist_busy 6600 cycles after the start");
    check_words_after_test(gain_columns[0], held_pixel, held_value);
    model_bist_end();
    model_queue(dwell_count + 1, EFFECT_INTEGRATOR, gain_columns[0], held_pixel, held_value);
    reg_check(BIST_RESULT, 32'h300, "BIST_RESULT");
    reg_check(CONTROL, 0, "CONTROL after BIST");

    // memories hold their reset contents
    foreach (gain_pixels[i]) begin
      memory_check(MEM_GAIN, gain_columns[i], gain_pixels[i]);
      memory_check(MEM_INTEGRATOR, gain_columns[i], gain_pixels[i]);
    end
    memory_check(MEM_INTEGRATOR, gain_columns[0], held_pixel);
    memory_check(MEM_CODE, 0, 12);
    memory_check(MEM_CODE, 1, 12);
    memory_check(MEM_CODE, 1, 37);
    wait_dwells(2);

    // the loop runs again after software rewrites gains and enable, up to a stream
    setup_loop(2, 2000, 500, 0);
    streams_before = streams_checked;
    wait (streams_checked > streams_before);
    expect_equal(streams_checked, streams_before + 1, "stream after BIST");
    wait_dwells(2);

    // rst_n in the middle of a BIST run
    reg_write(COMMAND, 2);
    note_bist_request(spi_edge_time[48]);
    wait_until(bist_start_time + random_range(400, 5600) * clk_period);
    reset_pulse();
    reg_check(BIST_RESULT, 0, "BIST_RESULT after rst_n during BIST");
    reg_read(STATUS, data);
    expect_equal(data[1], 0, "STATUS bist_busy after rst_n during BIST");
    reg_check(CONTROL, 0, "CONTROL after rst_n during BIST");
    wait_init_done();

    // a new BIST passes, and the loop runs again once the gains are rewritten
    reg_write(COMMAND, 2);
    note_bist_request(spi_edge_time[48]);
    reg_read(STATUS, data);
    expect_equal(data[1], 1, "STATUS bist_busy after the request following rst_n");
    wait_until(bist_start_time + 6600 * clk_period);
    reg_read(STATUS, data);
    expect_equal(data[1], 0, "STATUS bist_busy 6600 cycles after the request");
    model_bist_end();
    reg_check(BIST_RESULT, 32'h300, "BIST_RESULT of the BIST after rst_n");
    wait_dwells(1);
    setup_loop(2, 2000, 500, 1);
    wait_dwells(4);
  endtask

  // RESETS
  task automatic run_resets();
    bit [31:0] data;
    bit [31:0] unused;
    bit [31:0] value;
    real release_time;
    real first_command;
    int code_row;
    int pick;
    int index;
    real t;
    if ($test$plusargs("sweep")) begin
      run_reset_sweep();
      return;
    end
    start_watchdog(8.0e6);
    random_adc(250.0);
    power_on_reset(300.0);
    wait_grid();
    wait_init_done();
    reg_write(DAC_SHIFT, 2);
    setup_loop(2, 2000, 600, 1);
    reg_write(MEM_ADDR, 32'h0000_0A55);
    reg_write(MEM_WDATA, 32'h1234_5678);
    reg_write(ALARM_MASK, 32'h0000_001E);
    urandom_traffic(6);

    // both request toggles of the port left at 1, and the last write not a reset value
    if (spi_writes_since_reset % 2 == 0)
      reg_write(7'h0A, 32'(adc_center[2] + 17));
    reg_write(DAC_SHIFT, 2);
    if (spi_frames_since_reset % 2 == 0)
      reg_check(DAC_SHIFT, 2, "DAC_SHIFT before rst_n");
    wait_dwells(random_range(2, 6));
    wait_cycles(random_range(0, 255));

    // rst_n alone at its minimum, with a transaction starting as it ends
    reset_pulse();
    reg_check(DAC_SHIFT, 6, "DAC_SHIFT in the first transaction after rst_n");
    reg_check(ID, 32'h4B43_4D07, "ID after rst_n");
    reg_check(CONTROL, 0, "CONTROL after rst_n");
    reg_check(AVERAGE, 32'h32, "AVERAGE after rst_n");
    for (int c = 0; c < 4; c++)
      reg_check(7'(LOCK_POINT0 + c), 0, "LOCK_POINT after rst_n");
    reg_check(ALARM_MASK, 32'h1F, "ALARM_MASK after rst_n");
    reg_check(BIST_RESULT, 0, "BIST_RESULT after rst_n");
    reg_check(MEM_ADDR, 0, "MEM_ADDR after rst_n");
    reg_check(MEM_WDATA, 0, "MEM_WDATA after rst_n");
    reg_check(MEM_RDATA, 0, "MEM_RDATA after rst_n");
    reg_check(MEM_COMMAND, 0, "MEM_COMMAND after rst_n");
    reg_check(7'h06, 0, "undefined address after rst_n");
    reg_read_quiet(ALARM, data);
    expect_equal(data, 0, "ALARM after rst_n");
    wait_init_done();
    foreach (gain_pixels[i])
      memory_check(MEM_GAIN, gain_columns[i], gain_pixels[i]);
    memory_check(MEM_INTEGRATOR, gain_columns[0], gain_pixels[0]);
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, quiet_late_count, "LATE_COUNT after rst_n");

    // Memory reads as soon as the pins allow after rst_n. MEM_ADDR resets to the gain of column 0, pixel 0,
    // so the first transaction can start a read of it. The fill is over long before its edge 48, so the
    // reads must return the filled gain and the Walsh row, not what was there before the reset.
    urandom_traffic(3);
    memory_write(MEM_GAIN, 0, 0, {16'(random_range(1, 600)), 16'(random_range(1, 3000))});
    code_row = random_range(1, 63);
    value = walsh_row(code_row) >> 32;
    memory_write(MEM_CODE, 1, code_row, ~value);
    reset_pulse();
    release_time = $realtime;
    spi_timed = 0;
    reg_write(MEM_COMMAND, 1);
    spi_timed = 1;
    first_command = (spi_edge_time[48] - release_time) / clk_period;
    memory_wait();
    reg_check(MEM_RDATA, 0, "gain read in the first transaction after rst_n");
    reg_write(MEM_ADDR, {20'h0, 8'(code_row), 2'd1, 2'(MEM_CODE)});
    reg_write(MEM_COMMAND, 1);
    memory_wait();
    reg_check(MEM_RDATA, value, "code row read after rst_n");
    $display("first memory command %0.1f cycles after the rise of rst_n", first_command);

    // receiver reset alone, in traffic
    reg_write(DAC_SHIFT, 1);
    setup_loop(2, 2000, 600, 1);
    wait_dwells(2);
    reg_write_at(CONTROL, 3, 172, 200);
    wait_dwells(1);
    reg_write_at(CONTROL, 1, 172, 200);
    wait_dwells(3);
    reg_read_quiet(ALARM, data);
    expect_equal(data, quiet_alarm, "ALARM after rx_reset");
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, quiet_late_count, "LATE_COUNT after rx_reset");
    check_count++;
    if (model_late_count < 2)
      error("bench: rx_reset gave fewer than two late dwells in the model");
    reg_write(ALARM, 32'h1F);

    // clear_integrators alone under the running loop, from a random start state, with an integrator write
    // as the next transaction. The port lets that write land no earlier than two access windows after the
    // clearing sweep, and the loop then runs on the written value.
    urandom_traffic(4);
    pick = random_range(0, gain_pixels.size() - 1);
    value = 32'(random_range(-(1 << 26), 1 << 26));
    reg_write(MEM_ADDR, {20'h0, 8'(gain_pixels[pick]), 2'(gain_columns[pick]), 2'(MEM_INTEGRATOR)});
    reg_write(MEM_WDATA, value);
    reg_write(COMMAND, 1);
    grid_position(spi_edge_time[48], index, t);
    reg_write(MEM_COMMAND, 2);
    check_count++;
    if (memory_command_dwell <= index + 1)
      error("bench: integrator write after clear_integrators came before the clearing sweep");
    memory_wait();
    memory_check(MEM_INTEGRATOR, gain_columns[pick], gain_pixels[pick]);
    pick = (pick + 1) % gain_pixels.size();
    memory_check(MEM_INTEGRATOR, gain_columns[pick], gain_pixels[pick]);
    reg_read(STATUS, data);
    expect_equal(data[3], 0, "STATUS clear_pending after the clearing sweep");
    wait_dwells(3);

    // spi_cs_n high in mid-transaction
    begin
      int lengths [4] = '{random_range(1, 46), 47, 9, 33};
      foreach (lengths[i]) begin
        spi_frame(1, 7'h09, random32(), unused, lengths[i]);
        reg_check(7'h09, shadow[7'h09], "LOCK_POINT1 after a cut write");
      end
      spi_frame(1, CONTROL, 0, unused, 47);
      spi_frame(0, ID, 0, data, 20);
      reg_check(ID, 32'h4B43_4D07, "ID after a cut read");
      wait_dwells(2);
    end

    // rst_n pulse during a write; the rest of it is ignored and the next transaction works
    fork
      spi_frame(1, 7'h0B, 32'h0000_1234, unused, 48);
      begin
        repeat (20) @(posedge spi_sclk);
        #20;
        reset_pulse();
      end
    join
    reg_check(7'h0B, 0, "LOCK_POINT3 after rst_n during its write");
    reg_check(ID, 32'h4B43_4D07, "ID after rst_n during a transaction");
    wait_init_done();
    fork
      spi_frame(1, CONTROL, 32'h1, unused, 48);
      begin
        repeat (44) @(posedge spi_sclk);
        #70;
        reset_pulse();
      end
    join
    reg_check(CONTROL, 0, "CONTROL after rst_n during its write");
    wait_dwells(3);

    // all resets together
    wait_init_done();
    reg_write(7'h08, 32'h0000_0777);
    reg_write(CONTROL, 3);
    wait_dwells(1);
    fork
      spi_frame(1, 7'h08, 32'h0000_0555, unused, 30);
      begin
        repeat (29) @(posedge spi_sclk);
        #60;
        reset_pulse();
      end
    join
    reg_check(CONTROL, 0, "CONTROL after all resets");
    reg_check(7'h08, 0, "LOCK_POINT0 after all resets");
    wait_init_done();
    wait_dwells(3);
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, 0, "LATE_COUNT after all resets");

    // rst_n released in each core cycle of a receiver word
    for (int i = 0; i < 16; i++) begin
      real release_at;
      real boundary;
      boundary = adc_recent_last_bit;
      while (boundary < $realtime + 300.0)
        boundary += 8.0 * dco_period;
      release_at = boundary + i * clk_period + (i % 5) * 0.9;
      wait_until(release_at - 32.0 * clk_period - (i % 3) * 3.0);
      rst_n = 0;
      wait_until(release_at);
      rst_n = 1;
      wait_grid();
      wait_init_done();
      memory_write(MEM_GAIN, i % 4, random_range(0, 63), {2'b0, 14'(random_range(200, 900)), 2'b0,
                   14'(random_range(500, 3000))});
      reg_write(DAC_SHIFT, 0);
      reg_write(CONTROL, 1);
      wait_dwells(3);
      reg_read_quiet(LATE_COUNT, data);
      expect_equal(data, 0, $sformatf("LATE_COUNT after release %0d", i));
    end
    wait_dwells(1);
  endtask

  // RESETS IN EACH CYCLE OF A CROSSING
  // rst_n at its minimum with a transaction in flight. The rst_n pulse starts `offset` ns after rising edge
  // `edge_number`. Together, spi_cs_n rises at the same instant for its minimum and the next transaction
  // starts as rst_n rises. MEM_WDATA holds a value that the reset must clear. A pulse within the address
  // bits of a write to MEM_WDATA leaves the remainder of the address pointing at MEM_WDATA or CONTROL,
  // so a remainder that was not ignored would show there.
  task automatic spi_reset_point(bit write, int edge_number, real offset, bit together, string where);
    bit [31:0] unused;
    bit [31:0] value;
    wait_grid();
    if ($urandom_range(1))
      urandom_traffic(1);
    reg_write(MEM_WDATA, $urandom | 32'h1);
    spi_high = together ? 200.0 : 0.0;
    fork
      spi_frame(write, MEM_WDATA, $urandom | 32'h3, unused, together ? edge_number : 48, 0, together ? offset : -1.0);
      begin
        repeat (edge_number) @(posedge spi_sclk);
        #(offset);
        reset_pulse();
      end
    join
    spi_high = 0.0;
    reg_check(MEM_WDATA, 0, $sformatf("MEM_WDATA after rst_n %s", where));
    reg_check(CONTROL, 0, $sformatf("CONTROL after rst_n %s", where));
    value = $urandom;
    reg_write(MEM_WDATA, value);
    reg_check(MEM_WDATA, value, $sformatf("MEM_WDATA written after rst_n %s", where));
  endtask

  task automatic run_reset_sweep();
    bit [31:0] data;
    bit [31:0] unused;
    longint late_before;
    int index;
    real t;
    start_watchdog(1.2e7);
    random_adc(250.0);
    power_on_reset(300.0);
    wait_grid();
    wait_init_done();
    reg_write(DAC_SHIFT, 2);
    setup_loop(1, 2000, 600, 1);

    // spi_cs_n alone at its minimum, rising in each core cycle after the read toggle of edge 8 (within the
    // 50 ns that the pins allow), with the next transaction as soon as it may start
    for (int i = 0; i < 7; i++) begin
      bit [31:0] value;
      urandom_traffic(1);
      spi_high = 200.0;
      spi_frame(i % 2, 7'h09, $urandom, unused, 8, 0, 1.0 + i * clk_period);
      reg_check(7'h09, shadow[7'h09], $sformatf("LOCK_POINT1 at once after spi_cs_n rose %0d cycles after edge 8", i));
      spi_high = 0.0;
      value = $urandom;
      reg_write(MEM_WDATA, value);
      reg_check(MEM_WDATA, value, "MEM_WDATA after a transaction cut after edge 8");
    end
    spi_high = 0.0;

    // rst_n in the address bits of a write, in each core cycle after the read toggle, around the read-back
    // at edge 16 and after the write toggle of edge 48, alone and together with spi_cs_n
    for (int j = 1; j < 8; j++)
      spi_reset_point(1, j, 1.0 + (j % 4) * clk_period, 0, $sformatf("after edge %0d of a write", j));
    for (int i = 0; i < 8; i++) begin
      spi_reset_point(i % 2, 8, 1.0 + i * clk_period, 0, $sformatf("%0d cycles after edge 8", i));
      if (i < 7)
        spi_reset_point(i % 2, 8, 1.0 + i * clk_period, 1, $sformatf("and spi_cs_n %0d cycles after edge 8", i));
    end
    for (int i = 0; i < 3; i++)
      spi_reset_point(0, 15, 99.0 - i * clk_period, 0, $sformatf("%0d cycles before edge 16 of a read", i));
    spi_reset_point(0, 16, 1.0, 0, "just after edge 16 of a read");
    for (int i = 0; i < 8; i++)
      spi_reset_point(1, 48, 1.0 + i * clk_period, 0, $sformatf("%0d cycles after edge 48 of a write", i));

    // All resets together at their minimum from a random start state: rx_reset set, a clear pending, and a
    // transaction cut by spi_cs_n as rst_n falls. The next transaction starts as rst_n rises.
    wait_init_done();
    setup_loop(1, 2000, 600, 1);
    for (int k = 0; k < 3; k++) begin
      int edges;
      real offset;
      real fall_time;
      real clear_time;
      urandom_traffic(2);
      reg_write(CONTROL, 3);
      reg_write(COMMAND, 1);
      grid_position(spi_edge_time[48], index, t);
      clear_time = dwell_start_time(index + 1) + 150.0 * clk_period;
      edges = int'($urandom_range(8, 1));
      offset = 1.0 + $urandom_range(48);
      spi_high = 200.0;
      fork
        spi_frame(1, 7'h0A, $urandom, unused, edges, 0, offset);
        begin
          repeat (edges) @(posedge spi_sclk);
          #(offset);
          fall_time = $realtime;
          reset_pulse();
        end
      join
      spi_high = 0.0;
      reg_read(STATUS, data);
      expect_equal(data[3:1], 0, "STATUS clear_pending, stream_busy and bist_busy after all resets");
      reg_check(CONTROL, 0, "CONTROL after all resets");
      reg_check(7'h0A, 0, "LOCK_POINT2 after all resets");
      check_count++;
      if (fall_time > clear_time)
        error("bench: rst_n came after the clearing sweep had started");
      wait_grid();
      wait_init_done();
      memory_check(MEM_INTEGRATOR, gain_columns[0], gain_pixels[0]);
      memory_write(MEM_GAIN, gain_columns[0], gain_pixels[0], {2'b0, 14'(random_range(200, 600)), 2'b0,
                   14'(random_range(500, 2000))});
      reg_write(CONTROL, 1);
      wait_dwells(3);
      reg_read_quiet(LATE_COUNT, data);
      expect_equal(data, 0, "LATE_COUNT after all resets");
    end

    // rst_n at its minimum, falling in each core cycle of a receiver word, so in every stage of the FIFO
    // pointer crossing, with a transaction at once and the loop run again
    for (int i = 0; i < 16; i++) begin
      real boundary;
      urandom_traffic(1);
      boundary = adc_recent_last_bit;
      while (boundary < $realtime + 100.0)
        boundary += 8.0 * dco_period;
      wait_until(boundary + i * clk_period + 0.4 + (i % 4) * 1.5);
      reset_pulse();
      reg_check(DAC_SHIFT, 6, $sformatf("DAC_SHIFT at once after rst_n %0d cycles into a word", i));
      wait_grid();
      wait_init_done();
      memory_write(MEM_GAIN, i % 4, random_range(0, 63), {2'b0, 14'(random_range(200, 900)), 2'b0,
                   14'(random_range(500, 3000))});
      reg_write(DAC_SHIFT, i % 3);
      reg_write(CONTROL, 1);
      wait_dwells(3);
      reg_read_quiet(LATE_COUNT, data);
      expect_equal(data, 0, $sformatf("LATE_COUNT after rst_n %0d cycles into a word", i));
    end

    // rx_reset at its minimum, two back-to-back writes, set and cleared in each core cycle of a receiver word.
    // The dwell in which it is set keeps its words, the next three are late, and the one after is checked.
    setup_loop(1, 2000, 600, 1);
    for (int i = 0; i < 16; i++) begin
      urandom_traffic(1);
      late_before = model_late_count;
      reg_write_at(CONTROL, 3, 200 + i, 200 + i);
      spi_timed = 0;
      reg_write(CONTROL, 1);
      spi_timed = 1;
      grid_position(spi_edge_time[48], index, t);
      check_count++;
      if (t < 20.0 || t > 200.0)
        error($sformatf("bench: rx_reset cleared at t = %0.1f", t));
      wait_dwells(2);
      reg_read_quiet(LATE_COUNT, data);
      expect_equal(data, quiet_late_count, $sformatf("LATE_COUNT after rx_reset %0d", i));
      expect_equal(model_late_count - late_before, 3, $sformatf("late dwells of rx_reset %0d", i));
    end
    reg_read_quiet(ALARM, data);
    expect_equal(data, quiet_alarm, "ALARM after the rx_reset sweep");
    release_sweep();
    wait_dwells(1);
  endtask

  // RECEIVER RELEASE IN EACH SAMPLE OF A WORD
  // rx_reset is set at t = 200 and cleared at t = 20 to 59 of a later dwell, with S = 2 and N = 1. The ADC
  // places word 0 so that the receiver's first sample is its sample `position`, or the idle sample before
  // it for position -1, then sends four idle samples and words 1 to 3. The dwell averages word 3, or word 2
  // where the receiver has seen the rise of word 0. Positions -1 and 0 differ only in that rise, so
  // together they also hold the bench's placement of the first sample to the edge. Three pixels a column
  // with Kp = 4095 and DAC_SHIFT = 0 make every column's DAC word show which word was averaged. Every other
  // gain is cleared and Ki is 0, so that a wrong error leaves the integrators as they were and every
  // release is judged on its own.
  task automatic release_sweep();
    bit [31:0] data;
    bit [31:0] unused;
    bit chosen [4][64];
    int checks_before;
    reg_write(AVERAGE, 32'h02);
    reg_write(DAC_SHIFT, 0);
    foreach (gain_pixels[i])
      for (int j = 0; j < 3; j++)
        chosen[gain_columns[i]][(gain_pixels[i] + 21 * j) % 64] = 1;
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < 64; p++)
        if (chosen[c][p])
          memory_write(MEM_GAIN, c, p, {16'd0, 16'd4095});
        else if (model_kp[c][p] != 0 || model_ki[c][p] != 0)
          memory_write(MEM_GAIN, c, p, 0);
    checks_before = release_checks;

    for (int position = -1; position < 8; position++) begin
      real edge48;
      real commit;
      longint rise;
      int target;
      int index;
      real t;
      string where;

      // words 0 to 3, at least 128 apart in every column
      for (int w = 0; w < 4; w++)
        for (int c = 0; c < 4; c++) begin
          int value;
          bit apart;
          do begin
            value = adc_center[c] + random_range(-1500, 1500);
            apart = 1;
            for (int v = 0; v < w; v++)
              if (value - signed16(script_values[v][16*c +: 16]) < 128
                  && signed16(script_values[v][16*c +: 16]) - value < 128)
                apart = 0;
          end while (!apart);
          script_values[w][16*c +: 16] = 16'(value);
        end

      reg_write_at(CONTROL, 3, 200, 200);

      // edge 48 in the middle of cycle t = 20 to 59, and its commit 1.5 ns clear of adc_dco
      target = random_range(20, 58);
      grid_position($realtime + spi_setup + 4700.0, index, t);
      if (t > target + 0.5)
        index++;
      edge48 = dwell_start_time(index) + (target + 0.5) * clk_period;
      commit = edge48 + 2.5 * clk_period;
      rise = dco_rise_after(commit);
      if (dco_rise_at(rise) - commit < 1.5 || commit - dco_rise_at(rise - 1) < 1.5) begin
        edge48 += clk_period;
        commit += clk_period;
        rise = dco_rise_after(commit);
      end

      // word 0 launched so that its sample `position` is taken by the third adc_dco rise after the commit
      script_launch = rise + 1 - position;
      script_armed = 1;
      wait_until(edge48 - spi_setup - 4700.0);
      spi_timed = 0;
      spi_frame(1, CONTROL, 1, unused, 48, 1);
      spi_timed = 1;
      where = position < 0 ? "the sample before a word" : $sformatf("sample %0d of a word", position);
      check_count++;
      if (!release_known || !release_placed || release_first != rise + 2) begin
        error($sformatf("bench: receiver release at %s not placed", where));
        continue;
      end

      // the dwell of the release, judged at the next load
      while (dwell_count <= release_dwell)
        @(load_event);
      check_count++;
      if (!release_judged)
        error($sformatf("bench: dwell %0d after the receiver release at %s not compared", release_dwell, where));
      else if (!release_matched)
        error($sformatf("dwell %0d: DAC words differ from the model after the receiver release at %s", release_dwell,
                        where));
    end

    wait_dwells(2);
    expect_equal(release_checks - checks_before, 9, "bench: dwells checked after a placed receiver release");
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, quiet_late_count, "LATE_COUNT after the receiver releases");
    $display("receiver released at the sample before a word and at each of its eight samples: %0d dwells checked",
             release_checks - checks_before);
  endtask

  // ADC PHASE
  // Every column carries its own ramp over the free-running word sequence, and the one pixel with gains in
  // each column moves its DAC word for any change of e of 400 or more. The lock points sit 11000 from the
  // ramp's base, beyond the 8750 that a window average can reach, so e is never near 0.
  task automatic run_phase();
    bit [31:0] data;
    int stop_dwell;
    int sweep_end;
    longint late_before;
    if ($test$plusargs("latency")) begin
      run_adc_latency();
      return;
    end
    start_watchdog(4.0e6);
    set_dco_offset(-3900.0);
    dco_phase = 0.5 + (random32() % 1400) / 100.0;
    adc_launch = 0.5 + (random32() % 890) / 100.0;
    adc_mode = ADC_FREE;
    adc_source = SOURCE_RAMP;
    for (int c = 0; c < 4; c++) begin
      ramp_base[c] = random_range(-6000, 6000);
      ramp_step[c] = random_range(400, 700) * (random32() % 2 == 1 ? 1 : -1);
    end
    power_on_reset(300.0);
    wait_grid();
    wait_init_done();
    reg_write(DAC_SHIFT, 1);
    for (int c = 0; c < 4; c++) begin
      int p;
      p = random_range(1, 63);
      memory_write(MEM_GAIN, c, p, {16'(random_range(100, 400)), 16'(random_range(2000, 3000))});
      memory_write(MEM_INTEGRATOR, c, p, 32'(random_range(-(1 << 25), 1 << 25)));
      reg_write(7'(LOCK_POINT0 + c), 32'(ramp_base[c] + (random32() % 2 == 1 ? 11000 : -11000)));
    end
    reg_write(CONTROL, 1);

    // a slow ADC, then a fast one, walks the word phase over every position, past t = 0 twice
    wait_dwells(1);
    foreach (phase_bins[i])
      phase_bins[i] = 0;
    wait_dwells(24);
    set_dco_offset(3900.0);
    wait_dwells(24);
    for (int i = 0; i < 16; i++) begin
      check_count++;
      if (!phase_bins[i])
        error($sformatf("ADC word phase %0d not reached", i));
    end
    check_count++;
    if (ramp_start_near < 4 || ramp_start_split < 2)
      error($sformatf("bench: %0d dwells with the first word near t = 0, %0d of them open", ramp_start_near,
                      ramp_start_split));
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, 0, "LATE_COUNT over all phases");
    reg_read_quiet(ALARM, data);
    expect_equal(data[0], 0, "ALARM late bit over all phases");

    // S written as 0, then as 1, acts as 2
    reg_write(AVERAGE, 32'h30);
    wait_dwells(8);
    reg_write(AVERAGE, 32'h31);
    wait_dwells(8);
    reg_write(AVERAGE, 32'h32);
    wait_dwells(1);
    check_count++;
    if (ramp_settle_low < 14)
      error($sformatf("bench: %0d dwells checked with S below 2", ramp_settle_low));
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, 0, "LATE_COUNT with S below 2");

    // S = 3 and N = 8 put the last averaged word near t = 166, and 2000 ppm steps it by half a cycle a
    // dwell. Only the late bit drives the alarm pin, which is checked every dwell, and it is cleared
    // after each read that shows it.
    reg_write(ALARM_MASK, 32'h1);
    set_dco_offset(2000.0);
    reg_write(AVERAGE, 32'h33);
    sweep_end = dwell_count + 40;
    while (dwell_count < sweep_end) begin
      reg_read_quiet(LATE_COUNT, data);
      expect_equal(data, quiet_late_count, "LATE_COUNT in the late sweep");
      reg_read_quiet(ALARM, data);
      expect_equal(data, quiet_alarm, "ALARM in the late sweep");
      if (data[0])
        reg_write(ALARM, 32'h1);
    end
    reg_write(AVERAGE, 32'h32);
    wait_dwells(1);
    for (int i = 4; i <= 12; i++) begin
      check_count++;
      if (ramp_end_near[i] == 0)
        error($sformatf("bench: no dwell with the last averaged word leaving at t = %0d", 157 + i));
    end
    check_count++;
    if (ramp_late < 8 || ramp_end_split < 2)
      error($sformatf("bench: %0d late dwells and %0d open ones in the late sweep", ramp_late, ramp_end_split));
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, quiet_late_count, "LATE_COUNT after the late sweep");
    reg_write(ALARM, 32'h1F);
    reg_write(ALARM_MASK, 32'h1F);

    // stopped ADC clock: late dwells with held integrators, then recovery
    set_dco_offset(0.0);
    wait_dwell_time(200);
    late_before = model_late_count;
    stop_dwell = dwell_count;
    late_override[stop_dwell] = 0;
    for (int d = 1; d <= 3; d++)
      late_override[stop_dwell + d] = 1;
    late_override[stop_dwell + 4] = 0;
    dco_running = 0;
    wait_dwells(3);
    wait_dwell_time(200);
    dco_running = 1;
    wait_dwells(3);
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, quiet_late_count, "LATE_COUNT after the stopped ADC");
    expect_equal(model_late_count - late_before, 3, "late dwells of the stopped ADC");
    reg_read_quiet(ALARM, data);
    expect_equal(data, quiet_alarm, "ALARM after the stopped ADC");
    expect_equal(data[0], 1, "ALARM late bit after the stopped ADC");
    reg_write(ALARM, 32'h1);
    reg_read_quiet(ALARM, data);
    expect_equal(data, quiet_alarm, "ALARM after clearing the late bit");
    wait_dwells(2);
    $display("ramp dwells %0d: first word near t = 0 in %0d (%0d open), S below 2 in %0d, late %0d (%0d open)",
             ramp_dwells, ramp_start_near, ramp_start_split, ramp_settle_low, ramp_late, ramp_end_split);
    for (int i = 0; i < 16; i++)
      if (ramp_end_near[i] > 0)
        $display("last averaged word at t = %0d: %0d dwells, %0d late", 157 + i, ramp_end_near[i], ramp_end_late[i]);
    $display("late dwells %0d, loop latency worst %0d", late_seen_dwells, loop_cycles_max);
  endtask

  // ADC CONVERSION LATENCY
  // The ramp of the phase run, with a level that flips at every load, under an ADC that runs 3900 ppm slow,
  // so the first averaged word passes every position in about 16 dwells. A slow ADC is taken because a fast
  // one shortens the time from the first counted word's first bit back to t = 0 by 16 (S - 1) ppm.
  // The lock points sit 12500 from the ramp's base, beyond the 11150 that a window average and its level
  // can reach.
  task automatic latency_phase(int settle, int log_count, int cycles, int rule, int dwells);
    bit [31:0] data;
    latency_rule = LATENCY_OFF;
    adc_latency = cycles * clk_period;
    wait_dwells(2);
    latency_dwells = 0;
    latency_stale_dwells = 0;
    latency_near = 0;
    latency_earliest = 1.0e9;
    foreach (phase_bins[i])
      phase_bins[i] = 0;
    latency_rule = rule;
    wait_dwells(dwells);
    latency_rule = LATENCY_OFF;
    for (int i = 0; i < 16; i++) begin
      check_count++;
      if (!phase_bins[i])
        error($sformatf("ADC word phase %0d not reached at a latency of %0d cycles", i, cycles));
    end
    check_count++;
    if (latency_dwells < dwells - 4)
      error($sformatf("bench: %0d of %0d dwells checked at a latency of %0d cycles", latency_dwells, dwells, cycles));
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, 0, $sformatf("LATE_COUNT at a latency of %0d cycles", cycles));
    $display("S %0d, N %0d, latency %0d cycles: %0d dwells, %0d with a word sampled before the load, first averaged word sampled %0.2f cycles after t = 0 at the earliest (%0d within 1.1)",
             settle, 1 << log_count, cycles, latency_dwells, latency_stale_dwells, latency_earliest, latency_near);
  endtask

  task automatic run_adc_latency();
    int cycles;
    if (!$value$plusargs("latency_cycles=%d", cycles))
      cycles = 16 * 2 - 19;
    start_watchdog(4.0e6);
    set_dco_offset(-3900.0);
    dco_phase = 0.5 + (random32() % 1400) / 100.0;
    adc_launch = 0.5 + (random32() % 890) / 100.0;
    adc_mode = ADC_FREE;
    adc_source = SOURCE_RAMP;
    for (int c = 0; c < 4; c++) begin
      ramp_base[c] = random_range(-6000, 6000);
      ramp_step[c] = random_range(400, 700) * (random32() % 2 == 1 ? 1 : -1);
      adc_step[c] = random_range(2000, 2400) * (random32() % 2 == 1 ? 1 : -1);
    end
    power_on_reset(300.0);
    wait_grid();
    wait_init_done();
    reg_write(DAC_SHIFT, 1);
    for (int c = 0; c < 4; c++) begin
      int p;
      p = random_range(1, 63);
      memory_write(MEM_GAIN, c, p, {16'(random_range(100, 400)), 16'(random_range(2000, 3000))});
      memory_write(MEM_INTEGRATOR, c, p, 32'(random_range(-(1 << 25), 1 << 25)));
      reg_write(7'(LOCK_POINT0 + c), 32'(ramp_base[c] + (random32() % 2 == 1 ? 12500 : -12500)));
    end
    reg_write(CONTROL, 1);

    // S = 2 at 16 S - 19 cycles from sample to capture edge, the earliest averaged sample at t = 0: none precedes the load
    latency_phase(2, 3, cycles, LATENCY_HELD, 34);
    check_count++;
    if (latency_near < 2)
      error($sformatf("bench: the first averaged word came within 1.1 cycles of t = 0 in %0d dwells", latency_near));

    // eight cycles more: in about half the dwells the first averaged word is a sample from before the load,
    // which the chip averages as it stands
    latency_phase(2, 3, 21, LATENCY_BROKEN, 34);
    check_count++;
    if (latency_stale_dwells < 8)
      error($sformatf("bench: %0d dwells averaged a word sampled before the load", latency_stale_dwells));

    // S = 3 with N = 4 covers 29 cycles
    reg_write(AVERAGE, 32'h23);
    latency_phase(3, 2, 29, LATENCY_HELD, 34);
    check_count++;
    if (latency_near < 2)
      error($sformatf("bench: the first averaged word came within 1.1 cycles of t = 0 in %0d dwells", latency_near));
    $display("late dwells %0d, loop latency worst %0d", late_seen_dwells, loop_cycles_max);
  endtask

  // FRAME SYNC
  task automatic run_frame_sync();
    bit [31:0] data;
    bit [31:0] status_first;
    int row_then;
    int frames_first;
    int frames_then;
    int streams_before;
    int first_dwell;
    int edge_dwell;
    int edge_row;
    start_watchdog(5.0e6);
    random_adc(300.0);

    // held high from power-on: no edge, so row 0 runs once
    power_on_reset(300.0, 0, 1);
    wait_grid();
    first_dwell = dwell_count;
    wait_init_done();
    wait_dwells(3);
    expect_equal(frame_starts, 1, "row_frame_start loads with frame_sync high since power-on");
    expect_equal(row, dwell_count - first_dwell, "row with frame_sync high since power-on");
    frame_sync = 0;
    reg_write(DAC_SHIFT, 1);
    setup_loop(2, 2500, 500, 1);
    status_read(status_first, row_then, frames_first);

    // early in a dwell, in mid-frame
    wait_row_time(5, 40);
    pulse_frame_sync(30.0);
    // two pulses in one dwell are merged
    wait_row_time(10, 20);
    pulse_frame_sync(30.0);
    wait_dwell_time(200);
    pulse_frame_sync(60.0);
    // just before the dwell start, taken there or one dwell later
    wait_row_time(20, 252);
    pulse_frame_sync(20.0);
    wait_dwells(3);
    // in the dwell of row 0
    wait_row_time(0, 100);
    pulse_frame_sync(30.0);
    wait_dwells(2);
    // at row 59: the capture of row 60 is cut short and no stream follows
    streams_before = streams_seen;
    wait_row_time(59, 120);
    pulse_frame_sync(30.0);
    wait_dwells(20);
    expect_equal(streams_seen, streams_before, "streams after a cut capture");
    // at row 62: the capture is complete and streamed
    wait_row_time(62, 180);
    pulse_frame_sync(30.0);
    streams_before = streams_checked;
    wait (streams_checked > streams_before);
    expect_equal(syncs.size(), 0, "frame syncs left pending");
    status_read(data, row_then, frames_then);
    expect_equal(16'(data[31:16] - status_first[31:16]), 16'(frames_then - frames_first), "STATUS frame count");

    // raised under a reset of minimum length in mid-frame
    wait_row_time(30, 100);
    rst_n = 0;
    #(10.0);
    frame_sync = 1;
    #(32.0 * clk_period - 10.0);
    rst_n = 1;
    wait_grid();
    wait_dwells(5);
    expect_equal(frame_starts, 1, "row_frame_start loads with frame_sync high since the reset");
    expect_equal(row, 5, "row five dwells after the first load");
    status_read(data, row_then, frames_then);
    expect_equal(data[31:16], 0, "STATUS frame count with frame_sync high since the reset");

    // a fall is no edge either
    wait_row_time(12, 60);
    frame_sync = 0;
    wait_dwells(3);
    expect_equal(frame_starts, 1, "row_frame_start loads after frame_sync fell");

    // the first rising edge after the reset is taken at the end of its dwell, and the load after
    // that starts row 0
    wait_row_time(18, 100);
    edge_dwell = dwell_count;
    edge_row = row;
    note_sync_pulse($realtime);
    frame_sync = 1;
    wait_dwells(1);
    expect_equal(row, edge_row + 1, "row of the dwell after the frame_sync edge");
    wait_dwells(1);
    expect_equal(dwell_count - edge_dwell, 2, "dwells from the frame_sync edge to row 0");
    expect_equal(row, 0, "row two loads after the frame_sync edge");
    expect_equal(frame_starts, 2, "row_frame_start loads after the first frame_sync edge");
    frame_sync = 0;
    status_read(data, row_then, frames_then);
    expect_equal(data[31:16], 1, "STATUS frame count after the first frame_sync edge");
    expect_equal(syncs.size(), 0, "frame syncs left pending after the reset");
    $display("frame syncs taken %0d, streams %0d", syncs_taken, streams_checked);
  endtask

  // SCAN TEST MODE
  // The receiver can run on clk while test_mode is 1, so adc_dco is made identical to clk and the
  // words are launched after its rising edges. The SPI port is left idle.
  task automatic run_test_mode();
    bit [31:0] data;
    start_watchdog(1.0e6);
    dco_period = clk_period;
    dco_phase = clk_period / 2.0;
    adc_launch = 1.0 + (random32() % 400) / 100.0;
    adc_mode = ADC_FREE;
    adc_source = SOURCE_CONSTANT;
    for (int c = 0; c < 4; c++)
      adc_constant[16*c +: 16] = 16'(random_range(-8000, 8000));
    power_on_reset(300.0, 1);
    wait_grid();
    wait_dwells(6);

    // rst_n at its minimum in mid-traffic, again released on a falling clk
    wait_cycles(random_range(0, 255));
    @(negedge clk);
    reset_pulse();
    wait_grid();
    wait_dwells(6);
    check_count++;
    if (alarm !== 1'b0)
      error("alarm pin high in test mode with a running ADC");

    // Scan shift with 0 on every scan input. Once the longest chain (1,206 flops) has been shifted
    // through, every scan output stays 0. The other outputs carry chain bits, so they are not judged.
    judging = 0;
    dco_running = 0;
    wait_cycles(4);
    adc_data = 0;
    set_scan_en(1);
    repeat (SCAN_FLUSH) @(negedge clk);
    begin
      int nonzero;
      nonzero = 0;
      for (int i = 0; i < 200; i++) begin
        @(negedge clk);
        check_count++;
        if (sci_data !== 4'h0) begin
          nonzero++;
          if (nonzero <= 4)
            error($sformatf("sci_data 0x%0h in scan shift, %0d cycles after the flush", sci_data, i));
        end
      end
    end
    set_scan_en(0);

    // back to functional mode under rst_n, one capture edge later
    repeat (2) @(negedge clk);
    rst_n = 0;
    test_mode = 0;
    scan_capture = 0;
    set_dco_offset(150.0);
    #1;
    judging = 1;
    dco_running = 1;
    #(32.0 * clk_period - 1.0);
    rst_n = 1;
    wait_grid();
    reg_check(ID, 32'h4B43_4D07, "ID after test mode");
    reg_check(DAC_SHIFT, 6, "DAC_SHIFT after test mode");
    wait_dwells(3);
    reg_read_quiet(LATE_COUNT, data);
    expect_equal(data, 0, "LATE_COUNT after test mode");
  endtask
