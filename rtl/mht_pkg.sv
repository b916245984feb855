// Board constants and types

package mht_pkg;

  // grid
  localparam int ROWS = 44;
  localparam int COLUMNS = 64;
  localparam int LINKS = 4;
  localparam int LINK_ROWS = 11;
  localparam int ENGINES = 4;
  localparam int LANES = 16;
  localparam int LANES_PER_ENGINE = 4;
  localparam int PASSES = 3;

  // energies
  localparam int TOWER_WIDTH = 8;
  localparam int RAW_WIDTH = 14;
  localparam int CALIBRATED_WIDTH = 12;
  localparam int PROJECTION_WIDTH = 13;
  localparam int HT_WIDTH = 19;
  localparam int MISSING_WIDTH = 20;

  // record and output link
  localparam int RECORD_BITS = 432;
  localparam int RECORD_BCS = 6;
  localparam int BITS_PER_BC = 72;
  localparam int PAIRS = 6;
  localparam int RECORDED_BITS = 384;
  localparam int RECORD_OFFSET = 20;
  localparam logic [11:0] IDLE_WORD = 12'b000000111111;
  localparam logic [11:0] START_WORD = 12'b111111000000;

  // release number, changed only at a release
  localparam logic [7:0] RELEASE_MAJOR = 8'd1;
  localparam logic [7:0] RELEASE_MINOR = 8'd6;

  // defaults
  localparam logic [11:0] DEFAULT_ORBIT_LENGTH = 12'd3564;
  localparam logic [5:0] DEFAULT_ALIGN_DELAY = 6'd10;
  localparam logic [7:0] DEFAULT_SEED_THRESHOLD = 8'd4;
  localparam logic [11:0] DEFAULT_HT_THRESHOLD = 12'd30;
  localparam logic [4:0] DEFAULT_CENTRAL_BAND = 5'd22;
  localparam logic [11:0] DEFAULT_CENTRAL_THRESHOLD = 12'd30;

  typedef logic [ROWS-1:0][TOWER_WIDTH-1:0] column_t;

  // column presented to the engines for one whole BC
  typedef struct packed {
    logic        valid;
    logic [5:0]  column;
    logic [1:0]  tag;
    logic [11:0] bunch;
    logic [7:0]  seed_threshold;
    logic [11:0] ht_threshold;
    logic [4:0]  central_band;
    logic [11:0] central_threshold;
  } column_info_t;

  // event summary taken at column 63
  typedef struct packed {
    logic        valid;
    logic [1:0]  tag;
    logic [11:0] bunch;
    logic [6:0]  event_number;
    logic [3:0]  link_error;
    logic        playback;
    logic        complete;
  } event_info_t;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           tag;
    logic [RAW_WIDTH-1:0] energy;
    logic [5:0]           eta;
    logic [5:0]           phi;
    logic                 flag;
  } raw_jet_t;

  typedef struct packed {
    logic                               valid;
    logic [1:0]                         tag;
    logic [CALIBRATED_WIDTH-1:0]        energy;
    logic signed [PROJECTION_WIDTH-1:0] ex;
    logic signed [PROJECTION_WIDTH-1:0] ey;
    logic [5:0]                         eta;
    logic [5:0]                         phi;
    logic                               flag;
  } calibrated_jet_t;

  // one record jet entry, 25 bits
  typedef struct packed {
    logic                        flag;
    logic [5:0]                  phi;
    logic [5:0]                  eta;
    logic [CALIBRATED_WIDTH-1:0] energy;
  } record_jet_t;

  // end-of-event marker travelling with the jets; a drop discards the
  // event's jets instead of closing a record
  typedef struct packed {
    logic       valid;
    logic       drop;
    logic [1:0] tag;
    logic [11:0] ht_threshold;
  } event_close_t;

endpackage
