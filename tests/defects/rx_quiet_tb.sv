// Quiet-line end of a status frame

`timescale 1ns / 1ps

module rx_quiet_tb;
  import vbi_tb_pkg::*;

  parameter int LINKS = 24;

  // Chip pins
  logic        clk_a;
  logic        clk_b;
  logic        rst_n;
  wire  [31:0] lnk_tx;
  wire  [31:0] lnk_rx;
  wire         up_clk;
  wire  [3:0]  up_rx_d;
  wire         up_rx_v;
  wire         up_tx_clk;
  wire  [3:0]  up_tx_d;
  wire         up_tx_v;
  wire         spi_clk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         fault_n;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  wire  [1:0]  scan_out;

  petrolina_vbi #(.LINKS(LINKS)) dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .rst_n     (rst_n),
    .lnk_rx    (lnk_rx[LINKS-1:0]),
    .lnk_tx    (lnk_tx[LINKS-1:0]),
    .up_clk    (up_clk),
    .up_rx_d   (up_rx_d),
    .up_rx_v   (up_rx_v),
    .up_tx_clk (up_tx_clk),
    .up_tx_d   (up_tx_d),
    .up_tx_v   (up_tx_v),
    .spi_clk   (spi_clk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .fault_n   (fault_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  localparam real CLK_A_NS = 5.555;
  localparam int  CLK_A_PS = 5555;
  localparam int  CLK_B_PS = 8333;
  localparam real TURNAROUND_NS = 1000.0;
  localparam real RECORD_LIMIT_US = 80.0;
  localparam real CYCLE_LIMIT_NS = 50000.0;
  localparam real WATCHDOG_US = 3000.0;
  localparam int  FIRST_BIT = 17;
  localparam int  LAST_BIT = 36;
  localparam int  CUT_BIT = 80;

  // Case kinds
  localparam int MEASURE = 0;
  localparam int NO_REPLY = 1;
  localparam int CRC_ERROR = 2;
  localparam int CODE_ERROR = 3;
  localparam int CUT_AFTER_ONE = 4;
  localparam int CUT_AFTER_ZERO = 5;

  // Register values of mode A at 180 MHz
  localparam int FLYWHEEL_LEN = 9000;
  localparam int FLYWHEEL_MARGIN = 90;
  localparam int LAUNCH_DELAY = 135;
  localparam int TURNAROUND = 180;
  localparam int TIMEOUT = 720;
  localparam int ARRIVE = 180;

  int seed;
  int links;
  int errors;
  int last_link;

  // Submodule settings and logs, sized for 32 links
  logic              active [MODULES];
  int                chip_ps;
  int                fiber_ps [MODULES];
  logic [3:0]        plan0 [MODULES];
  logic [3:0]        plan1 [MODULES];
  logic [127:0]      status_in [MODULES];
  int                cmd_count [MODULES];
  int                cmd_bad [MODULES];
  logic [7:0][63:0]  cmd_log [MODULES];
  logic [7:0][63:0]  cmd_end_ps [MODULES];
  int                chip_measured_ps [MODULES];
  int                reply_count [MODULES];
  wire  [31:0]       model_rx;
  logic [31:0]       drive_rx;

  logic up_clock_on;
  logic up_listen;

  logic [127:0] cal_cases [MODULES];
  logic [255:0] frame_cases [MODULES * FRAME_SETS];

  // Expected state of the chip
  logic [7:0]  next_cycle;
  logic [7:0]  next_seq;
  logic [63:0] block_cmd [MODULES];
  logic [31:0] link_en;

  // The running case and the attempt-0 frame that the testbench drives for it
  int          case_id;
  int          cmd_snap [MODULES];
  int          bad_snap [MODULES];
  int          rec_snap;
  bit          frame_sent;
  realtime     frame_end_ns;
  realtime     frame_edge_ns;
  realtime     frame_mid_ns;

  // Link record still to be read from the finished bank
  bit          record_pending;
  int          record_link;
  logic [7:0]  record_cycle;
  bit          record_retried;
  int          record_crc;

  // Results
  real         timeout_delay [2];
  real         crc_delay [2];
  real         cut_delay [2][2];
  real         gap_min_ns;
  real         gap_max_ns;
  int          code_cases;
  int          retries_gathered;
  int          retries_lost;
  int          records_wrong;
  real         cycle_max_ns;

  genvar gi;

  // Submodules, whose return line the testbench can also drive
  generate
    for (gi = 0; gi < MODULES; gi++) begin : g_sub
      submodule_model #(.INDEX(gi)) u_sub (
        .tx_pin           (lnk_tx[gi]),
        .rx_pin           (model_rx[gi]),
        .active           (active[gi]),
        .chip_ps          (chip_ps),
        .fiber_ps         (fiber_ps[gi]),
        .turn_error_ps    (0),
        .late_ps          (0),
        .extra_gap_ps     (500000),
        .ppm              (0),
        .plan0            (plan0[gi]),
        .plan1            (plan1[gi]),
        .status_in        (status_in[gi]),
        .cmd_count        (cmd_count[gi]),
        .cmd_bad          (cmd_bad[gi]),
        .cmd_log          (cmd_log[gi]),
        .cmd_end_ps       (cmd_end_ps[gi]),
        .chip_measured_ps (chip_measured_ps[gi]),
        .reply_count      (reply_count[gi])
      );
    end
  endgenerate

  assign lnk_rx = model_rx | drive_rx;

  arm_model u_arm (
    .up_clk    (up_clk),
    .up_rx_d   (up_rx_d),
    .up_rx_v   (up_rx_v),
    .up_tx_clk (up_tx_clk),
    .up_tx_d   (up_tx_d),
    .up_tx_v   (up_tx_v),
    .clock_on  (up_clock_on),
    .ppm       (0),
    .drive_ps  (2500),
    .listen    (up_listen)
  );

  spi_master u_spi (
    .spi_clk  (spi_clk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  task automatic note(input string message);
    $display("%0.3f us: rx_quiet: %s", now_us(), message);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%0.3f us: ERROR rx_quiet: %s", now_us(), message);
  endtask

  task automatic finish_run();
    if (u_spi.gap_errors != 0)
      fail($sformatf("spi_miso was not 0 in %0d frames outside the data field", u_spi.gap_errors));
    if (u_arm.rec_unknown != 0)
      fail($sformatf("%0d unknown nibbles or valid levels on the upstream transmit pins", u_arm.rec_unknown));
    if (errors == 0) begin
      note("every case passed");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("rx_quiet: %0d errors", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------- SPI access

  task automatic reg_write(input logic [11:0] word, input logic [63:0] data);
    u_spi.write({REGION_REGS, word}, data);
  endtask

  task automatic reg_read(input logic [11:0] word, output logic [63:0] data);
    logic ready;
    u_spi.read({REGION_REGS, word}, data, ready);
    if (ready !== 1'b1)
      fail($sformatf("register %03h read without ready", word));
  endtask

  // Check the link record of a finished cycle, from the bank of that cycle
  task automatic check_link_record();
    logic [63:0] data;
    logic ready;
    u_spi.read(spi_address(record_cycle[0] ? REGION_BANK1 : REGION_BANK0, 8'h80 + record_link), data, ready);
    note($sformatf("cycle %0d, link %0d record: retried %0d, crc %0d, dropped %0d", record_cycle, record_link,
                   data[39], data[36:32], data[28:24]));
    if (ready !== 1'b1)
      fail($sformatf("cycle %0d: link record %0d read without ready", record_cycle, record_link));
    else if (data[39] !== record_retried || data[36:32] !== record_crc[4:0] || data[28:24] !== 5'd0
             || data[0] !== 1'b1)
      fail($sformatf("cycle %0d: link %0d record %h (retried %0d, crc %0d, dropped %0d, rtt_valid %0d), expected retried %0d, crc %0d, dropped 0, rtt_valid 1",
                     record_cycle, record_link, data, data[39], data[36:32], data[28:24], data[0], record_retried,
                     record_crc));
    if (ready === 1'b1 && (data[39] !== record_retried || data[36:32] !== record_crc[4:0] || data[28:24] !== 5'd0))
      records_wrong++;
    record_pending = 1'b0;
  endtask

  // ---------------------------------------------------------------- attempt-0 frame

  // Drive the attempt-0 status frame of link m on time, with a code error at line bit
  // position or cut after it. A code error sends bits position and position + 1 as four
  // chips at 1 after a 0 and before a 1, so that the line toggles all through it. The
  // frame starts shift_ns late, which moves its transitions against the sampling edges.
  // Up to position 25 the forced bits can spoil the cycle or attempt echo, which changes
  // nothing, because the code error already spoils the frame.
  task automatic send_frame(input int m, input int kind, input int position, input logic [127:0] payload,
                            input real shift_ns);
    logic [159:0] frame;
    logic [319:0] line;
    int my_case;
    int chips;
    int edge_chip;
    real chip_ns;
    real start_ns;

    my_case = case_id;
    frame = status_frame(payload);
    if (kind == CRC_ERROR) begin
      frame[0] = ~frame[0];
    end else if (kind == CODE_ERROR) begin
      frame[159 - (position - 1)] = 1'b0;
      frame[159 - (position + 2)] = 1'b1;
    end else begin
      frame[159 - position] = (kind == CUT_AFTER_ONE);
    end
    for (int j = 0; j < STATUS_BITS; j++) begin
      line[2 * j] = ~frame[159 - j];
      line[2 * j + 1] = frame[159 - j];
    end
    chips = 2 * STATUS_BITS;
    if (kind == CODE_ERROR)
      line[2 * position +: 4] = 4'b1111;
    else if (kind != CRC_ERROR)
      chips = 2 * (position + 1);

    // find the last transition, the fall to idle included
    edge_chip = 0;
    for (int c = 1; c <= chips; c++)
      if (line[c - 1] !== ((c == chips) ? 1'b0 : line[c]))
        edge_chip = c;

    // start as the submodule would, after the turnaround and both fiber delays
    wait (cmd_count[m] != cmd_snap[m] || case_id != my_case);
    if (case_id != my_case)
      return;
    chip_ns = chip_ps / 1000.0;
    start_ns = cmd_end_ps[m][cmd_snap[m] % 8] / 1000.0 + fiber_ps[m] / 1000.0 + TURNAROUND_NS + shift_ns;
    #(start_ns - $realtime);
    for (int c = 0; c < chips; c++) begin
      #(start_ns + c * chip_ns - $realtime);
      drive_rx[m] = line[c];
    end
    #(start_ns + chips * chip_ns - $realtime);
    drive_rx[m] = 1'b0;
    frame_end_ns = start_ns + chips * chip_ns;
    frame_edge_ns = start_ns + edge_chip * chip_ns;
    frame_mid_ns = start_ns + (chips - 1) * chip_ns;
    frame_sent = 1'b1;
  endtask

  // ---------------------------------------------------------------- one cycle

  // Run one control cycle of the given kind on link m (both test links for MEASURE) and
  // check its record, its command frames, the retry's timing and the link record
  task automatic run_case(input int m, input int kind, input int position);
    logic [31:0] expected [RECORD_WORDS];
    logic [63:0] word0 [MODULES];
    logic [127:0] payload;
    logic [31:0] crc;
    logic [23:0] arm_sum;
    logic [7:0]  count;
    logic [31:0] fault_mask;
    logic [7:0]  cycle;
    logic [7:0]  seq;
    logic [63:0] got_word;
    int          set;
    int          slot;
    int          wanted;
    int          got;
    int          mismatches;
    int          index;
    bit          word_bad;
    real         start_us;
    real         chip_ns;
    real         retry_first_ns;
    real         delay;
    real         cycle_ns;
    real         shift_ns;
    string       label;

    case_id++;
    set = case_id % FRAME_SETS;
    cycle = next_cycle;
    seq = next_seq;
    chip_ns = chip_ps / 1000.0;
    case (kind)
      MEASURE: label = "round trips measured";
      NO_REPLY: label = "no attempt-0 reply";
      CRC_ERROR: label = "CRC error";
      CODE_ERROR: label = $sformatf("code error at bit %0d", position);
      CUT_AFTER_ONE: label = $sformatf("frame cut after bit %0d, a 1", position);
      default: label = $sformatf("frame cut after bit %0d, a 0", position);
    endcase
    note($sformatf("cycle %0d, link %0d: %s", cycle, m, label));

    // set the replies
    for (int k = 0; k < MODULES; k++) begin
      status_in[k] = frame_cases[MODULES * set + k][255:128];
      plan0[k] = (kind == MEASURE) ? REPLY_GOOD : REPLY_NONE;
      plan1[k] = REPLY_GOOD;
      cmd_snap[k] = cmd_count[k];
      bad_snap[k] = cmd_bad[k];
    end
    rec_snap = u_arm.rec_count;
    frame_sent = 1'b0;
    if (kind >= CRC_ERROR) begin
      payload = status_in[m];
      payload[127:120] = cycle;
      payload[119] = 1'b0;
      payload[11:0] = 12'b1010_1010_1011;
      if (kind == CODE_ERROR)
        shift_ns = ((position - FIRST_BIT) % 5) * CLK_A_NS / 5.0;
      else
        shift_ns = (m == 0) ? 0.0 : CLK_A_NS / 2.0;
      fork
        send_frame(m, kind, position, payload, shift_ns);
      join_none
    end

    // send the block, then read the last cycle's link record while this one runs
    for (int k = 0; k < MODULES; k++) begin
      block_cmd[k] = {$urandom, $urandom};
      u_arm.block_cmd[k] = block_cmd[k];
    end
    next_seq++;
    u_arm.send_block(seq, 0);
    if (record_pending)
      check_link_record();

    // wait for the record
    start_us = now_us();
    while (u_arm.rec_count == rec_snap && now_us() - start_us < RECORD_LIMIT_US)
      #(100.0);
    next_cycle++;
    if (u_arm.rec_count == rec_snap) begin
      fail($sformatf("cycle %0d: no status record within %0.0f us", cycle, RECORD_LIMIT_US));
      return;
    end
    if (u_arm.rec_count != rec_snap + 1)
      fail($sformatf("cycle %0d: %0d records where one was expected", cycle, u_arm.rec_count - rec_snap));
    slot = rec_snap % 16;

    // expected record: the enabled links gathered, the others with the no-reply word
    arm_sum = '0;
    count = '0;
    fault_mask = '0;
    for (int k = 0; k < MODULES; k++) begin
      if (k >= links) begin
        word0[k] = '0;
      end else if (link_en[k]) begin
        word0[k] = processed_word(frame_cases[MODULES * set + k][127:64], cycle, kind != MEASURE);
        arm_sum += {8'h0, word0[k][47:32]};
        count++;
        if (word0[k][61:58] != 4'h0)
          fault_mask[k] = 1'b1;
      end else begin
        word0[k] = no_reply_word(cycle);
      end
    end
    expected[0] = {RECORD_TYPE, cycle, seq, 8'h00};
    expected[1] = {count, arm_sum};
    expected[2] = fault_mask;
    for (int k = 0; k < MODULES; k++) begin
      expected[3 + 2 * k] = word0[k][63:32];
      expected[4 + 2 * k] = word0[k][31:0];
    end
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < RECORD_WORDS - 1; w++)
      crc = crc32_word(crc, expected[w]);
    expected[RECORD_WORDS - 1] = crc;

    // judge the retried link's word apart, then the rest of the record
    got_word = {u_arm.rec_words[slot][3 + 2 * m], u_arm.rec_words[slot][4 + 2 * m]};
    word_bad = (kind != MEASURE) && (got_word !== word0[m]);
    if (kind != MEASURE) begin
      if (!word_bad)
        retries_gathered++;
      else if (got_word === no_reply_word(cycle)) begin
        retries_lost++;
        fail($sformatf("good retry reply lost on link %0d, cycle %0d (%s): no-reply word in the record",
                       m, cycle, label));
      end else
        fail($sformatf("cycle %0d: link %0d word %h, expected the retry's %h", cycle, m, got_word, word0[m]));
    end
    if (u_arm.rec_length[slot] != 8 * RECORD_WORDS)
      fail($sformatf("cycle %0d: record of %0d nibbles", cycle, u_arm.rec_length[slot]));

    // A wrong word of the link also spoils the count, sum, fault mask and CRC, so
    // those are left out once it is reported.
    mismatches = 0;
    for (int w = 0; w < RECORD_WORDS; w++) begin
      if (word_bad && (w == 1 || w == 2 || w == 3 + 2 * m || w == 4 + 2 * m || w == RECORD_WORDS - 1))
        continue;
      if (u_arm.rec_words[slot][w] !== expected[w]) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("cycle %0d: record word %0d is %h, expected %h", cycle, w, u_arm.rec_words[slot][w],
                         expected[w]));
      end
    end

    // keep the cycle within its limit from block to record
    cycle_ns = (u_arm.rec_end_ps[slot] - u_arm.block_start_ps) / 1000.0;
    if (cycle_ns > cycle_max_ns)
      cycle_max_ns = cycle_ns;
    if (cycle_ns > CYCLE_LIMIT_NS)
      fail($sformatf("cycle %0d: %0.0f ns from block to record, over %0.0f ns", cycle, cycle_ns, CYCLE_LIMIT_NS));

    // one command frame per attempt on each enabled link
    for (int k = 0; k < links; k++) begin
      wanted = !link_en[k] ? 0 : (kind == MEASURE) ? 1 : 2;
      got = cmd_count[k] - cmd_snap[k];
      if (cmd_bad[k] != bad_snap[k])
        fail($sformatf("cycle %0d: link %0d sent %0d malformed command frames", cycle, k, cmd_bad[k] - bad_snap[k]));
      if (got != wanted) begin
        fail($sformatf("cycle %0d: link %0d received %0d command frames, expected %0d", cycle, k, got, wanted));
        continue;
      end
      for (int a = 0; a < wanted; a++)
        if (cmd_log[k][(cmd_snap[k] + a) % 8] !== command_payload(cycle, a[0], 1'b0, k, block_cmd[k][47:0]))
          fail($sformatf("cycle %0d: link %0d attempt %0d command %h", cycle, k, a, cmd_log[k][(cmd_snap[k] + a) % 8]));
    end

    // time the retry's first chip at lnk_tx against the attempt-0 frame at lnk_rx
    index = (m == 0) ? 0 : 1;
    if (kind != MEASURE && cmd_count[m] - cmd_snap[m] == 2) begin
      retry_first_ns = cmd_end_ps[m][(cmd_snap[m] + 1) % 8] / 1000.0 - fiber_ps[m] / 1000.0
                       - 2.0 * COMMAND_BITS * chip_ns;
      if (kind == NO_REPLY) begin
        // window open, at the end of the attempt-0 command at the pin, to the retry
        delay = (retry_first_ns - (cmd_end_ps[m][cmd_snap[m] % 8] / 1000.0 - fiber_ps[m] / 1000.0)) / CLK_A_NS;
        timeout_delay[index] = delay - TIMEOUT;
        note($sformatf("retry leaves %0.1f cycles after the window's %0d", delay, TIMEOUT));
      end else if (!frame_sent) begin
        fail($sformatf("cycle %0d: attempt-0 frame of link %0d was not sent", cycle, m));
      end else if (kind == CRC_ERROR) begin
        // a full frame ends on the mid-bit transition of its 144th bit after sync
        crc_delay[index] = (retry_first_ns - frame_mid_ns) / CLK_A_NS;
        note($sformatf("retry leaves %0.1f cycles after the last mid-bit transition", crc_delay[index]));
      end else if (kind == CODE_ERROR) begin
        delay = retry_first_ns - frame_end_ns;
        code_cases++;
        if (code_cases == 1 || delay < gap_min_ns)
          gap_min_ns = delay;
        if (code_cases == 1 || delay > gap_max_ns)
          gap_max_ns = delay;
        note($sformatf("retry leaves %0.1f cycles after the attempt-0 frame's last chip", delay / CLK_A_NS));
        if (delay <= 0.0)
          fail($sformatf("link %0d, code error at bit %0d: retry left %0.1f cycles before the attempt-0 frame ended",
                         m, position, -delay / CLK_A_NS));
      end else begin
        // cycles from the last transition to the end of the frame, beyond those of a
        // full frame from its last mid-bit transition
        delay = (retry_first_ns - frame_edge_ns) / CLK_A_NS - crc_delay[index];
        cut_delay[index][kind == CUT_AFTER_ONE] = delay;
        note($sformatf("retry leaves %0.1f cycles after the last transition, %0.1f later than after a full frame",
                       (retry_first_ns - frame_edge_ns) / CLK_A_NS, delay));
      end
    end

    record_pending = 1'b1;
    record_link = m;
    record_cycle = cycle;
    record_retried = (kind != MEASURE);
    record_crc = (kind >= CRC_ERROR) ? 1 : 0;
  endtask

  // A cut frame must end 15 samples after its last transition, whether that was a
  // mid-bit transition or a bit boundary. It is timed against a full frame, whose end
  // on its last mid-bit transition takes one register stage more than a quiet end, so
  // 15 samples show as 14 cycles. Up to 16 is allowed for a count that starts later.
  task automatic check_cut(input int m, input int index);
    for (int one = 0; one < 2; one++)
      if (cut_delay[index][one] < 0.0)
        fail($sformatf("link %0d, frame cut after a %0d: no retry timed", m, one));
      else if (cut_delay[index][one] < 13.5 || cut_delay[index][one] > 16.5)
        fail($sformatf("link %0d, frame cut after a %0d: ends %0.1f cycles later after its last transition than a full frame, expected 14 to 16",
                       m, one, cut_delay[index][one]));
    if (cut_delay[index][1] - cut_delay[index][0] > 0.5 || cut_delay[index][0] - cut_delay[index][1] > 0.5)
      fail($sformatf("link %0d: a frame cut after a 1 ends %0.1f cycles after its last transition, after a 0 %0.1f",
                     m, cut_delay[index][1], cut_delay[index][0]));
  endtask

  // ---------------------------------------------------------------- test

  task automatic run_test();
    logic [63:0] data;
    int m;

    // identify the chip
    reg_read(REG_ID, data);
    links = int'(data[5:0]);
    note($sformatf("ID %h: LINKS %0d", data, links));
    if (data[63:48] !== 16'h5642 || links != LINKS) begin
      fail($sformatf("ID %h does not give LINKS %0d", data, LINKS));
      finish_run();
    end
    last_link = links - 1;
    for (int k = 0; k < MODULES; k++)
      active[k] = (k < links);
    up_listen = 1'b1;

    // load the timing, the calibration of the two test links and LINK_EN
    reg_write(REG_TIMING0, {TURNAROUND[15:0], LAUNCH_DELAY[15:0], FLYWHEEL_MARGIN[15:0], FLYWHEEL_LEN[15:0]});
    reg_write(REG_TIMING1, {16'h0, 8'd2, 8'd1, ARRIVE[15:0], TIMEOUT[15:0]});
    foreach (cal_cases[k]) begin
      if (k == 0 || k == last_link) begin
        u_spi.write(spi_address(REGION_CAL, 2 * k), cal_cases[k][127:64]);
        u_spi.write(spi_address(REGION_CAL, 2 * k + 1), cal_cases[k][63:0]);
      end
    end
    link_en = (32'h1 << 0) | (32'h1 << last_link);
    reg_write(REG_LINK_EN, {32'h0, link_en});
    reg_read(REG_STATUS, data);
    next_cycle = data[15:8] + 8'd1;
    reg_write(REG_CTRL, 64'h1 << CTRL_RUN);

    run_case(0, MEASURE, 0);

    // time the retry after a timeout, a full frame and two cut frames, then sweep the
    // code error, on each test link alone
    for (int pass = 0; pass < 2; pass++) begin
      m = (pass == 0) ? 0 : last_link;
      link_en = 32'h1 << m;
      reg_write(REG_LINK_EN, {32'h0, link_en});
      run_case(m, NO_REPLY, 0);
      run_case(m, CRC_ERROR, 0);
      run_case(m, CUT_AFTER_ONE, CUT_BIT);
      run_case(m, CUT_AFTER_ZERO, CUT_BIT);
      check_cut(m, pass);
      for (int b = FIRST_BIT; b <= LAST_BIT; b++)
        run_case(m, CODE_ERROR, b);
    end
    if (record_pending)
      check_link_record();

    $display("FIGURE code_error_cases %0d", code_cases);
    $display("FIGURE retries_gathered %0d", retries_gathered);
    $display("FIGURE retries_lost %0d", retries_lost);
    $display("FIGURE link_records_wrong %0d", records_wrong);
    $display("FIGURE cycle_max_ns %0.0f", cycle_max_ns);
    $display("FIGURE retry_after_frame_min_ns %0.3f", gap_min_ns);
    $display("FIGURE retry_after_frame_max_ns %0.3f", gap_max_ns);
    $display("FIGURE retry_after_window_cycles %0.1f", timeout_delay[0]);
    $display("FIGURE retry_after_last_bit_cycles %0.1f", crc_delay[0]);
    for (int pass = 0; pass < 2; pass++) begin
      $display("FIGURE cut_after_one_end_cycles_link%0d %0.1f", pass ? last_link : 0, cut_delay[pass][1]);
      $display("FIGURE cut_after_zero_end_cycles_link%0d %0.1f", pass ? last_link : 0, cut_delay[pass][0]);
    end
  endtask

  // ---------------------------------------------------------------- clocks and reset

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", WATCHDOG_US));
    finish_run();
  end

  initial begin
    real phase_a;
    real phase_b;

    clk_a = 1'b0;
    clk_b = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    up_clock_on = 1'b0;
    up_listen = 1'b0;
    errors = 0;
    links = 0;
    case_id = 0;
    next_seq = 8'h10;
    link_en = '0;
    drive_rx = '0;
    record_pending = 1'b0;
    code_cases = 0;
    retries_gathered = 0;
    retries_lost = 0;
    records_wrong = 0;
    cycle_max_ns = 0.0;
    gap_min_ns = 0.0;
    gap_max_ns = 0.0;
    timeout_delay = '{0.0, 0.0};
    crc_delay = '{0.0, 0.0};
    cut_delay = '{'{-1.0, -1.0}, '{-1.0, -1.0}};
    chip_ps = 3 * CLK_A_PS;
    for (int k = 0; k < MODULES; k++) begin
      active[k] = 1'b0;
      fiber_ps[k] = 1000000;
      plan0[k] = REPLY_GOOD;
      plan1[k] = REPLY_GOOD;
      status_in[k] = '0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh("tests/cases/cal_cases.hex", cal_cases);
    $readmemh("tests/cases/frame_cases.hex", frame_cases);
    note($sformatf("seed %0d, clk_a %0.3f ns, LINKS %0d", seed, CLK_A_NS, LINKS));

    // reset before the clocks run, while spi_cs_n is still low
    #(1.0);
    rst_n = 1'b0;
    #(2.0);
    phase_a = ($urandom % 1000) * CLK_A_PS / 1.0e6;
    phase_b = ($urandom % 1000) * CLK_B_PS / 1.0e6;
    fork
      begin
        #(phase_a);
        forever begin
          #((CLK_A_PS - CLK_A_PS / 2) / 1000.0) clk_a = 1'b1;
          #((CLK_A_PS / 2) / 1000.0) clk_a = 1'b0;
        end
      end
      begin
        #(phase_b);
        forever begin
          #((CLK_B_PS - CLK_B_PS / 2) / 1000.0) clk_b = 1'b1;
          #((CLK_B_PS / 2) / 1000.0) clk_b = 1'b0;
        end
      end
    join_none
    up_clock_on = 1'b1;
    #(100.0);
    rst_n = 1'b1;
    #(40.0);

    run_test();
    finish_run();
  end

endmodule
