# Gelnhausen-BGS

Gelnhausen-BGS is the ambient-light estimator and histogram background
subtractor of a 64x64 SPAD flash lidar, one flat block (`bgs`) in sky130hd at
75 MHz. Four event lanes fill a 64-bin histogram for each pixel of a row and
count its out-of-gate events. At the row end the block filters the ambient
map of the frame with a 3x3 box, turns the result into a per-bin photon
probability, removes the pile-up-shaped expected background from every bin
and streams the row to the peak detector on a 128-bit valid/ready bus. It has
eight 512x32 SRAM macros and is configured over APB3 on its own clock.

![Routed layout of release 1.8](runs/route_release_1_8.png)

The picture is the finished layout of release 1.8 (macros blue, cell
density grey, clock cells orange, pins red); runs/release_1_8.rst records
that run.

## State of the design

Release 1.8 is the layout of the head's RTL, built by `make signoff` from a
clean checkout of commit 0a4e32e. It passes the sign-off command with its
release bars (SIGNOFF PASS), with all four manufacturability rules at zero.
The clock insertion delay at ss is the one target that it misses, by
21 ps (3.521 ns against 3.5 ns).

Closed: the testbench (9 runs, mutants and coverage), the proof that covers
the one surviving mutant, equivalence of the final netlist to the
synthesized one and to the RTL, gate-level simulation, clock-domain
crossings, placement, routing, DRC and LVS, the power grid and static drop,
setup and hold in both modes at every corner, slew, capacitance and fanout,
antennas, clock pin slew at tt, scan shift through all eight chains, the
four-state reset, clock tree skew, and rules 1 to 4.

Open: the clock insertion delay at ss, which stands in signoff/pending with
its figure. Three tree designs have missed it, and a lower bound on this
floorplan is about 2.1 ns (runs/clock_tree.rst).

## Targets and results

