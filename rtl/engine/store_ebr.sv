// One 1K x 18 true dual-port block RAM of the pattern store.
module store_ebr (
  input  logic        clk,
  input  logic        en_a,
  input  logic        we_a,
  input  logic [9:0]  addr_a,
  input  logic [17:0] wd_a,
  output logic [17:0] rd_a,
  input  logic        en_b,
  input  logic        we_b,
  input  logic [9:0]  addr_b,
  input  logic [17:0] wd_b,
  output logic [17:0] rd_b
);

  // Reads that meet a write of the other port in the same cycle are left
  // undefined, as in the block RAM, and the binner bypasses them.
  (* no_rw_check *) logic [17:0] mem [1024];

  logic collide_a, collide_b;

`ifdef SYNTHESIS
  assign collide_a = 1'b0;
  assign collide_b = 1'b0;
`else
  // A colliding read returns the inverted word in simulation, so a missing
  // bypass shows up as a mismatch instead of passing on simulator ordering.
  assign collide_a = !we_a && en_b && we_b && addr_a == addr_b;
  assign collide_b = !we_b && en_a && we_a && addr_a == addr_b;
`endif

  always_ff @(posedge clk)
    if (en_a) begin
      if (we_a) mem[addr_a] <= wd_a;
      rd_a <= collide_a ? ~mem[addr_a] : mem[addr_a];
    end

  always_ff @(posedge clk)
    if (en_b) begin
      if (we_b) mem[addr_b] <= wd_b;
      rd_b <= collide_b ? ~mem[addr_b] : mem[addr_b];
    end

endmodule
