// SPI ready with core_clk stopped

`timescale 1ns / 1ps

module spi_ready_tb #(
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
  localparam int  CLK_A_PS = 5555;
  localparam int  CLK_B_PS = 8333;
  localparam real HALF_NS = 20.0;
  localparam real MODEL_GAP_NS = 2000.0;
  localparam int  WRITE_CLOCKS = 88;
  localparam int  READ_CLOCKS = 160;
  localparam int  STATUS_CLOCKS = 96;
  localparam int  CUT_CLOCKS = 30;
  localparam real EDGE_24_NS = 940.0;
  localparam real WATCHDOG_US = 4000.0;

  typedef enum int {NONE, DUE, LATE} answer_t;

  int          errors;
  int          links;
  logic [63:0] trip_mask;
  logic [63:0] link_en;
  logic [63:0] cal_word [4];
  int          running_reads;
  int          running_not_ready;
  int          stopped_reads;
  int          stopped_ready;
  int          sweep_points;
  int          late_answered;
  int          late_missed;
  string       late_status;
  string       issue_status;
  bit          clk_b_on;
  bit          pins_live;
  int          miso_idle_errors;

  // Submodules and arm controller, idle because CTRL.run stays 0
  logic       active [MODULES];
  int         fiber_ps [MODULES];
  int         cmd_count [MODULES];
  int         cmd_bad [MODULES];
  logic [7:0][63:0] cmd_log [MODULES];
  logic [7:0][63:0] cmd_end_ps [MODULES];
  int         chip_measured_ps [MODULES];
  int         reply_count [MODULES];

  genvar gi;

  generate
    for (gi = 0; gi < MODULES; gi++) begin : g_sub
      submodule_model #(.INDEX(gi)) u_sub (
        .tx_pin           (lnk_tx[gi]),
        .rx_pin           (lnk_rx[gi]),
        .active           (active[gi]),
        .chip_ps          (int'(3000.0 * CLK_A_NS)),
        .fiber_ps         (fiber_ps[gi]),
        .turn_error_ps    (0),
        .late_ps          (0),
        .extra_gap_ps     (500000),
        .ppm              (0),
        .plan0            (REPLY_GOOD),
        .plan1            (REPLY_GOOD),
        .status_in        (128'h0),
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
    .clock_on  (1'b1),
    .ppm       (0),
    .drive_ps  (2500),
    .listen    (1'b1)
  );

  // The SPI master model keeps 2 us between frames, so shorter gaps are clocked
  // onto the pins by this testbench. The select moves only while both sides idle.
  wire  model_clk;
  wire  model_cs_n;
  wire  model_mosi;
  logic own_spi;
  logic own_clk;
  logic own_cs_n;
  logic own_mosi;

  spi_master u_spi (
    .spi_clk  (model_clk),
    .spi_cs_n (model_cs_n),
    .spi_mosi (model_mosi),
    .spi_miso (spi_miso)
  );

  assign spi_clk = own_spi ? own_clk : model_clk;
  assign spi_cs_n = own_spi ? own_cs_n : model_cs_n;
  assign spi_mosi = own_spi ? own_mosi : model_mosi;

  // ---------------------------------------------------------------- reporting

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%0.3f us: ERROR spi_ready: %s", now_us(), message);
  endtask

  task automatic note(input string message);
    $display("%0.3f us: spi_ready: %s", now_us(), message);
  endtask

  task automatic finish_run();
    for (int m = 0; m < MODULES; m++)
      if (cmd_count[m] != 0 || cmd_bad[m] != 0)
        fail($sformatf("lnk_tx[%0d] sent %0d command frames with CTRL.run 0", m, cmd_count[m] + cmd_bad[m]));
    if (u_arm.rec_count != 0)
      fail($sformatf("%0d status records with CTRL.run 0", u_arm.rec_count));
    if (miso_idle_errors != 0)
      fail($sformatf("spi_miso not 0 at %0d changes while spi_cs_n was high", miso_idle_errors));
    $display("FIGURE issue_status_bytes %s", issue_status);
    $display("FIGURE running_reads %0d", running_reads);
    $display("FIGURE running_reads_not_ready %0d", running_not_ready);
    $display("FIGURE stopped_reads %0d", stopped_reads);
    $display("FIGURE stopped_reads_ready %0d", stopped_ready);
    $display("FIGURE stop_sweep_points %0d", sweep_points);
    $display("FIGURE late_answer_status %s", late_status);
    if (errors == 0) begin
      note("every read was ready with its word while core_clk ran, and not ready with data 0 while it was stopped");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("spi_ready: %0d errors", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------- SPI frames

  task automatic own_frame(input int clocks, input logic [159:0] out_bits, output logic [159:0] in_bits,
                           input real gap_ns);
    in_bits = '0;
    own_cs_n = 1'b0;
    for (int k = 0; k < clocks; k++) begin
      own_mosi = out_bits[159 - k];
      #(HALF_NS);
      in_bits[159 - k] = spi_miso;
      own_clk = 1'b1;
      #(HALF_NS);
      own_clk = 1'b0;
    end
    #(HALF_NS);
    own_cs_n = 1'b1;
    own_mosi = 1'b0;
    #(gap_ns);
  endtask

  // One frame followed by gap_ns with spi_cs_n high, through the model where its gap fits
  task automatic frame(input int clocks, input logic [159:0] out_bits, output logic [159:0] in_bits,
                       input real gap_ns);
    if (gap_ns >= MODEL_GAP_NS) begin
      own_spi = 1'b0;
      u_spi.transfer(clocks, out_bits, in_bits);
      #(gap_ns - MODEL_GAP_NS);
    end else begin
      own_spi = 1'b1;
      own_frame(clocks, out_bits, in_bits, gap_ns);
    end
  endtask

  task automatic spi_write(input string name, input logic [15:0] address, input logic [63:0] data,
                           input real gap_ns);
    logic [159:0] bits;
    frame(WRITE_CLOCKS, {8'h02, address, data, 72'h0}, bits, gap_ns);
    if (bits !== '0)
      fail($sformatf("write of %s: spi_miso not 0 during the frame", name));
  endtask

  // Read a word and judge it. With DUE the core has answered in time, so the status must be
  // 0x01 with the addressed word. With NONE it cannot answer, so it must be 0x00 with data 0.
  // With LATE the answer may come either side of edge 88, and either outcome is judged.
  task automatic spi_read(input string name, input logic [15:0] address, input logic [63:0] expected,
                          input answer_t answer, input real gap_ns, input int clocks, output logic [7:0] status);
    logic [159:0] bits;
    logic [63:0]  data;
    frame(clocks, {8'h03, address, 136'h0}, bits, gap_ns);
    status = bits[71:64];
    data = bits[63:0];
    if (bits[159:72] !== '0)
      fail($sformatf("read of %s: spi_miso not 0 on edges 1 to 88", name));
    if (clocks < STATUS_CLOCKS)
      return;
    if (status !== 8'h00 && status !== 8'h01)
      fail($sformatf("read of %s: status %h", name, status));
    case (answer)
      DUE: begin
        running_reads++;
        if (status !== 8'h01) begin
          running_not_ready++;
          fail($sformatf("read of %s: status %h with core_clk running, expected 01", name, status));
        end
      end
      NONE: begin
        stopped_reads++;
        if (status === 8'h01) begin
          stopped_ready++;
          fail($sformatf("ready 1 without an answer: read of %s with core_clk stopped, data %h", name, data));
        end
      end
      default: ;
    endcase
    if (clocks < READ_CLOCKS)
      return;
    if (status === 8'h01 && answer != NONE && data !== expected)
      fail($sformatf("read of %s: %h with ready 1, expected the word %h", name, data, expected));
    if (status !== 8'h01 && data !== 64'h0)
      fail($sformatf("read of %s: data %h with status %h", name, data, status));
  endtask

  task automatic reg_write(input logic [11:0] word, input logic [63:0] data, input real gap_ns);
    spi_write($sformatf("register %03h", word), {REGION_REGS, word}, data, gap_ns);
  endtask

  task automatic reg_read(input logic [11:0] word, input logic [63:0] expected, input answer_t answer,
                          input real gap_ns, input int clocks = READ_CLOCKS);
    logic [7:0] status;
    spi_read($sformatf("register %03h", word), {REGION_REGS, word}, expected, answer, gap_ns, clocks, status);
  endtask

  task automatic cal_write(input int word, input logic [63:0] data, input real gap_ns);
    spi_write($sformatf("calibration word %0d", word), spi_address(REGION_CAL, word), data, gap_ns);
    cal_word[word] = data;
  endtask

  task automatic cal_read(input int word, input answer_t answer, input real gap_ns);
    logic [7:0] status;
    spi_read($sformatf("calibration word %0d", word), spi_address(REGION_CAL, word), cal_word[word], answer,
             gap_ns, READ_CLOCKS, status);
  endtask

  // ---------------------------------------------------------------- expected words

  function automatic logic [63:0] id_word();
    return {16'h5642, 32'h0, 8'h01, 2'b00, 6'(LINKS)};
  endfunction

  function automatic logic [63:0] ctrl_word(input bit clk_sel, input bit trip_en);
    return {61'h0, trip_en, clk_sel, 1'b0};
  endfunction

  function automatic logic [63:0] all_links();
    return 64'hFFFF_FFFF >> (32 - LINKS);
  endfunction

  // ---------------------------------------------------------------- chip control

  // Pulse rst_n with the SPI pins idle. clk_b stops and starts inside the pulse, so that a
  // stopped core_clk is never restarted from it by accident.
  task automatic chip_reset(input bit clk_b_running);
    #(100.0);
    rst_n = 1'b0;
    clk_b_on = 1'b0;
    #(100.0);
    clk_b_on = clk_b_running;
    #(100.0);
    rst_n = 1'b1;
    #(100.0);
    trip_mask = 64'h0;
    link_en = all_links();
  endtask

  // Read ID first and take LINKS from it
  task automatic identify();
    logic [159:0] bits;
    logic [63:0]  id;
    own_spi = 1'b0;
    u_spi.transfer(READ_CLOCKS, {8'h03, REGION_REGS, REG_ID, 136'h0}, bits);
    id = bits[63:0];
    links = int'(id[5:0]);
    note($sformatf("ID %h, status %h: LINKS %0d", id, bits[71:64], links));
    if (bits[71:64] !== 8'h01 || id[63:48] !== 16'h5642 || id[15:8] !== 8'h01) begin
      fail($sformatf("ID read returns status %h, word %h", bits[71:64], id));
      finish_run();
    end
    if (links != LINKS) begin
      fail($sformatf("ID gives LINKS %0d, the testbench is built for %0d", links, LINKS));
      finish_run();
    end
    for (int m = 0; m < MODULES; m++)
      active[m] = (m < links);
  endtask

  // ---------------------------------------------------------------- steps

  // Check that register and memory writes take effect with frames at the interface's gap
  task automatic check_writes();
    note("writes and read-backs with core_clk on clk_a, frames 2 us apart");
    trip_mask = 64'h0000_0000_A5C3_0F96;
    link_en = 64'h00F0_5A3C & all_links();
    reg_read(REG_TRIP_MASK, 64'h0, DUE, MODEL_GAP_NS);
    reg_read(REG_LINK_EN, all_links(), DUE, MODEL_GAP_NS);
    reg_write(REG_TRIP_MASK, trip_mask, MODEL_GAP_NS);
    reg_write(REG_LINK_EN, 64'hFFFF_FFFF_00F0_5A3C, MODEL_GAP_NS);
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b1), MODEL_GAP_NS);
    reg_read(REG_TRIP_MASK, trip_mask, DUE, MODEL_GAP_NS);
    reg_read(REG_LINK_EN, link_en, DUE, MODEL_GAP_NS);
    reg_read(REG_CTRL, ctrl_word(1'b0, 1'b1), DUE, MODEL_GAP_NS);
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0), MODEL_GAP_NS);
    reg_read(REG_CTRL, ctrl_word(1'b0, 1'b0), DUE, MODEL_GAP_NS);
    reg_read(REG_STATUS, 64'h1, DUE, MODEL_GAP_NS);
    for (int w = 0; w < 4; w++)
      cal_write(w, {$urandom, $urandom}, MODEL_GAP_NS);
    for (int w = 0; w < 4; w++)
      cal_read(w, DUE, MODEL_GAP_NS);
  endtask

  // Frames closer than 2 us while core_clk runs. Two requests are at least 24 spi_clk
  // periods (960 ns) apart and the core answers a memory word within about 140 core
  // cycles (778 ns), so every read that reaches its status byte has been answered in time.
  task automatic close_frames(input real gap_ns);
    note($sformatf("frames %0.0f ns apart with core_clk on clk_a", gap_ns));
    trip_mask = {32'h0, $urandom};
    reg_write(REG_TRIP_MASK, trip_mask, gap_ns);
    reg_read(REG_TRIP_MASK, trip_mask, DUE, gap_ns);
    reg_read(REG_ID, id_word(), DUE, gap_ns);
    cal_write(0, {$urandom, $urandom}, gap_ns);
    cal_read(0, DUE, gap_ns);
    cal_read(3, DUE, gap_ns);
    reg_read(REG_STATUS, 64'h1, DUE, gap_ns, STATUS_CLOCKS);
    reg_read(REG_LINK_EN, link_en, DUE, gap_ns, CUT_CLOCKS);
    reg_read(REG_LINK_EN, link_en, DUE, gap_ns);
    link_en = {$urandom, $urandom} & all_links();
    reg_write(REG_LINK_EN, link_en, gap_ns);
    reg_read(REG_LINK_EN, link_en, DUE, gap_ns);
    reg_read(REG_CTRL, ctrl_word(1'b0, 1'b0), DUE, gap_ns);
  endtask

  // Stop core_clk with clk_b held at 0, then read with first_ns after the CTRL write and
  // gap_ns between frames. The write and the cut reads flip the request toggle alone,
  // so the frozen answer toggle meets reads of both parities.
  task automatic stopped_frames(input real first_ns, input real gap_ns);
    note($sformatf("rst_n, then core_clk stopped, first read %0.3f us after the CTRL write, frames %0.3f us apart",
                   first_ns / 1000.0, gap_ns / 1000.0));
    chip_reset(1'b0);
    reg_read(REG_ID, id_word(), DUE, gap_ns);
    reg_write(REG_CTRL, ctrl_word(1'b1, 1'b0), first_ns);
    reg_read(REG_ID, id_word(), NONE, gap_ns);
    reg_read(REG_ID, id_word(), NONE, gap_ns);
    reg_write(REG_TRIP_MASK, 64'h0000_0000_0000_FFFF, gap_ns);
    reg_read(REG_TRIP_MASK, 64'h0, NONE, gap_ns);
    reg_read(REG_CTRL, ctrl_word(1'b1, 1'b0), NONE, gap_ns, CUT_CLOCKS);
    cal_read(1, NONE, gap_ns);
    reg_read(REG_STATUS, 64'h1, NONE, gap_ns);
    reg_read(REG_ID, id_word(), NONE, gap_ns, STATUS_CLOCKS);
    reg_read(REG_CTRL, ctrl_word(1'b1, 1'b0), NONE, gap_ns);
    sweep_points++;
  endtask

  // The reported case, through the master model: four ID reads 3 us apart from 3 us after the write
  task automatic issue_case();
    logic [7:0] status;
    note("reported case: rst_n, CTRL clk_sel 1 and run 0 with clk_b at 0, four ID reads 3 us apart");
    chip_reset(1'b0);
    reg_write(REG_CTRL, ctrl_word(1'b1, 1'b0), 3000.0);
    issue_status = "";
    for (int k = 0; k < 4; k++) begin
      spi_read("ID", {REGION_REGS, REG_ID}, id_word(), NONE, 3000.0, READ_CLOCKS, status);
      issue_status = {issue_status, (k == 0) ? "" : " ", $sformatf("0x%02h", status)};
    end
    note($sformatf("status bytes %s", issue_status));
  endtask

  // Stop core_clk, then start clk_b start_ns after edge 24 of an ID read. core_clk resumes from
  // clk_b, and the late answer lands before or after edge 88 of the read.
  task automatic late_answer(input real start_ns);
    logic [7:0] status;
    chip_reset(1'b0);
    reg_read(REG_ID, id_word(), DUE, 100.0);
    reg_write(REG_CTRL, ctrl_word(1'b1, 1'b0), 100.0);
    fork
      spi_read("ID", {REGION_REGS, REG_ID}, id_word(), LATE, 100.0, READ_CLOCKS, status);
      #(EDGE_24_NS + start_ns) clk_b_on = 1'b1;
    join
    late_status = {late_status, (late_status == "") ? "" : " ", $sformatf("%0d", status)};
    if (status === 8'h01)
      late_answered++;
    else
      late_missed++;
    note($sformatf("clk_b started %0.0f ns after edge 24: status %h", start_ns, status));
    reg_read(REG_STATUS, 64'h3, LATE, 100.0);
    reg_read(REG_CTRL, ctrl_word(1'b1, 1'b0), LATE, 100.0);
  endtask

  // Switch to a running clk_b and read at short gaps, the case where the core still answers
  task automatic switched_frames();
    note("rst_n with clk_b running, CTRL clk_sel 1, then frames 100 ns apart");
    chip_reset(1'b1);
    reg_read(REG_ID, id_word(), DUE, MODEL_GAP_NS);
    reg_write(REG_CTRL, ctrl_word(1'b1, 1'b0), 100.0);
    reg_read(REG_ID, id_word(), DUE, 100.0);
    reg_read(REG_STATUS, 64'h3, DUE, 100.0);
    reg_read(REG_CTRL, ctrl_word(1'b1, 1'b0), DUE, 100.0, CUT_CLOCKS);
    reg_read(REG_CTRL, ctrl_word(1'b1, 1'b0), DUE, 100.0);
    cal_read(2, DUE, 100.0);
    reg_read(REG_TRIP_MASK, 64'h0, DUE, 100.0);
  endtask

  // ---------------------------------------------------------------- clocks, monitors and run

  // spi_miso must be 0 whenever spi_cs_n is high
  always @(spi_miso or spi_cs_n)
    if (pins_live && rst_n === 1'b1 && spi_cs_n === 1'b1 && spi_miso !== 1'b0)
      miso_idle_errors++;

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", WATCHDOG_US));
    finish_run();
  end

  // Gaps of the close frames, and of the stopped sweep after the CTRL write and between frames
  real close_gaps_ns [5] = '{20.0, 100.0, 500.0, 1000.0, 1900.0};
  real first_gaps_ns [6] = '{20.0, 300.0, 1000.0, 1900.0, 3000.0, 8000.0};
  real stop_gaps_ns [6] = '{20.0, 1000.0, 300.0, 1900.0, 3000.0, 100.0};
  real late_coarse_ns [4] = '{0.0, 1200.0, 2000.0, 3000.0};

  initial begin
    int seed;
    real phase_a;
    real phase_b;

    clk_a = 1'b0;
    clk_b = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    own_spi = 1'b0;
    own_clk = 1'b0;
    own_cs_n = 1'b1;
    own_mosi = 1'b0;
    errors = 0;
    links = 0;
    running_reads = 0;
    running_not_ready = 0;
    stopped_reads = 0;
    stopped_ready = 0;
    sweep_points = 0;
    late_answered = 0;
    late_missed = 0;
    late_status = "";
    issue_status = "not run";
    clk_b_on = 1'b0;
    pins_live = 1'b0;
    miso_idle_errors = 0;
    for (int m = 0; m < MODULES; m++) begin
      active[m] = 1'b0;
      fiber_ps[m] = 1000000;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    note($sformatf("seed %0d, LINKS %0d, clk_a %0.3f ns, clk_b held at 0", seed, LINKS, CLK_A_NS));

    // Give rst_n a falling edge before any clock runs, while the SPI master holds
    // spi_cs_n low for its first 2 ns
    #(1.0);
    rst_n = 1'b0;
    #(2.0);
    phase_a = ($urandom % 1000) * CLK_A_NS / 1000.0;
    phase_b = ($urandom % 1000) * CLK_B_PS / 1.0e6;
    // Split each period into whole picoseconds, since half of it would round at 1 ps precision
    fork
      begin
        #(phase_a);
        forever begin
          #((CLK_A_PS - CLK_A_PS / 2) / 1000.0) clk_a = 1'b1;
          #((CLK_A_PS / 2) / 1000.0) clk_a = 1'b0;
        end
      end
      forever begin
        wait (clk_b_on);
        #(phase_b);
        while (clk_b_on) begin
          #((CLK_B_PS - CLK_B_PS / 2) / 1000.0) clk_b = 1'b1;
          #((CLK_B_PS / 2) / 1000.0) clk_b = 1'b0;
        end
      end
    join_none
    #(200.0);
    rst_n = 1'b1;
    #(100.0);
    pins_live = 1'b1;

    // bring up on clk_a
    identify();
    trip_mask = 64'h0;
    link_en = all_links();
    check_writes();

    // close frames with core_clk running
    foreach (close_gaps_ns[k])
      close_frames(close_gaps_ns[k]);

    issue_case();

    // sweep the stopped core_clk
    foreach (first_gaps_ns[k])
      stopped_frames(first_gaps_ns[k], stop_gaps_ns[k]);

    // restart core_clk around the ready boundary of a waiting read
    foreach (late_coarse_ns[k])
      late_answer(late_coarse_ns[k]);
    for (real start_ns = 2340.0; start_ns <= 2440.0; start_ns += 4.0)
      late_answer(start_ns);
    if (late_answered == 0 || late_missed == 0)
      fail($sformatf("late answers gave %0d reads with ready 1 and %0d without, so edge 88 was not straddled",
                     late_answered, late_missed));

    switched_frames();
    finish_run();
  end

endmodule
