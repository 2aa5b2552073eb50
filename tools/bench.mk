# ==============================================================================
# bench.mk    Simulator commands of the bench checks
# ==============================================================================

export FLOW_HOME ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Four-state simulation after reset
# ------------------------------------------------------------------------------

# Poppy simulates in four states unless told otherwise, so every register
# starts X. scripts/xprop.py fills in {files}, {top} and {seed}.
XPROP_OUT    ?= build/xprop
XPROP_SEED   ?= 1
XPROP_SWAP   ?=
XPROP_ADD    ?=
export XPROP_SIM = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps -nospecify \
                   -f {files} --top {top} --seed {seed}

.PHONY: xprop
xprop:
	python3 scripts/xprop.py --out $(XPROP_OUT) --seed $(XPROP_SEED) $(foreach file,$(XPROP_SWAP),--swap $(file)) \
	  $(foreach file,$(XPROP_ADD),--add $(file))

# ------------------------------------------------------------------------------
# Bench runs with the unit assertions bound in
# ------------------------------------------------------------------------------

# tb/kdh_unit_check.sv binds assertions into kdh_lanes and kdh_peak. The
# sign-off bench may not reach inside the design, so these runs are made
# apart from it, and each must end with BENCH PASS.
UNIT_CHECK_OUT   ?= build/unit_check
UNIT_CHECK_DESIGN ?= design.json
UNIT_CHECK_RUNS  ?= workload frames peaks backpressure random,1 core_reset,2 lite_reset,3 \
                    both_resets,4 weights resize regs arithmetic
UNIT_CHECK_CELLS  = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
                    AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

.PHONY: unit-check
unit-check:
	mkdir -p $(UNIT_CHECK_OUT)
	python3 -c 'import json; d = json.load(open("$(UNIT_CHECK_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"] + ["tb/kdh_unit_check.sv"]))' > $(UNIT_CHECK_OUT)/files.f
	for run in $(UNIT_CHECK_RUNS); do \
	  test=$${run%%,*}; seed=$${run#*,}; [ "$$seed" = "$$run" ] && seed=1; \
	  poppy sim --threads 1 --build-threads 4 --timescale 1ns/1ps -nospecify --top kdh_tb \
	    $(UNIT_CHECK_CELLS) rtl/macros/*.sv -f $(UNIT_CHECK_OUT)/files.f \
	    +test=$$test +seed=$$seed +period_ns=0.68 > $(UNIT_CHECK_OUT)/$$test.log 2>&1; \
	  tail -n 1 $(UNIT_CHECK_OUT)/$$test.log | grep -qx 'BENCH PASS' \
	    || { echo "unit-check: run $$test failed, see $(UNIT_CHECK_OUT)/$$test.log"; exit 1; }; \
	done
	@echo "unit-check: all runs passed"

# ------------------------------------------------------------------------------
# Bench runs with the idle-flag assertion bound in
# ------------------------------------------------------------------------------

# tests/assertions/kdh_idle_check.sv shows the prologue term of the
# sequencer's idle flag masked. IDLE_CHECK_FAULT names a patch that is
# applied to a copy of the design's files first, to see the assertion fail.
# A run that never reaches the assertion's condition fails too.
IDLE_CHECK_OUT    ?= build/idle_check
IDLE_CHECK_DESIGN ?= design.json
IDLE_CHECK_RUNS   ?= $(UNIT_CHECK_RUNS)
IDLE_CHECK_FAULT  ?=

.PHONY: idle-check
idle-check:
	rm -rf $(IDLE_CHECK_OUT) && mkdir -p $(IDLE_CHECK_OUT)/src
	python3 -c 'import json; d = json.load(open("$(IDLE_CHECK_DESIGN)")); print("\n".join(d["files"]))' \
	  > $(IDLE_CHECK_OUT)/design.f
	$(if $(IDLE_CHECK_FAULT),cp $$(cat $(IDLE_CHECK_OUT)/design.f) $(IDLE_CHECK_OUT)/src/ && \
	  patch -s -d $(IDLE_CHECK_OUT)/src -p2 < $(IDLE_CHECK_FAULT) && \
	  sed -i 's|.*/|$(IDLE_CHECK_OUT)/src/|' $(IDLE_CHECK_OUT)/design.f)
	python3 -c 'import json; d = json.load(open("$(IDLE_CHECK_DESIGN)")); print("\n".join(d["bench"]["files"] + ["tests/assertions/kdh_idle_check.sv"]))' \
	  >> $(IDLE_CHECK_OUT)/design.f
	for run in $(IDLE_CHECK_RUNS); do \
	  test=$${run%%,*}; seed=$${run#*,}; [ "$$seed" = "$$run" ] && seed=1; \
	  poppy sim --threads 1 --build-threads 4 --timescale 1ns/1ps -nospecify --top kdh_tb \
	    $(UNIT_CHECK_CELLS) rtl/macros/*.sv -f $(IDLE_CHECK_OUT)/design.f \
	    +test=$$test +seed=$$seed +period_ns=0.68 > $(IDLE_CHECK_OUT)/$$test.log 2>&1; \
	  grep -qx 'BENCH PASS' $(IDLE_CHECK_OUT)/$$test.log \
	    || { grep -m 1 'front idle would follow' $(IDLE_CHECK_OUT)/$$test.log; \
	         echo "idle-check: run $$test failed, see $(IDLE_CHECK_OUT)/$$test.log"; exit 1; }; \
	  grep -q 'idle check: [1-9]' $(IDLE_CHECK_OUT)/$$test.log \
	    || { echo "idle-check: run $$test never reached a prologue without a frame"; exit 1; }; \
	done
	@echo "idle-check: all runs passed"
