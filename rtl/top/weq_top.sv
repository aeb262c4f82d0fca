// Watrous-EQ top: the spine logic and four symbol slices
//
// Slice k carries symbol 4n + k of aligned cycle n. Windows leave the distributor a cycle ahead of
// the slices' window registers, the soft symbols return to one register set at the east edge that
// also feeds the carrier recovery, and the partial gradients come back to the tap accumulators,
// whose taps reach the slices 20 cycles after the window that caused them.
module weq_top
  import weq_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,

  input  logic smp_valid,
  input  logic smp_sof,
  input  logic [8*SMP_W-1:0] smp_xi,
  input  logic [8*SMP_W-1:0] smp_xq,
  input  logic [8*SMP_W-1:0] smp_yi,
  input  logic [8*SMP_W-1:0] smp_yq,

  output logic sym_valid,
  output logic sym_sof,
  output logic [31:0] sym_xi,
  output logic [31:0] sym_xq,
  output logic [31:0] sym_yi,
  output logic [31:0] sym_yq,

  input  logic ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int WINDOW_W = STREAMS * TAPS * SMP_W;

  // Resets
  logic core_rst_n_top;
  logic ring_rst_n_top;
  logic [3:0] core_rst_n_slice;
  logic [3:0] ring_rst_n_slice;

  weq_reset_ctrl u_reset_ctrl (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .core_rst_n_top(core_rst_n_top),
    .ring_rst_n_top(ring_rst_n_top),
    .core_rst_n_slice(core_rst_n_slice),
    .ring_rst_n_slice(ring_rst_n_slice)
  );

  // Sample distributor
  logic [3:0] win_valid;
  logic win_sof;
  logic [4*WINDOW_W-1:0] windows;

  weq_distributor u_distributor (
    .clk(core_clk),
    .rst_n(core_rst_n_top),
    .smp_valid(smp_valid),
    .smp_sof(smp_sof),
    .smp_xi(smp_xi),
    .smp_xq(smp_xq),
    .smp_yi(smp_yi),
    .smp_yq(smp_yq),
    .win_valid(win_valid),
    .win_sof(win_sof),
    .windows(windows)
  );

  // Slot valid and sof, c0 to c7
  logic [7:0] slot_valid;
  logic [7:0] slot_sof;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_top) begin
      slot_valid <= '0;
      slot_sof <= '0;
    end else begin
      slot_valid <= {slot_valid[6:0], win_valid[1]};
      slot_sof <= {slot_sof[6:0], win_sof};
    end
  end

  // Slices
  logic [4*36-1:0] cs;
  logic [4*2-1:0] cs_mode;
  logic [3:0] cs_adapt;
  logic [NTAPS*TAP_W-1:0] taps_west;
  logic [NTAPS*TAP_W-1:0] taps_east;
  logic [FIRS-1:0] tap_strobe_west;
  logic [FIRS-1:0] tap_strobe_east;
  logic [NTAPS*GRAD_W-1:0] pg0;
  logic [NTAPS*GRAD_W-1:0] pg1;
  logic [NTAPS*GRAD_W-1:0] pg2;
  logic [NTAPS*GRAD_W-1:0] pg3;
  logic [3:0] z_valid;
  logic [4*32-1:0] z_slice;

  // Ring chain, top stop to slices 1, 3, 2 and 0
  logic ring_top_valid;
  logic [RING_W-1:0] ring_top_data;
  logic ring_slice1_valid;
  logic [RING_W-1:0] ring_slice1_data;
  logic ring_slice3_valid;
  logic [RING_W-1:0] ring_slice3_data;
  logic ring_slice2_valid;
  logic [RING_W-1:0] ring_slice2_data;

  weq_slice u_slice0 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n_slice[0]),
    .ring_rst_n(ring_rst_n_slice[0]),
    .win_valid(win_valid[0]),
    .win_xi(windows[0*WINDOW_W + 0*TAPS*SMP_W +: TAPS*SMP_W]),
    .win_xq(windows[0*WINDOW_W + 1*TAPS*SMP_W +: TAPS*SMP_W]),
    .win_yi(windows[0*WINDOW_W + 2*TAPS*SMP_W +: TAPS*SMP_W]),
    .win_yq(windows[0*WINDOW_W + 3*TAPS*SMP_W +: TAPS*SMP_W]),
    .tap_h(taps_west),
    .tap_strobe(tap_strobe_west),
    .cs_x_cos(cs[0*36 + 0*CS_W +: CS_W]),
    .cs_x_sin(cs[0*36 + 1*CS_W +: CS_W]),
    .cs_y_cos(cs[0*36 + 2*CS_W +: CS_W]),
    .cs_y_sin(cs[0*36 + 3*CS_W +: CS_W]),
    .cs_mode(cs_mode[0*2 +: 2]),
    .cs_adapt(cs_adapt[0]),
    .grad_pg(pg0),
    .z_valid(z_valid[0]),
    .z_xi(z_slice[0*32 + 0 +: 8]),
    .z_xq(z_slice[0*32 + 8 +: 8]),
    .z_yi(z_slice[0*32 + 16 +: 8]),
    .z_yq(z_slice[0*32 + 24 +: 8]),
    .ring_in_valid(ring_slice2_valid),
    .ring_in_data(ring_slice2_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  weq_slice u_slice1 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n_slice[1]),
    .ring_rst_n(ring_rst_n_slice[1]),
    .win_valid(win_valid[1]),
    .win_xi(windows[1*WINDOW_W + 0*TAPS*SMP_W +: TAPS*SMP_W]),
    .win_xq(windows[1*WINDOW_W + 1*TAPS*SMP_W +: TAPS*SMP_W]),
    .win_yi(windows[1*WINDOW_W + 2*TAPS*SMP_W +: TAPS*SMP_W]),
    .win_yq(windows[1*WINDOW_W + 3*TAPS*SMP_W +: TAPS*SMP_W]),
    .tap_h(taps_east),
    .tap_strobe(tap_strobe_east),
    .cs_x_cos(cs[1*36 + 0*CS_W +: CS_W]),
    .cs_x_sin(cs[1*36 + 1*CS_W +: CS_W]),
    .cs_y_cos(cs[1*36 + 2*CS_W +: CS_W]),
    .cs_y_sin(cs[1*36 + 3*CS_W +: CS_W]),
    .cs_mode(cs_mode[1*2 +: 2]),
    .cs_adapt(cs_adapt[1]),
    .grad_pg(pg1),
    .z_valid(z_valid[1]),
    .z_xi(z_slice[1*32 + 0 +: 8]),
    .z_xq(z_slice[1*32 + 8 +: 8]),
    .z_yi(z_slice[1*32 + 16 +: 8]),
    .z_yq(z_slice[1*32 + 24 +: 8]),
    .ring_in_valid(ring_top_valid),
    .ring_in_data(ring_top_data),
    .ring_out_valid(ring_slice1_valid),
    .ring_out_data(ring_slice1_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  weq_slice u_slice2 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n_slice[2]),
    .ring_rst_n(ring_rst_n_slice[2]),
    .win_valid(win_valid[2]),
    .win_xi(windows[2*WINDOW_W + 0*TAPS*SMP_W +: TAPS*SMP_W]),
    .win_xq(windows[2*WINDOW_W + 1*TAPS*SMP_W +: TAPS*SMP_W]),
    .win_yi(windows[2*WINDOW_W + 2*TAPS*SMP_W +: TAPS*SMP_W]),
    .win_yq(windows[2*WINDOW_W + 3*TAPS*SMP_W +: TAPS*SMP_W]),
    .tap_h(taps_west),
    .tap_strobe(tap_strobe_west),
    .cs_x_cos(cs[2*36 + 0*CS_W +: CS_W]),
    .cs_x_sin(cs[2*36 + 1*CS_W +: CS_W]),
    .cs_y_cos(cs[2*36 + 2*CS_W +: CS_W]),
    .cs_y_sin(cs[2*36 + 3*CS_W +: CS_W]),
    .cs_mode(cs_mode[2*2 +: 2]),
    .cs_adapt(cs_adapt[2]),
    .grad_pg(pg2),
    .z_valid(z_valid[2]),
    .z_xi(z_slice[2*32 + 0 +: 8]),
    .z_xq(z_slice[2*32 + 8 +: 8]),
    .z_yi(z_slice[2*32 + 16 +: 8]),
    .z_yq(z_slice[2*32 + 24 +: 8]),
    .ring_in_valid(ring_slice3_valid),
    .ring_in_data(ring_slice3_data),
    .ring_out_valid(ring_slice2_valid),
    .ring_out_data(ring_slice2_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  weq_slice u_slice3 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n_slice[3]),
    .ring_rst_n(ring_rst_n_slice[3]),
    .win_valid(win_valid[3]),
    .win_xi(windows[3*WINDOW_W + 0*TAPS*SMP_W +: TAPS*SMP_W]),
    .win_xq(windows[3*WINDOW_W + 1*TAPS*SMP_W +: TAPS*SMP_W]),
    .win_yi(windows[3*WINDOW_W + 2*TAPS*SMP_W +: TAPS*SMP_W]),
    .win_yq(windows[3*WINDOW_W + 3*TAPS*SMP_W +: TAPS*SMP_W]),
    .tap_h(taps_east),
    .tap_strobe(tap_strobe_east),
    .cs_x_cos(cs[3*36 + 0*CS_W +: CS_W]),
    .cs_x_sin(cs[3*36 + 1*CS_W +: CS_W]),
    .cs_y_cos(cs[3*36 + 2*CS_W +: CS_W]),
    .cs_y_sin(cs[3*36 + 3*CS_W +: CS_W]),
    .cs_mode(cs_mode[3*2 +: 2]),
    .cs_adapt(cs_adapt[3]),
    .grad_pg(pg3),
    .z_valid(z_valid[3]),
    .z_xi(z_slice[3*32 + 0 +: 8]),
    .z_xq(z_slice[3*32 + 8 +: 8]),
    .z_yi(z_slice[3*32 + 16 +: 8]),
    .z_yq(z_slice[3*32 + 24 +: 8]),
    .ring_in_valid(ring_slice1_valid),
    .ring_in_data(ring_slice1_data),
    .ring_out_valid(ring_slice3_valid),
    .ring_out_data(ring_slice3_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // Symbol and carrier registers, c7
  // While an exchange is declared, the X lanes of the equalizer carry the sent Y and leave on sym_y*.
  logic [4*32-1:0] z_edge;
  logic exchanged;

  for (genvar k = 0; k < 4; k++) begin : g_symbol
    always_ff @(posedge core_clk) begin
      if (z_valid[k]) begin
        if (exchanged) begin
          z_edge[k*32 +: 32] <= {z_slice[k*32 +: 16], z_slice[k*32 + 16 +: 16]};
        end else begin
          z_edge[k*32 +: 32] <= z_slice[k*32 +: 32];
        end
      end
    end

    assign sym_xi[k*8 +: 8] = z_edge[k*32 + 0 +: 8];
    assign sym_xq[k*8 +: 8] = z_edge[k*32 + 8 +: 8];
    assign sym_yi[k*8 +: 8] = z_edge[k*32 + 16 +: 8];
    assign sym_yq[k*8 +: 8] = z_edge[k*32 + 24 +: 8];
  end

  assign sym_valid = slot_valid[7];
  assign sym_sof = slot_sof[7];

  // Tap accumulators
  logic [3:0] cfg_mu;
  logic tap_wr_en;
  logic [7:0] tap_wr_index;
  logic [7:0] tap_wr_value;
  logic [7:0] tap_rd_index;
  logic [31:0] tap_rd_data;

  weq_tap_accum u_tap_accum (
    .clk(core_clk),
    .rst_n(core_rst_n_top),
    .test_mode(test_mode),
    .pg0(pg0),
    .pg1(pg1),
    .pg2(pg2),
    .pg3(pg3),
    .mu(cfg_mu),
    .tap_wr_en(tap_wr_en),
    .tap_wr_index(tap_wr_index),
    .tap_wr_value(tap_wr_value),
    .tap_rd_index(tap_rd_index),
    .tap_rd_data(tap_rd_data),
    .taps_west(taps_west),
    .taps_east(taps_east),
    .tap_strobe_west(tap_strobe_west),
    .tap_strobe_east(tap_strobe_east)
  );

  // Registers and pilot access behind the top stop, whose reset follows the stop's
  logic regs_rst_n;

  // Carrier recovery
  logic cfg_cr_en;
  logic cfg_detect;
  logic [3:0] cfg_kp;
  logic [3:0] cfg_ki;
  logic [6:0] cfg_period;
  logic [1:0] cfg_mode;
  logic cfg_adapt;
  logic pil_req;
  logic pil_we;
  logic pil_pol;
  logic [7:0] pil_addr;
  logic [31:0] pil_wdata;
  logic pil_done;
  logic [31:0] pil_rdata;
  logic [27:0] freq_x;
  logic [27:0] freq_y;
  logic [15:0] pilot_count;
  logic frame_seen;

  weq_carrier u_carrier (
    .clk(core_clk),
    .rst_n(core_rst_n_top),
    .access_rst_n(regs_rst_n),
    .slot_valid(slot_valid[1]),
    .slot_sof(slot_sof[1]),
    .z(z_edge),
    .cfg_cr_en(cfg_cr_en),
    .cfg_detect(cfg_detect),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_period(cfg_period),
    .cfg_mode(cfg_mode),
    .cfg_adapt(cfg_adapt),
    .pil_req(pil_req),
    .pil_we(pil_we),
    .pil_pol(pil_pol),
    .pil_addr(pil_addr),
    .pil_wdata(pil_wdata),
    .pil_done(pil_done),
    .pil_rdata(pil_rdata),
    .cs(cs),
    .cs_mode(cs_mode),
    .cs_adapt(cs_adapt),
    .freq_x(freq_x),
    .freq_y(freq_y),
    .pilot_count(pilot_count),
    .frame_seen(frame_seen),
    .exchanged(exchanged)
  );

  // Top ring stop and registers
  logic core_req;
  logic core_we;
  logic [ADDR_W-1:0] core_addr;
  logic [DATA_W-1:0] core_wdata;
  logic core_done;
  logic [DATA_W-1:0] core_rdata;

  weq_ring_stop u_ring_stop (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_top),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_top),
    .core_logic_rst_n(regs_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_top_valid),
    .ring_out_data(ring_top_data),
    .core_req(core_req),
    .core_we(core_we),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_done(core_done),
    .core_rdata(core_rdata)
  );

  weq_top_regs u_top_regs (
    .clk(core_clk),
    .rst_n(regs_rst_n),
    .test_mode(test_mode),
    .core_req(core_req),
    .core_we(core_we),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .cfg_mode(cfg_mode),
    .cfg_adapt(cfg_adapt),
    .cfg_mu(cfg_mu),
    .cfg_cr_en(cfg_cr_en),
    .cfg_detect(cfg_detect),
    .cfg_period(cfg_period),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .tap_wr_en(tap_wr_en),
    .tap_wr_index(tap_wr_index),
    .tap_wr_value(tap_wr_value),
    .tap_rd_index(tap_rd_index),
    .tap_rd_data(tap_rd_data),
    .pil_req(pil_req),
    .pil_we(pil_we),
    .pil_pol(pil_pol),
    .pil_addr(pil_addr),
    .pil_wdata(pil_wdata),
    .pil_done(pil_done),
    .pil_rdata(pil_rdata),
    .freq_x(freq_x),
    .freq_y(freq_y),
    .pilot_count(pilot_count),
    .frame_seen(frame_seen),
    .exchanged(exchanged)
  );

  // Scan
  // The top's own chains are stitched after synthesis, so their pins carry nothing in the RTL.
  logic unused_top_scan_in;

  assign unused_top_scan_in = ^scan_in[SCAN_CHAINS-1:4*SLICE_CHAINS];
  assign scan_out[SCAN_CHAINS-1:4*SLICE_CHAINS] = '0;

endmodule
