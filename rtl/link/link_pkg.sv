// Entries, converted hits and merge offers of the link side.
package link_pkg;

  import tsf_pkg::*;

  // SECTOR WINDOWS, FORMATS NOTE
  localparam int WINDOW_BASE = 40;    // first layer-1 and layer-3 bin of sector 0
  localparam int WINDOW_STEP = 80;
  localparam int WINDOW_BINS = 128;
  localparam int PHI_BASE    = 512;   // first layer-2 phi of sector 0
  localparam int PHI_SECTOR  = 640;

  // LAYER-2 CUT
  // Cycle at which each link's arrival frontier is taken. A word reaches the hit FIFO this many
  // cycles before it would reach the merge through an empty FIFO and router.
  localparam int CUT_LEAD  = 6;
  localparam int CUT_CYCLE = INPUT_DEADLINE - CUT_LEAD;

  // LANE DELAYS
  // Training moves a lane by this many DELAYF taps a step, so a sweep takes 32 windows.
  localparam int STEP_TAPS = 4;

  // TRAINING WINDOWS
  // Slot cycles in which the core may let the trainer ask for a window or an alignment. Every
  // frame is at the pins by cycle 720 and the next one starts at cycle 960. What a request
  // measures lies between 8 and 25 cycles after this cycle count, so no frame symbol reaches it.
  localparam int TRAIN_FIRST = 720;
  localparam int TRAIN_LAST  = EVENT_CYCLES - 28;

  // Frame entry as parsed, spied and replayed. The contract's end bit is called stop here.
  //   start          header word {event, link, flags}
  //   start and stop header word {n13, n2}, always the entry after the one above
  //   stop           end entry {hit_count[15:0], 15'b0, good}
  //   neither        hit word
  typedef struct packed {
    logic        start;
    logic        stop;
    logic [31:0] word;
  } frame_entry_t;

  // Entry after the module table lookup, as held in the hit FIFO
  typedef struct packed {
    logic        start;
    logic        stop;
    logic        absent;    // module entry of zero
    logic        outside;   // layer-1 or layer-3 row outside 0 to 239
    logic [31:0] word;
    logic [7:0]  row;       // layers 1 and 3
  } converted_t;

  // Layer-2 hit of one link waiting for the merge of its sector, without its layer bits. The merge
  // looks up its ratios.
  typedef struct packed {
    logic        valid;
    logic [8:0]  index;
    logic [29:0] word;
  } l2_slot_t;

  // What one link offers the four merges: a waiting hit per sector, and the lowest index that
  // it can still send to any sector after those. A merge takes the hit whose key is below every
  // other link's waiting hit and floor for its sector.
  typedef struct packed {
    l2_slot_t [3:0] slot;
    logic [8:0]     floor;
    logic           floor_none;   // no later layer-2 hit in this slot
  } l2_offer_t;

endpackage
