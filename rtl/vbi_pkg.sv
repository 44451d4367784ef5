// Petrolina-VBI shared constants

package vbi_pkg;

  // fiber framing
  localparam logic [7:0] PREAMBLE = 8'hAA;
  localparam logic [7:0] DELIMITER = 8'hAB;
  localparam logic [11:0] SYNC_PATTERN = 12'b1010_1010_1011;
  localparam int COMMAND_PAYLOAD_BITS = 64;
  localparam int STATUS_PAYLOAD_BITS = 128;
  localparam int SAMPLES_PER_CHIP = 3;
  localparam int SAMPLES_PER_BIT = 6;

  // upstream framing
  localparam logic [7:0] BLOCK_TYPE = 8'hC3;
  localparam logic [7:0] RECORD_TYPE = 8'h5A;
  localparam int BLOCK_WORDS = 66;
  localparam int RECORD_WORDS = 68;
  localparam int MAX_LINKS = 32;

  // SPI opcodes and regions
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ = 8'h03;
  localparam logic [3:0] REGION_REGS = 4'd0;
  localparam logic [3:0] REGION_BANK0 = 4'd1;
  localparam logic [3:0] REGION_BANK1 = 4'd2;
  localparam logic [3:0] REGION_QUEUE = 4'd3;
  localparam logic [3:0] REGION_CAL = 4'd4;
  localparam logic [3:0] REGION_RXBUF = 4'd5;
  localparam logic [3:0] REGION_TXBUF = 4'd6;

  // CRC-16/CCITT-FALSE, one bit, MSB first
  function automatic logic [15:0] crc16_bit(input logic [15:0] crc, input logic data);
    logic feedback;
    feedback = crc[15] ^ data;
    crc16_bit = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

  // CRC-32/MPEG-2, one nibble, MSB first
  function automatic logic [31:0] crc32_nibble(input logic [31:0] crc, input logic [3:0] data);
    logic [31:0] next;
    logic feedback;
    next = crc;
    for (int i = 3; i >= 0; i--) begin
      feedback = next[31] ^ data[i];
      next = {next[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0000_0000);
    end
    crc32_nibble = next;
  endfunction

  // link receiver, cycles from the first status chip at the pin to sync, beyond the 96 of the header
  localparam int LINK_RX_FIXED = 0;

endpackage
