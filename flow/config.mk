# Gelnhausen-BGS flow settings

export DESIGN_NAME = bgs
export PLATFORM = sky130hd

# Run-time folders, given by the Makefile
WORK_HOME ?= build
FLOW_VARIANT ?= base
BGS_MACRO_DIR = $(WORK_HOME)/macros
BGS_FLOORPLAN_DIR = $(WORK_HOME)/floorplan/$(FLOW_VARIANT)

# Design
NUM_GENERATORS ?= 2
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_TOP_PARAMS = NUM_GENERATORS $(NUM_GENERATORS)
export SDC_FILE = flow/bgs_flow.sdc
export BGS_SDC_FILE = flow/bgs_flow.sdc
export SKIP_REPORT_METRICS = 1

# SRAM views, run-time copies made by flow/macro_views.py
BGS_SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(BGS_MACRO_DIR)/$(BGS_SRAM).lef
export ADDITIONAL_LIBS = $(BGS_MACRO_DIR)/$(BGS_SRAM).lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(BGS_SRAM).gds

# Corners
BGS_KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(BGS_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BGS_KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis maps to the slow corner, where the platform would give it the
# typical library
override export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The delay script of ABC_AREA and no full-adder cells give parallel adders.
# The stock settings left the multipliers 18 ns short at placement. Without
# -noabc the netlist has 34,500 cells and meets placed timing; with it, 48,700
# cells and 0.4 ns more slack (runs/synthesis.rst).
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS =
export ADDER_MAP_FILE =
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Clock gates for every group of four or more flip-flops with one enable
export SYNTH_SCRIPT = flow/synth_clock_gating.tcl

# Floorplan
-include $(BGS_FLOORPLAN_DIR)/floorplan.mk
export BGS_SCAN_CHAINS = 8
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export IO_CONSTRAINTS = $(BGS_FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BGS_FLOORPLAN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BGS_FLOORPLAN_DIR)/blockages.tcl
export TAPCELL_TCL = $(BGS_FLOORPLAN_DIR)/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/reserved_tracks.tcl
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# Placement
# The routability mode counts the tiles over the banks as overflowed, so it
# stalls near their share of the core and only inflates cells. It is off.
export PLACE_DENSITY = 0.60

# Repair slews and loads with a margin where wires are still estimated. The
# third pass, repaired with none, had 446 slew misses on its routed wires,
# the banks' din0 pins up to 1.246 ns against 1.0 ns.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = flow/padding.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_plan.tcl
export PRE_DETAIL_PLACE_TCL = flow/padding.tcl
export POST_DETAIL_PLACE_TCL = flow/place_report.tcl

# The placement improver left a padded cell beside a neighbour once, which
# check_placement then rejects, so the legal placement stands as it is
export ENABLE_DPO = 0

# Clock tree
# flow/clock_tree.tcl builds both trees from the legal placement, one driver
# a net: the clock gates copied near their registers with balance gates for
# the registers without an enable, taps, four levels of inverters that halve
# the taps, a root at the gates' centre and a feed from the port.
# flow/cts_setup.tcl keeps the tree builder off, and flow/clock_skew.tcl in
# the repair step sizes the tree's cells to balance it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/cts_setup.tcl
export POST_CTS_TCL = flow/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.15

# Global route
# flow/global_route_setup.tcl buffers signal nets longer than
# BGS_MAX_WIRE_LENGTH (um) and gives the clock nets above the last buffer
# level their layers (flow/clock_routing.tcl). Overflow stops
# the step. Allowed, it led the repair's incremental route into a heap
# underflow on a clock net (GRT-0183, runs/release_1_1.rst).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_setup.tcl
export BGS_MAX_WIRE_LENGTH = 800
# flow/antenna_repair.tcl replaces the flow's own antenna repair, at the
# start of detailed routing
export POST_GLOBAL_ROUTE_TCL = flow/antenna_check.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Pre-route
# flow/clock_preroute_step.tcl runs the repairs on the global routes, routes
# the clock nets above the gates on met3 and met4 alone and freezes them, in
# rounds of one session each (runs/release_1_4.rst). An input that the
# pre-routed wire leaves over 0.9 of its antenna limit gets a diode, since
# that wire stays as it is. The repairs keep the margins (% and ns) for the
# step from the global routes' estimate to extracted wire
# (runs/long_nets.rst).
export BGS_PREROUTE_ROUNDS = 6
export BGS_PREROUTE_ANTENNA_SHARE = 0.9
# 1 blocks met3 over the banks' pin-access bands while the pre-route routes
# the clock nets, so that no clock wire lies where the banks' met4 pins drop
# to met3 (flow/clock_preroute_step.tcl)
export BGS_CLOCK_BAND_BLOCK ?= 1
export BGS_ROUTED_SLEW_MARGIN = 35
export BGS_ROUTED_CAP_MARGIN = 35
export BGS_ROUTED_HOLD_MARGIN = 0.15

# Detailed route
# Stop at the 40th iteration, converged or not. The release 1.0 run stopped
# at the 20th with two met4 spacing violations at a bank's edge, which the
# same routes cleared in their 23rd. The detailed router's result depends on
# its thread count, so every step that routes runs at the release's count
# whatever NUM_CORES is.
export BGS_ROUTE_THREADS = 8
export DETAILED_ROUTE_END_ITERATION = 40

# Route step
# BGS_CLOCK_PREROUTE = 1 (the default) builds the route with the clock
# pre-route: the clock nets above the gates are routed and frozen before
# the main route, and the signal nets' antenna, slew and load repairs run
# after it in rounds (runs/release_1_4.rst, runs/release_1_6.rst).
# BGS_CLOCK_PREROUTE = 0 builds release 1.3's route, the fallback: the
# repairs on the global routes before the main route (flow/route_repair.tcl),
# the flow's antenna repair after it in the same session, and a buffer beside
# each bank input still over the ratio (flow/bank_input_route.tcl).
export BGS_CLOCK_PREROUTE ?= 1
ifeq ($(BGS_CLOCK_PREROUTE),1)
# The frozen clock nets get their wires back after the main route
# (flow/clock_release.tcl). The flow's antenna repair after detailed routing
# would route a second time in the main route's session, so it is off.
# flow/antenna_eco.tcl repairs the signal nets after the main route instead,
# in rounds of one session each, and buffers the bank inputs that diodes
# cannot cover.
export PRE_DETAIL_ROUTE_TCL = flow/detail_route_setup.tcl
export POST_DETAIL_ROUTE_TCL = flow/clock_release.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
else
# Release 1.1's signal nets needed all five rounds of the flow's antenna
# repair (runs/antenna_repair.rst)
export PRE_DETAIL_ROUTE_TCL = flow/route_repair.tcl
export POST_DETAIL_ROUTE_TCL = flow/bank_input_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
endif
export BGS_ECO_ROUNDS = 14
export BGS_ECO_RETRIES = 8
# Margins (%) of the slew and load repair on the antenna step's extraction.
# They were set for the platform's extraction, which read 1.522 ns where the
# sign-off read 1.627 at the worst pin of release 1.4's first sign-off, and
# are kept with the kit's, which reads as the sign-off's does.
export BGS_ECO_SLEW_MARGIN = 15
export BGS_ECO_CAP_MARGIN = 15
# The kit's extraction rules at ss and its resistance per cut (ohm)
export BGS_RCX_RULES_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export BGS_CUT_RESISTANCES = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# Finishing
# The fill rules and the stream setup are run-time copies made by the
# Makefile, and replace the platform's
export USE_FILL = 1
override export FILL_CONFIG = $(WORK_HOME)/finish/fill.json
override export KLAYOUT_TECH_FILE = $(WORK_HOME)/finish/sky130hd.lyt
