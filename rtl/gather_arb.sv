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
  output logic [LINKS-1:0] take_p,
  output logic             granted_alone,
  output logic [7:0]       granted_stamp
);

  localparam int NGRP = (LINKS + 7) / 8;
  localparam int WIDTH = 8 * NGRP;

  logic [LINKS-1:0] ready_q;
  logic [LINKS-1:0] held_q;
  logic [LINKS-1:0] take_q;
  logic [LINKS-1:0] upper_q;
  logic [LINKS-1:0] taken;
  logic [LINKS-1:0] request;
  logic [WIDTH-1:0] request_all;
  logic [WIDTH-1:0] request_upper;
  logic [WIDTH-1:0] first_upper;
  logic [WIDTH-1:0] first_any;
  logic [NGRP-1:0]  group_upper;
  logic [NGRP-1:0]  group_any;
  logic [NGRP-1:0]  pick_upper;
  logic [NGRP-1:0]  pick_any;
  logic [NGRP-1:0]  pick;
  logic [WIDTH-1:0] first;
  logic [4:0]       last_q;
  logic [1:0]       space_q;

  logic [LINKS-1:0] request_q;
  logic [LINKS-1:0] rise_q;
  logic             grant_q;
  logic             clear_q;
  logic             solo_valid_q;
  logic [LINKS-1:0] solo_onehot_q;
  logic [7:0]       solo_stamp_q;
  logic             request_one;
  logic             rise_alone;
  logic             others_any;

  // first set bit of a word, and the same in a word of groups
  function automatic logic [7:0] first8(input logic [7:0] bits);
    first8 = bits & ~(bits << 1) & ~(bits << 2) & ~(bits << 3) & ~(bits << 4) & ~(bits << 5) & ~(bits << 6)
      & ~(bits << 7);
  endfunction

  // more than one bit set, by a tree of (any, several) pairs
  function automatic logic several(input logic [LINKS-1:0] bits);
    logic [2*LINKS-1:0] any;
    logic [2*LINKS-1:0] more;
    any = '0;
    more = '0;
    for (int i = 0; i < LINKS; i++) begin
      any[LINKS + i] = bits[i];
    end
    for (int n = LINKS - 1; n >= 1; n--) begin
      any[n] = any[2*n] | any[2*n+1];
      more[n] = more[2*n] | more[2*n+1] | (any[2*n] & any[2*n+1]);
    end
    several = more[1];
  endfunction

  function automatic logic [NGRP-1:0] first_group(input logic [NGRP-1:0] bits);
    first_group = bits;
    for (int s = 1; s < NGRP; s++) begin
      first_group = first_group & ~(bits << s);
    end
  endfunction

  // The mask of granted frames comes from registers alone: taken(c) is
  // (taken(c-1) | grant(c-1)) & ready(c-1), and held_q keeps taken(c-1).
  assign taken = (held_q | take_q) & ready_q;
  assign request = ready & ~taken;
  assign pending = |request;

  // pick the first request above the last grant, else the first of all, a group of eight at a time
  assign request_all = WIDTH'(request);
  assign request_upper = WIDTH'(request & upper_q);

  always_comb begin
    for (int g = 0; g < NGRP; g++) begin
      first_upper[8*g +: 8] = first8(request_upper[8*g +: 8]);
      first_any[8*g +: 8] = first8(request_all[8*g +: 8]);
      group_upper[g] = |request_upper[8*g +: 8];
      group_any[g] = |request_all[8*g +: 8];
    end
  end

  assign pick_upper = first_group(group_upper);
  assign pick_any = first_group(group_any);
  assign pick = (|group_upper) ? pick_upper : pick_any;

  always_comb begin
    first = '0;
    for (int g = 0; g < NGRP; g++) begin
      if (pick[g]) begin
        first[8*g +: 8] = (|group_upper) ? first_upper[8*g +: 8] : first_any[8*g +: 8];
      end
    end
  end

  assign grant = allow && (space_q == 2'd0) && pending;

  // encode the group, then the place in it
  always_comb begin
    grant_link = 5'd0;
    for (int g = 0; g < NGRP; g++) begin
      grant_link[4:3] = grant_link[4:3] | (pick[g] ? 2'(g) : 2'd0);
    end
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> b) & 1) == 1) begin
          grant_link[b] = grant_link[b] | first[i];
        end
      end
    end
  end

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

  // register the grant as the take pulse, and the mask behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      held_q <= '0;
      take_q <= '0;
    end else if (clear) begin
      ready_q <= '0;
      held_q <= '0;
      take_q <= '0;
    end else begin
      ready_q <= ready;
      held_q <= taken;
      take_q <= grant ? LINKS'(first) : '0;
    end
  end

  assign take_p = take_q;

  // Track a frame that rises while nothing else waits. This runs one cycle
  // behind the grant on registered copies of the requests, so that it stays
  // off the path from the links; its time stamps are one later throughout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
      rise_q <= '0;
      grant_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      request_q <= request;
      rise_q <= ready & ~ready_q;
      grant_q <= grant;
      clear_q <= clear;
    end
  end

  assign request_one = (|request_q) && !several(request_q);
  assign rise_alone = request_one && (|(request_q & rise_q));
  assign others_any = |(request_q & ~solo_onehot_q);

  // an uncontended frame is usually granted in the cycle it rises
  assign granted_alone = rise_alone || (solo_valid_q && !others_any);
  assign granted_stamp = rise_alone ? now : solo_stamp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solo_valid_q <= 1'b0;
      solo_onehot_q <= '0;
      solo_stamp_q <= 8'd0;
    end else if (clear_q) begin
      solo_valid_q <= 1'b0;
      solo_onehot_q <= '0;
      solo_stamp_q <= 8'd0;
    end else if (rise_alone) begin
      solo_valid_q <= !grant_q;
      solo_onehot_q <= request_q;
      solo_stamp_q <= now;
    end else if (grant_q || others_any) begin
      solo_valid_q <= 1'b0;
    end
  end

endmodule
