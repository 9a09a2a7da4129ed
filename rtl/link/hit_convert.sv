// Module table lookup and z reference to the nominal radius for one merged lane.
module hit_convert #(
  parameter int LAYER = 1
) (
  input  logic                 clk_core,
  input  logic                 rst_core,

  input  logic                 in_valid,
  input  logic [31:0]          in_word,

  input  logic                 tbl_we,
  input  logic [15:0]          tbl_addr,
  input  logic [31:0]          tbl_data,

  output logic                 lane_valid,
  output tsf_pkg::lane_hit_t   lane_hit,

  output logic [15:0]          z_range_errors,
  output logic [15:0]          absent_errors
);

  import tsf_pkg::*;
  import tsf_tables_pkg::*;

  localparam bit IS_LAYER2 = LAYER == 2;

  // TABLE ADDRESSES
  // Layer 1 and 3 keep sigma in the first table. Layer 2 keeps rho1 there and rho3 in the second.
  localparam logic [9:0] PAGE_FIRST  = IS_LAYER2 ? 10'h041 : (10'h040 + 10'(LAYER - 1));
  localparam logic [9:0] PAGE_SECOND = 10'h043;

  function automatic logic [17:0] default_first(input logic [5:0] module_index);
    case (LAYER)
      1:       return SIGMA1[module_index];
      2:       return RHO1[module_index];
      default: return SIGMA3[module_index];
    endcase
  endfunction

  function automatic logic [17:0] default_second(input logic [5:0] module_index);
    return IS_LAYER2 ? RHO3[module_index] : 18'h0;
  endfunction

  // MODULE TABLE
  // The tables hold the generated defaults from configuration on and keep what the host wrote
  // through a core reset, so they have no reset.
  logic [17:0] first_ram  [64];
  logic [17:0] second_ram [64];

  initial
    for (int m = 0; m < 64; m++) begin
      first_ram[m]  = default_first(6'(m));
      second_ram[m] = default_second(6'(m));
    end

  logic write_first, write_second;
  assign write_first  = tbl_we && tbl_addr[15:6] == PAGE_FIRST;
  assign write_second = tbl_we && IS_LAYER2 && tbl_addr[15:6] == PAGE_SECOND;

  always_ff @(posedge clk_core) begin
    if (write_first)
      first_ram[tbl_addr[5:0]] <= tbl_data[17:0];
    if (write_second)
      second_ram[tbl_addr[5:0]] <= tbl_data[17:0];
  end

  // STAGE 1, TABLE READ
  logic        valid1;
  logic [31:0] word1;
  logic [17:0] first1, second1;

  always_ff @(posedge clk_core) begin
    valid1  <= in_valid && !rst_core;
    word1   <= in_word;
    first1  <= first_ram[in_word[29:24]];
    second1 <= second_ram[in_word[29:24]];
  end

  // STAGE 2, MULTIPLIER INPUTS
  // The product is formed on the magnitude of zc, so one unsigned 18 x 18 multiplier holds it.
  logic               valid2, absent2, negative2;
  logic [31:0]        word2;
  logic [17:0]        first2, second2;
  logic [11:0]        magnitude2;
  logic signed [12:0] zc1;

  assign zc1 = $signed({1'b0, word1[11:0]}) - 13'sd1920;

  always_ff @(posedge clk_core) begin
    valid2     <= valid1 && !rst_core;
    word2      <= word1;
    first2     <= first1;
    second2    <= second1;
    absent2    <= first1 == 18'h0 || (IS_LAYER2 && second1 == 18'h0);
    negative2  <= zc1 < 0;
    magnitude2 <= zc1 < 0 ? 12'(-zc1) : 12'(zc1);
  end

  // STAGE 3, PRODUCT
  logic        valid3, absent3, negative3;
  logic [31:0] word3;
  logic [17:0] first3, second3;
  logic [29:0] product3;

  always_ff @(posedge clk_core) begin
    valid3    <= valid2 && !rst_core;
    word3     <= word2;
    absent3   <= absent2;
    negative3 <= negative2;
    first3    <= first2;
    second3   <= second2;
    product3  <= magnitude2 * first2;
  end

  // STAGE 4, SCALED MAGNITUDE
  // A negative product is rounded up before the negation, which gives the floor of the arithmetic shift.
  logic        valid4, absent4, negative4;
  logic [31:0] word4;
  logic [17:0] first4, second4;
  logic [14:0] scaled4;

  always_ff @(posedge clk_core) begin
    valid4    <= valid3 && !rst_core;
    word4     <= word3;
    absent4   <= absent3;
    negative4 <= negative3;
    first4    <= first3;
    second4   <= second3;
    scaled4   <= 15'(product3[29:16]) + 15'(negative3 && product3[15:0] != 16'h0);
  end

  // STAGE 5, ROW
  logic               valid5, absent5;
  logic [31:0]        word5;
  logic [17:0]        first5, second5;
  logic signed [11:0] row5;
  logic signed [15:0] shifted4;

  assign shifted4 = negative4 ? 16'sd1920 - $signed({1'b0, scaled4}) : 16'sd1920 + $signed({1'b0, scaled4});

  always_ff @(posedge clk_core) begin
    valid5  <= valid4 && !rst_core;
    word5   <= word4;
    absent5 <= absent4;
    first5  <= first4;
    second5 <= second4;
    row5    <= 12'(shifted4 >>> 4);
  end

  // STAGE 6, CHECKS
  logic in_range;
  assign in_range = row5 >= 0 && row5 < 12'sd240;

  always_ff @(posedge clk_core)
    if (rst_core) begin
      lane_valid     <= 1'b0;
      lane_hit       <= '0;
      z_range_errors <= '0;
      absent_errors  <= '0;
    end else begin
      lane_valid    <= 1'b0;
      lane_hit.word <= word5;
      lane_hit.row  <= IS_LAYER2 ? 8'h0 : row5[7:0];
      lane_hit.rho1 <= IS_LAYER2 ? first5  : 18'h0;
      lane_hit.rho3 <= IS_LAYER2 ? second5 : 18'h0;

      if (valid5) begin
        if (absent5) begin
          if (absent_errors != 16'hFFFF)
            absent_errors <= absent_errors + 1'b1;
        end else if (!IS_LAYER2 && !in_range) begin
          if (z_range_errors != 16'hFFFF)
            z_range_errors <= z_range_errors + 1'b1;
        end else
          lane_valid <= 1'b1;
      end
    end

endmodule
