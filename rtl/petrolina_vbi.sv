// Petrolina-VBI chip top

module petrolina_vbi #(
  parameter int LINKS = 24,
  parameter int PAD_SITES = 96,
  parameter int FREE_SITES = PAD_SITES - 26 - 2 * LINKS,
  parameter int N_IOVDD = (FREE_SITES / 5 < 2) ? 2 : FREE_SITES / 5,
  parameter int N_IOVSS = N_IOVDD,
  parameter int N_VDD = (FREE_SITES - N_IOVDD - N_IOVSS) / 2,
  parameter int N_VSS = FREE_SITES - N_IOVDD - N_IOVSS - N_VDD
) (
  input  wire             clk_a,
  input  wire             clk_b,
  input  wire             rst_n,
  input  wire [LINKS-1:0] lnk_rx,
  output wire [LINKS-1:0] lnk_tx,
  input  wire             up_clk,
  input  wire [3:0]       up_rx_d,
  input  wire             up_rx_v,
  output wire             up_tx_clk,
  output wire [3:0]       up_tx_d,
  output wire             up_tx_v,
  input  wire             spi_clk,
  input  wire             spi_cs_n,
  input  wire             spi_mosi,
  output wire             spi_miso,
  output wire             fault_n,
  input  wire             test_mode,
  input  wire             scan_en,
  input  wire [1:0]       scan_in,
  output wire [1:0]       scan_out
);

  logic             clk_a_core;
  logic             clk_b_core;
  logic             rst_n_core;
  logic [LINKS-1:0] lnk_rx_core;
  logic [LINKS-1:0] lnk_tx_core;
  logic             up_clk_core;
  logic [3:0]       up_rx_d_core;
  logic             up_rx_v_core;
  logic             up_tx_clk_core;
  logic [3:0]       up_tx_d_core;
  logic             up_tx_v_core;
  logic             spi_clk_core;
  logic             spi_cs_n_core;
  logic             spi_mosi_core;
  logic             spi_miso_core;
  logic             fault_n_core;
  logic             test_mode_core;
  logic             scan_en_core;
  logic [1:0]       scan_in_core;
  logic [1:0]       scan_in_kept;
  logic [1:0]       scan_chain_end;
  logic [1:0]       scan_out_core;

  // clock and reset pads
  sg13g2_IOPadIn u_pad_clk_a (
    .pad (clk_a),
    .p2c (clk_a_core)
  );

  sg13g2_IOPadIn u_pad_clk_b (
    .pad (clk_b),
    .p2c (clk_b_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  // upstream pads
  sg13g2_IOPadIn u_pad_up_clk (
    .pad (up_clk),
    .p2c (up_clk_core)
  );

  sg13g2_IOPadIn u_pad_up_rx_d_0 (
    .pad (up_rx_d[0]),
    .p2c (up_rx_d_core[0])
  );

  sg13g2_IOPadIn u_pad_up_rx_d_1 (
    .pad (up_rx_d[1]),
    .p2c (up_rx_d_core[1])
  );

  sg13g2_IOPadIn u_pad_up_rx_d_2 (
    .pad (up_rx_d[2]),
    .p2c (up_rx_d_core[2])
  );

  sg13g2_IOPadIn u_pad_up_rx_d_3 (
    .pad (up_rx_d[3]),
    .p2c (up_rx_d_core[3])
  );

  sg13g2_IOPadIn u_pad_up_rx_v (
    .pad (up_rx_v),
    .p2c (up_rx_v_core)
  );

  sg13g2_IOPadOut30mA u_pad_up_tx_clk (
    .pad (up_tx_clk),
    .c2p (up_tx_clk_core)
  );

  sg13g2_IOPadOut30mA u_pad_up_tx_d_0 (
    .pad (up_tx_d[0]),
    .c2p (up_tx_d_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_up_tx_d_1 (
    .pad (up_tx_d[1]),
    .c2p (up_tx_d_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_up_tx_d_2 (
    .pad (up_tx_d[2]),
    .c2p (up_tx_d_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_up_tx_d_3 (
    .pad (up_tx_d[3]),
    .c2p (up_tx_d_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_up_tx_v (
    .pad (up_tx_v),
    .c2p (up_tx_v_core)
  );

  sg13g2_IOPadOut4mA u_pad_fault_n (
    .pad (fault_n),
    .c2p (fault_n_core)
  );

  // SPI pads
  sg13g2_IOPadIn u_pad_spi_clk (
    .pad (spi_clk),
    .p2c (spi_clk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadOut4mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  // test pads
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_core[0])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_core[1])
  );

  // link pads
  for (genvar i = 0; i < LINKS; i++) begin : u_pad_lnk_rx
    sg13g2_IOPadIn u_pad (
      .pad (lnk_rx[i]),
      .p2c (lnk_rx_core[i])
    );
  end

  for (genvar i = 0; i < LINKS; i++) begin : u_pad_lnk_tx
    sg13g2_IOPadOut16mA u_pad (
      .pad (lnk_tx[i]),
      .c2p (lnk_tx_core[i])
    );
  end

  // Hold the scan inputs on a kept buffer, because the chains are stitched to them after placement.
  for (genvar i = 0; i < 2; i++) begin : g_scan
    (* keep *)
    sg13g2_buf_1 u_scan_in_buf (
      .A (scan_in_core[i]),
      .X (scan_in_kept[i])
    );

    (* keep *)
    sg13g2_tielo u_scan_out_tie (
      .L_LO (scan_chain_end[i])
    );
  end

  // Gate the scan outputs with test_mode, so they stay at 0 in the functional modes.
  (* keep *)
  sg13g2_and2_1 u_scan_out_gate_0 (
    .A (scan_chain_end[0]),
    .B (test_mode_core),
    .X (scan_out_core[0])
  );

  (* keep *)
  sg13g2_and2_1 u_scan_out_gate_1 (
    .A (scan_chain_end[1]),
    .B (test_mode_core),
    .X (scan_out_core[1])
  );

  // supply pads
  for (genvar i = 0; i < N_VDD; i++) begin : u_pad_vdd
    (* keep *)
    sg13g2_IOPadVdd u_pad ();
  end

  for (genvar i = 0; i < N_VSS; i++) begin : u_pad_vss
    (* keep *)
    sg13g2_IOPadVss u_pad ();
  end

  for (genvar i = 0; i < N_IOVDD; i++) begin : u_pad_iovdd
    (* keep *)
    sg13g2_IOPadIOVdd u_pad ();
  end

  for (genvar i = 0; i < N_IOVSS; i++) begin : u_pad_iovss
    (* keep *)
    sg13g2_IOPadIOVss u_pad ();
  end

  // core
  vbi_core #(
    .LINKS (LINKS)
  ) u_core (
    .clk_a     (clk_a_core),
    .clk_b     (clk_b_core),
    .rst_n     (rst_n_core),
    .lnk_rx    (lnk_rx_core),
    .lnk_tx    (lnk_tx_core),
    .up_clk    (up_clk_core),
    .up_rx_d   (up_rx_d_core),
    .up_rx_v   (up_rx_v_core),
    .up_tx_clk (up_tx_clk_core),
    .up_tx_d   (up_tx_d_core),
    .up_tx_v   (up_tx_v_core),
    .spi_clk   (spi_clk_core),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .fault_n   (fault_n_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core)
  );

endmodule
