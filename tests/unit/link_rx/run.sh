#!/bin/sh
# Lints, synthesizes and simulates the input link receiver. With --mutants it
# also plants known faults in copies of the sources and expects every one of
# them to be caught.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-${TMPDIR:-/tmp}/link_rx_unit}
mkdir -p "$build"

passed=0
failed=0

result() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1"
    fi
}

# Adds the final "N passed, M failed" line of a testbench log; a missing line is a failure.
tally() {
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$2" | tail -1)
    if [ -z "$line" ]; then
        failed=$((failed + 1))
        echo "FAIL $1: no result line"
        return
    fi
    echo "$1: $line"
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

models="$root/sim/ecp5/*.sv"
transmitter="$root/sim/link_tx_model.sv"
receiver="$root/rtl/crc16_link.sv $root/rtl/link_rx_lane.sv $root/rtl/link_rx.sv"
phy="$root/rtl/rx_phy.sv"
verilate="verilator --binary --timing --timescale 1ps/1fs -O2 -Wno-fatal -Wno-lint -Wno-style"

# Builds and runs one testbench under Verilator: name, top, run arguments, sources.
simulate() {
    name=$1 top=$2 arguments=$3
    shift 3
    if timeout 900 $verilate --top-module "$top" -Mdir "$build/$name" -o sim "$@" > "$build/$name.build.log" 2>&1; then
        timeout 900 "$build/$name/sim" $arguments > "$build/$name.log" 2>&1
        grep -E '^(FAIL|  )' "$build/$name.log"
        tally "$name" "$build/$name.log"
    else
        tail -20 "$build/$name.build.log"
        result "$name build" 1
    fi
}

if [ "${1:-}" != "--mutants" ]; then
    # LINT
    timeout 300 verilator --lint-only -Wall --top-module link_rx $receiver > "$build/lint_link_rx.log" 2>&1
    result "verilator lint link_rx" $?
    timeout 300 verilator --lint-only -Wall --timing --timescale 1ps/1fs --top-module rx_phy $phy $models \
        > "$build/lint_rx_phy.log" 2>&1
    result "verilator lint rx_phy" $?
    printf '+timescale+1ps/1fs\n' > "$build/icarus.cmd"
    timeout 300 iverilog -g2012 -c "$build/icarus.cmd" -o "$build/icarus_serial.vvp" -s tb_link_rx_serial \
        $models $transmitter "$root/rtl/lib/reset_sync.sv" $receiver $phy \
        "$here/rx_stream_checker.sv" "$here/tb_link_rx_serial.sv" > "$build/icarus.log" 2>&1
    result "icarus elaboration" $?

    # SYNTHESIS
    timeout 600 yosys -q -l "$build/synth_link_rx.log" -p "read_slang $receiver --top link_rx; synth_ecp5 -top link_rx; stat" \
        > /dev/null 2>&1
    result "yosys synth_ecp5 link_rx" $?
    timeout 600 yosys -q -l "$build/synth_rx_phy.log" \
        -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v $phy --top rx_phy; synth_ecp5 -top rx_phy; stat" > /dev/null 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q 'IDDR71B' "$build/synth_rx_phy.log"; then
        result "yosys synth_ecp5 rx_phy" 0
    else
        result "yosys synth_ecp5 rx_phy" 1
    fi

    # SIMULATION
    simulate words tb_link_rx_words "" $transmitter $receiver "$here/rx_stream_checker.sv" "$here/tb_link_rx_words.sv"
    simulate serial tb_link_rx_serial "+phases=7" $models $transmitter "$root/rtl/lib/reset_sync.sv" $receiver $phy \
        "$here/rx_stream_checker.sv" "$here/tb_link_rx_serial.sv"

    # CUT EYES, ALIGNWD EITHER WAY
    for direction in later earlier; do
        name=cut_eyes_$direction
        arguments="+cut_eyes"
        [ "$direction" = earlier ] && arguments="$arguments +iddr71b_align_earlier"
        if [ -x "$build/serial/sim" ]; then
            timeout 900 "$build/serial/sim" $arguments > "$build/$name.log" 2>&1
            grep -E '^(FAIL|  )' "$build/$name.log"
            tally "$name" "$build/$name.log"
        else
            result "$name: no serial build" 1
        fi
    done
else
    # PLANTED FAULTS
    # Each line: file, text, replacement, testbench that must fail.
    mutants="$build/mutants"
    rm -rf "$mutants"
    mkdir -p "$mutants"
    n=0
    while IFS='|' read -r file from to bench; do
        [ -z "$file" ] && continue
        n=$((n + 1))
        copy="$mutants/$n"
        mkdir -p "$copy/rtl/lib" "$copy/sim/ecp5"
        cp "$root"/rtl/*.sv "$copy/rtl/"
        cp "$root"/rtl/lib/*.sv "$copy/rtl/lib/"
        cp "$root"/sim/*.sv "$copy/sim/"
        cp "$root"/sim/ecp5/*.sv "$copy/sim/ecp5/"
        if ! grep -qF "$from" "$copy/$file"; then
            result "mutant $n ($file): text not found" 1
            continue
        fi
        python3 - "$copy/$file" "$from" "$to" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, 'w').write(text.replace(old, new, 1))
EOF
        m_models="$copy/sim/ecp5/*.sv"
        m_receiver="$copy/rtl/crc16_link.sv $copy/rtl/link_rx_lane.sv $copy/rtl/link_rx.sv"
        if [ "$bench" = words ]; then
            timeout 900 $verilate --top-module tb_link_rx_words -Mdir "$copy/obj" -o sim "$copy/sim/link_tx_model.sv" \
                $m_receiver "$here/rx_stream_checker.sv" "$here/tb_link_rx_words.sv" > "$copy/build.log" 2>&1
        else
            timeout 900 $verilate --top-module tb_link_rx_serial -Mdir "$copy/obj" -o sim $m_models \
                "$copy/sim/link_tx_model.sv" "$copy/rtl/lib/reset_sync.sv" $m_receiver "$copy/rtl/rx_phy.sv" \
                "$here/rx_stream_checker.sv" "$here/tb_link_rx_serial.sv" > "$copy/build.log" 2>&1
        fi
        timeout 900 "$copy/obj/sim" +phases=1 > "$copy/run.log" 2>&1
        line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$copy/run.log" | tail -1)
        caught=$(echo "$line" | cut -d' ' -f3)
        echo "  mutant $n: $file: '$from' -> '$to': $line"
        if [ -n "$line" ] && [ "$caught" -gt 0 ]; then
            result "mutant $n caught by $bench" 0
        else
            result "mutant $n caught by $bench" 1
        fi
    done <<'LIST'
rtl/crc16_link.sv|16'h1021|16'h1029|words
rtl/link_rx.sv|word_delay[lane] <= 2'(latest - offset[lane]);|word_delay[lane] <= 2'(offset[lane]);|words
rtl/link_rx.sv|                dropped <= 1'b1;|                dropped <= 1'b0;|words
rtl/link_rx.sv|out_data[28]    <= (line_state == STARTED);|out_data[28]    <= 1'b0;|words
rtl/link_rx_lane.sv|if (tap != 7'd127)|if (tap != 7'd100)|serial
rtl/link_rx_lane.sv|delay_direction <= move_down_request;|delay_direction <= !move_down_request;|serial
rtl/rx_phy.sv|.RST(reset),|.RST(1'b1),|serial
LIST
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
