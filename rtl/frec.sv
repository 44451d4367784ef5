// Fault recorder

module frec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rec_we,
  input  logic [2:0]  rec_macro,
  input  logic [7:0]  rec_addr,
  input  logic [63:0] rec_wdata,
  input  logic        rec_freeze_p,
  input  logic [7:0]  rec_cycle,
  input  logic        fault_clear_p,
  output logic        frozen,
  output logic [7:0]  frozen_cycle,

  input  logic        mem_req,
  input  logic [3:0]  mem_region,
  input  logic [7:0]  mem_addr,
  input  logic        mem_we,
  input  logic [63:0] mem_wdata,
  output logic        mem_ack,
  output logic [63:0] mem_rdata
);

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_READ,
    WINDOW_DROP
  } window_t;

  logic        frozen_q;
  logic [7:0]  frozen_cycle_q;
  logic        record_write;
  logic        window_req_q;
  logic [7:0]  window_macro_q;
  logic        window_want;
  logic        window_pick;
  window_t     window_q;

  // Macros 0 to 5 stand in pairs along the macro column, and 6 and 7 in the two
  // south corners, so the write registers come in five sets.
  localparam int SETS = 5;

  logic        load;
  logic [7:0]  next_en;
  logic        next_we;
  logic [7:0]  next_addr;
  logic [63:0] next_wdata;
  logic [7:0]  macro_en;
  logic        set_we [SETS];
  logic [7:0]  set_addr [SETS];
  logic [63:0] set_wdata [SETS];
  logic [7:0]  pend_en_q;
  logic        pend_we_q;
  logic [7:0]  pend_addr_q;
  logic [63:0] pend_wdata_q;
  logic [7:0]  read0_q;
  logic [7:0]  read1_q;
  logic [7:0]  read2_q;
  logic [7:0]  read3_q;
  logic [7:0]  read_select_q;
  logic        capture_q;
  logic [63:0] window_rdata_q;
  logic        read_ack_q;
  logic [63:0] rdata [8];
  logic [63:0] read_word;

  // freeze once the trip cycle's writes are issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen_q <= 1'b0;
      frozen_cycle_q <= 8'd0;
    end else if (fault_clear_p) begin
      frozen_q <= 1'b0;
    end else if (rec_freeze_p && !frozen_q) begin
      frozen_q <= 1'b1;
      frozen_cycle_q <= rec_cycle;
    end
  end

  assign frozen = frozen_q;
  assign frozen_cycle = frozen_cycle_q;

  // Register the window request and its macro select beside the recorder, because the
  // region register lies across the die. The register file sets mem_addr, mem_we and
  // mem_wdata a cycle before mem_req rises and holds them until two cycles after it
  // falls, so they are read directly while this copy is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_req_q <= 1'b0;
      window_macro_q <= 8'd0;
    end else begin
      window_req_q <= mem_req && mem_region[3];
      window_macro_q <= 8'd1 << mem_region[2:0];
    end
  end

  // give the port to the gather, then to the memory window
  assign record_write = rec_we && !frozen_q;
  assign window_want = (window_q == WINDOW_IDLE) && window_req_q;
  assign window_pick = window_want && !record_write;

  assign load = record_write || window_pick;
  assign next_en = record_write ? (8'd1 << rec_macro) : (window_pick ? window_macro_q : 8'd0);
  assign next_we = record_write || (window_pick && mem_we);
  assign next_addr = record_write ? rec_addr : mem_addr;
  assign next_wdata = record_write ? rec_wdata : mem_wdata;

  // Stage each access once before the write sets. The record/window choice then ends at
  // this register, and only its copy runs along the column to the sets.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_en_q <= 8'd0;
      pend_we_q <= 1'b0;
      pend_addr_q <= 8'h00;
      pend_wdata_q <= 64'd0;
    end else begin
      pend_en_q <= next_en;
      pend_we_q <= next_we;
      if (load) begin
        pend_addr_q <= next_addr;
        pend_wdata_q <= next_wdata;
      end
    end
  end

  // Register each access at its macros, so that every macro's pins are driven from
  // flops beside it rather than by one bus along the column.
  for (genvar w = 0; w < SETS; w++) begin : g_write
    localparam int FIRST = (w < 3) ? 2 * w : w + 3;
    localparam int COUNT = (w < 3) ? 2 : 1;

    logic [COUNT-1:0] en_q;
    logic             we_q;
    logic [7:0]       addr_q;
    logic [63:0]      wdata_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        en_q <= '0;
        we_q <= 1'b0;
        addr_q <= 8'h00;
        wdata_q <= 64'd0;
      end else begin
        en_q <= pend_en_q[FIRST +: COUNT];
        we_q <= pend_we_q && |pend_en_q[FIRST +: COUNT];
        if (|pend_en_q[FIRST +: COUNT]) begin
          addr_q <= pend_addr_q;
          wdata_q <= pend_wdata_q;
        end
      end
    end

    assign macro_en[FIRST +: COUNT] = en_q;
    assign set_we[w] = we_q;
    assign set_addr[w] = addr_q;
    assign set_wdata[w] = wdata_q;
  end

  // track a window read to its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_q <= 8'd0;
      read1_q <= 8'd0;
      read2_q <= 8'd0;
      read3_q <= 8'd0;
      read_select_q <= 8'd0;
      capture_q <= 1'b0;
    end else begin
      read0_q <= (window_pick && !mem_we) ? window_macro_q : 8'd0;
      read1_q <= read0_q;
      read2_q <= read1_q;
      read3_q <= read2_q;
      read_select_q <= read1_q | read2_q;
      capture_q <= (window_q == WINDOW_READ) && |read2_q;
    end
  end

  // clock each macro only while it is used
  for (genvar k = 0; k < 8; k++) begin : g_rec
    localparam int SET = (k < 6) ? k / 2 : k - 3;

    logic gclk;

    cg_cell u_cg (
      .clk         (clk),
      .enable      (macro_en[k]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    sram_sp_256x64 u_ram (
      .clk   (gclk),
      .en    (macro_en[k]),
      .we    (set_we[SET]),
      .addr  (set_addr[SET]),
      .wdata (set_wdata[SET]),
      .rdata (rdata[k])
    );
  end

  // select the read macro's output
  always_comb begin
    read_word = 64'd0;
    for (int k = 0; k < 8; k++) begin
      if (read_select_q[k]) begin
        read_word = rdata[k];
      end
    end
  end

  // Load the capture register on every edge, with no enable in the read mux. The select
  // and the macro data take two cycles to it, so the word that it loads one edge before
  // the capture is not valid, and nothing reads it: mem_rdata passes it only with a
  // read's ack, the cycle after the capture edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_rdata_q <= 64'd0;
    end else begin
      window_rdata_q <= read_word;
    end
  end

  // The answers of all window owners are ORed, so drive the held word only with a read's ack
  assign mem_rdata = read_ack_q ? window_rdata_q : 64'd0;

  // The capture register loads two edges after the macro's read edge, so the paths
  // from the macro pins and from the read select are two-cycle multicycle paths.
  // Nothing else reads a macro in between and a write never changes its outputs, so
  // the data holds for both cycles, and the select stands still over both.
  property read_holds;
    @(posedge clk) disable iff (!rst_n)
      (|read3_q) |-> ($past(read1_q, 2) == read3_q) && ($past(read1_q) == 8'd0);
  endproperty
  assert property (read_holds);

  property select_holds;
    @(posedge clk) disable iff (!rst_n)
      (|read3_q) |-> (read_select_q == read3_q) && ($past(read_select_q) == read3_q) && capture_q;
  endproperty
  assert property (select_holds);

  // answer the memory window, then wait for its registered request to drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= WINDOW_IDLE;
      mem_ack <= 1'b0;
      read_ack_q <= 1'b0;
    end else begin
      mem_ack <= 1'b0;
      read_ack_q <= 1'b0;
      case (window_q)
        WINDOW_IDLE: begin
          if (window_pick) begin
            window_q <= mem_we ? WINDOW_DROP : WINDOW_READ;
            mem_ack <= mem_we;
          end
        end
        WINDOW_READ: begin
          if (capture_q) begin
            window_q <= WINDOW_DROP;
            mem_ack <= 1'b1;
            read_ack_q <= 1'b1;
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
