// One PI lane: signed error times two gains, saturating integrator, clamped feedback and encode sum.
module pi_lane #(
    parameter int GAIN_WIDTH = 12
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,

    // stage A
    input  logic                         pixel_valid,
    input  logic                         pixel_first,
    input  logic                         pixel_last,
    input  logic                         code_sign,
    input  logic                         code_next,
    input  logic signed [15:0]           error,
    input  logic [GAIN_WIDTH-1:0]        gain_proportional,
    input  logic [GAIN_WIDTH-1:0]        gain_integral,
    input  logic                         sweep_clear,

    // stage B
    input  logic signed [31:0]           integrator,

    // stage D
    output logic signed [31:0]           integrator_next,

    // stage E
    output logic                         pixel_done,
    output logic signed [15:0]           signed_error,
    output logic signed [15:0]           feedback,
    output logic                         sum_done,
    output logic signed [21:0]           sum_next,
    output logic                         saturated_next
);

  localparam int PRODUCT_WIDTH = 16 + GAIN_WIDTH;
  localparam int ROWS = GAIN_WIDTH + 2;
  localparam int SLOTS = 3 * ((ROWS + 2) / 3);

  function automatic int reduction_levels(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = reduction_levels(ROWS);
  localparam logic signed [31:0] INTEGRATOR_MAX = 32'sh7fff_ffff;
  localparam logic signed [31:0] INTEGRATOR_MIN = 32'sh8000_0000;

  // {clamped, feedback} from the integer part of the feedback sum
  function automatic logic [16:0] clamp_feedback(input logic signed [16:0] quotient);
    if (quotient > 17'sd32767) begin
      return {1'b1, 16'sd32767};
    end else if (quotient < -17'sd32767) begin
      return {1'b1, -16'sd32767};
    end
    return {1'b0, quotient[15:0]};
  endfunction

  // Product of the signed error and an unsigned gain as a carry-save pair {carry, sum}.
  // Negation is folded in as ~e plus one extra row of the gain. Each row has its sign bit
  // inverted, and one constant row corrects for all of them.
  function automatic logic [2*PRODUCT_WIDTH-1:0] carry_save_product(
      input logic [15:0]           value,
      input logic                  negate,
      input logic [GAIN_WIDTH-1:0] gain
  );
    logic [PRODUCT_WIDTH-1:0] rows [SLOTS];
    logic [PRODUCT_WIDTH-1:0] reduced [SLOTS];
    logic [PRODUCT_WIDTH-1:0] a;
    logic [PRODUCT_WIDTH-1:0] b;
    logic [PRODUCT_WIDTH-1:0] c;
    logic [15:0]              flipped;

    flipped = value ^ {16{negate}};
    for (int r = 0; r < SLOTS; r++) begin
      rows[r] = '0;
    end

    // partial products
    for (int j = 0; j < GAIN_WIDTH; j++) begin
      rows[j] = PRODUCT_WIDTH'({~(gain[j] & flipped[15]), flipped[14:0] & {15{gain[j]}}}) << j;
    end
    rows[GAIN_WIDTH] = PRODUCT_WIDTH'(gain & {GAIN_WIDTH{negate}});
    rows[GAIN_WIDTH+1] = (PRODUCT_WIDTH'(1) << 15) | (PRODUCT_WIDTH'(1) << (PRODUCT_WIDTH - 1));

    // 3:2 reduction
    for (int level = 0; level < LEVELS; level++) begin
      for (int r = 0; r < SLOTS; r++) begin
        reduced[r] = '0;
      end
      for (int g = 0; g < SLOTS / 3; g++) begin
        a = rows[3*g];
        b = rows[3*g+1];
        c = rows[3*g+2];
        reduced[2*g] = a ^ b ^ c;
        reduced[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 0; r < SLOTS; r++) begin
        rows[r] = reduced[r];
      end
    end

    return {rows[1], rows[0]};
  endfunction

  // CONTROL PIPELINE
  logic valid_b;
  logic valid_c;
  logic valid_d;
  logic valid_e;
  logic [3:0] first_pipe;
  logic [3:0] last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_b <= pixel_valid;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      first_pipe <= {first_pipe[2:0], pixel_first};
      last_pipe <= {last_pipe[2:0], pixel_last};
    end
  end

  // Flops below the gate only load while a pixel is anywhere in the pipeline.
  logic datapath_clk;

  clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pixel_valid | valid_b | valid_c | valid_d | valid_e),
      .test_enable (scan_en),
      .gated_clk   (datapath_clk)
  );

  // STAGE A: PARTIAL PRODUCTS
  logic [2*PRODUCT_WIDTH-1:0] proportional_b;
  logic [2*PRODUCT_WIDTH-1:0] integral_b;
  logic code_sign_b;
  logic code_next_b;

  always_ff @(posedge datapath_clk) begin
    proportional_b <= carry_save_product(error, code_sign, gain_proportional);
    integral_b <= carry_save_product(error, code_sign, gain_integral);
    code_sign_b <= code_sign;
    code_next_b <= code_next;
  end

  // STAGE B: PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] proportional_c;
  logic signed [PRODUCT_WIDTH-1:0] integral_c;
  logic signed [31:0] integrator_c;
  logic signed [15:0] signed_error_c;
  logic code_next_c;

  always_ff @(posedge datapath_clk) begin
    proportional_c <= proportional_b[PRODUCT_WIDTH-1:0] + proportional_b[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
    integral_c <= integral_b[PRODUCT_WIDTH-1:0] + integral_b[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
    integrator_c <= integrator;
    signed_error_c <= code_sign_b ? -error : error;
    code_next_c <= code_next_b;
  end

  // STAGE C: INTEGRATE
  logic signed [32:0] integral_sum;
  logic signed [32:0] proportional_wide;
  logic signed [32:0] rail_high_total;
  logic signed [32:0] rail_low_total;

  assign integral_sum = {integrator_c[31], integrator_c} + {{(33-PRODUCT_WIDTH){integral_c[PRODUCT_WIDTH-1]}}, integral_c};
  assign proportional_wide = {{(33-PRODUCT_WIDTH){proportional_c[PRODUCT_WIDTH-1]}}, proportional_c};

  // The feedback of a railed integrator does not depend on the integrator sum, so both
  // candidates are formed here and stage D only selects one.
  assign rail_high_total = {INTEGRATOR_MAX[31], INTEGRATOR_MAX} + proportional_wide;
  assign rail_low_total = {INTEGRATOR_MIN[31], INTEGRATOR_MIN} + proportional_wide;

  logic signed [31:0] integral_d;
  logic integral_high_d;
  logic integral_low_d;
  logic signed [PRODUCT_WIDTH-1:0] proportional_d;
  logic [15:0] rail_high_feedback_d;
  logic [15:0] rail_low_feedback_d;
  logic signed [15:0] signed_error_d;
  logic code_next_d;

  always_ff @(posedge datapath_clk) begin
    integral_d <= integral_sum[31:0];
    integral_high_d <= ~integral_sum[32] & integral_sum[31];
    integral_low_d <= integral_sum[32] & ~integral_sum[31];
    proportional_d <= proportional_c;
    rail_high_feedback_d <= 16'(clamp_feedback(17'(rail_high_total >>> 16)));
    rail_low_feedback_d <= 16'(clamp_feedback(17'(rail_low_total >>> 16)));
    signed_error_d <= signed_error_c;
    code_next_d <= code_next_c;
  end

  // STAGE D: FEEDBACK
  always_comb begin
    if (sweep_clear) begin
      integrator_next = '0;
    end else if (integral_high_d) begin
      integrator_next = INTEGRATOR_MAX;
    end else if (integral_low_d) begin
      integrator_next = INTEGRATOR_MIN;
    end else begin
      integrator_next = integral_d;
    end
  end

  logic signed [32:0] feedback_total;
  logic [16:0] feedback_raw;   // {clamped, value}

  assign feedback_total = {integral_d[31], integral_d} + {{(33-PRODUCT_WIDTH){proportional_d[PRODUCT_WIDTH-1]}}, proportional_d};
  assign feedback_raw = clamp_feedback(17'(feedback_total >>> 16));

  logic signed [15:0] feedback_e;
  logic signed [15:0] signed_error_e;
  logic code_next_e;
  logic saturated_e;

  always_ff @(posedge datapath_clk) begin
    if (sweep_clear) begin
      feedback_e <= '0;
    end else if (integral_high_d) begin
      feedback_e <= rail_high_feedback_d;
    end else if (integral_low_d) begin
      feedback_e <= rail_low_feedback_d;
    end else begin
      feedback_e <= feedback_raw[15:0];
    end
    signed_error_e <= signed_error_d;
    code_next_e <= code_next_d;
    saturated_e <= ~sweep_clear & (integral_high_d | integral_low_d | feedback_raw[16]);
  end

  // STAGE E: ENCODE SUM
  logic signed [21:0] sum_q;
  logic saturated_q;
  logic signed [21:0] sum_base;
  logic [21:0] sum_term;

  // w' negates the feedback as ones' complement plus a carry in.
  assign sum_base = first_pipe[3] ? '0 : sum_q;
  assign sum_term = 22'(feedback_e) ^ {22{code_next_e}};
  assign sum_next = sum_base + sum_term + 22'(code_next_e);
  assign saturated_next = (saturated_q & ~first_pipe[3]) | saturated_e;

  always_ff @(posedge datapath_clk) begin
    if (valid_e) begin
      sum_q <= sum_next;
      saturated_q <= saturated_next;
    end
  end

  assign pixel_done = valid_e;
  assign sum_done = valid_e & last_pipe[3];
  assign signed_error = signed_error_e;
  assign feedback = feedback_e;

endmodule
