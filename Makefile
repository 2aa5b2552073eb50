# ==============================================================================
# Makefile    Build of the kdh block
# ==============================================================================

KDH_BUILD   ?= build/kdh
KDH_NETLIST ?= $(KDH_BUILD)/synth.v
KDH_SDC     ?= constraints/kdh_func.sdc
KDH_MARGINS ?= constraints/kdh_margins.sdc
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))

include tools/flow.mk
include tools/equiv.mk
include tools/scan.mk
include tools/bench.mk
include tools/checks.mk
include tools/handoff.mk
include tools/eco.mk
include eco/function.mk
include tools/mutant_proof.mk

# A tool that fails inside a pipe must fail the recipe.
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage depends on the stamp of its inputs, not on the files. The stamp is
# rewritten only when the digest of their content changes, so a checkout or
# a touch alone redoes nothing.
STAMPS = $(KDH_BUILD)/stamps

define stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); $(if $(3),echo "$(3)";) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) $(KDH_SDC) tools/synth.tcl
FLOORPLAN_INPUTS = $(KDH_MARGINS) flow/config.mk tools/flow.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
                   flow/m7_reserve.tcl flow/scan_swap.tcl flow/floorplan_export.tcl
PLACE_INPUTS     = flow/place_repair.tcl flow/place_export.tcl flow/sram_nets.tcl
CTS_INPUTS       = flow/cts_prepare.tcl flow/clock_gates.tcl flow/clock_tree.tcl flow/clock_balance.tcl tools/cts_leaf_gates.tcl flow/cts_finish.tcl flow/scan_stitch.tcl flow/crossing_pins.tcl flow/via_resistance.tcl \
                   flow/sram_nets.tcl
ROUTE_INPUTS     = flow/m7_reserve.tcl flow/grt_prepare.tcl flow/clock_trim.tcl flow/clock_balance.tcl flow/grt_finish.tcl flow/sram_nets.tcl tools/route_repair.tcl flow/lite_trim.tcl flow/crossing_pins.tcl
FINAL_INPUTS     = flow/final_export.tcl

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS),clock tree $(CLOCK_TREE)))
$(eval $(call stamp,route,$(ROUTE_INPUTS),clock tree $(CLOCK_TREE)))
$(eval $(call stamp,final,$(FINAL_INPUTS)))

.PHONY: FORCE
FORCE:

.PHONY: all synth floorplan place cts route final gds signoff outline clean
all: gds

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(KDH_BUILD)/synth.v

$(KDH_BUILD)/synth.v: $(STAMPS)/synth.sha256
	mkdir -p $(KDH_BUILD)/reports
	$(SYNTHESIZE) 2>&1 | tee $(KDH_BUILD)/reports/synth.log

outline: $(KDH_NETLIST)
	python3 scripts/size_outline.py $(KDH_NETLIST)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

floorplan: $(KDH_BUILD)/floorplan.odb

