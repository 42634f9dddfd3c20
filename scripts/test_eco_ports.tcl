# ============================================================================
# test_eco_ports.tcl    the top ECO's port repairs on a small placed case
# ============================================================================
#
#   openroad -no_init -no_splash -exit scripts/test_eco_ports.tcl
#
# Places tests/cases/eco_ports/case.v by hand in a 60 x 30 um block whose
# spine runs from x = 20 to 40 um, routes it globally, runs one ECO round on it with
# the two procedures of flow/top/eco_ports.tcl and the shared steps of
# flow/common/eco_round.tcl, and checks the result:
#   - before the repair, the two outputs that have no buffer of their own
#     (scan_out[16] and m_out_tdata[0]) are found, and m_out_tvalid is not;
#   - after it, every output is driven by a buffer that drives nothing else;
#   - both stream inputs get a repeater, the one whose load stands deep in
#     the spine and the one whose load stands at the spine edge;
#   - the round legalizes the new cells and takes the nets of the new
#     buffers out of the routing; the incremental global route closes.
# Detailed routing is left out: on this small case it had not passed its
# pin access after five minutes.
# With KVD_ECO_PORTS_SKIP_REPAIR=1 the repair is left out, and the test must
# fail (the CI step that runs it so expects a failure).
# Prints ECO PORTS PASS, or ECO PORTS FAIL with each failed item and exit 1.

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set case     $root/tests/cases/eco_ports

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog $case/case.v
link_design eco_ports_case

initialize_floorplan -die_area {0 0 60 30} -core_area {1.08 1.08 58.92 28.92} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# West stream pins on M4, east and south outputs on M4 and M5
place_pin -pin_name {s_lat_tdata[0]} -layer M4 -location {0 10.0} -pin_size {0.072 0.072} -force_to_die_boundary
place_pin -pin_name {s_lat_tdata[1]} -layer M4 -location {0 20.0} -pin_size {0.072 0.072} -force_to_die_boundary
place_pin -pin_name {m_out_tvalid}   -layer M4 -location {60 10.0} -pin_size {0.072 0.072} -force_to_die_boundary
place_pin -pin_name {m_out_tdata[0]} -layer M4 -location {60 20.0} -pin_size {0.072 0.072} -force_to_die_boundary
place_pin -pin_name {scan_out[16]}   -layer M5 -location {30.0 0} -pin_size {0.072 0.072} -force_to_die_boundary
place_pin -pin_name {clk}            -layer M5 -location {25.0 0} -pin_size {0.072 0.072} -force_to_die_boundary

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach {name x y} {u_deep 35.0 10.0  u_edge 20.5 20.0  u_f0 36.0 12.0  u_f1 24.0 20.0
                    u_inv 38.0 15.0  u_out 39.0 10.0} {
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set_routing_layers -signal M2-M7
global_route

create_clock -name clk -period 1111 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source $platform/setRC.tcl
estimate_parasitics -placement

set ::env(KVD_TOP_FLOORPLAN) $case/floorplan.json
# ORFS's util.tcl, which gives log_cmd in the flow, wants a whole flow's
# variables; here log_cmd only prints and runs its command
proc log_cmd {command args} {
  puts "$command $args"
  uplevel 1 [list $command {*}$args]
}
source $root/flow/common/eco_round.tcl
source $root/flow/top/eco_ports.tcl

set failures {}
proc expect {condition text} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $text
  }
}

set before [port_output_buffers 0 0]
expect {$before == 2} "before the repair 2 outputs without a buffer of their own are found, not $before"

set skip [expr {[info exists ::env(KVD_ECO_PORTS_SKIP_REPAIR)] && $::env(KVD_ECO_PORTS_SKIP_REPAIR)}]
# One ECO round as the top's stage makes it, with the shared steps of
# flow/common/eco_round.tcl
set before [::kvd_eco::snapshot]
global_route -start_incremental
if {!$skip} {
  port_output_buffers t
  # Every stream input counts with a margin as wide as the limit
  port_repeaters t 320.0
}
::kvd_eco::legalize $before -max_displacement {120 27}
set touched [::kvd_eco::unroute_touched $before]
global_route -end_incremental
if {!$skip} {
  # Input and output nets of the two output buffers and of the two repeaters
  expect {$touched == 8} "the round routes again the 8 nets of the new buffers, not $touched"
}
expect {[grt::have_routes]} "the global route stands after the round"

expect {[port_output_buffers 0 0] == 0} "after the repair every output has a buffer of its own"
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  set master ""
  if {[llength $iterms] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    set master [$master getName]
  }
  expect {[string match BUF* $master]} "[$bterm getName] is driven by one buffer and nothing else"
}

set repeaters {}
foreach inst [$block getInsts] {
  if {[string match port_repeater_t_* [$inst getName]]} {
    lappend repeaters $inst
  }
}
expect {[llength $repeaters] == 2} "both stream inputs get a repeater, not [llength $repeaters]"
foreach repeater $repeaters {
  set input_net [[$repeater findITerm A] getNet]
  expect {[llength [$input_net getBTerms]] == 1 &&
          [string match "s_lat_tdata*" [[lindex [$input_net getBTerms] 0] getName]]} \
    "[$repeater getName] takes a stream input from its pin"
}
foreach load {u_deep u_edge} {
  set net [[[$block findInst $load] findITerm A] getNet]
  expect {[llength [$net getBTerms]] == 0} "$load is driven by a repeater, not by its port"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "fail: $failure"
  }
  puts "ECO PORTS FAIL"
  exit 1
}
puts "ECO PORTS PASS"
