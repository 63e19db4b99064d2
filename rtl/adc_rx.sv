// ADC receiver: deserializes the eight data lanes and moves each frame of four words into the core.
module adc_rx (
  // ADC DOMAIN
  input  logic        adc_dco,
  input  logic        rst_adc_n,
  input  logic        adc_fco,
  input  logic [7:0]  adc_data,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_reset,      // clears the read side while 1
  output logic        word_valid,    // one cycle per frame
  output logic [63:0] words          // column c in bits 16c+15:16c
);

  // PAD CAPTURE
  // sample_fco resets to 1, so that the sample before the first one after a
  // release reads as adc_fco = 1 and a word already in flight is not framed.
  logic [7:0] sample_data;
  logic       sample_fco;

  always_ff @(posedge adc_dco or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      sample_data <= '0;
      sample_fco <= 1'b1;
    end else begin
      sample_data <= adc_data;
      sample_fco <= adc_fco;
    end
  end

  // FRAMING
  // The position refers to the sample now in the capture flops. A rise of the
  // frame clock restarts it, which drops a word that was cut short.
  logic       previous_fco;
  logic [2:0] previous_position;
  logic       previous_framed;
  logic       word_start;
  logic [2:0] position;
  logic       framed;
  logic       word_complete;

  assign word_start = sample_fco && !previous_fco;
  assign position = word_start ? 3'd0 : previous_position + 3'd1;
  assign framed = word_start || (previous_framed && previous_position != 3'd7);
  assign word_complete = framed && position == 3'd7;

  always_ff @(posedge adc_dco or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      previous_fco <= 1'b1;
      previous_position <= 3'd7;
      previous_framed <= 1'b0;
    end else begin
      previous_fco <= sample_fco;
      previous_position <= position;
      previous_framed <= framed;
    end
  end

  // DESERIALIZER
  // Samples 0 to 6 of every lane, oldest in the top bit.
  logic [6:0] lane_history [8];

  always_ff @(posedge adc_dco or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_history[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_history[lane] <= {lane_history[lane][5:0], sample_data[lane]};
      end
    end
  end

  // Lane 2c+1 carries the high byte of column c, lane 2c the low byte.
  logic [63:0] frame_word;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      frame_word[16*column+8 +: 8] = {lane_history[2*column+1], sample_data[2*column+1]};
      frame_word[16*column +: 8] = {lane_history[2*column], sample_data[2*column]};
    end
  end

  // FIFO WRITE
  logic [63:0] entry [4];
  logic [2:0]  write_pointer;
  logic [2:0]  write_gray;
  logic [2:0]  write_pointer_next;

  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge adc_dco or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (word_complete) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge adc_dco or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      for (int index = 0; index < 4; index++) begin
        entry[index] <= '0;
      end
    end else if (word_complete) begin
      entry[write_pointer[1:0]] <= frame_word;
    end
  end

  // FIFO READ
  logic [2:0] write_gray_synced;
  logic [2:0] read_pointer;
  logic [2:0] read_gray;
  logic       fifo_empty;

  sync_2ff #(
    .WIDTH (3)
  ) u_sync_write_gray (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_gray = read_pointer ^ (read_pointer >> 1);
  assign fifo_empty = write_gray_synced == read_gray;

  // The entry was written at least two core cycles before its pointer is seen
  // here, so it is stable when it is read across the clock boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      word_valid <= 1'b0;
      words <= '0;
    end else if (rx_reset) begin
      read_pointer <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= !fifo_empty;
      if (!fifo_empty) begin
        read_pointer <= read_pointer + 3'd1;
        words <= entry[read_pointer[1:0]];
      end
    end
  end

endmodule
