source flow/corners.tcl
source flow/parasitics.tcl
load_corners $run/1_pins.odb
set_corner_rc
set block [ord::get_db_block]
file delete -force {*}[glob -nocomplain $run/reports/eco_*]

# FILL
remove_fillers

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
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Cells that the repair left as they were are locked, so that only new and resized cells, and the cells named in free, move; each is set back to its own status afterwards.
proc hold_unchanged {script {free {}}} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name]
        && [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]
        && ![dict exists $free $name]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  uplevel #0 $script
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# MOVED PORTS
# The same layer adjustments as at global routing. The router follows only nets whose pins were connected or disconnected in this session, and of those it reroutes only the ones whose pins moved since it read the design. The AXI pins were moved in the pin step, so each one is shifted 50 um west while the router reads the design, then set back, taken off its net and put back. Without the shift the AXI nets kept their guides to the north edge. This comes before any parasitics are estimated, because the resizer stops on nets changed behind its back (EST-0104).
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
proc place_port {bterm layer x1 y1 x2 y2 status} {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus $status
}
set shift [expr {50 * [$block getDbUnitsPerMicron]}]
set ports {}
foreach bterm [$block getBTerms] {
  if {![string match axi_* [$bterm getName]]} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set pin [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
  dict set ports $bterm $pin
  lassign $pin layer x1 y1 x2 y2 status
  place_port $bterm $layer [expr {$x1 - $shift}] $y1 [expr {$x2 - $shift}] $y2 $status
}
global_route -start_incremental
set port_nets {}
dict for {bterm pin} $ports {
  place_port $bterm {*}$pin
  set net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  dict set port_nets [$net getName] 1
}

# PORT CELLS
# The base placed each port's buffer, hold delay cells and tie cell beside its pin on the north edge, and in the trial on run 18's base they stayed there: every AXI port net then ran from the north edge to the east edge through the corner between the window macros and the east edge, which all 394 of them crowd, and global routing took them round the macros instead, at twice their half-perimeter (axi_araddr[23] routed 2,566 um for 782, and its driver saw 634 fF at sign-off against 600). So each port's chain of such cells, from the pin up to the first cell or net with more than one load, moves beside its new pin, and is legalized with every other cell held; the longer wire is then the chain's inner net, which the repair below buffers. In global routing on the trial's pin database, this took the AXI nets from 430 mm of guides to 34 mm, their inner nets to 215 mm, with no congestion left.
proc port_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set previous "NULL"
  while {1} {
    set iterms {}
    foreach iterm [$net getITerms] {
      if {$previous eq "NULL" || [$iterm getInst] ne $previous} {
        lappend iterms $iterm
      }
    }
    if {[llength $iterms] != 1} {
      break
    }
    set iterm [lindex $iterms 0]
    if {($output && [$iterm getIoType] ne "OUTPUT") || (!$output && [$iterm getIoType] eq "OUTPUT")} {
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate|tiehi|tielo)} $master]} {
      break
    }
    lappend chain $inst
    set next "NULL"
    foreach other [$inst getITerms] {
      if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        set next [$other getNet]
      }
    }
    if {$next eq "NULL" || [string match sg13g2_tie* $master]} {
      break
    }
    set previous $inst
    set net $next
  }
  return $chain
}
set core [$block getCoreArea]
set port_cells {}
set chain_lengths {}
dict for {bterm pin} $ports {
  set chain [port_chain $bterm]
  dict incr chain_lengths [llength $chain]
  lassign $pin - - y1 - y2
  set x [expr {[$core xMax] - 2 * [$block getDbUnitsPerMicron]}]
  foreach inst $chain {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setLocation $x [expr {($y1 + $y2) / 2}]
    dict set port_cells [$inst getName] 1
  }
}
hold_unchanged detailed_placement $port_cells
check_placement -verbose
set farthest 0
foreach name [dict keys $port_cells] {
  set inst [$block findInst $name]
  set farthest [expr {max($farthest, [$core xMax] - [lindex [$inst getLocation] 0])}]
}
puts [format "ECO port cells moved %d, chains of length %s, farthest %.1f um from the east core edge" \
  [dict size $port_cells] [join [lmap {length count} [lsort -stride 2 -integer -index 0 $chain_lengths] {format "%d: %d" $length $count}] ", "] \
  [expr {$farthest / double([$block getDbUnitsPerMicron])}]]

# PARASITICS
# Nets that the repair builds or changes are estimated from their placement, and every other net keeps the base's extraction with sign-off's factor at each corner. The port paths are timed first on the base's own extraction, and then with the AXI port nets estimated, since their extraction runs to the north edge.
# The SDC is read once the base's extraction is in place, so that the port budgets count from the register that sign-off chooses. Nothing before this point is timed.
estimate_parasitics -placement
write_corner_spefs $run/base.spef
read_corner_spefs $run/base.spef
read_built_constraints
report_port_margin $run/reports/eco_port_margin_base.rpt
estimate_parasitics -placement
write_corner_spefs $run/base_kept.spef
read_corner_spefs $run/base_kept.spef
report_port_margin $run/reports/eco_port_margin_moved.rpt

