# ==============================================================================
# scan.mk    Scan chain stitching and shift simulation
# ==============================================================================

KDH_BUILD        ?= build/kdh
export FLOW_HOME ?= /opt/orfs/flow
LAYOUT           ?= /usr/local/bin/laypnr

SCAN_BUILD       ?= build/scan
SCAN_DB          ?= $(SCAN_BUILD)/3_place.odb
SCAN_THREADS     ?= 2
SCAN_SEED        ?= 1
SCAN_EXTRA       ?= 64
NETLIST          ?= $(KDH_BUILD)/final.v

# -nospecify leaves the cells without timing, so the shift runs on zero delay.
SCAN_SIMULATOR   ?= poppy sim -nospecify -DFUNCTIONAL --top kdh_scan_tb \
                      --seed $(SCAN_SEED) --threads $(SCAN_THREADS) \
                      --build-threads $(SCAN_THREADS)

.PHONY: scan-stitch scan-shift

# ------------------------------------------------------------------------------
# Stitching outside the flow
# ------------------------------------------------------------------------------

# The flow sources the script inside a procedure, and so does this session.
define SCAN_STITCH_TCL
set_thread_count $(SCAN_THREADS)
read_db $(abspath $(SCAN_DB))
proc scan_hook {} { source $(abspath flow/scan_stitch.tcl) }
scan_hook
write_def $(abspath $(SCAN_BUILD))/stitched.def
write_verilog $(abspath $(SCAN_BUILD))/stitched.v
endef

scan-stitch: flow/scan_stitch.tcl
	test -f $(SCAN_DB) || { echo "scan-stitch: $(SCAN_DB) is missing"; exit 1; }
	mkdir -p $(SCAN_BUILD)/reports
	$(file > $(SCAN_BUILD)/stitch.tcl,$(SCAN_STITCH_TCL))
	KDH_SCAN_REPORT=$(abspath $(SCAN_BUILD))/reports \
	  $(LAYOUT) -exit $(SCAN_BUILD)/stitch.tcl > $(SCAN_BUILD)/reports/stitch.log 2>&1 || \
	  { tail -20 $(SCAN_BUILD)/reports/stitch.log; exit 1; }
	grep '^Scan chain' $(SCAN_BUILD)/reports/stitch.log

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

scan-shift: scripts/scan_shift.py tb/scan/kdh_scan_tb.sv
	SCAN_SIMULATOR='$(SCAN_SIMULATOR)' python3 scripts/scan_shift.py $(NETLIST) \
	  --build $(SCAN_BUILD)/shift --extra $(SCAN_EXTRA) --seed $(SCAN_SEED)
