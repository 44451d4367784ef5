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

  typedef struct packed {
    logic [23:0] sum;
    logic [23:0] carry;
  } redundant_t;

  logic       gclk;
  redundant_t low_next;
  redundant_t high_next;
  redundant_t low_q;
  redundant_t high_q;
  logic [31:0] product_q;

  // Reduce the eight partial products of one multiplier byte to a sum and a carry word,
  // leaving the carry-propagate add to stage 2. Both words add up to the partial product,
  // which is under 2^24, so no carry leaves the 24 bits.
  function automatic redundant_t reduce(input logic [15:0] a, input logic [7:0] b);
    logic [23:0] row [8];
    logic [23:0] s1, c1, s2, c2, s3, c3, s4, c4, s5, c5;
    redundant_t  result;
    for (int i = 0; i < 8; i++) begin
      row[i] = b[i] ? (24'(a) << i) : 24'd0;
    end
    s1 = row[0] ^ row[1] ^ row[2];
    c1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    s2 = row[3] ^ row[4] ^ row[5];
    c2 = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    s3 = s1 ^ c1 ^ s2;
    c3 = ((s1 & c1) | (s1 & s2) | (c1 & s2)) << 1;
    s4 = c2 ^ row[6] ^ row[7];
    c4 = ((c2 & row[6]) | (c2 & row[7]) | (row[6] & row[7])) << 1;
    s5 = s3 ^ c3 ^ s4;
    c5 = ((s3 & c3) | (s3 & s4) | (c3 & s4)) << 1;
    result.sum = s5 ^ c5 ^ c4;
    result.carry = ((s5 & c5) | (s5 & c4) | (c5 & c4)) << 1;
    return result;
  endfunction

  // gate both stages while no frame passes
  cg_cell u_cg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  assign low_next = reduce(multiplicand, multiplier[7:0]);
  assign high_next = reduce(multiplicand, multiplier[15:8]);

  // stage 1, each multiplier byte in carry-save form
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
    end else begin
      low_q <= low_next;
      high_q <= high_next;
    end
  end

  // stage 2, shift and add
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= 32'd0;
    end else begin
      product_q <= 32'(low_q.sum) + 32'(low_q.carry) + {high_q.sum, 8'd0} + {high_q.carry, 8'd0};
    end
  end

  assign product = product_q;

endmodule
