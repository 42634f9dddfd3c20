# ============================================================================
# eco.tcl    kvd_top setup, hold and slew repair on the routed database
# ============================================================================

package require json
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set input $::env(ECO_INPUT)
read_db $input

set ::clock_tree_built 1
read_sdc $::env(KVD_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's own extraction is taken when its last run read this very
# database, otherwise the flow's from the final report.
set spef_of [dict create slow "" fast ""]
set report $::env(ECO_SIGNOFF)/report.json
if {[file exists $report]} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set digest [lindex [exec sha256sum $input] 0]
  if {[string first $digest $text] >= 0} {
    foreach corner {slow fast} {
      set spef [glob -nocomplain $::env(ECO_SIGNOFF)/parasitics/*$corner*.spef]
      if {[llength $spef] == 1} {
        dict set spef_of $corner [lindex $spef 0]
      }
    }
  }
}
foreach corner {slow fast} {
  if {[dict get $spef_of $corner] eq ""} {
    dict set spef_of $corner [file rootname $input].spef
  }
  utl::info FLW 980 "ECO parasitics at $corner: [dict get $spef_of $corner]"
  log_cmd read_spef -corner $corner [dict get $spef_of $corner]
}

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

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

proc eco_violations {label} {
  set found 0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "eco %-6s %-4s setup %8.1f ps  hold %8.1f ps" $label $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      set found 1
    }
  }
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  puts [format "eco %-6s slew violations %d, capacitance violations %d" $label $slew $cap]
  return [expr {$found || $slew > 0 || $cap > 0}]
}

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

# Slew at the loads of a stream input. The stream pins lie on the die
# edge, a tile away from the spine, and their port buffers sit at the spine
# edge (port_buffers.tcl). Hold repair puts its buffers on the port net
# itself, and where one lands deeper in the spine the wire from the pin
# grows past the 320 ps slew limit; repair_design does not buffer a net
# that a port drives (run top_route_1: 12 such nets before the ECO, 16
# after its first round, all s_wgt_tdata bits). Each such net gets a BUFx4
# at the spine edge at its pin's height, ahead of its loads, as the other
# stream ports have their own buffer there. A net is taken from
# KVD_PORT_SLEW_MARGIN (10 ps) below the limit, not at it: the loads that
# the round adds are timed on their global-route estimate, and on run
# make_signoff_1 one stream input ended 0.56 ps over the limit on the last
# extraction, which no round had taken.
proc port_repeaters {round {margin ""} {apply 1}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set floorplan_file [open $::env(KVD_TOP_FLOORPLAN)]
  set spine [dict get [json::json2dict [read $floorplan_file]] spine]
  close $floorplan_file
  set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  if {$margin eq ""} {
    set margin [expr {[info exists ::env(KVD_PORT_SLEW_MARGIN)] ? $::env(KVD_PORT_SLEW_MARGIN) : 10.0}]
  }
  # The kit's Liberty limits every cell input to 320 ps (max_transition)
  set limit 320.0

  set nets [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(s_lat_|s_wgt_|m_out_)} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $limit - $margin} {
        puts [format "eco port %-22s %-28s slew %6.1f ps, limit %6.1f ps" \
          [$bterm getName] [$iterm getName] $slew $limit]
        dict set nets [$net getName] $bterm
      }
    }
  }
  if {!$apply} {
    return [dict size $nets]
  }
  set count 0
  dict for {name bterm} $nets {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] < $die_middle} {
      set x [expr {[lindex $spine 0] + 0.5}]
    } else {
      set x [expr {[lindex $spine 1] - 1.5}]
    }
    # A repeater shortens the wire from the pin only where a load stands
    # deeper in the spine or off the pin's height
    set deeper 0
    foreach iterm [[$block findNet $name] getITerms] {
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x / double($dbu) - $x) > 3.0 || abs($load_y / double($dbu) - $y) > 3.0} {
        set deeper 1
      }
    }
    if {!$deeper} {
      utl::warn FLW 995 "ECO round $round: $name has its loads at the spine edge already, no repeater"
      continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::find_net $name] \
      -location [list $x $y] -buffer_name port_repeater_${round}_$count
    incr count
  }
  utl::info FLW 989 "ECO round $round: $count port nets within $margin ps of the slew limit get a repeater at the spine edge"
  return $count
}

# Every output port that switches leaves through a buffer of its own, which
# sign-off's electrical check asks for. Setup repair removes buffers on the
# paths that it shortens unless told not to, and on run make_signoff_1
# sign-off found scan_out[16], the ring chain's output, with no buffer
# between it and the logic. An output whose driver
# is not a buffer or delay cell, or whose net also feeds logic, gets a BUFx4
# of its own here, placed at its pin and legalized with the round's cells.
# With apply set to 0 the ports are only counted.
proc port_output_buffers {round {apply 1}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    set loads  0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq ""} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      continue
    }
    if {[regexp {^(BUF|HB)} $master] && $loads == 0 && [llength [$net getBTerms]] == 1} {
      continue
    }
    puts "eco port [$bterm getName] driven by [$driver getName] ($master) with $loads other loads"
    if {$apply} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_output_${round}_$count
    }
    incr count
  }
  if {$apply} {
    utl::info FLW 993 "ECO round $round: $count output ports without a buffer of their own get one"
  }
  return $count
}

proc eco_round {round balance_count pad_master {mode full}} {
  set block [ord::get_db_block]

  # Only new and resized cells may move, so every placed cell is locked
  # around the legalization and released after it
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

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

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement {*}$::env(KVD_DETAIL_PLACEMENT_ARGS)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires and are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 982 "ECO round $round: [dict size $touched] nets to route again"
  if {[dict size $touched] == 0} {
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
  return [dict size $touched]
}

if {![eco_violations before] && $balance_count == 0 && [port_output_buffers 0 0] == 0 &&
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
  if {![eco_violations "round$round"]} {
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
  eco_violations "round$round"
}

orfs_write_db $output
write_sdc $::env(ECO_DIR)/6_1_fill.sdc
