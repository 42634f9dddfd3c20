# ------------------------------------------------------------------
# write_views.tcl  Hand-off Liberty, SDC or LEF of a signed-off level
# ------------------------------------------------------------------

set kind   $::env(VIEW_KIND)
set output $::env(VIEW_OUT)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message ORD 2056

# ==================================================================
# Abstract
# ==================================================================

if {$kind eq "lef"} {
  read_db $::env(VIEW_DB)
  write_abstract_lef -bloat_occupied_layers $output.abstract
  set channel [open $output.abstract]
  set text [read $channel]
  close $channel
  file delete $output.abstract

  # Supply layers hold the supply mesh alone. Each net's straps there become
  # its pin, in place of the strap ends at the outline, and leave the
  # obstructions, so the bumps may land on them.
  set supply_layers $::env(VIEW_SUPPLY_LAYERS)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name {VDD VSS} {
    set rects [dict create]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_layers} continue
        dict lappend rects $layer [format "        RECT %.3f %.3f %.3f %.3f ;" \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
    if {[dict size $rects] != [llength $supply_layers]} {
      utl::error FLW 960 "$name has straps on [dict keys $rects], not on every one of $supply_layers"
    }
    set port "    PORT\n"
    dict for {layer lines} $rects {
      append port "      LAYER $layer ;\n[join $lines \n]\n"
    }
    append port "    END\n"
    set start [string first "  PIN $name\n" $text]
    set end [string first "  END $name\n" $text $start]
    if {$start < 0 || $end < 0} {
      utl::error FLW 961 "the abstract has no pin $name"
    }
    set use [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    set pin "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n$port"
    set text [string replace $text $start [expr {$end - 1}] $pin]
    utl::info FLW 962 "$name pin: [join [lmap {layer lines} $rects {format "%d rectangles on %s" [llength $lines] $layer}] {, }]"
  }
  foreach layer $supply_layers {
    set text [regsub "    LAYER $layer ;\n(     RECT\[^\n\]*\n)+" $text ""]
  }
  set channel [open $output w]
  puts -nonewline $channel $text
  close $channel
  exit
}

# ==================================================================
# Timing session, one corner only
# ==================================================================

# With several corners loaded, every view got the slow corner's clock to
# output, which hides hold misses at the next level.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /

# Port budgets are set at the registers' mean clock arrival, so the
# parasitics come first
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

if {$kind eq "sdc"} {
  write_sdc -no_timestamp $output
  exit
}

# The model carries the level's own insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_CELL)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_CELL) $output
