// Link front end

module lnk_fe
  import vbi_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_async,
  output logic         tx,

  input  logic         enable,
  input  logic [16:0]  span_base,
  input  logic [17:0]  offset_limit,
  input  logic [15:0]  arrive,
  input  logic [15:0]  timeout,
  input  logic [7:0]   health_up,
  input  logic [7:0]   health_down,
  input  logic         rtt_clear_p,

  input  logic         cmd_load_p,
  input  logic [47:0]  cmd_data,
  input  logic         cmd_stale,

  input  logic         launch_p,
  input  logic         launch_en,
  input  logic [7:0]   cycle,
  input  logic         attempt,
  output logic         done,
  output logic         good,

  output logic         frame_ready,
  output logic [127:0] frame,
  input  logic         frame_take_p,

  output logic [63:0]  stats,
  output logic         link_up,
  output logic         rtt_valid
);

  // fixed codes, 2 unused
  typedef enum logic [2:0] {
    IDLE = 3'd0,
    OFFSET = 3'd1,
    WAIT = 3'd3,
    SEND = 3'd4,
    WINDOW = 3'd5,
    RECEIVE = 3'd6
  } state_t;

  localparam logic [6:0] CRC_FIRST_BIT = 7'd80;
  localparam logic [6:0] FRAME_BITS = 7'd96;

  state_t         state_q;
  logic [15:0]    timer_q;
  logic [15:0]    crc_q;
  logic           tx_q;
  logic [47:0]    command_q;
  logic           stale_q;
  logic           attempt_q;
  logic           store_q;
  logic           echo_error_q;
  logic [127:0]   frame_q;
  logic           frame_ready_q;
  logic           good_q;
  logic [11:0]    rtt_q;
  logic           rtt_valid_q;
  logic           offset_arrive_q;
  logic           offset_zero_q;
  logic [15:0]    offset_half_q;
  logic [4:0]     crc_errors_q;
  logic [4:0]     dropped_q;
  logic           retried_q;
  logic [7:0]     health_count_q;
  logic           link_up_q;

  logic           rx_bit_valid;
  logic           rx_bit;
  logic           rx_sync;
  logic           rx_in_frame;
  logic [7:0]     rx_bit_count;
  logic           rx_code_error;

  logic           launched;
  logic           running;
  logic           new_cycle;
  logic [18:0]    offset_span;
  logic [15:0]    timer_plus_one;
  logic [15:0]    timer_next_bit;
  logic [15:0]    offset;
  logic           window_sync;
  logic           window_end;
  logic           frame_end;
  logic           crc_fail;
  logic           accepted;
  logic           attempt_end;
  logic           dropped_inc;
  logic           crc_error_inc;
  logic [2:0]     phase;
  logic [6:0]     tx_index;
  logic [63:0]    payload;
  logic [79:0]    header_payload;
  logic [79:0]    stream;
  logic           tx_bit;
  logic           tx_chip;
  logic           echo_expected;
  logic [8:0]     health_next;

  // decode the receive line
  lnk_rx u_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .rx_async   (rx_async),
    .bit_valid  (rx_bit_valid),
    .bit_value  (rx_bit),
    .sync       (rx_sync),
    .in_frame   (rx_in_frame),
    .bit_count  (rx_bit_count),
    .code_error (rx_code_error)
  );

  // derive the attempt events
  assign launched = launch_p && launch_en && enable;
  assign new_cycle = launch_p && !attempt;
  assign running = enable && !launch_p;
  assign window_sync = running && (state_q == WINDOW) && rx_sync;
  assign window_end = running && (state_q == WINDOW) && !rx_sync && (timer_q == timeout);
  assign frame_end = running && (state_q == RECEIVE) && !rx_in_frame;
  assign crc_fail = (crc_q != 16'h0000) || rx_code_error;
  assign accepted = frame_end && !crc_fail && !echo_error_q && store_q;
  assign attempt_end = window_end || frame_end;
  assign dropped_inc = (rx_sync && !window_sync) || (frame_end && !crc_fail && !accepted);
  assign crc_error_inc = frame_end && crc_fail;

  // The launch offset is max(0, arrive - oneway) with oneway = max(0, rtt - span_base) / 2.
  // Below span_base it is arrive, and from there on max(0, offset_limit - rtt) / 2, so one
  // subtraction serves. Its terms are registered, so that a launch only selects among them.
  // They follow the round trip one edge later and TIMING0 and TIMING1 three edges later.
  assign offset_span = {1'b0, offset_limit} - {7'd0, rtt_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_arrive_q <= 1'b0;
      offset_zero_q <= 1'b1;
      offset_half_q <= 16'd0;
    end else begin
      offset_arrive_q <= rtt_valid_q && ({5'd0, rtt_q} < span_base);
      offset_zero_q <= !rtt_valid_q || offset_span[18];
      offset_half_q <= offset_span[16:1];
    end
  end

  assign offset = offset_arrive_q ? arrive : (offset_zero_q ? 16'd0 : offset_half_q);

  // pick the transmit bit and chip
  assign phase = timer_q[2:0];
  assign tx_index = timer_q[9:3];
  assign payload = {cycle, attempt_q, stale_q, 1'b0, 5'(INDEX), command_q};
  assign header_payload = {PREAMBLE, DELIMITER, payload};

  always_comb begin
    for (int i = 0; i < 80; i++) begin
      stream[i] = header_payload[79-i];
    end
  end

  assign tx_bit = (tx_index < CRC_FIRST_BIT) ? stream[tx_index] : crc_q[15];
  assign tx_chip = (phase < 3'd3) ? ~tx_bit : tx_bit;

  // Form both timer steps from the register alone, so that the state only picks
  // one at the end. A bit takes six counts, so phase 5 steps to the next bit.
  assign timer_plus_one = timer_q + 16'd1;
  assign timer_next_bit = {timer_q[15:3] + 13'd1, 3'b000};

  // step the attempt and the shared timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      timer_q <= 16'd0;
    end else if (!enable) begin
      state_q <= IDLE;
    end else if (launch_p) begin
      state_q <= launched ? OFFSET : IDLE;
    end else begin
      case (state_q)
        OFFSET: begin
          state_q <= WAIT;
          // count up from minus the offset, less one, to 0
          timer_q <= ~offset;
        end
        WAIT: begin
          if (timer_q == 16'd0) begin
            state_q <= SEND;
          end else begin
            timer_q <= timer_plus_one;
          end
        end
        SEND: begin
          if (tx_index == FRAME_BITS) begin
            state_q <= WINDOW;
            timer_q <= 16'd1;
          end else if (phase == 3'd5) begin
            timer_q <= timer_next_bit;
          end else begin
            timer_q <= timer_plus_one;
          end
        end
        WINDOW: begin
          if (rx_sync) begin
            state_q <= RECEIVE;
          end else if (timer_q == timeout) begin
            state_q <= IDLE;
          end else begin
            timer_q <= timer_plus_one;
          end
        end
        RECEIVE: begin
          // timer holds the round trip until the frame ends
          if (!rx_in_frame) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // drive the pad straight from the transmit flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_q <= 1'b0;
    end else begin
      tx_q <= enable && (state_q == SEND) && (tx_index < FRAME_BITS) && tx_chip;
    end
  end

  assign tx = tx_q;

  // run the shared CRC, transmit then receive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= 16'hFFFF;
    end else if (state_q == OFFSET) begin
      crc_q <= 16'hFFFF;
    end else if ((state_q == SEND) && (phase == 3'd5) && (tx_index >= 7'd16)) begin
      if (tx_index < CRC_FIRST_BIT) begin
        crc_q <= crc16_bit(crc_q, tx_bit);
      end else if (tx_index < FRAME_BITS) begin
        crc_q <= {crc_q[14:0], 1'b0};
      end
    end else if (window_sync) begin
      crc_q <= 16'hFFFF;
    end else if ((state_q == RECEIVE) && rx_in_frame && rx_bit_valid) begin
      crc_q <= crc16_bit(crc_q, rx_bit);
    end
  end

  // hold the command and the attempt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= 48'd0;
      stale_q <= 1'b0;
    end else if (cmd_load_p) begin
      command_q <= cmd_data;
      stale_q <= cmd_stale;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attempt_q <= 1'b0;
    end else if (launched) begin
      attempt_q <= attempt;
    end
  end

  // check the cycle and attempt echo as the bits arrive
  assign echo_expected = rx_bit_count[3] ? attempt_q : cycle[3'd7 - rx_bit_count[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_q <= 1'b0;
      echo_error_q <= 1'b0;
    end else if (window_sync) begin
      store_q <= !frame_ready_q;
      echo_error_q <= 1'b0;
    end else if ((state_q == RECEIVE) && rx_in_frame && rx_bit_valid && (rx_bit_count < 8'd9)) begin
      if (rx_bit != echo_expected) begin
        echo_error_q <= 1'b1;
      end
    end
  end

  // shift in only the frame that the attempt keeps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
    end else if ((state_q == RECEIVE) && store_q && rx_in_frame && rx_bit_valid && !rx_bit_count[7]) begin
      frame_q <= {frame_q[126:0], rx_bit};
    end
  end

  // hold the frame until it is taken or goes stale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready_q <= 1'b0;
    end else if (accepted) begin
      frame_ready_q <= 1'b1;
    end else if (frame_take_p || new_cycle || !enable) begin
      frame_ready_q <= 1'b0;
    end
  end

  // record the attempt result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_q <= 1'b0;
    end else if (launched || new_cycle) begin
      good_q <= 1'b0;
    end else if (frame_end) begin
      good_q <= accepted;
    end
  end

  // measure the round trip on a good first attempt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rtt_q <= 12'd0;
      rtt_valid_q <= 1'b0;
    end else if (rtt_clear_p) begin
      rtt_q <= 12'd0;
      rtt_valid_q <= 1'b0;
    end else if (accepted && !attempt_q) begin
      rtt_q <= (timer_q[15:12] != 4'd0) ? 12'hFFF : timer_q[11:0];
      rtt_valid_q <= 1'b1;
    end
  end

  // count errors for the current cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_errors_q <= 5'd0;
      dropped_q <= 5'd0;
      retried_q <= 1'b0;
    end else begin
      if (new_cycle) begin
        crc_errors_q <= 5'd0;
      end else if (crc_error_inc && (crc_errors_q != 5'd31)) begin
        crc_errors_q <= crc_errors_q + 5'd1;
      end
      if (new_cycle) begin
        dropped_q <= 5'd0;
      end else if (dropped_inc && (dropped_q != 5'd31)) begin
        dropped_q <= dropped_q + 5'd1;
      end
      if (new_cycle) begin
        retried_q <= 1'b0;
      end else if (launched) begin
        retried_q <= 1'b1;
      end
    end
  end

  // track link health over consecutive attempts
  assign health_next = {1'b0, health_count_q} + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      health_count_q <= 8'd0;
      link_up_q <= 1'b0;
    end else if (attempt_end) begin
      if (accepted == link_up_q) begin
        health_count_q <= 8'd0;
      end else if (!link_up_q && (health_next >= {1'b0, health_up})) begin
        health_count_q <= 8'd0;
        link_up_q <= 1'b1;
      end else if (link_up_q && (health_next >= {1'b0, health_down})) begin
        health_count_q <= 8'd0;
        link_up_q <= 1'b0;
      end else begin
        health_count_q <= health_next[7:0];
      end
    end
  end

  // mask the outputs of a disabled link
  assign done = (state_q == IDLE) || !enable;
  assign good = good_q;
  assign frame_ready = frame_ready_q && enable;
  assign frame = frame_q;
  assign link_up = link_up_q;
  assign rtt_valid = rtt_valid_q;
  assign stats = {4'h0, rtt_q, 8'h00, retried_q, 2'b00, crc_errors_q, 3'b000, dropped_q, 22'h0, link_up_q, rtt_valid_q};

endmodule
