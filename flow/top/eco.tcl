# ============================================================================
# eco.tcl    kvd_top setup, hold and slew repair on the routed database
# ============================================================================

package require json
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set input $::env(ECO_INPUT)
read_db $input

source $::env(LAYER_PARASITICS_FILE)
source $::env(KVD_ROOT)/flow/common/eco_round.tcl

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The SDC puts each port delay on the register nearest the mean clock
# arrival, so it is read after the extracted parasitics, as in sign-off, and
# the port paths are repaired against the same register.
::kvd_eco::read_parasitics $input $::env(ECO_SIGNOFF) 980

set ::clock_tree_built 1
read_sdc $::env(KVD_FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tile clock balance
# ----------------------------------------------------------------------------

# The tile trunk and the register tree were balanced on placement estimates,
# and routing shortened them unequally. A chain of BUFx4 between the clock
# port and the foot of the trunk delays all eight tile pins alike. Its length
# comes from the extracted arrivals and from the stage delay of the register
# tree's own BUFx4 padding chain, which has the same cells and spacing.
source $::env(KVD_ROOT)/flow/top/clock_taps.tcl
set block      [ord::get_db_block]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kvd_tile"} {
    lappend tiles $inst
  }
}
set insertion [dict create]
foreach corner {slow fast} {
  lassign [::kvd_top::tile_insertion $::env(TILE_LIB_[string toupper $corner])] low high
  dict set insertion $corner [expr {($low + $high) / 2.0}]
}
set tile_errors [::kvd_top::tile_errors $tiles $insertion]

set pads {}
while {[$block findInst clock_tree_pad_[llength $pads]] ne "NULL"} {
  lappend pads clock_tree_pad_[llength $pads]
}
if {[llength $pads] < 2} {
  utl::error FLW 984 "ECO: the register tree has no padding chain to measure a stage on"
}
set first_pad [::kvd_top::arrival "[lindex $pads 0]/Y"]
set last_pad  [::kvd_top::arrival "[lindex $pads end]/Y"]
set stage_delay [dict create]
foreach corner {slow fast} {
  dict set stage_delay $corner \
    [expr {([dict get $last_pad $corner] - [dict get $first_pad $corner]) / ([llength $pads] - 1)}]
}

set balance_count 0
set balance_worst ""
for {set count 0} {$count <= 8} {incr count} {
  set worst 0.0
  dict for {key error} $tile_errors {
    set corner [lindex $key 1]
    set worst [expr {max($worst, abs($error + $count * [dict get $stage_delay $corner]))}]
  }
  puts [format "eco tile balance %d BUFx4  tile registers off the top's mean by %6.1f ps at worst" $count $worst]
  if {$balance_worst eq "" || $worst < $balance_worst} {
    set balance_count $count
    set balance_worst $worst
  }
}
utl::info FLW 985 [format "ECO: %d BUFx4 ahead of the tile trunk (stage %.1f ps slow, %.1f ps fast)" \
  $balance_count [dict get $stage_delay slow] [dict get $stage_delay fast]]

set output $::env(ECO_DIR)/6_1_fill.odb

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# A net that the repair changes is timed on its global-route estimate until
# it is extracted again, and on run top_route_1 that estimate was 62 ps
# kinder than the extraction afterwards at one input port behind a hold
# buffer. Each round therefore ends with the touched nets routed in detail
# and the whole block extracted again, and the next round repairs on that
# extraction. The rounds stop when nothing fails or after ECO_ROUNDS, two
# by default: a third round stopped in repair_design with RSZ-0074 (no
# global-route tree for a net that round 2 had routed again), so a later
# round needs the block reloaded first.
set_thread_count $::env(NUM_CORES)
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]

# Port repeaters for stream inputs near the slew limit and a buffer of its
# own for every output port
source $::env(KVD_ROOT)/flow/top/eco_ports.tcl

