# ==============================================================================
# handoff.mk    Hand-off views of the routed block
# ==============================================================================

export FLOW_HOME ?= /opt/orfs/flow

KDH_BUILD        ?= build/kdh
HANDOFF_BUILD    ?= $(KDH_BUILD)
HANDOFF_DIR      ?= $(KDH_BUILD)/handoff
HANDOFF_WORK     ?= $(HANDOFF_DIR)/work

HANDOFF_LAYOUT    = /usr/local/bin/laypnr -exit -no_init
HANDOFF_PYTHON   ?= python3

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

HANDOFF_DB       ?= $(HANDOFF_BUILD)/final.odb
HANDOFF_DEF      ?= $(HANDOFF_BUILD)/final.def
HANDOFF_GDS      ?= $(HANDOFF_BUILD)/final.gds
HANDOFF_NETLIST  ?= $(HANDOFF_BUILD)/final.v
HANDOFF_SPEF     ?= $(HANDOFF_BUILD)/final.spef
HANDOFF_SDC_DIR  ?= constraints

# ASAP7 has one set of extraction rules, so the one SPEF serves every corner
# unless a corner is given its own.
HANDOFF_SPEF_SS  ?= $(HANDOFF_SPEF)
HANDOFF_SPEF_FF  ?= $(HANDOFF_SPEF)
HANDOFF_SPEF_TT  ?= $(HANDOFF_SPEF)

# The corner at which the port budgets of the constraints are resolved
HANDOFF_SDC_CORNER ?= SS

HANDOFF_CORNERS   = SS FF TT
HANDOFF_VIEWS     = $(addprefix $(HANDOFF_DIR)/,kdh.gds kdh.v kdh.spef kdh.lef \
                      $(foreach corner,$(HANDOFF_CORNERS),kdh_$(corner).lib) \
                      kdh_func.sdc kdh_shift.sdc kdh_pins.csv)

.PHONY: handoff check-handoff handoff-force

# The views are written afresh from whatever the build folder holds, and the
# flow's own targets are never named here. A hand-off then cannot start a
# layout run, and a missing input stops it.
handoff: $(HANDOFF_VIEWS)
	$(check_handoff)

check-handoff:
	$(check_handoff)

handoff-force:

# Each laypnr session takes 4 threads, so the views are written one at a time.
.NOTPARALLEL: handoff

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/kdh.gds: handoff-force
	mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# The flow already writes its netlist without taps, fill and decaps, the
# usual form for the SoC's timing and equivalence runs.
$(HANDOFF_DIR)/kdh.v: handoff-force
	mkdir -p $(@D)
	cp $(HANDOFF_NETLIST) $@

