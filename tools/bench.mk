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
export XPROP_SIM = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps -nospecify \
                   -f {files} --top {top} --seed {seed}

.PHONY: xprop
xprop:
	python3 scripts/xprop.py --out $(XPROP_OUT) --seed $(XPROP_SEED) $(foreach file,$(XPROP_SWAP),--swap $(file))
