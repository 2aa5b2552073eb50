# ==============================================================================
# checks.mk    Operand latency, requantizer slack, hold buffer, clock checks
# ==============================================================================

export FLOW_HOME ?= /opt/orfs/flow

CHECK_LAYOUT     = /usr/local/bin/laypnr -exit -no_init
CHECK_PYTHON    ?= python3
KDH_BUILD       ?= build/kdh
CHECKS_DIR      ?= $(KDH_BUILD)/checks

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

OPERAND_NETLIST ?= $(KDH_BUILD)/final.v

REQUANT_DB      ?= $(KDH_BUILD)/final.odb
REQUANT_SDC     ?= constraints/kdh_func.sdc
REQUANT_SPEF    ?= $(KDH_BUILD)/final.spef
REQUANT_TREE    ?= 1
REQUANT_LIMITS  ?=

HOLD_DBS        ?= $(KDH_BUILD)/cts.odb $(KDH_BUILD)/final.odb
HOLD_BUDGET     ?= 1

BALANCE_DB      ?= $(KDH_BUILD)/final.odb
BALANCE_SDC     ?= constraints/kdh_func.sdc
BALANCE_SPEF_SS ?= $(KDH_BUILD)/final.spef
BALANCE_SPEF_FF ?= $(KDH_BUILD)/final.spef
BALANCE_LIMIT   ?= 10

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: checks check-operand-latency check-requant-slack check-hold-buffers check-clock-balance

checks: check-operand-latency check-requant-slack check-hold-buffers check-clock-balance

check-operand-latency:
	$(CHECK_PYTHON) scripts/check_operand_latency.py $(OPERAND_NETLIST)

check-requant-slack:
	mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(REQUANT_DB) CHECK_SDC=$(REQUANT_SDC) CHECK_SPEF=$(REQUANT_SPEF) CHECK_CLOCK_TREE=$(REQUANT_TREE) \
	  $(CHECK_LAYOUT) scripts/check_requant_slack.tcl > $(CHECKS_DIR)/requant_slack.rpt 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/requant_slack.rpt; exit 1; }
	$(CHECK_PYTHON) scripts/check_requant_slack.py $(CHECKS_DIR)/requant_slack.rpt $(REQUANT_LIMITS)

# Each layout is written out as Verilog, which the count reads
check-hold-buffers:
	mkdir -p $(CHECKS_DIR)/hold
	for database in $(HOLD_DBS); do \
	  CHECK_DB=$$database CHECK_VERILOG=$(CHECKS_DIR)/hold/$$(basename $$database .odb).v \
	    $(CHECK_LAYOUT) scripts/check_hold_buffers.tcl > $(CHECKS_DIR)/hold/$$(basename $$database .odb).log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/hold/$$(basename $$database .odb).log; exit 1; }; \
	done
	$(CHECK_PYTHON) scripts/check_hold_buffers.py --budget $(HOLD_BUDGET) --list $(CHECKS_DIR)/hold/fanout_buffers.txt \
	  $(foreach database,$(HOLD_DBS),$(CHECKS_DIR)/hold/$(basename $(notdir $(database))).v)

# One corner a session: with both loaded the latencies mix
check-clock-balance:
	mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(BALANCE_DB) CHECK_SDC=$(BALANCE_SDC) CHECK_SPEF=$(BALANCE_SPEF_SS) CHECK_CORNER=SS \
	  $(CHECK_LAYOUT) scripts/check_clock_balance.tcl > $(CHECKS_DIR)/clock_balance_ss.rpt 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/clock_balance_ss.rpt; exit 1; }
	CHECK_DB=$(BALANCE_DB) CHECK_SDC=$(BALANCE_SDC) CHECK_SPEF=$(BALANCE_SPEF_FF) CHECK_CORNER=FF \
	  $(CHECK_LAYOUT) scripts/check_clock_balance.tcl > $(CHECKS_DIR)/clock_balance_ff.rpt 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/clock_balance_ff.rpt; exit 1; }
	$(CHECK_PYTHON) scripts/check_clock_balance.py --limit $(BALANCE_LIMIT) \
	  $(CHECKS_DIR)/clock_balance_ss.rpt $(CHECKS_DIR)/clock_balance_ff.rpt

