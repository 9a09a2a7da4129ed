`timescale 1ns/1ps
// Behavioural 8M x 32 SDR SDRAM that checks the assumed timing figures at its pins.
module sdram_model #(
  parameter real T_CK    = 8.0,
  parameter real T_RCD   = 18.0,
  parameter real T_RP    = 18.0,
  parameter real T_RC    = 60.0,
  parameter real T_RAS   = 42.0,
  parameter real T_RRD   = 12.0,
  parameter real T_RFC   = 70.0,
  parameter real T_REFI  = 15_625.0,     // one auto refresh per 64 ms / 4,096 rows
  parameter real T_REFRESH_LATE = T_REFI, // longest gap that the controller itself may leave
  parameter real T_INIT  = 200_000.0,    // stable clock and NOP before the first command
  parameter int  WR_CLOCKS  = 2,          // write recovery
  parameter int  MRD_CLOCKS = 2,
  parameter real T_AC    = 5.4,          // access time from clock, CAS latency 3
  parameter real T_OH    = 2.5,          // output hold
  parameter real T_LZ    = 1.0,
  parameter real T_IS    = 1.5,          // input setup
  parameter real T_IH    = 0.8,          // input hold
  parameter int  MAX_REPORTS = 20
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  input  wire [3:0]  dqm,
  inout  wire [31:0] dq,
  input  wire        host_drives     // the controller drives dq at these pins
);

  // STATE
  bit [31:0] mem [0:(1 << 23) - 1];

  int  errors = 0;
  int  refreshes = 0;
  int  activates = 0;
  int  reads = 0;
  int  writes = 0;
  int  refresh_misses = 0;   // reports of a refresh interval run over, also counted in errors
  real max_refresh_gap = 0.0;

  bit        bank_open [4];
  bit [11:0] bank_row [4];
  real       bank_act [4];
  real       bank_idle [4];       // precharge complete, ACTIVE allowed from then
  real       bank_precharge [4];  // time the running auto precharge starts
  real       last_act = -1.0e9;
  real       last_ref = -1.0e9;
  real       last_mrs = -1.0e9;
  real       refresh_mark = -1.0;
  real       refresh_limit = T_REFRESH_LATE < T_REFI ? T_REFRESH_LATE : T_REFI;
  real       start_time = 0.0;
  bit        precharged_all = 0;
  int        init_refreshes = 0;
  bit        mode_set = 0;
  int        burst_length = 4;
  int        cas_latency = 3;

  task automatic report(input string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("SDRAM MODEL ERROR at %0.1f ns: %s", $realtime, what);
  endtask

  function automatic int index(input bit [1:0] bank, input bit [11:0] row, input bit [8:0] column);
    return {bank, row, column};
  endfunction

  // Word at a board word address {row, column[8:2], bank, column[1:0]}
  function automatic bit [31:0] peek(input bit [22:0] address);
    return mem[index(address[3:2], address[22:11], {address[10:4], address[1:0]})];
  endfunction

  // SETUP AND HOLD AT THE PINS
  wire [23:0] control = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  real last_control_change = -1.0e9;
  real last_dq_change = -1.0e9;
  real last_edge = -1.0e9;
  bit  sampling_dq = 0;       // the last edge sampled write data

  always @(control) begin
    last_control_change = $realtime;
    if ($realtime - last_edge < T_IH && $realtime > T_IH && cke)
      report($sformatf("control changed %0.2f ns after the clock edge, hold %0.2f", $realtime - last_edge, T_IH));
  end

  always @(dq) begin
    last_dq_change = $realtime;
    if (sampling_dq && $realtime - last_edge < T_IH)
      report($sformatf("write data changed %0.2f ns after the clock edge", $realtime - last_edge));
  end

  // READ DRIVER
  logic [31:0] dq_drive = 'z;
  bit          model_drives = 0;

  // Released through the enable, because Verilator ignores a procedural 'z and kept the last read
  // word on the bus, where it was ORed into the next write burst.
  assign dq = model_drives ? dq_drive : 'z;

  always @(*)
    if (model_drives && host_drives)
      report("bus contention, the controller drives dq while the SDRAM does");

  // Each read word is driven from T_AC after its edge, and the previous one is held for T_OH.
  real       read_time [$];
  bit [31:0] read_value [$];
  bit        read_last [$];
  event      read_queued;

  initial forever begin : read_driver
    real t;
    bit [31:0] v;
    bit last;
    if (read_time.size() == 0) @(read_queued);
    t = read_time.pop_front();
    v = read_value.pop_front();
    last = read_last.pop_front();
    if (t + T_OH > $realtime) #(t + T_OH - $realtime);
    model_drives = 1;
    dq_drive = 'x;
    #(T_AC - T_OH);
    dq_drive = v;
    if (last) begin
      #(T_CK + T_OH - T_AC);
      dq_drive = 'z;
      model_drives = 0;
    end
  end

  // WRITE BURST STATE
  int        write_left = 0;
  bit [1:0]  write_bank;
  bit [11:0] write_row;
  bit [8:0]  write_column;
  int        write_word;
  int        read_left = 0;

  // COMMANDS
  always @(posedge clk) begin : command_decode
    real now;
    bit [3:0] command;
    now = $realtime;
    last_edge = now;

    if (cke) begin
      if (now - last_control_change < T_IS)
        report($sformatf("control setup %0.2f ns, needs %0.2f", now - last_control_change, T_IS));

      // Write data of a running burst
      sampling_dq = 0;
      if (write_left > 0) begin
        if (now - last_dq_change < T_IS)
          report($sformatf("write data setup %0.2f ns", now - last_dq_change));
        if (!host_drives && dqm != 4'hF)
          report("write word sampled while the controller does not drive dq");
        begin : write_one
          bit [31:0] old, value;
          int i;
          i = index(write_bank, write_row, {write_column[8:2], 2'(write_column[1:0] + write_word)});
          old = mem[i];
          value = dq;
          for (int b = 0; b < 4; b++)
            if (!dqm[b]) begin
              if ((^(dq[8*b +: 8])) === 1'bx) report($sformatf("unknown write data %h byte %0d", dq, b));
              old[8*b +: 8] = value[8*b +: 8];
            end
          mem[i] = old;
        end
        sampling_dq = 1;
        write_word++;
        write_left--;
      end

      if (refresh_mark >= 0.0 && now - refresh_mark > refresh_limit) begin
        report($sformatf("no auto refresh for %0.1f ns, interval %0.1f", now - refresh_mark, refresh_limit));
        refresh_misses++;
        refresh_mark = now;
      end

      command = {cs_n, ras_n, cas_n, we_n};
      if (!cs_n && command != 4'b0111) begin
        if (now - start_time < T_INIT)
          report("command before the power-up wait ended");

        case (command)
          4'b0011: begin : activate
            activates++;
            if (!mode_set) report("ACTIVE before the mode register was loaded");
            if (a[12]) report("row address bit 12 set on a 4,096-row device");
            if (bank_open[ba]) report($sformatf("ACTIVE to open bank %0d", ba));
            if (now < bank_idle[ba] - 0.01) report($sformatf("ACTIVE bank %0d before its precharge ended (tRP)", ba));
            if (now - bank_act[ba] < T_RC - 0.01) report($sformatf("ACTIVE bank %0d after %0.1f ns (tRC)", ba, now - bank_act[ba]));
            if (now - last_act < T_RRD - 0.01) report("ACTIVE to ACTIVE (tRRD)");
            if (now - last_ref < T_RFC - 0.01) report("ACTIVE after auto refresh (tRFC)");
            if (now - last_mrs < MRD_CLOCKS * T_CK - 0.01) report("ACTIVE after mode register (tMRD)");
            bank_open[ba] = 1;
            bank_row[ba]  = a[11:0];
            bank_act[ba]  = now;
            last_act      = now;
          end

          4'b0101, 4'b0100: begin : read_write
            bit is_write;
            real precharge;
            is_write = command == 4'b0100;
            if (!bank_open[ba]) report($sformatf("%s to closed bank %0d", is_write ? "WRITE" : "READ", ba));
            else if (now - bank_act[ba] < T_RCD - 0.01) report($sformatf("%s after %0.1f ns (tRCD)", is_write ? "WRITE" : "READ", now - bank_act[ba]));
            if (write_left > 0 || read_left > 0) report("burst interrupted");
            if (is_write) begin
              writes++;
              write_bank = ba; write_row = bank_row[ba]; write_column = a[8:0]; write_word = 0;
              write_left = burst_length;
              // The first word is sampled with the command
              if (now - last_dq_change < T_IS) report("write data setup at the write command");
              if (!host_drives) report("write command without data on dq");
              begin : first_word
                bit [31:0] old, value;
                int i;
                i = index(write_bank, write_row, write_column);
                old = mem[i];
                value = dq;
                for (int b = 0; b < 4; b++)
                  if (!dqm[b]) begin
                    if ((^(dq[8*b +: 8])) === 1'bx) report($sformatf("unknown write data %h byte %0d", dq, b));
                    old[8*b +: 8] = value[8*b +: 8];
                  end
                mem[i] = old;
              end
              sampling_dq = 1;
              write_word = 1;
              write_left = burst_length - 1;
              precharge = now + (burst_length - 1 + WR_CLOCKS) * T_CK;
            end else begin
              reads++;
              read_left = burst_length;
              for (int k = 0; k < burst_length; k++) begin
                read_time.push_back(now + (cas_latency - 1 + k) * T_CK);
                read_value.push_back(mem[index(ba, bank_row[ba], {a[8:2], 2'(a[1:0] + k)})]);
                read_last.push_back(k == burst_length - 1);
              end
              -> read_queued;
              precharge = now + burst_length * T_CK;
            end
            if (a[10]) begin
              if (precharge < bank_act[ba] + T_RAS - 0.01) report($sformatf("auto precharge %0.1f ns after ACTIVE (tRAS)", precharge - bank_act[ba]));
              bank_open[ba] = 0;
              bank_idle[ba] = precharge + T_RP;
            end
          end

          4'b0010: begin : precharge_command
            for (int b = 0; b < 4; b++)
              if (a[10] || ba == 2'(b)) begin
                if (bank_open[b] && now - bank_act[b] < T_RAS - 0.01) report("PRECHARGE before tRAS");
                if (now < bank_idle[b] - T_RP - 0.01) report("PRECHARGE during a running auto precharge");
                bank_open[b] = 0;
                bank_idle[b] = now + T_RP;
              end
            if (a[10] && !mode_set) precharged_all = 1;
          end

          4'b0001: begin : refresh
            for (int b = 0; b < 4; b++) begin
              if (bank_open[b]) report($sformatf("AUTO REFRESH with bank %0d open", b));
              if (now < bank_idle[b] - 0.01) report($sformatf("AUTO REFRESH before the precharge of bank %0d ended", b));
            end
            if (now - last_ref < T_RFC - 0.01) report("AUTO REFRESH to AUTO REFRESH (tRFC)");
            if (!precharged_all) report("AUTO REFRESH before the initial PRECHARGE ALL");
            if (mode_set) begin
              refreshes++;
              if (now - refresh_mark > max_refresh_gap)
                max_refresh_gap = now - refresh_mark;
              refresh_mark = now;
            end else
              init_refreshes++;
            last_ref = now;
          end

          4'b0000: begin : load_mode
            for (int b = 0; b < 4; b++)
              if (bank_open[b] || now < bank_idle[b] - 0.01) report("LOAD MODE with a bank not idle");
            if (init_refreshes < 2) report("LOAD MODE after fewer than two AUTO REFRESH");
            if (now - last_ref < T_RFC - 0.01) report("LOAD MODE after auto refresh (tRFC)");
            if (a[3] || a[9] || a[12:7] != 0) report($sformatf("unsupported mode word %h", a));
            case (a[2:0])
              3'd0: burst_length = 1;
              3'd1: burst_length = 2;
              3'd2: burst_length = 4;
              3'd3: burst_length = 8;
              default: report("unsupported burst length");
            endcase
            cas_latency = a[6:4];
            if (cas_latency != 3) report("CAS latency other than 3, for which T_AC is given");
            mode_set = 1;
            last_mrs = now;
            refresh_mark = now;
          end

          default: report($sformatf("unsupported command %b", command));
        endcase
      end

      if (read_left > 0) read_left--;
    end
  end

endmodule
