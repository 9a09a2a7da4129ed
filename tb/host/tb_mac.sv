// MAC testbench: transmit looped back through the RGMII cells, and receive of injected faulty frames.
`timescale 1ns/1ps
module tb_mac;

  // CLOCKS
  logic clk_sys = 1'b0, clk_tx90 = 1'b0, clk_phy = 1'b0;
  logic rst_sys = 1'b1, rst_rx_loop = 1'b1, rst_rx_phy = 1'b1;
  logic phy_clock_on = 1'b1;

  always #4 clk_sys = !clk_sys;
  initial begin
    #2;
    forever #4 clk_tx90 = !clk_tx90;
  end
  // The injecting PHY runs 100 ppm slow, so the crossing sees the two clocks drift
  initial begin
    #1.3;
    forever #4.0004 if (phy_clock_on) clk_phy = !clk_phy;
  end

  // CRC
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  function automatic logic [31:0] fcs_of(input logic [7:0] bytes [$]);
    logic [31:0] c;
    c = '1;
    foreach (bytes[i]) c = crc_update(c, bytes[i]);
    return ~c;
  endfunction

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  // LOOPBACK CHAIN
  logic       frame_valid = 1'b0, frame_start, byte_take, byte_last;
  logic [7:0] byte_data;
  logic       tx_en;
  logic [7:0] tx_data;
  logic       rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       loop_dv, loop_er;
  logic [7:0] loop_data;

  mac_tx u_mac_tx (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .frame_valid(frame_valid), .frame_start(frame_start),
    .byte_take(byte_take), .byte_data(byte_data), .byte_last(byte_last), .tx_en(tx_en), .tx_data(tx_data)
  );

  rgmii_io u_io_loop (
    .rgmii_rxc(rgmii_txc), .rgmii_rx_ctl(rgmii_tx_ctl), .rgmii_rxd(rgmii_txd),
    .rx_dv(loop_dv), .rx_er(loop_er), .rx_data(loop_data),
    .clk_sys(clk_sys), .clk_tx90(clk_tx90), .tx_en(tx_en), .tx_data(tx_data),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

  logic       loop_write, loop_full, loop_valid;
  logic [9:0] loop_entry_in, loop_entry;

  mac_rx u_rx_loop (
    .clk_rx(rgmii_txc), .rst_rx(rst_rx_loop), .rx_dv(loop_dv), .rx_er(loop_er), .rx_data(loop_data),
    .fifo_write(loop_write), .fifo_entry(loop_entry_in), .fifo_full(loop_full)
  );

  async_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) u_fifo_loop (
    .wr_clk(rgmii_txc), .wr_rst(rst_rx_loop), .wr_en(loop_write), .wr_data(loop_entry_in),
    .wr_full(loop_full), .wr_level(), .wr_ready(),
    .rd_clk(clk_sys), .rd_rst(rst_sys), .rd_en(loop_valid), .rd_data(loop_entry), .rd_valid(loop_valid),
    .rd_peer_reset()
  );

  // INJECTION CHAIN
  logic       phy_rx_ctl = 1'b0;
  logic [3:0] phy_rxd = '0;
  logic       inject_dv, inject_er;
  logic [7:0] inject_data;
  logic       unused_txc, unused_ctl;
  logic [3:0] unused_txd;

  rgmii_io u_io_phy (
    .rgmii_rxc(clk_phy), .rgmii_rx_ctl(phy_rx_ctl), .rgmii_rxd(phy_rxd),
    .rx_dv(inject_dv), .rx_er(inject_er), .rx_data(inject_data),
    .clk_sys(clk_sys), .clk_tx90(clk_tx90), .tx_en(1'b0), .tx_data(8'h00),
    .rgmii_txc(unused_txc), .rgmii_tx_ctl(unused_ctl), .rgmii_txd(unused_txd)
  );

  logic       phy_write, phy_full, phy_valid;
  logic [9:0] phy_entry_in, phy_entry;

  mac_rx u_rx_phy (
    .clk_rx(clk_phy), .rst_rx(rst_rx_phy), .rx_dv(inject_dv), .rx_er(inject_er), .rx_data(inject_data),
    .fifo_write(phy_write), .fifo_entry(phy_entry_in), .fifo_full(phy_full)
  );

  async_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) u_fifo_phy (
    .wr_clk(clk_phy), .wr_rst(rst_rx_phy), .wr_en(phy_write), .wr_data(phy_entry_in),
    .wr_full(phy_full), .wr_level(), .wr_ready(),
    .rd_clk(clk_sys), .rd_rst(rst_sys), .rd_en(phy_valid), .rd_data(phy_entry), .rd_valid(phy_valid),
    .rd_peer_reset()
  );

  // FRAME SOURCE
  logic [7:0] source [$];
  int         source_index;

  always @(posedge clk_sys)
    if (frame_start) begin
      frame_valid  <= 1'b0;
      source_index <= 1;
      byte_data    <= source[0];
      byte_last    <= source.size() == 1;
    end else if (byte_take) begin
      byte_data    <= source_index < source.size() ? source[source_index] : 8'hXX;
      byte_last    <= source_index == source.size() - 1;
      source_index <= source_index + 1;
    end

  // RECEIVED FRAMES
  // A first entry starts a frame, an end entry closes it. A frame cut without its end is dropped.
  typedef struct {
    logic [7:0] bytes [$];
    int         code;
  } received_t;

  received_t loop_frames [$], phy_frames [$];
  logic [7:0] loop_partial [$], phy_partial [$];
  logic       loop_open = 1'b0, phy_open = 1'b0;

  always @(posedge clk_sys) begin
    if (loop_valid) begin
      if (loop_entry[8]) begin
        if (loop_open) loop_frames.push_back('{bytes: loop_partial, code: int'(loop_entry[1:0])});
        loop_open = 1'b0;
      end else begin
        if (loop_entry[9]) begin
          loop_partial.delete();
          loop_open = 1'b1;
        end
        if (loop_open) loop_partial.push_back(loop_entry[7:0]);
      end
    end
    if (phy_valid) begin
      if (phy_entry[8]) begin
        if (phy_open) phy_frames.push_back('{bytes: phy_partial, code: int'(phy_entry[1:0])});
        phy_open = 1'b0;
      end else begin
        if (phy_entry[9]) begin
          phy_partial.delete();
          phy_open = 1'b1;
        end
        if (phy_open) phy_partial.push_back(phy_entry[7:0]);
      end
    end
  end

  // TRANSMIT PIN DECODER
  // Takes each byte at the pins on the forwarded clock, low nibble on the rising edge.
  logic [7:0] wire_bytes [$];
  logic [7:0] wire_frames [$][$];
  logic [3:0] low_nibble;
  logic       ctl_rise, in_wire_frame = 1'b0;
  int         gap_cycles = 100, short_gaps = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    ctl_rise   = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc)
    if (ctl_rise) begin
      if (!in_wire_frame && gap_cycles < 12) short_gaps++;
      in_wire_frame = 1'b1;
      wire_bytes.push_back({rgmii_txd, low_nibble});
      gap_cycles = 0;
    end else begin
      if (in_wire_frame) wire_frames.push_back(wire_bytes);
      wire_bytes.delete();
      in_wire_frame = 1'b0;
      gap_cycles++;
    end

  // INJECTING PHY
  // Sends preamble, SFD and the given bytes, with RX_ER raised on one byte when asked.
  task automatic inject(input logic [7:0] bytes [$], input int error_at = -1);
    logic [7:0] all [$];
    all = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (bytes[i]) all.push_back(bytes[i]);
    foreach (all[i]) begin
      @(negedge clk_phy);
      #0.5;
      // Data changes at the falling edge and is centred on the rising one, as with the PHY delay on
      phy_rx_ctl = 1'b1;
      phy_rxd    = all[i][3:0];
      @(posedge clk_phy);
      #0.5;
      phy_rx_ctl = (error_at >= 0 && i - 8 == error_at) ? 1'b0 : 1'b1;
      phy_rxd    = all[i][7:4];
    end
    @(negedge clk_phy);
    #0.5;
    phy_rx_ctl = 1'b0;
    phy_rxd    = '0;
    repeat (12) @(negedge clk_phy);
  endtask

  function automatic void make_frame(ref logic [7:0] bytes [$], input int length, input int seed);
    bytes.delete();
    for (int i = 0; i < length; i++)
      bytes.push_back(8'((i * 37 + seed * 101 + (i >> 3)) & 8'hFF));
  endfunction

  function automatic void with_fcs(ref logic [7:0] bytes [$]);
    logic [31:0] fcs;
    fcs = fcs_of(bytes);
    for (int i = 0; i < 4; i++) bytes.push_back(fcs[8*i +: 8]);
  endfunction

  // LOOPBACK CASES
  task automatic send_loop(input int length, input int seed);
    make_frame(source, length, seed);
    @(posedge clk_sys);
    frame_valid = 1'b1;
    @(posedge clk_sys);
    wait (!frame_valid);
    repeat (length + 40) @(posedge clk_sys);
  endtask

  int loop_lengths [$] = '{1, 20, 42, 59, 60, 61, 100, 511, 1514};

  task automatic check_loop();
    logic [7:0] expected [$];
    if (loop_frames.size() != loop_lengths.size())
      fail($sformatf("loopback: %0d frames received for %0d sent", loop_frames.size(), loop_lengths.size()));
    if (wire_frames.size() != loop_lengths.size())
      fail($sformatf("loopback: %0d frames at the pins for %0d sent", wire_frames.size(), loop_lengths.size()));
    foreach (loop_lengths[k]) begin
      make_frame(expected, loop_lengths[k], k);
      while (expected.size() < 60) expected.push_back(8'h00);
      with_fcs(expected);
      if (k < wire_frames.size()) begin
        logic [7:0] pin [$];
        pin = wire_frames[k];
        if (pin.size() != expected.size() + 8)
          fail($sformatf("loopback frame %0d: %0d bytes at the pins, expected %0d", k, pin.size(), expected.size() + 8));
        else begin
          for (int i = 0; i < 7; i++)
            if (pin[i] != 8'h55) fail($sformatf("loopback frame %0d: preamble byte %0d is %h", k, i, pin[i]));
          if (pin[7] != 8'hD5) fail($sformatf("loopback frame %0d: SFD is %h", k, pin[7]));
          foreach (expected[i])
            if (pin[i + 8] !== expected[i]) begin
              fail($sformatf("loopback frame %0d: pin byte %0d is %h, expected %h", k, i, pin[i + 8], expected[i]));
              break;
            end
        end
      end
      if (k < loop_frames.size()) begin
        if (loop_frames[k].code != 0)
          fail($sformatf("loopback frame %0d: end code %0d", k, loop_frames[k].code));
        if (loop_frames[k].bytes != expected)
          fail($sformatf("loopback frame %0d: %0d bytes received differ from the %0d sent",
                         k, loop_frames[k].bytes.size(), expected.size()));
      end
    end
    if (short_gaps != 0)
      fail($sformatf("loopback: %0d gaps shorter than 12 byte times", short_gaps));
  endtask

  // INJECTED CASES
  typedef struct {
    string name;
    int    length;      // bytes before the FCS
    int    flip;        // byte whose bit 0 is flipped after the FCS is computed, or -1
    int    error_at;    // byte with RX_ER, or -1
    int    code;        // expected end code
  } injected_t;

  injected_t injected [$] = '{
    '{"good 64",           60, -1, -1, 0},
    '{"good 1518",       1514, -1, -1, 0},
    '{"FCS error",        200, 17, -1, 1},
    '{"FCS error in FCS",  60, 62, -1, 1},
    '{"short 60",          56, -1, -1, 2},
    '{"short 20",          16, -1, -1, 2},
    '{"long 1523",       1519, -1, -1, 2},
    '{"receive error",    100, -1, 40, 3},
    '{"good after errors", 80, -1, -1, 0}
  };

  task automatic run_injected();
    logic [7:0] bytes [$];
    foreach (injected[k]) begin
      make_frame(bytes, injected[k].length, k + 50);
      with_fcs(bytes);
      if (injected[k].flip >= 0) bytes[injected[k].flip] ^= 8'h01;
      inject(bytes, injected[k].error_at);
    end
  endtask

  task automatic check_injected(input int first);
    logic [7:0] bytes [$];
    if (phy_frames.size() != first + injected.size())
      fail($sformatf("injected: %0d frames received, expected %0d", phy_frames.size(), first + injected.size()));
    foreach (injected[k]) begin
      if (first + k >= phy_frames.size()) break;
      make_frame(bytes, injected[k].length, k + 50);
      with_fcs(bytes);
      if (injected[k].flip >= 0) bytes[injected[k].flip] ^= 8'h01;
      if (phy_frames[first + k].code != injected[k].code)
        fail($sformatf("injected %s: end code %0d, expected %0d", injected[k].name,
                       phy_frames[first + k].code, injected[k].code));
      if (injected[k].error_at < 0 && phy_frames[first + k].bytes != bytes)
        fail($sformatf("injected %s: bytes differ", injected[k].name));
    end
  endtask

  // RECEIVE CLOCK LOSS
  // The clock stops inside a frame and the receive domain is reset. The cut frame must never be
  // delivered, and the next frame must arrive whole.
  task automatic clock_loss();
    logic [7:0] bytes [$];
    make_frame(bytes, 300, 7);
    with_fcs(bytes);
    fork
      inject(bytes);
      begin
        repeat (150) @(posedge clk_phy);
        phy_clock_on = 1'b0;
      end
    join_any
    disable fork;
    phy_rx_ctl = 1'b0;
    rst_rx_phy = 1'b1;
    #2000;
    phy_clock_on = 1'b1;
    repeat (5) @(posedge clk_phy);
    rst_rx_phy = 1'b0;
    repeat (40) @(posedge clk_phy);
    make_frame(bytes, 70, 8);
    with_fcs(bytes);
    inject(bytes);
    repeat (100) @(posedge clk_sys);
  endtask

  // RUN
  initial begin
    int before_loss;
    logic [7:0] bytes [$];

    repeat (10) @(posedge clk_sys);
    rst_sys     = 1'b0;
    rst_rx_loop = 1'b0;
    rst_rx_phy  = 1'b0;
    repeat (20) @(posedge clk_sys);

    fork
      foreach (loop_lengths[k]) send_loop(loop_lengths[k], k);
      run_injected();
    join
    repeat (200) @(posedge clk_sys);
    check_loop();
    check_injected(0);

    before_loss = phy_frames.size();
    clock_loss();
    if (phy_frames.size() != before_loss + 1)
      fail($sformatf("clock loss: %0d frames delivered after the loss, expected 1", phy_frames.size() - before_loss));
    else begin
      make_frame(bytes, 70, 8);
      with_fcs(bytes);
      if (phy_frames[before_loss].code != 0 || phy_frames[before_loss].bytes != bytes)
        fail("clock loss: the frame after the loss is not received whole");
    end

    $display("tb_mac: %0d loopback frames, %0d injected frames, %0d errors",
             loop_frames.size(), phy_frames.size(), errors);
    if (errors == 0) $display("PASS tb_mac");
    else             $display("FAIL tb_mac");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_mac: time-out");
    $finish;
  end

endmodule