# ------------------------------------------------------------------------------
# Reports for the record
# ------------------------------------------------------------------------------

# Worst setup endpoints at SS and hold endpoints at FF on one extraction of
# each corner, by class, and the cells that the layout added, by cause
REPORT_DIR      ?= $(KDH_BUILD)/reports/paths
REPORT_SPEF_SS  ?= $(KDH_BUILD)/final.spef
REPORT_SPEF_FF  ?= $(KDH_BUILD)/final.spef
REPORT_COUNT    ?= 20

.PHONY: report-paths
report-paths:
	mkdir -p $(REPORT_DIR)
	CHECK_DB=$(KDH_BUILD)/final.odb CHECK_SDC=constraints/kdh_func.sdc CHECK_SPEF=$(REPORT_SPEF_SS) \
	  CHECK_CORNER=SS CHECK_DELAY=max CHECK_COUNT=$(REPORT_COUNT) CHECK_OUTPUT=$(REPORT_DIR)/setup_SS.tsv \
	  $(CHECK_LAYOUT) scripts/report_worst_paths.tcl > $(REPORT_DIR)/setup_SS.log 2>&1 \
	  || { tail -5 $(REPORT_DIR)/setup_SS.log; exit 1; }
	CHECK_DB=$(KDH_BUILD)/final.odb CHECK_SDC=constraints/kdh_func.sdc CHECK_SPEF=$(REPORT_SPEF_FF) \
	  CHECK_CORNER=FF CHECK_DELAY=min CHECK_COUNT=$(REPORT_COUNT) CHECK_OUTPUT=$(REPORT_DIR)/hold_FF.tsv \
	  $(CHECK_LAYOUT) scripts/report_worst_paths.tcl > $(REPORT_DIR)/hold_FF.log 2>&1 \
	  || { tail -5 $(REPORT_DIR)/hold_FF.log; exit 1; }
	$(CHECK_PYTHON) scripts/report_worst_paths.py $(REPORT_DIR)/setup_SS.tsv --count $(REPORT_COUNT) \
	  --title "Setup at SS" | tee $(REPORT_DIR)/setup_SS.rpt
	$(CHECK_PYTHON) scripts/report_worst_paths.py $(REPORT_DIR)/hold_FF.tsv --count $(REPORT_COUNT) \
	  --title "Hold at FF" | tee $(REPORT_DIR)/hold_FF.rpt
	$(CHECK_PYTHON) scripts/report_repair_cells.py $(KDH_BUILD)/synth.v $(KDH_BUILD)/final.v \
	  | tee $(REPORT_DIR)/repair_cells.rpt

# Hold slack at FF of every SRAM input and the fan-out buffers in front of it
.PHONY: report-sram-hold
report-sram-hold:
	mkdir -p $(REPORT_DIR)
	CHECK_DB=$(KDH_BUILD)/final.odb CHECK_SDC=constraints/kdh_func.sdc CHECK_SPEF=$(REPORT_SPEF_FF) \
	  CHECK_OUTPUT=$(REPORT_DIR)/sram_hold_FF.tsv \
	  $(CHECK_LAYOUT) scripts/report_sram_hold.tcl > $(REPORT_DIR)/sram_hold_FF.log 2>&1 \
	  || { tail -5 $(REPORT_DIR)/sram_hold_FF.log; exit 1; }
	$(CHECK_PYTHON) scripts/report_sram_hold.py $(REPORT_DIR)/sram_hold_FF.tsv | tee $(REPORT_DIR)/sram_hold_FF.rpt

# ------------------------------------------------------------------------------
# Clock tree report
# ------------------------------------------------------------------------------

# Insertion delay, clock gates and the clock paths of the worst endpoints, one
# session a mode and corner. An empty SPEF estimates the wires from placement.
CLOCK_DB         ?= $(KDH_BUILD)/final.odb
CLOCK_SPEF_SS    ?= $(KDH_BUILD)/final.spef
CLOCK_SPEF_FF    ?= $(KDH_BUILD)/final.spef
CLOCK_SPEF_TT    ?= $(KDH_BUILD)/final.spef
CLOCK_REPORT_DIR ?= $(KDH_BUILD)/reports/clock
CLOCK_COUNT      ?= 20

