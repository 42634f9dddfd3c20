# ------------------------------------------------------------------
# power_split.tcl  Power by group for one activity and variant
# ------------------------------------------------------------------

# Inputs are those of one power run of the sign-off command: its Liberty
# list, layout and typical parasitics (POWER_DIR/power.tcl), its port loads
# and mode constraints, and a bench activity (ACTIVITY). DB_FILE replaces
# the layout by a stage database with placement estimates. VARIANT bench
# keeps the activity, zero stops every net outside the clock network, and
# toggle lets every such net switch once in every clock cycle.

set power_dir $::env(POWER_DIR)
set variant   $::env(VARIANT)
set period_ns $::env(PERIOD_NS)

# Run setup of the power check
namespace eval ::so {}
set setup [open $power_dir/power.tcl]
foreach line [split [read $setup] \n] {
  if {[regexp {^set ::so::(libs|odb|spef) } $line]} {
    eval $line
  }
}
close $setup
foreach name {libs odb spef} {
  if {![info exists ::so::$name]} {
    puts "Error: $power_dir/power.tcl sets no ::so::$name"
    exit 1
  }
}

suppress_message STA 1212
suppress_message ORD 2056
foreach library $::so::libs {
  read_liberty $library
}

# A stage database before routing takes placement estimates in place of
# the routed layout and its extraction
if {[info exists ::env(DB_FILE)] && $::env(DB_FILE) ne ""} {
  read_db $::env(DB_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_db $::so::odb
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc

# Clocks alone from the mode's constraints find the clock network. They are
# deleted again before any power is read, since the check defines none and
# a defined clock replaces the simulated activity of its nets.
set constraints [open $power_dir/mode.sdc]
foreach line [split [read $constraints] \n] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $constraints
if {![llength [all_clocks]]} {
  puts "Error: $power_dir/mode.sdc creates no clock"
  exit 1
}
set_propagated_clock [all_clocks]

# Groups: clock network cells, flip-flops and latches, other standard
# cells, and macros (SRAMs and hardened tiles)
set group_of [dict create]
set clock_pins [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set group combinational
  if {![string match "*_ASAP7_75t_*" $cell]} {
    set group macro
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} {
    set group sequential
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[sta::is_clock $pin]} {
      dict set clock_pins $pin 1
      if {$group ne "macro" && [get_property $pin direction] eq "output"} {
        set group clock
      }
    }
  }
  dict set group_of $inst $group
}
delete_clock [all_clocks]
source $::env(ACTIVITY)

# Pins outside the clock network
set changed 0
if {$variant ne "bench"} {
  if {$variant eq "zero"} {
    set density 0.0
  } elseif {$variant eq "toggle"} {
    set density [expr {1.0e9 / $period_ns}]
  } else {
    puts "Error: unknown variant $variant"
    exit 1
  }

  # Every duty is read before the first change, which would make each later read propagate again
  set settings {}
  dict for {inst group} $group_of {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [dict exists $clock_pins $pin]} continue
      set duty [lindex [get_property $pin activity] 1]
      if {$variant eq "toggle" || $duty eq ""} {
        set duty 0.5
      }
      lappend settings $pin $duty
    }
  }
  foreach {pin duty} $settings {
    sta::set_power_pin_activity $pin $density $duty
    incr changed
  }
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input" || [dict exists $clock_pins [sta::get_port_pin $port]]} continue
    sta::set_power_input_port_activity $port $density 0.5
  }
}

# Power of each instance, as the check reads it
set totals [dict create]
foreach group {sequential combinational clock macro} {
  dict set totals $group {0.0 0.0 0.0 0.0}
}
set table ""
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
  set table [open $::env(INSTANCES) w]
  puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
}
dict for {inst group} $group_of {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  dict set totals $group [lmap sum [dict get $totals $group] value $power {expr {$sum + $value}}]
  if {$table ne ""} {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $group {*}$power] \t]
  }
}
if {$table ne ""} {
  close $table
}

# Report in mW: internal, switching, leakage, total
puts "VARIANT $variant changed_pins $changed clock_pins [dict size $clock_pins]"
dict for {group values} $totals {
  puts [format "GROUP %-13s %10.4f %10.4f %10.4f %10.4f" $group {*}[lmap value $values {expr {$value * 1e3}}]]
}
puts "SCRIPT FINISHED"
