// Core logic

module vbi_core #(
  parameter int LINKS = 24
) (
  input  logic             clk_a,
  input  logic             clk_b,
  input  logic             rst_n,
  input  logic [LINKS-1:0] lnk_rx,
  output logic [LINKS-1:0] lnk_tx,
  input  logic             up_clk,
  input  logic [3:0]       up_rx_d,
  input  logic             up_rx_v,
  output logic             up_tx_clk,
  output logic [3:0]       up_tx_d,
  output logic             up_tx_v,
  input  logic             spi_clk,
  input  logic             spi_cs_n,
  input  logic             spi_mosi,
  output logic             spi_miso,
  output logic             fault_n,
  input  logic             test_mode,
  input  logic             scan_en
);

  localparam int NGRP = (LINKS + 7) / 8;

  // Every unit's release pipeline has this many stages after its last hop
  localparam int RELEASE_STAGES = 2;

  // clocks and resets
  logic core_clk;
  logic up_clk_root;
  logic core_rst_n;
  logic hop_north_rst_n;
  logic hop_north_east_rst_n;
  logic hop_east_rst_n;
  logic hop_west_rst_n;
  logic up_rst_n;
  logic clk_b_active;
  logic sched_rst_n;
  logic gather_rst_n;
  logic frec_rst_n;
  logic uplink_rst_n;
  logic regs_rst_n;

  // registers
  logic             run;
  logic             clk_sel;
  logic             trip_en;
  logic             link_reset;
  logic             up_reset;
  logic             rtt_clear_p;
  logic             fault_clear_p;
  logic             lat_clear_p;
  logic [15:0]      flywheel_len;
  logic [15:0]      flywheel_margin;
  logic [15:0]      launch_delay;
  logic [15:0]      turnaround;
  logic [15:0]      timeout;
  logic [15:0]      arrive;
  logic [7:0]       health_up;
  logic [7:0]       health_down;
  logic [LINKS-1:0] link_en;
  logic [31:0]      trip_mask;

  // scheduler
  logic             idle;
  logic [7:0]       cycle;
  logic [15:0]      cycles_started;
  logic [15:0]      blocks_accepted;
  logic [15:0]      blocks_dropped;
  logic [15:0]      flywheel_starts;
  logic             blk_avail;
  logic [7:0]       blk_seq;
  logic             blk_accept_p;
  logic             blk_drop_p;
  logic [2:0]       blk_slot;
  logic             q_we;
  logic [7:0]       q_waddr;
  logic [63:0]      q_wdata;
  logic             copy_done_p;
  logic             cmd_load_p;
  logic [4:0]       cmd_link;
  logic [47:0]      cmd_data;
  logic             cmd_stale;
  logic             launch_p;
  logic [LINKS-1:0] launch_en;
  logic             attempt;
  logic             cycle_start_p;
  logic             stale;
  logic             flywheel;
  logic [7:0]       seq;
  logic             nr_start_p;
  logic             nr_done_p;

  // links
  logic [LINKS-1:0]      done;
  logic [LINKS-1:0]      good;
  logic [LINKS-1:0]      frame_ready;
  logic [LINKS-1:0]      frame_take_p;
  logic [LINKS-1:0]      link_up;
  logic [LINKS-1:0]      rtt_valid;
  logic [2:0]            sel;
  logic                  sel_stats;
  logic [NGRP*128-1:0]   grp_data;

  // gather and recorder
  logic        tripped;
  logic [7:0]  lat_max;
  logic [23:0] last_arm_sum;
  logic [7:0]  last_count;
  logic [31:0] last_fault_mask;
  logic        rec_we;
  logic [2:0]  rec_macro;
  logic [7:0]  rec_addr;
  logic [63:0] rec_wdata;
  logic        rec_freeze_p;
  logic [7:0]  rec_cycle;
  logic        rec_start_p;
  logic        rd_req;
  logic [7:0]  rd_addr;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rec_done_p;
  logic        frozen;
  logic [7:0]  frozen_cycle;

  // upstream
  logic [15:0] bad_blocks;
  logic [15:0] records_sent;

  // memory window
  logic        mem_req;
  logic [3:0]  mem_region;
  logic [7:0]  mem_addr;
  logic        mem_we;
  logic [63:0] mem_wdata;
  logic        mem_ack;
  logic [63:0] mem_rdata;
  logic        sched_ack;
  logic [63:0] sched_rdata;
  logic        gather_ack;
  logic [63:0] gather_rdata;
  logic        frec_ack;
  logic [63:0] frec_rdata;
  logic        uplink_ack;
  logic [63:0] uplink_rdata;

  // generate clocks and resets
  vbi_clkrst u_clkrst (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .up_clk       (up_clk),
    .spi_clk      (spi_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clk_sel      (clk_sel),
    .up_reset     (up_reset),
    .core_clk     (core_clk),
    .up_clk_root  (up_clk_root),
    .core_rst_n   (core_rst_n),
    .up_rst_n     (up_rst_n),
    .clk_b_active (clk_b_active)
  );

  // Carry the synchronized release from the north-west corner to the far regions one
  // hop per core_clk edge, so that no release net spans more than about a third of the
  // die. Each hop is asserted at once by the one before it.
  vbi_rst_pipe #(
    .STAGES (1)
  ) u_rst_hop_north (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (1'b0),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (hop_north_rst_n)
  );

  vbi_rst_pipe #(
    .STAGES (1)
  ) u_rst_hop_north_east (
    .clk       (core_clk),
    .rst_n     (hop_north_rst_n),
    .clear     (1'b0),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (hop_north_east_rst_n)
  );

  vbi_rst_pipe #(
    .STAGES (1)
  ) u_rst_hop_east (
    .clk       (core_clk),
    .rst_n     (hop_north_east_rst_n),
    .clear     (1'b0),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (hop_east_rst_n)
  );

  vbi_rst_pipe #(
    .STAGES (1)
  ) u_rst_hop_west (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (1'b0),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (hop_west_rst_n)
  );

  // release the reset of each large unit through its own pipeline
  vbi_rst_pipe #(
    .STAGES (RELEASE_STAGES)
  ) u_rst_sched (
    .clk       (core_clk),
    .rst_n     (hop_east_rst_n),
    .clear     (1'b0),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (sched_rst_n)
  );

  vbi_rst_pipe #(
    .STAGES (RELEASE_STAGES)
  ) u_rst_gather (
    .clk       (core_clk),
    .rst_n     (hop_west_rst_n),
    .clear     (1'b0),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (gather_rst_n)
  );

  vbi_rst_pipe #(
    .STAGES (RELEASE_STAGES)
  ) u_rst_frec (
    .clk       (core_clk),
    .rst_n     (hop_west_rst_n),
    .clear     (1'b0),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (frec_rst_n)
  );

  vbi_rst_pipe #(
    .STAGES (RELEASE_STAGES)
  ) u_rst_uplink (
    .clk       (core_clk),
    .rst_n     (hop_north_rst_n),
    .clear     (1'b0),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (uplink_rst_n)
  );

  vbi_rst_pipe #(
    .STAGES (RELEASE_STAGES)
  ) u_rst_regs (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (1'b0),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (regs_rst_n)
  );

  // build the link groups
  for (genvar g = 0; g < NGRP; g++) begin : g_grp
    localparam int BASE = 8 * g;
    localparam int COUNT = (LINKS - BASE < 8) ? (LINKS - BASE) : 8;

    logic hop_rst_n;
    logic group_rst_n;

    // take the hop of the group's region
    if (g == 0) begin : g_hop_north_east
      assign hop_rst_n = hop_north_east_rst_n;
    end else if (g == 1) begin : g_hop_east
      assign hop_rst_n = hop_east_rst_n;
    end else begin : g_hop_west
      assign hop_rst_n = hop_west_rst_n;
    end

    // Release the group from inside its own block, which the floorplan keeps beside its
    // pads. CTRL.link_reset clears the pipeline at the next edge as a plain data input, so
    // no register output gates the asynchronous reset net.
    vbi_rst_pipe #(
      .STAGES (RELEASE_STAGES)
    ) u_rst_group (
      .clk       (core_clk),
      .rst_n     (hop_rst_n),
      .clear     (link_reset),
      .pin_rst_n (rst_n),
      .test_mode (test_mode),
      .rst_out_n (group_rst_n)
    );

    lnk_grp #(
      .BASE  (BASE),
      .COUNT (COUNT)
    ) u_grp (
      .clk          (core_clk),
      .rst_n        (group_rst_n),
      .scan_en      (scan_en),
      .rx_async     (lnk_rx[BASE +: COUNT]),
      .tx           (lnk_tx[BASE +: COUNT]),
      .enable       (link_en[BASE +: COUNT]),
      .turnaround   (turnaround),
      .arrive       (arrive),
      .timeout      (timeout),
      .health_up    (health_up),
      .health_down  (health_down),
      .rtt_clear_p  (rtt_clear_p),
      .cmd_load_p   (cmd_load_p),
      .cmd_link     (cmd_link),
      .cmd_data     (cmd_data),
      .cmd_stale    (cmd_stale),
      .launch_p     (launch_p),
      .launch_en    (launch_en[BASE +: COUNT]),
      .cycle        (cycle),
      .attempt      (attempt),
      .done         (done[BASE +: COUNT]),
      .good         (good[BASE +: COUNT]),
      .frame_ready  (frame_ready[BASE +: COUNT]),
      .link_up      (link_up[BASE +: COUNT]),
      .rtt_valid    (rtt_valid[BASE +: COUNT]),
      .frame_take_p (frame_take_p[BASE +: COUNT]),
      .sel          (sel),
      .sel_stats    (sel_stats),
      .sel_data     (grp_data[128*g +: 128])
    );
  end

  // scheduler and command queue
  sched #(
    .LINKS (LINKS)
  ) u_sched (
    .clk             (core_clk),
    .rst_n           (sched_rst_n),
    .link_reset      (link_reset),
    .up_reset        (up_reset),
    .run             (run),
    .flywheel_len    (flywheel_len),
    .flywheel_margin (flywheel_margin),
    .launch_delay    (launch_delay),
    .link_en         (link_en),
    .idle            (idle),
    .cycle           (cycle),
    .cycles_started  (cycles_started),
    .blocks_accepted (blocks_accepted),
    .blocks_dropped  (blocks_dropped),
    .flywheel_starts (flywheel_starts),
    .blk_avail       (blk_avail),
    .blk_seq         (blk_seq),
    .blk_accept_p    (blk_accept_p),
    .blk_drop_p      (blk_drop_p),
    .blk_slot        (blk_slot),
    .q_we            (q_we),
    .q_waddr         (q_waddr),
    .q_wdata         (q_wdata),
    .copy_done_p     (copy_done_p),
    .cmd_load_p      (cmd_load_p),
    .cmd_link        (cmd_link),
    .cmd_data        (cmd_data),
    .cmd_stale       (cmd_stale),
    .launch_p        (launch_p),
    .launch_en       (launch_en),
    .attempt         (attempt),
    .done            (done),
    .good            (good),
    .cycle_start_p   (cycle_start_p),
    .cycle_en        (),
    .stale           (stale),
    .flywheel        (flywheel),
    .seq             (seq),
    .nr_start_p      (nr_start_p),
    .nr_done_p       (nr_done_p),
    .mem_req         (mem_req),
    .mem_region      (mem_region),
    .mem_addr        (mem_addr),
    .mem_we          (mem_we),
    .mem_wdata       (mem_wdata),
    .mem_ack         (sched_ack),
    .mem_rdata       (sched_rdata)
  );

  // status gather, banks and calibration
  gather #(
    .LINKS (LINKS)
  ) u_gather (
    .clk             (core_clk),
    .rst_n           (gather_rst_n),
    .scan_en         (scan_en),
    .link_reset      (link_reset),
    .frame_ready     (frame_ready),
    .frame_take_p    (frame_take_p),
    .sel             (sel),
    .sel_stats       (sel_stats),
    .grp_data        (grp_data),
    .cycle_start_p   (cycle_start_p),
    .cycle           (cycle),
    .stale           (stale),
    .flywheel        (flywheel),
    .seq             (seq),
    .nr_start_p      (nr_start_p),
    .nr_done_p       (nr_done_p),
    .trip_en         (trip_en),
    .trip_mask       (trip_mask[LINKS-1:0]),
    .lat_clear_p     (lat_clear_p),
    .fault_clear_p   (fault_clear_p),
    .tripped         (tripped),
    .lat_max         (lat_max),
    .last_arm_sum    (last_arm_sum),
    .last_count      (last_count),
    .last_fault_mask (last_fault_mask),
    .rec_we          (rec_we),
    .rec_macro       (rec_macro),
    .rec_addr        (rec_addr),
    .rec_wdata       (rec_wdata),
    .rec_freeze_p    (rec_freeze_p),
    .rec_cycle       (rec_cycle),
    .rec_start_p     (rec_start_p),
    .rec_bank        (),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rec_done_p      (rec_done_p),
    .mem_req         (mem_req),
    .mem_region      (mem_region),
    .mem_addr        (mem_addr),
    .mem_we          (mem_we),
    .mem_wdata       (mem_wdata),
    .mem_ack         (gather_ack),
    .mem_rdata       (gather_rdata)
  );

  // fault recorder
  frec u_frec (
    .clk           (core_clk),
    .rst_n         (frec_rst_n),
    .scan_en       (scan_en),
    .rec_we        (rec_we),
    .rec_macro     (rec_macro),
    .rec_addr      (rec_addr),
    .rec_wdata     (rec_wdata),
    .rec_freeze_p  (rec_freeze_p),
    .rec_cycle     (rec_cycle),
    .fault_clear_p (fault_clear_p),
    .frozen        (frozen),
    .frozen_cycle  (frozen_cycle),
    .mem_req       (mem_req),
    .mem_region    (mem_region),
    .mem_addr      (mem_addr),
    .mem_we        (mem_we),
    .mem_wdata     (mem_wdata),
    .mem_ack       (frec_ack),
    .mem_rdata     (frec_rdata)
  );

  // upstream link
  uplink #(
    .LINKS (LINKS)
  ) u_uplink (
    .up_clk       (up_clk_root),
    .up_rst_n     (up_rst_n),
    .clk          (core_clk),
    .rst_n        (uplink_rst_n),
    .up_reset     (up_reset),
    .scan_en      (scan_en),
    .up_rx_d      (up_rx_d),
    .up_rx_v      (up_rx_v),
    .up_tx_d      (up_tx_d),
    .up_tx_v      (up_tx_v),
    .blk_avail    (blk_avail),
    .blk_seq      (blk_seq),
    .blk_accept_p (blk_accept_p),
    .blk_drop_p   (blk_drop_p),
    .blk_slot     (blk_slot),
    .q_we         (q_we),
    .q_waddr      (q_waddr),
    .q_wdata      (q_wdata),
    .copy_done_p  (copy_done_p),
    .rec_start_p  (rec_start_p),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rec_done_p   (rec_done_p),
    .bad_blocks   (bad_blocks),
    .records_sent (records_sent),
    .mem_req      (mem_req),
    .mem_region   (mem_region),
    .mem_addr     (mem_addr),
    .mem_we       (mem_we),
    .mem_wdata    (mem_wdata),
    .mem_ack      (uplink_ack),
    .mem_rdata    (uplink_rdata)
  );

  // The forwarded clock leaves from the up_clk root, ahead of the tree that launches the data.
  assign up_tx_clk = up_clk_root;

  // SPI register port
  spi_regs #(
    .LINKS (LINKS)
  ) u_spi (
    .spi_clk         (spi_clk),
    .spi_rst_n       (rst_n),
    .test_mode       (test_mode),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .clk             (core_clk),
    .rst_n           (regs_rst_n),
    .mem_req         (mem_req),
    .mem_region      (mem_region),
    .mem_addr        (mem_addr),
    .mem_we          (mem_we),
    .mem_wdata       (mem_wdata),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .run             (run),
    .clk_sel         (clk_sel),
    .trip_en         (trip_en),
    .link_reset      (link_reset),
    .up_reset        (up_reset),
    .rtt_clear_p     (rtt_clear_p),
    .fault_clear_p   (fault_clear_p),
    .lat_clear_p     (lat_clear_p),
    .flywheel_len    (flywheel_len),
    .flywheel_margin (flywheel_margin),
    .launch_delay    (launch_delay),
    .turnaround      (turnaround),
    .timeout         (timeout),
    .arrive          (arrive),
    .health_up       (health_up),
    .health_down     (health_down),
    .link_en         (link_en),
    .trip_mask       (trip_mask),
    .idle            (idle),
    .clk_b_active    (clk_b_active),
    .tripped         (tripped),
    .frozen          (frozen),
    .cycle           (cycle),
    .frozen_cycle    (frozen_cycle),
    .last_seq        (seq),
    .link_up         (link_up),
    .rtt_valid       (rtt_valid),
    .cycles_started  (cycles_started),
    .blocks_accepted (blocks_accepted),
    .blocks_dropped  (blocks_dropped),
    .flywheel_starts (flywheel_starts),
    .bad_blocks      (bad_blocks),
    .records_sent    (records_sent),
    .lat_max         (lat_max),
    .arm_sum         (last_arm_sum),
    .arm_count       (last_count),
    .fault_mask      (last_fault_mask)
  );

  // combine window answers
  assign mem_ack = sched_ack | gather_ack | frec_ack | uplink_ack;
  assign mem_rdata = sched_rdata | gather_rdata | frec_rdata | uplink_rdata;

  // drive the fault pin
  assign fault_n = ~tripped;

endmodule
