// Road search of one sector, one layer-2 hit per cycle, with match extraction.
module road_search #(
  parameter int SECTOR = 0
) (
  input  logic                                  clk,
  input  logic                                  rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tsf_pkg::event_ctrl_t                  ev,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  armed,
  input  logic                                  budget_stop,   // seed side has spent the work budget

  // LAYER-2 LIST
  input  logic [7:0]                            l2_count,
  output logic                                  list_read,
  output logic [6:0]                            list_index,
  input  engine_pkg::l2_entry_t                 list_data,

  // TABLES
  input  logic [7:0]                            half_width1,
  input  logic [7:0]                            half_width3,
  input  logic [7:0]                            margin1,
  input  logic [7:0]                            margin3,
  input  logic [tsf_tables_pkg::NROAD-1:0]      road_enable,

  // STORES
  output logic                                  searching,
  output logic [tsf_pkg::NROW1-1:0]             read_en1,
  output logic [9:0]                            read_addr1 [tsf_pkg::NROW1][4],
  input  logic [17:0]                           read_data1 [tsf_pkg::NROW1][4],
  output logic [tsf_pkg::NROW3-1:0]             read_en3,
  output logic [9:0]                            read_addr3 [tsf_pkg::NROW3][4],
  input  logic [17:0]                           read_data3 [tsf_pkg::NROW3][4],

  // MATCHES
  output logic                                  match_valid,
  output tsf_pkg::match_t                       match,
  input  logic                                  match_ready,
  output logic                                  search_done,
  output logic [7:0]                            clip_count
);

  import tsf_pkg::*;
  import engine_pkg::*;

  localparam int NROAD = tsf_tables_pkg::NROAD;
  localparam int NG    = (NROAD + GROUP - 1) / GROUP;
  localparam int NPAD  = NG * GROUP;
  localparam int ISSUE_CYCLE = INPUT_DEADLINE + 1;
  localparam int NADV = 24;
  localparam int PROJECTION_DEPTH = 5;     // registers in band_projection

  // Forced stop nine cycles before the record freeze, because the closing token
  // needs the output queue and the seed unit's flush to arrive before it
  localparam int STOP_CYCLE = LATENCY - 9;

  // ROAD BOX, PADDED TO WHOLE GROUPS
  typedef logic [5:0] bit_index_t;

  function automatic bit_index_t road_a(int r);
    return r < NROAD ? tsf_tables_pkg::ROAD_A[r] : '0;
  endfunction

  function automatic bit_index_t road_b(int r);
    return r < NROAD ? tsf_tables_pkg::ROAD_B[r] : '0;
  endfunction

  function automatic logic [NG-1:0] lowest_group(logic [NG-1:0] groups);
    return groups & (~groups + NG'(1));
  endfunction

  // Match counts saturate at three per group and over the hit, and at four
  // in the work register, which is all the last-token logic needs.
  function automatic logic [1:0] add3(logic [1:0] x, logic [1:0] y);
    return 3'(x) + 3'(y) > 3'd3 ? 2'd3 : x + y;
  endfunction

  function automatic logic [1:0] group_count(logic [GROUP-1:0] roads);
    logic [1:0] part [GROUP];
    for (int n = 0; n < GROUP; n++) part[n] = {1'b0, roads[n]};
    for (int width = GROUP / 2; width >= 1; width /= 2)
      for (int n = 0; n < width; n++) part[n] = add3(part[2*n], part[2*n + 1]);
    return part[0];
  endfunction

  localparam int NG_TREE = 1 << $clog2(NG);

  function automatic logic [1:0] hit_count(logic [1:0] counts [NG]);
    logic [1:0] part [NG_TREE];
    for (int n = 0; n < NG_TREE; n++) part[n] = n < NG ? counts[n] : 2'd0;
    for (int width = NG_TREE / 2; width >= 1; width /= 2)
      for (int n = 0; n < width; n++) part[n] = add3(part[2*n], part[2*n + 1]);
    return part[0];
  endfunction

  function automatic logic [2:0] work_count(logic [GROUP-1:0] roads);
    logic [2:0] part [GROUP];
    for (int n = 0; n < GROUP; n++) part[n] = {2'b0, roads[n]};
    for (int width = GROUP / 2; width >= 1; width /= 2)
      for (int n = 0; n < width; n++)
        part[n] = 4'(part[2*n]) + 4'(part[2*n + 1]) > 4'd4 ? 3'd4 : part[2*n] + part[2*n + 1];
    return part[0];
  endfunction

  // CONTROL
  typedef enum logic [1:0] {IDLE, RUN, DRAIN} state_t;

  state_t      state;
  logic        adv, stop, go, emit, load, closing_pending, closing_emit;
  logic [7:0]  closing_index;
  logic        issuing;
  logic [6:0]  issue_index;
  logic [7:0]  hit_total, finished, token_count;
  logic [7:0]  finished_after;     // finished hits after this cycle
  logic        hit_done, all_done_now, all_done_next, budget_spent;
  logic        vec_valid, cur_valid, cur_last;
  logic        x_busy;
  logic        go_next;
  logic [2:0]  queue_count;
  logic [NADV-1:0] adv_copy;           // copies of adv for the wide registers

  typedef struct packed {
    logic        valid;
    logic [6:0]  index;
  } hit_tag_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  index;
    logic [31:0] word;
  } payload_t;

  // ISSUE
  payload_t l0;

  assign list_read  = adv_copy[0];
  assign list_index = issue_index;

  always_ff @(posedge clk) begin
    if (adv) begin
      l0.valid <= issuing && 8'(issue_index) < hit_total;
      l0.index <= issue_index;
    end
    if (rst || stop) l0.valid <= 1'b0;
  end

  assign l0.word = list_data.word;

  // PROJECTION
  payload_t q [PROJECTION_DEPTH];

  always_ff @(posedge clk) begin
    if (adv) begin
      q[0] <= l0;
      for (int s = 1; s < PROJECTION_DEPTH; s++) q[s] <= q[s-1];
    end
    if (rst || stop) for (int s = 0; s < PROJECTION_DEPTH; s++) q[s].valid <= 1'b0;
  end

  logic signed [8:0]  p_base1, p_base3;
  logic [7:0]         p_row1 [NROW1];
  logic [7:0]         p_row3 [NROW3];
  logic [NROW1-1:0]   p_row_ok1;
  logic [NROW3-1:0]   p_row_ok3;
  logic [NROW1-1:0]   p_rowset1 [NZ0];
  logic [NROW3-1:0]   p_rowset3 [NZ0];
  window_t            p_window1, p_window3;
  logic               p_clip1, p_clip3;

  band_projection #(.SECTOR(SECTOR), .NROW(NROW1), .LAYER(1)) u_projection1 (
    .clk, .ce(adv_copy[1]),
    .z(list_data.word[11:0]), .phi(list_data.word[23:12]), .rho(list_data.rho1),
    .half_width(half_width1), .margin(margin1),
    .base(p_base1), .row_addr(p_row1), .row_ok(p_row_ok1), .rowset(p_rowset1),
    .window(p_window1), .clip(p_clip1)
  );

  band_projection #(.SECTOR(SECTOR), .NROW(NROW3), .LAYER(3)) u_projection3 (
    .clk, .ce(adv_copy[2]),
    .z(list_data.word[11:0]), .phi(list_data.word[23:12]), .rho(list_data.rho3),
    .half_width(half_width3), .margin(margin3),
    .base(p_base3), .row_addr(p_row3), .row_ok(p_row_ok3), .rowset(p_rowset3),
    .window(p_window3), .clip(p_clip3)
  );

  payload_t p;
  assign p = q[PROJECTION_DEPTH-1];

  // STORE READ ADDRESSES
  for (genvar i = 0; i < NROW1; i++) begin : g_address1
    assign read_addr1[i][0] = {p_row1[i], p_window1.even_word};
    assign read_addr1[i][1] = {p_row1[i], p_window1.even_word + 2'd1};
    assign read_addr1[i][2] = {p_row1[i], p_window1.odd_word};
    assign read_addr1[i][3] = {p_row1[i], p_window1.odd_word + 2'd1};
  end

  for (genvar i = 0; i < NROW3; i++) begin : g_address3
    assign read_addr3[i][0] = {p_row3[i], p_window3.even_word};
    assign read_addr3[i][1] = {p_row3[i], p_window3.even_word + 2'd1};
    assign read_addr3[i][2] = {p_row3[i], p_window3.odd_word};
    assign read_addr3[i][3] = {p_row3[i], p_window3.odd_word + 2'd1};
  end

  assign read_en1 = {NROW1{adv_copy[3]}};
  assign read_en3 = {NROW3{adv_copy[4]}};

  // HIT INFORMATION
  // Word and band geometry wait in block RAM indexed by the whole hit index,
  // so an entry is never overwritten before its last token has left. Row set
  // bits outside the envelope are cut here, which leaves 137 bits. The write
  // and the read never address the same hit, so no collision logic is built.
  typedef struct packed {
    logic [31:0]           word;
    logic signed [8:0]     base1;
    logic signed [8:0]     base3;
    logic [7:0]            start1;
    logic [7:0]            start3;
    logic [NZ0*NROW1-1:0]  rowset1;
    logic [NZ0*NROW3-1:0]  rowset3;
  } info_t;

  (* ram_style = "block", no_rw_check *) info_t info_ram [128];

  always_ff @(posedge clk)
    if (adv && p.valid) begin
      info_t info;
      info.word   = p.word;
      info.base1  = p_base1;
      info.base3  = p_base3;
      info.start1 = p_window1.start[7:0];
      info.start3 = p_window3.start[7:0];
      for (int k = 0; k < NZ0; k++) begin
        info.rowset1[k*NROW1 +: NROW1] = p_rowset1[k] & tsf_tables_pkg::ENVELOPE1[k];
        info.rowset3[k*NROW3 +: NROW3] = p_rowset3[k] & tsf_tables_pkg::ENVELOPE3[k];
      end
      info_ram[p.index] <= info;
    end

  // COPY PAIRS
  // A road matches when some bin has its layer-1 bit in one of its layer-1
  // copies and its layer-3 bit in one of its layer-3 copies. The bins are
  // folded into a copy pair mask here, so the wide logic does not depend on
  // the number of bins, and pairs outside the envelope are never wired.
  logic [NROW1*NROW3-1:0] p_pairs;

  always_comb
    for (int i = 0; i < NROW1; i++)
      for (int j = 0; j < NROW3; j++) begin
        logic any;
        any = 1'b0;
        for (int k = 0; k < NZ0; k++)
          any = any | (tsf_tables_pkg::ENVELOPE1[k][i] & tsf_tables_pkg::ENVELOPE3[k][j] & p_rowset1[k][i] & p_rowset3[k][j]);
        p_pairs[i*NROW3 + j] = any;
      end

  // Side data of one hit through the store stages
  typedef struct packed {
    hit_tag_t               tag;
    logic [3:0]             shift1;
    logic [3:0]             shift3;
    logic [NROW1*NROW3-1:0] pairs;      // only the wired pairs remain
  } side_t;

  typedef struct packed {
    logic [NROW1-1:0]  row_ok1;
    logic [NROW3-1:0]  row_ok3;
    logic [3:0]        port_ok1;
    logic [3:0]        port_ok3;
    logic              odd_first1;
    logic              odd_first3;
  } chunk_side_t;

  // STORE DATA
  side_t            a_side;
  chunk_side_t      a_chunk;

  always_ff @(posedge clk) begin
    if (adv_copy[5]) begin
      a_side  <= '{tag: '{valid: p.valid, index: p.index}, shift1: p_window1.shift, shift3: p_window3.shift,
                   pairs: p_pairs};
      a_chunk <= '{row_ok1: p_row_ok1, row_ok3: p_row_ok3,
                   port_ok1: p_window1.port_ok, port_ok3: p_window3.port_ok,
                   odd_first1: p_window1.odd_first, odd_first3: p_window3.odd_first};
    end
    if (rst || stop) a_side.tag.valid <= 1'b0;
  end

  // The projections flag a band clip one stage late, with the hit in a.
  always_ff @(posedge clk)
    if (rst || ev.start) clip_count <= '0;
    else if (adv && a_side.tag.valid && (p_clip1 || p_clip3) && clip_count != 8'hFF) clip_count <= clip_count + 8'd1;

  // The block RAM output is slow (over 4 ns), so it is registered before any logic.
  side_t            k_side;
  chunk_side_t      k_chunk;
  logic [17:0]      k_data1 [NROW1][4];
  logic [17:0]      k_data3 [NROW3][4];

  always_ff @(posedge clk) begin
    if (adv_copy[5]) begin
      k_side  <= a_side;
      k_chunk <= a_chunk;
    end
    for (int i = 0; i < NROW1; i++) if (adv_copy[6 + i % 2]) k_data1[i] <= read_data1[i];
    for (int i = 0; i < NROW3; i++) if (adv_copy[8 + i % 2]) k_data3[i] <= read_data3[i];
    if (rst || stop) k_side.tag.valid <= 1'b0;
  end

  // STORE PORTS
  // A port with a stale tag, an absent row or outside the row is zeroed by
  // the synchronous reset of its register, so the data path needs no AND gates.
  side_t            b_side;
  logic             b_odd1, b_odd3;
  logic [15:0]      b_port1 [NROW1][4];
  logic [15:0]      b_port3 [NROW3][4];
  logic [3:0]       clear1 [NROW1];
  logic [3:0]       clear3 [NROW3];

  always_comb begin
    for (int i = 0; i < NROW1; i++)
      for (int n = 0; n < 4; n++)
        clear1[i][n] = adv_copy[10 + i % 2]
                       && !(k_chunk.row_ok1[i] && k_chunk.port_ok1[n] && k_data1[i][n][17:16] == ev.epoch);
    for (int i = 0; i < NROW3; i++)
      for (int n = 0; n < 4; n++)
        clear3[i][n] = adv_copy[12 + i % 2]
                       && !(k_chunk.row_ok3[i] && k_chunk.port_ok3[n] && k_data3[i][n][17:16] == ev.epoch);
  end

  always_ff @(posedge clk) begin
    if (adv_copy[14]) begin
      b_side <= k_side;
      b_odd1 <= k_chunk.odd_first1;
      b_odd3 <= k_chunk.odd_first3;
    end
    for (int i = 0; i < NROW1; i++)
      for (int n = 0; n < 4; n++)
        if (clear1[i][n]) b_port1[i][n] <= '0;
        else if (adv_copy[10 + i % 2]) b_port1[i][n] <= k_data1[i][n][15:0];
    for (int i = 0; i < NROW3; i++)
      for (int n = 0; n < 4; n++)
        if (clear3[i][n]) b_port3[i][n] <= '0;
        else if (adv_copy[12 + i % 2]) b_port3[i][n] <= k_data3[i][n][15:0];
    if (rst || stop) b_side.tag.valid <= 1'b0;
  end

  // RESIDUAL SHIFT
  // The ports are put in window order inside the shift by fours, which makes
  // the first step one eight-to-one selection per bit.
  hit_tag_t           d_tag;
  logic [NROW3-1:0]   d_pairs [NROW1];
  logic [WINDOW-1:0]  d_window1 [NROW1];
  logic [WINDOW-1:0]  d_window3 [NROW3];

  function automatic logic [63:0] window_order(logic [15:0] port [4], logic odd_first);
    return odd_first ? {port[1], port[3], port[0], port[2]} : {port[3], port[1], port[2], port[0]};
  endfunction

  always_ff @(posedge clk) begin
    if (adv_copy[14]) begin
      d_tag   <= b_side.tag;
      for (int i = 0; i < NROW1; i++) d_pairs[i] <= b_side.pairs[i*NROW3 +: NROW3];
    end
    if (adv_copy[17])
      for (int i = 0; i < NROW1; i++) begin
        logic [51:0] part;
        part         = 52'(window_order(b_port1[i], b_odd1) >> {b_side.shift1[3:2], 2'b00});
        d_window1[i] <= WINDOW'(part >> b_side.shift1[1:0]);
      end
    if (adv_copy[18])
      for (int i = 0; i < NROW3; i++) begin
        logic [51:0] part;
        part         = 52'(window_order(b_port3[i], b_odd3) >> {b_side.shift3[3:2], 2'b00});
        d_window3[i] <= WINDOW'(part >> b_side.shift3[1:0]);
      end
    if (rst || stop) d_tag.valid <= 1'b0;
  end

  // HIT WINDOWS
  // The per-copy windows wait in a 16-entry LUT RAM until the token stages;
  // fewer than 16 hits are ever between the write here and the last read.
  typedef logic [NROW1*WINDOW-1:0] windows1_t;
  typedef logic [NROW3*WINDOW-1:0] windows3_t;

  (* ram_style = "distributed" *) windows1_t windows1_ram [16];
  (* ram_style = "distributed" *) windows3_t windows3_ram [16];

  always_ff @(posedge clk)
    if (adv && d_tag.valid) begin
      for (int i = 0; i < NROW1; i++) windows1_ram[d_tag.index[3:0]][i*WINDOW +: WINDOW] <= d_window1[i];
      for (int i = 0; i < NROW3; i++) windows3_ram[d_tag.index[3:0]][i*WINDOW +: WINDOW] <= d_window3[i];
    end

  // ROAD MATCHES
  hit_tag_t        f_payload;
  logic [NPAD-1:0] f_match;

  always_ff @(posedge clk) begin
    if (adv_copy[21]) begin
      logic [WINDOW-1:0] partner [NROW1];    // layer-3 bits that pair with copy i
      for (int i = 0; i < NROW1; i++) begin
        partner[i] = '0;
        for (int j = 0; j < NROW3; j++) if (d_pairs[i][j]) partner[i] = partner[i] | d_window3[j];
      end
      f_payload <= d_tag;
      for (int r = 0; r < NPAD; r++) begin
        logic any;
        any = 1'b0;
        for (int i = 0; i < NROW1; i++) any = any | (d_window1[i][road_a(r)] & partner[i][road_b(r)]);
        f_match[r] <= r < NROAD && road_enable[r < NROAD ? r : 0] && any;
      end
    end
    if (rst || stop) f_payload.valid <= 1'b0;
  end

  // MATCH COUNT
  hit_tag_t        g_payload;
  logic [NPAD-1:0] g_match;
  logic [1:0]      g_count [NG];

  always_ff @(posedge clk) begin
    if (adv_copy[22]) begin
      g_payload <= f_payload;
      g_match   <= f_match;
      for (int g = 0; g < NG; g++) g_count[g] <= group_count(f_match[g*GROUP +: GROUP]);
    end
    if (rst || stop) g_payload.valid <= 1'b0;
  end

  hit_tag_t        h_payload;
  logic [NPAD-1:0] h_match;
  logic [NG-1:0]   h_groups, h_one, h_double;   // groups with a match, with exactly one, with exactly two
  logic [1:0]      h_count;

  always_ff @(posedge clk) begin
    if (adv_copy[23]) begin
      h_payload <= g_payload;
      h_match   <= g_match;
      for (int g = 0; g < NG; g++) begin
        h_groups[g] <= g_count[g] != 2'd0;
        h_one[g]    <= g_count[g] == 2'd1;
        h_double[g] <= g_count[g] == 2'd2;
      end
      h_count <= hit_count(g_count);
    end
    if (rst || stop) h_payload.valid <= 1'b0;
  end

  logic [6:0]      vec_index;
  logic [NPAD-1:0] vec_match;
  logic [NG-1:0]   vec_groups, vec_one, vec_double, vec_first, vec_second;   // first two groups with a match
  logic            vec_zero, vec_one_or_less, vec_two;    // decoded count

  always_ff @(posedge clk) begin
    if (adv_copy[20]) begin
      vec_valid   <= h_payload.valid;
      vec_index   <= h_payload.index;
      vec_match   <= h_match;
      vec_groups  <= h_groups;
      vec_one     <= h_one;
      vec_double  <= h_double;
      vec_first   <= lowest_group(h_groups);
      vec_second  <= lowest_group(h_groups & ~lowest_group(h_groups));
      vec_zero        <= h_count == 2'd0;
      vec_one_or_less <= h_count <= 2'd1;
      vec_two         <= h_count == 2'd2;
    end
    if (rst || stop) vec_valid <= 1'b0;
  end

  // EXTRACTION
  // Matches leave one per cycle in ascending road index. The hit's match
  // vector stays as loaded, and only the group being emitted is worked on:
  // its remaining roads, the next group with matches and the groups after
  // that are registers, so each step is one lowest-bit pick over 16 or 21
  // bits. The first two groups of a hit are picked a stage ahead, in vec.
  logic [NPAD-1:0]  remain;
  logic [GROUP-1:0] work, work_low;
  logic             work_single;       // work holds one road
  logic [NG-1:0]    group_pick, group_next, group_rest, rest_low;
  logic [GROUP-1:0] load_work, next_work;
  logic             load_single, next_single;
  logic [NG-1:0]    group_one, group_double;   // groups with exactly one or two matches
  logic             three_left;
  logic             cur_two;           // two tokens left
  logic             cur_nomatch;
  logic [6:0]       cur_index;

  function automatic logic [GROUP-1:0] lowest_bit(logic [GROUP-1:0] roads);
    return roads & (~roads + GROUP'(1));
  endfunction

  // Exactly one bit set, from nibble flags, which maps to a few LUTs per
  // group where a subtraction would take a carry chain
  function automatic logic one_bit(logic [GROUP-1:0] roads);
    logic any, many;
    any  = 1'b0;
    many = 1'b0;
    for (int n = 0; n < GROUP / 4; n++) begin
      logic [3:0] nibble;
      nibble = roads[4*n +: 4];
      many   = many | (any && nibble != '0) | (nibble[0] && nibble[1]) | (nibble[0] && nibble[2])
               | (nibble[0] && nibble[3]) | (nibble[1] && nibble[2]) | (nibble[1] && nibble[3]) | (nibble[2] && nibble[3]);
      any    = any | nibble != '0;
    end
    return any && !many;
  endfunction

  always_comb begin
    load_work   = '0;
    load_single = 1'b0;
    next_work   = '0;
    next_single = 1'b0;
    for (int g = 0; g < NG; g++) begin
      if (vec_first[g]) begin
        load_work   = load_work | vec_match[g*GROUP +: GROUP];
        load_single = load_single | vec_one[g];
      end
      if (group_next[g]) begin
        next_work   = next_work | remain[g*GROUP +: GROUP];
        next_single = next_single | group_one[g];
      end
    end
    work_low = lowest_bit(work);
    rest_low = lowest_group(group_rest);
  end

  // Two tokens are left after this one. It is taken from the work register
  // itself, not from work_single, so that the check below sees an extraction
  // fault.
  always_comb begin
    logic [2:0] in_work;
    logic       next_one, next_two, rest_empty, rest_one;
    in_work    = work_count(work);
    next_one   = |(group_next & group_one);
    next_two   = |(group_next & group_double);
    rest_empty = group_rest == '0;
    rest_one   = !rest_empty && (group_rest & ~rest_low) == '0 && |(group_rest & group_one);
    three_left = (in_work == 3'd3 && group_next == '0)
                 || (in_work == 3'd2 && next_one && rest_empty)
                 || (in_work == 3'd1 && ((next_two && rest_empty) || (next_one && rest_one)));
  end

  // FRONT-END ADVANCE
  // adv enables every front-end register and block RAM read, so it comes
  // straight from a register, computed a cycle ahead from the next states.
  // It ignores the stop, which flushes the front end anyway.
  logic adv_q, adv_next, vec_valid_next, cur_valid_next, cur_last_next;

  assign emit = go && cur_valid && !stop;
  assign load = vec_valid && adv;
  assign adv  = adv_q;

  always_comb begin
    vec_valid_next   = rst || stop ? 1'b0 : adv ? h_payload.valid : vec_valid;
    cur_valid_next   = rst || stop ? 1'b0 : load ? 1'b1 : emit && cur_last ? 1'b0 : cur_valid;
    cur_last_next    = load ? vec_one_or_less : emit ? cur_two : cur_last;
    adv_next         = !vec_valid_next || !cur_valid_next || (go_next && cur_last_next);
  end

  always_ff @(posedge clk) adv_q <= rst || adv_next;

  // Copies of the advance, one for each group of a few hundred enables,
  // kept apart by the keep attribute so that synthesis does not merge them
  for (genvar j = 0; j < NADV; j++) begin : g_advance
    (* keep *) always_ff @(posedge clk) adv_copy[j] <= rst || adv_next;
  end

`ifndef SYNTHESIS
  // The registered advance must equal the one computed from the current state.
  always_ff @(posedge clk)
    if (!rst && !stop && adv != (!vec_valid || !cur_valid || (go && cur_last)))
      $error("road search advance out of step");

  // The store enables are the advance, so it must be high while the binner
  // owns the store.
  always_ff @(posedge clk)
    if (!rst && !searching && !adv) $error("road search stalled outside the search");

  // The count decides the last token and the work registers the road, so
  // they must agree on when a hit runs out of matches.
  always_ff @(posedge clk)
    if (!rst && emit && !cur_nomatch && cur_last != (work_single && group_next == '0))
      $error("road search match count and extraction disagree");
`endif

  always_ff @(posedge clk) begin
    if (load) begin
      remain      <= vec_match;
      group_one   <= vec_one;
      group_double <= vec_double;
      work        <= load_work;
      work_single <= load_single;
      group_pick  <= vec_first;
      group_next  <= vec_second;
      group_rest  <= vec_groups & ~vec_first & ~vec_second;
      cur_valid   <= 1'b1;
      cur_last    <= vec_one_or_less;
      cur_two     <= vec_two;
      cur_nomatch <= vec_zero;
      cur_index   <= vec_index;
    end else if (emit) begin
      if (cur_last) cur_valid <= 1'b0;
      cur_last  <= cur_two;
      cur_two   <= three_left;
      if (work_single) begin
        work        <= next_work;
        work_single <= next_single;
        group_pick  <= group_next;
        group_next  <= rest_low;
        group_rest  <= group_rest & ~rest_low;
      end else begin
        work        <= work & ~work_low;
        work_single <= one_bit(work & ~work_low);
      end
    end
    if (rst || stop) cur_valid <= 1'b0;
  end

  // TOKEN PIPELINE
  // Every stage below moves only when the output can take a token (go).
  typedef struct packed {
    logic       valid;
    logic       nomatch;
    logic       last;
    logic       closing;
    logic [6:0] index;
  } token_t;

  token_t      x1, x2, x3;
  logic [6:0]  x1_left, x2_left, x3_left;   // hits a closing token stands for
  logic [8:0]  x1_road, x2_road, x3_road;
  logic [NG-1:0] x1_pick;

  always_ff @(posedge clk)
    if (rst) begin
      x1.valid <= 1'b0;
    end else if (go) begin
      logic [4:0] group;
      logic [3:0] code;
      group = '0;
      code  = '0;
      for (int g = 0; g < NG; g++)
        if (group_pick[g]) group = group | 5'(g);
      for (int j = 0; j < GROUP; j++)
        if (work_low[j]) code = code | 4'(j);
      x1.valid   <= emit || closing_emit;
      x1.nomatch <= cur_nomatch || closing_emit;
      x1.last    <= cur_last || closing_emit;
      x1.closing <= closing_emit;
      x1.index   <= closing_emit ? closing_index[6:0] : cur_index;
      x1_left    <= 7'(hit_total - closing_index);
      x1_road    <= {group, code};
      x1_pick    <= group_pick;
    end

  // ROAD BITS AND HIT INFORMATION
  // The road box is looked up per group and selected by the one-hot group,
  // which keeps it in LUTs; one 330-entry table would go to block RAMs.
  bit_index_t x2_a, x2_b;

  always_ff @(posedge clk)
    if (rst) begin
      x2.valid <= 1'b0;
    end else if (go) begin
      bit_index_t a, b;
      a = '0;
      b = '0;
      for (int g = 0; g < NG; g++)
        if (x1_pick[g]) begin
          a = a | road_a(g * GROUP + int'(x1_road[3:0]));
          b = b | road_b(g * GROUP + int'(x1_road[3:0]));
        end
      x2      <= x1;
      x2_left <= x1_left;
      x2_road <= x1_road;
      x2_a    <= a;
      x2_b    <= b;
    end

  // COPIES THAT HOLD THE ROAD BITS
  // Window bits that no road uses are left out of the multiplexers, so
  // synthesis drops them from the window RAMs too.
  function automatic logic [63:0] bits_used(logic layer3);
    logic [63:0] used;
    used = '0;
    for (int r = 0; r < NROAD; r++) used[layer3 ? tsf_tables_pkg::ROAD_B[r] : tsf_tables_pkg::ROAD_A[r]] = 1'b1;
    return used;
  endfunction

  localparam logic [63:0] A_USED = bits_used(1'b0);
  localparam logic [63:0] B_USED = bits_used(1'b1);

  // The window RAMs are read and split into eight-bit parts by the low bits
  // of a and b here, and the part is picked by the high bits in the next
  // stage, after the one-stage multiplexer ran 8.7 ns from x2_b.
  logic [7:0]  x3_part1 [NROW1];
  logic [7:0]  x3_part3 [NROW3];
  bit_index_t  x3_a, x3_b;

  always_ff @(posedge clk)
    if (rst) begin
      x3.valid <= 1'b0;
    end else if (go) begin
      windows1_t w1;
      windows3_t w3;
      w1 = windows1_ram[x2.index[3:0]];
      w3 = windows3_ram[x2.index[3:0]];
      x3      <= x2;
      x3_left <= x2_left;
      x3_road <= x2_road;
      x3_a    <= x2_a;
      x3_b    <= x2_b;
      for (int i = 0; i < NROW1; i++)
        for (int m = 0; m < 8; m++) begin
          logic bit1;
          bit1 = 1'b0;
          for (int n = 8 * m; n < 8 * m + 8 && n < WINDOW; n++)
            if (A_USED[n] && x2_a[2:0] == 3'(n)) bit1 = w1[i*WINDOW + n];
          x3_part1[i][m] <= bit1;
        end
      for (int j = 0; j < NROW3; j++)
        for (int m = 0; m < 8; m++) begin
          logic bit3;
          bit3 = 1'b0;
          for (int n = 8 * m; n < 8 * m + 8 && n < WINDOW; n++)
            if (B_USED[n] && x2_b[2:0] == 3'(n)) bit3 = w3[j*WINDOW + n];
          x3_part3[j][m] <= bit3;
        end
    end

  // The block RAM output is registered once more before the fired bits.
  info_t x3_info, x4_info;

  always_ff @(posedge clk)
    if (go) begin
      x3_info <= info_ram[x2.index];
      x4_info <= x3_info;
    end

  token_t           x4;
  logic [6:0]       x4_left;
  logic [8:0]       x4_road;
  bit_index_t       x4_a, x4_b;
  logic [NROW1-1:0] x4_rows1;
  logic [NROW3-1:0] x4_rows3;

  always_ff @(posedge clk)
    if (rst) begin
      x4.valid <= 1'b0;
    end else if (go) begin
      x4      <= x3;
      x4_left <= x3_left;
      x4_road <= x3_road;
      x4_a    <= x3_a;
      x4_b    <= x3_b;
      for (int i = 0; i < NROW1; i++) x4_rows1[i] <= x3_part1[i][x3_a[5:3]];
      for (int j = 0; j < NROW3; j++) x4_rows3[j] <= x3_part3[j][x3_b[5:3]];
    end

  // TOKEN
  match_t token;

  always_comb begin
    info_t info;
    info = x4_info;
    token.match    = !x4.nomatch;
    token.last     = x4.last;
    token.l2_index = x4.index;
    token.l2_word  = x4.closing ? 32'h0 : info.word;
    token.road     = x4.closing ? 12'(x4_left) : x4.nomatch ? 12'h0 : 12'(x4_road);
    token.a        = x4.nomatch ? 6'h0 : x4_a;
    token.b        = x4.nomatch ? 6'h0 : x4_b;
    token.rows1    = x4.nomatch ? '0 : x4_rows1;
    token.rows3    = x4.nomatch ? '0 : x4_rows3;
    for (int k = 0; k < NZ0; k++) begin
      token.rowset1[k*NROW1 +: NROW1] = info.rowset1[k*NROW1 +: NROW1] & tsf_tables_pkg::ENVELOPE1[k];
      token.rowset3[k*NROW3 +: NROW3] = info.rowset3[k*NROW3 +: NROW3] & tsf_tables_pkg::ENVELOPE3[k];
      token.fired[k] = !x4.nomatch
                       && |(info.rowset1[k*NROW1 +: NROW1] & x4_rows1)
                       && |(info.rowset3[k*NROW3 +: NROW3] & x4_rows3);
    end
    token.base1    = info.base1;
    token.base3    = info.base3;
    token.start1   = info.start1;
    token.start3   = info.start3;
  end

  // OUTPUT QUEUE
  // Four tokens deep, so that go is decided a cycle ahead without the seed
  // unit's ready: the next push is allowed while at most two tokens would wait
  // if none left. With a token leaving every cycle that holds at one waiting
  // token, and a push decided on a stale go still finds the fourth entry.
  match_t     queue [4];
  logic [1:0] queue_head, queue_tail;
  logic       push, pop, go_q;

  assign push        = go && x4.valid;
  assign pop         = match_valid && match_ready;
  assign match_valid = queue_count != 0;
  assign match       = queue[queue_head];
  assign go          = go_q;
  assign go_next     = rst || queue_count + 3'(push) <= 3'd2;

  always_ff @(posedge clk) begin
    if (push) queue[queue_tail] <= token;
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) queue_tail <= queue_tail + 2'd1;
      if (pop) queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
    go_q <= go_next;
  end

  // The sums and compares below use registers only, and the emit decision
  // just selects between them.
  assign hit_done       = emit && cur_last;
  assign all_done_now   = finished == hit_total;
  assign all_done_next  = finished + 8'd1 == hit_total;
  assign finished_after = hit_done ? finished + 8'd1 : finished;
  assign budget_spent   = token_count == 8'(WORK_BUDGET - 1);

  // SEARCH SEQUENCE
  // Every token costs the seed side at least one unit of the work budget, so
  // the budget is spent after WORK_BUDGET tokens. The search then stops with
  // one closing token for the layer-2 hits not yet finished: no match, last
  // set, the first of them in l2_index and their number in road. The same
  // stop is forced at STOP_CYCLE, so the search never runs into the next
  // slot.
  // The layer-2 list is complete one cycle after the input deadline, so the
  // projection starts there; the store reads begin only after the binner
  // pipelines have drained at SEARCH_START.
  assign x_busy = x1.valid || x2.valid || x3.valid || x4.valid || match_valid;
  assign closing_emit = go && closing_pending;

  always_ff @(posedge clk)
    if (rst) begin
      state           <= IDLE;
      issuing         <= 1'b0;
      issue_index     <= '0;
      hit_total       <= '0;
      finished        <= '0;
      token_count     <= '0;
      stop            <= 1'b0;
      closing_pending <= 1'b0;
      closing_index   <= '0;
      searching       <= 1'b0;
      search_done     <= 1'b0;
    end else begin
      search_done <= 1'b0;
      if (ev.cycle == 11'(SEARCH_START) && state == RUN) searching <= 1'b1;
      if (emit) token_count <= token_count + 8'd1;
      finished <= finished_after;
      if (adv && issuing) begin
        if (8'(issue_index) < hit_total) issue_index <= issue_index + 7'd1;
        else issuing <= 1'b0;
      end
      if (closing_emit) closing_pending <= 1'b0;

      case (state)
        IDLE:
          if (armed && ev.cycle == 11'(ISSUE_CYCLE) && !ev.start) begin
            state       <= RUN;
            issuing     <= 1'b1;
            issue_index <= '0;
            hit_total   <= l2_count;
            finished    <= '0;
            token_count <= '0;
            stop        <= 1'b0;
          end
        RUN: begin
          if (!stop && (ev.start || ev.cycle >= 11'(STOP_CYCLE)
                        || (emit && budget_spent) || budget_stop)) begin
            stop    <= 1'b1;
            issuing <= 1'b0;
            closing_pending <= !(hit_done ? all_done_next : all_done_now);
            closing_index   <= finished_after;
          end
          if ((hit_done ? all_done_next : all_done_now) || (stop && !closing_pending)) begin
            state     <= DRAIN;
            issuing   <= 1'b0;
            searching <= 1'b0;
          end
        end
        DRAIN:
          if (!x_busy && !closing_pending) begin
            state       <= IDLE;
            stop        <= 1'b0;
            search_done <= 1'b1;
          end
        default: state <= IDLE;
      endcase
    end

endmodule
