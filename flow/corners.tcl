source flow/common.tcl

# Stages from the clock tree on are timed and repaired at both corners, each with its own cell and SRAM views.
proc load_corners {odb} {
  define_corners slow fast
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_liberty -corner slow $::slow_cell_lib
  foreach lib $::slow_macro_libs {
    read_liberty -corner slow $lib
  }
  read_liberty -corner fast $::fast_cell_lib
  foreach lib $::fast_macro_libs {
    read_liberty -corner fast $lib
  }
  read_db $odb
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
}

# Once the tree stands, the SDC puts port budgets on the registers' mean arrival, so it is read after the flag is set.
# The register nearest the mean is chosen from the clock arrivals as they stand when the SDC is read. Every stage therefore reads it with its parasitics in place, as sign-off does after its extraction, and again once they change and before ports are timed. Without wires the choice was 0.1 ns off sign-off's (run 21).
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm A_CLK]
    }
  }
  return $pins
}

# Arrival of the rising clock at a pin, midway between early and late, as sign-off measures the registers.
proc clock_arrival {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals clk $corner]} {
    error "$pin_name has no clk arrival at $corner"
  }
  return [expr {[dict get $arrivals clk $corner] * 1e9}]
}

# Slack at both corners, register latency and skew, and how early each SRAM clock pin is against the register mean.
proc report_corners {file} {
  set report [open $file w]
  puts $report "CORNER SLACK"
  puts $report [format "%-6s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-6s %12.3f %12.3f %12.3f %12.3f" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }

  puts $report "\nREGISTER CLOCK LATENCY"
  puts $report [format "%-6s %-9s %8s %8s %8s %8s" corner clock min mean max spread]
  lassign [::clock_arrival::measure clk] - pins
  set means {}
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $corner $mean
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-6s %-9s %8.3f %8.3f %8.3f %8.3f" $corner clk $low $mean $high [expr {$high - $low}]]
  }

  # Registers on port paths, whose budgets count from the register mean, and how far their clock lies from it.
  puts $report "\nPORT REGISTERS"
  puts $report [format "%-6s %8s %8s %8s" corner count earliest latest]
  set port_registers {}
  foreach port [get_ports -quiet -filter "direction == input"] {
    if {[get_full_name $port] in {clk ring_clk rst_n ring_rst_n scan_en scan_mode}} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -only_cells] {
      dict set port_registers [get_full_name $pin] 1
    }
  }
  foreach port [get_ports -quiet -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only -only_cells] {
      dict set port_registers [get_full_name $pin] 1
    }
  }
  foreach corner {slow fast} {
    set offsets {}
    dict for {name -} $port_registers {
      foreach clock_pin [get_pins -quiet $name/CLK] {
        if {![catch {clock_arrival [get_full_name $clock_pin] $corner} arrival]} {
          lappend offsets [expr {$arrival - [dict get $means $corner]}]
        }
      }
    }
    if {[llength $offsets]} {
      puts $report [format "%-6s %8d %8.3f %8.3f" $corner [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }

  puts $report "\nSRAM CLOCK PINS"
  puts $report [format "%-56s %-6s %8s %8s" pin corner arrival early]
  foreach pin [sram_clock_pins] {
    set name "[[$pin getInst] getName]/A_CLK"
    foreach corner {slow fast} {
      set arrival [clock_arrival $name $corner]
      puts $report [format "%-56s %-6s %8.3f %8.3f" $name $corner $arrival [expr {[dict get $means $corner] - $arrival}]]
    }
  }
  close $report

  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 3 >> $file
  }
}

# Routed parasitics come from one extraction, read back for each corner, so that the fast corner is not timed with the slow corner's annotation.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
