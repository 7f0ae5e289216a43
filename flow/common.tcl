source flow/kit.tcl

set run $::env(RUN_DIR)
set_thread_count $::env(THREADS)

proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_liberty $::slow_cell_lib
  foreach lib $::slow_macro_libs {
    read_liberty $lib
  }
}

# The SDC is read under tee, because OpenSTA only warns when a name matches nothing and the flow must stop there.
proc read_constraints {file} {
  tee -variable messages -quiet [list read_sdc $file]
  puts -nonewline $messages
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*} $messages]
  if {$unmatched} {
    error "$file: $unmatched warnings while reading the constraints"
  }
  # The functional SDC holds scan_en at 0. The flow leaves it free, so that the resizer buffers its net, which reaches every scan flop, and repairs hold on the scan data paths, which sign-off times in shift mode.
  # It gets the scan ports' budget of a fifth of the period against the register mean, so that its tree is timed and not only sized.
  unset_case_analysis [get_ports scan_en]
  set core [at_mean_arrival clk]
  set_input_delay {*}$core -max 1.7 [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

proc load_stage {odb} {
  read_views
  read_db $odb
  read_constraints $::env(SDC)
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}
