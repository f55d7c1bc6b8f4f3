# DAC reference
LOCATE COMP "clk_ref" SITE "W2";
IOBUF PORT "clk_ref" IO_TYPE=LVDS;

# left side, bank 6
LOCATE COMP "left_data[0]" SITE "L2";
LOCATE COMP "left_data[1]" SITE "N1";
LOCATE COMP "left_data[2]" SITE "P4";
LOCATE COMP "left_data[3]" SITE "R4";
LOCATE COMP "left_clock" SITE "V4";
LOCATE COMP "left_frame" SITE "W4";
LOCATE COMP "left_data[4]" SITE "T3";
LOCATE COMP "left_data[5]" SITE "P2";
LOCATE COMP "left_data[6]" SITE "V1";
LOCATE COMP "left_data[7]" SITE "V3";
IOBUF PORT "left_data[0]" IO_TYPE=LVDS;
IOBUF PORT "left_data[1]" IO_TYPE=LVDS;
IOBUF PORT "left_data[2]" IO_TYPE=LVDS;
IOBUF PORT "left_data[3]" IO_TYPE=LVDS;
IOBUF PORT "left_clock" IO_TYPE=LVDS;
IOBUF PORT "left_frame" IO_TYPE=LVDS;
IOBUF PORT "left_data[4]" IO_TYPE=LVDS;
IOBUF PORT "left_data[5]" IO_TYPE=LVDS;
IOBUF PORT "left_data[6]" IO_TYPE=LVDS;
IOBUF PORT "left_data[7]" IO_TYPE=LVDS;

# right side, bank 3
LOCATE COMP "right_data[0]" SITE "L25";
LOCATE COMP "right_data[1]" SITE "N26";
LOCATE COMP "right_data[2]" SITE "P23";
LOCATE COMP "right_data[3]" SITE "R23";
LOCATE COMP "right_clock" SITE "V23";
LOCATE COMP "right_frame" SITE "W23";
LOCATE COMP "right_data[4]" SITE "T24";
LOCATE COMP "right_data[5]" SITE "P25";
LOCATE COMP "right_data[6]" SITE "V26";
LOCATE COMP "right_data[7]" SITE "V24";
IOBUF PORT "right_data[0]" IO_TYPE=LVDS;
IOBUF PORT "right_data[1]" IO_TYPE=LVDS;
IOBUF PORT "right_data[2]" IO_TYPE=LVDS;
IOBUF PORT "right_data[3]" IO_TYPE=LVDS;
IOBUF PORT "right_clock" IO_TYPE=LVDS;
IOBUF PORT "right_frame" IO_TYPE=LVDS;
IOBUF PORT "right_data[4]" IO_TYPE=LVDS;
IOBUF PORT "right_data[5]" IO_TYPE=LVDS;
IOBUF PORT "right_data[6]" IO_TYPE=LVDS;
IOBUF PORT "right_data[7]" IO_TYPE=LVDS;

# harness controls and status, left, bank 6
LOCATE COMP "reset_pin[0]" SITE "K1";
LOCATE COMP "sample_ce_pin[0]" SITE "L1";
LOCATE COMP "frame_first_pin[0]" SITE "M3";
LOCATE COMP "mute_pin[0]" SITE "N3";
LOCATE COMP "fs_event_pin[0]" SITE "L3";
LOCATE COMP "word_serial[0]" SITE "R1";
LOCATE COMP "left_status[0]" SITE "H1";
LOCATE COMP "left_status[1]" SITE "H2";
LOCATE COMP "left_status[2]" SITE "H3";
LOCATE COMP "left_status[3]" SITE "J1";
LOCATE COMP "left_status[4]" SITE "J3";
LOCATE COMP "left_status[5]" SITE "T1";
LOCATE COMP "left_status[6]" SITE "T2";
IOBUF PORT "reset_pin[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sample_ce_pin[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "frame_first_pin[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "mute_pin[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "fs_event_pin[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "word_serial[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "left_status[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "left_status[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "left_status[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "left_status[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "left_status[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "left_status[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "left_status[6]" IO_TYPE=LVCMOS25;

# harness controls and status, right, bank 3
LOCATE COMP "reset_pin[1]" SITE "K26";
LOCATE COMP "sample_ce_pin[1]" SITE "L26";
LOCATE COMP "frame_first_pin[1]" SITE "M24";
LOCATE COMP "mute_pin[1]" SITE "N24";
LOCATE COMP "fs_event_pin[1]" SITE "L24";
LOCATE COMP "word_serial[1]" SITE "R26";
LOCATE COMP "right_status[0]" SITE "H24";
LOCATE COMP "right_status[1]" SITE "H26";
LOCATE COMP "right_status[2]" SITE "J24";
LOCATE COMP "right_status[3]" SITE "J26";
LOCATE COMP "right_status[4]" SITE "K24";
LOCATE COMP "right_status[5]" SITE "T25";
LOCATE COMP "right_status[6]" SITE "T26";
IOBUF PORT "reset_pin[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sample_ce_pin[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "frame_first_pin[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "mute_pin[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "fs_event_pin[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "word_serial[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "right_status[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "right_status[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "right_status[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "right_status[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "right_status[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "right_status[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "right_status[6]" IO_TYPE=LVCMOS25;
