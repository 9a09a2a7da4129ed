// Bit-pattern store of one layer, one full copy per band row.
module pattern_store #(
  parameter int NCOPY = 8
) (
  input  logic              clk,
  input  logic              search,                  // road finder owns every port

  // SEARCH READS
  input  logic [NCOPY-1:0]  read_en,
  input  logic [9:0]        read_addr [NCOPY][4],    // even A, even B, odd A, odd B
  output logic [17:0]       read_data [NCOPY][4],

  // READ-MODIFY-WRITE
  input  logic              rmw_read,                // copy 0, both block RAMs
  input  logic [9:0]        rmw_read_addr,
  output logic [17:0]       rmw_even,
  output logic [17:0]       rmw_odd,
  input  logic              rmw_write_even,          // every copy
  input  logic              rmw_write_odd,
  input  logic [9:0]        rmw_write_addr,
  input  logic [17:0]       rmw_write_data,

  // CLEAR
  input  logic              clear,                   // zero words clear_addr and clear_addr + 480
  input  logic [8:0]        clear_addr
);

  localparam logic [9:0] CLEAR_HALF = 10'd480;

  for (genvar i = 0; i < NCOPY; i++) begin : g_copy
    for (genvar p = 0; p < 2; p++) begin : g_half     // 0 even chunks, 1 odd chunks
      logic        en_a, we_a, en_b, we_b, rmw_write;
      logic [9:0]  addr_a, addr_b;
      logic [17:0] wd_b;

      assign rmw_write = p == 0 ? rmw_write_even : rmw_write_odd;

      always_comb begin
        if (clear) begin
          en_a   = 1'b1;
          we_a   = 1'b1;
          addr_a = {1'b0, clear_addr};
          en_b   = 1'b1;
          we_b   = 1'b1;
          addr_b = {1'b0, clear_addr} + CLEAR_HALF;
          wd_b   = '0;
        end else if (search) begin
          en_a   = read_en[i];
          we_a   = 1'b0;
          addr_a = read_addr[i][2*p];
          en_b   = read_en[i];
          we_b   = 1'b0;
          addr_b = read_addr[i][2*p+1];
          wd_b   = rmw_write_data;
        end else begin
          en_a   = i == 0 ? rmw_read : 1'b0;
          we_a   = 1'b0;
          addr_a = rmw_read_addr;
          en_b   = rmw_write;
          we_b   = rmw_write;
          addr_b = rmw_write_addr;
          wd_b   = rmw_write_data;
        end
      end

      store_ebr u_ebr (
        .clk,
        .en_a, .we_a, .addr_a, .wd_a('0), .rd_a(read_data[i][2*p]),
        .en_b, .we_b, .addr_b, .wd_b,     .rd_b(read_data[i][2*p+1])
      );
    end
  end

  assign rmw_even = read_data[0][0];
  assign rmw_odd  = read_data[0][2];

endmodule
