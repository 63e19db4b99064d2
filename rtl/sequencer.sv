// Dwell, row and frame sequencing, and the pixel stream of each sweep.
module sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL
  input  logic        frame_sync,        // synchronized level
  input  logic        init_busy,         // code store or either pair initializing
  input  logic        bist_active,
  input  logic        clear_command,     // clear_integrators pulse
  output logic        clear_pending,

  // DWELL
  output logic        dwell_start,       // t = 0
  output logic        load_request,      // t = 255, a load transfer follows
  output logic        load_frame_start,  // with load_request, the new row is 0
  output logic        frame_start,       // t = 0 of row 0
  output logic [5:0]  current_row,
  output logic [15:0] frame_count,
  output logic        late,              // one cycle at t = 166 of a late dwell
  output logic        lane_window,       // lane memory accesses may start

  // AVERAGER
  input  logic        acc_done,

  // CODE ROWS
  output logic        row_read,
  output logic [5:0]  row_index,
  input  logic        row_valid,         // three cycles after row_read
  input  logic [63:0] row_data,

  // SWEEP
  output logic        sweep_start,
  output logic        sweep_bank,
  output logic        sweep_clear,
  output logic        pixel_valid,
  output logic [5:0]  pixel_index,
  output logic        code_sign,
  output logic        code_next,
  input  logic        sum_valid,         // from u_pair0

  // CAPTURE
  output logic        capture_enable,    // this dwell's sweep is captured
  output logic [1:0]  capture_column
);

  localparam logic [7:0] ROW_READ_TIME = 8'd1;
  localparam logic [7:0] SWEEP_START_TIME = 8'd24;
  localparam logic [7:0] PIXEL_EARLIEST = 8'd32;
  localparam logic [7:0] LATE_TIME = 8'd166;
  localparam logic [7:0] WINDOW_OPEN = 8'd240;
  localparam logic [7:0] WINDOW_CLOSE = 8'd20;

  logic memory_busy;

  assign memory_busy = init_busy || bist_active;

  // DWELL COUNTER
  // The first dwell waits for the memory initialization after reset. From then
  // on the count never stops.
  logic       started;
  logic [7:0] dwell_time;

  assign load_request = started && dwell_time == 8'hff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      dwell_time <= 8'hff;
      dwell_start <= 1'b0;
    end else begin
      if (!init_busy) begin
        started <= 1'b1;
      end
      if (started) begin
        dwell_time <= dwell_time + 8'd1;
      end
      dwell_start <= load_request;
    end
  end

  // FRAME SYNC
  logic sync_previous;
  logic sync_pending;
  logic sync_request;

  assign sync_request = sync_pending || (frame_sync && !sync_previous);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_previous <= 1'b1;
      sync_pending <= 1'b0;
    end else begin
      sync_previous <= frame_sync;
      sync_pending <= sync_request && !load_request;
    end
  end

  // ROWS
  logic [5:0] next_row;
  logic       counted_frame;

  assign load_frame_start = next_row == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_row <= '0;
      next_row <= '0;
      frame_start <= 1'b0;
      frame_count <= '0;
      counted_frame <= 1'b0;
    end else begin
      frame_start <= load_request && load_frame_start;
      if (load_request) begin
        current_row <= next_row;
        next_row <= sync_request ? 6'd0 : next_row + 6'd1;
      end
      if (load_request && load_frame_start) begin
        counted_frame <= 1'b1;
        if (counted_frame) begin
          frame_count <= frame_count + 16'd1;
        end
      end
    end
  end

  // CODE ROW READS
  // Both rows are read in every dwell, so the registers are never stale after
  // initialization or BIST. Row r is asked for at t = 1 and row r' at t = 2.
  logic [63:0] current_code;
  logic [63:0] next_code;
  logic        current_loaded;
  logic        next_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_read <= 1'b0;
      row_index <= '0;
    end else begin
      row_read <= started && !memory_busy && (dwell_time == ROW_READ_TIME - 8'd1 || dwell_time == ROW_READ_TIME);
      row_index <= dwell_time == ROW_READ_TIME ? next_row : current_row;
    end
  end

  // The codes rotate by one place per pixel and are back in place after 64.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_code <= '0;
      next_code <= '0;
      current_loaded <= 1'b0;
      next_loaded <= 1'b0;
    end else if (dwell_start) begin
      current_loaded <= 1'b0;
      next_loaded <= 1'b0;
    end else if (row_valid && dwell_time == ROW_READ_TIME + 8'd3) begin
      current_code <= row_data;
      current_loaded <= 1'b1;
    end else if (row_valid && dwell_time == ROW_READ_TIME + 8'd4) begin
      next_code <= row_data;
      next_loaded <= 1'b1;
    end else if (pixel_valid) begin
      current_code <= {current_code[0], current_code[63:1]};
      next_code <= {next_code[0], next_code[63:1]};
    end
  end

  assign code_sign = current_code[0];
  assign code_next = next_code[0];

  // SWEEP CONTROL
  logic sweep_armed;
  logic sweep_launched;
  logic pixel_running;
  logic start_now;
  logic sweep_allowed;
  logic clear_requested;
  logic sweep_launch;

  assign sweep_allowed = started && current_loaded && next_loaded && !memory_busy;
  assign sweep_launch = sweep_allowed && dwell_time == SWEEP_START_TIME - 8'd1;

  // sweep_clear rises with sweep_start, because the lane pair samples it there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
      sweep_armed <= 1'b0;
      sweep_clear <= 1'b0;
      sweep_bank <= 1'b0;
      clear_requested <= 1'b0;
    end else begin
      sweep_start <= sweep_launch;
      if (sweep_launch) begin
        sweep_armed <= 1'b1;
        sweep_clear <= clear_requested || clear_command;
      end else if (sum_valid) begin
        sweep_armed <= 1'b0;
        sweep_clear <= 1'b0;
        sweep_bank <= !sweep_bank;
      end
      if (sweep_launch) begin
        clear_requested <= 1'b0;
      end else if (clear_command) begin
        clear_requested <= 1'b1;
      end
    end
  end

  assign clear_pending = clear_requested || sweep_clear;

  // PIXEL STREAM
  // Pixel 0 goes out in the cycle in which the averager's result appears, so that
  // the lane pair registers e with it, or at t = 166 with e = 0.
  logic at_late_time;

  assign at_late_time = dwell_time == LATE_TIME;
  assign start_now = sweep_armed && !sweep_launched && ((acc_done && dwell_time >= PIXEL_EARLIEST) || at_late_time);
  assign late = sweep_armed && !sweep_launched && at_late_time && !acc_done;
  assign pixel_valid = start_now || pixel_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_launched <= 1'b0;
      pixel_running <= 1'b0;
      pixel_index <= '0;
    end else begin
      if (dwell_start) begin
        sweep_launched <= 1'b0;
      end else if (start_now) begin
        sweep_launched <= 1'b1;
      end
      if (pixel_valid) begin
        pixel_index <= pixel_index + 6'd1;
        pixel_running <= pixel_index != 6'd63;
      end
    end
  end

  // CAPTURE
  // Rows 60 to 63 capture columns 0 to 3. BIST stops a capture at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      capture_column <= '0;
    end else begin
      if (dwell_start || bist_active) begin
        capture_enable <= 1'b0;
      end else if (sweep_start && current_row[5:2] == 4'hf) begin
        capture_enable <= 1'b1;
      end
      if (sweep_start) begin
        capture_column <= current_row[1:0];
      end
    end
  end

  // LANE ACCESS WINDOW
  // Cycles 240 to 255 and 0 to 19, when no sweep touches the lane SRAMs.
  logic [7:0] time_ahead;

  assign time_ahead = dwell_time + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_window <= 1'b0;
    end else begin
      lane_window <= started && !memory_busy && (time_ahead >= WINDOW_OPEN || time_ahead < WINDOW_CLOSE);
    end
  end

endmodule
