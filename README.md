# Gelnhausen-BGS

Gelnhausen-BGS is the ambient-light estimator and histogram background
subtractor of a 64x64 SPAD flash lidar, one flat block (`bgs`) in sky130hd at
75 MHz. Four event lanes fill a 64-bin histogram for each pixel of a row and
count its out-of-gate events. At the row end the block filters the ambient
map of the frame with a 3x3 box, turns the result into a per-bin photon
probability, removes the pile-up-shaped expected background from every bin
and streams the row to the peak detector on a 128-bit valid/ready bus. It has
eight 512x32 SRAM macros and is configured over APB3 on its own clock.

![Routed layout of the release 1.7 build](runs/route_release_1_7.png)

The picture is the routed database of the release 1.7 build (macros blue,
cell density grey, clock cells orange, pins red); runs/release_1_7.rst
records that run.

## State of the design

**The RTL at the head of this repository is not signed off.** The APB
bridge now drops its request whenever the core is in reset (commit 4842f57),
so that a transfer that the master leaves before `apb_pready` is not
performed again after an `rst_n`. Its layout, the release 1.7 build (flow
of 4842f57, checks of ea3b395, built by `make signoff` from a clean
checkout), fails the sign-off command (SIGNOFF FAIL on routing, drc and
lvs) and the project's rule check:

- The main detailed route ended with 18 violations on met4 at the south
  pins of ambient bank A0. They reach the layout as 12 spacing and 6 short
  router violations, 6 met4 spacing errors in the kit's deck, 1 short in
  LVS (a din0 stub over the unconnected pin `dout0[2]`) and 2 shapes on a
  reserved met4 track (rule 3 at 2). The pre-route had routed a clock level
  net on met3 along A0's south edge inside its pin-access band, which
  leaves those pins no met3 to drop to (runs/release_1_7.rst).
- Clock insertion: 3.660 ns at ss against 3.5 ns. The best figure is
  release 1.2's 3.545 ns, from the third of three tree designs, with a
  lower bound of about 2.1 ns (runs/clock_tree.rst).

Release 1.6 (commit 1e992a9, runs/release_1_6.rst) is the last layout that
signs off: SIGNOFF PASS with its release bars, all four rules at zero, and
the insertion delay the one miss (3.605 ns). It is the RTL before 4842f57,
with the bridge fault. Its hand-off views describe that RTL, not the head's.

The route step that blocks met3 over the banks' pin-access bands while the
pre-route routes the clock nets (`BGS_CLOCK_BAND_BLOCK=1`) is in the flow
but off, since no full build has passed with it. On the release 1.7 build's
clock tree it took the main route to 0 violations and rules 1 to 4 to 0,
where the build had 18 violations; the later steps were not run with it
(runs/release_1_7.rst, Band block trial). Release 1.3's route
(`BGS_CLOCK_PREROUTE=0`) stays in the flow as the fallback.

Closed on the head's RTL: the testbench (9 runs, with the transfers left
before an `rst_n` in the resets run, mutants and coverage), the proof that
covers the one surviving mutant, equivalence of the release 1.7 build's
netlist to the synthesized one and to the RTL, gate-level simulation,
clock-domain crossings, placement, the power grid and static drop, setup
and hold in both modes at every corner, slew, capacitance and fanout,
antennas, clock pin slew at tt, scan shift through all eight chains, the
four-state reset, clock tree skew, and rules 1, 2 and 4.

Open: the route at bank A0's south pins (sign-off routing, drc and lvs, and
rule 3), and the clock insertion delay at ss. Each stands in
signoff/pending with its figure.

## Targets and results

