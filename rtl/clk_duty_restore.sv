// Clock duty-cycle restore

module clk_duty_restore (
  input  logic clk,
  output logic clk_out
);

  logic delay_mid;
  logic clk_delayed;

  // delay a copy of the clock
  sg13g2_dlygate4sd3_1 u_delay_first (
    .A (clk),
    .X (delay_mid)
  );

  sg13g2_dlygate4sd2_1 u_delay_second (
    .A (delay_mid),
    .X (clk_delayed)
  );

  // Rise with the delayed copy and fall with the clock itself. This gives back the low phase that
  // the input pad takes, and a high runt shorter than the delay never reaches the output.
  sg13g2_and2_1 u_and (
    .A (clk),
    .B (clk_delayed),
    .X (clk_out)
  );

endmodule
