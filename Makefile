# Gelnhausen-BGS build

NUM_GENERATORS ?= 2
NUM_CORES ?= 6
BGS_CLOCK_PREROUTE ?= 1
WORK_HOME ?= build
FLOW_VARIANT ?= $(if $(filter 2,$(NUM_GENERATORS)),base,gen$(NUM_GENERATORS))
PYTHON ?= python3

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif
ifeq ($(PDK_ROOT),)
  $(error PDK_ROOT must name the folder that holds sky130A)
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_GENERATORS=$(NUM_GENERATORS) NUM_CORES=$(NUM_CORES) BGS_CLOCK_PREROUTE=$(BGS_CLOCK_PREROUTE)

RESULTS = $(WORK_HOME)/results/sky130hd/bgs/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/sky130hd/bgs/$(FLOW_VARIANT)
FLOORPLAN = $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
MACROS = $(WORK_HOME)/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef

RTL = $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS = $(RTL) flow/synth_clock_gating.tcl flow/bgs_flow.sdc flow/bgs_func.sdc $(MACROS)
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.py flow/scan_replace.tcl flow/pdn.tcl \
	flow/reserved_tracks.tcl
PLACE_INPUTS = flow/padding.tcl flow/scan_plan.tcl flow/scan_stitch.tcl \
	flow/place_report.tcl

.PHONY: macros synth floorplan place check_floorplan cts route route_prepare route_main route_antennas final handoff signoff \
	signoff_checks proof clean

macros: $(MACROS)

synth: $(RESULTS)/1_synth.odb $(REPORTS)/synth_cells.rpt
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb check_floorplan

# Run-time SRAM views
$(MACROS): flow/macro_views.py
	$(PYTHON) flow/macro_views.py --out $(dir $@)

# Synthesis, which the flow repeats when the RTL or libraries change
# (make orfs-clean_synth forces it after a change of synthesis settings).
# The database step always runs again, since it reads the functional SDC
# through the flow SDC, which the flow does not watch.
$(RESULTS)/1_synth.odb: $(SYNTH_INPUTS)
	$(ORFS) synth
	$(ORFS) do-1_synth

$(REPORTS)/synth_cells.rpt: $(RESULTS)/1_synth.odb flow/cell_report.py
	openroad -no_init -no_splash -python flow/cell_report.py $< > $@
	cat $@

# Floorplan
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(REPORTS)/synth_cells.rpt $(FLOORPLAN_INPUTS)
	openroad -no_init -no_splash -python flow/floorplan.py --synth $(RESULTS)/1_synth.odb --out $(FLOORPLAN)
	$(ORFS) do-floorplan

# Placement through detailed placement and the placed-timing report
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(ORFS) do-place

check_floorplan: $(RESULTS)/3_place.odb
	openroad -no_init -no_splash -python scripts/check_floorplan.py --odb $< --flow-variant $(FLOW_VARIANT) \
		--work-home $(WORK_HOME) --num-generators $(NUM_GENERATORS)

# Clock tree, routing and the finished layout. Each restarts from the saved
# database of the stage before, whatever its age.
cts:
	$(ORFS) do-cts
	BGS_CTS_ODB=$(RESULTS)/4_cts.odb BGS_MACRO_LIB=$(WORK_HOME)/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/shift_hold.tcl

# The route step. By default (BGS_CLOCK_PREROUTE=1) it runs in sessions:
# the global route, the repairs and clock pre-route in rounds
# (route_prepare), then the main detailed route (route_main) and the antenna,
# slew and load repair after it in rounds (route_antennas, which starts
# again from the saved main route). The detailed router then runs once a
# session, and the rule check compares the main route with the repaired one.
# BGS_CLOCK_PREROUTE=0 builds release 1.3's route in one session: the global
# route, the repairs, the main detailed route and the antenna repair rounds.
route:
ifeq ($(BGS_CLOCK_PREROUTE),1)
	$(MAKE) route_prepare
	$(MAKE) route_main
else
	$(ORFS) do-route
endif

route_prepare:
	rm -f $(RESULTS)/5_1_preroute.next
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_global.odb
	round=1; while [ -n "$$round" ]; do \
		BGS_PREROUTE_ROUND=$$round $(ORFS) run RUN_SCRIPT=flow/clock_preroute_step.tcl \
			RUN_LOG_NAME_STEM=5_1_preroute_$$round || exit 1; \
		round=$$(cat $(RESULTS)/5_1_preroute.next 2>/dev/null || true); \
	done

route_main:
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_main.odb
	$(MAKE) route_antennas

route_antennas:
	rm -f $(RESULTS)/5_2_eco.next $(RESULTS)/5_2_eco_retry_*.txt $(RESULTS)/5_2_eco_electrical.done
	cp $(RESULTS)/5_2_route_main.odb $(RESULTS)/5_2_route.odb
	round=1; while [ -n "$$round" ]; do \
		BGS_ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=flow/antenna_eco.tcl \
			RUN_LOG_NAME_STEM=5_2_antenna_$$round || exit 1; \
		round=$$(cat $(RESULTS)/5_2_eco.next 2>/dev/null || true); \
	done
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	for stage in route_main route; do \
		openroad -no_init -no_splash -exit -python scripts/check_rules.py --odb $(RESULTS)/5_2_$$stage.odb \
			--report $(REPORTS)/5_2_$${stage}_rules.rpt || grep -q '^Result: ' $(REPORTS)/5_2_$${stage}_rules.rpt || exit 1; \
	done

