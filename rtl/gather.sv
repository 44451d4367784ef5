// Status gather

module gather #(
  parameter int LINKS = 24
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           link_reset,

  input  logic [LINKS-1:0]               frame_ready,
  output logic [LINKS-1:0]               frame_take_p,
  output logic [2:0]                     sel,
  output logic                           sel_stats,
  input  logic [((LINKS+7)/8)*128-1:0]   grp_data,

  input  logic                           cycle_start_p,
  input  logic [7:0]                     cycle,
  input  logic                           stale,
  input  logic                           flywheel,
  input  logic [7:0]                     seq,
  input  logic                           nr_start_p,
  output logic                           nr_done_p,

  input  logic                           trip_en,
  input  logic [LINKS-1:0]               trip_mask,
  input  logic                           lat_clear_p,
  input  logic                           fault_clear_p,
  output logic                           tripped,
  output logic [7:0]                     lat_max,
  output logic [23:0]                    last_arm_sum,
  output logic [7:0]                     last_count,
  output logic [31:0]                    last_fault_mask,

  output logic                           rec_we,
  output logic [2:0]                     rec_macro,
  output logic [7:0]                     rec_addr,
  output logic [63:0]                    rec_wdata,
  output logic                           rec_freeze_p,
  output logic [7:0]                     rec_cycle,

  output logic                           rec_start_p,
  output logic                           rec_bank,
  input  logic                           rd_req,
  input  logic [7:0]                     rd_addr,
  output logic                           rd_valid,
  output logic [63:0]                    rd_data,
  input  logic                           rec_done_p,

  input  logic                           mem_req,
  input  logic [3:0]                     mem_region,
  input  logic [7:0]                     mem_addr,
  input  logic                           mem_we,
  input  logic [63:0]                    mem_wdata,
  output logic                           mem_ack,
  output logic [63:0]                    mem_rdata
);

  import vbi_pkg::*;

  localparam int NGRP = (LINKS + 7) / 8;
  localparam logic [4:0] LAST_LINK = 5'(LINKS - 1);
  localparam logic [7:0] SUMMARY_ADDR = 8'hA0;
  localparam logic [7:0] MASKS_ADDR = 8'hA1;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_WAIT,
    PASS_MODULE,
    PASS_SUMMARY,
    PASS_MASKS,
    PASS_RECORD
  } pass_t;

  typedef enum logic {
    READ_IDLE,
    READ_WAIT
  } read_t;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_WRITE,
    WINDOW_READ,
    WINDOW_DROP
  } window_t;

  // free-running time base of the latency monitor
  logic [7:0] now_q;

  // cycle context
  logic [7:0]  cycle_q;
  logic        stale_q;
  logic        flywheel_q;
  logic [7:0]  seq_q;
  logic        active_bank;

  // per-cycle accounting
  logic [31:0] gathered_q;
  logic [31:0] fault_q;
  logic [23:0] sum_q;
  logic [12:0] sum_low;
  logic        sum_carry_q;
  logic [3:0]  sum_high_q;
  logic        sum_late_q;
  logic [7:0]  count_q;
  logic        trip_cycle_q;
  logic [31:0] noreply_mask;

  // arbiter
  logic             arb_allow;
  logic             arb_pending;
  logic             grant;
  logic [4:0]       grant_link;
  logic             granted_alone;
  logic [7:0]       granted_stamp;
  logic             s1_fresh;

  // frame pipeline, stage n holds a frame n cycles after its grant
  logic        s1_valid_q, s2_valid_q, s3_valid_q, s4_valid_q, s5_valid_q, s6_valid_q, s7_valid_q;
  logic [4:0]  s1_link_q, s2_link_q, s3_link_q, s4_link_q, s5_link_q, s6_link_q, s7_link_q;
  logic        s2_measure_q, s3_measure_q, s4_measure_q, s5_measure_q, s6_measure_q, s7_measure_q;
  logic [7:0]  s2_stamp_q, s3_stamp_q, s4_stamp_q, s5_stamp_q, s6_stamp_q, s7_stamp_q;
  logic [1:0]  group1_q;
  logic [1:0]  group2_q;
  logic [1:0]  group3_q;
  logic        stats1_q;
  logic        stats2_q;
  logic        stats3_q;
  logic [127:0] frame_q;
  logic [127:0] group_word;
  logic        pipe_busy;

  // calibration port
  logic        cal_en_q;
  logic        cal_we_q;
  logic [5:0]  cal_addr_q;
  logic [63:0] cal_rdata;
  logic [63:0] cal_q;
  logic        cal_window_pick;
  logic        cal_tag1_q, cal_tag2_q, cal_tag3_q;

  // stage 5 and 6 context
  logic [15:0] offset5_q, offset6_q;
  logic [15:0] vmax5_q, vmax6_q, vmax7_q;
  logic [15:0] vmin5_q, vmin6_q, vmin7_q;
  logic [15:0] traw5_q, traw6_q, traw7_q;
  logic [15:0] vraw5_q, vraw6_q;
  logic [6:0]  flags5_q, flags6_q, flags7_q;
  logic        retry5_q, retry6_q, retry7_q;
  logic        hot6_q, hot7_q;
  logic [31:0] product;
  logic [19:0] offset_sum;
  logic [15:0] vcal_next;
  logic [15:0] vcal7_q;
  logic        over7;
  logic        under7;
  logic        smf7;
  logic        fault7;
  logic [63:0] processed0;
  logic [7:0]  latency7;

  // pass over the modules after the retry window
  pass_t       pass_q;
  logic [4:0]  pass_link_q;
  logic [2:0]  pass_slot_q;
  logic        pass_missing;
  logic        pass_quiet;

  // gather-side write to the active bank
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        record_valid;
  logic [7:0]  record_addr;
  logic [63:0] record_data;

  // status bank ports
  logic [1:0]  bank_en_q;
  logic [1:0]  bank_we_q;
  logic [7:0]  bank_addr_q [2];
  logic [63:0] bank_wdata_q [2];
  logic [63:0] bank_rdata [2];
  logic [63:0] bank_q [2];
  logic [1:0]  bank_gather;
  logic [1:0]  bank_reader;
  logic [1:0]  bank_window;
  logic [1:0]  reader_tag1_q, reader_tag2_q, reader_tag3_q;
  logic [1:0]  window_tag1_q, window_tag2_q, window_tag3_q;

  // record reader and memory window requests
  read_t       read_q;
  logic        read_want;
  window_t     window_q;
  logic        window_req_q;
  logic        window_bank_req_q;
  logic        window_cal_req_q;
  logic        window_void_req_q;
  logic        window_bank_q;
  logic        window_want_bank;
  logic        window_want_cal;
  logic        window_pick;

  assign active_bank = cycle_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_q <= 8'd0;
    end else begin
      now_q <= now_q + 8'd1;
    end
  end

  // latch the cycle context at its start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= 8'd0;
      stale_q <= 1'b0;
      flywheel_q <= 1'b0;
      seq_q <= 8'd0;
    end else if (cycle_start_p) begin
      cycle_q <= cycle;
      stale_q <= stale;
      flywheel_q <= flywheel;
      seq_q <= seq;
    end
  end

  // arbitrate between ready links
  assign arb_allow = !link_reset && ((pass_q == PASS_IDLE) || (pass_q == PASS_WAIT));

  gather_arb #(
    .LINKS (LINKS)
  ) u_arb (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (link_reset),
    .ready         (frame_ready),
    .allow         (arb_allow),
    .now           (now_q),
    .pending       (arb_pending),
    .grant         (grant),
    .grant_link    (grant_link),
    .take_p        (frame_take_p),
    .granted_alone (granted_alone),
    .granted_stamp (granted_stamp)
  );

  // drop a second frame of a module in one cycle
  assign s1_fresh = s1_valid_q && !gathered_q[s1_link_q];

  // select the frame or the link record in the groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel <= 3'd0;
      sel_stats <= 1'b0;
      group1_q <= 2'd0;
      stats1_q <= 1'b0;
    end else if (link_reset) begin
      stats1_q <= 1'b0;
    end else if (grant) begin
      sel <= grant_link[2:0];
      sel_stats <= 1'b0;
      group1_q <= grant_link[4:3];
      stats1_q <= 1'b0;
    end else if ((pass_q == PASS_MODULE) && (pass_slot_q == 3'd0)) begin
      sel <= pass_link_q[2:0];
      sel_stats <= 1'b1;
      group1_q <= pass_link_q[4:3];
      stats1_q <= 1'b1;
    end else begin
      stats1_q <= 1'b0;
    end
  end

  // follow the select through the group's register and its 8:1 stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group2_q <= 2'd0;
      group3_q <= 2'd0;
      stats2_q <= 1'b0;
      stats3_q <= 1'b0;
    end else begin
      group2_q <= group1_q;
      group3_q <= group2_q;
      stats2_q <= stats1_q && !link_reset;
      stats3_q <= stats2_q && !link_reset;
    end
  end

  // advance the frame pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
      s6_valid_q <= 1'b0;
      s7_valid_q <= 1'b0;
    end else if (link_reset) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
      s6_valid_q <= 1'b0;
      s7_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= grant;
      s2_valid_q <= s1_fresh;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
      s5_valid_q <= s4_valid_q;
      s6_valid_q <= s5_valid_q;
      s7_valid_q <= s6_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_link_q <= 5'd0;
      s2_link_q <= 5'd0;
      s3_link_q <= 5'd0;
      s4_link_q <= 5'd0;
      s5_link_q <= 5'd0;
      s6_link_q <= 5'd0;
      s7_link_q <= 5'd0;
      s2_measure_q <= 1'b0;
      s3_measure_q <= 1'b0;
      s4_measure_q <= 1'b0;
      s5_measure_q <= 1'b0;
      s6_measure_q <= 1'b0;
      s7_measure_q <= 1'b0;
      s2_stamp_q <= 8'd0;
      s3_stamp_q <= 8'd0;
      s4_stamp_q <= 8'd0;
      s5_stamp_q <= 8'd0;
      s6_stamp_q <= 8'd0;
      s7_stamp_q <= 8'd0;
    end else begin
      if (grant) begin
        s1_link_q <= grant_link;
      end
      s2_link_q <= s1_link_q;
      s3_link_q <= s2_link_q;
      s4_link_q <= s3_link_q;
      s5_link_q <= s4_link_q;
      s6_link_q <= s5_link_q;
      s7_link_q <= s6_link_q;
      s2_measure_q <= granted_alone;
      s3_measure_q <= s2_measure_q;
      s4_measure_q <= s3_measure_q;
      s5_measure_q <= s4_measure_q;
      s6_measure_q <= s5_measure_q;
      s7_measure_q <= s6_measure_q;
      s2_stamp_q <= granted_stamp;
      s3_stamp_q <= s2_stamp_q;
      s4_stamp_q <= s3_stamp_q;
      s5_stamp_q <= s4_stamp_q;
      s6_stamp_q <= s5_stamp_q;
      s7_stamp_q <= s6_stamp_q;
    end
  end

  // take the group's registered word (4:1 stage)
  always_comb begin
    group_word = grp_data[127:0];
    for (int g = 1; g < NGRP; g++) begin
      if (group3_q == 2'(g)) begin
        group_word = grp_data[g*128 +: 128];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
    end else if (s3_valid_q || stats3_q) begin
      frame_q <= group_word;
    end
  end

  // read both calibration words a cycle after the grant, so that word 0 arrives with the frame
  assign cal_window_pick = window_want_cal && !s1_valid_q && !s2_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_en_q <= 1'b0;
      cal_we_q <= 1'b0;
      cal_addr_q <= 6'd0;
      cal_tag1_q <= 1'b0;
    end else if (s1_valid_q) begin
      cal_en_q <= 1'b1;
      cal_we_q <= 1'b0;
      cal_addr_q <= {s1_link_q, 1'b0};
      cal_tag1_q <= 1'b0;
    end else if (s2_valid_q) begin
      cal_en_q <= 1'b1;
      cal_we_q <= 1'b0;
      cal_addr_q <= {s2_link_q, 1'b1};
      cal_tag1_q <= 1'b0;
    end else if (cal_window_pick) begin
      cal_en_q <= 1'b1;
      cal_we_q <= mem_we;
      cal_addr_q <= mem_addr[5:0];
      cal_tag1_q <= !mem_we;
    end else begin
      cal_en_q <= 1'b0;
      cal_we_q <= 1'b0;
      cal_tag1_q <= 1'b0;
    end
  end

  // Window writes take their data straight from mem_wdata, which is held until the ack.
  sram_sp_64x64 u_cal (
    .clk   (clk),
    .en    (cal_en_q),
    .we    (cal_we_q),
    .addr  (cal_addr_q),
    .wdata (mem_wdata),
    .rdata (cal_rdata)
  );

  // capture the calibration read straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_q <= 64'd0;
      cal_tag2_q <= 1'b0;
      cal_tag3_q <= 1'b0;
    end else begin
      cal_q <= cal_rdata;
      cal_tag2_q <= cal_tag1_q;
      cal_tag3_q <= cal_tag2_q;
    end
  end

  // multiply the voltage by the gain
  gather_mult u_mult (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (s4_valid_q || s5_valid_q),
    .multiplicand (frame_q[111:96]),
    .multiplier   (cal_q[63:48]),
    .product      (product)
  );

  // keep calibration word 0 and the frame fields beside the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset5_q <= 16'd0;
      vmax5_q <= 16'd0;
      vmin5_q <= 16'd0;
      traw5_q <= 16'd0;
      vraw5_q <= 16'd0;
      flags5_q <= 7'd0;
      retry5_q <= 1'b0;
    end else if (s4_valid_q) begin
      offset5_q <= cal_q[47:32];
      vmax5_q <= cal_q[31:16];
      vmin5_q <= cal_q[15:0];
      traw5_q <= frame_q[95:80];
      vraw5_q <= frame_q[111:96];
      flags5_q <= frame_q[118:112];
      retry5_q <= frame_q[119];
    end
  end

  // compare the temperature with word 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset6_q <= 16'd0;
      vmax6_q <= 16'd0;
      vmin6_q <= 16'd0;
      traw6_q <= 16'd0;
      vraw6_q <= 16'd0;
      flags6_q <= 7'd0;
      retry6_q <= 1'b0;
      hot6_q <= 1'b0;
    end else if (s5_valid_q) begin
      offset6_q <= offset5_q;
      vmax6_q <= vmax5_q;
      vmin6_q <= vmin5_q;
      traw6_q <= traw5_q;
      vraw6_q <= vraw5_q;
      flags6_q <= flags5_q;
      retry6_q <= retry5_q;
      hot6_q <= traw5_q > cal_q[63:48];
    end
  end

  // add the offset and saturate to 16 bits
  assign offset_sum = {2'b00, product[31:14]} + {{4{offset6_q[15]}}, offset6_q};

  always_comb begin
    if (offset_sum[19]) begin
      vcal_next = 16'h0000;
    end else if (offset_sum[18:16] != 3'd0) begin
      vcal_next = 16'hFFFF;
    end else begin
      vcal_next = offset_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vcal7_q <= 16'd0;
      vmax7_q <= 16'd0;
      vmin7_q <= 16'd0;
      traw7_q <= 16'd0;
      flags7_q <= 7'd0;
      retry7_q <= 1'b0;
      hot7_q <= 1'b0;
    end else if (s6_valid_q) begin
      vcal7_q <= vcal_next;
      vmax7_q <= vmax6_q;
      vmin7_q <= vmin6_q;
      traw7_q <= traw6_q;
      flags7_q <= flags6_q;
      retry7_q <= retry6_q;
      hot7_q <= hot6_q;
    end
  end

  // check the limits and form processed word 0
  assign over7 = vcal7_q > vmax7_q;
  assign under7 = vcal7_q < vmin7_q;
  assign smf7 = |flags7_q;
  assign fault7 = over7 || under7 || hot7_q || smf7;
  assign processed0 = {1'b1, retry7_q, over7, under7, hot7_q, smf7, 2'b00, cycle_q, vcal7_q, traw7_q, 9'h000, flags7_q};

  // Add the module to the arm sum in two halves on successive edges, which frames
  // four cycles apart allow. The upper half is complete long before the summary.
  assign sum_low = {1'b0, sum_q[11:0]} + {1'b0, vcal7_q[11:0]};

  // count the module once in the arm sum, fault mask and trip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gathered_q <= 32'd0;
      fault_q <= 32'd0;
      sum_q <= 24'd0;
      sum_carry_q <= 1'b0;
      sum_high_q <= 4'd0;
      sum_late_q <= 1'b0;
      count_q <= 8'd0;
      trip_cycle_q <= 1'b0;
    end else if (cycle_start_p || link_reset) begin
      gathered_q <= 32'd0;
      fault_q <= 32'd0;
      sum_q <= 24'd0;
      sum_carry_q <= 1'b0;
      sum_high_q <= 4'd0;
      sum_late_q <= 1'b0;
      count_q <= 8'd0;
      trip_cycle_q <= 1'b0;
    end else begin
      if (fault_clear_p) begin
        trip_cycle_q <= 1'b0;
      end
      if (s1_valid_q) begin
        gathered_q[s1_link_q] <= 1'b1;
      end
      sum_late_q <= s7_valid_q;
      if (sum_late_q) begin
        sum_q[23:12] <= sum_q[23:12] + {8'd0, sum_high_q} + {11'd0, sum_carry_q};
      end
      if (s7_valid_q) begin
        fault_q[s7_link_q] <= fault7;
        sum_q[11:0] <= sum_low[11:0];
        sum_carry_q <= sum_low[12];
        sum_high_q <= vcal7_q[15:12];
        count_q <= count_q + 8'd1;
        if (fault7 && trip_en && trip_mask[s7_link_q]) begin
          trip_cycle_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tripped <= 1'b0;
    end else if (s7_valid_q && fault7 && trip_en && trip_mask[s7_link_q] && !link_reset) begin
      tripped <= 1'b1;
    end else if (fault_clear_p) begin
      tripped <= 1'b0;
    end
  end

  // The port register is loaded at the end of this cycle and the macro writes one edge
  // later. The stamps are taken a cycle late, so 3 is added, not 2.
  assign latency7 = now_q - s7_stamp_q + 8'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_max <= 8'd0;
    end else if (lat_clear_p) begin
      lat_max <= 8'd0;
    end else if (s7_valid_q && s7_measure_q && (latency7 > lat_max)) begin
      lat_max <= latency7;
    end
  end

  // run the no-reply pass once the pipeline is empty
  assign pipe_busy = s1_valid_q || s2_valid_q || s3_valid_q || s4_valid_q || s5_valid_q || s6_valid_q || s7_valid_q;
  assign pass_quiet = !arb_pending && !pipe_busy;
  assign pass_missing = !gathered_q[pass_link_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= PASS_IDLE;
      pass_link_q <= 5'd0;
      pass_slot_q <= 3'd0;
    end else if (link_reset) begin
      pass_q <= PASS_IDLE;
      pass_link_q <= 5'd0;
      pass_slot_q <= 3'd0;
    end else begin
      case (pass_q)
        PASS_IDLE: begin
          if (nr_start_p) begin
            pass_q <= PASS_WAIT;
          end
        end
        PASS_WAIT: begin
          if (pass_quiet) begin
            pass_q <= PASS_MODULE;
            pass_link_q <= 5'd0;
            pass_slot_q <= 3'd0;
          end
        end
        PASS_MODULE: begin
          if (pass_slot_q != 3'd4) begin
            pass_slot_q <= pass_slot_q + 3'd1;
          end else if (pass_link_q != LAST_LINK) begin
            pass_slot_q <= 3'd0;
            pass_link_q <= pass_link_q + 5'd1;
          end else begin
            pass_q <= PASS_SUMMARY;
          end
        end
        PASS_SUMMARY: begin
          pass_q <= PASS_MASKS;
        end
        PASS_MASKS: begin
          pass_q <= PASS_RECORD;
        end
        default: begin
          if (rec_done_p) begin
            pass_q <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    for (int m = 0; m < 32; m++) begin
      noreply_mask[m] = (m < LINKS) && !gathered_q[m];
    end
  end

  // choose the gather's own write to the active bank
  always_comb begin
    write_valid = 1'b0;
    write_addr = 8'h00;
    write_data = 64'd0;
    if (s4_valid_q) begin
      write_valid = 1'b1;
      write_addr = {2'b00, s4_link_q, 1'b0};
      write_data = frame_q[127:64];
    end else if (s5_valid_q) begin
      write_valid = 1'b1;
      write_addr = {2'b00, s5_link_q, 1'b1};
      write_data = frame_q[63:0];
    end else if (s6_valid_q) begin
      write_valid = 1'b1;
      write_addr = {2'b01, s6_link_q, 1'b1};
      write_data = {16'h0000, vraw6_q, product};
    end else if (s7_valid_q) begin
      write_valid = 1'b1;
      write_addr = {2'b01, s7_link_q, 1'b0};
      write_data = processed0;
    end else if (pass_q == PASS_MODULE) begin
      case (pass_slot_q)
        3'd0: begin
          write_valid = pass_missing;
          write_addr = {2'b00, pass_link_q, 1'b0};
        end
        3'd1: begin
          write_valid = pass_missing;
          write_addr = {2'b00, pass_link_q, 1'b1};
        end
        3'd2: begin
          write_valid = pass_missing;
          write_addr = {2'b01, pass_link_q, 1'b0};
          write_data = {8'h00, cycle_q, 48'd0};
        end
        3'd3: begin
          write_valid = pass_missing;
          write_addr = {2'b01, pass_link_q, 1'b1};
        end
        default: begin
          // the link record reaches frame_q four cycles after slot 0 selects it
          write_valid = 1'b1;
          write_addr = {3'b100, pass_link_q};
          write_data = frame_q[63:0];
        end
      endcase
    end else if (pass_q == PASS_SUMMARY) begin
      write_valid = 1'b1;
      write_addr = SUMMARY_ADDR;
      write_data = {cycle_q, 5'd0, tripped, flywheel_q, stale_q, count_q, seq_q, 8'h00, sum_q};
    end else if (pass_q == PASS_MASKS) begin
      write_valid = 1'b1;
      write_addr = MASKS_ADDR;
      write_data = {noreply_mask, fault_q};
    end
  end

  // write raw frames and no-reply patterns to the recorder
  always_comb begin
    record_valid = 1'b0;
    record_addr = 8'h00;
    record_data = 64'd0;
    if (s4_valid_q) begin
      record_valid = 1'b1;
      record_addr = {cycle_q[4:3], s4_link_q, 1'b0};
      record_data = frame_q[127:64];
    end else if (s5_valid_q) begin
      record_valid = 1'b1;
      record_addr = {cycle_q[4:3], s5_link_q, 1'b1};
      record_data = frame_q[63:0];
    end else if ((pass_q == PASS_MODULE) && (pass_slot_q == 3'd0)) begin
      record_valid = pass_missing;
      record_addr = {cycle_q[4:3], pass_link_q, 1'b0};
      record_data = {~cycle_q, 1'b1, 55'd0};
    end else if ((pass_q == PASS_MODULE) && (pass_slot_q == 3'd1)) begin
      record_valid = pass_missing;
      record_addr = {cycle_q[4:3], pass_link_q, 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_we <= 1'b0;
      rec_macro <= 3'd0;
      rec_addr <= 8'h00;
      rec_wdata <= 64'd0;
    end else begin
      rec_we <= record_valid && !link_reset;
      rec_macro <= cycle_q[2:0];
      rec_addr <= record_addr;
      rec_wdata <= record_data;
    end
  end

  // close the cycle: publish, freeze on a trip, hand the bank to the uplink
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_arm_sum <= 24'd0;
      last_count <= 8'd0;
      last_fault_mask <= 32'd0;
      rec_freeze_p <= 1'b0;
      rec_cycle <= 8'd0;
      rec_start_p <= 1'b0;
      rec_bank <= 1'b0;
      nr_done_p <= 1'b0;
    end else begin
      rec_freeze_p <= 1'b0;
      rec_start_p <= 1'b0;
      nr_done_p <= 1'b0;
      if ((pass_q == PASS_MASKS) && !link_reset) begin
        last_arm_sum <= sum_q;
        last_count <= count_q;
        last_fault_mask <= fault_q;
        rec_freeze_p <= trip_cycle_q && !fault_clear_p;
        rec_cycle <= cycle_q;
        rec_start_p <= 1'b1;
        rec_bank <= active_bank;
      end
      if ((pass_q == PASS_RECORD) && rec_done_p && !link_reset) begin
        nr_done_p <= 1'b1;
      end
    end
  end

  // Decode and register the window request beside the gather, because the region register
  // lies across the die. The register file sets mem_addr, mem_we and mem_wdata a cycle
  // before mem_req rises and holds them until two cycles after it falls, so they are read
  // directly while these copies are high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_req_q <= 1'b0;
      window_bank_req_q <= 1'b0;
      window_cal_req_q <= 1'b0;
      window_void_req_q <= 1'b0;
      window_bank_q <= 1'b0;
    end else begin
      window_req_q <= mem_req && ((mem_region == REGION_BANK0) || (mem_region == REGION_BANK1) || (mem_region == REGION_CAL));
      window_bank_req_q <= mem_req && ((mem_region == REGION_BANK0) || (mem_region == REGION_BANK1));
      window_cal_req_q <= mem_req && (mem_region == REGION_CAL) && (mem_addr[7:6] == 2'b00);
      window_void_req_q <= mem_req && (mem_region == REGION_CAL) && (mem_addr[7:6] != 2'b00);
      window_bank_q <= (mem_region == REGION_BANK1);
    end
  end

  assign window_want_bank = (window_q == WINDOW_IDLE) && window_bank_req_q;
  assign window_want_cal = (window_q == WINDOW_IDLE) && window_cal_req_q;
  assign read_want = (read_q == READ_IDLE) && rd_req;

  // give each bank port to the gather, then the reader, then the window
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_gather[b] = write_valid && (active_bank == 1'(b));
      bank_reader[b] = !bank_gather[b] && read_want && (rec_bank == 1'(b));
      bank_window[b] = !bank_gather[b] && !bank_reader[b] && window_want_bank && (window_bank_q == 1'(b));
    end
  end

  assign window_pick = (|bank_window) || cal_window_pick;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_en_q[b] <= 1'b0;
        bank_we_q[b] <= 1'b0;
        bank_addr_q[b] <= 8'h00;
        reader_tag1_q[b] <= 1'b0;
        window_tag1_q[b] <= 1'b0;
      end else if (bank_gather[b] && !link_reset) begin
        bank_en_q[b] <= 1'b1;
        bank_we_q[b] <= 1'b1;
        bank_addr_q[b] <= write_addr;
        reader_tag1_q[b] <= 1'b0;
        window_tag1_q[b] <= 1'b0;
      end else if (bank_reader[b]) begin
        bank_en_q[b] <= 1'b1;
        bank_we_q[b] <= 1'b0;
        bank_addr_q[b] <= rd_addr;
        reader_tag1_q[b] <= 1'b1;
        window_tag1_q[b] <= 1'b0;
      end else if (bank_window[b]) begin
        bank_en_q[b] <= 1'b1;
        bank_we_q[b] <= mem_we;
        bank_addr_q[b] <= mem_addr;
        reader_tag1_q[b] <= 1'b0;
        window_tag1_q[b] <= !mem_we;
      end else begin
        bank_en_q[b] <= 1'b0;
        bank_we_q[b] <= 1'b0;
        reader_tag1_q[b] <= 1'b0;
        window_tag1_q[b] <= 1'b0;
      end
    end

    // Register the write data of each bank on its own, in the same cycle as its
    // enable, so that the pins are driven from a flop and the latency stays as it is.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_wdata_q[b] <= 64'd0;
      end else if (bank_gather[b]) begin
        bank_wdata_q[b] <= write_data;
      end else if (bank_window[b]) begin
        bank_wdata_q[b] <= mem_wdata;
      end
    end

    // capture each bank read straight from the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_q[b] <= 64'd0;
        reader_tag2_q[b] <= 1'b0;
        reader_tag3_q[b] <= 1'b0;
        window_tag2_q[b] <= 1'b0;
        window_tag3_q[b] <= 1'b0;
      end else begin
        bank_q[b] <= bank_rdata[b];
        reader_tag2_q[b] <= reader_tag1_q[b];
        reader_tag3_q[b] <= reader_tag2_q[b];
        window_tag2_q[b] <= window_tag1_q[b];
        window_tag3_q[b] <= window_tag2_q[b];
      end
    end
  end

  sram_sp_256x64 u_bank0 (
    .clk   (clk),
    .en    (bank_en_q[0]),
    .we    (bank_we_q[0]),
    .addr  (bank_addr_q[0]),
    .wdata (bank_wdata_q[0]),
    .rdata (bank_rdata[0])
  );

  sram_sp_256x64 u_bank1 (
    .clk   (clk),
    .en    (bank_en_q[1]),
    .we    (bank_we_q[1]),
    .addr  (bank_addr_q[1]),
    .wdata (bank_wdata_q[1]),
    .rdata (bank_rdata[1])
  );

  // answer the record reader from the capture register
  // The reader may present its next request at the edge that ends rd_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= READ_IDLE;
    end else if ((read_q == READ_IDLE) && (|bank_reader)) begin
      read_q <= READ_WAIT;
    end else if ((read_q == READ_WAIT) && (|reader_tag3_q)) begin
      read_q <= READ_IDLE;
    end
  end

  assign rd_valid = |reader_tag3_q;
  assign rd_data = reader_tag3_q[1] ? bank_q[1] : bank_q[0];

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
            window_q <= mem_we ? WINDOW_WRITE : WINDOW_READ;
          end else if (window_void_req_q) begin
            window_q <= WINDOW_DROP;
            mem_ack <= 1'b1;
          end
        end
        WINDOW_WRITE: begin
          window_q <= WINDOW_DROP;
          mem_ack <= 1'b1;
        end
        WINDOW_READ: begin
          if ((|window_tag3_q) || cal_tag3_q) begin
            window_q <= WINDOW_DROP;
            mem_ack <= 1'b1;
            if (cal_tag3_q) begin
              mem_rdata <= cal_q;
            end else if (window_tag3_q[1]) begin
              mem_rdata <= bank_q[1];
            end else begin
              mem_rdata <= bank_q[0];
            end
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
