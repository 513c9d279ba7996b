# Gelnhausen-BGS

Gelnhausen-BGS is the ambient-light estimator and histogram background
subtractor of a 64x64 SPAD flash lidar, one flat block (`bgs`) in sky130hd at
75 MHz. Four event lanes fill a 64-bin histogram for each pixel of a row and
count its out-of-gate events. At the row end the block filters the ambient
map of the frame with a 3x3 box, turns the result into a per-bin photon
probability, removes the pile-up-shaped expected background from every bin
and streams the row to the peak detector on a 128-bit valid/ready bus. It has
eight 512x32 SRAM macros and is configured over APB3 on its own clock.

![Routed layout of release 1.0](runs/route_release.png)

The picture is the routed database of release 1.0 (macros blue, cell density
grey, clock cells orange, pins red); runs/release_1_0.rst records that run.

## Release 1.0

Release 1.0 is the flow of commit 824d264, built by `make signoff` from a
clean checkout with an empty build folder (runs/release_1_0.rst); the
commits after it change only documents, run records and the pending list. **The block is not signed off.** The run's
verdict was SIGNOFF FAIL, on two pending rows (routing and DRC) that nothing
failed under any more; with those rows removed, every failure of the run is
on the pending list, and the misses below stand there with their figures and
causes.

Closed: the RTL, the testbench (9 runs, mutants and coverage), equivalence of
the final netlist to the synthesized one and to the RTL, gate-level
simulation, clock-domain crossings, placement, the power grid and static drop,
DRC and LVS, setup in both modes at every corner, hold in functional mode,
scan shift through all eight chains, the four-state reset, the hand-off views
and their own check, the router's checks, and manufacturability rules 2, 3
and 4.

Open (misses, with the best figure and its cause in signoff/pending):

- Clock insertion 3.625 ns and derated skew 1.239 ns at ss against 3.5 and
  0.7 ns. Three tree designs missed it: the tree builder below a trunk
  (pass 2), the built tree with gates as leaves (pass 3), and the same with
  clock routing rules (release); single-driver trunks were timed at placement
  and were no better (runs/clock_tree.rst).
- Manufacturability rule 1: 5,691 counts, all pin access on met1 and met2 at
  the ends of the clock nets above the gates.
- 80 nets over the antenna ratio after detailed routing.
- Electrical: 204 pins over the 1.0 ns slew limit at ss, 10 over
  capacitance.
- Shift-mode hold: one endpoint 30 ps short at tt and 24 ps at ff.
- Data-flow placement: placement by regions was tried and cost timing and
  wire (runs/placement_dataflow.rst), so the logic still sits in one mass in
  the middle band.

## Targets and results

Figures of release 1.0 (commit 824d264's flow, runs/release_1_0.rst) unless
the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at ss 1.60 V 100 C | 75 MHz, 0.4 ns setup uncertainty | setup +0.309 ns at ss in func (worst of both modes), +3.406 at tt, +4.183 at ff | sign-off, release |
| Hold | 50 ps uncertainty, ss and ff | func +0.188 ns at ss, +0.012 at ff; shift +0.103 at ss, -0.024 at ff and -0.030 at tt on one endpoint (missed) | sign-off, release |
| Cells | about 37,000 | 30,631 logic cells in the final netlist (34,801 placed with taps and buffers) | sign-off size check, release |
| Starting utilization, outline | 45%, 3:2 | 44.5% of the final synthesis in the outline fixed at RTL freeze (45.0% there): core 2,917.32 x 1,944.80 um, die 2,937.56 x 1,966.56 um | floorplan, release |
| Accumulation rate | 4 events a cycle | 4.0 (24,000 in 6,000 cycles) | bench workload |
| Drain of a row | 512 cycles with four generators, 1,024 with two | 1,023 cycles first to last beat, two generators | bench workload |
| First beat after row end | under 64 cycles | 49 cycles | bench |
| E_k against N p (1-p)^k | within one count | 0.62 counts worst (two generators) | model/check_bound.py |
| Mutants, coverage | 85% of 30, 70% of 20 control; 90% | 28 of 30, 20 of 20; 99.6% lines and branches | sign-off, release |
| Clock insertion | at most 3.5 ns | 3.625 ns at ss, 1.995 at tt, 1.347 at ff (missed at ss) | scripts/check_clock.py, release |
| Clock skew, derated | at most 0.7 ns | 1.239 ns at ss, 0.718 at tt, 0.567 at ff (missed at ss and tt) | scripts/check_clock.py, release |
| Clock gating | throughout | 93.0% of 3,697 flip-flops behind a gate | scripts/clock_gating.py, release |
| Static IR drop | 2% per rail at 6 mW a macro | 0.32% (5.7 mV), estimate, at 104.5 mW with the macros' allowance | sign-off, release |
| Power | | 56.4 mW at tt on the workload: 14.9 mW clock tree, 33.3 mW macros (estimate), 8.2 mW logic | scripts/power_workload.sh, release |
| Manufacturability rules | four counts of zero | 5,691 / 0 / 0 / 0 (rule 1 missed) | scripts/check_rules.py, release |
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
| `make cts`, `make route`, `make final` | later flow stages, each from the saved database before it |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlists, one SDC a mode and the rule report, in build/handoff/ |
| `make proof` | SBY proof that a lane's `match_write_q` needs no reset, with a stuck copy that must fail, in build/proof/ |
| `make signoff` | everything from a clean checkout, then the sign-off command and the project's checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `signoff run signoff/bgs.toml` | the whole sign-off, on build/results/sky130hd/bgs/base |
| `scripts/check_rules.py`, `scripts/check_clock.py`, `scripts/clock_gating.py` | rule counts, clock figures and the gated share of a database (run with `openroad -python`) |
| `scripts/check_views.py`, `scripts/plant_view_faults.py` | the hand-off views held to each other and to the ports, and the same check on planted faults |
| `scripts/scan_shift.sh`, `scripts/four_state.sh` | scan shift and four-state simulations |
| `scripts/power_workload.sh` | power at tt from the workload's activity, by unit |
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
| scripts/ | own checks, the workload power and the layout picture |
| signoff/ | sign-off configuration, locked limits, pending misses |
| doc/ | specification (plan.rst), interface, integration notes, review table |
| runs/ | run table and records |
