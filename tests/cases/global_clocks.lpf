# Pins of the primary clock case, those of the card
LOCATE COMP "board_rst_n" SITE "B13";
IOBUF PORT "board_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
FREQUENCY PORT "clk_core_in" 75 MHZ;
LOCATE COMP "clk_core_in" SITE "A12";
IOBUF PORT "clk_core_in" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_host_in" 50 MHZ;
LOCATE COMP "clk_host_in" SITE "D13";
IOBUF PORT "clk_host_in" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rx_clk[0]" 120 MHZ;
LOCATE COMP "rx_clk[0]" SITE "K23";
IOBUF PORT "rx_clk[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[1]" 120 MHZ;
LOCATE COMP "rx_clk[1]" SITE "N21";
IOBUF PORT "rx_clk[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[2]" 120 MHZ;
LOCATE COMP "rx_clk[2]" SITE "H24";
IOBUF PORT "rx_clk[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[3]" 120 MHZ;
LOCATE COMP "rx_clk[3]" SITE "H25";
IOBUF PORT "rx_clk[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[4]" 120 MHZ;
LOCATE COMP "rx_clk[4]" SITE "H3";
IOBUF PORT "rx_clk[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[5]" 120 MHZ;
LOCATE COMP "rx_clk[5]" SITE "H2";
IOBUF PORT "rx_clk[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[6]" 120 MHZ;
LOCATE COMP "rx_clk[6]" SITE "K4";
IOBUF PORT "rx_clk[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[7]" 120 MHZ;
LOCATE COMP "rx_clk[7]" SITE "N6";
IOBUF PORT "rx_clk[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "result" SITE "D9";
IOBUF PORT "result" IO_TYPE=LVCMOS33;
