# oscillator
LOCATE COMP "osc_left" SITE "A6";
IOBUF PORT "osc_left" IO_TYPE=LVCMOS33;
LOCATE COMP "osc_right" SITE "A19";
IOBUF PORT "osc_right" IO_TYPE=LVCMOS33;

# side a descriptor link, bank 7
LOCATE COMP "descriptor_a_clock" SITE "F2";
IOBUF PORT "descriptor_a_clock" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[0]" SITE "G3";
IOBUF PORT "descriptor_a_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[1]" SITE "H5";
IOBUF PORT "descriptor_a_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[2]" SITE "H4";
IOBUF PORT "descriptor_a_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[3]" SITE "D2";
IOBUF PORT "descriptor_a_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[4]" SITE "C1";
IOBUF PORT "descriptor_a_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[5]" SITE "B2";
IOBUF PORT "descriptor_a_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[6]" SITE "A2";
IOBUF PORT "descriptor_a_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[7]" SITE "E5";
IOBUF PORT "descriptor_a_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[8]" SITE "F4";
IOBUF PORT "descriptor_a_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[9]" SITE "C3";
IOBUF PORT "descriptor_a_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[10]" SITE "E4";
IOBUF PORT "descriptor_a_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[11]" SITE "A3";
IOBUF PORT "descriptor_a_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_a_data[12]" SITE "C4";
IOBUF PORT "descriptor_a_data[12]" IO_TYPE=LVDS DIFFRESISTOR=100;

# side b descriptor link, bank 2
LOCATE COMP "descriptor_b_clock" SITE "J20";
IOBUF PORT "descriptor_b_clock" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[0]" SITE "J19";
IOBUF PORT "descriptor_b_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[1]" SITE "J18";
IOBUF PORT "descriptor_b_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[2]" SITE "G19";
IOBUF PORT "descriptor_b_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[3]" SITE "F20";
IOBUF PORT "descriptor_b_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[4]" SITE "E20";
IOBUF PORT "descriptor_b_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[5]" SITE "D20";
IOBUF PORT "descriptor_b_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[6]" SITE "C20";
IOBUF PORT "descriptor_b_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[7]" SITE "J17";
IOBUF PORT "descriptor_b_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[8]" SITE "H18";
IOBUF PORT "descriptor_b_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[9]" SITE "G16";
IOBUF PORT "descriptor_b_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[10]" SITE "F17";
IOBUF PORT "descriptor_b_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[11]" SITE "E18";
IOBUF PORT "descriptor_b_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "descriptor_b_data[12]" SITE "D18";
IOBUF PORT "descriptor_b_data[12]" IO_TYPE=LVDS DIFFRESISTOR=100;

# side a result link, bank 6
LOCATE COMP "result_a_clock" SITE "K4";
IOBUF PORT "result_a_clock" IO_TYPE=LVDS;
LOCATE COMP "result_a_data[0]" SITE "J4";
IOBUF PORT "result_a_data[0]" IO_TYPE=LVDS;
LOCATE COMP "result_a_data[1]" SITE "K2";
IOBUF PORT "result_a_data[1]" IO_TYPE=LVDS;
LOCATE COMP "result_a_data[2]" SITE "M4";
IOBUF PORT "result_a_data[2]" IO_TYPE=LVDS;
LOCATE COMP "result_a_data[3]" SITE "N3";
IOBUF PORT "result_a_data[3]" IO_TYPE=LVDS;

# side b result link, bank 3
LOCATE COMP "result_b_clock" SITE "N17";
IOBUF PORT "result_b_clock" IO_TYPE=LVDS;
LOCATE COMP "result_b_data[0]" SITE "L16";
IOBUF PORT "result_b_data[0]" IO_TYPE=LVDS;
LOCATE COMP "result_b_data[1]" SITE "N16";
IOBUF PORT "result_b_data[1]" IO_TYPE=LVDS;
LOCATE COMP "result_b_data[2]" SITE "N19";
IOBUF PORT "result_b_data[2]" IO_TYPE=LVDS;
LOCATE COMP "result_b_data[3]" SITE "P20";
IOBUF PORT "result_b_data[3]" IO_TYPE=LVDS;

# rgmii receive
LOCATE COMP "rgmii_rx_clock" SITE "B12";
IOBUF PORT "rgmii_rx_clock" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_control" SITE "C12";
IOBUF PORT "rgmii_rx_control" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_data[0]" SITE "D11";
IOBUF PORT "rgmii_rx_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_data[1]" SITE "E11";
IOBUF PORT "rgmii_rx_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_data[2]" SITE "D12";
IOBUF PORT "rgmii_rx_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_data[3]" SITE "E12";
IOBUF PORT "rgmii_rx_data[3]" IO_TYPE=LVCMOS33;

# rgmii transmit
LOCATE COMP "rgmii_tx_clock" SITE "A12";
IOBUF PORT "rgmii_tx_clock" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_tx_control" SITE "A13";
IOBUF PORT "rgmii_tx_control" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_tx_data[0]" SITE "B13";
IOBUF PORT "rgmii_tx_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_tx_data[1]" SITE "C13";
IOBUF PORT "rgmii_tx_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_tx_data[2]" SITE "D13";
IOBUF PORT "rgmii_tx_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_tx_data[3]" SITE "E13";
IOBUF PORT "rgmii_tx_data[3]" IO_TYPE=LVCMOS33;

# phy management
LOCATE COMP "mdio_clock" SITE "A14";
IOBUF PORT "mdio_clock" IO_TYPE=LVCMOS33;
LOCATE COMP "mdio_data" SITE "C14";
IOBUF PORT "mdio_data" IO_TYPE=LVCMOS33;
LOCATE COMP "phy_reset_n" SITE "D14";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33;

# configuration flash, bank 8
LOCATE COMP "flash_cs_n" SITE "R2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_data[0]" SITE "W2";
IOBUF PORT "flash_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_data[1]" SITE "V2";
IOBUF PORT "flash_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_data[2]" SITE "Y2";
IOBUF PORT "flash_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_data[3]" SITE "W1";
IOBUF PORT "flash_data[3]" IO_TYPE=LVCMOS33;
