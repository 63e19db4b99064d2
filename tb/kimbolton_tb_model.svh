  // REFERENCE STATE
  int          model_kp [4][64];
  int          model_ki [4][64];
  int          model_integrator [4][64];
  int          model_history [16][4][64];     // integrators read by the sweep of dwell d, at d % 16
  bit [63:0]   model_code [64];
  int          model_settle;
  int          model_log_count;
  int          model_shift;
  int          model_lock [4];
  bit          model_enable;
  bit          model_rx_reset;
  bit [4:0]    model_alarm;
  bit [4:0]    model_mask;
  longint      model_late_count;
  bit [4:0]    alarm_history [16];            // after the dwell d, at d % 16
  longint      late_history [16];
  int          model_clear_dwell;
  bit          model_trusted;                 // false once an input of the loop is not known

  // register contents as software reads them back
  bit [31:0]   shadow [128];

  // writes that reach the loop at the start of a later dwell
  typedef struct {
    int        dwell;
    int        kind;
    int        column;
    int        index;
    bit [31:0] data;
  } effect_t;

  localparam int EFFECT_REGISTER   = 0;
  localparam int EFFECT_GAIN       = 1;
  localparam int EFFECT_INTEGRATOR = 2;
  localparam int EFFECT_CODE       = 3;

  effect_t     effects [$];

  // dwell kinds
  localparam int KIND_NORMAL   = 0;            // eight bytes, checked
  localparam int KIND_OPTIONAL = 1;            // bytes may be missing and are not compared
  localparam int KIND_NONE     = 2;            // no byte may be sent

  // the dwell in progress
  bit          dwell_valid;
  int          dwell_index;
  int          dwell_row;
  int          dwell_settle;
  int          dwell_log_count;
  int          dwell_shift;
  int          dwell_lock [4];
  bit          dwell_enable;
  bit          dwell_rx_reset;
  bit          dwell_clear;
  bit [63:0]   dwell_current_bits;
  bit [63:0]   dwell_next_bits;
  bit [63:0]   dwell_zero_bits;

  // late dwells forced by a run (rx_reset), 1 late, 0 on time
  bit          late_override [int];
  int          late_seen_dwells;

  // science capture and stream
  int          capture_progress;
  int          capture_last_dwell;
  bit [31:0]   capture_words [256];
  bit [31:0]   model_science [256];
  bit          model_science_known;
  bit          stream_due;
  int          stream_due_dwell;
  bit [31:0]   stream_expected [256];

  // BIST as seen by the model
  bit          bist_requested;
  real         bist_request_time;
  real         bist_start_time;
  bit          bist_start_known;
  int          bist_end_dwell;

  // receiver release by a write that clears rx_reset
  bit          release_known;
  int          release_dwell;
  bit          release_placed;                // the first sample is known to the edge
  longint      release_first;                 // adc_dco rise of the first sample, or the earliest it can be
  real         release_last_bit;
  bit          release_judged;
  bit          release_matched;
  int          release_checks = 0;

  // last finished dwell, for runs
  int          last_words [4];
  bit          last_late;
  int          last_error [4];
  bit          last_bit_known;                // last bit of the last averaged ramp word
  real         last_bit_time;

  // WALSH CODE
  function automatic bit [63:0] walsh_row(int row_index);
    bit [63:0] bits;
    for (int p = 0; p < 64; p++)
      bits[p] = ^(6'(row_index) & 6'(p));
    return bits;
  endfunction

  // RESET STATE
  function automatic void model_init_memories();
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < 64; p++) begin
        model_kp[c][p] = 0;
        model_ki[c][p] = 0;
        model_integrator[c][p] = 0;
      end
    for (int r = 0; r < 64; r++)
      model_code[r] = walsh_row(r);
    capture_progress = 0;
    capture_last_dwell = -10;
    stream_due = 0;
  endfunction

  function automatic void model_reset();
    model_init_memories();
    model_settle = 2;
    model_log_count = 3;
    model_shift = 6;
    for (int c = 0; c < 4; c++)
      model_lock[c] = 0;
    model_enable = 0;
    model_rx_reset = 0;
    model_alarm = 0;
    model_mask = 5'h1F;
    model_late_count = 0;
    model_clear_dwell = -1000;
    release_known = 0;
    model_trusted = 1;
    model_science_known = 0;
    effects.delete();
    dwell_valid = 0;
    bist_requested = 0;
    bist_start_known = 0;
    bist_end_dwell = -1;
    for (int a = 0; a < 128; a++)
      shadow[a] = 0;
    shadow[AVERAGE] = 32'h32;
    shadow[DAC_SHIFT] = 32'h6;
    shadow[ALARM_MASK] = 32'h1F;
  endfunction

  // ARITHMETIC
  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int signed16(bit [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic bit [15:0] dac_word(longint sum, int shift);
    longint scaled;
    scaled = clamp(sum >>> shift, -32768, 32767);
    return 16'(scaled + 32768);
  endfunction

  // WRITES FROM THE SPI HOST
  // Each write is placed by the host in a part of the dwell where its first use is certain, so the
  // model only needs the dwell in which the chip first uses it.
  function automatic void model_queue(int dwell, int kind, int column, int index, bit [31:0] data);
    effect_t item;
    item.dwell = dwell;
    item.kind = kind;
    item.column = column;
    item.index = index;
    item.data = data;
    effects.push_back(item);
  endfunction

  function automatic void model_apply(effect_t item);
    case (item.kind)
      EFFECT_REGISTER: begin
        case (7'(item.index))
          CONTROL   : begin
            model_enable = item.data[0];
            model_rx_reset = item.data[1];
          end
          AVERAGE   : begin
            model_settle = int'(item.data[3:0]);
            model_log_count = int'(item.data[5:4]);
          end
          DAC_SHIFT : model_shift = int'(item.data[2:0]);
          COMMAND   : if (item.data[0]) model_clear_dwell = item.dwell;
          default   : if (item.index >= 8 && item.index <= 11)
                        model_lock[item.index - 8] = signed16(item.data[15:0]);
        endcase
      end
      EFFECT_GAIN: begin
        model_kp[item.column][item.index] = int'(item.data[GAIN_WIDTH-1:0]);
        model_ki[item.column][item.index] = int'(item.data[16+GAIN_WIDTH-1:16]);
      end
      EFFECT_INTEGRATOR:
        model_integrator[item.column][item.index] = int'(item.data);
      EFFECT_CODE:
        model_code[item.index][32*item.column +: 32] = item.data;
      default: ;
    endcase
  endfunction

  // RECEIVER RELEASE
  // The write commits at the third rising clk after edge 48, behind the two flops of the request
  // synchronizer, and the receiver's reset synchronizer lets its first sample through at the third rising
  // adc_dco after that. The release is placed when edge 48 lies in the middle of a clk cycle and the commit
  // is 1.5 ns clear of every adc_dco rise. Otherwise only the earliest first sample is known, the first
  // rise after edge 48.
  function automatic void model_release(real edge48, int index, real t);
    real commit;
    longint rise;
    release_known = 1;
    release_dwell = index;
    release_judged = 0;
    commit = dwell_start_time(index) + ($floor(t) + 3.0) * clk_period;
    rise = dco_rise_after(commit);
    release_placed = t - $floor(t) >= 0.25 && t - $floor(t) <= 0.75 && dco_rise_at(rise) - commit >= 1.5
                     && commit - dco_rise_at(rise - 1) >= 1.5;
    release_first = release_placed ? rise + 2 : dco_rise_after(edge48);
    if (trace)
      $display("TRACE receiver release in dwell %0d at t = %0.2f: first sample at adc_dco rise %0d, placed %0d",
               index, t, release_first, release_placed);
  endfunction

  // A word is framed when the receiver sees its rise of adc_fco. The sample before the receiver's first one
  // counts as adc_fco = 1, so a word whose first sample is that first sample is not framed. The source
  // sends adc_fco = 0 before every word and cuts none short, so a word is framed exactly when its first
  // sample comes later. Counting starts with the first framed word, since the averager sees no word while
  // rx_reset is 1. Returns the status of model_average, with 2 also for an unplaced release that could
  // leave the dwell on time.
  function automatic int release_average(int dwell, int settle, int log_count, int shift, output int average [4]);
    int first;
    int count;
    int framed;
    real leave;
    longint sums [4];
    first = settle < 2 ? 2 : settle;
    count = 1 << log_count;
    framed = 0;
    leave = 1000.0;
    for (int c = 0; c < 4; c++) begin
      sums[c] = 0;
      average[c] = 0;
    end
    foreach (adc_history[i])
      if (adc_history[i].rise > release_first) begin
        if (framed >= first + shift && framed < first + shift + count)
          for (int c = 0; c < 4; c++)
            sums[c] += signed16(adc_history[i].value[16*c +: 16]);
        if (trace && shift == 0)
          $display("TRACE dwell %0d word %0d: rise %0d, leaves at t = %0.1f, 0x%016h", dwell, framed,
                   adc_history[i].rise, (adc_history[i].last_bit - dwell_start_time(dwell)) / clk_period
                   + ramp_latency, adc_history[i].value);
        if (framed == first + shift + count - 1) begin
          leave = (adc_history[i].last_bit - dwell_start_time(dwell)) / clk_period + ramp_latency;
          if (shift == 0)
            release_last_bit = adc_history[i].last_bit;
        end
        framed++;
      end
    if (leave - ramp_margin >= ramp_late_edge)
      return 1;
    if (!release_placed || leave + ramp_margin >= ramp_late_edge)
      return 2;
    for (int c = 0; c < 4; c++)
      average[c] = int'(sums[c] >>> log_count);
    return 0;
  endfunction

  // Each column's word must move when the receiver frames one word more after a placed release, as it
  // would if it took the word in flight for one that starts.
  function automatic void release_tally(int status, int error_value [4], bit [63:0] next_bits);
    int average [4];
    if (!release_known || release_dwell != dwell_index || !release_placed || status != 0 || !dwell_enable
        || dwell_clear)
      return;
    if (release_average(dwell_index, dwell_settle, dwell_log_count, -1, average) != 0)
      return;
    release_checks++;
    for (int c = 0; c < 4; c++) begin
      int other;
      other = int'(clamp(longint'(average[c]) - dwell_lock[c], -32767, 32767));
      check_count++;
      if (model_column(c, other, next_bits, 0, 0, 0) == model_column(c, error_value[c], next_bits, 0, 0, 0))
        error($sformatf("bench: dwell %0d column %0d word does not show e = %0d against %0d", dwell_index, c, other,
                        error_value[c]));
    end
  endfunction

  // ADC AVERAGE OF A DWELL
  // Returns 0 on time, 1 late, 2 when the bench does not know the words.
  function automatic int model_average(int dwell, int settle, int log_count, output int average [4]);
    int first;
    int count;
    int status;
    longint sums [4];
    first = settle < 2 ? 2 : settle;
    count = 1 << log_count;
    status = 0;
    for (int c = 0; c < 4; c++)
      sums[c] = 0;
    if (late_override.exists(dwell))
      status = late_override[dwell] ? 1 : 0;
    else if (dwell_rx_reset || first + count - 1 >= 10)
      status = 1;
    for (int k = first; k < first + count && status == 0; k++) begin
      bit [63:0] word;
      if (!adc_word_of(dwell, k, word)) begin
        status = adc_word_stopped(dwell, k) ? 1 : 2;
      end else begin
        for (int c = 0; c < 4; c++)
          sums[c] += signed16(word[16*c +: 16]);
      end
    end
    for (int c = 0; c < 4; c++)
      average[c] = int'(sums[c] >>> log_count);
    return status;
  endfunction

  // DWELL START
  function automatic void model_start_dwell(int index, int row_now);
    for (int i = 0; i < effects.size(); ) begin
      if (effects[i].dwell <= index) begin
        model_apply(effects[i]);
        effects.delete(i);
      end else
        i++;
    end
    dwell_valid = 1;
    dwell_index = index;
    dwell_row = row_now;
    dwell_settle = model_settle;
    dwell_log_count = model_log_count;
    dwell_shift = model_shift;
    for (int c = 0; c < 4; c++)
      dwell_lock[c] = model_lock[c];
    dwell_enable = model_enable;
    dwell_rx_reset = model_rx_reset;
    dwell_clear = (model_clear_dwell == index);
    dwell_current_bits = model_code[row_now];
    dwell_next_bits = model_code[(row_now + 1) % 64];
    dwell_zero_bits = model_code[0];
    model_history[index % 16] = model_integrator;
  endfunction

  // DWELL KIND, FROM BIST
  function automatic int model_dwell_kind(int index, real start_time, real end_time);
    if (!bist_requested)
      return KIND_NORMAL;
    if (bist_end_dwell >= 0)
      return index > bist_end_dwell ? KIND_NORMAL : KIND_OPTIONAL;
    if (!bist_start_known || end_time <= bist_start_time)
      return KIND_NORMAL;
    if (start_time >= bist_start_time + DWELL * clk_period && end_time <= bist_start_time + 5760 * clk_period)
      return KIND_NONE;
    return KIND_OPTIONAL;
  endfunction

  // SWEEP OF ONE COLUMN
  // Returns the DAC word. Only a committed sweep changes the integrators, alarms and science words.
  function automatic bit [15:0] model_column(int c, int error_value, bit [63:0] next_bits, bit commit, bit capture,
                                             int capture_column);
    longint sum;
    bit saturated;
    sum = 0;
    saturated = 0;
    for (int p = 0; p < 64; p++) begin
      longint s;
      longint integrator;
      longint feedback;
      longint raw;
      s = dwell_current_bits[p] ? -error_value : error_value;
      raw = longint'(model_integrator[c][p]) + s * model_ki[c][p];
      integrator = clamp(raw, -64'sd2147483648, 64'sd2147483647);
      if (integrator != raw)
        saturated = 1;
      raw = (integrator + s * model_kp[c][p]) >>> 16;
      feedback = clamp(raw, -32767, 32767);
      if (feedback != raw)
        saturated = 1;
      if (dwell_clear) begin
        integrator = 0;
        feedback = 0;
        saturated = 0;
      end
      sum += next_bits[p] ? -feedback : feedback;
      if (commit) begin
        model_integrator[c][p] = int'(integrator);
        if (capture && c == capture_column) begin
          capture_words[64 * c + p] = {16'(s), 16'(feedback)};
          model_science[64 * c + p] = {16'(s), 16'(feedback)};
        end
      end
    end
    if (commit && saturated)
      model_alarm[c + 1] = 1;
    return dac_word(sum, dwell_shift);
  endfunction

  // OUTCOMES OF A DWELL
  // Status 0 on time, 1 late, 2 words not known. A free-running ramp can leave two outcomes open, when
  // the first counted word or the last averaged one leaves the receiver close to a boundary.
  int          outcome_count;
  int          outcome_status [4];
  int          outcome_average [4][4];
  longint      outcome_first [4];
  real         outcome_leave [4];             // last averaged word, from the dwell start

  function automatic int outcome_error(int c, int i);
    if (!dwell_enable || outcome_status[i] == 1)
      return 0;
    return int'(clamp(longint'(outcome_average[i][c]) - dwell_lock[c], -32767, 32767));
  endfunction

  function automatic void add_outcome(int status, int average [4], longint first, real last_leave);
    for (int i = 0; i < outcome_count; i++)
      if (status == 1 && outcome_status[i] == 1)
        return;
    outcome_status[outcome_count] = status;
    outcome_average[outcome_count] = average;
    outcome_first[outcome_count] = first;
    outcome_leave[outcome_count] = last_leave;
    outcome_count++;
  endfunction

  function automatic void model_outcomes(int dwell, int settle, int log_count);
    int average [4];
    int status;
    outcome_count = 0;
    if (release_known && release_dwell == dwell) begin
      status = release_average(dwell, settle, log_count, 0, average);
      add_outcome(status, average, -1, 0.0);
    end else if (adc_mode == ADC_FREE && adc_source == SOURCE_RAMP)
      ramp_outcomes(dwell, settle, log_count);
    else begin
      status = model_average(dwell, settle, log_count, average);
      add_outcome(status, average, -1, 0.0);
    end
  endfunction

  // FREE-RUNNING RAMP
  // A word leaves the receiver at ceil(tau + 2) + 2, with tau where its last bit is sampled and 2 the
  // adc_dco period in core cycles, so tau + 4.5 is within half a cycle of it. The bench takes either
  // side wherever the estimate is within 0.75 of a boundary, since the synchronizer may go either way
  // there. Words are counted from t = 0 on. A dwell whose last averaged word leaves at t = 165 is on
  // time, so the late boundary lies between 165 and 166.
  real         ramp_latency = 4.5;
  real         ramp_margin = 0.75;
  real         ramp_late_edge = 165.5;
  int          ramp_dwells = 0;
  int          ramp_start_near = 0;
  int          ramp_start_split = 0;
  int          ramp_end_near [16];
  int          ramp_end_late [16];
  int          ramp_end_split = 0;
  int          ramp_late = 0;
  int          ramp_settle_low = 0;
  real         ramp_first_leave;

  function automatic bit ramp_leave(longint n, int dwell, output real at);
    at = 0.0;
    if (!ramp_last_bits.exists(n))
      return 0;
    at = (ramp_last_bits[n] - dwell_start_time(dwell)) / clk_period + ramp_latency;
    return 1;
  endfunction

  function automatic bit ramp_window(longint first, int count, int log_count, output int average [4]);
    longint sums [4];
    for (int c = 0; c < 4; c++)
      sums[c] = 0;
    for (longint n = first; n < first + count; n++) begin
      if (!ramp_values.exists(n))
        return 0;
      for (int c = 0; c < 4; c++)
        sums[c] += signed16(ramp_values[n][16*c +: 16]);
    end
    for (int c = 0; c < 4; c++)
      average[c] = int'(sums[c] >>> log_count);
    return 1;
  endfunction

  function automatic void ramp_outcomes(int dwell, int settle, int log_count);
    int start;
    int count;
    longint first;
    bit split;
    bit found;
    real at;
    int average [4];
    int zero [4] = '{0, 0, 0, 0};
    start = settle < 2 ? 2 : settle;
    count = 1 << log_count;
    if (dwell_rx_reset || (late_override.exists(dwell) && late_override[dwell])) begin
      add_outcome(1, zero, -1, 0.0);
      return;
    end

    // first counted word
    found = 0;
    foreach (ramp_last_bits[n])
      if (!found && ramp_leave(n, dwell, at) && at + ramp_margin >= -0.5) begin
        found = 1;
        first = n;
        split = at - ramp_margin < -0.5;
        ramp_first_leave = at;
      end
    if (!found) begin
      add_outcome(2, zero, -1, 0.0);
      return;
    end
    if (ramp_first_leave < 2.5 && dwell_enable)
      ramp_start_near++;
    if (split && dwell_enable)
      ramp_start_split++;

    // last averaged word of each choice of the first
    for (int option = 0; option <= int'(split); option++) begin
      bit known;
      bit on_time;
      bit late;
      known = ramp_leave(first + option + start + count - 1, dwell, at);
      on_time = known && at - ramp_margin < ramp_late_edge;
      late = !known || at + ramp_margin >= ramp_late_edge;
      if (late_override.exists(dwell)) begin
        on_time = 1;
        late = 0;
      end
      if (on_time) begin
        if (ramp_window(first + option + start, count, log_count, average))
          add_outcome(0, average, first + option, at);
        else
          add_outcome(2, zero, first + option, at);
      end
      if (late)
        add_outcome(1, zero, first + option, known ? at : 1000.0);
      if (on_time && late && dwell_enable)
        ramp_end_split++;
    end
  endfunction

  // words of a window sampled before the load of the dwell that averages them
  function automatic int ramp_stale(int dwell, longint first, int count);
    int stale;
    stale = 0;
    if (adc_step[0] == 0 && adc_step[1] == 0 && adc_step[2] == 0 && adc_step[3] == 0)
      return 0;
    for (longint n = first; n < first + count; n++)
      if (ramp_sample_dwells.exists(n) && ramp_sample_dwells[n] != dwell)
        stale++;
    return stale;
  endfunction

  // Each column's word must move when that column alone averages one or two words earlier, one word
  // later, or takes e = 0, so a column out of step, S below 2 or a mixed late outcome cannot pass unseen.
  // With a conversion latency a window that holds a word from before the load is left out, because its
  // level step can cancel the ramp step.
  function automatic void ramp_tally(int choice, int error_value [4], bit [63:0] next_bits);
    longint first;
    int start;
    int count;
    int average [4];
    int index;
    if (!(adc_mode == ADC_FREE && adc_source == SOURCE_RAMP) || outcome_first[choice] < 0)
      return;
    ramp_dwells++;
    if (trace)
      $display("TRACE ramp dwell %0d: first word at %0.2f, last at %0.2f, outcome %0d of %0d, status %0d", dwell_index,
               ramp_first_leave, outcome_leave[choice], choice, outcome_count, outcome_status[choice]);
    if (dwell_settle < 2)
      ramp_settle_low++;
    if (outcome_status[choice] == 1)
      ramp_late++;
    index = int'($floor(outcome_leave[choice] + 0.5)) - 157;
    if (index >= 0 && index < 16) begin
      ramp_end_near[index]++;
      if (outcome_status[choice] == 1)
        ramp_end_late[index]++;
    end
    if (!dwell_enable || dwell_clear)
      return;
    first = outcome_first[choice];
    start = dwell_settle < 2 ? 2 : dwell_settle;
    count = 1 << dwell_log_count;
    for (int shift = -2; shift <= 2; shift++) begin
      int other [4];
      if (shift < 2 && !ramp_window(first + shift + start, count, dwell_log_count, average))
        continue;
      if (shift < 2 && (ramp_stale(dwell_index, first + shift + start, count) > 0
                        || ramp_stale(dwell_index, first + start, count) > 0))
        continue;
      for (int c = 0; c < 4; c++) begin
        if (shift == 2)
          other[c] = 0;
        else
          other[c] = int'(clamp(longint'(average[c]) - dwell_lock[c], -32767, 32767));
        if (other[c] == error_value[c])
          continue;
        check_count++;
        if (model_column(c, other[c], next_bits, 0, 0, 0) == model_column(c, error_value[c], next_bits, 0, 0, 0))
          error($sformatf("bench: dwell %0d column %0d word does not show e = %0d against %0d", dwell_index, c,
                          other[c], error_value[c]));
      end
    end
  endfunction

  // CONVERSION LATENCY CHECKS
  // Rule 1: no averaged word may be sampled before the load. Rule 2: such dwells are counted, and their DAC
  // words must differ from those that the same words sampled after the load would give.
  localparam int LATENCY_OFF    = 0;
  localparam int LATENCY_HELD   = 1;
  localparam int LATENCY_BROKEN = 2;

  int          latency_rule = LATENCY_OFF;
  int          latency_dwells = 0;
  int          latency_stale_dwells = 0;
  int          latency_near = 0;              // first averaged word sampled less than 1.1 cycles after t = 0
  real         latency_earliest = 1.0e9;      // earliest sample of a first averaged word, cycles after t = 0

  function automatic void latency_tally(int choice, bit [15:0] words [4], bit [63:0] next_bits);
    longint first;
    int count;
    int stale;
    real sample_t;
    longint sums [4];
    bit differs;
    if (latency_rule == LATENCY_OFF || outcome_first[choice] < 0 || outcome_status[choice] != 0 || !dwell_enable
        || dwell_clear)
      return;
    first = outcome_first[choice] + (dwell_settle < 2 ? 2 : dwell_settle);
    count = 1 << dwell_log_count;
    for (longint n = first; n < first + count; n++)
      if (!ramp_sample_dwells.exists(n))
        return;
    latency_dwells++;
    stale = ramp_stale(dwell_index, first, count);
    sample_t = (ramp_sample_times[first] - dwell_start_time(dwell_index)) / clk_period;
    if (stale == 0) begin
      if (sample_t < latency_earliest)
        latency_earliest = sample_t;
      if (sample_t < 1.1)
        latency_near++;
      return;
    end
    if (latency_rule == LATENCY_HELD) begin
      error($sformatf("dwell %0d: %0d averaged words sampled before the load, the first at t = %0.2f", dwell_index,
                      stale, sample_t));
      return;
    end

    // the same words sampled after the load
    latency_stale_dwells++;
    for (int c = 0; c < 4; c++)
      sums[c] = 0;
    for (longint n = first; n < first + count; n++)
      for (int c = 0; c < 4; c++)
        sums[c] += signed16(ramp_values[n][16*c +: 16]) - adc_level(ramp_sample_dwells[n], c)
                   + adc_level(dwell_index, c);
    differs = 0;
    for (int c = 0; c < 4; c++) begin
      int fresh;
      fresh = int'(clamp((sums[c] >>> dwell_log_count) - dwell_lock[c], -32767, 32767));
      if (words[c] != model_column(c, fresh, next_bits, 0, 0, 0))
        differs = 1;
    end
    check_count++;
    if (!differs)
      error($sformatf("dwell %0d: DAC words do not show the word sampled before the load", dwell_index));
  endfunction

  // DWELL END
  // words: what the chip sent, complete: eight good bytes were seen. Returns 1 when the words were compared.
  function automatic bit model_end_dwell(int next_row, bit [15:0] words [4], bit complete, int kind);
    int choice;
    int agreeing;
    int status;
    int error_value [4];
    bit [63:0] next_bits;
    bit capture;
    int capture_column;
    bit compared;
    if (!dwell_valid)
      return 0;
    dwell_valid = 0;
    compared = 0;

    // next row
    if (next_row == (dwell_row + 1) % 64)
      next_bits = dwell_next_bits;
    else if (next_row == 0)
      next_bits = dwell_zero_bits;
    else begin
      error($sformatf("row %0d followed by row %0d", dwell_row, next_row));
      next_bits = dwell_next_bits;
    end

    if (kind != KIND_NORMAL) begin
      capture_progress = 0;
      if (kind == KIND_NONE)
        return 0;
    end

    // error of each column, from the one outcome that the chip's words match when the pins leave a choice
    model_outcomes(dwell_index, dwell_settle, dwell_log_count);
    choice = 0;
    agreeing = 1;
    if (outcome_count > 1 && kind == KIND_NORMAL && complete && model_trusted) begin
      choice = -1;
      agreeing = 0;
      for (int i = 0; i < outcome_count; i++) begin
        bit same;
        same = 1;
        for (int c = 0; c < 4; c++)
          if (words[c] != model_column(c, outcome_error(c, i), next_bits, 0, 0, 0))
            same = 0;
        if (same && choice < 0)
          choice = i;
        agreeing += same;
      end
      if (choice < 0) begin
        error($sformatf("dwell %0d (row %0d) DAC words %04h %04h %04h %04h match none of its %0d outcomes", dwell_index,
                        dwell_row, words[0], words[1], words[2], words[3], outcome_count));
        choice = 0;
      end
    end
    status = outcome_status[choice];
    // the loop latency is measured only where the words show which outcome it was
    last_bit_known = 0;
    if (status == 0 && outcome_first[choice] >= 0 && (outcome_count == 1 || agreeing == 1)) begin
      longint last;
      last = outcome_first[choice] + (dwell_settle < 2 ? 2 : dwell_settle) + (1 << dwell_log_count) - 1;
      last_bit_known = ramp_last_bits.exists(last);
      if (last_bit_known)
        last_bit_time = ramp_last_bits[last];
    end
    if (status == 0 && release_known && release_dwell == dwell_index) begin
      last_bit_known = 1;
      last_bit_time = release_last_bit;
    end
    for (int c = 0; c < 4; c++)
      error_value[c] = outcome_error(c, choice);
    if (kind == KIND_NORMAL && complete && model_trusted) begin
      ramp_tally(choice, error_value, next_bits);
      latency_tally(choice, words, next_bits);
      release_tally(status, error_value, next_bits);
    end
    if (status == 2 && dwell_enable) begin
      if (model_trusted)
        error($sformatf("bench: ADC words of dwell %0d are not known with the loops enabled", dwell_index));
      model_trusted = 0;
    end
    if (status == 1) begin
      model_alarm[0] = 1;
      if (model_late_count < 64'hFFFF_FFFF)
        model_late_count++;
      late_seen_dwells++;
    end
    last_late = (status == 1);
    late_history[dwell_index % 16] = model_late_count;
    last_error = error_value;

    // sweep of the four columns
    capture = (dwell_row >= 60) && (kind == KIND_NORMAL);
    capture_column = dwell_row - 60;
    if (capture) begin
      if (dwell_row == 60)
        capture_progress = 1;
      else if (capture_progress == dwell_row - 60 && capture_last_dwell == dwell_index - 1)
        capture_progress++;
      else
        capture_progress = 0;
      capture_last_dwell = dwell_index;
    end
    for (int c = 0; c < 4; c++)
      last_words[c] = int'(model_column(c, error_value[c], next_bits, 1, capture && capture_progress > 0,
                                        capture_column));
    alarm_history[dwell_index % 16] = model_alarm;
    if (capture && capture_progress == 4) begin
      stream_due = 1;
      stream_due_dwell = dwell_index + 1;
      stream_expected = capture_words;
      capture_progress = 0;
      model_science_known = 1;
    end

    // compare
    if (kind == KIND_NORMAL && complete && model_trusted) begin
      for (int c = 0; c < 4; c++)
        expect_equal(words[c], last_words[c],
                     $sformatf("dwell %0d (row %0d) DAC word of column %0d", dwell_index, dwell_row, c));
      compared = 1;
      if (release_known && release_dwell == dwell_index) begin
        release_judged = 1;
        release_matched = 1;
        for (int c = 0; c < 4; c++)
          if (words[c] != last_words[c])
            release_matched = 0;
      end
    end
    return compared;
  endfunction

  // BIST END SEEN BY SOFTWARE
  // The memories hold their reset contents again, and the dwell in progress may have used either.
  function automatic void model_bist_end();
    model_init_memories();
    model_enable = 0;
    model_science_known = 0;
    dwell_valid = 0;
    bist_end_dwell = dwell_count;
    shadow[CONTROL] &= ~32'h1;
  endfunction

  // EXPECTED MEMORY READ
  function automatic bit [31:0] model_memory(int memory, int select, int address, int history_dwell);
    int column;
    column = select;
    case (memory)
      MEM_GAIN       : return {2'b0, 14'(model_ki[column][address % 64]), 2'b0, 14'(model_kp[column][address % 64])};
      MEM_INTEGRATOR : return model_history[history_dwell % 16][column][address % 64];
      MEM_CODE       : return model_code[address % 64][32 * (select % 2) +: 32];
      default        : return model_science[address % 256];
    endcase
  endfunction
