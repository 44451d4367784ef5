// Delay element

module dly_elem #(
  parameter int COUNT = 6
) (
  input  logic din,
  output logic dout
);

  logic [COUNT:0] tap;

  assign tap[0] = din;

  for (genvar i = 0; i < COUNT; i++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_dly (
      .A (tap[i]),
      .X (tap[i+1])
    );
  end

  // Drive the pad's wire from a buffer, since the last delay cell would spend its own
  // delay on that load
  sg13g2_buf_4 u_drive (
    .A (tap[COUNT]),
    .X (dout)
  );

endmodule
