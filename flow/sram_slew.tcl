# SRAM INPUT SLEW
# The SRAM macros' Liberty limits their inputs to 0.5952 ns of transition at the slow corner, where the cells allow 2.5 ns. In run 18 sign-off found 11 address and write enable pins of two window macros over it, worst 0.852 ns. Each was driven by a small gate whose own load is light (about 20 fF) but whose input came off a long address net at 1.2 to 1.5 ns, so the gate passed the slow edge on, and the gates (o21ai_1 and nor3_1) have no stronger size. repair_design sizes only the driver of the net that breaks the limit, within the cells' own 2.5 ns, and left the pins over in both ECO rounds. Here each SRAM input over four fifths of its limit gets a buffer of its own beside the pin: a buffer's second stage gives a sharp edge whatever its input slew, and the SRAM inputs have nearly 3 ns of setup slack to pay its delay. Four fifths leaves room for the extraction of the new routes, which the repair sees only as placement estimates.
set ::sram_input_slew_limit 0.5952

proc sram_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "A_CLK"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}]
}

# Rows of slew, pin and driver for the SRAM inputs at the slow corner, worst first.
proc sram_input_slews {} {
  # Every delay is found again first, as for the clock pins (flow/clock_slew.tcl), since a slew read pin by pin after a change in the same session can be the one from before it.
  sta::delays_invalid
  sta::find_delays
  set rows {}
  foreach pin [sram_input_pins] {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    lappend rows [list [pin_slew $pin slow] [get_full_name $pin] [expr {$driver eq "" ? "" : [get_full_name $driver]}]]
  }
  return [lsort -real -decreasing -index 0 $rows]
}

proc repair_sram_input_slew {} {
  set pins {}
  foreach row [sram_input_slews] {
    lassign $row slew pin driver
    if {$slew > 0.8 * $::sram_input_slew_limit} {
      lappend pins [list $pin $slew]
    }
  }
  if {[llength $pins]} {
    detailed_placement
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row $pins {
    lassign $row pin slew
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
      -buffer_name sram_slew -net_name sram_slew_net -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    puts [format "SRAM SLEW %s: %.3f ns, behind a buffer now at %.3f ns" $pin $slew [pin_slew [get_pins $pin] slow]]
  }
  puts "SRAM SLEW buffers inserted [llength $pins]"
  return [llength $pins]
}

# Writes the worst SRAM inputs by slew at the slow corner and the count over the limit.
proc report_sram_input_slew {file} {
  set rows [sram_input_slews]
  set over [llength [lsearch -all -exact [lmap row $rows {expr {[lindex $row 0] > $::sram_input_slew_limit}}] 1]]
  set report [open $file w]
  puts $report [format "SRAM INPUT SLEW slow: %d pins, %d over %.4f ns, worst %.3f ns" [llength $rows] $over $::sram_input_slew_limit [lindex $rows 0 0]]
  foreach row [lrange $rows 0 19] {
    lassign $row slew pin driver
    puts $report [format "  %6.3f ns  %-60s %s" $slew $pin $driver]
  }
  close $report
  puts [format "SRAM INPUT SLEW at slow: worst %.3f ns, %d over %.4f ns" [lindex $rows 0 0] $over $::sram_input_slew_limit]
  return $over
}

# SRAM OUTPUT CAPACITANCE
# The SDC holds the read data pins of the 512x64 and 256x64 macros to 0.064 pF, and repair_design leaves
# nets that a macro drives alone, since it can neither size nor move the driver. In run 23 sign-off found
# A_DOUT[46] of the forward chroma macro at 64.06 fF, which a buffer 225 um away fed through a long wire.
# Each read data net over nine tenths of the limit at the slow corner gets a buffer beside the pin that
# takes over all its loads, so that the macro drives only the stub to the buffer.
set ::sram_output_cap_limit 0.064e-12

proc repair_sram_output_cap {} {
  set nets {}
  set scene [sta::find_scene slow]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set net [get_nets -of_objects $pin]
      set cap [$net capacitance $scene max]
      if {$cap > 0.9 * $::sram_output_cap_limit} {
        lappend nets [list $pin $net $cap]
      }
    }
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row $nets {
    lassign $row pin net cap
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
      -buffer_name sram_output -net_name sram_output_net -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    puts [format "SRAM OUTPUT %s: %.2f fF, now %.2f fF" [get_full_name $pin] [expr {$cap * 1e15}] [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]]
  }
  puts "SRAM OUTPUT buffers inserted [llength $nets]"
  return [llength $nets]
}
