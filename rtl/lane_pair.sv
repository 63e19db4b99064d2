// Lane pair partition: two PI lanes with their gain and integrator SRAMs, memory access and BIST collars.
module lane_pair #(
    parameter int GAIN_WIDTH = 12
) (
    input  logic        clk,
    input  logic        rst_n,

    // sweep
    input  logic        sweep_start,
    input  logic        sweep_bank,
    input  logic        sweep_clear,
    input  logic        pixel_valid,
    input  logic [5:0]  pixel_index,
    input  logic        code_sign,
    input  logic        code_next,

    // error
    input  logic [15:0] error_even,
    input  logic [15:0] error_odd,

    // sums
    output logic [21:0] sum_even,
    output logic [21:0] sum_odd,
    output logic        sum_valid,

    // science
    output logic [31:0] sci_word_even,
    output logic [31:0] sci_word_odd,
    output logic        sci_valid,

    // status
    output logic        sat_even,
    output logic        sat_odd,
    output logic        init_busy,

    // access
    input  logic [1:0]  mem_sel,
    input  logic [5:0]  mem_addr,
    input  logic        mem_column,
    input  logic [31:0] mem_wdata,
    input  logic        mem_write,
    input  logic        mem_read,
    output logic [31:0] mem_rdata,
    output logic        mem_ready,

    // BIST
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [5:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    output logic [2:0]  bist_fail,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  scan_in,   // stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]  scan_out
);

  localparam int GAINS = 4 * GAIN_WIDTH;

  // INPUT REGISTERS
  logic               sweep_start_q;
  logic               sweep_bank_q;
  logic               sweep_clear_q;
  logic               pixel_valid_q;
  logic [5:0]         pixel_index_q;
  logic               code_sign_q;
  logic               code_next_q;
  logic signed [15:0] error_even_q;
  logic signed [15:0] error_odd_q;
  logic [1:0]         mem_sel_q;
  logic [5:0]         mem_addr_q;
  logic               mem_column_q;
  logic [31:0]        mem_wdata_q;
  logic               mem_write_q;
  logic               mem_read_q;
  logic               bist_en_q;
  logic               bist_men_q;
  logic               bist_wen_q;
  logic               bist_ren_q;
  logic [5:0]         bist_addr_q;
  logic               bist_data_q;
  logic               bist_check_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start_q <= 1'b0;
      sweep_bank_q <= 1'b0;
      sweep_clear_q <= 1'b0;
      pixel_valid_q <= 1'b0;
      mem_write_q <= 1'b0;
      mem_read_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_check_q <= 1'b0;
    end else begin
      sweep_start_q <= sweep_start;
      sweep_bank_q <= sweep_bank;
      sweep_clear_q <= sweep_clear;
      pixel_valid_q <= pixel_valid;
      mem_write_q <= mem_write;
      mem_read_q <= mem_read;
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_check_q <= bist_check;
    end
  end

  always_ff @(posedge clk) begin
    pixel_index_q <= pixel_index;
    code_sign_q <= code_sign;
    code_next_q <= code_next;
    mem_sel_q <= mem_sel;
    mem_addr_q <= mem_addr;
    mem_column_q <= mem_column;
    mem_wdata_q <= mem_wdata;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // The error is taken in the cycle of pixel 0 and held to the end of the sweep.
  always_ff @(posedge clk) begin
    if (!pixel_valid_q) begin
      error_even_q <= error_even;
      error_odd_q <= error_odd;
    end
  end

  // MEMORY INITIALIZATION
  logic       bist_en_d;
  logic       init_active;
  logic [5:0] init_addr;
  logic       init_write;

  // Initialization is held pending through BIST, so init_busy stays high until the rewrite is
  // done. Writes start two cycles after bist_en falls at the macros, so MEN stays low around the change.
  assign init_write = init_active & ~bist_en_q & ~bist_en_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_d <= 1'b0;
      init_active <= 1'b1;
      init_addr <= '0;
    end else begin
      bist_en_d <= bist_en_q;
      if (bist_en_q) begin
        init_active <= 1'b1;
        init_addr <= '0;
      end else if (init_write) begin
        init_addr <= init_addr + 6'd1;
        if (&init_addr) begin
          init_active <= 1'b0;
        end
      end
    end
  end

  // SWEEP CONTROL
  logic       sweep_clear_hold;
  logic       prefetch_pending;
  logic       prefetch_start;
  logic [5:0] prefetch_phase;
  logic [3:0] gain_pick;         // one-hot: buffer 0, 1, 2, then read register
  logic [3:0] integrator_pick;   // gain_pick one stage later

  // A sweep that starts during initialization prefetches once initialization is done.
  assign prefetch_start = (sweep_start_q | prefetch_pending) & ~init_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_clear_hold <= 1'b0;
      prefetch_pending <= 1'b0;
      prefetch_phase <= '0;
      gain_pick <= 4'b0001;
      integrator_pick <= 4'b0001;
    end else begin
      if (sweep_start_q) begin
        sweep_clear_hold <= sweep_clear_q;
      end
      prefetch_pending <= (sweep_start_q | prefetch_pending) & init_active;
      prefetch_phase <= {prefetch_phase[4:0], prefetch_start};
      if (prefetch_start) begin
        gain_pick <= 4'b0001;
      end else if (pixel_valid_q && !gain_pick[3]) begin
        gain_pick <= gain_pick << 1;
      end
      integrator_pick <= gain_pick;
    end
  end

  // PIXEL PIPELINE
  logic       pixel_first;
  logic       pixel_last;
  logic       valid_b;
  logic       valid_c;
  logic       valid_d;
  logic [5:0] index_b;
  logic [5:0] index_c;
  logic [5:0] index_d;

  assign pixel_first = pixel_valid_q & (pixel_index_q == 6'd0);
  assign pixel_last = pixel_valid_q & (pixel_index_q == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
    end else begin
      valid_b <= pixel_valid_q;
      valid_c <= valid_b;
      valid_d <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    index_b <= pixel_index_q;
    index_c <= index_b;
    index_d <= index_c;
  end

  // SWEEP READS
  logic       gain_read;
  logic [5:0] gain_read_addr;
  logic       integrator_read;
  logic [5:0] integrator_read_addr;

  // Gains are read three pixels ahead of stage A and integrators two pixels ahead of
  // stage B. The first pixels of a sweep come from the prefetch buffers.
  assign gain_read = (|prefetch_phase[2:0]) | (pixel_valid_q & (pixel_index_q < 6'd61));
  assign gain_read_addr = pixel_valid_q ? pixel_index_q + 6'd3 : {4'd0, prefetch_phase[2:1]};
  assign integrator_read = (|prefetch_phase[1:0]) | (pixel_valid_q & (pixel_index_q < 6'd62));
  assign integrator_read_addr = pixel_valid_q ? pixel_index_q + 6'd2 : {5'd0, prefetch_phase[1]};

  // ACCESS REQUEST
  logic       access_start;
  logic       access_gain;
  logic       access_bank;
  logic [1:0] access_target;   // 0 gain, 1 bank 0, 2 bank 1, 3 none

  assign access_start = mem_write_q | mem_read_q;
  assign access_gain = access_start & (mem_sel_q == 2'd0);
  assign access_bank = access_start & (mem_sel_q == 2'd1);

  always_comb begin
    case (mem_sel_q)
      2'd0: access_target = 2'd0;
      2'd1: access_target = sweep_bank_q ? 2'd2 : 2'd1;
      default: access_target = 2'd3;
    endcase
  end

  // SRAM CONTROL REGISTERS
  logic              gain_men;
  logic              gain_wen;
  logic              gain_ren;
  logic [5:0]        gain_addr;
  logic              gain_men_next;
  logic              gain_wen_next;
  logic              gain_ren_next;
  logic [5:0]        gain_addr_next;
  logic [1:0]        bank_men;
  logic [1:0]        bank_wen;
  logic [1:0]        bank_ren;
  logic [1:0][5:0]   bank_addr;
  logic [1:0]        bank_men_next;
  logic [1:0]        bank_wen_next;
  logic [1:0]        bank_ren_next;
  logic [1:0][5:0]   bank_addr_next;
  logic [63:0]       write_data;
  logic [1:0]        write_half;
  logic signed [31:0] integrator_next_even;
  logic signed [31:0] integrator_next_odd;

  always_comb begin
    gain_men_next = 1'b1;
    gain_wen_next = 1'b0;
    gain_ren_next = 1'b0;
    gain_addr_next = gain_addr;
    if (init_write) begin
      gain_wen_next = 1'b1;
      gain_addr_next = init_addr;
    end else if (gain_read) begin
      gain_ren_next = 1'b1;
      gain_addr_next = gain_read_addr;
    end else if (access_gain) begin
      gain_wen_next = mem_write_q;
      gain_ren_next = 1'b1;
      gain_addr_next = mem_addr_q;
    end else begin
      gain_men_next = 1'b0;
    end
  end

  // The sweep reads bank sweep_bank and writes the other one.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_men_next[bank] = 1'b1;
      bank_wen_next[bank] = 1'b0;
      bank_ren_next[bank] = 1'b0;
      bank_addr_next[bank] = bank_addr[bank];
      if (init_write) begin
        bank_wen_next[bank] = 1'b1;
        bank_addr_next[bank] = init_addr;
      end else if (valid_d && sweep_bank_q != 1'(bank)) begin
        bank_wen_next[bank] = 1'b1;
        bank_addr_next[bank] = index_d;
      end else if (integrator_read && sweep_bank_q == 1'(bank)) begin
        bank_ren_next[bank] = 1'b1;
        bank_addr_next[bank] = integrator_read_addr;
      end else if (access_bank && sweep_bank_q == 1'(bank)) begin
        bank_wen_next[bank] = mem_write_q;
        bank_ren_next[bank] = 1'b1;
        bank_addr_next[bank] = mem_addr_q;
      end else begin
        bank_men_next[bank] = 1'b0;
      end
    end
  end

  // Access writes read back through the macro, so a write completes with the word it wrote.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_men <= 1'b0;
      gain_wen <= 1'b0;
      gain_ren <= 1'b0;
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
    end else begin
      gain_men <= gain_men_next & ~bist_en_q;
      gain_wen <= gain_wen_next;
      gain_ren <= gain_ren_next;
      bank_men <= bank_men_next & {2{~bist_en_q}};
      bank_wen <= bank_wen_next;
      bank_ren <= bank_ren_next;
    end
  end

  always_ff @(posedge clk) begin
    gain_addr <= gain_addr_next;
    bank_addr <= bank_addr_next;
    if (init_write) begin
      write_data <= '0;
      write_half <= 2'b11;
    end else if (valid_d) begin
      write_data <= {integrator_next_odd, integrator_next_even};
      write_half <= 2'b11;
    end else if (access_start && mem_write_q) begin
      write_data <= {2{mem_wdata_q}};
      write_half <= mem_column_q ? 2'b10 : 2'b01;
    end
  end

  // MACRO HOLD-OFF
  // Every SRAM enable is held low while test_mode is high. The chains load
  // bist_en_q and the enable flops with any value, so the macros stay idle in
  // shift and in captures of any length. test_mode is static, so it needs no
  // flop and gives no timing arc in a mode.
  logic macro_hold;

  assign macro_hold = test_mode;

  // SRAMS
  logic [63:0] write_mask;
  logic [63:0] gain_dout;
  logic [63:0] int0_dout;
  logic [63:0] int1_dout;
  logic [63:0] gain_bist_din;
  logic [63:0] int0_bist_din;
  logic [63:0] int1_bist_din;

  assign write_mask = {{32{write_half[1]}}, {32{write_half[0]}}};

  sram_64x64 u_gain_ram (
      .clk       (clk),
      .men       (gain_men & ~macro_hold),
      .wen       (gain_wen),
      .ren       (gain_ren),
      .addr      (gain_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (gain_dout),
      .bist_en   (bist_en_q),
      .bist_men  (bist_men_q & ~macro_hold),
      .bist_wen  (bist_wen_q),
      .bist_ren  (bist_ren_q),
      .bist_addr (bist_addr_q),
      .bist_din  (gain_bist_din)
  );

  sram_64x64 u_int0_ram (
      .clk       (clk),
      .men       (bank_men[0] & ~macro_hold),
      .wen       (bank_wen[0]),
      .ren       (bank_ren[0]),
      .addr      (bank_addr[0]),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (int0_dout),
      .bist_en   (bist_en_q),
      .bist_men  (bist_men_q & ~macro_hold),
      .bist_wen  (bist_wen_q),
      .bist_ren  (bist_ren_q),
      .bist_addr (bist_addr_q),
      .bist_din  (int0_bist_din)
  );

  sram_64x64 u_int1_ram (
      .clk       (clk),
      .men       (bank_men[1] & ~macro_hold),
      .wen       (bank_wen[1]),
      .ren       (bank_ren[1]),
      .addr      (bank_addr[1]),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (int1_dout),
      .bist_en   (bist_en_q),
      .bist_men  (bist_men_q & ~macro_hold),
      .bist_wen  (bist_wen_q),
      .bist_ren  (bist_ren_q),
      .bist_addr (bist_addr_q),
      .bist_din  (int1_bist_din)
  );

  // READ REGISTERS
  logic [63:0] gain_read_data;
  logic [63:0] int0_read_data;
  logic [63:0] int1_read_data;
  logic [63:0] bank_read_data;
  logic [GAINS-1:0] read_gains;   // {Ki odd, Kp odd, Ki even, Kp even}

  always_ff @(posedge clk) begin
    gain_read_data <= gain_dout;
    int0_read_data <= int0_dout;
    int1_read_data <= int1_dout;
  end

  assign bank_read_data = sweep_bank_q ? int1_read_data : int0_read_data;
  assign read_gains = {gain_read_data[48 +: GAIN_WIDTH], gain_read_data[32 +: GAIN_WIDTH], gain_read_data[16 +: GAIN_WIDTH], gain_read_data[0 +: GAIN_WIDTH]};

  // PREFETCH BUFFERS
  logic [GAINS-1:0] gain_buffer [3];
  logic [63:0]      integrator_buffer [2];
  logic [GAINS-1:0] stage_gains;
  logic [63:0]      stage_integrators;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (prefetch_phase[3+k]) begin
        gain_buffer[k] <= read_gains;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (prefetch_phase[3+k]) begin
        integrator_buffer[k] <= bank_read_data;
      end
    end
  end

  assign stage_gains = ({GAINS{gain_pick[0]}} & gain_buffer[0])
                     | ({GAINS{gain_pick[1]}} & gain_buffer[1])
                     | ({GAINS{gain_pick[2]}} & gain_buffer[2])
                     | ({GAINS{gain_pick[3]}} & read_gains);
  assign stage_integrators = ({64{integrator_pick[0]}} & integrator_buffer[0])
                           | ({64{integrator_pick[1]}} & integrator_buffer[1])
                           | ({64{integrator_pick[2] | integrator_pick[3]}} & bank_read_data);

  // LANES
  logic               pixel_done_even;
  logic               pixel_done_odd;
  logic signed [15:0] signed_error_even;
  logic signed [15:0] signed_error_odd;
  logic signed [15:0] feedback_even;
  logic signed [15:0] feedback_odd;
  logic               sum_done_even;
  logic               sum_done_odd;
  logic signed [21:0] sum_next_even;
  logic signed [21:0] sum_next_odd;
  logic               saturated_next_even;
  logic               saturated_next_odd;

  pi_lane #(
      .GAIN_WIDTH (GAIN_WIDTH)
  ) u_lane_even (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .pixel_valid       (pixel_valid_q),
      .pixel_first       (pixel_first),
      .pixel_last        (pixel_last),
      .code_sign         (code_sign_q),
      .code_next         (code_next_q),
      .error             (error_even_q),
      .gain_proportional (stage_gains[0 +: GAIN_WIDTH]),
      .gain_integral     (stage_gains[GAIN_WIDTH +: GAIN_WIDTH]),
      .sweep_clear       (sweep_clear_hold),
      .integrator        (stage_integrators[31:0]),
      .integrator_next   (integrator_next_even),
      .pixel_done        (pixel_done_even),
      .signed_error      (signed_error_even),
      .feedback          (feedback_even),
      .sum_done          (sum_done_even),
      .sum_next          (sum_next_even),
      .saturated_next    (saturated_next_even)
  );

  pi_lane #(
      .GAIN_WIDTH (GAIN_WIDTH)
  ) u_lane_odd (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .pixel_valid       (pixel_valid_q),
      .pixel_first       (pixel_first),
      .pixel_last        (pixel_last),
      .code_sign         (code_sign_q),
      .code_next         (code_next_q),
      .error             (error_odd_q),
      .gain_proportional (stage_gains[2*GAIN_WIDTH +: GAIN_WIDTH]),
      .gain_integral     (stage_gains[3*GAIN_WIDTH +: GAIN_WIDTH]),
      .sweep_clear       (sweep_clear_hold),
      .integrator        (stage_integrators[63:32]),
      .integrator_next   (integrator_next_odd),
      .pixel_done        (pixel_done_odd),
      .signed_error      (signed_error_odd),
      .feedback          (feedback_odd),
      .sum_done          (sum_done_odd),
      .sum_next          (sum_next_odd),
      .saturated_next    (saturated_next_odd)
  );

  // OUTPUT REGISTERS
  // The last accumulate loads the sum registers directly, so sum_valid comes six cycles
  // after the cycle of pixel 63 at the ports.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_even <= '0;
      sum_odd <= '0;
      sum_valid <= 1'b0;
      sat_even <= 1'b0;
      sat_odd <= 1'b0;
      sci_word_even <= '0;
      sci_word_odd <= '0;
      sci_valid <= 1'b0;
      init_busy <= 1'b1;
    end else begin
      sum_valid <= sum_done_even;
      if (sum_done_even) begin
        sum_even <= sum_next_even;
        sat_even <= saturated_next_even;
      end
      if (sum_done_odd) begin
        sum_odd <= sum_next_odd;
        sat_odd <= saturated_next_odd;
      end
      sci_valid <= pixel_done_even;
      if (pixel_done_even) begin
        sci_word_even <= {signed_error_even, feedback_even};
      end
      if (pixel_done_odd) begin
        sci_word_odd <= {signed_error_odd, feedback_odd};
      end
      init_busy <= init_active;
    end
  end

  // ACCESS COMPLETION
  logic [2:0]      access_valid_pipe;
  logic [2:0][2:0] access_info_pipe;   // {column, target} per stage
  logic [1:0]      access_done_target;
  logic            access_done_column;
  logic [63:0]     access_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_pipe <= '0;
    end else begin
      access_valid_pipe <= {access_valid_pipe[1:0], access_start};
    end
  end

  always_ff @(posedge clk) begin
    access_info_pipe <= {access_info_pipe[1:0], {mem_column_q, access_target}};
  end

  assign access_done_target = access_info_pipe[2][1:0];
  assign access_done_column = access_info_pipe[2][2];

  always_comb begin
    case (access_done_target)
      2'd0: access_word = gain_read_data;
      2'd1: access_word = int0_read_data;
      2'd2: access_word = int1_read_data;
      default: access_word = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ready <= 1'b0;
      mem_rdata <= '0;
    end else begin
      mem_ready <= access_valid_pipe[2];
      if (access_valid_pipe[2]) begin
        mem_rdata <= access_done_column ? access_word[63:32] : access_word[31:0];
      end
    end
  end

  // BIST COLLARS
  logic bist_first;

  assign bist_first = bist_en_q & ~bist_en_d;

  lane_bist_collar u_gain_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (bist_first),
      .background (bist_data_q),
      .check      (bist_check_q),
      .read_data  (gain_read_data),
      .write_data (gain_bist_din),
      .fail       (bist_fail[0])
  );

  lane_bist_collar u_int0_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (bist_first),
      .background (bist_data_q),
      .check      (bist_check_q),
      .read_data  (int0_read_data),
      .write_data (int0_bist_din),
      .fail       (bist_fail[1])
  );

  lane_bist_collar u_int1_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (bist_first),
      .background (bist_data_q),
      .check      (bist_check_q),
      .read_data  (int1_read_data),
      .write_data (int1_bist_din),
      .fail       (bist_fail[2])
  );

  // SCAN
  assign scan_out = '0;

endmodule
