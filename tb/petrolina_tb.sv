// Petrolina-VBI chip testbench

`timescale 1ns / 1ps

module petrolina_tb;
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

  // Run settings
  string test;
  int    seed;
  real   clk_a_ns;
  real   clk_b_ns;
  real   watchdog_us;
  int    links;
  bit    mode_b;
  int    errors;

  // Submodule settings and logs, sized for 32 links
  logic              active [MODULES];
  int                chip_ps;
  int                fiber_ps [MODULES];
  int                turn_error_ps [MODULES];
  int                late_ps [MODULES];
  int                extra_gap_ps [MODULES];
  int                submodule_ppm;
  logic [3:0]        plan0 [MODULES];
  logic [3:0]        plan1 [MODULES];
  logic [127:0]      status_in [MODULES];
  int                cmd_count [MODULES];
  int                cmd_bad [MODULES];
  logic [7:0][63:0]  cmd_log [MODULES];
  logic [7:0][63:0]  cmd_end_ps [MODULES];
  int                chip_measured_ps [MODULES];
  int                reply_count [MODULES];

  // Upstream settings
  logic up_clock_on;
  int   up_ppm;
  int   up_drive_ps;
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
  bit          trip_sticky;
  logic [63:0] ctrl_value;

  // Snapshot taken before each cycle
  int          frame_set;
  int          cmd_snap [MODULES];
  int          bad_snap [MODULES];
  int          rec_snap;
  logic [7:0]  last_cycle;
  logic [63:0] last_word0 [MODULES];
  int          last_outcome [MODULES];
  logic [31:0] link_en;
  longint      last_cycle_ns;
  bit          background;
  bit          flywheel_long;
  logic [7:0]  health_up;
  logic [7:0]  health_down;
  logic [63:0] timing0;
  logic [63:0] timing1;

  // Records built for comparison, and the frames each link used in the last check
  logic [31:0] record_expected [RECORD_WORDS];
  bit          frames_by_cycle;
  int          frames_used [MODULES];
  logic [31:0] stall_records [2][RECORD_WORDS];

  // Resume sweep: the last cycle start, its busy end and a block's delay to its start
  longint      sweep_start_ps;
  longint      sweep_busy_end_ps;
  longint      sweep_latency_ps;
  longint      sweep_longest_ps;
  bit          resume_sent;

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
        .ppm              (submodule_ppm),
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

  // Arm controller
  arm_model u_arm (
    .up_clk    (up_clk),
    .up_rx_d   (up_rx_d),
    .up_rx_v   (up_rx_v),
    .up_tx_clk (up_tx_clk),
    .up_tx_d   (up_tx_d),
    .up_tx_v   (up_tx_v),
    .clock_on  (up_clock_on),
    .ppm       (up_ppm),
    .drive_ps  (up_drive_ps),
    .listen    (up_listen)
  );

  // SPI master
  spi_master u_spi (
    .spi_clk  (spi_clk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // Test procedures. They live in a class so that the simulator compiles each one
  // once instead of copying it into every caller.
  class chip_tests;

    // Reporting

    function automatic real now_us();
      return $realtime / 1000.0;
    endfunction

    task automatic fail(input string message);
      errors++;
      if (errors <= 40)
        $display("%0.3f us: ERROR %s", now_us(), message);
    endtask

    task automatic note(input string message);
      $display("%0.3f us: %s", now_us(), message);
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
      if (errors == 0) begin
        note($sformatf("test %s finished without errors", test));
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("test %s: %0d errors", test, errors);
      end
      $finish;
    endtask

    // SPI access

    task automatic reg_write(input logic [11:0] word, input logic [63:0] data);
      u_spi.write({REGION_REGS, word}, data);
    endtask

    task automatic reg_read(input logic [11:0] word, output logic [63:0] data);
      logic ready;
      u_spi.read({REGION_REGS, word}, data, ready);
      if (ready !== 1'b1)
        fail($sformatf("register %03h read without ready", word));
    endtask

    task automatic mem_write(input logic [3:0] region, input int word, input logic [63:0] data);
      u_spi.write(spi_address(region, word), data);
    endtask

    task automatic mem_read(input logic [3:0] region, input int word, output logic [63:0] data,
                            input int clocks = 160);
      logic ready;
      u_spi.read(spi_address(region, word), data, ready, clocks);
      if (ready !== 1'b1)
        fail($sformatf("region %0d word %03h read without ready", region, word));
    endtask

    task automatic expect_mem(input logic [3:0] region, input int word, input logic [63:0] expected,
                              input string what);
      logic [63:0] data;
      mem_read(region, word, data);
      if (data !== expected)
        fail($sformatf("%s: region %0d word %03h reads %h, expected %h", what, region, word, data, expected));
    endtask

    // Write CTRL with its level fields and the given pulses
    task automatic ctrl_write(input logic [63:0] pulses);
      reg_write(REG_CTRL, ctrl_value | pulses);
    endtask

    task automatic ctrl_set(input int bit_index, input logic value);
      ctrl_value[bit_index] = value;
      ctrl_write(64'h0);
    endtask

    // Poll STATUS until the masked bits match
    task automatic wait_status(input logic [63:0] mask, input logic [63:0] value, input real limit_us,
                               input string what);
      logic [63:0] status;
      real start_us;
      start_us = now_us();
      forever begin
        reg_read(REG_STATUS, status);
        if ((status & mask) === value)
          break;
        if (now_us() - start_us > limit_us) begin
          fail($sformatf("STATUS %h never showed %s", status, what));
          break;
        end
      end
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

    // Set-up

    task automatic load_vectors();
      logic [15:0] crc;
      logic [31:0] crc32;
      int words;

      $readmemh("tests/cases/cal_cases.hex", cal_cases);
      $readmemh("tests/cases/frame_cases.hex", frame_cases);
      $readmemh("tests/cases/crc16_cases.hex", crc16_cases);
      $readmemh("tests/cases/crc32_cases.hex", crc32_cases);

      // check the testbench's own CRCs against the reference model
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

    // Start the oscillators at random phases
    task automatic start_clocks();
      phase_a = ($urandom % 1000) * clk_a_ns / 1000.0;
      phase_b = ($urandom % 1000) * clk_b_ns / 1000.0;
      clocks_on = 1'b1;
      up_clock_on = 1'b1;
    endtask

    // Check the levels that the pins hold while rst_n is low
    task automatic check_reset_levels(input int first_links);
      for (int m = 0; m < first_links; m++)
        if (lnk_tx[m] !== 1'b0)
          fail($sformatf("lnk_tx[%0d] is %b in reset", m, lnk_tx[m]));
      if (up_tx_v !== 1'b0 || up_tx_d !== 4'h0)
        fail($sformatf("up_tx_v/up_tx_d are %b/%h in reset", up_tx_v, up_tx_d));
      if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b in reset", spi_miso));
      if (fault_n !== 1'b1)
        fail($sformatf("fault_n is %b in reset", fault_n));
      if (scan_out !== 2'b00)
        fail($sformatf("scan_out is %b in reset", scan_out));
    endtask

    // Pulse rst_n for the given time, then keep SPI quiet for the start-up time. The
    // pin levels are judged only in a reset that follows normal operation: from a
    // random start state a flop whose reset net starts low sees no reset edge in
    // simulation until its clock runs, and core_clk is stopped in reset.
    task automatic chip_reset(input real low_ns, input bit check_levels);
      reset_low_ns = low_ns;
      reset_requests++;
      if (check_levels) begin
        #(low_ns / 2.0);
        check_reset_levels(links);
      end
      wait (resets_done == reset_requests);
      #(40.0);
      ctrl_value = 64'h0;
      trip_sticky = 1'b0;
      for (int m = 0; m < MODULES; m++)
        rtt_ok[m] = 1'b0;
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

    // Register values of the rate in use. Runs that read much over SPI between
    // cycles stretch the flywheel to its longest, so that it never starts a cycle.
    task automatic write_timing();
      logic [31:0] flywheel;
      if (mode_b) begin
        flywheel = flywheel_long ? 32'hFFFF_FFFF : {16'd60, 16'd6000};
        timing0 = {16'd120, 16'd135, flywheel};
        timing1 = {16'h0, health_down, health_up, 16'd120, 16'd480};
      end else begin
        flywheel = flywheel_long ? 32'hFFFF_FFFF : {16'd75, 16'd7500};
        timing0 = {16'd150, 16'd135, flywheel};
        timing1 = {16'h0, health_down, health_up, 16'd150, 16'd600};
      end
      reg_write(REG_TIMING0, timing0);
      reg_write(REG_TIMING1, timing1);
      chip_ps = mode_b ? int'(3000.0 * clk_b_ns) : int'(3000.0 * clk_a_ns);
    endtask

    task automatic load_calibration();
      note($sformatf("writing calibration of the enabled modules, LINK_EN %h", link_en));
      for (int m = 0; m < links; m++) begin
        if (link_en[m]) begin
          mem_write(REGION_CAL, 2 * m, cal_cases[m][127:64]);
          mem_write(REGION_CAL, 2 * m + 1, cal_cases[m][63:0]);
        end
      end
    endtask

    task automatic set_plans(input logic [3:0] first, input logic [3:0] second);
      for (int m = 0; m < MODULES; m++) begin
        plan0[m] = first;
        plan1[m] = second;
      end
    endtask

    task automatic set_fibers(input int fiber);
      for (int m = 0; m < MODULES; m++)
        fiber_ps[m] = fiber;
    endtask

    // Reset, identify and configure the chip for traffic on the enabled links
    task automatic bring_up(input bit to_mode_b, input logic [31:0] enable);
      chip_reset(100.0, 1'b0);
      identify();
      mode_b = 1'b0;
      if (to_mode_b)
        switch_rate(1'b1);
      write_timing();
      link_en = enable & (32'hFFFF_FFFF >> (32 - links));
      if (link_en != 32'hFFFF_FFFF >> (32 - links))
        reg_write(REG_LINK_EN, {32'h0, link_en});
      load_calibration();
    endtask

    // Halt, change the rate and restart, as the specification's rate change asks
    task automatic switch_rate(input bit to_mode_b);
      logic [63:0] status;
      ctrl_set(CTRL_RUN, 1'b0);
      wait_status(64'h1, 64'h1, 100.0, "idle");
      ctrl_set(CTRL_CLK_SEL, to_mode_b);
      wait_status(64'h2, {62'h0, to_mode_b, 1'b0}, 20.0, to_mode_b ? "clk_b active" : "clk_a active");
      mode_b = to_mode_b;
      write_timing();
      ctrl_write(64'h1 << CTRL_RTT_CLEAR);
      for (int m = 0; m < MODULES; m++)
        rtt_ok[m] = 1'b0;
      note($sformatf("core clock now from %s", mode_b ? "clk_b" : "clk_a"));
    endtask

    // Read STATUS to learn the number that the next cycle takes, then set run
    task automatic start_traffic();
      logic [63:0] status;
      reg_read(REG_STATUS, status);
      next_cycle = status[15:8] + 8'd1;
      ctrl_set(CTRL_RUN, 1'b1);
    endtask

    // Control cycles

    // With keep_frames the frames that the last check left for this cycle stay counted
    task automatic prepare_cycle(input int set, input bit keep_frames = 1'b0);
      frame_set = set;
      for (int m = 0; m < MODULES; m++) begin
        status_in[m] = frame_cases[MODULES * set + m][255:128];
        cmd_snap[m] = keep_frames ? cmd_snap[m] + frames_used[m] : cmd_count[m];
        bad_snap[m] = cmd_bad[m];
      end
      rec_snap = u_arm.rec_count;
    endtask

    // Send a good block with fresh commands, at once or from the given up_clk edge
    task automatic send_good_block(input longint start_edge = 0);
      for (int m = 0; m < MODULES; m++) begin
        u_arm.block_cmd[m] = {$urandom, $urandom};
        pending_cmd[m] = u_arm.block_cmd[m];
      end
      pending_seq = next_seq;
      next_seq++;
      u_arm.send_block(pending_seq, 0, start_edge);
      if (start_edge != 0 && u_arm.block_start_edge != start_edge)
        fail($sformatf("block started at up_clk edge %0d, asked for %0d", u_arm.block_start_edge, start_edge));
    endtask

    // Send a block whose commands must never reach a fiber, bad or dropped
    task automatic send_unused_block(input int fault);
      for (int m = 0; m < MODULES; m++)
        u_arm.block_cmd[m] = {$urandom, $urandom};
      u_arm.send_block(next_seq, fault);
      next_seq++;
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

    // Compare a received record word by word
    task automatic compare_record(input int slot, input logic [7:0] cycle, input logic [31:0] expected [RECORD_WORDS]);
      int mismatches;
      if (u_arm.rec_length[slot] != 8 * RECORD_WORDS)
        fail($sformatf("cycle %0d: record of %0d nibbles", cycle, u_arm.rec_length[slot]));
      mismatches = 0;
      for (int w = 0; w < RECORD_WORDS; w++) begin
        if (u_arm.rec_words[slot][w] !== expected[w]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("cycle %0d: record word %0d is %h, expected %h", cycle, w,
                           u_arm.rec_words[slot][w], expected[w]));
        end
      end
    endtask

    // Wait for the next record, then check it and the cycle's command frames. A cycle whose
    // record cannot leave the chip yet is checked with stalled set, and its expected record
    // is left in record_expected.
    task automatic finish_cycle(input bit stale, input bit flywheel, input real limit_us, output bit received,
                                input bit stalled = 1'b0);
      logic [31:0] expected [RECORD_WORDS];
      logic [31:0] crc;
      logic [63:0] word0;
      logic [63:0] payload;
      logic [23:0] arm_sum;
      logic [7:0]  count;
      logic [31:0] fault_mask;
      logic [7:0]  cycle;
      logic [7:0]  seq;
      int          slot;
      int          wanted;
      int          got;
      real         start_us;
      longint      first_end;
      longint      last_end;
      longint      end_ps;

      // wait for the record
      start_us = now_us();
      while (!stalled && u_arm.rec_count == rec_snap && now_us() - start_us < limit_us)
        #(100.0);
      received = stalled || (u_arm.rec_count != rec_snap);
      if (!received) begin
        fail($sformatf("no status record within %0.0f us", limit_us));
        return;
      end
      slot = rec_snap % 16;
      if (!stalled && u_arm.rec_count != rec_snap + 1)
        fail($sformatf("%0d records where one was expected", u_arm.rec_count - rec_snap));

      if (!stale) begin
        for (int m = 0; m < MODULES; m++)
          good_cmd[m] = pending_cmd[m];
        good_seq = pending_seq;
      end
      cycle = next_cycle;
      seq = good_seq;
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
        last_outcome[m] = outcome(m);
      end

      expected[0] = {RECORD_TYPE, cycle, seq, 5'h0, trip_sticky, flywheel, stale};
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
      record_expected = expected;
      if (!stalled) begin
        compare_record(slot, cycle, expected);
        last_cycle_ns = (u_arm.rec_end_ps[slot] - u_arm.block_start_ps) / 1000;
      end

      // each enabled link got attempt 0, and attempt 1 exactly when attempt 0 failed
      for (int m = 0; m < links; m++) begin
        wanted = !link_en[m] ? 0 : reply_accepted(plan0[m]) ? 1 : 2;
        got = cmd_count[m] - cmd_snap[m];
        // leave frames of the next cycle, which may end before this record does
        if (frames_by_cycle)
          while (got > 0 && cmd_log[m][(cmd_snap[m] + got - 1) % 8][63:56] == cycle + 8'd1)
            got--;
        frames_used[m] = got;
        if (got != wanted) begin
          fail($sformatf("cycle %0d: link %0d received %0d command frames, expected %0d", cycle, m, got, wanted));
          continue;
        end
        for (int k = 0; k < wanted; k++) begin
          payload = command_payload(cycle, k[0], stale, m, good_cmd[m][47:0]);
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
          if (!rtt_ok[m] || !link_en[m] || frames_used[m] <= k)
            continue;
          end_ps = cmd_end_ps[m][(cmd_snap[m] + k) % 8];
          if (first_end == 0 || end_ps < first_end)
            first_end = end_ps;
          if (end_ps > last_end)
            last_end = end_ps;
        end
        if (last_end - first_end >= chip_ps)
          fail($sformatf("cycle %0d attempt %0d: command ends spread over %0d ps at the submodules",
                         cycle, k, last_end - first_end));
      end

      // the first good reply of attempt 0 measures the round trip
      for (int m = 0; m < links; m++)
        if (link_en[m] && reply_accepted(plan0[m]))
          rtt_ok[m] = 1'b1;

      note($sformatf("cycle %0d: %s, %0d modules summed, %0.0f ns from block%s%s", cycle,
                     stalled ? "commands checked" : "record checked", count, real'(last_cycle_ns),
                     stale ? ", stale" : "", flywheel ? ", flywheel" : ""));
      for (int m = 0; m < MODULES; m++)
        bad_snap[m] = cmd_bad[m];
    endtask

    // One block-timed cycle, with the block sent as soon as it is called
    task automatic block_cycle(input int set);
      bit received;
      prepare_cycle(set);
      send_good_block();
      finish_cycle(1'b0, 1'b0, 80.0, received);
    endtask

    function automatic logic [3:0] finished_bank();
      return last_cycle[0] ? REGION_BANK1 : REGION_BANK0;
    endfunction

    // Raw payload of a module's gathered frame in the last cycle, with its echo
    function automatic logic [127:0] gathered_payload(input int m);
      logic [127:0] payload;
      payload = frame_cases[MODULES * frame_set + m][255:128];
      payload[127:120] = last_cycle;
      payload[119] = (last_outcome[m] == 2);
      return payload;
    endfunction

    // Check the finished bank's raw words, and the processed words if asked, of one module
    task automatic check_bank_module(input int m, input bit processed);
      logic [127:0] payload;
      logic [63:0] word1;
      payload = gathered_payload(m);
      word1 = frame_cases[MODULES * frame_set + m][63:0];
      if (last_outcome[m] == 0) begin
        payload = '0;
        word1 = '0;
      end
      expect_mem(finished_bank(), 2 * m, payload[127:64], $sformatf("module %0d raw word 0", m));
      expect_mem(finished_bank(), 2 * m + 1, payload[63:0], $sformatf("module %0d raw word 1", m));
      if (processed) begin
        expect_mem(finished_bank(), 8'h40 + 2 * m, last_word0[m], $sformatf("module %0d processed word 0", m));
        expect_mem(finished_bank(), 8'h41 + 2 * m, word1, $sformatf("module %0d processed word 1", m));
      end
    endtask

    // Check a link record's counters in the finished bank. The frame ends after bit 24,
    // the last one needed.
    task automatic check_link_record(input int m, input bit retried, input int crc_errors, input int dropped);
      logic [63:0] data;
      mem_read(finished_bank(), 8'h80 + m, data, 136);
      if (data[39] !== retried || data[36:32] !== crc_errors[4:0] || data[28:24] !== dropped[4:0])
        fail($sformatf("cycle %0d link %0d record %h: retried %0d, crc %0d, dropped %0d expected", last_cycle, m,
                       data, retried, crc_errors, dropped));
    endtask

    task automatic check_noreply_mask();
      logic [63:0] data;
      logic [31:0] mask;
      mask = '0;
      for (int m = 0; m < links; m++)
        mask[m] = (last_outcome[m] == 0);
      mem_read(finished_bank(), 8'hA1, data);
      if (data[63:32] !== mask)
        fail($sformatf("cycle %0d: noreply_mask %h, expected %h", last_cycle, data[63:32], mask));
    endtask

    // Read the words of one module in one cycle from the recorder
    task automatic check_recorder_module(input logic [7:0] cycle, input int m, input bit gathered,
                                         input logic [127:0] payload);
      logic [3:0] region;
      int address;
      region = REGION_RECORDER + cycle[2:0];
      address = int'(cycle[4:3]) * 64 + 2 * m;
      if (gathered) begin
        expect_mem(region, address, payload[127:64], $sformatf("recorder cycle %0d module %0d word 0", cycle, m));
        expect_mem(region, address + 1, payload[63:0], $sformatf("recorder cycle %0d module %0d word 1", cycle, m));
      end else begin
        expect_mem(region, address, recorder_no_reply(cycle),
                   $sformatf("recorder cycle %0d module %0d no-reply", cycle, m));
        expect_mem(region, address + 1, 64'h0, $sformatf("recorder cycle %0d module %0d word 1", cycle, m));
      end
    endtask

    // Wait until no submodule is sending, then take new snapshots
    task automatic settle(input real time_us);
      #(time_us * 1000.0);
      for (int m = 0; m < MODULES; m++) begin
        cmd_snap[m] = cmd_count[m];
        bad_snap[m] = cmd_bad[m];
      end
      rec_snap = u_arm.rec_count;
    endtask

    task automatic expect_links_quiet(input string what);
      for (int m = 0; m < links; m++)
        if (lnk_tx[m] !== 1'b0)
          fail($sformatf("%s: lnk_tx[%0d] is %b", what, m, lnk_tx[m]));
    endtask

    // The chip length at the submodule ends follows the selected clock
    task automatic check_chip_length();
      int expected;
      expected = mode_b ? int'(3000.0 * clk_b_ns) : int'(3000.0 * clk_a_ns);
      for (int m = 0; m < links; m++)
        if (link_en[m] && (chip_measured_ps[m] < expected * 99 / 100 || chip_measured_ps[m] > expected * 101 / 100))
          fail($sformatf("link %0d chip measured %0d ps, expected %0d ps", m, chip_measured_ps[m], expected));
      note($sformatf("command chips of %0d ps at the submodules", chip_measured_ps[0]));
    endtask

    // Round trips follow twice the fiber plus the turnaround error, with a fixed remainder
    task automatic check_round_trips();
      logic [63:0] data;
      int residue;
      int residue_min;
      int residue_max;
      real period_ps;
      period_ps = 1000.0 * (mode_b ? clk_b_ns : clk_a_ns);
      residue_min = 1 << 30;
      residue_max = -(1 << 30);
      for (int m = 0; m < links; m++) begin
        if (!link_en[m])
          continue;
        mem_read(finished_bank(), 8'h80 + m, data);
        residue = int'(data[59:48]) - int'((2.0 * fiber_ps[m] + turn_error_ps[m]) / period_ps);
        residue_min = (residue < residue_min) ? residue : residue_min;
        residue_max = (residue > residue_max) ? residue : residue_max;
        if (data[0] !== 1'b1)
          fail($sformatf("link %0d record %h without rtt_valid", m, data));
      end
      note($sformatf("round trips less the fibers: %0d to %0d core cycles", residue_min, residue_max));
      if (residue_max - residue_min > 3)
        fail("round trips do not follow the fibers");
    endtask

    // Runs

    // Sustained traffic on every link, each retried once; the power workload
    task automatic run_workload(input bit in_mode_b);
      bit received;
      longint worst;
      logic [63:0] data;
      int lat_max;

      // one good attempt sets link_up, and two failed ones in a row clear it
      flywheel_long = 1'b0;
      health_up = 8'd1;
      health_down = 8'd2;
      bring_up(in_mode_b, 32'hFFFF_FFFF);
      set_fibers(1000000);
      start_traffic();
      background = 1'b1;
      fork
        spi_background();
      join_none

      // All links but link 0 reply at once, so most of their frames still wait at
      // the gather when link 0's retry is launched.
      note("cycle 1 measures the round trips, and link 0 is retried");
      set_plans(REPLY_GOOD, REPLY_GOOD);
      plan0[0] = REPLY_NONE;
      block_cycle(0);

      // The background reads stop during the second cycle, so that the next block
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

        // Read LINK_STATE between the failed attempt 0 and the end of the retry's
        // reply, 8 us after link 0's command has left the chip.
        if (c == 2) begin
          wait (cmd_count[0] != cmd_snap[0]);
          #(8000.0);
          reg_read(REG_LINK_STATE, data);
          if (data[31:0] !== link_en)
            fail($sformatf("link_up %h after one failed attempt, expected %h", data[31:0], link_en));
        end
        finish_cycle(1'b0, 1'b0, 80.0, received);
        if (last_cycle_ns > worst)
          worst = last_cycle_ns;
      end
      $display("FIGURE cycle_%s_ns %0d", in_mode_b ? "b" : "a", worst);

      // The first cycle after rtt_clear launches at offset 0, so replies come back
      // 1.5 us / LINKS apart. The longest fiber is 0.75 us, so that every link has
      // a launch offset of at least 30 cycles in the cycles after.
      note("fibers spread so that no two replies meet at the gather");
      background_stop();
      ctrl_write((64'h1 << CTRL_RTT_CLEAR) | (64'h1 << CTRL_LAT_CLEAR));
      for (int m = 0; m < MODULES; m++) begin
        fiber_ps[m] = 750000 * m / links;
        rtt_ok[m] = 1'b0;
      end
      set_plans(REPLY_GOOD, REPLY_GOOD);
      block_cycle(3);
      reg_read(REG_COUNT1, data);
      lat_max = int'(data[39:32]);
      $display("FIGURE status_latency_cycles %0d", lat_max);
      if (lat_max == 0)
        fail("LAT_MAX recorded no frame");
      reg_read(REG_ARM, data);
      if (data[31:0] !== u_arm.rec_words[rec_snap % 16][1] || data[63:32] !== u_arm.rec_words[rec_snap % 16][2])
        fail($sformatf("ARM register %h does not match the last record", data));

      // Mode B only, so that the power workload keeps its activity. The round trips of
      // cycle 4 are valid, so every link launches at its own offset. Both replies fail,
      // the first by a stall inside a frame whose bits are right. The links are disabled
      // for the read-out, which shortens the simulation.
      if (in_mode_b) begin
        note("every link at its offset, a stalled reply to attempt 0 and a CRC error on the retry");
        set_plans(REPLY_STALL, REPLY_CRC);
        block_cycle(4);
        reg_write(REG_LINK_EN, 64'h0);
        for (int m = 0; m < links; m++)
          check_link_record(m, 1'b1, 2, 0);
      end
    endtask

    // Unequal fibers on every eighth link and three more, and turnarounds off by up to a quarter chip
    task automatic spread_fibers();
      for (int m = 0; m < MODULES; m++) begin
        fiber_ps[m] = (m == 0) ? 0 : (m == 2) ? 1000000 : int'($urandom % 1000001);
        turn_error_ps[m] = int'($urandom % (chip_ps / 2 + 1)) - chip_ps / 4;
      end
    endtask

    // Halt, A to B, B to A, with traffic checked in each mode
    task automatic run_rate_switch();
      bring_up(1'b0, 32'h0101_0155);
      spread_fibers();
      start_traffic();

      note("mode A");
      set_plans(REPLY_GOOD, REPLY_GOOD);
      block_cycle(0);
      for (int m = 0; m < MODULES; m++)
        plan0[m] = (m % 3 == 0) ? REPLY_NONE : REPLY_GOOD;
      block_cycle(1);
      check_chip_length();

      switch_rate(1'b1);
      spread_fibers();
      ctrl_set(CTRL_RUN, 1'b1);
      set_plans(REPLY_GOOD, REPLY_GOOD);
      block_cycle(2);
      for (int m = 0; m < MODULES; m++)
        plan0[m] = (m % 3 == 1) ? REPLY_NONE : REPLY_GOOD;
      block_cycle(3);
      check_chip_length();

      switch_rate(1'b0);
      ctrl_set(CTRL_RUN, 1'b1);
      set_plans(REPLY_GOOD, REPLY_GOOD);
      block_cycle(4);
      check_chip_length();
    endtask

    // Bad, late, extra and missing replies; the protocol cases PC7 and PC8
    task automatic run_reply_errors();
      logic [3:0] first [24];
      logic [3:0] second [24];
      int crc_errors [24];
      int dropped [24];
      int faulty;
      logic [31:0] up_expected;
      logic [63:0] data;

      // Links 13 to 23 repeat the faults that need no timing of their own, so that
      // every link's counters are seen to count.
      first = '{REPLY_CRC, REPLY_CODE, REPLY_NONE, REPLY_LATE, REPLY_EXTRA, REPLY_CYCLE, REPLY_ATTEMPT,
                REPLY_NONE, REPLY_CRC, REPLY_CYCLE, REPLY_LATE, REPLY_GOOD, REPLY_EXTRA,
                REPLY_CYCLE, REPLY_ATTEMPT, REPLY_NONE, REPLY_CRC, REPLY_CYCLE, REPLY_GOOD, REPLY_EXTRA,
                REPLY_CRC, REPLY_CODE, REPLY_NONE, REPLY_EXTRA};
      second = '{REPLY_GOOD, REPLY_GOOD, REPLY_GOOD, REPLY_GOOD, REPLY_GOOD, REPLY_GOOD, REPLY_GOOD,
                 REPLY_NONE, REPLY_CODE, REPLY_ATTEMPT, REPLY_NONE, REPLY_GOOD, REPLY_GOOD,
                 REPLY_GOOD, REPLY_GOOD, REPLY_NONE, REPLY_CODE, REPLY_ATTEMPT, REPLY_GOOD, REPLY_GOOD,
                 REPLY_GOOD, REPLY_GOOD, REPLY_GOOD, REPLY_GOOD};
      crc_errors = '{1, 1, 0, 0, 0, 0, 0, 0, 2, 0, 0, 0, 0, 0, 0, 0, 2, 0, 0, 0, 1, 1, 0, 0};
      dropped = '{0, 0, 0, 1, 1, 1, 1, 0, 0, 2, 1, 0, 1, 1, 1, 0, 0, 2, 0, 1, 0, 0, 0, 1};

      // one good attempt sets link_up, and two failed ones in a row clear it
      health_up = 8'd1;
      health_down = 8'd2;
      bring_up(1'b0, 32'hFFFF_FFFF);
      faulty = (links < 24) ? links : 24;
      set_fibers(1000000);
      start_traffic();
      set_plans(REPLY_GOOD, REPLY_GOOD);
      block_cycle(0);

      // Link 3's frame syncs just after its window. Link 10's attempt-0 frame syncs
      // inside its retry window (PC8). Link 12 repeats its frame two bits later.
      note($sformatf("reply faults on links 0 to %0d", faulty - 1));
      late_ps[3] = 1000000;
      late_ps[10] = 11000000;
      extra_gap_ps[4] = 500000;
      extra_gap_ps[12] = 4 * chip_ps;
      for (int k = 0; k < faulty; k++) begin
        plan0[k] = first[k];
        plan1[k] = second[k];
      end
      block_cycle(1);

      for (int k = 0; k < faulty; k++)
        check_link_record(k, !reply_accepted(first[k]), crc_errors[k], dropped[k]);
      up_expected = link_en;
      for (int k = 0; k < faulty; k++)
        if (!reply_accepted(first[k]) && !reply_accepted(second[k]))
          up_expected[k] = 1'b0;
      reg_read(REG_LINK_STATE, data);
      if (data[31:0] !== up_expected)
        fail($sformatf("link_up %h after two failed attempts on some links, expected %h", data[31:0], up_expected));
      check_noreply_mask();
      check_bank_module(7, 1'b1);
      check_bank_module(12, 1'b0);
      check_recorder_module(last_cycle, 8, 1'b0, '0);
    endtask

    // Bad and missing blocks, a block in the launch delay of a flywheel start (PC1),
    // blocks that return at another phase (PC3, PC5) and blocks while halted
    task automatic run_block_errors();
      bit received;
      real period_ns;
      real start_ns;
      real expiry_ns;
      real resume_ns;
      real core_ns;
      logic [63:0] count0;
      logic [63:0] count1;

      up_ppm = ($urandom % 2) ? 100 : -100;
      up_drive_ps = 1000 + $urandom % 3501;
      note($sformatf("up_clk offset %0d ppm, data %0d ps after its edge", up_ppm, up_drive_ps));
      bring_up(1'b0, 32'h0000_0303);
      set_fibers(1000000);
      set_plans(REPLY_GOOD, REPLY_GOOD);

      // a 30 us cycle keeps the run short, and the flywheel follows it
      period_ns = 30000.0;
      core_ns = clk_a_ns;
      reg_write(REG_TIMING0, {16'd150, 16'd135, 16'd75, 16'd4500});
      start_traffic();

      note("a bad block before the first good one starts nothing");
      prepare_cycle(0);
      send_unused_block(1);
      #(($urandom % 10000) * 1.0);
      start_ns = $realtime;
      for (int c = 0; c < 2; c++) begin
        prepare_cycle(c);
        #(start_ns + c * period_ns - $realtime);
        send_good_block();
        finish_cycle(1'b0, 1'b0, 40.0, received);
      end

      note("bad blocks, so the flywheel starts a stale cycle");
      prepare_cycle(2);
      #(start_ns + 2 * period_ns - $realtime);
      fork
        begin
          send_unused_block(1);
          #(500.0);
          send_unused_block(3);
          #(500.0);
          send_unused_block(2);
          #(500.0);
          send_unused_block(4);
        end
      join_none

      // The next expiry follows this cycle's launch by flywheel plus margin less the
      // launch delay. A block is timed to pass its CRC 60 core cycles after it.
      wait (cmd_count[0] != cmd_snap[0]);
      expiry_ns = (cmd_end_ps[0][cmd_snap[0] % 8] - fiber_ps[0]) / 1000.0 - 2.0 * COMMAND_BITS * chip_ps / 1000.0
                  + (4575 - 135) * core_ns;
      resume_ns = expiry_ns + 60 * core_ns - (2 + 8 * BLOCK_WORDS) * 10.0;
      finish_cycle(1'b1, 1'b1, 40.0, received);

      note("no block, then one block inside the flywheel cycle's launch delay");
      prepare_cycle(3);
      fork
        begin
          #(resume_ns - $realtime);
          send_unused_block(0);
        end
      join_none
      finish_cycle(1'b1, 1'b1, 50.0, received);

      note("blocks on the new phase");
      for (int c = 4; c < 6; c++) begin
        prepare_cycle(c);
        #(resume_ns + (c - 3) * period_ns - $realtime);
        send_good_block();
        finish_cycle(1'b0, 1'b0, 40.0, received);
      end

      // Five good blocks have committed, so the rewind below comes at an odd count. A
      // rewind that moved the count there would make the next commit change three bits
      // of the Gray count, which the receiver's one-step assertion reports.
      note("a bad block and then a good one while halted start nothing");
      ctrl_set(CTRL_RUN, 1'b0);
      wait_status(64'h1, 64'h1, 100.0, "idle");
      settle(0.0);
      send_unused_block(1);
      send_unused_block(0);

      // Take the bad-block count past 16 with header words sent alone, so that its
      // upper bits are read back too.
      note("eleven blocks of one word");
      for (int k = 0; k < 11; k++)
        send_unused_block(5);
      settle(2.0);
      for (int m = 0; m < links; m++)
        if (cmd_count[m] != cmd_snap[m])
          fail($sformatf("link %0d sent a command while halted", m));

      reg_read(REG_COUNT0, count0);
      reg_read(REG_COUNT1, count1);
      if (count0 !== {16'd2, 16'd1, 16'd4, 16'd6})
        fail($sformatf("COUNT0 %h, expected 6 cycles, 4 accepted, 1 dropped, 2 flywheel starts", count0));
      if (count1[15:0] !== 16'd17)
        fail($sformatf("COUNT1 %h, expected 17 bad blocks", count1));
    endtask

    // Unequal fibers and turnarounds, commands end together at the submodules
    task automatic run_alignment();
      longint arrive_ps [3];
      longint shift_ps;
      logic [63:0] data;

      bring_up(1'b0, 32'h0F0F_0F0F);
      spread_fibers();
      submodule_ppm = ($urandom % 2) ? 100 : -100;
      start_traffic();
      set_plans(REPLY_GOOD, REPLY_GOOD);
      // The third cycle launches 25 cycles sooner. Its launch delay of 110 cycles
      // still covers the copy and the fetch, which take about 96.
      for (int c = 0; c < 3; c++) begin
        if (c == 2) begin
          for (int m = 0; m < MODULES; m++)
            plan0[m] = (m % 2) ? REPLY_NONE : REPLY_GOOD;
          timing0[47:32] = 16'd110;
          reg_write(REG_TIMING0, timing0);
        end
        block_cycle(c);
        arrive_ps[c] = cmd_end_ps[0][cmd_snap[0] % 8] - u_arm.block_end_ps;
        if (c == 0) begin
          reg_read(REG_LINK_STATE, data);
          if (data[63:32] !== link_en)
            fail($sformatf("rtt_valid %h after the first cycle", data[63:32]));
        end
      end

      // the arrival follows the block by the launch delay and a fixed time, so every chip of an arm agrees
      shift_ps = longint'(25.0 * clk_a_ns * 1000.0);
      if (arrive_ps[2] + shift_ps - arrive_ps[1] > chip_ps || arrive_ps[1] - arrive_ps[2] - shift_ps > chip_ps)
        fail($sformatf("arrival after the block moved from %0d ps to %0d ps, expected %0d ps sooner",
                       arrive_ps[1], arrive_ps[2], shift_ps));
      check_round_trips();
    endtask

    // Register and memory window access, and reads of the active bank during gather bursts
    task automatic run_spi();
      bit received;
      logic [63:0] data;
      logic [63:0] pattern;
      logic [3:0] regions [22];
      int words [22];
      int early_count;
      int late_count;

      // the first frame starts 40 ns after rst_n rises
      bring_up(1'b0, 32'h0000_00FF);

      note("register access rules");
      reg_write(REG_ID, 64'h0);
      reg_read(REG_ID, data);
      if (data[63:48] !== 16'h5642)
        fail($sformatf("ID changed by a write: %h", data));
      reg_write(12'h00B, 64'hFFFF_FFFF_FFFF_FFFF);
      reg_read(12'h00B, data);
      if (data !== 64'h0)
        fail($sformatf("unused register word 0x00B reads %h", data));
      expect_mem(4'd7, 12'h010, 64'h0, "unused region 7");
      mem_write(REGION_CAL, 12'h040, 64'hFFFF_FFFF_FFFF_FFFF);
      expect_mem(REGION_CAL, 12'h040, 64'h0, "calibration word 0x40");

      // the timing registers as bring-up wrote them
      reg_read(REG_TIMING0, data);
      if (data !== timing0)
        fail($sformatf("TIMING0 reads %h, written %h", data, timing0));
      reg_read(REG_TIMING1, data);
      if (data !== timing1)
        fail($sformatf("TIMING1 reads %h, written %h", data, timing1));
      reg_read(REG_LINK_EN, data);
      if (data !== {32'h0, link_en})
        fail($sformatf("LINK_EN reads %h, written %h", data, link_en));

      // Each recorder macro gets a second word that differs from its first in one
      // address bit, a different bit in each macro. It is written after the first,
      // so an address line held at either level shows when the first is read back.
      note("a pattern through the window into every macro");
      regions = '{REGION_BANK0, REGION_BANK1, REGION_QUEUE, REGION_CAL, REGION_RXBUF, REGION_TXBUF,
                  4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15,
                  4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
      words = '{'hF3, 'hE5, 'hFF, 'h3F, 'h7E, 'hFD, 'hF8, 'h79, 'hFA, 'h7B, 'hFC, 'h7D, 'hFE, 'h7F,
                'hF0, 'h69, 'hDA, 'h3B, 'h7C, 'h7C, 'hFC, 'h7B};
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 22; k++) begin
          pattern = (k % 2) ? 64'h5A5A_0F0F_3C3C_9669 : 64'hA5A5_F0F0_C3C3_6996;
          if (k >= 14)
            pattern = ~pattern;
          pattern[63:56] = pattern[63:56] ^ {regions[k], 4'h0};
          if (regions[k] == REGION_RXBUF || regions[k] == REGION_TXBUF)
            pattern[63:32] = 32'h0;
          if (pass == 0)
            mem_write(regions[k], words[k], pattern);
          else if (k < 14)
            expect_mem(regions[k], words[k], pattern, "window pattern");
        end
      end

      note("traffic, with window reads during both gather bursts");
      set_fibers(1000000);
      start_traffic();
      set_plans(REPLY_GOOD, REPLY_GOOD);
      block_cycle(0);

      for (int m = 0; m < MODULES; m++)
        plan0[m] = (m % 2) ? REPLY_NONE : REPLY_GOOD;
      mem_write(next_cycle[0] ? REGION_BANK1 : REGION_BANK0, 12'h0F0, 64'hC0DE_0000_1234_5678);
      prepare_cycle(1);
      fork
        send_good_block();
      join_none

      // time each read so that its request crosses as the burst starts
      early_count = reply_count[0];
      late_count = reply_count[1];
      wait (reply_count[0] != early_count);
      #(2.0 * STATUS_BITS * chip_ps / 1000.0 - 24 * 40.0);
      expect_mem(next_cycle[0] ? REGION_BANK1 : REGION_BANK0, 12'h0F0, 64'hC0DE_0000_1234_5678,
                 "active bank during the attempt 0 burst");
      wait (reply_count[1] != late_count);
      #(2.0 * STATUS_BITS * chip_ps / 1000.0 - 24 * 40.0);
      data = frame_cases[MODULES * 1][255:192];
      data[63:56] = next_cycle;
      expect_mem(next_cycle[0] ? REGION_BANK1 : REGION_BANK0, 12'h000, data, "active bank during the retry burst");
      finish_cycle(1'b0, 1'b0, 60.0, received);

      // the receive buffer holds the last block's first command
      data = u_arm.block_cmd[0];
      mem_read(REGION_RXBUF, 1, pattern);
      if (pattern !== {32'h0, data[63:32]}) begin
        mem_read(REGION_RXBUF, 129, pattern);
        if (pattern !== {32'h0, data[63:32]})
          fail("neither receive slot holds the last block");
      end
    endtask

    // A masked fault trips the chip and freezes the recorder (PC12)
    task automatic run_trip();
      logic [63:0] data;
      logic [7:0] trip_cycle;
      logic [7:0] after_cycle;
      int address;

      bring_up(1'b0, 32'h0000_0207);
      set_fibers(1000000);
      reg_write(REG_TRIP_MASK, 64'h1 << 9);
      ctrl_set(CTRL_TRIP_EN, 1'b1);
      start_traffic();
      set_plans(REPLY_GOOD, REPLY_GOOD);
      block_cycle(0);
      if (fault_n !== 1'b1)
        fail("fault_n low without a masked fault");

      // mark the recorder words of the trip cycle and of the cycle after it
      trip_cycle = next_cycle;
      after_cycle = next_cycle + 8'd1;
      address = int'(trip_cycle[4:3]) * 64;
      mem_write(REGION_RECORDER + trip_cycle[2:0], address + 2 * 1, 64'hFEED_0000_0000_0101);
      mem_write(REGION_RECORDER + trip_cycle[2:0], address + 2 * 1 + 1, 64'hFEED_0000_0000_0102);
      address = int'(after_cycle[4:3]) * 64;
      mem_write(REGION_RECORDER + after_cycle[2:0], address, 64'hFEED_0000_0000_0001);
      mem_write(REGION_RECORDER + after_cycle[2:0], address + 2 * 9, 64'hFEED_0000_0000_0009);

      note($sformatf("module 9 raises a submodule fault in cycle %0d, module 0 replies to the retry only, module 1 is silent",
                     trip_cycle));
      plan0[0] = REPLY_NONE;
      plan0[1] = REPLY_NONE;
      plan1[1] = REPLY_NONE;
      trip_sticky = 1'b1;
      block_cycle(FRAME_SETS - 1);
      if (fault_n !== 1'b0)
        fail("fault_n high after the trip cycle");
      reg_read(REG_STATUS, data);
      if (data[2] !== 1'b1 || data[3] !== 1'b1 || data[23:16] !== trip_cycle)
        fail($sformatf("STATUS %h after the trip in cycle %0d", data, trip_cycle));
      check_recorder_module(trip_cycle, 0, 1'b1, gathered_payload(0));
      check_recorder_module(trip_cycle, 1, 1'b0, '0);
      check_recorder_module(trip_cycle, 9, 1'b1, gathered_payload(9));

      note("the cycle after the trip leaves the frozen recorder alone");
      set_plans(REPLY_GOOD, REPLY_GOOD);
      block_cycle(0);
      expect_mem(REGION_RECORDER + after_cycle[2:0], address, 64'hFEED_0000_0000_0001, "frozen recorder");
      expect_mem(REGION_RECORDER + after_cycle[2:0], address + 2 * 9, 64'hFEED_0000_0000_0009, "frozen recorder");

      note("fault_clear");
      ctrl_write(64'h1 << CTRL_FAULT_CLEAR);
      trip_sticky = 1'b0;
      if (fault_n !== 1'b1)
        fail("fault_n still low after fault_clear");
      reg_read(REG_STATUS, data);
      if (data[2] !== 1'b0 || data[3] !== 1'b0)
        fail($sformatf("STATUS %h after fault_clear", data));
      block_cycle(1);
      check_recorder_module(last_cycle, 2, 1'b1, gathered_payload(2));
    endtask

    // Command frames cut by a reset reach no submodule whole
    task automatic check_cut_commands(input int whole_before [MODULES], input int cut_before [MODULES],
                                      input string what);
      for (int m = 0; m < links; m++)
        if (link_en[m] && (cmd_count[m] != whole_before[m] || cmd_bad[m] != cut_before[m] + 1))
          fail($sformatf("%s: link %0d sent %0d whole and %0d cut command frames, expected 0 and 1", what, m,
                         cmd_count[m] - whole_before[m], cmd_bad[m] - cut_before[m]));
    endtask

    // Each reset alone in mid-traffic, then all of them at their minimum lengths
    task automatic run_resets();
      bit received;
      logic [63:0] data;
      int nibbles;
      int whole_before [MODULES];
      int cut_before [MODULES];
      logic [31:0] enable;

      // start from whatever state the flops have, with rst_n at its minimum
      note("rst_n for 20 ns from the start state");
      chip_reset(20.0, 1'b0);
      identify();
      mode_b = 1'b0;
      write_timing();

      // links in every group, so that each group's reset is seen on the fibers
      enable = 32'h0001_010F;
      link_en = enable;
      reg_write(REG_LINK_EN, {32'h0, link_en});
      load_calibration();
      set_fibers(1000000);
      set_plans(REPLY_GOOD, REPLY_GOOD);
      start_traffic();
      block_cycle(0);

      // The reset lands while the command frames are on the fibers. A second block
      // is timed to end as the reset is released.
      note("CTRL.link_reset during the command frames");
      prepare_cycle(1);
      whole_before = cmd_count;
      cut_before = cmd_bad;
      send_good_block();
      fork
        begin
          #(6000.0);
          prepare_cycle(2);
        end
        begin
          #(3780.0);
          send_good_block();
        end
      join_none
      ctrl_set(CTRL_LINK_RESET, 1'b1);
      expect_links_quiet("link_reset");
      ctrl_set(CTRL_LINK_RESET, 1'b0);
      check_cut_commands(whole_before, cut_before, "link_reset");
      for (int m = 0; m < MODULES; m++)
        rtt_ok[m] = 1'b0;
      wait (cmd_count[0] != cmd_snap[0]);
      next_cycle = cmd_log[0][cmd_snap[0] % 8][63:56];
      finish_cycle(1'b0, 1'b0, 60.0, received);

      note("CTRL.up_reset while a record is on the line");
      prepare_cycle(3);
      send_good_block();
      wait (u_arm.current_nibbles != 0);
      ctrl_set(CTRL_UP_RESET, 1'b1);
      if (up_tx_v !== 1'b0)
        fail("up_tx_v high during up_reset");
      nibbles = u_arm.rec_length[rec_snap % 16];
      if (u_arm.rec_count != rec_snap + 1 || nibbles >= 8 * RECORD_WORDS)
        fail($sformatf("record of %0d nibbles, expected one cut short", nibbles));
      next_cycle++;
      good_cmd = pending_cmd;
      good_seq = pending_seq;
      reg_read(REG_COUNT1, data);
      if (data[31:0] !== 32'h0)
        fail($sformatf("COUNT1 %h during up_reset", data));

      note("a block that starts as up_reset ends");
      prepare_cycle(4);
      fork
        begin
          #(3580.0);
          send_good_block();
        end
      join_none
      ctrl_set(CTRL_UP_RESET, 1'b0);
      finish_cycle(1'b0, 1'b0, 60.0, received);

      // The second block is on up_rx_v when the receiver leaves reset.
      note("a block cut by up_reset is lost, and one that runs as up_reset ends is ignored");
      prepare_cycle(5);
      fork
        send_unused_block(0);
      join_none
      #(1000.0);
      ctrl_set(CTRL_UP_RESET, 1'b1);
      fork
        begin
          #(1000.0);
          send_unused_block(0);
        end
      join_none
      ctrl_set(CTRL_UP_RESET, 1'b0);
      block_cycle(5);
      reg_read(REG_COUNT1, data);
      if (data[31:0] !== {16'd1, 16'd0})
        fail($sformatf("COUNT1 %h, expected one record sent and no bad block since up_reset", data));

      note("spi_cs_n ends frames early");
      u_spi.cut_write({REGION_REGS, REG_TRIP_MASK}, 64'h0000_0000_FFFF_FFFF, 87);
      u_spi.cut_write({REGION_REGS, REG_TRIP_MASK}, 64'h0000_0000_FFFF_FFFF, 40);
      reg_read(REG_TRIP_MASK, data);
      if (data !== 64'h0)
        fail($sformatf("a write cut short changed TRIP_MASK to %h", data));

      note("rst_n for 20 ns during the command frames");
      prepare_cycle(6);
      send_good_block();
      #(1500.0);
      chip_reset(20.0, 1'b1);
      identify();
      link_en = enable;
      reg_read(REG_CTRL, data);
      if (data !== 64'h0)
        fail($sformatf("CTRL %h after rst_n", data));
      reg_read(REG_TIMING0, data);
      if (data !== {16'd150, 16'd135, 16'd75, 16'd7500})
        fail($sformatf("TIMING0 %h after rst_n", data));
      reg_read(REG_STATUS, data);
      if (data[15:0] !== 16'h0001)
        fail($sformatf("STATUS %h after rst_n", data));
      expect_mem(REGION_CAL, 0, cal_cases[0][127:64], "calibration kept over rst_n");
      check_cut_commands(cmd_snap, bad_snap, "rst_n");
      write_timing();
      reg_write(REG_LINK_EN, {32'h0, link_en});
      settle(10.0);
      start_traffic();
      block_cycle(0);

      note("link_reset and up_reset together, ended by rst_n at 20 ns");
      prepare_cycle(1);
      send_good_block();
      ctrl_value[CTRL_LINK_RESET] = 1'b1;
      ctrl_value[CTRL_UP_RESET] = 1'b1;
      ctrl_write(64'h0);
      expect_links_quiet("both soft resets");
      chip_reset(20.0, 1'b1);
      identify();
      link_en = enable;
      write_timing();
      reg_write(REG_LINK_EN, {32'h0, link_en});
      settle(10.0);
      start_traffic();
      block_cycle(2);

      // In test mode every clock follows spi_clk, which is stopped here, and every reset
      // synchronizer and release pipeline passes rst_n straight through. Entering the mode
      // must reset nothing, and rst_n alone must then clear the pins.
      note("rst_n for 20 ns in test mode while a record is on the line");
      prepare_cycle(3);
      send_good_block();
      wait (u_arm.current_nibbles != 0);
      test_mode_request = 1'b1;
      #(20.0);
      if (up_tx_v !== 1'b1)
        fail("up_tx_v fell when test_mode rose with rst_n high");
      chip_reset(20.0, 1'b1);
      test_mode_request = 1'b0;
      chip_reset(100.0, 1'b0);
      identify();
    endtask

    // Protocol cases PC6, PC10, PC11 and PC13, and the latency of a frame behind a grant
    task automatic run_protocol();
      bit received;
      logic [63:0] data;
      int late_cycles;

      bring_up(1'b0, 32'h0000_603F);
      set_fibers(1000000);
      reg_write(REG_TIMING1, {16'h0, 8'd1, 8'd1, 16'd150, 16'd600});
      start_traffic();

      // Links 13 and 14 have shorter fibers, so their frames come alone, long before
      // the others. Link 14's round trip is one core cycle longer, so its frame rises
      // in the cycle after link 13's grant and waits out the grant spacing.
      fiber_ps[13] = 500000;
      fiber_ps[14] = 500000 + int'(clk_a_ns * 500.0);

      // Links 0 to 5 reply at once, and links 3 and 4 send a second, different frame two
      // bits later. Link 0 is retried, so that the duplicates arrive while the cycle runs.
      note("PC11, PC13: links 0 to 5 at once, with two duplicates");
      set_plans(REPLY_GOOD, REPLY_GOOD);
      plan0[0] = REPLY_NONE;
      plan0[3] = REPLY_EXTRA;
      plan0[4] = REPLY_EXTRA;
      extra_gap_ps[3] = 4 * chip_ps;
      extra_gap_ps[4] = 4 * chip_ps;
      block_cycle(0);
      check_bank_module(3, 1'b1);
      check_bank_module(4, 1'b0);
      check_link_record(4, 1'b0, 0, 1);
      check_recorder_module(last_cycle, 3, 1'b1, gathered_payload(3));
      reg_read(REG_COUNT1, data);
      if (data[39:32] !== 8'd12)
        fail($sformatf("LAT_MAX %0d, expected 12 from link 14's frame", data[39:32]));

      // with both health thresholds at 1, one good attempt sets link_up
      reg_read(REG_LINK_STATE, data);
      if (data[31:0] !== link_en)
        fail($sformatf("link_up %h after one good attempt on every link", data[31:0]));

      // link 5's frame syncs two core cycles before its window closes
      mem_read(finished_bank(), 8'h85, data);
      late_cycles = 598 - int'(data[59:48]);
      late_ps[5] = int'(late_cycles * clk_a_ns * 1000.0);
      note($sformatf("PC10: link 5 round trip %0d cycles, its reply held %0d cycles", data[59:48], late_cycles));

      note("PC6: link 1 disabled for two cycles, and link 2 fails both attempts");
      link_en[1] = 1'b0;
      link_en[14:13] = 2'b00;
      reg_write(REG_LINK_EN, {32'h0, link_en});
      set_plans(REPLY_GOOD, REPLY_GOOD);
      plan0[2] = REPLY_NONE;
      plan1[2] = REPLY_NONE;
      block_cycle(1);
      check_noreply_mask();
      check_recorder_module(last_cycle, 1, 1'b0, '0);
      late_ps[5] = 0;
      reg_read(REG_LINK_STATE, data);
      if ((data[31:0] & 32'h3D) !== 32'h39)
        fail($sformatf("link_up %h, expected links 0, 3, 4 and 5 up and link 2 down", data[31:0]));
      set_plans(REPLY_GOOD, REPLY_GOOD);

      // a LINK_EN write during the cycle waits for the next one
      prepare_cycle(2);
      fork
        send_good_block();
      join_none
      wait (cmd_count[0] != cmd_snap[0]);
      reg_write(REG_LINK_EN, 64'hFFFF_FFFF);
      finish_cycle(1'b0, 1'b0, 60.0, received);
      check_noreply_mask();
      check_recorder_module(last_cycle, 1, 1'b0, '0);
      link_en = 32'hFFFF_FFFF >> (32 - links);
    endtask

    // Cycle starts at the pins

    // End of link 0's attempt-0 command of the cycle last checked, at the chip's pin. It
    // follows the cycle start by a fixed time while the launch delay and the offset stay.
    function automatic longint launch_ps();
      return cmd_end_ps[0][cmd_snap[0] % 8] - fiber_ps[0];
    endfunction

    function automatic int core_edges(input longint from_ps, input longint to_ps);
      return int'((to_ps - from_ps) / (1000.0 * clk_a_ns));
    endfunction

    task automatic expect_count0(input int cycles, input int accepted, input int dropped, input int flywheel,
                                 input string what);
      logic [63:0] count0;
      reg_read(REG_COUNT0, count0);
      if (count0 !== {flywheel[15:0], dropped[15:0], accepted[15:0], cycles[15:0]})
        fail($sformatf("%s: COUNT0 %h, expected %0d cycles, %0d accepted, %0d dropped, %0d flywheel starts", what,
                       count0, cycles, accepted, dropped, flywheel));
    endtask

    // A block and a flywheel expiry within three core cycles of each other (PC4). up_clk
    // runs at exactly 1.5 core cycles, so blocks an even number of up_clk edges apart
    // reach the core in the same phase, and their cycles start exactly 1.5 times that
    // many core cycles apart. The expiry is moved by the margin, one core cycle a step.
    task automatic run_expiry_race();
      localparam int BLOCK_EDGES = 3600;
      localparam int CORE_SPACING = 5400;
      localparam int FLYWHEEL_LEN = CORE_SPACING - 75;
      bit received;
      bit by_block;
      longint anchor_ps;
      longint next_edge;
      int margin;
      int spacing;
      int expected;
      int cycles;
      int accepted;
      int flywheel;

      u_arm.period_ps = int'(1500.0 * clk_a_ns);
      flywheel_long = 1'b0;
      bring_up(1'b0, 32'h0000_000F);
      set_fibers(1000000);
      set_plans(REPLY_GOOD, REPLY_GOOD);
      timing0 = {16'd150, 16'd135, 16'd75, 16'(FLYWHEEL_LEN)};
      reg_write(REG_TIMING0, timing0);
      start_traffic();

      // the second block is the first anchor
      note($sformatf("up_clk at %0d ps, blocks %0d up_clk edges apart", u_arm.period_ps, BLOCK_EDGES));
      next_edge = u_arm.edges + 10;
      for (int c = 0; c < 2; c++) begin
        prepare_cycle(c);
        send_good_block(next_edge);
        finish_cycle(1'b0, 1'b0, 40.0, received);
        next_edge += BLOCK_EDGES;
      end
      anchor_ps = launch_ps();
      cycles = 2;
      accepted = 2;
      flywheel = 0;

      // Step d is the block's start less the expiry, in core cycles. The block starts
      // CORE_SPACING cycles after the anchor, and the flywheel len + margin + 1 cycles.
      for (int d = -3; d <= 3; d++) begin
        margin = CORE_SPACING - FLYWHEEL_LEN - 1 - d;
        timing0[31:16] = 16'(margin);
        reg_write(REG_TIMING0, timing0);
        by_block = (d <= 0);
        note($sformatf("PC4: margin %0d, block %0d core cycles %s the expiry, expect a %s start", margin,
                       (d < 0) ? -d : d, (d <= 0) ? "before" : "after", by_block ? "block" : "flywheel"));
        prepare_cycle(2 + (d + 3) % 6);
        send_good_block(next_edge);
        next_edge += BLOCK_EDGES;
        finish_cycle(!by_block, !by_block, 40.0, received);
        if (!received)
          break;
        cycles++;
        spacing = core_edges(anchor_ps, launch_ps());
        expected = by_block ? CORE_SPACING : FLYWHEEL_LEN + margin + 1;
        if (spacing != expected)
          fail($sformatf("cycle %0d started %0d core cycles after the last, expected %0d", last_cycle, spacing,
                         expected));
        if (by_block) begin
          accepted++;
          anchor_ps = launch_ps();
          continue;
        end

        // The dropped block restarted the count, so a block one period after it is
        // accepted with the reset margin. It is the next anchor.
        flywheel++;
        timing0[31:16] = 16'd75;
        reg_write(REG_TIMING0, timing0);
        prepare_cycle(1);
        send_good_block(next_edge);
        next_edge += BLOCK_EDGES;
        finish_cycle(1'b0, 1'b0, 40.0, received);
        cycles++;
        accepted++;
        anchor_ps = launch_ps();
      end

      expect_count0(cycles, accepted, flywheel, flywheel, "after the sweep");
    endtask

    // Blocks every 50.000 us with the core clock 100 ppm fast (PC2). A block is accepted
    // when it starts at most len + margin + 1 core cycles after the last cycle start or
    // counted drop, so the tie goes to the block.
    task automatic drift_blocks(input int flywheel_len, input int margin, input int blocks, input bit drops,
                                input string what);
      localparam int BLOCK_EDGES = 5000;
      bit received;
      longint last_ps;
      longint next_edge;
      int spacing;
      int ties;
      int base [4];
      logic [63:0] count0;

      ctrl_set(CTRL_RUN, 1'b0);
      wait_status(64'h1, 64'h1, 100.0, "idle");
      timing0 = {16'd150, 16'd135, 16'(margin), 16'(flywheel_len)};
      reg_write(REG_TIMING0, timing0);
      reg_read(REG_COUNT0, count0);
      for (int k = 0; k < 4; k++)
        base[k] = int'(count0[16 * k +: 16]);
      start_traffic();
      note($sformatf("PC2, %s: flywheel_len %0d, margin %0d, %0d blocks", what, flywheel_len, margin, blocks));

      ties = 0;
      next_edge = u_arm.edges + 10;
      for (int b = 0; b < blocks; b++) begin
        prepare_cycle(b % FRAME_SETS);
        send_good_block(next_edge);
        next_edge += BLOCK_EDGES;
        finish_cycle(b > 0 && drops, b > 0 && drops, 60.0, received);
        if (!received)
          break;
        if (b == 0) begin
          last_ps = launch_ps();
          continue;
        end

        // After a drop the next flywheel start follows the dropped block, not its own count.
        spacing = core_edges(last_ps, launch_ps());
        last_ps = launch_ps();
        if (drops && b == 1 && spacing != flywheel_len + margin + 1)
          fail($sformatf("first flywheel start %0d core cycles after the block, expected %0d", spacing,
                         flywheel_len + margin + 1));
        else if ((!drops || b > 1) && spacing != 7500 && spacing != 7501)
          fail($sformatf("cycle %0d started %0d core cycles after the last, expected 7500 or 7501", last_cycle,
                         spacing));
        if (!drops && spacing == flywheel_len + margin + 1)
          ties++;
      end

      // a block that met the expiry in its own core cycle still started the cycle
      if (!drops)
        note($sformatf("%0d of %0d blocks came in the core cycle of the expiry", ties, blocks - 1));
      if (!drops && margin == 0 && ties == 0)
        fail("no block met the expiry in its own core cycle");
      expect_count0(base[0] + blocks, base[1] + (drops ? 1 : blocks), base[2] + (drops ? blocks - 1 : 0),
                    base[3] + (drops ? blocks - 1 : 0), what);
    endtask

    task automatic run_drift();
      flywheel_long = 1'b0;
      // 6.666 ns is 150.015 MHz, 100 ppm above the nominal 150 MHz
      note($sformatf("clk_a at %0.3f MHz", 1000.0 / clk_a_ns));
      if (clk_a_ns != 6.666)
        fail("PC2 needs clk_a at 6.666 ns");
      bring_up(1'b0, 32'h0000_000F);
      set_fibers(1000000);
      set_plans(REPLY_GOOD, REPLY_GOOD);

      // The margin of 0 still leaves the one core cycle of the registered compare,
      // which covers the 0.75 cycles of drift per period. A flywheel 1.75 cycles
      // shorter than the period drops every block after the first.
      drift_blocks(7500, 75, 20, 1'b0, "reset margin");
      drift_blocks(7500, 0, 20, 1'b0, "margin 0");
      drift_blocks(7498, 0, 8, 1'b1, "flywheel short of the period");
    endtask

    // Every link replies to attempt 0 at once, then link 0 alone (PC13)
    task automatic run_all_links();
      logic [63:0] data;

      bring_up(1'b0, 32'hFFFF_FFFF);
      set_fibers(1000000);
      start_traffic();

      // The first cycle after reset launches every link at offset 0, so with equal
      // fibers every frame_ready rises within a few core cycles.
      note("PC13: every link replies to attempt 0 at once");
      set_plans(REPLY_GOOD, REPLY_GOOD);
      block_cycle(0);

      // The links are disabled while the words are read, which shortens the simulation.
      note("reading every module's raw and processed words");
      reg_write(REG_LINK_EN, 64'h0);
      for (int m = 0; m < links; m++)
        check_bank_module(m, 1'b1);
      check_noreply_mask();
      reg_write(REG_LINK_EN, {32'h0, link_en});

      note("PC13: link 0 alone");
      ctrl_write(64'h1 << CTRL_LAT_CLEAR);
      set_plans(REPLY_NONE, REPLY_NONE);
      plan0[0] = REPLY_GOOD;
      block_cycle(1);
      reg_read(REG_COUNT1, data);
      $display("FIGURE lone_latency_cycles %0d", data[39:32]);
      if (data[39:32] !== 8'd9)
        fail($sformatf("LAT_MAX %0d after a lone frame, expected 9", data[39:32]));
      check_bank_module(0, 1'b1);
      check_noreply_mask();
    endtask

    // up_clk stopped while cycles run, so that both transmit slots fill (PC14)
    task automatic run_tx_stall();
      bit received;
      logic [63:0] data;
      logic [63:0] raw_words [4];
      logic [3:0] raw_bank;
      longint last_ps;
      int spacing;
      int records_before;
      logic [7:0] stalled_cycle [2];

      flywheel_long = 1'b0;
      bring_up(1'b0, 32'h0000_000F);
      set_fibers(1000000);
      set_plans(REPLY_GOOD, REPLY_GOOD);
      start_traffic();
      block_cycle(0);
      records_before = u_arm.rec_count;

      note("PC14: up_clk stops once the block of the next cycle is in");
      prepare_cycle(1);
      send_good_block();
      #(1000.0);
      up_clock_on = 1'b0;
      wait (cmd_count[0] != cmd_snap[0]);
      #(25000.0);
      finish_cycle(1'b0, 1'b0, 0.0, received, 1'b1);
      stall_records[0] = record_expected;
      stalled_cycle[0] = last_cycle;
      last_ps = launch_ps();
      raw_bank = finished_bank();
      for (int k = 0; k < 4; k++) begin
        raw_words[k] = gathered_payload(k / 2) >> (64 * (1 - k % 2));
        if (last_outcome[k / 2] == 0)
          raw_words[k] = '0;
      end

      // read while this cycle's frames are gathered into the other bank
      note("flywheel cycle, with the raw words of the stalled cycle read from its bank");
      prepare_cycle(2);
      wait (cmd_count[0] != cmd_snap[0]);
      #(6000.0);
      for (int k = 0; k < 4; k++)
        expect_mem(raw_bank, k, raw_words[k], $sformatf("cycle %0d raw word %0d of module %0d during the next cycle",
                                                        stalled_cycle[0], k % 2, k / 2));
      finish_cycle(1'b1, 1'b1, 0.0, received, 1'b1);
      stall_records[1] = record_expected;
      stalled_cycle[1] = last_cycle;
      spacing = core_edges(last_ps, launch_ps());
      last_ps = launch_ps();
      if (spacing != 7576)
        fail($sformatf("flywheel cycle %0d started %0d core cycles after the last, expected 7576", last_cycle, spacing));

      note("flywheel cycle whose record finds both transmit slots waiting");
      prepare_cycle(3);
      wait (cmd_count[0] != cmd_snap[0]);
      #(20000.0);
      finish_cycle(1'b1, 1'b1, 0.0, received, 1'b1);
      spacing = core_edges(last_ps, launch_ps());
      if (spacing != 7576)
        fail($sformatf("flywheel cycle %0d started %0d core cycles after the last, expected 7576", last_cycle, spacing));
      wait_status(64'h1, 64'h1, 20.0, "idle after a cycle whose record was not placed");
      if (u_arm.rec_count != records_before)
        fail($sformatf("%0d records left the chip while up_clk was stopped", u_arm.rec_count - records_before));

      // The two waiting records go out first. The block's cycle then carries the
      // current number, one past the cycle whose record was dropped.
      note("up_clk runs again");
      prepare_cycle(4);
      up_clock_on = 1'b1;
      send_good_block();
      wait (u_arm.rec_count >= rec_snap + 2);
      for (int k = 0; k < 2; k++)
        compare_record((rec_snap + k) % 16, stalled_cycle[k], stall_records[k]);
      rec_snap += 2;
      finish_cycle(1'b0, 1'b0, 40.0, received);

      expect_count0(5, 3, 0, 2, "after the stall");
      reg_read(REG_COUNT1, data);
      if (data[31:0] !== {16'd4, 16'd0})
        fail($sformatf("COUNT1 %h, expected 4 records sent and no bad block", data));
    endtask

    // Check the cycle just ended against the last start. A flywheel start comes exactly
    // len + margin + 1 core cycles after it, and no cycle starts later than one period
    // plus the busy time of the cycle before.
    task automatic sweep_finish(input bit stale);
      bit received;
      longint start_ps;
      longint gap_ps;
      int spacing;

      finish_cycle(stale, stale, 80.0, received);
      if (!received)
        return;
      // back from the command's end by the launch delay, the fixed latency and the frame
      start_ps = launch_ps() - longint'((135 + 5 + 576) * 1000.0 * clk_a_ns);
      if (sweep_start_ps != 0) begin
        gap_ps = start_ps - sweep_start_ps;
        spacing = core_edges(sweep_start_ps, start_ps);
        if (stale && spacing != 7576)
          fail($sformatf("flywheel cycle %0d started %0d core cycles after the last, expected 7576", last_cycle,
                         spacing));

        // 0.2 us allows for the busy end, which is taken from the record's first nibble
        if (gap_ps > 50000000 + (sweep_busy_end_ps - sweep_start_ps) + 200000)
          fail($sformatf("cycle %0d started %0.2f us after the last, which was busy for %0.2f us", last_cycle,
                         gap_ps / 1.0e6, (sweep_busy_end_ps - sweep_start_ps) / 1.0e6));
        if (gap_ps > sweep_longest_ps)
          sweep_longest_ps = gap_ps;
      end
      sweep_start_ps = start_ps;
      sweep_busy_end_ps = u_arm.rec_start_ps[rec_snap % 16] - 100000;
      if (!stale)
        sweep_latency_ps = start_ps - u_arm.block_end_ps;
    endtask

    // Blocks that return at every phase of a flywheel cycle (PC3). A block that ends
    // within 0.3 us of a cycle start or end may go either way.
    task automatic run_phase_sweep();
      localparam int BLOCK_EDGES = 5000;
      localparam longint GUARD_PS = 300000;
      longint next_edge;
      longint resume_edge;
      longint target_ps;
      longint avail_ps;
      longint expiry_ps;
      longint flywheel_start_ps;
      longint flywheel_busy_ps;
      int fresh;
      int cycles;
      int accepted;
      int dropped;
      int flywheel;
      int near;
      bit taken;
      bit by_flywheel;
      bit met_cycle;
      bit met_idle;

      flywheel_long = 1'b0;
      bring_up(1'b0, 32'h0000_000F);
      set_fibers(1000000);
      set_plans(REPLY_GOOD, REPLY_GOOD);
      start_traffic();
      frames_by_cycle = 1'b1;
      sweep_start_ps = 0;
      sweep_longest_ps = 0;

      note("PC3: five blocks one period apart");
      next_edge = u_arm.edges + 10;
      for (int b = 0; b < 5; b++) begin
        prepare_cycle(b, b > 0);
        send_good_block(next_edge);
        next_edge += BLOCK_EDGES;
        sweep_finish(1'b0);
      end

      note("PC3: no blocks, flywheel cycles");
      for (int c = 0; c < 5; c++) begin
        prepare_cycle(c, 1'b1);
        sweep_finish(1'b1);
      end
      cycles = 10;
      accepted = 5;
      dropped = 0;
      flywheel = 5;
      near = 0;

      // Each resume point follows a flywheel cycle F, which starts len + margin + 1
      // core cycles after the last block's cycle.
      for (int k = 0; k < 50; k++) begin
        prepare_cycle(k % FRAME_SETS, 1'b1);
        flywheel_start_ps = sweep_start_ps + longint'(7576 * 1000.0 * clk_a_ns);
        target_ps = flywheel_start_ps + 10000000 + 1000000 * longint'(k);
        resume_edge = u_arm.edges + longint'((target_ps / 1000.0 - 5270.0 - $realtime) / 10.0);
        resume_sent = 1'b0;
        fork
          begin
            send_good_block(resume_edge);
            resume_sent = 1'b1;
          end
        join_none
        sweep_finish(1'b1);
        flywheel++;
        cycles++;
        flywheel_busy_ps = sweep_busy_end_ps - sweep_start_ps;
        wait (resume_sent);

        // A block taken starts a cycle with stale clear; a flywheel start that came
        // first shows as a stale frame.
        if ((u_arm.block_end_ps + 8000000) / 1000.0 > $realtime)
          #((u_arm.block_end_ps + 8000000) / 1000.0 - $realtime);
        fresh = cmd_count[0] - cmd_snap[0] - frames_used[0];
        by_flywheel = fresh > 0 && cmd_log[0][(cmd_snap[0] + frames_used[0]) % 8][54];
        taken = fresh > 0 && !by_flywheel;

        // where the block met the chip: inside F, after it, or inside the next flywheel cycle
        avail_ps = u_arm.block_end_ps + sweep_latency_ps;
        expiry_ps = sweep_start_ps + longint'(7576 * 1000.0 * clk_a_ns);
        met_cycle = (avail_ps > sweep_start_ps + GUARD_PS && avail_ps < sweep_busy_end_ps - GUARD_PS)
                 || (avail_ps > expiry_ps + GUARD_PS && avail_ps < expiry_ps + flywheel_busy_ps - GUARD_PS);
        met_idle = avail_ps > sweep_busy_end_ps + GUARD_PS && avail_ps < expiry_ps - GUARD_PS;
        note($sformatf("PC3: block %0.2f us after the flywheel start %s", (avail_ps - sweep_start_ps) / 1.0e6,
                       taken ? "accepted" : by_flywheel ? "dropped in the next flywheel cycle" : "dropped"));
        if (met_cycle && taken)
          fail("a block that came while a cycle ran started a cycle");
        if (met_idle && !taken)
          fail("a block that came while no cycle ran was dropped");
        if (!met_cycle && !met_idle)
          near++;

        if (taken) begin
          prepare_cycle(k % FRAME_SETS, 1'b1);
          sweep_finish(1'b0);
          accepted++;
          cycles++;
        end else begin
          dropped++;
        end
        if (by_flywheel) begin
          prepare_cycle(k % FRAME_SETS, 1'b1);
          sweep_finish(1'b1);
          flywheel++;
          cycles++;
        end

        // the next block, one period later, is always accepted
        prepare_cycle(k % FRAME_SETS, 1'b1);
        send_good_block(u_arm.block_start_edge + BLOCK_EDGES);
        sweep_finish(1'b0);
        accepted++;
        cycles++;
      end

      note($sformatf("PC3: %0d resume points dropped, %0d near a cycle's start or end; longest time between cycle starts %0.2f us",
                     dropped, near, sweep_longest_ps / 1.0e6));
      expect_count0(cycles, accepted, dropped, flywheel, "after the sweep");
    endtask

    task automatic run_test();
      case (test)
        "workload_a": run_workload(1'b0);
        "workload_b": run_workload(1'b1);
        "rate_switch": run_rate_switch();
        "reply_errors": run_reply_errors();
        "block_errors": run_block_errors();
        "alignment": run_alignment();
        "spi": run_spi();
        "trip": run_trip();
        "resets": run_resets();
        "protocol": run_protocol();
        "expiry_race": run_expiry_race();
        "drift": run_drift();
        "all_links": run_all_links();
        "tx_stall": run_tx_stall();
        "phase_sweep": run_phase_sweep();
        default: fail($sformatf("unknown test %s", test));
      endcase
    endtask

  endclass

  chip_tests tests;

  // Oscillators, rst_n and test_mode are driven from module processes only, because the
  // simulator may not wake the design for writes made inside class methods.
  real phase_a;
  real phase_b;
  bit  clocks_on;
  bit  clk_b_running;
  real reset_low_ns;
  int  reset_requests;
  int  resets_done;
  logic test_mode_request;

  initial begin
    wait (clocks_on);
    #(phase_a);
    forever #(clk_a_ns / 2.0) clk_a = ~clk_a;
  end

  // Runs that stay in mode A stop clk_b after the first reset, which the integration
  // notes allow, because its edges cost a quarter of the simulation time. It runs
  // through that reset so that the clk_b side of the clock select is reset from any
  // start state.
  initial begin
    wait (clocks_on);
    #(phase_b);
    while (clk_b_running || resets_done == 0 || clk_b)
      #(clk_b_ns / 2.0) clk_b = ~clk_b;
  end

  always begin
    wait (test_mode_request != test_mode);
    test_mode = test_mode_request;
  end

  always begin
    wait (reset_requests != resets_done);
    rst_n = 1'b0;
    #(reset_low_ns);
    rst_n = 1'b1;
    resets_done++;
  end

  // Every lnk_tx pin is driven straight from a core_clk flop, so outside rst_n each of
  // its edges must fall on a rising edge of clk_a or clk_b. A link clocked on the wrong
  // edge still sends frames that decode.
  realtime     rise_a_ns;
  realtime     rise_b_ns;
  logic [31:0] tx_last;
  int          tx_edge_errors;
  int          tx_edge_first_link;
  realtime     tx_edge_first_ns;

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

  // Stop a run that hangs
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    tests.fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
    tests.finish_run();
  end

  // Main sequence

  initial begin
    clk_a = 1'b0;
    clk_b = 1'b0;
    rst_n = 1'b1;
    clocks_on = 1'b0;
    reset_requests = 0;
    resets_done = 0;

    test_mode_request = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    up_clock_on = 1'b0;
    up_ppm = 0;
    up_drive_ps = 2500;
    up_listen = 1'b0;
    submodule_ppm = 0;
    errors = 0;
    links = 0;
    mode_b = 1'b0;
    next_seq = 8'h10;
    good_seq = 8'h00;
    ctrl_value = 64'h0;
    background = 1'b0;
    frames_by_cycle = 1'b0;
    flywheel_long = 1'b1;
    health_up = 8'd15;
    health_down = 8'd5;
    trip_sticky = 1'b0;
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
      frames_used[m] = 0;
    end

    if (!$value$plusargs("test=%s", test))
      test = "workload_a";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_a_ns))
      clk_a_ns = 6.666;
    clk_b_ns = 8.333;
    watchdog_us = 1500.0;
    clk_b_running = (test == "workload_a" || test == "workload_b" || test == "rate_switch");

    // the long runs
    if (test == "all_links")
      watchdog_us = 2000.0;
    if (test == "drift")
      watchdog_us = 4000.0;
    if (test == "phase_sweep")
      watchdog_us = 10000.0;
    void'($urandom(seed));
    chip_ps = int'(3000.0 * clk_a_ns);
    tests = new();
    tests.note($sformatf("test %s, seed %0d, clk_a %0.3f ns", test, seed, clk_a_ns));
    // Give rst_n a falling edge before any clock runs, while the SPI master holds
    // spi_cs_n low for 2 ns. From a random start state a reset net that starts low
    // gives no edge in simulation, and the SPI flops see no clock until the first frame.
    tests.load_vectors();
    #(1.0);
    rst_n = 1'b0;
    #(2.0);
    tests.start_clocks();
    tests.run_test();
    tests.finish_run();
  end

endmodule
