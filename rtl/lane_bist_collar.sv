// BIST collar for one 64 x 64 SRAM: background expansion, read compare and sticky fail.
module lane_bist_collar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        background,
    input  logic        check,
    input  logic [63:0] read_data,
    output logic [63:0] write_data,
    output logic        fail
);

  assign write_data = {64{background}};

  // Read data reaches its register two cycles after the operation at the macro pins.
  logic [1:0] check_pipe;
  logic [1:0] expected_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe <= '0;
      expected_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[0], check};
      expected_pipe <= {expected_pipe[0], background};
    end
  end

  // COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (check_pipe[1] && read_data != {64{expected_pipe[1]}}) begin
      fail <= 1'b1;
    end
  end

endmodule
