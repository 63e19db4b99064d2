// Per-column averaging of the settled ADC words of a dwell and the loop error.
module averager (
  input  logic        clk,
  input  logic        rst_n,

  // DWELL
  input  logic        dwell_start,   // t = 0
  input  logic        late,          // t = 166 with no result yet

  // SETTINGS
  input  logic [3:0]  settle,        // S, below 2 taken as 2
  input  logic [1:0]  count_log2,    // log2 N
  input  logic [63:0] lock_point,    // column c in bits 16c+15:16c
  input  logic        loop_enable,

  // RECEIVER
  input  logic        word_valid,
  input  logic [63:0] words,

  // RESULT
  output logic        acc_done,      // level, from the final sum to the next dwell start
  output logic [63:0] error          // column c in bits 16c+15:16c, zero unless acc_done
);

  // SETTINGS OF THE DWELL
  logic [3:0] settle_count;
  logic [1:0] shift;
  logic [4:0] last_index;
  logic [3:0] settle_floor;

  assign settle_floor = settle < 4'd2 ? 4'd2 : settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd2;
      shift <= 2'd3;
      last_index <= 5'd9;
    end else if (dwell_start) begin
      settle_count <= settle_floor;
      shift <= count_log2;
      last_index <= {1'b0, settle_floor} + (5'd1 << count_log2) - 5'd1;
    end
  end

  // WORD COUNT
  // A word leaving the receiver at t = 0 is the first of the dwell. It is
  // always discarded, since S is at least 2.
  logic [4:0] word_index;
  logic       cancelled;
  logic       counting;
  logic       summing;

  assign counting = word_valid && !acc_done && !cancelled && !late;
  assign summing = counting && word_index >= {1'b0, settle_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      cancelled <= 1'b0;
      acc_done <= 1'b0;
    end else if (dwell_start) begin
      word_index <= {4'd0, word_valid};
      cancelled <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      if (late) begin
        cancelled <= 1'b1;
      end
      if (counting) begin
        word_index <= word_index + 5'd1;
      end
      if (counting && word_index == last_index) begin
        acc_done <= 1'b1;
      end
    end
  end

  // ACCUMULATE
  // The sum starts from -N times the lock point, so that the error path after
  // the accumulator holds only the divide by N and the clamp. Because N is a
  // power of two, floor((sum - N * lock) / N) equals floor(sum / N) - lock.
  logic signed [19:0] sum [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int column = 0; column < 4; column++) begin
        sum[column] <= '0;
      end
    end else if (dwell_start) begin
      for (int column = 0; column < 4; column++) begin
        sum[column] <= -(20'(signed'(lock_point[16*column +: 16])) <<< count_log2);
      end
    end else if (summing) begin
      for (int column = 0; column < 4; column++) begin
        sum[column] <= sum[column] + 20'(signed'(words[16*column +: 16]));
      end
    end
  end

  // ERROR
  // Combinational into the lane pair input register, which is the only e register.
  logic signed [19:0] difference [4];
  logic               error_enable;

  assign error_enable = acc_done && loop_enable;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      difference[column] = sum[column] >>> shift;
      if (!error_enable) begin
        error[16*column +: 16] = '0;
      end else if (difference[column] > 20'sd32767) begin
        error[16*column +: 16] = 16'sd32767;
      end else if (difference[column] < -20'sd32767) begin
        error[16*column +: 16] = -16'sd32767;
      end else begin
        error[16*column +: 16] = difference[column][15:0];
      end
    end
  end

endmodule
