// SPI slave for 48-bit register transactions and its crossing into the core clock.
module spi_port (
  // SPI DOMAIN
  input  logic        spi_clock,       // spi_sclk, or clk in scan mode
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,           // chip reset pin
  input  logic        test_mode,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_core_n,
  output logic        request_read,    // one cycle, register read_data follows
  output logic        request_write,   // one cycle
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  input  logic [31:0] read_data        // held from request_read until the next one
);

  // TRANSACTION RESET
  // The bit counter is cleared by spi_cs_n alone and never by rst_n, so a counter that
  // reads zero marks a real first edge. A rst_n pulse clears live instead, which voids
  // the rest of the transaction in progress.
  logic transaction_rst_n;

  assign transaction_rst_n = test_mode ? rst_n : !spi_cs_n;

  // BIT COUNTER, COMMAND AND MISO
  // MISO is launched at the rising edge and sampled by the host at the next one,
  // since a falling-edge launch leaves no time inside the 50 ns output budget.
  logic [5:0]  bit_count;     // rising edges seen, stops at 48
  logic        write_command;
  logic [31:0] shift;

  always_ff @(posedge spi_clock or negedge transaction_rst_n) begin
    if (!transaction_rst_n) begin
      bit_count <= '0;
      write_command <= 1'b0;
      spi_miso <= 1'b0;
    end else begin
      if (bit_count != 6'd48) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd0) begin
        write_command <= spi_mosi;
      end
      if (bit_count == 6'd15) begin
        spi_miso <= read_data[31];
      end else if (bit_count >= 6'd16 && bit_count <= 6'd46) begin
        spi_miso <= shift[31];
      end else begin
        spi_miso <= 1'b0;
      end
    end
  end

  // ADDRESS AND DATA
  // Both hold from their last edge until the same edge of the next transaction, long
  // after the core has taken them. read_data is taken at edge 16 without a
  // synchronizer, because the core loaded it a few cycles after edge 8 and holds it.
  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      request_address <= '0;
      shift <= '0;
    end else begin
      if (bit_count >= 6'd1 && bit_count <= 6'd7) begin
        request_address <= {request_address[5:0], spi_mosi};
      end
      if (bit_count == 6'd15) begin
        shift <= {read_data[30:0], 1'b0};
      end else if (bit_count >= 6'd16 && bit_count <= 6'd47) begin
        shift <= {shift[30:0], spi_mosi};
      end
    end
  end

  assign request_data = shift;

  // REQUESTS
  logic live;
  logic read_toggle;
  logic write_toggle;

  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      read_toggle <= 1'b0;
      write_toggle <= 1'b0;
    end else begin
      if (bit_count == 6'd0) begin
        live <= 1'b1;
      end
      if (bit_count == 6'd7 && live) begin
        read_toggle <= !read_toggle;
      end
      if (bit_count == 6'd47 && live && write_command) begin
        write_toggle <= !write_toggle;
      end
    end
  end

  // CORE SIDE
  logic [1:0] toggle_synced;
  logic [1:0] toggle_seen;

  sync_2ff #(
    .WIDTH (2)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     ({write_toggle, read_toggle}),
    .q     (toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen <= '0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  assign request_read = toggle_synced[0] ^ toggle_seen[0];
  assign request_write = toggle_synced[1] ^ toggle_seen[1];

endmodule
