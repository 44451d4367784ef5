// Scan shift test of the netlist

`timescale 1ns / 1ps

module scan_shift_tb;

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

  // Shift at 25 MHz
  localparam real SHIFT_NS = 40.0;
  localparam int  CHAINS = 2;
  localparam int  ALTERNATING = 64;
  localparam int  RANDOM = 512;
  localparam int  SEARCH = 40;

  // Clock-select registers: the select flop and the gate flop of each side, which the pattern must pass through
  wire [2:0] select_q = {dut.\u_core.u_spi.u_regs.clk_sel$_DFFE_PN0P_ .Q, dut.\u_core.u_clkrst.gate_b_q$_DFF_PN0_ .Q,
                         dut.\u_core.u_clkrst.gate_a_q$_DFF_PN0_ .Q};
  int select_toggles [3];
  bit shifting;

  for (genvar i = 0; i < 3; i++) begin : g_select
    always @(select_q[i])
      if (shifting && !$isunknown(select_q[i]))
        select_toggles[i]++;
  end

  int lengths [CHAINS];
  int total;
  int failures;

  // Stimulus and response, one bit a shift cycle and chain
  bit   stimulus [CHAINS][$];
  logic response [CHAINS][$];

  // Count the bits that reach scan_out after the given number of shift cycles. Response k is
  // sampled after rising edge k + 1, so it holds stimulus k + 1 - cycles.
  function automatic int agreement(input int chain, input int cycles);
    int count;
    count = 0;
    for (int k = cycles - 1; k < total; k++)
      if (response[chain][k] === stimulus[chain][k + 1 - cycles])
        count++;
    return count;
  endfunction

  function automatic int compared(input int cycles);
    return total + 1 - cycles;
  endfunction

  initial begin
    clk_a = 1'b0;
    clk_b = 1'b0;
    up_clk = 1'b0;
    spi_clk = 1'b0;
    rst_n = 1'b1;
    lnk_rx = '0;
    up_rx_d = 4'h0;
    up_rx_v = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 2'b00;
    failures = 0;
    shifting = 1'b0;

    // Chain lengths from the stitching report
    for (int chain = 0; chain < CHAINS; chain++)
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN FAIL: no +length%0d given", chain);
        $error("chain length missing");
        $finish;
      end
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      total = (lengths[chain] > total) ? lengths[chain] : total;
    total += ALTERNATING + RANDOM + SEARCH;

    // Build the patterns: alternating first, then a pseudo-random sequence that tells every offset apart
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 + 16'(chain);
      for (int k = 0; k < total; k++) begin
        if (k < ALTERNATING) begin
          stimulus[chain].push_back(k[0]);
        end else begin
          stimulus[chain].push_back(lfsr[0]);
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%0.3f ns: scan: chain %0d, %0d flops expected", $realtime, chain, lengths[chain]);
    $display("%0.3f ns: scan: shifting %0d cycles at %0.0f ns, test_mode and scan_en high", $realtime, total, SHIFT_NS);

    // Apply each bit half a cycle before its rising edge, and sample scan_out just before the next bit
    #(SHIFT_NS);
    shifting = 1'b1;
    for (int k = 0; k < total; k++) begin
      spi_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus[chain][k];
      #(SHIFT_NS / 2.0);
      spi_clk = 1'b1;
      #(SHIFT_NS / 2.0 - 2.0);
      for (int chain = 0; chain < CHAINS; chain++)
        response[chain].push_back(scan_out[chain]);
      #(2.0);
      if (k % 2000 == 1999)
        $display("%0.3f ns: scan: %0d of %0d shift cycles", $realtime, k + 1, total);
    end
    spi_clk = 1'b0;
    shifting = 1'b0;

    // The select registers must have carried the pattern
    foreach (select_toggles[i]) begin
      $display("%0.3f ns: scan: clock-select register %0d changed %0d times", $realtime, i, select_toggles[i]);
      if (select_toggles[i] < ALTERNATING / 2) begin
        failures++;
        $display("SCAN MISS: clock-select register %0d changed only %0d times in the shift", i, select_toggles[i]);
      end
    end

    // Judge each chain: the pattern must arrive after exactly its length, and after no other count
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected;
      int found;
      expected = lengths[chain];
      found = agreement(chain, expected);
      if (found != compared(expected)) begin
        failures++;
        $display("SCAN MISS: chain %0d, %0d of %0d bits arrived after %0d shift cycles", chain, found,
                 compared(expected), expected);
        for (int cycles = expected - SEARCH; cycles <= expected + SEARCH; cycles++)
          if (cycles > 0 && cycles != expected && agreement(chain, cycles) == compared(cycles))
            $display("SCAN MISS: chain %0d carries the pattern in %0d shift cycles instead", chain, cycles);
      end else begin
        for (int cycles = expected - SEARCH; cycles <= expected + SEARCH; cycles++)
          if (cycles > 0 && cycles != expected && agreement(chain, cycles) == compared(cycles)) begin
            failures++;
            $display("SCAN MISS: chain %0d also matches after %0d shift cycles", chain, cycles);
          end
        $display("%0.3f ns: scan: chain %0d delivered %0d bits after exactly %0d shift cycles", $realtime, chain,
                 found, expected);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shifted", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d chains missed", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
