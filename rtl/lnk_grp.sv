// Link group

module lnk_grp
  import vbi_pkg::*;
#(
  parameter int BASE = 0,
  parameter int COUNT = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [COUNT-1:0]   rx_async,
  output logic [COUNT-1:0]   tx,

  input  logic [COUNT-1:0]   enable,
  input  logic [15:0]        turnaround,
  input  logic [15:0]        arrive,
  input  logic [15:0]        timeout,
  input  logic [7:0]         health_up,
  input  logic [7:0]         health_down,
  input  logic               rtt_clear_p,

  input  logic               cmd_load_p,
  input  logic [4:0]         cmd_link,
  input  logic [47:0]        cmd_data,
  input  logic               cmd_stale,

  input  logic               launch_p,
  input  logic [COUNT-1:0]   launch_en,
  input  logic [7:0]         cycle,
  input  logic               attempt,

  output logic [COUNT-1:0]   done,
  output logic [COUNT-1:0]   good,
  output logic [COUNT-1:0]   frame_ready,
  output logic [COUNT-1:0]   link_up,
  output logic [COUNT-1:0]   rtt_valid,
  input  logic [COUNT-1:0]   frame_take_p,

  input  logic [2:0]         sel,
  input  logic               sel_stats,
  output logic [127:0]       sel_data
);

  localparam logic [16:0] RTT_BASE = 17'(96 + LINK_RX_FIXED);

  logic [COUNT-1:0] enable_q;
  logic [15:0]      turnaround_q;
  logic [15:0]      arrive_q;
  logic [15:0]      timeout_q;
  logic [7:0]       health_up_q;
  logic [7:0]       health_down_q;
  logic             rtt_clear_q;
  logic             cmd_load_q;
  logic [4:0]       cmd_link_q;
  logic [47:0]      cmd_data_q;
  logic             cmd_stale_q;
  logic             launch_q;
  logic [COUNT-1:0] launch_en_q;
  logic [7:0]       cycle_q;
  logic             attempt_q;
  logic [16:0]      span_base_q;
  logic [17:0]      offset_limit_q;
  logic [2:0]       sel_q;
  logic             sel_stats_q;
  logic [127:0]     sel_data_q;
  logic             any_enabled_q;

  logic             link_clk;
  logic [127:0]     frame [8];
  logic [63:0]      stats [8];
  logic [127:0]     selected;

  // register the broadcast inputs once, on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      turnaround_q <= 16'd0;
      arrive_q <= 16'd0;
      timeout_q <= 16'd0;
      health_up_q <= 8'd0;
      health_down_q <= 8'd0;
      rtt_clear_q <= 1'b0;
      cmd_load_q <= 1'b0;
      cmd_link_q <= 5'd0;
      cmd_data_q <= 48'd0;
      cmd_stale_q <= 1'b0;
      launch_q <= 1'b0;
      launch_en_q <= '0;
      cycle_q <= 8'd0;
      attempt_q <= 1'b0;
    end else begin
      enable_q <= enable;
      turnaround_q <= turnaround;
      arrive_q <= arrive;
      timeout_q <= timeout;
      health_up_q <= health_up;
      health_down_q <= health_down;
      rtt_clear_q <= rtt_clear_p;
      cmd_load_q <= cmd_load_p;
      cmd_link_q <= cmd_link;
      cmd_data_q <= cmd_data;
      cmd_stale_q <= cmd_stale;
      launch_q <= launch_p;
      launch_en_q <= launch_en;
      cycle_q <= cycle;
      attempt_q <= attempt;
    end
  end

  // Derive the offset terms that every link of the group shares: the round trip
  // of a fiber of no length (span_base) and 2 * arrive + span_base + 1 (offset_limit).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_base_q <= 17'd0;
      offset_limit_q <= 18'd0;
    end else begin
      span_base_q <= {1'b0, turnaround_q} + RTT_BASE;
      offset_limit_q <= {1'b0, arrive_q, 1'b0} + {2'b00, turnaround_q} + {1'b0, RTT_BASE} + 18'd1;
    end
  end

  // Keep the gate open one edge after the last link is disabled, so that
  // every link sees enable low once and parks idle with its line at 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_enabled_q <= 1'b0;
    end else begin
      any_enabled_q <= |enable_q;
    end
  end

  // gate the links' clock while none is enabled
  cg_cell u_cg (
    .clk         (clk),
    .enable      ((|enable_q) || any_enabled_q),
    .test_enable (scan_en),
    .gclk        (link_clk)
  );

  // instantiate the link front ends
  for (genvar i = 0; i < COUNT; i++) begin : g_link
    lnk_fe #(
      .INDEX (BASE + i)
    ) u_link (
      .clk          (link_clk),
      .rst_n        (rst_n),
      .rx_async     (rx_async[i]),
      .tx           (tx[i]),
      .enable       (enable_q[i]),
      .span_base    (span_base_q),
      .offset_limit (offset_limit_q),
      .arrive       (arrive_q),
      .timeout      (timeout_q),
      .health_up    (health_up_q),
      .health_down  (health_down_q),
      .rtt_clear_p  (rtt_clear_q),
      .cmd_load_p   (cmd_load_q && (cmd_link_q == 5'(BASE + i))),
      .cmd_data     (cmd_data_q),
      .cmd_stale    (cmd_stale_q),
      .launch_p     (launch_q),
      .launch_en    (launch_en_q[i]),
      .cycle        (cycle_q),
      .attempt      (attempt_q),
      .done         (done[i]),
      .good         (good[i]),
      .frame_ready  (frame_ready[i]),
      .frame        (frame[i]),
      .frame_take_p (frame_take_p[i]),
      .stats        (stats[i]),
      .link_up      (link_up[i]),
      .rtt_valid    (rtt_valid[i])
    );
  end

  // read zero from the places of a partial group
  for (genvar i = COUNT; i < 8; i++) begin : g_empty
    assign frame[i] = 128'd0;
    assign stats[i] = 64'd0;
  end

  // Register the gather's select beside the mux, so that the select bus crosses
  // the die in a cycle of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q <= 3'd0;
      sel_stats_q <= 1'b0;
    end else begin
      sel_q <= sel;
      sel_stats_q <= sel_stats;
    end
  end

  // select a frame or a link record
  assign selected = sel_stats_q ? {64'd0, stats[sel_q]} : frame[sel_q];

  // register the 8:1 stage on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_data_q <= 128'd0;
    end else begin
      sel_data_q <= selected;
    end
  end

  assign sel_data = sel_data_q;

endmodule
