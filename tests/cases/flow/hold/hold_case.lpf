# Hold check case pins

# Clocks
FREQUENCY PORT "clk" 100 MHZ;

# Pins
LOCATE COMP "clk" SITE "C18";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "gate" SITE "A10";
IOBUF PORT "gate" IO_TYPE=LVCMOS33;

# Place one lane in each corner, so that the gated clock spreads across the die
LOCATE COMP "data_in[0]" SITE "A6";
IOBUF PORT "data_in[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[0]" SITE "B6";
IOBUF PORT "data_out[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[1]" SITE "A19";
IOBUF PORT "data_in[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[1]" SITE "B20";
IOBUF PORT "data_out[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[2]" SITE "P1";
IOBUF PORT "data_in[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[2]" SITE "P2";
IOBUF PORT "data_out[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[3]" SITE "U17";
IOBUF PORT "data_in[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[3]" SITE "U18";
IOBUF PORT "data_out[3]" IO_TYPE=LVCMOS33;
