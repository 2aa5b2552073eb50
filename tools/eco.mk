# ==============================================================================
# eco.mk    Rounding ECO on the routed database
# ==============================================================================

ECO_BUILD          ?= build/eco/kdh
ECO_SRC            ?= build/eco/src
ECO_SOURCE_TARGET  ?= eco-src
ECO_THREADS        ?= 4

# The ECO starts from the final database of make gds. Setting ECO_START to
# a copy and ECO_START_TARGET empty runs it on that copy without the flow.
ECO_START          ?= $(KDH_BUILD)
ECO_START_TARGET   ?= $(KDH_BUILD)/final.def

ECO_REPORTS         = $(ECO_BUILD)/reports
ECO_LAYOUT          = $(LAYOUT) -exit -no_init
ECO_ENV             = ECO_THREADS=$(ECO_THREADS) ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
                      ECO_CONSTRAINTS=$(abspath $(ECO_BUILD))/eco.sdc FLOW_HOME=$(FLOW_HOME) \
                      MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
                      RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
                      ECO_START_CELLS=$(abspath $(ECO_BUILD))/start_cells.txt

# The finishing stages of the flow run on the ECO database in a work folder
# of their own: density fill, final report with final_export.tcl, and the
# GDS merge. Only their do- targets are called, so no earlier stage runs.
ECO_ORFS_WORK       = $(abspath $(ECO_BUILD))/flow
ECO_ORFS_RESULTS    = $(ECO_ORFS_WORK)/results/asap7/kdh/base
ECO_ORFS_REPORTS    = $(ECO_ORFS_WORK)/reports/asap7/kdh/base
ECO_ORFS            = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                        DESIGN_CONFIG=$(abspath flow/config.mk) \
                        OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(ECO_THREADS) \
                        WORK_HOME=$(ECO_ORFS_WORK) \
                        KDH_NETLIST=$(abspath $(ECO_BUILD)/synth.v) KDH_SDC=$(abspath $(KDH_SDC)) \
                        KDH_MARGINS=$(abspath $(KDH_MARGINS)) \
                        DONT_USE_CELLS='$(ORFS_DONT_USE)'

.PHONY: eco eco-synth eco-frozen eco-checks eco-equiv

eco: $(ECO_BUILD)/final.gds $(ECO_REPORTS)/eco_report.rst $(ECO_REPORTS)/eco_frozen.rpt

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The source copy is rebuilt on every call, so the netlist is replaced only
# when its content changes, and the layout steps behind it keep their dates.
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_SOURCE_TARGET) tools/synth.tcl $(KDH_SDC)
	mkdir -p $(ECO_REPORTS)
	test -n "$(wildcard $(ECO_SRC)/rtl/*.sv)" || { echo "eco: no RTL in $(ECO_SRC)/rtl"; exit 1; }
	$(SYNTHESIS) tools/synth.tcl $@.new $(KDH_SDC) $(ECO_REPORTS) $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) \
	  2>&1 | tee $(ECO_REPORTS)/synth.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Layout steps
# ------------------------------------------------------------------------------

# The new logic of one lane is synthesized on its own, on the register
# outputs as the start database drives them, within the budgets of its
# paths. The plan places a copy in every lane.
ECO_DELTA_TOP      = kdh_rounding_taps
ECO_DELTA_SOURCES  = $(ECO_SRC)/rtl/kdh_rounding.sv eco/kdh_rounding_taps.sv
ECO_DELTA_SDC      = eco/rounding_budget.sdc

$(ECO_BUILD)/delta.v: $(ECO_SOURCE_TARGET) tools/synth_delta.tcl $(ECO_DELTA_SDC) eco/kdh_rounding_taps.sv
	mkdir -p $(ECO_REPORTS)
	$(SYNTHESIS) tools/synth_delta.tcl $@.new $(ECO_DELTA_SDC) $(ECO_REPORTS) $(ECO_DELTA_TOP) $(ECO_DELTA_SOURCES) \
	  2>&1 | tee $(ECO_REPORTS)/delta.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/plan.txt: $(ECO_BUILD)/delta.v $(ECO_BUILD)/synth.v scripts/eco_plan.py
	python3 scripts/eco_plan.py $(ECO_BUILD)/delta.v $(ECO_BUILD)/synth.v $@ --summary $(ECO_REPORTS)/plan.rpt

$(ECO_BUILD)/eco.sdc: $(ECO_START_TARGET) scripts/eco_sdc.py
	mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_sdc.py $(ECO_START)/final.sdc $@

$(ECO_BUILD)/1_patched.odb: $(ECO_START_TARGET) $(ECO_BUILD)/plan.txt $(ECO_BUILD)/eco.sdc \
                            flow/eco_setup.tcl flow/eco_patch.tcl flow/eco_scan.tcl
	$(ECO_ENV) ECO_INPUT=$(abspath $(ECO_START))/final.odb ECO_OUTPUT=$(abspath $@) \
	  ECO_PLAN=$(abspath $(ECO_BUILD))/plan.txt \
	  $(ECO_LAYOUT) flow/eco_patch.tcl 2>&1 | tee $(ECO_REPORTS)/patch.log

