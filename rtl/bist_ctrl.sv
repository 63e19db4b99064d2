// March C- controller for all eight SRAMs, in three passes through their BIST ports.
module bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL
  input  logic        start,             // bist_start command
  input  logic        load_request,      // t = 255, no sweep can be running
  input  logic        stream_busy,
  input  logic        access_active,     // an SPI memory request is out
  input  logic        init_busy,
  output logic        busy,
  output logic        active,            // functional memory traffic is held off
  output logic [9:0]  result,            // {pass, done, fail per macro}

  // ENABLES
  output logic        bist_en_words,     // code SRAM and both lane pairs
  output logic        bist_en_a,         // science SRAM port A
  output logic        bist_en_b,         // science SRAM port B

  // OPERATION
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,        // lane pair collars compare this read

  // RESULTS
  input  logic [63:0] code_rdata,        // two cycles after the read
  input  logic [31:0] sci_rdata_a,
  input  logic [31:0] sci_rdata_b,
  input  logic [2:0]  pair0_fail,        // gain, bank 0, bank 1
  input  logic [2:0]  pair1_fail
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_DWELL,
    HOLD_IN,
    ENABLE,
    RUN,
    DRAIN,
    DISABLE,
    FINISH
  } state_t;

  // Passes: 1 the seven 64-word macros, 2 science port A, 3 science port B.
  localparam logic [1:0] WORDS  = 2'd1;
  localparam logic [1:0] PORT_A = 2'd2;
  localparam logic [1:0] PORT_B = 2'd3;

  state_t     state;
  logic [1:0] pass;
  logic [2:0] wait_count;
  logic       wait_done;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;
  logic [7:0] last_address;
  logic       element_end;
  logic       march_end;

  assign busy = state != IDLE;
  assign wait_done = &wait_count;
  assign last_address = pass == WORDS ? 8'd63 : 8'd255;

  // MARCH C-
  // Elements: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up r0.
  logic op_read;
  logic op_write;
  logic op_data;
  logic two_ops;
  logic down;
  logic address_end;

  assign two_ops = element >= 3'd1 && element <= 3'd4;
  assign down = element == 3'd3 || element == 3'd4;
  assign op_read = element == 3'd5 || (two_ops && !phase);
  assign op_write = element == 3'd0 || (two_ops && phase);
  assign op_data = two_ops && (phase ? element[0] : !element[0]);
  assign address_end = down ? address == 8'd0 : address == last_address;
  assign element_end = address_end && (!two_ops || phase);
  assign march_end = element_end && element == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (state != RUN) begin
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (element_end) begin
      element <= element + 3'd1;
      phase <= 1'b0;
      address <= element == 3'd2 || element == 3'd3 ? last_address : 8'd0;
    end else if (two_ops && !phase) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      address <= down ? address - 8'd1 : address + 8'd1;
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_men <= state == RUN;
      bist_wen <= state == RUN && op_write;
      bist_ren <= state == RUN && op_read;
      bist_addr <= address;
      bist_data <= op_data;
      bist_check <= state == RUN && op_read && pass == WORDS;
    end
  end

  // SEQUENCE
  // Each wait is eight cycles with every BIST and functional enable low, which covers
  // the macros' one-cycle rule around a BIST enable change and the lane pairs' input
  // registers. The test starts at a dwell end, when no sweep can be in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= WORDS;
      wait_count <= '0;
      active <= 1'b0;
      bist_en_words <= 1'b0;
      bist_en_a <= 1'b0;
      bist_en_b <= 1'b0;
    end else begin
      wait_count <= wait_count + 3'd1;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_DWELL;
          end
        end
        WAIT_DWELL: begin
          if (load_request && !stream_busy && !access_active) begin
            active <= 1'b1;
            wait_count <= '0;
            state <= HOLD_IN;
          end
        end
        HOLD_IN: begin
          if (stream_busy) begin
            wait_count <= '0;
          end else if (wait_done) begin
            pass <= WORDS;
            bist_en_words <= 1'b1;
            state <= ENABLE;
          end
        end
        ENABLE: begin
          if (wait_done) begin
            state <= RUN;
          end
        end
        RUN: begin
          wait_count <= '0;
          if (march_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (wait_done) begin
            bist_en_words <= 1'b0;
            bist_en_a <= 1'b0;
            bist_en_b <= 1'b0;
            state <= DISABLE;
          end
        end
        DISABLE: begin
          if (wait_done) begin
            if (pass == PORT_B) begin
              active <= 1'b0;
              state <= FINISH;
            end else begin
              pass <= pass + 2'd1;
              bist_en_a <= pass == WORDS;
              bist_en_b <= pass == PORT_A;
              state <= ENABLE;
            end
          end
        end
        FINISH: begin
          if (!init_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMPARE
  // Code and science read data is registered next to its macro and compared here.
  // The lane pairs compare in their own collars.
  logic [1:0] check_pipe;
  logic [1:0] expected_pipe;
  logic       code_mismatch;
  logic       sci_mismatch;
  logic [7:0] fail;
  logic       done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe <= '0;
      expected_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[0], bist_men && bist_ren};
      expected_pipe <= {expected_pipe[0], bist_data};
    end
  end

  assign code_mismatch = code_rdata != {64{expected_pipe[1]}};
  assign sci_mismatch = (pass == PORT_A ? sci_rdata_a : sci_rdata_b) != {32{expected_pipe[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
    end else if (state == IDLE && start) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      if (check_pipe[1] && pass == WORDS && code_mismatch) begin
        fail[0] <= 1'b1;
      end
      if (check_pipe[1] && pass != WORDS && sci_mismatch) begin
        fail[7] <= 1'b1;
      end
      if (state == DRAIN && wait_done && pass == WORDS) begin
        fail[3:1] <= pair0_fail;
        fail[6:4] <= pair1_fail;
      end
      if (state == DISABLE && wait_done && pass == PORT_B) begin
        done <= 1'b1;
      end
    end
  end

  assign result = {done && fail == '0, done, fail};

endmodule
