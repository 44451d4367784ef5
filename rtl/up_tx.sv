// Upstream transmitter

module up_tx
  import vbi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  record_gray,
  output logic [2:0]  sent_gray,
  output logic        buf_en,
  output logic [7:0]  buf_addr,
  input  logic [31:0] buf_rdata,
  output logic [3:0]  tx_d,
  output logic        tx_v
);

  localparam logic [6:0] LAST_BUFFER_WORD = 7'(RECORD_WORDS - 2);
  localparam logic [6:0] CRC_WORD = 7'(RECORD_WORDS - 1);

  logic        gclk;
  logic        enable;
  logic [2:0]  record_sync;
  logic [2:0]  record_bin;
  logic [2:0]  sent_q;
  logic [2:0]  sent_next;
  logic        pending;
  logic        busy_q;
  logic        sending_q;
  logic [1:0]  gap_q;
  logic [6:0]  word_q;
  logic [2:0]  nibble_q;
  logic [31:0] shift_q;
  logic [31:0] next_q;
  logic [31:0] crc_q;
  logic [31:0] crc_next;
  logic [2:0]  read_pipe_q;
  logic [31:0] rdata_q;
  logic        start;
  logic        fetch;

  // synchronize the record count
  vbi_sync #(
    .STAGES (2),
    .WIDTH  (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (record_gray),
    .q     (record_sync)
  );

  assign record_bin[2] = record_sync[2];
  assign record_bin[1] = record_sync[2] ^ record_sync[1];
  assign record_bin[0] = record_sync[2] ^ record_sync[1] ^ record_sync[0];
  assign pending = (record_bin != sent_q);

  // Run the transmitter clock only from a waiting record to the end of the gap after it.
  assign enable = pending | busy_q;

  cg_cell u_cg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  assign start = pending & ~busy_q;
  assign fetch = sending_q & (nibble_q == 3'd0) & (word_q < LAST_BUFFER_WORD);
  assign crc_next = crc32_nibble(crc_q, shift_q[31:28]);
  assign sent_next = sent_q + 3'd1;

  // read the transmit buffer one word ahead
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      buf_en <= 1'b0;
      buf_addr <= 8'h00;
      read_pipe_q <= 3'b000;
    end else begin
      buf_en <= start | fetch;
      read_pipe_q <= {read_pipe_q[1:0], start | fetch};
      if (start) begin
        buf_addr <= {sent_q[0], 7'd0};
      end else if (fetch) begin
        buf_addr <= {sent_q[0], word_q + 7'd1};
      end
    end
  end

  // capture read data at the macro pins
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= 32'h0;
    end else begin
      rdata_q <= buf_rdata;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_q <= 32'h0;
    end else if (read_pipe_q[2]) begin
      next_q <= rdata_q;
    end
  end

  // send nibbles, then the CRC, then at least two idle cycles
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      sending_q <= 1'b0;
      gap_q <= 2'd0;
      word_q <= 7'd0;
      nibble_q <= 3'd0;
      shift_q <= 32'h0;
      crc_q <= 32'hFFFF_FFFF;
      sent_q <= 3'd0;
      sent_gray <= 3'd0;
      tx_d <= 4'h0;
      tx_v <= 1'b0;
    end else begin
      tx_d <= 4'h0;
      tx_v <= 1'b0;
      if (start) begin
        busy_q <= 1'b1;
        gap_q <= 2'd0;
        word_q <= 7'd0;
        nibble_q <= 3'd0;
        crc_q <= 32'hFFFF_FFFF;
      end else if (busy_q && !sending_q && word_q == 7'd0) begin
        if (read_pipe_q[2]) begin
          shift_q <= rdata_q;
          sending_q <= 1'b1;
        end
      end else if (sending_q) begin
        tx_d <= shift_q[31:28];
        tx_v <= 1'b1;
        nibble_q <= nibble_q + 3'd1;
        if (word_q != CRC_WORD) begin
          crc_q <= crc_next;
        end
        if (nibble_q == 3'd7) begin
          word_q <= word_q + 7'd1;
          if (word_q == CRC_WORD) begin
            sending_q <= 1'b0;
          end else if (word_q == LAST_BUFFER_WORD) begin
            shift_q <= crc_next;
          end else begin
            shift_q <= next_q;
          end
        end else begin
          shift_q <= {shift_q[27:0], 4'h0};
        end
      end else if (busy_q) begin
        gap_q <= gap_q + 2'd1;
        if (gap_q == 2'd2) begin
          busy_q <= 1'b0;
          sent_q <= sent_next;
          sent_gray <= sent_next ^ (sent_next >> 1);
        end
      end
    end
  end

  // The sent count crosses to core_clk bit by bit: one Gray step per edge at most
  assert property (@(posedge clk) disable iff (!rst_n) $countones(sent_gray ^ $past(sent_gray)) <= 1);

endmodule
