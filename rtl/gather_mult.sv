// Two-stage 16x16 multiplier

module gather_mult (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] product
);

  logic        gclk;
  logic [23:0] partial_low_q;
  logic [23:0] partial_high_q;
  logic [31:0] product_q;

  // gate both stages while no frame passes
  cg_cell u_cg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // stage 1, one partial product per multiplier byte
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low_q <= 24'd0;
      partial_high_q <= 24'd0;
    end else begin
      partial_low_q <= multiplicand * multiplier[7:0];
      partial_high_q <= multiplicand * multiplier[15:8];
    end
  end

  // stage 2, shift and add
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= 32'd0;
    end else begin
      product_q <= {8'd0, partial_low_q} + {partial_high_q, 8'd0};
    end
  end

  assign product = product_q;

endmodule
