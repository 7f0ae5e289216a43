source flow/corners.tcl
source flow/parasitics.tcl
source flow/clock_slew.tcl
source flow/sram_slew.tcl
source flow/signal_slew.tcl
load_corners $run/9_detail_route.odb
set_corner_rc
# Nets that the repair builds or changes are estimated from their placement with the fitted layer figures, and every other net keeps its extraction with sign-off's factor at each corner. Without the first line the resizer sizes new buffers for no wire at all.
estimate_parasitics -placement
read_corner_spefs $run/9_detail_route.spef
read_built_constraints
set block [ord::get_db_block]

# STARTING POINT
# Each net is known by its pins, with their cells' masters and places.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}
set cells_before [llength [$block getInsts]]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Clock pins that the routing left over the slew limit get a buffer beside them first (flow/clock_slew.tcl), and SRAM inputs near their slew limit after the electrical repair get one too, as do SRAM read data nets near their capacitance limit (flow/sram_slew.tcl). Repair works on the extracted parasitics of the routed nets, and incremental routing follows every net that it changes. Setup is repaired against the tighter port budgets of the late I/O change, as at global routing, with 0.1 ns of margin, since in run 13 each round's rerouting took 0.10 and 0.08 ns from paths repaired to 0.05 ns; hold keeps a margin, since 0.03 ns had left nothing at sign-off.
# Hold has 0.08 ns, as at the clock tree and global routing, because the resizer re-estimates from placement the driver net of each endpoint it works on. That estimate can overstate the extracted wire capacitance by 40% and hide about 0.04 ns, so a path just under 0.05 ns counted as repaired with no cell added.
global_route -start_incremental
repair_clock_pin_slew
repair_design -slew_margin 10 -cap_margin 10
# Signal nets near the cells' slew limit on their extracted routes, which repair_design judges on placement estimates, get a buffer beside the driver (flow/signal_slew.tcl).
repair_signal_slew
repair_sram_input_slew
repair_sram_output_cap
# Buffers on clock pins move the register mean, so the SDC is read again before the setup repair.
read_built_constraints
set_revised_port_budgets
# Setup is repaired by sizing, pin swaps and cloning only. Rebuffering reads the incremental global routes, which can reach only some pins of a net that the round before rerouted, and the resizer then stops with RSZ-0074.
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement -verbose

# CELLS ADDED, RESIZED AND MOVED
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
    continue
  }
  lassign [dict get $masters_before $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
set removed [expr {$cells_before + $added - [llength [$block getInsts]]}]
puts "ECO cells added $added, resized $resized, moved $moved, removed $removed"

# CHANGED NETS
# Every net whose pins changed, or whose cells were resized or moved, loses its wires, so that the router routes it again from its new guides.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "ECO nets rerouted $changed"
global_route -end_incremental -critical_nets_percentage 0 -allow_congestion

# ROUTING
# With nothing changed the routed database passes through as it is.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
if {$changed} {
  detailed_route -output_drc $run/reports/9_1_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $run/reports/9_1_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  }
}
check_antennas -report_file $run/reports/9_1_eco_antennas.rpt

# CHECKS
set cells_legal 1
source flow/checks.tcl

write_db $run/9_1_eco.odb

# TIMING
extract_scaled $run/9_1_eco.spef
read_built_constraints

# SRAM INPUTS
# The macros' clock taps come early, so hold at their inputs is reported at the fast corner beside setup at the slow one.
set sram_inputs [sram_input_pins]
set report [open $run/reports/9_1_eco_sram_inputs.rpt w]
puts $report "SRAM input pins [llength $sram_inputs]"
foreach {check corner} {max slow min fast} {
  set path [lindex [find_timing_paths -to $sram_inputs -path_delay $check -scenes $corner -group_path_count 1] 0]
  puts $report [format "%-5s %-5s worst slack %8.3f ns at %s" $check $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
report_sram_input_slew $run/reports/9_1_eco_sram_slew.rpt
report_signal_slew $run/reports/9_1_eco_signal_slew.rpt
report_corners $run/reports/9_1_eco_clock.rpt
check_clock_pin_slew $run/reports/9_1_eco_clock_slew.rpt
source flow/report_timing.tcl
report_groups $run/reports/9_1_eco_timing.rpt
set_revised_port_budgets
report_port_margin $run/reports/9_1_eco_port_margin.rpt
