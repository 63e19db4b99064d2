// Register map behind the SPI port, with the alarm and late-dwell counters.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,

  // SPI REQUESTS
  input  logic        request_read,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [31:0] request_data,
  output logic [31:0] read_data,

  // SETTINGS
  output logic        loop_enable,
  output logic        rx_reset,
  output logic [3:0]  settle,
  output logic [1:0]  count_log2,
  output logic [2:0]  dac_shift,
  output logic [63:0] lock_point,        // column c in bits 16c+15:16c

  // COMMANDS
  output logic        clear_command,
  output logic        bist_start,

  // STATUS
  input  logic        init_busy,
  input  logic        bist_busy,
  input  logic        bist_active,
  input  logic [9:0]  bist_result,       // {pass, done, fail per macro}
  input  logic        stream_busy,
  input  logic        clear_pending,
  input  logic [5:0]  current_row,
  input  logic [15:0] frame_count,

  // ALARM
  input  logic        late,
  input  logic [1:0]  sum_valid,         // pair 1, pair 0
  input  logic [3:0]  saturation,        // column c, valid with its pair's sum_valid
  output logic        alarm,

  // MEMORY ACCESS
  output logic        mem_start_read,
  output logic        mem_start_write,
  output logic [11:0] mem_address,
  output logic [31:0] mem_wdata,
  input  logic        mem_busy,
  input  logic [31:0] mem_rdata
);

  // ADDRESSES
  localparam logic [6:0] ID          = 7'h00;
  localparam logic [6:0] CONTROL     = 7'h01;
  localparam logic [6:0] COMMAND     = 7'h02;
  localparam logic [6:0] STATUS      = 7'h03;
  localparam logic [6:0] AVERAGE     = 7'h04;
  localparam logic [6:0] DAC_SHIFT   = 7'h05;
  localparam logic [6:0] LOCK_POINT0 = 7'h08;
  localparam logic [6:0] LOCK_POINT1 = 7'h09;
  localparam logic [6:0] LOCK_POINT2 = 7'h0A;
  localparam logic [6:0] LOCK_POINT3 = 7'h0B;
  localparam logic [6:0] ALARM       = 7'h0C;
  localparam logic [6:0] ALARM_MASK  = 7'h0D;
  localparam logic [6:0] BIST_RESULT = 7'h0E;
  localparam logic [6:0] LATE_COUNT  = 7'h0F;
  localparam logic [6:0] MEM_ADDR    = 7'h10;
  localparam logic [6:0] MEM_WDATA   = 7'h11;
  localparam logic [6:0] MEM_RDATA   = 7'h12;
  localparam logic [6:0] MEM_COMMAND = 7'h13;

  localparam logic [31:0] CHIP_ID = 32'h4B43_4D07;

  // WRITE DECODE
  logic write_control;
  logic write_command;
  logic write_average;
  logic write_dac_shift;
  logic write_alarm;
  logic write_alarm_mask;
  logic write_mem_addr;
  logic write_mem_wdata;
  logic write_mem_command;
  logic [3:0] write_lock_point;

  assign write_control = request_write && request_address == CONTROL;
  assign write_command = request_write && request_address == COMMAND;
  assign write_average = request_write && request_address == AVERAGE;
  assign write_dac_shift = request_write && request_address == DAC_SHIFT;
  assign write_alarm = request_write && request_address == ALARM;
  assign write_alarm_mask = request_write && request_address == ALARM_MASK;
  assign write_mem_addr = request_write && request_address == MEM_ADDR;
  assign write_mem_wdata = request_write && request_address == MEM_WDATA;
  assign write_mem_command = request_write && request_address == MEM_COMMAND;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      write_lock_point[column] = request_write && request_address == LOCK_POINT0 + 7'(column);
    end
  end

  // SETTINGS
  // BIST clears loop_enable for its whole run, and software sets it again afterwards.
  logic [4:0] alarm_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
      rx_reset <= 1'b0;
      settle <= 4'd2;
      count_log2 <= 2'd3;
      dac_shift <= 3'd6;
      lock_point <= '0;
      alarm_mask <= 5'h1F;
      mem_address <= '0;
      mem_wdata <= '0;
    end else begin
      if (bist_active) begin
        loop_enable <= 1'b0;
      end else if (write_control) begin
        loop_enable <= request_data[0];
      end
      if (write_control) begin
        rx_reset <= request_data[1];
      end
      if (write_average) begin
        settle <= request_data[3:0];
        count_log2 <= request_data[5:4];
      end
      if (write_dac_shift) begin
        dac_shift <= request_data[2:0];
      end
      for (int column = 0; column < 4; column++) begin
        if (write_lock_point[column]) begin
          lock_point[16*column +: 16] <= request_data[15:0];
        end
      end
      if (write_alarm_mask) begin
        alarm_mask <= request_data[4:0];
      end
      if (write_mem_addr) begin
        mem_address <= request_data[11:0];
      end
      if (write_mem_wdata) begin
        mem_wdata <= request_data;
      end
    end
  end

  // COMMAND PULSES
  // A MEM_COMMAND with both bits set starts nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_command <= 1'b0;
      bist_start <= 1'b0;
      mem_start_read <= 1'b0;
      mem_start_write <= 1'b0;
    end else begin
      clear_command <= write_command && request_data[0];
      bist_start <= write_command && request_data[1];
      mem_start_read <= write_mem_command && request_data[0] && !request_data[1];
      mem_start_write <= write_mem_command && request_data[1] && !request_data[0];
    end
  end

  // ALARM
  // A new event wins over a clear written in the same cycle.
  logic [4:0] alarm_status;
  logic [4:0] alarm_set;

  assign alarm_set[0] = late;
  assign alarm_set[1] = sum_valid[0] && saturation[0];
  assign alarm_set[2] = sum_valid[0] && saturation[1];
  assign alarm_set[3] = sum_valid[1] && saturation[2];
  assign alarm_set[4] = sum_valid[1] && saturation[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_status <= '0;
      alarm <= 1'b0;
    end else begin
      if (write_alarm) begin
        alarm_status <= (alarm_status & ~request_data[4:0]) | alarm_set;
      end else begin
        alarm_status <= alarm_status | alarm_set;
      end
      alarm <= |(alarm_status & alarm_mask);
    end
  end

  // LATE DWELLS
  logic [31:0] late_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (late && late_count != '1) begin
      late_count <= late_count + 32'd1;
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ID:          read_value = CHIP_ID;
      CONTROL:     read_value = {30'd0, rx_reset, loop_enable};
      STATUS:      read_value = {frame_count, 2'd0, current_row, 4'd0, clear_pending, stream_busy, bist_busy, init_busy};
      AVERAGE:     read_value = {26'd0, count_log2, settle};
      DAC_SHIFT:   read_value = {29'd0, dac_shift};
      LOCK_POINT0: read_value = {16'd0, lock_point[15:0]};
      LOCK_POINT1: read_value = {16'd0, lock_point[31:16]};
      LOCK_POINT2: read_value = {16'd0, lock_point[47:32]};
      LOCK_POINT3: read_value = {16'd0, lock_point[63:48]};
      ALARM:       read_value = {27'd0, alarm_status};
      ALARM_MASK:  read_value = {27'd0, alarm_mask};
      BIST_RESULT: read_value = {22'd0, bist_result};
      LATE_COUNT:  read_value = late_count;
      MEM_ADDR:    read_value = {20'd0, mem_address};
      MEM_WDATA:   read_value = mem_wdata;
      MEM_RDATA:   read_value = mem_rdata;
      MEM_COMMAND: read_value = {31'd0, mem_busy};
      default:     read_value = '0;
    endcase
  end

  // The SPI domain loads this register between edges 8 and 16, so it changes only on a request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (request_read) begin
      read_data <= read_value;
    end
  end

endmodule
