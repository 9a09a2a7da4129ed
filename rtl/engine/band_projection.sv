// Band base, row sets and window of one layer for one layer-2 hit.
module band_projection #(
  parameter int SECTOR = 0,
  parameter int NROW   = 8,
  parameter int LAYER  = 1
) (
  input  logic                          clk,
  input  logic                          ce,
  input  logic [11:0]                   z,          // layer-2 hit, raw
  input  logic [11:0]                   phi,
  input  logic [17:0]                   rho,
  input  logic [7:0]                    half_width, // W_L
  input  logic [7:0]                    margin,     // M_L
  output logic signed [8:0]             base,       // low 9 bits of the band base
  output logic [7:0]                    row_addr [NROW],
  output logic [NROW-1:0]               row_ok,
  output logic [NROW-1:0]               rowset [tsf_pkg::NZ0],
  output engine_pkg::window_t           window,
  output logic                          clip        // one cycle after the other outputs
);

  import tsf_pkg::*;
  import engine_pkg::*;

  localparam int NEDGE      = NZ0 + 1;
  localparam int WINDOW_BIN = 40 + 80 * SECTOR;

  // Copies wired for each z0 bin
  function automatic logic [NROW-1:0] envelope(logic [3:0] k);
    if (LAYER == 1) return NROW'(tsf_tables_pkg::ENVELOPE1[k]);
    return NROW'(tsf_tables_pkg::ENVELOPE3[k]);
  endfunction

  // INPUT
  // The list RAM output is slow, so it is registered before any logic.
  logic [11:0] q0_z, q0_phi;
  logic [17:0] q0_rho;

  always_ff @(posedge clk)
    if (ce) begin
      q0_z   <= z;
      q0_phi <= phi;
      q0_rho <= rho;
    end

  // DISTANCE TO EACH EDGE
  // The ratio is taken less one, so that zp = zc + (x * (rho - 1)) >>> 16
  // with x = zc - e, and the edge offsets drop out of the row arithmetic.
  // rho - 65536 fits the 18-bit signed multiplier input for every ratio
  // below 3.0, which covers every table that the generator accepts.
  logic signed [13:0] q1_x [NEDGE];
  logic signed [17:0] q1_ratio;
  logic signed [12:0] q1_low, q1_high;      // z - M, z + M
  logic signed [10:0] q1_start;
  logic               q1_rising;

  always_ff @(posedge clk)
    if (ce) begin
      logic signed [12:0] phi_low;
      for (int e = 0; e < NEDGE; e++) q1_x[e] <= $signed({2'b0, q0_z}) - 14'(1920 - 16 * NZ0 + 32 * e);
      q1_ratio  <= $signed({q0_rho[17:16] - 2'd1, q0_rho[15:0]});
      q1_low    <= $signed({1'b0, q0_z}) - $signed({5'b0, margin});
      q1_high   <= $signed({1'b0, q0_z}) + $signed({5'b0, margin});
      phi_low    = $signed({1'b0, q0_phi}) - $signed({5'b0, half_width});
      q1_start  <= 11'(phi_low >>> 3) - 11'(WINDOW_BIN);
      q1_rising <= q0_rho <= 18'd65536;
    end

  // PRODUCTS
  logic signed [13:0] q2_product [NEDGE];
  logic signed [12:0] q2_low, q2_high;
  logic signed [10:0] q2_start;
  logic               q2_rising;

  always_ff @(posedge clk)
    if (ce) begin
      for (int e = 0; e < NEDGE; e++) begin
        logic signed [31:0] product;
        product       = q1_x[e] * q1_ratio;
        q2_product[e] <= 14'(product >>> 16);
      end
      q2_low    <= q1_low;
      q2_high   <= q1_high;
      q2_start  <= q1_start;
      q2_rising <= q1_rising;
    end

  // EDGE ROWS AND WINDOW CHUNKS
  logic signed [10:0] q3_row_low [NEDGE];
  logic signed [10:0] q3_row_high [NEDGE];
  logic               q3_rising;
  window_t            q3_window;

  function automatic logic in_row(logic signed [6:0] chunk);
    return chunk >= 0 && chunk <= 7;
  endfunction

  always_ff @(posedge clk)
    if (ce) begin
      logic signed [6:0] first_chunk, even_chunk, odd_chunk;
      for (int e = 0; e < NEDGE; e++) begin
        q3_row_low[e]  <= 11'((15'(q2_product[e]) + 15'(q2_low)) >>> 4);
        q3_row_high[e] <= 11'((15'(q2_product[e]) + 15'(q2_high)) >>> 4);
      end
      q3_rising <= q2_rising;

      first_chunk          = 7'(q2_start >>> 4);
      even_chunk           = first_chunk + 7'(first_chunk[0]);
      odd_chunk            = first_chunk + 7'(!first_chunk[0]);
      q3_window.start      <= q2_start;
      q3_window.shift      <= q2_start[3:0];
      q3_window.odd_first  <= first_chunk[0];
      q3_window.even_word  <= even_chunk[2:1];
      q3_window.odd_word   <= odd_chunk[2:1];
      q3_window.port_ok[0] <= in_row(even_chunk);
      q3_window.port_ok[1] <= in_row(even_chunk + 7'sd2);
      q3_window.port_ok[2] <= in_row(odd_chunk);
      q3_window.port_ok[3] <= in_row(odd_chunk + 7'sd2);
    end

  // BASE, ROW SETS AND COPY ROWS
  // Rows are monotonic in the edge index, rising when the ratio is at most
  // 1.0, so the base and every bin range come from one end. Offsets from
  // the base are at most about 80 rows, so they are taken modulo 256.
  logic signed [10:0] band_base;
  logic [7:0]         first [NZ0];
  logic [7:0]         last [NZ0];
  logic [7:0]         top;

  always_comb begin
    band_base = q3_rising ? q3_row_low[0] : q3_row_low[NZ0];
    top = 8'(q3_rising ? q3_row_high[NZ0] : q3_row_high[0]) - 8'(band_base);
    for (int k = 0; k < NZ0; k++) begin
      first[k] = 8'(q3_rising ? q3_row_low[k] : q3_row_low[k+1]) - 8'(band_base);
      last[k]  = 8'(q3_rising ? q3_row_high[k+1] : q3_row_high[k]) - 8'(band_base);
    end
  end

  // Interval masks as shifted constants, which map to LUTs, not carry chains
  function automatic logic [NROW-1:0] from_mask(logic [7:0] offset);
    return offset[7:4] != 4'h0 ? '0 : NROW'(16'hFFFF << offset[3:0]);
  endfunction

  function automatic logic [NROW-1:0] to_mask(logic [7:0] offset);
    return offset[7:4] != 4'h0 ? '1 : NROW'(~(16'hFFFE << offset[3:0]));
  endfunction

  // The band clip is gathered from per-bin flags a cycle later, because
  // the OR over all bins made the slowest path of the projection.
  logic [NZ0:0] clip_part;

  always_ff @(posedge clk)
    if (ce) begin
      for (int k = 0; k < NZ0; k++) begin
        logic [NROW-1:0] full;
        full          = from_mask(first[k]) & to_mask(last[k]);
        rowset[k]    <= full & envelope(4'(k));
        clip_part[k] <= |(full & ~envelope(4'(k)));
      end
      clip_part[NZ0] <= top > 8'(NROW - 1);
      for (int i = 0; i < NROW; i++) begin
        logic signed [10:0] row;
        row         = band_base + 11'(i);
        row_addr[i] <= row[7:0];
        row_ok[i]   <= row[10:8] == 3'b000 && row[7:4] != 4'hF;    // 0 to 239
      end
      base   <= 9'(band_base);
      window <= q3_window;
      clip   <= |clip_part;
    end

endmodule
