// Command block copier

module up_copier
  import vbi_pkg::*;
#(
  parameter int LINKS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        up_reset,
  input  logic [2:0]  good_gray,
  input  logic        bad_toggle,
  output logic        buf_en,
  output logic        buf_we,
  output logic [7:0]  buf_addr,
  output logic [31:0] buf_wdata,
  input  logic [31:0] buf_rdata,
  output logic        blk_avail,
  output logic [7:0]  blk_seq,
  input  logic        blk_accept_p,
  input  logic        blk_drop_p,
  input  logic [2:0]  blk_slot,
  output logic        q_we,
  output logic [7:0]  q_waddr,
  output logic [63:0] q_wdata,
  output logic        copy_done_p,
  output logic [15:0] bad_blocks,
  input  logic        mem_req,
  input  logic [3:0]  mem_region,
  input  logic [7:0]  mem_addr,
  input  logic        mem_we,
  input  logic [63:0] mem_wdata,
  output logic        mem_ack,
  output logic [63:0] mem_rdata
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_SEQ,
    S_AVAIL,
    S_COPY,
    S_DRAIN
  } state_t;

  state_t      state_q;
  logic [2:0]  good_gray_sync;
  logic        bad_sync;
  logic        bad_seen_q;
  logic [2:0]  good_bin;
  logic [2:0]  taken_q;
  logic        slot_q;
  logic [6:0]  issue_q;
  logic [2:0]  own_pipe_q;
  logic [2:0]  window_pipe_q;
  logic [31:0] rdata_q;
  logic [31:0] window_rdata_q;
  logic [31:0] high_q;
  logic        half_q;
  logic [4:0]  module_q;
  logic [2:0]  queue_slot_q;
  logic        window_free;
  logic        window_req_q;
  logic        window_issue;
  logic        window_busy_q;
  logic        own_read;
  logic        new_block;
  logic        copy_issue;
  logic        seq_issue;
  logic        data_valid;

  // synchronize the counts
  vbi_sync #(
    .STAGES (2),
    .WIDTH  (4)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({good_gray, bad_toggle}),
    .q     ({good_gray_sync, bad_sync})
  );

  assign good_bin[2] = good_gray_sync[2];
  assign good_bin[1] = good_gray_sync[2] ^ good_gray_sync[1];
  assign good_bin[0] = good_gray_sync[2] ^ good_gray_sync[1] ^ good_gray_sync[0];

  // count bad blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_seen_q <= 1'b0;
      bad_blocks <= 16'h0;
    end else if (up_reset) begin
      bad_seen_q <= bad_sync;
      bad_blocks <= 16'h0;
    end else if (bad_sync != bad_seen_q) begin
      bad_seen_q <= bad_sync;
      bad_blocks <= bad_blocks + 16'h1;
    end
  end

  // Offer the newest committed block, because a block two behind has already been overwritten.
  assign new_block = (good_bin != taken_q);
  assign seq_issue = (state_q == S_IDLE) & new_block;
  assign copy_issue = (state_q == S_COPY) & (issue_q != 7'd64);
  assign own_read = seq_issue | copy_issue;
  assign window_free = (state_q == S_IDLE) | (state_q == S_AVAIL);
  assign window_issue = window_req_q & ~window_busy_q & ~own_read & window_free;
  assign data_valid = own_pipe_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      taken_q <= 3'd0;
      slot_q <= 1'b0;
      blk_seq <= 8'h00;
      issue_q <= 7'd0;
      queue_slot_q <= 3'd0;
    end else if (up_reset) begin
      state_q <= S_IDLE;
      taken_q <= good_bin;
      slot_q <= 1'b0;
      blk_seq <= 8'h00;
      issue_q <= 7'd0;
      queue_slot_q <= 3'd0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (new_block) begin
            slot_q <= ~good_bin[0];
            taken_q <= good_bin;
            state_q <= S_SEQ;
          end
        end
        S_SEQ: begin
          if (data_valid) begin
            blk_seq <= rdata_q[23:16];
            state_q <= S_AVAIL;
          end
        end
        S_AVAIL: begin
          if (blk_accept_p) begin
            issue_q <= 7'd0;
            queue_slot_q <= blk_slot;
            state_q <= S_COPY;
          end else if (blk_drop_p || new_block) begin
            state_q <= S_IDLE;
          end
        end
        S_COPY: begin
          if (issue_q != 7'd64) begin
            issue_q <= issue_q + 7'd1;
          end else begin
            state_q <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (copy_done_p) begin
            state_q <= S_IDLE;
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  assign blk_avail = (state_q == S_AVAIL);

  // Register the window request beside the buffer port, because the region register lies
  // across the die. The register file sets mem_addr, mem_we and mem_wdata a cycle before
  // mem_req rises and holds them until two cycles after it falls, so they are read directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_req_q <= 1'b0;
    end else begin
      window_req_q <= mem_req & (mem_region == REGION_RXBUF);
    end
  end

  // drive the buffer port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_en <= 1'b0;
      buf_we <= 1'b0;
      buf_addr <= 8'h00;
      buf_wdata <= 32'h0;
      own_pipe_q <= 3'b000;
      window_pipe_q <= 3'b000;
      window_busy_q <= 1'b0;
    end else begin
      buf_en <= 1'b0;
      buf_we <= 1'b0;
      own_pipe_q <= {own_pipe_q[1:0], own_read};
      window_pipe_q <= {window_pipe_q[1:0], window_issue};
      if (seq_issue) begin
        buf_en <= 1'b1;
        buf_addr <= {~good_bin[0], 7'd0};
      end else if (copy_issue) begin
        buf_en <= 1'b1;
        buf_addr <= {slot_q, issue_q + 7'd1};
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

  // pair words into queue entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_q <= 32'h0;
      half_q <= 1'b0;
      module_q <= 5'd0;
      q_we <= 1'b0;
      q_waddr <= 8'h00;
      q_wdata <= 64'h0;
      copy_done_p <= 1'b0;
    end else if (up_reset) begin
      half_q <= 1'b0;
      module_q <= 5'd0;
      q_we <= 1'b0;
      copy_done_p <= 1'b0;
    end else begin
      q_we <= 1'b0;
      copy_done_p <= 1'b0;
      if (data_valid && (state_q == S_COPY || state_q == S_DRAIN)) begin
        if (!half_q) begin
          high_q <= rdata_q;
          half_q <= 1'b1;
        end else begin
          half_q <= 1'b0;
          q_we <= (32'(module_q) < LINKS);
          q_waddr <= {queue_slot_q, module_q};
          q_wdata <= {high_q, rdata_q};
          module_q <= module_q + 5'd1;
          copy_done_p <= (module_q == 5'd31);
        end
      end
    end
  end

endmodule
