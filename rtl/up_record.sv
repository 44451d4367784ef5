// Status record reader

module up_record
  import vbi_pkg::*;
#(
  parameter int LINKS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        up_reset,
  input  logic        rec_start_p,
  output logic        rd_req,
  output logic [7:0]  rd_addr,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        rec_done_p,
  output logic        buf_en,
  output logic        buf_we,
  output logic [7:0]  buf_addr,
  output logic [31:0] buf_wdata,
  input  logic [31:0] buf_rdata,
  output logic [2:0]  record_gray,
  input  logic [2:0]  sent_gray,
  output logic [15:0] records_sent,
  input  logic        mem_req,
  input  logic [3:0]  mem_region,
  input  logic [7:0]  mem_addr,
  input  logic        mem_we,
  input  logic [63:0] mem_wdata,
  output logic        mem_ack,
  output logic [63:0] mem_rdata
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_COPY,
    S_COMMIT
  } state_t;

  localparam logic [7:0] SUMMARY_ADDR = 8'hA0;
  localparam logic [7:0] MASK_ADDR = 8'hA1;
  localparam logic [7:0] PROCESSED_ADDR = 8'h40;
  localparam logic [5:0] READ_ITEMS = 6'(2 + LINKS);
  localparam logic [5:0] LAST_ITEM = 6'd33;

  state_t      state_q;
  logic [2:0]  sent_gray_sync;
  logic [2:0]  sent_bin;
  logic [2:0]  sent_seen_q;
  logic [2:0]  record_q;
  logic [2:0]  record_next;
  logic [2:0]  in_flight;
  logic [5:0]  read_item_q;
  logic [5:0]  read_next;
  logic [4:0]  read_module;
  logic [63:0] buffer_q;
  logic        buffer_full_q;
  logic [5:0]  write_item_q;
  logic        half_q;
  logic [6:0]  word_q;
  logic        item_ready;
  logic        write_word;
  logic        write_last;
  logic        item_done;
  logic [63:0] item_data;
  logic [31:0] high_word;
  logic [31:0] low_word;
  logic        window_req_q;
  logic        window_issue;
  logic        window_busy_q;
  logic [2:0]  window_pipe_q;
  logic [31:0] rdata_q;
  logic [31:0] window_rdata_q;

  // synchronize the sent count
  vbi_sync #(
    .STAGES (2),
    .WIDTH  (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sent_gray),
    .q     (sent_gray_sync)
  );

  assign sent_bin[2] = sent_gray_sync[2];
  assign sent_bin[1] = sent_gray_sync[2] ^ sent_gray_sync[1];
  assign sent_bin[0] = sent_gray_sync[2] ^ sent_gray_sync[1] ^ sent_gray_sync[0];
  assign in_flight = record_q - sent_bin;
  assign record_next = record_q + 3'd1;

  // count records sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_seen_q <= 3'd0;
      records_sent <= 16'h0;
    end else if (up_reset) begin
      sent_seen_q <= 3'd0;
      records_sent <= 16'h0;
    end else if (sent_bin != sent_seen_q) begin
      sent_seen_q <= sent_seen_q + 3'd1;
      records_sent <= records_sent + 16'h1;
    end
  end

  // Drop the record while up_reset is set or both slots wait, but still answer, so the cycle can end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      record_q <= 3'd0;
      record_gray <= 3'd0;
      rec_done_p <= 1'b0;
    end else if (up_reset) begin
      state_q <= S_IDLE;
      record_q <= 3'd0;
      record_gray <= 3'd0;
      rec_done_p <= rec_start_p | (state_q != S_IDLE);
    end else begin
      rec_done_p <= 1'b0;
      case (state_q)
        S_IDLE: begin
          if (rec_start_p) begin
            if (in_flight[1]) begin
              rec_done_p <= 1'b1;
            end else begin
              state_q <= S_COPY;
            end
          end
        end
        S_COPY: begin
          if (item_done && write_item_q == LAST_ITEM) begin
            state_q <= S_COMMIT;
          end
        end
        S_COMMIT: begin
          record_q <= record_next;
          record_gray <= record_next ^ (record_next >> 1);
          rec_done_p <= 1'b1;
          state_q <= S_IDLE;
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // Request the next bank word as soon as one arrives, because the gather port serves one read at a time.
  assign read_next = read_item_q + 6'd1;
  assign read_module = read_next[4:0] - 5'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_addr <= 8'h00;
      read_item_q <= 6'd0;
      buffer_q <= 64'h0;
      buffer_full_q <= 1'b0;
    end else if (up_reset) begin
      rd_req <= 1'b0;
      buffer_full_q <= 1'b0;
    end else begin
      if (state_q == S_IDLE && rec_start_p && !in_flight[1]) begin
        rd_req <= 1'b1;
        rd_addr <= SUMMARY_ADDR;
        read_item_q <= 6'd0;
      end else if (rd_req && rd_valid) begin
        if (read_next == READ_ITEMS) begin
          rd_req <= 1'b0;
        end else begin
          read_item_q <= read_next;
          rd_addr <= (read_next == 6'd1) ? MASK_ADDR : (PROCESSED_ADDR + {2'b00, read_module, 1'b0});
        end
      end
      if (rd_req && rd_valid) begin
        buffer_q <= rd_data;
        buffer_full_q <= 1'b1;
      end else if (item_done && write_item_q < READ_ITEMS) begin
        buffer_full_q <= 1'b0;
      end
    end
  end

  // Each read lands in the buffer at least three cycles after the last, and the buffer empties in two.
  assert property (@(posedge clk) disable iff (!rst_n) !(rd_req && rd_valid && buffer_full_q && !item_done));

  // write the items in order, padding the modules beyond LINKS with zeros
  assign item_ready = (state_q == S_COPY) & ((write_item_q >= READ_ITEMS) | buffer_full_q);
  assign write_last = (write_item_q == 6'd1) | half_q;
  assign write_word = item_ready;
  assign item_done = item_ready & write_last;
  assign item_data = (write_item_q < READ_ITEMS) ? buffer_q : 64'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_item_q <= 6'd0;
      half_q <= 1'b0;
      word_q <= 7'd0;
    end else if (up_reset || state_q == S_IDLE) begin
      write_item_q <= 6'd0;
      half_q <= 1'b0;
      word_q <= 7'd0;
    end else if (write_word) begin
      word_q <= word_q + 7'd1;
      half_q <= ~write_last;
      if (item_done) begin
        write_item_q <= write_item_q + 6'd1;
      end
    end
  end

  // Build the header and summary words from the bank summary word.
  always_comb begin
    if (write_item_q == 6'd0) begin
      high_word = {RECORD_TYPE, item_data[63:56], item_data[39:32], item_data[55:48]};
      low_word = {item_data[47:40], item_data[23:0]};
    end else begin
      high_word = item_data[63:32];
      low_word = item_data[31:0];
    end
  end

  // Register the window request beside the buffer port, because the region register lies
  // across the die. The register file sets mem_addr, mem_we and mem_wdata a cycle before
  // mem_req rises and holds them until two cycles after it falls, so they are read directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_req_q <= 1'b0;
    end else begin
      window_req_q <= mem_req & (mem_region == REGION_TXBUF);
    end
  end

  // write the transmit buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_en <= 1'b0;
      buf_we <= 1'b0;
      buf_addr <= 8'h00;
      buf_wdata <= 32'h0;
      window_pipe_q <= 3'b000;
      window_busy_q <= 1'b0;
    end else begin
      buf_en <= 1'b0;
      buf_we <= 1'b0;
      window_pipe_q <= {window_pipe_q[1:0], window_issue};
      if (write_word) begin
        buf_en <= 1'b1;
        buf_we <= 1'b1;
        buf_addr <= {record_q[0], word_q};
        buf_wdata <= write_last ? low_word : high_word;
      end else if (window_issue) begin
        buf_en <= 1'b1;
        buf_we <= mem_we;
        buf_addr <= mem_addr;
        buf_wdata <= mem_wdata[31:0];
      end
      // Hold the window busy until the registered request drops, because the copy
      // stays high for a cycle after the answer and would issue the access again.
      if (window_issue) begin
        window_busy_q <= 1'b1;
      end else if (!window_req_q) begin
        window_busy_q <= 1'b0;
      end
    end
  end

  assign window_issue = window_req_q & ~window_busy_q & ~write_word;

  // capture read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= 32'h0;
    end else begin
      rdata_q <= buf_rdata;
    end
  end

  // answer the memory window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ack <= 1'b0;
      window_rdata_q <= 32'h0;
    end else begin
      mem_ack <= window_pipe_q[2];
      window_rdata_q <= window_pipe_q[2] ? rdata_q : 32'h0;
    end
  end

  assign mem_rdata = {32'h0, window_rdata_q};

  // The register file drops mem_req on the answer, and its copy falls one edge later. An
  // answer outside the copy, or in two successive cycles, means a second access.
  property one_answer;
    @(posedge clk) disable iff (!rst_n)
      mem_ack |-> window_req_q && !$past(mem_ack);
  endproperty
  assert property (one_answer);

  // The record count crosses to up_clk bit by bit: one Gray step per edge at most
  assert property (@(posedge clk) disable iff (!rst_n || up_reset) !$past(up_reset) |-> $countones(record_gray ^ $past(record_gray)) <= 1);

endmodule
