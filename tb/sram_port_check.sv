`timescale 1ns/1ps

module sram_port_check #(
  parameter int ADDR_WIDTH = 8
) (
  input logic                  clk,
  input logic                  a_men,
  input logic                  a_wen,
  input logic [ADDR_WIDTH-1:0] a_addr,
  input logic                  a_bist_en,
  input logic                  a_bist_men,
  input logic                  a_bist_wen,
  input logic [ADDR_WIDTH-1:0] a_bist_addr,
  input logic                  b_men,
  input logic                  b_wen,
  input logic [ADDR_WIDTH-1:0] b_addr,
  input logic                  b_bist_en,
  input logic                  b_bist_men,
  input logic                  b_bist_wen,
  input logic [ADDR_WIDTH-1:0] b_bist_addr
);

  // Each port takes its enables and address from the pins that its BIST
  // enable selects, as the macro does. A port counts as enabled when its MEN
  // is high, whatever its read and write enables.
  string                 name;
  longint                samples = 0;
  int                    both_enabled = 0;
  int                    failures = 0;
  logic                  a_enabled;
  logic                  a_write;
  logic [ADDR_WIDTH-1:0] a_address;
  logic                  b_enabled;
  logic                  b_write;
  logic [ADDR_WIDTH-1:0] b_address;

  initial name = $sformatf("%m");

  always @(negedge clk) begin
    a_enabled = a_bist_en ? a_bist_men : a_men;
    a_write = a_enabled && (a_bist_en ? a_bist_wen : a_wen);
    a_address = a_bist_en ? a_bist_addr : a_addr;
    b_enabled = b_bist_en ? b_bist_men : b_men;
    b_write = b_enabled && (b_bist_en ? b_bist_wen : b_wen);
    b_address = b_bist_en ? b_bist_addr : b_addr;
    if (a_enabled && b_enabled) begin
      both_enabled++;
      if (a_address == b_address && (a_write || b_write)) begin
        failures++;
        if (failures <= 10)
          $display("MACRO PIN FAIL %s ports: A %s and B %s at address %0d at %0.3f ns", name,
                   a_write ? "writes" : "reads", b_write ? "writes" : "reads", a_address, $realtime);
      end
    end
    samples++;
  end

  final begin
    $display("MACRO PIN CHECKED %s ports: %0d edges, %0d with both ports enabled, %0d failures",
             name, samples, both_enabled, failures);
  end

endmodule
