set top $::env(TOP)
set out $::env(OUT)
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# READ
# Vendor black boxes and our I/O register declarations go in as libraries, so
# read_slang knows the ports and parameters of every primitive.
yosys read_slang -v $cells -v flow/io_cells.v -f $::env(FILES) --top $top

# LOCAL RESET COPIES
# The async FIFOs, the row readers and the reset copies register their domain
# resets locally.
# Marked as kept, these registers survive the merge pass, which would
# otherwise fold them into one register per domain that drives logic across
# the die.
yosys proc
yosys setattr -set keep 1 w:*reset_local %ci1:+\$dff,\$adff,\$aldff\[Q\]

# SYNTHESIZE
yosys synth_ecp5 -top $top -json $out/$top.json

# REPORT
yosys tee -q -o $out/stat.json stat -json
