# Gelnhausen-BGS

Gelnhausen-BGS is the ambient-light estimator and histogram background
subtractor of a 64x64 SPAD flash lidar, one flat block (`bgs`) in sky130hd at
75 MHz. Four event lanes fill a 64-bin histogram for each pixel of a row and
count its out-of-gate events. At the row end the block filters the ambient
map of the frame with a 3x3 box, turns the result into a per-bin photon
probability, removes the pile-up-shaped expected background from every bin
and streams the row to the peak detector on a 128-bit valid/ready bus. It has
eight 512x32 SRAM macros and is configured over APB3 on its own clock.

![Routed layout of release 1.5](runs/route_release_1_5.png)

The picture is the routed database of release 1.5 (macros blue, cell density
grey, clock cells orange, pins red); runs/release_1_5.rst records that run.

## Release 1.5

Release 1.5 is the flow of commit fcbf3c6, built by `make signoff` from a
clean checkout with an empty build folder (runs/release_1_5.rst). Its route
step is release 1.3's, which is the flow's default again, and its layout
and every figure that the sign-off command records are release 1.3's.
Later commits change only run records, documents, and the route step with
the clock pre-route, which `make route` leaves out unless
`BGS_CLOCK_PREROUTE=1` is given.

**The sign-off command's verdict is SIGNOFF PASS, and its release bars
(`--release`) pass too, but the block does not meet its requirements.** The
project's own checks, which cover the targets that the command does not
measure, fail on two of them:

- Manufacturability rule 1: 6,626 counts under the pin-access reading
  (5,790 under the strict one) against zero. The detailed router joins
  neighbouring pins of a clock net above the gates on met1 and met2, the
  antenna diodes beside the clock inputs among them.
- Clock insertion: 3.649 ns at ss against 3.5 ns. The best figure is
  release 1.2's 3.545 ns, from the third of three tree designs, with a lower
  bound of about 2.1 ns (runs/clock_tree.rst).

The requirements call the job done when the block signs off with all four
rule checks at zero, so the block is not ready for hand-off as done. Both
misses stand in signoff/pending with their figures and causes.

## The route with the clock pre-route

`BGS_CLOCK_PREROUTE=1` routes the 219 clock nets above the gates in detail
before all other nets and freezes them for the main route (doc/plan.rst,
Route step). Built from the same clean checkout of fcbf3c6, it reads rule 1
at zero under both readings, no net over the antenna ratio, no DRC or
router fault, clock insertion 3.605 ns at ss and tree skew 0.634 ns. **The
sign-off command fails that build** on 15 slew pins at ss (`wire12682/A` at
1.052 ns against 1 ns), because its antenna step ended on a count against
the bare limit on an extraction that reads lower than the sign-off's. The
step now counts against the limit less its 15% margin, and buffers along
the routed wire every net still over it (d59a444, 808c31d, 37e66ea). Rerun
on a copy of that build from its last antenna round, the step closed every
slew, and the command passed every design check of the finished layout,
failing only its comparison with the figures recorded for release 1.5
(runs/release_1_5.rst). That is a trial, not a release: the pre-route route
becomes the default once one clean `make signoff` of it passes.

Release 1.4's three sign-off faults were found at their causes and fixed
in the pre-route route (runs/release_1_5.rst):

- met3 area on the rebuilt clock wires: the save of a frozen wire lost the
  router's minimum-area patches. It now keeps them, and every freeze and
  release compares the rebuilt wire code for code with the routed one and
  stops the build on a difference (FLW-36, checked on planted faults by
  `scripts/wire_round_trip.tcl`).
- Slew after the antenna step: `repair_design` buffered on a Steiner tree
  that runs over a bank the wire goes around. A net still over the limit
  gets a buffer along its routed wire.
- `clock_tap_buffer_59/A` over its antenna limit in the pre-route: an input
  that a diode leaves over the limit is ringed with blocked met3 so that
  the router joins it on met4 (met3 ratio 5,585 of 3,610 before, 48 of
  2,774 after).

