// Layer-1 or layer-3 binner: read-modify-write of the row banks, page scrub and reset clear.
module binner #(
  parameter int NBANK = 9
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  slot_start,
  input  logic [1:0]            page,           // page of the running slot
  input  logic                  hit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tsf_pkg::bin_hit_t     hit,            // never late behind the FIFO
  /* verilator lint_on UNUSEDSIGNAL */

  // STORE
  output logic [9:0]            binner_addr,
  input  logic [17:0]           read_a [NBANK],
  output logic [NBANK-1:0]      write_bank,
  output logic [9:0]            write_addr,
  output logic [17:0]           write_data,
  output logic                  scrub_we,
  output logic [9:0]            scrub_addr,
  output logic                  clear,
  output logic [8:0]            clear_addr,

  // STATE
  output logic                  clear_done,
  output logic                  busy,           // a hit in the pipeline
  output logic                  scrub_done,     // next slot's page zeroed
  output logic                  scrub_late,     // sticky, a slot started before its page was zeroed

  // ROW LISTS
  output logic                  list_valid,
  output tsf_pkg::list_hit_t    list_hit
);

  import tsf_pkg::*;

  // RESET CLEAR
  // Both ports write zero, words n and n + 512 of every bank in cycle n.
  always_ff @(posedge clk)
    if (rst) begin
      clear      <= 1'b1;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (clear) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'h1FF) begin
        clear      <= 1'b0;
        clear_done <= 1'b1;
      end
    end

  // BANK AND INDEX
  // The split takes a cycle, so the bin waits a cycle beside it. The row list
  // takes the hit straight from the FIFO.
  logic [4:0] row_index;
  logic [3:0] row_bank;
  logic       held_valid;
  logic [6:0] held_bin;

  always_ff @(posedge clk) begin
    held_valid <= !rst && hit_valid && hit.row < 8'(NROWS);
    held_bin   <= hit.bin;
    list_valid <= !rst && hit_valid && hit.row < 8'(NROWS);
    list_hit   <= '{key: hit.key, row: hit.row, bin: hit.bin, word: hit.word};
  end

  row_split #(.NBANK(NBANK), .WIDTH(8)) u_split (
    .clk, .row(hit.row), .index(row_index), .bank(row_bank)
  );

  // PIPELINE
  typedef struct packed {
    logic              valid;
    logic [3:0]        bank;
    logic [9:0]        addr;
    logic [15:0]       mask;
  } op_t;

  typedef struct packed {
    logic              valid;
    logic [3:0]        bank;
    logic [9:0]        addr;
    logic [15:0]       word;
  } write_t;

  op_t         s0, s1, s2;
  write_t      s3;
  logic [15:0] written1, written2;          // words of the two writes before s3

  always_ff @(posedge clk) begin
    s0 <= '{valid: !rst && held_valid, bank: row_bank, addr: {page, row_index, held_bin[6:4]},
            mask: 16'(1) << held_bin[3:0]};
    s1 <= rst ? '0 : s0;
    s2 <= rst ? '0 : s1;
  end

  assign binner_addr = s0.addr;

  // READ AND BYPASS SELECT
  // The block RAM output leaves time for a single LUT before a register, so
  // the banks are taken in pairs there, and a pair that does not hold the
  // word reads as zero. The read misses the writes presented in its own
  // cycle and the two after it: written2 met it in the block RAM, written1
  // landed after it and s3 has not landed yet. The newest matching write
  // replaces the read word. An operation is compared with the three ahead
  // of it already in s0, so that the pair selects leave registers.
  localparam int NPAIR = (NBANK + 1) / 2;

  logic [2*NPAIR-1:0][15:0] read_word;       // last bank repeated past the end
  logic [NPAIR-1:0][15:0]   pair_word;
  logic [NPAIR-1:0]         pair_read;
  logic [13:0]              s0_target;
  logic                     ahead1, ahead2, ahead3, same1, same2, same3;
  logic                     use_s3, use_written1, use_written2;

  always_comb
    for (int k = 0; k < 2*NPAIR; k++) read_word[k] = read_a[k < NBANK ? k : NBANK - 1][15:0];

  assign s0_target = {s0.bank, s0.addr};
  assign ahead1    = s1.valid && {s1.bank, s1.addr} == s0_target;
  assign ahead2    = s2.valid && {s2.bank, s2.addr} == s0_target;
  assign ahead3    = s3.valid && {s3.bank, s3.addr} == s0_target;

  always_ff @(posedge clk) begin
    same1 <= ahead1;
    same2 <= ahead2;
    same3 <= ahead3;
    for (int g = 0; g < NPAIR; g++)
      pair_read[g] <= !ahead1 && !ahead2 && !ahead3 && s0.bank[3:1] == 3'(g);

    for (int g = 0; g < NPAIR; g++) pair_word[g] <= pair_read[g] ? read_word[2*g + s1.bank[0]] : '0;
    use_s3       <= same1;
    use_written1 <= !same1 && same2;
    use_written2 <= !same1 && !same2 && same3;
  end

  // MERGE
  logic [15:0] merged;

  always_comb begin
    merged = s2.mask;
    for (int g = 0; g < NPAIR; g++) merged = merged | pair_word[g];
    if (use_s3)       merged = merged | s3.word;
    if (use_written1) merged = merged | written1;
    if (use_written2) merged = merged | written2;
  end

  // WRITE
  always_ff @(posedge clk)
    if (rst) begin
      s3       <= '0;
      written1 <= '0;
      written2 <= '0;
    end else begin
      s3       <= '{valid: s2.valid, bank: s2.bank, addr: s2.addr, word: merged};
      written1 <= s3.word;
      written2 <= written1;
    end

  always_comb
    for (int k = 0; k < NBANK; k++) write_bank[k] = s3.valid && s3.bank == 4'(k);

  assign write_addr = s3.addr;
  assign write_data = {2'b00, s3.word};
  assign busy       = held_valid || s0.valid || s1.valid || s2.valid || s3.valid;

  // PAGE SCRUB
  // Every word of the next slot's page is zeroed in the cycles in which the
  // binner writes no bank. The next page was last used three slots ago.
  logic [7:0] scrub_count;

  assign scrub_we   = !clear && !scrub_done && !s3.valid;
  assign scrub_addr = {page + 2'd1, scrub_count[7:0]};

  always_ff @(posedge clk)
    if (rst) begin
      scrub_count <= '0;
      scrub_done  <= 1'b1;
      scrub_late  <= 1'b0;
    end else if (slot_start) begin
      if (!scrub_done) scrub_late <= 1'b1;
      scrub_count <= '0;
      scrub_done  <= 1'b0;
    end else if (scrub_we) begin
      scrub_count <= scrub_count + 8'd1;
      if (scrub_count == 8'(engine_pkg::PAGE_WORDS - 1)) scrub_done <= 1'b1;
    end

endmodule
