// Four-state reset test of the netlist

`timescale 1ns / 1ps

module xprop_tb;

  // Chip pins
  logic        clk_a;
  logic        clk_b;
  logic        rst_n;
  logic [31:0] lnk_rx;
  wire  [31:0] lnk_tx;
  logic        up_clk;
  logic [3:0]  up_rx_d;
  logic        up_rx_v;
  wire         up_tx_clk;
  wire  [3:0]  up_tx_d;
  wire         up_tx_v;
  logic        spi_clk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         fault_n;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  wire  [1:0]  scan_out;

  petrolina_vbi dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .rst_n     (rst_n),
    .lnk_rx    (lnk_rx),
    .lnk_tx    (lnk_tx),
    .up_clk    (up_clk),
    .up_rx_d   (up_rx_d),
    .up_rx_v   (up_rx_v),
    .up_tx_clk (up_tx_clk),
    .up_tx_d   (up_tx_d),
    .up_tx_v   (up_tx_v),
    .spi_clk   (spi_clk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .fault_n   (fault_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clock periods in ns. clk_a runs at the 180 MHz grade, split into phases of 2.777 and
  // 2.778 ns, because half of 5.555 ns would round to 2.778 ns at the 1 ps resolution.
  localparam real CLK_A_NS = 5.555;
  localparam real CLK_A_LOW_NS = 2.777;
  localparam real CLK_A_HIGH_NS = CLK_A_NS - CLK_A_LOW_NS;
  localparam real CLK_B_NS = 8.333;
  localparam real UP_NS = 10.0;
  localparam real SPI_NS = 40.0;
  localparam real RESET_NS = 200.0;
  localparam int  CORE_CYCLES = 400;

  int  links;
  bit  armed;
  int  misses;

  // Count the links of the netlist, whose lnk_tx and lnk_rx are narrower than the 32-bit vectors here
  initial links = $bits(dut.lnk_tx);

  // Name every control output that is unknown, for the links that exist
  function automatic string unknown_pins();
    string text;
    text = "";
    for (int m = 0; m < links; m++)
      if ($isunknown(lnk_tx[m]))
        text = {text, $sformatf(" lnk_tx[%0d]=%b", m, lnk_tx[m])};
    if ($isunknown(up_tx_clk))
      text = {text, $sformatf(" up_tx_clk=%b", up_tx_clk)};
    if ($isunknown(up_tx_d))
      text = {text, $sformatf(" up_tx_d=%b", up_tx_d)};
    if ($isunknown(up_tx_v))
      text = {text, $sformatf(" up_tx_v=%b", up_tx_v)};
    if ($isunknown(spi_miso))
      text = {text, $sformatf(" spi_miso=%b", spi_miso)};
    if ($isunknown(fault_n))
      text = {text, $sformatf(" fault_n=%b", fault_n)};
    if ($isunknown(scan_out))
      text = {text, $sformatf(" scan_out=%b", scan_out)};
    return text;
  endfunction

  task automatic judge(input string when);
    string pins;
    pins = unknown_pins();
    if (pins != "") begin
      misses++;
      if (misses <= 20)
        $display("%0.3f ns: XPROP MISS %s:%s", $realtime, when, pins);
    end
  endtask

  // Free-running clocks, started at unrelated phases
  initial begin
    clk_a = 1'b0;
    #(1.3);
    forever begin
      #(CLK_A_LOW_NS) clk_a = 1'b1;
      #(CLK_A_HIGH_NS) clk_a = 1'b0;
    end
  end

  initial begin
    clk_b = 1'b0;
    #(2.9);
    forever #(CLK_B_NS / 2.0) clk_b = ~clk_b;
  end

  initial begin
    up_clk = 1'b0;
    #(0.7);
    forever #(UP_NS / 2.0) up_clk = ~up_clk;
  end

  initial begin
    spi_clk = 1'b0;
    #(5.1);
    forever #(SPI_NS / 2.0) spi_clk = ~spi_clk;
  end

  // Watch every change of the control outputs once reset has acted
  always @(lnk_tx or up_tx_clk or up_tx_d or up_tx_v or spi_miso or fault_n or scan_out)
    if (armed)
      judge("output changed");

  initial begin
    armed = 1'b0;
    misses = 0;
    rst_n = 1'b0;
    lnk_rx = '0;
    up_rx_d = 4'h0;
    up_rx_v = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;

    // Hold reset while the clocks run
    $display("%0.3f ns: xprop: %0d links, rst_n low for %0.0f ns", $realtime, links, RESET_NS);
    #(RESET_NS / 2.0);
    armed = 1'b1;
    judge("reset asserted");
    #(RESET_NS / 2.0);
    rst_n = 1'b1;
    $display("%0.3f ns: xprop: rst_n released, %0d core cycles follow", $realtime, CORE_CYCLES);

    // Run the clocks with the chip idle, then sample once more
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(posedge clk_a);
      if (cycle % 100 == 99)
        $display("%0.3f ns: xprop: %0d core cycles after reset, %0d misses", $realtime, cycle + 1, misses);
    end
    judge("end of run");

    if (misses == 0) begin
      $display("XPROP PASS: no control output unknown after reset in %0d core cycles", CORE_CYCLES);
    end else begin
      $display("XPROP FAIL: %0d samples with an unknown control output", misses);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
