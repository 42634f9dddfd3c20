# ============================================================================
# stage_report.tcl    kvd_top timing and clock arrivals of one mode
# ============================================================================

set mode   $::env(KVD_MODE)
set stage  $::env(KVD_STAGE)
set report $::env(KVD_REPORT)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(KVD_DB)

# Parasitics
source $::env(LAYER_PARASITICS_FILE)
set parasitics $::env(KVD_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
}

# The SDC puts each port delay on the register nearest the mean clock
# arrival, so it is read after the parasitics, as in sign-off. Read before
# them, the choice rests on the tree's cells alone: at the global route of
# the MBIST mend it picked a register 24 ps early at FF, and the stream
# inputs read 13 ps short of hold.
set ::clock_tree_built 1
read_sdc $::env(KVD_ROOT)/constraints/kvd_top_$mode.sdc
set_propagated_clock [all_clocks]

source $::env(KVD_ROOT)/flow/top/clock_taps.tcl
set out [open $report w]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set worst [dict create]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    dict set worst $check $corner $slack
    puts $out [format "%-8s %-5s %-5s %-5s worst slack %8.1f ps  TNS %10.1f ps" \
      $stage $mode $corner $check $slack $total]
  }
}
puts $out [format "%-8s %-5s slew violations %d, capacitance violations %d" \
  $stage $mode [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  puts $out [sta::redirect_string_end]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Register latency at each corner, as the port budgets count it
set spread [dict create]
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    if {[llength $times]} {
      if {$clock eq "clk"} {
        dict set spread $corner [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      }
      puts $out [format "%-8s %-5s %-5s %-8s register latency min %6.1f  max %6.1f  mean %6.1f ps  registers %d" \
        $stage $mode $corner $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
  }
}

set block [ord::get_db_block]

# SRAM clock pins against their launching registers
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set lead [::kvd_top::sram_lead $inst]
  foreach corner {slow fast} {
    lassign [dict get $lead $corner] tap launch difference
    puts $out [format "%-8s %-5s %-5s %-22s clock pin %6.1f ps  launching registers %6.1f ps  lead %6.1f ps" \
      $stage $mode $corner [$inst getName] $tap $launch $difference]
  }
}

# Tile clock pins, and the tiles' registers behind them by the insertion
# delay that each corner's Liberty view gives
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kvd_tile"} {
    lappend tiles [$inst getName]
  }
}
foreach inst [lsort $tiles] {
  set pin_arrival [::kvd_top::arrival "$inst/clk"]
  foreach corner {slow fast} {
    lassign [::kvd_top::tile_insertion $::env(TILE_LIB_[string toupper $corner])] low high
    set pin [dict get $pin_arrival $corner]
    puts $out [format "%-8s %-5s %-5s %-22s clock pin %6.1f ps  insertion %6.1f to %6.1f ps  registers %6.1f to %6.1f ps" \
      $stage $mode $corner $inst $pin $low $high [expr {$pin + $low}] [expr {$pin + $high}]]
    lassign [dict get $spread $corner] earliest latest
    dict set spread $corner [list [expr {min($earliest, $pin + $low)}] [expr {max($latest, $pin + $high)}]]
  }
}

# Skew over the top's clk registers and every tile's registers together
foreach corner {slow fast} {
  lassign [dict get $spread $corner] earliest latest
  puts $out [format "%-8s %-5s %-5s clk skew across the hierarchy %6.1f ps (%.1f to %.1f ps)" \
    $stage $mode $corner [expr {$latest - $earliest}] $earliest $latest]
}

# Hold buffers and SRAM taps
set counts [dict create hold 0 tap 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name]} {
    dict incr counts hold
  } elseif {[string match *_clock_tap $name]} {
    dict incr counts tap
  }
}
puts $out [format "%-8s %-5s hold buffers %d, SRAM clock taps %d" $stage $mode \
  [dict get $counts hold] [dict get $counts tap]]

# Hold cells in front of the SRAM inputs (design review, R8): the chain of
# hold buffers among the buffers that drive each SRAM input pin, walked
# back from the pin through buffers and inverters to the first other cell
set sram_pins 0
set sram_held 0
set sram_cells 0
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr sram_pins
    set chain 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [[[$driver getInst] getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $cell] || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      if {[string match hold* [[$driver getInst] getName]]} {
        incr chain
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$chain > 0} {
      incr sram_held
      incr sram_cells $chain
    }
  }
}
puts $out [format "%-8s %-5s SRAM input pins %d, %d of them behind %d hold buffers" $stage $mode \
  $sram_pins $sram_held $sram_cells]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

# A stage that feeds detailed routing must come within the given distance
# of closing
if {[info exists ::env(GATE_SETUP_PS)] && $::env(GATE_SETUP_PS) ne ""} {
  foreach {check limit} [list setup $::env(GATE_SETUP_PS) hold $::env(GATE_HOLD_PS)] {
    dict for {corner slack} [dict get $worst $check] {
      if {$slack < -$limit} {
        puts "FAIL $stage $mode: $check slack $slack ps at $corner is below -$limit ps"
        exit 1
      }
    }
  }
}
