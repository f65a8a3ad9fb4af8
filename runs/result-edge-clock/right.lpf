LOCATE COMP "oscillator" SITE "A19";
IOBUF PORT "oscillator" IO_TYPE=LVCMOS33;
LOCATE COMP "forwarded_clock" SITE "J20";
IOBUF PORT "forwarded_clock" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_data" SITE "J19";
IOBUF PORT "descriptor_data" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "result_clock" SITE "N17";
IOBUF PORT "result_clock" IO_TYPE=LVDS;
LOCATE COMP "result_data[0]" SITE "L16";
IOBUF PORT "result_data[0]" IO_TYPE=LVDS;
LOCATE COMP "result_data[1]" SITE "N16";
IOBUF PORT "result_data[1]" IO_TYPE=LVDS;
LOCATE COMP "result_data[2]" SITE "N19";
IOBUF PORT "result_data[2]" IO_TYPE=LVDS;
LOCATE COMP "result_data[3]" SITE "P20";
IOBUF PORT "result_data[3]" IO_TYPE=LVDS;
FREQUENCY PORT "oscillator" 25 MHZ;
FREQUENCY PORT "forwarded_clock" 300 MHZ;
LOCATE COMP "sample" SITE "J18";
IOBUF PORT "sample" IO_TYPE=LVCMOS25;
