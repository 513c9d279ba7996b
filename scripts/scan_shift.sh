#!/usr/bin/env bash
# Scan shift simulation of the layout netlist
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/scan_shift.sh [--odb FILE] [--chains FILE] [--netlist FILE] [--seed N]"
    echo "  --odb FILE      database to write the netlist from (default 6_final.odb, else 3_place.odb)"
    echo "  --chains FILE   chain description (default scan_chains.tsv beside the database)"
    echo "  --netlist FILE  simulate this netlist in place of the one written from the database"
    echo "  --seed N        seed of the pseudo-random fill (default 1)"
}

fail() {
    echo "SCAN SHIFT FAIL $*"
    exit 1
}

results=build/results/sky130hd/bgs/base
database=
chains=
netlist=
seed=1
while [ $# -gt 0 ]; do
    case $1 in
        --odb) database=$2; shift 2 ;;
        --chains) chains=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done

start=$SECONDS
build=build/scan_shift
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Choose the database and its chain file
if [ -z "$database" ]; then
    for candidate in $results/6_final.odb $results/3_place.odb; do
        if [ -f "$candidate" ]; then
            database=$candidate
            break
        fi
    done
    [ -n "$database" ] || fail "no 6_final.odb or 3_place.odb in $results"
fi
chains=${chains:-$(dirname "$database")/scan_chains.tsv}
echo "scan_shift: database $database ($(date -r "$database" '+%F %T' 2>/dev/null || echo missing))"
echo "scan_shift: chains $chains ($(date -r "$chains" '+%F %T' 2>/dev/null || echo missing))"

# Check the tools and inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in openroad iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool is not in PATH"
done
for file in "$database" "$chains" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
        tests/scan_shift/bgs_scan_tb.sv tests/scan_shift/scan_netlist.tcl ${netlist:+"$netlist"}; do
    [ -f "$file" ] || fail "missing $file"
done
if [ "$chains" -nt "$database" ]; then
    echo "scan_shift: note that the chain file is newer than the database, which a placement run in progress can cause"
fi
rm -rf "$build"
mkdir -p "$build"

# Write the netlist and the chain probes
echo "scan_shift: writing the netlist, log in $build/netlist.log"
SCAN_DATABASE=$database SCAN_CHAIN_FILE=$chains SCAN_BUILD=$build \
    openroad -no_init -no_splash -threads 2 -exit tests/scan_shift/scan_netlist.tcl > "$build/netlist.log" 2>&1
status=$?
grep '^scan_netlist' "$build/netlist.log"
problems=0
if [ $status -eq 3 ]; then
    problems=$(sed -n 's/^scan_netlist: \([0-9]*\) problems$/\1/p' "$build/netlist.log")
    problems=${problems:-1}
elif [ $status -ne 0 ]; then
    fail "the netlist step exited with $status (see $build/netlist.log)"
fi
if [ -n "$netlist" ]; then
    echo "scan_shift: simulating $netlist in place of $build/bgs_netlist.v"
else
    netlist=$build/bgs_netlist.v
fi

# Compile with the kit's cell models. With UNIT_DELAY only the flops switch
# late (1 ns after the edge), while gates, latches and the clock tree have no
# delay, so the shift has no race in simulation but hold is not judged here.
echo "scan_shift: compiling with iverilog, log in $build/compile.log"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s bgs_scan_tb -I "$build" -o "$build/bgs_scan_tb.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$netlist" tests/scan_shift/bgs_scan_tb.sv \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "the compile failed"; }

# Shift and judge the last line
echo "scan_shift: shifting, log in $build/run.log"
timeout 300 vvp -n "$build/bgs_scan_tb.vvp" +seed="$seed" > "$build/run.log" 2>&1
status=$?
grep -e '^scan_shift' -e '^SCAN SHIFT' "$build/run.log"
last=$(grep -e '^SCAN SHIFT' "$build/run.log" | tail -1)
echo "scan_shift: $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
    fail "the simulation exited with $status"
fi
case $last in
    "SCAN SHIFT PASS"*) ;;
    "SCAN SHIFT FAIL"*) exit 1 ;;
    *) fail "the simulation ended without a verdict" ;;
esac
[ "$problems" -eq 0 ] || fail "the simulation passed, but the netlist step found $problems problems"
