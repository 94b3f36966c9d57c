// ============================================================================
// fayette_lin_pkg.sv    sizes and formats of the linearizer
// ============================================================================

package fayette_lin_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int LANES        = 8;
  localparam int PIXELS       = 8;
  localparam int BEATS        = 256;
  localparam int SLOTS        = 3;
  localparam int SRAMS        = 4;
  localparam int HEADS        = 8;
  localparam int SCAN_CHAINS  = 16;
  localparam int FIFO_DEPTH   = 24;
  localparam int CREDITS      = 24;

  // ---------------------------------------------------------------- streams
  localparam int TUSER_W      = 14;
  localparam int PIX_W        = 192;
  localparam int CAL_W        = 256;
  localparam int OUT_W        = 128;
  localparam int SAMPLE_W     = 12;
  localparam int RECORD_W     = 32;
  localparam int RESULT_W     = 16;

  // ---------------------------------------------------------------- register bus
  localparam int CSR_ADDR_W   = 12;
  localparam int CSR_DATA_W   = 32;

endpackage
