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

  assign dout = tap[COUNT];

endmodule