final: $(WORK_HOME)/finish/fill.json $(WORK_HOME)/finish/sky130hd.lyt
	$(ORFS) do-finish
	$(ORFS) do-gds

# Run-time copies of the platform's fill rules and stream setup. Fill goes
# on met1 to met3 only, since met4 keeps every fourth track free and met5
# carries only the grid. The stream setup maps the fill to the kit's fill
# layers (met1 36/28 to met3 34/28) and leaves out the placement blockages,
# which it would write to a layer of no meaning.
$(WORK_HOME)/finish/fill.json: $(FLOW_HOME)/platforms/sky130hd/fill.json
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
		rules["layers"] = {name: layer for name, layer in rules["layers"].items() if name in ("met1", "met2", "met3")}; \
		json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

$(WORK_HOME)/finish/sky130hd.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(dir $@)
	sed -e "s|'met5.short : 72/15'|&;'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'|" \
		-e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' $< > $@

# Hand-off views from the finished layout. Each timing corner and each mode
# has a session of its own. The rule check may fail, but its report must be
# complete.
HANDOFF = $(WORK_HOME)/handoff
HANDOFF_WORK = $(WORK_HOME)/handoff_work
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_ENV = BGS_HANDOFF_DIR=$(HANDOFF) BGS_HANDOFF_WORK=$(HANDOFF_WORK) BGS_FINAL_ODB=$(RESULTS)/6_final.odb \
	BGS_MACRO_LIB=$(WORK_HOME)/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib
handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(PYTHON) flow/handoff_gds.py --gds $(RESULTS)/6_final.gds --out $(HANDOFF)/bgs.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/bgs.v
	$(HANDOFF_ENV) openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/handoff_layout.tcl
	openroad -no_init -no_splash -exit -python flow/abstract_lef.py --odb $(RESULTS)/6_final.odb \
		--raw $(HANDOFF_WORK)/bgs_raw.lef --out $(HANDOFF)/bgs.lef
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_ENV) BGS_CORNER=$$corner \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/handoff.tcl || exit 1; \
	done
	for mode in func shift; do \
		$(HANDOFF_ENV) BGS_MODE=$$mode \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/handoff_mode.tcl || exit 1; \
	done
	openroad -no_init -no_splash -exit -python scripts/check_rules.py --odb $(RESULTS)/6_final.odb \
		--report $(HANDOFF)/bgs_rules.rpt || grep -q '^Result: ' $(HANDOFF)/bgs_rules.rpt
	ls -l $(HANDOFF)

# Everything from a clean checkout: the layout, the hand-off, the sign-off
# command and the project's own checks (signoff_checks, which also runs
# alone on a finished build). Every check runs even when one before it
# fails, and the target fails if any did. The sign-off command runs beside
# the project's checks, with its log in the reports folder; SIGNOFF_ARGS
# passes options such as --record.
signoff:
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) final
	$(MAKE) handoff
	$(MAKE) signoff_checks

signoff_checks:
	mkdir -p $(WORK_HOME)/reports
	status=0; \
	signoff run signoff/bgs.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) > $(WORK_HOME)/reports/signoff.log 2>&1 & \
	signoff_job=$$!; \
	openroad -no_init -no_splash -exit -python scripts/check_rules.py --odb $(RESULTS)/6_final.odb \
		--report $(HANDOFF)/bgs_rules.rpt || status=1; \
	openroad -no_init -no_splash -exit -python scripts/check_clock.py --odb $(RESULTS)/6_final.odb \
		--spef slow=$(HANDOFF)/bgs_ss_100C_1v60.spef typical=$(HANDOFF)/bgs_tt_025C_1v80.spef fast=$(HANDOFF)/bgs_ff_n40C_1v95.spef \
		--report $(WORK_HOME)/reports/clock_check.rpt || status=1; \
	openroad -no_init -no_splash -exit -python scripts/clock_gating.py --odb $(RESULTS)/6_final.odb \
		--report $(WORK_HOME)/reports/clock_gating.rpt || status=1; \
	bash scripts/scan_shift.sh --odb $(RESULTS)/6_final.odb || status=1; \
	bash scripts/four_state.sh --netlist $(RESULTS)/6_final.v || status=1; \
	bash scripts/bench_generators.sh --generators 4 || status=1; \
	$(PYTHON) scripts/check_views.py --handoff $(HANDOFF) || status=1; \
	wait $$signoff_job || status=1; \
	tail -5 $(WORK_HOME)/reports/signoff.log; \
	bash scripts/power_workload.sh --results $(RESULTS) --out $(WORK_HOME)/power || status=1; \
	exit $$status

# Proof that match_write_q needs no reset, with a stuck copy that must fail
proof:
	mkdir -p $(WORK_HOME)/proof
	cd formal && sby -f -j 2 --prefix $(abspath $(WORK_HOME))/proof/lane_reset lane_reset.sby

# Any flow step by its own target, for example orfs-do-3_5_place_dp to
# restart detailed placement from the saved database of the step before
orfs-%:
	$(ORFS) $*

clean:
	rm -rf $(WORK_HOME)/results/sky130hd/bgs/$(FLOW_VARIANT) $(WORK_HOME)/logs/sky130hd/bgs/$(FLOW_VARIANT) \
		$(WORK_HOME)/objects/sky130hd/bgs/$(FLOW_VARIANT) $(REPORTS) $(FLOORPLAN)
