// r-z projection of one layer-2 hit onto the band rows of layer 1 or 3.
module projection #(
  parameter int SECTOR = 0,
  parameter int NROW   = 8
) (
  input  logic                          clk,
  input  logic                          ce,
  input  logic [11:0]                   z,          // layer-2 hit, raw
  input  logic [11:0]                   phi,
  input  logic [17:0]                   rho,
  input  logic [7:0]                    half_width, // W_L
  input  logic [7:0]                    margin,     // M_L
  output logic signed [12:0]            base,
  output logic [7:0]                    row_addr [NROW],
  output logic [NROW-1:0]               row_ok,
  output logic [NROW-1:0]               rowset [tsf_pkg::NZ0],
  output engine_pkg::window_t           window,
  output logic                          clip
);

  import tsf_pkg::*;
  import engine_pkg::*;

  localparam int NEDGE      = NZ0 + 1;
  localparam int WINDOW_BIN = 40 + 80 * SECTOR;

  function automatic logic signed [13:0] edge_z(int k);
    return 14'(-16 * NZ0 + 32 * k);
  endfunction

  // INPUT
  logic [11:0]        q0_z;
  logic [17:0]        q0_rho;
  logic [11:0]        q0_phi;

  always_ff @(posedge clk)
    if (ce) begin
      q0_z   <= z;
      q0_rho <= rho;
      q0_phi <= phi;
    end

  // DISTANCE TO EACH EDGE, WINDOW START
  logic signed [13:0] q1_x [NEDGE];
  logic [16:0]        q1_rho_low [NEDGE];   // one copy beside each multiplier
  logic               q1_rho_top;
  logic               q1_rising;
  logic signed [10:0] q1_start;
  logic signed [12:0] phi_low;

  assign phi_low = $signed({1'b0, q0_phi}) - $signed({5'b0, half_width});

  always_ff @(posedge clk)
    if (ce) begin
      for (int k = 0; k < NEDGE; k++) q1_x[k] <= $signed({2'b0, q0_z}) - (14'sd1920 + edge_z(k));
      q1_rho_top <= q0_rho[17];
      q1_rising  <= q0_rho <= 18'd65536;
      q1_start   <= 11'(phi_low >>> 3) - 11'(WINDOW_BIN);
    end

  // WINDOW CHUNKS
  window_t            window_next;
  logic signed [6:0]  first_chunk, even_chunk, odd_chunk;

  function automatic logic in_row(logic signed [6:0] chunk);
    return chunk >= 0 && chunk <= 7;
  endfunction

  always_comb begin
    window_next            = '0;
    window_next.start      = q1_start;
    window_next.shift      = q1_start[3:0];
    first_chunk            = 7'(q1_start >>> 4);
    window_next.odd_first  = first_chunk[0];
    even_chunk             = first_chunk + 7'(first_chunk[0]);
    odd_chunk              = first_chunk + 7'(!first_chunk[0]);
    window_next.even_word  = even_chunk[2:1];
    window_next.odd_word   = odd_chunk[2:1];
    window_next.port_ok[0] = in_row(even_chunk);
    window_next.port_ok[1] = in_row(even_chunk + 7'sd2);
    window_next.port_ok[2] = in_row(odd_chunk);
    window_next.port_ok[3] = in_row(odd_chunk + 7'sd2);
  end

  // The ratio feeds all eleven multipliers, which sit apart in the
  // multiplier row, so each gets its own kept copy of the register.
  for (genvar k = 0; k < NEDGE; k++) begin : g_ratio
    (* keep *) always_ff @(posedge clk) if (ce) q1_rho_low[k] <= q0_rho[16:0];
  end

  // PRODUCTS
  // Bit 17 of the ratio is added as 2x after the shift, which keeps every
  // product inside one 18 x 18 multiplier and is exact for any table value.
  logic signed [31:0] q2_product [NEDGE];
  logic signed [14:0] q2_top [NEDGE];
  logic               q2_rising;
  window_t            q2_window;

  always_ff @(posedge clk)
    if (ce) begin
      for (int k = 0; k < NEDGE; k++) begin
        q2_product[k] <= q1_x[k] * $signed({1'b0, q1_rho_low[k]});
        q2_top[k]     <= q1_rho_top ? 15'(q1_x[k]) <<< 1 : 15'sd0;
      end
      q2_rising <= q1_rising;
      q2_window <= window_next;
    end

  // ROWS OF THE WIDENED EDGES
  // The edge offset, the half-row bias and the margin are folded into one
  // constant per edge, and the two right shifts into one, which gives the
  // same integer because the inner shift only drops whole low bits.
  logic signed [17:0] edge_low [NEDGE];
  logic signed [17:0] edge_high [NEDGE];

  always_comb
    for (int k = 0; k < NEDGE; k++) begin
      edge_low[k]  = 18'(edge_z(k)) + 18'sd1920 - $signed({10'b0, margin});
      edge_high[k] = 18'(edge_z(k)) + 18'sd1920 + $signed({10'b0, margin});
    end

  logic signed [12:0] q3_low [NEDGE];
  logic signed [12:0] q3_high [NEDGE];
  logic               q3_rising;
  window_t            q3_window;

  always_ff @(posedge clk)
    if (ce) begin
      for (int k = 0; k < NEDGE; k++) begin
        logic signed [17:0] edge_row;
        edge_row   = 18'(q2_product[k] >>> 16) + 18'(q2_top[k]);
        q3_low[k]  <= 13'((edge_row + edge_low[k]) >>> 4);
        q3_high[k] <= 13'((edge_row + edge_high[k]) >>> 4);
      end
      q3_rising <= q2_rising;
      q3_window <= q2_window;
    end

  // BIN ROW RANGES AND BAND BASE
  // The projections are monotonic in the edge index, rising when the ratio
  // is at most 1.0 and falling otherwise, so every minimum and maximum is
  // taken at one end of the pair or of the band.
  logic signed [12:0] q4_low [NZ0];
  logic signed [12:0] q4_high [NZ0];
  logic signed [12:0] q4_base, q4_top;
  window_t            q4_window;

  always_ff @(posedge clk)
    if (ce) begin
      for (int k = 0; k < NZ0; k++) begin
        q4_low[k]  <= q3_rising ? q3_low[k] : q3_low[k+1];
        q4_high[k] <= q3_rising ? q3_high[k+1] : q3_high[k];
      end
      q4_base   <= q3_rising ? q3_low[0] : q3_low[NZ0];
      q4_top    <= q3_rising ? q3_high[NZ0] : q3_high[0];
      q4_window <= q3_window;
    end

  // BIN ROWS RELATIVE TO THE BASE
  // A row set is an interval of copies and is kept as two offsets from the
  // base, saturated at 31, which covers every band up to 31 copies.
  logic signed [12:0] q5_base;
  logic signed [12:0] q5_row [NROW];
  logic [4:0]         q5_first [NZ0];
  logic [4:0]         q5_last [NZ0];
  logic               q5_clip;
  window_t            q5_window;

  function automatic logic [4:0] saturate(logic signed [12:0] offset);
    return offset[12:5] != 0 ? 5'd31 : offset[4:0];
  endfunction

  always_ff @(posedge clk)
    if (ce) begin
      for (int k = 0; k < NZ0; k++) begin
        q5_first[k] <= saturate(q4_low[k] - q4_base);
        q5_last[k]  <= saturate(q4_high[k] - q4_base);
      end
      for (int i = 0; i < NROW; i++) q5_row[i] <= q4_base + 13'(i);
      q5_clip   <= q4_top - q4_base > 13'(NROW - 1);
      q5_base   <= q4_base;
      q5_window <= q4_window;
    end

  // ROW SETS AND COPY ROWS
  always_ff @(posedge clk)
    if (ce) begin
      for (int i = 0; i < NROW; i++) begin
        row_addr[i] <= q5_row[i][7:0];
        row_ok[i]   <= !q5_row[i][12] && q5_row[i][11:8] == 4'h0 && q5_row[i][7:4] != 4'hF;
        for (int k = 0; k < NZ0; k++)
          rowset[k][i] <= q5_first[k] <= 5'(i) && 5'(i) <= q5_last[k];
      end
      base   <= q5_base;
      clip   <= q5_clip;
      window <= q5_window;
    end

endmodule
