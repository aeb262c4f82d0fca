// Pilot phase detector, second-order loop filter and symbol phases of one polarization.
//
// A pilot's phase error pe = zQ * pI - zI * pQ is registered, and in the next cycle it adds pe << 16 >> KI
// into the frequency F and loads the one-shot correction C = pe << 16 >> KP. The base phase PB advances by
// 4 * F for each valid slot and by C once, and symbol k of a slot gets PB + k * F, rounded here to the
// 8-bit index of the cosine table. Phases are 28-bit fractions of a turn and wrap.
module weq_phase_loop
  import weq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic [3:0]        kp,
  input  logic [3:0]        ki,
  input  logic              slot_valid,
  input  logic              pilot_valid,
  input  logic signed [7:0] z_i,
  input  logic signed [7:0] z_q,
  input  logic signed [3:0] pilot_i,
  input  logic signed [3:0] pilot_q,
  output logic [4*8-1:0]    phase_index,
  output logic [PH_W-1:0]   freq
);

  // phase detector
  logic signed [11:0] cross_q;
  logic signed [11:0] cross_i;
  logic signed [12:0] error_now;
  logic signed [12:0] error;
  logic error_valid;

  assign cross_q = z_q * pilot_i;
  assign cross_i = z_i * pilot_q;
  assign error_now = cross_q - cross_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= pilot_valid;
    end
  end

  always_ff @(posedge clk) begin
    error <= error_now;
  end

  // loop filter
  logic signed [PH_W-1:0] error_scaled;
  logic signed [PH_W-1:0] freq_step;
  logic signed [PH_W-1:0] correction_next;
  logic [PH_W-1:0] correction;
  logic [PH_W-1:0] base;
  logic [PH_W-1:0] base_step;

  // pe lies within +-2040, so its low 12 bits hold it and pe << 16 fits the signed phase word.
  assign error_scaled = {error[11:0], 16'd0};
  assign freq_step = error_scaled >>> ki;
  assign correction_next = error_scaled >>> kp;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      freq <= '0;
    end else if (error_valid) begin
      freq <= freq + freq_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      correction <= '0;
    end else if (error_valid) begin
      correction <= correction_next;
    end else begin
      correction <= '0;
    end
  end

  // phase base
  assign base_step = slot_valid ? {freq[PH_W-3:0], 2'b00} : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      base <= '0;
    end else begin
      base <= base + base_step + correction;
    end
  end

  // symbol phases
  // The half step 2^19 rounds each phase to the nearest table index.
  localparam logic [PH_W-1:0] HALF_STEP = PH_W'(1) << (PH_W - 9);

  logic [PH_W-1:0] phase [4];

  assign phase[0] = base + HALF_STEP;
  assign phase[1] = base + freq + HALF_STEP;
  assign phase[2] = base + {freq[PH_W-2:0], 1'b0} + HALF_STEP;
  assign phase[3] = base + freq + {freq[PH_W-2:0], 1'b0} + HALF_STEP;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      phase_index[k*8 +: 8] <= phase[k][PH_W-1 -: 8];
    end
  end

endmodule
