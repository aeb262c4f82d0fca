// Core side of the slice's ring stop: error settings and the symbol counter
module weq_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_req,
  input  logic        core_we,
  input  logic [9:0]  core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_done,
  output logic [31:0] core_rdata,
  input  logic        symbol_valid,
  output logic [15:0] r2_cma,
  output logic [15:0] r_mma,
  output logic [15:0] err_shift
);

  localparam logic [9:0] ADDR_R2_CMA = 10'h000;
  localparam logic [9:0] ADDR_R_MMA = 10'h001;
  localparam logic [9:0] ADDR_ERR_SHIFT = 10'h002;
  localparam logic [9:0] ADDR_SYM_COUNT = 10'h003;

  // access on the rising edge of the request
  logic request_seen;
  logic start;

  assign start = core_req & ~request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      core_done <= 1'b0;
    end else begin
      request_seen <= core_req;
      core_done <= start;
    end
  end

  // settings, clocked only for a write or during reset
  logic settings_clk;

  weq_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (~rst_n | (start & core_we)),
    .test_enable (test_mode),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      r2_cma <= 16'd3015;
      r_mma <= 16'd2053;
      err_shift <= 16'h0abb;
    end else if (start & core_we) begin
      if (core_addr == ADDR_R2_CMA) begin
        r2_cma <= core_wdata[15:0];
      end
      if (core_addr == ADDR_R_MMA) begin
        r_mma <= core_wdata[15:0];
      end
      if (core_addr == ADDR_ERR_SHIFT) begin
        err_shift <= core_wdata[15:0];
      end
    end
  end

  // symbol counter
  logic [31:0] symbol_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_count <= 32'd0;
    end else if (symbol_valid) begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  // read data, held until the next access
  logic [31:0] read_value;

  always_comb begin
    case (core_addr)
      ADDR_R2_CMA: read_value = {16'd0, r2_cma};
      ADDR_R_MMA: read_value = {16'd0, r_mma};
      ADDR_ERR_SHIFT: read_value = {16'd0, err_shift};
      ADDR_SYM_COUNT: read_value = symbol_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start & ~core_we) begin
      core_rdata <= read_value;
    end
  end

endmodule
