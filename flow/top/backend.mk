# ============================================================================
# backend.mk    ORFS clock tree, routing and final settings for kvd_top
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the clock net before the tree is built and are
# hung on the register tree after it. Timing is repaired in POST_CTS_TCL,
# once the port delays sit on the built tree.
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Dummy loads would only add clock power, and the buffers and clusters are
# those of the tile, where a tree of BUFx24 drew twice the clock power
CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                  -buf_list "$(CTS_BUFFERS)" -root_buf BUFx16f_ASAP7_75t_L \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 50

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Margins over the extracted sign-off timing
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 15
export TNS_END_PERCENT    = 100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(KVD_ROOT)/flow/common/global_connect.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/layer_rc.tcl
