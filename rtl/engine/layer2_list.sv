// Layer-2 hit list of one sector, in lane order.
module layer2_list #(
  parameter int SECTOR = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tsf_pkg::event_ctrl_t   ev,
  input  logic                   armed,
  input  logic                   hit_valid,
  input  tsf_pkg::lane_hit_t     hit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   read_en,
  input  logic [6:0]             read_index,
  output engine_pkg::l2_entry_t  read_data,
  output logic [7:0]             count,
  output logic [7:0]             overflow,      // saturating
  output logic [7:0]             late_count
);

  import tsf_pkg::*;

  localparam int PHI_LOW  = 512 + 640 * SECTOR;
  localparam int PHI_HIGH = 1151 + 640 * SECTOR;

  logic       in_sector, on_time, take;
  logic [6:0] write_index;

  assign in_sector = hit_valid && armed && hit.word[23:12] >= 12'(PHI_LOW) && hit.word[23:12] <= 12'(PHI_HIGH);
  assign on_time   = ev.cycle <= 11'(INPUT_DEADLINE);
  assign take      = in_sector && on_time && (ev.start || count < 8'(MAX_L2));

  // A hit in the first cycle of a slot opens the new list.
  assign write_index = ev.start ? 7'd0 : count[6:0];

  (* no_rw_check *) engine_pkg::l2_entry_t mem [128];

  always_ff @(posedge clk)
    if (take) mem[write_index] <= '{word: hit.word, rho1: hit.rho1, rho3: hit.rho3};

  always_ff @(posedge clk)
    if (read_en) read_data <= mem[read_index];

  always_ff @(posedge clk)
    if (rst) begin
      count      <= '0;
      overflow   <= '0;
      late_count <= '0;
    end else if (ev.start) begin
      count      <= 8'(in_sector);
      overflow   <= '0;
      late_count <= '0;
    end else begin
      if (take) count <= count + 8'd1;
      if (in_sector && on_time && count == 8'(MAX_L2) && overflow != 8'hFF) overflow <= overflow + 8'd1;
      if (in_sector && !on_time && late_count != 8'hFF) late_count <= late_count + 8'd1;
    end

endmodule
