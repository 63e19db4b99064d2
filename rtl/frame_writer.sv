// Science frame capture into the two-port SRAM and the nibble stream.
module frame_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         macro_hold,       // no macro access while high
  input  logic         bist_active,

  // CAPTURE
  input  logic         frame_start,      // t = 0 of row 0
  input  logic         capture_enable,
  input  logic [1:0]   capture_column,
  input  logic         sci_valid,        // from u_pair0
  input  logic [127:0] sci_words,        // column c in bits 32c+31:32c
  output logic         capture_complete,

  // STREAM
  output logic         stream_busy,
  output logic         sci_clk,
  output logic         sci_frame,
  output logic [3:0]   sci_data,

  // SPI READ
  input  logic         sci_req,          // one-cycle pulse
  input  logic [7:0]   sci_addr,
  output logic         sci_ack,          // one-cycle pulse
  output logic [31:0]  sci_rdata,        // valid with sci_ack

  // BIST
  input  logic         bist_en_a,
  input  logic         bist_en_b,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,        // background bit
  output logic [31:0]  bist_rdata_a,     // two cycles after the read operation
  output logic [31:0]  bist_rdata_b
);

  // CLOCK GATE
  // Only the wide data registers sit on the gated clock. The enable covers
  // every cycle in which one of them loads.
  logic gate_enable;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CAPTURE
  logic       capture_write;
  logic [5:0] capture_pixel;
  logic [3:0] captured;

  assign capture_write = capture_enable && sci_valid && !bist_active;
  assign capture_complete = &captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pixel <= '0;
      captured <= '0;
    end else begin
      if (!capture_enable) begin
        capture_pixel <= '0;
      end else if (capture_write) begin
        capture_pixel <= capture_pixel + 6'd1;
      end
      if (frame_start) begin
        captured <= '0;
      end else if (capture_write && capture_pixel == 6'd63) begin
        captured[capture_column] <= 1'b1;
      end
    end
  end

  // PORT A INPUT REGISTERS
  logic        a_men;
  logic [7:0]  a_addr;
  logic [31:0] a_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
    end else begin
      a_men <= capture_write;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_addr <= '0;
      a_din <= '0;
    end else if (capture_write) begin
      a_addr <= {capture_column, capture_pixel};
      a_din <= sci_words[32*capture_column +: 32];
    end
  end

  // STREAM CONTROL
  // A completed capture is streamed from the next frame start. BIST waits for
  // stream_busy, which covers the wait for that frame start as well.
  logic        clock_divider;
  logic        nibble_edge;
  logic        streaming;
  logic        stream_fetch;
  logic        first_word_ready;
  logic [7:0]  stream_address;
  logic [10:0] nibble_index;
  logic        word_boundary;
  logic        stream_read;
  logic        stream_read_at_dout;
  logic        load_word;

  assign nibble_edge = clock_divider;
  assign stream_busy = capture_complete || streaming;
  assign stream_read = streaming && stream_fetch;
  assign word_boundary = nibble_index[2:0] == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_divider <= 1'b0;
    end else begin
      clock_divider <= !clock_divider;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      stream_fetch <= 1'b0;
      first_word_ready <= 1'b0;
      stream_address <= '0;
      nibble_index <= '0;
      sci_frame <= 1'b0;
    end else begin
      if (frame_start && capture_complete && !bist_active) begin
        streaming <= 1'b1;
        stream_fetch <= 1'b1;
        stream_address <= '0;
      end else if (stream_read) begin
        stream_fetch <= 1'b0;
        stream_address <= stream_address + 8'd1;
      end else if (load_word && stream_address != 8'd0) begin
        stream_fetch <= 1'b1;
      end
      if (stream_read_at_dout && !sci_frame) begin
        first_word_ready <= 1'b1;
      end
      if (nibble_edge && !sci_frame && first_word_ready) begin
        sci_frame <= 1'b1;
        first_word_ready <= 1'b0;
        nibble_index <= '0;
      end else if (nibble_edge && sci_frame) begin
        nibble_index <= nibble_index + 11'd1;
        if (nibble_index == 11'd2047) begin
          sci_frame <= 1'b0;
          streaming <= 1'b0;
        end
      end
    end
  end

  // SPI REQUEST
  logic       spi_pending;
  logic [7:0] spi_address;
  logic       spi_read;
  logic       spi_read_at_dout;

  // A read also waits out capture writes, because the macro has no handling for
  // both ports on one address.
  assign spi_read = spi_pending && !streaming && !bist_active && !capture_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_pending <= 1'b0;
      spi_address <= '0;
    end else if (sci_req && !spi_pending) begin
      spi_pending <= 1'b1;
      spi_address <= sci_addr;
    end else if (spi_read) begin
      spi_pending <= 1'b0;
    end
  end

  // PORT B INPUT REGISTERS
  logic       b_men;
  logic [7:0] b_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_men <= 1'b0;
    end else begin
      b_men <= stream_read || spi_read;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_addr <= '0;
    end else if (stream_read) begin
      b_addr <= stream_address;
    end else if (spi_read) begin
      b_addr <= spi_address;
    end
  end

  // READ TRACKING
  logic stream_read_at_macro;
  logic spi_read_at_macro;
  logic bist_a_read_at_dout;
  logic bist_b_read_at_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_read_at_macro <= 1'b0;
      spi_read_at_macro <= 1'b0;
      stream_read_at_dout <= 1'b0;
      spi_read_at_dout <= 1'b0;
      bist_a_read_at_dout <= 1'b0;
      bist_b_read_at_dout <= 1'b0;
      sci_ack <= 1'b0;
    end else begin
      stream_read_at_macro <= stream_read;
      spi_read_at_macro <= spi_read;
      stream_read_at_dout <= stream_read_at_macro;
      spi_read_at_dout <= spi_read_at_macro;
      bist_a_read_at_dout <= bist_en_a && bist_men && bist_ren;
      bist_b_read_at_dout <= bist_en_b && bist_men && bist_ren;
      sci_ack <= spi_read_at_dout;
    end
  end

  // MACRO
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  sram_256x32_2p u_sci_ram (
    .clk         (clk),
    .a_men       (a_men & ~macro_hold),
    .a_wen       (a_men),
    .a_ren       (1'b0),
    .a_addr      (a_addr),
    .a_din       (a_din),
    .a_dout      (a_dout),
    .b_men       (b_men & ~macro_hold),
    .b_wen       (1'b0),
    .b_ren       (b_men),
    .b_addr      (b_addr),
    .b_din       ('0),
    .b_dout      (b_dout),
    .a_bist_en   (bist_en_a),
    .a_bist_men  (bist_men & ~macro_hold),
    .a_bist_wen  (bist_wen),
    .a_bist_ren  (bist_ren),
    .a_bist_addr (bist_addr),
    .a_bist_din  ({32{bist_data}}),
    .b_bist_en   (bist_en_b),
    .b_bist_men  (bist_men & ~macro_hold),
    .b_bist_wen  (bist_wen),
    .b_bist_ren  (bist_ren),
    .b_bist_addr (bist_addr),
    .b_bist_din  ({32{bist_data}})
  );

  // READ DATA
  // DOUT of each port goes straight into its own register.
  logic [31:0] b_read_data;
  logic [27:0] stream_rest;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read_data <= '0;
      bist_rdata_a <= '0;
    end else begin
      if (stream_read_at_dout || spi_read_at_dout || bist_b_read_at_dout) begin
        b_read_data <= b_dout;
      end
      if (bist_a_read_at_dout) begin
        bist_rdata_a <= a_dout;
      end
    end
  end

  assign sci_rdata = b_read_data;
  assign bist_rdata_b = b_read_data;

  // NIBBLE OUTPUT
  // sci_data and sci_frame change where sci_clk falls, most significant nibble first.
  assign load_word = nibble_edge && (sci_frame ? word_boundary && nibble_index != 11'd2047 : first_word_ready);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_rest <= '0;
    end else if (load_word) begin
      stream_rest <= b_read_data[27:0];
    end else if (nibble_edge && sci_frame) begin
      stream_rest <= {stream_rest[23:0], 4'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sci_data <= '0;
    end else if (load_word) begin
      sci_data <= b_read_data[31:28];
    end else if (nibble_edge && sci_frame && nibble_index != 11'd2047) begin
      sci_data <= stream_rest[27:24];
    end else if (nibble_edge) begin
      sci_data <= '0;
    end
  end

  // GATE ENABLE
  assign gate_enable = capture_enable || streaming || spi_pending || spi_read_at_macro || spi_read_at_dout
                       || bist_a_read_at_dout || bist_b_read_at_dout;

  // FORWARDED CLOCK
  // The generated clock is defined on this buffer's output.
  sg13g2_buf_4 u_sci_clk_buf (
    .A (clock_divider),
    .X (sci_clk)
  );

endmodule
