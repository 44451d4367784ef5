// Clock select and resets

module vbi_clkrst (
  input  logic clk_a,
  input  logic clk_b,
  input  logic up_clk,
  input  logic spi_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic clk_sel,
  input  logic up_reset,
  output logic core_clk,
  output logic up_clk_root,
  output logic core_rst_n,
  output logic up_rst_n,
  output logic clk_b_active
);

  logic clk_a_root;
  logic clk_b_root;
  logic rst_a_n;
  logic rst_b_n;
  logic sel_on_a;
  logic sel_on_b;
  logic b_on_a;
  logic a_on_b;
  logic gate_a_q;
  logic gate_b_q;
  logic clk_a_gated;
  logic clk_b_gated;
  logic clk_selected;
  logic up_request_n;
  logic up_reset_in_n;
  logic up_clk_restored;

  // pass spi_clk to the roots in test mode
  clk_mux u_clka_tmux (
    .clk0    (clk_a),
    .clk1    (spi_clk),
    .sel     (test_mode),
    .clk_out (clk_a_root)
  );

  clk_mux u_clkb_tmux (
    .clk0    (clk_b),
    .clk1    (spi_clk),
    .sel     (test_mode),
    .clk_out (clk_b_root)
  );

  // restore up_clk's duty cycle after its pad
  clk_duty_restore u_upclk_restore (
    .clk     (up_clk),
    .clk_out (up_clk_restored)
  );

  clk_mux u_upclk_tmux (
    .clk0    (up_clk_restored),
    .clk1    (spi_clk),
    .sel     (test_mode),
    .clk_out (up_clk_root)
  );

  // reset the select flops
  vbi_rst_sync u_rst_a (
    .clk        (clk_a_root),
    .rst_n      (rst_n),
    .pin_rst_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_a_n)
  );

  vbi_rst_sync u_rst_b (
    .clk        (clk_b_root),
    .rst_n      (rst_n),
    .pin_rst_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_b_n)
  );

  // synchronize the select into clk_a
  vbi_sync #(
    .STAGES (2),
    .WIDTH  (2)
  ) u_sync_a (
    .clk   (clk_a_root),
    .rst_n (rst_a_n),
    .d     ({clk_sel, gate_b_q}),
    .q     ({sel_on_a, b_on_a})
  );

  // Open a side only after the other side's gate flop has been seen low, so the gates are never open together.
  always_ff @(posedge clk_a_root or negedge rst_a_n) begin
    if (!rst_a_n) begin
      gate_a_q <= 1'b0;
    end else begin
      gate_a_q <= ~sel_on_a & ~b_on_a;
    end
  end

  // synchronize the select into clk_b
  vbi_sync #(
    .STAGES (2),
    .WIDTH  (2)
  ) u_sync_b (
    .clk   (clk_b_root),
    .rst_n (rst_b_n),
    .d     ({clk_sel, gate_a_q}),
    .q     ({sel_on_b, a_on_b})
  );

  always_ff @(posedge clk_b_root or negedge rst_b_n) begin
    if (!rst_b_n) begin
      gate_b_q <= 1'b0;
    end else begin
      gate_b_q <= sel_on_b & ~a_on_b;
    end
  end

  // Gate in the low phase, so a pulse that has started always ends at full width.
  sg13g2_lgcp_1 u_gate_a (
    .CLK  (clk_a_root),
    .GATE (gate_a_q),
    .GCLK (clk_a_gated)
  );

  sg13g2_lgcp_1 u_gate_b (
    .CLK  (clk_b_root),
    .GATE (gate_b_q),
    .GCLK (clk_b_gated)
  );

  sg13g2_or2_1 u_clk_or (
    .A (clk_a_gated),
    .B (clk_b_gated),
    .X (clk_selected)
  );

  // pass spi_clk to core_clk in test mode
  clk_mux u_core_tmux (
    .clk0    (clk_selected),
    .clk1    (spi_clk),
    .sel     (test_mode),
    .clk_out (core_clk)
  );

  // synchronize the core reset
  vbi_rst_sync u_rst_core (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .pin_rst_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Keep the soft reset off the synchronizer in test mode, so scan data never resets the upstream flops.
  assign up_request_n = rst_n & ~up_reset;
  assign up_reset_in_n = test_mode ? rst_n : up_request_n;

  vbi_rst_sync u_rst_up (
    .clk        (up_clk_root),
    .rst_n      (up_reset_in_n),
    .pin_rst_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (up_rst_n)
  );

  // report clk_b to core_clk
  vbi_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_sync_status (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (gate_b_q),
    .q     (clk_b_active)
  );

endmodule
