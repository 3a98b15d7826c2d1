# pins of the small shell lock design, as in constraints/c2rx.lpf

LOCATE COMP "hr_ck" SITE "A10";
IOBUF PORT "hr_ck" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "hr_dq[0]" SITE "E10";
IOBUF PORT "hr_dq[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "hr_dq[1]" SITE "D10";
IOBUF PORT "hr_dq[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "hr_dq[2]" SITE "D9";
IOBUF PORT "hr_dq[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "hr_dq[3]" SITE "C9";
IOBUF PORT "hr_dq[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "led[0]" SITE "AE25";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "AD25";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "AF25";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "AE26";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "AA25";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_n" SITE "AA23";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "AA24";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_mosi" SITE "AB24";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_sck" SITE "AA22";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "osc_25m" SITE "W2";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS25;
LOCATE COMP "link_clk[0]" SITE "N6";
IOBUF PORT "link_clk[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_clk[1]" SITE "K4";
IOBUF PORT "link_clk[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[0]" SITE "J6";
IOBUF PORT "link_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data[1]" SITE "F5";
IOBUF PORT "link_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "osc_25m" 25.0 MHz;
FREQUENCY PORT "link_clk[0]" 100.0 MHz;
FREQUENCY PORT "link_clk[1]" 100.0 MHz;
