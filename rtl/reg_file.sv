// Register file and memory window

module reg_file
  import vbi_pkg::*;
#(
  parameter int LINKS = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_toggle,
  input  logic             req_we,
  input  logic [15:0]      req_addr,
  input  logic [63:0]      req_wdata,
  output logic             ack_toggle,
  output logic [63:0]      ack_rdata,
  output logic             mem_req,
  output logic [3:0]       mem_region,
  output logic [7:0]       mem_addr,
  output logic             mem_we,
  output logic [63:0]      mem_wdata,
  input  logic             mem_ack,
  input  logic [63:0]      mem_rdata,
  output logic             run,
  output logic             clk_sel,
  output logic             trip_en,
  output logic             link_reset,
  output logic             up_reset,
  output logic             rtt_clear_p,
  output logic             fault_clear_p,
  output logic             lat_clear_p,
  output logic [15:0]      flywheel_len,
  output logic [15:0]      flywheel_margin,
  output logic [15:0]      launch_delay,
  output logic [15:0]      turnaround,
  output logic [15:0]      timeout,
  output logic [15:0]      arrive,
  output logic [7:0]       health_up,
  output logic [7:0]       health_down,
  output logic [LINKS-1:0] link_en,
  output logic [31:0]      trip_mask,
  input  logic             idle,
  input  logic             clk_b_active,
  input  logic             tripped,
  input  logic             frozen,
  input  logic [7:0]       cycle,
  input  logic [7:0]       frozen_cycle,
  input  logic [7:0]       last_seq,
  input  logic [LINKS-1:0] link_up,
  input  logic [LINKS-1:0] rtt_valid,
  input  logic [15:0]      cycles_started,
  input  logic [15:0]      blocks_accepted,
  input  logic [15:0]      blocks_dropped,
  input  logic [15:0]      flywheel_starts,
  input  logic [15:0]      bad_blocks,
  input  logic [15:0]      records_sent,
  input  logic [7:0]       lat_max,
  input  logic [23:0]      arm_sum,
  input  logic [7:0]       arm_count,
  input  logic [31:0]      fault_mask
);

  localparam logic [15:0] ID_CODE = 16'h5642;
  localparam logic [7:0] VERSION = 8'h01;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_TIMING0 = 8'h03;
  localparam logic [7:0] REG_TIMING1 = 8'h04;
  localparam logic [7:0] REG_LINK_EN = 8'h05;
  localparam logic [7:0] REG_LINK_STATE = 8'h06;
  localparam logic [7:0] REG_COUNT0 = 8'h07;
  localparam logic [7:0] REG_COUNT1 = 8'h08;
  localparam logic [7:0] REG_ARM = 8'h09;
  localparam logic [7:0] REG_TRIP_MASK = 8'h0A;

  localparam int REGS = 11;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_SELECT,
    S_COLLECT,
    S_WAIT,
    S_ANSWER
  } state_t;

  state_t      state_q;
  logic        req_sync;
  logic        seen_q;
  logic        we_q;
  logic [3:0]  region_q;
  logic [11:0] word_q;
  logic [63:0] wdata_q;
  logic        reg_hit;
  logic        mem_hit;
  logic [REGS-1:0] word_decode;

  // write and read stages
  logic        write_ctrl_q;
  logic        write_timing0_q;
  logic        write_timing1_q;
  logic        write_link_en_q;
  logic        write_trip_mask_q;
  logic [REGS-1:0] read_select_q;
  logic [63:0] config_word;
  logic [63:0] sched_word;
  logic [63:0] gather_word;
  logic [31:0] uplink_word;
  logic [63:0] read_config_q;
  logic [63:0] read_sched_q;
  logic [63:0] read_gather_q;
  logic [31:0] read_uplink_q;
  logic [LINKS-1:0] read_link_up_q;
  logic [LINKS-1:0] read_rtt_valid_q;
  logic [63:0] read_word;
  logic [31:0] link_en_word;

  // synchronize the request toggle
  vbi_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // decode the region
  always_comb begin
    reg_hit = (region_q == REGION_REGS) & (word_q[11:8] == 4'h0);
    case (region_q)
      REGION_BANK0, REGION_BANK1, REGION_QUEUE, REGION_RXBUF, REGION_TXBUF: begin
        mem_hit = (word_q[11:8] == 4'h0);
      end
      REGION_CAL: begin
        mem_hit = (word_q[11:6] == 6'h00);
      end
      default: begin
        mem_hit = region_q[3] & (word_q[11:8] == 4'h0);
      end
    endcase
  end

  // decode the register word
  always_comb begin
    word_decode = '0;
    for (int k = 0; k < REGS; k++) begin
      word_decode[k] = reg_hit & (word_q[7:0] == 8'(k));
    end
  end

  // Take the held request once the toggle has crossed, since the SPI side keeps it still until the next frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      seen_q <= 1'b0;
      we_q <= 1'b0;
      region_q <= 4'h0;
      word_q <= 12'h000;
      wdata_q <= 64'h0;
      mem_req <= 1'b0;
      ack_toggle <= 1'b0;
      ack_rdata <= 64'h0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (req_sync != seen_q) begin
            seen_q <= req_sync;
            we_q <= req_we;
            region_q <= req_addr[15:12];
            word_q <= req_addr[11:0];
            wdata_q <= req_wdata;
            state_q <= S_DECODE;
          end
        end
        S_DECODE: begin
          if (mem_hit) begin
            mem_req <= 1'b1;
            state_q <= S_WAIT;
          end else begin
            state_q <= S_SELECT;
          end
        end
        S_SELECT: begin
          state_q <= S_COLLECT;
        end
        S_COLLECT: begin
          ack_rdata <= read_word;
          state_q <= S_ANSWER;
        end
        S_WAIT: begin
          if (mem_ack) begin
            mem_req <= 1'b0;
            ack_rdata <= we_q ? 64'h0 : mem_rdata;
            state_q <= S_ANSWER;
          end
        end
        S_ANSWER: begin
          ack_toggle <= ~ack_toggle;
          state_q <= S_IDLE;
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // The window owners read these while mem_req is high, and they hold from the request to the answer.
  assign mem_region = region_q;
  assign mem_addr = word_q[7:0];
  assign mem_we = we_q;
  assign mem_wdata = wdata_q;

  // Register the decoded strobes, so that only the load mux follows the wires to
  // registers that lie beside their units across the die. wdata_q holds still
  // until the next request, so it needs no second copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ctrl_q <= 1'b0;
      write_timing0_q <= 1'b0;
      write_timing1_q <= 1'b0;
      write_link_en_q <= 1'b0;
      write_trip_mask_q <= 1'b0;
      read_select_q <= '0;
    end else begin
      write_ctrl_q <= (state_q == S_DECODE) & we_q & word_decode[REG_CTRL];
      write_timing0_q <= (state_q == S_DECODE) & we_q & word_decode[REG_TIMING0];
      write_timing1_q <= (state_q == S_DECODE) & we_q & word_decode[REG_TIMING1];
      write_link_en_q <= (state_q == S_DECODE) & we_q & word_decode[REG_LINK_EN];
      write_trip_mask_q <= (state_q == S_DECODE) & we_q & word_decode[REG_TRIP_MASK];
      read_select_q <= ((state_q == S_DECODE) & !we_q) ? word_decode : '0;
    end
  end

  // update the writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      clk_sel <= 1'b0;
      trip_en <= 1'b0;
      link_reset <= 1'b0;
      up_reset <= 1'b0;
      rtt_clear_p <= 1'b0;
      fault_clear_p <= 1'b0;
      lat_clear_p <= 1'b0;
      flywheel_len <= 16'd7500;
      flywheel_margin <= 16'd75;
      launch_delay <= 16'd135;
      turnaround <= 16'd150;
      timeout <= 16'd600;
      arrive <= 16'd150;
      health_up <= 8'd15;
      health_down <= 8'd5;
      link_en <= '1;
      trip_mask <= 32'h0;
    end else begin
      rtt_clear_p <= 1'b0;
      fault_clear_p <= 1'b0;
      lat_clear_p <= 1'b0;
      if (write_ctrl_q) begin
        run <= wdata_q[0];
        clk_sel <= wdata_q[1];
        trip_en <= wdata_q[2];
        link_reset <= wdata_q[3];
        up_reset <= wdata_q[4];
        rtt_clear_p <= wdata_q[8];
        fault_clear_p <= wdata_q[9];
        lat_clear_p <= wdata_q[10];
      end
      if (write_timing0_q) begin
        flywheel_len <= wdata_q[15:0];
        flywheel_margin <= wdata_q[31:16];
        launch_delay <= wdata_q[47:32];
        turnaround <= wdata_q[63:48];
      end
      if (write_timing1_q) begin
        timeout <= wdata_q[15:0];
        arrive <= wdata_q[31:16];
        health_up <= wdata_q[39:32];
        health_down <= wdata_q[47:40];
      end
      if (write_link_en_q) begin
        link_en <= wdata_q[LINKS-1:0];
      end
      if (write_trip_mask_q) begin
        trip_mask <= wdata_q[31:0];
      end
    end
  end

  // pick each unit group's field of the selected register
  assign link_en_word = 32'(link_en);

  always_comb begin
    config_word = 64'h0;
    if (read_select_q[REG_ID]) begin
      config_word = {ID_CODE, 32'h0, VERSION, 2'b00, 6'(LINKS)};
    end
    if (read_select_q[REG_CTRL]) begin
      config_word = {59'h0, up_reset, link_reset, trip_en, clk_sel, run};
    end
    if (read_select_q[REG_STATUS]) begin
      config_word = {62'h0, clk_b_active, 1'b0};
    end
    if (read_select_q[REG_TIMING0]) begin
      config_word = {turnaround, launch_delay, flywheel_margin, flywheel_len};
    end
    if (read_select_q[REG_TIMING1]) begin
      config_word = {16'h0, health_down, health_up, arrive, timeout};
    end
    if (read_select_q[REG_LINK_EN]) begin
      config_word = {32'h0, link_en_word};
    end
    if (read_select_q[REG_TRIP_MASK]) begin
      config_word = {32'h0, trip_mask};
    end
  end

  always_comb begin
    sched_word = 64'h0;
    if (read_select_q[REG_STATUS]) begin
      sched_word = {32'h0, last_seq, 8'h0, cycle, 7'h0, idle};
    end
    if (read_select_q[REG_COUNT0]) begin
      sched_word = {flywheel_starts, blocks_dropped, blocks_accepted, cycles_started};
    end
  end

  always_comb begin
    gather_word = 64'h0;
    if (read_select_q[REG_STATUS]) begin
      gather_word = {40'h0, frozen_cycle, 12'h0, frozen, tripped, 2'b00};
    end
    if (read_select_q[REG_COUNT1]) begin
      gather_word = {24'h0, lat_max, 32'h0};
    end
    if (read_select_q[REG_ARM]) begin
      gather_word = {fault_mask, arm_count, arm_sum};
    end
  end

  assign uplink_word = read_select_q[REG_COUNT1] ? {records_sent, bad_blocks} : 32'h0;

  // register each group's field, then merge the groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_config_q <= 64'h0;
      read_sched_q <= 64'h0;
      read_gather_q <= 64'h0;
      read_uplink_q <= 32'h0;
      read_link_up_q <= '0;
      read_rtt_valid_q <= '0;
    end else begin
      read_config_q <= config_word;
      read_sched_q <= sched_word;
      read_gather_q <= gather_word;
      read_uplink_q <= uplink_word;
      read_link_up_q <= read_select_q[REG_LINK_STATE] ? link_up : '0;
      read_rtt_valid_q <= read_select_q[REG_LINK_STATE] ? rtt_valid : '0;
    end
  end

  assign read_word = read_config_q | read_sched_q | read_gather_q | {32'h0, read_uplink_q}
    | {32'(read_rtt_valid_q), 32'(read_link_up_q)};

endmodule
