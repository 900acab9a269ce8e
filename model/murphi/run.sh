#!/bin/bash
set -uo pipefail
HERE=$(cd "$(dirname "$0")" && pwd)
REPO=$(cd "$HERE/../.." && pwd)
BUILD=${BUILD:-$REPO/build}/model/murphi
LIMIT=300
mkdir -p "$BUILD"

for tool in rumur gcc; do
    command -v $tool > /dev/null || { echo "$tool not found (apt-get install -y rumur gcc)"; echo "0 passed, 1 failed"; exit 1; }
done

passed=0
failed=0

# run NAME EXPECT [CONSTANT VALUE]: EXPECT is "No error found" or the error the run must report
run() {
    local name=$1 expect=$2
    local model="$BUILD/$name.m"
    cp "$HERE/frame_buffers.m" "$model"
    if [ $# -eq 4 ]; then
        sed -i "s/^\(  $3:\) [a-z0-9]*;/\1 $4;/" "$model"
        if ! grep -q "^  $3: $4;" "$model"; then
            echo "FAIL $name: constant $3 not found"
            failed=$((failed + 1))
            return
        fi
    fi
    if ! timeout 120 rumur --threads 2 --colour off --output "$BUILD/$name.c" "$model" > "$BUILD/$name.rumur.log" 2>&1 \
        || ! timeout 300 gcc -O2 -mcx16 -o "$BUILD/$name" "$BUILD/$name.c" -lpthread > "$BUILD/$name.gcc.log" 2>&1; then
        echo "FAIL $name: model did not build"
        cat "$BUILD/$name.rumur.log" "$BUILD/$name.gcc.log" | head -20
        failed=$((failed + 1))
        return
    fi
    local start=$SECONDS
    timeout $LIMIT "$BUILD/$name" > "$BUILD/$name.log" 2>&1 < /dev/null
    local code=$?
    local took=$((SECONDS - start))
    local states
    states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$BUILD/$name.log" | tail -1)
    if [ $code -eq 124 ]; then
        echo "FAIL $name: over $LIMIT s"
        failed=$((failed + 1))
    elif [ "$expect" = "No error found" ] && [ $code -eq 0 ] && grep -q "No error found" "$BUILD/$name.log"; then
        echo "PASS $name: no error, $states, $took s"
        passed=$((passed + 1))
    elif [ "$expect" != "No error found" ] && [ $code -ne 0 ] && grep -qF "$expect" "$BUILD/$name.log"; then
        echo "PASS $name: counterexample \"$expect\", $states, $took s"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $code, expected \"$expect\""
        grep -v "explored in\|further liveness" "$BUILD/$name.log" | grep -i -A2 "error\|violated\|failed" | head -8
        failed=$((failed + 1))
    fi
}

run mask_channel "No error found"
run luma_channel "No error found" HAVE_DISPLAY false
run open_any_match "reader opened a frame whose number has wrapped" OPEN_NEWEST_ONLY false
run no_free_on_end 'invariant "no complete buffer is leaked" failed' FREE_ON_END false
run fence_never_cleared 'liveness property "input frames keep starting" violated' FENCE_CLEAR 0
run fence_cleared_late "LOSS answer without a fence" FENCE_CLEAR 1
run display_waits 'liveness property "display claims are answered" violated' DISPLAY_ABANDONS_CLAIM false
run cut_end_completes 'invariant "complete buffers hold their frame" failed' WHOLE_FRAMES_ONLY false
run cut_run_wraps "reader opened a frame whose number has wrapped" CUT_LIMIT 2

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
