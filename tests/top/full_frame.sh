#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
BUILD=$(realpath -m "${BUILD:-build}/full-frame")
export BUILD
log="$BUILD/top/full_frame.log"
start=$(date +%s)

# RUN
TEST_LIST=tests/top/full_frame.txt bash tests/top/run.sh full_frame
status=$?
wall=$(( $(date +%s) - start ))

# FIGURES
# Every figure must be in the log. A missing one fails the run.
failed=0
fail() {
    echo "FAIL full-frame: $1"
    failed=1
}
figure() {
    grep -o "FIGURE $1.*" "$log" 2>/dev/null
}
field() {
    sed -n "s/.* $1=\([^ ]*\).*/\1/p"
}

[ -f "$log" ] || fail "no log at $log"
[ "$status" -eq 0 ] || fail "run.sh exit status $status"
grep -q '^PASS full_frame' "$log" 2>/dev/null || fail "no PASS line in $log"

echo "== figures (log $log)"
pairs=$(figure "pairs frame=all")
if [ -n "$pairs" ]; then
    echo "core clocks per row pair: mean $(field clocks_mean <<< "$pairs"), max $(field clocks_max <<< "$pairs") over $(field count <<< "$pairs") pairs"
else
    fail "core clocks per row pair not measured"
fi
figure "pairs frame=[0-9]"

compared=0
while read -r line; do
    [ -n "$line" ] || continue
    frame=$(field frame <<< "$line")
    valid=$(field valid <<< "$line")
    memory=$(field memory_mismatches <<< "$line")
    completion=$(figure "completion frame=$frame " | field lines)
    output=$(figure "output frame=$frame " | field mismatches)
    shown=$(figure "output frame=$frame " | field display_frames)
    echo "frame $frame: valid $valid, complete ${completion:-?} lines after its last line, memory mismatches $memory, output mismatches ${output:-not compared} in ${shown:-0} display frames"
    [ -n "$completion" ] || fail "frame $frame: completion time not measured"
    if [ -n "$completion" ] && awk -v lines="$completion" 'BEGIN { exit !(lines > 64) }'; then
        fail "frame $frame: mask complete $completion lines after its last line, limit 64"
    fi
    [ "$memory" = 0 ] || fail "frame $frame: $memory pixels differ from the model in memory"
    if [ "$valid" = 1 ]; then
        [ "${output:-x}" = 0 ] && [ "${shown:-0}" -gt 0 ] && compared=$((compared + 1))
    fi
done <<< "$(figure "mask frame=")"
[ "$compared" -gt 0 ] || fail "no refined mask compared with the model in memory and on the output link"
figure "registers"

echo "refined masks compared: $compared"
echo "wall time: $wall s"
if [ $failed -eq 0 ]; then
    echo "PASS full-frame"
fi
exit $failed
