# ==============================================================================
# flow.mk    Tool commands and the flow invocation
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

SYNTHESIS     := gatesyn
LAYOUT        := /usr/local/bin/laypnr
VIEWER        := openroad
THREADS       := 6

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# gatesyn reads the RTL, the slow corner and the SDC, and writes the netlist.
SYNTHESIZE     = $(SYNTHESIS) tools/synth.tcl $(KDH_NETLIST) $(KDH_SDC) $(KDH_BUILD)/reports $(RTL_FILES)

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------

# The flow runs on laypnr. Its own synthesis never runs: the netlist is put
# in place as 1_2_yosys.v, and -o keeps make from rebuilding it.
ORFS_WORK      = $(abspath $(KDH_BUILD))/flow
ORFS_RESULTS   = $(ORFS_WORK)/results/asap7/kdh/base
ORFS_REPORTS   = $(ORFS_WORK)/reports/asap7/kdh/base
ORFS_LOGS      = $(ORFS_WORK)/logs/asap7/kdh/base

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin. The platform also bars SDF*, which
# would keep repair from sizing the scan flops that replace every flop.
ORFS_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The tree builder takes no inverters: the SRAM clock pins move to the input
# of their leaf cell after the tree, which must then be a buffer. Its skew
# is bounded at 50 ps, about its own skew on release 1.0, since unbounded it
# spent up to 92 ps on paths and repair then needed more hold buffers (run
# 021). The hook before the tree marks the copies of the kp_ data gate as
# leaves. The hook
# after detailed routing repairs timing on the extracted wires.
#
# CLOCK_TREE=designed builds the tree of plan section 5.4 in the hook before
# the builder's call, which then keeps it (-keep_tree). The builder makes
# only the trees below the branches, in LVT clusters of at most 24 sinks
# within 50 um (run 026).
CLOCK_TREE    ?= builder
ifeq ($(CLOCK_TREE),designed)
CTS_SETTINGS   = CTS_ARGS='-keep_tree' \
                 KDH_TREE_ARGS='-no_inverters -max_skew 20 -sink_clustering_size 24 -sink_clustering_max_diameter 50'
else ifeq ($(CLOCK_TREE),builder)
CTS_SETTINGS   = CTS_ARGS='-sink_clustering_enable -no_inverters -latency_as_skew -max_skew 50'
else
$(error CLOCK_TREE is $(CLOCK_TREE), neither builder nor designed)
endif
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath flow/config.mk) \
         OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
         WORK_HOME=$(ORFS_WORK) \
         KDH_NETLIST=$(abspath $(KDH_NETLIST)) KDH_SDC=$(abspath $(KDH_SDC)) \
         KDH_MARGINS=$(abspath $(KDH_MARGINS)) \
         KDH_CTS_HOOK=$(abspath tools/cts_leaf_gates.tcl) \
         POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair.tcl) \
         KDH_CLOCK_TREE=$(CLOCK_TREE) $(CTS_SETTINGS) \
         DONT_USE_CELLS='$(ORFS_DONT_USE)' \
         -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# laypnr draws no picture, and openroad cannot read laypnr's database, so the
# picture comes from the DEF.
PICTURE        = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash
