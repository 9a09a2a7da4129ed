// Floorplan stand-in: four small engines and a host counter under the hierarchy names of the top.
module engine(input clk, input [15:0] a, output reg [15:0] q);
  reg [15:0] acc [0:7];
  integer i;
  always @(posedge clk) begin
    acc[0] <= acc[0] + a;
    for (i = 1; i < 8; i = i + 1) acc[i] <= acc[i] ^ (acc[i-1] + (a * i));
    q <= acc[7];
  end
endmodule
module core(input clk, input [15:0] a, output [63:0] q);
  genvar s;
  for (s = 0; s < 4; s = s + 1) begin : g_sector
    engine u_engine(.clk(clk), .a(a ^ s), .q(q[16*s +: 16]));
  end
endmodule
module host(input clk, input [15:0] a, output reg [15:0] q);
  always @(posedge clk) q <= q + a;
endmodule
module top(input clk, input [15:0] a, output [15:0] q);
  wire [63:0] cq; wire [15:0] hq;
  core u_core(.clk(clk), .a(a), .q(cq));
  host u_host(.clk(clk), .a(a), .q(hq));
  assign q = cq[15:0] ^ cq[31:16] ^ cq[47:32] ^ cq[63:48] ^ hq;
endmodule
