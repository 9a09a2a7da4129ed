FREQUENCY PORT "clk_core" 160 MHZ;
FREQUENCY PORT "clk_link" 320 MHZ;

LOCATE COMP "clk_link" SITE "H3";
IOBUF PORT "clk_link" IO_TYPE=LVDS;
LOCATE COMP "lane[0]" SITE "L2";
LOCATE COMP "lane[1]" SITE "N1";
LOCATE COMP "lane[2]" SITE "P4";
IOBUF PORT "lane[0]" IO_TYPE=LVDS;
IOBUF PORT "lane[1]" IO_TYPE=LVDS;
IOBUF PORT "lane[2]" IO_TYPE=LVDS;

LOCATE COMP "clk_core" SITE "K4";
IOBUF PORT "clk_core" IO_TYPE=LVCMOS25;
LOCATE COMP "rst_link" SITE "D4";
LOCATE COMP "rst_core" SITE "D3";
LOCATE COMP "scan_in" SITE "D2";
LOCATE COMP "scan_out" SITE "E1";
IOBUF PORT "rst_link" IO_TYPE=LVCMOS25;
IOBUF PORT "rst_core" IO_TYPE=LVCMOS25;
IOBUF PORT "scan_in" IO_TYPE=LVCMOS25;
IOBUF PORT "scan_out" IO_TYPE=LVCMOS25;
