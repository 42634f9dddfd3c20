# ------------------------------------------------------------------
# eco_round.tcl  Steps that the ECO stages of tile and top share
# ------------------------------------------------------------------

# Sourced by flow/tile/eco.tcl and flow/top/eco.tcl after ORFS's
# util.tcl (log_cmd). A round is: snapshot, repair, legalize the new
# and resized cells alone, destroy the wires of the nets whose pins
# changed or moved, and route those again.

namespace eval ::kvd_eco {}

# Sign-off's own extraction is taken when its last run read this very
# database, otherwise the flow's, from the final report beside it.
proc ::kvd_eco::read_parasitics {input signoff_dir message_id} {
  set spef_of [dict create slow "" fast ""]
  set report $signoff_dir/report.json
  if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set digest [lindex [exec sha256sum $input] 0]
    if {[string first $digest $text] >= 0} {
      foreach corner {slow fast} {
        set spef [glob -nocomplain $signoff_dir/parasitics/*$corner*.spef]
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
    utl::info FLW $message_id "ECO parasitics at $corner: [dict get $spef_of $corner]"
    log_cmd read_spef -corner $corner [dict get $spef_of $corner]
  }
}

# Prints the worst slack of both corners and the slew and capacitance
# violations, and returns 1 where anything fails
proc ::kvd_eco::violations {label} {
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

# Master and location of every instance, taken before the repair
proc ::kvd_eco::snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Only new and resized cells may move, so every placed cell that kept its
# master is locked around the legalization and released after it
proc ::kvd_eco::legalize {before args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed or moved lose their wires, so that the router
# takes them again; the others keep theirs. Returns how many lost them.
proc ::kvd_eco::unroute_touched {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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
  return [dict size $touched]
}
