// One half of the tap accumulators, beside a north and south slice pair
//
// The half sums every tap's gradients of its two slices, sends the sums of the far half's taps
// across, and accumulates its own taps, those of input streams XI and XQ in the west (EAST = 0) and
// YI and YQ in the east. Its tap registers hold its own taps and mirrors of the far half's taps, and a
// mirror follows its tap by the 2-bit change that the far half sends. The tap registers of each output
// and input stream share a clock gate that opens in the cycles that one of them loads, and a strobe
// register beside them tells the slices' gate of that group to open one cycle later. The mirrors'
// gate opens whenever the far half's accumulators of the group moved in the cycle before.
module weq_tap_half
  import weq_pkg::*;
#(
  parameter bit EAST = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [NTAPS*GRAD_W-1:0] pg_north,
  input  logic [NTAPS*GRAD_W-1:0] pg_south,
  input  logic [3:0] mu,

  output logic [NTAPS/2*(GRAD_W+1)-1:0] far_sum_out,
  input  logic [NTAPS/2*(GRAD_W+1)-1:0] far_sum_in,
  output logic [NTAPS/2*2-1:0] step_out,
  input  logic [NTAPS/2*2-1:0] step_in,
  output logic [FIRS/2-1:0] moving_out,
  input  logic [FIRS/2-1:0] moving_in,

  input  logic tap_wr_en,
  input  logic [7:0] tap_wr_index,
  input  logic [TAP_W-1:0] tap_wr_value,
  input  logic [7:0] tap_rd_index,
  output logic [ACC_W-7+TAP_W-1:0] rd_data,

  output logic [NTAPS*TAP_W-1:0] taps,
  output logic [FIRS-1:0] tap_strobe
);

  localparam int HALF_TAPS = NTAPS / 2;
  localparam int SUM_W = GRAD_W + 1;
  localparam int INCREMENT_W = GRAD_W + 2 + 11;
  localparam int READ_W = ACC_W - 7 + TAP_W;

  // Flat tap index of entry n of a half's own taps, ordered by output, stream and tap
  function automatic int tap_index(input bit east, input int n);
    int output_index;
    int stream;
    int position;
    output_index = n / (2 * TAPS);
    stream = 2 * int'(east) + (n / TAPS) % 2;
    position = n % TAPS;
    return (output_index * STREAMS + stream) * TAPS + position;
  endfunction

  // Group of output and input stream of entry n of a half's own taps (mirror = 0) or mirrors
  function automatic int group_index(input bit east, input int n);
    return tap_index(east, n) / TAPS;
  endfunction

  function automatic bit is_main_tap(input int b);
    return ((b / TAPS) / STREAMS == (b / TAPS) % STREAMS) && (b % TAPS == MAIN);
  endfunction

  // Step shift and write port registers
  // MU is signed from -4 to 7, so the shift 7 - MU runs from 11 down to 0.
  logic [3:0] step_shift;
  logic write_en;
  logic [7:0] write_index;
  logic [TAP_W-1:0] write_value;

  always_ff @(posedge clk) begin
    step_shift <= 4'd7 - mu;
  end

  // Index and value are the ring stop's held address and data, so we take them only with the strobe,
  // which follows from the stop's synchronized request.
  always_ff @(posedge clk) begin
    if (tap_wr_en) begin
      write_index <= tap_wr_index;
      write_value <= tap_wr_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= tap_wr_en;
    end
  end

  // Half sums, c16
  logic [SUM_W-1:0] half_sum [NTAPS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < NTAPS; b++) begin
      half_sum[b] <= {pg_north[b*GRAD_W + GRAD_W-1], pg_north[b*GRAD_W +: GRAD_W]}
                   + {pg_south[b*GRAD_W + GRAD_W-1], pg_south[b*GRAD_W +: GRAD_W]};
    end
  end

  for (genvar n = 0; n < HALF_TAPS; n++) begin : g_far_sum
    assign far_sum_out[n*SUM_W +: SUM_W] = half_sum[tap_index(!EAST, n)];
  end

  // Load enables of the tap and mirror registers, c19
  logic [HALF_TAPS-1:0] own_load;
  logic [HALF_TAPS-1:0] mirror_load;
  logic [HALF_TAPS-1:0] mirror_write;
  logic [HALF_TAPS-1:0] increment_moves;
  logic [FIRS/2-1:0] own_group_load;
  logic [FIRS/2-1:0] mirror_group_load;
  logic [FIRS/2-1:0] mirror_group_open;
  logic [FIRS/2-1:0] own_clk;
  logic [FIRS/2-1:0] mirror_clk;
  logic [FIRS-1:0] group_load;

  // The registers start anywhere at power-up, so the gate check waits for a first reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The gates also open during reset, which is how the gated registers take their reset values.
  // A mirror's step crosses the spine too late for a gate's enable, so its gate takes the far half's
  // registered flag that some accumulator of the group moved in c18. A tap can only step in c19 after
  // such a move, so the gate is open in every cycle that a mirror loads, and in some that it doesn't.
  for (genvar k = 0; k < FIRS/2; k++) begin : g_group
    assign own_group_load[k] = ~rst_n | (|own_load[k*TAPS +: TAPS]);
    assign mirror_group_load[k] = ~rst_n | (|mirror_load[k*TAPS +: TAPS]);
    assign mirror_group_open[k] = ~rst_n | (|mirror_write[k*TAPS +: TAPS]) | moving_in[k];

    always_ff @(posedge clk) begin
      moving_out[k] <= |increment_moves[k*TAPS +: TAPS];
    end

    mirror_gate_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (|mirror_load[k*TAPS +: TAPS]) |-> mirror_group_open[k]);

    weq_clock_gate u_own_gate (
      .clk(clk),
      .enable(own_group_load[k]),
      .test_enable(test_mode),
      .gated_clk(own_clk[k])
    );

    weq_clock_gate u_mirror_gate (
      .clk(clk),
      .enable(mirror_group_open[k]),
      .test_enable(test_mode),
      .gated_clk(mirror_clk[k])
    );

    assign group_load[group_index(EAST, k*TAPS)] = own_group_load[k];
    assign group_load[group_index(!EAST, k*TAPS)] = mirror_group_load[k];
  end

  // Strobes to the slices, which reset open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_strobe <= '1;
    end else begin
      tap_strobe <= group_load;
    end
  end

  // Own taps
  logic [READ_W-1:0] read_entry [HALF_TAPS];

  for (genvar n = 0; n < HALF_TAPS; n++) begin : g_own
    localparam int B = tap_index(EAST, n);
    localparam logic [TAP_W-1:0] RESET_TAP = is_main_tap(B) ? TAP_W'(64) : '0;

    logic write_hit;
    logic [SUM_W:0] merged;
    logic [INCREMENT_W-1:0] increment;
    logic [ACC_W:0] sum;
    logic [ACC_W-1:0] accumulator;
    logic [TAP_W-1:0] tap_next;
    logic [TAP_W-1:0] tap;

    assign write_hit = write_en && (write_index == 8'(B));

    // Merge and step shift, c17
    assign merged = {half_sum[B][SUM_W-1], half_sum[B]}
                  + {far_sum_in[n*SUM_W + SUM_W-1], far_sum_in[n*SUM_W +: SUM_W]};

    always_ff @(posedge clk) begin
      increment <= {{(INCREMENT_W-SUM_W-1){merged[SUM_W]}}, merged} << step_shift;
    end

    assign increment_moves[n] = |increment;

    // Accumulate and saturate, c18
    assign sum = {accumulator[ACC_W-1], accumulator}
               + {{(ACC_W+1-INCREMENT_W){increment[INCREMENT_W-1]}}, increment};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accumulator <= {RESET_TAP, {(ACC_W-TAP_W){1'b0}}};
      end else if (write_hit) begin
        accumulator <= {write_value, {(ACC_W-TAP_W){1'b0}}};
      end else if (sum[ACC_W] != sum[ACC_W-1]) begin
        accumulator <= {sum[ACC_W], {(ACC_W-1){!sum[ACC_W]}}};
      end else begin
        accumulator <= sum[ACC_W-1:0];
      end
    end

    // Rounded and clamped tap, c19
    // The rounding only overflows from 127 up, so that is the one case the clamp must catch.
    always_comb begin
      if (accumulator[ACC_W-1 -: TAP_W] == 8'h7f) begin
        tap_next = 8'h7f;
      end else begin
        tap_next = accumulator[ACC_W-1 -: TAP_W] + TAP_W'(accumulator[ACC_W-TAP_W-1]);
      end
    end

    always_ff @(posedge own_clk[n / TAPS]) begin
      if (!rst_n) begin
        tap <= RESET_TAP;
      end else if (write_hit) begin
        tap <= write_value;
      end else begin
        tap <= tap_next;
      end
    end

    // A change is -1, 0 or +1, so its two low bits carry it whole.
    assign step_out[n*2 +: 2] = tap_next[1:0] - tap[1:0];
    assign own_load[n] = write_hit | (step_out[n*2 +: 2] != 2'b00);

    assign taps[B*TAP_W +: TAP_W] = tap;
    assign read_entry[n] = (tap_rd_index == 8'(B)) ? {accumulator[ACC_W-1:7], tap} : '0;
  end

  // Mirrors of the far half's taps, c19
  for (genvar n = 0; n < HALF_TAPS; n++) begin : g_mirror
    localparam int B = tap_index(!EAST, n);
    localparam logic [TAP_W-1:0] RESET_TAP = is_main_tap(B) ? TAP_W'(64) : '0;

    logic write_hit;
    logic [TAP_W-1:0] mirror;

    assign write_hit = write_en && (write_index == 8'(B));
    assign mirror_write[n] = write_hit;
    assign mirror_load[n] = write_hit | (step_in[n*2 +: 2] != 2'b00);

    always_ff @(posedge mirror_clk[n / TAPS]) begin
      if (!rst_n) begin
        mirror <= RESET_TAP;
      end else if (write_hit) begin
        mirror <= write_value;
      end else begin
        case (step_in[n*2 +: 2])
          2'b01: mirror <= mirror + 1'b1;
          2'b11: mirror <= mirror - 1'b1;
          default: mirror <= mirror;
        endcase
      end
    end

    assign taps[B*TAP_W +: TAP_W] = mirror;
  end

  // Readback register
  logic [READ_W-1:0] read_selected;

  always_comb begin
    read_selected = '0;
    for (int n = 0; n < HALF_TAPS; n++) begin
      read_selected = read_selected | read_entry[n];
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= read_selected;
  end

endmodule