$(ECO_BUILD)/2_placed.odb: $(ECO_BUILD)/1_patched.odb flow/eco_place.tcl
	$(ECO_ENV) ECO_INPUT=$(abspath $<) ECO_OUTPUT=$(abspath $@) \
	  $(ECO_LAYOUT) flow/eco_place.tcl 2>&1 | tee $(ECO_REPORTS)/place.log

$(ECO_BUILD)/3_repaired.odb: $(ECO_BUILD)/2_placed.odb flow/eco_repair.tcl
	$(ECO_ENV) ECO_INPUT=$(abspath $<) ECO_OUTPUT=$(abspath $@) \
	  $(ECO_LAYOUT) flow/eco_repair.tcl 2>&1 | tee $(ECO_REPORTS)/repair.log

$(ECO_BUILD)/4_routed.odb: $(ECO_BUILD)/3_repaired.odb flow/eco_route.tcl flow/m7_reserve.tcl flow/eco_lite_trim.tcl \
                            flow/crossing_pins.tcl
	$(ECO_ENV) ECO_INPUT=$(abspath $<) ECO_OUTPUT=$(abspath $@) ECO_SDC=$(abspath $(ECO_BUILD))/4_routed.sdc \
	  $(ECO_LAYOUT) flow/eco_route.tcl 2>&1 | tee $(ECO_REPORTS)/route.log

# ------------------------------------------------------------------------------
# Final database, views and GDS
# ------------------------------------------------------------------------------

$(ECO_BUILD)/final.def: $(ECO_BUILD)/4_routed.odb flow/final_export.tcl
	mkdir -p $(ECO_ORFS_RESULTS)
	rm -f $(ECO_ORFS_RESULTS)/[56]_*
	cp $< $(ECO_ORFS_RESULTS)/5_route.odb
	cp $(ECO_BUILD)/4_routed.sdc $(ECO_ORFS_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ECO_ORFS_RESULTS)/6_final.def $@
	cp $(ECO_ORFS_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	cp $(ECO_ORFS_RESULTS)/6_final.sdc $(ECO_BUILD)/final.sdc
	cp $(ECO_ORFS_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb
	cp $(ECO_ORFS_RESULTS)/6_final.spef $(ECO_BUILD)/final.spef
	cp $(ECO_ORFS_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	cp $(ECO_ORFS_REPORTS)/final_*.rpt $(ECO_REPORTS)/

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def

# ------------------------------------------------------------------------------
# Report and frozen views
# ------------------------------------------------------------------------------

$(ECO_REPORTS)/eco_report.rst: $(ECO_BUILD)/final.def scripts/eco_report.py scripts/eco_def.py
	python3 scripts/eco_report.py $(ECO_START)/final.def $< --removed $(ECO_REPORTS)/eco_removed.txt \
	  --reports $(ECO_REPORTS)

$(ECO_REPORTS)/eco_frozen.rpt: $(ECO_BUILD)/final.def scripts/eco_frozen.py scripts/eco_def.py
	python3 scripts/eco_frozen.py $(ECO_START)/final.def $< --report $@.new
	mv $@.new $@

eco-frozen:
	python3 scripts/eco_frozen.py $(ECO_START)/final.def $(ECO_BUILD)/final.def

# The project's layout checks on the ECO database: reserved M7 tracks, SLVT
# share, scan shift of all chains, equivalence of the routed netlist with the
# patched RTL, and the clock balance at the crossings. The requantizer
# reserves are left out, because the ECO spends them.
eco-checks: $(ECO_BUILD)/final.def
	python3 scripts/check_m7_tracks.py $<
	python3 scripts/check_slvt.py $<
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_BUILD)/final.v SCAN_BUILD=$(dir $(ECO_BUILD))scan
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv KDH_BUILD=$(ECO_BUILD) \
	  RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" EQUIV_NETLIST=$(ECO_BUILD)/synth.v
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv-layout KDH_BUILD=$(ECO_BUILD) \
	  RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" EQUIV_NETLIST=$(ECO_BUILD)/final.v
	$(MAKE) --no-print-directory check-clock-balance CHECKS_DIR=$(ECO_BUILD)/checks \
	  BALANCE_DB=$(ECO_BUILD)/final.odb BALANCE_SPEF_SS=$(ECO_BUILD)/final.spef BALANCE_SPEF_FF=$(ECO_BUILD)/final.spef

# Equivalence of the ECO's synthesized netlist with the patched RTL, and of
# the routed ECO netlist with the synthesized one
eco-equiv: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv KDH_BUILD=$(ECO_BUILD) \
	  RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" EQUIV_NETLIST=$(ECO_BUILD)/synth.v
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv-layout KDH_BUILD=$(ECO_BUILD) \
	  RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" EQUIV_NETLIST=$(ECO_BUILD)/final.v
