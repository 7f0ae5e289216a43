source flow/corners.tcl
source flow/parasitics.tcl
load_corners $run/9_2_eco.odb
set_corner_rc
# Nets that this stage builds are estimated from their placement; every other net keeps its extraction.
estimate_parasitics -placement
read_corner_spefs $run/9_2_eco.spef
read_built_constraints
set block [ord::get_db_block]

# MARGIN TARGETS
# The closure rounds repair setup only where it is under 0.1 ns, and hold on the resizer's placement estimate of each endpoint's driver net, so their extracted result can sit a few ps under the margins of release 1.1's signed-off layout (setup +0.123 ns, hold +0.063 ns). This stage judges the extraction itself. It changes one cell at the worst endpoint under its target, setup 0.15 ns at the slow corner and hold 0.07 ns at the fast corner, times again, and repeats. More than 20 changes stop it, since a layout that far from the targets needs another closure round, not single cells. The hold cell is the kit's shortest delay cell.
set setup_target 0.15
set hold_target 0.07
set change_limit 20
set hold_cell sg13g2_dlygate4sd1_1

set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set touched {}
set changes 0
proc count_change {inst_name text} {
  incr ::changes
  if {$::changes > $::change_limit} {
    error "margin: more than $::change_limit changes needed"
  }
  lappend ::touched $inst_name
  puts "MARGIN $text"
}

proc worst_path {check corner target} {
  set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -slack_max $target]
  return [lindex $paths 0]
}

# The next larger drive of the same function, if the library has one that the flow may use.
proc larger_cell {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> stem drive]} {
    return {}
  }
  foreach size {2 4 8 16} {
    set candidate ${stem}_$size
    if {$size > $drive && $candidate ni $::dont_use_cells && [llength [get_lib_cells -quiet */$candidate]]} {
      return $candidate
    }
  }
  return {}
}

global_route -start_incremental

# SETUP
# On the worst path, the cell with the longest stage delay that has a larger drive takes it. A path with no such cell stops the stage.
while {[set path [worst_path max slow $setup_target]] ne ""} {
  set best {}
  set best_delay -1
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      # A register that launches the path starts at its clock pin's arrival.
      if {$previous eq {}} {
        set previous [clock_arrival [string map {[ \\[ ] \\]} [get_full_name $cell]]/CLK slow]
      }
      set larger [larger_cell [get_property $cell ref_name]]
      if {$larger ne {} && $arrival - $previous > $best_delay} {
        set best $cell
        set best_delay [expr {$arrival - $previous}]
        set best_larger $larger
      }
    }
    set previous $arrival
  }
  if {$best eq {}} {
    error "margin: no larger cell on the setup path to [get_full_name [get_property $path endpoint]]"
  }
  set name [[sta::sta_to_db_inst $best] getName]
  set slack [get_property $path slack]
  replace_cell $best $best_larger
  count_change $name [format "setup %.3f ns at %s: %s to %s (stage delay %.3f ns)" $slack [get_full_name [get_property $path endpoint]] $name $best_larger $best_delay]
}

# HOLD
# A delay cell goes in front of the endpoint pin, beside its register, and takes only that pin as its load.
while {[set path [worst_path min fast $hold_target]] ne ""} {
  set endpoint [get_property $path endpoint]
  set pin_name [get_full_name $endpoint]
  set slack [get_property $path slack]
  if {[get_property $endpoint is_port]} {
    error "margin: hold at output port $pin_name"
  }
  set cell [get_cells -of_objects $endpoint]
  set inst [sta::sta_to_db_inst $cell]
  set iterm [sta::sta_to_db_pin $endpoint]
  set net [$iterm getNet]
  set buffer_name margin_hold_[incr hold_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_cell] $buffer_name]
  set buffer_net [odb::dbNet_create $block ${buffer_name}_out]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  $iterm connect $buffer_net
  count_change $buffer_name [format "hold %.3f ns at %s: %s in front of it" $slack $pin_name $hold_cell]
  lappend touched [$inst getName]
}

# A delay cell must not take the setup target from its own path.
if {[set path [worst_path max slow $setup_target]] ne ""} {
  error [format "margin: setup %.3f ns at %s after the hold changes" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
detailed_placement
check_placement -verbose

# REROUTE
# Nets of changed, added and moved cells lose their wires and are routed again.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name]} {
    lappend touched $name
  } elseif {[dict get $locations $name] ne [$inst getLocation]} {
    lappend touched $name
    incr moved
  }
}
set rerouted {}
foreach name [lsort -unique $touched] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getName] ni $rerouted} {
      lappend rerouted [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "MARGIN changes $changes, cells moved by legalization $moved, nets rerouted [llength $rerouted]"
global_route -end_incremental -critical_nets_percentage 0 -allow_congestion
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
if {[llength $rerouted]} {
  detailed_route -output_drc $run/reports/9_3_margin_drc.rpt -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $run/reports/9_3_margin_antennas.rpt

set cells_legal 1
source flow/checks.tcl
write_db $run/9_3_margin.odb

# TIMING
extract_scaled $run/9_3_margin.spef
read_built_constraints
source flow/report_timing.tcl
report_groups $run/reports/9_3_margin_timing.rpt
