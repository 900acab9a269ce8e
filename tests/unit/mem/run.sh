#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/mem/unit-mem}
sdram_model=${SDRAM_MODEL:-$repo/sim/sdram_model.sv}
frame_buffers=${FRAME_BUFFERS:-$repo/rtl/mem/frame_buffers.sv}
mkdir -p "$build"

passed=0
failed=0

record() {
    local name=$1 expect=$2 log=$3
    local result=fail
    if grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
        result=pass
    fi
    if [ "$result" = "$expect" ]; then
        passed=$((passed + 1))
        echo "ok      $name"
    else
        failed=$((failed + 1))
        echo "FAILED  $name (see $log)"
    fi
}

rtl=(
    "$repo/rtl/lib/async_fifo.sv" "$repo/rtl/lib/cdc_word.sv" "$repo/rtl/lib/bit_sync.sv" "$repo/rtl/lib/reset_copies.sv"
    "$repo/rtl/mem/sdram_io.sv" "$repo/rtl/mem/row_reader.sv" "$repo/rtl/mem/row_writer.sv"
    "$repo/rtl/mem/luma_channel.sv" "$repo/rtl/mem/mask_channel.sv"
)
system=$repo/rtl/mem/mem_system.sv
cells=(
    "$repo/sim/ecp5/OFS1P3JX.sv" "$repo/sim/ecp5/OFS1P3IX.sv" "$repo/sim/ecp5/IFS1P3IX.sv"
    "$repo/sim/ecp5/ODDRX1F.sv"
)
bench=("$here/tb_mem_system.sv" "$here/board_delay.sv" "$here/sdram_checker.sv")

# A missing model or buffer manager is a failure, never a skip.
for f in "$sdram_model" "$frame_buffers" "${cells[@]}"; do
    if [ ! -f "$f" ]; then
        echo "FAILED  missing $f"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# LINT
log=$build/lint.log
if timeout 300 verilator --lint-only -Wall -y "$repo/sim/ecp5" --top-module mem_system \
        "${rtl[@]}" "$system" "$repo/rtl/mem/sdram_ctrl.sv" "$frame_buffers" >"$log" 2>&1; then
    echo PASS >>"$log"
fi
record lint pass "$log"

log=$build/icarus_compile.log
if timeout 300 iverilog -g2012 -s mem_system -o "$build/mem_system.vvp" \
        "${rtl[@]}" "$system" "$repo/rtl/mem/sdram_ctrl.sv" "$frame_buffers" "${cells[@]}" >"$log" 2>&1; then
    echo PASS >>"$log"
fi
record icarus_compile pass "$log"

# SIMULATION
simulate() {
    local name=$1 expect=$2 ctrl=$3 top=$4; shift 4
    local obj=$build/obj_$name log=$build/$name.log
    rm -rf "$obj"
    {
        timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
            --top-module tb_mem_system -Mdir "$obj" "$@" \
            "${bench[@]}" "$sdram_model" "$frame_buffers" "${rtl[@]}" "$top" "$ctrl" "${cells[@]}" &&
        timeout 600 "$obj/Vtb_mem_system" ${plusargs:-}
    } >"$log" 2>&1
    record "$name" "$expect" "$log"
}

simulate traffic_and_reset pass "$repo/rtl/mem/sdram_ctrl.sv" "$system"

# SIZE CHANGES
# The same bench changes WIDTH and HEIGHT just after the grant of one kind of
# burst, from 256 x 16 to 64 x 40, and back in a previous-frame read.
bench_run() {
    local log=$1 binary=$build/obj_traffic_and_reset/Vtb_mem_system
    shift
    if [ -x "$binary" ]; then
        timeout 600 "$binary" "$@" >"$log" 2>&1
    else
        echo "FAIL bench not built" >"$log"
    fi
}

for kind in luma_write prev_read mask_write warp_read display; do
    bench_run "$build/shrink_in_$kind.log" +change="$kind"
    record "shrink_in_$kind" pass "$build/shrink_in_$kind.log"
done
bench_run "$build/grow_in_prev_read.log" +change=prev_read +grow
record grow_in_prev_read pass "$build/grow_in_prev_read.log"

# A change made too late to cross inside the burst must be reported as
# undecided, never passed.
log=$build/late_change.log
bench_run "$log" +change=mask_write +change_delay=60
if grep -q "too late to decide" "$log" && ! grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
    echo "ok      late_change"
else
    failed=$((failed + 1))
    echo "FAILED  late_change (see $log)"
fi

# CLAIM SIZES
# A claim is sized only if its buffer was written at the claim's WIDTH and
# HEIGHT, whatever the settings are when it is claimed, and never when the
# claim finds no complete buffer.
for claim_case in claim_sizes claim_without_buffer; do
    bench_run "$build/$claim_case.log" +"$claim_case"
    record "$claim_case" pass "$build/$claim_case.log"
done

# BAD INPUTS
# A read latency one clock late must corrupt the data, a sequencer with a
# short precharge wait must be caught by the command rules, a crossing that
# loses the mask manager's writer drops must be caught by the counts, and
# write FIFOs that keep a row cut short by a loss must corrupt the next frame.
# A claim answer that is always sized must fail the claim sizes.
simulate late_capture fail "$repo/rtl/mem/sdram_ctrl.sv" "$system" -GREAD_LATENCY=6

sed 's/localparam int T_RP  = 3;/localparam int T_RP  = 2;/' "$repo/rtl/mem/sdram_ctrl.sv" >"$build/bad_ctrl.sv"
if cmp -s "$repo/rtl/mem/sdram_ctrl.sv" "$build/bad_ctrl.sv"; then
    echo "FAIL fault not planted" >"$build/short_precharge.log"
    record short_precharge pass "$build/short_precharge.log"
else
    simulate short_precharge fail "$build/bad_ctrl.sv" "$system"
fi

sed "s/2'(luma_drop) + 2'(mask_drop)/2'(luma_drop)/" "$system" >"$build/bad_system.sv"
if cmp -s "$system" "$build/bad_system.sv"; then
    echo "FAIL fault not planted" >"$build/lost_drop.log"
    record lost_drop pass "$build/lost_drop.log"
else
    simulate lost_drop fail "$repo/rtl/mem/sdram_ctrl.sv" "$build/bad_system.sv"
fi

sed 's/\.wr_reset(write_fifo_reset)/.wr_reset(core_reset)/' "$system" >"$build/no_flush_system.sv"
if cmp -s "$system" "$build/no_flush_system.sv"; then
    echo "FAIL fault not planted" >"$build/cut_row_kept.log"
    record cut_row_kept pass "$build/cut_row_kept.log"
else
    simulate cut_row_kept fail "$repo/rtl/mem/sdram_ctrl.sv" "$build/no_flush_system.sv"
fi

sed "s/buffer_sized\[mask_heard_buffer\]/1'b1/" "$system" >"$build/sized_system.sv"
if cmp -s "$system" "$build/sized_system.sv"; then
    echo "FAIL fault not planted" >"$build/always_sized.log"
    record always_sized pass "$build/always_sized.log"
else
    plusargs=+claim_sizes simulate always_sized fail "$repo/rtl/mem/sdram_ctrl.sv" "$build/sized_system.sv"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
