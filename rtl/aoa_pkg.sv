// Shared sizes and record types of the angle-of-arrival block.
package aoa_pkg;

  // SIZES
  localparam int COV_MULTIPLIERS = 16;  // 8, 16 or 32
  localparam int SCAN_CHAINS = 24;
  localparam int ANTENNAS = 4;
  localparam int TAPS = 512;
  localparam int WORDS = 256;
  localparam int ENTRIES = 4;
  localparam int PAIRS = 6;
  localparam int READ_LATENCY = 3;  // request cycle to read data in the tap store

  // CONFIGURATION SET
  typedef struct packed {
    logic [7:0]        noise_factor;
    logic [3:0]        peak_shift;
    logic [1:0]        noise_window;
    logic [3:0][5:0]   offset;        // signed taps
    logic [3:0][11:0]  cal_re;        // signed, unity 1024
    logic [3:0][11:0]  cal_im;
    logic [5:0][15:0]  geom_u;        // signed, pair order 01 02 03 12 13 23
    logic [5:0][15:0]  geom_v;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    noise_factor: 8'd64,
    peak_shift: 4'd4,
    noise_window: 2'd2,
    offset: '0,
    cal_re: {4{12'sd1024}},
    cal_im: '0,
    geom_u: {16'sd8192, 16'sd8192, 16'sd0, 16'sd0, -16'sd8192, -16'sd8192},
    geom_v: {16'sd0, -16'sd8192, -16'sd8192, -16'sd8192, -16'sd8192, 16'sd0}
  };

  // FRAME STATISTICS
  typedef struct packed {
    logic [23:0] peak_power;
    logic [31:0] noise_sum;
    logic [16:0] peak_mag;
    logic        frame_error;
  } frame_stats_t;

  // PATH LIST ENTRY
  typedef struct packed {
    logic        valid;
    logic [8:0]  delay;
    logic [23:0] power;
  } path_t;

  // COVARIANCE OF ONE ENTRY
  typedef struct packed {
    logic [3:0][25:0] diag;      // unsigned
    logic [5:0][27:0] cross_re;  // signed
    logic [5:0][27:0] cross_im;  // signed
  } covariance_t;

  // ANGLE RESULT OF ONE ENTRY
  typedef struct packed {
    logic [15:0] azimuth;
    logic [15:0] elevation;
    logic [15:0] residual;
    logic [7:0]  power;      // code of the window energy
  } angles_t;

  // REPORT WORD
  typedef struct packed {
    logic        valid;
    logic        frame_error;
    logic [1:0]  entry;
    logic [3:0]  seq_num;
    logic [8:0]  delay;
    logic [15:0] azimuth;
    logic [15:0] elevation;
    logic [7:0]  power;
    logic [6:0]  residual;
  } report_t;

endpackage
