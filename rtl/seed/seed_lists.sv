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

  row_state_t row_state [256];
  logic [2:0] stamp;
  logic [7:0] refresh_row;
  logic       sweep;        // first pass after reset writes every row

  logic               hit_q_valid;
  tsf_pkg::list_hit_t hit_q;

  always_ff @(posedge clk) begin
    hit_q_valid <= hit_valid && !rst;
    hit_q       <= hit;
  end

  logic [7:0] state_row;
  row_state_t state_read;
  logic [2:0] count;
  logic       listed;

  assign state_row  = hit_q_valid ? hit_q.row : refresh_row;
  assign state_read = row_state[state_row];
  assign count      = (state_read.stamp == stamp) ? state_read.count : 3'd0;
  assign listed     = hit_q_valid && count < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (hit_q_valid) begin
      if (listed)
        row_state[state_row] <= '{stamp: stamp, count: count + 3'd1};
    end else if (sweep || state_read.stamp != stamp) begin
      row_state[state_row] <= '{stamp: stamp, count: 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp       <= '0;
      refresh_row <= '0;
      sweep       <= 1'b1;
    end else begin
      if (!hit_q_valid && refresh_row == 8'hFF)
        sweep <= 1'b0;
      if (event_start)
        stamp <= stamp + 3'd1;
      if (!hit_q_valid)
        refresh_row <= refresh_row + 8'd1;
    end
  end

  // LIST WRITES
  // The new hit goes into lane `count` and every later lane is marked empty,
  // so a row written in this event never shows an older event's lanes.
  always_comb begin
    lane_write   = listed;
    lane_row     = hit_q.row;
    lane_enable  = 4'b1111 << count[1:0];
    lane_data    = '0;
    for (int lane = 0; lane < DEPTH; lane++)
      if (lane == int'(count))
        lane_data[lane*9 +: 9] = {1'b0, 1'b1, hit_q.bin};
    word_write   = listed;
    word_address = {hit_q.row, count[1:0]};
    word_data    = hit_q.word;
  end

  // OVERFLOW COUNT
  always_ff @(posedge clk) begin
    if (rst || event_start)
      row_overflow <= '0;
    else if (hit_q_valid && !listed && row_overflow != 8'hFF)
      row_overflow <= row_overflow + 8'd1;
  end

endmodule
