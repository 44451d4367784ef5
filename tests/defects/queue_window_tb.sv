// Command queue window during the copy and fetch

`timescale 1ns / 1ps

module queue_window_tb #(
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
  localparam real CLK_B_NS = 8.333;
  localparam int  CLK_A_PS = 5555;
  localparam int  CLK_B_PS = 8333;
  localparam real UP_NS = 10.0;
  localparam int  DRIVE_PS = 2500;
  localparam int  BLOCK_NIBBLES = 8 * BLOCK_WORDS;
  localparam real SPI_NS = 40.0;
  localparam real RECORD_LIMIT_US = 80.0;
  localparam real WATCHDOG_US = 40000.0;

  // Sweeps of edge 88 (writes) and edge 24 (reads) in core cycles from t0, past the fetch
  localparam int WRITE_FIRST = -12;
  localparam int WRITE_LAST = 100 + LINKS;
  localparam int WRITE_STEP = 3;
  localparam int READ_FIRST = -4;
  localparam int READ_LAST = 100 + LINKS;
  localparam int READ_STEP = 4;

  // The block is accepted about 13 cycles after t0, and the window sees a request about 5
  // cycles after its edge. Every access from this offset on comes after the acceptance.
  localparam int ACCEPTED_BY = 16;

  // Register values of mode A at 180 MHz
  localparam int FLYWHEEL_LEN = 9000;
  localparam int FLYWHEEL_MARGIN = 90;
  localparam int LAUNCH_DELAY = 135;
  localparam int TURNAROUND = 180;
  localparam int TIMEOUT = 720;
  localparam int ARRIVE = 180;

  int errors;
  int links;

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

  // Chip state as the test expects it
  logic [7:0]  next_cycle;
  logic [7:0]  next_seq;
  int          blocks_sent;
  logic [63:0] block_cmd [MODULES];
  int          cmd_snap [MODULES];
  int          rec_snap;
  logic [63:0] queue_word [256];

  // Results
  int          window_commands [MODULES];
  int          writes_checked;
  int          reads_checked;
  logic        reads_ready;

  // Clock edges seen at the pins
  realtime     clk_a_rise_ns;
  realtime     up_rise_ns;
  longint      up_rise_count;
  int          spi_edges;
  realtime     spi_edge24_ns;
  realtime     spi_edge88_ns;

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
    .drive_ps  (DRIVE_PS),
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
    if (errors <= 400)
      $display("%0.3f us: ERROR %s", now_us(), message);
  endtask

  function automatic string from_t0(input int offset);
    return (offset < 0) ? $sformatf("t0 - %0d", -offset) : $sformatf("t0 + %0d", offset);
  endfunction

  task automatic note(input string message);
    $display("%0.3f us: queue_window: %s", now_us(), message);
  endtask

  task automatic finish_run();
    for (int m = 0; m < links; m++)
      if (cmd_bad[m] != 0)
        fail($sformatf("queue_window: link %0d: %0d malformed command frames", m, cmd_bad[m]));
    if (u_spi.gap_errors != 0)
      fail($sformatf("queue_window: spi_miso was not 0 in %0d frames outside the data field", u_spi.gap_errors));
    if (errors == 0) begin
      note("all trials passed");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("queue_window: %0d errors", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------- pins

  always @(posedge clk_a)
    clk_a_rise_ns = $realtime;

  // The arm model counts the edge before this process wakes
  always @(posedge up_clk) begin
    up_rise_ns = $realtime;
    up_rise_count = u_arm.edges;
  end

  always @(negedge spi_cs_n)
    spi_edges = 0;

  always @(posedge spi_clk) begin
    if (spi_cs_n === 1'b0) begin
      spi_edges++;
      if (spi_edges == 24)
        spi_edge24_ns = $realtime;
      if (spi_edges == 88)
        spi_edge88_ns = $realtime;
    end
  end

  // ---------------------------------------------------------------- SPI access

  task automatic reg_write(input logic [11:0] word, input logic [63:0] data);
    u_spi.write({REGION_REGS, word}, data);
  endtask

  task automatic reg_read(input logic [11:0] word, output logic [63:0] data);
    logic ready;
    u_spi.read({REGION_REGS, word}, data, ready);
    if (ready !== 1'b1)
      fail($sformatf("queue_window: register %03h read without ready", word));
  endtask

  // ---------------------------------------------------------------- set-up

  task automatic bring_up();
    logic [63:0] id;
    logic [63:0] data;
    logic [63:0] timing0;
    logic [63:0] timing1;

    // identify the chip
    reg_read(REG_ID, id);
    links = int'(id[5:0]);
    note($sformatf("ID %h: LINKS %0d", id, links));
    if (id[63:48] !== 16'h5642 || id[15:8] !== 8'h01 || links != LINKS) begin
      fail($sformatf("queue_window: ID %h does not identify the chip with LINKS %0d", id, LINKS));
      finish_run();
    end
    for (int m = 0; m < MODULES; m++)
      active[m] = (m < links);
    up_listen = 1'b1;

    // write the 180 MHz timing
    timing0 = {16'(TURNAROUND), 16'(LAUNCH_DELAY), 16'(FLYWHEEL_MARGIN), 16'(FLYWHEEL_LEN)};
    timing1 = {16'h0, 8'd2, 8'd1, 16'(ARRIVE), 16'(TIMEOUT)};
    note($sformatf("TIMING0 %h, TIMING1 %h", timing0, timing1));
    reg_write(REG_TIMING0, timing0);
    reg_write(REG_TIMING1, timing1);

    // start from the idle chip's counts
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("queue_window: STATUS %h is not idle after reset", data));
    next_cycle = data[15:8] + 8'd1;
    reg_read(REG_COUNT0, data);
    blocks_sent = int'(data[31:16]);
    reg_write(REG_CTRL, 64'h1 << CTRL_RUN);
  endtask

  // ---------------------------------------------------------------- cycles

  task automatic snapshot();
    for (int m = 0; m < MODULES; m++)
      cmd_snap[m] = cmd_count[m];
    rec_snap = u_arm.rec_count;
  endtask

  // Wait for the cycle's record and check its command frames. Every link but the one under
  // test carries its block command. The link under test gets a retry, and the outcome tells
  // whether both its frames carry the block's command (0) or the written word (1).
  task automatic check_cycle(input int under_test, input logic stale, input logic [47:0] written,
                             input string label, output int outcome);
    real start_us;
    logic [7:0] cycle;
    logic [63:0] payload;
    logic [63:0] expected;
    int wanted;
    int got;
    int blocks;
    int windows;

    start_us = now_us();
    while (u_arm.rec_count == rec_snap && now_us() - start_us < RECORD_LIMIT_US)
      #(100.0);
    outcome = -1;
    if (u_arm.rec_count == rec_snap) begin
      fail($sformatf("queue_window: %s: no status record within %0.0f us", label, RECORD_LIMIT_US));
      return;
    end
    if (u_arm.rec_count != rec_snap + 1)
      fail($sformatf("queue_window: %s: %0d records where one was expected", label, u_arm.rec_count - rec_snap));
    cycle = next_cycle;
    next_cycle++;

    blocks = 0;
    windows = 0;
    for (int m = 0; m < links; m++) begin
      wanted = (m == under_test) ? 2 : 1;
      got = cmd_count[m] - cmd_snap[m];
      if (got != wanted) begin
        fail($sformatf("queue_window: %s: cycle %0d: lnk_tx[%0d] sent %0d command frames, expected %0d", label,
                       cycle, m, got, wanted));
        continue;
      end
      for (int k = 0; k < wanted; k++) begin
        payload = cmd_log[m][(cmd_snap[m] + k) % 8];
        expected = command_payload(cycle, k[0], stale, m, block_cmd[m][47:0]);
        if (payload === expected) begin
          blocks += (m == under_test);
        end else if (m == under_test && payload === command_payload(cycle, k[0], stale, m, written)) begin
          windows++;
          if (!stale) begin
            window_commands[m]++;
            fail($sformatf("queue_window: command from the window on lnk_tx[%0d], attempt %0d, %s: %h, expected %h",
                           m, k, label, payload, expected));
          end
        end else begin
          fail($sformatf("queue_window: %s: cycle %0d: lnk_tx[%0d] attempt %0d command %h, expected %h", label,
                         cycle, m, k, payload, expected));
        end
      end
    end
    if (blocks == 2)
      outcome = 0;
    if (windows == 2)
      outcome = 1;
  endtask

  // One block, with one SPI frame whose edge 88 (write) or edge 24 (read) falls offset
  // cycles after t0. The result is 1 when a write reaches the link under test in the flywheel
  // cycle or a read answers with the block's command. It is 0 when the flywheel cycle sends
  // the block's command or the read answers with the word before the block, and -1 otherwise.
  task automatic trial(input int under_test, input int offset, input bit read, output int result,
                       output logic ready);
    longint start_edge;
    realtime first_ns;
    realtime t0_ns;
    realtime frame_ns;
    real measured;
    int slot;
    logic [15:0] address;
    logic [63:0] value;
    logic [63:0] previous;
    logic [63:0] data;
    string label;
    int outcome;

    slot = blocks_sent % 8;
    address = spi_address(REGION_QUEUE, 32 * slot + under_test);
    previous = queue_word[address[7:0]];
    label = $sformatf("%s of word %02h at %s", read ? "read" : "write", address[7:0], from_t0(offset));
    for (int m = 0; m < MODULES; m++) begin
      block_cmd[m] = {$urandom, $urandom};
      u_arm.block_cmd[m] = block_cmd[m];
      plan0[m] = (m == under_test) ? REPLY_NONE : REPLY_GOOD;
      plan1[m] = REPLY_GOOD;
    end
    value = {$urandom, $urandom};
    while (value[47:0] == block_cmd[under_test][47:0])
      value = {$urandom, $urandom};
    snapshot();

    // The first nibble goes out DRIVE_PS after up_clk edge start_edge, and t0 is the
    // core_clk edge after the last one
    start_edge = up_rise_count + 40;
    first_ns = up_rise_ns + (start_edge - up_rise_count) * UP_NS + DRIVE_PS / 1000.0;
    t0_ns = first_ns + (BLOCK_NIBBLES - 1) * UP_NS;
    t0_ns = clk_a_rise_ns + ($floor((t0_ns - clk_a_rise_ns) / CLK_A_NS) + 1.0) * CLK_A_NS;

    // Put the SPI edge half a core cycle past the offset, away from any clock edge
    frame_ns = t0_ns + (offset + 0.5) * CLK_A_NS - (read ? 23.5 : 87.5) * SPI_NS;
    fork
      u_arm.send_block(next_seq, 0, start_edge);
      begin
        #(frame_ns - $realtime);
        if (read)
          u_spi.read(address, data, ready);
        else
          u_spi.write(address, value);
      end
    join
    next_seq++;
    blocks_sent++;

    // check the timing at the pins
    if (u_arm.block_start_ps != longint'(first_ns * 1000.0))
      fail($sformatf("queue_window: %s: block started at %0d ps, expected %0d ps", label, u_arm.block_start_ps,
                     longint'(first_ns * 1000.0)));
    measured = ((read ? spi_edge24_ns : spi_edge88_ns) - t0_ns) / CLK_A_NS;
    if (measured < offset || measured > offset + 1)
      fail($sformatf("queue_window: %s: SPI edge %0.2f cycles after t0", label, measured));

    // A read answers with the word before the block or with the block's command
    result = -1;
    if (read) begin
      if (ready !== 1'b1)
        fail($sformatf("queue_window: %s: ready %b, data %h", label, ready, data));
      else if (data === block_cmd[under_test])
        result = 1;
      else if (data === previous)
        result = 0;
      else
        fail($sformatf("queue_window: %s: data %h, expected %h from the block or %h from before", label, data,
                       block_cmd[under_test], previous));
    end

    // the block's cycle sends the block's commands
    check_cycle(under_test, 1'b0, read ? ~block_cmd[under_test][47:0] : value[47:0], label, outcome);
    for (int m = 0; m < links; m++)
      queue_word[32 * slot + m] = block_cmd[m];
    if (read)
      return;

    // The flywheel cycle reuses the slot. It sends the written word when the window took the
    // write after the acceptance, and the block's command when the copier overwrote it.
    snapshot();
    check_cycle(under_test, 1'b1, value[47:0], {label, ", flywheel"}, result);
    if (result == 1)
      queue_word[address[7:0]] = value;
    else if (result < 0)
      queue_word[address[7:0]] = 'x;
  endtask

  // ---------------------------------------------------------------- sweep

  // Sweep one kind of access over the copy for one link. Early accesses may come before the
  // acceptance and see the word before, but never after one that saw the block.
  task automatic sweep(input int under_test, input bit read, input int first, input int last, input int step);
    string kind;
    string line;
    int result;
    logic ready;
    int first_new;
    int last_old;

    kind = read ? "read" : "write";
    note($sformatf("link %0d: %ss with edge %0d from %s to %s in steps of %0d", under_test, kind,
                   read ? 24 : 88, from_t0(first), from_t0(last), step));
    first_new = 9999;
    last_old = -9999;
    line = "";
    for (int offset = first; offset <= last; offset += step) begin
      trial(under_test, offset, read, result, ready);
      line = {line, (result == 1) ? "N" : (result == 0) ? "o" : "x"};
      if (read) begin
        reads_checked++;
        if (ready !== 1'b1)
          reads_ready = 1'b0;
      end else begin
        writes_checked++;
      end
      if (result == 1 && offset < first_new)
        first_new = offset;
      if (result != 1)
        last_old = offset;
      if (result == 0 && offset >= ACCEPTED_BY)
        fail($sformatf("queue_window: link %0d, %s at %s after the acceptance %s", under_test, kind,
                       from_t0(offset), read ? "answered with the word before the block" : "never reached the fiber"));
      else if (result < 0 && !read)
        fail($sformatf("queue_window: link %0d, write at %s: flywheel cycle sends neither word", under_test,
                       from_t0(offset)));
    end
    note($sformatf("link %0d: %ss %s (%s)", under_test, kind, line,
                   read ? "N the block's command, o the word before the block"
                        : "N the written word in the flywheel cycle, o the block's command there"));
    if (last_old > first_new)
      fail($sformatf("queue_window: link %0d: %s at %s missed what one at %s saw", under_test, kind,
                     from_t0(last_old), from_t0(first_new)));
    $display("FIGURE link%0d_first_%s_t0_cycles %0d", under_test, read ? "new_read" : "landed_write", first_new);
  endtask

  task automatic run_sweeps();
    int under_test [$];

    under_test = '{0, 12, 23};
    if (links == 32)
      under_test.push_back(31);

    // stagger the links so that together they hit every offset
    foreach (under_test[j])
      sweep(under_test[j], 1'b0, WRITE_FIRST + j, WRITE_LAST, WRITE_STEP);
    foreach (under_test[j])
      sweep(under_test[j], 1'b1, READ_FIRST + j, READ_LAST, READ_STEP);

    foreach (under_test[j])
      $display("FIGURE link%0d_window_commands %0d", under_test[j], window_commands[under_test[j]]);
    $display("FIGURE writes_checked %0d", writes_checked);
    $display("FIGURE reads_checked %0d", reads_checked);
    $display("FIGURE queue_reads_ready %0d", reads_ready);
  endtask

  // ---------------------------------------------------------------- clocks and reset

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("queue_window: watchdog expired after %0.0f us", WATCHDOG_US));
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
    next_seq = 8'h20;
    clk_a_rise_ns = 0.0;
    up_rise_ns = 0.0;
    up_rise_count = 0;
    spi_edges = 0;
    writes_checked = 0;
    reads_checked = 0;
    reads_ready = 1'b1;
    for (int w = 0; w < 256; w++)
      queue_word[w] = 'x;
    chip_ps = int'(3000.0 * CLK_A_NS);
    for (int m = 0; m < MODULES; m++) begin
      active[m] = 1'b0;
      fiber_ps[m] = 500000;
      turn_error_ps[m] = 0;
      late_ps[m] = 0;
      extra_gap_ps[m] = 500000;
      plan0[m] = REPLY_GOOD;
      plan1[m] = REPLY_GOOD;
      status_in[m] = '0;
      block_cmd[m] = '0;
      window_commands[m] = 0;
    end
    void'($urandom(1));
    note($sformatf("LINKS %0d, clk_a %0.3f ns, clk_b %0.3f ns", LINKS, CLK_A_NS, CLK_B_NS));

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

    bring_up();
    run_sweeps();
    finish_run();
  end

endmodule
