  // ADC SOURCE
  // Aligned mode places the last bit of word k of a dwell near t = 3 + 16k, so the word leaves the chip's
  // receiver near t = 8 + 16k and the model knows which words the chip averages. Gaps that keep the
  // alignment are only inserted after the averaged words of a dwell (t = 168 to 232).
  localparam int ADC_FREE    = 0;
  localparam int ADC_ALIGNED = 1;

  localparam int SOURCE_ZERO     = 0;
  localparam int SOURCE_CONSTANT = 1;
  localparam int SOURCE_RANDOM   = 2;
  localparam int SOURCE_CASE     = 3;
  localparam int SOURCE_RAMP     = 4;

  int          adc_mode = ADC_ALIGNED;
  int          adc_source = SOURCE_ZERO;
  bit [63:0]   adc_constant = 0;
  int          adc_center [4] = '{0, 0, 0, 0};
  int          adc_spread = 1000;
  real         adc_launch = 4.0;
  bit          adc_stop = 0;
  bit [63:0]   adc_values [longint];
  real         adc_last_bits [longint];
  bit          adc_stopped_slots [longint];
  int          adc_bit = 8;
  bit [63:0]   adc_word = 0;
  longint      adc_key = -1;
  bit          adc_last_pending = 0;
  longint      adc_last_key = -1;
  bit          adc_aligned = 0;
  bit          adc_idle_previous = 0;
  bit          adc_next_fco = 0;
  bit [7:0]    adc_next_data = 0;
  bit          phase_bins [16];
  int          adc_words_sent = 0;
  real         adc_recent_last_bit = 0.0;

  // free-running ramp of period 32 words, one a column, so that a shift of one or two words moves every average
  int          ramp_base [4];
  int          ramp_step [4];
  bit [63:0]   ramp_values [longint];
  real         ramp_last_bits [longint];
  longint      ramp_pending = -1;

  // CONVERSION LATENCY
  // A ramp word is sampled adc_latency before the adc_dco edge that captures its first bit, the instant
  // that the settle rule counts to, and carries the column's level at that instant. The level flips sign at
  // t = 0 of every dwell, so a word sampled before the load differs from the words after it by twice
  // adc_step.
  real         adc_latency = 0.0;
  int          adc_step [4] = '{0, 0, 0, 0};
  real         ramp_sample_times [longint];
  int          ramp_sample_dwells [longint];

  function automatic int adc_level(int dwell, int column);
    return dwell % 2 == 0 ? adc_step[column] : -adc_step[column];
  endfunction

  // SENT WORDS
  // Rising adc_dco edges are numbered as the source sees them, and every word keeps the number of the
  // edge that captures its first sample, so the model can frame words after a receiver release.
  typedef struct {
    longint    rise;
    real       last_bit;
    bit [63:0] value;
  } sent_word_t;

  longint      dco_rises = 0;
  real         dco_rise_time = 0.0;
  sent_word_t  adc_history [$];

  function automatic longint dco_rise_after(real at);
    return dco_rises + longint'($ceil((at - dco_rise_time) / dco_period));
  endfunction

  function automatic real dco_rise_at(longint index);
    return dco_rise_time + real'(index - dco_rises) * dco_period;
  endfunction

  // RELEASE SCRIPT
  // Word 0 is launched at edge script_launch, then come four idle samples and words 1 to 3 back to back.
  // Until word 0 the lanes idle, and after word 3 one idle sample hands the source back to its mode,
  // which finds the word grid again in a gap.
  bit          script_armed = 0;
  longint      script_launch;
  bit [63:0]   script_values [4];
  longint      script_offsets [4] = '{0, 12, 20, 28};

  function automatic bit script_start_word();
    longint offset;
    offset = dco_rises - script_launch;
    foreach (script_offsets[i])
      if (offset == script_offsets[i]) begin
        adc_key = -1;
        adc_word = script_values[i];
        adc_aligned = 0;
        return 1;
      end
    if (offset > script_offsets[3]) begin
      script_armed = 0;
      adc_aligned = 0;
    end
    return 0;
  endfunction

  initial begin : adc_source_process
    adc_fco = 0;
    adc_data = 0;
    forever begin
      @(posedge adc_dco);
      adc_edge();
      #(adc_launch);
      adc_fco = adc_next_fco;
      adc_data = adc_next_data;
    end
  end

  function automatic void adc_reset_seen();
    adc_aligned = 0;
    script_armed = 0;
  endfunction

  function automatic bit [63:0] adc_value(int dwell, int k);
    bit [63:0] value;
    case (adc_source)
      SOURCE_CONSTANT : value = adc_constant;
      SOURCE_RANDOM   : for (int c = 0; c < 4; c++)
                          value[16*c +: 16] = 16'(clamp(adc_center[c] + random_range(-adc_spread, adc_spread),
                                                        -32768, 32767));
      SOURCE_CASE     : value = case_adc_value(dwell, k);
      SOURCE_RAMP     : for (int c = 0; c < 4; c++)
                          value[16*c +: 16] = 16'(ramp_base[c] + ramp_step[c] * (adc_words_sent % 32 - 16));
      default         : value = 0;
    endcase
    return value;
  endfunction

  function automatic bit adc_slot_stopped(int dwell, int k);
    if (adc_source == SOURCE_CASE)
      return case_slot_stopped(dwell, k);
    return adc_stop;
  endfunction

  // model access
  function automatic bit adc_word_of(int dwell, int k, output bit [63:0] word);
    longint key;
    if (adc_mode == ADC_FREE && adc_source == SOURCE_CONSTANT) begin
      word = adc_constant;
      return 1;
    end
    key = longint'(dwell) * 16 + k;
    if (!adc_values.exists(key)) begin
      word = 0;
      return 0;
    end
    word = adc_values[key];
    return 1;
  endfunction

  function automatic bit adc_word_stopped(int dwell, int k);
    return adc_stopped_slots.exists(longint'(dwell) * 16 + k);
  endfunction

  function automatic bit adc_last_bit_time(int dwell, int k, output real at);
    longint key;
    key = longint'(dwell) * 16 + k;
    at = 0.0;
    if (!adc_last_bits.exists(key))
      return 0;
    at = adc_last_bits[key];
    return 1;
  endfunction

  // decide at a rising adc_dco whether a word starts with the sample launched now
  function automatic bit adc_start_word(real now);
    int index;
    real t;
    real slot_real;
    int slot;
    real phase;
    int dwell;
    int k;
    int now_index;
    real now_t;
    bit gap_allowed;
    longint key;
    if (script_armed)
      return script_start_word();
    if (adc_stop && adc_source != SOURCE_CASE)
      return 0;
    if (!grid_known) begin
      adc_key = -1;
      adc_word = adc_value(-1, 0);
      adc_aligned = 0;
      return 1;
    end

    // slot of the word whose last bit is sampled eight periods from now
    grid_position(now + 8.0 * dco_period, index, t);
    slot_real = (t - 3.0) / 16.0;
    slot = int'($floor(slot_real + 0.5));
    phase = t - 3.0 - 16.0 * slot;
    dwell = index;
    k = slot;
    if (k < 0) begin
      dwell--;
      k += 16;
    end
    if (k >= 16) begin
      dwell++;
      k -= 16;
    end
    key = longint'(dwell) * 16 + k;

    if (adc_mode == ADC_FREE) begin
      phase_bins[int'($floor(t)) % 16] = 1;
      adc_key = -1;
      adc_word = adc_value(dwell, k);
      return 1;
    end

    if (adc_slot_stopped(dwell, k)) begin
      adc_stopped_slots[key] = 1;
      adc_aligned = 0;
      return 0;
    end
    grid_position(now, now_index, now_t);
    gap_allowed = (now_t >= 168.0 && now_t <= 232.0) || adc_idle_previous;
    if (phase >= -1.0 && phase < 1.0)
      adc_aligned = 1;
    else if (adc_aligned && phase >= -2.5 && phase < -1.0) begin
      if (gap_allowed)
        return 0;
    end else begin
      adc_aligned = 0;
      if (gap_allowed)
        return 0;
    end
    if (adc_aligned) begin
      adc_key = key;
      adc_word = adc_value(dwell, k);
      adc_values[key] = adc_word;
    end else begin
      adc_key = -1;
      adc_word = adc_value(dwell, k);
    end
    return 1;
  endfunction

  function automatic void adc_edge();
    real now;
    bit start;
    now = $realtime;
    dco_rises++;
    dco_rise_time = now;
    if (adc_last_pending) begin
      adc_recent_last_bit = now;
      if (adc_history.size() > 0)
        adc_history[$].last_bit = now;
      if (adc_last_key >= 0)
        adc_last_bits[adc_last_key] = now;
      if (ramp_pending >= 0)
        ramp_last_bits[ramp_pending] = now;
      adc_last_pending = 0;
    end
    if (adc_bit >= 8) begin
      start = adc_start_word(now);
      adc_idle_previous = !start;
      if (start && adc_source == SOURCE_RAMP) begin
        int sample_dwell;
        real sample_t;
        grid_position(now + dco_period - adc_latency, sample_dwell, sample_t);
        for (int c = 0; c < 4; c++)
          adc_word[16*c +: 16] = 16'(signed16(adc_word[16*c +: 16]) + adc_level(sample_dwell, c));
        ramp_values[adc_words_sent] = adc_word;
        ramp_sample_times[adc_words_sent] = now + dco_period - adc_latency;
        ramp_sample_dwells[adc_words_sent] = sample_dwell;
        if (ramp_values.exists(adc_words_sent - 400)) begin
          ramp_values.delete(adc_words_sent - 400);
          ramp_last_bits.delete(adc_words_sent - 400);
          ramp_sample_times.delete(adc_words_sent - 400);
          ramp_sample_dwells.delete(adc_words_sent - 400);
        end
      end
      if (start) begin
        sent_word_t sent;
        adc_bit = 0;
        adc_words_sent++;
        sent.rise = dco_rises + 1;
        sent.last_bit = now + 8.0 * dco_period;
        sent.value = adc_word;
        adc_history.push_back(sent);
        if (adc_history.size() > 64)
          void'(adc_history.pop_front());
      end
    end
    if (adc_bit < 8) begin
      adc_next_fco = adc_bit < 4;
      for (int c = 0; c < 4; c++) begin
        adc_next_data[2*c+1] = adc_word[16*c + 15 - adc_bit];
        adc_next_data[2*c] = adc_word[16*c + 7 - adc_bit];
      end
      if (adc_bit == 7) begin
        adc_last_pending = 1;
        adc_last_key = adc_key;
        ramp_pending = ramp_values.exists(adc_words_sent - 1) ? adc_words_sent - 1 : -1;
      end
      adc_bit++;
    end else begin
      // lanes carry noise outside words, which the receiver must ignore
      adc_next_fco = 0;
      adc_next_data = 8'(random32());
    end
  endfunction
