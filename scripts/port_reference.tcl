# The register that the port budgets of an SDC take as their reference (at_mean_arrival, the register nearest the mean clock arrival when
# the SDC is read), and the worst setup path from a port at the slow corner. CORNERS is "slow fast", as the flow times, or "slow", as
# sign-off times each corner in a session of its own. ORDER is "spef_first", as sign-off and the flow's stages read the extraction
# before the SDC, or "sdc_first", as release 1.0's stages did, which chose the register without wires. A reading aid, not a check.
#
#   RUN_DIR=build/scratch THREADS=2 ODB=build/helvetios_rq_eco/final.odb SPEF=build/helvetios_rq_eco/final.spef \
#     SDC=constraints/func_eco.sdc CORNERS="slow fast" ORDER=spef_first PORT=axi_wready openroad -exit scripts/port_reference.tcl
#
# SPEF is the flow's nominal extraction; each corner reads its scaled copy (flow/parasitics.tcl).
source flow/corners.tcl
source flow/parasitics.tcl

set corners $::env(CORNERS)
if {$corners eq "slow fast"} {
  load_corners $::env(ODB)
} elseif {$corners eq "slow"} {
  define_corners slow
  read_views
  read_db $::env(ODB)
} else {
  error "port_reference: CORNERS is '$corners', not 'slow fast' or 'slow'"
}
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner [corner_spef $::env(SPEF) $corner]
  }
}
proc read_constraints_built {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
if {$::env(ORDER) eq "sdc_first"} {
  read_constraints_built
  read_parasitics
} elseif {$::env(ORDER) eq "spef_first"} {
  read_parasitics
  read_constraints_built
} else {
  error "port_reference: ORDER is '$::env(ORDER)', not 'sdc_first' or 'spef_first'"
}

set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  error "port_reference: the SDC chose [llength $chosen] reference registers for clk"
}
set pin [lindex [split [lindex $chosen 0] ,] 1]
set mean [mean_clock_arrival clk slow]
set arrival [clock_arrival $pin slow]
puts [format "REFERENCE corners {%s}, %s: %s, arrival %.4f ns at slow against the register mean %.4f ns (%+.4f)" \
  $corners $::env(ORDER) $pin $arrival $mean [expr {$arrival - $mean}]]
set paths [find_timing_paths -from [get_ports $::env(PORT)] -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
if {![llength $paths]} {
  error "port_reference: no setup path from $::env(PORT) at slow"
}
set path [lindex $paths 0]
puts [format "PATH corners {%s}, %s: %s to %s, setup slack %.4f ns at slow" \
  $corners $::env(ORDER) $::env(PORT) [get_full_name [get_property $path endpoint]] [get_property $path slack]]
