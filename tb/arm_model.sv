// Arm controller end of the upstream link

`timescale 1ns / 1ps

module arm_model
  import vbi_tb_pkg::*;
(
  output logic        up_clk,
  output logic [3:0]  up_rx_d,
  output logic        up_rx_v,
  input  logic        up_tx_clk,
  input  logic [3:0]  up_tx_d,
  input  logic        up_tx_v,
  input  logic        clock_on,
  input  int          ppm,
  input  int          drive_ps,
  input  logic        listen
);

  localparam int RING = 16;

  // block to send, set by the testbench
  logic [63:0] block_cmd [MODULES];
  longint      block_start_ps;
  longint      block_end_ps;
  int          blocks_sent;

  // Clock period in ps where it is not 10 ns and ppm, and the count of rising edges.
  // A block may be asked to start at a given edge.
  int          period_ps;
  longint      edges;
  longint      request_edge;
  longint      block_start_edge;

  // records received
  logic [31:0] rec_words [RING][RECORD_WORDS];
  int          rec_length [RING];
  longint      rec_start_ps [RING];
  longint      rec_end_ps [RING];
  int          rec_count;
  int          rec_unknown;

  logic [31:0] current_words [RECORD_WORDS];
  int          current_nibbles;
  longint      last_nibble_ps;

  initial begin
    up_clk = 1'b0;
    up_rx_d = 4'h0;
    up_rx_v = 1'b0;
    blocks_sent = 0;
    rec_count = 0;
    rec_unknown = 0;
    current_nibbles = 0;
    block_start_ps = 0;
    block_end_ps = 0;
    period_ps = 0;
    edges = 0;
    request_edge = 0;
    block_start_edge = 0;
  end

  // Forwarded clock, 100 MHz with the given offset. An odd period in ps puts the
  // extra ps into the high phase.
  always begin
    wait (clock_on === 1'b1);
    if (period_ps != 0)
      #(((up_clk === 1'b1) ? period_ps - period_ps / 2 : period_ps / 2) / 1000.0);
    else
      #(5.0 * (1.0 + ppm * 1.0e-6));
    up_clk = ~up_clk;
    if (up_clk)
      edges++;
  end

  // Put one nibble on the bus after the rising edge
  task automatic drive(input logic valid, input logic [3:0] nibble);
    @(posedge up_clk);
    #(drive_ps / 1000.0);
    up_rx_v = valid;
    up_rx_d = nibble;
  endtask

  // Send a command block; fault 0 good, 1 bad CRC, 2 one word short, 3 wrong type, 4 one word long,
  // 5 the header word alone
  task automatic drive_block(input logic [7:0] seq, input int fault);
    logic [31:0] words [BLOCK_WORDS + 1];
    logic [31:0] crc;
    int count;

    words[0] = {BLOCK_TYPE, seq, 16'h0000};
    if (fault == 3)
      words[0][31:24] = 8'h3C;
    for (int m = 0; m < MODULES; m++) begin
      words[1 + 2 * m] = block_cmd[m][63:32];
      words[2 + 2 * m] = block_cmd[m][31:0];
    end
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < BLOCK_WORDS - 1; w++)
      crc = crc32_word(crc, words[w]);
    words[BLOCK_WORDS - 1] = (fault == 1) ? crc ^ 32'h0000_0100 : crc;
    words[BLOCK_WORDS] = 32'h1234_5678;
    count = (fault == 5) ? 1 : BLOCK_WORDS + ((fault == 2) ? -1 : (fault == 4) ? 1 : 0);

    // at least two idle cycles, then the words, most significant nibble first
    while (request_edge != 0 && edges < request_edge - 3)
      @(posedge up_clk);
    drive(1'b0, 4'h0);
    drive(1'b0, 4'h0);
    for (int w = 0; w < count; w++) begin
      for (int n = 7; n >= 0; n--) begin
        drive(1'b1, words[w][4 * n +: 4]);
        if (w == 0 && n == 7) begin
          block_start_ps = longint'($realtime * 1000.0);
          block_start_edge = edges;
        end
      end
    end
    drive(1'b0, 4'h0);
    block_end_ps = longint'($realtime * 1000.0);
  endtask

  // The pins are driven by this module's own process, never by the caller.
  int         block_requests;
  logic [7:0] request_seq;
  int         request_fault;

  initial
    block_requests = 0;

  always begin
    wait (block_requests != blocks_sent);
    drive_block(request_seq, request_fault);
    blocks_sent++;
  end

  task automatic send_block(input logic [7:0] seq, input int fault, input longint start_edge = 0);
    wait (block_requests == blocks_sent);
    request_edge = start_edge;
    request_seq = seq;
    request_fault = fault;
    block_requests++;
    wait (blocks_sent == block_requests);
  endtask

  // Collect status records, sampled at the falling edge of the forwarded clock
  always @(negedge up_tx_clk) begin
    if (listen === 1'b1) begin
      if (up_tx_v === 1'b1) begin
        if (current_nibbles == 0)
          rec_start_ps[rec_count % RING] = longint'($realtime * 1000.0);
        if (current_nibbles < 8 * RECORD_WORDS)
          current_words[current_nibbles / 8][31 - 4 * (current_nibbles % 8) -: 4] = up_tx_d;
        current_nibbles++;
        last_nibble_ps = longint'($realtime * 1000.0);
        if ($isunknown(up_tx_d))
          rec_unknown++;
      end else if (up_tx_v === 1'b0) begin
        if (current_nibbles != 0) begin
          for (int w = 0; w < RECORD_WORDS; w++)
            rec_words[rec_count % RING][w] = current_words[w];
          rec_length[rec_count % RING] = current_nibbles;
          rec_end_ps[rec_count % RING] = last_nibble_ps + 5000;
          rec_count++;
          current_nibbles = 0;
        end
      end else begin
        rec_unknown++;
      end
    end else begin
      current_nibbles = 0;
    end
  end

endmodule
