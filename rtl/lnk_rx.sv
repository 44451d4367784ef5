// Link receiver

module lnk_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rx_async,
  output logic       bit_valid,
  output logic       bit_value,
  output logic       sync,
  output logic       in_frame,
  output logic [7:0] bit_count,
  output logic       code_error
);

  // samples since the last mid-bit transition (count_q) and since the last transition (quiet_q)
  localparam logic [3:0] MID_EARLIEST = 4'd5;
  localparam logic [3:0] MID_MISSING = 4'd9;
  localparam logic [3:0] LINE_IDLE = 4'd15;
  localparam logic [7:0] LAST_BIT = 8'd143;

  logic       sample;
  logic       sample_q;
  logic [3:0] count_q;
  logic [3:0] quiet_q;
  logic       bit_valid_q;
  logic [3:0] match_q;
  logic       in_frame_q;
  logic [7:0] bit_count_q;
  logic       code_error_q;

  logic       transition;
  logic       mid_bit;
  logic       missing;
  logic       line_idle;
  logic       expected;
  logic [3:0] match_next;

  // synchronize the pin
  vbi_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_async),
    .q     (sample)
  );

  // find mid-bit transitions
  assign transition = sample ^ sample_q;
  assign mid_bit = transition && (count_q >= MID_EARLIEST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= 1'b0;
      count_q <= LINE_IDLE;
      quiet_q <= LINE_IDLE;
      bit_valid_q <= 1'b0;
    end else begin
      sample_q <= sample;
      bit_valid_q <= mid_bit;
      if (mid_bit) begin
        count_q <= 4'd1;
      end else if (count_q != LINE_IDLE) begin
        count_q <= count_q + 4'd1;
      end
      // a boundary transition is no bit, but the line is not quiet
      if (transition) begin
        quiet_q <= 4'd1;
      end else if (quiet_q != LINE_IDLE) begin
        quiet_q <= quiet_q + 4'd1;
      end
    end
  end

  // take the level after the mid-bit transition as the bit
  assign bit_valid = bit_valid_q;
  assign bit_value = sample_q;
  assign missing = (count_q == MID_MISSING);
  assign line_idle = (quiet_q == LINE_IDLE);

  // track the sync pattern 1010_1010_1011
  assign expected = (match_q == 4'd11) ? 1'b1 : ~match_q[0];
  assign sync = !in_frame_q && bit_valid_q && (match_q == 4'd11) && bit_value;

  always_comb begin
    if (bit_value == expected) begin
      match_next = match_q + 4'd1;
    end else if (match_q == 4'd11) begin
      match_next = 4'd10;
    end else if (bit_value) begin
      match_next = 4'd1;
    end else begin
      match_next = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= 4'd0;
    end else if (in_frame_q || sync || missing) begin
      match_q <= 4'd0;
    end else if (bit_valid_q) begin
      match_q <= match_next;
    end
  end

  // count the frame bits after sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      bit_count_q <= 8'd0;
      code_error_q <= 1'b0;
    end else if (sync) begin
      in_frame_q <= 1'b1;
      bit_count_q <= 8'd0;
      code_error_q <= 1'b0;
    end else if (in_frame_q) begin
      if (bit_valid_q) begin
        bit_count_q <= bit_count_q + 8'd1;
      end
      if (bit_valid_q && (bit_count_q == LAST_BIT)) begin
        in_frame_q <= 1'b0;
      end
      // end a truncated frame once the line has had no transition for 15 samples
      if (line_idle) begin
        in_frame_q <= 1'b0;
      end
      if (missing) begin
        code_error_q <= 1'b1;
      end
    end
  end

  assign in_frame = in_frame_q;
  assign bit_count = bit_count_q;
  assign code_error = code_error_q;

endmodule