proc eco_round {round balance_count pad_master {mode full}} {
  set block [ord::get_db_block]

  set before [::kvd_eco::snapshot]

  remove_fillers
  log_cmd global_route -start_incremental

  if {$balance_count > 0} {
    set foot       [$block findInst tile_clock_foot]
    set foot_input [$foot findITerm A]
    set net        [$foot_input getNet]
    lassign [$foot getLocation] foot_x foot_y
    $foot_input disconnect
    for {set i 0} {$i < $balance_count} {incr i} {
      lassign [::kvd_top::trunk_buffer $pad_master tile_clock_balance_$i $foot_x $foot_y $net] buffer net
    }
    $foot_input connect $net
  }

  if {$mode eq "full"} {
    repair_design_helper
    port_repeaters $round
    repair_timing_helper -setup
    repair_timing_helper -hold
    port_repeaters ${round}h
  } else {
    # Ports alone: repair_design would stop on the nets that the last round
    # routed again (RSZ-0074, see above)
    port_repeaters $round
  }
  port_output_buffers $round

  ::kvd_eco::legalize $before {*}$::env(KVD_DETAIL_PLACEMENT_ARGS)
  set touched [::kvd_eco::unroute_touched $before]
  utl::info FLW 982 "ECO round $round: $touched nets to route again"
  if {$touched == 0} {
    # The repair changed nothing, so another route and extraction would
    # give the same result
    log_cmd global_route -end_incremental
    log_cmd filler_placement $::env(FILL_CELLS)
    global_connect
    return 0
  }

  log_cmd global_route -end_incremental
  set drc_report $::env(ECO_DIR)/reports/eco_route_drc.rpt
  if {$round > 1} {
    set drc_report $::env(ECO_DIR)/reports/eco_route_drc_$round.rpt
  }
  log_cmd detailed_route -output_drc $drc_report -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 983 "ECO round $round: nets left unrouted"
  }

  # Fill and supplies
  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # The whole block is extracted again, in a process of its own (see
  # eco_extract.tcl), and both corners read it
  set checkpoint $::env(ECO_DIR)/eco_round_$round.odb
  set spef       $::env(ECO_DIR)/eco_round_$round.spef
  write_db $checkpoint
  set ::env(ECO_EXTRACT_DB)   $checkpoint
  set ::env(ECO_EXTRACT_SPEF) $spef
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(KVD_ROOT)/flow/top/eco_extract.tcl >& $::env(ECO_DIR)/logs/eco_extract_$round.log
  if {![file exists $spef]} {
    utl::error FLW 990 "ECO round $round: extraction wrote no $spef"
  }
  file delete $checkpoint
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  return $touched
}

if {![::kvd_eco::violations before] && $balance_count == 0 && [port_output_buffers 0 0] == 0 &&
    [port_repeaters 0 "" 0] == 0} {
  utl::info FLW 981 "ECO: nothing to repair"
  orfs_write_db $output
  write_sdc $::env(ECO_DIR)/6_1_fill.sdc
  exit
}

for {set round 1} {$round <= $rounds} {incr round} {
  set count [expr {$round == 1 ? $balance_count : 0}]
  if {[eco_round $round $count $pad_master] == 0} {
    utl::warn FLW 988 "ECO: round $round changed nothing, violations left on the extraction"
    break
  }
  if {![::kvd_eco::violations "round$round"]} {
    utl::info FLW 986 "ECO: closed on the extraction after round $round"
    break
  }
  if {$round == $rounds} {
    utl::warn FLW 987 "ECO: violations left on the extraction after $rounds rounds"
  }
}

# A stream input still over the limit gets one more round for the ports
# alone, which repairs nothing else and so needs no reload
if {[port_repeaters 0 0.0 0] > 0} {
  set round [expr {$rounds + 1}]
  utl::info FLW 994 "ECO: stream inputs over the slew limit after the rounds, round $round for the ports"
  eco_round $round 0 $pad_master ports
  ::kvd_eco::violations "round$round"
}

orfs_write_db $output
write_sdc $::env(ECO_DIR)/6_1_fill.sdc
