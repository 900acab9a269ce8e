#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build}/unit/spi_regs
mkdir -p "$build"

faults="reset_values read_write cut_short apply write_frame saturate clear_increment irq_read irq_clear relock mid_frame reset_mid miso_idle path_write path_clear path_read path_again path_reset"
passed=0
failed=0

# result LOG: prints "passed failed" from the last summary line, or nothing
result() {
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1 | sed -E 's/^([0-9]+) passed, ([0-9]+) failed$/\1 \2/'
}

# VERILATOR
if ! timeout 600 verilator --binary --timing -j 2 -Wno-fatal --top-module tb_spi_regs \
        -Mdir "$build/obj" -o tb "$here/tb_spi_regs.sv" "$root/rtl/spi_regs.sv" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

timeout 600 "$build/obj/tb" > "$build/normal.log" 2>&1
counts=$(result "$build/normal.log")
grep '^FAIL' "$build/normal.log"
if [ -z "$counts" ]; then
    echo "FAIL normal run gave no summary"
    failed=$((failed + 1))
else
    passed=$((passed + ${counts% *}))
    failed=$((failed + ${counts#* }))
    echo "normal run: $counts (passed failed)"
fi

# PLANTED INPUT FAULTS
for fault in $faults; do
    timeout 600 "$build/obj/tb" +fault="$fault" > "$build/fault_$fault.log" 2>&1
    counts=$(result "$build/fault_$fault.log")
    if [ -n "$counts" ] && [ "${counts#* }" -gt 0 ]; then
        echo "fault $fault caught"
        passed=$((passed + 1))
    else
        echo "FAIL fault $fault not caught"
        failed=$((failed + 1))
    fi
done

# ICARUS
if timeout 600 iverilog -g2012 -o "$build/tb.vvp" "$here/tb_spi_regs.sv" "$root/rtl/spi_regs.sv" > "$build/icarus_build.log" 2>&1 \
        && timeout 900 vvp -n "$build/tb.vvp" > "$build/icarus.log" 2>&1; then
    counts=$(result "$build/icarus.log")
else
    counts=""
fi
if [ -n "$counts" ] && [ "${counts#* }" -eq 0 ]; then
    echo "icarus run: $counts (passed failed)"
    passed=$((passed + 1))
else
    echo "FAIL icarus run"
    tail -n 5 "$build/icarus_build.log" "$build/icarus.log" 2>/dev/null
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
