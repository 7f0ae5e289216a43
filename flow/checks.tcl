# CONSTRAINED ENDPOINTS
# Open scan data pins wait for the chains, the reset synchronizers' inputs are timed by set_max_delay alone, and the spare flops' clock pins are tied low. Any other endpoint that check_setup lists stops the flow.
set setup_file $run/reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_file
set setup_report [read [set file [open $setup_file]]]
close $file
set unconstrained {}
set open_scan_data 0
set bounded 0
set tied_clocks 0
foreach line [split $setup_report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[regexp {^(.*)/SCD$} $escaped -> inst_name]} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
      incr open_scan_data
      continue
    }
  }
  if {[regexp {^(spare_[0-9]+_flop)/CLK$} $escaped -> inst_name]} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst ne "NULL" && [set net [[$inst findITerm CLK] getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"
        && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      incr tied_clocks
      continue
    }
  }
  set pin [get_pins -quiet $escaped]
  if {[llength $pin] == 1 && abs([get_property $pin slack_max]) < 1e6} {
    incr bounded
    continue
  }
  lappend unconstrained $name
}
puts "CHECK open scan data pins $open_scan_data, endpoints bounded by set_max_delay alone $bounded, tied clock pins $tied_clocks"
if {[llength $unconstrained] || [regexp {Warning: There (is|are) [0-9]+ (clock|generated|combinational|register)} $setup_report]} {
  error "check_setup: [llength $unconstrained] unconstrained endpoints or clock faults, first [lrange $unconstrained 0 4]"
}

# MACRO PLACEMENT
# Cells are not legal before detailed placement, so check_placement counts here only where it names a macro. It reports nothing on two fixed macros that overlap, so overlaps, the core and the manufacturing grid are checked on the database as well.
tee -variable placement_report -quiet {catch {check_placement -verbose}}
set illegal {}
foreach line [split $placement_report "\n"] {
  set inst [[ord::get_db_block] findInst [string trim $line]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    lappend illegal "[$inst getName] (check_placement)"
  }
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
puts "CHECK [llength $macros] macros"
if {[llength $illegal]} {
  error "illegal macros: [join $illegal {, }]"
}

# SUPPLY
# Every supply pin must be on its net. The grid itself is checked with the cells only once they are legal, because unlegalized cells sit off the rails.
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, first [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
  if {$cells_legal} {
    check_power_grid -net $net -error_file $run/reports/supply_$net.rpt
  } else {
    check_power_grid -net $net -floorplanning -error_file $run/reports/supply_$net.rpt
  }
}
