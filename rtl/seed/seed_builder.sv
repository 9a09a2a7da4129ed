// Seed builder: turns match tokens into seeds under the shared work budget.
module seed_builder (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 event_start,
  input  logic                 freeze,

  input  logic                 match_valid,
  input  tsf_pkg::match_t      match,
  output logic                 match_ready,
  input  logic                 search_done,

  output logic                 list_read,
  output logic [7:0]           list_row1,
  output logic [7:0]           list_row3,
  input  logic [35:0]          list_data1,
  input  logic [35:0]          list_data3,
  output logic [9:0]           word_address1,
  output logic [9:0]           word_address3,
  input  logic [35:0]          word_data1,
  input  logic [35:0]          word_data3,

  output logic                 store_write,
  output logic [5:0]           store_index,
  output logic [35:0]          store_word1,
  output logic [35:0]          store_word3,
  output logic [35:0]          store_list1,
  output logic [35:0]          store_list3,

  output logic [6:0]           seed_count,
  output logic [7:0]           seeds_over,
  output logic [7:0]           l2_unsearched,
  output logic                 truncated,
  output logic                 finished
);

  import tsf_pkg::*;

  localparam int N1 = NROW1;
  localparam int N3 = NROW3;

  typedef struct packed {
    logic                 match;
    logic                 last;
    logic [11:0]          road;
    logic [31:0]          l2_word;
    logic [7:0]           bin1;
    logic [7:0]           bin3;
    logic signed [8:0]    base1;
    logic signed [8:0]    base3;
    logic [NZ0-1:0]       fired;
    logic [NZ0*N1-1:0]    rowset1;
    logic [NZ0*N3-1:0]    rowset3;
  } token_t;

  typedef struct packed {
    logic                 skip;        // costs one unit and has no pairs
    logic                 match_last;  // last item of its token
    logic                 hit_last;    // last item of its layer-2 hit
    logic [7:0]           row1;
    logic [7:0]           row3;
    logic [7:0]           bin1;
    logic [7:0]           bin3;
    logic [11:0]          road;
    logic [31:0]          l2_word;
    logic [NZ0-1:0]       shared;      // fired z0 bins that hold both copies
  } item_t;

  logic advance;
  logic stopped;

  // Written without a subtraction, so it maps to a LUT tree instead of a carry chain
  function automatic logic several(input logic [15:0] bits);
    logic seen;
    logic more;
    seen = 1'b0;
    more = 1'b0;
    for (int i = 0; i < 16; i++) begin
      more |= seen && bits[i];
      seen |= bits[i];
    end
    return more;
  endfunction

  // TOKEN STAGE
  // After the budget stop, tokens are counted at the port and go no further,
  // because the remaining layer-2 hits must be counted before the record starts.
  logic              t_valid;
  token_t            t_token;
  logic [N1-1:0]     t_rows;
  logic [N3-1:0]     t_pairs [N1];
  logic              t_take;

  logic [N1-1:0]     in_rows;
  logic [N3-1:0]     in_pairs [N1];

  always_comb begin
    logic [NZ0-1:0] reach3;
    for (int k = 0; k < NZ0; k++)
      reach3[k] = match.fired[k] && |(match.rowset3[k*N3 +: N3] & match.rows3);
    for (int i = 0; i < N1; i++) begin
      in_rows[i] = 1'b0;
      for (int k = 0; k < NZ0; k++)
        in_rows[i] |= reach3[k] && match.rowset1[k*N1 + i];
      in_rows[i] &= match.rows1[i];
      for (int j = 0; j < N3; j++) begin
        in_pairs[i][j] = 1'b0;
        for (int k = 0; k < NZ0; k++)
          in_pairs[i][j] |= match.fired[k] && match.rowset1[k*N1 + i] && match.rowset3[k*N3 + j];
        in_pairs[i][j] &= match.rows1[i] && match.rows3[j];
      end
    end
  end

  assign match_ready = !t_valid || t_take;

  always_ff @(posedge clk) begin
    if (rst || event_start) begin
      t_valid <= 1'b0;
    end else if (match_ready) begin
      t_valid <= match_valid && !stopped;
      if (match_valid) begin
        t_token <= '{match: match.match, last: match.last, road: match.road, l2_word: match.l2_word,
                     bin1: match.start1 + 8'(match.a), bin3: match.start3 + 8'(match.b),
                     base1: match.base1, base3: match.base3, fired: match.fired,
                     rowset1: match.rowset1, rowset3: match.rowset3};
        t_rows  <= in_rows;
        t_pairs <= in_pairs;
      end
    end
  end

  // PAIR GENERATOR
  // Pairs leave in copy order, layer-1 copy first. The rows of the next layer-1
  // copy are selected one-hot, so a new copy costs no extra cycle.
  logic              p_valid;
  token_t            p_token;
  logic              p_skip;
  logic [N3-1:0]     p_pairs [N1];
  logic [N1-1:0]     p_row_left;
  logic [N1-1:0]     p_row;
  logic [N3-1:0]     p_col_left;

  logic [N3-1:0]     p_col;
  logic              p_last;
  logic [N1-1:0]     next_row;
  logic [N3-1:0]     next_cols;
  logic [N1-1:0]     load_row;
  logic [N3-1:0]     load_cols;

  always_comb begin
    p_col     = p_col_left & -p_col_left;
    p_last    = p_skip || (!several(16'(p_col_left)) && p_row_left == '0);
    next_row  = p_row_left & -p_row_left;
    load_row  = t_rows & -t_rows;
    next_cols = '0;
    load_cols = '0;
    for (int i = 0; i < N1; i++) begin
      if (next_row[i]) next_cols |= p_pairs[i];
      if (load_row[i]) load_cols |= t_pairs[i];
    end
  end

  assign t_take = advance && t_valid && (!p_valid || p_last);

  always_ff @(posedge clk) begin
    if (rst || event_start) begin
      p_valid <= 1'b0;
    end else if (advance) begin
      if (!p_valid || p_last) begin
        p_valid <= t_valid;
        if (t_valid) begin
          p_token    <= t_token;
          p_skip     <= !t_token.match || t_rows == '0 || stopped;
          p_pairs    <= t_pairs;
          p_row      <= load_row;
          p_row_left <= t_rows & ~load_row;
          p_col_left <= load_cols;
        end
      end else if (several(16'(p_col_left))) begin
        p_col_left <= p_col_left & (p_col_left - 1'b1);
      end else begin
        p_row      <= next_row;
        p_row_left <= p_row_left & ~next_row;
        p_col_left <= next_cols;
      end
    end
  end

  // FETCH STAGE
  // The item here addresses the row lists; their words come back with stage C.
  logic  f_valid;
  item_t f_item;
  item_t p_item;

  always_comb begin
    logic [2:0] row_index;
    logic [3:0] col_index;
    logic [NZ0-1:0] shared;
    row_index = '0;
    col_index = '0;
    for (int i = 0; i < N1; i++)
      if (p_row[i]) row_index = 3'(i);
    for (int j = 0; j < N3; j++)
      if (p_col[j]) col_index = 4'(j);
    for (int k = 0; k < NZ0; k++)
      shared[k] = p_token.fired[k] && |(p_token.rowset1[k*N1 +: N1] & p_row)
                                   && |(p_token.rowset3[k*N3 +: N3] & p_col);
    p_item = '{skip: p_skip, match_last: p_last, hit_last: p_last && p_token.last,
               row1: 8'(p_token.base1 + 9'(row_index)), row3: 8'(p_token.base3 + 9'(col_index)),
               bin1: p_token.bin1, bin3: p_token.bin3, road: p_token.road,
               l2_word: p_token.l2_word, shared: shared};
  end

  always_ff @(posedge clk) begin
    if (rst || event_start)
      f_valid <= 1'b0;
    else if (advance)
      f_valid <= p_valid;
    if (advance)
      f_item <= p_item;
  end

  assign list_read = advance;
  assign list_row1 = f_item.row1;
  assign list_row3 = f_item.row3;

  // READ AND COMPARE STAGES
  // The list RAMs have two read registers, both enabled by `advance`, so the
  // words stay lined up with stage C through a stall.
  logic  r_valid;
  item_t r_item;
  logic  c_valid;
  item_t c_item;

  always_ff @(posedge clk) begin
    if (rst || event_start) begin
      r_valid <= 1'b0;
      c_valid <= 1'b0;
    end else if (advance) begin
      r_valid <= f_valid;
      c_valid <= r_valid;
    end
    if (advance) begin
      r_item <= f_item;
      c_item <= r_item;
    end
  end

  logic [3:0] c_lanes1;
  logic [3:0] c_lanes3;
  logic [3:0] c_bin;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      c_lanes1[lane] = list_data1[lane*9 + 7] && {1'b0, list_data1[lane*9 +: 7]} == c_item.bin1;
      c_lanes3[lane] = list_data3[lane*9 + 7] && {1'b0, list_data3[lane*9 +: 7]} == c_item.bin3;
    end
    c_bin = '0;
    for (int k = NZ0 - 1; k >= 0; k--)
      if (c_item.shared[k]) c_bin = 4'(k);
  end

  // EMIT STAGE
  // One seed or one unit per cycle. A pair whose lists hold no hit at its bin
  // can only come from a full row, and it takes a cycle without a unit.
  logic        e_valid;
  item_t       e_item;
  logic [3:0]  e_bin;
  logic [3:0]  e_lanes3;
  logic [3:0]  e_left1;
  logic [3:0]  e_left3;
  logic [7:0]  used;
  logic        budget_spent;
  logic        match_has_seed;
  logic [6:0]  kept;

  logic        e_has_seed;
  logic        e_last_seed;
  logic        e_needs_unit;
  logic        e_spend;
  logic        e_stop;
  logic        e_done;
  logic [3:0]  e_lane1;
  logic [3:0]  e_lane3;

  always_comb begin
    e_lane1      = e_left1 & -e_left1;
    e_lane3      = e_left3 & -e_left3;
    e_has_seed   = !e_item.skip && e_left1 != '0 && e_left3 != '0;
    e_last_seed  = !several(16'(e_left1)) && !several(16'(e_left3));
    e_needs_unit = e_item.skip || e_has_seed || (e_item.match_last && !match_has_seed);
    e_stop       = e_valid && !stopped && e_needs_unit && budget_spent;
    e_spend      = e_valid && !stopped && e_needs_unit && !e_stop;
    e_done       = stopped || e_stop || !e_has_seed || e_last_seed;
  end

  assign advance = !e_valid || e_done;

  always_ff @(posedge clk) begin
    if (rst || event_start) begin
      e_valid        <= 1'b0;
      used           <= '0;
      budget_spent   <= 1'b0;
      stopped        <= 1'b0;
      truncated      <= 1'b0;
      match_has_seed <= 1'b0;
      l2_unsearched  <= '0;
    end else begin
      if (advance) begin
        e_valid  <= c_valid;
        e_item   <= c_item;
        e_bin    <= c_bin;
        e_left1  <= c_lanes1;
        e_left3  <= c_lanes3;
        e_lanes3 <= c_lanes3;
      end else if (e_has_seed) begin
        if (!several(16'(e_left3))) begin
          e_left1 <= e_left1 & ~e_lane1;
          e_left3 <= e_lanes3;
        end else begin
          e_left3 <= e_left3 & ~e_lane3;
        end
      end

      if (e_spend) begin
        used         <= used + 8'd1;
        budget_spent <= used == 8'(WORK_BUDGET - 1);
      end
      if (e_stop || freeze) begin
        stopped   <= 1'b1;
        truncated <= 1'b1;
      end
      l2_unsearched <= l2_unsearched + 8'(e_valid && (stopped || e_stop) && e_item.hit_last)
                                     + 8'(stopped && match_valid && match.last);
      if (e_valid && e_done && e_item.match_last)
        match_has_seed <= 1'b0;
      else if (e_spend && e_has_seed)
        match_has_seed <= 1'b1;
    end
  end

  // SEED STORE
  // Seed words are read from the word lists one cycle after the seed leaves
  // stage E and written to the store two cycles later.
  logic        s_valid;
  logic        s_keep;
  logic [5:0]  s_index;
  logic [3:0]  s_bin;
  logic [11:0] s_road;
  logic [31:0] s_l2_word;
  logic        q_valid;
  logic [5:0]  q_index;
  logic [3:0]  q_bin;
  logic [11:0] q_road;
  logic [31:0] q_l2_word;
  logic        w_valid;
  logic [5:0]  w_index;
  logic [3:0]  w_bin;
  logic [11:0] w_road;
  logic [31:0] w_l2_word;

  logic [1:0]  lane1_index;
  logic [1:0]  lane3_index;

  always_comb begin
    lane1_index = '0;
    lane3_index = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (e_lane1[lane]) lane1_index = 2'(lane);
      if (e_lane3[lane]) lane3_index = 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || event_start) begin
      s_valid    <= 1'b0;
      q_valid    <= 1'b0;
      w_valid    <= 1'b0;
      kept       <= '0;
      seeds_over <= '0;
    end else begin
      s_valid <= e_spend && e_has_seed;
      q_valid <= s_valid && s_keep;
      w_valid <= q_valid;
      if (e_spend && e_has_seed) begin
        if (kept != 7'(MAX_SEEDS))
          kept <= kept + 7'd1;
        else if (seeds_over != 8'hFF)
          seeds_over <= seeds_over + 8'd1;
      end
    end
    if (e_spend && e_has_seed) begin
      s_keep        <= kept != 7'(MAX_SEEDS);
      s_index       <= kept[5:0];
      s_bin         <= e_bin;
      s_road        <= e_item.road;
      s_l2_word     <= e_item.l2_word;
      word_address1 <= {e_item.row1, lane1_index};
      word_address3 <= {e_item.row3, lane3_index};
    end
    q_index   <= s_index;
    q_bin     <= s_bin;
    q_road    <= s_road;
    q_l2_word <= s_l2_word;
    w_index   <= q_index;
    w_bin     <= q_bin;
    w_road    <= q_road;
    w_l2_word <= q_l2_word;
  end

  assign store_write = w_valid;
  assign store_index = w_index;
  assign store_word1 = {w_bin, word_data1[31:0]};
  assign store_word3 = {w_road[11:8], word_data3[31:0]};
  assign store_list1 = {4'h0, w_l2_word};
  assign store_list3 = {28'h0, w_road[7:0]};

  // RESULT
  logic done_seen;

  always_ff @(posedge clk) begin
    if (rst || event_start)
      done_seen <= 1'b0;
    else if (search_done)
      done_seen <= 1'b1;
  end

  assign seed_count = kept;
  assign finished   = done_seen && !match_valid && !t_valid && !p_valid && !f_valid && !r_valid
                      && !c_valid && !e_valid && !s_valid && !q_valid && !w_valid;

endmodule
