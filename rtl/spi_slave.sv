// SPI slave

module spi_slave
  import vbi_pkg::*;
(
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [63:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [63:0] ack_rdata
);

  localparam logic [7:0] OPCODE_LAST = 8'd7;
  localparam logic [7:0] ADDR_LAST = 8'd23;
  localparam logic [7:0] WRITE_LAST = 8'd87;
  localparam logic [7:0] GAP_LAST = 8'd87;

  logic        frame_rst_n;
  logic [7:0]  count_q;
  logic [70:0] shift_q;
  logic [7:0]  opcode_q;
  logic [15:0] addr_q;
  logic [63:0] word_in;
  logic        ack_sync;
  logic        ack_q;
  logic        ack_new;
  logic        answered_q;
  logic        issue;
  logic        ready;
  logic        answer_load;
  logic        answer_shift;

  // Reset the frame logic while cs_n is high, so no spi_clk edge is needed between frames. Scan owns it in test mode.
  assign frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n);
  assign word_in = {shift_q[62:0], spi_mosi};

  // count the bits and keep opcode and address
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      count_q <= 8'd0;
      opcode_q <= 8'h00;
      addr_q <= 16'h0;
    end else begin
      if (count_q != 8'd255) begin
        count_q <= count_q + 8'd1;
      end
      if (count_q == OPCODE_LAST) begin
        opcode_q <= word_in[7:0];
      end
      if (count_q == ADDR_LAST) begin
        addr_q <= word_in[15:0];
      end
    end
  end

  // Hold each request until the next one, because the core samples it only after the toggle has crossed.
  assign issue = (count_q == ADDR_LAST && opcode_q == SPI_READ) || (count_q == WRITE_LAST && opcode_q == SPI_WRITE);

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_we <= 1'b0;
      req_addr <= 16'h0;
      req_wdata <= 64'h0;
    end else if (count_q == ADDR_LAST && opcode_q == SPI_READ) begin
      req_toggle <= ~req_toggle;
      req_we <= 1'b0;
      req_addr <= word_in[15:0];
    end else if (count_q == WRITE_LAST && opcode_q == SPI_WRITE) begin
      req_toggle <= ~req_toggle;
      req_we <= 1'b1;
      req_addr <= addr_q;
      req_wdata <= word_in;
    end
  end

  // synchronize the answer toggle
  vbi_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // The core flips its answer toggle once for each request that it answers. A request is answered
  // when the toggle has flipped to the request's value since the request was issued: equality alone
  // would also hold for every second request while the core does not answer.
  assign ack_new = (ack_sync != ack_q) && (ack_sync == req_toggle);

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      answered_q <= 1'b1;
    end else begin
      ack_q <= ack_sync;
      if (issue) begin
        answered_q <= 1'b0;
      end else if (ack_new) begin
        answered_q <= 1'b1;
      end
    end
  end

  assign ready = answered_q || ack_new;

  // One register shifts MOSI in and, after the gap of a read, the answer out.
  assign answer_load = (opcode_q == SPI_READ) & (count_q == GAP_LAST);
  assign answer_shift = (opcode_q == SPI_READ) & (count_q > GAP_LAST);

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
      shift_q <= 71'h0;
    end else if (answer_load) begin
      {spi_miso, shift_q} <= {7'h00, ready, ready ? ack_rdata : 64'h0};
    end else if (answer_shift) begin
      {spi_miso, shift_q} <= {shift_q, 1'b0};
    end else begin
      spi_miso <= 1'b0;
      shift_q <= {shift_q[69:0], spi_mosi};
    end
  end

endmodule