Figures of release 1.8 (flow of commit 0a4e32e, sign-off checks and release
bars with the pending list of e8beffe, runs/release_1_8.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars pass | `signoff run signoff/bgs.toml --release` |
| Core clock at ss 1.60 V 100 C | 75 MHz, 0.4 ns setup uncertainty | setup +0.097 ns at ss in func (worst of both modes), +3.430 at tt, +4.325 at ff | sign-off |
| Hold | 50 ps uncertainty, ss and ff | +0.323 ns at ss, +0.181 at tt, +0.099 at ff (worst of both modes, each in shift) | sign-off |
| Cells | about 37,000 | 30,633 logic cells in the final netlist | sign-off size check |
| Starting utilization, outline | 45%, 3:2 | 44.5% of the final synthesis in the outline fixed at RTL freeze (45.0% there): core 2,917.32 x 1,944.80 um, die 2,937.56 x 1,966.56 um | floorplan |
| Accumulation rate | 4 events a cycle | 4.0 (24,000 in 6,000 cycles) | bench workload |
| Drain of a row | 512 cycles with four generators, 1,024 with two | 1,023 cycles first to last beat, two generators | bench workload |
| First beat after row end | under 64 cycles | 49 cycles | bench |
| E_k against N p (1-p)^k | within one count | 0.62 counts worst (two generators) | model/check_bound.py |
| Mutants, coverage | 85% of 30, 70% of 20 control; 90% | 29 of 30 (the survivor proven equivalent by `make proof`), 20 of 20; 99.6% lines and branches | sign-off |
| Clock insertion | at most 3.5 ns | 3.521 ns at ss, 2.024 at tt, 1.363 at ff, both modes (missed at ss by 21 ps) | scripts/check_clock.py |
| Clock skew | at most 0.7 ns | tree skew 0.590 ns at ss, 0.353 at tt, 0.230 at ff, both modes | scripts/check_clock.py |
| Clock pin slew | 150 ps at tt (sign-off) | 121.9 ps at the worst of 3,698 pins, none over | sign-off clocks |
| Clock gating | throughout | 93.0% of 3,697 flip-flops behind a gate | scripts/clock_gating.py |
| Static IR drop | 2% per rail at 6 mW a macro | 0.31% (5.6 mV), estimate, at 98.5 mW with the macros' allowance | sign-off |
| Power | | 50.4 mW at tt on the workload: 8.8 mW clock tree, 33.3 mW macros (estimate), 8.3 mW logic | scripts/power_workload.sh |
| Manufacturability rules | four counts of zero | 0 / 0 / 0 / 0 (rule 1 also 0 under the strict reading) | scripts/check_rules.py |
| Antennas | none over the ratio (sign-off) | none | sign-off antenna |
| Scan | eight balanced chains | 463 and 7 x 462, one lockup latch, shift simulation passes | scripts/scan_shift.sh |
| DRC, LVS | clean | clean in the kit's KLayout deck and in LVS (Magic and Netgen), 0 router violations; macros as black boxes | sign-off |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys
with slang, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in
`$PDK_ROOT`, Verilator, Icarus Verilog and Python 3.

The test command, which CI runs on every landing, is:

    bash .ci/run

It checks the model, runs `signoff run signoff/bgs.toml --only
lock,design,bench,coverage,mutants` and the proof (`make proof`), simulates
the setting of the generator count that is not built and a four-state reset,
runs the flow through placement (`make place`), holds the placed database
to the floorplan and scan targets, and runs `signoff run --early` on it.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into build/ |
| `make macros` | run-time SRAM views (antenna areas, no 0.04 ns slew limit) |
| `make cts`, `make route`, `make final` | later flow stages, each from the saved database before it; the route stage runs the global route, the clock pre-route, the main route and the antenna, slew and load repair after it in sessions of their own, with the detailed router at eight threads whatever `NUM_CORES` is; with `BGS_CLOCK_PREROUTE=0` it builds release 1.3's route in one session instead, and `BGS_CLOCK_BAND_BLOCK=0` lets the pre-route's clock nets onto met3 in the banks' pin-access bands |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlists, one SDC a mode and the rule report, in build/handoff/ |
| `make proof` | SBY proof that a lane's `match_write_q` needs no reset, with a stuck copy that must fail, in build/proof/ |
| `make signoff` | everything from a clean checkout, then the sign-off command and the project's checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `signoff run signoff/bgs.toml` | the whole sign-off, on build/results/sky130hd/bgs/base |
| `scripts/check_rules.py`, `scripts/check_clock.py`, `scripts/clock_gating.py` | rule counts, clock figures and the gated share of a database (run with `openroad -python`) |
| `scripts/check_views.py`, `scripts/plant_view_faults.py` | the hand-off views held to each other and to the ports, and the same check on planted faults |
| `scripts/scan_shift.sh`, `scripts/four_state.sh` | scan shift and four-state simulations |
| `scripts/power_workload.sh` | power at tt from the workload's activity, by unit |
| `scripts/leaf_load.py`, `scripts/antenna_step.py` | the clock gates' routed against estimated leaf loads, and the antenna ratios of the clock nets above the gates on their global and detailed routes |
| `scripts/clock_wire.py` | routed wire of each clock net above the gates, for one or more layouts side by side |
| `scripts/clock_bands.py` | clock wire on met3 in the banks' pin-access bands of a routed database (`--plant` adds one, which must make it fail) |
| `scripts/wire_round_trip.tcl` | every routed wire of a database saved and rebuilt as the clock pre-route does, and compared (`BGS_PLANT=move` or `drop` plants a fault that must stop it) |
| `scripts/pin_picture.py`, `scripts/pin_guides.py` | a picture of one pin with its guides and access points, and a listing of a net's guides and access points (runs/rule1_preroute.rst) |
| `scripts/route_repair_nets.py`, `scripts/violation_trial.tcl` | the nets around a route's violations, and a trial that routes them again; kept outside the flow and CI, and run at commit 4842f57 on that commit's build (runs/release_1_7.rst) |
| `python3 model/check_bound.py` | the E_k bound sweep |
| `python3 model/gen_cases.py --check` | regenerates tests/cases and compares |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `bgs` |
| tb/ | self-checking testbench, the activity wrapper and the SRAM model used in simulation |
| model/ | Python reference model, bound sweep, case generator |
| formal/ | SBY proof of a lane against a mutated copy, with models of the clock gate and the SRAM pins |
| tests/cases/ | stimulus and expected beats written by model/gen_cases.py |
| flow/ | constraints by mode, ORFS settings, synthesis with clock gating, floorplan generator, clock tree, hooks, hand-off |
| scripts/ | own checks, the workload power, the layout picture and triage and trial scripts |
| signoff/ | sign-off configuration, locked limits, pending misses |
| doc/ | specification (plan.rst), interface, integration notes, review table |
| runs/ | run table and records |
