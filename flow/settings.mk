# device
DEVICE_PACKAGE := CABGA381
DEVICE_FLAGS := --85k --package $(DEVICE_PACKAGE) --speed 8
CELL_TIMING := /usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json

# synthesis
TOP := ermine_top
RTL_LIST := flow/rtl_files.f

# constraints
PIN_LPF := constraints/ermine.lpf
TIMING_LPF := constraints/timing.lpf

# place and route; the first seed is the committed one
SEEDS := $(shell cat flow/seeds)
PLACER := static
HOLD_ROUTE_FACTOR := 0.5
HOLD_MARGIN := 0
CROSSING_BOUNDS := flow/crossing_bounds.csv

# 1 confines the update engine and its scrubber to the region of flow/pre_place.py
ENGINE_REGION ?= 0

# bitstream and flash
# ecpmulti rewrites each image and drops the SPI mode command, so the flash copies load in
# plain SPI reads; SPI_MODE only holds for a bitstream loaded alone
SPI_MODE := qspi
PRIMARY_USERCODE := 0x45524d31
FALLBACK_USERCODE := 0x45524d30

# configuration clock of the flash budget in MHz, one of the fixed rates that ecppack accepts
CONFIG_CLOCK_MHZ := 19.4

# assumed: the board's QSPI part holds 128 Mbit, and its block protection covers the upper
# half, where the fallback and the jump block sit
FLASH_MBIT := 128
FALLBACK_ADDRESS := 0x800000

# input delays read back from the images
# nextpnr packs 39 taps (IOLOGICx.DELAY.DEL_VALUE 0100111) for a DELAYG in mode SCLK_CENTERED without a
# DEL_VALUE, as a bitstream of a design of these cells alone shows
INPUT_DELAY_TAPS := 39
INPUT_DELAY_PORTS := rgmii_rx_data[0] rgmii_rx_data[1] rgmii_rx_data[2] rgmii_rx_data[3] rgmii_rx_control

# time limits in seconds
SYNTH_TIMEOUT := 1800
PACK_TIMEOUT := 900
PNR_TIMEOUT := 10800
