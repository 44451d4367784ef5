// Gather round-robin arbiter

module gather_arb #(
  parameter int LINKS = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [LINKS-1:0] ready,
  input  logic             allow,
  input  logic [7:0]       now,
  output logic             pending,
  output logic             grant,
  output logic [4:0]       grant_link,
  output logic [LINKS-1:0] grant_onehot,
  output logic             grant_alone,
  output logic [7:0]       grant_stamp
);

  logic [LINKS-1:0] ready_q;
  logic [LINKS-1:0] taken_q;
  logic [LINKS-1:0] upper_q;
  logic [LINKS-1:0] request;
  logic [LINKS-1:0] request_upper;
  logic [LINKS-1:0] below_upper;
  logic [LINKS-1:0] below_any;
  logic [LINKS-1:0] first_upper;
  logic [LINKS-1:0] first_any;
  logic [LINKS-1:0] first;
  logic [4:0]       last_q;
  logic [1:0]       space_q;
  logic [LINKS-1:0] rise;
  logic [LINKS-1:0] others;
  logic             solo_valid_q;
  logic [LINKS-1:0] solo_onehot_q;
  logic [7:0]       solo_stamp_q;
  logic             request_one;
  logic             rise_alone;
  logic             others_any;

  // OR of all lower bits, in log depth
  function automatic logic [LINKS-1:0] lower_or(input logic [LINKS-1:0] bits);
    logic [LINKS-1:0] span;
    span = bits;
    for (int s = 1; s < LINKS; s = s * 2) begin
      span = span | (span << s);
    end
    lower_or = span << 1;
  endfunction

  // binary index of a one-hot vector
  function automatic logic [4:0] encode(input logic [LINKS-1:0] onehot);
    encode = 5'd0;
    for (int b = 0; b < 5; b++) begin
      for (int i = 0; i < LINKS; i++) begin
        if (((i >> b) & 1) == 1) begin
          encode[b] = encode[b] | onehot[i];
        end
      end
    end
  endfunction

  // mask frames already granted until their ready falls
  assign request = ready & ~taken_q;
  assign pending = |request;
  assign rise = ready & ~ready_q;

  // pick the first request above the last grant, else the first of all
  assign request_upper = request & upper_q;
  assign below_upper = lower_or(request_upper);
  assign below_any = lower_or(request);
  assign first_upper = request_upper & ~below_upper;
  assign first_any = request & ~below_any;
  assign first = (|request_upper) ? first_upper : first_any;

  assign grant = allow && (space_q == 2'd0) && pending;
  assign grant_link = encode(first);
  assign grant_onehot = grant ? first : '0;

  // one grant every four cycles at most
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_q <= 2'd0;
      last_q <= 5'd31;
    end else if (clear) begin
      space_q <= 2'd0;
      last_q <= 5'd31;
    end else if (grant) begin
      space_q <= 2'd3;
      last_q <= grant_link;
    end else if (space_q != 2'd0) begin
      space_q <= space_q - 2'd1;
    end
  end

  // The rotation mask lags the grant by a cycle, which the spacing covers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_q <= '1;
    end else begin
      for (int i = 0; i < LINKS; i++) begin
        upper_q[i] <= (5'(i) > last_q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      taken_q <= '0;
    end else if (clear) begin
      ready_q <= '0;
      taken_q <= '0;
    end else begin
      ready_q <= ready;
      taken_q <= (taken_q | grant_onehot) & ready;
    end
  end

  // track a frame that rises while nothing else waits
  assign request_one = pending && !(|(request & below_any));
  assign rise_alone = request_one && (|(request & rise));
  assign others = request & ~solo_onehot_q;
  assign others_any = |others;

  // an uncontended frame is usually granted in the cycle it rises
  assign grant_alone = rise_alone || (solo_valid_q && !others_any);
  assign grant_stamp = rise_alone ? now : solo_stamp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solo_valid_q <= 1'b0;
      solo_onehot_q <= '0;
      solo_stamp_q <= 8'd0;
    end else if (clear) begin
      solo_valid_q <= 1'b0;
      solo_onehot_q <= '0;
      solo_stamp_q <= 8'd0;
    end else if (rise_alone) begin
      solo_valid_q <= !grant;
      solo_onehot_q <= request;
      solo_stamp_q <= now;
    end else if (grant || others_any) begin
      solo_valid_q <= 1'b0;
    end
  end

endmodule
