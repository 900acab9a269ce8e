#!/bin/sh
# Builds and runs the ECP5 model testbench under Verilator and Icarus. With
# --mutants it runs the testbench (Verilator only) on copies of the models
# with planted faults and expects each one to fail.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-${TMPDIR:-/tmp}/link_rx_unit}/ecp5_models
mkdir -p "$build"
models="$root/sim/ecp5"
passed=0
failed=0

# Adds the final "N passed, M failed" line of a log; a missing line is a failure.
tally() {
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
    if [ -z "$line" ]; then
        failed=$((failed + 1))
        return
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

if [ "${1:-}" = "--mutants" ]; then
    n=0
    while IFS='|' read -r file from to; do
        [ -z "$file" ] && continue
        n=$((n + 1))
        copy="$build/mutant_$n"
        rm -rf "$copy"
        mkdir -p "$copy"
        cp "$models"/*.sv "$copy/"
        if ! python3 -c 'import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
sys.exit(1) if old not in text else open(path, "w").write(text.replace(old, new, 1))' \
                "$copy/$file" "$from" "$to"; then
            echo "FAIL mutant $n: text not found in $file"
            failed=$((failed + 1))
            continue
        fi
        timeout 600 verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
            --top-module tb_ecp5_models -Mdir "$copy/obj" -o sim "$copy"/*.sv "$here/tb_ecp5_models.sv" \
            > "$copy/build.log" 2>&1
        timeout 300 "$copy/obj/sim" > "$copy/run.log" 2>&1
        line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$copy/run.log" | tail -1)
        echo "  mutant $n: $file: '$from' -> '$to': $line"
        if [ -n "$line" ] && [ "$(echo "$line" | cut -d' ' -f3)" -gt 0 ]; then
            echo "PASS mutant $n caught"
            passed=$((passed + 1))
        else
            echo "FAIL mutant $n missed"
            failed=$((failed + 1))
        fi
    done <<'LIST'
EHXPLLL.sv|localparam int TICKS = CLKFB_DIV * feedback_div();|localparam int TICKS = CLKFB_DIV * feedback_div() + 1;
EHXPLLL.sv|start = start + period;|start = start + 1.5 * period;
CLKDIVF.sv|localparam int HIGH_STEPS = HALF ? 4 : 1;|localparam int HIGH_STEPS = HALF ? 3 : 1;
DELAYF.sv|count * SIM_TAP_PS|count * 20.0
DELAYF.sv|assign CFLAG = down ? (count == 0) : (count == 127);|assign CFLAG = down ? (count == 0) : (count == 126);
IDDR71B.sv|int          step = 5;|int          step = 6;
IDDR71B.sv|            step = 2;|            step = 3;
IDDR71B.sv|word[i] = samples[boundary + 7 - i];|word[i] = samples[boundary + 1 + i];
ODDR71B.sv|Q = shifting[position];|Q = shifting[6 - position];
ODDRX1F.sv|Q = second_out;|Q = first;
OFS1P3DX.sv|Q <= 1'b0;|Q <= 1'b1;
LIST
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit
fi

echo "== verilator"
if timeout 600 verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_ecp5_models -Mdir "$build/verilator" -o sim "$models"/*.sv "$here/tb_ecp5_models.sv" \
        > "$build/verilator.log" 2>&1; then
    timeout 300 "$build/verilator/sim" > "$build/verilator.out" 2>&1
    grep -E '^FAIL|passed, ' "$build/verilator.out"
else
    tail -20 "$build/verilator.log"
fi
tally "$build/verilator.out"

echo "== icarus"
printf '+timescale+1ps/1fs\n' > "$build/icarus.cmd"
if timeout 300 iverilog -g2012 -c "$build/icarus.cmd" -s tb_ecp5_models -o "$build/icarus.vvp" \
        "$models"/*.sv "$here/tb_ecp5_models.sv" > "$build/icarus.log" 2>&1; then
    timeout 600 vvp -n "$build/icarus.vvp" > "$build/icarus.out" 2>&1
    grep -E '^FAIL|passed, ' "$build/icarus.out"
else
    tail -20 "$build/icarus.log"
fi
tally "$build/icarus.out"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
