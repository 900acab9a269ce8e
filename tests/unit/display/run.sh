#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build}/unit/display
mkdir -p "$build"
passed=0
failed=0

summary() {
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1 | sed -E 's/^([0-9]+) passed, ([0-9]+) failed$/\1 \2/'
}

# suite NAME TOP FAULTS FILES...: build, one clean run, then every planted fault must fail
suite() {
    local name=$1 top=$2 faults=$3
    shift 3
    if ! timeout 900 verilator --binary --timing -j 2 -Wno-fatal --top-module "$top" \
            -Mdir "$build/$name" -o tb "$@" > "$build/$name.build.log" 2>&1; then
        tail -n 20 "$build/$name.build.log"
        echo "FAIL $name does not build"
        failed=$((failed + 1))
        return
    fi
    timeout 900 "$build/$name/tb" > "$build/$name.log" 2>&1
    local counts
    counts=$(summary "$build/$name.log")
    grep '^FAIL' "$build/$name.log" | head -n 20
    if [ -z "$counts" ]; then
        echo "FAIL $name gave no summary"
        failed=$((failed + 1))
    else
        echo "$name: $counts (passed failed)"
        passed=$((passed + ${counts% *}))
        failed=$((failed + ${counts#* }))
    fi
    for fault in $faults; do
        timeout 900 "$build/$name/tb" +fault="$fault" > "$build/$name.fault_$fault.log" 2>&1
        counts=$(summary "$build/$name.fault_$fault.log")
        if [ -n "$counts" ] && [ "${counts#* }" -gt 0 ]; then
            echo "$name fault $fault caught"
            passed=$((passed + 1))
        else
            echo "FAIL $name fault $fault not caught"
            failed=$((failed + 1))
        fi
    done
}

suite display_out tb_display_out "tag claim align all_clear timing reset underflow late_answer repeat sized" \
    "$here/tb_display_out.sv" "$root/rtl/display_out.sv" "$root/rtl/display_event_sync.sv" \
    "$root/rtl/lib/cdc_word.sv" "$root/rtl/lib/bit_sync.sv" "$root/rtl/lib/async_fifo.sv"

suite tx_phy tb_tx_phy "lane_swap bit_order clock_lane" \
    "$here/tb_tx_phy.sv" "$root/rtl/tx_phy.sv" "$root/sim/ecp5/EHXPLLL.sv" "$root/sim/ecp5/ECLKSYNCB.sv" \
    "$root/sim/ecp5/CLKDIVF.sv" "$root/sim/ecp5/ODDR71B.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
