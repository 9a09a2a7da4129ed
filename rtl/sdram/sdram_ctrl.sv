// SDR SDRAM controller: one four-word burst per request, each with its own ACTIVE and auto precharge.
module sdram_ctrl
  import sdram_pkg::*;
#(
  parameter int INIT_WAIT        = INIT_CYCLES,
  parameter int REFRESH_INTERVAL = REFRESH_CYCLES
) (
  input  logic         clk,
  input  logic         rst,

  // REQUESTS
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [22:2]  req_address,     // burst address
  input  logic [3:0]   req_mask,        // words written, word 0 in bit 0
  input  logic [127:0] req_data,        // word 0 in bits 31:0
  input  logic [1:0]   req_tag,         // returned with the read words

  // READ WORDS, NO BACKPRESSURE
  output logic         rd_valid,
  output logic [31:0]  rd_data,
  output logic [1:0]   rd_tag,
  output logic         rd_last,

  output logic         ready,           // initialization done

  // TO THE PAD REGISTERS
  output logic         cke,
  output logic         cs_n,
  output logic         ras_n,
  output logic         cas_n,
  output logic         we_n,
  output logic [1:0]   ba,
  output logic [12:0]  a,
  output logic [3:0]   dqm,
  output logic [31:0]  dq_out,
  output logic         dq_oe,
  input  logic [31:0]  dq_in
);

  // {CS#, RAS#, CAS#, WE#}
  localparam logic [3:0] CMD_MRS = 4'b0000;
  localparam logic [3:0] CMD_REF = 4'b0001;
  localparam logic [3:0] CMD_PRE = 4'b0010;
  localparam logic [3:0] CMD_ACT = 4'b0011;
  localparam logic [3:0] CMD_WR  = 4'b0100;
  localparam logic [3:0] CMD_RD  = 4'b0101;
  localparam logic [3:0] CMD_NOP = 4'b0111;

  typedef enum logic [2:0] {WAIT_POWER, PRECHARGE, INIT_REFRESH, LOAD_MODE, RUN} state_t;

  // ADDRESS FIELDS
  logic [1:0]  req_bank;
  logic [11:0] req_row;
  logic [6:0]  req_column;

  assign req_bank   = req_address[3:2];
  assign req_row    = req_address[22:11];
  assign req_column = req_address[10:4];

  // BANK AND BUS TIMERS
  // A bank timer counts the cycles until the bank may be activated. The slot timer keeps ACTIVE
  // commands a burst apart, so an ACTIVE never meets the read or write command of the last burst.
  // Each timer keeps a flag for zero, updated with it, so that no compare sits in front of accept.
  logic [3:0][3:0] bank_timer;
  logic [3:0]      slot_timer;
  logic [3:0]      turn_timer;       // cycles until a write may follow the last read
  logic [15:0]     refresh_timer;
  logic            refresh_due;
  logic [3:0]      banks_idle;       // bank_timer at zero
  logic            slot_free;        // slot_timer at zero
  logic            turn_free;        // turn_timer at zero

  // STATE
  state_t      state;
  logic [15:0] wait_timer;
  logic [3:0]  refresh_count;

  // Burst waiting for its read or write command, T_RCD cycles after its ACTIVE
  logic [T_RCD-1:0] pipe_valid;
  logic [T_RCD-1:0] pipe_write;
  logic [1:0]       pipe_bank   [T_RCD];
  logic [6:0]       pipe_column [T_RCD];
  logic [3:0]       pipe_mask   [T_RCD];
  logic [127:0]     pipe_data   [T_RCD];
  logic [1:0]       pipe_tag    [T_RCD];

  logic accept;

  assign req_ready = state == RUN && !refresh_due && slot_free && banks_idle[req_bank]
                     && (!req_write || turn_free);
  assign accept    = req_valid && req_ready;

  // COMMANDS
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        issue_refresh;

  assign issue_refresh = state == RUN && refresh_due && &banks_idle && pipe_valid == '0;

  always_comb begin
    command         = CMD_NOP;
    command_bank    = '0;
    command_address = '0;

    case (state)
      PRECHARGE:
        if (wait_timer == 0) begin
          command         = CMD_PRE;
          command_address = 13'h0400;
        end
      INIT_REFRESH:
        if (wait_timer == 0) command = CMD_REF;
      LOAD_MODE:
        if (wait_timer == 0) begin
          command         = CMD_MRS;
          command_address = MODE_WORD;
        end
      RUN:
        if (pipe_valid[T_RCD-1]) begin
          command         = pipe_write[T_RCD-1] ? CMD_WR : CMD_RD;
          command_bank    = pipe_bank[T_RCD-1];
          command_address = {2'b00, 1'b1, 1'b0, pipe_column[T_RCD-1], 2'b00};
        end else if (accept) begin
          command         = CMD_ACT;
          command_bank    = req_bank;
          command_address = {1'b0, req_row};
        end else if (issue_refresh)
          command = CMD_REF;
      default: ;
    endcase
  end

  // An ACTIVE and the read or write of an earlier burst never fall in one cycle, because ACTIVE
  // commands are a burst apart and the read or write comes T_RCD (less than a burst) after its own.

  // SEQUENCE
  always_ff @(posedge clk)
    if (rst) begin
      state         <= WAIT_POWER;
      wait_timer    <= 16'(INIT_WAIT);
      refresh_count <= '0;
      ready         <= 1'b0;
    end else begin
      if (wait_timer != 0)
        wait_timer <= wait_timer - 1'b1;

      case (state)
        WAIT_POWER:
          if (wait_timer == 0) state <= PRECHARGE;
        PRECHARGE:
          if (wait_timer == 0) begin
            state      <= INIT_REFRESH;
            wait_timer <= 16'(T_RP - 1);
          end
        INIT_REFRESH:
          if (wait_timer == 0) begin
            refresh_count <= refresh_count + 1'b1;
            wait_timer    <= 16'(T_RFC - 1);
            if (refresh_count == 4'(INIT_REFRESHES - 1))
              state <= LOAD_MODE;
          end
        LOAD_MODE:
          if (wait_timer == 0) begin
            state      <= RUN;
            wait_timer <= 16'(T_MRD - 1);
          end
        RUN:
          ready <= wait_timer == 0 || ready;
        default: state <= WAIT_POWER;
      endcase
    end

  // TIMERS
  always_ff @(posedge clk)
    if (rst || state != RUN) begin
      bank_timer    <= '0;
      banks_idle    <= '1;
      slot_timer    <= 4'(T_MRD);
      slot_free     <= 1'b0;
      turn_timer    <= '0;
      turn_free     <= 1'b1;
      refresh_timer <= '0;
      refresh_due   <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        if (issue_refresh) begin
          bank_timer[b] <= 4'(T_RFC);
          banks_idle[b] <= 1'b0;
        end else if (accept && req_bank == 2'(b)) begin
          bank_timer[b] <= 4'(BANK_CYCLES);
          banks_idle[b] <= 1'b0;
        end else if (bank_timer[b] != 0) begin
          bank_timer[b] <= bank_timer[b] - 1'b1;
          banks_idle[b] <= bank_timer[b] == 4'd1;
        end

      if (accept) begin
        slot_timer <= 4'(BURST - 1);
        slot_free  <= 1'b0;
      end else if (slot_timer != 0) begin
        slot_timer <= slot_timer - 1'b1;
        slot_free  <= slot_timer == 4'd1;
      end

      if (accept && !req_write) begin
        turn_timer <= 4'(READ_TO_WRITE - 1);
        turn_free  <= 1'b0;
      end else if (turn_timer != 0) begin
        turn_timer <= turn_timer - 1'b1;
        turn_free  <= turn_timer == 4'd1;
      end

      if (issue_refresh) begin
        refresh_timer <= '0;
        refresh_due   <= 1'b0;
      end else begin
        refresh_timer <= refresh_timer + 1'b1;
        if (refresh_timer == 16'(REFRESH_INTERVAL - 1))
          refresh_due <= 1'b1;
      end
    end

  // BURST PIPELINE
  always_ff @(posedge clk)
    if (rst || state != RUN)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[T_RCD-2:0], accept};

  always_ff @(posedge clk) begin
    pipe_write[0]  <= req_write;
    pipe_bank[0]   <= req_bank;
    pipe_column[0] <= req_column;
    pipe_mask[0]   <= req_mask;
    pipe_data[0]   <= req_data;
    pipe_tag[0]    <= req_tag;
    for (int i = 1; i < T_RCD; i++) begin
      pipe_write[i]  <= pipe_write[i-1];
      pipe_bank[i]   <= pipe_bank[i-1];
      pipe_column[i] <= pipe_column[i-1];
      pipe_mask[i]   <= pipe_mask[i-1];
      pipe_data[i]   <= pipe_data[i-1];
      pipe_tag[i]    <= pipe_tag[i-1];
    end
  end

  // WRITE DATA
  // The first word goes out with the write command and one word follows in each later cycle.
  logic        start_write, start_read;
  logic [2:0]  write_left;
  logic [95:0] write_words;
  logic [2:0]  write_enables;

  // Decided a stage early and registered, because they enable the whole write data register
  always_ff @(posedge clk)
    if (rst || state != RUN) begin
      start_write <= 1'b0;
      start_read  <= 1'b0;
    end else begin
      start_write <= pipe_valid[T_RCD-2] && pipe_write[T_RCD-2];
      start_read  <= pipe_valid[T_RCD-2] && !pipe_write[T_RCD-2];
    end

  // DQM is high in reset and stays high until the power-up sequence ends. A write burst that a
  // system reset cuts is suspended by CKE low and goes on when CKE rises again at the start of the
  // power-up wait, so its last words must still be masked then.
  always_ff @(posedge clk)
    if (rst) begin
      cke        <= 1'b0;
      cs_n       <= 1'b1;
      ras_n      <= 1'b1;
      cas_n      <= 1'b1;
      we_n       <= 1'b1;
      ba         <= '0;
      a          <= '0;
      dqm        <= '1;
      dq_oe      <= 1'b0;
      write_left <= '0;
    end else begin
      cke                       <= 1'b1;
      {cs_n, ras_n, cas_n, we_n} <= command;
      ba                        <= command_bank;
      a                         <= command_address;

      if (start_write) begin
        dq_out        <= pipe_data[T_RCD-1][31:0];
        dqm           <= {4{!pipe_mask[T_RCD-1][0]}};
        dq_oe         <= 1'b1;
        write_words   <= pipe_data[T_RCD-1][127:32];
        write_enables <= pipe_mask[T_RCD-1][3:1];
        write_left    <= 3'(BURST - 1);
      end else if (write_left != 0) begin
        dq_out        <= write_words[31:0];
        dqm           <= {4{!write_enables[0]}};
        dq_oe         <= 1'b1;
        write_words   <= {32'h0, write_words[95:32]};
        write_enables <= {1'b0, write_enables[2:1]};
        write_left    <= write_left - 1'b1;
      end else begin
        dqm   <= {4{state != RUN}};
        dq_oe <= 1'b0;
      end
    end

  // READ RETURN
  // A read word reaches the input register READ_LATENCY cycles after its command left these
  // outputs, and is registered once more here.
  localparam int RETURN_DELAY = READ_LATENCY + 2;

  logic [RETURN_DELAY-1:0] return_valid;
  logic [RETURN_DELAY-1:0] return_last;
  logic [1:0]              return_tag [RETURN_DELAY];
  logic [2:0]              read_left;
  logic [1:0]              read_tag;
  logic [31:0]             dq_in_q;

  always_ff @(posedge clk)
    if (rst) begin
      return_valid <= '0;
      read_left    <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_DELAY-2:0], start_read || read_left != 0};
      return_last  <= {return_last[RETURN_DELAY-2:0], read_left == 3'd1};
      if (start_read) begin
        read_left <= 3'(BURST - 1);
        read_tag  <= pipe_tag[T_RCD-1];
      end else if (read_left != 0)
        read_left <= read_left - 1'b1;
    end

  always_ff @(posedge clk) begin
    return_tag[0] <= start_read ? pipe_tag[T_RCD-1] : read_tag;
    for (int i = 1; i < RETURN_DELAY; i++)
      return_tag[i] <= return_tag[i-1];
    dq_in_q <= dq_in;
  end

  assign rd_valid = return_valid[RETURN_DELAY-1];
  assign rd_last  = return_last[RETURN_DELAY-1];
  assign rd_tag   = return_tag[RETURN_DELAY-1];
  assign rd_data  = dq_in_q;

endmodule
