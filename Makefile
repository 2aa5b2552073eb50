# ==============================================================================
# Makefile    Build of the kdh block
# ==============================================================================

KDH_BUILD   ?= build/kdh
KDH_NETLIST ?= $(KDH_BUILD)/synth.v
KDH_SDC     ?= constraints/kdh_func.sdc
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))

include tools/flow.mk
include tools/equiv.mk

# A tool that fails inside a pipe must fail the recipe.
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

FLOW_SCRIPTS = $(wildcard flow/*.tcl) flow/config.mk

.PHONY: all synth floorplan place cts route gds signoff outline clean
all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(KDH_BUILD)/synth.v

$(KDH_BUILD)/synth.v: $(RTL_FILES) $(KDH_SDC) tools/synth.tcl
	mkdir -p $(KDH_BUILD)/reports
	$(SYNTHESIZE) 2>&1 | tee $(KDH_BUILD)/reports/synth.log

outline: $(KDH_NETLIST)
	python3 scripts/size_outline.py $(KDH_NETLIST)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

floorplan: $(KDH_BUILD)/floorplan.odb

$(KDH_BUILD)/floorplan.odb: $(KDH_NETLIST) $(KDH_SDC) $(FLOW_SCRIPTS)
	mkdir -p $(ORFS_RESULTS)
	cp $(KDH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(KDH_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	rm -f $(ORFS_RESULTS)/1_synth.* $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	$(ORFS) synth floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	cp $(ORFS_RESULTS)/2_floorplan.def $(KDH_BUILD)/floorplan.def

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place: $(KDH_BUILD)/placed.png

$(KDH_BUILD)/placed.odb: $(KDH_BUILD)/floorplan.odb
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) place
	cp $(ORFS_RESULTS)/3_place.odb $@
	cp $(ORFS_RESULTS)/3_place.def $(KDH_BUILD)/placed.def
	cp $(ORFS_REPORTS)/place_*.rpt $(KDH_BUILD)/reports/

$(KDH_BUILD)/placed.png: $(KDH_BUILD)/placed.odb flow/picture.tcl
	KDH_DEF=$(KDH_BUILD)/placed.def KDH_IMAGE=$@ $(PICTURE) flow/picture.tcl

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

cts route gds signoff:
	@echo "$@: not built yet; the flow currently ends at the placed database."
	@false

clean:
	rm -rf $(KDH_BUILD)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci cases
ci:
	python3 scripts/ci.py

cases:
	python3 scripts/gen_tables.py
	python3 scripts/gen_cases.py
