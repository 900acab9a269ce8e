#!/bin/bash
# Builds the top-level testbenches once and runs the tests of tests.txt, or
# the tests named on the command line.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
out=$(realpath -m "${BUILD:-build}/top")
jobs=${TOP_JOBS:-2}
mkdir -p "$out"

# SOURCES
models=${MODEL_FILES:-"sim/ecp5/*.sv sim/link_tx_model.sv sim/sdram_model.sv"}
bench_sources="sim/spi_master.sv sim/out_link_monitor.sv sim/rx_phy_word_model.sv tests/top/sdram_watch.sv tests/unit/mem/board_delay.sv"
design=${DESIGN_FILES:-$(grep -v '^[[:space:]]*\(#\|//\|$\)' flow/files.f 2>/dev/null | grep '^rtl/' | tr '\n' ' ')}
flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial unique -Itests/top"

build() {
    local bench=$1 top=$2 log="$out/build_$1.log"
    shift 2
    # shellcheck disable=SC2086
    timeout 1800 verilator $flags --top-module "$top" --Mdir "$out/obj_$bench" -o "$bench" "$@" > "$log" 2>&1
}

# TEST LIST
# CI runs tests.txt. The full-length run has its own list (full_frame.txt).
list=${TEST_LIST:-tests/top/tests.txt}
declare -a names benches limits timeouts
while read -r name bench limit_ms timeout_s; do
    case "$name" in ''|\#*) continue ;; esac
    names+=("$name"); benches+=("$bench"); limits+=("$limit_ms"); timeouts+=("$timeout_s")
done < "$list"

selected=("$@")
[ ${#selected[@]} -eq 0 ] && selected=("${names[@]}")

# BUILD
declare -A built
for index in "${!names[@]}"; do
    for wanted in "${selected[@]}"; do
        [ "${names[$index]}" = "$wanted" ] || continue
        bench=${benches[$index]}
        [ -n "${built[$bench]:-}" ] && continue
        # shellcheck disable=SC2086
        case "$bench" in
            tb_core) [ -n "$design" ] && build tb_core tb_core $design $models $bench_sources tests/top/tb_core.sv ;;
            tb_core_1080)
                [ -n "$design" ] && build tb_core_1080 tb_core -GFRAME_HEIGHT=1080 -GFRAME_BLANK=45 \
                    $design $models $bench_sources tests/top/tb_core.sv ;;
            tb_top)  [ -n "$design" ] && build tb_top tb_top $design $models $bench_sources tests/top/tb_top.sv ;;
            tb_self) build tb_self tb_self $bench_sources tests/top/tb_self.sv ;;
            *)       false ;;
        esac
        if [ $? -eq 0 ]; then built[$bench]=ok; else built[$bench]=failed; fi
        if [ -z "$design" ] && [ "$bench" != tb_self ]; then
            echo "no rtl/ files listed in flow/files.f" > "$out/build_$bench.log"
        fi
    done
done

# RUN
run_one() {
    local name=$1 bench=$2 limit=$3 limit_s=$4 log="$out/$1.log" start status result
    start=$(date +%s)
    if [ "$5" != ok ]; then
        echo "FAIL $name: $bench did not build ($(tail -n 1 "$out/build_$bench.log"))"
        return
    fi
    # Run inside the build folder, because some tests write scratch files.
    (cd "$out" && timeout "$limit_s" "$out/obj_$bench/$bench" +test="$name" +limit_ms="$limit" +root="$root" +verilator+seed+7 \
        +verilator+rand+reset+2 > "$log" 2>&1)
    status=$?
    result=$(grep -E "^(PASS|FAIL) $name" "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        echo "FAIL $name: timed out after ${limit_s} s of wall time"
    elif [ -z "$result" ]; then
        echo "FAIL $name: no result line, exit status $status ($(grep -m 1 -E '%Error|Assertion|FATAL' "$log"))"
    elif [ $status -ne 0 ]; then
        echo "FAIL $name: exit status $status after '$result'"
    else
        echo "$result ($(( $(date +%s) - start )) s)"
    fi
}
export -f run_one
export out root

for index in "${!names[@]}"; do
    for wanted in "${selected[@]}"; do
        [ "${names[$index]}" = "$wanted" ] || continue
        printf '%s\t%s\t%s\t%s\t%s\n' "${names[$index]}" "${benches[$index]}" "${limits[$index]}" \
            "${timeouts[$index]}" "${built[${benches[$index]}]}"
    done
done > "$out/queue.txt"

: > "$out/results.txt"
for wanted in "${selected[@]}"; do
    grep -q "^$wanted	" "$out/queue.txt" || echo "FAIL $wanted: not in $list" | tee -a "$out/results.txt"
done

# shellcheck disable=SC2016
xargs -r -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" "$2" "$3" "$4"' < <(tr '\t' ' ' < "$out/queue.txt") \
    | tee -a "$out/results.txt"

passed=$(grep -c '^PASS' "$out/results.txt")
failed=$(grep -c '^FAIL' "$out/results.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
