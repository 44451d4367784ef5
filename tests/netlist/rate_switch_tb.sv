// Rate switch test of the netlist

`timescale 1ns / 1ps

package rate_switch_pkg;
  localparam int WINDOW_A = 0;
  localparam int WINDOW_SWITCH = 1;
  localparam int WINDOW_B = 2;
  localparam int WINDOWS = 3;
endpackage

module rate_switch_tb;
  import vbi_tb_pkg::*;
  import rate_switch_pkg::*;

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

  // Core clock at the root, the output of the test mux, as the netlist names it
  wire core_clk = dut.\u_core.u_clkrst.u_core_tmux.u_mux .X;

  // Clock nets along both paths, from the pads to the forwarded clock's pin
  wire pad_clk_a = dut.u_pad_clk_a.p2c;
  wire pad_clk_b = dut.u_pad_clk_b.p2c;
  wire pad_up_clk = dut.u_pad_up_clk.p2c;
  wire select_clk = dut.\u_core.u_clkrst.u_clk_or .X;
  wire up_root = dut.\u_core.u_clkrst.u_upclk_tmux.u_mux .X;
  wire up_tx_clk_pad = dut.u_pad_up_tx_clk.c2p;

  // clk_a at the 180 MHz grade. Half of 5.555 ns would round to 2.778 ns at the 1 ps
  // resolution and stretch the period to 5.556 ns, so the phases are 2.778 and 2.777 ns.
  // clk_b is split the same way, 4.167 and 4.166 ns.
  localparam longint CLK_A_PS = 5555;
  localparam longint CLK_A_HIGH_PS = (CLK_A_PS + 1) / 2;
  localparam longint CLK_A_LOW_PS = CLK_A_PS - CLK_A_HIGH_PS;
  localparam real CLK_A_NS = CLK_A_PS / 1000.0;
  localparam longint CLK_B_PS = 8333;
  localparam longint CLK_B_HIGH_PS = (CLK_B_PS + 1) / 2;
  localparam longint CLK_B_LOW_PS = CLK_B_PS - CLK_B_HIGH_PS;
  localparam real CLK_B_NS = CLK_B_PS / 1000.0;
  // No core_clk phase may be shorter than half a clk_a period, 2.7775 ns. The 1 ps grid holds
  // no such phase, so the limit is the shorter clk_a phase, 2.777 ns.
  localparam longint SHORTEST_PULSE_PS = CLK_A_LOW_PS;
  localparam real SHORTEST_PULSE_NS = SHORTEST_PULSE_PS / 1000.0;
  localparam real UP_TX_PHASE_NS = 4.5;
  localparam longint UP_TX_PHASE_PS = longint'(UP_TX_PHASE_NS * 1000.0);
  localparam int  CYCLES_PER_RATE = 2;
  localparam int  SHOWN_PULSES = 5;
  localparam real WATCHDOG_US = 1500.0;

  // Submodule settings and logs, sized for 32 links
  logic              active [MODULES];
  int                chip_ps;
  int                fiber_ps [MODULES];
  int                turn_error_ps [MODULES];
  int                late_ps;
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

  logic up_clock_on;
  logic up_listen;

  logic [127:0] cal_cases [MODULES];
  logic [255:0] frame_cases [MODULES * FRAME_SETS];

  int          links;
  int          errors;
  int          shown;
  bit          mode_b;
  logic [7:0]  next_cycle;
  logic [7:0]  next_seq;
  logic [63:0] ctrl_value;
  int          cycles_checked;
  int          frames_checked;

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
        .late_ps          (late_ps),
        .extra_gap_ps     (0),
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

  task automatic fail(input string message);
    errors++;
    shown++;
    if (shown <= 40)
      $display("%0.3f us: RATE MISS %s", $realtime / 1000.0, message);
  endtask

  task automatic note(input string message);
    $display("%0.3f us: rate: %s", $realtime / 1000.0, message);
  endtask

  // ---------------------------------------------------------------- core_clk pulses

  bit     pulses_armed;
  longint last_edge_ps;
  longint shortest_high_ps;
  longint shortest_low_ps;
  int     pulses;
  int     short_pulses;
  int     core_misses;

  // Measure every high and low phase at the root once reset has ended
  always @(core_clk) begin
    longint now_ps;
    longint width_ps;
    now_ps = longint'($realtime * 1000.0);
    if (pulses_armed) begin
      if ($isunknown(core_clk)) begin
        short_pulses++;
        fail($sformatf("core_clk is %b", core_clk));
      end else if (last_edge_ps >= 0) begin
        width_ps = now_ps - last_edge_ps;
        pulses++;
        if (core_clk == 1'b0 && width_ps < shortest_high_ps)
          shortest_high_ps = width_ps;
        if (core_clk == 1'b1 && width_ps < shortest_low_ps)
          shortest_low_ps = width_ps;
        if (width_ps < SHORTEST_PULSE_PS) begin
          // Show the first few short pulses only, so that the other misses stay in view
          short_pulses++;
          if (short_pulses <= SHOWN_PULSES)
            fail($sformatf("core_clk %s pulse of %0d ps, shorter than %0.3f ns", core_clk ? "low" : "high",
                           width_ps, SHORTEST_PULSE_NS));
          else
            errors++;
        end
      end
      last_edge_ps = now_ps;
    end
  end

  // ---------------------------------------------------------------- clock phases

  // Phases are sorted into steady mode A, the switch and steady mode B. A phase that starts
  // or ends while the select moves belongs to the switch.
  int window;

  phase_meter #(.NAME("clk_a pad output (u_pad_clk_a/p2c)"), .LIMIT_PS(0)) u_meter_pad_a (
    .clk(pad_clk_a), .armed(pulses_armed), .window(window));
  phase_meter #(.NAME("clk_b pad output (u_pad_clk_b/p2c)"), .LIMIT_PS(0)) u_meter_pad_b (
    .clk(pad_clk_b), .armed(pulses_armed), .window(window));
  phase_meter #(.NAME("clock select output (u_clk_or/X)"), .LIMIT_PS(0)) u_meter_select (
    .clk(select_clk), .armed(pulses_armed), .window(window));
  phase_meter #(.NAME("core_clk root (u_core_tmux/X)"), .LIMIT_PS(SHORTEST_PULSE_PS)) u_meter_root (
    .clk(core_clk), .armed(pulses_armed), .window(window));
`ifdef RATE_CORE_SINK_NEAR
  phase_meter #(.NAME({"core_clk near sink ", `RATE_CORE_SINK_NEAR_NAME}), .LIMIT_PS(SHORTEST_PULSE_PS)) u_meter_core_near (
    .clk(`RATE_CORE_SINK_NEAR), .armed(pulses_armed), .window(window));
  phase_meter #(.NAME({"core_clk far sink ", `RATE_CORE_SINK_FAR_NAME}), .LIMIT_PS(SHORTEST_PULSE_PS)) u_meter_core_far (
    .clk(`RATE_CORE_SINK_FAR), .armed(pulses_armed), .window(window));
  phase_meter #(.NAME({"core_clk sink of the shortest low phase ", `RATE_CORE_SINK_SHORTEST_NAME}),
    .LIMIT_PS(SHORTEST_PULSE_PS)) u_meter_core_shortest (
    .clk(`RATE_CORE_SINK_SHORTEST), .armed(pulses_armed), .window(window));
`endif
  phase_meter #(.NAME("up_clk pad output (u_pad_up_clk/p2c)"), .LIMIT_PS(0)) u_meter_pad_up (
    .clk(pad_up_clk), .armed(pulses_armed), .window(window));
`ifdef RATE_UP_RESTORE
  phase_meter #(.NAME("up_clk restore output (u_upclk_restore.u_and/X)"), .LIMIT_PS(0)) u_meter_up_restored (
    .clk(`RATE_UP_RESTORE), .armed(pulses_armed), .window(window));
