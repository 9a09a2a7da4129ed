// Block RAM FIFO in front of one binner: two banks, each taking one candidate a cycle from three links.
module binner_fifo #(
  parameter int DEPTH = 256
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,                // slot start
  input  logic                  accept,               // stores ready and a slot running
  input  logic                  intake_open,          // cycle before SEARCH_START
  input  logic [5:0]            in_valid,
  input  tsf_pkg::bin_hit_t     in_hit [6],
  output logic [5:0]            in_ready,
  output logic                  out_valid,
  output tsf_pkg::bin_hit_t     out_hit,
  output logic                  empty,                // nothing stored or in the output stage
  output logic [7:0]            late_count
);

  import tsf_pkg::*;

  // Bank 0 takes links 0 to 2 and bank 1 links 3 to 5. The binner results do
  // not depend on the order of the hits, so the banks are read in turn and
  // need not keep an order between them.
  localparam int BANK_DEPTH = DEPTH / 2;
  localparam int AW = $clog2(BANK_DEPTH);

  logic [1:0]    pop, stored, full, taken;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][AW:0] count;          // entries, read by the engine testbench
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]    take, late, drop, late_take;

  // LATE COUNT
  // The router marks a hit late by its arrival at the section cut. A hit that
  // still waits here at SEARCH_START is dropped and counted as well, which
  // only a binner load above the specification's can cause.
  always_comb
    for (int n = 0; n < 6; n++) late[n] = in_hit[n].late;

  assign drop      = in_valid & (intake_open ? late : 6'h3F);
  assign late_take = accept ? drop : 6'h0;

  always_ff @(posedge clk)
    if (rst || flush) late_count <= '0;
    else begin
      logic [3:0] sum;
      sum = '0;
      for (int n = 0; n < 6; n++) sum = sum + 4'(late_take[n]);
      if (sum != 0) late_count <= 9'(late_count) + 9'(sum) > 9'd255 ? 8'hFF : late_count + 8'(sum);
    end

  // Hits before the first slot after the store clear, and late hits, are
  // taken and dropped, so no link waits on them.
  assign in_ready = rst ? 6'h0 : !accept ? 6'h3F : drop | take;

  // BANKS
  // The pointers carry one bit above the address, so equal pointers mean an
  // empty bank and pointers a bank apart a full one.
  bin_hit_t [1:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [1:0]     turn;            // link of the three that goes first
    logic [2:0]     valid, rotated, pick;
    logic [AW:0]    tail, head;
    bin_hit_t       write_data;
    (* ram_style = "block", no_rw_check *) bin_hit_t mem [BANK_DEPTH];

    // The first valid link from the turn's link on
    assign valid = in_valid[3*b +: 3];
    always_comb begin
      case (turn)
        2'd1:    rotated = {valid[0], valid[2:1]};
        2'd2:    rotated = {valid[1:0], valid[2]};
        default: rotated = valid;
      endcase
      pick = rotated & (~rotated + 3'd1);
      case (turn)
        2'd1:    pick = {pick[1:0], pick[2]};
        2'd2:    pick = {pick[0], pick[2:1]};
        default: ;
      endcase
    end

    // The data select takes the pick before the enable. With the enable in
    // it, synthesis built every data bit from the whole enable cone. A late
    // candidate is picked like any other and only its write is stopped, which
    // keeps the late marks off the write data. The bank loses that cycle,
    // which can happen only after the section cut.
    assign take[3*b +: 3] = accept && intake_open && !full[b] && !flush ? pick & ~late[3*b +: 3] : 3'b000;
    assign taken[b]       = take[3*b +: 3] != '0;
    assign stored[b]      = tail != head;
    assign full[b]        = (tail ^ head) == (AW+1)'(BANK_DEPTH);
    assign count[b]       = tail - head;

    always_comb begin
      write_data = '0;
      for (int n = 0; n < 3; n++) if (pick[n]) write_data = write_data | in_hit[3*b + n];
    end

    always_ff @(posedge clk) if (taken[b]) mem[tail[AW-1:0]] <= write_data;
    always_ff @(posedge clk) read_data[b] <= mem[head[AW-1:0]];

    always_ff @(posedge clk)
      if (rst || flush) begin
        turn <= '0;
        tail <= '0;
        head <= '0;
      end else begin
        turn <= turn == 2'd2 ? 2'd0 : turn + 2'd1;
        if (taken[b]) tail <= tail + (AW+1)'(1);
        if (pop[b])   head <= head + (AW+1)'(1);
      end
  end

  // READ
  // One entry a cycle, from the banks in turn when both hold entries. The
  // block RAM output is registered once more before the binner's row split.
  logic last_bank, read_valid, read_bank;

  always_comb begin
    pop = '0;
    if (stored[0] && (!stored[1] || !last_bank)) pop[0] = 1'b1;
    else if (stored[1]) pop[1] = 1'b1;
  end

  always_ff @(posedge clk)
    if (rst || flush) begin
      last_bank  <= 1'b0;
      read_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      if (pop != '0) last_bank <= pop[0];
      read_valid <= pop != '0;
      out_valid  <= read_valid;
    end

  always_ff @(posedge clk) begin
    read_bank <= pop[1];
    out_hit   <= read_data[read_bank];
  end

  assign empty = stored == '0 && !read_valid && !out_valid;

endmodule
