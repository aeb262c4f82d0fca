// Polarization exchange detector of the carrier recovery.
//
// For each pilot we correlate the X and Y parts of the symbol registers with the X and Y pilots and sum the
// four products over a window of 16 pilots. At the end of a window the summed magnitudes of the crossed
// pairs must exceed those of the straight pairs by half to count, and three such windows in a row toggle
// the exchange state, which swaps the loops' pilots and the symbol output lanes. The symbol registers
// already hold the lanes exchanged while the state is set, so straight pairs are a lane and the pilots
// of its straight loop. A toggle drops the pilots still in this pipeline, since they were taken the old way.
module weq_exchange_detect (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,

  input  logic              pilot_valid,
  input  logic signed [7:0] x_i,
  input  logic signed [7:0] x_q,
  input  logic signed [7:0] y_i,
  input  logic signed [7:0] y_q,
  input  logic signed [3:0] pilot_x_i,
  input  logic signed [3:0] pilot_x_q,
  input  logic signed [3:0] pilot_y_i,
  input  logic signed [3:0] pilot_y_q,

  output logic              exchanged
);

  localparam int PILOTS = 16;
  localparam int WINDOWS = 3;
  localparam int PRODUCT_W = 13;
  localparam int SUM_W = PRODUCT_W + 4;
  localparam int MAG_W = SUM_W;

  logic toggle;

  // pilot register valid, slot m at m + 7
  logic live;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable || toggle) begin
      live <= 1'b0;
    end else begin
      live <= pilot_valid;
    end
  end

  // products with the conjugate pilots: X straight, X crossed, Y straight, Y crossed
  logic signed [PRODUCT_W-1:0] product_re [4];
  logic signed [PRODUCT_W-1:0] product_im [4];
  logic signed [PRODUCT_W-1:0] product_re_q [4];
  logic signed [PRODUCT_W-1:0] product_im_q [4];
  logic product_valid;

  assign product_re[0] = x_i * pilot_x_i + x_q * pilot_x_q;
  assign product_im[0] = x_q * pilot_x_i - x_i * pilot_x_q;
  assign product_re[1] = x_i * pilot_y_i + x_q * pilot_y_q;
  assign product_im[1] = x_q * pilot_y_i - x_i * pilot_y_q;
  assign product_re[2] = y_i * pilot_y_i + y_q * pilot_y_q;
  assign product_im[2] = y_q * pilot_y_i - y_i * pilot_y_q;
  assign product_re[3] = y_i * pilot_x_i + y_q * pilot_x_q;
  assign product_im[3] = y_q * pilot_x_i - y_i * pilot_x_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable || toggle) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= live;
    end
  end

  always_ff @(posedge clk) begin
    product_re_q <= product_re;
    product_im_q <= product_im;
  end

  // window sums, m + 8
  logic signed [SUM_W-1:0] sum_re [4];
  logic signed [SUM_W-1:0] sum_im [4];
  logic signed [SUM_W-1:0] total_re [4];
  logic signed [SUM_W-1:0] total_im [4];
  logic signed [SUM_W-1:0] result_re [4];
  logic signed [SUM_W-1:0] result_im [4];
  logic [3:0] count;
  logic window_end;
  logic result_valid;

  for (genvar n = 0; n < 4; n++) begin : g_total
    assign total_re[n] = sum_re[n] + SUM_W'(product_re_q[n]);
    assign total_im[n] = sum_im[n] + SUM_W'(product_im_q[n]);
  end

  assign window_end = product_valid & (count == 4'(PILOTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || !enable || toggle) begin
      count <= '0;
      result_valid <= 1'b0;
      for (int n = 0; n < 4; n++) begin
        sum_re[n] <= '0;
        sum_im[n] <= '0;
      end
    end else begin
      result_valid <= window_end;
      if (product_valid) begin
        count <= count + 4'd1;
        for (int n = 0; n < 4; n++) begin
          sum_re[n] <= window_end ? '0 : total_re[n];
          sum_im[n] <= window_end ? '0 : total_im[n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_end) begin
      result_re <= total_re;
      result_im <= total_im;
    end
  end

  // absolute values, m + 9
  logic [MAG_W-1:0] abs_re [4];
  logic [MAG_W-1:0] abs_im [4];
  logic abs_valid;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      abs_re[n] <= result_re[n][SUM_W-1] ? MAG_W'(-result_re[n]) : MAG_W'(result_re[n]);
      abs_im[n] <= result_im[n][SUM_W-1] ? MAG_W'(-result_im[n]) : MAG_W'(result_im[n]);
    end
  end

  // magnitudes, larger plus half the smaller, m + 10
  logic [MAG_W:0] magnitude [4];
  logic magnitude_valid;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (abs_re[n] > abs_im[n]) begin
        magnitude[n] <= {1'b0, abs_re[n]} + {2'b00, abs_im[n][MAG_W-1:1]};
      end else begin
        magnitude[n] <= {1'b0, abs_im[n]} + {2'b00, abs_re[n][MAG_W-1:1]};
      end
    end
  end

  // straight and crossed sums, m + 11
  logic [MAG_W+1:0] straight;
  logic [MAG_W+1:0] crossed;
  logic compare_valid;

  always_ff @(posedge clk) begin
    straight <= {1'b0, magnitude[0]} + {1'b0, magnitude[2]};
    crossed <= {1'b0, magnitude[1]} + {1'b0, magnitude[3]};
  end

  // valid of the decision stages
  always_ff @(posedge clk) begin
    if (!rst_n || !enable || toggle) begin
      abs_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      abs_valid <= result_valid;
      magnitude_valid <= abs_valid;
      compare_valid <= magnitude_valid;
    end
  end

  // decision, m + 12
  logic [MAG_W+2:0] threshold;
  logic exchange_window;
  logic [1:0] windows;

  assign threshold = {1'b0, straight} + {2'b00, straight[MAG_W+1:1]};
  assign exchange_window = {1'b0, crossed} > threshold;
  assign toggle = enable & compare_valid & exchange_window & (windows == 2'(WINDOWS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      windows <= '0;
    end else if (compare_valid) begin
      if (!exchange_window || toggle) begin
        windows <= '0;
      end else begin
        windows <= windows + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exchanged <= 1'b0;
    end else if (toggle) begin
      exchanged <= ~exchanged;
    end
  end

endmodule
