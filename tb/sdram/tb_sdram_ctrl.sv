`timescale 1ns/1ps
// Controller testbench: initialization, refresh, random bursts against a shadow copy, streaming rates.
module tb_sdram_ctrl;

`ifdef PLANT_TRCD
  localparam real MODEL_T_RCD = 26.0;     // planted: a slower part than the controller assumes
`else
  localparam real MODEL_T_RCD = 18.0;
`endif
`ifdef PLANT_REFRESH
  localparam real MODEL_T_REFI = 7_812.5; // planted: a part that needs 8,192 refreshes in 64 ms
`else
  localparam real MODEL_T_REFI = 15_625.0;
`endif

  // Board delays: clock to pad plus flight out, flight plus input buffer back
`ifdef CORNER_SLOW
  localparam real OUT_DELAY = 5.5, IN_DELAY = 2.0;
`elsif CORNER_FAST
  localparam real OUT_DELAY = 3.5, IN_DELAY = 1.3;
`else
  localparam real OUT_DELAY = 4.5, IN_DELAY = 1.7;
`endif

  logic         clk = 0, rst = 1;
  logic         req_valid = 0, req_ready, req_write;
  logic [22:2]  req_address;
  logic [3:0]   req_mask;
  logic [127:0] req_data;
  logic [1:0]   req_tag = 0;
  logic         rd_valid, rd_last, ready;
  logic [31:0]  rd_data;
  logic [1:0]   rd_tag;

  always #4 clk = !clk;

  sdram_board #(.MODEL_T_RCD(MODEL_T_RCD), .MODEL_T_REFI(MODEL_T_REFI), .OUT_DELAY(OUT_DELAY), .IN_DELAY(IN_DELAY)) u_board (
    .clk(clk), .rst(rst), .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
    .req_address(req_address), .req_mask(req_mask), .req_data(req_data), .req_tag(req_tag),
    .rd_valid(rd_valid), .rd_data(rd_data), .rd_tag(rd_tag), .rd_last(rd_last), .ready(ready)
  );

  // SHADOW AND CHECKS
  bit [31:0] shadow [0:(1 << 23) - 1];
  bit        cut_valid = 0;           // a cut burst, whose words may hold either value
  bit [22:2] cut_address;
  bit [127:0] cut_data;
  int        failures = 0;
  int        checked = 0;

  // Expected read words in request order
  bit [22:0] expect_address [$];
  bit [1:0]  expect_tag [$];

  always @(posedge clk)
    if (rd_valid) begin
      if (expect_address.size() == 0) begin
        failures++;
        $display("FAIL: read word without a request");
      end else begin : compare
        bit [22:0] address;
        bit [1:0]  tag;
        address = expect_address.pop_front();
        tag = expect_tag.pop_front();
        checked++;
        if ((rd_data !== shadow[address] && !(cut_valid && address[22:2] == cut_address
                                              && rd_data === cut_data[32*address[1:0] +: 32]))
            || rd_tag !== tag) begin
          failures++;
          if (failures < 10)
            $display("FAIL: word %h read %h tag %0d, expected %h tag %0d", address, rd_data, rd_tag, shadow[address], tag);
        end
      end
    end

  task automatic burst(input bit write, input bit [22:2] address, input bit [3:0] mask, input bit [127:0] data);
    req_valid   <= 1;
    req_write   <= write;
    req_address <= address;
    req_mask    <= mask;
    req_data    <= data;
    req_tag     <= req_tag + 1'b1;
    @(posedge clk);
    while (!req_ready) @(posedge clk);
    for (int i = 0; i < 4; i++)
      if (write) begin
        if (mask[i]) shadow[{address, 2'(i)}] = data[32*i +: 32];
      end else begin
        expect_address.push_back({address, 2'(i)});
        expect_tag.push_back(req_tag);
      end
    req_valid <= 0;
  endtask

  function automatic bit [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // STREAM RATE
  // Bursts accepted while a request was always waiting, per cycle
  task automatic stream(input bit write, input int count, input bit [22:2] base, output real words_per_cycle);
    real t0;
    t0 = $realtime;
    for (int i = 0; i < count; i++)
      burst(write, base + 21'(i), 4'hF, random_data());
    words_per_cycle = (count * 4.0) / (($realtime - t0) / 8.0);
  endtask

  // SYSTEM RESET INSIDE A WRITE BURST
  // The reset rises with the write command at the controller outputs, so CKE falls at the SDRAM
  // inside the burst and the burst goes on when the power-up wait starts. Every word of it must then
  // read back as the old or the new value. The refresh stops until the power-up sequence ends, and
  // the model's reports of that are counted apart.
  int reinit_refresh_misses = 0;

  task automatic reset_in_burst();
    bit [22:2]  address = 21'h0C0000;
    bit [127:0] new_data = random_data();
    int         misses;

    burst(1, address, 4'hF, random_data());
    repeat (20) @(posedge clk);
    misses = u_board.u_memory.u_model.refresh_misses;

    req_valid   <= 1;
    req_write   <= 1;
    req_address <= address;
    req_mask    <= 4'hF;
    req_data    <= new_data;
    @(posedge clk);
    while (!req_ready) @(posedge clk);
    req_valid <= 0;
    cut_address = address;
    cut_data    = new_data;
    cut_valid   = 1;

    do @(posedge clk); while (!u_board.u_ctrl.start_write);
    rst <= 1;
    repeat (20) @(posedge clk);
    rst <= 0;

    // The whole power-up sequence again, with its wait counted from the release
    u_board.u_memory.u_model.start_time = $realtime;
    @(posedge clk);
    wait (ready);
    if (u_board.u_memory.u_model.last_mrs < u_board.u_memory.u_model.start_time) begin
      failures++;
      $display("FAIL: no LOAD MODE after the reset inside a write burst");
    end
    reinit_refresh_misses = u_board.u_memory.u_model.refresh_misses - misses;
    $display("reset inside a write burst: initialization done again at %0.1f us, %0d refresh reports meanwhile",
             $realtime / 1000.0, reinit_refresh_misses);
    @(posedge clk);

    burst(0, address, 4'hF, '0);
    for (int i = 0; i < 64; i++)
      burst(1, 21'h0C0100 + 21'(i), 4'hF, random_data());
    for (int i = 0; i < 64; i++)
      burst(0, 21'h0C0100 + 21'(i), 4'hF, '0);
    repeat (50) @(posedge clk);
  endtask

  initial begin : run
    real write_rate, read_rate, mixed_rate, t0;
    int  seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (10) @(posedge clk);
    rst <= 0;
    wait (ready);
    $display("initialization done at %0.1f us", $realtime / 1000.0);
    @(posedge clk);

    // Single bursts, every mask, every bank
    for (int i = 0; i < 64; i++)
      burst(1, 21'(i), 4'(i), random_data());
    for (int i = 0; i < 64; i++)
      burst(0, 21'(i), 4'hF, '0);

    // Random traffic over the whole device, same-bank conflicts included
    for (int i = 0; i < 3000; i++) begin
      burst($urandom % 2, ($urandom % 4 == 0) ? 21'($urandom) : 21'($urandom % 256), 4'($urandom), random_data());
      if ($urandom % 8 == 0) repeat ($urandom % 12) @(posedge clk);
    end

    // Streams, each long enough to include refreshes
    stream(1, 2000, 21'h100000, write_rate);
    stream(0, 2000, 21'h100000, read_rate);
    t0 = $realtime;
    for (int i = 0; i < 1000; i++) begin
      burst(1, 21'h180000 + 21'(i), 4'hF, random_data());
      burst(0, 21'h100002 + 21'(i), 4'hF, '0);
    end
    mixed_rate = 8000.0 / (($realtime - t0) / 8.0);

    // Long idle stretch, refresh alone
    repeat (10_000) @(posedge clk);
    burst(0, 21'h0, 4'hF, '0);
    repeat (50) @(posedge clk);

    reset_in_burst();

    $display("stream words per cycle: write %0.3f, read %0.3f, alternating %0.3f", write_rate, read_rate, mixed_rate);
    $display("model: %0d activates, %0d reads, %0d writes, %0d refreshes, longest refresh gap %0.1f ns",
             u_board.u_memory.u_model.activates, u_board.u_memory.u_model.reads, u_board.u_memory.u_model.writes,
             u_board.u_memory.u_model.refreshes, u_board.u_memory.u_model.max_refresh_gap);
    if (expect_address.size() != 0) begin
      failures++;
      $display("FAIL: %0d read words never returned", expect_address.size());
    end
    if (u_board.u_memory.u_model.errors != reinit_refresh_misses) begin
      failures++;
      $display("FAIL: %0d SDRAM timing errors", u_board.u_memory.u_model.errors - reinit_refresh_misses);
    end
    if (write_rate < 0.9 || read_rate < 0.9) begin
      failures++;
      $display("FAIL: streaming below 0.9 words per cycle");
    end
    if (failures == 0) $display("PASS tb_sdram_ctrl: %0d words checked", checked);
    else               $display("FAIL tb_sdram_ctrl: %0d failures", failures);
    $finish;
  end

endmodule
