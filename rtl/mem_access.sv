// Indirect SPI access to the gain, integrator, code and science memories.
module mem_access #(
  parameter int GAIN_WIDTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTERS
  input  logic        start_read,
  input  logic        start_write,
  input  logic [11:0] address,           // MEM_ADDR: memory, column or half, word
  input  logic [31:0] write_data,
  output logic        busy,
  output logic        active,            // a request is out at a memory
  output logic [31:0] read_data,

  // WAIT CONDITIONS
  input  logic        init_busy,
  input  logic        bist_busy,
  input  logic        lane_window,
  input  logic        stream_busy,

  // LANE PAIRS
  output logic [1:0]  lane_sel,
  output logic [5:0]  lane_addr,
  output logic        lane_column,
  output logic [31:0] lane_wdata,
  output logic [1:0]  lane_read,         // one per pair
  output logic [1:0]  lane_write,
  input  logic [1:0]  lane_ready,
  input  logic [31:0] lane_rdata0,
  input  logic [31:0] lane_rdata1,

  // CODE STORE
  output logic        code_req,
  output logic        code_write,
  output logic [5:0]  code_row,
  output logic        code_half,
  output logic [31:0] code_wdata,
  input  logic        code_ack,
  input  logic [31:0] code_rdata,

  // SCIENCE SRAM
  output logic        sci_req,
  output logic [7:0]  sci_addr,
  input  logic        sci_ack,
  input  logic [31:0] sci_rdata
);

  localparam logic [1:0] GAIN       = 2'd0;
  localparam logic [1:0] INTEGRATOR = 2'd1;
  localparam logic [1:0] CODE       = 2'd2;
  localparam logic [1:0] SCIENCE    = 2'd3;

  // Only the gain bits of a gain word are written, so the other bits read back as zero.
  localparam logic [31:0] GAIN_MASK = {{(16-GAIN_WIDTH){1'b0}}, {GAIN_WIDTH{1'b1}}, {(16-GAIN_WIDTH){1'b0}}, {GAIN_WIDTH{1'b1}}};

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LANE,
    CODE_WAIT,
    SCIENCE_WAIT
  } state_t;

  state_t      state;
  logic [1:0]  memory;
  logic [1:0]  column;
  logic [7:0]  word;
  logic        writing;
  logic        pair;
  logic        blocked;
  logic [31:0] write_data_held;

  assign busy = state != IDLE;
  assign active = state == LANE || state == CODE_WAIT || state == SCIENCE_WAIT;
  assign blocked = init_busy || bist_busy;
  assign pair = column[1];

  // REQUEST
  // Held from the command to its completion, so the memories see stable fields.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory <= '0;
      column <= '0;
      word <= '0;
      writing <= 1'b0;
      write_data_held <= '0;
    end else if (state == IDLE && (start_read != start_write)) begin
      memory <= address[1:0];
      column <= address[3:2];
      word <= address[11:4];
      writing <= start_write;
      write_data_held <= address[1:0] == GAIN ? write_data & GAIN_MASK : write_data;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lane_read <= '0;
      lane_write <= '0;
      code_req <= 1'b0;
      sci_req <= 1'b0;
      read_data <= '0;
    end else begin
      lane_read <= '0;
      lane_write <= '0;
      code_req <= 1'b0;
      sci_req <= 1'b0;
      case (state)
        IDLE: begin
          if (start_read != start_write) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!blocked) begin
            case (memory)
              // The pulse leaves a cycle after the window is seen, so at t = 20 at the
              // latest. The lane pair serves it before its sweep prefetch from t = 26.
              GAIN, INTEGRATOR: begin
                if (lane_window) begin
                  lane_read[pair] <= !writing;
                  lane_write[pair] <= writing;
                  state <= LANE;
                end
              end
              CODE: begin
                code_req <= 1'b1;
                state <= CODE_WAIT;
              end
              SCIENCE: begin
                if (writing) begin
                  state <= IDLE;
                end else if (!stream_busy) begin
                  sci_req <= 1'b1;
                  state <= SCIENCE_WAIT;
                end
              end
            endcase
          end
        end
        LANE: begin
          if (lane_ready[pair]) begin
            if (!writing) begin
              read_data <= pair ? lane_rdata1 : lane_rdata0;
            end
            state <= IDLE;
          end
        end
        CODE_WAIT: begin
          if (code_ack) begin
            if (!writing) begin
              read_data <= code_rdata;
            end
            state <= IDLE;
          end
        end
        SCIENCE_WAIT: begin
          if (sci_ack) begin
            read_data <= sci_rdata;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SHARED REQUEST FIELDS
  assign lane_sel = memory;
  assign lane_addr = word[5:0];
  assign lane_column = column[0];
  assign code_write = writing;
  assign code_row = word[5:0];
  assign code_half = column[0];
  assign code_wdata = write_data_held;
  assign sci_addr = word;
  assign lane_wdata = write_data_held;

endmodule