Closed: the RTL, the testbench (9 runs, mutants and coverage), the proof
that covers the one surviving mutant, equivalence of the final netlist to
the synthesized one and to the RTL, gate-level simulation, clock-domain
crossings, placement, the power grid and static drop, DRC and LVS, setup and
hold in both modes at every corner, slew, capacitance and fanout, antennas,
clock pin slew at tt, scan shift through all eight chains, the four-state
reset, the hand-off views and their own check, the router's checks, clock
tree skew, and manufacturability rules 2, 3 and 4.

Open: rule 1 and the clock insertion delay on the release (above), and a
clean `make signoff` of the route with the clock pre-route at a commit with
its fixes.

## Targets and results

Figures of release 1.5 (commit fcbf3c6, runs/release_1_5.rst), which are
release 1.3's, unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at ss 1.60 V 100 C | 75 MHz, 0.4 ns setup uncertainty | setup +0.578 ns at ss in func (worst of both modes), +3.364 at tt, +4.269 at ff | sign-off, release |
| Hold | 50 ps uncertainty, ss and ff | +0.480 ns at ss, +0.200 at tt, +0.098 at ff (worst of both modes) | sign-off, release |
| Cells | about 37,000 | 30,631 logic cells in the final netlist | sign-off size check, release |
| Starting utilization, outline | 45%, 3:2 | 44.5% of the final synthesis in the outline fixed at RTL freeze (45.0% there): core 2,917.32 x 1,944.80 um, die 2,937.56 x 1,966.56 um | floorplan, release |
| Accumulation rate | 4 events a cycle | 4.0 (24,000 in 6,000 cycles) | bench workload |
| Drain of a row | 512 cycles with four generators, 1,024 with two | 1,023 cycles first to last beat, two generators | bench workload |
| First beat after row end | under 64 cycles | 49 cycles | bench |
| E_k against N p (1-p)^k | within one count | 0.62 counts worst (two generators) | model/check_bound.py |
| Mutants, coverage | 85% of 30, 70% of 20 control; 90% | 29 of 30 (the survivor proven equivalent by `make proof`), 20 of 20; 99.6% lines and branches | sign-off, release |
| Clock insertion | at most 3.5 ns | 3.649 ns at ss, 2.077 at tt, 1.399 at ff, both modes (missed at ss; best 3.545 ns on release 1.2) | scripts/check_clock.py, release |
| Clock skew | at most 0.7 ns | tree skew 0.671 ns at ss, 0.384 at tt, 0.253 at ff, both modes | scripts/check_clock.py, release |
| Clock pin slew | 150 ps at tt (sign-off) | 121.3 ps at the worst of 3,698 pins, none over | sign-off clocks, release |
| Clock gating | throughout | 93.0% of 3,697 flip-flops behind a gate | scripts/clock_gating.py, release |
| Static IR drop | 2% per rail at 6 mW a macro | 0.31% (5.6 mV), estimate, at 98.2 mW with the macros' allowance | sign-off, release |
| Power | | 50.0 mW at tt on the workload: 8.4 mW clock tree, 33.3 mW macros (estimate), 8.3 mW logic | scripts/power_workload.sh, release |
| Manufacturability rules | four counts of zero | 6,626 / 0 / 0 / 0 (rule 1 missed; 5,790 under the strict reading) | scripts/check_rules.py, release |
| Antennas | none over the ratio (sign-off) | none | sign-off antenna, release |
| Scan | eight balanced chains | 463 and 7 x 462, one lockup latch, shift simulation passes | scripts/scan_shift.sh, release |
| DRC, LVS | clean | clean (the kit's KLayout deck; Magic and Netgen), macros as black boxes | sign-off, release |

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
| `make cts`, `make route`, `make final` | later flow stages, each from the saved database before it; the route stage runs the global route, then the repairs, the detailed route and its antenna repair in one session, with the detailed router at eight threads whatever `NUM_CORES` is; with `BGS_CLOCK_PREROUTE=1` it runs the clock pre-route, the main route and the antenna repair after it in sessions of their own |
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
| `scripts/wire_round_trip.tcl` | every routed wire of a database saved and rebuilt as the clock pre-route does, and compared (`BGS_PLANT=move` or `drop` plants a fault that must stop it) |
| `scripts/pin_picture.py`, `scripts/pin_guides.py` | a picture of one pin with its guides and access points, and a listing of a net's guides and access points (runs/rule1_preroute.rst) |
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
