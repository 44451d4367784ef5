// Multiplier check

module mult_tb;

  localparam int BYTE_PAIRS = 1 << 24;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] multiplicand;
  logic [15:0] multiplier;
  logic [31:0] product;
  logic [31:0] expected [2];
  int          errors = 0;

  gather_mult dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .enable       (1'b1),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  always #5 clk = ~clk;

  // Run every multiplicand against every value of the low byte, then of the high byte,
  // so that the reduction of each byte is checked for all its inputs
  initial begin
    multiplicand = '0;
    multiplier = '0;
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    for (int half = 0; half < 2; half++) begin
      $display("multiplier: %s byte, %0d operand pairs", half ? "high" : "low", BYTE_PAIRS);
      for (int step = 0; step < BYTE_PAIRS + 2; step++) begin
        @(negedge clk);
        if (step >= 2 && product !== expected[1]) begin
          errors++;
          if (errors <= 5) begin
            $display("multiplier: %h * %h gave %h", expected[1], multiplier, product);
          end
        end
        expected[1] = expected[0];
        multiplicand = step[15:0];
        multiplier = half ? {step[23:16], step[7:0] ^ step[15:8]} : {step[7:0] ^ step[15:8] ^ 8'h5a, step[23:16]};
        expected[0] = multiplicand * multiplier;
      end
    end
    if (errors == 0) begin
      $display("MULTIPLIER PASS");
    end else begin
      $display("MULTIPLIER MISS: %0d wrong products", errors);
      $error("multiplier: wrong products");
    end
    $finish;
  end

endmodule
