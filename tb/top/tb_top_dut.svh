// DEVICE UNDER TEST
`ifdef ECHO_BOARD
  echo_board dut (
    .ref_clk   (ref_clk),
    .mark      (mark),
    .link_clk  (link_clk),
    .link_data (link_data),
    .out_clk   (out_clk),
    .out_data  (out_data)
  );
`else
  `DUT dut (
    .ref_clk   (ref_clk),
    .osc_clk   (osc_clk),
    .mark      (mark),
    .link_clk  (link_clk),
    .link_data (link_data),
    .out_clk   (out_clk),
    .out_data  (out_data)
  );
`endif
