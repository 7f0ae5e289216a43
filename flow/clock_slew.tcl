# CLOCK PIN SLEW
# Sign-off holds every register and macro clock pin to 150 ps at the typical corner. The flow times slow and fast only, so it holds those pins to 160 ps at the slow corner: a wire's slew there is its typical one times the slow capacitance factor of 1.12, and a cell's grows more. A leaf net that the tree builder drives across a macro row is routed round it and only its route shows the slew, so the pins are judged on global-route or extracted parasitics.
set ::clock_pin_slew_limit 0.160

# Slew at the slow corner of every register and macro clock pin, worst first: {slew pin net}.
proc clock_pin_slews {} {
  # In OpenROAD 26Q2 a slew read pin by pin after a change in the same session can be the one from before the change: a register moved 1 mm from its leaf buffer after the placement estimate read 46.8 ps through this list after the next estimate, and 189.9 ps once every delay had been invalidated and found again. So every delay is found again before the pins are read.
  sta::delays_invalid
  sta::find_delays
  set scene [list [sta::find_scene slow]]
  set rows {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}]
    lappend rows [list $slew $pin [get_full_name [get_nets -of_objects $pin]]]
  }
  # Release 1.1 has 18,429 register and macro clock pins (18,244 chained registers, 177 spare flops, 8 macros). The floor sits below that, so that a netlist or a query that loses more than 129 of them stops the stage.
  if {[llength $rows] < 18300} {
    error "clock_pin_slews: only [llength $rows] clock pins found"
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# insert_buffer stops with signal 8 in dpl::Opendp::pointOffMacro unless a detailed_placement has set up the legalizer in the same session, so one runs first. Buffers made in the database instead leave the estimator inconsistent (EST-0104) at the next repair.
# The register and macro clock pins over the limit on each net, and those on the same net over four fifths of it, get a buffer of their own beside them. Its input stays on the long wire, and its output drives a short one. Tree buffers on the net stay where they are, so that no subtree gets a level more.
proc repair_clock_pin_slew {} {
  set rows [clock_pin_slews]
  set nets {}
  foreach row $rows {
    lassign $row slew pin net
    if {$slew > $::clock_pin_slew_limit} {
      dict set nets $net {}
    }
  }
  set loads {}
  foreach row $rows {
    lassign $row slew pin net
    if {[dict exists $nets $net] && $slew > 0.8 * $::clock_pin_slew_limit} {
      dict lappend loads $net $pin
    }
  }
  if {[dict size $loads]} {
    detailed_placement
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers 0
  dict for {net pins} $loads {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $micron}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $micron}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net] -load_pins $pins \
      -buffer_name clkbuf_slew -net_name clknet_slew -location [list $x $y]
    puts "CLOCK SLEW $net: [llength $pins] clock pins behind a buffer at ([format %.0f $x], [format %.0f $y]) um"
    incr buffers
  }
  puts "CLOCK SLEW buffers inserted $buffers"
  return $buffers
}

# Writes the worst pins and fails on any over the limit.
proc check_clock_pin_slew {file} {
  set rows [clock_pin_slews]
  set over [llength [lsearch -all -exact [lmap row $rows {expr {[lindex $row 0] > $::clock_pin_slew_limit}}] 1]]
  set report [open $file w]
  puts $report [format "CLOCK PIN SLEW slow: %d pins, %d over %.0f ps, worst %.1f ps" [llength $rows] $over \
    [expr {$::clock_pin_slew_limit * 1e3}] [expr {[lindex $rows 0 0] * 1e3}]]
  foreach row [lrange $rows 0 19] {
    lassign $row slew pin net
    puts $report [format "  %7.1f ps  %-70s %s" [expr {$slew * 1e3}] [get_full_name $pin] $net]
  }
  close $report
  puts [format "CHECK clock pin slew at slow: worst %.1f ps, %d over %.0f ps" [expr {[lindex $rows 0 0] * 1e3}] $over [expr {$::clock_pin_slew_limit * 1e3}]]
  return $over
}
