// Core side of the top's ring stop: address decode, settings and the tap and pilot access ports.
//
// An access starts when the stop raises core_req, runs one decode cycle and ends with a one-cycle
// core_done. Settings and taps take one cycle, while a pilot SRAM access waits on the carrier
// recovery's pil_done. The tap read index is the stop's registered address, so the tap read data is
// ready in the decode cycle.
module weq_top_regs
  import weq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              core_req,
  input  logic              core_we,
  input  logic [ADDR_W-1:0] core_addr,
  input  logic [DATA_W-1:0] core_wdata,
  output logic              core_done,
  output logic [DATA_W-1:0] core_rdata,

  output logic              tap_wr_en,
  output logic [7:0]        tap_wr_index,
  output logic [7:0]        tap_wr_value,
  output logic [7:0]        tap_rd_index,
  input  logic [31:0]       tap_rd_data,

  output logic              pil_req,
  output logic              pil_we,
  output logic              pil_pol,
  output logic [7:0]        pil_addr,
  output logic [31:0]       pil_wdata,
  input  logic              pil_done,
  input  logic [31:0]       pil_rdata,

  output logic [1:0]        cfg_mode,
  output logic              cfg_adapt,
  output logic [3:0]        cfg_mu,
  output logic              cfg_cr_en,
  output logic              cfg_detect,
  output logic [6:0]        cfg_period,
  output logic [3:0]        cfg_kp,
  output logic [3:0]        cfg_ki,

  input  logic [15:0]       pilot_count,
  input  logic              frame_seen,
  input  logic              exchanged,
  input  logic [PH_W-1:0]   freq_x,
  input  logic [PH_W-1:0]   freq_y
);

  localparam logic [ADDR_W-1:0] ADDR_CTRL = 10'h300;
  localparam logic [ADDR_W-1:0] ADDR_PILOT = 10'h301;
  localparam logic [ADDR_W-1:0] ADDR_CRGAIN = 10'h302;
  localparam logic [ADDR_W-1:0] ADDR_STATUS = 10'h303;
  localparam logic [ADDR_W-1:0] ADDR_FREQ_X = 10'h304;
  localparam logic [ADDR_W-1:0] ADDR_FREQ_Y = 10'h305;

  // address decode
  logic sel_pilot;
  logic sel_tap;

  assign sel_pilot = ~core_addr[9];
  assign sel_tap = (core_addr[9:8] == 2'b10) & (core_addr[7:0] < 8'(NTAPS));

  // access sequence
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    PILOT,
    FINISH
  } state_t;

  state_t state;
  logic register_write;
  logic register_read;

  assign register_write = (state == DECODE) & ~sel_pilot & core_we;
  assign register_read = (state == DECODE) & ~sel_pilot & ~core_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_done <= 1'b0;
      pil_req <= 1'b0;
      tap_wr_en <= 1'b0;
    end else begin
      core_done <= 1'b0;
      tap_wr_en <= 1'b0;
      case (state)
        IDLE: begin
          if (core_req) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (sel_pilot) begin
            pil_req <= 1'b1;
            state <= PILOT;
          end else begin
            tap_wr_en <= sel_tap & core_we;
            core_done <= 1'b1;
            state <= FINISH;
          end
        end
        PILOT: begin
          if (pil_done) begin
            pil_req <= 1'b0;
            core_done <= 1'b1;
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // tap and pilot ports
  assign tap_wr_index = core_addr[7:0];
  assign tap_wr_value = core_wdata[7:0];
  assign tap_rd_index = core_addr[7:0];
  assign pil_we = core_we;
  assign pil_pol = core_addr[8];
  assign pil_addr = core_addr[7:0];
  assign pil_wdata = core_wdata;

  // settings
  // A period outside 8 to 64 is clamped, because a shorter one could put two pilots into one slot.
  logic [6:0] period_value;

  assign period_value = (core_wdata[6:0] < 7'd8) ? 7'd8 : (core_wdata[6:0] > 7'd64) ? 7'd64 : core_wdata[6:0];

  // MU is signed, and a write below -4 is clamped, because a larger step could move a tap by more than
  // one step per cycle and the far half's mirrors would lose it.
  logic [3:0] mu_value;

  assign mu_value = (core_wdata[7:6] == 2'b10) ? 4'b1100 : core_wdata[7:4];

  // Settings are clocked only for a register write or during reset.
  logic settings_clk;

  weq_clock_gate u_settings_gate (
    .clk(clk),
    .enable(~rst_n | register_write),
    .test_enable(test_mode),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      cfg_mode <= 2'd0;
      cfg_adapt <= 1'b1;
      cfg_mu <= 4'd0;
      cfg_cr_en <= 1'b1;
      cfg_detect <= 1'b1;
      cfg_period <= 7'd32;
      cfg_kp <= 4'd1;
      cfg_ki <= 4'd10;
    end else if (register_write) begin
      if (core_addr == ADDR_CTRL) begin
        cfg_mode <= core_wdata[1:0];
        cfg_adapt <= core_wdata[2];
        cfg_mu <= mu_value;
        cfg_cr_en <= core_wdata[8];
        cfg_detect <= core_wdata[9];
      end
      if (core_addr == ADDR_PILOT) begin
        cfg_period <= period_value;
      end
      if (core_addr == ADDR_CRGAIN) begin
        cfg_kp <= core_wdata[3:0];
        cfg_ki <= core_wdata[11:8];
      end
    end
  end

  // read data
  logic [DATA_W-1:0] register_value;

  always_comb begin
    case (core_addr)
      ADDR_CTRL: register_value = {22'd0, cfg_detect, cfg_cr_en, cfg_mu, 1'b0, cfg_adapt, cfg_mode};
      ADDR_PILOT: register_value = {25'd0, cfg_period};
      ADDR_CRGAIN: register_value = {20'd0, cfg_ki, 4'd0, cfg_kp};
      ADDR_STATUS: register_value = {pilot_count, 14'd0, exchanged, frame_seen};
      ADDR_FREQ_X: register_value = {{(DATA_W - PH_W){freq_x[PH_W-1]}}, freq_x};
      ADDR_FREQ_Y: register_value = {{(DATA_W - PH_W){freq_y[PH_W-1]}}, freq_y};
      default: register_value = sel_tap ? tap_rd_data : '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (register_read) begin
      core_rdata <= register_value;
    end else if ((state == PILOT) & pil_done) begin
      core_rdata <= pil_rdata;
    end
  end

endmodule
