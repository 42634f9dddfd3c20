# ============================================================================
# port_buffers.tcl    kvd_top stream port buffers at the spine edge
# ============================================================================

package require json

# The stream pins lie on the die edge, a whole tile away from the spine.
# The placer put some of their port buffers deep in the spine, and the wire
# from the pin then broke the 320 ps slew limit after extraction. Each buffer
# of a west or east pin is moved to the spine edge at its pin's height here,
# and detailed placement legalizes it.
set floorplan_file [open $::env(KVD_TOP_FLOORPLAN)]
set spine [dict get [json::json2dict [read $floorplan_file]] spine]
close $floorplan_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west_x [expr {round(([lindex $spine 0] + 0.5) * $dbu)}]
set east_x [expr {round(([lindex $spine 1] - 0.5) * $dbu)}]

set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(s_lat_|s_wgt_|m_out_)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1} {
    continue
  }
  set buffer [lindex $buffers 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] < $die_middle} {
    set x $west_x
  } else {
    set x [expr {$east_x - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
  incr moved
}
utl::info FLW 930 "$moved stream port buffers moved to the spine edge"