`endif
  phase_meter #(.NAME("up_clk root (u_upclk_tmux/X)"), .LIMIT_PS(0)) u_meter_up_root (
    .clk(up_root), .armed(pulses_armed), .window(window));
`ifdef RATE_UP_SINK_NEAR
  phase_meter #(.NAME({"up_clk near sink ", `RATE_UP_SINK_NEAR_NAME}), .LIMIT_PS(0)) u_meter_up_near (
    .clk(`RATE_UP_SINK_NEAR), .armed(pulses_armed), .window(window));
  phase_meter #(.NAME({"up_clk far sink ", `RATE_UP_SINK_FAR_NAME}), .LIMIT_PS(0)) u_meter_up_far (
    .clk(`RATE_UP_SINK_FAR), .armed(pulses_armed), .window(window));
`endif
  phase_meter #(.NAME("up_tx_clk pad input (u_pad_up_tx_clk/c2p)"), .LIMIT_PS(0)) u_meter_up_tx_pad (
    .clk(up_tx_clk_pad), .armed(pulses_armed), .window(window));
  phase_meter #(.NAME("up_tx_clk pin"), .LIMIT_PS(UP_TX_PHASE_PS)) u_meter_up_tx_pin (
    .clk(up_tx_clk), .armed(pulses_armed), .window(window));

  task automatic report_phases();
    u_meter_pad_a.report();
    u_meter_pad_b.report();
    u_meter_select.report();
    u_meter_root.report();
