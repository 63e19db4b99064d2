  // DWELL GRID AS SEEN AT THE PINS
  bit          judging = 0;                  // outputs are judged once the first reset has acted
  bit          grid_known = 0;
  longint      t0_cycle = 0;
  real         t0_time = 0.0;
  int          dwell_count = 0;
  int          row = 0;
  bit          first_load_due = 0;
  longint      reset_rise_cycle = 0;
  longint      dwell_length_min = 1 << 30;
  longint      dwell_length_max = 0;
  int          loop_cycles_max = 0;
  int          loop_dwells = 0;
  int          frame_starts = 0;
  event        load_event;

  // DAC BUS
  bit [12:0]   dac_bus_previous = 0;
  bit          dac_clk_previous = 0;
  bit          sample_valid = 0;
  real         cycle_time_previous = 0.0;
  real         dac_bus_change = 0.0;
  int          byte_count = 0;
  int          byte_t [8];
  bit [1:0]    byte_addr [8];
  bit [7:0]    byte_value [8];
  real         byte_time [8];
  bit          bytes_bad = 0;
  bit          quiet_reported = 0;
  bit [7:0]    dac_data_unjudged = 0;       // pins held by a planted fault, judged by the fault bench alone
  int          sent_dwell [64];              // last 64 dwells, at d % 64
  bit          sent_complete [64];
  bit [63:0]   sent_words [64];

  // SCIENCE STREAM
  // With test_mode at 1 sci_data carries the scan chains, so only sci_frame is judged then.
  bit          scan_capture = 0;
  wire  [3:0]  sci_data_seen = scan_capture ? 4'h0 : sci_data;
  bit [4:0]    sci_previous = 0;
  bit          sci_clk_previous = 0;
  real         sci_change = 0.0;
  bit          stream_active = 0;
  int          stream_nibbles = 0;
  int          stream_start_dwell = 0;
  bit [31:0]   stream_words [256];
  bit [31:0]   stream_compare [256];
  bit          stream_compare_known = 0;
  int          streams_seen = 0;
  int          streams_checked = 0;
  real         stream_end_time = 0.0;
  real         stream_start_time = 0.0;

  // ALARM PIN
  bit          alarm_checking = 1;
  int          alarm_checks = 0;

  // FRAME SYNC PULSES
  // A pulse is taken at the first dwell start after it has been synchronized. A pulse close before a
  // dwell start may be taken there or at the next one.
  typedef struct {
    int        maybe_dwell;
    int        sure_dwell;
  } sync_t;
  sync_t       syncs [$];
  int          syncs_taken = 0;

  always @(dac_data or dac_addr or dac_load or row_advance or row_frame_start)
    dac_bus_change = $realtime;

  always @(sci_data_seen or sci_frame)
    sci_change = $realtime;

  // OUTPUT SETUP AT THE FORWARDED CLOCKS
  always @(posedge dac_clk)
    if (judging && rst_n && $realtime - dac_bus_change < 6.5)
      error($sformatf("DAC bus changed %0.3f ns before the rising dac_clk", $realtime - dac_bus_change));

  always @(posedge sci_clk)
    if (judging && rst_n && $realtime - sci_change < 6.5)
      error($sformatf("science outputs changed %0.3f ns before the rising sci_clk", $realtime - sci_change));

  // RESET EDGES
  always @(negedge rst_n)
    reset_seen();

  function automatic void reset_seen();
    grid_known = 0;
    first_load_due = 0;
    byte_count = 0;
    stream_active = 0;
    syncs.delete();
    frame_starts = 0;
    model_reset();
    adc_reset_seen();
  endfunction

  // In test mode every SRAM is idle, so the DAC and science words built from
  // the macro outputs are not defined, and the model is not trusted until
  // the next reset without it.
  always @(posedge rst_n) begin
    first_load_due = 1;
    reset_rise_cycle = cycle;
    if (test_mode)
      model_trusted = 0;
  end

  function automatic int dwell_time_now();
    return int'(cycle - t0_cycle);
  endfunction

  // position of a time on the dwell grid
  function automatic void grid_position(real at, output int index, output real t);
    real offset;
    int whole;
    offset = (at - t0_time) / clk_period;
    whole = int'($floor(offset / DWELL));
    index = dwell_count + whole;
    t = offset - whole * DWELL;
  endfunction

  function automatic real dwell_start_time(int index);
    return t0_time + real'(index - dwell_count) * DWELL * clk_period;
  endfunction

  // SAMPLES AT THE FALLING CLK
  // Outputs are launched by rising clk, so a sample in the middle of the cycle sees each launched value.
  always @(negedge clk)
    if (judging)
      monitor_step();

  task automatic monitor_step();
    bit [12:0] bus;
    bit [12:0] judged;
    bus = {dac_load, row_advance, row_frame_start, dac_addr, dac_data};
    judged = ~13'(dac_data_unjudged);
    if (!rst_n) begin
      if ((dac_clk || (bus & judged) != 0 || sci_frame || sci_data_seen != 0) && !quiet_reported) begin
        error("DAC bus or science stream not quiet while rst_n is low");
        quiet_reported = 1;
      end
      sample_valid = 0;
      sci_clk_previous = sci_clk;
      sci_previous = {sci_frame, sci_data_seen};
      return;
    end
    quiet_reported = 0;

    // transfers
    if (sample_valid) begin
      if ((bus & judged) != (dac_bus_previous & judged) && dac_clk)
        error("DAC outputs changed while dac_clk rose");
      if (dac_clk) begin
        if (dac_clk_previous)
          error("dac_clk high for more than one core cycle");
        else
          dac_transfer(dac_bus_previous, cycle - 1, cycle_time_previous);
      end else if (!dac_clk_previous && (dac_bus_previous & judged) != 0)
        error($sformatf("DAC outputs 0x%0h between transfers", dac_bus_previous));
    end
    if (grid_known && cycle - t0_cycle == DWELL + 4)
      error("no load transfer 256 cycles after the previous one");
    if (first_load_due && cycle - reset_rise_cycle == 104)
      error("no load transfer within 100 cycles of the rise of rst_n");

    // alarm pin once a dwell, just after the model has taken the previous dwell
    if (grid_known && dwell_time_now() == 3 && alarm_checking && model_trusted) begin
      alarm_checks++;
      expect_equal(alarm, (model_alarm & model_mask) != 0, $sformatf("alarm pin in dwell %0d", dwell_count));
    end

    science_step();
    dac_bus_previous = bus;
    dac_clk_previous = dac_clk;
    cycle_time_previous = cycle_time;
    sample_valid = 1;
  endtask

  // ONE DAC BUS TRANSFER
  task automatic dac_transfer(bit [12:0] bus, longint start_cycle, real start_time);
    bit load;
    bit advance;
    bit frame_start;
    int new_row;
    load = bus[12];
    advance = bus[11];
    frame_start = bus[10];
    if (!load) begin
      if (advance || frame_start)
        error("row strobe outside a load transfer");
      if (!grid_known || first_load_due) begin
        error("DAC byte before the first load transfer");
        return;
      end
      if (byte_count == 8) begin
        error($sformatf("more than eight bytes in dwell %0d", dwell_count));
        bytes_bad = 1;
        return;
      end
      byte_t[byte_count] = int'(start_cycle - t0_cycle);
      byte_addr[byte_count] = bus[9:8];
      byte_value[byte_count] = bus[7:0];
      byte_time[byte_count] = start_time;
      byte_count++;
      return;
    end

    // load transfer
    check_count++;
    if ((bus[9:0] & ~10'(dac_data_unjudged)) != 0 || !advance)
      error($sformatf("load transfer with address, data or row_advance wrong: 0x%0h", bus));
    if (first_load_due) begin
      if (!frame_start)
        error("first load after reset does not start row 0");
      if (start_cycle - reset_rise_cycle > 100)
        error($sformatf("first load %0d cycles after the rise of rst_n", start_cycle - reset_rise_cycle));
      first_load_due = 0;
      new_row = 0;
    end else begin
      longint length;
      length = start_cycle - t0_cycle;
      if (length != DWELL)
        error($sformatf("dwell of %0d cycles", length));
      if (length < dwell_length_min)
        dwell_length_min = length;
      if (length > dwell_length_max)
        dwell_length_max = length;
      new_row = frame_start ? 0 : (row + 1) % 64;
      if (frame_start && row != 63)
        syncs_taken++;
      check_sync(frame_start);
      finish_dwell(new_row);
    end
    if (frame_start)
      frame_starts++;
    grid_known = 1;
    t0_cycle = start_cycle;
    t0_time = start_time;
    dwell_count++;
    row = new_row;
    byte_count = 0;
    bytes_bad = 0;
    model_start_dwell(dwell_count, row);
    if (stream_due && stream_due_dwell < dwell_count) begin
      error($sformatf("no science stream started in dwell %0d after a complete capture", stream_due_dwell));
      stream_due = 0;
    end
    ->load_event;
  endtask

  // FRAME SYNC BOOKKEEPING
  function automatic void note_sync_pulse(real rise_time);
    sync_t item;
    int index;
    real t;
    grid_position(rise_time, index, t);
    item.sure_dwell = index + 1;
    item.maybe_dwell = index + 1;
    if (t > DWELL - 10)
      item.sure_dwell = index + 2;
    syncs.push_back(item);
  endfunction

  // called at the load that starts dwell dwell_count + 1, which shows whether dwell dwell_count took a sync
  function automatic void check_sync(bit frame_start);
    bit allowed;
    bit required;
    bit taken;
    int ending;
    ending = dwell_count;
    allowed = 0;
    required = 0;
    foreach (syncs[i]) begin
      if (syncs[i].maybe_dwell <= ending)
        allowed = 1;
      if (syncs[i].sure_dwell <= ending)
        required = 1;
    end
    taken = frame_start && row != 63;
    if (row == 63)
      taken = allowed;
    if (taken && !allowed)
      error($sformatf("row_frame_start after row %0d with no frame sync pending", row));
    if (!taken && required)
      error($sformatf("frame sync not taken at the start of dwell %0d", ending));
    if (taken)
      for (int i = syncs.size() - 1; i >= 0; i--)
        if (syncs[i].maybe_dwell <= ending)
          syncs.delete(i);
  endfunction

  // END OF A DWELL
  task automatic finish_dwell(int next_row);
    bit [15:0] words [4];
    bit complete;
    int kind;
    bit compared;
    real start_time;
    start_time = t0_time;
    kind = model_dwell_kind(dwell_count, start_time, start_time + DWELL * clk_period);
    complete = (byte_count == 8) && !bytes_bad;

    // byte order and timing
    for (int i = 0; i < byte_count; i++) begin
      if (byte_addr[i] != 2'(i / 2))
        error($sformatf("dwell %0d byte %0d has address %0d", dwell_count, i, byte_addr[i]));
      if (byte_t[i] != byte_t[0] + 2 * i)
        error($sformatf("dwell %0d byte %0d at t = %0d, not consecutive", dwell_count, i, byte_t[i]));
    end
    if (byte_count > 0 && byte_t[0] % 2 != 0)
      error($sformatf("dwell %0d bytes start on the odd cycle t = %0d", dwell_count, byte_t[0]));
    if (byte_count > 0 && byte_t[byte_count - 1] > DWELL - 2)
      error($sformatf("dwell %0d last byte at t = %0d", dwell_count, byte_t[byte_count - 1]));
    if (kind == KIND_NORMAL && byte_count != 8)
      error($sformatf("dwell %0d (row %0d) sent %0d bytes", dwell_count, row, byte_count));
    if (kind == KIND_NONE && byte_count != 0)
      error($sformatf("dwell %0d sent %0d bytes during BIST", dwell_count, byte_count));
    for (int c = 0; c < 4; c++)
      words[c] = {byte_value[2 * c], byte_value[2 * c + 1]};
    sent_dwell[dwell_count % 64] = dwell_count;
    sent_complete[dwell_count % 64] = complete;
    sent_words[dwell_count % 64] = {words[3], words[2], words[1], words[0]};

    compared = model_end_dwell(next_row, words, complete, kind);
    case_dwell_check(dwell_count, words, complete, kind);

    // loop latency, from the sampling edge of the last bit of the last averaged word to the last byte
    if (complete && kind == KIND_NORMAL && !last_late) begin
      real last_bit;
      int first;
      first = dwell_settle < 2 ? 2 : dwell_settle;
      if (last_bit_known)
        last_bit = last_bit_time;
      if (last_bit_known || adc_last_bit_time(dwell_count, first + (1 << dwell_log_count) - 1, last_bit)) begin
        int latency;
        latency = int'($ceil((byte_time[7] - last_bit) / clk_period - 0.001));
        loop_dwells++;
        if (latency > loop_cycles_max)
          loop_cycles_max = latency;
        check_count++;
        if (latency > 96)
          error($sformatf("dwell %0d loop latency %0d core cycles", dwell_count, latency));
      end
    end
  endtask

  // SCIENCE STREAM
  task automatic science_step();
    bit [4:0] outputs;
    outputs = {sci_frame, sci_data_seen};
    if (grid_known) begin
      if (sci_clk == sci_clk_previous)
        error("sci_clk not toggling every core cycle");
      if (outputs != sci_previous && !(sci_clk_previous && !sci_clk))
        error("science outputs changed where sci_clk did not fall");
    end
    if (!sci_frame && sci_data_seen != 0)
      error("sci_data not 0 while sci_frame is low");
    if (sci_clk && !sci_clk_previous) begin
      if (sci_frame) begin
        if (!stream_active)
          stream_begin();
        if (stream_nibbles < 2048)
          stream_words[stream_nibbles / 8][31 - 4 * (stream_nibbles % 8) -: 4] = sci_data_seen;
        stream_nibbles++;
      end else if (stream_active)
        stream_finish();
    end
    sci_clk_previous = sci_clk;
    sci_previous = outputs;
  endtask

  function automatic void stream_begin();
    stream_active = 1;
    stream_nibbles = 0;
    stream_start_dwell = dwell_count;
    stream_start_time = $realtime;
    streams_seen++;
    stream_compare_known = 0;
    if (!stream_due)
      error("science stream with no complete capture before it");
    else begin
      if (stream_due_dwell != dwell_count || row != 0)
        error($sformatf("science stream started in dwell %0d (row %0d), expected in dwell %0d", dwell_count, row,
                        stream_due_dwell));
      stream_compare = stream_expected;
      stream_compare_known = model_trusted;
      stream_due = 0;
    end
  endfunction

  function automatic void stream_finish();
    stream_active = 0;
    stream_end_time = $realtime;
    expect_equal(stream_nibbles, 2048, "sci_frame length in sci_clk periods");
    if (stream_nibbles != 2048)
      return;
    if (stream_compare_known) begin
      int wrong;
      wrong = 0;
      for (int a = 0; a < 256; a++)
        if (stream_words[a] != stream_compare[a]) begin
          wrong++;
          if (wrong <= 4)
            error($sformatf("stream %0d word %0d: 0x%08h, expected 0x%08h", streams_seen, a, stream_words[a],
                            stream_compare[a]));
        end
      check_count++;
      streams_checked++;
    end
    case_stream_check(stream_start_dwell, stream_words);
  endfunction
