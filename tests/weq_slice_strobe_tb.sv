// Self-checking testbench of the slice's tap strobes, at the slice's own ports
module weq_slice_strobe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import weq_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int MAX_ERRORS = 20;
  localparam int PHASE_CYCLES = 40;
  localparam int DRAIN_CYCLES = 16;

  // cosine 255 and sine 0 on both polarizations, CMA with adaptation off
  localparam logic [CS_W-1:0] COSINE = 9'd255;

  real core_period_ns = 0.6779;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(0.1);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(2.9);
    forever #(5.0) ring_clk = ~ring_clk;
  end

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // design
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic win_valid = 1'b0;
  logic [TAPS*SMP_W-1:0] win_xi = '0;
  logic [TAPS*SMP_W-1:0] win_xq = '0;
  logic [TAPS*SMP_W-1:0] win_yi = '0;
  logic [TAPS*SMP_W-1:0] win_yq = '0;
  logic [NTAPS*TAP_W-1:0] tap_h = '0;
  logic [FIRS-1:0] tap_strobe = '1;
  logic [NTAPS*GRAD_W-1:0] grad_pg;
  logic z_valid;
  logic [7:0] z_xi;
  logic [7:0] z_xq;
  logic [7:0] z_yi;
  logic [7:0] z_yq;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_data;
  logic [SLICE_CHAINS-1:0] scan_out;

  weq_slice dut (
    .core_clk,
    .ring_clk,
    .core_rst_n,
    .ring_rst_n,
    .win_valid,
    .win_xi,
    .win_xq,
    .win_yi,
    .win_yq,
    .tap_h,
    .tap_strobe,
    .cs_x_cos(COSINE),
    .cs_x_sin('0),
    .cs_y_cos(COSINE),
    .cs_y_sin('0),
    .cs_mode(2'd0),
    .cs_adapt(1'b0),
    .grad_pg,
    .z_valid,
    .z_xi,
    .z_xq,
    .z_yi,
    .z_yq,
    .ring_in_valid(1'b0),
    .ring_in_data('0),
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

  always @(posedge core_clk)
    if (core_cycle > 5000) begin
      $display("BENCH FAIL %s: watchdog after %0d core cycles", test_name, core_cycle);
      $finish;
    end

  // Reference: the slice's tap register of group g takes tap_h in every cycle in which tap_strobe[g]
  // is 1 and holds otherwise, and the FIR reads it in the cycle in which the window register holds the
  // window that arrived with it.
  logic [NTAPS*TAP_W-1:0] taps;

  function automatic int saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high)
      return int'(high);
    if (value < -high - 1)
      return int'(-high - 1);
    return int'(value);
  endfunction

  function automatic logic [31:0] expected_z(logic [STREAMS*TAPS*SMP_W-1:0] window);
    logic [31:0] z;
    for (int i = 0; i < STREAMS; i++) begin
      longint sum = 0;
      for (int j = 0; j < STREAMS; j++)
        for (int t = 0; t < TAPS; t++) begin
          int b = (i * STREAMS + j) * TAPS + t;
          sum += longint'(signed'(taps[b*TAP_W +: TAP_W])) * longint'(signed'(window[(j*TAPS + t)*SMP_W +: SMP_W]));
        end
      z[i*8 +: 8] = 8'(saturate((longint'(saturate((sum + 16) >>> 5, 8)) * 255 + 128) >>> 8, 8));
    end
    return z;
  endfunction

  // checker
  // With adaptation off every error, and so every partial gradient, is 0 once the pipeline has
  // run through after the reset.
  logic [31:0] expected[$];
  int checked = 0;
  bit gradients_checked = 1'b0;

  always @(posedge core_clk) begin
    if (z_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail("z_valid with no window sent");
      end else begin
        if ({z_yq, z_yi, z_xq, z_xi} !== expected[0])
          fail($sformatf("slot %0d: z is %h, expected %h", checked, {z_yq, z_yi, z_xq, z_xi}, expected[0]));
        void'(expected.pop_front());
        checked++;
      end
    end
    if (gradients_checked && grad_pg !== '0)
      fail("partial gradients with adaptation off");
  end

  // One input cycle: a valid window, and tap_h and tap_strobe as given
  task automatic drive(logic [NTAPS*TAP_W-1:0] taps_in, logic [FIRS-1:0] strobe);
    logic [STREAMS*TAPS*SMP_W-1:0] window;

    for (int n = 0; n < STREAMS * TAPS * SMP_W; n += 32)
      window[n +: 32] = $urandom;
    @(posedge core_clk);
    #(0.1);
    win_valid <= 1'b1;
    {win_yq, win_yi, win_xq, win_xi} <= window;
    tap_h <= taps_in;
    tap_strobe <= strobe;
    for (int g = 0; g < FIRS; g++)
      if (strobe[g])
        taps[g*TAPS*TAP_W +: TAPS*TAP_W] = taps_in[g*TAPS*TAP_W +: TAPS*TAP_W];
    expected.push_back(expected_z(window));
  endtask

  // Full-scale taps saturate most outputs, so most sets are scaled down to keep single taps visible.
  function automatic logic [NTAPS*TAP_W-1:0] random_taps();
    logic [NTAPS*TAP_W-1:0] value;
    int shift = $urandom_range(3);
    for (int b = 0; b < NTAPS; b++)
      value[b*TAP_W +: TAP_W] = TAP_W'($signed(TAP_W'($urandom)) >>> shift);
    return value;
  endfunction

  task automatic drain();
    repeat (DRAIN_CYCLES) begin
      @(posedge core_clk);
      #(0.1);
      win_valid <= 1'b0;
      tap_strobe <= '0;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d windows gave no z", expected.size()));
    expected.delete();
  endtask

  // Every group loads with its strobe and holds without it, whatever tap_h does meanwhile.
  task automatic test_strobes();
    logic [NTAPS*TAP_W-1:0] held;

    // all groups load
    held = random_taps();
    repeat (4)
      drive(held, '1);

    // no strobe: tap_h changes in every cycle and must not reach any group
    repeat (PHASE_CYCLES)
      drive(random_taps(), '0);

    // each group alone, for one cycle, with tap_h changing around it
    for (int g = 0; g < FIRS; g++) begin
      drive(random_taps(), '0);
      drive(random_taps(), FIRS'(1) << g);
      repeat (3)
        drive(random_taps(), '0);
    end

    // random strobes
    repeat (PHASE_CYCLES)
      drive(random_taps(), FIRS'({$urandom}));
    drain();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end

    // resets, with every strobe open so that the tap registers start known
    repeat (RESET_CYCLES) begin
      @(posedge core_clk);
      #(0.1);
      tap_h <= '0;
      tap_strobe <= '1;
    end
    taps = '0;
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (4 * RESET_CYCLES)
      @(posedge core_clk);
    gradients_checked = 1'b1;

    case (test_name)
      "strobes":
        test_strobes();
      default:
        fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d slots checked", test_name, checked);
    if (errors == 0 && checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, %0d slots checked", test_name, errors, checked);
    $finish;
  end

endmodule
