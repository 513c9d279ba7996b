# Gelnhausen-BGS build

NUM_GENERATORS ?= 2
NUM_CORES ?= 6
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
	NUM_GENERATORS=$(NUM_GENERATORS) NUM_CORES=$(NUM_CORES)

RESULTS = $(WORK_HOME)/results/sky130hd/bgs/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/sky130hd/bgs/$(FLOW_VARIANT)
FLOORPLAN = $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
MACROS = $(WORK_HOME)/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef

RTL = $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS = $(RTL) flow/bgs_flow.sdc flow/bgs_func.sdc $(MACROS)
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.py flow/scan_replace.tcl flow/pdn.tcl \
	flow/reserved_tracks.tcl
PLACE_INPUTS = flow/padding.tcl flow/scan_plan.tcl flow/scan_stitch.tcl flow/place_report.tcl

.PHONY: macros synth floorplan place check_floorplan clean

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

# Any flow step by its own target, for example orfs-do-3_5_place_dp to
# restart detailed placement from the saved database of the step before
orfs-%:
	$(ORFS) $*

clean:
	rm -rf $(WORK_HOME)/results/sky130hd/bgs/$(FLOW_VARIANT) $(WORK_HOME)/logs/sky130hd/bgs/$(FLOW_VARIANT) \
		$(WORK_HOME)/objects/sky130hd/bgs/$(FLOW_VARIANT) $(REPORTS) $(FLOORPLAN)
