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

  typedef enum logic [1:0] {
    S_IDLE,
    S_DECODE,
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
  logic        reg_write;
  logic [63:0] reg_rdata;
  logic [31:0] link_en_word;
  logic [31:0] link_up_word;
  logic [31:0] rtt_valid_word;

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
          ack_rdata <= 64'h0;
          if (reg_hit) begin
            ack_rdata <= we_q ? 64'h0 : reg_rdata;
            state_q <= S_ANSWER;
          end else if (mem_hit) begin
            mem_req <= 1'b1;
            state_q <= S_WAIT;
          end else begin
            state_q <= S_ANSWER;
          end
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

  assign reg_write = (state_q == S_DECODE) & reg_hit & we_q;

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
      if (reg_write) begin
        case (word_q[7:0])
          REG_CTRL: begin
            run <= wdata_q[0];
            clk_sel <= wdata_q[1];
            trip_en <= wdata_q[2];
            link_reset <= wdata_q[3];
            up_reset <= wdata_q[4];
            rtt_clear_p <= wdata_q[8];
            fault_clear_p <= wdata_q[9];
            lat_clear_p <= wdata_q[10];
          end
          REG_TIMING0: begin
            flywheel_len <= wdata_q[15:0];
            flywheel_margin <= wdata_q[31:16];
            launch_delay <= wdata_q[47:32];
            turnaround <= wdata_q[63:48];
          end
          REG_TIMING1: begin
            timeout <= wdata_q[15:0];
            arrive <= wdata_q[31:16];
            health_up <= wdata_q[39:32];
            health_down <= wdata_q[47:40];
          end
          REG_LINK_EN: begin
            link_en <= wdata_q[LINKS-1:0];
          end
          REG_TRIP_MASK: begin
            trip_mask <= wdata_q[31:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // widen the per-link fields
  assign link_en_word = 32'(link_en);
  assign link_up_word = 32'(link_up);
  assign rtt_valid_word = 32'(rtt_valid);

  // select the read word
  always_comb begin
    reg_rdata = 64'h0;
    case (word_q[7:0])
      REG_ID: begin
        reg_rdata = {ID_CODE, 32'h0, VERSION, 2'b00, 6'(LINKS)};
      end
      REG_CTRL: begin
        reg_rdata = {59'h0, up_reset, link_reset, trip_en, clk_sel, run};
      end
      REG_STATUS: begin
        reg_rdata = {32'h0, last_seq, frozen_cycle, cycle, 4'h0, frozen, tripped, clk_b_active, idle};
      end
      REG_TIMING0: begin
        reg_rdata = {turnaround, launch_delay, flywheel_margin, flywheel_len};
      end
      REG_TIMING1: begin
        reg_rdata = {16'h0, health_down, health_up, arrive, timeout};
      end
      REG_LINK_EN: begin
        reg_rdata = {32'h0, link_en_word};
      end
      REG_LINK_STATE: begin
        reg_rdata = {rtt_valid_word, link_up_word};
      end
      REG_COUNT0: begin
        reg_rdata = {flywheel_starts, blocks_dropped, blocks_accepted, cycles_started};
      end
      REG_COUNT1: begin
        reg_rdata = {24'h0, lat_max, records_sent, bad_blocks};
      end
      REG_ARM: begin
        reg_rdata = {fault_mask, arm_count, arm_sum};
      end
      REG_TRIP_MASK: begin
        reg_rdata = {32'h0, trip_mask};
      end
      default: begin
        reg_rdata = 64'h0;
      end
    endcase
  end

endmodule
