source flow/corners.tcl
load_corners $run/9_detail_route.odb
read_built_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $run/9_detail_route.spef
}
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

# REPAIR
# Repair works on the extracted parasitics of the routed nets, and incremental routing follows every net that it changes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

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
puts "ECO cells [expr {[llength [$block getInsts]] - $cells_before}] more, nets rerouted $changed"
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
extract_corners $run/9_1_eco.spef
report_corners $run/reports/9_1_eco_clock.rpt
source flow/report_timing.tcl
report_groups $run/reports/9_1_eco_timing.rpt
