// Testbench constants and functions

`timescale 1ns / 1ps

package vbi_tb_pkg;

  // fiber framing
  localparam logic [7:0] PREAMBLE = 8'hAA;
  localparam logic [7:0] DELIMITER = 8'hAB;
  localparam int COMMAND_BITS = 96;
  localparam int STATUS_BITS = 160;
  localparam int MODULES = 32;
  localparam int FRAME_SETS = 8;

  // upstream framing
  localparam logic [7:0] BLOCK_TYPE = 8'hC3;
  localparam logic [7:0] RECORD_TYPE = 8'h5A;
  localparam int BLOCK_WORDS = 66;
  localparam int RECORD_WORDS = 68;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_TIMING0 = 12'h003;
  localparam logic [11:0] REG_TIMING1 = 12'h004;
  localparam logic [11:0] REG_LINK_EN = 12'h005;
  localparam logic [11:0] REG_LINK_STATE = 12'h006;
  localparam logic [11:0] REG_COUNT0 = 12'h007;
  localparam logic [11:0] REG_COUNT1 = 12'h008;
  localparam logic [11:0] REG_ARM = 12'h009;
  localparam logic [11:0] REG_TRIP_MASK = 12'h00A;

  // CTRL bits
  localparam int CTRL_RUN = 0;
  localparam int CTRL_CLK_SEL = 1;
  localparam int CTRL_TRIP_EN = 2;
  localparam int CTRL_LINK_RESET = 3;
  localparam int CTRL_UP_RESET = 4;
  localparam int CTRL_RTT_CLEAR = 8;
  localparam int CTRL_FAULT_CLEAR = 9;
  localparam int CTRL_LAT_CLEAR = 10;

  // SPI regions
  localparam logic [3:0] REGION_REGS = 4'd0;
  localparam logic [3:0] REGION_BANK0 = 4'd1;
  localparam logic [3:0] REGION_BANK1 = 4'd2;
  localparam logic [3:0] REGION_QUEUE = 4'd3;
  localparam logic [3:0] REGION_CAL = 4'd4;
  localparam logic [3:0] REGION_RXBUF = 4'd5;
  localparam logic [3:0] REGION_TXBUF = 4'd6;
  localparam logic [3:0] REGION_RECORDER = 4'd8;

  // submodule reply plans, one for each attempt
  localparam logic [3:0] REPLY_GOOD = 4'd0;
  localparam logic [3:0] REPLY_NONE = 4'd1;
  localparam logic [3:0] REPLY_CRC = 4'd2;
  localparam logic [3:0] REPLY_CODE = 4'd3;
  localparam logic [3:0] REPLY_LATE = 4'd4;
  localparam logic [3:0] REPLY_EXTRA = 4'd5;
  localparam logic [3:0] REPLY_CYCLE = 4'd6;
  localparam logic [3:0] REPLY_ATTEMPT = 4'd7;
  localparam logic [3:0] REPLY_STALL = 4'd8;

  // A good frame from an attempt that the chip accepts.
  function automatic bit reply_accepted(input logic [3:0] plan);
    return plan == REPLY_GOOD || plan == REPLY_EXTRA;
  endfunction

  // CRC-16/CCITT-FALSE over the low nbits of value, MSB first
  function automatic logic [15:0] crc16(input logic [127:0] value, input int nbits);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = nbits - 1; i >= 0; i--) begin
      feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // CRC-32/MPEG-2, one 32-bit word, MSB first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0000_0000);
    end
    return crc;
  endfunction

  // fiber payloads
  function automatic logic [63:0] command_payload(input logic [7:0] cycle, input logic attempt,
                                                  input logic stale, input int link,
                                                  input logic [47:0] data);
    return {cycle, attempt, stale, 1'b0, link[4:0], data};
  endfunction

  function automatic logic [95:0] command_frame(input logic [63:0] payload);
    return {PREAMBLE, DELIMITER, payload, crc16({64'h0, payload}, 64)};
  endfunction

  function automatic logic [159:0] status_frame(input logic [127:0] payload);
    return {PREAMBLE, DELIMITER, payload, crc16(payload, 128)};
  endfunction

  // processed word 0 of a gathered frame, from a vector whose cycle and retry are zero
  function automatic logic [63:0] processed_word(input logic [63:0] vector_word, input logic [7:0] cycle,
                                                 input logic retry);
    logic [63:0] word;
    word = vector_word;
    word[62] = retry;
    word[55:48] = cycle;
    return word;
  endfunction

  function automatic logic [63:0] no_reply_word(input logic [7:0] cycle);
    return {8'h00, cycle, 48'h0};
  endfunction

  function automatic logic [63:0] recorder_no_reply(input logic [7:0] cycle);
    return {~cycle, 1'b1, 55'h0};
  endfunction

  function automatic logic [15:0] spi_address(input logic [3:0] region, input int word);
    return {region, word[11:0]};
  endfunction

endpackage
