// Round trip of one lane through the ODDRX2F, DELAYF and IDDRX1F models, for Icarus and Verilator.
`timescale 1ps/1ps
module tb_models;

  // CLOCKS
  reg eclk = 1'b0;
  reg sclk = 1'b0;
  always #2083 eclk = ~eclk;
  always @(posedge eclk) sclk <= ~sclk;

  // TRANSMITTER
  reg  [3:0] nibble = 4'd0;
  wire       data_out, clock_out;

  always @(posedge sclk) nibble <= nibble * 4'd5 + 4'd3;

  ODDRX2F u_data  (.SCLK(sclk), .ECLK(eclk), .RST(1'b0), .D0(nibble[3]), .D1(nibble[2]), .D2(nibble[1]), .D3(nibble[0]), .Q(data_out));
  ODDRX2F u_clock (.SCLK(sclk), .ECLK(eclk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(clock_out));

  // RECEIVER
  // The forwarded clock is edge aligned, so 40 taps of 25 ps put the sample near the bit centre.
  reg  loadn = 1'b0;
  reg  move  = 1'b0;
  wire delayed, rise, fall;

  DELAYF  u_delay (.A(data_out), .LOADN(loadn), .MOVE(move), .DIRECTION(1'b0), .Z(delayed), .CFLAG());
  IDDRX1F u_iddr  (.D(delayed), .SCLK(clock_out), .RST(1'b0), .Q0(rise), .Q1(fall));

  // CHECK
  // Both bit streams are kept as 64-bit histories and compared at every alignment offset.
  reg [63:0] sent = 64'd0;
  reg [63:0] seen = 64'd0;
  integer    cycles = 0;
  integer    best = 0;
  integer    offset, agree, i;

  always @(posedge sclk) sent <= {sent[59:0], nibble};
  // +break_order swaps the two bits of every pair, which the check must catch
  reg swap = 1'b0;
  initial swap = $test$plusargs("break_order");
  always @(posedge clock_out) seen <= swap ? {seen[61:0], fall, rise} : {seen[61:0], rise, fall};

  initial begin
    #10000 loadn = 1'b1;
    for (i = 0; i < 40; i = i + 1) begin
      #1000 move = 1'b1;
      #1000 move = 1'b0;
    end
    #400000;
    for (offset = 0; offset < 16; offset = offset + 1) begin
      agree = 0;
      for (i = 0; i < 32; i = i + 1)
        if (seen[i] == sent[i + offset]) agree = agree + 1;
      if (agree > best) best = agree;
    end
    if (best == 32) $display("1 passed, 0 failed");
    else begin
      $display("FAIL best alignment agree %0d of 32 bits", best);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
