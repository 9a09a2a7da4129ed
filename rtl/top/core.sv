// Core datapath: input links, lane merges, sector engines and output links around the flywheel.
module core
  import tsf_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         clk_edge,

  // INPUT LINKS
  input  logic [5:0]   clk_link,
  input  logic [5:0]   rst_link,
  input  logic [17:0]  link_lane,        // pair i of link n at bit 3*n+i

  // OUTPUT LINKS
  output logic [3:0]   out_clock,
  output logic [11:0]  out_lane,         // pair i of sector s at bit 3*s+i

  // TIMING
  input  logic         mark,             // from the input register of the mark pin
  input  logic         replay_mode,      // already in this domain

  // HOST CONTROL
  input  logic [5:0]   link_retrain,     // one-cycle requests
  input  logic         tbl_we,
  input  logic [15:0]  tbl_addr,
  input  logic [31:0]  tbl_data,

  // STATUS
  output event_ctrl_t  event_ctrl,
  output logic         slot_locked,
  output logic [5:0]   link_up,
  output logic [3:0]   sector_lost,
  output logic [15:0]  out_of_slot_marks,
  output logic [15:0]  missing_marks,
  output logic [15:0]  slot_losses
);

  // FLYWHEEL
  logic        header_valid;
  logic [23:0] header_event;
  logic [3:0]  engine_ready;
  logic        number_valid;

  flywheel u_flywheel (
    .clk_core(clk_core), .rst_core(rst_core), .ready(&engine_ready),
    .mark(mark), .replay_mode(replay_mode),
    .header_valid(header_valid), .header_event(header_event),
    .ctrl(event_ctrl), .number_valid(number_valid),
    .out_of_slot_marks(out_of_slot_marks), .missing_marks(missing_marks), .slot_losses(slot_losses),
    .slot_locked(slot_locked)
  );

  // INPUT LINKS
  logic [5:0]  hit_valid, hit_start, hit_end, hit_ready;
  logic [31:0] hit_word [6];
  logic [5:0]  frame_start, frame_end;
  logic [23:0] frame_event [6];

  for (genvar n = 0; n < NLINK; n++) begin : g_link
    link_rx #(.LINK(n)) u_link (
      .clk_link(clk_link[n]), .rst_link(rst_link[n]), .lane(link_lane[3*n +: 3]),
      .clk_core(clk_core), .rst_core(rst_core),
      .expected_event(event_ctrl.event_number), .expected_valid(number_valid),
      .retrain_request(link_retrain[n]),
      .hit_valid(hit_valid[n]), .hit_word(hit_word[n]), .hit_start(hit_start[n]), .hit_end(hit_end[n]),
      .hit_ready(hit_ready[n]),
      .frame_start(frame_start[n]), .frame_event(frame_event[n]), .frame_end(frame_end[n]), .frame_crc_ok(),
      .link_up(link_up[n]),
      .crc_errors(), .format_errors(), .event_mismatches(), .retrains(), .overflows()
    );
  end

  // The flywheel takes its event number from the lowest-numbered link that is up.
  always_comb begin
    header_valid = 1'b0;
    header_event = '0;
    for (int n = NLINK - 1; n >= 0; n--)
      if (link_up[n] && frame_start[n]) begin
        header_valid = 1'b1;
        header_event = frame_event[n];
      end
  end

  // LANES
  logic [2:0]  lane_valid;
  lane_hit_t   lane_hit [3];
  logic [5:0]  slot_missing;

  for (genvar l = 0; l < NLANE; l++) begin : g_lane
    logic        merged_valid;
    logic [31:0] merged_word;

    lane_merge #(.LAYER(l + 1)) u_merge (
      .clk_core(clk_core), .rst_core(rst_core), .event_ctrl(event_ctrl),
      .link_up(link_up[2*l +: 2]),
      .hit_valid(hit_valid[2*l +: 2]), .hit_word(hit_word[2*l +: 2]),
      .hit_start(hit_start[2*l +: 2]), .hit_end(hit_end[2*l +: 2]), .hit_ready(hit_ready[2*l +: 2]),
      .frame_end(frame_end[2*l +: 2]),
      .lane_valid(merged_valid), .lane_word(merged_word),
      .slot_ended(), .slot_missing(slot_missing[2*l +: 2]), .slot_crc_error(),
      .layer_errors(), .stale_hits()
    );

    hit_convert #(.LAYER(l + 1)) u_convert (
      .clk_core(clk_core), .rst_core(rst_core),
      .in_valid(merged_valid), .in_word(merged_word),
      .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
      .lane_valid(lane_valid[l]), .lane_hit(lane_hit[l]),
      .z_range_errors(), .absent_errors()
    );
  end

  // LINK-TO-SECTOR MAP
  // Register 0x1110 + n holds the sectors that link n feeds. It starts from the generated defaults
  // at configuration and keeps the host's value through a core reset, like every table.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] link_sectors [6] = tsf_tables_pkg::LINK_SECTORS;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] lost_next;

  always_ff @(posedge clk_core)
    if (tbl_we && tbl_addr[15:4] == 12'h111 && tbl_addr[3:0] < 4'(NLINK))
      link_sectors[tbl_addr[2:0]] <= tbl_data[3:0];

  // A link that goes down after its trailer still delivered the slot's frame, so only slot_missing
  // flags its sectors.
  always_comb begin
    lost_next = '0;
    for (int n = 0; n < NLINK; n++)
      if (slot_missing[n])
        lost_next |= link_sectors[n];
  end

  always_ff @(posedge clk_core)
    if (rst_core) sector_lost <= '0;
    else          sector_lost <= lost_next;

  // SECTORS
  logic [11:0] symbol [4];

  for (genvar s = 0; s < NSECTOR; s++) begin : g_sector
    sector_engine #(.SECTOR(s)) u_engine (
      .clk(clk_core), .rst(rst_core), .ev(event_ctrl),
      .lane_valid(lane_valid), .lane_hit(lane_hit),
      .sector_lost(sector_lost[s]),
      .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
      .ready(engine_ready[s]), .symbol(symbol[s])
    );

    output_link u_out (
      .clk_core(clk_core), .eclk(clk_edge), .rst_core(rst_core),
      .symbol(symbol[s]), .lane(out_lane[3*s +: 3]), .lane_clock(out_clock[s])
    );
  end

endmodule
