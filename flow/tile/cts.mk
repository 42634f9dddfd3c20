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
# Left to choose, it also built the whole tree of BUFx24 (494 cells, 4.7 of
# the 21.6 mW workload). Leaves of up to 30 sinks within 50 um on BUFx8 and
# BUFx12f, with BUFx16f at each root, keep the insertion delay and skew and
# draw half the clock power.
CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                  -buf_list "$(CTS_BUFFERS)" -root_buf BUFx16f_ASAP7_75t_L \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 50

# ==================================================================
# Repair
# ==================================================================

# Margins over the extracted sign-off timing, which the flow's
# estimates miss by up to 25 ps
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 15
export TNS_END_PERCENT    = 100
