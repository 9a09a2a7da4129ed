// CRC-32 of the link frames and output records, most significant bit first.
package crc32_pkg;

  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc32_next(input logic [31:0] crc, input logic [11:0] symbol);
    logic [31:0] c;
    c = crc;
    for (int i = 11; i >= 0; i--) begin
      if (c[31] ^ symbol[i])
        c = {c[30:0], 1'b0} ^ 32'h04C11DB7;
      else
        c = {c[30:0], 1'b0};
    end
    return c;
  endfunction

endpackage
