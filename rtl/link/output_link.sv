// Output link serializer: one 12-bit symbol per core cycle on three pairs and a forwarded clock.
module output_link (
  input  logic        clk_core,     // SCLK of the gearboxes
  input  logic        eclk,         // 240 MHz edge clock, phase locked to clk_core
  input  logic        rst_core,
  input  logic [11:0] symbol,
  output logic [2:0]  lane,
  output logic        lane_clock
);

  import tsf_pkg::*;

  logic [11:0] symbol_q;

  always_ff @(posedge clk_core)
    symbol_q <= rst_core ? IDLE_SYMBOL : symbol;

  // The gearboxes are never reset, so the link goes on sending its clock and idle symbols through
  // a core reset. CLKDIVF is never reset either, so SCLK keeps its one phase against ECLK.

  // DATA PAIRS
  for (genvar i = 0; i < 3; i++) begin : g_lane
    ODDRX2F u_oddr (
      .SCLK(clk_core), .ECLK(eclk), .RST(1'b0),
      .D0(symbol_q[4*i+3]), .D1(symbol_q[4*i+2]), .D2(symbol_q[4*i+1]), .D3(symbol_q[4*i]),
      .Q(lane[i])
    );
  end

  // FORWARDED CLOCK
  ODDRX2F u_clock (
    .SCLK(clk_core), .ECLK(eclk), .RST(1'b0),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(lane_clock)
  );

endmodule