# mode, corner and the path checks of each session
CLOCK_SESSIONS   = func:SS:setup func:FF:hold func:TT:none shift:SS:none shift:FF:hold shift:TT:none
clock_word       = $(word $(2),$(subst :, ,$(1)))

define clock_session
	CHECK_DB=$(CLOCK_DB) CHECK_SDC=constraints/kdh_$(1).sdc CHECK_SPEF=$(CLOCK_SPEF_$(2)) \
	  CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_PATHS="$(filter-out none,$(3))" CHECK_COUNT=$(CLOCK_COUNT) \
	  CHECK_OUTPUT=$(CLOCK_REPORT_DIR)/$(1)_$(2).tsv \
	  $(CHECK_LAYOUT) scripts/report_clock_tree.tcl > $(CLOCK_REPORT_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(CLOCK_REPORT_DIR)/$(1)_$(2).log; exit 1; }

endef

.PHONY: report-clock
report-clock:
	mkdir -p $(CLOCK_REPORT_DIR)
	$(foreach session,$(CLOCK_SESSIONS),$(call clock_session,$(call clock_word,$(session),1),$(call clock_word,$(session),2),$(call clock_word,$(session),3)))
	$(CHECK_PYTHON) scripts/report_clock_tree.py --report $(CLOCK_REPORT_DIR)/clock_tree.rpt \
	  --summary $(CLOCK_REPORT_DIR)/clock_summary.rpt \
	  $(foreach session,$(CLOCK_SESSIONS),$(CLOCK_REPORT_DIR)/$(call clock_word,$(session),1)_$(call clock_word,$(session),2).tsv)

# ------------------------------------------------------------------------------
# Clock segments and hold buffers
# ------------------------------------------------------------------------------

# Insertion cut at the clock gates, from the func tables of report-clock
SEGMENT_NETLIST ?= $(KDH_BUILD)/final.v

.PHONY: report-clock-segments
report-clock-segments:
	$(CHECK_PYTHON) scripts/report_clock_segments.py --netlist $(SEGMENT_NETLIST) \
	  --report $(CLOCK_REPORT_DIR)/clock_segments.rpt \
	  $(CLOCK_REPORT_DIR)/func_SS.tsv $(CLOCK_REPORT_DIR)/func_FF.tsv

# Hold buffers by the clock gates of their paths, one session a mode and corner
HOLD_CELLS_DB       ?= $(CLOCK_DB)
HOLD_CELLS_SPEF_SS  ?= $(CLOCK_SPEF_SS)
HOLD_CELLS_SPEF_FF  ?= $(CLOCK_SPEF_FF)
HOLD_CELLS_DIR      ?= $(KDH_BUILD)/reports/hold_cells
HOLD_CELLS_SESSIONS ?= func:FF func:SS

define hold_cells_session
	CHECK_DB=$(HOLD_CELLS_DB) CHECK_SDC=constraints/kdh_$(1).sdc CHECK_SPEF=$(HOLD_CELLS_SPEF_$(2)) \
	  CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_OUTPUT=$(HOLD_CELLS_DIR)/$(1)_$(2).tsv \
	  $(CHECK_LAYOUT) scripts/report_hold_cells.tcl > $(HOLD_CELLS_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HOLD_CELLS_DIR)/$(1)_$(2).log; exit 1; }

endef

.PHONY: report-hold-cells
report-hold-cells:
	mkdir -p $(HOLD_CELLS_DIR)
	$(foreach session,$(HOLD_CELLS_SESSIONS),$(call hold_cells_session,$(call clock_word,$(session),1),$(call clock_word,$(session),2)))
	$(CHECK_PYTHON) scripts/report_hold_cells.py --report $(HOLD_CELLS_DIR)/hold_cells.rpt \
	  $(foreach session,$(HOLD_CELLS_SESSIONS),$(HOLD_CELLS_DIR)/$(subst :,_,$(session)).tsv)
