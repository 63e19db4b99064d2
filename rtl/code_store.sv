// Code matrix SRAM with its Walsh fill, row reads and SPI access.
module code_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,
  input  logic        macro_hold,        // no macro access while high
  output logic        init_busy,

  // ROW READ
  input  logic        row_read,
  input  logic [5:0]  row_index,
  output logic        row_valid,         // three cycles after row_read
  output logic [63:0] row_data,

  // SPI ACCESS
  input  logic        code_req,          // one-cycle pulse
  input  logic        code_write,
  input  logic [5:0]  code_row,
  input  logic        code_half,
  input  logic [31:0] code_wdata,
  output logic        code_ack,          // one-cycle pulse
  output logic [31:0] code_rdata,        // valid with code_ack

  // BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,         // background bit
  output logic [63:0] bist_rdata         // two cycles after the read operation
);

  // INITIALIZATION
  // The fill restarts when the BIST enable falls, and no functional operation
  // reaches the macro while BIST is active. The macro then sees its functional
  // enable low in the cycles around every change of its BIST enable.
  logic       bist_en_previous;
  logic [5:0] fill_row;
  logic       fill_step;

  assign fill_step = init_busy && !bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_previous <= 1'b0;
      init_busy <= 1'b1;
      fill_row <= '0;
    end else begin
      bist_en_previous <= bist_en;
      if (bist_en_previous && !bist_en) begin
        init_busy <= 1'b1;
        fill_row <= '0;
      end else if (fill_step) begin
        fill_row <= fill_row + 6'd1;
        init_busy <= fill_row != 6'd63;
      end
    end
  end

  // W[r][p] = parity(r AND p)
  logic [63:0] walsh_row;

  always_comb begin
    for (int pixel = 0; pixel < 64; pixel++) begin
      walsh_row[pixel] = ^(fill_row & 6'(pixel));
    end
  end

  // SPI REQUEST
  logic        spi_pending;
  logic        spi_write;
  logic [5:0]  spi_row;
  logic        spi_half;
  logic [31:0] spi_wdata;
  logic        row_step;
  logic        spi_step;

  assign row_step = row_read && !init_busy && !bist_active;
  assign spi_step = spi_pending && !init_busy && !bist_active && !row_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_pending <= 1'b0;
      spi_write <= 1'b0;
      spi_row <= '0;
      spi_half <= 1'b0;
      spi_wdata <= '0;
    end else if (code_req && !spi_pending) begin
      spi_pending <= 1'b1;
      spi_write <= code_write;
      spi_row <= code_row;
      spi_half <= code_half;
      spi_wdata <= code_wdata;
    end else if (spi_step) begin
      spi_pending <= 1'b0;
    end
  end

  // MACRO INPUT REGISTERS
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic [5:0]  macro_addr;
  logic [63:0] macro_din;
  logic [63:0] macro_bm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
      macro_addr <= '0;
      macro_din <= '0;
      macro_bm <= '0;
    end else begin
      macro_men <= fill_step || row_step || spi_step;
      macro_wen <= fill_step || (spi_step && spi_write);
      macro_ren <= !fill_step && (row_step || (spi_step && !spi_write));
      if (fill_step) begin
        macro_addr <= fill_row;
        macro_din <= walsh_row;
        macro_bm <= {64{1'b1}};
      end else if (row_step) begin
        macro_addr <= row_index;
      end else if (spi_step) begin
        macro_addr <= spi_row;
        macro_din <= {spi_wdata, spi_wdata};
        macro_bm <= spi_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end
    end
  end

  // OPERATION TRACKING
  logic row_at_macro;
  logic spi_at_macro;
  logic read_at_macro;
  logic row_at_dout;
  logic spi_at_dout;
  logic read_at_dout;
  logic bist_read_at_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_at_macro <= 1'b0;
      spi_at_macro <= 1'b0;
      read_at_macro <= 1'b0;
      row_at_dout <= 1'b0;
      spi_at_dout <= 1'b0;
      read_at_dout <= 1'b0;
      bist_read_at_dout <= 1'b0;
    end else begin
      row_at_macro <= row_step;
      spi_at_macro <= spi_step;
      read_at_macro <= row_step || (spi_step && !spi_write);
      row_at_dout <= row_at_macro;
      spi_at_dout <= spi_at_macro;
      read_at_dout <= read_at_macro;
      bist_read_at_dout <= bist_en && bist_men && bist_ren;
    end
  end

  // MACRO
  logic [63:0] macro_dout;

  sram_64x64 u_code_ram (
    .clk       (clk),
    .men       (macro_men & ~macro_hold),
    .wen       (macro_wen),
    .ren       (macro_ren),
    .addr      (macro_addr),
    .din       (macro_din),
    .bm        (macro_bm),
    .dout      (macro_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men & ~macro_hold),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  // READ DATA
  // DOUT goes straight into this register, which serves rows, SPI and BIST.
  logic [63:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      row_valid <= 1'b0;
      code_ack <= 1'b0;
    end else begin
      if (read_at_dout || bist_read_at_dout) begin
        read_data <= macro_dout;
      end
      row_valid <= row_at_dout;
      code_ack <= spi_at_dout;
    end
  end

  assign row_data = read_data;
  assign bist_rdata = read_data;
  assign code_rdata = spi_half ? read_data[63:32] : read_data[31:0];

endmodule