$(KDH_BUILD)/floorplan.odb: $(KDH_NETLIST) $(STAMPS)/floorplan.sha256
	mkdir -p $(ORFS_RESULTS)
	cp $(KDH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cat $(KDH_SDC) $(KDH_MARGINS) > $(ORFS_RESULTS)/1_2_yosys.sdc
	rm -f $(ORFS_RESULTS)/1_synth.* $(ORFS_RESULTS)/[2-6]_*
	$(ORFS) synth floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	cp $(ORFS_RESULTS)/2_floorplan.def $(KDH_BUILD)/floorplan.def

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place: $(KDH_BUILD)/placed.png

$(KDH_BUILD)/placed.odb: $(KDH_BUILD)/floorplan.odb $(STAMPS)/place.sha256
	rm -f $(ORFS_RESULTS)/[3-6]_*
	$(ORFS) place
	cp $(ORFS_RESULTS)/3_place.odb $@
	cp $(ORFS_RESULTS)/3_place.def $(KDH_BUILD)/placed.def
	cp $(ORFS_REPORTS)/place_*.rpt $(KDH_BUILD)/reports/

$(KDH_BUILD)/placed.png: $(KDH_BUILD)/placed.odb flow/picture.tcl
	KDH_DEF=$(KDH_BUILD)/placed.def KDH_IMAGE=$@ $(PICTURE) flow/picture.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(KDH_BUILD)/cts.odb

$(KDH_BUILD)/cts.odb: $(KDH_BUILD)/placed.odb $(STAMPS)/cts.sha256
	rm -f $(ORFS_RESULTS)/[4-6]_*
	$(ORFS) cts
	cp $(ORFS_RESULTS)/4_cts.odb $@
	cp $(ORFS_RESULTS)/4_cts.sdc $(KDH_BUILD)/cts.sdc
	cp $(ORFS_REPORTS)/cts_*.rpt $(KDH_BUILD)/reports/

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

route: $(KDH_BUILD)/routed.odb

$(KDH_BUILD)/routed.odb: $(KDH_BUILD)/cts.odb $(STAMPS)/route.sha256
	rm -f $(ORFS_RESULTS)/[5-6]_*
	$(ORFS) route
	cp $(ORFS_RESULTS)/5_route.odb $@
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(KDH_BUILD)/reports/route_drc.rpt

# ------------------------------------------------------------------------------
# Final database, GDS and picture
# ------------------------------------------------------------------------------

final: $(KDH_BUILD)/final.def
gds: $(KDH_BUILD)/final.gds $(KDH_BUILD)/final.png

$(KDH_BUILD)/final.def: $(KDH_BUILD)/routed.odb $(STAMPS)/final.sha256
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) finish
	cp $(ORFS_RESULTS)/6_final.def $@
	cp $(ORFS_RESULTS)/6_final.v $(KDH_BUILD)/final.v
	cp $(ORFS_RESULTS)/6_final.sdc $(KDH_BUILD)/final.sdc
	cp $(ORFS_RESULTS)/6_final.odb $(KDH_BUILD)/final.odb
	if [ -f $(ORFS_RESULTS)/6_final.spef ]; then cp $(ORFS_RESULTS)/6_final.spef $(KDH_BUILD)/final.spef; fi
	cp $(ORFS_RESULTS)/6_final.gds $(KDH_BUILD)/final.gds
	cp $(ORFS_REPORTS)/final_*.rpt $(KDH_BUILD)/reports/

$(KDH_BUILD)/final.gds: $(KDH_BUILD)/final.def

$(KDH_BUILD)/final.png: $(KDH_BUILD)/final.def flow/picture.tcl
	KDH_DEF=$(KDH_BUILD)/final.def KDH_IMAGE=$@ KDH_ROUTES=1 KDH_RESOLUTION=0.5 $(PICTURE) flow/picture.tcl

# The whole sign-off and the project's own checks, after the flow to GDS
signoff:
	python3 scripts/ci.py --signoff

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

# ------------------------------------------------------------------------------
# Pictures and the 32-lane cell count
# ------------------------------------------------------------------------------

include tools/pictures.mk
include tools/synth32.mk

# The pictures read the flow's own copies of the final DEF and netlist, which
# have no rule here, so that a changed flow input never restarts the layout
# from this target. Run make gds first.
PICTURE_DEF     ?= $(ORFS_RESULTS)/6_final.def
PICTURE_NETLIST ?= $(ORFS_RESULTS)/6_final.v
PICTURE_PYTHON  ?= $(or $(PYTHON_EXE),python3)
PICTURE_FILES    = floorplan.png routed.png congestion.png clock_tree.png

.PHONY: pictures
pictures: $(addprefix $(PICTURES_DIR)/,$(PICTURE_FILES))
	cp $^ doc/

$(PICTURES_DIR)/floorplan.png: $(PICTURE_DEF) $(PICTURE_NETLIST) scripts/picture_floorplan.py \
                               scripts/picture_layout.py
	mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/picture_floorplan.py $(PICTURE_DEF) $(PICTURE_NETLIST) $@ | tee $(@:.png=_cells.txt)

$(PICTURES_DIR)/routed.png: $(PICTURE_DEF) flow/picture.tcl
	mkdir -p $(@D)
	KDH_DEF=$(PICTURE_DEF) KDH_IMAGE=$@ KDH_ROUTES=1 KDH_RESOLUTION=0.5 \
	  $(PICTURE) flow/picture.tcl > $(@:.png=.log) 2>&1

$(PICTURES_DIR)/clock_tree.png: $(PICTURE_DEF) $(PICTURE_NETLIST) scripts/picture_clock.py scripts/picture_layout.py
	mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/picture_clock.py $(PICTURE_DEF) $(PICTURE_NETLIST) $@

$(PICTURES_DIR)/congestion.png: $(PICTURES_DIR)/congestion.txt $(PICTURE_DEF) scripts/picture_congestion.py \
                                scripts/picture_layout.py
	$(PICTURE_PYTHON) scripts/picture_congestion.py $< $(PICTURE_DEF) $@ | tee $(@:.png=_figures.txt)

# ------------------------------------------------------------------------------
# End of pictures and the 32-lane cell count
# ------------------------------------------------------------------------------
