// Upstream link

module uplink
  import vbi_pkg::*;
#(
  parameter int LINKS = 24,
  // Six stages put the data change about 4.2 ns after the forwarded edge at the slow corner and 1.9 ns at
  // the fast one by the Liberty figures, inside the window of 1.0 ns to 5.7 ns with margin at both ends.
  parameter int TX_DELAY_COUNT = 6
) (
  input  logic        up_clk,
  input  logic        up_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        up_reset,
  input  logic        scan_en,
  input  logic [3:0]  up_rx_d,
  input  logic        up_rx_v,
  output logic [3:0]  up_tx_d,
  output logic        up_tx_v,
  output logic        blk_avail,
  output logic [7:0]  blk_seq,
  input  logic        blk_accept_p,
  input  logic        blk_drop_p,
  input  logic [2:0]  blk_slot,
  output logic        q_we,
  output logic [7:0]  q_waddr,
  output logic [63:0] q_wdata,
  output logic        copy_done_p,
  input  logic        rec_start_p,
  output logic        rd_req,
  output logic [7:0]  rd_addr,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        rec_done_p,
  output logic [15:0] bad_blocks,
  output logic [15:0] records_sent,
  input  logic        mem_req,
  input  logic [3:0]  mem_region,
  input  logic [7:0]  mem_addr,
  input  logic        mem_we,
  input  logic [63:0] mem_wdata,
  output logic        mem_ack,
  output logic [63:0] mem_rdata
);

  logic        rx_we;
  logic [7:0]  rx_addr;
  logic [31:0] rx_wdata;
  logic [31:0] rx_rdata_unused;
  logic [2:0]  good_gray;
  logic        bad_toggle;
  logic        rx_b_en;
  logic        rx_b_we;
  logic [7:0]  rx_b_addr;
  logic [31:0] rx_b_wdata;
  logic [31:0] rx_b_rdata;
  logic        tx_a_en;
  logic        tx_a_we;
  logic [7:0]  tx_a_addr;
  logic [31:0] tx_a_wdata;
  logic [31:0] tx_a_rdata;
  logic        tx_b_en;
  logic [7:0]  tx_b_addr;
  logic [31:0] tx_b_rdata;
  logic [2:0]  record_gray;
  logic [2:0]  sent_gray;
  logic [3:0]  tx_d;
  logic        tx_v;
  logic        rx_mem_ack;
  logic [63:0] rx_mem_rdata;
  logic        tx_mem_ack;
  logic [63:0] tx_mem_rdata;

  // receive blocks
  up_rx u_rx (
    .clk        (up_clk),
    .rst_n      (up_rst_n),
    .rx_d       (up_rx_d),
    .rx_v       (up_rx_v),
    .buf_we     (rx_we),
    .buf_addr   (rx_addr),
    .buf_wdata  (rx_wdata),
    .good_gray  (good_gray),
    .bad_toggle (bad_toggle)
  );

  sram_tp_256x32 u_rxbuf (
    .a_clk   (up_clk),
    .a_en    (rx_we),
    .a_we    (rx_we),
    .a_addr  (rx_addr),
    .a_wdata (rx_wdata),
    .a_rdata (rx_rdata_unused),
    .b_clk   (clk),
    .b_en    (rx_b_en),
    .b_we    (rx_b_we),
    .b_addr  (rx_b_addr),
    .b_wdata (rx_b_wdata),
    .b_rdata (rx_b_rdata)
  );

  up_copier #(
    .LINKS (LINKS)
  ) u_copier (
    .clk          (clk),
    .rst_n        (rst_n),
    .up_reset     (up_reset),
    .good_gray    (good_gray),
    .bad_toggle   (bad_toggle),
    .buf_en       (rx_b_en),
    .buf_we       (rx_b_we),
    .buf_addr     (rx_b_addr),
    .buf_wdata    (rx_b_wdata),
    .buf_rdata    (rx_b_rdata),
    .blk_avail    (blk_avail),
    .blk_seq      (blk_seq),
    .blk_accept_p (blk_accept_p),
    .blk_drop_p   (blk_drop_p),
    .blk_slot     (blk_slot),
    .q_we         (q_we),
    .q_waddr      (q_waddr),
    .q_wdata      (q_wdata),
    .copy_done_p  (copy_done_p),
    .bad_blocks   (bad_blocks),
    .mem_req      (mem_req),
    .mem_region   (mem_region),
    .mem_addr     (mem_addr),
    .mem_we       (mem_we),
    .mem_wdata    (mem_wdata),
    .mem_ack      (rx_mem_ack),
    .mem_rdata    (rx_mem_rdata)
  );

  // send records
  up_record #(
    .LINKS (LINKS)
  ) u_record (
    .clk          (clk),
    .rst_n        (rst_n),
    .up_reset     (up_reset),
    .rec_start_p  (rec_start_p),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rec_done_p   (rec_done_p),
    .buf_en       (tx_a_en),
    .buf_we       (tx_a_we),
    .buf_addr     (tx_a_addr),
    .buf_wdata    (tx_a_wdata),
    .buf_rdata    (tx_a_rdata),
    .record_gray  (record_gray),
    .sent_gray    (sent_gray),
    .records_sent (records_sent),
    .mem_req      (mem_req),
    .mem_region   (mem_region),
    .mem_addr     (mem_addr),
    .mem_we       (mem_we),
    .mem_wdata    (mem_wdata),
    .mem_ack      (tx_mem_ack),
    .mem_rdata    (tx_mem_rdata)
  );

  sram_tp_256x32 u_txbuf (
    .a_clk   (clk),
    .a_en    (tx_a_en),
    .a_we    (tx_a_we),
    .a_addr  (tx_a_addr),
    .a_wdata (tx_a_wdata),
    .a_rdata (tx_a_rdata),
    .b_clk   (up_clk),
    .b_en    (tx_b_en),
    .b_we    (1'b0),
    .b_addr  (tx_b_addr),
    .b_wdata (32'h0),
    .b_rdata (tx_b_rdata)
  );

  up_tx u_tx (
    .clk         (up_clk),
    .rst_n       (up_rst_n),
    .scan_en     (scan_en),
    .record_gray (record_gray),
    .sent_gray   (sent_gray),
    .buf_en      (tx_b_en),
    .buf_addr    (tx_b_addr),
    .buf_rdata   (tx_b_rdata),
    .tx_d        (tx_d),
    .tx_v        (tx_v)
  );

  // Delay data and valid so that they change near the middle of the receiver's window after the forwarded clock.
  for (genvar i = 0; i < 4; i++) begin : g_dly_d
    dly_elem #(
      .COUNT (TX_DELAY_COUNT)
    ) u_dly (
      .din  (tx_d[i]),
      .dout (up_tx_d[i])
    );
  end

  dly_elem #(
    .COUNT (TX_DELAY_COUNT)
  ) u_dly_v (
    .din  (tx_v),
    .dout (up_tx_v)
  );

  // combine window answers
  assign mem_ack = rx_mem_ack | tx_mem_ack;
  assign mem_rdata = rx_mem_rdata | tx_mem_rdata;

endmodule
