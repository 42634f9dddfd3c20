# ------------------------------------------------------------------
# eco.tcl  Last setup, hold and slew repair on the routed tile
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set input $::env(ECO_INPUT)
read_db $input

source $::env(LAYER_PARASITICS_FILE)

source [file join [file dirname [file normalize [info script]]] .. common eco_round.tcl]

# ==================================================================
# Parasitics and violations
# ==================================================================

# The extraction comes ahead of the SDC, as in sign-off, since the SDC
# puts the port delays on the register nearest the mean clock arrival,
# which the parasitics move.
::kvd_eco::read_parasitics $input $::env(ECO_SIGNOFF) 940

set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]

set output $::env(ECO_DIR)/6_1_fill.odb

if {![::kvd_eco::violations before]} {
  utl::info FLW 941 "ECO: nothing to repair"
  orfs_write_db $output
  write_sdc $::env(ECO_DIR)/6_1_fill.sdc
  exit
}

# ==================================================================
# Repair
# ==================================================================

set before [::kvd_eco::snapshot]

remove_fillers
log_cmd global_route -start_incremental

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

::kvd_eco::legalize $before
utl::info FLW 942 "ECO: [::kvd_eco::unroute_touched $before] nets to route again"

log_cmd global_route -end_incremental

# The full detailed route peaked at 21.9 GB on four threads, just under
# what one process may take on the shared machine. Three are used here.
set_thread_count 3
log_cmd detailed_route -output_drc $::env(ECO_DIR)/reports/eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 943 "ECO: nets left unrouted"
}

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The new wires are estimated from the global route until the final
# report extracts them.
estimate_parasitics -global_routing
::kvd_eco::violations after

orfs_write_db $output
write_sdc $::env(ECO_DIR)/6_1_fill.sdc
