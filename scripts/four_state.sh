#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/four_state.sh [--netlist FILE] [--replace FILE]..."
    echo "  --netlist FILE  simulate this netlist of bgs with the kit's cell models instead of rtl/"
    echo "  --replace FILE  use FILE in place of the RTL file of the same name"
}

netlist=
replace=()
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --replace) replace+=("$2"); shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done

: "${PDK_ROOT:?PDK_ROOT must name the folder that holds sky130A}"
build=build/four_state
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$SECONDS
for tool in iverilog vvp; do
    command -v $tool >/dev/null || { echo "four_state: $tool is not in PATH"; exit 1; }
done
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
        tests/four_state/bgs_four_state_tb.sv ${netlist:+"$netlist"} ${replace[@]+"${replace[@]}"}; do
    [ -f "$file" ] || { echo "four_state: missing $file"; exit 1; }
done
mkdir -p "$build"

# Choose the design files
design=()
if [ -n "$netlist" ]; then
    [ ${#replace[@]} -eq 0 ] || { echo "four_state: --replace applies to the RTL only"; exit 2; }
    design=("$netlist")
    echo "four_state: netlist $netlist with the kit's cell models"
else
    for file in rtl/*.sv; do
        chosen=$file
        for other in ${replace[@]+"${replace[@]}"}; do
            if [ "$(basename "$other")" = "$(basename "$file")" ]; then
                chosen=$other
            fi
        done
        [ "$chosen" = "$file" ] || echo "four_state: $file replaced by $chosen"
        design+=("$chosen")
    done
    for other in ${replace[@]+"${replace[@]}"}; do
        [ -f "rtl/$(basename "$other")" ] || { echo "four_state: no rtl/$(basename "$other") to replace"; exit 2; }
    done
    echo "four_state: RTL of ${#design[@]} files"
fi

# Compile with the SRAM model and the kit's cells, which also hold sky130_fd_sc_hd__sdlclkp_2
echo "four_state: compiling with iverilog, log in $build/compile.log"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s bgs_four_state_tb -o "$build/bgs_four_state.vvp" \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
        "${design[@]}" tests/four_state/bgs_four_state_tb.sv > "$build/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$build/compile.log" | tail -20
    echo "four_state: FAIL, the compile failed"
    exit 1
fi

# Run and judge the last line
echo "four_state: running, log in $build/run.log"
status=0
timeout 600 vvp -n "$build/bgs_four_state.vvp" > "$build/run.log" 2>&1 || status=$?
grep -e '^four_state' -e 'FOUR-STATE' "$build/run.log" || true
last=$(grep -e 'FOUR-STATE PASS' -e 'FOUR-STATE FAIL' "$build/run.log" | tail -1 || true)
if [ $status -ne 0 ] || [ "$last" != "FOUR-STATE PASS" ] || grep -q 'FOUR-STATE FAIL' "$build/run.log"; then
    echo "four_state: FAIL (exit $status, $((SECONDS - start)) s)"
    exit 1
fi
echo "four_state: PASS ($((SECONDS - start)) s)"
