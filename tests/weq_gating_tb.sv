// Self-checking testbench of the tap strobes and clock gates, seen at the top's ports
module weq_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import weq_tb_pkg::*;

  localparam int LONG_RESET_CYCLES = 100;
  localparam int IDLE_CYCLES = 40;
  localparam int RING_RELEASE_CYCLES = 10;
  localparam int RING_TIMEOUT = 100;
  localparam int RING_RETRIES = 40;
  localparam int MARKERS = 128;
  localparam int MAX_INPUTS = 2048;
  localparam int MAX_ERRORS = 20;
  localparam int RESET_QUIET_CYCLES = 8;

  // The loop, within which the first windows after a reset still meet the reset taps
  localparam int LOOP = 20;

  // CTRL with adaptation, carrier recovery and exchange detection off, so the taps hold and the
  // derotation uses a phase of 0 (cosine 255, sine 0)
  localparam logic [31:0] CTRL_FIXED = 32'h0000_0000;
  localparam int SPIKE = 64;

  // clocks
  real core_period_ns = 0.6779;
  real ring_period_ns = 10.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(0.1);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(2.9);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  task automatic core_edge();
    @(posedge core_clk);
    #(0.1);
  endtask

  task automatic ring_edge();
    @(posedge ring_clk);
    #(1.0);
  endtask

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // design
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_sof = 1'b0;
  logic [47:0] smp_xi = '0;
  logic [47:0] smp_xq = '0;
  logic [47:0] smp_yi = '0;
  logic [47:0] smp_yq = '0;
  logic sym_valid;
  logic sym_sof;
  logic [31:0] sym_xi;
  logic [31:0] sym_xq;
  logic [31:0] sym_yi;
  logic [31:0] sym_yq;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [weq_pkg::SCAN_CHAINS-1:0] scan_out;

  weq_top dut (
    .core_clk,
    .ring_clk,
    .core_rst_n,
    .ring_rst_n,
    .smp_valid,
    .smp_sof,
    .smp_xi,
    .smp_xq,
    .smp_yi,
    .smp_yq,
    .sym_valid,
    .sym_sof,
    .sym_xi,
    .sym_xq,
    .sym_yi,
    .sym_yq,
    .ring_in_valid,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out
  );

  // failures
  string test_name = "";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (core cycle %0d)", test_name, message, core_cycle);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  longint watchdog_cycles = 60000;

  always @(posedge core_clk)
    if (core_cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog after %0d core cycles", test_name, core_cycle);
      $finish;
    end

  // Reference model: the FIR of every slice on the bench's own taps, then derotation by a phase of 0
  int taps[NTAPS];
  logic [47:0] history[4][MAX_INPUTS];
  int inputs_taken = 0;

  function automatic void spike_taps();
    for (int b = 0; b < NTAPS; b++)
      taps[b] = 0;
    for (int i = 0; i < 4; i++)
      taps[tap_index(i, i, MAIN)] = SPIKE;
  endfunction

  function automatic int saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high)
      return int'(high);
    if (value < -high - 1)
      return int'(-high - 1);
    return int'(value);
  endfunction

  // sample at position 8c + s of stream j; the history is zero before the first input after a reset
  function automatic longint sample(int stream, int position);
    if (position < 0)
      return 0;
    return longint'(signed'(history[stream][position / 8][(position % 8) * 6 +: 6]));
  endfunction

  function automatic int fir_output(int slice, int aligned, int out);
    longint sum = 0;
    for (int j = 0; j < 4; j++)
      for (int t = 0; t < TAPS; t++)
        sum += longint'(taps[tap_index(out, j, t)]) * sample(j, 8 * aligned + 2 * slice + MAIN - t);
    return saturate((sum + 16) >>> 5, 8);
  endfunction

  function automatic int derotate(int y);
    return saturate((longint'(y) * 255 + 128) >>> 8, 8);
  endfunction

  function automatic logic [128:0] expected_symbol(int aligned);
    logic [31:0] lanes[4];
    for (int out = 0; out < 4; out++)
      for (int k = 0; k < 4; k++)
        lanes[out][k*8 +: 8] = 8'(derotate(fir_output(k, aligned, out)));
    return {1'b0, lanes[3], lanes[2], lanes[1], lanes[0]};
  endfunction

  // symbol checker
  logic [128:0] expected[$];
  bit checking = 1'b0;
  bit expect_quiet = 1'b0;
  int symbols_checked = 0;
  int mismatches = 0;

  always @(posedge core_clk) begin
    logic [128:0] symbol;

    symbol = {sym_sof, sym_yq, sym_yi, sym_xq, sym_xi};
    if (expect_quiet && sym_valid !== 1'b0)
      fail("sym_valid is not 0 while the core is in reset");
    if (checking && $isunknown(sym_valid))
      fail("sym_valid is unknown");
    if (checking && sym_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("symbol %h with none expected", symbol));
      end else begin
        if (symbol !== expected[0]) begin
          mismatches++;
          fail($sformatf("symbol %0d: got %h, expected %h", symbols_checked, symbol, expected[0]));
        end
        void'(expected.pop_front());
        symbols_checked++;
      end
    end
  end

  // sample bus
  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      core_edge();
      smp_valid <= 1'b0;
      smp_sof <= 1'($urandom);
      smp_xi <= 48'({$urandom, $urandom});
      smp_xq <= 48'({$urandom, $urandom});
      smp_yi <= 48'({$urandom, $urandom});
      smp_yq <= 48'({$urandom, $urandom});
    end
  endtask

  // A valid input that the core takes is recorded, and the window that it completes is expected with
  // the bench's taps as they stand, since taps change only while the pipeline is empty.
  task automatic drive_valid(bit taken);
    logic [47:0] words[4];

    foreach (words[j])
      words[j] = 48'({$urandom, $urandom});
    core_edge();
    smp_valid <= 1'b1;
    smp_sof <= 1'b0;
    {smp_yq, smp_yi, smp_xq, smp_xi} <= {words[3], words[2], words[1], words[0]};
    if (!taken)
      return;
    if (inputs_taken >= MAX_INPUTS) begin
      fail("more inputs than the bench holds");
      return;
    end
    foreach (words[j])
      history[j][inputs_taken] = words[j];
    if (inputs_taken > 0)
      expected.push_back(expected_symbol(inputs_taken - 1));
    inputs_taken++;
  endtask

  task automatic traffic(int cycles);
    repeat (cycles)
      drive_valid(1'b1);
    drive_idle(IDLE_CYCLES);
    check(expected.size() == 0, $sformatf("%0d expected symbols did not arrive", expected.size()));
    expected.delete();
  endtask

  // Each reset of the core clears its history, and the bench's with it.
  task automatic start_history();
    inputs_taken = 0;
    expected.delete();
    spike_taps();
  endtask

  // ring agent, one access at a time
  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      ring_edge();
      ring_in_valid <= 1'b0;
      ring_in_data <= 48'({$urandom, $urandom});
    end
  endtask

  // One request and its answer: refused = 1 when the stop refused it
  task automatic ring_try(logic [1:0] cmd, int hop, logic [9:0] addr, logic [31:0] data, output frame_t answer,
                          output bit answered);
    frame_t frame;

    ring_edge();
    ring_in_valid <= 1'b1;
    ring_in_data <= make_frame(cmd, hop, addr, data);
    ring_edge();
    ring_in_valid <= 1'b0;
    answered = 1'b0;
    for (int waited = 0; waited < RING_TIMEOUT && !answered; waited++) begin
      @(posedge ring_clk);
      frame = frame_t'(ring_out_data);
      if (ring_out_valid === 1'b1 && frame.cmd == CMD_RESPONSE && int'(frame.hop) == response_hop(hop)
          && frame.addr == addr) begin
        answer = frame;
        answered = 1'b1;
      end
    end
    #(1.0);
    if (!answered)
      fail($sformatf("no answer to %s", frame_text(make_frame(cmd, hop, addr, data))));
  endtask

  task automatic ring_access(logic [1:0] cmd, int hop, logic [9:0] addr, logic [31:0] data,
                             output logic [31:0] result);
    frame_t answer;
    bit answered;

    result = 'x;
    for (int attempt = 0; attempt <= RING_RETRIES; attempt++) begin
      ring_try(cmd, hop, addr, data, answer, answered);
      if (!answered)
        return;
      if (!answer.refused) begin
        result = answer.data;
        return;
      end
      ring_idle(2);
    end
    fail($sformatf("%s refused %0d times", frame_text(make_frame(cmd, hop, addr, data)), RING_RETRIES + 1));
  endtask

  task automatic ring_write(int hop, logic [9:0] addr, logic [31:0] data);
    logic [31:0] result;

    ring_access(CMD_WRITE, hop, addr, data, result);
    check(result === data, $sformatf("write of 0x%08h to hop %0d address 0x%03h acked with 0x%08h", data, hop,
                                     addr, result));
  endtask

  task automatic ring_check(int hop, logic [9:0] addr, logic [31:0] value, string what);
    logic [31:0] result;

    ring_access(CMD_READ, hop, addr, 32'h0, result);
    check(result === value, $sformatf("%s: hop %0d address 0x%03h reads 0x%08h, expected 0x%08h", what, hop, addr,
                                      result, value));
  endtask

  // A tap reads back as {4'b0, A[26:7], tap}, and a write sets A = tap << 19.
  function automatic logic [31:0] tap_word(int value);
    logic [26:0] accumulator;
    accumulator = 27'(value) <<< 19;
    return {4'b0, accumulator[26:7], 8'(value)};
  endfunction

  // A write takes effect with the pipeline empty; the read that follows is refused until the write
  // has been performed, and shows the top's tap register and accumulator.
  task automatic write_tap(int b, int value);
    ring_write(HOP_TOP, ADDR_TAP + 10'(b), 32'(8'(value)));
    ring_check(HOP_TOP, ADDR_TAP + 10'(b), tap_word(value), $sformatf("tap %0d after its write", b));
    taps[b] = value;
  endtask

  task automatic set_fixed_taps();
    ring_write(HOP_TOP, ADDR_CTRL, CTRL_FIXED);
    ring_check(HOP_TOP, ADDR_CTRL, CTRL_FIXED, "CTRL");
  endtask

  function automatic int random_tap();
    int magnitude = $urandom_range(40, 100);
    return $urandom_range(1) ? magnitude : -magnitude;
  endfunction

  // resets
  // The interface leaves the core's release time to the implementation, so it is measured once from
  // markers: input n after the release carries n in sample 0 of XI (low four bits) and XQ, and with
  // the reset spikes the first symbol is twice the first input that the core took.
  int core_release = -1;

  task automatic release_core();
    core_edge();
    core_rst_n <= 1'b1;
  endtask

  task automatic power_on_reset();
    logic [128:0] first;
    int waited = 0;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    drive_idle(LONG_RESET_CYCLES);
    ring_edge();
    ring_rst_n <= 1'b1;
    ring_idle(RING_RELEASE_CYCLES);

    release_core();
    for (int n = 0; n < MARKERS; n++) begin
      core_edge();
      smp_valid <= 1'b1;
      smp_sof <= 1'b0;
      smp_xi <= 48'(n % 16);
      smp_xq <= 48'(n / 16);
      smp_yi <= '0;
      smp_yq <= '0;
      if (sym_valid === 1'b1 && core_release < 0) begin
        first = {sym_sof, sym_yq, sym_yi, sym_xq, sym_xi};
        core_release = int'(first[7:0]) / 2 + 8 * int'(first[39:32]);
      end
    end
    if (core_release < 0) begin
      fail("no symbol after the power-up reset");
      core_release = MARKERS;
    end
    $display("first input taken %0d core cycles after core_rst_n rises", core_release);
    long_core_reset();
  endtask

  task automatic long_core_reset();
    core_edge();
    core_rst_n <= 1'b0;
    drive_idle(LONG_RESET_CYCLES);
    release_core();
    drive_idle(core_release + IDLE_CYCLES);
    start_history();
  endtask

  // Runs

  // One tap of every group of output and input stream is written while no accumulator moves. The
  // group's strobe must open the slices' gates for the write alone, at the half that owns the tap
  // and at the half that mirrors it, and every slice must then filter with the new tap.
  task automatic test_tap_groups();
    int order[16];

    set_fixed_taps();
    traffic(24);
    foreach (order[g])
      order[g] = g;
    order.shuffle();
    foreach (order[n]) begin
      int i = order[n] / 4;
      int j = order[n] % 4;
      int t = (n % 3 == 0) ? MAIN : $urandom_range(TAPS - 1);
      write_tap(tap_index(i, j, t), random_tap());
      drive_idle(IDLE_CYCLES);
      traffic(16);
    end

    // every tap of one group, then back to the spikes in the other order
    for (int t = 0; t < TAPS; t++)
      write_tap(tap_index(2, 1, t), random_tap());
    traffic(16);
    for (int t = TAPS - 1; t >= 0; t--)
      write_tap(tap_index(2, 1, t), 0);
    traffic(16);
  endtask

  // Taps and settings are set away from their reset values, and a core reset alone arrives in
  // mid-traffic. The reset must reload the taps of every group in the top and the slices through
  // their gates, and the settings through theirs: the first windows after it, which no update can
  // reach yet, must use the reset spikes, and the settings read their reset values.
  task automatic test_core_reset();
    int dropped;

    set_fixed_taps();
    for (int g = 0; g < 16; g++) begin
      int i = g / 4;
      int j = g % 4;
      write_tap(tap_index(i, j, (i == j) ? MAIN : $urandom_range(TAPS - 1)), random_tap());
    end
    for (int slice = 0; slice < 4; slice++)
      ring_write(slice_hop(slice), ADDR_R2_CMA, 32'd1000 + 32'(slice));
    ring_write(HOP_TOP, ADDR_CRGAIN, 32'h0000_0503);
    drive_idle(IDLE_CYCLES);
    traffic(24);

    // reset in mid-traffic, with inputs that the core must ignore
    repeat (12)
      drive_valid(1'b1);
    checking = 1'b0;
    core_edge();
    core_rst_n <= 1'b0;
    repeat (RESET_QUIET_CYCLES)
      drive_valid(1'b0);
    expect_quiet = 1'b1;
    repeat (LONG_RESET_CYCLES)
      drive_valid(1'b0);
    expect_quiet = 1'b0;

    // Inputs from the first cycle after the reset ends; LOOP inputs give LOOP - 1 windows that meet
    // the reset taps, and the window that the next one completes comes after the first updates.
    start_history();
    checking = 1'b1;
    release_core();
    dropped = core_release;
    repeat (dropped)
      drive_valid(1'b0);
    repeat (LOOP)
      drive_valid(1'b1);
    drive_idle(IDLE_CYCLES);
    check(expected.size() == 0, $sformatf("%0d expected symbols did not arrive after the core reset",
                                          expected.size()));
    check(symbols_checked > 0, "no symbol checked");

    // settings back at their reset values
    for (int slice = 0; slice < 4; slice++)
      ring_check(slice_hop(slice), ADDR_R2_CMA, R2_CMA_RESET, $sformatf("R2_CMA of slice %0d after a core reset",
                                                                        slice));
    ring_check(HOP_TOP, ADDR_CRGAIN, CRGAIN_RESET, "CRGAIN after a core reset");
    ring_check(HOP_TOP, ADDR_CTRL, CTRL_RESET, "CTRL after a core reset");

    // Once more with no input after the reset and a CTRL write as the first access, so that the
    // taps stay at the spikes for a longer run.
    checking = 1'b0;
    core_edge();
    core_rst_n <= 1'b0;
    drive_idle(LONG_RESET_CYCLES);
    release_core();
    start_history();
    set_fixed_taps();
    for (int i = 0; i < 4; i++)
      ring_check(HOP_TOP, ADDR_TAP + 10'(tap_index(i, i, MAIN)), tap_word(SPIKE), "main tap after a core reset");
    checking = 1'b1;
    drive_idle(IDLE_CYCLES);
    traffic(48);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end

    power_on_reset();
    checking = 1'b1;

    case (test_name)
      "tap_groups":
        test_tap_groups();
      "core_reset":
        test_core_reset();
      default:
        fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d symbols checked, %0d core cycles", test_name, symbols_checked, core_cycle);
    if (errors == 0 && mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
