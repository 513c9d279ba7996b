#!/usr/bin/env bash
# Testbench runs with a chosen generator count
set -euo pipefail
cd "$(dirname "$0")/.."

generators=4
while [ $# -gt 0 ]; do
    case $1 in
        --generators) generators=$2; shift 2 ;;
        *) echo "usage: scripts/bench_generators.sh [--generators 2|4]"; exit 2 ;;
    esac
done
case $generators in
    2|4) ;;
    *) echo "bench_generators: NUM_GENERATORS must be 2 or 4"; exit 2 ;;
esac

: "${PDK_ROOT:?PDK_ROOT must name the folder that holds sky130A}"
build=build/bench_gen$generators
jobs=${BENCH_JOBS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$SECONDS

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v; do
    [ -f "$file" ] || { echo "bench_generators: missing $file"; exit 1; }
done
command -v verilator >/dev/null || { echo "bench_generators: verilator is not in PATH"; exit 1; }

# Copy the top with the chosen NUM_GENERATORS default
rm -rf "$build"
mkdir -p "$build"
if [ "$(grep -c 'parameter int NUM_GENERATORS = [0-9]*$' rtl/bgs.sv)" != 1 ]; then
    echo "bench_generators: the NUM_GENERATORS default of rtl/bgs.sv was not found"
    exit 1
fi
sed "s/parameter int NUM_GENERATORS = [0-9]*\$/parameter int NUM_GENERATORS = $generators/" rtl/bgs.sv > "$build/bgs.sv"
echo "bench_generators: $build/bgs.sv is rtl/bgs.sv with NUM_GENERATORS = $generators" \
    "(rtl/bgs.sv has $(grep -o 'parameter int NUM_GENERATORS = [0-9]*' rtl/bgs.sv | grep -o '[0-9]*$'))"

# Build the bench on the copy and the other RTL files
rtl=()
for file in rtl/*.sv; do
    [ "$file" = rtl/bgs.sv ] || rtl+=("$file")
done
echo "bench_generators: building the bench with Verilator ($jobs jobs), log in $build/build.log"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= --top-module bgs_tb -j "$jobs" --Mdir "$build/obj" \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
        "${rtl[@]}" "$build/bgs.sv" tb/bgs_tb_pkg.sv tb/bgs_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "bench_generators: FAIL, the build failed"
    exit 1
fi
echo "bench_generators: built in $((SECONDS - start)) s"

# Run the three tests
failed=0
for test in workload model backpressure; do
    log=$build/run.$test.log
    run_start=$SECONDS
    status=0
    timeout 300 "$build/obj/Vbgs_tb" +test=$test +period_ns=13.333 > "$log" 2>&1 || status=$?
    last=$(grep -v -e '^- ' -e '^WARNING' -e '^%Error: .*\$stop' -e '^Aborting' "$log" | tail -1 || true)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" \
            && grep -q ", $generators generators\$" "$log"; then
        echo "bench_generators: +test=$test passed in $((SECONDS - run_start)) s"
    else
        echo "bench_generators: +test=$test FAILED (exit $status), log in $log"
        grep -m 5 'BENCH FAIL' "$log" || true
        failed=$((failed + 1))
    fi
    grep '^FIGURE' "$log" || true
done

if [ $failed -ne 0 ]; then
    echo "bench_generators: FAIL, $failed of 3 runs with $generators generators failed ($((SECONDS - start)) s)"
    exit 1
fi
echo "bench_generators: PASS, 3 runs with $generators generators ($((SECONDS - start)) s)"
