// DAC bus output: column sums to offset-binary words, and the load and byte transfers.
module dac_out (
  input  logic        clk,
  input  logic        rst_n,

  // DWELL
  input  logic        load_request,      // t = 255
  input  logic        load_frame_start,
  input  logic [2:0]  dac_shift,

  // SUMS
  input  logic        sum_valid,         // from u_pair0
  input  logic [87:0] sums,              // column c in bits 22c+21:22c

  // PADS
  output logic        dac_clk,
  output logic [7:0]  dac_data,
  output logic [1:0]  dac_addr,
  output logic        dac_load,
  output logic        row_advance,
  output logic        row_frame_start
);

  // SHIFT OF THE DWELL
  logic [2:0] shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 3'd6;
    end else if (load_request) begin
      shift <= dac_shift;
    end
  end

  // DAC WORDS
  // Clamp and offset binary go straight into the word register, so the sums
  // from both lane pairs need no register of their own here.
  logic signed [21:0] scaled [4];
  logic        [15:0] clamped [4];
  logic        [15:0] word [4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      scaled[column] = signed'(sums[22*column +: 22]) >>> shift;
      if (scaled[column] > 22'sd32767) begin
        clamped[column] = 16'h7fff;
      end else if (scaled[column] < -22'sd32768) begin
        clamped[column] = 16'h8000;
      end else begin
        clamped[column] = scaled[column][15:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int column = 0; column < 4; column++) begin
        word[column] <= 16'h8000;
      end
    end else if (sum_valid) begin
      for (int column = 0; column < 4; column++) begin
        word[column] <= {!clamped[column][15], clamped[column][14:0]};
      end
    end
  end

  // TRANSFER PHASE
  // Transfers start on even dwell cycles. The load transfer starts at t = 0, so
  // the parity is aligned there.
  logic odd_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= !load_request && !odd_cycle;
    end
  end

  // BYTE SEQUENCE
  logic       bytes_pending;
  logic [2:0] byte_index;
  logic       byte_go;
  logic [7:0] byte_value;

  assign byte_go = bytes_pending && odd_cycle && !load_request;
  assign byte_value = byte_index[0] ? word[byte_index[2:1]][7:0] : word[byte_index[2:1]][15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_pending <= 1'b0;
      byte_index <= '0;
    end else if (sum_valid) begin
      bytes_pending <= 1'b1;
      byte_index <= '0;
    end else if (load_request) begin
      bytes_pending <= 1'b0;
    end else if (byte_go) begin
      byte_index <= byte_index + 3'd1;
      bytes_pending <= byte_index != 3'd7;
    end
  end

  // BUS REGISTERS
  // Each transfer holds the bus for two cycles, and the forwarded clock rises
  // between them. The bus returns to 0 when no transfer follows.
  logic first_half;
  logic clock_divider;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_half <= 1'b0;
      clock_divider <= 1'b0;
      dac_data <= '0;
      dac_addr <= '0;
      dac_load <= 1'b0;
      row_advance <= 1'b0;
      row_frame_start <= 1'b0;
    end else begin
      first_half <= load_request || byte_go;
      clock_divider <= first_half;
      if (load_request) begin
        dac_data <= '0;
        dac_addr <= '0;
        dac_load <= 1'b1;
        row_advance <= 1'b1;
        row_frame_start <= load_frame_start;
      end else if (byte_go) begin
        dac_data <= byte_value;
        dac_addr <= byte_index[2:1];
        dac_load <= 1'b0;
        row_advance <= 1'b0;
        row_frame_start <= 1'b0;
      end else if (!first_half) begin
        dac_data <= '0;
        dac_addr <= '0;
        dac_load <= 1'b0;
        row_advance <= 1'b0;
        row_frame_start <= 1'b0;
      end
    end
  end

  // FORWARDED CLOCK
  // The generated clock is defined on this buffer's output.
  sg13g2_buf_4 u_dac_clk_buf (
    .A (clock_divider),
    .X (dac_clk)
  );

endmodule
