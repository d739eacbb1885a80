// ----------------------------------------------------------------------------
// sweep_pkg.sv  Shared constants and record layouts
// ----------------------------------------------------------------------------
// The model reads this file for its constants, so keep one "localparam int
// NAME = value;" per line for every integer constant below.

package sweep_pkg;

  // ==========================================================================
  // Sample stream
  // ==========================================================================
  localparam int LANES          = 4;     // samples per clk_a cycle
  localparam int SAMPLE_BITS    = 8;     // per rail
  localparam int INDEX_BITS     = 32;    // sample index width

  // ==========================================================================
  // Stream calibration
  // ==========================================================================
  localparam int EYE_MIN_TAPS   = 25;    // shortest error-free run that passes, DELAYF taps

  // ==========================================================================
  // DC removal and channel filter
  // ==========================================================================
  localparam int DC_FRAC        = 12;    // state scale 2^12 per sample LSB
  localparam int DC_SHIFT       = 10;    // pole 1 - 2^-10 per block of four
  localparam int DC_STATE_BITS  = 21;
  localparam int DC_Y_FRAC      = 2;     // fraction bits of the mean kept in y
  localparam int FIR_TAPS       = 7;
  localparam int FIR_H0         = -4;    // taps h0..h3, h6-k = hk
  localparam int FIR_H1         = 6;
  localparam int FIR_H2         = 34;
  localparam int FIR_H3         = 56;
  localparam int FIR_SHIFT      = 7;

  // ==========================================================================
  // Differential product and Golay correlator
  // ==========================================================================
  localparam int DIFF_LAG       = 2;     // samples per chip
  localparam int DIFF_SHIFT     = 6;
  localparam int DIFF_MAX       = 511;   // d clamped to +-DIFF_MAX
  localparam int DIFF_BITS      = 10;
  localparam int GOLAY_STAGES   = 6;
  localparam int CORRELATOR_RESETS = 14;  // one per adder stage and rail, slices, the rest
  localparam int GOLAY_LEN      = 64;
  localparam int GOLAY_D1       = 1;     // stage delays in chips
  localparam int GOLAY_D2       = 8;
  localparam int GOLAY_D3       = 2;
  localparam int GOLAY_D4       = 4;
  localparam int GOLAY_D5       = 16;
  localparam int GOLAY_D6       = 32;
  localparam int GOLAY_W1       = 1;     // stage weights
  localparam int GOLAY_W2       = 1;
  localparam int GOLAY_W3       = -1;
  localparam int GOLAY_W4       = 1;
  localparam int GOLAY_W5       = -1;
  localparam int GOLAY_W6       = 1;
  localparam int CORR_BITS      = 16;    // Ca, Cb per rail
  localparam int METRIC_BITS    = 17;    // M per rail
  localparam int CA_DELAY       = 128;   // samples, M[n] = Ca[n-128] + Cb[n]
  localparam int CFO_METRIC_BITS = 23;   // Mu, M of the unrounded product, per rail
  localparam int RESIDUAL_METRIC_BITS = 13;  // E = Mu - 64 M, per rail
  localparam int MAG2_BITS      = 33;    // |M|^2
  localparam int ENERGY_BITS    = 26;    // P, 128 terms of |d|^2

  // ==========================================================================
  // Frame detection
  // ==========================================================================
  localparam int RHO_NUM        = 7;     // rho = RHO_NUM / 2^RHO_SHIFT
  localparam int RHO_SHIFT      = 6;
  localparam int P_MIN          = 32;
  localparam int LOOKAHEAD      = 16;    // samples searched from the crossing
  localparam int HOLDOFF        = 128;   // samples after a peak
  localparam int NOISE_LAG      = 66;    // blocks between noise sum and peak
  localparam int NOISE_BITS     = 27;
  localparam int NOISE_FRAC     = 2;     // filter output fraction bits in the noise sums
  localparam int NOISE_FLOOR    = 136;   // quantization noise of the input and filter

  // ==========================================================================
  // Estimation
  // ==========================================================================
  localparam int LOG_FRAC       = 6;     // log2 in 1/64 octave
  localparam int SNR_SCALE      = 385;   // 4 * 10*log10(2) / 2 / 64 * 2^12
  localparam int SNR_OFFSET     = 122;   // code of 0 dB input SNR is 64
  localparam int SNR_NO_GAP     = 0;     // code of a detection without gap noise
  localparam int SNR_MEASURED_MIN = 1;   // lowest code of a measured SNR
  localparam int CORDIC_ITERS   = 14;
  localparam int CORDIC_BITS    = 25;
  localparam int CFO_GAIN       = 4277;  // angle gain x 4096, undoes the filter's tilt
  localparam int CFO_FRAC       = 4;     // fraction bits of the CORDIC angle

  // noise log averaged over a sweep, weight 1, 1/2, ... down to 2^-SHIFT
  localparam int NOISE_AVERAGE_SHIFT = 4;
  localparam int NOISE_AVERAGE_FRAC  = 4;
  localparam int NOISE_GATE          = 48;  // restart beyond this distance, 1/64 octave

  // ==========================================================================
  // Windows and sweep
  // ==========================================================================
  localparam int T_NOM_A        = 277;   // stamp to on-time peak, stream A, samples
  localparam int T_NOM_B        = 322;   // stream B, through its crossing
  localparam int WIN_EARLY      = 48;
  localparam int WIN_LATE       = 56;
  localparam int SLOTS_MAX      = 140;
  localparam int SLOT_BITS      = 8;
  localparam int TAG_BITS       = 2;
  localparam int RESTART_BITS   = 8;
  localparam int BEAMS          = 8;

  // ==========================================================================
  // Records
  // ==========================================================================
  localparam logic [1:0] KIND_DETECT = 2'd0;
  localparam logic [1:0] KIND_MISS   = 2'd1;
  localparam logic [1:0] KIND_LOST   = 2'd2;

  typedef struct packed {
    logic                    stream;    // 0 = A, 1 = B
    logic [SLOT_BITS-1:0]    slot;
    logic [TAG_BITS-1:0]     tag;
    logic [1:0]              kind;
    logic [INDEX_BITS-1:0]   peak;
    logic [INDEX_BITS-1:0]   stamp;
    logic [RESTART_BITS-1:0] restart;
    logic [7:0]              snr;
    logic [15:0]             cfo;
    logic [15:0]             offset;
  } frame_record_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0]    slot;
    logic [TAG_BITS-1:0]     tag;
    logic                    buffer;
  } window_msg_t;

endpackage
