// Frequency check of one clock against the 125 MHz system clock.
module clock_monitor #(
  parameter int MHZ         = 125,
  parameter int WINDOW_LOG2 = 10     // system cycles per measurement
) (
  input  logic        clk_watched,
  input  logic        clk_sys,
  input  logic        rst_sys,
  output logic        present,
  output logic [15:0] toggles        // last window's count, eight watched cycles each
);

  localparam int EXPECTED  = MHZ * (1 << WINDOW_LOG2) / (125 * 8);
  localparam int TOLERANCE = EXPECTED / 16 + 2;

  // WATCHED DOMAIN
  // A power-up value instead of a reset, because the watched clock runs while everything else may be in reset.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_watched)
    divider <= divider + 1'b1;

  // SYSTEM DOMAIN
  logic                   divided;
  logic                   divided_last;
  logic [WINDOW_LOG2-1:0] timer;
  logic [15:0]            count;
  logic [15:0]            count_next;

  sync2 u_sync (.clk(clk_sys), .rst(rst_sys), .d(divider[3]), .q(divided));

  assign count_next = count + 16'(divided != divided_last);

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      divided_last <= 1'b0;
      timer        <= '0;
      count        <= '0;
      toggles      <= '0;
      present      <= 1'b0;
    end else begin
      divided_last <= divided;
      timer        <= timer + 1'b1;
      if (&timer) begin
        toggles <= count_next;
        present <= count_next >= 16'(EXPECTED - TOLERANCE) && count_next <= 16'(EXPECTED + TOLERANCE);
        count   <= '0;
      end else
        count <= count_next;
    end

endmodule
