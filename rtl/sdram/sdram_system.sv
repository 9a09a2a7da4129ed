// SDRAM controller with the spy ring, the replay engine and their host registers, without the pads.
module sdram_system
  import tsf_pkg::*;
  import sdram_pkg::*;
#(
  parameter int          INIT_WAIT        = INIT_CYCLES,
  parameter int          REFRESH_INTERVAL = REFRESH_CYCLES,
  parameter logic [22:0] RING_WORDS       = RING_END
) (
  // SYSTEM DOMAIN
  input  logic                     clk_sys,
  input  logic                     rst_sys,
  input  logic                     core_up,          // synchronized, low while the core is in reset

  // REGISTER BUS
  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic [15:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ready,
  output logic [31:0]              reg_rdata,
  output logic                     reg_error,

  // BULK PORT
  input  logic                     bulk_cmd_valid,
  output logic                     bulk_cmd_ready,
  input  logic                     bulk_cmd_write,
  input  logic [22:0]              bulk_cmd_address,
  input  logic [8:0]               bulk_cmd_count,
  output logic                     bulk_verdict_valid,
  output logic [7:0]               bulk_verdict_status,
  input  logic                     bulk_wdata_valid,
  output logic                     bulk_wdata_ready,
  input  logic [31:0]              bulk_wdata,
  output logic                     bulk_rdata_valid,
  input  logic                     bulk_rdata_ready,
  output logic [31:0]              bulk_rdata,

  // STATUS BITS
  output logic                     spy_frozen,
  output logic                     replay_active,

  // CORE DOMAIN
  input  logic                     clk_core,
  input  logic                     rst_core,
  input  event_ctrl_t              ev,
  input  logic [NLINK-1:0]         live_valid,
  input  frame_entry_t [NLINK-1:0] live_entry,
  output logic [NLINK-1:0]         live_ready,
  input  logic [NLINK-1:0]         live_frame_end,
  output logic [NLINK-1:0]         link_valid,
  output frame_entry_t [NLINK-1:0] link_entry,
  input  logic [NLINK-1:0]         link_ready,
  output logic [NLINK-1:0]         link_frame_end,
  input  logic [NSECTOR-1:0][11:0] record_symbol,
  output logic                     replay_mode,
  output logic                     empty_slot,
  output logic                     replay_slot,
  output logic [15:0]              spy_overruns,

  // SDRAM PAD REGISTERS
  output logic                     sdram_cke,
  output logic                     sdram_cs_n,
  output logic                     sdram_ras_n,
  output logic                     sdram_cas_n,
  output logic                     sdram_we_n,
  output logic [1:0]               sdram_ba,
  output logic [12:0]              sdram_a,
  output logic [3:0]               sdram_dqm,
  output logic [31:0]              sdram_dq_out,
  output logic                     sdram_dq_oe,
  input  logic [31:0]              sdram_dq_in
);

  localparam logic [1:0] TAG_RING   = 2'd0;
  localparam logic [1:0] TAG_HOST   = 2'd1;
  localparam logic [1:0] TAG_REPLAY = 2'd2;

  // CONTROLLER
  logic         req_valid, req_ready, req_write;
  logic [22:2]  req_address;
  logic [3:0]   req_mask;
  logic [127:0] req_data;
  logic [1:0]   req_tag;
  logic         rd_valid;
  logic [31:0]  rd_data;
  logic [1:0]   rd_tag;

  sdram_ctrl #(.INIT_WAIT(INIT_WAIT), .REFRESH_INTERVAL(REFRESH_INTERVAL)) u_ctrl (
    .clk(clk_sys), .rst(rst_sys),
    .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write), .req_address(req_address),
    .req_mask(req_mask), .req_data(req_data), .req_tag(req_tag),
    .rd_valid(rd_valid), .rd_data(rd_data), .rd_tag(rd_tag), .rd_last(), .ready(),
    .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n), .we_n(sdram_we_n),
    .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq_out(sdram_dq_out), .dq_oe(sdram_dq_oe), .dq_in(sdram_dq_in)
  );

  // CLIENT REQUESTS
  logic [2:0]        client_valid, client_ready, client_write;
  logic [2:0][22:2]  client_address;
  logic [2:0][3:0]   client_mask;
  logic [2:0][127:0] client_data;

  // ARBITER
  // The spy ring goes first, so it always gets its drain rate. A client keeps the controller for
  // up to eight bursts while it has requests, which keeps bus turnarounds rare. The chosen request
  // waits in a register for the controller, so no client path runs into the controller's checks.
  // The choice is made a cycle ahead and taken if its client still asks.
  logic [1:0] owner;
  logic [1:0] choice, choice_next;
  logic [2:0] run;
  logic       take;

  always_comb begin
    if (client_valid[owner] && run != 3'd7 && !(take && choice == owner))
      choice_next = owner;
    else if (client_valid[TAG_RING] && !(take && choice == TAG_RING))
      choice_next = TAG_RING;
    else if (client_valid[TAG_REPLAY] && !(take && choice == TAG_REPLAY))
      choice_next = TAG_REPLAY;
    else
      choice_next = TAG_HOST;
  end

  always_ff @(posedge clk_sys)
    if (rst_sys) choice <= TAG_RING;
    else         choice <= choice_next;

  assign take = !req_valid && client_valid[choice];

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      owner     <= TAG_RING;
      run       <= '0;
      req_valid <= 1'b0;
    end else begin
      if (take)
        req_valid <= 1'b1;
      else if (req_ready)
        req_valid <= 1'b0;
      if (take) begin
        run   <= choice == owner ? run + 1'b1 : 3'd0;
        owner <= choice;
      end else if (!client_valid[owner])
        run <= '0;
    end

  // The request itself is loaded on take alone, so the controller's ready stays off its enables
  always_ff @(posedge clk_sys)
    if (take) begin
      req_write   <= client_write[choice];
      req_address <= client_address[choice];
      req_mask    <= client_mask[choice];
      req_data    <= client_data[choice];
      req_tag     <= choice;
    end

  always_comb begin
    client_ready         = '0;
    client_ready[choice] = take;
  end

  // SPY FIFO
  logic       tap_write, tap_full, tap_ready;
  spy_entry_t tap_entry;
  logic       ring_available, ring_read, ring_resetting;
  spy_entry_t ring_entry;

  spy_fifo u_spy_fifo (
    .wr_clk(clk_core), .wr_rst(rst_core), .wr_en(tap_write), .wr_data(tap_entry),
    .wr_full(tap_full), .wr_ready(tap_ready),
    .rd_clk(clk_sys), .rd_rst(rst_sys), .rd_available(ring_available), .rd_en(ring_read),
    .rd_data(ring_entry), .rd_resetting(ring_resetting)
  );

  // SPY TAP
  logic [NLINK-1:0] link_take;
  assign link_take = link_valid & link_ready;

  spy_tap u_tap (
    .clk_core(clk_core), .rst_core(rst_core), .ev(ev),
    .link_take(link_take), .link_entry(link_entry), .record_symbol(record_symbol),
    .fifo_write(tap_write), .fifo_entry(tap_entry), .fifo_full(tap_full), .fifo_ready(tap_ready),
    .spying(), .overruns(spy_overruns)
  );

  // SPY RING
  logic        spy_freeze, spy_release, spy_freeze_pending, spy_wrapped;
  logic [22:0] spy_oldest, spy_next;
  logic [31:0] spy_records, spy_truncated, spy_skipped;

  spy_ring #(.RING_WORDS(RING_WORDS)) u_ring (
    .clk(clk_sys), .rst(rst_sys), .core_up(core_up),
    .fifo_available(ring_available), .fifo_read(ring_read), .fifo_data(ring_entry),
    .fifo_resetting(ring_resetting),
    .req_valid(client_valid[TAG_RING]), .req_ready(client_ready[TAG_RING]),
    .req_write(client_write[TAG_RING]), .req_address(client_address[TAG_RING]),
    .req_mask(client_mask[TAG_RING]), .req_data(client_data[TAG_RING]),
    .queued(req_valid && req_tag == TAG_RING),
    .rd_valid(rd_valid && rd_tag == TAG_RING), .rd_data(rd_data),
    .freeze(spy_freeze), .release_ring(spy_release), .frozen(spy_frozen),
    .freeze_pending(spy_freeze_pending), .wrapped(spy_wrapped), .oldest(spy_oldest), .next(spy_next),
    .records(spy_records), .truncated_records(spy_truncated), .skipped(spy_skipped)
  );

  // REPLAY, SYSTEM SIDE
  logic        replay_enable, replay_loop, replay_finished, replay_busy;
  logic [22:0] replay_first;
  logic [15:0] replay_count, replay_spacing, replay_index;
  logic [31:0] replay_injected;
  logic        fill_write, fill_ready, fill_valid, fill_read;
  logic [35:0] fill_data, fill_out;
  logic [5:0]  fill_level;
  logic        consumed_toggle, consumed_at_sys, dropped_toggle, dropped_at_sys;
  logic        request_at_core, slot_at_sys;

  replay_fill u_fill (
    .clk(clk_sys), .rst(rst_sys), .core_up(core_up),
    .enable(replay_enable), .loop(replay_loop), .first(replay_first), .count(replay_count),
    .spacing(replay_spacing), .finished(replay_finished), .busy(replay_busy), .index(replay_index),
    .injected(replay_injected),
    .req_valid(client_valid[TAG_REPLAY]), .req_ready(client_ready[TAG_REPLAY]),
    .req_address(client_address[TAG_REPLAY]),
    .rd_valid(rd_valid && rd_tag == TAG_REPLAY), .rd_data(rd_data),
    .fill_write(fill_write), .fill_data(fill_data), .fill_level(fill_level), .fill_ready(fill_ready),
    .consumed_toggle(consumed_at_sys), .dropped_toggle(dropped_at_sys)
  );

  assign client_write[TAG_REPLAY] = 1'b0;
  assign client_mask[TAG_REPLAY]  = 4'hF;
  assign client_data[TAG_REPLAY]  = '0;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(5)) u_fill_fifo (
    .wr_clk(clk_sys), .wr_rst(rst_sys), .wr_en(fill_write), .wr_data(fill_data),
    .wr_full(), .wr_level(fill_level), .wr_ready(fill_ready),
    .rd_clk(clk_core), .rd_rst(rst_core), .rd_en(fill_read), .rd_data(fill_out), .rd_valid(fill_valid),
    .rd_peer_reset()
  );

  sync2 #(.WIDTH(2)) u_toggles (.clk(clk_sys), .rst(1'b0), .d({dropped_toggle, consumed_toggle}),
                                .q({dropped_at_sys, consumed_at_sys}));
  sync2 u_request  (.clk(clk_core), .rst(rst_core), .d(replay_enable), .q(request_at_core));
  sync2 u_slot     (.clk(clk_sys), .rst(rst_sys), .d(replay_slot), .q(slot_at_sys));

  // The slot flag holds its last value while the core clock is stopped, and a core in reset is live
  assign replay_active = (slot_at_sys && core_up) || replay_busy;

  // REPLAY, CORE SIDE
  replay_inject u_inject (
    .clk_core(clk_core), .rst_core(rst_core), .ev(ev), .replay_request(request_at_core),
    .fill_valid(fill_valid), .fill_data(fill_out), .fill_read(fill_read), .consumed_toggle(consumed_toggle),
    .dropped_toggle(dropped_toggle),
    .replay_mode(replay_mode), .empty_slot(empty_slot), .replay_slot(replay_slot),
    .live_valid(live_valid), .live_entry(live_entry), .live_ready(live_ready), .live_frame_end(live_frame_end),
    .link_valid(link_valid), .link_entry(link_entry), .link_ready(link_ready), .link_frame_end(link_frame_end)
  );

  // HOST
  sdram_host u_host (
    .clk(clk_sys), .rst(rst_sys),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .bulk_cmd_valid(bulk_cmd_valid), .bulk_cmd_ready(bulk_cmd_ready), .bulk_cmd_write(bulk_cmd_write),
    .bulk_cmd_address(bulk_cmd_address), .bulk_cmd_count(bulk_cmd_count),
    .bulk_verdict_valid(bulk_verdict_valid), .bulk_verdict_status(bulk_verdict_status),
    .bulk_wdata_valid(bulk_wdata_valid), .bulk_wdata_ready(bulk_wdata_ready), .bulk_wdata(bulk_wdata),
    .bulk_rdata_valid(bulk_rdata_valid), .bulk_rdata_ready(bulk_rdata_ready), .bulk_rdata(bulk_rdata),
    .req_valid(client_valid[TAG_HOST]), .req_ready(client_ready[TAG_HOST]),
    .req_write(client_write[TAG_HOST]), .req_address(client_address[TAG_HOST]),
    .req_mask(client_mask[TAG_HOST]), .req_data(client_data[TAG_HOST]),
    .rd_valid(rd_valid && rd_tag == TAG_HOST), .rd_data(rd_data),
    .spy_freeze(spy_freeze), .spy_release(spy_release), .spy_frozen(spy_frozen),
    .spy_freeze_pending(spy_freeze_pending), .spy_wrapped(spy_wrapped), .spy_oldest(spy_oldest),
    .spy_next(spy_next), .spy_records(spy_records), .spy_truncated(spy_truncated), .spy_skipped(spy_skipped),
    .replay_enable(replay_enable), .replay_loop(replay_loop), .replay_first(replay_first),
    .replay_count(replay_count), .replay_spacing(replay_spacing), .replay_finished(replay_finished),
    .replay_active(replay_active), .replay_busy(replay_busy), .replay_index(replay_index),
    .replay_injected(replay_injected)
  );

endmodule
