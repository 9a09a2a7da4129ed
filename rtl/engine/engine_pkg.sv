// Internal records of the sector engine.
package engine_pkg;

  import tsf_pkg::*;

  // Layer-2 list entry
  typedef struct packed {
    logic [31:0] word;
    logic [17:0] rho1;
    logic [17:0] rho3;
  } l2_entry_t;

  // Store read geometry of one layer for one layer-2 hit
  typedef struct packed {
    logic signed [10:0] start;      // local bin of window bit 0
    logic [3:0]         shift;      // start & 15
    logic               odd_first;  // first chunk is odd
    logic [1:0]         even_word;  // word of the first even chunk within the row
    logic [1:0]         odd_word;
    logic [3:0]         port_ok;    // even A, even B, odd A, odd B hold chunks 0 to 7
  } window_t;

  // Search stage counts
  localparam int GROUP      = 16;                       // roads per extraction group

endpackage
