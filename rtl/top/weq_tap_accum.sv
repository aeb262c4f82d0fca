// Tap accumulators and tap registers of both halves
//
// Each tap's four partial gradients are summed in the west half (slices 0 and 2) and the east half
// (slices 1 and 3), merged in the half that owns the tap, shifted by the step size and added into a
// saturating accumulator. Both halves load the new taps in the same cycle, the owner from its
// accumulator and the other half by the 2-bit change, and each half drives its own two slices.
module weq_tap_accum
  import weq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [NTAPS*GRAD_W-1:0] pg0,
  input  logic [NTAPS*GRAD_W-1:0] pg1,
  input  logic [NTAPS*GRAD_W-1:0] pg2,
  input  logic [NTAPS*GRAD_W-1:0] pg3,
  input  logic [3:0] mu,

  input  logic tap_wr_en,
  input  logic [7:0] tap_wr_index,
  input  logic [7:0] tap_wr_value,
  input  logic [7:0] tap_rd_index,
  output logic [31:0] tap_rd_data,

  output logic [NTAPS*TAP_W-1:0] taps_west,
  output logic [NTAPS*TAP_W-1:0] taps_east,
  output logic [FIRS-1:0] tap_strobe_west,
  output logic [FIRS-1:0] tap_strobe_east
);

  localparam int SUMS_W = NTAPS / 2 * (GRAD_W + 1);
  localparam int READ_W = ACC_W - 7 + TAP_W;

  logic [SUMS_W-1:0] sums_west_to_east;
  logic [SUMS_W-1:0] sums_east_to_west;
  logic [NTAPS-1:0] steps_west_to_east;
  logic [NTAPS-1:0] steps_east_to_west;
  logic [FIRS/2-1:0] moving_west_to_east;
  logic [FIRS/2-1:0] moving_east_to_west;
  logic [READ_W-1:0] read_west;
  logic [READ_W-1:0] read_east;

  weq_tap_half #(
    .EAST(1'b0)
  ) u_west (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pg_north(pg0),
    .pg_south(pg2),
    .mu(mu),
    .far_sum_out(sums_west_to_east),
    .far_sum_in(sums_east_to_west),
    .step_out(steps_west_to_east),
    .step_in(steps_east_to_west),
    .moving_out(moving_west_to_east),
    .moving_in(moving_east_to_west),
    .tap_wr_en(tap_wr_en),
    .tap_wr_index(tap_wr_index),
    .tap_wr_value(tap_wr_value),
    .tap_rd_index(tap_rd_index),
    .rd_data(read_west),
    .taps(taps_west),
    .tap_strobe(tap_strobe_west)
  );

  weq_tap_half #(
    .EAST(1'b1)
  ) u_east (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pg_north(pg1),
    .pg_south(pg3),
    .mu(mu),
    .far_sum_out(sums_east_to_west),
    .far_sum_in(sums_west_to_east),
    .step_out(steps_east_to_west),
    .step_in(steps_west_to_east),
    .moving_out(moving_east_to_west),
    .moving_in(moving_west_to_east),
    .tap_wr_en(tap_wr_en),
    .tap_wr_index(tap_wr_index),
    .tap_wr_value(tap_wr_value),
    .tap_rd_index(tap_rd_index),
    .rd_data(read_east),
    .taps(taps_east),
    .tap_strobe(tap_strobe_east)
  );

  // An index selects an entry in at most one half, and the other half's register reads zero.
  assign tap_rd_data = {{(32-READ_W){1'b0}}, read_west | read_east};

  // Each half holds every tap, its own ones loaded and the far ones mirrored, so the two sets must agree.
  // The taps start anywhere at power-up, so the check waits for a first reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  mirror_equals_tap: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) taps_west == taps_east);

  // A group's taps and mirrors load in the same cycles, so both halves' strobes agree.
  strobes_agree: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) tap_strobe_west == tap_strobe_east);

endmodule
