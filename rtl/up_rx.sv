// Upstream nibble receiver

module up_rx
  import vbi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  rx_d,
  input  logic        rx_v,
  output logic        buf_we,
  output logic [7:0]  buf_addr,
  output logic [31:0] buf_wdata,
  output logic [2:0]  good_gray,
  output logic        bad_toggle
);

  logic [3:0]  in_d_q;
  logic        in_v_q;
  logic        in_v_last_q;
  logic        live_q;
  logic        armed_q;
  logic        active_q;
  logic [2:0]  nibble_q;
  logic [6:0]  word_q;
  logic [27:0] shift_q;
  logic [31:0] crc_q;
  logic        header_ok_q;
  logic        end_q;
  logic        good_q;
  logic [2:0]  good_count_q;
  logic [31:0] word_next;
  logic        frame_start;
  logic        frame_end;
  logic        word_done;
  logic [2:0]  good_count_next;

  // capture the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_d_q <= 4'h0;
      in_v_q <= 1'b0;
      in_v_last_q <= 1'b0;
    end else begin
      in_d_q <= rx_d;
      in_v_q <= rx_v;
      in_v_last_q <= in_v_q;
    end
  end

  assign frame_start = in_v_q & ~in_v_last_q & armed_q;
  assign frame_end = ~in_v_q & in_v_last_q & active_q;
  assign word_next = {shift_q, in_d_q};
  assign word_done = active_q & in_v_q & (nibble_q == 3'd7);

  // Ignore a frame already running when reset ends, because its start was never seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      live_q <= 1'b1;
      if (live_q && !in_v_q) begin
        armed_q <= 1'b1;
      end
    end
  end

  // assemble words and run the CRC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      nibble_q <= 3'd0;
      word_q <= 7'd0;
      shift_q <= 28'h0;
      crc_q <= 32'hFFFF_FFFF;
      header_ok_q <= 1'b0;
    end else if (frame_start) begin
      active_q <= 1'b1;
      nibble_q <= 3'd1;
      word_q <= 7'd0;
      shift_q <= {24'h0, in_d_q};
      crc_q <= crc32_nibble(32'hFFFF_FFFF, in_d_q);
      header_ok_q <= 1'b0;
    end else if (active_q && in_v_q) begin
      nibble_q <= nibble_q + 3'd1;
      shift_q <= word_next[27:0];
      crc_q <= crc32_nibble(crc_q, in_d_q);
      if (word_done) begin
        if (word_q != 7'd127) begin
          word_q <= word_q + 7'd1;
        end
        if (word_q == 7'd0) begin
          header_ok_q <= (word_next[31:24] == BLOCK_TYPE);
        end
      end
    end else if (frame_end) begin
      active_q <= 1'b0;
    end
  end

  // write words into the slot of the next good block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_we <= 1'b0;
      buf_addr <= 8'h00;
      buf_wdata <= 32'h0;
    end else begin
      buf_we <= word_done & (word_q < 7'(BLOCK_WORDS));
      buf_addr <= {good_count_q[0], word_q};
      buf_wdata <= word_next;
    end
  end

  // judge the block one cycle after valid falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_q <= 1'b0;
      good_q <= 1'b0;
    end else begin
      end_q <= frame_end;
      good_q <= (word_q == 7'(BLOCK_WORDS)) & (nibble_q == 3'd0) & header_ok_q & (crc_q == 32'h0);
    end
  end

  // commit or rewind
  assign good_count_next = good_count_q + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_count_q <= 3'd0;
      good_gray <= 3'd0;
      bad_toggle <= 1'b0;
    end else if (end_q) begin
      if (good_q) begin
        good_count_q <= good_count_next;
        good_gray <= good_count_next ^ (good_count_next >> 1);
      end else begin
        bad_toggle <= ~bad_toggle;
      end
    end
  end

  // The count crosses to core_clk bit by bit, which is safe only while it
  // moves one Gray step per edge.
  assert property (@(posedge clk) disable iff (!rst_n) $countones(good_gray ^ $past(good_gray)) <= 1);

endmodule
