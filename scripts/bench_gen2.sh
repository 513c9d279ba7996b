#!/usr/bin/env bash
# Testbench runs with two generators
set -euo pipefail
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT must name the folder that holds sky130A}"
build=build/bench_gen2
jobs=${BENCH_JOBS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$SECONDS

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v; do
    [ -f "$file" ] || { echo "bench_gen2: missing $file"; exit 1; }
done
command -v verilator >/dev/null || { echo "bench_gen2: verilator is not in PATH"; exit 1; }

# Copy the top with NUM_GENERATORS = 2
rm -rf "$build"
mkdir -p "$build"
sed 's/parameter int NUM_GENERATORS = 4/parameter int NUM_GENERATORS = 2/' rtl/bgs.sv > "$build/bgs.sv"
if [ "$(grep -c 'parameter int NUM_GENERATORS = 2' "$build/bgs.sv")" != 1 ]; then
    echo "bench_gen2: the NUM_GENERATORS default of rtl/bgs.sv was not found"
    exit 1
fi
echo "bench_gen2: $build/bgs.sv is rtl/bgs.sv with NUM_GENERATORS = 2"

# Build the bench on the copy and the other RTL files
rtl=()
for file in rtl/*.sv; do
    [ "$file" = rtl/bgs.sv ] || rtl+=("$file")
done
echo "bench_gen2: building the bench with Verilator ($jobs jobs), log in $build/build.log"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= --top-module bgs_tb -j "$jobs" --Mdir "$build/obj" \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
        "${rtl[@]}" "$build/bgs.sv" tb/bgs_tb_pkg.sv tb/bgs_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "bench_gen2: FAIL, the build failed"
    exit 1
fi
echo "bench_gen2: built in $((SECONDS - start)) s"

# Run the three tests
failed=0
for test in workload model backpressure; do
    log=$build/run.$test.log
    run_start=$SECONDS
    status=0
    timeout 300 "$build/obj/Vbgs_tb" +test=$test +period_ns=13.333 > "$log" 2>&1 || status=$?
    last=$(grep -v -e '^- ' -e '^WARNING' -e '^%Error: .*\$stop' -e '^Aborting' "$log" | tail -1 || true)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" \
            && grep -q ', 2 generators$' "$log"; then
        echo "bench_gen2: +test=$test passed in $((SECONDS - run_start)) s"
    else
        echo "bench_gen2: +test=$test FAILED (exit $status), log in $log"
        grep -m 5 'BENCH FAIL' "$log" || true
        failed=$((failed + 1))
    fi
    grep '^FIGURE' "$log" || true
done

if [ $failed -ne 0 ]; then
    echo "bench_gen2: FAIL, $failed of 3 runs failed ($((SECONDS - start)) s)"
    exit 1
fi
echo "bench_gen2: PASS, 3 runs with two generators ($((SECONDS - start)) s)"
