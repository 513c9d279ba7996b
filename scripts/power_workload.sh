#!/usr/bin/env bash
# Gelnhausen-BGS power from the workload
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/power_workload.sh [--results DIR] [--macros DIR] [--out DIR] [--activity FILE] [--signoff PATH]"
    echo "  --results DIR    folder with 6_final.odb and 6_final.v (default build/results/sky130hd/bgs/base)"
    echo "  --macros DIR     folder with the SRAM's run-time Liberty (default build/macros)"
    echo "  --out DIR        work and report folder (default build/power)"
    echo "  --activity FILE  use this windowed VCD of scope dut instead of simulating"
    echo "  --signoff PATH   sign-off report.json to compare with, or a folder searched for the newest"
    echo "                   one with a power figure (default build/signoff)"
}

results=build/results/sky130hd/bgs/base
macros=build/macros
out=build/power
activity=
signoff_reports=build/signoff
while [ $# -gt 0 ]; do
    case $1 in
        --results) results=$2; shift 2 ;;
        --macros) macros=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --activity) activity=$2; shift 2 ;;
        --signoff) signoff_reports=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done

start=$SECONDS
finish() {
    echo "power_workload: FAIL, $1 ($((SECONDS - start)) s)"
    exit 1
}

# Check the tools and the inputs
: "${PDK_ROOT:?PDK_ROOT must name the folder that holds sky130A}"
for tool in verilator openroad python3; do
    command -v $tool >/dev/null || finish "$tool is not in PATH"
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=sky130_sram_2kbyte_1rw1r_32x512_8
typical=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
rules=$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
inputs=("$results/6_final.odb" "$typical" "$macros/$sram.lib" "$rules" flow/bgs_func.sdc flow/power_report.tcl
        scripts/vcd_window.py scripts/power_table.py)
if [ -z "$activity" ]; then
    inputs+=("$results/6_final.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "tb/models/$sram.v"
             tb/bgs_tb_pkg.sv tb/bgs_tb.sv tb/bgs_power_tb.sv)
else
    inputs+=("$activity")
fi
for file in "${inputs[@]}"; do
    [ -f "$file" ] || finish "missing $file"
done
mkdir -p "$out"
echo "power_workload: database $results/6_final.odb, reports in $out"

if [ -z "$activity" ]; then
    # Build the bench on the routed netlist
    echo "power_workload: building the gate-level bench with Verilator, log in $out/build.log"
    rm -rf "$out/obj"
    if ! verilator --binary --timing --timescale 1ns/1ps -j 3 --trace --trace-underscore \
            -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --top-module bgs_power_tb \
            -Mdir "$out/obj" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "tb/models/$sram.v" \
            "$results/6_final.v" tb/bgs_tb_pkg.sv tb/bgs_tb.sv tb/bgs_power_tb.sv > "$out/build.log" 2>&1; then
        tail -20 "$out/build.log"
        finish "the Verilator build failed"
    fi

    # Run the workload and dump its activity
    # The window opens at the edge that accepts the first row end and closes at
    # the one that accepts the sixth: five drains and five accumulation windows.
    echo "power_workload: running the workload, log in $out/run.log"
    rm -f "$out/workload.vcd"
    status=0
    timeout 1200 "$out/obj/Vbgs_power_tb" +test=workload +period_ns=13.333 \
        +activity="$out/workload.vcd" +activity_from=1 +activity_to=6 > "$out/run.log" 2>&1 || status=$?
    grep -e '^workload' -e '^FIGURE' -e '^activity' -e '^ACTIVITY' -e '^BENCH' "$out/run.log" || true
    last=$(grep -e '^BENCH PASS' -e '^BENCH FAIL' "$out/run.log" | tail -1 || true)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$out/run.log"; then
        finish "the workload run failed (exit $status)"
    fi
    window=$(grep '^ACTIVITY WINDOW' "$out/run.log" | tail -1 || true)
    read -r from_ns to_ns <<< "$(echo "$window" | awk '{print $3, $4}')"
    [[ $from_ns =~ ^[0-9.]+$ && $to_ns =~ ^[0-9.]+$ ]] || finish "no activity window in $out/run.log"

    # Cut the window out of the dump
    python3 scripts/vcd_window.py --vcd "$out/workload.vcd" --out "$out/workload_window.vcd" \
        --scope bgs_power_tb.bench.dut --from-ns "$from_ns" --to-ns "$to_ns" || finish "the window could not be cut"
    activity=$out/workload_window.vcd
    cycles=$(awk -v from="$from_ns" -v to="$to_ns" 'BEGIN {printf "%.0f", (to - from) / 13.333}')
    window_text="workload of the gate-level bench, $from_ns to $to_ns ns ($cycles clk cycles, row ends 1 to 6)"
else
    window_text="activity of $activity"
fi

# Report power at the typical corner
echo "power_workload: extracting at tt and reporting power with OpenROAD, log in $out/openroad.log"
rm -f "$out"/annotation.rpt "$out"/unannotated.rpt "$out"/power.rpt "$out"/instances.json "$out"/instances.tsv "$out"/clock_cells.txt
status=0
BGS_POWER_OUT=$out BGS_POWER_ODB=$results/6_final.odb BGS_POWER_LIBS="$typical $macros/$sram.lib" \
BGS_POWER_SDC=flow/bgs_func.sdc BGS_POWER_VCD=$activity BGS_POWER_SCOPE=dut BGS_POWER_RCX_RULES=$rules \
    timeout 1800 openroad -threads 3 -no_init -no_splash -exit flow/power_report.tcl > "$out/openroad.log" 2>&1 || status=$?
grep -e '^power_report' -e 'Annotated' -e 'ERROR' "$out/openroad.log" || true
if [ $status -ne 0 ] || ! grep -q '^power_report: reports written' "$out/openroad.log"; then
    tail -5 "$out/openroad.log"
    finish "OpenROAD failed (exit $status)"
fi

# Tabulate and compare with sign-off
if ! python3 scripts/power_table.py --reports "$out" --odb "$results/6_final.odb" --window "$window_text" \
        --limits signoff/bgs.limits.toml --signoff "$signoff_reports" | tee "$out/power.txt"; then
    finish "the power table failed"
fi
echo "power_workload: PASS ($((SECONDS - start)) s)"
