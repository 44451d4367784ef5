// Command scheduler

module sched #(
  parameter int LINKS = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_reset,
  input  logic             up_reset,

  input  logic             run,
  input  logic [15:0]      flywheel_len,
  input  logic [15:0]      flywheel_margin,
  input  logic [15:0]      launch_delay,
  input  logic [LINKS-1:0] link_en,
  output logic             idle,
  output logic [7:0]       cycle,
  output logic [15:0]      cycles_started,
  output logic [15:0]      blocks_accepted,
  output logic [15:0]      blocks_dropped,
  output logic [15:0]      flywheel_starts,

  input  logic             blk_avail,
  input  logic [7:0]       blk_seq,
  output logic             blk_accept_p,
  output logic             blk_drop_p,
  output logic [2:0]       blk_slot,
  input  logic             q_we,
  input  logic [7:0]       q_waddr,
  input  logic [63:0]      q_wdata,
  input  logic             copy_done_p,

  output logic             cmd_load_p,
  output logic [4:0]       cmd_link,
  output logic [47:0]      cmd_data,
  output logic             cmd_stale,
  output logic             launch_p,
  output logic [LINKS-1:0] launch_en,
  output logic             attempt,
  input  logic [LINKS-1:0] done,
  input  logic [LINKS-1:0] good,

  output logic             cycle_start_p,
  output logic [LINKS-1:0] cycle_en,
  output logic             stale,
  output logic             flywheel,
  output logic [7:0]       seq,
  output logic             nr_start_p,
  input  logic             nr_done_p,

  input  logic             mem_req,
  input  logic [3:0]       mem_region,
  input  logic [7:0]       mem_addr,
  input  logic             mem_we,
  input  logic [63:0]      mem_wdata,
  output logic             mem_ack,
  output logic [63:0]      mem_rdata
);

  import vbi_pkg::*;

  localparam logic [4:0] LAST_LINK = 5'(LINKS - 1);
  localparam logic [2:0] DONE_GUARD = 3'd6;

  typedef enum logic [2:0] {
    CYCLE_IDLE,
    CYCLE_COPY,
    CYCLE_FETCH,
    CYCLE_DELAY,
    CYCLE_FIRST,
    CYCLE_RETRY,
    CYCLE_CLOSE
  } cycle_t;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_READ,
    WINDOW_DROP
  } window_t;

  cycle_t           state_q;
  logic [2:0]       accepted_slot_q;
  logic [2:0]       good_slot_q;
  logic [7:0]       good_seq_q;
  logic             have_block_q;
  logic [16:0]      flywheel_count_q;
  logic [16:0]      flywheel_limit;
  logic             flywheel_due_q;
  logic [15:0]      delay_left_q;
  logic [2:0]       guard_q;
  logic [LINKS-1:0] done_q;
  logic [LINKS-1:0] good_q;
  logic [LINKS-1:0] retry_mask;
  logic             all_done;
  logic             start_block;
  logic             start_flywheel;
  logic             drop_block;
  logic             copy_commit;

  logic [4:0]       fetch_link_q;
  logic             fetch_issued_q;
  logic             fetch_issue;
  logic             fetch1_q;
  logic             fetch2_q;
  logic [4:0]       fetch1_link_q;
  logic [4:0]       fetch2_link_q;
  logic             fetch_last1_q;
  logic             fetch_last2_q;

  logic             queue_en_q;
  logic             queue_we_q;
  logic [7:0]       queue_addr_q;
  logic [63:0]      queue_wdata_q;
  logic [63:0]      queue_rdata;
  logic [63:0]      queue_q;

  window_t          window_q;
  logic             window_req_q;
  logic             window_want;
  logic             window_pick;
  logic             window1_q;
  logic             window2_q;
  logic             window3_q;

  // accept a block when idle, drop it when busy or halted
  assign flywheel_limit = {1'b0, flywheel_len} + {1'b0, flywheel_margin};
  assign start_block = (state_q == CYCLE_IDLE) && run && blk_avail && !link_reset;
  assign start_flywheel = (state_q == CYCLE_IDLE) && run && !blk_avail && flywheel_due_q && !link_reset;
  assign copy_commit = (state_q == CYCLE_COPY) && copy_done_p && !link_reset && !up_reset;
  assign drop_block = blk_avail && !start_block && !blk_accept_p && !blk_drop_p && !link_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_accept_p <= 1'b0;
      blk_drop_p <= 1'b0;
      blk_slot <= 3'd0;
    end else begin
      blk_accept_p <= start_block;
      blk_drop_p <= drop_block;
      if (start_block) begin
        blk_slot <= accepted_slot_q;
      end
    end
  end

  // count blocks, cycles and flywheel starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_started <= 16'd0;
      blocks_accepted <= 16'd0;
      blocks_dropped <= 16'd0;
      flywheel_starts <= 16'd0;
      accepted_slot_q <= 3'd0;
    end else begin
      if (start_block || start_flywheel) begin
        cycles_started <= cycles_started + 16'd1;
      end
      if (start_block) begin
        blocks_accepted <= blocks_accepted + 16'd1;
        accepted_slot_q <= accepted_slot_q + 3'd1;
      end
      if (drop_block && (state_q != CYCLE_IDLE)) begin
        blocks_dropped <= blocks_dropped + 16'd1;
      end
      if (start_flywheel) begin
        flywheel_starts <= flywheel_starts + 16'd1;
      end
    end
  end

  // start the cycle, from the block or from the flywheel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 8'd0;
      cycle_start_p <= 1'b0;
      stale <= 1'b0;
      flywheel <= 1'b0;
      seq <= 8'd0;
      cycle_en <= '0;
    end else begin
      cycle_start_p <= start_block || start_flywheel;
      if (start_block || start_flywheel) begin
        cycle_en <= link_en;
      end
      if (start_block) begin
        cycle <= cycle + 8'd1;
        stale <= 1'b0;
        flywheel <= 1'b0;
        seq <= blk_seq;
      end else if (start_flywheel) begin
        cycle <= cycle + 8'd1;
        stale <= 1'b1;
        flywheel <= 1'b1;
        seq <= good_seq_q;
      end
    end
  end

  // run the flywheel from the last start or dropped block
  // The count restarts at 1 because the limit compare is registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flywheel_count_q <= 17'd1;
      flywheel_due_q <= 1'b0;
      have_block_q <= 1'b0;
    end else if (link_reset || !run) begin
      flywheel_count_q <= 17'd1;
      flywheel_due_q <= 1'b0;
      have_block_q <= 1'b0;
    end else begin
      if (start_block || start_flywheel || (drop_block && (state_q != CYCLE_IDLE))) begin
        flywheel_count_q <= 17'd1;
        flywheel_due_q <= 1'b0;
      end else begin
        if (flywheel_count_q != 17'h1FFFF) begin
          flywheel_count_q <= flywheel_count_q + 17'd1;
        end
        flywheel_due_q <= have_block_q && (flywheel_count_q >= flywheel_limit);
      end
      if (copy_commit) begin
        have_block_q <= 1'b1;
      end
    end
  end

  // A slot is used only after its copy has finished, so a copy cut short by up_reset never reaches a link.
  // Its block's seq is kept beside it for the flywheel cycles that reuse the slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_slot_q <= 3'd0;
      good_seq_q <= 8'd0;
    end else if (copy_commit) begin
      good_slot_q <= blk_slot;
      good_seq_q <= seq;
    end
  end

  // register the link results where they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= '0;
      good_q <= '0;
    end else begin
      done_q <= done;
      good_q <= good;
    end
  end

  assign all_done = &done_q;
  assign retry_mask = cycle_en & ~good_q;

  // step through copy, fetch, launch delay, attempts and the close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= CYCLE_IDLE;
      delay_left_q <= 16'd0;
      guard_q <= 3'd0;
      fetch_link_q <= 5'd0;
      fetch_issued_q <= 1'b0;
      launch_p <= 1'b0;
      launch_en <= '0;
      attempt <= 1'b0;
      nr_start_p <= 1'b0;
    end else if (link_reset) begin
      state_q <= CYCLE_IDLE;
      delay_left_q <= 16'd0;
      guard_q <= 3'd0;
      fetch_link_q <= 5'd0;
      fetch_issued_q <= 1'b0;
      launch_p <= 1'b0;
      launch_en <= '0;
      attempt <= 1'b0;
      nr_start_p <= 1'b0;
    end else begin
      launch_p <= 1'b0;
      nr_start_p <= 1'b0;
      if (delay_left_q != 16'd0) begin
        delay_left_q <= delay_left_q - 16'd1;
      end
      if (guard_q != 3'd0) begin
        guard_q <= guard_q - 3'd1;
      end
      case (state_q)
        CYCLE_IDLE: begin
          delay_left_q <= launch_delay;
          fetch_link_q <= 5'd0;
          fetch_issued_q <= 1'b0;
          if (start_block) begin
            state_q <= CYCLE_COPY;
          end else if (start_flywheel) begin
            state_q <= CYCLE_FETCH;
          end
        end
        CYCLE_COPY: begin
          if (up_reset) begin
            state_q <= CYCLE_IDLE;
          end else if (copy_done_p) begin
            state_q <= CYCLE_FETCH;
          end
        end
        CYCLE_FETCH: begin
          if (fetch_issue && (fetch_link_q == LAST_LINK)) begin
            fetch_issued_q <= 1'b1;
          end else if (fetch_issue) begin
            fetch_link_q <= fetch_link_q + 5'd1;
          end
          if (fetch_last2_q) begin
            state_q <= CYCLE_DELAY;
          end
        end
        CYCLE_DELAY: begin
          if (delay_left_q[15:1] == 15'd0) begin
            state_q <= CYCLE_FIRST;
            launch_p <= 1'b1;
            launch_en <= cycle_en;
            attempt <= 1'b0;
            guard_q <= DONE_GUARD;
          end
        end
        CYCLE_FIRST: begin
          if ((guard_q == 3'd0) && all_done) begin
            if (retry_mask != '0) begin
              state_q <= CYCLE_RETRY;
              launch_p <= 1'b1;
              launch_en <= retry_mask;
              attempt <= 1'b1;
              guard_q <= DONE_GUARD;
            end else begin
              state_q <= CYCLE_CLOSE;
              nr_start_p <= 1'b1;
            end
          end
        end
        CYCLE_RETRY: begin
          if ((guard_q == 3'd0) && all_done) begin
            state_q <= CYCLE_CLOSE;
            nr_start_p <= 1'b1;
          end
        end
        default: begin
          if (nr_done_p) begin
            state_q <= CYCLE_IDLE;
          end
        end
      endcase
    end
  end

  assign idle = (state_q == CYCLE_IDLE);

  // Register the window request beside the queue, because the region register lies across
  // the die. The register file sets mem_addr, mem_we and mem_wdata a cycle before mem_req
  // rises and holds them until two cycles after it falls, so they are read directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_req_q <= 1'b0;
    end else begin
      window_req_q <= mem_req && (mem_region == REGION_QUEUE);
    end
  end

  // fetch one command per cycle; the copier's writes always win the port. The window waits while
  // the copier writes the slot and while the fetch reads it, so that no window write lands between
  // the two.
  assign fetch_issue = (state_q == CYCLE_FETCH) && !fetch_issued_q && !q_we;
  assign window_want = (window_q == WINDOW_IDLE) && window_req_q;
  assign window_pick = window_want && !q_we && (state_q != CYCLE_COPY) && (state_q != CYCLE_FETCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_en_q <= 1'b0;
      queue_we_q <= 1'b0;
      queue_addr_q <= 8'h00;
      queue_wdata_q <= 64'd0;
      fetch1_q <= 1'b0;
      fetch1_link_q <= 5'd0;
      fetch_last1_q <= 1'b0;
      window1_q <= 1'b0;
    end else if (q_we) begin
      queue_en_q <= 1'b1;
      queue_we_q <= 1'b1;
      queue_addr_q <= q_waddr;
      queue_wdata_q <= q_wdata;
      fetch1_q <= 1'b0;
      fetch_last1_q <= 1'b0;
      window1_q <= 1'b0;
    end else if (fetch_issue && !link_reset) begin
      queue_en_q <= 1'b1;
      queue_we_q <= 1'b0;
      queue_addr_q <= {good_slot_q, fetch_link_q};
      fetch1_q <= 1'b1;
      fetch1_link_q <= fetch_link_q;
      fetch_last1_q <= (fetch_link_q == LAST_LINK);
      window1_q <= 1'b0;
    end else if (window_pick) begin
      queue_en_q <= 1'b1;
      queue_we_q <= mem_we;
      queue_addr_q <= mem_addr;
      queue_wdata_q <= mem_wdata;
      fetch1_q <= 1'b0;
      fetch_last1_q <= 1'b0;
      window1_q <= !mem_we;
    end else begin
      queue_en_q <= 1'b0;
      queue_we_q <= 1'b0;
      fetch1_q <= 1'b0;
      fetch_last1_q <= 1'b0;
      window1_q <= 1'b0;
    end
  end

  sram_sp_256x64 u_queue (
    .clk   (clk),
    .en    (queue_en_q),
    .we    (queue_we_q),
    .addr  (queue_addr_q),
    .wdata (queue_wdata_q),
    .rdata (queue_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch2_q <= 1'b0;
      fetch2_link_q <= 5'd0;
      fetch_last2_q <= 1'b0;
      window2_q <= 1'b0;
    end else begin
      fetch2_q <= fetch1_q && !link_reset;
      fetch2_link_q <= fetch1_link_q;
      fetch_last2_q <= fetch_last1_q && !link_reset;
      window2_q <= window1_q;
    end
  end

  // capture the queue read at the macro pins and load the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q <= 64'd0;
      window3_q <= 1'b0;
      cmd_load_p <= 1'b0;
      cmd_link <= 5'd0;
    end else begin
      queue_q <= queue_rdata;
      window3_q <= window2_q;
      cmd_load_p <= fetch2_q && !link_reset;
      cmd_link <= fetch2_link_q;
    end
  end

  assign cmd_data = queue_q[47:0];
  assign cmd_stale = stale;

  // answer the memory window, then wait for its registered request to drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= WINDOW_IDLE;
      mem_ack <= 1'b0;
      mem_rdata <= 64'd0;
    end else begin
      mem_ack <= 1'b0;
      mem_rdata <= 64'd0;
      case (window_q)
        WINDOW_IDLE: begin
          if (window_pick) begin
            window_q <= mem_we ? WINDOW_DROP : WINDOW_READ;
            mem_ack <= mem_we;
          end
        end
        WINDOW_READ: begin
          if (window3_q) begin
            window_q <= WINDOW_DROP;
            mem_ack <= 1'b1;
            mem_rdata <= queue_q;
          end
        end
        default: begin
          if (!window_req_q) begin
            window_q <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  // The register file drops mem_req on the answer, and its copy falls one edge later. An
  // answer outside the copy, or in two successive cycles, means a second access.
  property one_answer;
    @(posedge clk) disable iff (!rst_n)
      mem_ack |-> window_req_q && !$past(mem_ack);
  endproperty
  assert property (one_answer);

endmodule