# REPAIR
# The ready nets reach the hold enables of their channel's output registers in the same cycle. The resizer rebuffers and sizes them, and the port registers stay where they are. Hold keeps the flow's margin.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08
report_port_margin $run/reports/eco_port_margin_repaired.rpt

# PLACEMENT
hold_unchanged detailed_placement
check_placement -verbose

# CHANGED NETS
# Every net whose pins changed, or whose cells were resized or moved, loses its wires, and so does every AXI port net in the first round.
proc unroute_changed {before port_nets} {
  set changed 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $port_nets $name] && [dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}
set changed [unroute_changed $before $port_nets]
puts "ECO nets rerouted $changed"
global_route -end_incremental -critical_nets_percentage 0 -allow_congestion

# GUIDES TO THE MOVED PINS
set stale {}
set unread 0
dict for {bterm pin} $ports {
  set net [$bterm getNet]
  if {![$net getITermCount]} {
    incr unread
    continue
  }
  lassign $pin - x1 y1 x2 y2
  set covered 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend stale [$bterm getName]
  }
}
if {[llength $stale]} {
  error "eco: [llength $stale] AXI port nets have no guide over their pin, [lrange $stale 0 4]"
}
puts "ECO guides reach the pins of [expr {[dict size $ports] - $unread}] AXI port nets, $unread unread"

# ROUTING
set route_arguments [list \
  -output_drc $run/reports/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
# One round, as in the flow. The diodes are legalized with the other cells held as well.
if {[check_antennas]} {
  hold_unchanged {repair_antennas sg13g2_antennanp -ratio_margin 20}
  detailed_route {*}$route_arguments
}

# SECOND ROUND ON THE EXTRACTION
# The first round sizes the port nets on their placement estimate. Once routed, a port net that runs along the east edge loads its driver with more wire than that, so the block is extracted and repaired once more, with the new and changed nets again estimated from placement and the rest extracted. The setup margin is the flow's ECO margin.
# flow/parasitics.tcl's extract_scaled defines the extraction corner each time it runs, and this session extracts twice, so the corner is defined once here.
proc extract_round {spef} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  write_corner_spefs $spef
  read_corner_spefs $spef
}
extract_round $run/eco_round1.spef
report_port_margin $run/reports/eco_port_margin_round1.rpt
set round1 {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set round1 [$net getName] [net_pins $net]
  }
}
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs $run/eco_round1.spef
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.08
report_port_margin $run/reports/eco_port_margin_round2_repaired.rpt
hold_unchanged detailed_placement
check_placement -verbose
set changed2 [unroute_changed $round1 {}]
puts "ECO second round nets rerouted $changed2"
global_route -end_incremental -critical_nets_percentage 0 -allow_congestion
if {$changed2} {
  detailed_route {*}$route_arguments
}

# Antenna diodes and routing are repeated while the count of nets over falls, as in the flow's final stage.
set violations [check_antennas]
for {set round 1} {$round <= 3 && $violations} {incr round} {
  hold_unchanged {repair_antennas sg13g2_antennanp -ratio_margin 20}
  detailed_route {*}$route_arguments
  set previous $violations
  set violations [check_antennas]
  if {$violations >= $previous} {
    break
  }
}
check_antennas -report_file $run/reports/eco_antennas.rpt
puts "ECO antenna nets over their ratio: $violations"

# CELLS ADDED, RESIZED, MOVED AND REMOVED
# Fill is left out, since it is taken out and placed again. The share counts each cell once, against the cells of the base.
set added {}
set resized {}
set moved {}
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $cells_before $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne $location} {
    lappend moved "$name $location [$inst getLocation]"
  }
}
set removed {}
dict for {name cell} $cells_before {
  if {![dict exists $now $name]} {
    lappend removed "$name [lindex $cell 0]"
  }
}
set touched [llength [lsort -unique [concat [lmap cell $resized {lindex $cell 0}] [lmap cell $moved {lindex $cell 0}]]]]
set share [expr {100.0 * ([llength $added] + $touched) / [dict size $cells_before]}]
set report [open $run/reports/eco_changes.rpt w]
puts $report [format "ECO cells added %d, resized %d, moved %d, removed %d, of %d: %.2f%% added, resized or moved; nets rerouted %d and %d" \
  [llength $added] [llength $resized] [llength $moved] [llength $removed] [dict size $cells_before] $share $changed $changed2]
foreach {title cells} [list added $added resized $resized moved $moved removed $removed] {
  puts $report "\n[string toupper $title]"
  puts $report [join $cells "\n"]
}
close $report
puts [exec head -1 $run/reports/eco_changes.rpt]

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKS
set cells_legal 1
source flow/checks.tcl

# FINAL VIEWS
write_db $run/final.odb
write_def $run/final.def
write_verilog $run/final.v

# TIMING
extract_round $run/final.spef
read_built_constraints
report_port_margin $run/reports/eco_port_margin.rpt
report_corners $run/reports/eco_clock.rpt
source flow/report_timing.tcl
report_groups $run/reports/eco_timing.rpt
# Slew, capacitance and fanout against the libraries' limits on the final extraction, for the record of the run.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run/reports/eco_electrical.rpt