`ifdef RATE_CORE_SINK_NEAR
    u_meter_core_near.report();
    u_meter_core_far.report();
    u_meter_core_shortest.report();
`else
    note("phases measured at no core_clk sink, since no layout names them");
`endif
    u_meter_pad_up.report();
`ifdef RATE_UP_RESTORE
    u_meter_up_restored.report();
`endif
    u_meter_up_root.report();
`ifdef RATE_UP_SINK_NEAR
    u_meter_up_near.report();
    u_meter_up_far.report();
`endif
    u_meter_up_tx_pad.report();
    u_meter_up_tx_pin.report();
  endtask

  // Count the core_clk sinks' short phases as misses, like the root's
  function automatic int short_sink_phases();
    int count;
    count = 0;
`ifdef RATE_CORE_SINK_NEAR
    count = u_meter_core_near.short_phases + u_meter_core_far.short_phases + u_meter_core_shortest.short_phases;
`endif
    return count;
  endfunction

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

  task automatic ctrl_set(input int bit_index, input logic value);
    ctrl_value[bit_index] = value;
    reg_write(REG_CTRL, ctrl_value);
  endtask

  task automatic wait_status(input logic [63:0] mask, input logic [63:0] value, input real limit_us,
                             input string what, output bit shown);
    logic [63:0] status;
    real start_us;
    start_us = $realtime / 1000.0;
    shown = 1'b0;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) === value) begin
        note($sformatf("STATUS shows %s", what));
        shown = 1'b1;
        break;
      end
      if ($realtime / 1000.0 - start_us > limit_us) begin
        fail($sformatf("STATUS %h never showed %s", status, what));
        break;
      end
    end
  endtask

  // Timing registers of the rate in use: mode A at 180 MHz, mode B at 120 MHz. Each block
  // follows the last record within about 30 us, so the flywheel never starts a cycle here.
  task automatic write_timing();
    logic [63:0] timing0;
    logic [63:0] timing1;
    if (mode_b) begin
      timing0 = {16'd120, 16'd135, 16'd60, 16'd6000};
      timing1 = {16'h0, 8'd5, 8'd15, 16'd120, 16'd480};
    end else begin
      timing0 = {16'd180, 16'd135, 16'd90, 16'd9000};
      timing1 = {16'h0, 8'd5, 8'd15, 16'd180, 16'd720};
    end
    note($sformatf("TIMING0 %h, TIMING1 %h for mode %s", timing0, timing1, mode_b ? "B" : "A"));
    reg_write(REG_TIMING0, timing0);
    reg_write(REG_TIMING1, timing1);
    chip_ps = mode_b ? int'(3000.0 * CLK_B_NS) : int'(3000.0 * CLK_A_NS);
  endtask

  // ---------------------------------------------------------------- traffic

  // Send one block, wait for its record and check the record and the command frames
  task automatic traffic_cycle(input int set);
    logic [31:0] expected [RECORD_WORDS];
    logic [63:0] commands [MODULES];
    logic [63:0] word0;
    logic [63:0] payload;
    logic [31:0] crc;
    logic [23:0] arm_sum;
    logic [7:0]  count;
    logic [31:0] fault_mask;
    logic [7:0]  cycle;
    logic [7:0]  seq;
    int          cmd_snap [MODULES];
    int          bad_snap [MODULES];
    int          rec_snap;
    int          slot;
    int          mismatches;
    real         start_us;

    for (int m = 0; m < MODULES; m++) begin
      status_in[m] = frame_cases[MODULES * set + m][255:128];
      cmd_snap[m] = cmd_count[m];
      bad_snap[m] = cmd_bad[m];
      commands[m] = {$urandom, $urandom};
      u_arm.block_cmd[m] = commands[m];
    end
    rec_snap = u_arm.rec_count;
    seq = next_seq;
    next_seq++;
    cycle = next_cycle;
    next_cycle++;
    note($sformatf("cycle %0d: block %0d sent in mode %s", cycle, seq, mode_b ? "B" : "A"));
    u_arm.send_block(seq, 0);

    // wait for the record
    start_us = $realtime / 1000.0;
    while (u_arm.rec_count == rec_snap && $realtime / 1000.0 - start_us < 80.0)
      #(100.0);
    if (u_arm.rec_count == rec_snap) begin
      fail($sformatf("cycle %0d: no status record within 80 us", cycle));
      return;
    end
    #(1000.0);
    if (u_arm.rec_count != rec_snap + 1)
      fail($sformatf("cycle %0d: %0d records where one was expected", cycle, u_arm.rec_count - rec_snap));
    slot = rec_snap % 16;

    // expected processed words, sum and fault summary
    arm_sum = '0;
    count = '0;
    fault_mask = '0;
    for (int m = 0; m < MODULES; m++) begin
      if (m >= links) begin
        word0 = '0;
      end else if (active[m]) begin
        word0 = processed_word(frame_cases[MODULES * set + m][127:64], cycle, 1'b0);
        arm_sum += {8'h0, word0[47:32]};
        count++;
        if (word0[61:58] != 4'h0)
          fault_mask[m] = 1'b1;
      end else begin
        word0 = no_reply_word(cycle);
      end
      expected[3 + 2 * m] = word0[63:32];
      expected[4 + 2 * m] = word0[31:0];
    end
    expected[0] = {RECORD_TYPE, cycle, seq, 8'h00};
    expected[1] = {count, arm_sum};
    expected[2] = fault_mask;
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < RECORD_WORDS - 1; w++)
      crc = crc32_word(crc, expected[w]);
    expected[RECORD_WORDS - 1] = crc;

    // compare the record word by word
    if (u_arm.rec_length[slot] != 8 * RECORD_WORDS)
      fail($sformatf("cycle %0d: record of %0d nibbles", cycle, u_arm.rec_length[slot]));
    mismatches = 0;
    for (int w = 0; w < RECORD_WORDS; w++)
      if (u_arm.rec_words[slot][w] !== expected[w]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("cycle %0d: record word %0d is %h, expected %h", cycle, w, u_arm.rec_words[slot][w],
                         expected[w]));
      end

    // each active submodule got exactly its one command, and none was malformed
    for (int m = 0; m < MODULES; m++) begin
      if (cmd_bad[m] != bad_snap[m])
        fail($sformatf("cycle %0d: link %0d saw %0d malformed command frames", cycle, m, cmd_bad[m] - bad_snap[m]));
      if (!active[m])
        continue;
      if (cmd_count[m] - cmd_snap[m] != 1) begin
        fail($sformatf("cycle %0d: link %0d received %0d command frames, expected 1", cycle, m,
                       cmd_count[m] - cmd_snap[m]));
        continue;
      end
      payload = command_payload(cycle, 1'b0, 1'b0, m, commands[m][47:0]);
      if (cmd_log[m][cmd_snap[m] % 8] !== payload)
        fail($sformatf("cycle %0d: link %0d command %h, expected %h", cycle, m, cmd_log[m][cmd_snap[m] % 8], payload));
      frames_checked += 2;
    end
    cycles_checked++;
    note($sformatf("cycle %0d: record checked, %0d status frames summed, %0d record words wrong", cycle, count,
                   mismatches));
  endtask

  // Halt the scheduler, move the clock select and restart traffic. A select that has not moved
  // is a miss, and the phases stay in the switch window until the select shows the new source.
  task automatic switch_rate(input bit to_mode_b);
    bit shown;
    ctrl_set(CTRL_RUN, 1'b0);
    wait_status(64'h1, 64'h1, 100.0, "idle", shown);
    note($sformatf("traffic halted, switching to %s", to_mode_b ? "clk_b" : "clk_a"));
    window = WINDOW_SWITCH;
    ctrl_set(CTRL_CLK_SEL, to_mode_b);
    wait_status(64'h2, {62'h0, to_mode_b, 1'b0}, 20.0, to_mode_b ? "clk_b active" : "clk_a active", shown);
    if (shown)
      window = to_mode_b ? WINDOW_B : WINDOW_A;
    mode_b = to_mode_b;
    write_timing();
    reg_write(REG_CTRL, ctrl_value | (64'h1 << CTRL_RTT_CLEAR));
    ctrl_set(CTRL_RUN, 1'b1);
    if (!shown) begin
      wait_status(64'h2, {62'h0, to_mode_b, 1'b0}, 20.0, to_mode_b ? "clk_b active" : "clk_a active", shown);
      window = to_mode_b ? WINDOW_B : WINDOW_A;
    end
    note($sformatf("traffic resumed on %s", mode_b ? "clk_b" : "clk_a"));
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", WATCHDOG_US));
    $display("RATE SWITCH FAIL");
    $error("rate switch test hung");
    $finish;
  end

  initial begin
    int seed;
    real phase_a;
    real phase_b;
    real reset_start;
    logic [63:0] data;

    clk_a = 1'b0;
    clk_b = 1'b0;
    rst_n = 1'b0;
    reset_start = $realtime;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    up_clock_on = 1'b0;
    up_listen = 1'b0;
    late_ps = 0;
    submodule_ppm = 0;
    errors = 0;
    shown = 0;
    mode_b = 1'b0;
    next_seq = 8'h20;
    ctrl_value = 64'h0;
    cycles_checked = 0;
    frames_checked = 0;
    pulses_armed = 1'b0;
    last_edge_ps = -1;
    shortest_high_ps = 64'd1_000_000;
    shortest_low_ps = 64'd1_000_000;
    pulses = 0;
    short_pulses = 0;
    window = WINDOW_A;
    for (int m = 0; m < MODULES; m++) begin
      active[m] = 1'b0;
      fiber_ps[m] = 1000000;
      turn_error_ps[m] = 0;
      plan0[m] = REPLY_GOOD;
      plan1[m] = REPLY_GOOD;
      status_in[m] = '0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    chip_ps = int'(3000.0 * CLK_A_NS);
    $readmemh("tests/cases/cal_cases.hex", cal_cases);
    $readmemh("tests/cases/frame_cases.hex", frame_cases);

    // Start the oscillators at unrelated phases
    phase_a = ($urandom % 1000) * CLK_A_NS / 1000.0;
    phase_b = ($urandom % 1000) * CLK_B_NS / 1000.0;
    note($sformatf("seed %0d, clk_a phase %0.3f ns, clk_b phase %0.3f ns", seed, phase_a, phase_b));
    fork
      begin
        #(phase_a);
        forever begin
          #(CLK_A_LOW_PS / 1000.0) clk_a = 1'b1;
          #(CLK_A_HIGH_PS / 1000.0) clk_a = 1'b0;
        end
      end
      begin
        #(phase_b);
        forever begin
          #(CLK_B_LOW_PS / 1000.0) clk_b = 1'b1;
          #(CLK_B_HIGH_PS / 1000.0) clk_b = 1'b0;
        end
      end
    join_none
    up_clock_on = 1'b1;

    // Reset, then watch core_clk from the first edge after the release
    #(100.0);
    rst_n = 1'b1;
    note($sformatf("rst_n low from %0d ps to %0d ps", longint'(reset_start * 1000.0), longint'($realtime * 1000.0)));
    @(posedge clk_a);
    pulses_armed = 1'b1;
    #(40.0);

    // Identify the chip, then bring up every link with its calibration
    reg_read(REG_ID, data);
    links = int'(data[5:0]);
    note($sformatf("ID %h: LINKS %0d", data, links));
    if (data[63:48] !== 16'h5642 || links < 16 || links > 32) begin
      fail("ID register does not identify the chip");
      links = 16;
    end
    for (int m = 0; m < links; m++)
      active[m] = 1'b1;
    up_listen = 1'b1;
    write_timing();
    for (int m = 0; m < links; m++) begin
      u_spi.write(spi_address(REGION_CAL, 2 * m), cal_cases[m][127:64]);
      u_spi.write(spi_address(REGION_CAL, 2 * m + 1), cal_cases[m][63:0]);
    end

    // Traffic in mode A
    reg_read(REG_STATUS, data);
    next_cycle = data[15:8] + 8'd1;
    ctrl_set(CTRL_RUN, 1'b1);
    for (int k = 0; k < CYCLES_PER_RATE; k++)
      traffic_cycle(k);

    // A to B, traffic, B to A, traffic
    switch_rate(1'b1);
    for (int k = 0; k < CYCLES_PER_RATE; k++)
      traffic_cycle(CYCLES_PER_RATE + k);
    switch_rate(1'b0);
    for (int k = 0; k < CYCLES_PER_RATE; k++)
      traffic_cycle(2 * CYCLES_PER_RATE + k);

    // Verdict
    note($sformatf("%0d core_clk phases measured, shortest high %0.3f ns, shortest low %0.3f ns", pulses,
                   shortest_high_ps / 1000.0, shortest_low_ps / 1000.0));
    report_phases();
    core_misses = short_pulses;
    if (short_sink_phases() != 0) begin
      core_misses++;
      short_pulses += short_sink_phases();
      fail($sformatf("%0d phases shorter than %0.3f ns at the core_clk sinks", short_sink_phases(), SHORTEST_PULSE_NS));
    end
    if (cycles_checked != 3 * CYCLES_PER_RATE)
      fail($sformatf("%0d of %0d cycles checked", cycles_checked, 3 * CYCLES_PER_RATE));
    if (pulses == 0)
      fail("core_clk never toggled");
    if (u_arm.rec_unknown != 0)
      fail($sformatf("%0d unknown nibbles on the upstream transmit pins", u_arm.rec_unknown));

    // Judge the upstream side apart: every record back and both up_tx_clk phases at the pin
    // at least UP_TX_PHASE_NS, whatever core_clk's phases were
    if (u_meter_up_tx_pin.short_phases != 0)
      fail($sformatf("%0d up_tx_clk phases shorter than %0.3f ns at the pin", u_meter_up_tx_pin.short_phases,
                     UP_TX_PHASE_NS));
    if (u_meter_up_tx_pin.total_phases() == 0)
      fail("up_tx_clk never toggled at the pin");
    if (errors - core_misses == 0)
      $display("RATE UPSTREAM PASS: %0d cycles, every status record right, no up_tx_clk phase under %0.3f ns at the pin",
               cycles_checked, UP_TX_PHASE_NS);
    else
      $display("RATE UPSTREAM FAIL: %0d misses besides core_clk phases", errors - core_misses);
    if (errors == 0) begin
      $display("RATE SWITCH PASS: %0d cycles over A, B and A, %0d frames checked, no core_clk phase under %0.3f ns",
               cycles_checked, frames_checked, SHORTEST_PULSE_NS);
    end else begin
      $display("RATE SWITCH FAIL: %0d misses, %0d short or unknown core_clk phases", errors, short_pulses);
      $error("rate switch test failed");
    end
    $finish;
  end

endmodule

// Shortest high and low phase of a clock net in each window

module phase_meter #(
  parameter string  NAME = "",
  parameter longint LIMIT_PS = 0
) (
  input wire clk,
  input bit  armed,
  input int  window
);
  import rate_switch_pkg::*;

  longint last_edge_ps = -1;
  int     last_window;
  longint shortest_high_ps [WINDOWS];
  longint shortest_low_ps [WINDOWS];
  longint shortest_low_at_ps [WINDOWS];
  longint longest_ps [WINDOWS];
  longint longest_at_ps [WINDOWS];
  int     phases [WINDOWS];
  int     unknown;
  int     short_phases;

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      shortest_high_ps[w] = -1;
      shortest_low_ps[w] = -1;
      longest_ps[w] = -1;
      phases[w] = 0;
    end
    unknown = 0;
    short_phases = 0;
  end

  always @(clk) begin
    longint now_ps;
    longint width_ps;
    int     w;
    now_ps = longint'($realtime * 1000.0);
    if (!armed) begin
      last_edge_ps = -1;
    end else if ($isunknown(clk)) begin
      unknown++;
      last_edge_ps = -1;
    end else begin
      if (last_edge_ps >= 0) begin
        width_ps = now_ps - last_edge_ps;
        w = (last_window == WINDOW_SWITCH) ? WINDOW_SWITCH : window;
        phases[w]++;
        if (clk == 1'b0 && (shortest_high_ps[w] < 0 || width_ps < shortest_high_ps[w]))
          shortest_high_ps[w] = width_ps;
        if (clk == 1'b1 && (shortest_low_ps[w] < 0 || width_ps < shortest_low_ps[w])) begin
          shortest_low_ps[w] = width_ps;
          shortest_low_at_ps[w] = now_ps;
        end
        if (width_ps > longest_ps[w]) begin
          longest_ps[w] = width_ps;
          longest_at_ps[w] = now_ps;
        end
        if (width_ps < LIMIT_PS)
          short_phases++;
      end
      last_edge_ps = now_ps;
      last_window = window;
    end
  end

  function automatic string window_text(input int w);
    if (phases[w] == 0)
      return "no phase";
    return $sformatf("high %0.3f low %0.3f ns (%0d phases, low at %0.3f us, longest %0.3f ns at %0.3f us)",
                     shortest_high_ps[w] / 1000.0, shortest_low_ps[w] / 1000.0, phases[w], shortest_low_at_ps[w] / 1e6,
                     longest_ps[w] / 1000.0, longest_at_ps[w] / 1e6);
  endfunction

  function automatic int total_phases();
    int count;
    count = 0;
    for (int w = 0; w < WINDOWS; w++)
      count += phases[w];
    return count;
  endfunction

  // Print the shortest phases: one line a net, the form that the checks' logs are searched for
  function automatic void report();
    $display("%0.3f us: rate: phases at %s: steady A %s, switch %s, steady B %s, %0d unknown", $realtime / 1000.0,
             NAME, window_text(WINDOW_A), window_text(WINDOW_SWITCH), window_text(WINDOW_B), unknown);
  endfunction

endmodule
