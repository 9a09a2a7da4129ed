// Shared sizes and records of the seeding board core.
package tsf_pkg;

  // GEOMETRY
  localparam int NSECTOR   = 4;
  localparam int NLINK     = 6;
  localparam int NZ0       = 10;
  localparam int NBANK1    = 9;     // row banks of the layer-1 store
  localparam int NBANK3    = 11;    // row banks of the layer-3 store
  localparam int NPAGE     = 4;     // store address pages, one per event slot
  localparam int MAX_FRAME_HITS = 264;
  localparam int NROWS     = 240;
  localparam int NCHUNK    = 8;
  localparam int WINDOW    = 49;
  localparam int MAX_L2    = 112;
  localparam int MAX_SEEDS = 64;

  // EVENT TIMING, CORE CYCLES AFTER THE SAMPLED MARK
  localparam int EVENT_CYCLES   = 960;
  localparam int FRAME_START_WINDOW = 32;  // latest first frame symbol at the pins
  localparam int SECTION_DEADLINE = 536;  // latest arrival of a layer-1 or layer-3 hit
  localparam int INPUT_DEADLINE = 744;    // last layer-2 hit released by the merge
  localparam int SEARCH_START   = 748;    // every search started, every hit accepted
  localparam int LATENCY        = 936;
  localparam int WORK_BUDGET    = 160;
  localparam int BINNER_FIFO_DEPTH = 256; // hits, one FIFO per binner

  // SYMBOLS AND SYNC WORDS
  localparam logic [11:0] IDLE_SYMBOL  = 12'h333;
  localparam logic [31:0] SYNC_FRAME   = 32'hB0C1A5E5;
  localparam logic [31:0] END_FRAME    = 32'hE0F0A5E5;
  localparam logic [31:0] SYNC_RECORD  = 32'hB0C15EED;
  localparam logic [31:0] END_RECORD   = 32'hE0F05EED;
  localparam logic [31:0] CRC_POLY     = 32'h04C11DB7;

  // RECORD FLAGS
  localparam int FLAG_EMPTY     = 0;
  localparam int FLAG_LINK_LOST = 1;
  localparam int FLAG_NO_MARK   = 2;
  localparam int FLAG_TRUNCATED = 3;
  localparam int FLAG_REPLAY    = 4;
  localparam int FLAG_RESYNC    = 5;

  // Event slot state from the flywheel, valid in every core cycle
  typedef struct packed {
    logic        start;     // cycle 0 of a slot
    logic [10:0] cycle;     // cycles since the slot's mark
    logic [23:0] event_number;
    logic [1:0]  epoch;
    logic        no_mark;   // slot kept by the flywheel without a mark
    logic        empty;     // switch slot between live and replay, sent as flagged empty records
    logic        replay;
    logic        resync;
    logic        active;    // slots are running
  } event_ctrl_t;

  // Position of a hit in its frame, then its link; lower keys come first
  typedef logic [11:0] hit_key_t;   // {index[8:0], link[2:0]}

  // Layer-1 or layer-3 hit routed to one sector's binner
  typedef struct packed {
    logic        late;  // arrived after the section cut, dropped by the binner FIFO
    hit_key_t    key;
    logic [7:0]  row;   // referred to the nominal radius
    logic [6:0]  bin;   // local bin in the sector window
    logic [31:0] word;
  } bin_hit_t;

  // Layer-2 hit of one sector, in merge order
  typedef struct packed {
    hit_key_t    key;
    logic [31:0] word;
    logic [17:0] rho1;
    logic [17:0] rho3;
  } l2_hit_t;

  // Hit accepted into a layer-1 or layer-3 store, for the row lists
  typedef struct packed {
    hit_key_t    key;
    logic [7:0]  row;
    logic [6:0]  bin;   // local bin in the sector window
    logic [31:0] word;
  } list_hit_t;

endpackage
