// Clause 22 MDIO master with MDC at a 64th of the system clock (1.95 MHz), and the PHY reset.
module mdio_master #(
  parameter int RESET_CYCLES = 1_250_000     // PHY reset after a system reset, 10 ms
) (
  input  logic         clk_sys,
  input  logic         rst_sys,

  input  logic         start,                // one cycle
  input  logic [26:0]  command,              // {write, phy[4:0], register[4:0], data[15:0]}
  output logic         busy,
  output logic [15:0]  read_data,

  input  logic         phy_hold,
  output logic         phy_in_reset,
  output logic         phy_reset_n,

  output logic         mdc,
  output logic         mdio_out,
  output logic         mdio_oe,
  input  logic         mdio_in
);

  // PHY RESET
  logic [20:0] reset_timer;

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      reset_timer  <= '0;
      phy_in_reset <= 1'b1;
    end else begin
      if (reset_timer != 21'(RESET_CYCLES))
        reset_timer <= reset_timer + 1'b1;
      phy_in_reset <= phy_hold || reset_timer != 21'(RESET_CYCLES);
    end

  assign phy_reset_n = !phy_in_reset;

  // FRAME
  // 32 preamble ones, start 01, op 01 write or 10 read, PHY and register address, turnaround, data.
  logic [63:0] frame;
  logic [5:0]  bit_count;
  logic [5:0]  divider;
  logic        mdio_sampled;
  logic        read_frame;

  sync2 u_mdio (.clk(clk_sys), .rst(rst_sys), .d(mdio_in), .q(mdio_sampled));

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      busy      <= 1'b0;
      mdc       <= 1'b0;
      mdio_oe   <= 1'b0;
      mdio_out  <= 1'b1;
      divider   <= '0;
      read_data <= '0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (start) begin
        busy       <= 1'b1;
        read_frame <= !command[26];
        frame      <= {32'hFFFF_FFFF, 2'b01, command[26] ? 2'b01 : 2'b10, command[25:16],
                       2'b10, command[15:0]};
        bit_count  <= '0;
        divider    <= '0;
      end
    end else begin
      divider <= divider + 1'b1;

      // Data changes at the falling MDC edge, and read data is taken at the rising edge
      if (divider == 6'd0) begin
        mdc      <= 1'b0;
        mdio_out <= frame[63];
        mdio_oe  <= !(read_frame && bit_count >= 6'd46);
      end

      if (divider == 6'd32) begin
        mdc <= 1'b1;
        if (read_frame && bit_count >= 6'd48)
          read_data <= {read_data[14:0], mdio_sampled};
      end

      if (divider == 6'd63) begin
        frame     <= {frame[62:0], 1'b0};
        bit_count <= bit_count + 1'b1;
        if (bit_count == 6'd63) begin
          busy    <= 1'b0;
          mdc     <= 1'b0;
          mdio_oe <= 1'b0;
        end
      end
    end

endmodule
