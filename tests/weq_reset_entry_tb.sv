// Self-checking testbench of ring writes that meet a core reset, seen at the top's ports
module weq_reset_entry_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import weq_tb_pkg::*;

  localparam int LONG_RESET_CYCLES = 100;
  localparam int SHORT_RESET_CYCLES = 3;
  localparam int RING_RELEASE_CYCLES = 10;
  localparam int RING_TIMEOUT = 100;
  localparam int RING_RETRIES = 40;
  localparam int SETTLE_CYCLES = 4;
  localparam int MAX_ERRORS = 200;
  localparam longint WATCHDOG_RING_CYCLES = 30000;

  // The core stays in reset for at least this many core cycles after core_rst_n rises.
  localparam int CORE_STRETCH_CYCLES = 64;
  localparam int CORE_RELEASE_CYCLES = 67;

  // A frame driven after ring edge k is in the top stop's register at edge k + 1 and in the register of
  // the stop at hop h at edge k + 1 + h. The last stop's register drives ring_out, so a frame answered in
  // place is seen there at the edge after k + STOPS.
  localparam int IN_PLACE_EDGES = STOPS + 1;

  // Ring edges between the first edge of a trial and the one after which its write is driven, enough
  // for a fall five ring cycles ahead of the top stop's edge.
  localparam int LEAD_EDGES = 5;

  // offsets of the write's arrival at its stop from the fall of core_rst_n
  localparam real FIRST_OFFSET_NS = -9.9;
  localparam real OFFSET_STEP_NS = 1.0;
  localparam int GRID_OFFSETS = 55;
  localparam int RANDOM_OFFSETS = 4;
  localparam real LAST_OFFSET_NS = 45.0;

  // A stop sees the core reset through two ring_clk flops, so it may still acknowledge a write that
  // reaches it up to about 3.4 ring cycles after core_rst_n falls. From 4 ring cycles on it must refuse.
  localparam real REFUSED_FROM_CYCLES = 4.0;

  // Resets move by EDGE_STEP_NS until they are EDGE_GUARD_NS or more from every rising clock edge.
  localparam real EDGE_GUARD_NS = 0.02;
  localparam real EDGE_STEP_NS = 0.05;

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

  // edge times, measured because the simulator rounds the half periods to its precision
  longint ring_cycle = 0;
  realtime ring_rise_time = 0.0;
  longint core_cycle = 0;
  realtime core_rise_time = 0.0;
  realtime core_rise_period = 0.6779;

  always @(posedge core_clk) begin
    if (core_cycle > 0)
      core_rise_period = $realtime - core_rise_time;
    core_rise_time = $realtime;
    core_cycle <= core_cycle + 1;
  end

  // design
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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
    .smp_valid(1'b0),
    .smp_sof(1'b0),
    .smp_xi(48'h0),
    .smp_xq(48'h0),
    .smp_yi(48'h0),
    .smp_yq(48'h0),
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
    $display("BENCH FAIL %s: %s (ring cycle %0d)", test_name, message, ring_cycle);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic string signed_text(real value);
    return $sformatf("%s%.3f", value < 0.0 ? "-" : "+", value < 0.0 ? -value : value);
  endfunction

  function automatic string stop_name(int hop);
    case (hop)
      0: return "top";
      1: return "u_slice1";
      2: return "u_slice3";
      3: return "u_slice2";
      default: return "u_slice0";
    endcase
  endfunction

  // ring monitor
  // Every response at ring_out must answer the one request outstanding at the stop that its hop names.
  // Each stop has at most one request outstanding, so a second response to one request is left over and
  // fails as a response with none outstanding, at the latest in the idle cycles at the end.
  bit monitoring = 1'b0;

  bit outstanding[STOPS];
  frame_t request_frame[STOPS];
  longint request_edge[STOPS];
  bit answered[STOPS];
  frame_t answer_frame[STOPS];
  longint answer_edge[STOPS];

  bit passing = 1'b0;
  frame_t passing_frame;
  longint passing_edge;

  always @(posedge ring_clk) begin
    frame_t frame;
    int owner;

    ring_cycle++;
    ring_rise_time = $realtime;
    frame = frame_t'(ring_out_data);

    if (ring_cycle > WATCHDOG_RING_CYCLES) begin
      $display("BENCH FAIL %s: watchdog after %0d ring cycles", test_name, ring_cycle);
      $finish;
    end

    if (monitoring) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end else if (ring_out_valid === 1'b1 && $isunknown(frame.cmd)) begin
        fail("ring_out_data carries an unknown command");
      end else if (ring_out_valid === 1'b1 && frame.cmd == CMD_RESPONSE) begin
        owner = STOPS - 1 - int'(frame.hop);
        if (int'(frame.hop) >= STOPS) begin
          fail($sformatf("response with hop %0d: %s", frame.hop, frame_text(frame)));
        end else if (!outstanding[owner] || frame.addr !== request_frame[owner].addr) begin
          fail($sformatf("response at stop %s with no request outstanding: %s", stop_name(owner),
                         frame_text(frame)));
        end else begin
          outstanding[owner] = 1'b0;
          answered[owner] = 1'b1;
          answer_frame[owner] = frame;
          answer_edge[owner] = ring_cycle;
        end
      end else if (ring_out_valid === 1'b1 && frame.cmd != CMD_IDLE) begin
        if (!passing)
          fail($sformatf("request left the ring: %s", frame_text(frame)));
        else if (ring_cycle != passing_edge + IN_PLACE_EDGES)
          fail($sformatf("passing frame left %0d ring edges after it was driven, expected %0d",
                         ring_cycle - passing_edge, IN_PLACE_EDGES));
        else if (frame.cmd !== passing_frame.cmd || frame.refused !== 1'b0
                 || int'(frame.hop) != int'(passing_frame.hop) - STOPS || frame.addr !== passing_frame.addr
                 || frame.data !== passing_frame.data)
          fail($sformatf("passing frame %s left as %s", frame_text(passing_frame), frame_text(frame)));
        passing = 1'b0;
      end

      for (int hop = 0; hop < STOPS; hop++)
        if (outstanding[hop] && ring_cycle - request_edge[hop] > RING_TIMEOUT) begin
          fail($sformatf("no answer within %0d ring cycles to %s", RING_TIMEOUT, frame_text(request_frame[hop])));
          outstanding[hop] = 1'b0;
        end
      if (passing && ring_cycle > passing_edge + IN_PLACE_EDGES) begin
        fail($sformatf("passing frame %s did not leave the ring", frame_text(passing_frame)));
        passing = 1'b0;
      end
    end
  end

  // ring agent, one request per stop at a time
  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      ring_edge();
      ring_in_valid <= 1'b0;
      ring_in_data <= 48'({$urandom, $urandom});
    end
  endtask

  // Drives one request after the current ring edge and returns that edge and its time.
  task automatic ring_send(logic [1:0] cmd, int hop, logic [9:0] addr, logic [31:0] data, output longint sent_edge,
                           output realtime sent_time);
    frame_t frame;

    frame = make_frame(cmd, hop, addr, data);
    sent_edge = ring_cycle;
    sent_time = ring_rise_time;
    if (hop < STOPS) begin
      check(!outstanding[hop], $sformatf("request to stop %s while one is outstanding", stop_name(hop)));
      outstanding[hop] = 1'b1;
      answered[hop] = 1'b0;
      request_frame[hop] = frame;
      request_edge[hop] = sent_edge;
    end else begin
      passing = 1'b1;
      passing_frame = frame;
      passing_edge = sent_edge;
    end
    ring_in_valid <= 1'b1;
    ring_in_data <= frame;
    ring_edge();
    ring_in_valid <= 1'b0;
    ring_in_data <= 48'({$urandom, $urandom});
  endtask

  task automatic ring_await(int hop, output bit found, output frame_t answer, output longint seen);
    while (outstanding[hop])
      ring_edge();
    found = answered[hop];
    answer = answer_frame[hop];
    seen = answer_edge[hop];
  endtask

  // A request is accepted when its answer is not a refusal. One accepted before not_before, when the
  // core behind its stop is still in reset, fails.
  task automatic ring_access(logic [1:0] cmd, int hop, logic [9:0] addr, logic [31:0] data, realtime not_before,
                             output logic [31:0] result);
    frame_t answer;
    bit found;
    longint sent;
    longint seen;
    realtime sent_time;
    realtime arrival;

    result = 'x;
    for (int attempt = 0; attempt <= RING_RETRIES; attempt++) begin
      ring_edge();
      ring_send(cmd, hop, addr, data, sent, sent_time);
      ring_await(hop, found, answer, seen);
      if (!found)
        return;
      if (answer.refused !== 1'b0) begin
        check(answer.data === data, $sformatf("refusal of %s carries data 0x%08h", frame_text(make_frame(cmd, hop,
                                              addr, data)), answer.data));
      end else begin
        arrival = sent_time + (hop + 1) * ring_period_ns;
        check(arrival >= not_before, $sformatf("%s accepted %.3f ns before the core left reset",
                                               frame_text(make_frame(cmd, hop, addr, data)), not_before - arrival));
        result = answer.data;
        return;
      end
    end
    fail($sformatf("%s refused %0d times", frame_text(make_frame(cmd, hop, addr, data)), RING_RETRIES + 1));
  endtask

  task automatic ring_write(int hop, logic [9:0] addr, logic [31:0] data);
    logic [31:0] result;

    ring_access(CMD_WRITE, hop, addr, data, 0.0, result);
    check(result === data, $sformatf("write of 0x%08h to stop %s address 0x%03h acked with 0x%08h", data,
                                     stop_name(hop), addr, result));
  endtask

  // resets
  function automatic bit near_rising_edge();
    realtime now = $realtime;
    return now - core_rise_time < EDGE_GUARD_NS || core_rise_time + core_rise_period - now < EDGE_GUARD_NS
           || now - ring_rise_time < EDGE_GUARD_NS || ring_rise_time + ring_period_ns - now < EDGE_GUARD_NS;
  endfunction

  task automatic wait_off_edges(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
    while (near_rising_edge())
      #(EDGE_STEP_NS);
  endtask

  // The pulse length carries a random part of a core cycle, so its end is asynchronous as well.
  task automatic core_pulse(realtime fall_at, bit long_pulse, output realtime fall_time, output realtime rise_time);
    real cycles;

    cycles = (long_pulse ? LONG_RESET_CYCLES : SHORT_RESET_CYCLES) + 0.1 + 0.8 * ($urandom_range(1000) / 1000.0);
    wait_off_edges(fall_at);
    core_rst_n = 1'b0;
    fall_time = $realtime;
    wait_off_edges(fall_time + cycles * core_period_ns);
    core_rst_n = 1'b1;
    rise_time = $realtime;
  endtask

  task automatic power_on_reset();
    logic [31:0] value;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (LONG_RESET_CYCLES)
      core_edge();
    ring_edge();
    ring_rst_n <= 1'b1;
    ring_idle(RING_RELEASE_CYCLES);
    monitoring = 1'b1;

    core_edge();
    core_rst_n <= 1'b1;
    repeat (CORE_RELEASE_CYCLES)
      core_edge();

    // every stop accepts
    ring_access(CMD_READ, HOP_TOP, ADDR_CTRL, 32'h0, 0.0, value);
    check(value === CTRL_RESET, $sformatf("CTRL reads 0x%08h after power-up", value));
    for (int hop = 1; hop < STOPS; hop++) begin
      ring_access(CMD_READ, hop, ADDR_R2_CMA, 32'h0, 0.0, value);
      check(value === R2_CMA_RESET, $sformatf("R2_CMA of %s reads 0x%08h after power-up", stop_name(hop), value));
    end
  endtask

  // A frame with hop 5 passes every stop in one ring cycle each, which is the timing that the trials'
  // arrival edges rest on.
  task automatic check_ring_timing();
    longint sent;
    realtime sent_time;

    ring_edge();
    ring_send(CMD_WRITE, STOPS, ADDR_CTRL, $urandom, sent, sent_time);
    ring_idle(IN_PLACE_EDGES + 2);
    check(!passing, "passing frame still expected");
  endtask

  // trials
  int trials = 0;
  int top_trials = 0;
  int acked_count[STOPS];
  int late_ack_count[STOPS];
  int refused_count[STOPS];
  int performed_count[STOPS];
  real latest_ack[STOPS];
  real earliest_refusal[STOPS];
  bit any_ack[STOPS];
  bit any_refusal[STOPS];

  // different pilot word per trial, in X and Y words 0x020 to 0x1FF
  function automatic logic [9:0] pilot_address(int trial);
    return 10'(32 + (trial * 37) % 480);
  endfunction

  function automatic logic [31:0] radius(logic [31:0] other);
    logic [31:0] value;
    do
      value = 32'($urandom_range(16'hffff));
    while (value == other || value == R2_CMA_RESET);
    return value;
  endfunction

  // One write meets a core reset: the frame is in its stop's register offset_ns after core_rst_n falls.
  task automatic trial(int hop, real offset_ns, bit long_pulse);
    logic [9:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    frame_t answer;
    bit found;
    longint first_edge;
    longint sent;
    longint seen;
    realtime first_time;
    realtime sent_time;
    realtime arrival;
    realtime fall_time;
    realtime rise_time;
    real offset_cycles;
    bit acked;
    string outcome;
    string readback;

    // old value, acknowledged
    if (hop == HOP_TOP) begin
      address = pilot_address(top_trials);
      top_trials++;
      old_value = $urandom;
      do
        new_value = $urandom;
      while (new_value == old_value);
    end else begin
      address = ADDR_R2_CMA;
      old_value = radius(32'h0);
      new_value = radius(old_value);
    end
    ring_write(hop, address, old_value);
    ring_idle(SETTLE_CYCLES);

    // new write and the reset
    ring_edge();
    first_edge = ring_cycle;
    first_time = ring_rise_time;
    arrival = first_time + (LEAD_EDGES + 1 + hop) * ring_period_ns;
    fork
      core_pulse(arrival - offset_ns, long_pulse, fall_time, rise_time);
      begin
        ring_idle(LEAD_EDGES);
        ring_send(CMD_WRITE, hop, address, new_value, sent, sent_time);
        ring_await(hop, found, answer, seen);
      end
    join
    check(sent == first_edge + LEAD_EDGES, "write driven after the wrong ring edge");
    offset_cycles = (arrival - fall_time) / ring_period_ns;
    trials++;

    // outcome
    acked = found && answer.refused === 1'b0;
    if (!found) begin
      outcome = "no answer";
    end else if (acked) begin
      outcome = (seen == sent + IN_PLACE_EDGES) ? "acked in place" : $sformatf("acked %0d slots later",
                                                                             seen - sent - IN_PLACE_EDGES);
      check(answer.data === new_value, $sformatf("ack of 0x%08h to %s carries 0x%08h", new_value, stop_name(hop),
                                                 answer.data));
      check(offset_cycles < REFUSED_FROM_CYCLES, $sformatf("write to %s reached its stop %.3f ring cycles after %s",
                                                          stop_name(hop), offset_cycles,
                                                          "core_rst_n fell and was acknowledged"));
      if (offset_cycles >= 1.0)
        late_ack_count[hop]++;
    end else begin
      outcome = (seen == sent + IN_PLACE_EDGES) ? "refused in place" : $sformatf("refused %0d slots later",
                                                                               seen - sent - IN_PLACE_EDGES);
      check(answer.refused === 1'b1 && answer.data === new_value,
            $sformatf("refusal of 0x%08h by %s reads %s", new_value, stop_name(hop), frame_text(answer)));
    end

    // read back once the core has left reset
    wait_off_edges(rise_time + CORE_RELEASE_CYCLES * core_period_ns);
    ring_access(CMD_READ, hop, address, 32'h0, rise_time + CORE_STRETCH_CYCLES * core_period_ns, value);
    if (hop == HOP_TOP) begin
      readback = (value === new_value) ? "new" : (value === old_value) ? "old" : $sformatf("0x%08h", value);
      if (acked)
        check(value === new_value, $sformatf("pilot word 0x%03h reads 0x%08h after its write of 0x%08h %s", address,
                                             value, new_value, "was acknowledged"));
      else
        check(value === new_value || value === old_value,
              $sformatf("pilot word 0x%03h reads 0x%08h, neither 0x%08h nor 0x%08h", address, value, old_value,
                        new_value));
      if (!acked && value === new_value)
        performed_count[hop]++;
      check(acked || value === old_value, $sformatf("pilot word 0x%03h took the write of 0x%08h that was refused",
                                                    address, new_value));
    end else begin
      readback = (value === R2_CMA_RESET) ? "reset value" : $sformatf("0x%08h", value);
      check(value === R2_CMA_RESET, $sformatf("R2_CMA of %s reads 0x%08h after a core reset", stop_name(hop), value));
    end

    $display("trial %0d: stop %s, offset %s ring cycles, %s pulse: %s, reads %s", trials, stop_name(hop),
             signed_text(offset_cycles), long_pulse ? "long" : "short", outcome, readback);

    if (acked) begin
      acked_count[hop]++;
      if (!any_ack[hop] || offset_cycles > latest_ack[hop])
        latest_ack[hop] = offset_cycles;
      any_ack[hop] = 1'b1;
    end else if (found) begin
      refused_count[hop]++;
      if (!any_refusal[hop] || offset_cycles < earliest_refusal[hop])
        earliest_refusal[hop] = offset_cycles;
      any_refusal[hop] = 1'b1;
    end
    ring_idle(SETTLE_CYCLES);
  endtask

  // Offsets step through one ring cycle before the fall to 4.5 after it, none on a clock edge.
  // Four sit 50 ps either side of the fall and of one ring cycle after it, and the random ones are
  // locked to neither clock.
  task automatic test_reset_entry();
    real offsets[$];

    check_ring_timing();
    for (int hop = 0; hop < STOPS; hop++) begin
      offsets.delete();
      for (int n = 0; n < GRID_OFFSETS; n++)
        offsets.push_back(FIRST_OFFSET_NS + n * OFFSET_STEP_NS);
      offsets.push_back(-0.05);
      offsets.push_back(0.05);
      offsets.push_back(ring_period_ns - 0.05);
      offsets.push_back(ring_period_ns + 0.05);
      for (int n = 0; n < RANDOM_OFFSETS; n++)
        offsets.push_back(FIRST_OFFSET_NS + (LAST_OFFSET_NS - FIRST_OFFSET_NS) * ($urandom_range(99999) / 100000.0));
      foreach (offsets[n])
        trial(hop, offsets[n], (n + hop) % 2 == 1);
    end

    // no late answer
    ring_idle(RING_TIMEOUT);
    for (int hop = 0; hop < STOPS; hop++)
      check(!outstanding[hop], $sformatf("request to %s still outstanding", stop_name(hop)));

    for (int hop = 0; hop < STOPS; hop++)
      $display("stop %s: %0d acked (%0d of them 1 ring cycle or more after the fall), latest at %s; %0d refused, earliest at %s%s",
               stop_name(hop), acked_count[hop], late_ack_count[hop],
               any_ack[hop] ? signed_text(latest_ack[hop]) : "none", refused_count[hop],
               any_refusal[hop] ? signed_text(earliest_refusal[hop]) : "none",
               hop == HOP_TOP ? $sformatf("; %0d refused writes performed", performed_count[hop]) : "");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end

    power_on_reset();

    case (test_name)
      "reset_entry":
        test_reset_entry();
      default:
        fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d trials, %0d ring cycles", test_name, trials, ring_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
