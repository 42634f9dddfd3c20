# ------------------------------------------------------------------
# cts.mk  kvd_tile clock tree and repair settings
# ------------------------------------------------------------------

# Wire estimates of every stage before routing
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/set_rc.tcl

# ==================================================================
# Clock tree
# ==================================================================

# Timing is repaired after the port delays are moved onto the built
# tree, in POST_CTS_TCL, so the tree step's own repair is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/tile/post_cts.tcl
export TILE_FLOW_SDC          = $(PROJECT_ROOT)/constraints/kvd_tile_flow.sdc

# The tree builder would pad the gated row clocks with unconnected
# BUFx24 cells as dummy loads (332 in the first tree). They serve no
# function and draw clock power inside the accumulator files, so they
# are not used; hold repair covers the extra skew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# ==================================================================
# Repair
# ==================================================================

# Margins over the extracted sign-off timing, which the flow's
# estimates miss by up to 25 ps
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 15
export TNS_END_PERCENT    = 100
