// Transmit frame bound

// A sending link never counts its timer past bit 96, and it reaches phase 5 only below
// it. The transmitter's CRC step still tests tx_index < FRAME_BITS, and its bit step
// still computes timer bits 10 to 15, which stay 0. Neither ever changes anything, so
// no testbench run can show a fault in them, and this proof stands in.
module frame_bound (
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  state,
  input logic [15:0] timer
);

  localparam logic [2:0] SEND = 3'd4;

  logic started = 1'b0;

  // start from reset
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // bit index and phase of the sending link
  always_comb
    if (started && state == SEND) begin
      assert (timer[15:10] == 6'd0 && timer[9:3] <= 7'd96);
      if (timer[2:0] == 3'd5)
        assert (timer[9:3] < 7'd96);
    end

endmodule

bind lnk_fe frame_bound u_frame_bound (
  .clk   (clk),
  .rst_n (rst_n),
  .state (state_q),
  .timer (timer_q)
);
