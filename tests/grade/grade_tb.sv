// Mode A workload of the 180 MHz grade

`timescale 1ns / 1ps

module grade_tb;
  import vbi_tb_pkg::*;

  // Chip pins
  logic        clk_a;
  logic        clk_b;
  logic        rst_n;
  wire  [31:0] lnk_tx;
  logic [31:0] lnk_rx;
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

  petrolina_vbi dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .rst_n     (rst_n),
    .lnk_rx    (lnk_rx),
    .lnk_tx    (lnk_tx),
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

  localparam real    CLK_A_NS = 5.555;
  localparam real    CLK_B_NS = 8.333;
  localparam int     CLK_A_PS = 5555;
  localparam int     CLK_B_PS = 8333;
  localparam longint CYCLE_LIMIT_NS = 50000;
  localparam longint FLYWHEEL_NS = 50500;
  localparam longint ARRIVE_NS = 1000;
  localparam int     LATENCY_LIMIT = 12;
  localparam real    WATCHDOG_US = 1500.0;

  // Register values of mode A at 180 MHz. A plusarg of the field's name replaces one.
  int flywheel_len;
  int flywheel_margin;
  int launch_delay;
  int turnaround;
  int timeout;
  int arrive;

  // Run settings
  int    seed;
  int    links;
  int    errors;
  string vcd_file;
  int    vcd_depth;

  // Submodule settings and logs, sized for 32 links
  logic              active [MODULES];
  int                chip_ps;
  int                fiber_ps [MODULES];
  int                turn_error_ps [MODULES];
  int                late_ps [MODULES];
  int                extra_gap_ps [MODULES];
  logic [3:0]        plan0 [MODULES];
  logic [3:0]        plan1 [MODULES];
  logic [127:0]      status_in [MODULES];
  int                cmd_count [MODULES];
  int                cmd_bad [MODULES];
  logic [7:0][63:0]  cmd_log [MODULES];
  logic [7:0][63:0]  cmd_end_ps [MODULES];
  int                chip_measured_ps [MODULES];
  int                reply_count [MODULES];

  logic up_clock_on;
  logic up_listen;

  // Vectors from the reference model
  logic [127:0]  cal_cases [MODULES];
  logic [255:0]  frame_cases [MODULES * FRAME_SETS];
  logic [151:0]  crc16_cases [16];
  logic [2183:0] crc32_cases [5];

  // Expected state of the chip
  logic [7:0]  next_cycle;
  logic [7:0]  next_seq;
  logic [63:0] pending_cmd [MODULES];
  logic [7:0]  pending_seq;
  logic [63:0] good_cmd [MODULES];
  logic [7:0]  good_seq;
  bit          rtt_ok [MODULES];
  logic [63:0] ctrl_value;
  logic [31:0] link_en;

  // Snapshot taken before each cycle, and the cycle's results
  int          frame_set;
  int          cmd_snap [MODULES];
  int          bad_snap [MODULES];
  int          rec_snap;
  logic [7:0]  last_cycle;
  logic [63:0] last_word0 [MODULES];
  longint      last_cycle_ns;
  int          records_checked;
  bit          background;

  // Edge checks of lnk_tx, filled by the processes below
  realtime     rise_a_ns;
  realtime     rise_b_ns;
  logic [31:0] tx_last;
  int          tx_edge_errors;
  int          tx_edge_first_link;
  realtime     tx_edge_first_ns;

  genvar gi;

  // Submodules, one per fiber
  generate
    for (gi = 0; gi < MODULES; gi++) begin : g_sub
      submodule_model #(.INDEX(gi)) u_sub (
        .tx_pin           (lnk_tx[gi]),
        .rx_pin           (lnk_rx[gi]),
        .active           (active[gi]),
        .chip_ps          (chip_ps),
        .fiber_ps         (fiber_ps[gi]),
        .turn_error_ps    (turn_error_ps[gi]),
        .late_ps          (late_ps[gi]),
        .extra_gap_ps     (extra_gap_ps[gi]),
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

  // ---------------------------------------------------------------- reporting

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%0.3f us: ERROR %s", now_us(), message);
  endtask

  task automatic note(input string message);
    $display("%0.3f us: grade: %s", now_us(), message);
  endtask

  task automatic finish_run();
    for (int m = 0; m < MODULES; m++)
      if (cmd_bad[m] != bad_snap[m] && active[m] === 1'b1)
        fail($sformatf("link %0d: %0d malformed command frames", m, cmd_bad[m] - bad_snap[m]));
    if (u_spi.gap_errors != 0)
      fail($sformatf("spi_miso was not 0 in %0d frames outside the data field", u_spi.gap_errors));
    if (tx_edge_errors != 0)
      fail($sformatf("%0d lnk_tx edges away from a clock edge, the first on lnk_tx[%0d] at %0.3f us",
                     tx_edge_errors, tx_edge_first_link, tx_edge_first_ns / 1000.0));
    if (u_arm.rec_unknown != 0)
      fail($sformatf("%0d unknown nibbles or valid levels on the upstream transmit pins", u_arm.rec_unknown));
    $display("FIGURE records_checked %0d", records_checked);
    if (errors == 0) begin
      note($sformatf("%0d status records checked without errors", records_checked));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("grade workload: %0d errors", errors);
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

  task automatic ctrl_write(input logic [63:0] pulses);
    reg_write(REG_CTRL, ctrl_value | pulses);
  endtask

  task automatic ctrl_set(input int bit_index, input logic value);
    ctrl_value[bit_index] = value;
    ctrl_write(64'h0);
  endtask

  // Keep the SPI port busy with register reads while traffic runs
  task automatic spi_background();
    logic [63:0] data;
    int k;
    k = 0;
    while (background) begin
      case (k % 4)
        0: begin
          reg_read(REG_ID, data);
          if (data[63:48] !== 16'h5642 || data[5:0] !== links[5:0])
            fail($sformatf("ID reads %h during traffic", data));
        end
        1: reg_read(REG_STATUS, data);
        2: reg_read(REG_COUNT0, data);
        default: reg_read(REG_ARM, data);
      endcase
      k++;
    end
  endtask

  task automatic background_stop();
    background = 1'b0;
    wait (!u_spi.busy);
  endtask

  // ---------------------------------------------------------------- set-up

  task automatic load_vectors();
    logic [15:0] crc;
    logic [31:0] crc32;
    int words;

    $readmemh("tests/cases/cal_cases.hex", cal_cases);
    $readmemh("tests/cases/frame_cases.hex", frame_cases);
    $readmemh("tests/cases/crc16_cases.hex", crc16_cases);
    $readmemh("tests/cases/crc32_cases.hex", crc32_cases);

    // check the package's CRCs against the reference model
    for (int k = 0; k < 16; k++) begin
      crc = crc16(crc16_cases[k][143:16], int'(crc16_cases[k][151:144]));
      if ($isunknown(crc16_cases[k]) || crc !== crc16_cases[k][15:0])
        fail($sformatf("CRC-16 case %0d: %h against the reference %h", k, crc, crc16_cases[k][15:0]));
    end
    for (int k = 0; k < 5; k++) begin
      words = int'(crc32_cases[k][2183:2176]);
      crc32 = 32'hFFFF_FFFF;
      for (int w = 0; w < words; w++)
        crc32 = crc32_word(crc32, crc32_cases[k][2175 - 32 * w -: 32]);
      if ($isunknown(crc32_cases[k]) || crc32 !== crc32_cases[k][31:0])
        fail($sformatf("CRC-32 case %0d: %h against the reference %h", k, crc32, crc32_cases[k][31:0]));
    end
    for (int k = 0; k < MODULES * FRAME_SETS; k++)
      if ($isunknown(frame_cases[k]))
        fail($sformatf("frame case %0d is unknown", k));
  endtask

  task automatic read_settings();
    flywheel_len = 9000;
    flywheel_margin = 90;
    launch_delay = 135;
    turnaround = 180;
    timeout = 720;
    arrive = 180;
    void'($value$plusargs("flywheel_len=%d", flywheel_len));
    void'($value$plusargs("flywheel_margin=%d", flywheel_margin));
    void'($value$plusargs("launch_delay=%d", launch_delay));
    void'($value$plusargs("turnaround=%d", turnaround));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("arrive=%d", arrive));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "";
    if (!$value$plusargs("vcd_depth=%d", vcd_depth))
      vcd_depth = 0;
  endtask

  // Read ID and bring the models up on the links that exist
  task automatic identify();
    logic [63:0] id;
    reg_read(REG_ID, id);
    links = int'(id[5:0]);
    note($sformatf("ID %h: LINKS %0d", id, links));
    if (id[63:48] !== 16'h5642 || id[15:8] !== 8'h01 || links < 16 || links > 32) begin
      fail("ID register does not identify the chip");
      finish_run();
    end
    for (int m = 0; m < MODULES; m++)
      active[m] = (m < links);
    link_en = 32'hFFFF_FFFF >> (32 - links);
    up_listen = 1'b1;
  endtask

  // One good attempt sets link_up, and two failed ones in a row clear it
  task automatic write_timing();
    logic [63:0] timing0;
    logic [63:0] timing1;
    timing0 = {turnaround[15:0], launch_delay[15:0], flywheel_margin[15:0], flywheel_len[15:0]};
    timing1 = {16'h0, 8'd2, 8'd1, arrive[15:0], timeout[15:0]};
    note($sformatf("TIMING0 %h, TIMING1 %h", timing0, timing1));
    reg_write(REG_TIMING0, timing0);
    reg_write(REG_TIMING1, timing1);
  endtask

  task automatic load_calibration();
    note($sformatf("writing calibration of the enabled modules, LINK_EN %h", link_en));
    for (int m = 0; m < links; m++) begin
      u_spi.write(spi_address(REGION_CAL, 2 * m), cal_cases[m][127:64]);
      u_spi.write(spi_address(REGION_CAL, 2 * m + 1), cal_cases[m][63:0]);
    end
  endtask

  task automatic set_plans(input logic [3:0] first, input logic [3:0] second);
    for (int m = 0; m < MODULES; m++) begin
      plan0[m] = first;
      plan1[m] = second;
    end
  endtask

  // ---------------------------------------------------------------- control cycles

  task automatic prepare_cycle(input int set);
    frame_set = set;
    for (int m = 0; m < MODULES; m++) begin
      status_in[m] = frame_cases[MODULES * set + m][255:128];
      cmd_snap[m] = cmd_count[m];
      bad_snap[m] = cmd_bad[m];
    end
    rec_snap = u_arm.rec_count;
  endtask

  task automatic send_good_block();
    for (int m = 0; m < MODULES; m++) begin
      u_arm.block_cmd[m] = {$urandom, $urandom};
      pending_cmd[m] = u_arm.block_cmd[m];
    end
    pending_seq = next_seq;
    next_seq++;
    u_arm.send_block(pending_seq, 0);
  endtask

  // Outcome of a module in the cycle: 0 no reply, 1 attempt 0, 2 attempt 1
  function automatic int outcome(input int m);
    if (m >= links || !link_en[m])
      return 0;
    if (reply_accepted(plan0[m]))
      return 1;
    if (reply_accepted(plan1[m]))
      return 2;
    return 0;
  endfunction

  // Wait for the next record, then check it word by word and the cycle's command frames
  task automatic finish_cycle(input bit flywheel, input real limit_us);
    logic [31:0] expected [RECORD_WORDS];
    logic [31:0] crc;
    logic [63:0] word0;
    logic [63:0] payload;
    logic [23:0] arm_sum;
    logic [7:0]  count;
    logic [31:0] fault_mask;
    logic [7:0]  cycle;
    int          slot;
    int          wanted;
    int          got;
    int          mismatches;
    real         start_us;
    longint      first_end;
    longint      last_end;
    longint      end_ps;

    // wait for the record
    start_us = now_us();
    while (u_arm.rec_count == rec_snap && now_us() - start_us < limit_us)
      #(100.0);
    if (u_arm.rec_count == rec_snap) begin
      fail($sformatf("no status record within %0.0f us", limit_us));
      return;
    end
    slot = rec_snap % 16;
    if (u_arm.rec_count != rec_snap + 1)
      fail($sformatf("%0d records where one was expected", u_arm.rec_count - rec_snap));

    if (!flywheel) begin
      for (int m = 0; m < MODULES; m++)
        good_cmd[m] = pending_cmd[m];
      good_seq = pending_seq;
    end
    cycle = next_cycle;
    next_cycle++;
    last_cycle = cycle;

    // expected processed words, sum and fault summary
    arm_sum = '0;
    count = '0;
    fault_mask = '0;
    for (int m = 0; m < MODULES; m++) begin
      if (m >= links) begin
        word0 = '0;
      end else if (outcome(m) != 0) begin
        word0 = processed_word(frame_cases[MODULES * frame_set + m][127:64], cycle, outcome(m) == 2);
        arm_sum += {8'h0, word0[47:32]};
        count++;
        if (word0[61:58] != 4'h0)
          fault_mask[m] = 1'b1;
      end else begin
        word0 = no_reply_word(cycle);
      end
      last_word0[m] = word0;
    end

    expected[0] = {RECORD_TYPE, cycle, good_seq, 6'h0, flywheel, flywheel};
    expected[1] = {count, arm_sum};
    expected[2] = fault_mask;
    for (int m = 0; m < MODULES; m++) begin
      expected[3 + 2 * m] = last_word0[m][63:32];
      expected[4 + 2 * m] = last_word0[m][31:0];
    end
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < RECORD_WORDS - 1; w++)
      crc = crc32_word(crc, expected[w]);
    expected[RECORD_WORDS - 1] = crc;

    // compare the record word by word
    if (u_arm.rec_length[slot] != 8 * RECORD_WORDS)
      fail($sformatf("cycle %0d: record of %0d nibbles", cycle, u_arm.rec_length[slot]));
    mismatches = 0;
    for (int w = 0; w < RECORD_WORDS; w++) begin
      if (u_arm.rec_words[slot][w] !== expected[w]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("cycle %0d: record word %0d is %h, expected %h", cycle, w, u_arm.rec_words[slot][w],
                         expected[w]));
      end
    end
    records_checked++;
    last_cycle_ns = (u_arm.rec_end_ps[slot] - u_arm.block_start_ps) / 1000;
    if (!flywheel && last_cycle_ns > CYCLE_LIMIT_NS)
      fail($sformatf("cycle %0d: %0d ns from block to record, over %0d ns", cycle, last_cycle_ns, CYCLE_LIMIT_NS));

    // each enabled link got attempt 0, and attempt 1 exactly when attempt 0 failed
    for (int m = 0; m < links; m++) begin
      wanted = !link_en[m] ? 0 : reply_accepted(plan0[m]) ? 1 : 2;
      got = cmd_count[m] - cmd_snap[m];
      if (got != wanted) begin
        fail($sformatf("cycle %0d: link %0d received %0d command frames, expected %0d", cycle, m, got, wanted));
        continue;
      end
      for (int k = 0; k < wanted; k++) begin
        payload = command_payload(cycle, k[0], flywheel, m, good_cmd[m][47:0]);
        if (cmd_log[m][(cmd_snap[m] + k) % 8] !== payload)
          fail($sformatf("cycle %0d: link %0d attempt %0d command %h, expected %h", cycle, m, k,
                         cmd_log[m][(cmd_snap[m] + k) % 8], payload));
      end
    end

    // commands of links with a measured round trip end at the submodules within one chip
    for (int k = 0; k < 2; k++) begin
      first_end = 0;
      last_end = 0;
      for (int m = 0; m < links; m++) begin
        if (!rtt_ok[m] || !link_en[m] || cmd_count[m] - cmd_snap[m] <= k)
          continue;
        end_ps = cmd_end_ps[m][(cmd_snap[m] + k) % 8];
        if (first_end == 0 || end_ps < first_end)
          first_end = end_ps;
        if (end_ps > last_end)
          last_end = end_ps;
      end
      if (last_end - first_end >= chip_ps)
        fail($sformatf("cycle %0d attempt %0d: command ends spread over %0d ps at the submodules", cycle, k,
                       last_end - first_end));
    end

    // the first good reply of attempt 0 measures the round trip
    for (int m = 0; m < links; m++)
      if (link_en[m] && reply_accepted(plan0[m]))
        rtt_ok[m] = 1'b1;

    if (flywheel) begin
      note($sformatf("cycle %0d: record checked, %0d modules summed, stale, flywheel", cycle, count));
    end else begin
      note($sformatf("cycle %0d: record checked, %0d modules summed, %0d ns from block", cycle, count, last_cycle_ns));
      $display("FIGURE cycle_%0d_ns %0d", records_checked, last_cycle_ns);
    end
    for (int m = 0; m < MODULES; m++)
      bad_snap[m] = cmd_bad[m];
  endtask

  task automatic block_cycle(input int set);
    prepare_cycle(set);
    send_good_block();
    finish_cycle(1'b0, 80.0);
  endtask

  // ---------------------------------------------------------------- activity window

  // The dump covers the dut from the first block to the last record, and stops there
  task automatic window_open();
    $display("FIGURE activity_start_ns %0.3f", $realtime);
    if (vcd_file != "") begin
      note($sformatf("dumping the dut to %s, depth %0d", vcd_file, vcd_depth));
      $dumpfile(vcd_file);
      $dumpvars(vcd_depth, dut);
    end
  endtask

  task automatic window_close();
    $display("FIGURE activity_end_ns %0.3f", $realtime);
    if (vcd_file != "") begin
      $dumpflush;
      $dumpoff;
    end
  endtask

  // ---------------------------------------------------------------- workload

  // Sustained traffic on every link, each retried once
  task automatic run_workload();
    longint worst;
    logic [63:0] data;
    int lat_max;
    longint block_end_ps;
    longint flywheel_end_ps;
    longint shift_ps;

    // bring up the chip for mode A with the grade's register values
    identify();
    write_timing();
    load_calibration();
    for (int m = 0; m < MODULES; m++)
      fiber_ps[m] = 1000000;
    reg_read(REG_STATUS, data);
    next_cycle = data[15:8] + 8'd1;
    ctrl_set(CTRL_RUN, 1'b1);
    background = 1'b1;
    fork
      spi_background();
    join_none

    // All links but link 0 reply at once, so most of their frames still wait at
    // the gather when link 0's retry is launched.
    note("cycle 1 measures the round trips, and link 0 is retried");
    set_plans(REPLY_GOOD, REPLY_GOOD);
    plan0[0] = REPLY_NONE;
    window_open();
    block_cycle(0);

    // The background reads stop during the third cycle, so that the next block
    // still comes before the flywheel.
    note("every submodule ignores attempt 0");
    set_plans(REPLY_NONE, REPLY_GOOD);
    worst = 0;
    for (int c = 1; c <= 2; c++) begin
      if (c == 2)
        background = 1'b0;
      prepare_cycle(c);
      fork
        send_good_block();
      join_none

      // read LINK_STATE after the failed attempt 0 and before the retry's reply ends
      if (c == 2) begin
        wait (cmd_count[0] != cmd_snap[0]);
        #(8000.0);
        reg_read(REG_LINK_STATE, data);
        if (data[31:0] !== link_en)
          fail($sformatf("link_up %h after one failed attempt, expected %h", data[31:0], link_en));
      end
      finish_cycle(1'b0, 80.0);
      if (last_cycle_ns > worst)
        worst = last_cycle_ns;
    end
    $display("FIGURE cycle_a_ns %0d", worst);

    // Launch at offset 0 after rtt_clear, with replies that come back 1.5 us / LINKS apart
    note("fibers spread so that no two replies meet at the gather");
    background_stop();
    ctrl_write((64'h1 << CTRL_RTT_CLEAR) | (64'h1 << CTRL_LAT_CLEAR));
    for (int m = 0; m < MODULES; m++) begin
      fiber_ps[m] = 750000 * m / links;
      rtt_ok[m] = 1'b0;
    end
    set_plans(REPLY_GOOD, REPLY_GOOD);
    block_cycle(3);
    window_close();
    block_end_ps = cmd_end_ps[0][cmd_snap[0] % 8];

    // status latency and the arm register after the last cycle
    reg_read(REG_COUNT1, data);
    lat_max = int'(data[39:32]);
    $display("FIGURE status_latency_cycles %0d", lat_max);
    $display("FIGURE status_latency_ns %0.3f", lat_max * CLK_A_NS);
    if (lat_max == 0)
      fail("LAT_MAX recorded no frame");
    if (lat_max > LATENCY_LIMIT)
      fail($sformatf("LAT_MAX %0d core cycles, over %0d", lat_max, LATENCY_LIMIT));
    reg_read(REG_ARM, data);
    if (data[31:0] !== u_arm.rec_words[rec_snap % 16][1] || data[63:32] !== u_arm.rec_words[rec_snap % 16][2])
      fail($sformatf("ARM register %h does not match the last record", data));

    // Link 0 has no fiber, and it launched the last block's command at offset 0. The flywheel
    // starts the next cycle 50.5 us after that block's, and launches link 0 after the arrival
    // delay of 1.0 us, so its command ends there 51.5 us after the last one. The flywheel cycle
    // also checks the offsets measured on the spread fibers.
    note("no block, so the flywheel starts a stale cycle");
    prepare_cycle(4);
    finish_cycle(1'b1, 80.0);
    flywheel_end_ps = cmd_end_ps[0][cmd_snap[0] % 8];
    shift_ps = flywheel_end_ps - block_end_ps - 1000 * (FLYWHEEL_NS + ARRIVE_NS);
    $display("FIGURE flywheel_arrival_ns %0.3f", (flywheel_end_ps - block_end_ps) / 1000.0);
    if (shift_ps >= chip_ps || -shift_ps >= chip_ps)
      fail($sformatf("link 0's command ends %0.3f us after the last block's, expected %0.3f us",
                     (flywheel_end_ps - block_end_ps) / 1.0e6, (FLYWHEEL_NS + ARRIVE_NS) / 1000.0));
  endtask

  // ---------------------------------------------------------------- clocks, reset and checks

  // Every lnk_tx pin is driven straight from a core_clk flop, so outside rst_n each of
  // its edges must fall on a rising edge of clk_a or clk_b
  initial begin
    rise_a_ns = 0.0;
    rise_b_ns = 0.0;
    tx_last = '0;
    tx_edge_errors = 0;
  end

  always @(posedge clk_a)
    rise_a_ns = $realtime;

  always @(posedge clk_b)
    rise_b_ns = $realtime;

  always @(lnk_tx) begin
    for (int m = 0; m < links; m++) begin
      if (lnk_tx[m] !== tx_last[m] && rst_n === 1'b1 && $realtime != rise_a_ns && $realtime != rise_b_ns) begin
        if (tx_edge_errors == 0) begin
          tx_edge_first_link = m;
          tx_edge_first_ns = $realtime;
        end
        tx_edge_errors++;
      end
    end
    tx_last = lnk_tx;
  end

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
    next_seq = 8'h10;
    good_seq = 8'h00;
    ctrl_value = 64'h0;
    background = 1'b0;
    records_checked = 0;
    chip_ps = int'(3000.0 * CLK_A_NS);
    for (int m = 0; m < MODULES; m++) begin
      active[m] = 1'b0;
      fiber_ps[m] = 1000000;
      turn_error_ps[m] = 0;
      late_ps[m] = 0;
      extra_gap_ps[m] = 500000;
      plan0[m] = REPLY_GOOD;
      plan1[m] = REPLY_GOOD;
      status_in[m] = '0;
      rtt_ok[m] = 1'b0;
      bad_snap[m] = 0;
    end
    read_settings();
    void'($urandom(seed));
    note($sformatf("seed %0d, clk_a %0.3f ns, clk_b %0.3f ns", seed, CLK_A_NS, CLK_B_NS));
    load_vectors();

    // Give rst_n a falling edge before any clock runs, while the SPI master holds
    // spi_cs_n low for its first 2 ns
    #(1.0);
    rst_n = 1'b0;
    #(2.0);
    phase_a = ($urandom % 1000) * CLK_A_NS / 1000.0;
    phase_b = ($urandom % 1000) * CLK_B_NS / 1000.0;
    // Split each period into whole picoseconds, since half of it would round up at 1 ps
    // precision and run the clock 1 ps slow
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

    run_workload();
    finish_run();
  end

endmodule
