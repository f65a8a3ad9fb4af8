LOCATE COMP "oscillator" SITE "A6";
IOBUF PORT "oscillator" IO_TYPE=LVCMOS33;
LOCATE COMP "forwarded_clock" SITE "F2";
IOBUF PORT "forwarded_clock" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_data" SITE "G3";
IOBUF PORT "descriptor_data" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "result_clock" SITE "K4";
IOBUF PORT "result_clock" IO_TYPE=LVDS;
LOCATE COMP "result_data[0]" SITE "J4";
IOBUF PORT "result_data[0]" IO_TYPE=LVDS;
LOCATE COMP "result_data[1]" SITE "K2";
IOBUF PORT "result_data[1]" IO_TYPE=LVDS;
LOCATE COMP "result_data[2]" SITE "M4";
IOBUF PORT "result_data[2]" IO_TYPE=LVDS;
LOCATE COMP "result_data[3]" SITE "N3";
IOBUF PORT "result_data[3]" IO_TYPE=LVDS;
FREQUENCY PORT "oscillator" 25 MHZ;
FREQUENCY PORT "forwarded_clock" 300 MHZ;
LOCATE COMP "sample" SITE "H5";
IOBUF PORT "sample" IO_TYPE=LVCMOS25;
