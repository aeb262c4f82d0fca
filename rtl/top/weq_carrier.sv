// Pilot-aided carrier recovery and the phase broadcast to the slices.
//
// The position counters find the pilot of each slot, and its word is read from the X and Y pilot SRAMs
// as soon as it is known, so that the pilot levels are ready when the slot's z arrives at m + 7. Each
// polarization's loop turns the pilot's phase error into the phases of the next slots, and the cosine
// table gives each slice the cos and sin of its own symbol, registered with the mode and adapt enable so
// that all four slices switch on the same slot. The exchange detector decides which pilot sequence each
// output lane's loop uses. The ring reaches the pilot SRAMs through the same block.
module weq_carrier
  import weq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               access_rst_n,

  input  logic               slot_valid,
  input  logic               slot_sof,
  input  logic [4*32-1:0]    z,

  input  logic               cfg_cr_en,
  input  logic               cfg_detect,
  input  logic [3:0]         cfg_kp,
  input  logic [3:0]         cfg_ki,
  input  logic [6:0]         cfg_period,
  input  logic [1:0]         cfg_mode,
  input  logic               cfg_adapt,

  input  logic               pil_req,
  input  logic               pil_we,
  input  logic               pil_pol,
  input  logic [7:0]         pil_addr,
  input  logic [31:0]        pil_wdata,
  output logic               pil_done,
  output logic [31:0]        pil_rdata,

  output logic [4*36-1:0]    cs,
  output logic [4*2-1:0]     cs_mode,
  output logic [3:0]         cs_adapt,

  output logic [PH_W-1:0]    freq_x,
  output logic [PH_W-1:0]    freq_y,
  output logic [15:0]        pilot_count,
  output logic               frame_seen,
  output logic               exchanged
);

  // pilot positions, slot m at m + 3
  logic hit_3;
  logic [1:0] slice_3;
  logic [9:0] number_3;

  weq_pilot_position u_position (
    .clk(clk),
    .rst_n(rst_n),
    .slot_valid(slot_valid),
    .slot_sof(slot_sof),
    .period(cfg_period),
    .pilot_hit(hit_3),
    .pilot_slice(slice_3),
    .pilot_number(number_3),
    .pilot_count(pilot_count),
    .frame_seen(frame_seen)
  );

  // pilot SRAMs, read data at m + 5
  logic [31:0] word_x;
  logic [31:0] word_y;
  logic done_x;
  logic done_y;
  logic [31:0] rdata_x;
  logic [31:0] rdata_y;

  weq_pilot_ram u_pilot_x (
    .clk(clk),
    .rst_n(access_rst_n),
    .read_en(hit_3),
    .read_addr(number_3[9:2]),
    .read_data(word_x),
    .access_req(pil_req & ~pil_pol),
    .access_we(pil_we),
    .access_addr(pil_addr),
    .access_wdata(pil_wdata),
    .access_done(done_x),
    .access_rdata(rdata_x)
  );

  weq_pilot_ram u_pilot_y (
    .clk(clk),
    .rst_n(access_rst_n),
    .read_en(hit_3),
    .read_addr(number_3[9:2]),
    .read_data(word_y),
    .access_req(pil_req & pil_pol),
    .access_we(pil_we),
    .access_addr(pil_addr),
    .access_wdata(pil_wdata),
    .access_done(done_y),
    .access_rdata(rdata_y)
  );

  assign pil_done = done_x | done_y;
  assign pil_rdata = pil_pol ? rdata_y : rdata_x;

  // pilot delay to m + 7
  logic [7:4] hit_d;
  logic [1:0] slice_d [4:7];
  logic [1:0] lane_4;
  logic [1:0] lane_5;
  logic [7:0] pilot_x_6;
  logic [7:0] pilot_y_6;
  logic [7:0] pilot_x_7;
  logic [7:0] pilot_y_7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_d <= '0;
    end else begin
      hit_d <= {hit_d[6:4], hit_3};
    end
  end

  always_ff @(posedge clk) begin
    slice_d[4] <= slice_3;
    slice_d[5] <= slice_d[4];
    slice_d[6] <= slice_d[5];
    slice_d[7] <= slice_d[6];
    lane_4 <= number_3[1:0];
    lane_5 <= lane_4;
    pilot_x_6 <= word_x[lane_5*8 +: 8];
    pilot_y_6 <= word_y[lane_5*8 +: 8];
    pilot_x_7 <= pilot_x_6;
    pilot_y_7 <= pilot_y_6;
  end

  // z of the pilot's slice, each slice's word is {yq, yi, xq, xi}
  // The symbol registers took the slot's z with the lanes exchanged if the state was set a cycle earlier.
  // Their X part then holds the lane that carries the sent X either way, so it always meets the X pilot.
  // Each loop follows its own lane, which it finds in the other part while the lanes are exchanged.
  logic z_exchanged;
  logic [31:0] z_pilot;
  logic [15:0] z_lane_x;
  logic [15:0] z_lane_y;
  logic [7:0] pilot_lane_x;
  logic [7:0] pilot_lane_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_exchanged <= 1'b0;
    end else begin
      z_exchanged <= exchanged;
    end
  end

  assign z_pilot = z[slice_d[7]*32 +: 32];
  assign z_lane_x = z_exchanged ? z_pilot[31:16] : z_pilot[15:0];
  assign z_lane_y = z_exchanged ? z_pilot[15:0] : z_pilot[31:16];
  assign pilot_lane_x = z_exchanged ? pilot_y_7 : pilot_x_7;
  assign pilot_lane_y = z_exchanged ? pilot_x_7 : pilot_y_7;

  // exchange detector
  weq_exchange_detect u_exchange (
    .clk(clk),
    .rst_n(rst_n),
    .enable(cfg_cr_en & cfg_detect),
    .pilot_valid(hit_d[6]),
    .x_i(z_pilot[7:0]),
    .x_q(z_pilot[15:8]),
    .y_i(z_pilot[23:16]),
    .y_q(z_pilot[31:24]),
    .pilot_x_i(pilot_x_7[3:0]),
    .pilot_x_q(pilot_x_7[7:4]),
    .pilot_y_i(pilot_y_7[3:0]),
    .pilot_y_q(pilot_y_7[7:4]),
    .exchanged(exchanged)
  );

  // phase loops, symbol phase indexes of slot c at c + 2
  logic [4*8-1:0] index_x;
  logic [4*8-1:0] index_y;

  weq_phase_loop u_loop_x (
    .clk(clk),
    .rst_n(rst_n),
    .enable(cfg_cr_en),
    .kp(cfg_kp),
    .ki(cfg_ki),
    .slot_valid(slot_valid),
    .pilot_valid(hit_d[7]),
    .z_i(z_lane_x[7:0]),
    .z_q(z_lane_x[15:8]),
    .pilot_i(pilot_lane_x[3:0]),
    .pilot_q(pilot_lane_x[7:4]),
    .phase_index(index_x),
    .freq(freq_x)
  );

  weq_phase_loop u_loop_y (
    .clk(clk),
    .rst_n(rst_n),
    .enable(cfg_cr_en),
    .kp(cfg_kp),
    .ki(cfg_ki),
    .slot_valid(slot_valid),
    .pilot_valid(hit_d[7]),
    .z_i(z_lane_y[7:0]),
    .z_q(z_lane_y[15:8]),
    .pilot_i(pilot_lane_y[3:0]),
    .pilot_q(pilot_lane_y[7:4]),
    .phase_index(index_y),
    .freq(freq_y)
  );

  // mode and adapt enable, slot c at c + 2
  logic [1:0] mode_2;
  logic adapt_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_2 <= 2'd0;
      adapt_2 <= 1'b0;
    end else begin
      mode_2 <= cfg_mode;
      adapt_2 <= cfg_adapt;
    end
  end

  // slice registers, slot c at c + 3
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic signed [CS_W-1:0] x_cos;
    logic signed [CS_W-1:0] x_sin;
    logic signed [CS_W-1:0] y_cos;
    logic signed [CS_W-1:0] y_sin;

    weq_cos_table u_table_x (
      .index(index_x[k*8 +: 8]),
      .cosine(x_cos),
      .sine(x_sin)
    );

    weq_cos_table u_table_y (
      .index(index_y[k*8 +: 8]),
      .cosine(y_cos),
      .sine(y_sin)
    );

    always_ff @(posedge clk) begin
      cs[k*36 +: 36] <= {y_sin, y_cos, x_sin, x_cos};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cs_mode[k*2 +: 2] <= 2'd0;
        cs_adapt[k] <= 1'b0;
      end else begin
        cs_mode[k*2 +: 2] <= mode_2;
        cs_adapt[k] <= adapt_2;
      end
    end
  end

endmodule
