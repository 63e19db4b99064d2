// Kimbolton-CDM chip: pad ring, clocking and resets, and the units of the readout loop.
module kimbolton (
  // SOUTH
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_sync,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic       alarm,

  // WEST
  input  logic       adc_dco,
  input  logic       adc_fco,
  input  logic [7:0] adc_data,

  // NORTH
  output logic       dac_clk,
  output logic [7:0] dac_data,
  output logic [1:0] dac_addr,
  output logic       dac_load,
  output logic       row_advance,
  output logic       row_frame_start,

  // EAST
  output logic       sci_clk,
  output logic [3:0] sci_data,
  output logic       sci_frame,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso
);

  // PAD SIGNALS
  logic       clk_in;
  logic       rst_n_in;
  logic       frame_sync_in;
  logic       scan_en_in;
  logic       test_mode_in;
  logic       alarm_out;
  logic       adc_dco_in;
  logic       adc_fco_in;
  logic [7:0] adc_data_in;
  logic       dac_clk_out;
  logic [7:0] dac_data_out;
  logic [1:0] dac_addr_out;
  logic       dac_load_out;
  logic       row_advance_out;
  logic       row_frame_start_out;
  logic       sci_clk_out;
  logic [3:0] sci_data_out;
  logic       sci_frame_out;
  logic       spi_sclk_in;
  logic       spi_cs_n_in;
  logic       spi_mosi_in;
  logic       spi_miso_out;

  // WEST PADS
  pad_in u_pad_adc_dco (
    .pad  (adc_dco),
    .core (adc_dco_in)
  );

  pad_in u_pad_adc_fco (
    .pad  (adc_fco),
    .core (adc_fco_in)
  );

  pad_in u_pad_adc_data0 (
    .pad  (adc_data[0]),
    .core (adc_data_in[0])
  );

  pad_in u_pad_adc_data1 (
    .pad  (adc_data[1]),
    .core (adc_data_in[1])
  );

  pad_in u_pad_adc_data2 (
    .pad  (adc_data[2]),
    .core (adc_data_in[2])
  );

  pad_in u_pad_adc_data3 (
    .pad  (adc_data[3]),
    .core (adc_data_in[3])
  );

  pad_in u_pad_adc_data4 (
    .pad  (adc_data[4]),
    .core (adc_data_in[4])
  );

  pad_in u_pad_adc_data5 (
    .pad  (adc_data[5]),
    .core (adc_data_in[5])
  );

  pad_in u_pad_adc_data6 (
    .pad  (adc_data[6]),
    .core (adc_data_in[6])
  );

  pad_in u_pad_adc_data7 (
    .pad  (adc_data[7]),
    .core (adc_data_in[7])
  );

  (* keep *)
  pad_vdd u_pad_vdd_w0 ();

  (* keep *)
  pad_vss u_pad_vss_w0 ();

  (* keep *)
  pad_vdd u_pad_vdd_w1 ();

  (* keep *)
  pad_vss u_pad_vss_w1 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_w ();

  (* keep *)
  pad_iovss u_pad_iovss_w ();

  // NORTH PADS
  pad_out30 u_pad_dac_clk (
    .core (dac_clk_out),
    .pad  (dac_clk)
  );

  pad_out30 u_pad_dac_data0 (
    .core (dac_data_out[0]),
    .pad  (dac_data[0])
  );

  pad_out30 u_pad_dac_data1 (
    .core (dac_data_out[1]),
    .pad  (dac_data[1])
  );

  pad_out30 u_pad_dac_data2 (
    .core (dac_data_out[2]),
    .pad  (dac_data[2])
  );

  pad_out30 u_pad_dac_data3 (
    .core (dac_data_out[3]),
    .pad  (dac_data[3])
  );

  pad_out30 u_pad_dac_data4 (
    .core (dac_data_out[4]),
    .pad  (dac_data[4])
  );

  pad_out30 u_pad_dac_data5 (
    .core (dac_data_out[5]),
    .pad  (dac_data[5])
  );

  pad_out30 u_pad_dac_data6 (
    .core (dac_data_out[6]),
    .pad  (dac_data[6])
  );

  pad_out30 u_pad_dac_data7 (
    .core (dac_data_out[7]),
    .pad  (dac_data[7])
  );

  pad_out30 u_pad_dac_addr0 (
    .core (dac_addr_out[0]),
    .pad  (dac_addr[0])
  );

  pad_out30 u_pad_dac_addr1 (
    .core (dac_addr_out[1]),
    .pad  (dac_addr[1])
  );

  pad_out30 u_pad_dac_load (
    .core (dac_load_out),
    .pad  (dac_load)
  );

  pad_out30 u_pad_row_advance (
    .core (row_advance_out),
    .pad  (row_advance)
  );

  pad_out30 u_pad_row_frame_start (
    .core (row_frame_start_out),
    .pad  (row_frame_start)
  );

  (* keep *)
  pad_iovdd u_pad_iovdd_n ();

  (* keep *)
  pad_iovss u_pad_iovss_n ();

  // EAST PADS
  pad_out30 u_pad_sci_clk (
    .core (sci_clk_out),
    .pad  (sci_clk)
  );

  pad_out30 u_pad_sci_data0 (
    .core (sci_data_out[0]),
    .pad  (sci_data[0])
  );

  pad_out30 u_pad_sci_data1 (
    .core (sci_data_out[1]),
    .pad  (sci_data[1])
  );

  pad_out30 u_pad_sci_data2 (
    .core (sci_data_out[2]),
    .pad  (sci_data[2])
  );

  pad_out30 u_pad_sci_data3 (
    .core (sci_data_out[3]),
    .pad  (sci_data[3])
  );

  pad_out30 u_pad_sci_frame (
    .core (sci_frame_out),
    .pad  (sci_frame)
  );

  pad_in u_pad_spi_sclk (
    .pad  (spi_sclk),
    .core (spi_sclk_in)
  );

  pad_in u_pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (spi_cs_n_in)
  );

  pad_in u_pad_spi_mosi (
    .pad  (spi_mosi),
    .core (spi_mosi_in)
  );

  // The MISO enable comes straight from the select pin, not from a flop, so the pad
  // releases the line as soon as spi_cs_n rises. The host does not sample it then.
  pad_tri u_pad_spi_miso (
    .core   (spi_miso_out),
    .enable (!spi_cs_n_in),
    .pad    (spi_miso)
  );

  (* keep *)
  pad_vdd u_pad_vdd_e0 ();

  (* keep *)
  pad_vss u_pad_vss_e0 ();

  (* keep *)
  pad_vdd u_pad_vdd_e1 ();

  (* keep *)
  pad_vss u_pad_vss_e1 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_e ();

  (* keep *)
  pad_iovss u_pad_iovss_e ();

  // SOUTH PADS
  pad_in u_pad_clk (
    .pad  (clk),
    .core (clk_in)
  );

  pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_in)
  );

  pad_in u_pad_frame_sync (
    .pad  (frame_sync),
    .core (frame_sync_in)
  );

  pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_in)
  );

  pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_in)
  );

  pad_out16 u_pad_alarm (
    .core (alarm_out),
    .pad  (alarm)
  );

  (* keep *)
  pad_vdd u_pad_vdd_s0 ();

  (* keep *)
  pad_vss u_pad_vss_s0 ();

  (* keep *)
  pad_vdd u_pad_vdd_s1 ();

  (* keep *)
  pad_vss u_pad_vss_s1 ();

  (* keep *)
  pad_vdd u_pad_vdd_s2 ();

  (* keep *)
  pad_vss u_pad_vss_s2 ();

  (* keep *)
  pad_vdd u_pad_vdd_s3 ();

  (* keep *)
  pad_vss u_pad_vss_s3 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_s ();

  (* keep *)
  pad_iovss u_pad_iovss_s ();
  // CLOCKS
  // In scan mode the receiver and SPI flops shift on clk.
  logic adc_clock;
  logic spi_clock;

  clock_mux u_adc_clock_mux (
    .clk0    (adc_dco_in),
    .clk1    (clk_in),
    .select  (test_mode_in),
    .clk_out (adc_clock)
  );

  clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk_in),
    .clk1    (clk_in),
    .select  (test_mode_in),
    .clk_out (spi_clock)
  );

  // RESETS
  // rx_reset is a core register, so it joins the receiver reset ahead of the adc_dco
  // synchronizer. Scan mode leaves that reset to the pin alone.
  logic rst_core_n;
  logic rst_adc_n;
  logic adc_reset_request_n;
  logic rx_reset;

  assign adc_reset_request_n = rst_n_in && (test_mode_in || !rx_reset);

  reset_sync u_core_reset_sync (
    .clk        (clk_in),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode_in),
    .rst_sync_n (rst_core_n)
  );

  reset_sync u_adc_reset_sync (
    .clk        (adc_clock),
    .rst_n      (adc_reset_request_n),
    .test_mode  (test_mode_in),
    .rst_sync_n (rst_adc_n)
  );

  // FRAME SYNC
  // The synchronizer carries the inverted level, so that its reset state
  // stands for frame_sync high: a level that is already high when the reset
  // ends is no rising edge, and the first frame starts on the first rising
  // edge after it. frame_sync_synced is therefore low while the pin is high.
  logic frame_sync_synced;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_frame (
    .clk   (clk_in),
    .rst_n (rst_core_n),
    .d     (!frame_sync_in),
    .q     (frame_sync_synced)
  );

  // UNIT SIGNALS
  logic         word_valid;
  logic [63:0]  words;
  logic         acc_done;
  logic [63:0]  error;
  logic         dwell_start;
  logic         load_request;
  logic         load_frame_start;
  logic         frame_start;
  logic [5:0]   current_row;
  logic [15:0]  frame_count;
  logic         late;
  logic         lane_window;
  logic         row_read;
  logic [5:0]   row_index;
  logic         row_valid;
  logic [63:0]  row_data;
  logic         sweep_start;
  logic         sweep_bank;
  logic         sweep_clear;
  logic         pixel_valid;
  logic [5:0]   pixel_index;
  logic         code_sign;
  logic         code_next;
  logic         capture_enable;
  logic [1:0]   capture_column;
  logic         clear_command;
  logic         clear_pending;
  logic         init_busy;
  logic         code_init_busy;
  logic [1:0]   pair_init_busy;
  logic [1:0]   sum_valid;
  logic [87:0]  sums;                 // column c in bits 22c+21:22c
  logic [127:0] sci_words;            // column c in bits 32c+31:32c
  logic         sci_valid;
  logic [3:0]   saturation;
  logic         stream_busy;
  logic [3:0]   sci_data_functional;
  logic [3:0]   scan_out;             // chain k
  logic [3:0]   scan_in;              // chain k

  // Gate the scan inputs with test_mode so that the ADC pins never reach the partitions'
  // core-clock flops in operation, where they would be an unsynchronized crossing.
  assign scan_in = adc_data_in[3:0] & {4{test_mode_in}};

  // Every unit waits for all three memory fills.
  assign init_busy = code_init_busy || pair_init_busy[0] || pair_init_busy[1];

  // SETTINGS AND COMMANDS
  logic         loop_enable;
  logic [3:0]   settle;
  logic [1:0]   count_log2;
  logic [2:0]   dac_shift;
  logic [63:0]  lock_point;
  logic         bist_start;
  logic         request_read;
  logic         request_write;
  logic [6:0]   request_address;
  logic [31:0]  request_data;
  logic [31:0]  read_data;

  // MEMORY ACCESS SIGNALS
  logic         mem_start_read;
  logic         mem_start_write;
  logic [11:0]  mem_address;
  logic [31:0]  mem_wdata;
  logic         mem_busy;
  logic         mem_active;
  logic [31:0]  mem_rdata;
  logic [1:0]   lane_sel;
  logic [5:0]   lane_addr;
  logic         lane_column;
  logic [31:0]  lane_wdata;
  logic [1:0]   lane_read;
  logic [1:0]   lane_write;
  logic [1:0]   lane_ready;
  logic [31:0]  lane_rdata0;
  logic [31:0]  lane_rdata1;
  logic         code_req;
  logic         code_write;
  logic [5:0]   code_row;
  logic         code_half;
  logic [31:0]  code_wdata;
  logic         code_ack;
  logic [31:0]  code_rdata;
  logic         sci_req;
  logic [7:0]   sci_addr;
  logic         sci_ack;
  logic [31:0]  sci_rdata;

  // BIST SIGNALS
  logic         bist_busy;
  logic         bist_active;
  logic [9:0]   bist_result;
  logic         bist_en_words;
  logic         bist_en_a;
  logic         bist_en_b;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic [63:0]  code_bist_rdata;
  logic [31:0]  sci_bist_rdata_a;
  logic [31:0]  sci_bist_rdata_b;
  logic [2:0]   pair0_bist_fail;
  logic [2:0]   pair1_bist_fail;

  // RECEIVER
  adc_rx u_adc_rx (
    .adc_dco    (adc_clock),
    .rst_adc_n  (rst_adc_n),
    .adc_fco    (adc_fco_in),
    .adc_data   (adc_data_in),
    .clk        (clk_in),
    .rst_n      (rst_core_n),
    .rx_reset   (rx_reset),
    .word_valid (word_valid),
    .words      (words)
  );

  averager u_averager (
    .clk         (clk_in),
    .rst_n       (rst_core_n),
    .dwell_start (dwell_start),
    .late        (late),
    .settle      (settle),
    .count_log2  (count_log2),
    .lock_point  (lock_point),
    .loop_enable (loop_enable),
    .word_valid  (word_valid),
    .words       (words),
    .acc_done    (acc_done),
    .error       (error)
  );

  // SEQUENCE AND CODE ROWS
  sequencer u_sequencer (
    .clk              (clk_in),
    .rst_n            (rst_core_n),
    .frame_sync       (!frame_sync_synced),
    .init_busy        (init_busy),
    .bist_active      (bist_active),
    .clear_command    (clear_command),
    .clear_pending    (clear_pending),
    .dwell_start      (dwell_start),
    .load_request     (load_request),
    .load_frame_start (load_frame_start),
    .frame_start      (frame_start),
    .current_row      (current_row),
    .frame_count      (frame_count),
    .late             (late),
    .lane_window      (lane_window),
    .acc_done         (acc_done),
    .row_read         (row_read),
    .row_index        (row_index),
    .row_valid        (row_valid),
    .row_data         (row_data),
    .sweep_start      (sweep_start),
    .sweep_bank       (sweep_bank),
    .sweep_clear      (sweep_clear),
    .pixel_valid      (pixel_valid),
    .pixel_index      (pixel_index),
    .code_sign        (code_sign),
    .code_next        (code_next),
    .sum_valid        (sum_valid[0]),
    .capture_enable   (capture_enable),
    .capture_column   (capture_column)
  );

  code_store u_code_store (
    .clk         (clk_in),
    .rst_n       (rst_core_n),
    .bist_active (bist_active),
    .macro_hold  (test_mode_in),      // no SRAM access in test mode
    .init_busy   (code_init_busy),
    .row_read    (row_read),
    .row_index   (row_index),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .code_req    (code_req),
    .code_write  (code_write),
    .code_row    (code_row),
    .code_half   (code_half),
    .code_wdata  (code_wdata),
    .code_ack    (code_ack),
    .code_rdata  (code_rdata),
    .bist_en     (bist_en_words),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_data   (bist_data),
    .bist_rdata  (code_bist_rdata)
  );

  // LANE PAIRS
  // Chains 0 and 1 run through u_pair0, chains 2 and 3 through u_pair1.
  lane_pair u_pair0 (
    .clk           (clk_in),
    .rst_n         (rst_core_n),
    .sweep_start   (sweep_start),
    .sweep_bank    (sweep_bank),
    .sweep_clear   (sweep_clear),
    .pixel_valid   (pixel_valid),
    .pixel_index   (pixel_index),
    .code_sign     (code_sign),
    .code_next     (code_next),
    .error_even    (error[15:0]),
    .error_odd     (error[31:16]),
    .sum_even      (sums[21:0]),
    .sum_odd       (sums[43:22]),
    .sum_valid     (sum_valid[0]),
    .sci_word_even (sci_words[31:0]),
    .sci_word_odd  (sci_words[63:32]),
    .sci_valid     (sci_valid),
    .sat_even      (saturation[0]),
    .sat_odd       (saturation[1]),
    .init_busy     (pair_init_busy[0]),
    .mem_sel       (lane_sel),
    .mem_addr      (lane_addr),
    .mem_column    (lane_column),
    .mem_wdata     (lane_wdata),
    .mem_write     (lane_write[0]),
    .mem_read      (lane_read[0]),
    .mem_rdata     (lane_rdata0),
    .mem_ready     (lane_ready[0]),
    .bist_en       (bist_en_words),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[5:0]),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_fail     (pair0_bist_fail),
    .scan_en       (scan_en_in),
    .test_mode     (test_mode_in),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  // The lanes run in lockstep, so the science valid of u_pair0 stands for both.
  /* verilator lint_off PINCONNECTEMPTY */
  lane_pair u_pair1 (
    .clk           (clk_in),
    .rst_n         (rst_core_n),
    .sweep_start   (sweep_start),
    .sweep_bank    (sweep_bank),
    .sweep_clear   (sweep_clear),
    .pixel_valid   (pixel_valid),
    .pixel_index   (pixel_index),
    .code_sign     (code_sign),
    .code_next     (code_next),
    .error_even    (error[47:32]),
    .error_odd     (error[63:48]),
    .sum_even      (sums[65:44]),
    .sum_odd       (sums[87:66]),
    .sum_valid     (sum_valid[1]),
    .sci_word_even (sci_words[95:64]),
    .sci_word_odd  (sci_words[127:96]),
    .sci_valid     (),
    .sat_even      (saturation[2]),
    .sat_odd       (saturation[3]),
    .init_busy     (pair_init_busy[1]),
    .mem_sel       (lane_sel),
    .mem_addr      (lane_addr),
    .mem_column    (lane_column),
    .mem_wdata     (lane_wdata),
    .mem_write     (lane_write[1]),
    .mem_read      (lane_read[1]),
    .mem_rdata     (lane_rdata1),
    .mem_ready     (lane_ready[1]),
    .bist_en       (bist_en_words),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[5:0]),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_fail     (pair1_bist_fail),
    .scan_en       (scan_en_in),
    .test_mode     (test_mode_in),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // DAC BUS
  dac_out u_dac_out (
    .clk              (clk_in),
    .rst_n            (rst_core_n),
    .load_request     (load_request),
    .load_frame_start (load_frame_start),
    .dac_shift        (dac_shift),
    .sum_valid        (sum_valid[0]),
    .sums             (sums),
    .dac_clk          (dac_clk_out),
    .dac_data         (dac_data_out),
    .dac_addr         (dac_addr_out),
    .dac_load         (dac_load_out),
    .row_advance      (row_advance_out),
    .row_frame_start  (row_frame_start_out)
  );

  // SCIENCE STREAM
  /* verilator lint_off PINCONNECTEMPTY */
  frame_writer u_frame_writer (
    .clk              (clk_in),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en_in),
    .macro_hold       (test_mode_in), // no SRAM access in test mode
    .bist_active      (bist_active),
    .frame_start      (frame_start),
    .capture_enable   (capture_enable),
    .capture_column   (capture_column),
    .sci_valid        (sci_valid),
    .sci_words        (sci_words),
    .capture_complete (),
    .stream_busy      (stream_busy),
    .sci_clk          (sci_clk_out),
    .sci_frame        (sci_frame_out),
    .sci_data         (sci_data_functional),
    .sci_req          (sci_req),
    .sci_addr         (sci_addr),
    .sci_ack          (sci_ack),
    .sci_rdata        (sci_rdata),
    .bist_en_a        (bist_en_a),
    .bist_en_b        (bist_en_b),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_rdata_a     (sci_bist_rdata_a),
    .bist_rdata_b     (sci_bist_rdata_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Scan-out of chain k leaves on sci_data[k]. This mux is the one gate between a
  // flop and an output pad, and test_mode is static.
  assign sci_data_out = test_mode_in ? scan_out : sci_data_functional;

  // SPI AND REGISTERS
  spi_port u_spi_port (
    .spi_clock       (spi_clock),
    .spi_cs_n        (spi_cs_n_in),
    .spi_mosi        (spi_mosi_in),
    .spi_miso        (spi_miso_out),
    .rst_n           (rst_n_in),
    .test_mode       (test_mode_in),
    .clk             (clk_in),
    .rst_core_n      (rst_core_n),
    .request_read    (request_read),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .read_data       (read_data)
  );

  reg_file u_reg_file (
    .clk             (clk_in),
    .rst_n           (rst_core_n),
    .request_read    (request_read),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .read_data       (read_data),
    .loop_enable     (loop_enable),
    .rx_reset        (rx_reset),
    .settle          (settle),
    .count_log2      (count_log2),
    .dac_shift       (dac_shift),
    .lock_point      (lock_point),
    .clear_command   (clear_command),
    .bist_start      (bist_start),
    .init_busy       (init_busy),
    .bist_busy       (bist_busy),
    .bist_active     (bist_active),
    .bist_result     (bist_result),
    .stream_busy     (stream_busy),
    .clear_pending   (clear_pending),
    .current_row     (current_row),
    .frame_count     (frame_count),
    .late            (late),
    .sum_valid       (sum_valid),
    .saturation      (saturation),
    .alarm           (alarm_out),
    .mem_start_read  (mem_start_read),
    .mem_start_write (mem_start_write),
    .mem_address     (mem_address),
    .mem_wdata       (mem_wdata),
    .mem_busy        (mem_busy),
    .mem_rdata       (mem_rdata)
  );

  mem_access u_mem_access (
    .clk         (clk_in),
    .rst_n       (rst_core_n),
    .start_read  (mem_start_read),
    .start_write (mem_start_write),
    .address     (mem_address),
    .write_data  (mem_wdata),
    .busy        (mem_busy),
    .active      (mem_active),
    .read_data   (mem_rdata),
    .init_busy   (init_busy),
    .bist_busy   (bist_busy),
    .lane_window (lane_window),
    .stream_busy (stream_busy),
    .lane_sel    (lane_sel),
    .lane_addr   (lane_addr),
    .lane_column (lane_column),
    .lane_wdata  (lane_wdata),
    .lane_read   (lane_read),
    .lane_write  (lane_write),
    .lane_ready  (lane_ready),
    .lane_rdata0 (lane_rdata0),
    .lane_rdata1 (lane_rdata1),
    .code_req    (code_req),
    .code_write  (code_write),
    .code_row    (code_row),
    .code_half   (code_half),
    .code_wdata  (code_wdata),
    .code_ack    (code_ack),
    .code_rdata  (code_rdata),
    .sci_req     (sci_req),
    .sci_addr    (sci_addr),
    .sci_ack     (sci_ack),
    .sci_rdata   (sci_rdata)
  );

  // MEMORY SELF-TEST
  bist_ctrl u_bist_ctrl (
    .clk           (clk_in),
    .rst_n         (rst_core_n),
    .start         (bist_start),
    .load_request  (load_request),
    .stream_busy   (stream_busy),
    .access_active (mem_active),
    .init_busy     (init_busy),
    .busy          (bist_busy),
    .active        (bist_active),
    .result        (bist_result),
    .bist_en_words (bist_en_words),
    .bist_en_a     (bist_en_a),
    .bist_en_b     (bist_en_b),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .code_rdata    (code_bist_rdata),
    .sci_rdata_a   (sci_bist_rdata_a),
    .sci_rdata_b   (sci_bist_rdata_b),
    .pair0_fail    (pair0_bist_fail),
    .pair1_fail    (pair1_bist_fail)
  );

endmodule
