# SIGNAL SLEW
# The cells' Liberty limits every pin to 2.5074 ns of transition at the slow corner. In run 34 sign-off found net _049915_ over it: a sg13g2_nand3_1 drove 741 um of routed wire (0.165 pF) to one o21ai_1 input, at 2.534 ns. repair_design left it in both closure rounds, since the nand3 has no stronger size and the resizer judges a rebuffer on its placement estimate of the net (482 um), which stays under the limit.
# Here every signal net whose worst pin at the slow corner, on the extracted routes, is over 85% of the limit gets a sg13g2_buf_4 beside its driver that takes over all its loads, so that the gate drives only the stub to the buffer. 85% leaves room for the extraction of the new route, which the repair sees only as a placement estimate.
set ::signal_slew_limit 2.5074
set ::signal_slew_fraction 0.85

# Rows of slew, net and driver pin for the signal nets over fraction times the limit at the slow corner, worst first. Clock nets are left to the clock pin step (flow/clock_slew.tcl).
proc signal_slew_nets {fraction} {
  # Every delay is found again first, as for the clock pins, since a slew read pin by pin after a change in the same session can be the one from before it.
  sta::delays_invalid
  sta::find_delays
  set threshold [expr {$fraction * $::signal_slew_limit}]
  set rows {}
  set drivers 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      incr drivers
      set driver [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set worst [pin_slew $driver slow]
      # A load's slew exceeds its driver's only by the wire, so loads are read only where the driver is already near the threshold.
      if {$worst > 0.7 * $threshold} {
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
          set worst [expr {max($worst, [pin_slew $load slow])}]
        }
      }
      if {$worst > $threshold} {
        lappend rows [list $worst [$net getName] [get_full_name $driver]]
      }
    }
  }
  # A query that finds no driver has read nothing, and must not pass as a clean design.
  if {$drivers < 50000} {
    error "signal_slew_nets: only $drivers driver pins found"
  }
  return [lsort -real -decreasing -index 0 $rows]
}

proc repair_signal_slew {} {
  set rows [signal_slew_nets $::signal_slew_fraction]
  if {[llength $rows]} {
    detailed_placement
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row $rows {
    lassign $row slew net driver
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -load_pins $loads \
      -buffer_name signal_slew -net_name signal_slew_net -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    puts [format "SIGNAL SLEW %s (%s, %d loads): %.3f ns, behind a buffer beside the driver" $net $driver [llength $loads] $slew]
  }
  puts "SIGNAL SLEW buffers inserted [llength $rows]"
  return [llength $rows]
}

# Writes the signal nets over the fraction and the count over the limit at the slow corner.
proc report_signal_slew {file} {
  set rows [signal_slew_nets $::signal_slew_fraction]
  set over [llength [lsearch -all -exact [lmap row $rows {expr {[lindex $row 0] > $::signal_slew_limit}}] 1]]
  set report [open $file w]
  puts $report [format "SIGNAL SLEW slow: %d nets over %.0f%% of %.4f ns, %d over the limit" [llength $rows] \
    [expr {$::signal_slew_fraction * 100}] $::signal_slew_limit $over]
  foreach row [lrange $rows 0 19] {
    lassign $row slew net driver
    puts $report [format "  %6.3f ns  %-40s %s" $slew $net $driver]
  }
  close $report
  puts [format "SIGNAL SLEW at slow: %d nets over %.0f%% of the limit, %d over %.4f ns" [llength $rows] \
    [expr {$::signal_slew_fraction * 100}] $over $::signal_slew_limit]
  return $over
}
