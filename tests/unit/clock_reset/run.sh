#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build}/unit/clock_reset
mkdir -p "$build"
passed=0
failed=0

summary() {
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1 | sed -E 's/^([0-9]+) passed, ([0-9]+) failed$/\1 \2/'
}

# PLL SETTINGS
if timeout 120 python3 "$here/pll_limits.py" > "$build/pll_limits.log" 2>&1; then
    echo "pll limits: pass"
    passed=$((passed + 1))
else
    cat "$build/pll_limits.log"
    failed=$((failed + 1))
fi
if timeout 120 python3 "$here/pll_limits.py" --bad > "$build/pll_limits_bad.log" 2>&1; then
    echo "FAIL pll limits accept a 3.0 MHz phase detector"
    failed=$((failed + 1))
else
    echo "pll limits fault caught"
    passed=$((passed + 1))
fi

# ASYNCHRONOUS CONTROL CHECK
# The check must fail on a decoded state, pass on separate requests, and fail
# on every netlist that it cannot read.
# expect NAME pass|fail PATTERN COMMAND...: the command's exit status and its output
expect() {
    local name=$1 outcome=$2 pattern=$3
    shift 3
    "$@" > "$build/$name.log" 2>&1
    local status=$?
    if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; } \
            && grep -q -E -- "$pattern" "$build/$name.log"; then
        echo "$name: $(head -n 1 "$build/$name.log")"
        passed=$((passed + 1))
    else
        cat "$build/$name.log"
        echo "FAIL $name: exit status $status, expected $outcome with '$pattern'"
        failed=$((failed + 1))
    fi
}

check=("python3" "$root/flow/check_async_controls.py")
cells_bb="$(yosys-config --datdir)/ecp5/cells_bb.v"
cases="$here/async_control_cases.sv"
for top in async_decode async_separate; do
    timeout 300 yosys -q -p "read_slang -v $cells_bb $cases --top $top; synth_ecp5 -top $top -json $build/$top.json" \
        > "$build/synth_$top.log" 2>&1 || echo "synthesis of $top failed, see $build/synth_$top.log"
    timeout 300 yosys -q -p "read_slang -v $cells_bb $cases --top $top; proc; opt; write_json $build/${top}_rtl.json" \
        > "$build/rtl_$top.log" 2>&1 || echo "elaboration of $top failed, see $build/rtl_$top.log"
done
expect async_decode_mapped fail 'FAIL request decodes state\[0\], state\[1\].*CLKDIVF divider RST' \
    "${check[@]}" "$build/async_decode.json" --top async_decode
expect async_decode_rtl fail 'FAIL request decodes state\[0\], state\[1\].*\$adff' \
    "${check[@]}" "$build/async_decode_rtl.json" --top async_decode
expect async_separate_mapped pass '^PASS 2 ' "${check[@]}" "$build/async_separate.json" --top async_separate
expect async_separate_rtl pass '^PASS 2 ' "${check[@]}" "$build/async_separate_rtl.json" --top async_separate

# unreadable netlists
head -c 2000 "$build/async_separate.json" > "$build/truncated.json"
python3 - "$build/async_separate.json" "$build" <<'CUT'
import json, sys
source, folder = sys.argv[1:3]
netlist = json.load(open(source))
top = netlist["modules"]["async_separate"]
del top["netnames"]
json.dump(netlist, open(f"{folder}/no_netnames.json", "w"))
netlist = json.load(open(source))
top = netlist["modules"]["async_separate"]
top["cells"] = {name: cell for name, cell in top["cells"].items() if cell["type"] != "CLKDIVF"}
for cell in top["cells"].values():
    cell["parameters"].pop("SRMODE", None)
json.dump(netlist, open(f"{folder}/no_controls.json", "w"))
CUT
expect netlist_missing fail 'cannot be read' "${check[@]}" "$build/missing.json" --top async_separate
expect netlist_truncated fail 'cannot be read' "${check[@]}" "$build/truncated.json" --top async_separate
expect netlist_no_netnames fail "no 'netnames' section" "${check[@]}" "$build/no_netnames.json" --top async_separate
expect netlist_wrong_top fail 'no module brachiopod_top' "${check[@]}" "$build/async_separate.json"
expect netlist_no_controls fail 'nothing was checked' "${check[@]}" "$build/no_controls.json" --top async_separate

# SIMULATION
sources=("$here/tb_clock_reset.sv" "$root/rtl/clock_gen.sv" "$root/rtl/domain_resets.sv" "$root/rtl/lib/reset_sync.sv"
         "$root/rtl/lib/bit_sync.sv" "$root/sim/ecp5/EHXPLLL.sv")
baseline=0
if timeout 900 verilator --binary --timing -j 2 -Wno-fatal --top-module tb_clock_reset \
        -Mdir "$build/obj" -o tb "${sources[@]}" > "$build/build.log" 2>&1; then
    timeout 600 "$build/obj/tb" > "$build/verilator.log" 2>&1
    counts=$(summary "$build/verilator.log")
    grep '^FAIL' "$build/verilator.log"
    if [ -z "$counts" ]; then
        echo "FAIL verilator run gave no summary"
        failed=$((failed + 1))
    else
        echo "verilator: $counts (passed failed)"
        passed=$((passed + ${counts% *}))
        failed=$((failed + ${counts#* }))
        baseline=${counts#* }
    fi
    # a planted fault must add at least one failure to the clean run
    for fault in frequency release phase async isolation; do
        timeout 600 "$build/obj/tb" +fault="$fault" > "$build/fault_$fault.log" 2>&1
        counts=$(summary "$build/fault_$fault.log")
        if [ -n "$counts" ] && [ "${counts#* }" -gt "$baseline" ]; then
            echo "fault $fault caught"
            passed=$((passed + 1))
        else
            echo "FAIL fault $fault not caught"
            failed=$((failed + 1))
        fi
    done
else
    tail -n 20 "$build/build.log"
    echo "FAIL verilator build"
    failed=$((failed + 1))
fi

if timeout 600 iverilog -g2012 -o "$build/tb.vvp" "${sources[@]}" > "$build/icarus_build.log" 2>&1 \
        && timeout 600 vvp -n "$build/tb.vvp" > "$build/icarus.log" 2>&1; then
    counts=$(summary "$build/icarus.log")
else
    counts=""
fi
grep '^FAIL' "$build/icarus.log" 2>/dev/null
if [ -n "$counts" ]; then
    echo "icarus: $counts (passed failed)"
    passed=$((passed + ${counts% *}))
    failed=$((failed + ${counts#* }))
else
    echo "FAIL icarus run"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
