// Reset release pipeline

module vbi_rst_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic pin_rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] release_q;

  // assert at once, release one stage per edge, restart on a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= '0;
    end else if (clear) begin
      release_q <= '0;
    end else begin
      release_q <= STAGES'({release_q, 1'b1});
    end
  end

  // Hand the reset pin to scan in test mode. The bypass is a kit mux, so that
  // synthesis cannot fold the pin into the reset logic of the branch.
  sg13g2_mux2_1 u_bypass (
    .A0 (release_q[STAGES-1]),
    .A1 (pin_rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