$(HANDOFF_DIR)/kdh.spef: handoff-force
	mkdir -p $(@D)
	cp $(HANDOFF_SPEF) $@

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/kdh.lef: handoff-force
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$@ \
	  $(HANDOFF_LAYOUT) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/lef.log; rm -f $@; exit 1; }
	grep -qx end $(HANDOFF_WORK)/lef.log || { tail -5 $(HANDOFF_WORK)/lef.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Liberty timing models
# ------------------------------------------------------------------------------

# write_timing_model puts the input ports' driving cell into every arc, so
# the models are written from the functional constraints without it.
$(HANDOFF_WORK)/model_func.sdc: $(HANDOFF_SDC_DIR)/kdh_func.sdc
	mkdir -p $(@D)
	grep -q '^[[:space:]]*set_driving_cell' $< || { echo "error: no set_driving_cell line in $<"; exit 1; }
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@ || { echo "error: set_driving_cell left in $@"; rm -f $@; exit 1; }

# Each corner has a session of its own, because with a second corner loaded
# the fast model takes the slow clock-to-output.
$(HANDOFF_DIR)/kdh_%.lib: $(HANDOFF_WORK)/model_func.sdc handoff-force
	mkdir -p $(@D)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$< HANDOFF_SPEF=$(HANDOFF_SPEF_$*) HANDOFF_CORNER=$* HANDOFF_LIBERTY=$@ \
	  $(HANDOFF_LAYOUT) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/liberty_$*.log; rm -f $@; exit 1; }
	grep -qx end $(HANDOFF_WORK)/liberty_$*.log || { tail -5 $(HANDOFF_WORK)/liberty_$*.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

# The committed files take their port budgets from the sign-off helper once
# the tree is built. The hand-off files are those budgets as resolved on this
# layout, against a register clock pin, so they read without the helper.
$(HANDOFF_DIR)/kdh_%.sdc: $(HANDOFF_SDC_DIR)/kdh_%.sdc handoff-force
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$< HANDOFF_SPEF=$(HANDOFF_SPEF_$(HANDOFF_SDC_CORNER)) \
	  HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) HANDOFF_CONSTRAINTS=$@ \
	  $(HANDOFF_LAYOUT) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	grep -qx end $(HANDOFF_WORK)/sdc_$*.log || { tail -5 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/kdh_pins.csv: handoff-force
	mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/pin_order.py $(HANDOFF_DEF) $@ || { rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Every view present and not empty, no physical-only cell in the netlist,
# every netlist port a pin of each model and a row of the pin order, the LEF
# outline equal to the DEF die, and a fast model that differs from the slow.
define check_handoff
@set -e; \
fail() { echo "check-handoff: $$*"; exit 1; }; \
for view in $(HANDOFF_VIEWS); do \
  [ -s $$view ] || fail "missing or empty $$view"; \
done; \
mkdir -p $(HANDOFF_WORK); \
if grep -qE '^ *(TAPCELL|DECAP|FILLER)' $(HANDOFF_DIR)/kdh.v; then fail "physical-only cells in kdh.v"; fi; \
awk '/^ *(input|output|inout) /{ line = $$0; sub(/;.*/, "", line); count = split(line, word, " "); \
       if (word[2] ~ /^\[/) { split(substr(word[2], 2, length(word[2]) - 2), range, ":"); \
         low = range[1] + 0; high = range[2] + 0; if (low > high) { swap = low; low = high; high = swap }; \
         for (bit = low; bit <= high; bit++) print word[count] "[" bit "]" } \
       else print word[count] } \
     /^endmodule/ { exit }' $(HANDOFF_DIR)/kdh.v | sort > $(HANDOFF_WORK)/ports.txt; \
ports=$$(wc -l < $(HANDOFF_WORK)/ports.txt); \
[ $$ports -gt 0 ] || fail "no ports read from kdh.v"; \
for corner in $(HANDOFF_CORNERS); do \
  grep -oP '(?<![\w])pin\s*\(\s*"?\K[^")\s]+' $(HANDOFF_DIR)/kdh_$$corner.lib | sort -u > $(HANDOFF_WORK)/pins_$$corner.txt; \
  missing=$$(comm -23 $(HANDOFF_WORK)/ports.txt $(HANDOFF_WORK)/pins_$$corner.txt | head -5 | tr '\n' ' '); \
  [ -z "$$missing" ] || fail "kdh_$$corner.lib lacks ports: $$missing"; \
done; \
tail -n +2 $(HANDOFF_DIR)/kdh_pins.csv | cut -d, -f3 | sort > $(HANDOFF_WORK)/csv_ports.txt; \
missing=$$(comm -23 $(HANDOFF_WORK)/ports.txt $(HANDOFF_WORK)/csv_ports.txt | head -5 | tr '\n' ' '); \
[ -z "$$missing" ] || fail "kdh_pins.csv lacks ports: $$missing"; \
size=$$(awk '$$1 == "SIZE" { printf "%.3f %.3f", $$2, $$4; found = 1; exit } END { if (!found) exit 1 }' $(HANDOFF_DIR)/kdh.lef) \
  || fail "no SIZE in kdh.lef"; \
die=$$(awk '$$1 == "UNITS" { units = $$4 } $$1 == "DIEAREA" { printf "%.3f %.3f", ($$7 - $$3) / units, ($$8 - $$4) / units; found = 1; exit } \
            END { if (!found) exit 1 }' $(HANDOFF_DEF)) || fail "no DIEAREA in $(HANDOFF_DEF)"; \
[ "$$size" = "$$die" ] || fail "LEF SIZE $$size differs from DIE $$die"; \
for corner in SS FF; do \
  awk '/pin\("kp_tdata\[0\]"\)/ { found = 1 } found && /cell_rise/ { getline; print; exit }' \
    $(HANDOFF_DIR)/kdh_$$corner.lib > $(HANDOFF_WORK)/arc_$$corner.txt; \
  [ -s $(HANDOFF_WORK)/arc_$$corner.txt ] || fail "no kp_tdata[0] arc in kdh_$$corner.lib"; \
done; \
if cmp -s $(HANDOFF_WORK)/arc_SS.txt $(HANDOFF_WORK)/arc_FF.txt; then fail "kdh_FF.lib has the SS clock-to-output"; fi; \
echo "check-handoff: $(words $(HANDOFF_VIEWS)) views, $$ports ports, outline $$size um"
endef
