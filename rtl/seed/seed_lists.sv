// Row hit lists of one layer, filled in arrival order while the binner works.
module seed_lists (
  input  logic                clk,
  input  logic                rst,
  input  logic                event_start,
  input  logic                hit_valid,
  input  tsf_pkg::list_hit_t  hit,

  output logic                lane_write,
  output logic [3:0]          lane_enable,
  output logic [7:0]          lane_row,
  output logic [35:0]         lane_data,
  output logic                word_write,
  output logic [9:0]          word_address,
  output logic [31:0]         word_data,
  output logic [7:0]          row_overflow
);

  localparam int DEPTH = 4;

  // ROW STATE
  // Each row keeps the stamp of the event that last touched it and its hit count.
  // A row whose stamp is not the current one holds no hit of this event. Idle
  // cycles refresh every row to the current stamp, so an old stamp can never
  // come round again before the row is refreshed. The sweep after reset takes
  // 256 cycles and ends well inside the store's own reset clear.
  typedef struct packed {
    logic [2:0] stamp;
    logic [2:0] count;
  } row_state_t;

  (* ram_style = "distributed" *)
  row_state_t row_state [256];
  logic [2:0] stamp;
  logic [7:0] refresh_row;
  logic       sweep;        // first pass after reset writes every row

  logic               hit_q_valid;
  tsf_pkg::list_hit_t hit_q;
  logic [7:0]         state_row;

  always_ff @(posedge clk) begin
    hit_q_valid <= hit_valid && !rst;
    hit_q       <= hit;
    state_row   <= hit_valid ? hit.row : refresh_row;
  end

  // Stage A reads the row state and decodes its count, stage B updates it and
  // writes the lists. A row written by B is forwarded to A in the same cycle,
  // so hits of one row can come back to back. The stamp compare sits in stage
  // A on purpose: a plain register after the read would be merged into the
  // RAM as a synchronous read port and the read would move into stage B.
  row_state_t state_read;
  logic       forward;
  logic       b_valid;
  logic       b_refresh;
  logic [7:0] b_row;
  logic [2:0] b_count;
  logic       b_stale;
  tsf_pkg::list_hit_t b_hit;
  logic       listed;
  logic       state_write;
  row_state_t state_new;

  assign state_read = row_state[state_row];

  always_comb begin
    listed      = b_valid && b_count < 3'(DEPTH);
    state_write = listed || (b_refresh && (sweep || b_stale));
    state_new   = '{stamp: stamp, count: listed ? b_count + 3'd1 : 3'd0};
    forward     = state_write && b_row == state_row;
  end

  always_ff @(posedge clk) begin
    b_valid   <= hit_q_valid;
    b_refresh <= !hit_q_valid && !rst;
    b_row     <= state_row;
    b_hit     <= hit_q;
    b_stale   <= !forward && state_read.stamp != stamp;
    if (forward)
      b_count <= state_new.count;
    else
      b_count <= (state_read.stamp == stamp) ? state_read.count : 3'd0;
    if (state_write)
      row_state[b_row] <= state_new;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp       <= '0;
      refresh_row <= '0;
      sweep       <= 1'b1;
    end else begin
      if (!hit_valid && refresh_row == 8'hFF)
        sweep <= 1'b0;
      if (event_start)
        stamp <= stamp + 3'd1;
      if (!hit_valid)
        refresh_row <= refresh_row + 8'd1;
    end
  end

  // LIST WRITES
  // The new hit goes into lane `count` and every later lane is marked empty,
  // so a row written in this event never shows an older event's lanes.
  always_comb begin
    lane_write   = listed;
    lane_row     = b_row;
    lane_enable  = 4'b1111 << b_count[1:0];
    lane_data    = '0;
    for (int lane = 0; lane < DEPTH; lane++)
      if (lane == int'(b_count))
        lane_data[lane*9 +: 9] = {1'b0, 1'b1, b_hit.bin};
    word_write   = listed;
    word_address = {b_row, b_count[1:0]};
    word_data    = b_hit.word;
  end

  // OVERFLOW COUNT
  always_ff @(posedge clk) begin
    if (rst || event_start)
      row_overflow <= '0;
    else if (b_valid && !listed && row_overflow != 8'hFF)
      row_overflow <= row_overflow + 8'd1;
  end

endmodule
