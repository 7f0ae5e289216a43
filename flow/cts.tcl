source flow/corners.tcl
load_corners $run/6_detail_place.odb
read_constraints $::env(SDC)

# SRAM CLOCK PINS
# The macros are taken off the clock before the tree is built and tapped from it afterwards, because their inputs need the clock early and the tree builder would balance them with the registers.
set sram_clock_net clk
foreach pin [sram_clock_pins] {
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne $sram_clock_net} {
    error "[[$pin getInst] getName]/A_CLK is not on $sram_clock_net"
  }
  $pin disconnect
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most 8 sinks and the trunk is buffered every 250 um, because shorter spacing made the tree 3.4 ns deep at the slow corner.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 \
  -apply_ndr none \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets too, and the tree builder left the compact ring clock tree with a root that drives 32 buffers. Such loads are split by position into groups of 8, each behind its own buffer, so that every branch keeps the same depth.
# Loads are taken from STA's own pins of the net, because instance names with escaped brackets can't be found again by a get_pins pattern.
proc split_clock_net {net} {
  set sta_net [get_nets [$net getName]]
  set loads {}
  foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] - x y
    lappend loads [list $x $y $pin]
  }
  if {[llength $loads] != [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]} {
    error "[$net getName]: STA and the database disagree on its loads"
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set loads [lsort -integer -index 0 $loads]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / double($micron)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($micron)}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -load_pins [lmap load $group {lindex $load 2}] \
      -buffer_name clkbuf_split -net_name clk_split -location [list $x $y]
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] - 1 > 8} {
      puts "CTS splitting [$net getName], [expr {[llength [$net getITerms]] - 1}] loads"
      split_clock_net $net
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] - 1 > 8} {
      error "[$net getName] still drives [expr {[llength [$net getITerms]] - 1}] clock loads"
    }
  }
}

# CLOCK ROOT
# The tree builder leaves its roots far from the clk port, and the port's driver took 0.55 ns at the slow corner on that wire. A root buffer at the port now drives them, so that the SRAM clock chains below can start ahead of the tree.
set port [[ord::get_db_block] findBTerm clk]
set port_net [$port getNet]
set roots {}
foreach iterm [$port_net getITerms] {
  lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set box [$port getBBox]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets clk] -load_pins [get_pins $roots] -buffer_name clkbuf_root_clk -net_name clk_root \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {[$box yMax] / double($micron) + 25.0}]]
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each macro clock pin is fed by a chain of buffers, one every 400 um, from a tree net that runs ahead of the register mean. The tap is the one that needs the fewest buffers while the chain's estimated delay (0.2 ns a buffer at the slow corner, 0.1 ns at the fast one) leaves the pin 0.45 to 1.3 ns early at the fast corner and at least 0.9 ns early at the slow one. That gives the macro inputs their hold time and keeps the read data inside the capture registers' hold window.
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
puts "CTS register mean latency slow [format %.3f $mean_slow] fast [format %.3f $mean_fast] ns"

set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set driver "[$inst getName]/X"
  if {[catch {clock_arrival $driver slow} slow]} {
    continue
  }
  set early_slow [expr {$mean_slow - $slow}]
  set early_fast [expr {$mean_fast - [clock_arrival $driver fast]}]
  lassign [$output getAvgXY] - x y
  dict set taps $driver [list [$output getNet] $x $y [expr {[llength [[$output getNet] getITerms]] - 1}] $early_slow $early_fast]
}

# The port net is a tap too, timed and located at the root buffer's input.
set root [lindex [$port_net getITerms] 0]
set root_pin "[[$root getInst] getName]/A"
lassign [$root getAvgXY] - x y
dict set taps clk [list $port_net $x $y [llength [$port_net getITerms]] \
  [expr {$mean_slow - [clock_arrival $root_pin slow]}] [expr {$mean_fast - [clock_arrival $root_pin fast]}]]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo [expr {int($::env(MACRO_HALO) * $micron) + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# A chain buffer that would land on a macro or its halo is moved to the nearest free edge.
proc clear_of_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $::halo}]
    set right [expr {[$box xMax] + $::halo}]
    set bottom [expr {[$box yMin] - $::halo}]
    set top [expr {[$box yMax] + $::halo}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
  }
  return [list $x $y]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set spacing 400.0
set index 0
foreach pin [sram_clock_pins] {
  set macro [[$pin getInst] getName]
  lassign [$pin getAvgXY] - x y
  set best {}
  dict for {driver tap} $taps {
    lassign $tap net tap_x tap_y loads early_slow early_fast
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / $micron}]
    set steps [expr {max(1, int(ceil($distance / $spacing)))}]
    set early_slow [expr {$early_slow - 0.2 * $steps}]
    set early_fast [expr {$early_fast - 0.1 * $steps}]
    if {$loads >= 8 || $early_slow < 0.9 || $early_fast < 0.45 || $early_fast > 1.3} {
      continue
    }
    if {$best eq {} || $steps < [lindex $best 1] || ($steps == [lindex $best 1] && $distance < [lindex $best 2])} {
      set best [list $driver $steps $distance]
    }
  }
  if {$best eq {}} {
    error "no tree net can reach $macro/A_CLK inside its window"
  }
  lassign $best driver steps distance
  lassign [dict get $taps $driver] net tap_x tap_y loads
  dict set taps $driver [lreplace [dict get $taps $driver] 3 3 [expr {$loads + 1}]]

  # The chain runs straight from the tap to the pin, and detailed placement moves each buffer to the nearest free site.
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_${index}_$step]
    set buffer_net [odb::dbNet_create $block sram_clock_${index}_$step]
    $buffer_net setSigType CLOCK
    $buffer setLocation {*}[clear_of_macros [expr {int($tap_x + $fraction * ($x - $tap_x))}] [expr {int($tap_y + $fraction * ($y - $tap_y))}]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    set net $buffer_net
  }
  $pin connect $net
  puts "CTS $macro/A_CLK on $driver, [format %.0f $distance] um, $steps buffers"
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS
read_built_constraints

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement -verbose

# CHECKS
write_db $run/7_cts.unchecked.odb
set cells_legal 1
source flow/checks.tcl

# TIMING
estimate_parasitics -placement
read_built_constraints
report_corners $run/reports/7_cts_clock.rpt
source flow/report_timing.tcl
report_groups $run/reports/7_cts_timing.rpt

# SRAM CLOCK WINDOW
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
set outside {}
foreach pin [sram_clock_pins] {
  set name "[[$pin getInst] getName]/A_CLK"
  set early_slow [expr {$mean_slow - [clock_arrival $name slow]}]
  set early_fast [expr {$mean_fast - [clock_arrival $name fast]}]
  set master [[[$pin getInst] getMaster] getName]
  set latest [expr {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" ? 1.6 : 2.0}]
  if {$early_slow < 0.7 || $early_fast < 0.3 || $early_fast > $latest} {
    lappend outside "$name [format {%.3f %.3f} $early_slow $early_fast]"
  }
}
if {[llength $outside]} {
  error "SRAM clock pins outside their window: [join $outside {, }]"
}

write_db $run/7_cts.odb
