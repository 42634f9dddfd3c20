# ============================================================================
# eco_swap.tcl    kvd_top threshold swaps for the last slew misses
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_INPUT)

# The last round's extraction describes this very database. It is read
# ahead of the SDC, as in sign-off, since the SDC puts the port delays on
# the register nearest the mean clock arrival, which the parasitics move.
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $::env(ECO_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(KVD_FLOW_SDC)
set_propagated_clock [all_clocks]

proc swap_report {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco swap %-6s %-4s setup %8.1f ps  hold %8.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts [format "eco swap %-6s slew violations %d" $label [sta::max_slew_violation_count]]
}

swap_report before

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# repair_design in the rounds estimates a net that they did not touch from
# its global route, and left a cell output over the slew limit on the
# extraction (run top_eco_3: an INVx1 into a tile pin at 328 ps against
# 320 ps). Resizing would move the cell and route it again. The LVT cell of
# the same size has the same footprint and pins, so the driver of each
# violating pin that is not yet LVT takes it, and the wires stay as routed.
set block [ord::get_db_block]
set db    [ord::get_db]

sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]

set swapped 0
foreach line [split $text "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst   [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|SL)$} $master -> stem]} {
      continue
    }
    set target [$db findMaster ${stem}L]
    if {$target eq "NULL" || [$target getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    $inst swapMaster $target
    utl::info FLW 991 "ECO swap: [$inst getName] $master -> ${stem}L for $pin_name"
    incr swapped
  }
}
utl::info FLW 992 "ECO swap: $swapped drivers of slew violations moved to LVT"

swap_report after

orfs_write_db $::env(ECO_DIR)/6_1_fill.odb
write_sdc $::env(ECO_DIR)/6_1_fill.sdc
