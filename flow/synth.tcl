# Whole-design synthesis for the LFE5U-85F
yosys -import
set out $::env(OUT)
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
read_slang $cells flow/io_cells_bb.v {*}$::env(RTL_FILES) --top $::env(TOP)
synth_ecp5 -top $::env(TOP) -json $out/$::env(TOP).json
tee -q -o $out/stat.txt stat