Figures of the release 1.7 build (flow of commit 4842f57, checks of
ea3b395, runs/release_1_7.rst) unless the source says otherwise. That
layout fails the sign-off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, drc and lvs, at bank A0's south pins; every other check passes | `signoff run signoff/bgs.toml`, release 1.7 build |
| Core clock at ss 1.60 V 100 C | 75 MHz, 0.4 ns setup uncertainty | setup +0.231 ns at ss in func (worst of both modes), +3.441 at tt, +4.335 at ff | sign-off, release 1.7 build |
| Hold | 50 ps uncertainty, ss and ff | +0.280 ns at ss (shift), +0.155 at tt (shift), +0.081 at ff (both modes) | sign-off, release 1.7 build |
| Cells | about 37,000 | 30,633 logic cells in the final netlist | sign-off size check, release 1.7 build |
| Starting utilization, outline | 45%, 3:2 | 44.5% of the final synthesis in the outline fixed at RTL freeze (45.0% there): core 2,917.32 x 1,944.80 um, die 2,937.56 x 1,966.56 um | floorplan, release 1.7 build |
| Accumulation rate | 4 events a cycle | 4.0 (24,000 in 6,000 cycles) | bench workload |
| Drain of a row | 512 cycles with four generators, 1,024 with two | 1,023 cycles first to last beat, two generators | bench workload |
| First beat after row end | under 64 cycles | 49 cycles | bench |
| E_k against N p (1-p)^k | within one count | 0.62 counts worst (two generators) | model/check_bound.py |
| Mutants, coverage | 85% of 30, 70% of 20 control; 90% | 29 of 30 (the survivor proven equivalent by `make proof`), 20 of 20; 99.6% lines and branches | sign-off, release 1.7 build |
| Clock insertion | at most 3.5 ns | 3.660 ns at ss, 2.062 at tt, 1.390 at ff, both modes (missed at ss; best 3.545 ns on release 1.2) | scripts/check_clock.py, release 1.7 build |
| Clock skew | at most 0.7 ns | tree skew 0.602 ns at ss, 0.337 at tt, 0.222 at ff, both modes | scripts/check_clock.py, release 1.7 build |
| Clock pin slew | 150 ps at tt (sign-off) | 120.7 ps at the worst of 3,698 pins, none over | sign-off clocks, release 1.7 build |
| Clock gating | throughout | 93.0% of 3,697 flip-flops behind a gate | scripts/clock_gating.py, release 1.7 build |
| Static IR drop | 2% per rail at 6 mW a macro | 0.31% (5.6 mV), estimate, at 98.6 mW with the macros' allowance | sign-off, release 1.7 build |
| Power | | 50.4 mW at tt on the workload: 8.8 mW clock tree, 33.3 mW macros (estimate), 8.3 mW logic | scripts/power_workload.sh, release 1.7 build |
| Manufacturability rules | four counts of zero | 0 / 0 / 2 / 0 (missed: rule 3, two wires of one net below bank A0's band; rule 1 also 0 under the strict reading) | scripts/check_rules.py, release 1.7 build |
| Antennas | none over the ratio (sign-off) | none | sign-off antenna, release 1.7 build |
| Scan | eight balanced chains | 463 and 7 x 462, one lockup latch, shift simulation passes | scripts/scan_shift.sh, release 1.7 build |
| DRC, LVS | clean | missed: 6 met4 spacing errors (m4.2) in the kit's KLayout deck and 1 short in LVS (Magic and Netgen), all at bank A0's south pins; 18 router violations there; macros as black boxes | sign-off, release 1.7 build |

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
| `make cts`, `make route`, `make final` | later flow stages, each from the saved database before it; the route stage runs the global route, the clock pre-route, the main route and the antenna, slew and load repair after it in sessions of their own, with the detailed router at eight threads whatever `NUM_CORES` is; with `BGS_CLOCK_PREROUTE=0` it builds release 1.3's route in one session instead, and with `BGS_CLOCK_BAND_BLOCK=1` the pre-route keeps the clock nets off met3 in the banks' pin-access bands |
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
| `scripts/route_repair_nets.py`, `scripts/violation_trial.tcl` | the nets around a route's violations, and a trial that routes them again; not part of the flow or CI, run on the release 1.7 build of commit 4842f57 (runs/release_1_7.rst) |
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
