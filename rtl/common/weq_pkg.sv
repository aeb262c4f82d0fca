package weq_pkg;

  // sizing
  localparam int TAPS = 9;
  localparam int MAIN = TAPS / 2;
  localparam int STREAMS = 4;
  localparam int FIRS = STREAMS * STREAMS;
  localparam int NTAPS = FIRS * TAPS;

  // word widths
  localparam int SMP_W = 6;
  localparam int TAP_W = 8;
  localparam int GRAD_W = 8;
  localparam int ERR_W = 6;
  localparam int CS_W = 9;
  localparam int ACC_W = 27;
  localparam int PH_W = 28;

  // register ring
  localparam int RING_W = 48;
  localparam int ADDR_W = 10;
  localparam int DATA_W = 32;

  // scan chains
  localparam int SLICE_CHAINS = 9;
  localparam int TOP_CHAINS = 17;
  localparam int SCAN_CHAINS = 4 * SLICE_CHAINS + TOP_CHAINS;

endpackage
