# Gelnhausen-BGS

Gelnhausen-BGS is the ambient-light estimator and histogram background
subtractor of a 64x64 SPAD flash lidar, one flat block (`bgs`) in sky130hd at
75 MHz. Four event lanes fill a 64-bin histogram for each pixel of a row and
count its out-of-gate events. At the row end the block filters the ambient
map of the frame with a 3x3 box, turns the result into a per-bin photon
probability, removes the pile-up-shaped expected background from every bin
and streams the row to the peak detector on a 128-bit valid/ready bus. It has
eight 512x32 SRAM macros and is configured over APB3 on its own clock.

![Routed layout](runs/route_base.png)

The picture is the routed database of the first pass (macros blue, cell
density grey, clock buffers orange, pins red); runs/route_base.rst records
that run.

## Status

The block is **not signed off**. The RTL, the testbench, the model, the
constraints and the flow through placement are complete at full size and pass
their checks in CI. The full design has been routed to GDS twice and judged
by `signoff` in groups (runs/signoff_pass1.rst, runs/signoff_pass2.rst). Both
passes route with no router violation and pass DRC, LVS, equivalence, gate-level simulation, crossings, power and drop. They miss
the clock targets, hold in shift mode, the antenna rule, the SRAM pin loads
and slews, and manufacturability rules 1 to 3; signoff/pending lists each with
its figure and cause. `make signoff` is written but has not yet run from a
clean checkout.

RTL freeze is declared at commit 1e2ad09: from there an RTL change needs a
reason from a report, a review or a failing test.

Figures come from the placement of commit e243445 and the second routed pass,
which is the flow of commit 1e2ad09 (runs/route_base.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at ss 1.60 V 100 C | 75 MHz, 0.4 ns setup uncertainty | setup +0.456 ns routed, worst of both modes | sign-off, pass 2 |
| Hold | 50 ps uncertainty, ss and ff | func +0.100 ns at ff; shift -2.302 ns at ss (missed) | sign-off, pass 2 |
| Cells | about 37,000 | 34,524 synthesized (two generators) | synthesis, e243445 |
| Starting utilization, outline | 45%, 3:2 | 45.0%, core 2,917.3 x 1,944.8 um, die 2,937.6 x 1,966.6 um | floorplan, e243445 |
| Accumulation rate | 4 events a cycle | 4.0 (24,000 in 6,000 cycles) | bench workload |
| Drain of a row | 512 cycles with four generators, 1,024 with two | 1,023 cycles first to last beat, two generators | bench workload |
| First beat after row end | under 64 cycles | 49 cycles | bench |
| E_k against N p (1-p)^k | within one count | 0.62 counts worst (two generators) | model/check_bound.py |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | sign-off |
| Coverage | 90% lines and branches | 99.6%, 99.6% | sign-off |
| Clock insertion, skew | at most 3.5 ns, 0.7 ns | 4.171 ns, 1.898 ns at ss (missed) | scripts/check_clock.py, pass 2 |
| Static IR drop | 2% per rail at 6 mW a macro | 0.32% (5.7 mV), estimate | sign-off, pass 2 |
| Manufacturability rules | four counts of zero | 2,720 / 378 / 359 / 0 (missed) | scripts/check_rules.py, pass 2 |
| Scan | eight balanced chains | 463 and 7 x 462, one lockup latch, shift simulation passes | scripts/scan_shift.sh, pass 2 |
| DRC, LVS | clean | clean (kit's KLayout deck; Magic and Netgen), macros as black boxes | sign-off, pass 2 |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys
with slang, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in
`$PDK_ROOT`, Verilator, Icarus Verilog and Python 3.

The test command, which CI runs on every landing, is:

    bash .ci/run

It checks the model, runs `signoff run signoff/bgs.toml --only
lock,design,bench,coverage,mutants`, simulates the setting of the generator
count that is not built and a four-state reset, runs the flow through
placement (`make place`), holds the placed database to the floorplan and scan
targets, and runs `signoff run --early` on it.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into build/ |
| `make macros` | run-time SRAM views (antenna areas, no 0.04 ns slew limit) |
| `make cts`, `make route`, `make final` | later flow stages, each from the saved database before it |
| `signoff run signoff/bgs.toml` | the whole sign-off, on build/results/sky130hd/bgs/base |
| `scripts/check_rules.py`, `scripts/check_clock.py` | rule counts and clock figures of a database (run with `openroad -python`) |
| `scripts/scan_shift.sh`, `scripts/four_state.sh` | scan shift and four-state simulations |
| `scripts/power_workload.sh` | power at tt by unit from the workload's gate-level activity |
| `python3 model/check_bound.py` | the E_k bound sweep |
| `python3 model/gen_cases.py --check` | regenerates tests/cases and compares |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `bgs` |
| tb/ | self-checking testbench and the SRAM model used in simulation |
| model/ | Python reference model, bound sweep, case generator |
| tests/cases/ | stimulus and expected beats written by model/gen_cases.py |
| flow/ | constraints by mode, ORFS settings, floorplan generator, hooks |
| scripts/ | own checks and the layout picture |
| signoff/ | sign-off configuration, locked limits, pending misses |
| doc/ | specification (plan.rst), interface, integration notes, review table |
| runs/ | run table and records |
