# ==============================================================================
# equiv.mk    Equivalence of the synthesized netlist with the RTL
# ==============================================================================

KDH_BUILD        ?= build/kdh
KDH_NETLIST      ?= $(KDH_BUILD)/synth.v
KDH_SDC          ?= constraints/kdh_func.sdc
RTL_FILES        ?= $(sort $(wildcard rtl/*.sv))
SYNTHESIS        ?= gatesyn
export FLOW_HOME ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link (build/ is one) and inputs
# inside its working folder. It runs in the resolved folder, inputs in in/.
EQUIV_DIR        := $(shell readlink -f $(dir $(KDH_BUILD)))/equiv
EQUIV_IN         := $(EQUIV_DIR)/in

EQUIV_NETLIST    ?= $(KDH_NETLIST)
EQUIV_WALL_S     ?= 1500
EQUIV_THREADS    ?= 4
EQUIV_GOLDEN_X   ?= dont_care

EQUIV_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS     := fakeram_256x128 fakeram7_64x256 fakeram_256x64
EQUIV_MACRO_LIBS := $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_CELL_LIBS  := $(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                      $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))

empty            :=
comma            := ,
EQUIV_LIB_LIST   := $(subst $(empty) $(empty),$(comma) ,$(foreach lib,$(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS),'$(lib)'))

.PHONY: equiv

# ------------------------------------------------------------------------------
# Synthesis with stages
# ------------------------------------------------------------------------------

# tools/synth.tcl does not keep its stages, so a copy of it that does is run
# here. The stages only guide the search, so they may come from this run
# while the netlist under check is the one that goes to placement.
$(EQUIV_IN)/synth.tcl: tools/synth.tcl
	mkdir -p $(EQUIV_IN)
	sed -e 's|^synthesize$$|synthesize -stages [file dirname $$netlist]/stages|' \
	    -e 's|^set_thread_count .*|set_thread_count $(EQUIV_THREADS)|' $< > $@
	grep -q '^synthesize -stages' $@

$(EQUIV_IN)/synth.v: $(EQUIV_IN)/synth.tcl $(RTL_FILES) $(KDH_SDC)
	rm -rf $(EQUIV_IN)/stages
	$(SYNTHESIS) $< $@ $(abspath $(KDH_SDC)) $(EQUIV_DIR)/reports $(abspath $(RTL_FILES)) \
	  > $(EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

$(EQUIV_IN)/ref.v: $(RTL_FILES)
	mkdir -p $(EQUIV_IN)
	$(SYNTHESIS) ref --top kdh $(addprefix --lib ,$(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS)) \
	  $(addprefix --blackbox ,$(EQUIV_MACROS)) --remove-port scan_out \
	  --findings $(EQUIV_IN)/ref.findings -o $@ $(abspath $(RTL_FILES)) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Two clocks need control_rule off, so glitches and crossings go unchecked.
# Scan is held off. The RTL ties scan_out low and the layout drives it from
# the chains, so the port is taken off the reference and off the netlist.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'kdh'
verilog_design2_top: 'kdh'
liberty_files: [$(EQUIV_LIB_LIST)]
mode: replace
golden_x: $(EQUIV_GOLDEN_X)
coarse_cells: true
clock: ['clk', 'lite_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Only exit 0 is a pass. Exit 2 (no answer) can hide a real difference.
# The netlist under check is never rebuilt here, so a stale one fails.
equiv: $(EQUIV_IN)/synth.v $(EQUIV_IN)/ref.v
	test -f $(EQUIV_NETLIST) || { echo "equiv: $(EQUIV_NETLIST) is missing"; exit 1; }
	python3 scripts/drop_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_IN)/netlist.v
	$(file > $(EQUIV_DIR)/kdh.yaml,$(EQUIV_JOB))
	@if cmp -s $(EQUIV_IN)/synth.v $(EQUIV_NETLIST); then \
	  echo "equiv: $(EQUIV_NETLIST) is the netlist of the stage run"; \
	else \
	  echo "equiv: $(EQUIV_NETLIST) differs from the netlist of the stage run"; \
	fi
	cd $(EQUIV_DIR) && /usr/bin/time -v -o eqcheck.time eqcheck --config kdh.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  tail -15 $(EQUIV_DIR)/eqcheck.out; \
	  grep -E 'Elapsed|Maximum resident' $(EQUIV_DIR)/eqcheck.time; \
	  echo "equiv: eqcheck exit $$status"; \
	  exit $$status

# ------------------------------------------------------------------------------
# Layout against the synthesized netlist
# ------------------------------------------------------------------------------

# The layout copies the clock gate of the kp_ data registers
# (flow/clock_gates.tcl). Against the RTL the checker finds no answer with
# the copies, so the routed netlist is proved against the synthesized one,
# register by register with copied gates allowed, and the synthesized one
# against the RTL by the job above.
EQUIV_GOLDEN     ?= $(KDH_NETLIST)
EQUIV_LAYOUT_DIR := $(EQUIV_DIR)/layout

define EQUIV_LAYOUT_JOB
input_paths:
  - ['in/golden.v', 'in/boxes.v']
  - ['in/netlist.v', 'in/boxes.v']
verilog_design1_top: 'kdh'
verilog_design2_top: 'kdh'
liberty_files: [$(EQUIV_LIB_LIST)]
registers: paired
cloned_gates: allow
golden_x: free
clock: ['clk', 'lite_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

.PHONY: equiv-layout

$(EQUIV_LAYOUT_DIR)/in:
	mkdir -p $@

equiv-layout: $(EQUIV_IN)/ref.v | $(EQUIV_LAYOUT_DIR)/in
	test -f $(EQUIV_GOLDEN) || { echo "equiv-layout: $(EQUIV_GOLDEN) is missing"; exit 1; }
	test -f $(EQUIV_NETLIST) || { echo "equiv-layout: $(EQUIV_NETLIST) is missing"; exit 1; }
	cp $(EQUIV_IN)/ref.v.boxes $(EQUIV_LAYOUT_DIR)/in/boxes.v
	python3 scripts/drop_port.py scan_out $(EQUIV_GOLDEN) $(EQUIV_LAYOUT_DIR)/in/golden.v
	python3 scripts/drop_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_LAYOUT_DIR)/in/netlist.v
	$(file > $(EQUIV_LAYOUT_DIR)/kdh.yaml,$(EQUIV_LAYOUT_JOB))
	cd $(EQUIV_LAYOUT_DIR) && /usr/bin/time -v -o eqcheck.time eqcheck --config kdh.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  tail -5 $(EQUIV_LAYOUT_DIR)/eqcheck.out; \
	  grep -E 'Elapsed|Maximum resident' $(EQUIV_LAYOUT_DIR)/eqcheck.time; \
	  echo "equiv-layout: eqcheck exit $$status"; \
	  exit $$status
