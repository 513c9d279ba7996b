# Gelnhausen-BGS

Gelnhausen-BGS is the ambient-light estimator and histogram background
subtractor of a 64x64 SPAD flash lidar, one flat block (`bgs`) in sky130hd at
75 MHz. Four event lanes fill a 64-bin histogram for each pixel of a row and
count its out-of-gate events. At the row end the block filters the ambient
map of the frame with a 3x3 box, turns the result into a per-bin photon
probability, removes the pile-up-shaped expected background from every bin
and streams the row to the peak detector on a 128-bit valid/ready bus. It has
eight 512x32 SRAM macros and is configured over APB3 on its own clock.

![Placed layout](runs/place_base.png)

The picture is the placed database of commit e243445 (macros blue, cell
density grey, pins red); runs/synthesis.rst records that run.

## Status

The block is **not signed off**. The RTL, the testbench, the model, the
constraints and the flow through placement are complete at full size and pass
their checks. Scan stitching, the clock tree, routing, the GDS and the full
sign-off run are the open work; signoff/pending lists every check that is not
met yet. RTL freeze has not been declared.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at ss 1.60 V 100 C | 75 MHz, 0.4 ns setup uncertainty | placed WNS +0.33 ns, TNS 0 | placement, e243445 |
| Hold at ff | 50 ps uncertainty | placed +0.11 ns (ideal clocks) | placement, e243445 |
| Cells | about 37,000 | 34,524 (two generators) | synthesis, e243445 |
| Starting utilization, outline | 45%, 3:2 | 45.0%, core 2,917.3 x 1,944.8 um, die 2,937.6 x 1,966.6 um | floorplan, e243445 |
| Accumulation rate | 4 events a cycle | 4.0 (24,000 in 6,000 cycles) | bench workload |
| Drain of a row | 512 cycles with four generators, 1,024 with two | 1,023 cycles first to last beat, two generators | bench workload |
| First beat after row end | under 64 cycles | 49 cycles | bench |
| E_k against N p (1-p)^k | within one count | 0.62 counts worst (two generators) | model/check_bound.py |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | signoff, e243445 |
| Coverage | 90% lines and branches | 99.6%, 99.6% | signoff, e243445 |
| Clock insertion, skew | at most 3.5 ns, 0.7 ns | not measured yet | |
| Static IR drop | 2% per rail | not measured yet | |
| Manufacturability rules | four counts of zero | not measured yet | |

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
