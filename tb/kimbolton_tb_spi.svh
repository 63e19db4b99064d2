  // SPI HOST
  // MOSI changes between 1 and 50 ns after a rising edge. MISO is taken just before the next rising edge and
  // again just after the falling edge in between, and both must agree, so MISO settles within 50 ns.
  real         spi_setup = 50.0;
  real         spi_high = 0.0;               // spi_cs_n high time after a transaction, 0 for 200 to 219 ns
  real         spi_edge_time [1:64];
  bit          spi_active = 0;
  int          spi_transactions = 0;
  bit          spi_timed = 1;                // place loop-relevant writes in their safe part of the dwell
  int          memory_command_dwell = 0;

  // transactions since rst_n, which set the parity of the port's request toggles
  int          spi_writes_since_reset = 0;   // complete writes
  int          spi_frames_since_reset = 0;   // transactions that reached edge 8
  int          spi_reset_count = 0;

  always @(negedge rst_n) begin
    spi_writes_since_reset = 0;
    spi_frames_since_reset = 0;
    spi_reset_count++;
  end

  // A short select pulse at start-up gives the port's bit counter the edge that clears it in
  // simulation. From a random start state it would otherwise keep its value until the first transaction.
  initial begin
    spi_sclk = 0;
    spi_cs_n = 0;
    spi_mosi = 0;
    spi_keeper = 0;
    #2;
    spi_cs_n = 1;
  end

  // released spi_miso follows the keeper
  task automatic check_miso_released();
    spi_keeper = 1;
    #5;
    check_count++;
    if (spi_miso !== 1'b1)
      error("spi_miso driven while spi_cs_n is high");
    spi_keeper = 0;
    #5;
    if (spi_miso !== 1'b0)
      error("spi_miso driven while spi_cs_n is high");
  endtask

  // one transaction of a given number of rising edges; rst_n low cuts nothing on the host side.
  // A cut that is not negative raises spi_cs_n that many ns after the last edge, while spi_sclk is high.
  task automatic spi_transaction(input bit write, input bit [6:0] address, input bit [31:0] wdata,
                                 output bit [31:0] rdata, input int edges = 48, input bit modelled = 0,
                                 input real cut = -1.0);
    bit [47:0] frame;
    bit [47:0] seen;
    real start;
    real mosi_delay;
    real select_rise;
    bit late_sample;
    bit cut_done;
    int resets_before;
    late_sample = 0;
    cut_done = 0;
    resets_before = spi_reset_count;
    spi_active = 1;
    frame = {write, address, 8'(random32()), wdata};
    mosi_delay = 1.0 + (random32() % 4900) / 100.0;
    seen = 0;
    spi_keeper = 1;
    spi_mosi = frame[47];
    spi_cs_n = 0;
    start = $realtime;
    for (int n = 1; n <= edges; n++) begin
      real rise;
      rise = start + spi_setup + (n - 1) * 100.0;
      #(rise - 0.5 - $realtime);
      if (n <= 48)
        seen[48 - n] = spi_miso;
      if (n >= 2 && n <= 48 && spi_miso !== late_sample)
        error($sformatf("spi_miso changed later than 50 ns after rising edge %0d", n - 1));
      #0.5;
      spi_sclk = 1;
      spi_edge_time[n] = $realtime;

      // the model hears of a write at edge 48, before the dwell that first uses it starts
      if (n == 48 && write && modelled)
        model_write(address, wdata, $realtime);
      if (n == edges && cut >= 0.0) begin
        #(cut);
        spi_cs_n = 1;
        select_rise = $realtime;
        #(50.0 - cut);
        spi_sclk = 0;
        cut_done = 1;
        break;
      end
      #(mosi_delay);
      spi_mosi = n < 48 ? frame[47 - n] : random32() % 2;
      #(50.0 - mosi_delay);
      spi_sclk = 0;
      #1.0;
      late_sample = spi_miso;
    end
    if (!cut_done) begin
      #(100.0 - 51.0 + (random32() % 20));
      spi_cs_n = 1;
      select_rise = $realtime;
    end
    spi_mosi = random32() % 2;
    spi_active = 0;
    #10;
    check_miso_released();
    wait_until(select_rise + (spi_high > 0.0 ? spi_high : 200.0 + (random32() % 20)));
    spi_transactions++;
    if (spi_reset_count == resets_before) begin
      if (edges >= 8)
        spi_frames_since_reset++;
      if (write && edges >= 48)
        spi_writes_since_reset++;
    end
    if (edges >= 48) begin
      check_count++;
      if (seen[47:32] != 0)
        error($sformatf("spi_miso not 0 at edges 1 to 16 (0x%04h), address 0x%02h", seen[47:32], address));
    end
    rdata = seen[31:0];
  endtask

  // SPI SERVER
  // Every transaction runs in this one process and the access tasks only hand it over, so that the
  // hundreds of call sites in the runs stay small when the simulator inlines tasks.
  typedef enum int {CALL_FRAME, CALL_WRITE, CALL_WRITE_AT, CALL_READ, CALL_READ_AT, CALL_READ_QUIET} spi_call_kind_t;
  bit             spi_call = 0;
  spi_call_kind_t spi_call_kind;
  bit             spi_call_write;
  bit [6:0]       spi_call_address;
  bit [31:0]      spi_call_data;
  bit [31:0]      spi_call_result;
  int             spi_call_edges;
  real            spi_call_cut;
  int             spi_call_low;
  int             spi_call_high;
  int             spi_call_row;
  bit             spi_call_modelled;
  bit [4:0]       quiet_alarm;                 // model contents at the instant of the last quiet read
  longint         quiet_late_count;

  initial begin : spi_server
    forever begin
      wait (spi_call);
      case (spi_call_kind)
        CALL_FRAME: spi_transaction(spi_call_write, spi_call_address, spi_call_data, spi_call_result, spi_call_edges,
                                    spi_call_modelled, spi_call_cut);
        CALL_WRITE: begin
          int low;
          int high;
          bit [31:0] unused;
          write_window(spi_call_address, spi_call_data, low, high);
          if (spi_timed && (low != 0 || high != DWELL - 1))
            spi_align(48, low, high);
          spi_transaction(1, spi_call_address, spi_call_data, unused, 48, 1);
        end
        CALL_WRITE_AT: begin
          bit [31:0] unused;
          spi_align(48, spi_call_low, spi_call_high, spi_call_row);
          spi_transaction(1, spi_call_address, spi_call_data, unused, 48, 1);
        end
        CALL_READ: spi_transaction(0, spi_call_address, 0, spi_call_result);
        CALL_READ_AT: begin
          spi_align_middle(8, spi_call_low);
          spi_transaction(0, spi_call_address, 0, spi_call_result);
        end
        CALL_READ_QUIET: begin
          int index;
          real t;
          spi_align(8, 248, 252);
          spi_transaction(0, spi_call_address, 0, spi_call_result);
          grid_position(spi_edge_time[8], index, t);
          quiet_alarm = alarm_history[index % 16];
          quiet_late_count = late_history[index % 16];
        end
        default: ;
      endcase
      spi_call = 0;
    end
  end

  task automatic spi_hand_over(spi_call_kind_t kind, bit [6:0] address, bit [31:0] data);
    spi_call_kind = kind;
    spi_call_address = address;
    spi_call_data = data;
    spi_call = 1;
    wait (!spi_call);
  endtask

  task automatic spi_frame(input bit write, input bit [6:0] address, input bit [31:0] wdata,
                           output bit [31:0] rdata, input int edges = 48, input bit modelled = 0,
                           input real cut = -1.0);
    spi_call_write = write;
    spi_call_edges = edges;
    spi_call_modelled = modelled;
    spi_call_cut = cut;
    spi_hand_over(CALL_FRAME, address, wdata);
    rdata = spi_call_result;
  endtask


  // WAIT FOR A PART OF THE DWELL
  // Delays the start of a transaction so that rising edge `edge_number` falls at t = low..high of a dwell,
  // in a dwell of row `want_row` when that is not negative.
  task automatic spi_align(int edge_number, int low, int high, int want_row = -1, int want_dwell = -1);
    real offset;
    real now;
    real edge_time;
    int index;
    real t;
    int target;
    real wait_cycles_real;
    if (!grid_known)
      return;
    now = $realtime;
    offset = spi_setup + (edge_number - 1) * 100.0;
    edge_time = now + offset;
    grid_position(edge_time, index, t);
    target = random_range(low, high);
    wait_cycles_real = target - t;
    if (wait_cycles_real < 0.0)
      wait_cycles_real += DWELL;
    if (t >= low && t <= high + 0.9)
      wait_cycles_real = 0.0;
    if (want_row >= 0) begin
      int row_then;
      grid_position(edge_time + wait_cycles_real * clk_period, index, t);
      row_then = (row + index - dwell_count) % 64;
      wait_cycles_real += ((want_row - row_then + 64) % 64) * DWELL;
    end
    if (want_dwell >= 0) begin
      grid_position(edge_time + wait_cycles_real * clk_period, index, t);
      if (index > want_dwell)
        error($sformatf("bench: transaction for dwell %0d cannot start in time", want_dwell));
      else
        wait_cycles_real += (want_dwell - index) * DWELL;
    end
    #(wait_cycles_real * clk_period);
  endtask

  // Rising edge `edge_number` at t = target + 0.5 of the next dwell that allows it, half a cycle clear of
  // both clk edges, so that the cycles of a read window are known exactly.
  task automatic spi_align_middle(int edge_number, int target);
    int index;
    real t;
    real wait_cycles_real;
    if (!grid_known) begin
      error("bench: read at a dwell time with no dwell grid");
      return;
    end
    grid_position($realtime + spi_setup + (edge_number - 1) * 100.0, index, t);
    wait_cycles_real = target + 0.5 - t;
    while (wait_cycles_real < 0.0)
      wait_cycles_real += DWELL;
    #(wait_cycles_real * clk_period);
  endtask

  // window of edge 48 for a write, from where its first use is certain
  function automatic void write_window(bit [6:0] address, bit [31:0] data, output int low, output int high);
    low = 0;
    high = DWELL - 1;
    case (address)
      CONTROL, COMMAND, AVERAGE, DAC_SHIFT, 7'h08, 7'h09, 7'h0A, 7'h0B: begin
        low = 172;
        high = 236;
      end
      ALARM, ALARM_MASK: begin
        low = 20;
        high = 140;
      end
      MEM_COMMAND: begin
        if (shadow[MEM_ADDR][1:0] == MEM_CODE) begin
          low = 9;
          high = 236;
        end else if (shadow[MEM_ADDR][1:0] != MEM_SCIENCE) begin
          low = 24;
          high = 250;
        end
      end
      default: ;
    endcase
  endfunction

  // MODEL HOOK FOR A FINISHED WRITE
  function automatic void model_write(bit [6:0] address, bit [31:0] data, real edge48);
    int index;
    real t;
    int effective;
    int memory;
    int select;
    int location;
    bit receiver_held;
    if (grid_known) begin
      grid_position(edge48, index, t);
      effective = index + 1;
    end else begin
      index = dwell_count;
      t = 0.0;
      effective = dwell_count + 1;
    end
    if (trace)
      $display("TRACE %0.1f ns: write 0x%02h = 0x%08h at dwell %0d t = %0.1f, row %0d", $realtime, address, data,
               index, t, row);
    receiver_held = shadow[CONTROL][1];
    case (address)
      CONTROL     : shadow[CONTROL] = data & 32'h3;
      AVERAGE     : shadow[AVERAGE] = data & 32'h3F;
      DAC_SHIFT   : shadow[DAC_SHIFT] = data & 32'h7;
      7'h08, 7'h09, 7'h0A, 7'h0B : shadow[address] = data & 32'hFFFF;
      ALARM_MASK  : begin
        shadow[ALARM_MASK] = data & 32'h1F;
        model_mask = data[4:0];
      end
      ALARM       : model_alarm &= ~data[4:0];
      MEM_ADDR    : shadow[MEM_ADDR] = data & 32'hFFF;
      MEM_WDATA   : shadow[MEM_WDATA] = data;
      default     : ;
    endcase
    case (address)
      CONTROL, COMMAND, AVERAGE, DAC_SHIFT, 7'h08, 7'h09, 7'h0A, 7'h0B: begin
        if (grid_known && (t < 168.0 || t > 246.0) && spi_timed)
          error($sformatf("bench: write of register 0x%0h at t = %0.1f", address, t));
        model_queue(effective, EFFECT_REGISTER, 0, int'(address), data);
        if (address == CONTROL && receiver_held && !data[1] && grid_known)
          model_release(edge48, index, t);
      end
      MEM_COMMAND: begin
        memory = int'(shadow[MEM_ADDR][1:0]);
        select = int'(shadow[MEM_ADDR][3:2]);
        location = int'(shadow[MEM_ADDR][11:4]);
        if (memory == MEM_GAIN || memory == MEM_INTEGRATOR) begin
          if (t <= 11.0)
            effective = index;

          else if (t < 20.0 && spi_timed)
            error($sformatf("bench: memory command at t = %0.1f", t));
        end
        if (memory == MEM_CODE && (t < 8.0 || t > 240.0) && spi_timed)
          error($sformatf("bench: code memory command at t = %0.1f", t));
        memory_command_dwell = effective;
        if (data[1] && !data[0]) begin
          case (memory)
            MEM_GAIN       : model_queue(effective, EFFECT_GAIN, select, location % 64, shadow[MEM_WDATA]);
            MEM_INTEGRATOR : model_queue(effective, EFFECT_INTEGRATOR, select, location % 64, shadow[MEM_WDATA]);
            MEM_CODE       : model_queue(effective, EFFECT_CODE, select % 2, location % 64, shadow[MEM_WDATA]);
            default        : ;
          endcase
          // The model starts a dwell when it sees the load transfer, at about t = 1.5. A gain or
          // integrator write that lands later in the window belongs to this dwell's sweep, so it is
          // applied at once.
          if (dwell_valid && effective <= dwell_index && (memory == MEM_GAIN || memory == MEM_INTEGRATOR)) begin
            for (int i = 0; i < effects.size(); ) begin
              if (effects[i].dwell <= dwell_index && (effects[i].kind == EFFECT_GAIN || effects[i].kind == EFFECT_INTEGRATOR)) begin
                model_apply(effects[i]);
                effects.delete(i);
              end else
                i++;
            end
            model_history[dwell_index % 16] = model_integrator;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // REGISTER ACCESS
  task automatic reg_write(bit [6:0] address, bit [31:0] data);
    spi_hand_over(CALL_WRITE, address, data);
  endtask

  // a write with its edge 48 at t = low..high, used from the next dwell
  task automatic reg_write_at(bit [6:0] address, bit [31:0] data, int low, int high, int want_row = -1);
    spi_call_low = low;
    spi_call_high = high;
    spi_call_row = want_row;
    spi_hand_over(CALL_WRITE_AT, address, data);
  endtask

  task automatic reg_read(bit [6:0] address, output bit [31:0] data);
    spi_hand_over(CALL_READ, address, 0);
    data = spi_call_result;
  endtask

  // a read with edge 8 at t = target + 0.5
  task automatic reg_read_at(bit [6:0] address, int target, output bit [31:0] data);
    spi_call_low = target;
    spi_hand_over(CALL_READ_AT, address, 0);
    data = spi_call_result;
  endtask

  // a read whose window (cycles 2 and 3 after edge 8) falls where no alarm bit or count can change
  task automatic reg_read_quiet(bit [6:0] address, output bit [31:0] data);
    spi_hand_over(CALL_READ_QUIET, address, 0);
    data = spi_call_result;
  endtask

  task automatic reg_check(bit [6:0] address, bit [31:0] expected, string what = "");
    bit [31:0] data;
    reg_read(address, data);
    expect_equal(data, expected, $sformatf("register 0x%02h %s", address, what));
  endtask

  // MEMORY ACCESS
  task automatic memory_wait(int limit = 40);
    bit [31:0] data;
    for (int i = 0; i < limit; i++) begin
      reg_read(MEM_COMMAND, data);
      if (!data[0])
        return;
    end
    error("MEM_COMMAND busy did not fall");
  endtask

  task automatic memory_write(int memory, int select, int address, bit [31:0] data);
    reg_write(MEM_ADDR, {20'h0, 8'(address), 2'(select), 2'(memory)});
    reg_write(MEM_WDATA, data);
    reg_write(MEM_COMMAND, 32'h2);
    memory_wait();
  endtask

  // returns the data and the dwell whose integrators it must show
  task automatic memory_read(int memory, int select, int address, output bit [31:0] data, output int dwell);
    reg_write(MEM_ADDR, {20'h0, 8'(address), 2'(select), 2'(memory)});
    reg_write(MEM_COMMAND, 32'h1);
    dwell = memory_command_dwell;
    memory_wait();
    reg_read(MEM_RDATA, data);
  endtask

  task automatic memory_check(int memory, int select, int address);
    bit [31:0] data;
    int dwell;
    memory_read(memory, select, address, data, dwell);
    expect_equal(data, model_memory(memory, select, address, dwell),
                 $sformatf("memory %0d select %0d address %0d", memory, select, address));
  endtask

  task automatic wait_init_done();
    bit [31:0] data;
    for (int i = 0; i < 20; i++) begin
      reg_read(STATUS, data);
      if (!data[0])
        return;
    end
    error("STATUS.init_busy did not fall");
  endtask
