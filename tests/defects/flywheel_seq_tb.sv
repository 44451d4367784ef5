// Flywheel seq after an abandoned command copy

`timescale 1ns / 1ps

module flywheel_seq_tb #(
  parameter int LINKS = 24
);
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

  petrolina_vbi #(
    .LINKS (LINKS)
  ) dut (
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
  localparam real CLK_B_NS = 8.333;
  localparam int  CLK_A_PS = 5555;
  localparam int  CLK_B_PS = 8333;
  localparam real WATCHDOG_US = 2500.0;
  localparam real RECORD_LIMIT_US = 60.0;
  localparam real FLYWHEEL_LIMIT_US = 90.0;
  // A register write lands about 5 core cycles after edge 88, which comes 3500 ns after spi_cs_n falls
  localparam real LAND_NS = 3500.0 + 5.0 * CLK_A_NS;

  // Landings of up_reset in core cycles after the acceptance. The copy takes about 70 cycles, so
  // the last two land after it has finished, and their blocks must run. The clearing write
  // starts 2 us (the master's gap) plus EXTRA_GAP_NS after the setting write.
  localparam int STEPS = 8;
  localparam int RESET_OFFSETS [STEPS] = '{3, 16, 29, 42, 55, 66, 110, 130};
  localparam int EXTRA_GAP_NS [STEPS] = '{0, 500, 1000, 0, 500, 1000, 0, 500};

  // Run settings
  int    seed;
  int    links;
  int    errors;
  int    records_checked;
  int    flywheels_checked;

  // Submodule settings and logs
  logic              active [MODULES];
  int                chip_ps;
  int                fiber_ps [MODULES];
  int                zero_ps [MODULES];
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

  logic [127:0] cal_cases [MODULES];
  logic [255:0] frame_cases [MODULES * FRAME_SETS];

  // Expected state of the chip
  logic [63:0] ctrl_value;
  logic [7:0]  next_cycle;
  logic [7:0]  next_seq;
  logic [63:0] sent_cmd [MODULES];
  logic [63:0] good_cmd [MODULES];
  logic [7:0]  good_seq;
  logic [7:0]  abandoned_seq;
  bit          abandoned;

  // Counts before each cycle
  int cmd_snap [MODULES];
  int rec_snap;
  int frame_set;

  // Time the acceptance, the copy commit and the up_reset landing inside the chip, since no pin
  // shows them. They aim and verify the stimulus only, and every verdict comes from the pins.
  realtime accept_ns;
  realtime commit_ns;
  realtime land_ns;
  realtime release_ns;
  realtime block_to_accept_ns;
  int      copy_cycles;

  always @(posedge dut.u_core.u_sched.blk_accept_p)
    accept_ns = $realtime;

  always @(posedge dut.u_core.u_sched.copy_commit)
    commit_ns = $realtime;

  always @(posedge dut.u_core.up_reset)
    land_ns = $realtime;

  always @(negedge dut.u_core.up_reset)
    release_ns = $realtime;

  genvar gi;

  generate
    for (gi = 0; gi < LINKS; gi++) begin : g_sub
      submodule_model #(.INDEX(gi)) u_sub (
        .tx_pin           (lnk_tx[gi]),
        .rx_pin           (lnk_rx[gi]),
        .active           (active[gi]),
        .chip_ps          (chip_ps),
        .fiber_ps         (fiber_ps[gi]),
        .turn_error_ps    (zero_ps[gi]),
        .late_ps          (zero_ps[gi]),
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
      $display("%0.3f us: ERROR flywheel_seq: %s", now_us(), message);
  endtask

  task automatic note(input string message);
    $display("%0.3f us: flywheel_seq: %s", now_us(), message);
  endtask

  task automatic finish_run();
    for (int m = 0; m < links; m++)
      if (cmd_bad[m] != 0)
        fail($sformatf("link %0d: %0d malformed command frames", m, cmd_bad[m]));
    if (u_spi.gap_errors != 0)
      fail($sformatf("spi_miso was not 0 in %0d frames outside the data field", u_spi.gap_errors));
    if (u_arm.rec_unknown != 0)
      fail($sformatf("%0d unknown nibbles or valid levels on the upstream transmit pins", u_arm.rec_unknown));
    $display("FIGURE records_checked %0d", records_checked);
    $display("FIGURE flywheel_cycles_checked %0d", flywheels_checked);
    if (errors == 0) begin
      note($sformatf("%0d records and %0d flywheel cycles checked without errors", records_checked,
                     flywheels_checked));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("flywheel_seq: %0d errors", errors);
    end
    $finish;
  endtask

  // A seq from the block whose copy was abandoned gets its own message
  task automatic check_seq(input string what, input logic [7:0] seq, input logic [7:0] expected);
    if (seq === expected)
      return;
    if (abandoned && seq === abandoned_seq)
      fail($sformatf("seq of the abandoned block in %s: %02h, expected %02h", what, seq, expected));
    else
      fail($sformatf("%s: seq %02h, expected %02h", what, seq, expected));
  endtask

  // ---------------------------------------------------------------- SPI access

  task automatic reg_write(input logic [11:0] word, input logic [63:0] data);
    u_spi.write({REGION_REGS, word}, data);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [63:0] data);
    logic ready;
    u_spi.read(address, data, ready);
    if (ready !== 1'b1)
      fail($sformatf("SPI word %04h read without ready", address));
  endtask

  task automatic ctrl_set(input int bit_index, input logic value);
    ctrl_value[bit_index] = value;
    reg_write(REG_CTRL, ctrl_value);
  endtask

  // ---------------------------------------------------------------- set-up

  // Read ID, and enable the models on the links that exist
  task automatic identify();
    logic [63:0] id;
    spi_read({REGION_REGS, REG_ID}, id);
    links = int'(id[5:0]);
    note($sformatf("ID %h: LINKS %0d", id, links));
    if (id[63:48] !== 16'h5642 || id[15:8] !== 8'h01 || links != LINKS) begin
      fail($sformatf("ID %h does not identify the chip with LINKS %0d", id, LINKS));
      finish_run();
    end
    for (int m = 0; m < MODULES; m++)
      active[m] = (m < links);
    up_listen = 1'b1;
  endtask

  task automatic write_timing();
    int flywheel_len = 9000;
    int flywheel_margin = 90;
    int launch_delay = 135;
    int turnaround = 180;
    int timeout = 720;
    int arrive = 180;
    logic [63:0] timing0;
    logic [63:0] timing1;
    timing0 = {turnaround[15:0], launch_delay[15:0], flywheel_margin[15:0], flywheel_len[15:0]};
    timing1 = {16'h0, 8'd2, 8'd1, arrive[15:0], timeout[15:0]};
    note($sformatf("TIMING0 %h, TIMING1 %h", timing0, timing1));
    reg_write(REG_TIMING0, timing0);
    reg_write(REG_TIMING1, timing1);
  endtask

  task automatic load_calibration();
    note("writing the calibration of every link");
    for (int m = 0; m < links; m++) begin
      u_spi.write(spi_address(REGION_CAL, 2 * m), cal_cases[m][127:64]);
      u_spi.write(spi_address(REGION_CAL, 2 * m + 1), cal_cases[m][63:0]);
    end
  endtask

  // ---------------------------------------------------------------- cycles

  task automatic set_frames(input logic [7:0] cycle);
    frame_set = cycle % FRAME_SETS;
    for (int m = 0; m < MODULES; m++)
      status_in[m] = frame_cases[MODULES * frame_set + m][255:128];
  endtask

  task automatic snapshot();
    for (int m = 0; m < MODULES; m++)
      cmd_snap[m] = cmd_count[m];
    rec_snap = u_arm.rec_count;
  endtask

  task automatic start_block();
    logic [7:0] seq;
    seq = next_seq;
    for (int m = 0; m < MODULES; m++) begin
      sent_cmd[m] = {$urandom, $urandom};
      u_arm.block_cmd[m] = sent_cmd[m];
    end
    fork
      u_arm.send_block(seq, 0);
    join_none
    wait (u_arm.block_requests != u_arm.blocks_sent);
  endtask

  task automatic expected_record(input logic [7:0] cycle, input logic [7:0] seq, input bit flywheel,
                                 output logic [31:0] words [RECORD_WORDS]);
    logic [63:0] word0;
    logic [23:0] arm_sum;
    logic [7:0]  count;
    logic [31:0] fault_mask;
    logic [31:0] crc;
    arm_sum = '0;
    count = '0;
    fault_mask = '0;
    for (int m = 0; m < MODULES; m++) begin
      if (m >= links) begin
        word0 = '0;
      end else begin
        word0 = processed_word(frame_cases[MODULES * frame_set + m][127:64], cycle, 1'b0);
        arm_sum += {8'h0, word0[47:32]};
        count++;
        if (word0[61:58] != 4'h0)
          fault_mask[m] = 1'b1;
      end
      words[3 + 2 * m] = word0[63:32];
      words[4 + 2 * m] = word0[31:0];
    end
    words[0] = {RECORD_TYPE, cycle, seq, 6'h0, flywheel, flywheel};
    words[1] = {count, arm_sum};
    words[2] = fault_mask;
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < RECORD_WORDS - 1; w++)
      crc = crc32_word(crc, words[w]);
    words[RECORD_WORDS - 1] = crc;
  endtask

  // Wait for the next record to start, or to end when whole is set
  task automatic wait_record(input bit whole, output bit seen);
    real start_us;
    start_us = now_us();
    while (u_arm.rec_count == rec_snap && (whole || u_arm.current_nibbles == 0)
           && now_us() - start_us < RECORD_LIMIT_US)
      #(100.0);
    seen = (u_arm.rec_count != rec_snap) || (!whole && u_arm.current_nibbles != 0);
  endtask

  // Check the cycle's record and its command frames
  task automatic check_cycle(input logic [7:0] cycle, input bit flywheel);
    logic [31:0] expected [RECORD_WORDS];
    logic [31:0] header;
    logic [63:0] payload;
    logic [63:0] wanted_payload;
    int          slot;
    int          got;
    int          mismatches;
    bit          seen;
    string       what;

    what = $sformatf("%s cycle %02h", flywheel ? "flywheel" : "block", cycle);
    wait_record(1'b1, seen);
    if (!seen) begin
      fail($sformatf("%s: no status record within %0.0f us", what, RECORD_LIMIT_US));
      return;
    end
    if (u_arm.rec_count != rec_snap + 1)
      fail($sformatf("%s: %0d records where one was expected", what, u_arm.rec_count - rec_snap));
    slot = rec_snap % 16;
    records_checked++;

    // the header first, for its own message
    expected_record(cycle, good_seq, flywheel, expected);
    header = u_arm.rec_words[slot][0];
    if (u_arm.rec_length[slot] != 8 * RECORD_WORDS)
      fail($sformatf("%s: record of %0d nibbles", what, u_arm.rec_length[slot]));
    if (header[31:24] !== RECORD_TYPE || header[23:16] !== cycle || header[7:0] !== expected[0][7:0])
      fail($sformatf("%s: record header %08h, expected %08h", what, header, expected[0]));
    check_seq($sformatf("the record header %08h of %s", header, what), header[15:8], good_seq);
    mismatches = 0;
    for (int w = 1; w < RECORD_WORDS; w++) begin
      if (u_arm.rec_words[slot][w] !== expected[w]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: record word %0d is %08h, expected %08h", what, w, u_arm.rec_words[slot][w],
                         expected[w]));
      end
    end

    // every link sends the command of the last copied block once, since attempt 0 succeeds
    for (int m = 0; m < links; m++) begin
      got = cmd_count[m] - cmd_snap[m];
      if (got != 1) begin
        fail($sformatf("%s: link %0d sent %0d command frames, expected 1", what, m, got));
        continue;
      end
      payload = cmd_log[m][cmd_snap[m] % 8];
      wanted_payload = command_payload(cycle, 1'b0, flywheel, m, good_cmd[m][47:0]);
      if (payload !== wanted_payload)
        fail($sformatf("%s: link %0d command %h, expected %h from block %02h", what, m, payload, wanted_payload,
                       good_seq));
    end
    note($sformatf("%s: record %08h and %0d links' command frames checked", what, header, links));
  endtask

  // STATUS while the cycle runs or after it
  task automatic check_status(input logic [7:0] cycle, input bit running);
    logic [63:0] status;
    spi_read({REGION_REGS, REG_STATUS}, status);
    note($sformatf("STATUS %h %s cycle %02h", status, running ? "during" : "after", cycle));
    if (status[0] !== !running || status[15:8] !== cycle)
      fail($sformatf("STATUS %h, expected cycle %02h and idle %0d", status, cycle, !running));
    check_seq($sformatf("STATUS.last_seq %s cycle %02h", running ? "during" : "after", cycle), status[31:24],
              good_seq);
  endtask

  // Summary word 0xA0 of the cycle's bank, against the record
  task automatic check_summary(input logic [7:0] cycle, input bit flywheel, input logic [63:0] summary);
    logic [31:0] word1;
    word1 = u_arm.rec_words[rec_snap % 16][1];
    if (summary[63:56] !== cycle || summary[55:48] !== {6'h0, flywheel, flywheel}
        || summary[47:40] !== word1[31:24] || summary[23:0] !== word1[23:0])
      fail($sformatf("summary word A0 %h, expected cycle %02h, flags %0d%0d and the record's count and sum %08h",
                     summary, cycle, flywheel, flywheel, word1));
    check_seq($sformatf("summary word A0 %h of cycle %02h", summary, cycle), summary[39:32], good_seq);
  endtask

  // A good block that is copied and runs its cycle
  task automatic block_cycle();
    logic [7:0] cycle;
    cycle = next_cycle;
    next_cycle++;
    set_frames(cycle);
    snapshot();
    start_block();
    wait (u_arm.blocks_sent == u_arm.block_requests);
    good_cmd = sent_cmd;
    good_seq = next_seq;
    next_seq++;
    abandoned = 1'b0;
    check_cycle(cycle, 1'b0);
    block_to_accept_ns = accept_ns - u_arm.block_start_ps / 1000.0;
    copy_cycles = int'((commit_ns - accept_ns) / CLK_A_NS);
  endtask

  // No block follows, so the flywheel starts a cycle with the last copied block's commands.
  // After an abandoned copy the snapshot stays from before that block, so that its cycle's
  // frames and record would count here.
  task automatic flywheel_cycle();
    logic [7:0]  cycle;
    logic [63:0] summary;
    real         start_us;
    bit          seen;

    cycle = next_cycle;
    next_cycle++;
    set_frames(cycle);
    if (!abandoned)
      snapshot();
    start_us = now_us();
    while (cmd_count[0] == cmd_snap[0] && now_us() - start_us < FLYWHEEL_LIMIT_US)
      #(100.0);
    if (cmd_count[0] == cmd_snap[0]) begin
      fail($sformatf("no command frame of flywheel cycle %02h within %0.0f us", cycle, FLYWHEEL_LIMIT_US));
      return;
    end
    note($sformatf("flywheel cycle %02h: link 0's command %0.3f us after the last acceptance", cycle,
                   now_us() - accept_ns / 1000.0));
    if (abandoned && cmd_log[0][cmd_snap[0] % 8][63:56] !== cycle)
      fail($sformatf("link 0 sent command %h after the copy of block %02h was abandoned, expected cycle %02h",
                     cmd_log[0][cmd_snap[0] % 8], abandoned_seq, cycle));
    check_status(cycle, 1'b1);

    // the cycle has ended once its record is on the line
    wait_record(1'b0, seen);
    if (!seen) begin
      fail($sformatf("flywheel cycle %02h: no status record within %0.0f us", cycle, RECORD_LIMIT_US));
      return;
    end
    check_status(cycle, 1'b0);
    spi_read(spi_address(cycle[0] ? REGION_BANK1 : REGION_BANK0, 'hA0), summary);
    note($sformatf("bank %0d word A0 %h", cycle[0], summary));
    check_cycle(cycle, 1'b1);
    check_summary(cycle, 1'b1, summary);
    $display("FIGURE flywheel_%0d_header %08h", flywheels_checked, u_arm.rec_words[rec_snap % 16][0]);
    flywheels_checked++;
  endtask

  // Send a good block and let a CTRL write set up_reset the given number of core cycles
  // after its acceptance, then clear it with a second write
  task automatic reset_block(input int step);
    logic [7:0] cycle;
    longint     last_start_ps;
    real        wait_ns;
    int         landed;
    bit         copied;

    cycle = next_cycle;
    next_cycle++;
    set_frames(cycle);
    snapshot();
    last_start_ps = u_arm.block_start_ps;
    start_block();
    wait (u_arm.block_start_ps != last_start_ps);
    wait_ns = u_arm.block_start_ps / 1000.0 + block_to_accept_ns + RESET_OFFSETS[step] * CLK_A_NS - LAND_NS
              - $realtime;
    if (wait_ns < 0.0) begin
      fail($sformatf("step %0d: up_reset cannot land %0d cycles after the acceptance", step, RESET_OFFSETS[step]));
      wait_ns = 0.0;
    end
    #(wait_ns);
    ctrl_set(CTRL_UP_RESET, 1'b1);
    #(EXTRA_GAP_NS[step] * 1.0);
    ctrl_set(CTRL_UP_RESET, 1'b0);
    wait (u_arm.blocks_sent == u_arm.block_requests);

    // Check that the landing hit the copy, or missed it where it should. What the chip must do
    // follows the actual landing, so that a missed aim is not taken for the defect.
    landed = int'((land_ns - accept_ns) / CLK_A_NS);
    copied = landed > copy_cycles;
    $display("FIGURE reset_landing_%0d_cycles %0d", step, landed);
    note($sformatf("block %02h: up_reset landed %0d core cycles after the acceptance and was held %0.3f us",
                   next_seq, landed, (release_ns - land_ns) / 1000.0));
    if (landed < 1 || (RESET_OFFSETS[step] > copy_cycles ? landed <= copy_cycles + 1 : landed > copy_cycles))
      fail($sformatf("step %0d: up_reset landed %0d core cycles after the acceptance, aimed at %0d, copy %0d",
                     step, landed, RESET_OFFSETS[step], copy_cycles));

    if (copied) begin
      good_cmd = sent_cmd;
      good_seq = next_seq;
      next_seq++;
      abandoned = 1'b0;
      check_cycle(cycle, 1'b0);
    end else begin
      abandoned_seq = next_seq;
      abandoned = 1'b1;
      next_seq++;
    end
  endtask

  task automatic run_test();
    logic [63:0] data;

    // bring up the chip for mode A with the 180 MHz values
    identify();
    write_timing();
    load_calibration();
    spi_read({REGION_REGS, REG_STATUS}, data);
    next_cycle = data[15:8] + 8'd1;
    ctrl_set(CTRL_RUN, 1'b1);

    note("a block is copied and run, then the flywheel reuses it");
    block_cycle();
    $display("FIGURE copy_cycles %0d", copy_cycles);
    flywheel_cycle();

    for (int step = 0; step < STEPS; step++) begin
      if (step > 0)
        block_cycle();
      note($sformatf("step %0d: up_reset %0d core cycles after the acceptance of block %02h", step,
                     RESET_OFFSETS[step], next_seq));
      reset_block(step);
      if (abandoned)
        note($sformatf("the copy of block %02h is abandoned, so the flywheel reports block %02h",
                       abandoned_seq, good_seq));
      else
        note($sformatf("block %02h ran, so the flywheel reports it", good_seq));
      flywheel_cycle();
    end
  endtask

  // ---------------------------------------------------------------- clocks, reset and watchdog

  // end a hung run, and say so past the limit of printed errors
  initial begin
    #(WATCHDOG_US * 1000.0);
    errors++;
    $display("%0.3f us: ERROR flywheel_seq: watchdog expired after %0.0f us", now_us(), WATCHDOG_US);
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
    records_checked = 0;
    flywheels_checked = 0;
    links = 0;
    next_seq = 8'h03;
    good_seq = 8'h00;
    abandoned = 1'b0;
    abandoned_seq = 8'h00;
    ctrl_value = 64'h0;
    accept_ns = 0.0;
    commit_ns = 0.0;
    land_ns = 0.0;
    release_ns = 0.0;
    chip_ps = int'(3000.0 * CLK_A_NS);
    for (int m = 0; m < MODULES; m++) begin
      active[m] = 1'b0;
      fiber_ps[m] = 1000000;
      zero_ps[m] = 0;
      extra_gap_ps[m] = 500000;
      plan0[m] = REPLY_GOOD;
      plan1[m] = REPLY_GOOD;
      status_in[m] = '0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    note($sformatf("LINKS %0d, seed %0d, clk_a %0.3f ns, clk_b %0.3f ns", LINKS, seed, CLK_A_NS, CLK_B_NS));
    $readmemh("tests/cases/cal_cases.hex", cal_cases);
    $readmemh("tests/cases/frame_cases.hex", frame_cases);
    if ($isunknown(cal_cases[LINKS - 1]) || $isunknown(frame_cases[MODULES * FRAME_SETS - 1])) begin
      fail("calibration or frame vectors missing from tests/cases");
      finish_run();
    end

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

    run_test();
    finish_run();
  end

endmodule
