// Submodule at the far end of one fiber

`timescale 1ns / 1ps

module submodule_model
  import vbi_tb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic              tx_pin,
  output logic              rx_pin,
  input  logic              active,
  input  int                chip_ps,
  input  int                fiber_ps,
  input  int                turn_error_ps,
  input  int                late_ps,
  input  int                extra_gap_ps,
  input  int                ppm,
  input  logic [3:0]        plan0,
  input  logic [3:0]        plan1,
  input  logic [127:0]      status_in,
  output int                cmd_count,
  output int                cmd_bad,
  output logic [7:0][63:0]  cmd_log,
  output logic [7:0][63:0]  cmd_end_ps,
  output int                chip_measured_ps,
  output int                reply_count
);

  // Keep one copy of this code for all 32 instances, which shortens the build.
  /*verilator no_inline_module*/

  localparam real TURNAROUND_NS = 1000.0;

  real chip_ns;
  real line_free_ns;

  initial begin
    rx_pin = 1'b0;
    cmd_count = 0;
    cmd_bad = 0;
    cmd_log = '0;
    cmd_end_ps = '0;
    chip_measured_ps = 0;
    reply_count = 0;
    line_free_ns = 0.0;
  end

  // Find the sync pattern anywhere after the delimiter
  function automatic bit has_sync(input logic [159:0] frame);
    for (int j = 143; j >= 11; j--)
      if (frame[j -: 12] == 12'b1010_1010_1011)
        return 1'b1;
    return 1'b0;
  endfunction

  // Send one status frame on the return fiber, one chip at a time. A code error
  // holds the line for four chips from the second chip of bit code_error_bit + 1.
  // A stall holds the second chip of bit stall_bit for two more chips, so that the
  // next mid-bit transition comes four chips late but every bit keeps its value.
  task automatic send_status(input logic [159:0] frame, input int code_error_bit, input int stall_bit);
    real submodule_chip_ns;
    logic [319:0] chips;
    submodule_chip_ns = chip_ns * (1.0 + ppm * 1.0e-6);
    for (int k = STATUS_BITS - 1; k >= 0; k--)
      chips[2 * k +: 2] = {~frame[k], frame[k]};
    if (code_error_bit > 0)
      chips[2 * code_error_bit - 1 +: 3] = {3{frame[code_error_bit + 1]}};
    reply_count++;
    for (int c = 2 * STATUS_BITS - 1; c >= 0; c--) begin
      rx_pin = chips[c];
      #(submodule_chip_ns);
      if (stall_bit > 0 && c == 2 * stall_bit)
        #(2.0 * submodule_chip_ns);
    end
    rx_pin = 1'b0;
  endtask

  // Reply to one command, after the turnaround and both fiber delays (end_ns at the chip's pin)
  task automatic reply(input logic [63:0] command, input real end_ns);
    logic [3:0] plan;
    logic [127:0] payload;
    logic [159:0] frame;
    real start_ns;
    int code_error_bit;
    int stall_bit;

    plan = command[55] ? plan1 : plan0;
    if (plan == REPLY_NONE)
      return;

    // echo the cycle and attempt, then spoil what the plan asks for
    payload = status_in;
    payload[127:120] = command[63:56];
    payload[119] = command[55];
    if (plan == REPLY_CYCLE)
      payload[127:120] = command[63:56] - 8'd1;
    if (plan == REPLY_ATTEMPT)
      payload[119] = ~command[55];
    // A spoilt frame must not hold the sync pattern, so that a receiver hunting
    // after the fault does not find a second frame in it. A stalled frame keeps
    // its sync, so it is left as it is.
    frame = status_frame(payload);
    if (plan != REPLY_GOOD && plan != REPLY_EXTRA && plan != REPLY_STALL) begin
      for (int tries = 0; tries < 100 && has_sync(frame); tries++) begin
        payload[$urandom % 80] ^= 1'b1;
        frame = status_frame(payload);
      end
    end
    if (plan == REPLY_CRC)
      frame[0] = ~frame[0];

    // put the code error where the bits on either side differ
    code_error_bit = -1;
    if (plan == REPLY_CODE) begin
      code_error_bit = 60;
      while (frame[code_error_bit + 1] == frame[code_error_bit - 1])
        code_error_bit++;
    end

    // stall at a bit whose successor differs, so that no transition falls in the stall
    stall_bit = -1;
    if (plan == REPLY_STALL) begin
      stall_bit = 60;
      while (frame[stall_bit] == frame[stall_bit - 1])
        stall_bit++;
    end

    start_ns = end_ns + 2.0 * fiber_ps / 1000.0 + TURNAROUND_NS * (1.0 + ppm * 1.0e-6) + turn_error_ps / 1000.0;
    if (!command[55])
      start_ns += late_ps / 1000.0;
    if (start_ns < line_free_ns)
      start_ns = line_free_ns;
    line_free_ns = start_ns + (2.0 * STATUS_BITS + ((stall_bit > 0) ? 2.0 : 0.0)) * chip_ns * 1.01;

    #(start_ns - $realtime);
    send_status(frame, code_error_bit, stall_bit);

    // Send a second good frame after the gap. It differs from the first in its
    // last status byte, so that a capture of the wrong frame shows in the bank.
    if (plan == REPLY_EXTRA) begin
      payload[7:0] = ~payload[7:0];
      #(extra_gap_ps / 1000.0);
      line_free_ns = $realtime + 2.0 * STATUS_BITS * chip_ns * 1.01;
      send_status(status_frame(payload), -1, -1);
    end
  endtask

  // Measure the chip length from the preamble, whose transitions fall every two chips
  task automatic measure_chip(input real first_ns);
    repeat (7) @(tx_pin);
    chip_measured_ps = int'(($realtime - first_ns) * 1000.0 / 14.0);
  endtask

  // Decode command frames at the chip's transmit pin
  always begin
    logic [95:0] bits;
    logic [63:0] payload;
    logic first_chip;
    logic second_chip;
    int code_errors;
    real first_ns;
    real end_ns;
    bit idle_after;

    wait (active === 1'b1 && tx_pin === 1'b0);
    @(posedge tx_pin);
    if (active === 1'b1) begin
      chip_ns = chip_ps / 1000.0;
      first_ns = $realtime;
      fork
        measure_chip(first_ns);
      join_none

      // sample both chips of every bit at their centres
      bits = '0;
      code_errors = 0;
      for (int k = 0; k < COMMAND_BITS; k++) begin
        if (k > 0) begin
          #(first_ns - chip_ns / 2.0 + 2.0 * k * chip_ns - $realtime);
          first_chip = tx_pin;
        end else begin
          first_chip = 1'b0;
        end
        #(first_ns + chip_ns / 2.0 + 2.0 * k * chip_ns - $realtime);
        second_chip = tx_pin;
        if (first_chip !== ~second_chip)
          code_errors++;
        bits = {bits[94:0], second_chip};
      end
      end_ns = first_ns - chip_ns + 2.0 * COMMAND_BITS * chip_ns;
      #(end_ns + chip_ns / 2.0 - $realtime);
      idle_after = (tx_pin === 1'b0);

      payload = bits[79:16];
      if (code_errors != 0 || !idle_after || bits[95:88] !== PREAMBLE || bits[87:80] !== DELIMITER
          || bits[15:0] !== crc16({64'h0, payload}, 64)) begin
        cmd_bad++;
        $display("%0.1f ns: submodule %0d: bad command frame %h (code errors %0d, idle %0d)",
                 $realtime, INDEX, bits, code_errors, idle_after);
      end else begin
        cmd_log[cmd_count % 8] = payload;
        cmd_end_ps[cmd_count % 8] = longint'((end_ns + fiber_ps / 1000.0) * 1000.0);
        cmd_count++;
        fork
          reply(payload, end_ns);
        join_none
      end
    end
  end

endmodule
