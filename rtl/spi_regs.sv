// SPI register port

module spi_regs #(
  parameter int LINKS = 24
) (
  input  logic             spi_clk,
  input  logic             spi_rst_n,
  input  logic             test_mode,
  input  logic             spi_cs_n,
  input  logic             spi_mosi,
  output logic             spi_miso,
  input  logic             clk,
  input  logic             rst_n,
  output logic             mem_req,
  output logic [3:0]       mem_region,
  output logic [7:0]       mem_addr,
  output logic             mem_we,
  output logic [63:0]      mem_wdata,
  input  logic             mem_ack,
  input  logic [63:0]      mem_rdata,
  output logic             run,
  output logic             clk_sel,
  output logic             trip_en,
  output logic             link_reset,
  output logic             up_reset,
  output logic             rtt_clear_p,
  output logic             fault_clear_p,
  output logic             lat_clear_p,
  output logic [15:0]      flywheel_len,
  output logic [15:0]      flywheel_margin,
  output logic [15:0]      launch_delay,
  output logic [15:0]      turnaround,
  output logic [15:0]      timeout,
  output logic [15:0]      arrive,
  output logic [7:0]       health_up,
  output logic [7:0]       health_down,
  output logic [LINKS-1:0] link_en,
  output logic [31:0]      trip_mask,
  input  logic             idle,
  input  logic             clk_b_active,
  input  logic             tripped,
  input  logic             frozen,
  input  logic [7:0]       cycle,
  input  logic [7:0]       frozen_cycle,
  input  logic [7:0]       last_seq,
  input  logic [LINKS-1:0] link_up,
  input  logic [LINKS-1:0] rtt_valid,
  input  logic [15:0]      cycles_started,
  input  logic [15:0]      blocks_accepted,
  input  logic [15:0]      blocks_dropped,
  input  logic [15:0]      flywheel_starts,
  input  logic [15:0]      bad_blocks,
  input  logic [15:0]      records_sent,
  input  logic [7:0]       lat_max,
  input  logic [23:0]      arm_sum,
  input  logic [7:0]       arm_count,
  input  logic [31:0]      fault_mask
);

  logic        req_toggle;
  logic        req_we;
  logic [15:0] req_addr;
  logic [63:0] req_wdata;
  logic        ack_toggle;
  logic [63:0] ack_rdata;

  // shift frames on spi_clk
  spi_slave u_slave (
    .spi_clk    (spi_clk),
    .rst_n      (spi_rst_n),
    .test_mode  (test_mode),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_toggle (req_toggle),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  // serve requests on core_clk
  reg_file #(
    .LINKS (LINKS)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_toggle      (req_toggle),
    .req_we          (req_we),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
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
    .last_seq        (last_seq),
    .link_up         (link_up),
    .rtt_valid       (rtt_valid),
    .cycles_started  (cycles_started),
    .blocks_accepted (blocks_accepted),
    .blocks_dropped  (blocks_dropped),
    .flywheel_starts (flywheel_starts),
    .bad_blocks      (bad_blocks),
    .records_sent    (records_sent),
    .lat_max         (lat_max),
    .arm_sum         (arm_sum),
    .arm_count       (arm_count),
    .fault_mask      (fault_mask)
  );

endmodule
