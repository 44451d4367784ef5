// SPI master with a stopped clock between frames

`timescale 1ns / 1ps

module spi_master
  import vbi_tb_pkg::*;
(
  output logic spi_clk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  localparam real HALF_NS = 20.0;
  localparam real GAP_NS = 2000.0;
  localparam int WRITE_CLOCKS = 88;
  localparam int READ_CLOCKS = 160;

  bit busy;
  int gap_errors;

  // Hold spi_cs_n low for the first 2 ns, so that the frame reset falls once
  initial begin
    spi_clk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    busy = 1'b0;
    gap_errors = 0;
    #(2.0);
    spi_cs_n = 1'b1;
  end

  // A frame is clocked out by this module's own process, never by the caller.
  int          requests;
  int          served;
  int          request_clocks;
  logic [159:0] request_bits;
  bit          request_gap;
  logic [159:0] reply_bits;

  initial begin
    requests = 0;
    served = 0;
  end

  // Clock out the first clocks bits of out_bits, MSB first; MISO is read just before each rising edge
  task automatic frame(input int clocks, input logic [159:0] out_bits, output logic [159:0] in_bits,
                       input bit keep_gap);
    in_bits = '0;
    spi_cs_n = 1'b0;
    for (int k = 0; k < clocks; k++) begin
      spi_mosi = out_bits[159 - k];
      #(HALF_NS);
      in_bits[159 - k] = spi_miso;
      spi_clk = 1'b1;
      #(HALF_NS);
      spi_clk = 1'b0;
    end
    #(HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    if (keep_gap)
      #(GAP_NS);
  endtask

  always begin
    wait (requests != served);
    frame(request_clocks, request_bits, reply_bits, request_gap);
    served++;
  end

  // Hand one frame to the process above and wait for it
  task automatic transfer(input int clocks, input logic [159:0] out_bits, output logic [159:0] in_bits);
    wait (!busy);
    busy = 1'b1;
    request_clocks = clocks;
    request_bits = out_bits;
    request_gap = 1'b1;
    requests++;
    wait (served == requests);
    in_bits = reply_bits;
    busy = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [63:0] data);
    logic [159:0] in_bits;
    transfer(WRITE_CLOCKS, {8'h02, address, data, 72'h0}, in_bits);
    if (in_bits !== '0)
      gap_errors++;
  endtask

  // A read may end early, after the data bits it needs
  task automatic read(input logic [15:0] address, output logic [63:0] data, output logic ready,
                      input int clocks = READ_CLOCKS);
    logic [159:0] in_bits;
    transfer(clocks, {8'h03, address, 136'h0}, in_bits);
    if (in_bits[159:72] !== '0)
      gap_errors++;
    ready = (in_bits[71:65] === 7'h0) ? in_bits[64] : 1'b0;
    data = in_bits[63:0];
  endtask

  // Start a write and raise spi_cs_n after the given number of clocks
  task automatic cut_write(input logic [15:0] address, input logic [63:0] data, input int clocks);
    logic [159:0] in_bits;
    transfer(clocks, {8'h02, address, data, 72'h0}, in_bits);
  endtask

endmodule
