source flow/common.tcl
load_stage $run/4_grid.odb

# PLACEMENT
# Routability mode is left out. At 52% it doubled the time of this stage (31 against 14 minutes at 100,000 cells) for 0.3 ns of slack.
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# PORT BUFFERS
# Every port that switches gets its own buffer beside the pin. buffer_ports leaves out scan_mode, which the SDC holds, so that one is buffered by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell $::driver_cell -net [get_nets scan_mode] -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# REPAIR
estimate_parasitics -placement
repair_design

# TIE CELLS
# Synthesis leaves one tie cell of each kind, with thousands of loads (every reset pin of a flop without
# reset is tied high). repair_tie_fanout gives each load its own tie cell beside it, which at 10,000
# loads costs over 1% of utilization, so the loads are then split into groups of at most 8 neighbours,
# the kit's fanout limit, within 80 um of wire (half perimeter), and each group keeps one tie cell.
proc tie_groups {loads} {
  if {[llength $loads] == 0} {
    return {}
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 8 && $width + $height <= $::tie_span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set count [llength $sorted]
  set half [expr {$count <= 8 ? $count / 2 : 8 * ((($count + 7) / 8 + 1) / 2)}]
  return [concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]]] [tie_groups [lrange $sorted $half end]]]
}

proc port_cell {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc share_tie_cells {cell} {
  set ::tie_span [expr {80 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
      }
    }
    # Port chains keep their own tie cells, because the late I/O change moves them with their pins.
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![port_cell [$term getInst]]} {
        lassign [[$term getInst] getLocation] x y
        lappend loads [list $term $x $y $inst]
      }
    }
  }
  set kept 0
  foreach group [tie_groups $loads] {
    set tie [lindex $group [expr {[llength $group] / 2}] 3]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        set tie_net [$term getNet]
      }
    }
    foreach load $group {
      lassign $load term x y inst
      if {$inst eq $tie} {
        continue
      }
      set net [$term getNet]
      $term disconnect
      $term connect $tie_net
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
    incr kept
  }
  puts "TIES $cell: [llength $loads] loads on $kept cells"
}

repair_tie_fanout [get_lib_pins */[lindex $::tie_low 0]/[lindex $::tie_low 1]]
repair_tie_fanout [get_lib_pins */[lindex $::tie_high 0]/[lindex $::tie_high 1]]
share_tie_cells [lindex $::tie_low 0]
share_tie_cells [lindex $::tie_high 0]
foreach cell [list [lindex $::tie_low 0] [lindex $::tie_high 0]] {
  foreach inst [get_cells -quiet -filter "ref_name == $cell"] {
    set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]]
    if {$fanout > 8} {
      error "[get_full_name $inst] still drives $fanout loads"
    }
  }
}

# CHECKS
write_db $run/5_global_place.unchecked.odb
set cells_legal 0
source flow/checks.tcl

# TIMING
source flow/report_timing.tcl
report_groups $run/reports/5_global_place_timing.rpt

write_db $run/5_global_place.odb
