# reference and frame sync
LOCATE COMP "clk_ref" SITE "W2";
IOBUF PORT "clk_ref" IO_TYPE=LVDS;
FREQUENCY PORT "clk_ref" 30.72 MHZ;
LOCATE COMP "frame_sync" SITE "M3";
IOBUF PORT "frame_sync" IO_TYPE=LVCMOS25;

# left, bank 6
LOCATE COMP "left_data[0]" SITE "P4";
LOCATE COMP "left_data[1]" SITE "R4";
LOCATE COMP "left_data[2]" SITE "V4";
LOCATE COMP "left_data[3]" SITE "W4";
LOCATE COMP "left_clk_div" SITE "T3";
IOBUF PORT "left_data[0]" IO_TYPE=LVDS;
IOBUF PORT "left_data[1]" IO_TYPE=LVDS;
IOBUF PORT "left_data[2]" IO_TYPE=LVDS;
IOBUF PORT "left_data[3]" IO_TYPE=LVDS;
IOBUF PORT "left_clk_div" IO_TYPE=LVDS;

# right, bank 3
LOCATE COMP "right_data[0]" SITE "P23";
LOCATE COMP "right_data[1]" SITE "R23";
LOCATE COMP "right_data[2]" SITE "V23";
LOCATE COMP "right_data[3]" SITE "W23";
LOCATE COMP "right_clk_div" SITE "T24";
IOBUF PORT "right_data[0]" IO_TYPE=LVDS;
IOBUF PORT "right_data[1]" IO_TYPE=LVDS;
IOBUF PORT "right_data[2]" IO_TYPE=LVDS;
IOBUF PORT "right_data[3]" IO_TYPE=LVDS;
IOBUF PORT "right_clk_div" IO_TYPE=LVDS;
