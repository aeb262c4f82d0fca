// Symbol slice. It filters one window per cycle through the sixteen real FIRs, derotates the result into the
// soft symbol z, forms the adaptation error and returns the partial gradients of every tap. Every port is
// registered at the pin but the tap strobes, which open the clock gates of the tap registers in the cycle
// that the new taps arrive. The carrier phase, mode and adapt enable of a slot arrive with its FIR output,
// and we delay the phase with the slot so that its error is rotated back by the same angle.
module weq_slice
  import weq_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      ring_clk,
  input  logic                      core_rst_n,
  input  logic                      ring_rst_n,
  input  logic                      win_valid,
  input  logic [TAPS*SMP_W-1:0]     win_xi,
  input  logic [TAPS*SMP_W-1:0]     win_xq,
  input  logic [TAPS*SMP_W-1:0]     win_yi,
  input  logic [TAPS*SMP_W-1:0]     win_yq,
  input  logic [NTAPS*TAP_W-1:0]    tap_h,
  input  logic [FIRS-1:0]           tap_strobe,
  input  logic [CS_W-1:0]           cs_x_cos,
  input  logic [CS_W-1:0]           cs_x_sin,
  input  logic [CS_W-1:0]           cs_y_cos,
  input  logic [CS_W-1:0]           cs_y_sin,
  input  logic [1:0]                cs_mode,
  input  logic                      cs_adapt,
  output logic [NTAPS*GRAD_W-1:0]   grad_pg,
  output logic                      z_valid,
  output logic [7:0]                z_xi,
  output logic [7:0]                z_xq,
  output logic [7:0]                z_yi,
  output logic [7:0]                z_yq,
  input  logic                      ring_in_valid,
  input  logic [RING_W-1:0]         ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_W-1:0]         ring_out_data,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out
);

  // The resets come registered from the top, and we register them once more at the pin like every
  // other input, so that the slice's reset trees start at its own flops.
  logic core_reset_n;
  logic ring_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // window port register
  logic [STREAMS*TAPS*SMP_W-1:0] window;

  always_ff @(posedge core_clk) begin
    window <= {win_yq, win_yi, win_xq, win_xi};
  end

  // Tap port registers, one gated group per output and input stream
  // The strobe comes straight from the top's strobe register and is the gate's enable, with no
  // register at the pin, because a registered strobe would open the gate a cycle after the taps
  // arrive. The top holds it open during core reset, so these registers have no reset of their own.
  logic [NTAPS*TAP_W-1:0] taps;

  for (genvar g = 0; g < FIRS; g++) begin : g_tap_group
    logic tap_clk;

    weq_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (tap_strobe[g]),
      .test_enable (test_mode),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      taps[g*TAPS*TAP_W +: TAPS*TAP_W] <= tap_h[g*TAPS*TAP_W +: TAPS*TAP_W];
    end
  end

  // slot valid from the window register to the z register
  logic [6:0] slot_valid;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[5:0], win_valid};
    end
  end

  // phase and mode port register, then the delay to the back-rotation
  logic [4*CS_W-1:0] cs_c4;
  logic [4*CS_W-1:0] cs_c5;
  logic [4*CS_W-1:0] cs_c6;
  logic [4*CS_W-1:0] cs_c7;
  logic [4*CS_W-1:0] cs_c8;
  logic [4*CS_W-1:0] cs_c9;
  logic [4*CS_W-1:0] cs_c10;
  logic [4*CS_W-1:0] cs_c11;
  logic [1:0]        mode_c4;
  logic [1:0]        mode_c5;
  logic [1:0]        mode_c6;
  logic              adapt_c4;
  logic              adapt_c5;
  logic              adapt_c6;

  always_ff @(posedge core_clk) begin
    cs_c4 <= {cs_y_sin, cs_y_cos, cs_x_sin, cs_x_cos};
    cs_c5 <= cs_c4;
    cs_c6 <= cs_c5;
    cs_c7 <= cs_c6;
    cs_c8 <= cs_c7;
    cs_c9 <= cs_c8;
    cs_c10 <= cs_c9;
    cs_c11 <= cs_c10;
    mode_c4 <= cs_mode;
    mode_c5 <= mode_c4;
    mode_c6 <= mode_c5;
    adapt_c4 <= cs_adapt;
    adapt_c5 <= adapt_c4;
    adapt_c6 <= adapt_c5;
  end

  // filters
  logic [4*8-1:0] y;

  weq_fir u_fir (
    .clk   (core_clk),
    .win   (window),
    .taps  (taps),
    .y     (y)
  );

  // derotation, whose z register is the symbol port register
  logic [4*8-1:0] z;

  weq_derotate u_derotate (
    .clk   (core_clk),
    .y     (y),
    .cs    (cs_c4),
    .z     (z)
  );

  assign z_valid = slot_valid[6];
  assign z_xi = z[7:0];
  assign z_xq = z[15:8];
  assign z_yi = z[23:16];
  assign z_yq = z[31:24];

  // error
  logic [15:0]    r2_cma;
  logic [15:0]    r_mma;
  logic [15:0]    err_shift;
  logic [4*8-1:0] e_s;

  weq_error u_error (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .z          (z),
    .valid      (slot_valid[6]),
    .mode       (mode_c6),
    .adapt      (adapt_c6),
    .r2_cma     (r2_cma),
    .r_mma      (r_mma),
    .err_shift  (err_shift),
    .e_s        (e_s)
  );

  // back-rotation
  logic [4*ERR_W-1:0] ey;

  weq_backrotate u_backrotate (
    .clk   (core_clk),
    .e_s   (e_s),
    .cs    (cs_c11),
    .ey    (ey)
  );

  // gradients, whose output register drives grad_pg
  weq_gradient u_gradient (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .win    (window),
    .ey     (ey),
    .pg     (grad_pg)
  );

  // register ring
  logic        core_req;
  logic        core_we;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        regs_reset_n;

  weq_ring_stop u_ring_stop (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_logic_rst_n(regs_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_req        (core_req),
    .core_we         (core_we),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_done       (core_done),
    .core_rdata      (core_rdata)
  );

  weq_slice_regs u_regs (
    .clk           (core_clk),
    .rst_n         (regs_reset_n),
    .test_mode     (test_mode),
    .core_req      (core_req),
    .core_we       (core_we),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_done     (core_done),
    .core_rdata    (core_rdata),
    .symbol_valid  (slot_valid[6]),
    .r2_cma        (r2_cma),
    .r_mma         (r_mma),
    .err_shift     (err_shift)
  );

  // Scan chains are stitched after synthesis, so the scan inputs have no load here.
  assign scan_out = '0;

endmodule
