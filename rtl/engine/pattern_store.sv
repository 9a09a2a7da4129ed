// Bit-pattern store of one layer, one full copy per band row.
module pattern_store #(
  parameter int NCOPY = 8
) (
  input  logic              clk,
  input  logic              search,                  // road finder owns every port

  // SEARCH READS
  input  logic [NCOPY-1:0]  read_en,                 // block RAM enables, high outside the search
  input  logic [9:0]        read_addr [NCOPY][4],    // even A, even B, odd A, odd B
  output logic [17:0]       read_data [NCOPY][4],

  // BINNER ACCESS
  // Port A reads copy 0 for the read-modify-write and writes every copy
  // during the reset clear; port B writes every copy.
  input  logic              a_we,
  input  logic [9:0]        a_addr,
  output logic [17:0]       a_even,
  output logic [17:0]       a_odd,
  input  logic              b_even,
  input  logic              b_odd,
  input  logic [9:0]        b_addr,
  input  logic [17:0]       b_data
);

  for (genvar i = 0; i < NCOPY; i++) begin : g_copy
    for (genvar p = 0; p < 2; p++) begin : g_half     // 0 even chunks, 1 odd chunks
      logic        en_a, we_a, en_b, we_b;
      logic [9:0]  addr_a, addr_b;

      // The enables come straight from the road finder's advance register,
      // which is high whenever the binner owns the ports, so every read is
      // free-running outside the search and no enable needs logic.
      assign en_a   = read_en[i];
      assign we_a   = !search && a_we;
      assign addr_a = search ? read_addr[i][2*p] : a_addr;
      assign en_b   = read_en[i];
      assign we_b   = !search && (p == 0 ? b_even : b_odd);
      assign addr_b = search ? read_addr[i][2*p+1] : b_addr;

      store_ebr u_ebr (
        .clk,
        .en_a, .we_a, .addr_a, .wd_a('0),   .rd_a(read_data[i][2*p]),
        .en_b, .we_b, .addr_b, .wd_b(b_data), .rd_b(read_data[i][2*p+1])
      );
    end
  end

  assign a_even = read_data[0][0];
  assign a_odd  = read_data[0][2];

endmodule
