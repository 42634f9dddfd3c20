# ============================================================================
# eco_ports.tcl    kvd_top ECO repairs at the ports
# ============================================================================

# Sourced by eco.tcl, and by scripts/test_eco_ports.tcl on a small case.
# Needs the json package and KVD_TOP_FLOORPLAN (the spine's x range).
package require json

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
# extraction, which no round had taken. A net whose loads already stand at
# the spine edge gets its repeater too: the new net from the pin is routed
# again, and on the run of record make_signoff_2 three stream inputs
# (356.6 to 381.8 ps before the ECO) had their only loads at the spine edge
# and their wires over the limit, while make_signoff_1, whose rounds gave
# every stream input over the limit a repeater, ended with input64/A alone
# over it.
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
