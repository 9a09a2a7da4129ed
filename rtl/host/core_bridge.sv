// Handshake bridge from the register bus into the core domain, with the table write window.
module core_bridge
  import tsf_pkg::*;
#(
  parameter int READ_LATENCY = 1          // core cycles from status_addr to status_data
) (
  // SYSTEM SIDE
  input  logic         clk_sys,
  input  logic         rst_sys,
  input  logic         core_up,           // synchronized from rst_core
  input  logic         access_valid,      // one cycle
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_wdata,
  output logic         access_done,       // one cycle
  output logic         access_reset,      // with access_done: refused or cut by a core reset
  output logic [31:0]  access_rdata,
  input  logic         clear_toggle,
  input  logic [5:0]   retrain_toggle,
  output logic         shadow_we,         // one cycle for every table write that the core applied
  output logic [15:0]  shadow_address,
  output logic [31:0]  shadow_data,

  // CORE SIDE
  input  logic         clk_core,
  input  logic         rst_core,
  /* verilator lint_off UNUSEDSIGNAL */
  input  event_ctrl_t  event_ctrl,        // start, cycle and active only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         slot_locked,
  output logic         tbl_we,
  output logic [15:0]  tbl_addr,
  output logic [31:0]  tbl_data,
  output logic [15:0]  status_addr,
  input  logic [31:0]  status_data,
  output logic         counter_clear,     // one cycle, with event_ctrl.start
  output logic [5:0]   link_retrain       // one cycle each
);

  import host_pkg::*;

  if (TABLE_WINDOW_FIRST <= LATENCY || TABLE_WINDOW_LAST >= EVENT_CYCLES) begin : g_window_check
    $error("table write window must lie after the record start and inside the slot");
  end

  // SYSTEM SIDE
  // The request and its address and data are held from the request until the acknowledge has
  // been seen low again, so the core side may sample them at any time in between.
  typedef enum logic [1:0] { IDLE, START, WAIT_ACK, WAIT_RELEASE } sys_state_t;

  sys_state_t  sys_state;
  logic        request;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        ack_at_sys;
  logic        ack;
  logic [31:0] core_result;
  logic [1:0]  settle_sys;
  logic [1:0]  drain;
  logic        applied_at_sys, shadow_take;

  sync2 u_ack (.clk(clk_sys), .rst(rst_sys), .d(ack), .q(ack_at_sys));

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      sys_state   <= IDLE;
      request     <= 1'b0;
      access_done <= 1'b0;
      settle_sys  <= '0;
    end else begin
      access_done <= 1'b0;
      if (settle_sys != 2'd3)
        settle_sys <= settle_sys + 1'b1;

      case (sys_state)
        IDLE:
          if (access_valid) begin
            if (!core_up) begin
              // Refused at once, nothing reaches the core
              access_done  <= 1'b1;
              access_reset <= 1'b1;
            end else begin
              held_write   <= access_write;
              held_address <= access_address;
              held_data    <= access_wdata;
              sys_state    <= START;
            end
          end

        // After a system reset the core side may still hold the acknowledge of a cut access, so
        // a request waits until the synchronizer has filled and shows the acknowledge low.
        START:
          if (!core_up) begin
            access_done  <= 1'b1;
            access_reset <= 1'b1;
            sys_state    <= IDLE;
          end else if (settle_sys == 2'd3 && !ack_at_sys) begin
            request   <= 1'b1;
            sys_state <= WAIT_ACK;
          end

        WAIT_ACK:
          if (ack_at_sys) begin
            access_reset <= 1'b0;
            drain        <= '0;
            access_rdata <= core_result;
            request      <= 1'b0;
            sys_state    <= WAIT_RELEASE;
          end else if (!core_up) begin
            // A core reset clears the acknowledge, so the access ends here and is reported cut.
            // A write that the core applied just before the reset may still be on its way as an
            // applied toggle, so the access waits for it to pass the synchronizer.
            access_reset <= 1'b1;
            request      <= 1'b0;
            drain        <= 2'd3;
            sys_state    <= WAIT_RELEASE;
          end

        // The access is done once the handshake is back at rest, so the next one can start. Only a
        // core clock edge lowers the acknowledge, and the core clock may stop with it high, so a core
        // seen in reset ends the access too and START waits for the acknowledge to clear.
        default:
          if (drain != '0)
            drain <= drain - 1'b1;
          else if ((!ack_at_sys || !core_up) && !shadow_take) begin
            access_done <= 1'b1;
            sys_state   <= IDLE;
          end
      endcase
    end

  // CORE SIDE
  typedef enum logic [1:0] { CORE_IDLE, CORE_READ, CORE_DONE } core_state_t;

  core_state_t core_state;
  /* verilator lint_off PROCASSINIT */
  logic        applied = 1'b0;      // no reset, it counts writes that outlive a core reset
  /* verilator lint_on PROCASSINIT */
  logic        request_at_core;
  logic        in_window;
  logic [1:0]  read_timer;

  sync2 u_request (.clk(clk_core), .rst(rst_core), .d(request), .q(request_at_core));

  // While slots run locked, a write waits for the window so that no unit sees a table change
  // inside a slot. Otherwise nothing reads the tables on a slot schedule and it lands at once.
  assign in_window = !slot_locked || !event_ctrl.active
                     || (event_ctrl.cycle >= 11'(TABLE_WINDOW_FIRST) && event_ctrl.cycle <= 11'(TABLE_WINDOW_LAST));

  always_ff @(posedge clk_core)
    if (rst_core) begin
      core_state <= CORE_IDLE;
      ack        <= 1'b0;
      tbl_we     <= 1'b0;
    end else begin
      tbl_we <= 1'b0;

      case (core_state)
        CORE_IDLE:
          if (request_at_core) begin
            status_addr <= held_address;
            read_timer  <= '0;
            if (!held_write)
              core_state <= CORE_READ;
            else if (in_window) begin
              tbl_we      <= 1'b1;
              applied     <= !applied;
              tbl_addr    <= held_address;
              tbl_data    <= held_data;
              core_result <= held_data;
              ack         <= 1'b1;
              core_state  <= CORE_DONE;
            end
          end

        CORE_READ: begin
          read_timer <= read_timer + 1'b1;
          if (read_timer == 2'(READ_LATENCY)) begin
            core_result <= status_data;
            ack         <= 1'b1;
            core_state  <= CORE_DONE;
          end
        end

        default:
          if (!request_at_core) begin
            ack        <= 1'b0;
            core_state <= CORE_IDLE;
          end
      endcase
    end

  // TABLE SHADOW UPDATES
  // The core flips its applied toggle with every table write that it applies. A toggle that
  // differs from the last one taken is the write still held here, also when a core or system
  // reset cut its acknowledge, so the shadow follows exactly what the core applies. The held
  // write and the taken toggle keep their values through a system reset for this reason.
  /* verilator lint_off PROCASSINIT */
  logic applied_taken = 1'b0;
  /* verilator lint_on PROCASSINIT */

  sync2 u_applied (.clk(clk_sys), .rst(rst_sys), .d(applied), .q(applied_at_sys));

  assign shadow_take = !rst_sys && settle_sys == 2'd3 && applied_at_sys != applied_taken;

  always_ff @(posedge clk_sys) begin
    if (shadow_take)
      applied_taken <= applied_at_sys;
    shadow_address <= held_address;
    shadow_data    <= held_data;
  end

  always_ff @(posedge clk_sys)
    shadow_we <= shadow_take;

  // PULSE REQUESTS
  // Each request is a toggle held until the next one, so two flops and an edge detect carry it.
  // The register bus cannot toggle again within the few core cycles that the crossing needs.
  logic       clear_at_core, clear_last, clear_pending;
  logic [5:0] retrain_at_core, retrain_last;
  logic [1:0] settle;       // the synchronizer output is taken as is until it has filled after a reset

  sync2 #(.WIDTH(7)) u_toggles (
    .clk(clk_core), .rst(rst_core), .d({clear_toggle, retrain_toggle}), .q({clear_at_core, retrain_at_core})
  );

  always_ff @(posedge clk_core)
    if (rst_core) begin
      clear_last    <= 1'b0;
      retrain_last  <= '0;
      clear_pending <= 1'b0;
      link_retrain  <= '0;
      settle        <= '0;
    end else begin
      clear_last    <= clear_at_core;
      retrain_last  <= retrain_at_core;
      if (settle != 2'd3)
        settle <= settle + 1'b1;
      link_retrain <= settle == 2'd3 ? retrain_at_core ^ retrain_last : '0;
      if (settle == 2'd3 && clear_at_core != clear_last)
        clear_pending <= 1'b1;
      if (counter_clear)
        clear_pending <= 1'b0;
    end

  // The clear comes with the first cycle of the next slot, or at once while no slots run
  assign counter_clear = clear_pending && (event_ctrl.start || !event_ctrl.active);

endmodule
