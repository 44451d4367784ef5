// Reset synchronizer

module vbi_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] sync_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Hand the reset pin to scan in test mode. The bypass is a kit mux, so that
  // synthesis cannot fold the pin into the reset logic behind it, and it takes
  // the pin itself, so that no soft reset reaches the output through it.
  sg13g2_mux2_1 u_bypass (
    .A0 (sync_q[1]),
    .A1 (pin_rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
