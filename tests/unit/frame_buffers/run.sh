#!/bin/bash
set -uo pipefail
HERE=$(cd "$(dirname "$0")" && pwd)
REPO=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$REPO/build}/unit/frame_buffers
mkdir -p "$BUILD"
SOURCES=("$REPO/rtl/mem/frame_buffers.sv" "$HERE/tb_frame_buffers.sv")
status=0

for display in 0 1; do
    timeout 120 verilator --lint-only -Wall -GDISPLAY=$display "$REPO/rtl/mem/frame_buffers.sv" \
        || { echo "lint of frame_buffers with DISPLAY=$display failed"; exit 1; }
done

# The testbench is built without -Wall, and its warnings stay in the log. The
# C++ is built without optimization, because the build takes far longer than
# the run.
timeout 600 verilator --binary --timing -Wno-fatal --top-module tb_frame_buffers -Mdir "$BUILD/verilator" -o tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${SOURCES[@]}" > "$BUILD/verilator_build.log" 2>&1 \
    || { cat "$BUILD/verilator_build.log"; echo "verilator build failed"; exit 1; }
timeout 600 "$BUILD/verilator/tb" | tee "$BUILD/verilator.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1
grep -qx "[0-9]* passed, 0 failed" "$BUILD/verilator.log" || status=1

timeout 300 iverilog -g2012 -o "$BUILD/tb.vvp" "${SOURCES[@]}" > "$BUILD/icarus_build.log" 2>&1 \
    || { cat "$BUILD/icarus_build.log"; echo "icarus build failed"; exit 1; }
timeout 900 vvp -n "$BUILD/tb.vvp" | tee "$BUILD/icarus.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1
grep -qx "[0-9]* passed, 0 failed" "$BUILD/icarus.log" || status=1

# PLANTED FAULTS
# Each fault is put into a copy of the RTL, and the testbench must fail on it.
plant() {
    local name=$1 old=$2 new=$3
    local dir="$BUILD/fault_$name"
    mkdir -p "$dir"
    python3 - "$REPO/rtl/mem/frame_buffers.sv" "$dir/frame_buffers.sv" "$old" "$new" <<'PY' || return 1
import sys
text = open(sys.argv[1]).read()
if text.count(sys.argv[3]) != 1:
    sys.exit("fault site not found exactly once: " + sys.argv[3])
open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))
PY
    timeout 300 iverilog -g2012 -o "$dir/tb.vvp" "$dir/frame_buffers.sv" "$HERE/tb_frame_buffers.sv" \
        > "$dir/build.log" 2>&1 || { echo "fault $name did not build"; return 1; }
    timeout 900 vvp -n "$dir/tb.vvp" > "$dir/run.log" 2>&1
    if grep -q "^[0-9]* passed, [1-9][0-9]* failed" "$dir/run.log"; then
        echo "fault $name caught: $(grep -c '^FAIL' "$dir/run.log") tests failed"
        return 0
    fi
    echo "fault $name NOT caught"
    return 1
}

plant open_matches_old "if (newest_has && buffer_frame[newest_index] == cmd_frame" \
    "if ((buffer_state[0] == COMPLETE && buffer_frame[0] == cmd_frame && buffer_valid[0]) || newest_has && buffer_frame[newest_index] == cmd_frame" || status=1
plant open_ignores_valid "&& buffer_valid[newest_index]) begin" ") begin" || status=1
plant newest_not_kept "keepers[i] = {newest_has && newest_index == 2'(i)," "keepers[i] = {1'b0," || status=1
plant stale_display_close "if (DISPLAY != 0 && display_has) begin" "if (DISPLAY != 0) begin" || status=1
plant loss_keeps_reader "next_writer_has = 1'b0;
                    next_reader_has = 1'b0;" "next_writer_has = 1'b0;" || status=1
plant loss_answer_not_ok "result_ok = 1'b1;
                end

                OP_STALE" "result_ok = 1'b0;
                end

                OP_STALE" || status=1

exit $status
